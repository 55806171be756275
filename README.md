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

![Routed top (run T3): four lanes along the north edge, the SRAM band and top logic to the south](runs/pmod_route.png)

The specification is in [doc/plan.rst](doc/plan.rst), the ports and registers
in [doc/interface.rst](doc/interface.rst), the number formats in
[doc/datapath.rst](doc/datapath.rst) and the review findings in
[doc/design_review.rst](doc/design_review.rst). Runs are recorded in
[runs/index.rst](runs/index.rst).

Status
------

The design is **not signed off**. Both levels have been built to GDS once and
run through `signoff` in full. The lane passes every check but `electrical`
(run L5). The top, built on the lane's views, passes 20 checks and
misses timing by a few picoseconds behind one slow clock branch, and also
misses clocks, routing, DRC, LVS and IR drop (run T3). Every miss stands in `signoff/pending` with its
figure. The RTL is frozen (see below).

Figures below come from run L5 for the lane, built with the scripts of
commit 087f758 (before the ECO stage was added), and from run T3 for the top,
built on L5's views with the scripts of commit 4871aaf. Coverage, mutants and the bench come
from the RTL of commit 839a1e3 and the testbench of commit 532cab6.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Codes per core cycle, four slices | at least 3.998 | 4.0002 | bench `test=workload` |
| Lane setup, func and shift, SS | clean | +27.8 ps | L5 |
| Lane hold, func and shift, FF | clean | +1.7 ps | L5 |
| Top setup and hold | clean | setup -1.4 ps at SS, hold -25.9 ps at FF (open) | T3 |
| Flat timing over both levels | clean | setup +11.5 ps; hold -13.1 ps at FF, -12.2 ps at SS (open) | T3 |
| `core_clk` skew, lane registers | within 100 ps (top and lanes) | 34.4 ps | L5 |
| `core_clk` skew, top and lanes | within 100 ps | 212.9 ps (open) | T3 |
| `core_clk` insertion | within 595 ps | 245.2 ps in the lane, 511.5 ps over both levels | L5, T3 |
| Lane clock skew | within 80 ps | 17.6 ps | L5 |
| Code word launch skew | within 25 ps | 2.0 ps (one leaf) | L5 |
| Gray pointer buses, delay and spread | 941 ps and 150 ps at SS and FF | 137.8 ps and 31.5 ps at SS, 58.6 ps and 11.6 ps at FF (worst bus) | L5 |
| SLVT share of instances | at most 25% | 1.3% (lane), 0.5% (top), 1.2% over both | L5, T3 |
| Static IR drop | 0.5% lane, 2.5% top | 0.48% (lane); top VDD passes, VSS 10.1% (open) | L5, T3 |
| Lane utilization | 58% | 57.9% at the floorplan, 64.9% routed | L5 |
| Top utilization | 52% | 41.2% at the floorplan, 47.1% routed (open) | T3 |
| Channels between lanes | at most 12 um | 2.0 um | T3 |
| Lane placed instances | about 22,000 | 37,289 | L5 |
| Top placed instances | about 13,000 | 9,553 | T3 |
| Marker spread at the slices | within one lane cycle (941 ps) | 570 ps (927 ps on one of 24 other seeds) | bench `test=drift_marker` |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30, control 14 of 20 | signoff mutants |
| Line and branch coverage | 90% each | 98.9% of lines, 98.0% of branches | signoff coverage |

Closed:

- Bit-accurate model, full RTL and a self-checking testbench of twelve runs,
  all passing on RTL and on the lane's final netlist.
- Coverage and mutants within their bars.
- Scan chains stitched at both levels, checked against the plan in CI and
  shifted in simulation through all 23 chains of the routed top with the
  lane netlist in every lane (30,919 flops).
- The four-state reset simulation: no control output or control register is
  unknown after reset (3,607 signals).
