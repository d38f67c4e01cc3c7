Saluda-CFAR interface
=====================

Saluda-CFAR takes ``LANES`` range-Doppler maps at once, one per lane, and
sends one stream of detection records. Every lane runs a two-dimensional
ordered-statistic CFAR at one cell per cycle of ``clk``. An APB register file
on ``pclk`` holds the detector settings and the lane status. ``LANES`` is 2 in
the delivered block. This document specifies what is seen at the ports and
registers, completely enough to write a testbench from it. It covers release
1.0 and release 1.1, which differ only in the threshold floor of release 1.1
(see `Threshold floor`_), in their builds with the registered resets
(releases 1.0.1 and 1.1.1).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Logic
   * - ``clk``
     - 1.0 GHz
     - lanes, packer, detection FIFO, core copy of the configuration
   * - ``pclk``
     - 200 MHz, asynchronous to ``clk``
     - APB register file

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Both
are asserted low, asynchronously, and released synchronously inside their
domain. The ``clk`` domain stays in reset for 34 cycles of ``clk`` after
``rst_n`` rises (two synchronizer stages and a 32-cycle stretch), so the
register file always sees a core reset, however short the pulse. Each reset
alone is specified under `Resets`_.

``pclk`` may stop while ``clk`` runs. The lanes keep running on the core
configuration, and the status registers and ``FRAME_ERROR`` are current again
from the second status transfer after ``pclk`` restarts.

Ports
-----

Each lane ``n`` owns bits ``[16n+15:16n]`` of ``map_tdata``, bit ``n`` of
``map_tvalid``, ``map_tready`` and ``map_tlast``, and bits ``[10n+9:10n]`` of
``map_tuser``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     -
     - compute clock and its reset
   * - ``pclk``, ``presetn``
     - in
     - 1
     -
     - APB clock and its reset
   * - ``map_tdata``
     - in
     - 16 x LANES
     - ``clk``
     - cell power, unsigned linear
   * - ``map_tvalid``, ``map_tready``
     - in, out
     - LANES
     - ``clk``
     - AXI4-Stream handshake; ``map_tready`` is driven by a flop and forced low by the synchronized reset
   * - ``map_tlast``
     - in
     - LANES
     - ``clk``
     - last cell of a map
   * - ``map_tuser``
     - in
     - 10 x LANES
     - ``clk``
     - beam number, sampled with the first cell of a map
   * - ``det_tdata``
     - out
     - 64
     - ``clk``
     - detection or end-of-map record
   * - ``det_tvalid``, ``det_tready``
     - out, in
     - 1
     - ``clk``
     - AXI4-Stream handshake; ``det_tvalid``, ``det_tdata``, ``det_tid`` and ``det_tlast`` are driven by flops, and ``det_tvalid`` is forced low by the synchronized reset
   * - ``det_tid``
     - out
     - 2
     - ``clk``
     - lane of the record
   * - ``det_tlast``
     - out
     - 1
     - ``clk``
     - high on every end-of-map record
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - byte address; bits 1:0 are ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - APB (AMBA 3) control
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32
     - ``pclk``
     - write and read data; ``apb_prdata`` is driven by flops
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - transfer end and error, driven by flops; ``apb_pready`` is forced low by the synchronized reset
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - held low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     -
     - scan chains 0 to 6 on ``clk``, chain 7 on ``pclk``; ``scan_out`` is low in functional operation

Maps
----

A map is 256 Doppler rows of 1,024 range cells, 262,144 cells in all. It is
sent row by row, Doppler row 0 first, each row in increasing range, so cell
``i`` of a map is Doppler row ``d = i div 1024`` and range bin ``r = i mod
1024``. The lane counts cells from the first cell of the map. ``map_tlast``
must be high on cell 262,143 and only there. The beam number on
``map_tuser`` is sampled with cell 0, and ``map_tuser`` is ignored on every
other cell.

``map_tready`` is low while the core is in reset, until the core holds a
valid configuration (see `Configuration transfer`_), while the lane finishes a
map (with the exception given under `Framing errors`_), and while the lane is
stalled by a full output path. A cell is accepted
in a cycle with ``map_tvalid`` and ``map_tready`` both high. Gaps in
``map_tvalid`` are allowed anywhere. The lane holds all of its state through
a gap.

