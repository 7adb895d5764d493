Release
=======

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
and the level-9 block end comes at slot 2600 (about 963 us). The window holds
both and the two highest slices, 960 to 980 us. The swing inside the window
is the cascade's staged bounds, the clock-gated registers that each staging
pass loads: 1.8 mW before the energy step, 2.5 to 2.6 mW from it to about
980 us, and 0.03 mW after that. The window's average is therefore 5 % below
its highest 10 us. At 59.1 mW the IR drop would scale to about 0.37 %, against
the limit of 1.6 %, and 1.25 times that power, 74 mW, is half of the grid's
design value of 150 mW.

Not covered: glitch power, since the simulation has no cell delays, and any
burst shorter than a slice (the 18-cycle reload and the staging pass after a
block end). The workload places the energy step and the level-9 block end
27 us apart, not in the same slot. The IR check was not run again, since its
window is unchanged.
