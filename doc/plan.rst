PMOD plan
=========

PMOD is the four-lane digital quadrature phase modulator of the transmit
chain. It takes four 12-bit I/Q samples per core cycle from the DFE upsampler
and turns each into a 24-bit code word for one time-interleaved
phase-interpolator slice, so the four lanes deliver 4.25 GS/s of codes at a
1.0625 GHz core clock. Each lane converts its sample to amplitude and cosine
and sine weights with a paired vectoring and rotation CORDIC, decodes them
into quadrant select and weights, applies table corrections and hands the word
across an elastic buffer and a programmable deskew to its slice. Each lane
also measures the phase of the observation I/Q that its slice returns and
accumulates the AM-PM error in correlation bins. The top holds the ten SRAMs,
the calibration sequencer, the deskew controller and the APB4 slave.

The kit is ASAP7: SS 0.63 V 100 C for setup, FF for hold, TT for power, with
5% OCV. The CORDIC structure follows "Energy-efficient DSP for
rectangular-to-polar conversion in an 802.11ad polar transmitter", section 3
(candidate 1, folding to the first quadrant, one rotation per iteration),
built in flip-flops. What is seen at the ports and registers is specified in
`the interface note <interface.rst>`_, and the number formats and stage
arithmetic in `the datapath note <datapath.rst>`_.

Levels
------

.. list-table::
   :header-rows: 1
   :widths: 22 14 22 24 18

   * - Level
     - Module
     - Instances
     - Planned size
     - Routing
   * - lane partition, hardened
     - ``pmod_lane``
     - ``u_lane0`` to ``u_lane3``
     - 22,000 placed instances
     - M2 to M6
   * - top
     - ``pmod``
     - one
     - 13,000 placed instances and ten SRAMs
     - M2 to M7, M8 and M9 for power

Placed instances count every placed standard cell except fill, decap and tap
cells, about 101,000 in all. The lane is tested where it stands, through the
top's testbench.

The lane's planned size was set before synthesis, at 110 cells a bin and 64
bins. Synthesis at 32 bins (``BINS = 32``) gives about 33,000 cells, and the
routed lane holds about 37,000 placed instances:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Part of the lane
     - Cells
   * - correlation bins, 32 of them at about 170 cells each plus the update
       and read logic
     - 6,500
   * - tagged loop (``loop_delay`` and ``tag_delay``)
     - 7,000
   * - CORDIC pair, trim, corrections and sector decoder
     - 10,700
   * - observation CORDIC
     - 2,500
   * - two elastic buffers, deskew, port bank and restart
     - 5,700
   * - synthesized lane
     - 33,100
   * - clock tree, port buffers, setup repair and hold buffers after routing
     - 4,100
   * - placed lane
     - about 37,200

In synthesis a bin with its share of the read mux, the write data and the
update logic comes to about 170 cells rather than 110 (6,498 cells for 32
bins), and the tagged loop, which keeps the intended phase and amplitude bin
for 64 cycles, was not in the first estimate. Hold repair adds most of the
cells after synthesis. No cell is added or removed for size, so the lane
stands at about 37,000 placed instances against the first plan's 22,000.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 24 18 12 12 34

   * - Clock
     - Pin
     - func
     - shift
     - Drives
   * - ``core_clk``
     - south, top and lane
     - 941 ps
     - 10 ns
     - every lane's core side, top core logic, all SRAMs
   * - ``lane_clk0`` to ``lane_clk3``
     - north, over lane K (lane pin ``lane_clk``)
     - 941 ps
     - 10 ns
     - slice side of lane K, about 500 flops
   * - ``pclk``
     - west, top only
     - 5 ns
     - 10 ns
     - APB slave

The lane clocks come back from the slices' dividers. They are mesochronous
with ``core_clk`` but drift with temperature, so every clock is treated as
asynchronous to every other. We use no clock groups. Every crossing gets a
``set_max_delay -ignore_clock_latency`` of at most 941 ps and a
``set_false_path -hold``, and each one is listed with its reason in the
constraints. The phase detector's tapped line is the one exception (see
Marker alignment). Uncertainty is 30 ps for setup and 10 ps for hold.

In ``func`` both ``scan_en`` and ``test_mode`` are held at 0 by case analysis,
in ``shift`` both at 1, with all six clocks at 10 ns.

Resets
------

The reset pins are ``core_rst_n`` (south), ``lane_rst_n0`` to ``lane_rst_n3``
(north) and ``presetn`` (west). Each pin passes a two-flop ``reset_sync`` in
its own domain, one per domain and level, and every functional flop takes the
result as an ordinary synchronous reset. The scan flops of ASAP7 have no reset
pin, and an asynchronous assertion would reach the port bank and the Gray
pointers at an arbitrary point of the cycle and tear them. Assertion therefore
waits for the synchronizer as release does. Because the first synchronizer
stage can go metastable, the registers take their reset value at the third
edge after the pin falls, not the second. In ``test_mode`` the synchronizer
output is forced inactive.

The top drives each lane's ``core_rst_n`` with its own raw pin, and the lane
synchronizes it again. Both levels release on the same edge up to one edge of
synchronizer resolution, which every top to lane interface tolerates because
it is free-running or qualified by a lane status bit.

A reset of one domain alone does the following. The exact cycles are in the
interface note.

- ``lane_rst_nK`` resets the slice side of lane K, whose slice shows IDLE.
  Both buffers of the lane restart, and the deskew controller loads the
  lane's setting again. The other lanes and lane K's core side run on.
- ``core_rst_n`` resets the top core logic, every lane's core side, the table
  ports and the register file. SRAM contents are kept. Every lane restarts,
  and APB accesses that reach the core domain in reset end with an error.
- ``presetn`` resets the APB slave and the pclk side of the bridge. Core
  registers keep their values. An access in flight may still complete in the
  core domain, and its response is lost. The reset drops the request
  without the handshake, so after it the pclk side raises no request for
  three edges. The core side answers a request within seven core cycles,
  and its acknowledge shows through the synchronizer by then, so a new
  request always waits for the old acknowledge to fall and is never paired
  with it. A pulse that one edge samples acts on the registers only two
  edges later, while the APB master, reset by the same pin, can already
  present a new transfer. The slave therefore sends a transfer to the
  bridge one edge after taking it, so that such a reset drops the transfer
  first. It sends the request, and answers the response, only while
  ``psel`` and ``penable`` are both high, and otherwise drops the transfer
  and returns to idle. The master's new transfer is then still in its
  setup phase, so neither the dropped transfer's request nor its response
  can serve it. The slave takes a transfer on ``psel`` alone, so at its
  first running edge it takes a transfer that the master holds in its
  access phase as if it were a setup phase. The first stage of the reset synchronizer feeds only its
  second, because a stage that may be metastable must not reach logic.

Buffer restart
~~~~~~~~~~~~~~

A reset of one side must never leave the other side replaying stored words or
reading from a stale pointer. Each lane has one restart handshake, shared by
its code and observation buffers. Each side has a flag ``up`` that crosses to
the other side through a ``sync_bit``. The core side leads and the lane side
follows:

