module pam_ingest_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        port_rst_n;
  logic        mem_block;
  logic        core_rst_n;
  logic        pix_valid = 1'b0;
  logic        pix_ready;
  logic [31:0] pix_data = '0;
  logic        enable = 1'b0;
  logic        fill_free;
  logic        fill_set;
  logic        full_wr_en;
  logic        full_wr_set;
  logic [8:0]  full_wr_addr;
  logic [63:0] full_wr_data;
  logic        beat_valid;
  logic [31:0] beat_data;
  logic        beat_first;
  logic        builder_stall = 1'b0;
  logic        tile_receiving;

  int          errors = 0;
  int          gap_percent = 20;
  int          stall_percent = 20;
  int          search_time = 300;
  int          source_tile = 0;
  int          source_beat = 0;
  int          beat_tile = 0;
  int          beat_index = 0;
  int          write_tile = 0;
  int          write_addr = 0;
  int          tiles_written = 0;
  logic        next_set = 1'b0;
  logic [1:0]  owned = 2'b00;
  int          release_at [2];
  logic        expected_set;
  int          cycle = 0;

  pam_reset_sync u_reset_sync (
    .clk        (clk),
    .arst_n     (rst_n),
    .scan_mode  (1'b0),
    .port_rst_n (port_rst_n),
    .mem_block  (mem_block),
    .core_rst_n (core_rst_n)
  );

  pam_ingest dut (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .port_rst_n     (port_rst_n),
    .scan_en        (1'b0),
    .pix_valid      (pix_valid),
    .pix_ready      (pix_ready),
    .pix_data       (pix_data),
    .enable         (enable),
    .fill_free      (fill_free),
    .fill_set       (fill_set),
    .full_wr_en     (full_wr_en),
    .full_wr_set    (full_wr_set),
    .full_wr_addr   (full_wr_addr),
    .full_wr_data   (full_wr_data),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_first     (beat_first),
    .builder_stall  (builder_stall),
    .tile_receiving (tile_receiving)
  );

  always #3.5 clk = ~clk;

  function automatic logic [31:0] pixels(input int tile, input int beat);
    return {8'(tile), 8'(beat >> 8) ^ 8'h5a, 8'(beat), 8'(tile * 37 + beat * 11)};
  endfunction

  // pixel source, restarting its tile with a clk reset
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      pix_valid <= 1'b0;
      source_beat <= 0;
    end else begin
      if (pix_valid && pix_ready) begin
        if (source_beat == 1023) begin
          source_beat <= 0;
          source_tile <= source_tile + 1;
        end else begin
          source_beat <= source_beat + 1;
        end
      end
      if (!(pix_valid && !pix_ready)) begin
        pix_valid <= ($urandom_range(99) >= gap_percent);
      end
    end
  end

  always_comb begin
    pix_data = pixels(source_tile, source_beat);
  end

  // stand-in tile buffers: sets in turn, each owned from its first word until a search releases it
  assign fill_set  = next_set;
  assign fill_free = ~owned[next_set];

  always @(posedge clk) begin
    if (!core_rst_n) begin
      owned <= 2'b00;
      next_set <= 1'b0;
    end else begin
      if (full_wr_en && full_wr_addr == 9'd0) begin
        owned[full_wr_set] <= 1'b1;
        next_set <= ~full_wr_set;
      end
      if (full_wr_en && full_wr_addr == 9'd511) begin
        release_at[full_wr_set] <= cycle + search_time;
      end
      for (int s = 0; s < 2; s++) begin
        if (owned[s] && release_at[s] == cycle && !(tile_receiving && full_wr_set == 1'(s))) begin
          owned[s] <= 1'b0;
        end
      end
    end
    builder_stall <= ($urandom_range(99) < stall_percent);
  end

  // outputs against the stream
  always @(posedge clk) begin
    if (core_rst_n && beat_valid) begin
      if (beat_data !== pixels(beat_tile, beat_index) || beat_first !== (beat_index == 0)) begin
        $error("beat %0d of tile %0d: data 0x%h first %b", beat_index, beat_tile, beat_data, beat_first);
        errors++;
      end
      if (beat_index == 1023) begin
        beat_index <= 0;
        beat_tile <= beat_tile + 1;
      end else begin
        beat_index <= beat_index + 1;
      end
    end
    if (core_rst_n && full_wr_en) begin
      expected_set = 1'(tiles_written);
      if (full_wr_addr !== 9'(write_addr) || full_wr_set !== expected_set
          || full_wr_data !== {pixels(write_tile, 2 * write_addr + 1), pixels(write_tile, 2 * write_addr)}) begin
        $error("word %0d of tile %0d: set %b address %0d data 0x%h", write_addr, write_tile, full_wr_set, full_wr_addr,
               full_wr_data);
        errors++;
      end
      if (write_addr == 511) begin
        write_addr <= 0;
        write_tile <= write_tile + 1;
        tiles_written <= tiles_written + 1;
      end else begin
        write_addr <= write_addr + 1;
      end
    end
    if (core_rst_n && full_wr_en && !tile_receiving) begin
      $error("word written with no tile being received");
      errors++;
    end
    if (port_rst_n && pix_ready && !tile_receiving && (!enable || owned == 2'b11)) begin
      $error("pix_ready high with no tile open while disabled or with both sets owned");
      errors++;
    end
  end

  task automatic check_idle_ready(input int cycles, input string what);
    repeat (cycles) begin
      @(negedge clk);
      if (pix_ready !== 1'b0) begin
        $error("%s: pix_ready high", what);
        errors++;
      end
    end
  endtask

  initial begin
    repeat (5) @(negedge clk);
    rst_n = 1'b1;

    // disabled after reset
    check_idle_ready(50, "disabled after reset");

    // a few tiles with gaps and stalls
    enable = 1'b1;
    wait (tiles_written == 3);

    // both sets owned
    search_time = 3000;
    wait (tiles_written == 5);
    search_time = 300;

    // stop at a tile boundary
    wait (source_beat == 500);
    @(negedge clk);
    enable = 1'b0;
    wait (tiles_written == 6);
    check_idle_ready(2000, "disabled at the boundary");
    if (source_beat != 0 || tile_receiving) begin
      $error("beat %0d of the next tile accepted while disabled", source_beat);
      errors++;
    end
    enable = 1'b1;

    // full rate
    gap_percent = 0;
    stall_percent = 0;
    wait (tiles_written == 8);
    gap_percent = 20;
    stall_percent = 20;

    // clk reset in mid-tile
    wait (source_beat == 700);
    @(negedge clk);
    #1;
    rst_n = 1'b0;
    enable = 1'b0;
    #1;
    if (pix_ready !== 1'b0) begin
      $error("pix_ready still high in a clk reset");
      errors++;
    end
    check_idle_ready(5, "clk reset");
    rst_n = 1'b1;
    source_tile = source_tile + 1;
    beat_tile = source_tile;
    beat_index = 0;
    write_tile = source_tile;
    write_addr = 0;
    tiles_written = 0;
    check_idle_ready(20, "reset release while disabled");
    enable = 1'b1;
    wait (tiles_written == 3);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
