Outwash-BLM specification
=========================

Outwash-BLM digitizes six ionization chambers once per 25 ns bunch slot and
removes the beam permit when the charge deposited over any of twelve
integration windows, from one slot up to 1.674 s, reaches the threshold for the
current beam energy. One chip serves six chambers, and several hundred of them
sit around the ring. The chip is implemented flat in IHP SG13G2 with its pad
ring, seal ring and fill. What is seen at the pins and in the register map is
given in the Outwash-BLM interface document. This document gives the structure,
the memories, the clocking and the physical design that implement it.

Slot cadence and lanes
----------------------

The core clock ``clk`` runs at 120.24 MHz, three times the bunch clock, so one
slot is three core cycles, numbered phase 0, 1 and 2 by one free-running phase
counter. The forwarded clocks come from the same machine timing, so the FIFOs
absorb an unknown but fixed phase and never a frequency difference.

Two lanes do the arithmetic. Lane A serves channels 0 to 2 from front-end
group A and lane B channels 3 to 5 from group B. Each lane pops one 36-bit
slot word and its frame bit per slot and handles its channels ``3 * lane + k``
(``k`` = 0 to 2) one cycle apart. Both lanes pop in phase 0 of the same slot
after alignment on the frame strobe, so the slot counter, the block ends of
the cascade and the permit decision are common to all six channels.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Function
   * - ``outwash_blm``
     - all
     - 69 pad wrappers and ``blm_core``
   * - ``blm_core``
     - all
     - the core logic, the ten memories, the test-mode clock muxes and the
       reset synchronizers
   * - ``blm_capture`` (x2)
     - ``fe_*_clk``
     - double-data-rate capture of 18 pins and the frame strobe into a
       37-bit word
   * - ``blm_async_fifo`` (x2)
     - ``fe_*_clk`` to ``clk``
     - Gray-pointer FIFO in flops, 16 words of 37 bits, popped-word counter,
       overflow flag and its direct permit clear
   * - ``blm_slot_timer``
     - ``clk``
     - phase counter, lane controller, turn position, link errors, slot
       counter, clear pass
   * - ``blm_lane`` (x2)
     - ``clk``
     - one lane (the six units below), the port schedule of its memories and
       the diagnostic reads
   * - ``blm_range_merge``
     - ``clk``
     - count and residue into the 20-bit slot charge with gain and offset
   * - ``blm_short_window``
     - ``clk``
     - one-slot value and the ``SHORT_DEPTH``-slot sum, delay line in
       clock-gated flops
   * - ``blm_long_window``
     - ``clk``
     - 256-slot sum, delay line in the channel memory
   * - ``blm_cascade``
     - ``clk``
     - nine cascaded windows: write-back, staging ahead of each block end,
       comparison again after threshold changes
   * - ``blm_threshold``
     - ``clk``
     - threshold memory port, reload engine, cache of 36 thresholds
   * - ``blm_compare``
     - ``clk``
     - twelve comparisons per channel, masks, held cascaded-window states
   * - ``blm_permit``, ``blm_permit_or`` (x2)
     - ``clk``
     - two independent latched permits, each with its own OR tree, registered
       conditions and arm bit
   * - ``blm_spi_slave``
     - ``spi_sclk``
     - SPI shifter, reset hold, request toggle and held request
   * - ``blm_regfile``
     - ``clk``
     - register map, status, interrupt, snapshot, memory and window access
   * - ``blm_mbist``, ``blm_mbist_stage`` (x4)
     - ``clk``
     - March C- on all ten memories, a register stage beside each memory
       group
   * - ``blm_sync``, ``blm_reset_sync``, ``blm_clock_gate``,
       ``blm_clock_mux``, ``blm_test_gate``, ``blm_sram_*``, ``blm_pad_*``
     -
     - wrappers around kit cells and macros

Pipeline and latency
--------------------

Cycle 0 is the cycle in which a lane pops its word. The word leaves the FIFO
at the edge that ends cycle 0. Channel ``k`` of the lane (0 to 2) moves
through the stages below, so the three channels follow each other one cycle
apart.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Channel ``k``
   * - 0
     - word and first-word flag registered; ``u_hist`` of channel 0 reads the
       oldest charge at word ``slot mod 256``
   * - ``k``
     - ``u_hist`` of channel ``k`` reads the oldest charge ``q[n-256]``
   * - ``k + 1``
     - range select and raw charge; previous residue replaced; oldest charge
       registered at the macro pins
   * - ``k + 2``
     - multiply by GAIN, floor of the product over 256
   * - ``k + 3``
     - add OFFSET, clamp to 20 bits
   * - ``k + 4``
     - one-slot value, short sum and 256-slot sum updated; ``u_hist`` writes
       ``q[n]`` at word ``slot mod 256``
   * - ``k + 5``
     - twelve comparisons and masks; cascaded levels that end at this slot
       compared with their staged bounds
   * - ``k + 6``
     - comparison result registered; both OR trees; both permit registers
       load at the end of this cycle

The last channel reaches the permit registers at the end of cycle 8, 8 cycles
after its word left the FIFO, against the limit of 12. This holds for every
window, the cascaded windows at their block ends included.

The 256-slot update adds the newest charge and subtracts the oldest, which was
read from the channel memory four cycles earlier and registered at the macro
pins. The memory's clock-to-output is 6.38 ns at the slow corner, so nothing
but wire lies between the macro output and that register.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Contents
   * - ``u_hist[0..5]``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - charge delay line and block histories of one channel
   * - ``u_thr[0..1]``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - thresholds of one lane, two per word (layout in the Outwash-BLM
       interface, Thresholds)
   * - ``u_casc[0..1]``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - cascaded sums and staged words of the three channels of one lane

The ten macros take 0.971 mm2. Each wrapper ties A_DLY (and B_DLY) to 1. The
functional byte masks are all ones except on ``u_thr``, whose mask selects the
half that a THR_DATA write touches. ``u_hist[3 * lane + k]`` serves channel
``k`` of the lane.

.. list-table::
   :header-rows: 1

   * - ``u_hist`` word
     - Contents
   * - 0 to 255
     - charge ``q[n]`` at word ``n mod 256`` (bits 19:0, bits 31:20 zero)
   * - ``256 + 4(k-1) + (b mod 4)``
     - the level-``k`` block that ended at slot ``n``, with
       ``b = (n + 1) / (256 * 4**(k-1))`` in 26-bit slot arithmetic; the four
       words of level ``k`` hold its last four blocks
   * - 292 to 511
     - unused

.. list-table::
   :header-rows: 1

   * - ``u_casc`` word
     - Contents
   * - ``32c + (k-1)``
     - sum ``S[k]`` of level ``k`` of channel ``c`` of the lane (30 bits for
       level 1)
   * - ``32c + 16 + (k-1)``
     - staged word ``p[k]``, the sum ``S[k]`` less the level-``k`` history
       word at ``256 + 4(k-1) + (b mod 4)`` with ``b`` taken at the next
       level-1 block end; this is the oldest block of level ``k`` where that
       block end also ends level ``k``
   * - all others
     - unused, zero after a clear pass

The channel memories are single-port, so each phase of a slot has one user.
For channel ``k`` the delay line reads in phase ``k`` and writes in phase
``k + 1`` (modulo 3), in slots that pop. The third phase, ``k + 2``, serves
the cascade engine, or a MEM_DATA read in a slot that the engine leaves free.
The clear pass takes every cycle. On ``u_casc`` port A writes and port B reads.
The cascade engine uses both, and a MEM_DATA or WINDOW_DATA read of ``u_casc``
takes port B in an engine slot that the engine then skips. A read that would
meet a port A write of the same word in one cycle is issued one cycle later
and returns the new word, because the macro defines no outcome for that case.
An assertion in ``blm_lane`` checks in simulation that the two ports never
meet. ``u_thr`` serves the reload engine first and THR_DATA accesses
otherwise.

In the ``bist`` mode the BIST ports of every macro are driven by ``blm_mbist``
through a register stage beside each memory group (``u_hist[0..2]``,
``u_hist[3..5]``, ``u_thr``, ``u_casc``). Synthesis keeps the four stages
apart, whose command registers are equal by construction.

Cascade engine
--------------

A cascaded window changes only when a block of the level below ends, and the
slot counter shows each block end at the pop. The engine prepares every level
ahead of its next block end, so that stage 5 decides it from the new 256-slot
sum ``W`` alone.

With ``p[k]`` the staged word of level ``k``, the sums after a block end are
``S[1] = p[1] + W``, ``S[2] = p[2] + S[1]`` and
``S[k] = p[k] + floor(S[k-1] / 4)`` for ``k >= 3``. For integers,
``floor(x / 4) >= m`` exactly when ``x >= 4m``. By induction over the levels,
``S[k] >= T[k]`` is therefore equivalent to ``W >= V[k]`` with

* ``V[1] = T[1] - p[1]``
* ``V[k] = 4**(k-2) * (T[k] - r[k])`` for ``k >= 2``, where
  ``r[2] = p[1] + p[2]`` and ``r[k] = r[k-1] / 4 + p[k]``.

``4**(k-2) * r[k]`` is an integer, so ``V[k]`` is exact. The engine keeps
``r`` per channel with 14 fraction bits, which hold ``r[9]`` exactly in 48
bits, so each level takes ``V[k]`` from a fixed slice of ``T[k] - r[k]``. The
bound is clamped to 0 (always reached) and to ``2**28`` (never reached, since
``W < 2**28``), which gives 29 bits. Each lane holds 27 staged bounds in
clock-gated flops. No subtraction goes negative, because every sum stays the
exact sum of its four stored blocks.

