Outwash-BLM interface
=====================

Outwash-BLM receives one slot word per 25 ns bunch slot from each of two
front-end groups, forms the charge of six channels, sums it over twelve
windows and drives two latched beam-permit outputs and an interrupt. This
document gives everything that is seen at the pins and in the register map,
so that a testbench can predict every output from it. The reference model
(``model/blm_model.py``) implements the arithmetic below.

Core clock edges are counted from an event that happens at an edge of
``clk``. "The second edge after the pop" is the second rising edge of ``clk``
after the edge at which the word leaves its FIFO.

Pins
----

Every signal passes through a pad of the kit's I/O library. Inputs use
``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``. Outputs are specified
into 10 pF. The pad order is given in the Outwash-BLM specification (Pads).

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - core clock, 120.24 MHz (8.316 ns), three times the bunch clock
   * - ``rst_n``
     - in
     - async
     - chip reset, active low
   * - ``fe_a_clk``, ``fe_b_clk``
     - in
     -
     - forwarded clocks of front-end groups A and B, 40.08 MHz (24.95 ns)
   * - ``fe_a_data[17:0]``, ``fe_b_data[17:0]``
     - in
     - ``fe_*_clk``, both edges
     - slot word, 18 bits on each edge
   * - ``fe_a_frame``, ``fe_b_frame``
     - in
     - ``fe_*_clk``, rising edge
     - high in the first slot of each turn
   * - ``spi_sclk``
     - in
     -
     - SPI clock, at most 10 MHz, low when idle (mode 0)
   * - ``spi_cs_n``
     - in
     - ``spi_sclk``
     - SPI chip select, active low
   * - ``spi_mosi``
     - in
     - ``spi_sclk`` rising
     - SPI data in
   * - ``spi_miso``
     - out
     - ``spi_sclk`` rising
     - SPI data out
   * - ``permit_a``, ``permit_b``
     - out
     - ``clk``
     - beam permits, high allows beam
   * - ``irq``
     - out
     - ``clk``
     - interrupt, active high
   * - ``test_mode``
     - in
     - static
     - test mode, 0 in operation
   * - ``scan_en``
     - in
     - ``clk``
     - scan shift enable, acts only with ``test_mode`` high
   * - ``scan_in[1:0]``
     - in
     - ``clk``
     - scan chain inputs
   * - ``scan_out[1:0]``
     - out
     - ``clk``
     - scan chain outputs, low while ``test_mode`` is low

The pads have no pull resistors. ``test_mode`` and ``scan_en`` must be driven
low on the board in operation.

Front-end link
--------------

Each group carries three channels. Group A carries channels 0 to 2 and group B
channels 3 to 5. In every cycle of ``fe_*_clk`` the front end sends one slot
word of 36 bits and a frame bit. Data and frame change between 1.0 ns and
5.0 ns after each edge of the forwarded clock at its pin.

.. list-table::
   :header-rows: 1

   * - Sampled at
     - Pins
     - Slot word bits
   * - rising edge
     - ``fe_*_data[17:0]``
     - ``word[17:0]``
   * - rising edge
     - ``fe_*_frame``
     - frame
   * - following falling edge
     - ``fe_*_data[17:0]``
     - ``word[35:18]``

The whole word is written into the group's FIFO at the next rising edge. A
word whose forwarded clock stops before that edge is written at the first
rising edge after the clock starts again, unless a reset of its group comes
first.

Channel ``k`` of the group (0 to 2) occupies ``word[12k+11:12k]``:

.. list-table::
   :header-rows: 1

   * - Bits of the channel field
     - Name
     - Meaning
   * - ``[7:0]``
     - residue ``r``
     - ADC value of the integrator at the end of the slot, 0 to 255
   * - ``[11:8]``
     - count ``c``
     - integrator resets during the slot, 0 to 15 (15 is the top range)

Both groups come from the same machine timing, so the two forwarded clocks
have the bunch frequency exactly. Their phase against ``clk`` and against each
other is unknown but fixed. The frames of the two groups must arrive within 4
slots of each other. Alignment itself tolerates more (see below).

Slot cadence, alignment and link errors
---------------------------------------

