// Serial receiver macro

module lid_rx_phy (
  output logic        rx_clk,
  output logic [31:0] rx_data,
  output logic        rx_valid,
  output logic        rx_frame,
  input  logic        clk_core,
  input  logic [3:0]  lane_en,
  input  logic        rx_reset,
  input  logic [3:0]  lane_p,
  input  logic [3:0]  lane_n
);
endmodule
