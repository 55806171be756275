L4 and T2: trial netlist placed at both levels
==============================================

L4 is the lane from the committed flow: 32 bins, Kogge-Stone adders, ABC
mapping for 800 ps, scan flops swapped in at the floorplan, and a setup
repair after global placement in which SLVT cells are allowed. T2 is the top
placed on L4's abstract and SS timing model.

Before the setup repair the lane had 136 failing endpoints, all in the two
CORDICs::

       0* |  ... |  -72.137 |    -2655.5 |    -4149.0 |    136 | u_datapath.u_cordic_pair...
    final |  ... |    0.111 |    -1180.0 |        0.0 |      0 |

The repair resized 144 cells, most of them to SLVT (0.3% of the lane's
instances). After detailed placement the lane reads::

    Startpoint: u_cordic_vector.y[23]_reg
    Endpoint: u_cordic_vector.y[12]_reg
                                  -8.3   slack (VIOLATED)

which is within the 47 ps (5% of the period) that the trial netlist allows.
The top's worst path is an APB bridge register into the core domain, with
107 ps of slack. That slack leaves out the paths inside the lanes, which the
lane model times only at its ports.

.. list-table::
   :header-rows: 1

   * - Figure
     - L4 lane
     - T2 top
   * - WNS / TNS (ps)
     - -8.3 / -17.3
     - +106.8 / 0
   * - hold WNS, ideal clocks (ps)
     - -10.1
     - -9.5
   * - slew, capacitance and fanout violations
     - 0
     - 0
   * - placed instances, taps left out
     - 33,246
     - 7,163
   * - die (um)
     - 62.00 x 153.09
     - 258.12 x 209.25
   * - utilization
     - 0.579 at the floorplan, 0.592 placed
     - 0.412 at the floorplan, 0.457 placed
   * - SLVT share
     - 0.3%
     - 0%
   * - floorplan check
     - 742 passed, 0 failed
     - 1,297 passed, 1 failed (utilization)

Two fixes came from the run before L4, which left 7,673 slew violations:
the functional SDC holds ``scan_en`` at 0, so repair skipped that net and
left every SE pin on one wire (now freed during ``repair_design``), and each
SI tie cell served 64 flops (now 16).

Hold at -10 ps is the hold uncertainty on back-to-back registers with ideal
clocks. It waits for the clock tree and the FF corner, which were not run.
The top misses 52% utilization because its own cells are about 1,000 um2,
where the plan took 1,900 um2, and the SRAM band can't be made lower. The
lane holds 33,246 instances where the plan took about 22,000, so its outline
is 153 um tall rather than 106 um. Routing, clock trees, parasitics and the
FF corner were not run.
