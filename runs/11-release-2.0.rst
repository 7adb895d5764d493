Release 2.0
===========

Release 2.0 cuts the power over the sign-off's window at the heaviest draw
from release 1.1's 59.21 mW to 39.91 mW, in the RTL of record and
in the flow together, on a new layout of the same pinout with the function
and the locked testbench unchanged. The goal is 53.3 mW (10 % below release
1.1), in both sign-off configurations; the highest 1 us slice, which
``make power-peak`` analyses apart, must not rise above release 1.1's
75.86 mW (design review P1).

``make signoff SIGNOFF_FLAGS=--record`` was run from a clean checkout of
commit 7914d60, with a copy of the locked limits beside it (``signoff lock``
then passed), and took 141 minutes, rc 0. It made
release 2.0 from its RTL to sealed, filled GDS and its views, which equalled
the committed ones, then the permit-force ECO on the frozen database.
``signoff run --release`` ran on both databases in the same build: release
2.0 gives SIGNOFF OPEN (mutants, the tool row) and the release bars SIGNOFF
FAIL on the same item; the permit-force ECO gives **SIGNOFF PASS**, 30 passed,
and SIGNOFF PASS under the release bars, 31 passed. Its final database and GDS
are byte-identical to those of a build of commit f1acdf1 (the last change to
the layout's sources), on which the power report, ``make power-peak``, ``make
path-report``, ``make clock-insertion``, ``make pad-list``, ``make census``
and the ECO's power report and ``make power-peak`` were run while the release
run went on; the same targets then ran on the release build, whose power
report gave the same 39.49 mW over the window and 60.85 mW over the highest
1 us slice. The kit's extra
DRC rules run in a configuration of their own (below).

.. image:: img/11-release-2.0.png
   :width: 500

Where the power went
--------------------

Release 1.1's power report over the window (58.89 mW; the sign-off reads
59.21 mW) splits into registers 21.0 mW, clock network 12.7 mW, combinational
logic 12.5 mW and memories 12.5 mW. By class, the clock tree's 2,114 buffers
took 10.65 mW, the 9,971 flops 20.04 mW, the memory clock chains' 99
buffers 1.23 mW. By register group, a flop clocked with no data change cost
about 5 uW (1.6 uW on the 40 MHz forwarded clocks): the FIFO storage words
(1,184 flops, 1.84 mW, written once in sixteen cycles), the lane's memory
read registers (320 flops, 1.6 mW), the threshold data word, the long
window's oldest words, the cascade's word and limit registers and the range
merge's words (about 3 mW together) all held their value through a
multiplexer on the ungated clock. The cascade's combinational logic took
4.2 mW and the compare unit's 3.5 mW, switching on idle items every cycle.

Each lever was judged at the clock tree stage with ``make power-estimate``,
the workload on that stage's netlist with placement parasitics (estimates,
not sign-off figures). On release 1.1's RTL and placement it read 58.97 mW,
against 58.89 mW on the routed database.

.. list-table:: Judged at the clock tree stage (make power-estimate)
   :header-rows: 1

   * - Change
     - Window (mW)
     - What it showed
   * - release 1.1 (RTL, flow, core)
     - 58.97
     - tree buffers 10.51 mW; 1,662 of 2,064 tree cells are sg13g2_buf_16
   * - buffer list without sg13g2_buf_16; cluster driver sg13g2_buf_4; root
       sg13g2_buf_8
     - (not run)
     - 1,682 to 1,850 sg13g2_buf_16 still in the tree: the builder sizes its
       cells by load from the whole library
   * - sg13g2_buf_16 barred while the trees are built
     - 57.55
     - tree buffers 8.99 mW, tree area 80,362 to 49,762 um2, skew 0.37 ns
   * - the same with sg13g2_buf_8 barred too
     - (not run)
     - skew 0.62 ns at the tree stage, over the target: not taken
   * - clusters of up to 100 um
     - (not run)
     - more leaves (2,077, 4.8 sinks each), not fewer: not taken
   * - memory clock chains of sg13g2_buf_4
     - 56.90
     - 74 buffers against 106, 1.29 to 0.56 mW
   * - the RTL's clock gates and operand isolation (release 1.1's core)
     - 39.24
     - flops 20.04 to 10.52 mW, synthesized gates 8.07 to 3.85 mW, tree
       buffers to 6.65 mW, the cascade 9.18 to 2.54 mW, memories unchanged

