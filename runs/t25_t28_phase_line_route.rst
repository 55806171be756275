T25 and T27 to T29: clock slew at TT and the phase line's route
===============================================================

T25 is the top of commit 62a22b6 laid out again from its clock tree stage on
L17, to check the stray-sink change of that stage. T27 (commit cefede5) and
T28 are laid out from the floorplan with two changes for the phase detector
line that the plan's resolution rests on, and T29 is T27 again from the
clock tree stage with one change for the static drop. All are development
runs in the working build, not release runs.

Clock slew at TT
----------------

T23 failed sign-off's ``clocks`` check on 67.7 ps of clock slew at TT at five
of lane 3's table column registers, which the tree builder had hung on a
phase detector leaf 85 um away. The clock tree stage now offers a stray
register the leaves below the region taps by both of their names. T25 passes
the check (``--only clocks,electrical,slack,corners,parasitics``)::

    PASS  slack        36 of 36 items passed, 97 s
    FAIL  clocks       16 of 17 items passed, 175 s
            fail pending/slew/*: nothing fails under the pending row pmod:clocks:slew/*: remove the row
    figures: period_ns=0.941 setup_slack_ns=0.011522 hold_slack_ns=0.003057

The pending row was removed.

Phase line
----------

``scripts/phase_line_report.tcl`` on T25::

    spread of the compared paths                                5.1        5.2
    R = 2w + period + line + drift                            226.3      163.9
    FAIL FF: compared path spread 5.2 ps, the derivation takes 5.0 ps

The path reports from each lane's clock pin to tap 0 at FF showed where the
lanes part. Each route buffer pair is alike, but the 64 um wire from buffer
a to buffer b came out on different layers, and that stage took 32.7, 31.5,
27.9 and 27.0 ps on lanes 0 to 3 (15.1, 13.7, 15.7 and 12.0 fF).

Two changes followed:

- The clock tree stage gives the 144 tap flops and the calibration toggle a
  region and tap of their own. At the stage on T25's placement their clock
  arrivals spanned 1.9 ps (406.6 to 408.5 ps).
- A middle BUFx8 splits each 64 um wire. In T27 it stood half way.

T27 at FF, from each lane's clock pin, time after each cell::

    lane   a       middle  b       pair    output  tap 0
    0      201.27  220.86  240.26  259.94  266.13  276.65
    1      200.78  220.66  241.96  260.55  266.74  277.26
    2      201.18  230.56  254.13  272.61  278.54  289.06
    3      200.76  219.98  242.26  259.16  265.09  275.61

Lanes 0, 1 and 3 now agree within 1.7 ps, and the tap flops' clock arrivals
spread by 1.43 ps at SS and 1.05 ps at FF (T25: 3.98 and 2.88). Lane 2's wire to its
middle buffer carried 12.4 fF against 5.4 to 7.7 fF on the other lanes. At
half way the middle buffers of lanes 1 and 2 stood at the selector itself,
beside both pair gates, and lane 2's wire took a detour there. The report
failed on that lane alone::

    spread of the compared paths                               14.8       12.6
    R = 2w + period + line + drift                            241.0      175.5

T28 placed each middle buffer two fifths of the way from buffer a, so that
the inner lanes' middle buffers stood 6.4 um either side of the selector.
Its compared paths came within 5.5 ps at SS and 4.8 ps at FF, and the report
passed::

    spread of the compared paths                                5.5        4.8
    R = 2w + period + line + drift                            226.0      164.0
    phase_line_report: PASS

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 10 10 10 10

   * - Figure (ps)
     - T25 SS
     - T27 SS
     - T28 SS
     - T25 FF
     - T27 FF
     - T28 FF
   * - clock arrival spread over the tap flops
     - 3.98
     - 1.43
     - 2.25
     - 2.88
     - 1.05
     - 1.90
   * - spread of the compared paths
     - 5.1
     - 14.8
     - 5.5
     - 5.2
     - 12.6
     - 4.8
   * - R
     - 226.3
     - 241.0
     - 226.0
     - 163.9
     - 175.5
     - 164.0

T28 failed hold instead. Sign-off's ``slack`` check::

    fail hold/func/SS: -0.042697 ns (at least 0), dfe_data[6] to u_dfe_input.input_data[6]_reg/D; 1 of 4596 endpoints miss
    fail hold/func/FF: -0.030588 ns (at least 0), dfe_data[6] to u_dfe_input.input_data[6]_reg/D; 1 of 4596 endpoints miss

The DFE inputs are timed against the register whose clock arrival lies
nearest the mean of the top's registers. With the line's flops in a region
of their own and balanced to within 2 ps of that mean, sign-off picked a
tap flop (``u_phase_detector.u_tap_sync.q[44]_reg``), whose clock path
leaves the DFE register's after the root's delay chain. The hold check
takes the reference early and the register late over their whole clock
paths, with no reconvergence credit (26 ps apart already at the end of the
shared chain). ``input_data[6]_reg`` hung on
a leaf 43.6 ps long and arrived 53 ps after that reference. The ECO stage
reads the same constraints but picked another reference, saw -14.1 ps at
this endpoint and repaired it to +3.4 ps. T27, with the same clock tree
stage, kept a DFE register as its reference in sign-off and passed hold by
3.2 ps. The middle-buffer position of T28 is therefore not taken into the
flow until the input reference no longer depends on which register happens
to lie nearest the mean. The run record of L18 and T30 found the cause
elsewhere: the stages read the constraints before their wires.

Sign-off of T27
---------------

The lane's sign-off on L17 with the present bench::

    SIGNOFF PASS pmod_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top's on T27::

    FAIL  ir           1 of 2 items passed, 1444 s
            fail drop/VSS: 2.5054 % (at most 2.5), 17.5 mV at core_clock_delay_2 (130.653, 2.7)
    FAIL  record       16 of 17 items passed, 0 s
            fail excepted_endpoints: 1280, recorded as 1278 (within 0.02)
    SIGNOFF FAIL pmod (not signed off): 27 passed; failed: ir, record; open: sdc; not applicable: frozen, antenna, rebuilt, faults

Setup slack is +11.5 ps, hold +3.2 ps, and mutants 27 of 30 and 18 of 20
in control logic. The drop lies at the root's delay chain on the south
edge, beside the core_clk pin. The clock tree stage places the root, its
delay chain, every region's branch buffer and every region's delay buffers
there, and the line's own tap added one branch buffer and two delay
buffers to that cluster (T23: 2.45%). The record figure counts the
endpoints under exceptions, which the line's tap moved by two; it was
renewed with ``--only exceptions,constrained,sdc --record``.

T29 placed each region's delay buffers beside its tap instead of beside the
root (17 BUFx2 in T27). Its static VSS drop fell to 2.41% and sign-off's
``ir`` passed, but its ``slack`` failed on the same DFE input as T28, by
41.6 ps at SS, with a tap flop again as the input reference. The flow keeps
T27's stage until the input reference is made independent of which register
lies nearest the mean. The drop and the DFE input hold compete for the
same south edge: a 45 ps hold margin on the DFE inputs raised the drop to
2.88% in run T20.

Timing of the final stage (the stage's own report, SS setup and FF hold)
------------------------------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20

   * - Run
     - Setup (ps)
     - Hold at FF (ps)
     - Cells
   * - T25
     - +11.5
     - +5.8
     - 12,246
   * - T27
     - +11.5
     - +3.2
     - 11,935
   * - T28
     - +11.5
     - -33.3
     - 12,018
   * - T29
     - +11.5
     - -23.7
     - 11,894

The final stage's own hold figures of T28 and T29 come from the constraints
written at global route, whose input reference differs again from the one
that sign-off picks; sign-off's figures are given above.
