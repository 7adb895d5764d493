Outwash-BLM integration notes
=============================

Outwash-BLM is delivered as a complete die with its pad ring, seal ring and
fill. One chip sits on each monitor board beside its front end and serves six
ionization chambers. This document gives what the board, the front end and
the control software must provide. The pins, registers and timing are
specified in the Outwash-BLM interface document, and the design in the
Outwash-BLM specification.

Supplies and pads
-----------------

.. list-table::
   :header-rows: 1

   * - Supply
     - Pads
     - Nominal
     - Notes
   * - VDD, VSS (core)
     - five each: north positions 6, 7, 13, 14 and east positions 1, 2, 6, 7,
       13, 14
     - 1.2 V
     - the only entry of core supply; all ten must be bonded
   * - IOVDD, IOVSS (pad ring)
     - IOVDD at east 8 and 10, IOVSS at north 5 and east 9
     - 3.3 V
     - supplies the pad drivers and receivers

The core grid was sized for 150 mW (125 mA), a vectorless estimate of the
placed design, which puts about 25 mA on each core supply pad. The heaviest
draw that the requirements define, every channel in the top range while an
energy step reloads the threshold cache and the level-9 window rolls over, is
made by the testbench's workload run. On release 2.3's final database the
sign-off gives 39.82 mW and a static drop of 0.295 % (3.5 mV) over the run's
10 us window around it, and 61.68 mW and 0.403 % (4.8 mV) over its highest
1 us slice (run record Release 2.3). Release 1.1 gave 59.2 mW and
0.363 % over the window, and 75.9 mW and 0.441 % over the slice. The core
supply should be planned for the slice's figure, which may not exceed release
1.1's 75.9 mW, about 63 mA or 13 mA on each core supply pad. While the chip was
configured with the lanes stopped, release 1.1 drew about 24 mW. The drop is
specified with the pads on the north and east
edges only, so no pad may be left unbonded. Every signal pad
is a plain 3.3 V input (``sg13g2_IOPadIn``) or a 16 mA output
(``sg13g2_IOPadOut16mA``). The outputs are timed into 10 pF, so board traces
and loads on ``permit_a``, ``permit_b``, ``irq`` and ``spi_miso`` must stay
within that.

The 69 pads are listed below in order round the die, clockwise from the
south-west corner, with the centre of each 70 um bond pad measured from the
lower left corner of the die, which is 2,722 um square (2,749 um in release
1.1, so every coordinate moved). A place counts from the south end of the west
edge (W), the west end of the north edge (N), the north end of the east edge
(E) and the west end of the south edge (S), as in the Outwash-BLM
specification (Pads). The bond pads stand at a pitch of 102 um on the west and
south edges, 135 um on the north edge and 144 um on the east edge. ``make
pad-list`` writes the table from the final database.

