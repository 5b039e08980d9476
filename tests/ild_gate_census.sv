// -----------------------------------------------------------------------------
// ild_gate_census.sv  Arrays accessed and clocked per cycle
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module ild_gate_census
  import ild_pkg::*;
(
  input logic                            clk,
  input logic                            rst_int_n,
  input logic                            init_en,
  input logic [NUM_WAYS-1:0]             gate_enable,
  input logic [NUM_WAYS-1:0]             array_ce,
  input logic [NUM_WAYS-1:0]             fetch_request,
  input logic [NUM_WAYS-1:0]             way_held,
  input logic [NUM_WAYS-1:0]             even_ce_in,
  input logic [NUM_WAYS-1:0]             odd_ce_in
);

  localparam int ARRAYS_PER_WAY = 2;
  localparam int REPORTED_ERRORS = 10;

  // The way gates' enables, as the gates sample them
  logic [NUM_WAYS-1:0] enable;

  assign enable = gate_enable;

  // Open gates whose two arrays both have ce_in low
  logic [NUM_WAYS-1:0] idle;

  assign idle = enable & ~(even_ce_in | odd_ce_in);

  // ---------------------------------------------------------------------------
  // Counts per cycle
  // ---------------------------------------------------------------------------
  longint cycles;
  longint init_cycles;
  longint ce_edges;
  longint ce_edges_outside_init;
  longint open_edges;
  longint open_edges_outside_init;
  int     ce_max;
  int     open_max;
  int     ce_max_outside_init;
  int     open_max_outside_init;
  longint violations;

  longint idle_cycles;
  longint idle_cycles_outside_init;
  longint idle_gates;
  longint idle_gates_outside_init;
  longint idle_gates_fetch;
  longint idle_gates_held;

  initial begin
    cycles                   = 0;
    init_cycles              = 0;
    ce_edges                 = 0;
    ce_edges_outside_init    = 0;
    open_edges               = 0;
    open_edges_outside_init  = 0;
    ce_max                   = 0;
    open_max                 = 0;
    ce_max_outside_init      = 0;
    open_max_outside_init    = 0;
    violations               = 0;
    idle_cycles              = 0;
    idle_cycles_outside_init = 0;
    idle_gates               = 0;
    idle_gates_outside_init  = 0;
    idle_gates_fetch         = 0;
    idle_gates_held          = 0;
  end

  // Values before the edge, as the arrays and the gates see them. A plain
  // $error is used because the bench turns assertions off until its cycle 4.
  always @(posedge clk) begin
    int ce_arrays;
    int open_arrays;
    int idle_ways;
    if (rst_int_n === 1'b1) begin
      if ($isunknown({array_ce, enable, init_en, fetch_request, way_held, even_ce_in, odd_ce_in})) begin
        violations++;
        if (violations <= REPORTED_ERRORS)
          $error("census: unknown access or enable at %0.3f ns: array_ce %b, enable %b, init_en %b, ce_in %b %b",
                 $realtime, array_ce, enable, init_en, even_ce_in, odd_ce_in);
      end else begin
        ce_arrays   = ARRAYS_PER_WAY * $countones(array_ce);
        open_arrays = ARRAYS_PER_WAY * $countones(enable);
        idle_ways   = $countones(idle);
        cycles++;
        ce_edges   += ce_arrays;
        open_edges += open_arrays;
        idle_gates += idle_ways;
        if (idle_ways != 0)
          idle_cycles++;
        if (init_en)
          init_cycles++;
        else begin
          ce_edges_outside_init   += ce_arrays;
          open_edges_outside_init += open_arrays;
          idle_gates_outside_init += idle_ways;
          if (idle_ways != 0)
            idle_cycles_outside_init++;
          if (ce_arrays > ce_max_outside_init)
            ce_max_outside_init = ce_arrays;
          if (open_arrays > open_max_outside_init)
            open_max_outside_init = open_arrays;
        end
        if (ce_arrays > ce_max)
          ce_max = ce_arrays;
        if (open_arrays > open_max)
          open_max = open_arrays;

        // What held each idle gate open. A gate-cycle with both a fetch and
        // a held beat of its way counts under both.
        idle_gates_fetch += $countones(idle & fetch_request);
        idle_gates_held  += $countones(idle & way_held);

        // Access only behind an open gate
        if ((array_ce & ~enable) != '0) begin
          violations++;
          if (violations <= REPORTED_ERRORS)
            $error("census: array_ce %b outside the gate enable %b at %0.3f ns", array_ce, enable, $realtime);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Report
  // ---------------------------------------------------------------------------
  function automatic string mean(longint edges, longint count);
    return count == 0 ? "none" : $sformatf("%0.3f", real'(edges) / real'(count));
  endfunction

  final begin
    $display("CENSUS cycles %0d", cycles);
    $display("CENSUS init_cycles %0d", init_cycles);
    $display("CENSUS ce_arrays mean %s max %0d mean_outside_init %s max_outside_init %0d array_edges %0d",
             mean(ce_edges, cycles), ce_max, mean(ce_edges_outside_init, cycles - init_cycles),
             ce_max_outside_init, ce_edges);
    $display("CENSUS open_arrays mean %s max %0d mean_outside_init %s max_outside_init %0d array_edges %0d",
             mean(open_edges, cycles), open_max, mean(open_edges_outside_init, cycles - init_cycles),
             open_max_outside_init, open_edges);
    $display("CENSUS ungated_array_edges %0d", longint'(ARRAYS_PER_WAY * NUM_WAYS) * cycles);
    $display("CENSUS violations %0d", violations);
    $display("CENSUS idle_cycles total %0d outside_init %0d", idle_cycles, idle_cycles_outside_init);
    $display("CENSUS idle_gates total %0d outside_init %0d fetch %0d held %0d", idle_gates,
             idle_gates_outside_init, idle_gates_fetch, idle_gates_held);
    if (cycles == 0)
      $error("census: no cycle counted");
    if (violations != 0)
      $error("census: %0d cycles with an access outside the gate enable or an unknown value", violations);
  end

endmodule

// The ce_in pins of the macros, way 7 first
bind sandnes_ild ild_gate_census u_gate_census (
  .clk           (clk),
  .rst_int_n     (rst_int_n),
  .init_en       (init_en),
  .gate_enable   (u_array_bank.gate_enable),
  .array_ce      (u_array_bank.array_ce),
  .fetch_request (u_array_bank.rd_request),
  .way_held      (u_array_bank.wr_held),
  .even_ce_in    ({u_array_bank.u_array_e7.u_ram.ce_in, u_array_bank.u_array_e6.u_ram.ce_in,
                   u_array_bank.u_array_e5.u_ram.ce_in, u_array_bank.u_array_e4.u_ram.ce_in,
                   u_array_bank.u_array_e3.u_ram.ce_in, u_array_bank.u_array_e2.u_ram.ce_in,
                   u_array_bank.u_array_e1.u_ram.ce_in, u_array_bank.u_array_e0.u_ram.ce_in}),
  .odd_ce_in     ({u_array_bank.u_array_o7.u_ram.ce_in, u_array_bank.u_array_o6.u_ram.ce_in,
                   u_array_bank.u_array_o5.u_ram.ce_in, u_array_bank.u_array_o4.u_ram.ce_in,
                   u_array_bank.u_array_o3.u_ram.ce_in, u_array_bank.u_array_o2.u_ram.ce_in,
                   u_array_bank.u_array_o1.u_ram.ce_in, u_array_bank.u_array_o0.u_ram.ce_in})
);
