Release 1.1
===========

Release 1.1 mends review finding S12. In test mode the SPI domain runs on
``clk``, and in releases 1.0 and 1.0.1 its bit counter's reset in test mode was
``rst_n`` alone. ``clk`` with ``spi_cs_n`` high then ran the counter through a
frame of zeros, made a read request that the register file answered, and left
the counter at 48. A frame whose ``spi_cs_n`` fell as ``test_mode`` fell was
ignored, and after a ``rst_n`` pulse in test mode the reset hold cleared the
request toggle as ``test_mode`` fell while the register file kept the answered
one, so a write shifted with ``clk`` stopped only cancelled the difference.
``make test-mode-exit`` failed on both.

The test arm of the counter's reset is now ``rst_n`` and (scan enable or not
(reset hold or ``spi_cs_n``)), so that in test mode the SPI domain takes
frames only as in operation. The RTL of record holds the fix, and the layout
is release 1.0's with a metal-only ECO: release 1.0's final database is
rebuilt from committed files in a patched copy (``make base``), and
``flow/eco_test_mode_exit.tcl`` reconnects the NOR2 and the multiplexer of
``spare_9_6`` and routes only the touched nets again. The permit-force ECO
then runs on top of release 1.1.

``make signoff SIGNOFF_FLAGS=--record`` was run from a clean checkout of
commit 454a716 and took 160 minutes, rc 0. It rebuilt release 1.0 in
``build/base`` to its GDS checksum, made release 1.1 and its views, which
equalled the committed ones, then the permit force on top. ``signoff run
--release`` ran on both databases in the same build (49 and 52 minutes), and
``make power-report``, ``make power-peak``, ``make path-report``, ``make
workload-events`` and ``make eco-paths`` followed; the last with the report
scripts of commit a055f8f, which take bracketed net names, on the same build.
A build of the working tree gave the same SHA-256 for every view.

.. image:: img/10-release-1.1.png
   :width: 500

How the fix was reached
-----------------------

The first version held the counter with ``spi_cs_n`` alone, from an inverter,
a NAND2 and the multiplexer of ``spare_9_6``. Three runs shaped it.

- The scan enable was first taken from the leaf of its tree nearest to the
  group, ahead of the hold repair of the scan flops. The router's timer gave
  the counter's reset a removal slack of -0.59 ns at the fast corner in the
  ``scan`` mode. The leaf is now the nearest one that drives scan enables of
  SPI flops, behind their hold repair: +1.24 ns.
- The sign-off's slack check then failed on ``spi_cs_n`` alone: removal at the
  counter, -0.727 ns at slow, -0.523 ns at typical, -0.415 ns at fast, since
  the ``scan`` constraints let every tester input change at the rising edge of
  ``clk``. In test mode the SPI domain runs on ``clk``, so ``spi_cs_n`` now
  changes 0 to 10 ns after its falling edge, as it does after the falling edge
  of ``spi_sclk`` in operation. The interface states it, the bench asserts
  it, and the check passed with release 1.0's slack, +0.452 ns setup and
  +0.047 ns hold.
- The design review of the fix (finding S14) showed that a ``rst_n`` pulse while
  ``spi_cs_n`` was low still lost the first frame: the hold stayed set, ``clk``
  in test mode ran the counter on a frame that operation drops, and the exit
  cleared the answered toggle. The arm now takes the frame reset's functional
  arm, not (reset hold or ``spi_cs_n``), which the netlist already holds, so the
  ECO needs only the NOR2 and the multiplexer. The reset hold's clock in the
  ``scan`` constraints rises 0 to 10 ns after the falling edge of ``clk``. Two
  exits of the bench cover the case, and both fail on the first version.

The review also found that two requests waiting for ``clk`` cancel each
other, which the interface did not state (S15), and that its window for
``spi_cs_n`` in test mode was looser than the constraints' (S16). The
interface now states both.

The test-mode exit ECO
----------------------

.. image:: img/10-test-mode-exit-eco.png
   :width: 400

.. list-table::
   :header-rows: 1

   * - Cell
     - Pins connected
     - Net
   * - ``spare_9_6_nor`` (``sg13g2_nor2_1``)
     - A from the scan enable (``net1437``, behind the SPI flops' hold
       repair), B from the frame reset's arm (``net4271``), Y
     - ``eco_count_test_hold``
   * - ``spare_9_6_mux`` (``sg13g2_mux2_1``)
     - S from the NOR2, A0 from ``rst_n`` (``net3309``), A1 kept on its tie
       low, X
     - ``eco_count_test_rst_n``, to A1 of
       ``u_core.u_spi.u_count_reset_mux.u_cell``

