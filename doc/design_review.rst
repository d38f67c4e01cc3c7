Saluda-CFAR design review
=========================

The plan was reviewed before design work from the requirements and the plan
alone. Each finding was worked as a concrete failing case and fixed in the
plan. A second reading of the plan against the requirements added the cases
D1 to D4. After the implementation changed the plan (two lanes, rankers in
arrival order, a nine-stage threshold, the reset stretch, the FIFO grid), the
changed plan was reviewed again from the requirements and the changed plan
only, which gave P1 to P8. The reset gating of the port handshakes, the error
event bit, the clock-tree and grid changes and the new outline were reviewed
the same way, which gave Q1 to Q9. Release 1.1, the threshold floor made
as a functional ECO on release 1.0's routed database, was reviewed from the
requirements and the plan's section on it, which gave E1 to E4, and the
implemented change was reviewed again from the requirements and this
project's plan only, which gave E5 to E13. The changes to the ECO that the
first build led to (where the new gate joins the ``pclk`` tree, how changed
nets are routed, hold in shift mode) were reviewed the same way, which gave
E14 to E20. The last column names the testbench run
or flow report that covers each case; a case marked open is not fixed in
this version.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 32 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The flush row ranks only cells under test 0 to 1015 of the last row. The last eight need eight more slides of the held column 1023, and the later stages need further advances. If the lane advances only on cells, the last map before an idle stretch never sends its tail or its end-of-map record.
     - high
     - The sequencer advances the lane by itself for 1,032 columns and the pipeline depth, queues the end-of-map record, and only then raises ``map_tready``.
     - bench ``workload``, ``idle``
   * - R2
     - Scan flops have no reset pin. A core reset under full backpressure leaves the packer gate closed, so its flops keep old records; an APB reset without a write leaves the register gates closed.
     - high
     - Every clock-gate enable is ORed with its domain's synchronized reset.
     - bench ``reset_core``, ``reset_apb``
   * - R3
     - A core reset at cell 100,000 makes the upstream's next cell count as cell 0, and every later map straddles two beams; a missing ``map_tlast`` is not caught.
     - high
     - An early ``map_tlast`` ends the map with a flagged end-of-map record; cell 262,143 without ``map_tlast`` ends the map flagged and the lane drops cells up to the next ``map_tlast``.
     - bench ``framing``, ``reset_core``
   * - R4
     - A toggle handshake takes an APB reset alone for an apply of default registers, and a core reset alone clears the acknowledge.
     - medium
     - Four-phase request and acknowledge levels that reset to low on both sides; the reload after a core reset uses the same handshake.
     - bench ``reset_core``, ``reset_apb``, ``apply``
   * - R5
     - At four lanes a frame has about 680 beams, and a 9-bit beam field wraps.
     - medium
     - Beam is 10 bits in ``map_tuser`` and in both records.
     - bench ``workload`` (beams above 511)
   * - R6
     - The kit's 256x64 SRAM model ORs a write into the old word, and its read port is unknown after an edge without access.
     - high
     - Own models of both macros with plain overwrite; each wrapper registers read data on the edge after the read.
     - bench ``workload`` (rows overwrite older rows)
   * - R7
     - Records of all lanes interleave on one stream, so a packet closed by one lane's ``det_tlast`` holds another lane's records.
     - low
     - ``det_tid`` carries the lane.
     - bench (every run checks per ``det_tid``)
   * - R8
     - With the ``clk`` pin on the south edge the far lane's flops and SRAM clock pins lie about 240 um away, and the tree comes to about 355 ps against the 350 ps cap.
     - high
     - A mid-south root, a buffered trunk on M5 to M7 under a non-default rule, lane gates inside each band, SRAM clock pins fed one level above their registers' leaf buffers, leaf buffers at the middle of their registers and leaves wider than 50 um split.
     - ``make check_clock`` on the final database of the clean sign-off run: ``clk`` 232.6 to 335.6 ps at SS, SRAM clock pins included
   * - R9
     - Ranking an entering cell needs a 17-input count; the slide path comes to about 925 ps at SS with scan flops, gates, OCV and uncertainty.
     - high
     - The next column's comparisons are made one advance ahead and registered by slot; the slide advance holds only the mask, the counts and the addition.
     - ranker unit bench; placement timing report
   * - R10
     - Both SRAMs of a band face east with no gap, so the western macro's pins face the eastern macro's blocked back.
     - medium
     - A channel of at least 4 um between the pair, with the western macro's nets over the eastern one on M5 and M6; input skid buffers and ``map_`` pins in the band's free strip.
     - floorplan check
   * - R11
     - The cell budget had no row for each lane's configuration copy, and the input and queue row was short.
     - medium
     - Rows added (about 49,900 cells at three lanes) and the outline re-derived.
     - synthesis cell count
   * - D1
     - Software holds ``rst_n`` low and programs the block. The apply's transfer cannot end while the core is in reset, and the next configuration write waits on it, so the APB bus hangs until ``rst_n`` rises.
     - high
     - The core's reset state is synchronized into ``pclk`` (``CORE_RESET``). While it is set a transfer is withdrawn and configuration writes do not wait; the reload after the reset delivers the registers. The core reset is stretched to 34 cycles so the register file always sees it.
     - bench ``reset_core``
   * - D2
     - After an early ``map_tlast`` a flush row would read SRAM words of a row that was only partly overwritten, and report cells that were never sent.
     - high
     - No flush row after an early ``map_tlast``; only cells under test whose whole window arrived are reported.
     - bench ``framing``
   * - D3
     - A core reset clears the status counters while the register file is still sampling them, so a count can be captured as a mixture of old and new bits.
     - medium
     - Status is sent from a holding register that a core reset does not clear; after the reset the request stays low for 32 cycles and until the acknowledge is low, then the cleared counts are sent.
     - bench ``reset_core`` (status after the reset)
   * - D4
     - A core reset in the middle of an eight-write Doppler mask update reloads half-written registers, and the lanes use the mixture for whole maps.
     - medium
     - ``DIRTY`` is set by each configuration write and cleared by an apply or an APB reset; while it is set, the reload after a core reset waits for the next apply, with the lanes closed.
     - bench ``reset_core``
   * - P1
     - Both lanes detect every cell (a threshold of 0, or a bright ridge along a whole Doppler row in both lanes): two records per cycle meet a port that takes one, the lanes stall, and the map takes far longer than 263,300 cycles.
     - medium
     - The specification states the bound for at most one record per cycle over both lanes, averaged over the FIFO, and that excess records lengthen the map.
     - bench ``workload`` (bound), ``backpressure`` (stall without loss)
   * - P2
     - A map ends early at range 1016 to 1022 of a row: the tail would slide a held column that is not column 1023 and report cells of a row whose next row did not arrive.
     - medium
     - Already handled in the lane: a tail cell is reported only if column 1023 of its own row arrived. The plan's text is corrected.
     - lane unit bench (map ending at row 3, range 1020); model check (ends at 2047, 8188, 12287); the top-level cases have no such ending
   * - P3
     - A core reset while the register file samples the status word: if the reset opened the holding register's gate, the register would reload cleared counts mid-capture.
     - medium
     - Already handled: the holding register loads only outside reset and the 32 cycles after it, and its gate enable is the one without the reset term. The specification now says so.
     - bench ``reset_core`` (status after the reset); the capture race itself is not visible at the ports
   * - P4
     - ``rst_n`` falls just after an edge with ``map_tvalid`` high: ``map_tready`` comes from a flop with a synchronous reset and stays high until the next edge, so a cell is taken as the skid buffer clears. ``apb_pready`` and ``det_tvalid`` behave alike.
     - medium
     - Each of the three outputs is its flop ANDed with the inverse of its domain's synchronized reset, which asserts with the pin, so it falls before the next edge. The skid buffer and the FIFO take their transfers from the gated outputs.
     - bench ``reset_core`` (``rst_n`` falls after an edge with a cell and a record transferred, and at every other core reset), ``reset_apb`` (``presetn`` falls after the edge that raised ``apb_pready``)
   * - P5
     - After 255 flagged maps the 256th wraps ``ERRORS`` to 0, and a zero count never sets ``FRAME_ERROR``.
     - low
     - The status word carries an event bit per lane, set when the low bit of ``ERRORS`` has changed in any cycle since the last word was loaded, and every word with the bit set sets ``FRAME_ERROR``.
     - bench ``framing`` (one-cell maps bring ``ERRORS`` to 255, then the 256th flagged map must set ``FRAME_ERROR``)
   * - P6
     - A long APB reset freezes the status transfer, so the first transfer after it carries counts from before the reset.
     - low
     - The specification states the exception; the next transfer, about 45 ns later, is current.
     - bench ``reset_apb`` (status refilled)
   * - P7
     - The comparisons made one advance ahead for the slide after a load would be wrong if made against the slots before the load.
     - low
     - Already handled: the comparisons use the slots as they will stand after the operation in flight. The plan states it.
     - ranker unit bench (loads followed by slides)
   * - P8
     - A combinational path from ``apb_paddr`` to ``apb_prdata`` has no time left between the 2.5 ns budgets at each side.
     - low
     - Already handled: the APB outputs are flops. The specification states it.
     - synthesis timing report (+1,955 ps on that path)
   * - Q1
     - The plan fed each SRAM clock pin from the buffer above "the nearest register's" leaf buffer. If that register sat behind another clock gate (a leading ranker beside the SRAMs), the SRAM would be clocked only while that gate is open, and line-buffer reads and writes would be lost.
     - high as written
     - Already handled in the flow: the nearest register is taken only among the registers on the SRAM pin's own clock net, and the walk up the tree never passes a clock gate. The plan now says so.
     - gate-level bench of the sign-off run on the routed block (every run passes); ``flow/cts.tcl``
   * - Q2
     - If the event bit compared the low bit of ``ERRORS`` only at loads, two flagged maps between two loads would cancel and ``FRAME_ERROR`` would stay clear.
     - high as written in the review request
     - Not a fault of the specification, which sets the bit when at least one flagged map ended since the last load. The design catches every change of the low bit in the cycle it happens and holds it until the next load.
     - bench ``framing``
   * - Q3
     - A core reset clears ``ERRORS``; if the event bit compared the new count with the held word, a reset after an odd count would set ``FRAME_ERROR`` with no flagged map.
     - medium as written in the review request
     - Not a fault: the comparison is made in the ``clk`` domain against the previous cycle's count, and the core reset clears both together.
     - bench ``reset_core`` (status after the reset)
   * - Q4
     - The collision row of ``FRAME_ERROR`` still spoke of a lane ending a map in the same ``pclk`` cycle as the software clear, but the bit is now set by the status transfer that carries the event, up to about 60 ns later.
     - medium
     - The specification now states the collision between the clear and that status transfer, and the delay from the end-of-map record.
     - not covered: the transfer time cannot be aligned from the ports
   * - Q5
     - ``rst_n`` falling within the delay from the pin through the synchronizer's clear and one gate before an edge lets the transfer at that edge complete in the master's view, while the block drops it.
     - low
     - The specification bounds the window (at most 120 ps at SS and 45 ps at FF before the edge at the pin), and the integration notes give each release's figures (117.2 and 39.5 ps on release 1.0.1, 110.2 and 33.6 ps on release 1.1.1).
     - ``make reset-window`` in ``make signoff`` on every release's final database, with its extracted parasitics, SS and FF; run records "Reset assertion" and "Reset assertion sign-off"
   * - Q6
     - A reset edge inside the setup window of a status load could load a mixture of old and new counts.
     - low
     - Not a fault: the status logic takes the stretched core reset, a flop on ``clk``; only the port gating uses the asynchronously asserted reset.
     - crossings check of the sign-off run
   * - Q7
     - The order of an APB write held open through both resets against the automatic configuration transfer at the release of ``presetn`` is not stated, and ``map_tready`` and ``CORE_VALID`` differ between the two orders.
     - low
     - The RTL decides the order at the first ``pclk`` edge at which ``presetn`` is high. If the core is out of reset at that edge, the transfer of the reset values goes first: the write waits, ``map_tready`` rises, and then ``CORE_VALID`` and ``DIRTY`` are set. Otherwise the write goes first and sets ``DIRTY``, so no transfer starts, ``CORE_VALID`` stays 0 and ``map_tready`` stays low until ``APPLY``. The specification and the reference model now state this, and the RTL is unchanged.
     - bench ``reset_apb``: four releases of both resets with a configuration write held open, two of them 0.8 ns and 0.2 ns either side of the deciding edge
   * - Q8
     - The plan's outline figures were rounded off the site and row grid.
     - low
     - The plan now gives the core and die to the site grid from the floorplan (114.804 x 183.600 um core).
     - floorplan log
   * - Q9
     - The plan gave 0.018 um for the stack pads on M3 to M7; only the M3 pad is that narrow.
     - low
     - Corrected in the plan.
     - run record "Thinner power via stacks"
   * - E1
     - The register file's flops sit behind one write-enable gate per register. Clocked from an existing gate, the 16 ``FLOOR`` flops would get no edge on a write to ``FLOOR`` (a write of 0x0400 reads back and applies as 0), and on ``K``'s gate a write of ``K`` = 14 would load 14 into ``FLOOR``. Such a patch also differs from the resynthesized netlist, which has a gate of its own.
     - high
     - ``FLOOR`` has its own write-enable gate (``u_apb_regs.u_floor_gate``), brought from the copy's netlist as a new cell on the ``pclk`` tree and listed under the frozen check's exceptions with the added flops; its insertion delay is measured with the other added sinks.
     - bench ``floor`` on the copy (writes of ``FLOOR`` and ``K`` read back apart); sign-off ``equiv`` of the ECO database against the copy's netlist; ``make floor-checks`` (insertion of the added sinks)
   * - E2
     - A signed-off database has a filler in every empty site, and the round removes the old decision gates. With every unchanged cell locked, the new flops, compares, muxes and hold cells find only the holes of the removed gates, and removing fillers fails the frozen check unless it is listed.
     - high
     - Each new cell takes the nearest run of abutting fillers that is at least its width, only those fillers are removed, every other cell stays locked while the new cells are legalized, and the gaps are filled again at the end. Removed gates and fillers are listed as frozen exceptions from the ECO log.
     - ``check_placement`` in each ECO step; sign-off ``frozen`` and ``placement`` on the ECO database
   * - E3
     - Placed beside their fan-in (the core configuration in the south strip) but clocked from their lane's configuration gate in the lane band, lane 0's ``FLOOR`` flops would hang 16 clock pins 100 to 130 um away on an unbuffered net of about 3 kohm and 25 fF, some 50 ps against the 30 ps left under the 350 ps insertion limit, and skewed against the decision flops.
     - medium
     - Each new flop is placed beside the existing sinks of the clock net that it joins, and insertion delay and skew are measured on every added sink.
     - ``make floor-checks``: ``check_clock`` lists each added sink's insertion at SS and FF
   * - E4
     - Matched by name, the copied cones' reset and ``test_mode`` inputs would join the synchronizer output and the port nets, adding branches of over 100 um to nets whose drivers were sized for a few nearby buffers; with only hold repaired, slew and capacitance would first be seen at sign-off.
     - medium
     - Each cone input joins the nearest start net that carries the same signal (a leaf of its buffer tree), and the round repairs slew, capacitance and fanout on the touched nets before routing.
     - ECO log ``7_3_route`` (6 slew violations on touched nets, 13 buffers); sign-off ``electrical`` on the ECO database
   * - E5
     - A filler carries no metal, so release 1.0's router may have run other nets' M2 over any filler run. A new flop or gate has M2 inside it, and such a wire would short with it, while only the nets whose pins changed are routed again.
     - high as written in the plan
     - Not a fault of the flow: the detailed router checks every net, so a held net's wire across a new cell is reported as a violation and ripped up by the router, and each ECO step ended with 0 routing violations. The plan now says so.
     - ECO logs (0 routing violations after each step); sign-off ``routing`` and ``drc`` on the ECO database
   * - E6
     - The plan's table did not route the hold rounds, so every net split by a hold cell would be left open.
     - high as written in the plan
     - Not a fault of the flow: each hold round and the delay step legalize the new cells, route the nets that they split and extract again. The plan's table now says so.
     - ECO logs ``7_4`` to ``7_7``; sign-off ``routing`` and ``lvs`` on the ECO database
   * - E7
     - Sixteen flops added to one existing clock leaf slow it by about 11 to 26 ps at SS, which in lane 0 could pass the 350 ps insertion limit, and shift the existing sinks on that leaf.
     - medium
     - The patch puts at most four new flops on a leaf, the one whose same-named registers are nearest, and the 16 register-file flops hang on their own new gate. Insertion and skew are measured on every sink, with each added sink listed.
     - ``make floor-checks`` (``check_clock`` at SS and FF, with the added sinks)
   * - E8
     - No step repairs setup, and a delay cell costs about 35 ps of setup at SS, so a short pin with little setup slack would fail setup once delayed.
     - medium
     - Setup is reported before and after each step and held to 35.5 ps by the ECO's own goal; the delay step skips a pin whose SS setup slack is under 80 ps and reports it.
     - ECO logs (setup before and after each step); sign-off ``slack`` and ``goals`` on the ECO database
   * - E9
     - The plan said nothing of the frozen table, and "removed until none is left" could remove a release 1.0 cell whose only load is a port.
     - medium
     - The plan now describes the frozen table and its exceptions; a port counts as a load, and the removed gates equal the patch's prediction.
     - sign-off ``frozen`` on the ECO database, with the exceptions from ``make floor-frozen``
   * - E10
     - Random vectors missed three changed handshake registers, so the endpoints called unchanged rest on the proof, whose scope the plan did not state.
     - low
     - The plan now states the ABC proof's scope (every register's next state, registers matched by name, ``scan_en`` at 0) and that sign-off's equivalence check compares ports, outputs, registers, clocks, resets and macro inputs of the final database with the copy's netlist.
     - ABC proof in ``make floor-patch``; sign-off ``equiv`` and ``rtl`` on the ECO database
   * - E11
     - After a write of 0 to 0x044, release 1.0 ends the access with ``apb_pslverr`` and leaves ``DIRTY`` clear, while release 1.1 completes it and sets ``DIRTY``, so "every register read equals release 1.0's" does not hold for sequences that touch 0x044.
     - low
     - The specification limits the compatibility to access sequences that do not address 0x044 and warns that a probe of 0x044 raises a slave error on release 1.0.
     - bench ``floor`` on the copy, release 1.0's bench (0x044 gives ``apb_pslverr``)
   * - E12
     - The plan's chain lengths did not add up against release 1.0's chains.
     - low
     - The plan now gives each chain's length in both releases from the chain reports.
     - ``make scan-shift`` on the ECO database
   * - E13
     - The plan was silent on the crossing of the new register bits into the core, on antennas after the reroute and on which hand-off views change.
     - low
     - The new bits fall under the existing qualified crossing of the configuration registers; each routing step checks antennas; the LEF is compared with release 1.0's and the Liberty views are rebuilt.
     - sign-off ``crossings`` and ``antenna`` on the ECO database; ``cmp`` of the two releases' LEF views
   * - E14
     - The new register-file gate, on a leaf that clocks release 1.0's gates and driving its 16 flops directly, puts them a buffer and a subtree level ahead of their peers, which costs hold on paths from peer registers into them and on the scan link out of them.
     - medium
     - Behind the new gate comes the buffer that the tree builder put behind the peer gate beside it (``BUFx24`` behind ``g_mask[5]``), with the flops on its output, so they sit one gate and one buffer below the leaf; insertion of every added sink is listed.
     - ``make floor-checks`` (``check_clock`` at SS and FF, with the added sinks)
   * - E15
     - A changed clock leaf made again loses its whole release 1.0 wire, so every old sink on the touched leaves gets a new arrival.
     - medium
     - Not new to this change: every net whose pins changed, clock leaves included, lost its wire in the first build too, since the router routes a net whole. The cost is measured rather than assumed: ``check_clock`` gives insertion and skew of every sink, and the ECO steps and sign-off time hold and setup at every sink. Routing a stub alone while keeping the old wire is not something the incremental router offers.
     - ``make floor-checks`` (``check_clock``); sign-off ``frozen`` (clock tree) and ``slack``
   * - E16
     - A net with a wire need not be connected: a port's net whose pins were taken off and put back, or a held net ripped up across a new cell, could keep a partial wire and pass each step's check for nets without a wire.
     - medium
     - Open: the ECO steps count nets without a wire, not partial wires. Sign-off's ``lvs`` (opens) and ``parasitics`` (partially extracted nets) find a partial wire, as they found the 841 unwired nets of the first build.
     - sign-off ``lvs`` and ``parasitics`` on the ECO database
   * - E17
     - With an 80 ps setup guard and up to three delay cells a pin, a pin at 81 ps could take three cells of about 33 ps each and end near -20 ps.
     - high as written in the plan
     - Not a fault of the delay passes: the guard is read before each cell on timing that includes the cells already inserted, so a pin takes a further cell only while its SS setup slack is at least 80 ps. The hold rounds' delay cells had no guard and now read the same one (``flow/settings/floor.tcl``).
     - ECO logs (setup before and after each step); sign-off ``slack`` and ``goals``
   * - E18
     - The plan did not say which mode's setup the guard reads, so a delay cell for a pin short only in shift mode could cost functional setup unseen.
     - medium
     - The guard reads the functional session's SS setup slack at the pin, where a delay cell on that pin costs setup; the shift session only names the pins. The reset synchronizers' recovery checks are on their reset pins, which a delay cell on a data pin does not touch.
     - ECO logs; sign-off ``slack`` (setup and recovery) in both modes
   * - E19
     - A pin left short after the last delay pass was not reported, and the corners of the shift session were not stated.
     - low
     - Each delay pass ends with the pins still below 10 ps in functional and in shift mode, each timed at SS and FF; sign-off's hold goal fails on any of them. The plan says so.
     - ECO log ``7_7_delay``; sign-off ``goals``
   * - E20
     - The new gate's output net had neither the clock type nor a non-default rule.
     - low
     - The new gate's output is a clock net with the rule of the leaf that clocks it, as release 1.0's gate outputs are; the buffer's output is a clock net without a rule, as release 1.0's leaves.
     - ECO log ``7_1_patch``; sign-off ``routing`` and ``frozen``
   * - E21
     - Found by sign-off, not by the review: the ``pclk`` leaf that the new gate joins feeds only gates and carries release 1.0's trunk rule (double width and spacing on M6 and M7). Routed again among the ECO's wires it took M6 stubs shorter than their double width, which the kit's deck reads as vertical M6 of an even multiple of the minimum width (M6.W.3, four markers).
     - high
     - A trunk net that the ECO routes again takes ``clock_trunk_eco``, the trunk rule with M6 at the minimum width and double spacing; M7 keeps double width and spacing.
     - sign-off ``drc`` on the ECO database; ECO log ``7_3_route`` (``floor rule`` lines)
   * - E22
     - Found by ``make check_clock`` on the ECO database, not by the review: nets that the patch changed were routed again on the M5 tracks beside release 1.0's root trunk, which the trunk rule does not space on M4 and M5. The trunk gained 4.1 fF and the latest ``clk`` sink came to 346.8 ps at SS, 3.2 ps under the limit.
     - medium
     - Open in release 1.1, whose database keeps 346.8 ps. The trunk guard (obstructions beside the trunks' M4 and M5 segments during the ECO routes, ``FLOOR_TRUNK_GUARD=1``) gave 339.9 ps with sign-off passing but for the views, which differ from release 1.1's; it is off in the release flow.
     - ``make floor-checks`` (``check_clock``) on both builds; run record "Trunk guard for the ECO routes (experiment)"

Reset assertion
---------------

The change that registers each domain's logic reset (plan, section Resets)
was reviewed from the requirements and the changed plan only. The first two
rows are the faults that the change mends; they were found on the signed-off
releases, not by a review. The ids of this table are its own.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 32 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - ``presetn`` falls a few tens of ps before the ``pclk`` edge at which a transfer's request rises. The synchronizer's asynchronously asserted output was the synchronous reset of every ``pclk`` flop and a term of every write-enable gate, so at that edge the request flop could rise while some configuration registers reset, others took the idle bus's ``apb_pwdata`` (a ``K`` outside 1 to 18 among them) and others kept their values. The core copied the mixture, and ``CTRL`` read ``CORE_VALID`` set and ``DIRTY`` clear.
     - high
     - The ``pclk`` logic takes its reset from a flop of a second synchronizer chain, so the assertion arrives on a ``pclk`` edge; only ``apb_pready`` keeps the asynchronous term. A request that rises at the first edge after the fall completes whole before the registers reset at the next edge.
     - ``make reset-paths`` (456 untimed endpoints before the change, none after); bench run ``reset_apb`` for the outcomes of ``presetn`` alone
   * - S2
     - ``rst_n`` falls just before a ``clk`` edge. The skid buffers took a transfer and the FIFO its pop from ``map_tready`` and ``det_tvalid``, which carry the asynchronous port term, so the buffer count, pointers and port flops could disagree at that edge (229 untimed endpoints).
     - medium
     - The skid buffers and the FIFO take no term from the port reset; what they take while the port is closed is cleared by the logic reset that follows.
     - ``make reset-paths``; bench runs ``reset_core`` and ``reset_in_flight``
   * - S3
     - The map port released two edges after ``rst_n`` rises, 32 edges before the logic; a skid buffer that shows ready when reset would take cells that the lane then loses.
     - high
     - Not a fault of the design: the ready flop resets to 0 and stays 0 while the logic is in reset, which the plan now states.
     - bench run ``reset_core`` (``map_tready`` low through the core reset)
   * - S4
     - The two ``pclk`` chains can release on different edges when ``presetn`` rises in the recovery window of an edge, or when a pulse near the cells' minimum width sets one chain and not the other.
     - medium
     - ``apb_pready`` also needs the response flop, which stays reset until the register file leaves reset, so no access completes in between; the release then moves by one edge, as for any synchronizer. A pulse below the flops' minimum clear width is outside the interface. Not simulated, since the bench has no delays.
     - reasoning only
   * - S5
     - A runt on ``rst_n`` clears the synchronizer's second stage right at an edge and the stretch register misses it, so the port closes for part of a cycle with no reset following while the skid buffer takes the cell.
     - low
     - Open. Only a pulse below the flops' minimum clear width can clear the second stage without the first, and a normal fall in the setup window is caught at the next edge. Not simulated.
     - reasoning only
   * - S6
     - ``presetn`` falls in the second cycle of an ``APPLY`` write: the register file executes it at the first edge, and the master, which saw ``apb_pready`` low, completes it again after the reset.
     - medium
     - Not a fault: the apply made pending at the first edge starts no transfer before the reset at the next, so the write acts once, after the reset, as the interface specifies for an access held through a reset.
     - reasoning only; the bench asserts ``presetn`` between accesses
   * - S7
     - The plan does not say what ``rst_n`` alone does to the configuration, and a reset just before the acknowledge gives two outcomes.
     - medium
     - Not changed by this work: the interface specification states both (section Resets, ``rst_n`` alone, and Configuration transfer), and the core side's reset timing is as before.
     - bench runs ``reset_core`` and ``reset_in_flight``
   * - S8
     - ``flow/reset_paths.tcl`` passed when a handshake output lost its port gating, and it mixed the two domains' allowed endpoints and did not trace paths that bypass a synchronizer.
     - medium
     - The check traces every path from each pin, with each pin's own allowed endpoints, and fails when a handshake output or the logic's reset register is not reached.
     - ``make reset-paths`` on the netlist before the change (fails on both pins) and ``make reset-paths-selftest``
   * - S9
     - Found by sign-off, not by the review: in release 1.0.1's first ECO round the detailed router routed part of the trunk net ``clknet_0_g_lane[0].u_lane.u_lane_queue.g_entry[2].entry_clk`` again, though the round had changed none of its pins, and the trunk rule's double M6 width left a short stub that the kit's deck reads as vertical M6 of an even multiple of the minimum width (M6.W.3, two markers). Release 1.1's steps gave the copy of the rule (E21) only to the nets that they made again.
     - high
     - Before each detailed route of release 1.0's ECO rounds every trunk net takes ``clock_trunk_eco``, since the router can rip up any of them; the double-width wires already in place meet the copy.
     - sign-off ``drc`` of release 1.0.1; ECO logs ``5_3_eco`` and ``5_4_eco`` (``eco trunk rule`` lines)
   * - S10
     - Found by sign-off, not by the review: release 1.1.1's route step repaired the nets that the patch touched on placement estimates, which read a patch net's slew about 13% under the extracted value, and 43 pins of patch cells came to 335.2 ps against 320 ps.
     - medium
     - Repair of the touched nets aims 20% under the slew and capacitance limits (``flow/settings/floor.tcl``); every other net stays held.
     - sign-off ``electrical`` of release 1.1.1; ECO log ``7_3_route`` (``floor added`` lines)

Release 1.2
-----------

Release 1.2, release 1.1's function implemented afresh with scan chains
ordered by clock gate and a new clock tree, was reviewed from the
requirements and the plan's section on it. The ids of this table are its own.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 32 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A cap of 1,000 hold cells cannot be met by scan order alone. Release 1.1's buffer chains end on 884 D pins and logic inputs, which no scan order touches, and at release 1.1's 1.36 cells a load pin these alone take about 1,200 cells. A tree that only brings the latest sink to 320 ps leaves about 75 ps of skew between other pairs and their cells.
     - high
     - The ``clk`` tree also gets a skew bound (at most 80 ps), and the budget is split: at most 1,200 hold cells, of which at most 100 end on scan inputs.
     - ``make r12-checks`` (``flow/hold_cells.tcl``, ``check_clock``); run record "Release 1.2 build"
   * - P2
     - Links between leaves were to get a hold buffer or a lock-up latch where arrivals differ, but arrivals exist only after the tree and the restitch adds no cells. A link from a leaf at 250 ps into one at 340 ps is about 38 ps short at the restitch and falls to hold repair, and a latch added then would be a new, unbalanced sink. The rule also added cells where the capture clock is earlier, which needs none.
     - medium
     - At the restitch each chain runs from the latest clock arrival to the earliest (gates, then leaves, then flops), so that a link's capture clock is not later than its launch clock. Links that still are go to hold repair within the budget. No lock-up latches.
     - tree step log (``scan: chain`` lines); ``make r12-checks`` (scan shift, hold-cell count)
   * - P3
     - Removing about 2,850 cells raises the SLVT share by a factor of 1.046, so a release 1.1 share above 23.9% would break the 25% limit, and the targets gave no SLVT figure.
     - low
     - No fault in fact: releases 1.0 and 1.1 use no SLVT cells. The targets name release 1.1's share (0).
     - ``make r12-checks`` (``check_cells``); sign-off on release 1.2
   * - P4
     - Found when the implemented section was reviewed from the requirements and the plan: the chosen tree gives 356 ps and 114 ps of skew at the tree's estimate, and nothing in the flow closes the gap to 320 ps and 80 ps.
     - high
     - Open. Three kinds of change were tried (smaller clusters with level balancing, gate and trunk placement, delay buffers on early gates and gates taken up the tree), and none reached the bounds; the checks keep the bounds and the misses stand in ``signoff/pending`` with their figures.
     - run records "Release 1.2 clock tree trials" and "Release 1.2 build"; ``make r12-checks`` (``check_clock``)
   * - P5
     - The 1,200-cell budget takes release 1.1's 1.36 cells a load pin, which the scan links drive; on D pins and logic inputs release 1.1 had 670 cells for 884 pins (0.76 a pin), so a build 64% worse there would still pass.
     - medium
     - The budget is the specification's figure and stays. The count reports cells by end class, so a rise on D pins and logic inputs is seen against release 1.1's 670.
     - ``flow/hold_cells.tcl`` in ``make r12-checks``; run record "Release 1.2 build"
   * - P6
     - The restitch cannot order the links between gates (about 43 plus the cuts) nor the scan-in port links, and each sees the derates on about 300 ps of branch, so 100 cells on scan inputs may not be enough.
     - medium
     - Measured rather than derived: the tree step left 72 to 92 cells on scan inputs in the trials and the build.
     - ``make r12-checks`` (hold-cell count)
   * - P7
     - The restitch could end a chain on a synchronizer's first stage, since those flops sit near the clock roots and arrive early.
     - low
     - No fault: first stages stay plain flops and are on no chain (``sync_first_stage``), and the restitch keeps each chain's flops.
     - ``make r12-checks`` (scan shift); sign-off ``crossings``
   * - P8
     - Hold in shift mode was not repaired in release 1.0's flow, and the core reset's stretch counter is short only in shift mode (3.2 ps at FF in release 1.2's routed database).
     - medium
     - Release 1.2 runs release 1.1's two delay passes after the rounds, which judge both modes at SS and FF, and then routes any open net.
     - logs ``5_5_delay`` and ``5_6_delay``; sign-off ``slack`` and ``goals``
   * - P9
     - "Passes the previous gate's earliest by the least" could be read as a signed amount, which would put a gate far below next to one far above; and the order uses SS arrivals while hold binds at FF.
     - low
     - Only the amount by which the next gate's latest passes the previous gate's earliest counts, never less than zero; the plan says so. The order stays on SS arrivals; an order on FF arrivals was not tried, and links it would have ordered differently go to hold repair.
     - tree step log (``scan: chain`` lines)