After the last cell of a map the lane finishes the map by itself: it
evaluates the last Doppler row, queues its remaining detections and then the
map's end-of-map record, and raises ``map_tready`` for the next map once that
record is queued. The record can therefore leave the port after the next
map's first cells are accepted, about six cycles later with ``det_tready``
high and later under backpressure. Maps of one lane never overlap. A lane copies the core configuration in
the cycle in which it accepts cell 0 of a map and uses that copy for the whole
map.

Framing errors
~~~~~~~~~~~~~~

A map whose framing is wrong still ends with an end-of-map record, whose
error flag is then set. Each such map also increments the lane's error count
and sets the lane's sticky error bit (see `Registers`_).

* ``map_tlast`` on cell ``L`` before cell 262,143 ends the map at that cell.
  Let ``n = L div 1024`` and ``c = L mod 1024``. Only cells under test whose
  whole window arrived are judged: every cell of rows ``d <= n - 2``, and the
  cells ``(n - 1, r)`` with ``min(r + 8, 1023) <= c``. The other cells of the
  map give no detection, and the next cell accepted is cell 0 of a new map.
* Cell 262,143 without ``map_tlast`` ends the map normally, with the flag set.
  The lane then accepts and discards cells up to and including the next cell
  with ``map_tlast``, and the cell after that is cell 0 of a new map. While
  the lane finishes that map it can accept up to two of the cells that it
  discards (within two cycles of cell 262,143 when the output path keeps up,
  later when the lane is stalled).

Detection
---------

For every cell under test ``(d, r)`` of a map the lane forms two half
windows, each of three Doppler rows (``d - 1``, ``d``, ``d + 1``) by six range
bins beyond two guard cells:

* leading half: range bins ``r + 3`` to ``r + 8``,
* lagging half: range bins ``r - 8`` to ``r - 3``.

A Doppler index outside 0 to 255 is replaced by the nearest edge row, and a
range index outside 0 to 1023 by the nearest edge bin, so a half window always
holds 18 values (edge cells repeat, and near an edge a half may contain the
cell under test itself).

Let ``Lk`` be the k-th smallest of the 18 leading values and ``Gk`` the k-th
smallest of the lagging values, counting from ``k = 1`` (equal values are
counted as often as they occur). With ``X = max(Lk, Gk)`` and ``Y = min(Lk,
Gk)``, the threshold is

.. code-block:: text

   T = floor(scale * (alpha * X + beta * Y) / 2^15)

where ``alpha`` and ``beta`` are unsigned Q1.7 (0 to 255/128) and ``scale`` is
unsigned Q4.8 (0 to 4095/256). The products are exact: ``alpha * X`` and
``beta * Y`` have 24 bits, their sum 25 and the product with ``scale`` 37,
and the result is truncated once. ``T`` can exceed 16 bits.

The cell under test, of power ``P``, is a detection when ``P > T`` (in
release 1.1 also ``P > FLOOR``), its range bin lies in ``range_lo`` to
``range_hi`` inclusive, and bit ``d`` of the Doppler mask is set. Masked
cells still serve in other cells' windows. A detection's threshold always
fits 16 bits because it is below ``P``.

Within a lane, records leave in the order of the cells under test, row by
row and by increasing range, followed by the end-of-map record.

Threshold floor
~~~~~~~~~~~~~~~

Release 1.1 bounds the threshold from below with the ``FLOOR`` register. In
a scene with little clutter both k-th values fall to the receiver noise, and
the floor keeps noise peaks from being reported. A cell under test is a
detection when ``P > T`` and ``P > FLOOR``, with the range and Doppler masks
applied as before. The threshold field of its detection record carries
``max(T, FLOOR)``, the value that the cell was compared against, which fits
16 bits because it is below ``P``. With ``FLOOR`` at 0xFFFF no cell is a
detection, and every map still ends with its end-of-map record, with a count
of 0.

