`timescale 1ns/1ps

module pam_lanes_tb #(
  parameter int LANES = 4
);

  pam_tb #(
    .LANES(LANES)
  ) bench ();

  // the top-level testbench builds the block at its default lane count, and this run needs another
  defparam bench.dut.LANES = LANES;

endmodule
