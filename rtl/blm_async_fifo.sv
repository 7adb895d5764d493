module blm_async_fifo
  import blm_pkg::*;
#(
  parameter int WIDTH = 37
) (
  // write side, forwarded clock
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  output logic             overflow_flag,

  // read side, core clock
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             count_rst_n,
  input  logic             rd_pop,
  input  logic             rd_count,
  output logic             rd_empty,
  output logic [WIDTH-1:0] rd_data,
  output logic             overflow_seen,
  output logic             overflow_event,
  output logic [31:0]      pop_count,

  // scan
  input  logic             test_enable
);

  localparam int ADDR_W = $clog2(FIFO_DEPTH);
  localparam int PTR_W = ADDR_W + 1;

  logic [FIFO_DEPTH-1:0][WIDTH-1:0] storage_q;

  logic [PTR_W-1:0] wr_bin_q;
  logic [PTR_W-1:0] wr_bin_next;
  logic [PTR_W-1:0] wr_gray_q;
  logic [PTR_W-1:0] rd_gray_wr_clk;
  logic             full;
  logic             write;
  logic             drop;
  logic             overflow_q;
  logic             overflow_ack_wr_clk;

  logic [PTR_W-1:0] rd_bin_q;
  logic [PTR_W-1:0] rd_bin_next;
  logic [PTR_W-1:0] rd_gray_q;
  logic [PTR_W-1:0] wr_gray_rd_clk;
  logic             pop;
  logic             overflow_seen_q;
  logic [31:0]      pop_count_q;

  // each clock gate is also open while the reset of its own registers is asserted
  logic             wr_gate_open;
  logic             rd_gate_open;
  logic             count_gate_open;

  assign wr_gate_open = test_enable | ~wr_rst_n;
  assign rd_gate_open = test_enable | ~rd_rst_n;
  assign count_gate_open = test_enable | ~count_rst_n;

  // write pointer and storage
  assign full = wr_gray_q == {~rd_gray_wr_clk[PTR_W-1:PTR_W-2], rd_gray_wr_clk[PTR_W-3:0]};
  assign write = wr_valid & ~full;
  assign drop = wr_valid & full;
  assign wr_bin_next = wr_bin_q + 1'b1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin_q <= '0;
      wr_gray_q <= '0;
    end else if (write) begin
      wr_bin_q <= wr_bin_next;
      wr_gray_q <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // one clock gate per word, opened only by the write of that word
  for (genvar index = 0; index < FIFO_DEPTH; index++) begin : g_word
    logic word_write;
    logic word_clk;

    assign word_write = write & wr_bin_q[ADDR_W-1:0] == ADDR_W'(index);

    blm_clock_gate u_gate (
      .clk(wr_clk),
      .enable(word_write),
      .test_enable(wr_gate_open),
      .gclk(word_clk)
    );

    always_ff @(posedge word_clk or negedge wr_rst_n) begin
      if (!wr_rst_n) begin
        storage_q[index] <= '0;
      end else begin
        storage_q[index] <= wr_data;
      end
    end
  end

  blm_sync #(
    .WIDTH(PTR_W)
  ) u_rd_gray_sync (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .d(rd_gray_q),
    .q(rd_gray_wr_clk)
  );

  // the overflow flag is held until the read side has seen it, and it clears
  // the permit of this group without a core clock edge
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      overflow_q <= 1'b0;
    end else begin
      overflow_q <= drop | (overflow_q & ~overflow_ack_wr_clk);
    end
  end

  blm_sync u_overflow_ack_sync (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .d(overflow_seen),
    .q(overflow_ack_wr_clk)
  );

  assign overflow_flag = overflow_q;

  // read pointer
  assign rd_empty = rd_gray_q == wr_gray_rd_clk;
  assign pop = rd_pop & ~rd_empty;
  assign rd_bin_next = rd_bin_q + 1'b1;
  assign rd_data = storage_q[rd_bin_q[ADDR_W-1:0]];

  logic             read_clk;

  blm_clock_gate u_read_gate (
    .clk(rd_clk),
    .enable(pop),
    .test_enable(rd_gate_open),
    .gclk(read_clk)
  );

  always_ff @(posedge read_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin_q <= '0;
      rd_gray_q <= '0;
    end else begin
      rd_bin_q <= rd_bin_next;
      rd_gray_q <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  blm_sync #(
    .WIDTH(PTR_W)
  ) u_wr_gray_sync (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .d(wr_gray_q),
    .q(wr_gray_rd_clk)
  );

  // overflow seen in the core clock domain, whose level is also the
  // acknowledge back to the write side
  blm_sync u_overflow_sync (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .d(overflow_q),
    .q(overflow_seen)
  );

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      overflow_seen_q <= 1'b0;
    end else begin
      overflow_seen_q <= overflow_seen;
    end
  end

  assign overflow_event = overflow_seen & ~overflow_seen_q;

  // popped words in run, kept over a group reset
  logic count_enable;
  logic count_clk;

  assign count_enable = pop & rd_count;

  blm_clock_gate u_count_gate (
    .clk(rd_clk),
    .enable(count_enable),
    .test_enable(count_gate_open),
    .gclk(count_clk)
  );

  always_ff @(posedge count_clk or negedge count_rst_n) begin
    if (!count_rst_n) begin
      pop_count_q <= '0;
    end else begin
      pop_count_q <= pop_count_q + 1'b1;
    end
  end

  assign pop_count = pop_count_q;

endmodule
