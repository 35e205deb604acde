// Decoder slice

module lid_slice
  import lid_slice_pkg::*;
#(
  parameter int LEFT_REACH = 128
) (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  scan_out,
  input  logic        line_sync,
  input  logic [31:0] link_data,
  input  logic        link_valid,
  output logic        link_ready,
  output logic [7:0]  pix_data,
  output logic        pix_row_start,
  output logic [3:0]  status
);

  logic                  core_rst_n;
  logic                  line_sync_q;
  logic                  word_valid;
  logic [31:0]           word;
  logic                  word_pop;
  logic                  header_valid;
  logic [1:0]            header_action;
  logic [11:0]           header_row;
  logic [5:0]            header_rows;
  logic                  header_flag;
  logic [3:0]            header_width;
  logic                  header_accept;
  logic [FIELD_BITS-1:0] field;
  logic [7:0]            bits_available;
  logic                  payload_loaded;
  logic [6:0]            consume;
  logic                  packet_done;
  logic                  packet_error;
  logic                  flush;
  logic                  hold;
  logic                  cut;
  logic [1:0]            row_tag;
  logic                  failed_start;
  logic [11:0]           failed_row;
  logic                  reject;
  logic                  stop;
  logic [1:0]            head_tag;
  logic                  config_pending_stop;
  logic                  config_enable;
  logic [3:0]            config_width;
  logic [5:0]            config_depth;
  logic [2:0]            check_count;
  logic [19:0]           check_rank;
  logic                  check_ok;
  logic                  head_valid;
  logic [1:0]            head_kind;
  logic                  head_row_start;
  logic                  head_restart;
  logic                  head_config;
  logic [11:0]           restart_row;
  logic                  config_pending;
  logic                  config_pending_enable;
  logic [3:0]            config_pending_width;
  logic                  config_taken;
  logic [FIELD_BITS-1:0] head_field;
  logic                  head_pop;
  logic                  issue;
  logic                  issue_valid;
  logic [2:0]            issue_phase;
  logic [1:0]            run_mode;
  logic [6:0]            run_distance;
  logic [3:0]            run_word;
  logic                  run_first;
  logic [5:0]            row_slot;
  logic                  engine_load;
  logic                  row_begin;
  logic                  row_invalidate;
  logic [5:0]            begin_slot;
  logic [3:0]            begin_width;
  logic                  line_start;
  logic [63:0]           buffer_data;
  logic [63:0]           context_word;
  logic [1:0]            context_source;
  logic [63:0]           upper_word;
  logic                  upper_load;
  logic [1:0]            upper_source;
  logic [63:0]           mask_word;
  logic                  engine_active;
  logic [5:0]            engine_slot;
  logic [3:0]            engine_word;
  logic                  word_done;
  logic [63:0]           done_word;
  logic [7:0]            pixel_byte;
  logic                  pixel_valid;

  // Scan chains are stitched after synthesis
  assign scan_out = 2'b00;

  // reset release
  lid_reset_sync u_reset_sync (
    .clk      (clk_core),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  // line sync port
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      line_sync_q <= 1'b0;
    end else begin
      line_sync_q <= line_sync;
    end
  end

  link_in u_link_in (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .link_valid(link_valid),
    .link_data (link_data),
    .link_ready(link_ready),
    .word_valid(word_valid),
    .word      (word),
    .word_pop  (word_pop)
  );

  bit_unpacker u_bit_unpacker (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .word_valid    (word_valid),
    .word          (word),
    .word_pop      (word_pop),
    .header_valid  (header_valid),
    .header_action (header_action),
    .header_row    (header_row),
    .header_rows   (header_rows),
    .header_flag   (header_flag),
    .header_width  (header_width),
    .header_accept (header_accept),
    .field         (field),
    .bits_available(bits_available),
    .payload_loaded(payload_loaded),
    .consume       (consume),
    .packet_done   (packet_done),
    .packet_error  (packet_error),
    .stop          (stop),
    .config_enable (config_enable),
    .config_width  (config_width),
    .config_depth  (config_depth)
  );

  segment_decoder #(
    .LEFT_REACH(LEFT_REACH)
  ) u_segment_decoder (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .header_valid  (header_valid),
    .header_action (header_action),
    .header_row    (header_row),
    .header_rows   (header_rows),
    .header_flag   (header_flag),
    .header_width  (header_width),
    .header_accept (header_accept),
    .field         (field),
    .bits_available(bits_available),
    .payload_loaded(payload_loaded),
    .consume       (consume),
    .packet_done   (packet_done),
    .packet_error  (packet_error),
    .config_width  (config_width),
    .config_depth  (config_depth),
    .check_count   (check_count),
    .check_rank    (check_rank),
    .check_ok      (check_ok),
    .head_valid    (head_valid),
    .head_kind     (head_kind),
    .head_row_start(head_row_start),
    .head_restart  (head_restart),
    .head_config   (head_config),
    .head_tag      (head_tag),
    .head_field    (head_field),
    .head_pop      (head_pop),
    .restart_row   (restart_row),
    .config_pending(config_pending),
    .config_pending_enable(config_pending_enable),
    .config_pending_width(config_pending_width),
    .config_pending_stop(config_pending_stop),
    .config_taken  (config_taken),
    .flush         (flush),
    .hold          (hold),
    .cut           (cut),
    .row_tag       (row_tag),
    .failed_start  (failed_start),
    .failed_row    (failed_row),
    .reject        (reject),
    .stop          (stop)
  );

  errloc_decoder u_errloc_decoder (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .start      (issue),
    .start_mode (head_field[1:0]),
    .start_count(head_field[4:2]),
    .start_bits (head_field[68:5]),
    .upper_load (upper_load),
    .upper_word (upper_word),
    .mask_word  (mask_word),
    .check_count(check_count),
    .check_rank (check_rank),
    .check_ok   (check_ok)
  );

  slice_ctrl u_slice_ctrl (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .line_sync     (line_sync_q),
    .head_valid    (head_valid),
    .head_kind     (head_kind),
    .head_row_start(head_row_start),
    .head_restart  (head_restart),
    .head_config   (head_config),
    .head_tag      (head_tag),
    .head_field    (head_field[8:0]),
    .head_pop      (head_pop),
    .restart_row   (restart_row),
    .config_pending(config_pending),
    .config_pending_enable(config_pending_enable),
    .config_pending_width(config_pending_width),
    .config_pending_stop(config_pending_stop),
    .config_taken  (config_taken),
    .flush         (flush),
    .hold          (hold),
    .cut           (cut),
    .row_tag       (row_tag),
    .failed_start  (failed_start),
    .failed_row    (failed_row),
    .reject        (reject),
    .config_enable (config_enable),
    .config_width  (config_width),
    .issue         (issue),
    .issue_valid   (issue_valid),
    .issue_phase   (issue_phase),
    .run_mode      (run_mode),
    .run_distance  (run_distance),
    .run_word      (run_word),
    .run_first     (run_first),
    .row_slot      (row_slot),
    .engine_load   (engine_load),
    .row_begin     (row_begin),
    .row_invalidate(row_invalidate),
    .begin_slot    (begin_slot),
    .begin_width   (begin_width),
    .line_start    (line_start),
    .status        (status)
  );

  hist_ctrl u_hist_ctrl (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .issue_valid    (issue_valid),
    .issue_phase    (issue_phase),
    .run_mode       (run_mode),
    .run_distance   (run_distance[5:0]),
    .run_word       (run_word),
    .row_slot       (row_slot),
    .row_begin      (row_begin),
    .row_invalidate (row_invalidate),
    .begin_slot     (begin_slot),
    .begin_width    (begin_width),
    .engine_active  (engine_active),
    .engine_slot    (engine_slot),
    .engine_word    (engine_word),
    .word_done      (word_done),
    .done_word      (done_word),
    .buffer_data    (buffer_data),
    .context_word   (context_word),
    .context_source (context_source),
    .upper_word     (upper_word),
    .upper_load     (upper_load),
    .upper_source   (upper_source)
  );

  pc_engine #(
    .LEFT_REACH(LEFT_REACH)
  ) u_pc_engine (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .load           (engine_load),
    .run_mode       (run_mode),
    .run_distance   (run_distance),
    .run_first      (run_first),
    .run_slot       (row_slot),
    .run_word       (run_word),
    .buffer_data    (buffer_data),
    .context_word   (context_word),
    .context_source (context_source),
    .mask_word      (mask_word),
    .upper_source   (upper_source),
    .active         (engine_active),
    .slot           (engine_slot),
    .word_index     (engine_word),
    .word_done      (word_done),
    .done_word      (done_word),
    .pixel_byte     (pixel_byte),
    .pixel_valid    (pixel_valid)
  );

  out_packer u_out_packer (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .line_start   (line_start),
    .pixel_byte   (pixel_byte),
    .pixel_valid  (pixel_valid),
    .pix_data     (pix_data),
    .pix_row_start(pix_row_start)
  );

endmodule
