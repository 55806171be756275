T3: the top through clock tree and global route
===============================================

T3 is the top on the views of lane run L5, written one corner a session from
L5's final database and SPEF. It was built through clock trees and global
route, and its detailed route was still running when this record was
written, so no sign-off run of the top exists yet.

The tree stage held the 14 macro clock pins off ``core_clk``, built the tree
over the top registers (mean arrival 195.9 ps at SS), and hung each pin back
on it::

    cts: u_table_port0.u_lin.u_macro on clknet_2_1_0_core_clk, target 135.9 ps, off by 9.5 ps
    cts: u_lane0 on core_clk, target -16.5 ps, off by 16.5 ps

Each lane's own ``core_clk`` arrival (212.4 ps) is longer than the whole top
tree, so every lane went onto the port net itself. Hold repair at the tree
stage added 1,355 buffers, most on SRAM inputs.

.. list-table::
   :header-rows: 1

   * - Stage
     - SS WNS (ps)
     - FF hold WNS (ps)
     - Cells
     - Note
   * - clock tree
     - +8.8
     - +1.6
     - 8,720
     - slice outputs bind: 290.2 ps of 299
   * - global route
     - +8.1
     - -50.4
     - 9,553
     - no overflow, 12.2% of tracks used

The clock report on the global route database fails::

    core_clk insertion (ps)                       513.6    595.0  PASS
    core_clk skew (ps)                            177.7    100.0  FAIL
    utilization (target 0.52)                     0.471
    channel u_lane0 to u_lane1 (um)                2.03     12.0  PASS

The worst FF hold path shows why. The port net now carries four long
branches to the lane pins with no buffer, so the root buffer sees 79 ps at
its input, and one tree buffer that took SRAM pins reads 171.6 ps::

    171.6  347.9 ^ clkbuf_4_4_0_core_clk/Y (BUFx12_ASAP7_75t_L)
    -50.4   slack (VIOLATED)   u_calibration_sequencer.read_index_reg/SI

``repair_clock_nets`` did not buffer these branches. The next tree stage must
give each hung macro pin its own clock buffer at the pin, driven from the
chosen net, and the lanes a buffered branch from the root. With a lane
arrival of 212 ps against a top tree of about 200 ps, the top registers will
also need extra insertion, or the lane tree less, to meet the 100 ps skew
over both levels.

The first detailed route of T3 sat at 81 markers from its ninth pass on and
was stopped after its tenth of up to 64 passes, which is why detailed
routing now stops after 20. The rerun with that cap reached 58 markers by
its fourteenth pass.
