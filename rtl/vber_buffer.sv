module vber_buffer
  import vber_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic port_rst_n,
  input  logic stall,
  input  logic scan_en,
  input  logic [11:0] sector_words,
  input  logic [30:0] prbs_seed,

  input  logic smp_valid,
  input  logic [63:0] smp_data,
  output logic smp_ready,

  input  logic capture_start,
  input  logic capture_abort,
  output logic capture_busy,

  input  logic pass_start,
  output logic pass_last_out,
  output logic out_valid,
  output logic [7:0] out_sample,
  output logic out_ref,
  output logic out_first,
  output logic out_last
);

  // the sector length is constant during a command, so its last word is flopped
  logic [11:0] last_word;

  always_ff @(posedge clk) begin
    last_word <= sector_words - 12'd1;
  end

  // capture engine
  logic ready_q;
  logic ready_next;
  logic half_q;
  logic [63:0] low_q;
  logic [11:0] write_word_q;
  logic taken;
  logic pair_done;
  logic lone_beat;
  logic write_now;
  logic capture_end;

  assign taken = smp_valid & smp_ready;
  assign pair_done = taken & half_q;
  assign lone_beat = capture_abort & (taken ^ half_q);
  assign write_now = ready_q & (pair_done | lone_beat);
  assign capture_end = capture_abort | (pair_done & (write_word_q == last_word));

  always_comb begin
    ready_next = ready_q;
    if (rst)
      ready_next = 1'b0;
    else if (capture_start)
      ready_next = 1'b1;
    else if (ready_q & capture_end)
      ready_next = 1'b0;
  end

  always_ff @(posedge clk) begin
    ready_q <= ready_next;
  end

  // smp_ready is a copy of ready_q that the reset input clears at once, because the capture
  // engine runs on for the two edges that the reset takes to reach rst. The engine counts only
  // the beats that this port has taken.
  DFFASRHQNx1_ASAP7_75t_R u_ready_port (
    .D(!ready_next),
    .CLK(clk),
    .RESETN(1'b1),
    .SETN(port_rst_n),
    .QN(smp_ready)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      half_q <= 1'b0;
      write_word_q <= '0;
    end else if (capture_start) begin
      half_q <= 1'b0;
      write_word_q <= '0;
    end else if (ready_q) begin
      if (capture_end) begin
        half_q <= 1'b0;
      end else if (taken) begin
        half_q <= ~half_q;
      end
      if (pair_done) begin
        write_word_q <= write_word_q + 12'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (taken && !half_q) begin
      low_q <= smp_data;
    end
  end

  // replay state, held
  logic active_q;
  logic [3:0] sample_q;
  logic first_word_q;
  logic last_word_q;
  logic primed_q;
  logic [11:0] fetch_word_q;
  logic [127:0] word_q;
  logic [127:0] prefetch_q;
  logic [30:0] prbs_q;
  logic word_end;
  logic transfer;
  logic fetch_is_last;
  logic [11:0] fetch_next;
  logic refetch;
  logic read_request;
  logic [11:0] read_word;

  assign word_end = active_q & (sample_q == 4'd15);
  assign transfer = pass_start | (word_end & ~last_word_q);
  assign fetch_is_last = fetch_word_q == last_word;
  assign fetch_next = fetch_is_last ? 12'd0 : fetch_word_q + 12'd1;

  // word 0 is fetched again whenever the replay is idle and the prefetch register lost it
  // (reset, capture, abort), so a pass can always start from the prefetch register
  assign refetch = ~active_q & ~primed_q & ~capture_busy & ~capture_start & ~capture_abort;
  assign read_request = transfer | refetch;
  assign read_word = transfer ? fetch_next : 12'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      active_q <= 1'b0;
      sample_q <= '0;
      first_word_q <= 1'b0;
      last_word_q <= 1'b0;
      primed_q <= 1'b0;
      fetch_word_q <= '0;
    end else if (!stall) begin
      if (capture_abort) begin
        active_q <= 1'b0;
      end else if (transfer) begin
        active_q <= 1'b1;
      end else if (word_end) begin
        active_q <= 1'b0;
      end

      if (transfer) begin
        sample_q <= '0;
        first_word_q <= pass_start;
        last_word_q <= fetch_is_last;
      end else if (active_q) begin
        sample_q <= sample_q + 4'd1;
      end

      if (capture_start || capture_abort) begin
        primed_q <= 1'b0;
      end else if (read_request) begin
        primed_q <= read_word == 12'd0;
      end

      if (read_request) begin
        fetch_word_q <= read_word;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!stall && transfer) begin
      word_q <= prefetch_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      if (pass_start) begin
        prbs_q <= (prbs_seed == '0) ? '1 : prbs_seed;
      end else if (active_q) begin
        prbs_q <= {prbs_q[29:0], prbs_q[30] ^ prbs_q[27]};
      end
    end
  end

  assign out_valid = active_q;
  assign out_sample = word_q[{sample_q, 3'b000} +: 8];
  assign out_ref = prbs_q[30] ^ prbs_q[27];
  assign out_first = active_q & first_word_q & (sample_q == 4'd0);
  assign out_last = word_end & last_word_q;
  assign pass_last_out = out_last;

  // sram inputs, all from flops
  logic [SAMPLE_MACROS-1:0] ce_q;
  logic we_q;
  logic [7:0] addr_q;
  logic [127:0] wdata_q;
  logic [SAMPLE_MACROS-1:0] read_select_q;
  logic read_issue_q;
  logic read_return_q;
  logic read_now;
  logic [11:0] access_word;

  assign read_now = read_request & ~stall;
  assign access_word = write_now ? write_word_q : read_word;

  // capture writes and replay reads never meet, because a read waits for the capture to end
  // and the replay is idle during a capture, so each macro's enable is decoded on its own

  always_ff @(posedge clk) begin
    if (rst) begin
      ce_q <= '0;
      we_q <= 1'b0;
      read_select_q <= '0;
      read_issue_q <= 1'b0;
      read_return_q <= 1'b0;
    end else begin
      for (int macro = 0; macro < SAMPLE_MACROS; macro++) begin
        ce_q[macro] <= (write_now & (write_word_q[11:8] == 4'(macro))) | (read_now & (read_word[11:8] == 4'(macro)));
      end
      we_q <= write_now;
      read_select_q <= ce_q & {SAMPLE_MACROS{~we_q}};
      read_issue_q <= read_now;
      read_return_q <= read_issue_q;
    end
  end

  always_ff @(posedge clk) begin
    if (write_now || read_now) begin
      addr_q <= access_word[7:0];
    end
  end

  // an aborted capture writes a lone low beat with its high half zero
  always_ff @(posedge clk) begin
    if (write_now) begin
      wdata_q[63:0] <= half_q ? low_q : smp_data;
      wdata_q[127:64] <= pair_done ? smp_data : 64'd0;
    end
  end

  // the last capture write sits in the sram input flops for one more cycle, and busy covers it
  assign capture_busy = ready_q | we_q;

  // sample srams
  logic [SAMPLE_MACROS-1:0][127:0] rdata;

  for (genvar macro = 0; macro < SAMPLE_MACROS; macro++) begin : g_sram
    vber_sram_sample u_sram (
      .clk(clk),
      .scan_en(scan_en),
      .ce(ce_q[macro]),
      .we(we_q),
      .addr(addr_q),
      .wdata(wdata_q),
      .rdata(rdata[macro])
    );
  end

  // read gather, west and east half buses
  logic [127:0] west_bus;
  logic [127:0] east_bus;

  always_comb begin
    west_bus = '0;
    east_bus = '0;
    for (int macro = 0; macro < SAMPLE_MACROS / 2; macro++) begin
      west_bus = west_bus | (rdata[macro] & {128{read_select_q[macro]}});
    end
    for (int macro = SAMPLE_MACROS / 2; macro < SAMPLE_MACROS; macro++) begin
      east_bus = east_bus | (rdata[macro] & {128{read_select_q[macro]}});
    end
  end

  // the prefetch register is free running because the macro's data lasts one cycle only.
  // reads are issued by the held replay, which finds the data within three enabled cycles.
  always_ff @(posedge clk) begin
    if (read_return_q) begin
      prefetch_q <= west_bus | east_bus;
    end
  end

endmodule