The stage reads release 1.0's final database, rebuilt in ``build/base`` and
checked against its SHA-256, and logs its choices:

.. code-block:: text

   base: the rebuilt GDS equals release 1.0's (SHA-256 692fee3a82428151412230ecf98ae76311b5310a862b43378c0a2b4cf60a3224)
   eco: test arm of u_core.u_spi.u_count_reset_mux.u_cell, rst_n from net3309
   eco: spare group spare_9_6, its mux 128.1 um from the counter's reset mux
   eco: frame reset arm from net4271, scan enable from net1437 (true)
   eco: 7 nets routed again
   eco: 0 router markers, 0 nets over the antenna ratio

The comparison of its DEF with release 1.0's, which ``make eco-paths`` runs,
finds those seven nets and no other: the two new ones, the three taps, and
the two tie nets that lost the group's pins. The incremental global
route kept release 1.0's overflow of 9 tracks, 0 edges short. The XOR of
every base layer with release 1.0's GDS gives 21 of 21 identical, and the
sign-off's frozen table finds no change to ports, pins, pin order, outline,
placement, clock tree or base layers.

Worst paths through the touched nets (``make eco-paths``, the sign-off's
parasitics; the tie nets carry no constrained path):

.. list-table::
   :header-rows: 1

   * - Net
     - Setup, func, slow
     - Hold, func, fast
     - Recovery, scan, slow
     - Removal, scan, fast
   * - ``eco_count_test_hold`` (NOR2 to mux)
     - none
     - none
     - +14.446 (``spi_cs_n``)
     - +1.247 (``scan_en``)
   * - ``eco_count_test_rst_n`` (mux to the counter's reset mux)
     - +2.307 (``rst_n``, disabled arm)
     - none
     - +14.446 (``spi_cs_n``)
     - +0.851 (``rst_n``)
   * - ``net1437`` (scan enable)
     - none
     - none
     - +35.117 (``scan_en``)
     - +1.247 (``scan_en``)
   * - ``net3309`` (``rst_n``)
     - +1.843 (``rst_n`` to the counter)
     - none
     - +9.663 (``rst_n``)
     - +0.833 (``rst_n``)
   * - ``net4271`` (frame reset arm)
     - +3.256 (``spi_cs_n``)
     - +50.321 (``spi_cs_n``)
     - +14.446 (``spi_cs_n``)
     - +24.290 (reset hold)

In func mode the new arm is cut by the case analysis of ``test_mode``, so its
one path there is ``rst_n``'s asynchronous assertion into the disabled input,
which the ``set_max_delay`` of ``rst_n`` still bounds. The tightest new path is
the release of the counter in scan mode at the fast corner, 0.851 ns, by
``rst_n``, against the design's worst hold of +0.047 ns.


The permit force on top
-----------------------

The permit force leaves out every group with a used cell and takes the groups
that ``PERMIT_FORCE_GROUPS`` names. With the nearest groups, ``spare_10_11``
and ``spare_9_11`` of the east column, the spare check counted 37 cells beyond
200 um of a whole group, the farthest at 298.9 um, because those groups are
the only ones within reach of some cells along the core's east edge. With
``spare_10_10`` and ``spare_9_10``, 322 and 345 um from the permit registers,
the farthest cell stays at 172.1 um.

.. code-block:: text

   eco: spare_9_6_mux is used by an earlier ECO
   eco: spare_9_6_nor is used by an earlier ECO
   eco: register in spare_7_6, permit_a mux in spare_10_10, permit_b mux in spare_9_10
   eco: 18 nets routed again
   eco: 0 router markers, 0 nets over the antenna ratio
   eco nets: 22 nets differ (6 added, 12 connection, 4 wiring only)
   check-eco-xor: PASS, 21 base layers identical
   check-spares: PASS, 145 whole spare groups (4 used by an ECO), 50256 standard
     cells, the farthest (load_slew3244) 172.1 um from a group, Manhattan, at most 200 um

The four nets that the router only moved are those of release 1.0's permit
force, ``_04471_``, ``clknet_leaf_71_clock_tap_ne_net`` and
``u_core.u_fifo_b.pop_count_q[1]`` by spare_7_6, and
``u_core.g_lane[1].u_lane.u_threshold.data_q[42]`` by spare_10_10. The
longer way to the permit multiplexers costs setup: the worst path through the
ECO's nets is +3.425 ns, from the next state of ``permit_a`` through
``spare_10_10_mux``, and the design's worst setup slack moves from +0.452 to
+0.450 ns on another path. The worst hold through them is +0.310 ns, on
``u_core.u_regfile.command_data[2]``.

Sign-off
--------

.. code-block:: text

   release 1.1 (make signoff)
   PASS  rebuilt      11 of 11 items passed
   PASS  frozen       7 of 7 items passed
         cells_added=0 cells_removed=0 cells_moved=0 cells_resized=0 nets_rerouted=7
   PASS  bench        18 of 18 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  equiv        6 of 6 items passed
         note: compared only with scan_en = 0, test_mode = 0
   PASS  crossings    19 of 19 items passed
   PASS  slack        63 of 63 items passed
   PASS  power        6 of 6 items passed
         note: activity is counted from 955199 to 965178 ns of the run's 1.05201e+06
   PASS  ir           2 of 2 items passed
   PASS  lvs          26 of 26 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        7 of 7 items passed
   OPEN  mutants      25 of 30 caught (at least 26); 20 of 20 in control logic
   SIGNOFF OPEN outwash_blm (not signed off): 29 passed; open: mutants;
                not applicable: lock, levels, faults, record
   figures: setup_slack_ns=0.452346 hold_slack_ns=0.04656 power_mw=59.2086
   ir drop/VDD 0.35517 % (at most 1.6), 4.26 mV
   ir drop/VSS 0.363 % (at most 1.6), 4.36 mV
   equiv-final: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0
   equiv-final: release 1.0's netlist differs from the RTL, as it must

   permit-force ECO (make eco-signoff)
   PASS  rebuilt      12 of 12 items passed
   PASS  frozen       7 of 7 items passed
         nets_rerouted=22
   PASS  goals        7 of 7 items passed
   SIGNOFF OPEN outwash_blm_eco (not signed off): 29 passed; open: mutants
   figures: setup_slack_ns=0.44988 hold_slack_ns=0.046555 power_mw=59.209

   signoff run --release
   SIGNOFF FAIL outwash_blm (not signed off): 30 passed; failed: mutants
   SIGNOFF FAIL outwash_blm_eco (not signed off): 30 passed; failed: mutants

Over the highest 1 us slice of the window (960.199 to 961.199 us, ``make
power-peak``), the sign-off gives release 1.1 75.855 mW and a drop of
0.441 % (5.29 mV, VSS) and 0.417 % (5.01 mV, VDD); the permit-force ECO gives 75.856 mW and the same drops. Its own power
report gives 58.89 mW over the window and 75.17 mW over that slice on both.
The permits' clock-to-pad is 8.283 ns (``permit_a``) and 8.218 ns
(``permit_b``) against 12 ns, and 8.276 ns at most on the ECO.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - Release 1.1
     - Permit force on 1.1
   * - first frame after test mode, 13 exits
     - 5 written, 8 lost
     - 13 written
     - 13 written
   * - setup, hold (ns)
     - +0.452, +0.047
     - +0.452, +0.047
     - +0.450, +0.047
   * - cells added, removed, moved, resized
     - 0 (release 1.0 itself)
     - 0 against release 1.0
     - 0 against release 1.1
   * - nets rewired
     - 21 (permit force on 1.0)
     - 7
     - 22
   * - base layers identical to release 1.0
     - 21 of 21
     - 21 of 21
     - 21 of 21
   * - farthest cell from a whole spare group (um)
     - 172.1 (149 groups)
     - 172.1 (148)
     - 172.1 (145)
   * - power and IR drop, window
     - 59.21 mW, 0.363 %
     - 59.21 mW, 0.363 %
     - 59.21 mW, 0.363 %
   * - power and IR drop, highest 1 us slice
     - 75.86 mW, 0.441 %
     - 75.86 mW, 0.441 %
     - 75.86 mW, 0.441 %
   * - mutants
     - 25 of 30
     - 25 of 30
     - 25 of 30

Not covered
-----------

- The sign-off's equivalence and register checks hold ``test_mode`` at 0,
  where the new arm is never selected, so they would pass release 1.0's
  netlist too. ``make equiv-final`` proves the final netlist equal to the RTL
  with ``test_mode`` free and ``scan_en`` at 0, and finds a difference on
  release 1.0's netlist; the arm with ``scan_en`` high is covered by the
  bench's exit 11 alone.
- Exits 5 and 6 change ``test_mode`` in the low phase of a running ``clk``,
  which the interface does not allow. They pass, and they stay in as a
  margin.
- Mutants stay at 25 of 30 against 26, the draw and survivors of release 1.0
  (the tool row of ``signoff/pending``).
- The kit's extra DRC rules are not run, as before.
- ``make clock-insertion`` stopped on release 1.1 where ``spi_cs_n``'s branch
  to the counter's reset passes the multiplexer's select, an arc of no single
  sense. The script now follows such a branch and fails only where a register
  clock lies behind it; its port timing then equals release 1.0's, with
  ``spi_cs_n`` among the scan-mode inputs (run on the same build with the
  script of the following commit).
