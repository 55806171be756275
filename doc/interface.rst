PMOD interfaces
===============

PMOD takes four I/Q samples per core cycle from the DFE on its south edge and
turns each one into a 24-bit code word for one phase-interpolator slice on its
north edge. Lane K owns the sample in ``dfe_data[24K+23:24K]``, the slice
interface ``sliceK_code`` and ``sliceK_obs``, and the lane clock
``lane_clkK`` that the slice returns. Each lane also takes observation I/Q back
from its slice and accumulates the AM-PM error in correlation bins. Software
writes the tables, runs calibration frames and reads the captured bins over
APB on the west edge.

This note states what is seen at the ports and registers. The number formats
of samples, angles and table entries and the arithmetic of every stage are in
`the datapath note <datapath.rst>`_.

Clocks and resets
-----------------

All clocks are asynchronous to each other.

.. list-table::
   :header-rows: 1
   :widths: 20 15 15 50

   * - Clock
     - Period (func)
     - Period (shift)
     - Logic
   * - ``core_clk``
     - 941 ps
     - 10 ns
     - DFE input, every lane's core side, tables, calibration, deskew control,
       register file
   * - ``lane_clk0`` to ``lane_clk3``
     - 941 ps
     - 10 ns
     - slice side of lane K (buffer read, deskew, port bank, observation
       register)
   * - ``pclk``
     - 5 ns
     - 10 ns
     - APB slave and the pclk side of the bridge

Every reset pin is active low and passes a two-flop synchronizer in its own
clock domain. Assertion and release both go through it, and every flop takes
the synchronized reset as a synchronous input. The registers of a domain
therefore take their reset values at the third clock edge that samples the
pin low, and run again from the third edge that samples it high. A low pulse
that at least one edge samples is seen. It must last at least one period of
its clock plus the flop's setup and hold time, because a shorter pulse can
be sampled metastable and missed. In ``test_mode`` the synchronizer
output is held inactive.

Each lane clock may have any duty cycle. Its phase may drift by up to three
lane periods either way from where the lane last started, and it may lose at
most two pulses in a row, each counting as one period of that drift.

The modes are ``func`` (``scan_en`` = 0, ``test_mode`` = 0) and ``shift``
(both 1).

Top ports
---------

Timing budgets are the external delays against the clock pin of the port's
own clock, with a minimum of 0 ps. Every input is driven by a BUFx4 and every
output sees 5 fF. In ``shift`` every port has 25% of the 10 ns period.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 14 8 38

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget (func) and use
   * - ``core_clk``
     - in
     - 1
     -
     - S
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - S
     - core reset, active low
   * - ``dfe_data``
     - in
     - 96
     - ``core_clk``
     - S
     - 380 ps input delay. Lane K takes ``[24K+23:24K]`` as {Q[11:0], I[11:0]}
       in two's complement
   * - ``dfe_valid``
     - in
     - 1
     - ``core_clk``
     - S
     - 380 ps input delay. Qualifies all four samples of the cycle
   * - ``lane_clk0`` to ``lane_clk3``
     - in
     - 1
     -
     - N
     - lane clock from slice K, pin placed over lane K
   * - ``lane_rst_n0`` to ``lane_rst_n3``
     - in
     - 1
     - async
     - N
     - lane K reset, active low
   * - ``slice0_code`` to ``slice3_code``
     - out
     - 24
     - ``lane_clkK``
     - N
     - 612 ps output delay. Code word of lane K
   * - ``slice0_obs`` to ``slice3_obs``
     - in
     - 20
     - ``lane_clkK``
     - N
     - 612 ps input delay. Observation {Q[9:0], I[9:0]} in two's complement
   * - ``pclk``
     - in
     - 1
     -
     - W
     - APB clock
   * - ``presetn``
     - in
     - 1
     - async
     - W
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - W
     - 2.5 ns input delay
   * - ``apb_paddr``
     - in
     - 16
     - ``pclk``
     - W
     - 2.5 ns input delay. Bits [1:0] are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - W
     - 2.5 ns input delay
   * - ``apb_pstrb``
     - in
     - 4
     - ``pclk``
     - W
     - 2.5 ns input delay
   * - ``apb_pprot``
     - in
     - 3
     - ``pclk``
     - W
     - 2.5 ns input delay. Ignored
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - W
     - 2.5 ns output delay
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - W
     - 2.5 ns output delay
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - S
     - held at 0 in ``func`` and at 1 in ``shift``
   * - ``scan_in``
     - in
     - 23
     - per chain
     - S
     - chains 5K to 5K+3 are lane K ``core_clk``, 5K+4 is ``lane_clkK``,
       20 and 21 are top ``core_clk``, 22 is ``pclk``
   * - ``scan_out``
     - out
     - 23
     - per chain
     - S
     - same order as ``scan_in``, driven low until the chains are stitched

