module vber_lane
  import vber_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic clk,
  input  logic rst,
  input  logic stall,
  input  logic scan_en,
  input  logic in_valid,
  input  logic [7:0] in_sample,
  input  logic in_ref,
  input  logic in_first,
  input  logic in_last,
  input  logic [5:0] gain,
  input  logic [STEPS-1:0][7:0] noise_amp,
  input  logic [31:0] noise_seed,
  input  logic [12:0] cw_symbols,
  input  logic [3:0] bin_shift,
  input  logic [5:0] weak_threshold,
  input  logic [3:0] fail_bin,
  input  logic seed_load,
  input  logic flush,
  input  logic active,
  input  logic [3:0] step,
  output logic tally_valid,
  output logic [63:0] tally_data,
  input  logic tally_take,
  output logic codeword_fail,
  output logic pass_done,
  input  logic hist_en,
  input  logic hist_we,
  input  logic [7:0] hist_addr,
  output logic [31:0] hist_rdata
);

  // lane seed
  localparam logic [31:0] SEED_MIX = 32'(64'h9E3779B9 * (LANE + 1));

  logic [31:0] mixed_seed;
  logic [31:0] lane_seed;

  assign mixed_seed = noise_seed ^ SEED_MIX;
  assign lane_seed = (mixed_seed == 32'd0) ? 32'd1 : mixed_seed;

  // a campaign start or an abort drops the samples in flight
  logic clear;

  assign clear = seed_load | flush;

  // noise
  logic noisy_valid;
  logic [7:0] noisy_sample;
  logic noisy_ref;
  logic noisy_first;
  logic noisy_last;

  vber_noise u_noise (
    .clk(clk),
    .rst(rst),
    .stall(stall),
    .clear(clear),
    .seed_load(seed_load),
    .seed(lane_seed),
    .amplitude(noise_amp[step]),
    .in_valid(in_valid),
    .in_sample(in_sample),
    .in_ref(in_ref),
    .in_first(in_first),
    .in_last(in_last),
    .out_valid(noisy_valid),
    .out_sample(noisy_sample),
    .out_ref(noisy_ref),
    .out_first(noisy_first),
    .out_last(noisy_last)
  );

  // detector
  logic decided_valid;
  logic decided_bit;
  logic [5:0] decided_rel;
  logic decided_ref;
  logic decided_last;

  vber_sova u_sova (
    .clk(clk),
    .rst(rst),
    .stall(stall),
    .clear(clear),
    .gain(gain),
    .in_valid(noisy_valid),
    .in_sample(noisy_sample),
    .in_ref(noisy_ref),
    .in_first(noisy_first),
    .in_last(noisy_last),
    .out_valid(decided_valid),
    .out_bit(decided_bit),
    .out_rel(decided_rel),
    .out_ref(decided_ref),
    .out_last(decided_last)
  );

  // symbol counter
  logic count_ce;
  logic count_we;
  logic [7:0] count_addr;
  logic [31:0] count_wdata;
  logic [31:0] ram_rdata;

  vber_symcount #(
    .LANE(LANE)
  ) u_symcount (
    .clk(clk),
    .rst(rst),
    .stall(stall),
    .clear(clear),
    .seed_load(seed_load),
    .in_valid(decided_valid),
    .in_bit(decided_bit),
    .in_rel(decided_rel),
    .in_ref(decided_ref),
    .in_last(decided_last),
    .active(active),
    .step(step),
    .cw_symbols(cw_symbols),
    .bin_shift(bin_shift),
    .weak_threshold(weak_threshold),
    .fail_bin(fail_bin),
    .tally_valid(tally_valid),
    .tally_data(tally_data),
    .tally_take(tally_take),
    .codeword_fail(codeword_fail),
    .pass_done(pass_done),
    .hist_ce(count_ce),
    .hist_we(count_we),
    .hist_addr(count_addr),
    .hist_wdata(count_wdata),
    .hist_rdata(ram_rdata)
  );

  // histogram, external port first
  logic ram_ce;
  logic ram_we;
  logic [7:0] ram_addr;
  logic [31:0] ram_wdata;

  assign ram_ce = hist_en | count_ce;
  assign ram_we = hist_en ? hist_we : count_we;
  assign ram_addr = hist_en ? hist_addr : count_addr;
  assign ram_wdata = hist_en ? 32'd0 : count_wdata;

  vber_sram_hist u_hist (
    .clk(clk),
    .scan_en(scan_en),
    .ce(ram_ce),
    .we(ram_we),
    .addr(ram_addr),
    .wdata(ram_wdata),
    .rdata(ram_rdata)
  );

  assign hist_rdata = ram_rdata;

endmodule
