// LID cluster top level

module lid_cluster (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         rx_rst_n,
  input  logic         line_sync,
  input  logic [127:0] dose_in,
  output logic [7:0]   status,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out,
  output logic [31:0]  pix_data,
  output logic [3:0]   pix_row_start,
  output logic [127:0] dose_out,
  input  logic [3:0]   lane_p,
  input  logic [3:0]   lane_n
);

  logic             rx_clk;
  logic [31:0]      rx_data;
  logic             rx_valid;
  logic             rx_frame;
  logic [3:0]       lane_en;
  logic             rx_reset;

  logic             rx_domain_clk;
  logic             receive_rst_n;
  logic             core_rst_n;
  logic             core_receive_rst_n;
  logic             rx_domain_rst_n;
  logic             rx_run;

  logic [31:0]      word_data;
  logic             word_valid;
  logic             word_frame;
  logic [3:0][8:0]  queue_used;
  logic             write_valid;
  logic             write_first;
  logic             write_last;
  logic [1:0]       write_stripe;
  logic [31:0]      write_data;
  logic             config_request;
  logic [3:0]       config_lanes;
  logic [2:0]       config_clear;
  logic             config_ack;
  logic [2:0]       error_toggle;
  logic             clear_pulse;
  logic [2:0]       clear_receive;

  logic [1:0]       sram_write_enable;
  logic [8:0]       sram_write_address;
  logic [31:0]      sram_write_data;
  logic [1:0]       sram_read_enable;
  logic [1:0][8:0]  sram_read_address;
  logic [1:0][31:0] sram_read_data;
  logic [3:0]       queue_nonempty;
  logic [3:0][7:0]  read_index;
  logic [3:0]       read_issue;

  logic [3:0][31:0] link_data;
  logic [3:0]       link_valid;
  logic [3:0]       link_ready;
  logic [3:0]       slice_line_sync;
  logic [3:0][7:0]  slice_pix_data;
  logic [3:0]       slice_row_start;
  logic [3:0][3:0]  slice_status;
  logic [3:0]       unused_scan_in;

  // receiver macro
  lid_rx_phy u_rx_phy (
    .rx_clk  (rx_clk),
    .rx_data (rx_data),
    .rx_valid(rx_valid),
    .rx_frame(rx_frame),
    .clk_core(clk_core),
    .lane_en (lane_en),
    .rx_reset(rx_reset),
    .lane_p  (lane_p),
    .lane_n  (lane_n)
  );

  // receive domain clock, on clk_core in test mode
  lid_clock_mux u_rx_clock_mux (
    .clk_func (rx_clk),
    .clk_test (clk_core),
    .test_mode(test_mode),
    .clk_out  (rx_domain_clk)
  );

  // resets
  assign receive_rst_n = rst_n & rx_rst_n;

  lid_reset_sync u_core_reset_sync (
    .clk      (clk_core),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  lid_reset_sync u_core_receive_reset_sync (
    .clk      (clk_core),
    .rst_n_in (receive_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_receive_rst_n)
  );

  rx_reset_ctrl u_rx_reset_ctrl (
    .clk          (rx_domain_clk),
    .test_mode    (test_mode),
    .rst_n        (rst_n),
    .receive_rst_n(receive_rst_n),
    .domain_rst_n (rx_domain_rst_n),
    .run          (rx_run)
  );

  // receive path
  rx_frontend u_rx_frontend (
    .clk       (rx_domain_clk),
    .rst_n     (rx_domain_rst_n),
    .run       (rx_run),
    .rx_data   (rx_data),
    .rx_valid  (rx_valid),
    .rx_frame  (rx_frame),
    .word_data (word_data),
    .word_valid(word_valid),
    .word_frame(word_frame)
  );

  rx_parser u_rx_parser (
    .clk           (rx_domain_clk),
    .rst_n         (rx_domain_rst_n),
    .run           (rx_run),
    .word_data     (word_data),
    .word_valid    (word_valid),
    .word_frame    (word_frame),
    .queue_used    (queue_used),
    .write_valid   (write_valid),
    .write_first   (write_first),
    .write_last    (write_last),
    .write_stripe  (write_stripe),
    .write_data    (write_data),
    .config_request(config_request),
    .config_lanes  (config_lanes),
    .config_clear  (config_clear),
    .config_ack    (config_ack),
    .error_toggle  (error_toggle)
  );

  rxbuf_queues u_rxbuf_queues (
    .rx_clk            (rx_domain_clk),
    .rx_rst_n          (rx_domain_rst_n),
    .write_valid       (write_valid),
    .write_first       (write_first),
    .write_last        (write_last),
    .write_stripe      (write_stripe),
    .write_data        (write_data),
    .queue_used        (queue_used),
    .sram_write_enable (sram_write_enable),
    .sram_write_address(sram_write_address),
    .sram_write_data   (sram_write_data),
    .clk_core          (clk_core),
    .core_rst_n        (core_rst_n),
    .read_issue        (read_issue),
    .queue_nonempty    (queue_nonempty),
    .read_index        (read_index)
  );

  // receive SRAMs, stripes 0 and 1, then 2 and 3
  lid_sram_2p_512x32 u_rxbuf_sram0 (
    .test_mode    (test_mode),
    .write_clk    (rx_domain_clk),
    .write_enable (sram_write_enable[0]),
    .write_address(sram_write_address),
    .write_data   (sram_write_data),
    .read_clk     (clk_core),
    .read_enable  (sram_read_enable[0]),
    .read_address (sram_read_address[0]),
    .read_data    (sram_read_data[0])
  );

  lid_sram_2p_512x32 u_rxbuf_sram1 (
    .test_mode    (test_mode),
    .write_clk    (rx_domain_clk),
    .write_enable (sram_write_enable[1]),
    .write_address(sram_write_address),
    .write_data   (sram_write_data),
    .read_clk     (clk_core),
    .read_enable  (sram_read_enable[1]),
    .read_address (sram_read_address[1]),
    .read_data    (sram_read_data[1])
  );

  link_tx u_link_tx (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .queue_nonempty   (queue_nonempty),
    .read_index       (read_index),
    .read_issue       (read_issue),
    .sram_read_enable (sram_read_enable),
    .sram_read_address(sram_read_address),
    .sram_read_data   (sram_read_data),
    .link_data        (link_data),
    .link_valid       (link_valid),
    .link_ready       (link_ready)
  );

  // receiver control and status
  rx_ctrl u_rx_ctrl (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .receive_rst_n (core_receive_rst_n),
    .config_request(config_request),
    .config_lanes  (config_lanes),
    .config_clear  (config_clear),
    .config_ack    (config_ack),
    .lane_en       (lane_en),
    .rx_reset      (rx_reset),
    .clear_pulse   (clear_pulse),
    .clear_receive (clear_receive)
  );

  status_regs u_status_regs (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .slice_status (slice_status),
    .error_toggle (error_toggle),
    .clear_pulse  (clear_pulse),
    .clear_receive(clear_receive),
    .status       (status)
  );

  // line timing, dose bus and pixels
  line_sync_dist u_line_sync_dist (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .line_sync      (line_sync),
    .slice_line_sync(slice_line_sync)
  );

  dose_pipe u_dose_pipe (
    .clk     (clk_core),
    .dose_in (dose_in),
    .dose_out(dose_out)
  );

  pix_out u_pix_out (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .slice_pix_data (slice_pix_data),
    .slice_row_start(slice_row_start),
    .pix_data       (pix_data),
    .pix_row_start  (pix_row_start)
  );

  // decoder slices, two scan chains each
  lid_slice u_slice0 (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[1:0]),
    .scan_out     (scan_out[1:0]),
    .line_sync    (slice_line_sync[0]),
    .link_data    (link_data[0]),
    .link_valid   (link_valid[0]),
    .link_ready   (link_ready[0]),
    .pix_data     (slice_pix_data[0]),
    .pix_row_start(slice_row_start[0]),
    .status       (slice_status[0])
  );

  lid_slice u_slice1 (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:2]),
    .scan_out     (scan_out[3:2]),
    .line_sync    (slice_line_sync[1]),
    .link_data    (link_data[1]),
    .link_valid   (link_valid[1]),
    .link_ready   (link_ready[1]),
    .pix_data     (slice_pix_data[1]),
    .pix_row_start(slice_row_start[1]),
    .status       (slice_status[1])
  );

  lid_slice u_slice2 (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[5:4]),
    .scan_out     (scan_out[5:4]),
    .line_sync    (slice_line_sync[2]),
    .link_data    (link_data[2]),
    .link_valid   (link_valid[2]),
    .link_ready   (link_ready[2]),
    .pix_data     (slice_pix_data[2]),
    .pix_row_start(slice_row_start[2]),
    .status       (slice_status[2])
  );

  lid_slice u_slice3 (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:6]),
    .scan_out     (scan_out[7:6]),
    .line_sync    (slice_line_sync[3]),
    .link_data    (link_data[3]),
    .link_valid   (link_valid[3]),
    .link_ready   (link_ready[3]),
    .pix_data     (slice_pix_data[3]),
    .pix_row_start(slice_row_start[3]),
    .status       (slice_status[3])
  );

  // The cluster's own chains are stitched in layout.
  assign scan_out[11:8] = 4'd0;
  assign unused_scan_in = scan_in[11:8];

endmodule
