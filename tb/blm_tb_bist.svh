// memory BIST under traffic, and the clear pass after it
localparam int BIST_CYCLES = 5163;
localparam int BIST_WORDS = 5000;
localparam int BIST_ENERGY = 3;
localparam logic [31:0] BIST_PASSED = 32'h0000_0006;
localparam logic [15:0] PERMIT_DROPS = 16'h0006;

// threshold of window 2 of channel 0, and a threshold address that the run never writes
localparam logic [31:0] WINDOW2_ADDRESS = {21'd0, 1'b0, 4'(BIST_ENERGY), 2'd0, 3'd1, 1'b0};

// memory and word of MEM_ADDR that BIST must leave at zero
logic [12:0] zero_words [8] = '{{4'd0, 9'd0}, {4'd1, 9'd100}, {4'd2, 9'd256}, {4'd3, 9'd291}, {4'd4, 9'd292},
                                 {4'd5, 9'd511}, {4'd6, 9'd40}, {4'd7, 9'd255}};

task automatic memory_check(input logic [12:0] address, input logic [31:0] expected, input string what);
  spi_write(blm_pkg::REG_MEM_ADDR, {19'd0, address});
  spi_check(blm_pkg::REG_MEM_DATA, 32'hFFFF_FFFF, expected);
endtask

// planted defects: one stuck cell in each memory in turn, numbered as in REG_BIST.FAIL, at a word and bit of its
// own and stuck at alternate values
localparam int MEMORIES = 10;

int defect_words [MEMORIES] = '{0, 511, 292, 37, 256, 100, 511, 0, 255, 130};
int defect_bits [MEMORIES] = '{0, 31, 5, 17, 30, 9, 63, 40, 31, 12};

task automatic defect_pass(input int memory);
  realtime start_edge;
  logic [31:0] expected;

  blm_sram_defect::plant(memory, defect_words[memory], defect_bits[memory], 1'(memory % 2));
  spi_write(blm_pkg::REG_BIST, 32'h0000_0001);
  start_edge = spi_edge_time[47];

  // the read request (8th edge) comes 12 cycles after the end of BIST
  #(start_edge + real'(BIST_CYCLES + 12) * period_ns - 750.0 - $realtime);
  expected = {6'd0, 10'(1 << memory), 16'h0002};
  spi_check(blm_pkg::REG_BIST, 32'hFFFF_FFFF, expected);
  blm_sram_defect::remove();
endtask

// START, then the accesses that BIST refuses, all within its 43 us; irq (BIST_DONE alone enabled) must rise
// 5,163 cycles after START took effect, one edge after STATUS
// with chain set, the next START is timed to land about 100 cycles after this BIST ends, inside the clear
// pass that follows it
realtime irq_rise_time = 0.0;

always @(posedge irq) irq_rise_time = $realtime;

task automatic bist_pass(input bit second, input bit chain, input string what, output realtime start_edge);
  real cycles;
  realtime chained;

  spi_write(blm_pkg::REG_STATUS, 32'h0000_FFFF);
  spi_write(blm_pkg::REG_BIST, 32'h0000_0001);
  start_edge = spi_edge_time[47];
  stop_segment();
  if (permit_a !== 1'b0 || permit_b !== 1'b0)
    fail($sformatf("%s: permits %b%b after the BIST start", what, permit_b, permit_a));
  spi_check(blm_pkg::REG_BIST, 32'hFFFF_FFFF, 32'h0000_0001);
  if (chain) begin
    spi_check(blm_pkg::REG_PERMIT, 32'h0000_003F, 32'h0000_0020);
  end else if (!second) begin
    spi_check(blm_pkg::REG_PERMIT, 32'h0000_003F, 32'h0000_0020);
    spi_write(blm_pkg::REG_BIST, 32'h0000_0001);
    arm_permits(2'b11, 2'b00, {what, ", arming during BIST"});
    spi_write(blm_pkg::REG_THR_ADDR, WINDOW2_ADDRESS);
    spi_check(blm_pkg::REG_THR_DATA, 32'hFFFF_FFFF, 32'h0);
    spi_check(blm_pkg::REG_WINDOW_DATA, 32'hFFFF_FFFF, 32'h0);
    spi_check(blm_pkg::REG_THR_ADDR, 32'hFFFF_FFFF, WINDOW2_ADDRESS + 1);
  end else begin
    spi_write(blm_pkg::REG_ENERGY, 32'd4);
    spi_check(blm_pkg::REG_ENERGY, 32'hFFFF_FFFF, 32'd4);
    spi_write(blm_pkg::REG_ENERGY, 32'd5);
    spi_write(blm_pkg::REG_SLOT_COUNT, 32'h0000_1234);
    spi_check(blm_pkg::REG_SLOT_COUNT, 32'hFFFF_FFFF, 32'h0000_1234);
    spi_write(blm_pkg::REG_MEM_ADDR, {19'd0, 4'd6, 9'd0});
    spi_check(blm_pkg::REG_MEM_DATA, 32'hFFFF_FFFF, 32'h0);
  end
  if ((spi_edge_time[7] - start_edge) / period_ns > real'(BIST_CYCLES))
    fail($sformatf("%s: the last access came after the end of BIST", what));
  if (permit_a !== 1'b0 || permit_b !== 1'b0)
    fail($sformatf("%s: permits %b%b while BIST runs", what, permit_b, permit_a));

  if (chain) begin
    chained = start_edge + real'(BIST_CYCLES + 100) * period_ns - 4750.0;
    #(chained - $realtime);
    spi_write(blm_pkg::REG_BIST, 32'h0000_0001);
  end
  while (irq !== 1'b1 && $realtime - start_edge < 2.0 * real'(BIST_CYCLES) * period_ns)
    #(period_ns / 4.0);
  cycles = (irq_rise_time - start_edge) / period_ns;
  $display("%s: BIST_DONE on irq %.1f cycles after the START request", what, cycles);
  if (cycles < real'(BIST_CYCLES + 3) || cycles > real'(BIST_CYCLES + 9))
    fail($sformatf("%s: irq rose %.1f cycles after the START request, expected %0d cycles after its execution",
                   what, cycles, BIST_CYCLES));
  if (chain) begin
    start_edge = spi_edge_time[47];
    spi_check(blm_pkg::REG_PERMIT, 32'h0000_002F, 32'h0000_0020);
    spi_check(blm_pkg::REG_BIST, 32'hFFFF_FFFF, 32'h0000_0001);
  end else begin
    // a clear pass follows
    spi_check(blm_pkg::REG_PERMIT, 32'h0000_002F, 32'h0000_0008);
    spi_check(blm_pkg::REG_BIST, 32'hFFFF_FFFF, BIST_PASSED);
  end
endtask

task automatic run_bist();
  logic [31:0] data;
  realtime start_edge;
  real cycles;
  logic [31:0] first_slot;
  longint low_sum;
  longint high_sum;

  chip_reset(200.0);
  reset_checks = 1'b1;
  turn_length = int'(blm_pkg::TURN_DEFAULT);
  fill_stream(0, BIST_WORDS - 1, loss_word(loss_count[0], loss_count[1], loss_count[2]),
              loss_word(loss_count[3], loss_count[4], loss_count[5]));

  // window 2 of channel 0 unmasked, with a threshold above any sum at energy 3
  spi_write(blm_pkg::REG_THR_ADDR, WINDOW2_ADDRESS);
  spi_write(blm_pkg::REG_THR_DATA, 32'hFFFF_FFFF);
  spi_write(blm_pkg::REG_ENERGY, 32'(BIST_ENERGY));
  for (int channel = 0; channel < 6; channel++)
    spi_write(blm_pkg::REG_MASK + 7'(channel), channel == 0 ? 32'h0000_0FFB : 32'(ALL_WINDOWS));
  spi_write(blm_pkg::REG_IRQ_ENABLE, 32'(status_bit(blm_pkg::ST_BIST_DONE)));
  spi_write(blm_pkg::REG_WINDOW_SEL, {25'd0, 3'd0, 4'd2});

  // BIST with every sum full under a steady loss
  start_segment(0, stream_length - 1);
  wait_position(300);
  arm_permits(2'b11, 2'b11, "before BIST");
  spi_check(blm_pkg::REG_WINDOW_DATA, 32'hFFFF_FFFF, long_sum(0));
  bist_pass(1'b0, 1'b0, "first BIST", start_edge);

  // R1 after BIST: the windows are zero and every memory word reads 0, the thresholds included
  check_window(0, 2, 32'h0, "after BIST");
  check_window(3, 3, 32'h0, "after BIST");
  foreach (zero_words[index])
    memory_check(zero_words[index], 32'h0, "after BIST");
  spi_write(blm_pkg::REG_THR_ADDR, WINDOW2_ADDRESS);
  spi_check(blm_pkg::REG_THR_DATA, 32'hFFFF_FFFF, 32'h0);
  spi_write(blm_pkg::REG_THR_ADDR, 32'h0000_07FF);
  spi_check(blm_pkg::REG_THR_DATA, 32'hFFFF_FFFF, 32'h0);
  expect_status(16'hFFFF, status_bit(blm_pkg::ST_BIST_DONE) | status_bit(blm_pkg::ST_CLEAR_DONE) | PERMIT_DROPS,
                "first BIST");

  // the cache kept its thresholds, so the permits arm; the sums start again from zero at the held slot
  spi_read(blm_pkg::REG_SLOT_COUNT, first_slot);
  spi_write(blm_pkg::REG_WINDOW_SEL, {25'd0, 3'd0, 4'd2});
  start_segment(0, stream_length - 1);
  wait_position(40);
  arm_permits(2'b11, 2'b11, "after BIST");
  set_watch(3, WATCH_HOLD);
  wait_position(256 + FIFO_SLOTS + 4);
  spi_check(blm_pkg::REG_WINDOW_DATA, 32'hFFFF_FFFF, long_sum(0));
  spi_write(blm_pkg::REG_WINDOW_SEL, {25'd0, 3'd3, 4'd3});
  wait_position(1024 + FIFO_SLOTS + 4);
  spi_read(blm_pkg::REG_WINDOW_DATA, data);
  low_sum = steady_level1(first_slot, read_state_low(), 256 * loss_count[3]);
  high_sum = steady_level1(first_slot, spi_edge_state[7] + 1, 256 * loss_count[3]);
  if (data != 32'(low_sum) && data != 32'(high_sum))
    fail($sformatf("after BIST: level-1 sum of channel 3 reads %0d, expected %0d or %0d", data, low_sum, high_sum));
  spi_check(blm_pkg::REG_TRIP, 32'hFFFF_FFFF, 32'h0);
  set_watch(3, WATCH_FREE);

  // ENERGY and SLOT_COUNT written during BIST: the reload after it reads the zeroed threshold memory,
  // so window 2 of channel 0 is over threshold once the lanes run again
  bist_pass(1'b1, 1'b0, "second BIST", start_edge);
  spi_check(blm_pkg::REG_ENERGY, 32'hFFFF_FFFF, 32'd5);
  spi_check(blm_pkg::REG_SLOT_COUNT, 32'hFFFF_FFFF, 32'h0000_1234);
  expect_status(16'hFFFF, status_bit(blm_pkg::ST_BIST_DONE) | status_bit(blm_pkg::ST_CLEAR_DONE)
                | status_bit(blm_pkg::ST_RELOAD_DONE) | PERMIT_DROPS, "second BIST");
  start_segment(0, stream_length - 1);
  wait_position(100);
  arm_permits(2'b11, 2'b00, "after the reload of a zeroed energy");
  spi_check(blm_pkg::REG_TRIP, 32'hFFFF_FFFF, 32'h0000_0004);

  // START inside the clear pass after BIST: the pass stops, BIST waits for 32 quiet cycles, runs whole
  // and is followed by a whole clear pass
  bist_pass(1'b0, 1'b1, "third BIST", start_edge);
  spi_write(blm_pkg::REG_STATUS, 32'h0000_FFFF);
  while (irq !== 1'b1 && $realtime - start_edge < 2.0 * real'(BIST_CYCLES) * period_ns)
    #(period_ns / 4.0);
  cycles = (irq_rise_time - start_edge) / period_ns;
  $display("BIST started in a clear pass: BIST_DONE on irq %.1f cycles after the START request", cycles);
  if (cycles < real'(BIST_CYCLES + 3) || cycles > real'(BIST_CYCLES + 9 + blm_pkg::CLEAR_WORDS))
    fail($sformatf("BIST started in a clear pass ended %.1f cycles after the START request", cycles));
  spi_check(blm_pkg::REG_PERMIT, 32'h0000_002F, 32'h0000_0008);
  spi_check(blm_pkg::REG_BIST, 32'hFFFF_FFFF, BIST_PASSED);
  check_window(3, 2, 32'h0, "after BIST started in a clear pass");

  // each planted defect fails its own memory and no other. The lanes stay out of run, so the forwarded
  // clocks are stopped to keep the run short
  fe_enable[0] = 1'b0;
  fe_enable[1] = 1'b0;
  for (int memory = 0; memory < MEMORIES; memory++)
    defect_pass(memory);
  fe_enable[0] = 1'b1;
  fe_enable[1] = 1'b1;

  // BIST results are cleared by rst_n
  chip_reset(RESET_MIN_NS);
  spi_check(blm_pkg::REG_BIST, 32'hFFFF_FFFF, 32'h0);
endtask


// S10: clear passes whose end meets arriving frame words. Frames come every 16 slots, and each SLOT_COUNT
// write lands 4 cycles later in the turn than the one before, so over 12 writes the end of the pass takes
// every position against the frames and against the words in the lane pipeline
localparam int CLEAR_TURN = 16;
localparam int CLEAR_STEPS = 12;

task automatic run_clear();
  logic [31:0] counter;
  realtime written;
  int elapsed;

  chip_reset(200.0);
  reset_checks = 1'b1;
  fill_stream(0, 3999, loss_word(0, 0, 0), loss_word(0, 0, 0));
  spi_write(blm_pkg::REG_TURN_LENGTH, 32'(CLEAR_TURN));
  turn_length = CLEAR_TURN;

  // level 1 of every channel over threshold only at a sum of 1, which zero charge never reaches
  for (int channel = 0; channel < 6; channel++) begin
    write_threshold(0, channel, 3, 32'd1);
    spi_write(blm_pkg::REG_MASK + 7'(channel), 32'h0000_0FF7);
  end
  spi_write(blm_pkg::REG_IRQ_ENABLE, 32'(status_bit(blm_pkg::ST_TRIP)));
  start_segment(0, stream_length - 1);
  wait_position(4 * CLEAR_TURN);

  for (int step = 0; step < CLEAR_STEPS; step++) begin
    // the write's 48th edge comes 4.8 us after the frame starts, 12 turns and 4 * step cycles later
    wait (sent[0] % CLEAR_TURN == 0);
    #(real'(4 * step) * period_ns);
    spi_write(blm_pkg::REG_SLOT_COUNT, 32'(step << 12));
    written = spi_edge_time[47];
    wait_cycles(3 * 3 * CLEAR_TURN + blm_pkg::CLEAR_WORDS);
    expect_status(status_bit(blm_pkg::ST_TRIP) | LINK_STATUS, 16'h0, $sformatf("clear pass %0d", step));
    spi_read(blm_pkg::REG_SLOT_COUNT, counter);
    // the pass, drain, the re-comparison and one turn take at most 160 slots
    elapsed = int'((spi_edge_time[7] - written) / (3.0 * period_ns));
    if (int'(counter - 32'(step << 12)) < elapsed - 160 || int'(counter - 32'(step << 12)) > elapsed)
      fail($sformatf("clear pass %0d: %0d pops in the %0d slots after the write", step,
                     counter - 32'(step << 12), elapsed));
    if (irq !== 1'b0)
      fail($sformatf("clear pass %0d: irq is high with TRIP alone enabled", step));
  end
  for (int channel = 0; channel < 6; channel++)
    spi_check(blm_pkg::REG_TRIP + 7'(channel), 32'hFFFF_FFFF, 32'h0);
endtask