===  =====  =================  ===================  ===========  =====  ======  ======
No.  Place  Pin                Pad cell             Direction    Drive  x (um)  y (um)
===  =====  =================  ===================  ===========  =====  ======  ======
1    W01    ``fe_a_data[0]``   sg13g2_IOPadIn       input               105.0   392.0
2    W02    ``fe_a_data[1]``   sg13g2_IOPadIn       input               105.0   494.0
3    W03    ``fe_a_data[2]``   sg13g2_IOPadIn       input               105.0   596.0
4    W04    ``fe_a_data[3]``   sg13g2_IOPadIn       input               105.0   698.0
5    W05    ``fe_a_data[4]``   sg13g2_IOPadIn       input               105.0   800.0
6    W06    ``fe_a_data[5]``   sg13g2_IOPadIn       input               105.0   902.0
7    W07    ``fe_a_data[6]``   sg13g2_IOPadIn       input               105.0   1004.0
8    W08    ``fe_a_data[7]``   sg13g2_IOPadIn       input               105.0   1106.0
9    W09    ``fe_a_data[8]``   sg13g2_IOPadIn       input               105.0   1208.0
10   W10    ``fe_a_frame``     sg13g2_IOPadIn       input               105.0   1310.0
11   W11    ``fe_a_clk``       sg13g2_IOPadIn       input               105.0   1412.0
12   W12    ``fe_a_data[9]``   sg13g2_IOPadIn       input               105.0   1514.0
13   W13    ``fe_a_data[10]``  sg13g2_IOPadIn       input               105.0   1616.0
14   W14    ``fe_a_data[11]``  sg13g2_IOPadIn       input               105.0   1718.0
15   W15    ``fe_a_data[12]``  sg13g2_IOPadIn       input               105.0   1820.0
16   W16    ``fe_a_data[13]``  sg13g2_IOPadIn       input               105.0   1922.0
17   W17    ``fe_a_data[14]``  sg13g2_IOPadIn       input               105.0   2024.0
18   W18    ``fe_a_data[15]``  sg13g2_IOPadIn       input               105.0   2126.0
19   W19    ``fe_a_data[16]``  sg13g2_IOPadIn       input               105.0   2228.0
20   W20    ``fe_a_data[17]``  sg13g2_IOPadIn       input               105.0   2330.0
21   N01    ``test_mode``      sg13g2_IOPadIn       input               416.0   2617.0
22   N02    ``scan_en``        sg13g2_IOPadIn       input               551.0   2617.0
23   N03    ``scan_in[0]``     sg13g2_IOPadIn       input               686.0   2617.0
24   N04    ``scan_in[1]``     sg13g2_IOPadIn       input               821.0   2617.0
25   N05    ``IOVSS``          sg13g2_IOPadIOVss    I/O ground          956.0   2617.0
26   N06    ``VDD``            sg13g2_IOPadVdd      core supply         1091.0  2617.0
27   N07    ``VSS``            sg13g2_IOPadVss      core ground         1226.0  2617.0
28   N08    ``rst_n``          sg13g2_IOPadIn       input               1361.0  2617.0
29   N09    ``spi_cs_n``       sg13g2_IOPadIn       input               1496.0  2617.0
30   N10    ``spi_sclk``       sg13g2_IOPadIn       input               1631.0  2617.0
31   N11    ``spi_mosi``       sg13g2_IOPadIn       input               1766.0  2617.0
32   N12    ``spi_miso``       sg13g2_IOPadOut16mA  output       16 mA  1901.0  2617.0
33   N13    ``VDD``            sg13g2_IOPadVdd      core supply         2036.0  2617.0
34   N14    ``VSS``            sg13g2_IOPadVss      core ground         2171.0  2617.0
35   N15    ``clk``            sg13g2_IOPadIn       input               2306.0  2617.0
36   E01    ``VDD``            sg13g2_IOPadVdd      core supply         2617.0  2297.0
37   E02    ``VSS``            sg13g2_IOPadVss      core ground         2617.0  2153.0
38   E03    ``permit_a``       sg13g2_IOPadOut16mA  output       16 mA  2617.0  2009.0
39   E04    ``permit_b``       sg13g2_IOPadOut16mA  output       16 mA  2617.0  1865.0
40   E05    ``irq``            sg13g2_IOPadOut16mA  output       16 mA  2617.0  1721.0
41   E06    ``VDD``            sg13g2_IOPadVdd      core supply         2617.0  1577.0
42   E07    ``VSS``            sg13g2_IOPadVss      core ground         2617.0  1433.0
43   E08    ``IOVDD``          sg13g2_IOPadIOVdd    I/O supply          2617.0  1289.0
44   E09    ``IOVSS``          sg13g2_IOPadIOVss    I/O ground          2617.0  1145.0
45   E10    ``IOVDD``          sg13g2_IOPadIOVdd    I/O supply          2617.0  1001.0
46   E11    ``scan_out[0]``    sg13g2_IOPadOut16mA  output       16 mA  2617.0  857.0
47   E12    ``scan_out[1]``    sg13g2_IOPadOut16mA  output       16 mA  2617.0  713.0
48   E13    ``VDD``            sg13g2_IOPadVdd      core supply         2617.0  569.0
49   E14    ``VSS``            sg13g2_IOPadVss      core ground         2617.0  425.0
50   S20    ``fe_b_data[17]``  sg13g2_IOPadIn       input               2330.0  105.0
51   S19    ``fe_b_data[16]``  sg13g2_IOPadIn       input               2228.0  105.0
52   S18    ``fe_b_data[15]``  sg13g2_IOPadIn       input               2126.0  105.0
53   S17    ``fe_b_data[14]``  sg13g2_IOPadIn       input               2024.0  105.0
54   S16    ``fe_b_data[13]``  sg13g2_IOPadIn       input               1922.0  105.0
55   S15    ``fe_b_data[12]``  sg13g2_IOPadIn       input               1820.0  105.0
56   S14    ``fe_b_data[11]``  sg13g2_IOPadIn       input               1718.0  105.0
57   S13    ``fe_b_data[10]``  sg13g2_IOPadIn       input               1616.0  105.0
58   S12    ``fe_b_data[9]``   sg13g2_IOPadIn       input               1514.0  105.0
59   S11    ``fe_b_clk``       sg13g2_IOPadIn       input               1412.0  105.0
60   S10    ``fe_b_frame``     sg13g2_IOPadIn       input               1310.0  105.0
61   S09    ``fe_b_data[8]``   sg13g2_IOPadIn       input               1208.0  105.0
62   S08    ``fe_b_data[7]``   sg13g2_IOPadIn       input               1106.0  105.0
63   S07    ``fe_b_data[6]``   sg13g2_IOPadIn       input               1004.0  105.0
64   S06    ``fe_b_data[5]``   sg13g2_IOPadIn       input               902.0   105.0
65   S05    ``fe_b_data[4]``   sg13g2_IOPadIn       input               800.0   105.0
66   S04    ``fe_b_data[3]``   sg13g2_IOPadIn       input               698.0   105.0
67   S03    ``fe_b_data[2]``   sg13g2_IOPadIn       input               596.0   105.0
68   S02    ``fe_b_data[1]``   sg13g2_IOPadIn       input               494.0   105.0
69   S01    ``fe_b_data[0]``   sg13g2_IOPadIn       input               392.0   105.0
===  =====  =================  ===================  ===========  =====  ======  ======


Board requirements
------------------

No pad has a pull resistor, so every input must be driven or tied on the
board.

