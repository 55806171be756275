L18, L19 and T30 to T32: APB response after presetn, port budgets on wires
=========================================================================

The APB slave changed (commit 75144b5), so the top was laid out again from
synthesis. Three stage changes went in with it (commit f40ab1a), and the
lane was routed again from its global route stage, since that stage and the
ECO and final stages are shared by both levels. L19, T31 and T32 were
trials from the same commits with a further change each, and none of them
is in the flow. All are development runs in the working build.

APB slave
---------

After a ``presetn`` pulse that one ``pclk`` edge sampled, the slave answered
a TRACK_HOLD read that the master had already dropped, and that answer
completed the master's next transfer. A FRAME_LENGTH read then returned
``0000005A``, and a FRAME_LENGTH write completed OKAY with ``prdata``
``0000005A`` and never landed. A transfer set up at the pulse's own edge
was also sent to the bridge with the address and data of the next
transfer, so a TABLE_COMMIT was counted twice. The slave now sends a
request and raises ``apb_pready`` only while ``apb_psel`` and
``apb_penable`` are both high, and drops the transfer otherwise.

``reset_apb`` now pulses ``presetn`` during a TRACK_HOLD read, first sampled
at the read's setup edge or at one of the eight edges after it, for one to
three edges, with a FRAME_LENGTH read, a FRAME_LENGTH write or a
TABLE_COMMIT set up at the first edge that samples the pin high. On the
previous slave::

    BENCH FAIL t=11519.217 ns FRAME_LENGTH read set up after presetn at setup+3 for 1 edges: pslverr 0, prdata 0000005a
    BENCH FAIL t=15029.217 ns FRAME_LENGTH write set up after presetn at setup+3 for 1 edges: pslverr 0, prdata 0000005a
    BENCH FAIL t=15069.217 ns 0x010 reads 00123456, expected 00120031 under mask ffffffff
    BENCH FAIL t=17799.217 ns 0x018 reads 00000096, expected 00000095 under mask ffffffff

On the mended slave the run passes, and so do ``apb_errors``, ``capture``,
``reset_core``, ``reset_lane`` and ``table_collision`` (one seed each,
before sign-off ran the whole bench).

Port budgets on wires
---------------------

T28 and T29 missed hold at ``dfe_data[6]`` by 42.7 and 41.6 ps at SS in
sign-off while their own stages saw it met. The record of T25 to T28 put
this down to the choice of a phase line tap flop as the input reference.
That was not the cause. With the tap flops left out of the choice,
sign-off on T29 picked ``u_phase_detector.newest[9]_reg`` and gave the same
-41.6 ps, since sign-off gives no common path credit to a reference pin and
any register near the mean gives the same hold.

The cause was the order of the stages' own sessions. The global route, ECO
and final stages read the constraints before their wires, so the reference
register was the one nearest the mean on unwired arrivals. On T29's
database before its ECO, read in both orders:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Constraints read
     - Reference register
     - ``dfe_data[6]`` hold, SS and FF loaded
   * - before the extracted wires
     - ``u_register_file.access_error_reg``
     - -8.2 ps
   * - after them
     - ``u_table_port2.am_addr_q[2]_reg``
     - -19.8 ps

The ECO stage repaired what it saw there (-14.1 ps to +3.4 ps), and its
second route then shortened the port net from 9.1 fF to 0.4 fF, which took
another 20 ps. The three stages now read the constraints after their
wires, and the wires again for the loads that the constraints set. In T30
the global route stage inserted 251 hold buffers where T27's inserted 25.
Its database holds 1,021 hold buffers against T27's 864, 438 of them 20 to
40 um from the south edge (T27: 285). Sign-off's ``slack`` passes, and the
worst DFE input, ``dfe_data[95]``, holds by 27.6 ps at SS behind two hold
buffers.

Two stage changes of T28 and T29 also went in: the middle route buffers
of the phase line stand two fifths of the way from buffer a, and each
region's clock delay buffers stand beside its tap instead of beside the
root.

Runs
----

L18 is L17's placed and clock-tree database, routed again. The ECO stage
made 33 threshold swaps for hold and kept the route. Sign-off::

    SIGNOFF PASS pmod_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Setup +12.4 ps, hold +6.0 ps at FF, 34,654 cells, mutants 28 of 30 and 17
