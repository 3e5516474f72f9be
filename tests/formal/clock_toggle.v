module clock_toggle (
  output reg q
);

  always @($global_clock) begin
    q <= !q;
  end

endmodule
