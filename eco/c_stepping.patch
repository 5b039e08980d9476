# -----------------------------------------------------------------------------
# c_stepping.patch  C stepping: PARERR as an error log (SET and OVERFLOW)
# -----------------------------------------------------------------------------
# Applied on the B stepping's RTL (b_stepping.patch on rtl/).
--- a/rtl/ild_fetch.sv
+++ b/rtl/ild_fetch.sv
@@ -48,7 +48,9 @@
   output logic                        par_err,
   output logic                        par_upper,
   output logic [WAY_W-1:0]            par_way,
-  output logic                        par_half
+  output logic                        par_half,
+  output logic [SET_W-1:0]            par_set,
+  output logic                        par_err_late
 );
 
   // ---------------------------------------------------------------------------
@@ -147,6 +149,18 @@
     f1_offset_q <= f0_offset_q;
   end
 
+  // The base holds a fetch's set in F0 only. PARERR's set is carried to F2
+  // beside the fetch, which never stalls, on the ungated clock. F1 holds it
+  // inverted, so that each register takes the one before it from its QN
+  // without a gate.
+  logic [SET_W-1:0] f1_set_n_q;
+  logic [SET_W-1:0] f2_set_q;
+
+  always_ff @(posedge clk) begin
+    f1_set_n_q <= ~f0_set_q;
+    f2_set_q   <= ~f1_set_n_q;
+  end
+
   // ---------------------------------------------------------------------------
   // F2: way multiplexer, read register
   // ---------------------------------------------------------------------------
@@ -332,6 +346,11 @@
   assign par_err      = f2_read_q & (|byte_parity_err);
   assign par_upper    = ~(|byte_parity_err[15:0]);
 
+  // The set of the fetch in F3, whose error the next edge captures, and the
+  // error of the fetch that left F3 at the last edge
+  assign par_set      = f2_set_q;
+  assign par_err_late = f3_read_q & f3_parity_err_q;
+
 endmodule
 
 `default_nettype wire
--- a/rtl/ild_config.sv
+++ b/rtl/ild_config.sv
@@ -26,6 +26,8 @@
   input  logic                  par_upper,
   input  logic [WAY_W-1:0]      par_way,
   input  logic                  par_half,
+  input  logic [SET_W-1:0]      par_set,
+  input  logic                  par_err_late,
 
   // Response pins
   output logic                  rsp_valid,
@@ -58,6 +60,9 @@
   logic                  parerr_valid_q;
   logic [WAY_W-1:0]      parerr_way_q;
   logic [1:0]            parerr_quarter_q;
+  logic [SET_W-1:0]      parerr_set_n_q;
+  logic                  parerr_kept_q;
+  logic                  parerr_overflow_q;
 
   logic                  op_write;
   logic                  op_read;
@@ -159,13 +164,38 @@
     end
   end
 
+  // SET follows the set of the fetch in F3 while VALID is clear and holds
+  // while it is set, as the lower QUARTER bit does, so that the edge that
+  // sets VALID captures the set of the same fetch as WAY and QUARTER. It is
+  // held inverted, so that its QN drives the response without a gate.
+  always_ff @(posedge clk) begin
+    if (!parerr_valid_q) begin
+      parerr_set_n_q <= ~par_set;
+    end
+  end
+
+  // OVERFLOW is set by an error of the fetch that left F3 at the last edge
+  // when VALID was already set at that edge and no clear executed there, so
+  // that the error that sets VALID does not set OVERFLOW too. The clear that
+  // clears VALID clears it, and wins at its own edge.
+  always_ff @(posedge clk) begin
+    if (!rst_n || parerr_clear) begin
+      parerr_kept_q     <= 1'b0;
+      parerr_overflow_q <= 1'b0;
+    end else begin
+      parerr_kept_q     <= parerr_valid_q;
+      parerr_overflow_q <= parerr_overflow_q | (par_err_late & parerr_kept_q);
+    end
+  end
+
   // ---------------------------------------------------------------------------
   // Read values
   // ---------------------------------------------------------------------------
   assign status_value = {{(REG_W-1){1'b0}}, marks_valid_q};
 
   // A clearing write answers with the cleared value
-  assign parerr_value = {{(REG_W-6){1'b0}}, parerr_quarter_q, parerr_way_q, parerr_valid_q}
+  assign parerr_value = {{(REG_W-14){1'b0}}, ~parerr_set_n_q, parerr_overflow_q, parerr_quarter_q, parerr_way_q,
+                         parerr_valid_q}
                       & {REG_W{parerr_valid_q & ~parerr_clear}};
 
   assign reg_value = ({REG_W{sel_mode}}    & {{(REG_W-2){1'b0}}, mode_next})
--- a/rtl/sandnes_ild.sv
+++ b/rtl/sandnes_ild.sv
@@ -76,6 +76,8 @@
   logic                          par_upper;
   logic [WAY_W-1:0]              par_way;
   logic                          par_half;
+  logic [SET_W-1:0]              par_set;
+  logic                          par_err_late;
 
   // Window
   logic                          win_valid;
@@ -207,6 +209,8 @@
     .par_upper   (par_upper),
     .par_way     (par_way),
     .par_half    (par_half),
+    .par_set     (par_set),
+    .par_err_late (par_err_late),
     .rsp_valid   (rsp_valid),
     .rsp_data    (rsp_data),
     .mode        (mode),
@@ -363,7 +367,9 @@
     .par_err         (par_err),
     .par_upper       (par_upper),
     .par_way         (par_way),
-    .par_half        (par_half)
+    .par_half        (par_half),
+    .par_set         (par_set),
+    .par_err_late    (par_err_late)
   );
 
   ild_array_bank u_array_bank (
