module pam_tilebuf (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  output logic         fill_free,
  output logic         fill_set,
  input  logic         full_wr_en,
  input  logic         full_wr_set,
  input  logic [8:0]   full_wr_addr,
  input  logic [63:0]  full_wr_data,
  input  logic         beat_valid,
  input  logic         beat_first,
  input  logic         tile_built,

  input  logic         mid_wr_valid,
  output logic         mid_wr_ready,
  input  logic [7:0]   mid_wr_addr,
  input  logic [63:0]  mid_wr_data,
  input  logic         coarse_wr_valid,
  output logic         coarse_wr_ready,
  input  logic [5:0]   coarse_wr_addr,
  input  logic [63:0]  coarse_wr_data,

  output logic         tile_ready,
  input  logic         search_release,
  output logic         owned_any,

  input  logic         full_rd_req,
  input  logic [8:0]   full_rd_addr,
  output logic [63:0]  full_rd_data,
  input  logic         mid_rd_req,
  input  logic [6:0]   mid_rd_addr,
  input  logic         coarse_rd_req,
  input  logic         coarse_rd_used,
  input  logic [4:0]   coarse_rd_addr,

  output logic [3:0]   full_req,
  output logic [3:0]   full_write,
  output logic [31:0]  full_addr,
  output logic [63:0]  full_wdata,
  input  logic [255:0] full_rdata,
  output logic         mid_req,
  output logic         mid_write,
  output logic [7:0]   mid_addr,
  output logic [63:0]  mid_wdata,
  output logic         coarse_req,
  output logic         coarse_write,
  output logic [5:0]   coarse_addr,
  output logic [63:0]  coarse_wdata
);

  // set ownership from the start of a tile to the end of its search
  logic [1:0] owned;
  logic [1:0] written;
  logic [1:0] built;
  logic       fill_pointer;
  logic       build_pointer;
  logic       search_pointer;
  logic       tile_start;
  logic       tile_written;

  assign tile_start   = beat_valid & beat_first;
  assign tile_written = full_wr_en & full_wr_addr == 9'd511;

  logic gclk_owner;

  pam_clock_gate u_gate_owner (
    .clk     (clk),
    .enable  (tile_start | tile_written | tile_built | search_release),
    .scan_en (scan_en),
    .gclk    (gclk_owner)
  );

  always_ff @(posedge gclk_owner or negedge rst_n) begin
    if (!rst_n) begin
      owned          <= '0;
      written        <= '0;
      built          <= '0;
      fill_pointer   <= 1'b0;
      build_pointer  <= 1'b0;
      search_pointer <= 1'b0;
    end else begin
      if (tile_start) begin
        owned[fill_pointer] <= 1'b1;
      end
      if (tile_written) begin
        written[full_wr_set] <= 1'b1;
        fill_pointer         <= ~fill_pointer;
      end
      if (tile_built) begin
        built[build_pointer] <= 1'b1;
        build_pointer        <= ~build_pointer;
      end
      if (search_release) begin
        owned[search_pointer]   <= 1'b0;
        written[search_pointer] <= 1'b0;
        built[search_pointer]   <= 1'b0;
        search_pointer          <= ~search_pointer;
      end
    end
  end

  assign fill_free  = ~owned[fill_pointer];
  assign fill_set   = fill_pointer;
  // the set being released this cycle is the tile just searched, never the next one
  assign tile_ready = owned[search_pointer] & written[search_pointer] & built[search_pointer] & ~search_release;
  assign owned_any  = |owned;

  // full-resolution memories, written in the filling set and read in the searched one
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      logic write_here;
      logic read_here;
      write_here = full_wr_en & full_wr_set == m[1] & full_wr_addr[8] == m[0];
      read_here  = full_rd_req & search_pointer == m[1] & full_rd_addr[8] == m[0];
      full_req[m]          = write_here | read_here;
      full_write[m]        = write_here;
      full_addr[8*m +: 8]  = write_here ? full_wr_addr[7:0] : full_rd_addr[7:0];
    end
  end

  assign full_wdata = full_wr_data;

  logic [1:0] read_memory [2];

  always_ff @(posedge clk) begin
    read_memory[0] <= {search_pointer, full_rd_addr[8]};
    read_memory[1] <= read_memory[0];
  end

  assign full_rd_data = full_rdata[64*read_memory[1] +: 64];

  // shared middle and coarse memories, search reads first
  assign mid_req      = mid_rd_req | mid_wr_valid;
  assign mid_write    = ~mid_rd_req;
  assign mid_addr     = mid_rd_req ? {search_pointer, mid_rd_addr} : mid_wr_addr;
  assign mid_wdata    = mid_wr_data;
  assign mid_wr_ready = ~mid_rd_req;

  // a search read whose data no lane uses keeps its cycle, and so the writes'
  // timing, but leaves the memory disabled
  assign coarse_req      = coarse_rd_req ? coarse_rd_used : coarse_wr_valid;
  assign coarse_write    = ~coarse_rd_req;
  assign coarse_addr     = coarse_rd_req ? {search_pointer, coarse_rd_addr} : coarse_wr_addr;
  assign coarse_wdata    = coarse_wr_data;
  assign coarse_wr_ready = ~coarse_rd_req;

endmodule