Code word
---------

Every lane presents one 24-bit word at its slice on every lane clock edge. The
24 port flops update on the same edge, so a slice never sees fields of two
different words.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Bits
     - Field
     - Meaning
   * - [23:18]
     - amplitude
     - AM-AM corrected amplitude for the slice output stage
   * - [17:16]
     - quadrant
     - 0: I >= 0, Q >= 0. 1: I < 0, Q >= 0. 2: I < 0, Q < 0. 3: I >= 0, Q < 0
   * - [15:8]
     - weight_i
     - cosine weight magnitude after linearization
   * - [7:0]
     - weight_q
     - sine weight magnitude after linearization

Two words are reserved. Data never has both weights zero, because the
correction adders saturate the larger weight at 1 or more.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Word
     - Value
     - Shown
   * - IDLE
     - ``24'h000000``
     - whenever the slice side has no valid word: an invalid DFE sample, a
       lane that is not running, a restart
   * - MARKER
     - ``24'hFC0000``
     - in place of the sample that carries the alignment marker (amplitude 63,
       quadrant 0, both weights zero)

Sample stream
-------------

Each lane accepts one sample per core cycle and never stalls, so PMOD
delivers four code words per core cycle in sustained traffic. Every sample
yields exactly one word at its slice, in order:

- a sample with ``dfe_valid`` = 1 gives its code word,
- a sample with ``dfe_valid`` = 0 gives IDLE,
- the sample that meets a MARKER command gives MARKER, whether it is valid or
  not.

The only exceptions are deskew steps, each of which repeats or drops one word
(see Deskew and marker), and restarts of a lane's buffers, which lose the
samples that arrive while the lane is not running (see Resets).

The latency from ``dfe_data`` to the slice is not fixed. It is made of 29
pipeline registers (input register, fan-out register and lane stages 0 to 26),
the wait in the code buffer, the deskew setting and the port bank. The wait in
the buffer depends on the phase of the lane clock.

Observation
-----------

``sliceK_obs`` is registered on every ``lane_clkK`` edge. The slice latency S
(``SLICE_DELAY`` of ``LANE_CONFIG K``) is the number of lane clock edges from
the edge at which the port bank launches a word to the edge at which the
observation of that word is registered. The lane pairs each observation with
the word launched S edges earlier, including words that a deskew step
repeated. S must be at most 20, so that the tagged loop closes within the 64
words that its tag can tell apart.

A bin accumulates an observation only when a frame runs, the lane is running
and the paired word is a data word. Observations of IDLE and MARKER are never
accumulated. The bin index of an observation is
``(amplitude_bin * BINS) >> 8``, where ``amplitude_bin`` is the 8-bit AM table
index of the paired sample, and the accumulated value is the phase error in
the datapath note's angle unit. ``BINS`` is 32.

Register map
------------

