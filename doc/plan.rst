Saluda-CFAR design plan
=======================

Saluda-CFAR is a flat ASAP7 hard macro that runs a two-dimensional
ordered-statistic CFAR detector over ``LANES`` radar beam maps at once (two in the delivered block), one
cell per lane per cycle of a 1.0 GHz clock. Each map is 1,024 range bins by
256 Doppler rows of 16-bit linear power. Detections leave as 64-bit records
on one AXI4-Stream port. The ports, registers and records are specified in
"Saluda-CFAR interface"; this document covers the implementation: pipeline, memories, clocking, floorplan and the budgets that
size them.

The threshold rule is the sorting-weighting CFAR of "Design and
Implementation of A New CFAR Based on Weighted and Statistical Algorithms"
(section 2.1, and the local estimators Z1 and Z2 of section 2.2), widened from
8-bit samples in one dimension to 16-bit samples in two.

Block structure
---------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Copies
     - Clock
   * - lane
     - ``cfar_lane``
     - ``LANES``
     - ``clk``, behind the lane's own gates
   * - ranker and k-th selection
     - ``ranker``, ``kth_select``
     - 3 per lane
     - lane window gates
   * - packer and detection FIFO
     - ``packer``, ``det_fifo``
     - 1
     - ``clk``, gated
   * - register file
     - ``apb_regs``
     - 1
     - ``pclk``, write-enable gates
   * - configuration and status links
     - ``config_link``, ``status_link``
     - 1
     - both
   * - reset synchronizers
     - ``reset_sync``, ``core_reset``
     - 2
     - own domain

Lane pipeline
-------------

A lane advances only when it accepts a cell, or when its sequencer finishes a
map, and never while its output queue is almost full. Every stage holds its
contents while the lane does not advance, so gaps in the input and stalls at
the output change no result.

#. Input. A two-entry skid buffer takes the map stream, so ``map_tready``
   comes from a flop and the 450 ps input budget leaves the pins one flop
   stage.
#. Line buffer. Two single-port 256x64 SRAMs hold the two previous Doppler
   rows, four cells to a word. Their roles rotate each row. Both are read one
   word ahead, and the one holding the older row is overwritten with the four
   incoming cells after its word was read, so each SRAM sees at most one read
   and one write in every four advances.
#. Column former. Cell ``c`` of row ``n`` gives the column of rows ``n - 2``,
   ``n - 1`` and ``n`` at range ``c``, for cells under test in row ``d = n -
   1``. Row 0 is only stored. On the first row under test row -1 repeats row
   0, so nothing stale is read. After the last cell a flush row reads both
   SRAMs and repeats row 255 as row 256.
#. Window. The column stream feeds the leading rankers directly and the
   lagging ranker through an 11-column delay line. The cell under test is the
   middle row at delay 8.
#. Rankers. Each half window has 18 entries (value and 5-bit rank) in six
   column slots kept in arrival order. A slide moves every column down one
   slot, drops the oldest and writes the entering column into the last
   slot; a load fills all six slots with one column. Comparisons of the next
   column against every slot are made one advance ahead, against the slots
   as they will stand once the operation then in flight has taken effect
   (six copies of a loaded column, or the staying slots and the column just
   entered), and registered, so
   the advance that applies the column holds only the 17-input counts, the
   count of leaving entries below each staying one, and the rank addition.
   Keeping arrival order removes the oldest-slot pointer from the rank path
   and lets ties be read from entry positions, at the price of moving all
   288 value bits on every slide. The lagging ranker loads column 0
   and slides from range 4. Two leading rankers alternate by row: one slides
   the held column 1023 for the last eight cells of a row while the other
   prefills the next row with a load of column 3 and five slides.
#. Selection. The entry of rank ``k - 1`` is chosen by a one-hot AND-OR
   multiplexer in a stage of its own, for each half.
#. Threshold. ``T = floor(scale * (alpha * X + beta * Y) / 2^15)`` in nine
   stages: the ordering of X and Y, the weight products in 4-bit slices, two
   stages of partial sums, the 25-bit weighted sum, the scale product in four
   3-bit slices, their combination into two halves, and the final addition
   split at bit 21 with a registered carry. Every product is exact and the
   result is truncated once. No stage arrives later than about 690 ps at SS
   before placement.
