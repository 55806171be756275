R3: make signoff from a clean checkout of release 1.1
=====================================================

R3 is the release run of release 1.1 on its own commit. We cloned the
repository afresh at commit 7486640, linked ``build/`` to an empty folder
and ran ``make signoff`` once, with the Makefile's pinned thread counts
(``NUM_THREADS`` 4 through placement, ``STAGE_THREADS`` 8 after,
``SIGNOFF_JOBS`` 8). It built both levels from RTL to GDS, ran ``signoff``
on each and then every own check, in 2 h 28 min, and exited 0. In the same
checkout ``signoff run --release`` then ran at both levels, the lane first,
and ``make handoff`` followed.

Verdicts
--------

::

    make signoff (7486640):
    SIGNOFF PASS pmod_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pmod: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    make signoff exit 0

    signoff run --release (7486640, same build):
    SIGNOFF PASS pmod_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pmod: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Worst paths in sign-off's timing reports of ``make signoff``::

    pmod_lane SS setup +9.7 ps   align_ref[4] (input) -> u_alignment.u_reference_sync.stage1[4]_reg
    pmod_lane FF hold  +2.2 ps   u_bins.sample_error[2]_reg -> u_loop_delay.entry[209]_reg (scan input)
    pmod      SS setup +8.6 ps   u_apb_bridge.access_addr[2]_reg -> u_register_file.frame_length[17]_reg (func)
    pmod      SS setup +9.7 ps   u_lane3/slice_code[5] -> slice3_code[5]
    pmod      SS setup +10.1 ps  u_lane1/align_tag[3] -> u_lane3/align_ref[3] (shift)
    pmod      FF hold  +2.9 ps   u_dfe_input.lane_data[92]_reg -> u_table_port2.am_data[0]_reg (scan input)

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Top clock design target (``top-final``)
     - PASS: ``core_clk`` skew 70.3 ps against 75 ps
   * - Flat timing, func
     - PASS: setup +6.0 ps and hold +8.6 ps at SS, hold +2.8 ps at FF
   * - Flat timing, shift
     - PASS: setup +22.1 ps and hold +8.6 ps at SS, hold +2.9 ps at FF
   * - Lane clock report
     - PASS: ``lane_clk`` skew 15.4 ps, launch skew 4.1 ps, ``core_clk`` 206.9 to 253.0 ps
   * - Top clock report
     - PASS: ``core_clk`` skew 70.3 ps over top and lanes, insertion 430.8 ps, top registers 360.4 to 397.2 ps, channels 1.98 to 2.03 um
   * - Gray bus report
     - PASS: worst bus 145.1 ps delay and 33.6 ps spread at SS, 62.0 and 14.8 ps at FF
   * - Floorplan checks
     - PASS: lane 833 items, top 1,323 items
   * - Scan shift simulation
     - PASS: lane 5 chains and top 23 chains, 3,074 cycles each
   * - Reset simulation (Icarus)
     - PASS: no output port or control state unknown after reset
   * - ``make handoff``
     - exit 0, manifest at commit 7486640 (31 lines, no uncommitted change)

Against R2
----------

R3 ran on the machine of R2 from the same stage inputs. The lane came out
as R2's to the last digit (netlist, placed DEF, final DEF and final netlist
with the prefixes 552f52c7ce72ef17, d076bc6b4202d1a8, ce7e0e22aec23841 and
d107418748364034). The top's netlist, placed DEF and final netlist equal
R2's, and its database after the tree stage (``4_cts.odb``) is the same
file. The two part at the global route stage, whose timing repair ends in
a detailed placement and ``optimize_mirroring``. From the same legalized
placement (103,673.9 um of HPWL in both) the mirror step reported::

    R2: [INFO DPL-0020] Mirrored 4331 instances
    R3: [INFO DPL-0020] Mirrored 4332 instances

In the final DEF the only cells that differ are the three BUFx4 of the
root's delay chain (``core_clock_delay_2`` to ``_4``), which came out R180,
R0 and R180 where R2 has MX, MY and MX, at the same places. The routes
around them differ, which moved these figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - R2
     - R3
   * - Top setup, func, SS (ps)
     - +9.3
     - +8.6
   * - Top hold, FF (ps)
     - +2.8
     - +2.9
   * - Top wire length (um)
     - 116,972.5
     - 116,968.0
   * - ``core_clk`` skew over top and lanes (ps)
     - 70.6
     - 70.3
   * - ``core_clk`` insertion over both levels (ps)
     - 431.0
     - 430.8
   * - Top registers, mean at SS (ps)
     - 383.9
     - 383.8
   * - Lane ``core_clk`` pins at SS (ps)
     - 163.5 to 178.0
     - 163.3 to 177.8
   * - SRAM clock pins at SS (ps)
     - 362.8 to 428.9
     - 362.8 to 428.8

Every other figure of the README's table is the same in both runs, among
them power (143.9 mW), the top's IR drop (2.17% and 2.20%) and its cell
area (1,182.9 um2). So the top's global route stage, like the lane's tree
stage, is not exactly repeatable on one machine. Here the difference was
small against every margin.

The lane's mutant check caught 18 of 20 control mutants in both sign-off
runs of R3, where R2 caught 19 of 20, against a bar of 14. On the same RTL
and testbench, mutant 92 (``rtl/table_correct.sv:53``, the marker flags'
reset lost) was set aside by rule in R2 and stayed a survivor in R3::

    note: survivor 92 (control): rtl/table_correct.sv:53: 'marker_delay[stage] <= 1'b0' stuck at 0, in the logic of u_datapath.u_table_correct.marker_delay

Against the README
------------------

The README's table now gives R3's figures, and each of them names R3.
Against the table that named R2, the top's func setup changed from +9.3 to
+8.6 ps, its hold at FF from +2.8 to +2.9 ps, flat shift hold at FF from
+2.8 to +2.9 ps, the skew from 70.6 to 70.3 ps, the insertion over both
levels from 431.0 to 430.8 ps and the lane's control mutants from 19 to 18
of 20. Every other figure is unchanged, and the layout picture drawn from
R3's final DEF is the same file as R2's.

Stage times
-----------

The lane took 52 min to route and 3 min 24 s for its tree. The top's scan
shift simulation took 29 min, the longest of the own checks.

Not run
-------

Gate-level simulation with delays, which is not part of sign-off. The
testbench's manual-load case added after release 1.1 is not part of
this run, which is on the release commit.
