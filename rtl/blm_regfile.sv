module blm_regfile
  import blm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,

  // spi requests, held in the spi_sclk domain
  input  logic                   spi_request,
  input  logic                   spi_cancel,
  input  logic                   spi_write,
  input  logic [6:0]             spi_address,
  input  logic [31:0]            spi_write_data,
  output logic                   spi_acknowledge,
  output logic                   spi_cancel_acknowledge,
  output logic [31:0]            spi_read_data,

  // configuration
  output logic [1:0]             fe_reset,
  output logic [TURN_W-1:0]      turn_length,
  output logic [3:0]             energy,
  output logic                   energy_load,
  output logic                   slot_load,
  output logic [SLOT_W-1:0]      slot_load_value,
  output logic [5:0][15:0]       gain,
  output logic [5:0][15:0]       offset,
  output logic [5:0][11:0]       mask,
  output logic                   arm_a,
  output logic                   arm_b,
  output logic                   irq,

  // core state
  input  logic [SLOT_W-1:0]      slot_count,
  input  logic [31:0]            pop_count_a,
  input  logic [31:0]            pop_count_b,
  input  logic                   permit_a_state,
  input  logic                   permit_b_state,
  input  logic                   run,
  input  logic                   clear,
  input  logic [1:0]             reload_busy,
  input  logic [STATUS_W-1:0]    status_set,
  input  logic [1:0]             hit_valid,
  input  logic [1:0][1:0]        hit_channel,
  input  logic [1:0][11:0]       hit,

  // memory bist
  output logic                   bist_start,
  input  logic                   bist_running,
  input  logic                   bist_done,
  input  logic                   bist_pass,
  input  logic [9:0]             bist_fail,
  input  logic                   bist_finish,

  // lane access, index is the lane
  output logic [1:0]             thr_req,
  output logic                   thr_write,
  output logic [9:0]             thr_addr,
  output logic [31:0]            thr_wdata,
  input  logic [1:0]             thr_done,
  input  logic [1:0][31:0]       thr_rdata,
  output logic [1:0]             mem_req,
  output logic [1:0]             mem_sel,
  output logic [8:0]             mem_addr,
  input  logic [1:0]             mem_done,
  input  logic [1:0][31:0]       mem_rdata,
  output logic [1:0]             win_req,
  output logic [1:0]             win_channel,
  output logic [3:0]             win_sel,
  input  logic [1:0]             win_done,
  input  logic [1:0][31:0]       win_rdata
);

  localparam int CHANNELS = 6;

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    WAIT
  } state_t;

  state_t                   state;
  logic                     request_sync;
  logic                     request_seen;
  logic                     cancel_sync;
  logic                     pending;
  logic                     cancel_pending;
  logic                     capture;
  logic                     command_write;
  logic [6:0]               command_address;
  logic [31:0]              command_data;
  logic                     command_clk;

  // request capture
  blm_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(spi_request),
    .q(request_sync)
  );

  blm_sync #(
    .WIDTH(1)
  ) u_cancel_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(spi_cancel),
    .q(cancel_sync)
  );

  // a toggle that already differs when the core leaves reset is a request made while clk was stopped,
  // and it is executed like any other. A cancel seen with its request still pending answers both
  // without executing, and a cancel seen after the request has executed is only answered
  assign pending = request_sync != request_seen;
  assign cancel_pending = cancel_sync != spi_cancel_acknowledge;
  assign capture = state == IDLE && pending && !cancel_pending;

  blm_clock_gate u_command_gate (
    .clk(clk),
    .enable(capture),
    .test_enable(test_enable),
    .gclk(command_clk)
  );

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      command_write <= 1'b0;
      command_address <= '0;
      command_data <= '0;
    end else begin
      command_write <= spi_write;
      command_address <= spi_address;
      command_data <= spi_write_data;
    end
  end

  // decode
  logic                     execute;
  logic                     execute_write;
  logic                     execute_read;
  logic                     channel_valid;
  logic [2:0]               channel;
  logic                     select_gain_offset;
  logic                     select_mask;
  logic                     select_trip;
  logic                     select_thr_data;
  logic                     select_mem_data;
  logic                     select_window_data;
  logic                     memory_blocked;

  assign execute = state == EXECUTE;
  assign execute_write = execute && command_write;
  assign execute_read = execute && !command_write;
  assign channel = command_address[2:0];
  assign channel_valid = command_address[2:0] < 3'(CHANNELS);
  assign select_gain_offset = command_address[6:3] == REG_GAIN_OFFSET[6:3] && channel_valid;
  assign select_mask = command_address[6:3] == REG_MASK[6:3] && channel_valid;
  assign select_trip = command_address[6:3] == REG_TRIP[6:3] && channel_valid;
  assign select_thr_data = command_address == REG_THR_DATA;
  assign select_mem_data = command_address == REG_MEM_DATA;
  assign select_window_data = command_address == REG_WINDOW_DATA;
  assign memory_blocked = bist_running || clear;

  // memory and window selection
  logic [10:0]              thr_address;
  logic [12:0]              mem_address;
  logic [6:0]               window_select;
  logic [3:0]               memory;
  logic                     mem_lane;
  logic                     mem_valid;
  logic [2:0]               window_channel;
  logic                     win_lane;
  logic                     win_valid;
  logic                     thr_lane;

  assign thr_lane = thr_address[10];

  assign memory = mem_address[12:9];
  assign mem_valid = memory < 4'd8;
  assign mem_lane = memory >= 4'd6 ? memory[0] : memory >= 4'd3;
  assign mem_addr = mem_address[8:0];

  always_comb begin
    if (memory >= 4'd6) begin
      mem_sel = 2'd3;
    end else if (memory >= 4'd3) begin
      mem_sel = 2'(memory - 4'd3);
    end else begin
      mem_sel = memory[1:0];
    end
  end

  assign window_channel = window_select[6:4];
  assign win_valid = window_channel < 3'(CHANNELS) && window_select[3:0] < 4'(WINDOWS);
  assign win_lane = window_channel >= 3'd3;
  assign win_channel = win_lane ? 2'(window_channel - 3'd3) : window_channel[1:0];
  assign win_sel = window_select[3:0];

  // access sequence
  logic                     thr_start;
  logic                     mem_start;
  logic                     win_start;
  logic                     access_start;
  logic                     access_lane;
  logic                     access_done;
  logic [31:0]              access_data;
  logic                     plain_done;
  logic                     complete;
  logic                     complete_read;

  assign thr_start = execute && select_thr_data && !memory_blocked;
  assign mem_start = execute_read && select_mem_data && !memory_blocked && mem_valid;
  assign win_start = execute_read && select_window_data && !memory_blocked && win_valid;
  assign access_start = thr_start || mem_start || win_start;
  assign plain_done = execute && !access_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      thr_req <= '0;
      mem_req <= '0;
      win_req <= '0;
      access_lane <= 1'b0;
    end else begin
      thr_req <= {thr_start && thr_lane, thr_start && !thr_lane};
      mem_req <= {mem_start && mem_lane, mem_start && !mem_lane};
      win_req <= {win_start && win_lane, win_start && !win_lane};
      if (access_start) begin
        access_lane <= thr_start ? thr_lane : mem_start ? mem_lane : win_lane;
      end
    end
  end

  assign thr_write = command_write;
  assign thr_addr = thr_address[9:0];
  assign thr_wdata = command_data;

  assign access_done = state == WAIT && (thr_done[access_lane] || mem_done[access_lane] || win_done[access_lane]);

  always_comb begin
    if (thr_done[access_lane]) begin
      access_data = thr_rdata[access_lane];
    end else if (mem_done[access_lane]) begin
      access_data = mem_rdata[access_lane];
    end else begin
      access_data = win_rdata[access_lane];
    end
  end

  assign complete = plain_done || access_done;
  assign complete_read = complete && !command_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      request_seen <= 1'b0;
      spi_acknowledge <= 1'b0;
      spi_cancel_acknowledge <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (cancel_pending) begin
            spi_cancel_acknowledge <= cancel_sync;
            request_seen <= request_sync;
            spi_acknowledge <= request_sync;
          end else if (capture) begin
            state <= EXECUTE;
            request_seen <= request_sync;
          end
        end
        EXECUTE: begin
          state <= access_start ? WAIT : IDLE;
        end
        default: begin
          if (access_done) begin
            state <= IDLE;
          end
        end
      endcase
      if (complete) begin
        spi_acknowledge <= request_seen;
      end
    end
  end

  // write strobes
  logic                     write_control;
  logic                     write_turn_length;
  logic                     write_energy;
  logic                     write_slot_count;
  logic                     write_permit;
  logic                     write_status;
  logic                     write_irq_enable;
  logic                     write_bist;
  logic                     write_thr_address;
  logic                     write_mem_address;
  logic                     write_window_select;
  logic                     thr_step;

  assign write_control = execute_write && command_address == REG_CONTROL;
  assign write_turn_length = execute_write && command_address == REG_TURN_LENGTH;
  assign write_energy = execute_write && command_address == REG_ENERGY;
  assign write_slot_count = execute_write && command_address == REG_SLOT_COUNT;
  assign write_permit = execute_write && command_address == REG_PERMIT;
  assign write_status = execute_write && command_address == REG_STATUS;
  assign write_irq_enable = execute_write && command_address == REG_IRQ_ENABLE;
  assign write_bist = execute_write && command_address == REG_BIST;
  assign write_thr_address = execute_write && command_address == REG_THR_ADDR;
  assign write_mem_address = execute_write && command_address == REG_MEM_ADDR;
  assign write_window_select = execute_write && command_address == REG_WINDOW_SEL;

  // every THR_DATA access steps the address once it is done, also when it was dropped
  assign thr_step = complete && select_thr_data;

  // configuration registers
  logic                     setting_enable;
  logic                     setting_clk;
  logic [1:0]               control;
  logic [15:0]              irq_enable;

  assign setting_enable = write_control || write_turn_length || write_energy || write_irq_enable
      || write_thr_address || write_mem_address || write_window_select || thr_step;

  blm_clock_gate u_setting_gate (
    .clk(clk),
    .enable(setting_enable),
    .test_enable(test_enable),
    .gclk(setting_clk)
  );

  always_ff @(posedge setting_clk or negedge rst_n) begin
    if (!rst_n) begin
      control <= '0;
      turn_length <= TURN_DEFAULT;
      energy <= '0;
      irq_enable <= '0;
      thr_address <= '0;
      mem_address <= '0;
      window_select <= '0;
    end else begin
      if (write_control) begin
        control <= command_data[1:0];
      end
      if (write_turn_length) begin
        turn_length <= command_data[TURN_W-1:0];
      end
      if (write_energy) begin
        energy <= command_data[3:0];
      end
      if (write_irq_enable) begin
        irq_enable <= command_data[STATUS_W-1:0];
      end
      if (write_thr_address) begin
        thr_address <= command_data[10:0];
      end else if (thr_step) begin
        thr_address <= thr_address + 11'd1;
      end
      if (write_mem_address) begin
        mem_address <= command_data[12:0];
      end
      if (write_window_select) begin
        window_select <= command_data[6:0];
      end
    end
  end

  assign fe_reset = control;
  assign slot_load_value = command_data[SLOT_W-1:0];

  logic [CHANNELS-1:0][31:0] gain_offset;
  logic [CHANNELS-1:0][11:0] mask_value;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic        gain_offset_clk;
    logic        mask_clk;
    logic [31:0] gain_offset_q;
    logic [11:0] mask_q;

    blm_clock_gate u_gain_offset_gate (
      .clk(clk),
      .enable(execute_write && select_gain_offset && channel == 3'(c)),
      .test_enable(test_enable),
      .gclk(gain_offset_clk)
    );

    always_ff @(posedge gain_offset_clk or negedge rst_n) begin
      if (!rst_n) begin
        gain_offset_q <= 32'h0000_0100;
      end else begin
        gain_offset_q <= command_data;
      end
    end

    blm_clock_gate u_mask_gate (
      .clk(clk),
      .enable(execute_write && select_mask && channel == 3'(c)),
      .test_enable(test_enable),
      .gclk(mask_clk)
    );

    always_ff @(posedge mask_clk or negedge rst_n) begin
      if (!rst_n) begin
        mask_q <= '0;
      end else begin
        mask_q <= command_data[11:0];
      end
    end

    assign gain_offset[c] = gain_offset_q;
    assign mask_value[c] = mask_q;
    assign gain[c] = gain_offset_q[15:0];
    assign offset[c] = gain_offset_q[31:16];
    assign mask[c] = mask_q;
  end

  // commands
  // a reload written during bist waits for its end, because the reload reads the threshold memories
  logic                     energy_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_pending <= 1'b0;
      energy_load <= 1'b0;
      slot_load <= 1'b0;
      arm_a <= 1'b0;
      arm_b <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      energy_pending <= (write_energy || energy_pending) && bist_running;
      energy_load <= (write_energy || energy_pending) && !bist_running;
      slot_load <= write_slot_count;
      arm_a <= write_permit && command_data[0];
      arm_b <= write_permit && command_data[1];
      bist_start <= write_bist && command_data[0] && !bist_running;
    end
  end

  // status
  logic                     reload_last;
  logic                     reload_any;
  logic [STATUS_W-1:0]      status;
  logic [STATUS_W-1:0]      status_event;
  logic [STATUS_W-1:0]      status_clear;
  logic [CHANNELS-1:0][11:0] trip;
  logic [CHANNELS-1:0][11:0] trip_event;

  assign reload_any = |reload_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reload_last <= 1'b0;
    end else begin
      reload_last <= reload_any;
    end
  end

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      trip_event[c] = '0;
    end
    for (int l = 0; l < 2; l++) begin
      for (int k = 0; k < 3; k++) begin
        if (hit_valid[l] && hit_channel[l] == 2'(k)) begin
          trip_event[3 * l + k] = hit[l];
        end
      end
    end
  end

  always_comb begin
    status_event = status_set;
    status_event[ST_TRIP] = status_set[ST_TRIP] || (|trip_event);
    status_event[ST_RELOAD_DONE] = status_set[ST_RELOAD_DONE] || (reload_last && !reload_any);
    status_event[ST_BIST_DONE] = status_set[ST_BIST_DONE] || bist_finish;
  end

  // an event in the cycle of a clearing write wins, so that no event is lost
  assign status_clear = write_status ? command_data[STATUS_W-1:0] : '0;

  // status and trip bits are clocked only by a write or by an event that sets a new bit
  logic                     status_enable;
  logic                     status_clk;

  assign status_enable = write_status || (|(status_event & ~status));

  blm_clock_gate u_status_gate (
    .clk(clk),
    .enable(status_enable),
    .test_enable(test_enable),
    .gclk(status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | status_event;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(status & irq_enable);
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_trip
    logic        trip_write;
    logic [11:0] trip_clear;
    logic        trip_enable;
    logic        trip_clk;

    assign trip_write = execute_write && select_trip && channel == 3'(c);
    assign trip_clear = trip_write ? command_data[11:0] : '0;
    assign trip_enable = trip_write || (|(trip_event[c] & ~trip[c]));

    blm_clock_gate u_gate (
      .clk(clk),
      .enable(trip_enable),
      .test_enable(test_enable),
      .gclk(trip_clk)
    );

    always_ff @(posedge trip_clk or negedge rst_n) begin
      if (!rst_n) begin
        trip[c] <= '0;
      end else begin
        trip[c] <= (trip[c] & ~trip_clear) | trip_event[c];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
      end else begin
        assert (trip_enable || ((trip[c] & ~trip_clear) | trip_event[c]) == trip[c]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (status_enable || ((status & ~status_clear) | status_event) == status);
    end
  end

  // snapshot
  logic                     snapshot;
  logic                     snapshot_clk;
  logic [31:0]              cycle_count;
  logic [31:0]              snap_pop_a;
  logic [31:0]              snap_pop_b;
  logic [31:0]              snap_cycle;

  assign snapshot = execute_read && command_address == REG_SNAP_SLOT;

  // the upper half steps on a carry registered one cycle ahead, so no path runs through all 32 bits
  logic [15:0]              cycle_low;
  logic [15:0]              cycle_high;
  logic                     cycle_carry;

  logic                     cycle_high_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_low <= '0;
      cycle_carry <= 1'b0;
    end else begin
      cycle_low <= cycle_low + 16'd1;
      cycle_carry <= cycle_low == 16'hFFFE;
    end
  end

  blm_clock_gate u_cycle_high_gate (
    .clk(clk),
    .enable(cycle_carry),
    .test_enable(test_enable),
    .gclk(cycle_high_clk)
  );

  always_ff @(posedge cycle_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_high <= '0;
    end else begin
      cycle_high <= cycle_high + 16'd1;
    end
  end

  assign cycle_count = {cycle_high, cycle_low};

  blm_clock_gate u_snapshot_gate (
    .clk(clk),
    .enable(snapshot),
    .test_enable(test_enable),
    .gclk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_pop_a <= '0;
      snap_pop_b <= '0;
      snap_cycle <= '0;
    end else begin
      snap_pop_a <= pop_count_a;
      snap_pop_b <= pop_count_b;
      snap_cycle <= cycle_count;
    end
  end

  // read data
  logic [31:0]              register_data;
  logic [31:0]              read_value;
  logic                     read_clk;

  always_comb begin
    register_data = '0;
    case (command_address)
      REG_ID: register_data = CHIP_ID;
      REG_CONTROL: register_data[1:0] = control;
      REG_TURN_LENGTH: register_data[TURN_W-1:0] = turn_length;
      REG_ENERGY: register_data[3:0] = energy;
      REG_SLOT_COUNT: register_data[SLOT_W-1:0] = slot_count;
      REG_SNAP_SLOT: register_data[SLOT_W-1:0] = slot_count;
      REG_SNAP_POP_A: register_data = snap_pop_a;
      REG_SNAP_POP_B: register_data = snap_pop_b;
      REG_SNAP_CYCLE: register_data = snap_cycle;
      REG_PERMIT: register_data[5:0] = {bist_running, reload_any, clear, run, permit_b_state, permit_a_state};
      REG_STATUS: register_data[STATUS_W-1:0] = status;
      REG_IRQ_ENABLE: register_data[STATUS_W-1:0] = irq_enable;
      REG_BIST: register_data = {6'd0, bist_fail, 13'd0, bist_pass, bist_done, bist_running};
      REG_THR_ADDR: register_data[10:0] = thr_address;
      REG_MEM_ADDR: register_data[12:0] = mem_address;
      REG_WINDOW_SEL: register_data[6:0] = window_select;
      default: begin
        if (select_gain_offset) begin
          register_data = gain_offset[channel];
        end else if (select_mask) begin
          register_data[11:0] = mask_value[channel];
        end else if (select_trip) begin
          register_data[11:0] = trip[channel];
        end
      end
    endcase
  end

  assign read_value = state == WAIT ? access_data : register_data;

  blm_clock_gate u_read_gate (
    .clk(clk),
    .enable(complete_read),
    .test_enable(test_enable),
    .gclk(read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_read_data <= '0;
    end else begin
      spi_read_data <= read_value;
    end
  end

endmodule
