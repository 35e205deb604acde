// Four-state reset bench

`timescale 1ns / 1ps

module xcheck_tb;

  import xcheck_pkg::*;

  localparam int CONTROL_BITS = CONTROL_OFFSET[CONTROL_SIGNALS - 1] + CONTROL_WIDTH[CONTROL_SIGNALS - 1];
  localparam int DATA_BITS = (DATA_OFFSET[DATA_SIGNALS - 1] + DATA_WIDTH[DATA_SIGNALS - 1] > 0)
                             ? DATA_OFFSET[DATA_SIGNALS - 1] + DATA_WIDTH[DATA_SIGNALS - 1] : 1;

  logic                   clk_core = 1'b0;
  logic                   rst_n = 1'bx;
  logic [PULSES-1:0]      pulse = '0;
  logic [RANDOM_BITS-1:0] random_bits = '0;
  logic [CONTROL_BITS-1:0] control;
  logic [DATA_BITS-1:0]   data;

  xcheck_dut harness (.*);

  always #(PERIOD / 2) clk_core = ~clk_core;

  // new random input bits shortly after each rising edge
  always @(posedge clk_core) begin
    for (int index = 0; index < RANDOM_BITS; index++) begin
      random_bits[index] <= #(PERIOD / 8) 1'($urandom_range(1, 0));
    end
  end

  int  control_unknown [CONTROL_SIGNALS];
  int  control_first [CONTROL_SIGNALS];
  int  control_changes [CONTROL_SIGNALS];
  logic [63:0] control_previous [CONTROL_SIGNALS];
  int  data_unknown [DATA_SIGNALS];
  int  data_last [DATA_SIGNALS];
  real control_known_time [CONTROL_SIGNALS];
  real reset_start;

  function automatic logic [63:0] field(logic [CONTROL_BITS-1:0] bits, int offset, int width);
    logic [63:0] value;
    value = '0;
    for (int index = 0; index < width && index < 64; index++) begin
      value[index] = bits[offset + index];
    end
    return value;
  endfunction

  function automatic string bits_text(logic [63:0] value, int width);
    string text;
    text = "";
    for (int index = width - 1; index >= 0; index--) begin
      text = {text, $sformatf("%b", value[index])};
    end
    return text;
  endfunction

  // watch the control signals settle while reset is low
  initial begin
    for (int signal = 0; signal < CONTROL_SIGNALS; signal++) begin
      control_known_time[signal] = -1.0;
    end
    wait (rst_n === 1'b0);
    while (rst_n !== 1'b1) begin
      for (int signal = 0; signal < CONTROL_SIGNALS; signal++) begin
        if (control_known_time[signal] < 0.0
            && !$isunknown(field(control, CONTROL_OFFSET[signal], CONTROL_WIDTH[signal]))) begin
          control_known_time[signal] = $realtime - reset_start;
        end
      end
      @(control or rst_n);
    end
  end

  // start unknown, reset for the minimum time, then check every cycle
  initial begin
    #(UNKNOWN_TIME);
    rst_n = 1'b0;
    reset_start = $realtime;
    #(RESET_TIME);
    rst_n = 1'b1;
    $display("reset released at %0.1f ns", $realtime);

    for (int signal = 0; signal < CONTROL_SIGNALS; signal++) begin
      control_first[signal] = -1;
    end
    for (int signal = 0; signal < DATA_SIGNALS; signal++) begin
      data_last[signal] = -1;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk_core);
      for (int signal = 0; signal < CONTROL_SIGNALS; signal++) begin
        logic [63:0] value;
        value = field(control, CONTROL_OFFSET[signal], CONTROL_WIDTH[signal]);
        if (cycle > 0 && value !== control_previous[signal]) begin
          control_changes[signal]++;
        end
        control_previous[signal] = value;
        if ($isunknown(value)) begin
          control_unknown[signal]++;
          if (control_first[signal] < 0) begin
            control_first[signal] = cycle;
            $display("%s unknown at cycle %0d after reset: %s", CONTROL_NAME[signal], cycle,
                     bits_text(value, CONTROL_WIDTH[signal]));
          end
        end
      end
      for (int signal = 0; signal < DATA_SIGNALS; signal++) begin
        if (DATA_WIDTH[signal] > 0) begin
          for (int index = 0; index < DATA_WIDTH[signal]; index++) begin
            if ($isunknown(data[DATA_OFFSET[signal] + index])) begin
              data_unknown[signal]++;
              data_last[signal] = cycle;
              break;
            end
          end
        end
      end

      // line pulses from the bench's own schedule
      pulse = (cycle >= PULSE_FIRST && (cycle - PULSE_FIRST) % PULSE_EVERY == 0) ? '1 : '0;
    end

    // report
    for (int signal = 0; signal < CONTROL_SIGNALS; signal++) begin
      $display("control %s: unknown in %0d of %0d cycles, %0d changes%s", CONTROL_NAME[signal],
               control_unknown[signal], CYCLES, control_changes[signal],
               control_known_time[signal] < 0.0 ? ", unknown throughout reset"
               : $sformatf(", known %0.1f ns into reset", control_known_time[signal]));
    end
    for (int signal = 0; signal < DATA_SIGNALS; signal++) begin
      if (DATA_WIDTH[signal] > 0) begin
        $display("data %s: unknown in %0d of %0d cycles, last at cycle %0d", DATA_NAME[signal],
                 data_unknown[signal], CYCLES, data_last[signal]);
      end
    end
    if (control_unknown.sum() != 0) begin
      $error("a control output is unknown after reset");
    end
    $display("four-state check done");
    $finish;
  end

  // stop a run that hangs
  initial begin
    #(WATCHDOG);
    $fatal(1, "four-state check watchdog expired");
  end

endmodule
