include = "signoff/outwash_blm.limits.toml"
design = "design.json"

# Settings of both databases, release 1.1's and its permit-force ECO's, each of which adds its frozen
# table and goals.

[vars]
layout = "build/pnr/7_final"
# the ECO's run sets this to the main build's views
views = "build/views"

[files]
synth = "build/syn/outwash_blm.v"
def = "$layout.def"
gds = "$layout.gds"

# cell views: the kit's, with the pad ring's cells and bond pads

[platform]
lef = [
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
]
gds = [
    "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds",
    "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
    "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds",
]
netlist = [
    "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl",
    "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl",
]

# modes

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/scan.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# pad cells at each corner

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# memories: the kit's models, with a stuck cell that the bist run plants in each in turn

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/blm_sram_defect.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/blm_sram_defect.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/blm_sram_defect.sv"]

# the SPI reset hold register is clocked by the falling edge of spi_cs_n, which stays
# high for at least 100 ns between frames

[[timing.clock]]
name = "spi_cs_n"
period_ns = 100.0
uncertainty_ns = [0.05, 0.25]

# output pads drive the board's 10 pF, beyond their Liberty capacitance limit of about 2 pF
# but inside their delay tables, which reach 15 pF

[[timing.macro_pin]]
name = [
    "u_pad_n12_spi_miso.u_cell/pad",
    "u_pad_e03_permit_a.u_cell/pad",
    "u_pad_e04_permit_b.u_cell/pad",
    "u_pad_e05_irq.u_cell/pad",
    "u_pad_e11_scan_out0.u_cell/pad",
    "u_pad_e12_scan_out1.u_cell/pad",
]
reason = "board load of 10 pF at the output pads, inside the range of their delay tables"

# scan

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clock trees, open while the clock is low"

# crossings

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.reset_hold"]
reason = "rst_n sets the SPI reset hold asynchronously, and only the falling edge of spi_cs_n clears it"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.bit_count"]
reason = "rst_n clears the SPI bit counter again as it rises, while spi_cs_n is high and spi_sclk idle, so that release never meets an spi_sclk edge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "chip reset, asserted asynchronously and released through a reset synchronizer in each clock domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["scan"]
reason = "in test mode the reset synchronizers are bypassed and rst_n is an input of the test clock"

[[crossing]]
scheme = "other"
from = ["u_core.u_spi.reset_hold"]
reason = "the SPI domain leaves reset at the falling edge of spi_cs_n, while spi_sclk is idle, half an spi_sclk period or more before the frame's first rising edge; in test mode the reset hold also clears the SPI bit counter, and spi_cs_n falls within 10 ns after a falling edge of clk"

[[crossing]]
scheme = "reset"
from = ["u_core.u_regfile.control"]
reason = "group reset from CONTROL, asserted asynchronously and released through the group's reset synchronizers"

[[crossing]]
scheme = "other"
from = ["u_core.u_fifo_a.overflow_q", "u_core.u_fifo_b.overflow_q"]
to = ["u_core.u_permit.permit_a_q", "u_core.u_permit.permit_b_q"]
reason = "a FIFO overflow clears its group's permit without a core clock edge; the clear is released only while the lanes are out of run, where the permit's next state is 0, and the readback passes a synchronizer"

[[crossing]]
scheme = "synchroniser"
from = [
    "u_core.u_fifo_a.wr_gray_q",
    "u_core.u_fifo_b.wr_gray_q",
    "u_core.u_fifo_a.rd_gray_q",
    "u_core.u_fifo_b.rd_gray_q",
]
reason = "Gray-coded FIFO pointers, one bit changes for each word"

[[crossing]]
scheme = "synchroniser"
from = [
    "u_core.u_fifo_a.overflow_q",
    "u_core.u_fifo_b.overflow_q",
    "u_core.u_fifo_a.u_overflow_sync.sync_q",
    "u_core.u_fifo_b.u_overflow_sync.sync_q",
]
reason = "overflow flag held until the core has seen it, and its acknowledge back to the write side"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_fifo_a.storage_q", "u_core.u_fifo_b.storage_q"]
reason = "FIFO words, read only once the synchronized write pointer has passed them"

[[crossing]]
scheme = "synchroniser"
from = [
    "u_core.u_spi.request",
    "u_core.u_spi.cancel",
    "u_core.u_regfile.spi_acknowledge",
    "u_core.u_regfile.spi_cancel_acknowledge",
]
reason = "request and cancel toggles of the SPI port, and the register file's answer toggle for each; the two answers can change at one clk edge and reach spi_sclk one edge apart, and the SPI target waits for both before it toggles the request and decides a cancel from its own flag, so either order gives an outcome that the interface allows"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.write", "u_core.u_spi.address", "u_core.u_spi.write_data"]
reason = "loaded only with the request toggle, at a request edge at which every earlier request and cancel has been answered, and held until the synchronized answers return; taken when the synchronized request toggle changes with no cancel pending, which a later toggle never is without new fields"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regfile.spi_read_data"]
reason = "read data held with the acknowledge toggle, loaded into the shifter only by a read whose own request toggled with every earlier request and cancel answered, once the synchronized answers match again"

# hand-off views, each equal to the one that make views has just built

[[rebuilt]]
committed = "views/outwash_blm.lef"
built = "$views/outwash_blm.lef"

[[rebuilt]]
committed = "views/outwash_blm_slow.lib"
built = "$views/outwash_blm_slow.lib"

[[rebuilt]]
committed = "views/outwash_blm_typ.lib"
built = "$views/outwash_blm_typ.lib"

[[rebuilt]]
committed = "views/outwash_blm_fast.lib"
built = "$views/outwash_blm_fast.lib"

[[rebuilt]]
committed = "views/outwash_blm_func.sdc"
built = "$views/outwash_blm_func.sdc"

[[rebuilt]]
committed = "views/outwash_blm_scan.sdc"
built = "$views/outwash_blm_scan.sdc"

[[rebuilt]]
committed = "views/outwash_blm_bist.sdc"
built = "$views/outwash_blm_bist.sdc"

[[rebuilt]]
committed = "views/outwash_blm_spares.csv"
built = "$views/outwash_blm_spares.csv"

[[rebuilt]]
committed = "views/outwash_blm_scan.txt"
built = "$views/outwash_blm_scan.txt"

[[rebuilt]]
committed = "views/outwash_blm_bist.txt"
built = "$views/outwash_blm_bist.txt"

# power

# The window is the workload run's own: it prints power_from_ns and power_to_ns 200 slots (5 us)
# before and after the level-9 block end, whose write-back and staging pass take the energy step's
# cache reload with every channel in the top range (the heaviest draw of the requirements, Physical).
# make workload-events shows the events inside it; make power-report gives its slices.

[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# the kit's extra DRC rules run on one core for well over an hour on this die; they are
# left out as the release bars leave them out for a block of over 10,000 cells
[decks]
extra_rules = false

# outline
# Release 2.0's clock gates and smaller clock tree took the final cells to 50.55 % of release 1.1's
# core, so the core shrank to 1958.88 x 1961.82 um to hold the specification's 52 %, in a die of
# 2722 um square, every pad on its edge in its order. The goal is that die; the specification's
# ceiling (2749 um square) stays in the limits.

[[goal]]
figure = "die_area_um2"
max = 7409284.0
