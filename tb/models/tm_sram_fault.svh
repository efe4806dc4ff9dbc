// ============================================================================
// tm_sram_fault.svh -- stored-bit errors that the testbench plants
// ============================================================================

`ifndef TM_SRAM_FAULT_SVH
`define TM_SRAM_FAULT_SVH

package tm_sram_fault;

  typedef struct packed {
    logic [127:0] data;
    logic [63:0]  side;
  } flip_t;

  // The testbench queues one entry per cell. Every macro written at one
  // edge takes the same entry, so both data halves get the data flips and
  // the side macro the side flips. The bench plants entries only while its
  // cells are written one per cycle.
  flip_t   queued [$];
  flip_t   current;
  realtime current_time = -1.0;

  function automatic flip_t take(realtime now);
    if (now != current_time) begin
      current_time = now;
      current      = '0;
      if (queued.size() > 0) begin
        current = queued.pop_front();
      end
    end
    return current;
  endfunction

endpackage

`endif
