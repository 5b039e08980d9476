// -----------------------------------------------------------------------------
// ild_config.sv  Configuration registers, packets and array init
// -----------------------------------------------------------------------------

`default_nettype none

module ild_config
  import ild_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Packets from the fill front
  input  logic                  pkt_valid,
  input  logic [1:0]            pkt_op,
  input  logic [3:0]            pkt_addr,
  // Registers use only the low bits of WDATA
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [REG_W-1:0]      pkt_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  drained,

  // PARERR fields and clear
  input  logic                  parerr_valid,
  input  logic [WAY_W-1:0]      parerr_way,
  input  logic [1:0]            parerr_quarter,
  input  logic                  parerr_overflow,
  input  logic [SET_W-1:0]      parerr_set,
  output logic                  parerr_clear,

  // Response pins
  output logic                  rsp_valid,
  output logic [REG_W-1:0]      rsp_data,

  // Register state
  output logic [1:0]            mode,
  output logic [CHICKEN_W-1:0]  chicken,
  output logic                  marks_valid,
  output logic                  busy,

  // Array init
  output logic                  init_en,
  output logic [ARRAY_AW-1:0]   init_addr
);

  // The widest register is PARERR, so the response bits above it are zero
  localparam int RSP_W = PARERR_W;

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------
  logic [1:0]            mode_q;
  logic [CHICKEN_W-1:0]  chicken_q;
  logic                  marks_valid_q;
  logic                  init_wait_q;
  logic                  init_write_q;
  logic [ARRAY_AW-1:0]   init_addr_q;
  logic                  rsp_valid_q;
  logic [RSP_W-1:0]      rsp_data_q;
  logic                  mode_clk;
  logic                  chicken_clk;

  logic                  op_write;
  logic                  op_read;
  logic                  op_init;
  logic                  sel_mode;
  logic                  sel_chicken;
  logic                  sel_status;
  logic                  sel_parerr;
  logic                  mode_write;
  logic                  chicken_write;
  logic [1:0]            mode_next;
  logic [CHICKEN_W-1:0]  chicken_next;
  logic [RSP_W-1:0]      status_value;
  logic [RSP_W-1:0]      parerr_value;
  logic [RSP_W-1:0]      reg_value;
  logic                  init_start;
  logic                  init_done;

  // ---------------------------------------------------------------------------
  // Packet decode
  // ---------------------------------------------------------------------------
  assign op_write = pkt_valid & (pkt_op == OP_WRITE);
  assign op_read  = pkt_valid & (pkt_op == OP_READ);
  assign op_init  = pkt_valid & (pkt_op == OP_INIT);

  assign sel_mode    = (pkt_addr == ADDR_MODE);
  assign sel_chicken = (pkt_addr == ADDR_CHICKEN);
  assign sel_status  = (pkt_addr == ADDR_STATUS);
  assign sel_parerr  = (pkt_addr == ADDR_PARERR);

  assign mode_write    = op_write & sel_mode;
  assign chicken_write = op_write & sel_chicken;

  // ---------------------------------------------------------------------------
  // MODE and CHICKEN
  // ---------------------------------------------------------------------------
  // Each register is clocked only on its write strobe. The gate also opens
  // during reset so that the synchronous reset value is loaded.
  ild_clock_gate u_mode_gate (
    .clk         (clk),
    .enable      (mode_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (mode_clk)
  );

  always_ff @(posedge mode_clk) begin
    if (!rst_n) begin
      mode_q <= MODE_RESET;
    end else begin
      mode_q <= pkt_wdata[1:0];
    end
  end

  ild_clock_gate u_chicken_gate (
    .clk         (clk),
    .enable      (chicken_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (chicken_clk)
  );

  always_ff @(posedge chicken_clk) begin
    if (!rst_n) begin
      chicken_q <= '0;
    end else begin
      chicken_q <= pkt_wdata[CHICKEN_W-1:0];
    end
  end

  assign mode_next    = mode_write    ? pkt_wdata[1:0]           : mode_q;
  assign chicken_next = chicken_write ? pkt_wdata[CHICKEN_W-1:0] : chicken_q;

  // ---------------------------------------------------------------------------
  // PARERR clear
  // ---------------------------------------------------------------------------
  assign parerr_clear = op_write & sel_parerr & pkt_wdata[0];

  // ---------------------------------------------------------------------------
  // Read values
  // ---------------------------------------------------------------------------
  assign status_value = {{(RSP_W-1){1'b0}}, marks_valid_q};

  // A clearing write answers with the cleared value
  assign parerr_value = {parerr_set, parerr_overflow, parerr_quarter, parerr_way, parerr_valid}
                      & {RSP_W{parerr_valid & ~parerr_clear}};

  assign reg_value = ({RSP_W{sel_mode}}    & {{(RSP_W-2){1'b0}}, mode_next})
                   | ({RSP_W{sel_chicken}} & {{(RSP_W-CHICKEN_W){1'b0}}, chicken_next})
                   | ({RSP_W{sel_status}}  & status_value)
                   | ({RSP_W{sel_parerr}}  & parerr_value);

  // ---------------------------------------------------------------------------
  // Array init
  // ---------------------------------------------------------------------------
  // MARKS_VALID falls as soon as the packet executes. Every fetch is then
  // stale and reads nothing, so the earlier beats drain even from ways that
  // are fetched every cycle. The init then writes one address of all 16
  // arrays per cycle.
  assign init_start = init_wait_q & drained;
  assign init_done  = init_write_q & (init_addr_q == ARRAY_AW'(INIT_WORDS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_wait_q  <= 1'b0;
      init_write_q <= 1'b0;
      init_addr_q  <= '0;
    end else begin
      init_wait_q  <= op_init | (init_wait_q & ~drained);
      init_write_q <= init_start | (init_write_q & ~init_done);
      if (init_write_q) begin
        init_addr_q <= init_addr_q + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marks_valid_q <= 1'b0;
    end else if (op_init) begin
      marks_valid_q <= 1'b0;
    end else if (init_done) begin
      marks_valid_q <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Response
  // ---------------------------------------------------------------------------
  // Reserved operations and unused addresses answer zero. An init answers
  // with STATUS once MARKS_VALID is set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
      rsp_data_q  <= '0;
    end else begin
      rsp_valid_q <= (pkt_valid & ~op_init) | init_done;
      if (op_write | op_read) begin
        rsp_data_q <= reg_value;
      end else if (init_done) begin
        rsp_data_q <= RSP_W'(1) << STATUS_MARKS_VALID;
      end else begin
        rsp_data_q <= '0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------
  assign rsp_valid   = rsp_valid_q;
  assign rsp_data    = {{(REG_W-RSP_W){1'b0}}, rsp_data_q};
  assign mode        = mode_q;
  assign chicken     = chicken_q;
  assign marks_valid = marks_valid_q;
  assign busy        = init_wait_q | init_write_q;
  assign init_en     = init_write_q;
  assign init_addr   = init_addr_q;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_n) begin
      packet_while_busy: assert (!(pkt_valid && busy));
    end
  end

endmodule

`default_nettype wire
