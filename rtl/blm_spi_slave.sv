module blm_spi_slave (
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_enable,

  output logic        request,
  output logic        cancel,
  output logic        write,
  output logic [6:0]  address,
  output logic [31:0] write_data,
  input  logic        acknowledge,
  input  logic        cancel_acknowledge,
  input  logic [31:0] read_data
);

  localparam int FRAME_BITS = 48;

  logic        reset_hold;
  logic        domain_rst_n;
  logic        frame_rst_n;
  logic        count_rst_n;
  logic        count_test_rst_n;
  logic [5:0]  bit_count;
  logic [30:0] shift;
  logic        miso_q;
  logic        acknowledge_sync;
  logic        cancel_acknowledge_sync;
  logic        answered;
  logic        cancel_answered;
  logic        cancel_made;
  logic        idle;
  logic        request_edge;
  logic        read_request;
  logic        write_request;
  logic        frame_write;
  logic [6:0]  frame_address;
  logic        read_live;
  logic        read_ready;
  logic        address_edge;
  logic        data_edge;
  logic        load_edge;

  // reset hold
  // rst_n sets the hold and only the falling edge of spi_cs_n clears it, so the domain never leaves
  // reset on an spi_sclk edge and the first frame after a reset is received whole
  always_ff @(negedge spi_cs_n or negedge rst_n) begin
    if (!rst_n) begin
      reset_hold <= 1'b1;
    end else begin
      reset_hold <= 1'b0;
    end
  end

  // test-mode bypass in kept mux cells, as in the reset synchronizers, not in a gate mux
  blm_test_mux u_domain_reset_mux (
    .a0(!reset_hold),
    .a1(rst_n),
    .select(test_mode),
    .y(domain_rst_n)
  );

  blm_test_mux u_frame_reset_mux (
    .a0(!(reset_hold || spi_cs_n)),
    .a1(rst_n),
    .select(test_mode),
    .y(frame_rst_n)
  );

  // bit counter
  // spi_cs_n high clears the counter only while rst_n is high, so that the release of rst_n clears it
  // once more. A simulation that starts in a random state has no other reset edge before the first
  // frame. While rst_n is low the counter may run, but the held request, the shifter and miso_q stay
  // in reset.
  // In test mode rst_n clears the counter, and so do spi_cs_n high and the reset hold, except in scan
  // shift. The SPI domain, which runs on clk there, then takes frames only while spi_cs_n is low and
  // none in progress when rst_n rises, as in operation: it makes no request between frames, and
  // test_mode falls with the counter at 0 and the request and cancel toggles equal to the register
  // file's answers. The test arm is built from spare cells of the release 1.0 layout (a NOR2 and a mux)
  // on the frame reset's functional arm.
  assign count_test_rst_n = rst_n && (scan_enable || !(reset_hold || spi_cs_n));

  blm_test_mux u_count_reset_mux (
    .a0(!(rst_n && (reset_hold || spi_cs_n))),
    .a1(count_test_rst_n),
    .select(test_mode),
    .y(count_rst_n)
  );

  always_ff @(posedge spi_sclk or negedge count_rst_n) begin
    if (!count_rst_n) begin
      bit_count <= '0;
    end else if (bit_count != 6'(FRAME_BITS)) begin
      bit_count <= bit_count + 6'd1;
    end
  end

  assign address_edge = bit_count == 6'd7;
  assign load_edge = bit_count == 6'd15;
  assign data_edge = bit_count == 6'(FRAME_BITS - 1);

  // shifter
  // one register serves both directions: a read frame ignores its mosi data and a write frame sends zeros
  always_ff @(posedge spi_sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      shift <= '0;
    end else if (load_edge && !frame_write) begin
      shift <= read_ready ? read_data[30:0] : '0;
    end else begin
      shift <= {shift[29:0], spi_mosi};
    end
  end

  // miso
  always_ff @(posedge spi_sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      miso_q <= 1'b0;
    end else if (load_edge) begin
      miso_q <= !frame_write && read_ready && read_data[31];
    end else if (bit_count > 6'd15 && bit_count < 6'(FRAME_BITS - 1)) begin
      miso_q <= !frame_write && shift[30];
    end else begin
      miso_q <= 1'b0;
    end
  end

  // low until the first rising edge of a frame, whatever miso_q starts from
  assign spi_miso = miso_q && bit_count != '0;

  // frame header
  always_ff @(posedge spi_sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      frame_write <= 1'b0;
      frame_address <= '0;
    end else if (address_edge) begin
      frame_write <= shift[6];
      frame_address <= {shift[5:0], spi_mosi};
    end
  end

  // held request
  // the fields load and the request toggles only with no request or cancel waiting, so every toggle
  // that the register file takes carries fields of its own. A request made while one waits toggles the
  // cancel instead, which the register file takes as cancelling the waiting request if it has not yet
  // taken that one, and as nothing otherwise, and one made after a cancel, before the next request of
  // its own, is dropped. Whether a cancel has been made since the last request of its own is kept in
  // cancel_made on spi_sclk, not read from the two answers: the register file can answer a request and
  // its cancel at one clk edge, which the two synchronizers may pass on at different spi_sclk edges.
  // idle needs both answers, so either order only delays a request of its own
  assign answered = acknowledge_sync == request;
  assign cancel_answered = cancel_acknowledge_sync == cancel;
  assign idle = answered && cancel_answered;
  assign read_request = address_edge && !shift[6];
  assign write_request = data_edge && frame_write;
  assign request_edge = read_request || write_request;

  always_ff @(posedge spi_sclk or negedge domain_rst_n) begin
    if (!domain_rst_n) begin
      write <= 1'b0;
      address <= '0;
    end else if (read_request && idle) begin
      write <= 1'b0;
      address <= {shift[5:0], spi_mosi};
    end else if (write_request && idle) begin
      write <= 1'b1;
      address <= frame_address;
    end
  end

  always_ff @(posedge spi_sclk or negedge domain_rst_n) begin
    if (!domain_rst_n) begin
      write_data <= '0;
    end else if (write_request && idle) begin
      write_data <= {shift, spi_mosi};
    end
  end

  always_ff @(posedge spi_sclk or negedge domain_rst_n) begin
    if (!domain_rst_n) begin
      request <= 1'b0;
      cancel <= 1'b0;
      cancel_made <= 1'b0;
    end else if (request_edge && idle) begin
      request <= !request;
      cancel_made <= 1'b0;
    end else if (request_edge && !cancel_made) begin
      cancel <= !cancel;
      cancel_made <= 1'b1;
    end
  end

  // answers
  blm_sync #(
    .WIDTH(1)
  ) u_acknowledge_sync (
    .clk(spi_sclk),
    .rst_n(domain_rst_n),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  blm_sync #(
    .WIDTH(1)
  ) u_cancel_acknowledge_sync (
    .clk(spi_sclk),
    .rst_n(domain_rst_n),
    .d(cancel_acknowledge),
    .q(cancel_acknowledge_sync)
  );

  // read data ready
  // a read whose request cancelled or was dropped shifts out 0, since no answer is its own

  always_ff @(posedge spi_sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      read_live <= 1'b0;
    end else if (address_edge) begin
      read_live <= read_request && idle;
    end
  end

  assign read_ready = read_live && idle;

endmodule
