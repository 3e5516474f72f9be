module pam_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic scan_mode,
  output logic port_rst_n,
  output logic mem_block,
  output logic core_rst_n
);

  logic port_sync_n;
  logic entry_q;
  logic block_q;
  logic core_q;
  logic port_q;
  logic port_clear_n;

  pam_sync #(
    .RESET_VALUE (1'b0)
  ) u_port_sync (
    .clk   (clk),
    .rst_n (arst_n),
    .d     (1'b1),
    .q     (port_sync_n)
  );

  // no reset on the sequencing flops: the entry is caught asynchronously above, so entry_q can go
  // metastable and block_q resolves it; the core follows the memory block by one edge
  always_ff @(posedge clk) begin
    entry_q <= ~port_sync_n;
    block_q <= entry_q;
    core_q  <= ~block_q;
  end

  // the port handshake flops fall at once with the synchronizer and rise one edge after the core,
  // so no port takes a transfer while the logic behind it is in reset
  // in scan mode the pin resets this flop too, since port_sync_n is then just another scan cell
  assign port_clear_n = scan_mode ? arst_n : port_sync_n;

  always_ff @(posedge clk or negedge port_clear_n) begin
    if (!port_clear_n) begin
      port_q <= 1'b0;
    end else begin
      port_q <= core_q & ~block_q & ~entry_q;
    end
  end

  assign port_rst_n = scan_mode ? arst_n : port_q;
  assign mem_block  = scan_mode | block_q;
  assign core_rst_n = scan_mode ? arst_n : core_q;

  memories_first: assert property (@(posedge clk) !scan_mode && $fell(core_q) |-> $past(block_q));

endmodule
