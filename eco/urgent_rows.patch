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
@@ -163,10 +164,10 @@
       end
     end
 
-    // An urgent-row change masks the column and parity bits here with one term per bank.
+    // urgent row reads take the bank from column reads and parity writes
     assign request[PACKER] = packer_valid & write_bank[bank];
-    assign request[COLUMN] = |column_request;
-    assign request[PARITY] = |parity_request;
+    assign request[COLUMN] = |column_request & ~(row_urgent & request[ROW]);
+    assign request[PARITY] = |parity_request & ~(row_urgent & request[ROW]);
     assign request[ROW] = row_active & ~fetched[bank];
 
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
