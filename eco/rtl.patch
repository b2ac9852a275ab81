diff -ru a/rtl/candidate_tracker.sv b/rtl/candidate_tracker.sv
--- a/rtl/candidate_tracker.sv
+++ b/rtl/candidate_tracker.sv
@@ -45,6 +45,7 @@
   input  logic                                 flush,
   input  logic                                 trailer_request,
   input  logic [6:0]                           trailer_status,
+  input  logic                                 trailer_bound_used,
   output logic                                 trailer_done,
 
   // Result FIFO
@@ -422,7 +423,7 @@
     if (retire) begin
       result_data <= {18'd0, retire_entry};
     end else begin
-      result_data <= {1'b1, 23'd0, level2_count, level1_count, result_count, 8'd0, 1'b0, trailer_status};
+      result_data <= {1'b1, 23'd0, level2_count, level1_count, result_count, 8'd0, trailer_bound_used, trailer_status};
     end
   end
 
diff -ru a/rtl/search_core.sv b/rtl/search_core.sv
--- a/rtl/search_core.sv
+++ b/rtl/search_core.sv
@@ -176,6 +176,7 @@
   logic                         flush;
   logic                         trailer_request;
   logic [6:0]                   trailer_status;
+  logic                         trailer_bound_used;
   logic                         trailer_done;
 
   sequencer u_sequencer (
@@ -229,6 +230,7 @@
     .flush              (flush),
     .trailer_request    (trailer_request),
     .trailer_status     (trailer_status),
+    .trailer_bound_used (trailer_bound_used),
     .trailer_done       (trailer_done)
   );
 
@@ -460,6 +462,7 @@
     .flush              (flush),
     .trailer_request    (trailer_request),
     .trailer_status     (trailer_status),
+    .trailer_bound_used (trailer_bound_used),
     .trailer_done       (trailer_done),
     .result_push        (result_push),
     .result_data        (result_data),
diff -ru a/rtl/sequencer.sv b/rtl/sequencer.sv
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -71,6 +71,7 @@
   output logic                                 flush,
   output logic                                 trailer_request,
   output logic [6:0]                           trailer_status,
+  output logic                                 trailer_bound_used,
   input  logic                                 trailer_done
 );
 
@@ -326,6 +327,10 @@
     end
   end
 
+  // BOUND_USED is the snapshot's BOUND_ENABLE on the trailer of a search
+  // that ran, DONE or ABORTED
+  assign trailer_bound_used = settings.bound_enable && (trailer_status[1] || trailer_status[0]);
+
   // ==========================================================================
   //  Level geometry
   // ==========================================================================