.. list-table::
   :header-rows: 1

   * - Pin
     - Board connection
   * - ``test_mode``, ``scan_en``
     - tied low in operation; the tester drives them in test mode only
   * - ``scan_in[1:0]``
     - tied low, or driven by the tester
   * - ``scan_out[1:0]``
     - test access only; low in operation
   * - ``rst_n``
     - driven by the board's reset supervisor or the controller
   * - ``spi_cs_n``
     - held high while no frame is sent (a pull-up if the controller's pin
       can float)
   * - ``spi_sclk``
     - held low while no frame is sent
   * - ``fe_a_*``, ``fe_b_*``
     - point-to-point from the front end; group A on the west edge and group
       B on the south edge, each with its forwarded clock in the middle of
       its pins
   * - ``permit_a``, ``permit_b``
     - routed separately to the two inputs of the beam interlock, so that no
       single connection carries both

``test_mode`` is sampled by no register and switches every clock root, so it
must stay low for the whole time that the chip is in operation. ``scan_en``
has no effect while ``test_mode`` is low.

Clocks
------

``clk`` must be three times the bunch clock (120.24 MHz) and derived from the
same machine timing as the two forwarded clocks. The FIFOs absorb an unknown
but fixed phase between the clocks. A frequency difference, however small,
ends in a FIFO underflow or overflow, which is a link error. The setup
uncertainty of 250 ps in the constraints covers the jitter of ``clk``.

The forwarded clocks ``fe_a_clk`` and ``fe_b_clk`` run at the bunch frequency
with a 50 % duty cycle, since data is captured on both edges (see Port timing
for the data). The two groups must keep their frame strobes within 4 slots of each other. The
frame strobe is high in the first slot of every turn, and the turn length in
TURN_LENGTH must match the machine.

``spi_sclk`` runs at up to 10 MHz in mode 0 and only during frames.

Clock insertion
---------------

The insertion delay of every clock was measured on the final database by the
static timer, with the parasitics that the sign-off extracted from the same
database, one corner in each session. Each figure runs from the edge at the
chip's pin to the clock pin of a register or memory, with the constraints'
5 % late derate on every cell and wire. It includes the input pad, which takes
0.13 to 0.20 ns on a rising edge and 0.80 to 0.86 ns on a falling edge at the
slow corner, and leaves out the board's driver. A register behind an odd
number of inversions counts from the falling edge at the pin. These are the
falling-edge capture registers of the front-end groups, the SPI reset-hold
flop, and in the ``scan`` mode the same capture registers on ``clk``.
``spi_cs_n`` clocks only the reset-hold flop, through which the SPI domain
leaves reset. ``make clock-insertion`` writes this table and the measured
port timing below.

.. list-table:: Clock insertion from the pin
   :header-rows: 1

   * - Clock
     - Sinks
     - Edge at the pin
     - slow (ns)
     - typical (ns)
     - fast (ns)
   * - ``clk``
     - 8,727 register clock pins
     - rising
     - 2.74 to 3.16
     - 1.74 to 2.00
     - 1.18 to 1.35
   * - ``clk``
     - 12 memory clock pins
     - rising
     - 2.74 to 2.93
     - 1.73 to 1.84
     - 1.16 to 1.24
   * - ``fe_a_clk``
     - 638 register clock pins
     - rising
     - 1.70 to 1.90
     - 1.04 to 1.18
     - 0.66 to 0.76
   * - ``fe_a_clk``
     - 19 register clock pins
     - falling
     - 2.01 to 2.03
     - 1.25 to 1.26
     - 0.80 to 0.81
   * - ``fe_b_clk``
     - 638 register clock pins
     - rising
     - 1.44 to 1.65
     - 0.90 to 1.03
     - 0.60 to 0.67
   * - ``fe_b_clk``
     - 18 register clock pins
     - falling
     - 1.78
     - 1.12
     - 0.72
   * - ``spi_sclk``
     - 94 register clock pins
     - rising
     - 0.92 to 0.93
     - 0.57 to 0.58
     - 0.37 to 0.38
   * - ``spi_cs_n``
     - 1 register clock pin
     - falling
     - 1.27
     - 0.81
     - 0.54
   * - ``clk`` (scan)
     - 10,097 register clock pins
     - rising
     - 2.74 to 3.22
     - 1.74 to 2.04
     - 1.18 to 1.37
   * - ``clk`` (scan)
     - 12 memory clock pins
     - rising
     - 2.74 to 2.93
     - 1.73 to 1.84
     - 1.16 to 1.24
   * - ``clk`` (scan)
     - 37 register clock pins
     - falling
     - 3.22 to 3.40
     - 2.07 to 2.17
     - 1.39 to 1.44

The specification limits the insertion of ``clk`` to 3.5 ns from the clock
pad and its skew to 0.6 ns. Counted from the pad's core-side pin, as the
specification counts them, release 2.3's extracted database gives 3.00 ns and
a skew of 0.42 ns at the slow corner with the 5 % late derate of this table.
The project's clock check (``make check-clock``) times the same parasitics
without derates and reads 2.85 ns and 0.37 ns (Outwash-BLM specification,
Clock tree).

Port timing
-----------

The board must meet the timing below at the chip's pins. It is the timing of
the constraints of each mode, to which the sign-off holds the layout, and of
the Outwash-BLM interface (Pins, Front-end link, SPI). The constraints model
every board driver as the kit's ``sg13g2_buf_4`` and every output load as
10 pF.