The savings on the final database
---------------------------------

The power report (``make power-report``, the workload's activity on the final
netlist with the sign-off's typical parasitics) splits both final databases
the same way, so each change shows in the unit or class that it touched. Its
window reads 39.49 mW on release 2.0 against 58.89 mW on release
1.1 (the sign-off reads 39.91 mW against 59.21 mW).

.. list-table:: Power over the window by unit and class, release 1.1 and 2.0 final databases (mW)
   :header-rows: 1

   * - Change (reason)
     - Where it shows
     - Release 1.1
     - Release 2.0
     - Saving
   * - FIFO storage words, read pointer and pop count gated (1,184 storage
       flops written once in sixteen cycles)
     - FIFOs
     - 2.69
     - 1.30
     - 1.39
   * - lane memory read registers gated (loaded only on a read)
     - lane ports and diagnostic reads
     - 2.08
     - 0.58
     - 1.50
   * - cascade word, limit, pop, block, end, late, write-back and engine
       registers gated; idle items isolated (switching on every idle cycle)
     - cascade (flops 5.23 to 1.19, other cells 4.24 to 1.04)
     - 9.59
     - 2.42
     - 7.17
   * - compare flags gated; level comparisons isolated to block ends
     - compare (other cells 3.49 to 1.33)
     - 4.00
     - 1.58
     - 2.42
   * - threshold data word, reload and fill/load counters gated
     - threshold
     - 1.18
     - 0.40
     - 0.78
   * - long window oldest words gated
     - long window
     - 2.98
     - 2.31
     - 0.67
   * - range merge words and residues gated
     - range merge
     - 4.05
     - 3.42
     - 0.63
   * - register file status, trip and cycle_high gated
     - register file
     - 0.83
     - 0.32
     - 0.51
   * - BIST sequence and stage addresses gated (idle in operation)
     - memory BIST
     - 0.61
     - 0.27
     - 0.34
   * - slot timer slot, turn and clear registers gated
     - slot timer
     - 0.50
     - 0.31
     - 0.19
   * - tree built without sg13g2_buf_16, and the gated branches idle
     - clock tree buffers (2,114 cells; 2,700)
     - 10.65
     - 7.02
     - 3.63
   * - memory clock chains of sg13g2_buf_4 (113 buffers, against 99, since
       the balanced tree comes later)
     - memory clock buffers
     - 1.23
     - 0.79
     - 0.44
   * - quadrant balance (10 trunk buffers at the taps)
     - clock trunk (the balance cells fall in the report's row of decap,
       fill and diodes)
     - 0.38
     - 0.58
     - -0.20
   * - unchanged: memories, short window, capture, permit, SPI, spare cells,
       pads, resets and test muxes
     - those rows
     - 18.06
     - 18.13
     - -0.07
   * - all
     -
     - 58.89
     - 39.49
     - 19.40

The clock tree's saving has two parts that the final database cannot
separate: at the clock tree stage on release 1.1's placement the cell choice
alone saved 1.52 mW of tree power (10.51 to 8.99 mW), and the rest follows
from the gated branches that no longer toggle. The cascade engine's gate
(design review G4) sits in the cascade's row; with 7 flops opened at every
slot start its share is under 0.05 mW. Over the window's highest 1 us slice
the power report reads 60.85 mW against 75.17 mW: the threshold and
cascade memories' burst of the cache reload is unchanged (about 14 mW), and
the logic around it draws less.


Layout runs
-----------

Each layout below ran from synthesis or from the stage that its change
touched; each took two to eight minutes to the final database and about 16
minutes more to filled GDS. Sign-off figures are from ``signoff run --only
slack,electrical,clocks`` on that database unless a full run is named.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Result
     - What followed
   * - gates on release 1.1's core
     - the RTL's gates and isolation, the tree without sg13g2_buf_16
     - final cells 1.026 mm2, 50.55 % of the core (under 51 %); setup
       +0.419 ns, hold +0.054 ns; electrical failed: the cascade memory's read
       data nets at 78.9 fF against their 64 fF limit at sign-off's maximum RC,
       where the flow's estimate had them under it
     - the core shrinks to hold 52 %; the router's first repair keeps 30 % of
       each capacitance limit in hand
   * - shrunk core (1958.88 x 1961.82 um, die 2722 um)
     - outline, capacitance margin (473 buffers in 450 nets)
     - 51.98 %; full sign-off: 27 passed, setup +0.613 ns, hold +0.051 ns,
       power 39.28 mW; crossings failed where a scan segment before a lockup
       latch ended on the front-end reset synchronizer's first stage; views
       stale
     - every segment's tail kept off a first stage; extra DRC rules on this
       GDS (below)
   * - pad feeds in fingers
     - each supply feed cut into fingers of at most 30 um (the extra rules'
       slit rule)
     - the router left 5 spacing markers on TopMetal2, where a grid strap met
       the ring inside a VSS feed's slot, 0.25 um from the fingers; with the
       slot filled over the strap's 15 um, clean; skew from the pad 0.624 ns
       at the slow corner against the 0.6 ns target
     - the quadrants' medians: south-west 2.26 ns, south-east 2.67 ns,
       north-west 2.52 ns, north-east 2.47 ns
   * - tree builder's skew limit 0.15 ns
     - ``CTS_MAX_SKEW``
     - the same tree, 0.624 ns
     - not taken
   * - late-branch tolerance 0.15 ns
     - ``BRANCH_TOLERANCE``
     - 0.916 ns: moving gates up loads their parents
     - not taken
   * - quadrant balance
     - each early quadrant's tree behind a chain of trunk buffers at its tap
     - 0.364 ns on the same placement
     - taken, with the scan fix
   * - release 2.0 (f1acdf1)
     - all of the above
     - 51.96 %, decap 60.0 % of the free rows, farthest cell 177.2 um from a
       spare group; the flow's estimate of skew 0.297 ns; slack, electrical and
       crossings pass
     - views made and committed; the release run


The kit's extra DRC rules
-------------------------

The kit's extra rules (``sg13g2_maximal.drc``) take over two hours on one
core on this die and about 70 minutes with eight jobs (``make extra-drc``
passes ``-j 8``); the shared layout settings leave them out of the sign-off
runs, so they run in ``signoff/outwash_blm_extra_drc.toml``, into folders of
their own (design review P5).

- Release 1.1's GDS, to learn the marker classes before the first GDS of the
  new layout: 8,863 s. Besides the 745 ``Pad.fR`` markers of the main rules
  (the kit's bond pad against its I/O cell, which the sign-off notes and does
  not count), the extra rules gave ``Slt.c.TM2`` 8 and ``Slt.c.TM1`` 2: top
  metal wider than 30 um both ways without slits, one marker on each of the
  ten supply feeds from the pads to the core ring (VDD feeds 55 um wide, VSS
  feeds 30.5 to 35.5 um, each about 72 um long). The layout is at fault; the
  feeds are now cut into fingers of at most 30 um, 5 um apart (the wide top
  metal spacing), which cleared both rules on windows round the ten feeds.
- The first routed, filled GDS of the new layout (the shrunk core, before the
  feed fix): the main rules gave the 745 ``Pad.fR`` markers alone; the extra
  rules' run was killed by the machine's memory limit (9.2 GB, while a full
  sign-off ran beside it) and gave no result.
- The GDS to be frozen (SHA-256 ``8b4b775dc7e96ef6...``, the release run's
  and the build of f1acdf1's alike): two runs were stopped (one by a command
  meant for a duplicate run, one by the memory guard that kept the release
  run going) and a third did not end before the session that started it. The
  fourth, on the release run's GDS with nothing else running beside it, took
  the drc group with eight jobs (``-j 8``, which splits the extra rules into
  six parts): 4,257 s, verdict PASS, 3 of 3 items. The extra rules report 292
  rules, every one with 0 markers, ``Slt.c.TM1`` and ``Slt.c.TM2`` among
  them; the main rules give the 745 ``Pad.fR`` markers alone, inside the
  kit's bond pads and I/O cells, which the sign-off notes and does not count.
  No marker class is left to judge on the frozen GDS. This run ended after
  the release run had applied the ECO to the same frozen database, so the
  ECO was then applied again, in a copy of the release build with the ECO's
  results removed (``make eco-layout``, 23 minutes, rc 0): the ECO's DEF,
  netlists and spare map came out byte-identical to the release run's, and
  its GDS too (SHA-256 ``01e0578b7642beb8...``). The ECO database of record
  is thus also the one made after the frozen GDS was judged.
- The ECO's GDS (SHA-256 ``01e0578b7642beb8...``, the release run's ECO
  build): a first run was stopped for memory beside the release run; the
  second, on the same GDS and DEF (``-D gds=... -D def=...``, as ``make
  eco-extra-drc`` passes them) with four jobs, beside the frozen GDS's run
  for its last 21 minutes: 5,118 s, verdict PASS, 3 of 3 items, the same 292
  rules with 0 markers each and the same 745 ``Pad.fR`` markers inside the
  kit's cells.

