module vber_core_regs
  import vber_pkg::*;
#(
  parameter int NUM_LANES = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic in_reset,
  input  logic port_rst_n,

  input  vber_cfg_t fab_cfg,
  input  logic fab_cmd_toggle,
  input  logic [1:0] fab_cmd_code,
  input  logic fab_abort_toggle,
  input  logic fab_reset_flag,
  input  logic fab_read_toggle,
  input  logic [13:0] fab_read_addr,

  output logic core_done_toggle,
  output logic core_read_toggle,
  output logic [31:0] core_read_data,
  output logic core_reset_flag,
  output logic core_idle,

  output vber_cfg_t cfg,
  output logic cmd_capture,
  output logic cmd_campaign,
  output logic cmd_abort,
  input  logic cmd_take,
  input  logic work_done,
  input  vber_status_t status,
  input  logic [NUM_LANES-1:0][3:0] lane_step,
  input  logic [NUM_LANES-1:0] lane_done,
  input  logic [NUM_LANES-1:0][7:0] lane_passes,
  input  logic [NUM_LANES-1:0][15:0] lane_fails,

  output logic hist_read_req,
  output logic [2:0] hist_read_lane,
  output logic [7:0] hist_read_addr,
  input  logic [31:0] hist_read_data
);

  // synchronizers
  logic cmd_sync;
  logic abort_sync;
  logic fab_reset_sync;
  logic read_sync;

  vber_sync u_cmd_sync (
    .clk(clk),
    .d(fab_cmd_toggle),
    .q(cmd_sync)
  );

  vber_sync u_abort_sync (
    .clk(clk),
    .d(fab_abort_toggle),
    .q(abort_sync)
  );

  vber_sync u_fab_reset_sync (
    .clk(clk),
    .d(fab_reset_flag),
    .q(fab_reset_sync)
  );

  vber_sync u_read_sync (
    .clk(clk),
    .d(fab_read_toggle),
    .q(read_sync)
  );

  // own reset, stretched for the fabric
  // The count of 12 keeps the window open until a toggle sent on the last fab_clk edge before
  // the fabric sees the flag has arrived, with both crossings at their one-period bound.
  logic [3:0] reset_count;

  always_ff @(posedge clk) begin
    if (rst)
      reset_count <= 4'd12;
    else if (reset_count != 4'd0)
      reset_count <= reset_count - 4'd1;
  end

  // The reset input sets the flag at once, so the fabric sees the core in reset even while
  // core_clk is stopped.
  DFFASRHQNx1_ASAP7_75t_R u_reset_flag (
    .D(!(in_reset | (reset_count != 4'd0))),
    .CLK(clk),
    .RESETN(port_rst_n),
    .SETN(1'b1),
    .QN(core_reset_flag)
  );

  // reference windows
  // During either reset every reference and returned toggle takes its synchronizer's value, so
  // a toggle that a reset has moved is never taken for a command or a request. The window of
  // the own reset lasts as long as core_reset_flag. The fabric side sends nothing once it sees
  // the flag, and a toggle sent before that arrives while the window is still open, even after
  // a short pulse. The window of a fabric reset lasts 2 cycles beyond its flag.
  logic fab_reset_delay1;
  logic fab_reset_delay2;
  logic window;

  always_ff @(posedge clk) begin
    fab_reset_delay1 <= fab_reset_sync;
    fab_reset_delay2 <= fab_reset_delay1;
  end

  assign window = rst
                | (reset_count != 4'd0)
                | fab_reset_sync
                | fab_reset_delay1
                | fab_reset_delay2;

  // commands
  // A new command is received only when the last one has ended, so every work_done belongs to
  // the command whose toggle is in cmd_reference. After a fabric reset the core may still be
  // ending the aborted work while the fabric already sends the next command. An abort that
  // arrives while that command waits is held until the command is taken, because it was sent
  // for that command and not for the old work.
  logic cmd_reference;
  logic abort_reference;
  logic owed;
  logic cmd_edge;
  logic abort_edge;
  logic abort_set;

  assign cmd_edge = (cmd_sync != cmd_reference) & !window & !owed;
  assign abort_edge = (abort_sync != abort_reference)
                    & !window
                    & !(owed & (cmd_sync != cmd_reference));
  assign abort_set = (abort_edge | fab_reset_sync) & (owed | cmd_edge) & !work_done;

  always_ff @(posedge clk) begin
    if (window | cmd_edge)
      cmd_reference <= cmd_sync;
  end

  always_ff @(posedge clk) begin
    if (window | abort_edge)
      abort_reference <= abort_sync;
  end

  always_ff @(posedge clk) begin
    if (rst)
      owed <= 1'b0;
    else if (cmd_edge)
      owed <= 1'b1;
    else if (work_done)
      owed <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst | cmd_edge)
      cfg <= fab_cfg;
  end

  // pending levels for campaign control
  // A set wins over a take in the same cycle, so an abort that arrives as control takes the
  // command is still seen. An abort also outlives a take that starts a capture or campaign, so
  // the work it was meant for is stopped once it runs.
  always_ff @(posedge clk) begin
    if (rst)
      cmd_capture <= 1'b0;
    else if (cmd_edge & (fab_cmd_code != 2'd2))
      cmd_capture <= 1'b1;
    else if (cmd_take)
      cmd_capture <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst)
      cmd_campaign <= 1'b0;
    else if (cmd_edge & (fab_cmd_code == 2'd2))
      cmd_campaign <= 1'b1;
    else if (cmd_take)
      cmd_campaign <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst)
      cmd_abort <= 1'b0;
    else if (abort_set)
      cmd_abort <= 1'b1;
    else if (work_done | (cmd_take & !cmd_capture & !cmd_campaign))
      cmd_abort <= 1'b0;
  end

  // acknowledge
  // In the window the done toggle takes the same value as cmd_reference, not its old value, so
  // the two are equal when the window closes.
  always_ff @(posedge clk) begin
    if (window)
      core_done_toggle <= cmd_sync;
    else if (work_done & owed)
      core_done_toggle <= cmd_reference;
  end

  always_ff @(posedge clk) begin
    core_idle <= status.idle & !owed;
  end

  // read requests
  // The register select is decoded from the held address as the request is seen, so the read
  // cycle has only the one-hot multiplexer to pass.
  localparam int SOURCES = 10 + NUM_LANES;

  logic read_reference;
  logic read_edge;
  logic request;
  logic request_hist;
  logic [SOURCES-1:0] select;
  logic [SOURCES-1:0] request_select;
  logic [SOURCES-1:0][31:0] source;
  logic [2:0] hist_wait;
  logic data_load;
  logic [31:0] register_value;

  assign read_edge = (read_sync != read_reference) & !window;

  always_ff @(posedge clk) begin
    if (window | read_edge)
      read_reference <= read_sync;
  end

  always_ff @(posedge clk) begin
    if (rst)
      request <= 1'b0;
    else
      request <= read_edge;
  end

  always_comb begin
    for (int index = 0; index < SOURCES; index++) begin
      if (index < 10)
        select[index] = fab_read_addr[4:0] == 5'(index);
      else
        select[index] = fab_read_addr[4:0] == 5'(index + 6);
    end
  end

  always_ff @(posedge clk) begin
    if (read_edge) begin
      request_hist <= fab_read_addr[13:10] != 4'd0;
      request_select <= select;
      hist_read_lane <= fab_read_addr[10:8] - 3'd4;
      hist_read_addr <= fab_read_addr[7:0];
    end
  end

  // histogram window, data 3 cycles after the request
  always_ff @(posedge clk) begin
    if (rst)
      hist_read_req <= 1'b0;
    else
      hist_read_req <= request & request_hist;
  end

  always_ff @(posedge clk) begin
    if (rst)
      hist_wait <= 3'd0;
    else
      hist_wait <= {hist_wait[1:0], hist_read_req};
  end

  // core registers
  always_comb begin
    source[0] = {16'd0, 8'(lane_done), 5'd0, status.fit_valid, status.aborted, core_idle};
    source[1] = status.pass_cycles;
    source[2] = status.turnaround_cycles;
    source[3] = status.pass_count;
    source[4] = status.stall_cycles;
    source[5] = status.beat_count;
    source[6] = {16'd0, status.fit_slope};
    source[7] = {16'd0, status.fit_intercept};
    source[8] = {16'd0, status.fit_prediction};
    source[9] = {27'd0, status.fit_steps};
    for (int lane = 0; lane < NUM_LANES; lane++)
      source[10 + lane] = {lane_fails[lane], lane_passes[lane], 3'd0, lane_done[lane], lane_step[lane]};
  end

  always_comb begin
    register_value = 32'd0;
    for (int index = 0; index < SOURCES; index++)
      register_value = register_value | ({32{request_select[index]}} & source[index]);
  end

  // holding register and acknowledge
  assign data_load = (request & !request_hist) | hist_wait[2];

  // No reset, so that a core reset never changes data that the fabric may be taking.
  always_ff @(posedge clk) begin
    if (data_load)
      core_read_data <= hist_wait[2] ? hist_read_data : register_value;
  end

  always_ff @(posedge clk) begin
    if (window)
      core_read_toggle <= read_sync;
    else if (data_load)
      core_read_toggle <= read_reference;
  end

endmodule