.. list-table::
   :header-rows: 1

   * - Pins
     - Requirement at the pins
   * - ``clk``
     - 8.316 ns (120.24 MHz), see Clocks
   * - ``fe_a_clk``, ``fe_b_clk``
     - 24.95 ns (40.08 MHz), 50 % duty cycle
   * - ``fe_a_data[17:0]``, ``fe_a_frame``, ``fe_b_data[17:0]``,
       ``fe_b_frame``
     - change 1.0 to 5.0 ns after each edge of the group's forwarded clock
   * - ``spi_sclk``
     - at most 10 MHz, 50 % duty cycle, low between frames
   * - ``spi_mosi``, ``spi_cs_n``
     - change 0 to 45 ns after the falling edge of ``spi_sclk``, so at least
       5 ns before the next rising edge; ``spi_cs_n`` falls at least 50 ns
       before the first rising edge of a frame and stays high for at least
       100 ns between frames
   * - ``spi_miso``
     - valid 55 ns after the rising edge of ``spi_sclk`` that launches it, and
       sampled by the controller at the next rising edge
   * - ``permit_a``, ``permit_b``, ``irq``
     - valid within 12 ns of the rising edge of ``clk`` at its pin
   * - ``rst_n``
     - asynchronous, low for at least 100 ns (see Reset)
   * - ``test_mode``
     - static, changed only while every clock input is stopped low
   * - ``spi_cs_n`` in the ``scan`` mode
     - changes 0 to 10 ns after the falling edge of ``clk``, or while ``clk``
       is stopped low
   * - every other input in the ``scan`` mode
     - changes 0 to 10 ns after the rising edge of ``clk``, at 20 MHz
   * - every output in the ``scan`` mode
     - valid from 40 ns after the rising edge of ``clk`` that launches it
       until the next rising edge

The final database meets these requirements with the margins below, measured
in the same sessions as the clock insertion. An input's figure is its worst
slack against the requirement above. An output's figure is its delay from the
edge at its clock's pin to the output pin into 10 pF, latest and earliest,
which the controller holds against 55 ns for ``spi_miso`` and the interlock
against 12 ns for the permits.

.. list-table:: Port timing
   :header-rows: 1

   * - Pins
     - Clock
     - Figure
     - slow (ns)
     - typical (ns)
     - fast (ns)
   * - ``fe_a_data[17:0]``, ``fe_a_frame``
     - ``fe_a_clk``
     - setup slack
     - 2.56
     - 4.31
     - 5.28
   * - ``fe_a_data[17:0]``, ``fe_a_frame``
     - ``fe_a_clk``
     - hold slack
     - 0.77
     - 0.84
     - 0.91
   * - ``fe_b_data[17:0]``, ``fe_b_frame``
     - ``fe_b_clk``
     - setup slack
     - 2.32
     - 4.16
     - 5.19
   * - ``fe_b_data[17:0]``, ``fe_b_frame``
     - ``fe_b_clk``
     - hold slack
     - 0.74
     - 0.82
     - 0.89
   * - ``rst_n``
     - none
     - slack to the synchronizers
     - 1.38
     - 3.95
     - 5.41
   * - ``spi_cs_n``, ``spi_mosi``
     - ``spi_sclk``
     - setup slack
     - 0.59
     - 2.16
     - 3.03
   * - ``spi_cs_n``, ``spi_mosi``
     - ``spi_sclk``
     - hold slack
     - 50.66
     - 50.39
     - 50.25
   * - ``irq``, ``permit_a``, ``permit_b``
     - ``clk``
     - latest output
     - 8.42
     - 5.19
     - 3.54
   * - ``irq``, ``permit_a``, ``permit_b``
     - ``clk``
     - earliest output
     - 6.87
     - 4.06
     - 2.70
   * - ``spi_miso``
     - ``spi_sclk``
     - latest output
     - 7.23
     - 4.40
     - 2.98
   * - ``spi_miso``
     - ``spi_sclk``
     - earliest output
     - 5.57
     - 3.20
     - 2.10
   * - ``fe_a_data[17:0]``, ``fe_a_frame``, ``fe_b_data[17:0]``,
       ``fe_b_frame``, ``rst_n``, ``scan_en``, ``scan_in[1:0]``, ``spi_cs_n``,
       ``spi_mosi``
     - ``clk`` (scan)
     - setup slack
     - 9.27
     - 11.37
     - 12.51
   * - ``fe_a_data[17:0]``, ``fe_a_frame``, ``fe_b_data[17:0]``,
       ``fe_b_frame``, ``rst_n``, ``scan_en``, ``scan_in[1:0]``, ``spi_cs_n``,
       ``spi_mosi``
     - ``clk`` (scan)
     - hold slack
     - 0.30
     - 0.15
     - 0.09
   * - ``irq``, ``permit_a``, ``permit_b``, ``scan_out[1:0]``, ``spi_miso``
     - ``clk`` (scan)
     - latest output
     - 9.87
     - 6.07
     - 4.10
   * - ``irq``, ``permit_a``, ``permit_b``, ``scan_out[1:0]``, ``spi_miso``
     - ``clk`` (scan)
     - earliest output
     - 6.87
     - 4.06
     - 2.70

Parasitics: slow slow_1p08V_125C.spef; typical typ_1p20V_25C.spef; fast fast_1p32V_m40C.spef.

Reset
-----

