diff --git a/rtl/ec_regs.sv b/rtl/ec_regs.sv
index 5a81369..895f552 100644
--- a/rtl/ec_regs.sv
+++ b/rtl/ec_regs.sv
@@ -56,7 +56,8 @@ module ec_regs #(
   input  logic [8:0]  write_index,
   input  logic [15:0] recentres,
   input  logic [31:0] periods,
-  input  logic [29:0] res_power
+  input  logic [29:0] res_power,
+  input  logic        res_power_valid
 );
 
   localparam logic [1:0] RESP_OKAY   = 2'b00;
@@ -76,7 +77,7 @@ module ec_regs #(
   localparam logic [9:0] REG_PERIODS    = 10'h00B;
   localparam logic [9:0] REG_RES_POWER  = 10'h00C;
 
-  localparam logic [31:0] ID_VALUE   = {16'h4A45, 8'(ENGINES), 8'h03};
+  localparam logic [31:0] ID_VALUE   = {16'h4A45, 8'(ENGINES), 8'h04};
   localparam logic [2:0]  SPAN_MAX   = 3'(ENGINES);
   localparam logic [8:0]  BULK_MIN   = 9'd8;
   localparam logic [8:0]  BULK_MAX   = 9'd488;
@@ -311,7 +312,7 @@ module ec_regs #(
       REG_BASE:       read_value = {7'd0, write_index, 7'd0, base};
       REG_RECENTRES:  read_value = {16'd0, recentres};
       REG_PERIODS:    read_value = periods;
-      REG_RES_POWER:  read_value = {2'b00, res_power};
+      REG_RES_POWER:  read_value = {res_power_valid, 1'b0, res_power};
       default:        read_value = '0;
     endcase
   end
diff --git a/rtl/ec_res_power.sv b/rtl/ec_res_power.sv
index 7274da6..9560e0b 100644
--- a/rtl/ec_res_power.sv
+++ b/rtl/ec_res_power.sv
@@ -8,7 +8,8 @@ module ec_res_power (
   input  logic [15:0] res_data,
   input  logic        taken,
   output logic        busy,
-  output logic [29:0] power
+  output logic [29:0] power,
+  output logic        valid
 );
 
   // One residual leaves per period of 33 cycles, so the square is formed by
@@ -90,6 +91,17 @@ module ec_res_power (
     end
   end
 
+  // VALID (release 2.1): cleared by the core reset as P is, and set at the
+  // edge of the first update after it, the edge at which P takes its first
+  // value
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      valid <= 1'b0;
+    end else if (update) begin
+      valid <= 1'b1;
+    end
+  end
+
   // Operands and product, loaded before use
   always_ff @(posedge clk) begin
     if (load_held || load_new) begin
diff --git a/rtl/jicin_ec.sv b/rtl/jicin_ec.sv
index 86ead77..d258c95 100644
--- a/rtl/jicin_ec.sv
+++ b/rtl/jicin_ec.sv
@@ -176,6 +176,7 @@ module jicin_ec #(
   logic [31:0] phase_status;
   logic [8:0]  base_status;
   logic [29:0] res_power;
+  logic        res_power_valid;
 
   ec_regs #(
     .ENGINES (ENGINES)
@@ -221,7 +222,8 @@ module jicin_ec #(
     .write_index   (write_index),
     .recentres     (recentres),
     .periods       (periods),
-    .res_power     (res_power)
+    .res_power     (res_power),
+    .res_power_valid (res_power_valid)
   );
 
   // ==========================================================================
@@ -622,7 +624,8 @@ module jicin_ec #(
     .res_data (res_data),
     .taken    (residual_taken),
     .busy     (res_power_busy),
-    .power    (res_power)
+    .power    (res_power),
+    .valid    (res_power_valid)
   );
 
   // Results return to the loop through one transport stage
