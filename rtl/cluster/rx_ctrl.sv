// Receiver control

module rx_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       config_request,
  input  logic [3:0] config_lanes,
  input  logic [2:0] config_clear,
  output logic       config_ack,
  output logic [3:0] lane_en,
  output logic       rx_reset,
  output logic       clear_pulse,
  output logic [2:0] clear_receive
);

  logic       request_sync;
  logic       new_request;
  logic [3:0] hold_count;

  // configuration handshake
  lid_sync u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (config_request),
    .q    (request_sync)
  );

  assign new_request = request_sync != config_ack;

  // lanes and clear hold still while the request is open
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_ack <= 1'b0;
      lane_en <= 4'hf;
      clear_pulse <= 1'b0;
      clear_receive <= 3'd0;
    end else begin
      clear_pulse <= new_request;
      if (new_request) begin
        config_ack <= request_sync;
        lane_en <= config_lanes;
        clear_receive <= config_clear;
      end
    end
  end

  // hold the receiver in reset for 16 cycles after release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_count <= 4'd0;
      rx_reset <= 1'b1;
    end else if (rx_reset) begin
      hold_count <= hold_count + 4'd1;
      rx_reset <= hold_count != 4'd15;
    end
  end

endmodule