Every reset is asserted asynchronously, so no clock needs to run while it is
held, and each domain leaves reset in step with its own clock. The resets and
their minimum lengths are those of the Outwash-BLM interface (Resets).

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Released
   * - ``rst_n`` low
     - 100 ns
     - every register of every domain, the threshold cache and both FIFOs
     - at the 2nd or 3rd edge of ``clk``, ``fe_a_clk`` and ``fe_b_clk`` after
       ``rst_n`` rises, and the SPI domain at the next falling edge of
       ``spi_cs_n``
   * - CONTROL.FE_RESET_A or FE_RESET_B set
     - one SPI frame, since one write sets the bit and the next clears it
     - capture and FIFO of that group in both clock domains
     - at the 2nd or 3rd edge of each clock after the clearing write takes
       effect
   * - ``spi_cs_n`` high
     - 100 ns
     - the SPI shifter, its bit counter and ``spi_miso``
     - at the falling edge of ``spi_cs_n``

At power-up the board takes these steps.

1. Hold ``rst_n`` low while the supplies come up, and for at least 100 ns
   after they are stable.
2. Start ``clk`` and the forwarded clocks if they do not run yet, and release
   ``rst_n``.
3. A clear pass starts at the 3rd or 4th edge of ``clk`` after ``rst_n``
   rises and runs for 292 cycles (2.4 us), while the lanes hold and both
   permits stay low. STATUS.CLEAR_DONE is set at the 296th or 297th edge.
4. The first SPI frame may start 100 ns after ``rst_n`` rises, and is then
   received whole.
5. The front end may send throughout. A slot word whose first half is sampled
   at the 4th rising edge of its forwarded clock after ``rst_n`` rises is
   written into its FIFO, as is every later word. The lanes drain, align on
   the next pair of frame words after the clear pass and enter run.
6. The software start-up below follows.

In test mode the reset synchronizers are bypassed, so ``rst_n`` acts on every
register directly. It is applied there with the clocks stopped, also for at
least 100 ns. The threshold memories are not cleared by any reset.

Software start-up
-----------------

1. Read ID and check 0x4F570001.
2. Write TURN_LENGTH if the machine's turn is not 3564 slots, and write
   GAIN_OFFSET and MASK of every channel.
3. Write the threshold tables. Their memories hold random values after
   power-up, so every threshold of every energy that will be used must be
   written. Write THR_ADDR once and then THR_DATA in order, since every
   access steps THR_ADDR by one. 2,048 writes cover both lanes.
4. Write ENERGY, also when the energy is 0, since only a reload fills the
   threshold cache. Wait for STATUS.RELOAD_DONE.
5. Write SLOT_COUNT if the slot numbers must follow the machine's timing. A
   SLOT_COUNT write starts a clear pass and realigns the lanes, so it belongs
   here and not in operation.
6. Write IRQ_ENABLE (for example TRIP, PERMIT_A_DROP, PERMIT_B_DROP and
   LINK_ERROR), then clear STATUS and every TRIP register by writing ones.
7. Wait until PERMIT bit 2 shows the lanes in run, which needs the front end
   to send frames.
8. Write 3 to PERMIT and read PERMIT back. A permit bit that stays 0 was
   refused. TRIP and STATUS then show why.

An energy change in operation is one ENERGY write. The thresholds switch
within about 20 cycles, and the cascaded windows are compared with the new
thresholds shortly after. A reload removes no permit by itself. A permit falls
only if a window is over its new threshold, and arming is refused while the
reload runs.

After a link error
------------------

A link error removes both permits two core cycles after the core sees it and
sets STATUS.LINK_ERROR with the bit of its cause, which raises ``irq`` if it is
enabled. The lanes discard words for 16 slots and then align again on the next
pair of frame words, so PERMIT bit 2 comes back within about one turn once the
front end sends good data. The windows keep their sums over the gap. The
permits stay low until the software arms them again.

1. Read STATUS to find the cause (overflow, underflow, frame, lane mismatch
   or group reset of group A or B).
2. If CONTROL.FE_RESET_A or FE_RESET_B was set, clear it. The group then
   writes words again from the 4th forwarded-clock edge on.
3. Clear STATUS by writing ones.
4. Wait for PERMIT bit 2, check TRIP, and arm with PERMIT.

A repeated ALIGN_TIMEOUT means that the two groups' frames are more than 7
slots apart or that one group sends no frame strobe, and GROUP_RESET is set in
every cycle while a FE_RESET bit is set. If ``clk`` stops while the forwarded
clocks run, each FIFO overflows within 18 slots and clears the permit of its
own group without a clock.

Test
----

Test mode
~~~~~~~~~

``test_mode`` may change only while every clock input (``clk``, ``fe_a_clk``,
``fe_b_clk`` and ``spi_sclk``) is stopped low. To enter test mode, stop the
clocks low, raise ``test_mode`` and start ``clk``. The way back takes the same
steps, and the chip goes on from the state that it holds, with no reset
needed. The first SPI frame after ``test_mode`` falls is received whole,
however soon it follows and whether or not ``clk`` runs. While ``test_mode`` is
high:

- every clock root is switched to ``clk``, so the forwarded-clock and SPI
  domains run on ``clk``, and the falling-edge capture registers of the
  front-end groups on its falling edge;
- ``rst_n`` acts on every register directly and FE_RESET has no effect;
- the clock gates are opened by ``scan_en``;
- a FIFO overflow no longer clears the permits;
- the SPI domain takes a frame on ``clk`` only while ``spi_cs_n`` is low, and
  ``spi_cs_n`` must change within 10 ns after a falling edge of ``clk`` or
  while ``clk`` is stopped low;