.. list-table::
   :header-rows: 1
   :widths: 12 8 40 40

   * - State
     - up
     - Core side (leader)
     - Lane side (follower)
   * - CLEAR
     - 0
     - Pointers held at 0, writes dropped, the read side presents nothing.
       Goes to WAIT once the lane's synchronized ``up`` has been low for 14
       cycles in a row. The count starts again on every high reading and
       on the release of the own reset
     - Pointers held at 0 as on the core side. Goes to RUN when four own
       cycles have passed in CLEAR after the own reset, the core's
       synchronized ``up`` has been seen low since this side entered CLEAR,
       and it is now 1
   * - WAIT
     - 1
     - Pointers stay at 0 and writes are still dropped. Goes to RUN when the
       lane's synchronized ``up`` is 1. Falls back to CLEAR after 20 cycles
       without it
     - not used
   * - RUN
     - 1
     - Writes the code buffer and reads the observation buffer. Goes to
       CLEAR on the own reset or when the lane's synchronized ``up`` is 0
     - Reads the code buffer (from a synchronized level of six) and writes
       the observation buffer. Goes to CLEAR on the own reset or when the
       core's synchronized ``up`` is 0

A side stays in CLEAR for the whole of its own reset, and it must observe
the peer's flag during that reset too. A side held in reset for longer than
the peer's clear would otherwise never see the peer low and would wait
forever. The synchronizer of the peer's flag therefore has no reset, and the
lane side records a sighting from the first edge in CLEAR and keeps it until
it leaves CLEAR. Its two stages hold only values sampled from the peer, so
no reset value can pass for a sighting. A lane reset of one cycle therefore
cannot let the lane side run again before the core side has cleared its
write pointer.

Only the leader times out. Its fall back from WAIT covers a lane side that was
reset again after raising its flag and before the core side saw it. That
side waits in CLEAR to see the core's flag low and would otherwise wait
forever. The lane side never times out, so it never withdraws a flag that
the core side may still be acting on.

A flag that the leader has withdrawn can still be answered. The fall crosses
in up to one period and reaches the lane side's state up to four lane edges
after that (one edge of phase, two synchronizer stages and one late
resolution). Until then the lane side can enter RUN and raise its flag, and
with three lane pulses lost (the drift that a lane may take) it does so by
the seventh cycle. That flag reaches the core side's state five cycles
later on the same reckoning, 12 cycles after the withdrawal at most. The
leader therefore waits for 14 quiet cycles in CLEAR, and any such answer
starts the count again. No stale high level is in flight when the leader
raises its flag, so the first high level that it sees in WAIT is the lane
side's answer to that attempt. The same reckoning gives a live lane side's
answer within 13 cycles, inside the 20 of WAIT.

The lane side can enter RUN on a flag that the leader has just withdrawn,
and no follower that acts on a synchronized level can avoid it. This is
harmless: the core side is then in CLEAR with its pointers at 0 and writes
nothing, the lane side reads nothing before six writes, and it returns to
CLEAR once it sees the flag low.

The slice shows IDLE as soon as the lane side leaves RUN, whatever the deskew
line still holds. Every restart clears the lane side's deskew setting, and the
deskew controller loads the setting in use again once the lane runs. The read
side starts only after six writes and the pointer synchronizer, which leaves
the reload a few cycles to cross before the first word enters the deskew
line. The reload must therefore not wait for the marker window.

Lane microarchitecture
----------------------

Core side
~~~~~~~~~

The core side takes one sample per core cycle and never stalls. Stage n is
the register that the sample reaches n cycles after the lane's input port
register.

.. list-table::
   :header-rows: 1
   :widths: 10 24 66

   * - Stage
     - Unit
     - Work
   * - 0
     - ``pmod_lane``
     - port register of ``smp_data``, ``smp_valid`` and ``smp_marker``
   * - 1
     - ``cordic_pair``
     - fold to the first quadrant, keep the two sign bits
   * - 2 to 8
     - ``cordic_pair``
     - 14 iterations, two per stage, on columns of about 15 bits: vectoring
       x, y and phase z, and rotation x, y driven by the vectoring directions
   * - 9
     - ``amplitude_correct``
     - amplitude register
   * - 10
     - ``pmod_lane``
     - ``lut_am_addr`` port register
   * - 11 to 13
     - top ``table_port``
     - AM address register, SRAM read, data register
   * - 14
     - ``pmod_lane``
     - ``lut_am_data`` port register
   * - 15
     - ``amplitude_correct``, ``phase_trim``
     - AM-AM adder with saturation. Directions of the first trim stage, with
       the angle negated when exactly one fold sign is set
   * - 16 to 18
     - ``phase_trim``
     - micro-rotations 3 to 11 of the weights by the AM-PM angle, three per
       stage, shift and add only
   * - 19
     - ``sector_decoder``
     - code register: unfold with the stored fold signs combined with the
       signs of the trimmed weights, quadrant, weight codes, amplitude[5:0]
   * - 20
     - ``pmod_lane``
     - ``lut_lin_addr`` port register
   * - 21 to 23
     - top ``table_port``
     - address register, SRAM read, data register with the 16-bit entry
       select
   * - 24
     - ``pmod_lane``
     - ``lut_lin_data`` port register
   * - 25
     - ``table_correct``
     - correction adders with saturation
   * - 26
     - ``elastic_buffer``
     - code buffer write of {code, valid, tag}

Each lookup takes six cycles from the register that forms its index to the
adder that uses it, and crosses the lane boundary twice. The values that wait
for a lookup pass a delay line of exactly the stages in between, five
registers from stage 19 to stage 25 for the linearization lookup.

An additive correction on cosine and sine weights cannot apply a phase offset,
because the same angle needs a different pair at every phase. The AM-PM entry
is therefore an angle applied by ``phase_trim``, the AM-AM entry is added to
the amplitude, and the linearization entry is a pair of signed weight deltas.
The linearization table is indexed by quadrant, octant and the seven upper
bits of the smaller weight, the AM table by the eight upper bits of the
amplitude.

Slice side
~~~~~~~~~~

- ``elastic_buffer`` of 16 entries with Gray pointers of five bits, each
  crossing through a ``sync_bit``. The read side starts when the synchronized
  write pointer is six entries ahead, which leaves about eight entries held.
  It then reads every cycle and absorbs three lane periods of drift either
  way. Overflow and underflow set sticky flags.
- ``deskew``, a line of seven registers of {code, valid, tag} and a tap mux
  whose tap 0 bypasses the line, for a delay of 0 to 7 lane cycles. The setting crosses from the
  core domain by a toggle through a ``sync_bit`` with the data held stable,
  and ``sts_deskew_busy`` stays high until the acknowledge has come back.
- ``port_bank``, the 24 flops of ``slice_code`` on one clock leaf at the
  north edge, loaded with IDLE when the word is not valid.

Observation path and tagged loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``slice_obs`` is registered on ``lane_clk`` at the north edge and crosses back
through a second ``elastic_buffer`` started like the first.
``cordic_vector`` (fold and 12 iterations, two per stage, 7 stages) gives the
measured phase.

The pairing of measured and intended phase uses a 6-bit tag, the core cycle
count that the top sends to every lane on ``smp_tag``, stored with each word
written into the code buffer. All four lanes write the same sample in the same
core cycle, so a sample carries the same tag in every lane, which marker
alignment relies on (see Marker alignment). The tag passes the
buffer, the deskew and the port bank with its word, so a repeated word repeats
its tag and a dropped word drops it. On the lane side ``tag_delay`` delays it
by the slice latency S and writes it into the observation buffer with the
observation registered in that cycle. ``loop_delay`` is a 64-entry store of
{intended phase, amplitude bin}, written at stage 26 at the index of the tag
and read at the returned tag. The pairing is thus exact across deskew steps
and restarts, and S is the only configuration.

