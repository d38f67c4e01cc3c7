Saluda-CFAR integration notes
=============================

Saluda-CFAR is delivered as one flat hard macro for the imaging-radar
processor. These notes give chip integration the outline, pins, clocks,
resets, supplies, scan and views of the block. The interface specification
gives the function at the ports. Every figure below comes from the final
database of the clean sign-off run, built by one ``make signoff`` from an
empty build folder (run record "Clean sign-off run"), and from the hand-off
views written from that database (run record "Hand-off views"), unless a row
names another source.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 118.044 x 186.840 um (22,055 um2)
   * - core
     - 114.804 x 183.600 um, 1.62 um inside the die on every side
   * - signal layers
     - M1 to M7; pins on M4 (west and east edges) and M5 (south edge)
   * - supply layers
     - M8 straps over the SRAMs and via pads under the M9 straps; VDD and VSS pins on M9
   * - LEF obstructions
     - the whole outline on M1 to M7; on M8 only the supply shapes named above

Pins sit on their edge at these positions (y for the west and east edges, x
for the south edge, in um from the die's lower left corner):

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge, layer
     - Position (um)
   * - ``map_*`` of lane 0
     - west, M4
     - y 110.976 to 113.688
   * - ``map_*`` of lane 1
     - west, M4
     - y 63.648 to 66.360
   * - ``det_*``
     - east, M4
     - y 109.440 to 115.992
   * - ``apb_*``
     - south, M5
     - x 54.912 to 63.288 (``apb_paddr[1:0]``, which are not used, at x 13.152 and 13.248)
   * - ``clk``, ``pclk``
     - south, M5
     - x 58.992 and 58.272
   * - ``rst_n``, ``presetn``
     - south, M5
     - x 60.960 and 59.808
   * - ``scan_in``, ``scan_out``
     - south, M5
     - x 13.344 to 14.040 and x 54.816 to 63.384
   * - ``scan_en``, ``test_mode``
     - south, M5
     - x 55.776 and 54.720

The full list with every pin's rectangle is written by ``make
handoff-check`` into ``build/saluda_cfar/handoff/readback/lef_pins.txt``.

Clocks
------

``clk`` (1.0 GHz) and ``pclk`` (200 MHz) are asynchronous to each other and
need no phase relation at the boundary. The block has its own clock trees,
with the root buffer of each beside its pin. Insertion delays to the register
clock pins and the SRAM clock pins, extracted (``make check_clock``):

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - FF
   * - ``clk``
     - 232.6 to 335.6 ps (skew 103.1 ps)
     - 153.5 to 231.4 ps (skew 77.9 ps)
   * - ``pclk``
     - 153.2 to 201.6 ps (skew 48.5 ps)
     - 95.2 to 129.1 ps (skew 34.0 ps)

Port timing counts from the register clock pin nearest the mean arrival of
the clock (``clk`` at about 286 ps and ``pclk`` at about 177 ps at SS). The
top must give each port the budget of the interface specification, counted
from that point: 450 ps each way on the map streams, 400 ps each way on the
detection stream and 2.5 ns each way on APB, with hold met at 0 ps. The
block's constraints drive every input with a BUFx4 and load every output with
4 fF, and these budgets are met with those drivers and loads at SS and FF with
5% derates. The scan ports have 40% of the clock period each way.

Resets
------

``rst_n`` and ``presetn`` are asserted low, asynchronously, and released
synchronously inside the block, so the top needs no reset synchronizer. The
``clk`` domain leaves reset 34 ``clk`` cycles after ``rst_n`` rises, and the
register file two ``pclk`` edges after ``presetn`` rises. A reset that falls
close to a ``clk`` edge can let the master see a transfer complete that the
block drops. ``make reset-window`` measures the delay from ``rst_n`` to
``map_tready`` and ``det_tvalid`` on a final database with its extracted
parasitics, and the clock arrival at the flops that drive those ports, and
``make signoff`` fails when the window opens more than 120 ps (SS) or 45 ps
(FF) before the edge at the ``clk`` pin. The figures of each release's final
database, both signed off (run record "Reset assertion sign-off"):

.. list-table::
   :header-rows: 1

   * - Release
     - Corner
     - ``rst_n`` to port (ps)
     - ``clk`` at port flops (ps)
     - Window opens before the edge (ps)
   * - 1.0.1
     - SS
     - 280.4 to 380.6
     - 263.4 to 315.9
     - 117.2 (``det_tvalid``)
   * - 1.0.1
     - FF
     - 154.7 to 210.8
     - 170.0 to 204.7
     - 39.5 (``det_tvalid``)
   * - 1.1.1
     - SS
     - 282.1 to 383.2
     - 265.0 to 319.4
     - 110.2 (``det_tvalid``)
   * - 1.1.1
     - FF
     - 155.5 to 212.2
     - 170.1 to 207.8
     - 33.6 (``det_tvalid``)

The order in which the two resets are released decides what a
configuration write held open through both resets does. The interface
specification gives both outcomes.

Supplies
--------

VDD and VSS are brought out on M9, 17 straps a net, 0.4 um wide and the full
height of the die: VDD at x = 3.31 + 7.56k um up to 109.15 um plus 111.04 and
111.985 um, VSS at x = 7.09 + 7.56k um up to 112.93 um plus 108.205 and
114.82 um. The top connects to them from M9 or above. Signal routing of the
top may cross the block on M8 only away from the via pads and the straps
over the SRAMs, which the LEF obstructs.

Sign-off's static drop at SS, with each net fed ideally over its 51 pin
shapes on M9 and the power of the ``workload`` run (47.4 mW), is 1.26% on
VDD and 1.19% on VSS, worst at the lane-0 SRAMs. The top-level grid may therefore take up to
0.74% on VDD and 0.81% on VSS to stay within 2% a rail. Power at the ports
for the three loads of the specification, at SS with testbench activity:

.. list-table::
   :header-rows: 1

   * - Load
     - Standard cells
     - SRAMs (estimate)
     - Total
   * - full (``workload``)
     - 21.113 mW
     - 11.473 mW
     - 32.586 mW
   * - partial (one valid cell in three)
     - 8.391 mW
     - 4.253 mW
     - 12.644 mW
   * - idle (clocks running, no traffic)
     - 2.029 mW
     - 0.645 mW
     - 2.673 mW

The SRAM figures rest on the macros' typical-only views and are estimates.

Scan
----

``scan_en`` and ``test_mode`` are held low in functional operation. With
``test_mode`` high the reset pins drive the resets directly. With ``scan_en``
high every clock gate is open and eight chains shift from ``scan_in`` to
``scan_out`` at 100 MHz.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
     - Output
   * - 0 and 3
     - ``clk``
     - 1,152 each
     - true
   * - 1, 2, 4, 5 and 6
     - ``clk``
     - 1,153 each
     - inverted
   * - 7
     - ``pclk``
     - 441
     - inverted

``scan_out`` is low whenever ``scan_en`` is low. The six first stages of the
clock-domain synchronizers and the four reset-synchronizer flops are on no
chain. Every chain shifted its length through the final netlist (``make
scan-shift``).

The hand-off ``shift`` constraints leave ``scan_en`` free rather than held at
1, because OpenSTA passes no clock through a clock gate whose test enable is
held at 1 and would leave every gated flop untimed. They give ``scan_en`` the
chain inputs' 4 ns budget in both domains and ask the top to hold it at least
20 ps past the edge at the mean arrival. Sign-off times shift with
``scan_en`` held at 1 and does not time ``scan_en`` itself.

Views
-----

``make handoff`` builds every view from the final database into
``build/saluda_cfar/handoff/``, after building the database itself when it is
out of date. ``make handoff-check`` then reads each one back. The LEF and the
two Liberty files are also committed under ``views/``, and every sign-off run
holds them equal to the ones just built.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``saluda_cfar.gds``
     - the filled layout, as signed off; the SRAMs are empty cells of the kit's abstract models
   * - ``saluda_cfar.lef``
     - abstract: pins, supply pins on M9, obstructions as above
   * - ``saluda_cfar_ss.lib``, ``saluda_cfar_ff.lib``
     - timing model of the functional mode against ``clk`` and ``pclk``: setup and hold on every input, and on every output the latest clock-to-output arc and the earliest of each edge; each corner written in a session with only its own libraries loaded
   * - ``saluda_cfar.v``
     - final netlist with the five SRAM macros as instances, without tap and fill cells
   * - ``saluda_cfar_ss.spef``, ``saluda_cfar_ff.spef``
     - extracted parasitics
   * - ``saluda_cfar_func.sdc``, ``saluda_cfar_shift.sdc``
     - the block's constraints of each mode, with the clock tree built and no path of the build machine
   * - ``saluda_cfar_power_full.rpt``, ``_partial.rpt``, ``_idle.rpt``
     - power at SS grouped by sequential, combinational, clock and macro, with the ratios in ``saluda_cfar_power_ratios.txt``

The timing models are written by OpenROAD's ``write_timing_model`` without
input drivers, output loads and the block's 5% derates, which the top
applies itself. A driver would add its delay to every arc, the clocks' too,
and an output load would be counted twice, once in the arrival at the pin
and again in the arc's table. ``write_timing_model`` gives each output one
arc, from its latest path. ``make views`` adds two arcs from the earliest
path, one for a rising and one for a falling output, with the same tables
shifted by the spread between the latest and the earliest arrival. OpenSTA
and OpenROAD take the smallest delay over parallel arcs in hold analysis
and the largest in setup analysis. The earliest arcs carry one edge each
because their Liberty reader keeps only one of two arcs with the same pins,
timing type and edges. The widest spread is on ``map_tready[0]``, 194.9 ps
at SS and 117.8 ps at FF. No Liberty reader other than OpenSTA's was tried.
``scan_en`` and ``test_mode`` have no arcs, since the functional mode holds
them low, and ``apb_paddr[1:0]`` are not used.

What was read back
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - View
     - Read by
     - Result
   * - LEF
     - OpenROAD, with the kit's technology LEF
     - class BLOCK, the die's size, 232 pins (230 ports, VDD and VSS), each signal pin on its edge and layer, obstructions as stated
   * - Liberty
     - OpenSTA, and OpenROAD with the LEF, the block as one cell of a small top netlist
     - every pin linked; every port group meets its budget at SS and FF
   * - Liberty against the netlist and SPEF
     - OpenSTA, both sides without input drivers and derates
     - every output's earliest and latest clock-to-output and every input's setup and hold slack within 0.5 ps of flat timing, in both readings (below)
   * - netlist, SPEF and both SDC files
     - OpenSTA with the kit's libraries
     - every driver with a load annotated; every endpoint constrained in both modes; slack as in sign-off
   * - GDS
     - KLayout
     - one top cell, the die's outline, the SRAM cells empty

The GDS was not compared with the LEF pin by pin, the LEF was not placed in a
top level, and no check ran on the hand-off copies beyond this reading and
the sign-off run on the same database.

Liberty against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-check`` times every port twice at each corner: flat, from the
netlist, the SPEF and the ``func`` constraints, and as one cell of a small
top from each reading of the Liberty view. Both sides leave out the input
drivers and the derates and keep the 4 fF on each output. Outputs are
compared by their earliest and latest arrival for each edge, counted from
the clock edge at the block's pin. Inputs are compared by their setup and
hold slack with a zero input delay at their clock pin. The check fails when
the Liberty hold or setup of any port is better than flat by more than 2 ps.
The views come within 0.5 ps of flat timing. What remains is the wire
between each output buffer and its pin, which the model's tables do not
count, so the Liberty arrivals come out slightly early. The 2 ps tolerance
covers that and the rounding of the tables, and lies well below the errors
that the check was seen to catch: with the release 1.0 views, output hold
read up to 206.7 ps (SS) and 123.3 ps (FF) better than flat.

The figures below come from the views of the release 1.0 database rebuilt
by the flow (flat slack +40.5 ps setup and +12.1 ps hold at SS, +6.8 ps
hold at FF, as in the clean run), run record "Hand-off views with earliest
arcs". Each cell gives the range over the bits and both edges, in ps.
OpenSTA and OpenROAD gave the same figures.

.. list-table::
   :header-rows: 1

   * - Output
     - Corner
     - Liberty earliest
     - Flat earliest
     - Liberty latest
     - Flat latest
   * - ``det_tdata``
     - SS
     - 373.7 to 406.6
     - 374.1 to 406.9
     - 392.7 to 427.1
     - 393.0 to 427.5
   * - ``det_tid``
     - SS
     - 400.1 to 409.7
     - 400.4 to 410.0
     - 421.1 to 430.9
     - 421.4 to 431.2
   * - ``det_tlast``
     - SS
     - 385.5 to 388.3
     - 385.8 to 388.6
     - 405.8 to 408.9
     - 406.1 to 409.2
   * - ``det_tvalid``
     - SS
     - 422.9 to 433.7
     - 423.1 to 433.8
     - 563.5 to 575.1
     - 563.8 to 575.4
   * - ``map_tready``
     - SS
     - 397.8 to 415.2
     - 397.7 to 415.4
     - 514.7 to 593.3
     - 515.0 to 593.6
   * - ``apb_prdata``
     - SS
     - 261.6 to 330.0
     - 261.9 to 330.4
     - 271.9 to 338.4
     - 272.1 to 338.8
   * - ``apb_pready``
     - SS
     - 290.8 to 296.2
     - 291.0 to 296.2
     - 366.4 to 383.8
     - 366.8 to 384.2
   * - ``apb_pslverr``
     - SS
     - 267.0 to 269.3
     - 267.2 to 269.5
     - 276.9 to 279.3
     - 277.2 to 279.5
   * - ``det_tdata``
     - FF
     - 232.2 to 250.2
     - 232.6 to 250.5
     - 243.4 to 262.2
     - 243.7 to 262.5
   * - ``det_tid``
     - FF
     - 246.1 to 250.9
     - 246.3 to 251.2
     - 258.1 to 263.0
     - 258.4 to 263.3
   * - ``det_tlast``
     - FF
     - 239.0
     - 239.3
     - 250.8
     - 251.2
   * - ``det_tvalid``
     - FF
     - 257.3 to 263.3
     - 257.5 to 263.4
     - 342.7 to 347.7
     - 342.9 to 347.9
   * - ``map_tready``
     - FF
     - 238.2 to 250.4
     - 238.4 to 250.7
     - 309.0 to 356.0
     - 309.2 to 356.3
   * - ``apb_prdata``
     - FF
     - 153.7 to 186.1
     - 153.9 to 186.5
     - 159.2 to 190.7
     - 159.4 to 191.2
   * - ``apb_pready``
     - FF
     - 166.8 to 171.5
     - 167.2 to 171.8
     - 205.4 to 218.7
     - 205.7 to 219.1
   * - ``apb_pslverr``
     - FF
     - 156.3 to 156.4
     - 156.6
     - 161.8
     - 162.1

Over all outputs and edges, the Liberty earliest arrival is at most 0.01 ps
later than flat (hold) and the Liberty latest at most 0.48 ps earlier
(setup). The setup and hold slacks of the 110 inputs with paths agree with
flat timing within 0.01 ps at both corners. ``rst_n`` and ``presetn``, which
the constraints bound by a maximum delay instead of an input delay, are not
compared, and ``scan_out`` has no paths in the functional mode. The figures
of every bit are written to
``build/saluda_cfar/handoff/readback/compare_liberty_sta_ss.txt`` and the
files of the same name for ``openroad`` and ``ff``.

Known limits
------------

* The Liberty arcs and constraints are taken with an ideal edge at every
  input pin, the clocks' included, so the transition of the top's driver
  does not slow the block's own paths in the model. With a BUFx4 on every
  input, as the block's constraints assume, flat timing reads the latest
  clock-to-output up to 6.9 ps (SS) and 3.2 ps (FF) later than the views,
  and input hold up to 3.2 ps (SS) and 1.4 ps (FF) worse. A top timed from
  the views should keep that margin at these ports.
* The read-back's port budgets from the Liberty views count from the middle
  of the model's clock insertion range, since the model gives no mean
  arrival, and leave out the input driver and the derates. Their slacks are
  therefore not those of flat timing, which the comparison above covers.
* The SRAM macros have typical-only views. Their timing is derated by 10%
  either way, and their power is an estimate.
* The block holds two lanes, so a 50 ms frame carries about 340 beam maps.
