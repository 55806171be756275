E1: timing repair in the ECO stage on a routed lane
===================================================

Since run L10 the ECO stage crashed whenever the resizer had a setup move to
make on a routed lane. E1 reproduces the crash on R1's routed lane, finds
its cause and tries two fixes. Each attempt ran ``flow/eco.tcl`` on a copy
of R1's ``5_2_route.odb`` with ``ECO_SETUP_MARGIN_PS`` raised from 5 to
20 ps, so that twelve endpoints between +9.7 and +16.6 ps count as misses.
Every other setting is the Makefile's, at four threads.

Cause
-----

With the stage as released, the threshold swaps ran and the first resize of
``repair_timing`` crashed::

    [INFO RSZ-0099] Repairing 12 out of 12 (100.00%) violating endpoints...
    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
     3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
     4# odb::dbInst::swapMaster(odb::dbMaster*)
     5# rsz::BaseMove::replaceCell(sta::Instance*, sta::LibertyCell const*)

The resizer keeps the global routes of the nets that it changes up to date.
A database read from disk holds no global routes in the router, so the
first changed net is looked up in an empty grid. The stage's own threshold
swaps go through ``replace_cell`` outside the resizer's repair and do not
meet it.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Before ``repair_timing``
     - Result
   * - nothing (as released)
     - signal 11 at the first resize
   * - ``estimate_parasitics -placement``, extracted SPEF read again
     - signal 11 at the first resize, at the same call
   * - ``global_route`` as in the grt stage, ``estimate_parasitics
       -global_routing``, extracted SPEF read again
     - 18 instances resized (14 up, 4 threshold swaps), WNS against the
       20 ps margin from 11.6 to 10.3 ps, no crash

The ECO stage now routes the block globally and reads the extracted wires
again before the repair, and only when a setup or hold miss against its
margins is due, so a block with nothing to repair (as in R1) takes the same
steps as before. The run with the committed script, at eight threads, resized the same 18
instances, and the stage then routed the block again (74 changed nets).
The second detailed route ended with 0 violations after 42 minutes, and the
swaps on its extracted wires found nothing to change::

    [INFO DRT-0199]   Number of violations = 0.
    eco: 0 threshold swaps for slew, 0 pins over their limit
    eco: 0 threshold swaps for max paths
    eco: 0 threshold swaps for min paths

That database was not put through sign-off, since its only purpose was to
exercise the repair path.

Not checked
-----------

A repair with only hold misses was not exercised. The flow at this commit
was not run through ``make signoff``: R1's lane had no miss against the
stage's real margins, so the new steps would not run on it.
