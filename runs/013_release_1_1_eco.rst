Release 1.1 ECO: repair, hold and sign-off
==========================================

This run takes the placed patch of ``011_threshold_floor_patch.rst`` through
the rest of the ECO stage on release 1.0's final database (rebuilt at commit
d76b126 from an empty build folder, byte for byte as in the clean run), and
ran the ECO's sign-off on the result. The flow is that of commit ceb1bcf
with the second delay pass; the database is
``build/floor/saluda_cfar/6_final.odb``.

Repair and routing of the touched nets
--------------------------------------

The patch changed the pins of 1,713 nets. Repair of slew, capacitance and
fanout ran with every other signal net held (62,413 nets), found six slew
violations on nets that the patch had lengthened and buffered them::

  floor touched: 1713 nets whose pins changed
  [INFO RSZ-0034] Found 6 slew violations.
  [INFO RSZ-0038] Inserted 13 buffers in 6 nets.
  floor room: 13 cells placed for repair of touched nets, 75 fillers removed
  floor wires: removed from 1726 nets
  floor route: 0 violations, 0 antenna nets

Hold
----

After that route, hold at FF was -21.9 ps and 105 load pins were below the
10 ps aim with the test inputs free, most of them the new lane ``FLOOR``
flops' data pins and scan links near the patch::

  floor hold before ff: setup WNS 270.8 ps TNS 0.0 ps, hold WNS -21.9 ps TNS -160.7 ps
  floor hold before: 105 load pins below 10 ps, test inputs free

The first repair round added 433 buffers and met the aim on its own
estimate, but after routing and extraction 45 pins were still short and FF
hold was -6.6 ps. The cause is the estimate: repair times the nets that it
changes from placement, and the routed wires of those short nets came out
lighter. The second round repeated the first round's view and changed
nothing that held (3 cells, the same 45 pins). A delay cell (``HB1xp67``) in
front of each of the 45 pins, placed at the pin, then brought every pin but
one above the aim, and a second delay pass took the last one, the scan link
``g_lane[1].u_lane.u_lane_queue.entry[234]/SI`` at 9.97 ps::

  floor hold after ff: setup WNS 270.6 ps TNS 0.0 ps, hold WNS -6.6 ps TNS -41.2 ps   (7_5)
  floor delay after ff: setup WNS 270.6 ps TNS 0.0 ps, hold WNS 10.0 ps TNS 0.0 ps    (7_6)
  floor delay after: 1 load pins below 10 ps, test inputs free
  floor delay after ss: setup WNS 39.9 ps TNS 0.0 ps, hold WNS 12.4 ps TNS 0.0 ps     (7_7)
  floor delay after ff: setup WNS 270.6 ps TNS 0.0 ps, hold WNS 11.0 ps TNS 0.0 ps
  floor delay after: 0 load pins below 10 ps, test inputs free

Release 1.0's three short scan links (6.8 to 8.6 ps at FF) are among the
pins that the delay cells serve, such as ``u_lane_queue.entry[201]/SI``.

.. list-table::
   :header-rows: 1

   * - Step
     - Cells added
     - Fillers removed
     - Nets that lost their wires
     - Setup SS (ps)
     - Hold SS / FF (ps)
   * - ``7_1``, ``7_2`` patch and placement
     - 865 (538 removed)
     - 3,889
     -
     -
     -
   * - ``7_3`` repair and route
     - 13
     - 75
     - 1,726
     - +40.0
     - -7.9 / -21.9
   * - ``7_4`` hold round
     - 433
     - 1,299
     - 853
     - +40.0
     - +2.6 / -6.6
   * - ``7_5`` hold round
     - 3
     - 9
     - 6
     - +40.0
     - +2.6 / -6.6
   * - ``7_6`` delay cells
     - 45
     - 90
     - 80
     - +39.9
     - +12.4 / +10.0
   * - ``7_7`` delay cells
     - 1
     - 2
     - 2
     - +39.9
     - +12.4 / +11.0

First sign-off run
------------------

``signoff run signoff/saluda_cfar_floor.toml`` on that database passed
``frozen``, ``equiv``, ``slack``, ``electrical``, ``clocks``, ``crossings``,
``placement``, ``grid`` and the other checks that had finished, and failed
three (the run was stopped after them)::

  FAIL  parasitics   0 of 3 items passed, 259 s
        fail SS: 841 of 65144 loaded nets have no or partial parasitics (unrouted or open?): net8080, net8081, ...
  FAIL  bench        15 of 16 items passed, 272 s
        fail run/test=floor: BENCH FAIL, after: 0.000 ns: case file build/floor/src/tests/cases/floor.hex is missing
  FAIL  lvs          6 of 7 items passed, 541 s
        fail opens: 841 of 65149 nets open: floor_net_438 (floor_patch_343/A on M1 at 64.557 31.670 um does not reach floor_patch_344/Y), ...

