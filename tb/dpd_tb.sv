module dpd_tb;
  import dpd_reference::*;

  localparam int PROGRAM_DEPTH = 65536;

  localparam int OP_CYCLE = 0;
  localparam int OP_ACCESS = 1;
  localparam int OP_IDLE = 2;
  localparam int OP_FIGURE = 3;
  localparam int OP_EPISODE = 4;
  localparam int OP_WAIT_REGISTERS = 5;
  localparam int OP_TRAFFIC = 6;
  localparam int OP_SETUP = 7;
  localparam int OP_REQUIRE = 8;
  localparam int OP_REGISTER_CLOCK = 9;
  localparam int OP_END = 15;

  localparam int RULE_LOW = 0;
  localparam int RULE_HIGH = 1;
  localparam int RULE_OPEN = 2;

  // ports
  logic        clk;
  logic        rst_n;
  logic        symbol_tvalid;
  logic        symbol_tready;
  logic [15:0] symbol_tdata;
  logic        error_tvalid;
  logic        error_tready;
  logic [47:0] error_tdata;
  logic        sample_tvalid;
  logic [63:0] sample_tdata;
  logic        reg_clk;
  logic        reg_rst_n;
  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  dpd dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .symbol_tvalid (symbol_tvalid),
    .symbol_tready (symbol_tready),
    .symbol_tdata  (symbol_tdata),
    .error_tvalid  (error_tvalid),
    .error_tready  (error_tready),
    .error_tdata   (error_tdata),
    .sample_tvalid (sample_tvalid),
    .sample_tdata  (sample_tdata),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run set-up
  string test_name;
  real clk_period_ns;
  real reg_period_ns;
  real reg_cycle_ns;
  int span;
  int register_gap;
  longint watchdog_ns;
  logic [127:0] program_lines [PROGRAM_DEPTH];
  logic [64:0] expected_lines [PROGRAM_DEPTH];
  bit started;
  bit finishing;
  bit verbose;
  bit show_samples;

  bit failed;

  function automatic void fail(string message);
    if (failed) return;
    failed = 1;
    $display("BENCH FAIL %s: %s (at %0t)", test_name, message, $realtime);
    $finish;
  endfunction

  initial begin
    logic [127:0] line;
    started = 0;
    finishing = 0;
    failed = 0;
    clk = 0;
    reg_clk = 0;
    rst_n = 0;
    reg_rst_n = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 0.909;
    verbose = $test$plusargs("verbose");
    show_samples = $test$plusargs("samples");
    foreach (program_lines[index]) program_lines[index] = {4'(OP_END), 124'd0};
    foreach (expected_lines[index]) expected_lines[index] = '0;
    $readmemh({"tests/cases/", test_name, ".program.hex"}, program_lines);
    $readmemh({"tests/cases/", test_name, ".expected.hex"}, expected_lines);
    line = program_lines[0];
    if (line[127:124] != 4'(OP_SETUP)) begin
      $display("BENCH FAIL %s: no program for this run", test_name);
      $finish;
    end
    reg_period_ns = real'(line[31:0]) / 1000.0;
    span = int'(line[39:32]);
    register_gap = int'(line[47:40]);
    watchdog_ns = longint'(line[63:48]) * 1000;
    $display("run %s: clk %0.3f ns, reg_clk %0.3f ns, span %0d", test_name, clk_period_ns, reg_period_ns, span);
    started = 1;
  end

  // clocks
  initial begin
    realtime high_ns;
    wait (started);
    high_ns = $floor(clk_period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(clk_period_ns - high_ns) clk = 1;
      #(high_ns) clk = 0;
    end
  end

  // a new reg_clk period takes effect from the next rising edge, so every cycle is whole
  initial begin
    wait (started);
    #0.31;
    reg_cycle_ns = reg_period_ns;
    #(reg_cycle_ns / 2.0);
    forever begin
      reg_clk = 1;
      reg_cycle_ns = reg_period_ns;
      #(reg_cycle_ns / 2.0) reg_clk = 0;
      #(reg_cycle_ns / 2.0);
    end
  end

  initial begin
    wait (started);
    #(watchdog_ns);
    fail("watchdog expired");
  end

  // power-on resets, released between edges
  initial begin
    wait (started);
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1;
  end

  initial begin
    wait (started);
    repeat (5) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1;
  end

  // shared state between the clk and reg_clk processes
  typedef struct {
    int serial;
    access_t access;
    bit wait_done;
    bit check;
    logic [31:0] mask;
  } request_t;

  typedef struct {
    int serial;
    realtime request_time;
  } open_note_t;

  typedef struct {
    int serial;
    realtime ack_rise_time;
    bit ack_rise_in_reset;
    realtime seen_time;
    bit write;
    logic [15:0] address;
    logic [31:0] rdata;
  } close_note_t;

  typedef struct {
    int serial;
    realtime time_stamp;
  } abandon_note_t;

  request_t register_fifo [$];
  open_note_t open_notes [$];
  close_note_t close_notes [$];
  abandon_note_t abandon_notes [$];
  access_t access_by_serial [int];
  int serial_count;
  int completed_serial;
  bit master_busy;
  bit master_open;

  bit episode_requested;
  bit episode_active;
  bit episode_register_domain;
  longint episode_start_ps;
  longint episode_end_ps;
  bit episode_on_edges;
  int episode_first_low_edge;
  int episode_low_edges;
  bit episode_has_first;
  bit episode_has_after;
  request_t episode_first;
  request_t episode_after;
  realtime episode_release_time;
  bit episode_released;
  realtime episode_sampled_time;
  realtime episode_ack_time;
  int resets_before_request;
  int resets_after_ack;

  realtime last_clk_edge;
  realtime last_reg_edge;
  realtime last_ack_rise;
  bit last_ack_rise_in_reset;
  bit compute_in_reset;
  realtime reset_acting_time;
  bit requests_ignored;

  // compute reset sequencing from the rst_n samples
  int low_count;
  int high_count;
  int ready_rule;

  // stream drivers
  logic [15:0] symbol_fifo [$];
  logic [47:0] error_fifo [$];
  int unsigned lfsr;
  int traffic_symbol_mode;
  int traffic_error_mode;
  int traffic_label_count;
  int traffic_context_count;
  int traffic_amplitude;
  int traffic_group;
  int traffic_labels [8];
  int traffic_contexts [4];

  // expected pairs from the model's vectors
  typedef struct {
    int edge_index;
    int line_index;
  } check_t;

  check_t checks [$];
  string vector_failures [$];
  int vector_pairs_compared;
  int error_ready_low_cycles;
  int highest_queue_level;
  int status_both_flag_reads;
  int saturated_zero_reads;
  int saturated_one_reads;
  int expected_count;
  int check_line_pending;
  int check_line_symbol;

  // throughput figure
  longint symbol_transfers;
  int first_transfer_edge;
  int last_transfer_edge;

  int edge_count;
  realtime edge_times [$];
  observation_t observations [$];
  int rule_of_edge [$];

  // player
  int program_counter;
  int player_state;
  int idle_left;
  int wait_serial;
  localparam int PLAYER_RUN = 0;
  localparam int PLAYER_IDLE = 1;
  localparam int PLAYER_WAIT_ACCESS = 2;
  localparam int PLAYER_WAIT_REGISTERS = 3;
  localparam int PLAYER_DRAIN = 4;
  localparam int PLAYER_DONE = 5;

  initial begin
    symbol_tvalid = 0;
    symbol_tdata = '0;
    error_tvalid = 0;
    error_tdata = '0;
    reg_req = 0;
    reg_write = 0;
    reg_addr = '0;
    reg_wdata = '0;
    serial_count = 0;
    completed_serial = 0;
    master_busy = 0;
    master_open = 0;
    episode_requested = 0;
    episode_active = 0;
    episode_register_domain = 0;
    episode_start_ps = 0;
    episode_end_ps = 0;
    episode_on_edges = 0;
    episode_first_low_edge = 0;
    episode_low_edges = 0;
    episode_has_first = 0;
    episode_has_after = 0;
    episode_release_time = 0;
    episode_released = 0;
    episode_sampled_time = 0;
    episode_ack_time = 0;
    resets_before_request = 0;
    resets_after_ack = 0;
    last_clk_edge = 0;
    last_reg_edge = 0;
    last_ack_rise = 0;
    last_ack_rise_in_reset = 0;
    compute_in_reset = 1;
    reset_acting_time = 0;
    requests_ignored = 1;
    low_count = 0;
    high_count = 0;
    ready_rule = RULE_OPEN;
    lfsr = 32'h2545_f491;
    traffic_symbol_mode = 0;
    traffic_error_mode = 0;
    traffic_label_count = 1;
    traffic_context_count = 1;
    traffic_amplitude = 8;
    traffic_group = 0;
    foreach (traffic_labels[index]) traffic_labels[index] = 0;
    foreach (traffic_contexts[index]) traffic_contexts[index] = 0;
    expected_count = 0;
    vector_pairs_compared = 0;
    error_ready_low_cycles = 0;
    highest_queue_level = 0;
    status_both_flag_reads = 0;
    saturated_zero_reads = 0;
    saturated_one_reads = 0;
    check_line_pending = -1;
    check_line_symbol = 0;
    symbol_transfers = 0;
    first_transfer_edge = -1;
    last_transfer_edge = -1;
    edge_count = 0;
    program_counter = 1;
    player_state = PLAYER_RUN;
    idle_left = 0;
    wait_serial = 0;
  end

  function automatic int unsigned next_random();
    lfsr = lfsr ^ (lfsr << 13);
    lfsr = lfsr ^ (lfsr >> 17);
    lfsr = lfsr ^ (lfsr << 5);
    return lfsr;
  endfunction

  // background traffic
  function automatic void background_symbol();
    int unsigned draw;
    int label;
    draw = next_random();
    label = traffic_labels[(draw >> 8) % traffic_label_count];
    case (traffic_symbol_mode)
      1: symbol_fifo.push_back({6'(draw >> 26), 2'b00, 2'(traffic_group), 6'(label)});
      2: begin
        case (draw % 10)
          0: symbol_fifo.push_back({6'(draw >> 26), 2'b01, 2'(draw >> 20), 6'(draw >> 14)});
          1: symbol_fifo.push_back({6'(draw >> 26), 2'b10, 2'(draw >> 20), 6'(draw >> 14)});
          2: ;
          default: symbol_fifo.push_back({6'(draw >> 26), 2'b00, 2'(traffic_group), 6'(label)});
        endcase
      end
      default: ;
    endcase
  endfunction

  function automatic void background_error();
    int unsigned draw;
    int unsigned magnitude;
    logic [15:0] error_i;
    logic [15:0] error_q;
    draw = next_random();
    if (traffic_error_mode == 2 && draw[0]) return;
    magnitude = next_random();
    error_i = 16'($signed(magnitude[15:0]) >>> (16 - traffic_amplitude));
    error_q = 16'($signed(magnitude[31:16]) >>> (16 - traffic_amplitude));
    error_fifo.push_back({error_q, error_i, 7'(draw >> 1), 9'(traffic_contexts[(draw >> 8) % traffic_context_count])});
  endfunction

  function automatic void set_traffic(logic [127:0] line);
    traffic_symbol_mode = int'(line[123:122]);
    traffic_error_mode = int'(line[121:120]);
    traffic_label_count = int'(line[119:117]) + 1;
    traffic_context_count = int'(line[116:115]) + 1;
    traffic_amplitude = int'(line[114:111]);
    traffic_group = int'(line[110:109]);
    for (int index = 0; index < 8; index++) traffic_labels[index] = int'(line[54 + 6 * index +: 6]);
    for (int index = 0; index < 4; index++) traffic_contexts[index] = int'(line[18 + 9 * index +: 9]);
  endfunction

  function automatic request_t make_request(logic [127:0] line);
    request_t request;
    serial_count++;
    request.serial = serial_count;
    request.access.write = line[120];
    request.access.address = line[47:32];
    request.access.data = line[31:0];
    request.wait_done = line[119];
    request.check = line[118];
    request.mask = line[111:80];
    access_by_serial[request.serial] = request.access;
    return request;
  endfunction

  // program player, run at each rising edge of clk before the offers are driven
  task automatic run_program(output bit line_used);
    logic [127:0] line;
    int op;
    bit cycle_used;
    request_t request;
    cycle_used = 0;
    line_used = 0;
    check_line_pending = -1;
    while (!cycle_used) begin
      case (player_state)
        PLAYER_IDLE: begin
          if (idle_left > 0) begin
            idle_left--;
            return;
          end
          player_state = PLAYER_RUN;
        end
        PLAYER_WAIT_ACCESS: begin
          if (completed_serial < wait_serial) return;
          player_state = PLAYER_RUN;
        end
        PLAYER_WAIT_REGISTERS: begin
          if (register_fifo.size() > 0 || master_busy || episode_requested || episode_active) return;
          player_state = PLAYER_RUN;
        end
        PLAYER_DRAIN: begin
          if (register_fifo.size() > 0 || master_busy || episode_requested || episode_active) return;
          if (symbol_fifo.size() > 0 || error_fifo.size() > 0) return;
          idle_left = 80;
          player_state = PLAYER_DONE;
          return;
        end
        PLAYER_DONE: begin
          if (idle_left > 0) begin
            idle_left--;
            return;
          end
          finishing = 1;
          return;
        end
        default: ;
      endcase
      line = program_lines[program_counter];
      program_counter++;
      op = int'(line[127:124]);
      case (op)
        OP_CYCLE: begin
          if (line[70]) begin
            if (symbol_fifo.size() > 0 || error_fifo.size() > 0)
              fail($sformatf("program line %0d: the stream was not drained for a checked cycle", program_counter - 1));
            check_line_pending = expected_count;
            check_line_symbol = line[64];
            expected_count++;
          end
          if (line[64]) symbol_fifo.push_back(line[63:48]);
          else if (!line[69]) background_symbol();
          if (line[65]) error_fifo.push_back(line[47:0]);
          else if (!line[68] && traffic_error_mode != 0) background_error();
          cycle_used = 1;
          line_used = 1;
        end
        OP_ACCESS: begin
          request = make_request(line);
          if (line[117]) begin
            episode_first = request;
            episode_has_first = 1;
          end else if (line[116]) begin
            episode_after = request;
            episode_has_after = 1;
          end else begin
            register_fifo.push_back(request);
          end
          if (request.wait_done) begin
            wait_serial = request.serial;
            player_state = PLAYER_WAIT_ACCESS;
          end
        end
        OP_IDLE: begin
          idle_left = int'(line[31:0]);
          player_state = PLAYER_IDLE;
        end
        OP_FIGURE: begin
          case (int'(line[3:0]))
            0: $display("FIGURE traffic_start_ns %0.1f", $realtime);
            1: $display("FIGURE traffic_end_ns %0.1f", $realtime);
            default: begin
              if (symbol_transfers == 0) fail("no symbol was accepted for the throughput figure");
              $display("FIGURE samples_per_cycle %0.4f",
                       2.0 * real'(symbol_transfers) / real'(last_transfer_edge - first_transfer_edge + 1));
            end
          endcase
        end
        OP_EPISODE: begin
          episode_register_domain = line[120];
          episode_on_edges = line[119];
          episode_start_ps = longint'(line[63:32]);
          episode_end_ps = longint'(line[31:0]);
          episode_first_low_edge = int'(signed'(line[63:32]));
          episode_low_edges = int'(line[31:0]);
          episode_has_first = 0;
          episode_has_after = 0;
          episode_requested = 1;
        end
        OP_WAIT_REGISTERS: player_state = PLAYER_WAIT_REGISTERS;
        OP_TRAFFIC: set_traffic(line);
        OP_SETUP: ;
        OP_REQUIRE: begin
          if (line[0] && error_ready_low_cycles == 0) fail("error_tready never fell, so the queue was never full");
          if (line[1] && highest_queue_level < int'(line[15:8]))
            fail($sformatf("QUEUE_LEVEL reads reached %0d, short of %0d", highest_queue_level, line[15:8]));
          if (line[2] && status_both_flag_reads == 0)
            fail("no STATUS read showed GROUP_MISMATCH and SATURATED together with a nonzero QUEUE_LEVEL");
          if (line[3] && (saturated_zero_reads == 0 || saturated_one_reads == 0))
            fail($sformatf("SATURATED read %0d times as 0 and %0d times as 1 since the last requirement",
                           saturated_zero_reads, saturated_one_reads));
          if (line[4] && (resets_before_request == 0 || resets_after_ack == 0))
            fail($sformatf("compute resets acted %0d times before reg_req was sampled and %0d times after reg_ack rose",
                           resets_before_request, resets_after_ack));
          saturated_zero_reads = 0;
          saturated_one_reads = 0;
          resets_before_request = 0;
          resets_after_ack = 0;
        end
        OP_REGISTER_CLOCK: reg_period_ns = real'(line[31:0]) / 1000.0;
        default: begin
          player_state = PLAYER_DRAIN;
          traffic_symbol_mode = 0;
          traffic_error_mode = 0;
        end
      endcase
      if (player_state != PLAYER_RUN) cycle_used = 1;
    end
  endtask

  // background traffic also runs while the program waits
  task automatic fill_background();
    if (symbol_fifo.size() == 0 && traffic_symbol_mode != 0) background_symbol();
    if (error_fifo.size() == 0 && traffic_error_mode != 0) background_error();
  endtask

  // the cycle line that must make the next slot
  int check_edge_line;
  int check_edge_index;
  bit check_edge_symbol;

  always @(posedge clk) begin
    observation_t seen;
    bit symbol_transfer;
    bit error_transfer;
    bit rst_sample;
    int rule_now;

    last_clk_edge = $realtime;
    edge_times.push_back($realtime);
    rst_sample = rst_n;

    // observation of the cycle before this edge
    symbol_transfer = symbol_tvalid && symbol_tready;
    error_transfer = error_tvalid && error_tready;
    seen.edge_index = edge_count;
    seen.symbol_transfer = symbol_transfer;
    seen.symbol_data = symbol_tdata;
    seen.error_transfer = error_transfer;
    seen.error_data = error_tdata;
    seen.error_ready = error_tready;
    seen.sample_valid = sample_tvalid;
    seen.sample_data = sample_tdata;
    rule_now = ready_rule;

    // ready rules after reset
    if (rule_now == RULE_LOW && (symbol_tready !== 1'b0 || error_tready !== 1'b0))
      fail($sformatf("edge %0d: symbol_tready %b error_tready %b while the compute domain is in reset", edge_count,
                     symbol_tready, error_tready));
    if (rule_now == RULE_HIGH && symbol_tready !== 1'b1)
      fail($sformatf("edge %0d: symbol_tready is low out of reset", edge_count));

    // vectors from the model
    if (check_edge_line >= 0 && check_edge_index == edge_count) begin
      if (symbol_transfer !== check_edge_symbol)
        fail($sformatf("edge %0d: the symbol of checked line %0d was not accepted on its own cycle", edge_count,
                       check_edge_line));
      checks.push_back('{edge_index: edge_count + SAMPLE_DELAY, line_index: check_edge_line});
      check_edge_line = -1;
    end
    if (checks.size() > 0 && checks[0].edge_index == edge_count) begin
      check_t item;
      item = checks.pop_front();
      vector_pairs_compared++;
      if ({sample_tvalid, sample_tdata} !== expected_lines[item.line_index])
        vector_failures.push_back($sformatf("edge %0d: sample pair of vector line %0d expected %017h seen %017h",
                                            edge_count, item.line_index, expected_lines[item.line_index],
                                            {sample_tvalid, sample_tdata}));
    end

    if (show_samples && sample_tvalid) $display("edge %0d: sample pair %016h", edge_count, sample_tdata);

    if (rule_now == RULE_HIGH && error_tready === 1'b0) error_ready_low_cycles++;

    // throughput
    if (symbol_transfer) begin
      symbol_transfers++;
      if (first_transfer_edge < 0) first_transfer_edge = edge_count;
      last_transfer_edge = edge_count;
    end

    // offers accepted at this edge
    if (symbol_transfer) void'(symbol_fifo.pop_front());
    if (error_transfer) void'(error_fifo.pop_front());

    // reset sequencing: synchronizer of two flops, then synchronous reset
    if (!rst_sample) begin
      low_count++;
      high_count = 0;
    end else begin
      high_count++;
      low_count = 0;
    end
    if (low_count >= 2) ready_rule = RULE_LOW;
    else if (low_count == 1) ready_rule = RULE_OPEN;
    else if (high_count >= 3) ready_rule = RULE_HIGH;
    else ready_rule = RULE_LOW;
    if (low_count == 3) begin
      compute_in_reset = 1;
      requests_ignored = 1;
      reset_acting_time = $realtime;
    end
    if (high_count == 2) compute_in_reset = 0;
    if (high_count == 64) requests_ignored = 0;
    observations.push_back(seen);
    rule_of_edge.push_back(rule_now | (low_count == 1 ? 4 : 0) | (low_count == 3 ? 8 : 0) |
                           (requests_ignored ? 16 : 0));

    // program and offers for the next cycle
    if (program_enabled) begin
      bit line_used;
      run_program(line_used);
      if (check_line_pending >= 0) begin
        check_edge_line = check_line_pending;
        check_edge_index = edge_count + 1;
        check_edge_symbol = check_line_symbol;
      end
      if (!line_used) fill_background();
    end
    symbol_tvalid <= symbol_fifo.size() > 0;
    symbol_tdata <= symbol_fifo.size() > 0 ? symbol_fifo[0] : 16'h0000;
    error_tvalid <= error_fifo.size() > 0;
    error_tdata <= error_fifo.size() > 0 ? error_fifo[0] : 48'h0;
    edge_count++;
  end

  bit program_enabled;

  initial begin
    check_edge_line = -1;
    program_enabled = 0;
    wait (started);
    wait (rst_n && reg_rst_n);
    repeat (4) @(posedge clk);
    program_enabled = 1;
  end

  // latency of the first symbol after reset
  logic symbol_seen;
  logic first_symbol;
  initial symbol_seen = 0;
  assign first_symbol = symbol_tvalid && symbol_tready && !symbol_seen && ready_rule == RULE_HIGH;
  always @(posedge clk) begin
    if (low_count >= 3) symbol_seen <= 0;
    else if (first_symbol) symbol_seen <= 1;
  end

  bit latency_armed;
  initial latency_armed = 0;
  always @(posedge clk) if (edge_count > 20) latency_armed <= 1;

  assert property (@(posedge clk) disable iff (!latency_armed || low_count != 0)
                   $past(first_symbol, 14) |-> sample_tvalid && !$past(sample_tvalid))
    else fail("sample_tvalid did not rise 13 cycles after the edge of the first symbol");
  assert property (@(posedge clk) disable iff (!latency_armed || low_count != 0)
                   $rose(sample_tvalid) |-> $past(first_symbol, 14))
    else fail("sample_tvalid rose without a first symbol 13 cycles before");

  // outputs change only at the rising edge of their clock
  always @(sample_tvalid or sample_tdata or symbol_tready or error_tready) begin
    if (started && $realtime != last_clk_edge)
      fail("a compute output changed between rising edges of clk");
  end
  always @(reg_ack or reg_rdata) begin
    if (started && $realtime != last_reg_edge)
      fail("a register port output changed between rising edges of reg_clk");
  end

  // reference model
  outcome outcomes [$];
  int most_outcomes;
  longint samples_compared;
  string last_reasons [$];

  initial begin
    outcome first;
    wait (started);
    first = new(span);
    outcomes.push_back(first);
    samples_compared = 0;
    most_outcomes = 1;
  end

  function automatic void note_reason(string reason);
    if (last_reasons.size() < 4) last_reasons.push_back(reason);
  endfunction

  function automatic void report_empty(string where);
    $display("no reference outcome matches the design %s", where);
    foreach (last_reasons[index]) $display("  %s", last_reasons[index]);
  endfunction

  int open_serial;
  bit open_active;
  int abandoned_serial;
  access_t abandoned_access;

  initial begin
    open_serial = 0;
    open_active = 0;
    abandoned_serial = 0;
    abandoned_access = '{write: 0, address: 0, data: 0};
  end

  function automatic void apply_notes(realtime now);
    while (close_notes.size() > 0 && close_notes[0].seen_time < now) begin
      close_note_t note;
      note = close_notes.pop_front();
      if (!apply_close(note)) begin
        report_empty($sformatf("when access %0d (address %04h) was acknowledged", note.serial, note.address));
        fail("the register port differs from the reference model");
      end
    end
    while (open_notes.size() > 0 && open_notes[0].request_time <= now) begin
      open_note_t note;
      note = open_notes.pop_front();
      open_serial = note.serial;
      open_active = 1;
      foreach (outcomes[index]) begin
        outcomes[index].access_serial = note.serial;
        outcomes[index].access_state = ACCESS_WAITING;
        outcomes[index].read_ready = 0;
        outcomes[index].kept_through_reset = 0;
      end
    end
    while (abandon_notes.size() > 0 && abandon_notes[0].time_stamp <= now) begin
      abandon_note_t note;
      note = abandon_notes.pop_front();
      if (open_active && open_serial == note.serial) begin
        open_active = 0;
        abandoned_serial = note.serial;
        abandoned_access = access_by_serial[note.serial];
        foreach (outcomes[index]) begin
          if (outcomes[index].access_state == ACCESS_WAITING) outcomes[index].abandoned_waiting = 1;
          outcomes[index].access_state = ACCESS_NONE;
        end
      end
    end
  endfunction

  function automatic bit apply_close(close_note_t note);
    outcome kept [$];
    last_reasons.delete();
    foreach (outcomes[index]) begin
      outcome candidate;
      candidate = outcomes[index];
      if (candidate.access_state != ACCESS_ARRIVED) begin
        note_reason($sformatf("access %0d (address %04h) was acknowledged before it was performed", note.serial,
                              note.address));
        continue;
      end
      if (note.ack_rise_in_reset && !candidate.kept_through_reset) begin
        note_reason($sformatf("access %0d (address %04h) was acknowledged in a compute reset, not performed before it",
                              note.serial, note.address));
        continue;
      end
      if (!candidate.read_ready) begin
        if (candidate.access_is_table)
          note_reason($sformatf("table access %0d was acknowledged before its turn among the errors", note.serial));
        else
          note_reason($sformatf("STATUS read %0d was acknowledged at the edge that performed it", note.serial));
        continue;
      end
      if (candidate.access_is_table && edge_times[candidate.access_edge] >= note.ack_rise_time) begin
        note_reason($sformatf("table access %0d is written at edge %0d, after reg_ack rose", note.serial,
                              candidate.access_edge));
        continue;
      end
      if (!note.write && ((candidate.read_value ^ note.rdata) & ~candidate.read_unknown) != 0) begin
        note_reason($sformatf("read of %04h returned %08h, expected %08h", note.address, note.rdata,
                              candidate.read_value));
        continue;
      end
      candidate.close_access();
      kept.push_back(candidate);
    end
    outcomes = kept;
    open_active = 0;
    return outcomes.size() > 0;
  endfunction

  function automatic void deduplicate();
    outcome by_signature [int unsigned][$];
    outcome kept [$];
    if (outcomes.size() < 2) return;
    foreach (outcomes[index]) begin
      int unsigned key;
      bit duplicate;
      key = outcomes[index].signature();
      duplicate = 0;
      if (by_signature.exists(key)) begin
        outcome others [$];
        others = by_signature[key];
        foreach (others[other]) if (outcomes[index].same(others[other])) duplicate = 1;
      end
      if (!duplicate) begin
        by_signature[key].push_back(outcomes[index]);
        kept.push_back(outcomes[index]);
      end
    end
    outcomes = kept;
  endfunction

  function automatic void process_edge(observation_t seen, int flags, realtime now);
    outcome kept [$];
    outcome branches [$];
    int arrivals [$];
    bit abandoned_arrivals [$];
    access_t access;
    bit blocked;
    int rule;
    rule = flags & 3;
    blocked = (flags & 16) != 0;

    apply_notes(now);
    if (failed) return;

    // observations of the cycle before this edge
    last_reasons.delete();
    if (flags & 4) foreach (outcomes[index]) outcomes[index].skip_samples(seen.edge_index + 1, seen.edge_index + 2);
    if (outcomes[0].compares(seen.edge_index)) samples_compared++;
    foreach (outcomes[index]) begin
      if (outcomes[index].observe(seen, rule != RULE_OPEN, rule == RULE_HIGH)) kept.push_back(outcomes[index]);
      else note_reason(outcomes[index].reason);
    end
    outcomes = kept;
    if (outcomes.size() == 0) begin
      report_empty($sformatf("at edge %0d", seen.edge_index));
      fail("the outputs differ from the reference model");
    end

    // compute reset
    if (flags & 8) foreach (outcomes[index]) outcomes[index].compute_reset(seen.edge_index);

    // arrival of the open access at this edge, on either side of an error accepted here
    access = open_active ? access_by_serial[open_serial] : abandoned_access;
    foreach (outcomes[index]) begin
      outcome candidate;
      candidate = outcomes[index];
      if (open_active && !blocked && candidate.access_state == ACCESS_WAITING) begin
        branches.push_back(candidate.copy());
        arrivals.push_back(ARRIVE_BEFORE);
        abandoned_arrivals.push_back(0);
        if (seen.error_transfer) begin
          branches.push_back(candidate.copy());
          arrivals.push_back(ARRIVE_AFTER);
          abandoned_arrivals.push_back(0);
        end
      end
      if (!blocked && candidate.abandoned_waiting) begin
        branches.push_back(candidate.copy());
        arrivals.push_back(ARRIVE_NONE);
        abandoned_arrivals.push_back(1);
      end
      branches.push_back(candidate);
      arrivals.push_back(ARRIVE_NONE);
      abandoned_arrivals.push_back(0);
    end
    foreach (branches[index]) begin
      branches[index].advance(seen, arrivals[index], access, abandoned_arrivals[index], abandoned_access,
                              abandoned_serial);
    end
    outcomes = branches;
    deduplicate();
    if (outcomes.size() > most_outcomes) most_outcomes = outcomes.size();
    if (outcomes.size() > 20000) fail("too many candidate outcomes for the reference model to follow");
  endfunction

  always @(posedge clk) begin
    #0.1;
    while (observations.size() > 0) begin
      observation_t seen;
      int flags;
      seen = observations.pop_front();
      flags = rule_of_edge.pop_front();
      process_edge(seen, flags, edge_times[seen.edge_index]);
      if (verbose && seen.edge_index % 1000 == 0)
        $display("edge %0d: %0d candidate outcomes, program line %0d", seen.edge_index, outcomes.size(), program_counter);
    end
    if (vector_failures.size() > 0) fail(vector_failures[0]);
    if (finishing) finish_run();
  end

  task automatic finish_run();
    if (open_active || master_busy) fail("the run ended with a register access open");
    if (vector_pairs_compared != expected_count || checks.size() > 0)
      fail($sformatf("%0d of %0d vector pairs compared", vector_pairs_compared, expected_count));
    if (expected_count > 0 && expected_lines[expected_count] !== '0)
      fail("the expected vectors hold more pairs than the program checks");
    if (samples_compared == 0) fail("no sample was compared with the reference model");
    $display("run %s: %0d edges, %0d symbols accepted, %0d pairs compared with the reference model, %0d with vectors",
             test_name, edge_count, symbol_transfers, samples_compared, vector_pairs_compared);
    $display("run %s: at most %0d candidate outcomes, error_tready low for %0d cycles, highest QUEUE_LEVEL read %0d",
             test_name, most_outcomes, error_ready_low_cycles, highest_queue_level);
    $display("BENCH PASS");
    $finish;
  endtask

  // register port master
  bit abandon_flag;
  int current_serial;
  bit after_done;
  bit ack_for_read;
  int register_timeout;

  initial begin
    abandon_flag = 0;
    current_serial = 0;
    after_done = 0;
    ack_for_read = 0;
    register_timeout = 100000;
  end

  always @(posedge reg_clk) last_reg_edge = $realtime;
  always @(posedge reg_ack) begin
    last_ack_rise = $realtime;
    last_ack_rise_in_reset = compute_in_reset;
  end

  // the port's inputs carry other data wherever the handshake leaves them free
  int unsigned register_lfsr;
  initial register_lfsr = 32'h6c07_8965;

  function automatic int unsigned next_register_random();
    register_lfsr = register_lfsr ^ (register_lfsr << 13);
    register_lfsr = register_lfsr ^ (register_lfsr >> 17);
    register_lfsr = register_lfsr ^ (register_lfsr << 5);
    return register_lfsr;
  endfunction

  // called at a rising edge of reg_clk, and the inputs change just after that edge
  task automatic perform_access(request_t request);
    close_note_t note;
    int cycles;
    #0.01;
    master_busy = 1;
    master_open = 1;
    ack_for_read = !request.access.write;
    current_serial = request.serial;
    abandon_flag = 0;
    reg_req = 1;
    reg_write = request.access.write;
    reg_addr = request.access.address;
    reg_wdata = request.access.write ? request.access.data : next_register_random();
    @(posedge reg_clk);
    open_notes.push_back('{serial: request.serial, request_time: $realtime});
    if (episode_active && episode_has_first && request.serial == episode_first.serial) episode_sampled_time = $realtime;
    cycles = 0;
    while (abandon_flag || reg_ack !== 1'b1) begin
      if (abandon_flag) begin
        completed_serial = request.serial;
        master_busy = 0;
        return;
      end
      @(posedge reg_clk);
      cycles++;
      if (cycles > register_timeout) fail($sformatf("no reg_ack for access %0d to %04h", request.serial,
                                                   request.access.address));
    end
    note.serial = request.serial;
    note.ack_rise_time = last_ack_rise;
    note.ack_rise_in_reset = last_ack_rise_in_reset;
    if (episode_active && episode_has_first && request.serial == episode_first.serial) episode_ack_time = last_ack_rise;
    note.seen_time = $realtime;
    note.write = request.access.write;
    note.address = request.access.address;
    note.rdata = reg_rdata;
    close_notes.push_back(note);
    if (!note.write && note.address == ADDRESS_STATUS) begin
      if (int'(reg_rdata[13:8]) > highest_queue_level) highest_queue_level = int'(reg_rdata[13:8]);
      if (reg_rdata[1:0] == 2'b11 && reg_rdata[13:8] != 0) status_both_flag_reads++;
      if (reg_rdata[1]) saturated_one_reads++;
      else saturated_zero_reads++;
    end
    if (verbose) $display("access %0d: %s %04h data %08h", request.serial, note.write ? "write" : "read",
                          note.address, note.write ? request.access.data : reg_rdata);
    if (request.check && ((reg_rdata ^ request.access.data) & request.mask) != 0)
      fail($sformatf("read of %04h returned %08h, the model's vectors expect %08h under mask %08h",
                     request.access.address, reg_rdata, request.access.data, request.mask));
    #0.01;
    reg_req = 0;
    master_open = 0;
    reg_write = next_register_random() & 1;
    reg_addr = 16'(next_register_random());
    reg_wdata = next_register_random();
    do begin
      @(posedge reg_clk);
      cycles++;
      if (cycles > register_timeout) fail($sformatf("reg_ack stays high after access %0d", request.serial));
    end while (reg_ack === 1'b1 && !abandon_flag);
    completed_serial = request.serial;
    master_busy = 0;
    repeat (register_gap) @(posedge reg_clk);
  endtask

  // a conversion to an integer rounds, so none of these adds a half
  function automatic longint clock_period_ps();
    return longint'(clk_period_ns * 1000.0);
  endfunction

  // rising edges of clk fall at this time plus a whole number of periods
  function automatic longint clock_phase_ps();
    return clock_period_ps() - longint'($floor(clk_period_ns * 500.0 + 0.5));
  endfunction

  // a reset edge that fell on a rising clock edge would race the synchronizer, so it moves by a picosecond
  function automatic longint clear_of_edges(longint time_ps);
    longint period_ps;
    longint low_ps;
    longint register_ps;
    longint next_register_ps;
    period_ps = clock_period_ps();
    low_ps = clock_phase_ps();
    register_ps = longint'(reg_period_ns * 1000.0);
    next_register_ps = longint'((last_reg_edge + reg_cycle_ns) * 1000.0);
    for (int attempt = 0; attempt < 4; attempt++) begin
      if ((time_ps - low_ps) % period_ps == 0) time_ps++;
      if (time_ps >= next_register_ps && (time_ps - next_register_ps) % register_ps == 0) time_ps++;
    end
    return time_ps;
  endfunction

  task automatic run_episode();
    longint zero_ps;
    longint fall_ps;
    longint rise_ps;
    realtime start_time;

    // $realtime is read into a variable first, because Verilator takes whole nanoseconds from it in a conversion
    start_time = $realtime;
    zero_ps = longint'(start_time * 1000.0);
    if (episode_on_edges) begin
      longint period_ps;
      longint sampled_ps;
      longint first_edge;

      // rst_n changes half a period before the first edge that samples it low and after the last one
      // the edges count from the first clk edge after the reg_clk edge that first samples reg_req
      period_ps = clock_period_ps();
      sampled_ps = zero_ps + longint'(reg_cycle_ns * 1000.0);
      first_edge = (sampled_ps - clock_phase_ps()) / period_ps + 1 + episode_first_low_edge;
      fall_ps = clock_phase_ps() + first_edge * period_ps - period_ps / 2;
      rise_ps = fall_ps + episode_low_edges * period_ps;
      if (fall_ps <= zero_ps) fail("the compute reset of an episode would fall before the episode starts");
    end else begin
      fall_ps = clear_of_edges(zero_ps + episode_start_ps);
      rise_ps = clear_of_edges(zero_ps + episode_end_ps);
    end
    #(real'(fall_ps - zero_ps) / 1000.0);
    if (episode_register_domain) begin
      reg_rst_n = 0;
      if (master_busy) begin
        abandon_notes.push_back('{serial: current_serial, time_stamp: $realtime});
        abandon_flag = 1;
        reg_req = 0;
        master_open = 0;
      end
    end else begin
      rst_n = 0;
    end
    #(real'(rise_ps - fall_ps) / 1000.0);
    if (episode_register_domain) reg_rst_n = 1;
    else rst_n = 1;
    episode_release_time = $realtime;
    episode_released = 1;
  endtask

  task automatic master_step(output bit acted);
    acted = 0;
    if (episode_active && episode_released && !master_busy && (!episode_has_after || after_done)) begin
      episode_active = 0;
      if (episode_on_edges && episode_has_first) begin
        if (reset_acting_time < episode_sampled_time) resets_before_request++;
        if (reset_acting_time > episode_ack_time) resets_after_ack++;
      end
    end
    if (!reg_rst_n) return;
    if (episode_requested && !master_busy) begin
      episode_requested = 0;
      episode_active = 1;
      episode_released = 0;
      after_done = 0;
      fork
        run_episode();
      join_none
      if (episode_has_first) begin
        perform_access(episode_first);
        acted = 1;
      end
      return;
    end
    if (episode_active && episode_has_after && !after_done) begin
      if (episode_released && $realtime > episode_release_time) begin
        after_done = 1;
        perform_access(episode_after);
        acted = 1;
      end
      return;
    end
    if (episode_active && !episode_released) return;
    if (register_fifo.size() > 0) begin
      perform_access(register_fifo.pop_front());
      acted = 1;
    end
  endtask

  initial begin
    bit acted;
    wait (started);
    @(posedge reg_clk);
    forever begin
      master_step(acted);
      if (!acted) @(posedge reg_clk);
    end
  end

  // register port rules
  int register_low_count;
  bit register_quiet;
  bit register_reset_seen;
  bit previous_ack;
  logic [31:0] previous_rdata;

  initial begin
    register_low_count = 0;
    register_quiet = 0;
    register_reset_seen = 0;
    previous_ack = 0;
    previous_rdata = '0;
  end

  // judged only once the power-on reset has reached the register port
  always @(posedge reg_clk) begin
    if (register_reset_seen) begin
      if (register_quiet && (reg_ack !== 1'b0 || reg_rdata !== '0)) begin
        if (reg_ack === 1'b1 && !previous_ack && master_open && reg_rst_n) register_quiet = 0;
        else fail($sformatf("reg_ack %b reg_rdata %08h after the register port reset", reg_ack, reg_rdata));
      end
      if (!previous_ack && reg_ack === 1'b1 && !master_open) fail("reg_ack rose with no access waiting for it");
      if (previous_ack && reg_ack === 1'b1 && ack_for_read && reg_rdata !== previous_rdata)
        fail($sformatf("reg_rdata changed from %08h to %08h while reg_ack is high", previous_rdata, reg_rdata));
      if (!previous_ack && reg_ack === 1'b0 && reg_rdata !== '0 && !register_quiet)
        fail($sformatf("reg_rdata is %08h with reg_ack low", reg_rdata));
    end
    if (!reg_rst_n) register_low_count++;
    else register_low_count = 0;
    if (register_low_count == 3) begin
      register_quiet = 1;
      register_reset_seen = 1;
    end
    previous_ack = reg_ack === 1'b1;
    previous_rdata = reg_rdata;
  end

endmodule
