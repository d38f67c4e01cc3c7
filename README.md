# Saluda-CFAR

Saluda-CFAR is a flat ASAP7 hard macro that detects targets in radar
range-Doppler maps. Each of its two lanes runs a two-dimensional
ordered-statistic CFAR over one beam's map of 1,024 range bins by 256 Doppler
rows at one cell per cycle of a 1.0 GHz clock, and the block sends every
detection as a 64-bit record on one AXI4-Stream port. An APB register file on
a separate 200 MHz clock holds the rank, weights, scale, masks and threshold
floor.

<img src="runs/floor_eco.png" width="220" alt="routed layout of release 1.1: two lane bands with their SRAM pairs at the west, the FIFO macro at the east, the cells added by the ECO in green">

## Releases

| Release | Commit | State | Content |
| --- | --- | --- | --- |
| 1.0 | d76b126 | signed off | the detector as specified |
| 1.1 | 77a87b2 | signed off, current | adds the `FLOOR` register (0x044), a lower bound on the threshold, as a functional ECO on release 1.0's routed database |
| 1.2 | first build from the flow of 5da9f4b | in progress, not signed off | release 1.1's function implemented again from its synthesized netlist, with scan chains ordered by clock gate and a new clock tree |

Releases 1.0 and 1.1 have the same outline, pins and LEF, and release 1.2
keeps them, so a later release replaces an earlier one in the same top. The
history, results and open items of each release are given in
[Saluda-CFAR releases](doc/releases.rst).

## Release 1.2 in progress

