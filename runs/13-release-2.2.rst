Release 2.2
===========

Release 2.2 mends a fault of the request handshake between the SPI target and
the register file (design review S21) in the RTL of record, and lays the
design out again with release 2.0's flow, settings, outline and pinout. The
permit force is made again by its script on the new frozen database.

The release run started from a clean checkout of commit 6e4232e, with a copy
of the locked limits beside it. It built release 2.2 from its RTL to sealed,
filled GDS and its views (``make views check-liberty``, 21 minutes), then ran
``signoff run signoff/outwash_blm.toml -j 7 --record`` and, beside it, ``make
eco-signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=6``, which made the permit
force on the frozen database with its GDS and views and ran the ECO's
sign-off with ``--record`` in its copy. ``make -k checks equiv-final`` and
``make eco-checks`` followed, then ``signoff run --release`` on each database
against the rows just recorded, and ``make power-report power-peak
path-report`` on the design and ``make power-report power-peak`` on the ECO.
With its figures recorded, release 2.2 gives **SIGNOFF PASS** (30 passed)
and the ECO **SIGNOFF PASS** (30 passed). Under the release bars release 2.2
gives **SIGNOFF PASS** (31 passed, the record check included) and the ECO
**SIGNOFF PASS** (31 passed) in a second run. The first failed:
``make eco-checks``, started while it ran, remade the ECO's patched copy,
because the design's record run had changed ``runs/signoff.csv`` in the
checkout, which the copy's stamp hashes. The run then found design files
missing (gatesim, power, ir) and compared the copy's old ECO rows (record).
The copy's ``runs/signoff.csv`` was set to the rows just recorded, which are
those committed with this record, and the run was repeated with only the
ECO's power reports beside it.

.. image:: img/13-release-2.2.png
   :width: 500

The fault and the change
------------------------

While a request waited for ``clk``, the SPI target toggled the request at
every further request edge, which the interface described as cancelling both,
and loaded the held fields only with none waiting. Its view of "waiting" is
the answer after the two-flop synchronizer on ``spi_sclk``, which lags the
register file by two or three ``spi_sclk`` edges. When ``clk`` had just run
again, the register file had already taken the first toggle and executed the
waiting request; it then took the second toggle as a new request and executed
the held fields again, which were still the first request's. A THR_DATA write
waiting with ``clk`` stopped, followed by a whole write of IRQ_ENABLE with
``clk`` running again 3 to 240 ns before its request edge, wrote V1 into both
threshold words, stepped THR_ADDR twice and left IRQ_ENABLE unwritten. A
second toggle can cancel the first only if the register file has not sampled
it, which the SPI side cannot know.

The request now toggles, and the held fields load, only at a request edge at
which every earlier request and cancel has been answered. A request edge
while a request waits toggles a cancel, a second toggle with its own
synchronizer into the register file and its own answer back, and one while a
cancel waits is dropped. The register file decides the outcome, since only it
knows whether it has taken the waiting request: a cancel that it sees while
the request is still pending answers both without executing, and one that it
sees after taking the request is only answered. Every request toggle that the
register file takes therefore carries its own fields, and each request
executes once at most. The change costs six flops (the cancel toggle, its
answer and two synchronizers of two flops).

Toggling only with no request waiting, without a cancel, would also run the
waiting request exactly once, but it drops the second request instead of
cancelling both while ``clk`` is stopped, which the interface has stated
since release 1.0. With the cancel, a second request made with ``clk``
stopped still cancels both; made after the first rising edge of ``clk``, it
changes nothing and the waiting request executes once.

Tests
-----

The ``spi`` run has a new test for the case. A THR_DATA access waits with
``clk`` stopped, a whole write of IRQ_ENABLE (0x2100) follows 400 ns after
it, and ``clk`` runs again at a chosen lead before that frame's request edge.
After 300 edges the test reads THR_ADDR and IRQ_ENABLE and both threshold
words, each pair of words with k = 3 so that no window reads them. The leads
sit inside the rows of the interface's table and away from its open edges
(the first rising edge of ``clk``, the third ``spi_sclk`` edge after an
answer):

.. list-table::
   :header-rows: 1

   * - Waiting access, ``clk`` runs again
     - Row
     - Expected
   * - write, 50 ns after the request edge
     - cancelled
     - THR_ADDR A, both old words, IRQ_ENABLE 0
   * - write, 20 ns before it
     - executed once, second dropped
     - THR_ADDR A+1, V1 at A, the old word at A+1, IRQ_ENABLE 0
   * - write and read, 150 ns before it
     - executed once, second dropped
     - as above (the read leaves both words)
   * - write, 1000 ns before it
     - request of its own
     - THR_ADDR A+1, V1 at A, IRQ_ENABLE 0x2100

