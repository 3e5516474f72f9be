module pam_refit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [15:0] winner_score,
  input  logic [5:0]  winner_x,
  input  logic [5:0]  winner_y,
  input  logic [7:0]  tile_seq,
  output logic        busy,
  output logic        rd_req,
  output logic [7:0]  rd_addr,
  input  logic        rd_grant,
  // a candidate word leaves bits 31:28 unused
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] rd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        rd_valid,
  output logic        record_valid,
  input  logic        record_ready,
  output logic [63:0] record_data
);

  localparam logic [7:0] FIRST_WORD = 8'd153;
  localparam logic [4:0] WORDS = 5'd18;

  typedef enum logic [2:0] {
    IDLE,
    READ,
    PREPARE,
    MAGNITUDE,
    DIVIDE,
    RESULT,
    OFFER
  } state_t;

  state_t state;

  // winner and tile
  logic [15:0] score;
  logic [5:0]  centre_x;
  logic [5:0]  centre_y;
  logic [7:0]  sequence_number;

  // scores around the winner, per axis at distances -2, -1, +1 and +2
  logic [15:0] near_score [2][4];
  logic        minus_found [2];
  logic        plus_found [2];

  logic [4:0]  requested;
  logic [4:0]  received;
  logic        axis;
  logic [1:0]  step;

  // fit of one axis
  logic signed [18:0] numerator;
  logic signed [17:0] denominator;
  logic               edge_side;
  logic               flip;
  logic               no_peak;
  logic [20:0]        remainder;
  logic [19:0]        divisor;
  logic               negative;
  logic               flat;
  logic [3:0]         quotient;
  logic signed [4:0]  fraction [2];
  logic               edge_flag [2];

  // word under compare
  logic [15:0] word_score;
  logic [5:0]  word_x;
  logic [5:0]  word_y;
  logic [5:0]  offset_x [4];
  logic [5:0]  offset_y [4];

  assign word_score = rd_data[15:0];
  assign word_x = rd_data[21:16];
  assign word_y = rd_data[27:22];

  // positions left of and above the range wrap to 62 and 63, which no window holds
  assign offset_x[0] = centre_x - 6'd2;
  assign offset_x[1] = centre_x - 6'd1;
  assign offset_x[2] = centre_x + 6'd1;
  assign offset_x[3] = centre_x + 6'd2;
  assign offset_y[0] = centre_y - 6'd2;
  assign offset_y[1] = centre_y - 6'd1;
  assign offset_y[2] = centre_y + 6'd1;
  assign offset_y[3] = centre_y + 6'd2;

  logic matches_minus [2];
  logic matches_plus [2];

  assign matches_minus[0] = word_y == centre_y && word_x == offset_x[1];
  assign matches_plus[0] = word_y == centre_y && word_x == offset_x[2];
  assign matches_minus[1] = word_x == centre_x && word_y == offset_y[1];
  assign matches_plus[1] = word_x == centre_x && word_y == offset_y[2];

  // fit terms of the current axis
  logic [15:0]        minus_score;
  logic [15:0]        plus_score;
  logic [15:0]        near1_score;
  logic [15:0]        near2_score;
  logic               both_sides;
  logic               toward_minus;
  logic signed [18:0] both_numerator;
  logic signed [17:0] both_denominator;
  logic signed [18:0] side_numerator;
  logic signed [17:0] side_denominator;

  assign minus_score = near_score[axis][1];
  assign plus_score = near_score[axis][2];
  assign both_sides = minus_found[axis] && plus_found[axis];
  assign toward_minus = !plus_found[axis];
  assign near1_score = toward_minus ? near_score[axis][1] : near_score[axis][2];
  assign near2_score = toward_minus ? near_score[axis][0] : near_score[axis][3];

  // numerators are taken times 8 when they enter the divider
  assign both_numerator = 19'(minus_score) - 19'(plus_score);
  assign both_denominator = 18'(minus_score) + 18'(plus_score) - (18'(score) <<< 1);
  assign side_numerator = 19'(score) + (19'(score) <<< 1) - (19'(near1_score) <<< 2) + 19'(near2_score);
  assign side_denominator = 18'(score) + 18'(near2_score) - (18'(near1_score) <<< 1);

  // one restoring step a cycle, from 8 |D| down to |D|
  logic [20:0] difference;
  logic        fits;

  assign difference = remainder - 21'(divisor);
  assign fits = remainder >= 21'(divisor);

  logic signed [4:0] magnitude;
  logic signed [4:0] result;

  // a quotient of 8 or more is limited to 8, so its low bits are not needed then
  assign magnitude = quotient[3] ? 5'sd8 : 5'(quotient[2:0]);
  assign result = flat ? 5'sd0 : negative ? -magnitude : magnitude;

  // open from a start until idle
  logic gclk_busy;

  pam_clock_gate u_gate_busy (
    .clk     (clk),
    .enable  (start || state != IDLE),
    .scan_en (scan_en),
    .gclk    (gclk_busy)
  );

  always_ff @(posedge gclk_busy or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:
          if (start)
            state <= READ;
        READ:
          if (rd_valid && received == WORDS - 5'd1)
            state <= PREPARE;
        PREPARE:
          state <= MAGNITUDE;
        MAGNITUDE:
          state <= DIVIDE;
        DIVIDE:
          if (step == 2'd3)
            state <= RESULT;
        RESULT:
          state <= axis ? OFFER : PREPARE;
        OFFER:
          if (record_ready)
            state <= IDLE;
        default:
          state <= IDLE;
      endcase
    end
  end

  // winner, held for the record
  always_ff @(posedge gclk_busy) begin
    if (state == IDLE && start) begin
      score <= winner_score;
      centre_x <= winner_x;
      centre_y <= winner_y;
      sequence_number <= tile_seq;
    end
  end

  // reads of the full level's scores
  always_ff @(posedge gclk_busy) begin
    if (state == READ && rd_valid) begin
      for (int k = 0; k < 4; k++) begin
        if (word_y == centre_y && word_x == offset_x[k])
          near_score[0][k] <= word_score;
        if (word_x == centre_x && word_y == offset_y[k])
          near_score[1][k] <= word_score;
      end
    end
  end

  // cleared in every idle cycle, so these stay on clk
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      requested <= '0;
      received <= '0;
      minus_found[0] <= 1'b0;
      minus_found[1] <= 1'b0;
      plus_found[0] <= 1'b0;
      plus_found[1] <= 1'b0;
    end else if (state == READ) begin
      if (rd_req && rd_grant)
        requested <= requested + 5'd1;
      if (rd_valid) begin
        received <= received + 5'd1;
        for (int axis_index = 0; axis_index < 2; axis_index++) begin
          if (matches_minus[axis_index])
            minus_found[axis_index] <= 1'b1;
          if (matches_plus[axis_index])
            plus_found[axis_index] <= 1'b1;
        end
      end
    end
  end

  assign rd_req = state == READ && requested != WORDS;
  assign rd_addr = FIRST_WORD + 8'(requested);

  // fit, x axis first
  always_ff @(posedge gclk_busy) begin
    case (state)
      READ: begin
        axis <= 1'b0;
      end
      PREPARE: begin
        numerator <= both_sides ? both_numerator : side_numerator;
        denominator <= both_sides ? both_denominator : side_denominator;
        edge_side <= !both_sides;
        flip <= !both_sides && toward_minus;
        no_peak <= !both_sides && !side_denominator[17];
      end
      MAGNITUDE: begin
        remainder <= {numerator[18] ? 18'(-numerator) : numerator[17:0], 3'd0};
        divisor <= {denominator[17] ? 17'(-denominator) : 17'(denominator), 3'd0};
        // a one-sided fit keeps to the scored side, so no peak, or one on the unscored side, gives 0
        negative <= numerator[18] ^ denominator[17] ^ flip;
        flat <= denominator == '0 || no_peak || (edge_side && !numerator[18]);
        step <= '0;
      end
      DIVIDE: begin
        if (fits)
          remainder <= difference;
        divisor <= divisor >> 1;
        quotient <= {quotient[2:0], fits};
        step <= step + 2'd1;
      end
      RESULT: begin
        fraction[axis] <= result;
        edge_flag[axis] <= edge_side;
        axis <= 1'b1;
      end
      default: begin
      end
    endcase
  end

  // record
  logic [11:0] record_x;
  logic [11:0] record_y;

  assign record_x = ((12'(centre_x) - 12'd16) << 4) + 12'(fraction[0]);
  assign record_y = ((12'(centre_y) - 12'd16) << 4) + 12'(fraction[1]);
  assign record_data = {score, record_x, record_y, sequence_number, edge_flag[0], edge_flag[1], score == '0, 13'd0};

  assign busy = state != IDLE;
  assign record_valid = state == OFFER;

  // a new tile starts only once the record before it is taken
  start_when_idle : assert property (@(posedge clk) start |-> state == IDLE);

endmodule
