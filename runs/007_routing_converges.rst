Detailed routing converges
==========================

The two causes found in the stalled detailed route were removed together,
and the flow was run again from the power grid on the netlist of commit
cf46ad7 (the RTL before the reset-gating and error-event fixes):

* The rail-to-strap via stacks take one cut column (``stack_columns`` in the
  power-grid settings, ``-max_columns`` on the M2 to M9 connection). Their
  M3 to M7 pads shrink from 0.370 to 0.018 um across, so that signal wires
  pass between neighbouring stacks.
* The trunk's double-width rule is set on M6 and M7 only. The technology
  allows wide wires on M4 and M5 only as plain rectangles, which the trunk's
  jogs broke.

The flow settings were split by stage in the same change, which does not
alter any value.

Global route still had no overflow. The M3 resource rose and its use fell::

  M3   610643   274887   45.02%   0 / 0 / 0

Detailed routing then converged in five iterations (8 threads, 31 minutes,
9.7 GB at the peak)::

  [INFO DRT-0199]   Number of violations = 14044.
  [INFO DRT-0199]   Number of violations = 1394.
  [INFO DRT-0199]   Number of violations = 653.
  [INFO DRT-0199]   Number of violations = 6.
  [INFO DRT-0199]   Number of violations = 0.

``check_antennas`` found no violation, the finish stage filled the rows and
extracted the layout, and the GDS was streamed (105 cells).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (commit 6a55e15)
     - After
   * - M3 global-route resource
     - 547,475
     - 610,643
   * - violations after iterations 0, 1 and 2
     - 19,549, 4,340, 3,688
     - 14,044, 1,394, 653
   * - final violations
     - stopped in iteration 3
     - 0 after iteration 4
   * - VDD / VSS static drop, flow estimate at placement
     - 1.09% / 1.18%
     - 1.68% / 1.18%
   * - setup WNS SS / FF, extracted
     - not routed
     - +29.5 / +256.0 ps
   * - hold WNS SS / FF, extracted
     - not routed
     - -1.1 / -2.4 ps (TNS -4.1 ps at FF)
   * - ``clk`` insertion at SS, extracted (``check_clock``)
     - 262.9 to 355.1 ps (tree-stage estimate)
     - 238.5 to 334.8 ps, skew 96.3 ps
   * - ``pclk`` insertion at SS, extracted
     - 168.9 to 218.8 ps (tree-stage estimate)
     - 167.3 to 216.1 ps

The hold misses of a few picoseconds at both corners are left by the repair
at global route and need a repair on the routed database. The drop estimate
rose with the thinner stacks, as the grid experiment predicted, and stays
under the 2% limit.

The full sign-off run on this routed block (``signoff run``, 4 jobs, 58
minutes) passed 26 checks, the DRC deck, LVS, equivalence, the RTL
comparison, the gate-level bench, crossings, drop and power among them, and
failed three::

  FAIL  slack   hold/func/SS -1.3 ps, hold/func/FF -2.4 ps (scan_in to SI pins);
                removal/shift/SS -49.7 ps (rst_n to the reset synchronizer)
  FAIL  clocks  slew/func/TT 105.65 ps (at most 60) at
                g_lane[0].u_lane.u_map_skid.entry[4]/CLK, 27 of 8514 pins over
  ERROR record  runs/signoff.csv has no row for saluda_cfar

The hold misses went to the new ECO stage. The removal miss is the reset
synchronizer's release in shift mode, which the functional constraints
already leave unchecked for the same reason; the shift constraints now do
too. The clock slew came from leaf buffers that the tree builder had put on
an SRAM and the legalizer had moved to the macro's far edge, 80 um from their
registers; the next run records the fix. The record check needs a first run
with ``--record``.
