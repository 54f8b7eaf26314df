diff -ru a/rtl/dsf_framer.sv b/rtl/dsf_framer.sv
--- a/rtl/dsf_framer.sv
+++ b/rtl/dsf_framer.sv
@@ -220,7 +220,7 @@
     if (!rst_n) begin
       row_urgent <= 1'b0;
     end else begin
-      row_urgent <= (in_flight <= 8'd3);
+      row_urgent <= (in_flight <= 8'd5);
     end
   end
 
diff -ru a/rtl/dsf_top.sv b/rtl/dsf_top.sv
--- a/rtl/dsf_top.sv
+++ b/rtl/dsf_top.sv
@@ -123,7 +123,7 @@
   );
 
   assign core_in_reset = core_rst_warn | ~core_rst_sync_n;
-  assign status = {28'h0, limit_pending, encoding, filling, 1'b0};
+  assign status = {27'h0, row_urgent, limit_pending, encoding, filling, 1'b0};
 
   dsf_csr u_csr (
     .cfg_clk        (cfg_clk),
diff -ru a/tb/dsf_tb.sv b/tb/dsf_tb.sv
--- a/tb/dsf_tb.sv
+++ b/tb/dsf_tb.sv
@@ -274,7 +274,7 @@
   // case loading
   function automatic void read_case();
     string path;
-    path = {"tests/cases/", test_name, "/"};
+    path = {"tests/cases_metal/", test_name, "/"};
     if (!file_exists({path, "config.memh"}))
       fail({"missing ", path, "config.memh"});
     $readmemh({path, "config.memh"}, config_entry);
@@ -298,13 +298,11 @@
         fail({"missing ", path, "ops.memh"});
       $readmemh({path, "ops.memh"}, op_entry);
     end
-    // config.memh counts the base trace, so the count of the ECO trace comes from its file
-    if (!file_exists({path, "expect_eco.memh"}))
-      fail({"missing ", path, "expect_eco.memh"});
-    $readmemh({path, "expect_eco.memh"}, expect_entry);
-    if (expect_entry.num() % 3 != 0)
-      fail($sformatf("expect_eco.memh holds %0d entries, not three a beat", expect_entry.num()));
-    expect_count = expect_entry.num() / 3;
+    if (expect_count > 0) begin
+      if (!file_exists({path, "expect.memh"}))
+        fail({"missing ", path, "expect.memh"});
+      $readmemh({path, "expect.memh"}, expect_entry);
+    end
     if (beat_entry.num() != 4 * beat_count || op_entry.num() != 4 * op_count || expect_entry.num() != 3 * expect_count)
       fail($sformatf("case files hold %0d, %0d and %0d entries against counts %0d, %0d and %0d",
                      beat_entry.num(), op_entry.num(), expect_entry.num(), beat_count, op_count, expect_count));
@@ -795,7 +793,7 @@
     if (inject == "axi_credits" && axi_address == 8'h2c)
       value[24] = !value[24];
     case (axi_address)
-      8'h14: if (value[31:4] !== 28'd0 || value[0] !== 1'b0)
+      8'h14: if (value[31:5] !== 27'd0 || value[0] !== 1'b0)
         fail($sformatf("STATUS reads %08h outside core reset", value));
       8'h18: begin
         number_read_cycle.push_back(cfg_edge - 1);
