// ============================================================================
// tm_ref_model.sv -- reference model of the slice for the testbench
// ============================================================================

package tm_ref_model;

  import tm_pkg::*;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam int REG_ID              = 'h000;
  localparam int REG_BANK_ENABLE     = 'h001;
  localparam int REG_WATCHDOG_PERIOD = 'h002;
  localparam int REG_ERROR_INJECT    = 'h003;
  localparam int REG_ERROR_STATUS    = 'h004;
  localparam int REG_FREE_COUNT      = 'h005;
  localparam int REG_ADMIT_EXPONENT  = 'h010;
  localparam int REG_PFC_HIGH        = 'h020;
  localparam int REG_PFC_LOW         = 'h028;
  localparam int REG_CREDIT_LIMIT    = 'h040;
  localparam int REG_QUEUE_LENGTH    = 'h080;
  localparam int REG_DROP_ADMIT      = 'h0A0;
  localparam int REG_DROP_NO_CELL    = 'h0A1;
  localparam int REG_DROP_LINK_FULL  = 'h0A2;
  localparam int REG_DROP_MGMT       = 'h0A3;
  localparam int REG_ECC_CORRECTED   = 'h0A4;
  localparam int REG_ECC_UNCORRECT   = 'h0A5;
  localparam int REG_LINK_LOST       = 'h0A6;
  localparam int REG_DRAINED         = 'h0A7;
  localparam int REG_CREDIT_COUNT    = 'h0C0;

  localparam int unsigned ID_VALUE     = 32'h46544D31;
  localparam int          LIMIT_RESET  = 32;
  localparam int          HIGH_RESET   = 1024;
  localparam int          LOW_RESET    = 768;
  localparam int          MAX_PACKETS  = 262144;

  // ==========================================================================
  // Packet records
  // ==========================================================================

  typedef enum int {
    PKT_OFFERING,
    PKT_OFFERED,
    PKT_SENDING,
    PKT_DONE,
    PKT_CUT,
    PKT_SKIPPED,
    PKT_REFUSED,
    PKT_VOID
  } pkt_state_e;

  typedef struct {
    int         ingress;
    int         egress;
    int         prio;
    int         cells;
    int         epoch;
    int         sent;
    int         delivered;
    int         eop_cycle;
    int         window_cells;
    int         error_cell;
    pkt_state_e state;
  } packet_t;

  // ==========================================================================
  // Cell contents
  // ==========================================================================

  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // Word 0 is the packet number and word 1 its cell index and header, so a
  // cell seen at egress names its own packet.
  function automatic logic [CELL_BITS-1:0] cell_data(int id, int index, int ingress, int egress,
                                                     int prio, int cells);
    logic [CELL_BITS-1:0] data;
    data[31:0]  = 32'(id);
    data[47:32] = 16'(index);
    data[49:48] = 2'(ingress);
    data[51:50] = 2'(egress);
    data[54:52] = 3'(prio);
    data[55]    = 1'b1;
    data[63:56] = 8'(cells);
    for (int w = 2; w < CELL_BITS / 32; w++) begin
      data[32*w +: 32] = mix32(32'(id * 16 + w) ^ (32'(index) << 24));
    end
    return data;
  endfunction

  function automatic logic [BYTES_W-1:0] cell_bytes(int id, int index, int cells);
    logic [31:0] hash;
    hash = mix32(32'(id) ^ 32'h5a5a0000);
    if (index == cells - 1) begin
      return hash[BYTES_W-1:0];
    end
    return '1;
  endfunction

  function automatic bit mapped(int addr);
    if (addr >= 'h000 && addr <= 'h005) return 1;
    if (addr >= 'h010 && addr <= 'h017) return 1;
    if (addr >= 'h020 && addr <= 'h02F) return 1;
    if (addr >= 'h040 && addr <= 'h05F) return 1;
    if (addr >= 'h080 && addr <= 'h09F) return 1;
    if (addr >= 'h0A0 && addr <= 'h0A7) return 1;
    if (addr >= 'h0C0 && addr <= 'h0DF) return 1;
    return 0;
  endfunction

  // ==========================================================================
  // Read path timing
  // ==========================================================================

  localparam int K_GRANT     = 4;
  localparam int READ_CYCLES = 10;
  localparam int FLIGHT_CAP  = 20;

  // Cycle in which the cell released by a credit on cr_ in cycle t reaches
  // eg_valid, when nothing else competes for its port or channel. Cells
  // released by credits in consecutive cycles follow one a cycle.
  function automatic int release_arrival(int credit_cycle, int index);
    return credit_cycle + K_GRANT + READ_CYCLES + index;
  endfunction

  // Smallest credit limit per queue with which a port can hold FLIGHT_CAP
  // cells granted and not yet in eg_, for a MAC that returns a credit
  // mac_delay cycles after it sees the cell
  function automatic int min_credit_limit(int mac_delay);
    return FLIGHT_CAP + mac_delay + K_GRANT;
  endfunction

  // ==========================================================================
  // Model
  // ==========================================================================

  class tm_model;

    // Packets and queue order
    packet_t pkt[];
    int      next_id;
    int      order[QUEUES][$];
    int      epoch;

    // Exact mode: admission and occupancy are predicted cell by cell
    bit      exact;
    int      qlen[QUEUES];
    int      held[PORTS][PRIOS];
    int      free_cells;
    bit      xoff[PORTS][PRIOS];
    int      drop_admit;

    // Cells per ingress port and priority that may still be in the buffer,
    // an upper bound on the PFC count in every mode
    int      pending[PORTS][PRIOS];

    // Read-write registers
    int unsigned bank_enable;
    int unsigned watchdog_period;
    int unsigned error_inject;
    int unsigned exponent[PRIOS];
    int unsigned pfc_high[PRIOS];
    int unsigned pfc_low[PRIOS];
    int unsigned credit_limit[QUEUES];

    function new();
      pkt = new[MAX_PACKETS];
      next_id = 1;
      epoch = 0;
      exact = 0;
      reset();
    endfunction

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------

    function void reset();
      for (int q = 0; q < QUEUES; q++) begin
        order[q].delete();
        qlen[q] = 0;
        credit_limit[q] = LIMIT_RESET;
      end
      for (int i = 0; i < PORTS; i++) begin
        for (int p = 0; p < PRIOS; p++) begin
          held[i][p]    = 0;
          xoff[i][p]    = 0;
          pending[i][p] = 0;
        end
      end
      for (int p = 0; p < PRIOS; p++) begin
        exponent[p] = 0;
        pfc_high[p] = HIGH_RESET;
        pfc_low[p]  = LOW_RESET;
      end
      free_cells      = CELLS;
      drop_admit      = 0;
      bank_enable     = 32'h0000FFFF;
      watchdog_period = 0;
      error_inject    = 0;
    endfunction

    // Packets of an older epoch can no longer be delivered
    function void new_epoch();
      for (int id = 1; id < next_id; id++) begin
        if (pkt[id].epoch == epoch && pkt[id].state != PKT_DONE) begin
          pkt[id].state = PKT_VOID;
        end
      end
      epoch++;
      reset();
    endfunction

    // ------------------------------------------------------------------------
    // Offered traffic
    // ------------------------------------------------------------------------

    function int add_packet(int ingress, int egress, int prio, int cells);
      int id;
      id = next_id;
      if (id >= MAX_PACKETS) begin
        return 0;
      end
      next_id++;
      pkt[id].ingress      = ingress;
      pkt[id].egress       = egress;
      pkt[id].prio         = prio;
      pkt[id].cells        = cells;
      pkt[id].epoch        = epoch;
      pkt[id].sent         = 0;
      pkt[id].delivered    = 0;
      pkt[id].eop_cycle    = 0;
      pkt[id].window_cells = 0;
      pkt[id].error_cell   = -1;
      pkt[id].state        = PKT_OFFERING;
      return id;
    endfunction

    // Admission on the start cell, from settled queue and free counts
    function bit admit(int id);
      int q;
      int e;
      longint limit;
      q = 8 * pkt[id].egress + pkt[id].prio;
      e = int'(signed'(4'(exponent[pkt[id].prio])));
      if (e >= 0) begin
        limit = longint'(free_cells) << e;
      end else begin
        limit = longint'(free_cells) >> (-e);
      end
      return longint'(qlen[q]) < limit;
    endfunction

    function void cell_offered(int id, int cycle, bit in_window);
      int q;
      if (pkt[id].state == PKT_VOID) begin
        return;
      end
      if (pkt[id].sent == 0 && exact) begin
        if (!admit(id)) begin
          pkt[id].state = PKT_REFUSED;
          drop_admit += pkt[id].cells;
        end
      end
      pkt[id].sent++;
      if (pkt[id].state != PKT_REFUSED) begin
        pending[pkt[id].ingress][pkt[id].prio]++;
      end
      if (in_window) begin
        pkt[id].window_cells++;
      end
      if (exact && pkt[id].state != PKT_REFUSED) begin
        q = 8 * pkt[id].egress + pkt[id].prio;
        qlen[q]++;
        free_cells--;
        held_change(pkt[id].ingress, pkt[id].prio, 1);
      end
      if (pkt[id].sent == pkt[id].cells) begin
        pkt[id].eop_cycle = cycle;
        if (pkt[id].state == PKT_OFFERING) begin
          pkt[id].state = PKT_OFFERED;
          order[8 * pkt[id].egress + pkt[id].prio].push_back(id);
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Flow control
    // ------------------------------------------------------------------------

    function void held_change(int ingress, int prio, int delta);
      held[ingress][prio] += delta;
      if (held[ingress][prio] < 0) begin
        held[ingress][prio] = 0;
      end
      update_xoff(ingress, prio);
    endfunction

    function void update_xoff(int ingress, int prio);
      if (held[ingress][prio] > int'(pfc_high[prio])) begin
        xoff[ingress][prio] = 1;
      end else if (held[ingress][prio] <= int'(pfc_low[prio])) begin
        xoff[ingress][prio] = 0;
      end
    endfunction

    function logic [PORTS*PRIOS-1:0] xoff_vector();
      logic [PORTS*PRIOS-1:0] v;
      for (int i = 0; i < PORTS; i++) begin
        for (int p = 0; p < PRIOS; p++) begin
          v[8*i+p] = xoff[i][p];
        end
      end
      return v;
    endfunction

    // ------------------------------------------------------------------------
    // Egress
    // ------------------------------------------------------------------------

    // A start cell: every packet spliced ahead of it in its queue is gone.
    // Returns the number of packets skipped, or -1 if the packet is not
    // waiting in that queue at all.
    function int start_packet(int q, int id);
      int k;
      k = -1;
      foreach (order[q][j]) begin
        if (order[q][j] == id) begin
          k = j;
          break;
        end
      end
      if (k < 0) begin
        return -1;
      end
      for (int j = 0; j < k; j++) begin
        lose(order[q][j], PKT_SKIPPED);
      end
      for (int j = 0; j <= k; j++) begin
        void'(order[q].pop_front());
      end
      pkt[id].state = PKT_SENDING;
      return k;
    endfunction

    // A packet that will send no more cells
    function void lose(int id, pkt_state_e state);
      pending[pkt[id].ingress][pkt[id].prio] -= pkt[id].sent - pkt[id].delivered;
      pkt[id].state = state;
    endfunction

    // A cell left the buffer
    function void cell_freed(int id);
      int q;
      pkt[id].delivered++;
      pending[pkt[id].ingress][pkt[id].prio]--;
      if (exact) begin
        q = 8 * pkt[id].egress + pkt[id].prio;
        qlen[q]--;
        free_cells++;
        held_change(pkt[id].ingress, pkt[id].prio, -1);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    // Value after a write to a read-write register; known is 0 for others
    function int unsigned write_value(int addr, int unsigned data, output bit known);
      known = 1;
      if (addr == REG_BANK_ENABLE) begin
        bank_enable = data & 32'hFFFF;
        return bank_enable;
      end
      if (addr == REG_WATCHDOG_PERIOD) begin
        watchdog_period = data & 32'hFFFF;
        return watchdog_period;
      end
      if (addr == REG_ERROR_INJECT) begin
        error_inject = data & 32'h13;
        return error_inject;
      end
      if (addr >= REG_ADMIT_EXPONENT && addr < REG_ADMIT_EXPONENT + PRIOS) begin
        exponent[addr - REG_ADMIT_EXPONENT] = data & 32'hF;
        return exponent[addr - REG_ADMIT_EXPONENT];
      end
      if (addr >= REG_PFC_HIGH && addr < REG_PFC_HIGH + PRIOS) begin
        pfc_high[addr - REG_PFC_HIGH] = data & 32'h1FFF;
        for (int i = 0; i < PORTS; i++) begin
          update_xoff(i, addr - REG_PFC_HIGH);
        end
        return pfc_high[addr - REG_PFC_HIGH];
      end
      if (addr >= REG_PFC_LOW && addr < REG_PFC_LOW + PRIOS) begin
        pfc_low[addr - REG_PFC_LOW] = data & 32'h1FFF;
        for (int i = 0; i < PORTS; i++) begin
          update_xoff(i, addr - REG_PFC_LOW);
        end
        return pfc_low[addr - REG_PFC_LOW];
      end
      if (addr >= REG_CREDIT_LIMIT && addr < REG_CREDIT_LIMIT + QUEUES) begin
        credit_limit[addr - REG_CREDIT_LIMIT] = data & 32'hFF;
        return credit_limit[addr - REG_CREDIT_LIMIT];
      end
      if (addr == REG_ID) begin
        return ID_VALUE;
      end
      if (!mapped(addr)) begin
        return 0;
      end
      known = 0;
      return 0;
    endfunction

    // Value of a register that the model holds; known is 0 for status
    function int unsigned read_value(int addr, output bit known);
      known = 1;
      if (addr == REG_ID) return ID_VALUE;
      if (addr == REG_BANK_ENABLE) return bank_enable;
      if (addr == REG_WATCHDOG_PERIOD) return watchdog_period;
      if (addr >= REG_ADMIT_EXPONENT && addr < REG_ADMIT_EXPONENT + PRIOS) begin
        return exponent[addr - REG_ADMIT_EXPONENT];
      end
      if (addr >= REG_PFC_HIGH && addr < REG_PFC_HIGH + PRIOS) begin
        return pfc_high[addr - REG_PFC_HIGH];
      end
      if (addr >= REG_PFC_LOW && addr < REG_PFC_LOW + PRIOS) begin
        return pfc_low[addr - REG_PFC_LOW];
      end
      if (addr >= REG_CREDIT_LIMIT && addr < REG_CREDIT_LIMIT + QUEUES) begin
        return credit_limit[addr - REG_CREDIT_LIMIT];
      end
      if (!mapped(addr)) return 0;
      if (exact) begin
        if (addr == REG_FREE_COUNT) return free_cells;
        if (addr >= REG_QUEUE_LENGTH && addr < REG_QUEUE_LENGTH + QUEUES) begin
          return qlen[addr - REG_QUEUE_LENGTH];
        end
        if (addr == REG_DROP_ADMIT) return drop_admit;
      end
      known = 0;
      return 0;
    endfunction

    // ------------------------------------------------------------------------
    // Accounting
    // ------------------------------------------------------------------------

    // Cells of this epoch's packets that never reached egress
    function int undelivered_cells();
      int total;
      total = 0;
      for (int id = 1; id < next_id; id++) begin
        if (pkt[id].epoch == epoch && pkt[id].state != PKT_VOID) begin
          total += pkt[id].cells - pkt[id].delivered;
        end
      end
      return total;
    endfunction

    function int offered_cells();
      int total;
      total = 0;
      for (int id = 1; id < next_id; id++) begin
        if (pkt[id].epoch == epoch && pkt[id].state != PKT_VOID) begin
          total += pkt[id].cells;
        end
      end
      return total;
    endfunction

    function int window_accepted();
      int total;
      total = 0;
      for (int id = 1; id < next_id; id++) begin
        if (pkt[id].state == PKT_DONE) begin
          total += pkt[id].window_cells;
        end
      end
      return total;
    endfunction

  endclass

endpackage
