L10, L11, T10 and T11: the marker alignment change in layout
=============================================================

These runs build both levels on the RTL of the marker alignment change (merge
c4ea62e): each lane gains the ``u_alignment`` unit, six ``align_tag`` flops
on the falling edge of ``lane_clk``, and the ``align_tag`` and ``align_ref``
pins on the north edge beside the code word. All stages ran at eight threads.

Lane outline and chains (L10)
-----------------------------

At 58% the lane takes 62.00 x 153.63 um (from 153.09). The top's channel
under the lanes went from 3.0 to 2.7 um, which holds the SRAMs' 2 um keep-out
and the lanes' keep-out row, so the top die is 258.12 x 203.31 um
(52,478 um2, goal 52,500 um2) with 51.5% utilization over the core less the
lane footprints at the floorplan.

Synthesis maps each falling-edge flop to a rising-edge scan flop behind a
clock inverter. Both the stitch at placement and the reorder after the tree
now put such flops at the head of their chain::

    scan: core_clk 6147 flops in 4 chains, 0 on the falling edge
    scan: lane_clk 1291 flops in 1 chains, 6 on the falling edge
    scan reorder: 5 chains, 5234 leaf changes along them before, 969 after

The floorplan check passes on the placed lane (``check_floorplan pmod_lane:
833 passed, 0 failed``) and fails a falling-edge flop behind a rising-edge
one on its new case. The scan shift simulation of L10's final netlist
passes all five chains over 3,074 cycles. Its bench now checks each flop a
quarter period after the falling edge, since a falling-edge flop at a chain
head changes on that edge, and a case with such a flop behind a rising-edge
one fails it.

What L10 found
--------------

Routing ended with 0 markers after 76 minutes. Three faults came out of the
later stages and sign-off:

- The ECO stage stopped with a crash of the resizer (signal 11 in
  ``GlobalRouter::addDirtyNet`` from ``repair_timing``) while it repaired six
  ``align_ref`` paths at -10.6 ps. The lane's budget of 50 ps from the pin to
  the synchronizer could not be met, since the port buffer (15 ps), the
  synchronizer's reset gate (15 ps) and the flop's setup time (25 ps) take
  61 ps. The budget is now 70 ps in, and 105 ps out to the ``align_tag``
  pins (96 ps routed; at 100 ps the ECO stage again tried a repair at
  +3.7 ps, under its 5 ps margin, and crashed in ``makeBufferedNetGroute``).
  That leaves the top 75 ps of the 250 ps route. The resizer still crashes on
  a routed lane whenever the ECO stage has a setup move to make; its
  threshold swaps run.
- The tree builder balanced the six falling-edge flops behind their clock
  inverter against the rest of ``lane_clk`` with nine delay buffers, three of
  them at the root ahead of 15 of the 16 branches. The code word left the lane
  30 ps later (clock pin to ``slice_code`` 274.8 ps against 245.3 ps in L9), and
  T10 missed the slice outputs by 22.5 ps.
- Static IR drop on VSS read 0.504% against 0.5% at a hold buffer in the north
  row. The M6 straps started 0.5 um from the south edge, so the north rows lay
  5.2 um from the last pair.

L10's sign-off ended ``SIGNOFF FAIL pmod_lane: 26 passed; failed: ir``, with
setup +8.7 ps (the ``align_tag`` outputs) and hold +3.0 ps.

Since the constraint change came after routing, L10's stages from placement
to routing ran with the 50 ps and 110 ps budgets and its ECO and final stages
with 70 ps and 105 ps. L11 reran from placement on the committed scripts.

What T10 found
--------------

T10 is the top on L10's views, run through ``signoff --only`` without the
bench. Beside the slice outputs it failed three items:

- crossings: the 18 bits from lane 1's ``align_tag`` to the other lanes'
  ``align_ref`` had no entry. They are now listed as scheme ``other``, with
  the lane's own passing crossings check as the reason, like the lanes' reset
  pins.
- clocks, port skew: two DFE input registers sat on a leaf of the fan-out
  registers, 54 ps after the mean of the port registers (limit 47 ps).
- clocks, slew: two register file flops sat 44 um from their leaf buffer
  after sink clustering, 85 ps of clock slew at TT (limit 60 ps).

