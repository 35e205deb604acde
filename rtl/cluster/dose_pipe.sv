// Dose bus pipeline

module dose_pipe (
  input  logic         clk,
  input  logic [127:0] dose_in,
  output logic [127:0] dose_out
);

  logic [127:0] north_stage;

  // north stage, then south stage
  always_ff @(posedge clk) begin
    north_stage <= dose_in;
    dose_out <= north_stage;
  end

endmodule
