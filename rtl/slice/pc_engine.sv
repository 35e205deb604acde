// Predict and correct engine

module pc_engine
  import lid_slice_pkg::*;
#(
  parameter int LEFT_REACH = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [1:0]  run_mode,
  input  logic [6:0]  run_distance,
  input  logic        run_first,
  input  logic [5:0]  run_slot,
  input  logic [3:0]  run_word,
  input  logic [63:0] buffer_data,
  input  logic [63:0] context_word,
  input  logic [1:0]  context_source,
  input  logic [63:0] mask_word,
  input  logic [1:0]  upper_source,
  output logic        active,
  output logic [5:0]  slot,
  output logic [3:0]  word_index,
  output logic        word_done,
  output logic [63:0] done_word,
  output logic [7:0]  pixel_byte,
  output logic        pixel_valid
);

  // recent pixels of the row, newest at the top
  localparam int HISTORY_BITS = (LEFT_REACH > 64) ? LEFT_REACH : 64;

  logic [2:0]              step;
  logic                    mode_left;
  logic                    mode_up;
  logic [6:0]              offset;
  logic [7:1]              near;
  logic [63:0]             context_bits;
  logic [63:0]             mask_bits;
  logic                    upper_left;
  logic [HISTORY_BITS-1:0] history;
  logic [135:0]            history_wide;
  logic [7:0]              window;
  logic [7:0]              pixel;
  logic [7:0]              distance;

  // source pixels for copy left
  assign history_wide = 136'(history);
  assign window = history_wide[{1'b0, offset} +: 8];

  // Eight pixels are rebuilt in order. Pixel j takes its left neighbour
  // from pixel j - 1 after correction, and copy left below eight pixels
  // takes pixel j - d of the same cycle.
  always_comb begin
    logic [7:0] result;
    logic       up;
    logic       up_left;
    logic       left;
    logic       copied;
    result = '0;
    for (int j = 0; j < 8; j++) begin
      up = context_bits[j];
      up_left = (j == 0) ? upper_left : context_bits[(j + 7) % 8];
      left = (j == 0) ? history[HISTORY_BITS-1] : result[(j + 7) % 8];
      copied = window[j];
      for (int k = 1; k <= j; k++) begin
        if (near[k]) begin
          copied = result[j - k];
        end
      end
      if (mode_left) begin
        result[j] = copied;
      end else if (mode_up) begin
        result[j] = mask_bits[j];
      end else if (up != up_left) begin
        result[j] = up ^ mask_bits[j];
      end else begin
        result[j] = left ^ mask_bits[j];
      end
    end
    pixel = result;
  end

  assign word_done = active && (step == 3'd7);
  assign done_word = {pixel, history[HISTORY_BITS-1 -: 56]};
  assign distance = {1'b0, run_distance} + 8'd1;

  // run registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      step <= '0;
      mode_left <= 1'b0;
      mode_up <= 1'b0;
      offset <= '0;
      near <= '0;
      slot <= '0;
      word_index <= '0;
      pixel_valid <= 1'b0;
      pixel_byte <= '0;
    end else begin
      pixel_valid <= active;
      pixel_byte <= pixel;
      if (load) begin
        active <= 1'b1;
        step <= '0;
        mode_left <= (run_mode == MODE_COPY_LEFT);
        mode_up <= (run_mode == MODE_COPY_UP);
        offset <= 7'(HISTORY_BITS - {24'd0, distance});
        for (int k = 1; k < 8; k++) begin
          near[k] <= (distance == 8'(k));
        end
        slot <= run_slot;
        word_index <= run_word;
      end else if (active) begin
        step <= step + 3'd1;
        if (step == 3'd7) begin
          active <= 1'b0;
        end
      end
    end
  end

  // pixel and operand shift registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_bits <= '0;
      mask_bits <= '0;
      upper_left <= 1'b0;
      history <= '0;
    end else begin
      if (active) begin
        context_bits <= context_bits >> 8;
        mask_bits <= mask_bits >> 8;
        upper_left <= context_bits[7];
        history <= {pixel, history[HISTORY_BITS-1:8]};
      end
      if (load) begin
        case (context_source)
          SOURCE_ENGINE: context_bits <= done_word;
          SOURCE_BUFFER: context_bits <= buffer_data;
          default: context_bits <= context_word;
        endcase
        case (upper_source)
          SOURCE_ENGINE: mask_bits <= done_word;
          SOURCE_BUFFER: mask_bits <= buffer_data;
          default: mask_bits <= mask_word;
        endcase
        if (run_first) begin
          upper_left <= 1'b0;
          history <= '0;
        end
      end
    end
  end

endmodule
