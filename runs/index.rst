Runs
====

Every run that decided something, newest last. Slack is at SS (0.63 V,
100 C) with 5% derates and 30 ps setup uncertainty. Up to L4 and T2 the runs
stop at placement, with the platform's estimated wire RC and ideal clocks,
hold at SS only, and area as standard-cell area after synthesis, scan flops
excluded. From L5 on, slack is sign-off's on the extracted layout with
propagated clocks, hold is at FF, cells are placed instances without fill
and taps, and area is sign-off's cell area.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 9 11 9 9 8 8 8

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Cells
     - Area (um2)
     - Overflow
     - DRC
   * - L1
     - lane, 64 bins
     - placement
     - -390.8
     - -82,648
     - -10.1
     - 34,284
     - 5,473
     - not run
     - not run
   * - L2
     - lane, 32 bins
     - placement
     - -312.2
     - -16,960
     - n/a
     - 34,592
     - 4,610
     - not run
     - not run
   * - L3
     - lane, 32 bins
     - placement
     - -91.0
     - -5,647
     - n/a
     - 32,700
     - not kept
     - not run
     - not run
   * - T1
     - top
     - placement
     - +115.9
     - 0
     - -9.6
     - 7,058
     - 998
     - not run
     - not run
   * - L4
     - lane, 32 bins
     - placement
     - -8.3
     - -17.3
     - -10.1
     - 33,246
     - 4,670
     - not run
     - not run
   * - T2
     - top
     - placement
     - +106.8
     - 0
     - -9.5
     - 7,163
     - 996
     - not run
     - not run

   * - L5
     - lane, 32 bins
     - GDS
     - +27.8
     - 0
     - +1.7
     - 37,289
     - 5,812
     - 0
     - 0

   * - T3
     - top
     - GDS
     - -1.4
     - -1.6
     - -25.9
     - 9,553
     - 1,215
     - 0
     - 58

   * - T4
     - top, on L5
     - ECO (stopped)
     - +8.1 (grt)
     - 0
     - +5.1 (grt)
     - 8,390
     - not run
     - 0
     - 2

   * - L6
     - lane, 32 bins
     - GDS
     - +29.4
     - 0
     - -1.4
     - 37,209
     - 5,807
     - 0
     - 0

   * - T5
     - top
     - GDS
     - -6.9
     - -11.0
     - -5.6
     - 8,485
     - 1,135
     - 0
     - 4 shorts, 25,051 deck markers

   * - L7
     - lane, 32 bins
     - GDS
     - +29.8
     - 0
     - +2.1
     - 37,214
     - not read
     - 0
     - 0

   * - T6
     - top
     - GDS
     - +4.1
     - 0
     - +0.2
     - 8,461
     - 1,140
     - 0
     - 1 router marker, 1 V7.M7.EN.1

   * - L8
     - lane, 32 bins
     - GDS
     - +29.5
     - 0
     - +2.2
     - 37,214
     - not read
     - 0
     - 0

   * - L9
     - lane, chains by leaf
     - GDS
     - +28.2
     - 0
     - +2.5
     - 35,174
     - 5,660
     - 0
     - 0

   * - T8
     - top, 203.04 um die, provisional lane views
     - GDS
     - not a result
     - not a result
     - not a result
     - 8,566
     - not read
     - 0
     - 0 router markers

   * - T9
     - top, 203.04 um die
     - GDS
     - +6.9
     - 0
     - +2.1
     - 8,506
     - 1,147
     - 0
     - 0 router markers, no judged DRC class

   * - L10
     - lane, marker alignment
     - GDS
     - +8.7
     - 0
     - +3.0
     - 35,421
     - 5,698
     - 0
     - 0 (IR 0.504% of VSS)

   * - T10
     - top, 203.31 um die, on L10
     - GDS
     - -22.5
     - -1,983
     - +2.1
     - 9,120
     - 1,200
     - 0
     - 0 router markers, no judged DRC class

   * - L11
     - lane, no lane_clk delay buffers
     - GDS
     - +9.7
     - 0
     - +2.2
     - 35,279
     - 5,681
     - 0
     - 0

   * - T11
     - top, 203.31 um die, on L11
     - GDS
     - -52.8
     - -2,220
     - -1.2
     - 8,735
     - 1,163
     - 0
     - 0 router markers
   * - L12
     - lane, falling-edge flops at the mean
     - GDS
     - +9.7
     - 0
     - +2.2
     - 35,279
     - 5,681
     - 0
     - 0
   * - T12
     - top on L12, hold margin 10 ps
     - GDS
     - +9.7
     - 0
     - +2.9
     - 9,017
     - not run
     - 0
     - 0 router markers
   * - T13
     - top on L12, last-level tree buffers moved
     - GDS
     - +7.6
     - 0
     - +4.7
     - 9,112
     - 1,191
     - 0
     - 0 router markers
   * - R1
     - both levels, release 1.0 from a clean checkout
     - GDS
     - +9.7 lane, +7.6 top
     - 0
     - +2.2 lane, +4.7 top
     - 35,279 and 9,112
     - 5,681 and 1,191
     - 0
     - 0 router markers
   * - L13
     - lane, release 1.0 inputs rebuilt on a second machine
     - GDS
     - +9.7
     - 0
     - +2.2
     - 35,279
     - not run
     - 0
     - not run
   * - T14
     - top of release 1.0 on L13
     - GDS
     - +7.6
     - 0
     - +4.7
     - 9,112
     - not run
     - 0
     - not run
   * - T15
     - top, clock regions, lane pins on the root net
     - GDS
     - not run
     - not run
     - not run
     - not run
     - not run
     - 0
     - not run
   * - T16
     - top, clock regions and lane H-tree
     - GDS
     - +9.7
     - 0
     - +2.7
     - 8,912
     - 1,183
     - 0
     - pass
   * - T17
     - T16 with placement density 0.6001
     - GDS
     - +9.7
     - 0
     - +7.1
     - 8,976
     - not run
     - 0
     - not run
   * - R2
     - both levels, release 1.1 from a clean checkout
     - GDS
     - +9.7 lane, +9.3 top
     - 0
     - +2.2 lane, +2.8 top
     - 35,279 and 8,910
     - 5,681 and 1,183
     - 0
     - pass
   * - E2
     - lane, R2's routed lane through the ECO stage at margins of 20 and 6 ps
     - GDS
     - +11.0
     - 0
     - +6.0
     - 35,279
     - 5,681
     - 0
     - pass
   * - E3
     - top, R3's routed top through the ECO stage at margins of 20 and 10 ps
     - GDS
     - +9.7
     - 0
     - +1.8
     - 8,910
     - 1,188
     - 0
     - pass
   * - R3
     - both levels, release 1.1 from a clean checkout of 7486640
     - GDS
     - +9.7 lane, +8.6 top
     - 0
     - +2.2 lane, +2.9 top
     - 35,279 and 8,910
     - 5,681 and 1,183
     - 0
     - pass
   * - L14
     - lane, release 1.2 RTL (tag launch on the rising edge)
     - GDS
     - +23.5
     - 0
     - +2.6
     - 35,120
     - 5,660
     - 0
     - pass
   * - T18
     - top with the phase detector, on L14's views
     - global route
     - -1.8
     - -6.0
     - +10.1
     - 12,027
     - not run
     - not run
     - not run
   * - L15
     - lane, L14's inputs in a fresh build folder (the same figures)
     - GDS
     - +23.5
     - 0
     - +2.6
     - 35,120
     - 5,660
     - 0
     - pass
   * - T19
     - top with the line selector, SLVT route and K = 8, on L15
     - GDS
     - +7.5
     - 0
     - -43.2 (``dfe_data[6]`` left open by the router)
     - 12,285
     - not run
     - 0
     - fail (one open)
   * - T20
     - T19 from the clock tree stage with a 45 ps DFE hold margin
     - GDS
     - +7.5
     - 0
     - +3.9
     - 12,667
     - 1,644
     - 0
     - pass
   * - L16
     - lane, L15 from its routed database with a 6 ps ECO hold margin
     - GDS
     - +14.9
     - 0
     - +6.0
     - 35,121
     - 5,660
     - 0
     - pass
   * - T21
     - top with two snapshots a slot, the AOI22 selector and the VSS stub's
       vias, on L16
     - GDS
     - +6.6
     - 0
     - +4.3
     - 12,071
     - 1,618
     - 0
     - pass
   * - L17
     - lane with the mended restart handshake and bin readout, from
       synthesis, height capped at 153.75 um
     - GDS
     - +17.7
     - 0
     - +5.3
     - 34,642
     - 5,763
     - 0
     - pass
   * - T22
     - top with the mended APB bridge and slave, from synthesis, on L17;
       final stage's own slack, sign-off stopped
     - GDS
     - +5.5
     - 0
     - +2.4
     - 12,060
     - not run
     - 0
     - not run
   * - T23
     - T22 with the slave sending a transfer one edge after taking it
     - GDS
     - +11.5
     - 0
     - +6.2
     - 12,274
     - 1,632
     - 0
     - pass
   * - T25
     - T23's placement, clock tree stage with the stray-sink leaf names;
       sign-off's timing and clock checks only
     - GDS
     - +11.5
     - 0
     - +3.1
     - 12,246
     - not run
     - 0
     - not run
   * - T27
     - top from the floorplan with the phase line's own clock tap and
       middle route buffers half way, on L17
     - GDS
     - +11.5
     - 0
     - +3.2
     - 11,935
     - 1,612
     - 0
     - pass
   * - T28
     - T27 with the middle route buffers two fifths of the way; sign-off's
       timing checks only
     - GDS
     - +11.5
     - 0
     - -42.7 (SS)
     - 12,018
     - not run
     - 0
     - not run
   * - T29
     - T27 from the clock tree stage with the regions' delay buffers beside
       their taps; sign-off's timing checks only
     - GDS
     - +11.5
     - 0
     - -41.6 (SS)
     - 11,894
     - not run
     - 0
     - not run
   * - L18
     - lane, L17 from its clock tree database with the stages' constraints
       read after their wires
     - GDS
     - +12.4
     - 0
     - +6.0
     - 34,654
     - 5,766
     - 0
     - pass
   * - L19
     - L18's stages from the floorplan, 153.09 um tall with a 0.81 um
       margin; final stage's own slack
     - GDS
     - +8.8
     - 0
     - +6.0
     - 34,719
     - not run
     - 0
     - not run
   * - T30
     - top with the mended APB slave, from synthesis, on L18
     - GDS
     - +11.3
     - 0
     - +3.6
     - 12,159
     - 1,629
     - 0
     - pass
   * - T31
     - T30's stages on L19; final stage's own slack, skew 86.9 ps
     - GDS
     - +7.3
     - 0
     - +5.6
     - 11,916
     - not run
     - 0
     - not run
   * - T32
     - T30 from the clock tree stage with a seven-stage delay chain and
       8 ps more hold on the lanes' scan inputs; final stage's own slack
     - GDS
     - +11.3
     - 0
     - +3.4
     - 12,197
     - not run
     - 0
     - not run
   * - T33
     - top on L18 from T30's netlist: 22-site die margin, route rows
       blocked, 8 ps more hold on the lanes' scan inputs; final stage's own
       slack, sign-off stopped after failing lvs and gatesim
     - GDS
     - +11.5
     - 0
     - +2.2
     - 12,100
     - not run
     - 0
     - pass
   * - T34
     - T33 with the route rows filled by fixed filler cells; final stage's
       own slack, phase line spread 9.3 ps at FF
     - GDS
     - +11.5
     - 0
     - +4.3
     - 12,065
     - not run
     - 0
     - not run
   * - T35
     - T34 with a spacing rule on the route wires
     - GDS
     - +11.5
     - 0
     - +0.9
     - 12,068
     - 1,623
     - 0
     - pass

