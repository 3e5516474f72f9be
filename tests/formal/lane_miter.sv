module lane_miter #(
  // 1 proves when the drain may read lane 0, 2 assumes that and proves the data read equal, 3 checks
  // the first alone to a bounded depth, where a mutant that is not equal shows a counterexample
  parameter int PHASE = 1
) (
  input logic         rst_n,

  input logic         tile_ready,
  input logic         refit_busy,
  input logic         result_space,
  input logic         score_valid,
  input logic [15:0]  score,
  input logic [11:0]  score_tag,
  input logic [7:0]   list_valid,
  input logic [15:0]  list_score,
  input logic [47:0]  list_x,
  input logic [47:0]  list_y,
  input logic [31:0]  cand_rdata,
  input logic         refit_rd_req,
  input logic [7:0]   refit_rd_addr,

  input logic [63:0]  full_rdata,
  input logic [63:0]  mid_rdata,
  input logic [63:0]  coarse_rdata,
  input logic [63:0]  tmpl_mem_rdata,
  input logic         mem_block,
  input logic         tmpl_req,
  input logic         tmpl_write,
  input logic [8:0]   tmpl_index,
  input logic [31:0]  tmpl_wdata,

  // the window's block origins, unconstrained
  input logic [11:0]  origin,

  // pixels and template words reach the lanes unconstrained
  input logic [815:0] image,
  input logic [255:0] template_row
);

  // The clock changes at every solver step, so the inputs and the reset can still change in either
  // phase. The logic here is edge-triggered but for the clock gates' latches, which hold in the high
  // phase, so a step of each phase covers every order of events around an edge.
  logic clk;

  clock_toggle u_clock (
    .q (clk)
  );

  localparam int LANES = 3;
  localparam int ROWS = 3;

  // slots and row masks that pam gives its lanes at three lanes
  localparam int SLOTS = 6;
  localparam logic [ROWS-1:0] ROW_MASK [LANES] = '{3'b011, 3'b011, 3'b110};

  logic                 level_start;
  logic [1:0]           level;
  logic [3:0]           level_blocks;
  logic                 row_start;
  logic                 row_first;
  logic                 row_last;
  logic                 row_sums;
  logic                 row_sums_last;
  logic                 next_first;
  logic                 window_ready;
  logic [3:0]           load_block;
  logic [11:0]          load_origin;
  logic                 sums_valid;
  logic [17:0]          sum_t;
  logic [25:0]          sum_tt;
  logic [LANES*15-1:0]  lane_control;
  logic [2:0]           drain_slot;
  logic [LANES*70-1:0]  drain_sums;
  logic [LANES*70-1:0]  head_sums;
  logic [69:0]          mutant_drain_sums;
  logic [69:0]          mutant_head_sums;

  pam_sequencer #(
    .LANES   (LANES),
    .WINDOWS (1)
  ) u_sequencer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .tile_ready          (tile_ready),
    .search_release      (),
    .busy                (),
    .refit_busy          (refit_busy),
    .result_space        (result_space),
    .refit_start         (),
    .winner_score        (),
    .winner_x            (),
    .winner_y            (),
    .tile_seq            (),
    .level_start         (level_start),
    .level               (level),
    .level_blocks        (level_blocks),
    .row_start           (row_start),
    .row_first           (row_first),
    .row_last            (row_last),
    .row_sums            (row_sums),
    .row_sums_last       (row_sums_last),
    .next_first          (next_first),
    .window_ready        (window_ready),
    .load_block          (load_block),
    .load_origin         (load_origin),
    .sums_valid          (sums_valid),
    .sum_t               (sum_t),
    .sum_tt              (sum_tt),
    .lane_control        (lane_control),
    .drain_slot          (drain_slot),
    .drain_sums          (drain_sums),
    .head_sums           (head_sums),
    .norm_valid          (),
    .norm_level          (),
    .norm_sum_i          (),
    .norm_sum_ii         (),
    .norm_sum_it         (),
    .norm_tag            (),
    .tmpl_valid          (),
    .tmpl_level          (),
    .tmpl_sum_t          (),
    .tmpl_sum_tt         (),
    .score_valid         (score_valid),
    .score               (score),
    .score_tag           (score_tag),
    .sort_clear          (),
    .sort_valid          (),
    .sort_score          (),
    .sort_x              (),
    .sort_y              (),
    .list_valid          (list_valid),
    .list_score          (list_score),
    .list_x              (list_x),
    .list_y              (list_y),
    .cand_req            (),
    .cand_write          (),
    .cand_addr           (),
    .cand_wdata          (),
    .cand_rdata          (cand_rdata),
    .refit_rd_req        (refit_rd_req),
    .refit_rd_addr       (refit_rd_addr),
    .refit_rd_grant      (),
    .refit_rd_data       (),
    .refit_rd_valid      (),
    .search_cycles       (),
    .search_cycles_valid ()
  );

  pam_window #(
    .WINDOWS (1)
  ) u_window (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .level_start    (level_start),
    .level          (level),
    .level_blocks   (level_blocks),
    .row_start      (row_start),
    .row_first      (row_first),
    .row_sums       (row_sums),
    .row_sums_last  (row_sums_last),
    .next_first     (next_first),
    .ready          (window_ready),
    .load_block     (load_block),
    .load_origin    (origin),
    .full_req       (),
    .full_addr      (),
    .full_rdata     (full_rdata),
    .mid_req        (),
    .mid_addr       (),
    .mid_rdata      (mid_rdata),
    .coarse_req     (),
    .coarse_used    (),
    .coarse_addr    (),
    .coarse_rdata   (coarse_rdata),
    .tmpl_mem_req   (),
    .tmpl_mem_write (),
    .tmpl_mem_addr  (),
    .tmpl_mem_wdata (),
    .tmpl_mem_wmask (),
    .tmpl_mem_rdata (tmpl_mem_rdata),
    .mem_block      (mem_block),
    .tmpl_req       (tmpl_req),
    .tmpl_write     (tmpl_write),
    .tmpl_index     (tmpl_index),
    .tmpl_wdata     (tmpl_wdata),
    .tmpl_done      (),
    .tmpl_rdata     (),
    .image          (),
    .template_row   (),
    .sums_valid     (sums_valid),
    .sum_t          (sum_t),
    .sum_tt         (sum_tt)
  );

  for (genvar i = 0; i < LANES; i++) begin : u_lane_gen
    pam_lane #(
      .ROWS     (ROWS),
      .SLOTS    (SLOTS),
      .ROW_MASK (ROW_MASK[i])
    ) u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (1'b0),
      .row_start    (row_start),
      .row_level    (level),
      .row_first    (row_first),
      .row_last     (row_last),
      .start_count  (lane_control[15*i + 10 +: 5]),
      .start_group  (lane_control[15*i + 7 +: 3]),
      .start_column (lane_control[15*i + 3 +: 4]),
      .start_row    (lane_control[15*i +: 3]),
      .image        (image),
      .template_row (template_row),
      .drain_slot   (drain_slot),
      .drain_sums   (drain_sums[70*i +: 70]),
      .head_sums    (head_sums[70*i +: 70])
    );
  end

  pam_lane_mutant #(
    .ROWS     (ROWS),
    .SLOTS    (SLOTS),
    .ROW_MASK (ROW_MASK[0])
  ) u_mutant (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .row_start    (row_start),
    .row_level    (level),
    .row_first    (row_first),
    .row_last     (row_last),
    .start_count  (lane_control[10 +: 5]),
    .start_group  (lane_control[7 +: 3]),
    .start_column (lane_control[3 +: 4]),
    .start_row    (lane_control[0 +: 3]),
    .image        (image),
    .template_row (template_row),
    .drain_slot   (drain_slot),
    .drain_sums   (mutant_drain_sums),
    .head_sums    (mutant_head_sums)
  );

  // the latches of the slots' clock gates
  logic [SLOTS-1:0] gold_working_enable;
  logic [SLOTS-1:0] gold_finished_enable;
  logic [SLOTS-1:0] mutant_working_enable;
  logic [SLOTS-1:0] mutant_finished_enable;

  for (genvar s = 0; s < SLOTS; s++) begin : g_latch
    assign gold_working_enable[s] = u_lane_gen[0].u_lane.g_slot[s].u_gate_working.u_cell.enable_latched;
    assign gold_finished_enable[s] = u_lane_gen[0].u_lane.g_slot[s].u_gate_finished.u_cell.enable_latched;
    assign mutant_working_enable[s] = u_mutant.g_slot[s].u_gate_working.u_cell.enable_latched;
    assign mutant_finished_enable[s] = u_mutant.g_slot[s].u_gate_finished.u_cell.enable_latched;
  end

  // The core reset reaches lane 0 and the sequencer from the third clk edge after power-up, so the
  // copies may run up to two edges on their power-up state first. They start here in reset, with
  // the same arbitrary state but for the finished slots and the offset-end flags, which may have come
  // apart.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
      assume (u_mutant.select_valid == u_lane_gen[0].u_lane.select_valid);
      assume (u_mutant.select_count == u_lane_gen[0].u_lane.select_count);
      assume (u_mutant.select_group == u_lane_gen[0].u_lane.select_group);
      assume (u_mutant.select_column == u_lane_gen[0].u_lane.select_column);
      assume (u_mutant.select_row == u_lane_gen[0].u_lane.select_row);
      assume (u_mutant.select_slot == u_lane_gen[0].u_lane.select_slot);
      assume (u_mutant.select_first == u_lane_gen[0].u_lane.select_first);
      assume (u_mutant.select_head == u_lane_gen[0].u_lane.select_head);
      assume (u_mutant.select_last == u_lane_gen[0].u_lane.select_last);
      assume (u_mutant.group_last == u_lane_gen[0].u_lane.group_last);
      assume (u_mutant.column_last == u_lane_gen[0].u_lane.column_last);
      assume (u_mutant.valid1 == u_lane_gen[0].u_lane.valid1);
      assume (u_mutant.slot1 == u_lane_gen[0].u_lane.slot1);
      assume (u_mutant.first1 == u_lane_gen[0].u_lane.first1);
      assume (u_mutant.valid2 == u_lane_gen[0].u_lane.valid2);
      assume (u_mutant.slot2 == u_lane_gen[0].u_lane.slot2);
      assume (u_mutant.first2 == u_lane_gen[0].u_lane.first2);
      assume (u_mutant.u_gate_select.u_cell.enable_latched == u_lane_gen[0].u_lane.u_gate_select.u_cell.enable_latched);
      assume (u_mutant.u_gate_product.u_cell.enable_latched == u_lane_gen[0].u_lane.u_gate_product.u_cell.enable_latched);
      if (PHASE == 2) begin
        assume (u_mutant.pixel1 == u_lane_gen[0].u_lane.pixel1);
        assume (u_mutant.weight1 == u_lane_gen[0].u_lane.weight1);
        assume (u_mutant.sum_i2 == u_lane_gen[0].u_lane.sum_i2);
        assume (u_mutant.sum_ii2 == u_lane_gen[0].u_lane.sum_ii2);
        assume (u_mutant.sum_it2 == u_lane_gen[0].u_lane.sum_it2);
        assume (u_mutant.working == u_lane_gen[0].u_lane.working);
        for (int s = 0; s < SLOTS; s++) begin
          assume (mutant_working_enable[s] == gold_working_enable[s]);
        end
      end
    end
  end

  // finished slots that one copy wrote and the other did not since both last wrote the same sums
  logic [SLOTS-1:0] gold_write;
  logic [SLOTS-1:0] mutant_write;
  logic [SLOTS-1:0] differs = '1;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    assign gold_write[s] = u_lane_gen[0].u_lane.valid2 && u_lane_gen[0].u_lane.total2 && u_lane_gen[0].u_lane.slot2 == 3'(s);
    assign mutant_write[s] = u_mutant.valid2 && u_mutant.total2 && u_mutant.slot2 == 3'(s);
  end

  always_ff @(posedge clk) begin
    differs <= gold_write ^ mutant_write | differs & ~(gold_write & mutant_write);
  end

  // the sequencer reads lane 0 only through drain_main, while the drain runs and points at no other
  // lane, and never reads lane 0's head_sums, so its outputs are equal whenever the read slot is
  logic       lane0_read;
  logic [2:0] read_slot;

  assign lane0_read = u_sequencer.drain_running && u_sequencer.drain_lane != 3'd1 && u_sequencer.drain_lane != 3'd2;
  assign read_slot = drain_slot >= 3'd1 && drain_slot < 3'(SLOTS) ? drain_slot : 3'd0;

  // Lemmas for the induction. Lane 0 keeps pace with the sequencer's row counter, a last row runs
  // only while its drain waits, the drain starts with the row's last write and ends long before the
  // next last row, and the template sums that the first block's drain waits for arrive in time.
  localparam int SINCE_MOST = 1023;

  logic [9:0] since_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_last <= 10'(SINCE_MOST);
    end else if (u_sequencer.row_start && u_sequencer.row_last) begin
      since_last <= '0;
    end else if (since_last != 10'(SINCE_MOST)) begin
      since_last <= since_last + 10'd1;
    end
  end

  logic       in_last;
  logic       in_last1;
  logic       in_last2;
  logic [4:0] count;
  logic [2:0] group;
  logic [2:0] group_last;
  logic [2:0] slot;
  logic [2:0] slot1;
  logic [2:0] slot2;
  logic [2:0] drain_slots;
  logic [9:0] last_row_cycles;
  logic [9:0] row_cycles;
  logic [9:0] sums_last;

  assign in_last  = u_lane_gen[0].u_lane.select_valid && u_lane_gen[0].u_lane.select_last;
  assign in_last1 = u_lane_gen[0].u_lane.valid1 && u_mutant.total1;
  assign in_last2 = u_lane_gen[0].u_lane.valid2 && u_mutant.total2;
  assign count = u_lane_gen[0].u_lane.select_count;
  assign group = u_lane_gen[0].u_lane.select_group;
  assign group_last = u_lane_gen[0].u_lane.group_last;
  assign slot = u_lane_gen[0].u_lane.select_slot;
  assign slot1 = u_lane_gen[0].u_lane.slot1;
  assign slot2 = u_lane_gen[0].u_lane.slot2;
  assign drain_slots = u_sequencer.drain_type == 2'd0 ? 3'd6 : 3'd3;
  assign last_row_cycles = 10'(u_sequencer.drain_cycles);
  assign row_cycles = 10'(u_sequencer.row_cycles);
  assign sums_last = 10'(u_window.sums_group_last);

  always_comb begin
    if (PHASE == 1) begin
      // both copies count alike
      assert (u_mutant.select_valid == u_lane_gen[0].u_lane.select_valid);
      assert (u_mutant.select_count == u_lane_gen[0].u_lane.select_count);
      assert (u_mutant.select_group == u_lane_gen[0].u_lane.select_group);
      assert (u_mutant.select_column == u_lane_gen[0].u_lane.select_column);
      assert (u_mutant.select_row == u_lane_gen[0].u_lane.select_row);
      assert (u_mutant.select_slot == u_lane_gen[0].u_lane.select_slot);
      assert (u_mutant.select_first == u_lane_gen[0].u_lane.select_first);
      assert (u_mutant.select_head == u_lane_gen[0].u_lane.select_head);
      assert (u_mutant.select_last == u_lane_gen[0].u_lane.select_last);
      assert (u_mutant.group_last == u_lane_gen[0].u_lane.group_last);
      assert (u_mutant.column_last == u_lane_gen[0].u_lane.column_last);
      assert (u_mutant.valid1 == u_lane_gen[0].u_lane.valid1);
      assert (u_mutant.slot1 == u_lane_gen[0].u_lane.slot1);
      assert (u_mutant.valid2 == u_lane_gen[0].u_lane.valid2);
      assert (u_mutant.slot2 == u_lane_gen[0].u_lane.slot2);
      assert (u_mutant.u_gate_select.u_cell.enable_latched == u_lane_gen[0].u_lane.u_gate_select.u_cell.enable_latched);
      assert (u_mutant.u_gate_product.u_cell.enable_latched == u_lane_gen[0].u_lane.u_gate_product.u_cell.enable_latched);

      if (lane0_read) begin
        assert (!differs[read_slot]);
      end

      // items of a row come whole offsets at a time, and the row counter of lane 0 is the sequencer's
      assert (u_sequencer.level != 2'd3);
      assert (u_sequencer.state != 2'd3);
      if (u_sequencer.state == 2'd2) begin
        assert (u_sequencer.level <= 2'd1);
      end
      if (u_lane_gen[0].u_lane.select_valid) begin
        assert (group_last == 3'd1 || group_last == 3'd3 || group_last == 3'd7);
        assert (group <= group_last);
        assert (((count + 5'(group)) & 5'(group_last)) == '0);
        assert (count != '0);
      end
      assert (u_sequencer.row_remaining == (u_lane_gen[0].u_lane.select_valid ? count - 5'd1 : 5'd0));
      if (in_last) begin
        assert (8'(slot) * (8'(group_last) + 8'd1) + 8'(group) + 8'(count) == 8'(u_sequencer.drain_cycles));
        assert (4'(group_last) + 4'd1 == u_sequencer.drain_groups);
      end
      if (u_lane_gen[0].u_lane.select_valid && !u_lane_gen[0].u_lane.select_last) begin
        assert (8'(slot) * (8'(group_last) + 8'd1) + 8'(group) + 8'(count) == 8'(u_sequencer.row_cycles));
        assert (group_last == (u_sequencer.level == 2'd0 ? 3'd1 : u_sequencer.level == 2'd1 ? 3'd3 : 3'd7));
      end
      if (in_last1 && !u_lane_gen[0].u_lane.total1) begin
        assert (in_last && slot == slot1);
      end
      if (in_last2 && !u_lane_gen[0].u_lane.total2) begin
        assert (in_last1 && slot1 == slot2);
      end
      if (u_lane_gen[0].u_lane.valid1 && u_lane_gen[0].u_lane.total1) begin
        assert (u_mutant.total1);
      end
      if (u_lane_gen[0].u_lane.valid2 && u_lane_gen[0].u_lane.total2) begin
        assert (u_mutant.total2);
      end

      // a last row runs only while its drain waits
      if (in_last) begin
        assert (u_sequencer.drain_pending && !u_sequencer.drain_running);
        assert (u_sequencer.drain_wait == count + 5'd1);
        assert (slot < drain_slots);
      end
      if (in_last1 && !in_last) begin
        assert (u_sequencer.drain_pending && !u_sequencer.drain_running && u_sequencer.drain_wait == 5'd1);
      end
      if (in_last1) begin
        assert (slot1 < drain_slots);
      end
      if (in_last2 && !in_last1 && !in_last) begin
        assert (u_sequencer.drain_pending && !u_sequencer.drain_running && u_sequencer.drain_wait == 5'd0);
      end
      if (in_last2) begin
        assert (slot2 < drain_slots);
      end
      if (u_sequencer.drain_running) begin
        assert (!in_last && !in_last1 && !in_last2);
      end

      // the drain reads lane 0's slots in order
      if (u_sequencer.drain_running) begin
        assert (u_sequencer.drain_lane <= 3'd2);
        assert (u_sequencer.drain_offset < u_sequencer.drain_offsets);
        assert (u_sequencer.drain_item == 8'(u_sequencer.drain_offset) * 8'(u_sequencer.drain_groups));
        assert (u_sequencer.drain_bound == (8'(u_sequencer.drain_lane) + 8'd1) * 8'(u_sequencer.drain_cycles));
        assert (u_sequencer.drain_item >= 8'(u_sequencer.drain_lane) * 8'(u_sequencer.drain_cycles));
        assert (u_sequencer.drain_item < u_sequencer.drain_bound);
      end
      if (u_sequencer.drain_running && u_sequencer.drain_lane == 3'd0) begin
        assert (u_sequencer.drain_slot == u_sequencer.drain_offset[2:0]);
        assert (u_sequencer.drain_offset < 5'(drain_slots));
        assert (u_sequencer.drain_item == 8'(u_sequencer.drain_offset) * 8'(u_sequencer.drain_groups));
        assert (u_sequencer.drain_bound == 8'(u_sequencer.drain_cycles));
      end

      // a slot can differ only where no drain reads it before the last row rewrites it
      for (int s = 0; s < SLOTS; s++) begin
        if (differs[s]) begin
          assert (!u_sequencer.drain_pending && !u_sequencer.drain_running || 3'(s) >= drain_slots
                  || in_last && 3'(s) >= slot || in_last1 && 3'(s) == slot1 || in_last2 && 3'(s) == slot2);
        end
      end

      // the drain's timing, counted from the start of the last row
      if (u_sequencer.drain_pending) begin
        assert (since_last <= last_row_cycles + 10'd1);
        assert (10'(u_sequencer.drain_wait) == last_row_cycles + 10'd1 - since_last);
      end
      assert (u_sequencer.drain_level != 2'd3);
      assert (u_sequencer.drain_type == (u_sequencer.drain_level == 2'd0 ? (u_sequencer.drain_block == 4'd4 ? 2'd1 : 2'd0)
                                         : u_sequencer.drain_level == 2'd1 ? 2'd2 : 2'd3));
      if (u_sequencer.drain_sums_missing) begin
        assert (u_sequencer.drain_block == '0);
      end
      if (u_sequencer.drain_pending && u_sequencer.drain_wait == '0) begin
        assert (!u_sequencer.drain_sums_missing);
      end
      if (u_sequencer.drain_running) begin
        assert (since_last == last_row_cycles + 10'd2 + 10'(u_sequencer.drain_offset));
      end
      if (u_sequencer.state != 2'd1) begin
        assert (u_sequencer.row_v == '0 && u_sequencer.block == '0);
        assert (!u_lane_gen[0].u_lane.select_valid || u_lane_gen[0].u_lane.select_last);
      end
      assert (u_sequencer.row_v <= u_sequencer.rows_last);
      assert (u_sequencer.block < u_sequencer.level_blocks);
      if (since_last != 10'(SINCE_MOST)) begin
        assert (12'(since_last) + 12'(u_sequencer.row_remaining) + 12'd1
                >= 12'(last_row_cycles) + 12'(u_sequencer.row_v) * 12'(row_cycles));
      end

      // the template sums of a level arrive while the drain of its first block waits
      if (u_sequencer.state == 2'd1 && u_sequencer.block == '0) begin
        assert (u_sequencer.sums_pending || u_sequencer.level_start);
      end
      if (u_sequencer.sums_pending) begin
        assert (u_sequencer.state == 2'd1 && u_sequencer.block == '0 || u_sequencer.drain_sums_missing);
      end
      if (u_sequencer.drain_sums_missing) begin
        assert (u_sequencer.state == 2'd1 && u_sequencer.block == 4'd1 && u_sequencer.row_v == '0);
        assert (u_sequencer.drain_level == u_sequencer.level);
        assert (u_sequencer.drain_pending && since_last <= sums_last + 10'd3);
        assert (u_sequencer.sums_pending || u_sequencer.tmpl_valid && since_last == sums_last + 10'd3);
      end
      if (u_sequencer.drain_sums_missing && u_sequencer.sums_pending) begin
        assert (u_window.sums_running && u_window.sums_final || u_window.sums_add_last
                || u_window.sums_valid);
      end
      if (u_window.sums_running && u_window.sums_final) begin
        assert (u_sequencer.drain_sums_missing && u_sequencer.sums_pending);
        assert (10'(u_window.sums_group) == since_last && u_window.sums_group <= u_window.sums_group_last);
      end
      if (u_window.sums_add_last) begin
        assert (u_sequencer.drain_sums_missing && u_sequencer.sums_pending && since_last == sums_last + 10'd1);
        assert (u_window.sums_add && !u_window.sums_running);
      end
      if (u_window.sums_valid && u_sequencer.sums_pending) begin
        assert (u_sequencer.drain_sums_missing && since_last == sums_last + 10'd2);
      end
      if (u_sequencer.tmpl_valid) begin
        assert (u_sequencer.drain_sums_missing && since_last == sums_last + 10'd3);
      end
    end else if (PHASE == 3) begin
      if (lane0_read) begin
        assert (!differs[read_slot]);
      end
    end else begin
      if (lane0_read) begin
        assume (!differs[read_slot]);
        assert (mutant_drain_sums == drain_sums[69:0]);
      end
      assert (u_mutant.select_valid == u_lane_gen[0].u_lane.select_valid);
      assert (u_mutant.select_count == u_lane_gen[0].u_lane.select_count);
      assert (u_mutant.select_group == u_lane_gen[0].u_lane.select_group);
      assert (u_mutant.select_column == u_lane_gen[0].u_lane.select_column);
      assert (u_mutant.select_row == u_lane_gen[0].u_lane.select_row);
      assert (u_mutant.select_slot == u_lane_gen[0].u_lane.select_slot);
      assert (u_mutant.select_first == u_lane_gen[0].u_lane.select_first);
      assert (u_mutant.select_head == u_lane_gen[0].u_lane.select_head);
      assert (u_mutant.select_last == u_lane_gen[0].u_lane.select_last);
      assert (u_mutant.group_last == u_lane_gen[0].u_lane.group_last);
      assert (u_mutant.column_last == u_lane_gen[0].u_lane.column_last);
      assert (u_mutant.pixel1 == u_lane_gen[0].u_lane.pixel1);
      assert (u_mutant.weight1 == u_lane_gen[0].u_lane.weight1);
      assert (u_mutant.valid1 == u_lane_gen[0].u_lane.valid1);
      assert (u_mutant.slot1 == u_lane_gen[0].u_lane.slot1);
      assert (u_mutant.first1 == u_lane_gen[0].u_lane.first1);
      assert (u_mutant.sum_i2 == u_lane_gen[0].u_lane.sum_i2);
      assert (u_mutant.sum_ii2 == u_lane_gen[0].u_lane.sum_ii2);
      assert (u_mutant.sum_it2 == u_lane_gen[0].u_lane.sum_it2);
      assert (u_mutant.valid2 == u_lane_gen[0].u_lane.valid2);
      assert (u_mutant.slot2 == u_lane_gen[0].u_lane.slot2);
      assert (u_mutant.first2 == u_lane_gen[0].u_lane.first2);
      assert (u_mutant.u_gate_select.u_cell.enable_latched == u_lane_gen[0].u_lane.u_gate_select.u_cell.enable_latched);
      assert (u_mutant.u_gate_product.u_cell.enable_latched == u_lane_gen[0].u_lane.u_gate_product.u_cell.enable_latched);
      assert (u_mutant.working == u_lane_gen[0].u_lane.working);
      for (int s = 0; s < SLOTS; s++) begin
        assert (mutant_working_enable[s] == gold_working_enable[s]);
        if (!differs[s]) begin
          assert (u_mutant.finished[70*s +: 70] == u_lane_gen[0].u_lane.finished[70*s +: 70]);
        end
      end
    end
  end

endmodule
