module blm_mbist (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,

  // control
  input  logic                start,
  input  logic                memory_busy,
  output logic                running,
  output logic                done,
  output logic                pass,
  output logic [9:0]          fail,
  output logic                finish,

  // u_hist[0..5], group 0 holds u_hist[0..2] and group 1 u_hist[3..5]
  output logic [1:0]          hist_bist_en,
  output logic [1:0]          hist_bist_men,
  output logic [1:0]          hist_bist_wen,
  output logic [1:0]          hist_bist_ren,
  output logic [1:0][8:0]     hist_bist_addr,
  output logic [1:0][31:0]    hist_bist_din,
  output logic [1:0][31:0]    hist_bist_bm,
  input  logic [5:0][31:0]    hist_dout,

  // u_thr[0..1]
  output logic                thr_bist_en,
  output logic                thr_bist_men,
  output logic                thr_bist_wen,
  output logic                thr_bist_ren,
  output logic [8:0]          thr_bist_addr,
  output logic [63:0]         thr_bist_din,
  output logic [63:0]         thr_bist_bm,
  input  logic [1:0][63:0]    thr_dout,

  // u_casc[0..1], written through port A and read through port B as in operation
  output logic                casc_bist_en,
  output logic                casc_bist_a_men,
  output logic                casc_bist_a_wen,
  output logic                casc_bist_a_ren,
  output logic [7:0]          casc_bist_a_addr,
  output logic [31:0]         casc_bist_a_din,
  output logic [31:0]         casc_bist_a_bm,
  output logic                casc_bist_b_men,
  output logic                casc_bist_b_wen,
  output logic                casc_bist_b_ren,
  output logic [7:0]          casc_bist_b_addr,
  output logic [31:0]         casc_bist_b_din,
  output logic [31:0]         casc_bist_b_bm,
  input  logic [1:0][31:0]    casc_b_dout
);

  localparam int GUARD_CYCLES = 32;
  localparam int EDGE_CYCLES = 2;
  localparam int SETTLE_CYCLES = 6;
  localparam logic [8:0] LAST_ADDRESS = 9'd511;

  typedef enum logic [2:0] {
    IDLE,
    GUARD,
    OPEN,
    MARCH,
    CLOSE,
    SETTLE
  } state_t;

  state_t      state;
  logic [5:0]  wait_count;
  logic [2:0]  element;
  logic [8:0]  address;
  logic        second;
  logic        descending;
  logic        single;
  logic        background;
  logic        element_last;
  logic        march_last;
  logic        settled;

  // march c-: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  assign descending = element == 3'd3 || element == 3'd4;
  assign single = element == 3'd0 || element == 3'd5;
  assign background = element == 3'd2 || element == 3'd4;
  assign element_last = (single || second) && address == (descending ? 9'd0 : LAST_ADDRESS);
  assign march_last = element_last && element == 3'd5;
  assign settled = state == SETTLE && wait_count == 6'(SETTLE_CYCLES - 1);

  // sequence and command registers run only from start until the return to idle
  logic        sequence_enable;
  logic        sequence_clk;

  assign sequence_enable = state != IDLE || start;

  blm_clock_gate u_sequence_gate (
    .clk(clk),
    .enable(sequence_enable),
    .test_enable(test_enable),
    .gclk(sequence_clk)
  );

  // sequence
  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      element <= '0;
      address <= '0;
      second <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= GUARD;
          end
        end
        // the lanes stop when running rises, and bist enable follows once no clear pass or reload
        // has used the memories for GUARD_CYCLES cycles
        GUARD: begin
          if (memory_busy) begin
            wait_count <= '0;
          end else if (wait_count == 6'(GUARD_CYCLES - 1)) begin
            wait_count <= '0;
            state <= OPEN;
          end else begin
            wait_count <= wait_count + 6'd1;
          end
        end
        OPEN: begin
          if (wait_count == 6'(EDGE_CYCLES - 1)) begin
            wait_count <= '0;
            element <= '0;
            address <= '0;
            second <= 1'b0;
            state <= MARCH;
          end else begin
            wait_count <= wait_count + 6'd1;
          end
        end
        MARCH: begin
          if (march_last) begin
            state <= CLOSE;
          end else if (element_last) begin
            element <= element + 3'd1;
            address <= element == 3'd2 || element == 3'd3 ? LAST_ADDRESS : '0;
            second <= 1'b0;
          end else if (!single && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            address <= descending ? address - 9'd1 : address + 9'd1;
          end
        end
        CLOSE: begin
          if (wait_count == 6'(EDGE_CYCLES - 1)) begin
            wait_count <= '0;
            state <= SETTLE;
          end else begin
            wait_count <= wait_count + 6'd1;
          end
        end
        default: begin
          if (settled) begin
            wait_count <= '0;
            state <= IDLE;
          end else begin
            wait_count <= wait_count + 6'd1;
          end
        end
      endcase
    end
  end

  // command, registered before it crosses to the stages
  logic        command_enable;
  logic        command_write;
  logic        command_read;
  logic [8:0]  command_address;
  logic        command_value;
  logic        march;
  logic        operation_read;

  assign march = state == MARCH;
  assign operation_read = element == 3'd5 || (!single && !second);

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      command_enable <= 1'b0;
      command_write <= 1'b0;
      command_read <= 1'b0;
      command_address <= '0;
      command_value <= 1'b0;
    end else begin
      command_enable <= state == OPEN || state == MARCH || state == CLOSE;
      command_write <= march && !operation_read;
      command_read <= march && operation_read;
      command_address <= address;
      command_value <= operation_read ? background : (element == 3'd0 ? 1'b0 : !background);
    end
  end

  // in idle the command registers already hold what they would load
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (sequence_enable
          || (command_enable == (state == OPEN || state == MARCH || state == CLOSE)
          && command_write == (march && !operation_read)
          && command_read == (march && operation_read)
          && command_address == address
          && command_value == (operation_read ? background : (element == 3'd0 ? 1'b0 : !background))));
    end
  end

  // result
  logic [9:0]  stage_fail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      done <= 1'b0;
      pass <= 1'b0;
      finish <= 1'b0;
    end else begin
      finish <= settled;
      if (state == IDLE && start) begin
        running <= 1'b1;
        done <= 1'b0;
        pass <= 1'b0;
      end else if (settled) begin
        running <= 1'b0;
        done <= 1'b1;
        pass <= stage_fail == '0;
      end
    end
  end

  assign fail = stage_fail;

  // register stages at the macro groups
  logic [1:0]  hist_write;
  logic [1:0]  hist_read;
  logic        thr_write;
  logic        thr_read;
  logic        casc_write;
  logic        casc_read;
  logic [7:0]  casc_address;
  logic [31:0] casc_din;
  logic [31:0] casc_bm;

  for (genvar g = 0; g < 2; g++) begin : g_hist
    blm_mbist_stage #(
      .WIDTH(32),
      .COUNT(3),
      .ADDRESS_W(9)
    ) u_stage (
      .clk(clk),
      .rst_n(rst_n),
      .test_enable(test_enable),
      .enable(command_enable),
      .write(command_write),
      .read(command_read),
      .address(command_address),
      .value(command_value),
      .bist_en(hist_bist_en[g]),
      .bist_write(hist_write[g]),
      .bist_read(hist_read[g]),
      .bist_addr(hist_bist_addr[g]),
      .bist_din(hist_bist_din[g]),
      .bist_bm(hist_bist_bm[g]),
      .dout(hist_dout[3 * g +: 3]),
      .fail(stage_fail[3 * g +: 3])
    );

    assign hist_bist_men[g] = hist_write[g] || hist_read[g];
    assign hist_bist_wen[g] = hist_write[g];
    assign hist_bist_ren[g] = hist_read[g];
  end

  blm_mbist_stage #(
    .WIDTH(64),
    .COUNT(2),
    .ADDRESS_W(9)
  ) u_stage_thr (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .enable(command_enable),
    .write(command_write),
    .read(command_read),
    .address(command_address),
    .value(command_value),
    .bist_en(thr_bist_en),
    .bist_write(thr_write),
    .bist_read(thr_read),
    .bist_addr(thr_bist_addr),
    .bist_din(thr_bist_din),
    .bist_bm(thr_bist_bm),
    .dout(thr_dout),
    .fail(stage_fail[7:6])
  );

  assign thr_bist_men = thr_write || thr_read;
  assign thr_bist_wen = thr_write;
  assign thr_bist_ren = thr_read;

  blm_mbist_stage #(
    .WIDTH(32),
    .COUNT(2),
    .ADDRESS_W(8)
  ) u_stage_casc (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .enable(command_enable),
    .write(command_write),
    .read(command_read),
    .address(command_address),
    .value(command_value),
    .bist_en(casc_bist_en),
    .bist_write(casc_write),
    .bist_read(casc_read),
    .bist_addr(casc_address),
    .bist_din(casc_din),
    .bist_bm(casc_bm),
    .dout(casc_b_dout),
    .fail(stage_fail[9:8])
  );

  assign casc_bist_a_men = casc_write;
  assign casc_bist_a_wen = casc_write;
  assign casc_bist_a_ren = 1'b0;
  assign casc_bist_a_addr = casc_address;
  assign casc_bist_a_din = casc_din;
  assign casc_bist_a_bm = casc_bm;
  assign casc_bist_b_men = casc_read;
  assign casc_bist_b_wen = 1'b0;
  assign casc_bist_b_ren = casc_read;
  assign casc_bist_b_addr = casc_address;
  assign casc_bist_b_din = '0;
  assign casc_bist_b_bm = '0;

endmodule
