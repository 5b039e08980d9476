// -----------------------------------------------------------------------------
// scan_shift_tb.sv  Shift random patterns through every scan chain
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  // CHAINS, MAX_LENGTH, CHAIN_LENGTH and CHAIN_INVERTS, traced from the netlist
  `include "scan_chains.svh"

  localparam realtime HALF_PERIOD = 5ns;
  localparam int      PATTERN     = 512;
  localparam int      CYCLES      = MAX_LENGTH + PATTERN;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  logic          clk = 1'b0;
  logic          rst_n = 1'b1;
  logic          fill_valid = 1'b0;
  logic          fill_ready;
  logic          fill_cfg = 1'b0;
  logic          fill_beat = 1'b0;
  logic          fill_seq = 1'b0;
  logic [6:0]    fill_set = '0;
  logic [2:0]    fill_way = '0;
  logic [5:0]    fill_entry = '0;
  logic [255:0]  fill_data = '0;
  logic          rsp_valid;
  logic [15:0]   rsp_data;
  logic          fetch_valid = 1'b0;
  logic [6:0]    fetch_set = '0;
  logic [2:0]    fetch_way = '0;
  logic [5:0]    fetch_offset = '0;
  logic          dec_valid;
  logic [31:0]   dec_begin;
  logic [31:0]   dec_end;
  logic [31:0]   dec_prefix;
  logic [19:0]   dec_start;
  logic [3:0]    dec_start_valid;
  logic          dec_parity_err;
  logic          dec_stale;
  logic          scan_en = 1'b1;
  logic [15:0]   scan_in = '0;
  logic [15:0]   scan_out;

  sandnes_ild dut (.*);

  always #(HALF_PERIOD) clk = ~clk;

  // ---------------------------------------------------------------------------
  // Patterns and captured outputs
  // ---------------------------------------------------------------------------
  bit sent     [CHAINS][CYCLES];
  bit received [CHAINS][CYCLES];

  function automatic string polarity(bit inverts);
    return inverts ? "inverted" : "true";
  endfunction

  // Mismatches when the chain is taken as `length` flops with `inverts` polarity.
  // After the edge that captures bit k, the last flop holds bit k - length + 1.
  function automatic int mismatches(int chain, int length, bit inverts);
    int count = 0;
    for (int k = length - 1; k < CYCLES; k++)
      if (received[chain][k] != (sent[chain][k - length + 1] ^ inverts))
        count++;
    return count;
  endfunction

  int seed = 1;
  int failures = 0;
  int errors;
  bit found;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++)
      for (int k = 0; k < CYCLES; k++)
        sent[chain][k] = 1'($urandom);

    // Inputs change on the falling edge, outputs are read on the next one
    @(negedge clk);
    for (int k = 0; k < CYCLES; k++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = sent[chain][k];
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++)
        received[chain][k] = scan_out[chain];
    end

    // Each chain against its traced length and polarity
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors = mismatches(chain, CHAIN_LENGTH[chain], CHAIN_INVERTS[chain]);
      if (errors == 0) begin
        $display("chain %2d: %0d bits arrived intact after %0d shift cycles, %s", chain,
                 CYCLES - CHAIN_LENGTH[chain] + 1, CHAIN_LENGTH[chain], polarity(CHAIN_INVERTS[chain]));
        continue;
      end
      failures++;
      found = 1'b0;
      for (int length = 1; length <= MAX_LENGTH + PATTERN / 2 && !found; length++)
        for (int inverts = 0; inverts < 2 && !found; inverts++)
          if (mismatches(chain, length, 1'(inverts)) == 0) begin
            $display("chain %2d: FAIL, expected after %0d cycles %s, the pattern arrives after %0d cycles %s",
                     chain, CHAIN_LENGTH[chain], polarity(CHAIN_INVERTS[chain]), length, polarity(1'(inverts)));
            found = 1'b1;
          end
      if (!found)
        $display("chain %2d: FAIL, %0d of %0d bits wrong, and no shift length reproduces the pattern", chain,
                 errors, CYCLES - CHAIN_LENGTH[chain] + 1);
    end

    if (failures != 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
      $error("scan shift failed");
    end else
      $display("SCAN SHIFT PASS: %0d chains, %0d cycles", CHAINS, CYCLES);
    $finish;
  end

endmodule
