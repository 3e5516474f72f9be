module pam #(
  parameter int LANES = 3
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic [31:0] pix_data,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,

  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        irq,

  input  logic        scan_mode,
  input  logic        scan_en,
  // the chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  localparam int NORM_LATENCY = 10;
  localparam int WINDOWS = LANES == 5 ? 2 : 1;
  localparam int ROWS = 3 * WINDOWS;

  // slots and reachable image rows of every lane
  function automatic int type_offsets(int block_type);
    if (block_type == 0) begin
      return 18;
    end
    if (block_type == 1) begin
      return 9;
    end
    return LANES == 5 ? 18 : 9;
  endfunction

  function automatic int type_groups(int block_type);
    return block_type == 2 ? 4 : block_type == 3 ? 8 : 2;
  endfunction

  function automatic int lane_slots();
    int most;
    most = 1;
    for (int t = 0; t < 4; t++) begin
      int items;
      int cycles;
      items  = type_offsets(t) * type_groups(t);
      cycles = (items + LANES - 1) / LANES;
      for (int l = 0; l < LANES; l++) begin
        int first;
        int last;
        first = l * cycles;
        last  = first + cycles - 1;
        if (last > items - 1) begin
          last = items - 1;
        end
        if (first <= last && last / type_groups(t) - first / type_groups(t) + 1 > most) begin
          most = last / type_groups(t) - first / type_groups(t) + 1;
        end
      end
    end
    return most;
  endfunction

  function automatic logic [ROWS-1:0] lane_rows(int lane);
    logic [ROWS-1:0] mask;
    mask = '0;
    for (int t = 0; t < 4; t++) begin
      int items;
      int cycles;
      items  = type_offsets(t) * type_groups(t);
      cycles = (items + LANES - 1) / LANES;
      for (int k = lane * cycles; k < lane * cycles + cycles && k < items; k++) begin
        int offset;
        offset = k / type_groups(t);
        if (t == 0) begin
          mask[offset / 9] = 1'b1;
        end else if (t == 1) begin
          mask[1] = 1'b1;
        end else begin
          mask[offset / 3] = 1'b1;
        end
      end
    end
    return mask;
  endfunction

  localparam int SLOTS = lane_slots();

  assign scan_out = '0;

  // resets
  logic port_rst_n;
  logic mem_block;
  logic core_rst_n;

  pam_reset_sync u_reset_sync (
    .clk        (clk),
    .arst_n     (rst_n),
    .scan_mode  (scan_mode),
    .port_rst_n (port_rst_n),
    .mem_block  (mem_block),
    .core_rst_n (core_rst_n)
  );

  // host side
  logic        host_req;
  logic        host_write;
  logic [11:0] host_addr;
  logic [2:0]  host_size;
  logic [31:0] host_wdata;
  logic        host_ack;
  logic        host_error;
  logic [31:0] host_rdata;
  logic        host_busy;
  logic        clk_up;
  logic        irq_level;
  logic        enable;
  logic        tmpl_req;
  logic        tmpl_write;
  logic [8:0]  tmpl_index;
  logic [31:0] tmpl_wdata;
  logic        tmpl_done;
  logic [31:0] tmpl_rdata;
  logic        engine_idle;
  logic        record_taken;
  logic [15:0] search_cycles;
  logic        search_cycles_valid;

  pam_ahb u_ahb (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .host_req      (host_req),
    .host_write    (host_write),
    .host_addr     (host_addr),
    .host_size     (host_size),
    .host_wdata    (host_wdata),
    .host_ack      (host_ack),
    .host_error    (host_error),
    .host_rdata    (host_rdata),
    .host_busy     (host_busy),
    .clk_up        (clk_up),
    .irq_level     (irq_level)
  );

  pam_regs #(
    .LANES        (LANES),
    .NORM_LATENCY (NORM_LATENCY)
  ) u_regs (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .host_req            (host_req),
    .host_write          (host_write),
    .host_addr           (host_addr),
    .host_size           (host_size),
    .host_wdata          (host_wdata),
    .host_ack            (host_ack),
    .host_error          (host_error),
    .host_rdata          (host_rdata),
    .host_busy           (host_busy),
    .clk_up              (clk_up),
    .irq_level           (irq_level),
    .enable              (enable),
    .tmpl_req            (tmpl_req),
    .tmpl_write          (tmpl_write),
    .tmpl_index          (tmpl_index),
    .tmpl_wdata          (tmpl_wdata),
    .tmpl_done           (tmpl_done),
    .tmpl_rdata          (tmpl_rdata),
    .engine_idle         (engine_idle),
    .record_taken        (record_taken),
    .search_cycles       (search_cycles),
    .search_cycles_valid (search_cycles_valid)
  );

  // front end
  logic        fill_free;
  logic        fill_set;
  logic        full_wr_en;
  logic        full_wr_set;
  logic [8:0]  full_wr_addr;
  logic [63:0] full_wr_data;
  logic        beat_valid;
  logic [31:0] beat_data;
  logic        beat_first;
  logic        builder_stall;
  logic        tile_receiving;
  logic        mid_wr_valid;
  logic        mid_wr_ready;
  logic [7:0]  mid_wr_addr;
  logic [63:0] mid_wr_data;
  logic        coarse_wr_valid;
  logic        coarse_wr_ready;
  logic [5:0]  coarse_wr_addr;
  logic [63:0] coarse_wr_data;
  logic        tile_built;

  pam_ingest u_ingest (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .port_rst_n     (port_rst_n),
    .scan_en        (scan_en),
    .pix_valid      (pix_valid),
    .pix_ready      (pix_ready),
    .pix_data       (pix_data),
    .enable         (enable),
    .fill_free      (fill_free),
    .fill_set       (fill_set),
    .full_wr_en     (full_wr_en),
    .full_wr_set    (full_wr_set),
    .full_wr_addr   (full_wr_addr),
    .full_wr_data   (full_wr_data),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_first     (beat_first),
    .builder_stall  (builder_stall),
    .tile_receiving (tile_receiving)
  );

  pam_pyramid u_pyramid (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_first      (beat_first),
    .fill_set        (fill_set),
    .builder_stall   (builder_stall),
    .mid_wr_valid    (mid_wr_valid),
    .mid_wr_ready    (mid_wr_ready),
    .mid_wr_addr     (mid_wr_addr),
    .mid_wr_data     (mid_wr_data),
    .coarse_wr_valid (coarse_wr_valid),
    .coarse_wr_ready (coarse_wr_ready),
    .coarse_wr_addr  (coarse_wr_addr),
    .coarse_wr_data  (coarse_wr_data),
    .tile_built      (tile_built)
  );

  // tile buffers
  logic         tile_ready;
  logic         search_release;
  logic         owned_any;
  logic         full_rd_req;
  logic [8:0]   full_rd_addr;
  logic [63:0]  full_rd_data;
  logic         mid_rd_req;
  logic [6:0]   mid_rd_addr;
  logic         coarse_rd_req;
  logic         coarse_rd_used;
  logic [4:0]   coarse_rd_addr;
  logic [3:0]   full_req;
  logic [3:0]   full_write;
  logic [31:0]  full_addr;
  logic [63:0]  full_wdata;
  logic [255:0] full_rdata;
  logic         mid_req;
  logic         mid_write;
  logic [7:0]   mid_addr;
  logic [63:0]  mid_wdata;
  logic [63:0]  mid_rdata;
  logic         coarse_req;
  logic         coarse_write;
  logic [5:0]   coarse_addr;
  logic [63:0]  coarse_wdata;
  logic [63:0]  coarse_rdata;

  pam_tilebuf u_tilebuf (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .fill_free       (fill_free),
    .fill_set        (fill_set),
    .full_wr_en      (full_wr_en),
    .full_wr_set     (full_wr_set),
    .full_wr_addr    (full_wr_addr),
    .full_wr_data    (full_wr_data),
    .beat_valid      (beat_valid),
    .beat_first      (beat_first),
    .tile_built      (tile_built),
    .mid_wr_valid    (mid_wr_valid),
    .mid_wr_ready    (mid_wr_ready),
    .mid_wr_addr     (mid_wr_addr),
    .mid_wr_data     (mid_wr_data),
    .coarse_wr_valid (coarse_wr_valid),
    .coarse_wr_ready (coarse_wr_ready),
    .coarse_wr_addr  (coarse_wr_addr),
    .coarse_wr_data  (coarse_wr_data),
    .tile_ready      (tile_ready),
    .search_release  (search_release),
    .owned_any       (owned_any),
    .full_rd_req     (full_rd_req),
    .full_rd_addr    (full_rd_addr),
    .full_rd_data    (full_rd_data),
    .mid_rd_req      (mid_rd_req),
    .mid_rd_addr     (mid_rd_addr),
    .coarse_rd_req   (coarse_rd_req),
    .coarse_rd_used  (coarse_rd_used),
    .coarse_rd_addr  (coarse_rd_addr),
    .full_req        (full_req),
    .full_write      (full_write),
    .full_addr       (full_addr),
    .full_wdata      (full_wdata),
    .full_rdata      (full_rdata),
    .mid_req         (mid_req),
    .mid_write       (mid_write),
    .mid_addr        (mid_addr),
    .mid_wdata       (mid_wdata),
    .coarse_req      (coarse_req),
    .coarse_write    (coarse_write),
    .coarse_addr     (coarse_addr),
    .coarse_wdata    (coarse_wdata)
  );

  // memories
  pam_sram_256x64 u_full_mem0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .mem_block (mem_block),
    .req       (full_req[0]),
    .write     (full_write[0]),
    .addr      (full_addr[7:0]),
    .wdata     (full_wdata),
    .wmask     ({64{1'b1}}),
    .rdata     (full_rdata[63:0])
  );

  pam_sram_256x64 u_full_mem1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .mem_block (mem_block),
    .req       (full_req[1]),
    .write     (full_write[1]),
    .addr      (full_addr[15:8]),
    .wdata     (full_wdata),
    .wmask     ({64{1'b1}}),
    .rdata     (full_rdata[127:64])
  );

  pam_sram_256x64 u_full_mem2 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .mem_block (mem_block),
    .req       (full_req[2]),
    .write     (full_write[2]),
    .addr      (full_addr[23:16]),
    .wdata     (full_wdata),
    .wmask     ({64{1'b1}}),
    .rdata     (full_rdata[191:128])
  );

  pam_sram_256x64 u_full_mem3 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .mem_block (mem_block),
    .req       (full_req[3]),
    .write     (full_write[3]),
    .addr      (full_addr[31:24]),
    .wdata     (full_wdata),
    .wmask     ({64{1'b1}}),
    .rdata     (full_rdata[255:192])
  );

  pam_sram_256x64 u_mid_mem (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .mem_block (mem_block),
    .req       (mid_req),
    .write     (mid_write),
    .addr      (mid_addr),
    .wdata     (mid_wdata),
    .wmask     ({64{1'b1}}),
    .rdata     (mid_rdata)
  );

  pam_sram_64x64 u_coarse_mem (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .mem_block (mem_block),
    .req       (coarse_req),
    .write     (coarse_write),
    .addr      (coarse_addr),
    .wdata     (coarse_wdata),
    .wmask     ({64{1'b1}}),
    .rdata     (coarse_rdata)
  );

  logic        tmpl_mem_req;
  logic        tmpl_mem_write;
  logic [7:0]  tmpl_mem_addr;
  logic [63:0] tmpl_mem_wdata;
  logic [63:0] tmpl_mem_wmask;
  logic [63:0] tmpl_mem_rdata;

  pam_sram_256x64 u_tmpl_mem (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .mem_block (mem_block),
    .req       (tmpl_mem_req),
    .write     (tmpl_mem_write),
    .addr      (tmpl_mem_addr),
    .wdata     (tmpl_mem_wdata),
    .wmask     (tmpl_mem_wmask),
    .rdata     (tmpl_mem_rdata)
  );

  logic        cand_req;
  logic        cand_write;
  logic [7:0]  cand_addr;
  logic [31:0] cand_wdata;
  logic [31:0] cand_rdata;

  pam_sram_256x32 u_cand_mem (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .mem_block (mem_block),
    .req       (cand_req),
    .write     (cand_write),
    .addr      (cand_addr),
    .wdata     (cand_wdata),
    .wmask     ({32{1'b1}}),
    .rdata     (cand_rdata)
  );

  // search engine
  logic                        norm_valid;
  logic [1:0]                  norm_level;
  logic [17:0]                 norm_sum_i;
  logic [25:0]                 norm_sum_ii;
  logic [25:0]                 norm_sum_it;
  logic [11:0]                 norm_tag;
  logic                        norm_tmpl_valid;
  logic [1:0]                  norm_tmpl_level;
  logic [17:0]                 norm_tmpl_sum_t;
  logic [25:0]                 norm_tmpl_sum_tt;
  logic                        score_valid;
  logic [15:0]                 score;
  logic [11:0]                 score_tag;
  logic                        sort_clear;
  logic                        sort_valid;
  logic [15:0]                 sort_score;
  logic [5:0]                  sort_x;
  logic [5:0]                  sort_y;
  logic [7:0]                  list_valid;
  // only the best entry's score leaves the sorter's list
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0]                list_score;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [47:0]                 list_x;
  logic [47:0]                 list_y;
  logic                        refit_rd_req;
  logic [7:0]                  refit_rd_addr;
  logic                        refit_rd_grant;
  logic [31:0]                 refit_rd_data;
  logic                        refit_rd_valid;
  logic                        record_valid;
  logic                        record_ready;
  logic [63:0]                 record_data;

  logic                        sequencer_busy;
  logic                        refit_busy;
  logic                        result_space;
  logic                        refit_start;
  logic [15:0]                 winner_score;
  logic [5:0]                  winner_x;
  logic [5:0]                  winner_y;
  logic [7:0]                  tile_seq;
  logic                        level_start;
  logic [1:0]                  level;
  logic [3:0]                  level_blocks;
  logic                        row_start;
  logic                        row_first;
  logic                        row_last;
  logic                        row_sums;
  logic                        row_sums_last;
  logic                        next_first;
  logic                        window_ready;
  logic [3:0]                  load_block;
  logic [WINDOWS*12-1:0]       load_origin;
  logic                        sums_valid;
  logic [17:0]                 sum_t;
  logic [25:0]                 sum_tt;
  logic [LANES*15-1:0]         lane_control;
  logic [2:0]                  drain_slot;
  logic [LANES*70-1:0]         drain_sums;
  logic [LANES*70-1:0]         head_sums;
  logic [ROWS*272-1:0]         image;
  logic [255:0]                template_row;

  pam_sequencer #(
    .LANES   (LANES),
    .WINDOWS (WINDOWS)
  ) u_sequencer (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .tile_ready          (tile_ready),
    .search_release      (search_release),
    .busy                (sequencer_busy),
    .refit_busy          (refit_busy),
    .result_space        (result_space),
    .refit_start         (refit_start),
    .winner_score        (winner_score),
    .winner_x            (winner_x),
    .winner_y            (winner_y),
    .tile_seq            (tile_seq),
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
    .norm_valid          (norm_valid),
    .norm_level          (norm_level),
    .norm_sum_i          (norm_sum_i),
    .norm_sum_ii         (norm_sum_ii),
    .norm_sum_it         (norm_sum_it),
    .norm_tag            (norm_tag),
    .tmpl_valid          (norm_tmpl_valid),
    .tmpl_level          (norm_tmpl_level),
    .tmpl_sum_t          (norm_tmpl_sum_t),
    .tmpl_sum_tt         (norm_tmpl_sum_tt),
    .score_valid         (score_valid),
    .score               (score),
    .score_tag           (score_tag),
    .sort_clear          (sort_clear),
    .sort_valid          (sort_valid),
    .sort_score          (sort_score),
    .sort_x              (sort_x),
    .sort_y              (sort_y),
    .list_valid          (list_valid),
    .list_score          (list_score[15:0]),
    .list_x              (list_x),
    .list_y              (list_y),
    .cand_req            (cand_req),
    .cand_write          (cand_write),
    .cand_addr           (cand_addr),
    .cand_wdata          (cand_wdata),
    .cand_rdata          (cand_rdata),
    .refit_rd_req        (refit_rd_req),
    .refit_rd_addr       (refit_rd_addr),
    .refit_rd_grant      (refit_rd_grant),
    .refit_rd_data       (refit_rd_data),
    .refit_rd_valid      (refit_rd_valid),
    .search_cycles       (search_cycles),
    .search_cycles_valid (search_cycles_valid)
  );

  pam_window #(
    .WINDOWS (WINDOWS)
  ) u_window (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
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
    .load_origin    (load_origin),
    .full_req       (full_rd_req),
    .full_addr      (full_rd_addr),
    .full_rdata     (full_rd_data),
    .mid_req        (mid_rd_req),
    .mid_addr       (mid_rd_addr),
    .mid_rdata      (mid_rdata),
    .coarse_req     (coarse_rd_req),
    .coarse_used    (coarse_rd_used),
    .coarse_addr    (coarse_rd_addr),
    .coarse_rdata   (coarse_rdata),
    .tmpl_mem_req   (tmpl_mem_req),
    .tmpl_mem_write (tmpl_mem_write),
    .tmpl_mem_addr  (tmpl_mem_addr),
    .tmpl_mem_wdata (tmpl_mem_wdata),
    .tmpl_mem_wmask (tmpl_mem_wmask),
    .tmpl_mem_rdata (tmpl_mem_rdata),
    .mem_block      (mem_block),
    .tmpl_req       (tmpl_req),
    .tmpl_write     (tmpl_write),
    .tmpl_index     (tmpl_index),
    .tmpl_wdata     (tmpl_wdata),
    .tmpl_done      (tmpl_done),
    .tmpl_rdata     (tmpl_rdata),
    .image          (image),
    .template_row   (template_row),
    .sums_valid     (sums_valid),
    .sum_t          (sum_t),
    .sum_tt         (sum_tt)
  );

  for (genvar i = 0; i < LANES; i++) begin : u_lane_gen
    pam_lane #(
      .ROWS     (ROWS),
      .SLOTS    (SLOTS),
      .ROW_MASK (lane_rows(i))
    ) u_lane (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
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

  // normalizer, sorter and refit
  pam_normalizer #(
    .TAG_WIDTH (12)
  ) u_normalizer (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .in_valid    (norm_valid),
    .in_level    (norm_level),
    .in_sum_i    (norm_sum_i),
    .in_sum_ii   (norm_sum_ii),
    .in_sum_it   (norm_sum_it),
    .in_tag      (norm_tag),
    .tmpl_valid  (norm_tmpl_valid),
    .tmpl_level  (norm_tmpl_level),
    .tmpl_sum_t  (norm_tmpl_sum_t),
    .tmpl_sum_tt (norm_tmpl_sum_tt),
    .out_valid   (score_valid),
    .out_score   (score),
    .out_tag     (score_tag)
  );

  pam_sorter u_sorter (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .clear        (sort_clear),
    .insert_valid (sort_valid),
    .insert_score (sort_score),
    .insert_x     (sort_x),
    .insert_y     (sort_y),
    .list_valid   (list_valid),
    .list_score   (list_score),
    .list_x       (list_x),
    .list_y       (list_y)
  );

  pam_refit u_refit (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .start        (refit_start),
    .winner_score (winner_score),
    .winner_x     (winner_x),
    .winner_y     (winner_y),
    .tile_seq     (tile_seq),
    .busy         (refit_busy),
    .rd_req       (refit_rd_req),
    .rd_addr      (refit_rd_addr),
    .rd_grant     (refit_rd_grant),
    .rd_data      (refit_rd_data),
    .rd_valid     (refit_rd_valid),
    .record_valid (record_valid),
    .record_ready (record_ready),
    .record_data  (record_data)
  );

  pam_result u_result (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .port_rst_n   (port_rst_n),
    .in_valid     (record_valid),
    .in_ready     (record_ready),
    .in_data      (record_data),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .record_taken (record_taken),
    .space        (result_space)
  );

  // idle for the status register
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      engine_idle <= 1'b1;
    end else begin
      engine_idle <= ~tile_receiving & ~owned_any & ~sequencer_busy & ~refit_busy;
    end
  end

  // never idle while a tile is received, held, searched or refitted
  // reception is checked from its second cycle, since tile_receiving rises with the first pixel taken
  busy_never_idle: assert property (@(posedge clk) disable iff (!core_rst_n)
    owned_any || sequencer_busy || refit_start || refit_busy || $past(tile_receiving) |-> !engine_idle);

endmodule