#. Decision. ``P > T``, the range window and the Doppler mask bit.
#. Output. Records enter a four-entry queue per lane, each entry behind its
   own clock gate. The lane stalls on the queue's registered almost-full
   flag, so nothing in the packer or FIFO reaches a lane's gate enables
   combinationally.

Map timing
~~~~~~~~~~

A map needs 262,144 advances for its cells, 1,024 for the flush row, 8 for
the last cells under test of row 255 (they slide the held column 1023) and
then the pipeline depth, before its end-of-map record is queued. The packer,
FIFO and output registers add a few cycles. The specification's bound of
263,300 cycles leaves 124 cycles for the pipeline depth and the output path.
From the issue of a column to the queueing of its record the lane takes 13
advances (rankers 2, selection 1, threshold 9, decision 1), and the testbench
measures 263,199 cycles from cell 0 to the end-of-map record at the port.

An early ``map_tlast`` skips the flush row. The 8-advance tail still runs,
and in it a cell under test is reported only when its range is 1016 or above
and column 1023 of its own row arrived. A register next to the held column
records whether that column was loaded and for which row, so a map that ends
at range 1016 to 1022, or in the first row, reports nothing from the tail.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Size (um)
     - Wrapper
   * - line buffers
     - ``fakeram_256x64``
     - 2 per lane
     - 16.72 x 42.0
     - ``sram_1p_256x64``
   * - detection FIFO
     - ``fakeregfile_64x64``
     - 1
     - 8.36 x 28.0
     - ``sram_2p_64x64``

Both macros have typical timing views only, so every figure that rests on
them is an estimate, and timing derates them by 10%. The project has its own
simulation model of each macro (``tb/macros``): a write replaces the word,
and the read port is unknown after any edge without a read. Each wrapper
therefore registers read data on the edge after the read.

The FIFO is 64 records deep. The two lanes can make two records per cycle
when every cell is a detection, against one leaving, so the FIFO then fills
and the lanes stall on their queues; at ordinary detection rates it stays
nearly empty.

Clocks, gating and scan
-----------------------

``clk`` enters at the middle of the south edge. The root buffer stands at
the pin, and a buffered trunk on M5 to M7 carries the clock up the lane bands, and inside each band
it feeds the lane's clock gates (``clock_gate``, an ``ICGx2`` cell with its
test pin on ``scan_en``): the lane configuration copy, the line-buffer side,
the window side, each leading ranker, and the output queue's entries,
pointers and counters. The packer and FIFO and the core configuration
copy have gates of their own. Every gate enable is ORed with its domain's
synchronized reset, because ASAP7 scan flops have no reset pin and a reset
must reach flops behind a closed gate. At idle every lane gate is closed. Only
the skid buffers, the synchronizers, the sequencers and small control stay on
the free-running clock, so more than 90% of the flops are gated.

``pclk`` is not gated at its root. The register flops sit behind
write-enable gates.

Insertion delay is at most 350 ps on both clocks, counting the gates. The
far lane's flops and SRAM clock pins are budgeted at 320 ps. Leaf clusters
hold at most 30 flops within 30 um. With clusters of 40 within 45 um, the
netlist with the registered reset left small clusters of scattered registers
whose leaves hung 50 to 65 um from their branch, and the window schedule's
registers were clocked 100 ps after the rankers that they feed: setup after
the tree read -29.9 ps at SS, against +36.6 ps with the smaller clusters
(run record "Reset assertion"). The tree step and global routing repair
setup with a 60 ps margin, since their estimates read about 15 ps above the
extracted slack. The SRAM
clock pins are sinks of the lane trees: each is taken off its net while the
tree is built, so that the builder does not give the macros a tree of their
own, and then gets a copy of the buffer one level above the leaf buffer of
the nearest register on the SRAM's own clock net, placed at the pin. The walk
up the tree never passes a clock gate. Every leaf buffer is placed at the
middle of its registers, and a leaf whose registers spread over more than
50 um is split in two, because branch points that fall on an SRAM are
otherwise legalized to its far edge. Clock nets route on M4 to M7, and the
trunk nets take a double-width rule on M6 and M7 (the technology allows wide
wires on M4 and M5 only as plain rectangles).

