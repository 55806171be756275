L5: the lane through clock tree, routing and sign-off
=====================================================

L5 is the first lane built to GDS: chains stitched at the end of placement,
clock trees, global route with repair, detailed route, fill, extraction and
stream-out, with the SS and FF corners loaded from the clock tree on. It was
then run through ``signoff run signoff/pmod_lane.toml`` in full.

Three attempts failed before it and each fixed something in the flow:

- The first chain list missed 32 scan flops. Setup repair in placement had
  resized them (SDFHx2, SDFHx4) or moved them to SLVT, and the stitching
  matched only ``SDFHx1_ASAP7_75t_L``. The chain check in CI found them
  (``32 scan flops in no chain``). Every SDFH master now counts.
- The first clock tree stopped in detailed placement (``DPL-0036``): clock
  buffers and dummy loads landed inside the fenced middle band without
  joining its group. Every cell left inside a band now joins it before each
  legalisation (``flow/region_members.tcl``).
- With a 15 ps hold margin, hold repair inserted 7,157 buffers. Most scan
  links join neighbouring flops with no logic, and on different leaves they
  read 5 to 25 ps short at FF once 10 ps of uncertainty and the clock
  derates are counted::

      u_loop_delay.entry[731]_reg/QN -> u_table_correct.word_delay[20]_reg/SI
        29.1 clock-to-Q, 153.2 - 120.4 = 32.8 ps of skew   -18.5 slack (VIOLATED)

  Before repair, 559 scan inputs and 113 data inputs were below 0 ps, and
  1,967 scan inputs below 5 ps. The margin is now 5 ps, the figure by which
  flat timing can read a lane's hold worse than the lane alone, and repair
  inserts 2,740 buffers.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - SS WNS (ps)
     - FF hold WNS (ps)
     - Cells
     - Note
   * - placement
     - -21.2
     - -12.0 (ideal)
     - 32,787
     - after stitching, before any tree
   * - clock tree
     - +10.1
     - +2.4
     - 37,121
     - 2,740 hold buffers
   * - global route
     - +9.9
     - +4.7
     - 37,289
     - no overflow, 21.7% of tracks used
   * - final, extracted
     - +27.8
     - +1.7
     - 37,289
     - 0 router violations after 8 iterations

Detailed routing took 83 minutes on eight threads, starting from 8,854
violations after its first pass. The lane's own reports on the final
database read 34.4 ps of ``core_clk`` skew and 245.2 ps of insertion, 17.6 ps
of ``lane_clk`` skew, 2.0 ps of code word launch skew on one leaf (the flops
had been on five leaves), 1.3% SLVT and 64.4% utilization. Every Gray
pointer bus reads at most 137.8 ps and 31.5 ps of spread at SS (58.6 and
11.6 ps at FF). The scan shift simulation passed through all five chains
(7,405 flops, 3,070 cycles).

Sign-off
--------

``signoff run`` passed 24 checks, among them slack in both modes at both
corners (setup +27.8 ps, hold +1.7 ps), clocks, crossings, equivalence,
routing, DRC, LVS, IR drop, power (20.6 mW), gate-level simulation, coverage
and mutants. It failed three:

- electrical: ``cfg_deskew_load``, ``core_rst_n`` and ``lane_rst_n`` meet
  logic with no buffer between, and 13 pins read up to 328 ps against the
  320 ps slew limit (``u_loop_delay._5293_/A`` worst). The global route
  estimate had them under the limit.
- structure: the two allowances for tied-off scan ports matched nothing,
  since the stitched netlist has none. They are removed.
- record: no recorded row yet.

The electrical misses are the first work of the ECO stage, which buffers
every switching input that reaches logic and repairs slew with a margin on
the routed database before fill.

ECO attempt
-----------

The ECO stage was run once on L5's routed database. It buffered the three
ports and repaired four slew and one capacitance violation under placement
estimates with a 20% margin (``Found 4 slew violations``), and destroyed the
wires of the 153 nets of new, moved or resized cells. The detailed router
then took its first pass over the whole lane and reported 13,267 markers,
more than the first route of L5 (8,854), so the run would have taken as long
as a full route. It was stopped, and its result is not used. Whether the
repair under placement estimates reaches all 13 pins was not seen.

RTL freeze
----------

L5 called for no RTL change: setup, hold, crossings, equivalence, the bench
on the final netlist, coverage (98.9% of lines, 98.0% of branches on the
top's draw) and mutants (29 of 30) pass, and every miss is in layout. The
RTL is frozen from commit 839a1e3. The sub-cycle phase measurement of the
second review's case 1 stays open as a reason for a later change.
