module blm_cascade
  import blm_pkg::*;
#(
  parameter int STAGED_W = LONG_W + 1
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 test_enable,
  input  logic                                 clear,

  input  logic [1:0]                           phase,
  input  logic                                 pop,
  input  logic [SLOT_W-1:0]                    slot,
  input  logic [2:0][LONG_W-1:0]               long_sum,

  input  logic [2:0][WINDOWS-1:0][31:0]        threshold,
  input  logic                                 threshold_changed,
  input  logic                                 reload_finished,
  output logic                                 recompare_busy,
  output logic                                 ready,

  // a diagnostic read takes the spare slot that starts with hold
  input  logic                                 hold,

  // to the comparison, stage 5
  output logic [LEVELS-1:0]                    level_end,
  output logic [2:0][LEVELS-1:0][STAGED_W-1:0] level_bound,
  output logic                                 flag_write,
  output logic [1:0]                           flag_channel,
  output logic [3:0]                           flag_level,
  output logic                                 flag_value,

  // block histories in the spare phase of the channel memories
  output logic [2:0]                           hist_access,
  output logic                                 hist_write,
  output logic [8:0]                           hist_addr,
  output logic [31:0]                          hist_din,
  input  logic [2:0][31:0]                     hist_data,

  // sums and staged words
  output logic                                 casc_write,
  output logic [7:0]                           casc_write_addr,
  output logic [31:0]                          casc_write_data,
  output logic                                 casc_read,
  output logic [7:0]                           casc_read_addr,
  input  logic [31:0]                          casc_data
);

  localparam int BLOCK_W = SLOT_W - 8;
  localparam int WIDE_W = 48;
  localparam logic [WIDE_W-1:0] NEVER = WIDE_W'(2 ** LONG_W);

  // slot pipeline: block ends are known at the pop and used in stage 5
  logic [7:1]           pop_delay;
  logic [LEVELS-1:0]    ends;
  logic [LEVELS-1:0]    ends_q;
  logic [LEVELS-1:0]    ends_late;
  logic                 block_end_pop;
  logic [BLOCK_W-1:0]   target_block;
  logic [BLOCK_W-1:0]   end_block;

  for (genvar level = 0; level < LEVELS; level++) begin : g_ends
    assign ends[level] = &slot[8 + 2 * level - 1:0];
  end

  assign block_end_pop = pop & ends[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_delay <= '0;
    end else begin
      pop_delay <= {pop_delay[6:1], pop};
    end
  end

  logic pop_load;
  logic pop_gclk;
  logic late_load;
  logic late_gclk;
  logic end_load;
  logic end_gclk;
  logic block_load;
  logic block_gclk;

  assign pop_load = clear | pop;
  assign late_load = clear | pop_delay[3];
  assign end_load = clear | pop_delay[4];
  assign block_load = clear | block_end_pop;

  blm_clock_gate u_pop_gate (
    .clk(clk),
    .enable(pop_load),
    .test_enable(test_enable),
    .gclk(pop_gclk)
  );

  blm_clock_gate u_late_gate (
    .clk(clk),
    .enable(late_load),
    .test_enable(test_enable),
    .gclk(late_gclk)
  );

  blm_clock_gate u_end_gate (
    .clk(clk),
    .enable(end_load),
    .test_enable(test_enable),
    .gclk(end_gclk)
  );

  blm_clock_gate u_block_gate (
    .clk(clk),
    .enable(block_load),
    .test_enable(test_enable),
    .gclk(block_gclk)
  );

  always_ff @(posedge pop_gclk or negedge rst_n) begin
    if (!rst_n) begin
      ends_q <= '0;
    end else if (clear) begin
      ends_q <= '0;
    end else begin
      ends_q <= ends;
    end
  end

  always_ff @(posedge late_gclk or negedge rst_n) begin
    if (!rst_n) begin
      ends_late <= '0;
    end else if (clear) begin
      ends_late <= '0;
    end else begin
      ends_late <= ends_q;
    end
  end

  always_ff @(posedge end_gclk or negedge rst_n) begin
    if (!rst_n) begin
      level_end <= '0;
    end else if (clear) begin
      level_end <= '0;
    end else begin
      level_end <= ends_late;
    end
  end

  // block counts of level 1: the block end being written back, and the next
  // block end, for which the staging reads the oldest blocks
  always_ff @(posedge pop_gclk or negedge rst_n) begin
    if (!rst_n) begin
      target_block <= '0;
    end else if (clear) begin
      target_block <= '0;
    end else begin
      target_block <= slot[SLOT_W-1:8] + (ends[0] ? BLOCK_W'(2) : BLOCK_W'(1));
    end
  end

  always_ff @(posedge block_gclk or negedge rst_n) begin
    if (!rst_n) begin
      end_block <= '0;
    end else if (clear) begin
      end_block <= '0;
    end else begin
      end_block <= slot[SLOT_W-1:8] + BLOCK_W'(1);
    end
  end

  // write-back: pending from the pop of a block end, so that no staging pass
  // starts before it, and ready once every channel has passed stage 5
  logic              writeback_pending;
  logic              writeback_ready;
  logic [LEVELS-1:0] writeback_more;
  logic              writeback_start;
  logic              stage_pending;
  logic              stage_start;
  logic              writeback_done;
  logic              stage_done;
  logic              stage_abort;
  logic              writeback_flight;

  logic more_load;
  logic more_gclk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writeback_pending <= 1'b0;
      writeback_ready <= 1'b0;
    end else if (clear) begin
      writeback_pending <= 1'b0;
      writeback_ready <= 1'b0;
    end else if (block_end_pop) begin
      writeback_pending <= 1'b1;
    end else if (pop_delay[7] && level_end[0]) begin
      writeback_ready <= 1'b1;
    end else if (writeback_start) begin
      writeback_pending <= 1'b0;
      writeback_ready <= 1'b0;
    end
  end

  assign more_load = clear | (~block_end_pop & pop_delay[7] & level_end[0]);

  blm_clock_gate u_more_gate (
    .clk(clk),
    .enable(more_load),
    .test_enable(test_enable),
    .gclk(more_gclk)
  );

  always_ff @(posedge more_gclk or negedge rst_n) begin
    if (!rst_n) begin
      writeback_more <= '0;
    end else if (clear) begin
      writeback_more <= '0;
    end else begin
      writeback_more <= {1'b0, level_end[LEVELS-1:1]};
    end
  end

  // the engine issues one item (channel, level) per cycle, each channel in the
  // spare phase of its memory, so that a slot carries one level of all three
  // channels. a slot starts in phase 2 and is skipped as a whole on hold
  typedef enum logic [1:0] {
    IDLE = 2'd0,
    WRITEBACK = 2'd1,
    STAGE = 2'd2
  } pass_t;

  pass_t      pass_q;
  logic [3:0] level_q;
  logic       slot_on_q;
  logic       slot_start;
  logic       slot_go;
  logic       issue;
  logic [1:0] issue_channel;
  logic       last_level;
  pass_t      slot_pass;
  logic       engine_load;
  logic       engine_gclk;

  assign slot_start = phase == 2'd2;
  assign issue_channel = phase == 2'd2 ? 2'd0 : phase == 2'd0 ? 2'd1 : 2'd2;
  assign writeback_start = slot_start & ~hold & ~clear & pass_q == IDLE & writeback_ready;
  assign stage_start = slot_start & ~hold & ~clear & pass_q == IDLE & ~writeback_pending & ~writeback_flight & stage_pending;
  assign slot_go = slot_start & ~hold & ~clear & (pass_q != IDLE | writeback_start | stage_start);
  assign slot_pass = writeback_start ? WRITEBACK : stage_start ? STAGE : pass_q;

  // a block end stops a staging pass at once. its staged words stay valid,
  // and the pass runs again after the write-back
  assign stage_abort = block_end_pop & pass_q == STAGE;
  assign issue = slot_start ? slot_go : slot_on_q & ~stage_abort & ~clear;
  assign last_level = level_q == 4'(LEVELS - 1) || (pass_q == WRITEBACK && !writeback_more[level_q]);

  assign engine_load = clear | stage_abort | slot_start | (issue & issue_channel == 2'd2);

  blm_clock_gate u_engine_gate (
    .clk(clk),
    .enable(engine_load),
    .test_enable(test_enable),
    .gclk(engine_gclk)
  );

  always_ff @(posedge engine_gclk or negedge rst_n) begin
    if (!rst_n) begin
      pass_q <= IDLE;
      level_q <= '0;
      slot_on_q <= 1'b0;
    end else if (clear || stage_abort) begin
      pass_q <= IDLE;
      level_q <= '0;
      slot_on_q <= 1'b0;
    end else begin
      if (slot_start) begin
        slot_on_q <= slot_go;
        pass_q <= slot_pass;
      end
      if (issue && issue_channel == 2'd2) begin
        if (last_level) begin
          pass_q <= IDLE;
          level_q <= '0;
        end else begin
          level_q <= level_q + 4'd1;
        end
      end
    end
  end

  // item pipeline: issued in t, memory data at the pins in t + 1, sums in
  // t + 2, word and held state written in t + 3, staged bound in t + 4. the
  // level field counts from 0 for level 1
  typedef struct packed {
    logic       valid;
    logic       writeback;
    logic       last;
    logic [1:0] channel;
    logic [3:0] level;
  } item_t;

  item_t item;
  item_t item_1;
  item_t item_2;
  item_t item_3;
  item_t item_4;

  assign item.valid = issue;
  assign item.writeback = slot_pass == WRITEBACK;
  assign item.last = issue_channel == 2'd2 && last_level;
  assign item.channel = issue_channel;
  assign item.level = level_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      item_1 <= '0;
      item_2 <= '0;
      item_3 <= '0;
      item_4 <= '0;
    end else if (clear) begin
      item_1 <= '0;
      item_2 <= '0;
      item_3 <= '0;
      item_4 <= '0;
    end else begin
      item_1 <= item;
      item_2 <= item_1;
      item_3 <= item_2;
      item_4 <= item_3;
    end
  end

  assign writeback_done = item_3.valid & item_3.writeback & item_3.last;

  // a staging pass reads the sums that the write-back writes, so it starts
  // only when the last of those writes is done
  assign writeback_flight = (item_1.valid & item_1.writeback) | (item_2.valid & item_2.writeback) | (item_3.valid & item_3.writeback);
  assign stage_done = item_4.valid & ~item_4.writeback & item_4.last;

  // staging runs after every write-back, after a clear pass and after every
  // change of the cached thresholds
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_pending <= 1'b1;
    end else if (clear || threshold_changed || writeback_done || stage_abort) begin
      stage_pending <= 1'b1;
    end else if (stage_start) begin
      stage_pending <= 1'b0;
    end
  end

  // a reload counts as busy until a staging pass that started after it ends
  logic recompare_wait;
  logic recompare_run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recompare_wait <= 1'b0;
      recompare_run <= 1'b0;
    end else begin
      if (reload_finished) begin
        recompare_wait <= 1'b1;
      end else if (stage_start) begin
        recompare_wait <= 1'b0;
      end else if ((clear || stage_abort) && recompare_run) begin
        recompare_wait <= 1'b1;
      end
      if (stage_start) begin
        recompare_run <= recompare_wait;
      end else if (clear || stage_abort || stage_done) begin
        recompare_run <= 1'b0;
      end
    end
  end

  assign recompare_busy = reload_finished | recompare_wait | recompare_run;

  // a clear pass leaves every held state over threshold and every bound at 0,
  // so the lane may run only after the staging pass that follows it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else if (clear) begin
      ready <= 1'b0;
    end else if (stage_done) begin
      ready <= 1'b1;
    end
  end

  // addresses, with the level field l = k - 1: history of level k at
  // 256 + 4l + (block count of level k mod 4), sum of level k of channel c at
  // 32c + l, staged word at 32c + 16 + l
  logic [BLOCK_W-1:0] block;
  logic [1:0]         position;

  assign block = item.writeback ? end_block : target_block;
  assign position = block[2 * item.level +: 2];

  // block of level k: the 256-slot sum for level 1, the level 1 sum for level 2,
  // and the sum of level k - 1 with two low bits dropped above
  logic [2:0][31:0] carry_q;
  logic [31:0]      carry;
  logic [31:0]      carry_2;
  logic [1:0]       channel_2;

  assign carry = item.level >= 4'd2 ? carry_q[item.channel] >> 2 : carry_q[item.channel];
  assign carry_2 = item_2.level >= 4'd2 ? carry_q[channel_2] >> 2 : carry_q[channel_2];

  assign hist_access = issue ? 3'(1) << item.channel : 3'd0;
  assign hist_write = item.writeback;
  assign hist_addr = {1'b1, 2'b00, item.level, position};
  assign hist_din = carry;

  assign casc_read = issue;
  assign casc_read_addr = {1'b0, item.channel, item.writeback, item.level};

  // t + 2: the new sum (write-back) or the staged word, sum less oldest block,
  // and the held state of the level from its stored sum
  logic [31:0] word_q;
  logic        reached_q;
  logic [31:0] limit_q;
  logic [31:0] limit;
  logic [31:0] operand;
  logic [31:0] word;
  logic        word_load;
  logic        word_gclk;

  // idle items still step through the channels with the phase, so the
  // operand selects are parked on channel 0 while their results are not loaded
  assign channel_2 = item_2.channel & {2{item_2.valid}};
  assign limit = threshold[channel_2][item_2.level + 4'd3];
  assign operand = item_2.writeback ? carry_2 : ~hist_data[channel_2];
  assign word = casc_data + operand + {31'b0, ~item_2.writeback};
  assign word_load = item_2.valid;

  blm_clock_gate u_word_gate (
    .clk(clk),
    .enable(word_load),
    .test_enable(test_enable),
    .gclk(word_gclk)
  );

  always_ff @(posedge word_gclk or negedge rst_n) begin
    if (!rst_n) begin
      word_q <= '0;
      reached_q <= 1'b0;
      limit_q <= '0;
    end else begin
      word_q <= word;
      reached_q <= casc_data >= limit;
      limit_q <= limit;
    end
  end

  // the 256-slot sum of a block end is held per channel and then replaced,
  // level by level, by the new sum of the level just written back
  for (genvar channel = 0; channel < 3; channel++) begin : g_carry
    logic        capture;
    logic        advance;
    logic        gclk;
    logic [31:0] value_q;

    assign capture = level_end[0] & pop_delay[5 + channel];
    assign advance = item_2.valid & item_2.writeback & item_2.channel == 2'(channel);

    blm_clock_gate u_gate (
      .clk(clk),
      .enable(capture | advance | clear),
      .test_enable(test_enable),
      .gclk(gclk)
    );

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        value_q <= '0;
      end else if (clear) begin
        value_q <= '0;
      end else if (advance) begin
        value_q <= word;
      end else begin
        value_q <= 32'(long_sum[channel]);
      end
    end

    assign carry_q[channel] = value_q;
  end

  // t + 3: write-back of the sum or the staged word, held state of the level
  assign casc_write = item_3.valid;
  assign casc_write_addr = {1'b0, item_3.channel, ~item_3.writeback, item_3.level};
  assign casc_write_data = word_q;

  assign flag_write = item_3.valid & ~item_3.writeback;
  assign flag_channel = item_3.channel;
  assign flag_level = item_3.level;
  assign flag_value = reached_q;

  // staged bound: with p[k] the staged word of level k, level k reaches T[k]
  // exactly when the 256-slot sum reaches V[k] = (T[k] - r[k]) * 4^(k-2),
  // where r[1] = p[1], r[2] = r[1] + p[2] and r[k] = r[k-1] / 4 + p[k]. r is
  // kept with 14 fraction bits, which hold r[9] exactly, so that every level
  // takes its bound from a fixed slice of T - r
  localparam int FRACTION = 2 * (LEVELS - 2);

  logic [2:0][WIDE_W-1:0] reach_q;
  logic [WIDE_W-1:0]      reach_base;
  logic [WIDE_W-1:0]      reach;
  logic [31:0]            limit_4;
  logic [1:0]             channel_3;
  logic                   limit_load;
  logic                   limit_gclk;

  assign channel_3 = item_3.channel & {2{item_3.valid}};

  always_comb begin
    if (item_3.level == 4'd0) begin
      reach_base = '0;
    end else if (item_3.level == 4'd1) begin
      reach_base = reach_q[channel_3];
    end else begin
      reach_base = reach_q[channel_3] >> 2;
    end
  end

  assign reach = reach_base + (WIDE_W'(word_q) << FRACTION);
  assign limit_load = item_3.valid;

  blm_clock_gate u_limit_gate (
    .clk(clk),
    .enable(limit_load),
    .test_enable(test_enable),
    .gclk(limit_gclk)
  );

  always_ff @(posedge limit_gclk or negedge rst_n) begin
    if (!rst_n) begin
      limit_4 <= '0;
    end else begin
      limit_4 <= limit_q;
    end
  end

  for (genvar channel = 0; channel < 3; channel++) begin : g_reach
    logic              enable;
    logic              gclk;
    logic [WIDE_W-1:0] value_q;

    assign enable = (item_3.valid & ~item_3.writeback & item_3.channel == 2'(channel)) | clear;

    blm_clock_gate u_gate (
      .clk(clk),
      .enable(enable),
      .test_enable(test_enable),
      .gclk(gclk)
    );

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        value_q <= '0;
      end else if (clear) begin
        value_q <= '0;
      end else begin
        value_q <= reach;
      end
    end

    assign reach_q[channel] = value_q;
  end

  // t + 4: bound clamped to 0 (always reached) .. 2^28 (never reached)
  logic signed [WIDE_W:0]          difference;
  logic [LEVELS-1:0][STAGED_W-1:0] bound;
  logic [1:0]                      channel_4;

  assign channel_4 = item_4.channel & {2{item_4.valid}};
  assign difference = $signed({1'b0, WIDE_W'(limit_4) << FRACTION}) - $signed({1'b0, reach_q[channel_4]});

  for (genvar level = 0; level < LEVELS; level++) begin : g_bound
    localparam int LOW = level < 2 ? FRACTION : FRACTION - 2 * (level - 1);

    always_comb begin
      if (difference[WIDE_W]) begin
        bound[level] = '0;
      end else if (|difference[WIDE_W-1:LONG_W + LOW]) begin
        bound[level] = STAGED_W'(NEVER);
      end else begin
        bound[level] = difference[LOW +: STAGED_W];
      end
    end
  end

  for (genvar channel = 0; channel < 3; channel++) begin : g_bound_channel
    for (genvar level = 0; level < LEVELS; level++) begin : g_bound_level
      logic                enable;
      logic                gclk;
      logic [STAGED_W-1:0] bound_q;

      assign enable = (item_4.valid & ~item_4.writeback & item_4.channel == 2'(channel) & item_4.level == 4'(level)) | clear;

      blm_clock_gate u_gate (
        .clk(clk),
        .enable(enable),
        .test_enable(test_enable),
        .gclk(gclk)
      );

      always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
          bound_q <= '0;
        end else if (clear) begin
          bound_q <= '0;
        end else begin
          bound_q <= bound[level];
        end
      end

      assign level_bound[channel][level] = bound_q;
    end
  end

endmodule
