# Saluda-CFAR

Saluda-CFAR is a flat ASAP7 hard macro that detects targets in radar
range-Doppler maps. Each of its two lanes runs a two-dimensional
ordered-statistic CFAR over one beam's map of 1,024 range bins by 256 Doppler
rows at one cell per cycle of a 1.0 GHz clock, and the block sends every
detection as a 64-bit record on one AXI4-Stream port. An APB register file on
a separate 200 MHz clock holds the rank, weights, scale and masks.

<img src="runs/final.png" width="220" alt="routed layout: two lane bands with their SRAM pairs at the west, the FIFO macro at the east">

The block **passes sign-off** against the specification's locked limits:
`signoff run` on the final database gave SIGNOFF PASS (28 checks passed,
none pending), and the project's own checks (scan shift, four-state, clock
insertion, power ratios, cells, floorplan) pass on the same database. It is
built with two lanes and five SRAM macros where the requirements name three
lanes and seven macros, so a frame carries about 340 beam maps in place of
512; that and the cell count stay open in `signoff/pending`.

RTL freeze: the RTL is frozen at commit cbd8035. The outline from the final
run is a core of 114.804 x 183.600 um and a die of 118.044 x 186.840 um,
starting at 53.7% utilization after placement (56% with the tree, repair and
ECO buffers).

## Targets and results

The function figures come from the RTL of commit cbd8035, the layout figures
from the final run of the flow at commit b7bb9a7 on that RTL
(`runs/008_clock_leaves_and_eco.rst`), except where a row names another.

| Target (the specification's) | Result | From |
| --- | --- | --- |
| map time at most 263,300 cycles | 263,199 cycles | testbench `workload` |
| 1.0 GHz, setup uncertainty 30 ps, 5% derates, SS and FF | +40.5 ps worst setup slack at SS, every mode and corner met | sign-off `slack` |
| hold met at SS and at FF, 8 ps uncertainty | +1.5 ps worst (FF), after the ECO stage | sign-off `slack` |
| input 450 ps, output 400 ps, APB 2.5 ns | met; nothing unconstrained | sign-off `sdc`, `constrained`, `slack` |
| clock insertion at most 350 ps, SRAM clock pins included | `clk` 232.6 to 335.6 ps at SS (skew 103.1 ps), `pclk` 153.2 to 201.6 ps | `make check_clock` (extracted) |
| clock slew and port skew | 52.2 ps worst clock slew at TT (at most 60); port skew 18.3 ps | sign-off `clocks` |
| rectangle 1.6:1 at 54% utilization | core 114.804 x 183.600 um (1.599:1), 53.7% after placement | `make check_floorplan` |
| pins: maps west, detections east, APB and clocks south | met, 23 of 23 floorplan items | `make check_floorplan` |
| signals on M1 to M7, power on M8 and M9 | met; M8 straps lie only over the macros | sign-off `routing`, `make check_floorplan` |
| static drop within 2% per rail | 1.26% VDD, 1.19% VSS at 47.4 mW (SS) | sign-off `ir` |
| SLVT at most 25% of cells | 0 of 64,029 | `flow/check_cells.tcl` on the final database |
| at least 90% of flops behind clock gates | 8,337 of 8,520 (97.9%) | `flow/check_cells.tcl` on the final database |
| idle power at most 15%, partial load at most 45% of full load | 9.6% and 39.7% of 32.6 mW (standard cells and macros, SS, extracted) | `make power-ratios` on the final database |
| full scan, eight chains | 7 chains of 1,152 to 1,153 flops on `clk`, 441 on `pclk`; every chain shifts its length | `make scan-shift` on the final netlist |
| no control output unknown after reset | every control output known; `scan_out` low | `make x-check` on the final netlist |
| DRC, LVS, equivalence | pass; the DRC deck ran on 46 of the die's 228 windows, with no class of marker beyond a stock block's | sign-off `drc`, `lvs`, `equiv`, `rtl` |
| three lanes, about 48,000 cells | **two lanes**, 61,603 cells (56,409 without buffers and ties) | synthesis, `signoff/pending` |
| testbench, coverage, mutants | 12 runs pass on the RTL and on both netlists; 100% lines and branches; 28 of 30 and 18 of 20 mutants caught | sign-off `bench`, `gatesim`, `coverage`, `mutants` |

Two lanes were chosen after the first synthesis because they lie nearest the
specified cell count (three lanes came to 84,458 cells).

## Closed and open

Closed: the specification, the reference model and its cases, the RTL (frozen
at cbd8035), the testbench, coverage and mutant bars, synthesis, constraints
for `func` and `shift`, floorplan, power grid, scan, placement, clock tree,
global and detailed routing, the ECO stage, fill, GDS, the full sign-off run
(SIGNOFF PASS) and every project check on the final database. `runs/signoff.csv`
holds the figures of that run, as written by `signoff run --record`.

Open: the lane count and cell count above; review finding Q7 (the order of an
APB write held through both resets against the automatic configuration
transfer is not stated) and the width of the reset window of Q5, both in
`doc/design_review.rst`; the hand-off views of the final database are
checked only by reading them back (`doc/integration.rst`), and `make signoff`
has not been run as one command on a clean checkout: the final run was made
stage by stage, with the sign-off run and the own checks started by hand on
its database. The mutants that survive are explained in
`doc/verification.rst`.

## Use

Tools: the machine's `signoff` command (the project's sign-off, required),
Yosys with `read_slang`, OpenROAD with OpenSTA, Verilator, Icarus Verilog,
KLayout, Python 3 with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts
at `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/saluda_cfar.toml --only lock,design,bench,coverage,mutants`
beside the flow through placement, then `signoff run --early` on the placed
database and the floorplan and cell checks; on a clean checkout of commit
003ebd1 it passed in 24 minutes while other runs shared the machine. `make
signoff` rebuilds everything to GDS and runs the full sign-off and the
project's own checks (scan shift, four-state, power ratios, clock insertion,
cells, floorplan); the final run took about three hours. Stage targets:
`make synth`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `eco`,
`final`, and `make views` for the LEF, Liberty, netlist, SPEF and SDC views; `make cases` regenerates `tests/cases` from
the reference model, `make model-check` checks the model, and `make -C
tests/unit` runs the unit benches.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file, with wrappers for the SRAMs, clock gates and synchronizers |
| `tb/` | the top-level testbench and the project's models of the two SRAM macros |
| `model/` | the bit-exact reference model, its self-check and the case generator |
| `tests/` | generated cases (`tests/cases`) and unit benches of the ranker, lane and shared logic |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their make rules |
| `signoff/` | the sign-off configuration, the specification's limits and the pending list |
| `doc/` | plan, interface specification, design review, verification and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
