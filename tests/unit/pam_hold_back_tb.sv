// wires with a transport delay, so pulses shorter than the delay survive
module pam_hold_back_wire #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] a,
  input  var realtime      delay,
  output logic [WIDTH-1:0] y
);

  timeunit 1ns;
  timeprecision 1ps;

  realtime          due [$];
  logic [WIDTH-1:0] level [$];

  initial y = a;

  always @(a) begin
    due.push_back($realtime + delay);
    level.push_back(a);
  end

  initial begin
    forever begin
      wait (due.size() != 0);
      #(due[0] - $realtime);
      y = level.pop_front();
      void'(due.pop_front());
    end
  end

endmodule

module pam_hold_back_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [31:0] ID_VALUE = 32'h5041_040a;
  localparam int          PHASE_STEPS = 14;
  localparam int          RESET_STEPS = 3;
  localparam int          POINTS_PER_DELAY = PHASE_STEPS * RESET_STEPS * 2;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        hresetn_tree;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        irq;
  logic        host_req;
  logic        host_write;
  logic [11:0] host_addr;
  logic [2:0]  host_size;
  logic [31:0] host_wdata;
  logic        host_ack;
  logic        host_error;
  logic [31:0] host_rdata;
  logic        host_busy;
  logic        clk_up;
  logic        irq_level;
  logic        port_rst_n;
  logic        mem_block;
  logic        core_rst_n;
  logic        enable;
  logic        tmpl_req;
  logic        tmpl_write;
  logic [8:0]  tmpl_index;
  logic [31:0] tmpl_wdata;
  logic        tmpl_done = 1'b0;
  logic [31:0] tmpl_rdata = '0;

  // the far ends of the crossing wires
  logic        req_far;
  logic        write_far;
  logic [11:0] addr_far;
  logic [2:0]  size_far;
  logic [31:0] wdata_far;
  logic        busy_far;
  logic        ack_far;
  logic        error_far;
  logic [31:0] rdata_far;
  logic [48:0] request_far;
  logic [33:0] response_far;
  realtime     reset_delay = 0.0;
  realtime     req_delay = 0.0;
  realtime     busy_delay = 0.0;
  realtime     ack_delay = 0.0;

  realtime     hclk_stretch = 0.0;
  realtime     last_clk_edge = 0.0;
  realtime     catch_time = 0.0;
  realtime     request_rise = 0.0;
  logic        write_open = 1'b0;
  logic [31:0] write_value = '0;
  int          stray_writes = 0;
  int          done_delay = 3;
  int          errors = 0;
  int          setup_errors = 0;
  int          caught = 0;
  logic [31:0] templates [336];

  pam_reset_sync u_reset_sync (
    .clk        (clk),
    .arst_n     (rst_n),
    .scan_mode  (1'b0),
    .port_rst_n (port_rst_n),
    .mem_block  (mem_block),
    .core_rst_n (core_rst_n)
  );

  pam_ahb u_ahb (
    .hclk          (hclk),
    .hresetn       (hresetn_tree),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .host_req      (host_req),
    .host_write    (host_write),
    .host_addr     (host_addr),
    .host_size     (host_size),
    .host_wdata    (host_wdata),
    .host_ack      (ack_far),
    .host_error    (error_far),
    .host_rdata    (rdata_far),
    .host_busy     (busy_far),
    .clk_up        (clk_up),
    .irq_level     (irq_level)
  );

  // hresetn reaches the front end through its tree, while the manager sees the port
  pam_hold_back_wire u_reset_tree (
    .a     (hresetn),
    .delay (reset_delay),
    .y     (hresetn_tree)
  );

  // the request and the acknowledge travel with their fields
  pam_hold_back_wire #(
    .WIDTH (49)
  ) u_request_wire (
    .a     ({host_req, host_write, host_addr, host_size, host_wdata}),
    .delay (req_delay),
    .y     (request_far)
  );

  pam_hold_back_wire u_busy_wire (
    .a     (host_busy),
    .delay (busy_delay),
    .y     (busy_far)
  );

  pam_hold_back_wire #(
    .WIDTH (34)
  ) u_response_wire (
    .a     ({host_ack, host_error, host_rdata}),
    .delay (ack_delay),
    .y     (response_far)
  );

  assign {req_far, write_far, addr_far, size_far, wdata_far} = request_far;
  assign {ack_far, error_far, rdata_far} = response_far;

  pam_regs u_regs (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (1'b0),
    .host_req            (req_far),
    .host_write          (write_far),
    .host_addr           (addr_far),
    .host_size           (size_far),
    .host_wdata          (wdata_far),
    .host_ack            (host_ack),
    .host_error          (host_error),
    .host_rdata          (host_rdata),
    .host_busy           (host_busy),
    .clk_up              (clk_up),
    .irq_level           (irq_level),
    .enable              (enable),
    .tmpl_req            (tmpl_req),
    .tmpl_write          (tmpl_write),
    .tmpl_index          (tmpl_index),
    .tmpl_wdata          (tmpl_wdata),
    .tmpl_done           (tmpl_done),
    .tmpl_rdata          (tmpl_rdata),
    .engine_idle         (1'b1),
    .record_taken        (1'b0),
    .search_cycles       (16'd0),
    .search_cycles_valid (1'b0)
  );

  always #3.5 clk = ~clk;

  always @(posedge clk) last_clk_edge = $realtime;

  // a stretch lengthens one low phase of hclk and so moves every later hclk edge against clk
  initial begin
    #4.3;
    forever begin
      hclk = 1'b1;
      #10;
      hclk = 1'b0;
      #10;
      if (hclk_stretch > 0.0) begin
        #(hclk_stretch);
        hclk_stretch = 0.0;
      end
    end
  end

  always @(posedge u_regs.u_req_sync.sync_stage1) catch_time = $realtime;

  always @(posedge host_req) request_rise = $realtime;

  // the clk side writes nothing but the CTRL write under way
  always @(posedge clk) begin
    if (u_regs.reg_write && (!write_open || addr_far !== 12'h004 || wdata_far !== write_value)) begin
      if (stray_writes < 20) begin
        $error("register 0x%h written with 0x%h, while the bench %s", addr_far, wdata_far,
               write_open ? $sformatf("writes 0x%h to CTRL", write_value) : "writes nothing");
      end
      stray_writes++;
    end
    if (tmpl_req && tmpl_write) begin
      if (stray_writes < 20) begin
        $error("template word %0d written with 0x%h", tmpl_index, tmpl_wdata);
      end
      stray_writes++;
    end
  end

  // stand-in engine: template memory held by a search for done_delay cycles
  initial begin
    int wait_cycles;
    forever begin
      @(negedge clk);
      tmpl_done = 1'b0;
      if (core_rst_n && tmpl_req) begin
        wait_cycles = done_delay;
        while (wait_cycles > 0 && core_rst_n) begin
          @(negedge clk);
          wait_cycles--;
        end
        if (core_rst_n && tmpl_req) begin
          tmpl_done = 1'b1;
          tmpl_rdata = templates[tmpl_index];
          if (tmpl_write) begin
            templates[tmpl_index] = tmpl_wdata;
          end
          @(negedge clk);
          tmpl_done = 1'b0;
          tmpl_rdata = {$urandom};
        end
      end
    end
  end

  // the data phase of a transfer, with outputs sampled at the falling edge
  task automatic close_transfer(output logic resp, output logic [31:0] rdata, output bit ended);
    int waits;
    waits = 0;
    ended = 1'b1;
    forever begin
      @(negedge hclk);
      if (ahb_hreadyout) begin
        break;
      end
      waits++;
      if (waits == 100) begin
        ended = 1'b0;
        break;
      end
    end
    resp  = ahb_hresp;
    rdata = ahb_hrdata;
    @(posedge hclk);
    #1;
    ahb_hwdata = {$urandom};
  endtask

  task automatic address_phase(input logic write, input logic [11:0] addr);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = addr;
    ahb_hwrite = write;
    ahb_hsize  = 3'd2;
  endtask

  task automatic data_phase(input logic [31:0] wdata);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr  = 12'($urandom);
    ahb_hwrite = 1'($urandom);
    ahb_hwdata = wdata;
  endtask

  task automatic transfer(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                          output logic resp, output logic [31:0] rdata, output bit ended);
    @(posedge hclk);
    #1;
    address_phase(write, addr);
    @(posedge hclk);
    #1;
    data_phase(wdata);
    close_transfer(resp, rdata, ended);
  endtask

  // both resets, to start again after a transfer that never ended
  task automatic recover;
    @(negedge clk);
    rst_n = 1'b0;
    hresetn = 1'b0;
    ahb_hsel = 1'b0;
    repeat (10) @(posedge hclk);
    #1;
    hresetn = 1'b1;
    rst_n = 1'b1;
    repeat (10) @(posedge hclk);
  endtask

  // once the withdrawal reaches the clk side, the request synchronizer must have caught the request at the
  // last clk edge before it
  task automatic check_catch(input realtime request_edge);
    fork
      begin
        #(reset_delay + req_delay);
        if (catch_time > request_edge && catch_time == last_clk_edge && $realtime - catch_time < 7.0) begin
          caught++;
        end else begin
          $error("the request synchronizer did not catch the request at the last clk edge before %0.3f ns",
                 $realtime);
          setup_errors++;
        end
      end
    join_none
  endtask

  function automatic realtime modulo_clk(realtime value);
    return value - 7.0 * $floor(value / 7.0);
  endfunction

  initial begin
    int          first_delay;
    int          last_delay;
    bit          split;
    int          reset_tree;
    int          strays_before;
    int          early_resets;
    realtime     rest;
    int          failed_points;
    int          smallest_failing;
    int          largest_passing;
    int          points;
    int          point;
    realtime     phase;
    realtime     reset_phase;
    realtime     address_edge;
    realtime     request_edge;
    realtime     withdrawal;
    logic        write;
    logic        resp;
    logic [31:0] rdata;
    logic [31:0] value;
    logic [31:0] ctrl;
    logic [31:0] stale;
    bit          ended;
    bit          failed;
    int          index;

    if (!$value$plusargs("first_delay=%d", first_delay)) begin
      first_delay = 0;
    end
    // by default the sweep ends at 26 ns, the limit of the hold-back with two samples of busy
    if (!$value$plusargs("last_delay=%d", last_delay)) begin
      last_delay = 26;
    end
    split = $test$plusargs("split");
    if (!$value$plusargs("reset_tree=%d", reset_tree)) begin
      reset_tree = 10;
    end

    for (int i = 0; i < 336; i++) begin
      templates[i] = 32'ha5a5_0000 | 32'(i);
    end

    repeat (4) @(posedge clk);
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    rst_n = 1'b1;
    repeat (10) @(posedge hclk);

    ctrl = '0;
    smallest_failing = -1;
    largest_passing = -1;
    early_resets = 0;
    points = 0;
    point = 0;
    for (int delay = first_delay; delay <= last_delay; delay++) begin
      failed_points = 0;

      // the hresetn tree takes up to reset_tree ns of D and busy the rest, or with split the request takes half
      // the rest and busy and the acknowledge the other half. With more than 6 ns of tree the clk side can take
      // up the withdrawn request after the next transfer's address phase, so its address must not yet be in
      // the request's registers
      reset_delay = delay < reset_tree ? delay : reset_tree;
      rest        = delay - reset_delay;
      req_delay   = split ? rest / 2.0 : 0.0;
      busy_delay  = split ? rest / 2.0 : rest;
      ack_delay   = split ? rest / 2.0 : 0.0;
      repeat (4) @(posedge hclk);

      for (int phase_step = 0; phase_step < PHASE_STEPS; phase_step++) begin
        for (int reset_step = 0; reset_step < RESET_STEPS; reset_step++) begin
          for (int operation = 0; operation < 2; operation++) begin
            phase       = 0.25 + 0.5 * phase_step;
            reset_phase = 0.5 + 3.0 * reset_step;
            write       = operation == 0;
            index       = point % 336;
            stale       = templates[index];
            failed      = 1'b0;
            strays_before = stray_writes;
            point++;

            // a template read that the engine holds back, with its request placed so that the clk side
            // first catches it phase ns after the hclk edge (plus the request's delay)
            done_delay = 40;
            @(posedge hclk);
            #1;
            address_phase(1'b0, {1'b1, 9'(index), 2'b00});
            @(posedge hclk);
            address_edge = $realtime;
            #1;
            data_phase('0);
            hclk_stretch = modulo_clk(last_clk_edge - (address_edge + 20.0 + req_delay + phase));
            request_edge = address_edge + 20.0 + hclk_stretch;

            // hresetn withdraws the request at the front end reset_phase ns after the clk side first caught it.
            // A port fall before the request's own edge is released at that edge, since the tree holds the
            // front end out of reset until after it
            withdrawal = request_edge + phase + reset_phase - reset_delay;
            if (withdrawal < request_edge) begin
              #(withdrawal - $realtime);
              hresetn = 1'b0;
              check_catch(request_edge);
              early_resets++;
              @(posedge hclk);
            end else begin
              @(posedge hclk);
              #(withdrawal - $realtime);
              hresetn = 1'b0;
              check_catch(request_edge);
              @(posedge hclk);
            end

            // released just after the next hclk edge, with the next transfer's address phase at once
            #1;
            hresetn = 1'b1;
            if (request_rise - request_edge > 0.01 || request_edge - request_rise > 0.01) begin
              $error("request rose at %0.3f ns, expected at %0.3f ns", request_rise, request_edge);
              setup_errors++;
            end
            value = (ctrl % 7) + 1;
            write_open = write;
            write_value = value;
            address_phase(write, write ? 12'h004 : 12'h000);
            @(posedge hclk);
            #1;
            data_phase(value);
            close_transfer(resp, rdata, ended);
            write_open = 1'b0;
            done_delay = 3;
            if (!ended) begin
              if (errors < 20) begin
                $error("D %0d ns, phase %0.2f ns, reset %0.1f ns: the first transfer after hresetn never ended",
                       delay, phase, reset_phase);
              end
              failed = 1'b1;
              recover();
            end else if (resp !== 1'b0) begin
              if (errors < 20) begin
                $error("D %0d ns, phase %0.2f ns, reset %0.1f ns: the first transfer after hresetn was refused",
                       delay, phase, reset_phase);
              end
              failed = 1'b1;
            end else if (write && enable !== value[0]) begin
              if (errors < 20) begin
                $error("D %0d ns, phase %0.2f ns, reset %0.1f ns: CTRL write of %0d answered OKAY but ENABLE is %b",
                       delay, phase, reset_phase, value, enable);
              end
              failed = 1'b1;
            end else if (!write && rdata !== ID_VALUE) begin
              if (errors < 20) begin
                $error("D %0d ns, phase %0.2f ns, reset %0.1f ns: ID read returned 0x%h%s", delay, phase,
                       reset_phase, rdata, rdata === stale ? ", the abandoned template read's word" : "");
              end
              failed = 1'b1;
            end
            if (write && ended && resp === 1'b0) begin
              ctrl = value;
            end

            // the register as the last OKAY write left it
            repeat (2) @(posedge hclk);
            transfer(1'b0, 12'h004, '0, resp, rdata, ended);
            if (!ended || resp !== 1'b0 || rdata !== ctrl) begin
              if (errors < 20) begin
                $error("D %0d ns, phase %0.2f ns, reset %0.1f ns: CTRL read back %s resp %b data 0x%h, expected 0x%h",
                       delay, phase, reset_phase, ended ? "ended" : "never ended", resp, rdata, ctrl);
              end
              failed = 1'b1;
              if (!ended) begin
                recover();
              end
              ctrl = rdata;
            end

            // the abandoned read is finished before the next point
            wait (!u_regs.pending && !host_busy && !busy_far);
            repeat (4) @(posedge hclk);
            points++;
            if (stray_writes != strays_before) begin
              failed = 1'b1;
            end
            if (failed) begin
              failed_points++;
              errors++;
            end
          end
        end
      end

      $display("D %2d ns: %0d of %0d points failed", delay, failed_points, POINTS_PER_DELAY);
      if (failed_points != 0 && smallest_failing < 0) begin
        smallest_failing = delay;
      end
      if (failed_points == 0 && smallest_failing < 0) begin
        largest_passing = delay;
      end
    end

    $display("%0d points, %0d with the request caught at the last clk edge before the withdrawal", points, caught);
    $display("%0d with hresetn falling before the request's edge and released at that edge", early_resets);
    if (smallest_failing >= 0) begin
      $display("smallest failing delay %0d ns", smallest_failing);
    end
    if (largest_passing >= 0) begin
      $display("largest delay with every point passing %0d ns", largest_passing);
    end
    if (points == 0 || caught == 0) begin
      $error("no point caught the request at the last clk edge before the withdrawal");
      setup_errors++;
    end
    if (reset_tree > 0 && last_delay > 0 && early_resets == 0) begin
      $error("no point released hresetn at the request's own edge");
      setup_errors++;
    end
    if (errors == 0 && setup_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d points failed, %0d stray writes, %0d setup errors", errors, stray_writes,
               setup_errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
