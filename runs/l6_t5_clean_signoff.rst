L6 and T5: make signoff from a clean checkout
============================================

L6 (lane) and T5 (top) are the first build of both levels by ``make
signoff`` from a clean checkout, with ``NUM_THREADS`` 4 through placement and
``STAGE_THREADS`` 8 after. The lane ran under ``make lane-views`` at commit
834dd52 up to its detailed route. Three faults of the ECO stage then showed
on the lane and were fixed, each followed by a new ``make signoff`` from the
ECO stage on (commits 0bff7fb, cbd899c and ae0f423). The stages before it
had the same inputs, so they were kept. Every figure below comes from the
build of commit ae0f423.

ECO stage faults
----------------

- The end of the incremental global route took the wires off 22,709 of the
  lane's 36,728 nets, with nothing changed (``5_3_eco.odb`` fell from 55.5 to
  42.0 MB), and the lane's sign-off LVS found them open::

      fail opens: 22709 of 36728 nets open: bin_addr[1] (hold4213/A on M1 at 14.725 1.278 um does not reach port bin_addr[1]) ...

  The stage no longer routes incrementally. It leaves the routed database
  as it is when nothing changed, and otherwise routes the whole block again.
- Its detailed placement turned back the cells that placement had mirrored
  (MY and R180 fell from 13,066 to 559), which moved their pins off their
  wires. The final extraction then wrote nets with no connection
  (``RCX-0114 ... does not start from an iterm or a bterm``) and a SPEF that
  the timer could not read (``STA-1670 ... syntax error``). The legaliser now
  runs only after a repair, and a turned cell counts as changed.
- The same two faults explain the ECO failures of run T4.

Lane, L6
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - SS WNS (ps)
     - FF hold WNS (ps)
     - Cells
     - Note
   * - placement
     - -8.7
     - +8.9 (SS, ideal)
     - 33,385
     - port buffers in, chains stitched
   * - clock tree
     - +10.7
     - +3.5
     - 37,105
     - hold buffers on scan links
   * - global route
     - +9.7
     - +4.3
     - 37,209
     - no overflow, 21.7% of tracks used
   * - ECO
     - not reported
     - not reported
     - 37,209
     - 0 slew violations on the extracted wires, nothing rerouted
   * - final, extracted
     - +29.4
     - -0.3
     - 37,209
     - 0 router violations after 5 passes (100 minutes)

``signoff run signoff/pmod_lane.toml`` passed 23 checks, electrical among
them: the port buffers and the 10% slew margin closed L5's miss, so its
pending row was left with nothing under it, which fails the check until the
row goes. It failed two more:

- slack: hold -1.4 ps at FF in both modes on 2 endpoints, ``scan_in[3]`` to
  ``u_bins.bin_value[1420]_reg/SI`` the worst. A chain's first flop takes its
  scan input straight from the port buffer, and global route read +4.3 ps.
  The ECO stage repairs slew on extracted wires but not hold.
- ir: VDD drops 0.61% against the lane's 0.5% share, at (60.1, 45.6) um
  near the east edge (L5: 0.48%). The grid there has not been read.

Both stand in ``signoff/pending``. Setup is +29.4 ps, the lane's power
20.6 mW, its cell area 5,806.9 um2, and its figures lie within 2% of the
recorded L5 row.

Top, T5
-------

T5 is the top on L6's views. The tree stage took four delay stages to bring
the top registers to the lanes' arrival::

    cts: 4 chain stages, top registers 374.1 ps, lane registers 369.5 ps

.. list-table::
   :header-rows: 1

   * - Stage
     - SS WNS (ps)
     - FF hold WNS (ps)
     - Cells
     - Note
   * - placement
     - -22.9
     - +10.0 (SS, ideal)
     - 7,448
     - port buffers in, chains stitched
   * - clock tree
     - +10.5
     - +2.5
     - 8,343
     - 685 hold buffers
   * - global route
     - +9.9
     - +5.0
     - 8,485
     - no overflow, 11.6% of tracks used, 142 more hold buffers
   * - ECO
     - not reported
     - not reported
     - 8,485
     - nothing to repair, nothing rerouted
   * - final, extracted
     - -6.9
     - -6.9
     - 8,485
     - 0 router violations after 15 passes (25 minutes)