- ``scan_out[i]`` shows the tail of chain ``i`` (it is low while
  ``test_mode`` is low).

After a scan load the registers hold the tester's data, so the chip needs a
``rst_n`` pulse before it is used.

Scan
~~~~

Every flop whose clock comes from the ``clk`` pad or from a test clock
multiplexer is a scan flop, 9,979 in all, stitched into two chains. The SPI
reset-hold flop and the 145 spare flops are in no chain, so the permit
force's register, a spare flop, is not loaded by scan and the chains keep
their length. Each chain starts
with its falling-edge segments, and a lockup latch stands between two
segments of the same edge (Outwash-BLM specification, Scan chains), so every
chain shifts by exactly its length.

.. list-table::
   :header-rows: 1

   * - Chain
     - Input
     - Output
     - Flops
     - Segments
     - Lockup latches
   * - 0
     - ``scan_in[0]`` (N03)
     - ``scan_out[0]`` (E11)
     - 5,021
     - 3
     - 2
   * - 1
     - ``scan_in[1]`` (N04)
     - ``scan_out[1]`` (E12)
     - 4,964
     - 4
     - 2

To shift, hold ``scan_en`` high and run ``clk`` at up to 20 MHz, the
frequency of the ``scan`` constraints. Each rising edge shifts both chains by
one flop, so a load or an unload takes 5,021 cycles, 251.1 us at 20 MHz. The
tester changes ``scan_in`` and ``scan_en`` 0 to 10 ns after the rising edge of
``clk`` (see Port timing). ``scan_out`` is valid between the earliest and the
latest output of the ``scan`` mode in the Port timing table. The hold margins
of the ``scan`` mode's inputs are a fraction of a nanosecond at the fast
corner, so the tester should not change them at the rising edge itself.

To capture, hold ``scan_en`` low and give one or more periods of ``clk``. The
registers capture on its rising edge and the 37 falling-edge capture registers
of the front-end groups on its falling edge. The clock gates then follow their
functional enables. The memories are clocked by ``clk`` too but are in no
chain, and are tested by the memory BIST below.

Memory BIST
~~~~~~~~~~~

Memory BIST runs March C- on all ten memories in the functional mode, started
over SPI. It removes both permits, so it runs only when the beam does not need
this monitor, for example at start-up before step 3 of the software start-up.

1. Write 1 to BIST (START).
2. Poll BIST until bit 1 (done) is set, or wait for STATUS.BIST_DONE, which
   raises ``irq`` when bit 15 of IRQ_ENABLE is set. From the edge at which
   the write takes effect, BIST takes 5,163 core cycles (42.9 us) when the
   memories are idle, and a clear pass of 292 cycles (2.4 us) follows, 45.4 us
   in all.
3. Read the result bits of BIST below.
4. BIST leaves every memory at zero, the threshold tables included, while the
   threshold cache keeps its old values. Repeat steps 3 to 8 of the start-up.

.. list-table::
   :header-rows: 1

   * - BIST bit
     - Read as 1 when
   * - 0
     - BIST is running
   * - 1
     - BIST is done (cleared by the next START)
   * - 2
     - no memory failed (cleared by the next START)
   * - 16 to 21
     - ``u_hist[0]`` to ``u_hist[5]``, the channel memories, failed
   * - 22, 23
     - ``u_thr[0]``, ``u_thr[1]``, the threshold memories, failed
   * - 24, 25
     - ``u_casc[0]``, ``u_casc[1]``, the cascade memories, failed

The fail bits are cleared when the next BIST starts and by ``rst_n``. An
ENERGY write during BIST reloads the cache from the zeroed memories when BIST
ends, so every unmasked window is then over threshold until the tables are
written and ENERGY is written again. Threshold and memory accesses during BIST
return 0 and write nothing.

Metal-only changes
------------------

The layout holds 145 groups of spare cells on a 160 um grid, so that every
standard cell lies within 200 um of one (177.2 um on the final database, and the same over the 142 groups that the permit force leaves whole at most from a group
that is left whole). Each group holds a ``sg13g2_dfrbp_1`` on the core clock
with its reset tied inactive, a NAND2, a NOR2, a MUX2, two inverters, two
buffers and three tie cells, and every input is tied. The spare flops stay on
the core clock tree, so that a change can use one without adding a sink to
the tree. The spare-cell map of the hand-off views lists every spare cell
with its group, role, instance, cell, place and orientation, and in its last
column (``used_by``) the change that uses it, empty for a free cell. The roles
are ``flop``, ``nand``, ``nor``, ``mux``, ``inv_0``, ``inv_1``, ``buf_0``,
``buf_1``, ``tie_high``, ``tie_low_0`` and ``tie_low_1``. A logic change
that must leave the base layers as they are is made on the final database in
these steps.

1. Find the nets to change in the final netlist, and the free spare groups
   nearest to them in the map. Check that the groups left whole still keep
   every standard cell within 200 um.
2. Take each needed input off its tie cell and connect it to its new net. No
   cell is added, removed, moved or resized. The spare cells are marked
   dont_touch, and the mark is lifted only while a pin is reconnected.
3. Reset a new register from the leaf of the right reset tree nearest to it
   that still has a load to spare under the kit's fanout limit of 8. Keep the
   logic of the two permits in separate groups, so that they share no gate.