``FLOOR`` is a configuration register and reaches the lanes like ``K``. A
write sets ``DIRTY`` and waits while a transfer is in progress, the next
transfer copies the register into the core, and each lane takes the core's
value with cell 0 of a map and uses it for the whole map. An APB reset
returns the register to 0 and leaves the lanes on the core's copy until the
next apply. A core reset clears the core's copy, and the transfer after the
reset reloads it with the other registers.

With ``FLOOR`` at 0, and for every access sequence that does not address
0x044, release 1.1 gives exactly the records and register reads of release
1.0, because ``P > T`` already implies ``P > 0`` and ``max(T, 0)`` is ``T``.
Release 1.0 has no ``FLOOR``. There, an access to 0x044 ends with
``apb_pslverr`` high and changes nothing, as for any unlisted address. In
release 1.1 a write to 0x044 sets ``DIRTY`` and waits during a transfer like
any configuration write. Both releases read 0x044 as data 0 after reset, so
only ``apb_pslverr`` tells them apart, and a driver that probes the address
must expect a slave error from release 1.0.

Records
-------

Every record is one 64-bit transfer on ``det_tdata``. ``det_tid`` carries the
lane, so each lane's records form their own AXI4-Stream packet, closed by its
end-of-map record with ``det_tlast`` high. When several lanes have a record
ready, the packer takes them in turn, one a cycle, so no lane waits behind
another's burst. No record is ever dropped: when ``det_tready`` is
low, the 64-entry detection FIFO fills, then the lanes' output queues, and
then the lanes stall and drop ``map_tready``.

.. list-table:: Detection record (``det_tlast`` low)
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - type, 0
   * - 62:61
     - lane
   * - 60:51
     - beam
   * - 50:43
     - Doppler row ``d``
   * - 42:33
     - range bin ``r``
   * - 32
     - 0
   * - 31:16
     - power ``P`` of the cell under test
   * - 15:0
     - threshold ``T``, in release 1.1 ``max(T, FLOOR)``

.. list-table:: End-of-map record (``det_tlast`` high)
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - type, 1
   * - 62:61
     - lane
   * - 60:51
     - beam
   * - 50:32
     - number of detection records of the map
   * - 31:1
     - 0
   * - 0
     - framing error

Throughput
~~~~~~~~~~

A lane accepts one cell per cycle while the detection stream keeps up. A map
of 262,144 cells takes 263,300 cycles or fewer from the acceptance of cell 0
to the transfer of its end-of-map record, with ``map_tvalid`` and
``det_tready`` held high and every lane running, as long as no lane runs
more than three records ahead of one record per ``LANES`` cycles. The packer takes one record a cycle from the queues in turn,
the rate at which the port drains the FIFO, so while the port keeps up the
FIFO absorbs no burst. A lane that runs more than three records ahead of
its share stalls, and its map lengthens by the excess records (a bright ridge
along a Doppler row, or a threshold of 0).
The testbench prints the map time of its sustained run, with about 50
detections a map, as ``FIGURE map_cycles N``.

Registers
---------

