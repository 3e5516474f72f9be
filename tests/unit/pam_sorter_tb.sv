module pam_sorter_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_CYCLES = 8192;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         clear = 1'b0;
  logic         insert_valid = 1'b0;
  logic [15:0]  insert_score = '0;
  logic [5:0]   insert_x = '0;
  logic [5:0]   insert_y = '0;
  logic [7:0]   list_valid;
  logic [127:0] list_score;
  logic [47:0]  list_x;
  logic [47:0]  list_y;

  logic [299:0] vectors [MAX_CYCLES];
  int           count;
  int           errors = 0;
  int           checked = 0;

  pam_sorter dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .clear        (clear),
    .insert_valid (insert_valid),
    .insert_score (insert_score),
    .insert_x     (insert_x),
    .insert_y     (insert_y),
    .list_valid   (list_valid),
    .list_score   (list_score),
    .list_x       (list_x),
    .list_y       (list_y)
  );

  always #3.5 clk = ~clk;

  // compare the valid entries only, since an empty entry holds no defined value
  task automatic check(int index);
    logic [7:0] valid;
    bit         wrong;
    valid = vectors[index][263:256];
    wrong = list_valid != valid;
    for (int i = 0; i < 8; i++) begin
      if (valid[i]) begin
        wrong |= list_score[16*i +: 16] != vectors[index][32*i+16 +: 16];
        wrong |= list_x[6*i +: 6] != vectors[index][32*i+8 +: 6];
        wrong |= list_y[6*i +: 6] != vectors[index][32*i +: 6];
      end
    end
    checked++;
    if (wrong) begin
      if (errors < 10)
        $display("ERROR cycle %0d operation %h: valid %b, expected %b", index, vectors[index][299:296], list_valid, valid);
      errors++;
    end
  endtask

  initial begin
    $readmemh("tests/cases/sorter_vectors.hex", vectors);
    count = 0;
    while (count < MAX_CYCLES && vectors[count][299:296] != 4'hf)
      count++;
    if (count == 0 || count == MAX_CYCLES)
      $fatal(1, "BENCH FAIL vector file unreadable or unterminated");

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (list_valid != '0) begin
      $display("ERROR list not empty after reset");
      errors++;
    end

    for (int index = 0; index < count; index++) begin
      clear = vectors[index][297];
      insert_valid = vectors[index][296];
      insert_score = vectors[index][295:280];
      insert_x = vectors[index][277:272];
      insert_y = vectors[index][269:264];
      @(negedge clk);
      clear = 1'b0;
      insert_valid = 1'b0;
      check(index);
    end

    $display("%0d passed, %0d failed", checked - errors, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
