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

  initial begin
    void'($value$plusargs("case=%s", test_case));
    void'($value$plusargs("start=%s", start_name));
    void'($value$plusargs("cases=%s", case_file));
    void'($value$plusargs("core_period=%f", core_period_ns));
    void'($value$plusargs("core_start=%f", core_start_ns));
  end

  // clocks
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;

  initial begin
    #0;
    #(core_start_ns);
    forever begin
      #(core_period_ns / 2.0);
      core_clk = !core_clk;
    end
  end

  initial begin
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
  logic bus_ready_sample = 1'b1;
  logic resp_sample = 1'b0;
  logic [31:0] rdata_sample = '0;

  always @(posedge fab_clk)
    fab_edge <= fab_edge + 1;

  always @(negedge fab_clk) begin
    bus_ready_sample = ahb_hready;
    resp_sample = ahb_hresp;
    rdata_sample = ahb_hrdata;
  end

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
    read_ok(REG_STATUS, name, status_after);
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
    end else begin
      outcome = $sformatf("OKAY, ran: %0d tallies, busy clear after %0d, %s, CORE_STATUS 0x%0h", tallies,
                          tallies_at_clear - tallies_before, rises == 0 ? "no interrupt" :
                          $sformatf("irq after %0d", irq_rise_tallies - tallies_before), core_status);
      if (tallies != CAMPAIGN_TALLIES)
        problem($sformatf("%0d tallies, expected none or %0d", tallies, CAMPAIGN_TALLIES));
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

  // run
  initial begin
    #0;
    if (test_case != "power-up")
      read_cases();
    case (test_case)
      "port": run_port();
      "power-up": run_power_up();
      "command": run_command();
      "read": run_read();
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