Excerpt of both runs (``signoff run signoff/outwash_blm_extra_drc.toml --only
drc``, the frozen GDS with ``-j 8``, the ECO's with ``-j 4``)::

    frozen GDS
    PASS  drc          3 of 3 items passed, 4257 s
            note: not counted: 745 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
    ECO GDS
    PASS  drc          3 of 3 items passed, 5118 s
            note: not counted: 745 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

    scripts/drc_markers.py, the same on both
    drc markers: 745 in 6 rules, from back.lyrdb, density.lyrdb, extra0.lyrdb, extra1.lyrdb, extra2.lyrdb, extra3.lyrdb, extra4.lyrdb, extra5.lyrdb, front.lyrdb, wells.lyrdb
    Pad.fR_M2                     379  Metal2               back
    Pad.fR_TM2                     90  TopMetal2            back
    Pad.fR_M3                      69  Metal3               back
    Pad.fR_M4                      69  Metal4               back
    Pad.fR_M5                      69  Metal5               back
    Pad.fR_TM1                     69  TopMetal1            back


The permit force on release 2.0
-------------------------------

The ECO's copy of the project applies ``eco/permit_force.patch`` (CONTROL[2]
forces both permits low), copies release 2.0's final database, DEF and GDS as
the frozen ones, and reconnects spare cells by ``flow/eco_permit_force.tcl``.
The spare flops stay sinks of the core clock tree (design review P4), so the
ECO adds no sink to it. The groups are named: with the nearest ones,
``spare_10_11`` and ``spare_9_11`` of the east column, the spare check counted
26 cells beyond 200 um of a whole group (266.1 um at most), since
``spare_9_11`` is the only group within reach of cells along the core's east
edge; with ``spare_9_10`` for ``permit_b``, 277 um from its register, the
farthest cell stays at 177.2 um.

