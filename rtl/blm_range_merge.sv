module blm_range_merge
  import blm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,
  input  logic                clear,

  input  logic                pop,
  input  logic                first,
  input  logic [WORD_W-1:0]   word,
  input  logic [2:0][15:0]    gain,
  input  logic [2:0][15:0]    offset,

  output logic                charge_valid,
  output logic [1:0]          charge_channel,
  output logic [CHARGE_W-1:0] charge
);

  localparam int RAW_W = 13;
  localparam int PRODUCT_W = 30;
  localparam int SCALED_W = 21;
  localparam int LIMIT = 2 ** CHARGE_W - 1;

  // slot word, held from the pop until the next pop
  logic [WORD_W-1:0] word_q;
  logic              first_q;
  logic [3:1]        pop_delay;
  logic              select_valid;
  logic              product_valid;
  logic              word_gclk;

  blm_clock_gate u_word_gate (
    .clk(clk),
    .enable(pop),
    .test_enable(test_enable),
    .gclk(word_gclk)
  );

  always_ff @(posedge word_gclk or negedge rst_n) begin
    if (!rst_n) begin
      word_q <= '0;
      first_q <= 1'b0;
    end else begin
      word_q <= word;
      first_q <= first;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_delay <= '0;
    end else begin
      pop_delay <= {pop_delay[2:1], pop};
    end
  end

  // the stage registers run only while a word is in flight
  logic busy;
  logic gclk;

  assign busy = (|pop_delay) | select_valid | product_valid;

  blm_clock_gate u_gate (
    .clk(clk),
    .enable(busy),
    .test_enable(test_enable),
    .gclk(gclk)
  );

  // stage 1: range selection, channel k in cycle k + 1
  logic [1:0]              select_channel;
  logic [1:0]              channel;
  logic [11:0]             field;
  logic [3:0]              count;
  logic [7:0]              residue;
  logic [7:0]              previous;
  logic                    fine;
  logic signed [RAW_W-1:0] raw;
  logic signed [RAW_W-1:0] raw_q;
  logic [15:0]             gain_q;
  logic [15:0]             select_offset_q;
  logic [2:0][7:0]         residue_q;

  assign channel = pop_delay[1] ? 2'd0 : pop_delay[2] ? 2'd1 : 2'd2;
  assign field = word_q[12 * channel +: 12];
  assign count = field[11:8];
  assign residue = field[7:0];
  assign previous = first_q ? 8'd0 : residue_q[channel];
  assign fine = count == 4'd0 && residue <= 8'd239;

  always_comb begin
    if (fine) begin
      raw = RAW_W'(residue);
    end else begin
      raw = RAW_W'({count, residue}) - RAW_W'(previous);
    end
  end

  // previous residues, one gate per channel
  for (genvar index = 0; index < 3; index++) begin : g_residue
    logic load;
    logic gclk;

    assign load = clear | ((|pop_delay) & channel == 2'(index));

    blm_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .test_enable(test_enable),
      .gclk(gclk)
    );

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        residue_q[index] <= '0;
      end else if (clear) begin
        residue_q[index] <= '0;
      end else begin
        residue_q[index] <= residue;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= |pop_delay;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      select_channel <= '0;
      raw_q <= '0;
      gain_q <= '0;
      select_offset_q <= '0;
    end else begin
      select_channel <= channel;
      raw_q <= raw;
      gain_q <= gain[channel];
      select_offset_q <= offset[channel];
    end
  end

  // stage 2: gain, 256 is 1.0, and the floor of the product / 256
  logic [1:0]                  product_channel;
  logic signed [PRODUCT_W-1:0] product;
  logic signed [SCALED_W-1:0]  scaled_q;
  logic [15:0]                 product_offset_q;

  assign product = raw_q * $signed({1'b0, gain_q});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= select_valid;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      product_channel <= '0;
      scaled_q <= '0;
      product_offset_q <= '0;
    end else begin
      product_channel <= select_channel;
      scaled_q <= SCALED_W'(product >>> 8);
      product_offset_q <= select_offset_q;
    end
  end

  // stage 3: offset, clamp to 20 bits
  logic signed [SCALED_W:0] shifted;
  logic [CHARGE_W-1:0]      clamped;

  assign shifted = (SCALED_W + 1)'(scaled_q) + (SCALED_W + 1)'($signed(product_offset_q));

  always_comb begin
    if (shifted[SCALED_W]) begin
      clamped = '0;
    end else if (|shifted[SCALED_W-1:CHARGE_W]) begin
      clamped = CHARGE_W'(LIMIT);
    end else begin
      clamped = shifted[CHARGE_W-1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      charge_valid <= 1'b0;
    end else begin
      charge_valid <= product_valid;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      charge_channel <= '0;
      charge <= '0;
    end else begin
      charge_channel <= product_channel;
      charge <= clamped;
    end
  end

endmodule