Full scan is inserted by the flow after synthesis: every flop except those of
the reset synchronizers is swapped for a scan flop, and eight chains are
stitched by location after global placement, chains 0 to 6 on ``clk`` and
chain 7 on ``pclk``. No chain crosses a clock domain or ends on a
synchronizer's first stage. The ``shift`` mode times both clocks at 10 ns.

Resets
------

Both reset pins are asynchronous, and each goes to a synchronizer
(``reset_sync``) of two flops with an asynchronous clear in its own domain,
which releases two edges after the pin rises. Its cleared second stage is the
port term: it forces ``map_tready``, ``det_tvalid`` and ``apb_pready`` low as
soon as the pin falls, before the next edge, so no port accepts a transfer
while the logic behind it is in reset. The flops that drive those outputs
(the skid buffers' ready, the FIFO's head valid and the register file's
response) reset with the logic, so each port stays closed until its logic
leaves reset. Apart from the ``clk`` stretch register, which registers it,
nothing else takes the port term, because its assertion is launched by the
pin and no timing check covers it.

The logic takes its reset from a flop without a clear, so the assertion
reaches every data input and clock-gate enable on an edge of its own clock
and is timed like any other path:

.. list-table::
   :header-rows: 1

   * - Domain
     - Register
     - Logic in reset
   * - ``clk``
     - the stretch register of ``core_reset``, which samples the port term
       and holds the reset 32 cycles past the synchronizer
     - from the second edge after ``rst_n`` falls (the third when the fall
       lands in the setup window of the first) to the 34th edge after it
       rises
   * - ``pclk``
     - the second stage of a second chain in ``reset_sync``, whose first
       stage presets (so that synthesis keeps the two chains apart)
     - from the second edge after ``presetn`` falls (or the third, as on
       ``clk``) to the second edge after it rises, with the port term

The skid buffers count a transfer, and the FIFO its pop, from their own flops
and the ready input, never from the port term. A cell or record that they
take while the port is already closed is cleared by the reset one or two
cycles later, which the interface allows, since the records in flight are
lost. The two ``pclk`` chains can release one edge apart when ``presetn``
rises in the recovery window of an edge, and ``apb_pready`` stays low in
between, because the response flop is held in reset until the register file
leaves it. On the
``pclk`` side, a transfer whose request rises at the first edge after
``presetn`` falls completes: the core copies the registers within four
``clk`` periods of that edge (one for the bounded crossing and three through
the synchronizer), before the register file resets at the next ``pclk`` edge,
5 ns later. After ``presetn`` alone the core therefore keeps its previous
configuration or takes, whole, the one being transferred.

``flow/reset_paths.tcl`` holds the netlist to this. With the clear and preset
arcs enabled, it traces every path from each reset pin, and fails when one
ends anywhere but at a flop of that pin's reset module or a handshake output
of its domain, or when a handshake output or the logic's reset register is
not reached. It runs on the synthesized netlist of both releases in
CI and on the final databases in ``make signoff``.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Region
     - Place
   * - lanes 0 and 1
     - horizontal bands from north to south, 74.79 um high
   * - line-buffer SRAMs
     - west end of their band, pins facing east (MY), with a channel of at least 4 um between the pair
   * - input skid buffers
     - the strip of each band beside the SRAMs
   * - rankers, threshold
     - middle of each band, leading rankers nearest the SRAMs
   * - packer, FIFO macro
     - east strip at mid height, beside the ``det_`` pins
   * - register file, configuration copy, synchronizers
     - south strip, beside the ``apb_`` pins
   * - pins
     - ``map_`` on the west edge beside their band; ``det_`` on the east edge; ``apb_``, clocks, resets and test on the south edge

Signals route on M1 to M7. Power uses M1 and M2 followpins and M9 straps
joined by via stacks of one cut column, with M8 straps over the macros, and
nothing on M3 to M7 but the stacks. The single column keeps each stack's M3
pad 0.018 um across and the pads above it at their layer's minimum width, so
that signal wires pass between the stacks. M8 runs parallel to the M2 rails, so an M8 strap across the
rows would block the other net's stacks; over the macros there are no rails.
The SRAM supply pins on M4 are reached by stacks from the straps. Static drop
is held to 2% per rail at the SS corner, counting 3 mW per SRAM macro.

Sizes
~~~~~