The loop must close before a tag comes round again, within 64 core cycles.
Counting each buffer at its start level plus three of drift (11), the deskew
(7), the port bank and observation registers (2), ``cordic_vector`` (7) and
the bin read (1), the loop is 39 cycles plus S. The limit on S in the
interface note keeps it under 64 with margin for synchronizer resolution.

Correlation bins
~~~~~~~~~~~~~~~~

``correlation_bins`` holds ``BINS`` bins of a 40-bit signed phase error sum
and a 24-bit hit count, with one read, add and write per cycle and forwarding
for back-to-back hits on one bin. Each bin has its own ``clock_gate``. The
frame length is limited to 2^24 - 1 samples, so a count never wraps.

``BINS`` is the sizing parameter, 64 planned and 32 to 96 accepted. The first
synthesis with 64 bins gave 36,911 lane cells (5,473 um2), and one bin came
to about 170 cells rather than the planned 110, because the 64:1 read
multiplexer of 64 bits maps to about 1.5 cells a bit. ``BINS`` is therefore
32, the setting nearest 22,000 placed instances, and it is held in the
package ``pmod_sizes`` so that lane, top and testbench agree. Throughput does
not depend on it.

Top microarchitecture
---------------------

- ``u_dfe_input``: the 97-bit input register, placed in the table-port
  columns under the DFE pins, one fan-out register per lane, and the 6-bit
  tag counter that drives every lane's ``smp_tag``. The marker from the
  deskew controller is ORed
  into the marker bit of every fan-out register in the same cycle.
- ``u_table_port0`` to ``u_table_port3``: address registers, the lane's two
  SRAMs (``u_lin``, ``u_am``) and the data registers. The linearization data
  register selects the 16-bit entry. A table commit takes the SRAM port for
  one cycle, and the lookup that meets it reuses the previous data.
- ``u_calibration_sequencer``: frame, copy and clear, with the double-buffered
  capture in ``u_capture0`` and ``u_capture1``.
- ``u_deskew_control``: lateness filter, hold, tracking steps, marker issue
  and marker window (see Marker alignment). The window covers the longest marker latency: fan-out (2),
  lane stages (26), a full buffer (16), synchronizers (3), the largest deskew
  (7) and the port bank (1), 55 core cycles in all.
- ``u_apb_slave`` (pclk), ``u_apb_bridge`` and ``u_register_file`` (core).
  The bridge is a four-phase request and acknowledge with address, data and
  strobes held stable while the request crosses. The core side writes the
  response only on the edge that raises the acknowledge, in core reset as
  well, so it holds while the pclk side may be taking it. A core reset
  clears the acknowledge and the state only while the synchronized request
  is low. A request seen in reset is answered at once with an error.
- ``u_core_reset`` and ``u_pclk_reset``, the top's ``reset_sync`` instances.
- Wrappers: ``sram_256x64``, ``sram_256x32``, ``clock_gate`` (ICGx1),
  ``sync_bit`` and ``reset_sync``. No SRAM, clock gate or synchronizer is
  instantiated outside them.

Marker alignment
----------------

The four slices must show the alignment marker in the same lane cycle. Each
lane clock edge has a phase on the period circle, and deskew can only move a
marker by whole lane cycles. Let G be the largest gap between neighbouring
lane edges on the circle. No deskew setting can bring the four markers closer
than T - G, the smallest spread, and we define "the same lane cycle" as:

- the four markers appear at their slices on lane edges at most T - G + R
  apart, where R is the resolution derived below, at most T/4 (235 ps) at SS
  and at FF.

The deskew settings that reach T - G start the marker window at the lane
that follows the largest gap. Finding that lane needs every lane's phase to
a small fraction of a period, and its whole-cycle lateness measured in the
same sample, so that the two parts cannot disagree.

Why a single cut is not enough
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The code buffer level steps when a lane edge passes a fixed point of the
``core_clk`` cycle. Equalizing levels puts every marker in one period window
that starts at that point, and two lanes whose edges straddle it end a period
apart. Release 1.1 moved the cut to half a period after lane 1's edge, which
keeps lanes near lane 1 together, but two lanes near that cut still land a
period apart (seed 2 of ``drift_marker`` in release 1.1: lanes 24 ps apart,
markers 917 ps apart, smallest spread 443 ps). Any single cut fails for some
phase set, because the largest gap can lie anywhere.

Phase detector
~~~~~~~~~~~~~~

``u_phase_detector`` in the top measures each lane's read stream against
``core_clk`` with one tapped delay line, shared by the four lanes so that
they are compared on one scale.

- Every lane registers, on the rising edge of its lane clock, the tag of the
  word that it has just read from its code buffer. ``align_tag`` carries it
  in Gray code and ``align_toggle`` carries its lowest bit, so
  ``align_toggle`` changes on every lane edge. The seven flops sit on the
  port bank's clock leaf. Nothing depends on the falling edge.
- A multiplexer selects one of five toggles: the four lanes' and a
  ``core_clk`` toggle for calibration. It drives a line of 144 inverters
  (``INVxp67_ASAP7_75t_SL``, a cell that nothing else in the design uses).
  Each inverter drives the next one and the first stage of its tap's
  synchronizer, so every stage has the same load, and a rising and a falling
  transition take the same time over two stages.
- The 144 taps are captured by one flop each on ``core_clk``. Tap i shows
  the toggle as it was i + 1 inverter delays before the sample edge.
- The Gray tag of the selected lane passes a 6-bit multiplexer and is
  captured on the same edge as the taps.
- The decoder reads the capture flops, and the snapshot registers that take
  its result are the second stage of both synchronizers. The decoder leaves
  at least 400 ps of the cycle at SS for a capture flop to resolve. A second
  flop on every tap would have taken the top over its outline.

A round calibrates and then measures lanes 0 to 3, 16 core cycles each. The
select changes at the start of a slot, and the slot's two snapshots are
decoded 12 and 13 cycles later, from captures one period apart. The line
carries its source only for the five cycles before the second capture, so
each capture has seen the source for longer than the line's span of about
2.4 ns at SS, and a constant otherwise. A round starts at once when all
four lanes run after any of them started, and then every 1,024 core cycles.
The line therefore switches for 25 cycles in 1,024, which keeps its power
small, and the testbench, which simulates every stage's delay, runs at a
practical speed. With t the taps of one snapshot corrected for polarity:

- v0 = t[0] is the lowest bit of the tag N that the lane read at the newest
  edge seen by tap 0.
- The position p is the first i >= 1 at which t[i] and t[i+1] both differ
  from v0. A single tap that resolved against its neighbours is skipped.
  The search is a tree of eight levels, each keeping the lower half that
  holds such a pair.
- N is the synchronized tag C when C and v0 agree in their lowest bit,
  otherwise C + 1 when p < P/2 and C - 1 when p >= P/2.
- The lane's latency is X = (W - N) P - p taps, where W is the ``core_clk``
  tag count at the sample edge and P the period in taps. X is the time from
  a sample's write into all four code buffers to its read by this lane, less
  a constant common to the lanes. A position of P or more is taken as the
  edge before, so positions lie in 0 to P - 1.

Calibration selects the ``core_clk`` toggle. Its newest transition left one
period before the sample edge, and its path D_C (clock-to-Q, multiplexer and
wire) delays it further, so its position is p_c = P - 1 - D_C/tau. The two
calibration snapshots take a rising and a falling toggle, and we take
P = (p_c1 + p_c2 + 1) / 2 + K, rounded down, with K = 8. The positions are
rounded down, so for a calibration offset of o = 1 + D_C/tau taps P lies
between K - o - 1 and K - o taps above T/tau. D_C is measured from the
``core_clk`` arrival at the toggle flop to tap 0's flop, so a skew between
the two is part of it. The toggle's clock-to-Q, its inverter and the
selector are SLVT, and o came to 7.79 taps at SS and 7.97 taps at FF on the
routed top of run T20. In RTL simulation D_C is 0, so P reads seven taps
high there.

