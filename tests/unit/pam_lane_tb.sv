module pam_lane_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // lane 0 of three, with the slots and rows that pam gives it
  localparam int ROWS = 3;
  localparam int SLOTS = 6;
  localparam logic [ROWS-1:0] ROW_MASK = 3'b011;
  localparam int BLOCKS = 12;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             row_start = 1'b0;
  logic [1:0]       row_level = '0;
  logic             row_first = 1'b0;
  logic             row_last = 1'b0;
  logic [4:0]       start_count = '0;
  logic [2:0]       start_group = '0;
  logic [3:0]       start_column = '0;
  logic [2:0]       start_row = '0;
  logic [ROWS*272-1:0] image = '0;
  logic [255:0]     template_row = '0;
  logic [2:0]       drain_slot = '0;
  logic [69:0]      drain_sums;
  logic [69:0]      head_sums;

  pam_lane #(
    .ROWS     (ROWS),
    .SLOTS    (SLOTS),
    .ROW_MASK (ROW_MASK)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .row_start    (row_start),
    .row_level    (row_level),
    .row_first    (row_first),
    .row_last     (row_last),
    .start_count  (start_count),
    .start_group  (start_group),
    .start_column (start_column),
    .start_row    (start_row),
    .image        (image),
    .template_row (template_row),
    .drain_slot   (drain_slot),
    .drain_sums   (drain_sums),
    .head_sums    (head_sums)
  );

  always #3.5 clk = ~clk;

  int errors = 0;
  int checked = 0;
  int head_changes = 0;

  // totals of the block whose last row runs, per slot, in the lane's packing
  logic [69:0] expected [SLOTS];
  logic [69:0] head_before;
  bit          head_allowed = 1'b0;

  // the drain reads a slot only once its offset is complete, so a slot may change only to its total
  always @(negedge clk) begin
    if (rst_n && head_sums !== head_before) begin
      head_changes++;
      if (!head_allowed || head_sums !== expected[0]) begin
        if (errors < 10) begin
          $display("ERROR head_sums became %h, which is not the total %h of slot 0", head_sums, expected[0]);
        end
        errors++;
      end
    end
    head_before = head_sums;
  end

  function automatic logic [7:0] pixel(int row, int position);
    return image[row*272 + position*8 +: 8];
  endfunction

  // one block at a level, with this lane's first item as the sequencer gives it at three lanes
  task automatic run_block(int level, int rows);
    int groups;
    int column_last;
    int count;
    logic [69:0] sums [SLOTS];
    logic [ROWS*272-1:0] row_image [32];
    logic [255:0] row_template [32];

    groups = level == 0 ? 2 : level == 1 ? 4 : 8;
    column_last = level == 0 ? 8 : 2;
    count = level == 0 ? 12 : level == 1 ? 12 : 24;

    for (int v = 0; v < rows; v++) begin
      for (int w = 0; w < ROWS * 272 / 32; w++) begin
        row_image[v][32*w +: 32] = $urandom;
      end
      for (int w = 0; w < 8; w++) begin
        row_template[v][32*w +: 32] = $urandom;
      end
    end

    // reference totals, items in the lane's order: group, then column, then row
    for (int s = 0; s < SLOTS; s++) begin
      sums[s] = '0;
    end
    for (int v = 0; v < rows; v++) begin
      int group;
      int column;
      int row;
      int slot;
      group = 0;
      column = 0;
      row = 0;
      slot = 0;
      image = row_image[v];
      for (int item = 0; item < count; item++) begin
        int position;
        position = column + 4 * group;
        for (int j = 0; j < 4; j++) begin
          logic [7:0] value;
          logic [7:0] weight;
          value = pixel(ROW_MASK[row] ? row : 0, position + j);
          weight = row_template[v][32*group + 8*j +: 8];
          sums[slot][69:52] += 18'(value);
          sums[slot][51:26] += 26'(16'(value) * 16'(value));
          sums[slot][25:0]  += 26'(16'(value) * 16'(weight));
        end
        if (group == groups - 1) begin
          group = 0;
          slot++;
          if (column == column_last) begin
            column = 0;
            row++;
          end else begin
            column++;
          end
        end else begin
          group++;
        end
      end
    end
    for (int s = 0; s < SLOTS; s++) begin
      expected[s] = sums[s];
    end

    // rows as fast as the sequencer issues them, the next row starting with the last item, and
    // sometimes a pause; the window and the template register change at the edge that takes the row
    @(negedge clk);
    for (int v = 0; v < rows; v++) begin
      row_level = 2'(level);
      row_first = v == 0;
      row_last = v == rows - 1;
      start_count = 5'(count);
      start_group = '0;
      start_column = '0;
      start_row = '0;
      row_start = 1'b1;
      @(negedge clk);
      row_start = 1'b0;
      image = row_image[v];
      template_row = row_template[v];
      head_allowed = v == rows - 1;
      repeat (count - 1) @(negedge clk);
      if ($urandom_range(3) == 0) begin
        repeat ($urandom_range(4)) @(negedge clk);
      end
    end
    repeat (5) @(negedge clk);
    head_allowed = 1'b0;

    // every slot of the block through the drain port
    for (int s = 0; s < count / groups; s++) begin
      drain_slot = 3'(s);
      #1;
      checked++;
      if (drain_sums !== expected[s]) begin
        if (errors < 10) begin
          $display("ERROR level %0d slot %0d: drain_sums %h, expected %h", level, s, drain_sums, expected[s]);
        end
        errors++;
      end
    end
    drain_slot = '0;
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    for (int block = 0; block < BLOCKS; block++) begin
      int level;
      level = block % 3;
      run_block(level, level == 0 ? 8 : level == 1 ? 16 : 32);
    end
    $display("%0d slots drained, head_sums changed %0d times", checked, head_changes);
    if (errors == 0 && checked > 0 && head_changes > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
