Outwash-BLM design review
=========================

The plan was reviewed before design work from the requirements and the plan
alone, in three passes that each worked one kind of failure across the whole
design: ordinary operation, limits with errors and mode changes, and the
budgets. Later changes to the architecture were reviewed the same way. Each
finding below was worked through a concrete case and the plan was changed to
the fix shown. Testbench runs are named by their plusarg
(``blm_tb +test=NAME``), the project's own checks by their make target, and
sign-off checks by their name in the sign-off command.

.. list-table::
   :header-rows: 1
   :widths: 4 28 6 30 32

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A running sum subtracts memory words that nobody wrote. After power-up
       the 256-slot sum is off by 256 random words for good. After a reset
       under a steady loss it goes negative, a false trip, when the loss
       stops. March C- leaves the memories at zero while the sums keep their
       values.
     - high
     - A clear pass writes zero to every delay-line, history and sum word
       after ``rst_n``, after BIST and after a slot-counter write, with the
       lanes held and both permits removed until it ends.
     - ``reset`` (``rst_n`` pulsed under a steady loss: the 256-slot and
       level-1 sums exact after the clear pass, both back at 0 with no trip
       once the loss stops); ``bist`` (the same sums from zero after BIST
       under a steady loss, memory words and thresholds zero); ``windows``
       and ``workload`` (every window against the model from the clear pass
       after a SLOT_COUNT write); ``check-reset4`` (four-state reset, clear
       pass ended, lanes in run, second reset in mid-traffic); sign-off
       ``gatesim`` (every run on the netlists from random memory contents)
   * - R2
     - Cascaded windows were compared only when their sum was rewritten. After
       an energy step that halves a threshold, a level-9 sum at 140 % of the
       new threshold was not compared again for up to 0.42 s. A threshold
       write for the current energy had the same gap.
     - high
     - After every reload and every threshold write of the current energy,
       each cascaded window is compared again with its stored sum within
       150 cycles.
     - ``latency`` (energy step with a level-9 sum between the old and the
       new threshold, single threshold write, the same two on a level-1 sum,
       and an arm refused while one lane's re-comparison lags the other's);
       ``thresholds`` (threshold write of the current energy)
   * - R3
     - The slot word that closes a cascade block reached the permit register
       up to 72 cycles later, since history words come one per slot.
     - high
     - The engine stages, per level, the 256-slot sum at which the level
       would reach its threshold, so every level that ends a block is
       compared in stage 5.
     - ``latency`` (level-1 and level-9 block ends, 7 cycles from the pop
       against 12); ``bounds`` (every level 1 to 9 at a threshold equal to
       its new sum trips at the block end itself, and at the sum plus one
       does not)
   * - R4
     - Both permits came from one OR, register and arm command. Synthesis
       merges equal registers, and a floating ``scan_en`` pad could shift the
       permit registers in operation.
     - high
     - Separate OR trees, registers and arm bits, kept through synthesis and
       placement. ``scan_en`` is ANDed with ``test_mode``, and ``scan_out``
       is gated by it.
     - ``thresholds`` (each permit armed and removed alone); ``link``
       (``scan_en`` and ``scan_in`` high with ``test_mode`` low,
       ``scan_out`` checked low); ``check-permits`` (two registers, disjoint
       gate cones and at least 50 um between the registers on the final
       database and on the ECO's, 56.7 um in release 1.1)
   * - R5
     - The SPI domain left reset through a synchronizer on the idle
       ``spi_sclk``, so the first two bits of the first frame after a reset
       were lost.
     - high
     - The SPI domain leaves reset at the falling edge of ``spi_cs_n``
       through a reset-hold flop that ``rst_n`` sets.
     - ``reset`` (a write or a read as the first frame after ``rst_n`` at
       its 100 ns minimum in mid-traffic at nine phases, with the core clock
       stopped, with both group resets held, inside a frame and with
       ``spi_cs_n`` high); ``spi`` (a whole frame after ``spi_cs_n`` high for
       100 ns behind a frame cut at each of edges 1 to 47); every run (the
       first frame after the reset that starts it); ``check-reset4`` (an ID
       read as the first frame after a reset and after a second reset in
       mid-traffic)
   * - R6
     - Popping began in the first slot in which both aligned words were
       visible, which left the later FIFO with no margin at some phases.
     - medium
     - Popping starts in the first phase 0 at least three cycles later. The
       board keeps the group skew within 4 slots, and alignment tolerates 7.
     - ``link`` (phase sweep of both forwarded clocks over one core cycle
       with drift, skew of 4 slots either way, skew of 9 slots never aligns)
   * - R7
     - An SPI read of ``u_casc`` could meet a port A write to the same word,
       for which the macro defines no outcome.
     - medium
     - The read is held one cycle and returns the new word.
     - RTL assertion in ``blm_lane`` (the two ports never on one word in one
       cycle); ``spi`` (WINDOW_DATA and MEM_DATA reads of a ``u_casc`` sum from
       2 cycles before to 44 cycles after level-1 block ends, one cycle apart
       where the write-back lands, and at 18 and 44 cycles after a level-9
       block end, each the old or the new sum, and the new one after the
       40-cycle bound)
   * - R8
     - The throughput figure divided by the slot counter, which read 3.000
       even when a lane missed pops.
     - medium
     - Popped-word counters per lane, captured with the slot counter and a
       cycle counter by one read.
     - ``workload`` (FIGURE ``cycles_per_slot`` 3.000, ``lost_slots`` 0);
       ``link`` (missed pops counted while a forwarded clock is stopped)
   * - R9
     - The outline was sized from the synthesized area, but scan, trees,
       hold buffers, repair and spares add 15 to 20 %.
     - high
     - 52 % is measured on the final routed database, and the outline is
       sized at RTL freeze from a trial run to routing.
     - ``check-utilization`` on the final database (52.05 % in release 1.1
       with the outline fixed at RTL freeze; release 2.0's outline in the
       specification, Floorplan)
   * - R10
     - The die left no room for the bond pads outside the pad cells.
     - medium
     - Each side allows 70 um of seal ring, 70 um of bond pad, 180 um of pad
       and 60 um of ring and routing.
     - ``check-floorplan`` in CI (die, margins, pads per edge); sign-off
       ``drc`` on the final GDS with seal ring and fill
   * - S1
     - With both forwarded clocks stopped, or both frame strobes stuck low,
       no listed link error fired and both permits could be armed.
     - high
     - Permits arm only in run, and a frame missing at the turn length is a
       link error.
     - ``thresholds`` (arming with both forwarded clocks stopped and with the
       frame strobes stuck low)
   * - S2
     - An energy step a few cycles before a level-9 block end compared the
       old stored sum again, and the new sum was never compared with the new
       threshold.
     - high
     - The comparison after a threshold change runs after the block end's
       write-back, and again if a block end falls inside it.
     - ``latency`` (energy write a few cycles before a level-9 block end)
   * - S3
     - A slot-counter write in run left staged values and histories out of
       step with the new block ends.
     - high
     - A slot-counter write removes both permits, leaves run and starts a
       clear pass.
     - ``bounds`` (SLOT_COUNT writes made in run, then the sum of every
       level exact at the next block end); ``clear`` (twelve SLOT_COUNT
       writes in run with no trip at zero charge); ``windows`` (slot counter
       preset before a level-9 block end, values checked); ``link``
       (SLOT_COUNT write in run, counting resumes on the next aligned frame)
   * - S4
     - A stopped core clock left both permit registers high.
     - high
     - A FIFO overflow clears the permit of its group asynchronously from the
       forwarded clock's domain, blocked in test mode.
     - ``link`` (core clock stopped with both permits high)
   * - S5
     - FIFOs overflowed during the clear pass, and the lanes could align on a
       stale frame with no defined recovery.
     - medium
     - The lanes drain while the clear pass runs, and every link error
       returns them to drain, so that they align on fresh frames.
     - ``link`` (frame inside the clear pass, recovery after every link
       error); ``clear`` (the end of twelve clear passes against every frame
       position, no link error, counting resumed within 160 slots);
       ``reset`` (realignment after every reset in mid-traffic, slot counter
       and link bits checked); ``merge`` (first word after run again)
   * - S6
     - At a group skew of 4 slots some clock phases overflowed the 8-word
       FIFO, because the write side counts from a read pointer two edges old.
     - medium
     - FIFOs of 16 words, which hold a skew of 8 slots with 3 words to spare.
     - ``link`` (skew of 4 slots either way at eight phases of both
       forwarded clocks)
   * - S7
     - The removal and arming conditions (link error, run, reload, clear
       pass, BIST, slot-counter and BIST-start pulses) were computed once and
       fed both permit registers. The netlist had 14 gates in both permit
       cones, so one stuck gate could hold both permits high.
     - high
     - Each permit registers its own copy of every condition and builds its
       own logic. Removal by a link error, a command or leaving run now takes
       two cycles and arming one more. Removal by a window over threshold is
       unchanged.
     - ``check-permits`` (cones share only reset and test-mode logic);
       ``latency`` and ``link`` (removal timing); ``thresholds`` (arming);
       ``bist`` (removal by BIST START, arming refused while BIST runs);
       ``reset`` (removal by FE_RESET, arming refused while a group is in
       reset)
   * - S8
     - The netlist came out at 39,543 cells and 9,955 registers, against
       32,000 cells and 6,000 to 7,500 core registers planned. The planned
       1.85 mm core would have been filled to about 59 %.
     - medium
     - ``SHORT_DEPTH`` set to 8. The outline followed the netlist until RTL
       freeze and was then fixed at a core of 1986.72 x 1988.28 um and a die
       of 2749 um. Release 2.0 shrinks it to a core of 1958.88 x 1961.82 um
       and a die of 2722 um.
     - ``check-floorplan`` (outline, utilization before the tree); sign-off
       ``size``
   * - S9
     - The scan chains hold 5,021 and 4,964 flops against the planned 4,000,
       since the registers grew. One load takes 250 us at 20 MHz.
     - low
     - None: the two scan pads fix the chain count, and the test time is
       accepted.
     - ``check-scan`` (shift through both chains of the final netlist);
       ``check-floorplan`` (every scan flop once, a lockup latch between
       domains of one edge, balance)
   * - S10
     - A clear pass sets every held cascaded state to over threshold until
       the staging pass after it, about 35 cycles later. If both frame words
       arrive in those cycles, the lanes enter run and the cascaded windows
       show over threshold in their first slots, setting TRIP with no loss.
       Words still in the lane pipeline when a SLOT_COUNT write starts the
       pass meet the same states. The permits are low then, so no permit is
       removed.
     - low
     - Fixed. Each lane reports when the staging pass after a clear pass has
       run through all levels, and the lanes leave drain only once both have
       (at most 37 cycles after the pass). A word that reaches the comparison
       after a clear pass has started is not compared.
     - ``clear`` (twelve SLOT_COUNT writes in run, 4 cycles apart in a turn
       of 16 slots, so that the end of the pass meets every frame and
       pipeline position; STATUS.TRIP and ``irq`` stay low at zero charge
       against level-1 thresholds of 1)
   * - S11
     - A lockup latch stood in front of a falling-edge capture register. The
       latch opens in the phase in which the register samples, so it held one
       bit, and chain 1 shifted one cycle later than its length.
     - medium
     - Falling-edge segments lead each chain, with no latch behind them,
       since such a flop launches half a cycle before the next rising edge.
       Lockup latches stand only between segments of the same edge.
     - ``check-scan`` (both chains shift by exactly their length on the final
       netlist); ``check-floorplan`` (no latch after a falling-edge flop, no
       falling-edge flop after a rising-edge one)
   * - S12
     - After test mode the first SPI frame could be lost. With ``spi_cs_n``
       high, the SPI domain on ``clk`` runs its bit counter through a frame of
       zeros, makes a read request that the core answers, and leaves the
       counter at 48. When ``test_mode`` falls after a ``rst_n`` pulse with no
       fall of ``spi_cs_n`` since, the SPI reset hold clears the request
       toggle, while the core keeps the answered one. A write shifted whole
       with ``clk`` stopped then only cancels the difference and writes
       nothing. A frame whose ``spi_cs_n`` falls as ``test_mode`` falls finds
       the counter at 48 and is ignored.
     - medium
     - Release 1.1: in test mode ``spi_cs_n`` high holds the SPI bit counter
       at 0 except in scan shift, so the SPI domain makes no request between
       frames and leaves test mode with the counter at 0 and the toggles
       equal. The fix is a metal-only ECO from spare cells on release 1.0's
       layout, and ``spi_cs_n`` changes only while ``clk`` is low in test
       mode.
     - ``test_mode`` (thirteen ways out of test mode, each followed by a frame
       that must execute exactly once); ``test-mode-exit`` (passes on the RTL,
       fails on release 1.0's); run record Release 1.1
   * - S13
     - The sign-off's power and IR drop did not measure the heaviest draw
       that the requirements define. The workload wrote the energy step 27 us
       before the level-9 block end, and the window was fixed at 960 to
       980 us, which held the block end but not the cache reload, so the
       three events never fell in one analysis. The window was also fixed
       in the configuration, apart from the run whose events it was meant to
       hold.
     - medium
     - The energy write starts 180 slots before the level-9 block end, so
       that its cache reload overlaps the write-back and the staging pass
       of that block end. The run prints its own window, 200 slots either
       side, and the sign-off takes it by the figures' names. The highest
       1 us slice of the window is analysed too and held against the
       target (specification, Heaviest draw). From release 2.0 on the goal
       is the window's figure, with the slice beside it (P1).
     - ``workload-events`` (reload overlaps the level-9 write-back and its
       staging pass in both lanes, all inside the window; fails on the
       workload of release 1.0); sign-off ``power`` and ``ir`` over the
       run's window on the final and the ECO database (run record Release
       1.0.1); ``power-peak`` (sign-off ``power`` and ``ir`` over the highest
       1 us slice)
   * - S14
     - The first version of the S12 fix held the SPI bit counter in test
       mode with ``spi_cs_n`` alone. A ``rst_n`` pulse while ``spi_cs_n`` is
       low leaves the reset hold set; ``clk`` in test mode with ``spi_cs_n``
       still low then runs the counter on a frame that operation drops, its
       read request is answered, and the hold clears the toggle as
       ``test_mode`` falls, so a write shifted with ``clk`` stopped is lost.
     - medium
     - The test arm takes the frame reset's functional arm, not (reset hold
       or ``spi_cs_n``), so the hold also holds the counter. The ``scan``
       constraints give the hold's clock the waveform of ``spi_cs_n``.
     - ``test_mode`` exits 12 and 13 (``rst_n`` with ``spi_cs_n`` low in test
       mode and just before it; both fail on the first version); run record
       Release 1.1
   * - S15
     - Two requests waiting for ``clk`` cancel each other: a frame in test
       mode whose request edge is followed by fewer than five edges of
       ``clk``, then a frame shifted with ``clk`` stopped after the exit,
       executes neither. The interface did not say so.
     - low
     - The interface states that at most one request may wait for ``clk``,
       a test-mode frame's included.
     - ``test_mode`` exit 10 (a frame in test mode followed by edges of
       ``clk``, then a frame with ``clk`` stopped; both execute)
   * - S16
     - The interface let ``spi_cs_n`` change at any time while ``clk`` is low
       in test mode, while the ``scan`` constraints time it 0 to 10 ns after
       the falling edge; a change within 1.7 ns of the next rising edge
       misses recovery at the counter at the slow corner.
     - low
     - The interface gives the window, 10 ns after a falling edge of ``clk``
       at the 50 ns test clock, or with ``clk`` stopped low.
     - the testbench's assertion on ``spi_cs_n`` in test mode; sign-off
       ``slack`` in the ``scan`` mode
   * - S17
     - A request waiting for ``clk`` took the direction and address of the
       next frame, which the SPI target loaded at the 8th edge of every frame,
       and a whole frame also its data. A write of IRQ_ENABLE waiting with
       ``clk`` stopped, then a write of TURN_LENGTH cut after 20 edges, wrote
       IRQ_ENABLE's data into TURN_LENGTH; a waiting read of ID followed by a
       cut write became a write of the last data held.
     - high
     - Release 2.1: the frame's direction and address go to a frame header,
       and the held fields load only at a request edge with no request
       waiting.
     - ``spi`` (a waiting write followed by a cut write and by a whole write
       during which ``clk`` runs again, and a waiting read followed by a cut
       write, each reading back both registers)
   * - S18
     - A read whose request cancelled a waiting one shifted out the last
       answer, since the shifter took read data whenever the synchronized
       answer equalled the toggle, which also holds after a cancel.
     - medium
     - Release 2.1: a read frame takes read data only when its own request
       was made with none waiting.
     - ``spi`` (a MEM_DATA read that cancels a waiting write shifts out 0,
       and the write is not executed)
   * - S19
     - After ``rst_n`` with ``clk`` stopped, a whole frame shifted before
       ``clk`` started was dropped. The register file took the request toggle
       as answered for three cycles after its reset, which hid a random
       toggle in simulation and dropped a real one in the chip.
     - high
     - Release 2.1: the register file takes every toggle that differs from
       the last one taken. The testbench gives the SPI reset hold an edge at
       the start of every run, which a simulation from random register
       values needs.
     - ``reset`` (a write 300 ns after ``rst_n`` with every clock stopped);
       sign-off ``gatesim`` (every run from random starts)
   * - S20
     - After an ``rst_n`` in test mode with the clocks stopped, the first
       frame after the exit, shifted with ``clk`` stopped, was dropped in
       every trial. The core's reset synchronizer, cleared by ``rst_n`` and
       not clocked since, holds the core in reset again when ``test_mode``
       falls, and the register file's window after reset answered the
       waiting request.
     - high
     - Release 2.1, as S19.
     - ``test_mode`` (four trials, ``spi_cs_n`` high at the exit or falling
       with ``test_mode``, ``clk`` starting 100 ns to 2 us after the frame)
   * - S21
     - A request waiting for ``clk`` ran twice, and the next frame's request
       was lost, when ``clk`` started again shortly before that frame's
       request edge. The SPI target toggled the request there, since its
       synchronized answer still showed the request waiting, while the
       register file had already taken the first toggle and took the second
       as a new request with the first one's fields. A THR_DATA write waiting
       with ``clk`` stopped, then a whole write of IRQ_ENABLE with ``clk``
       started 3 to 240 ns before its request edge, wrote two THR_DATA words
       and no IRQ_ENABLE.
     - high
     - Release 2.2: a request edge while a request waits toggles a separate
       cancel, whose outcome the register file decides, and the request
       toggles only with every earlier request and cancel answered.
     - ``spi`` (a waiting THR_DATA write or read, then a whole write of
       IRQ_ENABLE with ``clk`` running again 50 ns after and 20, 150 and
       1000 ns before its request edge, each reading back THR_ADDR,
       IRQ_ENABLE and both words; a third whole frame while the cancel
       waits, which is dropped)
   * - S22
     - The SPI target made a second cancel, and the next frame that the
       interface takes as a request of its own was dropped, when the register
       file answered a request and its cancel at one ``clk`` edge and the
       request's answer passed its synchronizer one ``spi_sclk`` edge after
       the cancel's. A request edge in between saw the request waiting and
       the cancel answered, which the cancel condition took as no cancel
       made. A THR_DATA read at the third ``spi_sclk`` edge after that answer
       and a later whole write of IRQ_ENABLE both did nothing.
     - high
     - Release 2.3: the SPI target keeps whether a cancel has been made since
       the last request of its own in a flag of its own, set with the cancel
       toggle and cleared with the request toggle, and no longer reads it
       from the two answers.
     - ``spi`` (a waiting write and its cancel answered at one edge, a read
       2, 3 and 4 ``spi_sclk`` edges after the answer and a whole write with
       ``clk`` running 100 ns before its request edge, reading back THR_ADDR
       and IRQ_ENABLE); ``spi-answer-order`` (the same run with one more
       stage on the request's answer, which must pass, and with release
       2.2's cancel condition on top, which must fail on that case)

S17 to S22 are faults of the request handshake between the SPI target and
the register file. S17 to S20 were found in release 2.0's RTL after its
layout, and release 2.1 mends them in the RTL of record on a new layout run.
S21 was found in release 2.1's RTL after its layout, and release 2.2 mends it
in the same way. S22 was found in release 2.2's RTL after its layout, and
release 2.3 mends it in the same way.

The review of the S12 fix also found no fault in the ways into and out of
test mode other than S14, in scan shift and capture, in the functional and
BIST modes, in the scan-mode timing of the new paths or in the crossings.

The review also recomputed, without finding a fault, the memory read paths of
all three macro types with a register at the pins (about 1 ns of slack), the
double-data-rate capture windows (7.475 ns and 1.0 ns), the SPI budgets (5 ns
and 55 ns of path), the permit clock-to-pad (9.6 ns against 12 ns at 10 pF),
the clock insertion, the static IR drop with supply pads on the north and east
edges only, the window widths and the port schedule of the channel memories.

Release 2.0
-----------

The plan of release 2.0, a cut of the power at the heaviest draw on a new
layout of the same pinout and function, with the testbench unchanged, was
reviewed before design work in the same way. Findings P1 to P5 below changed
the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 28 6 30 32

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The goal was held against the 10 us window, whose analysis counts the
       threshold and cascade memories at 0.10 mW against about 14 mW in their
       own 1 us slice. A cut of the window by 15 % would leave the highest
       1 us slice (75.86 mW), from which the supply is planned, only about
       12 % lower, and gating the idle memories' clocks would lower the window
       without touching the slice.
     - high
     - The goal is stated as the window's figure, at most 53.3 mW. The highest
       1 us slice is reported beside it with its own change, and it must not
       rise.
     - sign-off ``power`` against the goal on the final database and on the
       permit-force ECO's; ``power-peak`` on both
   * - P2
     - The saving assumed most flops to be ungated. Of 9,972 flops, 8,577 run
       on ``clk`` and at least 5,118 of those were already gated (threshold
       cache 2,304, staged bounds and remainders 1,854, short-window delay
       lines 960). 1,313 run on the forwarded clocks at 40.08 MHz, and the
       memories are enabled only when accessed. The ungated flops drew about
       6 mW, so a cut of 15 % (8.9 mW) had no basis.
     - high
     - A goal of 10 % (53.3 mW), from the levers that the power report shows:
       ungated flops (FIFO storage words, lane ports, BIST and diagnostic
       registers), the clock tree's buffers under the kit's fanout limit of 8
       and the 180 ps slew target, the memory clock chains, and operand
       isolation of logic that switches on unused data.
     - run record Release 2.0 (each change and its saving on the final
       database)
   * - P3
     - A sequential equivalence of the new RTL with release 1.1's over the
       whole chip cannot finish. Nothing is compared until a clear pass and a
       block end have passed, one change of a gate enable in the core stayed
       undecided after 900 s, and gated memory clocks would differ in every
       idle cycle. A depth reached proves nothing, and line and branch
       coverage cannot show that every term of an enable was exercised.
     - high
     - Each new gate has evidence of its own. A gate that replaces a hold
       multiplexer is proved equal with the gate taken as an enable. An
       enable narrower than the old load condition gets a proof at the
       unit's ports from reset, or an assertion in the RTL that the registers
       never need a new value while the gate is closed. A memory clock gate
       would need an assertion that it is open in every cycle in which the
       macro is enabled, in operation and in BIST.
     - ``gate-equiv``; ``gate-equiv-open`` for the two units that the
       checker leaves undecided; ``gate-wrong-enable`` with the assertion of
       each gate (specification, Verification, Clock gates) and its
       self-test; ``gate-cosim``. Release 2.0 has no memory clock gate.
   * - P4
     - Taking the spare flops off the clock (0.94 mW) breaks the metal-only
       ECO. Connecting a spare flop's clock adds a sink to the tree, which the
       ECO's frozen table (clock tree kept) rejects, on a leaf built for at
       most 8 sinks.
     - high
     - The spare flops stay sinks of the core clock tree, and their power is
       not part of the saving.
     - the permit-force ECO's frozen check (clock tree kept)
   * - P5
     - One run of the kit's extra DRC rules on the final GDS while closure
       goes on checks a GDS that later hold, antenna and fill changes
       replace, and a fix below Metal1 after the freeze would void the ECO's
       XOR. The extra rules take over an hour, the layout configuration that
       the sign-off runs include turns them off, and included files cannot
       override one another.
     - medium
     - The extra rules run twice, with a configuration and an output folder
       of their own: on the first routed and filled GDS, to find causes, and
       on the GDS to be frozen, before the ECO. Fixes land before the freeze,
       and the ECO's GDS gets the same run or a stated reason.
     - the runs of their own configuration (``make extra-drc``, ``make
       eco-extra-drc``), results in the run record Release 2.0: on release
       1.1's GDS they found the slit rules at the pad feeds, fixed before the
       freeze; on the first GDS of the new layout the machine's memory stopped
       them; on the frozen GDS and on the ECO's they ran to the end with no
       marker (the frozen GDS's run ended after the release run's ECO; the
       ECO applied again after it gave a byte-identical GDS)

The clock gates and operand isolation of the datapath were reviewed from the
RTL before the layout runs. Findings G1 to G6 below changed the RTL or the
checks.

.. list-table::
   :header-rows: 1
   :widths: 4 28 6 30 32

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - In the cascade a channel select (``channel_2``) was used ahead of its
       declaration. The simulator and synthesis accept this, but the
       equivalence checker's front end rejects it, so the cascade could not
       be proved at all.
     - high
     - ``channel_2`` is declared before its first use.
     - ``gate-equiv`` (the cascade unit is read and proved); sign-off
       ``equiv``
   * - G2
     - Operand isolation changes the next-state logic of gated registers in
       cycles in which their gate is closed, release 1.1's gates of the
       staged bounds and the remainders (reach) included. A comparison of
       plain next states therefore reports differences that no register ever
       loads.
     - medium
     - The equivalence compares next states qualified by their enables: every
       clock gate is taken as the enable of its registers.
     - ``gate-equiv`` with the gates as enables, from reset for the cascade;
       ``gate-equiv-open`` for the compare unit, which the equivalence
       checker left undecided
   * - G3
     - The threshold unit's reload block kept a hold branch that its new gate
       makes unreachable, a branch that no run can cover.
     - low
     - The branch is removed.
     - sign-off ``coverage``
   * - G4
     - The cascade engine's gate covers 7 flops, under the rule of 8 flops a
       gate, and it opens in every slot.
     - low
     - Kept. Its saving is small and is measured with the unit.
     - run record Release 2.0 (power by unit)
   * - G5
     - The ``fill_valid`` term of the threshold word gate is redundant with
       its other terms, so the word assertion cannot show its loss.
     - info
     - None needed. The assertion is seen to fire when ``load_valid`` or
       ``reload_q`` is dropped instead.
     - ``thresholds`` and ``workload`` on those two wrong enables
   * - G6
     - The compare unit's flag gate needed a test enable, and the unit had
       no port for it.
     - low
     - The port is added, and the lane connects it.
     - every testbench run; ``gate-equiv-open`` (the compare unit); ``gate-cosim``
       (the lane against release 1.1)

The second review of the gates covers the FIFO, the lane ports, the register
file, BIST and the slot timer. Its findings follow as G7 on.

.. list-table::
   :header-rows: 1
   :widths: 4 28 6 30 32

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G7
     - The FIFO's gates are also open while their own registers' reset is
       asserted. Released exactly at a rising clock edge, a reset finds the
       gate still open, and with the hold multiplexers gone each register
       takes its D input: an empty FIFO reads as holding a word and the pop
       count reads 1, where release 1.1 held its registers. The equivalence
       against release 1.1 therefore fails with the resets free. Shown by a
       side-by-side simulation of the two FIFOs.
     - medium
     - None in the RTL: every release of these resets comes from a
       synchronizer one clock edge earlier, and the removal checks of static
       timing keep it off the edge. The equivalence holds the three resets
       inactive, so it compares the gates in operation; the reset itself is
       compared by the co-simulation, which releases no reset at an edge.
     - sign-off ``slack`` (removal and recovery in every mode and corner,
       scan included); ``gate-equiv`` (the FIFO with its resets held);
       ``gate-cosim`` (resets alone and together in traffic, against release
       1.1); ``check-reset4``
   * - G8
     - The same holds for the core's ``gate_open``, which opens every gate of
       the slot timer, the register file and the lanes while ``core_rst_n``
       is low: the release edge is now a load edge behind each open gate, and
       the counters among those registers (slot, turn position, clear address,
       ``cycle_high``) would step once if the release met a clock edge.
     - low
     - None in the RTL, as for G7. The specification's reset section says that
       the release edge of ``core_rst_n`` is a load edge behind each gate.
     - sign-off ``slack`` (removal from the core reset synchronizer and, in
       scan, from ``rst_n``); ``check-reset4``
   * - G9
     - The lane's own gates (``spare_q``, ``casc_q``, ``rdata_q``) have no
       decided equivalence: the checker ended undecided on the lane, from
       reset too, and on release 1.1's lane with only these three gates. A
       diagnostic read pending when a clear pass starts is not reached by the
       locked testbench.
     - medium
     - The lane is co-simulated against release 1.1's, every output compared
       every cycle: a diagnostic read in each phase, a read in the cycle in
       which the engine takes the same memory, a cascade read held by a
       write of the same word, reads issued one to three cycles before a
       clear pass, and random traffic with block ends up to level 9. A lane
       with the spare gate's enable broken must mismatch.
     - ``gate-cosim``; ``spi``
   * - G10
     - The BIST stage's address gate is narrower than the old load condition
       at the stage's ports (the address may change while the stage's enable
       is low, which the memories never see, since their BIST enable then
       selects the functional address), so the equivalence differs there; the
       BIST unit is equal only from reset.
     - low
     - The stage is left off the equivalence list; its evidence is its
       assertion, which fires on a wrong enable. The BIST unit is proved from
       ``rst_n``.
     - ``gate-wrong-enable`` (``bist``); ``gate-equiv`` (``blm_mbist`` from
       reset); ``check-bist`` on the final netlist
   * - G11
     - With the test enable high no new gate is compared anywhere: the
       equivalence holds it low and the testbench never clocks with it high.
       With clocks running and the test enable high, release 2.0's registers
       load their D input where release 1.1's held.
     - low
     - None: the test enable is high only in scan shift, where every flop
       takes its scan input.
     - ``check-scan`` on the final netlist (both chains shifted through the
       gates)

