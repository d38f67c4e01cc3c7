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

Not covered
-----------

The same-cycle meeting of a status transfer that sets ``FRAME_ERROR`` and a
software clear of that bit cannot be aligned from the ports, because the
transfer time comes from the status handshake between the clocks; the
register file gives the set priority by construction.
