Release 1.0.1
=============

Release 1.0.1 measures power and IR drop at the heaviest draw that the
requirements define, every channel in the top range while an energy step
reloads the threshold cache and the longest window rolls over. In release 1.0
the workload wrote the energy step 27 us before the level-9 block end, and the
fixed window of 960 to 980 us held only the block end. Now the energy write
starts 180 slots before the block end, so that its 18-cycle reload overlaps
the write-back of the nine levels and the staging pass after it, and the run
prints its own window, 200 slots either side, which ``[power]`` takes by the
figures' names (specification, Heaviest draw). The RTL, the layout and the
outline are those of release 1.0.

``make signoff SIGNOFF_FLAGS=--record`` was run from a clean checkout of
commit 7f9e2c1, with ``signoff run --release`` on the design and on the
ECO in the same build, each started once the matching sign-off run had its
inputs. ``make power-report``, ``make power-peak`` and ``make workload-events``
followed on the same build. Every view of the design and of the ECO came out
byte for byte as in release 1.0.

.. image:: img/09-release-1.0.1.png
   :width: 500

.. code-block:: text

   make workload-events
   workload-events: power window 955199 to 965178 ns
   workload-events: lane 0: energy write, SPI frame start: 955697.5 ns
   workload-events: lane 0: energy 7 reaches the core clock: 960485.5 ns
   workload-events: lane 0: level-9 block end pops (slot count 16777215): 960269.3 ns
   workload-events: lane 0: write-back of nine levels: 960335.8 to 960577.0 ns
   workload-events: lane 0: threshold cache reload, 18 words: 960493.8 to 960660.2 ns
   workload-events: lane 0: staging pass after the write-back: 960585.3 to 960834.8 ns
   workload-events: lane 0: staging pass after the reload: 960809.8 to 961059.3 ns
   (lane 1 the same)
   workload-events: PASS
   workload-events: lane 0: no cache reload overlaps both the level-9 write-back
     (960335.8 to 960577.0 ns) and its staging pass (960585.3 to 960834.8 ns);
     the nearest starts at 937541.7 ns
   workload-events: the bad case (release 1.0's workload script) fails as it must

Sign-off
--------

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
         note: activity is counted from 955199 to 965178 ns of the run's 1.05201e+06
   PASS  ir           2 of 2 items passed
   PASS  lvs          26 of 26 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        3 of 3 items passed
   OPEN  mutants      25 of 30 caught (at least 26); 20 of 20 in control logic
   SIGNOFF OPEN outwash_blm (not signed off): 28 passed; open: mutants;
                not applicable: lock, frozen, levels, faults, record
   figures: bench_power_from_ns=9.552e+05 bench_power_to_ns=9.6518e+05
            setup_slack_ns=0.45235 hold_slack_ns=0.04656 power_mw=59.209
   ir drop/VDD 0.35517 % (at most 1.6), 4.26 mV
   ir drop/VSS 0.363 % (at most 1.6), 4.36 mV

.. code-block:: text

   PASS  rebuilt      11 of 11 items passed
   PASS  frozen       7 of 7 items passed
         cells_added=0 nets_rerouted=21
   PASS  power        6 of 6 items passed
         note: activity is counted from 955199 to 965178 ns of the run's 1.05201e+06
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        7 of 7 items passed
   OPEN  mutants      25 of 30 caught (at least 26); 20 of 20 in control logic
   SIGNOFF OPEN outwash_blm_eco (not signed off): 29 passed; open: mutants;
                not applicable: lock, levels, faults, record
   figures: setup_slack_ns=0.4332 hold_slack_ns=0.046557 power_mw=59.209
   ir drop/VDD 0.35517 %, drop/VSS 0.363 % (4.36 mV)

   signoff run signoff/outwash_blm.toml --release
   PASS  record       19 of 19 items passed
   FAIL  mutants      25 of 30 caught (at least 26)
   SIGNOFF FAIL outwash_blm (not signed off): 29 passed; failed: mutants

   signoff run signoff/outwash_blm_eco.toml --release
   PASS  record       19 of 19 items passed
   FAIL  mutants      25 of 30 caught (at least 26)
   SIGNOFF FAIL outwash_blm_eco (not signed off): 30 passed; failed: mutants

The whole ``make signoff`` took 119 minutes and ended with exit 0. The
release runs took 43 minutes for the design and 49 for the ECO. The project's
own scripts (``make checks``, ``make eco-checks``) pass on both databases with
the figures of release 1.0: scan chains of 5,008 and 4,963 flops exact,
utilization 52.05 %, decap 60.0 %, spare distance 172.1 um, permits 56.7 um
apart, clock insertion and skew 2.55 and 0.44 ns at slow, and 21 base layers
identical between the frozen and the ECO GDS.

The bench changed, so bench, coverage, gatesim and mutants ran again. All 18
runs pass on the RTL and all 24 gate-level items on both netlists. Coverage is
99.1 % of lines and 98.9 % of branches, as before. The mutant check draws the
same 30 mutants and catches the same 25, 20 of 20 in control logic. The new
workload catches no survivor and loses no caught mutant. The proof command
of the check still runs under a CPU limit of 20 s and a conflict limit of
1000, as the pending row states.

Power and IR drop
-----------------

The sign-off's window is now the run's own, 955.2 to 965.2 us. Over it the
sign-off gives 59.21 mW and 0.363 % of drop. ``make power-report`` cuts the
window into 1 us slices. Nine read 58.1 to 58.5 mW, and the slice from 960.2
to 961.2 us, which holds the whole coincidence, reads 75.2 mW, with the
memories at 26.1 mW against 11.9. ``make power-peak`` ran the sign-off's power
and IR checks over that slice alone, in a folder of its own.

.. code-block:: text

   signoff run build/power_peak/outwash_blm.toml --only power,ir --out build/signoff_peak
   PASS  power        6 of 6 items passed
         note: activity is counted from 960199 to 961199 ns of the run's 1.05201e+06
   PASS  ir           2 of 2 items passed
         drop/VDD 0.41733 % (at most 1.6), 5.01 mV
         drop/VSS 0.44092 % (at most 1.6), 5.29 mV
   figures: power_mw=75.855 ir_drop_pct=0.441 ir_drop_mv=5.291

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.0.1
   * - energy step against the level-9 block end
     - 27 us before it
     - reload inside its write-back and staging pass
   * - sign-off window
     - 960 to 980 us, fixed
     - 955.2 to 965.2 us, from the run's figures
   * - power over the window (sign-off)
     - 59.39 mW
     - 59.21 mW
   * - drop over the window (sign-off)
     - 0.364 %
     - 0.363 %
   * - power over the highest 1 us slice (sign-off)
     - not measured (60.3 mW estimated for the three events together)
     - 75.86 mW
   * - drop over that slice (sign-off)
     - not measured
     - 0.441 % (5.29 mV, VSS)
   * - drop at 1.25 times that power
     - not measured
     - 0.551 %, against 2 %

The window reads slightly less than release 1.0's. That window lay in the
stream after the energy step, and the 10 us slices of the running stream
range from 54.6 to 59.6 mW. The coincidence adds 17 mW, but only over
0.8 us. The slices are analysed apart, and the analysis takes a memory's
access power from the state of its pins over the time analysed, so the ten
1 us slices of the window average 60.0 mW where the window reads 58.9 mW in
the same report. Over the window the threshold and cascade memories read
0.10 mW, against about 14 mW in their own slice. The highest slice is
therefore the figure held against the target.

The tables below come from ``make power-report`` on the same build, at the
typical corner with the sign-off's parasitics.

.. list-table:: Power in the sign-off window, 955.2 to 965.2 us (mW)
   :header-rows: 1

   * - Group
     - Internal
     - Switching
     - Leakage
     - Total
     - Share (%)
   * - registers
     - 20.40
     - 0.58
     - 0.01
     - 20.99
     - 35.6
   * - combinational logic
     - 3.30
     - 9.23
     - 0.00
     - 12.54
     - 21.3
   * - clock network
     - 7.23
     - 5.42
     - 0.06
     - 12.71
     - 21.6
   * - memories
     - 12.52
     - 0.00
     - 0.00
     - 12.53
     - 21.3
   * - pads
     - 0.05
     - 0.08
     - 0.00
     - 0.13
     - 0.2
   * - **total**
     - **43.50**
     - **15.32**
     - **0.07**
     - **58.89**
     - **100.0**

.. list-table:: Power in the sign-off window by unit, both lanes where there are two (mW)
   :header-rows: 1

   * - Unit
     - Flops
     - Clock gates
     - Other cells
     - Total
   * - range merge
     - 2.35
     - 0.02
     - 1.69
     - 4.05
   * - short window
     - 3.05
     - 0.04
     - 0.66
     - 3.75
   * - long window
     - 1.42
     - 0.04
     - 1.51
     - 2.98
   * - cascade
     - 5.23
     - 0.12
     - 4.24
     - 9.59
   * - threshold
     - 1.03
     - 0.13
     - 0.02
     - 1.18
   * - compare
     - 0.51
     -
     - 3.49
     - 4.00
   * - lane ports and diagnostic reads
     - 1.73
     -
     - 0.35
     - 2.08
   * - capture
     - 0.25
     -
     - 0.22
     - 0.47
   * - FIFOs
     - 2.46
     -
     - 0.22
     - 2.69
   * - slot timer
     - 0.42
     -
     - 0.08
     - 0.50
   * - register file
     - 0.76
     - 0.03
     - 0.04
     - 0.83
   * - SPI
     - 0.02
     -
     - 0.00
     - 0.02
   * - memory BIST
     - 0.60
     - 0.01
     - 0.00
     - 0.61
   * - permit
     - 0.17
     -
     - 0.00
     - 0.17
   * - resets, test clock muxes and gates
     - 0.04
     -
     - 0.01
     - 0.05
   * - clock trunk, tree and memory clock buffers
     -
     -
     - 12.26
     - 12.26
   * - channel memories (6)
     -
     -
     - 12.43
     - 12.43
   * - threshold memories (2)
     -
     -
     - 0.01
     - 0.01
   * - cascade memories (2)
     -
     -
     - 0.09
     - 0.09
   * - pads
     -
     -
     - 0.13
     - 0.13
   * - spare cells
     -
     -
     - 0.94
     - 0.94
   * - decap, fill and diodes
     -
     -
     - 0.05
     - 0.05
   * - not reached (ties at memory and pad pins)
     -
     -
     - 0.00
     - 0.00
   * - **all instances**
     -
     -
     -
     - **58.89**

.. list-table:: Workload power over the whole run in slices (mW)
   :header-rows: 1

   * - Slice (us)
     - Registers
     - Combinational
     - Clock
     - Memories
     - Total
     - Sign-off window
   * - 0.0 to 310.0
     - 13.02
     - 1.21
     - 9.67
     - 0.02
     - 23.94
     -
   * - 310.0 to 620.0
     - 12.86
     - 1.21
     - 9.50
     - 0.01
     - 23.61
     -
   * - 620.0 to 930.0
     - 13.53
     - 2.36
     - 10.00
     - 0.32
     - 26.26
     -
   * - 930.0 to 940.0
     - 20.80
     - 11.18
     - 12.66
     - 12.14
     - 56.91
     -
   * - 940.0 to 950.0
     - 20.85
     - 11.16
     - 12.68
     - 12.37
     - 57.19
     -
   * - 950.0 to 960.0
     - 21.02
     - 11.82
     - 12.67
     - 12.09
     - 57.73
     - partly
   * - 960.0 to 970.0
     - 21.13
     - 12.76
     - 12.74
     - 12.80
     - **59.57**
     - partly
   * - 970.0 to 980.0
     - 21.01
     - 12.77
     - 12.71
     - 12.37
     - 59.06
     -
   * - 980.0 to 990.0
     - 18.39
     - 11.24
     - 12.69
     - 12.12
     - 54.64
     -
   * - 990.0 to 1000.0
     - 18.45
     - 11.29
     - 12.71
     - 12.36
     - 55.02
     -
   * - 1000.0 to 1010.0
     - 18.41
     - 11.29
     - 12.69
     - 12.10
     - 54.73
     -
   * - 1010.0 to 1020.0
     - 18.46
     - 11.42
     - 12.71
     - 12.45
     - 55.27
     -
   * - 1020.0 to 1030.0
     - 18.41
     - 11.33
     - 12.69
     - 12.09
     - 54.68
     -
   * - 1030.0 to 1040.0
     - 11.81
     - 4.80
     - 8.33
     - 1.08
     - 26.16
     -
   * - 1040.0 to 1052.0
     - 10.64
     - 3.65
     - 7.58
     - 0.71
     - 22.75
     -

.. list-table:: The sign-off window in 1 us slices (mW)
   :header-rows: 1

   * - Slice (us)
     - Registers
     - Combinational
     - Clock
     - Memories
     - Total
     - On the window (%)
   * - 955.2 to 956.2
     - 21.34
     - 12.27
     - 12.66
     - 11.85
     - 58.24
     - -1.1
   * - 956.2 to 957.2
     - 21.39
     - 12.30
     - 12.67
     - 11.85
     - 58.34
     - -0.9
   * - 957.2 to 958.2
     - 21.39
     - 12.39
     - 12.67
     - 11.86
     - 58.44
     - -0.8
   * - 958.2 to 959.2
     - 21.37
     - 12.35
     - 12.66
     - 11.84
     - 58.35
     - -0.9
   * - 959.2 to 960.2
     - 21.42
     - 12.40
     - 12.67
     - 11.85
     - 58.46
     - -0.7
   * - 960.2 to 961.2
     - 22.72
     - 12.95
     - 13.24
     - 26.13
     - **75.17**
     - +27.6
   * - 961.2 to 962.2
     - 21.07
     - 12.71
     - 12.64
     - 11.66
     - 58.22
     - -1.1
   * - 962.2 to 963.2
     - 21.04
     - 12.63
     - 12.64
     - 11.66
     - 58.10
     - -1.4
   * - 963.2 to 964.2
     - 20.99
     - 12.63
     - 12.64
     - 11.66
     - 58.06
     - -1.4
   * - 964.2 to 965.2
     - 21.07
     - 12.79
     - 12.64
     - 11.66
     - 58.29
     - -1.0

Not checked
-----------

The highest 1 us slice was analysed on the final database only, since the ECO
changes wires of 21 nets and no cell. The ECO's window figure is its own
sign-off's. The kit's extra DRC rules were not run, as before.
