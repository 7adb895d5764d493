// the bench's test_mode run with four ways back from test mode added, taken in place of tb/'s copy by an
// include path ahead of it
// test mode: rst_n acts directly and every clock runs from clk. A reset held with clk stopped must
// leave both FIFOs consistent, so that traffic after leaving test mode sees no link error
localparam int TEST_TRIALS = 3;
localparam int TEST_RUN_CYCLES = 40;
localparam int TEST_AFTER_CYCLES = 24;
localparam int TEST_DRAIN_CYCLES = 300;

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

// in test mode the SPI domain leaves reset with rst_n and counts edges of clk, so the first rising edge of clk
// after the release takes bit 0 of a frame. A domain that left reset a cycle late would take bit 1 as the
// write bit and make a read instead
task automatic shift_test_frame(input logic [6:0] address, input logic [31:0] data);
  logic [47:0] bits;
  bits = {1'b1, address, 8'h00, data};
  spi_mosi = bits[47];
  restart_clocks(1'b0);
  for (int bit_index = 1; bit_index < 48; bit_index++) begin
    @(negedge clk);
    spi_mosi = bits[47 - bit_index];
  end
  @(negedge clk);
  spi_mosi = 1'b0;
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

// ways back from test mode
localparam int EXIT_SPELL_CYCLES = 80;
localparam int EXIT_CLOCK_EDGES = 8;
localparam int EXIT_CHECK_CYCLES = 20;

typedef enum {
  EXIT_RESET,
  EXIT_PLAIN
} exit_spell_t;

// A spell of clk in test mode with spi_cs_n high runs the SPI bit counter through one whole frame of
// zeros, so the SPI domain makes one read request that the register file answers
task automatic exit_spell(input exit_spell_t spell);
  stop_clocks();
  test_mode = 1'b1;
  if (spell == EXIT_RESET) begin
    rst_n = 1'b0;
    #(RESET_MIN_NS);
    rst_n = 1'b1;
    #(RESET_MIN_NS);
  end
  restart_clocks(1'b0);
  wait_cycles(EXIT_SPELL_CYCLES);
  stop_clocks();
endtask

task automatic exit_result(input string name, input logic [6:0] address, input logic [31:0] expected);
  logic [31:0] value;
  wait_cycles(EXIT_CHECK_CYCLES);
  spi_read(address, value);
  if (value === expected) begin
    $display("test_mode_exit %s: written (0x%02h reads %08h)", name, address, value);
  end else begin
    $display("test_mode_exit %s: lost (0x%02h reads %08h, expected %08h)", name, address, value, expected);
    fail($sformatf("%s: register 0x%02h reads %08h, expected %08h", name, address, value, expected));
  end
endtask

// restricted: spi_cs_n high for 100 ns after test_mode falls, then some edges of clk before the frame
task automatic exit_restricted(input string name, input exit_spell_t spell, input logic [6:0] address,
                               input logic [31:0] data);
  exit_spell(spell);
  test_mode = 1'b0;
  #(RESET_MIN_NS);
  restart_clocks(1'b0);
  wait_cycles(EXIT_CLOCK_EDGES);
  stop_clocks();
  spi_write(address, data);
  restart_clocks(1'b1);
  exit_result(name, address, data);
endtask

// rst_n in the spell leaves the SPI reset hold set, so test_mode low clears the request toggle while the
// register file keeps the answered one. The write is shifted with clk stopped.
task automatic exit_stopped_clock(input string name, input logic [6:0] address, input logic [31:0] data);
  exit_spell(EXIT_RESET);
  test_mode = 1'b0;
  #(RESET_MIN_NS);
  spi_write(address, data);
  restart_clocks(1'b1);
  exit_result(name, address, data);
endtask

// The bit counter stops at 48 in the spell. spi_cs_n falls as test_mode falls, so nothing clears it and
// the frame is ignored. clk runs from the same instant.
task automatic exit_select_at_once(input string name, input logic [6:0] address, input logic [31:0] data);
  exit_spell(EXIT_PLAIN);
  test_mode = 1'b0;
  restart_clocks(1'b1);
  spi_write(address, data);
  exit_result(name, address, data);
endtask

task automatic run_test_mode_exit();
  exit_restricted("restricted, rst_n in test mode", EXIT_RESET, blm_pkg::REG_MASK + 7'd1, 32'h0000_0777);
  exit_restricted("restricted, no rst_n in test mode", EXIT_PLAIN, blm_pkg::REG_MASK + 7'd2, 32'h0000_0666);
  exit_stopped_clock("write with clk stopped after rst_n in test mode", blm_pkg::REG_MASK + 7'd3, 32'h0000_0555);
  exit_select_at_once("spi_cs_n falling with test_mode", blm_pkg::REG_MASK + 7'd4, 32'h0000_0444);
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
