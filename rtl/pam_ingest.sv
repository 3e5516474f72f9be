module pam_ingest (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,
  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic [31:0] pix_data,
  input  logic        enable,
  input  logic        fill_free,
  input  logic        fill_set,
  output logic        full_wr_en,
  output logic        full_wr_set,
  output logic [8:0]  full_wr_addr,
  output logic [63:0] full_wr_data,
  output logic        beat_valid,
  output logic [31:0] beat_data,
  output logic        beat_first,
  input  logic        builder_stall,
  output logic        tile_receiving
);

  logic        port_valid;
  logic        port_ready;
  logic [31:0] port_data;
  logic        arrive;
  logic [31:0] skid_data [2];
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic        head_valid;
  logic [31:0] head_data;
  logic        take;
  logic [9:0]  port_count;
  logic [9:0]  port_count_next;
  logic        port_full;
  logic        port_full_next;
  logic        tile_open_next;
  logic        last_write;
  logic [9:0]  beat_count;
  logic [31:0] left_half;
  logic        tile_start;
  logic        incoming;
  logic        room_if_none;
  logic        room_if_taken;
  logic        tile_room_if_none;
  logic        tile_room_if_taken;
  logic        ready_if_none;
  logic        ready_if_taken;
  logic        skid_load;
  logic        skid_clk;
  logic        count_clk;
  logic        left_clk;
  logic        address_clk;

  // west edge registers
  always_ff @(posedge clk) begin
    port_valid <= pix_valid;
    port_data  <= pix_data;
  end

  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      port_ready <= 1'b0;
    end else begin
      port_ready <= pix_ready;
    end
  end

  assign arrive = port_valid & port_ready;

  // skid buffer, bypassed when empty
  assign head_valid      = (skid_count != 2'd0) | arrive;
  assign head_data       = (skid_count != 2'd0) ? skid_data[0] : port_data;
  assign take            = head_valid & ~builder_stall;
  assign skid_count_next = skid_count + {1'b0, arrive} - {1'b0, take};

  assign skid_load = (take & (skid_count == 2'd2)) | (arrive & ((skid_count_next == 2'd1) | (skid_count_next == 2'd2)));

  pam_clock_gate u_gate_skid (
    .clk     (clk),
    .enable  (skid_load),
    .scan_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (take && skid_count == 2'd2) begin
      skid_data[0] <= skid_data[1];
    end
    if (arrive && skid_count_next == 2'd1) begin
      skid_data[0] <= port_data;
    end
    if (arrive && skid_count_next == 2'd2) begin
      skid_data[1] <= port_data;
    end
  end

  // framing at the port
  assign port_count_next = port_count + {9'd0, arrive};
  assign port_full_next  = (port_full | (arrive & (port_count == 10'd1023))) & ~last_write;
  assign tile_open_next  = (tile_receiving & ~last_write) | arrive;
  assign last_write      = full_wr_en & (full_wr_addr == 9'd511);

  // the next edge's ready is worked out for both outcomes of this edge and chosen by the port's own
  // pix_valid, so pix_ready stays high until a beat is taken whatever the source's pattern of offers
  assign incoming           = pix_valid & pix_ready;
  assign room_if_none       = skid_count_next <= 2'd1;
  assign room_if_taken      = skid_count_next == 2'd0;
  assign tile_room_if_none  = tile_open_next & ~port_full_next;
  assign tile_room_if_taken = tile_open_next & ~port_full_next & (port_count_next != 10'd1023);
  assign tile_start         = ~tile_open_next & enable & fill_free;
  assign ready_if_none      = room_if_none & (tile_room_if_none | tile_start);
  assign ready_if_taken     = room_if_taken & (tile_room_if_taken | tile_start);

  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      pix_ready <= 1'b0;
    end else begin
      pix_ready <= incoming ? ready_if_taken : ready_if_none;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count     <= 2'd0;
      port_count     <= 10'd0;
      port_full      <= 1'b0;
      tile_receiving <= 1'b0;
      full_wr_set    <= 1'b0;
      beat_valid     <= 1'b0;
      full_wr_en     <= 1'b0;
    end else begin
      skid_count     <= skid_count_next;
      port_count     <= port_count_next;
      port_full      <= port_full_next;
      tile_receiving <= tile_open_next;
      if (arrive && !tile_receiving) begin
        full_wr_set <= fill_set;
      end
      beat_valid <= take;
      full_wr_en <= take & beat_count[0];
    end
  end

  // beat count
  pam_clock_gate u_gate_count (
    .clk     (clk),
    .enable  (take),
    .scan_en (scan_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= 10'd0;
    end else if (take) begin
      beat_count <= beat_count + 10'd1;
    end
  end

  // beats to the builder, pairs to the full level
  always_ff @(posedge clk) begin
    beat_data  <= head_data;
    beat_first <= beat_count == 10'd0;
  end

  pam_clock_gate u_gate_left (
    .clk     (clk),
    .enable  (take & ~beat_count[0]),
    .scan_en (scan_en),
    .gclk    (left_clk)
  );

  always_ff @(posedge left_clk) begin
    if (take && !beat_count[0]) begin
      left_half <= head_data;
    end
  end

  pam_clock_gate u_gate_address (
    .clk     (clk),
    .enable  (take & beat_count[0]),
    .scan_en (scan_en),
    .gclk    (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (take && beat_count[0]) begin
      full_wr_addr <= beat_count[9:1];
    end
  end

  assign full_wr_data = {beat_data, left_half};

  // checks, with the reset used only as their disable
  /* verilator lint_off SYNCASYNCNET */
  skid_bounded: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) skid_count_next <= 2'd2);
  tiles_apart: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(arrive && last_write));
  /* verilator lint_on SYNCASYNCNET */

endmodule
