E2: the ECO stage's repair path through sign-off
================================================

Run E1 made the ECO stage's timing repair work on a routed lane, but that
database never went through sign-off. E2 takes the repair path to a signed
lane. We copied run R2's lane build (routed database ``5_2_route.odb`` and
its stage hashes) into a checkout of release 1.1 (commit 7486640) and ran
``make lane-final`` with both ECO margins raised, ``ECO_SETUP_MARGIN_PS``
from 5 to 20 ps and ``ECO_HOLD_MARGIN_PS`` from 2 to 6 ps, so that the stage
has setup and hold misses to repair. Only the ECO and final stages ran, at
four threads (``STAGE_THREADS=4``) because the release run R3 held eight
cores at the time. ``signoff run signoff/pmod_lane.toml`` then ran on the
result at four jobs.

Repair
------

The stage swapped threshold flavours first, which cleared every hold miss
against the 6 ps margin before any buffer was needed, and then repaired
setup on global routes::

    eco: 46 threshold swaps for min paths
    eco: 3 threshold swaps for max paths
    [INFO RSZ-0094] Found 12 endpoints with setup violations.
    [INFO RSZ-0051] Resized 18 instances: 14 up, 0 up match, 0 down, 4 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0033] No hold violations found.
    eco: 74 nets changed

The block was then routed again in detail down to no violation, and the
swaps on its extracted wires made nine more for hold. The stage took 1 h
36 min at four threads, most of it in that second detailed route::

    [INFO DRT-0199]   Number of violations = 0.
    eco: 9 threshold swaps for min paths

The 20 ps setup margin was not reached (the final stage read +11.0 ps at
SS), which the warning above foretold. It only served to give the repair
something to do.

Sign-off
--------

::

    SIGNOFF PASS pmod_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - R2 lane
     - E2 lane
   * - Setup, func and shift, SS (ps)
     - +9.7
     - +11.0
   * - Hold, func and shift, FF (ps)
     - +2.2
     - +6.0
   * - Cell area (um2)
     - 5,680.6
     - 5,681.1
   * - Wire length (um)
     - 161,140
     - 161,160
   * - Power at TT (mW)
     - 20.79
     - 20.79

The record check passed against ``runs/signoff.csv``, so every recorded
figure stayed within its tolerance. E2's worst setup path is
``align_ref[0]`` into its synchronizer and its worst hold path ends at
``u_datapath.u_phase_trim.sine_delay[94]_reg``.

Not checked
-----------

A repair that inserts hold buffers on a routed lane was not exercised,
because the threshold swaps cleared every hold miss first. The top's ECO
stage was not run with raised margins. E2 is not a release build, and the
top was not built on its lane.
