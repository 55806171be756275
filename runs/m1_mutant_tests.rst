M1: bench checks for the surviving mutants
==========================================

Release 1.0 met the mutant bars at both levels, but 15 mutants survived
without a test that caught them. M1 adds checks to five existing runs of
the bench, each from a behaviour that the specification states, and runs
``signoff run --only bench,mutants,coverage`` at both levels on the merged
bench. The RTL and the draw are unchanged, so the same mutants were drawn.

New checks
----------

.. list-table::
   :header-rows: 1
   :widths: 18 56 26

   * - Run
     - Check
     - Catches
   * - capture
     - a frame with 9 valid samples in every 16 DFE cycles must count exactly
       576 on every lane, and a frame across an overflow and underflow of
       lane 0 must flag lane 0 alone and count fewer there
     - lane 9, 109
   * - amppm_sweep
     - lane 0 at an AM-PM angle of -12 degrees, two points with a trimmed
       cosine of -269, against the floating-point model
     - lane 24, 30
   * - reset_lane
     - lane 0 reset for one edge as it comes up must show data within 64
       edges; a restart with ``SLICE_DELAY`` 20 and no data word leaves its
       bins empty; every deskew change after a restart is exactly one repeat
       or drop at the slice
     - lane 98, 102; top 102
   * - reset_core
     - a MARKER written 3 to 10 core edges before a core reset reaches no
       slice
     - top 100
   * - drift_ramp
     - a lateness change shorter than TRACK_HOLD moves neither the accepted
       lateness nor any STEP_COUNT
     - top 98, 103

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants caught, all and control (release 1.0)
     - M1
     - Survivors in M1
   * - pmod_lane
     - 26 of 30, 15 of 20
     - 29 of 30, 19 of 20
     - 16 (``table_correct.sv:52``), 100 (``tag_delay.sv:34``)
   * - pmod
     - 29 of 30, 15 of 20
     - 29 of 30, 19 of 20
     - 6 (``apb_bridge.sv:123``), 96 (``deskew.sv:35``)

Coverage is unchanged: 99.2% of lines and 98.8% of branches in the lane,
98.9% and 97.8% at the top. The lane's mutant 92 (the marker delay's reset
in ``table_correct.sv:53``) was proved to change no output in this draw and
was replaced. The twelve runs still take about 14 s of Verilator time
together.

::

    PASS  mutants      2 of 2 items passed, 564 s
        note: survivor 16 (all): rtl/table_correct.sv:52: 'valid_delay[stage] <= 1'b0' inverted, ...
        note: survivor 100 (control): rtl/tag_delay.sv:34: '!rst_n' stuck at 0, ...
    PASS  mutants      2 of 2 items passed, 592 s
        note: survivor 6 (all): rtl/apb_bridge.sv:123: u_apb_bridge.state[1] inverted in 'if (!request_sync) begin', ...
        note: survivor 96 (control): rtl/deskew.sv:35: 'load_toggle ^ load_accept ^ ack_sync' stuck at 0 ...

The README gives the reason why no port shows each of the four survivors.
Cycle-by-cycle traces of every lane 0 port over all twelve runs were equal
with and without mutants 16, 92 and 100.

Finding
-------

The new reset_lane check showed that after each lane restart, every lane
with a nonzero deskew setting drops one word and then repeats one. The
deskew controller's tracking enable rises with the new target, one cycle
before the wanted settings follow, so each lane is stepped once toward the
settings computed without the restarted lane. The check counts both steps,
so it passes. The pair is listed open in the README. Removing it is an RTL
change after release 1.0.

The M1 bench also passes on R1's synthesized and final netlists at both
levels (``signoff run --only gatesim``: 24 of 24 items each). The rest of
sign-off was not run again. Of its other checks only power reads the bench,
through the workload run's activity. The workload's stimulus is unchanged
(the DFE driver's new valid pattern is all ones outside capture), and it
still reports 6,000 cycles at 4.0002 codes per cycle.
