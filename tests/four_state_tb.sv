// -----------------------------------------------------------------------------
// four_state_tb.sv  Known outputs after reset from power-up X
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module four_state_tb;

  localparam realtime HALF_PERIOD = 0.625ns;
  localparam int      MODE_RESET  = 2;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  logic          clk = 1'b0;
  logic          rst_n;
  logic          fill_valid;
  logic          fill_ready;
  logic          fill_cfg;
  logic          fill_beat;
  logic          fill_seq;
  logic [6:0]    fill_set;
  logic [2:0]    fill_way;
  logic [5:0]    fill_entry;
  logic [255:0]  fill_data;
  logic          rsp_valid;
  logic [15:0]   rsp_data;
  logic          fetch_valid;
  logic [6:0]    fetch_set;
  logic [2:0]    fetch_way;
  logic [5:0]    fetch_offset;
  logic          dec_valid;
  logic [31:0]   dec_begin;
  logic [31:0]   dec_end;
  logic [31:0]   dec_prefix;
  logic [19:0]   dec_start;
  logic [3:0]    dec_start_valid;
  logic          dec_parity_err;
  logic          dec_stale;
  logic          scan_en;
  logic [15:0]   scan_in;
  logic [15:0]   scan_out;

  sandnes_ild dut (.*);

  always #(HALF_PERIOD) clk = ~clk;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------
  int reset_cycles = 4;
  int idle_cycles  = 32;
  int flush_cycles = 512;
  int edges        = 0;
  int errors       = 0;
  int checked      = 0;

  always @(posedge clk) edges <= edges + 1;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // Outputs change on the rising edge, so they are read on the falling edge.
  // Every output but scan_out must be known in functional mode, since the
  // dec_* and rsp_data outputs are defined as 0 while their valid is low.
  // scan_out may show a data register there, so it is judged in shift alone.
  function automatic logic [140:0] functional_outputs();
    return {fill_ready, rsp_valid, rsp_data, dec_valid, dec_stale, dec_parity_err, dec_start_valid,
            dec_start, dec_begin, dec_end, dec_prefix};
  endfunction

  task automatic fail(input string what);
    errors++;
    if (errors <= 20)
      $display("FAIL edge %0d: %s", edges, what);
  endtask

  task automatic check_known(input string phase);
    checked++;
    if ($isunknown(functional_outputs()))
      fail($sformatf("%s: unknown output: fill_ready=%b rsp_valid=%b rsp_data=%h dec_valid=%b dec_stale=%b dec_parity_err=%b dec_start_valid=%b dec_start=%h dec_begin=%h dec_end=%h dec_prefix=%h",
                     phase, fill_ready, rsp_valid, rsp_data, dec_valid, dec_stale, dec_parity_err,
                     dec_start_valid, dec_start, dec_begin, dec_end, dec_prefix));
  endtask

  task automatic check_quiet(input string phase, input logic ready);
    check_known(phase);
    if (fill_ready !== ready)
      fail($sformatf("%s: fill_ready=%b, expected %b", phase, fill_ready, ready));
    if ({rsp_valid, rsp_data} !== '0)
      fail($sformatf("%s: rsp_valid=%b rsp_data=%h while no packet was sent", phase, rsp_valid, rsp_data));
    if ({dec_valid, dec_stale, dec_parity_err, dec_start_valid, dec_start, dec_begin, dec_end, dec_prefix} !== '0)
      fail($sformatf("%s: decoder outputs not 0 while no fetch was sent", phase));
  endtask

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------
  // Data inputs are left unknown whenever their valid is low.
  task automatic idle_inputs();
    fill_valid   = 1'b0;
    fill_cfg     = 1'bx;
    fill_beat    = 1'bx;
    fill_seq     = 1'bx;
    fill_set     = 'x;
    fill_way     = 'x;
    fill_entry   = 'x;
    fill_data    = 'x;
    fetch_valid  = 1'b0;
    fetch_set    = 'x;
    fetch_way    = 'x;
    fetch_offset = 'x;
    scan_en      = 1'b0;
    scan_in      = 'x;
  endtask

  int first_low_edge;
  int release_edge;
  int fetch_edge;
  int packet_edge;
  int answers;
  int responses;

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    void'($value$plusargs("flush_cycles=%d", flush_cycles));

    // Power-up, reset sampled low from the first edge. It acts two edges after
    // it is sampled, and holds until two edges after release.
    idle_inputs();
    rst_n = 1'b0;
    first_low_edge = 1;
    release_edge   = reset_cycles + 1;
    while (edges < release_edge + 2 + idle_cycles) begin
      @(negedge clk);
      if (edges == release_edge - 1)
        rst_n = 1'b1;
      if (edges >= first_low_edge + 2)
        check_quiet(edges > release_edge + 1 ? "idle" : "reset", edges > release_edge + 1);
    end
    $display("reset %0d cycles, idle %0d cycles: %0d samples, %0d errors", reset_cycles, idle_cycles, checked,
             errors);

    // A fetch while MARKS_VALID is clear is answered stale, and reads nothing
    fetch_valid  = 1'b1;
    fetch_set    = 7'd93;
    fetch_way    = 3'd5;
    fetch_offset = 6'd37;
    @(negedge clk);
    fetch_edge = edges;
    idle_inputs();
    answers = 0;
    repeat (8) begin
      @(negedge clk);
      check_known("fetch");
      if (dec_valid === 1'b1) begin
        answers++;
        if (edges != fetch_edge + 4)
          fail($sformatf("fetch answered after edge %0d, expected after edge %0d", edges, fetch_edge + 4));
        if (dec_stale !== 1'b1)
          fail("fetch after reset not answered stale");
        if ({dec_parity_err, dec_start_valid, dec_start, dec_begin, dec_end, dec_prefix} !== '0)
          fail("stale answer carries marks");
      end
    end
    if (answers != 1)
      fail($sformatf("%0d answers to one fetch", answers));
    $display("stale fetch: %0d answer(s), %0d errors so far", answers, errors);

    // A read of MODE returns its reset value, with every other packet bit unknown
    fill_valid      = 1'b1;
    fill_cfg        = 1'b1;
    fill_data[1:0]  = 2'd1;
    fill_data[7:4]  = 4'd0;
    for (int wait_cycles = 0; fill_ready !== 1'b1 && wait_cycles < 16; wait_cycles++)
      @(negedge clk);
    if (fill_ready !== 1'b1)
      fail("fill_ready stays low, the packet is not sent");
    @(negedge clk);
    packet_edge = edges;
    idle_inputs();
    responses = 0;
    repeat (8) begin
      @(negedge clk);
      check_known("packet");
      if (rsp_valid === 1'b1) begin
        responses++;
        if (edges < packet_edge + 1 || edges > packet_edge + 4)
          fail($sformatf("response after edge %0d to a packet accepted at edge %0d", edges, packet_edge));
        if (rsp_data !== 16'(MODE_RESET))
          fail($sformatf("MODE read as %h after reset", rsp_data));
      end
    end
    if (responses != 1)
      fail($sformatf("%0d responses to one packet", responses));
    $display("MODE read: %0d response(s), %0d errors so far", responses, errors);

    // Shift known bits through every chain, then scan_out must be known
    scan_en = 1'b1;
    scan_in = '0;
    repeat (flush_cycles) @(negedge clk);
    repeat (16) begin
      scan_in = ~scan_in;
      @(negedge clk);
      checked++;
      if ($isunknown(scan_out))
        fail($sformatf("shift: scan_out=%b after %0d flush cycles", scan_out, flush_cycles));
    end
    $display("shift: %0d flush cycles, %0d errors so far", flush_cycles, errors);

    if (errors != 0) begin
      $error("four-state check failed: %0d errors in %0d samples", errors, checked);
      $display("FOUR-STATE FAIL");
    end else
      $display("FOUR-STATE PASS: %0d samples", checked);
    $finish;
  end

  // Watchdog
  initial begin
    #(10us);
    $error("four-state check timed out");
    $finish;
  end

endmodule
