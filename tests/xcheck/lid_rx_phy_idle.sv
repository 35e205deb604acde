// Receiver stand-in with an idle link

`timescale 1ns / 1ps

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

  // run rx_clk at 62.5 MHz from its own phase
  initial begin
    rx_clk = 1'b0;
    #3.1ns;
    forever begin
      #8ns rx_clk = ~rx_clk;
    end
  end

  // send no word, but keep the data bits moving
  initial begin
    rx_valid = 1'b0;
    rx_frame = 1'b0;
    rx_data = '0;
    forever begin
      @(posedge rx_clk);
      rx_data <= #1ns $urandom;
    end
  end

endmodule
