Hand-off views with earliest arcs
=================================

The release 1.0 Liberty views gave each output a single clock-to-output arc,
taken from its latest path. On ``det_tvalid``, ``map_tready`` and
``apb_pready``, which a flop drives and the synchronized reset forces low,
that path is the reset path, so a top timed from the views saw their hold
far better than it is. The views now carry the earliest arcs as well, and
``make handoff-check`` compares them with flat timing port by port.

The release 1.0 database was built again by the flow. Its final timing
equals the clean run's (setup +40.5 ps and hold +12.1 ps at SS,
+270.8 ps and +6.8 ps at FF). ``make handoff handoff-check`` ran on a copy of
that database with 4 threads in 30 minutes, and ``make views-commit`` copied
the new Liberty files into ``views/``. ``make handoff handoff-check`` ran
again on commit d879184, after the last change to the scripts, passed, and
wrote the committed LEF and Liberty files byte for byte. The LEF came out byte-identical to
the committed one, and the power reports equal those of run 010.

What the model carries
----------------------

``write_timing_model`` (OpenROAD 26Q2, OpenSTA 3.1.0) writes for each input
the worst setup and hold margin against its clock, for each clock pin the
earliest and latest insertion, and for each output one ``rising_edge`` arc
whose rise and fall tables start from the latest arrival. The earliest
arrival is not written anywhere.

A second arc with the earliest delays, the same related pin, timing type
and both edges, is not enough. The Liberty reader of OpenSTA keeps only one
of two arcs with the same pins, timing type and edges. With a small library
written for the test, a cell whose output had a full arc of 503.3 ps (rise)
and a second full arc of 203.3 ps read 503.3 ps for both bounds, in ``sta``
and in ``openroad``. With the earliest arc split into a rise-only and a
fall-only arc, both tools read 203.3 and 103.3 ps in hold analysis and 503.3
and 403.3 ps in setup analysis. A ``min_delay_flag`` attribute changed
nothing. ``make views`` therefore adds the two single-edge arcs to every
output, with the latest arc's tables shifted by the spread between the
latest and the earliest arrival, found in the same session under the same
conditions.

Output load counted twice
-------------------------

The first views with the earliest arcs, written from the globally routed
database, missed flat timing on every output and in both directions::

  FAIL: liberty_openroad_ss: Liberty hold on det_tdata[0] (rise) is 11.2 ps better than flat
  compare ss liberty_sta_ss: output det_tvalid      487.0..487.0    477.0..477.0    640.4..640.4    630.4..630.4    10.0   -10.0

Every arc was about 10 ps late at SS. With parasitics read, OpenSTA keeps the
load of each port net as it was when the SPEF was read. The model's session
set the 4 fF output load before the second ``read_spef``, so the load stayed
in the arrivals although ``write_timing_model`` removes the port loads, and
each table then added its own load on top. The view step now sets the output
loads to 0 before it reads the SPEF again, and checks that the constraints
it times the model with hold no input driver and no output load. A copy of
the constraints with a driver on every input and a wire load on every output
stopped the step::

  views: 118 input drivers and 112 output loads in the constraints of the timing model

Comparison with flat timing
---------------------------

The read-back now reads each Liberty view in ``sta`` and, with the LEF, in
``openroad``, and compares both readings with flat timing of the netlist and
SPEF, both sides without input drivers and derates. It fails when any port's
Liberty hold or setup is better than flat by more than 2 ps. Release 1.0's
committed Liberty files, read against the rebuilt database, failed it on
every output edge (208 at each corner in each reading), all of them on hold::

  compare ss liberty_sta_ss: output map_tready      525.3..605.2    397.7..415.4    525.3..605.2    577.8..661.0   206.7   -10.1
  FAIL: liberty_sta_ss: Liberty hold on det_tvalid (rise) is 163.7 ps better than flat
  readback compare: FAIL

The new views pass at both corners in both readings, which gave the same
figures. The worst difference of each output group, Liberty earliest minus
flat earliest (hold) and flat latest minus Liberty latest (setup), in ps:

.. list-table::
   :header-rows: 1

   * - Output
     - Hold SS, before / after
     - Hold FF, before / after
     - Setup SS, before / after
     - Setup FF, before / after
   * - ``det_tdata``
     - 32.5 / -0.2
     - 17.4 / -0.2
     - -9.6 / 0.4
     - -5.0 / 0.4
   * - ``det_tid``
     - 32.8 / -0.2
     - 17.5 / -0.2
     - -9.7 / 0.3
     - -5.1 / 0.3
   * - ``det_tlast``
     - 31.8 / -0.3
     - 17.1 / -0.3
     - -9.7 / 0.4
     - -5.1 / 0.4
   * - ``det_tvalid``
     - 163.7 / -0.1
     - 95.8 / -0.2
     - -10.0 / 0.2
     - -5.2 / 0.2
   * - ``map_tready``
     - 206.7 / 0.0
     - 123.3 / -0.2
     - -10.1 / 0.3
     - -5.2 / 0.3
   * - ``apb_prdata``
     - 22.6 / -0.2
     - 11.6 / -0.2
     - -9.6 / 0.5
     - -5.0 / 0.5
   * - ``apb_pready``
     - 104.6 / -0.1
     - 57.2 / -0.3
     - -10.0 / 0.4
     - -5.1 / 0.4
   * - ``apb_pslverr``
     - 21.2 / -0.3
     - 10.8 / -0.3
     - -9.6 / 0.3
     - -5.0 / 0.3

The input setup and hold slacks agreed with flat timing within 0.01 ps
before and after, so the input constraints needed no change. The remaining
0.5 ps on the outputs is the wire between each output buffer and its pin,
which the model's tables do not count. The widest spread between an
output's latest and earliest arrival is on ``map_tready[0]``, 194.9 ps at SS
and 117.8 ps at FF.

The rest of the read-back is unchanged: the LEF, the GDS, the budgets of
every port group from the Liberty views, and flat timing of both modes
(``func`` setup +40.5 ps and hold +12.1 ps at SS, hold +6.8 ps at FF;
``shift`` hold +5.3 ps at SS and +3.7 ps at FF, on ``scan_en``).

Not checked
-----------

* Drivers at the top were measured once, outside ``make``, in an OpenSTA
  session that put a BUFx4 on every input on both sides. Flat timing then
  read the latest clock-to-output up to 6.9 ps (SS) and 3.2 ps (FF) later
  than the views, the earliest 3.7 to 4.2 ps (SS) and 1.7 to 2.0 ps (FF)
  later, and input hold up to 3.2 ps (SS) and 1.4 ps (FF) worse. The model
  takes every arc with an ideal edge at the pin.
* No Liberty reader other than OpenSTA's, in ``sta`` and ``openroad``, read
  the views.
* The views of release 1.1 were not built here.