Two snapshots a slot
~~~~~~~~~~~~~~~~~~~~

A lane's toggle changes on every lane edge, so two snapshots one core period
apart take a rising and a falling transition through the same cells. Every
cell on the compared path has its own rising and falling delay, and in run
T20 they differed by up to 7.7 ps a lane at SS, which a single snapshot
carries into its position with either sign. The decoder therefore keeps the
sum of the two latencies. With b = W - N and p of each snapshot, both
normalized as above:

- When b2 equals b1, the lane is kept as b = b1 and S = p1 + p2, so that
  2X = 2bP - S with S in 0 to 2P - 1.
- Otherwise the lane's edge lies at the wrap of positions at P, where one
  snapshot's position was P or more and taken as the edge before and the
  other's was not. The two can then hold transitions of one direction, so
  the lane is kept as b = b1 and S = 2 p1, and carries half its own rising
  against falling difference.

At tap 0's own cut both snapshots agree in b, because the edge that tap 0
missed is normalized to the same word. The wrap lies a few picoseconds from
tap 0's cut, by the difference between P and T/tau. The choice of settings
below works on S and 2P exactly as it would on p and P. Two lanes that bound
a gap of T/4 or more cannot both lie within the aperture of the wrap, so the
larger error falls on one end of a large gap at most. The status registers
show P and S/2, rounded down.

Agreement of the two parts
~~~~~~~~~~~~~~~~~~~~~~~~~~

The measurement has four cut points: tap 0, the wrap of positions at P, the
tag synchronizer's first stage, and every tap boundary. Tap boundaries only
quantize p. At the other three the whole-cycle part and the position must
move together. A position p of P or more is taken as p - P, with b one
less.

- A lane edge at tap 0's cut. If tap 0 sees the new value, p is 1 and N is
  the new tag. If tap 0 resolves to the old value, taps 1 and 2 see the old
  value too, because they sample earlier, so p is the previous edge, near P,
  and N is the old tag. X is the same in both cases. The line must span
  P + 3 taps at FF for this.
- A lane edge at the wrap. One snapshot's p is P - 1 with b, the other's
  is P, which becomes 0 with b - 1. X is the same for both to a tap.
- A lane edge at the tag synchronizer's cut. The tag and the toggle come from
  the same flops, and the bound below keeps the two cuts less than
  T/2 - 3 tau apart. C is then N - 1 or N when p is near 0, N or N + 1 when
  p is near P, and exactly N in between, so the lowest bit picks the right
  one. The Gray code gives the old or the new tag while its bits settle.
- A ``core_clk`` edge is no cut. W is counted on the edge that samples the
  line.

``model/alignment.py`` runs the detector with rising and falling path
delays that differ by up to 7.7 ps at SS and 4 ps at FF, and taps that
resolve either way at their cuts. On a 1 ps grid over two periods 2X steps
by at most 23.4 ps at SS (a tap and a half, where the wrap, a rising against
falling difference and the rounding of P meet) and 7.4 ps at FF, far from
the whole period that a disagreement of the two parts would give. Its
random phase sets, with 19 ps pairs across every cut and the wrap, stay
within 21.6 ps of T - G at SS and 18.6 ps at FF. The model leaves out OCV
and drift.

Choice of settings
~~~~~~~~~~~~~~~~~~

With the lane r that starts the window, lane k's offset in the window is
o_k = (X_k - X_r) mod P and its lateness L_k = floor((X_k - X_r) / P),
both formed from 2X as above. After
the fourth lane's slot the detector tries each r in turn, one a cycle in a
four-stage pipeline, takes
the r with the smallest largest offset (the lowest index on a tie), which
puts the window's cut in the largest measured gap, and reports every L_k plus
16, limited to 0 to 31. Lane r reads 16.

``deskew_control`` filters these latenesses as in release 1.1 and sets each
lane's deskew to the largest accepted lateness less its own. Lane k then
shows a marker at X_r + max(L) P + o_k, so the four markers lie within the
largest offset of the chosen window.

- A round is kept only when every lane ran throughout it, every snapshot
  held an edge and P lies between 48 and 150. The controller takes no
  reading until the detector has kept a round since all four lanes last
  started.
- The first kept round after a start sets the latenesses. After that a
  change is passed to the controller only when two kept rounds in a row
  agree, so that a single round that flips the window at a tie of gaps
  cannot move a lane.
- STATUS ALIGNED also needs the latenesses of the newest kept round to equal
  the accepted ones. The detector sees a change of phase only in its next
  round, so software waits for two new kept rounds (LINE_STATUS ROUNDS) after
  the phases last moved, and then for ALIGNED, before a MARKER.

The restart rules of release 1.1 stay: every accepted lateness is dropped
when a lane stops, no step is made until all four are accepted again, and a
step is made only toward settings formed from the four accepted values. A
restart moves a lane by whole cycles only, so the chosen start lane stays.

The choice has one decision point of its own, where the two largest gaps are
equal. Both choices give the smallest spread within R. A phase set parked
there with jitter can flip the choice from round to round. Such a flip is
passed on only when two rounds in a row agree on it and then holds for
TRACK_HOLD filtered readings, and while the newest round disagrees with the
accepted latenesses ALIGNED is 0. No bound is stated on how long ALIGNED can
stay 0 there, which is left open. A slow drift through the point steps the
lanes between the two cuts once.

Resolution
~~~~~~~~~~

Each lane's measured position carries an error, and its spread over the
lanes is w. The markers lie within T - G_m + w of the measured largest gap
G_m, and G_m is at least G - w, so the spread exceeds T - G by at most 2w.
The period in taps, the line's own variation and drift add to the gap error
directly. The compared path runs from the lane's clock pin through its tree to the
port bank's leaf, the ``align_toggle`` flop, the lane's route to its south
pin, the top's matched route and the selector to tap 0. The ``core_clk`` path to the tap flops is
common to all lanes and to the calibration.

.. list-table::
   :header-rows: 1
   :widths: 58 21 21

   * - Term (ps)
     - SS
     - FF
   * - quantization, one tap of ``INVxp67_ASAP7_75t_SL`` with one flop load
     - 15.1
     - 8.5
   * - tap sampling, clock arrival spread over the tap flops and aperture
     - 5.3
     - 4.0
   * - spread between lanes of the compared paths, each the mean of its
       rising and falling delay
     - 3.1
     - 3.6
   * - rising against falling, for the one lane at the wrap: half its own
       difference and half the line's drift between the two directions
     - 4.0
     - 4.4
   * - OCV, 5% early and late on the compared path from the top's
       ``lane_clkK`` port through the selector's output gate, where the
       paths meet (454 ps, 273 ps at FF)
     - 45.4
     - 27.2
   * - w
     - 72.8
     - 47.7
   * - 2w
     - 145.6
     - 95.4
   * - period in taps: the rounding of p_c, the offset of K and 5% OCV on
       the calibration path
     - 14.1
     - 8.4
   * - OCV of the line, 5% of the two gaps compared (at most T together)
     - 47.1
     - 47.1
   * - drift, 5 ps between lanes from the round's start to the markers,
       on both gaps
     - 10
     - 10
   * - R
     - 216.7
     - 160.8

