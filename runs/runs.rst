Runs
====

Each row is one run of the flow on the full design. WNS and hold are at the
slow and fast corners with 5 % derates; layout rows from the clock tree on are
the sign-off's figures on the routed database, earlier rows the flow's own.
Area is the standard-cell area on that database. Overflow is the global
router's last count of tracks over its adjusted capacity, which keeps a
reserve on each layer, with the count of gcell edges short of real tracks in
parentheses; the rows before the frozen layout give only the second.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC markers
     - Cell area (mm2)
     - Record
   * - first synthesis, SHORT_DEPTH 12
     - synthesis
     - -3.25 (ideal clocks)
     - -3,720
     - 
     - 
     - 
     - 0.80
     - 01-first-synthesis
   * - first placement
     - placement
     - -2.52
     - -724
     - 
     - 
     - 
     - 
     - 02-placement
   * - placement with setup repair
     - placement
     - +0.28
     - 0
     - 
     - 
     - 
     - 
     - 02-placement
   * - clock tree, one call
     - clock tree
     - 
     - 
     - 
     - 
     - 
     - 
     - 03-clock-tree
   * - first pass to GDS
     - GDS
     - +0.290
     - 0
     - +0.046
     - 0
     - 
     - 
     - 03-clock-tree
   * - deepest-first trees, first full sign-off
     - GDS, full sign-off
     - +0.313
     - 0
     - +0.021
     - 0
     - 685
     - 1.085
     - 04-first-signoff
   * - final layout from a clean checkout
     - GDS, full sign-off
     - +0.410
     - 0
     - -0.005
     - 0
     - 726 GFil.d, fill off grid
     - 1.080
     - 05-final-layout
   * - frozen layout from a clean checkout
     - GDS, full sign-off
     - +0.452
     - 0
     - +0.047
     - 9 (0 short)
     - 0
     - 1.085
     - 06-frozen-layout
   * - metal-only ECO on the frozen layout
     - ECO GDS, full sign-off
     - +0.433
     - 0
     - +0.047
     - 9 (0 short)
     - 0
     - 1.085
     - 07-metal-eco
   * - release: frozen layout and metal-only ECO from a clean checkout
     - GDS, full sign-off and release runs
     - +0.452
     - 0
     - +0.047
     - 9 (0 short)
     - 0
     - 1.085
     - 08-release
   * - release 1.0.1: workload at the heaviest draw, from a clean checkout
     - GDS, full sign-off and release runs
     - +0.452
     - 0
     - +0.047
     - 9 (0 short)
     - 0
     - 1.085
     - 09-release-1.0.1
   * - release 1.1: test-mode exit as a metal-only ECO on release 1.0, permit force on top, from a clean
       checkout
     - GDS, full sign-off and release runs
     - +0.452
     - 0
     - +0.047
     - 9 (0 short)
     - 0
     - 1.085
     - 10-release-1.1
   * - release 2.0 RTL (100 more clock gates, operand isolation) and the tree without sg13g2_buf_16, on
       release 1.1's core
     - final database, sign-off timing and electrical
     - +0.419
     - 0
     - +0.054
     - 
     - 
     - 1.026 (50.55 %)
     - 11-release-2.0
   * - release 2.0 on the shrunk core (die 2722 um), capacitance margin
     - GDS, full sign-off
     - +0.613
     - 0
     - +0.051
     - 
     - 0
     - 1.027
     - 11-release-2.0
   * - pad feeds cut into fingers
     - detailed route (5 markers on TopMetal2), then final with the slot patch (skew 0.62 ns)
     - 
     - 
     - 
     - 
     - 5, then 0
     - 1.026
     - 11-release-2.0
   * - release 2.0: quadrant balance, scan segments off the synchronizers, from a clean checkout
     - GDS, full sign-off and release runs
     - +0.334
     - 0
     - +0.084
     - 15 (0 short)
     - 0
     - 1.026
     - 11-release-2.0
   * - release 2.1: the SPI request change (S17 to S20), release 2.0's flow, from a clean checkout
     - GDS, full sign-off, record and release runs
     - +0.452
     - 0
     - +0.071
     - 48 (0 short)
     - 0
     - 1.029
     - 12-release-2.1
   * - release 2.2: the cancel toggle (S21), release 2.0's flow, from a clean checkout
     - GDS, full sign-off, record and release runs
     - +0.423
     - 0
     - +0.068
     - 900 (0 short)
     - 0
     - 1.044
     - 13-release-2.2
   * - release 2.3: the SPI target's cancel flag (S22), release 2.0's flow, from a clean checkout
     - GDS, full sign-off, record and release runs
     - +0.484
     - 0
     - +0.085
     - 27 (0 short)
     - 0
     - 1.032
     - 14-release-2.3
