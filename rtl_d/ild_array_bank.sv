// -----------------------------------------------------------------------------
// ild_array_bank.sv  Sixteen mark arrays and their port multiplexing
// -----------------------------------------------------------------------------

`default_nettype none

module ild_array_bank
  import ild_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       rd_en,
  input  logic [WAY_W-1:0]           rd_way,
  input  logic [ARRAY_AW-1:0]        rd_addr,
  input  logic [NUM_WAYS-1:0]        rd_request,

  input  logic                       wr_valid,
  input  logic [WAY_W-1:0]           wr_way,
  input  logic [ARRAY_AW-1:0]        wr_addr,
  input  logic [MARK_W-1:0]          wr_word_e,
  input  logic [MARK_W-1:0]          wr_word_o,
  input  logic [NUM_WAYS-1:0]        wr_held,

  input  logic                       init_en,
  input  logic [ARRAY_AW-1:0]        init_addr,

  output logic [NUM_WAYS*MARK_W-1:0] rd_data_e,
  output logic [NUM_WAYS*MARK_W-1:0] rd_data_o
);

  logic [NUM_WAYS-1:0] read_sel;
  logic [NUM_WAYS-1:0] write_sel;
  logic [NUM_WAYS-1:0] array_ce;
  logic [NUM_WAYS-1:0] array_we;
  logic [ARRAY_AW-1:0] array_addr [NUM_WAYS];
  logic [ARRAY_AW-1:0] write_addr;
  logic [MARK_W-1:0]   wdata_e;
  logic [MARK_W-1:0]   wdata_o;
  logic [NUM_WAYS-1:0] gate_enable;
  logic [NUM_WAYS-1:0] way_clk;

  // ---------------------------------------------------------------------------
  // Write source
  // ---------------------------------------------------------------------------
  // Array init writes the zero word to every way at once.
  assign write_addr = init_en ? init_addr : wr_addr;
  assign wdata_e    = init_en ? '0 : wr_word_e;
  assign wdata_o    = init_en ? '0 : wr_word_o;

  // ---------------------------------------------------------------------------
  // Per-way port select
  // ---------------------------------------------------------------------------
  // The read has the way to itself, because the write buffer skips the way
  // read this cycle and every fetch is stale while an init runs. The write
  // enable therefore needs no read term, and the assertions below guard it.
  always_comb begin
    for (int w = 0; w < NUM_WAYS; w++) begin
      read_sel[w]   = rd_en & (rd_way == WAY_W'(w));
      write_sel[w]  = init_en | (wr_valid & (wr_way == WAY_W'(w)));
      array_ce[w]   = read_sel[w] | write_sel[w];
      array_we[w]   = write_sel[w];
      array_addr[w] = read_sel[w] ? rd_addr : write_addr;
    end
  end

  // ---------------------------------------------------------------------------
  // Way clock gates
  // ---------------------------------------------------------------------------
  // The gate samples its enable ahead of the arrays' edge, where the exact
  // access above is not yet settled, so it opens on a registered superset of
  // it: a fetch in F0 for the way, a beat of the way in the write buffer, or
  // array init. An open gate with ce low leaves the array as it is.
  assign gate_enable = rd_request | wr_held | {NUM_WAYS{init_en}};

  for (genvar w = 0; w < NUM_WAYS; w++) begin : g_way
    ild_clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_enable[w]),
      .test_enable (scan_en),
      .gated_clk   (way_clk[w])
    );
  end

  access_in_open_gate : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1) (array_ce & ~gate_enable) == '0);

  // ---------------------------------------------------------------------------
  // Port conflicts
  // ---------------------------------------------------------------------------
  read_write_conflict : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1) !(rd_en && wr_valid && rd_way == wr_way));

  read_init_conflict : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1) !(rd_en && init_en));

  // ---------------------------------------------------------------------------
  // Arrays
  // ---------------------------------------------------------------------------
  ild_mark_array u_array_e0 (
    .clk   (way_clk[0]),
    .ce    (array_ce[0]),
    .we    (array_we[0]),
    .addr  (array_addr[0]),
    .wdata (wdata_e),
    .rdata (rd_data_e[63:0])
  );

  ild_mark_array u_array_e1 (
    .clk   (way_clk[1]),
    .ce    (array_ce[1]),
    .we    (array_we[1]),
    .addr  (array_addr[1]),
    .wdata (wdata_e),
    .rdata (rd_data_e[127:64])
  );

  ild_mark_array u_array_e2 (
    .clk   (way_clk[2]),
    .ce    (array_ce[2]),
    .we    (array_we[2]),
    .addr  (array_addr[2]),
    .wdata (wdata_e),
    .rdata (rd_data_e[191:128])
  );

  ild_mark_array u_array_e3 (
    .clk   (way_clk[3]),
    .ce    (array_ce[3]),
    .we    (array_we[3]),
    .addr  (array_addr[3]),
    .wdata (wdata_e),
    .rdata (rd_data_e[255:192])
  );

  ild_mark_array u_array_e4 (
    .clk   (way_clk[4]),
    .ce    (array_ce[4]),
    .we    (array_we[4]),
    .addr  (array_addr[4]),
    .wdata (wdata_e),
    .rdata (rd_data_e[319:256])
  );

  ild_mark_array u_array_e5 (
    .clk   (way_clk[5]),
    .ce    (array_ce[5]),
    .we    (array_we[5]),
    .addr  (array_addr[5]),
    .wdata (wdata_e),
    .rdata (rd_data_e[383:320])
  );

  ild_mark_array u_array_e6 (
    .clk   (way_clk[6]),
    .ce    (array_ce[6]),
    .we    (array_we[6]),
    .addr  (array_addr[6]),
    .wdata (wdata_e),
    .rdata (rd_data_e[447:384])
  );

  ild_mark_array u_array_e7 (
    .clk   (way_clk[7]),
    .ce    (array_ce[7]),
    .we    (array_we[7]),
    .addr  (array_addr[7]),
    .wdata (wdata_e),
    .rdata (rd_data_e[511:448])
  );

  ild_mark_array u_array_o0 (
    .clk   (way_clk[0]),
    .ce    (array_ce[0]),
    .we    (array_we[0]),
    .addr  (array_addr[0]),
    .wdata (wdata_o),
    .rdata (rd_data_o[63:0])
  );

  ild_mark_array u_array_o1 (
    .clk   (way_clk[1]),
    .ce    (array_ce[1]),
    .we    (array_we[1]),
    .addr  (array_addr[1]),
    .wdata (wdata_o),
    .rdata (rd_data_o[127:64])
  );

  ild_mark_array u_array_o2 (
    .clk   (way_clk[2]),
    .ce    (array_ce[2]),
    .we    (array_we[2]),
    .addr  (array_addr[2]),
    .wdata (wdata_o),
    .rdata (rd_data_o[191:128])
  );

  ild_mark_array u_array_o3 (
    .clk   (way_clk[3]),
    .ce    (array_ce[3]),
    .we    (array_we[3]),
    .addr  (array_addr[3]),
    .wdata (wdata_o),
    .rdata (rd_data_o[255:192])
  );

  ild_mark_array u_array_o4 (
    .clk   (way_clk[4]),
    .ce    (array_ce[4]),
    .we    (array_we[4]),
    .addr  (array_addr[4]),
    .wdata (wdata_o),
    .rdata (rd_data_o[319:256])
  );

  ild_mark_array u_array_o5 (
    .clk   (way_clk[5]),
    .ce    (array_ce[5]),
    .we    (array_we[5]),
    .addr  (array_addr[5]),
    .wdata (wdata_o),
    .rdata (rd_data_o[383:320])
  );

  ild_mark_array u_array_o6 (
    .clk   (way_clk[6]),
    .ce    (array_ce[6]),
    .we    (array_we[6]),
    .addr  (array_addr[6]),
    .wdata (wdata_o),
    .rdata (rd_data_o[447:384])
  );

  ild_mark_array u_array_o7 (
    .clk   (way_clk[7]),
    .ce    (array_ce[7]),
    .we    (array_we[7]),
    .addr  (array_addr[7]),
    .wdata (wdata_o),
    .rdata (rd_data_o[511:448])
  );

endmodule

`default_nettype wire
