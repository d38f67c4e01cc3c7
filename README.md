# Saluda-CFAR

Saluda-CFAR is a flat ASAP7 hard macro that detects targets in radar
range-Doppler maps. Each of its two lanes runs a two-dimensional
ordered-statistic CFAR over one beam's map of 1,024 range bins by 256 Doppler
rows at one cell per cycle of a 1.0 GHz clock, and the block sends every
detection as a 64-bit record on one AXI4-Stream port. An APB register file on
a separate 200 MHz clock holds the rank, weights, scale, masks and threshold
floor.

<img src="runs/final.png" width="220" alt="routed layout of release 1.0.1: two lane bands with their SRAM pairs at the west, the FIFO macro at the east, clock and reset pins at the south">

## Releases

| Release | Commit | State | Content |
| --- | --- | --- | --- |
| 1.0 | d76b126 | signed off, replaced by 1.0.1 | the detector as specified |
| 1.1 | 77a87b2 | signed off, replaced by 1.1.1 | adds the `FLOOR` register (0x044), a lower bound on the threshold, as a functional ECO on release 1.0's routed database |
| 1.0.1 | RTL of 81f8173, flow of 7efaf2a | signed off | release 1.0 with each domain's reset assertion registered, laid out again at the frozen outline |
| 1.1.1 | RTL of 81f8173, flow of 7efaf2a | signed off | release 1.1's ECO on release 1.0.1's database |
| 1.2 | flow of 6c2a591 | deferred, not signed off | release 1.1's function implemented again with scan chains ordered by clock gate and a new clock tree |

Releases 1.0 and 1.1 reset their logic from each synchronizer's
asynchronously asserted output, so a `presetn` that fell just before a
configuration transfer started could make the core copy a configuration
that software never wrote, with nothing to show it. Releases 1.0.1 and 1.1.1
register the assertion in both domains (plan, section Resets) and keep
release 1.0's outline, pins and LEF, so they replace releases 1.0 and 1.1
in the same top. Histories and open items of every release are in
[Saluda-CFAR releases](doc/releases.rst).

## Results of release 1.0.1

Release 1.0's flow at commit 7efaf2a built release 1.0.1 from its routed
database of the flow of commit 4168962 (the stages before the first ECO
round have the same inputs in both), and release 1.1's ECO then built
release 1.1.1 on its final database. `make signoff`, and `signoff run
--record` again for each release, read both final databases: `SIGNOFF PASS`
with 29 checks for release 1.0.1 and 30 for release 1.1.1, and every project
check passes on both (run record "Reset assertion sign-off"). Release 1.1.1
met setup +82.2 ps and hold +10.2 ps, `clk` insertion of 244.3 to 344.1 ps,
21.65 mW (39.7% partial, 9.6% idle) and a reset window of 110.2 and 33.6 ps
(releases document). One `make signoff RELEASE=1` from an empty build
folder at commit 1eaaff6 rebuilt both releases to the same figures (run
record "Release run of releases 1.0.1 and 1.1.1").

