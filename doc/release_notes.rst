Outwash-BLM release notes
=========================

Release 2.3
-----------

Release 2.3 mends the SPI request handshake once more (design review S22) in
the RTL of record, on a new layout by release 2.0's flow, with the same
pinout, outline and settings. The permit force is made again as the one
metal-only ECO, on release 2.3's frozen database.

The figures of this release come from the release run (run record Release
2.3) of commit 6651ffd, from a clean checkout with the locked limits beside
it: ``make views check-liberty``, the sign-off with ``--record`` on the design
and ``make eco-signoff SIGNOFF_FLAGS=--record`` beside it, ``make -k checks
equiv-final`` and ``make eco-checks``, the sign-off with ``--release`` on the
design and on the ECO, ``make power-report``, ``make power-peak`` and ``make
path-report`` on the design and the first two on the ECO. The commits after
it change documents, records and the package list of ``.ci/run`` only.
Release 2.3 is **signed off**: SIGNOFF PASS, also under the release bars,
and so is the permit-force ECO on it.

Changes
~~~~~~~

- RTL: the SPI target keeps whether a cancel has been made since the last
  request of its own in a flag of its own, set with the cancel toggle and
  cleared with the request toggle, instead of reading it from the two
  synchronized answers, which can arrive one ``spi_sclk`` edge apart when the
  register file answers a request and its cancel together (S22). One flop
  added.
- Testbench: a case in the ``spi`` run of a read 2, 3 and 4 ``spi_sclk``
  edges after a waiting write and its cancel are answered together, and
  ``make spi-answer-order`` (in ``make test``), which runs it with one more
  stage on the request's answer and must fail with release 2.2's cancel
  condition on top.
- Sign-off and specification: the crossing rows and the crossing table give
  the reason why the two answers may arrive in either order.
- ``make gate-equiv`` compares the clock gates with release 1.1's RTL with the
  three SPI request changes applied to it.
- Interface: the cancel table's first row holds for a request whose edge came
  with ``clk`` stopped, and a waiting request that ``clk`` carried into the
  register file before it stopped executes once.
- ``.ci/run`` installs ``patch`` and ``git`` where they are missing.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Release 2.3
     - Permit-force ECO on it
   * - ``signoff run ... --record``
     - **SIGNOFF PASS**, 30 passed
     - **SIGNOFF PASS**, 30 passed
   * - ``signoff run ... --release``
     - **SIGNOFF PASS**, 31 passed
     - **SIGNOFF PASS**, 31 passed

Both databases: power goal met (39.82 mW against 53.3 mW), die-area goal met,
setup +0.484 ns, hold +0.085 ns, DRC 0, LVS passed, bench 18 of 18, coverage
99.1 % of lines and 98.9 % of branches, gatesim 24 of 24, mutants 27 of 30
(20 of 20 in control logic). The ECO's frozen table and cell goals passed (no
cell added, removed, moved or resized; every base layer identical to release
2.3's). The project's scan, BIST, four-state reset, permit, utilization,
decap, spare, TopMetal2 and clock checks pass on both, and ``make
equiv-final`` proves release 2.3's netlist equal to the RTL with
``test_mode`` free. The kit's extra DRC rules, in their own configuration,
ran to the end on the frozen GDS and on the ECO's with no marker (the main
rules' 745 ``Pad.fR`` markers inside the kit's cells are not counted).

Power and IR drop
~~~~~~~~~~~~~~~~~

Over the workload's window, 955.199 to 965.178 us, the sign-off gives
39.82 mW on both databases, against the goal of 53.3 mW, and a drop of
0.295 % (3.54 mV). Over the highest 1 us slice, 960.199 to 961.199 us
(``make power-peak``), it gives 61.68 mW on both, against release 1.1's
75.86 mW, and a drop of 0.403 % (4.83 mV). The project's own report gives
39.33 mW over the window and 60.57 mW over that slice.

Views
~~~~~

Built by the release run; the build of commit 39d144a and the ECO made on it
at commit 61a93fb gave the same SHA-256 for both GDS, and the small views
equal the committed ones under ``views/``.

.. list-table::
   :header-rows: 1

   * - View
     - Bytes
     - SHA-256
   * - ``eco/outwash_blm.gds``
     - 126,726,464
     - ``a0ebbc92d5521a0b50ede71b187c7f73b8b6aecda762cc242a438bda86cad520``
   * - ``eco/outwash_blm.v``
     - 8,272,364
     - ``272a2b0c7b2d83c334032f9c1578219c22f297bb08ff66b9b01eff921326dae4``
   * - ``eco/outwash_blm_lvs.v``
     - 16,775,019
     - ``2241f4f83bf82f2e47a6cd51ab3b4aa3fc9e4f1655914f406864f0ca2f208c3c``
   * - ``eco/outwash_blm_spares.csv``
     - 104,727
     - ``1d82c2c1a157d2d1165a500cc8ab08ebba027b1adb7423cea50836d34a4ee2c9``
   * - ``eco/outwash_blm_xor.txt``
     - 516
     - ``207e94249a7fb55de39f8cabd47535bdb0c771743cac70dfa1b7d2aac9f3fc79``
   * - ``outwash_blm.gds``
     - 126,717,670
     - ``72a62a2e46e8a08c8dbac1460fff6394cdc4339517a2f5a1ade0348bf287de66``
   * - ``outwash_blm.lef``
     - 29,180
     - ``53d2fb37c15f526f268a94f801f9c68eec4816d78395755e8ace2cb963d36b53``
   * - ``outwash_blm.v``
     - 8,272,028
     - ``c39b608b72462c61cb17b43d0df02e96fc54634aa9df0c287a78a6fa5cc81d17``
   * - ``outwash_blm_bist.sdc``
     - 28,006
     - ``b31b4fd7b8e0eadcc9aeddb345067fd28fbe7e190996cf70e2888c19ec2443ad``
   * - ``outwash_blm_bist.txt``
     - 202
     - ``3e33a73b3d8ad6bade381109562226f1686393519242d2ee9a81e9b3d55c89af``
   * - ``outwash_blm_fast.lib``
     - 243,681
     - ``6749bc1ac985d4805ccd546e5f43d6559aa27092a52d53652ed6b9da199910b4``
   * - ``outwash_blm_fast.spef``
     - 76,954,803
     - ``e6796f6bf640481632efacb01e4c5ca1391f03dc81e4cdc7d6acf33c51d1cd87``
   * - ``outwash_blm_func.sdc``
     - 28,006
     - ``634dc9189cc73a3dcedcb0aecac3926d2a71671d6e2d200539f5d1eb3ea1a6f4``
   * - ``outwash_blm_lvs.v``
     - 16,774,683
     - ``43728583ea9702b9aebb98cc0f9db0bf33a215453237e2e7fd5a2a7a36e01a99``
   * - ``outwash_blm_scan.sdc``
     - 18,596
     - ``88159078a0b03c30060586fb6d47e9a587d5a771aee04c09973a6bb6605f1ce0``
   * - ``outwash_blm_scan.txt``
     - 432
     - ``b7d0bf528bf830307b63092771da26dce222059e7b83e521483d3ad298dc36fe``
   * - ``outwash_blm_slow.lib``
     - 244,495
     - ``1e918649ff20fe52b8d889eeb10daaf4fb6bbdbeacd04829b1e33e4bc805eeab``
   * - ``outwash_blm_slow.spef``
     - 76,954,791
     - ``1f05d3f0e383a9bf747e7426a322c2f79279a33bff4619a05fb928bde3343f32``
   * - ``outwash_blm_spares.csv``
     - 104,655
     - ``9cc2cd6417b0bb53cd617ee3c4b95b6409df7f67fc92122cbddec3cbdbf4b368``
   * - ``outwash_blm_typ.lib``
     - 243,367
     - ``d01c41d1bb0f792893e3520b01256a12009245cb930376af0ca4426020830f6b``
   * - ``outwash_blm_typ.spef``
     - 76,954,802
     - ``4281d73f1f11c02f324a8e5a53ccb9c28e2153213c8edfe964feea4ebf3315a7``

