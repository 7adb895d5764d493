Release 2.3
===========

Release 2.3 mends a fault of the request handshake between the SPI target and
the register file (design review S22) in the RTL of record, and lays the
design out again with release 2.0's flow, settings, outline and pinout. The
permit force is made again by its script on the new frozen database.

The release run started from a clean checkout of commit 6651ffd, with a copy
of the locked limits beside it. It built release 2.3 from its RTL to sealed,
filled GDS and its views (``make views check-liberty``, 17 minutes), then ran
``signoff run signoff/outwash_blm.toml -j 7 --record`` and, beside it, ``make
eco-signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=6``, which made the permit
force on the frozen database with its GDS and views and ran the ECO's
sign-off with ``--record`` in its copy. ``make -k checks equiv-final``
followed. The ECO's rows of the copy's ``runs/signoff.csv`` were then joined
to the design's rows in the checkout, before ``make eco-checks`` remade the
copy from it. ``signoff run --release`` ran on the design beside those
checks, and on the ECO in its copy once ``make eco-checks`` had ended, with
``make power-report power-peak path-report`` on the design and ``make
power-report power-peak`` on the ECO. With its figures recorded, release 2.3
gives **SIGNOFF PASS** (30 passed) and the ECO **SIGNOFF PASS** (30 passed).
Under the release bars release 2.3 gives **SIGNOFF PASS** (31 passed, the
record check included) and the ECO **SIGNOFF PASS** (31 passed).

.. image:: img/14-release-2.3.png
   :width: 500

The fault and the change
------------------------

The register file answers a request and its cancel at one ``clk`` edge when
the cancel comes while the request is still pending. The SPI target takes the
two answers through two two-flop synchronizers on ``spi_sclk``. Where that
edge falls in the setup and resolution window of an ``spi_sclk`` edge, one
synchronizer can pass it on one edge after the other. Release 2.2 made a
cancel at a request edge with the request waiting and the cancel answered
(``!answered && cancel_answered``), which also holds in that gap when the
request's answer is the late one. The request edge then made a second cancel,
the next frame's request edge found that cancel waiting and was dropped, and
the core answered the second cancel without executing anything. In
simulation both synchronizers take the edge together, so the fault shows
only with one more stage on the request's answer.

The SPI target now keeps whether a cancel has been made since the last
request of its own in a flag (``cancel_made``), set with the cancel toggle and
cleared with the request toggle, which is the interface's rule. The request
still toggles only with both answers returned, so whichever answer comes
first, a request edge is taken as a request of its own only with both
returned, and as a cancel or dropped before. The read data's qualifier needs
no change, since only a request of its own loads read data and no other
answer changes while it waits. The register file takes the request toggle
and the cancel toggle from ``spi_sclk`` edges at least eight periods apart
and never sees a cancel before its request, so its decisions stand. The
change costs one flop.

Tests
-----

The ``spi`` run has a new case (``answer_order``). With ``clk`` stopped, a
write of IRQ_ENABLE waits and a second write makes the cancel. ``clk`` runs
again, the core answers both at its 3rd rising edge, and ``clk`` stops 50 ns
later. A THR_DATA read, already running, makes its request at the 2nd, 3rd or
4th ``spi_sclk`` edge after that answer (the bench checks that its edge comes
20 ns after the answer), and a whole write of IRQ_ENABLE (0xC30) follows with
``clk`` running again 100 ns before its request edge. After 300 edges the
test reads THR_ADDR and IRQ_ENABLE. At the 2nd edge the read must be dropped
(THR_ADDR A, IRQ_ENABLE 0xC30), at the 4th it must be a request of its own
(A+1, IRQ_ENABLE 0), and at the 3rd either; both frames lost is an error.
The case adds about 122 us of simulated time to the ``spi`` run.

``make spi-answer-order`` (in ``make test``) runs the ``spi`` run in the
simulator on two patched copies of the RTL:
``tests/cases/spi_late_request_answer.patch`` adds one flop on ``spi_sclk``
after the request's answer synchronizer, so that the request's answer arrives
one edge after the cancel's, and must pass; the same with
``tests/cases/spi_cancel_from_answers.patch`` on top, release 2.2's cancel
condition, must fail on the case and on nothing else:

