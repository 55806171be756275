R1: release 1.0 from a clean checkout
=====================================

R1 is the release run of commit 122ef9e. We cloned the repository afresh,
linked ``build/`` to an empty folder and ran ``make signoff`` once, with the
Makefile's pinned thread counts (``NUM_THREADS`` 4 through placement,
``STAGE_THREADS`` 8 after, ``SIGNOFF_JOBS`` 8). It built both levels from
RTL to GDS, ran ``signoff`` on each and then every own check, and exited 0
after 2 h 5 min. ``make handoff`` and ``signoff run --release`` at both
levels followed in the same checkout, the lane first, because the top's
levels check reads the lane's report.

The run reproduced L12 and T13 exactly. Every figure in ``signoff``'s
reports equals the one recorded in ``runs/signoff.csv`` to its last printed
digit, so the record check passed without a new row. The README's table
stands unchanged, and R1 is now the run behind it.

Verdicts
--------

::

    make signoff:
    SIGNOFF PASS pmod_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pmod: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    make signoff exit 0

    signoff run --release:
    SIGNOFF PASS pmod_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pmod: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Worst paths in sign-off's timing reports (func; shift reports the same
endpoints)::

    pmod_lane SS setup +9.7 ps   align_ref[4] (input, lane_clk) -> u_alignment.u_reference_sync.stage1[4]_reg
    pmod_lane FF hold  +2.2 ps   u_bins.sample_error[2]_reg -> u_loop_delay.entry[209]_reg
    pmod      SS setup +7.6 ps   u_lane1 (falling edge, lane_clk1) -> u_lane0 (lane_clk0), the alignment tag
    pmod      FF hold  +4.7 ps   u_calibration_sequencer.capture_wdata[40]_reg -> u_capture0.u_macro

The lane's levels check is not applicable because the lane holds no
hardened block. Antenna is not applicable because the kit has no antenna
rules, and no configuration freezes or lists a rebuilt view or a fault.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, func
     - PASS: setup +6.0 ps and hold +17.2 ps at SS, hold +2.7 ps at FF
   * - Flat timing, shift
     - PASS: setup +16.4 ps and hold +17.2 ps at SS, hold +3.1 ps at FF
   * - Lane clock report
     - PASS: ``lane_clk`` skew 15.4 ps, launch skew 4.1 ps, ``core_clk`` insertion 253.0 ps
   * - Top clock report
     - PASS: ``core_clk`` skew 88.8 ps over top and lanes, insertion 422.9 ps, channels 1.98 to 2.03 um
   * - Gray bus report
     - PASS: worst bus 145.1 ps delay and 33.6 ps spread at SS, 62.0 and 14.8 ps at FF
   * - Floorplan checks
     - PASS at both levels
   * - Scan shift simulation
     - PASS: lane 5 chains and top 23 chains, 3,074 cycles each
   * - Reset simulation (Icarus)
     - PASS: no output port or control state unknown after reset
   * - ``make handoff``
     - exit 0, manifest at commit 122ef9e

Stage times
-----------

The lane took 45 min to route (0 markers) and 3 min 35 s for its tree.
The ECO stage changed no cell at either level, so neither was routed a
second time. The top took 11 min from synthesis to GDS, of which 7 min
was detailed routing. Lane sign-off ran beside the top's stages.

Scan port entry in the top's configuration
------------------------------------------

``signoff/pmod.toml`` holds the scan ports to a quarter of their clock
period in func mode, in an entry after the locked ``"*"`` func entry. We
checked whether it binds with an early run on the synthesized top. With
the entry raised to 30%, the func-mode ``sdc`` check failed on the scan
ports::

    fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 17 more:
         [0, 0.236] ns as written at SS (min at most 0, max at least 0.2823)

The locked ``"*"`` entry sets only the driver and load, so the scan entry
binds the input and output delays, and it stays.

Not run
-------

Gate-level simulation with delays is not part of sign-off and was not run.
The ECO stage's timing repair on a routed lane was not exercised, because
no setup or hold move was needed (its crash in run L10 stays open).