Each group writes its slot words into its own FIFO of 16 words. The core reads
both FIFOs. One slot is three core cycles (phases 0, 1 and 2, counted by a
free-running phase counter from the release of the core reset). In run both
lanes pop one word each in phase 0.

A word is dropped when it arrives while its FIFO is full as the write side
counts it. The write side sees reads two forwarded-clock edges late.

The lane controller has three states.

.. list-table::
   :header-rows: 1

   * - State
     - Action
     - Leaves when
   * - drain
     - pops and discards a word in every cycle in which a FIFO shows one
     - 48 cycles (16 slots) have passed since drain was entered or since the
       last cycle with a link error, a SLOT_COUNT write or BIST, no clear pass
       is pending or running, and both lanes have re-compared their cascaded
       windows after the last clear pass, which they finish at most 37 cycles
       after its last cycle; then seek
   * - seek
     - pops and discards every word whose frame bit is 0, and stops with a
       frame word at the head of a FIFO
     - both FIFOs show a frame word at the head; run starts in the first
       phase 0 at least three cycles later
   * - run
     - pops one word from each FIFO in phase 0 of every slot in which neither
       is empty
     - a link error, a SLOT_COUNT write or a BIST start; then drain. After
       a SLOT_COUNT write or a BIST START the lanes leave run at the first
       edge after the write takes effect, so one more word may be popped at
       that edge

In seek, a frame word that has waited 24 cycles (8 slots) at the head of one
FIFO while the other shows none is discarded, ALIGN_TIMEOUT is set, and seek
goes on. This is no link error, since the permits are low outside run. With
this limit a group skew of up to 7 slots aligns at every clock phase, 8 slots
aligns at some phases, and 9 slots or more never aligns (ALIGN_TIMEOUT is then
set once per turn).

Every word popped in run counts as one slot, words with frame errors
included. The slot counter holds the slot number of the next word to be
popped. It advances by one at every pop in run and holds outside it. The turn
position is 0 for the word that starts run, which is a frame word. After each
pop it becomes 0 if it was at or above TURN_LENGTH - 1, and otherwise
advances by one. A TURN_LENGTH write therefore acts from the next pop.

A link error is any of:

.. list-table::
   :header-rows: 1

   * - STATUS bit
     - Condition
   * - ``OVERFLOW_A``, ``OVERFLOW_B``
     - a word of the group was dropped because its FIFO was full; words
       dropped while the group's overflow flag is held, until the core's
       acknowledge returns, make one link error
   * - ``UNDERFLOW_A``, ``UNDERFLOW_B``
     - in run, the group's FIFO is empty in phase 0; neither lane pops in that
       slot, and the slot counter and turn position hold
   * - ``FRAME_A``, ``FRAME_B``
     - in run, a popped word has frame 1 and the turn position is not 0, or
       frame 0 and the turn position is 0
   * - ``LANE_MISMATCH``
     - in run, the frame bits of the two popped words differ
   * - ``GROUP_RESET``
     - CONTROL.FE_RESET_A or CONTROL.FE_RESET_B is set (in every cycle while
       it is set); a FIFO that FE_RESET empties gives no UNDERFLOW

A missing frame is therefore a link error in the first slot where it is due,
and a frame strobe that sticks low after alignment is caught within one turn.
A link error found at a pop (for an underflow, at the edge that ends phase 0
of the slot) sets its STATUS bit and LINK_ERROR at the first edge after the
pop, takes the lanes out of run at the same edge and removes both permits at
the second edge. The lanes then drain and align again on frames that arrive
after the error. Windows keep their values over the gap and go on with the
next popped word.

A FIFO overflow also clears the permit of its own group in the forwarded
clock's domain, with no core clock edge: an overflow of group A clears
``permit_a`` and one of group B clears ``permit_b``. A stopped core clock
therefore still removes both permits, at the latest 18 slots after the last
core clock edge while the forwarded clocks run. This path is blocked in test
mode.

Throughput is six channels every three core cycles with no stall.
POP_COUNT_A and POP_COUNT_B count the words popped in run and wrap at
``2**32``.

Charge and windows
------------------

Range merge
~~~~~~~~~~~

For each channel and slot ``n``, with count ``c[n]``, residue ``r[n]`` and the
previous residue ``r[n-1]`` of the same channel:

.. list-table::
   :header-rows: 1

   * - Condition
     - Range
     - Raw charge ``x[n]`` (signed)
   * - ``c[n] = 0`` and ``r[n] <= 239``
     - fine
     - ``r[n]``
   * - otherwise
     - coarse
     - ``256 * c[n] + r[n] - r[n-1]``

The previous residue is 0 for the first word after the lanes enter run and
after a clear pass, and is taken from every popped word. The raw charge lies
between -15 and 4095.

The slot charge is

``q[n] = clamp(floor(x[n] * GAIN / 256) + OFFSET, 0, 2**20 - 1)``

with GAIN unsigned 16 bits (256 is a gain of 1.0) and OFFSET signed 16 bits,
each per channel. Floor rounds toward minus infinity. A GAIN_OFFSET write
changes GAIN and OFFSET together: channel ``k`` of a word takes the new pair
if the write takes effect at or before the ``k``-th edge after the pop of the
word (the pop's own edge for ``k`` = 0), and the old pair otherwise.

Windows
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Window ``w``
     - Name
     - Value
     - Width
     - Updated
   * - 0
     - one slot
     - ``q[n]``
     - 20
     - every slot
   * - 1
     - short
     - sum of the last SHORT_DEPTH values of ``q``
     - 24
     - every slot
   * - 2
     - 256 slots
     - sum of the last 256 values of ``q``
     - 28
     - every slot
   * - 3 to 11
     - level ``k = w - 2``, 1 to 9
     - sum of the last four blocks of level ``k``
     - 30 (level 1), 32
     - at the end of each block of level ``k``

SHORT_DEPTH is 8. Level ``k`` has blocks of ``256 * 4**(k-1)`` slots. A
block ends at slot ``n`` when ``(n + 1) mod (256 * 4**(k-1)) = 0``. The block
of level 1 that ends at slot ``n`` is the 256-slot window after slot ``n``.
The block of level ``k >= 2`` that ends at slot ``n`` is the value of level
``k - 1`` after slot ``n``, shifted right by 2 bits (low bits dropped) where
``k >= 3``. Level 9 therefore covers 67,108,864 slots (1.674 s) and updates
every 16,777,216 slots. The slot counter has 26 bits and wraps.

After a clear pass every window value and every block is 0. A word that the
lanes do not pop adds nothing and moves no window.

Comparison
~~~~~~~~~~

Window ``w`` of channel ``c`` is over threshold when its value is at or above
the threshold ``T[E][c][w]`` of the current energy ``E``, both taken as
unsigned. A window with MASK[c] bit ``w`` set is never over threshold, and a
MASK write acts from the next comparison of the channel. Every popped word
compares all twelve windows of each of its channels, except a word still in
the pipeline when a clear pass starts, which is not compared. A cascaded window whose
block ends at that slot is compared with its new value. Otherwise it shows its
over-threshold state, which its last block end set and which is set again
after every change of its threshold (see Thresholds).

A window over threshold reaches both permit registers at the (6 + k)-th edge
after the pop of its word, with ``k`` the channel's position in its group (0
to 2). That is 8 edges at most, against the limit of 12, for every window,
the cascaded windows at their block ends included.

Permits and interrupt
---------------------

``permit_a`` and ``permit_b`` are driven by two registers with separate OR
trees, separate registered copies of every condition and separate arm bits.
Both are low while the core is in reset. A write of 1 to a bit of PERMIT arms
that permit, which then rises at the second edge after the write takes effect
if all of these hold:

- in the cycle after the write took effect, the lanes were in run, no clear
  pass, BIST or reload (with the re-comparison after it) ran, and none of the
  removals below was under way;
- its OR tree showed no window over threshold in the four cycles before that
  second edge, which covers every channel at least once.

Otherwise the write is ignored. A permit that fell stays low until it is armed
again.

.. list-table::
   :header-rows: 1

   * - Removal
     - Permit register low from
   * - any unmasked window of any channel over threshold
     - the (6 + k)-th edge after the pop of the word, as given under
       Comparison
   * - link error found at a pop
     - the second edge after the pop
   * - lanes leave run for any reason
     - the second edge after they leave
   * - SLOT_COUNT write, BIST START
     - the second edge after the write takes effect
   * - FIFO overflow of its own group
     - at once, without a core clock edge (not in test mode)
   * - ``rst_n`` low
     - at once

