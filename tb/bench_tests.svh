// status samples taken in every fabric cycle around a reset
localparam int MAX_POLLS = 4096;
logic [31:0] poll_value [MAX_POLLS];
longint poll_edge [MAX_POLLS];
int poll_count = 0;
bit reset_pulse_done = 1'b0;
bit check_reset_waits = 1'b0;

task automatic poll_status_chunk(int reads);
  op_clear();
  for (int i = 0; i < reads; i++)
    op_add(1'b0, REG_STATUS, '0);
  ahb_pipelined = 1'b1;
  ahb_run();
  ahb_pipelined = 1'b0;
  for (int i = 0; i < op_count; i++) begin
    if (op_error[i])
      fail("STATUS read got ERROR");
    // a read that shares its data phase with an injected address phase is left out
    if (inject_done && op_done[i] == inject_accept)
      continue;
    if (poll_count < MAX_POLLS) begin
      poll_value[poll_count] = op_rdata[i];
      poll_edge[poll_count] = op_done[i];
      poll_count++;
    end
  end
endtask

// reset assertion and release fall between clock edges
task automatic pulse_core_reset(int low_cycles, output longint fall_edge, output longint rise_edge);
  reset_pulse_done = 1'b0;
  #(0.001 * real'(30 + random_below(680)));
  core_rst_n = 1'b0;
  fall_edge = fab_edges_now();
  fork
    begin
      repeat (RESET_GRACE_EDGES - 1) @(posedge core_clk);
      @(negedge core_clk);
      campaign_open = 1'b0;
      capture_open = 1'b0;
    end
  join_none
  repeat (low_cycles) @(posedge core_clk);
  #(0.001 * real'(30 + random_below(680)));
  core_rst_n = 1'b1;
  rise_edge = fab_edges_now();
  core_fresh = 1'b1;
  reset_pulse_done = 1'b1;
endtask

