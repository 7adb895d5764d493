// The cell is stuck in the array, so a plain read of its word returns the stuck value, while a read that
// writes the same word returns the written data, as the kit's model does.
package blm_sram_defect;

  // memory numbered as in REG_BIST: u_hist[0..5] are 0 to 5, u_thr[0..1] 6 and 7, u_casc[0..1] 8 and 9
  int memory = -1;
  int word = 0;
  int bit_index = 0;
  bit value = 1'b0;

  function automatic int find(input string path, input string part);
    for (int position = 0; position + part.len() < path.len(); position++)
      if (path.substr(position, position + part.len() - 1) == part)
        return position + part.len();
    return -1;
  endfunction

  // the memory of an instance path, from the macro group and the index that follows it
  function automatic int memory_of(input string path);
    int position;
    position = find(path, "u_hist[");
    if (position >= 0)
      return int'(path[position]) - int'(8'h30);
    position = find(path, "u_thr[");
    if (position >= 0)
      return 6 + int'(path[position]) - int'(8'h30);
    position = find(path, "u_casc[");
    if (position >= 0)
      return 8 + int'(path[position]) - int'(8'h30);
    return -1;
  endfunction

  task automatic plant(input int memory_number, input int word_number, input int bit_number, input bit stuck_value);
    memory = memory_number;
    word = word_number;
    bit_index = bit_number;
    value = stuck_value;
  endtask

  task automatic remove();
    memory = -1;
  endtask

endpackage

// read port of one macro: the stuck bit replaces the data of a plain read of the planted word
module blm_sram_defect_port #(
  parameter int WIDTH = 32,
  parameter int ADDRESS_W = 9
) (
  input  logic                 clock,
  input  logic                 enable,
  input  logic                 write,
  input  logic                 read,
  input  logic [ADDRESS_W-1:0] address,
  input  logic [WIDTH-1:0]     memory_data,
  output logic [WIDTH-1:0]     data
);

  int number;
  logic [WIDTH-1:0] stuck_mask = '0;
  logic [WIDTH-1:0] stuck_bits = '0;

  initial number = blm_sram_defect::memory_of($sformatf("%m"));

  always @(posedge clock) begin
    if (enable && read) begin
      if (!write && number >= 0 && blm_sram_defect::memory == number && int'(address) == blm_sram_defect::word) begin
        stuck_mask <= WIDTH'(1) << blm_sram_defect::bit_index;
        stuck_bits <= WIDTH'(blm_sram_defect::value) << blm_sram_defect::bit_index;
      end else begin
        stuck_mask <= '0;
      end
    end
  end

  assign data = (memory_data & ~stuck_mask) | (stuck_bits & stuck_mask);

endmodule

module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM
);

  wire [31:0] memory_data;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH(32),
    .P_ADDR_WIDTH(9)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK(A_CLK),
    .A_MEN(A_MEN),
    .A_WEN(A_WEN),
    .A_REN(A_REN),
    .A_ADDR(A_ADDR),
    .A_DLY(A_DLY),
    .A_DIN(A_DIN),
    .A_DOUT(memory_data),
    .A_BM(A_BM),
    .A_BIST_CLK(A_BIST_CLK),
    .A_BIST_EN(A_BIST_EN),
    .A_BIST_MEN(A_BIST_MEN),
    .A_BIST_WEN(A_BIST_WEN),
    .A_BIST_REN(A_BIST_REN),
    .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN(A_BIST_DIN),
    .A_BIST_BM(A_BIST_BM)
  );

  blm_sram_defect_port #(
    .WIDTH(32),
    .ADDRESS_W(9)
  ) u_port (
    .clock(A_BIST_EN ? A_BIST_CLK : A_CLK),
    .enable(A_BIST_EN ? A_BIST_MEN : A_MEN),
    .write(A_BIST_EN ? A_BIST_WEN : A_WEN),
    .read(A_BIST_EN ? A_BIST_REN : A_REN),
    .address(A_BIST_EN ? A_BIST_ADDR : A_ADDR),
    .memory_data(memory_data),
    .data(A_DOUT)
  );

