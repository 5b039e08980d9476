// -----------------------------------------------------------------------------
// ild_tb_array_monitor.sv  Write monitor bound to every mark array macro
// -----------------------------------------------------------------------------
// Compiled in the project's own runs of the testbench only, which pass
// +write_monitor (make bench-monitor, make bench-mutant). The bind below
// attaches the monitor to every fakeram_256x64 by the macro's module and pin
// names, so it holds in the RTL and in netlists alike. Sign-off's bench may
// not reach inside the design, so its runs leave this file out and judge the
// same tests at the ports.
//
// The monitor asserts that no array is written while a reset drops the beats
// in flight (the write lock of ild_tb_pkg) and reports every write to the
// bench's write log.

`timescale 1ns/1ps

module ild_tb_array_monitor
  import ild_tb_pkg::*;
(
  input logic        clk,
  input logic        ce,
  input logic        we,
  input logic [7:0]  addr,
  input logic [63:0] wdata
);

  int unsigned array_id;

  initial array_id = register_array_monitor();

  always @(posedge clk) begin
    if (write_locked(bench_cycle))
      no_write_after_reset: assert ((ce & we) === 1'b0)
        else bench_error($sformatf("array %0d written at edge %0d (address %0d, word %016h, enables %b%b) after the reset of cycle %0d dropped every beat in flight; writes are locked from edge %0d%s",
                                   array_id, bench_cycle, addr, wdata, ce, we, write_lock_reset, write_lock_from,
                                   write_lock_to == LOCK_OPEN ? " until a beat is accepted" :
                                                                $sformatf(" to edge %0d", write_lock_to)));
    if ((ce & we) === 1'b1)
      log_array_write(array_id, addr, wdata);
  end

endmodule

bind fakeram_256x64 ild_tb_array_monitor u_tb_write_monitor (
  .clk   (clk),
  .ce    (ce_in),
  .we    (we_in),
  .addr  (addr_in),
  .wdata (wd_in)
);
