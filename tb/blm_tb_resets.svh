// resets alone and together, in mid-traffic, at their minimum lengths
localparam real RESET_MIN_NS = 100.0;
localparam int RESET_STEPS = 9;
localparam int RESET_WORDS = 2600;
localparam int LOSS_WORDS = 1100;
localparam logic [11:0] ALL_WINDOWS = 12'hFFF;

// channel counts of the steady loss, one per channel
int loss_count [6] = '{1, 2, 3, 4, 5, 6};

function automatic logic [31:0] long_sum(input int channel);
  return 32'(256 * 256 * loss_count[channel]);
endfunction

// level-1 sum of a steady charge q after popped words counted from slot first
function automatic longint steady_level1(input longint first, input longint popped, input longint charge);
  longint sum;
  int ends;
  sum = 0;
  ends = 0;
  for (longint slot = first + popped - 1; slot >= first && ends < 4; slot--)
    if ((slot + 1) % 256 == 0) begin
      sum += charge * (slot - first + 1 < 256 ? slot - first + 1 : 256);
      ends++;
    end
  return sum;
endfunction

// a new segment whose word 0 carries the frame, sent once the lanes are out of run
task automatic realign(input int words);
  start_segment(0, stream_length - 1);
  wait_position(words);
endtask

task automatic check_slot_counter(input string what);
  logic [31:0] counter;
  spi_read(blm_pkg::REG_SLOT_COUNT, counter);
  if (counter < 32'(read_state_low()) || counter > 32'(read_state_high()))
    fail($sformatf("%s: slot counter %0d, expected %0d to %0d words after the frame", what, counter,
                   read_state_low(), read_state_high()));
endtask

task automatic check_window(input int channel, input int window, input logic [31:0] expected, input string what);
  logic [31:0] value;
  read_window(channel, window, value);
  if (value !== expected)
    fail($sformatf("%s: window %0d of channel %0d reads %0d, expected %0d", what, window, channel, value, expected));
endtask

