Clean sign-off run of both releases
===================================

``make signoff RELEASE=1`` ran once, as one command, on a fresh clone of
commit 3e7b079 whose build folder was an empty folder under ``/var/cache``,
with an empty home folder and the flow's thread count (4, and 8 in detailed
routing). It rebuilt release 1.0 from the RTL to GDS, wrote its views, and
ran ``signoff run --release`` and the project checks of release 1.0 in one
job while the second job synthesized release 1.1's copy, applied the ECO to
release 1.0's new final database, wrote release 1.1's views and ran its
``signoff run --release``. ``make floor-checks`` came last. The command
exited 0 after 1 h 54 min 16 s::

  SIGNOFF PASS saluda_cfar: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS saluda_cfar_floor: 31 passed; not applicable: antenna, levels, faults
  EXIT 0 after 6856 s

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished after
     - Result
   * - synthesis of both releases, floorplan, grid
     - 2 min
     -
   * - placement
     - 8 min
     - setup +74.7 ps at SS, hold +11.9 ps
   * - clock tree
     - 11 min
     - setup +40.6 ps at SS; hold -55.8 ps at FF, left to the ECO stage
   * - global route, detailed route
     - 31 min
     -
   * - release 1.0 ECO rounds, fill, GDS, views
     - 55 min
     -
   * - release 1.0 sign-off run (``--release``)
     - 1 h 9 min
     - SIGNOFF PASS, 30 checks passed, ``record`` and ``rebuilt`` among them
   * - release 1.1 patch and placement
     - 58 min
     - 866 patch cells added, 538 removed, 72 endpoints rewired
   * - release 1.1 routing, hold, delay cells, fill, GDS, views
     - 1 h 33 min
     - ``func`` mode: setup +39.5 ps (SS), hold +13.3 ps (SS), +10.3 ps (FF)
   * - release 1.1 sign-off run (``--release``)
     - 1 h 45 min
     - SIGNOFF PASS, 31 checks passed, ``frozen``, ``record`` and ``rebuilt`` among them
   * - release 1.1 project checks
     - 1 h 54 min
     - every check passed; the command exited 0

Stages ran more than twice as fast as in the earlier clean runs (global
placement 5 min against 12.6, detailed routing 14 min). The results are the
same: ``rebuilt`` found the views of both releases equal to the committed
ones, ``record`` found every figure of both releases equal to
``runs/signoff.csv``, and ``cmp`` found release 1.1's LEF equal to release
1.0's. The ``equiv`` check of both releases passed with a note that 14 of
26,370 compare points of release 1.0 and 8 of 26,562 of release 1.1, the
ranker ``ranks`` registers, rest on 20,000 random cycles of simulation and
not on a proof.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0
     - Release 1.1
   * - scan shift
     - 8 chains, 1,409 cycles
     - 8 chains (1,157 to 1,160 on ``clk``, 457 on ``pclk``), 1,416 cycles
   * - four-state
     - X-CHECK PASS
     - X-CHECK PASS
   * - ``clk`` at SS
     - 232.6 to 335.6 ps, skew 103.1 ps
     - 244.5 to 346.8 ps, skew 102.3 ps
   * - ``pclk`` at SS
     - 153.2 to 201.6 ps, skew 48.5 ps
     - 144.4 to 206.6 ps, skew 62.3 ps
   * - ``clk`` at FF
     - 153.5 to 231.4 ps
     - 162.1 to 239.9 ps
   * - power, partial and idle
     - 39.7%, 9.6%
     - 39.8%, 9.6%
   * - SLVT, gated flops
     - 0%, 97.9%
     - 0%, 97.9% (8,401 of 8,584)
   * - floorplan
     - 0 misses
     - 0 misses, 56.9% utilization

Hand-off
--------

``make handoff-check`` and ``make floor-handoff-check``, which are not part
of ``make signoff``, then ran on the same build folder, one after the other,
and passed (13 min 21 s and 9 min 42 s). They wrote the power reports of
both releases (ratios as above) and read back the LEF, the Liberty views,
the netlist with its SPEF under both modes' constraints, and the GDS. Liberty
against flat timing on every output, at SS and FF:

.. list-table::
   :header-rows: 1

   * - Release
     - hold, Liberty less flat
     - setup, flat less Liberty
   * - 1.0
     - -0.3 to 0.0 ps
     - at most 0.5 ps
   * - 1.1
     - -0.3 to 0.0 ps
     - at most 1.3 ps (``apb_prdata``)

A first attempt ran both checks at once; the two make runs wrote the same
stamp file and release 1.0's stopped at once (``mv: cannot stat
'build/stamps/synth.md5.new'``). The stamps are shared by design (the
views of both releases share one), so the checks are run one at a time.