The 841 nets had no wire at all. They are the nets that the patch (step
``7_1``, in its own session) and the slew repair made, 878 in step ``7_3``,
of which the hold and delay steps later split and routed 37. The
incremental global router follows only the nets that change after it starts
in the same session, so it made no guides for them, and taking each net off
its pins and putting it back did not make the router take it. The detailed
router routes only what has guides and counts violations, not nets without
wires, so every step reported 0 violations. The hold figures above were
therefore taken with those nets unwired, which is no estimate at all for
them.

Step ``7_8_open`` makes each such net again inside the router's session,
with its name, type and pins, routes it and fails if any net is left
without a wire. Its run on step ``7_7`` took the 841 nets (840 signal nets
and the clock net of the new ``FLOOR`` gate); the detailed router came down
from 1,780 violations to 8 and then to none::

  floor open before: 841 nets without a wire
  [INFO DRT-0199]   Number of violations = 0.
  floor route: 0 violations, 0 antenna nets, 0 nets without a wire

The ``floor`` case is generated in the copy by ``make floor-src``, which the
ECO steps did not call; ``make signoff`` now makes it first.

Final database and second sign-off run
--------------------------------------

With every net wired, the final step reads::

  final ss: setup WNS 39.1 ps TNS 0.0 ps, hold WNS 12.5 ps TNS 0.0 ps
  final ff: setup WNS 270.4 ps TNS 0.0 ps, hold WNS 8.5 ps TNS 0.0 ps

The newly wired nets moved FF hold from +11.0 to +8.5 ps, below the ECO's
10 ps goal, because the hold rounds and delay passes had timed those nets
without wires. A delay pass after step ``7_8`` is the next step; it was not
run in this session.

The project's checks on the ECO database (``make floor-checks``) all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0
     - Release 1.1
   * - cells (without fill), flops
     - 64,037, 8,520
     - 64,859, 8,584
   * - setup SS, hold SS / FF
     - +40.5, +12.1 / +6.8 ps
     - +39.1, +12.5 / +8.5 ps
   * - ``clk`` insertion and skew, SS
     - 232.6 to 335.6 ps, 103.1 ps
     - 237.9 to 338.6 ps, 100.7 ps
   * - ``clk`` insertion and skew, FF
     - 153.5 to 231.4 ps, 77.9 ps
     - 156.2 to 234.1 ps, 77.9 ps
   * - ``pclk`` insertion and skew, SS
     - 153.2 to 201.6 ps, 48.5 ps
     - 155.8 to 231.0 ps, 75.2 ps
   * - ``pclk`` insertion and skew, FF
     - 95.2 to 129.1 ps, 34.0 ps
     - 96.8 to 139.3 ps, 42.5 ps
   * - power, standard cells at SS: full, partial, idle
     - 21.11, 8.39, 2.03 mW (39.7%, 9.6%)
     - 21.24, 8.45, 2.05 mW (39.8%, 9.6%)
   * - scan chains
     - 1,152 to 1,153 and 441
     - 1,157 to 1,160 and 457; every chain shifts its length
   * - utilization (fill left out), SLVT, gated flops
     - 56.5%, 0%, 97.9%
     - 56.9%, 0%, 97.9% (8,401 of 8,584)

The 65 added sinks arrive at 314.7 to 320.3 ps on ``clk`` at SS, below that
clock's latest sink (``g_lane[0].u_lane.u_lane_queue.entry[95]``, 338.6 ps,
a release 1.0 register). On ``pclk`` the new gate sits at 180.3 ps, and its
16 flops are now the latest sinks of that clock (``u_apb_regs.registers[314]``
at 231.0 ps), which raised ``pclk`` skew from 48.5 to 75.2 ps at SS, well
inside the 350 ps limit but against the aim that no added sink be the
latest; the gate drives its 16 flops without a buffer.

The LEF view of the ECO database equals release 1.0's (``cmp``), and the
Liberty views were rebuilt from it into ``views/1.1``.

The second sign-off run (``--record``) passed 29 checks and failed one goal::

  PASS  parasitics   3 of 3 items passed, 274 s
  PASS  frozen       7 of 7 items passed, 446 s
  PASS  lvs          7 of 7 items passed, 570 s
  PASS  drc          3 of 3 items passed, 1697 s
  PASS  rtl          7 of 7 items passed, 1960 s
  FAIL  goals        5 of 6 items passed, 0 s
          fail hold_slack_ns: 0.005837 (at least 0.01)
  SIGNOFF FAIL saluda_cfar_floor (not signed off): 29 passed; failed: goals; not applicable: antenna, levels, faults, record

Hold is +11.5 ps at SS and +8.5 ps at FF in ``func`` and +5.8 ps at FF in
``shift``, whose worst path the hold steps did not see, since they judge the
functional constraints with the test inputs free. The frozen figures were
1,360 cells added (at most 1,730), 538 removed, none moved or resized, and
3,329 nets routed again (at most 3,460). The hold miss stands in
``signoff/pending``; the next step is a delay pass on the wired database
that also reads the shift constraints.