A last case shifts a waiting write and then two whole writes with ``clk``
stopped: the second makes the cancel and the third, made while the cancel
waits, is dropped; a write after ``clk`` has run is taken. A trace of the
new RTL put the restart 0.9 to 3.9 ns before the first rising edge of
``clk``, the execution at the 4th edge and the answer of a THR_DATA write
about 50 ns after the restart; at the lead of 150 ns the request edge was the
first ``spi_sclk`` edge after the answer, and at 1000 ns the tenth.

On release 2.1's RTL (the three RTL files of commit bd342c7 with the test
added, Verilator as the sign-off builds it, every error reported) the run
fails; on the RTL of record all twelve runs pass:

.. code-block:: text

   waiting THR_DATA write, clk running 20 ns before the next request edge, THR_ADDR: register 0x28 reads 00000034, expected 00000033
   waiting THR_DATA write, clk running 20 ns before the next request edge, THR_DATA at 0x033: register 0x29 reads 4e400032, expected 0dd00033
   waiting THR_DATA write, clk running 150 ns before the next request edge, THR_ADDR: register 0x28 reads 00000036, expected 00000035
   waiting THR_DATA write, clk running 150 ns before the next request edge, THR_DATA at 0x035: register 0x29 reads 4e400034, expected 0dd00035
   waiting THR_DATA read, clk running 150 ns before the next request edge, THR_ADDR: register 0x28 reads 00000038, expected 00000037
   waiting THR_DATA write, clk stopped through two more frames, IRQ_ENABLE: register 0x0b reads 00000042, expected 00000000
   6 errors in run spi

The cases with the restart after the request edge and 1000 ns before it pass
on both RTLs, as they must. The ``spi`` run grows by about 1 s (337 us of
simulated time), from 5.4 and 5.6 s to 6.2 and 7.0 s in two runs of it alone.

The reference of ``make gate-equiv`` is release 1.1's RTL with both SPI
request changes applied (``scripts/release_patch.sh``); the register file's
24 gates are proved equal to it. The sign-off's crossing rows name the cancel
toggle and its answer as synchronizer crossings, and the crossing check
passes on the new netlist.

Layout
------

The flow ran unchanged from synthesis to filled GDS, first on commit 0173317,
the RTL change, whose views were then committed, and again in the release
run, whose layout is byte-identical to it (GDS SHA-256
``38fb00aa517e8125...``). A rebuild of release 2.1 from commit bd342c7 on
this machine gave release 2.1's GDS exactly (``43f35eb5...``), so the flow
repeats here. The figures against release
2.1's release run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.2
   * - setup, slow corner, all modes (sign-off)
     - +0.452 ns
     - +0.423 ns
   * - hold, all modes and corners (sign-off)
     - +0.071 ns
     - +0.068 ns
   * - power over the window at the heaviest draw (sign-off)
     - 39.93 mW
     - 40.55 mW
   * - static IR drop over the window (sign-off)
     - 0.287 % (3.45 mV)
     - 0.318 % (3.81 mV)
   * - synthesized cells (sign-off); placed standard cells (own script)
     - 34,228; 48,221
     - 34,275; 49,818
   * - cell area; utilization (own script)
     - 1.0291 mm2; 52.05 %
     - 1.0440 mm2; 52.43 %
   * - wire length
     - 3.725 m
     - 3.870 m
   * - global routing overflow over the adjusted capacity (edges short of
       real tracks)
     - 48 (0)
     - 900 (0)
   * - scan chains
     - 5,016 and 4,963 flops
     - 5,021 and 4,964 flops
   * - clock insertion and skew of clk at slow, extracted (own script)
     - 2.87 ns, 0.42 ns
     - 2.75 ns, 0.36 ns
   * - farthest cell from a whole spare group (own script)
     - 177.5 um
     - 170.3 um
   * - line and branch coverage
     - 99.1 %, 98.9 %
     - 99.1 %, 98.9 %
   * - mutants caught, all modules and control logic
     - 26 of 30, 20 of 20
     - 27 of 30, 20 of 20

