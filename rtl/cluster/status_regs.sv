// Sticky status flags

module status_regs (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0][3:0] slice_status,
  input  logic [2:0]      error_toggle,
  input  logic            clear_pulse,
  input  logic [2:0]      clear_receive,
  output logic [7:0]      status
);

  logic [2:0]      error_sync;
  logic [2:0]      error_seen;
  logic [2:0]      error_event;
  logic [3:0][2:0] slice_event;
  logic [3:0]      slice_error;
  logic            underrun;
  logic [3:0]      unused_restart;

  // receive path events
  lid_sync #(
    .WIDTH(3)
  ) u_error_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (error_toggle),
    .q    (error_sync)
  );

  // An event takes as many stages as the clear does, so an error that
  // follows a clear on the receive side never lands before it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_seen <= 3'd0;
      error_event <= 3'd0;
    end else begin
      error_seen <= error_sync;
      error_event <= error_sync ^ error_seen;
    end
  end

  // slice events at the slice pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_event <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        slice_event[k] <= slice_status[k][2:0];
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_slice
    assign slice_error[k] = |slice_event[k];
    assign unused_restart[k] = slice_status[k][3];
  end

  assign underrun = slice_event[0][0] | slice_event[1][0] | slice_event[2][0] | slice_event[3][0];

  // set wins over clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= 8'd0;
    end else begin
      status[3:0] <= (status[3:0] & ~{4{clear_pulse}}) | slice_error;
      status[6:4] <= (status[6:4] & ~({3{clear_pulse}} & clear_receive)) | error_event;
      status[7] <= (status[7] & ~clear_pulse) | underrun;
    end
  end

endmodule
