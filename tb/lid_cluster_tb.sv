// Cluster testbench

module lid_cluster_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import lid_tb_pkg::*;

  localparam int STRIPES = 4;
  localparam int MAX_LINES = 4096;
  localparam int STREAM_MAX = 1 << 19;
  localparam int EXPECT_MAX = STRIPES * MAX_LINES * 17;
  localparam int PACKET_MAX = 1 << 15;
  localparam int ROW_START_LATENCY = 36;
  localparam int CASE_START_CYCLES = 40;
  localparam real RESET_MIN_NS = 80.0;
  localparam int PRINT_LIMIT = 80;
  localparam longint NEVER = longint'(1) << 62;

  // the clk_core period of the locked grade
  localparam real LOCKED_PERIOD_NS = 8.5106;

  // A line sampled at the end of cycle n raises its events at the slice
  // pins in cycle n + 25, and they set the flags from cycle n + 27.
  localparam int LINE_FLAG_LATENCY = 27;

  // A fall of rx_rst_n this long before E1 meets the synchronizer's setup.
  localparam real SETUP_MET_NS = 1.0;

  typedef enum logic [2:0] {
    LINE_UNSET,
    LINE_DATA,
    LINE_BLANK,
    LINE_FREE,
    LINE_FREE_SWITCH,
    LINE_SKIP
  } line_kind_t;

  typedef enum logic [1:0] {
    FREE_UNDECIDED,
    FREE_COMMITTED,
    FREE_DROPPED
  } free_state_t;

  typedef enum logic [1:0] {
    PACKET_KEPT,
    PACKET_EITHER,
    PACKET_DROPPED
  } packet_outcome_t;

  // ports
  logic         clk_core = 1'b0;
  logic         rst_n = 1'b1;
  logic         rx_rst_n = 1'b1;
  logic         line_sync = 1'b0;
  logic [127:0] dose_in = '0;
  logic [7:0]   status;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [11:0]  scan_in = '0;
  logic [11:0]  scan_out;
  logic [31:0]  pix_data;
  logic [3:0]   pix_row_start;
  logic [127:0] dose_out;
  logic [3:0]   lane_p = 4'b0101;
  logic [3:0]   lane_n = 4'b1010;

  lid_cluster dut (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .rx_rst_n     (rx_rst_n),
    .line_sync    (line_sync),
    .dose_in      (dose_in),
    .status       (status),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .pix_data     (pix_data),
    .pix_row_start(pix_row_start),
    .dose_out     (dose_out),
    .lane_p       (lane_p),
    .lane_n       (lane_n)
  );

  // Lanes take a new value every cycle from their own generator, which
  // leaves the bench's other random streams as they were.
  logic [31:0] lane_state = 32'h1357_9bdf;

  always @(negedge clk_core) begin
    lane_state = {lane_state[30:0], lane_state[31] ^ lane_state[21] ^ lane_state[1] ^ lane_state[0]};
    lane_p = lane_state[3:0];
    lane_n = lane_state[11:8];
    lane_p_driven = lane_p;
    lane_n_driven = lane_n;
  end

  // run options
  string       test_name = "workload";
  bit          verbose = 1'b0;
  int unsigned seed = 1;
  real         period_ns = 8.5106;

  // error count
  int errors = 0;
  int printed = 0;

  function automatic void fail(string message);
    errors++;
    if (printed < PRINT_LIMIT) begin
      $display("%t ERROR %s", $realtime, message);
    end
    printed++;
  endfunction

  // Latencies of the specification, in ns after the capture edge. Each is
  // one or two rx_clk periods and a number of clk_core periods. Lower bounds
  // are rounded down to 0.1 ns and upper ones to the nearest 0.1 ns, which
  // gives the specification's figures at 117.5 MHz.
  real rx_error_min_ns;
  real rx_error_max_ns;
  real lane_min_ns;
  real lane_max_ns;
  real clear_min_ns;
  real clear_max_ns;

  function automatic real latency_ns(int rx_periods, int core_periods, bit upper);
    real exact;
    exact = 16.0 * real'(rx_periods) + period_ns * real'(core_periods);
    return $floor(exact * 10.0 + (upper ? 0.5 : 0.0)) / 10.0;
  endfunction

  // Cycles that stand for a time on the 16 ns rx_clk were set at 117.5 MHz.
  // Scale them to the period in use, so that they keep their time.
  function automatic int core_cycles(int locked_cycles);
    return int'($ceil(real'(locked_cycles) * LOCKED_PERIOD_NS / period_ns - 1.0e-6));
  endfunction

  // clock, with its half period in whole ps
  realtime clk_period = 8.5106;

  initial begin
    realtime half;
    void'($value$plusargs("period_ns=%f", period_ns));
    half = real'(longint'(period_ns * 500.0 + 0.5)) / 1000.0;
    clk_period = 2.0 * half;
    rx_error_min_ns = latency_ns(1, 3, 1'b0);
    rx_error_max_ns = latency_ns(1, 5, 1'b1);
    lane_min_ns = latency_ns(2, 2, 1'b0);
    lane_max_ns = latency_ns(2, 4, 1'b1);
    clear_min_ns = latency_ns(2, 3, 1'b0);
    clear_max_ns = latency_ns(2, 5, 1'b1);
    forever begin
      #(half);
      clk_core = ~clk_core;
    end
  end

  longint cycle = 0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // expected lines
  line_kind_t  line_kind[STRIPES][MAX_LINES];
  logic [4:0]  line_width[STRIPES][MAX_LINES];
  logic [63:0] line_word[STRIPES][MAX_LINES][16];
  bit          line_bad[STRIPES][MAX_LINES];
  longint      line_cycle[MAX_LINES];
  int          lines_issued = 0;
  int          out_line = 0;

  // output windows
  int          window_line[STRIPES];
  longint      window_start[STRIPES];
  int          window_width[STRIPES];
  bit          window_skip[STRIPES];
  logic [63:0] capture[STRIPES][16];
  free_state_t free_state[STRIPES];

  // results
  int     lines_checked = 0;
  int     lines_failed = 0;
  int     lines_free_kept = 0;
  int     lines_free_dropped = 0;
  longint pixels_matched = 0;
  int     figure_first_line = -1;
  int     figure_last_line = -1;
  bit     in_core_reset = 1'b0;

  // width and enable in force for lines the bench fills itself
  int fill_width[STRIPES];
  bit fill_enable[STRIPES];
  bit fill_lazy = 1'b0;

  // Start a new line numbering, as rst_n does.
  task automatic clear_lines();
    for (int s = 0; s < STRIPES; s++) begin
      for (int n = 0; n < MAX_LINES; n++) begin
        line_kind[s][n] = LINE_UNSET;
        line_width[s][n] = '0;
        line_bad[s][n] = 1'b0;
      end
      window_line[s] = -1;
      window_skip[s] = 1'b0;
      free_state[s] = FREE_UNDECIDED;
    end
    lines_issued = 0;
    out_line = 0;
  endtask

  // Set a line the bench decoded itself.
  function automatic void set_line_data(int s, int n, int width, logic [63:0] words[16]);
    line_kind[s][n] = LINE_DATA;
    line_width[s][n] = 5'(width);
    for (int i = 0; i < 16; i++) begin
      line_word[s][n][i] = (i < width) ? words[i] : 64'd0;
    end
  endfunction

  function automatic void set_line_blank(int s, int n, int width);
    line_kind[s][n] = LINE_BLANK;
    line_width[s][n] = 5'(width);
    for (int i = 0; i < 16; i++) begin
      line_word[s][n][i] = '0;
    end
  endfunction

  // line scheduler
  bit     line_run = 1'b0;
  longint line_next_cycle = 0;
  int     line_period = 128;
  int     line_limit = 0;
  bit     line_probe = 1'b0;
  bit     line_early = 1'b0;

  // The next scheduled line_sync is followed by the levels in line_tail,
  // and every scheduled one by line_stretch more high cycles. A high level
  // starts a line only after a low one. line_force holds line_sync high
  // and starts no line of its own.
  bit     line_tail[$];
  int     line_stretch = 0;
  bit     line_levels[$];
  bit     line_force = 1'b0;

  always @(negedge clk_core) begin
    logic last;
    last = line_sync;
    line_sync = line_force;
    if (line_probe) begin
      line_sync = 1'b1;
      line_probe = 1'b0;
    end else if (line_levels.size() > 0) begin
      line_sync = line_levels.pop_front();
      if (line_sync && !last) begin
        for (int s = 0; s < STRIPES; s++) begin
          if (fill_lazy && line_kind[s][lines_issued] == LINE_UNSET) begin
            set_line_blank(s, lines_issued, 0);
          end
        end
        line_cycle[lines_issued] = cycle;
        lines_issued++;
      end
    end else if (line_early || (line_run && cycle >= line_next_cycle && lines_issued < line_limit)) begin
      if (fill_lazy) begin
        for (int s = 0; s < STRIPES; s++) begin
          if (config_unknown[s]) begin
            line_kind[s][lines_issued] = LINE_SKIP;
          end else if (line_kind[s][lines_issued] == LINE_UNSET) begin
            set_line_blank(s, lines_issued, fill_enable[s] ? fill_width[s] : 0);
          end
        end
      end
      line_cycle[lines_issued] = cycle;
      lines_issued++;
      line_sync = 1'b1;
      if (line_early) begin
        line_early = 1'b0;
      end else begin
        line_next_cycle = line_next_cycle + line_period;
        repeat (line_stretch) begin
          line_levels.push_back(1'b1);
        end
        foreach (line_tail[i]) begin
          line_levels.push_back(line_tail[i]);
        end
        line_tail.delete();
      end
    end
  end

  // Compare one finished line with its expectation.
  function automatic void evaluate_line(int s);
    int          n;
    int          width;
    bit          same_expected;
    bit          same_blank;
    bit          ok;
    line_kind_t  kind;
    n = window_line[s];
    width = window_width[s];
    kind = line_kind[s][n];
    same_expected = 1'b1;
    same_blank = 1'b1;
    for (int i = 0; i < width; i++) begin
      if (capture[s][i] !== line_word[s][n][i]) begin
        same_expected = 1'b0;
      end
      if (capture[s][i] !== 64'd0) begin
        same_blank = 1'b0;
      end
    end
    ok = 1'b1;
    case (kind)
      LINE_DATA: begin
        ok = same_expected;
      end
      LINE_BLANK: begin
        ok = same_blank;
      end
      LINE_FREE, LINE_FREE_SWITCH: begin
        if (free_state[s] == FREE_DROPPED && kind == LINE_FREE) begin
          ok = same_blank;
        end else if (free_state[s] == FREE_COMMITTED && kind == LINE_FREE) begin
          ok = same_expected;
        end else begin
          ok = same_expected || same_blank;
          if (same_expected && !same_blank) begin
            free_state[s] = FREE_COMMITTED;
          end else if (same_blank && !same_expected) begin
            free_state[s] = FREE_DROPPED;
          end else if (kind == LINE_FREE_SWITCH) begin
            free_state[s] = FREE_UNDECIDED;
          end
        end
        if (ok && free_state[s] == FREE_DROPPED) begin
          lines_free_dropped++;
        end else if (ok) begin
          lines_free_kept++;
        end
      end
      default: begin
      end
    endcase
    lines_checked++;
    if (!ok) begin
      line_bad[s][n] = 1'b1;
      for (int i = 0; i < width; i++) begin
        logic [63:0] wanted;
        wanted = (kind == LINE_BLANK || free_state[s] == FREE_DROPPED) ? 64'd0 : line_word[s][n][i];
        if (capture[s][i] !== wanted) begin
          fail($sformatf("MISMATCH stripe %0d line %0d word %0d got %016h expected %016h%s", s, n, i,
                         capture[s][i], wanted,
                         (kind == LINE_BLANK) ? " (blank line)" :
                         (kind == LINE_DATA) ? "" : " (kept or blank)"));
        end
      end
    end
    if (line_bad[s][n]) begin
      lines_failed++;
    end else if (kind == LINE_DATA && n >= figure_first_line && n <= figure_last_line) begin
      pixels_matched += 64 * width;
    end
    window_line[s] = -1;
  endfunction

  // output checker
  always @(negedge clk_core) begin
    logic [7:0] pixels;
    logic       start;
    bit         starting;
    int         n;
    int         offset;
    if (in_core_reset) begin
      if (pix_data !== '0 || pix_row_start !== '0) begin
        fail($sformatf("pixel outputs %h %h not 0 in reset", pix_data, pix_row_start));
      end
      if (status !== '0) begin
        fail($sformatf("status %h not 0 in reset", status));
      end
    end else begin
      starting = 1'b0;
      n = out_line;
      if (out_line < lines_issued && line_cycle[out_line] + ROW_START_LATENCY == cycle) begin
        starting = 1'b1;
      end
      for (int s = 0; s < STRIPES; s++) begin
        pixels = pix_data[8*s+:8];
        start = pix_row_start[s];
        if ($isunknown(pixels) || $isunknown(start)) begin
          fail($sformatf("stripe %0d outputs unknown: %b %b", s, start, pixels));
        end
        if (starting) begin
          if (line_kind[s][n] == LINE_SKIP || line_kind[s][n] == LINE_UNSET) begin
            window_line[s] = -1;
            window_skip[s] = 1'b1;
          end else begin
            window_skip[s] = 1'b0;
            if (start !== (line_width[s][n] != 0)) begin
              fail($sformatf("ROW START stripe %0d line %0d got %b expected %b", s, n, start,
                             line_width[s][n] != 0));
              line_bad[s][n] = 1'b1;
            end
            if (line_width[s][n] != 0) begin
              if (window_line[s] >= 0) begin
                fail($sformatf("stripe %0d line %0d starts before line %0d ends", s, n,
                               window_line[s]));
                line_bad[s][window_line[s]] = 1'b1;
                evaluate_line(s);
              end
              window_line[s] = n;
              window_start[s] = cycle;
              window_width[s] = line_width[s][n];
              for (int i = 0; i < 16; i++) begin
                capture[s][i] = '0;
              end
            end
          end
        end else if (!window_skip[s] && start !== 1'b0) begin
          fail($sformatf("ROW START stripe %0d high outside a line start, cycle %0d", s, cycle));
        end
        if (window_line[s] >= 0) begin
          offset = int'(cycle - window_start[s]);
          capture[s][offset/8][8*(offset%8)+:8] = pixels;
          if (offset == 8 * window_width[s] - 1) begin
            evaluate_line(s);
          end
        end else if (!window_skip[s] && pixels !== 8'd0) begin
          fail($sformatf("PIXELS stripe %0d %h outside a line, cycle %0d", s, pixels, cycle));
        end
      end
      if (starting) begin
        out_line++;
      end
    end
  end

  // dose bus
  logic [127:0] dose_history[4];
  longint       dose_checked_from = 3;
  longint       dose_checks = 0;

  always @(negedge clk_core) begin
    logic [127:0] value;
    if (cycle >= dose_checked_from) begin
      dose_checks++;
      if (dose_out !== dose_history[(cycle - 2) % 4]) begin
        fail($sformatf("DOSE cycle %0d got %h expected %h", cycle, dose_out,
                       dose_history[(cycle - 2) % 4]));
      end
    end
    value = {$urandom, $urandom, $urandom, $urandom};
    dose_history[cycle % 4] = value;
    dose_in = value;
  end

  // The value of cycle at the falling edge after a rising edge at time t.
  function automatic longint cycle_of(realtime t);
    return longint'($floor(t / clk_period + 1.0));
  endfunction

  // times and cycles at which each flag last rose and fell
  realtime    flag_rise_time[8];
  realtime    flag_fall_time[8];
  longint     flag_rise_cycle[8];
  longint     flag_fall_cycle[8];
  logic [7:0] status_timed = '0;

  initial begin
    forever begin
      @(status);
      for (int b = 0; b < 8; b++) begin
        if (status[b] === 1'b1 && status_timed[b] !== 1'b1) begin
          flag_rise_time[b] = $realtime;
          flag_rise_cycle[b] = cycle_of($realtime);
        end else if (status[b] === 1'b0 && status_timed[b] === 1'b1) begin
          flag_fall_time[b] = $realtime;
          flag_fall_cycle[b] = cycle_of($realtime);
        end
      end
      status_timed = status;
    end
  end

  // status never unknown once out of reset
  logic [7:0] status_seen = '0;
  logic [3:0] lanes_seen = 4'hf;

  always @(negedge clk_core) begin
    if (rst_n && $isunknown(status)) begin
      fail($sformatf("status unknown: %b", status));
    end
    if (verbose && lane_enable_seen !== lanes_seen) begin
      $display("%t lane enables %b", $realtime, lane_enable_seen);
    end
    lanes_seen = lane_enable_seen;
    if (verbose && status !== status_seen) begin
      $display("%t status %b, line %0d", $realtime, status, lines_issued - 1);
    end
    status_seen = status;
  end

  // wait helpers
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_rx_edges(int count);
    longint target;
    target = rx_edges + count;
    wait (rx_edges >= target);
  endtask

  // Wait until every issued line has left the pixel outputs.
  task automatic drain_lines();
    longint limit;
    limit = cycle + 200000;
    line_run = 1'b0;
    while ((out_line < lines_issued || window_line[0] >= 0 || window_line[1] >= 0 ||
            window_line[2] >= 0 || window_line[3] >= 0) && cycle < limit) begin
      @(negedge clk_core);
    end
    wait_cycles(8);
  endtask

  // packet list
  int              packet_count = 0;
  longint          packet_first[PACKET_MAX];
  longint          packet_last[PACKET_MAX];
  logic [3:0]      packet_type[PACKET_MAX];
  int              packet_stripe[PACKET_MAX];
  bit              packet_restart[PACKET_MAX];
  int              packet_first_row[PACKET_MAX];
  int              packet_rows[PACKET_MAX];
  packet_outcome_t packet_outcome[PACKET_MAX];
  bit              packet_lost[PACKET_MAX];
  logic [31:0]     packet_header[PACKET_MAX];

  function automatic void add_packet(longint first, longint last, logic [3:0] kind, int stripe,
                                     bit restart, int first_row, int rows,
                                     logic [31:0] header = '0);
    packet_header[packet_count] = header;
    packet_first[packet_count] = first;
    packet_last[packet_count] = last;
    packet_type[packet_count] = kind;
    packet_stripe[packet_count] = stripe;
    packet_restart[packet_count] = restart;
    packet_first_row[packet_count] = first_row;
    packet_rows[packet_count] = rows;
    packet_outcome[packet_count] = PACKET_KEPT;
    packet_lost[packet_count] = 1'b0;
    packet_count++;
  endfunction

  // Mark what an rx_rst_n did to the lines of each stripe. Kept packets come
  // before the affected group and after it in stream order, never inside.
  int lines_excluded = 0;
  int packet_scan_from = 0;

  // Packets still queued at the receiver never leave it.
  function automatic void flush_receiver();
    for (int p = packet_scan_from; p < packet_count; p++) begin
      if (packet_last[p] >= rx_taken) begin
        packet_lost[p] = 1'b1;
      end
    end
    rx_entries.delete();
  endfunction

  int late_restart[STRIPES][$];

  // Whether a packet not yet sent leaves the receiver 256 cycles before the
  // line of its first row; the receiver takes one entry an edge from now on.
  function automatic bit packet_on_time(int p);
    realtime delivered;
    realtime line_time;
    longint  line_at;
    delivered = rx_edge_time + 16.0 * real'(packet_last[p] - rx_taken + 1);
    if (packet_last[p] < rx_taken) begin
      delivered = real'(rx_phase_ps) / 1000.0 + 16.0 * real'(rx_take_edge[packet_last[p]] - 1);
    end
    if (packet_first_row[p] < lines_issued) begin
      return 1'b0;
    end
    line_at = line_next_cycle + longint'(packet_first_row[p] - lines_issued) * longint'(line_period);
    line_time = $realtime + real'(line_at - cycle) * period_ns;
    return line_time - delivered >= 264.0 * period_ns;
  endfunction

  realtime reset_fall_time = 0.0;

  // stripes whose configuration is unknown until their next restart
  bit config_unknown[STRIPES] = '{0, 0, 0, 0};

  task automatic apply_rx_reset(longint fall_edge, longint resume_taken);
    bit setup_met;
    int          first_affected[STRIPES];
    int          first_dropped[STRIPES];
    bit          config_hit[STRIPES];
    logic [31:0] config_word[STRIPES];
    int          restart_row[STRIPES];
    int          last_affected;
    last_affected = -1;
    for (int s = 0; s < STRIPES; s++) begin
      first_affected[s] = MAX_LINES;
      first_dropped[s] = MAX_LINES;
      config_hit[s] = 1'b0;
      restart_row[s] = MAX_LINES;
    end
    setup_met = rx_edge_at(fall_edge + 1) - reset_fall_time >= SETUP_MET_NS;
    for (int p = packet_scan_from; p < packet_count; p++) begin
      bit     lost;
      longint capture_edge;
      lost = packet_lost[p] || packet_last[p] >= resume_taken;
      for (longint e = packet_first[p]; e <= packet_last[p] && e < rx_taken && !lost; e++) begin
        if (!rx_take_delivered[e]) begin
          lost = 1'b1;
        end
      end

      // E1 is edge fall_edge + 1. A last word captured at E2 is dropped
      // where the fall meets the setup time, else it may go either way.
      capture_edge = lost ? 0 : rx_take_edge[packet_last[p]] + 1;
      if (packet_first[p] >= resume_taken && !packet_lost[p]) begin
        packet_outcome[p] = PACKET_KEPT;
      end else if (lost) begin
        packet_outcome[p] = PACKET_DROPPED;
      end else if (capture_edge <= fall_edge + 1) begin
        packet_outcome[p] = PACKET_KEPT;
      end else if (capture_edge == fall_edge + 2) begin
        packet_outcome[p] = setup_met ? PACKET_DROPPED : PACKET_EITHER;
      end else begin
        packet_outcome[p] = PACKET_DROPPED;
      end
    end
    if (verbose) begin
      for (int p = packet_scan_from; p < packet_count; p++) begin
        if (packet_last[p] >= rx_taken - 200 && packet_first[p] < resume_taken + 100) begin
          $display("  packet %0d entries %0d..%0d type %0d stripe %0d restart %0d rows %0d+%0d: %s, last word at %0.1f ns",
                   p, packet_first[p], packet_last[p], packet_type[p], packet_stripe[p],
                   packet_restart[p], packet_first_row[p], packet_rows[p], packet_outcome[p].name(),
                   packet_last[p] < rx_taken ? real'(rx_phase_ps) / 1000.0 + 16.0 * real'(rx_take_edge[packet_last[p]] - 1) : -1.0);
        end
      end
      $display("  fall %0.3f ns before E1 (edge %0d), resume at entry %0d",
               rx_edge_at(fall_edge + 1) - reset_fall_time, fall_edge + 1, resume_taken);
    end
    for (int p = packet_scan_from; p < packet_count; p++) begin
      int s;
      s = packet_stripe[p];
      if (packet_outcome[p] != PACKET_KEPT && packet_type[p] != 4'd15) begin
        last_affected = p;
        if (packet_type[p] == 4'(TYPE_ROW)) begin
          if (packet_first_row[p] < first_affected[s]) begin
            first_affected[s] = packet_first_row[p];
          end
          if (packet_outcome[p] == PACKET_DROPPED && packet_first_row[p] < first_dropped[s]) begin
            first_dropped[s] = packet_first_row[p];
          end
        end else if (packet_type[p] == 4'(TYPE_STRIPE_CONFIG)) begin
          config_hit[s] = 1'b1;
          config_word[s] = packet_header[p];
        end
      end
    end

    // The configuration that a hit stripe runs with is not known, so the
    // stripe gets the hit packet again, ahead of every queued word.
    for (int s = 0; s < STRIPES; s++) begin
      if (config_hit[s]) begin
        longint at;

        // after the rest of a packet that is still being sent
        at = rx_taken;
        for (int p = 0; p < packet_count; p++) begin
          if (packet_first[p] < rx_taken && packet_last[p] >= at) begin
            at = packet_last[p] + 1;
          end
        end
        if (at > rx_taken + rx_entries.size()) begin
          at = rx_taken + rx_entries.size();
        end
        for (int p = 0; p < packet_count; p++) begin
          if (packet_first[p] >= at) begin
            packet_first[p]++;
            packet_last[p]++;
          end
        end
        rx_entries.insert(int'(at - rx_taken), {1'b1, 1'b1, config_word[s]});
        add_packet(at, at, 4'(TYPE_STRIPE_CONFIG), s, 1'b0, 0, 0, config_word[s]);
        $display("%t rx_rst_n: stripe %0d configuration %h hit, sent again", $realtime, s,
                 config_word[s]);
      end
    end
    // The slice comes back at the first restart after the group whose rows
    // are on time; a later one may come through or not.
    for (int p = last_affected + 1; p < packet_count; p++) begin
      int s;
      s = packet_stripe[p];
      if (packet_type[p] == 4'(TYPE_ROW) && packet_restart[p] && restart_row[s] == MAX_LINES &&
          packet_first_row[p] > first_affected[s]) begin
        if (packet_on_time(p)) begin
          restart_row[s] = packet_first_row[p];
        end else begin
          late_restart[s].push_back(packet_first_row[p]);
        end
      end
    end
    for (int s = 0; s < STRIPES; s++) begin
      if (first_affected[s] < out_line) begin
        fail($sformatf("stripe %0d: a packet that rx_rst_n hit starts on line %0d, already output",
                       s, first_affected[s]));
        first_affected[s] = out_line;
      end

      // A line that had rows turns free, or blank once a dropped packet is
      // sure; lines without rows stay blank.
      for (int n = first_affected[s]; n < restart_row[s] && n < MAX_LINES; n++) begin
        if (line_kind[s][n] == LINE_DATA || line_kind[s][n] == LINE_FREE ||
            line_kind[s][n] == LINE_FREE_SWITCH) begin
          line_kind[s][n] = (n >= first_dropped[s]) ? LINE_BLANK : LINE_FREE;
        end
      end
      for (int i = 0; i < late_restart[s].size(); i++) begin
        int row;
        row = late_restart[s][i];
        if (row < restart_row[s]) begin
          for (int n = row; n < restart_row[s] && n < MAX_LINES; n++) begin
            if (line_kind[s][n] == LINE_BLANK) begin
              line_kind[s][n] = LINE_FREE;
            end
          end
          line_kind[s][row] = LINE_FREE_SWITCH;
          $display("%t rx_rst_n: stripe %0d restart at line %0d is not on time", $realtime, s, row);
        end
      end
      late_restart[s].delete();
      for (int p = packet_scan_from; p < packet_count; p++) begin
        if (packet_stripe[p] == s && packet_type[p] == 4'(TYPE_ROW) &&
            packet_outcome[p] == PACKET_EITHER && packet_first_row[p] < first_dropped[s] &&
            packet_first_row[p] >= first_affected[s] && line_kind[s][packet_first_row[p]] == LINE_FREE) begin
          line_kind[s][packet_first_row[p]] = LINE_FREE_SWITCH;
        end
      end
      free_state[s] = FREE_UNDECIDED;

      // A hit stripe is compared again from the first on-time restart
      // behind the configuration sent again.
      if (config_hit[s]) begin
        for (int n = out_line; n < restart_row[s] && n < MAX_LINES; n++) begin
          line_kind[s][n] = LINE_SKIP;
          lines_excluded++;
        end
        config_unknown[s] = restart_row[s] == MAX_LINES;
        $display("%t rx_rst_n: stripe %0d not compared from line %0d up to %s", $realtime, s,
                 out_line, config_unknown[s] ? "its next restart" : $sformatf("line %0d", restart_row[s]));
      end
      if (first_affected[s] < MAX_LINES) begin
        $display("%t rx_rst_n: stripe %0d lines %0d to %0d kept or blank, blank from %0d up to %0d",
                 $realtime, s, first_affected[s], first_dropped[s] - 1, first_dropped[s],
                 restart_row[s] - 1);
      end
    end
    packet_scan_from = packet_count;
  endtask

  // ------------------------------------------------------------------
  // The bench's own streams

  row_coder    coder = new();
  int          next_row[STRIPES];
  bit          needs_restart[STRIPES];
  int          run_mix = 0;

  task automatic reset_reference();
    coder.reset();
    for (int s = 0; s < STRIPES; s++) begin
      needs_restart[s] = 1'b1;
      fill_width[s] = 16;
      fill_enable[s] = 1'b1;
    end
  endtask

  // Words of a packet under construction
  logic [31:0] packet_words[$];

  // Queue a packet's words at the receiver and list it.
  task automatic send_words(logic [3:0] kind, int stripe, bit restart, int first_row, int rows);
    longint first;
    first = rx_taken + rx_entries.size();
    for (int i = 0; i < packet_words.size(); i++) begin
      rx_entries.push_back({1'b1, i == 0, packet_words[i]});
    end
    add_packet(first, first + packet_words.size() - 1, kind, stripe, restart, first_row, rows,
               packet_words[0]);
  endtask

  // Build a row packet of random rows for stripe s; rows go on lines of the
  // same number. Row bad_row, if any, holds a mode 3 run, and late_words
  // zero words follow the last row.
  task automatic send_row_packet(int s, int first_row, int rows, bit restart, int bad_row = -1,
                                 int late_words = 0);
    logic [63:0] words[16];
    int          good;
    int          width;
    bit          broken;
    coder.run_mix = run_mix;
    coder.start_packet(s, restart);
    width = coder.width[s];
    broken = 1'b0;
    for (int r = 0; r < rows; r++) begin
      int row;
      row = first_row + r;
      good = coder.random_row(s, row, r == bad_row, words);
      if (row < MAX_LINES) begin
        if (broken) begin
          set_line_blank(s, row, width);
        end else begin
          set_line_data(s, row, width, words);
        end
      end
      if (good < width) begin
        broken = 1'b1;
      end
    end
    coder.packet_words(packet_words);
    for (int i = 0; i < late_words; i++) begin
      packet_words.push_back('0);
    end
    packet_words[0] = row_header(s, packet_words.size() - 1, restart, rows, first_row);
    send_words(4'(TYPE_ROW), s, restart, first_row, rows);
    next_row[s] = first_row + rows;
    needs_restart[s] = broken;

    // Lines before the first restart after an unknown configuration are
    // not compared.
    if (config_unknown[s]) begin
      for (int n = lines_issued; n < (restart ? first_row : first_row + rows) && n < MAX_LINES; n++) begin
        line_kind[s][n] = LINE_SKIP;
      end
      if (restart) begin
        config_unknown[s] = 1'b0;
        $display("%t stripe %0d compared again from its restart at line %0d", $realtime, s,
                 first_row);
      end
    end
  endtask

  // A slice in step applies a configuration from its next packet's rows on;
  // out of step it applies it at once.
  task automatic send_stripe_config(int s, bit enable, int width, int depth, bit in_step = 1'b0);
    packet_words.delete();
    packet_words.push_back(stripe_config_header(s, enable, width, depth));
    send_words(4'(TYPE_STRIPE_CONFIG), s, 1'b0, 0, 0);
    coder.width[s] = width;
    coder.depth[s] = depth;
    coder.enable[s] = enable;
    fill_width[s] = width;
    fill_enable[s] = enable;
    if (!in_step) begin
      needs_restart[s] = 1'b1;
    end
  endtask

  task automatic send_cluster_config(logic [3:0] lanes);
    packet_words.delete();
    packet_words.push_back(cluster_config_header(lanes));
    send_words(4'(TYPE_CLUSTER_CONFIG), 0, 1'b0, 0, 0);
  endtask

  // First line whose row is on time if its packet is queued now. A row is on
  // time when its last word leaves the receiver 256 cycles before its line,
  // and 44 cycles at 117.5 MHz cover the words queued ahead of it.
  function automatic int on_time_line();
    return lines_issued + (256 + core_cycles(44) + line_period - 1) / line_period + 1;
  endfunction

  // traffic of the bench's own rows
  bit traffic_on = 1'b0;
  int traffic_lead = 3;
  int traffic_max_rows = 4;
  int traffic_queue_limit = 12;
  int traffic_restart_percent = 15;

  always @(negedge clk_core) begin
    if (traffic_on && rx_entries.size() < traffic_queue_limit) begin
      int best;
      best = -1;
      for (int s = 0; s < STRIPES; s++) begin
        if (coder.enable[s] && next_row[s] < on_time_line() + traffic_lead &&
            (best < 0 || next_row[s] < next_row[best])) begin
          best = s;
        end
      end
      if (best >= 0) begin
        int first;
        bit restart;
        first = next_row[best];
        restart = needs_restart[best] || ($urandom_range(99) < traffic_restart_percent);
        if (first < on_time_line()) begin
          first = on_time_line();
          restart = 1'b1;
        end
        send_row_packet(best, first, $urandom_range(1, traffic_max_rows), restart);
      end
    end
  end

  // ------------------------------------------------------------------
  // Resets

  int      rx_reset_release_cycles = -1;
  int      probe_delay_edges = 0;

  // times of the last falling clk_core edge and of a whole cycle
  realtime clk_fall_time = 0.0;
  realtime clk_cycle_time = 0.0;

  always @(negedge clk_core) begin
    clk_cycle_time = $realtime - clk_fall_time;
    clk_fall_time = $realtime;
  end

  // Plan a reset that ends low_ns after it starts, at a random point within
  // the rx_clk cycle that the probe word fills and, with on_clk_core, in the
  // second half of a clk_core cycle, whose falling edge drives the probe
  // line_sync. The first rising edges of both clocks after the release
  // then sample the probes.
  realtime plan_release;
  realtime plan_line_probe;
  longint  plan_probe_edge;

  task automatic plan_reset(real low_ns, bit on_clk_core);
    realtime earliest;
    bit      found;
    realtime last_edge;
    realtime cycle_time;
    earliest = $realtime + low_ns + 1.0;
    found = 1'b0;

    // Before the first edges, take them from the phase and the period.
    last_edge = (rx_edges == 0) ? real'(rx_phase_ps) / 1000.0 - 16.0 : rx_edge_time;
    cycle_time = (clk_cycle_time > 0.0) ? clk_cycle_time : 2.0 * real'(int'(period_ns * 500.0)) / 1000.0;
    for (int j = 1; j < 64 && !found; j++) begin
      realtime launch_edge;
      realtime low;
      realtime high;
      launch_edge = last_edge + 16.0 * j;
      low = (launch_edge + 0.5 > earliest) ? launch_edge + 0.5 : earliest;
      high = launch_edge + 15.5;
      if (high <= low) begin
        continue;
      end
      if (!on_clk_core) begin
        plan_release = low + (high - low) * real'($urandom_range(1000)) / 1000.0;
        plan_line_probe = -1.0;
        found = 1'b1;
      end else begin
        for (int k = 1; k < 80 && !found; k++) begin
          realtime fall;
          realtime window_low;
          realtime window_high;
          fall = clk_fall_time + k * cycle_time;
          window_low = (fall + 0.2 > low) ? fall + 0.2 : low;
          window_high = (fall + cycle_time / 2.0 - 0.2 < high) ? fall + cycle_time / 2.0 - 0.2 : high;
          if (window_high > window_low) begin
            plan_release = window_low + (window_high - window_low) * real'($urandom_range(1000)) / 1000.0;
            plan_line_probe = fall - 1.0 + probe_delay_edges * cycle_time;
            found = 1'b1;
          end
        end
      end
      plan_probe_edge = rx_edges + j + probe_delay_edges;
    end
    if (!found) begin
      fail("no time found for a reset release");
    end
  endtask

  task automatic wait_until(realtime moment);
    if (moment > $realtime) begin
      #((moment - $realtime) * 1ns);
    end
  endtask

  // Check that rx_reset stays high long enough after a release.
  task automatic check_rx_reset_release(longint release_cycle, string name);
    while (rx_reset_seen === 1'b1 && cycle < release_cycle + 60) begin
      @(negedge clk_core);
    end
    rx_reset_release_cycles = int'(cycle - release_cycle);
    $display("%t rx_reset low %0d cycles after %s rose", $realtime, rx_reset_release_cycles, name);
    if (rx_reset_release_cycles < 18 || rx_reset_release_cycles > 23) begin
      fail($sformatf("rx_reset fell %0d cycles after %s rose", rx_reset_release_cycles, name));
    end
  endtask

  // Hold rst_n (and rx_rst_n with both) low for low_ns from a random point,
  // with a line_sync and a receiver word in the first cycle after it. The
  // probe word would switch every lane off if the cluster took it.
  task automatic core_reset(real low_ns, bit both, bit probes);
    longint release_cycle;
    #($urandom_range(0, 16000) * 1ps);
    plan_reset(low_ns, probes);
    wait_until(plan_release - low_ns);
    rst_n = 1'b0;
    if (both) begin
      rx_rst_n = 1'b0;
    end
    in_core_reset = 1'b1;
    reset_fall_time = $realtime;
    traffic_on = 1'b0;
    line_run = 1'b0;
    flush_receiver();
    if (probes) begin
      rx_probe_word = cluster_config_header(4'h0);
      rx_probe_edge = plan_probe_edge;
      fork
        begin
          wait_until(plan_line_probe);
          line_probe = 1'b1;
        end
      join_none
    end
    wait_until(plan_release);
    if (rx_reset_seen !== 1'b1) begin
      fail("rx_reset low while rst_n is low");
    end
    rst_n = 1'b1;
    rx_rst_n = 1'b1;
    in_core_reset = 1'b0;
    $display("%t %s low for %0.3f ns", $realtime, both ? "rst_n and rx_rst_n" : "rst_n",
             $realtime - reset_fall_time);
    release_cycle = cycle;
    clear_lines();
    reset_reference();
    packet_scan_from = packet_count;
    @(negedge clk_core);
    if (status !== 8'd0) begin
      fail($sformatf("status %h after rst_n", status));
    end
    check_rx_reset_release(release_cycle, "rst_n");
    if (lane_enable_seen !== 4'hf) begin
      fail($sformatf("lane enables %b after rst_n", lane_enable_seen));
    end
    fork
      check_lanes_on(300);
    join_none
  endtask

  // Hold rx_rst_n low alone for low_ns, with a receiver word in the first
  // rx_clk cycle after it.
  longint rx_fall_edge;
  longint rx_resume_taken;

  task automatic rx_reset(real low_ns, bit flush, realtime fall_at = -1.0);
    longint release_cycle;
    bit     was_running;
    if (fall_at < 0.0) begin
      plan_reset(low_ns, 1'b0);
    end else begin
      plan_release = fall_at + low_ns;
      plan_probe_edge = longint'($floor((plan_release - rx_edge_at(1)) / 16.0)) + 1;
    end
    wait_until(plan_release - low_ns);
    was_running = traffic_on;
    rx_rst_n = 1'b0;
    reset_fall_time = $realtime;
    rx_fall_edge = rx_edges;
    traffic_on = 1'b0;

    // The lane enables return to all on at the fall.
    #0.01ns;
    if (lane_enable_now !== 4'hf) begin
      fail($sformatf("lane enables %b just after rx_rst_n fell", lane_enable_now));
    end
    if (flush) begin
      flush_receiver();
    end
    rx_probe_word = cluster_config_header(4'h0);
    rx_probe_edge = plan_probe_edge;
    wait_until(plan_release);
    if (rx_reset_seen !== 1'b1) begin
      fail("rx_reset low while rx_rst_n is low");
    end
    rx_rst_n = 1'b1;
    $display("%t rx_rst_n low for %0.3f ns", $realtime, $realtime - reset_fall_time);
    release_cycle = cycle;
    check_rx_reset_release(release_cycle, "rx_rst_n");
    rx_resume_taken = rx_taken + 1;
    if (flush) begin
      flush_receiver();
    end
    apply_rx_reset(rx_fall_edge, rx_resume_taken);
    for (int s = 0; s < STRIPES; s++) begin
      needs_restart[s] = 1'b1;
    end
    traffic_on = was_running;
    fork
      check_lanes_on(300);
    join_none
  endtask

  // lane enables stay all on
  task automatic check_lanes_on(int count);
    repeat (count) begin
      @(negedge clk_core);
      if (lane_enable_seen !== 4'hf) begin
        fail($sformatf("lane enables %b after a reset", lane_enable_seen));
        break;
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Cases from the reference model

  logic [63:0] meta_memory[16];
  logic [33:0] stream_memory[STREAM_MAX];
  logic [63:0] expect_memory[EXPECT_MAX];
  logic [63:0] packet_memory[PACKET_MAX];
  int          case_lines;

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  // Load a case into the line table and the packet list.
  function automatic bit load_case(string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    if (!file_exists({folder, "meta.hex"}) || !file_exists({folder, "stream.hex"}) ||
        !file_exists({folder, "expect.hex"}) || !file_exists({folder, "packets.hex"})) begin
      fail($sformatf("case %s is missing", name));
      return 1'b0;
    end
    for (int i = 0; i < 16; i++) begin
      meta_memory[i] = '0;
    end
    $readmemh({folder, "meta.hex"}, meta_memory);
    case_lines = int'(meta_memory[0]);
    if (case_lines <= 0 || case_lines > MAX_LINES || meta_memory[2] > STREAM_MAX ||
        meta_memory[5] > PACKET_MAX) begin
      fail($sformatf("case %s: meta out of range", name));
      return 1'b0;
    end
    $readmemh({folder, "stream.hex"}, stream_memory, 0, int'(meta_memory[2]) - 1);
    $readmemh({folder, "expect.hex"}, expect_memory, 0, STRIPES * case_lines * 17 - 1);
    if (meta_memory[5] > 0) begin
      $readmemh({folder, "packets.hex"}, packet_memory, 0, int'(meta_memory[5]) - 1);
    end
    coder.left_reach = int'(meta_memory[4]);
    return 1'b1;
  endfunction

  // Fill the line table from expect.hex.
  function automatic void case_lines_to_table();
    for (int s = 0; s < STRIPES; s++) begin
      for (int n = 0; n < case_lines; n++) begin
        int base;
        base = (s * case_lines + n) * 17;
        line_kind[s][n] = LINE_DATA;
        line_width[s][n] = expect_memory[base][4:0];
        for (int i = 0; i < 16; i++) begin
          line_word[s][n][i] = expect_memory[base+1+i];
        end
      end
    end
  endfunction

  // List the case's packets with their positions in the receiver's count.
  function automatic void case_packets_to_list(longint taken_base);
    packet_count = 0;
    for (int p = 0; p < int'(meta_memory[5]); p++) begin
      logic [63:0] entry;
      longint      index;
      longint      last;
      int          length;
      int          seen;
      entry = packet_memory[p];
      index = longint'(entry[19:0]);
      length = int'(entry[53:47]);
      last = index;
      seen = 0;
      while (last < longint'(meta_memory[2])) begin
        if (stream_memory[last][33]) begin
          seen++;
          if (seen == length + 1) begin
            break;
          end
        end
        last++;
      end
      add_packet(taken_base + index, taken_base + last, entry[23:20], int'(entry[25:24]), entry[26],
                 int'(entry[38:27]), int'(entry[45:39]), stream_memory[index][31:0]);
    end
  endfunction

  // Start the case's stream and lines, counted from the release of reset.
  longint case_base_cycle;

  task automatic start_case(longint release_cycle);
    longint taken_base;
    while (cycle < release_cycle + CASE_START_CYCLES) begin
      @(negedge clk_core);
    end
    case_base_cycle = cycle;
    taken_base = rx_taken + rx_entries.size();
    for (int i = 0; i < int'(meta_memory[2]); i++) begin
      rx_entries.push_back(stream_memory[i]);
    end
    case_packets_to_list(taken_base);
    line_period = int'(meta_memory[1]);
    line_next_cycle = case_base_cycle + longint'(meta_memory[3]);
    line_limit = case_lines;
    line_run = 1'b1;
  endtask

  task automatic finish_case(string name, bit check_status);
    longint limit;
    limit = cycle + longint'(meta_memory[3]) + longint'(case_lines) * longint'(meta_memory[1]) + 1000;
    while (lines_issued < case_lines && cycle < limit) begin
      @(negedge clk_core);
    end
    drain_lines();
    wait_cycles(40);
    if (check_status && status !== meta_memory[6][7:0]) begin
      fail($sformatf("case %s: status %b at the end, expected %b", name, status,
                     meta_memory[6][7:0]));
    end
    if (rx_entries.size() != 0) begin
      fail($sformatf("case %s: %0d stream entries never left the receiver", name,
                     rx_entries.size()));
    end
    $display("%t case %s done: %0d lines, %0d errors so far", $realtime, name, lines_issued, errors);
  endtask

  // Reset both domains and play one case.
  task automatic play_case(string name);
    $display("%t case %s", $realtime, name);
    if (!load_case(name)) begin
      return;
    end
    core_reset(RESET_MIN_NS + $urandom_range(40), 1'b1, 1'b0);
    case_lines_to_table();
    fill_lazy = 1'b0;
    start_case(cycle);
    finish_case(name, 1'b1);
  endtask

  // ------------------------------------------------------------------
  // Runs

  task automatic run_workload(string name);
    int last;
    int first;
    real figure;
    if (!load_case(name)) begin
      return;
    end
    first = int'(meta_memory[8]);
    last = int'(meta_memory[7]);
    figure_first_line = first;
    figure_last_line = last;
    core_reset(RESET_MIN_NS, 1'b1, 1'b0);
    case_lines_to_table();
    fill_lazy = 1'b0;
    start_case(cycle);
    finish_case(name, 1'b1);
    figure = real'(pixels_matched) / (real'(last - first + 1) * real'(meta_memory[1]));
    $display("FIGURE pixels_per_cycle %0.4f", figure);
  endtask

  // Configure all four stripes and start the lines; traffic is optional.
  task automatic start_lines(int period, int widths[STRIPES], int depths[STRIPES],
                             bit enables[STRIPES], bit traffic);
    int settle;
    traffic_on = 1'b0;

    // Lines issued while the configuration travels keep no promise.
    settle = lines_issued + core_cycles(80) / period + 3;
    for (int s = 0; s < STRIPES; s++) begin
      for (int n = out_line; n < settle; n++) begin
        line_kind[s][n] = LINE_SKIP;
      end
      send_stripe_config(s, enables[s], widths[s], depths[s]);
    end
    fill_lazy = 1'b1;
    line_period = period;
    line_limit = MAX_LINES;
    if (!line_run) begin
      line_next_cycle = cycle + 4;
      line_run = 1'b1;
    end
    wait_cycles(64);
    for (int s = 0; s < STRIPES; s++) begin
      next_row[s] = on_time_line();
    end
    traffic_on = traffic;
  endtask

  task automatic start_traffic(int period, int widths[STRIPES]);
    int depths[STRIPES];
    bit enables[STRIPES];
    for (int s = 0; s < STRIPES; s++) begin
      depths[s] = $urandom_range(2, 64);
      enables[s] = 1'b1;
    end
    start_lines(period, widths, depths, enables, 1'b1);
  endtask

  task automatic run_lines(int count);
    int target;
    target = lines_issued + count;
    while (lines_issued < target) begin
      @(negedge clk_core);
    end
  endtask

  // Wait until line n has left the outputs.
  task automatic wait_line_out(int n);
    while (out_line <= n) begin
      @(negedge clk_core);
    end
    wait_cycles(8 * 16 + 4);
  endtask

  // Stop the traffic and let every queued row come out.
  task automatic settle_traffic();
    int last;
    traffic_on = 1'b0;
    last = 0;
    for (int s = 0; s < STRIPES; s++) begin
      if (next_row[s] > last) begin
        last = next_row[s];
      end
    end
    wait_line_out(last + 1);
  endtask

  // Directed run of the bench's own traffic with every kind of reset.
  task automatic run_resets();
    int widths[STRIPES];
    widths = '{1, 2, 2, 1};
    core_reset(RESET_MIN_NS, 1'b1, 1'b1);
    start_traffic(32, widths);
    run_lines(50);

    // rx_rst_n alone, from random points
    for (int i = 0; i < 4; i++) begin
      #($urandom_range(0, 400000) * 1ps);
      $display("%t rx_rst_n alone in traffic", $realtime);
      rx_reset(RESET_MIN_NS, 1'b1);
      run_lines(25);
    end

    // rst_n alone
    #($urandom_range(0, 400000) * 1ps);
    $display("%t rst_n alone in traffic", $realtime);
    core_reset(RESET_MIN_NS, 1'b0, 1'b1);
    start_traffic(32, widths);
    run_lines(40);

    // both together
    #($urandom_range(0, 400000) * 1ps);
    $display("%t rst_n and rx_rst_n together in traffic", $realtime);
    core_reset(RESET_MIN_NS, 1'b1, 1'b1);
    widths = '{2, 1, 1, 2};
    start_traffic(32, widths);
    run_lines(40);
    settle_traffic();
    drain_lines();
  endtask

  // ------------------------------------------------------------------
  // Status flags

  // Wait for status to reach a value.
  task automatic expect_status(logic [7:0] value, int limit_cycles, string what);
    int waited;
    waited = 0;
    while (status !== value && waited < limit_cycles) begin
      @(negedge clk_core);
      waited++;
    end
    if (status !== value) begin
      fail($sformatf("STATUS %s: got %b expected %b", what, status, value));
    end else begin
      $display("%t status %b after %0d cycles: %s", $realtime, status, waited, what);
    end
  endtask

  // Index of the next entry queued at the receiver.
  function automatic longint next_entry();
    return rx_taken + rx_entries.size();
  endfunction

  // Wait for a receive path error that the word of stream entry error_entry
  // raises, and time its flag from the edge that captured that word.
  real rx_error_latency_least = 1000.0;
  real rx_error_latency_most = 0.0;

  task automatic expect_rx_flag(logic [7:0] value, string what, longint error_entry,
                                logic [7:0] mask = 8'hff);
    longint     last;
    int         waited;
    logic [7:0] prior;
    realtime    captured;
    prior = status;
    last = next_entry();
    wait (rx_taken >= last);
    waited = 0;
    while ((status & mask) !== value && waited < core_cycles(40)) begin
      @(negedge clk_core);
      waited++;
    end
    if ((status & mask) !== value) begin
      fail($sformatf("STATUS %s: got %b expected %b under mask %b", what, status, value, mask));
      return;
    end
    $display("%t status %b after %0d cycles: %s", $realtime, status, waited, what);

    // Test mode runs the receive domain on clk_core, so only its own rules apply.
    if (error_entry < 0) begin
      return;
    end
    captured = rx_capture_time(error_entry);
    for (int b = 4; b < 7; b++) begin
      if (value[b] && mask[b] && !prior[b]) begin
        real latency;
        latency = flag_rise_time[b] - captured;
        if (latency < rx_error_latency_least) begin
          rx_error_latency_least = latency;
        end
        if (latency > rx_error_latency_most) begin
          rx_error_latency_most = latency;
        end
        if (latency < rx_error_min_ns || latency > rx_error_max_ns) begin
          fail($sformatf("STATUS %s: flag %0d set %0.2f ns after the capture edge, outside %0.1f to %0.1f",
                         what, b, latency, rx_error_min_ns, rx_error_max_ns));
        end
      end
    end
  endtask

  // Clear the flags and time the clear from the edge that captured its
  // header. No other cluster configuration packet is crossing here.
  real clear_latency_least = 1000.0;
  real clear_latency_most = 0.0;

  task automatic clear_status(string what);
    longint     header;
    logic [7:0] prior;
    header = next_entry();
    send_cluster_config(4'hf);
    wait (rx_taken > header);
    prior = status;
    expect_status(8'd0, core_cycles(100), {"cleared after ", what});
    if (status === 8'd0 && prior !== 8'd0 && !test_mode) begin
      for (int b = 0; b < 8; b++) begin
        if (prior[b]) begin
          check_clear_time(flag_fall_time[b], header, what);
          break;
        end
      end
    end
    wait_cycles(20);
    if (status !== 8'd0) begin
      fail($sformatf("STATUS %b came back after the clear, %s", status, what));
    end
  endtask

  function automatic void check_clear_time(realtime acted, longint header, string what);
    real latency;
    latency = acted - rx_capture_time(header);
    if (latency < clear_latency_least) begin
      clear_latency_least = latency;
    end
    if (latency > clear_latency_most) begin
      clear_latency_most = latency;
    end
    if (latency < clear_min_ns || latency > clear_max_ns) begin
      fail($sformatf("CLEAR %s: acted %0.2f ns after the capture edge, outside %0.1f to %0.1f", what,
                     latency, clear_min_ns, clear_max_ns));
    end
  endfunction

  // Send lane enables that differ from those in force, and time them.
  real lane_latency_least = 1000.0;
  real lane_latency_most = 0.0;

  task automatic change_lanes(logic [3:0] lanes, string what);
    longint header;
    real    latency;
    int     waited;
    header = next_entry();
    send_cluster_config(lanes);
    waited = 0;
    while (lane_enable_now !== lanes && waited < core_cycles(100)) begin
      @(negedge clk_core);
      waited++;
    end
    if (lane_enable_now !== lanes) begin
      fail($sformatf("LANES %s: %b, expected %b", what, lane_enable_now, lanes));
      return;
    end
    latency = lane_change_time - rx_capture_time(header);
    if (latency < lane_latency_least) begin
      lane_latency_least = latency;
    end
    if (latency > lane_latency_most) begin
      lane_latency_most = latency;
    end
    if (latency < lane_min_ns || latency > lane_max_ns) begin
      fail($sformatf("LANES %s: changed %0.2f ns after the capture edge, outside %0.1f to %0.1f", what,
                     latency, lane_min_ns, lane_max_ns));
    end
    wait_cycles(20);
  endtask

  // Wait for flags that a line raises, and check that each rose exactly
  // LINE_FLAG_LATENCY cycles after the line was sampled.
  task automatic expect_line_flags(logic [7:0] value, int line, string what);
    expect_status(value, LINE_FLAG_LATENCY + 40, what);
    for (int b = 0; b < 8; b++) begin
      if (value[b] && flag_rise_cycle[b] != line_cycle[line] + LINE_FLAG_LATENCY) begin
        fail($sformatf("STATUS %s: flag %0d set in cycle %0d, %0d cycles after line %0d, expected %0d",
                       what, b, flag_rise_cycle[b], flag_rise_cycle[b] - line_cycle[line], line,
                       LINE_FLAG_LATENCY));
      end
    end
  endtask

  task automatic send_raw(logic [31:0] word, bit frame);
    rx_entries.push_back({1'b1, frame, word});
  endtask

  // Row packet header of a given length, cut after some payload words.
  task automatic send_short_packet(int s, int length, int sent);
    send_raw(row_header(s, length, 1'b1, 1, 100), 1'b1);
    for (int i = 0; i < sent; i++) begin
      send_raw($urandom, 1'b0);
    end
  endtask

  task automatic overflow_case(int s);
    int     first;
    int     saved_mix;
    longint header;
    first = on_time_line() + 20;
    saved_mix = run_mix;
    run_mix = 1;
    send_row_packet(s, first, 29, 1'b1);
    send_row_packet(s, first + 29, 29, 1'b0);
    wait (rx_entries.size() == 0);
    wait_cycles(core_cycles(40));
    if (status !== 8'd0) begin
      fail($sformatf("STATUS %b before the overflow", status));
    end
    header = next_entry();
    send_row_packet(s, first + 400, 29, 1'b1);
    run_mix = saved_mix;
    for (int r = 0; r < 29; r++) begin
      set_line_blank(s, first + 400 + r, coder.width[s]);
    end
    next_row[s] = first + 58;
    expect_rx_flag(8'h10, $sformatf("overflow on stripe %0d", s), header);
    clear_status("overflow");
    wait_line_out(first + 59);
    expect_line_flags(8'h80 | (8'd1 << s), first + 58, $sformatf("underrun on stripe %0d after its rows", s));
    clear_status("underrun");
  endtask

  task automatic run_status();
    int widths[STRIPES];
    int depths[STRIPES];
    bit enables[STRIPES];
    longint entry;
    widths = '{2, 2, 2, 2};
    depths = '{64, 64, 64, 64};
    enables = '{1, 1, 1, 1};
    core_reset(RESET_MIN_NS, 1'b1, 1'b0);
    start_lines(48, widths, depths, enables, 1'b0);
    expect_status(8'd0, 1, "after reset");

    // header errors of each kind, each set and cleared
    for (int round = 0; round < 4; round++) begin
      logic [31:0] word;
      case (round)
        0: word = 32'hc000_0000;
        1: word = row_header(1, 1, 1'b1, 1, 10) | 32'h0000_1000;
        2: word = row_header(2, 0, 1'b1, 1, 10);
        default: word = stripe_config_header(3, 1'b1, 2, 64) | (32'd1 << 21);
      endcase
      entry = next_entry();
      send_raw(word, 1'b1);
      send_raw($urandom, 1'b0);
      expect_rx_flag(8'h40, $sformatf("header error, kind %0d", round), entry);
      clear_status("header error");
    end

    // frame errors: a short packet, then a stray word
    send_short_packet(3, 5, 2);
    entry = next_entry();
    send_raw(stripe_config_header(3, 1'b1, 2, 64), 1'b1);
    expect_rx_flag(8'h20, "frame error, short packet", entry);
    clear_status("frame error");
    entry = next_entry();
    send_raw($urandom, 1'b0);
    expect_rx_flag(8'h20, "frame error, stray word", entry);
    clear_status("frame error");

    // The cluster configuration that cuts a short packet both raises the
    // frame error and clears, in the same rx_clk cycle.
    send_short_packet(1, 5, 2);
    send_raw(cluster_config_header(4'hf), 1'b1);
    wait_cycles(core_cycles(120));
    if (status !== 8'h20) begin
      fail($sformatf("STATUS %b after a frame error and a clear in one word, expected 00100000",
                     status));
    end
    clear_status("frame error with clear");

    // lane enables off and on again, timed
    change_lanes(4'b0101, "two lanes off");
    change_lanes(4'hf, "every lane on again");

    // underruns, one stripe at a time, then all together
    for (int round = 0; round < 5; round++) begin
      int first;
      logic [7:0] flags;
      first = on_time_line();
      flags = 8'h80;
      for (int s = 0; s < STRIPES; s++) begin
        if (round == 4 || round == s) begin
          send_row_packet(s, first, 2, 1'b1);
          flags[s] = 1'b1;
        end
      end
      wait_line_out(first + 2);
      expect_line_flags(flags, first + 2, "underrun");
      clear_status("underrun");
    end

    // decode errors
    for (int round = 0; round < 5; round++) begin
      int first;
      logic [7:0] flags;
      first = on_time_line();
      flags = 8'h00;
      for (int s = 0; s < STRIPES; s++) begin
        if (round == 4 || round == s) begin
          send_row_packet(s, first, 3, 1'b1, 1);
          flags[s] = 1'b1;
        end
      end
      wait_line_out(first + 3);
      expect_status(flags, 40, "decode error");
      clear_status("decode error");
    end

    // sequence errors by row number
    for (int s = 0; s < STRIPES; s++) begin
      int first;
      first = on_time_line();
      send_row_packet(s, first, 2, 1'b1);
      while (lines_issued <= first + 1) begin
        @(negedge clk_core);
      end
      send_row_packet(s, first + 6, 2, 1'b0);
      for (int r = 0; r < 2; r++) begin
        set_line_blank(s, first + 6 + r, coder.width[s]);
      end
      wait_line_out(first + 8);
      expect_status(8'd1 << s, 40, $sformatf("sequence error on stripe %0d", s));
      clear_status("sequence error");
    end

    // sequence errors by an early line on every stripe
    begin
      int first;
      int early;
      first = on_time_line();
      for (int s = 0; s < STRIPES; s++) begin
        send_row_packet(s, first, 3, 1'b1);
      end
      while (lines_issued <= first + 2) begin
        @(negedge clk_core);
      end
      wait_cycles(4);
      early = lines_issued;
      for (int s = 0; s < STRIPES; s++) begin
        set_line_blank(s, early, 0);
      end
      line_early = 1'b1;
      wait_line_out(early + 1);
      expect_line_flags(8'h0f, early, "sequence error by an early line");
      clear_status("early line");
    end

    // line_sync pulses of 1, 2, 3 and 40 cycles start one line each, and
    // the rows on them come out without an event
    begin
      int first;
      int lengths[4];
      lengths = '{1, 2, 3, 40};
      first = on_time_line();
      for (int s = 0; s < STRIPES; s++) begin
        send_row_packet(s, first, 6, 1'b1);
      end
      foreach (lengths[i]) begin
        while (lines_issued <= first + i) begin
          @(negedge clk_core);
        end
        repeat (lengths[i] - 1) begin
          line_tail.push_back(1'b1);
        end
      end
      $display("%t line_sync of lines %0d to %0d high for 1, 2, 3 and 40 cycles", $realtime,
               first + 1, first + 4);
      wait_line_out(first + 6);
      expect_line_flags(8'h8f, first + 6, "underrun after the rows on long line_sync pulses");
      clear_status("underrun after long line_sync pulses");

      // each pulse moved the numbering on by one: a restart for the next
      // line but one must come out there
      first = on_time_line();
      for (int s = 0; s < STRIPES; s++) begin
        send_row_packet(s, first, 2, 1'b1);
      end
      wait_line_out(first + 2);
      expect_line_flags(8'h8f, first + 2, "underrun after the rows that follow the long pulses");
      clear_status("underrun after the rows that follow the long pulses");
    end

    // high, low for one cycle and high again starts a second line, which
    // is early
    begin
      int first;
      first = on_time_line();
      for (int s = 0; s < STRIPES; s++) begin
        send_row_packet(s, first, 3, 1'b1);
      end
      while (lines_issued <= first + 1) begin
        @(negedge clk_core);
      end
      line_tail = '{1'b0, 1'b1};
      for (int s = 0; s < STRIPES; s++) begin
        set_line_blank(s, first + 3, 0);
      end
      $display("%t line_sync of line %0d high again after one low cycle", $realtime, first + 2);
      wait_line_out(first + 3);
      expect_line_flags(8'h0f, first + 3, "sequence error by a line_sync high again after one low cycle");
      clear_status("line_sync high again after one low cycle");
    end

    // overflow on a queue of each receive SRAM
    overflow_case(0);
    overflow_case(2);
    $display("receive error to flag %0.2f to %0.2f ns, clear %0.2f to %0.2f ns, lanes %0.2f to %0.2f ns",
             rx_error_latency_least, rx_error_latency_most, clear_latency_least, clear_latency_most,
             lane_latency_least, lane_latency_most);
    drain_lines();
  endtask

  // ------------------------------------------------------------------
  // rx_rst_n across commits and handshakes

  // Queue idle cycles, then a packet, right after an rx_clk edge so that its
  // first word leaves exactly four edges later.
  task automatic align_to_rx_edge();
    longint edge_count;
    wait (rx_entries.size() == 0);
    edge_count = rx_edges;
    wait (rx_edges != edge_count);
    for (int i = 0; i < 3; i++) begin
      rx_entries.push_back('0);
    end
  endtask

  // First line at or after the on-time line that stripe s can take.
  function automatic int free_line(int s);
    int first;
    first = on_time_line();
    return (first < next_row[s]) ? next_row[s] : first;
  endfunction

  // Place the fall of rx_rst_n so that rx_frontend captures the last word of
  // the packet at edge E1, E2 or E3 (capture 1 to 3). The receiver keeps
  // sending through the reset, so that words after the fall reach the
  // cluster. With close set, the fall comes 50 ps before E1, else 2 to 14 ns
  // before it, which meets the synchronizer's setup time.
  task automatic window_trial(int s, int capture, bit close, bit configuration);
    int      first;
    int      rows;
    int      packet;
    longint  last_edge;
    realtime fall;
    string   outcome;
    string   kind;
    first = free_line(s);
    rows = 1 + s % 2;
    align_to_rx_edge();
    if (configuration) begin
      send_stripe_config(s, 1'b1, (coder.width[s] == 1) ? 2 : 1, 4);
      packet = packet_count - 1;
      send_row_packet(s, first, rows, 1'b1);
    end else begin
      send_row_packet(s, first, rows, 1'b1);
      packet = packet_count - 1;
    end

    // the last word leaves at edge last_edge and is captured at the next
    last_edge = rx_edges + 1 + (packet_last[packet] - rx_taken);
    fall = rx_edge_at(last_edge + 2 - capture) - (close ? 0.05 : 2.0 + 12.0 * real'($urandom_range(1000)) / 1000.0);
    rx_ignore_reset = 1'b1;
    rx_reset(RESET_MIN_NS, 1'b0, fall);
    rx_ignore_reset = 1'b0;
    if (rx_take_edge[packet_last[packet]] != last_edge) begin
      fail($sformatf("window: last word left at edge %0d, planned %0d", rx_take_edge[packet_last[packet]],
                     last_edge));
    end
    wait_line_out(first + rows);
    outcome = (packet_outcome[packet] == PACKET_KEPT) ? "kept" :
              (packet_outcome[packet] == PACKET_DROPPED) ? "dropped" :
              (free_state[s] == FREE_COMMITTED) ? "either, seen kept" :
              (free_state[s] == FREE_DROPPED) ? "either, seen dropped" : "either, not told";
    kind = configuration ? "stripe configuration" : "row packet";
    $display("%t window: %s on stripe %0d, last word captured at E%0d, fall %0.2f ns before E1: %s",
             $realtime, kind, s, capture, rx_edge_at(rx_fall_edge + 1) - reset_fall_time, outcome);

    // a fresh restart after the reset must come through whole
    first = free_line(s);
    send_row_packet(s, first, 2, 1'b1);
    wait_line_out(first + 2);
  endtask

  task automatic run_sweep();
    int      widths[STRIPES];
    int      depths[STRIPES];
    bit      enables[STRIPES];
    widths = '{1, 1, 1, 1};
    depths = '{4, 4, 4, 4};
    enables = '{1, 1, 1, 1};
    run_mix = 3;
    core_reset(RESET_MIN_NS, 1'b1, 1'b0);
    start_lines(32, widths, depths, enables, 1'b0);

    // rx_rst_n in every cycle around a commit of a short packet
    for (int i = 0; i < 36; i++) begin
      int      s;
      int      first;
      int      rows;
      int      swept;
      realtime due;
      real     offset_ns;
      s = i % STRIPES;
      rows = 1 + (i % 3);
      first = free_line(s);
      offset_ns = -40.0 + 3.9 * i + real'($urandom_range(500)) / 1000.0;
      align_to_rx_edge();
      send_row_packet(s, first, rows, 1'b1);
      swept = packet_count - 1;
      due = $realtime + 64.0 + 16.0 * real'(packet_last[swept] - packet_first[swept]);
      #((due - $realtime + offset_ns) * 1ns);
      rx_reset(RESET_MIN_NS, i % 2 == 0);
      wait_line_out(first + rows);
      $display("%t sweep: rx_rst_n %0.1f ns from the last word of a %0d-word packet on stripe %0d: %s",
               $realtime, offset_ns, packet_last[swept] - packet_first[swept] + 1, s,
               (packet_outcome[swept] == PACKET_KEPT) ? "kept" :
               (packet_outcome[swept] == PACKET_DROPPED) ? "dropped" :
               (free_state[s] == FREE_COMMITTED) ? "either, seen kept" :
               (free_state[s] == FREE_DROPPED) ? "either, seen dropped" : "either, not told");

      // a fresh restart after the reset must come through whole
      first = free_line(s);
      send_row_packet(s, first, 2, 1'b1);
      wait_line_out(first + 2);
    end

    // the last word captured exactly at E1 is kept, at E3 dropped; at E2
    // just before the edge either outcome holds
    for (int i = 0; i < 12; i++) begin
      window_trial(i % STRIPES, 1 + 2 * (i % 2), 1'b0, 1'b0);
    end
    for (int i = 0; i < 4; i++) begin
      window_trial(i, 2, 1'b1, 1'b0);
    end

    // stripe configuration packets hit by the reset
    for (int i = 0; i < 8; i++) begin
      window_trial(i % STRIPES, 2 + i % 2, i < 4, 1'b1);
    end

    // rx_rst_n across the lane enable and clear handshake; the slices'
    // underrun flags come and go, so only the receive flags are compared
    rx_lane_gating = 1'b1;
    for (int i = 0; i < 24; i++) begin
      longint  header;
      realtime captured;
      realtime queued;
      realtime fall;
      real     offset_ns;
      bit      acted;
      bit      lanes_off;
      string   clear_outcome;
      string   lane_outcome;
      int      s;
      int      first;
      send_raw(32'hc000_0000, 1'b1);
      expect_rx_flag(8'h40, "header error before the handshake", next_entry() - 1, 8'h70);
      align_to_rx_edge();
      header = next_entry();
      queued = $realtime;
      lane_off_time = -1.0;
      send_cluster_config((i % 2 == 0) ? 4'b0111 : 4'b1110);

      // the header leaves four edges after the alignment
      captured = rx_edge_at(rx_edges + 5);
      offset_ns = 40.0 + 2.0 * i + real'($urandom_range(500)) / 1000.0;
      fall = captured + offset_ns;
      rx_reset(RESET_MIN_NS, 1'b1, fall);
      if (rx_capture_time(header) != captured) begin
        fail($sformatf("handshake: header captured at %0.3f ns, planned %0.3f", rx_capture_time(header),
                       captured));
      end
      // The clk_core side takes the fall in step, so a clear may still act up
      // to the third edge after it.
      acted = flag_fall_time[6] > queued && flag_fall_time[6] < reset_fall_time + 3.0 * period_ns;
      lanes_off = lane_off_time > queued && lane_off_time < reset_fall_time;
      clear_outcome = acted ? "acted" : "lost";
      lane_outcome = lanes_off ? "changed and back on" : "never changed";
      $display("%t handshake: rx_rst_n %0.1f ns after the capture edge: clear %s, lanes %s", $realtime,
               offset_ns, clear_outcome, lane_outcome);
      if (acted) begin
        check_clear_time(flag_fall_time[6], header, "around rx_rst_n");
      end else if (offset_ns + period_ns > clear_max_ns) begin
        fail($sformatf("handshake: no clear %0.1f ns after the capture edge", offset_ns));
      end
      if (lanes_off) begin
        if (lane_off_time - captured < lane_latency_least) begin
          lane_latency_least = lane_off_time - captured;
        end
        if (lane_off_time - captured > lane_latency_most) begin
          lane_latency_most = lane_off_time - captured;
        end
        if (lane_off_time - captured < lane_min_ns || lane_off_time - captured > lane_max_ns) begin
          fail($sformatf("handshake: lanes changed %0.2f ns after the capture edge",
                         lane_off_time - captured));
        end
      end else if (offset_ns > lane_max_ns) begin
        fail($sformatf("handshake: lanes unchanged %0.1f ns after the capture edge", offset_ns));
      end

      // A clear that acted stays in effect, one that had not is lost.
      repeat (core_cycles(100)) begin
        @(negedge clk_core);
        if (status[6] !== !acted) begin
          fail($sformatf("handshake: header error flag %b after rx_rst_n, clear %s", status[6],
                         clear_outcome));
          break;
        end
      end

      // the handshake works after the reset
      if (acted) begin
        send_raw(32'hc000_0000, 1'b1);
        expect_rx_flag(8'h40, "header error after the reset", next_entry() - 1, 8'h70);
      end
      clear_status("handshake after rx_rst_n");
      s = i % STRIPES;
      first = free_line(s);
      send_row_packet(s, first, 2, 1'b1);
      wait_line_out(first + 2);
    end

    // Lanes switched off stop the link until rx_rst_n turns them on again.
    begin
      int first;
      int s;
      send_cluster_config(4'h0);
      wait (lane_enable_seen == 4'h0);
      $display("%t sweep: every lane off, the link stops", $realtime);
      s = 1;
      first = free_line(s);
      send_row_packet(s, first, 2, 1'b1);
      wait_cycles(core_cycles(200));
      if (rx_entries.size() != 0 || rx_words_lost == 0) begin
        fail("the link did not stop with every lane off");
      end
      rx_reset(RESET_MIN_NS, 1'b1);
      first = free_line(s);
      send_row_packet(s, first, 2, 1'b1);
      wait_line_out(first + 2);
    end
    rx_lane_gating = 1'b0;

    $display("receive error to flag %0.2f to %0.2f ns, clear %0.2f to %0.2f ns, lanes %0.2f to %0.2f ns",
             rx_error_latency_least, rx_error_latency_most, clear_latency_least, clear_latency_most,
             lane_latency_least, lane_latency_most);

    // A last word captured at E2 after a fall that meets the setup of the
    // synchronizer must be dropped.
    for (int i = 0; i < 4; i++) begin
      window_trial(i, 2, 1'b0, 1'b0);
    end
    drain_lines();
  endtask

  // ------------------------------------------------------------------
  // Narrow rows and width changes

  task automatic run_corners();
    int widths[STRIPES];
    int depths[STRIPES];
    bit enables[STRIPES];
    core_reset(RESET_MIN_NS, 1'b1, 1'b0);

    // width one at full rate on one stripe, rows near each other
    widths = '{16, 1, 16, 16};
    depths = '{64, 3, 64, 64};
    enables = '{0, 1, 0, 0};
    run_mix = 2;
    traffic_max_rows = 16;
    traffic_lead = 4;
    traffic_queue_limit = 40;
    start_lines(8, widths, depths, enables, 1'b1);
    run_lines(200);

    // raw rows of width one
    run_mix = 1;
    run_lines(200);

    // pulses of seven cycles, 8 * W cycles apart, start one line each
    line_stretch = 6;
    run_lines(40);
    line_stretch = 0;
    run_lines(4);
    expect_status(8'd0, 1, "width one with seven-cycle line_sync pulses");
    settle_traffic();
    clear_status("underrun at the end of the width-one rows");

    // width two on every stripe
    widths = '{2, 2, 2, 2};
    depths = '{3, 3, 3, 3};
    enables = '{1, 1, 1, 1};
    run_mix = 2;
    traffic_max_rows = 6;
    traffic_lead = 3;
    start_lines(16, widths, depths, enables, 1'b1);
    run_lines(150);

    // pulses of three cycles, 8 * W cycles apart, start one line each
    line_stretch = 2;
    run_lines(40);
    line_stretch = 0;
    run_lines(4);
    expect_status(8'd0, 1, "width two with three-cycle line_sync pulses");
    settle_traffic();

    // a restart ahead of the next row while in step blanks the gap
    traffic_on = 1'b0;
    begin
      int first;
      for (int gap = 1; gap <= 3; gap++) begin
        first = on_time_line();
        for (int s = 0; s < STRIPES; s++) begin
          if (first < next_row[s]) begin
            first = next_row[s];
          end
        end
        for (int s = 0; s < STRIPES; s++) begin
          send_row_packet(s, first, 3, 1'b1);
          send_row_packet(s, first + 3 + gap, 2, 1'b1);
        end
        $display("%t restart %0d rows ahead while in step, lines %0d to %0d", $realtime, gap, first,
                 first + 4 + gap);
        wait_line_out(first + 6 + gap);
      end
    end

    // widen and narrow in step
    widths = '{2, 3, 1, 4};
    depths = '{64, 64, 64, 64};
    run_mix = 0;
    traffic_max_rows = 3;
    traffic_lead = 1;
    start_lines(128, widths, depths, enables, 1'b1);
    run_lines(8);
    for (int s = 0; s < STRIPES; s++) begin
      send_stripe_config(s, 1'b1, 16, 64, 1'b1);
    end
    run_lines(10);
    for (int s = 0; s < STRIPES; s++) begin
      send_stripe_config(s, 1'b1, 1 + s, 64, 1'b1);
    end
    run_lines(8);
    settle_traffic();
    drain_lines();
  endtask

  // ------------------------------------------------------------------
  // Cut rows and restarts on the stripes

  // Raise an early line offset cycles after line n, and return its number.
  task automatic early_after(int n, int offset, output int early);
    while (lines_issued <= n) begin
      @(negedge clk_core);
    end
    wait_cycles(offset - 1);
    line_early = 1'b1;
    wait (!line_early);
    early = lines_issued - 1;
    if (early != n + 1 || line_cycle[early] - line_cycle[n] >= 8 * coder.width[0]) begin
      fail($sformatf("line %0d after line %0d is not early (%0d cycles)", early, n,
                     line_cycle[early] - line_cycle[n]));
    end
  endtask

  // Fail for each packet from first on whose rows are not on time.
  function automatic void check_on_time(int first, string what);
    for (int p = first; p < packet_count; p++) begin
      if (!packet_on_time(p)) begin
        fail($sformatf("%s: packet for line %0d of stripe %0d is not on time", what, packet_first_row[p],
                       packet_stripe[p]));
      end
    end
  endfunction

  // After a clear, the first underrun flag must come from the line with no
  // row, so no earlier line underran.
  task automatic expect_first_underrun(int line, string what);
    expect_status(8'h8f, LINE_FLAG_LATENCY + 40, what);
    if (flag_rise_cycle[7] != line_cycle[line] + LINE_FLAG_LATENCY) begin
      fail($sformatf("STATUS %s: underrun flag set %0d cycles after line %0d, expected %0d", what,
                     flag_rise_cycle[7] - line_cycle[line], line, LINE_FLAG_LATENCY));
    end
  endtask

  // Early lines in step on every stripe, at width four on lines 32 cycles
  // apart. Each trial is a restart of two rows and a packet of four, with a
  // packet of one row after it in odd trials. The early line cuts the
  // first, second or last of the four rows, and the next trial's restart is
  // for the fourth line after the early one, so that the receiver keeps up
  // with the rows that are discarded. Then one-row restarts for an early
  // line R at width one, each with the next restart read ahead. The
  // cluster's line_sync needs a low cycle before each line, so the early
  // lines come 2 to 7 cycles after the line before.
  task automatic run_cut_restart_cluster();
    int widths[STRIPES];
    int depths[STRIPES];
    bit enables[STRIPES];
    int cut_index[3] = '{0, 1, 3};
    int offsets[3] = '{2, 4, 7};
    int restart_row[9];
    int cut[8];
    int row;
    int early;
    int first_packet;
    widths = '{4, 4, 4, 4};
    depths = '{64, 64, 64, 64};
    enables = '{1, 1, 1, 1};

    // Every run has a ranked error mask, so that no row is blank.
    run_mix = 3;
    start_lines(32, widths, depths, enables, 1'b0);
    clear_status("the runs before");

    // queue every trial, each kind of packet on all stripes in turn
    first_packet = packet_count;
    row = on_time_line() + 2;
    for (int trial = 0; trial < 8; trial++) begin
      restart_row[trial] = row;
      cut[trial] = row + 2 + cut_index[trial % 3];
      for (int s = 0; s < STRIPES; s++) begin
        send_row_packet(s, row, 2, 1'b1);
      end
      for (int s = 0; s < STRIPES; s++) begin
        send_row_packet(s, row + 2, 4, 1'b0);
      end
      if (trial % 2 == 1) begin
        for (int s = 0; s < STRIPES; s++) begin
          send_row_packet(s, row + 6, 1, 1'b0);
        end
      end
      for (int s = 0; s < STRIPES; s++) begin
        set_line_blank(s, cut[trial] + 1, 0);
        for (int n = cut[trial] + 2; n <= row + 6; n++) begin
          set_line_blank(s, n, 4);
        end
      end
      row = cut[trial] + 5;
    end
    restart_row[8] = row;
    for (int s = 0; s < STRIPES; s++) begin
      send_row_packet(s, row, 2, 1'b1);
    end
    check_on_time(first_packet, "cut rows");

    // raise the early lines, and time the sequence errors of the first
    for (int trial = 0; trial < 8; trial++) begin
      early_after(cut[trial], 2 + (5 * trial) % 6, early);
      $display("%t cut_restart_cluster: early line %0d cycles after row %0d (row %0d of its packet), restart for line %0d",
               $realtime, line_cycle[early] - line_cycle[cut[trial]], cut[trial], cut_index[trial % 3] + 1,
               restart_row[trial + 1]);
      if (trial == 0) begin
        expect_line_flags(8'h0f, early, "sequence error by an early line that cuts a row");
      end
    end
    wait_line_out(row + 2);
    expect_first_underrun(row + 2, "underrun after the last restart's rows");
    clear_status("the cut rows");

    // one-row restarts for an early line R, with the next restart read ahead
    widths = '{1, 1, 1, 1};
    start_lines(32, widths, depths, enables, 1'b0);
    first_packet = packet_count;
    row = on_time_line() + 1;
    for (int i = 0; i < 3; i++) begin
      for (int s = 0; s < STRIPES; s++) begin
        send_row_packet(s, row + 4 * i + 1, 1, 1'b1);
        send_row_packet(s, row + 4 * i + 2, 2, 1'b1);
        set_line_blank(s, row + 4 * i + 1, 0);
      end
    end
    check_on_time(first_packet, "one-row restarts");
    for (int i = 0; i < 3; i++) begin
      early_after(row + 4 * i, offsets[i], early);
      $display("%t cut_restart_cluster: one-row restart for line %0d, line early %0d cycles after the line before",
               $realtime, early, line_cycle[early] - line_cycle[early - 1]);
      if (i == 0) begin
        expect_line_flags(8'h0f, early, "sequence errors by an early line R of a one-row restart");
      end
    end
    wait_line_out(row + 12);
    expect_first_underrun(row + 12, "underrun after the last one-row restart's rows");
    clear_status("the one-row restarts");
    run_mix = 0;
    drain_lines();
  endtask

  // Every stripe at width 16 on lines 128 cycles apart: a restart of rows
  // R0 and R0 + 1, a packet of row R0 + 2 whose payload ends four or five
  // words late, a stripe configuration to width 10 and a restart of rows
  // R0 + 3 and R0 + 4, all delivered more than 600 cycles before line R0.
  // Line R0 + 4 comes 80 cycles after R0 + 3. Each slice's flag must rise
  // from the decode error on line R0 + 2, and rows R0 + 3 and R0 + 4 must
  // come out at width 10 with no underrun.
  task automatic run_late_restart_cluster();
    int     widths[STRIPES];
    int     depths[STRIPES];
    bit     enables[STRIPES];
    int     first;
    longint delivered;
    longint first_at;
    longint flag_from;
    longint flag_by;
    widths = '{16, 16, 16, 16};
    depths = '{64, 64, 64, 64};
    enables = '{1, 1, 1, 1};
    run_mix = 0;
    start_lines(128, widths, depths, enables, 1'b0);
    clear_status("the runs before");

    // queue the packets, and keep the lines before R0 blank at width 16
    first = lines_issued + 16;
    for (int s = 0; s < STRIPES; s++) begin
      for (int n = lines_issued; n < first; n++) begin
        set_line_blank(s, n, 16);
      end
      send_row_packet(s, first, 2, 1'b1);
    end
    for (int s = 0; s < STRIPES; s++) begin
      send_row_packet(s, first + 2, 1, 1'b0, -1, 4 + s % 2);
    end
    for (int s = 0; s < STRIPES; s++) begin
      send_stripe_config(s, 1'b1, 10, 64, 1'b1);
    end
    for (int s = 0; s < STRIPES; s++) begin
      send_row_packet(s, first + 3, 2, 1'b1);
    end
    delivered = next_entry();
    wait (rx_taken >= delivered);
    first_at = line_next_cycle + longint'(first - lines_issued) * longint'(line_period);
    $display("%t late_restart_cluster: payloads of row %0d four and five words late, every packet delivered %0d cycles before line %0d",
             $realtime, first + 2, first_at - cycle, first);
    if (first_at - cycle <= 600) begin
      fail($sformatf("late_restart_cluster: packets delivered only %0d cycles before line %0d", first_at - cycle,
                     first));
    end

    // line R0 + 4 comes 8W cycles after R0 + 3 at the new width, and is the last
    while (lines_issued <= first + 3) begin
      @(negedge clk_core);
    end
    line_next_cycle = line_cycle[first + 3] + 80;
    line_limit = first + 5;
    wait_line_out(first + 4);

    // Each slice's flag comes from its decode error on line R0 + 2, which a
    // sequence error after it would leave as it is.
    flag_from = line_cycle[first + 2] + LINE_FLAG_LATENCY;
    flag_by = line_cycle[first + 3] + LINE_FLAG_LATENCY;
    if (status !== 8'h0f) begin
      fail($sformatf("STATUS late_restart_cluster: got %b expected 00001111", status));
    end
    for (int s = 0; s < STRIPES; s++) begin
      if (flag_rise_cycle[s] < flag_from || flag_rise_cycle[s] > flag_by) begin
        fail($sformatf("STATUS late_restart_cluster: flag %0d set in cycle %0d, outside %0d to %0d (line %0d)", s,
                       flag_rise_cycle[s], flag_from, flag_by, first + 2));
      end
    end
    $display("%t late_restart_cluster: flags %b, set %0d to %0d cycles after line %0d",
             $realtime, status, flag_rise_cycle[0] - line_cycle[first + 2], flag_rise_cycle[3] - line_cycle[first + 2],
             first + 2);
    clear_status("the late payloads");
    drain_lines();
  endtask

  // ------------------------------------------------------------------
  // Cases with resets in their traffic

  task automatic run_case_resets(string name);
    int third;
    if (!load_case(name)) begin
      return;
    end
    core_reset(RESET_MIN_NS, 1'b1, 1'b1);
    case_lines_to_table();
    fill_lazy = 1'b0;
    start_case(cycle);
    third = case_lines / 3;
    while (lines_issued < third) begin
      @(negedge clk_core);
    end
    #($urandom_range(0, 1000000) * 1ps);
    $display("%t rx_rst_n alone in case %s", $realtime, name);
    rx_reset(RESET_MIN_NS, 1'b0);
    while (lines_issued < 2 * third) begin
      @(negedge clk_core);
    end
    #($urandom_range(0, 1000000) * 1ps);
    $display("%t rst_n alone in case %s, which then starts again", $realtime, name);
    core_reset(RESET_MIN_NS, 1'b0, 1'b1);
    case_lines_to_table();
    start_case(cycle - 1);
    finish_case(name, 1'b1);
  endtask

  // ------------------------------------------------------------------
  // Queue space at its limit

  // Fill queue s behind a restart packet for a distant line, so that its
  // slice stops reading with the queue nearly full. With odd set, a stripe
  // configuration packet that the slice takes at once first moves both
  // pointers of the queue by one word.
  task automatic fill_queue(int s, bit odd);
    core_reset(RESET_MIN_NS, 1'b1, 1'b0);
    wait_cycles(CASE_START_CYCLES);
    if (odd) begin
      send_raw(stripe_config_header(s, 1'b1, 16, 64), 1'b1);
    end

    // two packets of 28 rows of copy left at d = 1, 126 words each
    for (int p = 0; p < 2; p++) begin
      send_raw(row_header(s, 126, p == 0, 28, 1000 + 28 * p), 1'b1);
      for (int w = 0; w < 126; w++) begin
        send_raw('0, 1'b0);
      end
    end
    wait (rx_entries.size() == 0);
    wait_cycles(core_cycles(200));
    if (status !== 8'd0) begin
      fail($sformatf("STATUS %b after filling queue %0d", status, s));
    end
  endtask

  // Send a packet of a header and length words, and tell whether it raised
  // the overflow flag in the time that the specification allows.
  task automatic probe_overflow(logic [31:0] header, int length, output bit overflow);
    longint last;
    send_raw(header, 1'b1);
    for (int w = 0; w < length; w++) begin
      send_raw('0, 1'b0);
    end
    last = rx_taken + rx_entries.size();
    wait (rx_taken >= last);
    overflow = 1'b0;
    repeat (core_cycles(16)) begin
      @(negedge clk_core);
      overflow |= status[4];
    end
    if ((status & 8'hef) !== 8'd0) begin
      fail($sformatf("STATUS %b while probing the queue space", status));
    end
    if (overflow) begin
      clear_status("overflow");
    end
  endtask

  // Free space counts whole words whatever the pointers are, so it must not
  // depend on whether the read pointer is odd or even.
  task automatic run_queue_limits();
    int free_words[STRIPES][2];
    bit overflow;
    for (int s = STRIPES - 1; s >= 0; s--) begin
      for (int odd = 0; odd < 2; odd++) begin
        int count;

        // one-word packets until the queue is full
        fill_queue(s, odd);
        count = 0;
        overflow = 1'b0;
        while (!overflow && count <= 256) begin
          probe_overflow(stripe_config_header(s, 1'b1, 16, 64), 0, overflow);
          if (!overflow) begin
            count++;
          end
        end
        free_words[s][odd] = count;
        $display("%t queue %0d with %s pointers: %0d words free behind a waiting slice", $realtime,
                 s, odd ? "odd" : "even", count);
        if (count < 2 || count > 128) begin
          fail($sformatf("queue %0d: %0d words free, outside 2 to 128", s, count));
          continue;
        end

        // the same space, met by row packets
        fill_queue(s, odd);
        probe_overflow(row_header(s, count, 1'b0, 1, 2000), count, overflow);
        if (!overflow) begin
          fail($sformatf("queue %0d took a packet of %0d words with %0d free", s, count + 1, count));
        end
        probe_overflow(row_header(s, count - 1, 1'b0, 1, 2000), count - 1, overflow);
        if (overflow) begin
          fail($sformatf("queue %0d dropped a packet of %0d words with %0d free", s, count, count));
        end
        probe_overflow(stripe_config_header(s, 1'b1, 16, 64), 0, overflow);
        if (!overflow) begin
          fail($sformatf("queue %0d took a word when full", s));
        end
      end
      if (free_words[s][0] != free_words[s][1]) begin
        fail($sformatf("queue %0d: %0d words free with even pointers, %0d with odd ones", s,
                       free_words[s][0], free_words[s][1]));
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Slice rules at their edges

  int late_counts[3] = '{1, 2, 5};

  // Hold line_sync high from the third rising edge after rst_n rises, or
  // through the whole reset, up to one to three edges past the fourth.
  // The fourth edge is the first that the cluster takes, and it starts
  // line 0 and no other. A restart then comes out on the line of its
  // number.
  task automatic line_across_reset(bit through);
    int widths[STRIPES];
    int depths[STRIPES];
    bit enables[STRIPES];
    int extra;
    int first;
    widths = '{2, 2, 2, 2};
    depths = '{64, 64, 64, 64};
    enables = '{1, 1, 1, 1};
    extra = $urandom_range(1, 3);
    drain_lines();
    fill_lazy = 1'b1;

    // raise line_sync as rst_n falls, or for the third edge after it rises
    @(posedge clk_core);
    line_force = through;
    single_reset(1'b0);
    line_force = 1'b1;

    // start line 0 at the fourth edge
    @(posedge clk_core);
    line_early = 1'b1;
    repeat (extra + 1) begin
      @(posedge clk_core);
    end
    line_force = 1'b0;
    $display("%t line_sync high %s up to %0d edges past the fourth after rst_n rose", $realtime,
             through ? string'("through rst_n") : string'("from the third edge"), extra);
    wait_line_out(0);
    expect_status(8'd0, 1, "line_sync held across rst_n");

    // count the lines by a restart
    start_lines(64, widths, depths, enables, 1'b0);
    first = on_time_line();
    for (int s = 0; s < STRIPES; s++) begin
      send_row_packet(s, first, 3, 1'b1);
    end
    wait_line_out(first + 3);
    expect_line_flags(8'h8f, first + 3, "underrun after the rows that follow a line_sync across rst_n");
    clear_status("line_sync across rst_n");
  endtask

  task automatic run_edges();
    int widths[STRIPES];
    int depths[STRIPES];
    bit enables[STRIPES];
    int first;

    // queue space at its limit, on every queue
    run_queue_limits();

    // rst_n enables every slice again, at width 16
    widths = '{2, 2, 2, 2};
    depths = '{64, 64, 64, 64};
    enables = '{0, 0, 0, 0};
    core_reset(RESET_MIN_NS, 1'b1, 1'b0);
    start_lines(64, widths, depths, enables, 1'b0);
    run_lines(6);
    core_reset(RESET_MIN_NS, 1'b0, 1'b0);
    $display("%t lines after rst_n with no stripe configuration", $realtime);
    fill_lazy = 1'b1;
    line_period = 160;
    line_limit = MAX_LINES;
    line_next_cycle = cycle + 4;
    line_run = 1'b1;
    run_lines(4);

    // disabled slices discard row packets of every kind without an event
    start_lines(64, widths, depths, enables, 1'b0);
    run_lines(12);
    first = on_time_line();
    for (int s = 0; s < STRIPES; s++) begin
      send_row_packet(s, first, 2, 1'b1, 0);
      send_row_packet(s, first + 2, 2, 1'b1);
      send_row_packet(s, first - 10, 2, 1'b1);
      send_row_packet(s, first + 4, 2, 1'b0);
      for (int row = first - 10; row < first + 6; row++) begin
        set_line_blank(s, row, 0);
      end
    end
    $display("%t disabled slices fed row packets for lines %0d to %0d", $realtime, first, first + 5);
    wait_line_out(first + 6);
    expect_status(8'd0, 1, "disabled slices fed row packets");

    // a sequence error, then a restart for the very next line
    enables = '{1, 1, 1, 1};
    start_lines(64, widths, depths, enables, 1'b0);
    first = on_time_line();
    for (int s = 0; s < STRIPES; s++) begin
      send_row_packet(s, first, 3, 1'b1);
      send_row_packet(s, first + 40, 1, 1'b0);
      set_line_blank(s, first + 40, widths[s]);
      send_row_packet(s, first + 3, 3, 1'b1);
    end
    $display("%t sequence error after line %0d, restart at line %0d", $realtime, first + 2,
             first + 3);
    while (out_line <= first + 3) begin
      @(negedge clk_core);
    end
    expect_status(8'h0f, 1, "sequence error between two packets");
    wait_line_out(first + 6);
    expect_status(8'h8f, 40, "underrun after the restart's rows");
    clear_status("sequence error and underrun");

    // payloads that end late by one, two and five words
    foreach (late_counts[i]) begin
      first = on_time_line();
      for (int s = 0; s < STRIPES; s++) begin
        send_row_packet(s, first, 3, 1'b1, -1, late_counts[i]);
        send_row_packet(s, first + 3, 2, 1'b0);
        for (int row = first + 3; row < first + 5; row++) begin
          set_line_blank(s, row, widths[s]);
        end
      end
      $display("%t payloads %0d words late, lines %0d to %0d", $realtime, late_counts[i], first,
               first + 4);
      wait_line_out(first + 4);
      expect_status(8'h0f, 1, "payloads that end late");
      clear_status("late payloads");
    end

    // hold line_sync across rst_n
    line_across_reset(1'b0);
    line_across_reset(1'b1);
    drain_lines();
  endtask

  // ------------------------------------------------------------------
  // Test mode

  realtime clk_rise_time = 0.0;

  always @(posedge clk_core) begin
    clk_rise_time = $realtime;
  end

  // In test mode, hold rst_n, or rx_rst_n alone, low for 80 ns. The release
  // comes 2 ns after a rising clk_core edge, and a receiver word that opens
  // a row packet is held from 0.4 ns after that edge for 16 ns, so the only
  // edge that can take it is the first after the release. Where two clk_core
  // periods are shorter than 16.8 ns, the word ends 0.4 ns before the second
  // edge after that edge instead. With pulse 1 or 2, line_sync is high from
  // the first edge or through the reset, and stays high for more than 8 * W
  // cycles past the second.
  task automatic test_mode_reset(bit core, int s, int pulse = 0);
    realtime earliest;
    realtime edge_time;
    realtime rise;
    realtime period;
    realtime release_time;
    longint  probe_edge;
    int      delay_ps;
    bit      found;
    longint  release_cycle;
    wait (rx_entries.size() == 0);
    @(negedge clk_core);
    period = clk_cycle_time;
    earliest = $realtime + RESET_MIN_NS + 20.0;
    found = 1'b0;
    for (int j = 1; j < 400 && !found; j++) begin
      edge_time = rx_edge_time + 16.0 * j;
      rise = clk_rise_time + period * $ceil((edge_time - clk_rise_time) / period);
      if (rise + 2.0 >= earliest && rise - edge_time >= 0.5 && rise - edge_time <= 1.9) begin
        found = 1'b1;
        probe_edge = rx_edges + j;
        delay_ps = int'((rise - edge_time + 0.4) * 1000.0);
        release_time = rise + 2.0;
      end
    end
    if (!found) begin
      fail("test mode: no time found for a reset release");
      return;
    end
    rx_launch_min_ps = delay_ps;
    rx_launch_max_ps = delay_ps;
    rx_probe_hold_ps = (2.0 * period - 0.8 < 16.0) ? int'((2.0 * period - 0.8) * 1000.0) : 0;
    rx_probe_word = row_header(s, 127, 1'b1, 1, 0);
    rx_probe_edge = probe_edge;

    wait_until(release_time - RESET_MIN_NS);
    if (core) begin
      rst_n = 1'b0;
      in_core_reset = 1'b1;
      line_run = 1'b0;
      line_force = pulse == 2;
    end else begin
      rx_rst_n = 1'b0;
    end
    wait_until(release_time);
    rst_n = 1'b1;
    rx_rst_n = 1'b1;
    in_core_reset = 1'b0;
    if (core && pulse != 0) begin
      line_force = 1'b1;
    end
    release_cycle = cycle;
    $display("%t test mode: %s released, receiver word at %0.3f ns", $realtime,
             core ? "rst_n" : "rx_rst_n", edge_time + real'(delay_ps) / 1000.0);

    // With no synchronizer, a line_sync at the second edge starts a line.
    if (core) begin
      clear_lines();
      reset_reference();
      fill_lazy = 1'b1;
      wait_until(rise + period + 0.1);
      line_early = 1'b1;

      // End a long pulse only after 8 * W cycles, so that a second line
      // that it started would be on time and show a row start.
      if (pulse != 0) begin
        fork
          begin
            repeat (8 * 16 + 2) begin
              @(posedge clk_core);
            end
            line_force = 1'b0;
          end
        join_none
      end
    end

    // taken once, the word opens a packet and raises nothing yet
    wait_cycles(16);
    if (status !== 8'd0) begin
      fail($sformatf("test mode: STATUS %b after a word at one clk_core edge, expected 00000000",
                     status));
    end

    // rx_reset follows the pin by 16 cycles and the receiver's sampling edge
    while (rx_reset_seen === 1'b1 && cycle < release_cycle + 60) begin
      @(negedge clk_core);
    end
    if (cycle - release_cycle != 17) begin
      fail($sformatf("test mode: rx_reset fell %0d cycles after the release", cycle - release_cycle));
    end

    // a header that cannot be used then also cuts the open packet short
    send_raw(32'hc000_0000, 1'b1);
    expect_rx_flag(8'h60, "test mode: header error and the packet that the first edge opened", -1);
    clear_status("test mode");
    rx_probe_edge = -1;
    wait (!line_force);
    drain_lines();
  endtask

  task automatic run_test_mode();
    wait_cycles(20);
    for (int i = 0; i < 8; i++) begin
      test_mode_reset(i % 2 == 0, i % STRIPES, (i / 2) % 3);
    end
    rx_launch_min_ps = 800;
    rx_launch_max_ps = 2500;
    rx_probe_hold_ps = 0;

    // the single slice's history in test mode, at full line rate and slower
    single_reset(1'b1);
    single_test_mode_rows(8, 150);
    single_test_mode_rows(12, 60);
    $display("%t single slice in test mode: %0d lines and %0d events checked", $realtime,
             single_lines_checked, events_checked);
    drain_lines();
  endtask

  // ------------------------------------------------------------------
  // A slice event and a status clear in one cycle

  // Sweep the line whose missing row raises an underrun on stripe 0 across
  // the cycle in which a status clear acts. A header error, raised before
  // the clear, shows the cycle in which it acts. The clear is aimed from
  // the middle of its range, corrected by where the earlier ones acted.
  task automatic run_same_cycle_clear();
    int  widths[STRIPES];
    int  depths[STRIPES];
    bit  enables[STRIPES];
    int  met;
    int  targets[$];
    real late_sum;
    widths = '{2, 2, 2, 2};
    depths = '{64, 64, 64, 64};
    enables = '{1, 0, 0, 0};
    targets = '{-8, -6, -4, -3, -2, -1, 0, 1, 2, -1, 0, 1, 0, 3, 4, 6, 8};
    core_reset(RESET_MIN_NS, 1'b1, 1'b0);
    start_lines(48, widths, depths, enables, 1'b0);
    met = 0;
    late_sum = 0.0;
    foreach (targets[i]) begin
      int      first;
      int      offset;
      int      idle;
      longint  line_at;
      longint  flagged;
      longint  acted;
      longint  aimed;
      longint  entry;
      first = free_line(0);
      send_row_packet(0, first, 1, 1'b1);
      entry = next_entry();
      send_raw(32'hc000_0000, 1'b1);
      expect_rx_flag(8'h40, "header error before the clear", entry);

      // Queue the clear now and place the line after the row, which
      // underruns, so that its flags are due target cycles after the
      // cycle in which the clear is expected to act.
      while (lines_issued <= first) begin
        @(negedge clk_core);
      end
      idle = 0;
      while (1) begin
        aimed = cycle_of(rx_edge_at(rx_edges + idle + 2) + (clear_min_ns + clear_max_ns) / 2.0) +
                longint'(i == 0 ? 0.0 : late_sum / real'(i) + 0.5);
        line_at = aimed + targets[i] - LINE_FLAG_LATENCY;
        if (line_at >= cycle + 2 && line_at >= line_cycle[first] + 16) begin
          break;
        end
        idle++;
      end
      line_next_cycle = line_at;
      for (int n = 0; n < idle; n++) begin
        rx_entries.push_back('0);
      end
      send_cluster_config(4'hf);
      flagged = line_at + LINE_FLAG_LATENCY;
      while (status[6] !== 1'b0 && cycle < flagged + 80) begin
        @(negedge clk_core);
      end
      acted = flag_fall_cycle[6];
      late_sum += real'(acted - aimed);
      while (cycle <= flagged + 2 || cycle <= acted + 2) begin
        @(negedge clk_core);
      end

      // Before the clear the flags are cleared, in its cycle or after it
      // they are set.
      offset = int'(flagged - acted);
      $display("%t same_cycle_clear: underrun flag due in cycle %0d, clear in cycle %0d, offset %0d: flags %b",
               $realtime, flagged, acted, offset, status);
      if (line_cycle[first + 1] != line_at) begin
        fail($sformatf("same_cycle_clear: line in cycle %0d, planned %0d", line_cycle[first + 1], line_at));
      end
      if (flag_rise_cycle[0] != flagged) begin
        fail($sformatf("same_cycle_clear: underrun flag rose in cycle %0d, expected %0d",
                       flag_rise_cycle[0], flagged));
      end
      if (status[0] !== (offset >= 0) || status[7] !== (offset >= 0)) begin
        fail($sformatf("same_cycle_clear: flags %b with the event %0d cycles after the clear", status,
                       offset));
      end
      if (offset == 0) begin
        met++;
        $display("%t same_cycle_clear: offset 0 met the clear in the same cycle, cycle %0d: the underrun flags stay set",
                 $realtime, acted);
      end
      if (status !== 8'd0) begin
        clear_status("same_cycle_clear");
      end
    end
    if (met == 0) begin
      fail("same_cycle_clear: no offset met the clear in the same cycle");
    end
    drain_lines();
  endtask

  // ------------------------------------------------------------------
  // rx_rst_n against the clear of a cluster configuration packet

  // Number of rx_clk edges, 50 to 300, whose span comes closest to a whole
  // number of clk_core periods. Two headers that far apart meet the
  // synchronizer at the same phase, to a few ps at either grade.
  function automatic real clear_shift(int gap);
    real span;
    span = 16.0 * real'(gap);
    return span - clk_period * $floor(span / clk_period + 0.5);
  endfunction

  function automatic int clear_gap();
    int  best;
    real least;
    best = 50;
    least = 1.0e9;
    for (int gap = 50; gap <= 300; gap++) begin
      real shift;
      shift = clear_shift(gap);
      if (shift < 0.0) begin
        shift = -shift;
      end
      if (shift < least - 1.0e-6) begin
        best = gap;
        least = shift;
      end
    end
    return best;
  endfunction

  // index of the last rising clk_core edge at or before t
  function automatic longint rising_edge_index(realtime t);
    return longint'($floor((t - clk_period / 2.0) / clk_period + 1.0e-6));
  endfunction

  // Set the sequence error flag of every stripe with a restart whose first
  // row lies behind its line, then the frame and header error flags.
  task automatic raise_flags();
    for (int s = 0; s < STRIPES; s++) begin
      logic [63:0] words[16];
      int          row;
      row = (lines_issued + 3000) % MAX_LINES;
      coder.start_packet(s, 1'b1);
      void'(coder.random_row(s, row, 1'b0, words));
      coder.packet_words(packet_words);
      packet_words[0] = row_header(s, packet_words.size() - 1, 1'b1, 1, row);
      send_words(4'(TYPE_ROW), s, 1'b1, row, 1);
    end
    send_raw($urandom, 1'b0);
    send_raw(32'hc000_0000, 1'b1);
  endtask

  // trials whose clear was kept or lost, and those at the third edge
  int clear_kept = 0;
  int clear_lost = 0;
  int clear_third = 0;

  // Each trial sends two clears gap rx_clk edges apart, which meet clk_core
  // at the same phase. The first shows the edge at which the second will
  // act, and rx_rst_n falls before_ns ahead of that edge. The flags that
  // were set must be cleared at that edge or kept, all alike.
  task automatic clear_reset_trial(logic [7:0] flags, int gap, real before_ns);
    longint     header;
    realtime    first_capture;
    realtime    second_capture;
    realtime    fall;
    longint     acted;
    longint     clear_edge;
    logic [7:0] seen;
    int         waited;
    int         edge_index;
    bit         cleared;
    string      outcome;

    // set the flags
    if (status !== flags) begin
      raise_flags();
      waited = 0;
      while (status !== flags && waited < core_cycles(300)) begin
        @(negedge clk_core);
        waited++;
      end
      if (status !== flags) begin
        fail($sformatf("clear_reset: flags %b before the clears, expected %b", status, flags));
        return;
      end
    end

    // queue both clears, and the flags again between them
    align_to_rx_edge();
    header = next_entry();
    first_capture = rx_edge_at(rx_edges + 2 + (header - rx_taken));
    send_cluster_config(4'hf);
    repeat (7) begin
      rx_entries.push_back('0);
    end
    raise_flags();
    if (next_entry() > header + gap) begin
      fail($sformatf("clear_reset: %0d entries between the clears, %0d planned", next_entry() - header,
                     gap));
    end
    while (next_entry() < header + gap) begin
      rx_entries.push_back('0);
    end
    send_cluster_config(4'hf);

    // find the edge of the first clear
    waited = 0;
    while (status !== 8'd0 && waited < core_cycles(100)) begin
      @(negedge clk_core);
      waited++;
    end
    if (status !== 8'd0) begin
      fail($sformatf("clear_reset: flags %b after the first clear", status));
      return;
    end
    if (rx_capture_time(header) != first_capture) begin
      fail($sformatf("clear_reset: header captured at %0.3f ns, planned %0.3f", rx_capture_time(header),
                     first_capture));
    end
    acted = rising_edge_index(flag_fall_time[0]);
    for (int b = 0; b < 8; b++) begin
      if (flags[b] && rising_edge_index(flag_fall_time[b]) != acted) begin
        fail($sformatf("clear_reset: the first clear cleared flag %0d at %0.3f ns, flag 0 at %0.3f ns", b,
                       flag_fall_time[b], flag_fall_time[0]));
      end
    end
    check_clear_time(flag_fall_time[0], header, "clear_reset");
    clear_edge = acted + longint'($floor(16.0 * real'(gap) / clk_period + 0.5));
    fall = clk_period / 2.0 + clk_period * real'(clear_edge) - before_ns;
    edge_index = int'(clear_edge - longint'($floor((fall - clk_period / 2.0) / clk_period)));

    // flags set again before the second clear's header and the fall
    second_capture = first_capture + 16.0 * real'(gap);
    wait_until(((second_capture < fall) ? second_capture : fall) - 20.0);
    if (status !== flags) begin
      fail($sformatf("clear_reset: flags %b before the second clear, expected %b", status, flags));
      return;
    end

    // Sample status at the rising edges, where it holds the value of the
    // edge before, also on a netlist with output delays.
    seen = status;
    fork
      rx_reset(RESET_MIN_NS, 1'b1, fall);
      repeat (core_cycles(140)) begin
        @(posedge clk_core);
        if ((status !== flags && status !== 8'd0) || (seen === 8'd0 && status !== 8'd0)) begin
          fail($sformatf("clear_reset: flags %b after %b, set before %b", status, seen, flags));
        end
        seen = status;
      end
    join
    cleared = status === 8'd0;
    if (cleared) begin
      for (int b = 0; b < 8; b++) begin
        if (flags[b] && rising_edge_index(flag_fall_time[b]) != clear_edge) begin
          fail($sformatf("clear_reset: flag %0d cleared at %0.3f ns, the clear's edge is at %0.3f ns", b,
                         flag_fall_time[b], clk_period / 2.0 + clk_period * real'(clear_edge)));
        end
      end
      clear_kept++;
    end else begin
      clear_lost++;
    end
    if (edge_index == 3) begin
      clear_third++;
    end
    outcome = cleared ? "kept" : "lost";
    if (before_ns < 0.0) begin
      $display("%t clear_reset: rx_rst_n falls %0.2f ns after the clear's edge: clear %s", $realtime,
               -before_ns, outcome);
    end else begin
      $display("%t clear_reset: rx_rst_n falls %0.2f ns before the clear's edge, edge %0d after the fall: clear %s",
               $realtime, before_ns, edge_index, outcome);
    end

    // two edges or fewer keep the clear, four or more lose it
    if (edge_index <= 2 && !cleared) begin
      fail($sformatf("clear_reset: clear lost, its edge %0d after the rx_rst_n fall", edge_index));
    end
    if (edge_index >= 4 && cleared) begin
      fail($sformatf("clear_reset: clear kept, its edge %0d after the rx_rst_n fall", edge_index));
    end
  endtask

  // Falls from two clk_core periods after the clear's edge to seven
  // before it, in steps of an eighth of a period.
  task automatic run_clear_reset();
    int         widths[STRIPES];
    int         depths[STRIPES];
    bit         enables[STRIPES];
    logic [7:0] flags;
    int         gap;
    int         first;
    widths = '{1, 1, 1, 1};
    depths = '{64, 64, 64, 64};
    enables = '{1, 1, 1, 1};
    flags = 8'h6f;
    core_reset(RESET_MIN_NS, 1'b1, 1'b0);
    start_lines(64, widths, depths, enables, 1'b0);
    gap = clear_gap();
    $display("%t clear_reset: clears %0d rx_clk edges apart, %0.3f ns from a whole number of periods",
             $realtime, gap, clear_shift(gap));
    for (int i = 0; i < 72; i++) begin
      real step;
      step = real'(i) + 0.05 + 0.9 * real'($urandom_range(1000)) / 1000.0;
      clear_reset_trial(flags, gap, -2.0 * clk_period + step * clk_period / 8.0);
    end
    $display("%t clear_reset: clear kept in %0d trials, lost in %0d, its edge the third after the fall in %0d",
             $realtime, clear_kept, clear_lost, clear_third);
    if (clear_kept < 4 || clear_lost < 4) begin
      fail($sformatf("clear_reset: clear kept in %0d trials and lost in %0d, at least 4 of each wanted",
                     clear_kept, clear_lost));
    end

    // rows come through after the resets
    for (int s = 0; s < STRIPES; s++) begin
      first = free_line(s);
      send_row_packet(s, first, 2, 1'b1);
    end
    $display("%t clear_reset: restarts on every stripe for line %0d", $realtime, first);
    wait_line_out(first + 1);
    drain_lines();
  endtask

  // ------------------------------------------------------------------
  // A slice of its own, driven and observed at its own ports

  localparam int SLICE_ROW_START_LATENCY = 32;
  localparam int SLICE_EVENT_LATENCY = 22;

  logic        single_line_sync = 1'b0;
  logic [31:0] single_link_data = '0;
  logic        single_link_valid = 1'b0;
  logic        single_link_ready;
  logic [7:0]  single_pix_data;
  logic        single_row_start;
  logic [3:0]  single_status;
  logic [1:0]  single_scan_out;

  lid_slice u_single_slice (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (2'b00),
    .scan_out     (single_scan_out),
    .line_sync    (single_line_sync),
    .link_data    (single_link_data),
    .link_valid   (single_link_valid),
    .link_ready   (single_link_ready),
    .pix_data     (single_pix_data),
    .pix_row_start(single_row_start),
    .status       (single_status)
  );

  // link words {valid, word}; an entry without valid leaves one cycle idle
  logic [32:0] single_words[$];
  bit          single_offered = 1'b0;
  bit          single_moved = 1'b0;
  longint      single_queued = 0;
  longint      single_move_cycle[$];

  // A word moves at a rising edge with link_valid and link_ready both high.
  always @(posedge clk_core) begin
    single_moved = single_link_valid && single_link_ready === 1'b1;
    if (single_moved) begin
      single_move_cycle.push_back(cycle);
    end
  end

  always @(negedge clk_core) begin
    logic [32:0] entry;
    if (single_moved) begin
      single_offered = 1'b0;
      single_moved = 1'b0;
    end
    if (!single_offered) begin
      single_link_data = $urandom;
      if (single_words.size() > 0) begin
        entry = single_words.pop_front();
        if (entry[32]) begin
          single_link_data = entry[31:0];
          single_offered = 1'b1;
        end
      end
    end
    single_link_valid = single_offered;
  end

  // line_sync at the slice's own pin; a probe is driven but never counted.
  // Lines come from the schedule, or in the cycles that single_planned lists.
  bit          single_probe = 1'b0;
  bit          single_run = 1'b0;
  longint      single_next_cycle = 0;
  int          single_period = 40;
  int          single_hold = 0;
  int          single_held = 0;
  bit          single_early = 1'b0;
  longint      single_planned[$];
  int          single_lines = 0;
  longint      single_line_cycle[MAX_LINES];
  line_kind_t  single_kind[MAX_LINES];
  logic [4:0]  single_width[MAX_LINES];
  logic [63:0] single_word[MAX_LINES][16];
  int          single_fill_width = 16;

  always @(negedge clk_core) begin
    single_line_sync = single_probe;
    if (single_held > 0 || single_early || (single_planned.size() > 0 && cycle >= single_planned[0]) ||
        (single_run && cycle >= single_next_cycle)) begin
      if (single_kind[single_lines] == LINE_UNSET) begin
        single_kind[single_lines] = LINE_BLANK;
        single_width[single_lines] = (single_held > 0 || single_early) ? 5'd0 : 5'(single_fill_width);
        for (int i = 0; i < 16; i++) begin
          single_word[single_lines][i] = '0;
        end
      end
      single_line_cycle[single_lines] = cycle;
      single_lines++;
      single_line_sync = 1'b1;
      if (single_held > 0) begin
        single_held--;
      end else if (single_early) begin
        single_early = 1'b0;
      end else if (single_planned.size() > 0 && cycle >= single_planned[0]) begin
        if (cycle != single_planned[0]) begin
          fail($sformatf("single slice: line %0d in cycle %0d, planned for %0d", single_lines - 1, cycle,
                         single_planned[0]));
        end
        void'(single_planned.pop_front());
      end else begin
        single_next_cycle += single_period;
        single_held = single_hold;
        single_hold = 0;
      end
    end
  end

  // Expected status events. Each is due by extra cycles after the cycle in
  // which the slice's handling of line bound raises its events, or by
  // cycle extra where bound is negative. An event that a line raises has
  // no earlier cycle. An optional entry may go unmet.
  int     event_bit[$];
  longint event_from[$];
  int     event_bound[$];
  longint event_extra[$];
  bit     event_seen[$];
  bit     event_missed[$];
  bit     event_optional[$];
  longint event_met[$];
  string  event_what[$];
  int     events_checked = 0;
  string  event_names[4] = '{"underrun", "decode error", "sequence error", "restart accepted"};

  function automatic void expect_event(int bit_index, longint from, int bound, longint extra,
                                       string what, bit optional = 1'b0);
    event_bit.push_back(bit_index);
    event_from.push_back(from);
    event_bound.push_back(bound);
    event_extra.push_back(extra);
    event_seen.push_back(1'b0);
    event_missed.push_back(1'b0);
    event_optional.push_back(optional);
    event_met.push_back(-1);
    event_what.push_back(what);
  endfunction

  function automatic void expect_line_event(int bit_index, int line, string what);
    expect_event(bit_index, -1, line, 0, what);
  endfunction

  function automatic void clear_events();
    event_bit.delete();
    event_from.delete();
    event_bound.delete();
    event_extra.delete();
    event_seen.delete();
    event_missed.delete();
    event_optional.delete();
    event_met.delete();
    event_what.delete();
  endfunction

  function automatic longint event_last(int i);
    if (event_bound[i] < 0) begin
      return event_extra[i];
    end
    if (event_bound[i] >= single_lines) begin
      return NEVER;
    end
    return single_line_cycle[event_bound[i]] + SLICE_EVENT_LATENCY + event_extra[i];
  endfunction

  function automatic longint event_first(int i);
    if (event_from[i] >= 0) begin
      return event_from[i];
    end
    return (event_bound[i] < single_lines) ? single_line_cycle[event_bound[i]] + SLICE_EVENT_LATENCY : NEVER;
  endfunction

  always @(negedge clk_core) begin
    if (rst_n && !in_core_reset) begin
      if ($isunknown(single_status)) begin
        fail($sformatf("EVENT single slice: status unknown %b", single_status));
      end else begin
        for (int b = 0; b < 4; b++) begin
          if (single_status[b]) begin
            bit found;
            found = 1'b0;
            for (int i = 0; i < event_bit.size() && !found; i++) begin
              if (!event_seen[i] && event_bit[i] == b && cycle >= event_first(i) && cycle <= event_last(i)) begin
                event_seen[i] = 1'b1;
                event_met[i] = cycle;
                found = 1'b1;
                events_checked++;
                if (verbose) begin
                  $display("%t single slice: %s in cycle %0d (%s), line %0d", $realtime,
                           event_names[b], cycle, event_what[i], single_lines - 1);
                end
              end
            end
            if (!found) begin
              fail($sformatf("EVENT single slice: %s in cycle %0d, line %0d, not expected",
                             event_names[b], cycle, single_lines - 1));
            end
          end
        end
      end
    end
    for (int i = 0; i < event_bit.size(); i++) begin
      if (!event_seen[i] && !event_missed[i] && cycle > event_last(i)) begin
        event_missed[i] = 1'b1;
        if (!event_optional[i]) begin
          fail($sformatf("EVENT single slice: %s missing (%s), due by cycle %0d", event_names[event_bit[i]],
                         event_what[i], event_last(i)));
        end
      end
    end
  end

  // pixel outputs of the single slice
  int          single_out_line = 0;
  int          single_window_line = -1;
  longint      single_window_start = 0;
  bit          single_window_skip = 1'b0;
  logic [63:0] single_capture[16];
  int          single_lines_checked = 0;

  function automatic void single_evaluate();
    int n;
    n = single_window_line;
    for (int i = 0; i < int'(single_width[n]); i++) begin
      logic [63:0] wanted;
      wanted = (single_kind[n] == LINE_DATA) ? single_word[n][i] : 64'd0;
      if (single_capture[i] !== wanted) begin
        fail($sformatf("MISMATCH single slice line %0d word %0d got %016h expected %016h", n, i,
                       single_capture[i], wanted));
      end
    end
    single_lines_checked++;
    single_window_line = -1;
  endfunction

  always @(negedge clk_core) begin
    if (in_core_reset) begin
      if (single_pix_data !== '0 || single_row_start !== 1'b0 || single_status !== '0) begin
        fail($sformatf("single slice outputs %h %b %b in reset", single_pix_data, single_row_start,
                       single_status));
      end
    end else begin
      if ($isunknown(single_pix_data) || $isunknown(single_row_start)) begin
        fail($sformatf("single slice outputs unknown: %b %b", single_row_start, single_pix_data));
      end
      if (single_out_line < single_lines &&
          single_line_cycle[single_out_line] + SLICE_ROW_START_LATENCY == cycle) begin
        int n;
        n = single_out_line;
        single_out_line++;
        if (single_kind[n] == LINE_SKIP) begin
          single_window_skip = 1'b1;
          single_window_line = -1;
        end else begin
          single_window_skip = 1'b0;
          if (single_row_start !== (single_width[n] != 0)) begin
            fail($sformatf("ROW START single slice line %0d got %b expected %b", n, single_row_start,
                           single_width[n] != 0));
          end
          if (single_width[n] != 0) begin
            if (single_window_line >= 0) begin
              fail($sformatf("single slice line %0d starts before line %0d ends", n, single_window_line));
              single_evaluate();
            end
            single_window_line = n;
            single_window_start = cycle;
            for (int i = 0; i < 16; i++) begin
              single_capture[i] = '0;
            end
          end
        end
      end else if (!single_window_skip && single_row_start !== 1'b0) begin
        fail($sformatf("ROW START single slice high outside a line start, cycle %0d", cycle));
      end
      if (single_window_line >= 0) begin
        int offset;
        offset = int'(cycle - single_window_start);
        single_capture[offset/8][8*(offset%8)+:8] = single_pix_data;
        if (offset == 8 * int'(single_width[single_window_line]) - 1) begin
          single_evaluate();
        end
      end else if (!single_window_skip && single_pix_data !== 8'd0) begin
        fail($sformatf("PIXELS single slice %h outside a line, cycle %0d", single_pix_data, cycle));
      end
    end
  end

  // Start a new line numbering for the single slice.
  function automatic void single_clear();
    for (int n = 0; n < MAX_LINES; n++) begin
      single_kind[n] = LINE_UNSET;
      single_width[n] = '0;
    end
    single_lines = 0;
    single_out_line = 0;
    single_window_line = -1;
    single_window_skip = 1'b0;
    single_run = 1'b0;
    single_planned.delete();
    single_words.delete();
    single_offered = 1'b0;
    single_fill_width = 16;
  endfunction

  // encoder and reference decoder of the single slice's rows, as stripe 0
  row_coder single_coder = new();

  function automatic void single_config(bit enable, int width, int depth);
    single_words.push_back({1'b1, stripe_config_header(0, enable, width, depth)});
    single_coder.width[0] = width;
    single_coder.depth[0] = depth;
    single_coder.enable[0] = enable;
  endfunction

  // Queue a row packet for the single slice and set its lines. With
  // accepted set, the restart must raise its event no later than the cycle
  // after the slice handles line first_row. A disabled slice raises none.
  // late_words zero words follow the last row.
  function automatic void single_rows(int first_row, int rows, bit restart, bit accepted = 1'b1,
                                      int bad_row = -1, bit disabled = 1'b0, int late_words = 0);
    logic [63:0] words[16];
    logic [31:0] payload[$];
    int          width;
    bit          broken;
    width = single_coder.width[0];
    single_coder.start_packet(0, restart);
    broken = 1'b0;
    for (int r = 0; r < rows; r++) begin
      int good;
      good = single_coder.random_row(0, first_row + r, r == bad_row, words);

      // lines already issued keep what they showed
      if (first_row + r >= single_lines) begin
        single_kind[first_row + r] = (broken || disabled) ? LINE_BLANK : LINE_DATA;
        single_width[first_row + r] = disabled ? 5'd0 : 5'(width);
        for (int i = 0; i < 16; i++) begin
          single_word[first_row + r][i] = broken ? 64'd0 : words[i];
        end
      end
      if (good < width && !broken) begin
        broken = 1'b1;
        if (!disabled) begin
          expect_event(1, cycle, first_row + r, 8 * width, $sformatf("row %0d", first_row + r));
        end
      end
    end
    single_coder.packet_words(payload);
    for (int i = 0; i < late_words; i++) begin
      payload.push_back('0);
    end
    payload[0] = row_header(0, payload.size() - 1, restart, rows, first_row);
    foreach (payload[i]) begin
      single_words.push_back({1'b1, payload[i]});
    end
    if (restart && accepted && !disabled) begin
      expect_event(3, cycle, first_row, 0, $sformatf("restart at row %0d", first_row));
    end
  endfunction

  // Send a stripe configuration. The lines that it may meet on its way
  // are not compared.
  task automatic single_reconfigure(bit enable, int width, int depth);
    for (int n = single_out_line; n < single_lines + 2; n++) begin
      single_kind[n] = LINE_SKIP;
    end
    single_config(enable, width, depth);
    single_fill_width = enable ? width : 0;
    wait_cycles(2 * single_period);
  endtask

  // Wait until line n has left the single slice.
  task automatic single_wait_line(int n);
    while (single_out_line <= n) begin
      @(negedge clk_core);
    end
    wait_cycles(8 * 16 + 4);
  endtask

  // Hold rst_n low for 80 ns and release it just after a falling clk_core
  // edge. line_sync is high at the single slice's pin at the first two
  // rising edges after the release, where the slice's logic is still in
  // reset, and must be ignored; link_ready must stay low until then.
  task automatic single_reset(bit mode);
    realtime release_time;
    @(negedge clk_core);
    rst_n = 1'b0;
    in_core_reset = 1'b1;
    line_run = 1'b0;
    traffic_on = 1'b0;
    flush_receiver();
    test_mode = mode;
    release_time = $realtime + RESET_MIN_NS;
    while (clk_fall_time + 0.1 < release_time) begin
      @(negedge clk_core);
    end
    #0.5ns;
    rst_n = 1'b1;
    rx_rst_n = 1'b1;
    in_core_reset = 1'b0;
    clear_lines();
    reset_reference();
    packet_scan_from = packet_count;
    single_clear();
    single_coder.reset();
    clear_events();

    // Test mode bypasses the reset synchronizer, so there is no edge to probe.
    if (mode) begin
      $display("%t single slice: rst_n released in test mode", $realtime);
      return;
    end
    single_probe = 1'b1;
    single_line_sync = 1'b1;
    for (int edge_index = 1; edge_index <= 2; edge_index++) begin
      @(posedge clk_core);
      if (single_link_ready !== 1'b0) begin
        fail($sformatf("single slice: link_ready %b at rising edge %0d after rst_n rose",
                       single_link_ready, edge_index));
      end
    end
    single_probe = 1'b0;
    $display("%t single slice: rst_n released, line_sync at the first two edges", $realtime);
  endtask

  // Start lines at the single slice, one every period cycles.
  task automatic single_start(int period, int width, int depth);
    single_config(1'b1, width, depth);
    single_fill_width = width;
    single_period = period;
    wait_cycles(40);
    single_next_cycle = cycle + 1;
    single_run = 1'b1;
  endtask

  // first line whose row can come in time if queued now
  function automatic int single_ahead(int lines);
    return single_lines + lines;
  endfunction

  // Queue a restart packet for its line R, and let a line come early while
  // it waits, lead lines before R. With in_step set, two rows just before
  // bring the slice into step, so that the restart is accepted in step. The
  // accepted restart puts the slice out of step either way, so an early
  // line before R raises nothing and the rows still come out from R. An
  // early R raises a second sequence error when the slice judges the
  // restart again: out of step in the next cycle, in step once the row in
  // progress has been issued, which is before its last pixels leave.
  task automatic single_early_wait(int lead, bit in_step);
    int     first;
    int     early;
    int     accepted;
    bit     discarded;
    longint early_cycle;
    longint judged_by;
    if (in_step) begin
      first = single_ahead(4);
      single_rows(first, 2, 1'b1);
      first += 5;
    end else begin
      first = single_ahead(8);
    end
    early = first - lead;
    discarded = lead == 0;
    single_rows(first, 2, 1'b1);
    accepted = event_bit.size() - 1;
    while (single_lines < early) begin
      @(negedge clk_core);
    end
    wait_cycles(3);

    // the restart must wait when the early line comes
    if (!event_seen[accepted]) begin
      fail($sformatf("single slice: restart for line %0d not accepted before early line %0d", first,
                     early));
    end
    single_early = 1'b1;
    single_kind[early] = LINE_BLANK;
    single_width[early] = '0;
    for (int n = first; n < first + 2; n++) begin
      if (n != early && discarded) begin
        single_kind[n] = LINE_BLANK;
        for (int i = 0; i < 16; i++) begin
          single_word[n][i] = '0;
        end
      end
    end
    wait (single_lines > early);
    early_cycle = single_line_cycle[early];
    if (verbose) begin
      $display("%t single slice: early line %0d sampled at the end of cycle %0d", $realtime, early,
               early_cycle);
    end
    if (discarded) begin
      expect_line_event(2, early, "early line while a restart waits");
    end else begin
      expect_line_event(0, first + 2, "no row after the waiting restart's rows");
    end
    if (lead == 0) begin
      judged_by = early_cycle + SLICE_EVENT_LATENCY + 1;
      if (in_step) begin
        judged_by = single_line_cycle[early - 1] + SLICE_ROW_START_LATENCY +
                    8 * int'(single_width[early - 1]);
      end
      expect_event(2, early_cycle + SLICE_EVENT_LATENCY + 1, -1, judged_by,
                   "early line R, its restart judged again");
    end
    $display("%t single slice: early line %0d while the restart for line %0d waits, %s", $realtime,
             early, first, in_step ? string'("in step") : string'("out of step"));
    single_wait_line(first + 2);
  endtask

  // The slice's own events and lines, each rule once.
  task automatic run_slice_pins();
    int first;
    single_reset(1'b0);
    wait_cycles(4);
    single_start(40, 4, 64);

    // a restart, its rows, and an underrun on the line after them
    first = single_ahead(4);
    single_rows(first, 3, 1'b1);
    expect_line_event(0, first + 3, "no row after a restart's rows");
    $display("%t single slice: restart at line %0d, underrun at line %0d", $realtime, first, first + 3);
    single_wait_line(first + 4);

    // line_sync held for three cycles: the second line raises a sequence
    // error, the third finds the slice out of step
    first = single_ahead(4);
    single_rows(first, 4, 1'b1);
    while (single_lines <= first) begin
      @(negedge clk_core);
    end
    single_hold = 2;
    single_kind[first + 2] = LINE_BLANK;
    single_width[first + 2] = '0;
    single_kind[first + 3] = LINE_BLANK;
    single_width[first + 3] = '0;
    expect_line_event(2, first + 2, "second line of a three-cycle line_sync");
    $display("%t single slice: line_sync of line %0d held for three cycles", $realtime, first + 1);
    single_wait_line(first + 5);

    // a row packet with the wrong first row ends the step
    first = single_ahead(4);
    single_rows(first, 2, 1'b1);
    single_rows(first + 5, 2, 1'b0, 1'b0);
    for (int n = first + 5; n < first + 7; n++) begin
      single_kind[n] = LINE_BLANK;
    end
    expect_event(2, cycle, first + 2, 0, "row packet with the wrong first row");
    $display("%t single slice: rows %0d and %0d, then a packet for row %0d", $realtime, first,
             first + 1, first + 5);
    single_wait_line(first + 7);

    // a decode error in the second row of a restart
    first = single_ahead(4);
    single_rows(first, 3, 1'b1, 1'b1, 1);
    $display("%t single slice: decode error on line %0d", $realtime, first + 1);
    single_wait_line(first + 4);

    // line R comes early while its restart waits
    single_early_wait(0, 1'b0);

    // a restart ahead while in step blanks the gap, one behind is dropped
    first = single_ahead(4);
    single_rows(first, 2, 1'b1);
    single_rows(first + 4, 2, 1'b1);
    single_rows(first - 40, 2, 1'b1, 1'b0);
    expect_event(2, cycle, first + 6, 0, "restart behind the next line");
    $display("%t single slice: restarts at lines %0d, %0d and behind at %0d", $realtime, first,
             first + 4, first - 6);
    single_wait_line(first + 8);

    // a disabled slice takes row packets of every kind without an event
    single_reconfigure(1'b0, 4, 64);
    first = single_ahead(2);
    single_rows(first, 2, 1'b1, 1'b0, 0, 1'b1);
    single_rows(first + 2, 2, 1'b0, 1'b0, -1, 1'b1);
    single_rows(first - 20, 2, 1'b1, 1'b0, -1, 1'b1);
    $display("%t single slice: disabled, fed row packets for lines %0d to %0d", $realtime, first,
             first + 3);
    single_wait_line(first + 8);

    // enabled again, a restart brings it back
    single_reconfigure(1'b1, 2, 64);
    first = single_ahead(4);
    single_rows(first, 4, 1'b1);
    expect_line_event(0, first + 4, "no row after the rows");
    single_wait_line(first + 5);

    // an early line three lines ahead of a waiting restart's line, then
    // early lines while a restart accepted in step waits
    single_early_wait(3, 1'b0);
    single_early_wait(1, 1'b1);
    single_early_wait(0, 1'b1);
    single_run = 1'b0;
    wait_cycles(100);
    $display("%t single slice: %0d lines and %0d events checked", $realtime, single_lines_checked,
             events_checked);
  endtask

  // In test mode the history SRAMs are off. Width-one rows that read only
  // the row above and their own row are served by the forwarding path and
  // the write buffer, and the slots of rows before a restart are empty.
  task automatic single_test_mode_rows(int period, int lines);
    int first;
    int count;
    single_start(period, 1, 64);
    single_coder.run_mix = 4;
    first = single_ahead(40 / period + 4);
    single_rows(first, 4, 1'b1);
    first += 4;
    count = 0;
    while (count < lines) begin
      int rows;
      bit restart;
      if (single_words.size() < 12) begin
        rows = $urandom_range(1, 6);
        restart = $urandom_range(9) == 0;
        if (restart) begin
          first += $urandom_range(0, 2);
        end
        if (first < single_lines + 3) begin
          fail($sformatf("single slice: row %0d queued too late for line %0d", first, single_lines));
        end
        single_rows(first, rows, restart);
        first += rows;
        count += rows;
      end
      @(negedge clk_core);
    end
    expect_line_event(0, first, "no row after the test-mode rows");
    single_wait_line(first + 1);
    single_run = 1'b0;
    single_coder.run_mix = 0;
    wait_cycles(40);
  endtask

  // Return a quarter period after the falling edge of cycle at, once every
  // check of that edge has run.
  task automatic wait_falling_edge(longint at);
    do begin
      @(negedge clk_core);
    end while (cycle < at);
    #(clk_period / 4.0);
  endtask

  // Plan the next line of the single slice in cycle at, after those
  // already planned. An early line shows no row start, and a line without
  // rows is blank at the fill width.
  function automatic void single_line_at(longint at, bit early = 1'b0);
    int n;
    n = single_lines + single_planned.size();
    if (early) begin
      single_kind[n] = LINE_BLANK;
      single_width[n] = '0;
    end else if (single_kind[n] == LINE_UNSET) begin
      single_kind[n] = LINE_BLANK;
      single_width[n] = 5'(single_fill_width);
    end
    if (single_kind[n] == LINE_BLANK) begin
      for (int i = 0; i < 16; i++) begin
        single_word[n][i] = '0;
      end
    end
    if (at <= cycle || (single_planned.size() > 0 && at <= single_planned[$])) begin
      fail($sformatf("single slice: line %0d planned for cycle %0d in cycle %0d", n, at, cycle));
    end
    single_planned.push_back(at);
  endfunction

  // Plan count lines of the single slice, period cycles apart.
  function automatic void single_lines_at(longint first_at, int period, int count);
    for (int i = 0; i < count; i++) begin
      single_line_at(first_at + longint'(period) * i);
    end
  endfunction

  // Mark the lines from first to last as blank, with a row start at width.
  function automatic void single_blank(int first, int last, int width);
    for (int n = first; n <= last; n++) begin
      single_kind[n] = LINE_BLANK;
      single_width[n] = 5'(width);
      for (int i = 0; i < 16; i++) begin
        single_word[n][i] = '0;
      end
    end
  endfunction

  // Width one in step, rows on lines 8 cycles apart and an early line 3
  // cycles after the line of row 4, the last row of its packet. Row 5 has
  // a packet of its own, and a restart for row 6 follows. With offer at 0
  // or more, that restart is queued offer cycles after the early line's
  // event, else with the rest.
  task automatic early_restart_packets(int offer);
    int     first;
    longint start;
    longint early;
    first = single_lines;
    start = cycle + 295;
    early = start + 35;
    single_lines_at(start, 8, 5);
    single_line_at(early, 1'b1);
    single_line_at(start + 235);
    single_line_at(start + 247);
    single_line_at(start + 259);
    single_rows(first, 3, 1'b1);
    single_rows(first + 3, 2, 1'b0);
    single_rows(first + 5, 1, 1'b0);
    single_blank(first + 5, first + 5, 0);
    expect_line_event(2, first + 5, "early line after the last row of a packet");
    if (offer >= 0) begin
      wait_falling_edge(early + SLICE_EVENT_LATENCY + offer);
    end
    single_rows(first + 6, 3, 1'b1);
    single_wait_line(first + 8);
    $display("%t early_restart: early line %0d, restart for line %0d %s", $realtime, first + 5, first + 6,
             (offer < 0) ? "queued with the rows" : $sformatf("offered %0d cycles after the event", offer));
  endtask

  // Wait until line n of the single slice has left its outputs.
  task automatic single_wait_out(int n);
    while (single_out_line <= n) begin
      @(negedge clk_core);
    end
    wait_cycles(8 * int'(single_width[n]) + 8);
  endtask

  // Two rows in step on lines 8W cycles apart and an early line offset
  // cycles after the second. A restart of two rows for the line after the
  // early line and a restart behind follow, queued with the rows or offer
  // cycles after the second row's line. Line R comes 48 cycles later than
  // it must, so that a late offer still leaves the restart well ahead of
  // it. Only the first restart's rows may come out, and the early line
  // raises its sequence error unless the slice accepted the restart before
  // it handled that line.
  task automatic early_restart_sweep(int width, int offset, int offer);
    int     first;
    int     restart_row;
    int     accepted;
    int     period;
    int     early_index;
    longint start;
    longint early;
    longint early_event;
    string  offered;
    string  judged;
    period = 8 * width;
    first = single_lines;
    restart_row = first + 3;
    start = cycle + 60;
    early = start + period + offset;
    early_event = early + SLICE_EVENT_LATENCY;
    single_lines_at(start, period, 2);
    single_line_at(early, 1'b1);
    single_lines_at(early + period + 48, period, 3);
    single_rows(first, 2, 1'b1);
    accepted = -1;
    fork
      begin
        if (offer >= 0) begin
          wait_falling_edge(start + period + offer);
        end
        single_rows(restart_row, 2, 1'b1);
        accepted = event_bit.size() - 1;
        expect_event(3, cycle, restart_row, 0, "restart judged again", 1'b1);
        single_rows(first - 16, 2, 1'b1, 1'b0);
        expect_event(2, early_event + 1, restart_row + 2, 0, "restart behind the next row");
      end
      begin
        wait_falling_edge(early_event - 1);
        early_index = -1;
        if (accepted < 0 || !event_seen[accepted]) begin
          expect_event(2, early_event, -1, early_event, "early line after the last row", 1'b1);
          early_index = event_bit.size() - 1;
        end

        // A restart judged in the cycle that handles the early line may
        // count as before it or after it.
        wait_falling_edge(early_event);
        if (early_index >= 0 && !event_seen[early_index] && single_status[3] !== 1'b1) begin
          fail($sformatf("EVENT single slice: sequence error missing (early line %0d), due in cycle %0d",
                         first + 2, early_event));
        end
      end
    join
    single_wait_out(restart_row + 2);
    offered = (offer < 0) ? "queued with the rows" : $sformatf("offered %0d cycles after line %0d", offer, first + 1);
    judged = !event_seen[accepted] ? "not accepted" :
             $sformatf("accepted %0d cycles after the early line's event", event_met[accepted] - early_event);
    $display("%t early_restart: width %0d, early line %0d %0d cycles after line %0d, restart %s, %s",
             $realtime, width, first + 2, offset, first + 1, offered, judged);
  endtask

  // Early lines in step against the restart that follows them.
  int early_restart_offers[4] = '{0, 1, 2, 4};

  task automatic run_early_restart();
    int offers[2][$];
    offers[0] = '{-1, 14, 17, 20, 23, 26, 29};
    offers[1] = '{-1, 16, 22, 28, 34};
    single_reset(1'b0);
    wait_cycles(4);
    single_config(1'b1, 1, 64);
    single_fill_width = 1;
    wait_cycles(8);

    // restart read ahead, and offered after the early line
    early_restart_packets(-1);
    foreach (early_restart_offers[i]) begin
      early_restart_packets(early_restart_offers[i]);
    end

    // every offset of the early line, with the restart read ahead or
    // offered about the end of the row in progress
    for (int width = 1; width <= 2; width++) begin
      single_config(1'b1, width, 64);
      single_fill_width = width;
      for (int offset = 1; offset < 8 * width; offset++) begin
        foreach (offers[width - 1][i]) begin
          early_restart_sweep(width, offset, offers[width - 1][i]);
        end
      end
    end
    wait_cycles(40);
    $display("%t early_restart: %0d lines and %0d events checked", $realtime, single_lines_checked,
             events_checked);
  endtask

  // Width one in step, a configuration that keeps it, a packet of one row,
  // then a configuration to width five and two rows of that width, on lines
  // 48 cycles apart. The second configuration may be a disable instead, and
  // the one-row packet a restart.
  task automatic config_order_trial(bit switch_off, bit restart);
    int     first;
    int     count;
    longint start;
    first = single_lines;
    start = cycle + 120;
    single_config(1'b1, 1, 64);
    single_rows(first, 2, 1'b1);
    single_config(1'b1, 1, 64);
    single_rows(first + 2, 1, restart);
    if (switch_off) begin
      single_config(1'b0, 1, 64);
      single_blank(first + 3, first + 5, 0);
      count = 6;
    end else begin
      single_config(1'b1, 5, 64);
      single_rows(first + 3, 2, 1'b0);
      count = 5;
    end
    single_lines_at(start, 48, count);
    single_wait_line(first + count - 1);
    $display("%t config_order: row %0d at width 1%s, then %s", $realtime, first + 2,
             restart ? " in a restart" : "", switch_off ? "disabled" : "rows at width 5");
  endtask

  task automatic run_config_order();
    single_reset(1'b0);
    wait_cycles(4);
    config_order_trial(1'b0, 1'b0);
    config_order_trial(1'b1, 1'b0);
    config_order_trial(1'b0, 1'b1);
    config_order_trial(1'b1, 1'b1);
    config_order_trial(1'b0, 1'b0);
    wait_cycles(40);
    $display("%t config_order: %0d lines and %0d events checked", $realtime, single_lines_checked,
             events_checked);
  endtask

  // One-row packets with configurations that change nothing between them,
  // all queued 400 cycles before the first line, on lines 8W + slack
  // cycles apart. Every row must come out.
  task automatic config_burst_trial(int width, int configs, int slack);
    int     first;
    longint start;
    first = single_lines;
    start = cycle + 400;
    single_config(1'b1, width, 64);
    single_rows(first, 1, 1'b1);
    for (int r = 1; r < 4; r++) begin
      repeat (configs) begin
        single_config(1'b1, width, 64);
      end
      single_rows(first + r, 1, 1'b0);
    end
    single_lines_at(start, 8 * width + slack, 4);
    single_wait_line(first + 3);
    $display("%t config_burst: width %0d, %0d configurations between rows, lines %0d cycles apart",
             $realtime, width, configs, 8 * width + slack);
  endtask

  task automatic run_config_burst();
    single_reset(1'b0);
    wait_cycles(4);
    for (int configs = 1; configs <= 3; configs++) begin
      config_burst_trial(16, configs, 0);
    end
    config_burst_trial(4, 3, 0);
    config_burst_trial(16, 8, 8);
    config_burst_trial(4, 8, 8);
    config_burst_trial(4, 32, 128);
    wait_cycles(40);
    $display("%t config_burst: %0d lines and %0d events checked", $realtime, single_lines_checked,
             events_checked);
  endtask

  // Two rows in step on lines 8W cycles apart and a restart for the next
  // row queued with them; line R comes spacing cycles after the last row's
  // line. Both sequence errors must come, the first in the cycle after the
  // slice handles line R, and no row of the restart. It may be accepted
  // before line R, never after.
  task automatic early_line_restart_trial(int width, int spacing);
    int     first;
    int     restart_row;
    int     period;
    int     accepted;
    longint start;
    longint early;
    longint early_event;
    longint judged_by;
    period = 8 * width;
    first = single_lines;
    restart_row = first + 2;
    start = cycle + 80;
    early = start + period + spacing;
    early_event = early + SLICE_EVENT_LATENCY;
    judged_by = start + period + SLICE_ROW_START_LATENCY + period;
    single_rows(first, 2, 1'b1);
    single_rows(restart_row, 2, 1'b1, 1'b0);
    single_blank(restart_row + 1, restart_row + 1, width);
    single_lines_at(start, period, 2);
    single_line_at(early, 1'b1);
    single_line_at(early + period);
    expect_event(3, cycle, -1, early_event, "restart for line R", 1'b1);
    accepted = event_bit.size() - 1;
    expect_event(2, early_event, -1, early_event, "early line R");
    expect_event(2, early_event + 1, -1, judged_by, "early line R, its restart judged again");
    single_wait_out(restart_row + 1);
    $display("%t early_line_restart: width %0d, line R %0d %0d cycles after line %0d, restart %s", $realtime,
             width, restart_row, spacing, first + 1,
             event_seen[accepted] ? $sformatf("accepted in cycle %0d", event_met[accepted]) : "not accepted");
  endtask

  task automatic run_early_line_restart();
    int widths[3] = '{1, 2, 4};
    single_reset(1'b0);
    wait_cycles(4);
    foreach (widths[i]) begin
      single_config(1'b1, widths[i], 64);
      single_fill_width = widths[i];
      for (int spacing = 1; spacing < 8 * widths[i]; spacing++) begin
        early_line_restart_trial(widths[i], spacing);
      end
    end
    wait_cycles(40);
    $display("%t early_line_restart: %0d lines and %0d events checked", $realtime, single_lines_checked,
             events_checked);
  endtask

  // Width four on lines 32 cycles apart. Each trial is a restart of two
  // rows and a packet of seven, with a packet of one row after it in odd
  // trials. An early line comes 1 to 7 cycles after the line of the first,
  // fourth or last of the seven rows, while the slice has not yet read the
  // last runs of that row. The row must come out whole and without an
  // underrun, the rest of its packet and the packet after it are discarded,
  // and the next trial's restart, for the second line after the early one,
  // must bring its rows out. Trials of two and three packets alternate, so
  // that the cut packet's count from reset takes every value modulo four.
  task automatic cut_restart_rows();
    int     cut_index[3] = '{0, 3, 6};
    int     restart_row[9];
    int     accepted[9];
    int     cut[8];
    int     offset[8];
    int     row;
    longint at;
    longint cut_at;
    single_config(1'b1, 4, 64);
    single_fill_width = 4;
    row = single_lines;
    at = cycle + 100;

    // queue every trial and plan its lines
    for (int trial = 0; trial < 8; trial++) begin
      restart_row[trial] = row;
      cut[trial] = row + 2 + cut_index[trial % 3];
      offset[trial] = 1 + (3 * trial) % 7;
      single_rows(row, 2, 1'b1);
      accepted[trial] = event_bit.size() - 1;
      single_rows(row + 2, 7, 1'b0);
      if (trial % 2 == 1) begin
        single_rows(row + 9, 1, 1'b0);
      end
      single_blank(cut[trial] + 2, row + 8 + trial % 2, 4);
      single_lines_at(at, 32, cut[trial] - row + 1);
      cut_at = at + 32 * (cut[trial] - row);
      single_line_at(cut_at + offset[trial], 1'b1);
      single_line_at(cut_at + 32);
      expect_line_event(2, cut[trial] + 1, $sformatf("early line after row %0d", cut[trial]));
      row = cut[trial] + 3;
      at = cut_at + 64;
    end

    // last restart, and the underrun after its rows
    restart_row[8] = row;
    single_rows(row, 2, 1'b1);
    accepted[8] = event_bit.size() - 1;
    single_lines_at(at, 32, 3);
    expect_line_event(0, row + 2, "no row after the last restart");

    for (int trial = 0; trial < 8; trial++) begin
      int next;
      next = trial + 1;
      single_wait_out(restart_row[next] + 1);
      $display("%t cut_restart: early line %0d cycles after row %0d (row %0d of its packet), restart for line %0d %s",
               $realtime, offset[trial], cut[trial], cut_index[trial % 3] + 1, restart_row[next],
               !event_seen[accepted[next]] ? "not accepted" :
               $sformatf("accepted %0d cycles before its line was handled",
                         single_line_cycle[restart_row[next]] + SLICE_EVENT_LATENCY - 1 - event_met[accepted[next]]));
    end
    single_wait_out(row + 2);
  endtask

  // Width one on lines 32 cycles apart. A restart of one row for line R
  // and a restart of two rows for R + 1 are queued together, so that the
  // slice has read the second when line R comes early and the first is
  // judged again. Both sequence errors must come, and the second restart
  // must bring its rows out on R + 1 and R + 2.
  task automatic cut_restart_single_run();
    int     offsets[3] = '{1, 4, 7};
    int     row;
    longint at;
    longint early_event;
    single_config(1'b1, 1, 64);
    single_fill_width = 1;
    row = single_lines;
    at = cycle + 100;
    foreach (offsets[i]) begin
      single_rows(row + 1, 1, 1'b1);
      single_rows(row + 2, 2, 1'b1);
      single_line_at(at);
      single_line_at(at + offsets[i], 1'b1);
      single_lines_at(at + 32, 32, 2);
      early_event = at + offsets[i] + SLICE_EVENT_LATENCY;
      expect_line_event(2, row + 1, "early line R of a one-row restart");
      expect_event(2, early_event + 1, -1, early_event + 1, "one-row restart judged again");
      row += 4;
      at += 96;
    end
    single_line_at(at);
    expect_line_event(0, row, "no row after the last restart");
    for (int i = 0; i < 3; i++) begin
      single_wait_out(row - 4 * (2 - i) - 1);
      $display("%t cut_restart: one-row restart for line %0d, line early %0d cycles after the line before",
               $realtime, row - 4 * (3 - i) + 1, offsets[i]);
    end
    single_wait_out(row);
  endtask

  // Early lines that cut a row with runs still to read, and a one-row
  // restart judged again with the next restart read ahead. Every run has
  // a ranked error mask, so that no row is blank and every packet has a
  // known length.
  task automatic run_cut_restart();
    single_reset(1'b0);
    wait_cycles(4);
    single_coder.run_mix = 3;
    cut_restart_rows();
    cut_restart_single_run();
    single_coder.run_mix = 0;
    wait_cycles(40);
    $display("%t cut_restart: %0d lines and %0d events checked", $realtime, single_lines_checked,
             events_checked);
  endtask

  // ------------------------------------------------------------------
  // Restarts against an underrun and against a payload that ends late

  // Leave the single slice's link idle for idle cycles before the word at
  // index at of its queue.
  function automatic void single_pause(int at, int idle);
    logic [32:0] held[$];
    held = single_words;
    single_words.delete();
    foreach (held[i]) begin
      if (i == at) begin
        repeat (idle) begin
          single_words.push_back('0);
        end
      end
      single_words.push_back(held[i]);
    end
  endfunction

  // Offer every queued word of the single slice's link at half rate.
  function automatic void single_half_rate();
    logic [32:0] held[$];
    held = single_words;
    single_words.delete();
    foreach (held[i]) begin
      single_words.push_back('0);
      single_words.push_back(held[i]);
    end
  endfunction

  // A cycle as an offset from a named one, such as n + 3 or n - 14.
  function automatic string cycle_from(string name, longint at, longint base);
    return (at < base) ? $sformatf("%s - %0d", name, base - at) : $sformatf("%s + %0d", name, at - base);
  endfunction

  // trials of the last sweep whose restart was judged before the missing
  // row's line, and those in which that line underran
  int underrun_restart_before = 0;
  int underrun_restart_after = 0;

  // Width W in step, rows R0 and R0 + 1 of a restart on lines 48 cycles
  // apart, and no row for line R0 + 2, which is sampled in cycle n. The
  // header of a restart of two rows for line R0 + 5 moves at the edge that
  // ends cycle n + offer. With pause_after above 0 the link stops after
  // that many words of it, at most all but the last, and offers the next
  // in cycle n + resume. With spread set, lines R0 + 3 to R0 + 6 come 128,
  // 256, 432 and 432 + 8W cycles after line R0 + 2, else 48, 88, 128 and
  // 128 + 8W.
  task automatic underrun_restart_trial(int width, int offer, int pause_after = 0, int resume = 0,
                                        bit spread = 1'b0);
    int     first;
    int     restart_row;
    int     accepted;
    int     underrun;
    int     moved;
    int     words;
    longint start;
    longint missing_at;
    longint handled_event;
    bit     judged_before;
    string  offered;
    string  seen;
    first = single_lines;
    restart_row = first + 5;
    single_config(1'b1, width, 64);
    single_fill_width = width;
    single_rows(first, 2, 1'b1);
    start = cycle + 40;
    missing_at = start + 96;
    handled_event = missing_at + SLICE_EVENT_LATENCY;
    single_lines_at(start, 48, 3);
    if (spread) begin
      single_line_at(missing_at + 128);
      single_line_at(missing_at + 256);
      single_lines_at(missing_at + 432, 8 * width, 2);
    end else begin
      single_line_at(missing_at + 48);
      single_line_at(missing_at + 88);
      single_lines_at(missing_at + 128, 8 * width, 2);
    end
    expect_event(0, handled_event, -1, handled_event, $sformatf("no row for line %0d", first + 2), 1'b1);
    underrun = event_bit.size() - 1;
    accepted = -1;
    fork
      begin
        wait_falling_edge(missing_at + offer - 1);
        if (single_words.size() != 0) begin
          fail($sformatf("underrun_restart: %0d words still queued where the restart is due",
                         single_words.size()));
        end
        moved = single_move_cycle.size();
        single_rows(restart_row, 2, 1'b1);
        accepted = event_bit.size() - 1;
        words = single_words.size();
        if (pause_after >= words) begin
          pause_after = words - 1;
        end
        if (pause_after > 0) begin
          single_pause(pause_after, resume - offer - pause_after);
        end
      end

      // A restart judged in the cycle that handles the line counts as
      // accepted before it, and that line then raises nothing.
      begin
        wait_falling_edge(handled_event);
        judged_before = accepted >= 0 && event_seen[accepted] && event_met[accepted] <= handled_event;
        if (judged_before && event_seen[underrun]) begin
          fail($sformatf("EVENT single slice: underrun in cycle %0d (line %0d), its restart accepted before that line in cycle %0d",
                         handled_event, first + 2, event_met[accepted]));
        end else if (!judged_before && !event_seen[underrun]) begin
          fail($sformatf("EVENT single slice: underrun missing (line %0d without a row), due in cycle %0d",
                         first + 2, handled_event));
        end
      end
    join
    if (judged_before) begin
      underrun_restart_before++;
    end else begin
      underrun_restart_after++;
    end
    single_wait_out(restart_row + 1);

    offered = $sformatf("header and %0d word%s moved in %s to %s", words - 1, (words == 2) ? "" : "s",
                        cycle_from("n", single_move_cycle[moved], missing_at),
                        cycle_from("n", single_move_cycle[moved + words - 1], missing_at));
    if (pause_after > 0) begin
      offered = {offered, $sformatf(", paused after %0d word%s up to n + %0d", pause_after,
                                    (pause_after == 1) ? "" : "s", resume)};
    end
    seen = event_seen[underrun] ? "underrun in n + 22" : "no underrun";
    seen = {seen, event_seen[accepted] ? {", restart accepted in ", cycle_from("n", event_met[accepted], missing_at)} :
                                         ", restart not accepted"};
    $display("%t underrun_restart: width %0d, line %0d without a row in n = %0d, restart for line %0d: %s; %s",
             $realtime, width, first + 2, missing_at, restart_row, offered, seen);
  endtask

  // A restart read while the line before it underruns. The sweep runs the
  // header from 12 cycles before the slice handles that line to 2 after,
  // which takes it from judged before the line to read after the underrun.
  localparam int UNDERRUN_OFFER_FIRST = 9;
  localparam int UNDERRUN_OFFER_LAST = 23;

  task automatic run_underrun_restart();
    single_reset(1'b0);
    wait_cycles(4);

    // width one with lines R0 + 3 to R0 + 6 spread out, then every offer
    // at each width
    underrun_restart_trial(1, 16, 0, 0, 1'b1);
    for (int width = 1; width <= 4; width++) begin
      underrun_restart_before = 0;
      underrun_restart_after = 0;
      for (int offer = UNDERRUN_OFFER_FIRST; offer <= UNDERRUN_OFFER_LAST; offer++) begin
        underrun_restart_trial(width, offer);
      end
      if (underrun_restart_before == 0 || underrun_restart_after == 0) begin
        fail($sformatf("underrun_restart: width %0d, %0d restarts judged before the line and %0d after, the sweep misses one side",
                       width, underrun_restart_before, underrun_restart_after));
      end
    end

    // the link pauses inside the restart until after the line
    for (int width = 1; width <= 4; width++) begin
      for (int pause_after = 1; pause_after <= 3; pause_after++) begin
        underrun_restart_trial(width, -14, pause_after, 22);
      end
    end
    wait_cycles(40);
    $display("%t underrun_restart: %0d lines and %0d events checked", $realtime, single_lines_checked,
             events_checked);
  endtask

  // Width 16 in step: a restart of rows R0 and R0 + 1, a packet of row
  // R0 + 2 with late whole words after the row, configs stripe
  // configurations to width 10, and a restart of rows R0 + 3 and R0 + 4,
  // all queued 484 cycles before line R0 + 3. Lines R0 to R0 + 3 come 128
  // cycles apart, in m to m + 384, and line R0 + 4 8W cycles after R0 + 3.
  // Row R0 + 2 must come out whole and raise its decode error on its own
  // line, and the restart must then be accepted for the next line. The
  // restart's runs follow restart_mix.
  task automatic late_restart_trial(int late, int configs, bit half_rate, int restart_mix = 0);
    int     first;
    int     width;
    int     error;
    int     accepted;
    longint start;
    longint error_from;
    string  seen;
    first = single_lines;
    width = (configs > 0) ? 10 : 16;
    if (single_coder.width[0] != 16) begin
      single_config(1'b1, 16, 64);
    end
    single_fill_width = 16;
    single_rows(first, 2, 1'b1);
    single_rows(first + 2, 1, 1'b0, 1'b1, -1, 1'b0, late);
    expect_event(1, cycle, first + 3, 0, $sformatf("payload of row %0d ends %0d words late", first + 2, late));
    error = event_bit.size() - 1;
    repeat (configs) begin
      single_config(1'b1, width, 64);
    end
    single_fill_width = width;
    single_coder.run_mix = restart_mix;
    single_rows(first + 3, 2, 1'b1);
    single_coder.run_mix = 0;
    accepted = event_bit.size() - 1;
    if (half_rate) begin
      single_half_rate();
    end
    start = cycle + 100;
    single_lines_at(start, 128, 4);
    single_line_at(start + 384 + 8 * width);
    single_wait_out(first + 4);

    // the decode error belongs to the line of the late row
    error_from = single_line_cycle[first + 2] + SLICE_EVENT_LATENCY;
    if (event_seen[error] && event_met[error] < error_from) begin
      fail($sformatf("EVENT single slice: decode error of the late payload in cycle %0d, before line %0d raises events in %0d",
                     event_met[error], first + 2, error_from));
    end
    seen = event_seen[error] ? $sformatf("decode error in m + %0d", event_met[error] - start) : "no decode error";
    seen = {seen, event_seen[accepted] ? $sformatf(", restart accepted in m + %0d", event_met[accepted] - start) :
                                         ", restart not accepted"};
    $display("%t late_restart: row %0d ends %0d word%s late, %0d configurations, link at %s rate, %s restart, line %0d handled in m + 405: %s",
             $realtime, first + 2, late, (late == 1) ? "" : "s", configs, half_rate ? "half" : "full",
             (restart_mix == 1) ? "raw" : "mixed", first + 3, seen);
  endtask

  task automatic run_late_restart();
    single_reset(1'b0);
    wait_cycles(4);

    // one word late before two configurations first, then every lateness
    // against zero to two configurations, then one word late at half rate
    late_restart_trial(1, 2, 1'b0);
    for (int late = 1; late <= 5; late++) begin
      for (int configs = 0; configs <= 2; configs++) begin
        late_restart_trial(late, configs, 1'b0);
      end
    end
    for (int configs = 0; configs <= 2; configs++) begin
      late_restart_trial(1, configs, 1'b1);
    end

    // a restart of raw runs only, whose first run takes three words
    for (int late = 1; late <= 5; late++) begin
      late_restart_trial(late, 0, 1'b0, 1);
    end
    wait_cycles(40);
    $display("%t late_restart: %0d lines and %0d events checked", $realtime, single_lines_checked,
             events_checked);
  endtask

  // ------------------------------------------------------------------
  // A wrong first row, and a restart against its own underrun

  // status events of the single slice, in order
  longint     single_event_cycle[$];
  logic [3:0] single_event_bits[$];

  always @(negedge clk_core) begin
    if (rst_n && !in_core_reset && !$isunknown(single_status) && single_status != 4'd0) begin
      single_event_cycle.push_back(cycle);
      single_event_bits.push_back(single_status);
    end
  end

  // error count at each cycle in which it rose
  longint error_cycle[$];
  int     error_total[$];

  always @(errors) begin
    error_cycle.push_back(cycle);
    error_total.push_back(errors);
  end

  // Errors found from cycle from up to, not including, to.
  function automatic int errors_between(longint from, longint to);
    int earlier;
    int reached;
    earlier = 0;
    reached = 0;
    foreach (error_cycle[i]) begin
      if (error_cycle[i] < from) begin
        earlier = error_total[i];
      end
      if (error_cycle[i] < to) begin
        reached = error_total[i];
      end
    end
    return reached - earlier;
  endfunction

  // Cycles of one kind of event from cycle from up to, not including, to.
  function automatic void single_events_in(int bit_index, longint from, longint to, ref longint found[$]);
    found.delete();
    foreach (single_event_cycle[i]) begin
      if (single_event_bits[i][bit_index] && single_event_cycle[i] >= from && single_event_cycle[i] < to) begin
        found.push_back(single_event_cycle[i]);
      end
    end
  endfunction

  // The same window as text, each event of the kinds in mask as an offset
  // from a named cycle.
  function automatic string single_events_text(longint from, longint to, string name, longint base,
                                               logic [3:0] mask = 4'hf);
    string text;
    text = "";
    foreach (single_event_cycle[i]) begin
      if (single_event_cycle[i] >= from && single_event_cycle[i] < to) begin
        for (int b = 0; b < 4; b++) begin
          if (single_event_bits[i][b] && mask[b]) begin
            text = {text, (text == "") ? "" : ", ", event_names[b], " in ",
                    cycle_from(name, single_event_cycle[i], base)};
          end
        end
      end
    end
    return (text == "") ? "no event" : text;
  endfunction

  // Offer the single slice's queued words from index at on at half rate.
  function automatic void single_half_rate_from(int at);
    logic [32:0] held[$];
    held = single_words;
    single_words.delete();
    foreach (held[i]) begin
      if (i >= at) begin
        single_words.push_back('0);
      end
      single_words.push_back(held[i]);
    end
  endfunction

  // words between row R - 1 and the restart for row R
  typedef struct {
    int payload;
    int ahead;
    int behind;
    bit half_rate;
    int next_width;
  } wrong_row_split_t;

  // The next trial's first line comes this much later than 8W after line
  // R + 1, so that its restart is judged in time also at half rate.
  localparam int WRONG_ROW_GAP = 24;

  int wrong_row_offsets[4] = '{698, 1, 4095, 2047};
  int wrong_row_trials = 0;
  int wrong_row_failed = 0;

  // Width W from reset. Each trial is a restart of rows R - 2 and R - 1, a
  // row packet whose first row is not row R, with its payload and with
  // stripe configurations that keep the width ahead of it or behind it,
  // and a restart of rows R and R + 1. Every word is queued 80 cycles
  // before the first line, and the lines of a trial come 8W cycles apart.
  // The wrong row's sequence error must come once row R - 1 has been
  // issued, and the restart must be accepted no later than the cycle after
  // the slice handles line R.
  task automatic wrong_row_width(int width);
    wrong_row_split_t splits[$];
    longint           line_at[$];
    int               row_width[$];
    int               failed;
    int               shown;
    int               errors_before;
    int               first_sequence;
    int               last_sequence;
    int               least_margin[2];
    int               most_margin[2];
    longint           at;
    longint           checked_from;

    // list every split at full and at half rate, two with configurations
    // ahead of the wrong packet, and a last one that changes the width
    for (int half = 0; half <= 1; half++) begin
      for (int words = 1; words <= 6; words++) begin
        for (int configs = 0; configs <= 6 - words; configs++) begin
          splits.push_back('{words, 0, configs, half[0], width});
        end
      end
    end
    splits.push_back('{1, 5, 0, 1'b0, width});
    splits.push_back('{2, 1, 3, 1'b1, width});
    splits.push_back('{1, 0, 5, width[0], width % 16 + 1});

    single_reset(1'b0);
    wait_cycles(4);
    single_config(1'b1, width, 64);
    single_fill_width = width;
    single_event_cycle.delete();
    single_event_bits.delete();
    errors_before = errors;

    // queue every trial and plan its lines
    checked_from = cycle;
    at = cycle + 80;
    foreach (splits[i]) begin
      int row;
      int queued;
      int wrong;
      row = 4 * i + 2;
      queued = single_words.size();
      single_rows(row - 2, 2, 1'b1);
      repeat (splits[i].ahead) begin
        single_config(1'b1, width, 64);
      end
      wrong = (row + wrong_row_offsets[i % 4]) % 4096;
      single_words.push_back({1'b1, row_header(0, splits[i].payload, 1'b0, 1 + i % 4, wrong)});
      repeat (splits[i].payload) begin
        single_words.push_back({1'b1, 32'($urandom)});
      end
      for (int c = 1; c <= splits[i].behind; c++) begin
        single_config(1'b1, (c == splits[i].behind) ? splits[i].next_width : width, 64);
      end
      single_rows(row, 2, 1'b1);
      if (splits[i].half_rate) begin
        single_half_rate_from(queued);
      end
      for (int n = 0; n < 4; n++) begin
        single_line_at(at);
        line_at.push_back(at);
        row_width.push_back((n < 2) ? width : splits[i].next_width);
        at += 8 * row_width[$];
      end
      at += WRONG_ROW_GAP;
      expect_event(2, line_at[row - 1] + SLICE_EVENT_LATENCY + 8 * (width - 1), row, 0,
                   $sformatf("row packet for row %0d after row %0d", wrong, row - 1));
    end
    single_wait_out(line_at.size() - 1);

    // Judge each trial by the events from the line of row R - 1 on, and by
    // the checks up to the end of line R + 1. The next trial's restart is
    // accepted after line R + 1 is handled.
    failed = 0;
    shown = 0;
    first_sequence = 1 << 30;
    last_sequence = -1;
    least_margin = '{1 << 30, 1 << 30};
    most_margin = '{-1, -1};
    foreach (splits[i]) begin
      int     row;
      longint m;
      longint from;
      longint to;
      longint earliest;
      longint limit;
      longint sequence_errors[$];
      longint accepted[$];
      longint underruns[$];
      longint decode_errors[$];
      longint checked_to;
      int     checks;
      bit     good;
      row = 4 * i + 2;
      m = line_at[row - 1];
      from = m + SLICE_EVENT_LATENCY - 1;
      to = (i + 1 < splits.size()) ? line_at[row + 3] + SLICE_EVENT_LATENCY - 1 : NEVER;
      earliest = m + SLICE_EVENT_LATENCY + 8 * (width - 1);
      limit = line_at[row] + SLICE_EVENT_LATENCY;
      single_events_in(2, from, to, sequence_errors);
      single_events_in(3, from, line_at[row + 1] + SLICE_EVENT_LATENCY - 1, accepted);
      single_events_in(0, from, to, underruns);
      single_events_in(1, from, to, decode_errors);
      checked_to = line_at[row + 1] + SLICE_ROW_START_LATENCY + 8 * row_width[row + 1] + 1;
      checks = errors_between(checked_from, checked_to);
      checked_from = checked_to;
      good = sequence_errors.size() == 1 && sequence_errors[0] >= earliest && sequence_errors[0] <= limit &&
             accepted.size() == 1 && accepted[0] <= limit && underruns.size() == 0 && decode_errors.size() == 0 &&
             checks == 0;
      wrong_row_trials++;
      if (good) begin
        if (sequence_errors[0] - m < first_sequence) begin
          first_sequence = int'(sequence_errors[0] - m);
        end
        if (sequence_errors[0] - m > last_sequence) begin
          last_sequence = int'(sequence_errors[0] - m);
        end
        if (limit - accepted[0] < least_margin[splits[i].half_rate]) begin
          least_margin[splits[i].half_rate] = int'(limit - accepted[0]);
        end
        if (limit - accepted[0] > most_margin[splits[i].half_rate]) begin
          most_margin[splits[i].half_rate] = int'(limit - accepted[0]);
        end
      end else begin
        string seen;
        string later;
        failed++;
        wrong_row_failed++;
        seen = single_events_text(from, line_at[row + 1] + SLICE_EVENT_LATENCY - 1, "m", m);
        later = single_events_text(line_at[row + 1] + SLICE_EVENT_LATENCY - 1, to, "m", m, 4'b0111);
        if (later != "no event") begin
          seen = {seen, ", ", later};
        end
        if (checks > 0) begin
          seen = {seen, $sformatf(", %0d checks failed", checks)};
        end
        if (shown < 4) begin
          shown++;
          $display("%t wrong_row_restart: FAILED width %0d, packet for row %0d where row %0d is due, %0d payload word%s, %0d configuration%s ahead and %0d behind, %s rate, line %0d in m = %0d: %s; restart due by %s",
                   $realtime, width, (row + wrong_row_offsets[i % 4]) % 4096, row, splits[i].payload,
                   (splits[i].payload == 1) ? "" : "s", splits[i].ahead, (splits[i].ahead == 1) ? "" : "s",
                   splits[i].behind, splits[i].half_rate ? "half" : "full", row - 1, m, seen,
                   cycle_from("m", limit, m));
        end
      end
    end
    $display("%t wrong_row_restart: width %0d, %0d trials, lines %0d cycles apart, line R handled in m + %0d: sequence error in m + %0d to m + %0d, restart accepted %0d to %0d cycles before its limit at full rate, %0d to %0d at half rate; %0d trials and %0d checks failed",
             $realtime, width, splits.size(), 8 * width, 8 * width + SLICE_EVENT_LATENCY - 1, first_sequence,
             last_sequence, least_margin[0], most_margin[0], least_margin[1], most_margin[1], failed,
             errors - errors_before);
  endtask

  // After a row packet with the wrong first row, an on-time restart for the
  // next line, at every width.
  task automatic run_wrong_row_restart();
    wrong_row_trials = 0;
    wrong_row_failed = 0;
    for (int width = 1; width <= 16; width++) begin
      wrong_row_width(width);
    end
    wait_cycles(40);
    $display("%t wrong_row_restart: %0d trials, %0d failed; %0d lines and %0d events checked", $realtime,
             wrong_row_trials, wrong_row_failed, single_lines_checked, events_checked);
  endtask

  int underrun_own_trials = 0;
  int underrun_own_failed = 0;

  // Width W, rows R0 and R0 + 1 of a restart on lines 8W cycles apart, and
  // line R0 + 2 8W + 40 cycles later, in cycle n. The header of a restart
  // of rows for R0 + 2 + distance moves lead cycles before the slice
  // handles line R0 + 2, with early_words of its payload, and the rest of
  // the payload waits until n + 61. The underrun of line R0 + 2 must drop a
  // restart that holds that row, with no event. A restart for a later row
  // is read after the packet of the failed row, so it is kept, and its
  // rows come out from n + 100 + 8W on.
  task automatic underrun_own_trial(int width, int lead, int distance, int rows, int early_words,
                                    output bit good);
    int     first;
    int     restart_row;
    int     offer;
    int     moved;
    int     errors_before;
    longint start;
    longint missing_at;
    longint handled_event;
    longint from;
    longint to;
    longint underruns[$];
    longint accepted[$];
    longint sequence_errors[$];
    longint decode_errors[$];
    string  header;
    string  held;
    errors_before = errors;
    first = single_lines;
    restart_row = first + 2 + distance;
    offer = SLICE_EVENT_LATENCY - 1 - lead;
    single_rows(first, 2, 1'b1);
    start = cycle + 40;
    missing_at = start + 16 * width + 40;
    handled_event = missing_at + SLICE_EVENT_LATENCY;
    single_lines_at(start, 8 * width, 2);
    single_line_at(missing_at);
    if (distance > 0) begin
      single_lines_at(missing_at + 100 + 8 * width, 8 * width, distance + 1);
    end
    expect_event(0, handled_event, -1, handled_event, $sformatf("no row ready for line %0d", first + 2));

    // offer the header and early words, then the rest after the line
    wait_falling_edge(missing_at + offer - 1);
    if (single_words.size() != 0 || single_offered) begin
      fail($sformatf("underrun_own_restart: %0d words still queued where the restart is due",
                     single_words.size() + single_offered));
    end
    moved = single_move_cycle.size();
    single_rows(restart_row, rows, 1'b1, distance > 0);
    if (distance == 0) begin
      single_blank(first + 2, first + 2, width);
    end
    if (early_words > single_words.size() - 2) begin
      fail($sformatf("underrun_own_restart: payload of %0d words, %0d to move before the line",
                     single_words.size() - 1, early_words));
    end
    single_pause(1 + early_words, 60 - offer - early_words);
    if (distance > 0) begin
      single_wait_out(restart_row + 1);
    end else begin
      wait_falling_edge(missing_at + 260);
    end

    // check the cycle in which the header moved
    header = (single_move_cycle.size() > moved) ? cycle_from("n", single_move_cycle[moved], missing_at) : "never";
    if (single_move_cycle.size() <= moved || single_move_cycle[moved] != missing_at + offer) begin
      fail($sformatf("underrun_own_restart: header moved in %s, planned for %s", header,
                     cycle_from("n", missing_at + offer, missing_at)));
    end

    // judge the events after the first restart's
    from = start + SLICE_EVENT_LATENCY + 1;
    to = cycle + 1;
    single_events_in(0, from, to, underruns);
    single_events_in(1, from, to, decode_errors);
    single_events_in(2, from, to, sequence_errors);
    single_events_in(3, from, to, accepted);
    good = underruns.size() == 1 && underruns[0] == handled_event && decode_errors.size() == 0 &&
           sequence_errors.size() == 0 && errors == errors_before;
    if (distance > 0) begin
      good &= accepted.size() == 1 && accepted[0] <= single_line_cycle[restart_row] + SLICE_EVENT_LATENCY;
    end else begin
      good &= accepted.size() == 0;
    end
    underrun_own_trials++;
    if (!good) begin
      underrun_own_failed++;
    end
    if (distance > 0 || early_words > 0 || !good) begin
      held = (early_words == 0) ? "payload" : $sformatf("payload after %0d word%s", early_words,
                                                        (early_words == 1) ? "" : "s");
      $display("%t underrun_own_restart: %swidth %0d, line %0d in n = %0d, restart of %0d row%s for line %0d, header moved in %s, %s from n + 61: %s%s",
               $realtime, good ? "" : "FAILED ", width, first + 2, missing_at, rows, (rows == 1) ? "" : "s",
               restart_row, header, held, single_events_text(from, to, "n", missing_at),
               (errors == errors_before) ? "" : $sformatf(", %0d checks failed", errors - errors_before));
    end
  endtask

  // A restart whose header has been read, and whose payload has not, when
  // a line that it holds underruns.
  task automatic run_underrun_own_restart();
    int widths[5] = '{1, 2, 3, 4, 16};
    underrun_own_trials = 0;
    underrun_own_failed = 0;
    foreach (widths[i]) begin
      int failed;
      bit good;
      single_reset(1'b0);
      wait_cycles(4);
      single_config(1'b1, widths[i], 64);
      single_fill_width = widths[i];
      single_event_cycle.delete();
      single_event_bits.delete();

      // offer the header in every cycle from 30 to 5 before the line is handled
      failed = 0;
      for (int lead = 30; lead >= 5; lead--) begin
        underrun_own_trial(widths[i], lead, 0, 2, 0, good);
        failed += !good;
      end
      $display("%t underrun_own_restart: width %0d, restart of 2 rows for the line, header 30 to 5 cycles before the line is handled: %0d of 26 trials failed",
               $realtime, widths[i], failed);

      // Three rows of raw runs, one or two payload words before the line.
      // Neither is enough for the first run, which takes 69 bits.
      single_coder.run_mix = 1;
      for (int early_words = 1; early_words <= 2; early_words++) begin
        underrun_own_trial(widths[i], 12, 0, 3, early_words, good);
      end
      single_coder.run_mix = 0;

      // keep restarts for the next line and the line after
      for (int distance = 1; distance <= 2; distance++) begin
        underrun_own_trial(widths[i], 10, distance, 2, 0, good);
      end
    end
    wait_cycles(40);
    $display("%t underrun_own_restart: %0d trials, %0d failed; %0d lines and %0d events checked", $realtime,
             underrun_own_trials, underrun_own_failed, single_lines_checked, events_checked);
  endtask

  // ------------------------------------------------------------------
  // Main

  initial begin
    int   timeout_us;
    $timeformat(-9, 1, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("probe_delay=%d", probe_delay_edges));
    verbose = $test$plusargs("verbose");

    void'($urandom(seed));
    rx_phase_ps = $urandom_range(15999);
    rx_clock_run = 1'b1;

    // make a falling edge on both resets
    #1ns;
    rst_n = 1'b0;
    rx_rst_n = 1'b0;
    in_core_reset = 1'b1;
    clear_lines();
    reset_reference();
    single_clear();

    // Test mode changes only while rst_n is low. The flops capture with
    // scan_en at 0, as in the capture cycles of a scan test, so the run
    // also holds on netlists that carry scan flops.
    if (test_name == "test_mode") begin
      test_mode = 1'b1;
    end
    $display("test %s seed %0d period %0.4f ns rx phase %0d ps", test_name, seed, period_ns,
             rx_phase_ps);
    case (test_name)
      "workload": begin
        string name;
        name = "workload";
        void'($value$plusargs("case=%s", name));
        run_workload(name);
      end
      "resets": run_resets();
      // The sign-off bench takes twelve runs at most, so the runs of one
      // level's faults go with the runs of the same pins.
      "status": begin
        run_status();
        run_clear_reset();
      end
      "sweep": run_sweep();
      "corners": begin
        run_corners();
        run_cut_restart_cluster();
        run_late_restart_cluster();
      end
      "cut_restart_cluster": begin
        core_reset(RESET_MIN_NS, 1'b1, 1'b0);
        run_cut_restart_cluster();
      end
      "late_restart_cluster": begin
        core_reset(RESET_MIN_NS, 1'b1, 1'b0);
        run_late_restart_cluster();
      end
      "edges": run_edges();
      "test_mode": run_test_mode();
      "same_cycle_clear": run_same_cycle_clear();
      "slice_pins": begin
        run_slice_pins();
        run_early_restart();
        run_config_order();
        run_config_burst();
        run_early_line_restart();
        run_cut_restart();
        run_underrun_restart();
        run_late_restart();
        run_wrong_row_restart();
        run_underrun_own_restart();
      end
      "early_restart": run_early_restart();
      "config_order": run_config_order();
      "config_burst": run_config_burst();
      "early_line_restart": run_early_line_restart();
      "cut_restart": run_cut_restart();
      "underrun_restart": run_underrun_restart();
      "late_restart": run_late_restart();
      "wrong_row_restart": run_wrong_row_restart();
      "underrun_own_restart": run_underrun_own_restart();
      "clear_reset": run_clear_reset();
      "case_resets": begin
        string name;
        name = "reset_traffic";
        void'($value$plusargs("case=%s", name));
        run_case_resets(name);
      end
      "cases": begin
        string list;
        string name;
        list = "modes,narrow_1,narrow_2,odd_spacing,decode_errors,malformed,sequence,config,overflow,small_packets";
        void'($value$plusargs("cases=%s", list));
        name = "";
        for (int i = 0; i <= list.len(); i++) begin
          if (i == list.len() || list[i] == ",") begin
            play_case(name);
            name = "";
          end else begin
            name = {name, string'(list[i])};
          end
        end
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    $display("lines checked %0d, failed %0d, kept or blank %0d/%0d, excluded %0d, dose checks %0d",
             lines_checked, lines_failed, lines_free_kept, lines_free_dropped, lines_excluded,
             dose_checks);
    $display("single slice: lines checked %0d, events checked %0d", single_lines_checked,
             events_checked);
    if (lines_checked + single_lines_checked == 0) begin
      fail("no line was checked");
    end
    if (lane_mismatches != 0) begin
      fail($sformatf("the receiver saw lanes other than those driven in %0d cycles", lane_mismatches));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  // watchdog
  initial begin
    #(5ms);
    fail("watchdog");
    $display("BENCH FAIL watchdog at cycle %0d", cycle);
    $finish;
  end

endmodule