// fabric reset, then one transfer in the first cycle after fab_rst_n rises
task automatic pulse_fab_reset(int low_cycles, bit write, logic [15:0] addr, logic [31:0] data,
                               output logic [31:0] read_data, output bit error);
  longint rise_edge;
  @(posedge fab_clk);
  #(0.001 * real'(100 + random_below(2200)));
  fab_rst_n = 1'b0;
  ahb_drive_idle();
  repeat (low_cycles) @(posedge fab_clk);
  #(0.001 * real'(100 + random_below(2200)));
  fab_rst_n = 1'b1;
  rise_edge = fab_edges_now();
  @(posedge fab_clk);
  op_clear();
  op_add(write, addr, data);
  ahb_run(1'b1);
  if (op_accept[0] != rise_edge + 2)
    fail($sformatf("bench: transfer sampled at edge %0d, reset rose after edge %0d", op_accept[0], rise_edge));
  read_data = op_rdata[0];
  error = op_error[0];
  note($sformatf("transfer after fabric reset took %0d wait states", op_done[0] - op_accept[0] - 1));
  if (check_reset_waits && op_done[0] - op_accept[0] - 1 > 21)
    fail($sformatf("transfer after a fabric reset took %0d wait states, more than 21", op_done[0] - op_accept[0] - 1));
endtask

task automatic wait_core_idle(string what, bit expect_aborted);
  logic [31:0] value;
  for (int i = 0; i < 500; i++) begin
    read_ok(REG_CORE_STATUS, value);
    if (value[0]) begin
      if (value[1] != expect_aborted)
        fail($sformatf("%s: CORE_STATUS 0x%08h, expected aborted %0d", what, value, expect_aborted));
      return;
    end
  end
  fail($sformatf("%s: core never became idle", what));
endtask

task automatic wait_refused(int cycles);
  int held;
  held = 0;
  for (int i = 0; i < 20000 && held < cycles; i++) begin
    @(posedge core_clk);
    if (res_valid === 1'b1 && !res_ready)
      held++;
    else
      held = 0;
  end
  if (held < cycles)
    fail("no result beat was refused long enough");
endtask

task automatic expect_irq(bit level, string what);
  repeat (3) @(posedge fab_clk);
  if (irq !== level)
    fail($sformatf("%s: irq %b, expected %b", what, irq, level));
endtask

task automatic check_max_passes_reached();
  int passes [NUM_LANES][16];
  int last [NUM_LANES][16];
  int limit;
  bit reached;
  foreach (passes[l, s]) begin
    passes[l][s] = 0;
    last[l][s] = -1;
  end
  for (int i = 1; i <= expect_count; i++) begin
    int lane;
    int step;
    lane = int'(beats_file[i][63:60]);
    step = int'(beats_file[i][59:56]);
    if (lane < NUM_LANES && int'(beats_file[i][55:44]) != last[lane][step]) begin
      last[lane][step] = int'(beats_file[i][55:44]);
      passes[lane][step]++;
    end
  end
  limit = case_max_passes == 0 ? 1 : int'(case_max_passes);
  reached = 1'b0;
  foreach (passes[l, s])
    if (passes[l][s] == limit)
      reached = 1'b1;
  if (!reached)
    fail($sformatf("case %s never reaches MAX_PASSES %0d", case_name, limit));
endtask

// tests

task automatic test_workload();
  watchdog_ns = 250000.0;
  load_case("workload");
  configure();
  rx_mode = RX_READY;
  run_capture(0);
  run_campaign(1'b1);
  check_pass_length(1'b1, 1'b1);
  $display("FIGURE pass_cycles %0d", last_pass_cycles);
  $display("FIGURE turnaround_cycles %0d", last_turnaround);
  if (last_pass_count < 2)
    fail($sformatf("workload ran %0d passes", last_pass_count));
  if (last_pass_cycles > 41032)
    fail($sformatf("PASS_CYCLES %0d exceeds 41032", last_pass_cycles));
  if (last_turnaround > 72)
    fail($sformatf("TURNAROUND_CYCLES %0d exceeds 72", last_turnaround));
  if (stall_seen != 0)
    fail("workload saw a refused beat");
endtask

task automatic test_backpressure();
  longint pass_cycles;
  longint turnaround;
  longint pass_count;
  watchdog_ns = 150000.0;
  load_case("backpressure");
  check_max_passes_reached();
  configure();

  // capture is never held, whatever the receiver does
  rx_mode = RX_RANDOM;
  rx_ready_percent = 30;
  run_capture(30);

  rx_mode = RX_READY;
  run_campaign(1'b0);
  check_pass_length(1'b1, 1'b1);
  pass_cycles = last_pass_cycles;
  turnaround = last_turnaround;
  pass_count = last_pass_count;

  rx_mode = RX_RANDOM;
  rx_ready_percent = 25 + random_below(50);
  rx_turnaround_stalls = 1'b1;
  rx_turnaround_held = 0;
  note($sformatf("receiver ready %0d%% of cycles", rx_ready_percent));
  run_campaign(1'b1);
  check_pass_length(1'b1, 1'b1);
  if (stall_seen == 0)
    fail("no beat was refused");
  if (rx_turnaround_held == 0)
    fail("bench: no stall in a pass turnaround");
  note($sformatf("%0d refused cycles, %0d turnaround holds", stall_seen, rx_turnaround_held));
  if (last_pass_cycles != pass_cycles || last_turnaround != turnaround || last_pass_count != pass_count)
    fail($sformatf("status under backpressure (%0d, %0d, %0d passes) differs from unstalled (%0d, %0d, %0d)",
                   last_pass_cycles, last_turnaround, last_pass_count, pass_cycles, turnaround, pass_count));
  rx_turnaround_stalls = 1'b0;
endtask

task automatic test_waitvalid();
  watchdog_ns = 150000.0;
  load_case("waitvalid");
  configure();
  rx_mode = RX_LOW;
  run_capture(10);
  rx_mode = RX_WAIT;
  run_campaign(1'b1);
  check_pass_length(1'b1, 1'b1);
  if (stall_seen < expect_count)
    fail($sformatf("a receiver that waits for valid refused only %0d cycles for %0d beats", stall_seen,
                   expect_count));
  rx_mode = RX_LOW;
  repeat (200) @(posedge core_clk);
endtask

task automatic test_core_reset();
  longint fall_edge;
  longint rise_edge;
  logic [31:0] value;
  bit seen_in_reset;
  watchdog_ns = 200000.0;
  load_case("reset");
  configure();
  rx_mode = RX_RANDOM;
  rx_ready_percent = 70;
  run_capture(20);

  // core reset in mid-campaign, a core register read in the first cycle after it
  start_campaign();
  write_ok(REG_COMMAND, CMD_CAMPAIGN);
  wait_beats(expect_count / 3, campaign_limit() * 4);
  poll_count = 0;
  inject_done = 1'b0;
  // join_none and a flag in place of fork-join, which the simulator's split build mishandles
  branch_done = 1'b0;
  fork
    begin
      repeat (random_below(60)) @(posedge core_clk);
      pulse_core_reset(24 + random_below(40), fall_edge, rise_edge);
      inject_write = 1'b0;
      inject_addr = REG_CORE_STATUS;
      inject_req = 1'b1;
      branch_done = 1'b1;
    end
  join_none
  for (int i = 0; i < 200; i++) begin
    poll_status_chunk(8);
    if (inject_done && poll_count > 0 && !poll_value[poll_count-1][1])
      break;
  end
  wait (branch_done);
  note($sformatf("core reset from fabric edge %0d to %0d, %0d of %0d beats sent", fall_edge, rise_edge,
                 rx_count, expect_count));
  if (!inject_done)
    fail("read after the core reset never completed");
  else if (!inject_error)
    fail($sformatf("CORE_STATUS read in the first cycle after core reset got OKAY (0x%08h)", inject_rdata));
  if (inject_done && inject_accept > rise_edge + 2)
    fail("bench: the read after the core reset was not in its first cycle");
  for (int i = 0; i < poll_count; i++) begin
    if (poll_edge[i] >= fall_edge + 5 && poll_edge[i] <= rise_edge + 3 && !poll_value[i][1])
      fail($sformatf("STATUS 0x%08h at edge %0d, core reset from %0d to %0d", poll_value[i], poll_edge[i],
                     fall_edge, rise_edge));
    if (poll_edge[i] >= rise_edge + 10 && poll_value[i][1])
      fail($sformatf("STATUS[1] still set at edge %0d, core reset rose after edge %0d", poll_edge[i], rise_edge));
  end
  if (poll_count == 0 || poll_value[poll_count-1][1])
    fail("STATUS[1] did not clear after the core reset");
  else if (poll_value[poll_count-1][0])
    fail("busy did not clear after a core reset");
  read_ok(REG_CORE_STATUS, value);
  if (!value[0])
    fail($sformatf("CORE_STATUS 0x%08h after the core reset", value));
  check_counters_clear("after a core reset in a campaign");
  expect_read(REG_IRQ_STATUS, 32'h0, "no interrupt for a core reset");
  check_configuration("registers after a core reset");
  repeat (400) @(posedge core_clk);
  expect_read(REG_STATUS, 32'h0, "STATUS after a core reset");

  // core reset of two cycles while a beat is refused
  rx_mode = RX_LOW;
  start_campaign();
  write_ok(REG_COMMAND, CMD_CAMPAIGN);
  wait_refused(20);
  poll_count = 0;
  branch_done = 1'b0;
  fork
    begin
      pulse_core_reset(2, fall_edge, rise_edge);
      branch_done = 1'b1;
    end
  join_none
  for (int i = 0; i < 200; i++) begin
    poll_status_chunk(8);
    if (reset_pulse_done && poll_count > 0 && fab_edges_now() > rise_edge + 12 &&
        !poll_value[poll_count-1][1])
      break;
  end
  wait (branch_done);
  repeat (RESET_GRACE_EDGES) @(posedge core_clk);
  if (res_valid !== 1'b0)
    fail("res_valid still high after a short core reset");
  seen_in_reset = 1'b0;
  for (int i = 0; i < poll_count; i++)
    if (poll_value[i][1])
      seen_in_reset = 1'b1;
  if (!seen_in_reset)
    fail("STATUS[1] never showed a core reset of two cycles");
  if (poll_count == 0 || poll_value[poll_count-1] !== 32'h0)
    fail("STATUS not clear after a short core reset in a stall");
  check_counters_clear("after a short core reset in a stall");
  expect_read(REG_IRQ_STATUS, 32'h0, "no interrupt for a core reset");
  repeat (200) @(posedge core_clk);

  // with res_ready still low, a new capture and campaign
  run_capture(0);
  rx_mode = RX_RANDOM;
  rx_ready_percent = 50;
  run_campaign(1'b1);
  check_pass_length(1'b1, 1'b1);
endtask

task automatic test_fab_reset();
  logic [31:0] value;
  bit error;
  int taken;
  watchdog_ns = 200000.0;
  load_case("reset");
  configure();
  rx_mode = RX_RANDOM;
  rx_ready_percent = 60;
  run_capture(0);
  write_ok(REG_IRQ_ENABLE, 32'h3);

  // fabric reset in mid-campaign, a write in the first cycle after it
  start_campaign();
  write_ok(REG_COMMAND, CMD_CAMPAIGN);
  wait_beats(expect_count / 3, campaign_limit() * 4);
  pulse_fab_reset(2 + random_below(8), 1'b1, REG_IRQ_ENABLE, 32'h3, value, error);
  if (error)
    fail("write in the first cycle after the fabric reset got ERROR");
  expect_read(REG_IRQ_ENABLE, 32'h3, "write in the first cycle after the fabric reset");
  check_defaults("after a fabric reset in a campaign", REG_IRQ_ENABLE);
  wait_core_idle("campaign after a fabric reset", 1'b1);
  @(negedge core_clk);
  campaign_open = 1'b0;
  check_abort_counts("campaign aborted by a fabric reset");
  note($sformatf("%0d of %0d beats before the abort", rx_count, expect_count));
  if (rx_count >= expect_count)
    fail("bench: the campaign ended before the fabric reset");
  repeat (400) @(posedge core_clk);
  expect_read(REG_IRQ_STATUS, 32'h0, "no interrupt for a fabric reset");
  expect_irq(1'b0, "after a fabric reset");
  expect_read(REG_STATUS, 32'h0, "STATUS after a fabric reset");
  read_ok(REG_CORE_STATUS, value);
  if (value[1:0] != 2'b11)
    fail($sformatf("CORE_STATUS 0x%08h after an abort by fabric reset", value));

  // fabric reset in mid-capture, a read in the first cycle after it
  configure();
  write_ok(REG_IRQ_ENABLE, 32'h3);
  smp_taken = 0;
  smp_total = 2 * sector_words;
  smp_gap_percent = 30;
  smp_mode = SMP_SECTOR;
  capture_open = 1'b1;
  write_ok(REG_COMMAND, CMD_CAPTURE);
  for (int i = 0; i < 20000 && smp_taken < smp_total / 3; i++)
    @(posedge core_clk);
  pulse_fab_reset(2 + random_below(8), 1'b0, REG_ID, '0, value, error);
  if (error || value !== reset_value(REG_ID))
    fail($sformatf("ID read in the first cycle after the fabric reset: error %0d data 0x%08h", error, value));
  wait_core_idle("capture after a fabric reset", 1'b1);
  @(negedge core_clk);
  capture_open = 1'b0;
  smp_mode = SMP_OFF;
  taken = smp_taken;
  if (taken >= smp_total)
    fail("bench: the capture ended before the fabric reset");
  check_defaults("after a fabric reset in a capture");
  repeat (400) @(posedge core_clk);
  expect_read(REG_IRQ_STATUS, 32'h0, "no interrupt for a fabric reset");
  if (smp_taken != taken)
    fail("sample beats taken after the capture was aborted");

  // fabric reset in mid-campaign, a capture command in the first cycle after it
  configure();
  run_capture(0);
  start_campaign();
  write_ok(REG_COMMAND, CMD_CAMPAIGN);
  wait_beats(expect_count / 4, campaign_limit() * 4);
  smp_taken = 0;
  smp_total = 2 * 2560;
  smp_gap_percent = 0;
  smp_mode = SMP_SECTOR;
  capture_open = 1'b1;
  pulse_fab_reset(1 + random_below(10), 1'b1, REG_COMMAND, CMD_CAPTURE, value, error);
  if (error)
    fail("capture command in the first cycle after a fabric reset got ERROR");
  read_ok(REG_STATUS, value);
  if (value[3:0] != 4'b0101)
    fail($sformatf("STATUS 0x%08h after a capture command behind an aborted campaign", value));
  busy_clear_seen = 1'b0;
  wait_not_busy(1, 20000, fab_cycle);
  @(negedge core_clk);
  capture_open = 1'b0;
  campaign_open = 1'b0;
  smp_mode = SMP_OFF;
  if (smp_taken != smp_total)
    fail($sformatf("capture at the default SECTOR_WORDS took %0d of %0d beats", smp_taken, smp_total));
  if (rx_count >= expect_count)
    fail("bench: the campaign ended before the fabric reset");
  check_abort_counts("campaign aborted by a fabric reset, capture after it");
  expect_read(REG_IRQ_STATUS, 32'h2, "capture after a fabric reset");
  write_ok(REG_IRQ_STATUS, 32'h2);
  read_ok(REG_CORE_STATUS, value);
  if (value[1:0] != 2'b01)
    fail($sformatf("CORE_STATUS 0x%08h after a capture behind an aborted campaign", value));

  // a new capture and campaign
  configure();
  run_capture(10);
  run_campaign(1'b1);
  check_pass_length(1'b1, 1'b1);

  // histogram and core register reads in the first cycle after a fabric reset
  hist_reads_after_fab_reset();
endtask

task automatic hist_reads_after_fab_reset();
  int picked [6];
  int found;
  int entry;
  logic [31:0] value;
  bit error;
  found = 0;
  for (int i = 0; i < NUM_LANES * 256 && found < 4; i++)
    if (hist_file[i][3]) begin
      picked[found] = i;
      found++;
    end
  if (found == 0)
    fail($sformatf("case %s has no histogram entry with bit 3 set", case_name));
  for (int i = 0; i < NUM_LANES * 256 && found < 6; i++)
    if (hist_file[i] > 32'd15) begin
      picked[found] = i;
      found++;
    end
  for (int i = 0; i < found; i++) begin
    entry = picked[i];
    pulse_fab_reset(1 + random_below(10), 1'b0, HIST_BASE + 16'(entry / 256 * 16'h400) + 16'(entry % 256 * 4), '0,
                    value, error);
    if (error || value !== hist_file[entry])
      fail($sformatf("lane %0d step %0d bin %0d read in the first cycle after a fabric reset: error %0d, %0d, model %0d",
                     entry / 256, entry % 256 / 16, entry % 16, error, value, hist_file[entry]));
  end
  pulse_fab_reset(1 + random_below(10), 1'b0, REG_BEAT_COUNT, '0, value, error);
  if (error || value != 32'(expect_count))
    fail($sformatf("BEAT_COUNT read in the first cycle after a fabric reset: error %0d, %0d, expected %0d", error,
                   value, expect_count));
endtask

task automatic test_config_abort();
  logic [15:0] offsets [27];
  int count;
  int beats_before;
  logic [31:0] value;
  logic [31:0] fit [4];
  watchdog_ns = 200000.0;
  load_case("config");
  configure();
  rx_mode = RX_RANDOM;
  rx_ready_percent = 60;
  run_capture(0);

  // configuration writes while a campaign runs
  start_campaign();
  write_ok(REG_COMMAND, CMD_CAMPAIGN);
  wait_beats(1, campaign_limit() * 4);
  count = config_offsets(offsets);
  for (int i = 0; i < count; i++)
    expect_write_error(offsets[i], ~config_value(offsets[i], reset_value(offsets[i])), "configuration write while busy");
  expect_write_error(16'h034, 32'h1, "unlisted address while busy");
  expect_write_error(REG_COMMAND, CMD_CAPTURE, "capture while busy");
  expect_write_error(REG_COMMAND, CMD_CAMPAIGN, "campaign while busy");
  expect_write_error(REG_COMMAND, 32'h3, "capture and campaign while busy");
  expect_read_error(HIST_BASE + 16'h0104, "histogram read while busy");
  write_ok(REG_IRQ_ENABLE, 32'h2);
  expect_read(REG_IRQ_ENABLE, 32'h2, "IRQ_ENABLE written while busy");
  write_ok(REG_IRQ_ENABLE, 32'h0);
  read_ok(REG_STATUS, value);
  if (value[3:0] != 4'b1001)
    fail($sformatf("bench: campaign no longer running after the writes (STATUS 0x%08h)", value));
  check_configuration("configuration after writes while busy");
  busy_clear_seen = 1'b0;
  wait_not_busy(2, campaign_limit(), fab_cycle);
  finish_campaign(1'b1);
  check_pass_length(1'b1, 1'b1);
  foreach (fit[i])
    fit[i] = last_fit[i];

  // abort while a beat is refused, then release the receiver
  start_campaign();
  write_ok(REG_COMMAND, CMD_CAMPAIGN);
  wait_beats(expect_count / 3, campaign_limit() * 4);
  rx_mode = RX_LOW;
  wait_refused(10);
  beats_before = rx_count;
  write_ok(REG_COMMAND, CMD_ABORT);
  repeat (40) @(posedge fab_clk);
  read_ok(REG_STATUS, value);
  if (!value[0])
    fail("campaign ended while a beat was waiting");
  if (rx_count != beats_before)
    fail("bench: a beat transferred with res_ready low");
  rx_mode = RX_READY;
  busy_clear_seen = 1'b0;
  wait_not_busy(2, campaign_limit(), fab_cycle);
  @(negedge core_clk);
  campaign_open = 1'b0;
  if (rx_count - beats_before != 1) begin
    fail($sformatf("%0d beats after an abort in a stall, expected only the waiting one", rx_count - beats_before));
    for (int i = beats_before; i < rx_count && i < MAX_BEATS; i++)
      note($sformatf("beat %0d after the abort: %s", i, tally_text(rx_beat[i])));
  end
  read_ok(REG_CORE_STATUS, value);
  if (value[1:0] != 2'b11)
    fail($sformatf("CORE_STATUS 0x%08h after an abort in a stall", value));
  check_abort_counts("campaign aborted in a stall");
  read_ok(REG_IRQ_STATUS, value);
  if (!value[0])
    fail($sformatf("IRQ_STATUS 0x%08h after an aborted campaign", value));
  write_ok(REG_IRQ_STATUS, 32'h1);
  op_clear();
  op_add(1'b0, REG_FIT_SLOPE, '0);
  op_add(1'b0, REG_FIT_INTERCEPT, '0);
  op_add(1'b0, REG_FIT_PREDICTION, '0);
  op_add(1'b0, REG_FIT_STEPS, '0);
  ahb_run();
  for (int i = 0; i < 4; i++)
    if (op_rdata[i] !== fit[i])
      fail($sformatf("fit register 0x%04h changed by an aborted campaign: 0x%08h, was 0x%08h", op_addr[i],
                     op_rdata[i], fit[i]));

  // the next campaign starts clean
  rx_mode = RX_RANDOM;
  run_campaign(1'b0);

  // abort of a capture
  smp_taken = 0;
  smp_total = 2 * sector_words;
  smp_gap_percent = 50;
  smp_mode = SMP_SECTOR;
  capture_open = 1'b1;
  write_ok(REG_COMMAND, CMD_CAPTURE);
  for (int i = 0; i < 20000 && smp_taken < smp_total / 3; i++)
    @(posedge core_clk);
  write_ok(REG_COMMAND, CMD_ABORT);
  busy_clear_seen = 1'b0;
  wait_not_busy(1, 2000, fab_cycle);
  @(negedge core_clk);
  capture_open = 1'b0;
  smp_mode = SMP_OFF;
  if (smp_taken >= smp_total)
    fail("bench: the capture ended before its abort");
  read_ok(REG_CORE_STATUS, value);
  if (value[1:0] != 2'b11)
    fail($sformatf("CORE_STATUS 0x%08h after an aborted capture", value));
  expect_read(REG_IRQ_STATUS, 32'h2, "aborted capture");
  write_ok(REG_IRQ_STATUS, 32'h2);
  repeat (200) @(posedge core_clk);
endtask

task automatic test_registers();
  logic [15:0] offsets [27];
  logic [15:0] unlisted [18];
  logic [15:0] read_only [9];
  int count;
  logic [31:0] value;
  watchdog_ns = 150000.0;
  load_case("short");

  // reset values and fields
  check_defaults("after power-on reset");
  read_ok(REG_CORE_STATUS, value);
  if (value[1:0] != 2'b01)
    fail($sformatf("CORE_STATUS 0x%08h after reset", value));
  expect_irq(1'b0, "after reset");
  count = config_offsets(offsets);
  offsets[count] = REG_IRQ_ENABLE;
  for (int i = 0; i <= count; i++) begin
    write_ok(offsets[i], 32'hFFFF_FFFF);
    expect_read(offsets[i], field_mask(offsets[i]), "all ones written");
    write_ok(offsets[i], 32'h0);
    expect_read(offsets[i], 32'h0, "zero written");
    write_ok(offsets[i], reset_value(offsets[i]));
  end
  check_defaults("after restoring the reset values");

  // back-to-back transfers, no wait states on fabric registers
  ahb_pipelined = 1'b1;
  op_clear();
  op_add(1'b0, REG_ID, '0);
  op_add(1'b0, REG_NOISE_SEED, '0);
  op_add(1'b0, REG_ID, '0);
  op_add(1'b0, REG_STEPS, '0);
  ahb_run();
  for (int i = 0; i < op_count; i++)
    if (op_error[i] || op_rdata[i] !== reset_value(op_addr[i]))
      fail($sformatf("back-to-back reads: 0x%04h error %0d data 0x%08h, expected 0x%08h", op_addr[i], op_error[i],
                     op_rdata[i], reset_value(op_addr[i])));
  op_clear();
  op_add(1'b0, REG_ID, '0);
  op_add(1'b1, REG_NOISE_SEED, 32'h0BAD_F00D);
  op_add(1'b0, REG_NOISE_SEED, '0);
  op_add(1'b1, REG_NOISE_SEED, reset_value(REG_NOISE_SEED));
  op_add(1'b0, REG_STATUS, '0);
  ahb_run();
  for (int i = 0; i < op_count; i++)
    if (op_error[i] || op_done[i] != op_accept[i] + 1)
      fail($sformatf("fabric register 0x%04h: error %0d, %0d wait states", op_addr[i], op_error[i],
                     op_done[i] - op_accept[i] - 1));
  ahb_pipelined = 1'b0;
  if (op_rdata[2] !== 32'h0BAD_F00D)
    fail("back-to-back write and read of NOISE_SEED");

  // sizes and alignment
  expect_read_error(REG_ID, "byte read", 3'd0);
  expect_read_error(REG_ID, "halfword read", 3'd1);
  expect_read_error(REG_ID, "doubleword read", 3'd3);
  expect_read_error(REG_CORE_STATUS, "byte read of a core register", 3'd0);
  expect_write_error(REG_NOISE_SEED, 32'h0, "halfword write", 3'd1);
  expect_write_error(REG_NOISE_SEED, 32'h0, "byte write", 3'd0);
  expect_read_error(16'h0001, "unaligned read");
  expect_read_error(16'h0016, "unaligned read");
  expect_read_error(16'h1002, "unaligned histogram read");
  expect_write_error(16'h002D, 32'h0, "unaligned write");
  expect_write_error(REG_COMMAND + 16'h2, CMD_CAPTURE, "unaligned command");
  expect_read(REG_NOISE_SEED, reset_value(REG_NOISE_SEED), "after refused writes");
  expect_read(REG_STATUS, 32'h0, "after an unaligned command");

  // unlisted addresses
  unlisted = '{16'h0034, 16'h0038, 16'h003C, 16'h00A8, 16'h00AC, 16'h00BC, 16'h00FC, 16'h0100,
               16'h0400, 16'h0800, 16'h0FFC, 16'h2000, 16'h23FC, 16'h3000, 16'h4000, 16'h8000, 16'hF000,
               16'hFFFC};
  foreach (unlisted[i])
    expect_read_error(unlisted[i], "unlisted address");
  expect_write_error(16'h0034, 32'h1, "unlisted address");
  expect_write_error(16'h2000, 32'h1, "histogram lane beyond NUM_LANES");
  expect_write_error(16'h0800, 32'h1, "unlisted address");

  // read-only registers
  read_only = '{REG_ID, REG_STATUS, REG_CORE_STATUS, REG_PASS_CYCLES, REG_PASS_COUNT, REG_FIT_STEPS,
                REG_LANE_STATE, HIST_BASE, HIST_BASE + 16'h0FFC};
  foreach (read_only[i])
    expect_write_error(read_only[i], 32'hFFFF_FFFF, "write to a read-only register");
  check_defaults("after refused writes");

  // commands while not busy
  expect_write_error(REG_COMMAND, 32'h3, "capture and campaign");
  expect_write_error(REG_COMMAND, 32'h7, "every command bit");
  expect_read(REG_STATUS, 32'h0, "after a refused command");
  write_ok(REG_COMMAND, CMD_ABORT);
  expect_read(REG_STATUS, 32'h0, "after an abort while idle");
  expect_read(REG_IRQ_STATUS, 32'h0, "after an abort while idle");
  read_ok(REG_CORE_STATUS, value);
  if (value[1:0] != 2'b01)
    fail($sformatf("CORE_STATUS 0x%08h after an abort while idle", value));

  // busy in a capture that has no samples yet
  configure();
  smp_taken = 0;
  smp_total = 2 * sector_words;
  smp_gap_percent = 0;
  smp_mode = SMP_OFF;
  capture_open = 1'b1;
  busy_clear_seen = 1'b0;
  op_clear();
  op_add(1'b1, REG_COMMAND, CMD_CAPTURE);
  op_add(1'b0, REG_STATUS, '0);
  op_add(1'b0, HIST_BASE, '0);
  op_add(1'b0, REG_STATUS, '0);
  ahb_pipelined = 1'b1;
  ahb_run();
  ahb_pipelined = 1'b0;
  if (op_error[0] || op_rdata[1] !== 32'h5 || !op_error[2] || op_rdata[3] !== 32'h5)
    fail($sformatf("capture start: command error %0d, STATUS 0x%08h, histogram error %0d, STATUS 0x%08h",
                   op_error[0], op_rdata[1], op_error[2], op_rdata[3]));
  for (int i = 0; i < count; i++)
    expect_write_error(offsets[i], ~config_value(offsets[i], reset_value(offsets[i])),
                       "configuration write in a capture");
  expect_write_error(REG_COMMAND, CMD_CAPTURE, "capture in a capture");
  expect_write_error(REG_COMMAND, CMD_CAMPAIGN, "campaign in a capture");
  expect_write_error(REG_COMMAND, 32'h3, "both commands in a capture");
  expect_read_error(HIST_BASE + 16'h0C00, "histogram read in a capture");
  read_ok(REG_CORE_STATUS, value);
  if (value[0])
    fail($sformatf("CORE_STATUS 0x%08h shows idle in a capture", value));
  expect_read(REG_STATUS, 32'h5, "in a capture");
  write_ok(REG_IRQ_ENABLE, 32'h3);
  check_configuration("configuration after writes in a capture");
  smp_mode = SMP_SECTOR;
  wait_not_busy(1, 2000, fab_cycle);
  @(negedge core_clk);
  capture_open = 1'b0;
  smp_mode = SMP_OFF;
  if (smp_taken != smp_total)
    fail($sformatf("capture took %0d of %0d beats", smp_taken, smp_total));

  // interrupt
  expect_read(REG_IRQ_STATUS, 32'h2, "capture done");
  expect_irq(1'b1, "capture done enabled");
  write_ok(REG_IRQ_ENABLE, 32'h1);
  expect_irq(1'b0, "capture done masked");
  write_ok(REG_IRQ_ENABLE, 32'h2);
  expect_irq(1'b1, "capture done enabled again");
  write_ok(REG_IRQ_STATUS, 32'h1);
  expect_read(REG_IRQ_STATUS, 32'h2, "write of the other bit");
  write_ok(REG_IRQ_STATUS, 32'hFFFF_FFFD);
  expect_read(REG_IRQ_STATUS, 32'h2, "write of zero to the set bit");
  write_ok(REG_IRQ_STATUS, 32'h2);
  expect_read(REG_IRQ_STATUS, 32'h0, "write of one to the set bit");
  expect_irq(1'b0, "capture done cleared");
  write_ok(REG_IRQ_ENABLE, 32'h1);

  // histogram reads right after a campaign start
  start_campaign();
  rx_mode = RX_RANDOM;
  busy_clear_seen = 1'b0;
  op_clear();
  op_add(1'b1, REG_COMMAND, CMD_CAMPAIGN);
  op_add(1'b0, HIST_BASE, '0);
  ahb_pipelined = 1'b1;
  ahb_run(1'b0);
  ahb_pipelined = 1'b0;
  if (op_error[0])
    fail("campaign command got ERROR");
  if (!op_error[1])
    fail("histogram read in the cycle after a campaign start got OKAY");
  op_clear();
  for (int i = 0; i < 6; i++)
    op_add(1'b0, HIST_BASE + 16'(i * 4 + 4), '0);
  for (int i = 0; i < 8; i++)
    op_add(1'b0, REG_STATUS, '0);
  ahb_run();
  for (int i = 0; i < 6; i++)
    if (!op_error[i])
      fail($sformatf("histogram read shortly after a campaign start got OKAY"));
  scan_status_polls(6, 2);
  wait_not_busy(2, campaign_limit(), fab_cycle);
  expect_irq(1'b1, "campaign done enabled");
  finish_campaign(1'b1);
  expect_irq(1'b0, "campaign done cleared");
  check_pass_length(1'b0, 1'b0);

  // core reset while idle
  core_rst_n = 1'b0;
  repeat (8) @(posedge fab_clk);
  read_ok(REG_STATUS, value);
  if (!value[1])
    fail($sformatf("STATUS 0x%08h in core reset", value));
  expect_read_error(REG_CORE_STATUS, "core register in core reset");
  expect_read_error(REG_PASS_COUNT, "core register in core reset");
  expect_read_error(REG_LANE_STATE, "core register in core reset");
  expect_read_error(HIST_BASE + 16'h0010, "histogram in core reset");
  expect_write_error(REG_COMMAND, CMD_CAPTURE, "capture in core reset");
  expect_write_error(REG_COMMAND, CMD_CAMPAIGN, "campaign in core reset");
  expect_write_error(REG_COMMAND, CMD_ABORT, "abort in core reset");
  expect_read(REG_ID, reset_value(REG_ID), "ID in core reset");
  write_ok(REG_NOISE_SEED, 32'h0F0F_1234);
  expect_read(REG_NOISE_SEED, 32'h0F0F_1234, "configuration written in core reset");
  write_ok(REG_NOISE_SEED, config_value(REG_NOISE_SEED, reset_value(REG_NOISE_SEED)));
  #(0.001 * real'(random_below(2000)));
  core_rst_n = 1'b1;
  core_fresh = 1'b1;
  wait_core_ready();
  read_ok(REG_CORE_STATUS, value);
  if (value[1:0] != 2'b01)
    fail($sformatf("CORE_STATUS 0x%08h after a core reset", value));
  expect_read(REG_STATUS, 32'h0, "after a core reset");
  expect_read(REG_IRQ_STATUS, 32'h0, "after a core reset");
  check_counters_clear("after a core reset while idle");

  // many passes at one step a lane, so that entries reach every bit up to bit 8
  load_case("counts");
  configure();
  rx_mode = RX_READY;
  run_capture(0);
  run_campaign(1'b1);
  check_pass_length(1'b1, 1'b1);
  check_hist_bits(9);
endtask

task automatic check_hist_bits(int bits);
  logic [31:0] seen;
  seen = '0;
  for (int i = 0; i < NUM_LANES * 256; i++)
    seen |= hist_file[i];
  for (int i = 0; i < bits; i++)
    if (!seen[i])
      fail($sformatf("case %s: no histogram entry has bit %0d set", case_name, i));
endtask

task automatic test_short_codeword();
  watchdog_ns = 150000.0;
  load_case("short");
  configure();
  rx_mode = RX_RANDOM;
  rx_ready_percent = 50;
  rx_turnaround_stalls = 1'b1;
  run_capture(20);
  run_campaign(1'b1);
  check_pass_length(1'b1, 1'b1);

  // done lanes at the start, MAX_PASSES and STEP_STRIDE of zero
  load_case("edge");
  configure();
  rx_mode = RX_WAIT;
  run_capture(0);
  run_campaign(1'b1);
endtask

// reads in the first cycle after a fabric reset, held to the interface's bound on their waits
task automatic test_fab_reset_read();
  watchdog_ns = 100000.0;
  load_case("reset");
  configure();
  rx_mode = RX_READY;
  run_capture(0);
  run_campaign(1'b1);
  check_reset_waits = 1'b1;
  hist_reads_after_fab_reset();
endtask

// The histogram SRAM model stores the case's preload.hex where the clear writes zeros. The
// extrapolator splits each step's sum at bit 20, and only a sum of 2^33 or more sets bit 13 of
// the upper half, which no campaign of test length reaches.
task automatic test_hist_preload();
  string path;
  longint step_sum;
  bit reached;
  watchdog_ns = 100000.0;
  if (!$value$plusargs("hist_preload=%s", path) || path != {case_root, "/preload/preload.hex"})
    fail($sformatf("hist_preload needs +hist_preload=%s/preload/preload.hex", case_root));
  load_case("preload");
  reached = 1'b0;
  for (int step = 0; step < 16; step++) begin
    step_sum = 0;
    for (int lane = 0; lane < NUM_LANES; lane++)
      for (int bin = 0; bin < 16; bin++)
        step_sum += longint'(hist_file[256 * lane + 16 * step + bin]);
    if (step_sum >= 64'h2_0000_0000)
      reached = 1'b1;
  end
  if (!reached)
    fail($sformatf("case %s: no step sum reaches 2^33", case_name));
  configure();
  rx_mode = RX_RANDOM;
  rx_ready_percent = 50;
  run_capture(0);
  run_campaign(1'b1);
  check_pass_length(1'b1, 1'b1);
endtask
