Release 2.1
===========

Release 2.1 mends four faults of the request handshake between the SPI target
and the register file (design review S17 to S20) in the RTL of record, and
lays the design out again with release 2.0's flow, settings, outline and
pinout. The permit force is made again by its script on the new frozen
database.

The release run started from a clean checkout of commit c319442, with a copy
of the locked limits beside it, as ``make signoff SIGNOFF_FLAGS="--record
--release"`` (87 minutes, rc 2). It made release 2.1 from its RTL to sealed,
filled GDS and its views, the project's own checks, ``make equiv-final``, the
permit-force ECO on the frozen database with its GDS, views and checks. Both
sign-off runs in it stopped at once with SIGNOFF ERROR, since the command
records figures only in a run of its own and not under the release bars. The
sign-off was then run by hand in the same build: ``signoff run
signoff/outwash_blm.toml --record`` (71 minutes) and the ECO's configuration
with ``--record`` in its copy, each of which renewed its rows of
``runs/signoff.csv``, then each with ``--release`` against those rows.
With its figures recorded, release 2.1 gives **SIGNOFF PASS** (30 passed) and
the ECO **SIGNOFF PASS** (30 passed). Under the release bars, release 2.1
gives **SIGNOFF PASS** (31 passed, the record check included) while the ECO's
run under the release bars, started after its record run, had passed 19 checks
with none failed after 41 minutes, when the records were closed; it did not
finish.

.. image:: img/12-release-2.1.png
   :width: 500

The faults and the change
-------------------------

All four lay in ``blm_spi_slave`` and ``blm_regfile`` from release 1.0 on, and
showed only with ``clk`` stopped or the core domain just out of reset, which
the interface allows.

- The SPI target loaded the held request's direction and address at the 8th
  rising edge of every frame and its data at the 48th, whether or not the
  request already held had been taken. A frame shifted while a request waited
  for ``clk`` gave that request its own address and direction, and a whole
  frame its data (S17).
- The shifter took read data whenever the synchronized answer equalled the
  request toggle, which also holds once a second request has cancelled the
  first, so a read that cancelled a waiting request shifted out the last
  answer (S18).
- For three cycles after its reset the register file copied the synchronized
  toggle into its own, which took a waiting request as answered. It was meant
  for a simulation from a random state, but it also dropped the first frame
  after ``rst_n`` with ``clk`` stopped (S19), and after an ``rst_n`` in test
  mode with the clocks stopped, since the core's reset synchronizer, cleared
  and not clocked since, holds the core in reset again when ``test_mode``
  falls (S20).

The frame in progress now keeps its direction and address in a header of its
own (eight flops). The held fields load only at a request edge at which the
synchronized answer equals the toggle, so a waiting request keeps its own
fields; a request made while one waits only toggles again, which cancels both
as before. A read frame notes at its 8th edge whether its request was made with
none waiting (one flop) and takes read data only then. The register file's
window after reset is gone (two flops fewer).

A simulation from random register values now needs another way to come up
clean: the SPI domain has no clock while ``rst_n`` is low, and an asynchronous
reset acts in simulation only at its edge. Every testbench run therefore starts
with ``spi_cs_n`` pulsed low with ``rst_n`` high, which clears the SPI reset
hold, and then lowers ``rst_n``, so that the hold, and with it every SPI
register, sees an edge. Without it the ``spi`` run from random start seed 6
failed on a register written by the random toggle.

Tests
-----

Each case has a test in the run where it belongs. On release 2.0's RTL (the
two files from commit f3d5c88, with the tests added to the testbench of
commit 749e6a8, Verilator as the sign-off builds it, every error reported)
they fail as below; on the RTL of record all twelve runs pass.

.. code-block:: text

   spi (5 errors)
     waiting write, then a cut write: register 0x0b reads 00000000, expected 000040f4
     waiting write, then a cut write: register 0x02 reads 000000f4, expected 00000040
     waiting write, then a whole write: register 0x0b reads 00000000, expected 000040f4
     waiting read, then a cut write: register 0x0b reads 00000040, expected 00000000
     a MEM_DATA read that cancelled a waiting write shifted out 00005a5a, expected 0
   reset (1 error)
     write before clk started after rst_n: IRQ_ENABLE reads 00000000, expected 000040f4
   test_mode (4 errors, every trial)
     exit after rst_n, trial 0: IRQ_ENABLE reads 00000000, expected 000040f1
       (spi_cs_n high at the exit, clk 100 ns later)

