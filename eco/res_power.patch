diff --git a/design.json b/design.json
index ecf09e8..ae458ed 100644
--- a/design.json
+++ b/design.json
@@ -16,6 +16,7 @@
     "rtl/ec_tap_engine.sv",
     "rtl/ec_adder_tree.sv",
     "rtl/ec_residual.sv",
+    "rtl/ec_res_power.sv",
     "rtl/jicin_ec.sv"
   ],
   "inc": [],
diff --git a/rtl/ec_regs.sv b/rtl/ec_regs.sv
index 0218456..dd5e137 100644
--- a/rtl/ec_regs.sv
+++ b/rtl/ec_regs.sv
@@ -55,7 +55,8 @@ module ec_regs #(
   input  logic [8:0]  base,
   input  logic [8:0]  write_index,
   input  logic [15:0] recentres,
-  input  logic [31:0] periods
+  input  logic [31:0] periods,
+  input  logic [30:0] res_power
 );
 
   localparam logic [1:0] RESP_OKAY   = 2'b00;
@@ -73,8 +74,9 @@ module ec_regs #(
   localparam logic [9:0] REG_BASE       = 10'h009;
   localparam logic [9:0] REG_RECENTRES  = 10'h00A;
   localparam logic [9:0] REG_PERIODS    = 10'h00B;
+  localparam logic [9:0] REG_RES_POWER  = 10'h00C;
 
-  localparam logic [31:0] ID_VALUE   = {16'h4A45, 8'(ENGINES), 8'h01};
+  localparam logic [31:0] ID_VALUE   = {16'h4A45, 8'(ENGINES), 8'h02};
   localparam logic [2:0]  SPAN_MAX   = 3'(ENGINES);
   localparam logic [8:0]  BULK_MIN   = 9'd8;
   localparam logic [8:0]  BULK_MAX   = 9'd488;
@@ -128,7 +130,7 @@ module ec_regs #(
     end
   end
 
-  assign write_mapped = write_word <= REG_PERIODS;
+  assign write_mapped = write_word <= REG_RES_POWER;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -309,6 +311,7 @@ module ec_regs #(
       REG_BASE:       read_value = {7'd0, write_index, 7'd0, base};
       REG_RECENTRES:  read_value = {16'd0, recentres};
       REG_PERIODS:    read_value = periods;
+      REG_RES_POWER:  read_value = {1'b0, res_power};
       default:        read_value = '0;
     endcase
   end
@@ -329,7 +332,7 @@ module ec_regs #(
       r_resp_q <= RESP_OKAY;
     end else if (ar_fire) begin
       r_data_q <= read_value;
-      r_resp_q <= (read_word <= REG_PERIODS) ? RESP_OKAY : RESP_SLVERR;
+      r_resp_q <= (read_word <= REG_RES_POWER) ? RESP_OKAY : RESP_SLVERR;
     end
   end
 
diff --git a/rtl/ec_res_power.sv b/rtl/ec_res_power.sv
new file mode 100644
index 0000000..9b9ec78
--- /dev/null
+++ b/rtl/ec_res_power.sv
@@ -0,0 +1,34 @@
+// ============================================================================
+// ec_res_power.sv : running mean of the squared residual
+// ============================================================================
+
+module ec_res_power (
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic [15:0] res_data,
+  input  logic        taken,
+  output logic [30:0] power
+);
+
+  // The square is taken every cycle, so that in the cycle after a transfer
+  // it holds the transferred residual's square, when taken is 1.
+  logic [30:0]        square_q;
+  logic signed [31:0] difference;
+  logic signed [31:0] step;
+
+  always_ff @(posedge clk) begin
+    square_q <= 31'($signed(res_data) * $signed(res_data));
+  end
+
+  assign difference = $signed({1'b0, square_q}) - $signed({1'b0, power});
+  assign step       = difference >>> 8;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      power <= '0;
+    end else if (taken) begin
+      power <= 31'($signed({1'b0, power}) + step);
+    end
+  end
+
+endmodule
diff --git a/rtl/jicin_ec.sv b/rtl/jicin_ec.sv
index f970585..708de27 100644
--- a/rtl/jicin_ec.sv
+++ b/rtl/jicin_ec.sv
@@ -175,6 +175,7 @@ module jicin_ec #(
   logic [15:0] error;
   logic [31:0] phase_status;
   logic [8:0]  base_status;
+  logic [30:0] res_power;
 
   ec_regs #(
     .ENGINES (ENGINES)
@@ -219,7 +220,8 @@ module jicin_ec #(
     .base          (base_status),
     .write_index   (write_index),
     .recentres     (recentres),
-    .periods       (periods)
+    .periods       (periods),
+    .res_power     (res_power)
   );
 
   // ==========================================================================
@@ -612,6 +614,14 @@ module jicin_ec #(
     .lms_sign     (lms_sign)
   );
 
+  ec_res_power u_res_power (
+    .clk      (iface_clk),
+    .rst_n    (core_rst_sync_n),
+    .res_data (res_data),
+    .taken    (residual_taken),
+    .power    (res_power)
+  );
+
   // Results return to the loop through one transport stage
   always_ff @(posedge hub_clk) begin
     if (!core_rst_sync_n) begin
