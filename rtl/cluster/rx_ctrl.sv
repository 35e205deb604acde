// Receiver control

module rx_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       receive_rst_n,
  input  logic       config_request,
  input  logic [3:0] config_lanes,
  input  logic [2:0] config_clear,
  output logic       config_ack,
  output logic [3:0] lane_en,
  output logic       rx_reset,
  output logic       clear_pulse,
  output logic [2:0] clear_receive
);

  logic       receive_run;
  logic       clear_request;
  logic       request_sync;
  logic       new_request;
  logic [3:0] hold_count;

  // The clear feeds every status flag, which rx_rst_n keeps. Its side of
  // the handshake therefore stays out of that reset and takes it in step
  // with clk, so that a clear acts on all flags at one edge or on none.
  lid_sync u_receive_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (receive_rst_n),
    .q    (receive_run)
  );

  // configuration handshake
  lid_sync u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (config_request),
    .q    (request_sync)
  );

  assign new_request = receive_run && (request_sync != config_ack);

  // clear and acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_ack <= 1'b0;
      clear_request <= 1'b0;
      clear_receive <= 3'd0;
    end else begin
      clear_request <= new_request;
      if (!receive_run) begin
        config_ack <= 1'b0;
      end else if (new_request) begin
        config_ack <= request_sync;
        clear_receive <= config_clear;
      end
    end
  end

  assign clear_pulse = clear_request && receive_run;

  // lanes return to all on at once
  always_ff @(posedge clk or negedge receive_rst_n) begin
    if (!receive_rst_n) begin
      lane_en <= 4'hf;
    end else if (new_request) begin
      lane_en <= config_lanes;
    end
  end

  // hold the receiver in reset for 16 cycles after release
  always_ff @(posedge clk or negedge receive_rst_n) begin
    if (!receive_rst_n) begin
      hold_count <= 4'd0;
      rx_reset <= 1'b1;
    end else if (rx_reset) begin
      hold_count <= hold_count + 4'd1;
      rx_reset <= hold_count != 4'd15;
    end
  end

endmodule