The test-mode trials hold ``rst_n`` low for 100 to 200 ns with every clock
stopped, let ``test_mode`` fall with ``spi_cs_n`` high or falling with it, and
start ``clk`` 100 ns to 2 us after the frame. A probe of the ``reset`` case
found IRQ_ENABLE written at the 6th rising edge of ``clk`` after it starts,
which the interface now states (6th or 7th).

All twelve runs were also run from random register values (Verilator as the
sign-off builds the bench, ``+verilator+rand+reset+2``, seeds 1, 3 and 7):
every run passes. Before the start sequence, seeds 1 and 3 stopped on the
lane's port assertions at the first clock edge, whose reset synchronizers had
seen no edge either. The bench's twelve runs take 61 to 82 s together on this
machine under load, over the 40 s that the sign-off's note asks for (69 s
before the new tests).

The reference of ``make gate-equiv`` is release 1.1's RTL with this change
applied (``scripts/release_patch.sh``), since the register file's window is no
clock gate; the register file's 24 gates are proved equal to it in 11 s.

Layout
------

The flow ran unchanged from synthesis to filled GDS in about 25 minutes on
commit 749e6a8, the RTL change, with the views then committed; the release
run's layout is byte-identical to it (GDS SHA-256 ``43f35eb5c43c994b...``). The
figures against release 2.0's release run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - setup, slow corner, all modes (sign-off)
     - +0.334 ns
     - +0.452 ns
   * - hold, all modes and corners (sign-off)
     - +0.084 ns
     - +0.071 ns
   * - power over the window at the heaviest draw (sign-off)
     - 39.91 mW
     - 39.93 mW
   * - static IR drop over the window (sign-off)
     - 0.287 %
     - 0.287 % (3.45 mV)
   * - synthesized cells; placed standard cells
     - 34,133; 48,107
     - 34,228; 48,221
   * - cell area; utilization (own script)
     - 1.0259 mm2; 51.96 %
     - 1.0291 mm2; 52.05 %
   * - wire length
     - 3.633 m
     - 3.725 m
   * - scan chains
     - 5,007 and 4,963 flops
     - 5,016 and 4,963 flops
   * - clock insertion and skew of clk at slow, extracted (own script)
     - 2.95 ns, 0.30 ns
     - 2.87 ns, 0.42 ns
   * - farthest cell from a whole spare group (own script)
     - 177.2 um
     - 177.5 um
   * - line and branch coverage
     - 99.1 %, 98.7 %
     - 99.1 %, 98.9 %
   * - mutants caught, all modules and control logic
     - 25 of 30 (tool row), 20 of 20
     - 26 of 30, 20 of 20

The clock tree was built again on the new placement by the same settings; its
skew at the slow corner rose from 0.30 to 0.42 ns, within the 0.6 ns target,
and the sign-off's clock checks pass. The flow's own final report shows -2.04
ns on ``rst_n``'s bound through the reset bypasses (release 2.0: -2.42 ns) and
hold misses down to -0.76 ns at the front-end capture inputs, where it drives
the pads from the constraints' driving cell; the sign-off, which drives the
ports as the specification's board does, passes both.

The permit force on release 2.1
-------------------------------

The ECO script took the same spare groups on the new placement, with 21 base
layers identical to the frozen GDS:

.. code-block:: text

   eco: write strobe of CONTROL taken inverted from _03807_
   eco: register in spare_6_7, permit_a mux in spare_10_11, permit_b mux in spare_9_10
   eco: reset of spare_6_7_flop from net6521, now 6 loads
   eco: spare_6_7_flop (sg13g2_dfrbp_1) at 1593.4, 1423.2 um
   eco: spare_6_7_mux (sg13g2_mux2_1) at 1586.9, 1427.0 um
   eco: spare_10_11_buf_1 (sg13g2_buf_2) at 2224.1, 2065.8 um
   eco: spare_10_11_mux (sg13g2_mux2_1) at 2227.7, 2058.2 um
   eco: spare_9_10_buf_1 (sg13g2_buf_2) at 2068.6, 1952.4 um
   eco: spare_9_10_mux (sg13g2_mux2_1) at 2074.6, 1952.4 um
   eco: 18 nets routed again
   eco: 0 router markers, 0 nets over the antenna ratio
   check-eco-xor: PASS, 21 base layers identical
   eco nets: 18 nets differ (6 added, 12 connection)

.. image:: img/12-permit-force-eco.png
   :width: 400

Mutants
-------