A removal and an arm at the same edge leave the permit low.

``irq`` is the OR over the bits of STATUS and IRQ_ENABLE, registered once
more, so it follows both registers by one edge. A STATUS bit is set at the
edge after its event.

After ``rst_n`` the threshold cache holds zero, so every unmasked window is
over threshold, and a permit cannot be armed until thresholds are loaded or
the windows are masked.

SPI
---

The port is an SPI target in mode 0. A frame is 48 rising edges of
``spi_sclk`` while ``spi_cs_n`` is low, most significant bit first. Rising
edge ``n`` (1 to 48) samples bit ``n - 1`` of ``spi_mosi``. ``spi_miso``
shows bit ``k`` from the ``k``-th rising edge (bit 0 is always 0) and is low
while ``spi_cs_n`` is high. Edges after the 48th are ignored.

.. list-table::
   :header-rows: 1

   * - Bits
     - MOSI
     - MISO
   * - 0
     - 1 for a write, 0 for a read
     - 0
   * - 1 to 7
     - register address, bit 6 first
     - 0
   * - 8 to 15
     - ignored (turnaround)
     - 0
   * - 16 to 47
     - write data, bit 31 first; ignored for a read
     - read data, bit 31 first; 0 for a write

.. list-table::
   :header-rows: 1

   * - SPI timing
     - Value
   * - ``spi_sclk`` frequency
     - at most 10 MHz, 50 % duty
   * - ``spi_mosi`` change
     - only while ``spi_sclk`` is low, at least 5 ns before the next rising
       edge
   * - ``spi_cs_n`` fall
     - at least 50 ns before the first rising edge of the frame
   * - ``spi_cs_n`` rise
     - only while ``spi_sclk`` is low, after the last rising edge of the frame
   * - ``spi_miso`` valid
     - 55 ns after the rising edge that launches it, into 10 pF
   * - ``spi_cs_n`` high between frames
     - at least 100 ns

A read frame makes its request at the 8th rising edge, and a write frame at
the 48th. The core executes a request at the 4th or 5th rising edge of
``clk`` after that SPI edge. A register write takes effect at that edge, and
the commands that it starts (reload, slot-counter load, arming, BIST start)
begin in the cycle after it. A register read returns the value that the
register holds in the cycle before that edge, and a SNAP_SLOT read makes its
capture at the same edge. A THR_DATA, MEM_DATA or WINDOW_DATA access goes on
to its memory from that edge, and a THR_DATA access steps THR_ADDR when it
completes.

Read data is taken into the shifter at the 16th rising edge if the core has
answered before the 14th. A memory or window read that is answered later
returns 0 in that frame, and the access still completes. At 10 MHz every
access is answered in time. The core answers a register access when it
executes and a THR_DATA, MEM_DATA or WINDOW_DATA access when it completes. A
frame that ends before its 48th rising edge writes nothing. A read frame that
ends after its 8th rising edge has made its read, with its side effects.
Reads and writes of addresses that are not listed return 0 and change
nothing, and reserved bits read 0.

The core clock may stop while frames are shifted, the first frame after test
mode included (see Test mode). A request then waits in the SPI domain and
executes at the 4th or 5th edge of ``clk`` after the clock runs again. A
request made by a frame in test mode waits in the same way when ``clk`` stops
within five edges after it. A waiting request keeps its own direction,
address and data, and a frame that follows it and ends before its request
edge changes nothing.

At most one request may wait. A request edge is taken as a request of its
own at the fourth rising edge of ``spi_sclk`` after the core has answered
every earlier request and cancel, or later. An earlier request edge makes a
cancel if no cancel has been made since the last request of its own, and is
dropped otherwise. A frame whose request edge makes a cancel or is dropped
executes nothing, and a read frame then shifts out 0. The outcome for the
waiting request depends on when the cancel reaches the core:

.. list-table::
   :header-rows: 1

   * - Cancel made
     - Waiting request
   * - with ``clk`` stopped, or before the first rising edge of ``clk`` after
       it runs again, where ``clk`` made no rising edge after the waiting
       request's edge
     - cancelled, never executed
   * - at that first rising edge
     - cancelled, or executed once
   * - after it, also after the core has answered the request
     - executed once

