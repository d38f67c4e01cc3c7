Clock tree and hold repair of release 1.1
=========================================

Release 1.1 keeps release 1.0's placement and clock tree, so the tree and the
hold repair after it were read from release 1.0's databases, rebuilt from
commit 38896ec in an empty build folder (``make floor-final floor-gds`` at
four threads). ``flow/hold_cells.tcl`` counts hold cells and traces each chain
of them to its loads, and ``flow/clock_analysis.tcl`` gives arrivals by gate,
the tree's levels and leaves, and the worst hold endpoints, one corner a
session. Both were read before any flow change for release 1.2.

Hold cells
----------

All hold cells are ``BUFx2`` cells named ``holdN`` by repair. After the tree::

  hold_cells: 3853 cells (280.9 um2) in 2576 chains, 3183 end on scan inputs, 240 on D pins,
    0 on macro inputs, 430 on other logic inputs, 0 on output ports, 0 without load;
    2829 end loads (1945 scan, 252 D, 0 macro, 632 logic, 0 port)

In release 1.0's final database, with the rounds after routing::

  hold_cells: 4788 cells (349.0 um2) in 3019 chains, 3780 end on scan inputs, 242 on D pins,
    0 on macro inputs, 766 on other logic inputs, 0 on output ports, 0 without load;
    3309 end loads (2192 scan, 253 D, 0 macro, 864 logic, 0 port)

A cell is counted once, by the first class that its chain reaches in the
order scan input, D pin, macro, other logic, port. By the clock relation of
launch and capture flop, at SS with the extracted final database:

.. list-table::
   :header-rows: 1

   * - End load
     - Relation
     - Cells
     - Endpoints
     - Nominal skew (ps)
     - Skew seen by hold (ps)
   * - scan input
     - flops behind different gates
     - 3,362
     - 1,825
     - 0.9
     - 46.2
   * - scan input
     - one gate, different leaves
     - 410
     - 359
     - 1.3
     - 50.4
   * - scan input
     - one leaf
     - 5
     - 5
     - 6.3
     - 51.7
   * - scan input
     - start not a flop
     - 3
     - 3
     -
     -
   * - D pin
     - different gates, through logic
     - 204
     - 222
     - 5.2
     - 49.1
   * - D pin
     - start not a flop (ports)
     - 38
     - 31
     -
     -
   * - other logic input
     - not traced
     - 766
     - 864
     -
     -

The nominal skew is the median of capture minus launch arrival, both late.
The hold check sees capture late against launch early, about 50 ps across
links whose nominal difference is about 1 ps, because each flop's branch
below the common trunk is about 300 ps long and takes the 5% derates. So the
scan links between gates cost most of the cells, and ordering the chains by
gate removes them.

Clock arrivals
--------------

Late arrival at SS with the extracted final database: ``clk`` 271.9 to
335.6 ps over 8,079 register sinks, the six SRAM clock pins at 271.9 to
292.7 ps; ``pclk`` 176.1 to 201.6 ps over 447 sinks. The latest ``clk``
gates are the lane 0 queue entries (329 to 336 ps, 62 flops each) and the
two window gates (1,775 flops each, 289 to 334 ps, a spread of 44 to 45 ps
inside one gate). Release 1.1's ECO raised the latest sink to 346.8 ps (run
record "Trunk guard for the ECO routes (experiment)").

Tree
----

``clk`` sinks are 7 to 10 cells from the port and ``pclk`` sinks 6. The tree
builder put 27 delay buffers on the upper levels to hold the short branches
back, and 120 dummy loads at the leaves. The 371 leaves hold a median of 18
flops (at most 40), over a median of 19.2 um; 72 leaves spread over more than
30 um and 10 over more than 45 um, the widest 62.1 um.

Worst hold endpoints
--------------------

At SS the worst functional hold endpoints are scan inputs at 18.7 to 23 ps,
for example ``g_lane[0].u_lane.u_map_skid.port_ready/SI`` launched at
277.1 ps and captured at 302.8 ps. At FF they are D pins fed from the ports
and APB registers at 6.0 to 7.2 ps, for example
``g_lane[0].u_lane.beam[8]/D`` from ``map_tuser[8]``, captured at 208.6 ps.

Release 1.1's final database
----------------------------

Release 1.1's own final database, built in the same folder, adds the ECO
rounds' cells and delay cells. With release 1.2's budget the count fails, as
it must on this database::

  hold_cells: 5181 cells (377.6 um2) in 3275 chains, 4042 end on scan inputs, 247 on D pins,
    0 on macro inputs, 892 on other logic inputs, 0 on output ports, 0 without load;
    3668 end loads (2341 scan, 258 D, 0 macro, 1069 logic, 0 port)
  FAIL hold_cells: 5181 cells, limit 1200
  FAIL hold_cells: 4042 cells end on scan inputs, limit 100

Of these, 3,527 sit on scan links between gates and 502 between leaves of one
gate. Its ``clk`` sinks arrive at 285.1 to 346.8 ps at SS with its extracted
parasitics (the six SRAM clock pins at 285.1 to 303.2 ps), and its ``pclk``
sinks at 170.6 to 206.6 ps. The finish step's reports of the rebuilt databases
give setup of 40.5 and 39.5 ps at SS and hold of 6.8 and 10.3 ps at FF for
releases 1.0 and 1.1. Sign-off was not run on this rebuild.