The sign-off's draw comes from each expression's text, and the change moved
it. On a full run of commit 749e6a8 and in the release run the mutant check
passes with 26 of 30 caught over all modules and 20 of 20 in control logic;
the command then asked for the tool row to be removed, since nothing failed
under it, and it was. A first release run, of commit 7484615 with the row
still in place, was stopped during its GDS fill for this, and the release run
above started over from commit c319442. Four survivors stand:

.. code-block:: text

   survivor 3: rtl/blm_cascade.sv:265: u_core.g_lane[1].u_lane.u_cascade.slot_on_q is never reset
   survivor 8: rtl/blm_slot_timer.sv:105: u_core.u_slot_timer.state_q[1] stuck at 0 in 'state_q == DRAIN'
   survivor 10: rtl/blm_test_mux.sv:10: u_core.u_core_reset_sync.u_bypass.select stuck at 0
   survivor 28: rtl/blm_cascade.sv:597: '~item_4.writeback' stuck at 1, in the enable of a staged bound's gate

They are of the kinds that survived release 2.0's draw (a register whose reset
changes no output, the DRAIN decode, a test-mode reset bypass and a staged
bound's enable term), which ``make mutant-proofs`` covers with its own proofs.
None has a new test in this release.

The kit's extra DRC rules
-------------------------

