`timescale 1ns/1ps

module fourstate_tb;

  localparam real CORE_HALF = 0.37035;
  localparam real FAB_HALF = 1.25;
  localparam int ARM_CYCLES = 8;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;

  logic ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'd0;
  logic ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic bus_ready_forced = 1'b1;

  wire smp_ready;
  wire res_valid;
  wire [63:0] res_data;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire irq;
  wire [15:0] scan_out;

  // one slave on the bus: HREADY is its own HREADYOUT, and high while HRESETn is low
  wire ahb_hready = bus_ready_forced | ahb_hreadyout;

  vber dut (
    .core_clk(core_clk),
    .fab_clk(fab_clk),
    .core_rst_n(core_rst_n),
    .fab_rst_n(fab_rst_n),
    .smp_valid(1'b0),
    .smp_data(64'd0),
    .smp_ready(smp_ready),
    .res_ready(1'b0),
    .res_valid(res_valid),
    .res_data(res_data),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(3'd2),
    .ahb_hburst(3'd0),
    .ahb_hprot(4'd0),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .irq(irq),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(FAB_HALF) fab_clk = ~fab_clk;

  // Each domain's outputs are checked at every falling edge of its clock once its reset has been
  // low for ARM_CYCLES cycles, and from then on to the end, through every later reset.
  string phase = "power-on reset";
  bit core_armed = 1'b0;
  bit fab_armed = 1'b0;
  int core_checks = 0;
  int fab_checks = 0;
  int unknown = 0;

  task automatic note_unknown(string name, logic value);
    unknown++;
    if (unknown <= 20) begin
      $error("%s unknown (%b) at %0t ps during %s", name, value, $time, phase);
    end
  endtask

  always @(negedge core_clk) begin
    if (core_armed) begin
      core_checks++;
      if ($isunknown(smp_ready)) note_unknown("smp_ready", smp_ready);
      if ($isunknown(res_valid)) note_unknown("res_valid", res_valid);
    end
  end

  always @(negedge fab_clk) begin
    if (fab_armed) begin
      fab_checks++;
      if ($isunknown(ahb_hreadyout)) note_unknown("ahb_hreadyout", ahb_hreadyout);
      if ($isunknown(ahb_hresp)) note_unknown("ahb_hresp", ahb_hresp);
      if ($isunknown(irq)) note_unknown("irq", irq);
    end
  end

  initial begin
    repeat (ARM_CYCLES) @(posedge core_clk);
    core_armed = 1'b1;
  end

  initial begin
    repeat (ARM_CYCLES) @(posedge fab_clk);
    fab_armed = 1'b1;
  end

  // single read on the bus, with a bound on the wait states
  task automatic ahb_read(input logic [15:0] address, output logic [31:0] data, output logic error);
    int waits = 0;
    @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'd2;
    ahb_haddr = address;
    ahb_hwrite = 1'b0;
    @(posedge fab_clk);
    while (ahb_hready !== 1'b1 && waits < 64) begin
      waits++;
      @(posedge fab_clk);
    end
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'd0;
    @(posedge fab_clk);
    while (ahb_hready !== 1'b1 && waits < 64) begin
      waits++;
      @(posedge fab_clk);
    end
    data = ahb_hrdata;
    error = ahb_hresp;
    if (waits >= 64) begin
      $error("read of 0x%03h did not complete during %s", address, phase);
    end
    $display("fourstate: %s: read 0x%03h gave %h, response %b, %0d wait states", phase, address, data, error, waits);
  endtask

  logic [31:0] data;
  logic error;

  initial begin
    // both resets from power-on, with res_ready low and the bus idle
    #(60 * FAB_HALF);
    fab_rst_n = 1'b1;
    #(7.3 * CORE_HALF);
    core_rst_n = 1'b1;
    bus_ready_forced = 1'b0;
    repeat (20) @(posedge fab_clk);
    phase = "after power-on reset";
    ahb_read(16'h000, data, error);
    ahb_read(16'h008, data, error);
    ahb_read(16'h080, data, error);
    repeat (10) @(posedge fab_clk);

    // core reset alone, res_ready still low
    phase = "core reset alone";
    #(0.31);
    core_rst_n = 1'b0;
    repeat (12) @(posedge fab_clk);
    ahb_read(16'h080, data, error);
    repeat (40) @(posedge core_clk);
    #(0.13);
    core_rst_n = 1'b1;
    phase = "after core reset alone";
    repeat (20) @(posedge fab_clk);
    ahb_read(16'h008, data, error);
    ahb_read(16'h080, data, error);
    repeat (10) @(posedge fab_clk);

    // fabric reset alone, the bus held idle with HREADY high
    phase = "fabric reset alone";
    @(negedge fab_clk);
    bus_ready_forced = 1'b1;
    #(0.47);
    fab_rst_n = 1'b0;
    repeat (12) @(posedge fab_clk);
    #(0.21);
    fab_rst_n = 1'b1;
    @(negedge fab_clk);
    bus_ready_forced = 1'b0;
    phase = "after fabric reset alone";
    repeat (20) @(posedge fab_clk);
    ahb_read(16'h000, data, error);
    ahb_read(16'h080, data, error);
    repeat (20) @(posedge fab_clk);

    $display("fourstate: %0d core_clk and %0d fab_clk checks, %0d unknown control outputs", core_checks, fab_checks, unknown);
    $finish;
  end

endmodule
