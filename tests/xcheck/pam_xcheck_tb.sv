`timescale 1ns/1ps

module pam_xcheck_tb;

  localparam int TILE_BEATS = 1024;
  localparam int TEMPLATE_WORDS = 336;
  localparam int TRANSFER_LIMIT = 200;
  localparam int RECORD_LIMIT = 20000;
  localparam real CLK_HALF = 3.5;
  localparam real HCLK_HALF = 10.0;
  localparam real HCLK_PHASE = 3.3;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] TILES = 12'h00c;
  localparam logic [11:0] CYCLES = 12'h010;
  localparam logic [11:0] WINDOW = 12'h800;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        pix_valid = 1'b0;
  logic        pix_ready;
  logic [31:0] pix_data = '0;
  logic        res_valid;
  logic        res_ready = 1'b1;
  logic [63:0] res_data;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        irq;
  logic [7:0]  scan_out;

  // the only subordinate on the bus
  wire ahb_hready = ahb_hreadyout;

  pam dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pix_valid     (pix_valid),
    .pix_ready     (pix_ready),
    .pix_data      (pix_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  always #(CLK_HALF) clk = ~clk;

  initial begin
    #(HCLK_PHASE);
    forever #(HCLK_HALF) hclk = ~hclk;
  end

  logic [31:0] templates [2 * TEMPLATE_WORDS];
  logic [31:0] tiles [32 * TILE_BEATS];

  int   failures = 0;
  int   clk_checked = 0;
  int   hclk_checked = 0;
  int   records = 0;
  int   reads = 0;
  bit   clk_watch = 0;
  bit   hclk_watch = 0;

  task automatic fail(input string what);
    failures++;
    if (failures <= 20) begin
      $error("%s", what);
    end
  endtask

  // outputs are read at the falling edge, half a period from the edges that change them
  always @(negedge clk) begin
    if (clk_watch) begin
      clk_checked++;
      if ($isunknown(pix_ready)) fail($sformatf("pix_ready is %b at %0t", pix_ready, $time));
      if ($isunknown(res_valid)) fail($sformatf("res_valid is %b at %0t", res_valid, $time));
      if (res_valid === 1'b1 && $isunknown(res_data)) fail($sformatf("res_data is %h with res_valid at %0t", res_data, $time));
      if (res_valid === 1'b1 && res_ready === 1'b1) records++;
    end
  end

  always @(negedge hclk) begin
    if (hclk_watch) begin
      hclk_checked++;
      if ($isunknown(ahb_hreadyout)) fail($sformatf("ahb_hreadyout is %b at %0t", ahb_hreadyout, $time));
      if ($isunknown(ahb_hresp)) fail($sformatf("ahb_hresp is %b at %0t", ahb_hresp, $time));
      if ($isunknown(irq)) fail($sformatf("irq is %b at %0t", irq, $time));
    end
  end

  task automatic transfer(input logic [11:0] addr, input bit write, input logic [31:0] wdata,
                          input logic [2:0] size, output bit error, output logic [31:0] rdata);
    int waited;

    // address phase
    @(negedge hclk);
    waited = 0;
    while (ahb_hreadyout !== 1'b1 && waited < TRANSFER_LIMIT) begin
      @(negedge hclk);
      waited++;
    end
    ahb_hsel = 1'b1;
    ahb_haddr = addr;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = size;

    // data phase, which ends at the first rising edge with ahb_hreadyout high
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? wdata : 32'h0;
    waited = 0;
    while (ahb_hreadyout !== 1'b1 && waited < TRANSFER_LIMIT) begin
      @(negedge hclk);
      waited++;
    end
    if (waited >= TRANSFER_LIMIT) begin
      fail($sformatf("transfer to %03h not finished after %0d hclk cycles", addr, TRANSFER_LIMIT));
    end
    error = ahb_hresp;
    rdata = ahb_hrdata;
    if (!write && ahb_hresp === 1'b0) begin
      reads++;
      if ($isunknown(ahb_hrdata)) fail($sformatf("ahb_hrdata is %h in the last cycle of a read of %03h", ahb_hrdata, addr));
    end
  endtask

  task automatic expect_transfer(input logic [11:0] addr, input bit write, input logic [31:0] wdata,
                                 input logic [2:0] size, input bit error);
    bit got;
    logic [31:0] data;
    transfer(addr, write, wdata, size, got, data);
    if (got !== error) begin
      fail($sformatf("%s of %03h: hresp %b, expected %b", write ? "write" : "read", addr, got, error));
    end
  endtask

  task automatic send_tile();
    bit taken = 0;
    int beat = 0;
    int waited = 0;
    while (beat < TILE_BEATS && waited < RECORD_LIMIT) begin
      @(negedge clk);
      waited++;
      if (taken) beat++;
      pix_valid = beat < TILE_BEATS;
      pix_data = beat < TILE_BEATS ? tiles[beat] : 32'h0;
      taken = pix_valid && pix_ready === 1'b1;
    end
    pix_valid = 1'b0;
    if (beat < TILE_BEATS) fail($sformatf("only %0d beats of the tile taken", beat));
  endtask

  initial begin
    string cases;
    int waited;
    realtime released;

    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases";
    $readmemh({cases, "/templates.hex"}, templates);
    $readmemh({cases, "/tiles.hex"}, tiles);
    if ($isunknown(templates[TEMPLATE_WORDS - 1]) || $isunknown(tiles[TILE_BEATS - 1])) begin
      $fatal(1, "cases not read from %s", cases);
    end

    // both resets from time zero with both clocks running, longer than three clk cycles
    repeat (10) @(posedge hclk);
    @(negedge clk);
    #(1.3);
    rst_n = 1'b1;
    released = $realtime;
    clk_watch = 1'b1;
    @(posedge hclk);
    #(1.0);
    hresetn = 1'b1;
    hclk_watch = 1'b1;
    $display("resets released, rst_n at %0t and hresetn at %0t", released, $realtime);

    // registers, an error, the templates and a start
    expect_transfer(ID, 0, 0, 3'd2, 0);
    expect_transfer(CTRL, 0, 0, 3'd2, 0);
    expect_transfer(STATUS, 0, 0, 3'd2, 0);
    expect_transfer(TILES, 0, 0, 3'd2, 0);
    expect_transfer(CYCLES, 0, 0, 3'd2, 0);
    expect_transfer(CTRL + 12'h2, 1, 32'h1, 3'd2, 1);
    for (int w = 0; w < TEMPLATE_WORDS; w++) begin
      expect_transfer(WINDOW + 12'(4 * w), 1, templates[w], 3'd2, 0);
    end
    expect_transfer(WINDOW + 12'h40, 0, 0, 3'd2, 0);
    expect_transfer(CTRL, 1, 32'h7, 3'd2, 0);
    expect_transfer(STATUS, 0, 0, 3'd2, 0);

    // one tile through to its record
    send_tile();
    waited = 0;
    while (records == 0 && waited < RECORD_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (records == 0) fail($sformatf("no record within %0d clk cycles of the tile", RECORD_LIMIT));
    expect_transfer(STATUS, 0, 0, 3'd2, 0);
    expect_transfer(TILES, 0, 0, 3'd2, 0);
    expect_transfer(STATUS, 1, 32'h6, 3'd2, 0);
    repeat (50) @(negedge hclk);

    $display("checked %0d clk and %0d hclk cycles after the release, %0d reads, %0d records",
             clk_checked, hclk_checked, reads, records);
    if (failures) begin
      $display("XCHECK FAIL %0d findings", failures);
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
