Hand-off views of the final block
=================================

The hand-off folder was built by ``make handoff`` from the final database of
the run in "Clock leaves, ECO and the final block" (RTL of commit cbd8035,
flow of commit b7bb9a7). The flow settings committed since then differ from
those that run used, so the database was named as ``VIEWS_DB`` (a hard link
to its ``6_final.odb``, with ``6_final.gds`` beside it), which make takes as
it is. ``make handoff-check`` then read every view back, and ``make
views-commit`` copied the LEF and both Liberty views into ``views/``.

Abstract
--------

``write_abstract_lef -bloat_occupied_layers`` covers every layer that holds a
shape with one rectangle over the outline. The abstract of the first views
therefore obstructed M8, M9 and the two threshold-voltage implant layers as
well as the signal layers, so that the VDD and VSS pins on M9 lay under an M9
obstruction. The read-back of that file fails::

  FAIL: obstruction on M9, the supply pin layer
  FAIL: obstruction on LVTN, which is not a routing layer
  FAIL: obstruction on LVTP, which is not a routing layer

The abstract step now keeps the pins as written and replaces the
obstructions. The signal layers up to the flow's top routing layer get the
outline. Above them only the supply shapes that are not pins remain: the via
pads under each M9 strap, merged into one rectangle per strap, and the M8
straps over the macros as drawn.

.. list-table::
   :header-rows: 1

   * - Layer
     - Before
     - After
   * - M1 to M7
     - outline
     - outline
   * - M8
     - outline
     - 34 columns under the M9 straps, 64 strap pieces over the SRAMs
   * - M9
     - outline, over the supply pins
     - VDD and VSS pins only (17 straps each, 51 shapes with the edge stubs)
   * - LVTN, LVTP
     - outline
     - none

Read-back
---------

.. list-table::
   :header-rows: 1

   * - View
     - Read by
     - Result
   * - ``saluda_cfar.gds``
     - KLayout
     - top cell ``saluda_cfar`` alone, 104 cells, bounding box 118.044 x 186.840 um (the LEF outline), 41 layers in use; ``fakeram_256x64`` and ``fakeregfile_64x64`` are empty black boxes
   * - ``saluda_cfar.lef``
     - OpenROAD with the kit's technology LEF
     - class BLOCK, 118.044 x 186.840 um, 232 pins: the netlist's 230 ports with their directions, each one shape on M4 (west and east) or M5 (south) on its floorplan side, and VDD and VSS on M9
   * - ``saluda_cfar_ss.lib``, ``saluda_cfar_ff.lib``
     - OpenSTA, the block as one cell of a top netlist
     - 232 pins linked; every port group meets its budget at both corners (table below)
   * - ``saluda_cfar.v``, ``saluda_cfar_ss.spef``, ``saluda_cfar_ff.spef``, ``saluda_cfar_func.sdc``
     - OpenSTA with the kit's libraries
     - every driver with a load annotated; setup WNS +40.5 ps (SS) and +270.8 ps (FF), hold WNS +12.1 ps (SS) and +1.5 ps (FF), as in sign-off; every pin and port the constraints name exists
   * - ``saluda_cfar_shift.sdc``
     - OpenSTA with the kit's libraries
     - **fails**: 15,261 unconstrained endpoints at both corners (below)

The SDC files name no path of the build machine, and the five SRAM macros are
instances in the netlist. The LEF, both Liberty views and both SDC files were
byte-identical over two runs on the same database. The SPEF files differ only
in their date line.

Liberty against sign-off
------------------------

The read-back times the Liberty views against the port budgets of the
hand-off ``func`` constraints, counted from the middle of the model's clock
insertion range (``clk`` 233.1 to 305.2 ps at SS, 155.5 to 213.2 ps at FF),
since the model gives no mean arrival. The worst slack of each group is
compared below with the flat read-back of the netlist and SPEF, which agrees
within 1 ps with the sign-off run on every output group and on the input
groups that the sign-off report lists with their worst path. The difference
counts the Liberty slack from the sign-off reference latency (``clk`` 285.8
ps and ``pclk`` 176.5 ps at SS, 188.5 ps and 111.2 ps at FF).

