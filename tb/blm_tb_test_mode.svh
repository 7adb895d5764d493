// test mode: rst_n acts directly and every clock runs from clk. A reset held with clk stopped must
// leave both FIFOs consistent, so that traffic after leaving test mode sees no link error
localparam int TEST_TRIALS = 3;
localparam int TEST_RUN_CYCLES = 40;
localparam int TEST_AFTER_CYCLES = 24;
localparam int TEST_DRAIN_CYCLES = 300;
// spi_cs_n falls this long before clk restarts, so that it never meets a rising edge
localparam real SELECT_LEAD_NS = 20.0;

// clocks stop low, so that switching test_mode makes no edge at the clock muxes
task automatic stop_clocks();
  fe_enable[0] = 1'b0;
  fe_enable[1] = 1'b0;
  clk_enable = 1'b0;
  #(2.0 * period_ns);
  while (clk !== 1'b0 || fe_clk[0] !== 1'b0 || fe_clk[1] !== 1'b0)
    #1.0;
endtask

task automatic restart_clocks(input bit forwarded);
  clk_enable = 1'b1;
  if (forwarded) begin
    fe_enable[0] = 1'b1;
    fe_enable[1] = 1'b1;
  end
endtask

// Bits first to last of a frame on clk, from clk stopped low. The first rising edge takes bit first, and
// with stop set clk stops low again after the edge that takes bit last.
task automatic shift_test_bits(input logic [47:0] bits, input int first, input int last, input bit stop);
  spi_mosi = bits[47 - first];
  restart_clocks(1'b0);
  for (int bit_index = first + 1; bit_index <= last; bit_index++) begin
    @(negedge clk);
    spi_mosi = bits[47 - bit_index];
  end
  @(negedge clk);
  if (stop)
    clk_enable = 1'b0;
  spi_mosi = 1'b0;
endtask

// in test mode the SPI domain leaves reset with rst_n and counts edges of clk while spi_cs_n is low, so the
// first rising edge of clk after the release takes bit 0 of a frame. A domain that left reset a cycle late
// would take bit 1 as the write bit and make a read instead
task automatic shift_test_frame(input logic [6:0] address, input logic [31:0] data);
  spi_cs_n = 1'b0;
  #(SELECT_LEAD_NS);
  shift_test_bits({1'b1, address, 8'h00, data}, 0, 47, 1'b0);
  spi_cs_n = 1'b1;
endtask

function automatic logic [31:0] test_mode_mask(input int trial);
  return 32'h0000_0A50 | 32'(trial + 1);
endfunction

task automatic test_mode_trial(input int trial);
  stop_clocks();
  rst_n = 1'b0;
  test_mode = 1'b1;
  #(RESET_MIN_NS);
  restart_clocks(1'b0);

  // reset with clk running, then FIFO traffic at the core clock
  chip_reset(200.0);
  wait_cycles(TEST_RUN_CYCLES + trial);

  // rst_n at its minimum length with clk stopped
  stop_clocks();
  rst_n = 1'b0;
  #(RESET_MIN_NS);
  rst_n = 1'b1;
  #(20.0);
  shift_test_frame(blm_pkg::REG_MASK + 7'(trial), test_mode_mask(trial));
  wait_cycles(TEST_AFTER_CYCLES);

  // back to the functional clocks, with group B's forwarded clock a core cycle later each trial
  stop_clocks();
  test_mode = 1'b0;
  fe_shift_ns[1] = real'(trial) * period_ns;
  #(RESET_MIN_NS);
  restart_clocks(1'b1);
  wait_cycles(TEST_DRAIN_CYCLES);
  expect_status(LINK_STATUS, 16'h0, $sformatf("test mode trial %0d", trial));
  spi_check(blm_pkg::REG_MASK + 7'(trial), 32'hFFFF_FFFF, test_mode_mask(trial));
endtask

task automatic run_test_mode();
  turn_length = 64;
  fill_stream(0, 999, loss_word(1, 2, 3), loss_word(4, 5, 6));
  for (int trial = 0; trial < TEST_TRIALS; trial++)
    test_mode_trial(trial);

  // the lanes align and run on both groups
  spi_write(blm_pkg::REG_TURN_LENGTH, 32'd64);
  realign(300);
  check_slot_counter("after test mode");
  snapshot_check(0, "after test mode");
  expect_status(LINK_STATUS, 16'h0, "after test mode, in run");

  run_test_mode_exit();
endtask

// ways back from test mode
// Every exit ends in THR_DATA writes, since every THR_DATA access steps THR_ADDR once: a lost frame leaves
// THR_ADDR where it was, and one done twice steps it by 2. rst_n sets THR_ADDR to 0. A THR_DATA write in a
// clear pass is dropped, so clk runs in test mode after rst_n until the clear pass has ended.
localparam int EXIT_SPELL_CYCLES = 400;
localparam int EXIT_CLOCK_EDGES = 8;
localparam int EXIT_CHECK_CYCLES = 40;
localparam int SPLIT_EDGE = 20;

// words that serve no window (channel 3 of lane 1), one group per exit
function automatic logic [10:0] exit_address(input int index);
  return {1'b1, 4'(index), 2'd3, 3'd0, 1'b0};
endfunction

// bit 27 is 1, so that the part of a frame from edge SPLIT_EDGE on begins with a write bit
function automatic logic [31:0] exit_data(input int index, input int word);
  return 32'h5A00_00A5 | 32'(index) << 16 | 32'(word) << 8;
endfunction

// clk runs with spi_cs_n high in test mode, after a rst_n pulse where asked
task automatic test_spell(input bit with_reset);
  if (with_reset) begin
    rst_n = 1'b0;
    #(RESET_MIN_NS);
    rst_n = 1'b1;
    #(RESET_MIN_NS);
  end
  restart_clocks(1'b0);
  wait_cycles(EXIT_SPELL_CYCLES);
  stop_clocks();
endtask

task automatic enter_test_mode(input bit with_reset);
  stop_clocks();
  test_mode = 1'b1;
  test_spell(with_reset);
endtask

// A frame at 10 MHz that may start as test_mode falls, so it makes no checks of the pins before it.
// clk restarts after rising edge clock_edge where that is not 0.
task automatic exit_frame(input bit write, input logic [6:0] address, input logic [31:0] data, input int clock_edge,
                          output logic [31:0] read_data);
  logic [47:0] mosi_bits;
  logic [47:0] miso_bits;
  mosi_bits = {write, address, 8'h00, data};
  spi_cs_n = 1'b0;
  spi_mosi = mosi_bits[47];
  for (int bit_index = 0; bit_index < 48; bit_index++) begin
    #(SPI_HALF_NS - 45.0);
    miso_bits[47 - bit_index] = spi_miso;
    #45.0;
    spi_sclk = 1'b1;
    if (bit_index + 1 == clock_edge)
      restart_clocks(1'b0);
    #(SPI_HALF_NS);
    spi_sclk = 1'b0;
    if (bit_index < 47)
      spi_mosi = mosi_bits[46 - bit_index];
  end
  #(SPI_HALF_NS);
  spi_cs_n = 1'b1;
  spi_mosi = 1'b0;
  #(2.0 * SPI_HALF_NS);
  read_data = miso_bits[31:0];
endtask

function automatic string add_problem(input string problems, input string problem);
  return problems.len() == 0 ? problem : {problems, ", ", problem};
endfunction

// THR_ADDR and the words written since start, read with clk running
task automatic exit_result(input string name, input logic [10:0] start, input logic [31:0] words [2], input int count,
                           input string first_problem);
  logic [31:0] address;
  logic [31:0] data;
  string problems;
  problems = first_problem;
  restart_clocks(1'b0);
  wait_cycles(EXIT_CHECK_CYCLES);
  spi_read(blm_pkg::REG_THR_ADDR, address);
  if (address !== 32'(start) + 32'(count))
    problems = add_problem(problems, $sformatf("THR_ADDR stepped %0d times from %0d, expected %0d",
                                               $signed(address - 32'(start)), start, count));
  spi_write(blm_pkg::REG_THR_ADDR, 32'(start));
  for (int index = 0; index < count; index++) begin
    spi_read(blm_pkg::REG_THR_DATA, data);
    if (data !== words[index])
      problems = add_problem(problems, $sformatf("threshold %0d reads %08h, expected %08h", start + 11'(index), data,
                                                 words[index]));
  end
  exit_written: assert (problems.len() == 0)
    $display("test_mode_exit %s: written (THR_ADDR now %0d, data read back)", name, address);
  else begin
    $display("test_mode_exit %s: lost (%s)", name, problems);
    fail($sformatf("leaving test mode, %s: %s", name, problems));
  end
endtask

// spi_cs_n high for 100 ns after test_mode falls, then some edges of clk before the frame
task automatic exit_restricted(input int index, input string name, input bit with_reset);
  logic [31:0] words [2];
  words[0] = exit_data(index, 0);
  spi_write(blm_pkg::REG_THR_ADDR, 32'(exit_address(index)));
  enter_test_mode(with_reset);
  test_mode = 1'b0;
  #(RESET_MIN_NS);
  restart_clocks(1'b0);
  wait_cycles(EXIT_CLOCK_EDGES);
  stop_clocks();
  spi_write(blm_pkg::REG_THR_DATA, words[0]);
  exit_result(name, with_reset ? 11'd0 : exit_address(index), words, 1, "");
endtask

// a write shifted whole with clk stopped, after rst_n in test mode
task automatic exit_stopped_clock(input int index, input string name);
  logic [31:0] words [2];
  words[0] = exit_data(index, 0);
  enter_test_mode(1'b1);
  test_mode = 1'b0;
  #(RESET_MIN_NS);
  spi_write(blm_pkg::REG_THR_DATA, words[0]);
  exit_result(name, 11'd0, words, 1, "");
endtask

// spi_cs_n falls in the same time step as test_mode, with clk stopped until the frame has ended
task automatic exit_select_at_once(input int index, input string name);
  logic [31:0] words [2];
  logic [31:0] ignored;
  words[0] = exit_data(index, 0);
  spi_write(blm_pkg::REG_THR_ADDR, 32'(exit_address(index)));
  enter_test_mode(1'b0);
  test_mode = 1'b0;
  exit_frame(1'b1, blm_pkg::REG_THR_DATA, words[0], 0, ignored);
  exit_result(name, exit_address(index), words, 1, "");
endtask

// clk runs on through the exit; test_mode and spi_cs_n fall 1 ns apart in the low phase of one clk cycle,
// spi_cs_n first where select_first is set
task automatic exit_running_clock(input int index, input string name, input bit select_first);
  logic [31:0] words [2];
  logic [31:0] ignored;
  words[0] = exit_data(index, 0);
  spi_write(blm_pkg::REG_THR_ADDR, 32'(exit_address(index)));
  stop_clocks();
  test_mode = 1'b1;
  restart_clocks(1'b0);
  wait_cycles(EXIT_SPELL_CYCLES);
  @(negedge clk);
  #1.0;
  if (select_first) begin
    fork
      exit_frame(1'b1, blm_pkg::REG_THR_DATA, words[0], 0, ignored);
      begin
        #1.0;
        test_mode = 1'b0;
      end
    join
  end else begin
    test_mode = 1'b0;
    #1.0;
    exit_frame(1'b1, blm_pkg::REG_THR_DATA, words[0], 0, ignored);
  end
  exit_result(name, exit_address(index), words, 1, "");
endtask

// rst_n at its minimum length with clk stopped, just before test_mode falls or 100 ns after; the frame follows
// 100 ns after rst_n rises, with clk running
task automatic exit_reset(input int index, input string name, input bit after_exit);
  logic [31:0] words [2];
  words[0] = exit_data(index, 0);
  enter_test_mode(1'b0);
  if (after_exit) begin
    test_mode = 1'b0;
    #(RESET_MIN_NS);
  end
  rst_n = 1'b0;
  #(RESET_MIN_NS);
  rst_n = 1'b1;
  #(20.0);
  test_mode = 1'b0;
  restart_clocks(1'b0);
  #(RESET_MIN_NS - 20.0);
  spi_write(blm_pkg::REG_THR_DATA, words[0]);
  exit_result(name, 11'd0, words, 1, "");
endtask

// A THR_DATA read as the first frame after rst_n in test mode, starting as test_mode falls. clk restarts after
// the read request's edge, so that only that request can bring the answer.
task automatic exit_read(input int index, input string name);
  logic [31:0] words [2];
  logic [31:0] data;
  string problem;
  words[0] = exit_data(index, 0);
  spi_write(blm_pkg::REG_THR_ADDR, 32'h0);
  spi_write(blm_pkg::REG_THR_DATA, words[0]);
  enter_test_mode(1'b1);
  test_mode = 1'b0;
  exit_frame(1'b0, blm_pkg::REG_THR_DATA, 32'h0, 8, data);
  problem = "";
  if (data !== words[0])
    problem = $sformatf("the read returned %08h, expected %08h", data, words[0]);
  exit_result(name, 11'd0, words, 1, problem);
endtask

// a write shifted on clk in test mode with spi_cs_n low, then one as test_mode falls with clk stopped
task automatic exit_after_test_frame(input int index, input string name);
  logic [31:0] words [2];
  logic [31:0] ignored;
  words[0] = exit_data(index, 0);
  words[1] = exit_data(index, 1);
  spi_write(blm_pkg::REG_THR_ADDR, 32'(exit_address(index)));
  enter_test_mode(1'b0);
  shift_test_frame(blm_pkg::REG_THR_DATA, words[0]);
  wait_cycles(EXIT_CHECK_CYCLES);
  stop_clocks();
  test_mode = 1'b0;
  exit_frame(1'b1, blm_pkg::REG_THR_DATA, words[1], 0, ignored);
  exit_result(name, exit_address(index), words, 2, "");
endtask

// A write in test mode whose spi_cs_n is high for 100 ns after edge SPLIT_EDGE, with clk stopped. With
// scan_en low the counter restarts at 0, so the frame splits into two cut writes. With scan_en high it
// goes on, and the frame is written.
task automatic split_test_frame(input logic [31:0] data, input bit scan);
  logic [47:0] bits;
  bits = {1'b1, blm_pkg::REG_THR_DATA, 8'h00, data};
  spi_cs_n = 1'b0;
  #(SELECT_LEAD_NS);
  shift_test_bits(bits, 0, SPLIT_EDGE - 1, 1'b1);
  scan_en = scan;
  spi_cs_n = 1'b1;
  #(RESET_MIN_NS);
  spi_cs_n = 1'b0;
  #(20.0);
  scan_en = 1'b0;
  shift_test_bits(bits, SPLIT_EDGE, 47, 1'b0);
  spi_cs_n = 1'b1;
  wait_cycles(EXIT_CHECK_CYCLES);
  stop_clocks();
endtask

// scan_en changes only while clk is stopped, so that no scan flop of a netlist shifts and the RTL, which has
// no chains, gives the same result
task automatic exit_scan_enable(input int index, input string name);
  logic [31:0] words [2];
  words[0] = exit_data(index, 1);
  spi_write(blm_pkg::REG_THR_ADDR, 32'(exit_address(index)));
  enter_test_mode(1'b0);
  split_test_frame(exit_data(index, 0), 1'b0);
  split_test_frame(words[0], 1'b1);
  test_mode = 1'b0;
  #(RESET_MIN_NS);
  exit_result(name, exit_address(index), words, 1, "");
endtask

// rst_n with spi_cs_n low and clk stopped, in test mode or just before it, then clk in test mode with
// spi_cs_n still low: the frame in progress when rst_n rose is dropped, as in operation, and the write
// after the exit is shifted with clk stopped
task automatic exit_reset_selected(input int index, input string name, input bit in_test_mode);
  logic [31:0] words [2];
  words[0] = exit_data(index, 0);
  stop_clocks();
  test_mode = in_test_mode;
  spi_cs_n = 1'b0;
  rst_n = 1'b0;
  #(RESET_MIN_NS);
  rst_n = 1'b1;
  #(RESET_MIN_NS);
  test_mode = 1'b1;
  restart_clocks(1'b0);
  wait_cycles(EXIT_SPELL_CYCLES);
  stop_clocks();
  spi_cs_n = 1'b1;
  test_mode = 1'b0;
  #(RESET_MIN_NS);
  spi_write(blm_pkg::REG_THR_DATA, words[0]);
  exit_result(name, 11'd0, words, 1, "");
endtask

// rst_n in test mode with every clock stopped, then the first frame after the exit shifted with clk still
// stopped, with spi_cs_n high at the exit or falling with test_mode. The core leaves reset only when clk
// starts, after the frame has made its request.
localparam real TEST_CLOCK_NS = 50.0;
localparam int EXIT_RESET_TRIALS = 4;
localparam int EXIT_TEST_FRAMES = 2;
real exit_reset_low_ns [EXIT_RESET_TRIALS] = '{100.0, 200.0, 150.0, 100.0};
// from the rise of spi_cs_n at the end of the frame to the start of clk
real exit_reset_start_ns [EXIT_RESET_TRIALS] = '{100.0, 600.0, 1300.0, 2000.0};

task automatic exit_reset_stopped_clock(input int trial);
  logic [31:0] value;
  logic [31:0] data;
  logic [31:0] ignored;
  real functional_period;
  bit select_at_exit;
  string select;
  value = 32'h0000_40F0 | 32'(trial + 1);
  select_at_exit = trial % 2 == 1;
  select = select_at_exit ? "falling with test_mode" : "high at the exit";
  functional_period = period_ns;

  // a frame in operation, then frames in test mode at the test clock
  spi_write(blm_pkg::REG_IRQ_ENABLE, 32'h0000_0A0A);
  stop_clocks();
  test_mode = 1'b1;
  period_ns = TEST_CLOCK_NS;
  for (int frame = 0; frame < EXIT_TEST_FRAMES; frame++) begin
    shift_test_frame(blm_pkg::REG_IRQ_ENABLE, 32'h0000_0505 + 32'(frame));
    wait_cycles(EXIT_CLOCK_EDGES);
    stop_clocks();
  end

  // rst_n and the exit with every clock stopped
  rst_n = 1'b0;
  #(exit_reset_low_ns[trial]);
  rst_n = 1'b1;
  #(RESET_MIN_NS);
  period_ns = functional_period;
  test_mode = 1'b0;
  if (select_at_exit)
    exit_frame(1'b1, blm_pkg::REG_IRQ_ENABLE, value, 0, ignored);
  else begin
    #(RESET_MIN_NS);
    spi_write(blm_pkg::REG_IRQ_ENABLE, value);
  end

  // both frames end two half periods after spi_cs_n rises
  #(exit_reset_start_ns[trial] - 2.0 * SPI_HALF_NS);
  restart_clocks(1'b0);
  wait_cycles(EXIT_CHECK_CYCLES);
  spi_read(blm_pkg::REG_IRQ_ENABLE, data);
  exit_reset_written: assert (data === value)
    $display("test_mode_exit rst_n with clocks stopped, trial %0d: written", trial);
  else
    fail($sformatf("exit after rst_n, trial %0d: IRQ_ENABLE reads %08h, expected %08h (spi_cs_n %s, clk %.0f ns later)",
                   trial, data, value, select, exit_reset_start_ns[trial]));
endtask

task automatic run_test_mode_exit();
  stop_segment();
  stop_clocks();
  restart_clocks(1'b0);
  chip_reset(200.0);
  wait_cycles(blm_pkg::CLEAR_WORDS + 20);

  exit_restricted(1, "restricted, rst_n in test mode", 1'b1);
  exit_restricted(2, "restricted, no rst_n in test mode", 1'b0);
  exit_stopped_clock(3, "write with clk stopped after rst_n in test mode");
  exit_select_at_once(4, "spi_cs_n falling with test_mode, clk stopped");
  exit_running_clock(5, "spi_cs_n falling after test_mode in one clk cycle, clk running", 1'b0);
  exit_running_clock(6, "spi_cs_n falling before test_mode in one clk cycle, clk running", 1'b1);
  exit_reset(7, "rst_n just before test_mode falls", 1'b0);
  exit_reset(8, "rst_n after test_mode falls, before the first frame", 1'b1);
  exit_read(9, "read as the first frame, clk stopped until its request");
  exit_after_test_frame(10, "write in test mode, then a write as test_mode falls");
  exit_scan_enable(11, "scan_en high across spi_cs_n high in test mode");
  exit_reset_selected(12, "rst_n with spi_cs_n low in test mode", 1'b1);
  exit_reset_selected(13, "rst_n with spi_cs_n low before test mode", 1'b0);
  for (int trial = 0; trial < EXIT_RESET_TRIALS; trial++)
    exit_reset_stopped_clock(trial);
  spi_write(blm_pkg::REG_IRQ_ENABLE, 32'h0);
endtask