The engine handles one item (channel, level) per cycle in the channel's spare
phase, so one engine slot starts in phase 2 and carries one level for all three
channels. An item is issued in cycle ``t`` (port B read and ``u_hist`` access),
its data is registered at the pins in ``t + 1``, summed in ``t + 2``, written
with the held state in ``t + 3``, and its bound is staged in ``t + 4``.

.. list-table::
   :header-rows: 1

   * - Pass
     - Runs
     - Per item (channel ``c``, level ``k``)
   * - write-back
     - after every level-1 block end, for the ``m`` levels that end there; it
       starts in the first phase 2 after the last channel has left stage 5
       (cycle 8 after the pop) and lasts ``m`` engine slots
     - reads ``p[k]``, writes the level-``k`` block (``W`` for level 1,
       ``S[1]`` for level 2, ``floor(S[k-1] / 4)`` above) into the history of
       ``u_hist``, and writes ``S[k] = p[k] + block``
   * - staging
     - after every write-back (one idle slot later, so that no read meets the
       write of the same word), after a clear pass and after every change of
       the threshold cache; always nine levels
     - reads ``S[k]`` and the oldest block of the next block end, writes
       ``p[k]``, sets the held state of level ``k`` from ``S[k] >= T[k]`` and
       stages ``V[k]``

A staging pass that is running when a block-end word is popped stops at once.
Its staged words are still valid, since the data has not changed, and it runs
again after the write-back, so the comparison after a threshold change uses
the sums written at that block end. A staging pass takes 9 engine slots and 4
cycles of pipeline, 31 cycles. The longest case measured, a level-9 block end,
ends its staging pass 74 cycles after the pop. A threshold change followed at
once by a level-9 block end is therefore compared again within about 110
cycles, against the 150 of the interface. A pending diagnostic read takes one
whole engine slot.

Thresholds
----------

Each lane caches its 36 thresholds in flops with one clock gate per threshold.
A reload starts in the cycle after the ENERGY write takes effect (cycle 0),
reads the 18 words in cycles 1 to 18, registers them at the macro pins in
cycles 2 to 19 and writes the cache at the end of cycles 3 to 20. A THR_DATA
access waits while reload words are in flight. A THR_DATA write that matches
the energy of the last reload and a cached window also writes the cache, which
starts a staging pass. The reload state seen in PERMIT bit 4 lasts until the
staging pass after the reload has ended, typically 71 cycles after cycle 0.

Clear pass
----------

A running sum is only as good as the delay line that it subtracts, and memory
contents are random at power-up and zero after March C-. The clear pass
therefore follows every ``rst_n`` release, every BIST run and every
slot-counter write. It writes zero to words 0 to 291 of every ``u_hist`` and
words 0 to 255 of every ``u_casc``, one word per cycle in all eight memories at
once, in 292 cycles. It resets the sums, the previous residues and the staged
bounds, shifts zeros through the short-window delay lines, and sets every held
cascaded state to over threshold until the staging pass that follows it. That
pass ends 32 to 37 cycles after the clear pass. Each lane reports when it has
ended, and the slot timer leaves drain only once both lanes have, so the held
states are valid before any slot is compared. A word still in a lane's
pipeline when a clear pass starts is not compared.
After BIST the clear pass starts later than the two cycles that the macros
need between BIST enable and functional access. A BIST start or a
slot-counter write stops a running pass, and a whole new pass follows.

Memory BIST
-----------

``blm_mbist`` runs March C- (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0,
up r0) on all ten memories in parallel, one operation per cycle over 512
addresses, 5,120 cycles in all. The two-port memories take part at addresses 0
to 255 and are written through port A and read through port B, never both in
one cycle. Backgrounds are solid zeros and ones with all mask bits set. Each
register stage registers the command beside its memories, registers their read
data at the pins and compares it in the next cycle, since the access time
leaves no room for the compare in the read cycle. Fail bits are sticky per
memory, cleared when the BIST enable rises. The BIST enable rises only after 32
cycles without a clear pass or reload, so that no functional access is in
flight, and two idle cycles stand on each side of the March.

SPI and register file
---------------------

The SPI target shifts on ``spi_sclk`` and hands each request to the core as a
toggle with the write bit, address and data held beside it. The register file
synchronizes the toggle in two flops, captures the held fields through a clock
gate, executes in the next cycle and answers with a toggle of its own and held
read data, which the SPI side synchronizes in two flops on ``spi_sclk``. A read
is requested at the 8th rising edge and its data loaded at the 16th, which
leaves six SPI periods for the core. One request is outstanding at a time, and
the frame length and the 100 ns between frames keep it so while ``clk`` runs.

The frame in progress keeps its direction and address in a frame header of
its own, taken at the 8th rising edge. The SPI target loads the held fields
and toggles the request only at a request edge at which both synchronized
answers equal their toggles, so a request that waits while ``clk`` is stopped
keeps its own direction, address and data through any later frame, and every
request toggle that the register file takes carries fields of its own. A
request edge while a request waits toggles a cancel instead, a second toggle
with a synchronizer and an answer of its own, and a later request edge is
dropped until the next request of its own. The SPI target keeps whether a
cancel has been made since that request in a flag of its own, set with the
cancel toggle and cleared with the request toggle, and does not read it from
the answers. The register file can answer a request and its cancel at one
``clk`` edge, which the two answer synchronizers can pass on one ``spi_sclk``
edge apart, and the request toggles only with both returned, so either order
only delays the next request of its own. The register file decides the cancel's outcome,
since only it knows whether it has taken the waiting request. A cancel that
it sees while that request is still pending answers both without executing,
and one that it sees after taking the request is only answered, so each
request executes once at most. The SPI side cannot make that decision,
because its synchronized answer lags the register file by two or three
``spi_sclk`` edges. A read frame marks at its 8th edge whether its request
toggled, and takes read data at the 16th only then and once the answer has
returned, so a read whose request edge made a cancel or was dropped shifts
out 0. The register file takes every toggle that
differs from the last one taken, from the first edge after its reset, so a
request made while the core domain was held in reset with ``clk`` stopped
executes once ``clk`` runs. A simulation that starts from random register
values must give ``rst_n`` and the SPI reset hold an edge to act on (the
testbench pulses ``spi_cs_n`` with ``rst_n`` high and then lowers ``rst_n``),
since the SPI domain has no clock edge while ``rst_n`` is low. Memory and window
reads go to the lane that holds the word, which answers each request exactly
once, with 0 at once during a clear pass.

In test mode the SPI target runs on ``clk``, and ``rst_n`` resets it directly.
The test arm of its bit counter's reset multiplexer takes ``rst_n`` together
with the scan enable and the frame reset's functional arm, not (reset hold or
``spi_cs_n``), so that ``spi_cs_n`` high, and the reset hold after ``rst_n``
until ``spi_cs_n`` falls, hold the counter at 0 except in scan shift. The SPI
target then takes a frame only while ``spi_cs_n`` is low and none that was in
progress when ``rst_n`` rose, as in operation, and leaves test mode with the
counter at 0 and its request and cancel toggles equal to the register
file's answers. The first frame after test mode is therefore received whole
however it follows. After a ``rst_n`` pulse in test mode with ``clk`` stopped,
the core's reset synchronizer is still cleared when ``test_mode`` falls, so the
core domain is in reset again until the second or third edge of ``clk``. A
request made by the first frame in that time waits and executes once the core
domain has left reset.

Release 1.0 had ``rst_n`` alone on that arm (design review S12). There, ``clk``
in test mode with ``spi_cs_n`` high ran the counter through a frame of zeros,
made a read request that the register file answered, and left the counter at
48. A frame whose ``spi_cs_n`` fell as ``test_mode`` fell found the counter at
48 and was ignored. After a ``rst_n`` pulse in test mode with no fall of
``spi_cs_n`` since, the reset hold cleared the request toggle as ``test_mode``
fell, while the register file kept the answered one, so that a frame shifted
with ``clk`` stopped only cancelled the difference. Release 1.1 mended this
with spare cells on release 1.0's layout. From release 2.0 on the fix is part
of the RTL of record and is laid out with the rest of the design.

Alignment and FIFO depth
------------------------

In seek the leading group's frame word waits at the head of its FIFO while the
words behind it keep arriving, one a slot. When the lagging frame word becomes
visible, the leading FIFO holds ``s + 1`` words for a skew of ``s`` slots.
Run starts three to five cycles later, and the lagging word became visible up
to three cycles after it was written, through the two-flop pointer
synchronizer. Together these add up to two words. The write side judges its
FIFO full from a read pointer that is two forwarded-clock edges old, which adds
two more. The leading FIFO therefore counts at most ``s + 5`` words at the
first pop, and keeps that level in run, since both FIFOs then lose one word a
slot. The seek wait of 8 slots bounds ``s`` at 8 and the count at 13, within
the 16 words built. FIFOs of 8 words, as first planned, overflowed at a skew of
4 slots at some clock phases, since they reached 9.

The one-slot wait before the first pop keeps one whole word in the later FIFO
at every pop, whatever the phase of the forwarded clocks. At every pop, the
word of the later FIFO had been visible for at least three cycles, and for at
least two with one core period of drift over 6,000 slots.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Sinks
   * - ``clk``
     - 8.316 ns (50 ns in ``scan``)
     - pad at the north-east corner
     - the core's flops and latches, most of them behind a clock gate, the
       145 spare flops and all ten memories
   * - ``fe_a_clk``, ``fe_b_clk``
     - 24.95 ns
     - pads at the middle of the west and south edges
     - capture registers (both edges), FIFO write side, its storage words
       behind one clock gate each, and reset synchronizer
   * - ``spi_sclk``
     - 100 ns
     - north pad
     - SPI logic, 81 flops, toggling only during a frame
   * - ``spi_cs_n``
     - 100 ns
     - north pad
     - the SPI reset-hold flop, on its falling edge

