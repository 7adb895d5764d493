diff --git a/doc/interface.rst b/doc/interface.rst
index 775648f..2c9c525 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -502,7 +502,8 @@ Registers
      - RW
      - 0
      - [0] FE_RESET_A, [1] FE_RESET_B: hold the group's capture and FIFO in
-       reset while 1
+       reset while 1; [2] PERMIT_FORCE (write only, reads 0): while 1, both
+       permit registers are cleared at every edge and arming is refused
    * - 0x02
      - TURN_LENGTH
      - RW
diff --git a/rtl/blm_core.sv b/rtl/blm_core.sv
index fa8345a..3129395 100644
--- a/rtl/blm_core.sv
+++ b/rtl/blm_core.sv
@@ -77,6 +77,7 @@ module blm_core
   logic                spi_cancel_acknowledge;
   logic [31:0]         spi_read_data;
   logic [1:0]          fe_reset;
+  logic                permit_force;
   logic [TURN_W-1:0]   turn_length;
   logic [3:0]          energy;
   logic                energy_load;
@@ -506,6 +507,7 @@ module blm_core
     .link_error(link_error),
     .slot_load(slot_load),
     .bist_start(bist_start),
+    .force_low(permit_force),
     .hit_valid(hit_valid),
     .hit(hit),
     .permit_a(permit_a),
@@ -549,6 +551,7 @@ module blm_core
     .spi_cancel_acknowledge(spi_cancel_acknowledge),
     .spi_read_data(spi_read_data),
     .fe_reset(fe_reset),
+    .permit_force(permit_force),
     .turn_length(turn_length),
     .energy(energy),
     .energy_load(energy_load),
diff --git a/rtl/blm_permit.sv b/rtl/blm_permit.sv
index 52b6a36..e719df0 100644
--- a/rtl/blm_permit.sv
+++ b/rtl/blm_permit.sv
@@ -22,6 +22,7 @@ module blm_permit
   input  logic                link_error,
   input  logic                slot_load,
   input  logic                bist_start,
+  input  logic                force_low,
 
   // comparison results of both lanes
   input  logic [1:0]          hit_valid,
@@ -173,7 +174,7 @@ module blm_permit
   always_ff @(posedge clk or negedge permit_a_rst_n) begin
     if (!permit_a_rst_n) begin
       permit_a_q <= 1'b0;
-    end else if (over_a || remove_a || overflow_a_seen) begin
+    end else if (over_a || remove_a || overflow_a_seen || force_low) begin
       permit_a_q <= 1'b0;
     end else if (arm_a_q && armable_a && quiet_a) begin
       permit_a_q <= 1'b1;
@@ -183,7 +184,7 @@ module blm_permit
   always_ff @(posedge clk or negedge permit_b_rst_n) begin
     if (!permit_b_rst_n) begin
       permit_b_q <= 1'b0;
-    end else if (over_b || remove_b || overflow_b_seen) begin
+    end else if (over_b || remove_b || overflow_b_seen || force_low) begin
       permit_b_q <= 1'b0;
     end else if (arm_b_q && armable_b && quiet_b) begin
       permit_b_q <= 1'b1;
diff --git a/rtl/blm_regfile.sv b/rtl/blm_regfile.sv
index f44e7bf..4479753 100644
--- a/rtl/blm_regfile.sv
+++ b/rtl/blm_regfile.sv
@@ -17,6 +17,7 @@ module blm_regfile
 
   // configuration
   output logic [1:0]             fe_reset,
+  output logic                   permit_force,
   output logic [TURN_W-1:0]      turn_length,
   output logic [3:0]             energy,
   output logic                   energy_load,
@@ -365,6 +366,15 @@ module blm_regfile
   end
 
   assign fe_reset = control;
+
+  // CONTROL[2] is write-only: it was added from spare cells, which do not reach the read data
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      permit_force <= 1'b0;
+    end else if (write_control) begin
+      permit_force <= command_data[2];
+    end
+  end
   assign slot_load_value = command_data[SLOT_W-1:0];
 
   logic [CHANNELS-1:0][31:0] gain_offset;
