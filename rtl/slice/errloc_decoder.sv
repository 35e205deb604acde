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
  logic [2:0]  highest;
  logic [19:0] bound [8];
  logic [20:0] difference [8];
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

  // group of the first position
  always_comb begin
    start_group = '0;
    for (int g = 1; g < 8; g++) begin
      if (coarse_table[start_order][g] <= start_bits[19:0]) begin
        start_group = 3'(g);
      end
    end
  end

  // group or offset of the next position
  always_comb begin
    highest = '0;
    for (int x = 0; x < 8; x++) begin
      if (coarse_done) begin
        bound[x] = fine_table[order][group][x];
      end else begin
        bound[x] = coarse_table[order][x];
      end
      difference[x] = {1'b0, remainder} - {1'b0, bound[x]};
      if (!difference[x][20]) begin
        highest = 3'(x);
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
          remainder <= difference[highest][19:0];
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
