module control_registers #(
  parameter int SPAN = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   access_request,
  input  logic                   access_write,
  input  logic [15:0]            access_addr,
  input  logic [31:0]            access_wdata,
  output logic                   access_done,
  output logic [31:0]            access_rdata,

  output logic [1:0]             group,
  output logic                   adapt_enable,
  output logic [2:0]             step,
  output logic [12*(SPAN+1)-1:0] coefficients,
  output logic [191:0]           ring_map,
  output logic [127:0]           points,

  input  logic                   group_mismatch,
  input  logic                   saturation,
  input  logic [5:0]             queue_level,

  output logic                   table_request,
  output logic                   table_write,
  output logic [8:0]             table_context,
  output logic [31:0]            table_wdata,
  input  logic                   table_done,
  input  logic [31:0]            table_rdata
);

  localparam logic [31:0] ID_VALUE           = {16'h4450, 8'h02, 8'(SPAN)};
  localparam logic [15:0] ID_ADDRESS         = 16'h0000;
  localparam logic [15:0] CONTROL_ADDRESS    = 16'h0001;
  localparam logic [15:0] STATUS_ADDRESS     = 16'h0002;
  localparam logic [15:0] COEF_BASE          = 16'h0010;
  localparam logic [15:0] RING_BASE          = 16'h0040;
  localparam logic [15:0] POINT_BASE         = 16'h0080;
  localparam logic [15:0] TABLE_ADDR_ADDRESS = 16'h0100;
  localparam logic [15:0] TABLE_DATA_ADDRESS = 16'h0101;

  logic        write_strobe;
  logic        table_hit;
  logic        table_start;
  logic        register_done;
  logic        mismatch_clear;
  logic        saturated_clear;
  logic        group_mismatch_status;
  logic        saturated_status;
  logic        control_enable;
  logic        control_clk;
  logic        table_address_enable;
  logic        table_address_clk;
  logic [8:0]  table_address;
  logic        table_capture_clk;
  logic [31:0] read_value;

  // access decode
  // access_addr, access_write and access_wdata are the register port's hold registers and are stable
  // only while the access is open, so they are read in the request and done cycles alone
  assign write_strobe = access_request & access_write;
  assign table_hit    = access_addr == TABLE_DATA_ADDRESS;
  assign table_start  = access_request & table_hit;
  assign mismatch_clear = write_strobe & (access_addr == STATUS_ADDRESS) & access_wdata[0];
  assign saturated_clear = write_strobe & (access_addr == STATUS_ADDRESS) & access_wdata[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      register_done <= 1'b0;
      table_request <= 1'b0;
    end else begin
      register_done <= access_request & ~table_hit;
      table_request <= table_start;
    end
  end

  assign access_done = register_done | table_done;

  // control
  // every gate is also enabled while rst_n is low, because the synchronous reset needs a clock edge
  assign control_enable = ~rst_n | (write_strobe & (access_addr == CONTROL_ADDRESS));

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      group        <= 2'd0;
      adapt_enable <= 1'b0;
      step         <= 3'd0;
    end else begin
      group        <= access_wdata[1:0];
      adapt_enable <= access_wdata[4];
      step         <= access_wdata[10:8];
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_mismatch_status <= 1'b0;
      saturated_status <= 1'b0;
    end else begin
      group_mismatch_status <= group_mismatch | (group_mismatch_status & ~mismatch_clear);
      saturated_status <= saturation | (saturated_status & ~saturated_clear);
    end
  end

  // coefficients
  for (genvar i = 0; i <= SPAN; i++) begin : g_coef
    logic        enable;
    logic        gated_clk;
    logic [11:0] value;

    assign enable = ~rst_n | (write_strobe & (access_addr == COEF_BASE + 16'(i)));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        value <= 12'd0;
      end else begin
        value <= access_wdata[11:0];
      end
    end

    assign coefficients[12*i +: 12] = value;
  end

  // ring map
  for (genvar l = 0; l < 64; l++) begin : g_ring
    logic       enable;
    logic       gated_clk;
    logic [2:0] value;

    assign enable = ~rst_n | (write_strobe & (access_addr == RING_BASE + 16'(l)));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        value <= 3'd0;
      end else begin
        value <= access_wdata[2:0];
      end
    end

    assign ring_map[3*l +: 3] = value;
  end

  // header and pilot points
  for (genvar j = 0; j < 4; j++) begin : g_point
    logic        enable;
    logic        gated_clk;
    logic [31:0] value;

    assign enable = ~rst_n | (write_strobe & (access_addr == POINT_BASE + 16'(j)));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        value <= 32'd0;
      end else begin
        value <= access_wdata;
      end
    end

    assign points[32*j +: 32] = value;
  end

  // table address with increment after each table access
  // it has no reset, so that a table access open across a compute reset still acts on the entry that it addressed.
  // the increment of an access done before the reset is taken at the edge at which the reset acts, and a write of
  // TABLE_ADDR at that edge is not performed, as for every other register, and is performed after the reset instead.
  assign table_address_enable = table_done | (rst_n & write_strobe & (access_addr == TABLE_ADDR_ADDRESS));

  clock_gate u_table_address_gate (
    .clk         (clk),
    .enable      (table_address_enable),
    .test_enable (scan_en),
    .gated_clk   (table_address_clk)
  );

  always_ff @(posedge table_address_clk) begin
    if (table_done) begin
      table_address <= table_address + 9'd1;
    end else begin
      table_address <= access_wdata[8:0];
    end
  end

  assign table_context = table_address;

  // table access capture
  // the write flag and data are copied because a register port reset can reload the hold registers
  // while an abandoned load still waits for its queue slot
  clock_gate u_table_capture_gate (
    .clk         (clk),
    .enable      (table_start),
    .test_enable (scan_en),
    .gated_clk   (table_capture_clk)
  );

  always_ff @(posedge table_capture_clk) begin
    table_write <= access_write;
    table_wdata <= access_wdata;
  end

  // read data
  always_comb begin
    read_value = 32'd0;
    if (access_addr == ID_ADDRESS) begin
      read_value = ID_VALUE;
    end
    if (access_addr == CONTROL_ADDRESS) begin
      read_value = {21'd0, step, 3'd0, adapt_enable, 2'd0, group};
    end
    if (access_addr == STATUS_ADDRESS) begin
      read_value = {18'd0, queue_level, 6'd0, saturated_status, group_mismatch_status};
    end
    if (access_addr == TABLE_ADDR_ADDRESS) begin
      read_value = {23'd0, table_address};
    end
    for (int i = 0; i <= SPAN; i++) begin
      if (access_addr == COEF_BASE + 16'(i)) begin
        read_value = {{20{coefficients[12*i+11]}}, coefficients[12*i +: 12]};
      end
    end
    for (int l = 0; l < 64; l++) begin
      if (access_addr == RING_BASE + 16'(l)) begin
        read_value = {29'd0, ring_map[3*l +: 3]};
      end
    end
    for (int j = 0; j < 4; j++) begin
      if (access_addr == POINT_BASE + 16'(j)) begin
        read_value = points[32*j +: 32];
      end
    end
  end

  always_comb begin
    if (table_done) begin
      access_rdata = table_write ? 32'd0 : table_rdata;
    end else if (access_write) begin
      access_rdata = 32'd0;
    end else begin
      access_rdata = read_value;
    end
  end

endmodule
