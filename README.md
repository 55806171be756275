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

![Placed top: four lanes in a row at the north, the SRAM band and top logic to the south](runs/pmod_place.png)

The specification is in [doc/plan.rst](doc/plan.rst), the ports and registers
in [doc/interface.rst](doc/interface.rst), the number formats in
[doc/datapath.rst](doc/datapath.rst) and the review findings in
[doc/design_review.rst](doc/design_review.rst). Runs are recorded in
[runs/index.rst](runs/index.rst).

Status
------

The design is **not signed off**. This is the trial netlist: RTL, model,
testbench, constraints and the flow through placement at both levels. Clock
trees, routing, GDS and the full `signoff run` come next.

Figures below come from commit c0176ce, runs L4 and T2.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Codes per core cycle, four slices | at least 3.998 | 4.0002 | bench `test=workload` |
| Lane setup at SS, placed (ideal clocks) | WNS no worse than -47 ps (5% of period) | -8.3 ps | L4 |
| Top setup at SS, placed (ideal clocks) | WNS no worse than -47 ps | +106.8 ps | T2 |
| Setup and hold, both modes, routed | clean | not run | |
| Lane placed instances | about 22,000 | 33,246 | L4 |
| Top placed instances | about 13,000 | 7,163 | T2 |
| Lane utilization | 58% | 57.9% at the floorplan, 59.2% placed | L4 |
| Top utilization | 52% | 41.2% at the floorplan, 45.7% placed | T2 |
| SLVT share of instances | at most 25% | 0.3% (lane), 0% (top) | L4 |
| Channels between lanes | at most 12 um | 2 um | T2 |
| Marker spread at the slices | within one lane cycle (941 ps) | 570 ps (927 ps on one of 24 other seeds) | bench `test=drift_marker` |
| Clock skew, insertion, code word launch skew, Gray bus delay and spread, IR drop | see doc/plan.rst | not run | |
| Mutants | 26 of 30 and 14 of 20 | 25 of 30 (open), control bar met | signoff mutants |
| Line and branch coverage | 90% each | 98.9% of lines, 98.0% of branches | signoff coverage on commit 084684a |

Closed:

- Bit-accurate model, full RTL and a self-checking testbench of twelve runs,
  all passing under `signoff run --only lock,design,bench`.
- Line and branch coverage within its bar.
- Constraints for `func` and `shift` at both levels, passing the early
  sign-off checks.
- Both levels placed at full size on the planned floorplan.

Open:

- The lane is larger than planned: 33,246 placed instances against about
  22,000 with `BINS` at 32, the lowest accepted value. A bin maps to about 170
  cells rather than 110, and the tagged loop adds about 2,300 cells. The lane
  outline is 62 x 153 um rather than 62 x 106 um.
- The top is smaller than planned (7,163 placed instances), so it cannot
  reach 52% utilization without logic added for size. It reaches 41.2% at
  the floorplan.
- Deskew by whole buffer levels can leave two nearly in-phase lanes a cycle
  apart (second review, case 1). The drift_marker run checks the spread
  against one lane period only.
- Mutants: 25 of the 30 drawn over all modules are caught, short of the 26
  that the bar asks, so the check stands in `signoff/pending`. The survivors
  are the bridge's acknowledge compare, a deskew filter reset and a deskew
  load compare whose effect the reload after a restart hides, a pointer
  synchronizer bit that matters only near a full buffer, and the reset of the
  observation CORDIC's valid line. Each needs a sharper test. Wider AM-PM
  angles in the base vectors caught a sixth survivor in the trim. A trial with
  an angle of its own in every AM word put the bench over its 40 s and let the
  drift in drift_marker pass the three periods that a buffer absorbs, so it
  was not kept.
- Clock trees, scan stitching, routing, GDS, hold at FF, the hand-off views,
  the full `signoff run` at both levels and the project's own checks after
  layout (scan shift, four-state reset, flat timing, Gray bus report, clock
  skew and launch skew) are not built yet. `signoff/pending` lists what has
  been run and missed.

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
make place          # both levels through placement (build/ is the output)
make ci             # the test command: what .ci/run runs on every landing
```

`make ci` runs `signoff run --only lock,design,bench,mutants` on the top and
`--only lock,design,bench` on the lane, places the lane and checks its
floorplan, runs the early constraint checks on the placed lane and the
synthesised top, and shows the floorplan check failing on a turned SRAM.
Stages rerun only when the content of their inputs changes, at a pinned
thread count (`NUM_THREADS`, default 4).
