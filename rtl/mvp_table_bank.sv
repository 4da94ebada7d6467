// One index bank of the tagged table, as four SRAM macros on one row address.
module mvp_table_bank (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   row,
  input  logic [31:0]  write_tagmap,
  input  logic [127:0] write_values,
  input  logic [63:0]  write_strides,
  output logic [31:0]  read_tagmap,
  output logic [127:0] read_values,
  output logic [63:0]  read_strides
);

  mvp_sram_256x32 u_tag (
    .clk   (clk),
    .ce    (enable),
    .we    (write),
    .addr  (row),
    .wdata (write_tagmap),
    .rdata (read_tagmap)
  );

  // value word split in two halves, slots 0 and 1 low
  mvp_sram_256x64 u_value_lo (
    .clk   (clk),
    .ce    (enable),
    .we    (write),
    .addr  (row),
    .wdata (write_values[63:0]),
    .rdata (read_values[63:0])
  );

  mvp_sram_256x64 u_value_hi (
    .clk   (clk),
    .ce    (enable),
    .we    (write),
    .addr  (row),
    .wdata (write_values[127:64]),
    .rdata (read_values[127:64])
  );

  mvp_sram_256x64 u_stride (
    .clk   (clk),
    .ce    (enable),
    .we    (write),
    .addr  (row),
    .wdata (write_strides),
    .rdata (read_strides)
  );

endmodule
