Saluda-CFAR integration notes
=============================

Saluda-CFAR is delivered as one flat hard macro for the imaging-radar
processor. This note gives what chip integration needs beside the interface
specification: the outline, pins, clocks, resets, supplies, test and the
views. The block is not signed off yet; figures below come from the placed
and globally routed database of commit 6a55e15.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 118.044 x 186.840 um
   * - core
     - 114.804 x 183.600 um, 1.62 um from the die edge
   * - pin layers
     - M4 on the west and east edges, M5 on the south edge
   * - west edge
     - ``map_`` pins of each lane beside its band (lane 0 at y 111.0 to 113.7 um, lane 1 at y 63.7 to 66.3 um)
   * - east edge
     - ``det_`` pins at y 109.5 to 116.0 um, beside the detection FIFO
   * - south edge
     - ``apb_``, ``clk`` (near the middle), ``pclk``, ``rst_n``, ``presetn``, ``scan_``, ``test_mode``

Signals use M1 to M7 only, so M8 and above are free over the block apart
from the supply straps.

Clocks and resets
-----------------

``clk`` (1.0 GHz) and ``pclk`` (200 MHz) are asynchronous to each other and
need no phase relation at the boundary. The block's own tree gives ``clk``
an insertion delay of 262.9 to 355.1 ps at SS (164.1 to 230.2 ps at FF) and
``pclk`` 168.9 to 218.8 ps; port timing counts from the mean arrival at the
registers. Port budgets are those of the specification: 450 ps on the map
streams, 400 ps on the detection stream and 2.5 ns each way on APB, each
driven by a buffer of drive 4 and loaded with 4 fF in the block's
constraints.

``rst_n`` and ``presetn`` are asynchronous, asserted low. Each is
synchronized inside its domain, so the top level needs no reset
synchronizer; ``rst_n`` must be held low at power-up together with
``presetn``.

Supplies
--------

VDD and VSS are brought out as M9 straps, 0.4 um wide at a 7.56 um pitch,
plus two extra pairs over the detection FIFO. The top level connects to
them from M9 or above. The block's own static drop estimate at SS (0.63 V,
vectorless cell power, 3 mW for each SRAM macro) is 1.09% on VDD and 1.18%
on VSS, so the top-level grid may use the rest of the 2% per rail.

Test
----

``scan_en`` and ``test_mode`` are held low in functional operation.
With ``test_mode`` high the reset pins drive the resets directly; with
``scan_en`` high every clock gate is open and eight chains shift from
``scan_in`` to ``scan_out``: chains 0 to 6 on ``clk`` (1,151 to 1,152 flops)
and chain 7 on ``pclk`` (441 flops), at 100 MHz. ``scan_out`` is low
whenever ``scan_en`` is low. The six first stages of the clock-domain
synchronizers and the four reset-synchronizer flops are not on any chain.

Hand-off views
--------------

``make gds`` streams the layout into ``build/saluda_cfar/6_final.gds``.
``make views`` writes the other views into ``build/saluda_cfar/views/``
from the final database, which is brought up to date first. Another
database can be given as ``VIEWS_DB``, and is then taken as it is. The views
are written again only when the content of the database, the constraints or
the view scripts changes.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Written by
   * - ``saluda_cfar.lef``
     - every pin, VDD and VSS as their M9 straps, and an obstruction over
       the whole outline on each layer that the block uses (M1 to M9)
     - ``write_abstract_lef -bloat_occupied_layers``
   * - ``saluda_cfar_ss.lib``, ``saluda_cfar_ff.lib``
     - timing model of the functional mode at SS and at FF
     - ``write_timing_model``
   * - ``saluda_cfar.v``
     - final netlist without tap and fill cells
     - ``write_verilog -remove_cells``
   * - ``saluda_cfar_ss.spef``, ``saluda_cfar_ff.spef``
     - parasitics of each corner
     - ``extract_parasitics`` with the platform's rules
   * - ``saluda_cfar_func.sdc``, ``saluda_cfar_shift.sdc``
     - the block's constraints of each mode, as read with the clock tree
       built
     - ``write_sdc``

Each corner is written in an openroad session of its own that loads only
that corner's libraries. With both corners loaded, the fast model would take
the slow corner's clock-to-output delays and hide hold misses at the top.
The session extracts the routed database and writes the corner's SPEF.
Because the kit has one set of extraction rules, both SPEF files carry the
same parasitics.

The timing models are written from the functional constraints with the
clock propagated, but without the input driving cell, because
``write_timing_model`` adds the driver's delay to every arc (30 to 40 ps at
SS). They also leave out the block's 5% derates, since the top applies its
own to these arcs. ``clk`` and ``pclk`` carry the tree's insertion delay as
minimum and maximum clock tree path arcs. Because the functional mode holds
``scan_en`` and ``test_mode`` low, those two inputs have no arcs and
``scan_out`` has no clock-to-output arc. ``apb_paddr[1:0]`` are not used and
have no arcs either. VDD and VSS appear in the Liberty views as input pins
without arcs.

The SDC files keep the drivers, loads and derates. They are written in a
session that holds both corners' parasitics, and each port delay refers to
the register clock pin nearest the mean clock arrival at both corners. That
pin lies inside the block, and the files therefore apply to the block's own
netlist and parasitics.

The views of the final database (RTL of commit cbd8035, flow of commit
b7bb9a7) were written from extracted parasitics and read back as follows.

.. list-table::
   :header-rows: 1

   * - Item
     - SS
     - FF
   * - pins of the Liberty view (the netlist's 230 ports, VDD and VSS)
     - 232
     - 232
   * - clock to output, 104 outputs, over the tables' loads and slews
     - 453 to 828 ps
     - 255 to 463 ps
   * - ``clk`` insertion delay, rising edge
     - 233.1 to 305.2 ps
     - 155.5 to 213.2 ps

Every clock-to-output and clock tree table is larger at SS than at FF, and
every setup and hold window is wider. The insertion delays are lower than
those of the sign-off check because the views leave out the input driver and
the derates. The LEF has the same 232 pins and the die's size (118.044 x
186.84 um). ``scan_en``, ``test_mode`` and ``apb_paddr[1:0]`` have no arcs
and ``scan_out`` no clock-to-output arc, as stated above. Every figure that
rests on the two SRAM macros uses their typical-only views and is an
estimate. Nothing beyond this reading checks the views.