.. code-block:: text

   spi-answer-order: late answer: read 2 edges after the answer: dropped (THR_ADDR 31, IRQ_ENABLE c30)
   spi-answer-order: late answer: read 3 edges after the answer: dropped (THR_ADDR 31, IRQ_ENABLE c30)
   spi-answer-order: late answer: read 4 edges after the answer: a request of its own (THR_ADDR 32, IRQ_ENABLE 0)
   spi-answer-order: late answer: PASS, the bench passes; read at the 3rd edge: dropped
   spi-answer-order: late answer, release 2.2: read 3 edges after the answer: lost with the write (THR_ADDR 31, IRQ_ENABLE 0)
   spi-answer-order: late answer, release 2.2: error: answer order: read 3 edges after the answer and the write both lost (THR_ADDR 31, IRQ_ENABLE 0)
   spi-answer-order: late answer, release 2.2: PASS, 1 answer-order errors, as expected
   spi-answer-order: PASS

On the RTL of record without the extra stage the read at the 3rd edge is a
request of its own. With the two patches the copy's SPI target is release
2.2's exactly, with the extra flop, and Verilator as the sign-off builds it
fails the ``spi`` run on the same line. The extra stage delays every answer of
the copy, so a read answered between the 13th and 14th edge would shift out
0 there; no access of the ``spi`` run comes that close. The check also failed,
as it must, with an empty second patch (the bench passes), one that breaks
the build and one that does not apply.

The reference of ``make gate-equiv`` is release 1.1's RTL with the three SPI
request changes applied (``RELEASE_1_1_CHANGES``); every listed unit passed
with the regenerated ``eco/release_1_1.patch``. The sign-off's crossing rows
give the reason why the two answers may arrive in either order, and the
crossing check passes.

Layout
------

The flow ran unchanged from synthesis to filled GDS, first on commit 39d144a,
the RTL change, whose views were committed, and again in the release run,
whose layout is byte-identical to it (GDS SHA-256 ``72a62a2e46e8a08c...``).
The first build's abstract, timing models and constraints were copied before
the run's name was set in ``flow/flow.mk``, so their header lines named run
13; commit 6651ffd took them from a second build of the same layout. The
figures against release 2.2's release run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2
     - Release 2.3
   * - setup, slow corner, all modes (sign-off)
     - +0.423 ns
     - +0.484 ns
   * - hold, all modes and corners (sign-off)
     - +0.068 ns
     - +0.085 ns
   * - power over the window at the heaviest draw (sign-off)
     - 40.55 mW
     - 39.82 mW
   * - static IR drop over the window (sign-off)
     - 0.318 % (3.81 mV)
     - 0.295 % (3.54 mV)
   * - synthesized cells (sign-off); placed standard cells (census)
     - 34,275; 49,818
     - 34,225; 48,244
   * - cell area; utilization (own script)
     - 1.0440 mm2; 52.43 %
     - 1.0315 mm2; 52.11 %
   * - wire length
     - 3.870 m
     - 3.724 m
   * - global routing overflow over the adjusted capacity (edges short of
       real tracks)
     - 900 (0)
     - 27 (0)
   * - scan chains
     - 5,021 and 4,964 flops
     - 5,022 and 4,964 flops
   * - clock insertion and skew of clk at slow, extracted (own script)
     - 2.75 ns, 0.36 ns
     - 2.85 ns, 0.37 ns
   * - spare groups; farthest cell from a whole group (own script)
     - 145; 170.3 um
     - 144; 179.4 um
   * - line and branch coverage
     - 99.1 %, 98.9 %
     - 99.1 %, 98.9 %
   * - mutants caught, all modules and control logic
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20

