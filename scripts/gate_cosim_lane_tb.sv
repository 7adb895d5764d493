`timescale 1ns / 1ps

module gate_cosim_lane_memories (
  input  logic             clk,
  input  logic [2:0]       hist_men,
  input  logic [2:0]       hist_wen,
  input  logic [2:0]       hist_ren,
  input  logic [2:0][8:0]  hist_addr,
  input  logic [2:0][31:0] hist_din,
  output logic [2:0][31:0] hist_dout,
  input  logic             thr_men,
  input  logic             thr_wen,
  input  logic             thr_ren,
  input  logic [8:0]       thr_mem_addr,
  input  logic [63:0]      thr_din,
  input  logic [63:0]      thr_bm,
  output logic [63:0]      thr_dout,
  input  logic             casc_a_men,
  input  logic             casc_a_wen,
  input  logic [7:0]       casc_a_addr,
  input  logic [31:0]      casc_a_din,
  input  logic             casc_b_men,
  input  logic             casc_b_ren,
  input  logic [7:0]       casc_b_addr,
  output logic [31:0]      casc_b_dout
);

  for (genvar channel = 0; channel < 3; channel++) begin : u_hist
    blm_sram_1p512x32 u_sram (
      .clk(clk),
      .men(hist_men[channel]),
      .wen(hist_wen[channel]),
      .ren(hist_ren[channel]),
      .addr(hist_addr[channel]),
      .din(hist_din[channel]),
      .dout(hist_dout[channel]),
      .bist_en(1'b0),
      .bist_men(1'b0),
      .bist_wen(1'b0),
      .bist_ren(1'b0),
      .bist_addr('0),
      .bist_din('0),
      .bist_bm('0)
    );
  end

  blm_sram_1p512x64 u_thr (
    .clk(clk),
    .men(thr_men),
    .wen(thr_wen),
    .ren(thr_ren),
    .addr(thr_mem_addr),
    .din(thr_din),
    .bm(thr_bm),
    .dout(thr_dout),
    .bist_en(1'b0),
    .bist_men(1'b0),
    .bist_wen(1'b0),
    .bist_ren(1'b0),
    .bist_addr('0),
    .bist_din('0),
    .bist_bm('0)
  );

  blm_sram_2p256x32 u_casc (
    .clk(clk),
    .a_men(casc_a_men),
    .a_wen(casc_a_wen),
    .a_addr(casc_a_addr),
    .a_din(casc_a_din),
    .b_men(casc_b_men),
    .b_ren(casc_b_ren),
    .b_addr(casc_b_addr),
    .b_dout(casc_b_dout),
    .bist_en(1'b0),
    .bist_a_men(1'b0),
    .bist_a_wen(1'b0),
    .bist_a_ren(1'b0),
    .bist_a_addr('0),
    .bist_a_din('0),
    .bist_a_bm('0),
    .bist_b_men(1'b0),
    .bist_b_wen(1'b0),
    .bist_b_ren(1'b0),
    .bist_b_addr('0),
    .bist_b_din('0),
    .bist_b_bm('0)
  );

endmodule

module gate_cosim_lane_tb;
  import blm_pkg::*;

  localparam realtime HALF = 4.158;
  localparam int CHANNEL_WORDS = 292;
  localparam int EPISODES = 240;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #HALF clk = ~clk;

  // cadence, as the slot timer gives it
  logic [1:0]        phase = '0;
  logic              run = 1'b0;
  logic              pop = 1'b0;
  logic [WORD_W-1:0] word = '0;
  logic              first = 1'b0;
  logic [SLOT_W-1:0] slot = '0;
  logic              clear = 1'b0;
  logic [8:0]        clear_addr = '0;

  // configuration and accesses, as the register file gives them
  logic [2:0][15:0]  gain = '0;
  logic [2:0][15:0]  offset = '0;
  logic [2:0][11:0]  mask = '0;
  logic [3:0]        energy = '0;
  logic              energy_load = 1'b0;
  logic              thr_req = 1'b0;
  logic              thr_write = 1'b0;
  logic [9:0]        thr_addr = '0;
  logic [31:0]       thr_wdata = '0;
  logic              mem_req = 1'b0;
  logic [1:0]        mem_sel = '0;
  logic [8:0]        mem_addr = '0;
  logic              win_req = 1'b0;
  logic [1:0]        win_channel = '0;
  logic [3:0]        win_sel = '0;

  typedef struct packed {
    logic                  thr_done;
    logic [31:0]           thr_rdata;
    logic                  mem_done;
    logic [31:0]           mem_rdata;
    logic                  win_done;
    logic [31:0]           win_rdata;
    logic                  hit_valid;
    logic [1:0]            hit_channel;
    logic [11:0]           hit;
    logic                  reload_busy;
    logic                  ready;
    logic [2:0]            hist_men;
    logic [2:0]            hist_wen;
    logic [2:0]            hist_ren;
    logic [2:0][8:0]       hist_addr;
    logic [2:0][31:0]      hist_din;
    logic                  thr_men;
    logic                  thr_wen;
    logic                  thr_ren;
    logic [8:0]            thr_mem_addr;
    logic [63:0]           thr_din;
    logic [63:0]           thr_bm;
    logic                  casc_a_men;
    logic                  casc_a_wen;
    logic [7:0]            casc_a_addr;
    logic [31:0]           casc_a_din;
    logic                  casc_b_men;
    logic                  casc_b_ren;
    logic [7:0]            casc_b_addr;
  } lane_outputs_t;

  lane_outputs_t    now_out;
  lane_outputs_t    old_out;
  logic [2:0][31:0] now_hist_dout;
  logic [2:0][31:0] old_hist_dout;
  logic [63:0]      now_thr_dout;
  logic [63:0]      old_thr_dout;
  logic [31:0]      now_casc_dout;
  logic [31:0]      old_casc_dout;

  // test_enable as the core drives it in function: the gates open while the core is in reset
  logic gate_open;

  assign gate_open = ~rst_n;

  // release 2.0
  blm_lane u_new (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(gate_open),
    .phase(phase),
    .run(run),
    .pop(pop),
    .word(word),
    .first(first),
    .slot(slot),
    .clear(clear),
    .clear_addr(clear_addr),
    .gain(gain),
    .offset(offset),
    .mask(mask),
    .energy(energy),
    .energy_load(energy_load),
    .thr_req(thr_req),
    .thr_write(thr_write),
    .thr_addr(thr_addr),
    .thr_wdata(thr_wdata),
    .thr_done(now_out.thr_done),
    .thr_rdata(now_out.thr_rdata),
    .mem_req(mem_req),
    .mem_sel(mem_sel),
    .mem_addr(mem_addr),
    .mem_done(now_out.mem_done),
    .mem_rdata(now_out.mem_rdata),
    .win_req(win_req),
    .win_channel(win_channel),
    .win_sel(win_sel),
    .win_done(now_out.win_done),
    .win_rdata(now_out.win_rdata),
    .hit_valid(now_out.hit_valid),
    .hit_channel(now_out.hit_channel),
    .hit(now_out.hit),
    .reload_busy(now_out.reload_busy),
    .ready(now_out.ready),
    .hist_men(now_out.hist_men),
    .hist_wen(now_out.hist_wen),
    .hist_ren(now_out.hist_ren),
    .hist_addr(now_out.hist_addr),
    .hist_din(now_out.hist_din),
    .hist_dout(now_hist_dout),
    .thr_men(now_out.thr_men),
    .thr_wen(now_out.thr_wen),
    .thr_ren(now_out.thr_ren),
    .thr_mem_addr(now_out.thr_mem_addr),
    .thr_din(now_out.thr_din),
    .thr_bm(now_out.thr_bm),
    .thr_dout(now_thr_dout),
    .casc_a_men(now_out.casc_a_men),
    .casc_a_wen(now_out.casc_a_wen),
    .casc_a_addr(now_out.casc_a_addr),
    .casc_a_din(now_out.casc_a_din),
    .casc_b_men(now_out.casc_b_men),
    .casc_b_ren(now_out.casc_b_ren),
    .casc_b_addr(now_out.casc_b_addr),
    .casc_b_dout(now_casc_dout)
  );

  gate_cosim_lane_memories u_new_memories (
    .clk(clk),
    .hist_men(now_out.hist_men),
    .hist_wen(now_out.hist_wen),
    .hist_ren(now_out.hist_ren),
    .hist_addr(now_out.hist_addr),
    .hist_din(now_out.hist_din),
    .hist_dout(now_hist_dout),
    .thr_men(now_out.thr_men),
    .thr_wen(now_out.thr_wen),
    .thr_ren(now_out.thr_ren),
    .thr_mem_addr(now_out.thr_mem_addr),
    .thr_din(now_out.thr_din),
    .thr_bm(now_out.thr_bm),
    .thr_dout(now_thr_dout),
    .casc_a_men(now_out.casc_a_men),
    .casc_a_wen(now_out.casc_a_wen),
    .casc_a_addr(now_out.casc_a_addr),
    .casc_a_din(now_out.casc_a_din),
    .casc_b_men(now_out.casc_b_men),
    .casc_b_ren(now_out.casc_b_ren),
    .casc_b_addr(now_out.casc_b_addr),
    .casc_b_dout(now_casc_dout)
  );

  // release 1.1
  blm_lane_r11 u_old (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(gate_open),
    .phase(phase),
    .run(run),
    .pop(pop),
    .word(word),
    .first(first),
    .slot(slot),
    .clear(clear),
    .clear_addr(clear_addr),
    .gain(gain),
    .offset(offset),
    .mask(mask),
    .energy(energy),
    .energy_load(energy_load),
    .thr_req(thr_req),
    .thr_write(thr_write),
    .thr_addr(thr_addr),
    .thr_wdata(thr_wdata),
    .thr_done(old_out.thr_done),
    .thr_rdata(old_out.thr_rdata),
    .mem_req(mem_req),
    .mem_sel(mem_sel),
    .mem_addr(mem_addr),
    .mem_done(old_out.mem_done),
    .mem_rdata(old_out.mem_rdata),
    .win_req(win_req),
    .win_channel(win_channel),
    .win_sel(win_sel),
    .win_done(old_out.win_done),
    .win_rdata(old_out.win_rdata),
    .hit_valid(old_out.hit_valid),
    .hit_channel(old_out.hit_channel),
    .hit(old_out.hit),
    .reload_busy(old_out.reload_busy),
    .ready(old_out.ready),
    .hist_men(old_out.hist_men),
    .hist_wen(old_out.hist_wen),
    .hist_ren(old_out.hist_ren),
    .hist_addr(old_out.hist_addr),
    .hist_din(old_out.hist_din),
    .hist_dout(old_hist_dout),
    .thr_men(old_out.thr_men),
    .thr_wen(old_out.thr_wen),
    .thr_ren(old_out.thr_ren),
    .thr_mem_addr(old_out.thr_mem_addr),
    .thr_din(old_out.thr_din),
    .thr_bm(old_out.thr_bm),
    .thr_dout(old_thr_dout),
    .casc_a_men(old_out.casc_a_men),
    .casc_a_wen(old_out.casc_a_wen),
    .casc_a_addr(old_out.casc_a_addr),
    .casc_a_din(old_out.casc_a_din),
    .casc_b_men(old_out.casc_b_men),
    .casc_b_ren(old_out.casc_b_ren),
    .casc_b_addr(old_out.casc_b_addr),
    .casc_b_dout(old_casc_dout)
  );

  gate_cosim_lane_memories u_old_memories (
    .clk(clk),
    .hist_men(old_out.hist_men),
    .hist_wen(old_out.hist_wen),
    .hist_ren(old_out.hist_ren),
    .hist_addr(old_out.hist_addr),
    .hist_din(old_out.hist_din),
    .hist_dout(old_hist_dout),
    .thr_men(old_out.thr_men),
    .thr_wen(old_out.thr_wen),
    .thr_ren(old_out.thr_ren),
    .thr_mem_addr(old_out.thr_mem_addr),
    .thr_din(old_out.thr_din),
    .thr_bm(old_out.thr_bm),
    .thr_dout(old_thr_dout),
    .casc_a_men(old_out.casc_a_men),
    .casc_a_wen(old_out.casc_a_wen),
    .casc_a_addr(old_out.casc_a_addr),
    .casc_a_din(old_out.casc_a_din),
    .casc_b_men(old_out.casc_b_men),
    .casc_b_ren(old_out.casc_b_ren),
    .casc_b_addr(old_out.casc_b_addr),
    .casc_b_dout(old_casc_dout)
  );

  // comparison of every output in the middle of every cycle
  string scenario = "power-up";
  int    cycles = 0;

  `define GATE_COSIM_SHOW(FIELD) \
    if (now_out.FIELD !== old_out.FIELD) $display("  %-13s 2.0 %h, 1.1 %h", `"FIELD`", now_out.FIELD, old_out.FIELD);

  always @(negedge clk) begin
    cycles++;
    if (now_out !== old_out) begin
      $display("gate-cosim lane: mismatch in cycle %0d (%0t) in %s", cycles, $realtime, scenario);
      `GATE_COSIM_SHOW(thr_done)
      `GATE_COSIM_SHOW(thr_rdata)
      `GATE_COSIM_SHOW(mem_done)
      `GATE_COSIM_SHOW(mem_rdata)
      `GATE_COSIM_SHOW(win_done)
      `GATE_COSIM_SHOW(win_rdata)
      `GATE_COSIM_SHOW(hit_valid)
      `GATE_COSIM_SHOW(hit_channel)
      `GATE_COSIM_SHOW(hit)
      `GATE_COSIM_SHOW(reload_busy)
      `GATE_COSIM_SHOW(ready)
      `GATE_COSIM_SHOW(hist_men)
      `GATE_COSIM_SHOW(hist_wen)
      `GATE_COSIM_SHOW(hist_ren)
      `GATE_COSIM_SHOW(hist_addr)
      `GATE_COSIM_SHOW(hist_din)
      `GATE_COSIM_SHOW(thr_men)
      `GATE_COSIM_SHOW(thr_wen)
      `GATE_COSIM_SHOW(thr_ren)
      `GATE_COSIM_SHOW(thr_mem_addr)
      `GATE_COSIM_SHOW(thr_din)
      `GATE_COSIM_SHOW(thr_bm)
      `GATE_COSIM_SHOW(casc_a_men)
      `GATE_COSIM_SHOW(casc_a_wen)
      `GATE_COSIM_SHOW(casc_a_addr)
      `GATE_COSIM_SHOW(casc_a_din)
      `GATE_COSIM_SHOW(casc_b_men)
      `GATE_COSIM_SHOW(casc_b_ren)
      `GATE_COSIM_SHOW(casc_b_addr)
      $error("gate-cosim lane: 2.0 differs from 1.1");
      $finish;
    end
  end

  // events seen on release 2.0, whose control logic is 1.1's
  int answers = 0;
  int engine_meets = 0;
  int casc_meets = 0;
  int hits = 0;
  int block_ends = 0;
  int spare_reads = 0;

  always @(negedge clk) begin
    if (rst_n) begin
      answers += now_out.mem_done + now_out.win_done + now_out.thr_done;
      casc_meets += u_new.access_own & u_new.access_pending & u_new.access_casc & u_new.access_conflict;
      hits += now_out.hit_valid && now_out.hit != '0 && now_out.hit != '1;
      block_ends += pop && slot[7:0] == 8'hff;
      spare_reads += $countones(u_new.access_hist);
    end
  end

  // cadence, updated just after each rising edge. A leave drops run at once and starts the clear
  // pass one cycle later, as a slot counter load or BIST does.
  bit start_request = 1'b0;
  bit leave_request = 1'b0;
  bit clear_next = 1'b0;
  bit slot_request = 1'b0;
  logic [SLOT_W-1:0] slot_value = '0;
  int clear_countdown = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase = '0;
      run = 1'b0;
      pop = 1'b0;
      first = 1'b0;
      slot = '0;
      clear = 1'b0;
      clear_addr = '0;
      start_request = 1'b0;
      leave_request = 1'b0;
      slot_request = 1'b0;
      clear_countdown = 0;
      clear_next = 1'b1;
    end else begin
      #0.5;
      if (pop) begin
        slot = slot + 1'b1;
        word = {$urandom, $urandom} & WORD_W'('1);
      end
      phase = phase == 2'd2 ? 2'd0 : phase + 2'd1;
      first = 1'b0;

      if (clear) begin
        if (clear_addr == 9'(CLEAR_WORDS - 1)) begin
          clear = 1'b0;
          clear_addr = '0;
        end else begin
          clear_addr = clear_addr + 9'd1;
        end
      end
      if (clear_next) begin
        clear = 1'b1;
        clear_addr = '0;
        clear_next = 1'b0;
      end

      if (clear_countdown > 0) begin
        clear_countdown--;
        if (clear_countdown == 1) begin
          leave_request = 1'b1;
        end else if (clear_countdown == 0) begin
          clear = 1'b1;
          clear_addr = '0;
        end
      end
      if (slot_request) begin
        slot = slot_value;
        slot_request = 1'b0;
        leave_request = 1'b1;
      end
      if (leave_request) begin
        run = 1'b0;
        leave_request = 1'b0;
        start_request = 1'b0;
        if (clear_countdown == 0) begin
          clear_next = 1'b1;
        end
      end

      if (start_request && phase == 2'd0 && !clear) begin
        run = 1'b1;
        first = 1'b1;
        start_request = 1'b0;
      end
      pop = run && phase == 2'd0;
    end
  end

  // bench steps run 1 ns after each rising edge
  task automatic step(input int count = 1);
    repeat (count) @(posedge clk);
    #1;
  endtask

  task automatic start_run(input int drain = 48);
    int waited;
    waited = 0;
    while (clear || !now_out.ready) begin
      step();
      waited++;
      if (waited > 4000) begin
        $error("gate-cosim lane: the lane is not ready after a clear pass in %s", scenario);
        $finish;
      end
    end
    step(drain);
    start_request = 1'b1;
    while (!run) begin
      step();
    end
  endtask

  task automatic load_slot(input logic [SLOT_W-1:0] value);
    slot_value = value;
    slot_request = 1'b1;
    step(2);
  endtask

  task automatic load_energy(input logic [3:0] value);
    energy = value;
    energy_load = 1'b1;
    step();
    energy_load = 1'b0;
  endtask

  // one register file access at a time, its address held until the answer
  task automatic finish_access(input string what);
    int waited;
    waited = 0;
    while (!(now_out.thr_done || now_out.mem_done || now_out.win_done)) begin
      step();
      waited++;
      if (waited > 3000) begin
        $error("gate-cosim lane: no answer to a %s in %s", what, scenario);
        $finish;
      end
    end
    step();
  endtask

  task automatic access_thr(input bit write, input logic [9:0] address, input logic [31:0] data);
    thr_req = 1'b1;
    thr_write = write;
    thr_addr = address;
    thr_wdata = data;
    step();
    thr_req = 1'b0;
    finish_access("threshold access");
  endtask

  task automatic access_mem(input logic [1:0] select, input logic [8:0] address);
    mem_req = 1'b1;
    mem_sel = select;
    mem_addr = address;
    step();
    mem_req = 1'b0;
    finish_access("memory read");
  endtask

  task automatic access_win(input logic [1:0] channel, input logic [3:0] select);
    win_req = 1'b1;
    win_channel = channel;
    win_sel = select;
    step();
    win_req = 1'b0;
    finish_access("window read");
  endtask

  function automatic logic [8:0] random_address(input logic [1:0] select);
    if (select == 2'd3) begin
      return $urandom_range(15) == 0 ? 9'(256 + $urandom_range(255)) : 9'($urandom_range(255));
    end
    return 9'($urandom_range(CHANNEL_WORDS - 1));
  endfunction

  task automatic random_access();
    logic [1:0] select;
    case ($urandom_range(5))
      0: access_thr($urandom_range(3) == 0, 10'({energy, 6'($urandom_range(63))}), $urandom >> $urandom_range(31));
      1, 2: begin
        select = 2'($urandom_range(3));
        access_mem(select, random_address(select));
      end
      3: access_win(2'($urandom_range(3)), 4'($urandom_range(15)));
      default: access_win(2'($urandom_range(2)), 4'(3 + $urandom_range(8)));
    endcase
  endtask

  task automatic random_configuration();
    for (int channel = 0; channel < 3; channel++) begin
      gain[channel] = 16'($urandom_range(16'h2000, 16'h0200));
      offset[channel] = 16'($urandom_range(16'h00ff));
      mask[channel] = $urandom_range(3) == 0 ? 12'($urandom) : 12'h000;
    end
  endtask

  task automatic report(input string name, input string text);
    $display("gate-cosim scenario %s: %s", name, text);
  endtask

  // a block end of level k every 256 * 4**(k-1) slots
  function automatic logic [SLOT_W-1:0] before_block_end(input int level, input int slots);
    logic [SLOT_W-1:0] block;
    block = SLOT_W'(256) << (2 * (level - 1));
    return block * SLOT_W'(1 + $urandom_range(2)) - SLOT_W'(slots);
  endfunction

  int seed = 1;
  int count;
  int met;
  int pending_at_clear [1:3];
  int start_cycles;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    random_configuration();
    word = {$urandom, $urandom} & WORD_W'('1);

    // reset released between edges, then the clear pass and the thresholds of every energy
    step(4);
    #2;
    rst_n = 1'b1;
    scenario = "thresholds";
    step();
    for (int level = 0; level < 16; level++) begin
      for (int channel = 0; channel < 3; channel++) begin
        for (int window = 0; window < WINDOWS; window++) begin
          access_thr(1'b1, {4'(level), 2'(channel), 4'(window)}, $urandom >> ($urandom_range(3) == 0 ? $urandom_range(31) : $urandom_range(6)));
        end
      end
    end
    load_energy(4'd5);
    start_run();
    step(400);
    report("thresholds", $sformatf("576 thresholds written, cache of energy 5 loaded, run started, %0d cycles match",
                                   cycles));

    // (a) a read of each channel memory issued in each phase
    scenario = "channel reads by phase";
    count = 0;
    for (int select = 0; select < 3; select++) begin
      for (int wanted = 0; wanted < 3; wanted++) begin
        while (phase != 2'(wanted)) begin
          step();
        end
        access_mem(2'(select), random_address(2'(select)));
        count++;
        step($urandom_range(7));
      end
    end
    report("channel-reads", $sformatf("%0d reads, one per channel memory and phase, match", count));

    // (a) a read issued in a cycle in which the engine takes the same memory
    scenario = "engine meets a read";
    met = 0;
    for (int select = 0; select < 3; select++) begin
      for (int attempt = 0; attempt < 40; attempt++) begin
        load_energy(energy);
        for (int wait_cycles = 0; wait_cycles < 120; wait_cycles++) begin
          if (u_new.engine_access[select]) begin
            break;
          end
          step();
        end
        if (u_new.engine_access[select]) begin
          access_mem(2'(select), random_address(2'(select)));
          met++;
          break;
        end
      end
    end
    if (met != 3) begin
      $error("gate-cosim lane: the engine met a read on %0d of 3 channel memories", met);
      $finish;
    end
    report("engine-meets-read", "a read issued as the engine takes the same memory, on each of 3 channels, matches");

    // (b) reads of u_casc against the engine's port A writes of the same word
    scenario = "casc read meets a write";
    count = 0;
    start_cycles = casc_meets;
    for (int attempt = 0; attempt < 2000 && casc_meets - start_cycles < 10; attempt++) begin
      load_energy(energy);
      step(15 + $urandom_range(60));
      if ($urandom_range(1)) begin
        access_mem(2'd3, 9'(32 * $urandom_range(2) + 16 + $urandom_range(8)));
      end else begin
        access_mem(2'd3, 9'(32 * $urandom_range(2) + $urandom_range(8)));
      end
      count++;
    end
    if (casc_meets == start_cycles) begin
      $error("gate-cosim lane: no u_casc read met a port A write in %0d reads", count);
      $finish;
    end
    report("casc-read-meets-write", $sformatf("%0d reads of u_casc, %0d held a cycle by a port A write of their word, match",
                                              count, casc_meets - start_cycles));

    // (c) a read still pending when a clear pass starts is answered with zero
    scenario = "read pending at clear";
    for (int lead = 1; lead <= 3; lead++) begin
      pending_at_clear[lead] = 0;
      for (int select = 0; select < 4; select++) begin
        for (int wanted = 0; wanted < 3; wanted++) begin
          while (phase != 2'(wanted)) begin
            step();
          end
          mem_req = 1'b1;
          mem_sel = 2'(select);
          mem_addr = random_address(2'(select));
          clear_countdown = lead;
          if (lead == 1) begin
            run = 1'b0;
            pop = 1'b0;
          end
          step();
          mem_req = 1'b0;
          if (lead > 1) begin
            step(lead - 1);
          end
          if (!clear) begin
            $error("gate-cosim lane: the clear pass did not start %0d cycles after the read", lead);
            $finish;
          end
          if (u_new.access_pending) begin
            pending_at_clear[lead]++;
            step();
            if (now_out.mem_done !== 1'b1 || now_out.mem_rdata !== '0 || old_out.mem_done !== 1'b1 ||
                old_out.mem_rdata !== '0) begin
              $error("gate-cosim lane: a read pending at clear gave done %b data %h (2.0), done %b data %h (1.1)",
                     now_out.mem_done, now_out.mem_rdata, old_out.mem_done, old_out.mem_rdata);
              $finish;
            end
          end
          start_run();
        end
      end
      if (pending_at_clear[lead] == 0) begin
        $error("gate-cosim lane: no read was pending when clear rose %0d cycles after it", lead);
        $finish;
      end
    end
    report("read-pending-at-clear", $sformatf("reads issued 1, 2 and 3 cycles before clear rose, %0d, %0d and %0d of 12 still pending, answered with done and zero data, match",
                                              pending_at_clear[1], pending_at_clear[2], pending_at_clear[3]));

    // random traffic: block ends of every level, energy steps, threshold writes, configuration,
    // diagnostic reads and resets in mid-traffic
    scenario = "random traffic";
    start_cycles = cycles;
    for (int episode = 0; episode < EPISODES; episode++) begin
      if (episode % 6 == 5) begin
        @(negedge clk);
        #($urandom_range(3000) * 1ps);
        rst_n = 1'b0;
        step(1 + $urandom_range(4));
        @(negedge clk);
        #($urandom_range(3000) * 1ps);
        rst_n = 1'b1;
        step();
        load_energy(4'($urandom_range(15)));
      end else begin
        load_slot(before_block_end(1 + episode % LEVELS, 2 + $urandom_range(30)));
      end
      start_run(48 + $urandom_range(30));
      for (int action = 0; action < 60; action++) begin
        case ($urandom_range(19))
          0: load_energy(4'($urandom_range(15)));
          1: random_configuration();
          default: random_access();
        endcase
        step($urandom_range(40));
      end
    end
    report("random-traffic", $sformatf("%0d episodes in %0d cycles, %0d level-1 block ends, %0d partial hits (some windows over threshold, not all), %0d answers, %0d diagnostic reads of channel memories, %0d u_casc reads held by a write, match",
                                       EPISODES, cycles - start_cycles, block_ends, hits, answers, spare_reads, casc_meets));

    $display("GATE COSIM PASS");
    $finish;
  end

  initial begin
    #20ms;
    $error("gate-cosim lane: watchdog");
    $finish;
  end

endmodule