- The lane: setup and hold in both modes at both corners, clocks, crossings,
  equivalence with the synthesised netlist, routing, DRC, LVS, IR drop,
  power (20.6 mW), gate-level simulation, and the own clock, launch skew,
  SLVT and Gray bus reports.

Open:

- The lane fails `electrical` on three input ports that reach logic without a
  buffer and on 13 pins up to 8 ps over the 320 ps slew limit. The ECO stage
  that fixes both rerouted the whole lane (13,267 markers after its first
  pass), so it was stopped. The port buffers and a routed-wire slew margin go
  into placement and global route next, leaving the ECO stage for last
  violations.
- The top's `core_clk` tree misses the 100 ps skew over both levels
  (212.9 ps) and, behind one slow branch, slew, port register skew, setup
  (-1.4 ps) and FF hold (-25.9 ps). Each lane's own arrival (212 ps) is
  longer than the top tree, so the tree stage hung the lanes on the
  unbuffered port net, and the SRAM pins hung back on the tree have no clock
  buffers of their own (run T3).
- The top's detailed route stopped after 20 passes with 58 markers, 57 of
  them at the west pin edge of `u_capture1`, which leave 15 routing items,
  57 DRC markers and 3 LVS shorts. The top's VSS drops 10.1% in the SRAM band.
- The top's ECO stage has not run: it would add 88 port buffers and reroute
  the whole top. T3's final stage read the routed database as it was.
- `signoff` does not follow a reset pin into a hardened lane, so the top's
  crossings check fails on the lanes' reset pins. The lane's own run checks
  them into their synchronizers (listed as a fault of the tool).
- The lane is larger than planned: 37,289 placed instances against about
  22,000. A bin maps to about 170 cells rather than 110, the tagged loop adds
  about 2,300 cells, and hold repair adds 2,740 buffers, most of them on
  scan links between flops on different clock leaves. Reordering the chains
  by clock leaf after the tree would remove most of those.
- The top is smaller than planned, so it cannot reach 52% utilization without
  logic added for size.
- Deskew by whole buffer levels can leave two nearly in-phase lanes a cycle
  apart (second review, case 1). The drift_marker run checks the spread
  against one lane period only.
- One mutant survives: the APB bridge's acknowledge compare, which only
  delays the acknowledge by a core cycle, within the interface's bound.
- `make signoff` has not yet run from a clean checkout. L5 and T3 were built
  stage by stage with the same scripts.

RTL freeze
----------

The RTL is frozen from commit 839a1e3. No report of these runs called for an
RTL change: timing, crossings, equivalence and the bench all pass on the lane,
and the misses are in layout. A later RTL change needs a reason from a
report, a review or a failing test. Case 1 of the second review is such a
reason and stays open.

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
```

`make ci` runs `signoff run --only lock,design,bench,mutants,coverage` on the
top and `--only lock,design,bench` on the lane, places the lane and checks
its floorplan and scan chains, runs the early constraint checks on the placed
lane and the synthesised top, runs the reset and scan simulations on their
cases, and shows each of these checks failing on its bad inputs.

The stages are synthesis, floorplan, power grid, placement with scan
stitching, clock trees (`4_cts`), global route with repair (`5_1_grt`),
detailed route (`5_2_route`), ECO (`5_3_eco`) and fill with extraction and
GDS (`6_final`). Each saves its database, and reruns only when the content
of its inputs changes, at a pinned thread count (`NUM_THREADS` 4 through
placement, `STAGE_THREADS` 8 after).

Own checks, beside `signoff`: `scripts/check_floorplan.py` (floorplan and
chains), `scripts/clock_report.tcl` (skew, insertion, launch skew, SLVT,
utilization, channels), `scripts/gray_bus_report.tcl`,
`scripts/flat_timing.tcl` (both levels flat in sta), `scripts/reset_xsim.py`
and `scripts/scan_shift_sim.py`. Each has a bad input under `tests/cases/`
that it must fail on.
