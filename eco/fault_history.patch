Change request: the FAULT_HISTORY register (Dentil-CGRA interface, section
"FAULT_MAP, FAULT_HISTORY and BIST_INJECT"). Applied with patch -p1 to release 1.3's RTL
(rtl/, checked against eco/release_1_3_rtl.sha256), it gives the RTL of release 1.4. make
applies it to a copy for the changed synthesis and the ECO. Only the top's core registers change.

diff --git a/rtl/dentil_cgra.sv b/rtl/dentil_cgra.sv
index 103a617..6fb8ab1 100644
--- a/rtl/dentil_cgra.sv
+++ b/rtl/dentil_cgra.sv
@@ -221,6 +221,8 @@ module dentil_cgra
     .context_loaded       (context_loaded),
     .context_error        (context_error),
     .fault_map            (fault_map),
+    .sweep_result         (sweep_result),
+    .sweep_fault_map      (sweep_fault_map),
     .refusal              (refusal),
     .kernel_done          (kernel_done),
     .load_done            (load_done),
diff --git a/rtl/dentil_core_regs.sv b/rtl/dentil_core_regs.sv
index 0bddcab..ea3c67b 100644
--- a/rtl/dentil_core_regs.sv
+++ b/rtl/dentil_core_regs.sv
@@ -24,6 +24,8 @@ module dentil_core_regs (
   input  logic [3:0]  context_loaded,
   input  logic [3:0]  context_error,
   input  logic [23:0] fault_map,
+  input  logic        sweep_result,
+  input  logic [23:0] sweep_fault_map,
 
   // events
   input  logic [5:0]  refusal,
@@ -67,6 +69,7 @@ module dentil_core_regs (
   localparam logic [9:0] ADDRESS_ERROR            = 10'h00D;
   localparam logic [9:0] ADDRESS_IRQ_STATUS       = 10'h00E;
   localparam logic [9:0] ADDRESS_IRQ_ENABLE       = 10'h00F;
+  localparam logic [9:0] ADDRESS_FAULT_HISTORY    = 10'h010;
 
   logic        request_sync;
   logic        access;
@@ -84,6 +87,9 @@ module dentil_core_regs (
   logic [6:0]  error_clear;
   logic [3:0]  irq_set;
   logic [3:0]  irq_clear;
+  logic [23:0] fault_history;
+  logic [23:0] history_set;
+  logic [23:0] history_clear;
   logic [31:0] read_value;
 
   dentil_sync2 u_request_sync (
@@ -98,7 +104,7 @@ module dentil_core_regs (
   assign access = request_sync && !acknowledge;
   assign write_access = access && hold_write;
   assign word_address = hold_address;
-  assign mapped = word_address <= ADDRESS_IRQ_ENABLE;
+  assign mapped = word_address <= ADDRESS_FAULT_HISTORY;
   assign config_refused = write_access && word_address == ADDRESS_CONFIG_DATA_HIGH && load_busy;
 
   // read multiplexer
@@ -119,6 +125,7 @@ module dentil_core_regs (
       ADDRESS_ERROR:          read_value = {25'h0000000, error_status};
       ADDRESS_IRQ_STATUS:     read_value = {28'h0000000, irq_status};
       ADDRESS_IRQ_ENABLE:     read_value = {28'h0000000, irq_enable};
+      ADDRESS_FAULT_HISTORY:  read_value = {8'h00, fault_history};
       default:                read_value = '0;
     endcase
   end
@@ -219,4 +226,16 @@ module dentil_core_regs (
     end
   end
 
+  // fault history, set with the fault map's load so that a sweep wins over a clear
+  assign history_set = sweep_result ? sweep_fault_map : 24'h000000;
+  assign history_clear = (write_access && word_address == ADDRESS_FAULT_HISTORY) ? hold_write_data[23:0] : 24'h000000;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      fault_history <= '0;
+    end else begin
+      fault_history <= (fault_history & ~history_clear) | history_set;
+    end
+  end
+
 endmodule
