# Saluda-CFAR

Saluda-CFAR is a flat ASAP7 hard macro that detects targets in radar
range-Doppler maps. Each of its two lanes runs a two-dimensional
ordered-statistic CFAR over one beam's map of 1,024 range bins by 256 Doppler
rows at one cell per cycle of a 1.0 GHz clock, and the block sends every
detection as a 64-bit record on one AXI4-Stream port. An APB register file on
a separate 200 MHz clock holds the rank, weights, scale and masks.

<img src="runs/final.png" width="220" alt="routed layout: two lane bands with their SRAM pairs at the west, the FIFO macro at the east">

Release 1.0 and release 1.1 **pass sign-off**. One `make signoff RELEASE=1`
on a clean checkout of commit 3e7b079, started on an empty build folder,
rebuilt release 1.0 from the RTL to GDS and signed it off (SIGNOFF PASS, 30
checks), applied release 1.1's ECO to that database and signed it off
(SIGNOFF PASS, 31 checks), and passed every project check of both releases,
in 1 h 54 min (run record "Clean sign-off run of both releases"). Every figure of
both releases equalled `runs/signoff.csv`, and every rebuilt view equalled
the committed one. For release 1.0, an earlier `make signoff` on a clean
checkout of commit 6d665ba, started on an empty build folder, rebuilt
synthesis, scan, floorplan, grid, placement, clock tree, routing, the ECO
stage, fill and GDS in 2 h 21 min, and `signoff run` on that database gave
SIGNOFF PASS (28 checks passed, nothing pending). Every project check passed
on the same database, and the command exited 0 after 3 h 10 min. The RTL is
frozen at commit cbd8035.

## Targets and results

