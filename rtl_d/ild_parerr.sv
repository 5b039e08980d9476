// -----------------------------------------------------------------------------
// ild_parerr.sv  PARERR log of the first parity error
// -----------------------------------------------------------------------------

`default_nettype none

module ild_parerr
  import ild_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // Parity errors at the fetch port
  input  logic             par_err,
  input  logic             par_upper,
  input  logic [WAY_W-1:0] par_way,
  input  logic             par_half,
  input  logic [SET_W-1:0] par_set,
  input  logic             par_err_late,

  // Clearing write
  input  logic             clear,

  // Fields
  output logic             log_valid,
  output logic [WAY_W-1:0] log_way,
  output logic [1:0]       log_quarter,
  output logic             log_overflow,
  output logic [SET_W-1:0] log_set
);

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------
  logic             valid_q;
  logic [WAY_W-1:0] way_q;
  logic [1:0]       quarter_q;
  logic [SET_W-1:0] set_q;
  logic             kept_q;
  logic             overflow_q;
  logic             hold;

  // ---------------------------------------------------------------------------
  // Entry
  // ---------------------------------------------------------------------------
  // WAY and the upper QUARTER bit follow the fetch in F2 until VALID is set,
  // and its error, known one cycle later, freezes them. A clear in the same
  // cycle as an error wins, and that error is not recorded. A clear also
  // releases the hold at once, so that the fetch in F2 is followed.
  assign hold = (valid_q | par_err) & ~clear;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= hold;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      way_q        <= par_way;
      quarter_q[1] <= par_half;
    end
    if (!valid_q) begin
      quarter_q[0] <= par_upper;
    end
  end

  // SET follows the set of the fetch in F3 while VALID is clear, as the lower
  // QUARTER bit does, so that the edge that sets VALID captures the set of
  // the same fetch as WAY and QUARTER.
  always_ff @(posedge clk) begin
    if (!valid_q) begin
      set_q <= par_set;
    end
  end

  // ---------------------------------------------------------------------------
  // Overflow
  // ---------------------------------------------------------------------------
  // OVERFLOW takes the error of the fetch that left F3 at the last edge, and
  // only when VALID was already set at that edge with no clear there, so that
  // the error that sets VALID does not set OVERFLOW too. A clear wins at its
  // own edge.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      kept_q     <= 1'b0;
      overflow_q <= 1'b0;
    end else begin
      kept_q     <= valid_q;
      overflow_q <= overflow_q | (par_err_late & kept_q);
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------
  assign log_valid    = valid_q;
  assign log_way      = way_q;
  assign log_quarter  = quarter_q;
  assign log_overflow = overflow_q;
  assign log_set      = set_q;

endmodule

`default_nettype wire
