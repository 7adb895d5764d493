diff --git b/constraints/scan.sdc a/constraints/scan.sdc
index 809091c..f33db53 100644
--- b/constraints/scan.sdc
+++ a/constraints/scan.sdc
@@ -5,12 +5,9 @@ set_clock_uncertainty -hold 0.05 [get_clocks clk]
 
 # spi reset hold
 set spi_hold_clock_pin [get_pins -of_objects [get_cells -hierarchical *u_spi*reset_hold*] -filter "is_register_clock"]
-# The SPI reset hold register keeps spi_cs_n as its clock in test mode, where its output
-# clears the SPI bit counter through the counter's test arm. spi_cs_n changes 0 to 10 ns
-# after a falling edge of clk there, so the register's clock rises then.
-create_clock -name spi_cs_n -period 100.0 -waveform {25.0 75.0} $spi_hold_clock_pin
-set_clock_latency -source -min 0.0 [get_clocks spi_cs_n]
-set_clock_latency -source -max 10.0 [get_clocks spi_cs_n]
+# The SPI reset hold register keeps spi_cs_n as its clock in test mode. Its output is
+# blocked by the test mode muxes, so the clock only closes its own register.
+create_clock -name spi_cs_n -period 100.0 $spi_hold_clock_pin
 set_clock_uncertainty -setup 0.25 [get_clocks spi_cs_n]
 set_clock_uncertainty -hold 0.05 [get_clocks spi_cs_n]
 
@@ -34,9 +31,3 @@ set_input_delay -clock clk -max 10.0 $tester_inputs
 set_input_delay -clock clk -min 0.0 $tester_inputs
 set_output_delay -clock clk -max 10.0 [all_outputs]
 set_output_delay -clock clk -min 0.0 [all_outputs]
-
-# In test mode the SPI domain runs on clk, and spi_cs_n changes after a falling edge of clk, as it
-# does after a falling edge of spi_sclk in operation. Its release of the SPI bit counter then comes
-# half a period before the next rising edge.
-set_input_delay -clock clk -clock_fall -max 10.0 [get_ports spi_cs_n]
-set_input_delay -clock clk -clock_fall -min 0.0 [get_ports spi_cs_n]
diff --git b/rtl/blm_core.sv a/rtl/blm_core.sv
index fa8345a..6794e93 100644
--- b/rtl/blm_core.sv
+++ a/rtl/blm_core.sv
@@ -525,7 +525,6 @@ module blm_core
     .spi_miso(spi_miso),
     .rst_n(rst_n),
     .test_mode(test_mode),
-    .scan_enable(test_enable),
     .request(spi_request),
     .cancel(spi_cancel),
     .write(spi_write),
diff --git b/rtl/blm_spi_slave.sv a/rtl/blm_spi_slave.sv
index 8f95a20..a0b9b9b 100644
--- b/rtl/blm_spi_slave.sv
+++ a/rtl/blm_spi_slave.sv
@@ -5,7 +5,6 @@ module blm_spi_slave (
   output logic        spi_miso,
   input  logic        rst_n,
   input  logic        test_mode,
-  input  logic        scan_enable,
 
   output logic        request,
   output logic        cancel,
@@ -23,7 +22,6 @@ module blm_spi_slave (
   logic        domain_rst_n;
   logic        frame_rst_n;
   logic        count_rst_n;
-  logic        count_test_rst_n;
   logic [5:0]  bit_count;
   logic [30:0] shift;
   logic        miso_q;
@@ -74,17 +72,9 @@ module blm_spi_slave (
   // once more. A simulation that starts in a random state has no other reset edge before the first
   // frame. While rst_n is low the counter may run, but the held request, the shifter and miso_q stay
   // in reset.
-  // In test mode rst_n clears the counter, and so do spi_cs_n high and the reset hold, except in scan
-  // shift. The SPI domain, which runs on clk there, then takes frames only while spi_cs_n is low and
-  // none in progress when rst_n rises, as in operation: it makes no request between frames, and
-  // test_mode falls with the counter at 0 and the request and cancel toggles equal to the register
-  // file's answers. The test arm is built from spare cells of the release 1.0 layout (a NOR2 and a mux)
-  // on the frame reset's functional arm.
-  assign count_test_rst_n = rst_n && (scan_enable || !(reset_hold || spi_cs_n));
-
   blm_test_mux u_count_reset_mux (
     .a0(!(rst_n && (reset_hold || spi_cs_n))),
-    .a1(count_test_rst_n),
+    .a1(rst_n),
     .select(test_mode),
     .y(count_rst_n)
   );