``rst_n`` asserts asynchronously everywhere. It is released through a
``blm_reset_sync`` of two flops in the ``clk`` domain (core), in each
forwarded-clock domain (capture and FIFO write side) and again in the ``clk``
domain for each FIFO read side. The forwarded-clock and read-side
synchronizers of a group also take CONTROL.FE_RESET_x as an asynchronous
reset, so one group can be reset alone in both domains. Clock gates are open
while the core is in reset, so gated registers also take their reset value at
a clock edge (Clock gates). The SPI domain leaves reset at the falling edge of ``spi_cs_n``
through a reset-hold flop that ``rst_n`` sets, so it never leaves reset on an
``spi_sclk`` edge. Its release rides on the ``spi_cs_n`` input budget.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
   * - FIFO write pointer to ``clk``, read pointer to ``fe_*_clk``
     - 5-bit Gray code through two-flop synchronizers
   * - FIFO words to ``clk``
     - read only where the synchronized write pointer has passed
   * - overflow flag to ``clk`` and its acknowledge back
     - two-flop synchronizers, flag held until acknowledged
   * - overflow flag to the permit register of its group
     - asynchronous clear, bounded to one core period; the synchronized flag
       holds the register's next state at 0, so the release needs no removal
       time
   * - permit registers to the register file
     - two-flop synchronizers, since the registers can fall between edges
   * - SPI request and cancel to ``clk``, their answers to ``spi_sclk``
     - toggles through two-flop synchronizers; fields loaded only with a
       request toggle made with every earlier request and cancel answered,
       held until both answers return. The two answers can change at one
       ``clk`` edge and arrive one ``spi_sclk`` edge apart. The SPI target
       needs both before the next request toggle and takes a cancel from its
       own flag, never from one answer alone
   * - ``spi_cs_n`` to the SPI resets
     - reset-hold flop on the falling edge of ``spi_cs_n``, which falls at
       least 50 ns before the first rising edge of ``spi_sclk``
   * - ``spi_cs_n``, the reset hold and the scan enable to the SPI bit
       counter, in test mode
     - asynchronous clear of the counter; ``spi_cs_n`` changes, and the reset
       hold clears, within 10 ns after a falling edge of ``clk``
   * - ``rst_n``, CONTROL.FE_RESET_x
     - asynchronous assertion, release through ``blm_reset_sync``

Every crossing and ``rst_n`` is bounded to one core period in the
constraints, with no hold requirement between unrelated clocks.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - all four at their periods
   * - ``bist``
     - 0
     - 0
     - all four; memory BIST runs on ``clk``
   * - ``scan``
     - 1
     - shift or capture
     - ``clk`` at 20 MHz replaces every clock root

In test mode every clock root is switched to ``clk`` by a ``blm_clock_mux`` (a
kept ``sg13g2_mux2_2``), the reset synchronizers are bypassed so that
``rst_n`` acts directly, FE_RESET is blocked, and the clock gates
(``sg13g2_slgcp_1``) are opened by ``scan_en``. The pads have no pull
resistors, so ``scan_en`` is ANDed with ``test_mode`` in a kept
``sg13g2_and2_1`` before it reaches any flop or clock gate, and each
``scan_out`` is the tail of its chain ANDed with ``test_mode``. The
falling-edge capture registers take the inverted clock, so in test mode they
run on the falling edge of ``clk``. The FIFO overflow clear of the permits is
blocked in test mode. The SPI target takes frames in test mode only while
``spi_cs_n`` is low (SPI and register file), and ``spi_cs_n`` then changes
within 10 ns after a falling edge of ``clk``, as it changes after a falling
edge of ``spi_sclk`` in operation. The ``scan`` constraints give it that input
delay, and the reset hold's clock that waveform.

Clock gates
-----------

Every clock gate is a ``blm_clock_gate``, a kept ``sg13g2_slgcp_1``, whose
test input takes the test enable (``scan_en`` and ``test_mode``). A gate
stands in place of the hold multiplexer of the registers behind it. Its
enable is their load condition, or a narrower condition under which they never
need a new value. A narrower enable is either proved at its unit's ports
from reset (Verification) or carries an immediate assertion in the RTL, on the
ungated clock, that the registers hold their next value whenever the gate is
closed. Release 1.1 had 172 gates, among them those of the threshold
cache, the cascade's staged bounds and remainders, the short-window delay
lines and the window sums. Release 2.0 adds 100, for 272 in all.

The units of the core take ``gate_open``, the test enable or the core reset,
at the test input of their gates, so every gate is open while the core is in
reset and a gated register takes its reset value at a clock edge.
``gate_open`` belongs to the core clock's domain and must not reach a gate on
a forwarded clock. Each FIFO therefore takes the test enable itself and opens
each of its gates while the reset of the registers behind it is asserted
(``wr_rst_n``, ``rd_rst_n`` or ``count_rst_n`` low).

Where a gate has replaced a hold multiplexer, the clock edge that meets the
release of such a reset is a load edge: a register behind a gate that is still
open from the reset takes its D input there, and a counter steps. Every
release comes from a synchronizer one edge earlier, so static timing's removal
and recovery checks keep it off the edge, in operation and, from ``rst_n``, in
test mode (design review G7 and G8).

.. list-table:: Clock gates added in release 2.0
   :header-rows: 1

   * - Unit
     - Gates
     - Registers
     - Enable
   * - ``blm_async_fifo`` (x2)
     - 16 + 2
     - each storage word of 37 bits, written once in sixteen cycles of the
       forwarded clock; read pointer; popped-word count
     - the write of that word; ``pop``; ``pop`` in run
   * - ``blm_lane`` (x2)
     - 3 + 2
     - channel memory read data, one register a channel (``spare_q``);
       cascade memory read data (``casc_q``); diagnostic read data
       (``rdata_q``)
     - the spare-phase read of that channel; the cascade read; a request
       served at once, an answer, or a clear pass with an access pending
   * - ``blm_mbist``, ``blm_mbist_stage`` (x4)
     - 1 + 4
     - state, wait count, element, address and command; each stage's
       address
     - BIST running or started; the stage's command enable (asserted)
   * - ``blm_regfile``
     - 8
     - STATUS; TRIP, one gate a channel; high word of the cycle counter
     - a write or a new event (asserted, since the bits are set-only);
       the carry of the low word
   * - ``blm_slot_timer``
     - 3
     - turn position; slot counter; clear pass
     - run start or pop; counter load or pop; clear abort, start or running
   * - ``blm_threshold`` (x2)
     - 3
     - reload data word; reload state; fill and load counters
     - a fill or a read; ENERGY load or reload running; reload, fill or load
       running (asserted)
   * - ``blm_long_window`` (x2)
     - 3
     - oldest charge, one register a channel
     - the capture of that channel
   * - ``blm_cascade`` (x2)
     - 8
     - word, reached and limit registers that the items of stages 2 and 3
       load; pop, block, late and end state; write-back count; engine state
     - the item's valid bit; clear or the event that changes the state; the
       write-back; clear, an abort, a slot start or an issue
   * - ``blm_range_merge`` (x2)
     - 1 + 3
     - popped word and first-word flag; previous residue, one register a
       channel
     - ``pop``; clear, or the channel's delayed pop
   * - ``blm_compare`` (x2)
     - 1
     - held cascaded-window states
     - clear, a re-comparison write, or a comparison at a block end

Registers without a clean enable are left ungated: the capture registers load
at every edge, the window sums already sit behind their update gate, the
compare unit's hit registers load in every cycle under traffic, and groups of
fewer than 8 flops are not worth a gate. The cascade engine's state is the one
smaller group with a gate (7 flops, opened in every slot), and its saving is
small.