Registers are 32 bits wide at word-aligned byte addresses. Reserved bits read
as 0 and ignore writes. Writes to CONTROL, FRAME_LENGTH, TRACK_HOLD and
LANE_CONFIG update only the bytes whose ``apb_pstrb`` bit is set, and COMMAND
acts only when ``apb_pstrb[0]`` is set. The table staging registers take whole
words only (see APB responses). Every register in the table resets with
``core_rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 8 12 46

   * - Address
     - Register
     - Bits
     - Access
     - Reset
     - Field and effect
   * - 0x000
     - ID
     - [31:0]
     - RO
     - 0x504D0100
     - identification
   * - 0x004
     - CONTROL
     - [0]
     - RW
     - 0
     - TRACK_EN. 1 enables deskew tracking
   * -
     -
     - [5:4]
     - RW
     - 0
     - FRAME_LANE. First lane of a frame, used only when BINS is above 64
   * - 0x008
     - COMMAND
     - [0]
     - WO
     -
     - MARKER. Writing 1 issues the alignment marker on all four lanes
   * -
     -
     - [1]
     - WO
     -
     - FRAME_START. Writing 1 starts a frame
   * -
     -
     - [2]
     - WO
     -
     - CAPTURE_RELEASE. Writing 1 releases the front capture buffer
   * -
     -
     - [3]
     - WO
     -
     - STATUS_CLEAR. Writing 1 clears the sticky overflow and underflow flags,
       every STEP_COUNT and COLLISIONS
   * - 0x00C
     - STATUS
     - [3:0]
     - RO
     - 0
     - RUNNING. Bit K is 1 while both buffers of lane K run
   * -
     -
     - [7:4]
     - RO
     - 0
     - OVERFLOW. Bit K is set when a buffer of lane K is written while full.
       Sticky
   * -
     -
     - [11:8]
     - RO
     - 0
     - UNDERFLOW. Bit K is set when a buffer of lane K is read while empty
       after its start. Sticky
   * -
     -
     - [12]
     - RO
     - 0
     - FRAME_BUSY. A frame, its copy or its clear is in progress
   * -
     -
     - [13]
     - RO
     - 0
     - FRONT_VALID. The front capture buffer holds an unreleased frame
   * -
     -
     - [14]
     - RO
     - 0
     - FRONT_INDEX. 0 when ``u_capture0`` is the front buffer, 1 when
       ``u_capture1`` is
   * -
     -
     - [15]
     - RO
     - 0
     - BACK_PENDING. A finished frame waits in the back buffer for a release
   * -
     -
     - [16]
     - RO
     - 0
     - MARKER_WINDOW. No deskew load is issued while it is 1
   * -
     -
     - [17]
     - RO
     - 0
     - ALIGNED. Every lane has an accepted lateness that the newest kept
       round repeats, every deskew setting equals its wanted setting and no
       load is pending or crossing
   * - 0x010
     - FRAME_LENGTH
     - [23:0]
     - RW
     - 0x001000
     - Core cycles in which the bins accumulate. 0 behaves as 1
   * - 0x014
     - TRACK_HOLD
     - [7:0]
     - RW
     - 0x40
     - Filtered readings that a new lateness must hold before it is accepted.
       0 and 1 behave as 2
   * - 0x018
     - COLLISIONS
     - [15:0]
     - RO
     - 0
     - Table commits counted as collisions, saturating at 0xFFFF
   * - 0x01C
     - LINE_STATUS
     - [7:0]
     - RO
     - 0
     - PERIOD. Core period in taps of the phase detector's line, from the
       newest calibration: the mean position of the calibration toggle's
       rising and falling edge, rounded to the nearest tap, plus 8, for the
       one tap of the line's first stage and the seven taps of the toggle's
       own path. In RTL simulation that path has no delay, so PERIOD reads
       seven taps above the period there
   * -
     -
     - [9:8]
     - RO
     - 0
     - WINDOW_LANE. Lane that starts the marker window in the newest
       round, kept or not. In RTL simulation the gap that holds the
       ``core_clk`` edge measures seven taps larger
   * -
     -
     - [16]
     - RO
     - 0
     - PHASE_VALID. A round has been kept since every lane last started
       running. Falls in the cycle in which any RUNNING bit falls
   * -
     -
     - [31:24]
     - RO
     - 0
     - ROUNDS. Kept rounds, counting up and wrapping at 256
   * - 0x020 + 4K
     - LANE_CONFIG K
     - [5:0]
     - RW
     - 0
     - SLICE_DELAY. Slice latency S of lane K in lane cycles
   * -
     -
     - [10:8]
     - RW
     - 0
     - DESKEW. Manual setting. With TRACK_EN = 0 every write requests one load
       of this field into lane K
   * - 0x030 + 4K
     - LANE_STATUS K
     - [4:0]
     - RO
     - 0
     - LATENESS. Accepted filtered lateness of lane K against the window's
       start lane, plus 16
   * -
     -
     - [10:8]
     - RO
     - 0
     - DESKEW. Setting last loaded into lane K
   * -
     -
     - [31:16]
     - RO
     - 0
     - STEP_COUNT. Tracking steps of lane K, saturating at 0xFFFF
   * - 0x040
     - TABLE_SELECT
     - [7:0]
     - RW
     - 0
     - Word address in the selected table
   * -
     -
     - [9:8]
     - RW
     - 0
     - Lane
   * -
     -
     - [12]
     - RW
     - 0
     - Table. 0 linearization, 1 AM
   * - 0x044
     - TABLE_DATA_LO
     - [31:0]
     - RW
     - 0
     - Staged word bits [31:0]
   * - 0x048
     - TABLE_DATA_HI
     - [31:0]
     - RW
     - 0
     - Staged word bits [63:32], used by the linearization table only
   * - 0x04C
     - TABLE_COMMIT
     - [31:0]
     - WO
     -
     - Any write commits the staged word to the selected table word
   * - 0x050 + 4K
     - LANE_PHASE K
     - [7:0]
     - RO
     - 0
     - POSITION. Taps from the newest ``lane_clkK`` edge seen by the line to
       tap 0 in lane K's newest measurement, the mean of two snapshots one
       core period apart rounded down, 0 to PERIOD - 1. A lane edge that
       leads a ``core_clk`` edge by t reads about t / tau - 1, where tau is
       the tap delay
   * - 0x800 to 0xFFF
     - CAPTURE
     - [31:0]
     - RO
     -
     - Front capture buffer. Word w: bits [31:0] at 0x800 + 8w, bits [63:32]
       at 0x804 + 8w