.. list-table::
   :header-rows: 1

   * - Port group
     - Check
     - Liberty SS (ps)
     - Flat SS (ps)
     - Difference SS / FF (ps)
   * - ``map_tvalid``
     - setup
     - +152.2
     - +103.3
     - +32.3 / +21.0
   * - ``map_tdata``, ``map_tuser``, ``map_tlast``
     - setup
     - +280.3 to +356.3
     - +221.2 to +299.4
     - +40.3 to +42.5 / +25.5 to +26.5
   * - ``det_tready``
     - setup
     - +218.9
     - +154.3
     - +48.0 / +30.9
   * - ``scan_in``
     - setup
     - +396.1
     - +342.0
     - +37.5 / +25.3
   * - ``map_*``, ``det_tready``, ``scan_in``
     - hold
     - +48.1 to +73.6
     - +12.1 to +38.8
     - +51.2 to +52.6 / +30.7 to +32.2
   * - ``apb_*`` inputs
     - setup
     - +1,889.0 to +2,226.0
     - +1,831.3 to +2,186.3
     - +26.8 to +44.8 / +15.9 to +26.1
   * - ``apb_*`` inputs
     - hold
     - +56.6 to +119.0
     - +33.3 to +93.0
     - +36.2 to +39.0 / +21.4 to +22.5
   * - ``det_tdata``, ``det_tid``, ``det_tlast``, ``det_tvalid``, ``map_tready``
     - setup
     - +183.9 to +418.7
     - +190.3 to +434.0
     - +1.3 to +10.2 / 0.0 to +5.2
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - setup
     - +2,238.1 to +2,342.9
     - +2,242.4 to +2,352.3
     - +3.5 to +8.6 / +1.7 to +4.6
   * - ``det_tdata``, ``det_tid``, ``det_tlast``, ``apb_prdata``, ``apb_pslverr``
     - hold
     - +110.2 to +154.0
     - +89.7 to +120.8
     - +7.4 to +16.6 / +3.8 to +9.5
   * - ``det_tvalid``, ``map_tready``, ``apb_pready``
     - hold
     - +296.6, +248.2, +205.1
     - +142.4, +118.2, +117.4
     - +137.6, +113.4, +74.8 / +83.3, +67.8, +37.6

A positive difference means that the Liberty view is optimistic. On the
inputs it is about the input driver and the 5% derates, which the views
leave out and the top adds. On ``det_tvalid``, ``map_tready`` and
``apb_pready`` the hold difference is larger: each of these outputs is driven
by a flop and also forced low by the synchronized reset, and the model keeps
one clock-to-output arc per output, the latest (the reset path). The top
therefore sees their early arrival up to 138 ps later than it is. Their flat
hold slack against the 0 ps budget is +142.4 ps at SS and +68.4 ps at FF.

Shift mode
----------

Read by OpenSTA, the ``shift`` constraints leave the flops behind clock
gates untimed. With ``scan_en`` held at 1 by case analysis, 8,401 of the 8,510
SI pins and 8,337 D pins keep no setup or hold check, and 15,261 endpoints
are unconstrained::

  Warning: There are 15261 unconstrained endpoints.
  FAIL: 15261 unconstrained endpoints
  readback design: FAIL

Without the case analysis on ``scan_en`` every flop is timed. The source
``shift.sdc`` gives the same count on the database, so the hand-off file is a
faithful copy. The sign-off run lists these paths in ``shift`` mode (for
example ``scan_in[0]`` to ``issue_column[34]/SI``, 5.79 ns of slack), so the
difference lies between its timing session and a plain OpenSTA session and
was not traced further. The miss stays in ``make handoff-check``.

Power
-----

The three reports are timed at SS with the LVT SS libraries, the extracted
SS parasitics of the hand-off folder and the activity of 8,000-cycle windows
of the testbench runs ``workload`` (16,000 cells accepted), ``partial``
(5,332 cells, one in three on every lane) and ``idle`` (no cell and no APB
access, clocks running). Every pin is annotated. Totals by group, in mW:

.. list-table::
   :header-rows: 1

   * - Group
     - Full load
     - Partial load
     - Idle
   * - sequential
     - 8.168
     - 3.031
     - 0.384
   * - combinational
     - 8.662
     - 3.321
     - 0.729
   * - clock
     - 4.283
     - 2.039
     - 0.916
   * - standard cells
     - 21.112
     - 8.391
     - 2.029
   * - macros (estimate)
     - 11.473
     - 4.253
     - 0.645
   * - total
     - 32.585
     - 12.644
     - 2.673

Standard cells take 64.8% of the full-load total, 66.4% at partial load and
75.9% at idle. Partial load is 39.7% and idle 9.6% of the full-load
standard-cell power, against the specification's 45% and 15%. The macro
figures rest on the SRAMs' typical-only views and are estimates.

Not checked
-----------

* The shift-mode constraints fail the read-back, as above.
* The Liberty views carry the latest clock-to-output arc only, so hold at the
  top on ``det_tvalid``, ``map_tready`` and ``apb_pready`` is optimistic by up
  to 138 ps when timed from the views.
* The GDS was read for its top cell, outline and layers. It was not compared
  with the LEF pin by pin, and no DRC or LVS was run on the hand-off copy
  beyond the sign-off run on the same file.
* The LEF was read with the technology LEF only, not placed in a top level.
* 160 drivers have no parasitics. None of them has a load (the clock-tree
  dummy loads and ``apb_paddr[1:0]`` among them).
* The views were made from the final database of the earlier run, not from a
  fresh ``make signoff``.