// reset under traffic at one phase against the forwarded clocks, then the first frames, alignment and sums
// a reset may also be held with the core clock stopped, which restarts only after rst_n has risen
task automatic reset_step(input int step, input bit clock_stopped);
  realtime fe_period;
  int channel;

  fe_period = 3.0 * period_ns;
  channel = step % 6;
  @(posedge fe_clk[0]);
  #(fe_period * real'(step) / real'(RESET_STEPS));
  if (clock_stopped) begin
    clk_enable = 1'b0;
    #(2.0 * period_ns);
  end
  chip_reset(RESET_MIN_NS);
  clk_enable = 1'b1;

  // R5: a write or a read is the first frame after the reset
  if (step % 2 == 0) begin
    spi_write(blm_pkg::REG_MASK + 7'(channel), 32'h0000_0A50 | 32'(step));
    spi_check(blm_pkg::REG_MASK + 7'(channel), 32'hFFFF_FFFF, 32'h0000_0A50 | 32'(step));
  end else begin
    spi_check(blm_pkg::REG_TURN_LENGTH, 32'hFFFF_FFFF, 32'(blm_pkg::TURN_DEFAULT));
    spi_write(blm_pkg::REG_IRQ_ENABLE, 32'(step));
    spi_check(blm_pkg::REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'(step));
  end

  realign(300);
  check_slot_counter($sformatf("reset step %0d", step));
  if (step % 3 == 0)
    check_window(channel, 2, long_sum(channel), $sformatf("reset step %0d", step));
  // unmasked windows compare with the zero cache, so TRIP is set; nothing else but the clear pass
  expect_status(16'hFFFF, status_bit(blm_pkg::ST_CLEAR_DONE) | status_bit(blm_pkg::ST_TRIP),
                $sformatf("reset step %0d", step));
endtask

// group reset at its minimum length: set by one frame and cleared by the next
task automatic group_reset(input logic [1:0] groups, input bit irq_test, input string what);
  logic [15:0] expected;

  snapshot_check(0, {what, ", before"});
  spi_write(blm_pkg::REG_STATUS, 32'h0000_FFFF);
  spi_write(blm_pkg::REG_CONTROL, {30'd0, groups});
  if (permit_a !== 1'b0 || permit_b !== 1'b0)
    fail($sformatf("%s: permits %b%b while the group is in reset", what, permit_b, permit_a));
  if (irq_test) begin
    // the clearing write meets a group-reset event in every cycle, so the bit and irq stay set
    if (irq !== 1'b1)
      fail($sformatf("%s: irq is %b with GROUP_RESET enabled", what, irq));
    irq_hold = 1'b1;
    spi_write(blm_pkg::REG_STATUS, 32'(status_bit(blm_pkg::ST_GROUP_RESET)));
    irq_hold = 1'b0;
    arm_permits(2'b11, 2'b00, {what, ", arming while in reset"});
  end
  spi_write(blm_pkg::REG_CONTROL, 32'h0);
  expected = status_bit(blm_pkg::ST_LINK_ERROR) | status_bit(blm_pkg::ST_GROUP_RESET);
  expect_status(LINK_STATUS, expected, what);
  spi_check(blm_pkg::REG_CONTROL, 32'hFFFF_FFFF, 32'h0);

  realign(200);
  spi_write(blm_pkg::REG_STATUS, 32'h0000_FFFF);
  arm_permits(2'b11, 2'b11, {what, ", after"});
  snapshot_check(1, {what, ", after"});
  if (snapshot[1][1] <= snapshot[0][1])
    fail($sformatf("%s: POP_COUNT_A went from %0d to %0d", what, snapshot[0][1], snapshot[1][1]));
  expect_status(16'hFFFF & ~status_bit(blm_pkg::ST_TRIP), 16'h0, {what, ", after"});
endtask

// rst_n pulsed at an SPI edge (edge 0 is the fall of spi_cs_n) plus a delay, during a write to MASK[channel]
// an extra read changes the parity of the request toggle against the reset
task automatic reset_in_frame(input int channel, input int edge_index, input real delay_ns, input bit write,
                              input bit extra_read);
  logic [31:0] data;
  spi_rise_count = 0;
  fork
    begin
      if (edge_index > 0)
        wait (spi_rise_count == edge_index && spi_sclk === 1'b1);
      else
        wait (spi_cs_n === 1'b0);
      #(delay_ns);
      chip_reset(RESET_MIN_NS);
    end
    spi_frame(write, blm_pkg::REG_MASK + 7'(channel), 32'h0000_0777, data);
  join
  if (extra_read)
    spi_check(blm_pkg::REG_ID, 32'hFFFF_FFFF, blm_pkg::CHIP_ID);
  spi_check(blm_pkg::REG_MASK + 7'(channel), 32'hFFFF_FFFF, 32'h0);
  spi_write(blm_pkg::REG_MASK + 7'(channel), 32'h0000_0123);
  spi_check(blm_pkg::REG_MASK + 7'(channel), 32'hFFFF_FFFF, 32'h0000_0123);
endtask

// rst_n with every clock stopped, and the first frame shifted before clk starts, so that the core leaves
// reset with the request already made
localparam real STOPPED_FRAME_NS = 300.0;
localparam real STOPPED_START_NS = 500.0;
localparam int STOPPED_READ_EDGES = 400;

task automatic reset_stopped_frame();
  logic [31:0] data;
  stop_clocks();
  chip_reset(200.0);
  #(reset_release_time + STOPPED_FRAME_NS - $realtime);
  spi_write(blm_pkg::REG_IRQ_ENABLE, 32'h0000_40F4);

  // spi_cs_n rises two half periods after the last rising edge
  #(spi_edge_time[47] + 2.0 * SPI_HALF_NS + STOPPED_START_NS - $realtime);
  restart_clocks(1'b0);
  wait_cycles(STOPPED_READ_EDGES);
  spi_read(blm_pkg::REG_IRQ_ENABLE, data);
  if (data !== 32'h0000_40F4)
    fail($sformatf("write before clk started after rst_n: IRQ_ENABLE reads %08h, expected 000040f4", data));
  restart_clocks(1'b1);
  spi_write(blm_pkg::REG_IRQ_ENABLE, 32'h0);
endtask

task automatic run_reset();
  chip_reset(200.0);
  reset_checks = 1'b1;
  turn_length = int'(blm_pkg::TURN_DEFAULT);
  fill_stream(0, RESET_WORDS - 1, loss_word(loss_count[0], loss_count[1], loss_count[2]),
              loss_word(loss_count[3], loss_count[4], loss_count[5]));

  // thresholds of energy 1 for windows 2 and 3 of channels 0 and 3, one above the steady sums; the
  // threshold memory keeps them through rst_n
  for (int channel = 0; channel < 6; channel += 3) begin
    spi_write(blm_pkg::REG_THR_ADDR, {21'd0, 1'(channel / 3), 4'd1, 2'd0, 3'd1, 1'b0});
    spi_write(blm_pkg::REG_THR_DATA, long_sum(channel) + 1);
    spi_write(blm_pkg::REG_THR_DATA, 4 * long_sum(channel) + 1);
  end
  spi_check(blm_pkg::REG_THR_ADDR, 32'hFFFF_FFFF, 32'h0000_0444);

  // rst_n at its minimum length in each third of a core cycle across one slot, then twice with the core
  // clock stopped around it
  realign(300);
  for (int step = 0; step < RESET_STEPS; step++)
    reset_step(step, 1'b0);
  reset_step(RESET_STEPS, 1'b1);
  reset_step(RESET_STEPS + 4, 1'b1);

  // R1: rst_n under a steady loss, then the 256-slot and level-1 sums after the clear pass, and no trip
  // once the loss stops
  fill_stream(LOSS_WORDS, RESET_WORDS - 1, loss_word(0, 0, 0), loss_word(0, 0, 0));
  chip_reset(RESET_MIN_NS);
  for (int channel = 0; channel < 6; channel++)
    spi_write(blm_pkg::REG_MASK + 7'(channel), channel % 3 == 0 ? 32'h0000_0FF3 : 32'(ALL_WINDOWS));
  spi_write(blm_pkg::REG_ENERGY, 32'd1);
  spi_write(blm_pkg::REG_WINDOW_SEL, {25'd0, 3'd0, 4'd2});
  realign(40);
  arm_permits(2'b11, 2'b11, "R1 steady loss");
  set_watch(3, WATCH_HOLD);
  wait_position(256 + FIFO_SLOTS + 4);
  spi_check(blm_pkg::REG_WINDOW_DATA, 32'hFFFF_FFFF, long_sum(0));
  spi_write(blm_pkg::REG_WINDOW_SEL, {25'd0, 3'd3, 4'd3});
  wait_position(1024 + FIFO_SLOTS + 4);
  spi_check(blm_pkg::REG_WINDOW_DATA, 32'hFFFF_FFFF, 4 * long_sum(3));
  if (spi_edge_state[7] > 1279)
    fail("R1: the level-1 read fell after the next block end");
  wait_position(LOSS_WORDS + 4 * 256 + 256 + FIFO_SLOTS);
  for (int channel = 0; channel < 6; channel += 3) begin
    check_window(channel, 2, 32'h0, "R1 after the loss");
    check_window(channel, 3, 32'h0, "R1 after the loss");
    spi_check(blm_pkg::REG_TRIP + 7'(channel), 32'hFFFF_FFFF, 32'h0);
  end
  expect_status(16'hFFFF, status_bit(blm_pkg::ST_CLEAR_DONE) | status_bit(blm_pkg::ST_RELOAD_DONE), "R1");
  set_watch(3, WATCH_FREE);

  // each group reset alone, then both, in mid-traffic
  spi_write(blm_pkg::REG_IRQ_ENABLE, 32'(status_bit(blm_pkg::ST_GROUP_RESET)));
  group_reset(2'b01, 1'b1, "FE_RESET_A");
  group_reset(2'b10, 1'b0, "FE_RESET_B");
  group_reset(2'b11, 1'b0, "FE_RESET_A and FE_RESET_B");

  // resets together: rst_n while both groups are held in reset
  spi_write(blm_pkg::REG_CONTROL, 32'h3);
  chip_reset(RESET_MIN_NS);
  spi_check(blm_pkg::REG_CONTROL, 32'hFFFF_FFFF, 32'h0);
  spi_write(blm_pkg::REG_MASK + 7'd4, 32'(ALL_WINDOWS));
  realign(200);
  check_slot_counter("rst_n with both group resets");
  expect_status(LINK_STATUS, 16'h0, "rst_n with both group resets");

  // rst_n inside a frame: in the shift, at the read request, across the write request and after it.
  // The words go on without frames, so that the lanes stay out of run until the next segment
  stop_segment();
  reset_in_frame(1, 0, 20.0, 1'b1, 1'b0);
  reset_in_frame(2, 20, 30.0, 1'b1, 1'b1);
  reset_in_frame(3, 8, 10.0, 1'b0, 1'b0);
  reset_in_frame(4, 12, 10.0, 1'b0, 1'b1);
  for (int delay = 0; delay < 8; delay++)
    reset_in_frame(delay % 6, 48, 5.0 + real'(delay) * period_ns, 1'b1, delay % 4 >= 2);

  // spi_cs_n high together with rst_n: a cut frame, rst_n pulsed while spi_cs_n is high
  spi_rise_count = 0;
  fork
    spi_cut(1'b1, blm_pkg::REG_MASK + 7'd5, 32'h0000_0555, 30, 400.0);
    begin
      wait (spi_rise_count == 30);
      #(80.0);
      chip_reset(RESET_MIN_NS);
    end
  join
  spi_write(blm_pkg::REG_MASK + 7'd5, 32'h0000_0321);
  spi_check(blm_pkg::REG_MASK + 7'd5, 32'hFFFF_FFFF, 32'h0000_0321);
  realign(200);
  check_slot_counter("after the resets in frames");
  expect_status(LINK_STATUS, 16'h0, "after the resets in frames");

  // first frame after rst_n with every clock stopped
  reset_stopped_frame();
endtask