The four commands of COMMAND act independently, so one write can carry
several. A bit written as 0 has no effect.

APB responses
-------------

The slave follows APB4 and inserts wait states on every access until the core
side has answered. A write takes effect in the core domain before
``apb_pready`` rises, so a following access sees it.

The request crosses to ``core_clk`` and the answer crosses back, each through
a two-flop synchronizer. The slave takes every access in its setup phase and
sends its request on the next ``pclk`` edge, by which the previous handshake
has returned to idle. Taking P0 as the ``pclk`` edge that sends the request,
the core side answers on the fifth ``core_clk`` edge after P0, on the sixth
for a CAPTURE read and on the third while the core domain is held in reset.
``apb_pready`` is 1 from the third ``pclk`` edge after the answer, so the
access completes on the fourth.

With the functional clocks this gives the completion edge below, counted in
``pclk`` cycles from the setup phase, whether or not the access directly
follows the completion of another. Only a CAPTURE read depends on the delay
t from P0 to the next ``core_clk`` edge.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Access
     - Completion, ``pclk`` cycles after the setup phase
   * - any access but a CAPTURE read
     - 5
   * - CAPTURE read, t < 295 ps
     - 5
   * - CAPTURE read, t >= 295 ps
     - 6

These counts assume that no edge of one clock falls within the sampling
window of a flop in the other domain. In silicon a synchronizer that resolves
late adds one cycle of its own clock. An access that meets a reset of either
domain, and the first access after ``presetn``, can take longer (see Resets),
but every access completes no later than 16 ``pclk`` cycles after its setup
phase.

The request falls on the ``pclk`` edge that raises ``apb_pready``, and the
core side drops the acknowledge on the third ``core_clk`` edge after that, at
most 2.8 ns later. The ``pclk`` side first samples it on the next edge, 5 ns
after the request fell. A return to idle that ends up to two ``core_clk``
cycles later therefore gives the same port timing in every case, so the ports
do not fix the cycle on which the core side returns to idle.

An access with any of the faults below completes with ``apb_pslverr`` = 1 and
has no effect. ``apb_prdata`` is 0 on every error response and on every
write. ``apb_pslverr`` is 1 only in the cycle in which ``apb_pready`` is 1.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Access
     - Response
   * - address not in the register map
     - error
   * - write to ID, STATUS, COLLISIONS, LINE_STATUS, LANE_STATUS,
       LANE_PHASE or CAPTURE
     - error
   * - read of COMMAND or TABLE_COMMIT
     - error
   * - write to TABLE_SELECT, TABLE_DATA_LO or TABLE_DATA_HI with
       ``apb_pstrb`` other than 4'hF
     - error
   * - any access that reaches the core side while the core domain is in
       reset
     - error
   * - write to TABLE_COMMIT with any ``apb_pstrb``
     - commit, no error
   * - any ``apb_pprot``
     - ignored

Tables
------

Each lane has a linearization table of 256 64-bit words and an AM table of
256 32-bit words. A linearization word holds four 16-bit entries, entry e in
bits [16e+15:16e], each {delta_i[7:0], delta_q[7:0]}. The 10-bit code index
selects word [9:2] and entry [1:0]. An AM word is
{am_pm_angle[15:0], am_am_delta[15:0]}. The tables have no reset value and
cannot be read back, so every word must be written before its lookups are
used. A core reset keeps their contents.

The macros have no write mask, so a table is written a whole word at a time:

