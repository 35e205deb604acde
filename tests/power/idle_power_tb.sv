// Idle power bench

`timescale 1ns / 1ps

module idle_power_tb;

  import idle_power_pkg::*;

  logic clk_core = 1'b0;
  logic rst_n = 1'b0;

  power_dut harness (.*);

  always #(PERIOD / 2) clk_core = ~clk_core;

  // reset with the clocks running, then leave every input at rest
  initial begin
    #(RESET_TIME);
    rst_n = 1'b1;
    $display("reset released at %0.1f ns", $realtime);
  end

  // dump the window only
  initial begin
    #(WINDOW_START);
    $dumpfile(DUMP_FILE);
    $dumpvars(0, harness.dut);
    $display("dump from %0.1f ns", $realtime);
    #(WINDOW_LENGTH);
    $dumpflush;
    $display("dump to %0.1f ns", $realtime);
    $display("idle power bench done");
    $finish;
  end

  // stop a run that hangs
  initial begin
    #(WINDOW_START + WINDOW_LENGTH + 100.0ns);
    $fatal(1, "idle power bench watchdog expired");
  end

endmodule
