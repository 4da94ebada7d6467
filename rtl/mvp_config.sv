// Configuration registers on the core clock, loaded from the ring shadow by a request and acknowledge.
module mvp_config #(
  parameter logic [55:0] RESET_VALUE = '0
) (
  input  logic            core_clk,
  input  logic            rst_n,                  // synchronized core reset
  input  logic            request,                // from the ring clock domain
  input  logic [55:0]     shadow,                 // held while the request is pending
  output logic            acknowledge,
  output logic [3:0][6:0] hist_length,
  output logic [3:0]      table_enable,
  output logic [2:0]      conf_threshold,
  output logic [15:0]     odds,                   // class c at 4c+3:4c
  output logic [3:0]      accuracy_threshold,
  output logic            predict_enable
);

  logic        request_seen;
  logic [55:0] settings;

  // HANDSHAKE
  mvp_sync u_request_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_seen;
    end
  end

  // REGISTERS
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      settings <= RESET_VALUE;
    end else if (request_seen && !acknowledge) begin
      settings <= shadow;
    end
  end

  // FIELDS
  assign hist_length[0] = settings[6:0];
  assign hist_length[1] = settings[13:7];
  assign hist_length[2] = settings[20:14];
  assign hist_length[3] = settings[27:21];
  assign table_enable = settings[31:28];
  assign conf_threshold = settings[34:32];
  assign odds = settings[50:35];
  assign accuracy_threshold = settings[54:51];
  assign predict_enable = settings[55];

endmodule
