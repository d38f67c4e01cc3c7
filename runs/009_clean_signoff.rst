Clean sign-off run
==================

``make signoff`` ran once, as one command, on a fresh clone of commit 6d665ba
whose build folder was an empty folder under ``/var/cache``. The thread
count was the flow's own (4, and 8 in detailed routing). It rebuilt every
stage from synthesis to GDS, ran ``signoff run --record`` on the final
database and then every project check.

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished after
     - Result
   * - synthesis, floorplan, grid
     - 4 min
     - 61,603 cells
   * - placement
     - 20 min
     - setup +74.7 ps at SS, hold +11.9 ps
   * - clock tree
     - 26 min
     - setup +40.6 ps at SS; hold -55.8 ps at FF, left to the ECO stage
   * - global route
     - 47 min
     - no overflow
   * - detailed route
     - 1 h 26 min
     - 0 violations
   * - ECO, two rounds
     - 2 h 14 min
     - 345 cells, 0 violations; hold +12.1 ps (SS), +6.8 ps (FF)
   * - fill, GDS
     - 2 h 21 min
     - setup +40.5 ps (SS), +270.8 ps (FF)
   * - sign-off run
     - 2 h 49 min
     - SIGNOFF PASS, 28 checks passed (28 minutes at 8 jobs)
   * - project checks
     - 3 h 10 min
     - every check passed; ``make signoff`` exited 0

Every database up to the routed one was byte-identical to that of run 008,
which was built stage by stage from the same RTL and flow scripts: the flow
repeats exactly at a fixed thread count. Only the ECO stage differs, because
its second round now acts below the 10 ps aim.

ECO stage
---------

The first round is that of run 008. The second round, which passed the
database through unchanged in run 008, now found hold below 10 ps at FF and
repaired it::

  eco before ff: setup WNS 270.8 ps TNS 0.0 ps, hold WNS 1.5 ps TNS 0.0 ps
  [INFO RSZ-0046] Found 12 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 2 hold buffers.
  eco repair: 8 cells inserted, 0 resized, 0 removed
  eco wires: removed from 16 nets
  eco route: 0 violations, 0 antenna nets
  eco after ff: setup WNS 270.8 ps TNS 0.0 ps, hold WNS 6.8 ps TNS 0.0 ps

The round lifted the three worst endpoints (``scan_in[5]`` to lane 0's skid
buffer at 1.5 ps, two window-delay stages at 9.1 and 9.5 ps) above 10 ps. It
left three endpoints untouched that were already below 10 ps, and they end
with the same slack as before it:

.. list-table::
   :header-rows: 1

   * - Endpoint at FF
     - Hold slack
     - Setup slack at SS
   * - ``u_apb_regs.registers[55]/SI`` (``pclk``)
     - +6.8 ps
     - +4,824.7 ps
   * - ``g_lane[1].u_lane.u_lane_queue.entry[201]/SI``
     - +7.4 ps
     - +821.7 ps
   * - ``g_lane[1].u_lane.u_map_skid.entry[6]/SI``
     - +8.6 ps
     - +785.6 ps

Each is a scan link, the previous flop's QN straight into the SI pin, so a
delay buffer on the SI pin would cost no setup. ``repair_timing`` did not act
on them in either round, with the test inputs free or held. The ECO stage
therefore meets its 10 ps aim at SS (+12.1 ps) and not at FF (+6.8 ps). The
next step is a delay cell placed by ``insert_buffer -load_pins`` on each
endpoint that repair leaves below the aim, in the same round.

Worst paths
-----------

The worst setup path at SS and the worst hold path at FF of the sign-off
run, both in ``func`` (``shift`` has the same hold path and 3.27 ns of setup
slack)::

  Startpoint: g_lane[1].u_lane.u_window_schedule.held_select[1]
  Endpoint: g_lane[1].u_lane.g_leading[1].u_ranker.issue_below[15]
     3    2.9550    0.0449    0.0794    0.3873 v .../held_select[1]/QN (SDFHx1_ASAP7_75t_L)
    41   40.3791    0.0686    0.0400    0.4273 v place2218/Y (BUFx6f_ASAP7_75t_L)
    16   15.1978    0.2046    0.1733    0.6006 ^ _088093_/Y (OAI21x1_ASAP7_75t_L)
                                        1.1798   data arrival time
                                        0.0405   slack (MET)

  Startpoint: u_apb_regs.apb_prdata[2] (pclk)
  Endpoint: u_apb_regs.registers[55]
                         97.84   97.84   clock network delay (propagated)
     3    6.54   40.14   42.23  140.08 v u_apb_regs.apb_prdata[2]/QN (SDFHx1_ASAP7_75t_L)
                        121.06  121.06   clock network delay (propagated)
                                  6.82   slack (MET)

The setup path runs from the window schedule's held select through the
compare mux of a leading ranker, 13 cells in all. One stage dominates: an
``OAI21x1`` that drives 16 loads with a 205 ps slew and takes 173 ps of the
876 ps from clock to D. Repair leaves it because the path meets timing.
A setup margin in the ECO stage, or an upsized or split driver there, would
be tried next if the block needed the slack.

