module adaptation_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        error_tvalid,
  output logic        error_tready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [47:0] error_tdata,
  // verilator lint_on UNUSEDSIGNAL

  input  logic        adapt_enable,
  input  logic [2:0]  step,

  input  logic        table_request,
  input  logic        table_write,
  input  logic [8:0]  table_context,
  input  logic [31:0] table_wdata,
  output logic        table_done,
  output logic [31:0] table_rdata,

  output logic [5:0]  queue_level,
  output logic        saturation,

  output logic        adapt_read_enable,
  output logic [8:0]  adapt_read_context,
  input  logic [31:0] adapt_read_entry,

  output logic        write_enable,
  output logic [8:0]  write_context,
  output logic [31:0] write_entry
);

  // error port register
  logic        error_ready;
  logic        accept;
  logic        input_clock;
  logic        input_valid;
  logic [4:0]  input_slot;
  logic [8:0]  input_context;
  logic [15:0] input_error_i;
  logic [15:0] input_error_q;
  logic [4:0]  accept_pointer;
  logic        accept_ready;

  assign error_tready = error_ready & rst_n;
  assign accept_ready = error_tready & adapt_enable;
  assign accept = error_tvalid & accept_ready;

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (error_tvalid),
    .test_enable (scan_en),
    .gated_clk   (input_clock)
  );

  always_ff @(posedge input_clock) begin
    input_slot <= accept_pointer;
    input_context <= error_tdata[8:0];
    input_error_i <= error_tdata[31:16];
    input_error_q <= error_tdata[47:32];
  end

  // queue bookkeeping
  logic       written_valid;
  logic [4:0] settled_count;
  logic [4:0] issue_pointer;
  logic [5:0] level_base;
  logic [5:0] level_after_accept;
  logic [4:0] next_accept_pointer;
  logic       access_pending;
  logic [4:0] access_mark;
  logic       access_start;
  logic       queue_pop;

  assign access_start = access_pending & (issue_pointer == access_mark);
  assign queue_pop = (settled_count != 5'd0) & ~access_start;
  assign level_base = queue_level - {5'd0, queue_pop};

  assign level_after_accept = level_base + 6'd1;
  assign next_accept_pointer = accept_pointer + 5'd1;

  // accept registers
  // error_tvalid arrives late in the cycle, so each register that it steers takes one of two values computed from
  // registers alone, the reset included, and error_tvalid selects between them last.
  logic       ready_hold;
  logic       ready_step;
  logic [5:0] level_hold;
  logic [5:0] level_step;
  logic [4:0] pointer_hold;
  logic [4:0] pointer_step;

  assign ready_hold = rst_n & (level_base < 6'd31);
  assign ready_step = accept_ready ? (level_base < 6'd30) : ready_hold;
  assign level_hold = rst_n ? level_base : 6'd0;
  assign level_step = accept_ready ? level_after_accept : level_hold;
  assign pointer_hold = rst_n ? accept_pointer : 5'd0;
  assign pointer_step = accept_ready ? next_accept_pointer : pointer_hold;

  logic       next_ready;
  logic [5:0] next_level;
  logic [4:0] next_pointer;

  accept_select u_accept_select (
    .select     (error_tvalid),
    .when_set   ({ready_step, level_step, pointer_step}),
    .when_clear ({ready_hold, level_hold, pointer_hold}),
    .result     ({next_ready, next_level, next_pointer})
  );

  always_ff @(posedge clk) begin
    error_ready <= next_ready;
    queue_level <= next_level;
    accept_pointer <= next_pointer;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      written_valid <= 1'b0;
      settled_count <= 5'd0;
      issue_pointer <= 5'd0;
      access_pending <= 1'b0;
    end else begin
      input_valid <= accept;
      written_valid <= input_valid;
      settled_count <= settled_count + {4'd0, written_valid} - {4'd0, queue_pop};
      issue_pointer <= issue_pointer + {4'd0, queue_pop};
      access_pending <= table_request | (access_pending & ~access_start);
    end
  end

  // an error accepted at the request edge goes behind the access
  always_ff @(posedge clk) begin
    if (table_request) begin
      access_mark <= accept_pointer;
    end
  end

  // error queue
  logic        queue_read_enable;
  logic [4:0]  queue_read_address;
  // verilator lint_off UNUSEDSIGNAL
  logic [45:0] queue_read_data;
  // verilator lint_on UNUSEDSIGNAL

  // the head is read one edge ahead of its issue, and an entry counts as settled only from the second edge
  // after its write, because a read at the write edge returns the old word
  assign queue_read_enable = (settled_count != 5'd0) | written_valid;
  assign queue_read_address = issue_pointer + {4'd0, queue_pop};

  queue_ram u_queue (
    .clk           (clk),
    .read_enable   (queue_read_enable),
    .read_address  (queue_read_address),
    .read_data     (queue_read_data),
    .write_enable  (input_valid),
    .write_address (input_slot),
    .write_mask    ({46{1'b1}}),
    .write_data    ({5'd0, input_error_q, input_error_i, input_context})
  );

  // issue stage
  logic        issue_any;
  logic        issue_clock;
  logic        issue_update;
  logic        issue_load;
  logic        issue_readback;
  logic [8:0]  issue_context;
  logic [12:0] issue_error_i;
  logic [12:0] issue_error_q;

  assign issue_any = queue_pop | access_start;

  clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue_any),
    .test_enable (scan_en),
    .gated_clk   (issue_clock)
  );

  always_ff @(posedge issue_clock) begin
    issue_context <= access_start ? table_context : queue_read_data[8:0];
    issue_error_i <= queue_read_data[24:12];
    issue_error_q <= queue_read_data[40:28];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_update <= 1'b0;
      issue_load <= 1'b0;
      issue_readback <= 1'b0;
    end else begin
      issue_update <= queue_pop;
      issue_load <= access_start & table_write;
      issue_readback <= access_start & ~table_write;
    end
  end

  assign adapt_read_enable = issue_update | issue_readback;
  assign adapt_read_context = issue_context;

  // step scaling
  // shifting by k-1 before the rounding add gives exactly (e + 2^(k-1)) >>> k with a 13-bit increment
  // in place of the 17-bit add, and the three low error bits never count
  function automatic logic [12:0] scale_error(input logic [12:0] error_high, input logic [2:0] step_size);
    logic signed [12:0] coarse;
    coarse = error_high;
    coarse = coarse >>> step_size;
    return {coarse[12], coarse[12:1]} + {12'd0, coarse[0]};
  endfunction

  // read stage
  logic        read_any;
  logic        read_clock;
  logic        read_update;
  logic        read_load;
  logic        read_readback;
  logic [8:0]  read_context;
  logic [12:0] read_delta_i;
  logic [12:0] read_delta_q;

  assign read_any = issue_update | issue_load | issue_readback;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_any),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  // a readback adds zero, so its result is the operand
  always_ff @(posedge read_clock) begin
    read_context <= issue_context;
    read_delta_i <= issue_readback ? 13'd0 : scale_error(issue_error_i, step);
    read_delta_q <= issue_readback ? 13'd0 : scale_error(issue_error_q, step);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_update <= 1'b0;
      read_load <= 1'b0;
      read_readback <= 1'b0;
    end else begin
      read_update <= issue_update;
      read_load <= issue_load;
      read_readback <= issue_readback;
    end
  end

  // bypass compares
  logic        operand_update;
  logic        operand_load;
  logic        operand_readback;
  logic [8:0]  operand_context;
  logic        result_write;
  logic [8:0]  result_context;
  logic        second_valid;
  logic [8:0]  second_context;
  logic        match_result;
  logic        match_second;
  logic        match_third;

  assign match_result = (operand_update | operand_load) & (operand_context == read_context);
  assign match_second = result_write & (result_context == read_context);
  assign match_third = second_valid & (second_context == read_context);

  // operand stage
  logic        operand_any;
  logic        operand_clock;
  logic [12:0] operand_delta_i;
  logic [12:0] operand_delta_q;
  logic        select_read;
  logic        select_result;
  logic        select_second;
  logic        select_third;

  assign operand_any = read_update | read_load | read_readback;

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (operand_any),
    .test_enable (scan_en),
    .gated_clk   (operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    operand_context <= read_context;
    operand_delta_i <= read_delta_i;
    operand_delta_q <= read_delta_q;
    select_result <= match_result;
    select_second <= match_second & ~match_result;
    select_third <= match_third & ~match_second & ~match_result;
    select_read <= ~match_third & ~match_second & ~match_result;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_update <= 1'b0;
      operand_load <= 1'b0;
      operand_readback <= 1'b0;
    end else begin
      operand_update <= read_update;
      operand_load <= read_load;
      operand_readback <= read_readback;
    end
  end

  // one-cycle update
  logic [31:0] result_entry;
  logic [31:0] second_entry;
  logic [31:0] third_entry;
  logic [31:0] operand;
  logic [15:0] sum_i;
  logic [15:0] sum_q;
  logic        overflow_i;
  logic        overflow_q;
  logic [15:0] updated_i;
  logic [15:0] updated_q;

  assign operand = ({32{select_read}} & adapt_read_entry)
                 | ({32{select_result}} & result_entry)
                 | ({32{select_second}} & second_entry)
                 | ({32{select_third}} & third_entry);

  assign sum_i = operand[15:0] + {{3{operand_delta_i[12]}}, operand_delta_i};
  assign sum_q = operand[31:16] + {{3{operand_delta_q[12]}}, operand_delta_q};

  // an overflow can only go the way of the delta, so the clamp value comes from the delta register
  assign overflow_i = (operand[15] == operand_delta_i[12]) & (sum_i[15] != operand_delta_i[12]);
  assign overflow_q = (operand[31] == operand_delta_q[12]) & (sum_q[15] != operand_delta_q[12]);
  assign updated_i = overflow_i ? {operand_delta_i[12], {15{~operand_delta_i[12]}}} : sum_i;
  assign updated_q = overflow_q ? {operand_delta_q[12], {15{~operand_delta_q[12]}}} : sum_q;

  // an update in this stage is always written at the next edge, unless a reset drops it there
  assign saturation = operand_update & (overflow_i | overflow_q);

  // result stage
  logic result_any;
  logic result_clock;
  logic result_load;

  assign result_any = operand_update | operand_load | operand_readback;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_any),
    .test_enable (scan_en),
    .gated_clk   (result_clock)
  );

  always_ff @(posedge result_clock) begin
    result_context <= operand_context;
    result_entry <= operand_load ? table_wdata : {updated_q, updated_i};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_write <= 1'b0;
      result_load <= 1'b0;
    end else begin
      result_write <= operand_update | operand_load;
      result_load <= operand_load;
    end
  end

  // no table write is performed at the edge at which a compute reset acts, so an access or error is either written
  // and done before that edge, or dropped whole
  assign write_enable = result_write & rst_n;
  assign write_context = result_context;
  assign write_entry = result_entry;
  assign table_rdata = result_entry;

  // result history
  logic second_clock;
  logic third_clock;

  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (result_write),
    .test_enable (scan_en),
    .gated_clk   (second_clock)
  );

  always_ff @(posedge second_clock) begin
    second_context <= result_context;
    second_entry <= result_entry;
  end

  clock_gate u_third_gate (
    .clk         (clk),
    .enable      (second_valid),
    .test_enable (scan_en),
    .gated_clk   (third_clock)
  );

  always_ff @(posedge third_clock) begin
    third_entry <= second_entry;
  end

  // a load is done after its write edge, a readback with its result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
      table_done <= 1'b0;
    end else begin
      second_valid <= result_write;
      table_done <= result_load | operand_readback;
    end
  end

endmodule
