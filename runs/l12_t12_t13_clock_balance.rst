L12, T12 and T13: the falling-edge flops' clock and the top tree
================================================================

These runs fix the cause that runs L11 and T11 left open: the six
falling-edge ``align_tag`` flops of each lane saw ``lane_clk`` 67 ps after
the lane's other registers. L12 rebuilt the lane from the clock tree stage,
T12 and T13 the top on L12's views. All stages ran at eight threads.

The lane's falling-edge flops (L12)
-----------------------------------

Synthesis builds each falling-edge flop as a rising-edge scan flop behind
one clock inverter. The tree builder takes that inverter's output for the
root of a tree of its own, so in L11 it hung the inverter on a leaf of
``lane_clk`` and put two BUFx12 levels below it::

    net clknet_leaf_76_lane_clk      rise 139.9 ps
    net u_alignment._016_            INVx1 output, 162.2 ps after the falling edge
    net clknet_1_0__leaf_..._016_    flops at 214.2 ps, rising registers' mean 136.8 ps

``flow/lane_cts.tcl`` now takes the two buffer levels out, so the inverter
drives the six flops itself, and tries every tree net above it and four
inverter sizes. The net and size that bring the flops nearest the mean
arrival of the rising-edge registers stand::

    cts: 6 falling-edge flops on u_alignment._142_, 3 buffers removed,
         inverter INVx1 from clknet_4_15_0_lane_clk, 4.2 ps from the mean

The lane was routed in 105 minutes (0 markers after six passes), and the
ECO stage found nothing to change, so the block was not routed again.

.. list-table::
   :header-rows: 1

   * - Figure
     - L11
     - L12
   * - ``lane_clk`` skew, own clock report (ps)
     - 83.0
     - 15.4
   * - sign-off port skew on ``lane_clk``
     - 72.6 ps, fail
     - pass
   * - sign-off routing check
     - 1 M3 corner spacing marker
     - pass
   * - lane setup, SS (ps)
     - +9.7
     - +9.7
   * - lane hold, FF (ps)
     - +2.2
     - +2.2
   * - code word launch skew (ps)
     - 4.3
     - 4.1
   * - Gray buses, worst delay and spread at SS (ps)
     - 144.6, 32.7
     - 145.1, 33.6

The floorplan check passes (833 items), and the scan shift simulation of
L12's final netlist shifts all five chains through 3,074 cycles.

The top on L12 (T12)
--------------------

