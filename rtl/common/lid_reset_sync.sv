// Reset synchronizer with test bypass

module lid_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic sync_meta;
  logic sync_q;

  // assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      sync_meta <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      sync_meta <= 1'b1;
      sync_q <= sync_meta;
    end
  end

  // Scan shifts zeros through these flops, so test mode takes the pin
  // directly to keep a domain out of reset while it shifts. A kit mux keeps
  // synthesis from building the select out of gates that could glitch.
  sg13g2_mux2_1 u_bypass (
    .A0(sync_q),
    .A1(rst_n_in),
    .S (test_mode),
    .X (rst_n_out)
  );

endmodule
