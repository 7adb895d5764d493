module blm_lane
  import blm_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  // cadence from blm_slot_timer
  input  logic [1:0]           phase,
  input  logic                 run,
  input  logic                 pop,
  input  logic [WORD_W-1:0]    word,
  input  logic                 first,
  input  logic [SLOT_W-1:0]    slot,
  input  logic                 clear,
  input  logic [8:0]           clear_addr,

  // configuration
  input  logic [2:0][15:0]     gain,
  input  logic [2:0][15:0]     offset,
  input  logic [2:0][11:0]     mask,
  input  logic [3:0]           energy,
  input  logic                 energy_load,

  // threshold access
  input  logic                 thr_req,
  input  logic                 thr_write,
  input  logic [9:0]           thr_addr,
  input  logic [31:0]          thr_wdata,
  output logic                 thr_done,
  output logic [31:0]          thr_rdata,

  // diagnostic reads
  input  logic                 mem_req,
  input  logic [1:0]           mem_sel,
  input  logic [8:0]           mem_addr,
  output logic                 mem_done,
  output logic [31:0]          mem_rdata,
  input  logic                 win_req,
  input  logic [1:0]           win_channel,
  input  logic [3:0]           win_sel,
  output logic                 win_done,
  output logic [31:0]          win_rdata,

  // comparison results
  output logic                 hit_valid,
  output logic [1:0]           hit_channel,
  output logic [11:0]          hit,
  output logic                 reload_busy,
  output logic                 ready,

  // memories
  output logic [2:0]           hist_men,
  output logic [2:0]           hist_wen,
  output logic [2:0]           hist_ren,
  output logic [2:0][8:0]      hist_addr,
  output logic [2:0][31:0]     hist_din,
  input  logic [2:0][31:0]     hist_dout,
  output logic                 thr_men,
  output logic                 thr_wen,
  output logic                 thr_ren,
  output logic [8:0]           thr_mem_addr,
  output logic [63:0]          thr_din,
  output logic [63:0]          thr_bm,
  input  logic [63:0]          thr_dout,
  output logic                 casc_a_men,
  output logic                 casc_a_wen,
  output logic [7:0]           casc_a_addr,
  output logic [31:0]          casc_a_din,
  output logic                 casc_b_men,
  output logic                 casc_b_ren,
  output logic [7:0]           casc_b_addr,
  input  logic [31:0]          casc_b_dout
);

  localparam int STAGED_W = LONG_W + 1;

  // range merge, cycles 1 to 3
  logic                      charge_valid;
  logic [1:0]                charge_channel;
  logic [CHARGE_W-1:0]       charge;

  blm_range_merge u_range_merge (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .clear(clear),
    .pop(pop),
    .first(first),
    .word(word),
    .gain(gain),
    .offset(offset),
    .charge_valid(charge_valid),
    .charge_channel(charge_channel),
    .charge(charge)
  );

  // windows, cycle 4
  logic [2:0][CHARGE_W-1:0]  one_slot;
  logic [2:0][SHORT_W-1:0]   short_sum;
  logic [2:0][LONG_W-1:0]    long_sum;
  logic [2:0]                line_read;
  logic [2:0]                line_write;
  logic [2:0][7:0]           line_addr;
  logic [2:0][CHARGE_W-1:0]  line_data;

  blm_short_window u_short_window (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .clear(clear),
    .charge_valid(charge_valid),
    .charge_channel(charge_channel),
    .charge(charge),
    .one_slot(one_slot),
    .short_sum(short_sum)
  );

  for (genvar channel = 0; channel < 3; channel++) begin : g_line_data
    assign line_data[channel] = hist_dout[channel][CHARGE_W-1:0];
  end

  blm_long_window u_long_window (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .clear(clear),
    .pop(pop),
    .slot_low(slot[7:0]),
    .charge_valid(charge_valid),
    .charge_channel(charge_channel),
    .charge(charge),
    .line_read(line_read),
    .line_write(line_write),
    .line_addr(line_addr),
    .line_data(line_data),
    .long_sum(long_sum)
  );

  // thresholds
  logic [2:0][WINDOWS-1:0][31:0] threshold;
  logic                          reload_active;
  logic                          reload_finished;
  logic                          threshold_changed;
  logic                          recompare_busy;

  blm_threshold u_threshold (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .energy(energy),
    .energy_load(energy_load),
    .thr_req(thr_req),
    .thr_write(thr_write),
    .thr_addr(thr_addr),
    .thr_wdata(thr_wdata),
    .thr_done(thr_done),
    .thr_rdata(thr_rdata),
    .thr_men(thr_men),
    .thr_wen(thr_wen),
    .thr_ren(thr_ren),
    .thr_mem_addr(thr_mem_addr),
    .thr_din(thr_din),
    .thr_bm(thr_bm),
    .thr_dout(thr_dout),
    .threshold(threshold),
    .reload_active(reload_active),
    .reload_finished(reload_finished),
    .threshold_changed(threshold_changed)
  );

  assign reload_busy = reload_active | recompare_busy;

  // cascade engine
  logic [LEVELS-1:0]                    level_end;
  logic [2:0][LEVELS-1:0][STAGED_W-1:0] level_bound;
  logic                                 flag_write;
  logic [1:0]                           flag_channel;
  logic [3:0]                           flag_level;
  logic                                 flag_value;
  logic [2:0]                           engine_access;
  logic                                 engine_write;
  logic [8:0]                           engine_addr;
  logic [31:0]                          engine_din;
  logic                                 engine_casc_write;
  logic [7:0]                           engine_casc_write_addr;
  logic [31:0]                          engine_casc_write_data;
  logic                                 engine_casc_read;
  logic [7:0]                           engine_casc_read_addr;
  logic [2:0][31:0]                     spare_q;
  logic [31:0]                          casc_q;
  logic                                 access_pending;

  blm_cascade #(
    .STAGED_W(STAGED_W)
  ) u_cascade (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .clear(clear),
    .phase(phase),
    .pop(pop),
    .slot(slot),
    .long_sum(long_sum),
    .threshold(threshold),
    .threshold_changed(threshold_changed),
    .reload_finished(reload_finished),
    .recompare_busy(recompare_busy),
    .ready(ready),
    .hold(access_pending),
    .level_end(level_end),
    .level_bound(level_bound),
    .flag_write(flag_write),
    .flag_channel(flag_channel),
    .flag_level(flag_level),
    .flag_value(flag_value),
    .hist_access(engine_access),
    .hist_write(engine_write),
    .hist_addr(engine_addr),
    .hist_din(engine_din),
    .hist_data(spare_q),
    .casc_write(engine_casc_write),
    .casc_write_addr(engine_casc_write_addr),
    .casc_write_data(engine_casc_write_data),
    .casc_read(engine_casc_read),
    .casc_read_addr(engine_casc_read_addr),
    .casc_data(casc_q)
  );

  // comparison, cycle 5
  blm_compare #(
    .STAGED_W(STAGED_W)
  ) u_compare (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .clear(clear),
    .charge_valid(charge_valid),
    .charge_channel(charge_channel),
    .one_slot(one_slot),
    .short_sum(short_sum),
    .long_sum(long_sum),
    .threshold(threshold),
    .mask(mask),
    .level_end(level_end),
    .level_bound(level_bound),
    .flag_write(flag_write),
    .flag_channel(flag_channel),
    .flag_level(flag_level),
    .flag_value(flag_value),
    .hit_valid(hit_valid),
    .hit_channel(hit_channel),
    .hit(hit)
  );

  // diagnostic reads: a register window answers at once, a memory word waits
  // for a spare slot, which the cascade engine then skips
  logic        request;
  logic        request_now;
  logic [31:0] request_value;
  logic [31:0] window_value;
  logic        access_window;
  logic        access_casc;
  logic [7:0]  access_casc_addr;
  logic        access_own;
  logic        access_own_q;
  logic [1:0]  spare_channel;
  logic        access_conflict;
  logic [2:0]  access_hist;
  logic        access_issue;
  logic        answer_1;
  logic        answer_2;
  logic        answer_casc;
  logic [1:0]  answer_channel;

  assign request = mem_req | win_req;

  always_comb begin
    case (win_sel)
      4'd0: window_value = 32'(one_slot[win_channel]);
      4'd1: window_value = 32'(short_sum[win_channel]);
      default: window_value = 32'(long_sum[win_channel]);
    endcase
  end

  // answered at once: register windows, words outside the memories, and
  // every request during a clear pass
  always_comb begin
    request_now = 1'b0;
    request_value = '0;
    if (clear) begin
      request_now = 1'b1;
    end else if (win_req) begin
      if (win_channel == 2'd3 || win_sel >= 4'(WINDOWS)) begin
        request_now = 1'b1;
      end else if (win_sel <= 4'd2) begin
        request_now = 1'b1;
        request_value = window_value;
      end
    end else if (mem_sel == 2'd3 && mem_addr[8]) begin
      request_now = 1'b1;
    end
  end

  assign access_casc = access_window | mem_sel == 2'd3;
  assign access_casc_addr = access_window ? {1'b0, win_channel, 1'b0, win_sel - 4'd3} : mem_addr[7:0];
  assign spare_channel = phase == 2'd2 ? 2'd0 : phase == 2'd0 ? 2'd1 : 2'd2;
  assign access_own = phase == 2'd2 ? access_pending & ~clear : access_own_q;

  // on u_casc, a read that meets a write of the same word waits one cycle
  assign access_conflict = engine_casc_write & engine_casc_write_addr == access_casc_addr;
  assign access_issue = access_own & access_pending & (access_casc ? ~access_conflict : spare_channel == mem_sel);
  assign access_hist = access_issue & ~access_casc ? 3'(1) << mem_sel : 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
      access_window <= 1'b0;
      access_own_q <= 1'b0;
    end else begin
      access_own_q <= access_own & ~access_issue;
      if (request) begin
        access_window <= win_req;
      end
      if (request && !request_now) begin
        access_pending <= 1'b1;
      end else if (access_issue || clear) begin
        access_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_1 <= 1'b0;
      answer_2 <= 1'b0;
      answer_casc <= 1'b0;
      answer_channel <= '0;
    end else begin
      answer_1 <= access_issue;
      answer_2 <= answer_1;
      if (access_issue) begin
        answer_casc <= access_casc;
        answer_channel <= mem_sel;
      end
    end
  end

  // answers
  logic [31:0] answer_value;

  assign answer_value = answer_casc ? casc_q : spare_q[answer_channel];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_done <= 1'b0;
      win_done <= 1'b0;
    end else begin
      mem_done <= (mem_req & request_now) | (answer_2 & ~access_window) | (clear & access_pending & ~access_window);
      win_done <= (win_req & request_now) | (answer_2 & access_window) | (clear & access_pending & access_window);
    end
  end

  logic [31:0] rdata_q;
  logic        rdata_load;
  logic        rdata_clk;

  assign rdata_load = (request & request_now) | answer_2 | (clear & access_pending);

  blm_clock_gate u_rdata_gate (
    .clk(clk),
    .enable(rdata_load),
    .test_enable(test_enable),
    .gclk(rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata_q <= '0;
    end else if (request && request_now) begin
      rdata_q <= request_value;
    end else if (answer_2) begin
      rdata_q <= answer_value;
    end else begin
      rdata_q <= '0;
    end
  end

  assign mem_rdata = rdata_q;
  assign win_rdata = rdata_q;

  // channel memories: for channel k the delay line reads in phase k and writes
  // in phase k + 1, and the spare phase k + 2 serves the cascade engine or a
  // read. the clear pass takes every port
  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      hist_men[channel] = 1'b0;
      hist_wen[channel] = 1'b0;
      hist_ren[channel] = 1'b0;
      hist_addr[channel] = mem_addr;
      hist_din[channel] = engine_din;
      if (clear) begin
        hist_men[channel] = 1'b1;
        hist_wen[channel] = 1'b1;
        hist_addr[channel] = clear_addr;
        hist_din[channel] = '0;
      end else if (line_read[channel]) begin
        hist_men[channel] = 1'b1;
        hist_ren[channel] = 1'b1;
        hist_addr[channel] = {1'b0, line_addr[channel]};
      end else if (line_write[channel]) begin
        hist_men[channel] = 1'b1;
        hist_wen[channel] = 1'b1;
        hist_addr[channel] = {1'b0, line_addr[channel]};
        hist_din[channel] = 32'(charge);
      end else if (engine_access[channel]) begin
        hist_men[channel] = 1'b1;
        hist_wen[channel] = engine_write;
        hist_ren[channel] = ~engine_write;
        hist_addr[channel] = engine_addr;
      end else if (access_hist[channel]) begin
        hist_men[channel] = 1'b1;
        hist_ren[channel] = 1'b1;
      end
    end
  end

  // read data registered at the macro pins
  logic [2:0] spare_read;
  logic       casc_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_read <= '0;
      casc_read <= 1'b0;
    end else begin
      spare_read <= (engine_access & {3{~engine_write}}) | access_hist;
      casc_read <= casc_b_men;
    end
  end

  for (genvar channel = 0; channel < 3; channel++) begin : g_spare
    logic spare_clk;

    blm_clock_gate u_gate (
      .clk(clk),
      .enable(spare_read[channel]),
      .test_enable(test_enable),
      .gclk(spare_clk)
    );

    always_ff @(posedge spare_clk or negedge rst_n) begin
      if (!rst_n) begin
        spare_q[channel] <= '0;
      end else begin
        spare_q[channel] <= hist_dout[channel];
      end
    end
  end

  logic casc_clk;

  blm_clock_gate u_casc_gate (
    .clk(clk),
    .enable(casc_read),
    .test_enable(test_enable),
    .gclk(casc_clk)
  );

  always_ff @(posedge casc_clk or negedge rst_n) begin
    if (!rst_n) begin
      casc_q <= '0;
    end else begin
      casc_q <= casc_b_dout;
    end
  end

  // sums and staged words: port A writes, port B reads
  always_comb begin
    casc_a_men = engine_casc_write;
    casc_a_wen = engine_casc_write;
    casc_a_addr = engine_casc_write_addr;
    casc_a_din = engine_casc_write_data;
    if (clear) begin
      casc_a_men = ~clear_addr[8];
      casc_a_wen = ~clear_addr[8];
      casc_a_addr = clear_addr[7:0];
      casc_a_din = '0;
    end
  end

  assign casc_b_men = ~clear & (engine_casc_read | (access_issue & access_casc));
  assign casc_b_ren = casc_b_men;
  assign casc_b_addr = engine_casc_read ? engine_casc_read_addr : access_casc_addr;

  // port checks: port A and port B of u_casc never meet on one word in one
  // cycle, each channel memory has one user per cycle, and words pop in phase 0
  logic [2:0][3:0] port_users;

  for (genvar channel = 0; channel < 3; channel++) begin : g_port_users
    assign port_users[channel] = {line_read[channel], line_write[channel], engine_access[channel], access_hist[channel]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (!(casc_a_men && casc_a_wen && casc_b_men && casc_b_ren && casc_a_addr == casc_b_addr));
      assert (!(engine_casc_read && access_issue && access_casc));
      for (int channel = 0; channel < 3; channel++) begin
        assert ((port_users[channel] & (port_users[channel] - 4'd1)) == 4'd0);
      end
      assert (!pop || (run && phase == 2'd0));
    end
  end

endmodule
