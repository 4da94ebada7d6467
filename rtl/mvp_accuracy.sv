// Accuracy table of four latency-class counters per block row, and the increment LFSR.
module mvp_accuracy (
  input  logic          core_clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          update,
  input  logic [4:0]    row,                  // signature bits 4:0 of the trained block
  input  logic [3:0]    correct,              // per slot
  input  logic [3:0]    wrong,                // per slot, delivered and not correct
  input  logic [7:0]    slot_class,           // class of slot s at 2s+1:2s
  output logic [15:0]   accuracy,             // counter of class c in the row at 4c+3:4c
  output logic [15:0]   lfsr
);

  // ROW UPDATE
  logic [31:0][15:0] counters;
  logic [15:0]       next_row;

  assign accuracy = counters[row];

  for (genvar latency_class = 0; latency_class < 4; latency_class++) begin : gen_counter
    logic [2:0]        right_count;
    logic [2:0]        wrong_count;
    logic signed [6:0] sum;

    always_comb begin
      right_count = '0;
      wrong_count = '0;
      for (int slot = 0; slot < 4; slot++) begin
        if (slot_class[2*slot +: 2] == 2'(latency_class)) begin
          right_count = right_count + 3'(correct[slot]);
          wrong_count = wrong_count + 3'(wrong[slot]);
        end
      end
    end

    assign sum = $signed({3'b0, accuracy[4*latency_class +: 4]}) + $signed({4'b0, right_count}) - $signed({2'b0, wrong_count, 2'b0});

    always_comb begin
      if (sum < 0) begin
        next_row[4*latency_class +: 4] = 4'd0;
      end else if (sum > 15) begin
        next_row[4*latency_class +: 4] = 4'd15;
      end else begin
        next_row[4*latency_class +: 4] = sum[3:0];
      end
    end
  end

  // ROWS
  for (genvar index = 0; index < 32; index++) begin : gen_row
    logic        row_clock;
    logic        write;
    logic [15:0] row_bits;

    assign write = update & (row == 5'(index));

    mvp_clock_gate u_row_gate (
      .clk         (core_clk),
      .enable      (rst | write),
      .test_enable (scan_en),
      .gated_clk   (row_clock)
    );

    always_ff @(posedge row_clock) begin
      if (rst) begin
        row_bits <= {4{4'd8}};
      end else begin
        row_bits <= next_row;
      end
    end

    assign counters[index] = row_bits;
  end

  // LFSR
  always_ff @(posedge core_clk) begin
    if (rst) begin
      lfsr <= 16'hace1;
    end else begin
      lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    end
  end

endmodule
