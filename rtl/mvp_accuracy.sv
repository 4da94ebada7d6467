// Accuracy counters of the four latency classes and the increment LFSR.
module mvp_accuracy (
  input  logic          core_clk,
  input  logic          rst,
  input  logic          update,
  input  logic [3:0]    correct,              // per slot
  input  logic [3:0]    wrong,                // per slot, delivered and not correct
  input  logic [7:0]    slot_class,           // class of slot s at 2s+1:2s
  output logic [15:0]   accuracy,             // counter of class c at 4c+3:4c
  output logic [15:0]   lfsr
);

  // COUNTERS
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

    always_ff @(posedge core_clk) begin
      if (rst) begin
        accuracy[4*latency_class +: 4] <= 4'd8;
      end else if (update) begin
        if (sum < 0) begin
          accuracy[4*latency_class +: 4] <= 4'd0;
        end else if (sum > 15) begin
          accuracy[4*latency_class +: 4] <= 4'd15;
        end else begin
          accuracy[4*latency_class +: 4] <= sum[3:0];
        end
      end
    end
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