The core is sized from the synthesized standard-cell area after the scan
swap (8,339 um2 at commit cbd8035) and the macros (four line buffers of
16.72 x 42.0 um and the FIFO of 8.36 x 28.0 um, 3,043 um2) at 54%
utilization: 21,078 um2. At a height of 1.6 times the width, on the 0.054 um
site and 0.27 um row grid, this gives a core of 114.804 x 183.600 um (2,126
sites by 680 rows) and a die of 118.044 x 186.840 um with a 1.62 um margin
for the pins. A south strip of 34.02 um (126 rows) holds the register file
and the synchronizers, and each of the two lane bands is 74.79 um (277 rows)
high, enough for a 42 um SRAM pair and a strip of
rows beside it. The two SRAMs of a band sit 4.02 um apart.

Lane count
~~~~~~~~~~

Three lanes are planned and two to four are acceptable after trial
synthesis, with about 170 beam maps per lane in a frame. The first synthesis
gave 84,458 cells at three lanes and 57,953 at two, against the estimate of
about 48,000 cells. Two lanes lie nearest, so ``LANES`` is 2, the block has
five SRAM macros and a 50 ms frame carries about 340 beam maps. The frozen
RTL synthesizes to 61,603 cells at two lanes. Each lane
comes to about 27,000 cells in the flow's mapping for speed, against the
15,470 that the first budget allowed: three rankers of about 4,100 to 5,500
cells each, the nine-stage threshold of about 4,400, and the line buffer,
schedule, delay line, queue and configuration copy. The shared logic is
about 5,000 cells.

Release 1.1: threshold floor
----------------------------

Release 1.1 adds the ``FLOOR`` register, which bounds the threshold from
below (see "Saluda-CFAR interface", section Threshold floor). It is made as a
functional ECO on release 1.0's signed-off routed database, so that the
placement, clock tree and timing of release 1.0 are kept and only the new
logic is placed and routed. Release 1.0's RTL, scripts and database stay as
they are. The RTL change is ``eco/rtl.patch``, which ``make floor-src``
applies with the model, testbench and case patches to a copy of release
1.0's sources in ``build/floor/src``.

RTL change
~~~~~~~~~~

``floor`` is the most significant field of the configuration structure
(bits 324 to 309), so the bit positions of the other fields and the names of
their registers are those of release 1.0. The register file decodes word
0x011 as ``FLOOR`` and gives it a write-enable gate of its own
(``u_apb_regs.u_floor_gate``), because every other register's gate opens
only on a write to that register. ``FLOOR`` is a configuration register, so
it sets ``DIRTY``, is held during a transfer and reaches the core with
``APPLY`` like ``K``. The decision stage compares the power with ``FLOOR``
beside its compare with ``T`` and loads ``max(T, FLOOR)`` into the record's
threshold field, so the pipeline depth and the sequencer's flush count stay
as they are.

.. list-table::
   :header-rows: 1

   * - New flops
     - Clock
     - Placed beside
   * - ``u_apb_regs.registers[324:309]``
     - ``pclk`` through ``u_apb_regs.u_floor_gate``, a new gate on the ``pclk`` tree
     - the register file's other flops, in the south strip
   * - ``u_config_copy.core_config[324:309]``
     - ``clk`` through the copy gate of the configuration copy
     - the leaf of the copy gate's tree whose sinks are nearest, in the south strip
   * - ``g_lane[i].u_lane.lane_config[324:309]``, for each lane
     - ``clk`` through the lane's configuration gate
     - the leaf of that gate's tree whose sinks are nearest, in the lane's band

The 64 flops are scan flops (``SDFHx1``), each joined to a chain of its own
clock domain near it: each group of new flops breaks the link of the nearest
chain of its clock and is threaded in there, and the groups are spread so
that the chains stay within a few flops of each other. The ``pclk`` chain is
the only one of its clock and takes all 16 register-file flops.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Release 1.0
     - Release 1.1
   * - 0, 3
     - ``clk``
     - 1,152
     - 1,160
   * - 1, 2, 4, 5
     - ``clk``
     - 1,153
     - 1,160
   * - 6
     - ``clk``
     - 1,153
     - 1,157
   * - 7
     - ``pclk``
     - 441
     - 457

