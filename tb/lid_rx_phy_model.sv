// Receiver macro, behavioural model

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

  timeunit 1ns;
  timeprecision 1ps;

  import lid_tb_pkg::*;

  logic       reset_sampled = 1'b1;
  logic [3:0] lanes_sampled = 4'hf;

  // sample controls on clk_core
  always @(posedge clk_core) begin
    reset_sampled <= rx_reset;
    lanes_sampled <= lane_en;
    rx_reset_seen = rx_reset;
    lane_enable_seen = lane_en;
  end

  // time each change of the lane enables
  initial begin
    forever begin
      @(lane_en);
      lane_enable_now = lane_en;
      lane_change_time = $realtime;
      if (lane_en !== 4'hf) begin
        lane_off_time = $realtime;
      end
    end
  end

  // The lanes reach the receiver without any logic, so they must equal
  // what the bench drives at the cluster's pins.
  always @(posedge clk_core) begin
    if (lane_p !== lane_p_driven || lane_n !== lane_n_driven) begin
      lane_mismatches++;
      if (lane_mismatches <= 4) begin
        $display("%t ERROR receiver lanes p %b n %b, driven p %b n %b", $realtime, lane_p, lane_n,
                 lane_p_driven, lane_n_driven);
      end
    end
  end

  // run rx_clk at 62.5 MHz from a phase the bench sets
  initial begin
    rx_clk = 1'b0;
    wait (rx_clock_run);
    #(rx_phase_ps * 1ps);
    forever begin
      rx_clk = 1'b1;
      #8ns;
      rx_clk = 1'b0;
      #8ns;
    end
  end

  // launch one entry per edge
  initial begin
    logic [33:0] entry;
    logic        deliver;
    logic        probe;
    int unsigned launch_ps;
    rx_valid = 1'b0;
    rx_frame = 1'b0;
    rx_data = '0;
    forever begin
      @(posedge rx_clk);
      rx_edges++;
      rx_edge_time = $realtime;
      entry = '0;
      if (rx_entries.size() > 0) begin
        entry = rx_entries.pop_front();
        rx_taken++;
      end
      probe = rx_edges == rx_probe_edge;

      // Each word is striped over all four lanes, so with gating on a
      // disabled lane stops the link.
      deliver = (!reset_sampled || rx_ignore_reset) && (!rx_lane_gating || lanes_sampled == 4'hf);
      if (rx_take_edge.size() < rx_taken) begin
        rx_take_edge.push_back(rx_edges);
        rx_take_delivered.push_back(deliver && !probe);
      end
      if (entry[33] && !deliver) begin
        rx_words_lost++;
      end
      launch_ps = rx_launch_min_ps + $urandom_range(rx_launch_max_ps - rx_launch_min_ps);
      #(launch_ps * 1ps);
      if (probe) begin
        rx_data = rx_probe_word;
        rx_valid = 1'b1;
        rx_frame = 1'b1;

        // end a short probe before the next edge
        if (rx_probe_hold_ps > 0) begin
          fork
            begin
              #(rx_probe_hold_ps * 1ps);
              rx_valid = 1'b0;
              rx_frame = 1'b0;
            end
          join_none
        end
      end else if (entry[33] && deliver) begin
        rx_data = entry[31:0];
        rx_valid = 1'b1;
        rx_frame = entry[32];
      end else begin
        rx_data = $urandom;
        rx_valid = 1'b0;
        rx_frame = 1'b0;
      end
    end
  end

endmodule
