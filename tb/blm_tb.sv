`timescale 1ns / 1ps

module blm_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic fe_clk [2] = '{1'b0, 1'b0};
  logic [17:0] fe_data [2] = '{18'd0, 18'd0};
  logic fe_frame [2] = '{1'b0, 1'b0};
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [1:0] scan_in = 2'b00;
  wire spi_miso;
  wire permit_a;
  wire permit_b;
  wire irq;
  wire [1:0] scan_out;

  outwash_blm dut (
    .clk(clk),
    .rst_n(rst_n),
    .fe_a_clk(fe_clk[0]),
    .fe_a_data(fe_data[0]),
    .fe_a_frame(fe_frame[0]),
    .fe_b_clk(fe_clk[1]),
    .fe_b_data(fe_data[1]),
    .fe_b_frame(fe_frame[1]),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .permit_a(permit_a),
    .permit_b(permit_b),
    .irq(irq),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  `include "blm_tb_tasks.svh"
  `include "blm_tb_runs.svh"
  `include "blm_tb_resets.svh"
  `include "blm_tb_spi.svh"
  `include "blm_tb_bist.svh"
  `include "blm_tb_test_mode.svh"
  `include "blm_tb_recompare.svh"

  always @(scan_out) if (rst_n === 1'b1 && test_mode === 1'b0 && scan_out !== 2'b00) fail($sformatf("scan_out is %b with test_mode low", scan_out));
  // the scan-mode constraints let spi_cs_n change only within 10 ns after a falling edge of clk, or with clk stopped
  realtime clk_fall_ns = 0.0;
  always @(negedge clk) clk_fall_ns = $realtime;
  always @(spi_cs_n)
    if (test_mode === 1'b1 && clk_enable && (clk !== 1'b0 || $realtime - clk_fall_ns > 10.0))
      fail($sformatf("spi_cs_n changed to %b in test mode %0.1f ns after a falling edge of clk", spi_cs_n,
                     $realtime - clk_fall_ns));

  // watchdog
  real watchdog_us = 20000.0;

  initial begin
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: the run did not end within %.0f us", watchdog_us));
    $display("BENCH FAIL");
    $finish;
  end

  string test_name;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("period_ns=%f", period_ns));
    $display("run %s, core clock period %.3f ns", test_name, period_ns);

    // every asynchronous reset gets an edge at the start, as a simulation from random register values acts
    // on one only at its edge, and the SPI domain has no clock while rst_n is low. The select pulse clears
    // the SPI reset hold, so that rst_n sets it again
    #0.001 spi_cs_n = 1'b0;
    #0.001 spi_cs_n = 1'b1;
    #0.001 rst_n = 1'b0;

    case (test_name)
      "workload": run_workload();
      "windows": run_windows();
      "merge": run_merge();
      "thresholds": run_thresholds();
      "latency": run_latency();
      "link": run_link();
      "reset": run_reset();
      "spi": run_spi();
      "bist": run_bist();
      "clear": run_clear();
      "bounds": run_bounds();
      "test_mode": run_test_mode();
      "test_mode_exit": run_test_mode_exit();
      default: fail($sformatf("unknown run %s", test_name));
    endcase

    #100.0;
    $display("%0d errors in run %s", errors, test_name);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