A waiting request whose edge came one rising edge of ``clk`` before ``clk``
stopped is cancelled or executed once, and one whose edge came two or more
rising edges before is executed once, at the 4th or 5th edge of ``clk`` after
its edge, counting the edges before the stop.

A cancel waits for ``clk`` as a request does. The core answers it at the 3rd
or 4th rising edge of ``clk`` after it, or, while the waiting request is
being executed, at the edge after the one that answers that request. A request edge at the
third rising edge of ``spi_sclk`` after the last answer may be taken either
as a request of its own or as an earlier one.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - R
     - 0x4F570001
     - identification
   * - 0x01
     - CONTROL
     - RW
     - 0
     - [0] FE_RESET_A, [1] FE_RESET_B: hold the group's capture and FIFO in
       reset while 1
   * - 0x02
     - TURN_LENGTH
     - RW
     - 3564
     - [11:0] slots per turn, 16 to 4095
   * - 0x03
     - ENERGY
     - RW
     - 0
     - [3:0] beam energy level; a write starts a reload of the threshold cache
   * - 0x04
     - SLOT_COUNT
     - RW
     - 0
     - [25:0]; a write loads the counter, takes the lanes out of run, removes
       both permits and starts a clear pass; a read returns the live counter
   * - 0x05
     - SNAP_SLOT
     - R
     - 0
     - [25:0]; a read captures POP_COUNT_A, POP_COUNT_B and the cycle counter
       at one edge and returns the slot counter of the same edge
   * - 0x06
     - SNAP_POP_A
     - R
     - 0
     - [31:0] POP_COUNT_A at the last SNAP_SLOT read
   * - 0x07
     - SNAP_POP_B
     - R
     - 0
     - [31:0] POP_COUNT_B at the last SNAP_SLOT read
   * - 0x08
     - SNAP_CYCLE
     - R
     - 0
     - [31:0] core cycles since the release of the core reset, at the last
       SNAP_SLOT read (wraps)
   * - 0x09
     - PERMIT
     - RW
     - 0
     - write: [0] ARM_A, [1] ARM_B (1 arms); read: [0] ``permit_a``, [1]
       ``permit_b`` (both two edges behind the permit registers), [2] lanes
       in run, [3] clear pass running, [4] reload or re-comparison running,
       [5] BIST running
   * - 0x0A
     - STATUS
     - R, W1C
     - 0
     - [15:0] sticky events, see below
   * - 0x0B
     - IRQ_ENABLE
     - RW
     - 0
     - [15:0] one enable per STATUS bit
   * - 0x0C
     - BIST
     - RW
     - 0
     - write: [0] START; read: [0] running, [1] done, [2] pass, [25:16]
       fail per memory (bit 16 + ``i`` for memory ``i``: ``u_hist[0..5]``,
       ``u_thr[0..1]``, ``u_casc[0..1]``)
   * - 0x10 to 0x15
     - GAIN_OFFSET[c]
     - RW
     - 0x00000100
     - [15:0] GAIN, [31:16] OFFSET of channel ``c``
   * - 0x18 to 0x1D
     - MASK[c]
     - RW
     - 0
     - [11:0] 1 masks window ``w`` of channel ``c``
   * - 0x20 to 0x25
     - TRIP[c]
     - R, W1C
     - 0
     - [11:0] sticky: unmasked window ``w`` of channel ``c`` was over
       threshold at a comparison
   * - 0x28
     - THR_ADDR
     - RW
     - 0
     - [0] half, [3:1] pair, [5:4] channel in lane, [9:6] energy, [10] lane
   * - 0x29
     - THR_DATA
     - RW
     -
     - threshold at THR_ADDR in the threshold memory; see Thresholds
   * - 0x2A
     - MEM_ADDR
     - RW
     - 0
     - [8:0] word, [12:9] memory: 0 to 5 ``u_hist[0..5]``, 6 and 7
       ``u_casc[0..1]``
   * - 0x2B
     - MEM_DATA
     - R
     -
     - the memory word at MEM_ADDR
   * - 0x2C
     - WINDOW_SEL
     - RW
     - 0
     - [3:0] window ``w``, [6:4] channel ``c``
   * - 0x2D
     - WINDOW_DATA
     - R
     -
     - value of window ``w`` of channel ``c`` (the stored sum for a cascaded
       window); 0 for a channel above 5 or a window above 11

