module rtl_register #(
  parameter int WIDTH = 1
) (
  input  logic             clock,
  input  logic [WIDTH-1:0] next,
  output logic [WIDTH-1:0] state
);

  always @(posedge clock) begin
    state <= next;
  end

endmodule
