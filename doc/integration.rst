Saluda-CFAR integration notes
=============================

Saluda-CFAR is delivered as one flat hard macro for the imaging-radar
processor. These notes give chip integration the outline, pins, clocks,
resets, supplies, scan and views of the block. The interface specification
gives the function at the ports. The delivered releases are 1.0.1 and
1.1.1, which share release 1.0's outline, pins and LEF. Every figure below
comes from their final databases as built by one ``make signoff RELEASE=1``
from an empty build folder on a clean checkout of commit 1eaaff6, and from
the hand-off views written from those databases by ``make handoff-check``
and ``make floor-handoff-check`` (run record "Release run of releases 1.0.1
and 1.1.1"), unless a row names another source. Where the two releases
differ, both figures are given.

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

   * - Release
     - Clock
     - SS
     - FF
   * - 1.0.1
     - ``clk``
     - 235.2 to 333.3 ps (skew 98.1 ps)
     - 154.4 to 221.4 ps (skew 67.0 ps)
   * - 1.0.1
     - ``pclk``
     - 151.6 to 201.0 ps (skew 49.4 ps)
     - 94.1 to 128.0 ps (skew 33.9 ps)
   * - 1.1.1
     - ``clk``
     - 244.3 to 344.1 ps (skew 99.8 ps)
     - 161.7 to 228.9 ps (skew 67.2 ps)
   * - 1.1.1
     - ``pclk``
     - 139.7 to 205.3 ps (skew 65.6 ps)
     - 87.8 to 130.8 ps (skew 43.1 ps)

Port timing counts from the register clock pin nearest the mean arrival of
the clock at the port registers. Sign-off reads that mean at SS as 282.2 ps
on ``clk`` and 175.9 ps on ``pclk`` in release 1.0.1, and 292.5 ps and
178.7 ps in release 1.1.1; the hand-off ``func`` constraints name the
pin. The top must give each port the budget of the interface
specification, counted from that point: 450 ps each way on the map streams, 400 ps each way on the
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
shapes on M9 and the power of the ``workload`` run, and what that leaves the
top-level grid within 2% a rail:

.. list-table::
   :header-rows: 1

   * - Release
     - Power
     - VDD drop, worst at
     - VSS drop, worst at
     - Left to the top, VDD / VSS
   * - 1.0.1
     - 47.7 mW
     - 1.25%, a lane-0 line-buffer SRAM
     - 1.54%, a hold buffer at the west edge (2.1, 112.9 um)
     - 0.75% / 0.46%
   * - 1.1.1
     - 47.8 mW
     - 1.25%, the same SRAM
     - 1.54%, the same hold buffer
     - 0.75% / 0.46%

Power at the ports for the three loads of the specification, at SS with
testbench activity:

.. list-table::
   :header-rows: 1

   * - Release
     - Load
     - Standard cells
     - SRAMs (estimate)
     - Total
   * - 1.0.1
     - full (``workload``)
     - 21.542 mW
     - 11.473 mW
     - 33.016 mW
   * - 1.0.1
     - partial (one valid cell in three)
     - 8.557 mW
     - 4.253 mW
     - 12.810 mW
   * - 1.0.1
     - idle (clocks running, no traffic)
     - 2.064 mW
     - 0.645 mW
     - 2.708 mW
   * - 1.1.1
     - full
     - 21.646 mW
     - 11.473 mW
     - 33.119 mW
   * - 1.1.1
     - partial
     - 8.602 mW
     - 4.253 mW
     - 12.855 mW
   * - 1.1.1
     - idle
     - 2.082 mW
     - 0.645 mW
     - 2.726 mW

The SRAM figures rest on the macros' typical-only views and are estimates.

Scan
----

``scan_en`` and ``test_mode`` are held low in functional operation. With
``test_mode`` high the reset pins drive the resets directly. With ``scan_en``
high every clock gate is open and eight chains shift from ``scan_in`` to
``scan_out`` at 100 MHz.

.. list-table::
   :header-rows: 1

   * - Release
     - Chains
     - Clock
     - Flops
     - Output
   * - 1.0.1
     - 0 and 3
     - ``clk``
     - 1,152 each
     - true
   * - 1.0.1
     - 1, 2, 4, 5 and 6
     - ``clk``
     - 1,153 each
     - inverted
   * - 1.0.1
     - 7
     - ``pclk``
     - 442
     - true
   * - 1.1.1
     - 0 to 5
     - ``clk``
     - 1,160 each
     - true
   * - 1.1.1
     - 6
     - ``clk``
     - 1,157
     - inverted
   * - 1.1.1
     - 7
     - ``pclk``
     - 458
     - true

``scan_out`` is low whenever ``scan_en`` is low. In both releases the six
first stages of the clock-domain synchronizers and the five
reset-synchronizer flops are on no chain. Every chain shifted its length
through each release's final netlist (``make scan-shift``).

The hand-off ``shift`` constraints leave ``scan_en`` free rather than held at
1, because OpenSTA passes no clock through a clock gate whose test enable is
held at 1 and would leave every gated flop untimed. They give ``scan_en`` the
chain inputs' 4 ns budget in both domains and ask the top to hold it at least
20 ps past the edge at the mean arrival. Sign-off times shift with
``scan_en`` held at 1 and does not time ``scan_en`` itself.

Views
-----

``make handoff`` builds every view of release 1.0.1 from its final database
into ``build/saluda_cfar/handoff/``, and ``make floor-handoff`` those of
release 1.1.1 into ``build/floor/handoff/``, after building the database
itself when it is out of date. ``make handoff-check`` and ``make
floor-handoff-check`` then read each one back. The LEF and the two Liberty
files are also committed, release 1.0.1's under ``views/`` and release
1.1.1's under ``views/1.1``, and every sign-off run holds them equal to the
ones just built.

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
timing type and edges. The widest spread is on ``map_tready[0]``: 208.0 ps
at SS and 126.1 ps at FF in release 1.0.1, 211.5 ps and 128.3 ps in
release 1.1.1. No Liberty reader other than OpenSTA's was tried.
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
     - every output's earliest and latest clock-to-output and every input's setup and hold slack within 0.5 ps (release 1.0.1) and 0.9 ps (release 1.1.1) of flat timing, in both readings (below)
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
The views come within 0.5 ps (release 1.0.1) and 0.9 ps (release 1.1.1)
of flat timing. What remains on the outputs is the wire between each output
buffer and its pin, which the model's tables do not count, so the Liberty
arrivals come out slightly early. The 2 ps tolerance covers that and the
rounding of the tables, and lies well below the errors that the check was
seen to catch: with release 1.0's views before the earliest arcs, output
hold read up to 206.7 ps (SS) and 123.3 ps (FF) better than flat (run
record "Hand-off views with earliest arcs").

The tables below give, for each release, the range over the bits and both
edges, in ps. OpenSTA and OpenROAD gave the same figures.

Release 1.0.1 (flat slack +84.6 ps setup and +14.7 ps hold at SS, +6.5 ps
hold at FF):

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
     - 375.4 to 410.6
     - 375.6 to 410.9
     - 393.9 to 433.0
     - 394.1 to 433.3
   * - ``det_tid``
     - SS
     - 411.1 to 413.9
     - 411.4 to 414.2
     - 432.3 to 435.9
     - 432.6 to 436.2
   * - ``det_tlast``
     - SS
     - 389.1 to 392.4
     - 389.4 to 392.7
     - 410.7 to 414.1
     - 411.0 to 414.5
   * - ``det_tvalid``
     - SS
     - 421.0 to 429.0
     - 421.3 to 429.2
     - 606.1 to 619.7
     - 606.5 to 620.1
   * - ``map_tready``
     - SS
     - 383.8 to 443.5
     - 383.9 to 443.8
     - 579.2 to 595.6
     - 579.4 to 595.9
   * - ``apb_prdata``
     - SS
     - 254.9 to 322.2
     - 255.2 to 322.5
     - 264.2 to 330.5
     - 264.4 to 330.9
   * - ``apb_pready``
     - SS
     - 275.1 to 281.1
     - 275.3 to 281.2
     - 293.6 to 302.8
     - 293.9 to 303.1
   * - ``apb_pslverr``
     - SS
     - 261.9 to 263.8
     - 262.3 to 264.2
     - 271.1 to 273.1
     - 271.5 to 273.5
   * - ``det_tdata``
     - FF
     - 232.4 to 252.9
     - 232.7 to 253.2
     - 243.3 to 265.6
     - 243.6 to 265.9
   * - ``det_tid``
     - FF
     - 251.3 to 253.4
     - 251.6 to 253.7
     - 263.5 to 265.8
     - 263.8 to 266.1
   * - ``det_tlast``
     - FF
     - 242.3 to 242.6
     - 242.6 to 242.9
     - 254.8 to 255.0
     - 255.2 to 255.3
   * - ``det_tvalid``
     - FF
     - 253.4 to 259.3
     - 253.7 to 259.6
     - 367.4 to 374.2
     - 367.8 to 374.6
   * - ``map_tready``
     - FF
     - 232.4 to 266.8
     - 232.7 to 267.2
     - 351.0 to 358.6
     - 351.4 to 358.8
   * - ``apb_prdata``
     - FF
     - 150.1 to 183.0
     - 150.3 to 183.4
     - 155.1 to 187.5
     - 155.3 to 187.9
   * - ``apb_pready``
     - FF
     - 161.8 to 163.1
     - 162.1 to 163.3
     - 169.0 to 174.4
     - 169.3 to 174.7
   * - ``apb_pslverr``
     - FF
     - 152.6 to 152.7
     - 153.0 to 153.1
     - 157.8 to 157.9
     - 158.1 to 158.3

Release 1.1.1 (flat slack +82.2 ps setup and +23.4 ps hold at SS, +10.2 ps
hold at FF):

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
     - 385.5 to 420.6
     - 385.7 to 420.9
     - 404.1 to 443.1
     - 404.3 to 443.4
   * - ``det_tid``
     - SS
     - 421.2 to 423.9
     - 421.5 to 424.2
     - 442.4 to 445.9
     - 442.7 to 446.2
   * - ``det_tlast``
     - SS
     - 399.1 to 402.4
     - 399.4 to 402.7
     - 420.7 to 424.2
     - 421.1 to 424.6
   * - ``det_tvalid``
     - SS
     - 431.0 to 439.0
     - 431.3 to 439.3
     - 610.1 to 623.7
     - 610.4 to 624.1
   * - ``map_tready``
     - SS
     - 383.8 to 443.6
     - 383.9 to 443.8
     - 582.6 to 599.2
     - 582.8 to 599.5
   * - ``apb_prdata``
     - SS
     - 263.3 to 341.8
     - 263.7 to 342.2
     - 272.2 to 351.1
     - 272.6 to 351.5
   * - ``apb_pready``
     - SS
     - 280.7 to 287.0
     - 280.9 to 287.2
     - 301.9 to 311.5
     - 302.2 to 311.8
   * - ``apb_pslverr``
     - SS
     - 268.5 to 270.4
     - 268.9 to 270.8
     - 277.6 to 279.4
     - 278.0 to 279.8
   * - ``det_tdata``
     - FF
     - 240.2 to 260.6
     - 240.4 to 260.9
     - 251.1 to 273.3
     - 251.3 to 273.6
   * - ``det_tid``
     - FF
     - 259.0 to 261.1
     - 259.3 to 261.4
     - 271.2 to 273.5
     - 271.5 to 273.8
   * - ``det_tlast``
     - FF
     - 249.9 to 250.2
     - 250.3 to 250.6
     - 262.5 to 262.7
     - 262.8 to 263.0
   * - ``det_tvalid``
     - FF
     - 261.1 to 267.0
     - 261.4 to 267.3
     - 370.0 to 376.9
     - 370.3 to 377.3
   * - ``map_tready``
     - FF
     - 232.5 to 266.9
     - 232.7 to 267.2
     - 353.2 to 360.8
     - 353.5 to 361.0
   * - ``apb_prdata``
     - FF
     - 155.0 to 191.3
     - 155.5 to 191.8
     - 159.8 to 196.0
     - 160.3 to 196.4
   * - ``apb_pready``
     - FF
     - 165.1 to 166.5
     - 165.4 to 166.7
     - 173.6 to 179.3
     - 173.9 to 179.6
   * - ``apb_pslverr``
     - FF
     - 156.3 to 156.5
     - 156.7 to 156.9
     - 161.4 to 161.7
     - 161.8 to 162.0

In release 1.0.1, over all outputs and edges, the Liberty earliest arrival
is 0.1 to 0.5 ps earlier than flat (hold) and the Liberty latest at most
0.5 ps earlier (setup); in release 1.1.1 both are 0.1 to 0.9 ps earlier.
The setup and hold slacks of the 110 inputs with paths agree with flat
timing within 0.01 ps at both corners in both releases, but for the hold
slack of ``apb_paddr[4]`` at FF in release 1.1.1, which the view gives
0.2 ps lower than flat timing. ``rst_n`` and ``presetn``, which the constraints bound by a
maximum delay instead of an input delay, are not compared, and ``scan_out``
has no paths in the functional mode. The figures of every bit are written
to ``readback/compare_liberty_sta_ss.txt`` in each release's hand-off folder,
and to the files of the same name for ``openroad`` and ``ff``.

Known limits
------------

* The Liberty arcs and constraints are taken with an ideal edge at every
  input pin, the clocks' included, so the transition of the top's driver
  does not slow the block's own paths in the model. With a BUFx4 on every
  input, as the block's constraints assume, flat timing read the latest
  clock-to-output up to 6.9 ps (SS) and 3.2 ps (FF) later than the views,
  and input hold up to 3.2 ps (SS) and 1.4 ps (FF) worse. These figures
  were measured once, on release 1.0's views (run record "Hand-off views
  with earliest arcs"), and not on those of releases 1.0.1 and 1.1.1. A top
  timed from the views should keep that margin at these ports.
* The read-back's port budgets from the Liberty views count from the middle
  of the model's clock insertion range, since the model gives no mean
  arrival, and leave out the input driver and the derates. Their slacks are
  therefore not those of flat timing, which the comparison above covers.
* The SRAM macros have typical-only views. Their timing is derated by 10%
  either way, and their power is an estimate.
* The block holds two lanes, so a 50 ms frame carries about 340 beam maps.
