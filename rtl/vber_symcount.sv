module vber_symcount #(
  parameter int LANE = 0
) (
  input  logic clk,
  input  logic rst,
  input  logic stall,
  input  logic clear,
  input  logic seed_load,
  input  logic in_valid,
  input  logic in_bit,
  input  logic [5:0] in_rel,
  input  logic in_ref,
  input  logic in_last,
  input  logic active,
  input  logic [3:0] step,
  input  logic [12:0] cw_symbols,
  input  logic [3:0] bin_shift,
  input  logic [5:0] weak_threshold,
  input  logic [3:0] fail_bin,
  output logic tally_valid,
  output logic [63:0] tally_data,
  input  logic tally_take,
  output logic codeword_fail,
  output logic pass_done,
  output logic hist_ce,
  output logic hist_we,
  output logic [7:0] hist_addr,
  output logic [31:0] hist_wdata,
  input  logic [31:0] hist_rdata
);

  // settings, constant during a campaign
  logic [12:0] last_symbol;
  logic [5:0] threshold_q;

  always_ff @(posedge clk) begin
    if (!stall) begin
      last_symbol <= cw_symbols - 13'd1;
      threshold_q <= weak_threshold;
    end
  end

  // symbols of ten bits
  logic [3:0] bit_count;
  logic error_seen;
  logic weak_seen;
  logic bit_error;
  logic bit_weak;
  logic symbol_end;

  assign bit_error = in_bit ^ in_ref;
  assign bit_weak = in_rel < threshold_q;
  assign symbol_end = bit_count == 4'd9;

  always_ff @(posedge clk) begin
    if (rst) begin
      bit_count <= '0;
      error_seen <= 1'b0;
      weak_seen <= 1'b0;
    end else if (!stall) begin
      if (clear) begin
        bit_count <= '0;
        error_seen <= 1'b0;
        weak_seen <= 1'b0;
      end else if (in_valid) begin
        if (symbol_end || in_last) begin
          bit_count <= '0;
          error_seen <= 1'b0;
          weak_seen <= 1'b0;
        end else begin
          bit_count <= bit_count + 4'd1;
          error_seen <= error_seen | bit_error;
          weak_seen <= weak_seen | bit_weak;
        end
      end
    end
  end

  logic symbol_valid;
  logic symbol_error;
  logic symbol_weak;
  logic symbol_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      symbol_valid <= 1'b0;
      symbol_last <= 1'b0;
    end else if (!stall) begin
      symbol_valid <= in_valid && symbol_end && !clear;
      symbol_last <= in_valid && in_last && !clear;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall && in_valid && symbol_end) begin
      symbol_error <= error_seen | bit_error;
      symbol_weak <= weak_seen | bit_weak;
    end
  end

  // codewords of cw_symbols symbols
  logic [12:0] symbol_count;
  logic [13:0] error_count;
  logic [13:0] weak_count;
  logic [11:0] codeword_count;
  logic [13:0] errors_sum;
  logic [13:0] weak_sum;
  logic codeword_end;

  assign errors_sum = error_count + 14'(symbol_error);
  assign weak_sum = weak_count + 14'(symbol_weak);
  assign codeword_end = symbol_count == last_symbol;

  always_ff @(posedge clk) begin
    if (rst) begin
      symbol_count <= '0;
      error_count <= '0;
      weak_count <= '0;
      codeword_count <= '0;
    end else if (!stall) begin
      if (clear || symbol_last) begin
        symbol_count <= '0;
        error_count <= '0;
        weak_count <= '0;
        codeword_count <= '0;
      end else if (symbol_valid) begin
        if (codeword_end) begin
          symbol_count <= '0;
          error_count <= '0;
          weak_count <= '0;
          codeword_count <= codeword_count + 12'd1;
        end else begin
          symbol_count <= symbol_count + 13'd1;
          error_count <= errors_sum;
          weak_count <= weak_sum;
        end
      end
    end
  end

  // the tally register holds the codeword while it is binned, counted and sent;
  // a tally leaves long before the next codeword ends, because codewords are at
  // least 160 bits apart
  logic codeword_valid;
  logic codeword_last;
  logic [3:0] tally_step;
  logic [11:0] tally_pass;
  logic [11:0] tally_codeword;
  logic [3:0] tally_bin;
  logic [13:0] tally_errors;
  logic [13:0] tally_weak;
  logic [11:0] pass_number;

  always_ff @(posedge clk) begin
    if (rst) begin
      codeword_valid <= 1'b0;
      codeword_last <= 1'b0;
    end else if (!stall) begin
      codeword_valid <= symbol_valid && codeword_end && !clear;
      codeword_last <= symbol_last && !clear;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall && symbol_valid && codeword_end) begin
      tally_step <= step;
      tally_pass <= pass_number;
      tally_codeword <= codeword_count;
      tally_errors <= errors_sum;
      tally_weak <= weak_sum;
    end
  end

  // bin, tally and failure
  logic [13:0] shifted;
  logic [3:0] bin;
  logic count_codeword;

  assign shifted = tally_errors >> bin_shift;
  assign bin = (shifted > 14'd15) ? 4'd15 : shifted[3:0];
  assign count_codeword = codeword_valid && active;

  always_ff @(posedge clk) begin
    if (rst) begin
      tally_valid <= 1'b0;
      codeword_fail <= 1'b0;
    end else if (!stall) begin
      if (clear) begin
        tally_valid <= 1'b0;
      end else if (count_codeword) begin
        tally_valid <= 1'b1;
      end else if (tally_take) begin
        tally_valid <= 1'b0;
      end
      codeword_fail <= count_codeword && (bin >= fail_bin) && !clear;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall && codeword_valid) begin
      tally_bin <= bin;
    end
  end

  assign tally_data = {4'(LANE), tally_step, tally_pass, tally_codeword, tally_bin, tally_errors, tally_weak};

  always_ff @(posedge clk) begin
    if (!rst && !stall) begin
      assert (!(symbol_valid && codeword_end && tally_valid));
    end
  end

  // histogram read, data, add, write
  logic read_q;
  logic data_q;
  logic add_q;
  logic write_q;
  logic last_read;
  logic last_data;
  logic last_add;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= 1'b0;
      data_q <= 1'b0;
      add_q <= 1'b0;
      write_q <= 1'b0;
      last_read <= 1'b0;
      last_data <= 1'b0;
      last_add <= 1'b0;
      pass_done <= 1'b0;
    end else if (!stall) begin
      read_q <= count_codeword && !clear;
      data_q <= read_q && !clear;
      add_q <= data_q && !clear;
      write_q <= add_q && !clear;
      last_read <= codeword_last && !clear;
      last_data <= last_read && !clear;
      last_add <= last_data && !clear;
      pass_done <= last_add && !clear;
    end
  end

  // read data is valid only in the cycle after the read, which may be held,
  // so a free-running capture takes it; the held add then works in place
  logic read_seen;
  logic [31:0] count_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_seen <= 1'b0;
    end else begin
      read_seen <= read_q && !stall;
    end
  end

  always_ff @(posedge clk) begin
    if (read_seen) begin
      count_value <= hist_rdata;
    end else if (!stall && add_q && (count_value != 32'hFFFF_FFFF)) begin
      count_value <= count_value + 32'd1;
    end
  end

  assign hist_ce = (read_q | write_q) && !stall;
  assign hist_we = write_q;
  assign hist_addr = {tally_step, tally_bin};
  assign hist_wdata = count_value;

  // passes of the campaign
  always_ff @(posedge clk) begin
    if (rst) begin
      pass_number <= '0;
    end else if (!stall) begin
      if (seed_load) begin
        pass_number <= '0;
      end else if (pass_done) begin
        pass_number <= pass_number + 12'd1;
      end
    end
  end

endmodule
