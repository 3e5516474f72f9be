module pam_normalizer_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LATENCY = 10;
  localparam int MAX_VECTORS = 8192;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic [1:0]   in_level = '0;
  logic [17:0]  in_sum_i = '0;
  logic [25:0]  in_sum_ii = '0;
  logic [25:0]  in_sum_it = '0;
  logic [15:0]  in_tag = '0;
  logic         tmpl_valid = 1'b0;
  logic [1:0]   tmpl_level = '0;
  logic [17:0]  tmpl_sum_t = '0;
  logic [25:0]  tmpl_sum_tt = '0;
  logic         out_valid;
  logic [15:0]  out_score;
  logic [15:0]  out_tag;

  logic [143:0] vectors [MAX_VECTORS];
  int           count;
  int           cycle = 0;
  int           sent_cycle [MAX_VECTORS];
  int           received = 0;
  int           errors = 0;
  int           template_loads = 0;
  int           shared_cycles = 0;
  bit           sending = 1'b1;

  pam_normalizer dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .in_valid    (in_valid),
    .in_level    (in_level),
    .in_sum_i    (in_sum_i),
    .in_sum_ii   (in_sum_ii),
    .in_sum_it   (in_sum_it),
    .in_tag      (in_tag),
    .tmpl_valid  (tmpl_valid),
    .tmpl_level  (tmpl_level),
    .tmpl_sum_t  (tmpl_sum_t),
    .tmpl_sum_tt (tmpl_sum_tt),
    .out_valid   (out_valid),
    .out_score   (out_score),
    .out_tag     (out_tag)
  );

  always #3.5 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic bit starts_template(int index);
    return vectors[index][142];
  endfunction

  task automatic load_template(int index);
    tmpl_valid <= 1'b1;
    tmpl_level <= vectors[index][141:140];
    tmpl_sum_t <= vectors[index][61:44];
    tmpl_sum_tt <= vectors[index][41:16];
    template_loads++;
  endtask

  task automatic send_offset(int index);
    in_valid <= 1'b1;
    in_level <= vectors[index][141:140];
    in_sum_i <= vectors[index][137:120];
    in_sum_ii <= vectors[index][117:92];
    in_sum_it <= vectors[index][89:64];
    in_tag <= 16'(index);
  endtask

  // stimulus, driven at the falling edge because the gated clock of the unit
  // would otherwise race the bench in the simulator
  initial begin
    $readmemh("tests/cases/normalizer_vectors.hex", vectors);
    count = 0;
    while (count < MAX_VECTORS && vectors[count][143:140] != 4'hf)
      count++;
    if (count == 0 || count == MAX_VECTORS)
      $fatal(1, "BENCH FAIL vector file unreadable or unterminated");

    repeat (3) @(negedge clk);
    rst_n <= 1'b1;
    repeat (3) @(negedge clk);

    for (int index = 0; index < count; index++) begin
      // a template is loaded alone, or in the cycle of the last offset before it
      if (starts_template(index)) begin
        if (index > 0 && $urandom_range(2) == 0) begin
          send_offset(index - 1);
          load_template(index);
          shared_cycles++;
        end else begin
          if (index > 0)
            send_offset(index - 1);
          @(negedge clk);
          in_valid <= 1'b0;
          repeat ($urandom_range(1)) @(negedge clk);
          load_template(index);
        end
        @(negedge clk);
        tmpl_valid <= 1'b0;
        in_valid <= 1'b0;
      end

      // the last offset of a template waits to share a cycle with the next load
      if (index + 1 < count && starts_template(index + 1))
        continue;
      send_offset(index);
      @(negedge clk);
      in_valid <= 1'b0;
      if ($urandom_range(3) == 0)
        repeat ($urandom_range(3)) @(negedge clk);
    end
    sending = 1'b0;
  end

  // scoreboard
  always @(posedge clk) begin
    if (rst_n && in_valid)
      sent_cycle[in_tag] = cycle;
    if (rst_n && out_valid) begin
      if ($isunknown({out_tag, out_score})) begin
        $display("ERROR unknown output at cycle %0d", cycle);
        errors++;
      end else if (int'(out_tag) != received) begin
        $display("ERROR tag %0d out of order, expected %0d", out_tag, received);
        errors++;
      end else begin
        if (cycle - sent_cycle[received] != LATENCY) begin
          $display("ERROR offset %0d left after %0d cycles", received, cycle - sent_cycle[received]);
          errors++;
        end
        if (out_score != vectors[received][15:0]) begin
          if (errors < 20)
            $display("ERROR offset %0d level %0d sums %h: score %h, expected %h", received,
                     vectors[received][141:140], vectors[received][139:16], out_score, vectors[received][15:0]);
          errors++;
        end
      end
      received++;
    end
  end

  // the normalizer never stalls, so every offset is out by LATENCY cycles after the last one
  initial begin
    wait (rst_n);
    wait (!sending);
    repeat (LATENCY + 5) @(posedge clk);
    if (received != count) begin
      $display("ERROR %0d of %0d scores received", received, count);
      errors++;
    end
    $display("%0d offsets, %0d template loads, %0d shared with an offset", count, template_loads, shared_cycles);
    $display("%0d passed, %0d failed", count - errors, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #10ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