Release 1.2 is built in `build/r12` by `make r12-final` and signed off by
`make signoff-1.2` (plan, section "Release 1.2: scan and clock-tree
recovery"). Its first build, from the flow of commit 5da9f4b with the delay
passes, failed sign-off on one port register's clock skew and on the hold
goal. The flow of commit 79f00cd moves that register to a leaf and aims the
delay passes at 12 ps, but its second build stopped in the first delay
pass's detailed routing (DRT-1231) after hold at FF fell to 0.7 ps. Figures of the first build (run record "Release
1.2 build"):

| Target (release 1.2's own unless stated) | First build | Release 1.1 |
| --- | --- | --- |
| hold cells at most 1,200, at most 100 ending on scan inputs | 879, 93 on scan inputs (64.0 um2) | 5,181, 4,042 on scan inputs |
| latest `clk` sink at most 320 ps at SS | 339.7 ps, missed | 346.8 ps |
| `clk` skew at most 80 ps at SS | 131.0 ps, missed (one register hung a stage early) | 102.3 ps |
| `pclk` skew at most 48.5 ps | 51.2 ps, missed | 62.3 ps |
| design area without fill at most 11,750 um2 | 11,752 um2, missed | 11,990 um2 |
| setup at SS at least +35.5 ps | +46.4 ps | +39.5 ps |
| hold at SS and FF in both modes at least +10 ps | +9.1 ps (shift, FF), missed | +10.3 ps |
| power at full, partial and idle load | not measured | 21.24, 8.44, 2.05 mW |
| SLVT at most 25%, flops behind gates at least 90% | 0%, 97.9% | 0%, 97.9% |
| LEF equal to release 1.0's | equal | equal |
| sign-off | FAIL: `clocks` (port skew 57.6 ps against 50) and `goals` (hold); 27 checks passed | SIGNOFF PASS |

Sign-off's `rtl` check passes release 1.2 with the note that 7 of 26,562
compare points (the ranker `ranks` registers) rest on 20,000 random cycles
and not on a proof. Each miss stands in `signoff/pending`.

## Results of release 1.1

One `make signoff RELEASE=1` on a clean checkout of commit 3e7b079, started on
an empty build folder, rebuilt release 1.0 from the RTL to GDS, applied
release 1.1's ECO to it and signed off both databases in 1 h 54 min (run
record "Clean sign-off run of both releases"). Release 1.1 gave SIGNOFF PASS
with 31 checks passed and nothing pending, and every project check passed.
The figures below come from that run, except those marked "second build",
which come from the ECO build whose figures that run reproduced (run record
"Release 1.1 ECO: second build").

| Target (the specification's unless stated) | Release 1.1 | Check |
| --- | --- | --- |
| two to four lanes after trial synthesis | two lanes and five SRAM macros, so a 50 ms frame carries about 340 beam maps | run record "First synthesis and the lane count" |
| map time at most 263,300 cycles | 263,199 cycles | sign-off `bench` (`workload`) |
| 1.0 GHz, setup uncertainty 30 ps, 5% derates, SS and FF | +39.5 ps worst setup at SS, every mode and corner met (release goal at least +35.5 ps) | sign-off `slack` |
| hold met at SS and FF, 8 ps uncertainty | +12.7 ps at SS and +10.3 ps at FF, worst of `func` and `shift` (release goal at least +10 ps) | sign-off `slack` |
| input 450 ps, output 400 ps, APB 2.5 ns | met, nothing unconstrained | sign-off `sdc`, `constrained`, `slack` |
| clock insertion at most 350 ps, SRAM clock pins included | `clk` 244.5 to 346.8 ps at SS (skew 102.3 ps), `pclk` 144.4 to 206.6 ps (skew 62.3 ps) | `make floor-checks` (extracted) |
| clock slew and port skew | met (the figures were not recorded for this release) | sign-off `clocks` |
| die at most 22,060 um2, rectangle 1.6:1 at 54% utilization | die 118.044 x 186.840 um (22,055 um2), core 1.599:1, 56.9% final | sign-off `goals`, `make floor-checks` |
| pins: maps west, detections east, APB and clocks south | met, LEF equal to release 1.0's | `make floor-checks`, `cmp` |
| signals on M1 to M7, power on M8 and M9 | met | sign-off `routing`, `make floor-checks` |
| static drop within 2% per rail | 7.9 mV (1.26%), second build | sign-off `ir` |
| SLVT at most 25% of cells | 0% | `make floor-checks` |
| at least 90% of flops behind clock gates | 8,401 of 8,584 (97.9%) | `make floor-checks` |
| idle at most 15%, partial load at most 45% of full-load power | 9.6% and 39.8% of 21.24 mW (standard cells, SS, extracted) | `make floor-checks` |
| full scan, eight chains | 7 chains of 1,157 to 1,160 flops on `clk`, 457 on `pclk`, each shifting its length | `make floor-checks` (scan shift) |
| no control output unknown after reset | every control output known | `make floor-checks` (four-state) |
| DRC, LVS, equivalence | pass, but 8 of 26,562 equivalence compare points (the ranker `ranks` registers) rest on 20,000 random cycles of simulation and not on a proof | sign-off `drc`, `lvs`, `equiv`, `rtl` |
| testbench, coverage, mutants | 12 runs pass on the RTL and both netlists, 100% lines and branches, 28 of 30 and 18 of 20 mutants caught | sign-off `bench`, `gatesim`, `coverage`, `mutants` |
| cells added and nets routed again (release goals) | 1,272 added (at most 1,730), 538 removed, 3,155 nets (at most 3,460), second build | sign-off `frozen` |

## Closed and open

Releases 1.0 and 1.1 are signed off. For release 1.1 the RTL change with its
model, cases and tests, the ECO stage, sign-off of the ECO database, every
project check, and the hand-off views with their read-back are closed.
Release 1.0's database, from which the ECO starts, stays as it is.

Release 1.2 is open. Its flow, the chains ordered by clock gate and again
from the tree's arrivals, the hold-cell count and the checks with release
1.2's bounds are in place, and the hold-cell budget is met in the first
build. Open: a build with the port register moved to a leaf that gets through
the delay passes (the second build stopped there), its sign-off, `make r12-checks` and
`make r12-handoff-check` on it, the latest `clk` sink, both skews and the
area bound above, power at the three loads, and one `make signoff RELEASE=1`
of all three releases from a clean checkout. Releases 1.0 and 1.1 select
none of release 1.2's behaviour: their floorplan, global placement and tree
stages rebuilt with this flow equal release 1.0's databases of commit
38896ec byte for byte, but their full rebuild with it has not been run.

These items of release 1.1 are open:

- The latest `clk` sink is at 346.8 ps at SS, 3.2 ps inside the 350 ps limit,
  because ECO routes beside release 1.0's root trunk raised its capacitance.
  The trunk guard of run record "Trunk guard for the ECO routes (experiment)"
  gives 339.9 ps and is off in the release flow.
- `pclk` skew is 62.3 ps at SS against release 1.0's 48.5 ps (design review
  E14).
- The ECO steps fail on a net without a wire but not on a partly wired one,
  so only sign-off's `lvs` and `parasitics` find the latter (design review
  E16).
