--- a/rtl/port/dbru_extract.sv
+++ b/rtl/port/dbru_extract.sv
@@ -274,7 +274,9 @@
       ev_crc_error <= 1'b0;
       ev_refused   <= 1'b0;
     end else begin
-      report_valid <= report_load;
+      // A DBRu that failed its CRC is counted but not offered, so it is
+      // never refused and never marks its index pending.
+      report_valid <= report_load & !(commit & !flight_crc_ok);
       ev_crc_error <= commit & !flight_crc_ok;
       // A repeated report that is refused stays pending and is not counted again.
       ev_refused   <= report_valid & !report_ready & !report_status[1];
