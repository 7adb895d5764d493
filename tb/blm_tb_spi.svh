// register port: reset values, field widths, cut frames, threshold addressing, memory and window reads,
// and reads timed into block ends (R7)
localparam int SPI_WORDS = 16000;
localparam int SPIKE_CHANNEL = 2;
localparam int SPIKE_COUNT = 15;
localparam int SPIKE_EDGES = 6;
localparam int WRITEBACK_LIMIT = 40;
localparam int LEVEL9_PRESET = (1 << 24) - 512;
localparam int SPIKE_POSITION = 300;
localparam int MIDDLE_OFFSET = 120;

logic [6:0] unlisted_addresses [7] = '{7'h0D, 7'h16, 7'h1F, 7'h26, 7'h2E, 7'h55, 7'h7F};
int cut_reads [4] = '{7, 8, 9, 16};
// one cycle apart where the level-1 write-back lands, and once after its limit
int read_offsets [12] = '{-2, 3, 5, 6, 7, 8, 9, 10, 11, 12, 16, WRITEBACK_LIMIT + 4};

// counts of block b of channel k, never equal to the count four blocks before; the spike channel keeps
// one count, so that its spike stands out
function automatic int block_count(input int block, input int channel);
  if (channel == SPIKE_CHANNEL || channel == SPIKE_CHANNEL + 3)
    return 1;
  return (block + 4 * channel) % 15 + 1;
endfunction

// 256-slot sum of channel k at the end of block b, counted from the frame
function automatic longint block_sum(input int block, input int channel);
  return longint'(256) * 256 * block_count(block, channel);
endfunction

// level-1 sum after the end of block b
function automatic longint level1_sum(input int block, input int channel);
  longint sum;
  sum = 0;
  for (int older = block - 3; older <= block; older++)
    if (older >= 0)
      sum += block_sum(older, channel);
  return sum;
endfunction

task automatic fill_blocks(input int spike_position);
  logic [35:0] words [2];
  for (int position = 0; position < SPI_WORDS; position++) begin
    int block;
    int counts [6];
    block = position / 256;
    for (int channel = 0; channel < 6; channel++)
      counts[channel] = block_count(block, channel);
    if (position == spike_position)
      counts[SPIKE_CHANNEL] = SPIKE_COUNT;
    words[0] = loss_word(counts[0], counts[1], counts[2]);
    words[1] = loss_word(counts[3], counts[4], counts[5]);
    stream[position] = {words[1], words[0]};
  end
  stream_length = SPI_WORDS;
endtask

// the spike word trips window 0 of the spike channel, and the permits fall at the (6 + k)-th edge
// after its pop; the difference gives the delay from the word's last edge to its pop
task automatic measure_pop_delay(input int spike_position, output real delay_cycles);
  realtime fall;
  wait_position(40);
  arm_permits(2'b11, 2'b11, "before the spike");
  wait_position(spike_position + 1);
  wait_permits_fall(64.0 * 3.0 * period_ns, "spike", fall);
  delay_cycles = (fall - word_time[0][spike_position]) / period_ns - real'(SPIKE_EDGES + SPIKE_CHANNEL);
  $display("pop %.2f cycles after the last edge of the word", delay_cycles);
endtask

