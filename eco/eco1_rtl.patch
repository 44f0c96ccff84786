diff --git a/rtl/csr_block.sv b/rtl/csr_block.sv
index 12a2348..b7860fe 100644
--- a/rtl/csr_block.sv
+++ b/rtl/csr_block.sv
@@ -2,8 +2,10 @@
 // its read value selected in one cycle, then executed: plain registers finish
 // at once, policy commands wait for the policy table, and RATE_NET,
 // PROFILE_WRITE and FLAG_CLEAR wait until the rate engine or the update
-// dispatch takes them. The access commits in the cycle access_done is high,
-// and dropping access_valid before that abandons it without effect.
+// dispatch takes them. While the policy table clears itself, policy commands
+// are refused and RATE_NET waits in IDLE. The access commits in the cycle
+// access_done is high, and dropping access_valid before that abandons it
+// without effect.
 module csr_block (
   input  logic            clk,
   input  logic            rst,
@@ -25,6 +27,9 @@ module csr_block (
   output logic [38:0]     policy_wdata,
   input  logic            policy_rvalid,
   input  logic [38:0]     policy_rdata,
+  output logic            policy_clear,
+  input  logic            policy_clearing,
+  input  logic            policy_cleared,
 
   // rate engine
   output logic            rate_valid,
@@ -51,7 +56,7 @@ module csr_block (
   input  logic [3:0][7:0]  slice_flags
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5348_5001;
+  localparam logic [31:0] ID_VALUE = 32'h5348_5002;
 
   localparam logic [3:0] KIND_PROFILE = 4'd2;
   localparam logic [3:0] KIND_CLEAR   = 4'd3;
@@ -83,6 +88,7 @@ module csr_block (
   logic [31:0] read_value;
   logic [31:0] selected;
   logic        aborted;
+  logic        clear_command;
 
   // registers
   logic        status_no_policy;
@@ -106,7 +112,7 @@ module csr_block (
         end
         16'h0004: begin
           decoded  = access_write ? OP_STATUS : OP_READ;
-          selected = {31'd0, status_no_policy};
+          selected = {29'd0, policy_cleared, policy_clearing, status_no_policy};
         end
         16'h0010: begin
           decoded  = access_write ? OP_INDEX : OP_READ;
@@ -123,7 +129,9 @@ module csr_block (
         16'h001C: begin
           if (!access_write) begin
             decoded = OP_READ;
-          end else if (access_wdata == 32'd1) begin
+          end else if (policy_clearing && access_wdata >= 32'd1 && access_wdata <= 32'd3) begin
+            decoded = OP_ERROR;
+          end else if (access_wdata == 32'd1 || access_wdata == 32'd3) begin
             decoded = OP_POLICY_WRITE;
           end else if (access_wdata == 32'd2) begin
             decoded = OP_POLICY_READ;
@@ -178,8 +186,9 @@ module csr_block (
       aborted <= 1'b0;
     end else begin
       case (state)
+        // RATE_NET waits in IDLE while the clear runs and is decoded again
         IDLE: begin
-          if (access_valid) begin
+          if (access_valid && !(policy_clearing && decoded == OP_RATE)) begin
             state <= EXECUTE;
           end
         end
@@ -213,8 +222,10 @@ module csr_block (
 
   always_ff @(posedge clk) begin
     if (state == IDLE) begin
-      operation  <= decoded;
-      read_value <= selected;
+      operation     <= decoded;
+      read_value    <= selected;
+      clear_command <= access_address == 16'h001C && access_write && access_wdata == 32'd3
+                       && !policy_clearing;
     end
   end
 
@@ -252,6 +263,10 @@ module csr_block (
   assign policy_write  = (operation == OP_POLICY_WRITE);
   assign policy_index  = policy_index_register;
   assign policy_wdata  = {policy_high, policy_low};
+  // A clear is carried out as a policy write, so it takes the table's
+  // handshake. The table's clear mux keeps that write off the macro pins.
+  assign policy_clear  = access_valid && (state == EXECUTE) && (operation == OP_POLICY_WRITE)
+                         && clear_command;
 
   assign rate_valid    = access_valid && (state == EXECUTE) && (operation == OP_RATE);
   assign rate_session  = session_register;
diff --git a/rtl/policy_table.sv b/rtl/policy_table.sv
index 80ad541..6982071 100644
--- a/rtl/policy_table.sv
+++ b/rtl/policy_table.sv
@@ -2,7 +2,9 @@
 // Two requesters share the macros: the rate engine's read port has priority
 // over the register port, which can read or write. Requests are registered
 // before the macro pins and the selected read word is registered after them,
-// so read data is registered three edges after the accepting edge.
+// so read data is registered three edges after the accepting edge. A clear
+// command writes the zero word into every row of all four macros, one row per
+// cycle. The register block keeps both requesters off the table while it runs.
 module policy_table (
   input  logic        clk,
   input  logic        rst,
@@ -14,6 +16,11 @@ module policy_table (
   input  logic [12:0] csr_index,
   input  logic [38:0] csr_wdata,
   output logic        csr_rvalid,
+  input  logic        csr_clear,
+
+  // clear state
+  output logic        clearing,
+  output logic        cleared,
 
   // rate engine port, read only
   input  logic        engine_valid,
@@ -29,6 +36,13 @@ module policy_table (
   logic [38:0] macro_wdata;
   logic [38:0] macro_rdata [4];
 
+  logic [3:0]  sram_enable;
+  logic        sram_write;
+  logic [10:0] sram_address;
+  logic [38:0] sram_wdata;
+  logic        clear_start;
+  logic [10:0] clear_row;
+
   logic [12:0] request_index;
   logic        request_valid;
   logic        request_write;
@@ -66,14 +80,46 @@ module policy_table (
     end
   end
 
+  // clear sequence
+  assign clear_start = csr_clear && csr_ready;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      clearing <= 1'b0;
+      cleared  <= 1'b0;
+    end else if (clear_start) begin
+      clearing <= 1'b1;
+      cleared  <= 1'b0;
+    end else if (clearing && clear_row == 11'd2047) begin
+      clearing <= 1'b0;
+      cleared  <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (clear_start) begin
+      clear_row <= 11'd0;
+    end else if (clearing) begin
+      clear_row <= clear_row + 11'd1;
+    end
+  end
+
+  // The clear takes the pins after the pin registers, so row r is at the pins
+  // in the r-th cycle with clearing set. The enables are not gated by rst, so
+  // the row at the pins when a reset asserts is written whole.
+  assign sram_enable  = clearing ? 4'b1111 : macro_enable;
+  assign sram_write   = clearing || macro_write;
+  assign sram_address = clearing ? clear_row : macro_address;
+  assign sram_wdata   = clearing ? 39'd0 : macro_wdata;
+
   // macros
   for (genvar m = 0; m < 4; m++) begin : g_macro
     sram_2048x39 u_sram (
       .clk          (clk),
-      .chip_enable  (macro_enable[m]),
-      .write_enable (macro_write),
-      .address      (macro_address),
-      .write_data   (macro_wdata),
+      .chip_enable  (sram_enable[m]),
+      .write_enable (sram_write),
+      .address      (sram_address),
+      .write_data   (sram_wdata),
       .read_data    (macro_rdata[m])
     );
   end
diff --git a/rtl/smilax_shp.sv b/rtl/smilax_shp.sv
index 32d6280..8f7016e 100644
--- a/rtl/smilax_shp.sv
+++ b/rtl/smilax_shp.sv
@@ -77,6 +77,9 @@ module smilax_shp (
   logic [12:0] table_csr_index;
   logic [38:0] table_csr_wdata;
   logic        table_csr_rvalid;
+  logic        table_clear;
+  logic        table_clearing;
+  logic        table_cleared;
   logic        table_engine_valid;
   logic [12:0] table_engine_index;
   logic        table_engine_rvalid;
@@ -192,6 +195,9 @@ module smilax_shp (
     .policy_wdata    (table_csr_wdata),
     .policy_rvalid   (table_csr_rvalid),
     .policy_rdata    (table_read_data),
+    .policy_clear    (table_clear),
+    .policy_clearing (table_clearing),
+    .policy_cleared  (table_cleared),
     .rate_valid      (command_valid),
     .rate_ready      (command_ready),
     .rate_session    (command_session),
@@ -221,6 +227,9 @@ module smilax_shp (
     .csr_index     (table_csr_index),
     .csr_wdata     (table_csr_wdata),
     .csr_rvalid    (table_csr_rvalid),
+    .csr_clear     (table_clear),
+    .clearing      (table_clearing),
+    .cleared       (table_cleared),
     .engine_valid  (table_engine_valid),
     .engine_index  (table_engine_index),
     .engine_rvalid (table_engine_rvalid),
