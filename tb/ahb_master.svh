localparam int MAX_OPS = 64;
localparam int AHB_WAIT_LIMIT = 400;

bit op_write [MAX_OPS];
logic [15:0] op_addr [MAX_OPS];
logic [31:0] op_wdata [MAX_OPS];
logic [2:0] op_size [MAX_OPS];
logic [31:0] op_rdata [MAX_OPS];
bit op_error [MAX_OPS];
longint op_accept [MAX_OPS];
longint op_done [MAX_OPS];
int op_samples [MAX_OPS];
int op_beats [MAX_OPS];
int op_count = 0;

// one transfer that another thread can slip into the next free address slot
bit inject_req = 1'b0;
bit inject_placed = 1'b0;
bit inject_done = 1'b0;
bit branch_done = 1'b0;
bit inject_write = 1'b0;
logic [15:0] inject_addr = '0;
logic [31:0] inject_wdata = '0;
logic [31:0] inject_rdata = '0;
bit inject_error = 1'b0;
longint inject_accept = 0;

longint ahb_max_waits = 0;

// The master drives the bus a little after each edge and samples the responses half a
// cycle before it. Verilator resumes a waiting task before the clocked blocks of the same
// edge, so a value driven at the edge itself would be seen by the slave one cycle early.
localparam real AHB_DRIVE_DELAY_NS = 0.2;

logic bus_ready_sample = 1'b1;
logic bus_resp_sample = 1'b0;
logic [31:0] bus_rdata_sample = '0;

always @(negedge fab_clk) begin
  bus_ready_sample = ahb_hready;
  bus_resp_sample = ahb_hresp;
  bus_rdata_sample = ahb_hrdata;
end

function automatic longint fab_edges_now();
  if ($realtime < fab_phase_ns)
    return 0;
  return longint'($floor(($realtime - fab_phase_ns) / FAB_PERIOD_NS + 1.0e-6)) + 1;
endfunction

function automatic void op_clear();
  op_count = 0;
endfunction