4. Route again only the touched nets, and make the GDS from the new database
   by the same merge, seal ring and fill as the frozen one.
5. Compare every base layer with the frozen GDS by XOR, and run the change's
   own sign-off configuration, whose frozen table keeps the ports, pins,
   outline, placement, clock tree and every layer below Metal1.

Release 2.3's final database is frozen at release, and one change follows
these steps on it: the permit force, which adds CONTROL[2] to force both
permits low, built by ``make eco-layout``. Its cells and groups are given in
the Outwash-BLM specification (Metal-only ECO, Permit force) and in the ECO's
spare-cell map. The groups of the east column are the only ones within reach
of some cells along the core's east edge, so a change leaves them whole, and
the permit force takes groups of the next column.

The permit force routes 18 nets again, leaves every base layer
identical to release 2.3's GDS (21 base layers identical), and its sign-off finds no cell
added, removed, moved or resized. A further change must leave the used cells
alone, which the map marks, and take free groups that keep every cell within
reach.

In release 1.1 the test-mode exit was also a change of this kind, on release
1.0's layout. From release 2.0 on it is part of the RTL of record. The SPI
request changes of releases 2.1 to 2.3 (SPI and register file) added
registers, so each was laid out anew rather than made from spares.

Errata
------

.. list-table::
   :header-rows: 1

   * - Erratum
     - Releases
     - State
   * - S12, the first SPI frame after test mode
     - 1.0 and 1.0.1 lose the frame unless ``spi_cs_n`` stays high for 100 ns
       after ``test_mode`` falls and ``clk`` makes five edges before the
       frame's request
     - fixed in 1.1 by a metal-only change on the 1.0 layout, and in the RTL
       of record from 2.0 on (Outwash-BLM specification, SPI and register
       file). In test mode ``spi_cs_n`` now changes within 10 ns after a
       falling edge of ``clk``.
   * - S17 and S18, frames while an SPI request waits for ``clk``
     - 1.0 to 2.0: a frame shifted while a request waits with ``clk``
       stopped gives the waiting request its own direction and address, and
       a whole one its data; a read that cancels a waiting request returns the
       last answer. Let ``clk`` run five edges after each request edge
     - fixed in 2.1, in the RTL of record (Outwash-BLM specification, SPI and
       register file)
   * - S19 and S20, a frame before the core leaves reset
     - 1.0 to 2.0: a request made while the core domain is in reset with
       ``clk`` stopped, after ``rst_n`` or on leaving test mode after an
       ``rst_n`` in test mode, is dropped. Let ``clk`` make six edges after
       ``rst_n`` rises, or after ``test_mode`` falls, before the frame's
       request edge
     - fixed in 2.1, in the RTL of record
   * - S21, a frame as ``clk`` runs again while a request waits
     - 1.0 to 2.1: a frame whose request edge comes while a request waits and
       less than about 300 ns after ``clk`` runs again executes the waiting
       request a second time and is itself lost. Let ``clk`` run again only
       after the next frame's request edge, or 500 ns or more before it
     - fixed in 2.2, in the RTL of record (Outwash-BLM interface, SPI)
   * - S22, a frame just after a waiting request and its cancel are answered
     - 2.2: a frame whose request edge comes at the third rising edge of
       ``spi_sclk`` after the core has answered a waiting request and its
       cancel at one edge can make a second cancel, and the next frame that
       is a request of its own is then dropped. Let ``clk`` run five edges
       after each request edge, so that no request waits and no cancel is
       made
     - fixed in 2.3, in the RTL of record (Outwash-BLM interface, SPI)

Known limitations
-----------------

The items below stand as of release 2.3 (run record Release 2.3). Each is a pending item of the sign-off or a miss that the
project's records list, and each row can be removed or changed on its own.

