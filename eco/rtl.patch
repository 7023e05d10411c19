CIR saturation flag, release 1.1: result bit 55 and ID version 0x02 (RTL)

--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -36,7 +36,7 @@
 );
 
   localparam logic [15:0] BLOCK_ID = 16'h4650;
-  localparam logic [7:0]  VERSION = 8'h01;
+  localparam logic [7:0]  VERSION = 8'h02;
   localparam int          ENVELOPE_BASE = 16;
   localparam int          SELECT_BITS = $clog2(ENVELOPE_REGISTERS);
 
--- a/rtl/dump_lane.sv
+++ b/rtl/dump_lane.sv
@@ -17,7 +17,8 @@
   input  logic [2*CIR_BITS-1:0]                read_data,
   output logic                                 lane_write,
   output logic [ADDR_BITS-1:0]                 lane_write_addr,
-  output logic [2*CIR_BITS-1:0]                lane_write_data
+  output logic [2*CIR_BITS-1:0]                lane_write_data,
+  output logic [1:0]                           clip_event
 );
 
   localparam logic [OFFSET_BITS-1:0] LAST_OFFSET = OFFSET_BITS'(QUARTER - 1);
@@ -141,6 +142,25 @@
     end
   end
 
+  // Register a clip event with the lane's set
+  // A write whose I or Q total left the 16-bit range marks the set it went
+  // to. The event is registered at the edge that ends the write, so it is
+  // complete when the lane goes idle.
+  logic over_i;
+  logic over_q;
+
+  assign over_i = total_i[CIR_BITS] != total_i[CIR_BITS-1];
+  assign over_q = total_q[CIR_BITS] != total_q[CIR_BITS-1];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clip_event <= '0;
+    end else begin
+      clip_event[0] <= lane_write && !lane_set && (over_i || over_q);
+      clip_event[1] <= lane_write && lane_set && (over_i || over_q);
+    end
+  end
+
   // Write the new word
   assign lane_write_addr = cir_address(job_subset, write_offset);
   assign lane_write_data = {new_i, new_q};
--- a/rtl/search_ctrl.sv
+++ b/rtl/search_ctrl.sv
@@ -33,6 +33,7 @@
   input  logic [CANDIDATE_COUNT_BITS-1:0]   rejected,
   input  logic [TAP_BITS-1:0]               peak_tap,
   input  logic [MAG_BITS-1:0]               peak_mag,
+  input  logic [1:0]                        set_saturated,
 
   output logic                              result_valid,
   output logic [RESULT_BITS-1:0]            result_data,
@@ -147,6 +148,7 @@
   logic [TAP_BITS-1:0]              fp_tap_field;
   logic [TAP_BITS-1:0]              peak_tap_field;
   logic [CANDIDATE_COUNT_BITS-1:0]  rejected_field;
+  logic                             saturated_field;
 
   always_comb begin
     status = found ? STATUS_FIRST_PATH : STATUS_PEAK_ONLY;
@@ -155,6 +157,7 @@
     peak_mag_field = peak_mag;
     peak_tap_field = peak_tap;
     rejected_field = rejected;
+    saturated_field = set_saturated[search_set];
     if (packet_failed) begin
       status = packet_status;
       fp_mag_field = '0;
@@ -162,12 +165,13 @@
       peak_mag_field = '0;
       peak_tap_field = '0;
       rejected_field = '0;
