M2: bench checks for the AM-AM adder's range and deskew loads
=============================================================

Two one-line faults had no test that caught them at commit b0000ca, and
neither was in a sign-off draw:

- ``rtl/amplitude_correct.sv:53`` with the delta's sign taken from bit 14
  instead of bit 15. It changes the sum only for AM-AM deltas of 16,384 or
  more in size. Every table of the bench held deltas within 40 of zero.
- ``rtl/deskew.sv:40`` inverted, so that the setting register follows
  ``cfg_deskew`` in every cycle without a load and keeps its value in the
  cycle of the load. The lane then takes a value of ``cfg_deskew`` from a
  cycle after the pulse. The top's deskew controller changes a lane's
  setting only in the cycle of its pulse and pulses only while the lane is
  not busy, so this cannot show at the top's ports (reasoned from
  ``rtl/deskew_control.sv``). The lane's own ports can show it.

The RTL is unchanged. ``doc/interface.rst`` now states that ``cfg_deskew``
is taken in the cycle of an accepted load and may change from the next
cycle, which is what the lane's setting register provides.

New checks
----------

.. list-table::
   :header-rows: 1
   :widths: 18 56 26

   * - Run
     - Check
     - Catches
   * - amppm_sweep
     - the AM words of lanes 1 and 2 carry AM-AM deltas of +32767 and
       -32768, so every code word has amplitude 63 on lane 1 and 0 on lane 2,
       compared with the model as before
     - ``amplitude_correct.sv:53``
   * - deskew_load (lane bench)
     - eight loads of the settings 3, 7, 2, 5, 0, 6, 1 and 4. After each
       pulse ``cfg_deskew`` takes other values in every cycle, and a second
       pulse while the load crosses must be ignored. Over 128 edges a load
       the slice shows the word read from the code buffer exactly the
       loaded setting earlier, by ``align_tag``
     - ``deskew.sv:40``

Each fault was applied to a copy of the RTL and the new run repeated:

::

    amppm_sweep, amplitude_correct.sv:53 sign from bit 14
    BENCH FAIL t=17186.645 ns lane 2 edge 18259: fcfe11, expected 00fe11 (sample 0)
    BENCH FAIL t=17187.049 ns lane 1 edge 18259: 00ff0b, expected fcff0b (sample 0)

    deskew_load, deskew.sv:40 inverted, 32 bins and 96 bins alike
    BENCH FAIL t=367.132 ns deskew 3: tag 43 shows b9e571, the word of tag 40 is b9ca9c

On the RTL as it is, both runs pass, and the lane bench passes at 32 and
at 96 bins. The lane bench's ``BINS`` reaches lane and bench through a copy
of the sizes package, because sign-off builds the lane's own bench against
a lane netlist without parameters, and a bench that set ``.BINS`` stopped
the lane's mutant check at its build.

Results
-------

``signoff run --only lock,design,bench,mutants,coverage``, the top on
commit c707b01 and the lane on 9022277 (the top's bench and configuration
are the same in both). The lock check was run on its own from the
checkout, since the runs' worktree had no lock beside it to compare.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants caught, all and control
     - Lines, branches
   * - pmod_lane
     - 28 of 30, 16 of 20 (as at b0000ca)
     - 98.7%, 98.8%
   * - pmod
     - 27 of 30, 17 of 20 (as at b0000ca)
     - 98.2%, 97.6%

The RTL is unchanged, so the same mutants were drawn. Neither fault is
among them, and the survivors are those that the README lists. The lane's
draw now runs ``deskew_load`` beside ``bin_readout`` in its extra bench.

::

    PASS  mutants      2 of 2 items passed, 1907 s
            note: survivor 96 (control): rtl/tag_delay.sv:37: bit 4 of 'written + 6'd1' inverted ...
    PASS  mutants      3 of 3 items passed, 1690 s
            note: survivor 98 (control): rtl/deskew.sv:35: 'load_toggle ^ load_accept ^ ack_sync' stuck at 0 ...

Not run with the new bench: the bench on the synthesized and final
netlists and every check of the layout, since L18 and T35 were not rebuilt.
