Clock leaves, ECO and the final block
=====================================

The RTL of commit cbd8035 (reset-gated port handshakes, the error event bit)
was synthesized and taken through the flow twice: once with the clock tree of
commit 4dfc024, and once more from the tree with the leaf fix of commit
3ee9237 and the ECO stage of commit b7bb9a7. The second run is the final
block.

Clock leaves
------------

The first run's sign-off failed the clock slew limit at TT (60 ps) on 16
register clock pins of lane 0's input skid buffer::

  FAIL  clocks  slew/func/TT: 85.03 ps (at most 60),
                g_lane[0].u_lane.u_map_skid.entry[1]/CLK; 16 of 8520 pins over

The leaf buffer of those registers stood at (19, 64) um, below lane 1's SRAM
pair, while its registers lay 80 um away between the two pairs. The tree
builder had put the branch point on the SRAM, and the legalizer had moved the
buffers to the macro's far edge. A second leaf straddled an SRAM, its
registers 81 um apart. The tree stage now places every leaf buffer at the
middle of its registers and splits a leaf whose registers spread over more
than 50 um (14 leaves here). With the platform's wire model at TT, no
register clock pin is over 55 ps after the change, against 27 before.

ECO
---

Global routing left hold at FF 5.2 ps short, and the extracted block missed
hold by 19.1 ps at SS and 13.2 ps at FF. The ECO stage repaired hold to
10 ps with 337 buffers, rerouted 671 nets (0 violations after four
iterations), and its second round found nothing to do::

  eco before ss: setup WNS 40.5 ps TNS 0.0 ps, hold WNS -19.1 ps TNS -19.1 ps
  eco before ff: setup WNS 271.0 ps TNS 0.0 ps, hold WNS -13.2 ps TNS -29.4 ps
  eco after ss: setup WNS 40.5 ps TNS 0.0 ps, hold WNS 12.1 ps TNS 0.0 ps
  eco after ff: setup WNS 270.8 ps TNS 0.0 ps, hold WNS 1.5 ps TNS 0.0 ps
  eco pass: timing met at both corners, input written unchanged

On the first run a single round with a 5 ps target had left one endpoint
0.44 ps short at FF after the new wires, which is why the target is now
10 ps and a second round follows.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run (tree of 4dfc024, one ECO round)
     - Final run (tree of 3ee9237, ECO of b7bb9a7)
   * - detailed route
     - 0 violations after 5 iterations
     - 0 violations after 5 iterations (28 minutes, 8 threads)
   * - setup WNS SS / FF, extracted
     - +45.6 / +272.1 ps
     - +40.5 / +270.8 ps
   * - hold WNS SS / FF, extracted
     - +6.9 / -0.4 ps
     - +12.1 / +1.5 ps
   * - ``clk`` insertion at SS, extracted
     - 233.2 to 342.7 ps
     - 232.6 to 335.6 ps, skew 103.1 ps
   * - worst clock slew at TT (sign-off)
     - 85.03 ps, 16 pins over 60 ps
     - 52.15 ps, 0 pins over
   * - design area
     - 11,882 um2
     - 11,907 um2 (56%)

Sign-off
--------

The full sign-off run on the final database (``signoff run --record``, 8
jobs, 25 minutes) passed every check::

  PASS  slack        42 of 42 items passed
  PASS  clocks       16 of 16 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  gatesim      24 of 24 items passed
  SIGNOFF PASS saluda_cfar: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures (setup slack 40.5 ps, hold slack 1.5 ps, 47.4 mW on the
workload at SS, drop 1.26% on VDD and 1.19% on VSS) are recorded in
``runs/signoff.csv``. The project's own checks on the same database all
passed: eight scan chains shift their lengths, no control output is unknown
after reset, ``clk`` insertion is 232.6 to 335.6 ps at SS with extracted
parasitics, partial load takes 39.7% and idle 9.6% of the full-load power,
no cell is SLVT, 97.9% of the flops are gated, and the 23 floorplan items
hold.

The second ECO round and the hand-off views were made after the sign-off
run. Found then: the second round's pass-through copy kept the input's date,
so make took it as out of date on every call and ran the round again. The
copy is now dated when written.
