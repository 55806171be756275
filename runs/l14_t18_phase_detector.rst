L14 and T18: the phase detector laid out
========================================

Release 1.2 replaces the single cut of release 1.1 by a phase detector in the
top (plan, Marker alignment). Run L14 rebuilt the lane, whose tag launch moved
to the rising edge and whose lateness logic went to the top, from synthesis to
its views, with ``NUM_THREADS`` 8 throughout. Run T18 built the top on L14's
views. Both are development runs in the working build, not release runs.

L14
---

The lane's outline fell from 62.00 x 153.63 to 62.00 x 153.09 um. The routed
lane's own reports::

    ss wns_ps 23.5   ss hold_wns_ps 19.7   ff hold_wns_ps 2.6   cells 35120
    core_clk skew (ps) 39.7   lane_clk skew (ps) 24.8   code word launch skew (ps) 6.7
    Gray buses: worst 145.8 ps and 37.3 ps at SS, 62.5 ps and 15.3 ps at FF, PASS

``signoff`` on L14 before ``--record`` passed every check but gatesim, power,
ir and record. The first three stopped on the lane's ``delay_ps`` entry for
the line inverter, a cell that only the top has, and that entry was taken
out. The record check failed because the lane lost release 1.1's alignment
exceptions (11 exceptions against 13 recorded, longest ``set_max_delay``
1.201 ns against 1.116 ns). The bench's twelve runs took 42 s, over the 40 s
that the command asks for, which it notes as slow for gatesim and mutants.

T18
---

T18 took five attempts to reach a global route with timing nearly met. Each
failure and its fix:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Seen
     - Cause
     - Fix
   * - floorplan: die 258.12 x 204.93 um (52,897 um2), over the outline goal
     - the detector's 144 two-flop synchronizers and its status copies
       added 336 um2 of top cells
     - tap and tag capture in one flop each, the snapshot registers as the
       second stage, status read from the live registers, die capped at the
       goal (top cells 1,246 um2, 52.8% utilization)
   * - place: 312 supply pins unconnected
     - ``global_connect`` skips cells that are kept from change
     - the PDN stage lifts the keep flag while it connects supplies
   * - place: DPL-0033, tap 0's flop resized to SDFHx4 over its neighbour
     - setup repair on core_clk paths from the select and enable through
       the line, which no exception covered (slack -1,548 ps)
     - those paths bounded by ``-through`` the line's inputs
   * - place: -704.6 ps, tap flop to ``found``
     - the first-pair search mapped to a chain of 60 AO22 cells (1,579 ps)
     - a search tree of eight levels
   * - global route: -91.2 ps, then -14.9 ps, ``candidate`` to ``largest_held``
     - the window choice in one cycle
     - a four-stage pipeline of the choice
   * - global route: -27.8 ps lane 2 to tap 0, -8.2 ps toggle to tap 0
     - the lane's clock-to-output arc is 307 ps, and the calibration path
       113 ps, above their first bounds of 600 and 150 ps
     - bounds of 700 and 200 ps, and the decoder's offset K from 6 to 10

At T18's last global route (``5_1_grt``)::

    ss wns_ps -1.8   ss hold_wns_ps 27.7   ff wns_ps 100.9   ff hold_wns_ps 10.1   tns_ps -6.0   cells 12027

The four worst paths are the lanes' ``slice_code[5]`` outputs, -1.8 to -1.2 ps.
The lane's arc to that pin is 252 ps, 11 ps longer than in release 1.1,
because L14's ``lane_clk`` insertion grew from 137.9 to 146.5 ps. R3 had
+9.7 ps there. Detailed routing was started on this database.

Not yet run on T18: detailed routing to the end, the ECO and final stages,
``scripts/phase_line_report.tcl``, ``signoff`` at the top, flat timing, the
clock reports and the scan shift simulation. The figures that R rests on are
therefore still the plan's estimates.
