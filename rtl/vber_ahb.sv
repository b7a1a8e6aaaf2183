module vber_ahb (
  input  logic clk,
  input  logic rst,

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

  output logic bus_valid,
  output logic bus_write,
  output logic [15:0] bus_addr,
  output logic [2:0] bus_size,
  output logic [31:0] bus_wdata,
  input  logic bus_done,
  input  logic bus_error,
  input  logic [31:0] bus_rdata
);

  logic phase;
  logic issued;
  logic error_second;

  // address phase
  // These flops have no reset because the master drives IDLE while HRESETn is low. A transfer
  // sampled during the internal reset is therefore real and must be kept.
  always_ff @(posedge clk) begin
    if (ahb_hready) begin
      bus_addr <= ahb_haddr;
      bus_write <= ahb_hwrite;
      bus_size <= ahb_hsize;
    end
  end

  // data phase
  // A transfer that was already handed on when the reset came belongs to a master that has been
  // reset too, so it is dropped.
  always_ff @(posedge clk) begin
    if (ahb_hready)
      phase <= ahb_hsel & ahb_htrans[1];
    else if (rst & issued)
      phase <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst)
      issued <= 1'b0;
    else if (ahb_hready)
      issued <= 1'b0;
    else if (bus_valid)
      issued <= 1'b1;
  end

  assign bus_valid = phase & !issued & !rst;
  assign bus_wdata = ahb_hwdata;

  // response
  always_ff @(posedge clk) begin
    if (rst)
      error_second <= 1'b0;
    else
      error_second <= phase & !error_second & bus_done & bus_error;
  end

  assign ahb_hreadyout = !phase | error_second | (bus_done & !bus_error) | (rst & issued);
  assign ahb_hresp = error_second | (phase & bus_done & bus_error);
  assign ahb_hrdata = bus_rdata;

endmodule