Idle logic is also isolated. An idle cascade item holds its channel select at
0 (``channel_2``, ``channel_3`` and ``channel_4`` are the channel and the
item's valid bit), so the limit and data multiplexers, the 32- and 48-bit
adders and the comparator behind them keep their inputs. The compare unit's
nine level comparisons take their bound and sum only while a level ends
(``level_end``). Their results are used only in those cycles.

Scan chains
-----------

Every flop whose clock comes from the ``clk`` pad or from a test clock mux is
replaced by its scan twin after the floorplan, 9,979 flops in all. The SPI
reset-hold flop, clocked by ``spi_cs_n``, stays out of the chains. The chains
are stitched by location after a first global placement. The flops of one
clock domain (one root and one edge, six domains in all) stay together. The
largest, the rising edge of ``clk``, is split between the chains at its median
x, and the others go whole to the shorter chain. Each segment runs as a
serpentine of 50 um columns, and the segments of a chain run west to east by
their centre, with the falling-edge segments first.

A falling-edge flop launches half a cycle before the next rising edge, so the
step from a falling-edge segment to a rising-edge one needs no lockup latch
and keeps one shift cycle per flop. Between two segments of the same edge a
lockup latch (``sg13g2_dllrq_1``), open while the launching flop's clock is
low, holds the data for half a cycle. No chain ends on the first stage of a
synchronizer.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Segments
     - Lockup latches
   * - 0
     - 5,021
     - 3
     - 2
   * - 1
     - 4,964
     - 4
     - 2

The chains are longer than the 4,000 flops first planned, because the netlist
holds more registers than the 6,000 to 7,500 first estimated. One load takes
250 us at 20 MHz. The two scan pads fix the chain count.

Pads
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pads, in order from the south or west end (east: from the north end)
   * - west (20)
     - ``fe_a_data[0..8]``, ``fe_a_frame``, ``fe_a_clk``, ``fe_a_data[9..17]``
   * - south (20)
     - ``fe_b_data[0..8]``, ``fe_b_frame``, ``fe_b_clk``, ``fe_b_data[9..17]``
   * - north (15)
     - ``test_mode``, ``scan_en``, ``scan_in[0]``, ``scan_in[1]``, IOVSS,
       VDD, VSS, ``rst_n``, ``spi_cs_n``, ``spi_sclk``, ``spi_mosi``,
       ``spi_miso``, VDD, VSS, ``clk``
   * - east (14)
     - VDD, VSS, ``permit_a``, ``permit_b``, ``irq``, VDD, VSS, IOVDD,
       IOVSS, IOVDD, ``scan_out[0]``, ``scan_out[1]``, VDD, VSS

That is 55 signal pads, 5 VDD, 5 VSS and 4 I/O supply pads, 69 in all. The pad
wrappers are named ``u_pad_<edge><position>_<signal>`` in this order, which
the floorplan reads.

Size
----

The requirements planned about 32,000 placed cells. The short window's depth is
8 (``SHORT_DEPTH`` in the RTL package), the low end of the accepted 8 to 16,
because the first synthesis at 12 gave 43,067 cells. The sign-off counts the
netlist without the 14 supply pads and the memories. The three tables below
are written by ``make census`` from the final DEF and the synthesized netlist
of release 2.3 (run record Release 2.3).

Every instance of the final database falls in exactly one class, which the
census finds from the name that the flow gives it. Synthesized cells keep
their netlist names. The tree builder names its buffers ``clkbuf_*``, the
clock tree stage its trunk ``clock_trunk_*``, ``clock_tap_*`` and the
quadrant balance cells ``clock_balance_*``, and the
memory clock chains ``sram_clock_*``. Repair names hold buffers ``hold*``,
its other buffers ``rebuffer*``, ``load_slew*``, ``max_cap*`` and
``fanout*``, and the gates that it maps anew ``remap*``. Spare groups are
``spare_*``. Placement gives every input that is tied to a constant a tie cell
of its own beside it, most of them at memory pins. The kit has no well-tap or
end-cap cells, so that class is empty.

.. list-table:: Final database
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
   * - synthesized gates
     - 21,755
     - 205,484
   * - flops with scan
     - 9,986
     - 634,449
   * - flops without scan
     - 1
     - 49
   * - scan lockup latches
     - 4
     - 116
   * - clock gates
     - 272
     - 8,390
   * - clock trunk
     - 20
     - 907
   * - clock tree buffers
     - 2,724
     - 61,702
   * - memory clock buffers
     - 98
     - 1,422
   * - hold buffers
     - 1,822
     - 19,485
   * - repair buffers
     - 7,911
     - 62,635
   * - remapped gates
     - 1,124
     - 10,476
   * - spare cells
     - 1,584
     - 19,596
   * - tie cells
     - 927
     - 6,728
   * - antenna diodes
     - 16
     - 87
   * - tap and end cells
     - 0
     - 0
   * - **placed standard cells**
     - **48,244**
     - **1,031,526**
   * - pad cells
     - 69
     - 993,600
   * - bond pads
     - 69
     - 338,100
   * - pad ring fillers and corners
     - 184
     - 635,040
   * - memories
     - 10
     - 971,057
   * - decap
     - 68,115
     - 823,159
   * - fill
     - 55,038
     - 548,776

.. list-table:: From the netlist to the final database
   :header-rows: 1

   * - Step
     - Cells
     - Area (um2)
   * - synthesized standard cells
     - 34,170
     - 720,135
   * - flops replaced by their scan twins
     - 0
     - +145,206
   * - gates resized by repair
     - 0
     - +1,070
   * - removed by repair (758 buffers, 547 inverters, 849 gates)
     - -2,154
     - -18,026
   * - scan lockup latches added
     - +4
     - +116
   * - clock trunk added
     - +20
     - +907
   * - clock tree buffers added
     - +2,724
     - +61,702
   * - memory clock buffers added
     - +98
     - +1,422
   * - hold buffers added
     - +1,822
     - +19,485
   * - repair buffers added
     - +7,911
     - +62,635
   * - remapped gates added
     - +1,124
     - +10,476
   * - spare cells added
     - +1,584
     - +19,596
   * - tie cells added
     - +925
     - +6,713
   * - antenna diodes added
     - +16
     - +87
   * - **placed standard cells**
     - **48,244**
     - **1,031,526**

A gate that synthesis left without a name is counted with the unit of the
nearest named register or net that it feeds, and a gate that feeds only pads
or memories with the nearest unit that feeds it.

.. list-table:: Synthesized netlist by unit
   :header-rows: 1

   * - Unit (both lanes where there are two)
     - Cells
     - Flops
     - Other cells
     - Area (um2)
   * - range merge
     - 4,155
     - 350
     - 3,805
     - 53,672
   * - short window
     - 2,646
     - 1,104
     - 1,542
     - 68,902
   * - long window
     - 2,253
     - 326
     - 1,927
     - 34,670
   * - cascade
     - 9,614
     - 2,496
     - 7,118
     - 188,805
   * - threshold
     - 3,144
     - 2,492
     - 652
     - 129,581
   * - compare
     - 4,770
     - 90
     - 4,680
     - 48,089
   * - lane ports and diagnostic reads
     - 1,443
     - 348
     - 1,095
     - 27,457
   * - capture
     - 79
     - 76
     - 3
     - 3,741
   * - FIFOs
     - 1,722
     - 1,340
     - 382
     - 70,099
   * - slot timer
     - 487
     - 84
     - 403
     - 7,795
   * - register file
     - 2,259
     - 642
     - 1,617
     - 46,801
   * - SPI
     - 336
     - 95
     - 241
     - 6,739
   * - memory BIST
     - 1,133
     - 500
     - 633
     - 30,749
   * - permit
     - 102
     - 34
     - 68
     - 2,310
   * - resets, test clock muxes and gates
     - 27
     - 10
     - 17
     - 728
   * - **standard cells**
     - **34,170**
     - **9,987**
     - **24,183**
     - **720,135**
   * - memories
     - 10
     -
     -
     - 971,057
   * - pads
     - 69
     -
     -
     - 993,600

The plan set no count by unit. It gave the registers by clock, 6,000 to 7,500
on ``clk`` with the cascade staging deciding, about 340 on each forwarded clock
and 110 on ``spi_sclk``, and it allowed 15 to 20 % of the synthesized area for
scan, the trees, hold buffers, repair and spares. Release 1.1's netlist held
39,318 standard cells, 7,318 more than the whole placed plan, and layout added
12,569. Of its 9,972 flops, ``clk`` drove 8,577 and each forwarded clock 657
or 656. The clock gates of release 2.0 take the place of hold multiplexers and
add no register. The excess is made up as follows.

- Cascade staging. To compare every level at its block end in the pipeline of
  the 256-slot window, each lane holds 27 staged bounds of 29 bits and a
  remainder of 48 bits for each channel, 1,854 flops in both lanes. The
  cascade is the largest unit.
- Threshold cache. 36 thresholds of 32 bits a lane are 2,304 flops, loaded
  through clock gates.
- FIFOs. Alignment needs 16 words (see Alignment and FIFO depth), so each FIFO
  holds 592 storage flops instead of 296, and its read multiplexer doubles.
- Scan. Every flop but the SPI reset-hold flop is replaced by its scan twin,
  which adds no cell but 0.145 mm2, 19 % of release 1.1's synthesized area,
  and four lockup latches.
- Clock tree. In release 1.1 the trunk, the trees below the taps and the
  memory clock chains added 2,226 buffers and 0.085 mm2 (11 %). At the clock
  tree stage on release 1.1's placement, trees built without
  ``sg13g2_buf_16`` (Clock tree) took 49,762 um2 against 80,362 um2 (run
  record Release 2.0).
- Repair and spares. In release 1.1 repair removed 2,315 synthesized buffers
  and gates and added 7,790 buffers, 1,166 remapped gates and 1,123 hold
  buffers, 0.064 mm2 (8 %) in all, the spare groups 1,639 cells (3 %) and the
  tie cells 924 (1 %).

In release 1.1 the cells grew by 32 % and their area by 42 % from the netlist
to the final database, of which scan took 19 points and the rest 23, against
the 15 to 20 % planned for all of it. The outline was sized for these figures
at RTL freeze and shrunk for release 2.0 (see Floorplan). No cell was added or
removed to meet the planned count.

Floorplan
---------

The RTL was frozen for release 1.0, and the outline was then fixed from the
run to the final database: a core of 1,986.72 x 1,988.28 um in a die of 2,749
um square, which that database filled to 52.05 % (standard cells other than
fill and decap, plus the macros, over the core). The floorplan stage stops
when a netlist's estimate leaves 52 % by more than one point. The estimate is

``(1.19 * (cells + scan) + macros) / core``

where ``cells`` is the standard-cell area of the synthesized netlist and
``scan`` the growth of every flop to its scan twin. The factor 1.19 stands for
the clock, reset and scan-enable trees at the kit's fanout limit of 8, hold
buffers, repair and spares, as measured from the synthesized to the routed
design. An RTL change needs a reason from a report, a review or a failing
test.

Release 2.0's clock gates and smaller clock tree took the final standard
cells from 1.085 to 1.026 mm2, 50.55 % of release 1.1's core (run record
Release 2.0). The core therefore shrinks in both directions by the same
share, the square root of 50.55 / 52, and is rounded to whole sites and rows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 2.0
   * - final standard cells
     - 1.085 mm2
     - 1.026 mm2
   * - macros
     - 0.971 mm2
     - 0.971 mm2
   * - core, on the 0.48 um site and 3.78 um row
     - 1,986.72 x 1,988.28 um
     - 1,958.88 x 1,961.82 um (4,081 sites, 519 rows)
   * - die
     - 2,749 um square
     - 2,722 um square, 7,409,284 um2
   * - utilization on the final database
     - 52.05 %
     - 51.96 %

