Runs
====

One row per run that decided something. Timing is at SS (0.63 V, 100 C) in
``func`` mode with 30 ps setup uncertainty and 5% derates; before the clock
tree the clocks are ideal. Area is standard-cell area without fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit of RTL and flow
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synthesis, 3 and 2 lanes
     - 9574dc9
     - synthesis
     - not timed
     - not timed
     - not timed
     -
     -
     - 14,914 / 10,245 with macros
     - ``001_first_synthesis.rst``
   * - first placement
     - 9574dc9, front-half flow before commit
     - placement
     - -41.9
     - -179.3
     - +12.1
     - 1.30 (29 tiles)
     - not run
     - 7,836 after scan swap
     - ``002_placement.rst``
   * - placement after threshold re-pipelining
     - b9c8cbf
     - placement
     - +67.3
     - 0
     - +11.6
     - 1.60 (21 tiles)
     - not run
     - 11,195 (design area, with macros)
     - ``002_placement.rst``
   * - placement on the widened FIFO grid
     - 4db6ea5
     - placement
     - +67.3
     - 0
     - +11.6
     - 1.60 (21 tiles)
     - not run
     - 11,195 (design area, with macros)
     - ``003_power_grid.rst``
   * - clock tree
     - 6a55e15
     - clock tree
     - +45.0 (FF +256.2)
     - 0
     - +17.3 (FF +1.6)
     -
     - not run
     - 11,695
     - ``004_clock_tree_and_global_route.rst``
   * - global route
     - 6a55e15
     - global route
     - +15.5 (FF +239.1)
     - 0
     - +18.4 (FF +9.8)
     - 0
     - not run
     - 11,728
     - ``004_clock_tree_and_global_route.rst``
   * - detailed route, stopped
     - 6a55e15
     - detailed route, iteration 3 of 64
     - not timed
     - not timed
     - not timed
     - 0
     - 3,688 after iteration 2
     - 11,728
     - ``005_detailed_route.rst``
   * - grid experiment, one cut column
     - 6a55e15
     - global route on a copy
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - 11,728
     - ``006_stack_columns.rst``
   * - routing experiment: one cut column, trunk rule on M6/M7
     - cf46ad7 RTL, flow of 50c6bd0
     - final database, GDS, full sign-off run
     - +29.5 (FF +256.0)
     - 0
     - -1.1 (FF -2.4)
     - 0
     - 0 after 5 iterations
     - 11,747
     - ``007_routing_converges.rst``
   * - reset-gated RTL, first tree, one ECO round
     - cbd8035 RTL, flow of 2ee1f2f
     - final database, GDS, full sign-off run
     - +45.6 (FF +272.1)
     - 0
     - +6.9 (FF -0.4)
     - 0
     - 0 after 5 iterations
     - 11,882
     - ``008_clock_leaves_and_eco.rst``
   * - final: leaf fix, ECO at 10 ps
     - cbd8035 RTL, flow of b7bb9a7
     - final database, GDS, SIGNOFF PASS
     - +40.5 (FF +270.8)
     - 0
     - +12.1 (FF +1.5)
     - 0
     - 0 after 5 iterations
     - 11,907
     - ``008_clock_leaves_and_eco.rst``
   * - clean run: one ``make signoff`` from an empty build folder, ECO to 10 ps
     - cbd8035 RTL, flow of 6d665ba
     - final database, GDS, SIGNOFF PASS, every project check
     - +40.5 (FF +270.8)
     - 0
     - +12.1 (FF +6.8)
     - 0
     - 0 after 5 iterations
     - 11,907
     - ``009_clean_signoff.rst``
   * - hand-off views of the clean run's database
     - flow of fe5398e
     - views, read-back, power at SS
     - +40.5 (FF +270.8)
     - 0
     - +12.1 (FF +6.8)
     -
     -
     - 11,907
     - ``010_handoff_views.rst``
   * - hand-off views with earliest arcs, release 1.0 database built again
     - views and read-back of d879184
     - views, read-back against flat timing, power at SS
     - +40.5 (FF +270.8)
     - 0
     - +12.1 (FF +6.8)
     -
     -
     - 11,907
     - ``012_views_earliest_arcs.rst``
   * - release 1.1 patch, proved and placed on release 1.0's final database
     - flow of 345ab80
     - ECO patch and placement (``7_2_place.odb``)
     - not timed
     - not timed
     - not timed
     -
     -
     - 11,907 + 865 cells - 538
     - ``011_threshold_floor_patch.rst``
   * - release 1.1 ECO: repair, hold rounds, delay cells, routing of the unwired nets, fill, sign-off
     - flow of 7e9b38a
     - ECO final database, GDS, sign-off
     - +39.1 (FF +270.4)
     - 0
     - +12.5 (FF +8.5)
     -
     - 0
     - 11,996
     - ``013_release_1_1_eco.rst``
   * - release 1.1 ECO, second build: gate at its peers' depth, every net routed in its step, shift-mode hold, trunk rule for rerouted trunks
     - flow of 5dd08de
     - ECO final database, GDS, sign-off (SIGNOFF PASS)
     - +39.5 (FF +269.7)
     - 0
     - +12.7 (FF +10.3)
     -
     - 0
     - 11,990
     - ``014_release_1_1_second_build.rst``
   * - clean ``make signoff RELEASE=1`` of both releases from an empty build folder
     - 3e7b079
     - both final databases, GDS, views, sign-off of both (SIGNOFF PASS), project checks
     - +40.5 / +39.5 (release 1.0 / 1.1)
     - 0
     - +6.8 / +10.3 (FF)
     - 0
     - 0
     - 11,907 / 11,990
     - ``015_clean_signoff_both_releases.rst``
   * - trunk guard on the ECO routes (experiment, off in the release flow)
     - flow of the commit that adds ``floor_guard.py``, ``FLOOR_TRUNK_GUARD=1``
     - ECO final database, GDS, sign-off (30 passed, ``rebuilt`` failed: its views are not release 1.1's)
     - +40.1 (FF +270.4)
     - 0
     - +15.2 (FF +10.1)
     -
     - 0
     - 11,991
     - ``016_trunk_guard.rst``
   * - releases 1.0 and 1.1 rebuilt for the release 1.2 analysis
     - 38896ec
     - both final databases and GDS, no sign-off
     - +40.5 / +39.5
     - 0
     - FF +6.8 / +10.3 (finish reports)
     -
     -
     - 11,907 / 11,990
     - ``017_release_1_1_clock_and_hold.rst``
   * - release 1.2 clock tree trials (eight settings on one placement)
     - 5da9f4b and trial settings
     - clock tree and its repair
     - +0.8 to +6.3 (repair to 0)
     - 0
     - 
     -
     -
     -
     - ``018_release_1_2_tree_trials.rst``
   * - release 1.2 first build
     - 5da9f4b with the delay passes
     - final database, GDS, views, sign-off (27 passed; ``clocks`` and ``goals`` failed)
     - +46.4
     - 0
     - +9.1 (shift, FF)
     - 0
     - 0
     - 11,752
     - ``019_release_1_2_build.rst``
   * - release 1.2 second build (register moved to a leaf, delay passes at 12 ps)
     - 79f00cd
     - first delay pass, stopped in detailed routing (DRT-1231)
     - +46.1
     - 0
     - FF +0.7 before the pass
     - 0
     - stopped
     -
     - ``019_release_1_2_build.rst``
   * - tree trials on the netlist with the registered resets (nine settings on one placement)
     - 81f8173 and trial settings
     - clock tree and its repair
     - -37.1 to +51.9 (stage report)
     - 0 to -693.2
     - -16.2 to +1.2
     -
     -
     -
     - ``020_reset_assertion.rst``
   * - release 1.0.1 (registered resets), first build
     - 81f8173 without the frozen core
     - final database, views; die 117.342 x 185.760 um, LEF not release 1.0's
     - +74.4
     - 0
     - FF +5.9 (flow)
     - 0
     - 0
     -
     - ``020_reset_assertion.rst``
   * - release 1.0.1 at the frozen outline
     - 4168962
     - final database, GDS, views, sign-off (28 passed; ``drc`` failed on 2 M6.W.3 markers), project checks
     - +84.6
     - 0
     - +2.0 (sign-off)
     - 0
     - router 0, deck 2 (M6.W.3)
     - 11,759
     - ``020_reset_assertion.rst``
   * - release 1.1.1 (release 1.1's ECO on release 1.0.1)
     - 4168962
     - final database, GDS, views, sign-off (25 passed; ``drc``, ``electrical`` failed, and ``bench``, ``coverage``, ``mutants`` without the copy's case), project checks
     - +81.9
     - 0
     - +10.6 (sign-off)
     -
     - router 0, deck 2 (M6.W.3)
     -
     - ``020_reset_assertion.rst``
   * - release 1.0.1 from its first ECO round, trunk nets on the ECO rule
     - 7efaf2a
     - final database, GDS, views, sign-off (``SIGNOFF PASS``, 29 checks), project checks
     - +84.6
     - 0
     - +2.0 (sign-off)
     - 0
     - router 0, deck 0
     - 11,759
     - ``021_reset_assertion_signoff.rst``
   * - release 1.1.1, touched nets repaired 20% under the limits
     - 7efaf2a
     - final database, GDS, views, sign-off (``SIGNOFF PASS``, 30 checks), project checks
     - +82.2
     - 0
     - +10.2 (sign-off)
     -
     - router 0, deck 0
     - 11,847
     - ``021_reset_assertion_signoff.rst``
   * - release run of both releases from an empty build folder
     - 1eaaff6 (build inputs of 7efaf2a)
     - final databases, GDS, views, sign-off (``SIGNOFF PASS``, 30 and 31 checks with the release bars), project checks, hand-off read-back of both
     - +84.6 / +82.2
     - 0
     - +2.0 / +10.2 (sign-off)
     -
     - router 0, deck 0
     - 11,759 / 11,847
     - ``022_release_run.rst``
