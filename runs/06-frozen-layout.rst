Frozen layout from a clean checkout
===================================

``make signoff SIGNOFF_FLAGS=--record`` was run from a clean checkout of
commit 31beb50, with the RTL frozen and the outline fixed: synthesis,
floorplan, grid, placement with scan, clock tree, routing, seal ring and fill,
then the whole sign-off run in all three modes at all three corners, the
project's own scripts, and the metal-only ECO (``07-metal-eco.rst``). The
layout stages and the fill took 19 minutes and the sign-off run 41, most of
it in DRC. The routed DEF is identical to that of the run in the working tree
before it, so the layout repeats exactly at eight threads. The lock check has
nothing to compare in a checkout of the project alone; in the working tree it
passes.

.. image:: img/06-frozen-layout.png
   :width: 500

.. code-block:: text

   PASS  bench        18 of 18 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  crossings    19 of 19 items passed
   PASS  slack        63 of 63 items passed
   PASS  clocks       36 of 36 items passed
   PASS  electrical   28 of 28 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          26 of 26 items passed
   PASS  drc          3 of 3 items passed
   OPEN  mutants      24 of 30 caught (at least 85 %)
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN outwash_blm (not signed off): 27 passed; open: mutants;
                not applicable: lock, frozen, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.452346 hold_slack_ns=0.04656 power_mw=56.6072
            utilisation_pct=52.05 ir_drop_pct=0.351 drc_violations=0

.. code-block:: text

   check-scan: PASS, chains of 5008/4963 flops shift a pattern from scan_in to
               scan_out in exactly their length
   check-reset4: PASS, 6 control outputs known in 15415 samples
   check-bist: PASS, memory BIST of 10 memories started over SPI passes on 7_final.v
   check-permits: PASS, disjoint gate cones, 56.7 um apart
   check-utilization: PASS, 52.05 %
   check-decap: PASS, decap covers 60.0 % of the free row area
   check-spares: PASS, the farthest cell 172.1 um from a group
   check-tm2: PASS, 0 places under 5 um (closest 5.00 um)
   check-clock: PASS, slow func 2.61/0.42 ns, fast func 1.22/0.20 ns insertion/skew

Three changes since the previous record closed its misses.

- Scan: a lockup latch in front of a falling-edge capture register held one
  bit, so chain 1 shifted one cycle late. The falling-edge segments now lead
  each chain with no latch behind them, since such a flop launches half a
  cycle before the next rising edge, and lockup latches stand only between
  segments of the same edge. The shift bench also applies ``scan_in`` 1 ns
  after the falling edge instead of in the same time step, which raced with a
  falling-edge first flop. The floorplan check holds the chains to this rule
  and fails on the old layout.
- Fill: the metal fill placed runs of squares off the 5 nm grid, and the
  GatPoly fill reached to 0.95 um from the seal ring's Activ and pSD rings.
  The runs are now snapped to the grid with 5 nm more margin, and the fill
  keeps 1.1 um inside the seal ring. DRC has no marker, density included.
- The new placement and routing no longer show the scan-mode hold miss of
  5 ps or the spare tie net that the extraction left partly open, so no ECO
  round was needed for them.

The testbench gained a test-mode reset run and a late-lane re-comparison
check, which catch one more mutant over all modules and one more in control
logic. The six mutants left are listed as the one open item.

.. list-table::
   :header-rows: 1

   * - Figure
     - Final layout (05)
     - Frozen layout (06)
   * - setup slack (slow)
     - +0.410 ns
     - +0.452 ns
   * - hold slack (worst)
     - -0.005 ns
     - +0.047 ns
   * - utilization
     - 51.93 %
     - 52.05 %
   * - placed cells
     - 51,676
     - 51,887
   * - IR drop
     - 0.352 % at 55.9 mW
     - 0.351 % at 56.6 mW
   * - DRC markers
     - 726 GFil.d, fill off grid
     - 0
   * - scan chains
     - chain 1 one cycle late
     - 5,008 and 4,963 flops, both exact
   * - mutants (all, control)
     - 23 of 30, 19 of 20
     - 24 of 30, 20 of 20