The figures are those of the routed and extracted top of run T22. The
compared path includes the top's lane clock buffer and the lane's tree to
the port bank's leaf, which the slice's edge at the port does not share.
Tap 0's stage, common to all lanes, is left out of its OCV.

``scripts/phase_line_report.tcl`` measures these figures on the routed,
extracted top and forms R from them. It fails when:

- the smallest tap delay at FF gives fewer than P + 3 taps in the line,
- o = 1 + D_C / tau at either corner lies outside K - 1 to K,
- the Gray tag and tap 0 cuts of a lane lie T/2 - 3 tau or more apart,
- the compared paths spread by more than 8 ps at SS or 5 ps at FF,
- the clock arrival over the tap flops spreads by more than 10 ps at SS or
  6 ps at FF,
- R recomputed from the measured figures exceeds 235 ps at either corner.

With one snapshot a slot, the routed top of run T20 gave R = 245.1 ps at SS
and 166.7 ps at FF, since a lane's rising and falling launches entered in
full (11.0 ps at SS) and the whole compared path carried OCV. Run T21, with
two snapshots and the AOI22 selector, gave R = 234.0 ps at SS and
161.8 ps at FF, but its compared paths spread by 7.2 ps at FF, above the
5 ps that the derivation takes there. Run T22, laid out again from
synthesis, gives R = 216.7 ps at SS and 160.8 ps at FF with spreads of 3.1
and 3.6 ps, and the report passes. Run T23, the same top with one change
of the APB slave, gives 239.6 and 166.8 ps and fails: the clock arrival
over the tap flops spreads by 7.2 ps at SS (2.3 ps in T22) and the compared
paths by 6.8 and 5.5 ps.

Since run T27 the tap flops and the calibration toggle have a clock tap of
their own, which holds their arrivals within about 2 ps, and a middle
buffer splits each lane's 64 um route wire. It stands two fifths of the way
from buffer a, because at half way the inner lanes' middle buffers stood
beside the selector and lane 2's wire took a detour there (run T27: paths
12.6 ps apart at FF). With other logic placed in the route rows, the inner
lanes' wires still took jogs and vias where they cross the selector, and the
spread at FF moved from run to run (4.8 ps in T28, 7.5 ps in T30, 8.9 ps in
T32). With the route rows kept free of other cells (run T34) every wire ran
straight, but its neighbours still set its capacitance: the wires to the b
buffers had 6.0 to 7.7 fF, up to 6.2 fF of it coupling, and the paths spread
by 9.3 ps at FF. Since run T35 each route wire also keeps a free track on
either side. Those wires then have 4.2 to 5.6 fF, and the report gives
R = 221.9 ps at SS and 157.5 ps at FF with spreads of 4.4 and 3.4 ps.

Constraints and layout
~~~~~~~~~~~~~~~~~~~~~~

The line is a crossing from every lane clock and from ``core_clk`` to
``core_clk``. Its last tap lies about 2.4 ns from a lane flop at SS, which
no ``set_max_delay`` of 941 ps can bound. Each path to a tap gets
``set_max_delay 3100 -ignore_clock_latency`` (144 taps of up to 15 ps with
the 5% derate, plus the compared path), and the paths from the lane clocks
also ``set_false_path -hold``, which holds the line together without setting
its delay. The ``core_clk`` paths from the calibration toggle and the
selector's enables keep their hold checks. What matters is the span
at FF and the match of the compared paths, which the script above checks.
The ``align_toggle`` and ``align_tag`` paths from each lane clock pin to tap
0 and to the tag capture flops get ``set_max_delay 700``. Both start with the
lane's own clock-to-output arc, about 300 ps, so their cuts lie within
400 ps of each other. Inside the lane, 260 ps go to the route from the flops
to the south pins.

The specification's longest ``set_max_delay`` is 941 ps, written for the Gray
pointer buses and the other crossings. The line's bound exceeds it, so it is
listed as a pending item with this reason.

No constraint can make four routes of different length match at both corners,
because a minimum delay is met at FF and a maximum at SS. The top therefore
builds the four ``align_toggle`` routes as one placed structure with the same
cells and wire lengths. Each lane's pin lies over the west edge of its own
table-port column, where a BUFx8 takes the route 64 um to the next column
toward the middle through a middle BUFx8 two fifths of the way, and a third
BUFx8 takes it 32 um on to the selector at the line's input, between lanes
1 and 2. Every lane's route thus has wires of 25.6, 38.4 and 32 um. Lanes 0
and 2 turn in column 1 and lanes 1 and 3 in column 2, so the two inner lanes
take the detour. The three route rows hold no other cells between the outer
columns (their gaps are filled with fixed filler cells), and each wire
between the route buffers keeps a free track on either side by a spacing
rule of its own, so that its capacitance does not depend on what the router
puts beside it. The 144 inverters and
their first-stage flops are placed by the flow in rows of 14 stages, in a
serpentine, each inverter beside its flop, under the west part of lane 2.
The route buffers and the inverters are kept from resizing and buffering.

The line's input selector is written with kit cells (``line_select``) and
placed with the route, because a synthesized multiplexer gave lane 3 one
gate fewer and a path 17 ps shorter than the other lanes (run T19). Lanes 0
and 1 meet in one AOI22 and lanes 2 and 3 in another, each toggle with its
one-hot enable, lanes 0 and 2 on the A side. A NAND3 joins both pairs and
the calibration toggle's NAND2, so the lanes differ only by the pin order of
two gates. Each pair gate stands in the row of its two lanes' last
buffers, one 32 um wire from each. Run T20 had a NAND2 for each lane, an
AND2 for each pair and a BUFx4f ahead of each NAND2, which took 35 ps more
of the compared path at SS. The route buffers, the selector and the
calibration path ahead of it (the toggle flop and its inverter) are SLVT.
Every compared path carries 10% of its delay as OCV into R, and a
calibration path of the same flavour as the line keeps its length in taps
nearly the same at SS and FF, so that one whole number K serves both.

Cost
~~~~

Each lane gains one flop (``align_toggle``) and loses the 27 flops and their
logic of release 1.1's lateness measurement. The top gains 144 inverters,
150 capture flops, the multiplexers, the decoder and the round logic. After
synthesis the detector has 2,601 cells and 305 um2, the line included. The
top's cells come to 1,430 um2 after synthesis (run T30), and the outline
that takes them under the outline goal is given under Floorplan.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 30 20 16 34

   * - Instance
     - Macro
     - Size (um)
     - Use
   * - ``u_table_portK.u_lin``
     - ``fakeram_256x64``
     - 16.72 x 42
     - linearization table of lane K, 1,024 codes of 16 bits, four to a word
   * - ``u_table_portK.u_am``
     - ``fakeram7_256x32``
     - 8.36 x 42
     - AM-AM and AM-PM table of lane K, 256 bins of 2 x 16 bits
   * - ``u_capture0``, ``u_capture1``
     - ``fakeram_256x64``
     - 16.72 x 42
     - capture buffers, one bin a word

All ten are single-port and have no write mask. Read data is registered
inside the macro. The stock model drives X when ``ce_in`` is low, so the
wrappers keep it high while the core is out of reset.

Both macros have typical-only Liberty. Timing on their paths carries a 10%
derate, and every figure below that rests on them is marked as an estimate:
read access 218 ps (estimate) and 50 ps of input hold (estimate). Every signal
pin is on M4 along the left 42 um edge, and the macros block M1 to M4. M4 is
horizontal, so a turned macro would leave its pins without access. Every SRAM
is therefore placed unturned (R0 or MY) with its pin edge facing its logic.

