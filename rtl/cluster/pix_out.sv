// Pixel output registers

module pix_out (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0][7:0] slice_pix_data,
  input  logic [3:0]      slice_row_start,
  output logic [31:0]     pix_data,
  output logic [3:0]      pix_row_start
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_data <= 32'd0;
      pix_row_start <= 4'd0;
    end else begin
      pix_data <= slice_pix_data;
      pix_row_start <= slice_row_start;
    end
  end

endmodule
