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

The core draws about 125 mA (150 mW) at the peak workload, an estimate from
the placed design, so each core supply pad carries about 25 mA. The static
drop of the core grid is specified for that current with the pads on the
north and east edges only, so no pad may be left unbonded. Every signal pad is
a plain 3.3 V input (``sg13g2_IOPadIn``) or a 16 mA output
(``sg13g2_IOPadOut16mA``). The outputs are timed into 10 pF, so board traces
and loads on ``permit_a``, ``permit_b``, ``irq`` and ``spi_miso`` must stay
within that.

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
with a 50 % duty cycle, since data is captured on both edges. Data and frame
must change between 1.0 ns and 5.0 ns after each edge at the chip's pins. The
two groups must keep their frame strobes within 4 slots of each other. The
frame strobe is high in the first slot of every turn, and the turn length in
TURN_LENGTH must match the machine.

``spi_sclk`` runs at up to 10 MHz in mode 0 and only during frames.

Reset
-----

``rst_n`` must be held low for at least 100 ns. No clock needs to run while it
is low. After its release the core leaves reset within three ``clk`` edges and
runs a clear pass of 292 cycles (2.4 us), during which the lanes hold and both
permits stay low. The first SPI frame must start at least 100 ns after
``rst_n`` rises. The threshold memories are not cleared by a reset.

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

Memory BIST
-----------

BIST removes both permits, so it runs only when the beam does not need this
monitor, for example at start-up before step 3 above.

1. Write 1 to BIST.
2. Poll BIST (or wait for STATUS.BIST_DONE) until bit 1 (done) is set. BIST
   takes about 43 us, and a clear pass of 2.4 us follows.
3. Read BIST bit 2 (pass) and bits 25 to 16 (one fail bit per memory).
4. BIST leaves every memory at zero, the threshold tables included, while the
   threshold cache keeps its old values. Repeat steps 3 to 8 of the start-up.

An ENERGY write during BIST reloads the cache from the zeroed memories when
BIST ends, so every unmasked window is then over threshold until the tables
are written and ENERGY is written again. Threshold and memory accesses during
BIST return 0 and write nothing.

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
   * - functional constraints after the clock tree
     - ``outwash_blm.sdc``
   * - spare-cell map (group, role, instance, cell, place)
     - ``outwash_blm_spares.csv``

The constraints of every mode are also committed as ``constraints/func.sdc``,
``constraints/scan.sdc`` and ``constraints/bist.sdc``, which synthesis, layout
and sign-off use. The ``func`` and ``bist`` modes hold ``test_mode`` and
``scan_en`` at 0, and ``scan`` times shift and capture at 20 MHz with
``test_mode`` at 1.

Each timing model is written in a session that has only its own corner's
libraries loaded, from the functional constraints without their driving cell,
so that no board driver is counted into the arcs. The kit's extraction rules
hold one RC model, so the three SPEF files carry the same parasitics. They are
extracted with the bond pads and pad pins, which the sign-off's extraction
leaves out, so ports read about 1.9 pF more load there. The timing models
carry the voltage map of the core supply for the I/O supply as well, which a
user of the models must set to the I/O voltage.