The register file is an APB (AMBA 3) slave. Every access takes one wait
state: ``apb_pready`` is low in the first cycle of the access phase and high
in the second, unless a configuration write must wait for a transfer (see
`Configuration transfer`_). ``apb_prdata`` and ``apb_pslverr`` are valid
while ``apb_pready`` is high. An access to an address that is not listed, a
write to a read-only register, and a write of ``K`` outside 1 to 18 end with
``apb_pslverr`` high and change nothing. A failed read returns 0. Bits not
listed read as 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
     - Reset
     - Meaning
   * - 0x000
     - ``CTRL``
     - R/W
     - 0 ``APPLY``
     - 0
     - write 1 to send the configuration registers to the core; reads 1 until that transfer has ended
   * -
     -
     - R
     - 1 ``DIRTY``
     - 0
     - a configuration register was written since the last apply
   * -
     -
     - R
     - 2 ``CORE_RESET``
     - 0
     - the ``clk`` domain is in reset
   * -
     -
     - R
     - 3 ``CORE_VALID``
     - 0
     - the core holds a valid configuration
   * - 0x004
     - ``STATUS``
     - R/W1C
     - LANES-1:0 ``FRAME_ERROR``
     - 0
     - sticky, one bit per lane, set when the lane ends a map with the framing error flag
   * - 0x008
     - ``K``
     - R/W
     - 4:0
     - 14
     - rank ``k``, 1 to 18
   * - 0x00C
     - ``ALPHA``
     - R/W
     - 7:0
     - 64 (0.5)
     - weight of the greater k-th value, Q1.7
   * - 0x010
     - ``BETA``
     - R/W
     - 7:0
     - 96 (0.75)
     - weight of the smaller k-th value, Q1.7
   * - 0x014
     - ``SCALE``
     - R/W
     - 11:0
     - 128 (0.5)
     - threshold scale, Q4.8
   * - 0x018
     - ``RANGE_LO``
     - R/W
     - 9:0
     - 0
     - first reported range bin
   * - 0x01C
     - ``RANGE_HI``
     - R/W
     - 9:0
     - 1023
     - last reported range bin
   * - 0x020 + 4i
     - ``DOPPLER_MASK`` i, i = 0 to 7
     - R/W
     - 31:0
     - all ones
     - bit ``j`` enables Doppler row ``32i + j``
   * - 0x040
     - ``LANES``
     - R
     - 2:0
     - LANES
     - number of lanes
   * - 0x044
     - ``FLOOR``
     - R/W
     - 15:0
     - 0
     - threshold floor, release 1.1 only (see `Threshold floor`_)
   * - 0x100 + 16n
     - ``MAPS`` of lane n, n = 0 to ``LANES`` - 1
     - R
     - 15:0
     - 0
     - maps ended by the lane, modulo 2^16
   * - 0x104 + 16n
     - ``DETECTIONS`` of lane n, n = 0 to ``LANES`` - 1
     - R
     - 18:0
     - 0
     - detection records of the lane's last ended map
   * - 0x108 + 16n
     - ``ERRORS`` of lane n, n = 0 to ``LANES`` - 1
     - R
     - 7:0
     - 0
     - maps ended with the framing error flag, modulo 2^8

