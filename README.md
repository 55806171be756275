PMOD
====

PMOD is the four-lane digital quadrature phase modulator of a Wi-Fi 7 / 5G
transmit chain. Each core cycle it takes four 12-bit I/Q samples from the DFE
upsampler and turns each into a 24-bit phase-interpolator code word (amplitude,
quadrant and two weights) for one of four time-interleaved slices, so the four
lanes deliver 4.25 GS/s of codes at 1.0625 GHz. Each lane has a paired
vectoring and rotation CORDIC, AM-AM, AM-PM and linearization corrections from
tables, an elastic buffer and deskew into its slice clock, and an observation
path that accumulates AM-PM error in correlation bins. The top holds the ten
SRAMs, the calibration sequencer, the deskew controller and an APB4 slave.
It is built on ASAP7 as a hierarchy: four hardened `pmod_lane` partitions
under the `pmod` top.

![Routed top (run T11): four lanes along the north edge, the SRAM band and top logic to the south](runs/pmod_route.png)

The specification is in [doc/plan.rst](doc/plan.rst), the ports and registers
in [doc/interface.rst](doc/interface.rst), the number formats in
[doc/datapath.rst](doc/datapath.rst) and the review findings in
[doc/design_review.rst](doc/design_review.rst). Runs are recorded in
[runs/index.rst](runs/index.rst).

Status
------

The design is **not signed off**. The head of the repository carries the
marker alignment change (lane lateness against lane 1, sampled on the
falling edge of each lane clock), and runs L11 (lane) and T11 (top) are
its first complete layout. They were made stage by stage in one build
folder from the scripts of commit 9d76778, not by one `make signoff` from a
clean checkout, and no release run has been made.

L11 and T11 leave the misses listed in `signoff/pending`. Three have one
cause: the six falling-edge `align_tag` flops of each lane sit below
their clock inverter on a leaf of the `lane_clk` tree, two buffer levels
down, so they see the clock 67 ps after the lane's other registers. That
breaks the lane clock skew target (83.0 ps against 80 ps), the lane's port
skew on `lane_clk` (72.6 ps against 47 ps) and the top's 250 ps bound on the
alignment tag between lanes (-52.8 ps). Run L10 had the tree builder's
delay buffers hold the rest of `lane_clk` back instead, which met these
three and cost the slice outputs 30 ps (-22.5 ps at the top). The fix is to
hang the inverter on an earlier net of the tree, which needs the lane to be
built again. The others are one M3 corner spacing marker in the lane that
the router did not report, the top's hold of -1.2 ps at FF and slew on 6
pins after the ECO stage routed the top a second time, and flat timing
(below).