Figures come from the clean run of commit 6d665ba (run record "Clean
sign-off run"), and the power and view figures from the hand-off build of
its database (run record "Hand-off views"). The clean run of both releases
at commit 3e7b079 gave the same figures.

| Target (the specification's) | Result | From |
| --- | --- | --- |
| two to four lanes after trial synthesis | two lanes, five SRAM macros; a 50 ms frame carries about 340 beam maps | synthesis, design plan |
| map time at most 263,300 cycles | 263,199 cycles | testbench `workload` |
| 1.0 GHz, setup uncertainty 30 ps, 5% derates, SS and FF | +40.5 ps worst setup slack at SS, every mode and corner met | sign-off `slack` |
| hold met at SS and at FF, 8 ps uncertainty | +6.8 ps worst (FF), after two ECO rounds | sign-off `slack` |
| input 450 ps, output 400 ps, APB 2.5 ns | met; nothing unconstrained | sign-off `sdc`, `constrained`, `slack` |
| clock insertion at most 350 ps, SRAM clock pins included | `clk` 232.6 to 335.6 ps at SS (skew 103.1 ps), `pclk` 153.2 to 201.6 ps | `make check_clock` (extracted) |
| clock slew and port skew | 52.2 ps worst clock slew at TT (at most 60); port skew 18.3 ps | sign-off `clocks` |
| die at most 22,060 um2, rectangle 1.6:1 at 54% utilization | die 118.044 x 186.840 um (22,055 um2), core 1.599:1, 53.7% after placement, 56% final | sign-off `goals`, `make check_floorplan` |
| pins: maps west, detections east, APB and clocks south | met, 23 of 23 floorplan items | `make check_floorplan` |
| signals on M1 to M7, power on M8 and M9 | met; M8 straps lie only over the macros | sign-off `routing`, `make check_floorplan` |
| static drop within 2% per rail | 1.26% VDD, 1.19% VSS at 47.4 mW (SS) | sign-off `ir` |
| SLVT at most 25% of cells | 0 of 64,037 | `flow/check_cells.tcl` on the final database |
| at least 90% of flops behind clock gates | 8,337 of 8,520 (97.9%) | `flow/check_cells.tcl` on the final database |
| idle at most 15%, partial load at most 45% of full-load power | 9.6% and 39.7% of 21.11 mW (standard cells, SS, extracted); totals with the SRAM estimates 32.59, 12.64 and 2.67 mW | `make power-ratios`, `make handoff` |
| full scan, eight chains | 7 chains of 1,152 to 1,153 flops on `clk`, 441 on `pclk`; every chain shifts its length | `make scan-shift` on the final netlist |
| no control output unknown after reset | every control output known; `scan_out` low | `make x-check` on the final netlist |
| DRC, LVS, equivalence | pass; the DRC deck ran on 46 of the die's 228 windows, with no class of marker beyond a stock block's | sign-off `drc`, `lvs`, `equiv`, `rtl` |
| testbench, coverage, mutants | 12 runs pass on the RTL and on both netlists; 100% lines and branches; 28 of 30 and 18 of 20 mutants caught | sign-off `bench`, `gatesim`, `coverage`, `mutants` |

The synthesized block has 61,603 cells (56,409 without buffers and ties)
against the specification's estimate of about 48,000. Three lanes came to
84,458 cells at the first synthesis and two to 57,953, so the block has two
lanes (design plan).

## Release 1.0

The release is tagged `v1.0`. Its figures come from the clean run of commit
6d665ba above and from the hand-off build of that database. Later commits
add the hand-off views, their read-back and the reset-release tests, and
split placement in two sessions for CI; none of them changes a database. On
a fresh clone of commit fe5398e over a copy of the clean run's build folder,
`make signoff RELEASE=1` rebuilt placement byte for byte, wrote the views,
and `signoff run --release` gave SIGNOFF PASS with nothing pending: 30
checks passed, among them the committed views against the rebuilt ones and
every figure against `runs/signoff.csv`. Every project check passed again,
and `make handoff` and `make handoff-check` passed.

In this session release 1.0 was rebuilt from an empty build folder at commit
d76b126, byte for byte as in the clean run, and `make signoff` gave SIGNOFF
PASS (29 checks) with every project check passing. The committed views were
then rebuilt with the earliest clock-to-output arcs (finding V1, run record "Hand-off views with earliest arcs");
the LEF is unchanged, and `signoff run --only lock,rebuilt` passed on them.
The database of release 1.0 is unchanged.

Closed: the specification, the reference model and its cases, the RTL, the
testbench with its coverage and mutant bars, synthesis, constraints for
`func` and `shift`, floorplan, power grid, scan, placement, clock tree,
global and detailed routing, the ECO stage, fill, GDS, the full sign-off run
(SIGNOFF PASS, nothing pending), every project check on the final database,
the hand-off views with their read-back, the power reports, and the review
findings Q5 (reset window measured) and Q7 (order of the two reset releases
stated and tested).

Open:

- Hold at FF is +6.8 ps against the ECO stage's 10 ps aim. Repair left three
  scan links at 6.8, 7.4 and 8.6 ps untouched in both rounds, although a
  delay cell there would cost no setup (run record "Clean sign-off run").
- The hand-off Liberty views are taken with an ideal edge at every input
  pin. With a BUFx4 driving each input, flat timing reads clock-to-output up
  to 6.9 ps later and input hold up to 3.2 ps worse than the views at SS
  (integration notes, section Known limits). Their earliest and latest arcs otherwise come
  within 0.5 ps of flat timing (run record "Hand-off views with earliest arcs").
- The SRAM macros have typical-only views, so their timing rests on a 10%
  derate and their power is an estimate.
- The DRC deck ran on a sample of 46 of 228 windows, as sign-off draws them.
- Four mutants of the draw survive, two over all modules and two in control
  logic; the verification document gives why no test at the ports reaches each.
- The release run used a copy of the clean run's build folder, not an empty
  one, so its flow stages ran only where their inputs had changed.
- CI took 23 min 54 s on a clean local checkout while a sign-off run shared
  the machine, against the 20-minute aim; global placement sets its time.
- The bench runs take 45 s together, and sign-off notes that over 40 s slows
  gate-level simulation and mutants.

## Release 1.1: threshold floor

Release 1.1 adds the `FLOOR` register (0x044), a lower bound on the CFAR
threshold: a cell is a detection when P > T and P > `FLOOR`, and the record
carries max(T, `FLOOR`). With `FLOOR` at 0 every record and register read
equals release 1.0's for access sequences that do not address 0x044
(interface specification). It is made as a functional ECO on release 1.0's
signed-off routed database, which stays as it is: the RTL, model, testbench
and case changes are patches in `eco/` that `make floor-src` applies to a
copy, and the ECO stage (design plan, section "Release 1.1: threshold
floor") brings the copy's changed logic into release 1.0's final database.

The ECO database of the second build (flow of commit 5dd08de, run record
"Release 1.1 ECO: second build") is signed off:
`signoff run signoff/saluda_cfar_floor.toml --record` gave SIGNOFF PASS with
30 checks passed (`frozen`, `equiv` and `rtl` against the copy, `lvs`,
`drc`, `routing`, `parasitics`, `slack`, `ir`, `gatesim`, `bench`,
`coverage`, `mutants`, `rebuilt` and `goals` among them; `antenna`,
`levels`, `faults` and `record` not applicable), and every project check
passed on it (`make floor-checks`). `signoff run
signoff/saluda_cfar_floor.toml --release` on the same database then gave
SIGNOFF PASS with 31 checks passed, `record` among them, and nothing
pending.

| Figure | Release 1.0 | Release 1.1 ECO |
| --- | --- | --- |
| cells without fill, flops | 64,037, 8,520 | 64,771, 8,584 (1,272 added, 538 removed) |
| setup at SS (sign-off) | +40.5 ps | +39.5 ps (goal at least 35.5 ps) |
| hold at SS / FF (sign-off, worst of `func` and `shift`) | +11.8 / +6.8 ps | +12.7 / +10.3 ps (goal at least 10 ps) |
| nets routed again (frozen check) | | 3,155 (at most 3,460) |
| `clk` insertion, skew at SS | 232.6 to 335.6 ps, 103.1 ps | 244.5 to 346.8 ps, 102.3 ps |
| `pclk` insertion, skew at SS | 153.2 to 201.6 ps, 48.5 ps | 144.4 to 206.6 ps, 62.3 ps |
| drop | | 7.9 mV (1.26%) |
| power of standard cells at SS: full, partial, idle | 21.11, 8.39, 2.03 mW | 21.24, 8.44, 2.05 mW (39.8%, 9.6%) |
| scan chains | 1,152 to 1,153 (`clk`), 441 (`pclk`) | 1,157 to 1,160, 457 |
| LEF view | | equal to release 1.0's (`cmp`) |

Release 1.0's figures are those of its clean run, reproduced byte for byte
in the rebuild of commit d76b126 that the ECO starts from; a clean checkout
of commit c3e48de built from an empty folder gave release 1.0's final
database and DEF byte for byte again. Release 1.1's figures come from the
second build's run B, its sign-off run and `make floor-checks`
(run record "Release 1.1 ECO: second build").

Closed for release 1.1: the specification of `FLOOR`; the copy's model,
cases and testbench with the five directed checks of the change, each seen to
fail on a planted fault; the copy's function checks in CI (bench, 100%
coverage, mutants at release 1.0's bars); the patch by functional comparison,
proved equal to the copy's netlist, with a planted wrong gate found by the
same check; the new `FLOOR` gate on a `pclk` leaf of release 1.0's gates
with its peers' buffer, so that no added sink is the latest on either clock
(finding C1); placement in filler runs with every other cell locked; repair
of the touched nets; every changed net routed in the step that changed it;
hold at 10 ps at SS and FF in both modes, shift mode judged with its own
constraints (finding H1: +10.3 ps at FF, release 1.0's three short scan
links among the pins served); the trunk rule for trunk nets that the ECO
routes again; the frozen table written from the ECO log; sign-off of the ECO
database; the project's checks on it (scan shift through all eight chains,
four-state, clock insertion with every added sink, SLVT and gated-flop
shares, power ratios at the three loads, floorplan); the views of the ECO
database, whose LEF equals release 1.0's; the plan and the review of the
change (E1 to E21); Liberty views with each output's earliest arc beside
its latest (finding V1), rebuilt for both releases and read back against
flat timing: within 0.5 ps for release 1.0, and for release 1.1 within
0.3 ps on hold and 1.3 ps on setup at SS and FF (`make floor-handoff-check`,
which also read back the LEF, the netlist with its SPEF under both modes'
constraints, and the GDS).

Closed by the clean run: `make signoff RELEASE=1` of both releases from a
clean checkout with an empty build folder (commit 3e7b079), whose views of
both releases equalled the committed ones byte for byte, and which passed
every check (run record "Clean sign-off run of both releases").
The release is tagged `v1.1`. CI passed in 13 min 9 s on a clean checkout
of commit 0e6b4dc with nothing else running, within the 20-minute aim, on a
machine that ran every flow stage more than twice as fast as the earlier
one (21 min 7 s there at commit 798b00f).

Open for release 1.1:

- `clk` insertion is 346.8 ps at SS against the 350 ps limit. Release 1.0's
  root trunk keeps its wire, but nets that the patch changed in the register
  file were routed again beside its M5 run and raised its capacitance from
  10.1 to 14.2 fF, about 9 ps on half the tree. The trunk guard
  (`FLOOR_TRUNK_GUARD=1`, obstructions on the M4 and M5 tracks beside release
  1.0's trunks during the ECO routes) brought the latest sink to 339.9 ps,
  with sign-off passing but for the views, which are not release 1.1's, and
  the project checks and hand-off read-back passing (run record "Trunk guard for
  the ECO routes (experiment)"); it is off in the release flow and belongs to
  a later release.
- `pclk` skew is 62.3 ps at SS against release 1.0's 48.5 ps: the 16 new
  flops hang one buffer level above their peers' registers and are now the
  earliest sinks (design review E14).
- The ECO steps fail on a net without a wire but not on a partly wired one;
  sign-off's `lvs` and `parasitics` are what find that (design review E16).

| Release | Commit | State |
| --- | --- | --- |
| 1.0 | d76b126 (tag `v1.0`) | signed off |
| 1.1 | tag `v1.1` (flow and databases of 3e7b079) | signed off: clean `make signoff RELEASE=1`, SIGNOFF PASS for both releases, every project check passed |

## Use

Tools: the machine's `signoff` command (the project's sign-off, required),
Yosys with `read_slang`, OpenROAD with OpenSTA, Verilator, Icarus Verilog,
KLayout with its Python module (`$PYTHON_EXE`), Python 3 with NumPy, and the
ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/saluda_cfar.toml --only lock,design,bench,coverage,mutants`,
the same checks of release 1.1's copy (`signoff/saluda_cfar_floor.toml`),
and the flow through placement side by side. `signoff run --early` reads the globally
placed database while repair and detailed placement go on, and the
floorplan and cell checks read the placed one. The flow side sets the time:
on a clean checkout of commit 0e6b4dc the whole of it took 13 min 9 s, of
which global placement takes about 5 minutes.

    make signoff            # every stage to GDS, the views, signoff run --record, own checks
    make signoff RELEASE=1  # the same with the release bars
    make handoff            # GDS, LEF, Liberty, netlist, SPEF, SDC and power reports
    make handoff-check      # reads every view back

`make signoff` rebuilds what is out of date from the RTL to GDS, writes the
views that sign-off holds against `views/`, and runs the full sign-off and
the project's own checks (scan shift, four-state, power ratios, clock
insertion, cells, floorplan); it fails if any of them fails. It then does
the same for release 1.1's ECO, whose stage starts from release 1.0's final
database and runs beside release 1.0's sign-off run and checks (two jobs);
the ECO database's own checks come last. From an empty build folder, the run
of both releases took 1 h 54 min (commit 3e7b079); release 1.0 alone took
3 h 10 min at its own commit on an earlier, slower machine. `make handoff`
writes into `build/saluda_cfar/handoff/`. Stage targets: `make synth`,
`floorplan`, `pdn`, `global_place`, `place`, `cts`, `grt`, `route`, `eco`,
`final`, `views`; for release 1.1 `make floor-src` (the patched copy),
`floor-synth`, `floor-patch`, `floor-eco-place`, `floor-route`, `floor-hold`,
`floor-final`, `floor-gds`, `floor-views`, `floor-checks`, `floor-frozen`,
`floor-picture`, `floor-patch-check` and `floor-handoff-check`, each on
release 1.0's final database (`FLOOR_TRUNK_GUARD=1` adds the trunk guard to
the ECO routes, off in the release flow); and `make reset-window` for the reset timing of the
interface specification; `make cases` regenerates `tests/cases` from the
reference model, `make model-check` checks the model, and `make -C
tests/unit` runs the unit benches.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file, with wrappers for the SRAMs, clock gates and synchronizers |
| `tb/` | the top-level testbench and the project's models of the two SRAM macros |
| `model/` | the bit-exact reference model, its self-check and the case generator |
| `tests/` | generated cases (`tests/cases`), unit benches and the scan, four-state and power benches |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, the view and read-back scripts and their make rules |
| `views/` | the LEF and Liberty views of the final database, written by `make views` |
| `signoff/` | the sign-off configurations of both releases, the specification's limits and release 1.1's frozen table |
| `doc/` | plan, interface specification, design review, verification and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