The die area stays within the specification's ceiling of 7,557,001.5 um2,
and release 2.0's die of 2,722 um square is the sign-off's goal. Each side of
the die adds 70 um of seal ring, 70 um of bond pad, 180 um of pad cell and
60 um for the core ring and pad routing, 380 um in all, and the die side is the
longer core side plus 760 um, rounded up to a whole micron. The first
floorplan assumed 0.8 mm2 of final cells and a core of 1.85 mm. The netlist
came out larger, and the outline grew with it. Each edge has a pad row of
2,082 um between the corner cells (2,109 um in release 1.1). Its pads are
spread evenly in the order above, with gaps of 22 um (west and south), 55 um
(north) and 64 um (east), filled with I/O filler cells, so that no two pads
abut. Every pad keeps its edge and its place in the order. A 70 um bond pad
sits outside every pad cell.

.. list-table::
   :header-rows: 1

   * - Quadrant
     - Macros
   * - north-west (lane A)
     - ``u_hist[0]`` and ``u_hist[1]`` on the north edge (R0, pins down),
       ``u_hist[2]`` below ``u_hist[1]`` (MX, pins up) across a 300 um channel
   * - south-east (lane B)
     - ``u_hist[5]`` on the south edge (MX, pins up), ``u_hist[3]`` and
       ``u_hist[4]`` above it (R0, pins down) across a 300 um channel
   * - south-west
     - ``u_casc[1]`` in the corner (MX) and ``u_casc[0]`` above it (R0),
       facing each other across a 300 um channel
   * - north-east
     - ``u_thr[0]`` in the corner (R0) and ``u_thr[1]`` below it (MX),
       facing each other across a 250 um channel, beside the clock entry

The standard cells are placed at a density of 0.60 with no regions. Capture
and FIFO of each group settle by their pads, the lane and cascade logic
gathers between the macro groups toward the centre, and the macro channels
stay nearly empty.

All pins of the three macro types lie on one edge, so R0 faces south and MX
north, and every pin edge faces the logic that it serves. Macros sharing an
edge stand 60 um apart. Macros stay in R0 or MX, so that their Metal4 supply
pins stay vertical and horizontal Metal5 straps cross them. Rows are cut 40 um
around every macro. A gap between macros, or between a macro and the core edge,
that is wider than the halos and narrower than 200 um gets a soft blockage, so
that only buffers land there. The current core has no such gap.

The two permit registers are to be placed at least 50 um apart, so that one
defect cannot reach both. Placement keeps the gates in front of them
(about 50 a permit) as synthesized. On the final database the two registers
stand 56.7 um apart, with no gate in both cones (``check-permits``).

Clock tree
----------

The clock enters at the north-east corner. A placed trunk of
``sg13g2_buf_16`` buffers, at most 600 um apart, runs from the pad to the core
centre and on to four taps, one at the centre of the sinks of each quadrant.
Every branch has the same number of buffers, 13 in the whole trunk, and the
trunk nets take a rule of double width and double spacing on Metal4 and
Metal5. Below the taps the tree builder makes the trees, with at most 8 sinks
a leaf and a slew target of 180 ps. The trees behind the clock gates and test
muxes are built first, so that the gates hang high in their tap tree.

The trunk brings the four taps in at one time, but the quadrants' trees
differ in depth and wire: with the smaller cells below, the median register of
the south-east quadrant came 0.41 ns after the south-west's, and the skew from
the pad reached 0.62 ns. Each earlier quadrant's tree therefore hangs behind
a chain of trunk buffers at its tap (``clock_balance_*``), one for each stage
by which its median register is early, until every median lies within 0.05 ns
of the latest; the final database has ten such cells. The memory clock chains
start at the taps, ahead of them.