.. code-block:: text

   eco: register in spare_6_7, permit_a mux in spare_10_11, permit_b mux in spare_9_10
   eco: spare_6_7_flop (sg13g2_dfrbp_1) at 1590.5, 1423.2 um
   eco: spare_6_7_mux (sg13g2_mux2_1) at 1589.3, 1427.0 um
   eco: spare_10_11_buf_1 (sg13g2_buf_2) at 2224.6, 2058.2 um
   eco: spare_10_11_mux (sg13g2_mux2_1) at 2228.2, 2058.2 um
   eco: spare_9_10_buf_1 (sg13g2_buf_2) at 2061.8, 1952.4 um
   eco: spare_9_10_mux (sg13g2_mux2_1) at 2065.4, 1952.4 um
   eco: 18 nets routed again
   eco: 0 router markers, 0 nets over the antenna ratio
   eco nets: 20 nets differ (6 added, 12 connection, 2 wiring only)
   check-eco-xor: PASS, 21 base layers identical
   check-spares: PASS, 142 whole spare groups (3 used by an ECO), 46518 standard
     cells, the farthest (load_slew5623) 177.2 um from a group, Manhattan, at most 200 um

.. image:: img/11-permit-force-eco.png
   :width: 400

Worst paths through the ECO's nets (``make eco-paths``, the ECO sign-off's
parasitics, on the build of f1acdf1, whose ECO database is byte-identical to
the release run's): setup +3.202 ns at slow (``u_core.u_regfile.command_data[2]``
into CONTROL[2]), +3.575 ns into ``permit_a`` through ``spare_10_11_mux`` and
+4.239 ns into ``permit_b`` through ``spare_9_10_mux``; hold +0.276 ns at
fast (``command_data[2]``). The ECO's worst setup path is the design's SPI
input at +0.325 ns (+0.334 ns before it), and its hold +0.084 ns.