The last signed-off layout is runs L9 and T9 (SIGNOFF PASS at both levels
and every own check passing), on the RTL before marker alignment, recorded
in [runs/l9_t8_t9_outline_chains.rst](runs/l9_t8_t9_outline_chains.rst).
The table gives the L11 and T11 figures, from
[runs/l10_l11_t10_t11_marker_layout.rst](runs/l10_l11_t10_t11_marker_layout.rst),
and L9 or T9 where a figure was not measured again.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Codes per core cycle, four slices | at least 3.998 | 4.0002 | bench `test=workload` |
| Lane setup, func and shift, SS | clean | +9.7 ps (`align_tag` outputs) | L11 |
| Lane hold, func and shift, FF | clean | +2.2 ps | L11 |
| Top setup, func and shift, SS | clean | -52.8 ps on the alignment tag between lanes; slice code outputs +10.1 ps | T11 |
| Top hold, func and shift, FF | clean | -1.2 ps (one DFE register) | T11 |
| Flat timing over both levels, func | clean | setup -45.8 ps (75 endpoints); hold +17.1 ps at SS, -3.5 ps at FF (SRAM write data) | T11 |
| Flat timing over both levels, shift | clean | setup +30.5 ps; hold +17.1 ps at SS, -3.5 ps at FF | T11 |
| `core_clk` skew, top and lanes | within 100 ps | 88.0 ps | T9 |
| `core_clk` insertion | within 595 ps | 251.0 ps in the lane (L11), 442.3 ps over both levels (T9) | L11, T9 |
| Lane clock skew | within 80 ps | 83.0 ps (rising-edge registers alone 15.9 ps) | L11 |
| Code word launch skew | within 25 ps | 4.3 ps (one leaf) | L11 |
| Gray pointer buses, delay and spread | 941 ps and 150 ps at SS and FF | 144.6 ps and 32.7 ps at SS, 61.7 ps and 14.5 ps at FF (worst bus) | L11 |
| SLVT share of instances | at most 25% | 1.1% (lane), 1.5% (top) | L11, T11 |
| Static IR drop | 0.5% lane, 2.5% top | lane 0.39% (VDD), 0.42% (VSS); top 2.17% and 2.14% | L11, T11 |
| Lane utilization | 58% | 58.0% at the floorplan, 62.7% routed | L11 |
| Top utilization | 52% | 51.5% at the floorplan | T11 |
| Lane die area | at most 10,482 um2 | 9,525.1 um2 (62.00 x 153.63 um) | L11 |
| Top die area | at most 52,500 um2 | 52,478.4 um2 (258.12 x 203.31 um) | T11 |
| Channels between lanes | at most 12 um | 2.0 um | T11 |
| Lane placed instances | about 22,000 | 35,279 (the plan's derivation: about 37,000) | L11 |
| Top placed instances | about 13,000 | 8,735 | T11 |
| Marker spread at the slices | the smallest spread the lane phases allow plus 838 ps at SS (doc/plan.rst) | 81 markers over 27 seeds within it, least margin 359 ps | [runs/marker_alignment.txt](runs/marker_alignment.txt) |
| Mutants | 26 of 30 and 14 of 20 | top 28 of 30, control 14 of 20; lane 26 of 30, control 15 of 20 | signoff mutants (L9, T9) |
| Line and branch coverage | 90% each | top 98.9% of lines, 98.0% of branches; lane 99.1%, 98.8% | signoff coverage (L9, T9) |

Closed:

- Bit-accurate model, full RTL and a self-checking testbench of twelve runs,
  all passing on RTL and, in runs L9 and T9, on both levels' final
  netlists.
- Runs L9 and T9, on the RTL before marker alignment: SIGNOFF PASS at both
  levels, flat timing in both modes, the clock and Gray bus reports, scan
  shift and reset simulations and the floorplan checks.
- The top outline on the marker alignment RTL: 258.12 x 203.31 um, within
  the outline goal. The SRAMs stand on the core's south edge, the DFE
  registers sit in the table-port columns, and the channel under the lanes
  is 2.7 um.
- Scan chains: each lane's six falling-edge flops lead its `lane_clk`
  chain, at placement and after the reorder by clock leaf. The CI chain
  check fails a falling-edge flop behind a rising-edge one, and scan shift
  simulation passes all five chains of L11's lane.
- In L11: the lane's IR drop (0.42% of VSS, from 0.504% in L10, with the M6
  straps centred), crossings, equivalence, DRC, LVS, gate-level simulation,
  coverage and slack, and the Gray bus report.
- The hand-off target `make handoff` and the integration notes
  ([doc/integration.rst](doc/integration.rst)), tested on small cases only.

Open:

- The falling-edge flops' clock (above): lane clock skew 83.0 ps, lane port
  skew on `lane_clk` 72.6 ps, and the top's alignment tag bound at -52.8 ps.
  Fix: hang the clock inverter on an earlier tree net.
- One M3 corner spacing marker in L11's lane that the router did not
  report, so the ECO stage, which reroutes only nets that the router names,
  leaves it.
- Top hold -1.2 ps at FF on `u_dfe_input.input_data[13]_reg` to
  `lane_data[13]_reg` after the ECO stage's second route of T11.
- The ECO stage's timing repair crashes (signal 11 in the resizer) whenever
  it has a setup move to make on a routed lane (run L10); its threshold
  swaps run.
- Marker alignment: markers are within T - G + 838 ps at SS (G the largest
  gap between lane edges), which is always within one period and exactly
  T - G only while every lane lies within 103 ps of lane 1 at SS. A finer
  phase measurement needs a delay line, and a line that covers a period at
  FF exceeds the 941 ps crossing bound at SS. It also needs a 45 to 55%
  lane clock duty cycle, which the requirements do not state.