endmodule

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  wire [63:0] memory_data;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH(64),
    .P_ADDR_WIDTH(9)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK(A_CLK),
    .A_MEN(A_MEN),
    .A_WEN(A_WEN),
    .A_REN(A_REN),
    .A_ADDR(A_ADDR),
    .A_DLY(A_DLY),
    .A_DIN(A_DIN),
    .A_DOUT(memory_data),
    .A_BM(A_BM),
    .A_BIST_CLK(A_BIST_CLK),
    .A_BIST_EN(A_BIST_EN),
    .A_BIST_MEN(A_BIST_MEN),
    .A_BIST_WEN(A_BIST_WEN),
    .A_BIST_REN(A_BIST_REN),
    .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN(A_BIST_DIN),
    .A_BIST_BM(A_BIST_BM)
  );

  blm_sram_defect_port #(
    .WIDTH(64),
    .ADDRESS_W(9)
  ) u_port (
    .clock(A_BIST_EN ? A_BIST_CLK : A_CLK),
    .enable(A_BIST_EN ? A_BIST_MEN : A_MEN),
    .write(A_BIST_EN ? A_BIST_WEN : A_WEN),
    .read(A_BIST_EN ? A_BIST_REN : A_REN),
    .address(A_BIST_EN ? A_BIST_ADDR : A_ADDR),
    .memory_data(memory_data),
    .data(A_DOUT)
  );

endmodule

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [7:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [7:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);

  wire [31:0] memory_data_a;
  wire [31:0] memory_data_b;

  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH(32),
    .P_ADDR_WIDTH(8)
  ) i_SRAM_2P_behavioral_bm_bist (
    .A_CLK(A_CLK),
    .A_MEN(A_MEN),
    .A_WEN(A_WEN),
    .A_REN(A_REN),
    .A_ADDR(A_ADDR),
    .A_DLY(A_DLY),
    .A_DIN(A_DIN),
    .A_DOUT(memory_data_a),
    .A_BM(A_BM),
    .A_BIST_CLK(A_BIST_CLK),
    .A_BIST_EN(A_BIST_EN),
    .A_BIST_MEN(A_BIST_MEN),
    .A_BIST_WEN(A_BIST_WEN),
    .A_BIST_REN(A_BIST_REN),
    .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN(A_BIST_DIN),
    .A_BIST_BM(A_BIST_BM),
    .B_CLK(B_CLK),
    .B_MEN(B_MEN),
    .B_WEN(B_WEN),
    .B_REN(B_REN),
    .B_ADDR(B_ADDR),
    .B_DLY(B_DLY),
    .B_DIN(B_DIN),
    .B_DOUT(memory_data_b),
    .B_BM(B_BM),
    .B_BIST_CLK(B_BIST_CLK),
    .B_BIST_EN(B_BIST_EN),
    .B_BIST_MEN(B_BIST_MEN),
    .B_BIST_WEN(B_BIST_WEN),
    .B_BIST_REN(B_BIST_REN),
    .B_BIST_ADDR(B_BIST_ADDR),
    .B_BIST_DIN(B_BIST_DIN),
    .B_BIST_BM(B_BIST_BM)
  );

  blm_sram_defect_port #(
    .WIDTH(32),
    .ADDRESS_W(8)
  ) u_port_a (
    .clock(A_BIST_EN ? A_BIST_CLK : A_CLK),
    .enable(A_BIST_EN ? A_BIST_MEN : A_MEN),
    .write(A_BIST_EN ? A_BIST_WEN : A_WEN),
    .read(A_BIST_EN ? A_BIST_REN : A_REN),
    .address(A_BIST_EN ? A_BIST_ADDR : A_ADDR),
    .memory_data(memory_data_a),
    .data(A_DOUT)
  );

  blm_sram_defect_port #(
    .WIDTH(32),
    .ADDRESS_W(8)
  ) u_port_b (
    .clock(B_BIST_EN ? B_BIST_CLK : B_CLK),
    .enable(B_BIST_EN ? B_BIST_MEN : B_MEN),
    .write(B_BIST_EN ? B_BIST_WEN : B_WEN),
    .read(B_BIST_EN ? B_BIST_REN : B_REN),
    .address(B_BIST_EN ? B_BIST_ADDR : B_ADDR),
    .memory_data(memory_data_b),
    .data(B_DOUT)
  );

endmodule
