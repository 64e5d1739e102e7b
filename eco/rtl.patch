# ==================================================================
# rtl.patch  ECO revision: training starvation limit
# ==================================================================

--- a/rtl/bpu.sv
+++ b/rtl/bpu.sv
@@ -160,6 +160,7 @@
     .flush_tag          (flush_tag),
     .oldest_tag         (oldest_tag),
     .redirect_delivered (redirect_delivered),
+    .rd_train           (rd_train),
     .rd_fetch           (rd_fetch),
     .rd_fetch_row       (rd_fetch_row),
     .f3_fetch           (f3_fetch),
--- a/rtl/bpu_fetch.sv
+++ b/rtl/bpu_fetch.sv
@@ -22,6 +22,9 @@
   input  logic [5:0]  oldest_tag,
   input  logic        redirect_delivered,
 
+  // Training read waiting
+  input  logic        rd_train,
+
   // F1 weight read
   output logic        rd_fetch,
   output logic [6:0]  rd_fetch_row,
@@ -282,6 +285,33 @@
   assign ready_reserve = clear_done & inflight_reserve_ok & occupancy_reserve_ok;
 
   // ==========================================================================
+  // Training starvation limit
+  // ==========================================================================
+
+  // Consecutive cycles in which a waiting training request lost the read slot,
+  // saturating at 15. A block accepted in the 15th such cycle or a later one
+  // would deny training a 16th time, so fetch_ready drops for one cycle and
+  // training takes the slot after it. A repair reads in the cycle of its flush.
+  logic       train_denied;
+  logic       starvation_limit;
+  logic [3:0] starvation_count_q;
+
+  assign train_denied     = rd_train & (f1_valid_q | flush);
+  assign starvation_limit = train_denied & (starvation_count_q >= 4'd14);
+
+  always_ff @(posedge clk) begin
+    if (!core_rst_n) begin
+      starvation_count_q <= '0;
+    end
+    else if (!train_denied) begin
+      starvation_count_q <= '0;
+    end
+    else if (starvation_count_q != 4'd15) begin
+      starvation_count_q <= starvation_count_q + 4'd1;
+    end
+  end
+
+  // ==========================================================================
   // Redirect that is certain to free room
   // ==========================================================================
 
@@ -300,13 +330,18 @@
   assign redirect_newest    = ~accept & (redirect_tag == newest_tag);
   assign redirect_frees     = clear_done & ~flush & redirect_delivered & ~redirect_retiring & ~redirect_newest;
 
+  // The next state without the starvation limit, reset included, is a net
+  // of its own, so that synthesis keeps it whole and the limit acts on it
+  // through one gate. A redirect handshake holds a starvation drop off,
+  // because the block accepted next is the first on the corrected path.
+  (* keep *) logic fetch_ready_unlimited;
+  logic            starvation_drop;
+
+  assign fetch_ready_unlimited = core_rst_n & (redirect_handshake ? (ready_reserve | redirect_frees) : ready_normal);
+  assign starvation_drop       = ~redirect_handshake & accept & starvation_limit;
+
   always_ff @(posedge clk) begin
-    if (!core_rst_n) begin
-      fetch_ready_q <= 1'b0;
-    end
-    else begin
-      fetch_ready_q <= redirect_handshake ? (ready_reserve | redirect_frees) : ready_normal;
-    end
+    fetch_ready_q <= fetch_ready_unlimited & ~starvation_drop;
   end
 
 endmodule