// a read whose request edge lands so that it executes offset cycles after the pop of word index
task automatic read_at(input logic [6:0] address, input int index, input real delay_cycles, input int offset,
                       output logic [31:0] data);
  realtime pop;
  realtime start;
  pop = word_time[0][0] + real'(index) * 3.0 * period_ns + delay_cycles * period_ns;
  // the read executes at the 4th or 5th core edge after the 8th rising edge, 750 ns after the frame starts
  start = pop + (real'(offset) - 4.5) * period_ns - 750.0;
  if (start < $realtime)
    fail($sformatf("read of 0x%02h cannot be placed %0d cycles after the pop of word %0d", address, offset, index));
  else
    #(start - $realtime);
  spi_read(address, data);
endtask

// reads timed into level-1 block ends: the old or the new sum, and the new one once the write-back is over
task automatic block_end_reads(input logic [6:0] address, input int channel, input int first_block,
                               input real delay_cycles, input string what);
  logic [31:0] data;
  logic [31:0] old_sum;
  logic [31:0] new_sum;
  int offset;
  foreach (read_offsets[step]) begin
    int block;
    block = first_block + step;
    offset = read_offsets[step];
    old_sum = 32'(level1_sum(block - 1, channel));
    new_sum = 32'(level1_sum(block, channel));
    read_at(address, 256 * block + 255, delay_cycles, offset, data);
    if (data !== old_sum && data !== new_sum)
      fail($sformatf("%s at %0d cycles after block end %0d: %0d, neither %0d nor %0d", what, offset, block, data,
                     old_sum, new_sum));
    else if (offset < 0 && data !== old_sum)
      fail($sformatf("%s %0d cycles before block end %0d: %0d, expected the old %0d", what, -offset, block, data, old_sum));
    else if (offset > WRITEBACK_LIMIT && data !== new_sum)
      fail($sformatf("%s %0d cycles after block end %0d: %0d, expected the new %0d", what, offset, block, data, new_sum));
  end
endtask

// memory contents while block b is under way, from the layout of the channel and cascade memories
localparam int CHARGE_WORD = 60;

function automatic logic [31:0] memory_word(input int memory, input int word, input int block);
  int channel;
  int ended;
  if (memory >= 8)
    return 32'h0;
  if (memory >= 6) begin
    channel = 3 * (memory - 6) + word / 32;
    if (word >= 256)
      return 32'h0;
    if (word % 32 == 0)
      return 32'(level1_sum(block - 1, channel));
    return 32'(level1_sum(block - 1, channel) - (block >= 4 ? block_sum(block - 4, channel) : 0));
  end
  channel = memory;
  if (word < 256)
    return 32'(256 * block_count(block, channel));
  if (word < 260) begin
    // level-1 block B ends at slot 256 B + 255 and sits at 256 + (B + 1) mod 4
    ended = block - 1;
    while (ended >= 0 && (ended + 1) % 4 != word - 256)
      ended--;
    return ended < 0 ? 32'h0 : 32'(block_sum(ended, channel));
  end
  ended = block - 1;
  while (ended >= 0 && !((ended % 4 == 3) && ((ended + 1) / 4) % 4 == word - 260))
    ended--;
  return ended < 0 ? 32'h0 : 32'(level1_sum(ended, channel));
endfunction

// MEM_DATA read in the middle of the next block, so that the words in question are settled
task automatic mem_check(input int memory, input int word, input string what);
  logic [31:0] data;
  logic [31:0] expected;
  int block;
  spi_write(blm_pkg::REG_MEM_ADDR, {19'd0, 4'(memory), 9'(word)});
  block = pin_state() / 256 + 1;
  wait_position(256 * block + MIDDLE_OFFSET);
  spi_read(blm_pkg::REG_MEM_DATA, data);
  expected = memory_word(memory, word, block);
  if (spi_edge_state[7] - FIFO_SLOTS < 256 * block + CHARGE_WORD + 4 || spi_edge_state[7] > 256 * block + 250)
    fail($sformatf("%s: read at word %0d left the middle of block %0d", what, spi_edge_state[7], block));
  else if (data !== expected)
    fail($sformatf("%s: MEM_DATA of memory %0d word %0d reads %08h in block %0d, expected %08h", what, memory, word,
                   data, block, expected));
endtask

// requests held in the SPI domain while clk is stopped
localparam real HOLD_STOP_NS = 2000.0;
localparam int HOLD_RESTART_EDGE = 20;
localparam int HOLD_RUN_CYCLES = 40;

// A frame in which every clock stops, or runs again, delay_ns after its rising edge edge_index (edge 0 is
// the fall of spi_cs_n). A frame of fewer than 48 edges ends with spi_cs_n high for high_ns.
task automatic clock_change_frame(input bit write, input logic [6:0] address, input logic [31:0] data,
                                  input int edges, input real high_ns, input int edge_index, input real delay_ns,
                                  input bit run, output logic [31:0] read_data);
  spi_rise_count = 0;
  fork
    begin
      if (edge_index > 0)
        wait (spi_rise_count == edge_index && spi_sclk === 1'b1);
      else
        wait (spi_cs_n === 1'b0);
      #(delay_ns);
      if (run)
        restart_clocks(1'b1);
      else
        stop_clocks();
    end
    spi_request(write, address, data, edges, high_ns, read_data);
  join
endtask

task automatic hold_check(input logic [6:0] address, input logic [31:0] expected, input string what);
  logic [31:0] data;
  spi_read(address, data);
  if (data !== expected)
    fail($sformatf("%s: register 0x%02h reads %08h, expected %08h", what, address, data, expected));
endtask

// a waiting request keeps its own direction, address and data while the next frame is shifted
task automatic held_request_fields();
  logic [31:0] ignored;

  // waiting write, then a write cut after 20 edges
  spi_write(blm_pkg::REG_IRQ_ENABLE, 32'h0);
  spi_write(blm_pkg::REG_TURN_LENGTH, 32'd64);
  clock_change_frame(1'b1, blm_pkg::REG_IRQ_ENABLE, 32'h0000_40F4, 48, 0.0, 0, HOLD_STOP_NS, 1'b0, ignored);
  spi_cut(1'b1, blm_pkg::REG_TURN_LENGTH, 32'd100, 20, 500.0);
  restart_clocks(1'b1);
  wait_cycles(HOLD_RUN_CYCLES);
  hold_check(blm_pkg::REG_IRQ_ENABLE, 32'h0000_40F4, "waiting write, then a cut write");
  hold_check(blm_pkg::REG_TURN_LENGTH, 32'd64, "waiting write, then a cut write");

  // waiting write, then a whole write in which clk runs again
  spi_write(blm_pkg::REG_IRQ_ENABLE, 32'h0);
  spi_write(blm_pkg::REG_TURN_LENGTH, 32'd64);
  clock_change_frame(1'b1, blm_pkg::REG_IRQ_ENABLE, 32'h0000_40F4, 48, 0.0, 0, HOLD_STOP_NS, 1'b0, ignored);
  clock_change_frame(1'b1, blm_pkg::REG_TURN_LENGTH, 32'd100, 48, 0.0, HOLD_RESTART_EDGE, 0.0, 1'b1, ignored);
  wait_cycles(HOLD_RUN_CYCLES);
  hold_check(blm_pkg::REG_IRQ_ENABLE, 32'h0000_40F4, "waiting write, then a whole write");
  hold_check(blm_pkg::REG_TURN_LENGTH, 32'd100, "waiting write, then a whole write");

  // waiting read, then a write cut after 20 edges. The last data written is 64, which a read turned into
  // a write would put into IRQ_ENABLE
  spi_write(blm_pkg::REG_IRQ_ENABLE, 32'h0);
  spi_write(blm_pkg::REG_TURN_LENGTH, 32'd64);
  clock_change_frame(1'b0, blm_pkg::REG_ID, 32'h0, 48, 0.0, 4, 0.0, 1'b0, ignored);
  spi_cut(1'b1, blm_pkg::REG_IRQ_ENABLE, 32'h0000_1111, 20, RESET_MIN_NS);
  restart_clocks(1'b1);
  wait_cycles(HOLD_RUN_CYCLES);
  hold_check(blm_pkg::REG_IRQ_ENABLE, 32'h0, "waiting read, then a cut write");
  hold_check(blm_pkg::REG_TURN_LENGTH, 32'd64, "waiting read, then a cut write");
  hold_check(blm_pkg::REG_ID, blm_pkg::CHIP_ID, "waiting read, then a cut write");
  spi_write(blm_pkg::REG_TURN_LENGTH, 32'(blm_pkg::TURN_DEFAULT));
endtask

// a read made while a write waits cancels both, so it shifts out 0 and the write is never executed
task automatic cancelling_read();
  logic [31:0] data;
  logic [31:0] ignored;
  spi_write(blm_pkg::REG_IRQ_ENABLE, 32'h0000_5A5A);
  hold_check(blm_pkg::REG_IRQ_ENABLE, 32'h0000_5A5A, "before the cancelling read");
  clock_change_frame(1'b1, blm_pkg::REG_IRQ_ENABLE, 32'h0000_0F0F, 48, 0.0, 0, HOLD_STOP_NS, 1'b0, ignored);
  spi_frame(1'b0, blm_pkg::REG_MEM_DATA, 32'h0, data);
  if (data !== 32'h0)
    fail($sformatf("a MEM_DATA read that cancelled a waiting write shifted out %08h, expected 0", data));
  restart_clocks(1'b1);
  wait_cycles(HOLD_RUN_CYCLES);
  hold_check(blm_pkg::REG_IRQ_ENABLE, 32'h0000_5A5A, "write cancelled by a read");
  spi_write(blm_pkg::REG_IRQ_ENABLE, 32'h0);
endtask

// cancels of a waiting request, with clk running again lead_ns before the next request edge. clk rises
// at most half a period after it runs again. The waiting request executes at the 4th or 5th edge and is
// answered well within the 600 ns that a read is given, so a lead of 20 ns cancels after the first edge,
// 150 ns cancels within two spi_sclk edges after the answer, and 1000 ns makes a request of its own. A
// negative lead runs clk again after the request edge.
localparam logic [10:0] CANCEL_BASE = 11'h030;
localparam int CANCEL_CASES = 5;
localparam int CANCEL_RUN_CYCLES = 300;
localparam real CANCEL_GAP_NS = 300.0;
localparam logic [31:0] CANCEL_IRQ = 32'h0000_2100;

typedef enum {CANCELLED, EXECUTED, OWN} cancel_outcome_t;

real cancel_leads [CANCEL_CASES] = '{-50.0, 20.0, 150.0, 150.0, 1000.0};
bit cancel_writes [CANCEL_CASES] = '{1'b1, 1'b1, 1'b1, 1'b0, 1'b1};
cancel_outcome_t cancel_outcomes [CANCEL_CASES] = '{CANCELLED, EXECUTED, EXECUTED, EXECUTED, OWN};

// threshold words with k = 3, which serve no window
function automatic logic [31:0] old_threshold(input logic [10:0] address);
  return 32'h0DD0_0000 | 32'(address);
endfunction

function automatic logic [31:0] new_threshold(input logic [10:0] address);
  return 32'h4E40_0000 | 32'(address);
endfunction

task automatic restart_frame(input logic [6:0] address, input logic [31:0] data, input real lead_ns);
  logic [31:0] ignored;
  int edges_before;
  edges_before = lead_ns > 0.0 ? int'($ceil(lead_ns / (2.0 * SPI_HALF_NS))) : 0;
  spi_rise_count = 0;
  fork
    begin
      wait (spi_rise_count == 48 - edges_before && spi_sclk === 1'b1);
      #(2.0 * SPI_HALF_NS * real'(edges_before) - lead_ns);
      restart_clocks(1'b0);
    end
    spi_frame(1'b1, address, data, ignored);
  join
endtask

task automatic cancel_results(input logic [10:0] address, input bit executed, input logic [31:0] first_word,
                              input logic [31:0] irq_enable, input string what);
  logic [31:0] data;
  hold_check(blm_pkg::REG_THR_ADDR, 32'(address + 11'(executed)), {what, ", THR_ADDR"});
  spi_read(blm_pkg::REG_IRQ_ENABLE, data);
  if (data !== irq_enable)
    fail($sformatf("%s, IRQ_ENABLE: register 0x%02h reads %08h, expected %08h", what, blm_pkg::REG_IRQ_ENABLE,
                   data, irq_enable));
  if (data !== 32'h0)
    spi_write(blm_pkg::REG_IRQ_ENABLE, 32'h0);
  spi_write(blm_pkg::REG_THR_ADDR, 32'(address));
  hold_check(blm_pkg::REG_THR_DATA, first_word, $sformatf("%s, THR_DATA at 0x%03h", what, address));
  hold_check(blm_pkg::REG_THR_DATA, old_threshold(address + 11'd1),
             $sformatf("%s, THR_DATA at 0x%03h", what, address + 11'd1));
endtask

task automatic cancel_timing();
  logic [31:0] data;
  logic [10:0] address;
  string what;

  // forwarded clocks stopped, two old words a case
  stop_clocks();
  restart_clocks(1'b0);
  spi_write(blm_pkg::REG_IRQ_ENABLE, 32'h0);
  spi_write(blm_pkg::REG_THR_ADDR, 32'(CANCEL_BASE));
  for (int index = 0; index < 2 * (CANCEL_CASES + 1); index++)
    spi_write(blm_pkg::REG_THR_DATA, old_threshold(CANCEL_BASE + 11'(index)));

  // waiting THR_DATA access, then an IRQ_ENABLE write in which clk runs again
  foreach (cancel_leads[index]) begin
    bit executed;
    string access;
    string side;
    address = CANCEL_BASE + 11'(2 * index);
    if (cancel_writes[index])
      access = "write";
    else
      access = "read";
    if (cancel_leads[index] < 0.0)
      side = "after";
    else
      side = "before";
    what = $sformatf("waiting THR_DATA %s, clk running %0.0f ns %s the next request edge", access,
                     cancel_leads[index] < 0.0 ? -cancel_leads[index] : cancel_leads[index], side);
    spi_write(blm_pkg::REG_THR_ADDR, 32'(address));
    if (cancel_writes[index])
      clock_change_frame(1'b1, blm_pkg::REG_THR_DATA, new_threshold(address), 48, 0.0, 0, HOLD_STOP_NS, 1'b0, data);
    else
      clock_change_frame(1'b0, blm_pkg::REG_THR_DATA, 32'h0, 48, 0.0, 4, 0.0, 1'b0, data);
    if (!cancel_writes[index] && data !== 32'h0)
      fail($sformatf("%s: the waiting read shifted out %08h, expected 0", what, data));
    #(CANCEL_GAP_NS);
    restart_frame(blm_pkg::REG_IRQ_ENABLE, CANCEL_IRQ, cancel_leads[index]);
    wait_cycles(CANCEL_RUN_CYCLES);
    executed = cancel_outcomes[index] != CANCELLED;
    cancel_results(address, executed,
                   executed && cancel_writes[index] ? new_threshold(address) : old_threshold(address),
                   cancel_outcomes[index] == OWN ? CANCEL_IRQ : 32'h0, what);
  end

  // a third frame while the cancel waits is dropped, and the first one after clk has run is taken
  address = CANCEL_BASE + 11'(2 * CANCEL_CASES);
  what = "waiting THR_DATA write, clk stopped through two more frames";
  spi_write(blm_pkg::REG_THR_ADDR, 32'(address));
  clock_change_frame(1'b1, blm_pkg::REG_THR_DATA, ~new_threshold(address), 48, 0.0, 0, HOLD_STOP_NS, 1'b0, data);
  #(CANCEL_GAP_NS);
  spi_write(blm_pkg::REG_IRQ_ENABLE, CANCEL_IRQ);
  #(CANCEL_GAP_NS);
  spi_write(blm_pkg::REG_IRQ_ENABLE, 32'h0000_0042);
  restart_clocks(1'b0);
  wait_cycles(HOLD_RUN_CYCLES);
  spi_write(blm_pkg::REG_THR_DATA, new_threshold(address));
  cancel_results(address, 1'b1, new_threshold(address), 32'h0, what);
  restart_clocks(1'b1);
endtask

// A waiting write and its cancel, both made with clk stopped, are answered at one clk edge, the 3rd after
// the restart (or the 4th). A THR_DATA read then makes its request 2, 3 or 4 spi_sclk edges after that
// answer, with clk stopped again. A cancel has been made since the last request of its own, so the read is
// dropped at the 2nd edge and waits as a request of its own at the 4th; at the 3rd it may be either. A write
// with clk running 100 ns before its request edge follows: it executes after a dropped read and is a late
// cancel of a waiting one. Here both answers pass their synchronizers at one spi_sclk edge, and make
// spi-answer-order runs the case again with the request's answer one edge behind the cancel's.
localparam int ORDER_CASES = 3;
localparam real ORDER_EDGE_NS = 20.0;
localparam real ORDER_STOP_NS = 50.0;
localparam logic [10:0] ORDER_ADDRESS = CANCEL_BASE + 11'd1;
localparam logic [31:0] ORDER_IRQ = 32'h0000_0C30;

int order_edges [ORDER_CASES] = '{2, 3, 4};

task automatic answer_order();
  logic [31:0] data;
  logic [31:0] address;
  logic [31:0] irq_enable;
  realtime grid;
  realtime restart;
  realtime answer;
  realtime start;
  real half;

  half = period_ns / 2.0;
  stop_clocks();
  restart_clocks(1'b0);
  spi_write(blm_pkg::REG_IRQ_ENABLE, 32'h0);
  foreach (order_edges[index]) begin
    int edge_count;
    bit own;
    bit dropped;
    string outcome;
    edge_count = order_edges[index];
    spi_write(blm_pkg::REG_THR_ADDR, 32'(ORDER_ADDRESS));

    // waiting write and its cancel; clk stops low and keeps its edges on a grid of half periods
    @(posedge clk);
    grid = $realtime;
    stop_clocks();
    spi_write(blm_pkg::REG_IRQ_ENABLE, 32'h0000_0F00);
    spi_write(blm_pkg::REG_IRQ_ENABLE, 32'h0000_3000);

    // read already running when clk restarts, its 8th edge the edge_count-th after the answer. The first
    // spi_sclk edge comes 20 ns after the 3rd clk edge, so an answer at the 4th counts the same
    restart = grid + half * $ceil(($realtime + 800.0 - grid) / half);
    answer = restart + 2.0 * period_ns;
    start = answer + ORDER_EDGE_NS + 100.0 * real'(edge_count - 1) - 750.0;
    #(start - $realtime);
    fork
      begin
        #(restart - half / 2.0 - $realtime);
        restart_clocks(1'b0);
        repeat (3) @(posedge clk);
        answer = $realtime;
        #(ORDER_STOP_NS);
        stop_clocks();
      end
      spi_frame(1'b0, blm_pkg::REG_THR_DATA, 32'h0, data);
    join
    if (spi_edge_time[8 - edge_count] - answer < ORDER_EDGE_NS - 0.5
        || spi_edge_time[8 - edge_count] - answer > ORDER_EDGE_NS + 0.5)
      fail($sformatf("answer order: edge %0d of the read came %.1f ns after the answer, expected %.1f ns",
                     9 - edge_count, spi_edge_time[8 - edge_count] - answer, ORDER_EDGE_NS));
    if (data !== 32'h0)
      fail($sformatf("answer order: the read %0d edges after the answer shifted out %08h, expected 0", edge_count,
                     data));

    // write with clk running again 100 ns before its request edge
    restart_frame(blm_pkg::REG_IRQ_ENABLE, ORDER_IRQ, 100.0);
    wait_cycles(CANCEL_RUN_CYCLES);
    spi_read(blm_pkg::REG_THR_ADDR, address);
    spi_read(blm_pkg::REG_IRQ_ENABLE, irq_enable);
    own = address === 32'(ORDER_ADDRESS + 11'd1) && irq_enable === 32'h0;
    dropped = address === 32'(ORDER_ADDRESS) && irq_enable === ORDER_IRQ;
    outcome = own ? "a request of its own" : dropped ? "dropped" : "lost with the write";
    $display("answer order: read %0d edges after the answer: %s (THR_ADDR %0h, IRQ_ENABLE %0h)", edge_count,
             outcome, address, irq_enable);
    if (!own && !dropped)
      fail($sformatf("answer order: read %0d edges after the answer and the write both lost (THR_ADDR %0h, IRQ_ENABLE %0h)",
                     edge_count, address, irq_enable));
    else if ((edge_count < 3 && !dropped) || (edge_count > 3 && !own))
      fail($sformatf("answer order: the read %0d edges after the answer was %s, expected %s", edge_count, outcome,
                     edge_count < 3 ? "dropped" : "a request of its own"));
    if (irq_enable !== 32'h0)
      spi_write(blm_pkg::REG_IRQ_ENABLE, 32'h0);
  end
  restart_clocks(1'b1);
endtask

task automatic run_spi();
  logic [31:0] data;
  logic [31:0] counter;
  real delay;
  real expected_cycles;
  int block;

  chip_reset(200.0);
  reset_checks = 1'b1;
  turn_length = int'(blm_pkg::TURN_DEFAULT);
  fill_blocks(SPIKE_POSITION);

  // reset values of every register; SNAP_SLOT captures the cycle counter at its own execution
  spi_check(blm_pkg::REG_ID, 32'hFFFF_FFFF, blm_pkg::CHIP_ID);
  spi_check(blm_pkg::REG_SNAP_SLOT, 32'hFFFF_FFFF, 32'h0);
  expected_cycles = (spi_edge_time[7] - reset_release_time) / period_ns;
  spi_check(blm_pkg::REG_SNAP_POP_A, 32'hFFFF_FFFF, 32'h0);
  spi_check(blm_pkg::REG_SNAP_POP_B, 32'hFFFF_FFFF, 32'h0);
  spi_read(blm_pkg::REG_SNAP_CYCLE, data);
  if (real'(data) < expected_cycles - 1.0 || real'(data) > expected_cycles + 6.0)
    fail($sformatf("SNAP_CYCLE %0d, expected about %.1f core cycles after the release", data, expected_cycles));
  spi_check(blm_pkg::REG_CONTROL, 32'hFFFF_FFFF, 32'h0);
  spi_check(blm_pkg::REG_TURN_LENGTH, 32'hFFFF_FFFF, 32'(blm_pkg::TURN_DEFAULT));
  spi_check(blm_pkg::REG_ENERGY, 32'hFFFF_FFFF, 32'h0);
  spi_check(blm_pkg::REG_SLOT_COUNT, 32'hFFFF_FFFF, 32'h0);
  spi_check(blm_pkg::REG_PERMIT, 32'hFFFF_FFFF, 32'h0);
  spi_check(blm_pkg::REG_STATUS, 32'hFFFF_FFFF, 32'(status_bit(blm_pkg::ST_CLEAR_DONE)));
  spi_check(blm_pkg::REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0);
  spi_check(blm_pkg::REG_BIST, 32'hFFFF_FFFF, 32'h0);
  for (int channel = 0; channel < 6; channel++) begin
    spi_check(blm_pkg::REG_GAIN_OFFSET + 7'(channel), 32'hFFFF_FFFF, 32'h0000_0100);
    spi_check(blm_pkg::REG_MASK + 7'(channel), 32'hFFFF_FFFF, 32'h0);
    spi_check(blm_pkg::REG_TRIP + 7'(channel), 32'hFFFF_FFFF, 32'h0);
  end
  spi_check(blm_pkg::REG_THR_ADDR, 32'hFFFF_FFFF, 32'h0);
  // the threshold memory is undefined after power-up, unknown in a four-state simulation
  spi_frame(1'b0, blm_pkg::REG_THR_DATA, 32'h0, data);
  spi_check(blm_pkg::REG_THR_ADDR, 32'hFFFF_FFFF, 32'h1);
  spi_check(blm_pkg::REG_MEM_ADDR, 32'hFFFF_FFFF, 32'h0);
  spi_check(blm_pkg::REG_MEM_DATA, 32'hFFFF_FFFF, 32'h0);
  spi_check(blm_pkg::REG_WINDOW_SEL, 32'hFFFF_FFFF, 32'h0);
  spi_check(blm_pkg::REG_WINDOW_DATA, 32'hFFFF_FFFF, 32'h0);

  // field widths: every bit written, reserved bits read 0
  spi_write(blm_pkg::REG_CONTROL, 32'hFFFF_FFFC);
  spi_check(blm_pkg::REG_CONTROL, 32'hFFFF_FFFF, 32'h0);
  spi_write(blm_pkg::REG_TURN_LENGTH, 32'hFFFF_F0A5);
  spi_check(blm_pkg::REG_TURN_LENGTH, 32'hFFFF_FFFF, 32'h0000_00A5);
  spi_write(blm_pkg::REG_TURN_LENGTH, 32'(blm_pkg::TURN_DEFAULT));
  spi_write(blm_pkg::REG_ENERGY, 32'hFFFF_FFF7);
  spi_check(blm_pkg::REG_ENERGY, 32'hFFFF_FFFF, 32'h7);
  spi_write(blm_pkg::REG_SLOT_COUNT, 32'hFFFF_FFFF);
  spi_check(blm_pkg::REG_SLOT_COUNT, 32'hFFFF_FFFF, 32'h03FF_FFFF);
  spi_check(blm_pkg::REG_SNAP_SLOT, 32'hFFFF_FFFF, 32'h03FF_FFFF);
  spi_write(blm_pkg::REG_PERMIT, 32'hFFFF_FFFC);
  spi_check(blm_pkg::REG_PERMIT, 32'h0000_0027, 32'h0);
  spi_write(blm_pkg::REG_BIST, 32'hFFFF_FFFE);
  spi_check(blm_pkg::REG_BIST, 32'hFFFF_FFFF, 32'h0);
  for (int channel = 0; channel < 6; channel++) begin
    spi_write(blm_pkg::REG_GAIN_OFFSET + 7'(channel), 32'hA5C3_5A3C ^ 32'(channel));
    spi_write(blm_pkg::REG_MASK + 7'(channel), 32'hFFFF_F000 | 32'(12'h5A5 ^ 12'(channel)));
  end
  for (int channel = 0; channel < 6; channel++) begin
    spi_check(blm_pkg::REG_GAIN_OFFSET + 7'(channel), 32'hFFFF_FFFF, 32'hA5C3_5A3C ^ 32'(channel));
    spi_check(blm_pkg::REG_MASK + 7'(channel), 32'hFFFF_FFFF, 32'(12'h5A5 ^ 12'(channel)));
    spi_write(blm_pkg::REG_GAIN_OFFSET + 7'(channel), 32'h0000_0100);
  end
  spi_write(blm_pkg::REG_THR_ADDR, 32'hFFFF_FFFF);
  spi_check(blm_pkg::REG_THR_ADDR, 32'hFFFF_FFFF, 32'h0000_07FF);
  spi_write(blm_pkg::REG_MEM_ADDR, 32'hFFFF_FFFF);
  spi_check(blm_pkg::REG_MEM_ADDR, 32'hFFFF_FFFF, 32'h0000_1FFF);
  spi_check(blm_pkg::REG_MEM_DATA, 32'hFFFF_FFFF, 32'h0);
  spi_write(blm_pkg::REG_WINDOW_SEL, 32'hFFFF_FFFF);
  spi_check(blm_pkg::REG_WINDOW_SEL, 32'hFFFF_FFFF, 32'h0000_007F);
  spi_check(blm_pkg::REG_WINDOW_DATA, 32'hFFFF_FFFF, 32'h0);

  // irq follows STATUS and IRQ_ENABLE
  spi_write(blm_pkg::REG_IRQ_ENABLE, 32'hFFFF_FFFF);
  spi_check(blm_pkg::REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0000_FFFF);
  if (irq !== 1'b1)
    fail("irq is low with CLEAR_DONE set and enabled");
  spi_write(blm_pkg::REG_IRQ_ENABLE, 32'(~status_bit(blm_pkg::ST_CLEAR_DONE) & ~status_bit(blm_pkg::ST_RELOAD_DONE)));
  if (irq !== 1'b0)
    fail("irq is high with only CLEAR_DONE and RELOAD_DONE set and both disabled");

  // STATUS is cleared bit by bit
  spi_check(blm_pkg::REG_STATUS, 32'hFFFF_FFFF,
            32'(status_bit(blm_pkg::ST_CLEAR_DONE) | status_bit(blm_pkg::ST_RELOAD_DONE)));
  spi_write(blm_pkg::REG_STATUS, 32'hFFFF_0000 | 32'(status_bit(blm_pkg::ST_CLEAR_DONE)));
  spi_check(blm_pkg::REG_STATUS, 32'hFFFF_FFFF, 32'(status_bit(blm_pkg::ST_RELOAD_DONE)));
  spi_write(blm_pkg::REG_IRQ_ENABLE, 32'h0);

  // read-only registers ignore writes; unlisted addresses read 0 and take nothing
  spi_write(blm_pkg::REG_ID, 32'h0);
  spi_check(blm_pkg::REG_ID, 32'hFFFF_FFFF, blm_pkg::CHIP_ID);
  spi_write(blm_pkg::REG_SNAP_POP_A, 32'hFFFF_FFFF);
  spi_check(blm_pkg::REG_SNAP_POP_A, 32'hFFFF_FFFF, 32'h0);
  spi_write(blm_pkg::REG_SNAP_CYCLE, 32'h0);
  spi_write(blm_pkg::REG_WINDOW_DATA, 32'hFFFF_FFFF);
  spi_write(blm_pkg::REG_MEM_DATA, 32'hFFFF_FFFF);
  foreach (unlisted_addresses[index]) begin
    spi_write(unlisted_addresses[index], 32'hFFFF_FFFF);
    spi_check(unlisted_addresses[index], 32'hFFFF_FFFF, 32'h0);
  end
  spi_check(blm_pkg::REG_CONTROL, 32'hFFFF_FFFF, 32'h0);
  spi_check(blm_pkg::REG_WINDOW_SEL, 32'hFFFF_FFFF, 32'h0000_007F);

  // frames cut after every rising edge, spi_cs_n high for its minimum, then a whole frame
  for (int edges = 1; edges < 48; edges++) begin
    spi_cut(1'b1, blm_pkg::REG_IRQ_ENABLE, 32'h0000_8000 | 32'(edges), edges, RESET_MIN_NS);
    if (edges % 2 == 1)
      spi_write(blm_pkg::REG_IRQ_ENABLE, 32'(edges));
    else
      spi_check(blm_pkg::REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'(edges - 1));
  end
  // edges after the 48th are ignored: the write stands and MISO stays low
  spi_cut(1'b1, blm_pkg::REG_IRQ_ENABLE, 32'h0000_2468, 52, RESET_MIN_NS);
  spi_check(blm_pkg::REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0000_2468);
  spi_write(blm_pkg::REG_IRQ_ENABLE, 32'h0);

  // threshold addressing: steps on every access and wraps at 2048; a read cut after its 8th edge has
  // made its access and stepped
  spi_write(blm_pkg::REG_THR_ADDR, 32'd2046);
  spi_write(blm_pkg::REG_THR_DATA, 32'h1357_9BDF);
  spi_write(blm_pkg::REG_THR_DATA, 32'h2468_ACE0);
  spi_write(blm_pkg::REG_THR_DATA, 32'hFEDC_BA98);
  spi_check(blm_pkg::REG_THR_ADDR, 32'hFFFF_FFFF, 32'd1);
  spi_write(blm_pkg::REG_THR_ADDR, 32'd2046);
  spi_check(blm_pkg::REG_THR_DATA, 32'hFFFF_FFFF, 32'h1357_9BDF);
  spi_check(blm_pkg::REG_THR_DATA, 32'hFFFF_FFFF, 32'h2468_ACE0);
  spi_check(blm_pkg::REG_THR_DATA, 32'hFFFF_FFFF, 32'hFEDC_BA98);
  spi_check(blm_pkg::REG_THR_ADDR, 32'hFFFF_FFFF, 32'd1);
  foreach (cut_reads[index])
    spi_cut(1'b0, blm_pkg::REG_THR_DATA, 32'h0, cut_reads[index], RESET_MIN_NS);
  spi_check(blm_pkg::REG_THR_ADDR, 32'hFFFF_FFFF, 32'd4);
  // a read inside a clear pass returns 0 and still steps
  spi_write(blm_pkg::REG_THR_ADDR, 32'd2046);
  spi_write(blm_pkg::REG_SLOT_COUNT, 32'h0);
  spi_check(blm_pkg::REG_THR_DATA, 32'hFFFF_FFFF, 32'h0);
  spi_check(blm_pkg::REG_THR_ADDR, 32'hFFFF_FFFF, 32'd2047);

  // traffic: every window masked but window 0 of the spike channel, whose threshold at energy 7 is the spike
  for (int channel = 0; channel < 6; channel++)
    spi_write(blm_pkg::REG_MASK + 7'(channel), channel == SPIKE_CHANNEL ? 32'h0000_0FFE : 32'h0000_0FFF);
  write_threshold(7, SPIKE_CHANNEL, 0, 32'(256 * SPIKE_COUNT));
  spi_write(blm_pkg::REG_WINDOW_SEL, {25'd0, 3'd0, 4'd3});
  start_segment(0, stream_length - 1);
  measure_pop_delay(SPIKE_POSITION, delay);

  // R7 on level 1: WINDOW_DATA of channel 0 and MEM_DATA of the level-1 sum of channel 4 (u_casc[1] word 33)
  block_end_reads(blm_pkg::REG_WINDOW_DATA, 0, 1, delay, "WINDOW_DATA of level 1");
  spi_write(blm_pkg::REG_MEM_ADDR, {19'd0, 4'd7, 9'd32});
  block_end_reads(blm_pkg::REG_MEM_DATA, 4, 14, delay, "MEM_DATA of the level-1 sum");

  // memory words: the charge line, the level-1 and level-2 histories, the sums and staged words
  mem_check(0, CHARGE_WORD, "charge line");
  mem_check(4, CHARGE_WORD + 1, "charge line");
  mem_check(1, 256 + 3, "level-1 history");
  mem_check(5, 256 + 0, "level-1 history");
  mem_check(3, 260 + 1, "level-2 history");
  mem_check(5, 260 + 3, "level-2 history");
  mem_check(6, 32 * 1, "level-1 sum");
  mem_check(7, 32 * 0 + 16, "level-1 staged word");
  mem_check(7, 300, "word above the cascade memory");
  mem_check(9, 0, "memory field 9");
  spi_write(blm_pkg::REG_WINDOW_SEL, {25'd0, 3'd6, 4'd2});
  spi_check(blm_pkg::REG_WINDOW_DATA, 32'hFFFF_FFFF, 32'h0);
  spi_write(blm_pkg::REG_WINDOW_SEL, {25'd0, 3'd1, 4'd12});
  spi_check(blm_pkg::REG_WINDOW_DATA, 32'hFFFF_FFFF, 32'h0);

  // R7 on level 9: the slot counter is preset 512 slots before a level-9 block end, where every level
  // ends; the level-9 sum is 0 before it and 512 charges shifted right by 14 bits after it
  for (int trial = 0; trial < 4; trial++) begin
    logic [31:0] new_sum;
    int offset;
    stop_segment();
    spi_write(blm_pkg::REG_SLOT_COUNT, 32'(LEVEL9_PRESET));
    if (trial % 2 == 0)
      spi_write(blm_pkg::REG_WINDOW_SEL, {25'd0, 3'd1, 4'd11});
    else
      spi_write(blm_pkg::REG_MEM_ADDR, {19'd0, 4'd6, 9'(32 + 8)});
    start_segment(0, stream_length - 1);
    measure_pop_delay(SPIKE_POSITION, delay);
    new_sum = 32'((block_sum(0, 1) + block_sum(1, 1)) >> 14);
    offset = trial < 2 ? 18 : WRITEBACK_LIMIT + 4;
    read_at(trial % 2 == 0 ? blm_pkg::REG_WINDOW_DATA : blm_pkg::REG_MEM_DATA, 511, delay, offset, data);
    if (data !== 32'h0 && data !== new_sum)
      fail($sformatf("level-9 sum %0d cycles after its block end: %0d, neither 0 nor %0d", offset, data, new_sum));
    else if (offset > WRITEBACK_LIMIT && data !== new_sum)
      fail($sformatf("level-9 sum %0d cycles after its block end: %0d, expected %0d", offset, data, new_sum));
  end

  // TRIP is cleared bit by bit once the lanes are out of run: windows 0 to 3 of channel 5 at a threshold of 0
  stop_segment();
  spi_write(blm_pkg::REG_SLOT_COUNT, 32'h0);
  spi_write(blm_pkg::REG_THR_ADDR, {21'd0, 1'b1, 4'd7, 2'd2, 3'd0, 1'b0});
  for (int window = 0; window < 4; window++)
    spi_write(blm_pkg::REG_THR_DATA, 32'h0);
  spi_write(blm_pkg::REG_MASK + 7'd5, 32'h0000_0FF0);
  start_segment(0, stream_length - 1);
  wait_position(40);
  stop_segment();
  spi_write(blm_pkg::REG_SLOT_COUNT, 32'h0);
  spi_check(blm_pkg::REG_TRIP + 7'd5, 32'hFFFF_FFFF, 32'h0000_000F);
  spi_write(blm_pkg::REG_TRIP + 7'd5, 32'hFFFF_FFF5);
  spi_check(blm_pkg::REG_TRIP + 7'd5, 32'hFFFF_FFFF, 32'h0000_000A);
  spi_check(blm_pkg::REG_STATUS, 32'(status_bit(blm_pkg::ST_TRIP)), 32'(status_bit(blm_pkg::ST_TRIP)));

  // requests that wait while clk is stopped
  held_request_fields();
  cancelling_read();
  cancel_timing();
  answer_order();
endtask
