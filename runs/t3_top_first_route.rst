T3: the top to GDS and its first sign-off run
=============================================

T3 is the top on the views of lane run L5, written one corner a session from
L5's final database and SPEF. It was built through clock trees, global route
and a detailed route stopped after 20 passes with 58 markers. The ECO stage
was not run: it would have added 88 port buffers and rerouted the whole top,
so its output database was a copy of the routed one, and the final stage
filled, extracted and streamed that.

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
routing now stops after 20. The rerun with that cap ended at 58 markers, 57
of them within 2 um of the west pin edge of ``u_capture1`` (x 73.5 to
74.3 um), where signal vias and wires crowd the supply shapes on M3, M4 and
V3. That pin edge faces the back of lane 0's AM table across a 10 um gap
with its 2 um keep-outs, and the grid and the pin escapes share what is
left.

Final and sign-off
------------------

On the extracted top the flow read SS setup -1.4 ps and FF hold -25.9 ps.
The clock report reads 212.9 ps of ``core_clk`` skew over both levels and
511.5 ps of insertion, and 17.6 ps on each lane clock. Flat timing in sta,
with every lane's netlist and SPEF, passes setup (+11.5 ps at SS) and misses
hold by 13.1 ps at FF (66 endpoints) in func and 10.6 ps (16) in shift.

``signoff run signoff/pmod.toml`` passed 20 checks, among them design,
structure, equivalence, bench, coverage, mutants, gatesim, rtl, grid,
macros, placement, power (142.8 mW with the lanes), constrained, exceptions
and sdc. The scan shift simulation passed through all 23 chains (30,919
flops, with the lane netlist in every lane). The run failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - electrical
     - tree inputs at 358 ps against 320
     - hung pins without clock buffers
   * - slack
     - setup -1.4 ps, hold -25.9 ps
     - the same tree branch
   * - clocks
     - DFE port registers 96.7 ps apart against 47
     - the same tree branch
   * - routing, drc, lvs
     - 15 rule items, 57 DRC markers, 3 shorts
     - the ``u_capture1`` pin edge
   * - ir
     - VSS 10.1% against 2.5%
     - not yet read, VDD passes
   * - crossings
     - reset pins into the lanes
     - the check does not follow a pin into a hardened block
   * - record
     - no recorded row
     - the run was not recorded, since it fails

The lane reset pins were listed as reset crossings after this run started;
a crossings run of its own then failed only on the pins into the lanes.
Every item stands in ``signoff/pending`` with its figure.