- Flat timing on T11 misses: func setup -45.8 ps on 75 endpoints (worst
  `u_register_file.table_data[50]_reg`, met in the top's own run; the
  difference has not been read) and hold -3.5 ps at FF on `u_capture1`'s
  write data in both modes. The top clock report fails on the lane's
  `lane_clk` skew. The top scan shift simulation has not been run on T11.
- Top slew 0.351 ns against 0.32 ns on 6 pins of `u_register_file` after
  T11's second route (electrical).
- Sign-off verdicts: L11 `SIGNOFF FAIL pmod_lane: 25 passed; failed:
  routing, clocks`; T11 `SIGNOFF FAIL pmod: 26 passed; failed: electrical;
  open: slack, levels` (IR 2.17% and 2.14%, DRC, routing, clocks,
  crossings, bench, mutants and gate-level simulation pass).
- The APB bridge's acknowledge-compare mutant survives. It only delays the
  fall of the acknowledge by a core cycle, which the pclk side samples 5 ns
  after the request drops, so no port shows it at the specified clocks (the
  interface note, APB responses). The apb_errors, capture and reset_apb runs
  hold every access to its exact completion edge.
- The lane holds 35,279 placed instances against the first plan's 22,000;
  doc/plan.rst derives the corrected size (about 33,000 synthesized cells
  at 32 bins). The top holds 8,735 against about 13,000.
- The SRAM clock pins arrive with the top registers rather than 60 ps ahead,
  and hold buffers cover their 50 ps input hold.
- Hand-off: `make handoff` has run only on small cases, not on the final
  databases, and no release run has been made.

RTL freeze
----------

The RTL was frozen from commit 839a1e3, and runs L9 and T9 are on that RTL.
The one change after the freeze is marker alignment, for case 1 of the
second review. It was planned, reviewed (seven findings in
doc/design_review.rst), modelled and then written, and runs L10 to T11 are
its first layouts. A later RTL change needs a reason from a report, a review or a
failing test.

Tools
-----

The flow needs Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog,
KLayout, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts, found
through `$FLOW_HOME`. Sign-off is the installed `signoff` command, configured
in `signoff/pmod_lane.toml` and `signoff/pmod.toml`, which include the
specification's limits in `signoff/*.limits.toml`.

Build and test
--------------

```
make ci             # the test command: what .ci/run runs on every landing
make lane-views     # the lane to GDS and its views (build/ is the output)
make top-final      # the top to GDS on the lane's views
make signoff        # both levels from scratch, signoff at each, own checks
make handoff        # views, netlists, SPEF, GDS, constraints and reports
make bump-sources   # the top's bump sites for signoff's IR drop, from its grid
```

`make ci` runs `signoff run --only lock,design,bench,mutants,coverage` on the
top and `--only lock,design,bench` on the lane, places the lane and checks
its floorplan and scan chains, runs the early constraint checks on the placed
lane and the synthesised top, runs the reset and scan simulations on their
cases, and shows each of these checks failing on its bad inputs.

The stages are synthesis, floorplan, power grid, placement with scan
stitching, clock trees (`4_cts`), global route with repair (`5_1_grt`),
detailed route (`5_2_route`), ECO (`5_3_eco`) and fill with extraction and
GDS (`6_final`). The ECO stage reads the extracted routed wires, swaps
threshold voltage flavours along paths that miss setup or hold (a swap
keeps every wire), and then repairs slew and timing as the earlier stages
do. It leaves the routing as it is when no cell was added, resized or
moved; otherwise it routes the block again. Each saves its database, and reruns only when the content
of its inputs changes, at a pinned thread count (`NUM_THREADS` 4 through
placement, `STAGE_THREADS` 8 after).

Own checks, beside `signoff`: `scripts/check_floorplan.py` (floorplan and
chains), `scripts/clock_report.tcl` (skew, insertion, launch skew, SLVT,
utilization, channels), `scripts/gray_bus_report.tcl`,
`scripts/flat_timing.tcl` (both levels flat in sta), `scripts/reset_xsim.py`
and `scripts/scan_shift_sim.py`. Each has a bad input under `tests/cases/`
that it must fail on. The top's grid stage also fails when an M7 strap
crosses an SRAM's pin edge, as it did on run T3's floorplan.
