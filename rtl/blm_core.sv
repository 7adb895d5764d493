module blm_core
  import blm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fe_a_clk,
  input  logic [17:0] fe_a_data,
  input  logic        fe_a_frame,
  input  logic        fe_b_clk,
  input  logic [17:0] fe_b_data,
  input  logic        fe_b_frame,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        permit_a,
  output logic        permit_b,
  output logic        irq,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  // clocks and resets
  logic fe_a_clock;
  logic fe_b_clock;
  logic spi_clock;
  logic test_enable;
  logic gate_open;
  logic core_rst_n;
  logic fe_a_rst_n;
  logic fe_b_rst_n;
  logic fifo_a_rst_n;
  logic fifo_b_rst_n;

  // front end
  logic                capture_a_valid;
  logic [36:0]         capture_a_word;
  logic                capture_b_valid;
  logic [36:0]         capture_b_word;
  logic                overflow_a_flag;
  logic                overflow_b_flag;
  logic                fifo_a_pop;
  logic                fifo_a_empty;
  logic [36:0]         fifo_a_data;
  logic                fifo_a_overflow;
  logic                fifo_a_overflow_seen;
  logic [31:0]         pop_count_a;
  logic                fifo_b_pop;
  logic                fifo_b_empty;
  logic [36:0]         fifo_b_data;
  logic                fifo_b_overflow;
  logic                fifo_b_overflow_seen;
  logic [31:0]         pop_count_b;

  // cadence
  logic [1:0]          phase;
  logic                run;
  logic                pop;
  logic                first;
  logic [SLOT_W-1:0]   slot;
  logic                clear;
  logic [8:0]          clear_addr;
  logic                link_error;
  logic [STATUS_W-1:0] timer_status_set;
  logic [STATUS_W-1:0] permit_status_set;
  logic [STATUS_W-1:0] status_set;

  // register file
  logic                spi_request;
  logic                spi_cancel;
  logic                spi_write;
  logic [6:0]          spi_address;
  logic [31:0]         spi_write_data;
  logic                spi_acknowledge;
  logic                spi_cancel_acknowledge;
  logic [31:0]         spi_read_data;
  logic [1:0]          fe_reset;
  logic [TURN_W-1:0]   turn_length;
  logic [3:0]          energy;
  logic                energy_load;
  logic                slot_load;
  logic [SLOT_W-1:0]   slot_load_value;
  logic [5:0][15:0]    gain;
  logic [5:0][15:0]    offset;
  logic [5:0][11:0]    mask;
  logic                arm_a;
  logic                arm_b;
  logic                permit_a_state;
  logic                permit_b_state;
  logic [1:0]          thr_req;
  logic                thr_write;
  logic [9:0]          thr_addr;
  logic [31:0]         thr_wdata;
  logic [1:0]          thr_done;
  logic [1:0][31:0]    thr_rdata;
  logic [1:0]          mem_req;
  logic [1:0]          mem_sel;
  logic [8:0]          mem_addr;
  logic [1:0]          mem_done;
  logic [1:0][31:0]    mem_rdata;
  logic [1:0]          win_req;
  logic [1:0]          win_channel;
  logic [3:0]          win_sel;
  logic [1:0]          win_done;
  logic [1:0][31:0]    win_rdata;

  // lanes
  logic [1:0][WORD_W-1:0] lane_word;
  logic [1:0]             hit_valid;
  logic [1:0][1:0]        hit_channel;
  logic [1:0][11:0]       hit;
  logic [1:0]             reload_busy;
  logic [1:0]             lane_ready;

  // memories, functional side
  logic [1:0][2:0]        hist_men;
  logic [1:0][2:0]        hist_wen;
  logic [1:0][2:0]        hist_ren;
  logic [1:0][2:0][8:0]   hist_addr;
  logic [1:0][2:0][31:0]  hist_din;
  logic [5:0][31:0]       hist_dout;
  logic [1:0]             thr_men;
  logic [1:0]             thr_wen;
  logic [1:0]             thr_ren;
  logic [1:0][8:0]        thr_mem_addr;
  logic [1:0][63:0]       thr_din;
  logic [1:0][63:0]       thr_bm;
  logic [1:0][63:0]       thr_dout;
  logic [1:0]             casc_a_men;
  logic [1:0]             casc_a_wen;
  logic [1:0][7:0]        casc_a_addr;
  logic [1:0][31:0]       casc_a_din;
  logic [1:0]             casc_b_men;
  logic [1:0]             casc_b_ren;
  logic [1:0][7:0]        casc_b_addr;
  logic [1:0][31:0]       casc_b_dout;

  // memory BIST
  logic                   memory_busy;
  logic                   bist_start;
  logic                   bist_running;
  logic                   bist_done;
  logic                   bist_pass;
  logic [9:0]             bist_fail;
  logic                   bist_finish;
  logic [1:0]             hist_bist_en;
  logic [1:0]             hist_bist_men;
  logic [1:0]             hist_bist_wen;
  logic [1:0]             hist_bist_ren;
  logic [1:0][8:0]        hist_bist_addr;
  logic [1:0][31:0]       hist_bist_din;
  logic [1:0][31:0]       hist_bist_bm;
  logic                   thr_bist_en;
  logic                   thr_bist_men;
  logic                   thr_bist_wen;
  logic                   thr_bist_ren;
  logic [8:0]             thr_bist_addr;
  logic [63:0]            thr_bist_din;
  logic [63:0]            thr_bist_bm;
  logic                   casc_bist_en;
  logic                   casc_bist_a_men;
  logic                   casc_bist_a_wen;
  logic                   casc_bist_a_ren;
  logic [7:0]             casc_bist_a_addr;
  logic [31:0]            casc_bist_a_din;
  logic [31:0]            casc_bist_a_bm;
  logic                   casc_bist_b_men;
  logic                   casc_bist_b_wen;
  logic                   casc_bist_b_ren;
  logic [7:0]             casc_bist_b_addr;
  logic [31:0]            casc_bist_b_din;
  logic [31:0]            casc_bist_b_bm;

  // test mode: every clock root runs from clk
  blm_clock_mux u_fe_a_clock_mux (
    .clk0(fe_a_clk),
    .clk1(clk),
    .select(test_mode),
    .clk_out(fe_a_clock)
  );

  blm_clock_mux u_fe_b_clock_mux (
    .clk0(fe_b_clk),
    .clk1(clk),
    .select(test_mode),
    .clk_out(fe_b_clock)
  );

  blm_clock_mux u_spi_clock_mux (
    .clk0(spi_sclk),
    .clk1(clk),
    .select(test_mode),
    .clk_out(spi_clock)
  );

  // scan_en has no pull resistor, so it acts only together with test_mode
  blm_test_gate u_scan_enable_gate (
    .a(scan_en),
    .b(test_mode),
    .y(test_enable)
  );

  // the flow connects the last flop of chain i to input a of its gate
  blm_test_gate u_scan_out_gate_0 (
    .a(1'b0),
    .b(test_mode),
    .y(scan_out[0])
  );

  blm_test_gate u_scan_out_gate_1 (
    .a(1'b0),
    .b(test_mode),
    .y(scan_out[1])
  );

  // clock gates are also open while the core is in reset, so that gated
  // registers take their reset value at a clock edge. A simulation that
  // starts with rst_n low gives their asynchronous reset no edge to act on.
  assign gate_open = test_enable | ~core_rst_n;

  // resets
  blm_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .clear(1'b0),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  blm_reset_sync u_fe_a_reset_sync (
    .clk(fe_a_clock),
    .rst_n(rst_n),
    .clear(fe_reset[0]),
    .test_mode(test_mode),
    .rst_n_out(fe_a_rst_n)
  );

  blm_reset_sync u_fifo_a_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .clear(fe_reset[0]),
    .test_mode(test_mode),
    .rst_n_out(fifo_a_rst_n)
  );

  blm_reset_sync u_fe_b_reset_sync (
    .clk(fe_b_clock),
    .rst_n(rst_n),
    .clear(fe_reset[1]),
    .test_mode(test_mode),
    .rst_n_out(fe_b_rst_n)
  );

  blm_reset_sync u_fifo_b_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .clear(fe_reset[1]),
    .test_mode(test_mode),
    .rst_n_out(fifo_b_rst_n)
  );

  // front-end group A
  blm_capture u_capture_a (
    .fe_clk(fe_a_clock),
    .rst_n(fe_a_rst_n),
    .data(fe_a_data),
    .frame(fe_a_frame),
    .word_valid(capture_a_valid),
    .word(capture_a_word)
  );

  blm_async_fifo u_fifo_a (
    .wr_clk(fe_a_clock),
    .wr_rst_n(fe_a_rst_n),
    .wr_valid(capture_a_valid),
    .wr_data(capture_a_word),
    .overflow_flag(overflow_a_flag),
    .rd_clk(clk),
    .rd_rst_n(fifo_a_rst_n),
    .count_rst_n(core_rst_n),
    .rd_pop(fifo_a_pop),
    .rd_count(run),
    .rd_empty(fifo_a_empty),
    .rd_data(fifo_a_data),
    .overflow_seen(fifo_a_overflow_seen),
    .overflow_event(fifo_a_overflow),
    .pop_count(pop_count_a),
    .test_enable(test_enable)
  );

  // front-end group B
  blm_capture u_capture_b (
    .fe_clk(fe_b_clock),
    .rst_n(fe_b_rst_n),
    .data(fe_b_data),
    .frame(fe_b_frame),
    .word_valid(capture_b_valid),
    .word(capture_b_word)
  );

  blm_async_fifo u_fifo_b (
    .wr_clk(fe_b_clock),
    .wr_rst_n(fe_b_rst_n),
    .wr_valid(capture_b_valid),
    .wr_data(capture_b_word),
    .overflow_flag(overflow_b_flag),
    .rd_clk(clk),
    .rd_rst_n(fifo_b_rst_n),
    .count_rst_n(core_rst_n),
    .rd_pop(fifo_b_pop),
    .rd_count(run),
    .rd_empty(fifo_b_empty),
    .rd_data(fifo_b_data),
    .overflow_seen(fifo_b_overflow_seen),
    .overflow_event(fifo_b_overflow),
    .pop_count(pop_count_b),
    .test_enable(test_enable)
  );

  // slot cadence, alignment and clear pass
  blm_slot_timer u_slot_timer (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(gate_open),
    .fifo_a_empty(fifo_a_empty),
    .fifo_a_frame(fifo_a_data[WORD_W]),
    .fifo_a_overflow(fifo_a_overflow),
    .fifo_a_pop(fifo_a_pop),
    .fifo_b_empty(fifo_b_empty),
    .fifo_b_frame(fifo_b_data[WORD_W]),
    .fifo_b_overflow(fifo_b_overflow),
    .fifo_b_pop(fifo_b_pop),
    .fe_reset(fe_reset),
    .turn_length(turn_length),
    .slot_load(slot_load),
    .slot_load_value(slot_load_value),
    .bist_start(bist_start),
    .bist_running(bist_running),
    .lanes_ready(lane_ready),
    .phase(phase),
    .run(run),
    .pop(pop),
    .first(first),
    .slot(slot),
    .clear(clear),
    .clear_addr(clear_addr),
    .link_error(link_error),
    .status_set(timer_status_set)
  );

  assign lane_word[0] = fifo_a_data[WORD_W-1:0];
  assign lane_word[1] = fifo_b_data[WORD_W-1:0];

  // lanes and their memories
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    blm_lane #(
      .LANE(lane)
    ) u_lane (
      .clk(clk),
      .rst_n(core_rst_n),
      .test_enable(gate_open),
      .phase(phase),
      .run(run),
      .pop(pop),
      .word(lane_word[lane]),
      .first(first),
      .slot(slot),
      .clear(clear),
      .clear_addr(clear_addr),
      .gain(gain[3*lane+2:3*lane]),
      .offset(offset[3*lane+2:3*lane]),
      .mask(mask[3*lane+2:3*lane]),
      .energy(energy),
      .energy_load(energy_load),
      .thr_req(thr_req[lane]),
      .thr_write(thr_write),
      .thr_addr(thr_addr),
      .thr_wdata(thr_wdata),
      .thr_done(thr_done[lane]),
      .thr_rdata(thr_rdata[lane]),
      .mem_req(mem_req[lane]),
      .mem_sel(mem_sel),
      .mem_addr(mem_addr),
      .mem_done(mem_done[lane]),
      .mem_rdata(mem_rdata[lane]),
      .win_req(win_req[lane]),
      .win_channel(win_channel),
      .win_sel(win_sel),
      .win_done(win_done[lane]),
      .win_rdata(win_rdata[lane]),
      .hit_valid(hit_valid[lane]),
      .hit_channel(hit_channel[lane]),
      .hit(hit[lane]),
      .reload_busy(reload_busy[lane]),
      .ready(lane_ready[lane]),
      .hist_men(hist_men[lane]),
      .hist_wen(hist_wen[lane]),
      .hist_ren(hist_ren[lane]),
      .hist_addr(hist_addr[lane]),
      .hist_din(hist_din[lane]),
      .hist_dout(hist_dout[3*lane+2:3*lane]),
      .thr_men(thr_men[lane]),
      .thr_wen(thr_wen[lane]),
      .thr_ren(thr_ren[lane]),
      .thr_mem_addr(thr_mem_addr[lane]),
      .thr_din(thr_din[lane]),
      .thr_bm(thr_bm[lane]),
      .thr_dout(thr_dout[lane]),
      .casc_a_men(casc_a_men[lane]),
      .casc_a_wen(casc_a_wen[lane]),
      .casc_a_addr(casc_a_addr[lane]),
      .casc_a_din(casc_a_din[lane]),
      .casc_b_men(casc_b_men[lane]),
      .casc_b_ren(casc_b_ren[lane]),
      .casc_b_addr(casc_b_addr[lane]),
      .casc_b_dout(casc_b_dout[lane])
    );
  end

  // channel memories, u_hist[3*lane+k] serves channel k of the lane
  for (genvar index = 0; index < 6; index++) begin : u_hist
    blm_sram_1p512x32 u_sram (
      .clk(clk),
      .men(hist_men[index/3][index%3]),
      .wen(hist_wen[index/3][index%3]),
      .ren(hist_ren[index/3][index%3]),
      .addr(hist_addr[index/3][index%3]),
      .din(hist_din[index/3][index%3]),
      .dout(hist_dout[index]),
      .bist_en(hist_bist_en[index/3]),
      .bist_men(hist_bist_men[index/3]),
      .bist_wen(hist_bist_wen[index/3]),
      .bist_ren(hist_bist_ren[index/3]),
      .bist_addr(hist_bist_addr[index/3]),
      .bist_din(hist_bist_din[index/3]),
      .bist_bm(hist_bist_bm[index/3])
    );
  end

  // threshold memories
  for (genvar index = 0; index < 2; index++) begin : u_thr
    blm_sram_1p512x64 u_sram (
      .clk(clk),
      .men(thr_men[index]),
      .wen(thr_wen[index]),
      .ren(thr_ren[index]),
      .addr(thr_mem_addr[index]),
      .din(thr_din[index]),
      .bm(thr_bm[index]),
      .dout(thr_dout[index]),
      .bist_en(thr_bist_en),
      .bist_men(thr_bist_men),
      .bist_wen(thr_bist_wen),
      .bist_ren(thr_bist_ren),
      .bist_addr(thr_bist_addr),
      .bist_din(thr_bist_din),
      .bist_bm(thr_bist_bm)
    );
  end

  // cascade memories
  for (genvar index = 0; index < 2; index++) begin : u_casc
    blm_sram_2p256x32 u_sram (
      .clk(clk),
      .a_men(casc_a_men[index]),
      .a_wen(casc_a_wen[index]),
      .a_addr(casc_a_addr[index]),
      .a_din(casc_a_din[index]),
      .b_men(casc_b_men[index]),
      .b_ren(casc_b_ren[index]),
      .b_addr(casc_b_addr[index]),
      .b_dout(casc_b_dout[index]),
      .bist_en(casc_bist_en),
      .bist_a_men(casc_bist_a_men),
      .bist_a_wen(casc_bist_a_wen),
      .bist_a_ren(casc_bist_a_ren),
      .bist_a_addr(casc_bist_a_addr),
      .bist_a_din(casc_bist_a_din),
      .bist_a_bm(casc_bist_a_bm),
      .bist_b_men(casc_bist_b_men),
      .bist_b_wen(casc_bist_b_wen),
      .bist_b_ren(casc_bist_b_ren),
      .bist_b_addr(casc_bist_b_addr),
      .bist_b_din(casc_bist_b_din),
      .bist_b_bm(casc_bist_b_bm)
    );
  end

  // permits
  blm_permit u_permit (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .overflow_a(overflow_a_flag),
    .overflow_b(overflow_b_flag),
    .overflow_a_seen(fifo_a_overflow_seen),
    .overflow_b_seen(fifo_b_overflow_seen),
    .arm_a(arm_a),
    .arm_b(arm_b),
    .run(run),
    .clear(clear),
    .reload_busy(reload_busy),
    .bist_running(bist_running),
    .link_error(link_error),
    .slot_load(slot_load),
    .bist_start(bist_start),
    .hit_valid(hit_valid),
    .hit(hit),
    .permit_a(permit_a),
    .permit_b(permit_b),
    .permit_a_state(permit_a_state),
    .permit_b_state(permit_b_state),
    .status_set(permit_status_set)
  );

  assign status_set = timer_status_set | permit_status_set;

  // spi port and register file
  blm_spi_slave u_spi (
    .spi_sclk(spi_clock),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_enable(test_enable),
    .request(spi_request),
    .cancel(spi_cancel),
    .write(spi_write),
    .address(spi_address),
    .write_data(spi_write_data),
    .acknowledge(spi_acknowledge),
    .cancel_acknowledge(spi_cancel_acknowledge),
    .read_data(spi_read_data)
  );

  blm_regfile u_regfile (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(gate_open),
    .spi_request(spi_request),
    .spi_cancel(spi_cancel),
    .spi_write(spi_write),
    .spi_address(spi_address),
    .spi_write_data(spi_write_data),
    .spi_acknowledge(spi_acknowledge),
    .spi_cancel_acknowledge(spi_cancel_acknowledge),
    .spi_read_data(spi_read_data),
    .fe_reset(fe_reset),
    .turn_length(turn_length),
    .energy(energy),
    .energy_load(energy_load),
    .slot_load(slot_load),
    .slot_load_value(slot_load_value),
    .gain(gain),
    .offset(offset),
    .mask(mask),
    .arm_a(arm_a),
    .arm_b(arm_b),
    .irq(irq),
    .slot_count(slot),
    .pop_count_a(pop_count_a),
    .pop_count_b(pop_count_b),
    .permit_a_state(permit_a_state),
    .permit_b_state(permit_b_state),
    .run(run),
    .clear(clear),
    .reload_busy(reload_busy),
    .status_set(status_set),
    .hit_valid(hit_valid),
    .hit_channel(hit_channel),
    .hit(hit),
    .bist_start(bist_start),
    .bist_running(bist_running),
    .bist_done(bist_done),
    .bist_pass(bist_pass),
    .bist_fail(bist_fail),
    .bist_finish(bist_finish),
    .thr_req(thr_req),
    .thr_write(thr_write),
    .thr_addr(thr_addr),
    .thr_wdata(thr_wdata),
    .thr_done(thr_done),
    .thr_rdata(thr_rdata),
    .mem_req(mem_req),
    .mem_sel(mem_sel),
    .mem_addr(mem_addr),
    .mem_done(mem_done),
    .mem_rdata(mem_rdata),
    .win_req(win_req),
    .win_channel(win_channel),
    .win_sel(win_sel),
    .win_done(win_done),
    .win_rdata(win_rdata)
  );

  // memory BIST
  assign memory_busy = clear | (|reload_busy);

  blm_mbist u_mbist (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(gate_open),
    .start(bist_start),
    .memory_busy(memory_busy),
    .running(bist_running),
    .done(bist_done),
    .pass(bist_pass),
    .fail(bist_fail),
    .finish(bist_finish),
    .hist_bist_en(hist_bist_en),
    .hist_bist_men(hist_bist_men),
    .hist_bist_wen(hist_bist_wen),
    .hist_bist_ren(hist_bist_ren),
    .hist_bist_addr(hist_bist_addr),
    .hist_bist_din(hist_bist_din),
    .hist_bist_bm(hist_bist_bm),
    .hist_dout(hist_dout),
    .thr_bist_en(thr_bist_en),
    .thr_bist_men(thr_bist_men),
    .thr_bist_wen(thr_bist_wen),
    .thr_bist_ren(thr_bist_ren),
    .thr_bist_addr(thr_bist_addr),
    .thr_bist_din(thr_bist_din),
    .thr_bist_bm(thr_bist_bm),
    .thr_dout(thr_dout),
    .casc_bist_en(casc_bist_en),
    .casc_bist_a_men(casc_bist_a_men),
    .casc_bist_a_wen(casc_bist_a_wen),
    .casc_bist_a_ren(casc_bist_a_ren),
    .casc_bist_a_addr(casc_bist_a_addr),
    .casc_bist_a_din(casc_bist_a_din),
    .casc_bist_a_bm(casc_bist_a_bm),
    .casc_bist_b_men(casc_bist_b_men),
    .casc_bist_b_wen(casc_bist_b_wen),
    .casc_bist_b_ren(casc_bist_b_ren),
    .casc_bist_b_addr(casc_bist_b_addr),
    .casc_bist_b_din(casc_bist_b_din),
    .casc_bist_b_bm(casc_bist_b_bm),
    .casc_b_dout(casc_b_dout)
  );

endmodule
