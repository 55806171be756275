T4: the top's core_clk root, the capture pin edge and the ECO stage
====================================================================

T4 is the top on the views of lane run L5 again, built with the scripts of
commits 834dd52 to e5a95e4, on four threads through global route and six
after. It fixed the causes of T3's clock and routing misses and found two
faults of the ECO stage. It was stopped in its third ECO attempt so that the cores could take
the clean ``make signoff`` run (L6 and T5), and no sign-off ran on it.

Clock tree
----------

T3 hung the lanes on the bare ``core_clk`` port net and several SRAM clock
pins on one tree net. The tree stage now puts a BUFx12 at the pin, a BUFx12
beside each lane's pin, a BUFx4 beside each SRAM's pin, and a chain of BUFx4
ahead of the register tree that grows until the top registers meet the
lanes::

    cts: 0 chain stages, top registers 270.6 ps, lane registers 354.7 ps
    cts: 3 chain stages, top registers 348.6 ps, lane registers 354.1 ps
    cts: top registers 358.7 ps, lane registers 354.1 ps

The SRAM pins came out between 24.7 ps ahead of the mean register arrival
and 4.0 ps behind it, not the planned 60 ps ahead, because the wire from the
chosen tree net to each SRAM buffer adds about 60 ps that the choice did not
count. Hold repair added 666 buffers, against 1,355 in T3. A variant that
measured each SRAM pin while choosing its net put nine of the ten on the
register tree's root net, which slowed the whole register tree from 348.6
to 481.0 ps. It was dropped.

.. list-table::
   :header-rows: 1

   * - Figure
     - T3 (global route)
     - T4 (global route)
   * - SS setup WNS (ps)
     - +8.1
     - +8.1
   * - FF hold WNS (ps)
     - -50.4
     - +5.1
   * - ``core_clk`` skew, top and lanes (ps)
     - 177.7
     - 88.3
   * - ``core_clk`` insertion (ps)
     - 513.6
     - 456.4
   * - Cells
     - 9,553
     - 8,390
   * - Overflow
     - 0
     - 0

Routing
-------

``u_capture1`` now stands 2.688 um further west, so that no M7 strap pair
crosses its pin edge, and the grid stage fails when a strap crosses within
1 um inside any SRAM pin edge. On T3's floorplan that check fails on
``u_capture1`` alone::

    ERROR: M7 strap at x 74.068 um crosses the pin edge of u_capture1.u_macro

The 20-pass detailed route ended with 2 markers (T3: 58), both M3 spacing
between a signal net and a VSS via stack in a table-port column::

    violation type: Metal Spacing  srcs: net:VSS net:net1296  (240.804, 25.397) on Layer M3
    violation type: Metal Spacing  srcs: net:net1327 net:VSS  (111.168, 25.889) on Layer M3

ECO stage
---------

The ECO stage found 2 slew violations on the extracted wires and inserted
1 buffer. Its detailed route failed twice:

- With extraction in the ECO session, the first pass reported 83,702
  violations and the router stopped on broken connectivity
  (``checkConnectivity break, net apb_pwdata[1]``). Extraction drops the
  router's patches from the database in memory, as the final stage already
  notes. The extraction now runs in a child session on the routed database.
- With the two marker nets and the four changed nets rerouted, the first
  pass still covered the whole block (5,067 violations), and the third
  stopped on ``[ERROR DRT-1231] Pin u_register_file.table_data\[14\]_reg/SI
  does not have access point``, a net it had not touched. Once anything
  changes, the stage now removes every signal wire and routes the block
  again from its guides.

Each port buffer's net had its instance's name (273 nets at the top), and a
SPEF reader takes ``port_buffer_apb_psel:18`` for a pin of that instance
(``STA-1652 ... not found``). The ECO stage renames such nets.

The IR drop fix (the row under each lane cut, bump sources for sign-off)
was not measured on T4.
