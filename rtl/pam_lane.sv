module pam_lane #(
  parameter int ROWS = 3,
  parameter int SLOTS = 5,
  parameter logic [ROWS-1:0] ROW_MASK = '1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                row_start,
  input  logic [1:0]          row_level,
  input  logic                row_first,
  input  logic                row_last,
  input  logic [4:0]          start_count,
  input  logic [2:0]          start_group,
  input  logic [3:0]          start_column,
  input  logic [2:0]          start_row,

  input  logic [ROWS*272-1:0] image,
  input  logic [255:0]        template_row,

  input  logic [2:0]          drain_slot,
  output logic [69:0]         drain_sums,
  output logic [69:0]         head_sums
);

  localparam int ROW_BITS = 272;
  localparam int SLOT_BITS = $clog2(SLOTS);

  function automatic int lowest_row();
    int lowest;
    lowest = 0;
    for (int r = ROWS - 1; r >= 0; r--) begin
      if (ROW_MASK[r]) begin
        lowest = r;
      end
    end
    return lowest;
  endfunction

  localparam int FIRST_ROW = lowest_row();

  // item counters
  logic                 select_valid;
  logic [4:0]           select_count;
  logic [2:0]           select_group;
  logic [3:0]           select_column;
  logic [2:0]           select_row;
  logic [SLOT_BITS-1:0] select_slot;
  logic                 select_first;
  logic                 select_head;
  logic                 select_last;
  logic [2:0]           group_last;
  logic [3:0]           column_last;
  logic                 offset_end;

  assign offset_end = select_group == group_last || select_count == 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid  <= 1'b0;
      select_count  <= '0;
      select_group  <= '0;
      select_column <= '0;
      select_row    <= '0;
      select_slot   <= '0;
      select_first  <= 1'b0;
      select_head   <= 1'b0;
      select_last   <= 1'b0;
      group_last    <= '0;
      column_last   <= '0;
    end else if (row_start) begin
      select_valid  <= start_count != 5'd0;
      select_count  <= start_count;
      select_group  <= start_group;
      select_column <= start_column;
      select_row    <= start_row;
      select_slot   <= '0;
      select_first  <= row_first;
      select_head   <= 1'b1;
      select_last   <= row_last;
      case (row_level)
        2'd0: group_last <= 3'd1;
        2'd1: group_last <= 3'd3;
        default: group_last <= 3'd7;
      endcase
      column_last <= row_level == 2'd0 ? 4'd8 : 4'd2;
    end else if (select_valid) begin
      select_valid <= select_count != 5'd1;
      select_head  <= 1'b0;
      select_count <= select_count - 5'd1;
      if (select_group == group_last) begin
        select_group <= '0;
        select_slot  <= select_slot + 1'b1;
        if (select_column == column_last) begin
          select_column <= '0;
          select_row    <= select_row + 3'd1;
        end else begin
          select_column <= select_column + 4'd1;
        end
      end else begin
        select_group <= select_group + 3'd1;
      end
    end
  end

  // pixel select
  logic [ROW_BITS-1:0] row_pixels;
  logic [5:0]          position;
  logic [31:0]         image_pixels;
  logic [31:0]         template_pixels;

  assign position = {2'b00, select_column} + {1'b0, select_group, 2'b00};

  // only the rows this lane can reach in any block are wired to it
  always_comb begin
    row_pixels = image[FIRST_ROW*ROW_BITS +: ROW_BITS];
    for (int r = FIRST_ROW + 1; r < ROWS; r++) begin
      if (ROW_MASK[r] && select_row == 3'(r)) begin
        row_pixels = image[r*ROW_BITS +: ROW_BITS];
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      image_pixels[8*j +: 8] = row_pixels[(32'(position) + j)*8 +: 8];
    end
  end

  assign template_pixels = template_row[32*select_group +: 32];

  // stage 1: selected pixels
  logic                 work1_clk;
  logic [31:0]          pixel1;
  logic [31:0]          weight1;
  logic                 valid1;
  logic [SLOT_BITS-1:0] slot1;
  logic                 first1;
  logic                 total1;

  pam_clock_gate u_gate_select (
    .clk     (clk),
    .enable  (select_valid),
    .scan_en (scan_en),
    .gclk    (work1_clk)
  );

  always_ff @(posedge work1_clk) begin
    pixel1  <= image_pixels;
    weight1 <= template_pixels;
    slot1   <= select_slot;
    first1  <= select_first & (select_head | select_group == 3'd0);
    total1  <= select_last & offset_end;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= select_valid;
    end
  end

  // stage 2: products, squares and pixel sums of four pixels
  logic                 work2_clk;
  logic [9:0]           sum_i2;
  logic [17:0]          sum_ii2;
  logic [17:0]          sum_it2;
  logic                 valid2;
  logic [SLOT_BITS-1:0] slot2;
  logic                 first2;
  logic                 total2;
  logic [9:0]           sum_i;
  logic [17:0]          sum_ii;
  logic [17:0]          sum_it;

  always_comb begin
    sum_i  = '0;
    sum_ii = '0;
    sum_it = '0;
    for (int j = 0; j < 4; j++) begin
      sum_i  = sum_i + 10'(pixel1[8*j +: 8]);
      sum_ii = sum_ii + 18'(16'(pixel1[8*j +: 8]) * 16'(pixel1[8*j +: 8]));
      sum_it = sum_it + 18'(16'(pixel1[8*j +: 8]) * 16'(weight1[8*j +: 8]));
    end
  end

  pam_clock_gate u_gate_product (
    .clk     (clk),
    .enable  (valid1),
    .scan_en (scan_en),
    .gclk    (work2_clk)
  );

  always_ff @(posedge work2_clk) begin
    sum_i2  <= sum_i;
    sum_ii2 <= sum_ii;
    sum_it2 <= sum_it;
    slot2   <= slot1;
    first2  <= first1;
    total2  <= total1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
    end else begin
      valid2 <= valid1;
    end
  end

  // stage 3: accumulate into the working slot, totals of the last row into the drain slot
  logic [SLOTS*70-1:0] working;
  logic [SLOTS*70-1:0] finished;
  logic [69:0] base;
  logic [69:0] sum_next;

  always_comb begin
    base = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot2 == SLOT_BITS'(s) && !first2) begin
        base = working[70*s +: 70];
      end
    end
  end

  assign sum_next[69:52] = base[69:52] + 18'(sum_i2);
  assign sum_next[51:26] = base[51:26] + 26'(sum_ii2);
  assign sum_next[25:0]  = base[25:0] + 26'(sum_it2);

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic working_clk;
    logic finished_clk;

    pam_clock_gate u_gate_working (
      .clk     (clk),
      .enable  (valid2 && slot2 == SLOT_BITS'(s)),
      .scan_en (scan_en),
      .gclk    (working_clk)
    );

    pam_clock_gate u_gate_finished (
      .clk     (clk),
      .enable  (valid2 && total2 && slot2 == SLOT_BITS'(s)),
      .scan_en (scan_en),
      .gclk    (finished_clk)
    );

    logic [69:0] working_sums;
    logic [69:0] finished_sums;

    always_ff @(posedge working_clk) begin
      working_sums <= sum_next;
    end

    always_ff @(posedge finished_clk) begin
      finished_sums <= sum_next;
    end

    assign working[70*s +: 70]  = working_sums;
    assign finished[70*s +: 70] = finished_sums;
  end

  // drain read
  always_comb begin
    drain_sums = finished[69:0];
    for (int s = 1; s < SLOTS; s++) begin
      if (drain_slot == 3'(s)) begin
        drain_sums = finished[70*s +: 70];
      end
    end
  end

  assign head_sums = finished[69:0];

  // the top wires only the rows this lane's work lists reach
  row_reachable: assert property (@(posedge clk) disable iff (!rst_n) select_valid |-> (ROWS'(ROW_MASK >> select_row) & ROWS'(1)) != '0);
  slot_present: assert property (@(posedge clk) disable iff (!rst_n) valid2 |-> 32'(slot2) < SLOTS);

endmodule
