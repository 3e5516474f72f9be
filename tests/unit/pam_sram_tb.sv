module pam_sram_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_mode = 1'b0;
  logic        mem_block = 1'b0;
  logic        req = 1'b0;
  logic        write = 1'b0;
  logic [7:0]  addr = '0;
  logic [63:0] wdata = '0;
  logic [63:0] wmask = '0;
  logic [63:0] rdata_wide;
  logic [63:0] rdata_short;
  logic [31:0] rdata_narrow;
  logic [63:0] image_wide [256];
  logic [63:0] image_short [64];
  logic [31:0] image_narrow [256];
  int          errors = 0;

  pam_sram_256x64 u_wide (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .scan_en   (1'b0),
    .mem_block (mem_block),
    .req       (req),
    .write     (write),
    .addr      (addr),
    .wdata     (wdata),
    .wmask     (wmask),
    .rdata     (rdata_wide)
  );

  pam_sram_64x64 u_short (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .scan_en   (1'b0),
    .mem_block (mem_block),
    .req       (req),
    .write     (write),
    .addr      (addr[5:0]),
    .wdata     (wdata),
    .wmask     (wmask),
    .rdata     (rdata_short)
  );

  pam_sram_256x32 u_narrow (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .scan_en   (1'b0),
    .mem_block (mem_block),
    .req       (req),
    .write     (write),
    .addr      (addr),
    .wdata     (wdata[31:0]),
    .wmask     (wmask[31:0]),
    .rdata     (rdata_narrow)
  );

  always #3.5 clk = ~clk;

  // each read-data register is clocked only at the edge after its macro reads
  logic read_at_last_edge = 1'b0;
  int   data_clocks [3] = '{0, 0, 0};

  always @(posedge clk) begin
    read_at_last_edge <= rst_n & req & ~write & ~scan_mode & ~mem_block;
  end

  always @(posedge u_wide.rdata_clk) check_data_clock(0);
  always @(posedge u_short.rdata_clk) check_data_clock(1);
  always @(posedge u_narrow.rdata_clk) check_data_clock(2);

  function automatic void check_data_clock(input int which);
    data_clocks[which]++;
    if (rst_n && !read_at_last_edge) begin
      $error("read-data clock %0d ran at %0t without a read at the edge before", which, $time);
      errors++;
    end
  endfunction

  // inputs change at the falling edge, away from the macro model's derived clock
  task automatic access(input logic is_write, input logic [7:0] where, input logic [63:0] data, input logic [63:0] mask);
    @(negedge clk);
    req   = 1'b1;
    write = is_write;
    addr  = where;
    wdata = data;
    wmask = mask;
    @(negedge clk);
    req   = 1'b0;
    write = 1'b0;
    wdata = {$urandom, $urandom};
    addr  = 8'($urandom);
  endtask

  task automatic expect_read(input logic [7:0] where, input string what);
    access(1'b0, where, '0, '0);
    @(negedge clk);
    if (rdata_wide !== image_wide[where] || rdata_short !== image_short[where[5:0]] || rdata_narrow !== image_narrow[where]) begin
      $error("%s: read of %0d gave %h %h %h, expected %h %h %h", what, where, rdata_wide, rdata_short, rdata_narrow,
             image_wide[where], image_short[where[5:0]], image_narrow[where]);
      errors++;
    end
  endtask

  task automatic write_word(input logic [7:0] where, input logic [63:0] data, input logic [63:0] mask, input logic takes);
    access(1'b1, where, data, mask);
    if (takes) begin
      image_wide[where]         = (image_wide[where] & ~mask) | (data & mask);
      image_short[where[5:0]]   = (image_short[where[5:0]] & ~mask) | (data & mask);
      image_narrow[where]       = (image_narrow[where] & ~mask[31:0]) | (data[31:0] & mask[31:0]);
    end
  endtask

  initial begin
    repeat (2) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // fill the low 64 words of each
    for (int i = 0; i < 64; i++) begin
      image_wide[i] = '0;
      image_short[i] = '0;
      image_narrow[i] = '0;
      write_word(8'(i), {$urandom, $urandom}, '1, 1'b1);
    end

    // latency and hold
    for (int i = 0; i < 64; i++) begin
      expect_read(8'(i), "plain read");
    end
    access(1'b0, 8'd5, '0, '0);
    write_word(8'd6, 64'h0123_4567_89ab_cdef, '1, 1'b1);
    if (rdata_wide !== image_wide[5] || rdata_narrow !== image_narrow[5]) begin
      $error("read data of word 5 not ready two cycles after the request");
      errors++;
    end
    repeat (3) @(negedge clk);
    if (rdata_wide !== image_wide[5] || rdata_short !== image_short[5] || rdata_narrow !== image_narrow[5]) begin
      $error("read data not held after a write");
      errors++;
    end
    expect_read(8'd6, "after write");

    // bit mask
    write_word(8'd9, 64'hffff_0000_ffff_0000, 64'h00ff_00ff_00ff_00ff, 1'b1);
    expect_read(8'd9, "masked write");

    // blocked writes
    mem_block = 1'b1;
    write_word(8'd10, 64'hdead_beef_dead_beef, '1, 1'b0);
    mem_block = 1'b0;
    scan_mode = 1'b1;
    write_word(8'd11, 64'hdead_beef_dead_beef, '1, 1'b0);
    scan_mode = 1'b0;
    expect_read(8'd10, "write under mem_block");
    expect_read(8'd11, "write under scan_mode");

    // upper half of the deep memories
    write_word(8'd200, 64'h1111_2222_3333_4444, '1, 1'b1);
    access(1'b0, 8'd200, '0, '0);
    @(negedge clk);
    if (rdata_wide !== 64'h1111_2222_3333_4444 || rdata_narrow !== 32'h3333_4444) begin
      $error("word 200 read back as %h %h", rdata_wide, rdata_narrow);
      errors++;
    end

    foreach (data_clocks[k]) begin
      if (data_clocks[k] < 64) begin
        $error("read-data clock %0d ran %0d times over at least 64 reads", k, data_clocks[k]);
        errors++;
      end
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
