`timescale 1ns / 1ps

module gate_cosim_fifo_tb;
  import blm_pkg::*;

  localparam realtime WR_HALF = 12.475;
  localparam realtime RD_HALF = 4.158;
  localparam realtime EDGE_MARGIN = 1.0;

  logic        wr_clk = 1'b0;
  logic        rd_clk = 1'b0;
  logic        wr_rst_n = 1'b0;
  logic        rd_rst_n = 1'b0;
  logic        count_rst_n = 1'b0;
  logic        wr_valid = 1'b0;
  logic [36:0] wr_data = '0;
  logic        rd_pop = 1'b0;
  logic        rd_count = 1'b1;

  always #WR_HALF wr_clk = ~wr_clk;
  always #RD_HALF rd_clk = ~rd_clk;

  // outputs of both releases
  typedef struct packed {
    logic        overflow_flag;
    logic        rd_empty;
    logic [36:0] rd_data;
    logic        overflow_seen;
    logic        overflow_event;
    logic [31:0] pop_count;
  } outputs_t;

  outputs_t now_out;
  outputs_t old_out;

  // test_enable stays low: only scan shift raises it, where the FIFO's function is not used
  blm_async_fifo u_new (
    .wr_clk(wr_clk),
    .wr_rst_n(wr_rst_n),
    .wr_valid(wr_valid),
    .wr_data(wr_data),
    .overflow_flag(now_out.overflow_flag),
    .rd_clk(rd_clk),
    .rd_rst_n(rd_rst_n),
    .count_rst_n(count_rst_n),
    .rd_pop(rd_pop),
    .rd_count(rd_count),
    .rd_empty(now_out.rd_empty),
    .rd_data(now_out.rd_data),
    .overflow_seen(now_out.overflow_seen),
    .overflow_event(now_out.overflow_event),
    .pop_count(now_out.pop_count),
    .test_enable(1'b0)
  );

  blm_async_fifo_r11 u_old (
    .wr_clk(wr_clk),
    .wr_rst_n(wr_rst_n),
    .wr_valid(wr_valid),
    .wr_data(wr_data),
    .overflow_flag(old_out.overflow_flag),
    .rd_clk(rd_clk),
    .rd_rst_n(rd_rst_n),
    .count_rst_n(count_rst_n),
    .rd_pop(rd_pop),
    .rd_count(rd_count),
    .rd_empty(old_out.rd_empty),
    .rd_data(old_out.rd_data),
    .overflow_seen(old_out.overflow_seen),
    .overflow_event(old_out.overflow_event),
    .pop_count(old_out.pop_count)
  );

  string scenario = "power-up";
  int    compares = 0;
  int    drops = 0;
  int    pops = 0;
  int    counted = 0;

  // comparison: after each falling edge of either clock. A rising edge of the other clock at
  // the same instant is skipped, because the gated clocks of 2.0 trail their clock by delta cycles
  realtime wr_rise = -1.0;
  realtime rd_rise = -1.0;

  always @(posedge wr_clk) wr_rise = $realtime;
  always @(posedge rd_clk) rd_rise = $realtime;

  task automatic compare();
    #0.3;
    if ($realtime == wr_rise || $realtime == rd_rise) begin
      return;
    end
    compares++;
    if (now_out !== old_out) begin
      $display("gate-cosim fifo: mismatch at %0t in %s", $realtime, scenario);
      $display("  2.0: flag %b empty %b data %h seen %b event %b count %0d", now_out.overflow_flag,
               now_out.rd_empty, now_out.rd_data, now_out.overflow_seen, now_out.overflow_event, now_out.pop_count);
      $display("  1.1: flag %b empty %b data %h seen %b event %b count %0d", old_out.overflow_flag,
               old_out.rd_empty, old_out.rd_data, old_out.overflow_seen, old_out.overflow_event, old_out.pop_count);
      $error("gate-cosim fifo: 2.0 differs from 1.1");
      $finish;
    end
  endtask

  always @(negedge wr_clk) compare();
  always @(negedge rd_clk) compare();

  always @(posedge wr_clk) if (wr_rst_n && wr_valid && u_old.full) drops++;
  always @(posedge rd_clk) if (rd_rst_n && rd_pop && !old_out.rd_empty) pops++;
  always @(posedge rd_clk) if (rd_rst_n && count_rst_n && rd_pop && rd_count && !old_out.rd_empty) counted++;

  // write side: one word per forwarded edge at the given rate, with a sequence number
  int write_percent = 0;
  int sequence_number = 0;

  always @(posedge wr_clk) begin
    #0.3;
    wr_valid = $urandom_range(99) < write_percent;
    if (wr_valid) begin
      sequence_number++;
      wr_data = {$urandom_range(31) == 0, 4'(sequence_number >> 28), 32'(sequence_number)};
    end
  end

  // read side: the slot timer's pop once a slot, or pops at a random rate
  int  pop_percent = 0;
  bit  slot_pops = 1'b0;
  int  single_pops = 0;
  int  phase = 0;

  always @(posedge rd_clk) begin
    #0.3;
    phase = (phase + 1) % 3;
    if (single_pops > 0) begin
      rd_pop = 1'b1;
      single_pops--;
    end else begin
      rd_pop = slot_pops ? phase == 0 : $urandom_range(99) < pop_percent;
    end
  end

  // Resets are asserted at any time and released at least EDGE_MARGIN from every rising edge of
  // both clocks. A release at an edge is a removal-time miss, which static timing covers; there
  // release 2.0 loads through its still open gate where 1.1 holds.
  function automatic realtime to_next_rise(realtime half);
    realtime position;
    position = $realtime - half * $floor($realtime / half);
    if ($rtoi($floor($realtime / half)) % 2 == 0) begin
      return half - position;
    end
    return 2 * half - position;
  endfunction

  function automatic bit clear_of_edges();
    realtime since_wr;
    realtime since_rd;
    since_wr = 2 * WR_HALF - to_next_rise(WR_HALF);
    since_rd = 2 * RD_HALF - to_next_rise(RD_HALF);
    return to_next_rise(WR_HALF) >= EDGE_MARGIN && to_next_rise(RD_HALF) >= EDGE_MARGIN &&
           since_wr >= EDGE_MARGIN && since_rd >= EDGE_MARGIN;
  endfunction

  task automatic wait_clear_of_edges(input int spread_ps);
    #(spread_ps * 1ps);
    while (!clear_of_edges()) begin
      #0.1;
    end
  endtask

  task automatic assert_resets(input bit write_side, input bit read_side, input bit count);
    #($urandom_range(24000) * 1ps);
    if (write_side) wr_rst_n = 1'b0;
    if (read_side) rd_rst_n = 1'b0;
    if (count) count_rst_n = 1'b0;
  endtask

  task automatic release_resets(input bit write_side, input bit read_side, input bit count);
    // released one by one, each at its own random instant
    if (read_side) begin
      wait_clear_of_edges($urandom_range(30000));
      rd_rst_n = 1'b1;
    end
    if (count) begin
      wait_clear_of_edges($urandom_range(20000));
      count_rst_n = 1'b1;
    end
    if (write_side) begin
      wait_clear_of_edges($urandom_range(60000));
      wr_rst_n = 1'b1;
    end
  endtask

  task automatic reset_pulse(input bit write_side, input bit read_side, input bit count, input int wr_cycles);
    assert_resets(write_side, read_side, count);
    repeat (wr_cycles) @(posedge wr_clk);
    release_resets(write_side, read_side, count);
  endtask

  task automatic report(input string name, input string text);
    $display("gate-cosim scenario %s: %s", name, text);
  endtask

  task automatic run_traffic(input int wr_cycles);
    repeat (wr_cycles) @(posedge wr_clk);
  endtask

  int seed = 1;
  int start_drops;
  int start_pops;
  int start_compares;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // power-up, then steady traffic at the slot rate
    repeat (6) @(posedge wr_clk);
    release_resets(1'b1, 1'b1, 1'b1);
    scenario = "traffic";
    start_compares = compares;
    write_percent = 100;
    slot_pops = 1'b1;
    run_traffic(600);
    report("traffic", $sformatf("%0d words popped, %0d samples match", pops, compares - start_compares));

    // overflow: reads stop, the FIFO fills and drops words, then reads resume
    scenario = "overflow";
    start_drops = drops;
    slot_pops = 1'b0;
    pop_percent = 0;
    run_traffic(60);
    slot_pops = 1'b1;
    run_traffic(200);
    report("overflow", $sformatf("%0d words dropped on a full FIFO, then drained", drops - start_drops));

    // a single pop on a full FIFO, then the next write
    scenario = "full pop";
    slot_pops = 1'b0;
    run_traffic(30);
    single_pops = 1;
    run_traffic(20);
    slot_pops = 1'b1;
    run_traffic(100);
    report("full-pop", "one pop on a full FIFO and the write after it match");

    // each reset alone and in groups, in mid-traffic
    scenario = "resets";
    start_compares = compares;
    reset_pulse(1'b1, 1'b0, 1'b0, 4);
    run_traffic(80);
    reset_pulse(1'b0, 1'b1, 1'b0, 4);
    run_traffic(80);
    reset_pulse(1'b0, 1'b0, 1'b1, 4);
    run_traffic(80);
    reset_pulse(1'b1, 1'b1, 1'b0, 4);
    run_traffic(80);
    reset_pulse(1'b1, 1'b1, 1'b1, 4);
    run_traffic(80);
    rd_count = 1'b0;
    reset_pulse(1'b1, 1'b1, 1'b0, 4);
    run_traffic(80);
    rd_count = 1'b1;
    report("resets", $sformatf("write, read, count, group and all resets alone in traffic, %0d samples match",
                               compares - start_compares));

    // a reset in every phase of a full FIFO and of an overflow
    scenario = "reset on overflow";
    for (int round = 0; round < 12; round++) begin
      slot_pops = 1'b0;
      pop_percent = 0;
      run_traffic(20 + round);
      reset_pulse(round % 3 != 1, round % 3 != 0, round % 4 == 0, 1 + round % 5);
      slot_pops = 1'b1;
      run_traffic(60);
    end
    report("reset-on-overflow", "12 resets of a full or overflowing FIFO match");

    // random rates, pop patterns, counting and resets
    scenario = "random";
    start_pops = pops;
    start_drops = drops;
    start_compares = compares;
    for (int round = 0; round < 3000; round++) begin
      write_percent = $urandom_range(4) == 0 ? $urandom_range(100) : 100;
      slot_pops = $urandom_range(2) == 0;
      pop_percent = $urandom_range(100);
      rd_count = $urandom_range(5) != 0;
      case ($urandom_range(9))
        0: reset_pulse(1'b1, 1'b0, 1'b0, 1 + $urandom_range(6));
        1: reset_pulse(1'b0, 1'b1, 1'b0, 1 + $urandom_range(6));
        2: reset_pulse(1'b1, 1'b1, $urandom_range(1), 1 + $urandom_range(6));
        3: reset_pulse(1'b0, 1'b0, 1'b1, 1 + $urandom_range(6));
        default: ;
      endcase
      run_traffic(10 + $urandom_range(60));
    end
    report("random", $sformatf("3000 rounds, %0d pops, %0d drops, %0d pops counted, %0d samples match",
                               pops - start_pops, drops - start_drops, counted, compares - start_compares));

    $display("GATE COSIM PASS");
    $finish;
  end

  initial begin
    #200ms;
    $error("gate-cosim fifo: watchdog");
    $finish;
  end

endmodule
