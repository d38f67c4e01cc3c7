Trunk guard for the ECO routes (experiment)
===========================================

In release 1.1's ECO database the latest ``clk`` sink arrives at 346.8 ps
at SS, 3.2 ps under the 350 ps limit and 11.2 ps later than in release 1.0.
The SPEF of the sign-off run shows why. Release 1.0's root trunk
``clknet_0_clk`` keeps its wire, but two nets that the patch changed were
routed again on the M5 tracks right beside its 73 um M5 run at x = 63.516 um::

  release 1.0  clknet_0_clk total 10.11 fF coupling 0.54 fF
  release 1.1  clknet_0_clk total 14.17 fF coupling 6.13 fF  _054766_:2.59 _054589_:0.99
  _054766_  M5 (63.468,2.796)-(63.468,26.796)   one track west of the trunk
  _054589_  M5 (63.564,8.076)-(63.564,17.104)   one track east

The trunk rule doubles spacing on M6 and M7 only, and the root trunk runs on
M4 and M5, so nothing kept the ECO's routes off those tracks.

Change
------

``flow/floor_guard.py`` reads release 1.0's final DEF and gives each M4 and
M5 segment of the 162 trunk nets an obstruction of one track width on the
track either side. Each one is cut back wherever release 1.0 has a shape of
any net on that track or near enough to break a spacing rule against it
(72 nm along the track, the wide-metal spacing), within half a micron of a
macro, and within a micron of the die edge. ``flow/floor_route.tcl`` makes
them before the incremental router starts, they stay through every ECO
route, and ``flow/floor_open.tcl`` removes them before fill::

  floor_guard: 1202 trunk segments on M4 M5, 1733 obstructions, 7658.3 um of track on 143 trunk nets
  floor guard: 1733 obstructions beside release 1.0's trunks
  floor guard: 1733 obstructions removed

It is switched on by ``FLOOR_TRUNK_GUARD=1`` and is off in the release
flow. Both builds started from copies of the build folder of the clean run
of both releases (run record "Clean sign-off run of both releases") and ran
``make floor-final floor-gds`` at 4 threads (8 in detailed routing). With the
guard off, every ECO database from ``7_3_route.odb`` to ``6_final.odb`` was
byte-identical to the clean run's (``md5sum``), so the change leaves the
release flow as it is.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.1 (guard off)
     - guard on
   * - ``clknet_0_clk`` capacitance, coupling (SS SPEF)
     - 14.17 fF, 6.13 fF
     - 11.63 fF, 2.59 fF
   * - ``clk`` insertion at SS, skew
     - 244.5 to 346.8 ps, 102.3 ps
     - 237.2 to 339.9 ps, 102.8 ps
   * - ``clk`` insertion at FF
     - 162.1 to 239.9 ps
     - 157.0 to 234.9 ps
   * - ``pclk`` insertion at SS, skew
     - 144.4 to 206.6 ps, 62.3 ps
     - 144.1 to 205.5 ps, 61.3 ps
   * - setup at SS (sign-off)
     - +39.5 ps
     - +40.1 ps
   * - hold at SS / FF (sign-off)
     - +12.7 / +10.3 ps
     - +15.2 / +10.1 ps
   * - cells added, nets routed again (frozen check)
     - 1,272, 3,155
     - 1,286, 3,181
   * - detailed route of ``7_3``
     - 0 violations
     - 0 violations

The two nets moved out by one and three tracks (``_054766_`` now at
x = 63.420 um, the second track, still 1.07 fF), and the latest ``clk`` sink
is 6.9 ps earlier, 10.1 ps under the limit. Hold repair took 407 cells
against 393.

``signoff run signoff/saluda_cfar_floor.toml`` on the guarded database
passed 30 checks, ``frozen``, ``drc``, ``lvs``, ``slack``, ``goals`` and
``record`` among them, and failed ``rebuilt`` only, since its Liberty views
differ from release 1.1's committed ones (632 entries at SS, 611 at FF).
``make floor-checks`` passed (scan shift, four-state, power ratios, clock
insertion, cells, floorplan). ``make floor-handoff-check`` then passed on it
in 9 min 46 s: its LEF equals release 1.0's, Liberty hold on every output is
within 0.3 ps of flat timing at SS and FF and setup within 1.3 ps, and the
power ratios are 39.7% and 9.6%.

Release 1.1 is signed off and tagged without the guard, and its database
is not changed. Turning the guard on belongs to a later release, with its own
views, run record and clean sign-off run.