+      saturated_field = 1'b0;
     end
   end
 
   assign result_data = {
     packet,
-    1'b0,
+    saturated_field,
     reset_flag,
     resync_flag,
     dropped_flag,
--- a/rtl/set_ctrl.sv
+++ b/rtl/set_ctrl.sv
@@ -19,6 +19,7 @@
   input  logic [1:0]                       dump_busy,
   input  logic                             search_busy,
   input  logic                             search_release,
+  input  logic [3:0][1:0]                  lane_clip,
   output logic                             handover,
   output logic                             handover_set,
   output logic [1:0]                       handover_status,
@@ -31,7 +32,8 @@
   output logic [1:0][SUBSETS-1:0]          set_received,
   output logic [1:0]                       set_complete,
   output logic [1:0]                       set_filling,
-  output logic [1:0]                       set_searching
+  output logic [1:0]                       set_searching,
+  output logic [1:0]                       set_saturated
 );
 
   typedef enum logic [1:0] {
@@ -125,6 +127,30 @@
         end
       end
     end
+  end
+
+  // Flag a set whose CIR clipped
+  // Cleared when a packet is accepted into the set, set by any lane's clip
+  // event for it. The search takes the set only after its lanes are idle,
+  // so the flag is complete by then.
+  logic [1:0] clip_here;
+
+  for (genvar s = 0; s < 2; s++) begin : g_clip
+    assign clip_here[s] = lane_clip[0][s] | lane_clip[1][s] | lane_clip[2][s] | lane_clip[3][s];
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      set_saturated <= '0;
+    end else begin
+      for (int s = 0; s < 2; s++) begin
+        if (accept_here[s]) begin
+          set_saturated[s] <= 1'b0;
+        end else if (clip_here[s]) begin
+          set_saturated[s] <= 1'b1;
+        end
+      end
+    end
   end
 
   // Report each set
--- a/rtl/sts_fpv.sv
+++ b/rtl/sts_fpv.sv
@@ -64,6 +64,8 @@
   logic [3:0]                             lane_write;
   logic [3:0][ADDR_BITS-1:0]              lane_write_addr;
   logic [3:0][2*CIR_BITS-1:0]             lane_write_data;
+  logic [3:0][1:0]                        lane_clip;
+  logic [1:0]                             set_saturated;
 
   // banks
   logic [BANKS-1:0][2*CIR_BITS-1:0]       bank_read_data0;
@@ -192,6 +194,7 @@
     .dump_subset       (dump_subset),
     .dump_first        (dump_first),
     .lane_busy         (set_lane_busy),
+    .lane_clip         (lane_clip),
     .search_busy       (search_busy),
     .search_release    (search_release),
     .handover          (handover),
@@ -208,7 +211,8 @@
     .set_received      (set_received),
     .set_complete      (set_complete),
     .set_filling       (set_filling),
-    .set_searching     (set_searching)
+    .set_searching     (set_searching),
+    .set_saturated     (set_saturated)
   );
 
   // Correlate
@@ -242,7 +246,8 @@
       .read_data       (lane_read_data[q]),
       .lane_write      (lane_write[q]),
       .lane_write_addr (lane_write_addr[q]),
-      .lane_write_data (lane_write_data[q])
+      .lane_write_data (lane_write_data[q]),
+      .clip_event      (lane_clip[q])
     );
 
     assign lane_read_data[q] = lane_set[q] ? bank_read_data1[4+q] : bank_read_data1[q];
@@ -307,6 +312,7 @@
     .rejected          (rejected),
     .peak_tap          (peak_tap),
     .peak_mag          (peak_mag),
+    .set_saturated     (set_saturated),
     .result_valid      (result_valid),
     .result_data       (result_data),
     .result_ready      (result_ready)
--- a/rtl/sts_rx.sv
+++ b/rtl/sts_rx.sv
@@ -29,6 +29,7 @@
   output logic [SUBSET_BITS-1:0]      dump_subset,
   output logic                        dump_first,
   input  logic [1:0]                  lane_busy,
+  input  logic [3:0][1:0]             lane_clip,
 
   // hand-over
   input  logic                        search_busy,
@@ -49,7 +50,8 @@
   output logic [1:0][SUBSETS-1:0]     set_received,
   output logic [1:0]                  set_complete,
   output logic [1:0]                  set_filling,
-  output logic [1:0]                  set_searching
+  output logic [1:0]                  set_searching,
+  output logic [1:0]                  set_saturated
 );
 
   localparam int POINTER_BITS = $clog2(STS_FIFO_BYTES);
@@ -507,6 +509,7 @@
     .dump_busy         (dump_pending),
     .search_busy       (search_busy),
     .search_release    (search_release),
+    .lane_clip         (lane_clip),
     .handover          (handover),
     .handover_set      (handover_set),
     .handover_status   (handover_status),
@@ -519,7 +522,8 @@
     .set_received      (set_received),
     .set_complete      (set_complete),
     .set_filling       (set_filling),
-    .set_searching     (set_searching)
+    .set_searching     (set_searching),
+    .set_saturated     (set_saturated)
   );
 
 endmodule
