(* techmap_celltype = "$dff" *)
module register_map (CLK, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;

  input              CLK;
  input  [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  wire _TECHMAP_FAIL_ = !CLK_POLARITY;

  rtl_register #(
    .WIDTH (WIDTH)
  ) _TECHMAP_REPLACE_ (
    .clock (CLK),
    .next  (D),
    .state (Q)
  );
endmodule