STATUS bits are each set by their event and cleared by writing 1. An event in
the same cycle as the clearing write leaves its bit set, in STATUS and in
TRIP alike.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - TRIP
     - any unmasked window is over threshold at a comparison
   * - 1
     - PERMIT_A_DROP
     - ``permit_a`` fell (three edges after the fall)
   * - 2
     - PERMIT_B_DROP
     - ``permit_b`` fell (three edges after the fall)
   * - 3
     - LINK_ERROR
     - any link error
   * - 4, 5
     - OVERFLOW_A, OVERFLOW_B
     - see link errors
   * - 6, 7
     - UNDERFLOW_A, UNDERFLOW_B
     - see link errors
   * - 8, 9
     - FRAME_A, FRAME_B
     - see link errors
   * - 10
     - LANE_MISMATCH
     - see link errors
   * - 11
     - GROUP_RESET
     - see link errors
   * - 12
     - ALIGN_TIMEOUT
     - a frame word waited 8 slots in seek
   * - 13
     - CLEAR_DONE
     - a clear pass ended
   * - 14
     - RELOAD_DONE
     - a reload and the re-comparison after it ended in both lanes
   * - 15
     - BIST_DONE
     - memory BIST ended

Thresholds
----------

Each lane has one threshold memory of 512 words of 64 bits. Word
``{E[3:0], k[1:0], p[2:0]}`` holds the thresholds of windows ``2p`` (bits
31:0) and ``2p + 1`` (bits 63:32) of channel ``3 * lane + k`` at energy ``E``.
Words with ``k = 3`` or ``p >= 6`` can be written and read but serve no
window. THR_ADDR selects one 32-bit half, so a THR_DATA access touches one
threshold. Every THR_DATA access, refused ones included, adds 1 to THR_ADDR
modulo 2048 when it completes, so a run of THR_DATA writes goes through both
lanes' memories in order. A THR_DATA read returns the memory word, not the
cache. The threshold memories are not cleared by ``rst_n`` or a clear pass.
Their contents are undefined after power-up and zero after BIST.

Each lane caches the 36 thresholds of its channels at the current energy. The
current energy is the energy of the last reload, 0 after ``rst_n``. The cache
is zero after ``rst_n`` and keeps its values through BIST and clear passes.

A write to ENERGY starts a reload. Each lane reads its 18 words of the new
energy in 18 cycles. During the reload each threshold holds its old or its
new value, and every threshold holds the new value from the 21st edge after
the ENERGY write takes effect. A THR_DATA write whose threshold belongs to the
current energy and to a cached window also writes the cache, at the second
edge after the request executes, or later while reload reads are in flight.

After every reload, and after every THR_DATA write that changes the cache,
every cascaded window is compared again with its stored value and the new
threshold within 150 core cycles, or, where a clear pass runs in that time,
by the staging pass that follows it, at most 37 cycles after the pass ends,
and its over-threshold state is set from
that comparison. A block end that falls between the threshold change and the
re-comparison is compared with the old or the new threshold (order free), and
the re-comparison then uses the value written at that block end. PERMIT bit 4
covers the reload and the re-comparison after it until each lane's own
re-comparison has ended, a pass that a block end restarts included, and
RELOAD_DONE is set when both have ended in both lanes.

Memory access and conflicts
---------------------------

