--- a/rtl/alloc_input.sv
+++ b/rtl/alloc_input.sv
@@ -28,6 +28,8 @@
   // candidacy and result of the pick
   output logic                 candidate0,
   output logic                 candidate1,
+  output logic                 favored0,
+  output logic                 favored1,
   input  logic                 win0,
   input  logic                 win1,
 
@@ -84,22 +86,35 @@
   logic                  eligible0;
   logic                  held;
 
+  logic                  won;
+  logic                  yield0;
+
   logic                  taken;
   logic                  taken_multicast;
   logic                  taken_last;
   logic [PORT_BITS-1:0]  taken_output;
 
   // candidacy
-  assign unicast_candidate0 = free0 & ~hit0 & request0;
+  assign unicast_candidate0 = free0 & ~hit0 & request0 & ~yield0;
   assign eligible0 = (hit0 & ~unicast0) | unicast_candidate0;
   assign unicast_candidate1 = free1 & ~hit1 & request1_open;
 
   // engine 0 candidacy counts for withholding even when its buffer is full
   assign held = ~slot_start & eligible0 & (unicast_candidate0 | unicast_candidate1);
 
-  assign candidate0 = (hit0_open & ~unicast0) | (free0 & ~hit0 & request0_open);
+  assign candidate0 = (hit0_open & ~unicast0) | (free0 & ~hit0 & request0_open & ~yield0);
   assign candidate1 = ((hit1 & ~unicast1) | unicast_candidate1) & ~held;
 
+  // A flagged head with a multicast candidacy is partial, because a hit
+  // leaves its residual nonempty. hit1 is set only where engine 1 can grant,
+  // so while engine 1 can take a partial head, the input yields its unicast
+  // candidacy at engine 0 for that cycle, and engine 1 does not withhold the
+  // head. No input is withheld at slot start, where nothing is yielded.
+  // hit0_open implies hit0, which is left out.
+  assign yield0 = ~slot_start & won & hit1;
+  assign favored0 = won & hit0_open & ~unicast0;
+  assign favored1 = won & hit1 & ~unicast1;
+
   // unicast request counts
   always_comb begin
     for (int k = 0; k < NUM_PORTS; k++) begin
@@ -199,6 +214,16 @@
     end
   end
 
+  // a head whose residual differs from its bitmap has won at least one output,
+  // so one bit set by a win and cleared by the pop stands in for the comparison
+  always_ff @(posedge clk) begin
+    if (rst | pop) begin
+      won <= 1'b0;
+    end else begin
+      won <= won | (win0 & hit0) | (win1 & hit1);
+    end
+  end
+
   // slot state
   assign next_free = free0 & ~win0 & ~(win1 & ~slot_start);
   assign next_unicast = unicast0 | (win0 & (~hit0 | pop)) | (win1 & ~hit1 & ~slot_start);
--- a/rtl/allocator.sv
+++ b/rtl/allocator.sv
@@ -84,6 +84,10 @@
 
   (* keep *) logic [NUM_PORTS-1:0] candidate0;
   (* keep *) logic [NUM_PORTS-1:0] candidate1;
+  logic [NUM_PORTS-1:0]           favored0;
+  logic [NUM_PORTS-1:0]           favored1;
+  logic [NUM_PORTS-1:0]           compete0;
+  logic [NUM_PORTS-1:0]           compete1;
   (* keep *) logic [NUM_PORTS-1:0] win0;
   (* keep *) logic [NUM_PORTS-1:0] win1;
   logic                           any0;
@@ -208,6 +212,8 @@
       .issue             (issue),
       .candidate0        (candidate0[i]),
       .candidate1        (candidate1[i]),
+      .favored0          (favored0[i]),
+      .favored1          (favored1[i]),
       .win0              (win0[i]),
       .win1              (win1[i]),
       .gnt_valid         (gnt_valid[i]),
@@ -217,16 +223,20 @@
     );
   end
 
+  // partly served multicast heads outrank every other candidate
+  assign compete0 = (|favored0) ? favored0 : candidate0;
+  assign compete1 = (|favored1) ? favored1 : candidate1;
+
   // pick
   alloc_arbiter u_arbiter0 (
-    .request (candidate0),
+    .request (compete0),
     .mask    (mask0),
     .grant   (win0),
     .any     (any0)
   );
 
   alloc_arbiter u_arbiter1 (
-    .request (candidate1),
+    .request (compete1),
     .mask    (mask1),
     .grant   (win1),
     .any     (any1)
--- a/rtl/eider_pkg.sv
+++ b/rtl/eider_pkg.sv
@@ -25,6 +25,6 @@
 
   // register file
   localparam logic [31:0] BLOCK_ID = 32'h4558_4231;
-  localparam logic [31:0] BLOCK_REVISION = 32'h0001_0000;
+  localparam logic [31:0] BLOCK_REVISION = 32'h0001_0001;
 
 endpackage
