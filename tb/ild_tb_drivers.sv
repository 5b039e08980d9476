// -----------------------------------------------------------------------------
// ild_tb_drivers.sv  Fill channel and fetch port drivers
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

package ild_tb_drivers_pkg;

  import ild_tb_pkg::*;

  typedef struct {
    bit           valid;
    bit           cfg;
    bit           beat;
    bit           seq;
    logic [6:0]   set;
    logic [2:0]   way;
    logic [5:0]   entry;
    logic [255:0] data;
  } fill_pins_t;

  typedef struct {
    bit         valid;
    logic [6:0] set;
    logic [2:0] way;
    logic [5:0] offset;
  } fetch_pins_t;

  function automatic logic [255:0] random_data();
    logic [255:0] data;
    for (int i = 0; i < 8; i++)
      data[32*i +: 32] = $urandom;
    return data;
  endfunction

  // ---------------------------------------------------------------------------
  // Fill channel
  // ---------------------------------------------------------------------------
  // Presents queued transfers in order. A transfer stays presented until it
  // is accepted. Fields that the block must ignore carry random values.
  class ild_fill_driver;
    fill_item_t queue[$];
    bit         presenting;
    bit         junk;

    function new();
      presenting = 0;
      junk       = 1;
    endfunction

    function void push(fill_item_t item);
      queue.push_back(item);
    endfunction

    function void flush();
      queue.delete();
      presenting = 0;
    endfunction

    function bit idle();
      return queue.size() == 0;
    endfunction

    function int pending();
      return queue.size();
    endfunction

    function bit head_quiet();
      return queue.size() != 0 && queue[0].packet && queue[0].quiet;
    endfunction

    function fill_pins_t idle_pins();
      fill_pins_t pins;
      pins.valid = 0;
      pins.cfg   = junk ? 1'($urandom) : 1'b0;
      pins.beat  = junk ? 1'($urandom) : 1'b0;
      pins.seq   = junk ? 1'($urandom) : 1'b0;
      pins.set   = junk ? 7'($urandom) : 7'd0;
      pins.way   = junk ? 3'($urandom) : 3'd0;
      pins.entry = junk ? 6'($urandom) : 6'd0;
      pins.data  = junk ? random_data() : '0;
      return pins;
    endfunction

    function fill_pins_t item_pins(fill_item_t item);
      fill_pins_t pins;
      pins = idle_pins();
      pins.valid = 1;
      pins.cfg   = item.packet;
      if (item.packet) begin
        pins.data[1:0]   = 2'(item.op);
        pins.data[7:4]   = 4'(item.addr);
        pins.data[31:16] = item.wdata;
      end else begin
        pins.beat  = item.beat;
        pins.seq   = item.beat ? item.seq : pins.seq;
        pins.set   = 7'(item.set);
        pins.way   = 3'(item.way);
        pins.entry = item.beat ? pins.entry : 6'(item.entry);
        pins.data  = item.data;
      end
      return pins;
    endfunction

    // One cycle. ready is fill_ready in this cycle, so a presented transfer
    // is accepted at the edge that ends it when ready is high.
    function void drive(bit ready, bit quiet_ok, output fill_pins_t pins,
                        output bit accepted, output fill_item_t item);
      pins     = idle_pins();
      accepted = 0;
      item     = '{default: 0};
      if (queue.size() == 0)
        return;
      if (!presenting) begin
        if (queue[0].gap > 0) begin
          queue[0].gap--;
          return;
        end
        if (queue[0].packet && queue[0].quiet && !quiet_ok)
          return;
        presenting = 1;
      end
      item = queue[0];
      pins = item_pins(item);
      if (ready) begin
        accepted   = 1;
        presenting = 0;
        void'(queue.pop_front());
      end
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Fetch port
  // ---------------------------------------------------------------------------
  class ild_fetch_driver;
    fetch_req_t queue[$];
    bit         junk;

    function new();
      junk = 1;
    endfunction

    function void push(int set, int way, int offset, longint earliest = 0, bit must_check = 1);
      fetch_req_t req;
      req.set        = set;
      req.way        = way;
      req.offset     = offset;
      req.earliest   = earliest;
      req.must_check = must_check;
      queue.push_back(req);
    endfunction

    function void flush();
      queue.delete();
    endfunction

    function bit idle();
      return queue.size() == 0;
    endfunction

    function int pending();
      return queue.size();
    endfunction

    function void drive(longint cycle, bit hold, output fetch_pins_t pins,
                        output bit presented, output fetch_req_t req);
      pins.valid  = 0;
      pins.set    = junk ? 7'($urandom) : 7'd0;
      pins.way    = junk ? 3'($urandom) : 3'd0;
      pins.offset = junk ? 6'($urandom) : 6'd0;
      presented   = 0;
      req         = '{default: 0};
      if (hold || queue.size() == 0 || queue[0].earliest > cycle)
        return;
      req         = queue.pop_front();
      presented   = 1;
      pins.valid  = 1;
      pins.set    = 7'(req.set);
      pins.way    = 3'(req.way);
      pins.offset = 6'(req.offset);
    endfunction
  endclass

endpackage
