// Two-stage synchronizer

module lid_sync #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_meta;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_meta <= RESET_VALUE;
      q <= RESET_VALUE;
    end else begin
      sync_meta <= d;
      q <= sync_meta;
    end
  end

endmodule
