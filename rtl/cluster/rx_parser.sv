// Receive packet parser

module rx_parser (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            run,
  input  logic [31:0]     word_data,
  input  logic            word_valid,
  input  logic            word_frame,
  input  logic [3:0][8:0] queue_used,
  output logic            write_valid,
  output logic            write_first,
  output logic            write_last,
  output logic [1:0]      write_stripe,
  output logic [31:0]     write_data,
  output logic            config_request,
  output logic [3:0]      config_lanes,
  output logic [2:0]      config_clear,
  input  logic            config_ack,
  output logic [2:0]      error_toggle
);

  localparam logic [1:0] TypeRow = 2'd0;
  localparam logic [1:0] TypeStripe = 2'd1;
  localparam logic [1:0] TypeCluster = 2'd2;

  logic [1:0] header_type;
  logic [1:0] header_stripe;
  logic [6:0] header_length;
  logic       header_bad;
  logic [7:0] words_needed;
  logic [9:0] words_after;
  logic       fits;

  logic       header_word;
  logic       payload_word;
  logic       queued_header;
  logic       cluster_config;
  logic       header_error;
  logic       frame_error;
  logic       overflow;
  logic [2:0] errors;

  logic       packet_open;
  logic       packet_store;
  logic [1:0] packet_stripe;
  logic [6:0] words_left;
  logic       skip_words;

  logic       ack_sync;
  logic       busy;
  logic       launch;
  logic       config_pending;
  logic [3:0] pending_lanes;
  logic [2:0] pending_clear;

  // header fields
  assign header_type = word_data[31:30];
  assign header_stripe = word_data[29:28];
  assign header_length = word_data[27:21];

  // check the fields marked zero
  always_comb begin
    unique case (header_type)
      TypeRow:     header_bad = (header_length == 7'd0) || (word_data[13:12] != 2'd0);
      TypeStripe:  header_bad = (header_length != 7'd0) || (word_data[9:0] != 10'd0);
      TypeCluster: header_bad = (word_data[29:20] != 10'd0) || (word_data[15:0] != 16'd0);
      default:     header_bad = 1'b1;
    endcase
  end

  // check queue space for the whole packet
  assign words_needed = (header_type == TypeRow) ? {1'b0, header_length} + 8'd1 : 8'd1;
  assign words_after = {1'b0, queue_used[header_stripe]} + {2'd0, words_needed};
  assign fits = words_after <= 10'd256;

  // classify the word
  assign header_word = word_valid & word_frame;
  assign payload_word = word_valid & ~word_frame;
  assign queued_header = header_word & ~header_bad & (header_type != TypeCluster);
  assign cluster_config = header_word & ~header_bad & (header_type == TypeCluster);

  // error events
  assign header_error = header_word & header_bad;
  assign frame_error = (header_word & packet_open) | (payload_word & ~packet_open & ~skip_words);
  assign overflow = queued_header & ~fits;
  assign errors = {header_error, frame_error, overflow};

  // track the open packet
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
      packet_store <= 1'b0;
      packet_stripe <= 2'd0;
      words_left <= 7'd0;
      skip_words <= 1'b0;
    end else if (!run) begin
      packet_open <= 1'b0;
      packet_store <= 1'b0;
      packet_stripe <= 2'd0;
      words_left <= 7'd0;
      skip_words <= 1'b0;
    end else if (header_word) begin
      packet_open <= queued_header & (header_type == TypeRow);
      packet_store <= fits;
      packet_stripe <= header_stripe;
      words_left <= header_length;
      skip_words <= header_bad;
    end else if (payload_word) begin
      if (packet_open) begin
        words_left <= words_left - 7'd1;
        packet_open <= words_left != 7'd1;
      end else begin
        skip_words <= 1'b1;
      end
    end
  end

  // write accepted words to the queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_first <= 1'b0;
      write_last <= 1'b0;
      write_stripe <= 2'd0;
    end else if (!run) begin
      write_valid <= 1'b0;
      write_first <= 1'b0;
      write_last <= 1'b0;
      write_stripe <= 2'd0;
    end else begin
      write_valid <= (queued_header & fits) | (payload_word & packet_open & packet_store);
      write_first <= header_word;
      write_last <= header_word ? (header_type == TypeStripe) : (words_left == 7'd1);
      write_stripe <= header_word ? header_stripe : packet_stripe;
    end
  end

  always_ff @(posedge clk) begin
    write_data <= word_data;
  end

  // Error events cross as toggles. They survive rx_rst_n, as the status
  // flags do, because a reset of one side would show as an event.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_toggle <= 3'd0;
    end else begin
      error_toggle <= error_toggle ^ errors;
    end
  end

  // cluster configuration handshake
  lid_sync u_ack_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (config_ack),
    .q    (ack_sync)
  );

  assign busy = config_request != ack_sync;
  assign launch = config_pending & ~busy;

  // An error after a waiting packet keeps its flag out of that packet's
  // clear, because the error crosses first but happened later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_pending <= 1'b0;
      pending_lanes <= 4'hf;
      pending_clear <= 3'd0;
      config_request <= 1'b0;
      config_lanes <= 4'hf;
      config_clear <= 3'd0;
    end else if (!run) begin
      config_pending <= 1'b0;
      pending_lanes <= 4'hf;
      pending_clear <= 3'd0;
      config_request <= 1'b0;
      config_lanes <= 4'hf;
      config_clear <= 3'd0;
    end else begin
      if (launch) begin
        config_request <= ~config_request;
        config_lanes <= pending_lanes;
        config_clear <= pending_clear & ~errors;
      end
      if (cluster_config) begin
        config_pending <= 1'b1;
        pending_lanes <= word_data[19:16];
        pending_clear <= ~errors;
      end else begin
        if (launch) begin
          config_pending <= 1'b0;
        end
        pending_clear <= pending_clear & ~errors;
      end
    end
  end

endmodule