The six new flops and their logic moved synthesis: 71 more synthesized cells,
and after layout 1,097 more repair buffers, 254 more hold buffers and 661
fewer remapped gates than release 2.1, 0.015 mm2 more cell area and 0.38
points more utilization, within the target of 52 % within one point. The
global router ended with 900 tracks over its adjusted capacity on 466 gcell
edges, against 48 on release 2.1, and again with no edge short of real
tracks; detailed routing left no marker. The flow's own final report shows
-1.31 ns on ``rst_n``'s bound through the reset bypasses (release 2.1:
-2.04 ns) and hold misses down to -0.67 ns at the front-end capture inputs,
where it drives the pads from the constraints' driving cell; the sign-off,
which drives the ports as the specification's board does, passes both.

The permit force on release 2.2
-------------------------------

On the new netlist synthesis built CONTROL[1]'s next state as an OAI of the
inverted data instead of the AND-OR from which the ECO script took the write
strobe, and the script stopped. It now takes the strobe from the first CONTROL
bit that has the AND-OR, here CONTROL[0], whose inverted strobe is the same
net. The script took the same spare groups on the new placement, with 21 base
layers identical to the frozen GDS:

.. code-block:: text

   eco: CONTROL[1] is driven by sg13g2_o21ai_1, not by an AND-OR
   eco: write strobe of CONTROL taken inverted from _07974_
   eco: register in spare_6_7, permit_a mux in spare_10_11, permit_b mux in spare_9_10
   eco: reset of spare_6_7_flop from net6793, now 3 loads
   eco: spare_6_7_flop (sg13g2_dfrbp_1) at 1592.9, 1423.2 um
   eco: spare_6_7_mux (sg13g2_mux2_1) at 1584.5, 1427.0 um
   eco: spare_10_11_buf_1 (sg13g2_buf_2) at 2224.1, 2065.8 um
   eco: spare_10_11_mux (sg13g2_mux2_1) at 2227.7, 2058.2 um
   eco: spare_9_10_buf_1 (sg13g2_buf_2) at 2061.8, 1952.4 um
   eco: spare_9_10_mux (sg13g2_mux2_1) at 2065.4, 1952.4 um
   eco: 18 nets routed again
   eco: 0 router markers, 0 nets over the antenna ratio
   check-eco-xor: PASS, 21 base layers identical
   check-spares: PASS, 142 whole spare groups (3 used by an ECO), 48229 standard cells, the farthest (load_slew3051) 170.3 um from a group, Manhattan, at most 200 um

Taking ``spare_9_11``, the group nearest to ``permit_b``, would leave 42 cells
beyond 200 um (the farthest at 266.9 um, ``check-spares`` on a copy of the
ECO's DEF with that group taken), so ``permit_b`` keeps ``spare_9_10``.

.. image:: img/13-permit-force-eco.png
   :width: 400

Mutants
-------

The change moved the sign-off's draw again. On the release run the mutant
check passes with 27 of 30 caught over all modules and 20 of 20 in control
logic, on the design and on the ECO. Three survivors stand, of the kinds that
survived release 2.1's draw; the DRAIN decode's mutant is no longer drawn:

.. code-block:: text

   survivor 3 (all): rtl/blm_cascade.sv:265: u_core.g_lane[1].u_lane.u_cascade.slot_on_q is never reset
   survivor 10 (all): rtl/blm_test_mux.sv:10: u_core.u_core_reset_sync.u_bypass.select stuck at 0 at pin S of u_core.u_fe_a_reset_sync.u_bypass.u_cell
   survivor 28 (all): rtl/blm_cascade.sv:597: '~item_4.writeback' stuck at 1, in the logic of u_core.g_lane[1].u_lane.u_cascade.g_bound_channel[2].g_bound_level[5].u_gate.enable

None has a new test in this release.

The kit's extra DRC rules
-------------------------

The kit's extra rules ran in their own configuration
(``signoff/outwash_blm_extra_drc.toml``, four and three jobs) on the GDS of
the build of commit 0173317 and on the ECO's GDS made on it at commit 535a44a,
which equal the release run's byte for byte (``38fb00aa...`` and
``5d9cace5...``). Both pass: every
extra rule has 0 markers, and the main rules give only the 745 ``Pad.fR``
markers inside the kit's bond pads and I/O cells, which the sign-off notes
and does not count.

