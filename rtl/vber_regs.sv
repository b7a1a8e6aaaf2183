module vber_regs
  import vber_pkg::*;
#(
  parameter int NUM_LANES = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic port_rst_n,

  input  logic bus_valid,
  input  logic bus_write,
  input  logic [15:0] bus_addr,
  input  logic [2:0] bus_size,
  input  logic [31:0] bus_wdata,
  output logic bus_done,
  output logic bus_error,
  output logic [31:0] bus_rdata,

  output logic irq,

  output vber_cfg_t cfg,
  output logic cmd_toggle,
  output logic [1:0] cmd_code,
  output logic abort_toggle,
  output logic fab_reset_flag,
  output logic read_toggle,
  output logic [13:0] read_addr,

  input  logic core_done_toggle,
  input  logic core_read_toggle,
  input  logic [31:0] core_read_data,
  input  logic core_reset_flag,
  input  logic core_idle
);

  localparam logic [31:0] ID_VALUE = {16'h5642, 8'h02, 8'(NUM_LANES)};

  // synchronizers
  logic done_sync;
  logic ack_sync;
  logic core_reset_sync;
  logic idle_sync;

  vber_sync u_done_sync (
    .clk(clk),
    .d(core_done_toggle),
    .q(done_sync)
  );

  vber_sync u_ack_sync (
    .clk(clk),
    .d(core_read_toggle),
    .q(ack_sync)
  );

  vber_sync u_core_reset_sync (
    .clk(clk),
    .d(core_reset_flag),
    .q(core_reset_sync)
  );

  vber_sync u_idle_sync (
    .clk(clk),
    .d(core_idle),
    .q(idle_sync)
  );

  // own reset, stretched for the core
  // The flag falls on the ninth edge after rst falls, and the first toggle leaves on the third
  // edge after that, so the core has left its reference window before any toggle can move.
  // A toggle may still be sent on the edge where rst rises. The flag follows one edge later and
  // the toggles and the data that they qualify are reset one edge after that, so the core takes
  // that toggle before its window opens and sees the reset values only inside the window.
  logic [3:0] reset_count;
  logic link_reset;
  logic link_ready;

  always_ff @(posedge clk) begin
    if (rst)
      reset_count <= 4'd11;
    else if (reset_count != 4'd0)
      reset_count <= reset_count - 4'd1;
  end

  always_ff @(posedge clk) begin
    fab_reset_flag <= rst | (reset_count > 4'd3);
  end

  assign link_reset = rst & (reset_count == 4'd11);

  // core reset window
  logic core_reset_delay1;
  logic core_reset_delay2;
  logic core_window;
  logic core_in_reset;

  always_ff @(posedge clk) begin
    core_reset_delay1 <= core_reset_sync;
    core_reset_delay2 <= core_reset_delay1;
  end

  assign core_window = core_reset_sync | core_reset_delay1 | core_reset_delay2;
  assign core_in_reset = core_reset_sync;

  // Nothing is sent while the core is seen in reset, so a toggle sent before that reaches the
  // core inside its reset window.
  assign link_ready = !rst & (reset_count == 4'd0) & !core_in_reset;

  // settings check results, written by the check below
  logic check_running;
  logic capture_supported;
  logic campaign_supported;

  // address decode
  logic [4:0] word;
  logic aligned;
  logic low_page;
  logic fabric_area;
  logic core_area;
  logic hist_area;
  logic fabric_listed;
  logic core_listed;
  logic is_command;
  logic is_status;
  logic is_irq_status;
  logic is_irq_enable;
  logic is_config;
  logic read_only;

  assign word = bus_addr[6:2];
  assign aligned = (bus_size == 3'd2) & (bus_addr[1:0] == 2'd0);
  assign low_page = bus_addr[15:8] == 8'd0;
  assign fabric_area = low_page & !bus_addr[7];
  assign core_area = low_page & bus_addr[7];
  assign hist_area = (bus_addr[15:10] >= 6'd4) & (bus_addr[15:10] < 6'(4 + NUM_LANES));
  assign fabric_listed = fabric_area & ((word <= 5'd12) | word[4]);
  assign core_listed = core_area & ((word <= 5'd9) | (word[4] & (word[3:0] < 4'(NUM_LANES))));
  assign is_command = fabric_area & (word == 5'd1);
  assign is_status = fabric_area & (word == 5'd2);
  assign is_irq_status = fabric_area & (word == 5'd3);
  assign is_irq_enable = fabric_area & (word == 5'd4);
  assign is_config = fabric_area & (((word >= 5'd5) & (word <= 5'd12)) | word[4]);
  assign read_only = (fabric_area & (word == 5'd0)) | is_status | core_area | hist_area;

  // access checks
  // A COMMAND write is answered one cycle late, because its checks depend on the write data and
  // an input-to-output path through them would not fit the AHB budgets. While the settings check
  // runs, the answer waits for its result.
  logic busy;
  logic access_error;
  logic command_write;
  logic command_check;
  logic command_resolve;
  logic [2:0] command_data;
  logic command_refused;
  logic settings_error;
  logic command_error;
  logic command_start;
  logic abort_accept;
  logic read_start;
  logic fabric_write;

  assign access_error = !aligned
                      | !(fabric_listed | core_listed | hist_area)
                      | (bus_write & read_only)
                      | (bus_write & is_config & busy)
                      | (!bus_write & (core_area | hist_area) & core_in_reset)
                      | (!bus_write & hist_area & busy);
  assign command_write = bus_valid & !access_error & bus_write & is_command;
  assign read_start = bus_valid & !access_error & !bus_write & (core_area | hist_area);
  assign fabric_write = bus_valid & !access_error & bus_write & !is_command;

  always_ff @(posedge clk) begin
    if (rst)
      command_check <= 1'b0;
    else
      command_check <= command_write | (command_check & check_running);
  end

  assign command_resolve = command_check & !check_running;

  always_ff @(posedge clk) begin
    if (command_write)
      command_data <= bus_wdata[2:0];
  end

  assign command_refused = (command_data[0] & command_data[1])
                         | ((command_data[0] | command_data[1]) & busy)
                         | ((command_data != 3'd0) & core_in_reset);
  assign settings_error = !command_refused
                        & ((command_data[0] & !capture_supported) | (command_data[1] & !campaign_supported));
  assign command_error = command_refused | settings_error;
  assign command_start = command_resolve & !command_error & (command_data[0] | command_data[1]);
  assign abort_accept = command_resolve & !command_error & (command_data == 3'b100) & busy;

  // The last COMMAND write with capture or campaign tells whether its settings refused it.
  logic settings_refused;

  always_ff @(posedge clk) begin
    if (rst)
      settings_refused <= 1'b0;
    else if (command_resolve & (command_data[0] | command_data[1]))
      settings_refused <= settings_error;
  end

  // commands and busy
  logic command_waiting;
  logic abort_waiting;
  logic command_send;
  logic abort_send;
  logic command_end;
  logic command_ack;

  // A command ends when the core's done toggle equals the command toggle. The core returns it
  // when the work has ended, or copies it in its reset window for a command that the reset
  // ended, which the fabric side sees while core_window is set and answers with no interrupt.
  assign command_send = link_ready & (command_waiting | command_start);
  assign abort_send = link_ready & !command_waiting & (abort_waiting | abort_accept);
  assign command_end = busy & !command_waiting & (done_sync == cmd_toggle);
  assign command_ack = command_end & !core_window;

  always_ff @(posedge clk) begin
    if (link_reset)
      cmd_toggle <= 1'b0;
    else if (command_send)
      cmd_toggle <= !cmd_toggle;
  end

  always_ff @(posedge clk) begin
    if (rst)
      command_waiting <= 1'b0;
    else if (command_send | core_reset_sync)
      command_waiting <= 1'b0;
    else if (command_start)
      command_waiting <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (link_reset)
      cmd_code <= 2'd0;
    else if (command_start)
      cmd_code <= command_data[1:0];
  end

  always_ff @(posedge clk) begin
    if (link_reset)
      abort_toggle <= 1'b0;
    else if (abort_send)
      abort_toggle <= !abort_toggle;
  end

  always_ff @(posedge clk) begin
    if (rst)
      abort_waiting <= 1'b0;
    else if (abort_send | core_reset_sync)
      abort_waiting <= 1'b0;
    else if (abort_accept)
      abort_waiting <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      busy <= 1'b0;
    else if (command_end)
      busy <= 1'b0;
    else if (command_start)
      busy <= 1'b1;
  end

  // interrupt
  logic [1:0] irq_status;
  logic [1:0] irq_enable;
  logic [1:0] irq_set;
  logic [1:0] irq_clear;

  assign irq_set = {2{command_ack}} & {cmd_code[0], cmd_code[1]};
  assign irq_clear = {2{fabric_write & is_irq_status}} & bus_wdata[1:0];

  always_ff @(posedge clk) begin
    if (rst)
      irq_status <= 2'd0;
    else
      irq_status <= (irq_status & ~irq_clear) | irq_set;
  end

  always_ff @(posedge clk) begin
    if (rst)
      irq_enable <= 2'd0;
    else if (fabric_write & is_irq_enable)
      irq_enable <= bus_wdata[1:0];
  end

  // irq is cleared by the reset input at once, because rst reaches it only two edges later
  logic irq_next;

  assign irq_next = !rst & (|(irq_status & irq_enable));

  DFFASRHQNx1_ASAP7_75t_R u_irq (
    .D(!irq_next),
    .CLK(clk),
    .RESETN(1'b1),
    .SETN(port_rst_n),
    .QN(irq)
  );

  // configuration
  always_ff @(posedge clk) begin
    if (link_reset) begin
      cfg.sector_words <= 12'd2560;
      cfg.cw_symbols <= 13'd256;
      cfg.target_fails <= 16'd16;
      cfg.max_passes <= 8'd4;
      cfg.start_step <= 4'd0;
      cfg.step_stride <= 4'd4;
      cfg.last_step <= 4'd15;
      cfg.fail_bin <= 4'd1;
      cfg.bin_shift <= 4'd0;
      cfg.weak_threshold <= 6'd8;
      cfg.min_codewords <= 16'd64;
      cfg.target_step <= 4'd0;
      cfg.gain <= 6'd24;
      cfg.noise_seed <= 32'h12345678;
      cfg.prbs_seed <= 31'h7FFFFFFF;
    end else if (fabric_write) begin
      case (word)
        5'd5: begin
          cfg.sector_words <= bus_wdata[11:0];
        end
        5'd6: begin
          cfg.cw_symbols <= bus_wdata[12:0];
        end
        5'd7: begin
          cfg.target_fails <= bus_wdata[15:0];
          cfg.max_passes <= bus_wdata[23:16];
        end
        5'd8: begin
          cfg.start_step <= bus_wdata[3:0];
          cfg.step_stride <= bus_wdata[7:4];
          cfg.last_step <= bus_wdata[11:8];
          cfg.fail_bin <= bus_wdata[15:12];
          cfg.bin_shift <= bus_wdata[19:16];
          cfg.weak_threshold <= bus_wdata[29:24];
        end
        5'd9: begin
          cfg.min_codewords <= bus_wdata[15:0];
          cfg.target_step <= bus_wdata[19:16];
        end
        5'd10: begin
          cfg.gain <= bus_wdata[5:0];
        end
        5'd11: begin
          cfg.noise_seed <= bus_wdata;
        end
        5'd12: begin
          cfg.prbs_seed <= bus_wdata[30:0];
        end
        default: begin
        end
      endcase
    end
  end

  // settings check
  // A write to SECTOR_WORDS or CODEWORD starts the check. It divides 8 x SECTOR_WORDS by
  // 5 x CW_SYMBOLS one bit a cycle, and CW_SYMBOLS divides N/10 exactly when nothing remains.
  // A multiple of 5 has a digit sum in base 16 that is one too. The reset values are supported.
  logic settings_write;
  logic [3:0] check_count;
  logic [15:0] check_remainder;
  logic [14:0] check_dividend;
  logic [15:0] check_divisor;
  logic [16:0] check_partial;
  logic [16:0] check_difference;
  logic [15:0] check_next;
  logic [5:0] sector_digits;
  logic [2:0] sector_residue;
  logic sector_supported;

  assign settings_write = fabric_write & !word[4] & ((word[3:0] == 4'd5) | (word[3:0] == 4'd6));
  assign check_dividend = {cfg.sector_words, 3'd0};
  assign check_divisor = {1'b0, cfg.cw_symbols, 2'd0} + {3'd0, cfg.cw_symbols};
  assign check_partial = {check_remainder, check_dividend[4'd14 - check_count]};
  assign check_difference = check_partial - {1'b0, check_divisor};
  assign check_next = check_difference[16] ? check_partial[15:0] : check_difference[15:0];
  assign sector_digits = 6'(cfg.sector_words[3:0]) + 6'(cfg.sector_words[7:4]) + 6'(cfg.sector_words[11:8]);
  assign sector_residue = 3'(sector_digits % 6'd5);
  assign sector_supported = (sector_residue == 3'd0) & (cfg.sector_words >= 12'd5) & (cfg.sector_words <= 12'd2560);

  always_ff @(posedge clk) begin
    if (rst)
      check_running <= 1'b0;
    else if (settings_write)
      check_running <= 1'b1;
    else if (check_running & (check_count == 4'd14))
      check_running <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst | settings_write)
      check_count <= 4'd0;
    else if (check_running & (check_count != 4'd14))
      check_count <= check_count + 4'd1;
  end

  always_ff @(posedge clk) begin
    if (rst | settings_write)
      check_remainder <= 16'd0;
    else if (check_running)
      check_remainder <= check_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_supported <= 1'b1;
      campaign_supported <= 1'b1;
    end else if (check_running & (check_count == 4'd14)) begin
      capture_supported <= sector_supported;
      campaign_supported <= sector_supported & (cfg.cw_symbols >= 13'd16) & (check_next == 16'd0);
    end
  end

  // noise table
  for (genvar step = 0; step < STEPS; step++) begin : g_noise_amp
    always_ff @(posedge clk) begin
      if (link_reset)
        cfg.noise_amp[step] <= 8'(16 * step);
      else if (fabric_write & word[4] & (word[3:0] == 4'(step)))
        cfg.noise_amp[step] <= bus_wdata[7:0];
    end
  end

  // core register and histogram reads
  // A histogram request waits for the core to be idle as well, which it is within a cycle of
  // busy clearing. After a fabric reset alone the core may still be ending the aborted work,
  // which owns the histogram SRAMs and can wait for the result port without bound, so until
  // the core has been seen idle such a read gets ERROR.
  logic read_queued;
  logic read_sent;
  logic read_done;
  logic read_failed;
  logic read_ack;
  logic read_send;
  logic read_refused;
  logic core_settled;
  logic [31:0] read_data;

  assign read_send = link_ready
                   & ((read_start & (idle_sync | !hist_area))
                   | (read_queued & (idle_sync | (read_addr[13:10] == 4'd0))));
  assign read_refused = link_ready & !core_settled & !idle_sync
                      & ((read_start & hist_area) | (read_queued & (read_addr[13:10] != 4'd0)));
  assign read_ack = read_sent & (ack_sync == read_toggle) & !core_window;

  always_ff @(posedge clk) begin
    if (rst)
      core_settled <= 1'b0;
    else if ((link_ready & idle_sync) | command_end)
      core_settled <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (link_reset)
      read_addr <= 14'd0;
    else if (read_start)
      read_addr <= bus_addr[15:2];
  end

  always_ff @(posedge clk) begin
    if (link_reset)
      read_toggle <= 1'b0;
    else if (read_send)
      read_toggle <= !read_toggle;
  end

  always_ff @(posedge clk) begin
    if (rst)
      read_queued <= 1'b0;
    else if (read_send | read_refused | core_reset_sync)
      read_queued <= 1'b0;
    else if (read_start)
      read_queued <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      read_sent <= 1'b0;
    else if (read_ack | core_reset_sync)
      read_sent <= 1'b0;
    else if (read_send)
      read_sent <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      read_done <= 1'b0;
    else
      read_done <= read_ack;
  end

  always_ff @(posedge clk) begin
    if (rst)
      read_failed <= 1'b0;
    else
      read_failed <= ((read_queued | read_sent) & core_reset_sync) | read_refused;
  end

  always_ff @(posedge clk) begin
    if (read_ack)
      read_data <= core_read_data;
  end

  // fabric register read
  logic [31:0] register_value;

  always_comb begin
    register_value = 32'd0;
    if (word[4]) begin
      register_value = {24'd0, cfg.noise_amp[word[3:0]]};
    end else begin
      case (word[3:0])
        4'd0: register_value = ID_VALUE;
        4'd2: register_value = {27'd0, settings_refused, busy ? cmd_code : 2'd0, core_in_reset, busy};
        4'd3: register_value = {30'd0, irq_status};
        4'd4: register_value = {30'd0, irq_enable};
        4'd5: register_value = {20'd0, cfg.sector_words};
        4'd6: register_value = {19'd0, cfg.cw_symbols};
        4'd7: register_value = {8'd0, cfg.max_passes, cfg.target_fails};
        4'd8: register_value = {2'd0, cfg.weak_threshold, 4'd0, cfg.bin_shift, cfg.fail_bin,
                                cfg.last_step, cfg.step_stride, cfg.start_step};
        4'd9: register_value = {12'd0, cfg.target_step, cfg.min_codewords};
        4'd10: register_value = {26'd0, cfg.gain};
        4'd11: register_value = cfg.noise_seed;
        4'd12: register_value = {1'b0, cfg.prbs_seed};
        default: register_value = 32'd0;
      endcase
    end
  end

  // response
  assign bus_done = (bus_valid & !read_start & !command_write) | command_resolve | read_done | read_failed;
  assign bus_error = (bus_valid & access_error) | (command_resolve & command_error) | read_failed;
  assign bus_rdata = read_done ? read_data : register_value;

endmodule
