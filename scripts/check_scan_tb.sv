`timescale 1ns/10ps

module check_scan_tb;

  localparam int LENGTH [2] = '{`CHAIN0_LENGTH, `CHAIN1_LENGTH};
  localparam bit INVERTED [2] = '{`CHAIN0_INVERTED, `CHAIN1_INVERTED};
  localparam int CYCLES = `SHIFT_CYCLES;
  localparam int WINDOW = `SHIFT_MARGIN;
  localparam real HALF_PERIOD = 25.0;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [1:0]  scan_in = 2'b00;
  wire  [1:0]  scan_out;
  wire         spi_miso;
  wire         permit_a;
  wire         permit_b;
  wire         irq;

  logic [31:0] lfsr [2] = '{32'h1d87_2b41, 32'h6b8b_4567};
  logic        applied [2][CYCLES];
  logic        observed [2][CYCLES];

  // scan shift at 20 MHz with the other clocks low, as the test mode replaces them by clk
  outwash_blm dut (
    .clk(clk),
    .rst_n(rst_n),
    .fe_a_clk(1'b0),
    .fe_a_data(18'd0),
    .fe_a_frame(1'b0),
    .fe_b_clk(1'b0),
    .fe_b_data(18'd0),
    .fe_b_frame(1'b0),
    .spi_sclk(1'b0),
    .spi_cs_n(1'b1),
    .spi_mosi(1'b0),
    .spi_miso(spi_miso),
    .permit_a(permit_a),
    .permit_b(permit_b),
    .irq(irq),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  function automatic int count_wrong(int chain, int lag, output int unknown);
    int wrong = 0;
    unknown = 0;
    for (int cycle = CYCLES - WINDOW; cycle < CYCLES; cycle++) begin
      if ($isunknown(observed[chain][cycle])) begin
        unknown++;
      end else if (cycle < lag || observed[chain][cycle] !== (applied[chain][cycle - lag] ^ INVERTED[chain])) begin
        wrong++;
      end
    end
    return wrong;
  endfunction

  initial begin
    // each cycle reads scan_out and sets scan_in while clk is low, so that a bit applied in cycle j
    // is seen in cycle j + length. Both happen 1 ns after the falling edge, since a chain that starts on
    // a falling-edge flop samples scan_in at that edge.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #1;
      for (int chain = 0; chain < 2; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        applied[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
      #(HALF_PERIOD - 1) clk = 1'b1;
      #(HALF_PERIOD) clk = 1'b0;
    end

    for (int chain = 0; chain < 2; chain++) begin
      automatic int wrong;
      automatic int unknown;
      automatic int best = -1;
      automatic int best_unknown;
      wrong = count_wrong(chain, LENGTH[chain], unknown);
      for (int lag = LENGTH[chain] - 16; lag <= LENGTH[chain] + 16 && best < 0; lag++) begin
        if (lag > 0 && count_wrong(chain, lag, best_unknown) == 0 && best_unknown == 0) begin
          best = lag;
        end
      end
      $display("chain %0d shift: %0d compared, %0d wrong, %0d unknown, lag %s", chain, WINDOW, wrong, unknown,
               best < 0 ? "none" : $sformatf("%0d", best));
    end
    $finish;
  end

endmodule
