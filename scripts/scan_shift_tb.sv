`timescale 1ns/10ps

module scan_shift_tb;

  `include "chains.svh"

  localparam int PATTERN_BITS = 256;
  localparam real HALF_PERIOD = 5.0;

  function automatic int longest();
    int result = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      if (CHAIN_LENGTH[chain] > result) begin
        result = CHAIN_LENGTH[chain];
      end
    end
    return result;
  endfunction

  localparam int CYCLES = longest() + PATTERN_BITS + 4;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  wire smp_ready;
  wire res_valid;
  wire [63:0] res_data;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire irq;

  vber dut (
    .core_clk(core_clk),
    .fab_clk(fab_clk),
    .core_rst_n(1'b1),
    .fab_rst_n(1'b1),
    .smp_valid(1'b0),
    .smp_data(64'd0),
    .smp_ready(smp_ready),
    .res_ready(1'b1),
    .res_valid(res_valid),
    .res_data(res_data),
    .ahb_hsel(1'b0),
    .ahb_haddr(16'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd2),
    .ahb_hburst(3'd0),
    .ahb_hprot(4'd0),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .irq(irq),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // both clocks at the shift period, in phase
  always #(HALF_PERIOD) core_clk = ~core_clk;
  always #(HALF_PERIOD) fab_clk = ~fab_clk;

  // one pseudo-random bit sequence a chain, from a 32-bit xorshift of its own seed
  logic pattern [CHAINS][CYCLES];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state = 32'h2545F491 ^ (32'h9E3779B9 * (chain + 1));
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][cycle] = state[31];
      end
    end
  end

  // Inputs change and outputs are sampled at the falling edge, so that the sample taken
  // before cycle k has seen k rising edges: scan_out then carries bit k - length.
  int early [CHAINS];
  int wrong [CHAINS];
  int checked [CHAINS];
  int first_wrong [CHAINS];

  initial begin
    foreach (early[chain]) begin
      early[chain] = 0;
      wrong[chain] = 0;
      checked[chain] = 0;
      first_wrong[chain] = -1;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (cycle > 0) begin
        @(negedge core_clk);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        int length = CHAIN_LENGTH[chain];
        logic observed = scan_out[chain];
        if (cycle < length) begin
          // the chain still holds its unknown start state
          if (!$isunknown(observed)) begin
            early[chain]++;
          end
        end else if (cycle - length < PATTERN_BITS) begin
          checked[chain]++;
          if (observed !== (pattern[chain][cycle - length] ^ CHAIN_INVERTS[chain])) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0) begin
              first_wrong[chain] = cycle;
            end
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] < 1 || early[chain] || wrong[chain] || checked[chain] != PATTERN_BITS) begin
        $error("chain %0d: %0d flops, %0s, %0d of %0d bits wrong (first at cycle %0d), %0d known outputs before the pattern",
          chain, CHAIN_LENGTH[chain], CHAIN_INVERTS[chain] ? "inverting" : "non-inverting",
          wrong[chain], checked[chain], first_wrong[chain], early[chain]);
      end else begin
        $display("chain %0d: ok, %0d flops, %0s, %0d bits arrived after exactly %0d cycles",
          chain, CHAIN_LENGTH[chain], CHAIN_INVERTS[chain] ? "inverting" : "non-inverting",
          checked[chain], CHAIN_LENGTH[chain]);
      end
    end
    $display("shift simulation done after %0d cycles", CYCLES);
    $finish;
  end

endmodule
