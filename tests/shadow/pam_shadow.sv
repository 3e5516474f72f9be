module pam_shadow #(
  parameter int LANES = 3
) (
  input logic        clk,
  input logic        rst_n,
  input logic        pix_valid,
  input logic [31:0] pix_data,
  input logic        res_ready,
  input logic        hclk,
  input logic        hresetn,
  input logic        ahb_hsel,
  input logic [11:0] ahb_haddr,
  input logic [1:0]  ahb_htrans,
  input logic        ahb_hwrite,
  input logic [2:0]  ahb_hsize,
  input logic [31:0] ahb_hwdata,
  input logic        ahb_hready,
  input logic        scan_mode,
  input logic        scan_en,
  input logic [7:0]  scan_in,

  input logic        pix_ready,
  input logic        res_valid,
  input logic [63:0] res_data,
  input logic        ahb_hreadyout,
  input logic [31:0] ahb_hrdata,
  input logic        ahb_hresp,
  input logic        irq,
  input logic [7:0]  scan_out
);

  localparam int SHOWN = 10;

  // release copy on the same inputs
  logic        release_pix_ready;
  logic        release_res_valid;
  logic [63:0] release_res_data;
  logic        release_ahb_hreadyout;
  logic [31:0] release_ahb_hrdata;
  logic        release_ahb_hresp;
  logic        release_irq;
  logic [7:0]  release_scan_out;

  r13_pam #(
    .LANES(LANES)
  ) u_release (
    .clk(clk),
    .rst_n(rst_n),
    .pix_valid(pix_valid),
    .pix_ready(release_pix_ready),
    .pix_data(pix_data),
    .res_valid(release_res_valid),
    .res_ready(res_ready),
    .res_data(release_res_data),
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(release_ahb_hreadyout),
    .ahb_hrdata(release_ahb_hrdata),
    .ahb_hresp(release_ahb_hresp),
    .irq(release_irq),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(release_scan_out)
  );

  // armed once both resets have been asserted and released
  bit clk_reset_seen = 1'b0;
  bit bus_reset_seen = 1'b0;
  bit armed = 1'b0;
  realtime armed_time = 0;

  always @(rst_n, hresetn) begin
    if (rst_n === 1'b0)
      clk_reset_seen = 1'b1;
    if (hresetn === 1'b0)
      bus_reset_seen = 1'b1;
    if (!armed && clk_reset_seen && bus_reset_seen && rst_n === 1'b1 && hresetn === 1'b1) begin
      armed = 1'b1;
      armed_time = $realtime;
    end
  end

  longint clk_cycles = 0;
  longint hclk_cycles = 0;

  always @(posedge clk)
    if (armed)
      clk_cycles++;

  always @(posedge hclk)
    if (armed)
      hclk_cycles++;

  // port comparison
  int mismatches = 0;
  bit unknown_seen [string];

  // Release 1.3 leaves some port bits X (ahb_hrdata after a write, res_data before the first record), and
  // those carry no value that a user of either release can rely on, so they are not compared. Every other
  // bit must agree exactly, X included, so an X from the working RTL where release 1.3 is known fails.
  function automatic bit agrees(input logic [63:0] working, input logic [63:0] release_value);
    bit [63:0] known;
    known = ~(release_value ^ release_value);
    return ((working ^ release_value) & known) === '0;
  endfunction

  function automatic void compared(input string port, input bit unknown);
    if (unknown && !unknown_seen.exists(port)) begin
      unknown_seen[port] = 1'b1;
      $display("SHADOW NOTE at %0.3f ns: release 1.3 drives X on %s, whose X bits are not compared", $realtime,
               port);
    end
  endfunction

  function automatic void mismatch(input string port, input string working, input string release_value);
    mismatches++;
    if (mismatches <= SHOWN)
      $display("SHADOW MISMATCH at %0.3f ns: %s working %s, release 1.3 %s", $realtime, port, working,
               release_value);
  endfunction

  // The checks are deferred, so each reports only the value that a port holds at the end of its time
  // step and zero-delay glitches from a different evaluation order are never counted.
  always_comb begin
    if (armed) begin
      assert #0 (agrees(pix_ready, release_pix_ready)) compared("pix_ready", $isunknown(release_pix_ready));
      else mismatch("pix_ready", $sformatf("%b", pix_ready), $sformatf("%b", release_pix_ready));
      assert #0 (agrees(res_valid, release_res_valid)) compared("res_valid", $isunknown(release_res_valid));
      else mismatch("res_valid", $sformatf("%b", res_valid), $sformatf("%b", release_res_valid));
      assert #0 (agrees(res_data, release_res_data)) compared("res_data", $isunknown(release_res_data));
      else mismatch("res_data", $sformatf("%h", res_data), $sformatf("%h", release_res_data));
      assert #0 (agrees(ahb_hreadyout, release_ahb_hreadyout))
        compared("ahb_hreadyout", $isunknown(release_ahb_hreadyout));
      else mismatch("ahb_hreadyout", $sformatf("%b", ahb_hreadyout), $sformatf("%b", release_ahb_hreadyout));
      assert #0 (agrees(ahb_hrdata, release_ahb_hrdata)) compared("ahb_hrdata", $isunknown(release_ahb_hrdata));
      else mismatch("ahb_hrdata", $sformatf("%h", ahb_hrdata), $sformatf("%h", release_ahb_hrdata));
      assert #0 (agrees(ahb_hresp, release_ahb_hresp)) compared("ahb_hresp", $isunknown(release_ahb_hresp));
      else mismatch("ahb_hresp", $sformatf("%b", ahb_hresp), $sformatf("%b", release_ahb_hresp));
      assert #0 (agrees(irq, release_irq)) compared("irq", $isunknown(release_irq));
      else mismatch("irq", $sformatf("%b", irq), $sformatf("%b", release_irq));
      assert #0 (agrees(scan_out, release_scan_out)) compared("scan_out", $isunknown(release_scan_out));
      else mismatch("scan_out", $sformatf("%h", scan_out), $sformatf("%h", release_scan_out));
    end
  end

  final begin
    if (!armed)
      $display("SHADOW NOT ARMED: the resets were never both asserted and released");
    else
      $display("SHADOW %s: %0d mismatches from %0.1f ns over %0d clk and %0d hclk cycles", mismatches == 0 ? "PASS" : "FAIL",
               mismatches, armed_time, clk_cycles, hclk_cycles);
  end

endmodule

bind pam pam_shadow #(.LANES(LANES)) u_shadow (.*);
