module blm_slot_timer
  import blm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,

  // front-end FIFOs, read side
  input  logic                fifo_a_empty,
  input  logic                fifo_a_frame,
  input  logic                fifo_a_overflow,
  output logic                fifo_a_pop,
  input  logic                fifo_b_empty,
  input  logic                fifo_b_frame,
  input  logic                fifo_b_overflow,
  output logic                fifo_b_pop,

  // register file and memory BIST
  input  logic [1:0]          fe_reset,
  input  logic [TURN_W-1:0]   turn_length,
  input  logic                slot_load,
  input  logic [SLOT_W-1:0]   slot_load_value,
  input  logic                bist_start,
  input  logic                bist_running,

  // lanes: cascade state valid after the last clear pass
  input  logic [1:0]          lanes_ready,

  // cadence to the lanes
  output logic [1:0]          phase,
  output logic                run,
  output logic                pop,
  output logic                first,
  output logic [SLOT_W-1:0]   slot,
  output logic                clear,
  output logic [8:0]          clear_addr,

  // events
  output logic                link_error,
  output logic [STATUS_W-1:0] status_set
);

  localparam int DRAIN_CYCLES = 48;
  localparam int ALIGN_WAIT_CYCLES = 24;
  localparam int CLEAR_LAST = CLEAR_WORDS - 1;

  typedef enum logic [1:0] {
    DRAIN = 2'd0,
    SEEK = 2'd1,
    RUN = 2'd2
  } state_t;

  typedef struct packed {
    logic overflow_a;
    logic overflow_b;
    logic underflow_a;
    logic underflow_b;
    logic frame_a;
    logic frame_b;
    logic lane_mismatch;
    logic group_reset;
  } link_errors_t;

  state_t            state_q;
  state_t            state_next;
  logic [1:0]        phase_q;
  logic [5:0]        drain_count_q;
  logic [4:0]        wait_a_q;
  logic [4:0]        wait_b_q;
  logic [1:0]        align_count_q;
  logic [TURN_W-1:0] turn_position_q;
  logic [SLOT_W-1:0] slot_q;
  logic              first_q;
  link_errors_t      errors;
  link_errors_t      errors_q;
  logic              timeout_q;
  logic              clear_q;
  logic [8:0]        clear_addr_q;
  logic              clear_pending_q;
  logic              clear_done_q;
  logic [1:0]        bist_history_q;

  logic head_a;
  logic head_b;
  logic both_heads;
  logic in_drain;
  logic in_seek;
  logic in_run;
  logic leave;
  logic drain_done;
  logic wait_a;
  logic wait_b;
  logic timeout_a;
  logic timeout_b;
  logic start_run;
  logic pop_slot;
  logic pop_run;
  logic turn_start;
  logic bist_busy;
  logic bist_quiet;
  logic clear_abort;
  logic clear_start;
  logic clear_end;

  assign in_drain = state_q == DRAIN;
  assign in_seek = state_q == SEEK;
  assign in_run = state_q == RUN;

  // phase counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= 2'd0;
    end else if (phase_q == 2'd2) begin
      phase_q <= 2'd0;
    end else begin
      phase_q <= phase_q + 2'd1;
    end
  end

  // fifo heads
  assign head_a = ~fifo_a_empty & fifo_a_frame;
  assign head_b = ~fifo_b_empty & fifo_b_frame;
  assign both_heads = head_a & head_b;

  // lane controller
  assign link_error = |errors_q;
  assign bist_busy = bist_start | bist_running;
  assign leave = link_error | slot_load | bist_busy;
  assign drain_done = drain_count_q == 6'(DRAIN_CYCLES - 1);
  assign start_run = in_seek & both_heads & (align_count_q == 2'd2) & (phase_q == 2'd2);

  always_comb begin
    state_next = state_q;
    case (state_q)
      DRAIN: begin
        if (!leave && drain_done && !clear_q && !clear_pending_q && &lanes_ready) begin
          state_next = SEEK;
        end
      end
      SEEK: begin
        if (leave) begin
          state_next = DRAIN;
        end else if (start_run) begin
          state_next = RUN;
        end
      end
      RUN: begin
        if (leave) begin
          state_next = DRAIN;
        end
      end
      default: begin
        state_next = DRAIN;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= DRAIN;
    end else begin
      state_q <= state_next;
    end
  end

  // drain for 16 slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_count_q <= '0;
    end else if (!in_drain || leave) begin
      drain_count_q <= '0;
    end else if (!drain_done) begin
      drain_count_q <= drain_count_q + 6'd1;
    end
  end

  // in seek a frame word waits 8 slots for the other lane, then it is discarded
  assign wait_a = in_seek & head_a & ~head_b;
  assign wait_b = in_seek & head_b & ~head_a;
  assign timeout_a = wait_a & (wait_a_q == 5'(ALIGN_WAIT_CYCLES));
  assign timeout_b = wait_b & (wait_b_q == 5'(ALIGN_WAIT_CYCLES));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_a_q <= '0;
    end else if (!wait_a || timeout_a) begin
      wait_a_q <= '0;
    end else begin
      wait_a_q <= wait_a_q + 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_b_q <= '0;
    end else if (!wait_b || timeout_b) begin
      wait_b_q <= '0;
    end else begin
      wait_b_q <= wait_b_q + 5'd1;
    end
  end

  // both frame words visible: run starts in the first phase 0 that is at
  // least three cycles later, so the later FIFO holds one whole word at
  // every pop whatever the forwarded clocks' phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_count_q <= '0;
    end else if (!in_seek || !both_heads) begin
      align_count_q <= '0;
    end else if (align_count_q != 2'd2) begin
      align_count_q <= align_count_q + 2'd1;
    end
  end

  // pops
  assign pop_slot = in_run & (phase_q == 2'd0);
  assign pop_run = pop_slot & ~fifo_a_empty & ~fifo_b_empty;

  always_comb begin
    case (state_q)
      DRAIN: begin
        fifo_a_pop = 1'b1;
        fifo_b_pop = 1'b1;
      end
      SEEK: begin
        fifo_a_pop = ~fifo_a_frame | timeout_a;
        fifo_b_pop = ~fifo_b_frame | timeout_b;
      end
      RUN: begin
        fifo_a_pop = pop_run;
        fifo_b_pop = pop_run;
      end
      default: begin
        fifo_a_pop = 1'b0;
        fifo_b_pop = 1'b0;
      end
    endcase
  end

  // turn position and slot counter
  assign turn_start = turn_position_q == '0;

  logic turn_enable;
  logic turn_clk;
  logic slot_enable;
  logic slot_clk;

  assign turn_enable = start_run | pop_run;

  blm_clock_gate u_turn_gate (
    .clk(clk),
    .enable(turn_enable),
    .test_enable(test_enable),
    .gclk(turn_clk)
  );

  always_ff @(posedge turn_clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_position_q <= '0;
    end else if (start_run) begin
      turn_position_q <= '0;
    end else if (turn_position_q >= turn_length - 1'b1) begin
      turn_position_q <= '0;
    end else begin
      turn_position_q <= turn_position_q + 1'b1;
    end
  end

  assign slot_enable = slot_load | pop_run;

  blm_clock_gate u_slot_gate (
    .clk(clk),
    .enable(slot_enable),
    .test_enable(test_enable),
    .gclk(slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_q <= '0;
    end else if (slot_load) begin
      slot_q <= slot_load_value;
    end else begin
      slot_q <= slot_q + 1'b1;
    end
  end

  always_ff @(posedge turn_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_q <= 1'b0;
    end else begin
      first_q <= start_run;
    end
  end

  // link errors are reported one cycle after the pop that shows them, and a
  // FIFO that FE_RESET empties counts as a group reset alone
  assign errors.overflow_a = fifo_a_overflow;
  assign errors.overflow_b = fifo_b_overflow;
  assign errors.underflow_a = pop_slot & fifo_a_empty & ~fe_reset[0];
  assign errors.underflow_b = pop_slot & fifo_b_empty & ~fe_reset[1];
  assign errors.frame_a = pop_run & (fifo_a_frame != turn_start);
  assign errors.frame_b = pop_run & (fifo_b_frame != turn_start);
  assign errors.lane_mismatch = pop_run & (fifo_a_frame != fifo_b_frame);
  assign errors.group_reset = |fe_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      errors_q <= '0;
      timeout_q <= 1'b0;
    end else begin
      errors_q <= errors;
      timeout_q <= timeout_a | timeout_b;
    end
  end

  // clear pass after reset, after BIST (from the third cycle with BIST idle)
  // and after a slot counter load, restarted by BIST or a load
  assign bist_quiet = ~bist_busy & (bist_history_q == 2'b00);
  assign clear_abort = bist_busy | slot_load;
  assign clear_start = clear_pending_q & bist_quiet & ~slot_load;
  assign clear_end = clear_q & (clear_addr_q == 9'(CLEAR_LAST));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_history_q <= '0;
    end else begin
      bist_history_q <= {bist_history_q[0], bist_busy};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_pending_q <= 1'b1;
    end else if (clear_abort) begin
      clear_pending_q <= 1'b1;
    end else if (clear_start) begin
      clear_pending_q <= 1'b0;
    end
  end

  logic clear_enable;
  logic clear_clk;

  assign clear_enable = clear_abort | clear_start | clear_q;

  blm_clock_gate u_clear_gate (
    .clk(clk),
    .enable(clear_enable),
    .test_enable(test_enable),
    .gclk(clear_clk)
  );

  always_ff @(posedge clear_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_q <= 1'b0;
      clear_addr_q <= '0;
    end else if (clear_abort) begin
      clear_q <= 1'b0;
      clear_addr_q <= '0;
    end else if (clear_start) begin
      clear_q <= 1'b1;
      clear_addr_q <= '0;
    end else if (clear_end) begin
      clear_q <= 1'b0;
      clear_addr_q <= '0;
    end else begin
      clear_addr_q <= clear_addr_q + 9'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_done_q <= 1'b0;
    end else begin
      clear_done_q <= clear_end & ~clear_abort;
    end
  end

  // outputs
  assign phase = phase_q;
  assign run = in_run;
  assign pop = pop_run;
  assign first = first_q;
  assign slot = slot_q;
  assign clear = clear_q;
  assign clear_addr = clear_addr_q;

  always_comb begin
    status_set = '0;
    status_set[ST_LINK_ERROR] = link_error;
    status_set[ST_OVERFLOW_A] = errors_q.overflow_a;
    status_set[ST_OVERFLOW_B] = errors_q.overflow_b;
    status_set[ST_UNDERFLOW_A] = errors_q.underflow_a;
    status_set[ST_UNDERFLOW_B] = errors_q.underflow_b;
    status_set[ST_FRAME_A] = errors_q.frame_a;
    status_set[ST_FRAME_B] = errors_q.frame_b;
    status_set[ST_LANE_MISMATCH] = errors_q.lane_mismatch;
    status_set[ST_GROUP_RESET] = errors_q.group_reset;
    status_set[ST_ALIGN_TIMEOUT] = timeout_q;
    status_set[ST_CLEAR_DONE] = clear_done_q;
  end

endmodule
