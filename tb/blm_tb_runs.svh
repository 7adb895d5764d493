task automatic begin_run(input string name);
  chip_reset(200.0);
  load_case(name);
endtask

task automatic run_workload();
  begin_run("workload");
  play();
endtask

task automatic run_windows();
  begin_run("windows");
  play();
endtask

task automatic run_merge();
  begin_run("merge");
  play();
endtask

task automatic run_thresholds();
  begin_run("thresholds");
  play();
endtask

// scan_en and scan_in are held high here: with test_mode low they must change nothing
task automatic run_link();
  scan_en = 1'b1;
  scan_in = 2'b11;
  begin_run("link");
  play();
endtask

// latency from the pins: the FIFO delay of a lane is taken from a frame error on the same lane,
// whose link error removes both permits at the second edge after the pop
localparam int LATENCY_LIMIT = 12;
localparam int ZERO_WORDS = 600;
localparam int RECOMPARE_LIMIT = 150;
localparam int WRITE_LIMIT = 8;
localparam int RELOAD_LIMIT = 24;
localparam int LINK_REMOVAL_EDGES = 2;

function automatic int block_end_index(input int slot, input int level);
  int size;
  size = 256 << (2 * (level - 1));
  return (size - 1 - slot % size) % size;
endfunction

task automatic wait_permits_fall(input realtime limit_ns, input string what, output realtime fall);
  realtime start;
  start = $realtime;
  while ((permit_a !== 1'b0 || permit_b !== 1'b0) && $realtime - start < limit_ns)
    #1.0;
  if (permit_a !== 1'b0 || permit_b !== 1'b0) begin
    fail($sformatf("%s: the permits did not fall within %.0f ns", what, limit_ns));
    fall = $realtime;
  end else
    fall = permit_fall_time[0] > permit_fall_time[1] ? permit_fall_time[0] : permit_fall_time[1];
endtask

