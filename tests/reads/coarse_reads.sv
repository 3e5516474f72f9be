// counts, over a run of the top-level testbench, the search's coarse read requests and the coarse
// memory's enabled reads; compiled as a second top beside pam_tb
module coarse_reads;
  int requests = 0;
  int reads    = 0;

  always @(posedge pam_tb.dut.clk) begin
    if (pam_tb.dut.coarse_rd_req === 1'b1) begin
      requests++;
    end
    if (pam_tb.dut.u_coarse_mem.req === 1'b1 && pam_tb.dut.u_coarse_mem.write === 1'b0) begin
      reads++;
    end
  end

  final begin
    $display("COARSE requests %0d reads %0d", requests, reads);
  end
endmodule
