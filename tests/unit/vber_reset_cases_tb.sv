`timescale 1ns / 1ps

module vber_reset_cases_tb;

  localparam int NUM_LANES = 4;
  localparam real FAB_HALF_NS = 1.25;
  localparam real FAB_PHASE_NS = 0.45;
  localparam real DRIVE_DELAY_NS = 0.2;
  localparam real WATCHDOG_NS = 3000000.0;
  localparam int WAIT_LIMIT = 100;
  localparam int STUCK_LIMIT = 200;
  localparam int POLL_LIMIT = 2000;

  // register map
  localparam logic [15:0] REG_COMMAND = 16'h004;
  localparam logic [15:0] REG_STATUS = 16'h008;
  localparam logic [15:0] REG_IRQ_STATUS = 16'h00C;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h010;
  localparam logic [15:0] REG_SECTOR_WORDS = 16'h014;
  localparam logic [15:0] REG_CODEWORD = 16'h018;
  localparam logic [15:0] REG_POLICY = 16'h01C;
  localparam logic [15:0] REG_STEPS = 16'h020;
  localparam logic [15:0] REG_CORE_STATUS = 16'h080;
  localparam logic [15:0] REG_PASS_COUNT = 16'h08C;
  localparam logic [15:0] REG_BEAT_COUNT = 16'h094;
  localparam logic [15:0] REG_HISTOGRAM = 16'h1000;

  localparam logic [31:0] CMD_CAPTURE = 32'h1;
  localparam logic [31:0] CMD_CAMPAIGN = 32'h2;

  // One pass of the four lanes: 20 words give 320 samples and two codewords of 16 symbols, the
  // lanes start at steps 0 to 3 and are done after one pass, so a campaign sends eight tallies.
  localparam int SECTOR = 20;
  localparam int LONG_SECTOR = 2560;
  localparam int SHORT_SECTOR = 5;
  localparam logic [31:0] CODEWORD_SETTING = 32'd16;
  localparam logic [31:0] POLICY_SETTING = 32'h0001_0010;
  localparam logic [31:0] STEPS_SETTING = 32'h0800_1340;
  localparam int CAMPAIGN_TALLIES = 8;
  localparam logic [31:0] FIT_SETTING = 32'h0000_0001;

  // Wait states: a core register read inserts four to five, a histogram read six, and a transfer
  // after a fabric reset at most 21.
  localparam int CORE_READ_WAITS = 5;
  localparam int HISTOGRAM_WAITS = 6;
  localparam int RESET_WAITS = 21;
  localparam int FAB_RESET_EDGES = 2;

  // settings of the run
  string test_case = "port";
  string start_name = "x";
  string case_file = "";
  real core_period_ns = 0.7407;
  real core_start_ns = 0.0;
  real fab_start_ns = 0.0;

  initial begin
    void'($value$plusargs("case=%s", test_case));
    void'($value$plusargs("start=%s", start_name));
    void'($value$plusargs("cases=%s", case_file));
    void'($value$plusargs("core_period=%f", core_period_ns));
    void'($value$plusargs("core_start=%f", core_start_ns));
    void'($value$plusargs("fab_start=%f", fab_start_ns));
  end

  // clocks; core_clock_stopped holds core_clk low from its next fall
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  bit core_clock_stopped = 1'b0;

  initial begin
    #0;
    #(core_start_ns);
    forever begin
      #(core_period_ns / 2.0);
      if (core_clk || !core_clock_stopped)
        core_clk = !core_clk;
    end
  end

  initial begin
    #0;
    #(fab_start_ns);
    #(FAB_PHASE_NS);
    forever begin
      fab_clk = 1'b1;
      #(FAB_HALF_NS);
      fab_clk = 1'b0;
      #(FAB_HALF_NS);
    end
  end

  // ports
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  logic smp_valid = 1'b0;
  logic [63:0] smp_data = 64'h0123_4567_89AB_CDEF;
  wire smp_ready;
  logic res_ready = 1'b1;
  wire res_valid;
  wire [63:0] res_data;
  logic ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = 3'd0;
  logic [3:0] ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire irq;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  vber #(
    .NUM_LANES(NUM_LANES)
  ) dut (
    .core_clk(core_clk),
    .fab_clk(fab_clk),
    .core_rst_n(core_rst_n),
    .fab_rst_n(fab_rst_n),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .smp_ready(smp_ready),
    .res_ready(res_ready),
    .res_valid(res_valid),
    .res_data(res_data),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .irq(irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // interconnect, whose data-phase select resets with HRESETn (the default slave)
  logic data_phase = 1'b0;

  assign ahb_hready = data_phase ? ahb_hreadyout : 1'b1;

  always @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n)
      data_phase <= 1'b0;
    else if (ahb_hready)
      data_phase <= ahb_hsel && ahb_htrans[1];
  end

  // fab_clk edges and bus samples, taken in the middle of each cycle
  longint fab_edge = 0;
  longint sample_edge = 0;
  logic bus_ready_sample = 1'b1;
  logic resp_sample = 1'b0;
  logic [31:0] rdata_sample = '0;

  always @(posedge fab_clk)
    fab_edge <= fab_edge + 1;

  // the data sampled here is what the registers held after edge sample_edge
  always @(negedge fab_clk) begin
    bus_ready_sample = ahb_hready;
    resp_sample = ahb_hresp;
    rdata_sample = ahb_hrdata;
    sample_edge = fab_edge;
  end

  // fab_clk edges before the last fall and the last rise of each reset input
  longint core_fall_edge = 0;
  longint core_rise_edge = 0;
  longint fab_rise_edge = 0;

  always @(negedge core_rst_n)
    core_fall_edge = fab_edge;

  always @(posedge core_rst_n)
    core_rise_edge = fab_edge;

  always @(posedge fab_rst_n)
    fab_rise_edge = fab_edge;

  // Transfers are counted on each core_clk edge from the values that the edge samples, before
  // the flops behind the ports change. Sample beats are offered in every cycle.
  longint core_edge = 0;
  longint sample_beats = 0;
  longint tally_beats = 0;

  always @(posedge core_clk) begin
    core_edge = core_edge + 1;
    if (smp_valid === 1'b1 && smp_ready === 1'b1) begin
      sample_beats = sample_beats + 1;
      smp_data <= smp_data + 64'h0101_0101_0101_0101;
    end
    if (res_valid === 1'b1 && res_ready === 1'b1)
      tally_beats = tally_beats + 1;
  end

  // interrupt rises, with the tallies sent by then
  int irq_rises = 0;
  longint irq_rise_tallies = 0;

  always @(posedge irq) begin
    irq_rises++;
    irq_rise_tallies = tally_beats;
  end

  // port watches: any level other than 0 while a watch is on is a fault
  bit port_watch = 1'b0;
  int port_faults = 0;
  string port_fault_text = "";
  realtime port_watch_from = 0.0;

  always @(smp_ready or res_valid or port_watch) begin
    if (port_watch && (smp_ready !== 1'b0 || res_valid !== 1'b0)) begin
      if (port_faults == 0)
        port_fault_text = $sformatf("smp_ready %b, res_valid %b at %0.3f ns, %0.3f ns after core_rst_n fell", smp_ready,
                                    res_valid, $realtime, $realtime - port_watch_from);
      port_faults++;
    end
  end

  bit irq_watch = 1'b0;
  longint irq_fall_base = 0;
  int irq_faults = 0;
  string irq_fault_text = "";

  always @(irq or irq_watch) begin
    if (irq_watch && irq !== 1'b0) begin
      if (irq_faults == 0)
        irq_fault_text = $sformatf("irq %b at %0.3f ns, fab_clk edge %0d after fab_rst_n fell", irq, $realtime,
                                   fab_edge - irq_fall_base);
      irq_faults++;
    end
  end

  // problems of the running sequence
  string problems [$];
  int sequences = 0;
  int failed_sequences = 0;

  function automatic void problem(string message);
    problems.push_back(message);
  endfunction

  task automatic verdict(string name, string outcome);
    sequences++;
    $display("%s %s: %s", problems.size() == 0 ? "PASS" : "FAIL", name, outcome);
    foreach (problems[i])
      $display("  %s", problems[i]);
    if (problems.size() != 0)
      failed_sequences++;
    problems.delete();
  endtask

  // bus master
  task automatic next_cycle();
    @(posedge fab_clk);
    #(DRIVE_DELAY_NS);
  endtask

  task automatic drive_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
  endtask

  task automatic drive_address(bit write, logic [15:0] address);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
  endtask

  task automatic address_phase(bit write, logic [15:0] address, output bit stuck);
    int cycles;
    cycles = 0;
    stuck = 1'b0;
    drive_address(write, address);
    do begin
      next_cycle();
      cycles++;
    end while (bus_ready_sample !== 1'b1 && cycles <= WAIT_LIMIT);
    if (bus_ready_sample !== 1'b1) begin
      stuck = 1'b1;
      problem($sformatf("address phase at 0x%04h never accepted", address));
    end
  endtask

  // data phase; waits counts the cycles with the bus not ready, the first ERROR cycle included
  task automatic data_phase_end(logic [15:0] address, int limit, output logic [31:0] rdata, output bit error,
                                output int waits, output bit stuck);
    waits = 0;
    stuck = 1'b0;
    forever begin
      next_cycle();
      if (bus_ready_sample === 1'b1)
        break;
      waits++;
      if (waits > limit) begin
        stuck = 1'b1;
        break;
      end
    end
    rdata = rdata_sample;
    error = resp_sample;
    if ($isunknown(resp_sample))
      problem($sformatf("unknown ahb_hresp at 0x%04h", address));
  endtask

  task automatic access(bit write, logic [15:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                        output bit error, output int waits);
    bit stuck;
    address_phase(write, address, stuck);
    drive_idle();
    ahb_hwdata = wdata;
    if (stuck) begin
      rdata = 'x;
      error = 1'b1;
      waits = 0;
      return;
    end
    data_phase_end(address, WAIT_LIMIT, rdata, error, waits, stuck);
    if (stuck)
      problem($sformatf("transfer at 0x%04h stuck in wait states", address));
  endtask

  task automatic write_ok(logic [15:0] address, logic [31:0] data, string what);
    logic [31:0] rdata;
    bit error;
    int waits;
    access(1'b1, address, data, rdata, error, waits);
    if (error !== 1'b0)
      problem($sformatf("%s: write of 0x%08h to 0x%04h got ERROR", what, data, address));
  endtask

  task automatic read_ok(logic [15:0] address, string what, output logic [31:0] data);
    bit error;
    int waits;
    access(1'b0, address, '0, data, error, waits);
    if (error !== 1'b0)
      problem($sformatf("%s: read of 0x%04h got ERROR", what, address));
    else if ($isunknown(data))
      problem($sformatf("%s: read of 0x%04h gives 0x%08h", what, address, data));
  endtask

  task automatic expect_read(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    read_ok(address, what, data);
    if (data !== expected)
      problem($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  task automatic expect_bits(logic [15:0] address, logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] data;
    read_ok(address, what, data);
    if ((data & mask) !== expected)
      problem($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, data,
                        expected, mask));
  endtask

  // STATUS polls: out of core reset, then not busy
  task automatic wait_core_ready(string what);
    logic [31:0] value;
    for (int i = 0; i < POLL_LIMIT; i++) begin
      read_ok(REG_STATUS, what, value);
      if (value[1] === 1'b0)
        return;
    end
    problem($sformatf("%s: STATUS[1] never cleared", what));
  endtask

  task automatic wait_not_busy(string what, output longint tallies_at_clear);
    logic [31:0] value;
    longint tallies;
    tallies_at_clear = -1;
    for (int i = 0; i < POLL_LIMIT; i++) begin
      tallies = tally_beats;
      read_ok(REG_STATUS, what, value);
      if (value[0] === 1'b0 && tallies_at_clear < 0)
        tallies_at_clear = tallies;
      if (value[1:0] === 2'b00)
        return;
    end
    problem($sformatf("%s: STATUS 0x%08h, busy or the core in reset for %0d reads", what, value, POLL_LIMIT));
  endtask

  task automatic wait_core_idle(string what, output logic [31:0] value);
    for (int i = 0; i < POLL_LIMIT; i++) begin
      read_ok(REG_CORE_STATUS, what, value);
      if (value[0] === 1'b1)
        return;
    end
    problem($sformatf("%s: the core never became idle", what));
  endtask

  // STATUS read back to back, one sample a cycle, each with the edge after which the register
  // held it. With until_settled the stream stops once STATUS[1] has been set and both bits are
  // clear again.
  logic [31:0] stream_value [$];
  longint stream_edge [$];

  task automatic status_stream(int limit, bit until_settled);
    bit seen_set;
    stream_value.delete();
    stream_edge.delete();
    seen_set = 1'b0;
    drive_address(1'b0, REG_STATUS);
    next_cycle();
    for (int i = 0; i < limit; i++) begin
      next_cycle();
      if (bus_ready_sample !== 1'b1 || resp_sample !== 1'b0) begin
        problem("STATUS read with a wait state or ERROR");
        break;
      end
      stream_value.push_back(rdata_sample);
      stream_edge.push_back(sample_edge);
      if (rdata_sample[1] === 1'b1)
        seen_set = 1'b1;
      if (until_settled && seen_set && rdata_sample[1:0] === 2'b00)
        break;
    end
    drive_idle();
    next_cycle();
  endtask

  // first sample from index start with the bit at the value, or -1
  function automatic int stream_find(int index, logic value, int start);
    if (start < 0)
      return -1;
    for (int i = start; i < stream_value.size(); i++)
      if (stream_value[i][index] === value)
        return i;
    return -1;
  endfunction

  // measured spreads, printed at the end of a run
  int busy_lag_counts [int];
  int status_set_counts [int];
  int status_clear_counts [int];

  function automatic string counts_text(int counts [int]);
    string text;
    text = "";
    foreach (counts[key])
      text = {text, $sformatf(" %0d:%0d", key, counts[key])};
    return counts.size() == 0 ? " none" : text;
  endfunction

  // STATUS[1] clear after core_rst_n rises, from the stream
  localparam int STATUS_CLEAR_MIN = 3;
  localparam int STATUS_CLEAR_MAX = 8;
  localparam int STATUS_SET_MAX = 3;
  localparam int BUSY_LAG_MAX = 4;

  task automatic check_status_clear(int set_index);
    int clear_index;
    int cycles;
    clear_index = stream_find(1, 1'b0, set_index);
    if (clear_index < 0) begin
      problem($sformatf("STATUS[1] still set %0d fab_clk cycles after the stream started", stream_value.size()));
      return;
    end
    cycles = int'(stream_edge[clear_index] - core_rise_edge);
    status_clear_counts[cycles]++;
    if (cycles < STATUS_CLEAR_MIN || cycles > STATUS_CLEAR_MAX)
      problem($sformatf("STATUS[1] clear on fab_clk edge %0d after core_rst_n rose, expected %0d to %0d", cycles,
                        STATUS_CLEAR_MIN, STATUS_CLEAR_MAX));
  endtask

  // core cycles, then back to the bus master's drive point
  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
    next_cycle();
  endtask

  // resets
  task automatic start_up();
    repeat (12) @(posedge fab_clk);
    #(0.7);
    fab_rst_n = 1'b1;
    repeat (5) @(posedge core_clk);
    #(0.2);
    core_rst_n = 1'b1;
    smp_valid = 1'b1;
    repeat (4) next_cycle();
    wait_core_ready("power-on");
  endtask

  // settings and captures
  task automatic campaign_settings(string what);
    write_ok(REG_CODEWORD, CODEWORD_SETTING, what);
    write_ok(REG_POLICY, POLICY_SETTING, what);
    write_ok(REG_STEPS, STEPS_SETTING, what);
    write_ok(REG_SECTOR_WORDS, SECTOR, what);
  endtask

  // a capture that runs to its end
  task automatic capture(int words, string what);
    longint beats_before;
    longint tallies;
    write_ok(REG_SECTOR_WORDS, words, what);
    beats_before = sample_beats;
    write_ok(REG_COMMAND, CMD_CAPTURE, what);
    wait_not_busy(what, tallies);
    if (sample_beats - beats_before != 2 * words)
      problem($sformatf("%s: capture took %0d beats, expected %0d", what, sample_beats - beats_before, 2 * words));
  endtask

  // A campaign with no reset near it: busy is set from the write until the last tally has been
  // sent, and the interrupt, the counters and the core's status follow its work.
  realtime campaign_ns = 0.0;

  task automatic campaign_normal(string what);
    longint tallies_before;
    longint tallies_at_clear;
    int rises_before;
    logic [31:0] value;
    realtime started;
    write_ok(REG_IRQ_STATUS, 32'h3, what);
    tallies_before = tally_beats;
    rises_before = irq_rises;
    started = $realtime;
    write_ok(REG_COMMAND, CMD_CAMPAIGN, what);
    read_ok(REG_STATUS, what, value);
    if (value !== 32'h9)
      problem($sformatf("%s: STATUS 0x%08h after the command, expected 0x00000009 (busy, campaign)", what, value));
    wait_not_busy(what, tallies_at_clear);
    campaign_ns = $realtime - started;
    if (tallies_at_clear - tallies_before != CAMPAIGN_TALLIES)
      problem($sformatf("%s: busy clear after %0d of %0d tallies", what, tallies_at_clear - tallies_before,
                        CAMPAIGN_TALLIES));
    next_cycle();
    if (irq_rises - rises_before != 1)
      problem($sformatf("%s: irq rose %0d times, expected once", what, irq_rises - rises_before));
    else if (irq_rise_tallies - tallies_before != CAMPAIGN_TALLIES)
      problem($sformatf("%s: irq rose after %0d of %0d tallies", what, irq_rise_tallies - tallies_before,
                        CAMPAIGN_TALLIES));
    expect_bits(REG_IRQ_STATUS, 32'h3, 32'h1, what);
    expect_read(REG_BEAT_COUNT, CAMPAIGN_TALLIES, what);
    expect_read(REG_PASS_COUNT, 32'd1, what);
    expect_bits(REG_CORE_STATUS, 32'h3, 32'h1, what);
    wait_core_idle(what, value);
    core_cycles(300);
    if (tally_beats - tallies_before != CAMPAIGN_TALLIES)
      problem($sformatf("%s: %0d tallies, expected %0d", what, tally_beats - tallies_before, CAMPAIGN_TALLIES));
    write_ok(REG_IRQ_STATUS, 32'h3, what);
  endtask

  // case lines: integers separated by blanks, one sequence a line
  int case_fields [$][$];

  task automatic read_cases();
    int file;
    int count;
    string line;
    int values [5];
    int fields [$];
    file = $fopen(case_file, "r");
    if (file == 0) begin
      $display("FAIL %s: cannot open the case list '%s'", test_case, case_file);
      $finish;
    end
    while ($fgets(line, file) != 0) begin
      if (line.len() == 0 || line[0] == "#")
        continue;
      count = $sscanf(line, "%d %d %d %d %d", values[0], values[1], values[2], values[3], values[4]);
      if (count < 1)
        continue;
      fields.delete();
      for (int i = 0; i < count; i++)
        fields.push_back(values[i]);
      case_fields.push_back(fields);
    end
    $fclose(file);
  endtask

  // core reset at the ports

  // core_rst_n falls a fraction of a period after core edge E0, for a pulse or held
  task automatic core_reset_pulse(int fraction_percent, int width_ps, output longint fall_edge, output realtime fall_time);
    @(posedge core_clk);
    #(core_period_ns * real'(fraction_percent) / 100.0);
    core_rst_n = 1'b0;
    fall_edge = core_edge;
    fall_time = $realtime;
    fork
      begin
        #(0.001);
        port_watch_from = fall_time;
        port_watch = 1'b1;
      end
    join_none
    if (width_ps > 0)
      #(real'(width_ps) / 1000.0);
    else
      #(20.0 * core_period_ns);
    core_rst_n = 1'b1;
    core_cycles(5);
    port_watch = 1'b0;
  endtask

  function automatic string width_name(int width_ps);
    return width_ps > 0 ? $sformatf("%0d ps", width_ps) : "held";
  endfunction

  task automatic port_sample(int fraction_percent, int width_ps);
    string name;
    longint fall_edge;
    realtime fall_time;
    longint beats_before;
    longint beats_after;
    longint ready_edge;
    longint tallies;
    name = $sformatf("sample port, core_rst_n %s from %0d%% of a period after an edge", width_name(width_ps),
                     fraction_percent);
    port_faults = 0;
    write_ok(REG_SECTOR_WORDS, LONG_SECTOR, name);
    write_ok(REG_COMMAND, CMD_CAPTURE, name);
    core_cycles(60);
    if (smp_ready !== 1'b1)
      problem("bench: no capture running before the reset");
    ready_edge = -1;
    beats_before = 0;
    fork
      core_reset_pulse(fraction_percent, width_ps, fall_edge, fall_time);
      begin
        @(negedge core_rst_n);
        beats_before = sample_beats;
        #0.001;
        while (smp_ready === 1'b1)
          @(smp_ready or posedge core_clk);
        ready_edge = core_edge;
      end
    join
    repeat (4) next_cycle();
    wait_core_ready(name);
    wait_not_busy(name, tallies);
    expect_bits(REG_IRQ_STATUS, 32'h3, 32'h0, {name, ", no interrupt"});
    beats_after = sample_beats - beats_before;
    if (port_faults != 0)
      problem(port_fault_text);
    if (beats_after != 0)
      problem($sformatf("%0d sample beats transferred on core edges after core_rst_n fell", beats_after));
    verdict(name, $sformatf("smp_ready first low after core edge %0d of the fall, %0d beats after it", ready_edge - fall_edge,
                            beats_after));
  endtask

  task automatic port_result(int fraction_percent, int width_ps);
    string name;
    longint fall_edge;
    realtime fall_time;
    longint tallies_at_fall;
    longint valid_edge;
    longint tallies;
    name = $sformatf("result port, core_rst_n %s from %0d%% of a period after an edge", width_name(width_ps),
                     fraction_percent);
    port_faults = 0;
    write_ok(REG_SECTOR_WORDS, SECTOR, name);
    res_ready = 1'b0;
    write_ok(REG_COMMAND, CMD_CAMPAIGN, name);
    fork
      wait (res_valid === 1'b1);
      #(20000.0);
    join_any
    disable fork;
    if (res_valid !== 1'b1)
      problem("bench: no tally waiting before the reset");
    core_cycles(5);
    valid_edge = -1;
    tallies_at_fall = 0;
    fork
      core_reset_pulse(fraction_percent, width_ps, fall_edge, fall_time);
      begin
        @(negedge core_rst_n);
        tallies_at_fall = tally_beats;
        #0.15;
        res_ready = 1'b1;
      end
      begin
        @(negedge core_rst_n);
        #0.001;
        while (res_valid === 1'b1)
          @(res_valid or posedge core_clk);
        valid_edge = core_edge;
      end
    join
    if (port_faults != 0)
      problem(port_fault_text);
    repeat (4) next_cycle();
    wait_core_ready(name);
    wait_not_busy(name, tallies);
    expect_bits(REG_IRQ_STATUS, 32'h3, 32'h0, {name, ", no interrupt"});
    core_cycles(200);
    tallies_at_fall = tally_beats - tallies_at_fall;
    if (tallies_at_fall != 0)
      problem($sformatf("%0d tallies transferred after core_rst_n fell, with res_ready raised after the fall",
                        tallies_at_fall));
    verdict(name, $sformatf("res_valid first low after core edge %0d of the fall, %0d tallies after it", valid_edge - fall_edge,
                            tallies_at_fall));
  endtask

  // irq and a fabric reset that falls a delay after a fab_clk edge
  task automatic port_irq(int delay_ps);
    string name;
    longint fall_edge;
    longint irq_edge;
    name = $sformatf("irq, fab_rst_n falling %0d ps after an edge", delay_ps);
    irq_faults = 0;
    write_ok(REG_IRQ_ENABLE, 32'h2, name);
    capture(SHORT_SECTOR, name);
    next_cycle();
    if (irq !== 1'b1)
      problem("bench: irq low before the reset");
    @(posedge fab_clk);
    #(real'(delay_ps) / 1000.0);
    fab_rst_n = 1'b0;
    fall_edge = fab_edge;
    irq_fall_base = fall_edge;
    irq_edge = -1;
    fork
      begin
        repeat (FAB_RESET_EDGES) @(posedge fab_clk);
        #0.001;
        irq_watch = 1'b1;
      end
      begin
        while (irq === 1'b1)
          @(irq);
        irq_edge = fab_edge - fall_edge;
      end
    join
    repeat (4) @(posedge fab_clk);
    #(0.6);
    fab_rst_n = 1'b1;
    repeat (6) @(posedge fab_clk);
    irq_watch = 1'b0;
    if (irq_faults != 0)
      problem(irq_fault_text);
    next_cycle();
    wait_core_ready(name);
    verdict(name, $sformatf("irq low after fab_clk edge %0d of the fall, expected by edge %0d", irq_edge,
                            FAB_RESET_EDGES));
  endtask

  task automatic run_port();
    start_up();
    campaign_settings("settings");
    write_ok(REG_IRQ_ENABLE, 32'h1, "settings");
    capture(SECTOR, "first capture");
    campaign_normal("first campaign");
    if (problems.size() != 0) begin
      foreach (problems[i])
        $display("  %s", problems[i]);
      $display("FAIL %s: the block does not work before the first reset", test_case);
      $finish;
    end
    foreach (case_fields[i]) begin
      if (case_fields[i][0] == 0)
        port_sample(case_fields[i][1], case_fields[i][2]);
      else if (case_fields[i][0] == 1)
        port_result(case_fields[i][1], case_fields[i][2]);
      else begin
        port_irq(case_fields[i][1]);
        campaign_settings("settings after the fabric reset");
        write_ok(REG_IRQ_ENABLE, 32'h0, "settings after the fabric reset");
      end
    end
    campaign_settings("settings");
    capture(SECTOR, "capture after the resets");
    write_ok(REG_IRQ_ENABLE, 32'h1, "settings");
    campaign_normal("campaign after the resets");
    verdict("campaign after the resets", "capture, eight tallies, interrupt after the last");
  endtask

  // power-up: both resets fall 100 ps after the start, from the start state of the run
  task automatic run_power_up();
    string name;
    longint tallies;
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    smp_valid = 1'b1;
    res_ready = 1'b1;
    #(0.1);
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    port_watch_from = $realtime;
    irq_fall_base = fab_edge;
    #(0.001);
    port_watch = 1'b1;
    fork
      begin
        repeat (FAB_RESET_EDGES) @(posedge fab_clk);
        #0.001;
        irq_watch = 1'b1;
      end
    join_none
    #(30.0);
    name = $sformatf("power-up, start state %s, core_clk %s", start_name,
                     core_start_ns > 0.0 ? $sformatf("from %0.1f ns", core_start_ns) : "running");
    fab_rst_n = 1'b1;
    repeat (3) @(posedge core_clk);
    #(0.2);
    core_rst_n = 1'b1;
    core_cycles(5);
    port_watch = 1'b0;
    repeat (6) @(posedge fab_clk);
    irq_watch = 1'b0;
    if (port_faults != 0)
      problem(port_fault_text);
    if (irq_faults != 0)
      problem(irq_fault_text);
    if (sample_beats != 0 || tally_beats != 0)
      problem($sformatf("%0d sample beats and %0d tallies transferred in reset", sample_beats, tally_beats));
    next_cycle();
    wait_core_ready(name);
    write_ok(REG_IRQ_ENABLE, 32'h1, name);
    wait_not_busy(name, tallies);
    campaign_settings(name);
    capture(SECTOR, name);
    campaign_normal(name);
    verdict(name, port_faults == 0 && irq_faults == 0 ? "ports low from the fall, irq low from the second edge" :
            "a port or irq not low in reset");
  endtask

  // core reset next to a COMMAND

  realtime observe_ns = 4000.0;
  localparam int STREAM_LIMIT = 40;

  task automatic command_near_reset(int width_ps, int offset_ps);
    string name;
    string outcome;
    longint tallies_before;
    longint tallies_at_clear;
    longint tallies;
    int rises_before;
    int rises;
    realtime end_time;
    logic [31:0] rdata;
    logic [31:0] status_after;
    logic [31:0] irq_status;
    logic [31:0] beat_count;
    logic [31:0] pass_count;
    logic [31:0] core_status;
    bit error;
    int waits;
    bit stuck;
    longint write_edge;
    int set_index;
    int busy_index;
    int busy_lag;

    name = $sformatf("core_rst_n %0d ps from %0d ps after the COMMAND's end", width_ps, offset_ps);
    expect_read(REG_STATUS, 32'h0, {name, ", bench: STATUS before the command"});
    tallies_before = tally_beats;
    rises_before = irq_rises;

    // The address phase is sampled on the next edge and the one wait state ends on the edge after
    // next, so the write's end lies 2.3 ns plus two cycles ahead.
    drive_address(1'b1, REG_COMMAND);
    end_time = $realtime + 2.3 + 4.0 * FAB_HALF_NS;
    fork
      begin
        #(end_time - $realtime + real'(offset_ps) / 1000.0);
        core_rst_n = 1'b0;
        #(real'(width_ps) / 1000.0);
        core_rst_n = 1'b1;
      end
    join_none
    next_cycle();
    if (bus_ready_sample !== 1'b1)
      problem("bench: the COMMAND's address phase was not taken at once");
    drive_idle();
    ahb_hwdata = CMD_CAMPAIGN;
    data_phase_end(REG_COMMAND, WAIT_LIMIT, rdata, error, waits, stuck);
    if (stuck)
      problem("COMMAND write stuck in wait states");
    write_edge = fab_edge;
    status_stream(STREAM_LIMIT, 1'b1);
    status_after = stream_value.size() != 0 ? stream_value[0] : 'x;
    set_index = stream_find(1, 1'b1, 0);
    busy_index = stream_find(0, 1'b0, 0);
    // STATUS[1] may have cleared before the write ended only when core_rst_n rose early enough
    if (set_index >= 0)
      check_status_clear(set_index);
    else if (core_rise_edge + STATUS_CLEAR_MIN > write_edge)
      problem($sformatf("STATUS[1] not seen set in the %0d cycles after the write", stream_value.size()));
    wait_not_busy(name, tallies_at_clear);
    #(observe_ns);
    next_cycle();
    wait_core_ready(name);
    tallies = tally_beats - tallies_before;
    rises = irq_rises - rises_before;
    read_ok(REG_IRQ_STATUS, name, irq_status);
    read_ok(REG_BEAT_COUNT, name, beat_count);
    read_ok(REG_PASS_COUNT, name, pass_count);
    wait_core_idle(name, core_status);

    if (error || tallies == 0) begin
      outcome = $sformatf("%s, ended by the reset (STATUS 0x%0h after the write)", error ? "ERROR" : "OKAY",
                          status_after);
      if (tallies != 0)
        problem($sformatf("%0d tallies for a command that the reset ended", tallies));
      if (rises != 0 || irq_status[0] !== 1'b0)
        problem($sformatf("interrupt for a command that the reset ended: irq rose %0d times, IRQ_STATUS 0x%08h", rises,
                          irq_status));
      if (beat_count !== 32'd0 || pass_count !== 32'd0)
        problem($sformatf("BEAT_COUNT %0d, PASS_COUNT %0d for a command that the reset ended", beat_count, pass_count));
      // busy of a command that the reset ended clears soon after STATUS[1] is set
      if (!error && set_index >= 0) begin
        if (busy_index < 0) begin
          problem($sformatf("busy still set %0d fab_clk cycles after the write", stream_value.size()));
        end else begin
          busy_lag = int'(stream_edge[busy_index] - stream_edge[set_index]);
          busy_lag_counts[busy_lag]++;
          outcome = {outcome, $sformatf(", busy clear %0d cycles after STATUS[1]", busy_lag)};
          if (busy_lag > BUSY_LAG_MAX)
            problem($sformatf("busy clear %0d fab_clk cycles after STATUS[1] was set, at most %0d", busy_lag,
                              BUSY_LAG_MAX));
        end
      end
    end else begin
      outcome = $sformatf("OKAY, ran: %0d tallies, busy clear after %0d, %s, CORE_STATUS 0x%0h", tallies,
                          tallies_at_clear - tallies_before, rises == 0 ? "no interrupt" :
                          $sformatf("irq after %0d", irq_rise_tallies - tallies_before), core_status);
      if (tallies != CAMPAIGN_TALLIES)
        problem($sformatf("%0d tallies, expected none or %0d", tallies, CAMPAIGN_TALLIES));
      // The write was OKAY, so STATUS[1] was clear when it ended. Set after that, the reset came
      // to the fabric after the command was accepted and must end it.
      if (set_index >= 0)
        problem($sformatf("the write ended on fab_clk edge %0d and STATUS[1] was first seen set after edge %0d, so the core reset must end the command",
                          write_edge, stream_edge[set_index]));
      if (tallies_at_clear - tallies_before != tallies)
        problem($sformatf("busy clear after %0d of the command's %0d tallies", tallies_at_clear - tallies_before,
                          tallies));
      if (rises != 1 || irq_rise_tallies - tallies_before != tallies)
        problem($sformatf("irq rose %0d times, after %0d of %0d tallies", rises, irq_rise_tallies - tallies_before,
                          tallies));
      if (irq_status[1:0] !== 2'b01)
        problem($sformatf("IRQ_STATUS 0x%08h after the campaign, expected 0x00000001", irq_status));
      if (beat_count !== tallies || pass_count !== 32'd1)
        problem($sformatf("BEAT_COUNT %0d, PASS_COUNT %0d after the campaign, expected %0d and 1", beat_count,
                          pass_count, tallies));
      if (core_status[1:0] !== 2'b01)
        problem($sformatf("CORE_STATUS 0x%08h after the campaign", core_status));
    end
    write_ok(REG_IRQ_STATUS, 32'h3, name);
    campaign_normal("next command");
    verdict(name, {outcome, problems.size() == 0 ? "; next command ok" : ""});
  endtask

  task automatic run_command();
    start_up();
    campaign_settings("settings");
    write_ok(REG_IRQ_ENABLE, 32'h1, "settings");
    capture(SECTOR, "first capture");
    campaign_normal("first campaign");
    if (problems.size() != 0) begin
      foreach (problems[i])
        $display("  %s", problems[i]);
      $display("FAIL %s: the block does not work before the first reset", test_case);
      $finish;
    end
    observe_ns = 2.0 * campaign_ns;
    $display("campaign of %0d tallies takes %0.0f ns from the write to busy clear; %0.0f ns observed after each reset",
             CAMPAIGN_TALLIES, campaign_ns, observe_ns);
    foreach (case_fields[i])
      command_near_reset(case_fields[i][0], case_fields[i][1]);
    $display("measured command, core_clk %0.4f ns: busy clear after STATUS[1] set, fab_clk cycles:count%s", core_period_ns,
             counts_text(busy_lag_counts));
    $display("measured command, core_clk %0.4f ns: STATUS[1] clear after core_rst_n rises, fab_clk edge:count%s",
             core_period_ns, counts_text(status_clear_counts));
  endtask

  // histogram read after a fabric reset with res_ready low

  task automatic read_after_fab_reset(int delay_cycles, int first_cycle, int lane, int step, int bin);
    string name;
    string outcome;
    logic [15:0] address;
    logic [31:0] value;
    logic [31:0] rdata;
    bit error;
    int waits;
    int extra;
    bit stuck;

    address = REG_HISTOGRAM + 16'(16'h400 * lane) + 16'(4 * (16 * step + bin));
    name = $sformatf("histogram read at 0x%04h %s, fab_rst_n %0d cycles after res_valid", address,
                     first_cycle ? "in the first cycle after the fabric reset" : "30 cycles after the fabric reset",
                     delay_cycles);
    campaign_settings(name);
    res_ready = 1'b0;
    write_ok(REG_COMMAND, CMD_CAMPAIGN, name);
    fork
      wait (res_valid === 1'b1);
      #(20000.0);
    join_any
    disable fork;
    if (res_valid !== 1'b1)
      problem("bench: no tally waiting before the reset");
    next_cycle();
    repeat (delay_cycles) @(posedge fab_clk);
    @(posedge fab_clk);
    #(0.3 + 0.4 * real'(delay_cycles % 5));
    fab_rst_n = 1'b0;
    repeat (3) @(posedge fab_clk);
    #(0.5);
    fab_rst_n = 1'b1;
    next_cycle();
    if (!first_cycle) begin
      repeat (30) next_cycle();
      expect_bits(REG_STATUS, 32'h3, 32'h0, {name, ", STATUS after the fabric reset"});
      access(1'b0, REG_PASS_COUNT, '0, rdata, error, waits);
      if (error || waits > CORE_READ_WAITS)
        problem($sformatf("PASS_COUNT read: %s after %0d wait states, expected OKAY after at most %0d",
                          error ? "ERROR" : "OKAY", waits, CORE_READ_WAITS));
    end
    address_phase(1'b0, address, stuck);
    drive_idle();
    data_phase_end(address, STUCK_LIMIT, rdata, error, waits, stuck);
    extra = 0;
    if (stuck) begin
      // free the read, so that the rest of the run goes on
      res_ready = 1'b1;
      data_phase_end(address, STUCK_LIMIT, rdata, error, extra, stuck);
      problem($sformatf("ahb_hreadyout low for more than %0d cycles with res_ready low, %0d more once res_ready rose%s",
                        STUCK_LIMIT, extra, stuck ? ", and still low" : ""));
      outcome = "held";
    end else if (error) begin
      outcome = $sformatf("ERROR after %0d wait states", waits - 1);
      if (waits - 1 > RESET_WAITS)
        problem($sformatf("ERROR after %0d wait states, at most %0d", waits - 1, RESET_WAITS));
    end else begin
      outcome = $sformatf("OKAY after %0d wait states", waits);
      if (waits > RESET_WAITS)
        problem($sformatf("OKAY after %0d wait states, at most %0d", waits, RESET_WAITS));
    end
    res_ready = 1'b1;
    wait_core_idle(name, value);
    if (value[1] !== 1'b1)
      problem($sformatf("CORE_STATUS 0x%08h after the fabric reset, the campaign not aborted", value));
    expect_read(REG_STATUS, 32'h0, name);
    expect_read(REG_IRQ_STATUS, 32'h0, name);
    access(1'b0, address, '0, rdata, error, waits);
    if (error || waits > HISTOGRAM_WAITS)
      problem($sformatf("histogram read with the core idle: %s after %0d wait states, expected OKAY after %0d",
                        error ? "ERROR" : "OKAY", waits, HISTOGRAM_WAITS));
    verdict(name, outcome);
  endtask

  task automatic run_read();
    start_up();
    campaign_settings("settings");
    capture(SECTOR, "first capture");
    write_ok(REG_IRQ_ENABLE, 32'h1, "settings");
    campaign_normal("first campaign");
    if (problems.size() != 0) begin
      foreach (problems[i])
        $display("  %s", problems[i]);
      $display("FAIL %s: the block does not work before the first reset", test_case);
      $finish;
    end
    foreach (case_fields[i])
      read_after_fab_reset(case_fields[i][0], case_fields[i][1], case_fields[i][2], case_fields[i][3],
                           case_fields[i][4]);
  endtask

  // abort after a fabric reset

  localparam logic [15:0] REG_FIT = 16'h024;
  localparam logic [15:0] REG_NOISE_SEED = 16'h02C;
  localparam logic [15:0] REG_FIT_SLOPE = 16'h098;
  localparam logic [31:0] NOISE_SEED_OTHER = 32'h0BAD_5EED;

  task automatic read_fit(string what, output logic [31:0] fit [5]);
    read_ok(REG_CORE_STATUS, what, fit[0]);
    fit[0] = fit[0] & 32'h4;
    for (int i = 1; i < 5; i++)
      read_ok(REG_FIT_SLOPE + 16'(4 * (i - 1)), what, fit[i]);
  endtask

  function automatic string fit_text(logic [31:0] fit [5]);
    return $sformatf("CORE_STATUS[2] %0d, FIT_SLOPE 0x%04h, FIT_INTERCEPT 0x%04h, FIT_PREDICTION 0x%04h, FIT_STEPS %0d",
                     fit[0][2], fit[1], fit[2], fit[3], fit[4]);
  endfunction

  // A campaign waits with a tally refused, a fabric reset aborts it, and with new_command a
  // second campaign is written before the abort, so that it waits behind the aborted work. The
  // abort must end the second campaign before the fit.
  task automatic abort_after_reset(bit new_command, bit fabric_reset);
    string name;
    logic [31:0] fit_before [5];
    logic [31:0] fit_after [5];
    logic [31:0] value;
    logic [31:0] core_status;
    logic [31:0] irq_status;
    logic [31:0] beat_count;
    logic [31:0] pass_count;
    longint tallies_at_release;
    longint tallies_at_clear;
    longint tallies;
    int rises_before;

    if (new_command)
      name = "abort with a new campaign waiting behind the work that a fabric reset aborted";
    else if (fabric_reset)
      name = "abort after a fabric reset with no command waiting";
    else
      name = "abort of a campaign with a tally refused, no command waiting";
    read_fit(name, fit_before);
    campaign_settings(name);
    res_ready = 1'b0;
    write_ok(REG_COMMAND, CMD_CAMPAIGN, name);
    fork
      wait (res_valid === 1'b1);
      #(20000.0);
    join_any
    disable fork;
    if (res_valid !== 1'b1)
      problem("bench: no tally waiting before the abort");
    next_cycle();

    if (fabric_reset) begin
      @(posedge fab_clk);
      #(0.3);
      fab_rst_n = 1'b0;
      repeat (3) @(posedge fab_clk);
      #(0.5);
      fab_rst_n = 1'b1;
      repeat (40) next_cycle();
      expect_bits(REG_STATUS, 32'h3, 32'h0, {name, ", STATUS after the fabric reset"});
      campaign_settings(name);
    end

    // settings that give another fit, should the campaign run
    if (fabric_reset)
      write_ok(REG_NOISE_SEED, NOISE_SEED_OTHER, name);
    write_ok(REG_IRQ_ENABLE, 32'h1, name);
    write_ok(REG_IRQ_STATUS, 32'h3, name);
    rises_before = irq_rises;
    if (new_command) begin
      write_ok(REG_COMMAND, CMD_CAMPAIGN, {name, ", second campaign"});
      expect_read(REG_STATUS, 32'h9, {name, ", STATUS after the second campaign's write"});
      repeat (30) next_cycle();
    end
    write_ok(REG_COMMAND, 32'h4, {name, ", abort"});
    core_cycles(200);
    if (res_valid !== 1'b1)
      problem("bench: the tally no longer waits before res_ready rises");

    tallies_at_release = tally_beats;
    res_ready = 1'b1;
    wait_not_busy(name, tallies_at_clear);
    #(2.0 * campaign_ns);
    next_cycle();
    tallies = tally_beats - tallies_at_release;
    wait_core_idle(name, core_status);
    read_ok(REG_IRQ_STATUS, name, irq_status);
    read_ok(REG_BEAT_COUNT, name, beat_count);
    read_ok(REG_PASS_COUNT, name, pass_count);
    read_fit(name, fit_after);

    // the tally that waited may still be taken, no other
    if (tallies > 1)
      problem($sformatf("%0d tallies after res_ready rose, at most the one that waited", tallies));
    if (core_status[1] !== 1'b1)
      problem($sformatf("CORE_STATUS 0x%08h, the last command not aborted", core_status));
    if (fit_after != fit_before)
      problem($sformatf("fit changed: %s, before %s", fit_text(fit_after), fit_text(fit_before)));
    if (fabric_reset && !new_command) begin
      if (irq_status[1:0] !== 2'b00 || irq_rises != rises_before)
        problem($sformatf("IRQ_STATUS 0x%08h, irq rose %0d times, for no command", irq_status, irq_rises - rises_before));
    end else if (irq_status[1:0] !== 2'b01 || irq_rises - rises_before != 1) begin
      problem($sformatf("IRQ_STATUS 0x%08h, irq rose %0d times, expected the campaign's bit and one rise", irq_status,
                        irq_rises - rises_before));
    end
    write_ok(REG_IRQ_STATUS, 32'h3, name);
    write_ok(REG_NOISE_SEED, 32'h1234_5678, name);
    campaign_normal({name, ", next campaign"});
    verdict(name, $sformatf("%0d tallies after res_ready rose, CORE_STATUS 0x%0h, BEAT_COUNT %0d, PASS_COUNT %0d, IRQ_STATUS 0x%0h",
                            tallies, core_status, beat_count, pass_count, irq_status));
  endtask

  task automatic run_abort();
    start_up();
    campaign_settings("settings");
    write_ok(REG_FIT, FIT_SETTING, "settings");
    capture(SECTOR, "first capture");
    write_ok(REG_IRQ_ENABLE, 32'h1, "settings");
    campaign_normal("first campaign");
    if (problems.size() != 0) begin
      foreach (problems[i])
        $display("  %s", problems[i]);
      $display("FAIL %s: the block does not work before the first reset", test_case);
      $finish;
    end
    abort_after_reset(1'b1, 1'b1);
    abort_after_reset(1'b0, 1'b1);
    write_ok(REG_FIT, FIT_SETTING, "settings");
    abort_after_reset(1'b0, 1'b0);
    abort_after_reset(1'b1, 1'b1);
  endtask

  // core_clk stopped with core_rst_n low, the fabric running

  // a transfer that must get ERROR within a core register read's wait states
  task automatic expect_error(bit write, logic [15:0] address, logic [31:0] data, string what, output bit stuck);
    logic [31:0] rdata;
    bit error;
    int waits;
    address_phase(write, address, stuck);
    drive_idle();
    ahb_hwdata = data;
    if (stuck)
      return;
    data_phase_end(address, STUCK_LIMIT, rdata, error, waits, stuck);
    if (stuck)
      problem($sformatf("%s: ahb_hreadyout low for more than %0d cycles", what, STUCK_LIMIT));
    else if (!error)
      problem($sformatf("%s: OKAY after %0d wait states, expected ERROR", what, waits));
    else if (waits - 1 > CORE_READ_WAITS)
      problem($sformatf("%s: ERROR after %0d wait states, at most %0d", what, waits - 1, CORE_READ_WAITS));
  endtask

  // With core_clk stopped and the core in reset: core reads and commands get ERROR at once, and
  // STATUS shows the core in reset and not busy. A transfer held for good ends the run.
  task automatic stopped_accesses(string name);
    bit stuck;
    expect_error(1'b0, REG_CORE_STATUS, '0, "CORE_STATUS read", stuck);
    if (!stuck)
      expect_error(1'b0, REG_HISTOGRAM, '0, "histogram read", stuck);
    if (!stuck)
      expect_error(1'b1, REG_COMMAND, CMD_CAPTURE, "capture COMMAND", stuck);
    if (!stuck)
      expect_error(1'b1, REG_COMMAND, CMD_CAMPAIGN, "campaign COMMAND", stuck);
    if (stuck) begin
      verdict(name, "a transfer held with core_clk stopped");
      $display("FAIL %s: the bus is held, %0d sequences ran", test_case, sequences);
      $finish;
    end
    expect_bits(REG_STATUS, 32'h3, 32'h2, {name, ", STATUS with the core in reset"});
  endtask

  // the core out of reset again, then a capture and a campaign
  task automatic stopped_release(string name);
    int set_index;
    core_clock_stopped = 1'b0;
    core_cycles(10);
    fork
      begin
        repeat (2) @(posedge fab_clk);
        #(1.1);
        core_rst_n = 1'b1;
      end
    join_none
    status_stream(STREAM_LIMIT, 1'b1);
    set_index = stream_find(1, 1'b1, 0);
    if (set_index < 0)
      problem("STATUS[1] clear before core_rst_n rose");
    else
      check_status_clear(set_index);
    wait_core_ready(name);
    campaign_settings(name);
    write_ok(REG_IRQ_ENABLE, 32'h1, name);
    capture(SECTOR, name);
    campaign_normal(name);
  endtask

  // power-up: core_clk stopped, both resets low, the fabric leaves its reset
  task automatic run_stopped_power_up();
    string name;
    int clear_index;
    name = $sformatf("power-up with core_clk stopped, start state %s", start_name);
    core_clock_stopped = 1'b1;
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    smp_valid = 1'b1;
    #(0.1);
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    repeat (12) @(posedge fab_clk);
    #(0.7);
    fab_rst_n = 1'b1;
    repeat (6) next_cycle();
    status_stream(10, 1'b0);
    clear_index = stream_value.size() == 0 ? 0 : -1;
    foreach (stream_value[i])
      if (clear_index < 0 && stream_value[i][1] !== 1'b1)
        clear_index = i;
    if (clear_index >= 0)
      problem($sformatf("STATUS 0x%08h after fab_clk edge %0d after fab_rst_n rose, STATUS[1] not set with core_rst_n low",
                        clear_index < stream_value.size() ? stream_value[clear_index] : 'x,
                        clear_index < stream_edge.size() ? stream_edge[clear_index] - fab_rise_edge : 0));
    stopped_accesses(name);
    stopped_release(name);
    verdict(name, "STATUS[1] set, core reads and commands ERROR, then a capture and a campaign");
  endtask

  // later: core_clk stops with the core idle, then core_rst_n falls a delay after a fab_clk edge
  task automatic stopped_later(int delay_ps);
    string name;
    int set_index;
    int cycles;
    name = $sformatf("core_clk stopped, core_rst_n falling %0d ps after a fab_clk edge", delay_ps);
    core_clock_stopped = 1'b1;
    #(5.0);
    fork
      begin
        repeat (3) @(posedge fab_clk);
        #(real'(delay_ps) / 1000.0);
        core_rst_n = 1'b0;
      end
    join_none
    status_stream(12, 1'b0);
    set_index = stream_find(1, 1'b1, 0);
    cycles = -1;
    if (set_index < 0) begin
      problem($sformatf("STATUS[1] not set %0d fab_clk cycles after core_rst_n fell",
                        stream_edge.size() == 0 ? 0 : stream_edge[$] - core_fall_edge));
    end else begin
      cycles = int'(stream_edge[set_index] - core_fall_edge);
      status_set_counts[cycles]++;
      if (cycles > STATUS_SET_MAX)
        problem($sformatf("STATUS[1] set on fab_clk edge %0d after core_rst_n fell, at most %0d", cycles, STATUS_SET_MAX));
    end
    stopped_accesses(name);
    stopped_release(name);
    verdict(name, cycles < 0 ? "STATUS[1] not set" : $sformatf("STATUS[1] set on fab_clk edge %0d after the fall", cycles));
  endtask

  task automatic run_stopped_later();
    start_up();
    campaign_settings("settings");
    capture(SECTOR, "first capture");
    write_ok(REG_IRQ_ENABLE, 32'h1, "settings");
    campaign_normal("first campaign");
    if (problems.size() != 0) begin
      foreach (problems[i])
        $display("  %s", problems[i]);
      $display("FAIL %s: the block does not work before the first reset", test_case);
      $finish;
    end
    foreach (case_fields[i])
      stopped_later(case_fields[i][0]);
    $display("measured stopped-later, core_clk %0.4f ns: STATUS[1] set after core_rst_n falls, fab_clk edge:count%s",
             core_period_ns, counts_text(status_set_counts));
    $display("measured stopped-later, core_clk %0.4f ns: STATUS[1] clear after core_rst_n rises, fab_clk edge:count%s",
             core_period_ns, counts_text(status_clear_counts));
  endtask

  // power-up by the integration rule: both resets low from the start, fab_clk starting late,
  // core_rst_n released after the third fab_clk edge or later

  int core_release_edges = 3;
  int fab_release_edges = 12;

  task automatic force_waiting_command();
    // power-up values of the fabric flops that send a command on the first fab_clk edge: a
    // command waiting, the reset counter at 0, the flags low
    force dut.u_regs.command_waiting = 1'b1;
    force dut.u_regs.reset_count = 4'd0;
    force dut.u_regs.cmd_toggle = 1'b0;
    force dut.u_regs.cmd_code = 2'd1;
    force dut.u_regs.abort_toggle = 1'b0;
    force dut.u_regs.read_toggle = 1'b0;
    force dut.u_regs.fab_reset_flag = 1'b0;
    force dut.u_regs.u_core_reset_sync.stage = 1'b0;
    force dut.u_regs.u_core_reset_sync.q = 1'b0;
    force dut.u_regs.abort_waiting = 1'b0;
    force dut.u_regs.read_queued = 1'b0;
    force dut.u_fab_reset.r1 = 1'b0;
    force dut.u_fab_reset.r2 = 1'b0;
    #(0.05);
    release dut.u_regs.command_waiting;
    release dut.u_regs.reset_count;
    release dut.u_regs.cmd_toggle;
    release dut.u_regs.cmd_code;
    release dut.u_regs.abort_toggle;
    release dut.u_regs.read_toggle;
    release dut.u_regs.fab_reset_flag;
    release dut.u_regs.u_core_reset_sync.stage;
    release dut.u_regs.u_core_reset_sync.q;
    release dut.u_regs.abort_waiting;
    release dut.u_regs.read_queued;
    release dut.u_fab_reset.r1;
    release dut.u_fab_reset.r2;
  endtask

  task automatic run_power_up_late();
    string name;
    longint tallies;
    void'($value$plusargs("core_release=%d", core_release_edges));
    void'($value$plusargs("fab_release=%d", fab_release_edges));
    name = $sformatf("power-up, start state %s, fab_clk from %0.1f ns, core_rst_n after fab_clk edge %0d, fab_rst_n after edge %0d",
                     start_name, fab_start_ns, core_release_edges, fab_release_edges);
    smp_valid = 1'b1;
    res_ready = 1'b1;
    if (start_name == "waiting")
      force_waiting_command();
    #(0.1);
    port_watch_from = 0.0;
    port_watch = 1'b1;
    fork
      begin
        repeat (FAB_RESET_EDGES) @(posedge fab_clk);
        #0.001;
        irq_watch = 1'b1;
      end
      begin
        repeat (core_release_edges) @(posedge fab_clk);
        #(0.1);
        core_rst_n = 1'b1;
      end
      begin
        repeat (fab_release_edges) @(posedge fab_clk);
        #(0.7);
        fab_rst_n = 1'b1;
      end
    join
    repeat (60) next_cycle();
    port_watch = 1'b0;
    irq_watch = 1'b0;
    if (port_faults != 0)
      problem(port_fault_text);
    if (irq_faults != 0)
      problem(irq_fault_text);
    if (sample_beats != 0 || tally_beats != 0)
      problem($sformatf("%0d sample beats and %0d tallies with no command written", sample_beats, tally_beats));
    if (irq_rises != 0)
      problem($sformatf("irq rose %0d times with no command written", irq_rises));
    wait_core_ready(name);
    expect_read(REG_STATUS, 32'h0, {name, ", STATUS"});
    expect_bits(REG_CORE_STATUS, 32'h3, 32'h1, {name, ", CORE_STATUS"});
    expect_read(REG_BEAT_COUNT, 32'h0, {name, ", BEAT_COUNT"});
    expect_read(REG_PASS_COUNT, 32'h0, {name, ", PASS_COUNT"});
    expect_read(REG_IRQ_STATUS, 32'h0, {name, ", IRQ_STATUS"});
    if (problems.size() != 0) begin
      verdict(name, "work, a port or irq before the first command");
      return;
    end
    write_ok(REG_IRQ_ENABLE, 32'h1, name);
    wait_not_busy(name, tallies);
    campaign_settings(name);
    capture(SECTOR, name);
    campaign_normal(name);
    verdict(name, problems.size() == 0 ? "no capture, command or interrupt before the first command" :
            "work, a port or irq before the first command");
  endtask

  // histogram reads by the fab_clk edge after a fabric reset at which they are sampled

  // edges after fab_rst_n rises at which the internal reset ends, the reset flag falls and the
  // first request toggle leaves, sampled at each falling edge
  longint rst_end_edge = -1;
  longint flag_fall_edge = -1;
  longint request_edge = -1;
  logic fab_rst_last = 1'b0;
  logic flag_last = 1'b0;
  logic read_toggle_last = 1'b0;

  always @(negedge fab_clk) begin
    if (fab_rst_last === 1'b1 && dut.fab_rst === 1'b0)
      rst_end_edge = fab_edge - fab_rise_edge;
    if (flag_last === 1'b1 && dut.fab_reset_flag === 1'b0)
      flag_fall_edge = fab_edge - fab_rise_edge;
    if (request_edge < 0 && flag_fall_edge >= 0 && read_toggle_last !== dut.fab_read_toggle)
      request_edge = fab_edge - fab_rise_edge;
    fab_rst_last = dut.fab_rst;
    flag_last = dut.fab_reset_flag;
    read_toggle_last = dut.fab_read_toggle;
  end

  localparam int REQUEST_AFTER_FLAG_MIN = 2;

  // fabric reset pulse; with hold_work a campaign waits with a tally refused. The read is sampled
  // on fab_clk edge read_edge after fab_rst_n rises.
  task automatic read_at_edge(logic [15:0] address, int read_edge, bit hold_work, output string line);
    string name;
    logic [31:0] rdata;
    logic [31:0] value;
    bit error;
    bit stuck;
    int waits;
    int wait_states;
    name = $sformatf("%s read at 0x%04h sampled on fab_clk edge %0d after fab_rst_n rises, %s",
                     address >= REG_HISTOGRAM ? "histogram" : "core register", address, read_edge,
                     hold_work ? "aborted work waiting" : "core idle");
    if (hold_work) begin
      campaign_settings(name);
      res_ready = 1'b0;
      write_ok(REG_COMMAND, CMD_CAMPAIGN, name);
      fork
        wait (res_valid === 1'b1);
        #(20000.0);
      join_any
      disable fork;
      if (res_valid !== 1'b1)
        problem("bench: no tally waiting before the reset");
    end
    next_cycle();
    @(posedge fab_clk);
    #(0.3);
    fab_rst_n = 1'b0;
    repeat (3) @(posedge fab_clk);
    #(0.5);
    rst_end_edge = -1;
    flag_fall_edge = -1;
    request_edge = -1;
    fab_rst_n = 1'b1;
    if (read_edge > 1) begin
      repeat (read_edge - 1) next_cycle();
    end
    drive_address(1'b0, address);
    next_cycle();
    if (bus_ready_sample !== 1'b1 || fab_edge - fab_rise_edge != read_edge)
      problem($sformatf("bench: address phase not sampled on edge %0d", read_edge));
    drive_idle();
    data_phase_end(address, STUCK_LIMIT, rdata, error, waits, stuck);
    wait_states = error ? waits - 1 : waits;
    if (stuck) begin
      res_ready = 1'b1;
      data_phase_end(address, STUCK_LIMIT, rdata, error, waits, stuck);
      problem($sformatf("ahb_hreadyout low for more than %0d cycles", STUCK_LIMIT));
      line = "held";
    end else begin
      line = $sformatf("%0d wait states, %s", wait_states, error ? "ERROR" : "OKAY");
      if (wait_states > RESET_WAITS)
        problem($sformatf("%s after %0d wait states, at most %0d", error ? "ERROR" : "OKAY", wait_states, RESET_WAITS));
    end
    res_ready = 1'b1;
    wait_core_idle(name, value);
    verdict(name, line);
  endtask

  task automatic run_read_edge();
    string line;
    string table_lines [$];
    start_up();
    campaign_settings("settings");
    capture(SECTOR, "first capture");
    write_ok(REG_IRQ_ENABLE, 32'h1, "settings");
    campaign_normal("first campaign");
    if (problems.size() != 0) begin
      foreach (problems[i])
        $display("  %s", problems[i]);
      $display("FAIL %s: the block does not work before the first reset", test_case);
      $finish;
    end

    // request timing, with the core idle
    read_at_edge(REG_CORE_STATUS, 1, 1'b0, line);
    $display("measured read-edge, core_clk %0.4f ns: internal reset ends on edge %0d after fab_rst_n rises, the reset flag falls on edge %0d (%0d cycles later), the first request leaves on edge %0d (%0d after the flag); core register read sampled on edge 1: %s",
             core_period_ns, rst_end_edge, flag_fall_edge, flag_fall_edge - rst_end_edge, request_edge,
             request_edge - flag_fall_edge, line);
    if (request_edge - flag_fall_edge < REQUEST_AFTER_FLAG_MIN || flag_fall_edge < 0 || request_edge < 0)
      $display("FAIL request timing: the first request leaves %0d edges after the reset flag falls, at least %0d",
               request_edge - flag_fall_edge, REQUEST_AFTER_FLAG_MIN);
    read_at_edge(REG_HISTOGRAM, 1, 1'b0, line);
    $display("measured read-edge, core_clk %0.4f ns: histogram read with the core idle sampled on edge 1: %s",
             core_period_ns, line);

    // histogram reads with the aborted work waiting
    for (int read_edge = 1; read_edge <= 22; read_edge++) begin
      read_at_edge(REG_HISTOGRAM + 16'(4 * read_edge), read_edge, 1'b1, line);
      table_lines.push_back($sformatf("measured read-edge, core_clk %0.4f ns: edge %2d | %s", core_period_ns, read_edge,
                                      line));
    end
    $display("measured read-edge, core_clk %0.4f ns: histogram read with the aborted work waiting, by the edge after fab_rst_n rises at which it is sampled",
             core_period_ns);
    foreach (table_lines[i])
      $display("%s", table_lines[i]);
  endtask

  // run
  initial begin
    #0;
    if (case_file != "")
      read_cases();
    case (test_case)
      "port": run_port();
      "power-up": run_power_up();
      "command": run_command();
      "read": run_read();
      "abort": run_abort();
      "stopped-power-up": run_stopped_power_up();
      "stopped-later": run_stopped_later();
      "power-up-late": run_power_up_late();
      "read-edge": run_read_edge();
      default: begin
        $display("FAIL %s: no such case", test_case);
        $finish;
      end
    endcase
    if (failed_sequences == 0 && sequences != 0)
      $display("PASS %s: %0d sequences, core_clk %0.4f ns", test_case, sequences, core_period_ns);
    else
      $display("FAIL %s: %0d of %0d sequences, core_clk %0.4f ns", test_case, failed_sequences, sequences,
               core_period_ns);
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("FAIL %s: watchdog after %0.0f ns", test_case, $realtime);
    $finish;
  end

endmodule
