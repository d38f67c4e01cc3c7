Saluda-CFAR releases
====================

Saluda-CFAR is delivered as one flat hard macro, and every release keeps
release 1.0's outline, pins and LEF, so a later release replaces an earlier
one in the same top. A release is named by its commit. The tags ``v1.0`` and
``v1.1`` were set in the repository where the releases were built and do not
come with a clone of the branch.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - State
   * - 1.0
     - d76b126
     - signed off; its reset assertion is untimed (replaced by 1.0.1)
   * - 1.1
     - 77a87b2, with the flow and databases of 3e7b079
     - signed off; its reset assertion is untimed (replaced by 1.1.1)
   * - 1.0.1
     - RTL of 81f8173, flow of 7efaf2a
     - signed off
   * - 1.1.1
     - RTL of 81f8173, flow of 7efaf2a
     - signed off
   * - 1.2
     - first build from the flow of 5da9f4b
     - deferred, not signed off

Release 1.0
-----------

Release 1.0 is the detector of the interface specification with two lanes.
Its RTL is frozen at commit cbd8035. The synthesized block has 61,603 cells
(56,409 without buffers and ties) against the specification's estimate of
about 48,000. Three lanes came to 84,458 cells at the first synthesis and
two to 57,953, so the block has two lanes (design plan, section Lane count).

Builds and sign-off runs
~~~~~~~~~~~~~~~~~~~~~~~~

Each build below gave the same database and figures.

.. list-table::
   :header-rows: 1

   * - Commit
     - Build
     - Result
     - Run record
   * - 6d665ba
     - ``make signoff`` on a clean checkout, started on an empty build
       folder, rebuilt synthesis, scan, floorplan, grid, placement, clock
       tree, routing, the ECO stage, fill and GDS in 2 h 21 min.
     - ``signoff run`` gave SIGNOFF PASS with 28 checks passed and nothing
       pending. Every project check passed on the same database, and the
       command exited 0 after 3 h 10 min.
     - "Clean sign-off run"
   * - fe5398e
     - ``make signoff RELEASE=1`` on a fresh clone over a copy of the clean
       run's build folder rebuilt placement byte for byte and wrote the
       views. Its commits add the hand-off views, their read-back, the
       reset-release tests and placement in two sessions for CI, and none
       of them changes a database.
     - ``signoff run --release`` gave SIGNOFF PASS with 30 checks passed and
       nothing pending, among them the committed views against the rebuilt
       ones and every figure against ``runs/signoff.csv``. Every project
       check, ``make handoff`` and ``make handoff-check`` passed.
     - "Clean sign-off run", section Release run
   * - d76b126
     - ``make signoff`` from an empty build folder rebuilt the database
       byte for byte as in the clean run.
     - SIGNOFF PASS with 29 checks, and every project check passed. This is
       the database that release 1.1's ECO starts from.
     - "Release 1.1 ECO: repair, hold and sign-off"
   * - c3e48de
     - A clean checkout built from an empty folder.
     - Release 1.0's final database and DEF byte for byte again.
     - "Release 1.1 ECO: second build"
   * - 3e7b079
     - ``make signoff RELEASE=1`` of both releases on a clean checkout,
       started on an empty build folder.
     - SIGNOFF PASS with 30 checks, every project check passed, every view
       equal to the committed one and every figure equal to
       ``runs/signoff.csv``.
     - "Clean sign-off run of both releases"

