Release
=======

``make signoff SIGNOFF_FLAGS=--record`` was run from a clean checkout of
commit 0c3109a, and ``signoff run --release`` on the design and on the ECO in
the same build, each started once the matching sign-off run had its inputs.
The RTL and the outline are those of the frozen layout. Synthesis and the
layout stages to the routed database took 2 minutes, seal ring and fill 15,
the views 1 and the sign-off run of the design 34. The routed DEF, both netlists and the GDS are byte for byte
those of the working tree's build, since the GDS is now written without time
stamps.

.. image:: img/08-release.png
   :width: 500

.. code-block:: text

   PASS  rebuilt      10 of 10 items passed
   PASS  bench        18 of 18 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    19 of 19 items passed
   PASS  slack        63 of 63 items passed
   PASS  clocks       36 of 36 items passed
   PASS  power        6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          26 of 26 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        3 of 3 items passed
   OPEN  mutants      25 of 30 caught (at least 26); 20 of 20 in control logic
   SIGNOFF OPEN outwash_blm (not signed off): 28 passed; open: mutants;
                not applicable: lock, frozen, levels, faults, record
   figures: setup_slack_ns=0.45235 hold_slack_ns=0.04656 power_mw=59.391
            die_area_um2=7.557e+06 synth_cells=39373 cell_area_um2=1.0851e+06
   ir drop/VDD 0.3565 % (at most 1.6), ir drop/VSS 0.36392 % (at most 1.6)
   goals die_area_um2 7.557e+06 (at most 7.557e+06)

The metal-only ECO was rebuilt from the frozen database in the same build
(``make eco-signoff``) and signed off by its own configuration, and the
project's own scripts ran on its database and netlist (``make eco-checks``).
The whole ``make signoff`` took 123 minutes and ended with exit 0. The two
release runs, started beside the sign-off runs, took 51 and 49 minutes.

.. code-block:: text

   PASS  rebuilt      11 of 11 items passed
   PASS  frozen       7 of 7 items passed
         cells_added=0 cells_removed=0 cells_moved=0 cells_resized=0 nets_rerouted=21
   PASS  slack        63 of 63 items passed
   PASS  lvs          26 of 26 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        7 of 7 items passed
   OPEN  mutants      25 of 30 caught (at least 26); 20 of 20 in control logic
   SIGNOFF OPEN outwash_blm_eco (not signed off): 29 passed; open: mutants;
                not applicable: lock, levels, faults, record
   figures: setup_slack_ns=0.4332 hold_slack_ns=0.046557 power_mw=59.391

   signoff run signoff/outwash_blm.toml --release
   PASS  record       19 of 19 items passed
   FAIL  mutants      25 of 30 caught (at least 26)
   SIGNOFF FAIL outwash_blm (not signed off): 29 passed; failed: mutants

   signoff run signoff/outwash_blm_eco.toml --release
   PASS  record       19 of 19 items passed
   FAIL  mutants      25 of 30 caught (at least 26)
   SIGNOFF FAIL outwash_blm_eco (not signed off): 30 passed; failed: mutants

