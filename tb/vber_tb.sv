`timescale 1ns / 1ps

module vber_tb;

  localparam int NUM_LANES = 4;
  localparam int MAX_SECTOR_BEATS = 5120;
  localparam int MAX_BEATS = 8192;
  localparam int MAX_CONFIG = 64;
  localparam int MAX_STATUS = 64;
  localparam real FAB_PERIOD_NS = 2.5;

  // outputs of a synchronously reset flop may still move for this many edges after the reset falls
  localparam int RESET_GRACE_EDGES = 4;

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
  localparam logic [15:0] REG_PASS_CYCLES = 16'h084;
  localparam logic [15:0] REG_TURNAROUND_CYCLES = 16'h088;
  localparam logic [15:0] REG_PASS_COUNT = 16'h08C;
  localparam logic [15:0] REG_STALL_CYCLES = 16'h090;
  localparam logic [15:0] REG_BEAT_COUNT = 16'h094;
  localparam logic [15:0] REG_FIT_SLOPE = 16'h098;
  localparam logic [15:0] REG_FIT_INTERCEPT = 16'h09C;
  localparam logic [15:0] REG_FIT_PREDICTION = 16'h0A0;
  localparam logic [15:0] REG_FIT_STEPS = 16'h0A4;
  localparam logic [15:0] REG_LANE_STATE = 16'h0C0;
  localparam logic [15:0] HIST_BASE = 16'h1000;

  localparam logic [31:0] CMD_CAPTURE = 32'h1;
  localparam logic [31:0] CMD_CAMPAIGN = 32'h2;
  localparam logic [31:0] CMD_ABORT = 32'h4;

  // clocks and resets
  real core_period_ns = 0.7407;
  real fab_phase_ns = 0.0;
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;

  // sample stream
  logic smp_valid = 1'b0;
  logic [63:0] smp_data = '0;
  wire smp_ready;

  // result stream
  logic res_ready = 1'b0;
  wire res_valid;
  wire [63:0] res_data;

  // ahb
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

  vber dut (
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

  // bench state
  string test_name = "workload";
  string case_name = "";
  string case_root = "tests/cases";
  int unsigned seed = 1;
  int unsigned random_state = 32'h1;
  int errors = 0;
  bit judge = 1'b0;
  longint core_cycle = 0;
  longint fab_cycle = 0;
  int core_low_edges = 0;
  int fab_low_edges = 0;
  real watchdog_ns = 400000.0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.3f ns [%s] %s", $realtime, test_name, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE  %0.3f ns [%s] %s", $realtime, test_name, message);
  endfunction

  // xorshift, so that runs repeat on every simulator
  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  initial begin
    real half;
    longint edge_index;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.7407;
    half = core_period_ns / 2.0;
    core_clk = 1'b0;
    edge_index = 0;
    #(half);
    forever begin
      core_clk = ~core_clk;
      edge_index++;
      #(half * real'(edge_index + 1) - $realtime);
    end
  end

  initial begin
    int unsigned plus_seed;
    if ($value$plusargs("seed=%d", plus_seed))
      seed = plus_seed;
    fab_phase_ns = 0.3 + 0.001 * real'((seed * 977) % 2000);
    fab_clk = 1'b0;
    #(fab_phase_ns);
    forever begin
      fab_clk = 1'b1;
      #(FAB_PERIOD_NS / 2.0);
      fab_clk = 1'b0;
      #(FAB_PERIOD_NS / 2.0);
    end
  end

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  always @(posedge fab_clk)
    fab_cycle <= fab_cycle + 1;

  // bus: the data-phase slave's ready, else the default slave's
  logic data_phase = 1'b0;
  assign ahb_hready = data_phase ? ahb_hreadyout : 1'b1;

  always @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n)
      data_phase <= 1'b0;
    else if (ahb_hready)
      data_phase <= ahb_hsel && ahb_htrans[1];
  end

  // case files
  logic [31:0] config_file [0:2*MAX_CONFIG];
  logic [63:0] sector_file [0:MAX_SECTOR_BEATS-1];
  logic [63:0] beats_file [0:MAX_BEATS];
  logic [31:0] hist_file [0:NUM_LANES*256-1];
  logic [31:0] status_file [0:2*MAX_STATUS];
  int sector_words = 0;
  int cw_symbols = 0;
  int codewords_per_pass = 0;
  int expect_count = 0;
  logic [31:0] case_max_passes = 0;

  // scoreboard state
  bit campaign_open = 1'b0;
  bit capture_open = 1'b0;
  bit expect_on = 1'b0;
  int rx_count = 0;
  logic [63:0] rx_beat [0:MAX_BEATS-1];
  longint rx_cycle [0:MAX_BEATS-1];
  longint rx_refused [0:MAX_BEATS-1];
  longint refused_total = 0;
  int stall_seen = 0;
  bit core_fresh = 1'b0;
  int smp_taken = 0;

  `include "ahb_master.svh"
  `include "stream_agents.svh"
  `include "bench_checks.svh"
  `include "bench_tests.svh"

  // watchdog
  initial begin
    forever begin
      #(1000.0);
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: %s still running after %0.0f ns", test_name, watchdog_ns));
        finish_bench();
      end
    end
  end

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors in %s", errors, test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // each test runs in a process of its own, started once both resets have acted
  localparam int TEST_WORKLOAD = 1;
  localparam int TEST_BACKPRESSURE = 2;
  localparam int TEST_WAITVALID = 3;
  localparam int TEST_CORE_RESET = 4;
  localparam int TEST_FAB_RESET = 5;
  localparam int TEST_CONFIG_ABORT = 6;
  localparam int TEST_REGISTERS = 7;
  localparam int TEST_SHORT_CODEWORD = 8;
  localparam int TEST_FAB_RESET_READ = 9;
  localparam int TEST_HIST_PRELOAD = 10;

  int test_id = 0;
  bit test_finished = 1'b0;

  initial begin
    string name;
    int unsigned plus_seed;
    if ($value$plusargs("test=%s", name))
      test_name = name;
    if ($value$plusargs("cases=%s", name))
      case_root = name;
    if ($value$plusargs("seed=%d", plus_seed))
      seed = plus_seed;
    random_state = (seed * 32'h9E3779B9) ^ 32'h5BD1E995;
    if (random_state == 0)
      random_state = 1;
    reset_all();
    if (test_name == "workload")
      test_id = TEST_WORKLOAD;
    else if (test_name == "backpressure")
      test_id = TEST_BACKPRESSURE;
    else if (test_name == "waitvalid")
      test_id = TEST_WAITVALID;
    else if (test_name == "core_reset")
      test_id = TEST_CORE_RESET;
    else if (test_name == "fab_reset")
      test_id = TEST_FAB_RESET;
    else if (test_name == "config_abort")
      test_id = TEST_CONFIG_ABORT;
    else if (test_name == "registers")
      test_id = TEST_REGISTERS;
    else if (test_name == "short_codeword")
      test_id = TEST_SHORT_CODEWORD;
    else if (test_name == "fab_reset_read")
      test_id = TEST_FAB_RESET_READ;
    else if (test_name == "hist_preload")
      test_id = TEST_HIST_PRELOAD;
    else
      fail($sformatf("unknown test %s", test_name));
    if (test_id != 0)
      wait (test_finished);
    repeat (20) @(posedge fab_clk);
    finish_bench();
  end

  initial begin
    wait (test_id == TEST_WORKLOAD);
    test_workload();
    test_finished = 1'b1;
  end

  initial begin
    wait (test_id == TEST_BACKPRESSURE);
    test_backpressure();
    test_finished = 1'b1;
  end

  initial begin
    wait (test_id == TEST_WAITVALID);
    test_waitvalid();
    test_finished = 1'b1;
  end

  // +again=N repeats the test with the bench's random choices drawn from seed N
  initial begin
    int unsigned again;
    wait (test_id == TEST_CORE_RESET);
    test_core_reset();
    if ($value$plusargs("again=%d", again)) begin
      note($sformatf("again with seed %0d", again));
      random_state = (again * 32'h9E3779B9) ^ 32'h5BD1E995;
      test_core_reset();
    end
    test_finished = 1'b1;
  end

  initial begin
    wait (test_id == TEST_FAB_RESET);
    test_fab_reset();
    test_finished = 1'b1;
  end

  initial begin
    wait (test_id == TEST_CONFIG_ABORT);
    test_config_abort();
    test_finished = 1'b1;
  end

  initial begin
    wait (test_id == TEST_REGISTERS);
    test_registers();
    test_finished = 1'b1;
  end

  initial begin
    wait (test_id == TEST_SHORT_CODEWORD);
    test_short_codeword();
    test_finished = 1'b1;
  end

  initial begin
    wait (test_id == TEST_FAB_RESET_READ);
    test_fab_reset_read();
    test_finished = 1'b1;
  end

  initial begin
    wait (test_id == TEST_HIST_PRELOAD);
    test_hist_preload();
    test_finished = 1'b1;
  end

endmodule