- Equivalence of the ranker `ranks` registers rests on 20,000 random cycles
  of simulation, as the `equiv` report of run record "Clean sign-off run of
  both releases" notes (8 of 26,562 compare points).
- The Liberty views are taken with an ideal edge at every input pin
  (integration notes, section Known limits).
- The SRAM macros have typical-only views, so their timing rests on a 10%
  derate and their power is an estimate.
- The DRC deck runs on the sample of windows that sign-off draws (46 of 228
  for release 1.0).
- Four mutants survive, for the reasons given in the verification document.
- The bench runs take 50 s together, and sign-off notes that over 40 s slows
  gate-level simulation and mutants.

## Use

Tools: the machine's `signoff` command (the project's sign-off, required),
Yosys with `read_slang`, OpenROAD with OpenSTA, Verilator, Icarus Verilog,
KLayout with its Python module (`$PYTHON_EXE`), Python 3 with NumPy, and the
ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.

CI runs `.ci/run`, which installs what is missing and runs `make ci`. That
target runs `signoff run --only lock,design,bench,coverage,mutants` on the
configurations of releases 1.0 and 1.1 beside release 1.2's flow through
placement. `signoff run --early` reads release 1.2's globally placed database
while repair and detailed placement go on, and the floorplan and cell checks
read the placed one. With release 1.2's flow in CI, a clean checkout of
commit 79f00cd took 31 min 45 s with nothing else running, over the
20-minute aim; that is open.

    make signoff            # all three releases to GDS, their views, signoff run --record, own checks
    make signoff RELEASE=1  # the same with the release bars
    make handoff            # GDS, LEF, Liberty, netlist, SPEF, SDC and power reports
    make handoff-check      # reads every view back

`make signoff` rebuilds what is out of date, writes the views that sign-off
holds against `views/`, and runs the full sign-off and the project's own
checks of release 1.0. A second job applies release 1.1's ECO to release
1.0's final database and signs it off, and the ECO database's own checks
come last. A third job builds release 1.2 in `build/r12`, signs it off and
runs its checks. The command fails if any check fails. `make handoff` writes into
`build/saluda_cfar/handoff/`. Stage targets are `synth`, `floorplan`, `pdn`,
`global_place`, `place`, `cts`, `grt`, `route`, `eco`, `final` and `views`. Release 1.1 has `floor-src` (the patched copy),
`floor-synth`, `floor-patch`, `floor-eco-place`, `floor-route`, `floor-hold`,
`floor-final`, `floor-gds`, `floor-views`, `floor-checks`, `floor-frozen`,
`floor-picture`, `floor-patch-check` and `floor-handoff-check`, each on
release 1.0's final database (`FLOOR_TRUNK_GUARD=1` adds the trunk guard).
Release 1.2 has `r12-place`, `r12-cts`, `r12-final`, `r12-views`,
`r12-views-commit`, `r12-checks`, `r12-handoff`, `r12-handoff-check` and
`signoff-1.2`, and `make hold-cells-selftest` shows the hold-cell count
failing one cell over its own count.
`make reset-window` measures the reset timing of the interface
specification, `make cases` regenerates `tests/cases` from the reference
model, `make model-check` checks the model, and `make -C tests/unit` runs
the unit benches.

## Repository layout

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file, with wrappers for the SRAMs, clock gates and synchronizers |
| `tb/` | the top-level testbench and the project's models of the two SRAM macros |
| `model/` | the bit-exact reference model, its self-check and the case generator |
| `tests/` | generated cases (`tests/cases`), unit benches and the scan, four-state and power benches |
| `eco/` | release 1.1's changes to the RTL, model, testbench, cases and file list, as patches |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, the view and read-back scripts and their make rules |
| `views/` | the LEF and Liberty views of release 1.0, release 1.1's in `views/1.1` and release 1.2's first build's in `views/1.2` |
| `signoff/` | the sign-off configurations of the three releases, the specification's limits, release 1.1's frozen table and the pending list |
| `doc/` | plan, interface specification, design review, verification, integration notes and releases |
| `runs/` | the table of runs and a record of each run that decided something |