``K`` to ``DOPPLER_MASK`` 7, and ``FLOOR`` in release 1.1, are the
configuration registers. A write to
``K`` takes bits 4:0 of the write data and is refused when they lie outside 1
to 18. A refused write does not set ``DIRTY``. ``CORE_RESET`` and
``CORE_VALID`` show the state of the core, which an APB reset does not
change, so they read the core's state from the first access after an APB
reset. The defaults
of ``ALPHA``, ``BETA`` and ``SCALE`` are the weights and scale of the
reference design ("Design and Implementation of A New CFAR Based on Weighted
and Statistical Algorithms", section 3).

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

The core holds its own copy of the configuration registers, and lanes copy
that at the start of each map. A transfer moves the registers to the core:
the register file raises a request level, the core copies all registers in one
cycle of ``clk`` and raises an acknowledge level, the request falls, and then
the acknowledge. Both levels pass through two-flop synchronizers, and both
reset to low, so no reset of one side can be taken for a request or an
acknowledge by the other.

A transfer starts when no transfer is in progress, no configuration write
completes in the same cycle, the core is out of reset, the acknowledge is
low, and either an apply is pending or the core has no valid configuration
and ``DIRTY`` is low. An apply written with no transfer in progress raises
the request at the ``pclk`` edge after the ``APPLY`` write completes, so a
configuration write right behind it always waits and is not carried. Writing 1 to ``APPLY`` makes an
apply pending and clears ``DIRTY``; the pending apply is taken by the next
transfer. A write to a configuration register sets ``DIRTY``.

A write to a configuration register while a transfer is in progress waits,
with ``apb_pready`` low, until the transfer has ended, and then completes,
so the core never copies a register that is changing. Reads, and writes to
``CTRL`` and ``STATUS``, never wait. A ``CTRL`` read whose setup phase is
sampled at the seventh ``pclk`` edge after the edge that completes the
``APPLY`` write, or later, returns ``APPLY`` 0, and a
configuration write right behind ``APPLY`` takes six wait states. When a pending apply and a waiting configuration write meet at the
end of a transfer, the transfer goes first and the write completes after it.
A transfer cut off by a core reset leaves its apply pending, so ``APPLY``
reads 1 until the transfer after the reset has delivered the registers.

Status transfer
~~~~~~~~~~~~~~~

The lane status (``MAPS``, ``DETECTIONS``, ``ERRORS``) is counted in the core
and sent to the register file continuously through a second request and
acknowledge pair. The core loads a holding register from its counters only
while its request and the acknowledge are both low, and never during a core
reset or the 32 cycles after it; the holding register is not cleared by a
core reset, and its clock gate is the one gate whose enable does not include
the reset. After a core reset the core keeps its request
low for 32 cycles of ``clk`` and until the acknowledge is low, then sends the
cleared counters. The registers therefore show a count at most 60 ns old,
never a mixture of two counts. The exception is the first transfer after an
APB reset, which can carry counts held since before that reset; the next
transfer, within 60 ns, brings current ones.

Each status word also carries one event bit per lane, set when at least one
map of that lane has ended with the framing error flag since the previous
word was loaded. ``FRAME_ERROR`` is set by every status transfer whose event
bit is set, so it is set by the 256th flagged map as by the first, although
``ERRORS`` then wraps to 0. The first transfer after an APB reset only loads
the counts, so errors counted before that reset are not reported again. The
core keeps a lane's event until the next status load and a core reset clears
it, so a map that ends flagged within 60 ns before a core reset may leave
``FRAME_ERROR`` clear. Such a map can also lose its end-of-map record in the
reset and still set the bit.

Resets
------

.. list-table::
   :header-rows: 1

   * - Event
     - ``clk`` domain
     - ``pclk`` domain
   * - ``rst_n`` alone
     - Lanes, packer, detection FIFO and the core configuration are cleared.
       ``map_tready`` and ``det_tvalid`` fall as soon as ``rst_n`` falls,
       before the next edge of ``clk``, so no cell or record is transferred
       after the reset has asserted. The fall follows ``rst_n`` after the
       delay of the synchronizer's clear and one gate, so a reset that falls
       within that delay of an edge can still let the transfer at that edge
       complete on the master's side while the block drops it. With the
       master clocked at the port flops, as the port budgets assume, the
       window opens at most 120 ps (slow corner) and 45 ps (fast corner)
       before the edge at the ``clk`` pin. The integration notes give each
       release's figures. The records in flight are lost. After
       the reset the core has no valid configuration, so ``map_tready`` stays
       low until a transfer has delivered one. The next cell accepted is cell 0 of a map.
     - Registers keep their values. ``CORE_RESET`` reads 1 while the core is
       in reset, a transfer in progress is withdrawn, and configuration writes
       do not wait. After the reset a transfer starts by itself if ``DIRTY``
       is low, and otherwise at the next apply. Status registers show the
       cleared counts once the first status transfer after the reset ends.
   * - ``presetn`` alone
     - Lanes keep running on the core configuration, which stays in use until
       the next transfer.
     - Every register returns to its reset value at the second ``pclk``
       edge after ``presetn`` falls. ``apb_pready`` falls as soon as
       ``presetn`` falls, before the next edge of ``pclk``, and stays low
       while the domain is in reset, so no access completes during the
       reset. A transfer whose request has risen by the first ``pclk`` edge
       after ``presetn`` falls completes, and a pending apply whose transfer
       has not started by then is dropped, so the core keeps its previous
       configuration or takes the transferred one, whole. The domain leaves
       reset two ``pclk`` edges after ``presetn`` rises, and an access still
       open then waits until it has and completes after it.
       Status registers read 0 until the next status transfer ends.

Release of both resets
~~~~~~~~~~~~~~~~~~~~~~

After both resets the core has no valid configuration and ``DIRTY`` is low,
so the register file starts a transfer of the reset values by itself once it
sees the core out of reset, and ``map_tready`` rises when that transfer has
delivered them.

The order of the two releases is decided at one ``pclk`` edge, the first one
at which ``presetn`` is high. At that edge the first stage of the ``presetn``
synchronizer and the first stage of the synchronizer of the core's reset state
both sample their inputs, so the register file leaves reset two edges later
with the core state as it stood at the deciding edge. The core leaves reset at
the 34th ``clk`` edge after ``rst_n`` rises. The order matters only to a
configuration write held open through both resets (``apb_psel`` and
``apb_penable`` high before the register file leaves reset).

.. list-table::
   :header-rows: 1

   * - Core at the deciding edge
     - Order
     - Outcome at the ports
   * - out of reset
     - transfer, then write
     - The write waits with ``apb_pready`` low until the transfer has ended, and ``map_tready`` rises while it waits. The core holds the reset values. When the write completes, ``CTRL`` reads ``CORE_VALID`` and ``DIRTY`` set, and the written value reaches the core with the next apply.
   * - in reset
     - write, then no transfer
     - The write completes with its one wait state after the register file leaves reset, without waiting for a transfer, and sets ``DIRTY``, so no transfer starts when the core leaves reset. ``CTRL`` reads ``DIRTY`` set and ``CORE_VALID`` clear, and ``map_tready`` stays low until software writes ``APPLY``, after which the core holds the registers with the written value.

The order therefore does not follow the pins alone. A ``presetn`` that rises
up to one ``pclk`` cycle before the core leaves reset still lets the transfer
go first, as long as the core leaves reset before the deciding edge. When the
core leaves reset within the setup and hold window of that edge, either order
can occur. Writing ``APPLY`` after the held write has completed gives the
same state in both orders: ``CORE_VALID`` set, ``DIRTY`` clear and the written
registers in the core.

A held read, or a held write to ``STATUS`` or ``CTRL``, never waits for a
transfer, so the order does not change what the access returns. A held write
of ``APPLY`` gives two transfers when the core is out of reset at the
deciding edge and one otherwise, and both end with ``CORE_VALID`` set and
the reset values in the core.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A status transfer whose event bit is set for a lane arrives in the same ``pclk`` cycle in which software writes 1 to that lane's ``FRAME_ERROR``
     - The bit stays set; setting wins. A map that ends flagged sets the bit with the next status transfer, within 60 ns of its end-of-map record.
   * - A configuration write while a transfer is in progress
     - The write waits until the transfer ends, then completes. The core holds the values from before the write.
   * - ``APPLY`` written while a transfer is in progress
     - The apply stays pending and starts a second transfer after the first ends.
   * - ``APPLY`` written while the core is in reset
     - ``DIRTY`` is cleared, and the transfer that follows the reset delivers the registers.
   * - Configuration written but not applied, then a core reset
     - ``DIRTY`` is set, so the core gets no configuration, and the lanes stay closed, until the next apply.
   * - A configuration write just after a core reset alone ends, with ``DIRTY`` low
     - The register file sees the core out of reset at the second ``pclk`` edge after the core leaves reset, when ``CORE_RESET`` clears. A write that completes by the cycle after that edge goes first: it sets ``DIRTY``, no reload starts, ``CTRL`` reads ``DIRTY`` without ``CORE_VALID``, and the lanes stay closed until an apply. A write still open in that cycle, or started during the reload, waits for the reload of the previous values, and ``CTRL`` then reads ``DIRTY`` and ``CORE_VALID``. Either way the next apply delivers the written value.
   * - An apply while a lane is in the middle of a map
     - That map keeps the settings it copied at its cell 0. The lane's next map uses the new settings, if the transfer ended before its cell 0 was accepted.
   * - ``det_tready`` falls while a lane finishes a map
     - The lane stalls with the rest of its output path, and resumes without loss when ``det_tready`` rises.
   * - A core reset while a lane finishes a map
     - The map ends without an end-of-map record.

Test mode
---------

``scan_en`` and ``test_mode`` are low in functional operation. With
``test_mode`` high, ``rst_n`` and ``presetn`` drive the resets of their
domains directly, and with ``scan_en`` high every clock gate is open and the
eight scan chains shift from ``scan_in`` to ``scan_out`` on ``clk`` (chains 0
to 6) and ``pclk`` (chain 7).