.. list-table::
   :header-rows: 1

   * - Item
     - State
     - Recorded in
   * - mutant survivors
     - The sign-off's mutant check passes with 27 of 30 caught over all
       modules and 20 of 20 in control logic. Its three survivors (a register
       whose reset changes no output, a test-mode reset bypass and a staged
       bound's enable term) have no test that catches them; ``make
       mutant-proofs`` proves two of release 2.0's kinds equal.
     - run record Release 2.3
   * - extra DRC rules
     - The kit's extra DRC rules are left out of the sign-off runs, as its
       release bars leave them out for a block of over 10,000 cells, and run
       in a configuration of their own. On release 1.1's GDS they found
       ``Slt.c`` on the ten supply feeds (fixed at the cause, the feeds are
       now fingers of at most 30 um). On the frozen GDS and the ECO's GDS of
       releases 2.0, 2.2 and 2.3, and on release 2.1's frozen GDS, they ran to
       the end with no marker; on release 2.1's ECO GDS they were stopped for
       time
     - run records Release 2.0, Release 2.1, Release 2.2 and Release 2.3
   * - RTL simulation from a random state
     - The SPI domain has no clock while ``rst_n`` is low, and the lane's port
       assertions are evaluated at every clock edge while reset is high, so a
       simulation from random register values must give every asynchronous
       reset an edge before the first clock edge. The testbench pulses
       ``spi_cs_n`` with ``rst_n`` high and then lowers ``rst_n``, and every
       run passes from random starts.
     - run record Release 2.1
   * - ECO wiring
     - The sign-off counts every net whose wiring differs from the frozen
       layout, and ``make eco-nets`` lists them: those that the ECO
       reconnected and neighbours that the router moved to make room, which
       keep their connections. The ECO routes 18 nets again.
     - run record Release 2.3
   * - the ECO's copy
     - The ECO's targets remake its patched copy of the project whenever a
       committed file's content has changed, a record run's
       ``runs/signoff.csv`` included, while the copy's build folder stays. A
       sign-off running in the copy at that time fails on missing files, as
       the ECO's first run under the release bars of release 2.2 did. Run
       the ECO's sign-off after every make target of the ECO has ended.
     - run record Release 2.2
   * - scan test time
     - The chains hold 5,022 and 4,964 flops against the 4,000 planned, so one
       load takes 250 us at 20 MHz. The two scan pads fix the chain count,
       and the test time is accepted.
     - Outwash-BLM design review, S9
   * - power over the sign-off window
     - Over the workload's 10 us window the power analysis counts the
       threshold and cascade memories, which only the coincidence of the
       heaviest draw wakes, at 0.1 mW, since it takes a memory's access power
       from the state of its pins over the time analysed. The highest 1 us
       slice, analysed apart, gives 61.68 mW against 39.82 mW over the
       window, and the core supply is to be planned for it.
     - Outwash-BLM specification, Heaviest draw

Hand-off views
--------------

``make views`` writes the views of the final database into ``build/views``.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - GDS with seal ring and fill
     - ``outwash_blm.gds``
   * - final netlist, and the netlist with every cell and supply for LVS
     - ``outwash_blm.v``, ``outwash_blm_lvs.v``
   * - LEF abstract
     - ``outwash_blm.lef``
   * - timing model for the slow, typical and fast corner
     - ``outwash_blm_slow.lib``, ``outwash_blm_typ.lib``,
       ``outwash_blm_fast.lib``
   * - parasitics for each corner
     - ``outwash_blm_slow.spef``, ``outwash_blm_typ.spef``,
       ``outwash_blm_fast.spef``
   * - constraints of each mode after the clock tree
     - ``outwash_blm_func.sdc``, ``outwash_blm_scan.sdc``,
       ``outwash_blm_bist.sdc``
   * - spare-cell map (group, role, instance, cell, place, the change that
       uses the cell)
     - ``outwash_blm_spares.csv``
   * - scan shift and memory BIST simulations on the final netlist
     - ``outwash_blm_scan.txt``, ``outwash_blm_bist.txt``

``make eco-layout`` writes the permit-force ECO's GDS, both netlists and its
spare-cell map into ``build/views/eco`` under the same names, and ``make
eco-signoff`` adds its base-layer XOR result against release 2.3's GDS
(``outwash_blm_xor.txt``).
``make views-checksums`` prints the size and SHA-256 of every built view. The
GDS is written without time stamps, so every view, the GDS included, repeats
byte for byte when it is built again from the same commit. The release notes
give the checksums of the release run.

The small views are committed under ``views/``, the ECO's XOR result and
spare-cell map under ``views/eco/``, as they are built. Each starts with a comment line that names
its generator, the commit of the last change to the layout's sources and the
record of the run that made the layout, for example::

   # outwash_blm.lef: generated by flow/views.tcl from commit f1acdf1, run 11-release-2.0

The sign-off fails where a committed view differs from the one just built
(timing models by more than 1 %), so a change to the layout needs its views
built and committed again. A CSV reader must skip the header line of the
spare-cell map.

The mode constraints are those of ``constraints/func.sdc``,
``constraints/scan.sdc`` and ``constraints/bist.sdc``, which synthesis, layout
and sign-off use, as the timer writes them back for the final netlist with
propagated clocks. The ``func`` and ``bist`` modes hold ``test_mode`` and
``scan_en`` at 0, so their files are equal, and ``scan`` times shift and
capture at 20 MHz with ``test_mode`` at 1.

Each timing model is written in a session that has only its own corner's
libraries loaded, from the functional constraints without their driving cell,
so that no board driver is counted into the arcs. Every signal pin of a model
is a pad and is related to IOVDD and IOVSS, as the pad pins of the kit's pad
library are. The supply voltages and the default operating conditions are
those of the kit's pad library at the corner.

.. list-table::
   :header-rows: 1

   * - Model
     - VDD (V)
     - IOVDD (V)
     - Temperature (C)
     - Operating conditions
   * - ``outwash_blm_slow.lib``
     - 1.08
     - 3.0
     - 125
     - ``slow_1p08V_3p0V_125C``
   * - ``outwash_blm_typ.lib``
     - 1.20
     - 3.3
     - 25
     - ``typ_1p2V_3p3V_25C``
   * - ``outwash_blm_fast.lib``
     - 1.32
     - 3.6
     - -40
     - ``fast_1p32V_3p6V_m40C``

``make check-liberty`` reads each model back with the static timer at its
corner, sets its operating conditions and lists its arcs. It fails where a
supply voltage or the conditions differ from the pad library's, where a pin
has no related supplies, or where a pin has no arc. ``scan_en``,
``test_mode`` and the scan data ports have no arcs, because the functional
constraints hold them constant.

The kit's extraction rules hold one RC model, so the three SPEF files carry
the same parasitics to within rounding. They are extracted with the bond pads
and pad pins, which the sign-off's extraction leaves out, so ports read about
1.9 pF more load there.
