// Configuration ring, its shadow and the request side of the copy handshake, on the ring clock.
module mvp_config_ring #(
  parameter logic [55:0] RESET_VALUE = '0
) (
  input  logic        ring_clk,
  input  logic        rst_n,              // synchronized ring reset
  input  logic        ring_si,
  input  logic        ring_se,
  input  logic        ring_upd,
  output logic        ring_so,
  output logic [55:0] shadow,
  output logic        request,
  input  logic        acknowledge         // from the core clock domain
);

  logic [55:0] ring;
  logic        acknowledge_seen;
  logic        pending;
  logic        update;

  // RING
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      ring <= RESET_VALUE;
    end else if (ring_se) begin
      ring <= {ring_si, ring[55:1]};
    end
  end

  assign ring_so = ring[0];

  // HANDSHAKE
  mvp_sync u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // A copy stays pending until the acknowledge is seen to fall.
  assign pending = request | acknowledge_seen;
  assign update = ring_upd & !pending;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (update) begin
      request <= 1'b1;
    end else if (acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  // SHADOW
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      shadow <= RESET_VALUE;
    end else if (update) begin
      shadow <= ring;
    end
  end

endmodule
