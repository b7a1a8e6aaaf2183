--- a/tb/ahb_master.svh
+++ b/tb/ahb_master.svh
@@ -11,8 +11,23 @@
 longint op_done [MAX_OPS];
 int op_samples [MAX_OPS];
 int op_beats [MAX_OPS];
+longint op_check_start [MAX_OPS];
 int op_count = 0;
 
+// settings as last written, the edge that ended that write, from which the settings check runs,
+// and STATUS[4] as expected
+int settings_words = 2560;
+int settings_symbols = 256;
+longint settings_edge = -1000;
+bit settings_flag = 1'b0;
+
+function automatic void settings_reset();
+  settings_words = 2560;
+  settings_symbols = 256;
+  settings_edge = -1000;
+  settings_flag = 1'b0;
+endfunction
+
 // one transfer that another thread can slip into the next free address slot
 bit inject_req = 1'b0;
 bit inject_placed = 1'b0;
@@ -65,6 +80,7 @@
   op_error[op_count] = 1'b0;
   op_accept[op_count] = 0;
   op_done[op_count] = 0;
+  op_check_start[op_count] = 0;
   op_count++;
 endfunction
 
@@ -151,6 +167,14 @@
       op_beats[data_slot] = rx_count;
       if ($isunknown(bus_resp_sample) || (!op_write[data_slot] && !bus_resp_sample && $isunknown(bus_rdata_sample)))
         fail($sformatf("unknown AHB response at 0x%04h", op_addr[data_slot]));
