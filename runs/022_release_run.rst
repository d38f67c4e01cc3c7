Release run of releases 1.0.1 and 1.1.1
=======================================

``make signoff RELEASE=1`` on a clean checkout of commit 1eaaff6, with an
empty build folder, four threads (eight in detailed routing and in each
``signoff run``). The commits after e4ca6de change only documents, so the
build inputs are those of run record "Reset assertion sign-off". This run
ends that record's release run, whose last part had not ended, and gives
the figures of the delivered databases that the integration notes quote.
``make handoff-check`` and ``make floor-handoff-check`` then read back the
views of each release from the same databases.

Run
---

The target exited 0 after 3 h 32 min. Release 1.0.1 was built from
synthesis; its two ECO rounds inserted 276 and 5 cells, as in the earlier
builds. Release 1.1.1's ECO inserted 28 cells in its route step's repair,
377 and 12 hold cells and 5 and 1 delay cells; its first hold step met
DRT-1231 on the same two pins as before
(``g_lane[0].u_lane.u_lane_queue.entry[22]/SE`` and
``g_lane[1].u_lane.u_window_delay.stage_data[163]/SE``) and routed clean at
its third attempt. Both sign-off runs passed with the release bars::

  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS saluda_cfar: 30 passed; not applicable: frozen, antenna, levels, faults
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS saluda_cfar_floor: 31 passed; not applicable: antenna, levels, faults

and every project check passed on both final databases: scan shift, the
four-state check, power ratios, clock insertion, floorplan, cells, reset
paths and reset window. ``make floor-checks``, the part that had not ended
before, passed on release 1.1.1's database.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0.1
     - Release 1.1.1
   * - setup / hold, sign-off
     - +84.6 / +2.0 ps
     - +82.2 / +10.2 ps
   * - cell area, placed cells (sign-off)
     - 8,643.3 um2, 62,062
     - 8,730.9 um2, 62,797
   * - ``clk`` insertion, SS
     - 235.2 to 333.3 ps, skew 98.1 ps
     - 244.3 to 344.1 ps, skew 99.8 ps
   * - ``clk`` insertion, FF
     - 154.4 to 221.4 ps, skew 67.0 ps
     - 161.7 to 228.9 ps, skew 67.2 ps
   * - ``pclk`` insertion, SS
     - 151.6 to 201.0 ps, skew 49.4 ps
     - 139.7 to 205.3 ps, skew 65.6 ps
   * - ``pclk`` insertion, FF
     - 94.1 to 128.0 ps, skew 33.9 ps
     - 87.8 to 130.8 ps, skew 43.1 ps
   * - mean arrival at the port registers, SS (sign-off ``clocks``)
     - ``clk`` 282.2 ps, ``pclk`` 175.9 ps
     - ``clk`` 292.5 ps, ``pclk`` 178.7 ps
   * - scan chains (``make scan-shift``)
     - 1,152 (chains 0, 3), 1,153 (1, 2, 4 to 6), 442 on ``pclk``
     - 1,160 (chains 0 to 5), 1,157 (6), 458 on ``pclk``
   * - flops on no chain
     - 11 of 8,522
     - 11 of 8,586
   * - drop at SS, VDD / VSS (sign-off ``ir``)
     - 1.25% / 1.54% at 47.7 mW
     - 1.25% / 1.54% at 47.8 mW
   * - power, full load (cells / SRAM estimate)
     - 21.542 / 11.473 mW
     - 21.646 / 11.473 mW
   * - partial, idle
     - 39.7%, 9.6%
     - 39.7%, 9.6%
   * - reset window, SS / FF
     - 117.2 / 39.5 ps
     - 110.2 / 33.6 ps

The 11 flops on no chain are the six first stages of the clock-domain
synchronizers and the five flops with an asynchronous reset in the reset
synchronizers (two on ``clk``, three on ``pclk``): 8,511 and 8,575 scan
flops are on the chains (``check_floorplan``, full scan). The worst VDD
drop lies at a lane-0 line-buffer SRAM and the worst VSS drop at a hold
buffer at the west edge (2.1, 112.9 um) in both releases.

Hand-off read-back
------------------

``make handoff-check`` on release 1.0.1 (run on a copy of this run's build
folder, on the same database) and ``make floor-handoff-check`` on release
1.1.1 printed ``readback ...: PASS`` for the LEF, both Liberty views
against flat timing in both readings, the netlist with its SPEF under both
modes' constraints at SS and FF, and the GDS, and ``POWER RATIOS PASS``.
The Liberty arcs came within 0.5 ps of flat timing for release 1.0.1 and
within 0.9 ps for release 1.1.1; the input slacks agreed within 0.01 ps,
but for the hold slack of ``apb_paddr[4]`` at FF in release 1.1.1, 0.2 ps
lower in the view. The widest spread between an
output's latest and earliest arrival is on ``map_tready[0]``: 208.0 ps (SS)
and 126.1 ps (FF) in release 1.0.1, 211.5 ps and 128.3 ps in release 1.1.1.

Not run
-------

* The effect of a driver on every input was not measured on these views;
  the figures in the integration notes' Known limits are release 1.0's.