.. code-block:: text

   frozen GDS
   PASS  drc          3 of 3 items passed, 3790 s
   drc markers: 745 in 6 rules, from back.lyrdb, density.lyrdb, extra0.lyrdb, extra1.lyrdb, extra2.lyrdb, extra3.lyrdb, extra4.lyrdb, extra5.lyrdb, front.lyrdb, wells.lyrdb
   Pad.fR_M2                     379  Metal2               back
   Pad.fR_TM2                     90  TopMetal2            back
   Pad.fR_M3                      69  Metal3               back
   Pad.fR_M4                      69  Metal4               back
   Pad.fR_M5                      69  Metal5               back
   Pad.fR_TM1                     69  TopMetal1            back
   ECO GDS
   PASS  drc          3 of 3 items passed, 4466 s
   drc markers: 745 in 6 rules, the same six rules and counts

Project checks
--------------

``make -k checks equiv-final`` and ``make eco-checks`` in the release run:

.. code-block:: text

   check-scan: PASS, chains of 5021/4964 flops shift a pattern from scan_in to scan_out in exactly their length
   check-bist: PASS, memory BIST of 10 memories started over SPI passes on 7_final.v, done by cycle 10666
   check-permits: PASS, permit registers u_core.u_permit.permit_a_q$_DFFE_PN0P_ and u_core.u_permit.permit_b_q$_DFFE_PN0P_ with disjoint gate cones, 64.3 um apart
   check-utilization: PASS, 52.43 % (1.0440 mm2 of cells and 0.9711 mm2 of macros over a core of 1958.88 x 1961.82 um), target 52 % within 1 point
   check-decap: PASS, decap covers 60.0 % of the free row area (67129 cells, 0.8157 mm2 of 1.3595 mm2 free), at least 50 % required
   check-spares: PASS, 145 whole spare groups (0 used by an ECO), 48223 standard cells, the farthest (load_slew3051) 170.3 um from a group, Manhattan, at most 200 um
   check-tm2: PASS, 95 TopMetal2 lines wider than 5 um, 0 places under 5 um where they run side by side over 50 um (closest 5.00 um)
   check-clock: PASS, insertion/skew/slew in ns: slow func 2.75/0.36/0.27, slow bist 2.75/0.36/0.27, slow scan -/-/1.04, typical func 1.75/0.23/0.18, typical bist 1.75/0.23/0.18, typical scan -/-/0.70, fast func 1.20/0.16/0.12, fast bist 1.20/0.16/0.12, fast scan -/-/0.46; parasitics slow extracted, typical extracted, fast extracted; limits 3.5 ns insertion and 0.6 ns skew in func and bist, clock-path slew not limited by the SDC
   equiv-final: the netlist differs from release 1.0's RTL, as it must
   eco nets: 18 nets differ (6 added, 12 connection); see build/checks/eco_nets.tsv

Power and IR drop
-----------------

Over the workload's window, 955.199 to 965.178 us, the sign-off gives
40.55 mW on both databases, against the goal of 53.3 mW and 0.62 mW above
release 2.1, and a drop of 0.318 % (3.81 mV). The new layout carries 1,351
more repair and hold buffers and 0.145 m more wire than release 2.1's. Over
the highest 1 us slice, 960.199 to 961.199 us (``make power-peak``), the
sign-off gives 62.57 mW on both, 17.5 % below release 1.1's 75.86 mW, and a
drop of 0.414 % (4.97 mV):

.. code-block:: text

   power-report: sign-off window 955199 to 965178 ns: 40.13 mW; whole run 0 to 1052011 ns: 12.89 mW; peak slice 960000 to 970000 ns: 40.65 mW, outside the window, +1.3 % on the window; highest 1 us slice 960199 to 961199 ns: 61.54 mW, +53.3 % on the window
   power-peak: window 960199 to 961199 ns (61.54 mW in the report) in build/power_peak/outwash_blm.toml
   PASS  power        6 of 6 items passed, 231 s
   PASS  ir           2 of 2 items passed, 524 s

The power-peak run's figures are 62.572 mW, 0.414 % and 4.97 mV on release
2.2 and 62.573 mW, 0.414 % and 4.97 mV on the ECO. The project's own report,
from the same parasitics at the typical corner, gives 40.13 mW over the
window and 61.54 mW over that slice.

Sign-off
--------