The tree builder sizes its cells by load from the whole library, whatever its
buffer list holds. With ``sg13g2_buf_16`` free it drove four leaves in five
with it (1,297 of 1,576 leaf drivers on release 1.1's placement), so that cell
is barred while the trees are built and free again for the repairs after.
The trees take ``sg13g2_buf_2``, ``sg13g2_buf_4`` and ``sg13g2_buf_8``, the
root buffer of each tree is ``sg13g2_buf_8``, and clusters are driven by
``sg13g2_buf_4`` where it serves. A tree of ``sg13g2_buf_4`` alone gave a
skew of 0.62 ns at the clock tree stage, and larger clusters (100 um) gave more
buffers, not fewer, so neither was taken.

The memory clock pins are taken off the tree and driven through short chains
of ``sg13g2_buf_4``, sized to arrive 0.15 ns before the median register,
which helps the memory read paths. On release 1.1's placement the chains of
``sg13g2_buf_8`` held 106 buffers, and those of ``sg13g2_buf_4`` hold 74 with
the same lead. With placement parasitics on release 1.1's placement, the
built tree gave a skew of 0.37 ns at the slow corner (run record Release 2.0).
These are estimates before routing. On the final database, with the
parasitics extracted for the hand-off views at each corner, the project's
clock script (``check-clock``), which counts from the clock pad's core pin,
measures on release 2.3 an insertion of 2.85 ns and a skew of 0.37 ns at the
slow corner, and 1.22 ns and 0.15 ns at the fast one for the registers and
memory clock pins of ``clk`` (run record Release 2.3). Release 1.1 read an insertion of 2.55 ns and a skew of 0.44 ns at the
slow corner, and 1.11 ns and 0.19 ns at the fast one.

Power grid
----------

Core supply enters only through the five VDD and five VSS pads on the north and
east edges. The core ring has 15 um lines on TopMetal2 (east to west) and
TopMetal1 (north to south), 5 um apart and 8 um off the core, VSS inside. Each
supply pad feeds the ring through one strap, and no other pad touches it.
TopMetal1 straps of 6.0 um run north to south and TopMetal2 straps of 4.5 um
east to west over the whole core, each net at a pitch of 50 um with the two
nets 25 um apart. Via stacks join them to the 0.44 um Metal1 rails, limited to
two cut columns, so a stack blocks about 1.5 um of Metal2 to Metal5 where it
stands. Over every macro, 3.0 um Metal5 straps at a pitch of 30 um cross the
macro's Metal4 supply pins and join the TopMetal1 straps.

The straps are sized from the IR budget. The limit is 2 % at 1.25 times the
peak workload's power, which is 1.6 %, or 19.2 mV, at that power, since static
drop scales with current. The design value is 150 mW of core power, 125 mA at
1.2 V, from a vectorless estimate of the placed design at the typical corner
(activity 0.2, no clock tree, memories included). Spread over their pitch, the
straps give each net a sheet of 0.021 x 50 / 6.0 = 0.175 ohm/sq north to south
and 0.0145 x 50 / 4.5 = 0.161 ohm/sq east to west. A mesh model of this grid
with the ring, the five pads of each rail as fixed points and the memory
currents on their areas gives 7.0 mV on VDD and 7.2 mV on VSS, worst in the
south-west corner, farthest from the pads. The rails, via stacks and memory
grid add about 0.4 mV, so the estimate is 7.5 mV, 39 % of the budget. Straps of
2.2 um at 75.6 um with a 10 um ring would give 19.5 mV. These figures are
estimates.

Heaviest draw
~~~~~~~~~~~~~

The requirements (Physical) name the heaviest draw: a sustained loss on all
channels in the top range while an energy step reloads the threshold cache and
the longest window rolls over. The testbench's ``workload`` run makes it. Every
channel counts 15 in every slot, and the slot counter is preset so that stream
word 2600 ends a block of all nine cascade levels. The energy write (ENERGY
from 6 to 7) starts 180 slots before that word, so that its 48th SCLK edge and
the crossing into the core clock start the 18-cycle cache reload inside the
write-back of the nine levels. The reload ends inside the staging pass that
follows the write-back, and since the thresholds changed under that pass, the
cascade runs a second staging pass at once. The run prints ``power_from_ns``
and ``power_to_ns`` when the stream sends words 2400 and 2800, and the
sign-off's ``[power]`` takes its window from those two figures, so the window
moves with the workload. ``make workload-events`` runs the workload on the RTL
with a wrapper that prints these events from inside the design, and fails
unless, in each lane, the reload overlaps both the write-back and its staging
pass and the window holds them all. Both lanes give the same times.

.. list-table:: Events of the heaviest draw in the workload run (both lanes)
   :header-rows: 1

   * - Event
     - Slot
     - Time (us)
   * - power window opens (``power_from_ns``)
     - stream word 2400 sent
     - 955.199
   * - energy write, SPI frame starts
     - stream word 2420 sent
     - 955.698
   * - level-9 block end pops from the FIFOs
     - stream word 2600, slot count 16,777,215
     - 960.269
   * - write-back of its nine levels
     - the following 9 slots
     - 960.336 to 960.577
   * - ENERGY reaches the core clock, cache reload of 18 words
     - cycle 19 of the write-back to cycle 9 of the staging pass
     - 960.494 to 960.660
   * - staging pass after the write-back
     - 9 slots
     - 960.585 to 960.835
   * - staging pass after the reload
     - 9 slots
     - 960.810 to 961.059
   * - power window closes (``power_to_ns``)
     - stream word 2800 sent
     - 965.178

The sign-off window is 10 us long, 1,200 core cycles. A static analysis
solves the grid once, for the current of each cell averaged over the window,
and stands for a draw that has lasted long against the supply network's own
response. The on-chip decoupling smooths the current over a few cycles, and
after that the average comes through the pads. The window holds the energy write
from its frame on, the 0.8 us of the coincidence and 4 us of the stream after
it, so a shift of the events by a few slots leaves them inside. Its length is
that of the slices from which the window of release 1.0 was taken, so the
figures compare. The coincidence itself lasts 0.8 us, about 95 cycles, and
drew about 17 mW more than the stream in release 1.1, 11 nC over its length.
To hold that within the static drop the core would need microfarads of
decoupling, far more than a core of 4 mm2 holds, so the burst's current also
comes through the pads, and its drop is close to the static drop of its own
slice. The sign-off therefore also runs power and IR drop over the highest
1 us slice of the window (``make power-peak``), and the supply is planned from
that slice.

The power analysis takes a memory's access power from the state of its pins
over the time analysed. Over the window it counts the threshold and cascade
memories, which only the coincidence wakes, at about 0.1 mW, against about
14 mW in their own 1 us slice, so a change to the memories' clocks moves the
window's figure and leaves the slice as it was. Release 2.0's goal is the
window's figure, at most 53.3 mW, 10 % below release 1.1's 59.21 mW, on the
final database and on the permit-force ECO's. The highest 1 us slice is
reported beside it with its own change, and it must not rise above release
1.1's 75.86 mW.

.. list-table:: Sign-off power and static IR drop at the heaviest draw
   :header-rows: 1

   * - Figure
     - Release 1.1 (run record Release 1.1)
     - Release 2.0 (run record Release 2.0)
     - Release 2.1 (run record Release 2.1)
     - Release 2.2 (run record Release 2.2)
     - Release 2.3 (run record Release 2.3)
   * - power over the 10 us window
     - 59.21 mW
     - 39.91 mW
     - 39.93 mW
     - 40.55 mW
     - 39.82 mW
   * - static IR drop over the window, pads as the only sources
     - 0.363 % (4.4 mV)
     - 0.287 % (3.4 mV)
     - 0.287 % (3.4 mV)
     - 0.318 % (3.8 mV)
     - 0.295 % (3.5 mV)
   * - power over the highest 1 us slice
     - 75.86 mW (960.2 to 961.2 us)
     - 61.83 mW (960.2 to 961.2 us)
     - 62.11 mW (960.2 to 961.2 us)
     - 62.57 mW (960.2 to 961.2 us)
     - 61.68 mW (960.2 to 961.2 us)
   * - static IR drop over that slice
     - 0.441 % (5.3 mV)
     - 0.383 % (4.6 mV)
     - 0.386 % (4.6 mV)
     - 0.414 % (5.0 mV)
     - 0.403 % (4.8 mV)

At 1.25 times release 1.1's highest slice, 94 mW, the drop scaled to 0.55 %
against the limit of 2 % (Power grid), and the design used 63 % of the grid's
design value of 150 mW. The highest slices of releases 2.0 to 2.3 are lower,
so that margin grows: at 1.25 times release 2.3's 61.68 mW the drop scales to
0.50 %.

The savings were judged before routing with ``make power-estimate``, which
runs the workload on the netlist of the clock tree stage with placement
parasitics at the typical corner (``ESTIMATE_DB`` names another stage's
database). The figures below are such estimates over the power window, each
on release 1.1's core and placement, one change after another. On release
1.1 the estimate read 58.97 mW, where its routed database gave 58.89 mW in the
power report and 59.21 mW at sign-off.

.. list-table:: Estimates at the clock tree stage over the power window (run record Release 2.0)
   :header-rows: 1

   * - Change
     - Estimate (mW)
   * - release 1.1: its RTL, flow and core
     - 58.97
   * - trees built without ``sg13g2_buf_16``
     - 57.55
   * - memory clock chains of ``sg13g2_buf_4``
     - 56.90
   * - release 2.0's clock gates and operand isolation
     - 39.24

.. list-table:: Estimates by class, release 1.1 and release 2.0 (run record Release 2.0)
   :header-rows: 1

   * - Class
     - Release 1.1 (mW)
     - Release 2.0 (mW)
   * - flops
     - 20.04
     - 10.52
   * - synthesized gates
     - 8.07
     - 3.85
   * - clock tree buffers
     - 10.51
     - 6.65
   * - repair buffers
     - 3.98
     - 2.35
   * - memory clock buffers
     - 1.22
     - 0.55
   * - clock gates
     - 0.39
     - 0.64
   * - memories
     - 12.53
     - 12.53

The memories draw the same, since they are accessed in the same cycles. Of the
units the cascade falls most, from 9.18 to 2.54 mW. The spare flops stay on
the core clock, so that a metal-only ECO can use them without adding a sink to
the tree, and their power is not part of the saving. The saving of each change
on the final database is given in the run record Release 2.0.

``make power-report`` repeats the power analysis at the typical corner with
the sign-off's parasitics and the activity of the same run on the final
netlist, in 10 us slices over the whole run and 1 us slices over the window.
On release 2.0's final database it gives the groups below.

.. list-table:: Power in the sign-off window, 955.2 to 965.2 us (mW)
   :header-rows: 1

   * - Group
     - Internal
     - Switching
     - Leakage
     - Total
     - Share (%)
   * - registers
     - 10.78
     - 0.58
     - 0.01
     - 11.36
     - 28.8
   * - combinational logic
     - 1.76
     - 4.61
     - 0.00
     - 6.38
     - 16.2
   * - clock network
     - 5.22
     - 3.82
     - 0.05
     - 9.10
     - 23.0
   * - memories
     - 12.52
     - 0.00
     - 0.00
     - 12.53
     - 31.7
   * - pads
     - 0.05
     - 0.08
     - 0.00
     - 0.13
     - 0.3
   * - **total**
     - **30.33**
     - **9.09**
     - **0.07**
     - **39.49**
     - **100.0**


The slices are analysed apart, so ten 1 us slices do not average to the
window. On release 1.1 the report gave 58.9 mW over the window and 75.2 mW in
the highest 1 us slice, where the memories rose from 11.9 to 26.1 mW as the
threshold memories read 18 words and the cascade memories served the
write-back and both staging passes, and its ten 1 us slices gave 60.0 mW.

.. list-table:: Release 1.1's workload power in the sign-off window, 955.2 to 965.2 us (power report)
   :header-rows: 1

   * - Group
     - Window (mW)
     - Highest 1 us slice (mW)
   * - registers
     - 21.0
     - 22.7
   * - combinational logic
     - 12.5
     - 13.0
   * - clock network
     - 12.7
     - 13.2
   * - memories
     - 12.5
     - 26.1
   * - pads
     - 0.1
     - 0.1
   * - **total**
     - **58.9**
     - **75.2**

In release 1.1 the clock network, the tree with its trunk and memory clock
chains and the 172 clock gates, drew 12.7 mW in the window. The six channel
memories, accessed in every cycle, draw 2.1 mW each. Of the logic the cascade
drew most (9.6 mW), then the range merge (4.1 mW), the comparison (4.0 mW) and
the short window (3.8 mW). The spare groups drew 0.9 mW through their clocked
flops. In slices of the whole run release 1.1 drew 23 to 26 mW while the chip
was configured over SPI with the lanes stopped (three slices of 310 us), and
54.6 to 59.6 mW in 10 us slices while the lanes ran. The average over the
whole run, 26.5 mW, was the figure of the first full sign-off, whose
configuration set no window.

The TopMetal2 straps stay below 5 um, so the kit's rule TM2.bR, 5 um between
TopMetal2 lines wider than 5 um that run side by side for over 50 um, applies
only to the 15 um ring lines. They keep 5 um apart, and the ring feeds keep
5 um from every other TopMetal2 shape.

Spares and decap
----------------

Spare-cell groups stand on a 160 um grid, so that every standard cell lies
within 200 um of one with 40 um to spare for legalization. A grid point over a
macro or halo moves its group to the nearest row, and a cell still out of reach
gets a group of its own. Each group holds a ``sg13g2_dfrbp_1`` on the core
clock, a NAND2, a NOR2, a MUX2, two inverters, two buffers and three tie
cells, with all inputs tied. The final placement of release 2.3 has 144
groups, and the permit force uses cells of three of them. The farthest
standard cell lies 179.4 um from a group that is left whole. Before detailed routing, decap
cells fill 60 % of the free row area, and the stage fails below 50 %. Filler
cells take the rest. ``make views`` writes the spare-cell map with the other
hand-off views.

Metal-only ECO
--------------

Release 2.3's final database is made by the layout stages from the RTL of
record and is frozen at release. The permit force is the one metal-only ECO on
it. The ECO is a script that reconnects spare cells, adds, removes, moves and
resizes no cell, routes only the touched nets again and makes its GDS by the
same merge, seal ring and fill. A project script compares every base layer of
the ECO's GDS with the frozen database's by XOR. The ECO's sign-off
configuration has the same limits and the same power goal, a frozen table
against release 2.3's database that keeps ports, pins, outline, placement,
clock tree and every layer below Metal1, and goals of no cell added, removed,
moved or resized. The spare flops stay sinks of the core clock tree, so that
the ECO's new register adds no sink to a leaf that the frozen table keeps.

A spare is used once an ECO has connected it: its output drives a net, or an
input is driven by anything but a tie cell of its group. The spare-cell map
names the ECO that uses each cell, and the reach check counts only the groups
that the ECO left whole.

Release 1.1 was release 1.0's layout with the test-mode exit (SPI and register
file) made as a metal-only ECO from two spare cells, and the permit force on
top (run record Release 1.1). In release 2.0 the test-mode exit is part of the
RTL of record and is laid out with it, and the flow no longer rebuilds
release 1.0. Release 2.1 was a new layout of release 2.0's RTL with the SPI
request change (SPI and register file, design review S17 to S20), release
2.2 one of release 2.1's RTL with the cancel toggle (design review S21), and
release 2.3 is one of release 2.2's RTL with the SPI target's own cancel flag
(design review S22), each by the same flow, with the permit force made on it
by the same script. The flow no longer rebuilds releases 2.0 to 2.2, which
are rebuilt from their own commits.

