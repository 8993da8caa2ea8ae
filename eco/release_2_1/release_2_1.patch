diff --git a/model/jicin_ec_model.py b/model/jicin_ec_model.py
index 6d31ac1..7ff948f 100644
--- a/model/jicin_ec_model.py
+++ b/model/jicin_ec_model.py
@@ -25,16 +25,18 @@ WINDOW_HIGH  = 508
 CORE_PS      = fractions.Fraction(16000, 17)     # 1.0625 GHz, exactly
 
 # ID register: [31:16] 0x4A45, [15:8] ENGINES, [7:0] release (0x01 for
-# release 1.0, 0x02 for release 1.1, 0x03 for release 2.0).
+# release 1.0, 0x02 for release 1.1, 0x03 for release 2.0, 0x04 for 2.1).
 ID_TAG       = 0x4A45
-RELEASE      = 0x03
+RELEASE      = 0x04
 ID_VALUE     = (ID_TAG << 16) | (ENGINES << 8) | RELEASE
 
 # RES_POWER: running mean of the squared residual (release 1.1), updated
-# 17 core_clk edges after the sequential square takes its residual (2.0).
+# 17 core_clk edges after the sequential square takes its residual (2.0),
+# with VALID in bit 31 from the first update after a core reset (2.1).
 POWER_SHIFT  = 8
 POWER_MAX    = 1 << 30        # (-32768)^2, the largest square of a residual
 POWER_STEPS  = 17
+POWER_VALID  = 1 << 31
 
 CTRL_LINK_UP = 1 << 0
 CTRL_CLEAR   = 1 << 1
@@ -408,6 +410,21 @@ def res_power(residuals, power=0):
     return values
 
 
