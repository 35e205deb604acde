// Testbench package and receiver feed

package lid_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // receiver clock
  bit          rx_clock_run = 1'b0;
  int unsigned rx_phase_ps = 0;
  int unsigned rx_launch_min_ps = 800;
  int unsigned rx_launch_max_ps = 2500;

  // Stream entries {valid, frame, data}, one for each rx_clk cycle. The
  // receiver takes one at every edge, also while it delivers nothing.
  logic [33:0] rx_entries[$];
  longint      rx_taken = 0;
  longint      rx_take_edge[$];
  bit          rx_take_delivered[$];

  // With lane gating on, a word goes out only while every lane is enabled.
  bit          rx_lane_gating = 1'b0;

  // A receiver that keeps sending through rx_reset, for words that the
  // cluster captures after the fall of rx_rst_n.
  bit          rx_ignore_reset = 1'b0;

  // Probe word, sent at one edge whatever rx_reset says. It is held for
  // rx_probe_hold_ps, or up to the next edge at 0.
  longint      rx_probe_edge = -1;
  logic [31:0] rx_probe_word = '0;
  int unsigned rx_probe_hold_ps = 0;

  // lanes as the bench drives them at the cluster's pins
  logic [3:0]  lane_p_driven = 4'b0101;
  logic [3:0]  lane_n_driven = 4'b1010;
  longint      lane_mismatches = 0;

  // what the receiver saw
  longint      rx_edges = 0;
  realtime     rx_edge_time = 0.0;
  logic        rx_reset_seen = 1'b1;
  logic [3:0]  lane_enable_seen = 4'hf;
  longint      rx_words_lost = 0;

  // lane enables at the receiver's pins and the time they last changed
  logic [3:0]  lane_enable_now = 4'hf;
  realtime     lane_change_time = 0.0;
  realtime     lane_off_time = -1.0;

  // Time of rx_clk edge k, counted from 1.
  function automatic realtime rx_edge_at(longint k);
    return real'(rx_phase_ps) / 1000.0 + 16.0 * real'(k - 1);
  endfunction

  // The cluster captures a word at the edge after the one that launched it.
  function automatic realtime rx_capture_time(longint entry);
    return rx_edge_at(rx_take_edge[entry] + 1);
  endfunction

  // packet types
  localparam logic [1:0] TYPE_ROW = 2'd0;
  localparam logic [1:0] TYPE_STRIPE_CONFIG = 2'd1;
  localparam logic [1:0] TYPE_CLUSTER_CONFIG = 2'd2;

  // run modes
  localparam logic [1:0] MODE_COPY_LEFT = 2'd0;
  localparam logic [1:0] MODE_COPY_UP = 2'd1;
  localparam logic [1:0] MODE_PREDICT = 2'd2;
  localparam logic [1:0] MODE_UNUSED = 2'd3;

  // headers
  function automatic logic [31:0] row_header(int stripe, int length, bit restart, int rows,
                                             int first_row);
    logic [31:0] header;
    header = '0;
    header[31:30] = TYPE_ROW;
    header[29:28] = stripe[1:0];
    header[27:21] = length[6:0];
    header[20] = restart;
    header[19:14] = 6'(rows - 1);
    header[11:0] = first_row[11:0];
    return header;
  endfunction

  function automatic logic [31:0] stripe_config_header(int stripe, bit enable, int width,
                                                       int depth);
    logic [31:0] header;
    header = '0;
    header[31:30] = TYPE_STRIPE_CONFIG;
    header[29:28] = stripe[1:0];
    header[20] = enable;
    header[19:16] = 4'(width - 1);
    header[15:10] = 6'(depth - 1);
    return header;
  endfunction

  function automatic logic [31:0] cluster_config_header(logic [3:0] lanes);
    logic [31:0] header;
    header = '0;
    header[31:30] = TYPE_CLUSTER_CONFIG;
    header[19:16] = lanes;
    return header;
  endfunction

  // binomial coefficient for ranks
  function automatic longint binomial(int n, int k);
    longint value;
    if (k < 0 || n < k) begin
      return 0;
    end
    value = 1;
    for (int i = 1; i <= k; i++) begin
      value = value * (n - k + i) / i;
    end
    return value;
  endfunction

  // predictor of the median edge detector
  function automatic logic predict_pixel(logic left, logic up, logic up_left);
    return (up != up_left) ? up : left;
  endfunction

  typedef struct packed {
    logic [1:0]  mode;
    logic [7:0]  distance;
    logic [2:0]  count;
    logic [19:0] rank;
    logic [63:0] mask;
  } run_t;

  // Encoder and reference decoder of the bench's own rows, with the history
  // of each stripe as the specification defines it.
  class row_coder;

    int          left_reach = 64;
    int          run_mix = 0;
    int          width[4];
    int          depth[4];
    bit          enable[4];
    bit          history_valid[4][64];
    int          history_row[4][64];
    int          history_width[4][64];
    logic [63:0] history_word[4][64][16];
    run_t        runs[16];
    bit          bits[$];

    function new();
      reset();
    endfunction

    function void reset();
      for (int s = 0; s < 4; s++) begin
        width[s] = 16;
        depth[s] = 64;
        enable[s] = 1'b1;
        clear_history(s);
      end
    endfunction

    function void clear_history(int s);
      for (int slot = 0; slot < 64; slot++) begin
        history_valid[s][slot] = 1'b0;
      end
    endfunction

    // A row the history does not hold reads 0.
    function logic history_pixel(int s, int row, int x);
      int slot;
      row = row & 32'hfff;
      slot = row % 64;
      if (x < 0 || !history_valid[s][slot] || history_row[s][slot] != row ||
          x >= 64 * history_width[s][slot]) begin
        return 1'b0;
      end
      return history_word[s][slot][x/64][x%64];
    endfunction

    function void put_bits(logic [63:0] value, int count);
      for (int i = 0; i < count; i++) begin
        bits.push_back(value[i]);
      end
    endfunction

    // Error mask and rank from k distinct positions.
    function run_t predict_run(int count);
      run_t   run;
      int     positions[4];
      int     chosen;
      longint rank;
      run = '0;
      run.mode = MODE_PREDICT;
      run.count = 3'(count);
      if (count == 5) begin
        run.mask = {$urandom, $urandom};
      end else if (count >= 1) begin
        chosen = 0;
        while (chosen < count) begin
          int candidate;
          bit taken;
          candidate = $urandom_range(63);
          taken = 1'b0;
          for (int i = 0; i < chosen; i++) begin
            if (positions[i] == candidate) begin
              taken = 1'b1;
            end
          end
          if (!taken) begin
            positions[chosen] = candidate;
            chosen++;
          end
        end
        for (int i = 1; i < count; i++) begin
          for (int j = i; j > 0 && positions[j-1] > positions[j]; j--) begin
            int swap;
            swap = positions[j];
            positions[j] = positions[j-1];
            positions[j-1] = swap;
          end
        end
        rank = 0;
        for (int i = 0; i < count; i++) begin
          rank += binomial(positions[i], i + 1);
          run.mask[positions[i]] = 1'b1;
        end
        run.rank = 20'(rank);
      end
      return run;
    endfunction

    // Run mix: 0 mixed, 1 raw only, 2 near rows (copy up 1 and 2, predict),
    // 3 ranked errors only, which keeps short rows from being all zero, 4
    // the row above and the same row only (copy up 1, copy left, predict)
    function run_t random_run(int s);
      run_t run;
      int   choice;
      run = '0;
      choice = $urandom_range(99);
      if (run_mix == 1) begin
        run = predict_run(5);
      end else if (run_mix == 4) begin
        if (choice < 25) begin
          run.mode = MODE_COPY_UP;
          run.distance = 8'd1;
        end else if (choice < 45) begin
          run.mode = MODE_COPY_LEFT;
          run.distance = 8'($urandom_range(1, 8));
        end else begin
          run = predict_run($urandom_range(5));
        end
      end else if (run_mix == 3) begin
        run = predict_run($urandom_range(1, 4));
      end else if (run_mix == 2) begin
        if (choice < 30 && depth[s] > 2) begin
          run.mode = MODE_COPY_UP;
          run.distance = 8'($urandom_range(1, 2));
        end else if (choice < 40) begin
          run.mode = MODE_COPY_LEFT;
          run.distance = 8'($urandom_range(1, 8));
        end else begin
          run = predict_run($urandom_range(5));
        end
      end else if (choice < 20) begin
        run.mode = MODE_COPY_LEFT;
        run.distance = 8'($urandom_range(1, (left_reach < 32) ? left_reach : 32));
      end else if (choice < 40 && depth[s] > 1) begin
        run.mode = MODE_COPY_UP;
        run.distance = 8'($urandom_range(1, depth[s] - 1));
      end else if (choice < 60) begin
        run = predict_run(5);
      end else begin
        run = predict_run($urandom_range(4));
      end
      return run;
    endfunction

    // Start the payload of a row packet.
    function void start_packet(int s, bit restart);
      bits.delete();
      if (restart) begin
        clear_history(s);
      end
    endfunction

    // Encode runs into the payload and decode them into words. Returns the
    // index of the first run that cannot be decoded, or the width.
    function int encode_row(int s, int row, output logic [63:0] words[16]);
      logic [1023:0] pixels;
      int            good_runs;
      pixels = '0;
      good_runs = width[s];
      for (int j = 0; j < width[s]; j++) begin
        run_t run;
        bit   bad;
        int   distance;
        run = runs[j];
        distance = int'(run.distance);
        bad = 1'b0;
        put_bits(64'(run.mode), 2);
        case (run.mode)
          MODE_COPY_LEFT: begin
            put_bits(64'(distance - 1), 7);
            bad = distance > left_reach || distance == 0;
          end
          MODE_COPY_UP: begin
            put_bits(64'(distance), 6);
            bad = distance == 0 || distance >= depth[s];
          end
          MODE_PREDICT: begin
            put_bits(64'(run.count), 3);
            if (run.count >= 1 && run.count <= 4) begin
              put_bits(64'(run.rank), 20);
              bad = longint'(run.rank) >= binomial(64, int'(run.count));
            end else if (run.count == 5) begin
              put_bits(run.mask, 64);
            end else if (run.count > 5) begin
              bad = 1'b1;
            end
          end
          default: begin
            bad = 1'b1;
          end
        endcase
        if (bad && good_runs == width[s]) begin
          good_runs = j;
        end
        if (good_runs == width[s]) begin
          for (int position = 0; position < 64; position++) begin
            int   x;
            logic value;
            x = 64 * j + position;
            case (run.mode)
              MODE_COPY_LEFT: begin
                value = (x - distance >= 0) ? pixels[x-distance] : 1'b0;
              end
              MODE_COPY_UP: begin
                value = history_pixel(s, row - distance, x);
              end
              default: begin
                value = predict_pixel((x > 0) ? pixels[x-1] : 1'b0, history_pixel(s, row - 1, x),
                                      history_pixel(s, row - 1, x - 1));
                value = value ^ run.mask[position];
              end
            endcase
            pixels[x] = value;
          end
        end
      end
      for (int i = 0; i < 16; i++) begin
        words[i] = (i < width[s]) ? pixels[64*i+:64] : 64'd0;
      end
      if (good_runs == width[s]) begin
        history_valid[s][row%64] = 1'b1;
        history_row[s][row%64] = row;
        history_width[s][row%64] = width[s];
        for (int i = 0; i < 16; i++) begin
          history_word[s][row%64][i] = words[i];
        end
      end
      return good_runs;
    endfunction

    // A random row; with bad set, one run is mode 3.
    function int random_row(int s, int row, bit bad, output logic [63:0] words[16]);
      for (int j = 0; j < width[s]; j++) begin
        runs[j] = random_run(s);
      end
      if (bad) begin
        runs[$urandom_range(width[s] - 1)].mode = MODE_UNUSED;
      end
      return encode_row(s, row, words);
    endfunction

    // Payload words after a header placeholder.
    function void packet_words(ref logic [31:0] words[$]);
      int length;
      length = (bits.size() + 31) / 32;
      words.delete();
      words.push_back('0);
      for (int w = 0; w < length; w++) begin
        logic [31:0] word;
        word = '0;
        for (int b = 0; b < 32; b++) begin
          if (32 * w + b < bits.size()) begin
            word[b] = bits[32*w+b];
          end
        end
        words.push_back(word);
      end
    endfunction

  endclass

endpackage
