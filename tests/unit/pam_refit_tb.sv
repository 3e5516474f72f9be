module pam_refit_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_TILES = 4096;
  localparam int FIRST_WORD = 153;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic [15:0] winner_score = '0;
  logic [5:0]  winner_x = '0;
  logic [5:0]  winner_y = '0;
  logic [7:0]  tile_seq = '0;
  logic        busy;
  logic        rd_req;
  logic [7:0]  rd_addr;
  logic        rd_grant = 1'b0;
  logic [31:0] rd_data = '0;
  logic        rd_valid = 1'b0;
  logic        record_valid;
  logic        record_ready = 1'b0;
  logic [63:0] record_data;

  logic [679:0] vectors [MAX_TILES];
  int           count;
  int           tile = 0;
  int           current = 0;
  int           records = 0;
  int           reads = 0;
  int           errors = 0;
  bit           in_flight = 1'b0;
  logic [7:0]   pipe_addr [2];
  logic         pipe_valid [2];

  pam_refit dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .start        (start),
    .winner_score (winner_score),
    .winner_x     (winner_x),
    .winner_y     (winner_y),
    .tile_seq     (tile_seq),
    .busy         (busy),
    .rd_req       (rd_req),
    .rd_addr      (rd_addr),
    .rd_grant     (rd_grant),
    .rd_data      (rd_data),
    .rd_valid     (rd_valid),
    .record_valid (record_valid),
    .record_ready (record_ready),
    .record_data  (record_data)
  );

  always #3.5 clk = ~clk;

  function automatic logic [31:0] word(int index, int address);
    return vectors[index][104 + 32 * (address - FIRST_WORD) +: 32];
  endfunction

  // candidate memory: a grant in some cycles, data two cycles after it
  always @(negedge clk) begin
    rd_grant <= rd_req && $urandom_range(3) != 0;
    record_ready <= $urandom_range(2) != 0;
  end

  always @(posedge clk) begin
    if (rd_req && rd_grant) begin
      if (rd_addr < FIRST_WORD || rd_addr > FIRST_WORD + 17) begin
        $display("ERROR tile %0d read of address %0d", current, rd_addr);
        errors++;
      end
      reads++;
    end
    pipe_valid[0] <= rd_req && rd_grant;
    pipe_addr[0] <= rd_addr;
    pipe_valid[1] <= pipe_valid[0];
    pipe_addr[1] <= pipe_addr[0];
    rd_valid <= pipe_valid[1];
    rd_data <= pipe_valid[1] ? word(current, int'(pipe_addr[1])) : 32'hxxxx_xxxx;
  end

  // records
  always @(posedge clk) begin
    if (rst_n && record_valid && record_ready) begin
      if (!in_flight) begin
        $display("ERROR record without a tile");
        errors++;
      end else if (record_data !== vectors[current][63:0]) begin
        if (errors < 10)
          $display("ERROR tile %0d record %h, expected %h", current, record_data, vectors[current][63:0]);
        errors++;
      end
      if (reads != 18) begin
        $display("ERROR tile %0d took %0d reads", current, reads);
        errors++;
      end
      records++;
      in_flight <= 1'b0;
    end
    if (rst_n && in_flight && !busy && !start) begin
      $display("ERROR tile %0d busy low before its record was taken", current);
      errors++;
    end
  end

  initial begin
    $readmemh("tests/cases/refit_vectors.hex", vectors);
    count = 0;
    while (count < MAX_TILES && vectors[count][679:676] != 4'hf)
      count++;
    if (count == 0 || count == MAX_TILES)
      $fatal(1, "BENCH FAIL vector file unreadable or unterminated");

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (tile = 0; tile < count; tile++) begin
      while (busy || in_flight)
        @(negedge clk);
      repeat ($urandom_range(2)) @(negedge clk);
      reads = 0;
      current = tile;
      start = 1'b1;
      winner_score = vectors[tile][103:88];
      winner_x = vectors[tile][85:80];
      winner_y = vectors[tile][77:72];
      tile_seq = vectors[tile][71:64];
      in_flight = 1'b1;
      @(negedge clk);
      start = 1'b0;
      winner_score = 'x;
      winner_x = 'x;
      winner_y = 'x;
      tile_seq = 'x;
    end
    while (in_flight)
      @(negedge clk);

    if (records != count) begin
      $display("ERROR %0d records for %0d tiles", records, count);
      errors++;
    end
    $display("%0d passed, %0d failed", count - errors, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