The hold path is a scan link: the flop's QN goes straight to the next
flop's SI in 42 ps, and the capture clock arrives 23.2 ps after the launch
clock, which with the 8 ps uncertainty and 4.5 ps hold time leaves 6.8 ps.
Clock skew between the two register-file leaves dominates. The next step is
the delay cell on the SI pin described above.

Clock insertion
---------------

``make check_clock`` on the final database, extracted::

  ok   ss clk: 8079 sinks, insertion 232.6 to 335.6 ps (at most 350), skew 103.1 ps
       earliest g_lane[1].u_lane.u_line_buffer.u_ram1.u_macro/clk
       latest   g_lane[0].u_lane.u_lane_queue.entry[95]/CLK
       branch to the latest sink, from the port:
         38.6         BUFx24_ASAP7_75t_L           (59.0, 1.6)            clkbuf_0_clk
         94.0         BUFx24_ASAP7_75t_L           (75.1, 101.8)          clkbuf_1_1__f_clk
         125.1        BUFx24_ASAP7_75t_L           (70.4, 107.5)          delaybuf_7_clk
         155.9        BUFx24_ASAP7_75t_L           (85.9, 95.0)           delaybuf_6_clk
         184.3        BUFx24_ASAP7_75t_L           (96.6, 88.0)           clkbuf_leaf_2_clk
         210.6        BUFx24_ASAP7_75t_L           (95.8, 87.5)           delaybuf_0_clk
         237.1        BUFx24_ASAP7_75t_L           (95.1, 86.7)           delaybuf_1_clk
         260.6        ICGx2_ASAP7_75t_L            (94.7, 84.8)           g_lane[0].u_lane.u_lane_queue.g_entry[1].u_gate.u_icg
         294.2        BUFx24_ASAP7_75t_L           (94.0, 85.3)           clkbuf_0_g_lane[0].u_lane.u_lane_queue.g_entry[1].entry_clk
         334.1        BUFx24_ASAP7_75t_L           (87.7, 70.2)           clkbuf_3_0__f_g_lane[0].u_lane.u_lane_queue.g_entry[1].entry_clk
  ok   ss pclk: 447 sinks, insertion 153.2 to 201.6 ps (at most 350), skew 48.5 ps
  ok   ff clk: 8079 sinks, insertion 153.5 to 231.4 ps (at most 350), skew 77.9 ps
  ok   ff pclk: 447 sinks, insertion 95.2 to 129.1 ps (at most 350), skew 34.0 ps

The latest ``clk`` sink is an entry of lane 0's output queue, 14.4 ps inside
the 350 ps limit. Its branch passes four balancing buffers that the tree
builder inserted (``delaybuf_7``, ``_6``, ``_0``, ``_1``, about 105 ps), then
the entry's clock gate and two levels of the gated tree. The builder balances
the gated subtrees against the deepest one, so the delay buffers ahead of a
gate, not wire or load, set the latest arrival. The earliest sink, an SRAM
clock pin fed one level up the tree, sets the 103.1 ps of skew. Port timing
counts from the mean arrival, and sign-off's port skew (18.3 ps against
50 ps) shows that the port registers sit close to it.

Project checks
--------------

Every project check that ``make signoff`` runs passed on the final
database::

  SCAN PASS  8 chains, 1409 cycles
  X-CHECK PASS
  partial     39.7% of full load, limit 45.0%  PASS
  idle         9.6% of full load, limit 15.0%  PASS
  check_clock: 0 misses            (SS and FF)
  0 misses                         (floorplan, 23 items)
  ok   slvt cells 0 of 64037 (0.0%, at most 25%)
  ok   gated flops 8337 of 8520 (97.9%, at least 90%)

The power ratios count standard cells only: 21.11 mW at full load, 8.39 mW
at partial load and 2.03 mW at idle (run record "Hand-off views" gives the
groups). ``make signoff`` took 3 h 10 min from the empty folder, with 11.9 GB
at the peak, while other runs shared the machine.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 008 (stage by stage, one ECO round acting)
     - Clean run
   * - setup WNS SS / FF, sign-off
     - +40.5 / +271.2 ps
     - +40.5 / +271.2 ps
   * - hold WNS SS / FF, sign-off
     - +11.5 / +1.5 ps
     - +11.8 / +6.8 ps
   * - ECO cells
     - 337
     - 345
   * - cell area (sign-off)
     - 8,790.63 um2
     - 8,791.22 um2
   * - static drop VDD / VSS
     - 1.26% / 1.19%
     - 1.26% / 1.19%
   * - clock slew at TT, port skew at SS
     - 52.2 ps, 18.3 ps
     - 52.2 ps, 18.3 ps
   * - DRC windows sampled
     - 46 of 228
     - 46 of 228

Nothing failed in this run. The DRC deck ran on the 46 windows that sign-off
draws, not on the whole die.

Release run
-----------

A fresh clone of commit fe5398e, which adds the views, the read-back, the
reset-release tests and the two-session placement, ran ``make signoff
RELEASE=1`` over a copy of this run's build folder. Placement ran again in
its two sessions and gave a byte-identical ``3_place.odb``, so no later stage
ran. The views were written, and ``signoff run --release`` passed::

  PASS  rebuilt      3 of 3 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS saluda_cfar: 30 passed; not applicable: frozen, antenna, levels, faults

Every project check passed again, in 34 minutes in all. The mutants that
survive are the four of ``doc/verification.rst``.