Release 2.2, ``signoff run signoff/outwash_blm.toml -j 7 --record`` (3,181 s):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      10 of 10 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  structure    7 of 7 items passed, 36 s
   PASS  crossings    19 of 19 items passed, 217 s
   PASS  antenna      1 of 1 items passed, 264 s
   PASS  equiv        6 of 6 items passed, 417 s
   PASS  bench        18 of 18 items passed, 639 s
   PASS  placement    3 of 3 items passed, 764 s
   PASS  parasitics   3 of 3 items passed, 959 s
   PASS  electrical   28 of 28 items passed, 959 s
   PASS  corners      15 of 15 items passed, 960 s
   PASS  slack        63 of 63 items passed, 961 s
   PASS  routing      6 of 6 items passed, 1187 s
   PASS  power        6 of 6 items passed, 1376 s
   PASS  constrained  26 of 26 items passed, 1428 s
   PASS  clocks       36 of 36 items passed, 1428 s
   PASS  sdc          35 of 35 items passed, 1429 s
   PASS  exceptions   3 of 3 items passed, 1429 s
   PASS  grid         11 of 11 items passed, 1454 s
   PASS  coverage     3 of 3 items passed, 1721 s
   PASS  rtl          7 of 7 items passed, 1836 s
   PASS  ir           2 of 2 items passed, 1928 s
   PASS  macros       15 of 15 items passed, 2096 s
   PASS  gatesim      24 of 24 items passed, 2150 s
   PASS  lvs          26 of 26 items passed, 2231 s
   PASS  mutants      2 of 2 items passed, 2384 s
   PASS  drc          3 of 3 items passed, 3173 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS outwash_blm: 30 passed; not applicable: frozen, levels, faults, record

The permit-force ECO, ``make eco-signoff SIGNOFF_FLAGS=--record
SIGNOFF_CORES=6``, whose sign-off ran in its copy after the ECO layout (the
lock check, N/A, has no locked limits beside the copy and is left out):

.. code-block:: text

   PASS  rebuilt      12 of 12 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    7 of 7 items passed, 32 s
   PASS  antenna      1 of 1 items passed, 210 s
   PASS  crossings    19 of 19 items passed, 220 s
   PASS  frozen       7 of 7 items passed, 305 s
   PASS  bench        18 of 18 items passed, 518 s
   PASS  equiv        6 of 6 items passed, 764 s
   PASS  parasitics   3 of 3 items passed, 767 s
   PASS  grid         11 of 11 items passed, 771 s
   PASS  electrical   28 of 28 items passed, 786 s
   PASS  corners      15 of 15 items passed, 796 s
   PASS  slack        63 of 63 items passed, 803 s
   PASS  routing      6 of 6 items passed, 1138 s
   PASS  placement    3 of 3 items passed, 1599 s
   PASS  lvs          26 of 26 items passed, 1638 s
   PASS  constrained  26 of 26 items passed, 1669 s
   PASS  exceptions   3 of 3 items passed, 1669 s
   PASS  clocks       36 of 36 items passed, 1669 s
   PASS  sdc          35 of 35 items passed, 1669 s
   PASS  coverage     3 of 3 items passed, 1798 s
   PASS  power        6 of 6 items passed, 1805 s
   PASS  rtl          7 of 7 items passed, 1928 s
   PASS  macros       15 of 15 items passed, 2053 s
   PASS  ir           2 of 2 items passed, 2062 s
   PASS  gatesim      24 of 24 items passed, 2230 s
   PASS  mutants      2 of 2 items passed, 2452 s
   PASS  drc          3 of 3 items passed, 2597 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS outwash_blm_eco: 30 passed; not applicable: lock, levels, faults, record

Release 2.2 under the release bars, ``signoff run signoff/outwash_blm.toml -j 7
--release`` against the rows just recorded (2,406 s):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      10 of 10 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  structure    7 of 7 items passed, 38 s
   PASS  crossings    19 of 19 items passed, 159 s
   PASS  equiv        6 of 6 items passed, 174 s
   PASS  antenna      1 of 1 items passed, 427 s
   PASS  bench        18 of 18 items passed, 436 s
   PASS  placement    3 of 3 items passed, 582 s
   PASS  grid         11 of 11 items passed, 611 s
   PASS  parasitics   3 of 3 items passed, 622 s
   PASS  electrical   28 of 28 items passed, 624 s
   PASS  corners      15 of 15 items passed, 630 s
   PASS  slack        63 of 63 items passed, 640 s
   PASS  coverage     3 of 3 items passed, 798 s
   PASS  rtl          7 of 7 items passed, 1023 s
   PASS  routing      6 of 6 items passed, 1450 s
   PASS  power        6 of 6 items passed, 1493 s
   PASS  clocks       36 of 36 items passed, 1679 s
   PASS  constrained  26 of 26 items passed, 1679 s
   PASS  exceptions   3 of 3 items passed, 1679 s
   PASS  sdc          35 of 35 items passed, 1679 s
   PASS  lvs          26 of 26 items passed, 1795 s
   PASS  macros       15 of 15 items passed, 1880 s
   PASS  ir           2 of 2 items passed, 1970 s
   PASS  gatesim      24 of 24 items passed, 2028 s
   PASS  mutants      2 of 2 items passed, 2254 s
   PASS  drc          3 of 3 items passed, 2400 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS outwash_blm: 31 passed; not applicable: frozen, levels, faults