.. code-block:: text

   design and ECO alike (the ECO's own line where it differs):
   check-scan: PASS, chains of 5008/4963 flops shift a pattern from scan_in to
               scan_out in exactly their length
   check-reset4: PASS, 6 control outputs known in 15415 samples
   check-bist: PASS, memory BIST of 10 memories started over SPI passes on 7_final.v
   check-permits: PASS, disjoint gate cones, 56.7 um apart
   check-utilization: PASS, 52.05 %
   check-decap: PASS, decap covers 60.0 % of the free row area
   check-spares: PASS, 149 spare groups, the farthest cell 172.1 um from a group
   check-tm2: PASS, 0 places under 5 um (closest 5.00 um)
   check-clock: PASS, slow func 2.55/0.44 ns, fast func 1.11/0.19 ns
                insertion/skew, parasitics extracted at every corner
   check-liberty: PASS, 3 models read back with the I/O supply of their corner
   check-eco-xor: PASS, 21 base layers identical
   eco nets: 21 nets differ (6 added, 12 connection, 3 wiring only)

The sign-off counts 21 rerouted nets, and the ECO script routes 18 again:
the 6 nets it adds and the 12 whose connections it changes. ``make eco-nets``
compares the nets of the frozen and the ECO DEF and names the other three,
``_04471_``, ``clknet_leaf_71_clock_tap_ne_net`` and
``u_core.u_fifo_b.pop_count_q[1]``. Each keeps its connections, and the router
moved two or three of its points, all within 1429 to 1437 um by 1578 to
1587 um, next to the spare flop and mux of group 7_6 at (1430.2, 1581.9) and
(1430.9, 1585.7), to clear space for the new wires. One of them is the leaf
net that clocks the spare flop. The tree's cells are unchanged, and the clock
check on the ECO gives the figures of the frozen layout.

The changes since the frozen layout's record are these.

- Mutants: the ``bist`` run now plants a stuck cell in each memory in turn,
  through the testbench's own memory models, and requires REG_BIST to name
  that memory alone. That catches the survivor whose BIST reads wrote the
  value they expected, so 25 of 30 are caught. The ``test_mode`` run also
  shifts a register write on ``clk`` from the first edge after ``rst_n``.
  It shows the SPI domain leaving reset with ``rst_n`` but reaches neither
  reset-bypass survivor. A third attempt, ``patience = 10``, left the other
  survivors undecided, since the sign-off's proof runs under a fixed CPU
  limit of 20 s that patience does not raise. That is the tool's, and the
  pending row says so. ``make mutant-proofs`` stands in: it proves the DRAIN
  decode survivor equal at the slot timer (8 s) and the scan-out gate
  survivor at ``blm_core`` (30 s), and leaves the cascade bound enable
  undecided after 900 s. The two reset bypasses change no pin.
- Power: the window was the stream's whole length, 905.8 to 1019.9 us, which
  averages 5 % below its two highest 10 us slices. The sign-off now takes
  the power over those slices, 960 to 980 us, and the IR check gives 0.364 %
  at 59.4 mW (section Power below).
- The locked limits gained the fixed outline as a die-area goal, which both
  configurations meet.
- The views are committed under ``views/`` with a header line each, and the
  sign-off holds them equal to the built ones (``rebuilt``). The timing models
  carry the I/O supply at its own voltage per corner and are read back with
  the static timer (``make check-liberty``).
- The project's clock check times the final database with the parasitics
  extracted for the views instead of placement estimates: 2.55 ns and
  0.44 ns at slow, against 2.61 and 0.42 before.
- A probe found that the first SPI frame after ``test_mode`` falls is lost
  unless ``spi_cs_n`` stays high for 100 ns and ``clk`` makes five edges
  before the frame's request. The RTL stays frozen, the interface states the
  conditions (review finding S12) and ``make test-mode-exit`` keeps the
  failing sequence as a listed miss.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen layout (06)
     - Release (08)
   * - setup slack (slow)
     - +0.452 ns
     - +0.452 ns
   * - hold slack (worst)
     - +0.047 ns
     - +0.047 ns
   * - IR drop
     - 0.351 % at 56.6 mW (stream average)
     - 0.364 % at 59.4 mW (peak slices)
   * - clock insertion and skew, slow (own script)
     - 2.61 ns, 0.42 ns (estimated parasitics)
     - 2.55 ns, 0.44 ns (extracted)
   * - mutants (all, control)
     - 24 of 30, 20 of 20
     - 25 of 30, 20 of 20
   * - coverage (lines, branches)
     - 98.9 %, 98.7 %
     - 99.1 %, 98.9 %
   * - committed views held equal
     - none
     - 10, and the ECO's XOR result

Worst paths
-----------

``make path-report`` times the frozen final database with the parasitics of
the last whole sign-off run and with the sign-off's cell and memory views, one
corner in each timer session, and writes the reports and a summary of each
path to ``build/paths``. Its worst slacks equal the sign-off's: +0.452 ns for
setup at the slow corner and +0.057 ns (func) and +0.047 ns (scan) for hold at
the fast corner. The bist mode reads the functional constraints, so its worst
paths are those of func. The memory BIST's own paths are reported apart.

.. list-table::
   :header-rows: 1

   * - Check
     - Start
     - End
     - Slack (ns)
     - Dominated by
   * - setup, func and bist, slow
     - ``u_thr[1]`` memory
     - ``g_lane[1]`` threshold ``data_q[35]``
     - +0.452
     - memory access, 6.78 ns
   * - setup, func and bist, slow
     - ``u_hist[2]`` memory
     - ``g_lane[0]`` ``spare_q[90]``
     - +0.541
     - memory access, 6.74 ns
   * - setup, func and bist, slow
     - ``g_lane[0]`` compare ``channel[0]``
     - ``g_lane[0]`` compare ``hit[0]``
     - +0.577
     - logic, 6.39 ns
   * - setup into the memory BIST, slow
     - ``u_hist[2]`` memory
     - BIST stage ``data[91]``
     - +0.665
     - memory access, 6.74 ns
   * - hold, func, fast
     - ``g_lane[0]`` cascade ``word_q[10]``
     - ``u_casc[0]`` memory ``A_DIN[10]``
     - +0.057
     - the memory's hold time, 0.33 ns
   * - hold, scan, fast
     - ``fe_b_data[17]``
     - capture B ``rise_data_q[17]``
     - +0.047
     - clock insertion, 1.26 ns, against an input timed at the pin
   * - clock-to-pad, func, slow
     - permit A register
     - ``permit_a``
     - 8.283 ns against 12 ns
     - the output pad into 10 pF, 4.72 ns

The worst setup path reads a threshold word into the cache register of
lane B. The memory is clocked 0.25 ns after that register, through the
memory's own chain of eleven buffers, and that skew costs 0.25 ns of setup.

.. code-block:: text

   2.714 ^ u_core.u_thr[1].u_sram.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
   9.493 ^ u_core.u_thr[1].u_sram.u_macro/A_DOUT[35] (RM_IHPSG13_1P_512x64_c2_bm_bist)
   9.961 ^ u_core.g_lane[1].u_lane.u_threshold.data_q[35]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
  10.784 ^ u_core.g_lane[1].u_lane.u_threshold.data_q[35]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
  -0.316   library setup time
   0.452   slack (MET)

The worst hold paths end at memory data pins, whose hold time at the fast
corner is 0.33 to 0.35 ns, and at the front-end capture registers in scan mode,
where the input is timed at its pin with 0 ns of tester budget while the test
clock reaches the register 1.26 ns after its own pin. Five hold buffers
(1.04 ns) bridge that.

.. code-block:: text

   1.299 v u_core.g_lane[0].u_lane.u_cascade.word_q[10]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
   1.496 v u_core.u_casc[0].u_sram.u_macro/A_DIN[10] (RM_IHPSG13_2P_256x32_c2_bm_bist)
   1.141 ^ u_core.u_casc[0].u_sram.u_macro/A_CLK (RM_IHPSG13_2P_256x32_c2_bm_bist)
   0.328   library hold time
   0.057   slack (MET)

   1.254 ^ u_core.u_capture_b.rise_data_q[17]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
   1.257 ^ u_core.u_capture_b.rise_data_q[17]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
   0.047   slack (MET)

The permit clock-to-pad at 10 pF is 8.283 ns for ``permit_a``, 8.212 ns for
``permit_b`` and 8.264 ns for ``irq``. Of the 8.283 ns, 2.79 ns are clock
insertion, 0.36 ns the register, 0.41 ns one buffer and 4.72 ns the output pad.

.. code-block:: text

   2.792 ^ u_core.u_permit.permit_a_q$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
   3.555 ^ load_slew3244/X (sg13g2_buf_4)
   8.283 ^ u_pad_e03_permit_a.u_cell/pad (sg13g2_IOPadOut16mA)
  11.750   data required time (12 ns less 0.25 ns uncertainty)
   3.467   slack (MET)

If the speed grade were raised, the memory reads would be changed first. The
read of a memory into its register costs 6.78 ns of access, 0.32 ns of setup
and 0.25 ns of uncertainty, which bounds the period at about 7.4 ns with no
logic and no skew. Before that bound, the threshold memories' clock chains
would be shortened so that the memories are clocked ahead of the cache
registers, as the clock tree intends for every memory, which gains the
0.25 ns of skew of the worst path. The comparison path is next, at 6.39 ns of
logic and +0.577 ns, and would take a pipeline stage within the 12-cycle
latency budget.

Power
-----

Between the first full sign-off and the final layout from a clean checkout
the workload's power rose from 26.4 to 55.9 mW. The design did not change its
power. The window over which activity is counted did. The first full sign-off
was run from a working copy whose ``[power]`` table named only the workload
run, and its report counts activity over the whole run of 1,051.9 us, with no
note of a window. The configuration as committed, used from the final layout
on, also names the run's ``power_from_ns`` and ``power_to_ns`` figures, and
the power check of the frozen layout notes "activity is counted from 905822 to
1.0199e+06 ns of the run's 1.05201e+06", 114.1 us. About 86 % of the run configures the chip over
SPI with the lanes stopped, so the memories are idle and the lanes' registers
hold their values.

``make power-report`` simulates the same workload run on the final netlist,
counts the activity of every net over any part of it, and gives the power at
the typical corner with the sign-off's parasitics. On the frozen layout it
repeats, group by group, the figure of the first full sign-off over the whole
run and that of the frozen layout's sign-off over the window.

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - First full sign-off, whole run
     - Own analysis, frozen layout, whole run
     - Own analysis, frozen layout, window
     - Sign-off of the frozen layout, window
   * - registers
     - 13.33
     - 13.43
     - 19.63
     - 19.70
   * - combinational logic
     - 2.70
     - 2.60
     - 11.51
     - 11.77
   * - clock network
     - 9.89
     - 9.97
     - 12.70
     - 12.64
   * - memories
     - 0.40
     - 0.40
     - 12.29
     - 12.32
   * - pads
     - 0.05
     - 0.05
     - 0.18
     - 0.18
   * - **total**
     - **26.38**
     - **26.45**
     - **56.31**
     - **56.61**

The other changes between those runs (netlist, testbench, a 3 % lower wire
capacitance) move the figure by under 1 mW. The own analysis reads 0.5 % below
the sign-off, since its activity comes from the project's simulator and the
kit's cell models and not from the sign-off's own simulation.

In the window the clock trunk, tree and memory clock chains draw 12.25 mW and
the clock gates 0.38 mW. The memory power is that of the six channel memories,
2.04 mW each, which are accessed in every cycle. By unit, both lanes together:

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops (mW)
     - Total (mW)
   * - cascade
     - 4.02
     - 7.89
   * - range merge
     - 2.35
     - 4.05
   * - short window
     - 3.05
     - 3.74
   * - compare
     - 0.51
     - 3.52
   * - long window
     - 1.42
     - 2.97
   * - FIFOs
     - 2.45
     - 2.67
   * - lane ports and diagnostic reads
     - 1.68
     - 2.04
   * - threshold
     - 0.95
     - 1.08
   * - register file, slot timer, memory BIST, capture, permit, SPI, resets
     - 2.24
     - 2.64
   * - spare cells (clocked spare flops)
     -
     - 0.94
   * - clock trunk, tree and memory clock buffers
     -
     - 12.25
   * - memories
     -
     - 12.29
   * - pads, decap
     -
     - 0.23
   * - **total**
     -
     - **56.31**

The run in slices of 10 us, with the setup before the stream in three slices:

.. list-table::
   :header-rows: 1

   * - Slice (us)
     - Power (mW)
     - In the window
   * - 0 to 880 (three slices)
     - 23.6 to 24.0
     -
   * - 880 to 890
     - 24.4
     -
   * - 890 to 900 (stream starts)
     - 35.8
     -
   * - 900 to 930
     - 56.1 to 56.5
     - from 905.8
   * - 930 to 960 (energy step)
     - 57.5
     - yes
   * - 960 to 980 (level-9 block end)
     - **59.1**
     - yes
   * - 980 to 1020
     - 54.7 to 55.3
     - to 1019.9
   * - 1020 to 1030
     - 54.7
     -
   * - 1030 to 1052 (stream stops)
     - 22.8 to 26.2
     -

The energy step is written at about slot 1500 of the stream (936 to 941 us)
and the level-9 block end comes at slot 2600 (about 963 us). The old window,
905.8 to 1019.9 us, held both and the two highest slices, 960 to 980 us. The
swing inside it is the cascade's staged bounds, the clock-gated registers that
each staging pass loads: 1.8 mW before the energy step, 2.5 to 2.6 mW from it
to about 980 us, and 0.03 mW after that. Its average was therefore 5 % below
its highest 10 us, so the window was not the peak. The sign-off now takes the
power over 960 to 980 us, where every channel is in the top range after the
energy step and the level-9 block has ended:

.. code-block:: text

   PASS  power   total 59.39 mW on the run test=workload, mode func, corner typ_1p20V_25C
         note: activity is counted from 960000 to 980000 ns of the run's 1.05201e+06
   PASS  ir      drop/VDD 0.3565 % (at most 1.6), 4.28 mV
                 drop/VSS 0.36392 % (at most 1.6), 4.37 mV

The workload places the energy step and the level-9 block end 27 us apart, so
they never share a slice. Their sum is estimated as the highest slice plus the
energy step's rise over the slices before it (1.2 mW), 60.3 mW, which scales
the drop to about 0.37 %. At 1.25 times that power, 75 mW, the design uses
half of the grid's design value of 150 mW.

Not covered: glitch power, since the simulation has no cell delays, and any
burst shorter than a slice (the 18-cycle reload and the staging pass after a
block end).