Records: `L1 and L2 <l1_l2_lane_first_placement.rst>`_, `L3 <l3_trim_pipeline.rst>`_,
`L4 and T2 <l4_t2_trial_netlist.rst>`_, `L5 <l5_lane_routed.rst>`_,
`T3 <t3_top_first_route.rst>`_, `T4 <t4_top_clock_root.rst>`_, `L6 and T5 <l6_t5_clean_signoff.rst>`_, `L7, T6 and T7 <l7_t6_t7_grid_eco.rst>`_ (L8 too), `L9, T8 and T9 <l9_t8_t9_outline_chains.rst>`_, `L10, L11, T10 and T11 <l10_l11_t10_t11_marker_layout.rst>`_, `L12, T12 and T13 <l12_t12_t13_clock_balance.rst>`_, `R1 <r1_release.rst>`_, `M1 <m1_mutant_tests.rst>`_ (the bench checks after release 1.0), `E1 <e1_eco_repair.rst>`_ (the ECO stage's timing repair on a routed lane), `E2 and E3 <e2_e3_eco_signoff.rst>`_ (that repair through sign-off at both levels), `L13 and T14 to T17 <t14_t17_top_clock_tree.rst>`_, `R2 <r2_release.rst>`_, `R3 <r3_release.rst>`_, `L14 and T18 <l14_t18_phase_detector.rst>`_, `L15, T19 and T20 <l15_t19_t20_line_selector.rst>`_, `L16 and T21 <l16_t21_two_snapshots.rst>`_, `L17, T22 and T23 <l17_t22_port_mends.rst>`_, `T25 and T27 to T29 <t25_t28_phase_line_route.rst>`_, `L18, L19 and T30 to T32 <l18_t30_apb_response.rst>`_, `T33 to T35 <t33_t35_outline_route_rows.rst>`_ and `M2 <m2_adder_range_deskew_load.rst>`_ (bench checks for the AM-AM adder's range and deskew loads). T12 was not put through sign-off, so its row gives the final stage's own report. T1 was the top's first placement, on the
views of a lane build before L3.

The pictures ``pmod_place.png`` and ``pmod_lane_place.png`` are drawn from the
placed DEF of runs T2 and L4, ``pmod_lane_route.png`` from the final DEF of
run L14 and ``pmod_route.png`` from that of run T35, by
``scripts/layout_picture.py``, with cells coloured by unit.
