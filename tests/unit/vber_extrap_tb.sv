module vber_extrap_tb #(
  parameter int NUM_LANES = 4
);

  localparam int WORDS_MAX = 1 << 18;
  localparam int VECTOR_WORDS = 1 + NUM_LANES * 256 + 5;
  localparam int TIMEOUT_CYCLES = 100000;
  localparam int HOLD_CYCLES = 16;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        start = 1'b0;
  logic        done;
  logic [3:0]  fail_bin = 4'd0;
  logic [15:0] min_codewords = 16'd0;
  logic [3:0]  target_step = 4'd0;
  logic        read_req;
  logic [2:0]  read_lane;
  logic [7:0]  read_addr;
  logic [31:0] read_data;
  logic        fit_valid;
  logic [15:0] fit_slope;
  logic [15:0] fit_intercept;
  logic [15:0] fit_prediction;
  logic [4:0]  fit_steps;

  always #5 clk = !clk;

  vber_extrap #(
    .NUM_LANES(NUM_LANES)
  ) dut (
    .clk(clk),
    .rst(rst),
    .start(start),
    .done(done),
    .fail_bin(fail_bin),
    .min_codewords(min_codewords),
    .target_step(target_step),
    .read_req(read_req),
    .read_lane(read_lane),
    .read_addr(read_addr),
    .read_data(read_data),
    .fit_valid(fit_valid),
    .fit_slope(fit_slope),
    .fit_intercept(fit_intercept),
    .fit_prediction(fit_prediction),
    .fit_steps(fit_steps)
  );

  // histogram read port: request registered, macro, data registered
  logic [31:0] words [WORDS_MAX];
  logic [31:0] histogram [NUM_LANES * 256];
  logic        port_valid1;
  logic        port_valid2;
  logic        port_valid3;
  int          port_index1;
  logic [31:0] port_data2;
  logic [31:0] port_data3;
  int          read_errors = 0;

  always @(posedge clk) begin
    port_valid1 <= read_req;
    port_index1 <= int'(read_lane) * 256 + int'(read_addr);
    port_valid2 <= port_valid1;
    port_data2 <= histogram[port_index1];
    port_valid3 <= port_valid2;
    port_data3 <= port_data2;
  end

  assign read_data = port_valid3 ? port_data3 : 32'hxxxxxxxx;

  always @(posedge clk) begin
    if (!rst && read_req && (int'(read_lane) >= NUM_LANES)) begin
      read_errors++;
      $display("read of lane %0d, which does not exist", read_lane);
    end
  end

  // the done pulse is one cycle long
  int done_errors = 0;
  logic done_last = 1'b0;

  always @(posedge clk) begin
    done_last <= done;
    if (done && done_last) begin
      done_errors++;
    end
  end

  string path;
  int    vector_count;
  int    failures = 0;
  int    passes = 0;
  int    cycles;
  int    cycles_max = 0;
  int    base;
  logic [31:0] settings;
  logic [31:0] expected [5];
  logic [31:0] observed [5];
  logic [31:0] held [5];
  logic        ok;
  logic        finished;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/extrap/vectors.hex";
    end
    for (int i = 0; i < WORDS_MAX; i++) begin
      words[i] = 32'hxxxxxxxx;
    end
    $readmemh(path, words);
    vector_count = words[0];
    if ($isunknown(words[0]) || (vector_count < 1) || (1 + vector_count * VECTOR_WORDS > WORDS_MAX)) begin
      $fatal(1, "EXTRAP FAIL: no vectors read from %s", path);
    end
    if ($isunknown(words[vector_count * VECTOR_WORDS])) begin
      $fatal(1, "EXTRAP FAIL: %s is shorter than %0d vectors of %0d lanes", path, vector_count, NUM_LANES);
    end

    // inputs change at the falling edge, away from the sampling edge
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);
    if ($isunknown({done, read_req, read_lane, read_addr, fit_valid, fit_slope, fit_intercept, fit_prediction, fit_steps})) begin
      $display("FAIL: an output is unknown after reset");
      failures++;
    end

    for (int v = 0; v < vector_count; v++) begin
      base = 1 + v * VECTOR_WORDS;
      settings = words[base];
      if (int'(settings[27:24]) != NUM_LANES) begin
        $fatal(1, "EXTRAP FAIL: vector %0d is for %0d lanes, the testbench has %0d", v, settings[27:24], NUM_LANES);
      end
      for (int i = 0; i < NUM_LANES * 256; i++) begin
        histogram[i] = words[base + 1 + i];
      end
      for (int k = 0; k < 5; k++) begin
        expected[k] = words[base + 1 + NUM_LANES * 256 + k];
      end

      fail_bin = settings[23:20];
      target_step = settings[19:16];
      min_codewords = settings[15:0];
      @(negedge clk);
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      cycles = 0;
      finished = 1'b0;
      while (!finished && (cycles < TIMEOUT_CYCLES)) begin
        @(negedge clk);
        cycles++;
        finished = done;
      end

      observed[0] = {31'd0, fit_valid};
      observed[1] = {16'd0, fit_slope};
      observed[2] = {16'd0, fit_intercept};
      observed[3] = {16'd0, fit_prediction};
      observed[4] = {27'd0, fit_steps};
      repeat (HOLD_CYCLES) @(negedge clk);
      held[0] = {31'd0, fit_valid};
      held[1] = {16'd0, fit_slope};
      held[2] = {16'd0, fit_intercept};
      held[3] = {16'd0, fit_prediction};
      held[4] = {27'd0, fit_steps};

      ok = finished;
      for (int k = 0; k < 5; k++) begin
        if ((observed[k] !== expected[k]) || (held[k] !== observed[k])) begin
          ok = 1'b0;
        end
      end
      if (cycles > cycles_max) begin
        cycles_max = cycles;
      end
      if (ok) begin
        passes++;
        $display("PASS vector %0d: valid %0d steps %0d slope %04h intercept %04h prediction %04h, %0d cycles",
                 v, observed[0], observed[4], observed[1], observed[2], observed[3], cycles);
      end else begin
        failures++;
        $display("FAIL vector %0d: %s valid %0h steps %0h slope %04h intercept %04h prediction %04h, expected valid %0h steps %0h slope %04h intercept %04h prediction %04h",
                 v, finished ? "" : "no done,", observed[0], observed[4], observed[1], observed[2], observed[3],
                 expected[0], expected[4], expected[1], expected[2], expected[3]);
      end
    end

    if (done_errors != 0) begin
      $display("FAIL: done was high for more than one cycle %0d times", done_errors);
      failures++;
    end
    if (read_errors != 0) begin
      failures++;
    end
    $display("%0d of %0d vectors pass, at most %0d cycles from start to done", passes, vector_count, cycles_max);
    if (failures != 0) begin
      $fatal(1, "EXTRAP FAIL");
    end
    $display("EXTRAP PASS");
    $finish;
  end

endmodule