Floorplan
---------

Data enters at the south and leaves at the north, so each lane is a tall
block with its core side to the south and its slice side to the north, and
the SRAM band lies between the lanes and the DFE pins.

Lane
~~~~

The first estimate of the lane's cell area is 3,800 um2. At 58% utilization
that needs 6,550 um2, and we take 62 x 106 um (6,572 um2). Regions are sized
from the synthesized area by module: the CORDIC pair, trim and table ports in
the south 25 um, the bins and the observation CORDIC in the middle 70 um, and
the buffers, deskew and port bank in the north 11 um. The 64 bins alone take
about 1,840 um2, so the middle region is set from the synthesis and not from
this first cut.

Pins are on M5 on the north and south edges:

- north: ``lane_clk``, ``lane_rst_n``, ``slice_code`` and ``slice_obs`` (46
  pins), with the code word pins in the middle of the edge over the port bank,
- south: every other port (about 200 pins), grouped by interface, with the
  ``lut_*`` pins facing the lane's table-port column.

Top
~~~

The lanes sit in a row along the north edge, lane 0 to the west, with plain
channels of 2 um. Four lanes and three channels take 254 um, so the die is
258 um wide with 2 um at each end. The lanes' north edges are 2.7 um below the
die edge to leave a row strip for the top's port buffers.

The SRAM band lies south of the lanes and is 42 um tall. Under each lane its
linearization table (MY, pins east) and AM table (R0, pins west) face a
table-port column of 10 um between them, 16.72 + 10 + 8.36 = 35.1 um in all.
A row strip of 2 um along every SRAM pin edge is kept free for hold cells. The
capture buffers take 16.72 um of the remaining 26.9 um under lanes 0 and 1,
near the APB logic at the west edge. Top signals cross the SRAMs on M5 to M7.

The height follows from 2.7 um of port strip, 106 um of lane, a 2 um channel,
42 um of SRAM and about 4 um of DFE row, which gives 157 um.

Top utilization counts the top's cells and SRAMs over the die less the lane
footprints:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area (um2)
   * - die, 258 x 157
     - 40,506
   * - four lanes, 62 x 106 each
     - 26,288
   * - available to the top
     - 14,218
   * - six 256x64 and four 256x32 SRAMs
     - 5,618
   * - top cells, first estimate
     - 1,900
   * - utilization
     - 52.9%

The top cells must come to at least 1,775 um2 for the 52% target. The outline
is fixed after the first synthesis.

Outline after the first synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first synthesis with 32 bins gave a lane of 5,232 um2 once the scan flops
are swapped in, and a top of 996 um2 of cells (run L4 and T2 in runs/). The
lane keeps its 62 um width so that the row of four still fits 258 um, and
takes the height that 58% needs:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - lane cells with scan flops
     - 5,232 um2
   * - lane outline at 58%
     - 62.00 x 153.09 um
   * - die
     - 258.12 x 209.25 um (54,011 um2)
   * - four lane footprints
     - 37,966 um2
   * - available to the top
     - 16,045 um2
   * - SRAMs and top cells
     - 5,618 + 996 um2
   * - top utilization
     - 41.2%

That band was 53.5 um tall: an SRAM with its 2 um keep-out, the 3 um
channel under the lanes, a DFE register row of 4.3 um and the die margin. The
DFE registers need no row of their own. Their pins now sit under each lane's
table-port column, and the registers are placed in the columns between the
SRAMs, next to the table ports that take the same samples toward the lane.
The band is thus one SRAM with its south keep-out and the channel under the
lanes. That channel holds the SRAMs' 2 um keep-out and the lanes' keep-out
row, and is set to 2.7 um before the die height is rounded up to whole
rows.

The marker alignment change adds 33 flops and their logic to each lane, which
at 58% takes the lane from 153.09 to 153.63 um. The outline below is the one
of runs L10 and T10:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - lane cells with scan flops
     - 5,254 um2
   * - lane outline at 58%
     - 62.00 x 153.63 um (9,525 um2)
   * - port strip, lane, channel, SRAM
     - 2.70 + 153.63 + 2.82 + 42.00 um
   * - core's south edge (die margin snapped to a row)
     - 2.16 um
   * - die
     - 258.12 x 203.31 um (52,478 um2)
   * - core, less the four lane footprints
     - 254.02 x 200.61 um less 38,100 um2, 12,858 um2
   * - top cells and SRAMs after synthesis
     - 1,008 + 5,618 um2
   * - top utilization over the core
     - 51.5%

The outline goal of the specification is at most 52,500 um2: the top's cells
and SRAMs at 52% beside the four lane footprints, plus the die margin. Like
the lane's, the top's utilization counts over the core, so the margin stays
out of it. A band lower than one SRAM is not possible. With the 3 um
channel of run T9 the die would have been 258.12 x 203.58 um (52,548 um2).

The phase detector of release 1.2 and the later mends brought the top's
cells to 1,430 um2 after synthesis, which in this outline is 54.8% (run
T30). The core's width is set by the four lanes and their channels, so a
narrower die margin makes the die narrower and, under the outline goal,
taller, and the core gains on both counts. The margin is now 22 sites
(1.188 um) on the west, east and south sides. It moves in steps of 16 sites
(0.864 um), which lie on both the site grid and the 48 nm macro grid, so the
lanes and SRAMs keep their places against the M7 straps. The core's south
edge snaps up to a whole row. The SRAMs stand four rows above it, which
keeps their 2 um keep-out inside the die, and the rows between them reach
down to the core's edge. The outline of run T35:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - die margin, west and east
     - 1.188 um
   * - core's south edge, SRAMs' south edge
     - 1.350 um, 2.448 um
   * - die
     - 256.39 x 204.66 um (52,473 um2)
   * - core, less the four lane footprints
     - 254.02 x 202.77 um less 38,100 um2, 13,407 um2
   * - top cells and SRAMs after synthesis
     - 1,430 + 5,618 um2
   * - top utilization over the core
     - 52.6%

Top pins:

- north, over lane K: ``lane_clkK``, ``lane_rst_nK``, ``sliceK_code``,
  ``sliceK_obs``,
- south: ``dfe_data`` and the lane's scan ports under each lane's
  table-port column, ``core_clk``, ``core_rst_n``, ``dfe_valid``,
  ``scan_en`` and ``test_mode`` at the west end of lane 2's band, and the
  top's own scan ports at the west end,
- west: ``pclk``, ``presetn`` and the APB ports.

Clock trees and budgets
-----------------------

Lane clocks
~~~~~~~~~~~

The slice interface leaves about a third of the lane period for the launch,
so each lane clock tree stays shallow. It has two levels from the north pin,
and the 24 port bank flops share one leaf so that their launch skew stays
within 25 ps.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Slice output, against the ``lane_clkK`` pin
     - ps
   * - period
     - 941
   * - output delay
     - -612
   * - setup uncertainty
     - -30
   * - available
     - 299
   * - top clock buffer
     - 25
   * - lane clock tree
     - 110
   * - clock-to-Q
     - 65
   * - lane and top port buffers and wire
     - 70
   * - left for 5% OCV on 270 ps (14 ps) and margin
     - 29

The flow builds the tree from the pin with BUFx4, BUFx8 and BUFx12 cells
and then moves every code word flop onto the leaf that already clocks most of
them. On the first lane tree the 24 flops had been spread over five leaves.

For the observation input, data arrives 612 ps after the pin edge plus two
port buffers and is captured one period later plus the lane tree insertion,
which leaves more than 300 ps. At FF the minimum input delay of 0 ps meets a
capture clock that is late by the insertion, so each observation bit needs
about 50 ps of delay for hold.

