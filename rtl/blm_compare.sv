module blm_compare
  import blm_pkg::*;
#(
  parameter int STAGED_W = LONG_W + 1
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_enable,
  input  logic                                clear,

  // window values, updated in stage 4
  input  logic                                charge_valid,
  input  logic [1:0]                          charge_channel,
  input  logic [2:0][CHARGE_W-1:0]            one_slot,
  input  logic [2:0][SHORT_W-1:0]             short_sum,
  input  logic [2:0][LONG_W-1:0]              long_sum,

  input  logic [2:0][WINDOWS-1:0][31:0]       threshold,
  input  logic [2:0][11:0]                    mask,

  // cascaded levels: staged 256-slot sums and held state
  input  logic [LEVELS-1:0]                   level_end,
  input  logic [2:0][LEVELS-1:0][STAGED_W-1:0] level_bound,
  input  logic                                flag_write,
  input  logic [1:0]                          flag_channel,
  input  logic [3:0]                          flag_level,
  input  logic                                flag_value,

  output logic                                hit_valid,
  output logic [1:0]                          hit_channel,
  output logic [WINDOWS-1:0]                  hit
);

  logic       compare_valid;
  logic [1:0] channel;

  // a word still in the pipeline when a clear pass starts would be compared
  // with cleared windows and held states, so it is dropped
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      channel <= '0;
    end else begin
      compare_valid <= charge_valid & ~clear;
      channel <= charge_channel;
    end
  end

  // stage 5
  logic [LEVELS-1:0][STAGED_W-1:0]    bound;
  logic [LEVELS-1:0]                  reached;
  logic [2:0][LEVELS-1:0]             flag_q;
  logic [WINDOWS-1:0]                 over;
  logic                               level_any;
  logic [1:0]                         level_channel;
  logic [LONG_W-1:0]                  level_sum;

  // a level's comparison is used only while its block end is in stage 5, so
  // between block ends its operands are held still
  assign level_any = |level_end;
  assign level_channel = channel & {2{level_any}};
  assign level_sum = long_sum[channel] & {LONG_W{level_any}};
  assign bound = level_bound[level_channel];

  always_comb begin
    over[0] = 32'(one_slot[channel]) >= threshold[channel][0];
    over[1] = 32'(short_sum[channel]) >= threshold[channel][1];
    over[2] = 32'(long_sum[channel]) >= threshold[channel][2];
    for (int level = 0; level < LEVELS; level++) begin
      reached[level] = STAGED_W'(level_sum) >= bound[level];
      over[level + 3] = level_end[level] ? reached[level] : flag_q[channel][level];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_valid <= 1'b0;
      hit_channel <= '0;
      hit <= '0;
    end else begin
      hit_valid <= compare_valid;
      hit_channel <= channel;
      hit <= compare_valid ? over & ~mask[channel] : '0;
    end
  end

  // held over-threshold state of the cascaded windows, set at every block end
  // of the level and by the re-comparison after a threshold change; it starts
  // over threshold until the first re-comparison after a clear pass
  logic flag_load;
  logic flag_gclk;

  assign flag_load = clear | flag_write | (compare_valid & level_any);

  blm_clock_gate u_flag_gate (
    .clk(clk),
    .enable(flag_load),
    .test_enable(test_enable),
    .gclk(flag_gclk)
  );

  always_ff @(posedge flag_gclk or negedge rst_n) begin
    if (!rst_n) begin
      flag_q <= '1;
    end else if (clear) begin
      flag_q <= '1;
    end else begin
      if (flag_write) begin
        flag_q[flag_channel][flag_level] <= flag_value;
      end
      for (int level = 0; level < LEVELS; level++) begin
        if (compare_valid && level_end[level]) begin
          flag_q[channel][level] <= reached[level];
        end
      end
    end
  end

endmodule
