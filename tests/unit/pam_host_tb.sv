module pam_host_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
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
  logic        engine_idle = 1'b1;
  logic        record_taken = 1'b0;
  logic [15:0] search_cycles = '0;
  logic        search_cycles_valid = 1'b0;

  int          errors = 0;
  int          done_delay = 3;
  int          stalled = 0;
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
    .hresetn       (hresetn),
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
    .host_ack      (host_ack),
    .host_error    (host_error),
    .host_rdata    (host_rdata),
    .host_busy     (host_busy),
    .clk_up        (clk_up),
    .irq_level     (irq_level)
  );

  pam_regs u_regs (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (1'b0),
    .host_req            (host_req),
    .host_write          (host_write),
    .host_addr           (host_addr),
    .host_size           (host_size),
    .host_wdata          (host_wdata),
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
    .engine_idle         (engine_idle),
    .record_taken        (record_taken),
    .search_cycles       (search_cycles),
    .search_cycles_valid (search_cycles_valid)
  );

  always #3.5 clk = ~clk;

  initial begin
    #4.3;
    forever #10 hclk = ~hclk;
  end

  // stand-in engine: template memory with a settable service delay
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

  // template requests are held stable until done
  always @(posedge clk) begin
    if (core_rst_n && tmpl_req && !tmpl_done) begin
      if (tmpl_index >= 9'd336) begin
        $error("template index %0d outside the window", tmpl_index);
        errors++;
      end
    end
  end

  // watchdog on hreadyout
  always @(posedge hclk) begin
    stalled = ahb_hreadyout ? 0 : stalled + 1;
    if (stalled > 400) begin
      $display("BENCH FAIL hreadyout low for 400 hclk cycles");
      $finish;
    end
  end

  // bus functional model: one transfer, outputs sampled at the falling edge
  task automatic transfer(input logic write, input logic [11:0] addr, input logic [2:0] size, input logic [31:0] wdata,
                          output logic resp, output logic [31:0] rdata);
    int waits;
    @(posedge hclk);
    #1;
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = addr;
    ahb_hwrite = write;
    ahb_hsize  = size;
    @(posedge hclk);
    #1;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr  = 12'($urandom);
    ahb_hwrite = 1'($urandom);
    ahb_hwdata = wdata;
    waits = 0;
    forever begin
      @(negedge hclk);
      if (ahb_hreadyout) begin
        break;
      end
      if (ahb_hresp && waits == 0) begin
        $error("ERROR response in the first wait cycle of 0x%h", addr);
        errors++;
      end
      waits++;
    end
    resp  = ahb_hresp;
    rdata = ahb_hrdata;
    if (resp && waits == 0) begin
      $error("one-cycle ERROR response to 0x%h", addr);
      errors++;
    end
    @(posedge hclk);
    #1;
    ahb_hwdata = {$urandom};
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic        resp;
    logic [31:0] rdata;
    transfer(1'b0, addr, 3'd2, '0, resp, rdata);
    if (resp !== 1'b0 || rdata !== expected) begin
      $error("%s: read of 0x%h gave resp %b data 0x%h, expected OKAY 0x%h", what, addr, resp, rdata, expected);
      errors++;
    end
  endtask

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] data, input logic [2:0] size,
                              input logic expected_resp, input string what);
    logic        resp;
    logic [31:0] rdata;
    transfer(1'b1, addr, size, data, resp, rdata);
    if (resp !== expected_resp) begin
      $error("%s: write of 0x%h gave resp %b, expected %b", what, addr, resp, expected_resp);
      errors++;
    end
  endtask

  task automatic expect_read_error(input logic [11:0] addr, input logic [2:0] size, input string what);
    logic        resp;
    logic [31:0] rdata;
    transfer(1'b0, addr, size, '0, resp, rdata);
    if (resp !== 1'b1) begin
      $error("%s: read of 0x%h was not refused", what, addr);
      errors++;
    end
  endtask

  task automatic pulse_record;
    @(negedge clk);
    record_taken = 1'b1;
    @(negedge clk);
    record_taken = 1'b0;
  endtask

  task automatic clk_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    repeat (6) @(negedge clk);
  endtask

  // start a transfer and leave it in its data phase
  task automatic open_transfer(input logic write, input logic [11:0] addr, input logic [31:0] wdata);
    @(posedge hclk);
    #1;
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = addr;
    ahb_hwrite = write;
    ahb_hsize  = 3'd2;
    @(posedge hclk);
    #1;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
  endtask

  task automatic close_transfer(output logic resp, output logic [31:0] rdata);
    int waits;
    waits = 0;
    forever begin
      @(negedge hclk);
      if (ahb_hreadyout) begin
        break;
      end
      waits++;
    end
    resp  = ahb_hresp;
    rdata = ahb_hrdata;
    if (resp && waits == 0) begin
      $error("one-cycle ERROR response");
      errors++;
    end
    @(posedge hclk);
  endtask

  initial begin
    logic        resp;
    logic [31:0] rdata;
    logic [31:0] value;
    int          refusals;

    for (int i = 0; i < 336; i++) begin
      templates[i] = {$urandom};
    end

    // both resets at power-up
    repeat (4) @(posedge clk);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || irq !== 1'b0) begin
      $error("bus outputs not idle during hresetn");
      errors++;
    end
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    rst_n = 1'b1;
    repeat (10) @(posedge hclk);

    // register map
    expect_read(12'h000, 32'h5041_040a, "ID");
    expect_read(12'h004, 32'h0000_0000, "CTRL at reset");
    expect_read(12'h008, 32'h0000_0001, "STATUS at reset");
    expect_read(12'h00c, 32'h0000_0000, "TILES at reset");
    expect_read(12'h010, 32'h0000_0000, "CYCLES at reset");
    expect_write(12'h004, 32'hffff_fff6, 3'd2, 1'b0, "CTRL write");
    expect_read(12'h004, 32'h0000_0006, "CTRL read back");
    expect_write(12'h000, 32'hffff_ffff, 3'd2, 1'b0, "ID write");
    expect_read(12'h000, 32'h5041_040a, "ID after write");
    expect_write(12'h00c, 32'h1234_5678, 3'd2, 1'b0, "TILES write");

    // counters
    repeat (3) pulse_record();
    @(negedge clk);
    search_cycles = 16'd2631;
    search_cycles_valid = 1'b1;
    @(negedge clk);
    search_cycles_valid = 1'b0;
    search_cycles = 16'd7;
    expect_read(12'h00c, 32'd3, "TILES after three records");
    expect_read(12'h010, 32'd2631, "CYCLES");
    expect_read(12'h008, 32'h0000_0005, "STATUS with DONE");
    if (irq !== 1'b1) begin
      $error("irq low with DONE and DONE_IE");
      errors++;
    end
    expect_write(12'h008, 32'h0000_0004, 3'd2, 1'b0, "DONE clear");
    expect_read(12'h008, 32'h0000_0001, "STATUS after DONE clear");
    repeat (6) @(posedge hclk);
    if (irq !== 1'b0) begin
      $error("irq still high after DONE cleared");
      errors++;
    end

    // refused transfers
    expect_read_error(12'h004, 3'd1, "halfword");
    expect_read_error(12'h006, 3'd2, "misaligned");
    expect_read_error(12'h014, 3'd2, "unmapped register");
    expect_read_error(12'hd40, 3'd2, "past the window");
    expect_write(12'h004, 32'h0, 3'd0, 1'b1, "byte write");
    expect_read(12'h004, 32'h0000_0006, "CTRL after refused byte write");
    expect_read(12'h008, 32'h0000_0003, "STATUS with ERROR");
    repeat (6) @(posedge hclk);
    if (irq !== 1'b1) begin
      $error("irq low with ERROR and ERROR_IE");
      errors++;
    end
    expect_write(12'h008, 32'h0000_0002, 3'd2, 1'b0, "ERROR clear");
    expect_read(12'h008, 32'h0000_0001, "STATUS after ERROR clear");

    // set wins over clear
    fork
      expect_write(12'h008, 32'h0000_0004, 3'd2, 1'b0, "DONE clear against a record");
      begin
        @(posedge clk iff (u_regs.reg_write && u_regs.is_status));
        @(negedge clk);
        record_taken = 1'b0;
      end
      begin
        @(negedge clk iff (host_req && !host_ack));
        record_taken = 1'b1;
        @(negedge clk iff !record_taken);
      end
    join
    expect_read(12'h008, 32'h0000_0005, "DONE set and cleared in one cycle");
    expect_write(12'h008, 32'h0000_0004, 3'd2, 1'b0, "DONE clear");

    // templates
    expect_write(12'h800, 32'h0403_0201, 3'd2, 1'b0, "template word 0");
    templates[0] = 32'h0403_0201;
    expect_write(12'hd3c, 32'hfffe_fdfc, 3'd2, 1'b0, "template word 335");
    if (templates[335] !== 32'hfffe_fdfc) begin
      $error("template word 335 not written");
      errors++;
    end
    expect_read(12'h800, 32'h0403_0201, "template word 0 read back");
    expect_read(12'h940, templates[80], "template word 80");
    expect_write(12'h004, 32'h0000_0001, 3'd2, 1'b0, "enable");
    value = templates[1];
    expect_write(12'h804, 32'h5555_5555, 3'd2, 1'b1, "template write while enabled");
    expect_write(12'h004, 32'h0000_0000, 3'd2, 1'b0, "disable");
    engine_idle = 1'b0;
    expect_write(12'h804, 32'h5555_5555, 3'd2, 1'b1, "template write while busy");
    expect_read(12'h008, 32'h0000_0002, "STATUS busy with ERROR");
    expect_read(12'h804, value, "template read while busy");
    engine_idle = 1'b1;
    expect_write(12'h008, 32'h0000_0002, 3'd2, 1'b0, "ERROR clear");

    // short rst_n pulse during a pending access
    done_delay = 60;
    value = templates[7];
    open_transfer(1'b1, 12'h81c, 32'hdead_0001);
    repeat (10) @(posedge clk);
    #2;
    rst_n = 1'b0;
    #3;
    rst_n = 1'b1;
    close_transfer(resp, rdata);
    if (resp !== 1'b1) begin
      $error("template write across a short clk reset not refused");
      errors++;
    end
    repeat (80) @(posedge clk);
    if (templates[7] !== value) begin
      $error("template write across a short clk reset was performed");
      errors++;
    end
    done_delay = 3;
    expect_read(12'h008, 32'h0000_0001, "STATUS after a short clk reset");

    // short rst_n pulse while the request crosses
    refusals = 0;
    for (int delay = 0; delay < 40; delay += 3) begin
      open_transfer(1'b0, 12'h000, '0);
      #(delay);
      rst_n = 1'b0;
      #3;
      rst_n = 1'b1;
      close_transfer(resp, rdata);
      refusals += int'(resp);
      if (resp === 1'b0 && rdata !== 32'h5041_040a) begin
        $error("ID read across a short clk reset at %0d ns returned 0x%h", delay, rdata);
        errors++;
      end
      repeat (3) @(posedge hclk);
      expect_read(12'h00c, 32'd0, "TILES after a short clk reset");
    end
    $display("short clk reset pulses: %0d of 14 transfers refused", refusals);
    if (refusals == 0 || refusals == 14) begin
      $error("short clk reset pulses missed either outcome");
      errors++;
    end

    // clk reset one cycle after the acknowledge, template write and register read
    expect_write(12'h004, 32'h0000_0006, 3'd2, 1'b0, "interrupt enables");
    fork
      expect_write(12'h820, 32'hbeef_0008, 3'd2, 1'b0, "template write acknowledged before a clk reset");
      begin
        @(posedge clk iff host_ack);
        @(negedge clk);
        rst_n = 1'b0;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    if (templates[8] !== 32'hbeef_0008) begin
      $error("template write acknowledged before a clk reset was lost");
      errors++;
    end
    repeat (10) @(posedge hclk);
    expect_write(12'h004, 32'h0000_0006, 3'd2, 1'b0, "interrupt enables again");
    fork
      expect_read(12'h004, 32'h0000_0006, "CTRL read acknowledged before a clk reset");
      begin
        @(posedge clk iff host_ack);
        @(negedge clk);
        rst_n = 1'b0;
        repeat (30) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    repeat (10) @(posedge hclk);
    expect_read(12'h004, 32'h0000_0000, "CTRL after the clk reset");

    // transfers during a clk reset
    @(negedge clk);
    rst_n = 1'b0;
    repeat (10) @(posedge hclk);
    expect_write(12'h004, 32'h0000_0001, 3'd2, 1'b1, "CTRL write during a clk reset");
    expect_write(12'h824, 32'h0bad_0bad, 3'd2, 1'b1, "template write during a clk reset");
    expect_read_error(12'h000, 3'd2, "ID read during a clk reset");
    rst_n = 1'b1;
    repeat (10) @(posedge hclk);
    expect_read(12'h004, 32'h0000_0000, "CTRL after writes during a clk reset");
    expect_read(12'h008, 32'h0000_0001, "STATUS after refusals during a clk reset");
    if (templates[9] === 32'h0bad_0bad) begin
      $error("template written during a clk reset");
      errors++;
    end

    // transfers right after a clk reset are performed
    refusals = 0;
    for (int delay = 0; delay < 8; delay++) begin
      @(posedge hclk);
      #1;
      rst_n = 1'b0;
      #18.5;
      rst_n = 1'b1;
      repeat (delay) @(posedge hclk);
      transfer(1'b1, 12'h004, 3'd2, 32'h0000_0006, resp, rdata);
      refusals += int'(resp);
      repeat (12) @(posedge hclk);
    end
    $display("transfers refused after a clk reset: %0d", refusals);
    if (refusals != 0) begin
      $error("%0d transfers refused after the clk reset ended", refusals);
      errors++;
    end
    expect_read(12'h004, 32'h0000_0006, "CTRL after transfers at a clk reset release");

    // short hresetn pulse during a crossing
    done_delay = 40;
    templates[20] = 32'h1111_1111;
    templates[21] = 32'h2222_2222;
    open_transfer(1'b0, 12'h850, '0);
    repeat (3) @(posedge hclk);
    #3;
    hresetn = 1'b0;
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    ahb_hsel = 1'b0;
    done_delay = 3;
    repeat (2) @(posedge hclk);
    expect_read(12'h854, 32'h2222_2222, "read after a short hresetn pulse");
    expect_read(12'h850, 32'h1111_1111, "second read after a short hresetn pulse");

    // hresetn pulse as the request rises
    for (int delay = 0; delay < 60; delay += 7) begin
      open_transfer(1'b0, 12'h850, '0);
      #(delay);
      hresetn = 1'b0;
      @(posedge hclk);
      #1;
      hresetn = 1'b1;
      expect_read(12'h854, 32'h2222_2222, "read after hresetn during a crossing");
    end

    // first transfer at hresetn release, with a slow template read abandoned
    done_delay = 40;
    open_transfer(1'b0, 12'h850, '0);
    repeat (3) @(posedge hclk);
    #1;
    hresetn = 1'b0;
    @(posedge hclk);
    #1;
    hresetn    = 1'b1;
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = 12'h004;
    ahb_hwrite = 1'b1;
    ahb_hsize  = 3'd2;
    @(posedge hclk);
    #1;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = 32'h0000_0003;
    close_transfer(resp, rdata);
    done_delay = 3;
    if (resp !== 1'b0) begin
      $error("first transfer after hresetn refused");
      errors++;
    end
    expect_read(12'h004, 32'h0000_0003, "CTRL written at hresetn release");
    if (enable !== 1'b1) begin
      $error("enable not set by the first transfer after hresetn");
      errors++;
    end

    repeat (4) @(posedge hclk);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
