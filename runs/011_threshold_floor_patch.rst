Threshold floor patch and placement
===================================

Release 1.1 adds the threshold floor of the plan's section "Release 1.1:
threshold floor" as a functional ECO on release 1.0's final database.
``make floor-eco-place`` computes the patch from the copy's netlist, writes it
into the database and places its cells among the locked start cells
(``7_1_patch.odb``, ``7_2_place.odb``). Routing, repair and refill follow in
a later stage and were not run here.

Patch
-----

The patch is found by simulating both netlists with the same random values on
every register, port and macro output (2^20 vectors, ``scan_en`` held low,
``test_mode`` free). An endpoint whose input differs is changed, and its cone
is copied from the copy's netlist down to nets that the start already has.
The patched netlist is then proved against the copy by abc, with registers
matched by name.

The first runs showed that random vectors are not enough. The apply handshake
registers (``u_config_request.request``, ``apply_pending``, ``apply_taken``)
change only when a write to ``FLOOR`` meets a transfer in progress, which no
random vector reached, and the proof failed at them::

  floor_patch: round 0: 69 changed endpoints, 796 patch cells, proof failed at
    u_config_request.apply_pending/D, u_config_request.apply_taken/D,
    u_config_request.request$_SDFFE_PP0P_/D

The counterexample and 4,095 neighbours of it now go back into the
simulation as directed vectors, and the patch is computed again until the
proof passes. The proof also found that the first version had simulated the
SRAM macros as cells without outputs. They are now black boxes whose outputs
are free and whose inputs are compared.

Placement
---------

A first placement freed filler area around each new cell until twice its
width was free. On the filled stand-in database the legalizer then failed on
seven lane registers (``DPL-0034``), because single filler sites, scattered,
leave no gap a register fits in. Each new cell now takes the nearest run of
adjacent fillers that is at least as wide as itself and is placed there, so
that detailed placement only confirms it.

Results
-------

The patch was computed from the logic of release 1.0's final database (the
same cells and nets as ``6_final.odb``, fill aside) and applied to
``6_final.odb`` itself::

  floor_patch: round 1: 72 changed endpoints, 800 patch cells, proof passed
  floor patch: 865 cells added, 538 removed, 72 endpoints rewired
  floor place: 3889 fillers removed for 865 new cells
  floor place: largest move from a target 5.9 um

Of 9,220 endpoints, 72 changed: ``detect`` and the 16 ``detect_threshold``
bits of each lane, the 32 ``apb_prdata`` bits, ``apb_pslverr``,
``response_ready`` and four registers of the apply handshake. The 64 new
registers are SDFHx1 scan flops, each on the clock leaf whose registers of
the same name lie nearest, and the ``FLOOR`` gate is a new ICGx2 on the
nearest leaf of the ``pclk`` tree. The patch reuses 586 start nets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 final
     - Patched and placed
   * - instances without fill (taps and macros included)
     - 66,554
     - 66,881
   * - registers
     - 8,520
     - 8,584
   * - scan chains on ``clk`` (7)
     - 1,152 to 1,153
     - 1,157 to 1,160
   * - scan chain on ``pclk``
     - 441
     - 457
   * - detailed placement failures
     - 
     - 0

Checks
------

``make floor-patch-check`` compares every endpoint of the placed netlist with
the copy's on fresh vectors and proves them by abc, then plants the
complement of one patch cell and must fail there. On ``7_2_place.v``::

  floor_patch: 1048576 vectors, 9220 endpoints compared, 0 differ, 0 unmatched
  floor_patch: formal pass
  floor_patch: planted the complement of NOR2x1_ASAP7_75t_L at floor_patch_104
  floor_patch: differs: g_lane\[0\].u_lane.detect/D

The sign-off equivalence check, run alone on ``7_2_place.odb``, passed its 6
items. The scan shift simulation (``make scan-shift`` on ``7_2_place.odb``
with its chain report) passed every chain::

  chain 0  length 1160  found 1160  true  PASS
  chain 7  length 457  found 457  inverted  PASS
  SCAN PASS  8 chains, 1416 cycles

Not run here: timing, routing, hold repair and refill, and the rest of the
ECO's sign-off.
