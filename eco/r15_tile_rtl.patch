--- a/rtl/puw_tile_cal.sv
+++ b/rtl/puw_tile_cal.sv
@@ -255,7 +255,9 @@
       cal_rsp_rdata <= '0;
     end else begin
       cal_rsp_valid <= request_q;
-      cal_rsp_error <= request_q && failed;
+      // Only writes are refused. A read of an address that holds no register
+      // is answered with zero data and no error.
+      cal_rsp_error <= request_q && write_q && failed;
       cal_rsp_rdata <= (request_q && !write_q && !failed) ? read_value : 32'd0;
     end
   end