core_clk
~~~~~~~~

The top tree runs from the south pin to each lane's south pin, the SRAMs and
the top flops, and the lane's own tree adds 206.9 to 253.0 ps (run L12).
Insertion must stay within 595 ps and skew within 100 ps over the registers
of top and lanes. Skew is taken on the late arrivals at SS, as the clock
report gives them.

The SRAM clock pins were planned off the register tree one level early, about
60 ps ahead of the table-port flops. Most of the 50 ps SRAM input hold
(estimate) is then met by skew and not by buffer chains. At FF a scan flop
gives 46 to 48 ps into the pin, so at zero skew each of the 612 SRAM inputs
would need about five hold buffers. The flow does not reach that advance
(below), so hold repair covers the SRAM inputs, and the SRAM pins are
reported apart from the registers.

Skew target
^^^^^^^^^^^

The skew over top and lane registers is the spread between the earliest and
the latest of them. Each lane adds its own tree to the arrival at its pin,
and that tree spreads its registers over 206.9 to 253.0 ps (46.1 ps, run
L12, kept as it is). The lane registers therefore span 46.1 ps plus the
spread of the four lane pins, and the top registers add nothing while they
lie inside that window.

Release 1.0 built twice from the same commit gave 88.8 and 112.3 ps, because
a placement that differed slightly moved the top registers of its stock tree
by 23.5 ps. We hold the routed top to a design target of 75 ps, the limit less
those 23.5 ps rounded down to 5 ps, so that a build that meets the target
still meets the limit when another build moves the skew by as much. The flow
measures the skew on the extracted routed top (``make top-clock-target``,
part of ``top-final``) and fails above the target. Within the 75 ps the
budget is:

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - lane registers behind their pin (lane report)
     - 46.1
   * - spread of the four lane pins
     - up to 15
   * - top registers outside the lane window
     - up to 10
   * - left
     - 4

Tree structure
^^^^^^^^^^^^^^

The clock pins of the SRAMs and lanes leave ``core_clk`` before the top tree
is built. The tree stage then builds the distribution from the floorplan:

- The top's registers stand in the gaps of the SRAM band, the table-port
  column under each lane and the spaces west of each lane's first SRAM.
  Each gap wider than 4 um is a clock region with a BUFx12 tap at its
  centre, and the tree builder clusters only the registers of one region
  below its tap. The phase detector's 144 tap flops and its calibration
  toggle form one more region, with its tap at their centre, so that their
  clock arrivals differ by less than 2 ps. In the release 1.0 tree the upper levels ran up to 55 um
  across the band, and those nets read twice their estimated delay once
  routed (run T14), so the registers at their ends were 45 ps later than
  the tree stage had estimated.
- One BUFx12 at the south pin drives a chain of BUFx4 beside it, and the
  chain drives one BUFx12 branch buffer for each tap over a wire straight to
  its gap. A region whose registers arrive more than 8 ps ahead of the
  latest region gets BUFx2 delay buffers ahead of its branch buffer.
- The root also drives an H-tree in the channel under the lanes: one BUFx12
  over the centre of the four lane pins, one over the middle of each pair
  and one beside each lane pin. The core_clk pin lies under the centre, so
  every lane sees the same cells and wire lengths. A single net from the
  root to the four pins read 50 to 70 ps later when routed than estimated
  (run T15).
- The chain grows until the mean arrival of the top registers passes that
  of the lane registers (the arrival at a lane pin plus the lane's own mean
  ``core_clk`` arrival from its final reports), and keeps the length that
  lands nearer. A lane's tree is longer than the top's, so without the chain
  the lanes would be about 130 ps late.
- Each SRAM gets a BUFx4 beside its clock pin. Its input goes on the tree
  net, between the nearest register leaf and the root, whose driver's
  arrival is nearest 80 ps ahead of the mean register arrival (60 ps of
  intended skew and about 20 ps for the buffer). The wire to the pin adds
  more than that, so the pins arrive with the registers, and hold repair
  covers the SRAMs' input hold.

Each lane clock passes one BUFx12 in the strip above its lane.

Logic per stage
~~~~~~~~~~~~~~~

At SS a core stage has 941 ps less 30 ps of uncertainty, about 65 ps of
clock-to-Q, about 20 ps of setup and 5% OCV, which leaves about 790 ps of
logic. Two CORDIC iterations take about 550 ps. The bin read, add and write
takes 700 to 830 ps and is the longest single-cycle path, so it is the first
to be split over two stages with forwarding.

SLVT cells are kept to at most 25% of instances and go first to the CORDIC
carry chains and the bin accumulators. LVT is the main flavour.

Gray pointers
~~~~~~~~~~~~~

Every Gray pointer bus (two in each of the eight buffers) is launched from a
flop and captured by a ``sync_bit``. Its datapath delay must stay within
941 ps and its bit-to-bit spread within 150 ps at both corners, so each
pointer register is placed next to the first stage of its synchronizer.

Power
-----

- Lanes: M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch, supply pins on
  M6. The M5 straps are centred in the core, so that no rail runs more than
  half a pitch to a strap at either edge.
- Top: an M8 and M9 mesh fed at the bump sites, M7 straps, and via stacks down
  to the lanes' M6 pins and the SRAMs' M4 pins.

The static drop limit of 3% per rail is shared between the levels, because
their drops add: 0.5% inside a lane from its pins and 2.5% at the top from the
bumps. The SRAMs draw 3.0 mW per 256x64 and 2.0 mW per 256x32 (estimates),
26 mW over a band of about 258 x 42 um, or about 2.4 W/mm2. Each bump is
therefore modelled as several source points over its pad, and the bumps of
each rail are at most 50 um apart over the band.

For sign-off the bumps stand in rows that alternate between VDD and VSS,
about 24 um apart, so each rail has a row every 48 um and both rails have a
row across the SRAM band (VSS at y 34 um, VDD at 10 and 58 um). Along a row a
rail's bumps sit on its own M9 straps, at most 50 um apart and out to both
die edges. That gives 35 VDD and 24 VSS bumps. Each bump feeds its strap at
five points over its 16 um pad. ``make bump-sources`` writes these points
from the top's grid into ``signoff/pmod.bumps.toml``.

Two details of the top grid matter for routing and drop. An M7 strap over an
SRAM's M4 supply pins gets via stacks down to M4, and within 1 um of the pin
edge these take the escape tracks of the signal pins, so the grid stage fails
when a strap crosses there, and ``u_capture1`` stands 2.688 um further west
than its neighbour table alone would put it. The row just under each lane is
cut, because the grid cannot drop a via stack onto the rail at the lane's
edge, and so is the row just above, whose bottom rail would lie across the
lane's north edge. Every via stack that ends on M7 uses a cut pitch of 78 nm,
since pdngen's default arrays put V6 cuts closer than the 45 nm that the
deck asks.

Scan
----

Scan uses SDFHx1 flops, which make inverting chains, and clock gates whose
test enable is ``scan_en``. Each chain stays in one clock domain, so no lockup
latches are needed, and no chain ends on the first stage of a synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level
     - ``core_clk``
     - ``lane_clk``
     - ``pclk``
   * - each lane
     - 4
     - 1
     - 0
   * - top
     - 2
     - 0
     - 1

The lane chains go straight to top ports, so the top has 23 chains. The scan
ports are declared in the RTL with outputs tied low until they are stitched.

