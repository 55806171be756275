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

![Routed top (run T35): four lanes along the north edge, the SRAM band and top logic to the south, the phase detector in yellow under lane 2](runs/pmod_route.png)

The specification is in [doc/plan.rst](doc/plan.rst), the ports and registers
in [doc/interface.rst](doc/interface.rst), the number formats in
[doc/datapath.rst](doc/datapath.rst) and the review findings in
[doc/design_review.rst](doc/design_review.rst). Runs are recorded in
[runs/index.rst](runs/index.rst).

Status
------

Release 1.2 is **in progress and not signed off**. It replaces release 1.1's
marker alignment by a phase detector in the top: a line of 144 SLVT
inverters sampled on `core_clk` measures every lane's read latency, and the
marker window starts at the lane after the largest gap between lane edges
(doc/plan.rst, Marker alignment). The detector takes two snapshots a slot,
one core period apart, so that a lane's rising and falling launch enter in
equal parts. Each change of the plan was reviewed before the RTL
(doc/design_review.rst, reviews of the phase detector and of the
two-snapshot decoder). On the RTL all twelve bench runs pass, and
`drift_marker` holds every marker within T - G + 235 ps at the measured tap
delays of 15.1 ps and 8.45 ps: 144 markers over 24 seeds, least margin
140 ps ([runs/marker_alignment.txt](runs/marker_alignment.txt), commit
0a5efd6). On release 1.1's RTL the same checks fail.

Release 1.2's ports behave as follows under resets, each tested in the
top's bench on the present RTL:

- After a core or lane reset, a lane's buffers restart under a handshake
  led by the core side, which alone times out and raises its flag only
  after 14 quiet cycles (doc/plan.rst, Buffer restart). The slices show
  data again within the 64 lane edges of the interface note.
- The APB slave takes a transfer in its setup phase, sends it to the bridge
  from the next edge, and sends its request and raises `apb_pready` only
  while `apb_psel` and `apb_penable` are both high. A transfer that the
  master drops at a `presetn` pulse is dropped by the slave too, so the
  next transfer takes effect once and gets its own response. The bridge
  raises no request for three edges after a `pclk` reset.
- A core reset keeps the bridge's acknowledge and response while the
  request is high.
- `bin_data` is the addressed bin two cycles after `bin_addr`, whatever
  `bin_run` does, and holds every hit of a run for a `bin_addr` taken from
  the third edge that samples `bin_run` at 0 (interface note, Lane
  partition ports). `make lane-bench` reads every bin at each of the first
  three such edges and checks that a read is a state the bin passed
  through, at most eight hits short of the settled bin. It does not check
  from which edge the read is whole.

