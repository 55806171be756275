E2 and E3: the ECO stage's repair path through sign-off
=======================================================

Run E1 made the ECO stage's timing repair work on a routed lane, but that
database never went through sign-off. E2 takes the repair path to a signed
lane and E3 to a signed top. We copied run R2's lane build (routed database ``5_2_route.odb`` and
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

The top (E3)
------------

E3 ran the top's ECO and final stages on a copy of R3's routed top, with
R3's lane, ``ECO_SETUP_MARGIN_PS`` at 20 ps and ``ECO_HOLD_MARGIN_PS`` at
10 ps, at four threads, and then ``signoff run signoff/pmod.toml`` at eight
jobs with R3's lane report beside it. The repair resized 99 cells, all up,
after 29 swaps for hold and 14 for setup::

    [INFO RSZ-0094] Found 98 endpoints with setup violations.
    [INFO RSZ-0051] Resized 99 instances: 99 up, 0 up match, 0 down, 0 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0033] No hold violations found.
    eco: 166 nets changed

The second detailed route ended with no violation after 17.6 min. On its
extracted wires the faster data paths left the capture buffers' write data
inputs under the 10 ps hold margin (``u_capture0.u_macro/wd_in[56]`` at
2.1 ps), and the stage only swaps threshold flavours after a second route
(90 swaps), so it could not restore the margin::

    eco: u_capture0.u_macro/wd_in[56] min slack 2.1 ps
    eco: 90 threshold swaps for min paths
    SIGNOFF PASS pmod: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - R3 top
     - E3 top
   * - Setup, func, SS (ps)
     - +8.6
     - +9.7 (slice code output), +10.5 inside
   * - Hold, FF (ps)
     - +2.9
     - +1.8 (``u_capture0`` write data)
   * - Cell area (um2)
     - 1,182.9
     - 1,187.5
   * - Wire length (um)
     - 116,968
     - 115,510
   * - ``core_clk`` skew over top and lanes (ps)
     - 70.3
     - 67.5
   * - Top IR drop, VDD and VSS
     - 2.17%, 2.20%
     - 2.17%, 2.14%

So a setup repair on the routed top takes hold slack from the SRAM inputs,
and after its second route the stage has only threshold swaps to give it
back. The top still passed, with 1.8 ps of hold left.

Not checked
-----------

A repair that inserts hold buffers on a routed database was not exercised,
because the threshold swaps cleared every hold miss ahead of the first
repair at both levels. E2 and E3 are not release builds, and neither level
was built on the other's ECO result.
