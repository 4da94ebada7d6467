// Base table of 1,024 last-value entries in four banks, with its initialization sweep and write register.
module mvp_base_table (
  input  logic         core_clk,
  input  logic         rst,                 // synchronous, active high
  input  logic         scan_en,

  // LOOKUP (S1 flops at the top)
  input  logic         lookup_valid,        // accepted, whether killed later or not
  input  logic [9:0]   lookup_index,
  output logic [127:0] lookup_entry,        // S5 flops, for the select in S6

  // BASE WRITE (trainer T1)
  input  logic         write_load,
  input  logic [9:0]   write_index,
  input  logic [127:0] write_data
);

  // SWEEP
  logic       sweeping;
  logic [7:0] sweep_row;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      sweeping  <= 1'b1;
      sweep_row <= '0;
    end else if (sweeping) begin
      sweeping  <= sweep_row != 8'd255;
      sweep_row <= sweep_row + 8'd1;
    end
  end

  // S2 INPUT FLOPS
  logic       s3_valid;
  logic [9:0] s3_index;
  logic       s2_clock;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= lookup_valid;
    end
  end

  mvp_clock_gate u_s2_gate (
    .clk         (core_clk),
    .enable      (lookup_valid),
    .test_enable (scan_en),
    .gated_clk   (s2_clock)
  );

  always_ff @(posedge s2_clock) begin
    s3_index <= lookup_index;
  end

  // BASE WRITE REGISTER
  logic         write_pending;
  logic [9:0]   write_row_index;
  logic [127:0] write_row_data;
  logic         write_fire;
  logic         write_clock;
  logic         read_enable;

  assign read_enable = s3_valid & !sweeping;

  // The lookup keeps its bank, and a waiting write goes in the first cycle its bank is free.
  assign write_fire = write_pending & !sweeping & !(read_enable && s3_index[1:0] == write_row_index[1:0]);

  always_ff @(posedge core_clk) begin
    if (rst) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= write_load | (write_pending & !write_fire);
    end
  end

  mvp_clock_gate u_write_gate (
    .clk         (core_clk),
    .enable      (write_load),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_row_index <= write_index;
    write_row_data  <= write_data;
  end

  // S3 BANK ACCESS
  logic [3:0]       bank_enable;
  logic [3:0]       bank_write;
  logic [3:0][7:0]  bank_row;
  logic [127:0]     bank_write_data;
  logic [3:0][127:0] bank_read_data;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      if (sweeping) begin
        bank_enable[bank] = 1'b1;
        bank_write[bank]  = 1'b1;
        bank_row[bank]    = sweep_row;
      end else if (read_enable && s3_index[1:0] == 2'(bank)) begin
        bank_enable[bank] = 1'b1;
        bank_write[bank]  = 1'b0;
        bank_row[bank]    = s3_index[9:2];
      end else begin
        bank_enable[bank] = write_fire && write_row_index[1:0] == 2'(bank);
        bank_write[bank]  = 1'b1;
        bank_row[bank]    = write_row_index[9:2];
      end
    end
  end

  assign bank_write_data = sweeping ? '0 : write_row_data;

  // MACROS
  mvp_sram_256x64 u_bank0_lo (
    .clk   (core_clk),
    .ce    (bank_enable[0]),
    .we    (bank_write[0]),
    .addr  (bank_row[0]),
    .wdata (bank_write_data[63:0]),
    .rdata (bank_read_data[0][63:0])
  );

  mvp_sram_256x64 u_bank0_hi (
    .clk   (core_clk),
    .ce    (bank_enable[0]),
    .we    (bank_write[0]),
    .addr  (bank_row[0]),
    .wdata (bank_write_data[127:64]),
    .rdata (bank_read_data[0][127:64])
  );

  mvp_sram_256x64 u_bank1_lo (
    .clk   (core_clk),
    .ce    (bank_enable[1]),
    .we    (bank_write[1]),
    .addr  (bank_row[1]),
    .wdata (bank_write_data[63:0]),
    .rdata (bank_read_data[1][63:0])
  );

  mvp_sram_256x64 u_bank1_hi (
    .clk   (core_clk),
    .ce    (bank_enable[1]),
    .we    (bank_write[1]),
    .addr  (bank_row[1]),
    .wdata (bank_write_data[127:64]),
    .rdata (bank_read_data[1][127:64])
  );

  mvp_sram_256x64 u_bank2_lo (
    .clk   (core_clk),
    .ce    (bank_enable[2]),
    .we    (bank_write[2]),
    .addr  (bank_row[2]),
    .wdata (bank_write_data[63:0]),
    .rdata (bank_read_data[2][63:0])
  );

  mvp_sram_256x64 u_bank2_hi (
    .clk   (core_clk),
    .ce    (bank_enable[2]),
    .we    (bank_write[2]),
    .addr  (bank_row[2]),
    .wdata (bank_write_data[127:64]),
    .rdata (bank_read_data[2][127:64])
  );

  mvp_sram_256x64 u_bank3_lo (
    .clk   (core_clk),
    .ce    (bank_enable[3]),
    .we    (bank_write[3]),
    .addr  (bank_row[3]),
    .wdata (bank_write_data[63:0]),
    .rdata (bank_read_data[3][63:0])
  );

  mvp_sram_256x64 u_bank3_hi (
    .clk   (core_clk),
    .ce    (bank_enable[3]),
    .we    (bank_write[3]),
    .addr  (bank_row[3]),
    .wdata (bank_write_data[127:64]),
    .rdata (bank_read_data[3][127:64])
  );

  // S4 BANK SELECT
  logic         s4_valid;
  logic [1:0]   s4_bank;
  logic         s4_clock;
  logic [127:0] s5_entry;
  logic         s3_clock;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= read_enable;
    end
  end

  mvp_clock_gate u_s3_gate (
    .clk         (core_clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (s3_clock)
  );

  always_ff @(posedge s3_clock) begin
    s4_bank <= s3_index[1:0];
  end

  mvp_clock_gate u_s4_gate (
    .clk         (core_clk),
    .enable      (s4_valid),
    .test_enable (scan_en),
    .gated_clk   (s4_clock)
  );

  always_ff @(posedge s4_clock) begin
    s5_entry <= bank_read_data[s4_bank];
  end

  // S5 DELAY TO MEET THE PARTITIONS
  logic s5_valid;
  logic s5_clock;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  mvp_clock_gate u_s5_gate (
    .clk         (core_clk),
    .enable      (s5_valid),
    .test_enable (scan_en),
    .gated_clk   (s5_clock)
  );

  always_ff @(posedge s5_clock) begin
    lookup_entry <= s5_entry;
  end

endmodule