Release 2.2
-----------

Release 2.2 mends the SPI request handshake once more (design review S21) in
the RTL of record, on a new layout by release 2.0's flow, with the same
pinout, outline and settings. The permit force is made again as the one
metal-only ECO, on release 2.2's frozen database.

The figures of this release come from the release run (run record Release
2.2) of commit 6e4232e, from a clean checkout with the locked limits beside
it: ``make views check-liberty``, the sign-off with ``--record`` on the design
and ``make eco-signoff SIGNOFF_FLAGS=--record`` beside it, ``make -k checks
equiv-final`` and ``make eco-checks``, the sign-off with ``--release`` on the
design and on the ECO, ``make power-report``, ``make power-peak`` and ``make
path-report`` on the design and the first two on the ECO. The commits after
it change documents, comments and records only. Release 2.2 is **signed off**: SIGNOFF PASS, also
under the release bars, and so is the permit-force ECO on it.

Changes
~~~~~~~

- RTL: a request edge while a request waits toggles a cancel, with a
  synchronizer into the register file and an answer back, and the request
  toggles only with every earlier request and cancel answered. The register
  file answers a cancel seen while its request is pending without executing
  either, and one seen after it has taken the request without doing
  anything, so each request executes once at most (S21). Six flops added.
- Testbench: a test in the ``spi`` run of a waiting THR_DATA write or read
  with ``clk`` running again before and after the next frame's request edge,
  and of a frame while a cancel waits, failing on release 2.1's RTL with six
  errors.
- Sign-off: the cancel toggle and its answer are listed as synchronizer
  crossings, and the held fields' reasons state the new load rule.
- ``make gate-equiv`` compares the clock gates with release 1.1's RTL with
  both SPI request changes applied to it.
- The permit-force ECO script takes the write strobe of CONTROL from
  CONTROL[0] where synthesis built CONTROL[1] without the AND-OR.
- Interface and specification: the outcome of a request edge while a request
  or cancel waits, for every time at which ``clk`` can run again, the crossing
  table, and the errata.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Release 2.2
     - Permit-force ECO on it
   * - ``signoff run ... --record``
     - **SIGNOFF PASS**, 30 passed
     - **SIGNOFF PASS**, 30 passed
   * - ``signoff run ... --release``
     - **SIGNOFF PASS**, 31 passed
     - **SIGNOFF PASS**, 31 passed, in a second run (the first failed on a copy remade beside it; see the run record)

Both databases: power goal met (40.55 mW against 53.3 mW), die-area goal met,
setup +0.423 ns, hold +0.068 ns, DRC 0, LVS passed, bench 18 of 18, coverage
99.1 % of lines and 98.9 % of branches, gatesim 24 of 24, mutants 27 of 30
(20 of 20 in control logic). The ECO's frozen table and cell goals passed (no
cell added, removed, moved or resized; every base layer identical to release
2.2's). The project's scan, BIST, four-state reset, permit, utilization,
decap, spare, TopMetal2 and clock checks pass on both, and ``make
equiv-final`` proves release 2.2's netlist equal to the RTL with
``test_mode`` free. The kit's extra DRC rules, in their own configuration,
ran to the end on the frozen GDS and on the ECO's with no marker (the main
rules' 745 ``Pad.fR`` markers inside the kit's cells are not counted).

Power and IR drop
~~~~~~~~~~~~~~~~~

Over the workload's window, 955.199 to 965.178 us, the sign-off gives
40.55 mW on both databases, against the goal of 53.3 mW, and a drop of
0.318 % (3.81 mV). Over the highest 1 us slice, 960.199 to 961.199 us
(``make power-peak``), it gives 62.57 mW on both, against release 1.1's
75.86 mW, and a drop of 0.414 % (4.97 mV). The project's own report gives
40.13 mW over the window and 61.54 mW over that slice.

Views
~~~~~

Built by the release run; the build of commit 0173317 and the ECO made on it
at commit 535a44a gave the same SHA-256 for both GDS, and the small views
equal the committed ones under ``views/``.

.. list-table::
   :header-rows: 1

   * - View
     - Bytes
     - SHA-256
   * - ``eco/outwash_blm.gds``
     - 127,831,072
     - ``5d9cace559899a0144968c25d79b224994d05da841d2ba0e3199f685ad76e9cc``
   * - ``eco/outwash_blm.v``
     - 8,385,121
     - ``2125b2a81e8352e7c111db1452dc0a3fd080182421e34ffceb49d29e84b3c111``
   * - ``eco/outwash_blm_lvs.v``
     - 16,886,827
     - ``be6b6691ca04142e04f1cc1ddb754e70af2ee5a649853d0155515ed6cf36b7bd``
   * - ``eco/outwash_blm_spares.csv``
     - 105,538
     - ``86492177ebac660fe9befe6a0fc17e16b72feb196bcb7c1bea6a3111dfd531eb``
   * - ``eco/outwash_blm_xor.txt``
     - 516
     - ``b7b18b6e4db98a73334857cc1ae74a1ef0c576f19536d6588d01e72f853a40f1``
   * - ``outwash_blm.gds``
     - 127,834,290
     - ``38fb00aa517e81256b96bed3ccaf8cee4512e9f74817ac0056ba89efef25052c``
   * - ``outwash_blm.lef``
     - 29,180
     - ``ca562d9118ce052be1befa912ab4ff2281589b85f6310c16080953ec8def8793``
   * - ``outwash_blm.v``
     - 8,384,785
     - ``48e065d8211ed75f80ad348f32473af35bd493eff37caa2a8c194e2946216f86``
   * - ``outwash_blm_bist.sdc``
     - 28,006
     - ``873b5988bf01bcd15b49cc20663cb2a35d4bcaf75eab6962480e25868ba9e8e8``
   * - ``outwash_blm_bist.txt``
     - 202
     - ``a1e6240a755521ec836f0ae6f24ef4c572b09a5ecd9743008c1c68ba64f94f5a``
   * - ``outwash_blm_fast.lib``
     - 244,223
     - ``756ed658c337f08dd3de05414ad71422517f58e6a9ea1385a31f5b347ee8bf11``
   * - ``outwash_blm_fast.spef``
     - 79,214,048
     - ``ec17eb080ac6eeb9a2864b6fe3b9a7d48f3d4898c6220d31cf1ac23e46bf1487``
   * - ``outwash_blm_func.sdc``
     - 28,006
     - ``292312a7e280af427633b15455717f0d8107cfda05751b683024c3b6aa460eed``
   * - ``outwash_blm_lvs.v``
     - 16,886,491
     - ``f79589f529828ca176fec0ac6d7043efdb972b5e6f11a3ca4ef91d080d899967``
   * - ``outwash_blm_scan.sdc``
     - 18,596
     - ``0e45d106e58a33a0bc25732ee141f49151e39f5b080dea14f2d0b0dbd7bfccb3``
   * - ``outwash_blm_scan.txt``
     - 432
     - ``7859296a17c0bb11e05da3cc2c67a8db0ae830f880abd264614310c62456dbc8``
   * - ``outwash_blm_slow.lib``
     - 245,144
     - ``d46d149c35e86ac6c0f6fa2f71af206118771282b3bc20ce5f0cf81cf3efda75``
   * - ``outwash_blm_slow.spef``
     - 79,214,049
     - ``a4bd914302c6c876da36e2698da1a0edd85b785bd6ec65ae6f207bb0da3d41bf``
   * - ``outwash_blm_spares.csv``
     - 105,466
     - ``9ad1b2dfb8f81454e0232e79bd15d46616a3a8802d82565a8b0ff9c5df02afa4``
   * - ``outwash_blm_typ.lib``
     - 243,877
     - ``9beaea50b2116919e3313028c1825f47f1283fb9a1d84127ba51517dde87ab29``
   * - ``outwash_blm_typ.spef``
     - 79,214,049
     - ``29a1f6000b165d47a34152b80502c8ffb36818cc3c335d75f3c9d38a259e0f70``

