module blm_mbist_stage #(
  parameter int WIDTH = 32,
  parameter int COUNT = 3,
  parameter int ADDRESS_W = 9
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_enable,

  // command from blm_mbist
  input  logic                         enable,
  input  logic                         write,
  input  logic                         read,
  input  logic [8:0]                   address,
  input  logic                         value,

  // macro pins
  output logic                         bist_en,
  output logic                         bist_write,
  output logic                         bist_read,
  output logic [ADDRESS_W-1:0]         bist_addr,
  output logic [WIDTH-1:0]             bist_din,
  output logic [WIDTH-1:0]             bist_bm,
  input  logic [COUNT-1:0][WIDTH-1:0]  dout,

  output logic [COUNT-1:0]             fail
);

  logic              in_range;
  logic              value_q;
  logic              check;
  logic              check_expect;
  logic              compare;
  logic              compare_expect;
  logic              capture_clk;
  logic [COUNT-1:0][WIDTH-1:0] data;

  assign in_range = 32'(address) < 2 ** ADDRESS_W;

  // register stage at the macros
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      value_q <= 1'b0;
    end else begin
      bist_en <= enable;
      bist_write <= write && in_range;
      bist_read <= read && in_range;
      value_q <= value;
    end
  end

  // address, clocked only while commands are enabled
  logic address_clk;

  blm_clock_gate u_address_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(test_enable),
    .gclk(address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_addr <= '0;
    end else begin
      bist_addr <= address[ADDRESS_W-1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (enable || bist_addr == address[ADDRESS_W-1:0]);
    end
  end

  assign bist_din = {WIDTH{value_q}};
  assign bist_bm = '1;

  // read data
  // the macro output is registered at its pins before the compare, since its access time leaves no
  // room for the compare in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check <= 1'b0;
      check_expect <= 1'b0;
      compare <= 1'b0;
      compare_expect <= 1'b0;
    end else begin
      check <= bist_read;
      check_expect <= value_q;
      compare <= check;
      compare_expect <= check_expect;
    end
  end

  blm_clock_gate u_capture_gate (
    .clk(clk),
    .enable(check),
    .test_enable(test_enable),
    .gclk(capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      data <= '0;
    end else begin
      data <= dout;
    end
  end

  // fail per macro, cleared when bist enable rises
  for (genvar m = 0; m < COUNT; m++) begin : g_macro
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fail[m] <= 1'b0;
      end else if (enable && !bist_en) begin
        fail[m] <= 1'b0;
      end else if (compare && data[m] != {WIDTH{compare_expect}}) begin
        fail[m] <= 1'b1;
      end
    end
  end

endmodule