function automatic void op_add(bit write, logic [15:0] addr, logic [31:0] wdata, logic [2:0] size = 3'd2);
  if (op_count >= MAX_OPS) begin
    fail("too many queued AHB transfers");
    return;
  end
  op_write[op_count] = write;
  op_addr[op_count] = addr;
  op_wdata[op_count] = wdata;
  op_size[op_count] = size;
  op_rdata[op_count] = '0;
  op_error[op_count] = 1'b0;
  op_accept[op_count] = 0;
  op_done[op_count] = 0;
  op_count++;
endfunction

task automatic ahb_drive_address(bit write, logic [15:0] addr, logic [2:0] size);
  ahb_hsel <= 1'b1;
  ahb_htrans <= 2'b10;
  ahb_haddr <= addr;
  ahb_hwrite <= write;
  ahb_hsize <= size;
endtask

task automatic ahb_drive_idle();
  ahb_hsel <= 1'b0;
  ahb_htrans <= 2'b00;
endtask

// the queued transfers run in one server process, so that the simulator builds the bus
// sequence once rather than at every call
bit ahb_go = 1'b0;
bit ahb_go_aligned = 1'b0;

// with ahb_pipelined low, the next address phase waits for the previous data phase to end
bit ahb_pipelined = 1'b0;

task automatic ahb_run(bit aligned = 1'b0);
  ahb_go_aligned = aligned;
  ahb_go = 1'b1;
  wait (ahb_go == 1'b0);
endtask

initial begin : ahb_server
  forever begin
    wait (ahb_go == 1'b1);
    ahb_serve(ahb_go_aligned);
    ahb_go = 1'b0;
  end
end

task automatic ahb_serve(bit aligned);
  int next;
  int address_slot;
  int data_slot;
  int waits;
  next = 0;
  address_slot = -1;
  data_slot = -1;
  waits = 0;
  if (!aligned)
    @(posedge fab_clk);
  #(AHB_DRIVE_DELAY_NS);
  if (inject_req && !inject_placed) begin
    ahb_drive_address(inject_write, inject_addr, 3'd2);
    inject_placed = 1'b1;
    address_slot = -2;
  end else if (next < op_count) begin
    ahb_drive_address(op_write[next], op_addr[next], op_size[next]);
    address_slot = next;
    next++;
  end else begin
    return;
  end
  forever begin
    @(posedge fab_clk);
    #(AHB_DRIVE_DELAY_NS);
    if (bus_ready_sample !== 1'b1) begin
      waits++;
      if (waits > ahb_max_waits)
        ahb_max_waits = waits;
      if (waits > AHB_WAIT_LIMIT) begin
        fail($sformatf("AHB transfer stuck in wait states for %0d cycles", waits));
        ahb_drive_idle();
        return;
      end
      continue;
    end
    waits = 0;

    // data phase ends
    if (data_slot >= 0) begin
      op_rdata[data_slot] = bus_rdata_sample;
      op_error[data_slot] = bus_resp_sample;
      op_done[data_slot] = fab_edges_now();
      op_samples[data_slot] = smp_taken;
      op_beats[data_slot] = rx_count;
      if ($isunknown(bus_resp_sample) || (!op_write[data_slot] && !bus_resp_sample && $isunknown(bus_rdata_sample)))
        fail($sformatf("unknown AHB response at 0x%04h", op_addr[data_slot]));
    end else if (data_slot == -2) begin
      inject_rdata = bus_rdata_sample;
      inject_error = bus_resp_sample;
      inject_done = 1'b1;
      inject_req = 1'b0;
      inject_placed = 1'b0;
    end

    // address phase accepted, it moves to the data phase
    data_slot = address_slot;
    if (data_slot >= 0) begin
      op_accept[data_slot] = fab_edges_now();
      ahb_hwdata <= op_wdata[data_slot];
    end else if (data_slot == -2) begin
      inject_accept = fab_edges_now();
      ahb_hwdata <= inject_wdata;
    end

    // next address phase
    if (inject_req && !inject_placed && (ahb_pipelined || data_slot == -1)) begin
      ahb_drive_address(inject_write, inject_addr, 3'd2);
      inject_placed = 1'b1;
      address_slot = -2;
    end else if (next < op_count && (ahb_pipelined || data_slot == -1)) begin
      ahb_drive_address(op_write[next], op_addr[next], op_size[next]);
      address_slot = next;
      next++;
    end else begin
      ahb_drive_idle();
      address_slot = -1;
    end
    if (data_slot == -1 && address_slot == -1)
      break;
  end
endtask

task automatic ahb_read(logic [15:0] addr, output logic [31:0] data, output bit error);
  op_clear();
  op_add(1'b0, addr, '0);
  ahb_run();
  data = op_rdata[0];
  error = op_error[0];
endtask

task automatic ahb_write(logic [15:0] addr, logic [31:0] data, output bit error);
  op_clear();
  op_add(1'b1, addr, data);
  ahb_run();
  error = op_error[0];
endtask

task automatic read_ok(logic [15:0] addr, output logic [31:0] data);
  bit error;
  ahb_read(addr, data, error);
  if (error)
    fail($sformatf("read of 0x%04h got ERROR", addr));
endtask

task automatic write_ok(logic [15:0] addr, logic [31:0] data);
  bit error;
  ahb_write(addr, data, error);
  if (error)
    fail($sformatf("write of 0x%04h got ERROR", addr));
endtask

task automatic expect_read(logic [15:0] addr, logic [31:0] expected, string what);
  logic [31:0] data;
  read_ok(addr, data);
  if (data !== expected)
    fail($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h", what, addr, data, expected));
endtask

task automatic expect_read_error(logic [15:0] addr, string what, logic [2:0] size = 3'd2);
  op_clear();
  op_add(1'b0, addr, '0, size);
  ahb_run();
  if (!op_error[0])
    fail($sformatf("%s: read of 0x%04h (size %0d) got OKAY, expected ERROR", what, addr, size));
endtask

task automatic expect_write_error(logic [15:0] addr, logic [31:0] data, string what, logic [2:0] size = 3'd2);
  op_clear();
  op_add(1'b1, addr, data, size);
  ahb_run();
  if (!op_error[0])
    fail($sformatf("%s: write of 0x%04h (size %0d) got OKAY, expected ERROR", what, addr, size));
endtask