Open items
~~~~~~~~~~

- The sign-off's equivalence holds ``test_mode`` at 0; ``make equiv-final``
  stands in with it free.
- Three mutant survivors have no new test (see the README).
- The ECO's targets remake its copy once a record run has changed
  ``runs/signoff.csv``; the ECO's sign-off must run after them.

Release 2.1
-----------

Release 2.1 mends the SPI request handshake (design review S17 to S20) in the
RTL of record, on a new layout by release 2.0's flow, with the same pinout,
outline and settings. The permit force is made again as the one metal-only
ECO, on release 2.1's frozen database.

The figures of this release come from the release run (run record Release
2.1) of commit c319442, from a clean checkout with the locked limits beside
it: ``make signoff SIGNOFF_FLAGS="--record --release"``, whose two sign-off
runs stopped with SIGNOFF ERROR (the command records only in a run of its
own), then in the same build the sign-off with ``--record`` and with
``--release`` on the design and on the ECO, ``make power-report``, ``make
power-peak`` and ``make path-report``. The commits after it change documents,
comments and records only. Release 2.1 is **signed off**: SIGNOFF PASS, also
under the release bars. The permit-force ECO on it has SIGNOFF PASS; its run
under the release bars did not finish before the records were closed.

Changes
~~~~~~~

- RTL: the SPI target keeps the frame's direction and address in a frame
  header and loads the held request only when none waits, so a waiting
  request keeps its own fields (S17); a read frame takes read data only for
  a request that it made with none waiting, so a read that cancels a waiting
  request shifts out 0 (S18); the register file no longer takes the request
  toggle as answered for three cycles after its reset, so a request made
  while the core domain was in reset with ``clk`` stopped executes once
  ``clk`` runs (S19, S20). Nine flops added, two removed.
- Testbench: a test for each case in the ``spi``, ``reset`` and
  ``test_mode`` runs, each failing on release 2.0's RTL; every run starts with
  a select pulse and a falling edge of ``rst_n``, so that each asynchronous
  reset sees an edge in a simulation from random register values.
- Sign-off: the mutant check passes on the new draw, and its tool row is
  removed.
- ``make gate-equiv`` compares the clock gates with release 1.1's RTL with the
  SPI request change applied to it.
- Interface and specification: the outcome of each case, the crossing table,
  and nine further statements corrected (the staged cascade word, the
  re-comparison after a clear pass, reads of windows 0 to 2, GAIN_OFFSET
  writes, the last pop after a SLOT_COUNT write or BIST START, a word whose
  forwarded clock stops, the drain rate and repeated drops, BIST waiting for a
  re-comparison, and a request pending when ``rst_n`` falls).

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Release 2.1
     - Permit-force ECO on it
   * - ``signoff run ... --record``
     - **SIGNOFF PASS**, 30 passed
     - **SIGNOFF PASS**, 30 passed
   * - ``signoff run ... --release``
     - **SIGNOFF PASS**, 31 passed
     - not finished when the records were closed: 19 checks passed, none failed

