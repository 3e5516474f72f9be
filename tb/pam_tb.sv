`timescale 1ns/1ps

module pam_tb #(
  // the lane count that the block reports, or 0 to take any of 3 to 6
  parameter int LANES = 0
);

  localparam int TILE_BEATS = 1024;
  localparam int TEMPLATE_WORDS = 336;
  localparam int CASES = 39;
  localparam int SETS = 2;

  // tile numbers as listed in tests/cases/cases.txt
  localparam int WORKLOAD_FIRST = 0;
  localparam int WORKLOAD_TILES = 12;
  localparam int FLAT = 12;
  localparam int SATURATED = 13;
  localparam int PERFECT = 14;
  localparam int EDGE_FIRST = 15;
  localparam int EDGE_TILES = 6;
  localparam int SUBPIXEL_FIRST = 21;
  localparam int SUBPIXEL_TILES = 6;
  localparam int ONE_SIDED = 27;
  localparam int PERIODIC = 28;
  localparam int WEAK_FIRST = 29;
  localparam int WEAK_TILES = 4;
  localparam int QUOTIENT_TAIL = 33;
  localparam int EIGHTH_FIRST = 34;
  localparam int MIDDLE_ROUNDING = 36;
  localparam int CONVEX_FIRST = 37;
  localparam int CONVEX_TILES = 2;

  // refit accuracy tiles follow the cases, as listed in tests/cases/accuracy.txt, with their own templates
  // for spots of 1 px and of 1.75 px
  localparam int ACCURACY_FIRST = CASES;
  localparam int ACCURACY_CASES = 19;
  localparam int ACCURACY_SET = SETS;
  localparam int ACCURACY_SETS = 2;
  localparam int TRUTH_FIELDS = 5;

  // sixteenths of a pixel, from the specification, section Refit accuracy
  localparam real TWO_SIDED_BOUND = 3.0;
  localparam real ONE_SIDED_BOUND = 6.0;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] TILES = 12'h00c;
  localparam logic [11:0] CYCLES = 12'h010;
  localparam logic [11:0] WINDOW = 12'h800;

  localparam logic [31:0] ENABLE = 32'h1;
  localparam logic [31:0] DONE_IE = 32'h2;
  localparam logic [31:0] ERROR_IE = 32'h4;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABANDONED = 2;
  localparam int EITHER = 3;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;

  localparam int TRANSFER_LIMIT = 120;
  localparam int NORMALIZER_LATENCY = 10;
  localparam real HCLK_HALF = 10.0;
  localparam real HCLK_PHASE = 3.3;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic pix_valid = 1'b0;
  logic pix_ready;
  logic [31:0] pix_data = '0;
  logic res_valid;
  logic res_ready = 1'b0;
  logic [63:0] res_data;
  logic hclk = 1'b0;
  logic hresetn = 1'b1;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = IDLE;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic irq;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  pam dut (
    .clk(clk),
    .rst_n(rst_n),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_data(pix_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .irq(irq),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // test data
  logic [31:0] tile_words [(CASES + ACCURACY_CASES) * TILE_BEATS];
  logic [31:0] template_words [(SETS + ACCURACY_SETS) * TEMPLATE_WORDS];
  logic [63:0] model_records [CASES * SETS];
  logic [127:0] accuracy_truth [ACCURACY_CASES * TRUTH_FIELDS];
  logic [63:0] accuracy_records [ACCURACY_CASES];

  // run control
  string test_name = "workload";
  string current_test = "";
  int seed = 1;
  real period_ns = 7.0;
  bit keep_going = 1'b0;
  bit trace = 1'b0;
  int errors = 0;
  string first_error = "";
  bit checks_on = 1'b0;
  longint clk_cycles = 0;
  int lanes = 0;
  int schedule_total = 0;
  int tile_bound = 0;

  function automatic string now();
    return $sformatf("%0.1f ns", $realtime);
  endfunction

  function automatic void fail(input string what);
    string message;
    message = current_test == "" ? what : {current_test, ": ", what};
    errors++;
    if (errors == 1)
      first_error = message;
    $display("ERROR at %s (clk cycle %0d): %s", now(), clk_cycles, message);
    if (!keep_going) begin
      $display("BENCH FAIL %s", first_error);
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    $display("%s: %s", now(), message);
  endfunction

  // random streams, one per process so that their order is the same in every simulator
  logic [31:0] source_state = 32'h1234_5678;
  logic [31:0] sink_state = 32'h9abc_def1;
  logic [31:0] bus_state = 32'h0fed_cba9;
  logic [31:0] test_state = 32'h7654_3211;

  function automatic logic [31:0] step(input logic [31:0] state);
    logic [31:0] value;
    value = state ^ (state << 13);
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  function automatic logic [31:0] random_word();
    test_state = step(test_state);
    return test_state;
  endfunction

  function automatic int pick(input int limit);
    test_state = step(test_state);
    return int'(test_state % limit);
  endfunction

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(HCLK_PHASE);
    forever begin
      #(HCLK_HALF);
      hclk = ~hclk;
    end
  end

  always @(posedge clk)
    clk_cycles <= clk_cycles + 1;

  // scan inputs toggle freely in functional mode
  logic [31:0] scan_state = 32'h2468_ace1;

  always @(posedge clk) begin
    logic [31:0] value;
    scan_state = step(scan_state);
    scan_in <= scan_state[31:24];
  end

  // clk domain state as the bench knows it
  int reset_count = 0;
  bit held_for_search = 1'b0;
  bit stall_hold = 1'b0;
  realtime reset_fall_time = 0;
  realtime reset_rise_time = -1000.0;
  int hreset_count = 0;
  int partial = 0;
  int tiles_received = 0;
  int records_taken = 0;
  int sequence_number = 0;
  int expected_tiles [$];
  int expected_sets [$];
  int template_set = 0;
  longint last_tile_cycle = 0;
  longint release_cycle = 0;

  logic [2:0] ctrl_value = '0;
  bit ctrl_known = 1'b1;
  int ctrl_writes = 0;
  bit done_value = 1'b0;
  bit done_known = 1'b1;
  bit error_value = 1'b0;
  bit error_known = 1'b1;
  logic [31:0] template_shadow [TEMPLATE_WORDS];
  bit template_known [TEMPLATE_WORDS];

  // pix_ready against ENABLE: low once stopped at a boundary, high when idle and enabled
  int ready_settle = 0;

  function automatic void check_ready();
    if (!ctrl_known || ctrl_writes != 0) begin
      ready_settle = 0;
    end else if (!ctrl_value[0]) begin
      ready_settle = 0;
      if (partial == 0 && pix_ready !== 1'b0)
        fail($sformatf("pix_ready high with ENABLE clear at a tile boundary (%0d tiles received)",
                       tiles_received));
    end else if (partial == 0 && tiles_received == records_taken) begin
      ready_settle++;
      if (ready_settle > 8 && pix_ready !== 1'b1)
        fail("pix_ready low with ENABLE set and every tile delivered");
    end else begin
      ready_settle = 0;
    end
  endfunction

  // pixel source
  int source_tiles [$];
  int source_gap = 0;
  int hold_at_beat = -1;

  // result sink
  int sink_mode = 0;
  int sink_ready_pct = 100;
  bit held_valid = 1'b0;
  logic [63:0] held_data;
  longint record_cycle [$];
  logic [63:0] record_data [$];
  int edge_records = 0;
  int max_interval = 0;
  int back_to_back = 0;
  int sink_high = 0;

  function automatic void clk_reset_seen();
    reset_count++;
    partial = 0;
    tiles_received = 0;
    records_taken = 0;
    sequence_number = 0;
    expected_tiles.delete();
    expected_sets.delete();
    ctrl_value = '0;
    ctrl_known = 1'b1;
    done_value = 1'b0;
    done_known = 1'b1;
    error_value = 1'b0;
    error_known = 1'b1;
    held_valid = 1'b0;
    record_cycle.delete();
    record_data.delete();
  endfunction

  // source restarts its tile when the clk reset starts
  always @(negedge rst_n) begin
    reset_fall_time = $realtime;
    if (checks_on)
      clk_reset_seen();
  end

  always @(posedge clk) begin
    int draw;
    logic [31:0] garbage;
    if (rst_n && checks_on) begin
      if ($isunknown(pix_ready))
        fail("pix_ready unknown");
      check_ready();
      if (pix_valid && pix_ready) begin
        if (source_tiles.size() == 0)
          fail("bench error: beat accepted with no tile queued");
        partial++;
        if (partial == TILE_BEATS) begin
          partial = 0;
          tiles_received++;
          last_tile_cycle = clk_cycles;
          expected_tiles.push_back(source_tiles[0]);
          expected_sets.push_back(template_set);
          void'(source_tiles.pop_front());
        end
      end
    end

    source_state = step(source_state);
    draw = int'(source_state % 100);
    source_state = step(source_state);
    garbage = source_state;
    if (rst_n && checks_on && source_tiles.size() > 0 && partial != hold_at_beat && draw >= source_gap) begin
      pix_valid <= 1'b1;
      pix_data <= tile_words[source_tiles[0] * TILE_BEATS + partial];
    end else begin
      pix_valid <= 1'b0;
      pix_data <= garbage;
    end
  end

  // result sink and scoreboard
  function automatic void take_record(input logic [63:0] data);
    int tile;
    int set;
    logic [63:0] expected;
    longint interval;
    if (expected_tiles.size() == 0) begin
      fail($sformatf("record %016h with no tile outstanding (records %0d, tiles %0d)",
                     data, records_taken, tiles_received));
      return;
    end
    tile = expected_tiles.pop_front();
    set = expected_sets.pop_front();
    if (tile >= ACCURACY_FIRST) begin
      // checked against the true position once all have come
      accuracy_records[tile - ACCURACY_FIRST] = data;
      if (data[23:16] !== sequence_number[7:0] || data[13:0] !== '0)
        fail($sformatf("record %0d (accuracy case %0d): %016h has sequence number %0d or low bits set",
                       records_taken, tile - ACCURACY_FIRST, data, sequence_number));
    end else begin
      expected = model_records[tile * SETS + set];
      expected[23:16] = sequence_number[7:0];
      if (data !== expected)
        fail($sformatf("record %0d (case %0d, template set %0d): design %016h, model %016h",
                       records_taken, tile, set, data, expected));
    end
    if (data[15] || data[14])
      edge_records++;
    if (record_cycle.size() > 0) begin
      interval = clk_cycles - record_cycle[record_cycle.size() - 1];
      if (interval == 1)
        back_to_back++;
      if (interval > max_interval)
        max_interval = int'(interval);
    end
    record_cycle.push_back(clk_cycles);
    record_data.push_back(data);
    records_taken++;
    sequence_number = (sequence_number + 1) % 256;
    done_value = 1'b1;
  endfunction

  always @(posedge clk) begin
    int draw;
    if (rst_n && checks_on) begin
      if ($isunknown(res_valid))
        fail("res_valid unknown");
      if (held_valid) begin
        if (res_valid !== 1'b1)
          fail("res_valid fell before its record was taken");
        else if (res_data !== held_data)
          fail($sformatf("res_data changed from %016h to %016h while res_ready was low",
                         held_data, res_data));
      end
      if (res_valid === 1'b1 && $isunknown(res_data))
        fail($sformatf("res_data unknown while res_valid: %016h", res_data));
      if (res_valid && res_ready)
        take_record(res_data);
      held_valid = res_valid && !res_ready;
      held_data = res_data;
    end else begin
      held_valid = 1'b0;
    end

    if (res_ready === 1'b1 && rst_n)
      sink_high++;
    else
      sink_high = 0;
    sink_state = step(sink_state);
    draw = int'(sink_state % 100);
    case (sink_mode)
      0: res_ready <= 1'b1;
      1: res_ready <= draw < sink_ready_pct;
      default: res_ready <= 1'b0;
    endcase
  end

  // port rules around the clk reset
  int edges_since_release = 0;

  always @(negedge rst_n) begin
    #0.1;
    if (checks_on && (pix_ready !== 1'b0 || res_valid !== 1'b0))
      fail($sformatf("pix_ready %b and res_valid %b did not fall with rst_n", pix_ready, res_valid));
  end

  always @(posedge clk) begin
    if (!rst_n)
      edges_since_release = 0;
    else if (edges_since_release < 1000)
      edges_since_release++;
    if (checks_on && edges_since_release <= 2 && (pix_ready !== 1'b0 || res_valid !== 1'b0))
      fail($sformatf("pix_ready %b or res_valid %b high during the clk reset or its release",
                     pix_ready, res_valid));
  end

  // AHB-Lite manager
  typedef struct {
    int id;
    logic sel;
    logic [1:0] trans;
    logic [11:0] addr;
    logic write;
    logic [2:0] size;
    logic [31:0] wdata;
    int waits;
  } transfer_t;

  localparam int PHASE_NONE = 0;
  localparam int PHASE_OURS = 1;
  localparam int PHASE_OTHER = 2;

  transfer_t bus_queue [$];
  transfer_t address_item;
  transfer_t phase_item;
  bit address_busy = 1'b0;
  int phase_kind = PHASE_NONE;
  bit phase_error = 1'b0;
  int phase_waits = 0;
  int other_left = 0;
  logic bus_other = 1'b0;
  logic other_ready = 1'b1;
  bit release_pending = 1'b0;
  bit abandon_pending = 1'b0;
  int issued = 0;
  int completed = 0;
  int result_resp [1024];
  logic [31:0] result_data [1024];
  realtime result_start [1024];
  realtime result_end [1024];
  int result_waits [1024];
  logic [11:0] result_addr [1024];
  bit result_write [1024];
  int quiet_hclk = 0;

  assign ahb_hready = bus_other ? other_ready : ahb_hreadyout;

  function automatic void finish_item(input int id, input int resp, input logic [31:0] data);
    if (trace)
      $display("%s: transfer %0d %s %03h response %0d data %08h, started %0.1f ns after rst_n rose",
               now(), id, result_write[id % 1024] ? "write" : "read", result_addr[id % 1024], resp, data,
               result_start[id % 1024] - reset_rise_time);
    if (id != completed)
      fail($sformatf("bench error: transfer %0d completed out of order (%0d)", id, completed));
    result_resp[id % 1024] = resp;
    result_data[id % 1024] = data;
    result_end[id % 1024] = $realtime;
    completed++;
  endfunction

  function automatic void drive_address(input transfer_t item);
    ahb_hsel <= item.sel;
    ahb_htrans <= item.trans;
    ahb_haddr <= item.addr;
    ahb_hwrite <= item.write;
    ahb_hsize <= item.size;
  endfunction

  function automatic void drive_idle(input logic [31:0] noise);
    transfer_t item;
    item.sel = noise[1:0] == 2'b00;
    item.trans = IDLE;
    item.addr = noise[13:2];
    item.write = noise[14];
    item.size = noise[17:15];
    drive_address(item);
  endfunction

  always @(negedge hresetn) begin
    hreset_count++;
    abandon_pending = 1'b1;
    #0.1;
    if (checks_on && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || irq !== 1'b0))
      fail($sformatf("hresetn low: hreadyout %b hresp %b irq %b", ahb_hreadyout, ahb_hresp, irq));
  end

  always @(posedge hclk) begin
    logic ready;

    if (abandon_pending && phase_kind != PHASE_NONE) begin
      finish_item(phase_item.id, ABANDONED, 'x);
      phase_kind = PHASE_NONE;
    end
    abandon_pending = 1'b0;

    if (!hresetn && !release_pending) begin
      if (checks_on && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || irq !== 1'b0))
        fail($sformatf("hresetn low: hreadyout %b hresp %b irq %b", ahb_hreadyout, ahb_hresp, irq));
      if (address_busy) begin
        finish_item(address_item.id, ABANDONED, 'x);
        address_busy = 1'b0;
      end
      phase_kind = PHASE_NONE;
      bus_other <= 1'b0;
      other_ready <= 1'b1;
      bus_state = step(bus_state);
      drive_idle(bus_state);
      quiet_hclk = 0;
    end else begin
      ready = hresetn ? ahb_hready : 1'b1;

      if (hresetn && checks_on) begin
        case (phase_kind)
          PHASE_OURS: begin
            if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
              fail($sformatf("hreadyout %b or hresp %b unknown", ahb_hreadyout, ahb_hresp));
            end else if (ahb_hreadyout) begin
              if (ahb_hresp != phase_error)
                fail(ahb_hresp ? "ERROR response without its first cycle"
                               : "OKAY after the first cycle of an ERROR response");
              result_waits[phase_item.id % 1024] = phase_waits;
              finish_item(phase_item.id, ahb_hresp ? ERROR : OKAY, ahb_hrdata);
              phase_kind = PHASE_NONE;
            end else begin
              if (phase_error)
                fail("ERROR response with hreadyout low in its second cycle");
              if (ahb_hresp)
                phase_error = 1'b1;
              phase_waits++;
              if (phase_waits > TRANSFER_LIMIT)
                fail($sformatf("transfer to %03h hung: hreadyout low for %0d hclk cycles",
                               phase_item.addr, phase_waits));
            end
          end
          PHASE_OTHER: begin
            if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
              fail("hreadyout low or hresp set during another subordinate's transfer");
            if (other_ready) begin
              finish_item(phase_item.id, OKAY, '0);
              phase_kind = PHASE_NONE;
            end else begin
              other_left--;
            end
          end
          default: begin
            if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
              fail($sformatf("hreadyout %b hresp %b with no transfer in progress",
                             ahb_hreadyout, ahb_hresp));
          end
        endcase
      end

      if (ready && phase_kind == PHASE_NONE) begin
        if (address_busy) begin
          phase_item = address_item;
          phase_waits = 0;
          phase_error = 1'b0;
          result_start[phase_item.id % 1024] = $realtime;
          if (phase_item.trans[1] && phase_item.sel) begin
            phase_kind = PHASE_OURS;
          end else if (phase_item.trans[1]) begin
            phase_kind = PHASE_OTHER;
            other_left = phase_item.waits;
          end else begin
            finish_item(phase_item.id, OKAY, '0);
            phase_kind = PHASE_NONE;
          end
          bus_state = step(bus_state);
          ahb_hwdata <= phase_item.write ? phase_item.wdata : bus_state;
        end
        if (bus_queue.size() > 0) begin
          address_item = bus_queue.pop_front();
          address_busy = 1'b1;
          drive_address(address_item);
        end else begin
          address_busy = 1'b0;
          bus_state = step(bus_state);
      drive_idle(bus_state);
        end
      end

      bus_other <= phase_kind == PHASE_OTHER;
      other_ready <= phase_kind != PHASE_OTHER || other_left == 0;

      if (address_busy || phase_kind != PHASE_NONE || bus_queue.size() > 0)
        quiet_hclk = 0;
      else if (quiet_hclk < 1000)
        quiet_hclk++;
    end
  end

  function automatic int issue(input logic [11:0] addr, input bit write, input logic [31:0] data,
                               input logic [2:0] size = 3'd2, input logic [1:0] trans = NONSEQ,
                               input bit sel = 1'b1, input int waits = 0);
    transfer_t item;
    item.id = issued;
    item.sel = sel;
    item.trans = trans;
    item.addr = addr;
    item.write = write;
    item.size = size;
    item.wdata = data;
    item.waits = waits;
    result_addr[item.id % 1024] = addr;
    result_write[item.id % 1024] = write;
    bus_queue.push_back(item);
    issued++;
    return item.id;
  endfunction

  task automatic wait_done(input int id);
    wait (completed > id);
  endtask

  task automatic wait_data_phase(input int id);
    wait (completed > id || (phase_kind == PHASE_OURS && phase_item.id == id));
  endtask

  // register and template model

  function automatic bit idle_state_known(output bit idle);
    if (!rst_n) begin
      idle = 1'b0;
      return 1'b0;
    end
    if (partial != 0 || held_for_search || (tiles_received > records_taken
                         && clk_cycles - last_tile_cycle < longint'(schedule_total))) begin
      idle = 1'b0;
      return 1'b1;
    end
    if (tiles_received == records_taken && clk_cycles - release_cycle > 4) begin
      idle = 1'b1;
      return 1'b1;
    end
    idle = 1'b0;
    return 1'b0;
  endfunction

  typedef struct {
    int resets;
    int hresets;
    int records;
    int tiles;
    bit idle_known;
    bit idle;
    bit rst_low;
    bit deep_reset;
    bit near_release;
    bit searching;
    logic [2:0] ctrl;
    bit ctrl_known;
    bit done;
    bit done_known;
    bit error;
    bit error_known;
  } snapshot_t;

  function automatic snapshot_t snap();
    snapshot_t state;
    bit idle;
    state.idle_known = idle_state_known(idle);
    state.idle = idle;
    state.resets = reset_count;
    state.hresets = hreset_count;
    state.records = records_taken;
    state.tiles = tiles_received;
    state.rst_low = !rst_n;
    state.deep_reset = !rst_n && $realtime - reset_fall_time > 100.0;
    // the domain leaves reset a few clk edges after rst_n rises, and after that no access may be refused for it
    state.near_release = rst_n && $realtime - reset_rise_time < 5.0 * period_ns;
    // a record that the refit has passed on is taken within a few cycles while res_ready stays high
    state.searching = tiles_received > records_taken && sink_high > 10;
    state.ctrl = ctrl_value;
    state.ctrl_known = ctrl_known;
    state.done = done_value;
    state.done_known = done_known;
    state.error = error_value;
    state.error_known = error_known;
    return state;
  endfunction

  function automatic bit mapped(input logic [11:0] addr);
    return addr <= CYCLES || (addr >= WINDOW && addr < WINDOW + 4 * TEMPLATE_WORDS);
  endfunction

  function automatic bit legal(input logic [11:0] addr, input logic [2:0] size);
    return size == 3'd2 && addr[1:0] == 2'b00 && mapped(addr);
  endfunction

  // an access that met a clk reset may go either way, and the outcome is checked against what it did
  function automatic bit reset_met(input snapshot_t at_issue, input snapshot_t at_end);
    return at_issue.resets != at_end.resets || at_issue.rst_low || at_end.rst_low
           || at_issue.near_release;
  endfunction

  task automatic bus_write(input logic [11:0] addr, input logic [31:0] data, output int resp,
                           input logic [2:0] size = 3'd2, input int expect_resp = -1);
    snapshot_t at_issue;
    snapshot_t at_end;
    int id;
    int expected;
    int word;
    at_issue = snap();
    if (addr == CTRL)
      ctrl_writes++;
    id = issue(addr, 1'b1, data, size);
    wait_done(id);
    at_end = snap();
    if (addr == CTRL)
      ctrl_writes--;
    resp = result_resp[id % 1024];

    expected = legal(addr, size) ? OKAY : ERROR;
    word = (addr - WINDOW) / 4;
    if (expected == OKAY && addr >= WINDOW) begin
      if ((at_issue.ctrl_known && at_issue.ctrl[0]) || (at_issue.idle_known && !at_issue.idle
                                                     && at_end.idle_known && !at_end.idle))
        expected = ERROR;
      else if (!(at_issue.ctrl_known && !at_issue.ctrl[0] && at_issue.idle_known && at_issue.idle
                 && at_end.idle_known && at_end.idle))
        expected = EITHER;
    end
    if (expect_resp >= 0)
      expected = expect_resp;
    if (at_issue.hresets != at_end.hresets)
      expected = ABANDONED;
    else if (at_issue.deep_reset && at_issue.resets == at_end.resets)
      expected = ERROR;
    else if (reset_met(at_issue, at_end))
      expected = at_issue.deep_reset && at_issue.resets == at_end.resets ? ERROR : EITHER;

    if (resp == ABANDONED && expected != ABANDONED)
      fail($sformatf("write of %03h abandoned with no hclk reset", addr));
    else if (expected == ABANDONED && resp != ABANDONED)
      fail($sformatf("bench error: write of %03h survived an hclk reset", addr));
    else if (expected != EITHER && expected != ABANDONED && resp != expected)
      fail($sformatf("write of %08h to %03h (size %0d): %s, expected %s", data, addr, size,
                     resp == OKAY ? "OKAY" : "ERROR", expected == OKAY ? "OKAY" : "ERROR"));

    // what the write did
    if (resp == ABANDONED || (resp == OKAY && reset_met(at_issue, at_end))) begin
      if (addr == CTRL)
        ctrl_known = 1'b0;
      if (addr == STATUS) begin
        done_known = 1'b0;
        error_known = 1'b0;
      end
    end
    if (resp == ABANDONED) begin
      if (addr >= WINDOW && mapped(addr))
        template_known[word] = 1'b0;
      error_known = 1'b0;
    end else if (resp == ERROR) begin
      if (reset_met(at_issue, at_end))
        error_known = 1'b0;
      else
        error_value = 1'b1;
    end else if (!reset_met(at_issue, at_end)) begin
      if (addr == CTRL) begin
        ctrl_value = data[2:0];
        ctrl_known = 1'b1;
      end
      if (addr == STATUS) begin
        if (data[1])
          error_value = 1'b0;
        if (data[2]) begin
          done_value = 1'b0;
          if (at_issue.records != at_end.records)
            done_known = 1'b0;
        end
      end
    end
    if (resp == OKAY && addr >= WINDOW && mapped(addr)) begin
      template_shadow[word] = data;
      template_known[word] = 1'b1;
    end
  endtask

  task automatic bus_read(input logic [11:0] addr, output int resp, output logic [31:0] data,
                          input logic [2:0] size = 3'd2);
    snapshot_t at_issue;
    snapshot_t at_end;
    int id;
    int expected;
    bit met;
    logic [31:0] want;
    logic [31:0] mask;
    at_issue = snap();
    id = issue(addr, 1'b0, random_word(), size);
    wait_done(id);
    at_end = snap();
    resp = result_resp[id % 1024];
    data = result_data[id % 1024];
    met = reset_met(at_issue, at_end);

    expected = legal(addr, size) ? OKAY : ERROR;
    if (at_issue.hresets != at_end.hresets)
      expected = ABANDONED;
    else if (at_issue.deep_reset && at_issue.resets == at_end.resets)
      expected = ERROR;
    else if (met)
      expected = at_issue.deep_reset && at_issue.resets == at_end.resets ? ERROR : EITHER;

    if (resp == ABANDONED && expected != ABANDONED)
      fail($sformatf("read of %03h abandoned with no hclk reset", addr));
    else if (expected != EITHER && expected != ABANDONED && resp != expected)
      fail($sformatf("read of %03h (size %0d): %s, expected %s", addr, size,
                     resp == OKAY ? "OKAY" : "ERROR", expected == OKAY ? "OKAY" : "ERROR"));
    if (resp == ERROR) begin
      if (met)
        error_known = 1'b0;
      else
        error_value = 1'b1;
    end
    if (resp != OKAY)
      return;

    if ($isunknown(data))
      fail($sformatf("read of %03h returned unknown bits %08h", addr, data));
    mask = '1;
    want = '0;
    case (addr)
      ID: begin
        want = {16'h5041, 8'(lanes), 8'(NORMALIZER_LATENCY)};
        if (lanes == 0)
          mask = 32'hffff_00ff;
      end
      CTRL: begin
        want = {29'd0, at_issue.ctrl};
        if (!at_issue.ctrl_known || (met && data[2:0] != 3'd0))
          mask = 32'hffff_fff8;
        else if (met && data[2:0] == 3'd0)
          want = '0;
      end
      STATUS: begin
        want = {29'd0, at_issue.done, at_issue.error, at_issue.idle};
        if (!(at_issue.idle_known && at_end.idle_known && at_issue.idle == at_end.idle))
          mask[0] = 1'b0;
        if (at_issue.searching && at_end.searching && at_issue.records == at_end.records) begin
          want[0] = 1'b0;
          mask[0] = 1'b1;
        end
        if (!(at_issue.error_known && at_end.error_known && at_issue.error == at_end.error) || met)
          mask[1] = 1'b0;
        if (!(at_issue.done_known && at_end.done_known && at_issue.done == at_end.done) || met)
          mask[2] = 1'b0;
      end
      TILES: begin
        if (!met && (data < at_issue.records || data > at_end.records))
          fail($sformatf("TILES read %0d, records taken %0d to %0d", data, at_issue.records,
                         at_end.records));
        mask = '0;
      end
      CYCLES: begin
        mask = '0;
        // the last full-resolution score leaves the normalizer at least its latency after the work lists
        if (!met && at_issue.records > 0
            && (data < schedule_total + NORMALIZER_LATENCY || data > tile_bound))
          fail($sformatf("CYCLES read %0d, outside %0d to %0d", data, schedule_total + NORMALIZER_LATENCY,
                         tile_bound));
        if (!met && at_end.tiles == 0 && data != 0)
          fail($sformatf("CYCLES read %0d before any search", data));
      end
      default: begin
        if (addr >= WINDOW && template_known[(addr - WINDOW) / 4])
          want = template_shadow[(addr - WINDOW) / 4];
        else
          mask = '0;
      end
    endcase
    if ((data & mask) !== (want & mask))
      fail($sformatf("read of %03h: design %08h, expected %08h under mask %08h%s", addr, data,
                     want, mask, met ? " (clk reset during the access)" : ""));
    if (addr == ID && lanes == 0)
      lanes = data[15:8];
  endtask

  // another subordinate's transfer with wait states, and one of ours right behind it
  task automatic behind_other(input logic [11:0] addr, input bit write, input logic [31:0] data);
    int resp;
    logic [31:0] read;
    logic [31:0] other_addr;
    other_addr = random_word();
    void'(issue(other_addr[11:0], pick(2) == 1, random_word(), 3'd2, NONSEQ, 1'b0, 1 + pick(3)));
    if (write)
      bus_write(addr, data, resp);
    else
      bus_read(addr, resp, read);
  endtask

  task automatic write_okay(input logic [11:0] addr, input logic [31:0] data);
    int resp;
    bus_write(addr, data, resp, 3'd2, OKAY);
  endtask

  task automatic read_check(input logic [11:0] addr);
    int resp;
    logic [31:0] data;
    bus_read(addr, resp, data);
  endtask

  task automatic read_value(input logic [11:0] addr, output logic [31:0] data);
    int resp;
    bus_read(addr, resp, data);
  endtask

  // irq follows STATUS and CTRL once both have been still for a while
  int irq_settle = 0;
  int last_reset_count = 0;
  int last_records = 0;

  always @(posedge hclk) begin
    bit want;
    if (!checks_on || !hresetn || !rst_n || reset_count != last_reset_count
        || records_taken != last_records || quiet_hclk < 2 || !ctrl_known || !done_known
        || !error_known || ctrl_writes != 0) begin
      irq_settle = 0;
    end else begin
      irq_settle++;
      want = (error_value && ctrl_value[2]) || (done_value && ctrl_value[1]);
      if (irq_settle > 6 && irq !== want)
        fail($sformatf("irq %b, expected %b (ERROR %b DONE %b CTRL %03b)", irq, want, error_value,
                       done_value, ctrl_value));
    end
    last_reset_count = reset_count;
    last_records = records_taken;
  end

  // resets
  task automatic clk_reset(input real low_ns);
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
    release_cycle = clk_cycles;
    reset_rise_time = $realtime;
  endtask

  task automatic hclk_reset_release();
    @(negedge hclk);
    release_pending = 1'b1;
    @(posedge hclk);
    #1.0;
    hresetn = 1'b1;
    release_pending = 1'b0;
  endtask

  task automatic hclk_reset(input int cycles);
    @(posedge hclk);
    #2.0;
    hresetn = 1'b0;
    repeat (cycles) @(posedge hclk);
    hclk_reset_release();
  endtask

  // waits
  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_hclk(input int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  task automatic wait_records(input int count, input string what);
    longint start;
    longint limit;
    start = clk_cycles;
    limit = longint'(count - records_taken + 2) * longint'(tile_bound + 1200) + 4000;
    while (records_taken < count) begin
      @(posedge clk);
      if (clk_cycles - start > limit) begin
        fail($sformatf("%s: %0d of %0d records after %0d clk cycles (tiles received %0d)", what,
                       records_taken, count, clk_cycles - start, tiles_received));
        return;
      end
    end
  endtask

  task automatic wait_idle(input string what);
    bit idle;
    longint start;
    start = clk_cycles;
    while (!(idle_state_known(idle) && idle && source_tiles.size() == 0)) begin
      @(posedge clk);
      if (clk_cycles - start > 8 * (tile_bound + 1200)) begin
        fail($sformatf("%s: no idle after %0d clk cycles", what, clk_cycles - start));
        return;
      end
    end
  endtask

  task automatic wait_all(input string what);
    longint start;
    start = clk_cycles;
    while (source_tiles.size() != 0 || partial != 0 || records_taken != tiles_received) begin
      @(posedge clk);
      if (clk_cycles - start > longint'(source_tiles.size() + tiles_received - records_taken + 2)
                              * longint'(tile_bound + 1200) + 4000) begin
        fail($sformatf("%s: %0d tiles to send, %0d received, %0d records", what,
                       source_tiles.size(), tiles_received, records_taken));
        return;
      end
    end
  endtask

  task automatic send(input int tile);
    source_tiles.push_back(tile);
  endtask

  task automatic send_and_wait(input int first, input int count, input string what);
    int target;
    target = records_taken + count;
    for (int k = 0; k < count; k++)
      send(first + k);
    wait_records(target, what);
  endtask

  // templates
  task automatic load_templates(input int set, input bit burst);
    int ids [$];
    int draw;
    snapshot_t at_issue;
    logic [11:0] addr;
    int resp;
    if (!burst) begin
      for (int w = 0; w < TEMPLATE_WORDS; w++)
        bus_write(WINDOW + 12'(4 * w), template_words[set * TEMPLATE_WORDS + w], resp);
    end else begin
      // back-to-back NONSEQ and SEQ transfers, with a BUSY now and then
      for (int w = 0; w < TEMPLATE_WORDS; w += 8) begin
        at_issue = snap();
        ids.delete();
        for (int k = 0; k < 8; k++) begin
          addr = WINDOW + 12'(4 * (w + k));
          draw = pick(6);
          if (k > 0 && draw == 0)
            void'(issue(addr, 1'b1, '0, 3'd2, BUSY));
          ids.push_back(issue(addr, 1'b1, template_words[set * TEMPLATE_WORDS + w + k], 3'd2,
                              k == 0 ? NONSEQ : SEQ));
        end
        wait_done(ids[7]);
        for (int k = 0; k < 8; k++) begin
          resp = result_resp[ids[k] % 1024];
          if (resp != OKAY && !reset_met(at_issue, snap()))
            fail($sformatf("template burst write %0d: response %0d", w + k, resp));
          if (resp == OKAY) begin
            template_shadow[w + k] = template_words[set * TEMPLATE_WORDS + w + k];
            template_known[w + k] = 1'b1;
          end
        end
      end
    end
    template_set = set;
  endtask

  task automatic read_templates();
    int ids [$];
    logic [31:0] data;
    int resp;
    for (int w = 0; w < TEMPLATE_WORDS; w++) begin
      if (w % 3 == 0)
        read_value(WINDOW + 12'(4 * w), data);
      else
        ids.push_back(issue(WINDOW + 12'(4 * w), 1'b0, '0));
      if (ids.size() > 0 && (w % 3 == 2 || w == TEMPLATE_WORDS - 1)) begin
        wait_done(ids[ids.size() - 1]);
        foreach (ids[k]) begin
          int word;
          word = w - (w % 3) + 1 + k;
          resp = result_resp[ids[k] % 1024];
          data = result_data[ids[k] % 1024];
          if (resp != OKAY)
            fail($sformatf("template read %0d: response %0d", word, resp));
          else if (template_known[word] && data !== template_shadow[word])
            fail($sformatf("template word %0d: design %08h, expected %08h", word, data,
                           template_shadow[word]));
        end
        ids.delete();
      end
    end
  endtask

  function automatic bit templates_match(input int set);
    for (int w = 0; w < TEMPLATE_WORDS; w++)
      if (!template_known[w] || template_shadow[w] !== template_words[set * TEMPLATE_WORDS + w])
        return 1'b0;
    return 1'b1;
  endfunction

  // start of every run, which may follow another in the same simulation
  task automatic power_up();
    source_tiles.delete();
    source_gap = 0;
    hold_at_beat = -1;
    sink_mode = 0;
    sink_ready_pct = 100;
    held_for_search = 1'b0;
    stall_hold = 1'b0;
    edge_records = 0;
    max_interval = 0;
    back_to_back = 0;
    scan_mode = 1'b0;
    rst_n = 1'b1;
    hresetn = 1'b1;
    #1.0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    wait_clk(6);
    checks_on = 1'b1;
    clk_reset_seen();
    wait_clk(6);
    #(1.3);
    rst_n = 1'b1;
    release_cycle = clk_cycles;
    hclk_reset_release();
    wait_hclk(2);
  endtask

  task automatic check_reset_values();
    logic [31:0] data;
    read_value(ID, data);
    if (data[31:16] !== 16'h5041 || data[7:0] !== 8'(NORMALIZER_LATENCY) || data[15:8] < 3 || data[15:8] > 6
        || (LANES != 0 && data[15:8] != LANES))
      fail($sformatf("ID reads %08h%s", data, LANES != 0 ? $sformatf(" with %0d lanes", LANES) : ""));
    lanes = data[15:8];
    schedule_total = lanes == 3 ? 3504 : lanes == 4 ? 2632 : lanes == 5 ? 2176 : 1752;
    tile_bound = 200 + 10800 / lanes;
    read_check(CTRL);
    read_check(STATUS);
    read_check(TILES);
    read_check(CYCLES);
  endtask

  task automatic start(input int set, input logic [31:0] ctrl);
    power_up();
    check_reset_values();
    load_templates(set, 1'b1);
    write_okay(CTRL, ctrl);
  endtask

  // runs
  task automatic run_workload();
    longint start_cycle;
    int target;
    logic [31:0] data;
    int resp;
    start(0, ENABLE | DONE_IE | ERROR_IE);
    $display("FIGURE lanes %0d", lanes);
    target = 16;
    for (int k = 0; k < target; k++)
      send(k % WORKLOAD_TILES);
    // host services each interrupt: read the count, clear DONE
    start_cycle = clk_cycles;
    while (records_taken < target) begin
      @(posedge hclk);
      if (irq === 1'b1) begin
        read_check(STATUS);
        read_check(TILES);
        read_check(CYCLES);
        write_okay(STATUS, 32'h4);
      end
      if (clk_cycles - start_cycle > longint'(target + 2) * longint'(tile_bound + 1200)) begin
        fail($sformatf("workload: %0d of %0d records", records_taken, target));
        break;
      end
    end
    read_check(CYCLES);
    read_value(CYCLES, data);
    $display("FIGURE search_cycles %0d", data);
    $display("FIGURE tile_cycles %0d", max_interval);
    $display("FIGURE edge_flag_pct %0d", records_taken > 0 ? 100 * edge_records / records_taken : 0);
    if (max_interval > tile_bound)
      fail($sformatf("largest interval between records %0d clk cycles, bound %0d", max_interval,
                     tile_bound));
    if (records_taken < target)
      fail("workload incomplete");
  endtask

  task automatic run_stalls();
    int target;
    start(0, ENABLE | DONE_IE);
    source_gap = 30;
    sink_mode = 1;
    sink_ready_pct = 50;
    for (int k = 0; k < 6; k++)
      send(pick(CASES));
    target = records_taken + 6;
    // background register and template reads while tiles are searched
    while (records_taken < target - 1) begin
      read_check(WINDOW + 12'(4 * pick(TEMPLATE_WORDS)));
      read_check(TILES);
      behind_other(STATUS, 1'b0, '0);
      wait_hclk(pick(40));
    end
    wait_records(target, "stalls, random");

    // records pile up behind a low res_ready, then leave back to back
    sink_mode = 2;
    source_gap = 0;
    for (int k = 0; k < 4; k++)
      send(pick(CASES));
    wait_clk(4 * (tile_bound + 1100));
    sink_mode = 0;
    wait_records(target + 4, "stalls, back to back");
    target += 4;

    // short random gaps on both sides
    source_gap = 70;
    sink_mode = 1;
    sink_ready_pct = 20;
    for (int k = 0; k < 4; k++)
      send(pick(CASES));
    wait_records(target + 4, "stalls, sparse");
    target += 4;
    sink_mode = 1;
    sink_ready_pct = 90;
    source_gap = 5;
    for (int k = 0; k < 3; k++)
      send(pick(CASES));
    wait_records(target + 3, "stalls, dense");
    read_check(TILES);
    note($sformatf("%0d records taken in the cycle after the one before", back_to_back));
    if (back_to_back == 0)
      fail("no records left back to back");
  endtask

  always @(posedge clk)
    if (checks_on && stall_hold && rst_n && pix_ready !== 1'b0)
      fail("pix_ready rose during a long result stall with both tile buffers held");

  task automatic run_long_stall();
    int target;
    int accepted;
    int ready_records;
    longint release_at;
    start(0, ENABLE);
    target = 12;
    sink_mode = 2;
    for (int k = 0; k < target; k++)
      send((k * 5) % CASES);
    wait_clk(7 * tile_bound);
    accepted = tiles_received;
    // the source offers a beat in every cycle, so a tile boundary reached long ago means pix_ready has been
    // low since, and with ENABLE set it stays low only while both buffers are held for search
    if (partial != 0 || clk_cycles - last_tile_cycle < 2 * tile_bound)
      fail($sformatf("pix_ready not held low during a long result stall (%0d tiles, beat %0d)", accepted,
                     partial));
    held_for_search = 1'b1;
    stall_hold = 1'b1;
    if (records_taken != 0)
      fail("record taken while res_ready was low");
    if (accepted > 8)
      fail($sformatf("%0d tiles accepted with the result stream stalled", accepted));
    read_check(TILES);
    read_check(STATUS);
    wait_clk(2 * tile_bound);
    read_check(STATUS);
    if (tiles_received != accepted)
      fail($sformatf("tiles still accepted late in a result stall (%0d, then %0d)", accepted,
                     tiles_received));

    // the records that were ready leave at once, and the held tiles' searches only start now
    @(posedge clk);
    stall_hold = 1'b0;
    held_for_search = 1'b0;
    sink_mode = 0;
    release_at = clk_cycles;
    wait_records(accepted, "long stall, held tiles");
    ready_records = 0;
    foreach (record_cycle[k])
      if (record_cycle[k] - release_at < longint'(schedule_total))
        ready_records++;
    note($sformatf("%0d tiles held during the result stall, %0d of their records ready at its end", accepted,
                   ready_records));
    // a search starts only when the refit and the output buffer have room for the record before it, so
    // behind the ready records exactly two tiles wait in the tile buffers and are searched after the stall
    if (accepted != ready_records + 2)
      fail($sformatf("%0d tiles accepted in a result stall with %0d records ready", accepted, ready_records));
    if (ready_records < accepted && record_cycle[ready_records] - release_at < longint'(schedule_total))
      fail($sformatf("record %0d taken %0d clk cycles after the stall, in less than a search", ready_records,
                     record_cycle[ready_records] - release_at));
    wait_records(target, "long stall");
    read_check(TILES);
    scan_mode_blocks_writes(WORKLOAD_FIRST, WORKLOAD_FIRST + 5);
  endtask

  // STATUS.IDLE is polled on a held result port until the refit hands its record on
  realtime valid_rise_time = 0;

  always @(posedge res_valid)
    valid_rise_time = $realtime;

  task automatic idle_through_refit(input int tile, input int count);
    int resp;
    int late_reads;
    logic [31:0] data;
    realtime done_time;
    realtime margin;
    wait_all("before the refit probe");
    late_reads = 0;
    for (int k = 0; k < count; k++) begin
      sink_mode = 2;
      wait_clk(4);
      if (res_valid !== 1'b0)
        fail("bench error: output register not empty before the refit probe");
      // the tile starts k clk cycles after an hclk edge and the reads a fixed time after that edge, so
      // the hand-over moves one clk cycle a tile against the reads
      // stepping the reads alone leaves gaps, because at 7 and 20 ns a read samples only 7 fixed clk
      // cycles of every 20 after a clk-side event
      @(posedge hclk);
      wait_clk(k);
      send(tile);
      wait (tiles_received == records_taken + 1 && partial == 0);
      wait_clk(schedule_total - 300 - k);
      done_time = 0;
      while (res_valid !== 1'b1) begin
        bus_read(STATUS, resp, data);
        if (res_valid !== 1'b1) begin
          if (resp != OKAY)
            fail($sformatf("STATUS read during the refit probe answered %0d", resp));
          else if (data[0] !== 1'b0)
            fail($sformatf("STATUS.IDLE %b before the record of tile %0d reached the result port",
                           data[0], tile));
          done_time = $realtime;
        end
      end
      margin = valid_rise_time - done_time;
      // the refit takes about 40 clk cycles, so a read that ends this close to the record saw it busy
      if (done_time > 0 && margin < 40.0 * period_ns)
        late_reads++;
      sink_mode = 0;
      wait_records(records_taken + 1, "refit probe");
    end
    note($sformatf("%0d of %0d tiles had a STATUS read end within 40 clk cycles before the record",
                   late_reads, count));
    if (late_reads == 0)
      fail("no STATUS read landed in the refit");
  endtask

  // memories take no write in scan mode: a tile received then leaves its set as the tile before
  task automatic scan_mode_blocks_writes(input int kept, input int lost);
    int base;
    wait_all("before the scan mode tile");
    if (tiles_received % 2 == 1)
      send_and_wait(FLAT, 1, "set 0 filler");

    // three records wait on a held port, so the next search cannot start
    sink_mode = 2;
    base = tiles_received;
    send(FLAT);
    send(kept);
    send(SATURATED);
    wait (tiles_received == base + 3);
    wait_clk(3 * tile_bound);

    @(negedge clk);
    scan_mode = 1'b1;
    send(lost);
    wait (tiles_received == base + 4);
    wait_clk(300);
    @(negedge clk);
    scan_mode = 1'b0;

    // the lost tile is searched in the words of the kept one
    expected_tiles[expected_tiles.size() - 1] = kept;
    sink_mode = 0;
    wait_records(base + 4, "scan mode tile");
    send_and_wait(lost, 1, "after scan mode");
  endtask

  task automatic run_refit_idle();
    start(0, ENABLE);
    idle_through_refit(PERFECT, 32);
  endtask

  task automatic run_clk_reset();
    logic [31:0] data;
    int resp;
    int base;
    start(0, ENABLE | DONE_IE);

    // mid-tile, with a record waiting on a stalled result port
    sink_mode = 2;
    send(0);
    send(1);
    send(2);
    wait (tiles_received == 2 && partial > 500);
    wait_clk(1 + pick(2000));
    @(posedge clk);
    #(period_ns * 0.3);
    clk_reset(3.0 * period_ns + 1.1);
    sink_mode = 0;
    // an access in the first hclk cycle after the release
    @(posedge hclk);
    bus_write(CTRL, ENABLE | DONE_IE, resp);
    read_value(CTRL, data);
    if (resp == OKAY && data[2:0] != 3'(ENABLE | DONE_IE))
      fail($sformatf("CTRL write right after the clk reset got OKAY but reads %08h", data));
    if (resp == ERROR && data[2:0] != 3'd0)
      fail($sformatf("CTRL write right after the clk reset got ERROR but reads %08h", data));
    if (resp == ERROR)
      write_okay(CTRL, ENABLE | DONE_IE);
    read_check(TILES);
    read_check(CYCLES);
    // the source restarts tile 2, and templates are kept
    send(3);
    send(4);
    wait_all("after a mid-tile clk reset");

    // reset while records are streaming back to back
    wait_all("before the second clk reset");
    base = tiles_received;
    sink_mode = 2;
    for (int k = 6; k < 10; k++)
      send(k);
    wait (tiles_received == base + 3);
    wait_clk(tile_bound);
    sink_mode = 0;
    wait_clk(1 + pick(3));
    #(period_ns * 0.6);
    clk_reset(period_ns * 5.0);
    wait_hclk(2);
    read_check(STATUS);
    write_okay(CTRL, ENABLE);
    send(10);
    send(11);
    wait_all("after a clk reset among records");

    // reset during template loading, then every word read back
    write_okay(CTRL, 0);
    wait_idle("before template loading");
    fork
      load_templates(1, 1'b0);
      begin
        wait_hclk(300 + pick(400));
        #(pick(19) + 0.37);
        clk_reset(2.0 * period_ns + 0.9);
        wait_hclk(900 + pick(400));
        #(pick(19) + 0.71);
        clk_reset(4.0 * period_ns);
      end
    join
    read_templates();
    load_templates(1, 1'b1);
    read_templates();
    write_okay(CTRL, ENABLE);
    send_and_wait(20, 3, "with the second template set");
    read_check(TILES);
  endtask

  task automatic run_hclk_reset();
    logic [31:0] data;
    int resp;
    int id;
    int word;
    start(0, ENABLE | DONE_IE);
    for (int k = 0; k < 8; k++)
      send(k);

    // hclk reset alone while tiles flow and a transfer is under way
    for (int k = 0; k < 4; k++) begin
      wait (tiles_received >= k + 1);
      wait_clk(pick(1500));
      word = pick(TEMPLATE_WORDS);
      id = issue(k % 2 == 0 ? WINDOW + 12'(4 * word) : TILES, 1'b0, '0);
      wait_data_phase(id);
      wait_hclk(pick(3));
      #(pick(17) + 0.5);
      hresetn = 1'b0;
      wait_done(id);
      if (result_resp[id % 1024] != ABANDONED)
        fail("transfer under way at the hclk reset was not abandoned");
      wait_hclk(pick(3));
      // the first address phase after the release is taken
      id = issue(CTRL, 1'b1, k % 2 == 0 ? ENABLE | ERROR_IE : ENABLE | DONE_IE);
      ctrl_writes++;
      hclk_reset_release();
      wait_done(id);
      ctrl_writes--;
      if (result_resp[id % 1024] != OKAY)
        fail("CTRL write at the hclk reset release not answered OKAY");
      ctrl_value = k % 2 == 0 ? 3'(ENABLE | ERROR_IE) : 3'(ENABLE | DONE_IE);
      ctrl_known = 1'b1;
      read_check(CTRL);
      read_check(TILES);
    end

    // short pulses during crossings, some while a template read waits for the search
    for (int k = 0; k < 6; k++) begin
      wait_clk(pick(400));
      word = pick(TEMPLATE_WORDS);
      id = issue(k % 3 == 2 ? ID : WINDOW + 12'(4 * word), 1'b0, '0);
      wait_data_phase(id);
      wait_hclk(k % 3);
      #(pick(15) + 0.3);
      hresetn = 1'b0;
      #(5.0);
      if (k % 2 == 1) begin
        wait_hclk(1);
        #1.0;
      end
      hresetn = 1'b1;
      wait_done(id);
      if (result_resp[id % 1024] != ABANDONED)
        fail("transfer under way at a short hclk reset was not abandoned");
      bus_write(CTRL, k % 2 == 0 ? ENABLE | DONE_IE : ENABLE | DONE_IE | ERROR_IE, resp);
      read_check(CTRL);
      read_check(STATUS);
    end
    // pulses around an hclk edge with the next transfer's address phase at the release
    for (int k = 0; k < 48; k++) begin
      logic [31:0] value;
      int next;
      word = pick(TEMPLATE_WORDS);
      id = issue(WINDOW + 12'(4 * word), 1'b0, '0);
      wait_data_phase(id);
      wait_hclk(k % 7);
      #(2.0 * HCLK_HALF - 3.0);
      hresetn = 1'b0;
      release_pending = 1'b1;
      value = k % 4 == 1 ? ENABLE | DONE_IE | ERROR_IE : ENABLE | DONE_IE;
      if (k % 2 == 0)
        next = issue(ID, 1'b0, '0);
      else
        next = issue(CTRL, 1'b1, value);
      ctrl_writes++;
      @(posedge hclk);
      #2.0;
      hresetn = 1'b1;
      release_pending = 1'b0;
      wait_done(next);
      ctrl_writes--;
      if (result_resp[next % 1024] != OKAY)
        fail($sformatf("transfer at the release of an hclk reset answered %0d", result_resp[next % 1024]));
      else if (k % 2 == 0 && result_data[next % 1024] !== {16'h5041, 8'(lanes), 8'd10})
        fail($sformatf("ID read at the release of an hclk reset gave %08h", result_data[next % 1024]));
      if (k % 2 == 1) begin
        ctrl_value = value[2:0];
        ctrl_known = 1'b1;
        read_check(CTRL);
      end
      wait_hclk(pick(4));
    end
    wait_records(8, "through hclk resets");
    read_check(TILES);
  endtask

  task automatic run_ahb_reset();
    logic [31:0] data;
    logic [11:0] addr;
    int resp;
    int id;
    int okay_count;
    int error_count;
    int late_count;
    int late_reads;
    int late_writes;
    int word;
    real offset;
    start(0, 0);
    okay_count = 0;
    error_count = 0;
    late_count = 0;
    late_reads = 0;
    late_writes = 0;

    // 3 ns rst_n pulses swept across crossing accesses
    for (int k = 0; k < 48; k++) begin
      logic [31:0] value;
      bit write;
      snapshot_t at_issue;
      realtime pulse_time;
      write = k % 2 == 0;
      word = pick(TEMPLATE_WORDS);
      addr = k % 4 == 1 ? ID : k % 4 == 3 ? CTRL : WINDOW + 12'(4 * word);
      value = random_word();
      at_issue = snap();
      @(posedge hclk);
      #1.0;
      id = issue(addr, write, value);
      if (write && addr == CTRL)
        ctrl_writes++;
      offset = 20.0 + real'(k) * 4.1 + real'(pick(40)) / 10.0;
      #(offset);
      pulse_time = $realtime;
      clk_reset(3.0);
      wait_done(id);
      if (write && addr == CTRL)
        ctrl_writes--;
      resp = result_resp[id % 1024];
      data = result_data[id % 1024];
      if (resp == OKAY)
        okay_count++;
      else
        error_count++;
      // pulse in the last two hclk cycles of the transfer: already acknowledged
      if (result_end[id % 1024] - pulse_time < 2.0 * 2.0 * HCLK_HALF && pulse_time > result_start[id % 1024]) begin
        late_count++;
        if (write && addr >= WINDOW)
          late_writes++;
        if (!write)
          late_reads++;
        if (resp != OKAY)
          fail($sformatf("access to %03h acknowledged before a clk reset answered ERROR", addr));
      end
      if (write && addr >= WINDOW) begin
        if (resp == OKAY) begin
          template_shadow[(addr - WINDOW) / 4] = value;
          template_known[(addr - WINDOW) / 4] = 1'b1;
        end
        read_check(addr);
      end else if (!write && resp == OKAY) begin
        if (addr == ID && data !== {16'h5041, 8'(lanes), 8'd10})
          fail($sformatf("ID read across a clk reset gave %08h", data));
        if (addr >= WINDOW && template_known[(addr - WINDOW) / 4]
            && data !== template_shadow[(addr - WINDOW) / 4])
          fail($sformatf("template read across a clk reset gave %08h", data));
      end
      ctrl_known = 1'b0;
      wait_hclk(3);
      read_check(TILES);
      read_value(CTRL, data);
      if (write && addr == CTRL && resp == ERROR && data != 0)
        fail($sformatf("CTRL write refused at a clk reset, CTRL reads %08h", data));
      write_okay(CTRL, 0);
      write_okay(STATUS, 32'h6);
      read_check(STATUS);
    end
    note($sformatf("%0d accesses answered OKAY and %0d ERROR across short clk resets, %0d acknowledged first",
                   okay_count, error_count, late_count));
    if (okay_count == 0 || error_count == 0)
      fail("short clk resets never met an access both before and after its acknowledge");
    if (late_reads == 0 || late_writes == 0)
      fail($sformatf("no clk reset landed after the acknowledge of a read (%0d) and of a template write (%0d)",
                     late_reads, late_writes));

    // accesses from the release on, one every few ns: refused only while the domain can still be in reset
    for (int k = 0; k < 24; k++) begin
      @(posedge hclk);
      #(real'(pick(20)) + 0.5);
      clk_reset(k < 8 ? 3.0 : 4.0 * period_ns + 1.0);
      #(real'(k % 16) * 5.0);
      if (k % 2 == 0) begin
        read_check(ID);
      end else begin
        bus_write(CTRL, ERROR_IE, resp);
        read_check(CTRL);
        write_okay(CTRL, 0);
      end
      write_okay(STATUS, 32'h6);
    end

    // accesses while the clk domain is held in reset get ERROR and set nothing
    fork
      clk_reset(1500.0);
      begin
        wait_hclk(4);
        bus_write(CTRL, ENABLE, resp, 3'd2, ERROR);
        bus_read(ID, resp, data);
        bus_write(WINDOW + 12'h10, 32'h1234_5678, resp, 3'd2, ERROR);
        bus_read(WINDOW, resp, data);
      end
    join
    read_check(CTRL);
    read_check(STATUS);
    read_check(WINDOW + 12'h10);

    // the engine still works
    load_templates(0, 1'b1);
    write_okay(CTRL, ENABLE);
    send_and_wait(FLAT, 2, "after clk resets during accesses");
  endtask

  task automatic run_registers();
    logic [31:0] data;
    int resp;
    start(1, 0);
    read_templates();

    // access types
    write_okay(ID, 32'hffff_ffff);
    read_check(ID);
    write_okay(TILES, 32'h1234_5678);
    read_check(TILES);
    write_okay(CYCLES, 32'hffff_ffff);
    read_check(CYCLES);
    for (int k = 0; k < 8; k++) begin
      write_okay(CTRL, {29'h1fff_ffff, 3'(k)} & ~ENABLE);
      read_check(CTRL);
    end
    write_okay(STATUS, 32'hffff_ffff);
    read_check(STATUS);

    // transfers behind another subordinate's wait states
    for (int k = 0; k < 6; k++) begin
      behind_other(CTRL, 1'b1, k % 2 == 0 ? ERROR_IE : DONE_IE | ERROR_IE);
      behind_other(CTRL, 1'b0, '0);
      behind_other(ID, 1'b0, '0);
      behind_other(WINDOW + 12'(4 * k), 1'b0, '0);
    end

    // refused transfers change nothing
    write_okay(CTRL, DONE_IE);
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        bus_write(CTRL, 32'h7, resp, 3'(size));
        bus_read(CTRL, resp, data, 3'(size));
        bus_write(WINDOW + 12'h20, 32'hdead_beef, resp, 3'(size));
      end
    for (int offset = 1; offset < 4; offset++) begin
      bus_write(CTRL + 12'(offset), 32'h7, resp);
      bus_read(ID + 12'(offset), resp, data);
      bus_write(WINDOW + 12'(offset), 32'hdead_beef, resp);
    end
    for (int k = 0; k < 7; k++) begin
      logic [11:0] unmapped [7];
      unmapped = '{12'h014, 12'h018, 12'h100, 12'h7fc, 12'hd40, 12'hd44, 12'hffc};
      bus_write(unmapped[k], 32'h5, resp);
      bus_read(unmapped[k], resp, data);
    end
    read_check(CTRL);
    read_check(STATUS);

    // W1C: clear one bit at a time
    write_okay(STATUS, 32'h4);
    read_check(STATUS);
    write_okay(STATUS, 32'h2);
    read_check(STATUS);

    // irq from ERROR
    write_okay(CTRL, ERROR_IE);
    bus_read(12'h020, resp, data);
    wait_hclk(10);
    read_check(STATUS);
    write_okay(CTRL, 0);
    wait_hclk(10);
    write_okay(CTRL, ERROR_IE | DONE_IE);
    wait_hclk(10);
    write_okay(STATUS, 32'h2);
    wait_hclk(10);

    // template writes refused while enabled, then while busy
    write_okay(CTRL, ENABLE);
    bus_write(WINDOW + 12'h40, 32'hcafe_f00d, resp, 3'd2, ERROR);
    read_check(WINDOW + 12'h40);
    hold_at_beat = 300;
    send(PERFECT);
    wait (partial == 300);
    write_okay(CTRL, 0);
    bus_write(WINDOW + 12'h44, 32'hcafe_f00d, resp, 3'd2, ERROR);
    read_check(STATUS);
    hold_at_beat = -1;
    wait (partial == 0);
    bus_write(WINDOW + 12'h48, 32'hcafe_f00d, resp, 3'd2, ERROR);
    read_check(STATUS);
    wait_records(1, "registers, tile");
    wait_hclk(10);
    read_check(STATUS);
    read_check(TILES);
    read_check(CYCLES);

    // DONE and its interrupt
    write_okay(CTRL, DONE_IE);
    wait_hclk(10);
    write_okay(STATUS, 32'h4);
    wait_hclk(10);
    write_okay(CTRL, ENABLE | DONE_IE | ERROR_IE);
    send(SATURATED);
    // STATUS polled through the search and the refit
    while (records_taken < 2)
      read_check(STATUS);
    wait_records(2, "registers, second tile");
    wait_hclk(10);
    read_check(STATUS);

    // every template word written and read back, then the first set restored
    write_okay(CTRL, 0);
    wait_idle("registers, before template writes");
    for (int w = 0; w < TEMPLATE_WORDS; w++)
      write_okay(WINDOW + 12'(4 * w), random_word());
    read_templates();
    load_templates(0, 1'b0);
    read_templates();
    write_okay(CTRL, ENABLE);
    send_and_wait(PERFECT, 1, "registers, restored templates");
    read_check(TILES);
  endtask

  task automatic run_enable();
    int received;
    start(0, ENABLE | DONE_IE);
    source_gap = 10;
    sink_mode = 1;
    sink_ready_pct = 70;

    // cleared mid-tile: that tile completes, everything is delivered, then nothing more
    for (int k = 0; k < 10; k++)
      send(k);
    wait (tiles_received == 2 && partial > 200);
    write_okay(CTRL, DONE_IE);
    received = tiles_received + 1;
    wait_clk(3 * tile_bound);
    if (tiles_received != received)
      fail($sformatf("%0d tiles received after ENABLE was cleared in tile %0d", tiles_received,
                     received - 1));
    wait_records(received, "enable cleared mid-tile");
    wait_clk(200);
    read_check(STATUS);

    // set again
    write_okay(CTRL, ENABLE | DONE_IE);
    wait (tiles_received == received + 2);

    // cleared at a boundary
    hold_at_beat = 0;
    wait (partial == 0);
    wait_clk(20);
    write_okay(CTRL, 0);
    hold_at_beat = -1;
    received = tiles_received;
    wait_clk(2 * tile_bound);
    if (tiles_received != received || partial != 0)
      fail("beats accepted after ENABLE was cleared at a tile boundary");
    wait_records(received, "enable cleared at a boundary");

    // cleared and set again before the boundary: no stop
    write_okay(CTRL, ENABLE);
    wait (partial > 100);
    write_okay(CTRL, 0);
    write_okay(CTRL, ENABLE);
    wait_records(10, "enable set again before the boundary");
    read_check(TILES);
  endtask

  task automatic run_corners();
    int target;
    start(0, ENABLE | DONE_IE);
    sink_mode = 1;
    sink_ready_pct = 80;
    send_and_wait(FLAT, 3, "flat, saturated and perfect tiles");
    send_and_wait(EDGE_FIRST, EDGE_TILES, "edge winners");
    send(PERIODIC);
    send(FLAT);
    wait_records(11, "periodic tile");
    send_and_wait(WEAK_FIRST, WEAK_TILES, "weak matches");
    send_and_wait(QUOTIENT_TAIL, 1, "close last quotient bit");
    send_and_wait(EIGHTH_FIRST, 2, "eighth coarse candidate");
    send_and_wait(MIDDLE_ROUNDING, 1, "middle level rounding");
    write_okay(CTRL, 0);
    wait_idle("corners, before the second template set");
    load_templates(1, 1'b1);
    write_okay(CTRL, ENABLE | DONE_IE);
    send_and_wait(FLAT, 3, "corner tiles, second set");
    send_and_wait(EDGE_FIRST, EDGE_TILES, "edge tiles, second set");
    sink_mode = 0;
    send(WEAK_FIRST);
    target = records_taken + 1;
    while (records_taken < target)
      read_check(STATUS);
    send_and_wait(WEAK_FIRST + 1, WEAK_TILES - 1, "weak matches, second set");
    read_check(TILES);
  endtask

  task automatic run_subpixel();
    start(0, ENABLE);
    source_gap = 3;
    send_and_wait(SUBPIXEL_FIRST, SUBPIXEL_TILES + 1, "sub-pixel tiles");
    send(ONE_SIDED);
    send(PERFECT);
    wait_records(SUBPIXEL_TILES + 3, "one-sided refit");
    write_okay(CTRL, 0);
    wait_idle("subpixel, before the second template set");
    load_templates(1, 1'b0);
    write_okay(CTRL, ENABLE);
    send_and_wait(SUBPIXEL_FIRST, SUBPIXEL_TILES + 1, "sub-pixel tiles, second set");
    read_check(TILES);
  endtask

  // words of a comma-separated list
  function automatic void split_list(input string text, ref string words [$]);
    int first;
    first = 0;
    for (int k = 0; k <= text.len(); k++)
      if (k == text.len() || text[k] == ",") begin
        if (k > first)
          words.push_back(text.substr(first, k - 1));
        first = k + 1;
      end
  endfunction

  // workload tiles back to back, then the cases whose winner is split between two lanes (+cases=)
  task automatic run_lanes();
    string text;
    string words [$];
    logic [31:0] data;
    start(0, ENABLE);
    $display("FIGURE lanes %0d", lanes);
    for (int k = 0; k < WORKLOAD_TILES; k++)
      send(WORKLOAD_FIRST + k);
    wait_records(WORKLOAD_TILES, "lanes, workload tiles");
    if (max_interval > tile_bound)
      fail($sformatf("largest interval between records %0d clk cycles, bound %0d", max_interval, tile_bound));
    $display("FIGURE tile_cycles %0d", max_interval);

    if ($value$plusargs("cases=%s", text))
      split_list(text, words);
    if (words.size() == 0)
      fail("no split-offset cases given with +cases=");
    foreach (words[k]) begin
      if (words[k].atoi() < 0 || words[k].atoi() >= CASES)
        fail($sformatf("case %s is not in the test data", words[k]));
      send(words[k].atoi());
    end
    wait_records(WORKLOAD_TILES + words.size(), "lanes, split-offset cases");
    read_check(CYCLES);
    read_value(CYCLES, data);
    $display("FIGURE search_cycles %0d", data);
    read_check(TILES);
  endtask

  // the anchor lies 4 px beyond an end of the range, where the scores fall off convexly (D > 0), so the fit
  // gives 0 and the record reads that end
  function automatic void check_convex(input string name, input logic [63:0] data, input int axis, input int limit);
    int field;
    bit flag;
    field = axis == 0 ? int'($signed(data[47:36])) : int'($signed(data[35:24]));
    flag = axis == 0 ? data[15] : data[14];
    if (field != limit || !flag)
      fail($sformatf("%s: %s offset %0d with edge flag %b, expected %0d, the end of the range, with the flag", name,
                     axis == 0 ? "x" : "y", field, flag, limit));
  endfunction

  task automatic run_refit_convex();
    start(0, ENABLE);
    send_and_wait(CONVEX_FIRST, CONVEX_TILES, "one-sided fits without a peak");
    check_convex("convex_x0", record_data[0], 0, -256);
    check_convex("convex_y32", record_data[1], 1, 256);
    send_and_wait(ONE_SIDED, 1, "one-sided fit with a peak");
    read_check(TILES);
  endtask

  // one axis of one accuracy record against the true position, limited to the search range
  function automatic bit accuracy_miss(input int index, input int axis);
    string name;
    string range_note;
    int hundredths;
    int field;
    bit one_sided;
    bit flag;
    real truth;
    real limited;
    real bound;
    real error;
    logic [63:0] data;
    name = $sformatf("%s", accuracy_truth[TRUTH_FIELDS * index]);
    hundredths = int'($signed(accuracy_truth[TRUTH_FIELDS * index + 1 + axis][15:0]));
    one_sided = accuracy_truth[TRUTH_FIELDS * index + 3][1 - axis];
    data = accuracy_records[index];
    field = axis == 0 ? int'($signed(data[47:36])) : int'($signed(data[35:24]));
    flag = axis == 0 ? data[15] : data[14];
    truth = real'(hundredths) / 100.0;
    limited = truth < 0.0 ? 0.0 : truth > 32.0 ? 32.0 : truth;
    range_note = limited != truth ? $sformatf(" (%0.2f in range)", limited) : "";
    error = real'(field) - 16.0 * (limited - 16.0);
    bound = one_sided ? ONE_SIDED_BOUND : TWO_SIDED_BOUND;
    $display("accuracy %s %s %s-sided true %6.2f%s record %5d (%6.2f) error %6.2f%s%s", name, axis == 0 ? "x" : "y",
             one_sided ? "one" : "two", truth, range_note, field, 16.0 + real'(field) / 16.0, error,
             error > bound || error < -bound ? $sformatf(", over %0.0f", bound) : "",
             flag != one_sided ? $sformatf(", edge flag %b", flag) : "");
    return error > bound || error < -bound || flag != one_sided;
  endfunction

  task automatic run_refit_accuracy();
    int misses;
    int count;
    int sent;
    // each template set is loaded after its own resets
    sent = 0;
    for (int set = 0; set < ACCURACY_SETS; set++) begin
      start(ACCURACY_SET + set, ENABLE);
      count = 0;
      for (int k = 0; k < ACCURACY_CASES; k++)
        if (accuracy_truth[TRUTH_FIELDS * k + 4] == set) begin
          send(ACCURACY_FIRST + k);
          count++;
        end
      wait_records(count, $sformatf("accuracy tiles of template set %0d", set));
      read_check(TILES);
      sent += count;
    end
    if (sent != ACCURACY_CASES)
      fail($sformatf("%0d of %0d accuracy cases name a template set", sent, ACCURACY_CASES));
    misses = 0;
    for (int k = 0; k < ACCURACY_CASES; k++)
      for (int axis = 0; axis < 2; axis++)
        misses += int'(accuracy_miss(k, axis));
    if (misses != 0)
      fail($sformatf("%0d of %0d fits off the true position by more than the bound or with the wrong edge flag",
                     misses, 2 * ACCURACY_CASES));
  endtask

  // AHB address and data phases of this subordinate as the bus sees them, counted apart from the manager
  int address_phases = 0;
  int data_phases = 0;
  bit data_phase_open = 1'b0;

  always @(posedge hclk) begin
    if (!hresetn) begin
      data_phase_open = 1'b0;
    end else begin
      if (data_phase_open && ahb_hready) begin
        data_phases++;
        data_phase_open = 1'b0;
      end
      if (ahb_hsel && ahb_hready && ahb_htrans[1]) begin
        address_phases++;
        data_phase_open = 1'b1;
      end
    end
  end

  // answer times in a clk reset
  localparam int RESET_ANSWER_CYCLES = 10;
  // the first transfer after an hclk reset takes one cycle more, because the up flag's and busy's
  // synchronizers leave that reset at 1, so the front end starts counting one edge later
  localparam int RESET_FIRST_ANSWER_CYCLES = 11;
  localparam int RESET_MEETING_CYCLES = 13;
  localparam real RESET_SEEN_NS = 40.0;

  function automatic int hclk_cycles(input realtime from, input realtime to);
    return int'((to - from) / (2.0 * HCLK_HALF));
  endfunction

  // a transfer under way at the fall of rst_n, or begun soon after, ends within a bound
  function automatic void check_meeting(input int id, input realtime fall, input realtime first_edge);
    realtime address;
    realtime limit;
    address = result_start[id % 1024] - 2.0 * HCLK_HALF;
    if (result_end[id % 1024] <= fall || address >= fall + RESET_SEEN_NS)
      return;
    limit = result_start[id % 1024] + 2.0 * HCLK_HALF * RESET_ANSWER_CYCLES;
    if (first_edge + 2.0 * HCLK_HALF * RESET_MEETING_CYCLES > limit)
      limit = first_edge + 2.0 * HCLK_HALF * RESET_MEETING_CYCLES;
    if (result_end[id % 1024] > limit + 1.0)
      fail($sformatf("transfer to %03h that met the fall of rst_n answered %0d hclk cycles after its address phase",
                     result_addr[id % 1024], hclk_cycles(result_start[id % 1024], result_end[id % 1024])));
  endfunction

  // a transfer may be refused for a clk reset only if its data phase meets the reset or the release
  function automatic bit may_refuse(input int id, input realtime fall, input realtime rise);
    return result_end[id % 1024] > fall && result_start[id % 1024] < rise + 5.0 * period_ns;
  endfunction

  function automatic string answer(input int resp);
    return resp == OKAY ? "OKAY" : resp == ERROR ? "ERROR" : "no answer";
  endfunction

  // one template write checked by its word: OKAY means written, ERROR means untouched
  function automatic void check_template_write(input int id, input int word, input logic [31:0] value,
                                               input logic [31:0] held, input logic [31:0] read,
                                               input realtime fall, input realtime rise);
    int resp;
    resp = result_resp[id % 1024];
    if (resp != OKAY && resp != ERROR)
      fail($sformatf("template write %0d got %s", word, answer(resp)));
    else if (resp == ERROR && !may_refuse(id, fall, rise))
      fail($sformatf("template write %0d refused away from the clk reset", word));
    else if (resp == OKAY && read !== value)
      fail($sformatf("template write %0d answered OKAY, word reads %08h, written %08h (held %08h)", word,
                     read, value, held));
    else if (resp == ERROR && read !== held)
      fail($sformatf("template write %0d answered ERROR, word reads %08h, held %08h (written %08h)", word,
                     read, held, value));
    template_shadow[word] = read;
    template_known[word] = 1'b1;
  endfunction

  // clk reset pulses of three widths, swept in 1.7 ns steps over a transfer and the one behind it
  localparam int SWEEP_POINTS = 124;
  localparam real SWEEP_STEP = 1.7;

  task automatic run_clk_reset_sweep();
    int word_x;
    int word_y;
    int id_x;
    int id_y;
    int read_x;
    int read_y;
    int read_status;
    int read_ids [3];
    int phases_before;
    int answered [3][2];
    logic [11:0] addr_x;
    logic [31:0] value_x;
    logic [31:0] value_y;
    logic [31:0] held_x;
    logic [31:0] held_y;
    logic [31:0] data;
    real pulse_ns;
    realtime fall;
    realtime rise;
    realtime first_edge;
    start(0, 0);
    // CTRL changes with every register access, so the interrupt and pix_ready checks rest
    ctrl_known = 1'b0;
    foreach (answered[kind, answer_kind])
      answered[kind][answer_kind] = 0;

    for (int kind = 0; kind < 3; kind++)
      for (int length = 0; length < 3; length++)
        for (int k = 0; k < SWEEP_POINTS; k++) begin
          word_x = pick(TEMPLATE_WORDS);
          word_y = (word_x + 1 + pick(TEMPLATE_WORDS - 1)) % TEMPLATE_WORDS;
          held_x = template_shadow[word_x];
          held_y = template_shadow[word_y];
          value_x = kind == 2 ? {29'd0, 2'(1 + pick(3)), 1'b0} : random_word();
          value_y = random_word();
          addr_x = kind == 2 ? CTRL : WINDOW + 12'(4 * word_x);
          // under one clk period, over one or two clk edges, and long enough for the whole sequence
          pulse_ns = length == 0 ? 2.0 : length == 1 ? period_ns + 2.1 : 4.0 * period_ns + 1.3;
          phases_before = address_phases;

          // the transfer under test and a template write behind it, back to back
          @(posedge hclk);
          #1.0;
          id_x = issue(addr_x, kind != 1, value_x);
          id_y = issue(WINDOW + 12'(4 * word_y), 1'b1, value_y);
          fork
            begin
              #(SWEEP_STEP * real'(k));
              fall = $realtime;
              fork
                @(posedge hclk) first_edge = $realtime;
              join_none
              clk_reset(pulse_ns);
              rise = $realtime;
            end
            wait_done(id_y);
          join
          wait_clk(8);
          wait_hclk(2);

          // what they did, read back to back once the domain is up
          read_x = issue(addr_x, 1'b0, '0);
          read_y = issue(WINDOW + 12'(4 * word_y), 1'b0, '0);
          read_status = issue(STATUS, 1'b0, '0);
          read_ids = '{read_x, read_y, read_status};
          wait_done(read_status);
          #1.0;
          foreach (read_ids[k])
            if (result_resp[read_ids[k] % 1024] != OKAY)
              fail($sformatf("read of %03h after a clk reset answered %s", result_addr[read_ids[k] % 1024],
                             answer(result_resp[read_ids[k] % 1024])));
          if (result_data[read_status % 1024] !== 32'h1)
            fail($sformatf("STATUS reads %08h after transfers refused for a clk reset", result_data[read_status % 1024]));
          if (address_phases - phases_before != 5 || data_phases != address_phases || data_phase_open)
            fail($sformatf("%0d address phases and %0d data phases for 5 transfers", address_phases - phases_before,
                           data_phases - phases_before));

          case (kind)
            0: check_template_write(id_x, word_x, value_x, held_x, result_data[read_x % 1024], fall, rise);
            1: begin
              if (result_resp[id_x % 1024] == ERROR && !may_refuse(id_x, fall, rise))
                fail($sformatf("template read %0d refused away from the clk reset", word_x));
              else if (result_resp[id_x % 1024] == OKAY && result_data[id_x % 1024] !== held_x)
                fail($sformatf("template read %0d gave %08h, word holds %08h", word_x, result_data[id_x % 1024],
                               held_x));
              if (result_data[read_x % 1024] !== held_x)
                fail($sformatf("template word %0d changed by a read to %08h", word_x, result_data[read_x % 1024]));
            end
            default: begin
              data = result_data[read_x % 1024];
              // the clk reset clears CTRL, so a write taken before the reset has gone again
              if (result_resp[id_x % 1024] == ERROR && !may_refuse(id_x, fall, rise))
                fail("CTRL write refused away from the clk reset");
              else if (result_resp[id_x % 1024] == ERROR && data != 0)
                fail($sformatf("CTRL write answered ERROR, CTRL reads %08h", data));
              else if (result_resp[id_x % 1024] == OKAY && data != value_x
                       && !(data == 0 && result_start[id_x % 1024] < rise + 5.0 * period_ns))
                fail($sformatf("CTRL write of %08h answered OKAY, CTRL reads %08h", value_x, data));
            end
          endcase
          check_template_write(id_y, word_y, value_y, held_y, result_data[read_y % 1024], fall, rise);
          check_meeting(id_x, fall, first_edge);
          check_meeting(id_y, fall, first_edge);
          answered[kind][result_resp[id_x % 1024] == OKAY ? 0 : 1]++;
        end

    for (int kind = 0; kind < 3; kind++)
      note($sformatf("%s across clk reset pulses: %0d OKAY, %0d ERROR",
                     kind == 0 ? "template writes" : kind == 1 ? "template reads" : "CTRL writes",
                     answered[kind][0], answered[kind][1]));
    foreach (answered[kind, answer_kind])
      if (answered[kind][answer_kind] == 0)
        fail("the sweep never gave one kind of transfer both answers");
    write_okay(CTRL, 0);
  endtask

  // transfers while the clk domain is held in reset: ERROR in a fixed number of hclk cycles
  localparam int LONG_RESET_TILES = 4;

  task automatic run_clk_reset_long();
    int id;
    int early [$];
    int resp;
    int word;
    int count;
    int cycles;
    int answer_cycles;
    logic [11:0] addr;
    realtime fall;
    realtime first_edge;
    start(0, ENABLE | DONE_IE);
    send(0);
    send(1);
    send(2);
    wait (tiles_received == 1 && partial > 300);

    // mid-tile, with a record on its way and a template read in its data phase
    early.push_back(issue(WINDOW + 12'(4 * pick(TEMPLATE_WORDS)), 1'b0, '0));
    wait_data_phase(early[0]);
    wait_hclk(1 + pick(3));
    #(real'(pick(19)) + 0.4);
    rst_n = 1'b0;
    fall = $realtime;
    @(posedge hclk);
    first_edge = $realtime;
    #(real'(pick(10)) + 1.0);
    early.push_back(issue(CTRL, 1'b1, ENABLE | ERROR_IE));
    wait_done(early[1]);
    foreach (early[k]) begin
      id = early[k] % 1024;
      check_meeting(early[k], fall, first_edge);
      if (result_resp[id] != OKAY && result_resp[id] != ERROR)
        fail($sformatf("transfer to %03h at the fall of rst_n got %s", result_addr[id], answer(result_resp[id])));
      else if (k == 0 && result_resp[id] == OKAY
               && result_data[id] !== template_shadow[(result_addr[id] - WINDOW) / 4])
        fail($sformatf("template read at the fall of rst_n gave %08h", result_data[id]));
    end

    // a stream of transfers for many tile times
    count = 0;
    while ($realtime - fall < real'(LONG_RESET_TILES * tile_bound) * period_ns) begin
      word = pick(TEMPLATE_WORDS);
      case (count % 5)
        0: addr = WINDOW + 12'(4 * word);
        1: addr = CTRL;
        2: addr = ID;
        3: addr = STATUS;
        default: addr = WINDOW + 12'(4 * word);
      endcase
      // the first one has its address phase in the hclk cycle in which an hclk reset is released
      if (count == 0) begin
        @(posedge hclk);
        #2.0;
        hresetn = 1'b0;
        wait_hclk(2);
      end
      id = issue(addr, count % 5 != 2 && count % 5 != 4, count % 5 == 3 ? 32'h6 : random_word());
      if (count == 0)
        hclk_reset_release();
      wait_done(id);
      resp = result_resp[id % 1024];
      cycles = hclk_cycles(result_start[id % 1024], result_end[id % 1024]);
      answer_cycles = count == 0 ? RESET_FIRST_ANSWER_CYCLES : RESET_ANSWER_CYCLES;
      // the address phase takes one cycle on an idle bus
      if (result_start[id % 1024] - 2.0 * HCLK_HALF < fall + RESET_SEEN_NS)
        fail("bench error: transfer in the stream began too soon after the fall of rst_n");
      if (resp != ERROR)
        fail($sformatf("transfer to %03h answered %s while the clk domain was in reset", addr, answer(resp)));
      else if (cycles != answer_cycles || result_waits[id % 1024] != answer_cycles - 1)
        fail($sformatf("transfer %0d to %03h answered ERROR after %0d hclk cycles in a clk reset, %0d with hreadyout low, not %0d and %0d",
                       count, addr, cycles, result_waits[id % 1024], answer_cycles, answer_cycles - 1));
      count++;
      wait_hclk(pick(3));
    end
    rst_n = 1'b1;
    release_cycle = clk_cycles;
    reset_rise_time = $realtime;
    note($sformatf("%0d transfers refused in a clk reset of %0.0f us", count, ($realtime - fall) / 1000.0));

    // nothing was performed, and the engine takes the restarted tile
    wait_clk(10);
    read_check(CTRL);
    read_check(STATUS);
    read_templates();
    write_okay(CTRL, ENABLE);
    wait_all("after a long clk reset");
    read_check(TILES);
  endtask

  // watchdog
  initial begin
    real limit_us;
    limit_us = 1500.0;
    void'($value$plusargs("limit_us=%f", limit_us));
    #(limit_us * 1000.0);
    keep_going = 1'b0;
    fail($sformatf("watchdog: run still going after %0.0f us", limit_us));
  end

  // each run is a process of its own, which the dispatcher below starts and waits for, so that the
  // simulator builds it as a routine of its own rather than one routine that holds every run
  localparam string RUN_NAMES [16] = '{"workload", "stalls", "long_stall", "refit_idle", "clk_reset", "hclk_reset", "ahb_reset", "registers", "enable", "corners", "subpixel", "refit_convex", "clk_reset_sweep", "clk_reset_long", "lanes", "refit_accuracy"};
  int    run_index;
  logic  run_go = 1'b0;

  initial forever begin
    wait (run_go && run_index == 0);
    run_workload();
    run_go = 1'b0;
  end

  initial forever begin
    wait (run_go && run_index == 1);
    run_stalls();
    run_go = 1'b0;
  end

  initial forever begin
    wait (run_go && run_index == 2);
    run_long_stall();
    run_go = 1'b0;
  end

  initial forever begin
    wait (run_go && run_index == 3);
    run_refit_idle();
    run_go = 1'b0;
  end

  initial forever begin
    wait (run_go && run_index == 4);
    run_clk_reset();
    run_go = 1'b0;
  end

  initial forever begin
    wait (run_go && run_index == 5);
    run_hclk_reset();
    run_go = 1'b0;
  end

  initial forever begin
    wait (run_go && run_index == 6);
    run_ahb_reset();
    run_go = 1'b0;
  end

  initial forever begin
    wait (run_go && run_index == 7);
    run_registers();
    run_go = 1'b0;
  end

  initial forever begin
    wait (run_go && run_index == 8);
    run_enable();
    run_go = 1'b0;
  end

  initial forever begin
    wait (run_go && run_index == 9);
    run_corners();
    run_go = 1'b0;
  end

  initial forever begin
    wait (run_go && run_index == 10);
    run_subpixel();
    run_go = 1'b0;
  end

  initial forever begin
    wait (run_go && run_index == 11);
    run_refit_convex();
    run_go = 1'b0;
  end

  initial forever begin
    wait (run_go && run_index == 12);
    run_clk_reset_sweep();
    run_go = 1'b0;
  end

  initial forever begin
    wait (run_go && run_index == 13);
    run_clk_reset_long();
    run_go = 1'b0;
  end

  initial forever begin
    wait (run_go && run_index == 14);
    run_lanes();
    run_go = 1'b0;
  end

  initial forever begin
    wait (run_go && run_index == 15);
    run_refit_accuracy();
    run_go = 1'b0;
  end

  initial begin
    string tests [$];
    $readmemh("tests/cases/tiles.hex", tile_words);
    $readmemh("tests/cases/templates.hex", template_words);
    $readmemh("tests/cases/records.hex", model_records);
    $readmemh("tests/cases/accuracy_tiles.hex", tile_words, CASES * TILE_BEATS);
    $readmemh("tests/cases/accuracy_templates.hex", template_words, SETS * TEMPLATE_WORDS);
    $readmemh("tests/cases/accuracy_truth.hex", accuracy_truth);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    keep_going = $test$plusargs("keep_going");
    trace = $test$plusargs("trace");
    for (int k = 0; k < seed; k++) begin
      source_state = step(source_state);
      sink_state = step(sink_state);
      bus_state = step(bus_state);
      test_state = step(test_state);
      scan_state = step(scan_state);
    end
    foreach (template_known[w])
      template_known[w] = 1'b0;
    if ($isunknown(model_records[CASES * SETS - 1]) || $isunknown(tile_words[CASES * TILE_BEATS - 1])
        || $isunknown(tile_words[(CASES + ACCURACY_CASES) * TILE_BEATS - 1])
        || $isunknown(template_words[(SETS + ACCURACY_SETS) * TEMPLATE_WORDS - 1])
        || $isunknown(accuracy_truth[ACCURACY_CASES * TRUTH_FIELDS - 1]))
      fail("test cases missing: run from the project root");
    $display("test %s, seed %0d, clk period %0.2f ns", test_name, seed, period_ns);

    // a comma-separated list runs its tests one after another, each from its own resets
    split_list(test_name, tests);
    if (tests.size() == 0)
      fail("no test given with +test=");
    foreach (tests[k]) begin
      current_test = tests.size() > 1 ? tests[k] : "";
      run_index = -1;
      foreach (RUN_NAMES[r])
        if (tests[k] == RUN_NAMES[r])
          run_index = r;
      if (run_index < 0)
        fail($sformatf("unknown test %s", tests[k]));
      else begin
        run_go = 1'b1;
        wait (!run_go);
      end
      wait_clk(20);
      if (expected_tiles.size() != 0)
        fail($sformatf("%0d records never came", expected_tiles.size()));
      $display("test %s done: records %0d, clk cycles %0d", tests[k], records_taken, clk_cycles);
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s", first_error);
    $finish;
  end

endmodule
