Reset assertion sign-off
========================

The builds of run record "Reset assertion" met every project check but did
not sign off: release 1.0.1 failed ``drc`` on two M6.W.3 markers, and
release 1.1.1 failed the same ``drc`` and ``electrical`` on the slew of 43
patch-cell pins. This run finds the cause of each, mends the flow at commit
7efaf2a, builds both releases again from release 1.0's first ECO round, and
signs them off. The RTL is that of commit 81f8173, unchanged; synthesis,
placement, the clock tree, global and detailed routing of release 1.0.1 were
not run again, since none of their inputs changed.

M6.W.3 on a ``clk`` trunk net
-----------------------------

The two markers at (101.60, 74.64) um lay on
``clknet_0_g_lane[0].u_lane.u_lane_queue.g_entry[2].entry_clk``, a trunk
net (it feeds only tree buffers) with release 1.0's trunk rule, double
width and spacing on M6 and M7. Read from the databases of the earlier
build::

  5_2_route  clock_trunk  9 pins  wire length 548
  5_3_eco    clock_trunk  9 pins  wire length 567

The first ECO round changed none of the net's pins and moved none of its
cells, so the round's own list of nets to route again did not hold it: the
detailed router ripped up part of it while it repaired a neighbour among
the round's 276 new hold buffers, and routed it again at the rule's double
M6 width, which left the short stub. Release 1.1's ECO steps give the copy
of the rule with M6 at the minimum width (``clock_trunk_eco``, design review
E21) only to the nets that they make again, so the same cause was open
there too. ``flow/eco.tcl`` now sets every trunk net to the copy before each
detailed route of release 1.0's rounds (``eco_trunk_rules`` in
``flow/eco_route.tcl``); the double-width wires already in place meet it::

  eco trunk rule: 172 trunk nets on clock_trunk_eco
  eco route: 0 violations, 0 antenna nets

The net was again routed in part (wire length 567, now on
``clock_trunk_eco``), and sign-off's ``drc`` passed (design review S9).

Slew of the patch nets
----------------------

The 43 pins over 320 ps lay on two nets that the patch joined:
``_053247_`` (an ``AND3x1`` driving 24 loads, 335.2 ps at
``floor_patch_588/B``) and ``_053587_`` (a ``NAND2x1`` driving 19, 323.0 ps).
The route step repairs the touched nets on placement estimates. Read on the
placed database of the earlier build with the same estimate, at SS::

  floor_patch_588/B   299.5 ps estimated, 335.2 ps extracted
  floor_patch_589/C1  284.7 ps estimated, 323.0 ps extracted

so the estimate read these nets 12 to 13% low, and repair found only 3
nets over the limit. ``repair_design`` in ``flow/floor_route.tcl`` now aims
20% under the slew and capacitance limits (``flow/settings/floor.tcl``),
still on the touched nets only. It inserted 28 buffers on 12 nets (7 on 3
before), and ``electrical`` passed (design review S10).

Builds
------

Four threads, eight in detailed routing, from release 1.0.1's routed
database (``5_2_route.odb``) of the earlier build: ``make signoff``. The
first ECO round routed clean at its first attempt; release 1.1's first hold
step met DRT-1231 twice (pins ``g_lane[0].u_lane.u_lane_queue.entry[22]/SE``
and ``g_lane[1].u_lane.u_window_delay.stage_data[163]/SE``) and routed
clean at its third attempt. The frozen table was written again from the
new ECO logs (5,219 fillers removed, 5,157 before; the excepted cells are
the same).

Sign-off
--------

