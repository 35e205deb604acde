// Link input queue

module link_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_valid,
  input  logic [31:0] link_data,
  output logic        link_ready,
  output logic        word_valid,
  output logic [31:0] word,
  input  logic        word_pop
);

  localparam int DEPTH = 8;

  logic        capture_valid;
  logic        capture_ready;
  logic [31:0] capture_data;
  logic        push;
  logic [31:0] entries [DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  count;
  logic [3:0]  count_next;
  logic        pop;

  // capture the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_ready <= 1'b0;
      capture_data <= '0;
    end else begin
      capture_valid <= link_valid;
      capture_ready <= link_ready;
      capture_data <= link_data;
    end
  end

  // a word transfers in a cycle with link_valid and link_ready both high
  assign push = capture_valid && capture_ready;

  assign word_valid = (count != 4'd0);
  assign word = entries[read_pointer];
  assign pop = word_pop & word_valid;

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 4'd1;
    end
    if (pop && !push) begin
      count_next = count - 4'd1;
    end
  end

  // store words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        entries[i] <= '0;
      end
    end else if (push) begin
      entries[write_pointer] <= capture_data;
    end
  end

  // pointers and ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      link_ready <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count_next;
      // Ready stays high only if the queue has room for the word that may
      // be in the capture register, whose valid is not known here, and for
      // one more word in the next cycle.
      link_ready <= (count_next + {3'd0, link_ready} <= 4'(DEPTH - 1));
    end
  end

  // check flow control
  /* verilator lint_off SYNCASYNCNET */
  overflow : assert property (@(posedge clk) disable iff (!rst_n)
    !(push && !pop && count == 4'(DEPTH)));
  /* verilator lint_on SYNCASYNCNET */

endmodule
