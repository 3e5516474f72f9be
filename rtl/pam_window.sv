module pam_window #(
  parameter int WINDOWS = 1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    level_start,
  input  logic [1:0]              level,
  input  logic [3:0]              level_blocks,
  input  logic                    row_start,
  input  logic                    row_first,
  input  logic                    row_sums,
  input  logic                    row_sums_last,
  input  logic                    next_first,
  output logic                    ready,

  output logic [3:0]              load_block,
  input  logic [WINDOWS*12-1:0]   load_origin,

  output logic                    full_req,
  output logic [8:0]              full_addr,
  input  logic [63:0]             full_rdata,
  output logic                    mid_req,
  output logic [6:0]              mid_addr,
  input  logic [63:0]             mid_rdata,
  output logic                    coarse_req,
  output logic                    coarse_used,
  output logic [4:0]              coarse_addr,
  input  logic [63:0]             coarse_rdata,

  output logic                    tmpl_mem_req,
  output logic                    tmpl_mem_write,
  output logic [7:0]              tmpl_mem_addr,
  output logic [63:0]             tmpl_mem_wdata,
  output logic [63:0]             tmpl_mem_wmask,
  input  logic [63:0]             tmpl_mem_rdata,

  input  logic                    mem_block,
  input  logic                    tmpl_req,
  input  logic                    tmpl_write,
  input  logic [8:0]              tmpl_index,
  input  logic [31:0]             tmpl_wdata,
  output logic                    tmpl_done,
  output logic [31:0]             tmpl_rdata,

  output logic [WINDOWS*816-1:0]  image,
  output logic [255:0]            template_row,

  output logic                    sums_valid,
  output logic [17:0]             sum_t,
  output logic [25:0]             sum_tt
);

  localparam int ROW_BITS = 272;
  localparam int WINDOW_BITS = $clog2(WINDOWS + 1);

  logic [WINDOWS-1:0] window_active;
  logic [4:0]         template_last;

  assign template_last = level == 2'd0 ? 5'd7 : level == 2'd1 ? 5'd15 : 5'd31;

  always_comb begin
    window_active = '0;
    window_active[0] = 1'b1;
    if (level != 2'd0) begin
      window_active = '1;
    end
  end

  // transport registers on the band B memories
  logic [63:0] image_transport;
  logic [63:0] template_transport;
  logic [2:0]  tag_valid;
  logic        gclk_image;

  // the image word is only read as it arrives, one edge behind its read tag, so the register loads only then
  pam_clock_gate u_gate_image (
    .clk     (clk),
    .enable  (tag_valid[1] & level != 2'd2),
    .scan_en (scan_en),
    .gclk    (gclk_image)
  );

  always_ff @(posedge gclk_image) begin
    image_transport <= level == 2'd0 ? coarse_rdata : mid_rdata;
  end

  always_ff @(posedge clk) begin
    template_transport <= tmpl_mem_rdata;
  end

  // rows complete and rows reserved in each queue
  logic [1:0] queue_count [WINDOWS];
  logic [1:0] queue_reserved [WINDOWS];
  logic       pop_one;
  logic       pop_block;

  assign pop_one   = row_start & ~row_first;
  assign pop_block = row_start & row_first;

  // row loads, three a window for a block's first template row and one for each later row
  logic       load_running;
  logic [3:0] load_row_block;
  logic [4:0] load_row_v;
  logic [1:0] load_row_a;
  logic [WINDOW_BITS-1:0] load_row_window;
  logic [2:0] load_word;
  logic [2:0] load_words;
  logic       load_issue;
  logic [5:0] row_x0;
  logic [5:0] row_y0;
  logic [6:0] row_y;
  logic [5:0] read_y;
  logic [2:0] first_word;
  logic [2:0] word_count;
  logic [2:0] read_word;
  logic       window_room;

  assign load_block = load_row_block;

  always_comb begin
    row_x0 = load_origin[5:0];
    row_y0 = load_origin[11:6];
    for (int w = 1; w < WINDOWS; w++) begin
      if (load_row_window == WINDOW_BITS'(w)) begin
        row_x0 = load_origin[12*w +: 6];
        row_y0 = load_origin[12*w + 6 +: 6];
      end
    end
  end

  assign row_y = {1'b0, row_y0} + {2'b00, load_row_v} + {5'b00000, load_row_a};

  // the coarse rows past the image are never used, so read the last row for them
  always_comb begin
    read_y = row_y[5:0];
    if (level == 2'd0 && row_y > 7'd15) begin
      read_y = 6'd15;
    end
  end

  always_comb begin
    first_word = row_x0[5:3];
    case (level)
      2'd0: word_count = 3'd2;
      2'd1: word_count = row_x0[2:0] == 3'd7 ? 3'd4 : 3'd3;
      default: word_count = row_x0[2:0] == 3'd7 ? 3'd6 : 3'd5;
    endcase
  end

  assign read_word = first_word + load_word;

  always_comb begin
    window_room = queue_reserved[0] != 2'd3;
    for (int w = 1; w < WINDOWS; w++) begin
      if (load_row_window == WINDOW_BITS'(w)) begin
        window_room = queue_reserved[w] != 2'd3;
      end
    end
  end

  assign load_issue    = load_running & (load_word != 3'd0 | window_room);

  // row load state
  logic gclk_load;

  pam_clock_gate u_gate_load (
    .clk     (clk),
    .enable  (level_start | load_issue),
    .scan_en (scan_en),
    .gclk    (gclk_load)
  );

  always_ff @(posedge gclk_load or negedge rst_n) begin
    if (!rst_n) begin
      load_running    <= 1'b0;
      load_row_block  <= '0;
      load_row_v      <= '0;
      load_row_a      <= '0;
      load_row_window <= '0;
      load_word       <= '0;
      load_words      <= '0;
    end else if (level_start) begin
      load_running    <= 1'b1;
      load_row_block  <= '0;
      load_row_v      <= '0;
      load_row_a      <= '0;
      load_row_window <= '0;
      load_word       <= '0;
    end else if (load_issue) begin
      if (load_word == 3'd0) begin
        load_words <= word_count - 3'd1;
      end
      if (load_word == 3'd0 && word_count != 3'd1 || load_word != 3'd0 && load_word != load_words) begin
        load_word <= load_word + 3'd1;
      end else begin
        load_word <= '0;
        if (load_row_v == 5'd0 && load_row_a != 2'd2) begin
          load_row_a <= load_row_a + 2'd1;
        end else if (load_row_window != WINDOW_BITS'(WINDOWS - 1) && level != 2'd0) begin
          load_row_window <= load_row_window + 1'b1;
          load_row_a      <= load_row_v == 5'd0 ? 2'd0 : 2'd2;
        end else begin
          load_row_window <= '0;
          if (load_row_v == template_last) begin
            load_row_v <= '0;
            load_row_a <= '0;
            if (load_row_block == level_blocks - 4'd1) begin
              load_running <= 1'b0;
            end else begin
              load_row_block <= load_row_block + 4'd1;
            end
          end else begin
            load_row_v <= load_row_v + 5'd1;
            load_row_a <= 2'd2;
          end
        end
      end
    end
  end

  logic load_row_done;

  assign load_row_done = load_issue & (load_word == 3'd0 ? word_count == 3'd1 : load_word == load_words);

  assign full_req    = load_issue & level == 2'd2;
  assign full_addr   = {read_y, read_word};
  assign mid_req     = load_issue & level == 2'd1;
  assign mid_addr    = {read_y[4:0], read_word[1:0]};
  assign coarse_req  = load_issue & level == 2'd0;
  assign coarse_addr = {read_y[3:0], read_word[0]};

  // a coarse read whose row no lane selects: a block's last template row loads
  // window row 2, which only the next template row would use, and the last
  // block's first row loads window row 0, which its lanes never select
  assign coarse_used = ~(load_row_v == template_last
                         | load_row_block == 4'd4 & load_row_v == 5'd0 & load_row_a == 2'd0);

  // read tags, two cycles behind for the full memories and three through the transport register
  logic [2:0]             tag_first;
  logic [2:0]             tag_last;
  logic [2:0]             tag_shift [3];
  logic [WINDOW_BITS-1:0] tag_window [3];
  logic                   arrive_valid;
  logic                   arrive_first;
  logic                   arrive_last;
  logic [2:0]             arrive_shift;
  logic [WINDOW_BITS-1:0] arrive_window;
  logic [63:0]            arrive_data;
  logic                   arrive_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[1:0], load_issue};
    end
  end

  always_ff @(posedge clk) begin
    tag_first     <= {tag_first[1:0], load_word == 3'd0};
    tag_last      <= {tag_last[1:0], load_row_done};
    tag_shift[0]  <= row_x0[2:0];
    tag_shift[1]  <= tag_shift[0];
    tag_shift[2]  <= tag_shift[1];
    tag_window[0] <= load_row_window;
    tag_window[1] <= tag_window[0];
    tag_window[2] <= tag_window[1];
  end

  assign arrive_stage  = level == 2'd2 ? 1'b0 : 1'b1;
  assign arrive_valid  = arrive_stage ? tag_valid[2] : tag_valid[1];
  assign arrive_first  = arrive_stage ? tag_first[2] : tag_first[1];
  assign arrive_last   = arrive_stage ? tag_last[2] : tag_last[1];
  assign arrive_shift  = arrive_stage ? tag_shift[2] : tag_shift[1];
  assign arrive_window = arrive_stage ? tag_window[2] : tag_window[1];
  assign arrive_data   = arrive_stage ? image_transport : full_rdata;

  // alignment to the window's left edge, once a loaded word
  logic [63:0]            previous_word;
  logic [2:0]             previous_shift;
  logic [WINDOW_BITS-1:0] previous_window;
  logic                   flush;
  logic [2:0]             emit_index;
  logic                   emit_valid;
  logic                   emit_last;
  logic [WINDOW_BITS-1:0] emit_window;
  logic [63:0]            emit_word;
  logic [127:0]           pair;
  logic [2:0]             words_needed;

  always_comb begin
    case (level)
      2'd0: words_needed = 3'd2;
      2'd1: words_needed = 3'd3;
      default: words_needed = 3'd5;
    endcase
  end

  always_comb begin
    if (flush) begin
      pair = {64'd0, previous_word};
    end else begin
      pair = {arrive_data, previous_word};
    end
  end

  assign emit_word  = 64'(pair >> {flush ? previous_shift : arrive_shift, 3'b000});
  assign emit_valid = flush | arrive_valid & ~arrive_first;
  assign emit_last  = emit_valid & emit_index == words_needed - 3'd1;
  assign emit_window = flush ? previous_window : arrive_window;

  logic [2:0] arrive_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush <= 1'b0;
    end else begin
      flush <= arrive_valid & arrive_last & arrive_index + 3'd1 == words_needed;
    end
  end

  // word alignment state
  logic gclk_align;

  pam_clock_gate u_gate_align (
    .clk     (clk),
    .enable  (arrive_valid | flush),
    .scan_en (scan_en),
    .gclk    (gclk_align)
  );

  always_ff @(posedge gclk_align or negedge rst_n) begin
    if (!rst_n) begin
      arrive_index <= '0;
      emit_index   <= '0;
    end else begin
      if (arrive_valid) begin
        arrive_index <= arrive_last ? 3'd0 : arrive_index + 3'd1;
      end
      if (emit_valid) begin
        emit_index <= emit_last ? 3'd0 : emit_index + 3'd1;
      end
    end
  end

  always_ff @(posedge gclk_align) begin
    if (arrive_valid) begin
      previous_word   <= arrive_data;
      previous_shift  <= arrive_shift;
      previous_window <= arrive_window;
    end
  end

  // queues and active rows of every window
  for (genvar w = 0; w < WINDOWS; w++) begin : g_window
    logic       pop_row;
    logic       pop_all;
    logic       emit_here;
    logic       issue_here;
    logic [1:0] target;
    logic [ROW_BITS-1:0] queue [3];
    logic [ROW_BITS-1:0] active [3];
    logic       active_clk;

    assign pop_row    = pop_one & window_active[w];
    assign pop_all    = pop_block & window_active[w];
    assign emit_here  = emit_valid & emit_window == WINDOW_BITS'(w);
    assign issue_here = load_issue & load_word == 3'd0 & load_row_window == WINDOW_BITS'(w);
    assign target     = queue_count[w] - {1'b0, pop_row};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_count[w]    <= '0;
        queue_reserved[w] <= '0;
      end else begin
        queue_count[w]    <= pop_all ? 2'd0 : queue_count[w] - {1'b0, pop_row} + {1'b0, emit_here & emit_last};
        queue_reserved[w] <= pop_all ? 2'd0 : queue_reserved[w] - {1'b0, pop_row} + {1'b0, issue_here};
      end
    end

    for (genvar q = 0; q < 3; q++) begin : g_queue
      for (genvar j = 0; j < 5; j++) begin : g_word
        localparam int WIDTH = j == 4 ? 16 : 64;
        logic             write_word;
        logic             word_clk;
        logic [WIDTH-1:0] word;

        assign write_word = emit_here & target == 2'(q) & emit_index == 3'(j);

        pam_clock_gate u_gate (
          .clk     (clk),
          .enable  (write_word | pop_row),
          .scan_en (scan_en),
          .gclk    (word_clk)
        );

        if (q == 2) begin : g_tail
          always_ff @(posedge word_clk) begin
            word <= emit_word[WIDTH-1:0];
          end
        end else begin : g_shift
          always_ff @(posedge word_clk) begin
            if (write_word) begin
              word <= emit_word[WIDTH-1:0];
            end else begin
              word <= g_queue[q+1].g_word[j].word;
            end
          end
        end

        assign queue[q][64*j +: WIDTH] = word;
      end
    end

    pam_clock_gate u_gate_active (
      .clk     (clk),
      .enable  (pop_row | pop_all),
      .scan_en (scan_en),
      .gclk    (active_clk)
    );

    always_ff @(posedge active_clk) begin
      if (pop_all) begin
        active[0] <= queue[0];
        active[1] <= queue[1];
        active[2] <= queue[2];
      end else begin
        active[0] <= active[1];
        active[1] <= active[2];
        active[2] <= queue[0];
      end
    end

    assign image[816*w +: 816] = {active[2], active[1], active[0]};
  end

  // template rows: the next row loads while the lanes work on the current one
  logic [1:0] tnext_state;
  logic [3:0] tload_block;
  logic [4:0] tload_v;
  logic       tload_running;
  logic [1:0] tload_word;
  logic [1:0] tload_words;
  logic       tload_issue;
  logic [7:0] tload_base;
  logic [2:0] ttag_valid;
  logic [1:0] ttag_word [3];
  logic [2:0] ttag_last;
  logic       tnext_full;

  localparam logic [1:0] TNEXT_EMPTY = 2'd0;
  localparam logic [1:0] TNEXT_LOADING = 2'd1;
  localparam logic [1:0] TNEXT_FULL = 2'd2;

  assign tnext_full = tnext_state == TNEXT_FULL;

  always_comb begin
    case (level)
      2'd0: begin
        tload_words = 2'd0;
        tload_base  = {3'd0, tload_v};
      end
      2'd1: begin
        tload_words = 2'd1;
        tload_base  = 8'd8 + {2'd0, tload_v, 1'b0};
      end
      default: begin
        tload_words = 2'd3;
        tload_base  = 8'd40 + {1'd0, tload_v, 2'b00};
      end
    endcase
  end

  assign tload_issue = tload_running & (tload_word != 2'd0 | tnext_state == TNEXT_EMPTY | row_start);

  // template load state
  logic gclk_tload;

  pam_clock_gate u_gate_tload (
    .clk     (clk),
    .enable  (level_start | tload_issue),
    .scan_en (scan_en),
    .gclk    (gclk_tload)
  );

  always_ff @(posedge gclk_tload or negedge rst_n) begin
    if (!rst_n) begin
      tload_running <= 1'b0;
      tload_block   <= '0;
      tload_v       <= '0;
      tload_word    <= '0;
    end else if (level_start) begin
      tload_running <= 1'b1;
      tload_block   <= '0;
      tload_v       <= '0;
      tload_word    <= '0;
    end else if (tload_issue) begin
      if (tload_word != tload_words) begin
        tload_word <= tload_word + 2'd1;
      end else begin
        tload_word <= '0;
        if (tload_v == template_last) begin
          tload_v <= '0;
          if (tload_block == level_blocks - 4'd1) begin
            tload_running <= 1'b0;
          end else begin
            tload_block <= tload_block + 4'd1;
          end
        end else begin
          tload_v <= tload_v + 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ttag_valid  <= '0;
      tnext_state <= TNEXT_EMPTY;
    end else begin
      ttag_valid <= {ttag_valid[1:0], tload_issue};
      if (ttag_valid[2] && ttag_last[2]) begin
        tnext_state <= TNEXT_FULL;
      end else if (tload_issue && tload_word == 2'd0) begin
        tnext_state <= TNEXT_LOADING;
      end else if (row_start) begin
        tnext_state <= TNEXT_EMPTY;
      end
    end
  end

  always_ff @(posedge clk) begin
    ttag_word[0] <= tload_word;
    ttag_word[1] <= ttag_word[0];
    ttag_word[2] <= ttag_word[1];
    ttag_last    <= {ttag_last[1:0], tload_word == tload_words};
  end

  logic [255:0] template_next;
  logic         template_clk;

  for (genvar j = 0; j < 4; j++) begin : g_template_word
    logic word_clk;

    pam_clock_gate u_gate (
      .clk     (clk),
      .enable  (ttag_valid[2] & ttag_word[2] == 2'(j)),
      .scan_en (scan_en),
      .gclk    (word_clk)
    );

    logic [63:0] word;

    always_ff @(posedge word_clk) begin
      word <= template_transport;
    end

    assign template_next[64*j +: 64] = word;
  end

  pam_clock_gate u_gate_template (
    .clk     (clk),
    .enable  (row_start),
    .scan_en (scan_en),
    .gclk    (template_clk)
  );

  always_ff @(posedge template_clk) begin
    template_row <= template_next;
  end

  // readiness of the next row
  always_comb begin
    ready = tnext_full;
    for (int w = 0; w < WINDOWS; w++) begin
      if (window_active[w]) begin
        if (next_first && queue_count[w] != 2'd3 || !next_first && queue_count[w] == 2'd0) begin
          ready = 1'b0;
        end
      end
    end
  end

  // template sums over the level's first block, four pixels a cycle
  logic       sums_running;
  logic       sums_final;
  logic [2:0] sums_group;
  logic [2:0] sums_group_last;
  logic       sums_add;
  logic       sums_add_last;
  logic [9:0] group_sum;
  logic [17:0] group_square;
  logic [9:0] group_sum_held;
  logic [17:0] group_square_held;

  assign sums_group_last = level == 2'd0 ? 3'd1 : level == 2'd1 ? 3'd3 : 3'd7;

  always_comb begin
    group_sum    = '0;
    group_square = '0;
    for (int j = 0; j < 4; j++) begin
      group_sum    = group_sum + 10'(template_row[32*sums_group + 8*j +: 8]);
      group_square = group_square + 18'(16'(template_row[32*sums_group + 8*j +: 8]) * 16'(template_row[32*sums_group + 8*j +: 8]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_running  <= 1'b0;
      sums_final    <= 1'b0;
      sums_group    <= '0;
      sums_add      <= 1'b0;
      sums_add_last <= 1'b0;
    end else begin
      sums_add      <= sums_running;
      sums_add_last <= sums_running & sums_final & sums_group == sums_group_last;
      if (row_start && row_sums) begin
        sums_running <= 1'b1;
        sums_final   <= row_sums_last;
        sums_group   <= '0;
      end else if (sums_running) begin
        sums_group <= sums_group + 3'd1;
        if (sums_group == sums_group_last) begin
          sums_running <= 1'b0;
        end
      end
    end
  end

  // template sum totals
  logic gclk_sums;

  pam_clock_gate u_gate_sums (
    .clk     (clk),
    .enable  (level_start | sums_add),
    .scan_en (scan_en),
    .gclk    (gclk_sums)
  );

  always_ff @(posedge gclk_sums or negedge rst_n) begin
    if (!rst_n) begin
      sums_valid <= 1'b0;
      sum_t      <= '0;
      sum_tt     <= '0;
    end else if (level_start) begin
      sums_valid <= 1'b0;
      sum_t      <= '0;
      sum_tt     <= '0;
    end else if (sums_add) begin
      sum_t      <= sum_t + 18'(group_sum_held);
      sum_tt     <= sum_tt + 26'(group_square_held);
      sums_valid <= sums_add_last;
    end
  end

  always_ff @(posedge clk) begin
    group_sum_held    <= group_sum;
    group_square_held <= group_square;
  end

  // host access to the template memory in cycles the loads leave free
  logic host_issue;
  logic host_reading;
  logic host_rest;
  logic read_done;
  logic [1:0] read_delay;
  logic host_half;

  // A template write is acknowledged in the cycle it is written and is never issued while the
  // memories are blocked, so a clk reset can never leave a write performed but refused.
  assign host_issue = tmpl_req & ~host_reading & ~read_done & ~host_rest & ~tload_issue & ~(tmpl_write & mem_block);
  assign tmpl_done  = read_done | host_issue & tmpl_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_reading <= 1'b0;
      host_rest    <= 1'b0;
      read_delay   <= '0;
      read_done    <= 1'b0;
    end else begin
      read_done <= 1'b0;
      host_rest <= tmpl_done;
      if (host_issue && !tmpl_write) begin
        host_reading <= 1'b1;
        read_delay   <= 2'd1;
      end else if (host_reading) begin
        if (read_delay == 2'd0) begin
          host_reading <= 1'b0;
          read_done    <= 1'b1;
        end else begin
          read_delay <= read_delay - 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (host_issue) begin
      host_half <= tmpl_index[0];
    end
  end

  assign tmpl_rdata = host_half ? template_transport[63:32] : template_transport[31:0];

  assign tmpl_mem_req   = tload_issue | host_issue;
  assign tmpl_mem_write = ~tload_issue & tmpl_write;
  assign tmpl_mem_addr  = tload_issue ? tload_base + {6'd0, tload_word} : tmpl_index[8:1];
  assign tmpl_mem_wdata = {tmpl_wdata, tmpl_wdata};
  assign tmpl_mem_wmask = tmpl_index[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  // a level starts with empty queues, no read in flight and no template row waiting
  level_clean: assert property (@(posedge clk) disable iff (!rst_n)
    level_start |-> !load_running && !tload_running && tag_valid == '0 && !flush && tnext_state == TNEXT_EMPTY);
  ready_rows: assert property (@(posedge clk) disable iff (!rst_n) row_start |-> ready);

endmodule