Both databases: power goal met (39.93 mW against 53.3 mW), die-area goal met,
setup +0.452 ns, hold +0.071 ns, DRC 0, LVS passed, bench 18 of 18, coverage
99.1 % of lines and 98.9 % of branches, gatesim 24 of 24, mutants 26 of 30
(20 of 20 in control logic). The ECO's frozen table and cell goals passed (no
cell added, removed, moved or resized; every base layer identical to release
2.1's). The project's scan, BIST, four-state reset, permit, utilization,
decap, spare, TopMetal2 and clock checks pass on both, and ``make
equiv-final`` proves release 2.1's netlist equal to the RTL with
``test_mode`` free. The kit's extra DRC rules, in their own configuration, ran
to the end on the frozen GDS with no marker (the main rules' 745 ``Pad.fR``
markers inside the kit's cells are not counted); on the ECO's GDS they were
stopped for time.

Power and IR drop
~~~~~~~~~~~~~~~~~

Over the workload's window, 955.199 to 965.178 us, the sign-off gives
39.93 mW on both databases, against the goal of 53.3 mW, and a drop of
0.287 % (3.45 mV). Over the highest 1 us slice, 960.199 to 961.199 us
(``make power-peak``), it gives 62.11 mW on release 2.1, against release
1.1's 75.86 mW, and a drop of 0.386 % (4.64 mV); the slice was not analysed on
the ECO. The project's own report gives 39.47 mW over the window and
61.02 mW over that slice.

Views
~~~~~

Built by the release run; the build of commit 749e6a8 gave the same SHA-256
for the GDS (``43f35eb5...``), and the small views equal the committed ones
under ``views/``.

.. list-table::
   :header-rows: 1

   * - View
     - Bytes
     - SHA-256
   * - ``eco/outwash_blm.gds``
     - 126,602,598
     - ``d0879cc8733b73ee92f5402d322473a6f6473703563119b42edcf81efaaf8356``
   * - ``eco/outwash_blm.v``
     - 8,273,276
     - ``b825cf088214db184accfe6dd4a79d399032f83f732da383fc7ebe5af7623470``
   * - ``eco/outwash_blm_lvs.v``
     - 16,787,931
     - ``40d857f9988c4b0074c9490ef417826b4835483a9a72ab21a9787edb0acb343d``
   * - ``eco/outwash_blm_spares.csv``
     - 105,547
     - ``6515b4e59fc9a8d8d2005a8fe2d7ffaeea4a5c18ca56b0146faf31179d37c9a7``
   * - ``eco/outwash_blm_xor.txt``
     - 516
     - ``b6caaaadb91666f1d998ebc96204273b872f3aa3751269321dd28da4c341bc8c``
   * - ``outwash_blm.gds``
     - 126,594,484
     - ``43f35eb5c43c994bf72fe4ab65ad3c43955cfc9c883b7d72368c666e7d4467e4``
   * - ``outwash_blm.lef``
     - 29,180
     - ``ddbc761d2fdf4261e9e04b7fb32a5c1f805b47effd4d659b0310898b291003cb``
   * - ``outwash_blm.v``
     - 8,272,940
     - ``3b8a64fffcf143a4878939d22554331d78fc375b7da95389250b4340b6748871``
   * - ``outwash_blm_bist.sdc``
     - 28,006
     - ``a382a709ded242f61b21ded4f85b55626ef45ab3c0960f00c87f0a99c0c77f70``
   * - ``outwash_blm_bist.txt``
     - 202
     - ``c14f3df248623e216d6aa7c2e731fbe404cba6b58c5bc9807a1dc15159c274ad``
   * - ``outwash_blm_fast.lib``
     - 243,953
     - ``6681902d0a3aa72a9bb1316033a31e66c0360e9f2edd6b017a69030c8d25d47b``
   * - ``outwash_blm_fast.spef``
     - 76,901,468
     - ``8a7bd7278a973a4c06fd2f529f8fa667e8698b682bd228ec6dac1f4156f31e01``
   * - ``outwash_blm_func.sdc``
     - 28,006
     - ``0f3750dc347e1e7d28c2a87a355c303894c05dd9703a3caeb22c89805f250e81``
   * - ``outwash_blm_lvs.v``
     - 16,787,595
     - ``e7df764c8f9ec27272da1ded78b7b625c456bc8c5bb90d448705be39358a8737``
   * - ``outwash_blm_scan.sdc``
     - 18,596
     - ``f24f0779c11ded4f37f9bcd2610aaf9dd4d5ad3437e395f5552224de7e3dc7ef``
   * - ``outwash_blm_scan.txt``
     - 432
     - ``55a64680b313c48f0330195d803819ec367e320179c338129e42bd532f97475a``
   * - ``outwash_blm_slow.lib``
     - 245,301
     - ``feed5bd14931db914d384227cba7731623a810d49d9266ed05ddf5a4b2aa1684``
   * - ``outwash_blm_slow.spef``
     - 76,901,464
     - ``c4514c1dec93aed7a240cdb570927a3afaca79c7557f223c0fff90dd9a3bf850``
   * - ``outwash_blm_spares.csv``
     - 105,475
     - ``d411f30709c58824a7df841a887fec446cb21edef62787a30cbe90590cfb0736``
   * - ``outwash_blm_typ.lib``
     - 243,878
     - ``ad650559c833c1cc5b00793194a5da07486ba15119a1ea41b50cc876f4a331a5``
   * - ``outwash_blm_typ.spef``
     - 76,901,467
     - ``1711524ed01d667e5db95b44d454b8385bc72c7e81265bc4c2b783bfe8094a7d``

Open items
~~~~~~~~~~

- The sign-off's equivalence holds ``test_mode`` at 0; ``make equiv-final``
  stands in with it free.
- Four mutant survivors have no new test (see the README).
- The kit's extra DRC rules did not finish on the ECO's GDS, and the highest
  1 us slice was not analysed on the ECO.

Release 2.0
-----------

Release 2.0 cuts the power at the heaviest draw by clock gating and operand
isolation in the RTL of record and a cheaper clock tree in the flow, on a new
layout of the same pinout, with the function and the testbench unchanged.
The permit force is the one metal-only ECO, on release 2.0's frozen database.

The figures of this release come from the release run (run record Release
2.0) of commit 7914d60: ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout with the locked limits beside it, ``signoff run --release`` on the
design and on the ECO in the same build, then ``make power-report``, ``make
power-peak``, ``make path-report``, ``make clock-insertion``, ``make
pad-list`` and ``make workload-events`` on the design, the power reports on
the ECO, and ``make eco-paths``. The commits after it change documents, the
census's class of the quadrant balance cells, the names of the open-tool
proof's test cases and the records, none of which the layout or the sign-off
run reads. The release is **not signed off**.

Changes
~~~~~~~

- RTL: 100 more clock gates, 272 in all: one a FIFO storage word, the FIFOs'
  read pointers and pop counts, the lane's memory read registers, BIST, the
  register file's status, trip and cycle_high, the slot timer, the threshold
  reload, the long window, the cascade and the range merge, and the compare
  unit's flags; idle cascade items and compare levels are isolated. Every
  gate is built like the existing ones, with the test enable; a gate whose
  enable is narrower than the old load condition carries an assertion.
- Clock tree: built without ``sg13g2_buf_16`` (the builder sized four leaves
  in five with it), roots of ``sg13g2_buf_8``, memory clock chains of
  ``sg13g2_buf_4``, and the four quadrants' trees balanced at their taps.
- Outline: a core of 1958.88 x 1961.82 um in a die of 2722 um square (from
  2749 um), shrunk to hold 52 % with the smaller cells; every pad on its edge
  in its order, the bond pads at new pitches (integration notes, Supplies and
  pads). A die-area goal of 7,409,284 um2 stands beside the specification's
  ceiling.
- Layout: the first repair after global routing keeps 30 % of each
  capacitance limit in hand; the supply feeds from the pads are cut into
  fingers of at most 30 um, which the kit's extra rules ask for; no scan
  segment ends on a synchronizer's first stage.
- The test-mode exit of release 1.1 is laid out with the RTL; release 1.1 is
  rebuilt from its own commit (943b643).
- Checks: ``make gate-equiv``, ``make gate-equiv-open``, ``make
  gate-wrong-enable`` with its self-test and ``make gate-cosim`` (in ``make
  test``); ``make power-estimate``; ``make extra-drc`` and ``make
  eco-extra-drc``.
- Design review: P1 to P5 and G1 to G11.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Release 2.0
     - Permit-force ECO on it
   * - ``make signoff SIGNOFF_FLAGS=--record``
     - SIGNOFF OPEN, 29 passed; open: mutants
     - **SIGNOFF PASS**, 30 passed
   * - ``signoff run --release``
     - SIGNOFF FAIL, 30 passed; failed: mutants
     - **SIGNOFF PASS**, 31 passed

Both databases: power goal met (39.91 mW against 53.3 mW), die-area goal met,
setup +0.334 and +0.325 ns, hold +0.084 ns, DRC 0, LVS passed, bench 18 of 18,
coverage 99.1 % of lines and 98.7 % of branches, gatesim 24 of 24. Mutants:
25 of 30 on the design (20 of 20 in control logic, the tool row of
``signoff/pending``); the ECO's patched testbench catches 26 of 30, which
passes. The ECO's frozen table and cell goals passed (no cell added, removed,
moved or resized; every base layer identical to release 2.0's). The project's
scan, BIST, four-state reset, permit, utilization, decap, spare, TopMetal2 and
clock checks pass on both, and ``make equiv-final`` proves release 2.0's
netlist equal to the RTL with ``test_mode`` free. The kit's extra DRC rules,
in their own configuration, ran to the end on both GDS files with no marker
(the drc group PASS; the main rules' 745 ``Pad.fR`` markers inside the kit's
bond pads and I/O cells are not counted).

Power and IR drop
~~~~~~~~~~~~~~~~~

Over the workload's window, 955.199 to 965.178 us, the sign-off gives
39.91 mW on both databases, 32.6 % below release 1.1's 59.21 mW, and a drop of
0.287 % (3.44 mV, VSS). Over the highest 1 us slice, 960.199 to 961.199 us
(``make power-peak``), it gives 61.83 mW on release 2.0 and 61.84 mW on the
ECO, against 75.86 mW, and a drop of 0.383 % (4.6 mV, VSS), 0.48 % at 1.25
times that power, against 2 %. The project's own report gives 39.49 mW over
the window and 60.85 mW over that slice. The integration notes carry the
supply figures.

Views
~~~~~

Built by the release run; a build of f1acdf1 gave the same SHA-256 for the
GDS, and the small views equal the committed ones under ``views/``.

.. list-table::
   :header-rows: 1

   * - View
     - Bytes
     - SHA-256
   * - ``eco/outwash_blm.gds``
     - 125,904,850
     - ``01e0578b7642beb83326384e19f4d239695da7a17241d8e27825017422698053``
   * - ``eco/outwash_blm.v``
     - 8,242,549
     - ``8dc6d16a996410d864f3234d8bfe9a11a1e081645ead7327a26989d58cef9f36``
   * - ``eco/outwash_blm_lvs.v``
     - 16,765,204
     - ``c647d569c9778625629bc9c7d09925f2223f12448a74a34cfcca16db99c24bdc``
   * - ``eco/outwash_blm_spares.csv``
     - 105,506
     - ``5f0f0a3a131086564650d5ae04aff1be05c15889f02c766f221cddd48f5a47f1``
   * - ``eco/outwash_blm_xor.txt``
     - 516
     - ``af8ad3eddae8416629f6192f79b3b8cc2230ff0b0e5d69f05d35ff359f5ffaaa``
   * - ``outwash_blm.gds``
     - 125,895,426
     - ``8b4b775dc7e96ef606106c8bd30ad7c5c915e32bcc20a7444e1e5d938f79d9d6``
   * - ``outwash_blm.lef``
     - 29,180
     - ``886a548ccc6b9c28d49b543ac53e351a6f3de132890387d9e28d06822398f3c0``
   * - ``outwash_blm.v``
     - 8,242,213
     - ``86fb09d3ddeb94035cd3137e9a0e9995baa2875c92229eaf55253dec5e2e7f2a``
   * - ``outwash_blm_bist.sdc``
     - 28,006
     - ``8ac3e8d87bd794f4380c0e8309ea731d135803ad8a922aee1a6efbe7f80d358d``
   * - ``outwash_blm_bist.txt``
     - 202
     - ``309d290eaa188b6a9a5e7c7c59b935b17621799df59f5d98b27f85f57517df62``
   * - ``outwash_blm_fast.lib``
     - 243,559
     - ``ef222b56f6ea01c3c261db6a4eb703a6263a97b0cb3b4d0e33f9e0e3ca2ad14d``
   * - ``outwash_blm_fast.spef``
     - 75,617,992
     - ``0dc09f4bb50a6ca95155cc972b29cdf193ca9ffcf444f5bcc113de63c6c3ea11``
   * - ``outwash_blm_func.sdc``
     - 28,006
     - ``a45669a60c92c48ca7c82a6b92cc532152b6f0d989ee624c6f912ab59ceb2b5c``
   * - ``outwash_blm_lvs.v``
     - 16,764,868
     - ``db8b1337709966f219ecd494c657c0a266c8b16f09abbae3b9e36357839d74f8``
   * - ``outwash_blm_scan.sdc``
     - 18,596
     - ``9dab36d5b312ac998c3ef12181013cde497514752574ed3068d8acee976870b2``
   * - ``outwash_blm_scan.txt``
     - 432
     - ``e4c42ef4a5573c7e37e159e9ac085f40264a32e1332fea1d6e339e4da6db9651``
   * - ``outwash_blm_slow.lib``
     - 245,258
     - ``9aa43c440b45764b044103535abf58d6a69bf637060bf355e578b06b7d124bb5``
   * - ``outwash_blm_slow.spef``
     - 75,618,007
     - ``6066889b540e1009f34ea9bbdc957e9962dc3b99a141fc952baa821cea278d29``
   * - ``outwash_blm_spares.csv``
     - 105,434
     - ``7343a0377102cf957b33fbfa59d589eb179fc916a964dfdfd2c56cde9787729c``
   * - ``outwash_blm_typ.lib``
     - 243,594
     - ``6016909437725650ec248075153b9d5e27d975860eb247a6a417d53e0b754fbf``
   * - ``outwash_blm_typ.spef``
     - 75,617,995
     - ``41d60719bbd7ebd6d812fbc67ed2c52ef6a7516e587873e540496f7397346d4a``

Open items
~~~~~~~~~~

- Mutants (tool row): see the README.
- The sign-off's equivalence holds ``test_mode`` at 0; ``make equiv-final``
  stands in with it free.

Release 1.1
-----------

Release 1.1 mends erratum S12, the loss of the first SPI frame after test
mode, by a metal-only change on the layout of release 1.0. The RTL of record
holds the fix. Release 1.0's final database is rebuilt from committed files,
with its GDS checksum, and the fix is a scripted ECO on it from spare cells:
no cell is added, removed, moved or resized, and every base layer is
identical to release 1.0's. The permit-force ECO is applied on top of the new
database.

The figures of this release come from the release run (run record Release
1.1) of commit 454a716: ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout, which rebuilt release 1.0 to its checksum first, ``signoff run
--release`` on the design and on the ECO in the same build, then ``make
power-report``, ``make power-peak``, ``make path-report`` and ``make
workload-events`` on both databases and ``make eco-paths``. The commits after
it change documents, the report scripts, the ECO picture and the floorplan
check of ``make test``, none of which the layout or the sign-off run reads.
The release is **not signed off**.

Changes
~~~~~~~

- RTL: in test mode the SPI bit counter is held at 0 while ``spi_cs_n`` is
  high or the reset hold is set, except in scan shift (specification, SPI and
  register file). The SPI domain then takes frames in test mode only as in
  operation and leaves test mode consistent with the register file, so the
  first frame after test mode is received whole however it follows. The
  interface loses the two conditions that release 1.0 put on that frame.
- Interface: in test mode ``spi_cs_n`` changes within 10 ns after a falling
  edge of ``clk`` or with ``clk`` stopped, and at most one request may wait
  for ``clk``. The ``scan`` constraints take ``spi_cs_n`` and the reset hold's
  clock from the falling edge of ``clk``.
- Layout: ``make base`` rebuilds release 1.0 in a patched copy and checks its
  GDS against ``eco/release_1_0.sha256``. The final database is the test-mode
  exit ECO on it, from the NOR2 and the multiplexer of ``spare_9_6``, with 7
  nets routed again. The permit force on top takes ``spare_7_6``,
  ``spare_10_10`` and ``spare_9_10``, so that the groups left whole keep every
  cell within 200 um.
- Testbench: the ``test_mode`` run leaves test mode in thirteen ways, each
  followed by a frame that must execute exactly once, and an assertion holds
  ``spi_cs_n`` to its test-mode timing. ``make test-mode-exit`` (in ``make
  test``) passes on the RTL and must fail on release 1.0's.
- Checks: the spare map names the ECO that uses each cell, the reach check
  counts only whole groups, both XOR checks compare with release 1.0's GDS,
  ``make equiv-final`` proves the final netlist equal to the RTL with
  ``test_mode`` free, and ``make eco-paths`` reports the worst paths through
  each ECO's nets.
- Design review finding S12 is closed.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.1
     - Permit-force ECO on it
   * - ``make signoff SIGNOFF_FLAGS=--record``
     - SIGNOFF OPEN, 29 passed; open: mutants
     - SIGNOFF OPEN, 29 passed; open: mutants
   * - ``signoff run --release``
     - SIGNOFF FAIL, 30 passed; failed: mutants
     - SIGNOFF FAIL, 30 passed; failed: mutants

Both databases: frozen table and cell goals passed (no cell added, removed,
moved or resized; 7 and 22 nets rewired), every base layer identical to
release 1.0's by the project's XOR, setup +0.452 and +0.450 ns, hold +0.047
ns, DRC 0, LVS passed. Bench 18 of 18, with the thirteen exits in the
``test_mode`` run, coverage 99.1 % of lines and 98.9 % of branches, gatesim
24 of 24 on both netlists of each, and mutants 25 of 30 with 20 of 20 in
control logic, the survivors of release 1.0. The project's scan, BIST,
four-state reset, permit, utilization, decap, spare, TopMetal2 and clock
checks pass on both, and ``make equiv-final`` proves release 1.1's netlist
equal to the RTL with ``test_mode`` free.

Power and IR drop
~~~~~~~~~~~~~~~~~

Over the workload's window, 955.199 to 965.178 us, the sign-off gives
59.21 mW and a drop of 0.363 % (4.36 mV, VSS) on both databases. Over the
highest 1 us slice, 960.199 to 961.199 us (``make power-peak``), it gives
75.86 mW and 0.441 % (5.29 mV, VSS) on both, which is 0.551 % at 1.25 times
that power, against 2 %. The project's own report gives 58.89 mW over the
window and 75.17 mW over that slice, as in release 1.0.1.

Views
~~~~~

Built by the release run; a build of the working tree gave the same SHA-256
for every file. The small views equal the committed ones under ``views/``.
Release 1.0's GDS, rebuilt by ``make base``, keeps its SHA-256
``692fee3a82428151412230ecf98ae76311b5310a862b43378c0a2b4cf60a3224``.

.. list-table::
   :header-rows: 1

   * - View
     - Bytes
     - SHA-256
     - Against release 1.0
   * - ``eco/outwash_blm.gds``
     - 130,672,862
     - ``2a53b57b1de5385bb6f859a48a35f92a1aac920be858cdb90caf565f8d31a882``
     - the permit force on release 1.1 (groups spare_7_6, spare_10_10, spare_9_10)
   * - ``eco/outwash_blm.v``
     - 8,688,635
     - ``749370e1d70cd6a1c22e38db131461470160c8640a913f2fac492f931af5d6f0``
     - as the ECO GDS
   * - ``eco/outwash_blm_lvs.v``
     - 17,591,204
     - ``a47a4965937e08c746c95e0446ae6184ca299c7eb8543c55d56ee2938169bd32``
     - as the ECO GDS
   * - ``eco/outwash_blm_spares.csv``
     - 108,760
     - ``8a3f8d7c7e77fec7d658e8bc329c34f0a1ca9629269f34203b0e1421cfaa7f9f``
     - new: the ECO's spare map, cells marked by the ECO that uses them
   * - ``eco/outwash_blm_xor.txt``
     - 516
     - ``ced063eb08d3013c80b9ba643a8fc1753c0b254a602eb1955b297c1a2ddef0a0``
     - against release 1.0's GDS, 21 layers identical; header
   * - ``outwash_blm.gds``
     - 130,667,236
     - ``1fc6b7bf53fdd311d77dd328c816f448d9de565d0a0d6207e773fcac17af3d7b``
     - the test-mode exit ECO: two spare cells wired, seven nets routed again, their fill
   * - ``outwash_blm.lef``
     - 29,181
     - ``a125dd998582d16ca6d9d20dd6a406e36545d3e86a020e92e234c1c7e30ca333``
     - header only
   * - ``outwash_blm.v``
     - 8,688,299
     - ``6fae10c9657692efd0615b3ff1e91341b02c5297dd2166aa31ff988f64142f7c``
     - two spare cells connected
   * - ``outwash_blm_bist.sdc``
     - 28,006
     - ``babe1e8e7096c449082dff4148fab29a6930793b70f6368f802d5bc66250a47d``
     - header only
   * - ``outwash_blm_bist.txt``
     - 202
     - ``ea3721577436822d8176cc635953bf66f27b875bf73b13d0356f1b2de40cdfab``
     - header only
   * - ``outwash_blm_fast.lib``
     - 244,309
     - ``958ce9180c628cc2c69c91d40fcc995ff6d27e40c9af5aabfa7845b92445446d``
     - header, and arc values in their last digits, from the rerouted nets
   * - ``outwash_blm_fast.spef``
     - 82,626,460
     - ``80cedf932f58b3b5b3ddfe10642a97002824ec9a27ac423cffc3889c357c6d34``
     - the rerouted nets
   * - ``outwash_blm_func.sdc``
     - 28,006
     - ``1d29ab57f340c7cedec9136dcdd63aef782830832f0e4e2283a474b280a70838``
     - header only
   * - ``outwash_blm_lvs.v``
     - 17,590,868
     - ``164cc43d76dcd98ca7d1dc1caf3fcbbdd093f2cb7460f6bb2fd9c8e82a40b118``
     - two spare cells connected
   * - ``outwash_blm_scan.sdc``
     - 18,596
     - ``b16ce7cf5f7326edd926aee7ba9e0c2c39e7862dc8de3feec0afdf754ebca10e``
     - spi_cs_n and the reset hold's clock from the falling edge of clk; header
   * - ``outwash_blm_scan.txt``
     - 432
     - ``6297049423297c93e80700fadb14a38e6699d380922d978be4f5a0669510cc8c``
     - header only
   * - ``outwash_blm_slow.lib``
     - 245,129
     - ``ae3499b1c60c842350640ba6b9682d2a77b08f48c8cb06e1a66572beaaa72592``
     - as the fast model
   * - ``outwash_blm_slow.spef``
     - 82,626,455
     - ``08a1be16c55710b097e9bd72895bf573e55896a86f6c5ab31bc49a71f1665e85``
     - the rerouted nets
   * - ``outwash_blm_spares.csv``
     - 108,688
     - ``c23a2234d318079fad3058ad62540604a0af390c09bd5f40ffc9adfde6b5d588``
     - column used_by, with the two cells of spare_9_6; header
   * - ``outwash_blm_typ.lib``
     - 243,907
     - ``38f2b00532e339110fca3fb6e965375b43e900022fa8208ac792ac0d38fe3f44``
     - as the fast model
   * - ``outwash_blm_typ.spef``
     - 82,626,462
     - ``45a097e7db884b5403edbfdb0573ced4e9c29c9acecce5fee290228404951cb8``
     - the rerouted nets
   * - ``outwash_blm_xor.txt``
     - 516
     - ``4e88ced7b374458abca1a62178c67b1d73b56deefa8a009fb680752bd3f24e64``
     - new: the base layers against release 1.0's GDS, 21 identical

Open items
~~~~~~~~~~

- Mutants 25 of 30 against 26, with 20 of 20 in control logic, on both
  databases. The release 1.1 RTL keeps release 1.0's draw and its five
  survivors, and the pending row stays a tool row.
- The sign-off's equivalence and register checks hold ``test_mode`` at 0, so
  they cannot see the fix; ``make equiv-final`` stands in.
- A fresh layout of the RTL of record places a cell 201 um from a spare
  group; release 1.1 keeps release 1.0's placement (172.1 um).
- The bench's exits 5 and 6 change ``test_mode`` with ``clk`` running, which
  the interface does not allow; they pass.
- The kit's extra DRC rules are left out, as in release 1.0.

Release 1.0.1
-------------

Release 1.0.1 measures power and IR drop at the heaviest draw that the
requirements define, a sustained loss on all channels in the top range while
an energy step reloads the threshold cache and the longest window rolls over.
Only the testbench's workload run and the sign-off's power window change. The
RTL, the layout, the outline and the hand-off views are those of release 1.0.

The figures of this release come from the release run (run record Release
1.0.1) of commit 7f9e2c1: ``make signoff SIGNOFF_FLAGS=--record`` from a
clean checkout, ``signoff run --release`` on the design and on the ECO in the
same build, then ``make power-report``, ``make power-peak`` and ``make
workload-events`` on that build. The commits after it change documents,
comments in own scripts and an option of the layout picture, none of which
the layout or the sign-off run reads. The release is **not signed off**.

Changes
~~~~~~~

- The workload's energy write starts 180 slots before the level-9 block end,
  so that its 18-cycle cache reload overlaps the write-back of the nine levels
  and the staging pass after it (specification, Heaviest draw). The stream,
  the trace and the run's other checks are unchanged.
- The run prints its power window, 200 slots before and after the block end,
  and the sign-off takes the window from those figures, so that
  ``runs/signoff.csv`` records the window that the check uses.
- ``make workload-events`` prints the events from inside the RTL and fails
  unless they coincide and lie in the window. It is part of ``make test``.
- ``make power-report`` adds 1 us slices over the window, and ``make
  power-peak`` runs the sign-off's power and IR checks over the highest of
  them.
- Design review finding S13.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Design
     - Metal-only ECO
   * - ``make signoff SIGNOFF_FLAGS=--record``
     - SIGNOFF OPEN, 28 passed; open: mutants
     - SIGNOFF OPEN, 29 passed; open: mutants
   * - ``signoff run --release``
     - SIGNOFF FAIL, 29 passed; failed: mutants
     - SIGNOFF FAIL, 30 passed; failed: mutants

Bench 18 of 18, coverage 99.1 % of lines and 98.9 % of branches, gatesim 24
of 24 on both netlists, and mutants 25 of 30 with 20 of 20 in control logic,
the same five survivors as in release 1.0.

Power and IR drop
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.0.1
   * - sign-off window
     - 960 to 980 us, fixed
     - 955.2 to 965.2 us, the run's own
   * - power over the window, design and ECO
     - 59.39 mW, 59.39 mW
     - 59.21 mW, 59.21 mW
   * - static drop over the window, design and ECO
     - 0.364 %, 0.364 %
     - 0.363 %, 0.363 %
   * - power over the highest 1 us slice
     - not measured
     - 75.9 mW (960.2 to 961.2 us)
   * - static drop over that slice
     - not measured
     - 0.441 %, 0.55 % at 1.25 times the power, against 2 %

Views
~~~~~

Every view listed under release 1.0 below, of the design and of the ECO,
was built again by the release run and has the same size and SHA-256.

Open items
~~~~~~~~~~

- Mutants, design and ECO: 25 of 30 caught against 26, the same survivors as
  in release 1.0. The sign-off's proof command still runs under its fixed
  CPU and conflict limits (checked again with its version 1.6d), so the
  pending row stays a row of the tool's.
- Over the 10 us window the power analysis counts the threshold and cascade
  memories, which only the coincidence wakes, at 0.1 mW, since it takes a
  memory's access power from the state of its pins over the time analysed.
  The highest 1 us slice, analysed apart, is the figure held against the
  target.
- The first SPI frame after ``test_mode`` falls and the kit's extra DRC rules
  stand as in release 1.0.

Release 1.0
-----------

Release 1.0 hands Outwash-BLM, the six-channel bunch-resolved beam-loss
monitor in IHP SG13G2, to chip integration and to the board team. The chip is
flat, with 51,887 placed standard cells, ten SRAM macros and 69 pads in a die
of 2749 um square, with seal ring and fill. A metal-only ECO from spare cells
adds CONTROL[2], which forces both permits low.

The figures of this release come from the release run (run record Release) of
commit 0c3109a: ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout,
and ``signoff run --release`` on the design and on the ECO in the same build.
The commits after it change documents, the reasons of the pending rows and
own scripts that neither the layout nor the sign-off run reads. The release
is **not signed off**.

Contents
~~~~~~~~

- RTL of every unit, frozen, with the reference model and the testbench.
- Constraints of the functional, scan and BIST modes.
- Synthesis, scan, floorplan, power grid, placement, clock tree, routing, fill
  and ECO scripts, which rebuild the final and the ECO database from the
  committed files (``make``, ``make eco-layout``).
- The sign-off configurations of the design and of the ECO, with the locked
  limits and the pending items.
- Documents: the specification, the interface, the design review, the
  integration notes and the run records.
- The small hand-off views under ``views/``: the LEF abstract, the timing
  models of the three corners, the SDC of each mode, the spare-cell map, the
  scan and BIST summaries on the final netlist, and the ECO's base-layer XOR
  result. The large views are built by ``make views`` and ``make
  eco-layout`` (see Views).

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Design
     - Metal-only ECO
   * - ``make signoff SIGNOFF_FLAGS=--record``
     - SIGNOFF OPEN, 28 passed; open: mutants
     - SIGNOFF OPEN, 29 passed; open: mutants
   * - ``signoff run --release``
     - SIGNOFF FAIL, 29 passed; failed: mutants
     - SIGNOFF FAIL, 30 passed; failed: mutants

Every check but the mutant check passes on both databases. The project's own
scripts pass on both.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured (release run)
   * - setup at slow, 1.08 V, 125 C, all modes
     - 8.316 ns with 250 ps uncertainty and 5 % derates
     - +0.452 ns
   * - hold, all modes and corners
     - 50 ps uncertainty
     - +0.047 ns (scan, fast)
   * - permit clock-to-pad at 10 pF
     - 12 ns
     - 8.28 ns from the clock pin
   * - throughput
     - 3 cycles per slot, no lost slot
     - 3.000, 0
   * - slot word to permit register
     - 12 core cycles
     - 7 from the pins, 8 by construction
   * - clock insertion and skew of ``clk`` (own script)
     - 3.5 ns, 0.6 ns
     - 2.55 ns, 0.44 ns at slow
   * - utilization (own script)
     - 52 % within one point
     - 52.05 %
   * - die area
     - at most 7,557,001.5 um2
     - 7,557,001 um2
   * - static IR drop at the workload's peak power
     - 1.6 % (2 % at 1.25 times the peak)
     - 0.364 % at 59.4 mW
   * - decap share of the free row area (own script)
     - at least 50 %
     - 60.0 %
   * - spare-cell distance (own script)
     - 200 um
     - 172.1 um
   * - TopMetal2 spacing TM2.bR (own script)
     - 5 um
     - closest 5.00 um, no place under it
   * - independent permits (own script)
     - disjoint cones, apart
     - disjoint, 56.7 um apart
   * - scan shift (own script)
     - each chain by its length
     - 5,008 and 4,963 flops, exact
   * - memory BIST and four-state reset on the netlist (own scripts)
     - pass
     - pass
   * - line and branch coverage
     - 90 %
     - 99.1 %, 98.9 %
   * - mutants
     - 26 of 30, 14 of 20 in control logic
     - 25 of 30, 20 of 20 (missed)
   * - DRC and LVS
     - no marker, no waiver
     - no marker, LVS passes
   * - metal-only ECO
     - base layers identical, no cell changed
     - 21 base layers identical, 0 cells added, removed, moved or resized

Open items
~~~~~~~~~~

- Mutants, design and ECO: 25 of 30 caught against 26. The sign-off's proofs
  stop at a fixed CPU limit that its patience setting does not raise, so
  survivors that change no output are never replaced. The project's own
  proofs (``make mutant-proofs``) show two of the five survivors equal to the
  design. One stays undecided, and the two test-mode reset bypasses change no
  pin. The pending row is a row of the tool's.
- The first SPI frame after ``test_mode`` falls needs ``spi_cs_n`` high for
  100 ns and five ``clk`` edges before its request, or it is lost (Outwash-BLM
  interface, Test mode; design review S12). ``make test-mode-exit`` keeps the
  failing sequence.
- The kit's extra DRC rules are not run, as the release bars leave them out
  for a block of over 10,000 cells.
- Outwash-BLM integration notes, Known limitations, lists these with the
  rest.

Views
~~~~~

Built by the release run. The GDS is written without time stamps, and a build
of the working tree gave the same SHA-256 for every file below.

.. list-table::
   :header-rows: 1

   * - View
     - Bytes
     - SHA-256
   * - ``eco/outwash_blm.gds``
     - 130,673,270
     - ``aa073cd7370602669adb30a0aacfe10a13c748282a1e88b842d6d5732965e283``
   * - ``eco/outwash_blm.v``
     - 8,688,528
     - ``510ad1eb96dfa56789449990ade1836708b749d5f6f0b98c95453b3e35a14418``
   * - ``eco/outwash_blm_lvs.v``
     - 17,591,097
     - ``b7f77bf1d3bfa1780e08603992054186ad56d2a9394dddeea712c6417cba3d6c``
   * - ``eco/outwash_blm_xor.txt``
     - 512
     - ``40fa36886edd837b0bb47033770f3172d761d5e4b7418db7156da2a6ed16f0cd``
   * - ``outwash_blm.gds``
     - 130,665,324
     - ``692fee3a82428151412230ecf98ae76311b5310a862b43378c0a2b4cf60a3224``
   * - ``outwash_blm.lef``
     - 29,177
     - ``f05ba99b5a9de64f2c31569d241c85e2ef89daefdbc8d3151bc3035768f17708``
   * - ``outwash_blm.v``
     - 8,688,192
     - ``d7b04604872936e0bcb132704b36543e6c685a049d52bc3861fb0bc4c5634611``
   * - ``outwash_blm_bist.sdc``
     - 28,002
     - ``f2ff05aaec916fbdcc486de632e8be3f4772f23bda425e0e162d8c509feb2dd8``
   * - ``outwash_blm_bist.txt``
     - 198
     - ``651c90159b7b1398a12e2ff453d8fb21a6bd65c3868a872dd8e17a241a11b63e``
   * - ``outwash_blm_fast.lib``
     - 244,312
     - ``5e281798254708ec5d89e97946fd6246976bed02ae030e31ca60f011cfce4ec6``
   * - ``outwash_blm_fast.spef``
     - 82,622,874
     - ``55876f3d8142e3852f374bb78020668e43d29b8cb08336ad4dba4fc841e936ec``
   * - ``outwash_blm_func.sdc``
     - 28,002
     - ``59e3dce2cf937e321b750eabfaf531da2f032b8c1bd4d2b6daf051e97c1ba554``
   * - ``outwash_blm_lvs.v``
     - 17,590,761
     - ``9a9d8d027150ecd3a006baec811baf8902c4a1cfacc84334a1197feb784df5c8``
   * - ``outwash_blm_scan.sdc``
     - 18,415
     - ``6864ddd92d44d37c8e93f928e35ca246612155e9ddeb102f47587d15263296ad``
   * - ``outwash_blm_scan.txt``
     - 428
     - ``35487590e53810a766ee98d7efc7c15232d9456b75091a2ccecbde9cf4b23976``
   * - ``outwash_blm_slow.lib``
     - 245,136
     - ``0bd7eb9d15f7a3383ee2ac51f38f3a9286b432c031a17f8fb923db6da018cc69``
   * - ``outwash_blm_slow.spef``
     - 82,622,869
     - ``d417dc43d5f3c2215d628675494e1e544cdeac949e528a698026c4b6a8c41bfb``
   * - ``outwash_blm_spares.csv``
     - 107,009
     - ``2f2adcb11c52ce4070d5960b2a9ad46abf50699e484a4ea15b62fc351b65ec90``
   * - ``outwash_blm_typ.lib``
     - 243,913
     - ``8bf93c8255b171293fad3ab1b15952a1baf94ae055bc0a737a233d0781d4f4c4``
   * - ``outwash_blm_typ.spef``
     - 82,622,876
     - ``a1b2c646c10d17555a6e74fbdab5c333589b307de8305fccf1947dabff42ceb1``

The files under ``eco/`` are the ECO's, built by ``make eco-layout`` and
``make eco-signoff``. The small views equal the committed ones under
``views/``.
