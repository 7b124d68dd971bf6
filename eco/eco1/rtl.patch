--- a/rtl/ingress_decoder.sv
+++ b/rtl/ingress_decoder.sv
@@ -38,6 +38,7 @@
 
   output logic         d_valid,
   output logic         d_look,
+  output logic         d_insert,
   output logic         d_side,
   output logic [1:0]   d_kind,
   output logic [5:0]   d_instrument,
@@ -441,6 +442,7 @@
   always_ff @(posedge clk) begin
     if (phase == 2'd3) begin
       d_look       <= c_look;
+      d_insert     <= c_insert;
       d_side       <= c_side;
       d_kind       <= c_kind;
       d_instrument <= c_instrument;
--- a/rtl/output_formatter.sv
+++ b/rtl/output_formatter.sv
@@ -12,6 +12,7 @@
 
   input  logic         d_valid,
   input  logic         d_look,
+  input  logic         d_insert,
   input  logic         d_side,
   input  logic [1:0]   d_kind,
   input  logic [5:0]   d_instrument,
@@ -40,11 +41,13 @@
   logic         level_valid;
   logic [31:0]  price;
   logic [111:0] fields;
+  logic         removal;
   logic [127:0] record;
 
   assign top_of_book = d_kind == KIND_BOOK;
   assign level_valid = d_look & best_valid;
   assign price       = d_payload[111:80] + 32'(best_offset);
+  assign removal     = top_of_book & (d_status == 3'd0) & ~d_insert;
 
   always_comb begin
     fields = d_payload;
@@ -53,7 +56,7 @@
     end
   end
 
-  assign record = {d_kind, d_side, d_instrument, top_of_book ? level_valid : d_flag, d_status, 3'b0, fields};
+  assign record = {d_kind, d_side, d_instrument, top_of_book ? level_valid : d_flag, d_status, 2'b0, removal, fields};
 
   // ===========================================================================
   // Hold register
--- a/rtl/price_index.sv
+++ b/rtl/price_index.sv
@@ -68,6 +68,7 @@
 
   logic         d_valid;
   logic         d_look;
+  logic         d_insert;
   logic         d_side;
   logic [1:0]   d_kind;
   logic [5:0]   d_instrument;
@@ -109,6 +110,7 @@
     .c_record        (c_record),
     .d_valid         (d_valid),
     .d_look          (d_look),
+    .d_insert        (d_insert),
     .d_side          (d_side),
     .d_kind          (d_kind),
     .d_instrument    (d_instrument),
@@ -324,6 +326,7 @@
     .phase        (phase),
     .d_valid      (d_valid),
     .d_look       (d_look),
+    .d_insert     (d_insert),
     .d_side       (d_side),
     .d_kind       (d_kind),
     .d_instrument (d_instrument),