The kit's extra rules run in their own configuration
(``signoff/outwash_blm_extra_drc.toml``), on the frozen GDS of the build of
commit 749e6a8 (``43f35eb5...``, equal to the release run's) and on the
ECO's GDS (``d0879cc8...``, the release run's, equal to that build's).

- The frozen GDS, with four jobs beside the release run: 6,515 s, verdict
  PASS, 3 of 3 items. Every extra rule has 0 markers; the main rules give only
  the 745 ``Pad.fR`` markers inside the kit's bond pads and I/O cells, which
  the sign-off notes and does not count.
- The ECO's GDS: not judged. A first run with three jobs was stopped by the
  memory guard that kept the sign-off runs going, and a second, with three
  jobs beside the sign-off runs, had finished three of its ten parts
  (density and two of the six extra parts, 0 markers) after 67 minutes, and
  was stopped so that the ECO's sign-off under the release bars could end
  before the records were closed. The ECO changes the wiring of 18 nets and
  nothing else; the main rules pass on its GDS in its own sign-off.

.. code-block:: text

   frozen GDS
   PASS  drc          3 of 3 items passed, 6515 s
           note: not counted: 745 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   drc markers: 745 in 6 rules, from back.lyrdb, density.lyrdb, extra0.lyrdb, extra1.lyrdb, extra2.lyrdb, extra3.lyrdb, extra4.lyrdb, extra5.lyrdb, front.lyrdb, wells.lyrdb
   Pad.fR_M2                     379  Metal2               back
   Pad.fR_TM2                     90  TopMetal2            back
   Pad.fR_M3                      69  Metal3               back
   Pad.fR_M4                      69  Metal4               back
   Pad.fR_M5                      69  Metal5               back
   Pad.fR_TM1                     69  TopMetal1            back


Sign-off
--------

Release 2.1, ``signoff run signoff/outwash_blm.toml -j 8 --record`` (4,274 s):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      10 of 10 items passed, 3 s
   PASS  design       14 of 14 items passed, 7 s
   PASS  size         2 of 2 items passed, 19 s
   PASS  structure    7 of 7 items passed, 53 s
   PASS  equiv        6 of 6 items passed, 205 s
   PASS  bench        18 of 18 items passed, 287 s
   PASS  crossings    19 of 19 items passed, 316 s
   PASS  antenna      1 of 1 items passed, 676 s
   PASS  grid         11 of 11 items passed, 720 s
   PASS  parasitics   3 of 3 items passed, 744 s
   PASS  electrical   28 of 28 items passed, 746 s
   PASS  corners      15 of 15 items passed, 750 s
   PASS  placement    3 of 3 items passed, 768 s
   PASS  coverage     3 of 3 items passed, 834 s
   PASS  slack        63 of 63 items passed, 848 s
   PASS  exceptions   3 of 3 items passed, 1310 s
   PASS  clocks       36 of 36 items passed, 1312 s
   PASS  constrained  26 of 26 items passed, 1312 s
   PASS  sdc          35 of 35 items passed, 1312 s
   PASS  power        6 of 6 items passed, 1545 s
   PASS  rtl          7 of 7 items passed, 1554 s
   PASS  routing      6 of 6 items passed, 2582 s
   PASS  macros       15 of 15 items passed, 2645 s
   PASS  gatesim      24 of 24 items passed, 2646 s
   PASS  lvs          26 of 26 items passed, 2682 s
   PASS  ir           2 of 2 items passed, 2720 s
   PASS  mutants      2 of 2 items passed, 3086 s
   PASS  drc          3 of 3 items passed, 4263 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS outwash_blm: 30 passed; not applicable: frozen, levels, faults, record

The permit-force ECO, ``signoff run signoff/outwash_blm_eco.toml -j 4 --record``
in its copy (6,244 s; the lock check, N/A, has no locked limits beside the
copy and is left out):

.. code-block:: text

   PASS  rebuilt      12 of 12 items passed, 1 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 15 s
   PASS  structure    7 of 7 items passed, 45 s
   PASS  equiv        6 of 6 items passed, 207 s
   PASS  crossings    19 of 19 items passed, 305 s
   PASS  frozen       7 of 7 items passed, 498 s
   PASS  antenna      1 of 1 items passed, 1174 s
   PASS  placement    3 of 3 items passed, 1180 s
   PASS  lvs          26 of 26 items passed, 2190 s
   PASS  parasitics   3 of 3 items passed, 2254 s
   PASS  electrical   28 of 28 items passed, 2255 s
   PASS  corners      15 of 15 items passed, 2260 s
   PASS  slack        63 of 63 items passed, 2260 s
   PASS  coverage     3 of 3 items passed, 2379 s
   PASS  power        6 of 6 items passed, 3755 s
   PASS  grid         11 of 11 items passed, 3838 s
   PASS  drc          3 of 3 items passed, 4169 s
   PASS  routing      6 of 6 items passed, 4783 s
   PASS  bench        18 of 18 items passed, 4911 s
   PASS  exceptions   3 of 3 items passed, 5158 s
   PASS  constrained  26 of 26 items passed, 5158 s
   PASS  clocks       36 of 36 items passed, 5158 s
   PASS  sdc          35 of 35 items passed, 5159 s
   PASS  rtl          7 of 7 items passed, 5294 s
   PASS  macros       15 of 15 items passed, 5315 s
   PASS  ir           2 of 2 items passed, 5375 s
   PASS  gatesim      24 of 24 items passed, 5720 s
   PASS  mutants      2 of 2 items passed, 6232 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS outwash_blm_eco: 30 passed; not applicable: lock, levels, faults, record

Release 2.1 under the release bars, ``signoff run signoff/outwash_blm.toml -j 8 --release``
against the rows just recorded (4,727 s):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      10 of 10 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  structure    7 of 7 items passed, 65 s
   PASS  equiv        6 of 6 items passed, 240 s
   PASS  placement    3 of 3 items passed, 387 s
   PASS  bench        18 of 18 items passed, 511 s
   PASS  antenna      1 of 1 items passed, 514 s
   PASS  crossings    19 of 19 items passed, 673 s
   PASS  parasitics   3 of 3 items passed, 1792 s
   PASS  electrical   28 of 28 items passed, 1797 s
   PASS  slack        63 of 63 items passed, 1824 s
   PASS  corners      15 of 15 items passed, 1826 s
   PASS  routing      6 of 6 items passed, 2795 s
   PASS  lvs          26 of 26 items passed, 3120 s
   PASS  grid         11 of 11 items passed, 3160 s
   PASS  exceptions   3 of 3 items passed, 3446 s
   PASS  clocks       36 of 36 items passed, 3448 s
   PASS  constrained  26 of 26 items passed, 3448 s
   PASS  sdc          35 of 35 items passed, 3448 s
   PASS  power        6 of 6 items passed, 3454 s
   PASS  coverage     3 of 3 items passed, 3468 s
   PASS  rtl          7 of 7 items passed, 3625 s
   PASS  macros       15 of 15 items passed, 3684 s
   PASS  gatesim      24 of 24 items passed, 3768 s
   PASS  ir           2 of 2 items passed, 3902 s
   PASS  mutants      2 of 2 items passed, 4158 s
   PASS  drc          3 of 3 items passed, 4717 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS outwash_blm: 31 passed; not applicable: frozen, levels, faults

The permit-force ECO under the release bars, ``signoff run
signoff/outwash_blm_eco.toml -j 8 --release`` in its copy, as it stood when
the records were closed (41 minutes; drc, lvs, ir, gatesim, mutants, the
timing constraints' checks and the record comparison had not reported; the
lock check, N/A, has no locked limits beside the copy and is left out):

.. code-block:: text

   PASS  rebuilt      12 of 12 items passed, 1 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  structure    7 of 7 items passed, 57 s
   PASS  equiv        6 of 6 items passed, 255 s
   PASS  bench        18 of 18 items passed, 277 s
   PASS  placement    3 of 3 items passed, 278 s
   PASS  antenna      1 of 1 items passed, 391 s
   PASS  crossings    19 of 19 items passed, 425 s
   PASS  frozen       7 of 7 items passed, 618 s
   PASS  coverage     3 of 3 items passed, 626 s
   PASS  grid         11 of 11 items passed, 1258 s
   PASS  parasitics   3 of 3 items passed, 1396 s
   PASS  electrical   28 of 28 items passed, 1399 s
   PASS  corners      15 of 15 items passed, 1420 s
   PASS  slack        63 of 63 items passed, 1424 s
   PASS  rtl          7 of 7 items passed, 1676 s
   PASS  routing      6 of 6 items passed, 2197 s
   PASS  power        6 of 6 items passed, 2255 s

The project's own checks on release 2.1 (``make signoff``), with the ECO's
where they differ:

.. code-block:: text

   check-scan: PASS, chains of 5016/4963 flops shift a pattern from scan_in to scan_out in exactly their length
   check-reset4: PASS, 6 control outputs known in 15415 samples from the assertion of rst_n through two resets, clear pass done, lanes in run, ID read after each
   check-bist: PASS, memory BIST of 10 memories started over SPI passes on 7_final.v, done by cycle 10666
   check-permits: PASS, permit registers ... with disjoint gate cones, 64.3 um apart
   check-utilization: PASS, 52.05 % (1.0291 mm2 of cells and 0.9711 mm2 of macros over a core of 1958.88 x 1961.82 um), target 52 % within 1 point
   check-decap: PASS, decap covers 60.0 % of the free row area (67798 cells, 0.8246 mm2 of 1.3743 mm2 free), at least 50 % required
   check-spares: PASS, 145 whole spare groups (0 used by an ECO), 46626 standard cells, the farthest (load_slew5560) 177.5 um from a group
   check-spares (ECO): PASS, 142 whole spare groups (3 used by an ECO), 46632 standard cells, the farthest (load_slew5560) 177.5 um from a group
   check-tm2: PASS, 95 TopMetal2 lines wider than 5 um, 0 places under 5 um where they run side by side over 50 um (closest 5.00 um)
   check-clock: PASS, insertion/skew/slew in ns: slow func 2.87/0.42/0.34, typical func 1.82/0.26/0.22, fast func 1.23/0.18/0.15
   equiv-final: the netlist differs from release 1.0's RTL, as it must (and is proved equal to the RTL with test_mode free)
   eco nets: 18 nets differ (6 added, 12 connection)

Power (``make power-report``, the workload on the final netlist with the
sign-off's typical parasitics) reads 39.47 mW over the window (release 2.0:
39.49 mW) and 61.02 mW over its highest 1 us slice, 960.2 to 961.2 us. The
sign-off over that slice (``make power-peak``) gives 62.11 mW and a drop of
0.386 % (4.64 mV), against release 1.1's 75.86 mW; it was not run on the ECO.

Worst paths (``make path-report``, the sign-off's parasitics):

.. code-block:: text

   setup, func and bist, slow: +0.452 ns, u_core.u_hist[5].u_sram.u_macro to
     u_core.g_lane[1].u_lane.spare_q[81] (clk): SRAM access 6.804, skew +0.315
   hold, func and scan, fast: +0.071 ns, u_core.g_lane[1].u_lane.u_range_merge.charge[17] to
     u_core.u_hist[3].u_sram.u_macro, skew -0.175
   clock-to-pad at 10 pF, slow: permit_a 8.898 ns, irq 8.859 ns, permit_b 8.700 ns, against 12 ns

The SPI data input, release 2.0's worst setup path (+0.334 ns), is no longer
among the five worst.

Not covered
-----------

- The ECO's GDS was not judged by the kit's extra DRC rules (see above).
- The ECO's sign-off under the release bars did not finish before the
  records were closed (above).
- ``make power-report`` and ``make power-peak`` on the ECO were started
  after its record run and did not finish; the sign-off gives its window
  figure (39.93 mW).
- ``.ci/run`` as a whole was not run locally; each of its parts was (README).
- The four mutant survivors have no new test.
- The testbench's runs take 61 to 82 s together on this machine, over the
  40 s that the sign-off's note asks for.
- The sign-off's equivalence holds ``test_mode`` at 0; ``make equiv-final``
  proves the final netlist with it free.
- ``make mutant-proofs`` was not run for this release.