Fixes for L11 and T11
---------------------

- ``flow/lane_cts.tcl`` removes the ``lane_clk`` delay buffers after the tree.
  ``core_clk`` keeps its own.
- ``flow/lane_pdn.tcl`` centres the M6 straps in the core, as the M5 straps
  already were.
- ``flow/top_cts.tcl`` moves a register more than 25 um from its leaf buffer to
  the nearest leaf, and a DFE input register more than 20 ps from the median
  of them to the leaf of its nearest neighbour within 10 ps of it. On T10's
  placement this moved 12 and 16 registers.

L11 and T11
-----------

L11 reran the lane from placement on the committed scripts (commit
cfdd066), T11 the top on L11's views (commit 9d76778)::

    cts: 9 lane_clk delay buffers removed
    scan reorder: 5 chains, 5179 leaf changes along them before, 963 after
    cts: 10 registers moved to a nearer leaf
    cts: 99 port registers, mean 367.6 ps, 16 moved to a nearby leaf, now 347.9 to 409.1 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - L10 / T10
     - L11 / T11
   * - lane setup, SS (ps)
     - +8.7
     - +9.7
   * - lane hold, FF (ps)
     - +3.0
     - +2.2
   * - lane clock pin to ``slice_code`` (ps)
     - 274.8
     - 242.1
   * - top slice code outputs, SS (ps)
     - -22.5
     - +10.1
   * - top alignment tag between lanes, SS (ps)
     - +9.0 (at the tree stage)
     - -52.8
   * - top hold, FF (ps)
     - +2.1
     - -1.2
   * - lane IR drop, VSS
     - 0.504%
     - 0.42%
   * - ``lane_clk`` skew, own clock report (ps)
     - 49.2
     - 83.0 (15.9 without the falling-edge flops)

Without the delay buffers the code word is back at L9's timing, but the six
falling-edge flops now see the clock 67 ps after the rest of ``lane_clk``:
their inverter hangs on a leaf with a two-level tree below it. Three items
follow from that one cause. The lane's sign-off fails port skew on
``lane_clk`` (``align_tag[0]_reg/CLK at 0.1896, mean 0.117``, limit 47 ps),
the own clock report reads 83.0 ps of ``lane_clk`` skew, and at the top the
lane's arc from ``lane_clk`` to ``align_tag`` grows to 294.6 ps while the
capturing lane's setup arc gives back less, so the 250 ps bound misses by
52.8 ps. L10 met all three by holding every other branch back, at the slice
outputs' cost. The next lane run hangs the inverter on the tree net whose
arrival brings these flops to the mean of the lane's registers.

L11's sign-off also found one ``Corner_Spacing`` marker on M3 (between
``net3609`` and ``u_bins.bin_data[26]`` at (20.907, 47.316) um) that the router's
own report did not hold, so the ECO stage left it. T11's ECO stage repaired
46 nets and routed the top again, after which one DFE register pair reads
-1.2 ps of hold at FF.

Not run on T11: flat timing, the top clock report and the top scan shift
simulation. The lane's own checks ran on L11: floorplan check (833
passed), Gray bus report (worst 144.6 ps and 32.7 ps of spread at SS), clock
report (``core_clk`` skew 45.2 ps, code word launch skew 4.3 ps, ``lane_clk``
skew 83.0 ps, fail) and scan shift simulation (all five chains).

Sign-off verdicts::

    SIGNOFF FAIL pmod_lane (not signed off): 25 passed; failed: routing, clocks
    SIGNOFF FAIL pmod (not signed off): 26 passed; failed: electrical; open: slack, levels

T11's electrical check fails slew at SS on 6 pins of ``u_register_file``
(0.351 ns against 0.32 ns) after the ECO stage's second route. Its IR drop
reads 2.17% and 2.14%, and DRC, routing, clocks (with the top's leaf moves),
crossings, bench, mutants and gate-level simulation pass. Flat timing on
T11 misses in func (setup -45.8 ps on 75 endpoints, hold -3.5 ps at FF on
``u_capture1``'s write data) and passes setup in shift (+30.5 ps) with the
same hold miss.
