`timescale 1ns/1ps

module pam_scan_tb;

  localparam int CHAINS = 8;
  localparam int MOST = 4096;
  localparam int EXTRA = 256;
  localparam real PERIOD = 40.0;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        pix_ready;
  logic        res_valid;
  logic [63:0] res_data;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        irq;

  pam dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .pix_valid     (1'b0),
    .pix_ready     (pix_ready),
    .pix_data      (32'h0),
    .res_valid     (res_valid),
    .res_ready     (1'b1),
    .res_data      (res_data),
    .hclk          (hclk),
    .hresetn       (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'h0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'h0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) hclk = ~hclk;

  int length [CHAINS];
  bit inverted [CHAINS];
  logic sent [CHAINS][MOST];
  logic seen [CHAINS][MOST];

  // flip-flops whose values in shift are counted
  localparam int WATCH_MOST = 64;

  logic [WATCH_MOST-1:0] watched;
  int watches;
  string watch_name [WATCH_MOST];
  int held_zero [WATCH_MOST];
  int held_one [WATCH_MOST];

  pam_scan_watch watch (
    .value (watched)
  );

  // a different maximal-length sequence for every chain, so that no stream is a shifted copy of another
  localparam logic [15:0] TAPS [CHAINS] = '{16'h8016, 16'h8112, 16'h8244, 16'h8540,
                                            16'h8842, 16'h9120, 16'hA108, 16'hB400};

  function automatic logic [15:0] advance(logic [15:0] state, int chain);
    return {1'b0, state[15:1]} ^ (state[0] ? TAPS[chain] : 16'h0);
  endfunction

  function automatic int matching_delay(int chain, int cycles);
    for (int delay = 0; delay < cycles; delay++) begin
      bit alike = 1;
      for (int n = delay; n < cycles && alike; n++) begin
        alike = seen[chain][n] === (sent[chain][n - delay] ^ inverted[chain]);
      end
      if (alike && cycles - delay >= 32) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    logic [15:0] state [CHAINS];
    int cycles;
    int failures;
    bit zeros;

    // +zeros shifts in nothing but 0, which the watch must reject
    zeros = $test$plusargs("zeros");
    if (!$value$plusargs("watches=%d", watches) || watches < 0 || watches > WATCH_MOST) begin
      $fatal(1, "no usable +watches given");
    end
    for (int w = 0; w < watches; w++) begin
      if (!$value$plusargs($sformatf("watch%0d=%%s", w), watch_name[w])) begin
        $fatal(1, "no +watch%0d given", w);
      end
      held_zero[w] = 0;
      held_one[w] = 0;
    end

    cycles = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k])) begin
        $fatal(1, "no +length%0d given", k);
      end
      if (!$value$plusargs($sformatf("inverted%0d=%%d", k), inverted[k])) begin
        inverted[k] = 0;
      end
      if (length[k] < 1 || length[k] + EXTRA > MOST) begin
        $fatal(1, "chain %0d length %0d is out of range", k, length[k]);
      end
      if (length[k] + EXTRA > cycles) begin
        cycles = length[k] + EXTRA;
      end
      state[k] = 16'hACE1;
    end

    // scan_out is read and scan_in changed on the falling edge, half a period from either rising edge
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      for (int w = 0; w < watches; w++) begin
        if (watched[w] === 1'b0) begin
          held_zero[w]++;
        end else if (watched[w] === 1'b1) begin
          held_one[w]++;
        end
      end
      for (int k = 0; k < CHAINS; k++) begin
        seen[k][n] = scan_out[k];
        state[k] = advance(state[k], k);
        sent[k][n] = zeros ? 1'b0 : state[k][0];
        scan_in[k] = sent[k][n];
      end
    end

    failures = 0;
    for (int k = 0; k < CHAINS; k++) begin
      int wrong;
      int unknown;
      wrong = 0;
      unknown = 0;
      for (int n = length[k]; n < cycles; n++) begin
        if ($isunknown(seen[k][n])) begin
          unknown++;
        end else if (seen[k][n] !== (sent[k][n - length[k]] ^ inverted[k])) begin
          wrong++;
        end
      end
      if (wrong || unknown) begin
        int delay;
        delay = matching_delay(k, cycles);
        failures++;
        $error("chain %0d: %0d of %0d bits wrong and %0d unknown at a delay of %0d, %s", k, wrong,
               cycles - length[k], unknown, length[k],
               delay < 0 ? "and no other delay fits" : $sformatf("and a delay of %0d fits", delay));
      end else begin
        $display("chain %0d: %0d bits out after a delay of exactly %0d cycles", k, cycles - length[k], length[k]);
      end
    end

    for (int w = 0; w < watches; w++) begin
      if (held_zero[w] == 0 || held_one[w] == 0) begin
        failures++;
        $error("hold %s: 0 in %0d and 1 in %0d of %0d shift cycles, never %s", watch_name[w], held_zero[w],
               held_one[w], cycles, held_zero[w] == 0 && held_one[w] == 0 ? "known" : held_zero[w] == 0 ? "0" : "1");
      end else begin
        $display("hold %s: 0 in %0d and 1 in %0d of %0d shift cycles", watch_name[w], held_zero[w], held_one[w], cycles);
      end
    end

    if (failures) begin
      $display("SCAN FAIL %0d of %0d chains and watched flip-flops", failures, CHAINS + watches);
    end else begin
      $display("SCAN PASS %0d chains, %0d watched flip-flops held 0 and 1", CHAINS, watches);
    end
    $finish;
  end

endmodule