Synthesis of the new RTL gave 50 fewer cells, and placement and repair
took another course: 1,125 fewer repair buffers, 141 fewer clock tree
buffers and 418 more remapped gates than release 2.2, 0.0125 mm2 less cell
area, 0.32 points less utilization and 0.146 m less wire. The global router
ended with 27 tracks over its adjusted capacity on 26 gcell edges, against 900
on release 2.2, again with no edge short of real tracks; detailed routing left
no marker. The flow's own final report shows -1.624 ns on ``rst_n``'s bound
through the reset bypasses and hold misses down to -0.630 ns at the
front-end capture inputs, where it drives the pads from the constraints'
driving cell; the sign-off, which drives the ports as the specification's
board does, passes both.

The permit force on release 2.3
-------------------------------

The ECO script ran unchanged and took the same spare groups, at the same
distances from the permit registers (154 and 274 um), with 21 base layers
identical to the frozen GDS:

.. code-block:: text

   eco: write strobe of CONTROL taken inverted from _03289_
   eco: register in spare_6_7, permit_a mux in spare_10_11, permit_b mux in spare_9_10
   eco: reset of spare_6_7_flop from net6998, now 8 loads
   eco: 18 nets routed again
   eco: 0 router markers, 0 nets over the antenna ratio
   check-spares: PASS, 141 whole spare groups (3 used by an ECO), 46666 standard cells, the farthest (max_cap2892) 179.4 um from a group, Manhattan, at most 200 um

Taking ``spare_9_11``, the group nearest to ``permit_b``, would leave 36 cells
beyond 200 um (the farthest at 268.3 um, ``check-spares`` on a copy of the
ECO's DEF with that group's cells renamed), so ``permit_b`` keeps
``spare_9_10``.

.. image:: img/14-permit-force-eco.png
   :width: 400

Mutants
-------