The chains are stitched at the end of placement. The flops of each domain are
ordered along strips 5.4 um tall from the south edge, alternately eastward
and westward, and cut into runs of equal length, so each chain covers one band
of its level and links only neighbours. Each scan input gets a port buffer,
and the port buffer that the RTL gave each scan output takes the last flop of
its chain. The chain list is written beside the database and checked
against its nets in CI.

In the lane, each chain is stitched again after the clock tree, leaf by leaf.
It keeps its flops, its scan input and its scan output, and its leaves follow
each other in the order of their flops' mean position along the placed chain.
Links between flops on different leaves carry the skew between those leaves,
and in run L6 hold repair put about 2,700 buffers on them for shift alone.
The list after this step is written as ``scan_chains_tree.tsv``, which the
scan shift simulation reads. Hold is repaired with ``scan_en`` and
``test_mode`` free, so the links get their delay cells with the functional
paths.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 46 26 28

   * - Target (SS 0.63 V 100 C, 5% OCV, hold also at FF)
     - Limit
     - Checked by
   * - setup and hold, ``func`` and ``shift``
     - clean
     - ``signoff``
   * - ``core_clk`` skew over top and lanes
     - 100 ps
     - own script
   * - ``core_clk`` skew over top and lanes, design target of the flow
     - 75 ps
     - ``make top-clock-target`` on the routed top
   * - ``core_clk`` insertion
     - 595 ps
     - own script
   * - skew of each lane clock
     - 80 ps
     - own script
   * - code word launch skew over 24 flops
     - 25 ps
     - own script
   * - Gray pointer delay, both corners
     - 941 ps
     - own script (report)
   * - Gray pointer bit-to-bit spread, both corners
     - 150 ps
     - own script (report)
   * - SLVT share of instances
     - 25%
     - own script
   * - utilization, lane and top
     - 58% and 52%
     - CI floorplan check
   * - plain channels between lanes
     - 12 um
     - CI floorplan check
   * - top routing layer, lane and top
     - M6 and M7 (M8, M9 power)
     - CI floorplan check
   * - static IR drop per rail, lane and top
     - 0.5% and 2.5%
     - ``signoff``
   * - codes per core cycle at the four slices
     - 3.998 at least
     - testbench, workload run
   * - markers at the four slices, drifting phases
     - T - G + 235 ps
     - testbench, drift_marker run

Verification
------------

The bit-accurate reference model in ``model/`` comes before the RTL, and the
self-checking testbench ``tb/pmod_tb.sv`` is written from the interface note
by an engineer other than the RTL's author. Every run compares each lane's
stream of code words at its slice with the model. The runs are selected with
``+test=NAME``:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Case
   * - workload
     - sustained traffic over at least 4,096 core cycles, prints
       ``FIGURE codes_per_cycle`` and gives the activity for power
   * - drift_marker
     - by seed, a group straddling a core edge with two lanes within 30 ps,
       random drifting phases, or two lanes 19 ps apart across one cut point
       of the detector (tap 0's cut, a random tap boundary, the tag's cut or
       a core edge), drifted through it while the marker window is open,
       with every lane's duty cycle at 40% to 60%. Every marker within
       T - G + 235 ps, each POSITION, PERIOD and window lane against the
       driven phases, and a step request forced inside the marker window.
       Run with taps of 15.1 ps (SS) and 8.45 ps (FF)
   * - reset_core
     - ``core_rst_n`` alone in mid-traffic, with a different deskew on every
       lane at the first reset, then an access in the first accepted cycle.
       The run ends with a frame started by the first access after a reset
       with no traffic, whose bins must all stay empty. Eight resets fall 3 to
       10 core edges after a MARKER write, and that marker must reach no slice
   * - reset_lane
     - each ``lane_rst_nK`` alone in mid-traffic, including resets of one and
       two cycles. STATUS ALIGNED is 0 during a long reset and returns after
       each restart. With a deskew of about two before the restarts, every
       later setting change shows as exactly one repeat or drop at the slice.
       Over each restart, every other lane shows no repeat followed by a drop
       or the reverse, and its repeats and drops match the change of its
       LANE_STATUS DESKEW in sign and size. Lane 0 is also reset for one
       edge as it comes up. A manual load written into lane 2 during its
       reset, one below its setting of 5, must wait for the restart and
       leave the slice with no change or one drop. Lane 0 is last restarted
       with ``SLICE_DELAY`` at 20 and no data word, when its bins must stay
       empty
   * - reset_apb
     - ``presetn`` alone with an access in flight, then an access in the
       first accepted cycle
   * - table_collision
     - a linearization commit in mid-traffic, its neighbours, the lookups of
       codes 4 to 7 and one collision per commit
   * - capture
     - double buffering, with a release before and after a copy ends. A frame
       with 9 valid samples in every 16 cycles counts that share on every
       lane, and one across an overflow and underflow of lane 0 counts fewer
       than its length there
   * - apb_errors
     - every error case of the interface note
   * - boundary_park
     - lane edges parked within a few ps of core edges with jitter for 20,000
       cycles, at most one counted step. Then a line sweep: the lane edges
       held at the middle of each tap in turn, one round each, and every
       POSITION from 1 to the period in taps read exactly
   * - drift_ramp
     - one lane drifting three periods late and two others three early, bins
       enabled on every drifting lane, every word once apart from counted
       steps, flags clear. Then lane 3 loses an edge for two rounds, fewer
       filtered readings than TRACK_HOLD, and its lateness and every
       STEP_COUNT must stay put
   * - amppm_sweep
     - AM-PM entries at -12 degrees on lane 0 and +1 degree on the others,
       constant-amplitude phase sweep over all quadrants, against floating
       point. Two points of lane 0 end with a trimmed cosine just below -256.
       The AM-AM deltas of lanes 1 and 2 are +32767 and -32768, so the adder
       saturates the amplitude to 63 and to 0

The lane bench ``tb/pmod_lane_tb.sv`` drives one lane at its own ports
(``make lane-bench``, in CI, at the bins that ``BINS`` gives):

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Case
   * - bin_readout
     - ``bin_data`` of every bin read at each offset from the fall of
       ``bin_run`` and while it runs, against the settled bins
   * - deskew_load
     - eight loads of all eight settings. After each pulse ``cfg_deskew``
       takes other values in every cycle, and a second pulse while the load
       crosses must be ignored. Over 128 edges a load, the slice shows the
       word read from the code buffer exactly the loaded setting earlier

Our own scripts cover what ``signoff`` does not measure. Each has a bad
input under ``tests/cases`` on which it must fail:

- scan shift simulation through every chain of a final netlist
  (``scripts/scan_shift_sim.py``), with ``make signoff``,
- four-state reset simulation in Icarus, no control output or control
  register unknown after reset (``scripts/reset_xsim.py``), in CI,
- flat timing over both levels in sta from the final netlists and SPEF
  (``scripts/flat_timing.tcl``), with ``make signoff``,
- Gray pointer delay and spread from the routed lane at SS and FF
  (``scripts/gray_bus_report.tcl``), with ``make signoff``,
- phase detector line: tap delays at SS and FF, line span against the
  period, calibration offset and the spread of the compared paths, from the
  routed top (``scripts/phase_line_report.tcl``), with ``make signoff``,
- clock skew and insertion over top and lanes, lane clock skew, code word
  launch skew, SLVT share, utilization and channel widths
  (``scripts/clock_report.tcl``), with ``make signoff``,
- utilization, keep-outs, pin sides, macro orientation, routing layers and
  scan chains (``scripts/check_floorplan.py``), in CI on every placed
  database.
