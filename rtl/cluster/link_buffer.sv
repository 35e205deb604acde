// Link prefetch buffer

module link_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        issue,
  output logic        has_credit,
  input  logic        push,
  input  logic [31:0] push_data,
  output logic [31:0] link_data,
  output logic        link_valid,
  input  logic        link_ready
);

  localparam int Depth = 4;

  logic [Depth-1:0][31:0] entry;
  logic [2:0]             write_position;
  logic [2:0]             read_position;
  logic [2:0]             credit;
  logic                   popped;
  logic                   filled;
  logic                   refill;
  logic [31:0]            head;
  logic [31:0]            data_held;
  logic                   valid_held;
  logic [2:0]             read_taken;
  logic [2:0]             read_held;

  // A credit stands for a buffer entry. Reads are issued only against
  // credits, so words in flight from the SRAM always find room. A credit
  // comes back a cycle after its word leaves, to keep link_ready out of
  // the count.
  assign has_credit = credit != 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= 3'(Depth);
    end else begin
      credit <= credit - 3'(issue) + 3'(popped);
    end
  end

  // buffer entries, positions with a wrap bit
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_position[1:0]] <= push_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_position <= 3'd0;
    end else if (push) begin
      write_position <= write_position + 3'd1;
    end
  end

  // next state for a taken and for a held output word
  assign filled = write_position != read_position;
  assign refill = filled & ~link_valid;
  assign head = entry[read_position[1:0]];
  assign data_held = link_valid ? link_data : head;
  assign valid_held = link_valid | filled;
  assign read_taken = read_position + 3'(filled);
  assign read_held = read_position + 3'(refill);

  // link_ready comes straight from the slice and only selects at the
  // registers. Its registered copy would be a cycle late for the transfer
  // rule, and logic behind it would eat the route between the levels.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
      read_position <= 3'd0;
      popped <= 1'b0;
    end else begin
      link_valid <= link_ready ? filled : valid_held;
      read_position <= link_ready ? read_taken : read_held;
      popped <= link_ready ? filled : refill;
    end
  end

  always_ff @(posedge clk) begin
    link_data <= link_ready ? head : data_held;
  end

endmodule
