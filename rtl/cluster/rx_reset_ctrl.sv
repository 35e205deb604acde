// Receive domain resets

module rx_reset_ctrl (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_n,
  input  logic receive_rst_n,
  output logic domain_rst_n,
  output logic run
);

  logic request_n;
  logic run_sync;

  // release rst_n on the receive clock
  lid_reset_sync u_domain_sync (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(domain_rst_n)
  );

  // catch rx_rst_n at once, release it synchronously
  lid_reset_sync u_request_sync (
    .clk      (clk),
    .rst_n_in (receive_rst_n),
    .test_mode(test_mode),
    .rst_n_out(request_n)
  );

  // The request asserts asynchronously, so it is sampled again before it
  // reaches the receive logic as a synchronous reset. A commit and the reset
  // then never share an edge.
  lid_sync u_run_sync (
    .clk  (clk),
    .rst_n(domain_rst_n),
    .d    (request_n),
    .q    (run_sync)
  );

  // bypass the retiming in test mode
  assign run = test_mode ? request_n : run_sync;

endmodule
