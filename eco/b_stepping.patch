# -----------------------------------------------------------------------------
# b_stepping.patch  B stepping: chain stop and PARERR
# -----------------------------------------------------------------------------
--- a/rtl/ild_resolver.sv
+++ b/rtl/ild_resolver.sv
@@ -57,6 +57,10 @@
   logic [4:0]                    p3_entry_pos;
   logic                          take_chain;
   logic                          take_entry;
+  logic                          carry_lost;
+  logic                          entry_late;
+  logic                          restart;
+  logic                          unresolved;
   logic [ROWS-1:0]               chain_sel;
   logic [ROWS-1:0]               entry_sel;
   logic                          entry_high;
@@ -202,8 +206,20 @@
   // stepping's chain stop reads p4_start_q, p4_ovf_q and p4_tag_q and drives
   // take_chain and take_entry, so those two enter the loop only at that gate.
   assign p3_entry_pos = p3_tag_q[TAG_ENTRY_POS_LSB +: TAG_ENTRY_POS_W];
-  assign take_chain   = ~p3_tag_q[TAG_USE_ENTRY];
-  assign take_entry   = p3_tag_q[TAG_USE_ENTRY] & ~p3_tag_q[TAG_ENTRY_NONE];
+
+  // Chain stop
+  // The beat in P4 has lost the carry when its chain reached an overflow
+  // start, which includes a beat written unresolved in full (start and
+  // overflow forced at byte 0). A chained beat 0 then restarts at its entry
+  // and a chained beat 1 is written unresolved. A restarted beat 0 whose
+  // entry lies in beat 1 leaves that entry to the beat 1 behind it.
+  assign carry_lost = |(p4_start_q & p4_ovf_q);
+  assign entry_late = p4_tag_q[TAG_USE_ENTRY] & p4_tag_q[TAG_ENTRY_NONE];
+  assign restart    = ~p3_tag_q[TAG_USE_ENTRY] & ((carry_lost & ~p3_tag_q[TAG_BEAT]) | entry_late);
+  assign unresolved = ~p3_tag_q[TAG_USE_ENTRY] & carry_lost & p3_tag_q[TAG_BEAT];
+
+  assign take_chain   = ~p3_tag_q[TAG_USE_ENTRY] & ~carry_lost & ~entry_late;
+  assign take_entry   = (p3_tag_q[TAG_USE_ENTRY] | restart) & ~p3_tag_q[TAG_ENTRY_NONE];
 
   for (genvar k = 0; k < ROWS; k++) begin : g_sel
     assign chain_sel[k] = (carry_q == 4'(k));
@@ -257,12 +273,12 @@
   end
 
   always_ff @(posedge p4_clk) begin
-    p4_tag_q   <= p3_tag_q;
-    p4_start_q <= next_start;
+    p4_tag_q   <= p3_tag_q | (TAG_W'(restart) << TAG_USE_ENTRY);
+    p4_start_q <= next_start | BEAT_BYTES'(unresolved);
     carry_q    <= next_carry;
     p4_npfx_q  <= p3_npfx_q;
     p4_far_q   <= p3_far_q;
-    p4_ovf_q   <= p3_ovf_q;
+    p4_ovf_q   <= p3_ovf_q | BEAT_BYTES'(unresolved);
   end
 
   // ---------------------------------------------------------------------------
--- a/rtl/ild_mark_gen.sv
+++ b/rtl/ild_mark_gen.sv
@@ -17,10 +17,7 @@
   input  logic [3:0]              in_carry,
   input  logic [4*BEAT_BYTES-1:0] in_npfx,
   input  logic [BEAT_BYTES-1:0]   in_far,
-  // Overflow flags are read by the B stepping only
-  /* verilator lint_off UNUSEDSIGNAL */
   input  logic [BEAT_BYTES-1:0]   in_ovf,
-  /* verilator lint_on UNUSEDSIGNAL */
 
   // Mark words to the write buffer
   output logic                    mk_valid,
@@ -44,6 +41,7 @@
   logic                           chained;
 
   logic [BEAT_BYTES-1:0]          before_entry;
+  logic [BEAT_BYTES-1:0]          stopped;
   logic [BEAT_BYTES-1:0]          unresolved;
   logic [BEAT_BYTES+CARRY_W-1:0]  prefix_run;
   logic [CARRY_W-1:0]             prefix_carry_q;
@@ -77,7 +75,16 @@
     assign before_entry[i] = use_entry & (entry_none | (5'(i) < entry_pos));
   end
 
-  assign unresolved = before_entry;
+  // Every byte from the first overflow start on carries the unresolved code.
+  // The prefix carry of such a beat is never used, because the beat behind
+  // it restarts at its entry or is unresolved in full.
+  assign stopped[0] = in_start[0] & in_ovf[0];
+
+  for (genvar i = 1; i < BEAT_BYTES; i++) begin : g_stopped
+    assign stopped[i] = stopped[i-1] | (in_start[i] & in_ovf[i]);
+  end
+
+  assign unresolved = before_entry | stopped;
 
   // ---------------------------------------------------------------------------
   // Begin and end
--- a/rtl/ild_fetch.sv
+++ b/rtl/ild_fetch.sv
@@ -42,7 +42,13 @@
   output logic [19:0]                 dec_start,
   output logic [3:0]                  dec_start_valid,
   output logic                        dec_parity_err,
-  output logic                        dec_stale
+  output logic                        dec_stale,
+
+  // Parity error capture
+  output logic                        par_err,
+  output logic                        par_upper,
+  output logic [WAY_W-1:0]            par_way,
+  output logic                        par_half
 );
 
   // ---------------------------------------------------------------------------
@@ -116,7 +122,7 @@
   logic                f1_valid_q;
   logic                f1_read_q;
   logic [NUM_WAYS-1:0] f1_select_q;
-  logic [4:0]          f1_offset_q;
+  logic [5:0]          f1_offset_q;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -138,7 +144,7 @@
 
   always_ff @(posedge f1_clk) begin
     f1_select_q <= way_onehot;
-    f1_offset_q <= f0_offset_q[4:0];
+    f1_offset_q <= f0_offset_q;
   end
 
   // ---------------------------------------------------------------------------
@@ -196,7 +202,7 @@
   always_ff @(posedge f2_clk) begin
     f2_word_e_q <= read_word_e;
     f2_word_o_q <= read_word_o;
-    f2_offset_q <= f1_offset_q;
+    f2_offset_q <= f1_offset_q[4:0];
   end
 
   // ---------------------------------------------------------------------------
@@ -310,6 +316,22 @@
   assign dec_parity_err  = dec_parity_err_q;
   assign dec_stale       = dec_stale_q;
 
+  // ---------------------------------------------------------------------------
+  // Parity error capture
+  // ---------------------------------------------------------------------------
+  // The error is known in F3, the way and window half of a fetch only up to
+  // F2, so PARERR takes them one cycle ahead of the error.
+  always_comb begin
+    par_way = '0;
+    for (int w = 0; w < NUM_WAYS; w++) begin
+      par_way |= WAY_W'(w) & {WAY_W{f1_select_q[w]}};
+    end
+  end
+
+  assign par_half     = f1_offset_q[5];
+  assign par_err      = f2_read_q & (|byte_parity_err);
+  assign par_upper    = ~(|byte_parity_err[15:0]);
+
 endmodule
 
 `default_nettype wire
--- a/rtl/ild_config.sv
+++ b/rtl/ild_config.sv
@@ -21,6 +21,12 @@
   /* verilator lint_on UNUSEDSIGNAL */
   input  logic                  drained,
 
+  // Parity errors at the fetch port
+  input  logic                  par_err,
+  input  logic                  par_upper,
+  input  logic [WAY_W-1:0]      par_way,
+  input  logic                  par_half,
+
   // Response pins
   output logic                  rsp_valid,
   output logic [REG_W-1:0]      rsp_data,
@@ -49,6 +55,9 @@
   logic [REG_W-1:0]      rsp_data_q;
   logic                  mode_clk;
   logic                  chicken_clk;
+  logic                  parerr_valid_q;
+  logic [WAY_W-1:0]      parerr_way_q;
+  logic [1:0]            parerr_quarter_q;
 
   logic                  op_write;
   logic                  op_read;
@@ -59,6 +68,8 @@
   logic                  sel_parerr;
   logic                  mode_write;
   logic                  chicken_write;
+  logic                  parerr_clear;
+  logic                  parerr_hold;
   logic [1:0]            mode_next;
   logic [CHICKEN_W-1:0]  chicken_next;
   logic [REG_W-1:0]      status_value;
@@ -121,12 +132,41 @@
   assign chicken_next = chicken_write ? pkt_wdata[CHICKEN_W-1:0] : chicken_q;
 
   // ---------------------------------------------------------------------------
+  // PARERR
+  // ---------------------------------------------------------------------------
+  // WAY and the upper QUARTER bit follow the fetch in F2 until VALID is set,
+  // and its error, known one cycle later, freezes them. A clear in the same
+  // cycle as an error wins, and that error is not recorded. A clear also
+  // releases the hold at once, so that the fetch in F2 is followed.
+  assign parerr_clear = op_write & sel_parerr & pkt_wdata[0];
+  assign parerr_hold  = (parerr_valid_q | par_err) & ~parerr_clear;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || parerr_clear) begin
+      parerr_valid_q <= 1'b0;
+    end else begin
+      parerr_valid_q <= parerr_hold;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!parerr_hold) begin
+      parerr_way_q        <= par_way;
+      parerr_quarter_q[1] <= par_half;
+    end
+    if (!parerr_valid_q) begin
+      parerr_quarter_q[0] <= par_upper;
+    end
+  end
+
+  // ---------------------------------------------------------------------------
   // Read values
   // ---------------------------------------------------------------------------
   assign status_value = {{(REG_W-1){1'b0}}, marks_valid_q};
 
-  // PARERR has no state in this stepping and reads as zero
-  assign parerr_value = '0;
+  // A clearing write answers with the cleared value
+  assign parerr_value = {{(REG_W-6){1'b0}}, parerr_quarter_q, parerr_way_q, parerr_valid_q}
+                      & {REG_W{parerr_valid_q & ~parerr_clear}};
 
   assign reg_value = ({REG_W{sel_mode}}    & {{(REG_W-2){1'b0}}, mode_next})
                    | ({REG_W{sel_chicken}} & {{(REG_W-CHICKEN_W){1'b0}}, chicken_next})
--- a/rtl/sandnes_ild.sv
+++ b/rtl/sandnes_ild.sv
@@ -72,6 +72,10 @@
   logic [3:0]                    pkt_addr;
   logic [REG_W-1:0]              pkt_wdata;
   logic                          drained;
+  logic                          par_err;
+  logic                          par_upper;
+  logic [WAY_W-1:0]              par_way;
+  logic                          par_half;
 
   // Window
   logic                          win_valid;
@@ -199,6 +203,10 @@
     .pkt_addr    (pkt_addr),
     .pkt_wdata   (pkt_wdata),
     .drained     (drained),
+    .par_err     (par_err),
+    .par_upper   (par_upper),
+    .par_way     (par_way),
+    .par_half    (par_half),
     .rsp_valid   (rsp_valid),
     .rsp_data    (rsp_data),
     .mode        (mode),
@@ -351,7 +359,11 @@
     .dec_start       (dec_start),
     .dec_start_valid (dec_start_valid),
     .dec_parity_err  (dec_parity_err),
-    .dec_stale       (dec_stale)
+    .dec_stale       (dec_stale),
+    .par_err         (par_err),
+    .par_upper       (par_upper),
+    .par_way         (par_way),
+    .par_half        (par_half)
   );
 
   ild_array_bank u_array_bank (
