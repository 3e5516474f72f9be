module pam_regs #(
  parameter int LANES        = 4,
  parameter int NORM_LATENCY = 10
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        host_req,
  input  logic        host_write,
  input  logic [11:0] host_addr,
  input  logic [2:0]  host_size,
  input  logic [31:0] host_wdata,
  output logic        host_ack,
  output logic        host_error,
  output logic [31:0] host_rdata,
  output logic        host_busy,
  output logic        clk_up,
  output logic        irq_level,
  output logic        enable,
  output logic        tmpl_req,
  output logic        tmpl_write,
  output logic [8:0]  tmpl_index,
  output logic [31:0] tmpl_wdata,
  input  logic        tmpl_done,
  input  logic [31:0] tmpl_rdata,
  input  logic        engine_idle,
  input  logic        record_taken,
  input  logic [15:0] search_cycles,
  input  logic        search_cycles_valid
);

  localparam logic [31:0] ID_VALUE = {16'h5041, 8'(LANES), 8'(NORM_LATENCY)};

  logic        req_seen;
  logic        start;
  logic        pending;
  logic        word_ok;
  logic        is_id;
  logic        is_ctrl;
  logic        is_status;
  logic        is_tiles;
  logic        is_cycles;
  logic        is_tmpl;
  logic        refused;
  logic        reg_write;
  logic        finish;
  logic        ack_next;
  logic        error_next;
  logic [31:0] read_value;
  logic        done_ie;
  logic        error_ie;
  logic        status_error;
  logic        status_done;
  logic        record_seen;
  logic [31:0] tiles;
  logic [15:0] cycles;
  logic [8:0]  window_index;
  logic        access_clk;
  logic        count_clk;

  // the request is tracked through a clk reset, so its level is known in the first cycle out of reset
  pam_sync #(
    .RESET_VALUE (1'b0)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (host_req),
    .q     (req_seen)
  );

  // decode
  assign word_ok      = (host_size == 3'd2) & (host_addr[1:0] == 2'b00);
  assign is_id        = host_addr[11:2] == 10'h000;
  assign is_ctrl      = host_addr[11:2] == 10'h001;
  assign is_status    = host_addr[11:2] == 10'h002;
  assign is_tiles     = host_addr[11:2] == 10'h003;
  assign is_cycles    = host_addr[11:2] == 10'h004;
  assign window_index = host_addr[10:2];
  assign is_tmpl      = host_addr[11] & (host_addr[10:2] < 9'd336);

  assign refused = ~word_ok
                 | ~(is_id | is_ctrl | is_status | is_tiles | is_cycles | is_tmpl)
                 | (is_tmpl & host_write & (enable | ~engine_idle));

  always_comb begin
    read_value = '0;
    if (is_id) begin
      read_value = ID_VALUE;
    end
    if (is_ctrl) begin
      read_value[2:0] = {error_ie, done_ie, enable};
    end
    if (is_status) begin
      read_value[2:0] = {status_done, status_error, engine_idle};
    end
    if (is_tiles) begin
      read_value = tiles;
    end
    if (is_cycles) begin
      read_value[15:0] = cycles;
    end
  end

  // handshake
  assign start     = clk_up & req_seen & ~host_ack & ~pending;
  assign reg_write = start & ~refused & ~is_tmpl & host_write;
  assign finish    = pending & tmpl_done;

  always_comb begin
    ack_next   = host_ack;
    error_next = host_error;
    // a request met in reset or in the first cycle after it is refused with an error
    if (!clk_up) begin
      if (req_seen && !host_ack) begin
        ack_next   = 1'b1;
        error_next = 1'b1;
      end
    end else if (start && (refused || !is_tmpl)) begin
      ack_next   = 1'b1;
      error_next = refused;
    end else if (finish) begin
      ack_next   = 1'b1;
      error_next = 1'b0;
    end
    if (!req_seen) begin
      ack_next = 1'b0;
    end
  end

  // no reset on the response, because an acknowledge given just before a clk reset must still complete
  always_ff @(posedge clk) begin
    host_ack   <= ack_next;
    host_error <= error_next;
  end

  // access and control registers
  pam_clock_gate u_gate_access (
    .clk     (clk),
    .enable  (start | finish),
    .scan_en (scan_en),
    .gclk    (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (finish) begin
      host_rdata <= tmpl_rdata;
    end else if (start) begin
      host_rdata <= read_value;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clk_up    <= 1'b0;
      host_busy <= 1'b0;
      pending   <= 1'b0;
      tmpl_req  <= 1'b0;
    end else begin
      clk_up    <= 1'b1;
      host_busy <= req_seen | ack_next | (pending & ~finish) | (start & is_tmpl & ~refused);
      if (start && is_tmpl && !refused) begin
        pending  <= 1'b1;
        tmpl_req <= 1'b1;
      end else if (finish) begin
        pending  <= 1'b0;
        tmpl_req <= 1'b0;
      end
    end
  end

  // template access, held until done
  always_ff @(posedge access_clk) begin
    if (start) begin
      tmpl_write <= host_write;
      tmpl_index <= window_index;
      tmpl_wdata <= host_wdata;
    end
  end

  // control
  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable   <= 1'b0;
      done_ie  <= 1'b0;
      error_ie <= 1'b0;
    end else if (reg_write && is_ctrl) begin
      enable   <= host_wdata[0];
      done_ie  <= host_wdata[1];
      error_ie <= host_wdata[2];
    end
  end

  // status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_error <= 1'b0;
      status_done  <= 1'b0;
      irq_level    <= 1'b0;
      record_seen  <= 1'b0;
    end else begin
      // res_ready arrives late in the cycle, so the count follows one edge after the transfer
      record_seen  <= record_taken;
      status_error <= (status_error & ~(reg_write & is_status & host_wdata[1])) | (start & refused);
      status_done  <= (status_done & ~(reg_write & is_status & host_wdata[2])) | record_seen;
      irq_level    <= (status_error & error_ie) | (status_done & done_ie);
    end
  end

  // tile count and search cycles
  pam_clock_gate u_gate_count (
    .clk     (clk),
    .enable  (record_seen | search_cycles_valid),
    .scan_en (scan_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      tiles  <= '0;
      cycles <= '0;
    end else begin
      if (record_seen) begin
        tiles <= tiles + 32'd1;
      end
      if (search_cycles_valid) begin
        cycles <= search_cycles;
      end
    end
  end

  // an hclk reset can withdraw a request that the synchronizer still shows one clk period later, and the
  // front end first samples busy one hclk period after the reset, so busy must follow the request by one edge.
  // clk_up is low in reset and in the cycle after it, so it takes the place of a disable on the reset
  busy_when_seen: assert property (@(posedge clk) clk_up && $past(req_seen) |-> host_busy);
  busy_while_open: assert property (@(posedge clk) clk_up && (host_ack || pending) |-> host_busy);

endmodule