1. write TABLE_SELECT with the lane, the table and the word address,
2. write TABLE_DATA_LO and, for the linearization table, TABLE_DATA_HI,
3. write TABLE_COMMIT.

The commit writes the SRAM in one core cycle during the TABLE_COMMIT access.
The staging registers keep their values afterwards.

Every lane looks up both of its tables on every core cycle. The lookup of the
committed table that meets the commit is not read, and its data register keeps
the previous value. For sample n, whose lookup meets the commit:

- samples before n use the old word,
- sample n uses the entry that sample n-1 received (the selected 16-bit entry
  for the linearization table, the 32-bit word for the AM table),
- samples after n use the new word.

Every commit counts one collision in COLLISIONS. The other table of the lane
and the tables of the other lanes are not affected.

Frames and capture
------------------

A FRAME_START command is taken only when FRAME_BUSY and BACK_PENDING are both
0. It is ignored otherwise, with a normal response. A frame runs these steps,
with FRAME_BUSY at 1 from the start to the end of the last one:

1. clear every bin,
2. accumulate for FRAME_LENGTH core cycles,
3. copy every bin of the frame's lanes into the back capture buffer, one bin
   per core cycle,
4. clear every bin.

With every lane running and valid samples throughout, the counts of each lane
sum to FRAME_LENGTH. Accumulation of a lane pauses while it is not running.

A capture word is {accumulator[39:0], count[23:0]} of one bin. Word
``lane * BINS + bin`` holds that bin, so with 32 bins lane K fills words 32K to
32K+31 and words 128 to 255 are not written. With more than 64 bins a frame holds the ``floor(256 / BINS)`` lanes
from FRAME_LANE on, wrapping from lane 3 to lane 0.

When the last step ends, the back buffer becomes the front (FRONT_INDEX
toggles, FRONT_VALID = 1) if FRONT_VALID is 0. Otherwise BACK_PENDING is set
and the finished frame waits. CAPTURE_RELEASE acts as follows:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - State when released
     - Outcome
   * - FRONT_VALID = 0, no frame pending
     - no effect
   * - FRONT_VALID = 1, no frame busy or pending
     - FRONT_VALID = 0
   * - FRONT_VALID = 1, frame busy (release before its copy ends)
     - FRONT_VALID = 0, and the frame becomes the front as soon as its last
       step ends
   * - BACK_PENDING = 1
     - the pending frame becomes the front in the same cycle: FRONT_INDEX
       toggles, FRONT_VALID stays 1, BACK_PENDING = 0
   * - release in the same core cycle as the end of the last step
     - the release is taken first, so the finished frame becomes the front

Reads of the CAPTURE window always return the buffer that is the front in the
core cycle of the read. Its contents are meaningful only while FRONT_VALID
is 1. A read never conflicts with the copy, which writes the back buffer.

Deskew and marker
-----------------

The deskew of lane K delays its slice stream by 0 to 7 lane cycles. A load
that moves the setting from d to d+1 repeats one word at the slice, and one
from d to d-1 drops one word. A lane takes one load at a time.

The top's phase detector measures the latency of every lane's code stream
against ``core_clk`` in taps of one delay line, and the period in the same
taps. A round calibrates and measures the four lanes in turn, 16 core cycles
each, and is kept when every lane ran throughout it and every measurement
found an edge. A round starts as soon as all four lanes run after any of
them started, and then one every 1,024 core cycles. The line switches only
during the four cycles before each measurement. Each kept round chooses the
lane that starts the marker window, the lane that follows the largest gap
between lane edges as the detector measures them, and gives every lane a
lateness: the number of whole lane cycles by which its stream trails the
window's start, plus 16, limited to 0 to 31. The start lane
reads 16. The first kept round after a start sets the latenesses that the
controller reads, and after that a change is taken only when two kept rounds
in a row agree. LINE_STATUS and LANE_PHASE K show the newest measurements, and
LANE_STATUS LATENESS the accepted latenesses.

With TRACK_EN = 1 the deskew controller keeps the lateness minus the deskew
equal across lanes:

- It drops every accepted lateness when any lane stops running, and takes no
  reading until the detector has kept a round since then and all four lanes
  have run for 64 core cycles more without a break.
- It then reads the newest kept lateness of every lane on every core cycle. Every 16 core
  cycles it forms one filtered reading, the largest of the 16.
- The first filtered reading that repeats once is accepted. After that, a
  filtered reading that differs from the accepted lateness must repeat for
  TRACK_HOLD consecutive filtered readings, and at least two, before it
  becomes the accepted lateness (LANE_STATUS LATENESS). No step is made until
  all four lanes have an accepted lateness.