task automatic arm_both(input string what);
  spi_write(blm_pkg::REG_PERMIT, 32'h3);
  if ({permit_b, permit_a} !== 2'b11)
    fail($sformatf("%s: arming left the permits at %b%b", what, permit_b, permit_a));
endtask

task automatic frame_error_delay(input int group, output real delay_cycles);
  int index;
  realtime fall;
  index = sent[group] + 24;
  frame_flip[group] = index;
  wait (sent[group] > index);
  wait_permits_fall(64.0 * 3.0 * period_ns, "frame error", fall);
  delay_cycles = (fall - word_time[group][index]) / period_ns - real'(LINK_REMOVAL_EDGES);
  $display("lane %s: FIFO delay %.2f cycles from the word's last edge to its pop", group == 0 ? "A" : "B", delay_cycles);
endtask

task automatic start_and_check(input string what, output logic [31:0] held);
  logic [31:0] counter;
  spi_read(blm_pkg::REG_SLOT_COUNT, held);
  start_segment(0, stream_length - 1);
  wait_position(8);
  spi_read(blm_pkg::REG_SLOT_COUNT, counter);
  if (counter < held + 32'(spi_edge_state[7] - FIFO_SLOTS) || counter > held + 32'(spi_edge_state[15]))
    fail($sformatf("%s: slot counter %0d, expected %0d plus %0d to %0d words", what, counter, held,
                   spi_edge_state[7] - FIFO_SLOTS, spi_edge_state[15]));
endtask

task automatic run_latency();
  logic [31:0] held;
  logic [31:0] level9;
  logic [31:0] level1;
  logic [31:0] value;
  int index;
  realtime fall;
  realtime write_edge;
  realtime target;
  real pin_level1;
  real pin_level9;
  real delay_a;
  real delay_b;

  begin_run("latency");
  if (stream[ZERO_WORDS - 1] != '0 || stream[ZERO_WORDS] == '0)
    fail($sformatf("the latency stream does not start with %0d words of zero charge", ZERO_WORDS));
  play();

  // level-1 block end on channel 1 (lane A), after the leading words of zero charge
  start_and_check("level 1", held);
  arm_both("level 1");
  index = block_end_index(int'(held), 1);
  while (index < sent[0] + 8 || index < ZERO_WORDS)
    index += 256;
  wait_permits_fall(real'(index + 300) * 3.0 * period_ns, "level-1 block end", fall);
  if (fall < word_time[0][index])
    fail($sformatf("level-1 trip at %.1f ns came before the block-end word %0d (%.1f ns)", fall, index, word_time[0][index]));
  pin_level1 = (fall - word_time[0][index]) / period_ns;

  spi_write(blm_pkg::REG_MASK + 1, 32'hFFF);
  arm_both("after masking level 1");
  frame_error_delay(0, delay_a);
  spi_check(blm_pkg::REG_STATUS, 32'h0000_0108, 32'h0000_0108);
  $display("level-1 block end: %.2f cycles from the pins, %.2f after the pop", pin_level1, pin_level1 - delay_a);
  if (pin_level1 - delay_a > real'(LATENCY_LIMIT) + 0.01)
    fail($sformatf("level-1 block end reached the permits %.2f cycles after the pop", pin_level1 - delay_a));

  // level-9 block end on channel 4 (lane B)
  stop_segment();
  wait_cycles(3 * 40);
  start_and_check("level 9", held);
  arm_both("level 9");
  index = block_end_index(int'(held), 9);
  if (index < sent[1] + 8 || index > stream_length - 2400) begin
    fail($sformatf("slot counter %0d puts the level-9 block end at word %0d", held, index));
    return;
  end
  wait_permits_fall(real'(index + 300) * 3.0 * period_ns, "level-9 block end", fall);
  if (fall < word_time[1][index])
    fail($sformatf("level-9 trip at %.1f ns came before the block-end word %0d (%.1f ns)", fall, index, word_time[1][index]));
  pin_level9 = (fall - word_time[1][index]) / period_ns;
  read_window(4, 11, level9);
  $display("level-9 sum of channel 4 after its block end: %0d", level9);
  if (level9 < 2)
    fail("level-9 sum too small for the threshold steps");

  // threshold write of the current energy clears the trip
  write_threshold(1, 4, 11, level9 + 1);
  arm_both("threshold above the level-9 sum");

  // energy step with the level-9 sum between the old and the new threshold
  write_threshold(2, 4, 11, level9);
  spi_write(blm_pkg::REG_ENERGY, 32'd2);
  write_edge = spi_edge_time[47];
  wait_permits_fall(real'(WRITE_LIMIT + RELOAD_LIMIT + RECOMPARE_LIMIT + 1) * period_ns - ($realtime - write_edge),
                    "energy step", fall);
  $display("energy step with the level-9 sum between the thresholds: permits fell %.1f cycles after the write",
           (fall - write_edge) / period_ns);
  if (fall < write_edge)
    fail("the permits fell before the energy write");

  // single threshold write of the current energy
  write_threshold(2, 4, 11, level9 + 1);
  arm_both("threshold write above the level-9 sum");
  spi_write(blm_pkg::REG_THR_ADDR, {21'd0, 1'b1, 4'd2, 2'd1, 3'd5, 1'b1});
  spi_write(blm_pkg::REG_THR_DATA, level9);
  write_edge = spi_edge_time[47];
  wait_permits_fall(real'(WRITE_LIMIT + RECOMPARE_LIMIT + 1) * period_ns - ($realtime - write_edge), "threshold write", fall);
  $display("threshold write below the level-9 sum: permits fell %.1f cycles after the write", (fall - write_edge) / period_ns);
  if (fall < write_edge)
    fail("the permits fell before the threshold write");

  // the same two steps on the steady level-1 sum of channel 0 (lane A)
  spi_write(blm_pkg::REG_MASK + 4, 32'hFFF);
  wait_position(ZERO_WORDS + 6 * 256);
  read_window(0, 3, level1);
  write_threshold(2, 0, 3, level1 + 1);
  write_threshold(1, 0, 3, level1);
  spi_write(blm_pkg::REG_MASK + 0, 32'hFF7);
  arm_both("threshold above the level-1 sum");
  spi_write(blm_pkg::REG_ENERGY, 32'd1);
  write_edge = spi_edge_time[47];
  wait_permits_fall(real'(WRITE_LIMIT + RELOAD_LIMIT + RECOMPARE_LIMIT + 1) * period_ns - ($realtime - write_edge),
                    "energy step on level 1", fall);
  $display("energy step with the level-1 sum between the thresholds: permits fell %.1f cycles after the write",
           (fall - write_edge) / period_ns);
  if (fall < write_edge)
    fail("the permits fell before the energy write on level 1");
  write_threshold(1, 0, 3, level1 + 1);
  arm_both("threshold write above the level-1 sum");
  write_threshold(1, 0, 3, level1);
  write_edge = spi_edge_time[47];
  wait_permits_fall(real'(WRITE_LIMIT + RECOMPARE_LIMIT + 1) * period_ns - ($realtime - write_edge),
                    "threshold write on level 1", fall);
  $display("threshold write below the level-1 sum: permits fell %.1f cycles after the write", (fall - write_edge) / period_ns);
  if (fall < write_edge)
    fail("the permits fell before the threshold write on level 1");
  read_window(0, 3, value);
  if (value != level1)
    fail($sformatf("the level-1 sum of channel 0 moved from %0d to %0d during the threshold steps", level1, value));
  spi_write(blm_pkg::REG_MASK + 0, 32'hFFF);
  spi_write(blm_pkg::REG_ENERGY, 32'd2);

  // FIFO delay of lane B
  arm_both("after masking level 9");
  frame_error_delay(1, delay_b);
  spi_check(blm_pkg::REG_STATUS, 32'h0000_0208, 32'h0000_0208);
  $display("level-9 block end: %.2f cycles from the pins, %.2f after the pop", pin_level9, pin_level9 - delay_b);
  if (pin_level9 - delay_b > real'(LATENCY_LIMIT) + 0.01)
    fail($sformatf("level-9 block end reached the permits %.2f cycles after the pop", pin_level9 - delay_b));

  // energy step a few cycles before a level-9 block end: energy 2 trips nothing, energy 1 trips level 9 of
  // channels 1 and 4, one in each lane
  write_threshold(2, 4, 11, 32'hFFFF_FFFF);
  spi_write(blm_pkg::REG_MASK + 1, 32'h7FF);
  spi_write(blm_pkg::REG_MASK + 4, 32'h7FF);
  stop_segment();
  play();
  start_and_check("late energy step", held);
  spi_write(blm_pkg::REG_TRIP + 1, 32'hFFF);
  spi_write(blm_pkg::REG_TRIP + 4, 32'hFFF);
  arm_both("before the late energy step");
  index = block_end_index(int'(held), 9);
  if (index < sent[1] + 300 || index > stream_length - 400) begin
    fail($sformatf("slot counter %0d puts the level-9 block end at word %0d", held, index));
    return;
  end
  wait_position(index - 260);
  target = word_time[1][0] + real'(index) * 3.0 * period_ns + (delay_b - 4.0) * period_ns;
  target -= 2.0 * SPI_HALF_NS * 47.0 + SPI_HALF_NS;
  if (target < $realtime) begin
    fail("the late energy write cannot be placed before the block end");
    return;
  end
  #(target - $realtime);
  spi_write(blm_pkg::REG_ENERGY, 32'd1);
  write_edge = spi_edge_time[47];
  $display("energy write %.1f cycles before the block-end word leaves its FIFO",
           (word_time[1][index] + delay_b * period_ns - write_edge) / period_ns);
  wait_permits_fall(real'(WRITE_LIMIT + RELOAD_LIMIT + RECOMPARE_LIMIT + 1) * period_ns - ($realtime - write_edge),
                    "energy step at a level-9 block end", fall);
  if (permit_a !== 1'b0 || permit_b !== 1'b0) begin
    wait_cycles(20000);
    $display("permits %b%b 20000 cycles later", permit_b, permit_a);
  end else
    $display("energy step at a level-9 block end: permits fell %.1f cycles after the write", (fall - write_edge) / period_ns);
  read_window(4, 11, level9);
  $display("level-9 sum of channel 4 after the block end: %0d", level9);
  spi_check(blm_pkg::REG_TRIP + 1, 32'h800, 32'h800);
  spi_check(blm_pkg::REG_TRIP + 4, 32'h800, 32'h800);

  late_lane_recompare();
endtask

// exact staged bounds: a slot counter preset 512 slots before a block end of every level, a steady
// charge of 256 * count per slot from a clear pass, and one cascaded window unmasked at a threshold equal
// to its new sum, which must reach the permits at the block end itself (a held state would follow it by
// tens of cycles). Then every tested window at its sum plus one, which must not trip at all
localparam int BOUND_PRESET = (1 << 24) - 512;
localparam int BOUND_END = 511;
// the FIFO delay from the word's last edge to its pop, 10 cycles as measured in the latency run, with margin
localparam int FIFO_ALLOWANCE = 16;

int bound_count [6] = '{3, 5, 7, 11, 13, 15};
// the channel tested at each level 1 to 9, every channel and both lanes
int bound_channel [9] = '{0, 4, 1, 5, 2, 3, 5, 0, 4};

// sums after the block end: two level-1 blocks W, S[1] = S[2] = 2 W, S[k] = 2 W / 4^(k-2) above
function automatic logic [31:0] bound_sum(input int channel, input int level);
  longint double_block;
  double_block = 2 * 256 * 256 * longint'(bound_count[channel]);
  return level <= 2 ? 32'(double_block) : 32'(double_block >> (2 * (level - 2)));
endfunction

task automatic bound_block_end(input bit trip, input string what);
  realtime fall;
  realtime limit;
  stop_segment();
  spi_write(blm_pkg::REG_SLOT_COUNT, 32'(BOUND_PRESET));
  // a frame that arrives during the clear pass is discarded
  wait_cycles(blm_pkg::CLEAR_WORDS + 3 * 16 + 40);
  start_segment(0, stream_length - 1);
  wait_position(40);
  arm_permits(2'b11, 2'b11, what);
  wait_position(BOUND_END + 1);
  limit = word_time[0][BOUND_END] + real'(LATENCY_LIMIT + FIFO_ALLOWANCE) * period_ns;
  if (!trip) begin
    wait_position(BOUND_END + 100);
    if (permit_a !== 1'b1 || permit_b !== 1'b1)
      fail($sformatf("%s: the permits fell at a sum one below the threshold", what));
  end else begin
    wait_permits_fall(limit - $realtime, what, fall);
    if (fall < word_time[0][BOUND_END])
      fail($sformatf("%s: the permits fell before the block-end word", what));
  end
endtask

task automatic run_bounds();
  chip_reset(200.0);
  turn_length = int'(blm_pkg::TURN_DEFAULT);
  fill_stream(0, 2999, loss_word(bound_count[0], bound_count[1], bound_count[2]),
              loss_word(bound_count[3], bound_count[4], bound_count[5]));
  for (int channel = 0; channel < 6; channel++)
    spi_write(blm_pkg::REG_MASK + 7'(channel), 32'h0000_0FFF);

  // thresholds of energy 0, the current energy after rst_n, reach the cache directly
  for (int level = 1; level <= 9; level++) begin
    int channel;
    channel = bound_channel[level - 1];
    write_threshold(0, channel, level + 2, bound_sum(channel, level));
    if (level > 1 && bound_channel[level - 2] != channel)
      spi_write(blm_pkg::REG_MASK + 7'(bound_channel[level - 2]), 32'h0000_0FFF);
    spi_write(blm_pkg::REG_MASK + 7'(channel), 32'h0000_0FFF & ~(32'h1 << (level + 2)));
    bound_block_end(1'b1, $sformatf("level %0d of channel %0d at its sum", level, channel));
  end

  for (int level = 1; level <= 9; level++)
    write_threshold(0, bound_channel[level - 1], level + 2, bound_sum(bound_channel[level - 1], level) + 1);
  for (int channel = 0; channel < 6; channel++) begin
    logic [11:0] mask;
    mask = 12'hFFF;
    for (int level = 1; level <= 9; level++)
      if (bound_channel[level - 1] == channel)
        mask[level + 2] = 1'b0;
    spi_write(blm_pkg::REG_MASK + 7'(channel), 32'(mask));
  end
  bound_block_end(1'b0, "every tested level at its sum plus one");
endtask