Evidence for the gates
----------------------

Every new gate has its own evidence (design review P3), in ``make test``
(``.ci/run`` with an empty HOME on commit b643670 passed in 34 minutes; its
checks are those of the release commit with the open-tool proof's test cases
renamed and its time budget raised):

.. code-block:: text

   gate-equiv: blm_async_fifo   18 gates  PASS proved equal          (resets held inactive)
   gate-equiv: blm_capture       0 gates  PASS proved equal
   gate-equiv: blm_threshold    39 gates  PASS proved equal          (from rst_n)
   gate-equiv: blm_long_window   6 gates  PASS proved equal
   gate-equiv: blm_cascade      41 gates  PASS proved equal          (from rst_n)
   gate-equiv: blm_range_merge   5 gates  PASS proved equal
   gate-equiv: blm_mbist         9 gates  PASS proved equal          (from rst_n)
   gate-equiv: blm_regfile      24 gates  PASS proved equal
   gate-equiv: blm_slot_timer    3 gates  PASS proved equal
   gate-equiv: blm_mbist        equiv_narrow_enable.patch  PASS differs, as it must
   gate-equiv-open: blm_compare  57 points proved, induction of depth 1 (25 s)
   gate-equiv-open: blm_lane  14,810 points proved, induction of depth 1 (620 s)
   gate-equiv-open: the flag, isolation and rdata patches leave points unproven, as they must
   gate-wrong-enable: bist_address, mbist_sequence (bist), status (link),
     threshold_word, trip (thresholds), lane port check (workload): each fires
     its assertion of the RTL; the RTL passes every run named
   gate-cosim: FIFO, 2.0 against 1.1: 6 scenarios match (4 s)
   gate-cosim: lane, 2.0 against 1.1: 6 scenarios match (19 s); with the spare
     gate's enable broken: mismatch in cycle 2242, as it must

