`timescale 1ns / 1ps

// the testbench as it stands, with events inside the design printed for make workload-events
module workload_events_tb;

  blm_tb bench ();

  always @(negedge bench.spi_cs_n)
    $display("EVENT frame_start - %0.1f -", $realtime);

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic reload_q = 1'b0;

    always @(posedge bench.dut.u_core.clk) begin
      reload_q <= bench.dut.u_core.g_lane[lane].u_lane.u_threshold.reload_q;
      if (bench.dut.u_core.g_lane[lane].u_lane.u_threshold.energy_load)
        $display("EVENT energy_load %0d %0.1f %0d", lane, $realtime,
                 bench.dut.u_core.g_lane[lane].u_lane.u_threshold.energy);
      if (bench.dut.u_core.g_lane[lane].u_lane.u_threshold.reload_q && !reload_q)
        $display("EVENT reload_start %0d %0.1f -", lane, $realtime);
      if (bench.dut.u_core.g_lane[lane].u_lane.u_threshold.reload_finished)
        $display("EVENT reload_done %0d %0.1f -", lane, $realtime);
      if (bench.dut.u_core.g_lane[lane].u_lane.u_cascade.block_end_pop)
        $display("EVENT block_end %0d %0.1f %0d:%b", lane, $realtime,
                 bench.dut.u_core.g_lane[lane].u_lane.u_cascade.slot,
                 bench.dut.u_core.g_lane[lane].u_lane.u_cascade.ends);
      if (bench.dut.u_core.g_lane[lane].u_lane.u_cascade.writeback_start)
        $display("EVENT writeback_start %0d %0.1f -", lane, $realtime);
      if (bench.dut.u_core.g_lane[lane].u_lane.u_cascade.writeback_done)
        $display("EVENT writeback_done %0d %0.1f -", lane, $realtime);
      if (bench.dut.u_core.g_lane[lane].u_lane.u_cascade.stage_start)
        $display("EVENT stage_start %0d %0.1f -", lane, $realtime);
      if (bench.dut.u_core.g_lane[lane].u_lane.u_cascade.stage_done)
        $display("EVENT stage_done %0d %0.1f -", lane, $realtime);
    end
  end

endmodule
