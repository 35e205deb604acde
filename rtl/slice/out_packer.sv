// Output packer

module out_packer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       line_start,
  input  logic [7:0] pixel_byte,
  input  logic       pixel_valid,
  output logic [7:0] pix_data,
  output logic       pix_row_start
);

  // The first pixels of a line leave the engine ten cycles after its
  // issue cycle, so the row start is counted off by the same amount.
  localparam int START_DELAY = 10;

  logic [START_DELAY-1:0] start_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pipe <= '0;
      pix_row_start <= 1'b0;
      pix_data <= '0;
    end else begin
      start_pipe <= {start_pipe[START_DELAY-2:0], line_start};
      pix_row_start <= start_pipe[START_DELAY-1];
      pix_data <= pixel_valid ? pixel_byte : 8'd0;
    end
  end

endmodule
