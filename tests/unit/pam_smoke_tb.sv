`timescale 1ns/1ps

module pam_smoke_tb;

  localparam int TILES_ROOM = 128;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        pix_valid = 1'b0;
  logic        pix_ready;
  logic [31:0] pix_data = '0;
  logic        res_valid;
  logic        res_ready = 1'b1;
  logic [63:0] res_data;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        irq;
  logic [7:0]  scan_out;

  always #3.5 clk = ~clk;
  always #10.3 hclk = ~hclk;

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
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  logic [31:0] tiles [TILES_ROOM * 1024];
  int          tiles_stored;
  logic [31:0] templates [2 * 336];
  logic [63:0] records [TILES_ROOM * 2];

  int tile_count = 3;
  int stall = 0;
  bit readback_done = 1'b0;
  int failures = 0;
  int received = 0;
  longint last_record_cycle = -1;
  longint worst_interval = 0;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] rdata);
    @(negedge hclk);
    while (!ahb_hreadyout) @(negedge hclk);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr  = address;
    @(negedge hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    while (!ahb_hreadyout) @(negedge hclk);
    rdata = ahb_hrdata;
    if (ahb_hresp) begin
      $display("ERROR response at address %h", address);
      failures++;
    end
    @(posedge hclk);
  endtask

  logic [31:0] unused;

  initial begin
    $readmemh("tests/cases/tiles.hex", tiles);
    $readmemh("tests/cases/templates.hex", templates);
    $readmemh("tests/cases/records.hex", records);
    // the case file sets the number of tiles; a record is never zero, since a zero score sets its flag
    tiles_stored = 0;
    while (tiles_stored < TILES_ROOM && !$isunknown(records[2 * tiles_stored]) && records[2 * tiles_stored] != 64'd0) begin
      tiles_stored++;
    end
    if ($value$plusargs("tiles=%d", tile_count)) begin
    end
    if ($value$plusargs("stall=%d", stall)) begin
    end
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    @(posedge hclk);
    hresetn = 1'b1;
    repeat (20) @(posedge clk);
    for (int w = 0; w < 336; w++) begin
      ahb_transfer(1'b1, 12'h800 + 12'(4 * w), templates[w], unused);
    end
    ahb_transfer(1'b0, 12'h800 + 12'(4 * 17), 32'd0, unused);
    if (unused !== templates[17]) begin
      $display("ERROR template read back %h, expected %h", unused, templates[17]);
      failures++;
    end
    ahb_transfer(1'b1, 12'h004, 32'd1, unused);
    fork
      begin
        // template reads compete with the search for the template memory
        logic [31:0] word;
        for (int w = 0; w < 336; w++) begin
          ahb_transfer(1'b0, 12'h800 + 12'(4 * w), 32'd0, word);
          if (word !== templates[w]) begin
            $display("ERROR template word %0d read back %h, expected %h", w, word, templates[w]);
            failures++;
          end
        end
        readback_done = 1'b1;
      end
    join_none
    for (int t = 0; t < tile_count; t++) begin
      for (int b = 0; b < 1024; b++) begin
        pix_valid = 1'b1;
        pix_data  = tiles[(t % tiles_stored) * 1024 + b];
        @(posedge clk);
        while (!pix_ready) @(posedge clk);
        #1;
      end
    end
    pix_valid = 1'b0;
  end

  // random stalls on the result port, or one long stall
  always @(posedge clk) begin
    if (stall == 1) begin
      res_ready <= ($urandom % 3) == 0;
    end
    if (stall == 2) begin
      res_ready <= cycle > 40000;
    end
  end

  always @(posedge clk) begin
    if (res_valid && res_ready) begin
      logic [63:0] expected;
      expected = records[2 * (received % tiles_stored)];
      expected[23:16] = 8'(received);
      if (res_data !== expected) begin
        $display("ERROR record %0d: %h, model %h", received, res_data, expected);
        failures++;
      end else begin
        $display("record %0d matches: %h at cycle %0d", received, res_data, cycle);
      end
      if (last_record_cycle >= 0 && cycle - last_record_cycle > worst_interval) begin
        worst_interval = cycle - last_record_cycle;
      end
      last_record_cycle = cycle;
      received++;
    end
  end

  initial begin
    wait (received == tile_count && readback_done);
    repeat (10) @(posedge clk);
    begin
      logic [31:0] search;
      logic [31:0] id;
      ahb_transfer(1'b0, 12'h010, 32'd0, search);
      ahb_transfer(1'b0, 12'h000, 32'd0, id);
      $display("FIGURE lanes %0d", id[15:8]);
      $display("FIGURE search_cycles %0d", search);
      $display("FIGURE tile_cycles %0d", worst_interval);
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", failures);
    end
    $finish;
  end

  initial begin
    #1;
    #(200000.0 + 40000.0 * tile_count);
    $display("BENCH FAIL watchdog after %0d records", received);
    $finish;
  end

endmodule
