// clk and both forwarded clocks stop together for whole slots, so that the chip sees no time pass while
// an SPI frame is shifted at 10 MHz, and a request made in the stop executes at the 4th or 5th core edge
// after the one that preceded it
realtime stopped_at = 0.0;

task automatic stop_after_edge(input longint core_edge);
  wait (cycles >= core_edge);
  if (cycles != core_edge)
    fail($sformatf("clock stop planned after core edge %0d came at edge %0d", core_edge, cycles));
  @(negedge clk);
  #0.1;
  stopped_at = $realtime;
  clk_enable = 1'b0;
  fe_enable[0] = 1'b0;
  fe_enable[1] = 1'b0;
endtask

task automatic restart_after_slots();
  realtime slot_ns;
  realtime restart;
  slot_ns = 3.0 * period_ns;
  restart = stopped_at + slot_ns * $ceil(($realtime - stopped_at) / slot_ns);
  #(restart - $realtime);
  clk_enable = 1'b1;
  fe_enable[0] = 1'b1;
  fe_enable[1] = 1'b1;
endtask

task automatic write_after_edge(input longint core_edge, input logic [6:0] address, input logic [31:0] data);
  stop_after_edge(core_edge);
  spi_write(address, data);
  restart_after_slots();
endtask

// a read cut after its 8th rising edge has made its request
task automatic read_after_edge(input longint core_edge, input logic [6:0] address);
  stop_after_edge(core_edge);
  spi_cut(1'b0, address, 32'h0, 8, RESET_MIN_NS);
  restart_after_slots();
endtask

// R2 with one lane late: a MEM_DATA read of lane A takes the first engine slot of its re-comparison
// after an energy step, and a level-1 block end then stops that pass in lane A alone. Window 11 of
// channel 2 has a threshold of 0 at the new energy, so once the re-comparison has ended it is over
// threshold at every pop, and an arm that succeeds must see its permits fall within 12 edges
localparam int LATE_SPIKE = 300;
localparam int LATE_COUNT = 15;
localparam int LATE_WORDS = 6000;
localparam int LATE_FIRST_END = 1023;
localparam int LATE_TRIALS = 9;
localparam int LATE_ENERGY_OLD = 1;
localparam int LATE_ENERGY_NEW = 2;
// edges from the energy write to the block-end pop, less the trial number, and to the read and the arm
localparam int LATE_ENERGY_LEAD = 56;
localparam int LATE_READ_DELAY = 21;
localparam int LATE_ARM_DELAY = 57;
// the next pop comes within 3 edges of the arm's effect and trips at the (6 + 2)-th edge after it
localparam int LATE_FALL_LIMIT = 12;

longint fall_edge = 0;

always @(negedge permit_a) begin
  #0.1;
  fall_edge = cycles;
end

task automatic late_lane_recompare();
  longint spike_pop;
  longint block_pop;
  longint energy_edge;
  longint arm_edge;
  realtime fall;

  stop_segment();
  chip_reset(200.0);
  turn_length = int'(blm_pkg::TURN_DEFAULT);
  fill_stream(0, LATE_WORDS - 1, loss_word(1, 1, 1), loss_word(1, 1, 1));
  stream[LATE_SPIKE][35:24] = 12'(LATE_COUNT << 8);

  for (int channel = 0; channel < 6; channel++)
    spi_write(blm_pkg::REG_MASK + 7'(channel), channel == 2 ? 32'h0000_07FE : 32'h0000_0FFF);
  write_threshold(LATE_ENERGY_OLD, 2, 0, 32'(256 * LATE_COUNT));
  write_threshold(LATE_ENERGY_OLD, 2, 11, 32'hFFFF_FFFF);
  write_threshold(LATE_ENERGY_NEW, 2, 0, 32'(256 * LATE_COUNT));
  write_threshold(LATE_ENERGY_NEW, 2, 11, 32'h0);
  spi_write(blm_pkg::REG_ENERGY, LATE_ENERGY_OLD);
  spi_write(blm_pkg::REG_MEM_ADDR, {19'd0, 4'd0, 9'd0});

  // the spike trips window 0 of channel 2 at the 8th edge after its pop
  start_segment(0, stream_length - 1);
  wait_position(40);
  arm_permits(2'b11, 2'b11, "before the spike");
  wait_position(LATE_SPIKE + 1);
  wait_permits_fall(64.0 * 3.0 * period_ns, "spike", fall);
  #1.0;
  spike_pop = fall_edge - 8;

  // one level-1 block end every 512 slots, each met by an energy write one core edge later
  for (int trial = 0; trial < LATE_TRIALS; trial++) begin
    block_pop = spike_pop + 3 * (LATE_FIRST_END + 512 * trial - LATE_SPIKE);
    energy_edge = block_pop - LATE_ENERGY_LEAD + trial;
    write_after_edge(energy_edge - 4, blm_pkg::REG_ENERGY, LATE_ENERGY_NEW);
    read_after_edge(energy_edge + LATE_READ_DELAY - 4, blm_pkg::REG_MEM_DATA);
    arm_edge = energy_edge + LATE_ARM_DELAY;
    write_after_edge(arm_edge - 4, blm_pkg::REG_PERMIT, 32'h3);
    wait (cycles >= arm_edge + 1 + LATE_FALL_LIMIT);
    #0.1;
    if (permit_a !== 1'b0 || permit_b !== 1'b0)
      fail($sformatf("late lane, trial %0d: permits %b%b %0d edges after an arm that followed the energy step",
                     trial, permit_b, permit_a, LATE_FALL_LIMIT + 1));
    spi_write(blm_pkg::REG_ENERGY, LATE_ENERGY_OLD);
  end
  spi_check(blm_pkg::REG_TRIP + 7'd2, 32'h0000_0800, 32'h0000_0800);
endtask
