// Row history control

module hist_ctrl
  import lid_slice_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        issue_valid,
  input  logic [2:0]  issue_phase,
  input  logic [1:0]  run_mode,
  input  logic [5:0]  run_distance,
  input  logic [3:0]  run_word,
  input  logic [5:0]  row_slot,
  input  logic        row_begin,
  input  logic        row_invalidate,
  input  logic [5:0]  begin_slot,
  input  logic [3:0]  begin_width,
  input  logic        engine_active,
  input  logic [5:0]  engine_slot,
  input  logic [3:0]  engine_word,
  input  logic        word_done,
  input  logic [63:0] done_word,
  output logic [63:0] buffer_data,
  output logic [63:0] context_word,
  output logic [1:0]  context_source,
  output logic [63:0] upper_word,
  output logic        upper_load,
  output logic [1:0]  upper_source
);

  // Access slots in the issue window of a run: context read request in
  // phase 0, copy-up read request in phase 2, and the results looked up
  // one cycle before the read data arrive. The write buffer uses any other
  // cycle.
  localparam logic [2:0] PHASE_CONTEXT_READ = 3'd0;
  localparam logic [2:0] PHASE_UPPER_READ = 3'd2;
  localparam logic [2:0] PHASE_CONTEXT_LOOK = 3'd2;
  localparam logic [2:0] PHASE_CONTEXT_TAKE = 3'd3;
  localparam logic [2:0] PHASE_UPPER_LOOK = 3'd4;
  localparam logic [2:0] PHASE_UPPER_TAKE = 3'd5;

  logic        slot_valid [64];
  logic [3:0]  slot_width [64];
  logic [5:0]  buffer_slot;
  logic [3:0]  buffer_word;
  logic        buffer_full;
  logic        buffer_pending;
  logic [8:0]  sram_address;
  logic [1:0]  sram_enable;
  logic        sram_write;
  logic [63:0] even_data;
  logic [63:0] odd_data;
  logic [63:0] even_q;
  logic [63:0] odd_q;
  logic [5:0]  context_slot;
  logic [5:0]  upper_slot;
  logic        copy_up;
  logic        read_context;
  logic        read_upper;
  logic        write_request;
  logic        take_context;
  logic        take_upper;
  logic        look_context;
  logic        look_upper;
  logic        context_from_sram;
  logic        upper_from_sram;
  logic [63:0] read_word;
  logic [5:0]  lookup_slot;
  logic        present;
  logic        buffer_hit;
  logic        engine_hit;

  assign context_slot = row_slot - 6'd1;
  assign upper_slot = row_slot - run_distance;
  assign copy_up = (run_mode == MODE_COPY_UP);

  // slot requests
  assign read_context = issue_valid && (issue_phase == PHASE_CONTEXT_READ);
  assign read_upper = issue_valid && (issue_phase == PHASE_UPPER_READ) && copy_up;
  assign write_request = buffer_pending && !word_done && !read_context && !read_upper;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_address <= '0;
      sram_enable <= '0;
      sram_write <= 1'b0;
    end else begin
      sram_enable <= '0;
      sram_write <= 1'b0;
      if (read_context) begin
        sram_address <= {context_slot, run_word[3:1]};
        sram_enable[run_word[0]] <= 1'b1;
      end else if (read_upper) begin
        sram_address <= {upper_slot, run_word[3:1]};
        sram_enable[run_word[0]] <= 1'b1;
      end else if (write_request) begin
        sram_address <= {buffer_slot, buffer_word[3:1]};
        sram_enable[buffer_word[0]] <= 1'b1;
        sram_write <= 1'b1;
      end
    end
  end

  // history memories, even and odd words
  lid_sram_1p_512x64 u_history_even (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (sram_enable[0]),
    .write     (sram_write),
    .address   (sram_address),
    .write_data(buffer_data),
    .read_data (even_data)
  );

  lid_sram_1p_512x64 u_history_odd (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (sram_enable[1]),
    .write     (sram_write),
    .address   (sram_address),
    .write_data(buffer_data),
    .read_data (odd_data)
  );

  // capture read data at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_q <= '0;
      odd_q <= '0;
    end else begin
      even_q <= even_data;
      odd_q <= odd_data;
    end
  end

  // write buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_data <= '0;
      buffer_slot <= '0;
      buffer_word <= '0;
      buffer_full <= 1'b0;
      buffer_pending <= 1'b0;
    end else if (word_done) begin
      buffer_data <= done_word;
      buffer_slot <= engine_slot;
      buffer_word <= engine_word;
      buffer_full <= 1'b1;
      buffer_pending <= 1'b1;
    end else if (write_request) begin
      buffer_pending <= 1'b0;
    end
  end

  // look up where each operand is
  assign look_context = issue_valid && (issue_phase == PHASE_CONTEXT_LOOK);
  assign look_upper = issue_valid && (issue_phase == PHASE_UPPER_LOOK) && copy_up;
  assign take_context = issue_valid && (issue_phase == PHASE_CONTEXT_TAKE) && context_from_sram;
  assign take_upper = issue_valid && (issue_phase == PHASE_UPPER_TAKE) && upper_from_sram;
  assign lookup_slot = look_context ? context_slot : upper_slot;
  assign present = slot_valid[lookup_slot] && (run_word <= slot_width[lookup_slot]);
  assign buffer_hit = buffer_full && (buffer_slot == lookup_slot) && (buffer_word == run_word);
  assign engine_hit = engine_active && (engine_slot == lookup_slot) && (engine_word == run_word);
  assign read_word = run_word[0] ? odd_q : even_q;

  // An operand that the engine is still rebuilding is taken when the
  // engine loads the next run, straight from the engine if it finishes in
  // that cycle, or else from the write buffer, which holds it from the
  // cycle after it finishes until the next run ends.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_word <= '0;
      context_source <= SOURCE_WORD;
      context_from_sram <= 1'b0;
    end else if (look_context) begin
      context_source <= SOURCE_WORD;
      context_from_sram <= 1'b0;
      if (!present) begin
        context_word <= '0;
      end else if (engine_hit) begin
        context_source <= word_done ? SOURCE_BUFFER : SOURCE_ENGINE;
      end else if (buffer_hit) begin
        context_word <= buffer_data;
      end else begin
        context_from_sram <= 1'b1;
      end
    end else begin
      if (take_context) begin
        context_word <= read_word;
        context_from_sram <= 1'b0;
      end
      if (word_done && context_source == SOURCE_ENGINE) begin
        context_source <= SOURCE_BUFFER;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_source <= SOURCE_WORD;
      upper_from_sram <= 1'b0;
    end else if (issue_valid && issue_phase == PHASE_UPPER_LOOK) begin
      upper_source <= SOURCE_WORD;
      upper_from_sram <= 1'b0;
      if (look_upper && present && engine_hit) begin
        upper_source <= word_done ? SOURCE_BUFFER : SOURCE_ENGINE;
      end else if (look_upper && present && !buffer_hit) begin
        upper_from_sram <= 1'b1;
      end
    end else begin
      if (take_upper) begin
        upper_from_sram <= 1'b0;
      end
      if (word_done && upper_source == SOURCE_ENGINE) begin
        upper_source <= SOURCE_BUFFER;
      end
    end
  end

  // copy-up words go to the mask register of the error location decoder
  assign upper_load = (look_upper && (!present || (!engine_hit && buffer_hit))) || take_upper;
  assign upper_word = take_upper ? read_word : (present ? buffer_data : 64'd0);

  // slot validity and width
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 64; i++) begin
        slot_valid[i] <= 1'b0;
        slot_width[i] <= '0;
      end
    end else if (row_begin) begin
      if (row_invalidate) begin
        for (int i = 0; i < 64; i++) begin
          slot_valid[i] <= 1'b0;
        end
      end
      slot_valid[begin_slot] <= 1'b1;
      slot_width[begin_slot] <= begin_width;
    end
  end

  // check the write buffer
  /* verilator lint_off SYNCASYNCNET */
  buffer_overrun : assert property (@(posedge clk) disable iff (!rst_n)
    !(word_done && buffer_pending));
  /* verilator lint_on SYNCASYNCNET */

endmodule
