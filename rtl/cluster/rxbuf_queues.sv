// Receive queue pointers

module rxbuf_queues (
  input  logic            rx_clk,
  input  logic            rx_rst_n,
  input  logic            write_valid,
  input  logic            write_first,
  input  logic            write_last,
  input  logic [1:0]      write_stripe,
  input  logic [31:0]     write_data,
  output logic [3:0][8:0] queue_used,
  output logic [1:0]      sram_write_enable,
  output logic [8:0]      sram_write_address,
  output logic [31:0]     sram_write_data,
  input  logic            clk_core,
  input  logic            core_rst_n,
  input  logic [3:0]      read_issue,
  output logic [3:0]      queue_nonempty,
  output logic [3:0][7:0] read_index
);

  function automatic logic [8:0] to_gray(input logic [8:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [8:0] from_gray(input logic [8:0] value);
    logic [8:0] result;
    result[8] = value[8];
    for (int i = 7; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  logic [8:0]      fill_pointer;
  logic [8:0]      write_pointer;
  logic [3:0][8:0] commit_pointers;

  // address of the word being written
  assign write_pointer = write_first ? commit_pointers[write_stripe] : fill_pointer + 9'd1;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      fill_pointer <= 9'd0;
    end else if (write_valid) begin
      fill_pointer <= write_pointer;
    end
  end

  // write port registers
  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      sram_write_enable <= 2'd0;
    end else begin
      sram_write_enable[0] <= write_valid & ~write_stripe[1];
      sram_write_enable[1] <= write_valid & write_stripe[1];
    end
  end

  always_ff @(posedge rx_clk) begin
    sram_write_address <= {write_stripe[0], write_pointer[7:0]};
    sram_write_data <= write_data;
  end

  for (genvar s = 0; s < 4; s++) begin : g_queue

    logic [8:0] commit_pointer;
    logic [8:0] commit_next;
    logic [8:0] cross_pointer;
    logic [8:0] cross_gray;
    logic [8:0] read_gray_sync;
    logic [8:0] read_seen;
    logic [8:0] commit_gray_sync;
    logic [8:0] commit_seen;
    logic [8:0] read_pointer;
    logic [8:0] read_gray;

    // commit a packet with its last word
    always_comb begin
      if (write_valid && write_last && write_stripe == 2'(s)) begin
        commit_next = write_pointer + 9'd1;
      end else begin
        commit_next = commit_pointer;
      end
    end

    always_ff @(posedge rx_clk or negedge rx_rst_n) begin
      if (!rx_rst_n) begin
        commit_pointer <= 9'd0;
      end else begin
        commit_pointer <= commit_next;
      end
    end

    assign commit_pointers[s] = commit_pointer;

    // A commit moves its pointer by a whole packet. The copy that crosses
    // follows one word a cycle, so its Gray code changes one bit at a time.
    always_ff @(posedge rx_clk or negedge rx_rst_n) begin
      if (!rx_rst_n) begin
        cross_pointer <= 9'd0;
        cross_gray <= 9'd0;
      end else if (cross_pointer != commit_pointer) begin
        cross_pointer <= cross_pointer + 9'd1;
        cross_gray <= to_gray(cross_pointer + 9'd1);
      end
    end

    // read pointer into the receive domain
    lid_sync #(
      .WIDTH(9)
    ) u_read_sync (
      .clk  (rx_clk),
      .rst_n(rx_rst_n),
      .d    (read_gray),
      .q    (read_gray_sync)
    );

    always_ff @(posedge rx_clk or negedge rx_rst_n) begin
      if (!rx_rst_n) begin
        read_seen <= 9'd0;
      end else begin
        read_seen <= from_gray(read_gray_sync);
      end
    end

    assign queue_used[s] = commit_next - read_seen;

    // committed pointer into the core domain
    lid_sync #(
      .WIDTH(9)
    ) u_commit_sync (
      .clk  (clk_core),
      .rst_n(core_rst_n),
      .d    (cross_gray),
      .q    (commit_gray_sync)
    );

    always_ff @(posedge clk_core or negedge core_rst_n) begin
      if (!core_rst_n) begin
        commit_seen <= 9'd0;
      end else begin
        commit_seen <= from_gray(commit_gray_sync);
      end
    end

    // read side
    always_ff @(posedge clk_core or negedge core_rst_n) begin
      if (!core_rst_n) begin
        read_pointer <= 9'd0;
        read_gray <= 9'd0;
      end else if (read_issue[s]) begin
        read_pointer <= read_pointer + 9'd1;
        read_gray <= to_gray(read_pointer + 9'd1);
      end
    end

    // check the crossing pointer
    /* verilator lint_off SYNCASYNCNET */
    cross_step : assert property (@(posedge clk_core) disable iff (!core_rst_n)
      9'(from_gray(commit_gray_sync) - commit_seen) <= 9'd1);
    cross_behind : assert property (@(posedge clk_core) disable iff (!core_rst_n)
      9'(commit_pointer - commit_seen) <= 9'd256);
    /* verilator lint_on SYNCASYNCNET */

    assign queue_nonempty[s] = commit_seen != read_pointer;
    assign read_index[s] = read_pointer[7:0];

  end

endmodule
