module pam_sequencer #(
  parameter int LANES = 4,
  parameter int WINDOWS = LANES == 5 ? 2 : 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  tile_ready,
  output logic                  search_release,
  output logic                  busy,

  input  logic                  refit_busy,
  input  logic                  result_space,
  output logic                  refit_start,
  output logic [15:0]           winner_score,
  output logic [5:0]            winner_x,
  output logic [5:0]            winner_y,
  output logic [7:0]            tile_seq,

  output logic                  level_start,
  output logic [1:0]            level,
  output logic [3:0]            level_blocks,
  output logic                  row_start,
  output logic                  row_first,
  output logic                  row_last,
  output logic                  row_sums,
  output logic                  row_sums_last,
  output logic                  next_first,
  input  logic                  window_ready,
  input  logic [3:0]            load_block,
  output logic [WINDOWS*12-1:0] load_origin,
  input  logic                  sums_valid,
  input  logic [17:0]           sum_t,
  input  logic [25:0]           sum_tt,

  output logic [LANES*15-1:0]   lane_control,
  output logic [2:0]            drain_slot,
  input  logic [LANES*70-1:0]   drain_sums,
  input  logic [LANES*70-1:0]   head_sums,

  output logic                  norm_valid,
  output logic [1:0]            norm_level,
  output logic [17:0]           norm_sum_i,
  output logic [25:0]           norm_sum_ii,
  output logic [25:0]           norm_sum_it,
  output logic [11:0]           norm_tag,
  output logic                  tmpl_valid,
  output logic [1:0]            tmpl_level,
  output logic [17:0]           tmpl_sum_t,
  output logic [25:0]           tmpl_sum_tt,
  input  logic                  score_valid,
  input  logic [15:0]           score,
  input  logic [11:0]           score_tag,

  output logic                  sort_clear,
  output logic                  sort_valid,
  output logic [15:0]           sort_score,
  output logic [5:0]            sort_x,
  output logic [5:0]            sort_y,
  input  logic [7:0]            list_valid,
  input  logic [15:0]           list_score,
  input  logic [47:0]           list_x,
  input  logic [47:0]           list_y,

  output logic                  cand_req,
  output logic                  cand_write,
  output logic [7:0]            cand_addr,
  output logic [31:0]           cand_wdata,
  input  logic [31:0]           cand_rdata,
  input  logic                  refit_rd_req,
  input  logic [7:0]            refit_rd_addr,
  output logic                  refit_rd_grant,
  output logic [31:0]           refit_rd_data,
  output logic                  refit_rd_valid,

  output logic [15:0]           search_cycles,
  output logic                  search_cycles_valid
);

  // block types
  localparam int TYPE_PAIR = 0;
  localparam int TYPE_LAST = 1;
  localparam int TYPE_MIDDLE = 2;
  localparam int TYPE_FULL = 3;

  function automatic int type_offsets(int block_type);
    if (block_type == TYPE_PAIR) begin
      return 18;
    end
    if (block_type == TYPE_LAST) begin
      return 9;
    end
    return LANES == 5 ? 18 : 9;
  endfunction

  function automatic int type_groups(int block_type);
    if (block_type == TYPE_MIDDLE) begin
      return 4;
    end
    if (block_type == TYPE_FULL) begin
      return 8;
    end
    return 2;
  endfunction

  function automatic int type_cycles(int block_type);
    return (type_offsets(block_type) * type_groups(block_type) + LANES - 1) / LANES;
  endfunction

  // first item of a lane in a row
  function automatic logic [14:0] lane_first_item(int block_type, int lane);
    int items;
    int cycles;
    int first;
    int count;
    int offset;
    logic [2:0] row;
    logic [3:0] column;
    items  = type_offsets(block_type) * type_groups(block_type);
    cycles = type_cycles(block_type);
    first  = lane * cycles;
    count  = items - first;
    if (count > cycles) begin
      count = cycles;
    end
    if (count < 0) begin
      count = 0;
    end
    offset = first / type_groups(block_type);
    if (block_type == TYPE_PAIR || block_type == TYPE_LAST) begin
      row    = 3'(offset / 9);
      column = 4'(offset % 9);
    end else begin
      row    = 3'(offset / 3);
      column = 4'(offset % 3);
    end
    // the last coarse block's single offset row sits in the middle row of the window
    if (block_type == TYPE_LAST) begin
      row = 3'd1;
    end
    return {5'(count), 3'(first % type_groups(block_type)), column, row};
  endfunction

  logic [1:0] block_type;
  logic [3:0] block;
  logic [4:0] row_v;
  logic [4:0] rows_last;

  always_comb begin
    case (level)
      2'd0: block_type = block == 4'd4 ? 2'(TYPE_LAST) : 2'(TYPE_PAIR);
      2'd1: block_type = 2'(TYPE_MIDDLE);
      default: block_type = 2'(TYPE_FULL);
    endcase
  end

  assign rows_last = level == 2'd0 ? 5'd7 : level == 2'd1 ? 5'd15 : 5'd31;

  always_comb begin
    case (level)
      2'd0: level_blocks = 4'd5;
      2'd1: level_blocks = LANES == 5 ? 4'd4 : 4'd8;
      default: level_blocks = LANES == 5 ? 4'd1 : 4'd2;
    endcase
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane_control
    localparam logic [14:0] PAIR = lane_first_item(TYPE_PAIR, l);
    localparam logic [14:0] LAST = lane_first_item(TYPE_LAST, l);
    localparam logic [14:0] MIDDLE = lane_first_item(TYPE_MIDDLE, l);
    localparam logic [14:0] FULL = lane_first_item(TYPE_FULL, l);

    always_comb begin
      case (block_type)
        2'(TYPE_PAIR): lane_control[15*l +: 15] = PAIR;
        2'(TYPE_LAST): lane_control[15*l +: 15] = LAST;
        2'(TYPE_MIDDLE): lane_control[15*l +: 15] = MIDDLE;
        default: lane_control[15*l +: 15] = FULL;
      endcase
    end
  end

  logic [4:0] row_cycles;

  always_comb begin
    case (block_type)
      2'(TYPE_PAIR): row_cycles = 5'(type_cycles(TYPE_PAIR));
      2'(TYPE_LAST): row_cycles = 5'(type_cycles(TYPE_LAST));
      2'(TYPE_MIDDLE): row_cycles = 5'(type_cycles(TYPE_MIDDLE));
      default: row_cycles = 5'(type_cycles(TYPE_FULL));
    endcase
  end

  // window centres of the middle and full levels
  logic [4:0] centre_x [8];
  logic [4:0] centre_y [8];

  function automatic logic [11:0] block_origin(logic [1:0] origin_level, logic [3:0] origin_block, int window, logic coarse_remap);
    int index;
    logic [5:0] x0;
    logic [5:0] y0;
    index = LANES == 5 ? 2 * int'(origin_block) + window : int'(origin_block);
    if (index > 7) begin
      index = 7;
    end
    if (origin_level == 2'd0) begin
      x0 = '0;
      y0 = {1'b0, origin_block, 1'b0};
      if (origin_block == 4'd4 && coarse_remap) begin
        y0 = 6'd7;
      end
    end else begin
      x0 = {1'b0, centre_x[index]} - 6'd1;
      y0 = {1'b0, centre_y[index]} - 6'd1;
    end
    return {y0, x0};
  endfunction

  always_comb begin
    for (int w = 0; w < WINDOWS; w++) begin
      load_origin[12*w +: 12] = block_origin(level, load_block, w, 1'b1);
    end
  end

  // rows of a tile: the next tile's coarse rows follow the last full row at once
  localparam logic [1:0] ISSUE_IDLE = 2'd0;
  localparam logic [1:0] ISSUE_ROWS = 2'd1;
  localparam logic [1:0] ISSUE_WAIT = 2'd2;

  logic [1:0]  state;
  logic [4:0]  row_remaining;
  logic        sums_pending;
  logic        can_take;
  logic        centres_ready;
  logic        centres_taken;
  logic        level_end;
  logic [1:0]  end_level;
  logic [7:0]  score_index;
  logic        score_last;
  logic [1:0]  tiles_open;
  logic        tile_closed;
  logic        winner_held;
  logic [15:0] now;
  logic [15:0] stamp [2];
  logic        take_parity;
  logic        score_parity;

  assign row_start      = state == ISSUE_ROWS & row_remaining == 5'd0 & window_ready;
  assign can_take       = state == ISSUE_IDLE & tile_ready & ~refit_busy & result_space & ~sums_pending;
  assign centres_taken  = state == ISSUE_WAIT & centres_ready;

  assign row_first     = row_v == 5'd0;
  assign row_last      = row_v == rows_last;
  assign row_sums      = block == 4'd0;
  assign row_sums_last = block == 4'd0 & row_v == rows_last;
  assign next_first    = row_v == 5'd0;

  // issue state
  logic gclk_issue;

  pam_clock_gate u_gate_issue (
    .clk     (clk),
    .enable  (row_start | can_take | centres_taken),
    .scan_en (scan_en),
    .gclk    (gclk_issue)
  );

  always_ff @(posedge gclk_issue or negedge rst_n) begin
    if (!rst_n) begin
      state <= ISSUE_IDLE;
      level <= '0;
      block <= '0;
      row_v <= '0;
    end else begin
      if (row_start) begin
        if (row_v != rows_last) begin
          row_v <= row_v + 5'd1;
        end else begin
          row_v <= '0;
          if (block != level_blocks - 4'd1) begin
            block <= block + 4'd1;
          end else begin
            block <= '0;
            state <= level == 2'd2 ? ISSUE_IDLE : ISSUE_WAIT;
          end
        end
      end
      if (can_take) begin
        state <= ISSUE_ROWS;
        level <= 2'd0;
        block <= '0;
        row_v <= '0;
      end else if (centres_taken) begin
        state <= ISSUE_ROWS;
        level <= level + 2'd1;
      end
    end
  end

  // row countdown and pulses
  // the pulses load at every edge and stay on clk, since a gate shut after the set would hold them high
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_remaining  <= '0;
      level_start    <= 1'b0;
      search_release <= 1'b0;
    end else begin
      level_start <= can_take | centres_taken;
      // every row of the tile is in the window once its last row starts
      search_release <= row_start & row_last & block == level_blocks - 4'd1 & level == 2'd2;
      if (row_remaining != 5'd0) begin
        row_remaining <= row_remaining - 5'd1;
      end
      if (row_start) begin
        row_remaining <= row_cycles - 5'd1;
      end
    end
  end

  // tiles taken and not yet closed by their last full-resolution score
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tiles_open <= '0;
    end else begin
      tiles_open <= tiles_open + {1'b0, can_take} - {1'b0, tile_closed};
    end
  end

  // refit_start covers the one cycle between the held winner and the refit leaving IDLE
  assign busy = state != ISSUE_IDLE | tiles_open != 2'd0 | winner_held | refit_start;

  // scores of a tile in search order
  always_comb begin
    score_last = score_index == 8'd80 | score_index == 8'd152 | score_index == 8'd170;
  end

  // score position
  logic gclk_score;

  pam_clock_gate u_gate_score (
    .clk     (clk),
    .enable  (score_valid),
    .scan_en (scan_en),
    .gclk    (gclk_score)
  );

  always_ff @(posedge gclk_score or negedge rst_n) begin
    if (!rst_n) begin
      score_index <= '0;
      end_level   <= '0;
    end else if (score_valid) begin
      score_index <= score_index == 8'd170 ? 8'd0 : score_index + 8'd1;
      end_level   <= score_index == 8'd80 ? 2'd0 : score_index == 8'd152 ? 2'd1 : 2'd2;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_end   <= 1'b0;
      sort_clear  <= 1'b0;
      refit_start <= 1'b0;
    end else begin
      level_end   <= score_valid & score_last;
      sort_clear  <= level_end;
      refit_start <= winner_held & ~refit_busy;
    end
  end

  // level results
  logic gclk_list;

  pam_clock_gate u_gate_list (
    .clk     (clk),
    .enable  (level_end | centres_taken | winner_held | refit_start),
    .scan_en (scan_en),
    .gclk    (gclk_list)
  );

  always_ff @(posedge gclk_list or negedge rst_n) begin
    if (!rst_n) begin
      centres_ready <= 1'b0;
      winner_held   <= 1'b0;
      tile_seq      <= '0;
      winner_score  <= '0;
      winner_x      <= '0;
      winner_y      <= '0;
    end else begin
      if (centres_taken) begin
        centres_ready <= 1'b0;
      end
      if (level_end) begin
        if (end_level == 2'd2) begin
          winner_held  <= 1'b1;
          winner_score <= list_score[15:0];
          winner_x     <= list_x[5:0];
          winner_y     <= list_y[5:0];
        end else begin
          centres_ready <= 1'b1;
        end
      end
      if (winner_held && !refit_busy) begin
        winner_held <= 1'b0;
      end
      if (refit_start) begin
        tile_seq <= tile_seq + 8'd1;
      end
    end
  end

  assign tile_closed = level_end & end_level == 2'd2;

  // centres of the next level, taken from the list the cycle after its last insert
  function automatic logic [4:0] centre(logic [5:0] position, logic [4:0] top);
    logic [6:0] doubled;
    doubled = {position, 1'b0};
    if (doubled < 7'd1) begin
      return 5'd1;
    end
    if (doubled > {2'b00, top}) begin
      return top;
    end
    return doubled[4:0];
  endfunction

  always_ff @(posedge gclk_list) begin
    if (level_end && end_level == 2'd0) begin
      for (int j = 0; j < 8; j++) begin
        centre_x[j] <= centre(list_x[6*j +: 6], 5'd15);
        centre_y[j] <= centre(list_y[6*j +: 6], 5'd15);
      end
    end else if (level_end && end_level == 2'd1) begin
      for (int j = 0; j < 2; j++) begin
        centre_x[j] <= centre(list_x[6*j +: 6], 5'd31);
        centre_y[j] <= centre(list_y[6*j +: 6], 5'd31);
      end
    end
  end

  // template sums once a level, ahead of its first offset
  logic gclk_template;

  pam_clock_gate u_gate_template (
    .clk     (clk),
    .enable  (level_start | sums_valid & sums_pending),
    .scan_en (scan_en),
    .gclk    (gclk_template)
  );

  always_ff @(posedge gclk_template or negedge rst_n) begin
    if (!rst_n) begin
      sums_pending <= 1'b0;
    end else if (level_start) begin
      sums_pending <= 1'b1;
    end else if (sums_valid && sums_pending) begin
      sums_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tmpl_valid <= 1'b0;
    end else begin
      tmpl_valid <= ~level_start & sums_valid & sums_pending;
    end
  end

  always_ff @(posedge gclk_template) begin
    if (sums_valid && sums_pending) begin
      tmpl_level  <= level;
      tmpl_sum_t  <= sum_t;
      tmpl_sum_tt <= sum_tt;
    end
  end

  // drain of a block's totals, one offset a cycle in block order
  logic       drain_pending;
  logic       drain_sums_missing;
  logic [4:0] drain_wait;
  logic       drain_running;
  logic [1:0] drain_level;
  logic [1:0] drain_type;
  logic [3:0] drain_block;
  logic [4:0] drain_offset;
  logic [7:0] drain_item;
  logic [7:0] drain_bound;
  logic [2:0] drain_lane;
  logic       drain_split;
  logic [3:0] drain_column;
  logic [1:0] drain_row;
  logic       drain_window;
  logic [4:0] drain_offsets;
  logic [3:0] drain_groups;
  logic [4:0] drain_cycles;
  logic [3:0] drain_column_last;
  logic       drain_start;
  logic [11:0] drain_origin;

  always_comb begin
    case (drain_type)
      2'(TYPE_PAIR): begin
        drain_offsets = 5'(type_offsets(TYPE_PAIR));
        drain_groups  = 4'(type_groups(TYPE_PAIR));
        drain_cycles  = 5'(type_cycles(TYPE_PAIR));
      end
      2'(TYPE_LAST): begin
        drain_offsets = 5'(type_offsets(TYPE_LAST));
        drain_groups  = 4'(type_groups(TYPE_LAST));
        drain_cycles  = 5'(type_cycles(TYPE_LAST));
      end
      2'(TYPE_MIDDLE): begin
        drain_offsets = 5'(type_offsets(TYPE_MIDDLE));
        drain_groups  = 4'(type_groups(TYPE_MIDDLE));
        drain_cycles  = 5'(type_cycles(TYPE_MIDDLE));
      end
      default: begin
        drain_offsets = 5'(type_offsets(TYPE_FULL));
        drain_groups  = 4'(type_groups(TYPE_FULL));
        drain_cycles  = 5'(type_cycles(TYPE_FULL));
      end
    endcase
  end

  assign drain_column_last = drain_level == 2'd0 ? 4'd8 : 4'd2;
  assign drain_start = drain_pending & drain_wait == 5'd0 & ~drain_sums_missing;
  assign drain_split = drain_item + {4'd0, drain_groups} - 8'd1 >= drain_bound;
  assign drain_origin = block_origin(drain_level, drain_block, int'(drain_window), 1'b0);

  // the wait counts down and the flags clear on conditions a row-start gate would miss, so all three stay on clk
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_pending      <= 1'b0;
      drain_sums_missing <= 1'b0;
      drain_wait         <= '0;
    end else begin
      if (drain_wait != 5'd0) begin
        drain_wait <= drain_wait - 5'd1;
      end
      if (tmpl_valid) begin
        drain_sums_missing <= 1'b0;
      end
      if (row_start && row_last) begin
        drain_pending      <= 1'b1;
        drain_sums_missing <= sums_pending;
        drain_wait         <= row_cycles + 5'd1;
      end else if (drain_start) begin
        drain_pending <= 1'b0;
      end
    end
  end

  // block to drain, taken as its last row starts
  always_ff @(posedge gclk_issue or negedge rst_n) begin
    if (!rst_n) begin
      drain_level <= '0;
      drain_type  <= '0;
      drain_block <= '0;
    end else if (row_start && row_last) begin
      drain_level <= level;
      drain_type  <= block_type;
      drain_block <= block;
    end
  end

  // drain walk and normalizer inputs
  logic gclk_drain;

  pam_clock_gate u_gate_drain (
    .clk     (clk),
    .enable  (drain_start | drain_running),
    .scan_en (scan_en),
    .gclk    (gclk_drain)
  );

  always_ff @(posedge gclk_drain or negedge rst_n) begin
    if (!rst_n) begin
      drain_running <= 1'b0;
      drain_offset  <= '0;
      drain_item    <= '0;
      drain_bound   <= '0;
      drain_lane    <= '0;
      drain_slot    <= '0;
      drain_column  <= '0;
      drain_row     <= '0;
      drain_window  <= 1'b0;
    end else if (drain_start) begin
      drain_running <= 1'b1;
      drain_offset  <= '0;
      drain_item    <= '0;
      drain_bound   <= {3'd0, drain_cycles};
      drain_lane    <= '0;
      drain_slot    <= '0;
      drain_column  <= '0;
      drain_row     <= '0;
      drain_window  <= 1'b0;
    end else if (drain_running) begin
      if (drain_offset == drain_offsets - 5'd1) begin
        drain_running <= 1'b0;
      end
      drain_offset <= drain_offset + 5'd1;
      drain_item   <= drain_item + {4'd0, drain_groups};
      if (drain_item + {4'd0, drain_groups} >= drain_bound) begin
        drain_lane  <= drain_lane + 3'd1;
        drain_bound <= drain_bound + {3'd0, drain_cycles};
        drain_slot  <= (drain_bound & ({4'd0, drain_groups} - 8'd1)) != 8'd0 ? 3'd1 : 3'd0;
      end else begin
        drain_slot <= drain_slot + 3'd1;
      end
      if (drain_column == drain_column_last) begin
        drain_column <= '0;
        if (drain_level != 2'd0 && drain_row == 2'd2) begin
          drain_row    <= '0;
          drain_window <= 1'b1;
        end else begin
          drain_row <= drain_row + 2'd1;
        end
      end else begin
        drain_column <= drain_column + 4'd1;
      end
    end
  end

  // lane totals, the second part of a split offset added in
  logic [69:0] drain_main;
  logic [69:0] drain_second;
  logic [69:0] drain_total;

  always_comb begin
    drain_main   = drain_sums[69:0];
    drain_second = '0;
    for (int l = 1; l < LANES; l++) begin
      if (drain_lane == 3'(l)) begin
        drain_main = drain_sums[70*l +: 70];
      end
    end
    if (drain_split) begin
      for (int l = 1; l < LANES; l++) begin
        if (drain_lane == 3'(l - 1)) begin
          drain_second = head_sums[70*l +: 70];
        end
      end
    end
  end

  assign drain_total[69:52] = drain_main[69:52] + drain_second[69:52];
  assign drain_total[51:26] = drain_main[51:26] + drain_second[51:26];
  assign drain_total[25:0]  = drain_main[25:0] + drain_second[25:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      norm_valid <= 1'b0;
    end else begin
      norm_valid <= drain_running;
    end
  end

  always_ff @(posedge gclk_drain) begin
    if (drain_running) begin
      norm_level  <= drain_level;
      norm_sum_i  <= drain_total[69:52];
      norm_sum_ii <= drain_total[51:26];
      norm_sum_it <= drain_total[25:0];
      norm_tag[5:0]  <= drain_origin[5:0] + {2'd0, drain_column};
      norm_tag[11:6] <= drain_origin[11:6] + {4'd0, drain_row};
    end
  end

  // scores: candidate memory and sorter in the same cycle, no handshake
  assign sort_valid = score_valid;
  assign sort_score = score;
  assign sort_x     = score_tag[5:0];
  assign sort_y     = score_tag[11:6];

  logic [1:0] read_pipe;

  assign refit_rd_grant = refit_rd_req & ~score_valid;
  assign cand_req       = score_valid | refit_rd_req;
  assign cand_write     = score_valid;
  assign cand_addr      = score_valid ? score_index : refit_rd_addr;
  assign cand_wdata     = {4'd0, score_tag, score};
  assign refit_rd_data  = cand_rdata;
  assign refit_rd_valid = read_pipe[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe <= '0;
    end else begin
      read_pipe <= {read_pipe[0], refit_rd_grant};
    end
  end

  // search cycles of a tile, from its start to its last full-resolution score
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now                 <= '0;
      search_cycles_valid <= 1'b0;
    end else begin
      now                 <= now + 16'd1;
      search_cycles_valid <= score_valid & score_index == 8'd170;
    end
  end

  always_ff @(posedge gclk_score or negedge rst_n) begin
    if (!rst_n) begin
      score_parity  <= 1'b0;
      search_cycles <= '0;
    end else if (score_valid && score_index == 8'd170) begin
      score_parity  <= ~score_parity;
      search_cycles <= now - stamp[score_parity];
    end
  end

  // start stamps
  logic gclk_take;

  pam_clock_gate u_gate_take (
    .clk     (clk),
    .enable  (can_take),
    .scan_en (scan_en),
    .gclk    (gclk_take)
  );

  always_ff @(posedge gclk_take or negedge rst_n) begin
    if (!rst_n) begin
      take_parity <= 1'b0;
    end else if (can_take) begin
      take_parity <= ~take_parity;
    end
  end

  always_ff @(posedge gclk_take) begin
    if (can_take) begin
      stamp[take_parity] <= now;
    end
  end

  // invariants
  lists_full: assert property (@(posedge clk) disable iff (!rst_n)
    level_end |-> (end_level == 2'd0 ? list_valid == 8'hff : list_valid[1:0] == 2'b11));
  refit_free: assert property (@(posedge clk) disable iff (!rst_n) level_end && end_level == 2'd2 |-> !winner_held && !refit_busy);
  centres_free: assert property (@(posedge clk) disable iff (!rst_n) level_end && end_level != 2'd2 |-> !centres_ready);
  sums_first: assert property (@(posedge clk) disable iff (!rst_n) tmpl_valid |-> !drain_running);
  two_tiles: assert property (@(posedge clk) disable iff (!rst_n) can_take |-> tiles_open != 2'd2);
  drain_clear: assert property (@(posedge clk) disable iff (!rst_n) row_start && row_last |-> !drain_pending && !drain_running);
  drain_taken: assert property (@(posedge clk) disable iff (!rst_n) $fell(drain_pending) |-> $past(drain_start));
  drain_countdown: assert property (@(posedge clk) disable iff (!rst_n) drain_wait != 5'd0 |=> drain_wait == $past(drain_wait) - 5'd1);
  start_pulse: assert property (@(posedge clk) disable iff (!rst_n) level_start |=> !level_start);
  release_pulse: assert property (@(posedge clk) disable iff (!rst_n) search_release |=> !search_release);
  clear_pulse: assert property (@(posedge clk) disable iff (!rst_n) sort_clear |=> !sort_clear);

endmodule