After the rebuild at d76b126 the committed views were built again with the
earliest clock-to-output arcs beside the latest (run record "Hand-off views
with earliest arcs"). The LEF is unchanged, ``signoff run --only
lock,rebuilt`` passed on the new views, and the database of release 1.0 is
unchanged.

Results
~~~~~~~

The figures come from the clean run of commit 6d665ba (run record "Clean
sign-off run"), and the power and view figures from the hand-off build of
its database (run record "Hand-off views"). The clean run of both releases
at commit 3e7b079 gave the same figures, and the note on equivalence was
seen in that run's ``equiv`` report (run record "Clean sign-off run of both
releases").

.. list-table::
   :header-rows: 1

   * - Target (the specification's)
     - Result
     - From
   * - two to four lanes after trial synthesis
     - two lanes and five SRAM macros, so a 50 ms frame carries about 340
       beam maps
     - synthesis, design plan
   * - map time at most 263,300 cycles
     - 263,199 cycles
     - testbench ``workload``
   * - 1.0 GHz, setup uncertainty 30 ps, 5% derates, SS and FF
     - +40.5 ps worst setup slack at SS, every mode and corner met
     - sign-off ``slack``
   * - hold met at SS and at FF, 8 ps uncertainty
     - +6.8 ps worst (FF), after two ECO rounds
     - sign-off ``slack``
   * - input 450 ps, output 400 ps, APB 2.5 ns
     - met, nothing unconstrained
     - sign-off ``sdc``, ``constrained``, ``slack``
   * - clock insertion at most 350 ps, SRAM clock pins included
     - ``clk`` 232.6 to 335.6 ps at SS (skew 103.1 ps), ``pclk`` 153.2 to
       201.6 ps
     - ``make check_clock`` (extracted)
   * - clock slew and port skew
     - 52.2 ps worst clock slew at TT (at most 60 ps), port skew 18.3 ps
     - sign-off ``clocks``
   * - die at most 22,060 um2, rectangle 1.6:1 at 54% utilization
     - die 118.044 x 186.840 um (22,055 um2), core 1.599:1, 53.7% after
       placement, 56% final
     - sign-off ``goals``, ``make check_floorplan``
   * - pins: maps west, detections east, APB and clocks south
     - met, 23 of 23 floorplan items
     - ``make check_floorplan``
   * - signals on M1 to M7, power on M8 and M9
     - met, with M8 straps only over the macros
     - sign-off ``routing``, ``make check_floorplan``
   * - static drop within 2% per rail
     - 1.26% on VDD and 1.19% on VSS at 47.4 mW (SS)
     - sign-off ``ir``
   * - SLVT at most 25% of cells
     - 0 of 64,037
     - ``flow/check_cells.tcl`` on the final database
   * - at least 90% of flops behind clock gates
     - 8,337 of 8,520 (97.9%)
     - ``flow/check_cells.tcl`` on the final database
   * - idle at most 15%, partial load at most 45% of full-load power
     - 9.6% and 39.7% of 21.11 mW (standard cells, SS, extracted). The
       totals with the SRAM estimates are 32.59, 12.64 and 2.67 mW.
     - ``make power-ratios``, ``make handoff``
   * - full scan, eight chains
     - 7 chains of 1,152 to 1,153 flops on ``clk`` and 441 on ``pclk``,
       each shifting its length
     - ``make scan-shift`` on the final netlist
   * - no control output unknown after reset
     - every control output known, ``scan_out`` low
     - ``make x-check`` on the final netlist
   * - DRC, LVS, equivalence
     - pass, with the DRC deck on 46 of the die's 228 windows and no class
       of marker beyond a stock block's. 14 of 26,370 equivalence compare
       points (the ranker ``ranks`` registers) rest on 20,000 random cycles
       of simulation and not on a proof.
     - sign-off ``drc``, ``lvs``, ``equiv``, ``rtl``
   * - testbench, coverage, mutants
     - 12 runs pass on the RTL and on both netlists, 100% of lines and
       branches, 28 of 30 and 18 of 20 mutants caught
     - sign-off ``bench``, ``gatesim``, ``coverage``, ``mutants``

Closed and open
~~~~~~~~~~~~~~~

Closed are the specification, the reference model and its cases, the RTL,
the testbench with its coverage and mutant bars, synthesis, the constraints
of ``func`` and ``shift``, floorplan, power grid, scan, placement, clock
tree, global and detailed routing, the ECO stage, fill and GDS. So are the
full sign-off run (SIGNOFF PASS, nothing pending), every project check on
the final database, the hand-off views with their read-back, the power
reports, and the review findings Q5 (reset window measured) and Q7 (order of
the two reset releases stated and tested).

These items were open at the release:

- Hold at FF is +6.8 ps against the ECO stage's 10 ps aim. Repair left three
  scan links at 6.8, 7.4 and 8.6 ps untouched in both rounds, although a
  delay cell there would cost no setup (run record "Clean sign-off run").
  Release 1.1's delay cells serve these links.
- The hand-off Liberty views are taken with an ideal edge at every input
  pin. With a BUFx4 driving each input, flat timing reads clock-to-output up
  to 6.9 ps later and input hold up to 3.2 ps worse than the views at SS
  (integration notes, section Known limits). Their earliest and latest arcs
  otherwise come within 0.5 ps of flat timing (run record "Hand-off views
  with earliest arcs").
- The SRAM macros have typical-only views, so their timing rests on a 10%
  derate and their power is an estimate.
- The DRC deck ran on a sample of 46 of 228 windows, as sign-off draws them.
- Four mutants of the draw survive, two over all modules and two in control
  logic. The verification document gives the reason why no test at the
  ports reaches each.
- The release run used a copy of the clean run's build folder, not an empty
  one, so its flow stages ran only where their inputs had changed. The
  clean run of both releases at commit 3e7b079 later started on an empty
  build folder.
- CI took 23 min 54 s on a clean local checkout, with a sign-off run on the
  same machine, against the 20-minute aim, and global placement set its
  time. It later passed in 13 min 9 s (see `Release 1.1: threshold floor`_).
- The bench runs take 45 s together, and sign-off notes that over 40 s slows
  gate-level simulation and mutants.

Release 1.1: threshold floor
----------------------------

Release 1.1 adds the ``FLOOR`` register (0x044), a lower bound on the CFAR
threshold. A cell is a detection when P > T and P > ``FLOOR``, and the
record carries max(T, ``FLOOR``). With ``FLOOR`` at 0 every record and
register read equals release 1.0's for access sequences that do not address
0x044 (interface specification, section Threshold floor).

The release is made as a functional ECO on release 1.0's signed-off routed
database, which stays as it is. The RTL, model, testbench and case changes
are patches in ``eco/`` that ``make floor-src`` applies to a copy, and the
ECO stage brings the copy's changed logic into release 1.0's final database
(design plan, section "Release 1.1: threshold floor").

Builds and sign-off runs
~~~~~~~~~~~~~~~~~~~~~~~~

The ECO database of the second build (flow of commit 5dd08de, run record
"Release 1.1 ECO: second build") is signed off. ``signoff run
signoff/saluda_cfar_floor.toml --record`` gave SIGNOFF PASS with 30 checks
passed, among them ``frozen``, ``equiv`` and ``rtl`` against the copy,
``lvs``, ``drc``, ``routing``, ``parasitics``, ``slack``, ``ir``,
``gatesim``, ``bench``, ``coverage``, ``mutants``, ``rebuilt`` and
``goals``. The checks ``antenna``, ``levels``, ``faults`` and ``record`` were
not applicable. Every project check passed on it (``make floor-checks``).
``signoff run signoff/saluda_cfar_floor.toml --release`` on the same
database then gave SIGNOFF PASS with 31 checks passed, ``record`` among
them, and nothing pending.

The clean ``make signoff RELEASE=1`` of both releases at commit 3e7b079,
started on an empty build folder, signed off both releases again, passed
every check, and gave views of both releases equal byte for byte to the
committed ones (run record "Clean sign-off run of both releases"). CI then
passed in 13 min 9 s on a clean checkout of commit 0e6b4dc with nothing else
running, within the 20-minute aim, on a machine that ran every flow stage
more than twice as fast as the earlier one (21 min 7 s there at commit
798b00f).

Results
~~~~~~~

Release 1.0's figures are those of its clean run, reproduced byte for byte
in the rebuild of commit d76b126 that the ECO starts from. Release 1.1's
figures come from the second build's run B, its sign-off run and ``make
floor-checks`` (run record "Release 1.1 ECO: second build"). The note on
equivalence was seen in the ``equiv`` report of the clean run of both
releases (run record "Clean sign-off run of both releases").

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - cells without fill, flops
     - 64,037, 8,520
     - 64,771, 8,584 (1,272 added, 538 removed)
   * - setup at SS (sign-off)
     - +40.5 ps
     - +39.5 ps (goal at least +35.5 ps)
   * - hold at SS and FF (sign-off, worst of ``func`` and ``shift``)
     - +11.8 and +6.8 ps
     - +12.7 and +10.3 ps (goal at least +10 ps)
   * - nets routed again (``frozen`` check)
     -
     - 3,155 (at most 3,460)
   * - ``clk`` insertion and skew at SS
     - 232.6 to 335.6 ps, 103.1 ps
     - 244.5 to 346.8 ps, 102.3 ps
   * - ``pclk`` insertion and skew at SS
     - 153.2 to 201.6 ps, 48.5 ps
     - 144.4 to 206.6 ps, 62.3 ps
   * - static drop
     - 1.26% (VDD), 1.19% (VSS)
     - 7.9 mV (1.26%)
   * - standard-cell power at SS (full, partial, idle)
     - 21.11, 8.39, 2.03 mW
     - 21.24, 8.44, 2.05 mW (39.8%, 9.6%)
   * - scan chains
     - 1,152 to 1,153 (``clk``), 441 (``pclk``)
     - 1,157 to 1,160, 457
   * - equivalence compare points resting on simulation
     - 14 of 26,370
     - 8 of 26,562
   * - LEF view
     -
     - equal to release 1.0's (``cmp``)

Closed
~~~~~~

- The specification of ``FLOOR``.
- The copy's model, cases and testbench with the five directed checks of
  the change, each seen to fail on a planted fault.
- The copy's function checks in CI (bench, 100% coverage, mutants at
  release 1.0's bars).
- The patch, made by functional comparison and proved equal to the copy's
  netlist. A planted wrong gate is found by the same check.
- The new ``FLOOR`` gate on a ``pclk`` leaf of release 1.0's gates with its
  peers' buffer, so that no added sink is the latest on either clock.
- Placement in filler runs with every other cell locked, repair of the
  touched nets, and every changed net routed in the step that changed it.
- Hold at 10 ps at SS and FF in both modes, with shift mode judged with its
  own constraints (+10.3 ps at FF). Release 1.0's three short scan links are
  among the pins served.
- The trunk rule for trunk nets that the ECO routes again.
- The frozen table, written from the ECO log.
- Sign-off of the ECO database, and the project's checks on it: scan shift
  through all eight chains, four-state, clock insertion with every added
  sink, SLVT and gated-flop shares, power ratios at the three loads, and
  floorplan.
- The views of the ECO database, whose LEF equals release 1.0's.
- The plan and the review of the change (E1 to E21).
- Liberty views with each output's earliest arc beside its latest, rebuilt
  for both releases and read back against flat timing. They come within
  0.5 ps for release 1.0, and for release 1.1 within 0.3 ps on hold and
  1.3 ps on setup at SS and FF (``make floor-handoff-check``, which also
  read back the LEF, the netlist with its SPEF under both modes'
  constraints, and the GDS).
- ``make signoff RELEASE=1`` of both releases from a clean checkout with an
  empty build folder, as above.

Open
~~~~

- ``clk`` insertion is 346.8 ps at SS against the 350 ps limit. Release
  1.0's root trunk keeps its wire, but nets that the patch changed in the
  register file were routed again beside its M5 run and raised its
  capacitance from 10.1 to 14.2 fF, about 9 ps on half the tree. The trunk
  guard (``FLOOR_TRUNK_GUARD=1``, obstructions on the M4 and M5 tracks
  beside release 1.0's trunks during the ECO routes) brought the latest sink
  to 339.9 ps. With it, sign-off passed but for the views, which are not
  release 1.1's, and the project checks and hand-off read-back passed (run
  record "Trunk guard for the ECO routes (experiment)"). It is off in the
  release flow and belongs to a later release.
- ``pclk`` skew is 62.3 ps at SS against release 1.0's 48.5 ps, because the
  16 new flops hang one buffer level above their peers' registers and are
  now the earliest sinks (design review E14).
- The ECO steps fail on a net without a wire but not on a partly wired one.
  Sign-off's ``lvs`` and ``parasitics`` are what find that (design review
  E16).
- Equivalence of the ``ranks`` registers rests on 20,000 random cycles of
  simulation and not on a proof (8 of 26,562 compare points).
- The Liberty views are written as release 1.0's, with an ideal edge at
  every input pin. The effect of the input drivers was measured on release
  1.0's views only (integration notes, section Known limits).
- The SRAM macros have typical-only views, the DRC deck runs on the sample
  of windows that sign-off draws, and the four mutants of release 1.0 survive
  on the copy (verification document, section Release 1.1 bench).
- The copy's bench runs take 50 s together, above the 40 s at which sign-off
  notes that gate-level simulation and mutants slow down.

Releases 1.0.1 and 1.1.1: registered resets
-------------------------------------------

Releases 1.0 and 1.1 reset their logic from each synchronizer's
asynchronously asserted output. In the ``pclk`` domain a ``presetn`` that
fell just before the edge at which a configuration transfer's request rose
could make the core copy a configuration that software never wrote, and on
``clk`` the skid buffers and the FIFO took a transfer and a pop from the
port handshakes, which carry the same kind of term. Releases 1.0.1 and 1.1.1
are the same functions with the assertion registered in both domains (plan,
section Resets; design review, table Reset assertion), laid out again by
release 1.0's flow and release 1.1's ECO at the frozen outline. Their LEF
is release 1.0's. ``make reset-paths`` fails on the RTL of releases 1.0 and
1.1 (229 and 456 untimed endpoints) and passes on both new netlists and on
the final databases of both.

Release 1.0.1 is release 1.0's flow at commit 7efaf2a on the RTL of commit
81f8173, and release 1.1.1 release 1.1's ECO (847 cells added, 535 removed)
on release 1.0.1's final database. Both are signed off (run record "Reset
assertion sign-off"): ``SIGNOFF PASS`` with 29 checks for release 1.0.1 and
30 for release 1.1.1, and every project check passes on both final
databases.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0.1
     - Release 1.1.1
   * - setup / hold, sign-off
     - +84.6 / +2.0 ps
     - +82.2 / +10.2 ps (goals: at least +35.5 and +10 ps)
   * - ``clk`` insertion at SS
     - 235.2 to 333.3 ps
     - 244.3 to 344.1 ps
   * - ``pclk`` insertion at SS
     - 151.6 to 201.0 ps
     - 139.7 to 205.3 ps (skew 65.6 ps, design review E14)
   * - standard-cell power at SS, partial, idle
     - 21.54 mW, 39.7%, 9.6%
     - 21.65 mW, 39.7%, 9.6%
   * - SLVT, gated flops
     - 0%, 97.8%
     - 0%, 97.8%
   * - scan, four-state, reset paths
     - eight chains, pass, pass
     - eight chains, pass, pass
   * - reset window, SS / FF (bound 120 / 45 ps)
     - 117.2 / 39.5 ps
     - 110.2 / 33.6 ps
   * - LEF
     - equal to release 1.0's
     - equal to release 1.0's

The first builds (run record "Reset assertion", flow of commit 4168962) met
the same figures but failed sign-off. The detailed router of release 1.0's
first ECO round had ripped up part of a ``clk`` trunk net and routed it again
at the trunk rule's double M6 width, which left two M6.W.3 markers; every
trunk net now takes the ECO copy of the rule before each ECO route (design
review S9). Release 1.1's route step had repaired the touched nets on
placement estimates that read a patch net's slew 13% low, and 43 pins came
to 335.2 ps against 320 ps; repair now aims 20% under the limits (design
review S10).

``make handoff-check`` and ``make floor-handoff-check`` read back every
view of both releases: the LEF, the Liberty views against flat timing
(within 0.5 ps for release 1.0.1 and 0.9 ps for release 1.1.1, SS and FF),
the netlist with its SPEF under both modes' constraints, and the GDS.

``make signoff RELEASE=1`` on a clean checkout of commit e4ca6de with an
empty build folder rebuilt release 1.0.1 from synthesis to the same
figures: ``SIGNOFF PASS`` with 30 checks, ``record`` among them, and every
project check.

Release 1.1.1's ECO on it signed off with the release bars as well
(``SIGNOFF PASS saluda_cfar_floor: 31 passed; not applicable: antenna, levels, faults``);
that run's last part, ``make floor-checks``, had not ended at the time. The
same target on a clean checkout of commit 1eaaff6, which changes only
documents, ran to its end from an empty build folder and exited 0 after
3 h 32 min: both releases signed off with the release bars (30 and 31
checks) and every project check passed on both final databases, ``make
floor-checks`` included (run record "Release run of releases 1.0.1 and
1.1.1"). The integration notes take their figures from these databases.

Open: the review's S5 (a reset pulse below the flops' minimum clear width)
and the unsimulated reset race stand as in the design review.

Release 1.2: scan and clock-tree recovery
-----------------------------------------

Release 1.2 is to have release 1.1's function, ports, outline, pin and macro
placement and power grid, so that it replaces release 1.1 in the same top.
It is implemented afresh from the synthesized netlist of release 1.1's copy,
with no change to the RTL, the model or the testbench. Its scan chains are
ordered by clock gate after placement and ordered again from the clock
arrivals after the clock tree, and its ``clk`` tree is built to a lower
latest sink and skew. The aim is to remove most of the hold buffers that
release 1.1 spends on scan links, which toggle with the data in every mode,
and to give the integrator margin under the 350 ps insertion limit.
Releases 1.0 and 1.1 stay as they are. The plan gives release 1.2's design
and budgets (section "Release 1.2: scan and clock-tree recovery").

Its first build cut the hold cells from release 1.1's 5,181 to 879 (93 of
them ending on scan inputs) and the design area from 11,990 to 11,752 um2,
with setup at +46.4 ps. It failed sign-off on the clock skew of one port
register, which the tree had hung a stage above the leaves, and on hold
(+9.1 ps in shift mode at FF against +10 ps), and it missed the latest
``clk`` sink (339.7 ps against 320 ps), both skew bounds (131.0 ps against
80 ps on ``clk``, 51.2 ps against 48.5 ps on ``pclk``) and the area bound by
2 um2 (run records "Release 1.2 clock tree trials" and "Release 1.2
build"). Sign-off's ``rtl`` check notes that 7 of its 26,562 compare points
rest on 20,000 random cycles. The flow now moves such registers to a leaf
and aims the delay passes at 12 ps. The second build with those fixes
stopped in the first delay pass's detailed routing (DRT-1231) after hold at
FF fell to 0.7 ps, so a signed-off build of release 1.2 is open.