+def power_word(power, valid):
+    """The RES_POWER register word: VALID in bit 31, bit 30 at 0, P below."""
+    if not 0 <= power < POWER_MAX:
+        raise ValueError(f"RES_POWER {power} does not fit bits 29:0")
+    if power and not valid:
+        raise ValueError(f"RES_POWER {power} without VALID")
+    return (POWER_VALID if valid else 0) | power
+
+
+def res_power_words(residuals, power=0):
+    """Register words after each residual of a sequence. Every one has
+    VALID set, because each follows an update."""
+    return [power_word(value, True) for value in res_power(residuals, power)]
+
+
 class PowerUnit:
     """RES_POWER against core_clk edges, from the residuals transferred at
     edges k(n).  The n-th transfer after a core reset updates P at edge
@@ -416,7 +433,11 @@ class PowerUnit:
     core_clk edge after the assertion is E clears P at E or E + 1 and drops
     every update at E or later.  Every other reset and link event leaves P
     as it is, and the link may go down only after the last update.  Calls
-    come in the order of their edges."""
+    come in the order of their edges.
+
+    VALID is cleared with P and set by the first update after the clear,
+    so a read's word is 0 when the last entry it sees is a clear and
+    VALID | P when it is an update."""
 
     HOLDS = ("axi_rst_n", "rx_rst_n", "tx_rst_n", "link_down", "link_up")
 
@@ -453,14 +474,33 @@ class PowerUnit:
     def read(self, edge):
         """Values that a read accepted at edge may return: two in the second
         edge of a core reset, else one."""
-        values = (0,)
+        return tuple(word & (POWER_MAX - 1) for word in self.read_word(edge))
+
+    def read_word(self, edge):
+        """Register words that a read accepted at edge may return, VALID
+        included: two in the second edge of a core reset, else one."""
+        words = (0,)
         for at, power, residual in self.log:
             if at > edge - 1:
                 if residual is None and at == edge:
-                    return values + (0,) if values != (0,) else values
+                    return words + (0,) if words != (0,) else words
                 break
-            values = (power,)
-        return values
+            words = (power_word(power, residual is not None),)
+        return words
+
+    def valid(self, edge):
+        """VALID as a read accepted at edge sees it, or None in the second
+        edge of a core reset, where either value may be read."""
+        flags = {word >> 31 for word in self.read_word(edge)}
+        return bool(flags.pop()) if len(flags) == 1 else None
+
+    def first_update(self):
+        """Edge u(1) of the first update after the last core reset, or None
+        before it is known."""
+        edges = [at for at, _, residual in self.log if residual is not None]
+        clears = [at for at, _, residual in self.log if residual is None]
+        later = [at for at in edges if not clears or at > clears[-1]]
+        return later[0] if later else None
 
     def earliest_link_down(self):
         """First edge at which the link may be down: after the last update."""
@@ -551,10 +591,10 @@ def main():
         return 1
     print(f"{args.case}: {len(produced)} residuals replayed")
     power = read_hex(args.case + ".power.hex")
-    if power != res_power(produced):
+    if power != res_power_words(produced):
         print(f"{args.case}: RES_POWER of the replay differs from {args.case}.power.hex")
         return 1
-    print(f"{args.case}: RES_POWER {power[-1]} after the last residual")
+    print(f"{args.case}: RES_POWER 0x{power[-1]:08x} after the last residual")
     return 0
 
 
diff --git a/model/make_cases.py b/model/make_cases.py
index e09ac66..f014081 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -3,8 +3,8 @@
 # make_cases.py : generates the vector files in tests/cases
 # ============================================================================
 """Generates every vector file in tests/cases/ (NAME.param.hex, NAME.rx.hex,
-NAME.tx.hex, NAME.exp.hex and NAME.power.hex) from the echo channel and the
-reference model.
+NAME.tx.hex, NAME.exp.hex and NAME.power.hex, and regs.param.hex) from the
+echo channel and the reference model.
 The files are generated, so edit this script and run it again rather than
 editing them."""
 
@@ -21,8 +21,8 @@ sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 import echo_channel as channel                                   # noqa: E402
 from jicin_ec_model import (CTRL_ADAPT, CTRL_CLEAR, CTRL_LOOP,   # noqa: E402
-                            PARAM_TAG, EchoCanceller, Registers,
-                            PowerUnit, res_power, stamps_at, stream_stamps)
+                            ID_VALUE, PARAM_TAG, EchoCanceller, Registers,
+                            PowerUnit, res_power_words, stamps_at, stream_stamps)
 
 ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
 CASE_DIR = os.path.join(ROOT, "tests", "cases")
@@ -318,7 +318,8 @@ def generate(case):
     """Returns the file contents of one case and a summary of its sessions."""
     canceller = EchoCanceller()
     param = [0] * 64
-    param[0:5] = [len(case.plans), RX_PERIOD_PS, case.tx_period, TX_LEAD_PS, PARAM_TAG]
+    param[0:6] = [len(case.plans), RX_PERIOD_PS, case.tx_period, TX_LEAD_PS, PARAM_TAG,
+                  ID_VALUE]
     rx_lines, tx_lines, exp_lines, notes = [], [], [], []
     power_lines = []
     power = PowerUnit()       # from the reset that starts the case
@@ -375,7 +376,7 @@ def generate(case):
             if position in restarts:
                 power.event("core_rst_n", edge - 10)
             power.transfer(edge, residual)
-            power_lines.append(hex_word(power.read(edge + 18)[0], 8))
+            power_lines.append(hex_word(power.read_word(edge + 18)[0], 8))
         edge = power.earliest_link_down()
         power.event("link_down", edge)
         notes.append(dict(n_rx=plan.n_rx, n_tx=n_tx, final_rms=final_rms, bound=bound,
@@ -413,10 +414,13 @@ def generate_regs():
     rx = [-8192, 8191, -8192] + [int(v) for v in rng.integers(-8192, 8192, REGS_SAMPLES - 3)]
     taken = rx[:REGS_FIRST] + rx[REGS_RESUME: REGS_RESUME + REGS_SECOND]
     residuals = [4 * r for r in taken]
+    param = [0] * 64
+    param[0:6] = [0, RX_PERIOD_PS, RX_PERIOD_PS, TX_LEAD_PS, PARAM_TAG, ID_VALUE]
     return {
+        "regs.param.hex": "\n".join(hex_word(v, 8) for v in param) + "\n",
         "regs.rx.hex": "\n".join(hex_word(v, 4) for v in rx) + "\n",
         "regs.exp.hex": "\n".join(hex_word(v, 4) for v in residuals) + "\n",
-        "regs.power.hex": "\n".join(hex_word(v, 8) for v in res_power(residuals)) + "\n",
+        "regs.power.hex": "\n".join(hex_word(v, 8) for v in res_power_words(residuals)) + "\n",
     }
 
 
diff --git a/model/test_model.py b/model/test_model.py
index 71e679f..aa7b18c 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -14,12 +14,12 @@ sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 import echo_channel as channel                                   # noqa: E402
 import make_cases                                                # noqa: E402
-from jicin_ec_model import (CTRL_ADAPT, ID_VALUE, PHASE_WRAP,      # noqa: E402
-                            POWER_MAX, POWER_STEPS, EchoCanceller, PowerUnit,
-                            Registers, farrow,
-                            farrow_raw, read_hex, replay, res_power,
-                            res_power_step, signed16, stamps_at,
-                            stream_stamps)
+from jicin_ec_model import (CTRL_ADAPT, ENGINES, ID_VALUE,       # noqa: E402
+                            PHASE_WRAP, POWER_MAX, POWER_STEPS, POWER_VALID,
+                            EchoCanceller, PowerUnit, Registers, farrow,
+                            farrow_raw, power_word, read_hex, replay,
+                            res_power, res_power_step, res_power_words,
+                            signed16, stamps_at, stream_stamps)
 
 
 def case_named(name):
@@ -289,7 +289,7 @@ def test_regs_vectors_by_hand():
     residuals = [signed16(v) for v in read_hex(os.path.join(make_cases.CASE_DIR, "regs.exp.hex"))]
     power = read_hex(os.path.join(make_cases.CASE_DIR, "regs.power.hex"))
     assert residuals[:3] == [-32768, 32764, -32768]
-    assert power[:2] == [4194304, 8371200]
+    assert power[:2] == [POWER_VALID | 4194304, POWER_VALID | 8371200]
     first, resume, second = make_cases.REGS_FIRST, make_cases.REGS_RESUME, make_cases.REGS_SECOND
     assert residuals == [4 * r for r in rx[:first] + rx[resume: resume + second]]
 
@@ -364,8 +364,17 @@ def test_window_margin_check_rejects_a_backlog_at_delay_488():
 # ----------------------------------------------------------------------------
 # ID and RES_POWER
 # ----------------------------------------------------------------------------
-def test_id_value_of_release_2_0():
-    assert ID_VALUE == 0x4A45_0603
+def test_id_value_of_release_2_1():
+    assert ID_VALUE == 0x4A45_0604
+    assert (ID_VALUE >> 16, (ID_VALUE >> 8) & 0xFF, ID_VALUE & 0xFF) == (0x4A45, ENGINES, 0x04)
+
+
+def test_id_in_every_parameter_file():
+    names = [case.name for case in make_cases.build_cases()] + ["regs"]
+    for name in names:
+        param = read_hex(os.path.join(make_cases.CASE_DIR, name + ".param.hex"))
+        assert len(param) == 64 and param[4] == 0x4A454331, name
+        assert param[5] == ID_VALUE, name
 
 
 def test_res_power_first_steps_by_hand():
@@ -430,7 +439,7 @@ def test_res_power_stays_within_0_and_2_to_the_30():
         for start in (0, POWER_MAX):
             values = res_power(sequence, power=start)
             assert min(values) >= 0 and max(values) <= POWER_MAX
-            assert max(values) < (1 << 31)           # bit 31 reads 0
+            assert max(values) < (1 << 31)           # bit 31 is left to VALID
     try:
         res_power_step(0, 32768)
     except ValueError:
@@ -461,9 +470,9 @@ def test_power_vectors_follow_the_residuals():
         restarts = core_restarts(case.name, read_hex(prefix + ".param.hex"))
         expected = []
         for start, stop in zip([0] + restarts, restarts + [len(residuals)]):
-            expected += res_power(residuals[start:stop])
+            expected += res_power_words(residuals[start:stop])
         assert power == expected, case.name
-        assert all(0 <= p <= POWER_MAX for p in power), case.name
+        assert all(word >> 30 == 2 for word in power), case.name
 
 
 # ----------------------------------------------------------------------------
@@ -564,6 +573,102 @@ def test_power_unit_follows_res_power():
     assert unit.values() == res_power(residuals)
 
 
+# ----------------------------------------------------------------------------
+# Release 2.1: RES_POWER.VALID
+# ----------------------------------------------------------------------------
+def test_valid_clear_until_the_first_update():
+    unit = PowerUnit()
+    assert unit.read_word(50) == (0,) and unit.valid(50) is False
+    assert unit.first_update() is None
+    assert unit.transfer(100, 100) == 117
+    assert unit.first_update() == 117
+    assert unit.read_word(117) == (0,)                       # at u(1)
+    assert unit.valid(117) is False
+    assert unit.read_word(118) == (POWER_VALID | 39,)         # at u(1) + 1
+    assert unit.valid(118) is True
+    assert unit.transfer(118, 100) == 135
+    assert unit.first_update() == 117
+    assert unit.read_word(135) == (POWER_VALID | 39,)
+    assert unit.read_word(136) == (POWER_VALID | 77,)
+
+
+def test_valid_with_a_measured_zero():
+    # e = 15: 225 >> 8 = 0, so P stays 0 and only VALID tells the update
+    for residual in (0, 15, -15):
+        unit = PowerUnit()
+        unit.transfer(100, residual)
+        assert unit.read_word(117) == (0,)
+        assert unit.read_word(118) == (POWER_VALID,)
+        assert unit.read(118) == (0,)
+
+
+def test_valid_cleared_by_a_core_reset():
+    unit = PowerUnit()
+    unit.transfer(100, 100)
+    assert unit.event("core_rst_n", 200) == []
+    assert unit.read_word(200) == (POWER_VALID | 39,)        # first edge of the reset
+    assert unit.read_word(201) == (POWER_VALID | 39, 0)      # VALID and P clear together
+    assert unit.valid(201) is None
+    assert unit.read_word(202) == (0,)
+    assert unit.first_update() is None
+    assert unit.transfer(300, 100) == 317
+    assert unit.first_update() == 317
+    assert unit.read_word(317) == (0,)
+    assert unit.read_word(318) == (POWER_VALID | 39,)
+
+
+def test_valid_stays_clear_when_the_reset_drops_the_first_update():
+    unit = PowerUnit()
+    unit.transfer(100, 100)
+    assert unit.event("core_rst_n", 117) == [100]
+    for edge in (117, 118, 119, 400):
+        assert unit.read_word(edge) == (0,), edge
+    assert unit.first_update() is None
+
+
+def test_valid_held_by_other_resets_and_link_events():
+    # before the first update the events leave VALID at 0, after it at 1
+    events = ("axi_rst_n", "rx_rst_n", "tx_rst_n", "link_down", "link_up")
+    unit = PowerUnit()
+    for edge, kind in enumerate(events, start=10):
+        assert unit.event(kind, edge) == []
+    assert unit.read_word(60) == (0,)
+    unit.transfer(100, 100)
+    for edge, kind in enumerate(events, start=120):
+        assert unit.event(kind, edge) == []
+    assert unit.read_word(200) == (POWER_VALID | 39,)
+    assert unit.first_update() == 117
+
+
+def test_power_word_layout():
+    assert power_word(0, False) == 0
+    assert power_word(0, True) == 0x8000_0000
+    assert power_word(POWER_MAX - 1, True) == 0xBFFF_FFFF
+    for power, valid in ((POWER_MAX, True), (1, False), (-1, True)):
+        try:
+            power_word(power, valid)
+        except ValueError:
+            pass
+        else:
+            raise AssertionError(f"word of P = {power}, VALID = {valid} was formed")
+    rng = np.random.default_rng(29)
+    residuals = [int(v) for v in rng.choice([-32768, 32767, 0, 1, -1], 4000)]
+    words = res_power_words(residuals)
+    assert all(word >> 30 == 2 for word in words)
+    assert [word & (POWER_MAX - 1) for word in words] == res_power(residuals)
+
+
+def test_power_vectors_start_with_valid_after_each_core_reset():
+    # The first word after the start and after each core reset of a case
+    # is VALID with the first residual's square over 256.
+    for case in make_cases.build_cases():
+        prefix = os.path.join(make_cases.CASE_DIR, case.name)
+        residuals = [signed16(v) for v in read_hex(prefix + ".exp.hex")]
+        power = read_hex(prefix + ".power.hex")
+        for start in [0] + core_restarts(case.name, read_hex(prefix + ".param.hex")):
+            assert power[start] == POWER_VALID | (residuals[start] ** 2 >> 8), (case.name, start)
+
+
 # ----------------------------------------------------------------------------
 # Runner without pytest
 # ----------------------------------------------------------------------------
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
diff --git a/tb/jicin_ec_tb.sv b/tb/jicin_ec_tb.sv
index 2fdf6c2..37f7c68 100644
--- a/tb/jicin_ec_tb.sv
+++ b/tb/jicin_ec_tb.sv
@@ -22,10 +22,13 @@ module jicin_ec_tb;
   localparam logic [11:0] ADDR_PERIODS    = 12'h02C;
   localparam logic [11:0] ADDR_RES_POWER  = 12'h030;
 
-  // Release 2.0: [31:16] 0x4A45, [15:8] ENGINES, [7:0] release 0x03
-  localparam logic [31:0] ID_VALUE        = 32'h4A45_0603;
+  // Release 2.1: [31:16] 0x4A45, [15:8] ENGINES, [7:0] release 0x04
+  localparam logic [31:0] ID_VALUE        = 32'h4A45_0604;
   localparam int          ENGINES         = 6;
 
+  // RES_POWER: [31] VALID, [30] reads 0, [29:0] P
+  localparam logic [31:0] POWER_VALID     = 32'h8000_0000;
+
   localparam logic [31:0] CTRL_LINK_UP    = 32'h0000_0001;
   localparam logic [31:0] CTRL_CLEAR      = 32'h0000_0002;
   localparam logic [31:0] CTRL_LOOP       = 32'h0000_0008;
@@ -50,6 +53,9 @@ module jicin_ec_tb;
   // Receive FIFO of 16 plus the output stage, less a margin of four.
   localparam int          BACKLOG_MAX     = 14;
 
+  // A held read waits 40 axi_clk cycles, which spans two residual periods.
+  localparam int          HOLD_CYCLES     = 40;
+
   // ==========================================================================
   // Clocks
   // ==========================================================================
@@ -211,6 +217,7 @@ module jicin_ec_tb;
   logic [15:0] expected [DEPTH];
   logic [31:0] power_expected [DEPTH];
   int          power_words = 0;
+  logic [31:0] id_model    = 'x;
   int          sessions    = 0;
   int          rx_period   = 32000;
   int          tx_period   = 32000;
@@ -379,6 +386,10 @@ module jicin_ec_tb;
   // the case's expected residuals, the values are those of the model in
   // NAME.power.hex. The model follows every case through all its events,
   // so no read may be judged against the bench's own sum.
+  //
+  // The log holds whole register words: 0 for a clear, which clears VALID
+  // with P, and VALID | P for an update. A read at u(1), the first update
+  // after a core reset, thus expects 0 and one at u(1) + 1 expects VALID.
   localparam int POWER_STEPS = 17;
 
   longint      power_edge       [DEPTH];
@@ -386,6 +397,7 @@ module jicin_ec_tb;
   longint      power_value      [DEPTH];
   bit          power_clear      [DEPTH];
   bit          power_model      [DEPTH];
+  bit          power_first_seen [DEPTH];
   int          power_count      = 0;
   longint      power_now        = 0;
   longint      power_due        = -1;
@@ -404,6 +416,11 @@ module jicin_ec_tb;
   int          power_kind_count [string];
   bit          power_need       [string];
 
+  // ID reads and held reads
+  int          id_reads      = 0;
+  int          held_reads    = 0;
+  int          held_updates  = 0;
+
   // Placement of the reads
   bit          traffic_shaped  = 1'b0;
   bit          power_reading   = 1'b0;
@@ -424,6 +441,7 @@ module jicin_ec_tb;
     power_value[power_count] = value;
     power_clear[power_count] = clear;
     power_model[power_count] = model;
+    power_first_seen[power_count] = 1'b0;
     power_count++;
   endfunction
 
@@ -449,6 +467,7 @@ module jicin_ec_tb;
   function automatic void power_transfer(input logic [15:0] value);
     longint e;
     longint next;
+    longint word;
     longint update;
     int     index;
     bit     model;
@@ -458,7 +477,8 @@ module jicin_ec_tb;
       index = session.exp_first + got_count;
       if (session_open && got_count < exact_limit && index == power_next &&
           index < power_words && value === expected[index]) begin
-        next  = longint'(power_expected[index]);
+        word  = longint'(power_expected[index]);
+        next  = word & 64'h3FFF_FFFF;
         model = 1'b1;
         power_next++;
       end else begin
@@ -471,13 +491,14 @@ module jicin_ec_tb;
       next = power_now + ((e * e - power_now) >>> 8);
       if (next < 0 || next > (longint'(1) << 30))
         fail($sformatf("bench RES_POWER %0d outside 0 to 2^30", next));
+      word = longint'(POWER_VALID) | next;
     end
     if (power_due == core_cycle + 2 && valid_last_edge !== 1'b1) power_late_holds++;
     update    = ((power_due > core_cycle) ? power_due : core_cycle) + POWER_STEPS;
     power_due = update;
     power_now = next;
     power_transfers++;
-    power_log(update, core_cycle, next, 1'b0, model);
+    power_log(update, core_cycle, word, 1'b0, model);
   endfunction
 
   // Kinds of a read accepted at edge E, from the log: at an update edge, one
@@ -490,6 +511,14 @@ module jicin_ec_tb;
       if (power_clear[j]) continue;
       if (power_edge[j] == at_edge) kinds = {kinds, "|at u(n)"};
       if (power_edge[j] == at_edge - 1) kinds = {kinds, "|at u(n) + 1"};
+      if (j > 0 && power_clear[j - 1] && power_edge[j] == at_edge) begin
+        kinds = {kinds, "|at u(1)"};
+        power_first_seen[j - 1] = 1'b1;
+      end
+      if (j > 0 && power_clear[j - 1] && power_edge[j] == at_edge - 1) begin
+        kinds = {kinds, "|at u(1) + 1"};
+        power_first_seen[j - 1] = 1'b1;
+      end
       if (j > 0 && !power_clear[j - 1] && power_k[j] == power_k[j - 1] + 1 &&
           (power_edge[j] == at_edge || power_edge[j] == at_edge - 1))
         kinds = {kinds, "|at u(n) or u(n) + 1, second of two back-to-back transfers"};
@@ -546,8 +575,8 @@ module jicin_ec_tb;
     if (model) power_reads_model++;
 
     if (response !== OKAY || !(data === 32'(want) || (zero_too && data === 32'h0)))
-      fail($sformatf("%s: RES_POWER read accepted at core edge E = %0d returned 0x%08h (response %b), expected 0x%08h%s (%s%s)",
-                     power_what, accept_edge, data, response, 32'(want), also, source,
+      fail($sformatf("%s: RES_POWER read accepted at core edge E = %0d returned 0x%08h (VALID %b, response %b), expected 0x%08h (VALID %b)%s (%s%s)",
+                     power_what, accept_edge, data, data[31], response, 32'(want), want[31], also, source,
                      (kinds == "") ? "" : {"; read ", kinds.substr(1, kinds.len() - 1)}));
   endfunction
 
@@ -650,10 +679,21 @@ module jicin_ec_tb;
     if (power_transfers > 0) begin
       power_needs("at u(n)");
       power_needs("at u(n) + 1");
+      power_needs("at u(1)");
+      power_needs("at u(1) + 1");
     end
+    for (int j = 0; j + 1 < power_count && j + 1 <= DEPTH; j++)
+      if (power_clear[j] && !power_clear[j + 1] && !power_first_seen[j])
+        fail($sformatf("no RES_POWER read at u(1) or u(1) + 1 after the core reset at edge %0d (u(1) = %0d)",
+                       power_k[j], power_edge[j + 1]));
     foreach (power_need[kind])
       if (!power_kind_count.exists(kind))
         fail($sformatf("no RES_POWER read %s, which this run needs", kind));
+    $display("ID: %0d reads; held reads: %0d, %0d updates of RES_POWER during a held RES_POWER read",
+             id_reads, held_reads, held_updates);
+    if (id_reads == 0) fail("no read of ID was judged");
+    if (held_reads < 3) fail($sformatf("%0d held reads, at least 3 needed (ID, STATUS, RES_POWER)", held_reads));
+    if (held_updates == 0) fail("no update of RES_POWER came during a held read of it");
   endfunction
 
   // ==========================================================================
@@ -885,6 +925,44 @@ module jicin_ec_tb;
     return words;
   endfunction
 
+  // The model's ID word is word 5 of the parameter file, and it must be the
+  // ID of the release that the bench is written for.
+  task automatic take_model_id(input string prefix);
+    id_model = param[5];
+    if (id_model !== ID_VALUE) begin
+      fail($sformatf("%s.param.hex: the model's ID is 0x%08h, release 2.1 has 0x%08h",
+                     prefix, id_model, ID_VALUE));
+      finish_run();
+    end
+  endtask
+
+  // Every word of power.hex follows an update, so VALID is set and bit 30
+  // is clear.
+  task automatic check_power_words(input string prefix);
+    for (int i = 0; i < power_words; i++)
+      if (power_expected[i][31:30] !== 2'b10) begin
+        fail($sformatf("%s.power.hex word %0d is 0x%08h: VALID must be 1 and bit 30 0 after an update",
+                       prefix, i, power_expected[i]));
+        finish_run();
+      end
+  endtask
+
+  task automatic load_regs_param();
+    string prefix;
+    void'($value$plusargs("cases=%s", cases_dir));
+    prefix = {cases_dir, "/regs"};
+    if (count_words({prefix, ".param.hex"}) != 64) begin
+      fail($sformatf("%s.param.hex is missing or not 64 words", prefix));
+      finish_run();
+    end
+    $readmemh({prefix, ".param.hex"}, param);
+    if (param[4] !== CASE_TAG) begin
+      fail($sformatf("%s.param.hex: bad tag %h", prefix, param[4]));
+      finish_run();
+    end
+    take_model_id(prefix);
+  endtask
+
   function automatic session_t session_params(input int index);
     session_t    s;
     int          base;
@@ -937,6 +1015,7 @@ module jicin_ec_tb;
       finish_run();
     end
     $readmemh({prefix, ".power.hex"}, power_expected);
+    check_power_words(prefix);
     rx_source.load({prefix, ".rx.hex"});
     tx_source.load({prefix, ".tx.hex"});
 
@@ -961,6 +1040,7 @@ module jicin_ec_tb;
                      param[0], param[1], param[2], param[3], param[4]));
       finish_run();
     end
+    take_model_id(prefix);
 
     span_ns = 0.0;
     for (int i = 0; i < sessions; i++) begin
@@ -1288,6 +1368,133 @@ module jicin_ec_tb;
     power_update_read(1'b1, {what, ", at u(n) + 1"});
   endtask
 
+  // Reads at u(1) of the first transfer after a core reset, or at u(1) + 1
+  // when after is set. VALID is 0 up to u(1) and 1 from u(1) + 1 on. The
+  // slave takes one read at a time on every second core_clk edge, so each
+  // core reset gets one of the two reads, and every run has both.
+  task automatic power_first_read(input bit after, input string what);
+    logic   valid_before;
+    longint k;
+    longint update;
+    int     waited;
+    int     clear;
+    string  name;
+
+    name = after ? {what, ", at u(1) + 1"} : {what, ", at u(1)"};
+    valid_before = 1'b1;
+    waited       = 0;
+    forever begin
+      @(posedge core_clk);
+      #(0.1 * core_period_ns);
+      if (power_count > 0 && !power_clear[power_count - 1]) begin
+        fail($sformatf("%s: a transfer came first", name));
+        return;
+      end
+      if (res_valid === 1'b1 && valid_before !== 1'b1 && ready_mode == READY_HIGH &&
+          res_ready === 1'b1 && core_rst_n === 1'b1 && power_due < 0) break;
+      valid_before = res_valid;
+      if (++waited > 20000) begin
+        fail($sformatf("%s: no first transfer after the core reset", name));
+        return;
+      end
+    end
+
+    k      = core_cycle;
+    update = k + POWER_STEPS;
+    if ((update + after) % 2 == 0) begin
+      ready_mode = READY_SKIP;
+      k++;
+      update++;
+    end
+    power_read_at(update + after, name);
+    clear = power_count - 1;
+    while (clear >= 0 && !power_clear[clear]) clear--;
+    if (clear < 0 || clear + 1 >= power_count || power_edge[clear + 1] != update)
+      fail($sformatf("%s: the first update after the core reset is not at edge %0d", name, update));
+  endtask
+
+  // ID against the model's word
+  task automatic id_check(input string what);
+    logic [31:0] value;
+    logic [1:0]  response;
+    longint      accepted;
+    axi_read(ADDR_ID, 0, 0, 1'b0, value, response, accepted);
+    id_reads++;
+    if (response !== OKAY || value !== id_model)
+      fail($sformatf("%s: ID reads 0x%08h (response %b), the model has 0x%08h", what, value, response, id_model));
+  endtask
+
+  // DR-20: a read held with RREADY low while the next request waits with
+  // ARVALID high and another address. RDATA and RRESP must hold until the
+  // data is taken, and the next read must then return its own register.
+  task automatic held_read(input logic [11:0] address, input logic [11:0] next_address,
+                           input int hold, input string what);
+    logic [31:0] data;
+    logic [1:0]  response;
+    longint      accept_edge;
+    longint      release_edge;
+    int          changes;
+
+    if (address == ADDR_RES_POWER) power_what = {what, ", held"};
+    @(axi_tick);
+    s_axi_araddr  = address;
+    s_axi_arvalid = 1'b1;
+    do @(posedge axi_clk); while (s_axi_arready !== 1'b1);
+    accept_edge = core_cycle;
+    @(axi_tick);
+    s_axi_araddr = next_address;
+
+    do @(posedge axi_clk); while (s_axi_rvalid !== 1'b1);
+    data     = s_axi_rdata;
+    response = s_axi_rresp;
+    changes  = 0;
+    repeat (hold) begin
+      @(posedge axi_clk);
+      if (s_axi_rvalid !== 1'b1 || s_axi_rdata !== data || s_axi_rresp !== response) begin
+        if (changes == 0)
+          fail($sformatf("%s: read of 0x%03h held with rready low and 0x%03h presented: rvalid %b, rdata 0x%08h, rresp %b, held 0x%08h, %b",
+                         what, address, next_address, s_axi_rvalid, s_axi_rdata, s_axi_rresp, data, response));
+        changes++;
+      end
+      if (s_axi_arready === 1'b1) fail($sformatf("%s: next read accepted while one is held", what));
+    end
+    release_edge = core_cycle;
+
+    @(axi_tick);
+    s_axi_rready = 1'b1;
+    do @(posedge axi_clk); while (s_axi_rvalid !== 1'b1);
+    @(axi_tick);
+    s_axi_rready = 1'b0;
+    if (address == ADDR_ID && (data !== id_model || response !== OKAY))
+      fail($sformatf("%s: held ID read returned 0x%08h (response %b), the model has 0x%08h", what, data, response, id_model));
+    if (address != ADDR_ID && response !== OKAY)
+      fail($sformatf("%s: held read of 0x%03h: response %b", what, address, response));
+    if (address == ADDR_RES_POWER)
+      for (int j = power_count - 1; j >= 0 && power_edge[j] > accept_edge; j--)
+        if (!power_clear[j] && power_edge[j] < release_edge) held_updates++;
+
+    if (next_address == ADDR_RES_POWER) power_what = {what, ", the next read"};
+    do @(posedge axi_clk); while (s_axi_arready !== 1'b1);
+    @(axi_tick);
+    s_axi_arvalid = 1'b0;
+    s_axi_araddr  = 12'($urandom);
+    s_axi_rready  = 1'b1;
+    do @(posedge axi_clk); while (s_axi_rvalid !== 1'b1);
+    data     = s_axi_rdata;
+    response = s_axi_rresp;
+    @(axi_tick);
+    s_axi_rready = 1'b0;
+    if (response !== OKAY || (next_address == ADDR_ID && data !== id_model))
+      fail($sformatf("%s: read of 0x%03h after the held one returned 0x%08h, response %b", what, next_address, data, response));
+    held_reads++;
+  endtask
+
+  task automatic held_reads_all(input int hold, input string what);
+    held_read(ADDR_ID,        ADDR_RES_POWER, hold, {what, ": ID held, RES_POWER next"});
+    held_read(ADDR_STATUS,    ADDR_ID,        hold, {what, ": STATUS held, ID next"});
+    held_read(ADDR_RES_POWER, ADDR_STATUS,    hold, {what, ": RES_POWER held, STATUS next"});
+  endtask
+
   // Reads at varied spacing until receive sample 'sample' is due, and a
   // pair placed on an update edge once the link carries traffic.
   task automatic power_reads_until(input int sample, input string what);
@@ -1307,9 +1514,11 @@ module jicin_ec_tb;
   task automatic power_reads_in_reset(input string what);
     longint accept_edge;
     if (power_reading) power_read_any({"first read while ", what, " is held"});
+    if (power_reading) id_check({"ID while ", what, " is held"});
     while (power_reading) power_read_any({what, " held in mid-traffic"});
     wait (power_released);
     power_read({"first read after ", what, " is released"}, 1'b1, accept_edge);
+    id_check({"ID after ", what, " is released"});
   endtask
 
   // Transfers placed against the axi_clk edges with READY_ONE and
@@ -1689,12 +1898,15 @@ module jicin_ec_tb;
       fail($sformatf("STATUS right after a short core reset pulse: 0x%08h", value));
     expect_reg(ADDR_RECENTRES, 32'h0, "RECENTRES after a short core reset pulse");
 
+    id_check("ID after a short core reset pulse");
+
     wait_status(LINK_ACTIVE | COEF_VALID, LINK_ACTIVE | COEF_VALID,
                 "the link-up that follows a short core reset pulse");
     if (got_count != residual)
       fail($sformatf("%0d residuals left between a short core reset pulse and the new link-up",
                      got_count - residual));
     note_relink(residual, low, rx_offered + 4, bypass_length());
+    power_first_read(1'b0, "first update after a short core_rst_n pulse");
   endtask
 
   task automatic events_resets_ctrl();
@@ -1750,6 +1962,7 @@ module jicin_ec_tb;
     if (got_count != residual)
       fail($sformatf("%0d residuals left between the core reset and the new link-up", got_count - residual));
     note_relink(residual, low, rx_offered + 4, bypass_length());
+    power_first_read(1'b1, "first update after core_rst_n");
     recentres_expected = 1;
     periods_base       = residual;
 
@@ -1775,6 +1988,7 @@ module jicin_ec_tb;
     axi_read(ADDR_CTRL, 0, 0, 1'b0, value, response, accepted);
     if (response !== OKAY || value !== 32'h0)
       fail($sformatf("CTRL in the access after the first RES_POWER read after an axi reset: 0x%08h, response %b", value, response));
+    id_check("ID after axi_rst_n");
     expect_reg(ADDR_SPAN,       ENGINES,       "SPAN after an axi reset");
     expect_reg(ADDR_BULK_DELAY, 32'd64,        "BULK_DELAY after an axi reset");
     expect_reg(ADDR_STEP,       32'h0,         "STEP after an axi reset");
@@ -1965,6 +2179,10 @@ module jicin_ec_tb;
     if (test_name == "span") link_up_span_late(session.ctrl);
     else link_up(session.ctrl);
     start_streams();
+    if (index == 0) begin
+      power_first_read(1'b1, "first update of the case");
+      held_reads_all(HOLD_CYCLES, "start of the case");
+    end
     fork
       shape_traffic();
       session_events();
@@ -2008,7 +2226,7 @@ module jicin_ec_tb;
   // Register test
   // ==========================================================================
   task automatic regs_defaults(input string what);
-    expect_reg(ADDR_ID,         ID_VALUE,      what);
+    id_check(what);
     expect_reg(ADDR_CTRL,       32'h0,         what);
     expect_reg(ADDR_SPAN,       ENGINES,       what);
     expect_reg(ADDR_BULK_DELAY, 32'd64,        what);
@@ -2059,7 +2277,7 @@ module jicin_ec_tb;
     regs_defaults("after writes to unmapped addresses");
 
     // address bits [1:0]
-    expect_reg(12'h003, ID_VALUE, "ID at offset 3");
+    expect_reg(12'h003, id_model, "ID at offset 3");
     write_reg(12'h012, 32'h5555_AAAA);
     expect_reg(ADDR_STEP, 32'h5555_AAAA, "STEP written at offset 0x012");
 
@@ -2097,7 +2315,7 @@ module jicin_ec_tb;
     write_reg(ADDR_RES_POWER, 32'hFFFF_FFFF);
     power_what = "RES_POWER after a write";
     expect_reg(ADDR_RES_POWER, 32'h0,    "RES_POWER after a write");
-    expect_reg(ADDR_ID,        ID_VALUE, "ID after a write");
+    expect_reg(ADDR_ID,        id_model, "ID after a write");
     expect_reg(ADDR_PHASE,     32'h0,    "PHASE after a write");
     expect_reg(ADDR_BASE,      32'h0,    "BASE after a write");
     expect_reg(ADDR_RECENTRES, 32'h0,    "RECENTRES after a write");
@@ -2204,6 +2422,8 @@ module jicin_ec_tb;
     if (response !== OKAY) fail($sformatf("first of two writes: response %b", response));
     expect_reg(ADDR_STEP,     32'h2468_ACE0, "STEP after a write held by its response");
     expect_reg(ADDR_MU_SHIFT, 32'd11,        "MU_SHIFT written behind a held response");
+
+    held_reads_all(8, "register test, no traffic");
   endtask
 
   // Presents a write from a drive point and returns once both channels are
@@ -2284,6 +2504,7 @@ module jicin_ec_tb;
     $readmemh({prefix, ".exp.hex"}, expected);
     $readmemh({prefix, ".power.hex"}, power_expected);
     power_words = words[2];
+    check_power_words(prefix);
   endtask
 
   // The second stream meets a full receive FIFO, and the port must take it
@@ -2348,6 +2569,9 @@ module jicin_ec_tb;
     // the receive FIFO without a drop, which must set no flag.
     session.rx_count = 42;
     start_streams();
+    power_first_read(1'b1, "register test, first full-scale residual");
+    held_reads_all(HOLD_CYCLES, "register test, first stream");
+    if (got_count >= 24) fail($sformatf("held reads of the register test ran on to residual %0d", got_count));
     wait (got_count >= 24);
     set_ready(READY_LOW);
     for (int i = 0; i < 24; i++)
@@ -2503,6 +2727,52 @@ module jicin_ec_tb;
     regs_test_mode();
   endtask
 
+  // ==========================================================================
+  // First reset of the run
+  // ==========================================================================
+  // A short stream after the reset of the run gives its read at u(1). A
+  // second reset of every domain then returns the block to the state that
+  // the case assumes, and the case's own first update is read at u(1) + 1.
+  localparam int PRELUDE_FIRST   = DEPTH - 8;
+  localparam int PRELUDE_SAMPLES = 4;
+
+  task automatic reset_prelude();
+    for (int i = 0; i < PRELUDE_SAMPLES; i++) begin
+      rx_source.put(PRELUDE_FIRST + i, 14'(1500 * (i + 1)));
+      tx_source.put(PRELUDE_FIRST + i, 14'(-900 * (i + 1)));
+    end
+    session            = '{default: 0};
+    session.rx_first   = PRELUDE_FIRST;
+    session.tx_first   = PRELUDE_FIRST;
+    session.rx_count   = PRELUDE_SAMPLES;
+    session.tx_count   = PRELUDE_SAMPLES;
+    session.bulk_delay = 64;
+    got_count          = 0;
+    rx_offered         = 0;
+    exact_limit        = 0;
+    residual_limit     = PRELUDE_SAMPLES;
+    session_open       = 1'b1;
+    set_ready(READY_HIGH);
+    latency_watch      = 1'b0;
+
+    id_check("ID after the reset of the run");
+    link_up(32'h0);
+    start_streams();
+    power_first_read(1'b0, "first update after the reset of the run");
+    settle(PRELUDE_SAMPLES);
+    if (got_count != PRELUDE_SAMPLES)
+      fail($sformatf("%0d residuals from the %0d samples of the first stream", got_count, PRELUDE_SAMPLES));
+
+    session.rx_count = 0;
+    session.tx_count = 0;
+    start_streams();
+    write_reg(ADDR_CTRL, 32'h0);
+    wait_status(LINK_ACTIVE, 32'h0, "LINK_ACTIVE = 0 after the first stream");
+    link_down_window = 1'b1;
+    session_open     = 1'b0;
+    reset_all();
+  endtask
+
   // ==========================================================================
   // Main sequence
   // ==========================================================================
@@ -2521,18 +2791,23 @@ module jicin_ec_tb;
         rx_source.configure(rx_period, 7300);
         tx_source.configure(tx_period, 23300);
         reset_all();
+        reset_prelude();
+        id_check("ID before the first session");
         run_sessions();
       end
       "regs": begin
         watchdog_ns = 400000.0;
+        load_regs_param();
         rx_source.configure(rx_period, 7300);
         tx_source.configure(tx_period, 23300);
         reset_all();
+        reset_prelude();
         run_regs();
       end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     if (power_reads == 0) fail("no read of RES_POWER was judged");
+    id_check("ID at the end of the run");
     finish_run();
   end
 
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index d815c68..03b40ec 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -21,9 +21,10 @@ Every case ``NAME`` has five files, read with ``$readmemh`` from the
 folder that the bench's plusarg ``+cases=DIR`` names (``tests/cases`` from
 the repository root by default). They are listed in the table below. All
 five are generated by ``model/make_cases.py``. ``NAME.power.hex`` was added
-for release 1.1 and is written when make builds the patched copy, and the
-four files of release 1.0 come out of the generator unchanged, byte for
-byte.
+for release 1.1 and is written when make builds the patched copy. For
+release 2.1 the sample files and ``NAME.exp.hex`` come out of the generator
+unchanged, byte for byte, while ``NAME.param.hex`` gains the ID in word 5
+and ``NAME.power.hex`` gains VALID in bit 31.
 
 .. table:: Files of a case
 
@@ -34,13 +35,14 @@ byte.
    NAME.rx.hex     receive samples, 14-bit two's complement in 4 hex digits
    NAME.tx.hex     reference samples, same format
    NAME.exp.hex    expected residuals, 16-bit two's complement
-   NAME.power.hex  expected RES_POWER after each residual, 8 hex digits
+   NAME.power.hex  expected RES_POWER word after each residual, 8 hex digits
    ==============  =========================================================
 
-Sessions follow one another in the three sample files. Words 0 to 4 of the
+Sessions follow one another in the three sample files. Words 0 to 5 of the
 parameter file hold the session count, the rx_clk and tx_clk periods in ps,
-the lead of reference sample 0 over receive sample 0 in ps (16000), and the
-tag ``4A454331``. Session ``s`` takes the 16 words from ``16 + 16 s`` as
+the lead of reference sample 0 over receive sample 0 in ps (16000), the
+tag ``4A454331`` and the model's ID word (``4A450604`` for release 2.1),
+which the bench compares with the ID register in every run. Session ``s`` takes the 16 words from ``16 + 16 s`` as
 follows.
 
 .. table:: Session words
@@ -64,18 +66,21 @@ clears both of its limits by at least 2 samples for any write index that the
 stream timing allows, and that the first stamp of every session counts
 exactly one reference sample.
 
-Line ``i`` of ``NAME.power.hex`` is the value P that RES_POWER (register
+Line ``i`` of ``NAME.power.hex`` is the word that RES_POWER (register
 0x030) holds after the transfer of residual ``i`` of
-``NAME.exp.hex``, by ``P(n) = P(n-1) + ((e(n)^2 - P(n-1)) >>> 8)`` of the
-model's ``PowerUnit``. P starts at 0 at the reset that starts the case and
+``NAME.exp.hex``, with P in bits 29:0 by
+``P(n) = P(n-1) + ((e(n)^2 - P(n-1)) >>> 8)`` of the model's ``PowerUnit``,
+bit 30 at 0 and VALID in bit 31. Every line follows an update, so VALID is
+1 in each of them. Release 2.0's files held P alone. P starts at 0 at the reset that starts the case and
 runs on over all sessions of the case, because a link-down holds RES_POWER
 and a link-up does not clear it. A core reset in a case starts P again at 0
 with the first residual after it. The file holds values only, and the bench
 places each at its update edge from the transfers that it sees, by the rule
 of "Jicin-EC ports and registers", section 5.
 
-The register test reads ``regs.rx.hex``, ``regs.exp.hex`` and
-``regs.power.hex``. It runs with ADAPT off after a clear pass, so every
+The register test reads ``regs.param.hex``, ``regs.rx.hex``, ``regs.exp.hex``
+and ``regs.power.hex``. Its parameter file holds only words 0 to 5, with a
+session count of 0. It runs with ADAPT off after a clear pass, so every
 residual is the bypass value ``4 r(n)``. The expected residuals are the 42
 samples of a first stream and then the 17 samples from sample 23 of a second
 stream, which the port takes up again after the receive FIFO overflowed.
