// -----------------------------------------------------------------------------
// fakeram_256x64.v  Overwriting model of the kit's 256x64 array
// -----------------------------------------------------------------------------
// For the project's own runs of the testbench (make bench-mutant). It has the
// pins of the kit's array. The kit's model ORs a write into the old word,
// which from the unknown start of a four-state run leaves every word unknown;
// a real array and sign-off's simulation overwrite it, as this model does.
// At a rising edge with ce_in high the addressed word is read, before a write
// at that edge lands; with ce_in low rd_out is unknown. An unknown we_in or
// address with ce_in high makes every word unknown.

module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [63:0] words [0:255];
  integer    i;

  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (we_in !== 1'b0 && we_in !== 1'b1 || ^addr_in === 1'bx) begin
        for (i = 0; i < 256; i = i + 1)
          words[i] <= 64'bx;
      end else if (we_in) begin
        words[addr_in] <= wd_in;
      end
      rd_out <= words[addr_in];
    end else begin
      rd_out <= 64'bx;
    end
  end

endmodule