+      if (op_write[data_slot] && bus_resp_sample === 1'b0 && op_addr[data_slot] == REG_SECTOR_WORDS) begin
+        settings_words = int'(op_wdata[data_slot][11:0]);
+        settings_edge = op_done[data_slot];
+      end
+      if (op_write[data_slot] && bus_resp_sample === 1'b0 && op_addr[data_slot] == REG_CODEWORD) begin
+        settings_symbols = int'(op_wdata[data_slot][12:0]);
+        settings_edge = op_done[data_slot];
+      end
     end else if (data_slot == -2) begin
       inject_rdata = bus_rdata_sample;
       inject_error = bus_resp_sample;
@@ -163,6 +187,7 @@
     data_slot = address_slot;
     if (data_slot >= 0) begin
       op_accept[data_slot] = fab_edges_now();
+      op_check_start[data_slot] = settings_edge;
       ahb_hwdata <= op_wdata[data_slot];
     end else if (data_slot == -2) begin
       inject_accept = fab_edges_now();
--- a/tb/bench_checks.svh
+++ b/tb/bench_checks.svh
@@ -65,7 +65,7 @@
 
 function automatic logic [31:0] reset_value(logic [15:0] offset);
   case (offset)
-    REG_ID: return 32'h5642_0100 | NUM_LANES;
+    REG_ID: return 32'h5642_0200 | NUM_LANES;
     REG_SECTOR_WORDS: return 32'd2560;
     REG_CODEWORD: return 32'd256;
     REG_POLICY: return 32'h0004_0010;
--- a/tb/bench_settings.svh
+++ b/tb/bench_settings.svh
@@ -0,0 +1,387 @@
+// settings check
+
+function automatic bit sector_supported(int words);
+  return words >= 5 && words <= 2560 && words % 5 == 0;
+endfunction
+
+function automatic bit codeword_supported(int words, int symbols);
+  if (!sector_supported(words) || symbols < 16)
+    return 1'b0;
+  return (16 * words / 10) % symbols == 0;
+endfunction
+
+function automatic string answer_text(bit error);
+  if (error)
+    return "ERROR";
+  return "OKAY";
+endfunction
+
+// cycles with ahb_hreadyout low for an OKAY answer to the COMMAND write at op index
+function automatic int command_waits(int index);
+  longint since;
+  since = op_accept[index] - op_check_start[index];
+  return since >= 14 ? 1 : int'(15 - since);
+endfunction
+
+bit settings_core_reset = 1'b0;
+
+// The settings that are given (a negative value leaves the register alone) are written, then gap
+// reads of ID, the command and a STATUS read follow back to back. running is the command under
+// way (0 none, 1 capture, 2 campaign), while which the settings writes get ERROR. An accepted
+// capture is left open with no samples, and an accepted campaign compares its tallies only if
+// compare is set.
+task automatic settings_command(int words, int symbols, int gap, logic [31:0] command, int running, bit compare,
+                                string what, output bit accepted);
+  int index;
+  int kind;
+  int next_words;
+  int next_symbols;
+  bit other;
+  bit refused;
+  bit error;
+  int low;
+  logic [31:0] expected;
+
+  next_words = (words >= 0 && running == 0) ? words % 4096 : settings_words;
+  next_symbols = (symbols >= 0 && running == 0) ? symbols % 8192 : settings_symbols;
+  other = (command[0] && command[1]) || ((command[0] || command[1]) && running != 0) ||
+          (command[2:0] != 3'd0 && settings_core_reset);
+  refused = !other && ((command[0] && !sector_supported(next_words)) ||
+                       (command[1] && !codeword_supported(next_words, next_symbols)));
+  error = other || refused;
+  accepted = !error && command[1:0] != 2'd0;
+  if (command[0] || command[1])
+    settings_flag = refused;
+  kind = running;
+  if (accepted && command[0]) begin
+    kind = 1;
+    capture_open = 1'b1;
+  end else if (accepted) begin
+    kind = 2;
+    start_campaign();
+    expect_on = compare;
+  end
+
+  op_clear();
+  if (words >= 0)
+    op_add(1'b1, REG_SECTOR_WORDS, 32'(words));
+  if (symbols >= 0)
+    op_add(1'b1, REG_CODEWORD, 32'(symbols));
+  for (int i = 0; i < gap; i++)
+    op_add(1'b0, REG_ID, '0);
+  index = op_count;
+  op_add(1'b1, REG_COMMAND, command);
+  op_add(1'b0, REG_STATUS, '0);
+  ahb_pipelined = 1'b1;
+  ahb_run();
+  ahb_pipelined = 1'b0;
+
+  for (int i = 0; i < index; i++)
+    if (op_error[i] != (op_write[i] && running != 0))
+      fail($sformatf("%s: access to 0x%04h got %s", what, op_addr[i], answer_text(op_error[i])));
+  if (settings_words != next_words || settings_symbols != next_symbols)
+    fail($sformatf("bench: settings %0d and %0d written, %0d and %0d expected", settings_words, settings_symbols,
+                   next_words, next_symbols));
+  if (op_error[index] != error)
+    fail($sformatf("%s: COMMAND 0x%0h at SECTOR_WORDS %0d and CW_SYMBOLS %0d got %s", what, command,
+                   settings_words, settings_symbols, answer_text(op_error[index])));
+  low = command_waits(index) + int'(op_error[index]);
+  if (op_done[index] - op_accept[index] - 1 != low)
+    fail($sformatf("%s: COMMAND held ahb_hreadyout low for %0d cycles, %0d after the settings write, expected %0d",
+                   what, op_done[index] - op_accept[index] - 1, op_accept[index] - op_check_start[index], low));
+  expected = {27'd0, settings_flag, 2'(kind), settings_core_reset, kind != 0};
+  if (op_rdata[index + 1] !== expected)
+    fail($sformatf("%s: STATUS 0x%08h after the COMMAND, expected 0x%08h", what, op_rdata[index + 1], expected));
+endtask
+
+// ends a command that a settings case started, before any sample or tally
+task automatic settings_abort(int kind, string what);
+  logic [31:0] value;
+  write_ok(REG_COMMAND, CMD_ABORT);
+  busy_clear_seen = 1'b0;
+  wait_not_busy(kind, 2000, fab_cycle);
+  @(negedge core_clk);
+  capture_open = 1'b0;
+  campaign_open = 1'b0;
+  read_ok(REG_CORE_STATUS, value);
+  if (value[1:0] != 2'b11)
+    fail($sformatf("%s: CORE_STATUS 0x%08h after the abort", what, value));
+  expect_read(REG_IRQ_STATUS, kind == 1 ? 32'h2 : 32'h1, what);
+endtask
+
+// the same, an accepted command being aborted at once and its interrupt cleared
+task automatic settings_try(int words, int symbols, int gap, logic [31:0] command, string what);
+  bit accepted;
+  settings_command(words, symbols, gap, command, 0, 1'b0, what, accepted);
+  if (accepted) begin
+    settings_abort(command[0] ? 1 : 2, what);
+    write_ok(REG_IRQ_STATUS, 32'h3);
+  end
+endtask
+
+// a capture that the settings check accepted, fed to its end
+task automatic settings_capture_end(string what);
+  logic [31:0] value;
+  smp_taken = 0;
+  smp_total = 2 * settings_words;
+  smp_gap_percent = 20;
+  smp_mode = SMP_SECTOR;
+  busy_clear_seen = 1'b0;
+  wait_not_busy(1, 200 + 2 * smp_total, fab_cycle);
+  @(negedge core_clk);
+  capture_open = 1'b0;
+  smp_mode = SMP_OFF;
+  if (smp_taken != smp_total)
+    fail($sformatf("%s: %0d of %0d sample beats taken", what, smp_taken, smp_total));
+  if (busy_clear_seen && busy_clear_samples != smp_total)
+    fail($sformatf("%s: busy cleared after %0d of %0d sample beats", what, busy_clear_samples, smp_total));
+  read_ok(REG_CORE_STATUS, value);
+  if (value[1:0] != 2'b01)
+    fail($sformatf("%s: CORE_STATUS 0x%08h at the end", what, value));
+  expect_read(REG_IRQ_STATUS, 32'h2, what);
+  write_ok(REG_IRQ_STATUS, 32'h2);
+endtask
+
+// a write that must not start the check, then a capture that the last check refused
+task automatic settings_other_write(logic [15:0] addr, logic [31:0] data, logic [2:0] size, bit expect_error,
+                                   string what);
+  op_clear();
+  op_add(1'b1, addr, data, size);
+  op_add(1'b1, REG_COMMAND, CMD_CAPTURE);
+  op_add(1'b0, REG_STATUS, '0);
+  ahb_pipelined = 1'b1;
+  ahb_run();
+  ahb_pipelined = 1'b0;
+  if (op_error[0] != expect_error)
+    fail($sformatf("%s: write of 0x%04h got %s", what, addr, answer_text(op_error[0])));
+  if (!op_error[1])
+    fail($sformatf("%s: capture at SECTOR_WORDS %0d got OKAY", what, settings_words));
+  if (op_done[1] - op_accept[1] - 1 != 2)
+    fail($sformatf("%s: COMMAND after the write held ahb_hreadyout low for %0d cycles, expected 2", what,
+                   op_done[1] - op_accept[1] - 1));
+  if (op_rdata[2] !== 32'h10)
+    fail($sformatf("%s: STATUS 0x%08h, expected 0x00000010", what, op_rdata[2]));
+endtask
+
+task automatic registers_settings();
+  int sectors [9];
+  int symbols [7];
+  bit accepted;
+  bit error;
+  logic [31:0] value;
+  logic [31:0] core_status;
+
+  // abort alone and no command bit are not checked, but wait for the check
+  for (int gap = 0; gap <= 16; gap++)
+    settings_try(4, -1, gap, CMD_ABORT, $sformatf("abort %0d cycles after SECTOR_WORDS 4", gap));
+  settings_try(4, -1, 2, 32'h0, "no command bit after SECTOR_WORDS 4");
+  settings_try(-1, 6, 0, CMD_ABORT, "abort straight after CODEWORD 6");
+
+  // commands straight after the write that makes their settings supported, or not
+  settings_command(5, -1, 0, CMD_CAPTURE, 0, 1'b0, "capture straight after SECTOR_WORDS 5", accepted);
+  if (accepted)
+    settings_capture_end("capture of 5 words");
+  sectors = '{0, 4, 6, 7, 8, 2559, 2565, 2570, 4095};
+  foreach (sectors[i])
+    settings_try(sectors[i], -1, 0, CMD_CAPTURE, $sformatf("capture straight after SECTOR_WORDS %0d", sectors[i]));
+  settings_command(2560, -1, 0, CMD_CAPTURE, 0, 1'b0, "capture straight after SECTOR_WORDS 2560", accepted);
+  if (accepted)
+    settings_abort(1, "capture of 2560 words");
+
+  // a refused command leaves IRQ_STATUS and the core as they were
+  read_ok(REG_CORE_STATUS, core_status);
+  settings_try(2555, 17, 0, CMD_CAMPAIGN, "campaign straight after CODEWORD 17");
+  settings_try(-1, -1, 9, CMD_CAMPAIGN, "campaign at CODEWORD 17");
+  expect_read(REG_IRQ_STATUS, 32'h2, "IRQ_STATUS after refused commands");
+  expect_read(REG_CORE_STATUS, core_status, "CORE_STATUS after refused commands");
+  write_ok(REG_IRQ_STATUS, 32'h2);
+
+  // codewords of a 150-word sector, whose 240 symbols 15 and 16 divide
+  symbols = '{15, 17, 8, 0, 241, 480, 8191};
+  settings_try(150, symbols[0], 0, CMD_CAMPAIGN, "campaign straight after 150 words and CODEWORD 15");
+  foreach (symbols[i])
+    settings_try(-1, symbols[i], 0, CMD_CAMPAIGN, $sformatf("campaign straight after CODEWORD %0d", symbols[i]));
+  settings_try(-1, 16, 0, CMD_CAMPAIGN, "campaign straight after CODEWORD 16");
+  settings_try(-1, 241, 0, CMD_CAMPAIGN, "campaign straight after CODEWORD 241");
+  settings_try(-1, 240, 0, CMD_CAMPAIGN, "campaign straight after CODEWORD 240");
+  settings_try(-1, 80, 6, CMD_CAMPAIGN, "campaign 6 cycles after CODEWORD 80");
+  settings_try(5, 16, 0, CMD_CAMPAIGN, "campaign at 5 words");
+  settings_try(2565, 19, 0, CMD_CAMPAIGN, "campaign at 2565 words and CODEWORD 19");
+  settings_try(0, 16, 0, CMD_CAMPAIGN, "campaign at 0 words");
+  settings_try(2560, 4096, 0, CMD_CAMPAIGN, "campaign straight after CODEWORD 4096");
+  settings_try(2560, 16, 12, CMD_CAPTURE, "capture 12 cycles after CODEWORD 16");
+
+  // refusals for other reasons take precedence and clear STATUS[4]
+  settings_try(150, 15, 0, CMD_CAMPAIGN, "campaign at CODEWORD 15");
+  settings_try(-1, -1, 0, 32'h3, "capture and campaign at CODEWORD 15");
+  settings_try(4, -1, 0, CMD_CAPTURE, "capture at 4 words");
+  settings_try(-1, -1, 1, 32'h7, "every command bit at 4 words");
+
+  // abort alone and no command bit leave STATUS[4]
+  settings_try(-1, -1, 0, CMD_CAPTURE, "capture at 4 words");
+  settings_try(-1, -1, 0, CMD_ABORT, "abort at 4 words");
+  settings_try(-1, -1, 0, 32'h0, "no command bit at 4 words");
+  settings_try(-1, -1, 0, 32'h8, "unused command bit at 4 words");
+
+  // a capture that the check accepts refuses every command but abort for busy
+  settings_command(150, 15, 0, CMD_CAPTURE, 0, 1'b0, "capture at 150 words and CODEWORD 15", accepted);
+  if (accepted) begin
+    settings_command(-1, -1, 0, CMD_CAMPAIGN, 1, 1'b0, "campaign in a capture at CODEWORD 15", accepted);
+    settings_command(4, 16, 0, CMD_CAMPAIGN, 1, 1'b0, "settings written in a capture", accepted);
+    settings_command(-1, -1, 0, 32'h3, 1, 1'b0, "capture and campaign in a capture", accepted);
+    settings_command(-1, -1, 0, CMD_CAPTURE, 1, 1'b0, "capture in a capture", accepted);
+    settings_abort(1, "capture at CODEWORD 15");
+    write_ok(REG_IRQ_STATUS, 32'h2);
+  end
+
+  // writes that do not start the check
+  settings_try(4, -1, 0, CMD_CAPTURE, "capture at 4 words");
+  settings_other_write(REG_POLICY, reset_value(REG_POLICY), 3'd2, 1'b0, "POLICY");
+  settings_other_write(REG_STEPS, reset_value(REG_STEPS), 3'd2, 1'b0, "STEPS");
+  settings_other_write(REG_NOISE_AMP + 16'h14, reset_value(REG_NOISE_AMP + 16'h14), 3'd2, 1'b0, "NOISE_AMP5");
+  settings_other_write(REG_NOISE_AMP + 16'h18, reset_value(REG_NOISE_AMP + 16'h18), 3'd2, 1'b0, "NOISE_AMP6");
+  settings_other_write(REG_IRQ_ENABLE, 32'h0, 3'd2, 1'b0, "IRQ_ENABLE");
+  settings_other_write(REG_SECTOR_WORDS + 16'h2, 32'd5, 3'd2, 1'b1, "unaligned SECTOR_WORDS");
+  settings_other_write(REG_SECTOR_WORDS, 32'd5, 3'd0, 1'b1, "byte SECTOR_WORDS");
+  settings_other_write(REG_BEAT_COUNT, 32'd5, 3'd2, 1'b1, "BEAT_COUNT, word 5 of the core page");
+  settings_other_write(HIST_BASE + 16'h18, 32'd5, 3'd2, 1'b1, "histogram entry at word 6");
+  op_clear();
+  op_add(1'b0, REG_SECTOR_WORDS, '0);
+  op_add(1'b1, REG_COMMAND, CMD_CAPTURE);
+  ahb_pipelined = 1'b1;
+  ahb_run();
+  ahb_pipelined = 1'b0;
+  if (!op_error[1] || op_done[1] - op_accept[1] - 1 != 2)
+    fail($sformatf("capture after a SECTOR_WORDS read: error %0d, %0d cycles with ahb_hreadyout low", op_error[1],
+                   op_done[1] - op_accept[1] - 1));
+
+  // a core reset leaves STATUS[4], and a command refused in it clears the bit
+  core_rst_n = 1'b0;
+  repeat (8) @(posedge fab_clk);
+  settings_core_reset = 1'b1;
+  expect_read(REG_STATUS, 32'h12, "STATUS in a core reset after a refused capture");
+  core_rst_n = 1'b1;
+  core_fresh = 1'b1;
+  wait_core_ready();
+  settings_core_reset = 1'b0;
+  expect_read(REG_STATUS, 32'h10, "STATUS after a core reset");
+  core_rst_n = 1'b0;
+  repeat (8) @(posedge fab_clk);
+  settings_core_reset = 1'b1;
+  settings_try(-1, -1, 0, CMD_ABORT, "abort in a core reset");
+  settings_try(-1, -1, 0, 32'h0, "no command bit in a core reset");
+  settings_try(5, -1, 0, CMD_CAPTURE, "capture in a core reset straight after SECTOR_WORDS 5");
+  settings_try(-1, 16, 0, CMD_CAMPAIGN, "campaign in a core reset at 5 words");
+  core_rst_n = 1'b1;
+  core_fresh = 1'b1;
+  wait_core_ready();
+  settings_core_reset = 1'b0;
+  expect_read(REG_STATUS, 32'h0, "STATUS after a core reset");
+
+  // a fabric reset clears STATUS[4] and brings back the reset settings, which are supported
+  settings_try(4, -1, 0, CMD_CAPTURE, "capture at 4 words");
+  pulse_fab_reset(1 + random_below(8), 1'b0, REG_STATUS, '0, value, error);
+  if (error || value !== 32'h0)
+    fail($sformatf("STATUS read in the first cycle after a fabric reset: error %0d, 0x%08h", error, value));
+  settings_try(-1, -1, 0, CMD_CAPTURE, "capture at the reset settings");
+  settings_try(-1, -1, 0, CMD_CAMPAIGN, "campaign at the reset settings");
+
+  // the same with the refusal just before the reset, and a capture in the first cycle after it
+  settings_try(4, -1, 0, CMD_CAPTURE, "capture at 4 words");
+  smp_taken = 0;
+  smp_mode = SMP_OFF;
+  capture_open = 1'b1;
+  pulse_fab_reset(1 + random_below(8), 1'b1, REG_COMMAND, CMD_CAPTURE, value, error);
+  if (error)
+    fail("capture in the first cycle after a fabric reset, refused settings before it, got ERROR");
+  expect_read(REG_STATUS, 32'h5, "capture after a fabric reset");
+  settings_abort(1, "capture after a fabric reset");
+  write_ok(REG_IRQ_STATUS, 32'h2);
+
+  // the same with the reset during the check
+  write_ok(REG_SECTOR_WORDS, 32'd4);
+  capture_open = 1'b1;
+  pulse_fab_reset(1 + random_below(8), 1'b1, REG_COMMAND, CMD_CAPTURE, value, error);
+  if (error)
+    fail("capture in the first cycle after a fabric reset during the settings check got ERROR");
+  expect_read(REG_STATUS, 32'h5, "capture after a fabric reset during the settings check");
+  settings_abort(1, "capture after a fabric reset during the settings check");
+  write_ok(REG_IRQ_STATUS, 32'h2);
+  check_defaults("after the settings cases");
+endtask
+
+// random settings, each tried at a random distance from its write
+task automatic settings_sweep(int count);
+  int words;
+  int symbols;
+  int total;
+  int divisors;
+  int pick;
+  logic [31:0] command;
+  for (int i = 0; i < count; i++) begin
+    if (random_below(4) == 0)
+      words = random_below(4096);
+    else
+      words = 5 * (1 + random_below(512));
+    total = 16 * words / 10;
+    divisors = 0;
+    for (int d = 16; d <= total; d++)
+      if (total % d == 0)
+        divisors++;
+    case (random_below(4))
+      0: symbols = random_below(8192);
+      1: symbols = total + random_below(3) - (total > 0 ? 1 : 0);
+      default: begin
+        symbols = random_below(16);
+        if (divisors > 0) begin
+          pick = random_below(divisors);
+          for (int d = 16; d <= total; d++)
+            if (total % d == 0) begin
+              if (pick == 0)
+                symbols = d;
+              pick--;
+            end
+        end
+      end
+    endcase
+    command = random_below(4) == 0 ? CMD_CAPTURE : CMD_CAMPAIGN;
+    settings_try(words, symbols, random_below(18), command, $sformatf("sweep %0d", i));
+  end
+endtask
+
+task automatic test_settings();
+  bit accepted;
+  watchdog_ns = 300000.0;
+
+  // the smallest codeword of a 150-word sector, the campaign straight after its CODEWORD write
+  load_case("settings/codeword_16");
+  configure();
+  rx_mode = RX_RANDOM;
+  rx_ready_percent = 50;
+  rx_turnaround_stalls = 1'b1;
+  run_capture(20);
+  settings_command(-1, cw_symbols, 0, CMD_CAMPAIGN, 0, 1'b1, "campaign straight after CODEWORD 16", accepted);
+  if (accepted) begin
+    busy_clear_seen = 1'b0;
+    wait_not_busy(2, campaign_limit(), fab_cycle);
+    finish_campaign(1'b1);
+    check_pass_length(1'b1, 1'b1);
+  end
+
+  // the largest, one codeword a pass
+  load_case("settings/codeword_240");
+  configure();
+  rx_mode = RX_WAIT;
+  run_capture(0);
+  settings_command(sector_words, cw_symbols, 3, CMD_CAMPAIGN, 0, 1'b1, "campaign 3 cycles after CODEWORD 240",
+                   accepted);
+  if (accepted) begin
+    busy_clear_seen = 1'b0;
+    wait_not_busy(2, campaign_limit(), fab_cycle);
+    finish_campaign(1'b1);
+    check_pass_length(1'b1, 1'b1);
+  end
+
+  rx_mode = RX_READY;
+  settings_sweep(40);
+endtask
--- a/tb/bench_tests.svh
+++ b/tb/bench_tests.svh
@@ -56,6 +56,7 @@
   @(posedge fab_clk);
   #(0.001 * real'(100 + random_below(2200)));
   fab_rst_n = 1'b0;
+  settings_reset();
   ahb_drive_idle();
   repeat (low_cycles) @(posedge fab_clk);
   #(0.001 * real'(100 + random_below(2200)));
@@ -666,6 +667,9 @@
   if (value[1:0] != 2'b01)
     fail($sformatf("CORE_STATUS 0x%08h after an abort while idle", value));
 
+  // settings check, STATUS[4] and the wait states of a COMMAND write
+  registers_settings();
+
   // busy in a capture that has no samples yet
   configure();
   smp_taken = 0;
--- a/tb/vber_tb.sv
+++ b/tb/vber_tb.sv
@@ -223,6 +223,7 @@
   `include "stream_agents.svh"
   `include "bench_checks.svh"
   `include "bench_tests.svh"
+  `include "bench_settings.svh"
 
   // watchdog
   initial begin
@@ -256,6 +257,7 @@
   localparam int TEST_SHORT_CODEWORD = 8;
   localparam int TEST_FAB_RESET_READ = 9;
   localparam int TEST_HIST_PRELOAD = 10;
+  localparam int TEST_SETTINGS = 11;
 
   int test_id = 0;
   bit test_finished = 1'b0;
@@ -293,6 +295,8 @@
       test_id = TEST_FAB_RESET_READ;
     else if (test_name == "hist_preload")
       test_id = TEST_HIST_PRELOAD;
+    else if (test_name == "settings")
+      test_id = TEST_SETTINGS;
     else
       fail($sformatf("unknown test %s", test_name));
     if (test_id != 0)
@@ -368,4 +372,10 @@
     test_finished = 1'b1;
   end
 
+  initial begin
+    wait (test_id == TEST_SETTINGS);
+    test_settings();
+    test_finished = 1'b1;
+  end
+
 endmodule
