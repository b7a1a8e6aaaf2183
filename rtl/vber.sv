module vber
  import vber_pkg::*;
#(
  parameter int NUM_LANES = 4
) (
  input  logic core_clk,
  input  logic fab_clk,
  input  logic core_rst_n,
  input  logic fab_rst_n,

  input  logic smp_valid,
  input  logic [63:0] smp_data,
  output logic smp_ready,

  input  logic res_ready,
  output logic res_valid,
  output logic [63:0] res_data,

  input  logic ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [2:0] ahb_hburst,
  input  logic [3:0] ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic irq,

  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // chains are stitched after placement
  assign scan_out = '0;

  // resets
  logic core_rst;
  logic core_in_reset;
  logic core_port_rst_n;
  logic fab_rst;
  logic fab_port_rst_n;

  vber_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .rst(core_rst),
    .in_reset(core_in_reset),
    .port_rst_n(core_port_rst_n)
  );

  vber_reset_sync u_fab_reset (
    .clk(fab_clk),
    .rst_n_in(fab_rst_n),
    .rst(fab_rst),
    .in_reset(),
    .port_rst_n(fab_port_rst_n)
  );

  // fabric to core
  vber_cfg_t fab_cfg;
  logic fab_cmd_toggle;
  logic [1:0] fab_cmd_code;
  logic fab_abort_toggle;
  logic fab_read_toggle;
  logic fab_reset_flag;
  logic [13:0] fab_read_addr;

  // core to fabric
  logic core_done_toggle;
  logic core_read_toggle;
  logic [31:0] core_read_data;
  logic core_reset_flag;
  logic core_idle;

  logic bus_valid;
  logic bus_write;
  logic [15:0] bus_addr;
  logic [2:0] bus_size;
  logic [31:0] bus_wdata;
  logic bus_done;
  logic bus_error;
  logic [31:0] bus_rdata;

  vber_ahb u_ahb (
    .clk(fab_clk),
    .rst(fab_rst),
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
    .bus_valid(bus_valid),
    .bus_write(bus_write),
    .bus_addr(bus_addr),
    .bus_size(bus_size),
    .bus_wdata(bus_wdata),
    .bus_done(bus_done),
    .bus_error(bus_error),
    .bus_rdata(bus_rdata)
  );

  vber_regs #(
    .NUM_LANES(NUM_LANES)
  ) u_regs (
    .clk(fab_clk),
    .rst(fab_rst),
    .port_rst_n(fab_port_rst_n),
    .bus_valid(bus_valid),
    .bus_write(bus_write),
    .bus_addr(bus_addr),
    .bus_size(bus_size),
    .bus_wdata(bus_wdata),
    .bus_done(bus_done),
    .bus_error(bus_error),
    .bus_rdata(bus_rdata),
    .irq(irq),
    .cfg(fab_cfg),
    .cmd_toggle(fab_cmd_toggle),
    .cmd_code(fab_cmd_code),
    .abort_toggle(fab_abort_toggle),
    .fab_reset_flag(fab_reset_flag),
    .read_toggle(fab_read_toggle),
    .read_addr(fab_read_addr),
    .core_done_toggle(core_done_toggle),
    .core_read_toggle(core_read_toggle),
    .core_read_data(core_read_data),
    .core_reset_flag(core_reset_flag),
    .core_idle(core_idle)
  );

  // core side of the crossings
  vber_cfg_t cfg;
  vber_status_t status;
  logic cmd_capture;
  logic cmd_campaign;
  logic cmd_abort;
  logic cmd_take;
  logic work_done;
  logic hist_read_req;
  logic [2:0] hist_read_lane;
  logic [7:0] hist_read_addr;
  logic [31:0] hist_read_data;
  logic [NUM_LANES-1:0][3:0] lane_step;
  logic [NUM_LANES-1:0] lane_done;
  logic [NUM_LANES-1:0][7:0] lane_passes;
  logic [NUM_LANES-1:0][15:0] lane_fails;

  vber_core_regs #(
    .NUM_LANES(NUM_LANES)
  ) u_core_regs (
    .clk(core_clk),
    .rst(core_rst),
    .in_reset(core_in_reset),
    .port_rst_n(core_port_rst_n),
    .fab_cfg(fab_cfg),
    .fab_cmd_toggle(fab_cmd_toggle),
    .fab_cmd_code(fab_cmd_code),
    .fab_abort_toggle(fab_abort_toggle),
    .fab_reset_flag(fab_reset_flag),
    .fab_read_toggle(fab_read_toggle),
    .fab_read_addr(fab_read_addr),
    .core_done_toggle(core_done_toggle),
    .core_read_toggle(core_read_toggle),
    .core_read_data(core_read_data),
    .core_reset_flag(core_reset_flag),
    .core_idle(core_idle),
    .cfg(cfg),
    .cmd_capture(cmd_capture),
    .cmd_campaign(cmd_campaign),
    .cmd_abort(cmd_abort),
    .cmd_take(cmd_take),
    .work_done(work_done),
    .status(status),
    .lane_step(lane_step),
    .lane_done(lane_done),
    .lane_passes(lane_passes),
    .lane_fails(lane_fails),
    .hist_read_req(hist_read_req),
    .hist_read_lane(hist_read_lane),
    .hist_read_addr(hist_read_addr),
    .hist_read_data(hist_read_data)
  );

  // result port and the hold
  logic stall_q;
  logic result_empty;
  logic counters_clear;
  logic [NUM_LANES-1:0] tally_valid;
  logic [NUM_LANES-1:0][63:0] tally_data;
  logic [NUM_LANES-1:0] tally_take;
  logic result_hold;

  vber_result #(
    .NUM_LANES(NUM_LANES)
  ) u_result (
    .clk(core_clk),
    .rst(core_rst),
    .port_rst_n(core_port_rst_n),
    .res_ready(res_ready),
    .res_valid(res_valid),
    .res_data(res_data),
    .stall_q(stall_q),
    .tally_valid(tally_valid),
    .tally_data(tally_data),
    .tally_take(tally_take),
    .load_hold(result_hold),
    .result_empty(result_empty),
    .counters_clear(counters_clear),
    .stall_cycles(status.stall_cycles),
    .beat_count(status.beat_count)
  );

  // campaign control
  logic capture_start;
  logic capture_abort;
  logic capture_busy;
  logic pass_start;
  logic pass_last_out;
  logic pass_first_in;
  logic clear_start;
  logic clear_busy;
  logic extrap_start;
  logic extrap_done;
  logic seed_load;
  logic lane_flush;
  logic [NUM_LANES-1:0] lane_active;
  logic [NUM_LANES-1:0] lane_fail;
  logic [NUM_LANES-1:0] lane_pass_done;

  vber_control #(
    .NUM_LANES(NUM_LANES)
  ) u_control (
    .clk(core_clk),
    .rst(core_rst),
    .stall(stall_q),
    .cfg(cfg),
    .cmd_capture(cmd_capture),
    .cmd_campaign(cmd_campaign),
    .cmd_abort(cmd_abort),
    .cmd_take(cmd_take),
    .work_done(work_done),
    .aborted(status.aborted),
    .idle(status.idle),
    .capture_start(capture_start),
    .capture_abort(capture_abort),
    .capture_busy(capture_busy),
    .pass_start(pass_start),
    .pass_last_out(pass_last_out),
    .pass_first_in(pass_first_in),
    .clear_start(clear_start),
    .clear_busy(clear_busy),
    .extrap_start(extrap_start),
    .extrap_done(extrap_done),
    .result_empty(result_empty),
    .counters_clear(counters_clear),
    .seed_load(seed_load),
    .lane_flush(lane_flush),
    .result_hold(result_hold),
    .lane_active(lane_active),
    .lane_step(lane_step),
    .lane_done(lane_done),
    .lane_passes(lane_passes),
    .lane_fails(lane_fails),
    .lane_fail(lane_fail),
    .lane_pass_done(lane_pass_done),
    .pass_cycles(status.pass_cycles),
    .turnaround_cycles(status.turnaround_cycles),
    .pass_count(status.pass_count)
  );

  // sample buffer and broadcast
  logic root_valid;
  logic [7:0] root_sample;
  logic root_ref;
  logic root_first;
  logic root_last;

  vber_buffer u_buffer (
    .clk(core_clk),
    .rst(core_rst),
    .port_rst_n(core_port_rst_n),
    .stall(stall_q),
    .scan_en(scan_en),
    .sector_words(cfg.sector_words),
    .prbs_seed(cfg.prbs_seed),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .smp_ready(smp_ready),
    .capture_start(capture_start),
    .capture_abort(capture_abort),
    .capture_busy(capture_busy),
    .pass_start(pass_start),
    .pass_last_out(pass_last_out),
    .out_valid(root_valid),
    .out_sample(root_sample),
    .out_ref(root_ref),
    .out_first(root_first),
    .out_last(root_last)
  );

  logic [NUM_LANES-1:0] lane_in_valid;
  logic [NUM_LANES-1:0][7:0] lane_in_sample;
  logic [NUM_LANES-1:0] lane_in_ref;
  logic [NUM_LANES-1:0] lane_in_first;
  logic [NUM_LANES-1:0] lane_in_last;

  vber_broadcast #(
    .NUM_LANES(NUM_LANES)
  ) u_broadcast (
    .clk(core_clk),
    .rst(core_rst),
    .stall(stall_q),
    .in_valid(root_valid),
    .in_sample(root_sample),
    .in_ref(root_ref),
    .in_first(root_first),
    .in_last(root_last),
    .lane_valid(lane_in_valid),
    .lane_sample(lane_in_sample),
    .lane_ref(lane_in_ref),
    .lane_first(lane_in_first),
    .lane_last(lane_in_last)
  );

  assign pass_first_in = lane_in_valid[0] & lane_in_first[0];

  // histogram access for clears, the extrapolator and register reads
  logic [NUM_LANES-1:0] hist_en;
  logic [NUM_LANES-1:0] hist_we;
  logic [NUM_LANES-1:0][7:0] hist_addr;
  logic [NUM_LANES-1:0][31:0] hist_rdata;
  logic extrap_read_req;
  logic [2:0] extrap_read_lane;
  logic [7:0] extrap_read_addr;
  logic [31:0] extrap_read_data;

  vber_hist_access #(
    .NUM_LANES(NUM_LANES)
  ) u_hist_access (
    .clk(core_clk),
    .rst(core_rst),
    .clear_start(clear_start),
    .clear_busy(clear_busy),
    .extrap_read_req(extrap_read_req),
    .extrap_read_lane(extrap_read_lane),
    .extrap_read_addr(extrap_read_addr),
    .extrap_read_data(extrap_read_data),
    .reg_read_req(hist_read_req),
    .reg_read_lane(hist_read_lane),
    .reg_read_addr(hist_read_addr),
    .reg_read_data(hist_read_data),
    .hist_en(hist_en),
    .hist_we(hist_we),
    .hist_addr(hist_addr),
    .hist_rdata(hist_rdata)
  );

  vber_extrap #(
    .NUM_LANES(NUM_LANES)
  ) u_extrap (
    .clk(core_clk),
    .rst(core_rst),
    .start(extrap_start),
    .done(extrap_done),
    .fail_bin(cfg.fail_bin),
    .min_codewords(cfg.min_codewords),
    .target_step(cfg.target_step),
    .read_req(extrap_read_req),
    .read_lane(extrap_read_lane),
    .read_addr(extrap_read_addr),
    .read_data(extrap_read_data),
    .fit_valid(status.fit_valid),
    .fit_slope(status.fit_slope),
    .fit_intercept(status.fit_intercept),
    .fit_prediction(status.fit_prediction),
    .fit_steps(status.fit_steps)
  );

  // lanes
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    vber_lane #(
      .LANE(lane)
    ) u_lane (
      .clk(core_clk),
      .rst(core_rst),
      .stall(stall_q),
      .scan_en(scan_en),
      .in_valid(lane_in_valid[lane]),
      .in_sample(lane_in_sample[lane]),
      .in_ref(lane_in_ref[lane]),
      .in_first(lane_in_first[lane]),
      .in_last(lane_in_last[lane]),
      .gain(cfg.gain),
      .noise_amp(cfg.noise_amp),
      .noise_seed(cfg.noise_seed),
      .cw_symbols(cfg.cw_symbols),
      .bin_shift(cfg.bin_shift),
      .weak_threshold(cfg.weak_threshold),
      .fail_bin(cfg.fail_bin),
      .seed_load(seed_load),
      .flush(lane_flush),
      .active(lane_active[lane]),
      .step(lane_step[lane]),
      .tally_valid(tally_valid[lane]),
      .tally_data(tally_data[lane]),
      .tally_take(tally_take[lane]),
      .codeword_fail(lane_fail[lane]),
      .pass_done(lane_pass_done[lane]),
      .hist_en(hist_en[lane]),
      .hist_we(hist_we[lane]),
      .hist_addr(hist_addr[lane]),
      .hist_rdata(hist_rdata[lane])
    );
  end

endmodule
