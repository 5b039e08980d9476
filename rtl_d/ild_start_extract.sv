// -----------------------------------------------------------------------------
// ild_start_extract.sv  First four starts at or after the offset
// -----------------------------------------------------------------------------

`default_nettype none

module ild_start_extract (
  input  logic [31:0] begin_marks,
  input  logic [31:0] end_marks,
  input  logic [31:0] prefix_marks,
  input  logic [4:0]  offset,
  output logic [19:0] start_position,
  output logic [3:0]  start_valid
);

  // Saturating sum of two counts, thermometer coded (bit k: count above k)
  function automatic logic [3:0] count_add(input logic [3:0] low, input logic [3:0] high);
    count_add[0] = low[0] | high[0];
    count_add[1] = low[1] | high[1] | (low[0] & high[0]);
    count_add[2] = low[2] | high[2] | (low[1] & high[0]) | (low[0] & high[1]);
    count_add[3] = low[3] | high[3] | (low[2] & high[0]) | (low[1] & high[1]) | (low[0] & high[2]);
  endfunction

  logic [31:0] start;
  logic [31:0] in_range;
  logic [31:0] candidate;
  logic [3:0]  count [6][32];
  logic [31:0] first [4];

  // ---------------------------------------------------------------------------
  // Candidate starts
  // ---------------------------------------------------------------------------
  // A byte with begin, end and prefix all set carries the unresolved code.
  assign start = begin_marks & ~(end_marks & prefix_marks);

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      in_range[i] = 5'(i) >= offset;
    end
  end

  assign candidate = start & in_range;

  // ---------------------------------------------------------------------------
  // Running count, Sklansky prefix
  // ---------------------------------------------------------------------------
  // count[l][i] counts the candidates from the start of the aligned group of
  // 2**l bytes that holds byte i, up to byte i.
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      count[0][i] = {3'b000, candidate[i]};
    end

    for (int l = 0; l < 5; l++) begin
      for (int i = 0; i < 32; i++) begin
        if (((i >> l) & 1) == 1) begin
          count[l + 1][i] = count_add(count[l][((i >> l) << l) - 1], count[l][i]);
        end
        else begin
          count[l + 1][i] = count[l][i];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Position of the k-th start
  // ---------------------------------------------------------------------------
  // The k-th start is the byte at which the running count first exceeds k.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      first[k][0] = count[5][0][k];
      for (int i = 1; i < 32; i++) begin
        first[k][i] = count[5][i][k] & ~count[5][i - 1][k];
      end
    end
  end

  always_comb begin
    start_position = '0;
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 32; i++) begin
        start_position[5 * k +: 5] = start_position[5 * k +: 5] | ({5{first[k][i]}} & 5'(i));
      end
      start_valid[k] = count[5][31][k];
    end
  end

endmodule

`default_nettype wire
