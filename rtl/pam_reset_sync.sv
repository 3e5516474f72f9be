module pam_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic scan_mode,
  output logic port_rst_n,
  output logic mem_block,
  output logic core_rst_n
);

  logic port_sync_n;
  logic block_q;
  logic core_q;

  pam_sync #(
    .RESET_VALUE (1'b0)
  ) u_port_sync (
    .clk   (clk),
    .rst_n (arst_n),
    .d     (1'b1),
    .q     (port_sync_n)
  );

  // the sequencing flops have no reset, so entry and release follow the port reset one edge apart each
  always_ff @(posedge clk) begin
    block_q <= ~port_sync_n;
    core_q  <= ~block_q;
  end

  // scan mode bypass
  assign port_rst_n = scan_mode ? arst_n : port_sync_n;
  assign mem_block  = scan_mode | block_q;
  assign core_rst_n = scan_mode ? arst_n : core_q;

endmodule