MEM_DATA returns a word of a channel memory or of a cascade memory, as laid
out in the Outwash-BLM specification (Memories). Words 0 to 291 of every
``u_hist`` and all words of every ``u_casc`` are zero after a clear pass.
Words 292 to 511 of ``u_hist`` are unused. Their contents are undefined after
power-up and zero after BIST. MEM_DATA reads 0 for a memory field of 8 to 15
and for a ``u_casc`` word of 256 or more.

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - THR_DATA access and a reload
     - the access waits until the reload's reads have ended, at most 20
       cycles
   * - THR_DATA write of the current energy and a re-comparison in progress
     - a new re-comparison follows, so the over-threshold states end up
       taken from the written threshold
   * - ENERGY writes during BIST
     - the register takes each value at once; one reload of the last value
       starts in the cycle after BIST ends; RELOAD_DONE is set after the
       staging pass that follows the clear pass after BIST
   * - MEM_DATA read of ``u_hist`` and lane traffic
     - the read is served in a free cycle of the slot, before or after the
       lane's write of that slot (order free)
   * - MEM_DATA or WINDOW_DATA read of ``u_casc`` and a write to the same word
     - the read is held one cycle and returns the new word
   * - WINDOW_DATA read of a cascaded window and the write-back of its block
       end
     - returns the value before or after the update (order free); the
       write-back ends at most 40 cycles after the pop of the block-end word
   * - WINDOW_DATA read of windows 0 to 2 and their update
     - returns the value held in the cycle after the edge at which the read
       executes, an update at that edge included
   * - THR_DATA, MEM_DATA or WINDOW_DATA access during BIST or a clear pass
     - reads return 0, writes are dropped, and THR_ADDR still steps; BIST
       counts from the first edge after the START write takes effect until
       BIST.running falls
   * - THR_DATA, MEM_DATA or WINDOW_DATA access that executes at the first,
       second or third edge after BIST.running falls (the clear pass after
       BIST starts at the third)
     - a THR_DATA access is carried out, MEM_DATA and cascaded windows read 0
       (every memory word is zero after BIST), and windows 0 to 2 read their
       value from before BIST at the first and second edge and 0 at the
       third, since only the clear pass resets the sums. A BIST START or
       SLOT_COUNT write at these edges acts as in a clear pass
   * - BIST START while BIST runs
     - ignored
   * - BIST START during a clear pass or a reload
     - the clear pass stops; BIST waits until no clear pass, reload or
       re-comparison has run for 32 cycles; a whole clear pass follows BIST
   * - SLOT_COUNT write during a clear pass or BIST
     - the counter loads at once; a whole clear pass follows (after BIST ends)
   * - PERMIT arm and any removal at the same edge
     - the permit stays low

Memory BIST
-----------

A write of 1 to BIST.START removes both permits, takes the lanes out of run,
clears BIST.done and BIST.pass, and runs March C- on all ten memories through
their BIST ports at the core clock. The March starts once no clear pass,
reload or re-comparison has run for 32 cycles. From the edge at which the
START write takes effect to the fall of BIST.running takes 5,163 cycles
(42.9 us) when no clear pass, reload or re-comparison runs at the start. At
the end, BIST.running falls, BIST.done and STATUS.BIST_DONE are set, BIST.pass
is 1 if no memory failed, and a clear pass follows. Every word of all ten memories is
zero after BIST, the thresholds included, while the threshold cache keeps its
values.

Clear pass
----------

A clear pass writes zero to words 0 to 291 of every ``u_hist`` and to every
word of every ``u_casc``, and resets every window sum, the short-window delay
lines, the previous residues and the staged cascade values. It takes 292 core
cycles and sets CLEAR_DONE when it ends. It runs after ``rst_n`` is released
(from the third or fourth ``clk`` edge after ``rst_n`` rises), after BIST
(from the third edge after BIST.running falls, which is the seventh after the
memories' BIST enable falls), and after a SLOT_COUNT write (from the second
edge after it takes effect). While it runs, the lanes drain and both permits
stay low.

STATUS is 0 after ``rst_n``. The clear pass that follows the release sets
CLEAR_DONE at the 296th or 297th edge after ``rst_n`` rises (about 2.5 us),
and PERMIT bit 3 reads 1 until then. A STATUS read that executes before that
edge therefore returns CLEAR_DONE as 0, and a later one returns it as 1 until
it is cleared.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Released
     - Minimum length
   * - ``rst_n`` low
     - every register of every domain to its reset value, the threshold
       cache to 0, both FIFOs; a clear pass follows the release
     - at the second or third edge of each clock after ``rst_n`` rises
       (``clk``, ``fe_a_clk``, ``fe_b_clk``); the SPI domain at the next
       falling edge of ``spi_cs_n``
     - 100 ns
   * - CONTROL.FE_RESET_A or B set
     - capture and FIFO of that group in both clock domains; a link error in
       every cycle while set; POP_COUNT is kept
     - at the second or third edge of each clock after the write that clears
       the bit takes effect
     - one SPI frame (the bit is set and cleared by two writes)
   * - ``spi_cs_n`` high
     - the SPI shifter, bit counter and ``spi_miso``; an unfinished frame is
       dropped, and a request already made is kept
     - at the falling edge of ``spi_cs_n``
     - 100 ns

