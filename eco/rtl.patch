--- a/rtl/vber_regs.sv
+++ b/rtl/vber_regs.sv
@@ -33,7 +33,7 @@
   input  logic core_idle
 );
 
-  localparam logic [31:0] ID_VALUE = {16'h5642, 8'h01, 8'(NUM_LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h5642, 8'h02, 8'(NUM_LANES)};
 
   // synchronizers
   logic done_sync;
@@ -98,6 +98,11 @@
   assign core_window = core_reset_sync | core_reset_delay1 | core_reset_delay2;
   assign core_in_reset = core_reset_sync;
 
+  // settings check results, written by the check below
+  logic check_running;
+  logic capture_supported;
+  logic campaign_supported;
+
   // address decode
   logic [4:0] word;
   logic aligned;
@@ -131,12 +136,16 @@
 
   // access checks
   // A COMMAND write is answered one cycle late, because its checks depend on the write data and
-  // an input-to-output path through them would not fit the AHB budgets.
+  // an input-to-output path through them would not fit the AHB budgets. While the settings check
+  // runs, the answer waits for its result.
   logic busy;
   logic access_error;
   logic command_write;
   logic command_check;
+  logic command_resolve;
   logic [2:0] command_data;
+  logic command_refused;
+  logic settings_error;
   logic command_error;
   logic command_start;
   logic abort_accept;
@@ -157,19 +166,34 @@
     if (rst)
       command_check <= 1'b0;
     else
-      command_check <= command_write;
+      command_check <= command_write | (command_check & check_running);
   end
 
+  assign command_resolve = command_check & !check_running;
+
   always_ff @(posedge clk) begin
     if (command_write)
       command_data <= bus_wdata[2:0];
   end
 
-  assign command_error = (command_data[0] & command_data[1])
-                       | ((command_data[0] | command_data[1]) & busy)
-                       | ((command_data != 3'd0) & core_in_reset);
-  assign command_start = command_check & !command_error & (command_data[0] | command_data[1]);
-  assign abort_accept = command_check & !command_error & (command_data == 3'b100) & busy;
+  assign command_refused = (command_data[0] & command_data[1])
+                         | ((command_data[0] | command_data[1]) & busy)
+                         | ((command_data != 3'd0) & core_in_reset);
+  assign settings_error = !command_refused
+                        & ((command_data[0] & !capture_supported) | (command_data[1] & !campaign_supported));
+  assign command_error = command_refused | settings_error;
+  assign command_start = command_resolve & !command_error & (command_data[0] | command_data[1]);
+  assign abort_accept = command_resolve & !command_error & (command_data == 3'b100) & busy;
+
+  // The last COMMAND write with capture or campaign tells whether its settings refused it.
+  logic settings_refused;
+
+  always_ff @(posedge clk) begin
+    if (rst)
+      settings_refused <= 1'b0;
+    else if (command_resolve & (command_data[0] | command_data[1]))
+      settings_refused <= settings_error;
+  end
 
   // commands and busy
   logic command_waiting;
@@ -318,6 +342,65 @@
     end
   end
 
+  // settings check
+  // A write to SECTOR_WORDS or CODEWORD starts the check. It divides 8 x SECTOR_WORDS by
+  // 5 x CW_SYMBOLS one bit a cycle, and CW_SYMBOLS divides N/10 exactly when nothing remains.
+  // A multiple of 5 has a digit sum in base 16 that is one too. The reset values are supported.
+  logic settings_write;
+  logic [3:0] check_count;
+  logic [15:0] check_remainder;
+  logic [14:0] check_dividend;
+  logic [15:0] check_divisor;
+  logic [16:0] check_partial;
+  logic [16:0] check_difference;
+  logic [15:0] check_next;
+  logic [5:0] sector_digits;
+  logic [2:0] sector_residue;
+  logic sector_supported;
+
+  assign settings_write = fabric_write & !word[4] & ((word[3:0] == 4'd5) | (word[3:0] == 4'd6));
+  assign check_dividend = {cfg.sector_words, 3'd0};
+  assign check_divisor = {1'b0, cfg.cw_symbols, 2'd0} + {3'd0, cfg.cw_symbols};
+  assign check_partial = {check_remainder, check_dividend[4'd14 - check_count]};
+  assign check_difference = check_partial - {1'b0, check_divisor};
+  assign check_next = check_difference[16] ? check_partial[15:0] : check_difference[15:0];
+  assign sector_digits = 6'(cfg.sector_words[3:0]) + 6'(cfg.sector_words[7:4]) + 6'(cfg.sector_words[11:8]);
+  assign sector_residue = 3'(sector_digits % 6'd5);
+  assign sector_supported = (sector_residue == 3'd0) & (cfg.sector_words >= 12'd5) & (cfg.sector_words <= 12'd2560);
+
+  always_ff @(posedge clk) begin
+    if (rst)
+      check_running <= 1'b0;
+    else if (settings_write)
+      check_running <= 1'b1;
+    else if (check_running & (check_count == 4'd14))
+      check_running <= 1'b0;
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst | settings_write)
+      check_count <= 4'd0;
+    else if (check_running & (check_count != 4'd14))
+      check_count <= check_count + 4'd1;
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst | settings_write)
+      check_remainder <= 16'd0;
+    else if (check_running)
+      check_remainder <= check_next;
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      capture_supported <= 1'b1;
+      campaign_supported <= 1'b1;
+    end else if (check_running & (check_count == 4'd14)) begin
+      capture_supported <= sector_supported;
+      campaign_supported <= sector_supported & (cfg.cw_symbols >= 13'd16) & (check_next == 16'd0);
+    end
+  end
+
   // noise table
   for (genvar step = 0; step < STEPS; step++) begin : g_noise_amp
     always_ff @(posedge clk) begin
@@ -405,7 +488,7 @@
     end else begin
       case (word[3:0])
         4'd0: register_value = ID_VALUE;
-        4'd2: register_value = {28'd0, busy ? cmd_code : 2'd0, core_in_reset, busy};
+        4'd2: register_value = {27'd0, settings_refused, busy ? cmd_code : 2'd0, core_in_reset, busy};
         4'd3: register_value = {30'd0, irq_status};
         4'd4: register_value = {30'd0, irq_enable};
         4'd5: register_value = {20'd0, cfg.sector_words};
@@ -423,8 +506,8 @@
   end
 
   // response
-  assign bus_done = (bus_valid & !read_start & !command_write) | command_check | read_done | read_failed;
-  assign bus_error = (bus_valid & access_error) | (command_check & command_error) | read_failed;
+  assign bus_done = (bus_valid & !read_start & !command_write) | command_resolve | read_done | read_failed;
+  assign bus_error = (bus_valid & access_error) | (command_resolve & command_error) | read_failed;
   assign bus_rdata = read_done ? read_data : register_value;
 
 endmodule