The first final stage stopped after writing its database, on a clock with no
register of the top's own (``no register of lane_clk0 has a clock
arrival``), and make removed the database. Such a clock now reads ``none``
in the clock arrival report.

``signoff run signoff/pmod.toml`` passed 19 checks, among them clocks (the
port register skew that failed in T3), LVS, equivalence, placement, macros,
grid, parasitics, power (142.6 mW with the lanes), gatesim, bench and
mutants. Clocks and LVS still had pending rows from T3, which failed them
until the rows went. It failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack
     - setup -6.9 ps at SS (4 endpoints), hold -5.6 ps at FF (2 endpoints)
     - global route read +9.9 and +5.0 ps; no timing repair on extracted wires
   * - electrical
     - 116 output ports with no buffer
     - slice code and lane scan outputs leave straight from the lane pins
   * - routing
     - 4 shorts
     - the VDD rail of the row above each lane touches its M2 obstruction
   * - drc
     - 25,050 V6.S.1-2-3, 1 V7.M7.EN.1 (110 of 546 windows)
     - pdngen's default cut pitch in the via stacks up to M7
   * - ir
     - VDD 3.11%, VSS 3.76% against 2.5%
     - worst at the ends of the SRAM band, beyond the outermost bumps
   * - crossings
     - reset pins into the lanes
     - the check does not follow a pin into a hardened block (tool)
   * - levels, record
     - the lane's run is OPEN; no recorded top row
     - follow from the rest

T3's draw of DRC windows showed no V6 marker, though its grid's via stacks
were the same. The routing rule items and the 57 DRC
markers at ``u_capture1``'s pin edge are gone.

Own checks
----------

Run by ``make signoff`` after both sign-off runs:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lane clock report
     - PASS: ``core_clk`` skew 33.8 ps, insertion 243.7 ps; ``lane_clk`` skew
       16.5 ps; code word launch skew 3.7 ps; SLVT 1.7%; 64.3% utilization
   * - top clock report
     - PASS: ``core_clk`` skew 84.1 ps over top and lane registers (T3:
       212.9 ps), insertion 436.3 ps; SLVT 0.7% (1.6% with the lanes);
       channels 2.0 um; utilization 46.6% against 52% (listed)
   * - Gray bus report
     - PASS: worst bus 139.8 ps and 31.5 ps of spread at SS, 60.0 ps and
       12.8 ps at FF
   * - flat timing, func
     - FAIL: setup +13.0 ps; hold -62.3 ps at SS (3 endpoints) and -44.0 ps
       at FF (282), the DFE input registers and SRAM write data inputs first
   * - floorplan checks
     - lane PASS (774 items); top fails on utilization alone (listed)
   * - four-state reset simulation
     - PASS: 3,607 signals, no output port or control state unknown
   * - scan shift, lane
     - PASS: 5 chains, 7,405 flops, 3,070 cycles
   * - scan shift, top
     - PASS: 23 chains, 30,919 flops with the lane netlist in every lane,
       3,070 cycles in 34 minutes
   * - report bad inputs
     - each of the four fails for its stated reason
   * - flat timing, shift
     - FAIL: setup +211.0 ps; hold -71.5 ps at SS (3 endpoints) and
       -47.6 ps at FF (337), the same registers and SRAM inputs as in func

``make signoff`` ended in failure, as it must while any of these stands.
Every miss is listed in ``signoff/pending``.

Outlines
--------

The lane's die is 62.00 x 153.09 um (9,491.6 um2) and its core 59.83 x
150.93 um (9,030.4 um2); its cell area of 5,806.9 um2 over 0.58 asks for
10,011.9 um2 (run L6). The top's die is 258.12 x 209.25 um (54,011.6 um2)
and its core 254.02 x 206.55 um (52,467.0 um2); its cells (1,135.1 um2) and
SRAMs (5,617.9 um2) over 0.52, plus the four lane footprints
(37,966.3 um2), ask for 50,952.9 um2 (run T5).