| Target (the specification's unless stated) | Release 1.0.1 | Check |
| --- | --- | --- |
| two to four lanes after trial synthesis | two lanes and five SRAM macros, about 340 beam maps a 50 ms frame | run record "First synthesis and the lane count" |
| map time at most 263,300 cycles | 263,199 cycles | sign-off `bench` (`workload`) |
| 1.0 GHz, setup uncertainty 30 ps, 5% derates, SS and FF | +84.6 ps worst setup at SS, every mode and corner met | sign-off `slack` |
| hold met at SS and FF, 8 ps uncertainty | +2.0 ps worst | sign-off `slack` |
| input 450 ps, output 400 ps, APB 2.5 ns | met, nothing unconstrained | sign-off `sdc`, `constrained`, `slack` |
| clock insertion at most 350 ps, SRAM clock pins included | `clk` 235.2 to 333.3 ps at SS (skew 98.1 ps), `pclk` 151.6 to 201.0 ps (skew 49.4 ps) | `make check_clock` (extracted) |
| clock slew and port skew | met | sign-off `clocks` |
| die at most 22,060 um2, rectangle 1.6:1 at 54% utilization | die 118.044 x 186.840 um, LEF equal to release 1.0's, 53.1% after placement, 56% final | sign-off `goals`, `make check_floorplan`, `cmp` |
| pins, routing layers, power on M8 and M9 | met | sign-off `routing`, `make check_floorplan` |
| static drop within 2% per rail | met | sign-off `ir` |
| SLVT at most 25% of cells | 0 of 62,054 | `flow/check_cells.tcl` |
| at least 90% of flops behind clock gates | 8,337 of 8,522 (97.8%) | `flow/check_cells.tcl` |
| idle at most 15%, partial load at most 45% of full-load power | 9.6% and 39.7% of 21.54 mW (standard cells, SS, extracted) | `make power-ratios` |
| full scan, eight chains | 7 chains of 1,152 to 1,153 flops on `clk`, 442 on `pclk`, each shifting its length | `make scan-shift` |
| no control output unknown after reset | every control output known | `make x-check` |
| reset assertion timed (project) | no untimed endpoint from either reset pin | `make reset-paths` on the final database |
| reset window (interface specification) at most 120 ps (SS), 45 ps (FF) | 117.2 ps, 39.5 ps | `make reset-window` |
| DRC, LVS, equivalence | DRC, LVS and `equiv` pass; `rtl` passes with 8 of 26,376 compare points (the ranker `ranks` registers) on 20,000 random cycles and not on a proof | sign-off `drc`, `lvs`, `equiv`, `rtl` |
| testbench, coverage, mutants | 12 runs pass on the RTL and both netlists, 100% lines and branches, the four documented survivors | sign-off `bench`, `gatesim`, `coverage`, `mutants` (CI) |

## Closed and open

Closed: the registered reset assertion in both domains and both releases'
sources, its check on the netlist (seen to fail on the RTL before the change
and on a planted fault), the review of the changed plan (design review
S1 to S10), the reset window measured on both releases' final databases and
held by `make signoff` to the bound that the interface specification gives,
the specification's corrections to framing, throughput, transfer timing,
status bounds, record order and lane status addresses, the clock-tree
settings and ECO-route retry that the new netlist needed, and sign-off of
releases 1.0.1 and 1.1.1: every trunk net takes the ECO copy of the trunk
rule before release 1.0's ECO routes (design review S9), and release 1.1's
repair of the touched nets aims 20% under the slew and capacitance limits
(S10). The views in `views/` and `views/1.1` are those of the signed-off
databases, and `make handoff-check` and `make floor-handoff-check` read
every view back (LEF, Liberty within 0.5 and 0.9 ps of flat timing, netlist
with SPEF in both modes, GDS). One `make signoff RELEASE=1` from an empty
build folder, on a clean checkout of commit 1eaaff6, rebuilt both releases
and exited 0 after 3 h 32 min: `SIGNOFF PASS` with 30 checks (release
1.0.1) and 31 checks (release 1.1.1), `record` finding every figure equal
to `runs/signoff.csv`, and every project check on both final databases
(run record "Release run of releases 1.0.1 and 1.1.1"). The integration
notes give the figures of these two delivered databases.

Open:

- Release 1.2 is deferred; its open items stand in `signoff/pending` and
  the releases document.
- From the review of the change: a reset pulse below the flops' minimum
  clear width can close a port without resetting its logic (S5), and the
  reset race is checked by structure, not simulated.
- As before: E14 (`pclk` skew of release 1.1), E16 (partly wired nets in the
  ECO steps), typical-only SRAM views (timing on a 10% derate, power an
  estimate), the DRC deck on a sample of windows, and Liberty views taken
  with an ideal edge at every input.

## Use

Tools: the machine's `signoff` command (the project's sign-off, required),
Yosys with `read_slang`, OpenROAD with OpenSTA, Verilator, Icarus Verilog,
KLayout with its Python module (`$PYTHON_EXE`), Python 3 with NumPy, and the
ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.

CI runs `.ci/run`, which installs what is missing and runs `make ci`. That
target runs `signoff run --only lock,design,bench,coverage,mutants` on the
configurations of releases 1.0 and 1.1, the reset-path check on both
synthesized netlists, and release 1.0's flow through placement with
`signoff run --early` on the globally placed database and the floorplan and
cell checks on the placed one. A clean checkout of commit 86938f4 took
10 min 54 s on an otherwise idle machine.

    make signoff            # releases 1.0 and 1.1 to GDS, their views, signoff run --record, own checks
    make signoff RELEASE=1  # the same with the release bars
    make handoff            # GDS, LEF, Liberty, netlist, SPEF, SDC and power reports
    make handoff-check      # reads every view back

`make signoff` rebuilds what is out of date, writes the views that sign-off
holds against `views/`, and runs the full sign-off and the project's own
checks of release 1.0 (scan shift, four-state, power ratios, clock
insertion, floorplan, cells, reset window and reset paths). A second job
applies release 1.1's ECO to release 1.0's final database and signs it off,
and the ECO database's own checks come last. The command fails if any check
fails. `make handoff` writes into `build/saluda_cfar/handoff/`. Stage targets
are `synth`, `floorplan`, `pdn`, `global_place`, `place`, `cts`, `grt`,
`route`, `eco`, `final` and `views`. Release 1.1 has `floor-src` (the
patched copy), `floor-synth`, `floor-patch`, `floor-eco-place`,
`floor-route`, `floor-hold`, `floor-final`, `floor-gds`, `floor-views`,
`floor-checks`, `floor-frozen`, `floor-picture`, `floor-patch-check` and
`floor-handoff-check`, each on release 1.0's final database. Release 1.2,
whose work is deferred, keeps `r12-place`, `r12-cts`, `r12-final`,
`r12-views`, `r12-checks`, `r12-handoff-check` and `signoff-1.2` outside
`make signoff`. `make reset-paths` checks the reset paths of a netlist
(`RESET_PATHS_ODB` for a database) and `make reset-paths-selftest` shows it
failing on a planted fault; `make reset-window` measures the reset window of
the interface specification against its bound, and `make hold-cells-selftest`,
`make cases`, `make model-check` and `make -C tests/unit` run as before.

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
| `views/` | the LEF and Liberty views of release 1.0.1 (its LEF equals release 1.0's), release 1.1.1's in `views/1.1` and release 1.2's first build's in `views/1.2` |
| `signoff/` | the sign-off configurations of the three releases, the specification's limits, release 1.1's frozen table and the pending list |
| `doc/` | plan, interface specification, design review, verification, integration notes and releases |
| `runs/` | the table of runs and a record of each run that decided something |