Permit force
~~~~~~~~~~~~

The permit force adds CONTROL[2] (PERMIT_FORCE). While it is 1, both permit
registers are cleared at every edge and arming is refused. Once it is 0 again
the permits stay low until they are armed. The bit is write-only and reads 0,
since the spares cannot reach the register file's read multiplexer. The bit
was reserved before the ECO, so software that writes reserved bits of CONTROL
as 1 now removes both permits. The RTL and testbench change is a patch
(``eco/permit_force.patch``) that the build applies to a copy of the project.
The copy's own synthesis is the reference for the ECO's equivalence check, and
its testbench checks the bit at the end of the ``clear`` run.

The ECO script works on release 2.3's final database and moves no cell. It
takes the write strobe of CONTROL from the netlist, as the select that holds
CONTROL[1], or CONTROL[0] where synthesis built CONTROL[1] otherwise, and builds the new register from a spare flop, reset from the
nearest leaf of the register file's reset tree that has a load to spare under
the fanout limit of 8, with the group's multiplexer as the hold path. Each
permit register gets the multiplexer and a buffer of a group of its own, so
the two permits still share no gate. It leaves out every group with a used
cell.

The cells that the ECO uses, their groups and the distance of each permit's
group from its register are those of the spare-cell map of the ECO.

.. list-table:: Spare cells of the permit force on release 2.3 (distances between the centres of the register and of the group's multiplexer, Manhattan)
   :header-rows: 1

   * - Cell
     - Spare group
     - Use
   * - ``spare_6_7_flop`` (``sg13g2_dfrbp_1``)
     - ``spare_6_7``, nearest to CONTROL
     - CONTROL[2], written with CONTROL, reset by the register file's reset
   * - ``spare_6_7_mux`` (``sg13g2_mux2_1``)
     - ``spare_6_7``
     - the register's hold: the new value on CONTROL's write strobe
   * - ``spare_10_11_buf_1``, ``spare_10_11_mux``
     - ``spare_10_11``, 154 um from ``permit_a``'s register
     - CONTROL[2] to the select of the multiplexer that forces ``permit_a``'s
       next state low
   * - ``spare_9_10_buf_1``, ``spare_9_10_mux``
     - ``spare_9_10``, 274 um from ``permit_b``'s register
     - the same for ``permit_b``


The groups are named in the flow's settings (``spare_6_7`` for the register,
``spare_10_11`` and ``spare_9_10`` for the permits). ``permit_a`` takes its
nearest group; ``permit_b``'s nearest, ``spare_9_11`` of the east column, is
left whole, because it is the only group within reach of some cells along the
core's east edge: taking it would leave 36 cells beyond 200 um, the farthest at
268.3 um.

The ECO adds no flop to the scan chains. PERMIT_FORCE is a spare flop on
``clk`` outside the chains, and it is the one register on ``clk`` that scan
does not load.

Budgets at the slow corner
--------------------------

.. list-table::
   :header-rows: 1

   * - Path or figure
     - Budget
     - Derivation
   * - memory read into its register
     - 8.316 ns less 0.25 ns uncertainty
     - 6.38 ns access, 5 % derate, register at the pins, about 1 ns of slack
   * - double-data-rate capture
     - 7.475 ns setup window, 1.0 ns hold window
     - the pad's falling delay is about 0.55 ns longer than its rising
       delay, so hold on falling-edge capture is met by data delay
   * - ``spi_mosi``, ``spi_cs_n`` into the rising edge
     - 45 ns after the falling edge
     - 5 ns of path
   * - ``spi_miso``
     - 45 ns before the rising edge
     - launched from the rising edge that sampled the previous bit, 55 ns of
       path, of which the pad takes about 4.3 ns into 10 pF
   * - ``permit_*``, ``irq`` clock-to-pad
     - 12 ns at 10 pF
     - 0.3 ns pad, 3.5 ns insertion at most, 0.5 ns register, 1 ns wire,
       4.3 ns pad
   * - core clock insertion
     - 3.5 ns from the pad, skew 0.6 ns
     - about 3.2 mm to the south-west memories
   * - static IR drop
     - 1.6 % at the workload's power
     - see Power grid
   * - crossings and ``rst_n``
     - one core period
     - two-flop synchronizers, Gray pointers and held data

Verification
------------

The reference model (``model/blm_model.py``) implements the arithmetic of the
interface document, and a generator builds the test cases of the testbench
from it. The self-checking testbench ``blm_tb`` is written from the interface
document and reads only pins. The first six runs below play generated cases.
The others build their own streams (steady losses and block patterns whose
sums follow in closed form) and time their accesses against the pins.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - ``workload``
     - every channel in the top range, and an energy step whose cache reload
       falls in the write-back and staging of a level-9 block end (Heaviest
       draw); prints ``cycles_per_slot``, ``lost_slots`` and the power window
       ``power_from_ns`` and ``power_to_ns``
   * - ``windows``
     - every window level against the model, with level-1, 2, 3 and 9 block
       ends, masks and TRIP
   * - ``merge``
     - range merge corners, gains, offsets and clamps, the first word after
       run
   * - ``thresholds``
     - thresholds per energy, masks, each permit alone, re-arming and every
       refusal, stopped forwarded clocks, stuck frame strobes
   * - ``latency``
     - block-end latency at levels 1 and 9, comparison after an energy step
       and after a threshold write, an energy step just before a level-9 block
       end, and a re-comparison of one lane delayed behind the other's, with
       the clocks stopped so that each request executes at a chosen edge
   * - ``link``
     - every link error, a phase sweep with drift, group skews of 4 and 9
       slots, a frame inside a clear pass, a stopped core clock
   * - ``reset``
     - ``rst_n`` for 100 ns in mid-traffic at nine phases across one slot and
       with the core clock stopped, each followed by a write and a read as
       the first frames, realignment, the slot counter and STATUS; ``rst_n``
       under a steady loss, with the 256-slot and level-1 sums exact after
       the clear pass and back at 0 without a trip once the loss stops;
       FE_RESET_A, FE_RESET_B and both for one frame in run, with the
       permits removed, refused arming, POP_COUNT kept and a GROUP_RESET
       clear that meets its event; ``rst_n`` with both group resets held,
       inside SPI frames and with ``spi_cs_n`` high; permits, ``irq`` and
       ``spi_miso`` low while ``rst_n`` is low
   * - ``spi``
     - reset value and width of every register, read-only and unlisted
       addresses, STATUS and TRIP cleared bit by bit, ``irq``, frames cut
       after each of edges 1 to 47 and a frame of 52 edges, THR_ADDR stepping
       and wrap, cut THR_DATA reads, a THR_DATA read in a clear pass,
       MEM_DATA of charge, history, sum and staged words and of unused
       addresses, WINDOW_DATA and MEM_DATA reads timed across level-1 and
       level-9 write-backs
   * - ``bist``
     - BIST under a steady loss with both permits armed: the permits
       removed, a second START ignored, refused arming and memory accesses,
       BIST_DONE on ``irq`` after 5,163 cycles, memory words, thresholds and
       windows zero after BIST with the cache kept; ENERGY and SLOT_COUNT
       written during BIST; a START inside the clear pass after BIST; a
       stuck cell planted in each memory in turn, reported as that memory's
       failure alone; BIST results cleared by ``rst_n``
   * - ``clear``
     - twelve SLOT_COUNT writes in run at a turn of 16 slots, each 4 cycles
       later in the turn than the last, so that the end of the clear pass
       meets every position of the frames and of the lane pipeline; TRIP,
       link errors and ``irq`` stay low and the lanes return to run
   * - ``bounds``
     - the staged bound of each level 1 to 9, spread over all six channels,
       after a slot-counter preset that ends every level at one slot: a
       threshold equal to the new sum removes the permits at the block end
       itself, and all nine at the sum plus one leave them high
   * - ``test_mode``
     - ``rst_n`` with the clocks stopped and ``test_mode`` high, FIFO traffic
       on ``clk`` in test mode, a 100 ns ``rst_n`` with ``clk`` stopped and a
       register write shifted on ``clk`` with ``spi_cs_n`` low from the first
       edge after it, and the return to the functional clocks at three phases
       of group B, each without a link error; the lanes then align and run
       with equal popped-word counts. Then thirteen ways out of test mode,
       each followed by a THR_DATA access that must execute exactly once:
       ``spi_cs_n`` high and ``clk`` edges before the frame, with and without
       ``rst_n`` in test mode; a write shifted with ``clk`` stopped after
       ``rst_n``; ``spi_cs_n`` falling with ``test_mode``, and 1 ns before and
       after it with ``clk`` running; ``rst_n`` just before and just after the
       exit; a read as the first frame; a frame in test mode just before the
       exit; a frame split by ``spi_cs_n`` high with ``scan_en`` low and high;
       ``rst_n`` while ``spi_cs_n`` is low, in test mode and just before it.
       ``spi_cs_n`` may change in test mode only within 10 ns after a falling
       edge of ``clk`` or with ``clk`` stopped