With the lane's ``align_tag`` arcs 77 ps shorter, the alignment tag between
lanes went from -52.8 ps (T11) to -0.8 ps at global route and was met after
detailed routing. The top's hold margin before routing went from 5 to 10 ps
(the top's route had moved hold by 6 ps in T11), and the ECO stage needed
nothing beyond threshold swaps, so T12 kept its first route::

    eco: 0 threshold swaps for slew, 0 pins over their limit
    eco: 8 threshold swaps for max paths
    eco: 0 nets changed

T12 met setup at +9.7 ps (the slice code outputs) and hold at +2.9 ps at FF,
with no slew, capacitance or fanout miss in the stage report. Flat timing
over both levels passed in both modes (func setup +6.0 ps at SS, hold
+2.8 ps at FF; shift setup +20.3 ps, hold +2.9 ps).

The top's clock report failed on ``core_clk`` skew, 111.8 ps against
100 ps over the registers of top and lanes. The top registers spread from
354.5 to 448.6 ps and the lane pins from 129.8 to 167.5 ps. The west
registers were late because the tree builder had left the two buffers that
drive the leaves west of the SRAM band 55 um east of them::

    clknet_4_5__leaf_core_clk   BUFx12 at (111.1, 14.9)   341.1 ps, 15 leaves
    clknet_leaf_29_core_clk     BUFx8  at (50.7, 44.6)    447.8 ps, 90.1 um away

Fixes for T13
-------------

- ``flow/top_cts.tcl`` moves each buffer that drives leaf buffers to the
  centroid of its leaves, and the legaliser finds it a site there. On T13's
  placement six buffers moved, and the estimated leaf arrivals went from
  354 to 415 ps to 355 to 403 ps.
- Each lane pin more than 8 ps ahead of the latest gets BUFx2 delay buffers
  ahead of its own buffer, as long as each brings it nearer. Lanes 1 and 2
  took one each, and the estimated lane pins now lie between 156.8 and
  164.8 ps.

The top on L12 again (T13)
--------------------------

T13 ran the top from the tree stage on the scripts of commit 69d69bb::

    cts: 6 last-level tree buffers moved to their leaves
    cts: u_lane2/core_clk pin at 164.0 ps after 1 delay buffers, latest lane pin 158.8 ps
    cts: u_lane1/core_clk pin at 164.8 ps after 1 delay buffers, latest lane pin 158.8 ps
    cts: 4 chain stages, top registers 368.4 ps, lane registers 375.5 ps
    eco: 0 nets changed

.. list-table::
   :header-rows: 1

   * - Figure
     - T11 (on L11)
     - T12 (on L12)
     - T13 (on L12)
   * - top setup, SS (ps)
     - -52.8
     - +9.7
     - +7.6 (alignment tag), +9.7 (slice outputs)
   * - top hold, FF (ps)
     - -1.2
     - +2.9
     - +4.7
   * - ``core_clk`` skew over top and lanes (ps)
     - not run
     - 111.8
     - 88.8
   * - ``core_clk`` insertion, latest register (ps)
     - not run
     - 448.6
     - 422.9
   * - flat timing func, setup SS / hold FF (ps)
     - -45.8 / -3.5
     - +6.0 / +2.8
     - +6.0 / +2.7
   * - flat timing shift, setup SS / hold FF (ps)
     - +30.5 / -3.5
     - +20.3 / +2.9
     - +16.4 / +3.1
   * - placed instances
     - 8,735
     - 9,017
     - 9,112
   * - top IR drop, VDD / VSS
     - 2.17% / 2.14%
     - not run
     - 2.17% / 2.23%

Sign-off verdicts, each from a complete run with ``--record``::

    SIGNOFF PASS pmod_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pmod: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's worst setup paths in sign-off::

    setup/func/SS         0.007562 ns  u_lane1/align_tag[5] to u_lane0/align_ref[5]
    output_setup/func/SS  0.009681 ns  u_lane3/slice_code[5] to slice3_code[5]

The top's own checks pass: the clock report (skew 88.8 ps), the
floorplan check (1,323 items) and flat timing at SS and FF in both modes.
The mutant runs of both levels leave survivors within their bars; they are
listed in the README. These runs were made stage by stage in one build
folder from the committed scripts, not by one ``make signoff`` from a clean
checkout.

Flat timing and the SRAM hold
-----------------------------

Flat timing read hold at the SRAM write data 3 ps worse than the top's own
run (T11: -3.5 ps against sign-off's -0.5 ps on
``u_capture1.u_macro/wd_in[34]``), with the same SPEF. The difference came
from the session, not the wires. Flat timing loaded the slow and the fast
libraries together, and there the fast corner's clock nets read up to
1.2 fF less load than in a session of the fast corner alone (for example
``clkbuf_leaf_34_core_clk``, 6.0 fF against 7.2 fF), so the launching
register's clock came 4.4 ps early and the SRAM's 3.1 ps early. With only
the fast libraries loaded, flat timing read -0.47 ps, as sign-off did.
``scripts/flat_timing.tcl`` now times one corner a session, and
``make flat-timing`` runs SS and FF one after the other.

What the second route did (T11's database)
------------------------------------------

The ECO stage's second route of T11 was run again with threshold swaps
after it, to see what that route moves. The routed database needed only
one slew buffer, one resize and three hold buffers, and the route of every
net again gave:

- a clock leaf buffer at 83.0 ps at FF (26 ps before), which put a scan
  link in ``u_calibration_sequencer`` at -8.6 ps of hold,
- slew 0.361 ns on ``u_register_file._1612_/A1`` (0.351 ns in T11),

while the swaps after the route brought every slew under its limit with
three swaps. The ECO stage now swaps a slew miss's driver to a faster
flavour before it buffers, swaps again after a second route, and keeps the
test pins free for every swap, so that a swap can't break a scan link that
its guard doesn't see. The hold margin of 10 ps before the top's route
serves to keep the second route from being needed at all.

Tried and set aside
-------------------

The SRAM clock pins arrive with the top registers rather than 60 ps ahead
of them. Two buffers from a higher tree net, one beside the net's driver
and one beside the pin, came no nearer: from ``clknet_0_core_clk`` the far
SRAMs read 110 to 155 ps after the net at the tree stage, u_capture0 could
not be brought within 30 ps of its target, and the taps moved the register
mean 10 ps later. Hold repair still covers the SRAMs' 50 ps input hold.

Release bars
------------

Both levels were run again with ``--release`` on the same build, after the
records above were committed (commit 95cabd4)::

    SIGNOFF PASS pmod_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top's first release run was started beside the lane's and failed two
checks, both because the lane's run had emptied its report folder::

    FAIL  levels       pmod_lane: no run of its own has judged this GDS
    FAIL  record       power_mw: 60.594, recorded as 143.76 (within 2.88)

The top's power counts each lane's from the lane's report, and 143.76 less
60.59 mW is the four lanes' 83.2 mW. The top's release run was made again
once the lane's had ended::

    SIGNOFF PASS pmod: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Neither level has been through one ``make signoff`` from a clean checkout,
and the hand-off was built in this build folder.