Every reset is asserted asynchronously, so no clock needs to run while it is
held. Only ``rst_n`` resets the core clock domain. The SPI logic leaves reset
only at a falling edge of ``spi_cs_n``, never at an ``spi_sclk`` edge, so the
first frame after any reset is received whole.

No port accepts a transfer while the logic behind it is in reset. Slot words
are dropped while their group is in reset, and SPI frames while ``rst_n`` is
low, including a frame in progress when ``rst_n`` rises. A frame whose
``spi_cs_n`` falls 100 ns or more after ``rst_n`` rises is accepted whole, also
with ``clk`` stopped. Its request then waits and executes at the 6th or 7th
rising edge of ``clk`` after the clock starts, once the core domain has left
reset. A request whose frame ended before ``rst_n`` falls may be carried out
or dropped; a THR_DATA write then leaves the old or the new word. A
slot word whose first half is sampled at the 4th rising edge of its forwarded
clock after ``rst_n`` rises, or after FE_RESET is cleared, is written into its
FIFO, as is every later word. A word sampled at the 3rd edge may or may not be
written.

Test mode
---------

With ``test_mode`` high, ``fe_a_clk``, ``fe_b_clk`` and ``spi_sclk`` are
replaced by ``clk`` inside the chip, ``rst_n`` acts on every register
directly, FE_RESET has no effect, the clock gates are opened by ``scan_en``,
the overflow clear of the permits is blocked, and two scan chains run from
``scan_in[i]`` to ``scan_out[i]``. With ``test_mode`` low, ``scan_en`` has no
effect and ``scan_out`` is low. ``test_mode`` may change only while every clock
input is stopped low.

The chip goes on from the state that it holds when ``test_mode`` falls, and no
reset is needed. The first SPI frame after that is received whole, whatever
``spi_cs_n``, ``rst_n`` and ``clk`` did in test mode and however soon the frame
follows: ``spi_cs_n`` may fall as ``test_mode`` falls, and the frame may be
shifted with ``clk`` stopped. Its request is executed once ``clk`` runs, also
after a ``rst_n`` pulse in test mode with the clocks stopped, which leaves the
core domain in reset until the second or third edge of ``clk`` after
``test_mode`` falls.

In test mode the SPI domain runs on ``clk`` and ``rst_n`` resets it directly,
as every other register. Outside scan shift (``scan_en`` low), ``spi_cs_n``
high also holds its bit counter at 0, and so does the reset hold from a
``rst_n`` pulse until ``spi_cs_n`` falls again. The SPI domain therefore takes
a frame only while ``spi_cs_n`` is low, and none that was in progress when
``rst_n`` rose, as in operation, and it makes no request between frames. A frame in test mode is shifted on ``clk`` with ``spi_cs_n`` low; its
first rising edge of ``clk`` after ``spi_cs_n`` falls takes bit 0. In test mode
``spi_cs_n`` changes within 10 ns after a falling edge of ``clk`` at the test
clock of 50 ns, or while ``clk`` is stopped low, as it changes after a falling
edge of ``spi_sclk`` in operation. With
``scan_en`` high the counter is not held, so that the scan chains shift
whatever ``spi_cs_n`` is; after scan shift, as after any scan load, the chip
needs a reset before it is used.

Release 1.0 lacked the hold of the counter in test mode (erratum S12 of the
design review). There, ``clk`` in test mode with ``spi_cs_n`` high ran the
counter through a frame of zeros, whose read request the core answered, and
left it at 48. A frame whose ``spi_cs_n`` fell as ``test_mode`` fell was then
ignored, and after a ``rst_n`` pulse in test mode the SPI reset hold cleared
the request toggle at the exit while the core kept the answered one, so that
a frame shifted with ``clk`` stopped wrote nothing.
