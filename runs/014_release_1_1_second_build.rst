Release 1.1 ECO: second build
=============================

This run builds the ECO again from the patch on, with the changes that the
first build (run record "Release 1.1 ECO: repair, hold and sign-off") and
the review of them (E14 to E21 in the design review) led to, and signs the
result off. It started from release 1.0's final database in the build
folder of the first build, made by commit d76b126's flow from an empty
folder. A clean checkout of commit c3e48de, built from an empty folder
beside it, gave that database and its DEF again byte for byte (``md5sum``)
in 2 h 41 min with the ECO running at the same time; that run was stopped
there, since its ECO flow was already out of date.

The build went through two runs. Run A used the flow of commit c3e48de.
Run B is that flow with the trunk rule of E21 and the frozen table's clock
buffer; its database is ``build/floor/saluda_cfar/6_final.odb`` and its
figures are the ones that the README gives for release 1.1.

Changes since the first build
-----------------------------

- The new ``FLOOR`` gate joins a ``pclk`` leaf that already clocks release
  1.0's register gates (``clknet_leaf_3_pclk``, beside
  ``u_apb_regs.g_mask[5]``), with the buffer that the tree builder put
  behind that gate (``BUFx24``) and the 16 flops on the buffer's output. The
  first build hung the gate on the nearest leaf, one of the register
  subtree's, and its flops became the latest ``pclk`` sinks.
- Each step makes the nets that it changed again after the incremental
  router starts, and fails on any net without a wire; the first build left
  841 such nets to a last step.
- Hold in shift mode is judged at SS and FF in a session of its own; its
  short pins get delay cells.
- Every delay cell reads the 80 ps setup guard first; delay cells are logged
  under the name that the tool gave them.
- A trunk net that the ECO routes again takes ``clock_trunk_eco`` (run B
  only, see below).

Patch and placement
-------------------

The patch is the first build's with the new buffer: 866 cells (800 logic
cells, 64 flops, the gate and the buffer), 538 gates removed, 72 endpoints
rewired, proved equal to the copy's netlist by ABC in the second round. The
placed netlist passed ``make floor-patch-check`` (1,048,576 vectors on 9,220
endpoints, none differing, and the proof), and the same check found a
planted wrong gate (``floor_patch_104`` inverted, ``g_lane[0].u_lane.detect``
differs). Placement took 3,904 fillers; the largest move from a target was
5.8 um.

Route, hold and delay steps
---------------------------

Run B's log, which matches run A's line for line up to the hold figures::

  floor touched: 1713 nets whose pins changed
  [INFO RSZ-0034] Found 6 slew violations.
  [INFO RSZ-0038] Inserted 13 buffers in 6 nets.
  floor rule clknet_leaf_3_pclk: clock_trunk_eco
  floor rule floor_clock_u_apb_regs.u_floor_gate.u_icg: clock_trunk_eco
  floor wires: removed from 1726 nets, each made again for routing
  floor route: 0 violations, 0 antenna nets, 0 nets without a wire
  floor shift short ff u_core_reset.stretch_count[1]/D: hold 3.5 ps
  floor hold before ff: setup WNS 269.5 ps TNS 0.0 ps, hold WNS -17.9 ps TNS -38.0 ps
  floor hold before: 66 load pins below 10 ps, test inputs free
  floor hold before: 5 more load pins below 10 ps in shift mode
  floor hold repair: 393 cells inserted, 0 resized
  floor route: 0 violations, 0 antenna nets, 0 nets without a wire
  floor hold after ss: setup WNS 39.5 ps TNS 0.0 ps, hold WNS 13.3 ps TNS 0.0 ps
  floor hold after ff: setup WNS 269.4 ps TNS 0.0 ps, hold WNS 10.3 ps TNS 0.0 ps
  floor hold after: 0 load pins below 10 ps, test inputs free

