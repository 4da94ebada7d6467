// Last value plus in-flight count times stride for one slot.
module mvp_table_slot_predict (
  input  logic [6:0]  count,
  input  logic        mode,
  input  logic [31:0] last,
  input  logic [4:0]  pointer,
  input  logic [7:0]  stride,
  output logic [31:0] value
);

  logic signed [7:0]  multiplier;
  logic signed [12:0] step;
  logic signed [19:0] product;

  // mode 1 takes the pointer field as the upper stride bits
  assign multiplier = {1'b0, count};
  assign step = mode ? {pointer, stride} : {{5{stride[7]}}, stride};
  assign product = multiplier * step;
  assign value = last + {{12{product[19]}}, product};

endmodule
