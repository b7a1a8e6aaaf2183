// case files

task automatic load_case_body(string name);
  string base;
  string files [5];
  int handle;
  int pairs;
  base = {case_root, "/", name, "/"};
  files = '{"config.hex", "sector.hex", "expect_beats.hex", "expect_hist.hex", "expect_status.hex"};
  foreach (files[i]) begin
    handle = $fopen({base, files[i]}, "r");
    if (handle == 0) begin
      fail($sformatf("case file %s%s missing; run model/gen_cases.py %s/%s", base, files[i], case_root, name));
      finish_bench();
    end
    $fclose(handle);
  end
  case_name = name;
  foreach (config_file[i])
    config_file[i] = '0;
  foreach (beats_file[i])
    beats_file[i] = '0;
  foreach (status_file[i])
    status_file[i] = '0;
  $readmemh({base, "config.hex"}, config_file);
  $readmemh({base, "sector.hex"}, sector_file);
  $readmemh({base, "expect_beats.hex"}, beats_file);
  $readmemh({base, "expect_hist.hex"}, hist_file);
  $readmemh({base, "expect_status.hex"}, status_file);

  pairs = int'(config_file[0]);
  if (pairs < 1 || pairs > MAX_CONFIG)
    fail($sformatf("case %s: config.hex holds %0d pairs", name, pairs));
  sector_words = 2560;
  cw_symbols = 256;
  case_max_passes = 4;
  for (int i = 0; i < pairs && i < MAX_CONFIG; i++) begin
    if (config_file[1+2*i] == 32'(REG_SECTOR_WORDS))
      sector_words = int'(config_file[2+2*i][11:0]);
    if (config_file[1+2*i] == 32'(REG_CODEWORD))
      cw_symbols = int'(config_file[2+2*i][12:0]);
    if (config_file[1+2*i] == 32'(REG_POLICY))
      case_max_passes = {24'd0, config_file[2+2*i][23:16]};
  end
  expect_count = int'(beats_file[0]);
  if (sector_words < 5 || 2 * sector_words > MAX_SECTOR_BEATS || cw_symbols < 16)
    fail($sformatf("case %s: sector of %0d words, codeword of %0d symbols", name, sector_words, cw_symbols));
  codewords_per_pass = sector_words * 16 / 10 / (cw_symbols < 1 ? 1 : cw_symbols);
  if (expect_count > MAX_BEATS)
    fail($sformatf("case %s: %0d beats exceed the bench's %0d", name, expect_count, MAX_BEATS));
  if (status_file[0] > MAX_STATUS)
    fail($sformatf("case %s: %0d status pairs", name, status_file[0]));
  note($sformatf("case %s: %0d words, %0d symbols a codeword, %0d expected beats", name, sector_words,
                 cw_symbols, expect_count));
endtask

// register accesses

function automatic logic [31:0] config_value(logic [15:0] offset, logic [31:0] otherwise);
  for (int i = 0; i < int'(config_file[0]) && i < MAX_CONFIG; i++)
    if (config_file[1+2*i] == 32'(offset))
      return config_file[2+2*i];
  return otherwise;
endfunction

function automatic logic [31:0] reset_value(logic [15:0] offset);
  case (offset)
    REG_ID: return 32'h5642_0100 | NUM_LANES;
    REG_SECTOR_WORDS: return 32'd2560;
    REG_CODEWORD: return 32'd256;
    REG_POLICY: return 32'h0004_0010;
    REG_STEPS: return 32'h0800_1F40;
    REG_FIT: return 32'h0000_0040;
    REG_DETECTOR: return 32'd24;
    REG_NOISE_SEED: return 32'h1234_5678;
    REG_PRBS_SEED: return 32'h7FFF_FFFF;
    default: begin
      if (offset >= REG_NOISE_AMP && offset <= 16'h07C)
        return 32'((offset - REG_NOISE_AMP) / 4 * 16);
      return 32'h0;
    end
  endcase
endfunction

function automatic logic [31:0] field_mask(logic [15:0] offset);
  case (offset)
    REG_IRQ_ENABLE: return 32'h0000_0003;
    REG_SECTOR_WORDS: return 32'h0000_0FFF;
    REG_CODEWORD: return 32'h0000_1FFF;
    REG_POLICY: return 32'h00FF_FFFF;
    REG_STEPS: return 32'h3F0F_FFFF;
    REG_FIT: return 32'h000F_FFFF;
    REG_DETECTOR: return 32'h0000_003F;
    REG_NOISE_SEED: return 32'hFFFF_FFFF;
    REG_PRBS_SEED: return 32'h7FFF_FFFF;
    default: return 32'h0000_00FF;
  endcase
endfunction

// every configuration register, in address order
function automatic int config_offsets(output logic [15:0] offsets [27]);
  offsets[0] = REG_SECTOR_WORDS;
  offsets[1] = REG_CODEWORD;
  offsets[2] = REG_POLICY;
  offsets[3] = REG_STEPS;
  offsets[4] = REG_FIT;
  offsets[5] = REG_DETECTOR;
  offsets[6] = REG_NOISE_SEED;
  offsets[7] = REG_PRBS_SEED;
  for (int i = 0; i < 16; i++)
    offsets[8+i] = REG_NOISE_AMP + 16'(4 * i);
  return 24;
endfunction

task automatic configure_body();
  int pairs;
  pairs = int'(config_file[0]);
  op_clear();
  for (int i = 0; i < pairs && i < MAX_CONFIG; i++)
    op_add(1'b1, config_file[1+2*i][15:0], config_file[2+2*i]);
  ahb_run();
  for (int i = 0; i < op_count; i++)
    if (op_error[i])
      fail($sformatf("configuration write of 0x%04h got ERROR", op_addr[i]));
  check_configuration_body("configuration");
endtask

task automatic check_configuration_body(string what);
  int pairs;
  pairs = int'(config_file[0]);
  op_clear();
  for (int i = 0; i < pairs && i < MAX_CONFIG; i++)
    op_add(1'b0, config_file[1+2*i][15:0], '0);
  ahb_run();
  for (int i = 0; i < op_count; i++) begin
    if (op_error[i])
      fail($sformatf("%s: read of 0x%04h got ERROR", what, op_addr[i]));
    else if (op_rdata[i] !== config_file[2+2*i])
      fail($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h", what, op_addr[i], op_rdata[i],
                     config_file[2+2*i]));
  end
endtask

task automatic check_defaults_body(string what, logic [15:0] skip = 16'hFFFF);
  logic [15:0] offsets [27];
  int count;
  count = config_offsets(offsets);
  op_clear();
  op_add(1'b0, REG_ID, '0);
  op_add(1'b0, REG_STATUS, '0);
  op_add(1'b0, REG_IRQ_STATUS, '0);
  op_add(1'b0, REG_IRQ_ENABLE, '0);
  for (int i = 0; i < count; i++)
    op_add(1'b0, offsets[i], '0);
  ahb_run();
  for (int i = 0; i < op_count; i++) begin
    if (op_addr[i] == skip)
      continue;
    if (op_error[i])
      fail($sformatf("%s: read of 0x%04h got ERROR", what, op_addr[i]));
    else if (op_rdata[i] !== reset_value(op_addr[i]))
      fail($sformatf("%s: 0x%04h reads 0x%08h, reset value 0x%08h", what, op_addr[i], op_rdata[i],
                     reset_value(op_addr[i])));
  end
endtask

// waits for STATUS[1] to clear, the core being out of reset
task automatic wait_core_ready_body(int limit = 400);
  logic [31:0] value;
  for (int i = 0; i < limit; i++) begin
    read_ok(REG_STATUS, value);
    if (!value[1])
      return;
  end
  fail("STATUS[1] never cleared after a core reset");
endtask

// commands

bit busy_clear_seen = 1'b0;
int busy_clear_samples = 0;
int busy_clear_beats = 0;

task automatic scan_status_polls(int first, int kind);
  for (int i = first; i < op_count; i++) begin
    if (op_error[i]) begin
      fail($sformatf("STATUS read got ERROR at cycle %0d", op_done[i]));
    end else if (!op_rdata[i][0]) begin
      if (!busy_clear_seen) begin
        busy_clear_seen = 1'b1;
        busy_clear_samples = op_samples[i];
        busy_clear_beats = op_beats[i];
      end
      if (op_rdata[i][3:2] != 2'd0)
        fail($sformatf("STATUS 0x%08h shows a command outstanding while not busy", op_rdata[i]));
    end else begin
      if (busy_clear_seen)
        fail("STATUS busy set again after it cleared");
      if (op_rdata[i][3:2] != 2'(kind))
        fail($sformatf("STATUS 0x%08h while busy, expected command %0d outstanding", op_rdata[i], kind));
    end
  end
endtask

// writes a command, then reads STATUS in every following cycle
task automatic command_issue_body(logic [31:0] command, int kind, output bit accepted);
  busy_clear_seen = 1'b0;
  op_clear();
  op_add(1'b1, REG_COMMAND, command);
  for (int i = 0; i < 15; i++)
    op_add(1'b0, REG_STATUS, '0);
  ahb_pipelined = 1'b1;
  ahb_run();
  ahb_pipelined = 1'b0;
  accepted = !op_error[0];
  if (op_error[0]) begin
    fail($sformatf("COMMAND 0x%0h got ERROR", command));
    return;
  end
  if (!op_rdata[1][0])
    fail($sformatf("STATUS 0x%08h in the cycle after COMMAND 0x%0h does not show busy", op_rdata[1], command));
  if (op_accept[1] != op_done[0])
    fail("STATUS read did not follow the command write at once");
  scan_status_polls(1, kind);
endtask

// the same until busy clears
task automatic command_and_wait_body(logic [31:0] command, int kind, int limit_cycles);
  bit accepted;
  command_issue_body(command, kind, accepted);
  if (accepted)
    wait_not_busy_body(kind, limit_cycles, fab_cycle);
endtask

task automatic wait_not_busy_body(int kind, int limit_cycles, longint start);
  while (!busy_clear_seen) begin
    if (fab_cycle - start > limit_cycles) begin
      fail($sformatf("command %0d still busy after %0d fabric cycles (%0d of %0d beats, %0d of %0d samples)",
                     kind, limit_cycles, rx_count, expect_count, smp_taken, smp_total));
      return;
    end
    op_clear();
    for (int i = 0; i < 16; i++)
      op_add(1'b0, REG_STATUS, '0);
    ahb_run();
    scan_status_polls(0, kind);
  end
endtask

// capture

task automatic run_capture_body(int gap_percent, int limit_cycles = 0);
  logic [31:0] value;
  smp_taken = 0;
  smp_total = 2 * sector_words;
  smp_gap_percent = gap_percent;
  smp_mode = SMP_SECTOR;
  repeat (8) @(posedge core_clk);
  capture_open = 1'b1;
  if (limit_cycles == 0)
    limit_cycles = 200 + smp_total * (100 + gap_percent * 2) / 100;
  command_and_wait_body(CMD_CAPTURE, 1, limit_cycles);
  @(negedge core_clk);
  capture_open = 1'b0;
  smp_mode = SMP_OFF;
  if (busy_clear_seen && busy_clear_samples != smp_total)
    fail($sformatf("busy cleared after %0d of %0d sample beats", busy_clear_samples, smp_total));
  if (smp_taken != smp_total)
    fail($sformatf("capture took %0d sample beats, expected %0d", smp_taken, smp_total));
  read_ok(REG_IRQ_STATUS, value);
  if (!value[1])
    fail($sformatf("IRQ_STATUS 0x%08h after a capture", value));
  write_ok(REG_IRQ_STATUS, 32'h2);
  read_ok(REG_CORE_STATUS, value);
  if (value[1:0] != 2'b01)
    fail($sformatf("CORE_STATUS 0x%08h after a capture, expected idle and not aborted", value));
endtask

// campaign

longint last_pass_cycles = 0;
longint last_turnaround = 0;
longint last_pass_count = 0;
logic [31:0] last_fit [4];

function automatic int campaign_limit();
  int passes;
  passes = expect_count > 0 ? int'(beats_file[expect_count][55:44]) + 1 : 1;
  return 2000 + (passes + 1) * (sector_words * 16 + 300);
endfunction

task automatic start_campaign();
  core_fresh = 1'b0;
  rx_count = 0;
  stall_seen = 0;
  expect_on = 1'b1;
  campaign_open = 1'b1;
endtask

task automatic run_campaign_body(bit check_hist);
  bit fresh;
  bit accepted;
  fresh = core_fresh;
  start_campaign();
  command_issue_body(CMD_CAMPAIGN, 2, accepted);
  if (accepted && fresh)
    check_first_pass_body();
  if (accepted)
    wait_not_busy_body(2, campaign_limit(), fab_cycle);
  finish_campaign_body(check_hist);
endtask

// In the first campaign after a core reset no pass has ended yet while pass 0 runs, so
// TURNAROUND_CYCLES and PASS_CYCLES still read 0 after its first tally.
task automatic check_first_pass_body();
  logic [63:0] last;
  if (expect_count == 0 || codewords_per_pass < 2)
    return;
  for (int i = 0; i < campaign_limit() * 4 && rx_count == 0; i++)
    @(posedge core_clk);
  if (rx_count == 0) begin
    fail("first campaign after reset: no tally arrived");
    return;
  end
  op_clear();
  op_add(1'b0, REG_TURNAROUND_CYCLES, '0);
  op_add(1'b0, REG_PASS_CYCLES, '0);
  ahb_run();
  last = rx_beat[op_beats[1] - 1];
  if (last[55:44] != 0 || int'(last[43:32]) >= codewords_per_pass - 1) begin
    fail($sformatf("bench: pass 0 nearly over before its counters were read (%s)", tally_text(last)));
    return;
  end
  for (int i = 0; i < 2; i++)
    if (op_error[i] || op_rdata[i] !== 32'h0)
      fail($sformatf("first campaign after reset: 0x%04h reads 0x%08h (error %0d) in pass 0, expected 0",
                     op_addr[i], op_rdata[i], op_error[i]));
  note("pass 0 of the first campaign after reset: TURNAROUND_CYCLES and PASS_CYCLES read 0");
endtask

// a core reset leaves no campaign behind, so every campaign counter reads 0
task automatic check_counters_clear_body(string what);
  op_clear();
  op_add(1'b0, REG_PASS_CYCLES, '0);
  op_add(1'b0, REG_TURNAROUND_CYCLES, '0);
  op_add(1'b0, REG_PASS_COUNT, '0);
  op_add(1'b0, REG_STALL_CYCLES, '0);
  op_add(1'b0, REG_BEAT_COUNT, '0);
  ahb_run();
  for (int i = 0; i < op_count; i++)
    if (op_error[i] || op_rdata[i] !== 32'h0)
      fail($sformatf("%s: 0x%04h reads 0x%08h (error %0d), expected 0", what, op_addr[i], op_rdata[i],
                     op_error[i]));
endtask

// an aborted campaign still counts what it sent and what was refused
task automatic check_abort_counts_body(string what);
  op_clear();
  op_add(1'b0, REG_BEAT_COUNT, '0);
  op_add(1'b0, REG_STALL_CYCLES, '0);
  ahb_run();
  if (op_error[0] || op_rdata[0] != 32'(rx_count))
    fail($sformatf("%s: BEAT_COUNT %0d (error %0d), the bench took %0d beats", what, op_rdata[0], op_error[0],
                   rx_count));
  if (op_error[1] || op_rdata[1] != 32'(stall_seen))
    fail($sformatf("%s: STALL_CYCLES %0d (error %0d), the bench saw %0d refused beats", what, op_rdata[1],
                   op_error[1], stall_seen));
endtask

task automatic finish_campaign_body(bit check_hist);
  logic [31:0] value;
  @(negedge core_clk);
  campaign_open = 1'b0;
  if (busy_clear_seen && busy_clear_beats != expect_count)
    fail($sformatf("busy cleared after %0d of %0d result beats", busy_clear_beats, expect_count));
  if (rx_count != expect_count)
    fail($sformatf("campaign gave %0d result beats, expected %0d", rx_count, expect_count));
  read_ok(REG_IRQ_STATUS, value);
  if (!value[0])
    fail($sformatf("IRQ_STATUS 0x%08h after a campaign", value));
  write_ok(REG_IRQ_STATUS, 32'h1);
  check_status_body();
  if (check_hist)
    check_histograms_body();
endtask

task automatic check_status_body();
  int pairs;
  logic [31:0] pass_count;
  logic [31:0] pass_cycles;
  logic [31:0] turnaround;
  pairs = int'(status_file[0]);
  op_clear();
  for (int i = 0; i < pairs && i < MAX_STATUS; i++)
    op_add(1'b0, status_file[1+2*i][15:0], '0);
  ahb_run();
  for (int i = 0; i < op_count; i++) begin
    if (op_error[i])
      fail($sformatf("read of 0x%04h got ERROR", op_addr[i]));
    else if (op_rdata[i] !== status_file[2+2*i])
      fail($sformatf("case %s: core register 0x%04h reads 0x%08h, model 0x%08h", case_name, op_addr[i],
                     op_rdata[i], status_file[2+2*i]));
  end
  op_clear();
  op_add(1'b0, REG_PASS_COUNT, '0);
  op_add(1'b0, REG_PASS_CYCLES, '0);
  op_add(1'b0, REG_TURNAROUND_CYCLES, '0);
  op_add(1'b0, REG_BEAT_COUNT, '0);
  op_add(1'b0, REG_STALL_CYCLES, '0);
  op_add(1'b0, REG_FIT_SLOPE, '0);
  op_add(1'b0, REG_FIT_INTERCEPT, '0);
  op_add(1'b0, REG_FIT_PREDICTION, '0);
  op_add(1'b0, REG_FIT_STEPS, '0);
  ahb_run();
  for (int i = 0; i < op_count; i++)
    if (op_error[i])
      fail($sformatf("read of 0x%04h got ERROR", op_addr[i]));
  pass_count = op_rdata[0];
  pass_cycles = op_rdata[1];
  turnaround = op_rdata[2];
  for (int i = 0; i < 4; i++)
    last_fit[i] = op_rdata[5+i];
  if (op_rdata[3] != 32'(expect_count))
    fail($sformatf("BEAT_COUNT %0d, expected %0d", op_rdata[3], expect_count));
  if (op_rdata[4] != 32'(stall_seen))
    fail($sformatf("STALL_CYCLES %0d, the bench saw %0d refused beats", op_rdata[4], stall_seen));
  if (pass_count >= 2) begin
    if (pass_cycles != 32'(16 * sector_words) + turnaround - 3)
      fail($sformatf("PASS_CYCLES %0d is not N + TURNAROUND_CYCLES - 3 = %0d + %0d - 3", pass_cycles,
                     16 * sector_words, turnaround));
    if (turnaround > 72)
      fail($sformatf("TURNAROUND_CYCLES %0d exceeds 72", turnaround));
  end
  last_pass_count = pass_count;
  last_pass_cycles = pass_cycles;
  last_turnaround = turnaround;
endtask

task automatic check_histograms_body();
  int mismatches;
  int entry;
  mismatches = 0;
  for (int chunk = 0; chunk < NUM_LANES * 256 / 32; chunk++) begin
    op_clear();
    for (int i = 0; i < 32; i++) begin
      entry = chunk * 32 + i;
      op_add(1'b0, HIST_BASE + 16'(entry / 256 * 16'h400) + 16'(entry % 256 * 4), '0);
    end
    ahb_run();
    for (int i = 0; i < 32; i++) begin
      entry = chunk * 32 + i;
      if (op_error[i]) begin
        fail($sformatf("histogram read of 0x%04h got ERROR", op_addr[i]));
      end else if (op_rdata[i] !== hist_file[entry]) begin
        mismatches++;
        if (mismatches <= 8)
          fail($sformatf("case %s: lane %0d step %0d bin %0d counts %0d, model %0d", case_name, entry / 256,
                         entry % 256 / 16, entry % 16, op_rdata[i], hist_file[entry]));
      end
    end
  end
  if (mismatches > 0)
    fail($sformatf("case %s: %0d histogram entries differ from the model", case_name, mismatches));
endtask

// pass length from the tallies of one codeword in the last two passes
function automatic longint enabled_between(int later, int earlier);
  // cycles with stall_q high are not enabled, and each follows a refused cycle
  return (rx_cycle[later] - rx_cycle[earlier]) - (rx_refused[later] - rx_refused[earlier]);
endfunction

task automatic measure_pass(output longint cycles, output bit valid, input bit require_uniform);
  int last_pass;
  int lanes_last;
  int lanes_other;
  int usable;
  int first_index;
  int other_index;
  int lane;
  longint delta;
  valid = 1'b0;
  cycles = 0;
  last_pass = -1;
  for (int i = 0; i < rx_count && i < MAX_BEATS; i++)
    if (int'(rx_beat[i][55:44]) > last_pass)
      last_pass = int'(rx_beat[i][55:44]);
  if (last_pass < 1)
    return;

  // a tally leaves at the same offset in both passes only if the same lower lanes are active in both
  lanes_last = 0;
  lanes_other = 0;
  for (int i = 0; i < rx_count && i < MAX_BEATS; i++) begin
    if (int'(rx_beat[i][55:44]) == last_pass)
      lanes_last |= 1 << rx_beat[i][63:60];
    if (int'(rx_beat[i][55:44]) == last_pass - 1)
      lanes_other |= 1 << rx_beat[i][63:60];
  end
  usable = 0;
  for (int l = 0; l < NUM_LANES; l++)
    if (lanes_last[l] && lanes_other[l] && (lanes_last & ((1 << l) - 1)) == (lanes_other & ((1 << l) - 1)))
      usable |= 1 << l;
  if (usable == 0)
    return;

  first_index = -1;
  other_index = -1;
  for (int i = 0; i < rx_count && i < MAX_BEATS; i++) begin
    lane = int'(rx_beat[i][63:60]);
    if (rx_beat[i][43:32] != 0 || !usable[lane])
      continue;
    if (int'(rx_beat[i][55:44]) == last_pass && first_index < 0)
      first_index = i;
  end
  if (first_index < 0)
    return;
  for (int i = 0; i < first_index; i++)
    if (int'(rx_beat[i][55:44]) == last_pass - 1 && rx_beat[i][63:60] == rx_beat[first_index][63:60] &&
        rx_beat[i][43:32] == 0)
      other_index = i;
  if (other_index < 0)
    return;
  cycles = enabled_between(first_index, other_index);
  valid = 1'b1;
  if (require_uniform) begin
    for (int i = 0; i < rx_count && i < MAX_BEATS; i++) begin
      if (int'(rx_beat[i][55:44]) != last_pass || !usable[rx_beat[i][63:60]])
        continue;
      for (int j = 0; j < i; j++)
        if (int'(rx_beat[j][55:44]) == last_pass - 1 && rx_beat[j][63:60] == rx_beat[i][63:60] &&
            rx_beat[j][43:32] == rx_beat[i][43:32]) begin
          delta = enabled_between(i, j);
          if (delta != cycles)
            fail($sformatf("tally of lane %0d codeword %0d is %0d enabled cycles after its last pass, not %0d",
                           rx_beat[i][63:60], rx_beat[i][43:32], delta, cycles));
        end
    end
  end
endtask

task automatic check_pass_length_body(bit require, bit require_uniform);
  longint measured;
  bit valid;
  measure_pass(measured, valid, require_uniform);
  if (!valid) begin
    if (require)
      fail("no codeword tally in two consecutive passes to measure the pass length");
    return;
  end
  if (measured != last_pass_cycles)
    fail($sformatf("pass length at the result port is %0d enabled cycles, PASS_CYCLES %0d", measured,
                   last_pass_cycles));
  if (measured != longint'(16 * sector_words) + last_turnaround - 3)
    fail($sformatf("pass length %0d is not N + TURNAROUND_CYCLES - 3 = %0d + %0d - 3", measured,
                   16 * sector_words, last_turnaround));
endtask

task automatic wait_beats(int count, int limit_cycles);
  for (int i = 0; i < limit_cycles; i++) begin
    if (rx_count >= count)
      return;
    @(posedge core_clk);
  end
  fail($sformatf("only %0d of %0d result beats arrived in %0d cycles", rx_count, count, limit_cycles));
endtask

// power-on reset of both domains
task automatic reset_all();
  repeat (12) @(posedge fab_clk);
  judge = 1'b1;
  #(0.001 * real'(1 + random_below(2400)));
  fab_rst_n = 1'b1;
  repeat (random_below(8)) @(posedge core_clk);
  #(0.001 * real'(1 + random_below(700)));
  core_rst_n = 1'b1;
  repeat (2) @(posedge fab_clk);
  wait_core_ready();
  smp_mode = SMP_OFF;
  check_counters_clear("after power-on reset");
  core_fresh = 1'b1;
endtask

// The shared procedures run in one server process, so that the simulator builds each of
// them once rather than at every call.
localparam int DO_LOAD_CASE = 1;
localparam int DO_CONFIGURE = 2;
localparam int DO_CHECK_CONFIGURATION = 3;
localparam int DO_CHECK_DEFAULTS = 4;
localparam int DO_WAIT_CORE_READY = 5;
localparam int DO_COMMAND_AND_WAIT = 6;
localparam int DO_WAIT_NOT_BUSY = 7;
localparam int DO_RUN_CAPTURE = 8;
localparam int DO_RUN_CAMPAIGN = 9;
localparam int DO_FINISH_CAMPAIGN = 10;
localparam int DO_CHECK_STATUS = 11;
localparam int DO_CHECK_HISTOGRAMS = 12;
localparam int DO_CHECK_PASS_LENGTH = 13;
localparam int DO_CHECK_COUNTERS_CLEAR = 14;
localparam int DO_CHECK_ABORT_COUNTS = 15;

int do_request = 0;
string do_text = "";
logic [15:0] do_addr = '0;
logic [31:0] do_word = '0;
int do_first = 0;
int do_second = 0;
longint do_long = 0;

task automatic do_call(int request);
  do_request = request;
  wait (do_request == 0);
endtask

initial begin : procedure_server
  forever begin
    wait (do_request != 0);
    case (do_request)
      DO_LOAD_CASE: load_case_body(do_text);
      DO_CONFIGURE: configure_body();
      DO_CHECK_CONFIGURATION: check_configuration_body(do_text);
      DO_CHECK_DEFAULTS: check_defaults_body(do_text, do_addr);
      DO_WAIT_CORE_READY: wait_core_ready_body(do_first);
      DO_COMMAND_AND_WAIT: command_and_wait_body(do_word, do_first, do_second);
      DO_WAIT_NOT_BUSY: wait_not_busy_body(do_first, do_second, do_long);
      DO_RUN_CAPTURE: run_capture_body(do_first, do_second);
      DO_RUN_CAMPAIGN: run_campaign_body(do_first != 0);
      DO_FINISH_CAMPAIGN: finish_campaign_body(do_first != 0);
      DO_CHECK_STATUS: check_status_body();
      DO_CHECK_HISTOGRAMS: check_histograms_body();
      DO_CHECK_PASS_LENGTH: check_pass_length_body(do_first != 0, do_second != 0);
      DO_CHECK_COUNTERS_CLEAR: check_counters_clear_body(do_text);
      DO_CHECK_ABORT_COUNTS: check_abort_counts_body(do_text);
      default: fail($sformatf("bench: unknown procedure %0d", do_request));
    endcase
    do_request = 0;
  end
end

task automatic load_case(string name);
  do_text = name;
  do_call(DO_LOAD_CASE);
endtask

task automatic configure();
  do_call(DO_CONFIGURE);
endtask

task automatic check_configuration(string what);
  do_text = what;
  do_call(DO_CHECK_CONFIGURATION);
endtask

task automatic check_defaults(string what, logic [15:0] skip = 16'hFFFF);
  do_text = what;
  do_addr = skip;
  do_call(DO_CHECK_DEFAULTS);
endtask

task automatic wait_core_ready(int limit = 400);
  do_first = limit;
  do_call(DO_WAIT_CORE_READY);
endtask

task automatic command_and_wait(logic [31:0] command, int kind, int limit_cycles);
  do_word = command;
  do_first = kind;
  do_second = limit_cycles;
  do_call(DO_COMMAND_AND_WAIT);
endtask

task automatic wait_not_busy(int kind, int limit_cycles, longint start);
  do_first = kind;
  do_second = limit_cycles;
  do_long = start;
  do_call(DO_WAIT_NOT_BUSY);
endtask

task automatic run_capture(int gap_percent, int limit_cycles = 0);
  do_first = gap_percent;
  do_second = limit_cycles;
  do_call(DO_RUN_CAPTURE);
endtask

task automatic run_campaign(bit check_hist);
  do_first = int'(check_hist);
  do_call(DO_RUN_CAMPAIGN);
endtask

task automatic finish_campaign(bit check_hist);
  do_first = int'(check_hist);
  do_call(DO_FINISH_CAMPAIGN);
endtask

task automatic check_status();
  do_call(DO_CHECK_STATUS);
endtask

task automatic check_histograms();
  do_call(DO_CHECK_HISTOGRAMS);
endtask

task automatic check_pass_length(bit require, bit require_uniform);
  do_first = int'(require);
  do_second = int'(require_uniform);
  do_call(DO_CHECK_PASS_LENGTH);
endtask

task automatic check_counters_clear(string what);
  do_text = what;
  do_call(DO_CHECK_COUNTERS_CLEAR);
endtask

task automatic check_abort_counts(string what);
  do_text = what;
  do_call(DO_CHECK_ABORT_COUNTS);
endtask
