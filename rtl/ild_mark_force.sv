// -----------------------------------------------------------------------------
// ild_mark_force.sv  Unresolved code forced onto the byte marks
// -----------------------------------------------------------------------------

`default_nettype none

module ild_mark_force
  import ild_pkg::*;
(
  input  logic [BEAT_BYTES-1:0] unresolved,
  input  logic [BEAT_BYTES-1:0] parity_flip,
  input  logic [BEAT_BYTES-1:0] decoded_begin,
  input  logic [BEAT_BYTES-1:0] decoded_end,
  input  logic [BEAT_BYTES-1:0] decoded_prefix,
  input  logic [BEAT_BYTES-1:0] decoded_parity,
  output logic [BEAT_BYTES-1:0] begin_mark,
  output logic [BEAT_BYTES-1:0] end_mark,
  output logic [BEAT_BYTES-1:0] prefix_mark,
  output logic [BEAT_BYTES-1:0] parity_mark
);

  // Three set marks give parity 1, inverted where injection applies
  assign begin_mark  = decoded_begin  | unresolved;
  assign end_mark    = decoded_end    | unresolved;
  assign prefix_mark = decoded_prefix | unresolved;
  assign parity_mark = (unresolved & ~parity_flip) | (~unresolved & decoded_parity);

endmodule

`default_nettype wire
