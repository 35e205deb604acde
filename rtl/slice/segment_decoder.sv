// Segment decoder

module segment_decoder
  import lid_slice_pkg::*;
#(
  parameter int LEFT_REACH = 64
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  header_valid,
  input  logic [1:0]            header_action,
  input  logic [11:0]           header_row,
  input  logic [5:0]            header_rows,
  input  logic                  header_flag,
  input  logic [3:0]            header_width,
  output logic                  header_accept,
  input  logic [FIELD_BITS-1:0] field,
  input  logic [7:0]            bits_available,
  input  logic                  payload_loaded,
  output logic [6:0]            consume,
  output logic                  packet_done,
  output logic                  packet_error,
  input  logic [3:0]            config_width,
  input  logic [5:0]            config_depth,
  output logic [2:0]            check_count,
  output logic [19:0]           check_rank,
  input  logic                  check_ok,
  output logic                  head_valid,
  output logic [1:0]            head_kind,
  output logic                  head_row_start,
  output logic                  head_restart,
  output logic                  head_config,
  output logic [1:0]            head_tag,
  output logic [FIELD_BITS-1:0] head_field,
  input  logic                  head_pop,
  output logic [11:0]           restart_row,
  output logic                  config_pending,
  output logic                  config_pending_enable,
  output logic [3:0]            config_pending_width,
  output logic                  config_pending_stop,
  input  logic                  config_taken,
  input  logic                  flush,
  input  logic                  hold,
  input  logic                  cut,
  input  logic [1:0]            row_tag,
  input  logic                  failed_start,
  input  logic [11:0]           failed_row,
  input  logic                  reject,
  output logic                  stop
);

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_RUNS = 2'd1;
  localparam logic [1:0] STATE_END = 2'd2;
  localparam logic [7:0] REACH = 8'(LEFT_REACH);

  logic [1:0]  state;
  logic [5:0]  rows_left;
  logic [3:0]  runs_left;
  logic        row_first;
  logic [1:0]  mode;
  logic [2:0]  count;
  logic [6:0]  length;
  logic        enough;
  logic        window_full;
  logic        invalid;
  logic        head_free;
  logic        decide;
  logic        run_good;
  logic        advance;
  logic        run_error;
  logic        late;
  logic        end_step;
  logic        marker_needed;
  logic        header_ready;
  logic        restart_attach;
  logic [11:0] attach_row;
  logic        config_attach;
  logic        write_entry;
  logic [1:0]  entry_kind;
  logic [1:0]  entry_tag;
  logic [1:0]  packet_tag;
  logic        packet_restart;
  logic        packet_new;
  logic        cut_row;
  logic        row_open;
  logic        cut_here;
  logic        cut_later;
  logic        row_end;
  logic        drop;
  logic        holds_failed;
  logic        keep_packet;
  logic        flush_drop;
  logic        error_owed;
  logic        owed_sequence;
  logic [1:0]  owed_tag;
  logic        owe_error;
  logic        owe_marker;
  logic        owed_drop;
  logic        owed_write;
  logic        config_waiting;
  logic        config_merge;
  logic [FIELD_BITS-1:0] entry_field;

  assign mode = field[1:0];
  assign count = field[4:2];
  assign check_count = count;
  assign check_rank = field[24:5];
  assign head_free = !head_valid;

  // run length in bits
  always_comb begin
    case (mode)
      MODE_COPY_LEFT: length = 7'd9;
      MODE_COPY_UP: length = 7'd8;
      MODE_PREDICT: begin
        if (count == 3'd5) begin
          length = 7'd69;
        end else if (count != 3'd0 && count <= 3'd4) begin
          length = 7'd25;
        end else begin
          length = 7'd5;
        end
      end
      default: length = 7'd2;
    endcase
  end

  // check the run
  always_comb begin
    case (mode)
      MODE_COPY_LEFT: invalid = ({1'b0, field[8:2]} >= REACH);
      MODE_COPY_UP: invalid = (field[7:2] == 6'd0) || (field[7:2] > config_depth);
      MODE_PREDICT: invalid = (count >= 3'd6) || !check_ok;
      default: invalid = 1'b1;
    endcase
  end

  // A run is decoded once the window holds the longest run or the whole
  // rest of the payload, so the bits consumed never wait for the length
  // check. A run cut short by the payload end is an error, which ends the
  // packet and drops the window anyway.
  assign window_full = (bits_available >= 8'd69);
  assign enough = window_full || (bits_available >= {1'b0, length});
  assign decide = (state == STATE_RUNS) && head_free && !error_owed && !flush && (window_full || payload_loaded);
  assign advance = decide && enough;
  assign run_good = advance && !invalid;
  assign run_error = decide && !(enough && !invalid);

  // padding after the last row must be shorter than a word
  // A payload that ends late leaves its packet at once, and its error entry
  // is owed until the head is free. The next packets are then read while
  // the last row is still being issued.
  assign late = (bits_available >= 8'd32) || !payload_loaded;
  assign end_step = (state == STATE_END) && !flush;
  assign owe_error = end_step && late && !head_free && !drop;
  assign owed_write = error_owed && head_free && !flush;

  // headers
  // Only a sequence error takes a queue entry of its own. A restart and a
  // configuration are flagged on the next entry, so they never hold up the
  // first run of the next row. A sequence error whose entry finds the head
  // taken is owed like a late payload's error, so the packets behind it are
  // read while the last row is still being issued.
  assign marker_needed = (header_action == ACTION_SEQUENCE_ERROR);
  assign owe_marker = header_accept && marker_needed && !head_free;
  // A configuration that has no entry after it yet is replaced by the next
  // one, so configurations between two packets never wait for a row.
  // An owed error entry comes before any configuration read after it.
  assign config_pending = config_waiting && !error_owed;
  assign config_merge = config_waiting && config_attach && !config_taken;
  assign header_ready = (header_action == ACTION_CONFIG) ? (!config_waiting || config_attach || config_taken) :
                        (!error_owed || !marker_needed);
  assign header_accept = (state == STATE_IDLE) && header_valid && !flush && !hold && header_ready;
  assign packet_new = header_accept && (header_action != ACTION_CONFIG);

  // leaving the stream
  // An early line cuts the row in progress. The rest of that row's packet
  // is dropped once the row has been read, and so is a later packet read
  // ahead, unless a restart packet was read after the cut one. A rejected
  // restart drops its own packet, or a later one that is not a restart.
  assign row_open = (state == STATE_RUNS) && !row_first && !(head_valid && head_row_start);
  assign cut_here = cut && (packet_tag == row_tag);
  assign cut_later = cut && (packet_tag != row_tag) && !packet_restart &&
                     !(head_valid && head_restart && head_tag != row_tag);
  assign row_end = advance && (runs_left == 4'd0) && (cut_row || (cut_here && row_open));

  // An underrun drops the packet being read unless it is a restart read
  // after the packet of the failed row, which is judged out of step. A
  // restart whose first entry is not yet written holds the failed row when
  // the line that underran lies within its rows.
  assign holds_failed = failed_start && restart_attach && (12'(failed_row - attach_row) <= {6'd0, rows_left});
  assign keep_packet = (state == STATE_RUNS) && packet_restart && (packet_tag != row_tag) && !holds_failed;
  assign flush_drop = flush && !keep_packet;
  assign drop = (cut_here && !row_open) || cut_later || row_end || flush_drop ||
                (reject && !(packet_restart && packet_tag != head_tag));
  assign stop = cut_here || cut_later || flush_drop || (reject && !(packet_restart && packet_tag != head_tag));

  assign consume = decide ? length : 7'd0;
  assign packet_done = run_error || end_step || (drop && (state != STATE_IDLE));
  assign packet_error = run_error || (end_step && late);

  // entry to write
  always_comb begin
    write_entry = 1'b0;
    entry_kind = ENTRY_RUN;
    entry_field = field;
    entry_tag = packet_tag;
    if (owed_write) begin
      write_entry = 1'b1;
      entry_kind = owed_sequence ? ENTRY_SEQUENCE_ERROR : ENTRY_DECODE_ERROR;
      entry_tag = owed_tag;
    end else if (header_accept && marker_needed && head_free) begin
      entry_tag = packet_tag + 2'd1;
      write_entry = 1'b1;
      entry_kind = ENTRY_SEQUENCE_ERROR;
    end else if (run_good) begin
      write_entry = 1'b1;
    end else if (run_error || (end_step && late && head_free)) begin
      write_entry = 1'b1;
      entry_kind = ENTRY_DECODE_ERROR;
    end
  end

  // queue head
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_kind <= ENTRY_RUN;
      head_row_start <= 1'b0;
      head_restart <= 1'b0;
      head_config <= 1'b0;
      head_tag <= '0;
      head_field <= '0;
      restart_row <= '0;
    end else if (flush) begin
      head_valid <= 1'b0;
    end else if (write_entry) begin
      head_valid <= 1'b1;
      head_kind <= entry_kind;
      head_row_start <= row_first && !owed_write;
      head_restart <= restart_attach && !owed_write;
      head_config <= config_attach && !config_taken && !owed_write;
      head_tag <= entry_tag;
      head_field <= entry_field;
      restart_row <= attach_row;
    end else begin
      if (head_pop) begin
        head_valid <= 1'b0;
      end
      if (config_taken) begin
        head_config <= 1'b0;
      end
    end
  end

  // restart and configuration waiting for the next entry
  // A restart's first row travels with its entry, since the header of the
  // next restart may be read while that entry still waits at the head.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      attach_row <= '0;
      restart_attach <= 1'b0;
      config_attach <= 1'b0;
      config_waiting <= 1'b0;
      config_pending_enable <= 1'b1;
      config_pending_width <= 4'd15;
      config_pending_stop <= 1'b0;
    end else begin
      if ((write_entry && !owed_write) || drop) begin
        restart_attach <= 1'b0;
      end
      if ((write_entry && !owed_write) || config_taken || flush) begin
        config_attach <= 1'b0;
      end
      if (header_accept && header_action == ACTION_ROWS && header_flag) begin
        attach_row <= header_row;
        restart_attach <= 1'b1;
      end
      if (config_taken || flush) begin
        config_waiting <= 1'b0;
      end

      // a disable among merged configurations still leaves the step
      if (header_accept && header_action == ACTION_CONFIG) begin
        config_waiting <= 1'b1;
        config_pending_enable <= header_flag;
        config_pending_width <= header_width;
        config_pending_stop <= !header_flag || (config_merge && config_pending_stop);
        config_attach <= 1'b1;
      end
    end
  end

  // error entry owed by a late payload or a wrong first row
  // An underrun or an early line that cuts the late packet's last row drops
  // its error. An underrun, an early line or a rejected restart drops an
  // owed sequence error, since the slice is then out of step and discards
  // the wrong packet without an event.
  assign owed_drop = flush || (cut && (owed_sequence || owed_tag == row_tag)) || (reject && owed_sequence);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_owed <= 1'b0;
      owed_sequence <= 1'b0;
      owed_tag <= '0;
    end else if (owe_error) begin
      error_owed <= 1'b1;
      owed_sequence <= 1'b0;
      owed_tag <= packet_tag;
    end else if (owe_marker) begin
      error_owed <= 1'b1;
      owed_sequence <= 1'b1;
      owed_tag <= packet_tag + 2'd1;
    end else if (owed_write || owed_drop) begin
      error_owed <= 1'b0;
    end
  end

  // packet order, and the end of a cut row
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_tag <= '0;
      packet_restart <= 1'b0;
      cut_row <= 1'b0;
    end else begin
      if (packet_new) begin
        packet_tag <= packet_tag + 2'd1;
        packet_restart <= (header_action == ACTION_ROWS) && header_flag;
      end
      if (cut_here && row_open && !row_end) begin
        cut_row <= 1'b1;
      end else if (flush || drop || run_error || state != STATE_RUNS) begin
        cut_row <= 1'b0;
      end
    end
  end

  // row and run counting
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      rows_left <= '0;
      runs_left <= '0;
      row_first <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (header_accept && header_action == ACTION_ROWS) begin
            state <= STATE_RUNS;
            rows_left <= header_rows;
            runs_left <= config_width;
            row_first <= 1'b1;
          end
        end
        STATE_RUNS: begin
          // counts are don't care after an error, which ends the packet
          if (advance) begin
            row_first <= 1'b0;
            runs_left <= runs_left - 4'd1;
            if (runs_left == 4'd0) begin
              runs_left <= config_width;
              row_first <= 1'b1;
              rows_left <= rows_left - 6'd1;
              if (rows_left == 6'd0) begin
                state <= STATE_END;
              end
            end
          end
          if (run_error) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          if (end_step) begin
            state <= STATE_IDLE;
          end
        end
      endcase
      if (drop) begin
        state <= STATE_IDLE;
      end
    end
  end

endmodule
