// sample source
localparam int SMP_OFF = 0;
localparam int SMP_SECTOR = 1;

int smp_mode = SMP_OFF;
int smp_total = 0;
int smp_gap_percent = 0;

always @(posedge core_clk) begin : sample_source
  bit taken;
  int index;
  taken = judge && smp_valid && (smp_ready === 1'b1);
  if (judge && $isunknown(smp_ready))
    fail("smp_ready unknown");
  if (taken) begin
    if (!capture_open)
      fail("a sample beat was taken outside a capture");
    else if (smp_taken >= smp_total)
      fail($sformatf("sample beat %0d taken beyond the sector of %0d beats", smp_taken, smp_total));
    smp_taken++;
  end
  if (judge && smp_ready === 1'b1 && !capture_open)
    fail("smp_ready high outside a capture");
  if (judge && core_low_edges >= RESET_GRACE_EDGES && smp_ready !== 1'b0)
    fail("smp_ready high in core reset");

  // valid and data hold while a beat is refused; switching the source off withdraws the
  // beat, as a reset of the source would, so that an aborted capture leaves nothing behind
  if (smp_mode == SMP_OFF) begin
    smp_valid <= 1'b0;
  end else if (!smp_valid || taken) begin
    index = smp_taken;
    if (random_below(100) < smp_gap_percent) begin
      smp_valid <= 1'b0;
    end else if (index < smp_total) begin
      // a capture at the default length runs past the case's sector
      smp_valid <= 1'b1;
      smp_data <= index < 2 * sector_words ? sector_file[index] : {random32(), random32()};
    end else begin
      // beats beyond the sector must not be taken
      smp_valid <= 1'b1;
      smp_data <= {random32(), random32()};
    end
  end
end

// result sink
localparam int RX_READY = 0;
localparam int RX_RANDOM = 1;
localparam int RX_WAIT = 2;
localparam int RX_LOW = 3;

int rx_mode = RX_READY;
int rx_ready_percent = 50;
int rx_hold = 0;
int rx_wait = 0;
bit rx_turnaround_stalls = 1'b0;
int rx_turnaround_held = 0;
bit sink_was_valid = 1'b0;

always @(posedge core_clk) begin : result_sink
  bit transfer;
  bit first_offer;
  transfer = res_valid === 1'b1 && res_ready;
  first_offer = res_valid === 1'b1 && !sink_was_valid;
  sink_was_valid = res_valid === 1'b1 && !transfer;
  case (rx_mode)
    RX_READY: begin
      res_ready <= 1'b1;
    end
    RX_LOW: begin
      res_ready <= 1'b0;
    end
    RX_RANDOM: begin
      // long holds on the tallies of the last codeword stall control in the pass turnaround
      if (rx_turnaround_stalls && first_offer && codewords_per_pass > 0 &&
          int'(res_data[43:32]) == codewords_per_pass - 1 && random_below(2) == 0) begin
        rx_hold = 4 + random_below(40);
        rx_turnaround_held++;
      end
      if (rx_hold > 0) begin
        rx_hold--;
        res_ready <= 1'b0;
      end else begin
        res_ready <= random_below(100) < rx_ready_percent;
      end
    end
    RX_WAIT: begin
      // ready only after valid has been seen, and dropped again after each beat
      if (transfer || res_valid !== 1'b1) begin
        res_ready <= 1'b0;
        rx_wait = random_below(4);
      end else if (rx_wait > 0) begin
        rx_wait--;
        res_ready <= 1'b0;
      end else begin
        res_ready <= 1'b1;
      end
    end
    default: begin
      res_ready <= 1'b0;
    end
  endcase
end


// result stream rules and scoreboard
bit mon_was_refused = 1'b0;
bit mon_was_transfer = 1'b0;
bit mon_was_valid = 1'b0;
logic [63:0] mon_held_data = '0;
longint mon_offer_cycle = 0;
longint mon_offer_refused = 0;

function automatic string tally_text(logic [63:0] beat);
  return $sformatf("%016h (lane %0d step %0d pass %0d codeword %0d bin %0d errors %0d weak %0d)",
                   beat, beat[63:60], beat[59:56], beat[55:44], beat[43:32], beat[31:28],
                   beat[27:14], beat[13:0]);
endfunction

function automatic void take_beat(logic [63:0] beat, longint offered, longint refused_before);
  logic [63:0] last;
  if (!campaign_open)
    fail($sformatf("result beat outside a campaign: %s", tally_text(beat)));
  if (core_low_edges >= RESET_GRACE_EDGES)
    fail("result beat transferred in core reset");
  if (rx_count > 0 && rx_count <= MAX_BEATS) begin
    last = rx_beat[rx_count-1];
    if (beat[55:44] < last[55:44] ||
        (beat[55:44] == last[55:44] && beat[43:32] < last[43:32]) ||
        (beat[55:44] == last[55:44] && beat[43:32] == last[43:32] && beat[63:60] <= last[63:60]))
      fail($sformatf("beat %0d out of order: %s after %s", rx_count, tally_text(beat), tally_text(last)));
  end
  if (expect_on) begin
    if (rx_count >= expect_count)
      fail($sformatf("extra beat %0d beyond the %0d expected: %s", rx_count, expect_count, tally_text(beat)));
    else if (beat !== beats_file[rx_count+1])
      fail($sformatf("beat %0d is %s, expected %s", rx_count, tally_text(beat), tally_text(beats_file[rx_count+1])));
  end
  if (rx_count < MAX_BEATS) begin
    rx_beat[rx_count] = beat;
    rx_cycle[rx_count] = offered;
    rx_refused[rx_count] = refused_before;
  end
  rx_count++;
endfunction

int core_reset_age = 1000;

always @(posedge core_clk) begin : result_monitor
  bit transfer;
  bit refused;
  if (!core_rst_n)
    core_low_edges++;
  else
    core_low_edges = 0;
  // a core reset ends the work at once and may take a refused beat with it
  if (!core_rst_n)
    core_reset_age = 0;
  else if (core_reset_age < 1000)
    core_reset_age++;
  if (judge) begin
    if ($isunknown(res_valid) || (res_valid === 1'b1 && $isunknown(res_data)))
      fail("result port unknown");
    transfer = res_valid === 1'b1 && res_ready;
    refused = res_valid === 1'b1 && !res_ready;
    if (mon_was_refused && core_reset_age > 8 && (res_valid !== 1'b1 || res_data !== mon_held_data))
      fail($sformatf("refused beat changed: %s became valid %b %s", tally_text(mon_held_data), res_valid,
                     tally_text(res_data)));
    if (mon_was_transfer && res_valid === 1'b1)
      fail("res_valid high in the cycle after a transfer");
    if (core_low_edges >= RESET_GRACE_EDGES && res_valid !== 1'b0)
      fail("res_valid high in core reset");
    if (res_valid === 1'b1 && !mon_was_valid) begin
      mon_offer_cycle = core_cycle;
      mon_offer_refused = refused_total;
    end
    if (transfer)
      take_beat(res_data, mon_offer_cycle, mon_offer_refused);
    if (refused) begin
      stall_seen++;
      refused_total++;
    end
    mon_was_refused = refused;
    mon_was_transfer = transfer;
    mon_was_valid = res_valid === 1'b1 && !transfer;
    mon_held_data = res_data;
  end
end

// ahb response rules and fabric reset
bit fab_was_error_first = 1'b0;

bit ahb_trace = 1'b0;
initial ahb_trace = $test$plusargs("ahb_trace");

always @(negedge fab_clk)
  if (ahb_trace)
    $display("AHB %0.3f sel %b trans %0d addr %04h write %b size %0d wdata %08h ready %b | readyout %b resp %b rdata %08h",
             $realtime, ahb_hsel, ahb_htrans, ahb_haddr, ahb_hwrite, ahb_hsize, ahb_hwdata, ahb_hready,
             ahb_hreadyout, ahb_hresp, ahb_hrdata);

always @(posedge fab_clk) begin : fabric_monitor
  if (!fab_rst_n)
    fab_low_edges++;
  else
    fab_low_edges = 0;
  if (judge) begin
    if ($isunknown({ahb_hreadyout, ahb_hresp, irq}))
      fail("AHB response or irq unknown");
    if (data_phase && ahb_hreadyout === 1'b1 && ahb_hresp === 1'b1 && !fab_was_error_first)
      fail("ERROR response without its first cycle with ahb_hreadyout low");
    if (fab_was_error_first && !(ahb_hresp === 1'b1))
      fail("ERROR response dropped hresp in its second cycle");
    if (fab_low_edges >= RESET_GRACE_EDGES) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail("ahb_hreadyout low or ahb_hresp high in fabric reset");
      if (irq !== 1'b0)
        fail("irq high in fabric reset");
    end
    fab_was_error_first = data_phase && ahb_hreadyout === 1'b0 && ahb_hresp === 1'b1;
  end
end