diff --git a/tb/blm_tb.sv b/tb/blm_tb.sv
index 2c798f2..07285a7 100644
--- a/tb/blm_tb.sv
+++ b/tb/blm_tb.sv
@@ -48,6 +48,7 @@ module blm_tb;
   `include "blm_tb_bist.svh"
   `include "blm_tb_test_mode.svh"
   `include "blm_tb_recompare.svh"
+  `include "blm_tb_eco.svh"
 
   always @(scan_out) if (rst_n === 1'b1 && test_mode === 1'b0 && scan_out !== 2'b00) fail($sformatf("scan_out is %b with test_mode low", scan_out));
   // the scan-mode constraints let spi_cs_n change only within 10 ns after a falling edge of clk, or with clk stopped
diff --git a/tb/blm_tb_bist.svh b/tb/blm_tb_bist.svh
index 5a2b5d0..b28c39a 100644
--- a/tb/blm_tb_bist.svh
+++ b/tb/blm_tb_bist.svh
@@ -252,4 +252,6 @@ task automatic run_clear();
   end
   for (int channel = 0; channel < 6; channel++)
     spi_check(blm_pkg::REG_TRIP + 7'(channel), 32'hFFFF_FFFF, 32'h0);
+
+  check_permit_force("clear run");
 endtask
diff --git a/tb/blm_tb_eco.svh b/tb/blm_tb_eco.svh
new file mode 100644
index 0000000..4712b63
--- /dev/null
+++ b/tb/blm_tb_eco.svh
@@ -0,0 +1,20 @@
+// CONTROL[2], added by the metal-only ECO: while it is 1 both permit registers clear at every edge,
+// and arming is refused; once it is 0 again the permits stay low until they are armed
+task automatic check_permit_force(input string what);
+  realtime fall;
+  for (int channel = 0; channel < 6; channel++)
+    spi_write(blm_pkg::REG_MASK + channel, 32'hFFF);
+  arm_both({what, ", before CONTROL[2]"});
+
+  spi_write(blm_pkg::REG_CONTROL, 32'h4);
+  wait_permits_fall(8.0 * period_ns, {what, ", CONTROL[2] set"}, fall);
+  spi_check(blm_pkg::REG_CONTROL, 32'hFFFF_FFFF, 32'h0);
+  spi_check(blm_pkg::REG_PERMIT, 32'h0000_0007, 32'h0000_0004);
+  arm_permits(2'b11, 2'b00, {what, ", armed while CONTROL[2] is set"});
+
+  spi_write(blm_pkg::REG_CONTROL, 32'h0);
+  wait_cycles(16);
+  if (permit_a !== 1'b0 || permit_b !== 1'b0)
+    fail($sformatf("%s: the permits rose to %b%b when CONTROL[2] was cleared", what, permit_b, permit_a));
+  arm_both({what, ", after CONTROL[2] was cleared"});
+endtask
diff --git a/tb/blm_tb_spi.svh b/tb/blm_tb_spi.svh
index 6df1084..cc55584 100644
--- a/tb/blm_tb_spi.svh
+++ b/tb/blm_tb_spi.svh
@@ -403,7 +403,7 @@ task automatic run_spi();
   spi_check(blm_pkg::REG_WINDOW_DATA, 32'hFFFF_FFFF, 32'h0);
 
   // field widths: every bit written, reserved bits read 0
-  spi_write(blm_pkg::REG_CONTROL, 32'hFFFF_FFFC);
+  spi_write(blm_pkg::REG_CONTROL, 32'hFFFF_FFF8);
   spi_check(blm_pkg::REG_CONTROL, 32'hFFFF_FFFF, 32'h0);
   spi_write(blm_pkg::REG_TURN_LENGTH, 32'hFFFF_F0A5);
   spi_check(blm_pkg::REG_TURN_LENGTH, 32'hFFFF_FFFF, 32'h0000_00A5);
