// -----------------------------------------------------------------------------
// ild_reset.sv  Reset pin and distribution registers
// -----------------------------------------------------------------------------

`default_nettype none

module ild_reset (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst_n,
  output logic active
);

  logic rst_pin_n_q;
  logic rst_dist_n_q;
  logic active_q;

  // Pin and distribution stages
  // The distribution register drives the whole reset tree, so synthesis may
  // replicate it. Its latency must stay fixed at one cycle.
  always_ff @(posedge clk) begin
    rst_pin_n_q  <= rst_pin_n;
    rst_dist_n_q <= rst_pin_n_q;
  end

  // Out of reset one cycle after the tree releases
  always_ff @(posedge clk) begin
    active_q <= rst_dist_n_q;
  end

  assign rst_n  = rst_dist_n_q;
  assign active = active_q;

endmodule

`default_nettype wire
