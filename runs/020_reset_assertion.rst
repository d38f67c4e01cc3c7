Reset assertion
===============

Releases 1.0 and 1.1 took each reset's synchronizer output, which asserts
with the pin through the flops' clear arc, as a synchronous reset and as a
clock-gate enable term. In the ``pclk`` domain that was every register of
the register file, the transfer request and the status side; in the ``clk``
domain the skid buffers and the FIFO, through ``map_tready`` and
``det_tvalid``. Sign-off timing does not trace clear arcs, so none of these
paths had a bound, and a zero-delay simulation applies the reset to every flop
at once. The RTL of commit 81f8173 registers the assertion in both domains
(plan, section Resets), and this run laid out releases 1.0 and 1.1 again from
it.

Check of the reset paths
------------------------

``flow/reset_paths.tcl`` enables OpenSTA's clear and preset arcs and lists
every endpoint that a path from ``rst_n`` or ``presetn`` reaches. On the
synthesized netlist of commit 6c2a591 (release 1.0's RTL before the change)::

  reset_paths: rst_n     229 untimed
    untimed g_lane[0].u_lane.u_config_gate.u_icg/ENA
    untimed g_lane[0].u_lane.u_map_skid.count[0]/D
  reset_paths: presetn   456 untimed
    untimed u_apb_regs.apb_prdata[0]/D
    missing u_apb_reset.g_registered.registered_rst*/D
  RESET-PATHS FAIL

On the synthesized netlists of commit 81f8173, of both releases::

  reset_paths: rst_n       0 untimed
  reset_paths: presetn     0 untimed
  RESET-PATHS PASS

``make reset-paths-selftest`` synthesizes a copy whose configuration request
takes the port reset, and the check fails on it with six untimed endpoints,
the request flop among them.

The first form of the ``pclk`` register sampled the synchronizer's first
stage. Sign-off's ``crossings`` check failed it on the synthesized netlist
("stage 1 of 2 (u_apb_reset.stage1_n) must feed one flip-flop of its own
clock and nothing else"), and a register after the second stage released the
domain one edge later, which failed the bench's ``reset_apb`` releases
against the model ("release 3: map_tready 11 as the held write of BETA ended,
the model has the write first"). The register therefore has a chain of its
own, whose first stage presets so that synthesis does not merge it with the
other chain's; with it, ``crossings`` reports only the one shift-mode item
that the synthesized netlist of commit 6c2a591 also shows, and every bench
run passes on both releases.

Clock tree
----------

Release 1.0's flow, unchanged, took the new netlist to a tree whose setup
read -29.9 ps at SS in the stage's timing report (run record "Clean sign-off
run of both releases": +40.6 ps on the old netlist). The worst paths ran from
the window schedule's ``held_select`` registers, clocked at 427 ps, into the
leading rankers, clocked at 310 ps. Those registers sat on a leaf of 7 flops
that the builder had left over, spread over 30 um, which the leaf step split;
the split buffer hung 51 um from its branch with 173 ps of input slew. The
tree step was run again on the same placement with other settings, each in a
session of its own at four threads. Setup is the stage report's (platform
clock wire model), the tree step's own estimate (clock nets on M5) in
brackets.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Setup at SS (ps)
     - ``clk`` latency at SS (ps)
     - Hold cells
   * - base
     - clusters of 40 within 45 um, no setup margin
     - -29.9 (+12.1)
     - 243.9 to 355.2
     - 4,366
   * - A
     - ``repair_clock_nets`` after the leaf moves
     - -29.9 (+12.1), nothing inserted at its 151 um default
     - as base
     - 4,351
   * - B
     - every buffer above the leaves moved to the middle of its loads
     - -37.1 (+7.5)
     -
     - 4,172
   * - C
     - A with buffers on clock wires over 35 um
     - -14.2
     - 247.3 to 501.2
     -
   * - D
     - clusters within 30 um
     - +30.0 (+45.1)
     - 240.4 to 348.5
     - 4,276
   * - E
     - D with a 60 ps setup margin
     - +44.0 (+61.3)
     - 240.4 to 348.5
     - 4,277
   * - F
     - clusters of 30 within 30 um
     - +36.6 (+50.3)
     - 254.4 to 350.6
     - 3,648
   * - G
     - D with the registers of leaves under 10 flops joined to the nearest
       full leaf of their gate
     - +17.0 (+26.2)
     - 244.7 to 362.0
     - 4,359
   * - H
     - F with a 60 ps setup margin
     - +51.9 (+66.6)
     - 254.4 to 350.6
     - 3,648

Buffering the long wires (C) added a stage to every long trunk wire, and
joining small leaves to their neighbours (G) widened the full leaves, so
more of them were split. The flow takes H: clusters of 30 within 30 um and a
60 ps setup margin in the tree step and after global routing
(``flow/settings/cts.tcl``). The tree step's estimate of the latest sink
(350.6 ps) came to about 25 ps above the extracted figure in release 1.0's
earlier build, which the final check below measures.

Outline
-------

The floorplan computed the core from the netlist's area at 54%, so the
first full build of the new netlist came out at a die of 117.342 x 185.760
um with every pin moved, and its LEF differed from release 1.0's. Release
1.0's floorplan settings now name the frozen core (114.804 x 183.600 um), as
release 1.2's do, and the build below has release 1.0's LEF byte for byte.
Its placement read +41.5 ps of setup at SS, the tree +30.0 ps in the stage
report (+63.3 ps in the tree step's estimate) with 2,733 hold cells, and
global routing +52.2 ps with no overflow.

ECO route
---------

Release 1.0's first ECO round stopped in detailed routing::

  [ERROR DRT-1231] Pin g_lane\[0\].u_lane.u_window_delay.stage_data\[72\]/D does not have access point

on a net that the round had not touched. A second ``detailed_route`` in the
same session resumed the stopped router and ended with 27 shorts on M2
between new hold-buffer nets and held nets, which 60 iterations did not
clear. The ECO steps now list the net of such a pin and run again in a new
session, where the listed nets lose their wires before the route
(``flow/eco_route.tcl``, ``flow/eco_attempts.sh``). The second attempt
routed with 0 violations. Release 1.1's first hold step met the same error
on another pin (``g_lane\[1\].u_lane.u_window_delay.stage_data\[163\]/SE``).

Release 1.0.1
-------------

Release 1.0's flow at commit 4168962 (the RTL of commit 81f8173), four
threads, eight in detailed routing, from an empty build folder to GDS and
views. ``signoff run --record`` on its final database::

  PASS  crossings    7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  slack        42 of 42 items passed
  PASS  clocks       16 of 16 items passed
  FAIL  drc          3 of 4 items passed
          fail rule/M6.W.3: 2 of 'M6 vertical width may not be an even integer multiple of its minimum width' at (101.60, 74.64) in saluda_cfar, (101.80, 74.64) in saluda_cfar; stock blocks have none
  SIGNOFF FAIL saluda_cfar (not signed off): 28 passed; failed: drc

The markers lie on the trunk net
``clknet_0_g_lane[0].u_lane.u_lane_queue.g_entry[2].entry_clk``, which the
first ECO round routed again: its trunk rule doubles the M6 width, and the
new route left a short M6 stub of that width. Release 1.1's ECO steps give a
rerouted trunk net the rule ``clock_trunk_eco`` (M6 at the minimum width)
for this reason (design review E21); release 1.0's rounds do not, and that
fix is open. The project checks on the same database all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0 (commit 3e7b079)
     - Release 1.0.1
   * - setup / hold, sign-off
     - +40.5 / +6.8 ps
     - +84.6 / +2.0 ps
   * - cell area (sign-off), design area
     - 8,791 um2, 11,907 um2
     - 8,643 um2, 11,759 um2
   * - ``clk`` insertion at SS
     - 232.6 to 335.6 ps, skew 103.1 ps
     - 235.2 to 333.3 ps, skew 98.1 ps
   * - ``pclk`` insertion at SS
     - 153.2 to 201.6 ps, skew 48.5 ps
     - 151.6 to 201.0 ps, skew 49.4 ps
   * - power, full load (cells, SS)
     - 21.11 mW
     - 21.54 mW
   * - partial, idle
     - 39.7%, 9.6%
     - 39.7%, 9.6%
   * - scan shift
     - 8 chains, 1,409 cycles
     - 8 chains (1,152 to 1,153 on ``clk``, 442 on ``pclk``), 1,409 cycles
   * - four-state, floorplan, cells
     - pass
     - pass; SLVT 0%, 8,337 of 8,522 flops gated (97.8%)
   * - reset paths (final database)
     - not run
     - pass
   * - reset window, SS / FF
     - 98 / 33 ps (measured before the last ECO change)
     - 117.2 / 39.5 ps, within the bound of 120 / 45 ps

``rtl`` notes that 8 of 26,376 compare points (the ranker ``ranks``
registers) rest on 20,000 random cycles and not on a proof.

Release 1.1.1
-------------

Release 1.1's ECO steps on release 1.0.1's final database (847 cells added,
535 removed, 72 endpoints rewired), with ``make floor-final floor-gds
floor-views``, then ``signoff run --record`` and ``make floor-checks``. The
first hold step met DRT-1231 and routed clean on its second attempt. The
frozen table was written again from the new ECO logs (``make
floor-frozen``), and the LEF equals release 1.0's::

  final ss: setup WNS 81.9 ps TNS 0.0 ps, hold WNS 22.7 ps TNS 0.0 ps
  final ff: setup WNS 275.8 ps TNS 0.0 ps, hold WNS 10.6 ps TNS 0.0 ps
  FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 43 pins over; worst floor_patch_588/B 0.3352 ns (at most 0.32)
  FAIL  drc          3 of 4 items passed
          fail rule/M6.W.3: 2 of 'M6 vertical width may not be an even integer multiple of its minimum width' at (101.60, 74.64)
  SIGNOFF FAIL saluda_cfar_floor (not signed off): 25 passed; failed: bench, coverage, mutants, drc, electrical

``bench``, ``coverage`` and ``mutants`` failed because the stage-by-stage
build had not made the phony ``floor-src``, whose prerequisite generates the
copy's ``floor`` case ("case file build/floor/src/tests/cases/floor.hex is
missing"). With the case generated, ``signoff run --only
bench,coverage,gatesim`` passed all three; ``make signoff`` makes the case
itself. ``goals`` passed (setup +81.9 ps, hold +10.6 ps, within the frozen
bounds of cells added and nets routed), and ``rtl`` notes that 12 of 26,568
compare points rest on 20,000 random cycles. The project checks passed:
``clk`` 243.7 to 344.0 ps and ``pclk`` 139.4 to 205.2 ps at SS (skew 65.8
ps, design review E14), 21.64 mW full load with 39.7% partial and 9.6% idle,
eight chains (1,157 to 1,160 on ``clk``, 458 on ``pclk``), four-state, SLVT
0%, 8,401 of 8,586 flops gated, reset paths clean, and the reset window at
109.8 ps (SS) and 33.5 ps (FF).

Not done in this run: the fix of the M6.W.3 stub in release 1.0's ECO
rounds, the slew of the patch net, ``mutants`` of release 1.1.1 with the
case present, the hand-off read-back of either release, and one clean
``make signoff RELEASE=1``.
