module blm_long_window
  import blm_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,
  input  logic                     clear,

  input  logic                     pop,
  input  logic [7:0]               slot_low,
  input  logic                     charge_valid,
  input  logic [1:0]               charge_channel,
  input  logic [CHARGE_W-1:0]      charge,

  // delay line in words 0 to 255 of the channel memories
  output logic [2:0]               line_read,
  output logic [2:0]               line_write,
  output logic [2:0][7:0]          line_addr,
  input  logic [2:0][CHARGE_W-1:0] line_data,

  output logic [2:0][LONG_W-1:0]   long_sum
);

  logic [3:1] pop_delay;
  logic [7:0] slot_q;
  logic [7:0] write_addr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_delay <= '0;
    end else begin
      pop_delay <= {pop_delay[2:1], pop};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_q <= '0;
    end else if (pop) begin
      slot_q <= slot_low;
    end
  end

  // the write of channel k falls in cycles 4 + k, after the next pop has
  // replaced slot_q, so the address moves on with channel 0's last stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_addr_q <= '0;
    end else if (pop_delay[3]) begin
      write_addr_q <= slot_q;
    end
  end

  // channel k reads the oldest charge in cycle k after the pop, registers it
  // at the macro pins in cycle k + 1 and writes the newest in cycle k + 4
  logic [2:0] read;
  logic [2:0] capture;

  assign read = {pop_delay[2], pop_delay[1], pop};
  assign capture = pop_delay[3:1];

  for (genvar channel = 0; channel < 3; channel++) begin : g_channel
    logic                update;
    logic                gclk;
    logic                oldest_gclk;
    logic [CHARGE_W-1:0] oldest_q;
    logic [LONG_W-1:0]   sum_q;

    assign update = charge_valid & (charge_channel == 2'(channel));
    assign line_read[channel] = read[channel];
    assign line_write[channel] = update;

    if (channel == 0) begin : g_first
      assign line_addr[channel] = read[channel] ? slot_low : write_addr_q;
    end else begin : g_later
      assign line_addr[channel] = read[channel] ? slot_q : write_addr_q;
    end

    blm_clock_gate u_oldest_gate (
      .clk(clk),
      .enable(capture[channel]),
      .test_enable(test_enable),
      .gclk(oldest_gclk)
    );

    always_ff @(posedge oldest_gclk or negedge rst_n) begin
      if (!rst_n) begin
        oldest_q <= '0;
      end else begin
        oldest_q <= line_data[channel];
      end
    end

    blm_clock_gate u_gate (
      .clk(clk),
      .enable(update | clear),
      .test_enable(test_enable),
      .gclk(gclk)
    );

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        sum_q <= '0;
      end else if (clear) begin
        sum_q <= '0;
      end else begin
        sum_q <= sum_q + LONG_W'(charge) - LONG_W'(oldest_q);
      end
    end

    assign long_sum[channel] = sum_q;
  end

endmodule