Release 1.0.1: ``make signoff``'s own run failed ``drc`` only on its
pending row, which was still in the list ("nothing fails under the pending
row saluda_cfar:drc:rule/M6.W.3: remove the row"); every other check passed.
The row was taken out, with release 1.1.1's rows of ``drc`` and
``electrical`` before that release's run began, and release 1.0.1's
sign-off ran again alone, ``signoff run signoff/saluda_cfar.toml -j 6
--record``::

  PASS  drc          3 of 3 items passed, 813 s
  SIGNOFF PASS saluda_cfar: 29 passed; not applicable: frozen, antenna, levels, faults, record

Release 1.1.1: ``make signoff``'s own run failed only ``rebuilt``, since
the Liberty views of the new database differ from those of the earlier
build in ``views/1.1`` (241 entries at SS, 201 at FF, input pin capacitances and
constraint values, ``apb_penable`` first; the LEF is equal). With the new views
copied to ``views/1.1``, ``signoff run signoff/saluda_cfar_floor.toml -j 6
--record`` passed::

  PASS  rebuilt      3 of 3 items passed, 0 s
  PASS  frozen       7 of 7 items passed, 168 s
  PASS  electrical   13 of 13 items passed, 298 s
  PASS  drc          3 of 3 items passed, 860 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS saluda_cfar_floor: 30 passed; not applicable: antenna, levels, faults, record

``make floor-checks`` on the same database passed every project check.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0.1
     - Release 1.1.1
   * - setup / hold, sign-off
     - +84.6 / +2.0 ps
     - +82.2 / +10.2 ps
   * - flow's final report, SS / FF hold
     - +14.7 / +6.5 ps
     - +23.4 / +10.2 ps
   * - cell area (sign-off)
     - 8,643.3 um2
     - 8,730.9 um2
   * - ``clk`` insertion at SS
     - 235.2 to 333.3 ps, skew 98.1 ps
     - 244.3 to 344.1 ps, skew 99.8 ps
   * - ``pclk`` insertion at SS
     - 151.6 to 201.0 ps, skew 49.4 ps
     - 139.7 to 205.3 ps, skew 65.6 ps
   * - power, full load (cells, SS)
     - 21.54 mW
     - 21.65 mW
   * - partial, idle
     - 39.7%, 9.6%
     - 39.7%, 9.6%
   * - scan shift
     - 8 chains, 1,152 to 1,153 on ``clk``, 442 on ``pclk``
     - 8 chains, 1,157 to 1,160 on ``clk``, 458 on ``pclk``
   * - SLVT, gated flops
     - 0 of 62,054, 8,337 of 8,522 (97.8%)
     - 0 of 62,789, 8,401 of 8,586 (97.8%)
   * - four-state, floorplan, reset paths
     - pass
     - pass
   * - reset window, SS / FF
     - 117.2 / 39.5 ps
     - 110.2 / 33.6 ps
   * - LEF
     - equal to release 1.0's
     - equal to release 1.0's

Release 1.0.1's figures equal those of the earlier build: the rounds' new
route changed no slack, clock or power figure at the reported precision,
and its views are byte for byte those in ``views/``. Both reset windows lie
within the bound of 120 ps (SS) and 45 ps (FF) that the interface
specification gives.

Hand-off read-back
------------------

``make handoff-check`` and ``make floor-handoff-check`` on the same
databases printed ``readback ...: PASS`` for the LEF, both Liberty views
against flat timing, the netlist with its SPEF under both modes'
constraints at SS and FF, and the GDS. The Liberty arcs came within 0.5 ps
of flat timing for release 1.0.1 and within 0.9 ps for release 1.1.1 (76
compared figures each).

Release run
-----------

``make signoff RELEASE=1`` on a clean checkout of commit e4ca6de, with an
empty build folder, four threads. Release 1.0.1 was built from synthesis;
its ECO rounds inserted 276 and 5 cells as above, and its sign-off run
passed with the release bars::

  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS saluda_cfar: 30 passed; not applicable: frozen, antenna, levels, faults

Its project checks passed with the figures above (reset window 117.2 and
39.5 ps). Release 1.1.1's ECO met DRT-1231 on the same two pins in its
first hold step and went on, and its sign-off run passed with the release
bars::

  SIGNOFF PASS saluda_cfar_floor: 31 passed; not applicable: antenna, levels, faults

The run's last part, ``make floor-checks`` on release 1.1.1's database, had
not ended when this record was written; run record "Release run of releases
1.0.1 and 1.1.1" ran the same target to its end.
