diff --git a/rtl/pam_refit.sv b/rtl/pam_refit.sv
index 512f8ca..4e85754 100644
--- a/rtl/pam_refit.sv
+++ b/rtl/pam_refit.sv
@@ -57,7 +57,6 @@ module pam_refit (
   logic               edge_side;
   logic               flip;
   logic               no_peak;
-  logic               falling;
   logic [20:0]        remainder;
   logic [19:0]        divisor;
   logic               negative;
@@ -131,7 +130,7 @@ module pam_refit (
   logic signed [4:0] result;
 
   // a quotient of 8 or more is limited to 8, so its low bits are not needed then
-  assign magnitude = quotient[3] || no_peak ? 5'sd8 : 5'(quotient[2:0]);
+  assign magnitude = quotient[3] ? 5'sd8 : 5'(quotient[2:0]);
   assign result = flat ? 5'sd0 : negative ? -magnitude : magnitude;
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -218,15 +217,13 @@ module pam_refit (
         edge_side <= !both_sides;
         flip <= !both_sides && toward_minus;
         no_peak <= !both_sides && !side_denominator[17];
-        falling <= near1_score < score;
       end
       MAGNITUDE: begin
         remainder <= {numerator[18] ? 18'(-numerator) : numerator[17:0], 3'd0};
         divisor <= {denominator[17] ? 17'(-denominator) : 17'(denominator), 3'd0};
-        // a one-sided fit without a peak goes to the limit of 8, toward the unscored side when s1 < s0,
-        // and is 0 only for three equal scores, where numerator and D are both 0
-        negative <= no_peak ? falling ^ flip : numerator[18] ^ denominator[17] ^ flip;
-        flat <= denominator == '0 && (!no_peak || numerator == '0);
+        // a one-sided fit keeps to the scored side, so no peak, or one on the unscored side, gives 0
+        negative <= numerator[18] ^ denominator[17] ^ flip;
+        flat <= denominator == '0 || no_peak || (edge_side && !numerator[18]);
         step <= '0;
       end
       DIVIDE: begin
