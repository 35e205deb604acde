// Slice row sequencer

module slice_ctrl
  import lid_slice_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        line_sync,
  input  logic        head_valid,
  input  logic [1:0]  head_kind,
  input  logic        head_row_start,
  input  logic        head_restart,
  input  logic        head_config,
  input  logic [1:0]  head_tag,
  input  logic [8:0]  head_field,
  output logic        head_pop,
  input  logic [11:0] restart_row,
  input  logic        config_pending,
  input  logic        config_pending_enable,
  input  logic [3:0]  config_pending_width,
  input  logic        config_pending_stop,
  output logic        config_taken,
  output logic        flush,
  output logic        hold,
  output logic        cut,
  output logic [1:0]  row_tag,
  output logic        failed_start,
  output logic [11:0] failed_row,
  output logic        reject,
  input  logic        config_enable,
  input  logic [3:0]  config_width,
  output logic        issue,
  output logic        issue_valid,
  output logic [2:0]  issue_phase,
  output logic [1:0]  run_mode,
  output logic [6:0]  run_distance,
  output logic [3:0]  run_word,
  output logic        run_first,
  output logic [5:0]  row_slot,
  output logic        engine_load,
  output logic        row_begin,
  output logic        row_invalidate,
  output logic [5:0]  begin_slot,
  output logic [3:0]  begin_width,
  output logic        line_start,
  output logic [3:0]  status
);

  // A line is handled 20 cycles after its line_sync reaches the slice,
  // in the issue cycle of its first run. This keeps the output latency
  // fixed and lets lines that come every 8 cycles overlap in the pipeline.
  localparam int LINE_DELAY = 20;

  logic [LINE_DELAY-1:0] line_pipe;
  logic        line_event;
  logic        enabled;
  logic [3:0]  width;
  logic        enabled_now;
  logic [3:0]  width_now;
  logic        in_step;
  logic        pending;
  logic [11:0] pending_row;
  logic [11:0] line_next;
  logic [7:0]  since_line;
  logic [3:0]  previous_width;
  logic [3:0]  runs_left;
  logic [1:0]  issue_tag;
  logic        idle;
  logic        head_run;
  logic        head_error;
  logic        head_sequence;
  logic        restart_new;
  logic        restart_ahead;
  logic        restart_taken;
  logic        restart_dropped;
  logic        pending_now;
  logic [11:0] pending_row_now;
  logic        early;
  logic        restart_line;
  logic        line_accept;
  logic        row_attempt;
  logic        early_stop;
  logic        run_due;
  logic        start_issue;
  logic        next_issue;
  logic        run_error;
  logic        run_sequence;
  logic        underrun;
  logic        entry_sequence;
  logic        entry_error;
  logic        entry_drop;
  logic        entry_discard;
  logic        disable_now;
  logic        leave_step;
  logic        event_underrun;
  logic        event_decode;
  logic        event_sequence;
  logic        event_restart;

  // delay line_sync to the issue cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_pipe <= '0;
    end else begin
      line_pipe <= {line_pipe[LINE_DELAY-2:0], line_sync};
    end
  end

  assign line_event = line_pipe[LINE_DELAY-1];
  assign idle = (runs_left == 4'd0);

  // classify the head
  assign head_run = head_valid && (head_kind == ENTRY_RUN);
  assign head_error = head_valid && (head_kind == ENTRY_DECODE_ERROR);
  assign head_sequence = head_valid && (head_kind == ENTRY_SEQUENCE_ERROR);

  // take a configuration once every earlier entry is used
  assign config_taken = config_pending && (!head_valid || head_config);
  assign enabled_now = config_taken ? config_pending_enable : enabled;
  assign width_now = config_taken ? config_pending_width : width;
  assign disable_now = config_taken && config_pending_stop;

  // judge a restart when its first entry reaches the head
  assign restart_new = idle && head_valid && head_restart && !pending;
  assign restart_ahead = (12'(restart_row - line_next) < 12'd2048);
  assign restart_taken = restart_new && restart_ahead && head_run && enabled_now;
  assign restart_dropped = restart_new && !restart_ahead;
  assign pending_now = pending || restart_taken;
  assign pending_row_now = pending ? pending_row : restart_row;

  // line decisions
  assign early = (since_line < {({1'b0, previous_width} + 5'd1), 3'd0});
  assign restart_line = pending_now && (line_next == pending_row_now);
  assign line_accept = line_event && enabled_now && !early;
  assign row_attempt = line_accept && (restart_line || (in_step && !pending_now && !restart_new));
  assign early_stop = line_event && enabled_now && early && (in_step || restart_line);

  // run issue
  assign run_due = issue_valid && (issue_phase == 3'd7) && !idle;
  assign start_issue = row_attempt && head_run && head_row_start;
  assign next_issue = run_due && head_run && !head_row_start;
  assign issue = start_issue || next_issue;
  assign run_error = (row_attempt || run_due) && head_error;
  assign run_sequence = row_attempt && head_sequence;
  assign underrun = (row_attempt || run_due) && !issue && !run_error && !run_sequence;

  // entries between rows
  // Out of step, errors of packets read ahead are dropped without an event.
  assign entry_sequence = idle && !line_event && head_sequence && in_step;
  assign entry_error = idle && !line_event && head_error && !restart_dropped && (in_step || head_restart);
  assign entry_drop = idle && !line_event && head_run && !head_restart && !(head_row_start && in_step && !pending);
  assign entry_discard = idle && !line_event && !in_step && !head_restart && (head_error || head_sequence);

  assign head_pop = issue || run_error || run_sequence || entry_sequence || entry_error || entry_drop ||
                    entry_discard || restart_dropped;

  // leave the stream when out of step
  // An early line in step cuts the row in progress, whose packet the
  // decoder drops once the row has been read. An underrun flushes the
  // packet of the failed row. No header is taken in a cycle that may cut
  // or reject the packet being read.
  assign flush = underrun;
  assign cut = early_stop && in_step;
  assign row_tag = issue_tag;
  assign failed_start = row_attempt;
  assign failed_row = line_next;
  assign reject = restart_dropped;
  assign hold = line_event || restart_dropped;

  assign event_underrun = underrun;
  assign event_decode = run_error || entry_error;
  assign event_sequence = run_sequence || entry_sequence || early_stop || restart_dropped;
  assign event_restart = restart_taken || (restart_new && restart_ahead && enabled_now && entry_error);
  assign leave_step = event_underrun || event_decode || event_sequence || restart_new || flush || disable_now;

  // row bookkeeping for the history
  assign row_begin = start_issue;
  assign row_invalidate = restart_line;
  assign begin_slot = line_next[5:0];
  assign begin_width = width_now;
  assign line_start = line_accept;
  assign engine_load = issue_valid && (issue_phase == 3'd7);

  // line and step state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enabled <= 1'b1;
      width <= 4'd15;
      in_step <= 1'b0;
      pending <= 1'b0;
      pending_row <= '0;
      line_next <= '0;
      since_line <= 8'hff;
      previous_width <= '0;
      status <= '0;
    end else begin
      status <= {event_restart, event_sequence, event_decode, event_underrun};

      // line count and spacing
      if (line_event) begin
        line_next <= line_next + 12'd1;
      end
      if (line_accept) begin
        since_line <= 8'd1;
        previous_width <= width_now;
      end else if (since_line != 8'hff) begin
        since_line <= since_line + 8'd1;
      end

      // step
      if (start_issue && restart_line) begin
        in_step <= 1'b1;
      end else if (leave_step) begin
        in_step <= 1'b0;
      end
      // A restart judged at its own line, early or not, does not wait.
      if (restart_taken && !(line_event && restart_line)) begin
        pending <= 1'b1;
        pending_row <= restart_row;
      end else if (leave_step || (line_accept && restart_line)) begin
        pending <= 1'b0;
      end

      // configuration in stream order
      if (flush) begin
        enabled <= config_enable;
        width <= config_width;
      end else if (config_taken) begin
        enabled <= config_pending_enable;
        width <= config_pending_width;
      end
    end
  end

  // issue registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      runs_left <= '0;
      issue_valid <= 1'b0;
      issue_phase <= '0;
      run_mode <= '0;
      run_distance <= '0;
      run_word <= '0;
      run_first <= 1'b0;
      row_slot <= '0;
      issue_tag <= '0;
    end else begin
      if (issue) begin
        issue_valid <= 1'b1;
        issue_phase <= '0;
        run_mode <= head_field[1:0];
        run_distance <= head_field[8:2];
        run_first <= start_issue;
      end else if (issue_valid) begin
        issue_phase <= issue_phase + 3'd1;
        if (issue_phase == 3'd7) begin
          issue_valid <= 1'b0;
        end
      end
      if (start_issue) begin
        runs_left <= width_now;
        run_word <= '0;
        row_slot <= line_next[5:0];
        issue_tag <= head_tag;
      end else if (next_issue) begin
        runs_left <= runs_left - 4'd1;
        run_word <= run_word + 4'd1;
      end else if (run_due) begin
        runs_left <= '0;
      end
    end
  end

endmodule
