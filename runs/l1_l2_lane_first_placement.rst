L1 and L2: first lane placement
===============================

L1 was the lane at full size with the planned 64 bins, synthesised with the
stock ripple-carry adder mapping and placed on a 62 um wide outline at 58%
utilization. It decided the number of bins and the adder mapping.

Synthesis gave 36,911 cells and 5,473 um2, against the plan's 22,000 placed
instances and 3,800 um2. One bin came to about 170 cells, not 110: its 64
flops and clock gate are as planned, but the 64:1 read multiplexer
of 64 bits maps to about 1.5 cells a bit. So ``BINS`` went to 32, the
setting nearest 22,000 placed instances, and the lane outline grew to
62 x 150 um.

Placement missed setup by 391 ps, all in the CORDIC columns and the trim::

    Startpoint: am_data[16]_reg
    Endpoint: u_datapath.u_phase_trim.g_stage[16].u_terms[15]_reg
     7    8.7   63.9   35.0  466.1 ^ u_datapath.u_phase_trim._2252_/Y (NAND2x2_ASAP7_75t_L)
    ...  (a chain of 14 AO21 cells, the ripple carry)
                            -390.8   slack (VIOLATED)

L2 repeated the run with 32 bins and the adders mapped to Kogge-Stone
prefix trees (Yosys ``+/choices/kogge-stone.v``). Failing endpoints by
module:

.. list-table::
   :header-rows: 1

   * - Module
     - L1 worst (ps)
     - L2 worst (ps)
     - L2 failing endpoints
   * - ``u_datapath.u_phase_trim``
     - -390.8
     - -312.3
     - 92
   * - ``u_datapath.u_cordic_pair``
     - not split out
     - -86.1
     - 156
   * - ``u_cordic_vector``
     - not split out
     - -57.1
     - 47
   * - ``u_bins``
     - not split out
     - -23.0
     - 2

TNS fell from -82.6 ns to -17.0 ns. The trim's first stage still chained
two dependent compares for its directions, the fan-out of the negate bits
and an eight-term sum, 1,195 ps of logic against 882 ps, which the adder
mapping alone can't fix. That led to run L3. Hold, clocks, routing and the
FF corner were not run.