Each new lane and core-configuration flop joins the leaf of its gate's tree
whose same-named registers are nearest, at most four on one leaf, so that a
leaf's load grows by at most four flop pins and a few um of wire. The new
register-file gate joins the ``pclk`` leaf that already clocks release 1.0's
register gates nearest to its registers' loads (``clknet_leaf_3_pclk``,
beside the write-enable gate ``u_apb_regs.g_mask[5]``). Behind it comes the buffer that the
tree builder put behind that peer gate (``BUFx24``), and the 16 flops hang on
the buffer's output beside it, so that they sit one gate and one buffer below
the leaf like their peers' first level. The gate's output is a clock net with
the leaf's non-default rule, as release 1.0's gate outputs are; the
buffer's output reaches registers and has none, as release 1.0's leaves. The
nearest leaf of all belongs to the register subtree
(``clknet_2_2__leaf_pclk_regs``), and a gate there, driving its flops
directly, put them a gate's delay after the latest release 1.0 sink (231.0 ps
against 201.6 ps at SS in the first build of the ECO, run record "Release 1.1
ECO: repair, hold and sign-off"). The new ``pclk`` to
``clk`` bits (``registers[324:309]`` to ``core_config[324:309]``) fall under
the existing qualified crossing of the configuration registers.

Patch
~~~~~

The copy synthesizes with release 1.0's script to 62,212 cells, 8,584 flops
and 43 clock gates, against 61,603, 8,520 and 42. A structural comparison is
of no use, because the synthesis maps most cones differently once the input
changes. ``flow/floor_patch.py`` compares the two designs by function
instead. It simulates the routed database's netlist and the copy's netlist
with the same random and directed values on every register, port and macro
output (1,052,672 vectors), and takes an endpoint (a register's data pin, a
clock gate's enable or a macro input) as changed when its signature differs.
Of 9,220 endpoints, 72 changed: the two lanes' ``detect`` and
``detect_threshold`` registers, the APB read data and response registers and
the configuration handshake's ``request``, ``apply_pending``, ``apply_taken``
and ``dirty``, whose cones take the new decode. The patch is the part of each
changed or new endpoint's cone in the copy's netlist that no net of the
database already carries. A net whose signature equals one in the database
(at least 64 ones and 64 zeros) is taken from the database, from the copy of
that signal nearest to where the patch cell goes: a leaf of its buffer tree,
never the root. The result, 800 logic cells, the 64 flops and the new gate,
with 586 start nets reused and 538 start gates left without a load, is
proved equal to the copy's netlist by ABC before it is applied, with
registers matched by name and ``scan_en`` at 0. Random vectors rarely reach a
write to 0x044 during a transfer, so a first round missed three handshake
registers. It failed that proof, and its counterexamples became directed
vectors of the second. Gates left without a load are removed until none is
left, with a port counting as a load. The 538 removed are exactly the gates
that the patch file predicts from the rewired endpoints' old cones. The sign-off command's
equivalence check then compares the final ECO database with the copy's
netlist (ports, outputs, registers, clocks, resets and macro inputs).

ECO stage
~~~~~~~~~

Each step writes a database in ``build/floor/saluda_cfar``:

.. list-table::
   :header-rows: 1

   * - Database
     - Step
   * - ``7_1_patch.odb``
     - new cells at their targets, changed endpoints rewired, gates without a load removed until none is left
   * - ``7_2_place.odb``
     - each new cell takes the nearest run of abutting fillers that is at least its width; only those fillers are removed, every other cell is locked while the new cells are legalized; new flops stitched into chains
   * - ``7_3_route.odb``
     - slew, capacitance and fanout repaired on the nets whose pins changed, aiming 20% under the limits, since the placement estimate read a patch net's slew about 13% under the extracted value (335.2 ps against 320 ps at 43 pins of release 1.1.1's first build); every other net is held; those nets are made again once the incremental router has started and are routed globally and in detail
   * - ``7_4_hold.odb``, ``7_5_hold.odb``
     - two rounds of hold repair to 10 ps at SS and FF with the test inputs free, repaired 2 ps above that aim on extracted parasitics, then a delay cell on each load pin still below 10 ps, functional or in shift mode; the new cells go into filler runs as above, the nets that they split are made again and routed, and the result is extracted and timed
   * - ``7_6_delay.odb``, ``7_7_delay.odb``
     - two passes of delay cells (``HB1xp67``) in front of each load pin still below 10 ps, functional or in shift mode, up to three a pin; routed and extracted like a round, and ended with the pins still short in either mode. A pass or round with no short pin writes its input unchanged
   * - ``7_8_open.odb``
     - every net with two or more pins has a wire; a net without one is made again and routed, and the step fails if one is left
   * - ``6_final.odb``, ``6_final.gds``
     - release 1.0's final step: fill, parasitics, reports, picture and GDS

