module pam_clock_gate_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic scan_en = 1'b0;
  logic gclk;
  int   pulses = 0;
  int   errors = 0;

  pam_clock_gate dut (
    .clk     (clk),
    .enable  (enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  always #3.5 clk = ~clk;

  always @(posedge gclk) begin
    pulses++;
  end

  task automatic expect_pulses(input logic gate, input logic test, input int count, input string what);
    @(negedge clk);
    enable = gate;
    scan_en = test;
    pulses = 0;
    repeat (count) @(posedge clk);
    #1;
    if (pulses != (gate | test ? count : 0)) begin
      $error("%s: %0d gated pulses in %0d cycles", what, pulses, count);
      errors++;
    end
    if (gclk !== (gate | test)) begin
      $error("%s: gated clock is %b in the high phase", what, gclk);
      errors++;
    end
  endtask

  initial begin
    repeat (2) @(posedge clk);
    expect_pulses(1'b0, 1'b0, 5, "disabled");
    expect_pulses(1'b1, 1'b0, 5, "enabled");
    expect_pulses(1'b0, 1'b0, 4, "disabled again");
    expect_pulses(1'b0, 1'b1, 3, "test enable");

    // enable falling in the high phase must not cut the pulse
    @(negedge clk);
    enable = 1'b1;
    scan_en = 1'b0;
    @(posedge clk);
    #1;
    enable = 1'b0;
    #1;
    if (gclk !== 1'b1) begin
      $error("pulse cut when enable fell in the high phase");
      errors++;
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
