`timescale 1ns/1ps

module pam_pacing_tb #(
  parameter int LANES = 3
);

  localparam int TILE_BEATS = 1024;
  localparam int TEMPLATE_WORDS = 336;
  localparam int CASES = 39;
  localparam int SETS = 2;
  localparam int TEMPLATE_SET = 0;
  localparam int NORMALIZER_LATENCY = 10;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] TILES = 12'h00c;
  localparam logic [11:0] WINDOW = 12'h800;
  localparam logic [31:0] ENABLE = 32'h1;

  // source patterns: an offer every PERIOD edges at PHASE, or after random gaps of 1 to RANDOM_GAP edges
  // where PERIOD is 0
  localparam int PATTERNS = 13;
  localparam int PERIOD [PATTERNS] = '{2, 2, 4, 4, 4, 4, 6, 6, 6, 6, 6, 6, 0};
  localparam int PHASE [PATTERNS] = '{0, 1, 0, 1, 2, 3, 0, 1, 2, 3, 4, 5, 0};
  localparam int PATTERN_TILES [PATTERNS] = '{3, 3, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 3};
  localparam int TOTAL_TILES = 29;
  localparam int RANDOM_GAP = 4;

  // a record is late after this many clk cycles from its tile's first offer or the record before, whichever
  // came later, plus 1,024 times the longest gap of its pattern. A lone tile takes about 3,700 at three lanes
  localparam int LATENCY_LIMIT = 8000;
  localparam int TRANSFER_LIMIT = 200;
  localparam real WATCHDOG_US = 4000.0;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pix_valid = 1'b0;
  logic pix_ready;
  logic [31:0] pix_data = '0;
  logic res_valid;
  logic [63:0] res_data;
  logic hclk = 1'b0;
  logic hresetn = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic irq;
  logic [7:0] scan_out;

  pam #(
    .LANES(LANES)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_data(pix_data),
    .res_valid(res_valid),
    .res_ready(1'b1),
    .res_data(res_data),
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(3'd2),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .irq(irq),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // test data
  logic [31:0] tile_words [CASES * TILE_BEATS];
  logic [31:0] template_words [SETS * TEMPLATE_WORDS];
  logic [63:0] model_records [CASES * SETS];

  int tile_pattern [TOTAL_TILES];
  int tile_case [TOTAL_TILES];
  int pattern_first [PATTERNS + 1];

  // clocks
  always #3.5 clk = ~clk;

  initial begin
    #3.3;
    forever #10.0 hclk = ~hclk;
  end

  longint edges = 0;

  always @(posedge clk)
    edges <= edges + 1;

  function automatic logic [31:0] step(input logic [31:0] state);
    logic [31:0] value;
    value = state ^ (state << 13);
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // results
  int errors = 0;
  string first_error = "";
  string pattern_error [PATTERNS];
  int pattern_records [PATTERNS];
  int records_checked = 0;

  function automatic string pattern_name(input int pattern);
    if (PERIOD[pattern] == 0)
      return $sformatf("random gaps of 1 to %0d", RANDOM_GAP);
    return $sformatf("period %0d, phase %0d", PERIOD[pattern], PHASE[pattern]);
  endfunction

  function automatic void fail(input int pattern, input string what);
    string message;
    message = pattern < 0 ? what : {pattern_name(pattern), ": ", what};
    $display("ERROR at %0.1f ns: %s", $realtime, message);
    if (pattern >= 0 && pattern_error[pattern] == "")
      pattern_error[pattern] = what;
    if (errors == 0)
      first_error = message;
    errors++;
  endfunction

  function automatic void fatal(input string what);
    fail(-1, what);
    $display("BENCH FAIL %s", first_error);
    $finish;
  endfunction

  // pixel source
  bit source_on = 1'b0;
  int source_tile = 0;
  int beats = 0;
  int offer_pattern = -1;
  longint next_offer = 0;
  longint first_offer [TOTAL_TILES];
  logic [31:0] gap_state = 32'h1234_5678;
  logic [31:0] noise_state = 32'h9abc_def1;

  function automatic longint following(input int pattern, input longint edge_index);
    int offset;
    if (PERIOD[pattern] == 0) begin
      gap_state = step(gap_state);
      return edge_index + 1 + longint'(gap_state % RANDOM_GAP);
    end
    offset = int'((edge_index + 1) % PERIOD[pattern]);
    return edge_index + 1 + (PHASE[pattern] - offset + PERIOD[pattern]) % PERIOD[pattern];
  endfunction

  always @(posedge clk) begin
    int pattern;
    noise_state = step(noise_state);

    if (pix_valid && pix_ready === 1'b1) begin
      beats++;
      if (beats == TILE_BEATS) begin
        beats = 0;
        source_tile++;
      end
    end

    if (source_on && source_tile < TOTAL_TILES) begin
      pattern = tile_pattern[source_tile];
      if (pattern != offer_pattern || edges >= next_offer) begin
        next_offer = following(pattern, edges);
        offer_pattern = pattern;
      end
    end

    if (source_on && source_tile < TOTAL_TILES && next_offer == edges + 1) begin
      pix_valid <= 1'b1;
      pix_data <= tile_words[tile_case[source_tile] * TILE_BEATS + beats];
      if (beats == 0 && first_offer[source_tile] < 0)
        first_offer[source_tile] = edges + 1;
    end else begin
      pix_valid <= 1'b0;
      pix_data <= noise_state;
    end
  end

  // result sink
  int next_record = 0;
  int sequence_number = 0;
  longint last_record = 0;

  always @(posedge clk) begin
    int pattern;
    logic [63:0] expected;
    if (rst_n && res_valid === 1'b1) begin
      if (next_record >= source_tile) begin
        fail(-1, $sformatf("record %016h with no tile outstanding", res_data));
      end else begin
        pattern = tile_pattern[next_record];
        expected = model_records[tile_case[next_record] * SETS + TEMPLATE_SET];
        expected[23:16] = sequence_number[7:0];
        if (res_data !== expected)
          fail(pattern, $sformatf("tile %0d (case %0d): record %016h, model %016h",
                                  next_record - pattern_first[pattern], tile_case[next_record], res_data, expected));
        pattern_records[pattern]++;
        records_checked++;
        next_record++;
      end
      sequence_number++;
      last_record = edges;
    end
  end

  // AHB-Lite manager, one transfer at a time. Its outputs change 1 ns after the hclk edge, because in Verilator
  // updates made at the edge by this task reached the block's registers at that same edge
  task automatic bus(input logic [11:0] addr, input bit write, input logic [31:0] wdata,
                     output logic [31:0] rdata);
    int waits;
    @(posedge hclk);
    ahb_hsel <= #1.0 1'b1;
    ahb_htrans <= #1.0 2'b10;
    ahb_haddr <= #1.0 addr;
    ahb_hwrite <= #1.0 write;
    do
      @(posedge hclk);
    while (ahb_hreadyout !== 1'b1);

    ahb_hsel <= #1.0 1'b0;
    ahb_htrans <= #1.0 2'b00;
    ahb_hwdata <= #1.0 write ? wdata : noise_state;
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
      if (waits > TRANSFER_LIMIT)
        fatal($sformatf("transfer to %03h hung: hreadyout low for %0d hclk cycles", addr, waits));
    end while (ahb_hreadyout !== 1'b1);
    if (ahb_hresp !== 1'b0)
      fatal($sformatf("%s of %03h answered ERROR", write ? "write" : "read", addr));
    rdata = ahb_hrdata;
  endtask

  task automatic bus_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] ignored;
    bus(addr, 1'b1, data, ignored);
  endtask

  task automatic bus_read(input logic [11:0] addr, output logic [31:0] data);
    bus(addr, 1'b0, '0, data);
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // clk reset after a tile that never completed, so that the next pattern starts clean
  task automatic restart(input int pattern);
    source_on = 1'b0;
    wait_clk(2);
    #1.0;
    rst_n = 1'b0;
    wait_clk(5);
    next_record = pattern_first[pattern];
    source_tile = next_record;
    beats = 0;
    sequence_number = 0;
    for (int k = next_record; k < TOTAL_TILES; k++)
      first_offer[k] = -1;
    #1.3;
    rst_n = 1'b1;
    wait_clk(10);
    bus_write(CTRL, ENABLE);
    last_record = edges;
    source_on = 1'b1;
  endtask

  initial begin
    #(WATCHDOG_US * 1000.0);
    fatal($sformatf("watchdog: run still going after %0.0f us", WATCHDOG_US));
  end

  initial begin
    logic [31:0] data;
    longint start;
    int pattern;
    int limit;
    int taken;
    int tile;

    $readmemh("tests/cases/tiles.hex", tile_words);
    $readmemh("tests/cases/templates.hex", template_words);
    $readmemh("tests/cases/records.hex", model_records);
    if ($isunknown(tile_words[CASES * TILE_BEATS - 1]) || $isunknown(template_words[SETS * TEMPLATE_WORDS - 1])
        || $isunknown(model_records[CASES * SETS - 1]))
      fatal("test cases missing: run from the project root");

    tile = 0;
    for (int p = 0; p < PATTERNS; p++) begin
      pattern_first[p] = tile;
      pattern_error[p] = "";
      pattern_records[p] = 0;
      for (int k = 0; k < PATTERN_TILES[p]; k++) begin
        tile_pattern[tile] = p;
        tile_case[tile] = (7 * tile + 2) % CASES;
        first_offer[tile] = -1;
        tile++;
      end
    end
    pattern_first[PATTERNS] = tile;
    if (tile != TOTAL_TILES)
      fatal($sformatf("bench error: the patterns hold %0d tiles, not %0d", tile, TOTAL_TILES));

    // resets, ID and templates
    wait_clk(8);
    #1.3;
    rst_n = 1'b1;
    @(posedge hclk);
    #1.0;
    hresetn = 1'b1;
    wait_clk(10);
    bus_read(ID, data);
    if (data !== {16'h5041, 8'(LANES), 8'(NORMALIZER_LATENCY)})
      fatal($sformatf("ID reads %08h with %0d lanes", data, LANES));
    for (int w = 0; w < TEMPLATE_WORDS; w++)
      bus_write(WINDOW + 12'(4 * w), template_words[TEMPLATE_SET * TEMPLATE_WORDS + w]);
    bus_write(CTRL, ENABLE);
    last_record = edges;
    source_on = 1'b1;

    // every tile's record in time
    while (next_record < TOTAL_TILES) begin
      @(posedge clk);
      pattern = tile_pattern[next_record];
      start = first_offer[next_record] > last_record ? first_offer[next_record] : last_record;
      limit = LATENCY_LIMIT + TILE_BEATS * (PERIOD[pattern] == 0 ? RANDOM_GAP : PERIOD[pattern]);
      if (edges - start > limit) begin
        taken = next_record < source_tile ? TILE_BEATS : next_record == source_tile ? beats : 0;
        fail(pattern, $sformatf("tile %0d (case %0d) gave no record within %0d clk cycles, %0d of %0d beats taken",
                                next_record - pattern_first[pattern], tile_case[next_record], limit, taken,
                                TILE_BEATS));
        restart(pattern + 1);
      end
    end

    wait_clk(20);
    bus_read(STATUS, data);
    if (data[0] !== 1'b1)
      fail(-1, $sformatf("STATUS reads %08h after the last record, with IDLE 0", data));
    bus_read(TILES, data);
    if (data !== 32'(sequence_number))
      fail(-1, $sformatf("TILES reads %0d after %0d records", data, sequence_number));

    for (int p = 0; p < PATTERNS; p++)
      $display("PATTERN %s: %s, %0d of %0d records", pattern_name(p),
               pattern_error[p] == "" ? "PASS" : {"FAIL ", pattern_error[p]}, pattern_records[p], PATTERN_TILES[p]);
    $display("RECORDS %0d checked", records_checked);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s", first_error);
    $finish;
  end

endmodule