Memory BIST is verified by planting defects. The testbench runs with its own
models of the three macro types (``tb/blm_sram_defect.sv``), which wrap the
kit's behavioural memory and can hold one cell stuck at 0 or 1. A plain read
of that word returns the stuck value, and a read that also writes the word
returns the written data, as the kit's model does. A BIST whose reads wrote the
value that they expect would therefore pass over the defect, while every run
without one passes either way. The run ``bist`` plants the cell in each of the
ten memories in turn, at a word and bit of its own, and REG_BIST must report
that memory's failure and no other. The testbench sets the defect through a
package that the models read, because it may not reach into the design. The
models find their memory by instance name, so the same runs pass unchanged on
the synthesized and the final netlist.

The project's own checks cover the scan shift through both chains, a
four-state reset simulation, memory BIST on the netlist, the two permit cones,
utilization, decap share, spare-cell reach, TopMetal2 spacing, clock insertion
and skew, the floorplan and scan targets, and the equivalence of the final
netlist with the RTL with ``test_mode`` free, since the sign-off's check holds
it at 0. The design review lists what each finding is covered by. The
testbench passes all twelve runs on the RTL of release 2.3, which cover 99.1 % of
its lines and 98.9 % of its branches (run record Release 2.3).

Clock gates
~~~~~~~~~~~

A sequential equivalence of the whole core with release 1.1's cannot finish,
since nothing is compared until a clear pass and a block end have passed. Each
gate is therefore checked at its own unit. ``make gate-equiv`` proves every
unit listed in ``tests/cases/gate_equiv_units.txt`` equal to release 1.1's at
its ports with the equivalence checker. Release 1.1's RTL is made in a copy by
``eco/release_1_1.patch``, which ``make release-1-1-patch`` writes from git
against commit 943b643, and the check fails where a patched file does not
have release 1.1's SHA-256. Every clock gate is taken as the enable of the
registers behind it, so the proof compares the next state of each register in
the cycles in which its gate is open. This matters beyond the new gates:
operand isolation changes what a gated register would load in a cycle in
which its gate is closed, release 1.1's gates of the staged bounds and
remainders included. The test enable is held at 0. The FIFO is proved with
its resets held inactive, since its gates are open while those resets are
asserted, and that term is covered by the four-state reset check and the
testbench. The threshold, the cascade and BIST are proved from a reset with
``rst_n`` low, because their narrower enables and the isolated operands hold
only in states that are reached from reset. A proof that the checker leaves
undecided within its budget of 600 s fails. As the bad case,
``tests/cases/equiv_narrow_enable.patch`` opens the capture gate of a BIST
stage only while a 1 is expected, and the BIST unit must be found to differ.
The BIST stage itself is not listed: its address gate is narrower than its old
load condition at the stage's ports, and its assertion is its evidence.

The checker left two units undecided, the compare unit at about 500 s (from
reset too) and the lane at 930 s from reset. ``make gate-equiv-open`` proves
them with an open tool instead: both sides of the RTL are read, every flop
behind a clock gate is moved to the gate's clock with the gate's enable, and
the pair is proved by induction of depth 1 with every output covered and no
point left unproven; a proof that runs out of its 2,400 s fails. The compare
unit leaves two internal nets that the isolation changes between block ends
out of the matching, with the reason in
``tests/cases/gate_equiv_open_units.txt``. The lane's proof takes release
2.0's sub-units on both sides, so it proves the lane's own gates (the memory
read registers and the compare unit's test enable) and the sub-units rest on
their own proofs. Three patches must leave points unproven: the compare's flag
gate without its write, a wrong isolation and the lane's diagnostic read gate
without its clear term.

``make gate-cosim`` runs release 2.0's FIFO and lane beside release 1.1's
under one stimulus and compares every output in every cycle: FIFO traffic,
overflow with dropped words, a pop on a full FIFO, the resets alone and
together, 3,000 random rounds; diagnostic reads of the lane in every phase,
a read in the cycle in which the engine takes the same memory, a cascade read
held by a write of the same word, reads pending when a clear pass starts and
455,000 cycles of random traffic with block ends up to level 9. No reset is
released at a clock edge, which the removal checks keep out. A lane whose
spare-read gate has lost the diagnostic access must mismatch.

The enables below are narrower than the old load condition and carry an
assertion in the RTL, which every testbench run evaluates. Each has a patch in
``tests/cases`` that breaks the gate's enable and names the bench run that
must catch it.

.. list-table::
   :header-rows: 1

   * - Gate
     - Assertion while the gate is closed
     - Patch
     - Run
   * - BIST sequence (``blm_mbist``)
     - the command registers keep their next value
     - ``gate_mbist_sequence_wrong.patch``
     - ``bist``
   * - BIST stage address (``blm_mbist_stage``)
     - the stage's address equals the command's
     - ``gate_bist_address_wrong.patch``
     - ``bist``
   * - TRIP (``blm_regfile``)
     - no bit is set or cleared
     - ``gate_trip_wrong.patch``
     - ``thresholds``
   * - STATUS (``blm_regfile``)
     - no bit is set or cleared
     - ``gate_status_wrong.patch``
     - ``link``
   * - threshold fill and load counters (``blm_threshold``)
     - the counters keep their next value
     - ``gate_threshold_word_wrong.patch``
     - ``thresholds``

``make gate-wrong-enable`` applies each patch to a copy of the RTL and runs
its run on the copy with the sign-off's plusargs and memory models. A patch
passes only when the run fails on a failed assertion that the simulator reports
in the copy's RTL and the same run passes on the RTL itself. A patch that does
not apply or changes no RTL file, a run that passes, runs out of time or fails
in any other way fails the check. ``lane_port_check_wrong.patch``, which moves
the lane's pop check to phase 1, is always run with them and must fire in the
``workload`` run. ``make gate-wrong-enable-selftest`` runs the check on three
patches on which it must fail: one weakens the pop check so that it never
fires, one breaks the build and one does not apply.

The threshold word gate's ``fill_valid`` term is covered by its other two
terms, so the word assertion cannot show its loss. It fires when
``load_valid`` or ``reload_q`` is dropped, in the ``thresholds`` and
``workload`` runs.

Mutant proofs
~~~~~~~~~~~~~

Three mutants of the sign-off's mutant check are believed to change no output,
and its own proof leaves them undecided within its fixed limits. ``make
mutant-proofs`` proves them with the equivalence checker. Each mutant is a
patch in ``tests/cases`` that makes exactly the change of the sign-off's table
in a copy of the RTL. The copy is synthesized and proved equal to its own RTL
first. It is then proved equal to the unchanged RTL at the ports of one unit,
from a reset with ``rst_n`` low for one ``clk`` edge and every other input
free, ``test_mode`` and ``scan_en`` included. Glitches on clocks and resets are
not checked, and an x of the RTL (an array read past its end) may take any
value. The top holds only the pads and ``blm_core``, and each signal pad joins
one pin to one port of the core, so the ports of ``blm_core`` stand for the
pins. A unit with a single instance inside the core reaches the pins only
through its ports, and its reset is low whenever ``rst_n`` is low, so a proof
at its ports holds at the pins. The patch of the bound enable adds a parameter
so that it changes lane 1 alone. A patch of a caught mutant, ``drain_done``
inverted, must give a difference. A proof that the checker leaves undecided
within its budget of 900 s counts as failed.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Unit
     - Result
   * - ``test_mode`` at the B input of ``u_scan_out_gate_0`` stuck at 1 (the
       other input is tied low)
     - ``blm_core``
     - proved equal, 30 s
   * - high state bit stuck at 0 in the DRAIN decode of the slot timer
     - ``blm_slot_timer``
     - proved equal, 8 s
   * - write-back term stuck at 1 in the clock gate enable of lane 1's bound
       of channel 2, level 5
     - ``blm_core``
     - undecided, budget spent after 749 s
   * - ``drain_done`` inverted (caught by the run ``link``)
     - ``blm_slot_timer``
     - differs, 2 s

The DRAIN decode with its high bit stuck also matches RUN, so the drain
counter counts during RUN. Every way out of RUN asserts ``leave``, which clears
the counter, so DRAIN always starts from 0 as in the RTL.

The bound enable mutant also loads the bound of channel 2, level 5 during
write-back items. That bound is read only at a level-5 block end. A level-5
write-back follows such a block end, and a staging pass rewrites the bound
long before the next one, ``2**18`` slots later, because the slot counter
steps by one at each pop and a counter load starts a clear pass. This
argument rests on the slot timer. At the ports of ``blm_lane``, where ``slot`` and ``pop`` are
free, the checker finds a real difference at ``hit[8]`` within a minute. At
``blm_core`` it finds no relation between the registers within its budget,
so this mutant remains open.
