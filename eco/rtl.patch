--- a/rtl/bch_cdc_config.sv
+++ b/rtl/bch_cdc_config.sv
@@ -1,41 +1,43 @@
 // Channel enables from the fabric clock to the core clock by a four-phase handshake.
 // The fabric side loads the enables into a hold register as it raises its request, and the
 // core side copies them when the synchronized request rises. The fabric side starts a new
-// round as soon as the previous one has closed, so the core follows CTRL within a round trip
-// and picks the values up again by itself after a reset of either side.
+// round as soon as the previous one has closed, so the core follows CTRL within a round trip.
+// Both sides of the handshake belong to the core reset, so a reset never leaves one side in
+// the middle of a round that the other has ended.
 module bch_cdc_config (
   input  logic       hclk,
-  input  logic       hrst_n,
+  input  logic       rst_n,
+  input  logic       test_mode,
   input  logic [3:0] cfg_enable_in,
   input  logic       clk,
-  input  logic       rst_n,
+  input  logic       core_rst_n,
   output logic [3:0] enable_out
 );
 
+  logic       handshake_rst_n;
   logic       request;
   logic       acknowledge;
   logic       request_core;
   logic       acknowledge_fabric;
-  logic [1:0] settle;
   logic       start;
   logic [3:0] hold;
 
-  // fabric side
+  // core reset in the fabric clock
+  bch_reset_sync u_core_reset_sync (
+    .clk(hclk),
+    .rst_n_in(rst_n),
+    .test_mode(test_mode),
+    .rst_n_out(handshake_rst_n)
+  );
 
-  // Keep the first request back until the acknowledge synchronizer holds a real sample,
-  // because its reset value would let a round start over a late acknowledge.
-  always_ff @(posedge hclk or negedge hrst_n) begin
-    if (!hrst_n) begin
-      settle <= 2'b00;
-    end else begin
-      settle <= {settle[0], 1'b1};
-    end
-  end
+  // fabric side
 
-  assign start = settle[1] & !request & !acknowledge_fabric;
+  // A fabric reset leaves the handshake alone. The enables then follow the reset value of
+  // CTRL on the next round.
+  assign start = !request & !acknowledge_fabric;
 
-  always_ff @(posedge hclk or negedge hrst_n) begin
-    if (!hrst_n) begin
+  always_ff @(posedge hclk or negedge handshake_rst_n) begin
+    if (!handshake_rst_n) begin
       request <= 1'b0;
     end else if (start) begin
       request <= 1'b1;
@@ -44,8 +46,8 @@
     end
   end
 
-  // The hold register has no reset, so that a fabric reset cannot change it while the
-  // core side is still capturing it on a request that was cut.
+  // The hold register has no reset. It changes only while no round is open, and the core
+  // side reads it only inside a round.
   always_ff @(posedge hclk) begin
     if (start) begin
       hold <= cfg_enable_in;
@@ -54,7 +56,7 @@
 
   bch_sync u_acknowledge_sync (
     .clk(hclk),
-    .rst_n(hrst_n),
+    .rst_n(handshake_rst_n),
     .d(acknowledge),
     .q(acknowledge_fabric)
   );
@@ -62,21 +64,21 @@
   // core side
   bch_sync u_request_sync (
     .clk(clk),
-    .rst_n(rst_n),
+    .rst_n(core_rst_n),
     .d(request),
     .q(request_core)
   );
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  always_ff @(posedge clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
       acknowledge <= 1'b0;
     end else begin
       acknowledge <= request_core;
     end
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  always_ff @(posedge clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
       enable_out <= 4'b0000;
     end else if (request_core & !acknowledge) begin
       enable_out <= hold;
--- a/rtl/bch_decoder.sv
+++ b/rtl/bch_decoder.sv
@@ -356,10 +356,11 @@
 
   bch_cdc_config u_cdc_config (
     .hclk(hclk),
-    .hrst_n(fabric_rst_n),
+    .rst_n(rst_n),
+    .test_mode(test_mode),
     .cfg_enable_in(cfg_enable),
     .clk(clk),
-    .rst_n(core_rst_n),
+    .core_rst_n(core_rst_n),
     .enable_out(channel_enable)
   );
 