- The wanted setting of lane K is the largest accepted lateness of the four
  lanes minus the accepted lateness of lane K, limited to 0 to 7.
- The controller moves each lane one step at a time toward its wanted
  setting, and only while all four lanes run. Each step is counted in
  STEP_COUNT.
- A step is made only in a core cycle whose wanted settings were formed from
  the same four accepted latenesses that allow tracking. A new accepted
  lateness therefore never causes a step that a later cycle takes back.

With TRACK_EN = 0 each write of LANE_CONFIG K requests one load of its DESKEW
field into lane K. A later write replaces a request that has not been issued.
Manual loads are not counted. Every load, manual or tracking, waits while the
lane is not running and while its previous load is still crossing.

LATENESS and ALIGNED are formed whatever TRACK_EN is. A manual request still
pending when TRACK_EN is set is issued before any step.

A MARKER command replaces the sample of the current cycle by MARKER on all
four lanes and opens a marker window of 96 core cycles, during which
MARKER_WINDOW is 1. No tracking or manual load is issued inside the window.
A load that falls due waits and is issued after the window ends. A MARKER
command inside the window issues another marker and starts the window again.

ALIGNED is 1 while every lane has an accepted lateness, the newest kept
round gives the same four latenesses, every setting equals its wanted setting
and no load is pending or crossing. The detector sees a change of phase only
in its next round, so ALIGNED can stay 1 for up to 1,104 core cycles after a
lane's phase moves. Before a MARKER command, software must enable tracking,
wait until LINE_STATUS ROUNDS has advanced by two since the lane phases last
moved by more than 5 ps (or since the last restart), and then wait for
ALIGNED. For a MARKER command issued while
ALIGNED is 1, with no lane stopping and the lane phases drifting apart by less
than 5 ps between the start of the newest kept round and the markers'
arrival, the four markers appear at their slices in the same lane cycle:

- Let G be the largest gap between neighbouring ``lane_clkK`` rising edges on
  the period circle (T = 941 ps). The four markers appear on lane clock edges
  at most T - G + 235 ps apart.

This is the specified bound. T - G is the smallest spread that the lane
phases allow, so the markers are placed within that spread plus 235 ps. The
figures of the newest layout are given in the `README <../README.md>`_.

Nothing in the measurement depends on the duty cycle of any lane clock.

Resets
------

A reset of one domain leaves the others running. No port accepts a transfer
while the logic behind it is in reset. Edges are counted in the clock of the
domain named, starting with the first edge that samples the pin at its new
level.

Restart of a lane's buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The code and observation buffers of a lane stop and restart together
whenever either side of the lane is reset. The side that is not reset sees
the other side stop through a synchronizer and stops too. Both sides then
clear their pointers and start again only after each has seen the other
cleared. While a lane is not running:

- its slice shows IDLE,
- the samples whose words reach the code buffer are lost,
- its observations are not taken and its bins do not accumulate,
- no tracking step is made on any lane.

Every restart clears the lane side's deskew to 0, and a load that is
crossing at that moment is dropped. The lane side still acknowledges it, so
``sts_deskew_busy`` falls as after any other load. When the RUNNING bit of the lane rises
again, the controller loads the setting in use (LANE_STATUS DESKEW) into the
lane once more. A core reset has set that value to 0, and a lane reset leaves
it as it was. The reload lands before the first word of the restarted stream
is read from the code buffer, so the stream starts at that setting and no word
is repeated. The reload is not counted and is not held by the marker window.

When the restart is complete, the first word that the slice shows is the word
of the first sample written into the code buffer after the core side of the
lane started running. Every later sample appears once, in order. The slice
never shows a word from before the restart again and never a mixed word.

The other three lanes run on through the restart. The restart counts for
them from the core cycle in which RUNNING bit K falls, and their settings
stay as they are from then until tracking resumes. A running lane then
steps only toward the wanted setting formed from the four latenesses
accepted after the restart, one word at a time and all in one direction. It
never makes a step and then its inverse, so the repeats minus the drops at
its slice over the restart equal the change of its setting, and the repeats
plus the drops equal the size of that change. The first such step is made
no earlier than the 96th core cycle after all four RUNNING bits are 1 again
(64 cycles of settling and two filtered readings), and none is made inside
a marker window.

