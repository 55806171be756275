L15, T19 and T20: the line selector and the first measured R
============================================================

L15 rebuilt the lane from a fresh build folder on the inputs of L14, with
``NUM_THREADS`` 8. It reproduced L14 exactly (35,120 cells, the same clock
report: ``lane_clk`` insertion 146.5 ps, skew 24.8 ps, code word launch skew
6.7 ps), so the lane's figures below are L14's. T19 and T20 are development
runs of the top in the working build, not release runs.

T19: the selector
-----------------

The first global route of T19, on the commit before the selector, timed
the four compared paths from each ``lane_clkK`` pin of a lane to tap 0 with
the placement's wire estimate::

    lane 0  585.3 ps  AO222x2, AO21x1, AND2x2, line
    lane 1  584.9 ps  AO222x2, AO21x1, AND2x2, line
    lane 2  582.6 ps  AO222x2, AO21x1, AND2x2, line
    lane 3  567.2 ps  INVx1, OAI22x1, AO21x1, AND2x2, line

Synthesis had built the multiplexer ahead of the line from different gates
for lane 3, 17 ps faster, against the 8 ps that the plan allows for the
spread of the compared paths. The selector is now a module of kit cells
(``rtl/line_select.sv``), placed by ``flow/phase_line.tcl`` beside the route
buffers, in which the lanes differ only by the pin order of two gates. The
route buffers and the selector became SLVT, and so did the calibration
path, so that its length in taps is nearly the same at both corners. The
phase line report, run on the global route with the placement's wire
estimate, then gave:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Figure at SS (ps)
     - synthesized multiplexer
     - selector, LVT route
     - selector, SLVT route
   * - longest compared path
     - not run
     - 512.7
     - 462.0
   * - spread of the compared paths
     - not run
     - 2.9
     - 2.3
   * - calibration path, taps at SS and FF
     - not run
     - 9.79 and 9.14
     - 7.69 and 7.77
   * - R (decoder offset K)
     - not run
     - 253.1 (K = 10)
     - 233.4 (K = 8)

The report's first run on the selector also showed three faults of the
script itself, fixed before these figures: the calibration path's time
lacked its launching clock arrival (the line's paths carry
``-ignore_clock_latency``), the FF figures asked for hold paths, which
``set_false_path -hold`` removes, and the rising against falling term
compared the edges at each tap's pin rather than per launch direction.
With K = 8 both corners lie within half a tap of the decoder's offset.

The lanes' ``slice_code[5]`` outputs stood at -1.5 ps at this global route,
as in T18. The top's lane clock buffers became BUFx12f SLVT, which gave
+5.3 ps there, while the observation inputs on the same clocks keep 129 ps.

T19 routed
----------

T19 went through detailed routing, the ECO stage and the final stage (route
979 s, ECO 94 s, final 49 s at 8 threads)::

    ss wns_ps 7.5   ss hold_wns_ps -41.2   ff wns_ps 118.9   ff hold_wns_ps -29.4   cells 12285
    core_clk skew (ps) 56.7 (design target 75)

``make top-phase-report`` on the routed and extracted top::

    mean tap delay tau                                15.18       8.49
    calibration path to tap 0, in taps (1 + D_C / tau)       7.69       7.88
    spread of the compared paths                                7.3        6.1
    OCV, 10% of the longest compared path from the pin         47.2       27.8
    w                                                          85.6       52.2
    R = 2w + period + line + drift                            248.3      171.0
    FAIL SS: R = 248.3 ps, above 235 ps
    FAIL FF: compared path spread 6.1 ps, the derivation takes 5.0 ps

