module pam_result (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,

  output logic        record_taken,
  output logic        space
);

  // two-entry buffer behind the output registers
  logic [63:0] entry [2];
  logic [1:0]  count;
  logic        push;
  logic        pop;
  logic        load;

  assign load     = ~res_valid | res_ready;
  assign pop      = load & count != 2'd0;
  assign push     = in_valid & in_ready;
  assign in_ready = count != 2'd2;
  assign space    = count != 2'd2;

  logic gclk_buffer;

  pam_clock_gate u_gate_buffer (
    .clk     (clk),
    .enable  (push | pop),
    .scan_en (scan_en),
    .gclk    (gclk_buffer)
  );

  always_ff @(posedge gclk_buffer or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + {1'b0, push} - {1'b0, pop};
    end
  end

  always_ff @(posedge gclk_buffer) begin
    if (pop) begin
      entry[0] <= entry[1];
    end
    if (push) begin
      if (count == 2'd0 || count == 2'd1 && pop) begin
        entry[0] <= in_data;
      end else begin
        entry[1] <= in_data;
      end
    end
  end

  // the live res_ready loads the output registers, so a record is never shown twice
  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      res_valid <= 1'b0;
    end else if (load) begin
      res_valid <= count != 2'd0;
    end
  end

  always_ff @(posedge gclk_buffer) begin
    if (pop) begin
      res_data <= entry[0];
    end
  end

  assign record_taken = res_valid & res_ready;

endmodule
