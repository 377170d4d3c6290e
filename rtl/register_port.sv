module register_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        access_request,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  logic        request;
  logic        acknowledge_sync;
  logic        start;
  logic        finish;
  logic        hold_clk;
  logic        read_clk;
  logic [31:0] read_data;

  logic        request_sync;
  logic        acknowledge;
  logic        busy;
  logic        abandoned;
  logic        accept;
  logic        complete;
  logic [6:0]  quiet_count;
  logic        result_clk;
  logic [31:0] result;

  // register side handshake
  assign start  = reg_rst_n & reg_req & ~request & ~reg_ack & ~acknowledge_sync;
  assign finish = request & acknowledge_sync;

  // the request is dropped as soon as the acknowledge arrives, not when reg_req falls,
  // so that a compute reset cannot make the compute side repeat an acknowledged access
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (finish) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_ack <= 1'b0;
    end else if (finish) begin
      reg_ack <= 1'b1;
    end else if (!reg_req) begin
      reg_ack <= 1'b0;
    end
  end

  sync_cell u_acknowledge_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // access hold registers
  clock_gate u_hold_gate (
    .clk         (reg_clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    access_write <= reg_write;
    access_addr  <= reg_addr;
    access_wdata <= reg_wdata;
  end

  // read data capture
  clock_gate u_read_gate (
    .clk         (reg_clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= result;
  end

  // the acknowledge masks the read data, so the data register needs no reset
  assign reg_rdata = reg_ack ? read_data : 32'd0;

  // compute side handshake
  // the request synchronizer and the acknowledge have no compute reset, so an access performed before a compute
  // reset keeps its acknowledge through the reset until the register side has withdrawn the request
  sync_cell u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_sync)
  );

  // the request is ignored for 64 cycles after a compute reset, so that a request register that the register port
  // reset has not cleared yet, as at power-up with both resets asserted together, is never taken for an access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_count <= 7'd0;
    end else if (!quiet_count[6]) begin
      quiet_count <= quiet_count + 7'd1;
    end
  end

  assign accept   = request_sync & quiet_count[6] & ~busy & ~acknowledge;
  assign complete = access_done & request_sync & ~abandoned;

  // a request that falls while its access runs was abandoned by a register port reset.
  // that access is finished without an acknowledge, so a new request cannot receive its result.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_request <= 1'b0;
      busy           <= 1'b0;
      abandoned      <= 1'b0;
    end else begin
      access_request <= accept;
      busy           <= accept | (busy & ~access_done);
      abandoned      <= busy & ~access_done & (abandoned | ~request_sync);
    end
  end

  // an access is done at the latest one edge before the edge at which a compute reset acts, since that edge
  // performs nothing, so complete there still raises the acknowledge. a low request clears it, at power-up as well.
  always_ff @(posedge clk) begin
    acknowledge <= complete | (acknowledge & request_sync);
  end

  // read result hold register
  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (complete),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result <= access_rdata;
  end

endmodule
