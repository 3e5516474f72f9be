module pam_pyramid_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int TILES = 5;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        beat_valid = 1'b0;
  logic [31:0] beat_data = '0;
  logic        beat_first = 1'b0;
  logic        fill_set = 1'b0;
  logic        builder_stall;
  logic        mid_wr_valid;
  logic        mid_wr_ready = 1'b0;
  logic [7:0]  mid_wr_addr;
  logic [63:0] mid_wr_data;
  logic        coarse_wr_valid;
  logic        coarse_wr_ready = 1'b0;
  logic [5:0]  coarse_wr_addr;
  logic [63:0] coarse_wr_data;
  logic        tile_built;

  logic [31:0] beats [TILES * 1024];
  logic [63:0] words [TILES * 160];
  int          errors = 0;
  int          gap_percent = 0;
  int          ready_percent = 100;
  int          beat_tile = 0;
  int          beat_index = 0;
  int          check_tile = 0;
  int          mid_seen = 0;
  int          coarse_seen = 0;
  int          built = 0;
  int          stall_cycles = 0;
  logic [127:0] mid_written;
  logic [31:0]  coarse_written;

  pam_pyramid dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_first      (beat_first),
    .fill_set        (fill_set),
    .builder_stall   (builder_stall),
    .mid_wr_valid    (mid_wr_valid),
    .mid_wr_ready    (mid_wr_ready),
    .mid_wr_addr     (mid_wr_addr),
    .mid_wr_data     (mid_wr_data),
    .coarse_wr_valid (coarse_wr_valid),
    .coarse_wr_ready (coarse_wr_ready),
    .coarse_wr_addr  (coarse_wr_addr),
    .coarse_wr_data  (coarse_wr_data),
    .tile_built      (tile_built)
  );

  always #3.5 clk = ~clk;

  // beats as ingest gives them: a beat follows a cycle without builder_stall
  always @(posedge clk) begin
    if (rst_n && !builder_stall && beat_tile < TILES && $urandom_range(99) >= gap_percent) begin
      beat_valid <= 1'b1;
      beat_data  <= beats[beat_tile * 1024 + beat_index];
      beat_first <= beat_index == 0;
      if (beat_index == 0) begin
        fill_set <= 1'(beat_tile);
      end
      if (beat_index == 1023) begin
        beat_index <= 0;
        beat_tile  <= beat_tile + 1;
      end else begin
        beat_index <= beat_index + 1;
      end
    end else begin
      beat_valid <= 1'b0;
    end
    mid_wr_ready    <= $urandom_range(99) < ready_percent;
    coarse_wr_ready <= $urandom_range(99) < ready_percent;
    stall_cycles    <= stall_cycles + int'(builder_stall);
  end

  // every word once, at its address, equal to the model's
  always @(posedge clk) begin
    if (rst_n && mid_wr_valid && mid_wr_ready) begin
      if (mid_wr_addr[7] !== 1'(check_tile) || mid_written[mid_wr_addr[6:0]]
          || mid_wr_data !== words[check_tile * 160 + int'(mid_wr_addr[6:0])]) begin
        $error("tile %0d middle word %0d (set %b): 0x%h, expected 0x%h%s", check_tile, mid_wr_addr[6:0], mid_wr_addr[7],
               mid_wr_data, words[check_tile * 160 + int'(mid_wr_addr[6:0])], mid_written[mid_wr_addr[6:0]] ? " again" : "");
        errors++;
      end
      mid_written[mid_wr_addr[6:0]] <= 1'b1;
      mid_seen <= mid_seen + 1;
    end
    if (rst_n && coarse_wr_valid && coarse_wr_ready) begin
      if (coarse_wr_addr[5] !== 1'(check_tile) || coarse_written[coarse_wr_addr[4:0]]
          || coarse_wr_data !== words[check_tile * 160 + 128 + int'(coarse_wr_addr[4:0])]) begin
        $error("tile %0d coarse word %0d (set %b): 0x%h, expected 0x%h", check_tile, coarse_wr_addr[4:0], coarse_wr_addr[5],
               coarse_wr_data, words[check_tile * 160 + 128 + int'(coarse_wr_addr[4:0])]);
        errors++;
      end
      coarse_written[coarse_wr_addr[4:0]] <= 1'b1;
      coarse_seen <= coarse_seen + 1;
    end
    if (rst_n && tile_built) begin
      if (mid_written !== '1 || coarse_written !== '1 || mid_wr_valid || coarse_wr_valid) begin
        $error("tile %0d built with words missing", check_tile);
        errors++;
      end
      mid_written    <= '0;
      coarse_written <= '0;
      check_tile     <= check_tile + 1;
      built          <= built + 1;
    end
  end

  initial begin
    $readmemh("tests/cases/pyramid_beats.hex", beats);
    $readmemh("tests/cases/pyramid_words.hex", words);
    mid_written = '0;
    coarse_written = '0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;

    // tile 0 at full rate
    wait (built == 1);
    $display("full rate tile: %0d stall cycles", stall_cycles);

    // gaps and slow memories
    gap_percent = 30;
    ready_percent = 40;
    wait (built == 3);

    // memories held off for long stretches
    ready_percent = 3;
    wait (built == 4);
    gap_percent = 0;
    ready_percent = 100;
    wait (built == TILES);
    repeat (20) @(posedge clk);
    if (mid_seen != TILES * 128 || coarse_seen != TILES * 32) begin
      $error("%0d middle and %0d coarse words written", mid_seen, coarse_seen);
      errors++;
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #3ms;
    $display("BENCH FAIL watchdog, %0d tiles built", built);
    $finish;
  end

endmodule
