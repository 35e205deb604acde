// Bit unpacker

module bit_unpacker
  import lid_slice_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  word_valid,
  input  logic [31:0]           word,
  output logic                  word_pop,
  output logic                  header_valid,
  output logic [1:0]            header_action,
  output logic [11:0]           header_row,
  output logic [5:0]            header_rows,
  output logic                  header_flag,
  output logic [3:0]            header_width,
  input  logic                  header_accept,
  output logic [FIELD_BITS-1:0] field,
  output logic [7:0]            bits_available,
  output logic                  payload_loaded,
  input  logic [6:0]            consume,
  input  logic                  packet_done,
  input  logic                  packet_error,
  input  logic                  stop,
  output logic                  config_enable,
  output logic [3:0]            config_width,
  output logic [5:0]            config_depth
);

  localparam logic [1:0] STATE_HEADER = 2'd0;
  localparam logic [1:0] STATE_PAYLOAD = 2'd1;
  localparam logic [1:0] STATE_SKIP = 2'd2;

  logic [1:0]   state;
  logic [6:0]   words_left;
  logic         in_step;
  logic [11:0]  expected_row;
  logic [31:0]  window [4];
  logic [6:0]   read_position;
  logic [1:0]   write_slot;
  logic [255:0] window_twice;
  logic [1:0]   header_type;
  logic [6:0]   header_length;
  logic         header_pop;
  logic         load;
  logic         skip_pop;
  logic         leave_payload;

  // header fields
  assign header_type = word[31:30];
  assign header_length = word[27:21];
  assign header_flag = word[20];
  assign header_rows = word[19:14];
  assign header_width = word[19:16];
  assign header_row = word[11:0];
  assign header_valid = (state == STATE_HEADER) && word_valid;

  // classify the header
  always_comb begin
    header_action = ACTION_SKIP;
    if (header_type == 2'd0) begin
      if (!config_enable) begin
        header_action = ACTION_SKIP;
      end else if (header_flag) begin
        header_action = ACTION_ROWS;
      end else if (!in_step) begin
        header_action = ACTION_SKIP;
      end else if (header_row != expected_row) begin
        header_action = ACTION_SEQUENCE_ERROR;
      end else begin
        header_action = ACTION_ROWS;
      end
    end else if (header_type == 2'd1) begin
      header_action = ACTION_CONFIG;
    end
  end

  // bit window
  assign window_twice = {window[3], window[2], window[1], window[0], window[3], window[2], window[1], window[0]};
  assign field = window_twice[{1'b0, read_position} +: FIELD_BITS];
  assign payload_loaded = (words_left == 7'd0);

  // word transfers
  assign header_pop = header_valid && header_accept;
  assign leave_payload = (state == STATE_PAYLOAD) && packet_done;
  assign load = (state == STATE_PAYLOAD) && word_valid && !payload_loaded && (bits_available <= 8'd96);
  assign skip_pop = (state == STATE_SKIP) && word_valid && !payload_loaded;
  assign word_pop = header_pop || load || skip_pop;

  // packet state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_HEADER;
      words_left <= '0;
      in_step <= 1'b0;
      expected_row <= '0;
      config_enable <= 1'b1;
      config_width <= 4'd15;
      config_depth <= 6'd63;
    end else begin
      case (state)
        STATE_HEADER: begin
          if (header_pop) begin
            words_left <= header_length;
            state <= (header_length != 7'd0) ? STATE_SKIP : STATE_HEADER;
            case (header_action)
              ACTION_ROWS: begin
                state <= STATE_PAYLOAD;
                in_step <= 1'b1;
                expected_row <= header_row + {6'd0, header_rows} + 12'd1;
              end
              ACTION_SEQUENCE_ERROR: begin
                in_step <= 1'b0;
              end
              ACTION_CONFIG: begin
                config_enable <= header_flag;
                config_width <= header_width;
                config_depth <= word[15:10];
                if (!header_flag) begin
                  in_step <= 1'b0;
                end
              end
              default: begin
              end
            endcase
          end
        end
        STATE_PAYLOAD: begin
          if (load) begin
            words_left <= words_left - 7'd1;
          end
          if (leave_payload) begin
            state <= (payload_loaded || (load && words_left == 7'd1)) ? STATE_HEADER : STATE_SKIP;
            if (packet_error) begin
              in_step <= 1'b0;
            end
          end
        end
        default: begin
          if (skip_pop) begin
            words_left <= words_left - 7'd1;
          end
          if (payload_loaded || (skip_pop && words_left == 7'd1)) begin
            state <= STATE_HEADER;
          end
        end
      endcase
      if (stop) begin
        in_step <= 1'b0;
      end
    end
  end

  // window contents
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        window[i] <= '0;
      end
      read_position <= '0;
      write_slot <= '0;
      bits_available <= '0;
    end else if (header_pop) begin
      read_position <= '0;
      write_slot <= '0;
      bits_available <= '0;
    end else begin
      if (load) begin
        window[write_slot] <= word;
        write_slot <= write_slot + 2'd1;
      end
      read_position <= read_position + consume;
      bits_available <= bits_available + (load ? 8'd32 : 8'd0) - {1'b0, consume};
    end
  end

endmodule
