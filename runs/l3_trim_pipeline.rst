L3: trim directions one stage ahead
===================================

The trim now finds each stage's three directions one stage before the
rotation that uses them. The directions are parallel compares against
constant partial sums, and each rotation sum is a 3:2 compressor tree with
one final adder. This adds one stage, so the code register is at stage 19.
The datapath still matches the model bit for bit (200,000 random samples
and the directed cases), and all twelve bench runs pass.

.. list-table::
   :header-rows: 1

   * - Module
     - L2 worst (ps)
     - L3 worst (ps)
     - L3 with SLVT repair (ps)
   * - ``u_datapath.u_phase_trim``
     - -312.3
     - +50.5
     - +50.5
   * - ``u_datapath.u_cordic_pair``
     - -86.1
     - -91.1
     - +0.4
   * - ``u_cordic_vector``
     - -57.1
     - -35.5
     - +0.2
   * - ``u_bins``
     - -23.0
     - +37.2
     - +37.2
   * - lane WNS / TNS
     - -312.2 / -16,960
     - -91.0 / -5,647
     - 0.0 / 0

The SLVT repair was a trial on the L3 database (``repair_timing -setup``
with SLVT cells allowed), which swapped 189 of 34,379 instances to SLVT.
It showed that the remaining CORDIC paths close by repair, so the flow's
placement stage now runs that repair, and ABC maps for 800 ps rather than
the full period. The CORDIC pair's two iterations a stage stay as they are:
working both second-iteration results out in parallel would cost about
2,000 cells. Hold, clocks, routing and the FF corner were not run.