of 20 in control logic. The same verdict and mutant figures came again at
commit 5d2cb88, with the bench's ``apb_pslverr`` check.

T30 is the top on L18 from synthesis. The ECO stage made one swap for slew
and kept the route. Its own checks:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - T27
     - T30
     - Bound
   * - ``core_clk`` skew over both levels (ps)
     - 59.1
     - 74.6
     - 75 (design target), 100
   * - phase line R at SS (ps)
     - 241.0
     - 230.2
     - 235
   * - compared paths, SS and FF (ps)
     - 14.8, 12.6
     - 9.8, 7.5
     - 8.0, 5.0
   * - flat timing, FF hold (ps)
     - +3.2
     - -0.6
     - 0
   * - top utilization at the floorplan
     - 0.548
     - 0.548
     - 0.52

The phase line passes R but not the spread. At FF, from each lane's clock
pin, lane 2's wire from its middle buffer to buffer b took 26.6 ps
(9.5 fF) against 22.0 ps (7.5 fF) on lane 0, and the inner lanes' wires to
their pair gates 19.3 and 19.8 ps against 17.1 and 17.8 ps. T28, with the
same placement of the route buffers, gave 4.8 ps at FF, so the spread
depends on the layers that the router picks for these wires.

Flat timing fails on one endpoint in both modes::

    FF     hold           -0.6  u_lane3/u_tag_delay.history[91]_reg/SI

It is lane 3's ``lane_clk`` scan input. The top's own run, through the
lane's fast view, gives that path +7.7 ps at FF, and lane 0's +18.8 ps
against +14.0 ps flat. The lane's view reads its scan input hold 5 to 8 ps
better than flat timing, and the top keeps only its 10 ps stage margin on
these ports.

Trials not taken
----------------

L19 held the lane to 153.09 um with a 0.81 um margin, which gives the top
0.542 and the lane 0.583 at the floorplan. Its top, T31, missed the 75 ps
skew target (86.9 ps) and the phase line (R 251.8 ps at SS), because the
new lane's ``align_toggle`` path is 46 ps longer and its rise and fall
differ by up to 9.8 ps at lane 0. The lane that the top's utilization
needs is therefore not laid out in this release.

T32 is T30 from the clock tree stage with a delay chain that keeps the
stage that passes the lanes' mean (seven stages, T30 six) and 8 ps more
hold margin on the four ``lane_clk`` scan inputs. Its skew is 61.3 ps, but
its phase line gave R = 238.3 ps at SS and spreads of 10.3 and 8.9 ps, with
lane 2's wire to buffer b at 31.1 ps. T30 is the layout of record.

Sign-off of T30
---------------

At commit 5d2cb88, with the bench's new check that ``apb_pslverr`` is never
high without ``apb_pready``::

    OPEN  sdc          25 of 27 items passed, 248 s
            fail limits/func: set_max_delay: 3.1 (at most 0.941) [open: ...]
            fail limits/shift: set_max_delay: 3.1 (at most 0.941) [open: ...]
    PASS  ir           2 of 2 items passed, 2119 s
    PASS  mutants      3 of 3 items passed, 2980 s
    SIGNOFF OPEN pmod (not signed off): 29 passed; open: sdc; not applicable: frozen, antenna, rebuilt, faults

The static drop is 2.19% on VDD (at ``u_table_port1.u_am``) and 2.25% on
VSS (at ``core_clock_delay_3``, 2.5054% in T27). Setup is +11.3 ps at SS,
hold +3.6 ps at FF, and the cell area 1,628.9 um2 (12,159 cells). Mutants:
27 of 30 and 17 of 20 in control logic. The run before the new check, at
commit 75144b5, caught 26 of 30, and its one more survivor was the
``RESPOND`` label of the slave's ``pslverr`` logic (``rtl/apb_slave.sv:83``),
which leaves ``apb_pslverr`` high after an error response. A slave without
that clear fails ``apb_errors`` on the new check. That run also failed
``ir`` on the pending row for the VSS drop, which was removed, and
``record`` on the count of excepted endpoints (1,278 against 1,280), which
was renewed with ``--only exceptions,constrained,sdc --record``.

Not checked: the release run (``make signoff`` from a clean checkout) and
the hand-off views of T30.
