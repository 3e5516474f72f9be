module pam_pyramid (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        beat_valid,
  input  logic [31:0] beat_data,
  input  logic        beat_first,
  input  logic        fill_set,
  output logic        builder_stall,
  output logic        mid_wr_valid,
  input  logic        mid_wr_ready,
  output logic [7:0]  mid_wr_addr,
  output logic [63:0] mid_wr_data,
  output logic        coarse_wr_valid,
  input  logic        coarse_wr_ready,
  output logic [5:0]  coarse_wr_addr,
  output logic [63:0] coarse_wr_data,
  output logic        tile_built
);

  // a tile takes 1,024 beat steps and six flush steps that drain the pipeline
  localparam logic [10:0] LAST_BEAT = 11'd1023;
  localparam logic [10:0] LAST_STEP = 11'd1029;

  typedef struct packed {
    logic [15:0] sum;
    logic [14:0] partial;
  } column_t;

  logic        gclk;
  logic        step;
  logic        flushing;
  logic        flush_step;
  logic        mid_sent;
  logic        coarse_sent;
  logic        mid_push_next;
  logic        coarse_push_next;
  logic        mid_wait;
  logic        coarse_wait;
  logic [10:0] step_index;
  logic        tile_set;

  // stage 0: horizontal filter of the middle level
  logic [9:0]  pair_index;
  logic        pair_valid;
  logic [7:0]  prev_pixel [4];
  logic [7:0]  left_pixel [2];
  logic [7:0]  mid_in [7];
  logic [11:0] mid_h [2];

  // stage 1: vertical filter of the middle level
  logic [11:0] h1 [2];
  logic        h1_valid;
  logic [5:0]  h1_row;
  logic [3:0]  h1_pair;
  column_t     mid_column [16][2];
  column_t     mid_head_next [2];
  logic [7:0]  mid_pixel [2];

  // stage 2: middle words and horizontal filter of the coarse level
  logic [7:0]  m2 [2];
  logic        m2_valid;
  logic [4:0]  m2_row;
  logic [3:0]  m2_pair;
  logic        m2_prev_valid;
  logic [4:0]  m2_prev_row;
  logic [7:0]  pair1 [2];
  logic [7:0]  pair2 [2];
  logic [47:0] mid_word;
  logic        mid_push;
  logic        m2_valid_next;
  logic [7:0]  coarse_in [5];
  logic [11:0] coarse_h;
  logic        coarse_valid;

  // stage 3: vertical filter of the coarse level
  logic [11:0] h3;
  logic        h3_valid;
  logic [4:0]  h3_row;
  logic [3:0]  h3_column;
  column_t     coarse_column [16];
  column_t     coarse_head_next;
  logic [7:0]  coarse_pixel;

  // stage 4: coarse words
  logic [7:0]  c4;
  logic        c4_valid;
  logic [3:0]  c4_row;
  logic [3:0]  c4_column;
  logic [55:0] coarse_word;
  logic        coarse_push;
  logic        c4_valid_next;

  logic        mid_last_taken;
  logic        coarse_last_taken;

  function automatic logic [11:0] filter5(input logic [7:0] p0, input logic [7:0] p1, input logic [7:0] p2,
                                          input logic [7:0] p3, input logic [7:0] p4);
    logic [8:0]  outer;
    logic [8:0]  inner;
    logic [10:0] centre;
    outer  = {1'b0, p0} + {1'b0, p4};
    inner  = {1'b0, p1} + {1'b0, p3};
    centre = {1'b0, p2, 2'b00} + {2'b00, p2, 1'b0};
    return {3'b000, outer} + {1'b0, inner, 2'b00} + {1'b0, centre};
  endfunction

  // one vertical step of a column on two adders. The first gives the next row's sum, the second the finished
  // sum on even rows and the last row, or the next partial sum on odd rows. Edge rows are replicated.
  function automatic column_t vertical(input column_t column, input logic [11:0] h, input logic odd, input logic first,
                                       input logic last, output logic [7:0] pixel);
    logic [15:0] h1x;
    logic [15:0] h4x;
    logic [15:0] h5x;
    logic [15:0] h6x;
    logic [15:0] total;
    column_t     result;
    h1x = {4'd0, h};
    h4x = {2'd0, h, 2'b00};
    h5x = h4x + h1x;
    h6x = h4x + {3'd0, h, 1'b0};
    result.sum = (odd ? column.sum : (first ? h5x : {1'b0, column.partial})) + (odd ? h4x : h6x);
    total = ((odd && !last) ? {1'b0, column.partial} : column.sum) + (last ? h5x : (odd ? h4x : h1x));
    result.partial = odd ? total[14:0] : h1x[14:0];
    pixel = total[15:8] + {7'd0, total[7]};
    return result;
  endfunction

  // step control. A finished word is offered straight from the pipeline, which holds until it is taken.
  assign flushing      = step_index > LAST_BEAT;
  assign flush_step    = flushing & ~mid_wr_valid & ~coarse_wr_valid;
  assign step          = beat_valid | flush_step;
  assign mid_push_next    = step ? (m2_valid_next & (h1_pair[1:0] == 2'd3)) : mid_push;
  assign coarse_push_next = step ? (c4_valid_next & (h3_column[2:0] == 3'd7)) : coarse_push;
  assign mid_wait         = mid_push_next & (step | ~mid_sent);
  assign coarse_wait      = coarse_push_next & (step | ~coarse_sent);
  assign builder_stall    = mid_wait | coarse_wait | flushing | (beat_valid & (step_index == LAST_BEAT));

  pam_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (step),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // stage flags
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      step_index    <= '0;
      h1_valid      <= 1'b0;
      m2_valid      <= 1'b0;
      m2_prev_valid <= 1'b0;
      h3_valid      <= 1'b0;
      c4_valid      <= 1'b0;
    end else begin
      step_index    <= (step_index == LAST_STEP) ? 11'd0 : step_index + 11'd1;
      h1_valid      <= pair_valid;
      m2_valid      <= m2_valid_next;
      m2_prev_valid <= m2_valid;
      h3_valid      <= coarse_valid;
      c4_valid      <= c4_valid_next;
    end
  end

  always_ff @(posedge gclk) begin
    if (beat_valid && beat_first) begin
      tile_set <= fill_set;
    end
  end

  // stage 0: pair p of a row is filtered while the beat after it arrives
  assign pair_index = step_index[9:0] - 10'd1;
  assign pair_valid = (step_index != 11'd0) & (step_index <= LAST_BEAT + 11'd1);

  always_comb begin
    mid_in[0] = left_pixel[0];
    mid_in[1] = left_pixel[1];
    for (int i = 0; i < 4; i++) begin
      mid_in[i + 2] = prev_pixel[i];
    end
    mid_in[6] = beat_data[7:0];
    if (pair_index[3:0] == 4'd0) begin
      mid_in[0] = prev_pixel[0];
      mid_in[1] = prev_pixel[0];
    end
    if (pair_index[3:0] == 4'd15) begin
      mid_in[6] = prev_pixel[3];
    end
    mid_h[0] = filter5(mid_in[0], mid_in[1], mid_in[2], mid_in[3], mid_in[4]);
    mid_h[1] = filter5(mid_in[2], mid_in[3], mid_in[4], mid_in[5], mid_in[6]);
  end

  always_ff @(posedge gclk) begin
    left_pixel[0] <= prev_pixel[2];
    left_pixel[1] <= prev_pixel[3];
    for (int i = 0; i < 4; i++) begin
      prev_pixel[i] <= beat_data[8 * i +: 8];
    end
    h1       <= mid_h;
    h1_row   <= pair_index[9:4];
    h1_pair  <= pair_index[3:0];
  end

  // stage 1: the column pair at the head of the ring takes this row
  assign m2_valid_next = h1_valid & ((~h1_row[0] & (h1_row != 6'd0)) | (h1_row == 6'd63));

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      mid_head_next[k] = vertical(mid_column[0][k], h1[k], h1_row[0], h1_row == 6'd0, h1_row == 6'd63, mid_pixel[k]);
    end
  end

  always_ff @(posedge gclk) begin
    for (int e = 0; e < 15; e++) begin
      mid_column[e] <= mid_column[e + 1];
    end
    mid_column[15] <= mid_head_next;
    m2       <= mid_pixel;
    m2_row   <= h1_row[5:1] - {4'd0, ~h1_row[0]};
    m2_pair  <= h1_pair;
  end

  // stage 2: coarse column j is filtered while middle pair j + 1 arrives
  assign mid_push     = m2_valid & (m2_pair[1:0] == 2'd3);
  assign coarse_valid = (m2_pair == 4'd0) ? m2_prev_valid : m2_valid;

  always_comb begin
    coarse_in[0] = pair2[0];
    coarse_in[1] = pair2[1];
    coarse_in[2] = pair1[0];
    coarse_in[3] = pair1[1];
    coarse_in[4] = m2[0];
    if (m2_pair == 4'd1) begin
      coarse_in[0] = pair1[0];
      coarse_in[1] = pair1[0];
    end
    if (m2_pair == 4'd0) begin
      coarse_in[4] = pair1[1];
    end
    coarse_h = filter5(coarse_in[0], coarse_in[1], coarse_in[2], coarse_in[3], coarse_in[4]);
  end

  always_ff @(posedge gclk) begin
    pair1         <= m2;
    pair2         <= pair1;
    mid_word      <= {m2[1], m2[0], mid_word[47:16]};
    m2_prev_row   <= m2_row;
    h3            <= coarse_h & {12{coarse_valid}};
    h3_row        <= (m2_pair == 4'd0) ? m2_prev_row : m2_row;
    h3_column     <= m2_pair - 4'd1;
  end

  // stage 3: coarse columns keep their partial sums between middle rows, where an odd-row step with no input
  // leaves them as they are
  assign c4_valid_next = h3_valid & ((~h3_row[0] & (h3_row != 5'd0)) | (h3_row == 5'd31));

  always_comb begin
    coarse_head_next = vertical(coarse_column[0], h3, h3_row[0] | ~h3_valid, h3_row == 5'd0, h3_valid & (h3_row == 5'd31),
                                coarse_pixel);
  end

  always_ff @(posedge gclk) begin
    for (int e = 0; e < 15; e++) begin
      coarse_column[e] <= coarse_column[e + 1];
    end
    coarse_column[15] <= coarse_head_next;
    c4        <= coarse_pixel;
    c4_row    <= h3_row[4:1] - {3'd0, ~h3_row[0]};
    c4_column <= h3_column;
  end

  // stage 4: coarse words
  assign coarse_push = c4_valid & (c4_column[2:0] == 3'd7);

  always_ff @(posedge gclk) begin
    coarse_word <= {c4, coarse_word[55:8]};
  end

  // each word is offered once
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mid_sent    <= 1'b0;
      coarse_sent <= 1'b0;
    end else begin
      mid_sent    <= ~step & (mid_sent | (mid_wr_valid & mid_wr_ready));
      coarse_sent <= ~step & (coarse_sent | (coarse_wr_valid & coarse_wr_ready));
    end
  end

  assign mid_wr_valid    = mid_push & ~mid_sent;
  assign mid_wr_addr     = {tile_set, m2_row, m2_pair[3:2]};
  assign mid_wr_data     = {m2[1], m2[0], mid_word};
  assign coarse_wr_valid = coarse_push & ~coarse_sent;
  assign coarse_wr_addr  = {tile_set, c4_row, c4_column[3]};
  assign coarse_wr_data  = {c4, coarse_word};

  // tile completion
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mid_last_taken    <= 1'b0;
      coarse_last_taken <= 1'b0;
      tile_built        <= 1'b0;
    end else begin
      tile_built <= 1'b0;
      if (mid_wr_valid && mid_wr_ready && mid_wr_addr[6:0] == 7'h7f) begin
        mid_last_taken <= 1'b1;
      end
      if (coarse_wr_valid && coarse_wr_ready && coarse_wr_addr[4:0] == 5'h1f) begin
        coarse_last_taken <= 1'b1;
      end
      if (mid_last_taken && coarse_last_taken) begin
        mid_last_taken    <= 1'b0;
        coarse_last_taken <= 1'b0;
        tile_built        <= 1'b1;
      end
    end
  end

  // checks, with the reset used only as their disable
  /* verilator lint_off SYNCASYNCNET */
  no_beat_in_flush: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(beat_valid && flushing));
  first_beat_framed: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) beat_valid |-> (beat_first == (step_index == 11'd0)));
  word_held: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(beat_valid && (mid_wr_valid || coarse_wr_valid)));
  /* verilator lint_on SYNCASYNCNET */

endmodule
