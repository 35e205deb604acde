// Line sync distribution

module line_sync_dist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       line_sync,
  output logic [3:0] slice_line_sync
);

  logic enable;
  logic capture;
  logic middle;
  logic previous;

  // Wait one cycle after reset, so that the slices, whose own reset
  // synchronizers may release an edge later, are running first.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else begin
      enable <= 1'b1;
    end
  end

  // three stages, the last one per slice
  // A line starts only at a rising edge of line_sync, so the last stage
  // loads middle only where previous, one cycle older, is low. previous
  // resets to 0, so a pulse that is already high at the first edge taken
  // starts a line there.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= 1'b0;
      middle <= 1'b0;
      previous <= 1'b0;
      slice_line_sync <= 4'd0;
    end else begin
      capture <= line_sync & enable;
      middle <= capture;
      previous <= middle;
      slice_line_sync <= {4{middle & ~previous}};
    end
  end

endmodule
