--- a/rtl/port/state_bank.sv
+++ b/rtl/port/state_bank.sv
@@ -107,6 +107,10 @@
   logic [11:0] base_missing;
   logic [11:0] base_overlap;
   logic        base_missed;
+  logic [23:0] base_bufocc;
+  logic        base_crc_error;
+  logic        base_reported;
+  logic [7:0]  base_failed;
   logic [3:0]  queue_hit;
   logic [4:0]  missing_add;
   logic [4:0]  overlap_add;
@@ -118,6 +122,11 @@
   assign base_overlap = read_word[47:36];
   assign base_missed  = read_word[49];
 
+  assign base_bufocc    = read_word[23:0];
+  assign base_crc_error = read_word[48];
+  assign base_reported  = read_word[50];
+  assign base_failed    = read_word[63:56];
+
   always_comb begin
     missing_add    = window_missing_add;
     overlap_add    = window_overlap_add + 5'(dbru_overlap);
@@ -140,13 +149,21 @@
 
   assign dbru_missed_before = newest_valid ? newest_missing : base_missed;
 
+  // A DBRu that fails its CRC keeps the last good report in the word and
+  // counts the failure in [63:56], saturating at 255.
   always_comb begin
     dbru_word        = 64'd0;
-    dbru_word[23:0]  = dbru_bufocc;
     dbru_word[35:24] = saturate(base_missing, missing_add);
     dbru_word[47:36] = saturate(base_overlap, overlap_add);
-    dbru_word[48]    = dbru_crc_error;
-    dbru_word[50]    = 1'b1;
+    dbru_word[63:56] = base_failed + 8'(dbru_crc_error & (base_failed != 8'hff));
+    if (dbru_crc_error) begin
+      dbru_word[23:0] = base_bufocc;
+      dbru_word[48]   = base_crc_error;
+      dbru_word[50]   = base_reported;
+    end else begin
+      dbru_word[23:0] = dbru_bufocc;
+      dbru_word[50]   = 1'b1;
+    end
   end
 
   // Queue registers
