module pam_sorter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         clear,
  input  logic         insert_valid,
  input  logic [15:0]  insert_score,
  input  logic [5:0]   insert_x,
  input  logic [5:0]   insert_y,
  output logic [7:0]   list_valid,
  output logic [127:0] list_score,
  output logic [47:0]  list_x,
  output logic [47:0]  list_y
);

  localparam int ENTRIES = 8;

  logic [15:0] entry_score [ENTRIES];
  logic [5:0]  entry_x [ENTRIES];
  logic [5:0]  entry_y [ENTRIES];
  logic [ENTRIES-1:0] entry_valid;

  // compare against every entry
  logic [ENTRIES-1:0] ahead;
  logic [ENTRIES-1:0] same_offset;
  logic               duplicate;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      ahead[i] = entry_valid[i] && entry_score[i] >= insert_score;
      same_offset[i] = entry_valid[i] && entry_x[i] == insert_x && entry_y[i] == insert_y;
    end
  end

  assign duplicate = |same_offset;

  // an entry keeps its place, takes the insert or takes the entry above it
  logic [ENTRIES-1:0] take_insert;
  logic [ENTRIES-1:0] take_above;

  always_comb begin
    take_insert[0] = !ahead[0];
    take_above[0] = 1'b0;
    for (int i = 1; i < ENTRIES; i++) begin
      take_insert[i] = !ahead[i] && ahead[i-1];
      take_above[i] = !ahead[i] && !ahead[i-1];
    end
  end

  // a clear in the cycle of an insert leaves the list holding that insert alone
  logic store;

  assign store = insert_valid && (clear || !duplicate);

  logic gclk_list;

  pam_clock_gate u_gate_list (
    .clk     (clk),
    .enable  (clear || store),
    .scan_en (scan_en),
    .gclk    (gclk_list)
  );

  always_ff @(posedge gclk_list or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else if (clear) begin
      entry_valid <= {{(ENTRIES-1){1'b0}}, insert_valid};
    end else if (store) begin
      if (take_insert[0])
        entry_valid[0] <= 1'b1;
      for (int i = 1; i < ENTRIES; i++) begin
        if (take_insert[i])
          entry_valid[i] <= 1'b1;
        else if (take_above[i])
          entry_valid[i] <= entry_valid[i-1];
      end
    end
  end

  always_ff @(posedge gclk_list) begin
    if (store && (clear || take_insert[0])) begin
      entry_score[0] <= insert_score;
      entry_x[0] <= insert_x;
      entry_y[0] <= insert_y;
    end
    for (int i = 1; i < ENTRIES; i++) begin
      if (store && !clear && take_insert[i]) begin
        entry_score[i] <= insert_score;
        entry_x[i] <= insert_x;
        entry_y[i] <= insert_y;
      end else if (store && !clear && take_above[i]) begin
        entry_score[i] <= entry_score[i-1];
        entry_x[i] <= entry_x[i-1];
        entry_y[i] <= entry_y[i-1];
      end
    end
  end

  // entries stay sorted and distinct
  for (genvar i = 1; i < ENTRIES; i++) begin : gen_order
    entries_sorted : assert property (@(posedge clk)
      entry_valid[i] |-> entry_valid[i-1] && entry_score[i-1] >= entry_score[i]);
  end

  // a clear with no insert empties the list
  clear_empties : assert property (@(posedge clk)
    clear && !insert_valid |=> entry_valid == '0);

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      list_score[16*i +: 16] = entry_score[i];
      list_x[6*i +: 6] = entry_x[i];
      list_y[6*i +: 6] = entry_y[i];
    end
  end

  assign list_valid = entry_valid;

endmodule