R misses 235 ps at SS by 13.3 ps, and the FF spread misses its allowance
although R at FF is 171 ps. Against the plan's estimate, the line is
slower (15.2 against 12.7 ps a tap), the compared path is longer (472 ps
from the lane pin, where the plan had 390 ps with the lane's clock), the
routed wires of the four matched routes differ (7.3 ps at SS, 2.3 ps with
the placement's estimate), and the rising against falling term is 10.6 ps
against 5 ps. Two changes would each take most of the miss: a decoder that
averages a rising and a falling launch of every lane (the rising against
falling term, about 21 ps of R at SS), and routes of the four compared paths
that match after detailed routing (about 10 ps). Neither was made in this
run.

``signoff run --only slack`` on T19 failed hold at one endpoint::

    fail hold/shift/SS: -0.043158 ns (at least 0), dfe_data[6] to u_dfe_input.input_data[6]_reg/D; 1 of 4370 endpoints miss

The DFE inputs count their hold budget from the top register nearest the
mean ``core_clk`` arrival, which carries the 5% early derate with no common
path credit, while the capture register on a late leaf carries the late
derate. The clock tree stage saw this path met, and the ECO stage's own
timing of it (-11.9 ps, then met after two threshold swaps) did not agree
with the final stage's. T20 repeats T19 from the clock tree stage with a
hold margin of 45 ps on the DFE inputs (``INPUT_HOLD_MARGINS_top``).

T20
---

T20 repeated T19 from the clock tree stage with the DFE hold margin::

    ss wns_ps 7.5   ss hold_wns_ps 28.8   ff wns_ps 118.5   ff hold_wns_ps 3.9   cells 12667
    core_clk skew (ps) 52.5 (design target 75)

The margin added 382 cells. ``signoff`` on T19 had also shown that the
router left ``dfe_data[6]`` open between its port and its port buffer
(``routing`` and ``lvs``, opens; ``parasitics``, no or partial parasitics
on that net), which is the one input that missed hold. T20 has no open.

``make top-phase-report`` on T20::

    mean tap delay tau                                15.10       8.43
    calibration path to tap 0, in taps (1 + D_C / tau)       7.79       7.97
    spread of the compared paths                                6.4        4.5
    w                                                          84.9       50.5
    R = 2w + period + line + drift                            245.1      166.7
    FAIL SS: R = 245.1 ps, above 235 ps

R at SS misses by 10.1 ps. It stands in ``signoff/pending`` under the
report's own key.

``signoff`` on T19 also failed ``exceptions``: the ``set_max_delay`` and
``set_false_path -hold`` from ``core_clk`` through the line's inputs to the
tap flops matched no path in any mode. Written from the calibration toggle
and the selector's enable flops instead, both matched (``--only exceptions``
on T19). The hold exception was then dropped, since the shortest of these
paths passes a clock-to-Q and three gates, so these paths keep their hold
checks. T20 was placed with the earlier form, and its sign-off reads the
new one.

Sign-off
--------

``signoff run signoff/pmod_lane.toml`` on L15, with the RTL of this commit::

    SIGNOFF PASS pmod_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

``signoff run signoff/pmod.toml --record`` on T20::

    FAIL  ir           1 of 2 items passed
            fail drop/VSS: 2.8791 % (at most 2.5), 20.2 mV at hold2744 (90.585, 5.94)
    FAIL  levels       0 of 1 items passed
            fail pmod_lane: no run of its own has judged this GDS
    OPEN  sdc          25 of 27 items passed
    SIGNOFF FAIL pmod (not signed off): 26 passed; failed: ir, levels; open: sdc; not applicable: frozen, antenna, rebuilt, faults, record

Slack, routing, LVS, DRC, exceptions, bench, gatesim, mutants and coverage
passed. ``levels``, the top's power and its IR drop ran before the lane's run had
ended, so the lanes' power was left out of both. Run again once it had,
``--only power,levels --record`` gave 145.19 mW and passed ``levels``, and
``--only ir`` gave::

    fail drop/VSS: 3.2234 % (at most 2.5), 22.6 mV at hold2744 (90.585, 5.94)

Without the lanes' power the VSS drop was 2.50% on T19 (2.5014%, at a DFE
port buffer near the same place) and 2.88% on T20, so the 382 DFE hold
buffers of T20 added about 0.4 points. Since the margin answered a miss at
an open net, it was taken out again after T20. R3 had 2.20% with the
lanes' power. What raised the drop over the DFE row since R3 is not found
yet, and the drop stands in ``signoff/pending``.

Read for the next step, and not yet compared with R3: the VSS rail has 120
source points against 175 for VDD (VDD drop 2.18% on the same run), the
worst VSS points lie in the DFE row at the core's south edge under lane 1
(90.6, 5.9 um), and the power check's instance list gives every SRAM
about 2.99 mW, the four 256x32 tables included, for which the requirements
take 2.0 mW.

Own checks on L15 and T20:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - phase line report
     - FAIL, R = 245.1 ps at SS (166.7 ps at FF)
   * - clock reports, top and lane
     - PASS: ``core_clk`` insertion 428.7 ps and skew 52.5 ps, lane clock
       skew 24.8 ps, code word launch skew 6.7 ps, SLVT 2.1% (top)
   * - Gray bus report
     - PASS (L15 is L14)
   * - flat timing, func and shift
     - SS PASS (setup +5.0 ps, hold +19.8 ps in func); FF FAIL, hold
       -0.4 ps at ``u_lane3/u_obs_buffer.memory[191]_reg/SI`` in both modes
   * - floorplan check, lane and top
     - lane PASS; top FAIL, utilization 0.541 against 0.52 with a tolerance
       of 0.01 (1,322 items passed)
   * - scan shift simulations
     - PASS, 5 lane chains and 23 top chains
   * - four-state reset simulation
     - PASS
   * - bad inputs of the reports (``make report-cases``)
     - each failed as required, the phase line report at K = 3 among them