The permit-force ECO under the release bars, ``signoff run
signoff/outwash_blm_eco.toml -j 7 --release`` in its copy, the second run
(2,397 s; the lock check, N/A, is left out):

.. code-block:: text

   PASS  rebuilt      12 of 12 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    7 of 7 items passed, 30 s
   PASS  antenna      1 of 1 items passed, 196 s
   PASS  crossings    19 of 19 items passed, 196 s
   PASS  placement    3 of 3 items passed, 206 s
   PASS  frozen       7 of 7 items passed, 274 s
   PASS  bench        18 of 18 items passed, 625 s
   PASS  parasitics   3 of 3 items passed, 689 s
   PASS  electrical   28 of 28 items passed, 691 s
   PASS  corners      15 of 15 items passed, 705 s
   PASS  slack        63 of 63 items passed, 705 s
   PASS  coverage     3 of 3 items passed, 738 s
   PASS  power        6 of 6 items passed, 800 s
   PASS  grid         11 of 11 items passed, 832 s
   PASS  routing      6 of 6 items passed, 1056 s
   PASS  equiv        6 of 6 items passed, 1057 s
   PASS  constrained  26 of 26 items passed, 1282 s
   PASS  clocks       36 of 36 items passed, 1282 s
   PASS  exceptions   3 of 3 items passed, 1282 s
   PASS  sdc          35 of 35 items passed, 1282 s
   PASS  ir           2 of 2 items passed, 1356 s
   PASS  macros       15 of 15 items passed, 1461 s
   PASS  lvs          26 of 26 items passed, 1485 s
   PASS  gatesim      24 of 24 items passed, 1697 s
   PASS  rtl          7 of 7 items passed, 1723 s
   PASS  mutants      2 of 2 items passed, 1983 s
   PASS  drc          3 of 3 items passed, 2388 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS outwash_blm_eco: 31 passed; not applicable: lock, levels, faults

Its first run, ``-j 6``, failed on the remade copy:

.. code-block:: text

   ERROR power        0 of 1 items passed, 249 s
           error run: the design's files: rtl/blm_permit.sv is empty or is not a file
   ERROR ir           0 of 1 items passed, 249 s
           error run: the design's files: rtl/blm_permit.sv is empty or is not a file
   ERROR gatesim      12 of 13 items passed, 1702 s
           error final/build: the design's files: there is no file rtl/blm_long_window.sv
   FAIL  record       15 of 18 items passed, 0 s
           fail measured: 1 recorded figures were not measured: power_mw
           fail excepted_endpoints: 1472, recorded as 1452 (within 0.02)
           fail wire_length_um: 3.8718e+06, recorded as 3.7272e+06 (within 7.45e+04)
   SIGNOFF FAIL outwash_blm_eco (not signed off): 26 passed; failed: gatesim, power, ir, goals, record; not applicable: lock, levels, faults

What was not run
----------------

``.ci/run`` passed as a whole from a clean checkout of commit 12022d1 with
an empty ``HOME`` (1,387 s), whose RTL, testbench, constraints and flow are
the release run's. The ECO's copy holds no locked limits, so its lock check
is N/A in each of its runs.

``make clock-insertion``, ``make pad-list`` and ``make eco-paths`` ran after
the release runs in the same build. The first two write the clock insertion
and port timing tables of the integration notes, which now hold release 2.2's
figures. Through the nets that the ECO added or reconnected, the worst setup
slack at the slow corner is +3.765 ns on a clocked path and +2.407 ns on the
new register's reset, and the worst hold slack at the fast corner +0.235 ns:

.. code-block:: text

   net eco_permit_a_next: slack +3.765 ns (clk)
   net net6793: slack +2.407 ns (asynchronous)
   net eco_permit_force_next: slack +0.235 ns (clk)
   net u_core.u_regfile.command_data[2]: slack +0.235 ns (clk)

