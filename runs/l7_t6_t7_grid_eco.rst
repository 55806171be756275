L7, T6 and T7: grids, port buffers and timing repair on extracted wires
=======================================================================

These runs followed the misses of L6 and T5. The machine they ran on was
shut down while T7 was being routed again by its ECO stage and while the
lane's sign-off still had mutants, levels and record to run, so their
databases are gone. Every figure below was read from their reports before
that. Run L8 rebuilt the lane from the same scripts: its placement, tree
and global route figures equal L7's, and after 2 hold swaps (L7: 5) it
ended at +29.5 ps of setup and +2.2 ps of hold with 37,214 cells.

Lane IR drop
------------

L6 read 0.61% of VDD drop near the lane's east edge. The M5 straps started
0.3 um from the core's west edge, so the last VDD strap stood 2.7 um short
of the east edge and the rails there were fed from one side only. Centring
the straps (offset 2.7 um) brought both rails under the lane's 0.5% share:

.. list-table::
   :header-rows: 1

   * - Run
     - VDD drop
     - VSS drop
   * - L6
     - 0.61%
     - not read
   * - L7
     - 0.35%
     - 0.33%

Timing repair on extracted wires
--------------------------------

L6 missed hold by 1.4 ps on two paths from ``scan_in`` to a chain's first
flop, and T5 missed setup by 6.9 ps and hold by 5.6 ps, all read as met at
global route. The ECO stage now reads the extracted wires and first swaps
threshold voltage flavours along the failing paths, which keeps every wire,
then runs the same setup and hold repair as the earlier stages with margins
of 5 and 2 ps. It routes again only when a cell was added, resized or moved,
or a net carries a router marker. Scan inputs also get 7 ps more hold margin
in every repair stage, since their path is a port buffer and one wire.

In L7 the ECO stage swapped 5 cells for hold and changed no net, so the
routing stayed as detailed route left it.

.. list-table::
   :header-rows: 1

   * - Stage
     - SS WNS (ps)
     - FF hold WNS (ps)
     - Cells
   * - placement
     - -8.7
     - +8.9 (SS, ideal)
     - 33,385
   * - clock tree
     - +10.7
     - +3.5
     - 37,107
   * - global route
     - +9.7
     - +5.0
     - 37,214
   * - final, extracted
     - +29.8
     - +2.1
     - 37,214

Detailed route took 88 minutes on eight threads and reached 0 markers after
5 passes. SLVT is 1.6% of instances.

``signoff run signoff/pmod_lane.toml`` on L7 passed lock, placement, size,
structure, design, lvs, equiv, electrical, parasitics, slack (30 of 30
items), corners, grid, crossings, routing, exceptions, constrained, clocks,
sdc, power, coverage, bench, ir, drc, rtl and gatesim. Mutants, levels and
record had not finished when the machine stopped. The lane's own reports on
L7 passed: the worst Gray bus is ``u_obs_buffer``'s read pointer, 140.3 ps
with 31.6 ps of spread at SS and 60.3 ps with 13.0 ps at FF; ``core_clk``
insertion 248.5 ps and skew 33.4 ps; ``lane_clk`` insertion 144.1 ps and skew
15.4 ps; code word launch skew 2.9 ps; SLVT 1.6%; utilization 64.3%.

Top grid and port buffers, T6
-----------------------------

T6 is the top on L6's views with four changes:

- ``add_pdn_connect -cut_pitch {0.078 0.078}`` on the via stacks from M2 and
  from the SRAMs' M4 pins up to M7, which removed T5's 25,050 V6.S.1-2-3
  markers.
- The row just above each lane is cut like the row below, which removed the
  four M2 shorts.
- Bumps in rows about 24 um apart, alternating VDD and VSS, with their
  columns on each rail's own M9 straps at most 50 um apart and out to both
  die edges (35 VDD and 24 VSS bumps, from 20 a rail).
- A buffer after every output port that a lane pin drives (the 96 slice code
  bits and 20 lane scan outputs).

``signoff run --only`` over the layout and timing checks on T6:

.. list-table::
   :header-rows: 1

   * - Check
     - T5
     - T6
   * - slack
     - setup -6.9 ps, hold -5.6 ps
     - PASS: setup +4.06 ps, hold +0.19 ps
   * - electrical
     - 116 output ports with no buffer
     - PASS
   * - ir
     - VDD 3.11%, VSS 3.76%
     - PASS: VDD 1.89%, VSS 1.76%
   * - drc
     - 25,050 V6.S.1-2-3, 1 V7.M7.EN.1
     - 1 V7.M7.EN.1 at (90.96, 6.47) um
   * - routing
     - 4 shorts
     - 1 M3 spacing marker
   * - crossings
     - lane reset pins (tool)
     - lane reset pins (tool), and 155 crossings from ``pclk``

T6 had 8,461 cells and 1,140.2 um2 of cell area. Two new faults showed:

- The tree stage had hung ``u_capture0``'s clock pin on a ``pclk`` tree net
  (``clknet_3_4_0_pclk``), the one whose arrival lay nearest, 213.6 ps off.
  The SRAM clock pins are now taken only from ``core_clk`` register sinks,
  and the stage fails when no tree net lies within 50 ps.
- V7.M7.EN.1: where an SRAM's M4 supply pin ends beside its edge, the SRAM
  grid leaves a 32 nm wide M7 stub, and the M7 to M8 connection put a via
  array on it that M7 cannot enclose. The grid stage now removes M7 to M8
  vias narrower than 0.1 um.

T6's first ECO stage had stopped on ``slice0_code[11]`` (STA-0511), an
output port that it looked up as a pin. It is now looked up with
``get_ports``.

The routing marker is an M3 spacing between a signal wire (``scan_en``'s
buffer net, at (148.83, 41.60) um) and a VSS via stack pad.

Flat timing
-----------

``scripts/flat_timing.tcl`` read each SPEF with ``read_spef -corner``, and
each read replaced the one before, so in runs T3 to T5 only ``u_lane3`` had
parasitics. It now reads every SPEF into both corners and fails a level of
which more than 10% of drivers have none (a case with an unmatched SPEF
fails with ``top has 8088 drivers without parasitics``). On L6 and T5 it
then read setup -6.9 ps at SS and hold -13.6 ps at SS and -6.3 ps at FF,
worst at ``u_dfe_input.input_valid_reg/D``, where T5's own run had read
-44.0 ps at FF. The DFE input registers read about 20 ps worse flat than in
the top alone, since their port budget counts from the mean ``core_clk``
arrival, which flat timing takes over the lanes' registers too. The top's
hold repair now keeps 25 ps more margin on the ``dfe_*`` inputs.

T7
--

T7 is the top on L7's views with all of the above. Global route read
+2.6 ps of setup and +5.0 ps of hold with 8,717 cells. Detailed route took
36 minutes and ended after 20 passes with one marker, again an M3 spacing
to a VSS via stack pad (net1314 at (29.79, 52.90) um). The ECO stage found
no path to swap (the slice code outputs read +4.6 to +4.9 ps) and was
routing the block again for the marker's net when the machine stopped.

Next top run
------------

A top built on provisional lane views (from L8's tree stage) ended its
detailed route, and the ECO stage's full second route, each with one M3
spacing marker between a scan enable net and a VSS rail stack pad, at
(89.46, 4.29) um and (246.10, 51.81) um, both at an SDFHx1 SE pin in the
row beside the rail. The rail stacks now keep two cuts a layer (M3 pad
106 nm wide, from 496 nm). No top run on L8's views with that grid has
finished yet.
