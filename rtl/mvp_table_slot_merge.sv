// Training update of one slot of a tagged entry.
module mvp_table_slot_merge (
  input  logic [2:0]  threshold,
  input  logic        allocate,

  // SLOT AS HELD
  input  logic        held_valid,
  input  logic [2:0]  held_offset,
  input  logic        held_mode,
  input  logic [31:0] held_last,
  input  logic [4:0]  held_pointer,
  input  logic [7:0]  held_stride,
  input  logic [2:0]  held_confidence,

  // REQUEST
  input  logic        mapped,
  input  logic [2:0]  offset,
  input  logic        update,
  input  logic        stale,
  input  logic [31:0] value,
  input  logic        mode,
  input  logic [4:0]  pointer,
  input  logic        correct,
  input  logic        increment,

  // SLOT AS WRITTEN
  output logic        new_valid,
  output logic [2:0]  new_offset,
  output logic        new_mode,
  output logic [31:0] new_last,
  output logic [4:0]  new_pointer,
  output logic [7:0]  new_stride,
  output logic [2:0]  new_confidence
);

  logic        same;
  logic        trained;
  logic        lowered;
  logic        started;
  logic        freed;
  logic [31:0] difference;
  logic        fits_short;
  logic        fits_long;
  logic [7:0]  stride_short;
  logic [12:0] stride_long;
  logic [12:0] step;
  logic [2:0]  missed;
  logic [2:0]  confidence;

  assign same = !allocate && held_valid && held_offset == offset;
  assign trained = mapped && same && update;
  assign lowered = mapped && same && !update && stale && held_confidence != 3'd0;
  assign started = mapped && !same && !stale;
  assign freed = mapped && stale && !trained && !lowered;

  // STRIDE
  assign difference = value - held_last;
  assign fits_short = &difference[31:7] || ~|difference[31:7];
  assign fits_long = &difference[31:12] || ~|difference[31:12];
  assign stride_short = fits_short ? difference[7:0] : 8'd0;
  assign stride_long = fits_long ? difference[12:0] : 13'd0;
  assign step = mode ? stride_long : {pointer, stride_short};

  // CONFIDENCE
  always_comb begin
    if (held_confidence >= threshold) begin
      missed = (threshold == 3'd0) ? 3'd0 : threshold - 3'd1;
    end else if (held_confidence <= 3'd1) begin
      missed = 3'd0;
    end else begin
      missed = held_confidence - 3'd1;
    end
  end

  always_comb begin
    if (!correct) begin
      confidence = missed;
    end else if (increment && held_confidence != 3'd7) begin
      confidence = held_confidence + 3'd1;
    end else begin
      confidence = held_confidence;
    end
  end

  // SLOT
  always_comb begin
    new_valid = mapped && !freed;
    new_offset = held_offset;
    new_mode = held_mode;
    new_last = held_last;
    new_pointer = held_pointer;
    new_stride = held_stride;
    new_confidence = held_confidence;
    if (trained) begin
      new_mode = mode;
      new_last = value;
      new_pointer = step[12:8];
      new_stride = step[7:0];
      new_confidence = confidence;
    end else if (lowered) begin
      new_confidence = missed;
    end else if (started) begin
      new_offset = offset;
      new_mode = !update || mode;
      new_last = update ? value : 32'd0;
      new_pointer = (update && !mode) ? pointer : 5'd0;
      new_stride = 8'd0;
      new_confidence = 3'd0;
    end else if (!mapped || freed) begin
      // The lookup passes an invalid slot on without a mask, so its fields must read as zeros.
      new_offset = 3'd0;
      new_mode = 1'b0;
      new_last = 32'd0;
      new_pointer = 5'd0;
      new_stride = 8'd0;
      new_confidence = 3'd0;
    end
  end

endmodule