The layout of the present RTL and scripts is lane run L18, laid out at
commit 75144b5, and top run T35, laid out at commit 4c2266f. Sign-off ran
on both with the bench and configuration of commit b0000ca
([runs/t33_t35_outline_route_rows.rst](runs/t33_t35_outline_route_rows.rst),
[runs/l18_t30_apb_response.rst](runs/l18_t30_apb_response.rst)). Commits
c707b01 and 9022277 change the bench's `amppm_sweep` tables and add the
lane bench run `deskew_load` to the lane's draw. With them, `signoff run
--only lock,design,bench,mutants,coverage` passed at both levels on the
RTL with the same mutant and coverage figures as below (run M2,
[runs/m2_adder_range_deskew_load.rst](runs/m2_adder_range_deskew_load.rst)).
The bench on the netlists and the checks of the layout were not run again
with that bench, since L18 and T35 were not rebuilt for it:

- `signoff` gives `SIGNOFF PASS pmod_lane: 28 passed; not applicable:
  frozen, macros, antenna, rebuilt, levels, faults` on L18 (mutants 28 of
  30, and 16 of 20 in control logic).
- At the top, `signoff` on T35 gives `SIGNOFF OPEN pmod (not signed off):
  29 passed; open: sdc; not applicable: frozen, antenna, rebuilt, faults`.
  The static drop is 2.14% on VDD and 2.37% on VSS against the top's 2.5%,
  setup +11.5 ps at SS and hold +0.9 ps at FF, mutants 27 of 30 and 17 of
  20 in control logic. `sdc` stays open on the locked 941 ps limit below.
- The top's die margin is 22 sites, so the top is at 52.6% utilization at
  the floorplan in a die within the outline goal, and the floorplan checks
  of both levels pass.
- The phase line report on T35 forms R = 221.9 ps at SS and 157.5 ps at
  FF, within the 235 ps of the interface note, with the compared paths
  4.4 and 3.4 ps apart. The route rows hold no other cells, and each route
  wire keeps a free track on either side.
- Flat timing over both levels passes in both modes at SS and FF (FF hold
  +0.9 ps). The lanes' `lane_clk` scan inputs keep 8 ps more hold margin in
  the top's repair than its other inputs.
- The clock reports pass (`core_clk` skew 73.2 ps against the 75 ps design
  target and the 100 ps limit), and so do the lane's Gray bus report, the
  scan shift simulations of both levels, the four-state reset simulation
  and the reports' bad inputs.

The line's `set_max_delay` of 3.1 ns stays open in `signoff/pending`
against the specification's longest of 941 ps. No release run of 1.2 was
made. `make handoff` built every view, netlist, SPEF, GDS, constraint file
and report from L18 and T35, with its manifest at commit 247243f. The table
gives L18 and T35.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Codes per core cycle, four slices | at least 3.998 | 4.0002 | bench `test=workload` |
| Lane setup, func and shift, SS | clean | func +12.4 ps, shift +39.7 ps | L18 |
| Lane hold, func and shift, FF | clean | +6.0 ps | L18 |
| Top setup, func and shift, SS | clean | func +11.5 ps, shift +53.6 ps | T35 |
| Top hold, func and shift, FF | clean | +0.9 ps | T35 |
| Flat timing over both levels, func | clean | setup +8.9 ps at SS, hold +9.1 ps at SS and +0.9 ps at FF | T35 |
| Flat timing over both levels, shift | clean | setup +53.6 ps at SS, hold +9.1 ps at SS and +0.9 ps at FF | T35 |
| `core_clk` skew, top and lanes | within 100 ps (flow target 75 ps) | 73.2 ps | T35 |
| `core_clk` insertion | within 595 ps | 270.7 ps in the lane, 444.8 ps over both levels | T35 |
| Lane clock skew | within 80 ps | 27.7 ps | T35 |
| Code word launch skew | within 25 ps | 7.0 ps (one leaf) | T35 |
| Gray pointer buses, delay and spread | 941 ps and 150 ps at SS and FF | 155.7 ps and 49.7 ps at SS, 66.3 ps and 20.1 ps at FF (observation write pointer) | L18 |
| SLVT share of instances | at most 25% | 1.1% (lane), 2.3% (top) | T35 |
| Static IR drop | 0.5% lane, 2.5% top | lane 0.34% (VDD), 0.36% (VSS); top 2.14% (VDD), 2.37% (VSS) | T35 |
| Lane utilization | 58% | 58.8% at the floorplan, 63.6% routed | L18 |
| Top utilization | 52% | 52.6% at the floorplan, 54.0% routed, over the core less the lane footprints | T35 |
| Lane die area | at most 10,482 um2 | 9,525.1 um2 (62.00 x 153.63 um) | L18 |
| Top die area | at most 52,500 um2 | 52,473.2 um2 (256.39 x 204.66 um) | T35 |
| Channels between lanes | at most 12 um | 2.0 um | T35 |
| Lane placed instances | about 22,000 | 34,654 (the plan's derivation: about 37,000) | L18 |
| Top placed instances | about 13,000 | 12,068 | T35 |
| Marker spread at the slices | the smallest spread the lane phases allow plus 235 ps at SS and FF (doc/plan.rst) | R = 221.9 ps at SS and 157.5 ps at FF from the routed top, with the compared paths 4.4 and 3.4 ps apart against the 8 and 5 ps that R assumes; on the RTL 144 markers over 24 seeds within T - G + 235 ps, least margin 140 ps | T35, [runs/marker_alignment.txt](runs/marker_alignment.txt) (0a5efd6) |
| Mutants | 26 of 30 and 14 of 20 | top 27 of 30, control 17 of 20, lane 28 of 30, control 16 of 20 | T35, L18 |
| Line and branch coverage | 90% each | top 98.2% of lines, 97.6% of branches; lane 98.7%, 98.8% | T35, L18 |

The design is **signed off** as release 1.1, commit 7486640. Run R3 ran
`make signoff` once from a clean checkout of that commit. It rebuilt both
levels from RTL to GDS, ran sign-off and every own check, and exited 0
(record in [runs/r3_release.rst](runs/r3_release.rst)):

- `SIGNOFF PASS pmod_lane: 28 passed; not applicable: frozen, macros,
  antenna, rebuilt, levels, faults`
- `SIGNOFF PASS pmod: 30 passed; not applicable: frozen, antenna, rebuilt,
  faults`

Every own check passed: flat timing in both modes at SS and FF, the clock
reports of both levels and the top's 75 ps skew target, the Gray bus report,
the floorplan checks, the scan shift simulations of both levels (5 and 23
chains) and the four-state reset simulation. On R3's build `signoff run
--release` then gave the same two verdicts, and `make handoff` built every
view with its manifest at 7486640.

The first release run of 1.1, R2, ran from a clean checkout of 816ee59 and
failed the top's record check alone, because the power in
`runs/signoff.csv` had been taken without the lanes' reports (60.74 against
143.9 mW). Commit 7486640 renews that figure and changes no stage input
([runs/r2_release.rst](runs/r2_release.rst)).

Release 1.1 changes two things against release 1.0. The top's `core_clk`
tree is built from the floorplan and held to a 75 ps design target on the
extracted routed top (runs T14 to T17), and the deskew controller no longer
drops and repeats a word on the running lanes after a lane restart (the
`reset_lane` run). The lane's RTL, scripts and layout are those of release
1.0. `signoff/pending` is empty.

The commits after 7486640 change the testbench and documents only. They
add one case to `reset_lane` (a manual load written during a lane's reset),
on which the top's bench, mutants and coverage give the figures of the
table. The release runs above are on 7486640 without that case.

Builds differ between machines of this kind, and between runs. A rebuild
of release 1.0 on another machine agreed with R1 through the lane's
placement (the same netlist and placed DEF, SHA-256 prefixes
552f52c7ce72ef17 and d076bc6b4202d1a8) and parted from it at the lane's
clock tree stage or later: one lane cell fewer and 61 um more lane wire,
888 um less top wire, top setup +9.3 against +7.6 ps and hold +5.8 against
+4.7 ps, and a `core_clk` skew 23.5 ps higher, 112.3 ps against the 100 ps
limit. The machine of R2 reproduced R1 exactly at release 1.0, but the
lane's tree stage run twice there from one placed database gave two cells
of 35,000 the other mirror orientation, so that stage is not exactly
repeatable even on one machine (run record of T14 to T17). R3, on R2's
machine from the same inputs, reproduced the lane exactly and parted from
R2 at the top's global route stage, where the mirror step gave three root
buffers another orientation. Top setup moved by 0.7 ps there and the skew
by 0.3 ps (run record of R3). These margins absorb such a difference: the 10 ps setup and 5 and 10 ps hold margins of
the lane and top stages (the rebuild moved slack by less than 2 ps), and
the 75 ps skew target, which leaves 25 ps for another build. The new tree
moved by 2.6 ps between two top placements (T16, T17). A lane whose own
`core_clk` spread differs from L12's 46.1 ps is not covered by a margin of
its own (doc/design_review.rst, last review).


Closed:

- Bit-accurate model, full RTL and a self-checking testbench of twelve runs,
  all passing on RTL and on both levels' final netlists (R3).
- The falling-edge `align_tag` flops of each lane see `lane_clk` with the
  lane's other registers: the tree stage takes out the buffers below their
  clock inverter and hangs it on the tree net that brings them to the mean.
- The top's `core_clk` tree is designed from the floorplan: a tap and a
  branch for each gap of the SRAM band, an H-tree to the lane pins, and a
  75 ps design target on the extracted routed top that the flow enforces
  (runs T14 to T17, R2, R3).
- After a lane restart the running lanes step only toward the setting
  formed with all four lanes valid, and never a step and its inverse
  (`reset_lane`, which fails on release 1.0's RTL).
- A manual load written while a lane is in reset waits for the restart and
  follows the reload (`reset_lane`, added after release 1.1: the top's
  bench, mutants and coverage on it give the same figures as R3). In the
  bench it always landed before the first word of the restarted stream, so
  a manual load that lands later is stated and not exercised.
- The top outline of release 1.2: 256.39 x 204.66 um, within the outline
  goal, at 52.6% utilization with a die margin of 22 sites (T35). The DFE
  registers sit in the table-port columns, and the channel under the lanes
  is 2.7 um.
- Scan chains: each lane's six falling-edge flops lead its `lane_clk`
  chain, at placement and after the reorder by clock leaf, and both levels'
  scan shift simulations pass.
- Flat timing reads each corner in a session of its own, as sign-off does.
- The ECO stage swaps threshold flavours for slew, setup and hold before it
  adds any cell, and again after a second route. In R2 and R3 it swapped
  three cells at each level and added, resized or moved none, so both kept
  their first route.
- Hand-off: `make handoff` built every view, netlist, SPEF, GDS, constraint
  file and report from the final databases of R3, in its clean checkout of
  commit 7486640, with its manifest at that commit.

Open:

- The `core_clk` tree is balanced on estimated wires. Routing put 14.7 ps
  between the west and east lane pins that the estimate did not see, and
  the top registers came out about 10 ps earlier than estimated, so R2
  and R3 meet the 75 ps target by 4.4 and 4.7 ps. A repair from the
  extracted routed arrivals is not written (design review, last round,
  finding 2).
- The lane's tree stage is not exactly repeatable: run twice on one placed
  database it gave two cells the other mirror orientation. The rebuild of
  release 1.0 on another machine parted from R1 at that stage or later.
  The top's global route stage is not exactly repeatable either, since its
  mirror step gave three root buffers another orientation in R3 than in
  R2. No margin of the top covers a lane whose own `core_clk` spread differs
  from the 46.1 ps of L12.
- Release 1.1: after any restart every accepted lateness is taken again, so a running
  lane within e of lane 1's falling edge can come back at its other value
  and step back after TRACK_HOLD readings (stated in the interface note;
  no run parks a lane there across a restart).
- A lane clock that loses three or more pulses in a row, which the clock
  specification does not allow, made lane 0 lose words without raising
  OVERFLOW in one probe of the bench. This was not examined further.
- The ECO stage's timing repair crashed (signal 11 in the resizer) whenever
  it had a move to make on a routed lane (run L10). Run E1 found the cause,
  a router with no global routes in the session, and the stage now routes
  the block globally before a repair. On R1's routed lane with a 20 ps
  setup margin the repair then resized 18 instances and the second route
  ended with 0 violations. Run E2 took that path through sign-off on R2's
  routed lane with margins of 20 and 6 ps: 18 cells resized and 58
  threshold swaps, a second route with no violation, and SIGNOFF PASS at
  the lane, and run E3 on R3's routed top with margins of 20 and 10 ps
  (99 cells resized, SIGNOFF PASS at the top). A repair that inserts hold
  buffers on a routed database was not exercised, because the swaps
  cleared every hold miss first. After a second route the stage only swaps
  flavours, so E3's setup repair left the capture buffers' write data at
  +1.8 ps of hold against its 10 ps margin. A
  marker that the router itself reports still sends the block through a
  second route; nets that sign-off alone faults can be named in
  `flow/reroute_lane.txt` or `flow/reroute_top.txt` and are routed again
  alone.
- Marker alignment, release 1.2: the phase line report passes on T35. The
  match of the compared paths still depends on the router, which picks
  each route wire's layer (T35 took lane 1's wire to buffer b on M4), and
  without the spacing rule the paths spread by 9.3 ps at FF (T34). The
  line's bound of 3.1 ns exceeds the specification's longest
  `set_max_delay` of 941 ps, which the requirements state for the Gray
  pointer buses only. It stands in `signoff/pending`, so the top can reach
  SIGNOFF OPEN but not PASS until that limit is settled. The calibration path has no delay in RTL
  simulation, so PERIOD reads seven taps high there, part of the bench's
  235 ps bound goes to that error, and no bench run reaches the wrap of
  positions at P, where the decoder keeps one snapshot of a lane
  (design review of the two-snapshot decoder, findings 3 and 4). The
  bench's twelve runs take 80 to 135 s against the 40 s that `signoff`
  asks for, because the simulation times every line stage. At a tie of the
  two largest gaps ALIGNED can stay 0 for several rounds with no stated
  bound, and no run parks lanes at such a tie for long. Release 1.1's
  marker alignment, within T - G + 838 ps and relying on a 45 to 55% lane
  clock duty cycle, is what release 1.1 guarantees.
- `reset_sync` keeps an `rst_n_early` output that nothing reads since T23.
  Removing it changes the lane's netlist, so it waits for the lane's next
  layout.
- The restart handshake's 14 quiet cycles and 20-cycle timeout rest on the
  crossing bound, late synchronizers and lost lane pulses, which the RTL
  bench does not model. The lane-level bin bench hits one bin only, and
  does not check from which edge after `bin_run` falls a read is whole.
- The top's FF hold in sign-off is +0.9 ps on T35, at its own scan input
  `scan_in[21]` to `u_register_file.table_data[45]_reg/SI` (the final
  stage's own report gave +2.3 ps as its worst FF hold). A rebuild that
  moves that path by 1 ps fails sign-off's `slack`.
- The lane is held to the 153.75 um that the capped top leaves, so it is
  placed at 58.8% against the planned 58%, within the floorplan check's
  tolerance of one point. In run T19 the router left the net from port
  `dfe_data[6]` to its port buffer open with no violation reported, which
  only `signoff` (routing, LVS, parasitics) found; the flow itself does not
  look for opens.
- The lane holds 34,654 placed instances against the first plan's 22,000;
  doc/plan.rst derives the corrected size (about 33,000 synthesized cells
  at 32 bins). The top holds 12,068 against about 13,000.
- The SRAM clock pins arrive with the top registers rather than 60 ps ahead
  (369.7 to 404.5 ps at SS in T35), and hold buffers cover their 50 ps input
  hold.
- Mutants survive within the bars. On the present RTL and bench the top's
  draw caught 27 of 30 and 17 of 20 in control logic (run T35), and the
  lane's 28 of 30 and 16 of 20 (L18). A phase detector pair at taps 22 and 23 stuck at 0 once
  moved POSITION by one tap only when a lane edge lay at that tap, so a
  line sweep at the end of the `boundary_park` run reads every POSITION
  exactly. For the survivors below we found no operation within the
  specification under which a port shows them.

  - APB acknowledge compare (`rtl/apb_bridge.sv:140`): the bridge's
    acknowledge falls one core cycle later once the request is gone, which
    is still before the next pclk edge, the first to sample it. A probe of
    40 random runs with about 2,000 accesses each and random resets of both
    kinds, outside the bench, gave the same APB outputs on every pclk edge
    (release 1.1's bridge).
  - Deskew busy flag held through a core reset (`rtl/deskew.sv:35`): the
    controller's three-cycle load guard alone then spaces the loads, and a
    lane takes a setting within four core edges, so every step is still one
    repeat or drop. Only the spacing of back-to-back steps on lane 1 and the
    time to ALIGNED change, for which the specification gives no cycle count.
  - The valid and marker flags of the code path with their reset lost or
    altered (`rtl/lane_datapath.sv:98` and `:99`,
    `rtl/table_correct.sv:52` and `:53`): during the reset
    the flags shift out behind the reset sample register, within 19 core
    cycles of the reset's first edge, while the restart handshake keeps the
    core side from writing the code buffer for at least 20 cycles after the
    release, so no word is written.
  - The deskew controller's reading filter without its reset
    (`rtl/deskew_control.sv:95`): the filter also clears while `settled`
    is 0, which it is from the first reset edge on, since the settle count
    clears on that edge. The filter therefore starts one edge later, while
    the controller is still held in reset.
  - The tag delay's fill count without its reset (`rtl/tag_delay.sv:34`):
    the count also clears while the lane side is stopped, which it is from
    the first reset edge, so it differs for one edge in which nothing is
    written to the observation buffer.
  - The lane side's low sighting of the core's flag always set
    (`rtl/restart_control.sv:41`, lane draw): after a short lane
    reset the lane side may answer the core's flag before its fall arrives,
    which restarts the core side's quiet count. A probe of `reset_lane` and
    `reset_core` with this mutant on gave the same outputs, except that
    lanes 0 and 2 showed their first word after each short reset a few
    edges later (4 words fewer each over the run), still within the bench's
    48 edges and the 64 that the interface note allows.

  One survivor of the lane's draw on the present bench has no test yet.
  With bit 4 of the tag delay's fill count increment inverted
  (`rtl/tag_delay.sv:37`), the count jumps past every slice delay on its
  first step after a restart, so tags written before the restart may be
  returned as valid in the first cycles after it. A frame that runs across
  a lane restart would pair those observations with stale intended phases,
  and no bench run does that. This was reasoned from the RTL and not
  simulated.

  Two one-line faults outside the draws had no test that caught them at
  commit b0000ca and now have tests (run M2). An AM-AM adder that takes the
  delta's sign from bit 14 (`rtl/amplitude_correct.sv:53`) differs only for
  deltas of 16,384 or more in size, which no table of the bench held.
  `amppm_sweep` now gives lanes 1 and 2 the deltas +32767 and -32768 and
  fails on it from the first word. A deskew whose setting register follows
  `cfg_deskew` in every cycle without a load (`rtl/deskew.sv:40` inverted)
  takes a value of `cfg_deskew` from after the pulse. The top's deskew
  controller changes a lane's setting only in the cycle of its load pulse,
  and pulses only while the lane is not busy, so no port of the top shows
  this (reasoned from `rtl/deskew_control.sv`, not simulated). The lane
  bench's `deskew_load` run changes `cfg_deskew` in every cycle after each
  pulse and fails on it at 32 and at 96 bins.

  Three survivors of earlier draws have tests that catch them: lane 2's
  Gray alignment tag with bit 4 of its first term stuck at 0
  (`rtl/lane_alignment.sv:19`) fails the marker that `reset_lane` issues
  after each restart, the deskew controller's hold counter with bit 4 of
  its increment inverted (`rtl/deskew_control.sv:125`) fails the lasting
  edge loss at the end of `drift_ramp`, and a slave that leaves
  `apb_pslverr` high after an error response (`rtl/apb_slave.sv:83`) fails
  the bench's check that `apb_pslverr` is never high without
  `apb_pready`.

Release notes
-------------

Release 1.2 is not released yet. Its changes against release 1.1 so far:

- Marker alignment by a phase detector in the top, which measures each
  lane's read latency on one tapped line, averages a rising and a falling
  launch of every lane, and starts the marker window at the lane after the
  largest gap between lane edges. Each lane gains one toggle flop and
  loses release 1.1's lateness measurement.
- The lane's ECO stage keeps 6 ps of hold, since flat timing read the
  lane's hold 3 ps worse than its own run.
- The top's grid keeps its M7 to M8 vias on the narrow VSS stub between
  `u_capture1` and lane 1's linearization table.
- The restart handshake has a leading core side with a 14-cycle quiet
  count and a 20-cycle timeout, and the lane side never times out. The
  core side's clear after a core reset lasts 14 cycles instead of four, and
  the slices showed data again from the 41st lane edge after the pin rose
  (`reset_core`), within the 64 edges of the interface note.
- The APB slave takes every transfer in its setup phase and sends it to
  the bridge from the next edge, so an access after an idle cycle completes
  one `pclk` cycle later than in release 1.1 (5 cycles). It sends a
  request and raises `apb_pready` only while `apb_psel` and `apb_penable`
  are both high, so a transfer that the master drops at a `presetn` pulse
  is never carried out or answered. The bridge raises no request for three
  `pclk` edges after its reset, so the first access after `presetn` has at
  least two more wait states.
- A core reset keeps the bridge's acknowledge and response while the
  request is high.
- `bin_data` is the addressed bin two cycles after `bin_addr`, whatever
  `bin_run` does. The bins gain a second multiplexer (96 um2 of
  synthesized area), and the lane is placed at 58.8% in the outline that
  the top's outline goal leaves.
- Every reset pin must stay low for at least one period of its clock plus
  setup and hold (interface note, Clocks and resets).
- The top's clock tree stage gives the phase detector's tap flops and
  calibration toggle a tap of their own, offers a register far from its
  leaf every leaf below the region taps, and places each region's delay
  buffers beside its tap. Each lane's route to the line has a middle
  buffer two fifths of the way along its 64 um wire.
- The global route, ECO and final stages read the constraints after their
  wires, so that their port budgets count from a register nearest the
  mean clock arrival on those wires, as sign-off's do.
- The top's die margin is 22 sites instead of 38, which gives a die of
  256.39 x 204.66 um under the same outline goal and 52.6% utilization.
  `signoff/pmod.bumps.toml` follows the moved grid.
- The phase line's three route rows hold no other cells (their gaps are
  filled with fixed filler cells), and the wires between the route buffers
  keep a free track on either side.
- The top's repair keeps 8 ps more hold on the lanes' `lane_clk` scan
  inputs.
- The hand-off constraints write each exception that `write_sdc` narrowed
  or merged as the reasoned exceptions of the mode's file that cover it.

Release 1.1 is commit 7486640, signed off on run R3, a `make signoff` from
a clean checkout of that commit. Against release 1.0:

- The top's `core_clk` tree is built from the floorplan. Each gap of the
  SRAM band is a clock region with its own tap and branch from the root,
  an H-tree in the channel under the lanes feeds the four lane pins, and
  the leaf moves of release 1.0 are gone. The flow fails a routed top whose
  skew over top and lane registers exceeds the 75 ps design target
  (`make top-clock-target`, part of `top-final`). Two placements of the new
  tree gave 70.6 and 68.0 ps (runs T16, T17).
- The deskew controller forms the wanted settings on the same edge as its
  tracking enable, so a running lane no longer drops one word and repeats
  one after another lane restarts. The `reset_lane` run counts every drop
  and repeat of each running lane over each restart; it fails on release
  1.0's RTL with six step pairs and passes on release 1.1's.
- The lane is unchanged.

Release 1.0 is commit 122ef9e, built in run R1, which gave SIGNOFF PASS at
both levels with a `core_clk` skew of 88.8 ps. A rebuild of that commit from
a clean checkout on another machine of this kind measured 112.3 ps, over the
100 ps limit, with every other check passing. Release 1.0 therefore met the
skew target only on the build of R1. Its open items were the deskew step
pair and the skew margin, which release 1.1 closes, and the items that are
still listed above.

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
make top-final      # the top to GDS on the lane's views, and its skew design target
make signoff        # both levels from scratch, signoff at each, own checks
make handoff        # views, netlists, SPEF, GDS, constraints and reports
make bump-sources   # the top's bump sites for signoff's IR drop, from its grid
```

`make ci` runs `signoff run --only lock,design,bench,mutants,coverage` on the
top and `--only lock,design,bench` on the lane, runs the lane bench
(`make lane-bench`) at 32 and at 96 bins, places the lane and checks
its floorplan and scan chains, runs the early constraint checks on the placed
lane and the synthesised top, runs the reset and scan simulations on their
cases, and shows each of these checks failing on its bad inputs. It took
42 minutes on 15 cores from a clean clone of commit 6e1f776 with an empty
HOME, against an aim of 20 minutes. The top's mutant check alone takes 28
of them.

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
utilization, channels, and in `make top-clock-target` the 75 ps skew design
target), `scripts/gray_bus_report.tcl`,
`scripts/flat_timing.tcl` (both levels flat in sta), `scripts/reset_xsim.py`
and `scripts/scan_shift_sim.py`. Each has a bad input under `tests/cases/`
that it must fail on. The top's grid stage also fails when an M7 strap
crosses an SRAM's pin edge, as it did on run T3's floorplan.
