`timescale 1ns / 1ps

module vber_fabreset_tb;

  localparam int NUM_LANES = 4;
  localparam real FAB_HALF_NS = 1.25;
  localparam real FAB_PHASE_NS = 0.45;
  localparam real DRIVE_DELAY_NS = 0.2;
  localparam real WATCHDOG_NS = 400000.0;
  localparam int WAIT_LIMIT = 100;
  localparam int POLL_LIMIT = 200;
  localparam int LOG_CYCLES = 64;

  // register map
  localparam logic [15:0] REG_ID = 16'h000;
  localparam logic [15:0] REG_COMMAND = 16'h004;
  localparam logic [15:0] REG_STATUS = 16'h008;
  localparam logic [15:0] REG_IRQ_STATUS = 16'h00C;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h010;
  localparam logic [15:0] REG_SECTOR_WORDS = 16'h014;
  localparam logic [15:0] REG_CODEWORD = 16'h018;
  localparam logic [15:0] REG_POLICY = 16'h01C;
  localparam logic [15:0] REG_STEPS = 16'h020;
  localparam logic [15:0] REG_FIT = 16'h024;
  localparam logic [15:0] REG_DETECTOR = 16'h028;
  localparam logic [15:0] REG_NOISE_SEED = 16'h02C;
  localparam logic [15:0] REG_PRBS_SEED = 16'h030;
  localparam logic [15:0] REG_NOISE_AMP = 16'h040;
  localparam logic [15:0] REG_CORE_STATUS = 16'h080;
  localparam logic [15:0] REG_PASS_COUNT = 16'h08C;
  localparam logic [15:0] REG_BEAT_COUNT = 16'h094;

  localparam logic [31:0] ID_VALUE = {16'h5642, 8'h02, 8'(NUM_LANES)};
  localparam logic [31:0] CMD_CAPTURE = 32'h1;
  localparam logic [31:0] CMD_CAMPAIGN = 32'h2;
  localparam logic [31:0] STATUS_CAPTURE_BUSY = 32'h5;

  // A COMMAND write straight after a SECTOR_WORDS write (k = 0) waits max(15 - 0, 1) cycles for
  // the settings check. The internal reset asserts on the second fab_clk edge after fab_rst_n
  // falls, and the registers may hold their defaults for up to five cycles after it rises.
  localparam int COMMAND_WAITS = 15;
  localparam int RESET_EDGES = 2;
  localparam int RESET_HOLD_CYCLES = 5;
  localparam int FIRST_ACCESS_WAITS = 21;
  localparam int LONG_WORDS = 1000;
  localparam int SHORT_WORDS = 5;

  // clocks
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;

  real core_period_ns = 0.7407;
  string sequences = "all";

  initial begin
    void'($value$plusargs("core_period=%f", core_period_ns));
    void'($value$plusargs("sequences=%s", sequences));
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

  // interconnect
  // With select_reset set, the data-phase select resets with HRESETn, so that the bus is ready
  // from the moment fab_rst_n falls (the default slave). With it clear, the select is not reset and
  // the bus stays in the slave's data phase until the slave itself ends the transfer.
  bit select_reset = 1'b1;
  logic data_phase = 1'b0;
  wire select_rst_n = fab_rst_n | !select_reset;

  assign ahb_hready = data_phase ? ahb_hreadyout : 1'b1;

  always @(posedge fab_clk or negedge select_rst_n) begin
    if (!select_rst_n)
      data_phase <= 1'b0;
    else if (ahb_hready)
      data_phase <= ahb_hsel && ahb_htrans[1];
  end

  // edge count and port samples, taken in the middle of each fab_clk cycle
  longint fab_edge = 0;
  logic bus_ready_sample = 1'b1;
  logic resp_sample = 1'b0;
  logic [31:0] rdata_sample = '0;

  bit logging = 1'b0;
  longint log_base = 0;
  logic log_ready [LOG_CYCLES];
  logic log_resp [LOG_CYCLES];
  logic log_irq [LOG_CYCLES];

  always @(posedge fab_clk)
    fab_edge <= fab_edge + 1;

  always @(negedge fab_clk) begin
    bus_ready_sample = ahb_hready;
    resp_sample = ahb_hresp;
    rdata_sample = ahb_hrdata;
    if (logging && fab_edge >= log_base && fab_edge - log_base < LOG_CYCLES) begin
      log_ready[fab_edge - log_base] = ahb_hreadyout;
      log_resp[fab_edge - log_base] = ahb_hresp;
      log_irq[fab_edge - log_base] = irq;
    end
  end

  // sample and result streams
  // Beats are offered in every cycle, so a capture that runs takes one in each cycle of smp_ready.
  longint beats_taken = 0;
  longint result_beats = 0;
  int unknown_cycles = 0;
  bit stream_checks = 1'b0;
  bit beat_moved = 1'b0;

  always @(negedge core_clk) begin
    beat_moved = 1'b0;
    if (stream_checks) begin
      if ($isunknown(smp_ready) || $isunknown(res_valid))
        unknown_cycles++;
      if (smp_valid && smp_ready === 1'b1) begin
        beats_taken++;
        beat_moved = 1'b1;
      end
      if (res_valid === 1'b1)
        result_beats++;
    end
  end

  always @(posedge core_clk) begin
    if (beat_moved)
      smp_data <= smp_data + 64'h0101_0101_0101_0101;
  end

  // problems of the running sequence, counted by the part of the outcome that they concern
  localparam int PART_BENCH = 0;
  localparam int PART_TRANSFER = 1;
  localparam int PART_IRQ = 2;
  localparam int PART_COMMAND = 3;
  localparam int PART_REGISTERS = 4;
  localparam int PART_NEXT = 5;
  localparam int PARTS = 6;
  string part_name [PARTS] = '{"bench", "transfer", "irq", "command", "registers", "next capture"};
  int part_problems [PARTS];
  int part = PART_BENCH;
  string problems [$];
  int failed_sequences = 0;
  int total_sequences = 0;
  string failed_list = "";

  function automatic void problem(string message);
    problems.push_back(message);
    part_problems[part]++;
  endfunction

  function automatic void clear_problems();
    problems.delete();
    foreach (part_problems[i])
      part_problems[i] = 0;
  endfunction

  function automatic string verdicts();
    string text;
    text = "";
    for (int i = PART_TRANSFER; i < PARTS; i++)
      text = {text, i == PART_TRANSFER ? "" : ", ", part_name[i], part_problems[i] == 0 ? " ok" : " FAIL"};
    if (part_problems[PART_BENCH] != 0)
      text = {text, ", bench FAIL"};
    return text;
  endfunction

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

  // address phase, held until the bus is ready; returns the edge that sampled it
  task automatic address_phase(bit write, logic [15:0] address, output longint sample_edge, output bit stuck);
    int cycles;
    cycles = 0;
    stuck = 1'b0;
    drive_address(write, address);
    do begin
      next_cycle();
      cycles++;
    end while (bus_ready_sample !== 1'b1 && cycles <= WAIT_LIMIT);
    sample_edge = fab_edge;
    if (bus_ready_sample !== 1'b1) begin
      stuck = 1'b1;
      problem($sformatf("address phase at 0x%04h never accepted", address));
    end
  endtask

  task automatic data_phase_end(logic [15:0] address, output logic [31:0] rdata, output bit error, output int waits);
    waits = 0;
    forever begin
      next_cycle();
      if (bus_ready_sample === 1'b1)
        break;
      waits++;
      if (waits > WAIT_LIMIT) begin
        problem($sformatf("transfer at 0x%04h stuck in wait states", address));
        break;
      end
    end
    rdata = rdata_sample;
    error = resp_sample;
    if ($isunknown(resp_sample))
      problem($sformatf("unknown ahb_hresp at 0x%04h", address));
  endtask

  task automatic access(bit write, logic [15:0] address, logic [31:0] wdata,
                        output logic [31:0] rdata, output bit error, output int waits);
    longint sample_edge;
    bit stuck;
    address_phase(write, address, sample_edge, stuck);
    drive_idle();
    ahb_hwdata = wdata;
    if (stuck) begin
      rdata = 'x;
      error = 1'b1;
      waits = 0;
      return;
    end
    data_phase_end(address, rdata, error, waits);
  endtask

  task automatic write_ok(logic [15:0] address, logic [31:0] data, string what);
    logic [31:0] rdata;
    bit error;
    int waits;
    access(1'b1, address, data, rdata, error, waits);
    if (error !== 1'b0)
      problem($sformatf("%s: write of 0x%04h got ERROR", what, address));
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

  // SECTOR_WORDS write and a COMMAND write in the next address phase, so that the command waits
  // the whole settings check; returns at the drive point after the edge that sampled the command
  task automatic settings_then_command(logic [31:0] words, logic [31:0] command, output longint command_edge);
    longint sample_edge;
    bit stuck;
    address_phase(1'b1, REG_SECTOR_WORDS, sample_edge, stuck);
    drive_address(1'b1, REG_COMMAND);
    ahb_hwdata = words;
    next_cycle();
    command_edge = fab_edge;
    if (bus_ready_sample !== 1'b1 || resp_sample !== 1'b0)
      problem("SECTOR_WORDS write before the command did not complete OKAY with no wait state");
    drive_idle();
    ahb_hwdata = command;
  endtask

  task automatic poll_core_idle(string what, output logic [31:0] value);
    for (int i = 0; i < POLL_LIMIT; i++) begin
      read_ok(REG_CORE_STATUS, what, value);
      if (value[0] === 1'b1)
        return;
    end
    problem($sformatf("%s: the core never became idle", what));
  endtask

  // fabric registers: address, reset value, and a value unlike it for the configuration
  localparam int FABRIC_REGS = 28;
  logic [15:0] fabric_address [FABRIC_REGS];
  logic [31:0] fabric_default [FABRIC_REGS];
  logic [31:0] fabric_setting [FABRIC_REGS];
  bit fabric_configured [FABRIC_REGS];

  initial begin
    fabric_address[0] = REG_ID;
    fabric_default[0] = ID_VALUE;
    fabric_address[1] = REG_STATUS;
    fabric_default[1] = 32'h0;
    fabric_address[2] = REG_IRQ_STATUS;
    fabric_default[2] = 32'h0;
    fabric_address[3] = REG_IRQ_ENABLE;
    fabric_default[3] = 32'h0;
    fabric_setting[3] = 32'h3;
    fabric_address[4] = REG_SECTOR_WORDS;
    fabric_default[4] = 32'd2560;
    fabric_address[5] = REG_CODEWORD;
    fabric_default[5] = 32'd256;
    fabric_setting[5] = 32'd100;
    fabric_address[6] = REG_POLICY;
    fabric_default[6] = 32'h0004_0010;
    fabric_setting[6] = 32'h0002_0008;
    fabric_address[7] = REG_STEPS;
    fabric_default[7] = 32'h0800_1F40;
    fabric_setting[7] = 32'h0A02_1E21;
    fabric_address[8] = REG_FIT;
    fabric_default[8] = 32'h0000_0040;
    fabric_setting[8] = 32'h0003_0020;
    fabric_address[9] = REG_DETECTOR;
    fabric_default[9] = 32'd24;
    fabric_setting[9] = 32'd17;
    fabric_address[10] = REG_NOISE_SEED;
    fabric_default[10] = 32'h1234_5678;
    fabric_setting[10] = 32'h2468_ACE1;
    fabric_address[11] = REG_PRBS_SEED;
    fabric_default[11] = 32'h7FFF_FFFF;
    fabric_setting[11] = 32'h1357_BDF0;
    for (int i = 0; i < 16; i++) begin
      fabric_address[12 + i] = REG_NOISE_AMP + 16'(4 * i);
      fabric_default[12 + i] = 32'(16 * i);
      fabric_setting[12 + i] = 32'(255 - 3 * i);
    end
    foreach (fabric_configured[i])
      fabric_configured[i] = (i == 3) || (i >= 5);
  end

  task automatic configure();
    foreach (fabric_address[i])
      if (fabric_configured[i])
        write_ok(fabric_address[i], fabric_setting[i], "configuration");
    foreach (fabric_address[i])
      if (fabric_configured[i])
        expect_read(fabric_address[i], fabric_setting[i], "configuration read back");
  endtask

  task automatic check_defaults(string what);
    foreach (fabric_address[i])
      expect_read(fabric_address[i], fabric_default[i], what);
  endtask

  // a short capture at five words, which must run to its end and raise IRQ_STATUS[1]
  task automatic short_capture(string what);
    longint command_edge;
    longint beats_before;
    logic [31:0] rdata;
    logic [31:0] value;
    bit error;
    int waits;
    write_ok(REG_IRQ_ENABLE, 32'h2, what);
    beats_before = beats_taken;
    settings_then_command(SHORT_WORDS, CMD_CAPTURE, command_edge);
    data_phase_end(REG_COMMAND, rdata, error, waits);
    if (error !== 1'b0 || waits != COMMAND_WAITS)
      problem($sformatf("%s: capture after SECTOR_WORDS %0d got %s after %0d wait states, expected OKAY after %0d",
                        what, SHORT_WORDS, error ? "ERROR" : "OKAY", waits, COMMAND_WAITS));
    expect_read(REG_STATUS, STATUS_CAPTURE_BUSY, {what, ", STATUS after the capture command"});
    for (int i = 0; i < POLL_LIMIT; i++) begin
      read_ok(REG_STATUS, what, value);
      if (value[0] !== 1'b1)
        break;
    end
    if (value !== 32'h0)
      problem($sformatf("%s: STATUS 0x%08h at the end of the capture", what, value));
    if (beats_taken - beats_before != 2 * SHORT_WORDS)
      problem($sformatf("%s: capture took %0d beats, expected %0d", what, beats_taken - beats_before, 2 * SHORT_WORDS));
    expect_read(REG_IRQ_STATUS, 32'h2, what);
    if (irq !== 1'b1)
      problem($sformatf("%s: irq %b with IRQ_STATUS[1] and IRQ_ENABLE[1] set", what, irq));
    poll_core_idle(what, value);
    if (value[1] !== 1'b0)
      problem($sformatf("%s: CORE_STATUS 0x%08h calls the capture aborted", what, value));
  endtask

  // fabric reset pulse, from the drive point after the command's address edge
  longint fall_edge = 0;
  longint rise_edge = 0;
  logic irq_at_fall = 1'b0;
  bit reset_done = 1'b0;

  task automatic pulse_fab_reset(int cycle, int low_edges, real fall_delay, real rise_delay);
    repeat (cycle) @(posedge fab_clk);
    if (cycle > 0)
      #(DRIVE_DELAY_NS);
    #(fall_delay);
    irq_at_fall = irq;
    fab_rst_n = 1'b0;
    drive_idle();
    fall_edge = fab_edge;
    repeat (low_edges) @(posedge fab_clk);
    #(rise_delay);
    fab_rst_n = 1'b1;
    rise_edge = fab_edge;
    reset_done = 1'b1;
  endtask

  // One sequence: configure, a capture that waits for the settings check, and fab_rst_n falling
  // in cycle k of that wait. The transfer ends OKAY once the internal reset asserts, and the
  // command has no effect, unless the check ended before that. The check ends with cycle 14 and
  // the transfer with cycle 15, so the command is accepted, and then ended by the reset as a
  // running capture is, when the transfer ends no later than the second edge after the fall
  // (k of 14 and up). At k = 13 the check ends on that very edge, and the reset ends the transfer.
  task automatic reset_in_wait(int k, bit hold);
    string bus_name;
    longint command_edge;
    longint beats_before;
    longint results_before;
    longint beats;
    int low_edges;
    int reset_cycle;
    int last_cycle;
    int ready_cycle;
    real fall_delay;
    real rise_delay;
    bit accepted;
    logic aborted;
    logic [31:0] rdata;
    logic [31:0] value;
    bit error;
    int waits;
    longint sample_edge;
    bit stuck;

    clear_problems();
    part = PART_BENCH;
    bus_name = hold ? "hold" : "reset";
    select_reset = !hold;
    accepted = k >= COMMAND_WAITS - 1;
    low_edges = RESET_EDGES + k % 3;
    fall_delay = 0.1 + 0.5 * real'(k % 4) + (hold ? 0.0 : 0.15);
    rise_delay = 0.4 + 0.55 * real'((k + 1) % 4);

    configure();
    if (irq !== 1'b1)
      problem("bench: irq is low before the reset, so its fall would go unseen");
    beats_before = beats_taken;
    results_before = result_beats;

    settings_then_command(LONG_WORDS, CMD_CAPTURE, command_edge);
    log_base = command_edge;
    logging = 1'b1;
    reset_done = 1'b0;
    fork
      pulse_fab_reset(k, low_edges, fall_delay, rise_delay);
    join_none
    wait (reset_done);
    next_cycle();
    if (fall_edge - command_edge != k || rise_edge - fall_edge != low_edges)
      problem($sformatf("bench: fab_rst_n fell in cycle %0d and stayed low %0d edges", fall_edge - command_edge,
                        rise_edge - fall_edge));

    // odd k: an ID read in the first cycle after the rise; even k: the bus idle for the hold time
    part = PART_REGISTERS;
    if (k % 2 == 1) begin
      last_cycle = int'(rise_edge - command_edge) + 1;
      address_phase(1'b0, REG_ID, sample_edge, stuck);
      drive_idle();
      if (!stuck) begin
        if (sample_edge != rise_edge + 2)
          problem($sformatf("ID read in the first cycle after the reset sampled %0d edges after the rise",
                            sample_edge - rise_edge));
        data_phase_end(REG_ID, rdata, error, waits);
        if (error !== 1'b0 || rdata !== ID_VALUE)
          problem($sformatf("ID read in the first cycle after the reset: %s, 0x%08h", error ? "ERROR" : "OKAY", rdata));
        if (waits > FIRST_ACCESS_WAITS)
          problem($sformatf("ID read in the first cycle after the reset took %0d wait states, at most %0d",
                            waits, FIRST_ACCESS_WAITS));
      end
    end else begin
      last_cycle = int'(rise_edge - command_edge) + 1 + RESET_HOLD_CYCLES;
      repeat (RESET_HOLD_CYCLES + 1) next_cycle();
    end
    logging = 1'b0;

    // the ports, cycle by cycle from the command's address edge
    reset_cycle = k + RESET_EDGES;
    ready_cycle = -1;
    part = PART_BENCH;
    if (irq_at_fall !== 1'b1)
      problem("bench: irq low when fab_rst_n fell");
    part = PART_TRANSFER;
    for (int j = 0; j <= last_cycle && j < LOG_CYCLES; j++) begin
      if (ready_cycle < 0 && log_ready[j] === 1'b1)
        ready_cycle = j;
      if (log_resp[j] !== 1'b0)
        problem($sformatf("cycle %0d: ahb_hresp %b, expected 0", j, log_resp[j]));
      if (j < reset_cycle) begin
        // The default slave ends the bus's data phase at the fall, so the slave's own ready in the
        // cycle before its internal reset is left open there.
        if (!hold && j == reset_cycle - 1 && j < COMMAND_WAITS)
          continue;
        if (log_ready[j] !== (j >= COMMAND_WAITS))
          problem($sformatf("cycle %0d: ahb_hreadyout %b, expected %b (%s)", j, log_ready[j], j >= COMMAND_WAITS,
                            j < COMMAND_WAITS ? "settings check running" : "wait over"));
      end else begin
        if (log_ready[j] !== 1'b1)
          problem($sformatf("cycle %0d: ahb_hreadyout %b, expected 1 (internal reset asserted at cycle %0d)", j,
                            log_ready[j], reset_cycle));
        part = PART_IRQ;
        if (log_irq[j] !== 1'b0)
          problem($sformatf("cycle %0d: irq %b, expected 0 (internal reset asserted at cycle %0d)", j, log_irq[j],
                            reset_cycle));
        part = PART_TRANSFER;
      end
    end

    // registers, the core and the streams after the reset
    part = PART_REGISTERS;
    check_defaults("defaults after the reset");
    part = PART_COMMAND;
    poll_core_idle("after the reset", value);
    aborted = value[1];
    if (value[0] === 1'b1 && value[1] !== accepted)
      problem($sformatf("CORE_STATUS 0x%08h after the reset: last command %s, expected %s", value,
                        value[1] ? "aborted" : "not aborted", accepted ? "aborted (accepted, ended by the reset)" :
                        "not aborted (the command has no effect)"));
    part = PART_REGISTERS;
    expect_read(REG_STATUS, 32'h0, "STATUS with the core idle after the reset");
    expect_read(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS with the core idle after the reset");
    part = PART_IRQ;
    if (irq !== 1'b0)
      problem($sformatf("irq %b after the reset", irq));
    part = PART_COMMAND;
    beats = beats_taken - beats_before;
    if (!accepted && beats != 0)
      problem($sformatf("%0d sample beats taken for a command that should have no effect", beats));
    if (accepted && beats >= 2 * LONG_WORDS)
      problem($sformatf("the capture ran to its end (%0d beats) instead of being ended by the reset", beats));
    if (result_beats != results_before)
      problem($sformatf("%0d result beats from a capture", result_beats - results_before));
    if (unknown_cycles != 0)
      problem($sformatf("smp_ready or res_valid unknown in %0d core cycles", unknown_cycles));

    part = PART_NEXT;
    short_capture("next capture");

    $display("%s k=%0d bus=%s: %s; reset low %0d edges, ahb_hreadyout high from cycle %0d, command %s (CORE_STATUS[1] %b, %0d beats)",
             problems.size() == 0 ? "PASS" : "FAIL", k, bus_name, verdicts(), low_edges, ready_cycle,
             aborted === 1'b1 ? "accepted and ended by the reset" : "without effect", aborted, beats);
    if (problems.size() != 0) begin
      foreach (problems[i])
        $display("  %s", problems[i]);
      $display("  expected: ahb_hreadyout high from cycle %0d, command %s", reset_cycle < COMMAND_WAITS ? reset_cycle :
               COMMAND_WAITS, accepted ? "accepted and ended by the reset" : "without effect");
      failed_sequences++;
      failed_list = {failed_list, $sformatf(" k=%0d/%s", k, bus_name)};
    end
  endtask

  // One campaign of eight tallies (20 words, codewords of 16 symbols, one pass at steps 0 to 3),
  // run to its end before each sequence at the end of a COMMAND wait.
  localparam int CAMPAIGN_WORDS = 20;
  localparam logic [31:0] CAMPAIGN_CODEWORD = 32'd16;
  localparam int CAMPAIGN_TALLIES = 8;
  localparam int END_CASES = 8;
  localparam int END_K [END_CASES] = '{0, 3, 8, 12, 13, 14, 15, 20};

  task automatic campaign_before(output logic [31:0] beats, output logic [31:0] passes);
    longint command_edge;
    logic [31:0] rdata;
    logic [31:0] value;
    bit error;
    int waits;
    write_ok(REG_CODEWORD, CAMPAIGN_CODEWORD, "campaign before");
    write_ok(REG_POLICY, 32'h0001_0010, "campaign before");
    write_ok(REG_STEPS, 32'h0800_1340, "campaign before");
    settings_then_command(CAMPAIGN_WORDS, CMD_CAPTURE, command_edge);
    data_phase_end(REG_COMMAND, rdata, error, waits);
    if (error !== 1'b0)
      problem("campaign before: capture command got ERROR");
    for (int i = 0; i < POLL_LIMIT; i++) begin
      read_ok(REG_STATUS, "campaign before", value);
      if (value[0] !== 1'b1)
        break;
    end
    write_ok(REG_COMMAND, CMD_CAMPAIGN, "campaign before");
    for (int i = 0; i < 4 * POLL_LIMIT; i++) begin
      read_ok(REG_STATUS, "campaign before", value);
      if (value[0] !== 1'b1)
        break;
    end
    if (value !== 32'h0)
      problem($sformatf("campaign before: STATUS 0x%08h at its end", value));
    read_ok(REG_BEAT_COUNT, "campaign before", beats);
    read_ok(REG_PASS_COUNT, "campaign before", passes);
    if (beats !== CAMPAIGN_TALLIES)
      problem($sformatf("campaign before: BEAT_COUNT %0d, expected %0d", beats, CAMPAIGN_TALLIES));
    write_ok(REG_IRQ_STATUS, 32'h3, "campaign before");
  endtask

  // A CODEWORD write, k idle cycles, and a campaign COMMAND, whose last wait cycle ends on edge E2
  // of the transfer. fab_rst_n falls in the cycle before E1 = E2 - 1 + late, so the internal reset
  // asserts on E2 itself (late 0) or one edge after it (late 1). In both the transfer completes
  // OKAY on E2 before the reset can end it, so the command is accepted and the reset ends it.
  task automatic reset_at_command_end(int k, int late);
    string name;
    longint sample_edge;
    longint command_edge;
    longint fall_cycle;
    longint beats_before;
    longint results_before;
    int waits_expected;
    int low_edges;
    real fall_delay;
    bit stuck;
    logic [31:0] beats_previous;
    logic [31:0] passes_previous;
    logic [31:0] rdata;
    logic [31:0] value;
    logic [31:0] beats;
    logic [31:0] passes;
    bit error;
    int waits;

    clear_problems();
    part = PART_BENCH;
    select_reset = 1'b0;
    name = $sformatf("end k=%0d reset=E2%s", k, late ? "+1" : "");
    waits_expected = COMMAND_WAITS - k > 1 ? COMMAND_WAITS - k : 1;
    low_edges = 4;
    fall_delay = 0.3 + 0.6 * real'(k % 4);

    campaign_before(beats_previous, passes_previous);
    write_ok(REG_IRQ_ENABLE, 32'h3, "settings");
    beats_before = beats_taken;
    results_before = result_beats;

    // CODEWORD, k idle cycles, COMMAND
    address_phase(1'b1, REG_CODEWORD, sample_edge, stuck);
    ahb_hwdata = CAMPAIGN_CODEWORD;
    if (k == 0)
      drive_address(1'b1, REG_COMMAND);
    else
      drive_idle();
    next_cycle();
    if (bus_ready_sample !== 1'b1 || resp_sample !== 1'b0)
      problem("CODEWORD write before the command did not complete OKAY with no wait state");
    if (k > 0) begin
      repeat (k - 1) next_cycle();
      drive_address(1'b1, REG_COMMAND);
      next_cycle();
    end
    command_edge = fab_edge;
    drive_idle();
    ahb_hwdata = CMD_CAMPAIGN;

    // fall in the cycle before E1, from the drive point after the command's address edge
    fall_cycle = command_edge + waits_expected - 1 + late;
    reset_done = 1'b0;
    fork
      begin
        if (fall_cycle > command_edge) begin
          repeat (fall_cycle - command_edge) @(posedge fab_clk);
          #(fall_delay);
        end else begin
          #(fall_delay - DRIVE_DELAY_NS);
        end
        fab_rst_n = 1'b0;
        drive_idle();
        fall_edge = fab_edge;
        repeat (low_edges) @(posedge fab_clk);
        #(0.6);
        fab_rst_n = 1'b1;
        rise_edge = fab_edge;
        reset_done = 1'b1;
      end
    join_none

    part = PART_TRANSFER;
    data_phase_end(REG_COMMAND, rdata, error, waits);
    if (error !== 1'b0 || waits != waits_expected)
      problem($sformatf("COMMAND got %s after %0d wait states, expected OKAY after %0d", error ? "ERROR" : "OKAY", waits,
                        waits_expected));
    wait (reset_done);
    next_cycle();
    part = PART_BENCH;
    if (fall_edge != fall_cycle)
      problem($sformatf("bench: fab_rst_n fell after edge %0d of the command, expected %0d", fall_edge - command_edge,
                        fall_cycle - command_edge));
    repeat (RESET_HOLD_CYCLES + 1) next_cycle();

    // the command, accepted and ended by the reset
    part = PART_COMMAND;
    poll_core_idle("after the reset", value);
    read_ok(REG_BEAT_COUNT, "after the reset", beats);
    read_ok(REG_PASS_COUNT, "after the reset", passes);
    if (value[1] !== 1'b1)
      problem($sformatf("CORE_STATUS 0x%08h after the reset, expected the command aborted", value));
    if (beats !== 32'd0)
      problem($sformatf("BEAT_COUNT %0d after the reset (%0d before the command), expected 0", beats, beats_previous));
    if (beats_taken != beats_before)
      problem($sformatf("%0d sample beats taken for a campaign", beats_taken - beats_before));
    if (result_beats != results_before)
      problem($sformatf("%0d tallies for a command that the reset ended", result_beats - results_before));
    part = PART_REGISTERS;
    expect_read(REG_STATUS, 32'h0, "STATUS with the core idle after the reset");
    part = PART_IRQ;
    expect_read(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS with the core idle after the reset");
    if (irq !== 1'b0)
      problem($sformatf("irq %b after the reset", irq));

    part = PART_NEXT;
    short_capture("next capture");

    $display("%s %s: %s; COMMAND OKAY after %0d wait states, CORE_STATUS 0x%03h, BEAT_COUNT %0d (%0d before), PASS_COUNT %0d (%0d before)",
             problems.size() == 0 ? "PASS" : "FAIL", name, verdicts(), waits, value, beats, beats_previous, passes,
             passes_previous);
    if (problems.size() != 0) begin
      foreach (problems[i])
        $display("  %s", problems[i]);
      $display("  expected: command accepted and ended by the reset (CORE_STATUS[1] 1, BEAT_COUNT 0, no interrupt)");
      failed_sequences++;
      failed_list = {failed_list, " ", name};
    end
  endtask

  // power-on, a first capture, then every k with each kind of interconnect
  initial begin
    logic [31:0] value;
    repeat (12) @(posedge fab_clk);
    #(0.7);
    fab_rst_n = 1'b1;
    repeat (5) @(posedge core_clk);
    #(0.2);
    core_rst_n = 1'b1;
    smp_valid = 1'b1;
    repeat (4) next_cycle();
    stream_checks = 1'b1;
    for (int i = 0; i < POLL_LIMIT; i++) begin
      read_ok(REG_STATUS, "power-on", value);
      if (value[1] === 1'b0)
        break;
    end
    short_capture("first capture");
    if (problems.size() != 0) begin
      foreach (problems[i])
        $display("  %s", problems[i]);
      $display("FAIL fab-reset-wait: the block does not work before the first reset");
      $finish;
    end

    if (sequences != "end") begin
      for (int hold = 1; hold >= 0; hold--)
        for (int k = 0; k <= COMMAND_WAITS; k++) begin
          reset_in_wait(k, hold[0]);
          total_sequences++;
        end
    end
    for (int i = 0; i < END_CASES; i++)
      for (int late = 0; late <= 1; late++) begin
        reset_at_command_end(END_K[i], late);
        total_sequences++;
      end

    $display("fab-reset-wait: %0d sequences, core_clk %0.4f ns", total_sequences, core_period_ns);
    if (failed_sequences == 0)
      $display("PASS fab-reset-wait");
    else
      $display("FAIL fab-reset-wait: %0d of %0d sequences:%s", failed_sequences, total_sequences, failed_list);
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("FAIL fab-reset-wait: watchdog after %0.0f ns", $realtime);
    $finish;
  end

endmodule
