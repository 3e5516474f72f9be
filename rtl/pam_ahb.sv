module pam_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  // sequential and non-sequential transfers are served alike
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        irq,
  output logic        host_req,
  output logic        host_write,
  output logic [11:0] host_addr,
  output logic [2:0]  host_size,
  output logic [31:0] host_wdata,
  input  logic        host_ack,
  input  logic        host_error,
  input  logic [31:0] host_rdata,
  input  logic        host_busy,
  input  logic        clk_up,
  input  logic        irq_level
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    CROSS,
    DONE,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  state_t     state;
  logic       ack_seen;
  logic       busy_seen;
  logic       busy_checked;
  logic       up_seen;
  logic       irq_seen;
  logic       start;
  logic       cross_start;
  logic       taken_write;
  logic [11:0] taken_addr;
  logic [2:0] taken_size;
  logic       open_phase;
  logic       crossing_free;
  logic [2:0] down_wait;

  // clk side flags
  pam_sync #(
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (host_ack),
    .q     (ack_seen)
  );

  // busy after an hclk reset until shown otherwise
  pam_sync #(
    .RESET_VALUE (1'b1)
  ) u_busy_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (host_busy),
    .q     (busy_seen)
  );

  // up after an hclk reset, so the busy hold-back decides first
  pam_sync #(
    .RESET_VALUE (1'b1)
  ) u_up_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (clk_up),
    .q     (up_seen)
  );

  pam_sync #(
    .RESET_VALUE (1'b0)
  ) u_irq_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (irq_level),
    .q     (irq_seen)
  );

  // transfer acceptance
  assign open_phase    = (state == IDLE) | (state == DONE) | (state == ERROR_LAST);
  assign start         = open_phase & ahb_hsel & ahb_hready & ahb_htrans[1];
  assign crossing_free = ~ack_seen & ~busy_seen & busy_checked;
  assign cross_start   = (state == WAIT) & up_seen & crossing_free;

  // after an hclk reset, busy must be seen low at two samples before the first crossing. A request withdrawn
  // by the reset can still raise busy late, and the second sample comes one hclk period after the first
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      busy_checked <= 1'b0;
    end else if (!busy_seen) begin
      busy_checked <= 1'b1;
    end
  end

  // a transfer refused for a clk reset waits a few cycles first, so one that follows the release closely
  // sees the domain up through the synchronizers
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state     <= IDLE;
      host_req  <= 1'b0;
      down_wait <= '0;
    end else begin
      down_wait <= (state == WAIT && !up_seen) ? down_wait + 3'd1 : 3'd0;
      case (state)
        WAIT: begin
          if (cross_start) begin
            state    <= CROSS;
            host_req <= 1'b1;
          end else if (!up_seen && down_wait == 3'd7) begin
            state <= ERROR_FIRST;
          end
        end
        CROSS: begin
          if (ack_seen) begin
            host_req <= 1'b0;
            state    <= host_error ? ERROR_FIRST : DONE;
          end
        end
        ERROR_FIRST: begin
          state <= ERROR_LAST;
        end
        default: begin
          state <= start ? WAIT : IDLE;
        end
      endcase
    end
  end

  // holding registers
  // the address phase is kept apart from the request's registers, which change only as the request rises,
  // because after an hclk reset the clk side can still start a withdrawn request from them
  always_ff @(posedge hclk) begin
    if (start) begin
      taken_write <= ahb_hwrite;
      taken_addr  <= ahb_haddr;
      taken_size  <= ahb_hsize;
    end
    if (cross_start) begin
      host_write <= taken_write;
      host_addr  <= taken_addr;
      host_size  <= taken_size;
    end
    if (state == WAIT) begin
      host_wdata <= ahb_hwdata;
    end
    if (state == CROSS && ack_seen) begin
      ahb_hrdata <= host_rdata;
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_seen;
    end
  end

  assign ahb_hreadyout = open_phase;
  assign ahb_hresp     = (state == ERROR_FIRST) | (state == ERROR_LAST);

endmodule
