`timescale 1ns/1ps

module scan_capture_tb;

  localparam int CHAINS = 8;
  localparam int MAX_FLOPS = 16384;
  localparam int MAX_BITS = 8192;
  localparam int REPORTED = 10;
  localparam real HALF_PERIOD = 5.0;

  // inputs held through load, capture and unload
  // The valid and request inputs are asserted, so that the port registers and the gated clocks behind them take
  // the capture edge. The symbol is a data symbol (label 37, group 2).
  localparam logic [15:0] SYMBOL_DATA = 16'h00a5;
  localparam logic [47:0] ERROR_DATA = 48'hc35a_2b71_01d3;
  localparam logic [15:0] REGISTER_ADDRESS = 16'h0024;
  localparam logic [31:0] REGISTER_DATA = 32'h5a0f_c396;

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rtl_clk = 1'b0;
  logic        rtl_reg_clk = 1'b0;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = 8'd0;
  logic [7:0]  scan_out;
  logic [7:0]  rtl_scan_out;
  logic        symbol_tready;
  logic        error_tready;
  logic        sample_tvalid;
  logic [63:0] sample_tdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        rtl_symbol_tready;
  logic        rtl_error_tready;
  logic        rtl_sample_tvalid;
  logic [63:0] rtl_sample_tdata;
  logic        rtl_reg_ack;
  logic [31:0] rtl_reg_rdata;

  dpd dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .symbol_tvalid (1'b1),
    .symbol_tready (symbol_tready),
    .symbol_tdata  (SYMBOL_DATA),
    .error_tvalid  (1'b1),
    .error_tready  (error_tready),
    .error_tdata   (ERROR_DATA),
    .sample_tvalid (sample_tvalid),
    .sample_tdata  (sample_tdata),
    .reg_clk       (reg_clk),
    .reg_rst_n     (1'b1),
    .reg_req       (1'b1),
    .reg_write     (1'b1),
    .reg_addr      (REGISTER_ADDRESS),
    .reg_wdata     (REGISTER_DATA),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  dpd_rtl rtl (
    .clk           (rtl_clk),
    .rst_n         (1'b1),
    .symbol_tvalid (1'b1),
    .symbol_tready (rtl_symbol_tready),
    .symbol_tdata  (SYMBOL_DATA),
    .error_tvalid  (1'b1),
    .error_tready  (rtl_error_tready),
    .error_tdata   (ERROR_DATA),
    .sample_tvalid (rtl_sample_tvalid),
    .sample_tdata  (rtl_sample_tdata),
    .reg_clk       (rtl_reg_clk),
    .reg_rst_n     (1'b1),
    .reg_req       (1'b1),
    .reg_write     (1'b1),
    .reg_addr      (REGISTER_ADDRESS),
    .reg_wdata     (REGISTER_DATA),
    .reg_ack       (rtl_reg_ack),
    .reg_rdata     (rtl_reg_rdata),
    .scan_en       (scan_en),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (rtl_scan_out)
  );

  // chains and flops from the runner
  int    length [CHAINS];
  int    clock_of [CHAINS];
  int    shifted [2];
  logic  pattern [CHAINS][MAX_BITS];
  int    flop_at [CHAINS][MAX_BITS];
  int    chain_of [MAX_FLOPS];
  int    position_of [MAX_FLOPS];
  int    rule_of [MAX_FLOPS];
  string name_of [MAX_FLOPS];
  logic  flop_state [MAX_FLOPS];
  logic  loaded [MAX_FLOPS];
  logic  captured [MAX_FLOPS];
  logic  expected [MAX_FLOPS];

  int load_errors = 0;
  int capture_errors = 0;
  int unknown = 0;
  int rtl_errors = 0;
  int unload_errors = 0;
  int compared [2] = '{0, 0};
  int unloaded = 0;

  task automatic place(input int number, input int chain, input int position, input int rule, input string name);
    chain_of[number] = chain;
    position_of[number] = position;
    rule_of[number] = rule;
    name_of[number] = name;
    flop_at[chain][position] = number;
  endtask

  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  function automatic string rule_name(input int rule);
    return rule ? "macro read data" : "RTL next state";
  endfunction

  task automatic show_read_data(input string name, input logic [63:0] value);
    $display("read data at the capture edge: %0s %h", name, value);
  endtask

  task automatic check_twin(input string key, input logic value, input int partner);
    if (value !== expected[partner]) begin
      if (rtl_errors < REPORTED) begin
        $display("ERROR the RTL gives %b for %0s but %b for %0s, which synthesis merged with it", value, key,
                 expected[partner], name_of[partner]);
      end
      rtl_errors++;
    end
  endtask

  task automatic check_constant(input string key, input logic value, input logic constant);
    if (value !== constant) begin
      if (rtl_errors < REPORTED) begin
        $display("ERROR the RTL gives %b for %0s, which synthesis tied to %b", value, key, constant);
      end
      rtl_errors++;
    end
  endtask

  `include "capture.svh"

  task automatic pulse(input int clock_index);
    if (clock_index == 0) clk = 1'b1; else reg_clk = 1'b1;
    #(HALF_PERIOD);
    clk = 1'b0;
    reg_clk = 1'b0;
  endtask

  function automatic int longest(input int clock_index);
    int bits = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (clock_of[c] == clock_index && length[c] > bits) bits = length[c];
    end
    return bits;
  endfunction

  // load every chain of one clock while the other clock stands
  task automatic load(input int clock_index);
    shifted[clock_index] = longest(clock_index);
    for (int cycle = 0; cycle < shifted[clock_index]; cycle++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (clock_of[c] == clock_index) begin
          pattern[c][cycle] = $urandom_range(1);
          scan_in[c] = pattern[c][cycle];
        end
      end
      #(HALF_PERIOD);
      pulse(clock_index);
    end
  endtask

  // every cell after the first holds the inverse of the cell before it, as in the STIL
  task automatic check_load;
    for (int i = 0; i < FLOPS; i++) begin
      logic want;
      want = pattern[chain_of[i]][shifted[clock_of[chain_of[i]]] - position_of[i]] ^ ((position_of[i] - 1) % 2);
      if (loaded[i] !== want) begin
        if (load_errors < REPORTED) begin
          $display("ERROR load: %0s (chain %0d, cell %0d) holds %b, the pattern put %b there", name_of[i],
                   chain_of[i], position_of[i], loaded[i], want);
        end
        load_errors++;
      end
    end
  endtask

  task automatic capture;
    scan_en = 1'b0;
    #(HALF_PERIOD);
    sample_flops();
    for (int i = 0; i < FLOPS; i++) loaded[i] = flop_state[i];
    check_load();
    hold_read_data();
    deposit();
    #(HALF_PERIOD);

    // both clocks rise together for the one capture edge, which the zero-delay netlist and the RTL resolve alike,
    // crossings between the domains included
    clk = 1'b1;
    reg_clk = 1'b1;
    rtl_clk = 1'b1;
    rtl_reg_clk = 1'b1;
    #(HALF_PERIOD);
    clk = 1'b0;
    reg_clk = 1'b0;
    rtl_clk = 1'b0;
    rtl_reg_clk = 1'b0;
    #(HALF_PERIOD);

    sample_flops();
    for (int i = 0; i < FLOPS; i++) captured[i] = flop_state[i];
    sample_rtl();
    for (int i = 0; i < FLOPS; i++) begin
      compared[rule_of[i]]++;
      if ($isunknown(captured[i]) || $isunknown(expected[i])) begin
        if (unknown < REPORTED) begin
          $display("ERROR capture: %0s (chain %0d, cell %0d) captured %b, the %0s is %b", name_of[i], chain_of[i],
                   position_of[i], captured[i], rule_name(rule_of[i]), expected[i]);
        end
        unknown++;
      end else if (captured[i] !== expected[i]) begin
        if (capture_errors < REPORTED) begin
          $display("ERROR capture: %0s (chain %0d, cell %0d) captured %b, the %0s is %b", name_of[i], chain_of[i],
                   position_of[i], captured[i], rule_name(rule_of[i]), expected[i]);
        end
        capture_errors++;
      end
    end
    scan_en = 1'b1;
  endtask

  // the captured bit of cell p reaches scan_out after length - p edges, through the inversion of every cell after it
  task automatic unload(input int clock_index);
    for (int step = 0; step < longest(clock_index); step++) begin
      #(HALF_PERIOD);
      for (int c = 0; c < CHAINS; c++) begin
        if (clock_of[c] == clock_index && step < length[c]) begin
          int   i;
          logic want;
          i = flop_at[c][length[c] - step];
          want = captured[i] ^ (step % 2) ^ 1'b1;
          if (scan_out[c] !== want) begin
            if (unload_errors < REPORTED) begin
              $display("ERROR unload: scan_out[%0d] is %b before edge %0d, %0s (cell %0d) captured %b", c,
                       scan_out[c], step, name_of[i], length[c] - step, captured[i]);
            end
            unload_errors++;
          end else begin
            unloaded++;
          end
        end
      end
      pulse(clock_index);
    end
  endtask

  initial begin
    int seed;
    int errors;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    describe();
    if (FLOPS > MAX_FLOPS || longest(0) >= MAX_BITS || longest(1) >= MAX_BITS) begin
      $display("ERROR %0d flops or chains of %0d and %0d cells are beyond the bench", FLOPS, longest(0), longest(1));
      $finish;
    end
    $display("capture inputs: rst_n 1, reg_rst_n 1, test_mode 1, scan_en 0, symbol_tvalid 1, symbol_tdata %h, ",
             SYMBOL_DATA, "error_tvalid 1, error_tdata %h, reg_req 1, reg_write 1, reg_addr %h, reg_wdata %h",
             ERROR_DATA, REGISTER_ADDRESS, REGISTER_DATA);

    // A first load flushes the unknown start state out of the flops. Only then are the macros filled, because
    // the flops write the macros throughout a load, and an unknown write would leave an unknown word.
    load(0);
    load(1);
    fill_macros();

    load(0);
    load(1);
    capture();
    unload(0);
    unload(1);

    $display("%s load: %0d flops, %0d hold the wrong bit", load_errors ? "FAIL" : "PASS", FLOPS, load_errors);
    $display("%s capture: %0d flops against the RTL next state and %0d against the macro read data, %0d differ, %0d unknown",
             capture_errors + unknown ? "FAIL" : "PASS", compared[0], compared[1], capture_errors, unknown);
    $display("%s RTL bits that no scan flop holds: %0d differ from their merged or constant value",
             rtl_errors ? "FAIL" : "PASS", rtl_errors);
    $display("%s unload: %0d of %0d captured bits seen at scan_out", unload_errors ? "FAIL" : "PASS", unloaded, FLOPS);
    errors = load_errors + capture_errors + unknown + rtl_errors + unload_errors;
    if (errors == 0 && unloaded == FLOPS && compared[0] + compared[1] == FLOPS) begin
      $display("SCAN CAPTURE PASS: %0d flops, %0d against the RTL next state, %0d against the macro read data",
               FLOPS, compared[0], compared[1]);
    end else begin
      $display("SCAN CAPTURE FAIL: %0d load, %0d capture, %0d unknown, %0d RTL and %0d unload errors", load_errors,
               capture_errors, unknown, rtl_errors, unload_errors);
    end
    $finish;
  end

endmodule