Lane phases at a tie of the two largest gaps between lane edges are an
exception. The accepted latenesses are dropped with the others and taken
again from the detector, which can then start the marker window at the
other lane of the tie and return to the first after TRACK_HOLD readings.
A running lane then makes two steps in opposite directions, each counted.

A restarted lane takes its reload before any manual load that waits for it,
and the manual load then follows as a load of its own once the reload has
crossed. It can land before the first word of the restarted stream is
read, and the stream then starts at the manual setting. Landing later, it
changes the delay of the running stream by the difference of the two
settings, as any manual load does.

``lane_rst_nK`` alone
~~~~~~~~~~~~~~~~~~~~~

- From the third ``lane_clkK`` edge that samples the pin low, ``sliceK_code``
  is IDLE.
- Lane K's core side, the other three lanes and the registers run on. STATUS
  RUNNING bit K falls once the core side has seen the lane side stop.
- The lane side runs again from the third ``lane_clkK`` edge that samples the
  pin high, and the restart follows. With valid samples, ``sliceK_code``
  shows data again no later than the 64th ``lane_clkK`` edge that samples the
  pin high.

``core_rst_n`` alone
~~~~~~~~~~~~~~~~~~~~

- From the third ``core_clk`` edge that samples the pin low, every core
  register of the top and of every lane core side holds its reset value. The
  tables and capture buffers keep their contents, but the capture state
  (FRONT_VALID, BACK_PENDING, FRAME_BUSY) is cleared and every bin reads 0.
- Samples on ``dfe_data`` are ignored.
- Every lane side sees its core side stop. Each slice goes on showing words
  in order for a few cycles and shows IDLE from the sixth ``lane_clkK`` edge
  after the core registers were reset at the latest.
- APB accesses that reach the core side complete with ``apb_pslverr`` and no
  effect.

After the pin rises:

- The core registers run again from the third ``core_clk`` edge that samples
  the pin high. The sample registered at that edge is the first one taken.
- Every lane restarts. Each slice shows data again no later than the 64th
  ``lane_clkK`` edge after the pin rises.
- The core side carries out every access whose setup phase is sampled at a
  ``pclk`` edge at least 2 ``core_clk`` periods (1.9 ns) after the pin rises.
  An access sampled earlier completes either normally or with
  ``apb_pslverr`` and no effect.

An access in progress when the pin falls completes with either response. Note
that a TABLE_COMMIT may have written its SRAM word in either case, because the
tables keep their contents through the reset.

``presetn`` alone
~~~~~~~~~~~~~~~~~

- From the third ``pclk`` edge that samples the pin low, the APB slave and the
  pclk side of the bridge hold their reset state, with ``apb_pready``,
  ``apb_pslverr`` and ``apb_prdata`` at 0. A setup phase taken at the edge
  after the first that samples the pin low is dropped by the reset before
  its request is sent, so a pulse that one edge samples is seen at once.
- The slave sends a transfer's request, and raises ``apb_pready`` for its
  response, only at an edge where ``apb_psel`` and ``apb_penable`` are both
  high. A transfer that the master has dropped in the meantime is dropped by
  the slave too, so its request is never sent or its response is discarded.
- The core registers, the tables and every lane keep running.
- An access in flight when the pin falls may still complete in the core
  domain, with its effect, and its response is lost. The core side of the
  handshake returns to idle by itself.
- The first setup phase accepted is the one sampled at the third ``pclk``
  edge that samples the pin high. It takes effect once and receives its own
  response, never the lost one. Its request is sent no earlier than the
  third edge after that, and only once the previous handshake has returned
  to idle, so the access takes at least two extra wait states.

Lane partition ports
--------------------

