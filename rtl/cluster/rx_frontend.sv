// Receiver boundary registers

module rx_frontend (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic [31:0] rx_data,
  input  logic        rx_valid,
  input  logic        rx_frame,
  output logic [31:0] word_data,
  output logic        word_valid,
  output logic        word_frame
);

  logic        valid_q;
  logic        frame_q;
  logic        aligned;

  // capture the receiver outputs
  always_ff @(posedge clk) begin
    word_data <= rx_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      frame_q <= 1'b0;
    end else begin
      valid_q <= rx_valid;
      frame_q <= rx_frame;
    end
  end

  // A stream restarted by a reset can begin inside a packet. Its words up to
  // the first header are dropped silently instead of being flagged.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= 1'b0;
    end else if (!run) begin
      aligned <= 1'b0;
    end else if (valid_q && frame_q) begin
      aligned <= 1'b1;
    end
  end

  assign word_valid = valid_q & run & (aligned | frame_q);
  assign word_frame = frame_q;

endmodule
