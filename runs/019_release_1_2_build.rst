Release 1.2 build
=================

Release 1.2's first build ran the flow of commit 5da9f4b with the delay
passes added (``make r12-final`` in ``build/r12``, four threads, the router
at eight), from the copy's netlist to GDS, and was signed off with
``make signoff-1.2`` (``signoff run --record``). It is not signed off: the
clock check and the hold goal failed, and the fixes that followed are in the
flow but their build had not finished when this record was written.

Stages
------

Placement took release 1.0's outline: the floorplan's pins, macros and taps
equal release 1.0's, and the chains hold 1,159 or 1,160 flops on ``clk`` and
457 on ``pclk``. The tree step restitched the chains from the tree's
arrivals and repaired setup with a 50 ps margin::

  scan: chain 1 on clk, 1160 flops in 3 groups, links capturing over 4 ps late 47 to 3 (worst 18.3 to 22.7 ps), links 3605 to 3091 um
  scan: chain 6 on clk, 1160 flops in 6 groups, links capturing over 4 ps late 33 to 2 (worst 38.0 to 28.3 ps), links 3685 to 3849 um
  [INFO RSZ-0032] Inserted 571 hold buffers.
  ss: setup WNS 25.0 ps TNS 0.0 ps, hold WNS 18.1 ps TNS 0.0 ps

Global routing read 10.8 ps of setup at SS, and the routed database 45.1 ps.
Detailed routing ended with no violation in 30 minutes. The first round
after routing added 129 hold cells and the second five, which left 7.2 ps at
FF::

  eco after ss: setup WNS 46.4 ps TNS 0.0 ps, hold WNS 22.2 ps TNS 0.0 ps
  eco after ff: setup WNS 244.6 ps TNS 0.0 ps, hold WNS 7.2 ps TNS 0.0 ps

The release 1.1 delay passes could not make room in an unfilled database
(``floor: no filler run is wide enough``), so the rounds' database is now
filled before them. In shift mode they found the core reset's stretch
counter short (2.9 to 7.0 ps at FF), which release 1.0's flow does not
repair, and gave it and one scan input six delay cells::

  floor delay after ff: setup WNS 244.6 ps TNS 0.0 ps, hold WNS 10.0 ps TNS 0.0 ps
  floor delay after: 0 load pins below 10 ps in shift mode

Sign-off
--------

``signoff run --record`` (8 jobs, 26 minutes) passed 27 checks and failed two::

  FAIL  clocks  fail port_skew/func/SS/clk: 0.057562 ns (at most 0.05), g_lane[0].u_lane.beam[8]/CLK at 0.2269, mean 0.2845; 1 of 254 port registers over
  FAIL  goals   3 of 4 items passed (hold_slack_ns 0.009075, at least 0.010)
  SIGNOFF FAIL saluda_cfar_1_2 (not signed off): 27 passed; failed: clocks, goals

The tree builder had hung the lane 0 port register ``beam[8]`` on a branch
net of the lane configuration gate's tree, a stage above the leaves and
86 um from its driver, so it is clocked 58 ps before the mean of the port
registers and sets the earliest ``clk`` sink. ``flow/clock_sinks.tcl`` now
moves any register on a net that also feeds tree buffers to the nearest leaf
below, and the next step routes both nets again; in this database it moves
``beam[8]`` alone. Sign-off read hold 0.9 ps below the delay passes' own
figure (9.1 ps in shift mode at FF, 9.9 ps in ``func``), so release 1.2's
passes now aim at 12 ps (``flow/settings/release_1_2_delay.tcl``).

Sign-off's ``rtl`` check passed with the note that 7 of 26,562 compare points
(the ranker ``ranks`` registers) rest on 20,000 random cycles and not on a
proof. ``equiv`` compared the database with the copy's netlist with
``scan_en`` and ``test_mode`` at 0.

Figures of the first build
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2, first build
     - Target
   * - hold cells (on scan inputs)
     - 5,181 (4,042)
     - 879 (93)
     - at most 1,200 (100)
   * - hold-cell area
     - 377.6 um2
     - 64.0 um2
     -
   * - design area without fill
     - 11,990 um2
     - 11,752 um2
     - at most 11,750 um2
   * - synthesized cells
     - 61,930 (patched netlist)
     - 62,207
     -
   * - setup at SS
     - +39.5 ps
     - +46.4 ps
     - at least +35.5 ps
   * - hold at SS / FF, worst mode
     - +12.7 / +10.3 ps
     - +22.2 / +9.1 ps
     - at least +10 ps
   * - ``clk`` insertion at SS, extracted
     - 244.5 to 346.8 ps (skew 102.3 ps)
     - 208.7 to 339.7 ps (skew 131.0 ps)
     - latest at most 320 ps, skew at most 80 ps
   * - ``clk`` insertion at FF
     - not read
     - 140.9 to 221.2 ps (skew 80.3 ps)
     -
   * - ``pclk`` insertion at SS
     - 144.4 to 206.6 ps (skew 62.3 ps)
     - 153.9 to 205.1 ps (skew 51.2 ps)
     - skew at most 48.5 ps
   * - static drop (worst rail)
     - 1.26%
     - 1.32% (8.3 mV)
     - at most 2%
   * - SLVT cells
     - 0
     - 0
     - at most 25%
   * - chain lengths
     - 1,157 to 1,160 and 457
     - 1,159 to 1,160 and 457
     - eight chains

The LEF view of the first build equals release 1.0's byte for byte. Its
layout is ``runs/r12_final.png``, drawn by the finish step. The
clock figures above are ``check_clock`` run by hand with release 1.2's
limits, and the hold-cell count and the cell check (no SLVT cell, 8,401 of
8,584 flops gated) were run by hand on the final database. Not run on the
first build: the rest of ``make r12-checks`` (scan shift, four-state, power at
the three loads, floorplan check) and the read-back of the views. Release 1.1's figures are those of the
README at commit 38896ec and of run record "Clock tree and hold repair of
release 1.1".

Second build
------------

The flow of commit 79f00cd was run from the first build's rounds database
(same stamps, four threads). ``flow/clock_sinks.tcl`` moved ``beam[8]`` from
the branch net to ``clknet_leaf_0`` of lane 0's configuration gate, and both
nets were routed again with no violation::

  clock sink g_lane\[0\].u_lane.beam\[8\] moved from clknet_1_1__leaf_g_lane\[0\].u_lane.config_clk to clknet_leaf_0_g_lane\[0\].u_lane.config_clk
  floor route: 0 violations, 0 antenna nets, 0 nets without a wire

The first delay pass then read hold at FF of 0.7 ps, against 7.2 ps before
the move, with 161 load pins below its 12 ps aim and five more in shift
mode. It inserted 181 delay cells, and its detailed route stopped::

  floor delay before ff: setup WNS 244.5 ps TNS 0.0 ps, hold WNS 0.7 ps TNS 0.0 ps
  floor delay: 181 delay cells inserted
  [ERROR DRT-1231] Pin u_config_copy.core_config\[115\]/SE does not have access point

So the second build has no final database. Not yet known: why moving one
register lowered hold at FF by 6.5 ps. The leaf chosen is the one whose
driver lies nearest the register, and its registers now share that leaf's
wire with ``beam[8]``, so that leaf's arrival and the hold of paths out of
it are the first things to read. The router's stop is the one that
destroying the wires of the pin's net and routing again has cleared before.
