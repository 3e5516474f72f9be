module pam_normalizer_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LATENCY = 10;
  localparam int MAX_VECTORS = 8192;
  localparam int HISTORY = 64;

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
  int           template_starts [$];
  int           edges = 0;
  logic         sent_valid [HISTORY];
  logic [15:0]  sent_tag [HISTORY];
  logic         was_up [HISTORY];
  int           resets = 0;
  int           checked = 0;
  int           scores = 0;
  int           cleared = 0;
  int           errors = 0;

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

  task automatic load_template(int index);
    tmpl_valid <= 1'b1;
    tmpl_level <= vectors[index][141:140];
    tmpl_sum_t <= vectors[index][61:44];
    tmpl_sum_tt <= vectors[index][41:16];
  endtask

  task automatic send_offset(int index);
    in_valid <= 1'b1;
    in_level <= vectors[index][141:140];
    in_sum_i <= vectors[index][137:120];
    in_sum_ii <= vectors[index][117:92];
    in_sum_it <= vectors[index][89:64];
    in_tag <= 16'(index);
  endtask

  // what each edge sees, kept for ten edges and more
  always @(posedge clk) begin
    edges++;
    sent_valid[edges % HISTORY] = in_valid;
    sent_tag[edges % HISTORY] = in_tag;
    was_up[edges % HISTORY] = rst_n;
  end

  // outputs settle after the gated clock, so they are read 2 ns after the edge. A score is expected only
  // when rst_n was high at the edge that took the offset and at every edge since
  always @(posedge clk) begin
    int   first;
    logic up;
    logic expected;

    #2;
    if (edges < LATENCY) begin
      if (out_valid !== 1'b0) begin
        $display("ERROR out_valid %b before the first offset could arrive", out_valid);
        errors++;
      end
    end else begin
      first = (edges - LATENCY + 1) % HISTORY;
      up = 1'b1;
      for (int back = 0; back < LATENCY; back++) begin
        up &= was_up[(edges - back) % HISTORY];
      end
      expected = up & sent_valid[first];
      if (rst_n && !up && sent_valid[first]) begin
        cleared++;
      end
      checked++;
      if (out_valid !== expected) begin
        $display("ERROR edge %0d: out_valid %b, expected %b (in_valid %b ten cycles before, reset %s)", edges,
                 out_valid, expected, sent_valid[first], up ? "not in that span" : "in that span");
        errors++;
      end else if (expected) begin
        scores++;
        if (out_tag !== sent_tag[first]) begin
          $display("ERROR edge %0d: tag %0d, expected %0d", edges, out_tag, sent_tag[first]);
          errors++;
        end else if (out_score !== vectors[out_tag][15:0]) begin
          $display("ERROR edge %0d: offset %0d scored %h, expected %h", edges, out_tag, out_score,
                   vectors[out_tag][15:0]);
          errors++;
        end
      end
    end
  end

  // stimulus at the falling edge, as in the normalizer bench
  initial begin
    int group;
    int index;
    int last;

    $readmemh("tests/cases/normalizer_vectors.hex", vectors);
    count = 0;
    while (count < MAX_VECTORS && vectors[count][143:140] != 4'hf) begin
      if (vectors[count][142]) begin
        template_starts.push_back(count);
      end
      count++;
    end
    if (count == 0 || count == MAX_VECTORS || template_starts.size() < 2) begin
      $fatal(1, "BENCH FAIL vector file unreadable or unterminated");
    end
    template_starts.push_back(count);

    // a power-up reset longer than the latency, so no check looks back past time zero
    repeat (LATENCY + 2) @(negedge clk);
    rst_n <= 1'b1;
    repeat (3) @(negedge clk);

    group = 0;
    for (int length = 1; length <= 12; length++) begin
      for (int lead = 2; lead <= 14; lead += 4) begin
        // template alone, then its offsets round and round
        index = template_starts[group];
        last = template_starts[group + 1] - 1;
        load_template(index);
        @(negedge clk);
        tmpl_valid <= 1'b0;

        // offsets in the last three cycles before the reset, so the pipeline is full at its front
        for (int cycle = 0; cycle < lead; cycle++) begin
          if (cycle >= lead - 3 || $urandom_range(3) != 0) begin
            send_offset(index);
            index = index == last ? template_starts[group] : index + 1;
          end else begin
            in_valid <= 1'b0;
          end
          @(negedge clk);
        end

        // the sequencer shares the reset, so its offsets stop with the fall
        in_valid <= 1'b0;
        rst_n <= 1'b0;
        resets++;
        repeat (length) @(negedge clk);
        rst_n <= 1'b1;

        // offsets again from the first edge out of reset
        for (int cycle = 0; cycle < 16; cycle++) begin
          if (cycle < 3 || $urandom_range(3) != 0) begin
            send_offset(index);
            index = index == last ? template_starts[group] : index + 1;
          end else begin
            in_valid <= 1'b0;
          end
          @(negedge clk);
        end
        in_valid <= 1'b0;
        @(negedge clk);
        group = (group + 1) % (template_starts.size() - 1);
      end
    end

    repeat (LATENCY + 5) @(negedge clk);
    $display("%0d resets of 1 to 12 cycles, %0d edges checked, %0d scores", resets, checked, scores);
    $display("%0d edges out of reset where in_valid ten cycles before was high but the reset had cleared it",
             cleared);
    if (cleared == 0) begin
      $display("ERROR no reset caught an offset in the pipeline");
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
    #1ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
