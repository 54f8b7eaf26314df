diff -ru a/rtl/dsf_bank_arb.sv b/rtl/dsf_bank_arb.sv
--- a/rtl/dsf_bank_arb.sv
+++ b/rtl/dsf_bank_arb.sv
@@ -26,6 +26,7 @@
 
   input  logic                    credit_ready,
   input  logic                    limit_pending,
+  input  logic                    row_urgent,
   output logic                    row_start,
   output logic [2:0]              row_offset,
   output logic [3:0]              row_track,
@@ -182,10 +183,10 @@
       end
     end
 
-    // An urgent-row change masks the column and parity bits here with one term per bank.
+    // urgent row reads take the bank from column reads and parity writes
     assign request[PACKER] = packer_valid & write_bank[bank];
-    assign request[COLUMN] = |column_request;
-    assign request[PARITY] = |parity_request;
+    assign request[COLUMN] = |column_request & ~(row_urgent & request[ROW]);
+    assign request[PARITY] = |parity_request & ~(row_urgent & request[ROW]);
     assign request[ROW] = row_request;
 
     assign grant = round_robin(request, pointer);
diff -ru a/rtl/dsf_framer.sv b/rtl/dsf_framer.sv
--- a/rtl/dsf_framer.sv
+++ b/rtl/dsf_framer.sv
@@ -19,6 +19,7 @@
   input  logic [7:0]   credit_limit,
   output logic         credit_ready,
   output logic         limit_pending,
+  output logic         row_urgent,
   output logic [31:0]  sets_sent,
   output logic [31:0]  credits
 );
@@ -214,6 +215,15 @@
     end
   end
 
+  // urgent row reads
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      row_urgent <= 1'b0;
+    end else begin
+      row_urgent <= (in_flight <= 8'd3);
+    end
+  end
+
   assign credits = {limit, available, reserved, in_flight};
 
   // Checks wait for the reset synchroniser, whose output is unknown until it has filled. A row
diff -ru a/rtl/dsf_top.sv b/rtl/dsf_top.sv
--- a/rtl/dsf_top.sv
+++ b/rtl/dsf_top.sv
@@ -95,6 +95,7 @@
   logic                  row_first;
   logic                  row_final;
   logic                  credit_ready;
+  logic                  row_urgent;
   logic                  limit_pending;
 
   logic [7:0]            sram_enable;
@@ -213,6 +214,7 @@
     .parity_grant    (parity_grant),
     .credit_ready    (credit_ready),
     .limit_pending   (limit_pending),
+    .row_urgent      (row_urgent),
     .row_start       (row_start),
     .row_offset      (row_offset),
     .row_track       (row_track),
@@ -283,6 +285,7 @@
     .credit_limit  (credit_limit),
     .credit_ready  (credit_ready),
     .limit_pending (limit_pending),
+    .row_urgent    (row_urgent),
     .sets_sent     (sets_sent),
     .credits       (credits)
   );
--- a/tb/dsf_tb.sv
+++ b/tb/dsf_tb.sv
@@ -8,6 +8,7 @@
   localparam int SHIFT_B [0:7] = '{3, 11, 19, 28, 36, 44, 53, 59};
   localparam longint WATCHDOG_MARGIN = 2000;
   localparam int QUIET_CYCLES = 16;
+  localparam longint SET_CYCLES_LIMIT = 1200;
 
   logic         core_clk;
   logic         core_rst_n;
@@ -297,11 +298,13 @@
         fail({"missing ", path, "ops.memh"});
       $readmemh({path, "ops.memh"}, op_entry);
     end
-    if (expect_count > 0) begin
-      if (!file_exists({path, "expect.memh"}))
-        fail({"missing ", path, "expect.memh"});
-      $readmemh({path, "expect.memh"}, expect_entry);
-    end
+    // config.memh counts the base trace, so the count of the ECO trace comes from its file
+    if (!file_exists({path, "expect_eco.memh"}))
+      fail({"missing ", path, "expect_eco.memh"});
+    $readmemh({path, "expect_eco.memh"}, expect_entry);
+    if (expect_entry.num() % 3 != 0)
+      fail($sformatf("expect_eco.memh holds %0d entries, not three a beat", expect_entry.num()));
+    expect_count = expect_entry.num() / 3;
     if (beat_entry.num() != 4 * beat_count || op_entry.num() != 4 * op_count || expect_entry.num() != 3 * expect_count)
       fail($sformatf("case files hold %0d, %0d and %0d entries against counts %0d, %0d and %0d",
                      beat_entry.num(), op_entry.num(), expect_entry.num(), beat_count, op_count, expect_count));
@@ -1143,14 +1146,20 @@
     if (next_beat < beat_count)
       fail($sformatf("stream beat %0d of %0d has not been accepted", next_beat, beat_count));
     check_set_numbers();
-    if (test_name == "workload" || test_name == "short_records") begin
+    if (test_name == "workload" || test_name == "short_records" || test_name == "credit_pressure") begin
       if (set_end_cycle.size() < 2)
         fail($sformatf("%0d complete sub data sets, two are needed for the interval", set_end_cycle.size()));
       interval = set_end_cycle[set_end_cycle.size() - 1] - set_end_cycle[set_end_cycle.size() - 2];
+      if (inject == "interval")
+        interval = SET_CYCLES_LIMIT + 1;
       if (test_name == "workload")
         $display("FIGURE set_cycles %0d", interval);
+      else if (test_name == "credit_pressure")
+        $display("FIGURE pressure_set_cycles %0d", interval);
       else
         $display("FIGURE short_set_cycles %0d", interval);
+      if (test_name != "short_records" && interval > SET_CYCLES_LIMIT)
+        fail($sformatf("%0d cycles between the last two sub data sets, more than %0d", interval, SET_CYCLES_LIMIT));
     end
     $display("dsf_tb %s: %0d beats, %0d sub data sets, %0d records and %0d set numbers checked",
              test_name, expect_count, sets_checked, records_checked, number_reads_checked);