The five shift-mode pins are the core reset's stretch counter, fed from
``rst_n``, which shift mode clocks like a chain input and the functional
constraints make a false path for hold. Each got a delay cell
(``floor_hold_delay_08496`` and on); the 388 other cells are the repair's
``BUFx2`` hold buffers. With every net wired, the hold round met the aim at
both corners in one step, where the first build needed two rounds and two
delay passes on partly unwired nets. Steps ``7_5`` to ``7_8`` found no short
pin in either mode and no net without a wire, and wrote their inputs
unchanged.

Run A's sign-off
----------------

``signoff run signoff/saluda_cfar_floor.toml --record`` on run A's database
passed 27 checks, hold among them (+10.2 ps at FF in both modes), and
failed three::

  FAIL  frozen       6 of 7 items passed, 385 s
        fail clock_tree: 1 changes: floor_clkbuf_u_apb_regs.u_floor_gate.u_icg (added)
  FAIL  drc          3 of 4 items passed, 1623 s
        fail rule/M6.W.3: 4 of 'M6 vertical width may not be an even integer multiple of its minimum width' at (68.14, 38.74) in saluda_cfar, (67.85, 38.74) in saluda_cfar, (68.14, 30.10) in saluda_cfar and 1 more; stock blocks have none
  FAIL  goals        6 of 7 items passed, 0 s
        fail pending/hold_slack_ns: nothing fails under the pending row saluda_cfar_floor:goals:hold_slack_ns: remove the row

- ``frozen``: the clock tree counts the new buffer as a change.
  ``flow/floor_frozen.py`` now lists cells whose log reason is a clock
  buffer with the added sinks; ``--only frozen`` then passed (7 of 7).
- ``drc``: all four markers lie on ``clknet_leaf_3_pclk``, the leaf that the
  new gate joined. It feeds only gates and carries release 1.0's trunk rule,
  double width and spacing on M6 and M7; routed again, it took M6 stubs of
  0.036 and 0.228 um at double width. Release 1.0's DEF has no M6 segment
  under 0.12 um on any net with the rule; run A's had this one. Run B gives
  a trunk net that the ECO routes again a copy of the rule with M6 at the
  minimum width and double spacing (design review E21).
- ``goals``: the pending row for hold was removed.

Run B's sign-off
----------------

