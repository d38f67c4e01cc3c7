Release 1.2 clock tree trials
=============================

Release 1.2's netlist (the copy's, 62,212 cells, 8,584 flops, 43 clock
gates) was placed once with the scan chains ordered by clock gate
(``make r12-place``), and the tree step (``flow/cts.tcl`` with the restitch)
was run on that placement with different tree settings, each in a session of
its own at four threads. The figures are the tree step's own: the ``clk``
latency report at SS with the placement estimate (clock nets on M5, with the
derates), the hold cells that its repair inserted, and its worst setup slack
at SS with repair to 0 ps. Release 1.0's tree step on its own placement gave
257.5 to 364.7 ps, 3,853 hold cells and 54.8 ps of setup.

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree settings
     - ``clk`` latency (ps)
     - Hold cells
     - Setup (ps)
   * - base
     - release 1.0's: clusters of 40 within 45 um
     - 235.6 to 371.4
     - 816
     - 0.8
   * - v1
     - clusters of 30 within 30 um, ``-balance_levels``
     - 242.0 to 355.7
     - 567
     - 5.6
   * - A
     - v1, and each gate moved to the middle of its flops before the tree
     - 242.1 to 355.7
     - 511
     - 5.6
   * - B
     - A with ``-distance_between_buffers 40``
     - 242.1 to 354.6
     - 859
     - 5.9
   * - C
     - A with clusters of 20 within 25 um
     - 251.7 to 361.2
     - 1,116
     - 6.3
   * - E
     - v1, a root-size buffer half way along every tree wire over 40 um, and
       delay buffers on early gates
     - 308.7 to 422.3
     - 1,095
     - 3.7
   * - F
     - v1 and delay buffers on the inputs of gates whose latest sink lay more
       than 10 ps below the clock's latest (59 buffers)
     - 266.2 to 370.5
     - 733
     - 5.4
   * - K
     - release 1.0's clusters, the latest gates taken one level up the tree,
       and delay buffers on early gates
     - 249.2 to 359.3
     - 1,281
     - 5.7

The scan order alone removed most of the cost. With release 1.0's tree
settings the restitched chains needed 72 hold cells on scan inputs, against
3,183 in release 1.0, and the 816 cells of trial base were 129 on D pins and
615 on other logic inputs, most of them paths from the input ports.

Smaller clusters with level balancing (v1) took 16 ps off the latest sink
and 22 ps off the skew, and cut hold cells to 567. Moving the gates (A) left
the tree unchanged: the tree builder places each gate itself, at the same
spot in both trials, and the difference in hold cells is repair's own. Still
smaller clusters (C) made the gate trees a level deeper. Buffers along long
tree wires (E) each added a stage of about 25 ps, far more than the wire
delay that they saved on M5.

Delay buffers on the inputs of early gates (F, K) brought the latest sink of
every gate to within 10 ps of the clock's latest, but the reported skew fell
by less than 10 ps. The spread inside the large gates (about 45 ps in the
window gates) and the derates on the longer branches remain, and hold cells
rose, because each delay buffer lengthens the branch below the common trunk
on which the derates act. Trials D, G, H, I and J (buffers driving gates
moved to their gates, delay buffers on single leaves, gates taken up the
tree on smaller clusters) stopped in repair with a crash of the tool
(signal 11 in ``RepairDesign::repairDriver``) after buffers had been moved or
inserted in the same session, and gave no repaired figures. Before the crash,
delay buffers on single leaves had raised the latest sink to 435 ps.

The release flow takes v1's settings (``flow/settings/release_1_2_route.tcl``)
without any of the later changes. At 5.6 ps the tree step's setup slack was
far below release 1.0's 54.8 ps: the worst path runs from the window
schedule's ``held_select`` (launched at 335 ps) into the leading rankers
(captured at 272 ps). The release flow therefore repairs setup in the tree
step with a 50 ps margin. That run reached 25.0 ps after the tree, with 571
hold cells and ``clk`` latency of 242.0 to 355.7 ps (run record "Release 1.2
build").

Not met by these trials: the latest ``clk`` sink at most 320 ps and the
``clk`` skew at most 80 ps. Each trial's latest sink lies 30 ps or more
above 320 ps at the tree's estimate, which the routed database has come to
about 25 ps below in release 1.0.