The equivalence checker left two units undecided with the gates taken as
enables: the compare unit at about 500 s, from reset too (its hint stages
could not be read, since the unit gained a test enable port that release
1.1's lacks), and the lane at 930 s from reset. An open tool stands in for
both (tools notes). The lane's proof takes release 2.0's sub-units on both
sides, so the sub-units rest on their own proofs; the combination is an
argument. The BIST stage's address gate is narrower than its old load
condition at the stage's ports and is left off the list: its assertion is its
evidence. The FIFO is compared with its resets held inactive; its gates'
reset-open terms are compared by the co-simulation (resets alone and together
in traffic) and kept off the clock edge by the removal checks (design review
G7).

A first review of the datapath's gates reported Yosys proofs of five units;
their logs ended with unproven points and the script did not assert, so that
claim was not taken. The open-tool proof above was written afresh, with
``equiv_status -assert``, and was seen to fail on the three wrong patches.

The second review (G7 to G11) found no functional fault; its FIFO finding was
shown by a side-by-side simulation with a reset released exactly at a clock
edge, which static timing excludes.


Sign-off
--------

.. code-block:: text

   release 2.0 (make signoff)
   PASS  rebuilt      10 of 10 items passed
   PASS  lock         3 of 3 items passed
   PASS  equiv        6 of 6 items passed
         note: compared only with scan_en = 0, test_mode = 0
   PASS  crossings    19 of 19 items passed
   PASS  bench        18 of 18 items passed
   PASS  coverage     3 of 3 items passed
   PASS  electrical   28 of 28 items passed
   PASS  slack        63 of 63 items passed
   PASS  power        6 of 6 items passed
         note: activity is counted from 955199 to 965178 ns of the run's 1.05201e+06
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   OPEN  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught
   PASS  lvs          26 of 26 items passed
   PASS  drc          3 of 3 items passed
         note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
         note: not counted: 745 markers inside black boxes, where a bond pad meets its I/O cell
   PASS  goals        5 of 5 items passed
         power_mw 39.913 (at most 53.3); die_area_um2 7.4093e+06 (at most 7.4093e+06)
   SIGNOFF OPEN outwash_blm (not signed off): 29 passed; open: mutants;
                not applicable: frozen, levels, faults, record
   figures: setup_slack_ns=0.33371 hold_slack_ns=0.084334 power_mw=39.913
            die_area_um2=7.4093e+06 cell_area_um2=1.0259e+06 synth_cells=34133
   ir drop/VDD 0.25292 % (at most 1.6), 3.03 mV
   ir drop/VSS 0.28683 % (at most 1.6), 3.44 mV
   check-scan: PASS, chains of 5007/4963 flops shift a pattern from scan_in to scan_out in exactly their length
   check-reset4: PASS, 6 control outputs known in 15415 samples from the assertion of rst_n through two resets
   check-bist: PASS, memory BIST of 10 memories started over SPI passes on 7_final.v, done by cycle 10666
   check-permits: PASS, permit registers with disjoint gate cones, 64.3 um apart
   check-utilization: PASS, 51.96 % (1.0259 mm2 of cells and 0.9711 mm2 of macros over a core of 1958.88 x 1961.82 um)
   check-decap: PASS, decap covers 60.0 % of the free row area
   check-spares: PASS, 145 whole spare groups (0 used by an ECO), the farthest 177.2 um from a group
   check-tm2: PASS, 95 TopMetal2 lines wider than 5 um, 0 places under 5 um where they run side by side over 50 um
   check-clock: PASS, insertion/skew/slew in ns: slow func 2.95/0.30/0.33, typical func 1.88/0.20/0.21,
     fast func 1.27/0.14/0.14; limits 3.5 ns insertion and 0.6 ns skew in func and bist
   equiv-final: the netlist differs from release 1.0's RTL, as it must

.. code-block:: text

   permit-force ECO (make eco-signoff)
   PASS  rebuilt      12 of 12 items passed
   PASS  frozen       7 of 7 items passed
         ports, clock_tree, placement, base_layers, pins, pin_order, outline: 0 changes
   PASS  slack        63 of 63 items passed
   PASS  mutants      2 of 2 items passed
         all: 86.667 % (at least 85), 26 of 30 caught; control: 20 of 20
         note: nothing fails under the pending row outwash_blm_eco:mutants:all: remove the row
   PASS  goals        9 of 9 items passed
         power_mw 39.914 (at most 53.3); cells_added, cells_removed, cells_moved, cells_resized 0
   SIGNOFF PASS outwash_blm_eco: 30 passed; not applicable: lock, levels, faults, record
   figures: setup_slack_ns=0.32529 hold_slack_ns=0.084334 power_mw=39.914
   ir drop/VSS 0.28683 % (at most 1.6), 3.44 mV
   check-spares: PASS, 142 whole spare groups (3 used by an ECO), the farthest 177.2 um from a group
   check-clock: PASS, slow func 2.95/0.30/0.33 (insertion/skew/slew, ns)

   signoff run --release
   SIGNOFF FAIL outwash_blm (not signed off): 30 passed; failed: mutants (62 min)
   SIGNOFF PASS outwash_blm_eco: 31 passed (68 min)

The ECO's patched testbench, with its own run of the permit force, also
catches survivor 7 of the design's draw (the DRAIN decode), so the ECO's
mutant check passes with 26 of 30, and its pending row, under which nothing
fails, has left ``signoff/pending``. The ECO's lock check has no copy of the
locked limits beside its copy of the project (N/A); the design's passed.

Over the highest 1 us slice of the window (960.199 to 961.199 us, ``make
power-peak``), the sign-off gives release 2.0 61.83 mW and a drop of 0.383 %
(4.6 mV, VSS) and 0.362 % (4.34 mV, VDD), 0.48 % at 1.25 times that power
against 2 %; the permit-force ECO gives 61.84 mW and the same drops (0.383 % VSS, 0.362 % VDD). The power report gives 39.49 mW over
the window and 60.85 mW over that slice.

Worst paths (``make path-report`` with the sign-off's parasitics):

.. code-block:: text

   setup, func, slow: +0.334 ns, spi_mosi to u_core.u_spi.shift[0] (spi_sclk):
     input port 0.246, logic 3.895, pad 0.907, setup 0.346
   setup, func, slow: +0.347 ns, u_core.u_hist[4].u_sram.u_macro to
     u_core.g_lane[1].u_lane.u_long_window.g_channel[1].oldest_q[13] (clk): SRAM access 6.746
   hold, func and scan, fast: +0.084 ns, u_core.g_lane[0].u_lane.u_range_merge.residue_q[14] to
     u_core.u_mbist.g_hist[0].u_stage.data[12], skew -0.217 (a gated residue register behind its gate)
   clock-to-pad at 10 pF, slow: permit_a 8.791 ns, permit_b 8.735 ns, irq 9.576 ns, against 12 ns

The memory read path that bound release 1.1 (+0.452 ns) is now +0.347 ns:
the balanced tree brings the registers 0.4 ns later, and the memory clock
chains, built to arrive 0.15 ns ahead of the median register, longer with it
(113 buffers). The worst setup path is the SPI data input to the shift register, with 3.9 ns
of gates and buffers behind its pad.



Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 2.0
     - Permit force on 2.0
   * - power over the window (sign-off)
     - 59.21 mW
     - 39.91 mW
     - 39.91 mW
   * - power over the highest 1 us slice (sign-off)
     - 75.86 mW
     - 61.83 mW
     - 61.84 mW
   * - IR drop, window; highest slice
     - 0.363 %; 0.441 %
     - 0.287 %; 0.383 %
     - 0.287 %; 0.383 %
   * - setup, hold (ns)
     - +0.452, +0.047
     - +0.334, +0.084
     - +0.325, +0.084
   * - clock insertion and skew of clk, slow (own check)
     - 2.55, 0.44 ns
     - 2.95, 0.30 ns
     - 2.95, 0.30 ns
   * - clock gates; flops
     - 172; 9,971
     - 272; 9,971
     - 272; 9,971 and one spare flop used
   * - cell area; utilization; die
     - 1.085 mm2; 52.05 %; 2749 um
     - 1.026 mm2; 51.96 %; 2722 um
     - the same
   * - farthest cell from a whole spare group
     - 172.1 um (148 groups)
     - 177.2 um (145)
     - 177.2 um (142)
   * - base layers identical to the frozen database
     - 21 of 21 (against release 1.0)
     - (the frozen database)
     - 21 of 21
   * - mutants
     - 25 of 30
     - 25 of 30
     - 26 of 30 (passes)


Not covered
-----------

- Mutants: 25 of 30 caught over all modules and 20 of 20 in control logic against at least 26 (the tool row of
  ``signoff/pending``). Release 2.0's draw has five survivors: the DRAIN
  decode (proved equal in release 1.1, now undecided on the gated slot
  timer, also with the gates taken as enables), ``slot_on_q`` without its
  reset (it differs at the cascade's ports, where no clear pass need follow
  a reset; on the chip the clear pass writes it before it is read: an
  argument), a staged bound's gate enable term (undecided), and the two
  test-mode reset bypasses (they change no pin).
- The sign-off's equivalence and register checks hold ``test_mode`` at 0;
  ``make equiv-final`` proves the final netlist with ``test_mode`` free.
- No new gate is compared with the test enable high: the equivalence holds
  it low and the testbench never clocks with it high. Scan shift through the
  gates is shown by ``check-scan`` on the final netlist (design review G11).
- The lane's equivalence takes release 2.0's sub-units on both sides; the
  sub-units rest on their own proofs, so the combination is an argument
  (design review G9). The FIFO's gates are compared with its resets inactive
  (G7).
- The kit's extra DRC rules did not complete on the first GDS of the new
  layout (memory), so that GDS had its main rules alone; on the frozen GDS
  and the ECO's they ran to the end with no marker (see above). The run on
  the frozen GDS ended after the release run's ECO; the ECO applied again
  after it gave byte-identical results.
- The flow's own final timing report, which times the pad inputs with the
  constraints' driving cell on the pads' 1.85 pF, shows -2.42 ns on
  ``rst_n``'s bound through the reset bypasses; the sign-off, which drives
  the ports as the specification's board does, gives +0.616 ns on the same
  path. The six hold buffers on that path come from the scan mode's removal
  and gating checks of ``rst_n``, which in test mode reaches the reset
  synchronizers' flops and, through the bypasses, the clock gates' test
  inputs, against a clock tree 0.4 ns later than release 1.1's.
- Exits 5 and 6 of the ``test_mode`` run still change ``test_mode`` while
  ``clk`` runs, which the interface does not allow; they pass.

