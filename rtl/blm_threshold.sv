module blm_threshold
  import blm_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_enable,

  input  logic [3:0]                    energy,
  input  logic                          energy_load,

  // register file access, address and data held until thr_done
  input  logic                          thr_req,
  input  logic                          thr_write,
  input  logic [9:0]                    thr_addr,
  input  logic [31:0]                   thr_wdata,
  output logic                          thr_done,
  output logic [31:0]                   thr_rdata,

  output logic                          thr_men,
  output logic                          thr_wen,
  output logic                          thr_ren,
  output logic [8:0]                    thr_mem_addr,
  output logic [63:0]                   thr_din,
  output logic [63:0]                   thr_bm,
  input  logic [63:0]                   thr_dout,

  output logic [2:0][WINDOWS-1:0][31:0] threshold,
  output logic                          reload_active,
  output logic                          reload_finished,
  output logic                          threshold_changed
);

  localparam int PAIRS = WINDOWS / 2;

  // reload: 18 words in 18 cycles, restarted by every energy write
  logic       reload_q;
  logic [3:0] cache_energy;
  logic [1:0] reload_channel;
  logic [2:0] reload_pair;
  logic       reload_last;

  logic       reload_enable;
  logic       reload_gclk;

  assign reload_last = reload_channel == 2'd2 && reload_pair == 3'(PAIRS - 1);
  assign reload_enable = energy_load | reload_q;

  blm_clock_gate u_reload_gate (
    .clk(clk),
    .enable(reload_enable),
    .test_enable(test_enable),
    .gclk(reload_gclk)
  );

  always_ff @(posedge reload_gclk or negedge rst_n) begin
    if (!rst_n) begin
      reload_q <= 1'b0;
      cache_energy <= '0;
      reload_channel <= '0;
      reload_pair <= '0;
    end else if (energy_load) begin
      reload_q <= 1'b1;
      cache_energy <= energy;
      reload_channel <= '0;
      reload_pair <= '0;
    end else begin
      if (reload_last) begin
        reload_q <= 1'b0;
      end
      if (reload_pair == 3'(PAIRS - 1)) begin
        reload_pair <= '0;
        reload_channel <= reload_channel + 2'd1;
      end else begin
        reload_pair <= reload_pair + 3'd1;
      end
    end
  end

  // register file access waits until no reload word is in flight
  logic       access_pending;
  logic       access_issue;
  logic       fill_valid;
  logic       load_valid;
  logic [1:0] thr_channel;
  logic [2:0] thr_pair;
  logic       thr_half;
  logic       cache_write;

  assign thr_channel = thr_addr[5:4];
  assign thr_pair = thr_addr[3:1];
  assign thr_half = thr_addr[0];
  assign reload_active = reload_q | fill_valid | load_valid;
  assign access_issue = access_pending & ~reload_active;
  assign cache_write = access_issue & thr_write & thr_addr[9:6] == cache_energy & thr_channel != 2'd3 & thr_pair < 3'(PAIRS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
    end else if (thr_req) begin
      access_pending <= 1'b1;
    end else if (access_issue) begin
      access_pending <= 1'b0;
    end
  end

  // memory port
  always_comb begin
    thr_men = 1'b0;
    thr_wen = 1'b0;
    thr_ren = 1'b0;
    thr_mem_addr = {cache_energy, reload_channel, reload_pair};
    thr_din = {thr_wdata, thr_wdata};
    thr_bm = thr_half ? {{32{1'b1}}, {32{1'b0}}} : {{32{1'b0}}, {32{1'b1}}};
    if (reload_q) begin
      thr_men = 1'b1;
      thr_ren = 1'b1;
    end else if (access_issue) begin
      thr_men = 1'b1;
      thr_wen = thr_write;
      thr_ren = ~thr_write;
      thr_mem_addr = thr_addr[9:1];
    end
  end

  // read data is registered at the macro pins one cycle after the read
  logic [1:0]  fill_channel;
  logic [2:0]  fill_pair;
  logic        fill_last;
  logic [1:0]  load_channel;
  logic [2:0]  load_pair;
  logic        load_last;
  logic        read_valid;
  logic        data_valid;
  logic        write_done;
  logic [63:0] data_q;
  logic        word_enable;
  logic        word_gclk;
  logic        data_load;
  logic        data_gclk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
      load_valid <= 1'b0;
      read_valid <= 1'b0;
      data_valid <= 1'b0;
      write_done <= 1'b0;
    end else begin
      fill_valid <= reload_q & ~energy_load;
      load_valid <= fill_valid;
      read_valid <= access_issue & ~thr_write;
      data_valid <= read_valid;
      write_done <= access_issue & thr_write;
    end
  end

  // the word position trails the reload counters by one and two cycles, so it
  // can only move while the reload or its last two words are in flight
  assign word_enable = reload_q | fill_valid | load_valid;

  blm_clock_gate u_word_gate (
    .clk(clk),
    .enable(word_enable),
    .test_enable(test_enable),
    .gclk(word_gclk)
  );

  always_ff @(posedge word_gclk or negedge rst_n) begin
    if (!rst_n) begin
      fill_channel <= '0;
      fill_pair <= '0;
      fill_last <= 1'b0;
      load_channel <= '0;
      load_pair <= '0;
      load_last <= 1'b0;
    end else begin
      fill_channel <= reload_channel;
      fill_pair <= reload_pair;
      fill_last <= reload_last;
      load_channel <= fill_channel;
      load_pair <= fill_pair;
      load_last <= fill_last & ~reload_q;
    end
  end

  assign data_load = fill_valid | read_valid;

  blm_clock_gate u_data_gate (
    .clk(clk),
    .enable(data_load),
    .test_enable(test_enable),
    .gclk(data_gclk)
  );

  always_ff @(posedge data_gclk or negedge rst_n) begin
    if (!rst_n) begin
      data_q <= '0;
    end else begin
      data_q <= thr_dout;
    end
  end

  assign thr_done = data_valid | write_done;
  assign thr_rdata = thr_half ? data_q[63:32] : data_q[31:0];

  // cache, one clock gate per threshold
  logic [31:0] even_data;
  logic [31:0] odd_data;

  assign even_data = load_valid ? data_q[31:0] : thr_wdata;
  assign odd_data = load_valid ? data_q[63:32] : thr_wdata;

  for (genvar channel = 0; channel < 3; channel++) begin : g_channel
    for (genvar window = 0; window < WINDOWS; window++) begin : g_window
      logic        enable;
      logic        gclk;
      logic [31:0] value_q;

      assign enable = (load_valid & load_channel == 2'(channel) & load_pair == 3'(window / 2)) | (cache_write & thr_channel == 2'(channel) & {thr_pair, thr_half} == 4'(window));

      blm_clock_gate u_gate (
        .clk(clk),
        .enable(enable),
        .test_enable(test_enable),
        .gclk(gclk)
      );

      always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
          value_q <= '0;
        end else begin
          value_q <= window % 2 == 0 ? even_data : odd_data;
        end
      end

      assign threshold[channel][window] = value_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reload_finished <= 1'b0;
      threshold_changed <= 1'b0;
    end else begin
      reload_finished <= load_valid & load_last;
      threshold_changed <= (load_valid & load_last) | cache_write;
    end
  end

  // gate checks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (word_enable || {fill_channel, fill_pair, fill_last, load_channel, load_pair, load_last} == {reload_channel, reload_pair, reload_last, fill_channel, fill_pair, fill_last & ~reload_q});
    end
  end

endmodule
