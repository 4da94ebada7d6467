// Row and tag that the lookup of each window ID used in this table.
module mvp_table_record (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write,
  input  logic [5:0]  write_wid,
  input  logic [8:0]  write_index,
  input  logic [11:0] write_tag,
  input  logic [5:0]  read_wid,
  output logic [8:0]  read_index,
  output logic [11:0] read_tag
);

  logic [63:0][20:0] entries;

  for (genvar id = 0; id < 64; id++) begin : g_entry
    logic        entry_clk;
    logic [20:0] entry;

    mvp_clock_gate u_gate (
      .clk         (clk),
      .enable      (write && write_wid == 6'(id)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {write_index, write_tag};
    end

    assign entries[id] = entry;
  end

  // The record is read in T2 to shorten the R0 path. A lookup that writes the same entry at this edge is
  // forwarded, so the result equals a read in R0.
  assign {read_index, read_tag} = (write && write_wid == read_wid) ? {write_index, write_tag} : entries[read_wid];

endmodule