The mutant check passes with 27 of 30 caught over all modules and 20 of 20 in
control logic, on the design and on the ECO. The three survivors are those of
release 2.2 (the staged bound's enable term is now number 29):

.. code-block:: text

   survivor 3 (all): rtl/blm_cascade.sv:265: u_core.g_lane[1].u_lane.u_cascade.slot_on_q is never reset
   survivor 10 (all): rtl/blm_test_mux.sv:10: u_core.u_core_reset_sync.u_bypass.select stuck at 0 at pin S of u_core.u_fe_a_reset_sync.u_bypass.u_cell
   survivor 29 (all): rtl/blm_cascade.sv:597: '~item_4.writeback' stuck at 1, in the logic of u_core.g_lane[1].u_lane.u_cascade.g_bound_channel[2].g_bound_level[5].u_gate.enable

None has a new test in this release.

The kit's extra DRC rules
-------------------------

The kit's extra rules ran in their own configuration
(``signoff/outwash_blm_extra_drc.toml``, ``make extra-drc`` at four jobs and
``make eco-extra-drc`` at three) on the GDS of the build of commit 39d144a
and on the ECO's GDS made on it at commit 61a93fb, which equal the release
run's byte for byte (``72a62a2e...`` and ``a0ebbc92...``). Both pass: every
extra rule has 0 markers, and the main rules give only the 745 ``Pad.fR``
markers inside the kit's bond pads and I/O cells, which the sign-off notes
and does not count.

.. code-block:: text

   frozen GDS
   PASS  drc          3 of 3 items passed, 4413 s
   drc markers: 745 in 6 rules, from back.lyrdb, density.lyrdb, extra0.lyrdb, extra1.lyrdb, extra2.lyrdb, extra3.lyrdb, extra4.lyrdb, extra5.lyrdb, front.lyrdb, wells.lyrdb
   Pad.fR_M2                     379  Metal2               back
   Pad.fR_TM2                     90  TopMetal2            back
   Pad.fR_M3                      69  Metal3               back
   Pad.fR_M4                      69  Metal4               back
   Pad.fR_M5                      69  Metal5               back
   Pad.fR_TM1                     69  TopMetal1            back
   ECO GDS
   PASS  drc          3 of 3 items passed, 4669 s
   drc markers: 745 in 6 rules, the same six rules and counts

Project checks
--------------

``make -k checks equiv-final`` and ``make eco-checks`` in the release run:

.. code-block:: text

   check-scan: PASS, chains of 5022/4964 flops shift a pattern from scan_in to scan_out in exactly their length
   check-bist: PASS, memory BIST of 10 memories started over SPI passes on 7_final.v, done by cycle 10666
   check-permits: PASS, permit registers u_core.u_permit.permit_a_q$_DFFE_PN0P_ and u_core.u_permit.permit_b_q$_DFFE_PN0P_ with disjoint gate cones, 64.3 um apart
   check-utilization: PASS, 52.11 % (1.0315 mm2 of cells and 0.9711 mm2 of macros over a core of 1958.88 x 1961.82 um), target 52 % within 1 point
   check-decap: PASS, decap covers 60.0 % of the free row area (68115 cells, 0.8232 mm2 of 1.3719 mm2 free), at least 50 % required
   check-spares: PASS, 144 whole spare groups (0 used by an ECO), 46660 standard cells, the farthest (max_cap2892) 179.4 um from a group, Manhattan, at most 200 um
   check-tm2: PASS, 95 TopMetal2 lines wider than 5 um, 0 places under 5 um where they run side by side over 50 um (closest 5.00 um)
   check-clock: PASS, insertion/skew/slew in ns: slow func 2.85/0.37/0.30, slow bist 2.85/0.37/0.30, slow scan -/-/0.30, typical func 1.81/0.23/0.19, typical bist 1.81/0.23/0.19, typical scan -/-/0.19, fast func 1.22/0.15/0.13, fast bist 1.22/0.15/0.13, fast scan -/-/0.13; parasitics slow extracted, typical extracted, fast extracted; limits 3.5 ns insertion and 0.6 ns skew in func and bist, clock-path slew not limited by the SDC
   equiv-final: the netlist differs from release 1.0's RTL, as it must
   eco nets: 18 nets differ (6 added, 12 connection); see build/checks/eco_nets.tsv

The same checks on the ECO in its copy pass with the same figures, except
``check-spares`` (above).

Power and IR drop
-----------------

Over the workload's window, 955.199 to 965.178 us, the sign-off gives
39.82 mW on both databases, against the goal of 53.3 mW and 0.73 mW below
release 2.2, and a drop of 0.295 % (3.54 mV). Over the highest 1 us slice,
960.199 to 961.199 us (``make power-peak``), it gives 61.68 mW on both, 18.7 %
below release 1.1's 75.86 mW, and a drop of 0.403 % (4.83 mV):

.. code-block:: text

   power-report: sign-off window 955199 to 965178 ns: 39.33 mW; whole run 0 to 1052011 ns: 12.59 mW; peak slice 960000 to 970000 ns: 39.84 mW, outside the window, +1.3 % on the window; highest 1 us slice 960199 to 961199 ns: 60.57 mW, +54.0 % on the window
   power-peak: window 960199 to 961199 ns (60.57 mW in the report) in build/power_peak/outwash_blm.toml
   PASS  power        6 of 6 items passed, 347 s
   PASS  ir           2 of 2 items passed, 720 s

The power-peak run's figures are 61.679 mW, 0.403 % and 4.83 mV on release
2.3 and 61.680 mW, 0.403 % and 4.83 mV on the ECO. The project's own report,
from the same parasitics at the typical corner, gives 39.33 mW over the
window and 60.57 mW over that slice on both.

Sign-off
--------

Release 2.3, ``signoff run signoff/outwash_blm.toml -j 7 --record`` (3,488 s):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      10 of 10 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    7 of 7 items passed, 29 s
   PASS  equiv        6 of 6 items passed, 124 s
   PASS  crossings    19 of 19 items passed, 149 s
   PASS  placement    3 of 3 items passed, 161 s
   PASS  antenna      1 of 1 items passed, 175 s
   PASS  coverage     3 of 3 items passed, 305 s
   PASS  bench        18 of 18 items passed, 349 s
   PASS  parasitics   3 of 3 items passed, 441 s
   PASS  electrical   28 of 28 items passed, 470 s
   PASS  corners      15 of 15 items passed, 479 s
   PASS  slack        63 of 63 items passed, 482 s
   PASS  exceptions   3 of 3 items passed, 764 s
   PASS  constrained  26 of 26 items passed, 765 s
   PASS  clocks       36 of 36 items passed, 766 s
   PASS  sdc          35 of 35 items passed, 766 s
   PASS  grid         11 of 11 items passed, 790 s
   PASS  rtl          7 of 7 items passed, 976 s
   PASS  macros       15 of 15 items passed, 1575 s
   PASS  power        6 of 6 items passed, 1732 s
   PASS  lvs          26 of 26 items passed, 1846 s
   PASS  routing      6 of 6 items passed, 2049 s
   PASS  gatesim      24 of 24 items passed, 2225 s
   PASS  ir           2 of 2 items passed, 2256 s
   PASS  mutants      2 of 2 items passed, 2493 s
   PASS  drc          3 of 3 items passed, 3481 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS outwash_blm: 30 passed; not applicable: frozen, levels, faults, record

The permit-force ECO, ``make eco-signoff SIGNOFF_FLAGS=--record
SIGNOFF_CORES=6``, whose sign-off ran in its copy after the ECO layout (the
lock check, N/A, has no locked limits beside the copy and is left out):

.. code-block:: text

   PASS  rebuilt      12 of 12 items passed, 1 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  structure    7 of 7 items passed, 38 s
   PASS  placement    3 of 3 items passed, 181 s
   PASS  antenna      1 of 1 items passed, 248 s
   PASS  crossings    19 of 19 items passed, 345 s
   PASS  equiv        6 of 6 items passed, 394 s
   PASS  grid         11 of 11 items passed, 944 s
   PASS  frozen       7 of 7 items passed, 995 s
   PASS  coverage     3 of 3 items passed, 1050 s
   PASS  bench        18 of 18 items passed, 1100 s
   PASS  lvs          26 of 26 items passed, 1714 s
   PASS  routing      6 of 6 items passed, 2049 s
   PASS  parasitics   3 of 3 items passed, 2185 s
   PASS  electrical   28 of 28 items passed, 2186 s
   PASS  corners      15 of 15 items passed, 2188 s
   PASS  slack        63 of 63 items passed, 2189 s
   PASS  rtl          7 of 7 items passed, 2210 s
   PASS  power        6 of 6 items passed, 2326 s
   PASS  macros       15 of 15 items passed, 2350 s
   PASS  clocks       36 of 36 items passed, 2430 s
   PASS  constrained  26 of 26 items passed, 2430 s
   PASS  exceptions   3 of 3 items passed, 2430 s
   PASS  sdc          35 of 35 items passed, 2430 s
   PASS  gatesim      24 of 24 items passed, 2455 s
   PASS  drc          3 of 3 items passed, 2467 s
   PASS  ir           2 of 2 items passed, 2586 s
   PASS  mutants      2 of 2 items passed, 2737 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS outwash_blm_eco: 30 passed; not applicable: lock, levels, faults, record

Release 2.3 under the release bars, ``signoff run signoff/outwash_blm.toml -j 5
--release`` against the rows just recorded (4,776 s):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      10 of 10 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  structure    7 of 7 items passed, 27 s
   PASS  placement    3 of 3 items passed, 294 s
   PASS  equiv        6 of 6 items passed, 347 s
   PASS  antenna      1 of 1 items passed, 486 s
   PASS  crossings    19 of 19 items passed, 510 s
   PASS  grid         11 of 11 items passed, 599 s
   PASS  parasitics   3 of 3 items passed, 1400 s
   PASS  electrical   28 of 28 items passed, 1401 s
   PASS  corners      15 of 15 items passed, 1411 s
   PASS  slack        63 of 63 items passed, 1413 s
   PASS  power        6 of 6 items passed, 1652 s
   PASS  rtl          7 of 7 items passed, 1672 s
   PASS  routing      6 of 6 items passed, 1984 s
   PASS  coverage     3 of 3 items passed, 2032 s
   PASS  clocks       36 of 36 items passed, 2086 s
   PASS  constrained  26 of 26 items passed, 2086 s
   PASS  exceptions   3 of 3 items passed, 2087 s
   PASS  sdc          35 of 35 items passed, 2087 s
   PASS  bench        18 of 18 items passed, 3070 s
   PASS  ir           2 of 2 items passed, 3130 s
   PASS  macros       15 of 15 items passed, 3161 s
   PASS  gatesim      24 of 24 items passed, 3316 s
   PASS  mutants      2 of 2 items passed, 3910 s
   PASS  lvs          26 of 26 items passed, 4083 s
   PASS  drc          3 of 3 items passed, 4767 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS outwash_blm: 31 passed; not applicable: frozen, levels, faults

The permit-force ECO under the release bars, ``signoff run
signoff/outwash_blm_eco.toml -j 6 --release`` in its copy, started once ``make
eco-checks`` had ended (3,812 s; the lock check, N/A, is left out):

.. code-block:: text

   PASS  rebuilt      12 of 12 items passed, 1 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  structure    7 of 7 items passed, 36 s
   PASS  antenna      1 of 1 items passed, 898 s
   PASS  parasitics   3 of 3 items passed, 909 s
   PASS  electrical   28 of 28 items passed, 910 s
   PASS  slack        63 of 63 items passed, 917 s
   PASS  corners      15 of 15 items passed, 917 s
   PASS  crossings    19 of 19 items passed, 933 s
   PASS  coverage     3 of 3 items passed, 939 s
   PASS  frozen       7 of 7 items passed, 966 s
   PASS  routing      6 of 6 items passed, 1407 s
   PASS  placement    3 of 3 items passed, 1467 s
   PASS  grid         11 of 11 items passed, 1722 s
   PASS  equiv        6 of 6 items passed, 1722 s
   PASS  clocks       36 of 36 items passed, 1767 s
   PASS  exceptions   3 of 3 items passed, 1767 s
   PASS  constrained  26 of 26 items passed, 1767 s
   PASS  sdc          35 of 35 items passed, 1767 s
   PASS  power        6 of 6 items passed, 1892 s
   PASS  bench        18 of 18 items passed, 1919 s
   PASS  rtl          7 of 7 items passed, 1951 s
   PASS  lvs          26 of 26 items passed, 1958 s
   PASS  macros       15 of 15 items passed, 2300 s
   PASS  ir           2 of 2 items passed, 2399 s
   PASS  gatesim      24 of 24 items passed, 2972 s
   PASS  mutants      2 of 2 items passed, 3258 s
   PASS  drc          3 of 3 items passed, 3801 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS outwash_blm_eco: 31 passed; not applicable: lock, levels, faults

What was not run
----------------

``.ci/run`` ran as a whole from a clean checkout of commit ed4e5af, whose
RTL, testbench, constraints and flow are the release run's, with an empty
``HOME``: it passed (1,707 s), ``make spi-answer-order`` included. The ECO's copy holds no locked limits, so its lock
check is N/A in each of its runs.

``make census``, ``make pad-list`` and ``make clock-insertion`` ran after the
record runs in the same build, with the record run's parasitics, and wrote the
specification's census and the integration notes' clock insertion and port
timing tables. ``make eco-paths`` ran on the same build: through the nets that
the ECO added or reconnected, the worst setup slack at the slow corner is
+2.482 ns on a clocked path and +4.496 ns on the new register's reset, and the
worst hold slack at the fast corner +0.357 ns:

.. code-block:: text

   net u_core.u_regfile.command_data[2]: slack +2.482 ns (clk)
   net eco_permit_b_next: slack +2.824 ns (clk)
   net net6998: slack +4.496 ns (asynchronous)
   net eco_permit_force_next: slack +0.357 ns (clk)
   net u_core.u_regfile.command_data[2]: slack +0.357 ns (clk)