``pmod_lane`` has the parameter ``BINS`` (32, from the package ``pmod_sizes``, accepted 32 to 96). Its
north ports carry the same budgets as the top's slice ports. The south ports
are registered inside the lane and are timed as ``core_clk`` paths between the
two levels.

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 14 7 45

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Use
   * - ``lane_clk``
     - in
     - 1
     -
     - N
     - slice clock
   * - ``lane_rst_n``
     - in
     - 1
     - async
     - N
     - raw lane reset pin
   * - ``slice_code``
     - out
     - 24
     - ``lane_clk``
     - N
     - port bank output
   * - ``slice_obs``
     - in
     - 20
     - ``lane_clk``
     - N
     - observation {Q[9:0], I[9:0]}
   * - ``core_clk``
     - in
     - 1
     -
     - S
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - S
     - raw core reset pin, synchronized inside the lane
   * - ``smp_data``
     - in
     - 24
     - ``core_clk``
     - S
     - sample {Q[11:0], I[11:0]}
   * - ``smp_valid``
     - in
     - 1
     - ``core_clk``
     - S
     - sample valid
   * - ``smp_marker``
     - in
     - 1
     - ``core_clk``
     - S
     - replace this sample by MARKER
   * - ``lut_lin_addr``
     - out
     - 10
     - ``core_clk``
     - S
     - linearization code index, registered
   * - ``lut_lin_data``
     - in
     - 16
     - ``core_clk``
     - S
     - selected entry {delta_i[7:0], delta_q[7:0]}, 3 cycles after the address
   * - ``lut_am_addr``
     - out
     - 8
     - ``core_clk``
     - S
     - AM table index (upper 8 bits of the amplitude), registered
   * - ``lut_am_data``
     - in
     - 32
     - ``core_clk``
     - S
     - {am_pm_angle[15:0], am_am_delta[15:0]}, 3 cycles after the address
   * - ``bin_run``
     - in
     - 1
     - ``core_clk``
     - S
     - accumulate enable
   * - ``bin_clear``
     - in
     - 1
     - ``core_clk``
     - S
     - one-cycle pulse that clears every bin
   * - ``bin_addr``
     - in
     - 7
     - ``core_clk``
     - S
     - readout bin index
   * - ``bin_data``
     - out
     - 64
     - ``core_clk``
     - S
     - {accumulator[39:0], count[23:0]} of ``bin_addr``, 2 cycles after it.
       Every hit of a run is in it for a ``bin_addr`` taken from the third
       edge that samples ``bin_run`` at 0. For one taken at the first or
       second such edge, the hits of the last two run cycles can be missing
   * - ``cfg_slice_delay``
     - in
     - 6
     - ``core_clk``
     - S
     - slice latency S, quasi-static
   * - ``cfg_deskew``
     - in
     - 3
     - ``core_clk``
     - S
     - deskew setting, taken in the cycle of an accepted load and free to
       change from the next cycle. The lane holds the taken value while the
       load crosses
   * - ``cfg_deskew_load``
     - in
     - 1
     - ``core_clk``
     - S
     - one-cycle pulse that loads ``cfg_deskew``. ``sts_deskew_busy`` is 1
       from the edge that takes the pulse, and a pulse in a cycle in which
       it is 1 is ignored
   * - ``smp_tag``
     - in
     - 6
     - ``core_clk``
     - S
     - tag stored with the word written into the code buffer, the same in
       every lane
   * - ``align_tag``
     - out
     - 6
     - ``lane_clk``
     - S
     - Gray code of the tag of the word read from the code buffer, launched
       on the rising edge from a flop on the port bank's clock leaf
   * - ``align_toggle``
     - out
     - 1
     - ``lane_clk``
     - S
     - lowest bit of that tag, from a flop on the same leaf, for the top's
       phase detector line
   * - ``sts_running``
     - out
     - 1
     - ``core_clk``
     - S
     - both buffers running, core side view
   * - ``sts_overflow``
     - out
     - 1
     - ``core_clk``
     - S
     - either buffer overflowed, sticky
   * - ``sts_underflow``
     - out
     - 1
     - ``core_clk``
     - S
     - either buffer underflowed, sticky
   * - ``sts_deskew_busy``
     - out
     - 1
     - ``core_clk``
     - S
     - a deskew load is crossing
   * - ``sts_clear``
     - in
     - 1
     - ``core_clk``
     - S
     - one-cycle pulse that clears the sticky flags
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - S
     - mode control
   * - ``scan_in``, ``scan_out``
     - in, out
     - 5
     - per chain
     - S
     - chains 0 to 3 on ``core_clk``, chain 4 on ``lane_clk``

The top drives every lane's ``smp_tag`` from one counter of core cycles and
takes every lane's ``align_tag`` and ``align_toggle`` into its phase
detector. It drives each lane's
``core_rst_n`` with its own ``core_rst_n`` pin and ``lane_rst_n`` with
``lane_rst_nK``. The lane synchronizes both itself, so
the two levels release within one edge of each other. Every interface between
them is free-running or qualified by a lane status bit, which makes that
difference harmless.

``SLICE_DELAY`` should be written only while FRAME_BUSY is 0, because it
crosses without synchronization. Observations taken in the 64 lane cycles
after a change can be paired with the wrong word.