``signoff run signoff/saluda_cfar_floor.toml --record`` on run B's database
(commit 5dd08de's flow and tables)::

  PASS  frozen       7 of 7 items passed, 459 s
  PASS  lvs          7 of 7 items passed, 581 s
  PASS  routing      6 of 6 items passed, 1235 s
  PASS  gatesim      24 of 24 items passed, 1450 s
  PASS  rtl          7 of 7 items passed, 1502 s
  PASS  drc          3 of 3 items passed, 1502 s
  PASS  mutants      2 of 2 items passed, 1652 s
  PASS  goals        6 of 6 items passed, 0 s
  figures: ... setup_slack_ns=0.039514 hold_slack_ns=0.010257 ...
  SIGNOFF PASS saluda_cfar_floor: 30 passed; not applicable: antenna, levels, faults, record

Hold is +12.7 ps at SS and +10.3 ps at FF, the same in both modes (goal
10 ps); setup is +39.5 ps at SS (goal 35.5 ps). The frozen figures are 1,272
cells added (at most 1,730), 538 removed, none moved or resized, and 3,155
nets routed again (at most 3,460). Drop is 7.9 mV (1.26%). The figures are
in ``runs/signoff.csv``. The views of this database are in ``views/1.1``; the
LEF equals release 1.0's (``cmp``) and ``rebuilt`` passed.

``signoff run signoff/saluda_cfar_floor.toml --release`` on the same
database then compared the figures with those rows::

  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS saluda_cfar_floor: 31 passed; not applicable: antenna, levels, faults

``make floor-handoff-check`` read the views back. The LEF, both Liberty
views (by OpenSTA and by OpenROAD with the LEF), the netlist with each
corner's SPEF under the ``func`` and ``shift`` constraints, and the GDS all
passed. Liberty timing of every port against flat timing of the netlist
differs by at most 0.3 ps on hold and 1.3 ps on setup at SS and at FF (38
rows a corner, 2 ps allowed), so the earliest arcs of finding V1 hold for
release 1.1 too. The hand-off power runs gave the same ratios (39.8%,
9.6%).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1, first build
     - Release 1.1, this build (run B)
   * - cells added, removed (frozen check)
     -
     - 1,360, 538
     - 1,272, 538
   * - setup SS, hold SS / FF (sign-off, worst mode)
     - +40.5, +11.8 / +6.8 ps
     - +39.1, +11.5 / +5.8 ps
     - +39.5, +12.7 / +10.3 ps
   * - ``clk`` insertion and skew, SS
     - 232.6 to 335.6 ps, 103.1 ps
     - 237.9 to 338.6 ps, 100.7 ps
     - 244.5 to 346.8 ps, 102.3 ps
   * - ``clk`` insertion and skew, FF
     - 153.5 to 231.4 ps, 77.9 ps
     - 156.2 to 234.1 ps, 77.9 ps
     - 162.1 to 239.9 ps, 77.7 ps
   * - ``pclk`` insertion and skew, SS
     - 153.2 to 201.6 ps, 48.5 ps
     - 155.8 to 231.0 ps, 75.2 ps
     - 144.4 to 206.6 ps, 62.3 ps
   * - ``pclk`` insertion and skew, FF
     - 95.2 to 129.1 ps, 34.0 ps
     - 96.8 to 139.3 ps, 42.5 ps
     - 90.8 to 132.6 ps, 41.9 ps
   * - power of standard cells at SS: full, partial, idle
     - 21.11, 8.39, 2.03 mW
     - 21.24, 8.45, 2.05 mW
     - 21.24, 8.44, 2.05 mW (39.8%, 9.6%)
   * - scan chains
     - 1,152 to 1,153 and 441
     - 1,157 to 1,160 and 457
     - 1,157 to 1,160 and 457; every chain shifts its length
   * - utilization (fill left out), SLVT, gated flops
     - 56.5%, 0%, 97.9%
     - 56.9%, 0%, 97.9%
     - 56.9%, 0%, 97.9% (8,401 of 8,584)

Every project check passed on run B's database (``make floor-checks``: scan
shift, four-state check, clock insertion with every added sink, SLVT and
gated-flop shares, power ratios, floorplan and cell checks). The picture
``runs/floor_eco.png`` marks the 1,272 added cells: the patch in the lanes'
decision logic and the register file in the south, the hold buffers around
them.

Clock insertion
---------------

On ``pclk`` the new gate's clock pin arrives at 110.4 ps at SS and its 16
flops at 170.6 to 172.8 ps (latest arrival), inside release 1.0's range; the
latest sink is release 1.0's ``u_status_receive.lane_status[36]`` at
206.6 ps, so no added sink is the latest. Their earliest arrival, 144.4 ps,
is now the clock's earliest, 8.8 ps before release 1.0's, which widens
``pclk`` skew from 48.5 to 62.3 ps at SS: the peers' registers hang a
further buffer level below their gates, and the new flops one level less
(design review E14). Hold on every ``pclk`` path is met.

On ``clk`` the 48 added sinks arrive at 316.7 to 327.9 ps at SS, below the
latest sink, release 1.0's ``g_lane[0].u_lane.u_lane_queue.entry[95]`` at
346.8 ps, 3.2 ps under the 350 ps limit. Every sink behind
``clkbuf_1_1__f_clk`` moved about 9 ps later than in release 1.0 (94.0 to
103.3 ps at that buffer). The root trunk ``clknet_0_clk`` keeps its release
1.0 wire byte for byte in the DEF, but its extracted capacitance rose from
10.1 to 14.2 fF, its coupling from 0.5 to 6.1 fF: its M5 run at x = 63.5 um
passes the register file, and nets that the patch changed there were routed
again beside it (``_054766_`` alone couples 2.6 fF). The insertion limit
holds; the margin is small, and keeping the ECO's routes off the tracks
beside the trunks is the open fix.
