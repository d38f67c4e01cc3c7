Saluda-CFAR verification
========================

The block is verified against its specification by a self-checking
top-level testbench that compares every record with the output of a
bit-exact reference model. Unit benches cover the ranker, the lane and the
shared logic on their own, and the sign-off command adds coverage, mutants
and, once the layout exists, gate-level simulation.

Reference model
---------------

``model/saluda_model.py`` computes the records of one map from its cells,
its configuration and its framing. It works on a map padded at the edges,
forms both half windows with sliding views and takes the k-th values with a
partition, so a full map takes about 0.2 s. ``model/check_model.py``
compares it with a plain per-cell version on 15 maps (edge cells, random
cells, tie-heavy maps, nine framings). The check was seen to fail on a
leading window moved into the guard cells and on a missing clamp in the
early ``map_tlast`` rule.

``model/gen_cases.py`` writes the cases in ``tests/cases``. Each case holds,
for every map, the configuration, the generator seed and noise of its cells
(an xorshift32 stream), its targets, the index of the cell with
``map_tlast``, and the expected records. Maps of the same index on every lane
share one configuration, because the configuration is global, and the
generator refuses a multi-map case in which a late apply would go unseen.

The model also gives the order of a configuration write held open through
both resets against the automatic transfer of the reset values, from the
times at which ``rst_n`` and ``presetn`` rise (section Release of both resets
of the interface specification). For the ``reset_apb`` case the generator
writes ``tests/cases/reset_apb_releases.hex`` beside the maps, one entry per
release with the held write, both release times, the order and the expected
``CTRL``. Each release is followed by one map per lane under the
configuration that the core then holds, and the generator refuses a release
whose maps would report the same under either order. The releases run at
the end of ``reset_apb``, because the bench has the twelve runs that the
sign-off command allows. With cases from a model that has the other order,
``reset_apb`` fails at the first release ("map_tready 11 as the held write of
K ended, the model has the write first").

Testbench
---------

``tb/saluda_cfar_tb.sv`` drives each lane from the case's generator, applies
each phase's configuration over APB while the previous maps are running, and
checks every record per ``det_tid`` in order. Every run also checks the APB
protocol (one wait state, ``apb_pslverr`` on unlisted addresses, read-only
registers and a refused ``K``) and the reset value of every register.

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus
     - Checks beyond the records
   * - ``workload``
     - one full map per lane at full rate, ``det_tready`` high
     - ``FIGURE map_cycles``, ``det_tlast`` only on end-of-map records
   * - ``partial``
     - one valid cell in three for 60,000 cycles
     - records received are a prefix of the expected ones
   * - ``idle``
     - no valid cell for 20,000 cycles
     - no ``det_tvalid``, ``map_tready`` high, status registers zero
   * - ``edges``
     - tie-heavy and constant noise, targets on every edge, in guard cells and in equal clusters
     - random gaps in ``map_tvalid``
   * - ``rank``
     - k = 1, then k = 18 with wide noise
     - apply in mid-map
   * - ``weights``
     - weights and scale at maximum (thresholds above 16 bits), alpha at 0, scale at 0 in a narrow range
     - apply in mid-map
   * - ``masks``
     - range 17 to 1000 and a patterned Doppler mask
     - targets on both sides of every mask edge
   * - ``apply``
     - three phases of distinct settings
     - back-to-back applies, a configuration write held during a transfer
   * - ``backpressure``
     - every cell detected, ``det_tready`` low for thousands of cycles
     - ``map_tready`` falls and no cell is accepted while stalled
   * - ``framing``
     - early, missing and first-cell ``map_tlast``, then one-cell flagged maps on lane 0 until ``ERRORS`` wraps
     - error flags, ``ERRORS``, ``MAPS``, sticky ``FRAME_ERROR`` and its clear, ``FRAME_ERROR`` set by the map that wraps ``ERRORS`` to 0
   * - ``reset_core``
     - ``rst_n`` alone in mid-map, while a lane finishes a map, 0.37 ns after an edge that accepts a cell and takes a record, with APPLY during the reset, and cutting an apply off
     - ``map_tready`` and ``det_tvalid`` low before the first edge of every reset, the records before the reset are a prefix, ``CORE_RESET``, writes do not wait, ``DIRTY`` keeps the lanes closed, an access in the first cycle after the reset
   * - ``reset_apb``
     - ``presetn`` alone, twice, during maps, once 0.1 ns after the edge that raised ``apb_pready``; then ``test_mode`` with the reset pins; then both resets four times with a configuration write held open through them, released with ``rst_n`` well before ``presetn``, ``presetn`` well before ``rst_n``, and twice with the core leaving reset 0.8 ns before and 0.2 ns after the ``pclk`` edge that decides the order
     - ``apb_pready`` low before the next ``pclk`` edge and the access completed after the reset, maps complete, registers back to their defaults, status refilled, an access in the first cycle after the reset; after each release of both resets, the order that the model gives: ``map_tready`` as the held write ends, ``CTRL`` once the core is out of reset, the lanes closed until an apply where the write goes first, and a three-row map per lane under the configuration that the core then holds

The runs took 45 s together on the RTL in the sign-off bench check after the
releases were added to ``reset_apb``. ``workload`` measures 263,199 cycles
from cell 0 to the end-of-map record against the bound of 263,300.

Coverage and mutants
--------------------

All runs together cover 607 of 607 lines and 257 of 257 branches. One branch
is excluded: the ``default`` arm of the lane sequencer, whose 3-bit state has
five codes that inputs can reach.

The mutant check catches 28 of 30 mutants over all modules and 18 of 20 in
control logic. The survivors of that draw, and why no test at the ports
catches them:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why it survives
   * - reset term of the FIFO clock-gate enable
     - The gate is open whenever the FIFO holds a record, so with the term removed only the pointers and the round-robin position of an empty FIFO stay unreset, and the specification leaves both free. It differs only from an unknown power-on state, and the mutant runs start from all ones.
   * - a bit of a leading ranker's value compare
     - That compare is used only when a slide follows an advance without an operation, and the window schedule always restarts a leading ranker with a load.
   * - the next-row prefill load of lane 1
     - Without the load, six slides replace the whole window with consistent ranks, so the result differs only from an uninitialized ranker.
   * - the level of the configuration acknowledge in reset
     - It delays the first transfer after a core reset by about one ``pclk`` cycle, within the specification's "about five cycles".

Unit benches
------------

``tests/unit`` holds benches of the ranker (200,000 random operations
against a sorted model, seen to fail on a wrong tie rank), the lane (seven
maps with random gaps and pops against a direct computation) and the shared
logic (registers, transfers, resets and the FIFO). They run with
``make -C tests/unit``.

Netlists
--------

On the final database of the clean sign-off run (run record "Clean sign-off
run"), every bench run passes on the synthesized and on the final
netlist from three random starts and from all ones, the scan shift
simulation shifts each of the eight chains through its length, and the
four-state simulation finds every control output known after reset, with
``scan_out`` low.

Reset paths
-----------

A zero-delay simulation applies a reset to every flop at once, so no bench
run can show a reset whose assertion reaches flops at untimed moments.
``make reset-paths`` checks the netlist for that instead: with OpenSTA's
clear and preset arcs enabled it lists every endpoint that a path from
``rst_n`` or ``presetn`` reaches, and fails on any flop input, gate enable or
output outside the pin's own reset module and its domain's handshake
outputs, or when a handshake output or the logic's reset register is not
reached. On the synthesized netlist of the RTL before the registered resets
it fails with 229 endpoints from ``rst_n`` (the skid buffers, the lane
configuration gates, the FIFO) and 456 from ``presetn`` (every ``pclk``
register and gate). It passes on both releases' synthesized netlists in CI
and on their final databases in ``make signoff``.
``make reset-paths-selftest`` synthesizes a copy whose configuration request
takes the port reset and requires the check to fail on it, naming the
request flop (run record "Reset assertion").

Release 1.1 bench
-----------------

Release 1.1 is verified on the copy that ``make floor-src`` builds from
release 1.0's sources and the patches in ``eco/``. The copy's model adds
``FLOOR`` to the configuration, and its generator writes ``FLOOR`` into bits
47:32 of each map's ``K`` word, which are 0 in every release 1.0 case. Run on
release 1.0's cases, the copy's generator reproduces every file byte for byte
(``make floor-model-check``). ``model/check_model.py`` adds three maps with a
floor (above the noise, on a tie value, and at 0xFFFF), and was seen to fail
on a model that reports ``T`` instead of ``max(T, FLOOR)``.

The copy's testbench holds ``FLOOR`` in its register model, writes it from
the case when it changes, reads it with every other register, and probes
0x048 instead of 0x044 as an unlisted address. Every release 1.0 run reads
its release 1.0 case unchanged, so with ``FLOOR`` at 0 each record and each
register read must equal release 1.0's. The sign-off command allows twelve
runs, so ``floor`` replaces ``idle`` in the copy's list and begins with the
idle run's quiet stretch. ``+test=idle`` stays in the bench for the power
flow.

``make floor-cases`` generates the ``floor`` case in the copy. It has eight
phases of one map per lane. Phases 0 and 1 have 12 rows of noise from 1,000
to 1,255 (``T`` about 1,280) with targets, and the later phases have six rows
of zeros with clusters and targets.

.. list-table::
   :header-rows: 1

   * - Phase
     - ``FLOOR``
     - Stimulus
     - Checks beyond the records
   * - 0
     - 2,400
     - targets from 1,300 to 4,000, at ``FLOOR`` and ``FLOOR`` + 1, and strong targets beside a bright block that lifts ``T`` above ``FLOOR``
     - the generator requires at least 20 detections removed, 20 kept with the field at ``FLOOR`` and 2 with ``T`` above it
   * - 1
     - 0xFFFF
     - targets up to 0xFFFF, applied while phase 0 streams, with a ``FLOOR`` write of 0x8000 that meets the transfer
     - the write waits and stays out of the transfer, no detection, ``DETECTIONS`` 0
   * - 2
     - 1,100
     - applied while phase 1 streams
     - status registers read before the APB reset in this map
   * - 3
     - 1,100, not applied
     - ``presetn`` alone in phase 2's map, with a ``FLOOR`` read as the first access
     - ``FLOOR`` and every register read their reset values, and the lanes keep the core's floor
   * - 4
     - 1,150 with the reset values
     - a second ``presetn`` in phase 3's map with a ``FLOOR`` write as the first access, then ``APPLY``
     - ``DIRTY`` after the write, phase 3 unchanged by the apply
   * - 5
     - 1,200
     - applied while phase 4 streams, then ``rst_n`` alone at cell 4,000
     - records before the reset form a prefix
   * - 6
     - 1,200, not applied
     - a ``FLOOR`` read in the first ``pclk`` cycle after the core leaves reset
     - ``FLOOR`` unchanged, and the reload after the reset delivers it
   * - 7
     - 0
     - ``rst_n`` alone twice between maps, each time with a ``FLOOR`` write after the core leaves reset and then ``APPLY``
     - a write in the first ``pclk`` cycle completes before the reload, with ``CTRL`` at ``DIRTY`` and the lanes closed, and a write three cycles later waits for the reload, with ``CTRL`` at ``DIRTY`` and ``CORE_VALID``

The generator also refuses the case unless phase 1 has detections at 0xFFFF
and from 0x8000 without its floor, phases 2 to 6 report differently without
their floor, phase 3 differs under the reset values, and each apply changes
what some lane reports. The run takes about 85,000 cycles and 2 s.

Each check was seen to fail on a copy with one planted fault
(``make floor-faults``, which also requires the unchanged copy to pass):

.. list-table::
   :header-rows: 1

   * - Planted fault
     - Run
     - First failure
   * - ``FLOOR`` resets to 1
     - ``workload``
     - ``FLOOR`` reads 0x00000001 at reset
   * - the decision compares ``P`` with ``max(T, FLOOR)`` on 16 bits
     - ``weights``
     - map 0 of lane 1 reports a cell whose threshold exceeds 16 bits
   * - ``P`` equal to ``FLOOR`` is detected
     - ``floor``
     - map 0 gains a detection of power 2,400
   * - the record carries ``T``
     - ``floor``
     - map 0 record 0 has threshold 1,283 for 2,400
   * - ``FLOOR`` compared on 15 bits
     - ``floor``
     - map 1 has a detection of power 34,329
   * - the decision takes the core's floor, not the lane's copy
     - ``floor``
     - map 0 loses its detections when 0xFFFF is applied
   * - a ``FLOOR`` write does not wait for a transfer
     - ``floor``
     - the write during the transfer ends without waiting
   * - a ``FLOOR`` write does not set ``DIRTY``
     - ``floor``
     - ``CTRL`` reads 0x8 after the held write
   * - ``FLOOR`` keeps its value through an APB reset
     - ``floor``
     - the first access after the reset reads 1,100
   * - an APB reset raises the transfer request
     - ``floor``
     - map 3 reports threshold 0 where the kept floor gives 1,100
   * - the lanes take ``FLOOR`` from the register file
     - ``floor``
     - map 1 has a detection with threshold 0x8000, the held write's value
   * - a core reset clears ``FLOOR``
     - ``floor``
     - the read in the first cycle after the core reset returns 0 instead of 1,200

``signoff run signoff/saluda_cfar_floor.toml -j 4 --only
lock,design,bench,coverage,mutants`` passes on the copy. The runs take 50 s
together, ``workload`` measures 263,199 cycles, all runs cover 614 of 614
lines and 263 of 263 branches with the same exclusion as release 1.0, and the
mutant check catches 28 of 30 over all modules and 18 of 20 in control logic.
The four survivors are those of release 1.0's table, and the draw holds no
mutant in the floor logic, which the planted faults cover instead.

``make floor-unit`` runs the unit benches on the copy. The lane bench gives
its second setting a floor of 40,000, which keeps 5 of the 14 detections of
its map and was seen to fail on a decision without the floor, and the core
bench reads ``FLOOR`` at reset, after a write and after an APB reset. The
power flow's runs (``workload``, ``partial``, ``idle``) give their windows on
the copy's synthesized netlist with ``FLOOR`` at 0.

Not covered
-----------

The reset race itself (a reset edge inside the setup window of an edge, a
pulse below the flops' minimum clear width) is not simulated. The check of
the reset paths covers it by structure, and the design review (S4 and S5) by
reasoning only.

The same-cycle meeting of a status transfer that sets ``FRAME_ERROR`` and a
software clear of that bit cannot be aligned from the ports, because the
transfer time comes from the status handshake between the clocks; the
register file gives the set priority by construction.
