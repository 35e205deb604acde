// Slice link transmitters

module link_tx (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       queue_nonempty,
  input  logic [3:0][7:0]  read_index,
  output logic [3:0]       read_issue,
  output logic [1:0]       sram_read_enable,
  output logic [1:0][8:0]  sram_read_address,
  input  logic [1:0][31:0] sram_read_data,
  output logic [3:0][31:0] link_data,
  output logic [3:0]       link_valid,
  input  logic [3:0]       link_ready
);

  logic [3:0] has_credit;

  for (genvar g = 0; g < 2; g++) begin : g_port

    logic        eligible_even;
    logic        eligible_odd;
    logic        grant_even;
    logic        grant_odd;
    logic        prefer_odd;
    logic        request_valid;
    logic        request_odd;
    logic [8:0]  request_address;
    logic        memory_valid;
    logic        memory_odd;
    logic        data_valid;
    logic        data_odd;
    logic [31:0] data_word;

    // share port B between the two queues
    assign eligible_even = queue_nonempty[2 * g] & has_credit[2 * g];
    assign eligible_odd = queue_nonempty[2 * g + 1] & has_credit[2 * g + 1];
    assign grant_even = eligible_even & (~prefer_odd | ~eligible_odd);
    assign grant_odd = eligible_odd & (prefer_odd | ~eligible_even);
    assign read_issue[2 * g] = grant_even;
    assign read_issue[2 * g + 1] = grant_odd;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        prefer_odd <= 1'b0;
      end else if (grant_even || grant_odd) begin
        prefer_odd <= grant_even;
      end
    end

    // read request stage
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        request_valid <= 1'b0;
        request_odd <= 1'b0;
        request_address <= 9'd0;
      end else begin
        request_valid <= grant_even | grant_odd;
        request_odd <= grant_odd;
        request_address <= grant_odd ? {1'b1, read_index[2 * g + 1]} : {1'b0, read_index[2 * g]};
      end
    end

    assign sram_read_enable[g] = request_valid;
    assign sram_read_address[g] = request_address;

    // track the access and take the output straight into a flop
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        memory_valid <= 1'b0;
        memory_odd <= 1'b0;
        data_valid <= 1'b0;
        data_odd <= 1'b0;
      end else begin
        memory_valid <= request_valid;
        memory_odd <= request_odd;
        data_valid <= memory_valid;
        data_odd <= memory_odd;
      end
    end

    always_ff @(posedge clk) begin
      data_word <= sram_read_data[g];
    end

    // prefetch buffer and output register per link
    for (genvar j = 0; j < 2; j++) begin : g_link
      link_buffer u_buffer (
        .clk       (clk),
        .rst_n     (rst_n),
        .issue     (read_issue[2 * g + j]),
        .has_credit(has_credit[2 * g + j]),
        .push      (data_valid && data_odd == 1'(j)),
        .push_data (data_word),
        .link_data (link_data[2 * g + j]),
        .link_valid(link_valid[2 * g + j]),
        .link_ready(link_ready[2 * g + j])
      );
    end

  end

endmodule
