// Error location decoder

module errloc_decoder
  import lid_slice_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [1:0]  start_mode,
  input  logic [2:0]  start_count,
  input  logic [63:0] start_bits,
  input  logic        upper_load,
  input  logic [63:0] upper_word,
  output logic [63:0] mask_word,
  input  logic [2:0]  check_count,
  input  logic [19:0] check_rank,
  output logic        check_ok
);

  logic [19:0] coarse_table [4][8];
  logic [19:0] fine_table [4][8][8];
  logic [19:0] remainder;
  logic [2:0]  remaining;
  logic        coarse_done;
  logic [2:0]  group;
  logic [63:0] mask;
  logic        unranked;
  logic [1:0]  start_order;
  logic [2:0]  start_group;
  logic [7:1]  start_reached;
  logic [2:0]  highest;
  logic [19:0] bound [8];
  logic [20:0] difference [8];
  logic [7:0]  reached;
  logic [7:0]  last;
  logic [19:0] next_remainder;
  logic [1:0]  order;

  // binomial tables, C(8g, k) and C(8g + x, k)
  for (genvar k = 0; k < 4; k++) begin : g_order
    for (genvar g = 0; g < 8; g++) begin : g_group
      assign coarse_table[k][g] = 20'(binomial(8 * g, k + 1));
      for (genvar x = 0; x < 8; x++) begin : g_offset
        assign fine_table[k][g][x] = 20'(binomial(8 * g + x, k + 1));
      end
    end
  end

  // range of a rank
  always_comb begin
    case (check_count)
      3'd1: check_ok = (check_rank < 20'd64);
      3'd2: check_ok = (check_rank < 20'd2016);
      3'd3: check_ok = (check_rank < 20'd41664);
      3'd4: check_ok = (check_rank < 20'd635376);
      default: check_ok = 1'b1;
    endcase
  end

  // The largest position p with C(p, k) <= rank is found in two steps,
  // its group of eight and then its offset in the group, both on one bank
  // of eight subtractors. The first group is found from the queue head in
  // the issue cycle, so a count of four is done one cycle before the
  // engine loads the mask.
  assign unranked = (start_mode == MODE_PREDICT) && (start_count != 3'd0) && (start_count <= 3'd4);
  assign start_order = start_count[1:0] - 2'd1;

  // group of the first position, the end of the run of groups reached
  always_comb begin
    for (int g = 1; g < 8; g++) begin
      start_reached[g] = (coarse_table[start_order][g] <= start_bits[19:0]);
    end
    start_group = '0;
    for (int g = 1; g < 7; g++) begin
      if (start_reached[g] && !start_reached[g + 1]) begin
        start_group = start_group | 3'(g);
      end
    end
    if (start_reached[7]) begin
      start_group = start_group | 3'd7;
    end
  end

  // group or offset of the next position
  always_comb begin
    for (int x = 0; x < 8; x++) begin
      if (coarse_done) begin
        bound[x] = fine_table[order][group][x];
      end else begin
        bound[x] = coarse_table[order][x];
      end
      difference[x] = {1'b0, remainder} - {1'b0, bound[x]};
      reached[x] = !difference[x][20];
    end
  end

  // Every table rises with x, so the bounds that the remainder reaches form
  // a run from x = 0, and the end of the run is found without a priority
  // chain. Position 0 stands when no other bound is reached.
  always_comb begin
    last[0] = !reached[1];
    for (int x = 1; x < 7; x++) begin
      last[x] = reached[x] && !reached[x + 1];
    end
    last[7] = reached[7];
  end

  // select the end of the run
  always_comb begin
    highest = '0;
    next_remainder = '0;
    for (int x = 0; x < 8; x++) begin
      if (last[x]) begin
        highest = highest | 3'(x);
        next_remainder = next_remainder | difference[x][19:0];
      end
    end
  end

  assign mask_word = mask;

  // unrank one position every two cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
      remaining <= '0;
      order <= '0;
      coarse_done <= 1'b0;
      group <= '0;
      mask <= '0;
    end else if (start) begin
      remainder <= start_bits[19:0];
      remaining <= unranked ? start_count : 3'd0;
      order <= start_count[1:0] - 2'd1;
      coarse_done <= 1'b1;
      group <= start_group;
      mask <= '0;
      if (start_mode == MODE_PREDICT && start_count == 3'd5) begin
        mask <= start_bits;
      end
    end else begin
      if (remaining != 3'd0) begin
        coarse_done <= !coarse_done;
        if (!coarse_done) begin
          group <= highest;
        end else begin
          remainder <= next_remainder;
          remaining <= remaining - 3'd1;
          order <= order - 2'd1;
          mask[{group, highest}] <= 1'b1;
        end
      end
      if (upper_load) begin
        mask <= upper_word;
      end
    end
  end

endmodule