The incremental global router routes only the nets that are made or
connected after it starts. A net made in an earlier step, or changed in the
same session before the start (the patch's nets, the slew repair's), keeps
no route, and the first build of the ECO (run record "Release 1.1 ECO:
repair, hold and sign-off") left 841 such nets without wires
until a last step found them, after the hold rounds had judged them without
parasitics. Each step therefore makes its changed nets again after the
start, with name, type, non-default rule and pins, and fails on any net
left without a wire. A port's net is taken off its pins and put back
instead, since a port cannot join a new net in a timing session.

A trunk net of release 1.0 (one that feeds only buffers, inverters and
gates, with double width and spacing on M6 and M7) that the ECO routes again
takes ``clock_trunk_eco``, a copy of the trunk rule whose M6 keeps the double
spacing at the minimum width. Routed again among the ECO's new wires with the
full rule, the ``pclk`` leaf that the new gate joins took M6 stubs shorter
than their double width, which the kit's deck reads as vertical M6 of an even
multiple of the minimum width (M6.W.3, four markers in the sign-off run of the
second build, run record "Release 1.1 ECO: second build"). Only that leaf and
the new gate's own output are such nets. The detailed router can also rip up
and route again part of a trunk net whose pins nothing changed, while it
repairs a neighbour: in release 1.0.1's first ECO round it left two such
markers on a ``clk`` trunk net. Every trunk net therefore takes
``clock_trunk_eco`` before each detailed route of release 1.0's ECO rounds
(``flow/eco.tcl``, run record "Reset assertion sign-off"); the double-width
wires already in place meet the copy, so only new M6 shapes change.

The trunk rule adds no spacing on M4 and M5, where the root trunk of ``clk``
runs, and two nets that the patch changed were routed again on the tracks
right beside its M5 run. Its capacitance rose from 10.1 to 14.2 fF, and the
latest ``clk`` sink from 335.6 to 346.8 ps at SS. With ``FLOOR_TRUNK_GUARD=1``
the ECO routes see an obstruction on each track beside every M4 and M5
segment of release 1.0's trunks, cut back where release 1.0 already has a
shape there (``flow/floor_guard.py``), and the obstructions are removed
before fill. That build reached 339.9 ps (run record "Trunk guard for the ECO
routes (experiment)"). Release 1.1 is signed off without the guard.

A net counts as changed when its list of pins differs from the start's,
one that only lost a pin included, or when one of its cells moved.

Every delay cell, in the rounds and in the passes, first reads the
functional SS setup slack at its pin, on timing that includes the cells
already inserted, and a pin under 80 ps gets none and is reported, since a
cell costs about 35 ps there. A pin therefore takes a further cell only while
its slack is at least 80 ps.

Hold in shift mode is judged at SS and FF in a session of its own
(``flow/floor_shift.tcl``) with the shift constraints, because the functional constraints make the
reset ports a false path for hold and repair sees only those. Shift mode
clocks ``rst_n`` like a chain input, and its paths into the core reset's
stretch counter came to 5.8 ps at FF in the first build of the ECO (same run record).

The router checks every net, not only the rerouted ones, so a wire of a held
net that crosses a new cell's metal is reported and ripped up by it; each
step ends with no routing violation and no antenna violation. Setup is
reported before and after each step, and sign-off holds it to 35.5 ps.

The resynthesized difference sets the ECO's bounds on its own size. The patch
that it gives is 865 cells (800 gates, 64 flops and one clock gate). Repair
of the touched nets and hold repair of the paths that the reroute disturbs
are allowed as many cells again, so at most 1,730 cells may be added. Each
patch cell joins about two start nets (the 586 reused nets, the inputs of the
538 removed gates and the 72 rewired endpoints), and the detailed router may
rip up about as many again around them, so at most 3,460 nets may be routed
again. The sign-off configuration holds both as goals, with hold at least
10 ps and setup at least 35.5 ps (release 1.0's 40.5 ps less 5 ps).

The frozen check compares the ECO database with release 1.0's final one in
ports, pins, pin order, outline, placement and clock tree. Its exceptions are
written from the ECO logs by ``make floor-frozen`` into
``signoff/saluda_cfar_floor.frozen.toml``: the 538 removed gates, and the 64
flops and the gate added to the clock tree. Fill cells are not compared by
the check, so the removed fillers are counted in the logs. The LEF view is
unchanged, since pins and outline are kept and it obstructs whole layers;
the Liberty views change with the new loads and paths and are rebuilt from
the ECO database.

Release 1.2: scan and clock-tree recovery
-----------------------------------------

Release 1.2 has exactly release 1.1's function, ports, outline, pins, macro
placement and power grid, so its LEF equals release 1.0's and it replaces
release 1.1 in the same top. It is implemented afresh from the synthesized
netlist of release 1.1's copy (``build/floor/saluda_cfar/1_synth.v``, the
sources with the ``eco/`` patches), with no change to the RTL, the model or
the testbench. Its stages are release 1.0's scripts, run in a build folder of
their own (``build/r12``) with release 1.2's settings on top
(``flow/settings/release_1_2.tcl`` for the floorplan and scan stages,
``flow/settings/release_1_2_route.tcl`` for the tree and the rounds after
routing). Releases 1.0 and 1.1 select none of the new behaviour, so make
rebuilds their databases byte for byte.

What release 1.1 costs
~~~~~~~~~~~~~~~~~~~~~~

The figures below were read from release 1.0's database after the tree
(run record "Clock tree and hold repair of release 1.1"). Hold repair after
the tree inserted 3,853 ``BUFx2`` cells (281 um2) for 2,829 load pins. Of
those cells 2,894 sit on scan links between flops behind different clock
gates, and 287 on links between different leaves of one gate, because the
chains run through each clock's flops by location alone. The median nominal
clock difference across such a link is about 1 ps, but the hold check sees
about 50 ps, since each flop's branch below the common trunk is about 300 ps
long and the 5% derates act on it. A further 240 cells end on D pins and 430
on other logic inputs. Input ports are timed from the clock's mean arrival,
so their paths to the latest registers need hold cells too.

The ``clk`` tree is 7 to 10 cells deep. The two window gates (1,775 flops
each) carry the latest sinks, 319 to 365 ps at the tree's estimate, and the
tree builder adds 27 delay buffers on the trunk to hold the short branches
back. Leaves hold a median of 18 flops, and 72 of the 371 leaves spread over
more than 30 um.

Scan order
~~~~~~~~~~

After global placement each chain takes one clock gate's flops one after
another. A gate's flops are visited in rows of 3 um, west to east and back,
and the gates are visited from the south edge on, each time to the gate
whose flops' centre is nearest. The clock's flops, so ordered, are cut into
its chains at equal shares, so the seven ``clk`` chains hold 1,159 or 1,160
flops and a gate's group is split only where a cut falls. The ``pclk``
chain (457 flops) is ordered the same way. Chains still never cross a clock
domain, and synchronizers' first stages stay plain flops on no chain.

After the tree is built and before any hold repair, each chain is ordered
again from the tree's arrivals at SS and stitched again with nets only
(``flow/scan_restitch.tcl``). The chain keeps its flops. Its gates run from
the latest arrival to the earliest: the first is the latest, and each next
one is the gate whose latest arrival passes the previous gate's earliest by
the least (an amount below zero counts as zero). Inside a gate the leaves run from the latest arrival to the
earliest, and inside a leaf the flops do. Among candidates within 4 ps (a
leaf) or 2 ps (a flop) of the latest one left, the nearest comes next, which
keeps links short. A buffer that placement's repair put on a link and that
drives only that scan input moves with it to the new link, so no cell is
added or removed. A link whose capture clock is still later than its launch
clock goes to hold repair like any other path. No lock-up latches are added.

Clock tree
~~~~~~~~~~

Leaf clusters hold at most 30 flops within 30 um, and the tree builder
balances levels across the gates (``-balance_levels``). With release 1.0's
clusters of 40 within 45 um on release 1.2's placement, the latest sink came
to 371 ps at the tree's estimate, 136 ps after the earliest, and repair
inserted 816 hold cells. The smaller clusters gave 356 ps, 114 ps and 511
to 567 cells, and clusters of 20 within 25 um gave a deeper tree and 1,116
cells (run record "Release 1.2 clock tree trials"). Every other part of the
tree is release 1.0's: the root at the pin, leaves at the middle of their
registers, SRAM clock pins on a copy of the buffer one level above the
nearest register's leaf, and the trunk rule on M6 and M7.

The tree builder places the clock gates itself, so moving a gate to its
registers before the tree was undone. A buffer half way along the long trunk
wires added a stage and raised the latest sink. Delay buffers on the inputs
of early gates brought every gate's latest sink within 10 ps of the clock's
latest, but left the spread inside the large gates (about 45 ps) and the
derates, so the skew fell by less than 10 ps while hold cells rose to 733 to
1,281. None of these is in the flow.

The tree builder can hang a register on a net that also feeds tree buffers, a
stage above the leaves. In release 1.2's first build it did so with the lane
0 port register ``beam[8]``, which then arrived 58 ps before the mean of the
port registers, over sign-off's 50 ps port skew. After the rounds that follow
routing, ``flow/clock_sinks.tcl`` moves every such register to the nearest
leaf below its net, and both nets are routed again.

Timing margins
~~~~~~~~~~~~~~

Release 1.2 keeps release 1.1's goals: setup at least 35.5 ps at SS
(release 1.0's 40.5 ps less 5 ps) and hold at least 10 ps at SS and FF in
both modes. Release 1.0's placement had 54.8 ps of setup after the tree and
lost 14 ps to the routed database. Release 1.2's fresh placement had 5.6 ps
after the tree when repaired to 0, so the tree step repairs setup with a
50 ps margin, and the rounds after routing act whenever setup is below 36 ps
and repair it with a 40 ps margin. Hold is repaired to 10 ps after the final
stitch, in the tree step and in the rounds after routing, at both corners.
Those repairs see the functional constraints with the test inputs free, in
which the reset ports are a false path for hold, so release 1.1's two delay
passes (``flow/floor_delay.tcl``) follow the rounds: each judges both modes
at SS and FF and gives a load pin below its aim a delay cell of its own, and
a last step routes any net left without a wire. Sign-off read the worst hold
of the first build 0.9 ps below the passes' own figure, so release 1.2's
passes aim at 12 ps (``flow/settings/release_1_2_delay.tcl``).

Hold-cell budget
~~~~~~~~~~~~~~~~

Scan ordering removes the cells on scan links but cannot touch those that
end on D pins and logic inputs. In release 1.1 those were 884 load pins, and
at release 1.1's 1.36 cells a load pin they alone take about 1,200 cells. The
budget is therefore at most 1,200 hold cells in the final database, of which
at most 100 end on scan inputs (the links between gates and between leaves
that the restitch cannot order, a few cells each). ``flow/hold_cells.tcl``
counts them: the cells that repair names ``holdN`` and the release 1.1 delay
cells, each traced to the loads at the end of its chain. A cell whose chain
reaches a scan input counts as ending on scan inputs.

Area, power and SLVT
~~~~~~~~~~~~~~~~~~~~

Standard-cell area without fill may be at most 11,750 um2, against release
1.1's 11,990 um2, and full-load standard-cell power at most 21.0 mW at SS
with extracted parasitics, against 21.24 mW, measured with release 1.1's
workload windows. Partial and idle load may not exceed release 1.1's 8.44
and 2.05 mW and stay within 45% and 15% of full load. Removing about 2,850
cells raises the SLVT share by a factor of 1.046 at most, and releases 1.0
and 1.1 use no SLVT cells, so the 25% limit is not at risk.

Checks
~~~~~~

``make signoff-1.2`` signs off ``signoff/saluda_cfar_1_2.toml``, which
includes the specification's limits and adds the setup and hold goals and
release 1.2's views under ``views/1.2``. ``make r12-checks`` runs the scan
shift through all eight chains, the four-state check, the clock check at SS
and FF (latest ``clk`` sink at most 320 ps, ``clk`` skew at most 80 ps,
``pclk`` skew at most 48.5 ps), power at the three loads against the bounds
above, the floorplan and cell checks and the hold-cell count, each failing
when its bound is missed.
