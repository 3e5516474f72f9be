module pam_normalizer #(
  parameter int TAG_WIDTH = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic [1:0]           in_level,
  input  logic [17:0]          in_sum_i,
  input  logic [25:0]          in_sum_ii,
  input  logic [25:0]          in_sum_it,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic                 tmpl_valid,
  input  logic [1:0]           tmpl_level,
  input  logic [17:0]          tmpl_sum_t,
  input  logic [25:0]          tmpl_sum_tt,
  output logic                 out_valid,
  output logic [15:0]          out_score,
  output logic [TAG_WIDTH-1:0] out_tag
);

  // n s for n = 6, 8, 10, less the six low bits that are always zero
  function automatic logic [29:0] scale(input logic [25:0] sum, input logic [1:0] level);
    case (level)
      2'd0:    scale = {4'd0, sum};
      2'd1:    scale = {2'd0, sum, 2'd0};
      default: scale = {sum, 4'd0};
    endcase
  endfunction

  // {leading zeros, 16-bit mantissa}, the exponent being 20 - zeros
  function automatic logic [21:0] normalize(input logic [35:0] value);
    logic [35:0] shifted;
    logic [5:0]  zeros;
    shifted = value;
    zeros = '0;
    for (int level = 5; level >= 0; level--) begin
      if ((shifted >> (36 - (1 << level))) == '0) begin
        shifted = shifted << (1 << level);
        zeros[level] = 1'b1;
      end
    end
    normalize = {zeros, shifted[35:20]};
  endfunction

  // {quotient bit, remainder}
  // bit 16 of the difference is zero whenever no borrow occurs, so it is never read
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [16:0] divide_step(input logic [16:0] trial, input logic [15:0] divisor);
    logic [17:0] difference;
  /* verilator lint_on UNUSEDSIGNAL */
    difference = {1'b0, trial} - {2'b0, divisor};
    if (difference[17])
      divide_step = {1'b0, trial[15:0]};
    else
      divide_step = {1'b1, difference[15:0]};
  endfunction

  logic gclk;
  logic active;

  logic                 stage1_valid;
  logic [TAG_WIDTH-1:0] stage1_tag;
  logic [29:0]          stage1_scaled_it;
  logic [29:0]          stage1_scaled_ii;
  logic [35:0]          stage1_product_it;
  logic [34:0]          stage1_square_i;
  logic [17:0]          stage1_template_sum_t;
  logic [25:0]          stage1_template_sum_tt;
  logic [1:0]           stage1_template_level;

  logic                 stage2_valid;
  logic [TAG_WIDTH-1:0] stage2_tag;
  logic                 stage2_zero;
  logic [15:0]          stage2_cov_mantissa;
  logic [5:0]           stage2_cov_zeros;
  logic [15:0]          stage2_var_i_mantissa;
  logic [5:0]           stage2_var_i_zeros;
  logic [29:0]          stage2_var_t_scaled;
  logic [34:0]          stage2_var_t_square;

  logic                 stage3_valid;
  logic [TAG_WIDTH-1:0] stage3_tag;
  logic                 stage3_zero;
  logic [15:0]          stage3_numerator;
  logic [15:0]          stage3_divisor;
  logic                 stage3_numerator_high;
  logic                 stage3_divisor_high;
  logic [7:0]           stage3_exponent;
  logic                 stage3_var_t_zero;
  logic [15:0]          stage3_var_t_mantissa;
  logic [5:0]           stage3_var_t_zeros;

  logic                 stage4_valid;
  logic [TAG_WIDTH-1:0] stage4_tag;
  logic                 stage4_saturate;
  logic                 stage4_clear;
  logic [4:0]           stage4_shift;
  logic [15:0]          stage4_divisor;
  logic [15:0]          stage4_remainder;
  logic [2:0]           stage4_quotient;

  logic                 stage5_valid;
  logic [TAG_WIDTH-1:0] stage5_tag;
  logic                 stage5_saturate;
  logic                 stage5_clear;
  logic [4:0]           stage5_shift;
  logic [15:0]          stage5_divisor;
  logic [15:0]          stage5_remainder;
  logic [5:0]           stage5_quotient;

  logic                 stage6_valid;
  logic [TAG_WIDTH-1:0] stage6_tag;
  logic                 stage6_saturate;
  logic                 stage6_clear;
  logic [4:0]           stage6_shift;
  logic [15:0]          stage6_divisor;
  logic [15:0]          stage6_remainder;
  logic [8:0]           stage6_quotient;

  logic                 stage7_valid;
  logic [TAG_WIDTH-1:0] stage7_tag;
  logic                 stage7_saturate;
  logic                 stage7_clear;
  logic [4:0]           stage7_shift;
  logic [15:0]          stage7_divisor;
  logic [15:0]          stage7_remainder;
  logic [10:0]          stage7_quotient;

  logic                 stage8_valid;
  logic [TAG_WIDTH-1:0] stage8_tag;
  logic                 stage8_saturate;
  logic                 stage8_clear;
  logic [4:0]           stage8_shift;
  logic [15:0]          stage8_divisor;
  logic [15:0]          stage8_remainder;
  logic [12:0]          stage8_quotient;

  logic                 stage9_valid;
  logic [TAG_WIDTH-1:0] stage9_tag;
  logic                 stage9_saturate;
  logic                 stage9_clear;
  logic [4:0]           stage9_shift;
  logic [15:0]          stage9_divisor;
  logic [15:0]          stage9_remainder;
  logic [14:0]          stage9_quotient;

  logic                 stage10_valid;
  logic [TAG_WIDTH-1:0] stage10_tag;
  logic [15:0]          stage10_score;

  // clock gate
  assign active = in_valid | tmpl_valid | stage1_valid | stage2_valid | stage3_valid | stage4_valid | stage5_valid | stage6_valid | stage7_valid | stage8_valid | stage9_valid | stage10_valid;

  pam_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (active),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // valid chain
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
      stage6_valid <= 1'b0;
      stage7_valid <= 1'b0;
      stage8_valid <= 1'b0;
      stage9_valid <= 1'b0;
      stage10_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
      stage5_valid <= stage4_valid;
      stage6_valid <= stage5_valid;
      stage7_valid <= stage6_valid;
      stage8_valid <= stage7_valid;
      stage9_valid <= stage8_valid;
      stage10_valid <= stage9_valid;
    end
  end

  // template sums, held until the next level
  // var_T is derived from them over the next two edges, in step with the offsets
  // presented after the load, so an offset in the cycle of the load still sees the old var_T
  always_ff @(posedge gclk) begin
    if (tmpl_valid) begin
      stage1_template_sum_t <= tmpl_sum_t;
      stage1_template_sum_tt <= tmpl_sum_tt;
      stage1_template_level <= tmpl_level;
    end
  end

  // stage 1: products
  // bit 1 of a square is always zero, so it is neither stored nor read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] square_i;
  /* verilator lint_on UNUSEDSIGNAL */

  assign square_i = in_sum_i * in_sum_i;

  always_ff @(posedge gclk) begin
    stage1_tag <= in_tag;
    stage1_scaled_it <= scale(in_sum_it, in_level);
    stage1_scaled_ii <= scale(in_sum_ii, in_level);
    stage1_product_it <= in_sum_i * stage1_template_sum_t;
    stage1_square_i <= {square_i[35:2], square_i[0]};
  end

  // stage 2: differences and mantissas
  logic [36:0] covariance;
  logic [35:0] variance_i;
  logic [21:0] cov_normalized;
  logic [21:0] var_i_normalized;
  // template square, bit 1 dropped as above
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] square_t;
  /* verilator lint_on UNUSEDSIGNAL */

  assign covariance = {1'b0, stage1_scaled_it, 6'd0} - {1'b0, stage1_product_it};
  assign variance_i = {stage1_scaled_ii, 6'd0} - {stage1_square_i[34:1], 1'b0, stage1_square_i[0]};
  assign cov_normalized = normalize(covariance[35:0]);
  assign var_i_normalized = normalize(variance_i);

  assign square_t = stage1_template_sum_t * stage1_template_sum_t;

  always_ff @(posedge gclk) begin
    stage2_tag <= stage1_tag;
    stage2_zero <= covariance[36] | (covariance == '0) | (variance_i == '0);
    stage2_cov_mantissa <= cov_normalized[15:0];
    stage2_cov_zeros <= cov_normalized[21:16];
    stage2_var_i_mantissa <= var_i_normalized[15:0];
    stage2_var_i_zeros <= var_i_normalized[21:16];
    stage2_var_t_scaled <= scale(stage1_template_sum_tt, stage1_template_level);
    stage2_var_t_square <= {square_t[35:2], square_t[0]};
  end

  // stage 3: products of mantissas, renormalized
  logic [35:0] variance_t;
  logic [21:0] var_t_normalized;
  // low product bits fall to the truncation
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] numerator_product;
  logic [31:0] divisor_product;
  /* verilator lint_on UNUSEDSIGNAL */

  assign variance_t = {stage2_var_t_scaled, 6'd0} - {stage2_var_t_square[34:1], 1'b0, stage2_var_t_square[0]};
  assign var_t_normalized = normalize(variance_t);
  assign numerator_product = stage2_cov_mantissa * stage2_cov_mantissa;
  assign divisor_product = stage2_var_i_mantissa * stage3_var_t_mantissa;

  always_ff @(posedge gclk) begin
    stage3_tag <= stage2_tag;
    stage3_zero <= stage2_zero | stage3_var_t_zero;
    stage3_numerator <= numerator_product[31] ? numerator_product[31:16] : numerator_product[30:15];
    stage3_divisor <= divisor_product[31] ? divisor_product[31:16] : divisor_product[30:15];
    stage3_numerator_high <= numerator_product[31];
    stage3_divisor_high <= divisor_product[31];
    stage3_exponent <= 8'(stage2_var_i_zeros) + 8'(stage3_var_t_zeros) - 8'({stage2_cov_zeros, 1'b0});
    stage3_var_t_zero <= variance_t == '0;
    stage3_var_t_mantissa <= var_t_normalized[15:0];
    stage3_var_t_zeros <= var_t_normalized[21:16];
  end

  // stage 4: score range, quotient bits 16 to 14
  logic [7:0]  exponent;
  logic [16:0] step4_bit16;
  logic [16:0] step4_bit15;
  logic [16:0] step4_bit14;

  assign exponent = stage3_exponent + 8'(stage3_numerator_high) - 8'(stage3_divisor_high);
  assign step4_bit16 = divide_step({1'b0, stage3_numerator}, stage3_divisor);
  assign step4_bit15 = divide_step({step4_bit16[15:0], 1'b0}, stage3_divisor);
  assign step4_bit14 = divide_step({step4_bit15[15:0], 1'b0}, stage3_divisor);

  // exponent above 0, or 0 with a quotient of 2^16 or more, saturates
  always_ff @(posedge gclk) begin
    stage4_tag <= stage3_tag;
    stage4_saturate <= !stage3_zero && !exponent[7] && (exponent != '0 || step4_bit16[16]);
    stage4_clear <= stage3_zero || $signed(exponent) < -8'sd16;
    stage4_shift <= 5'(-exponent);
    stage4_divisor <= stage3_divisor;
    stage4_remainder <= step4_bit14[15:0];
    stage4_quotient <= {step4_bit16[16], step4_bit15[16], step4_bit14[16]};
  end

  // stage 5: quotient bits 13 to 11
  logic [16:0] step5_bit13;
  logic [16:0] step5_bit12;
  logic [16:0] step5_bit11;

  assign step5_bit13 = divide_step({stage4_remainder, 1'b0}, stage4_divisor);
  assign step5_bit12 = divide_step({step5_bit13[15:0], 1'b0}, stage4_divisor);
  assign step5_bit11 = divide_step({step5_bit12[15:0], 1'b0}, stage4_divisor);

  always_ff @(posedge gclk) begin
    stage5_tag <= stage4_tag;
    stage5_saturate <= stage4_saturate;
    stage5_clear <= stage4_clear;
    stage5_shift <= stage4_shift;
    stage5_divisor <= stage4_divisor;
    stage5_remainder <= step5_bit11[15:0];
    stage5_quotient <= {stage4_quotient, step5_bit13[16], step5_bit12[16], step5_bit11[16]};
  end

  // stage 6: quotient bits 10 to 8
  logic [16:0] step6_bit10;
  logic [16:0] step6_bit9;
  logic [16:0] step6_bit8;

  assign step6_bit10 = divide_step({stage5_remainder, 1'b0}, stage5_divisor);
  assign step6_bit9 = divide_step({step6_bit10[15:0], 1'b0}, stage5_divisor);
  assign step6_bit8 = divide_step({step6_bit9[15:0], 1'b0}, stage5_divisor);

  always_ff @(posedge gclk) begin
    stage6_tag <= stage5_tag;
    stage6_saturate <= stage5_saturate;
    stage6_clear <= stage5_clear;
    stage6_shift <= stage5_shift;
    stage6_divisor <= stage5_divisor;
    stage6_remainder <= step6_bit8[15:0];
    stage6_quotient <= {stage5_quotient, step6_bit10[16], step6_bit9[16], step6_bit8[16]};
  end

  // stage 7: quotient bits 7 and 6
  logic [16:0] step7_bit7;
  logic [16:0] step7_bit6;

  assign step7_bit7 = divide_step({stage6_remainder, 1'b0}, stage6_divisor);
  assign step7_bit6 = divide_step({step7_bit7[15:0], 1'b0}, stage6_divisor);

  always_ff @(posedge gclk) begin
    stage7_tag <= stage6_tag;
    stage7_saturate <= stage6_saturate;
    stage7_clear <= stage6_clear;
    stage7_shift <= stage6_shift;
    stage7_divisor <= stage6_divisor;
    stage7_remainder <= step7_bit6[15:0];
    stage7_quotient <= {stage6_quotient, step7_bit7[16], step7_bit6[16]};
  end

  // stage 8: quotient bits 5 and 4
  logic [16:0] step8_bit5;
  logic [16:0] step8_bit4;

  assign step8_bit5 = divide_step({stage7_remainder, 1'b0}, stage7_divisor);
  assign step8_bit4 = divide_step({step8_bit5[15:0], 1'b0}, stage7_divisor);

  always_ff @(posedge gclk) begin
    stage8_tag <= stage7_tag;
    stage8_saturate <= stage7_saturate;
    stage8_clear <= stage7_clear;
    stage8_shift <= stage7_shift;
    stage8_divisor <= stage7_divisor;
    stage8_remainder <= step8_bit4[15:0];
    stage8_quotient <= {stage7_quotient, step8_bit5[16], step8_bit4[16]};
  end

  // stage 9: quotient bits 3 and 2
  logic [16:0] step9_bit3;
  logic [16:0] step9_bit2;

  assign step9_bit3 = divide_step({stage8_remainder, 1'b0}, stage8_divisor);
  assign step9_bit2 = divide_step({step9_bit3[15:0], 1'b0}, stage8_divisor);

  always_ff @(posedge gclk) begin
    stage9_tag <= stage8_tag;
    stage9_saturate <= stage8_saturate;
    stage9_clear <= stage8_clear;
    stage9_shift <= stage8_shift;
    stage9_divisor <= stage8_divisor;
    stage9_remainder <= step9_bit2[15:0];
    stage9_quotient <= {stage8_quotient, step9_bit3[16], step9_bit2[16]};
  end

  // stage 10: quotient bits 1 and 0, alignment and limit
  logic [16:0] step10_bit1;
  logic        step10_bit0;
  logic [16:0] quotient;
  logic [15:0] aligned;

  assign step10_bit1 = divide_step({stage9_remainder, 1'b0}, stage9_divisor);
  assign step10_bit0 = {step10_bit1[15:0], 1'b0} >= {1'b0, stage9_divisor};
  assign quotient = {stage9_quotient, step10_bit1[16], step10_bit0};
  assign aligned = 16'(quotient >> stage9_shift);

  always_ff @(posedge gclk) begin
    stage10_tag <= stage9_tag;
    if (stage9_clear)
      stage10_score <= '0;
    else if (stage9_saturate)
      stage10_score <= '1;
    else
      stage10_score <= aligned;
  end

  assign out_valid = stage10_valid;
  assign out_score = stage10_score;
  assign out_tag = stage10_tag;

  // division invariant, where the operands are meaningful
  remainder_below_divisor : assert property (@(posedge clk) stage4_valid && !stage4_clear |-> stage4_remainder < stage4_divisor);

  // the sequencer writes and inserts scores in lockstep, so the latency must be exactly ten. The check waits
  // for ten edges out of reset, because a short reset clears the stages but not the history that $past sees
  fixed_latency : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    &{$past(rst_n, 1), $past(rst_n, 2), $past(rst_n, 3), $past(rst_n, 4), $past(rst_n, 5),
      $past(rst_n, 6), $past(rst_n, 7), $past(rst_n, 8), $past(rst_n, 9), $past(rst_n, 10)}
    |-> out_valid == $past(in_valid, 10));

endmodule
