// -----------------------------------------------------------------------------
// ild_row_pick.sv  Last gate of the start-chain loop
// -----------------------------------------------------------------------------

`default_nettype none

module ild_row_pick
  import ild_pkg::*;
(
  input  logic                  take_chain,
  input  logic                  take_entry,
  input  logic [BEAT_BYTES-1:0] chain_start,
  input  logic [3:0]            chain_carry,
  input  logic [BEAT_BYTES-1:0] entry_start,
  input  logic [3:0]            entry_carry,
  output logic [BEAT_BYTES-1:0] next_start,
  output logic [3:0]            next_carry
);

  assign next_start = (chain_start & {BEAT_BYTES{take_chain}}) | (entry_start & {BEAT_BYTES{take_entry}});
  assign next_carry = (chain_carry & {4{take_chain}})         | (entry_carry & {4{take_entry}});

endmodule

`default_nettype wire
