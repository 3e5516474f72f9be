module pam_reset_sync_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic arst_n = 1'b0;
  logic scan_mode = 1'b0;
  logic port_rst_n;
  logic mem_block;
  logic core_rst_n;
  logic busy_q;
  int   errors = 0;

  pam_reset_sync dut (
    .clk        (clk),
    .arst_n     (arst_n),
    .scan_mode  (scan_mode),
    .port_rst_n (port_rst_n),
    .mem_block  (mem_block),
    .core_rst_n (core_rst_n)
  );

  pam_sync #(
    .RESET_VALUE (1'b1)
  ) u_busy_sync (
    .clk   (clk),
    .rst_n (arst_n),
    .d     (1'b0),
    .q     (busy_q)
  );

  always #3.5 clk = ~clk;

  task automatic expect_outputs(input logic [2:0] expected, input string what);
    if ({port_rst_n, mem_block, core_rst_n} !== expected) begin
      $error("%s: port_rst_n mem_block core_rst_n = %b%b%b, expected %b", what, port_rst_n, mem_block, core_rst_n, expected);
      errors++;
    end
  endtask

  initial begin
    // power-up with the reset held
    repeat (3) @(posedge clk);
    #1;
    expect_outputs(3'b010, "after three cycles in reset");
    if (busy_q !== 1'b1) begin
      $error("synchronizer not at its reset value");
      errors++;
    end

    // release: synchronizer two edges, memories two later, core one after that and ports one later still
    @(negedge clk);
    arst_n = 1'b1;
    @(posedge clk);
    #1;
    expect_outputs(3'b010, "one edge after release");
    @(posedge clk);
    #1;
    expect_outputs(3'b010, "two edges after release");
    if (busy_q !== 1'b0) begin
      $error("synchronizer output not through after two edges");
      errors++;
    end
    @(posedge clk);
    #1;
    expect_outputs(3'b010, "three edges after release");
    @(posedge clk);
    #1;
    expect_outputs(3'b000, "four edges after release");
    @(posedge clk);
    #1;
    expect_outputs(3'b001, "five edges after release");
    @(posedge clk);
    #1;
    expect_outputs(3'b101, "six edges after release");

    // short pulse between edges: ports at once, memories two edges later, core one after that, ports out last
    @(negedge clk);
    #1;
    arst_n = 1'b0;
    #1;
    expect_outputs(3'b001, "during a short pulse");
    arst_n = 1'b1;
    @(posedge clk);
    #1;
    expect_outputs(3'b001, "first edge after a short pulse");
    @(posedge clk);
    #1;
    expect_outputs(3'b011, "second edge after a short pulse");
    @(posedge clk);
    #1;
    expect_outputs(3'b010, "third edge after a short pulse");
    @(posedge clk);
    #1;
    expect_outputs(3'b000, "fourth edge after a short pulse");
    @(posedge clk);
    #1;
    expect_outputs(3'b001, "fifth edge after a short pulse");
    @(posedge clk);
    #1;
    expect_outputs(3'b101, "sixth edge after a short pulse");

    // scan mode bypass
    @(negedge clk);
    scan_mode = 1'b1;
    #1;
    expect_outputs(3'b111, "scan mode, reset high");
    arst_n = 1'b0;
    #1;
    expect_outputs(3'b010, "scan mode, reset low");
    arst_n = 1'b1;
    repeat (2) @(posedge clk);
    scan_mode = 1'b0;

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
