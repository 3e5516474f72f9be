module reset_sync_miter #(
  // 0 and 1 hold scan_mode at that value, 2 lets it change while rst_n is low
  parameter int MODE = 0
) (
  input logic clk,
  input logic arst_n,
  input logic scan_mode_in
);

  logic scan_mode;

  assign scan_mode = MODE == 2 ? scan_mode_in : MODE == 1;

  logic gold_port_rst_n;
  logic gold_mem_block;
  logic gold_core_rst_n;
  logic mutant_port_rst_n;
  logic mutant_mem_block;
  logic mutant_core_rst_n;

  pam_reset_sync gold (
    .clk        (clk),
    .arst_n     (arst_n),
    .scan_mode  (scan_mode),
    .port_rst_n (gold_port_rst_n),
    .mem_block  (gold_mem_block),
    .core_rst_n (gold_core_rst_n)
  );

  pam_reset_sync_mutant mutant (
    .clk        (clk),
    .arst_n     (arst_n),
    .scan_mode  (scan_mode),
    .port_rst_n (mutant_port_rst_n),
    .mem_block  (mutant_mem_block),
    .core_rst_n (mutant_core_rst_n)
  );

  // power-up reset: rst_n low for three clk edges, after which every flip-flop of both copies is known
  logic [1:0] reset_edges = 2'd0;

  always_ff @(posedge clk) begin
    if (reset_edges != 2'd3) begin
      reset_edges <= reset_edges + 2'd1;
    end
  end

  // scan_mode changes only while rst_n is low; the solver steps faster than the clock, so both can
  // change between edges
  always @($global_clock) begin
    if (!$initstate && scan_mode != $past(scan_mode)) begin
      assume (!arst_n && !$past(arst_n));
    end
  end

  always_comb begin
    if (reset_edges != 2'd3) begin
      assume (!arst_n);
    end
    if (reset_edges == 2'd3) begin
      assert (gold_port_rst_n == mutant_port_rst_n);
      assert (gold_mem_block == mutant_mem_block);
      assert (gold_core_rst_n == mutant_core_rst_n);
    end
  end

  // a second reset after the release, and a release in each mode
  always_comb begin
    if (reset_edges == 2'd3) begin
      cover (gold_port_rst_n && !scan_mode);
      cover (gold_core_rst_n && !gold_port_rst_n && !scan_mode);
      cover (gold_port_rst_n && scan_mode);
    end
  end

endmodule
