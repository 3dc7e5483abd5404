diff -ruN a/rtl/spmv_apb.sv b/rtl/spmv_apb.sv
--- a/rtl/spmv_apb.sv
+++ b/rtl/spmv_apb.sv
@@ -32,7 +32,8 @@
   input  logic              bist_finished,
   input  logic [MACROS-1:0] bist_result,
   input  logic [31:0]       perf_rows,
-  input  logic [31:0]       perf_cycles
+  input  logic [31:0]       perf_cycles,
+  input  logic [31:0]       perf_stalls
 );
 
   // status synchronizers, each bit on its own
@@ -115,15 +116,18 @@
   // performance snapshot, taken while the acknowledge holds it
   logic [31:0] perf_rows_q;
   logic [31:0] perf_cycles_q;
+  logic [31:0] perf_stalls_q;
 
   always_ff @(posedge pclk) begin
     if (!rst_n) begin
       perf_rows_q <= '0;
       perf_cycles_q <= '0;
+      perf_stalls_q <= '0;
     end
     else if (hs_done[HS_PERF]) begin
       perf_rows_q <= perf_rows;
       perf_cycles_q <= perf_cycles;
+      perf_stalls_q <= perf_stalls;
     end
   end
 
@@ -149,6 +153,7 @@
       REG_PERF_CTRL:   read_data = '0;
       REG_PERF_ROWS:   read_data = perf_rows_q;
       REG_PERF_CYCLES: read_data = perf_cycles_q;
+      REG_PERF_STALLS: read_data = perf_stalls_q;
       default:         mapped = 1'b0;
     endcase
   end
diff -ruN a/rtl/spmv_engine.sv b/rtl/spmv_engine.sv
--- a/rtl/spmv_engine.sv
+++ b/rtl/spmv_engine.sv
@@ -477,15 +477,19 @@
   logic        perf_clear;
   logic [31:0] perf_rows;
   logic [31:0] perf_cycles;
+  logic [31:0] perf_stalls;
 
   spmv_engine_perf u_perf (
-    .clk        (clk),
-    .rst_n      (rst_engine_n),
-    .job_retire (slice_job_retire),
-    .snapshot   (perf_snapshot),
-    .clear      (perf_clear),
-    .rows       (perf_rows),
-    .cycles     (perf_cycles)
+    .clk          (clk),
+    .rst_n        (rst_engine_n),
+    .job_retire   (slice_job_retire),
+    .result_valid (m_axis_tvalid),
+    .result_ready (m_axis_tready),
+    .snapshot     (perf_snapshot),
+    .clear        (perf_clear),
+    .rows         (perf_rows),
+    .cycles       (perf_cycles),
+    .stalls       (perf_stalls)
   );
 
   // requests from the register file
@@ -551,7 +555,8 @@
     .bist_finished (bist_finished),
     .bist_result   (bist_result),
     .perf_rows     (perf_rows),
-    .perf_cycles   (perf_cycles)
+    .perf_cycles   (perf_cycles),
+    .perf_stalls   (perf_stalls)
   );
 
 endmodule
diff -ruN a/rtl/spmv_engine_perf.sv b/rtl/spmv_engine_perf.sv
--- a/rtl/spmv_engine_perf.sv
+++ b/rtl/spmv_engine_perf.sv
@@ -4,10 +4,13 @@
   input  logic                  clk,
   input  logic                  rst_n,
   input  logic [SLICES-1:0][2:0] job_retire,
+  input  logic                  result_valid,
+  input  logic                  result_ready,
   input  logic                  snapshot,
   input  logic                  clear,
   output logic [31:0]           rows,
-  output logic [31:0]           cycles
+  output logic [31:0]           cycles,
+  output logic [31:0]           stalls
 );
 
   // retirement sum, two stages
@@ -33,6 +36,18 @@
     end
   end
 
+  // result-stream back-pressure, registered at the port so that m_axis_tready gains one load only
+  logic stall_q;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      stall_q <= 1'b0;
+    end
+    else begin
+      stall_q <= result_valid & ~result_ready;
+    end
+  end
+
   // counters
   logic        started_q;
   logic [31:0] rows_q;
@@ -44,21 +59,46 @@
   assign retiring = total_q != '0;
   assign span_next = started_q ? span_q + 32'd1 : 32'd1;
 
+  // stalls run beside the span and are taken with it at each retirement
+  // the flag comes from the port, so it only selects the incremented count and never enters the carry
+  logic [31:0] stall_span_q;
+  logic [31:0] stalls_q;
+  logic [31:0] stall_span_inc;
+  logic [31:0] stall_span_next;
+
+  assign stall_span_inc = stall_span_q + 32'd1;
+
+  always_comb begin
+    if (!started_q) begin
+      stall_span_next = 32'(stall_q);
+    end
+    else if (stall_q) begin
+      stall_span_next = stall_span_inc;
+    end
+    else begin
+      stall_span_next = stall_span_q;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n || clear) begin
       started_q <= 1'b0;
       rows_q <= '0;
       span_q <= '0;
       cycles_q <= '0;
+      stall_span_q <= '0;
+      stalls_q <= '0;
     end
     else begin
       if (retiring) begin
         started_q <= 1'b1;
         rows_q <= rows_q + 32'(total_q);
         cycles_q <= span_next;
+        stalls_q <= stall_span_next;
       end
       if (retiring || started_q) begin
         span_q <= span_next;
+        stall_span_q <= stall_span_next;
       end
     end
   end
@@ -68,10 +108,12 @@
     if (clear) begin
       rows <= '0;
       cycles <= '0;
+      stalls <= '0;
     end
     else if (snapshot) begin
       rows <= rows_q;
       cycles <= cycles_q;
+      stalls <= stalls_q;
     end
   end
 
diff -ruN a/rtl/spmv_pkg.sv b/rtl/spmv_pkg.sv
--- a/rtl/spmv_pkg.sv
+++ b/rtl/spmv_pkg.sv
@@ -35,6 +35,7 @@
   localparam logic [11:0] REG_PERF_CTRL = 12'h020;
   localparam logic [11:0] REG_PERF_ROWS = 12'h024;
   localparam logic [11:0] REG_PERF_CYCLES = 12'h028;
+  localparam logic [11:0] REG_PERF_STALLS = 12'h02C;
 
   localparam logic [31:0] ID_VALUE = 32'h5350_4D56;
 
