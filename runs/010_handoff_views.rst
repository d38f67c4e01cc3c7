Hand-off views
==============

``make handoff`` wrote the hand-off folder from the final database of the
clean sign-off run (record "Clean sign-off run"; the database that the flow
of commit 6d665ba builds), and ``make handoff-check`` read every view back.
Both ran again in the release run's checkout of commit fe5398e.
The views were first written from the database of run 008, which showed the
two faults below; both are fixed in the view scripts.

Abstract
--------

``write_abstract_lef -bloat_occupied_layers`` puts one rectangle over the
outline on every layer that holds a shape. The first abstract therefore
obstructed M8, M9 and the two threshold-voltage implant layers, and the VDD
and VSS pins lay under an M9 obstruction::

  FAIL: obstruction on M9, the supply pin layer
  FAIL: obstruction on LVTN, which is not a routing layer
  FAIL: obstruction on LVTP, which is not a routing layer

The abstract step now keeps the pins as written and replaces the
obstructions: the outline on M1 to M7, and above them only the supply shapes
that are not pins (the via pads under each M9 strap, merged into one
rectangle a strap, and the M8 straps over the SRAMs).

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
     - VDD and VSS pins only (51 shapes each)
   * - LVTN, LVTP
     - outline
     - none

Shift constraints
-----------------

Read by OpenSTA, the ``shift`` constraints as the flow writes them left the
flops behind clock gates untimed, because OpenSTA passes no clock through a
clock gate whose test enable is held at 1::

  Warning: There are 15261 unconstrained endpoints.
  FAIL: 15261 unconstrained endpoints

With ``scan_en`` free, 8,552 endpoints stayed unconstrained (the SE pins,
since ``scan_en`` had no budget). With the chain inputs' budget in both
domains ``scan_en`` missed hold by 14.7 ps at SS and 16.3 ps at FF, because
sign-off holds it at 1 and never times it, so no repair ever saw it. The
hand-off ``shift`` view now leaves ``scan_en`` free, gives it a 4 ns setup
budget and asks the top to hold it 20 ps past the edge at the mean arrival.
Sign-off's own ``shift`` mode is unchanged.

Read-back of the final views
----------------------------

.. list-table::
   :header-rows: 1

   * - View
     - Read by
     - Result
   * - ``saluda_cfar.lef``
     - OpenROAD with the kit's technology LEF
     - class BLOCK, 118.044 x 186.840 um, 232 pins (230 ports, VDD and VSS with 51 shapes each on M9), each signal pin on its floorplan edge (M4 west and east, M5 south)
   * - ``saluda_cfar_ss.lib``, ``saluda_cfar_ff.lib``
     - OpenSTA, the block as one cell of a top netlist
     - 232 pins linked; ``clk`` insertion 233.1 to 305.2 ps (SS) and 155.5 to 213.2 ps (FF); every port group meets its budget at both corners
   * - netlist, SPEF, ``func`` constraints
     - OpenSTA with the kit's libraries
     - every driver with a load annotated; setup +40.5 ps (SS) and +270.8 ps (FF), hold +12.1 ps (SS) and +6.8 ps (FF)
   * - netlist, SPEF, ``shift`` constraints
     - OpenSTA with the kit's libraries
     - every endpoint constrained; setup +216.1 ps (SS), hold +5.3 ps (SS) and +3.7 ps (FF), both on ``scan_en`` against its 20 ps
   * - ``saluda_cfar.gds``
     - KLayout
     - top cell ``saluda_cfar`` alone, 104 cells, 118.044 x 186.840 um, 41 layers; ``fakeram_256x64`` and ``fakeregfile_64x64`` without layout

Neither SDC file names a path of the build machine. The LEF and both Liberty
files were byte-identical over two runs on the same database, and ``make
views-commit`` copied them into ``views/``. Against the committed views of
run 008 the LEF was unchanged and the Liberty files differed in the block
area and a few table values, from the ECO's second round. Each read-back was
seen to fail on a bad input: a missing file, the old LEF, a Liberty file
with every setup arc 1 ns later, a SPEF with one net dropped, an SDC with an
absolute ``source`` path, and the kit's cell GDS.

Liberty against sign-off
------------------------

This comparison was made on the views of the run-008 database, before the
ECO's second round rerouted 16 nets, and was not repeated on the final views.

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

Power
-----

The reports are timed at SS with the LVT SS libraries, the extracted SS
parasitics of the hand-off folder and 8,000-cycle windows of the testbench
runs ``workload`` (16,000 cells accepted), ``partial`` (5,332 cells, one in
three on every lane) and ``idle`` (no cell and no APB access, clocks
running). Every pin is annotated::

  run         total mW   macro mW   cells mW     seq mW    comb mW   clock mW annotated
  workload     32.5860    11.4733    21.1127     8.1678     8.6623     4.2829    100.0%
  partial      12.6443     4.2530     8.3913     3.0312     3.3210     2.0391    100.0%
  idle          2.6732     0.6445     2.0287     0.3837     0.7289     0.9159    100.0%

  partial     39.7% of full load, limit 45.0%  PASS
  idle         9.6% of full load, limit 15.0%  PASS

Standard cells take 64.8% of the full-load total. The ratios count standard
cells only. The macro figures rest on the SRAMs' typical-only views and are
estimates.

Not checked
-----------

* The Liberty views keep the latest clock-to-output arc only, so hold at the
  top on ``det_tvalid``, ``map_tready`` and ``apb_pready`` is optimistic by up
  to 138 ps when timed from the views (table above).
* The GDS was not compared with the LEF pin by pin, and no check beyond the
  sign-off run of the same database ran on the hand-off copy.
* The LEF was read with the technology LEF only, not placed in a top level.
* 160 drivers have no parasitics, none of them with a load (tie cells, clock
  dummy loads and ``apb_paddr[1:0]`` among them).
