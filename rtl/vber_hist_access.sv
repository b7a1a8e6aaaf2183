module vber_hist_access #(
  parameter int NUM_LANES = 4
) (
  input  logic clk,
  input  logic rst,

  input  logic clear_start,
  output logic clear_busy,

  input  logic extrap_read_req,
  input  logic [2:0] extrap_read_lane,
  input  logic [7:0] extrap_read_addr,
  output logic [31:0] extrap_read_data,

  input  logic reg_read_req,
  input  logic [2:0] reg_read_lane,
  input  logic [7:0] reg_read_addr,
  output logic [31:0] reg_read_data,

  output logic [NUM_LANES-1:0] hist_en,
  output logic [NUM_LANES-1:0] hist_we,
  output logic [NUM_LANES-1:0][7:0] hist_addr,
  input  logic [NUM_LANES-1:0][31:0] hist_rdata
);

  logic clearing_q;
  logic [NUM_LANES-1:0] en_q;
  logic [7:0] addr_q;
  logic [NUM_LANES-1:0] select_q;
  logic return_q;
  logic [31:0] data_q;
  logic read_req;
  logic [2:0] read_lane;
  logic [7:0] read_addr;

  // the extrapolator wins if both ask
  assign read_req = extrap_read_req | reg_read_req;
  assign read_lane = extrap_read_req ? extrap_read_lane : reg_read_lane;
  assign read_addr = extrap_read_req ? extrap_read_addr : reg_read_addr;

  // clear engine and request register
  always_ff @(posedge clk) begin
    if (rst) begin
      clearing_q <= 1'b0;
      en_q <= '0;
    end else if (clear_start) begin
      clearing_q <= 1'b1;
      en_q <= '1;
    end else if (clearing_q) begin
      if (addr_q == 8'd255) begin
        clearing_q <= 1'b0;
        en_q <= '0;
      end
    end else begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        en_q[lane] <= read_req & (read_lane == 3'(lane));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear_start) begin
      addr_q <= '0;
    end else if (clearing_q) begin
      addr_q <= addr_q + 8'd1;
    end else if (read_req) begin
      addr_q <= read_addr;
    end
  end

  assign clear_busy = clearing_q;
  assign hist_en = en_q;
  assign hist_we = {NUM_LANES{clearing_q}};

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_addr
    assign hist_addr[lane] = addr_q;
  end

  // read data, registered in the cycle after the read
  logic request_q;
  logic [31:0] gathered;

  always_ff @(posedge clk) begin
    if (rst) begin
      select_q <= '0;
      request_q <= 1'b0;
      return_q <= 1'b0;
    end else begin
      select_q <= en_q & {NUM_LANES{~clearing_q}};
      request_q <= read_req & ~clearing_q;
      return_q <= request_q;
    end
  end

  always_comb begin
    gathered = '0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      gathered = gathered | (hist_rdata[lane] & {32{select_q[lane]}});
    end
  end

  always_ff @(posedge clk) begin
    if (return_q) begin
      data_q <= gathered;
    end
  end

  assign extrap_read_data = data_q;
  assign reg_read_data = data_q;

endmodule
