// ============================================================================
// tm_slice_tb.sv -- self-checking testbench of the slice
// ============================================================================

module tm_slice_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import tm_pkg::*;
  import tm_ref_model::*;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic                       clk;
  logic                       rst_n;
  logic [PORTS-1:0]           in_valid;
  logic [PORTS-1:0]           in_sop;
  logic [PORTS-1:0]           in_eop;
  logic [PORTS*BYTES_W-1:0]   in_bytes;
  logic [PORTS*PRIO_W-1:0]    in_prio;
  logic [PORTS*PORT_W-1:0]    in_dest;
  logic [PORTS*CELL_BITS-1:0] in_data;
  logic                       in_cfg;
  logic [PORTS*PRIOS-1:0]     pfc_xoff;
  logic [PORTS-1:0]           eg_valid;
  logic [PORTS-1:0]           eg_sop;
  logic [PORTS-1:0]           eg_eop;
  logic [PORTS*BYTES_W-1:0]   eg_bytes;
  logic [PORTS*PRIO_W-1:0]    eg_prio;
  logic [PORTS-1:0]           eg_err;
  logic [PORTS*CELL_BITS-1:0] eg_data;
  logic                       eg_cfg;
  logic [PORTS-1:0]           cr_valid;
  logic [PORTS*PRIO_W-1:0]    cr_prio;
  logic                       scan_en;
  logic [SCAN_SLICE-1:0]      scan_in;
  logic [SCAN_SLICE-1:0]      scan_out;

  tm_slice dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (in_valid),
    .in_sop   (in_sop),
    .in_eop   (in_eop),
    .in_bytes (in_bytes),
    .in_prio  (in_prio),
    .in_dest  (in_dest),
    .in_data  (in_data),
    .in_cfg   (in_cfg),
    .pfc_xoff (pfc_xoff),
    .eg_valid (eg_valid),
    .eg_sop   (eg_sop),
    .eg_eop   (eg_eop),
    .eg_bytes (eg_bytes),
    .eg_prio  (eg_prio),
    .eg_err   (eg_err),
    .eg_data  (eg_data),
    .eg_cfg   (eg_cfg),
    .cr_valid (cr_valid),
    .cr_prio  (cr_prio),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // ==========================================================================
  // Run control
  // ==========================================================================

  localparam int MAX_CYCLES    = 180000;
  localparam int MAX_ERRORS    = 30;
  localparam int MGMT_TIMEOUT  = 3000;
  localparam int REPLY_LATENCY = 64;
  localparam int DRAINED_PAST  = 17000;

  real         period_ns;
  string       test_name;
  int unsigned seed;
  int unsigned rng_state;
  int unsigned mac_state;
  int          cycle;
  int          errors;
  tm_model     model;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic int unsigned rand32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % 32'(high - low + 1));
  endfunction

  // Credit delays and ignored fields draw from a stream of their own, so
  // that the offered traffic does not depend on what the design sends back
  function automatic int unsigned side32();
    mac_state = mac_state ^ (mac_state << 13);
    mac_state = mac_state ^ (mac_state >> 17);
    mac_state = mac_state ^ (mac_state << 5);
    return mac_state;
  endfunction

  function automatic int queue_of(int egress, int prio);
    return 8 * egress + prio;
  endfunction

  // First packet from number first on that goes to queue q
  function automatic int find_packet(int first, int q);
    for (int id = first; id < model.next_id; id++) begin
      if (queue_of(model.pkt[id].egress, model.pkt[id].prio) == q) begin
        return id;
      end
    end
    return 0;
  endfunction

  // ==========================================================================
  // Clock
  // ==========================================================================

  initial begin
    clk = 1'b0;
    period_ns = 1.0;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (period_ns <= 0.0) begin
        period_ns = 1.0;
      end
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================

  // Reset
  bit rst_drive;
  int reset_low;
  bit checking;
  int reset_count;

  // Ingress generators
  typedef struct {
    int queue;
    int cells;
    int start;
  } script_t;

  int      gen_load    [PORTS];
  int      gen_len_min [PORTS];
  int      gen_len_max [PORTS];
  int      gen_dest    [PORTS][$];
  script_t script      [PORTS][$];
  int      cur_id      [PORTS];
  int      cur_index   [PORTS];
  bit      gen_stop;
  int      first_after_reset[$];
  bit      mark_first;

  // Egress MAC models
  typedef struct {
    int prio;
    int when;
  } credit_t;

  // Cells owed an eg_err, in the order of their queue
  typedef struct {
    int id;
    int index;
  } cell_t;

  int      credit      [QUEUES];
  int      limit       [QUEUES];
  bit      mac_hold    [QUEUES];
  int      mac_held    [QUEUES];
  credit_t cr_fifo     [PORTS][$];
  int      cr_last     [PORTS];
  int      cr_delay_max;
  int      cr_delay_fixed;
  int      open_id     [QUEUES];
  int      open_next   [QUEUES];
  int      closings    [QUEUES];
  int      seen_queue  [QUEUES];
  bit      stray_close [QUEUES];
  int      stray_cells;
  bit      strict;
  cell_t   error_cells [$];
  int      ecc_corrected_expect;
  int      ecc_uncorrect_expect;
  int      credit_cycle;
  int      credit_queue;
  int      credit_answer;
  int      order_port;

  // Management driver
  typedef struct {
    int          handle;
    int          addr;
    bit          write;
    int unsigned wdata;
    int          tag;
    bit          check;
    int unsigned expected;
    bit          drop;
    int          sent;
    int          limit_queue;
    int          limit_delta;
  } mgmt_t;

  mgmt_t       m_wait[$];
  mgmt_t       m_out[$];
  int          m_tag;
  int          m_handle;
  int unsigned m_value[int];
  bit          m_error[int];
  bit          m_done[int];
  int          m_limit;
  bit          m_latency_check;
  int          m_dropped;

  // Cycles for which the PFC count of a port and priority has been bounded
  // below both thresholds
  int pfc_quiet[PORTS][PRIOS];

  // Measurement
  bit in_window;
  int window_start;
  int window_cycles;
  int window_port[PORTS];
  int window_idle[PORTS];
  int window_idle_first[PORTS];
  int delivered_cells;
  int replies_seen;

  // Arrival cycles of the cells of one queue
  int stream_queue;
  int stream_seen[$];

  // One pfc_xoff bit, watched for its first rise and the fall after it
  int watch_bit;
  int watch_set;
  int watch_clear;

  // Drain waits, in cycles from the due cycle to the fall of pfc_xoff
  int wait_alone;
  int wait_behind_walk;

  initial begin
    in_valid = '0;
    in_sop   = '0;
    in_eop   = '0;
    in_bytes = '0;
    in_prio  = '0;
    in_dest  = '0;
    in_data  = '0;
    in_cfg   = 1'b0;
    cr_valid = '0;
    cr_prio  = '0;
    scan_en  = 1'b0;
    scan_in  = '0;
  end

  // ==========================================================================
  // Cycle engine
  // ==========================================================================

  // Inputs change a fifth of a period after the rising edge and outputs are
  // read a tenth of a period before the next one. The tests wait on the
  // event, so the cycle work stays in this one process.
  event sampled;

  always begin
    @(posedge clk);
    cycle++;
    if (cycle > MAX_CYCLES) begin
      fail("watchdog: run exceeded its cycle budget");
      finish_run();
    end
    #(period_ns * 0.2);
    drive_inputs();
    #(period_ns * 0.7);
    sample_outputs();
    ->sampled;
  end

  task automatic step();
    @(sampled);
  endtask

  task automatic run(int cycles);
    repeat (cycles) step();
  endtask

  // --------------------------------------------------------------------------
  // Reset tracking
  // --------------------------------------------------------------------------

  function automatic void reset_begin();
    model.new_epoch();
    reset_count++;
    for (int i = 0; i < PORTS; i++) begin
      cur_id[i] = 0;
      cr_fifo[i].delete();
      cr_last[i] = 0;
    end
    for (int i = 0; i < PORTS; i++) begin
      for (int p = 0; p < PRIOS; p++) begin
        pfc_quiet[i][p] = 0;
      end
    end
    for (int q = 0; q < QUEUES; q++) begin
      credit[q]   = LIMIT_RESET;
      limit[q]    = LIMIT_RESET;
      mac_hold[q] = 0;
      mac_held[q] = 0;
      open_id[q]  = 0;
      open_next[q] = 0;
    end
    m_wait.delete();
    m_out.delete();
    error_cells.delete();
    ecc_corrected_expect = 0;
    ecc_uncorrect_expect = 0;
    stray_cells = 0;
  endfunction

  // --------------------------------------------------------------------------
  // Ingress
  // --------------------------------------------------------------------------

  function automatic void drive_cell(int port);
    int id;
    int index;
    int cells;
    id    = cur_id[port];
    index = cur_index[port];
    cells = model.pkt[id].cells;
    in_valid[port]                   = 1'b1;
    in_sop[port]                     = (index == 0);
    in_eop[port]                     = (index == cells - 1);
    in_bytes[BYTES_W*port +: BYTES_W] = cell_bytes(id, index, cells);
    in_prio[PRIO_W*port +: PRIO_W]   = 3'(model.pkt[id].prio);
    in_dest[PORT_W*port +: PORT_W]   = 2'(model.pkt[id].egress);

    // Inside a packet sop, destination and priority are ignored
    if (index > 0) begin
      in_sop[port]                   = rand32() % 8 == 0;
      in_prio[PRIO_W*port +: PRIO_W] = 3'(rand32());
      in_dest[PORT_W*port +: PORT_W] = 2'(rand32());
    end
    in_data[CELL_BITS*port +: CELL_BITS] = cell_data(id, index, port, model.pkt[id].egress,
                                                     model.pkt[id].prio, cells);
    if (!rst_drive) begin
      model.pkt[id].state = PKT_VOID;
    end
    model.cell_offered(id, cycle, in_window);
    cur_index[port]++;
    if (cur_index[port] == cells) begin
      cur_id[port] = 0;
    end
  endfunction

  function automatic void start_packet(int port, int q, int cells);
    int id;
    id = model.add_packet(port, q / 8, q % 8, cells);
    if (id == 0) begin
      fail("packet table full");
      return;
    end
    cur_id[port]    = id;
    cur_index[port] = 0;
    if (mark_first) begin
      first_after_reset.push_back(id);
    end
  endfunction

  // A cell with sop low and no packet open on its port
  function automatic void drive_stray(int port, int q);
    in_valid[port]                       = 1'b1;
    in_sop[port]                         = 1'b0;
    in_eop[port]                         = 1'b1;
    in_prio[PRIO_W*port +: PRIO_W]       = 3'(q % 8);
    in_dest[PORT_W*port +: PORT_W]       = 2'(q / 8);
    in_data[CELL_BITS*port +: CELL_BITS] = '0;
    if (rst_drive) begin
      stray_cells++;
    end
  endfunction

  function automatic void drive_mgmt();
    mgmt_t request;
    logic [CELL_BITS-1:0] data;
    request = m_wait.pop_front();
    request.sent = cycle;
    data = '0;
    data[15:0]  = 16'(request.addr);
    data[16]    = request.write;
    data[31:24] = 8'(request.tag);
    data[63:32] = request.wdata;
    in_valid[0]           = 1'b1;
    in_cfg                = 1'b1;
    in_data[CELL_BITS-1:0] = data;
    in_sop[0]             = side32() % 2 == 0;
    in_eop[0]             = side32() % 2 == 0;
    in_bytes[BYTES_W-1:0] = 5'(side32());
    in_prio[PRIO_W-1:0]   = 3'(side32());
    in_dest[PORT_W-1:0]   = 2'(side32());
    if (rst_drive) begin
      m_out.push_back(request);
    end
  endfunction

  function automatic void drive_ingress();
    int q;
    int cells;
    in_valid = '0;
    in_sop   = '0;
    in_eop   = '0;
    in_cfg   = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      if (port == 0 && m_wait.size() > 0 && m_out.size() < m_limit && rst_drive) begin
        drive_mgmt();
        continue;
      end
      if (cur_id[port] == 0) begin
        if (script[port].size() > 0) begin
          if (script[port][0].start <= cycle && script[port][0].cells == 0) begin
            drive_stray(port, script[port][0].queue);
            void'(script[port].pop_front());
            continue;
          end else if (script[port][0].start <= cycle) begin
            start_packet(port, script[port][0].queue, script[port][0].cells);
            void'(script[port].pop_front());
          end
        end else if (!gen_stop && gen_load[port] > 0 && gen_dest[port].size() > 0) begin
          if (int'(rand32() % 100) < gen_load[port]) begin
            q     = gen_dest[port][rand32() % gen_dest[port].size()];
            cells = rand_range(gen_len_min[port], gen_len_max[port]);
            start_packet(port, q, rst_drive ? cells : 1);
          end
        end
      end
      if (cur_id[port] != 0) begin
        drive_cell(port);
      end
    end
    mark_first = 0;
  endfunction

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------

  function automatic void schedule_credit(int egress, int prio, int delay);
    credit_t entry;
    entry.prio = prio;
    entry.when = cycle + delay;
    if (entry.when < cr_last[egress]) begin
      entry.when = cr_last[egress];
    end
    cr_last[egress] = entry.when;
    cr_fifo[egress].push_back(entry);
  endfunction

  function automatic void drive_credits();
    int q;
    cr_valid = '0;
    for (int e = 0; e < PORTS; e++) begin
      if (!rst_drive) begin
        // Credits during reset must be ignored
        cr_valid[e] = side32() % 4 == 0;
        cr_prio[PRIO_W*e +: PRIO_W] = 3'(side32());
      end else if (cr_fifo[e].size() > 0 && cr_fifo[e][0].when <= cycle) begin
        q = queue_of(e, cr_fifo[e][0].prio);
        cr_valid[e] = 1'b1;
        cr_prio[PRIO_W*e +: PRIO_W] = 3'(cr_fifo[e][0].prio);
        void'(cr_fifo[e].pop_front());
        if (credit[q] < limit[q]) begin
          credit[q]++;
        end
        if (q == credit_queue && credit_cycle < 0) begin
          credit_cycle = cycle;
        end
      end
    end
  endfunction

  function automatic void return_credits(int q, int count);
    for (int k = 0; k < count; k++) begin
      schedule_credit(q / 8, q % 8, 0);
      if (mac_held[q] > 0) begin
        mac_held[q]--;
      end
    end
  endfunction

  function automatic void release_all();
    for (int q = 0; q < QUEUES; q++) begin
      mac_hold[q] = 0;
      return_credits(q, mac_held[q]);
    end
  endfunction

  function automatic void drive_inputs();
    if (rst_drive) begin
      rst_n = 1'b1;
      if (reset_low > 0) begin
        mark_first = 1;
      end
      reset_low = 0;
    end else begin
      rst_n = 1'b0;
      reset_low++;
      if (reset_low == 1) begin
        reset_begin();
      end
    end
    drive_ingress();
    drive_credits();
  endfunction

  // ==========================================================================
  // Output checks
  // ==========================================================================

  function automatic void take_credit(int egress, int prio);
    int q;
    q = queue_of(egress, prio);
    credit[q]--;
    if (credit[q] < 0) begin
      fail($sformatf("egress %0d priority %0d sent a cell without a credit", egress, prio));
      credit[q] = 0;
    end
    if (mac_hold[q]) begin
      mac_held[q]++;
    end else begin
      schedule_credit(egress, prio, cr_delay_fixed > 0 ? cr_delay_fixed : 1 + int'(side32() % 32'(cr_delay_max)));
    end
  endfunction

  function automatic void check_reply();
    logic [CELL_BITS-1:0] data;
    mgmt_t request;
    bit    unmapped;
    data = eg_data[CELL_BITS-1:0];
    replies_seen++;
    if (!eg_sop[0] || !eg_eop[0] || eg_bytes[BYTES_W-1:0] != 5'd7 || eg_prio[PRIO_W-1:0] != 3'd7) begin
      fail("reply sideband is not sop, eop, bytes 7, priority 7");
    end
    if (data[23:17] != '0 || data[CELL_BITS-1:64] != '0) begin
      fail("reply data bits outside its fields are not zero");
    end
    while (m_out.size() > 0 && m_out[0].drop) begin
      void'(m_out.pop_front());
      m_dropped++;
    end
    if (m_out.size() == 0) begin
      fail("management reply with no request outstanding");
      return;
    end
    request = m_out.pop_front();
    if (request.limit_delta != 0) begin
      credit[request.limit_queue] += request.limit_delta;
      limit[request.limit_queue]  += request.limit_delta;
    end
    take_credit(0, 7);
    unmapped = !mapped(request.addr);
    if (data[15:0] != 16'(request.addr) || data[16] != request.write || data[31:24] != 8'(request.tag)) begin
      fail($sformatf("reply address %h write %0d tag %0d, expected %h %0d %0d",
                     data[15:0], data[16], data[31:24], request.addr, request.write, request.tag));
    end
    if (eg_err[0] != unmapped) begin
      fail($sformatf("reply to address %h has eg_err %0d", request.addr, eg_err[0]));
    end
    if (request.check && data[63:32] != request.expected) begin
      fail($sformatf("register %h %s value %h, expected %h", request.addr,
                     request.write ? "write" : "read", data[63:32], request.expected));
    end
    if (m_latency_check && cycle - request.sent > REPLY_LATENCY) begin
      fail($sformatf("reply to address %h took %0d cycles", request.addr, cycle - request.sent));
    end
    m_value[request.handle] = data[63:32];
    m_error[request.handle] = eg_err[0];
    m_done[request.handle]  = 1;
  endfunction

  // With a single egress port active there are no partition conflicts, so a
  // cell must come from the highest priority that has a cell and credit. A
  // packet counts as ready 20 cycles after its last cell was offered, and a
  // credit count as available with 14 to spare, because the mirror runs
  // ahead of the design by the cells in flight and the credit pipeline. A
  // waiting packet may have been dropped, so it is judged once its fate is
  // known.
  typedef struct {
    int cycle;
    int egress;
    int prio;
    int higher;
    int id;
  } passed_t;

  passed_t passed[$];

  function automatic void check_priority(int e, int p);
    int higher;
    passed_t entry;
    for (int r = PRIOS - 1; r > p; r--) begin
      higher = queue_of(e, r);
      if (credit[higher] < 14) begin
        continue;
      end
      if (open_id[higher] != 0) begin
        fail($sformatf("egress %0d sent priority %0d inside an open packet of priority %0d", e, p, r));
        return;
      end
      if (model.order[higher].size() > 0) begin
        if (cycle - model.pkt[model.order[higher][0]].eop_cycle >= 20) begin
          entry.cycle  = cycle;
          entry.egress = e;
          entry.prio   = p;
          entry.higher = r;
          entry.id     = model.order[higher][0];
          passed.push_back(entry);
          return;
        end
      end
    end
  endfunction

  function automatic void judge_priority();
    int failures;
    failures = 0;
    foreach (passed[k]) begin
      if (model.pkt[passed[k].id].state == PKT_DONE || model.pkt[passed[k].id].state == PKT_SENDING) begin
        failures++;
        if (failures <= 5) begin
          fail($sformatf("egress %0d sent priority %0d in cycle %0d while packet %0d of priority %0d waited with credit",
                         passed[k].egress, passed[k].prio, passed[k].cycle, passed[k].id, passed[k].higher));
        end
      end
    end
    passed.delete();
  endfunction

  function automatic void check_cell(int e);
    logic [CELL_BITS-1:0] data;
    logic [CELL_BITS-1:0] expect_data;
    int p;
    int q;
    int id;
    int index;
    int ahead;
    bit closing;
    p = int'(eg_prio[PRIO_W*e +: PRIO_W]);
    q = queue_of(e, p);
    data = eg_data[CELL_BITS*e +: CELL_BITS];
    take_credit(e, p);
    seen_queue[q]++;
    delivered_cells++;
    if (q == stream_queue) begin
      stream_seen.push_back(cycle);
    end
    if (in_window) begin
      window_port[e]++;
    end

    // Closing cell
    closing = !eg_sop[e] && eg_eop[e] && eg_err[e] && eg_bytes[BYTES_W*e +: BYTES_W] == '0 && data == '0;
    if (closing) begin
      closings[q]++;
      if (open_id[q] == 0 && !stray_close[q]) begin
        fail($sformatf("closing cell on egress %0d priority %0d with no packet open", e, p));
      end else begin
        model.lose(open_id[q], PKT_CUT);
        open_id[q] = 0;
      end
      return;
    end

    // Identify the cell
    id    = int'(data[31:0]);
    index = int'(data[47:32]);
    if (eg_err[e]) begin
      if (error_cells.size() > 0 && model.pkt[error_cells[0].id].egress == e && model.pkt[error_cells[0].id].prio == p) begin
        id    = error_cells[0].id;
        index = error_cells[0].index;
        void'(error_cells.pop_front());
      end else begin
        fail($sformatf("unexpected eg_err on egress %0d priority %0d", e, p));
        return;
      end
    end else begin
      foreach (error_cells[k]) begin
        if (error_cells[k].id == id && error_cells[k].index == index) begin
          fail($sformatf("cell %0d of packet %0d left without the eg_err of its uncorrectable error", index, id));
        end
      end
    end
    if (id <= 0 || id >= model.next_id) begin
      fail($sformatf("egress %0d delivered an unknown cell (word 0 %h)", e, data[31:0]));
      return;
    end
    if (model.pkt[id].state == PKT_VOID) begin
      fail($sformatf("egress %0d delivered a cell of packet %0d from before reset or offered in reset", e, id));
      return;
    end
    if (model.pkt[id].state == PKT_REFUSED) begin
      fail($sformatf("egress %0d delivered packet %0d, which admission must refuse", e, id));
      return;
    end
    if (model.pkt[id].egress != e || model.pkt[id].prio != p) begin
      fail($sformatf("packet %0d for egress %0d priority %0d left on egress %0d priority %0d",
                     id, model.pkt[id].egress, model.pkt[id].prio, e, p));
      return;
    end
    if (index >= model.pkt[id].sent) begin
      fail($sformatf("cell %0d of packet %0d left before it was offered", index, id));
      return;
    end

    // Contents
    expect_data = cell_data(id, index, model.pkt[id].ingress, e, p, model.pkt[id].cells);
    if (!eg_err[e] && data != expect_data) begin
      fail($sformatf("data of cell %0d of packet %0d corrupted", index, id));
    end
    if (eg_sop[e] != (index == 0) || eg_eop[e] != (index == model.pkt[id].cells - 1)) begin
      fail($sformatf("cell %0d of packet %0d (%0d cells) has sop %0d eop %0d", index, id,
                     model.pkt[id].cells, eg_sop[e], eg_eop[e]));
    end
    if (eg_bytes[BYTES_W*e +: BYTES_W] != cell_bytes(id, index, model.pkt[id].cells)) begin
      fail($sformatf("byte count of cell %0d of packet %0d changed", index, id));
    end

    if (e == order_port) begin
      check_priority(e, p);
    end

    // Packet order within the queue
    if (open_id[q] == 0) begin
      if (index != 0) begin
        fail($sformatf("egress %0d priority %0d began packet %0d at cell %0d", e, p, id, index));
        return;
      end
      ahead = model.start_packet(q, id);
      if (ahead < 0) begin
        fail($sformatf("packet %0d left egress %0d priority %0d twice or out of order", id, e, p));
        return;
      end
      if (ahead > 0 && strict) begin
        fail($sformatf("packet %0d on egress %0d priority %0d overtook %0d earlier packets", id, e, p, ahead));
      end
      open_id[q]   = id;
      open_next[q] = 1;
    end else if (id != open_id[q] || index != open_next[q]) begin
      fail($sformatf("egress %0d priority %0d sent cell %0d of packet %0d inside packet %0d at cell %0d",
                     e, p, index, id, open_id[q], open_next[q]));
      open_id[q] = 0;
      return;
    end else begin
      open_next[q]++;
    end
    model.cell_freed(id);
    if (index == model.pkt[id].cells - 1) begin
      model.pkt[id].state = PKT_DONE;
      open_id[q] = 0;
    end
  endfunction

  function automatic void sample_outputs();
    if (!rst_drive) begin
      // Outputs are idle from the first edge that samples rst_n low
      if (reset_low >= 2) begin
        checking = 1;
        if (eg_valid !== '0 || eg_cfg !== 1'b0) begin
          fail("egress not idle during reset");
        end
        if (pfc_xoff !== '1) begin
          fail($sformatf("pfc_xoff %h during reset, expected all ones", pfc_xoff));
        end
      end
      return;
    end
    if (!checking) begin
      return;
    end
    if ($isunknown(eg_valid) || $isunknown(eg_cfg) || $isunknown(pfc_xoff)) begin
      fail("eg_valid, eg_cfg or pfc_xoff unknown after reset");
      return;
    end
    if (eg_cfg && !eg_valid[0]) begin
      fail("eg_cfg high without eg_valid[0]");
    end
    check_pfc_bound();
    watch_pfc();
    if (in_window) begin
      for (int e = 0; e < PORTS; e++) begin
        if (!eg_valid[e]) begin
          window_idle[e]++;
          if (window_idle_first[e] < 0) begin
            window_idle_first[e] = cycle;
          end
        end
      end
    end
    if (credit_queue >= 0 && credit_cycle >= 0 && credit_answer < 0 && eg_valid[credit_queue / 8]) begin
      credit_answer = cycle;
    end
    for (int e = 0; e < PORTS; e++) begin
      if (eg_valid[e]) begin
        if (e == 0 && eg_cfg) begin
          check_reply();
        end else begin
          check_cell(e);
        end
      end
    end
  endfunction

  // ==========================================================================
  // Management
  // ==========================================================================

  function automatic int mgmt_post(int addr, bit write, int unsigned wdata, bit check_given,
                                   int unsigned expect_given, bit drop);
    mgmt_t request;
    bit known;
    int old_limit;
    int q;
    request.handle      = m_handle;
    request.addr        = addr;
    request.write       = write;
    request.wdata       = wdata;
    request.tag         = m_tag;
    request.drop        = drop;
    request.sent        = 0;
    request.limit_queue = 0;
    request.limit_delta = 0;
    m_handle++;
    m_tag = (m_tag + 1) % 256;
    if (write && addr >= REG_CREDIT_LIMIT && addr < REG_CREDIT_LIMIT + QUEUES) begin
      q = addr - REG_CREDIT_LIMIT;
      old_limit = int'(model.credit_limit[q]);
      // A raised limit counts at once, a lowered one when the reply shows
      // that the write has been applied.
      if (int'(wdata & 32'hFF) > old_limit) begin
        credit[q] += int'(wdata & 32'hFF) - old_limit;
        limit[q]  += int'(wdata & 32'hFF) - old_limit;
      end else begin
        request.limit_queue = q;
        request.limit_delta = int'(wdata & 32'hFF) - old_limit;
      end
    end
    if (write) begin
      request.expected = model.write_value(addr, wdata, known);
    end else begin
      request.expected = model.read_value(addr, known);
    end
    request.check = known;
    if (check_given) begin
      request.check  = 1;
      request.expected = expect_given;
    end
    m_done[request.handle] = 0;
    m_wait.push_back(request);
    return request.handle;
  endfunction

  task automatic mgmt_wait(int handle);
    int start;
    start = cycle;
    while (!m_done[handle]) begin
      step();
      if (cycle - start > MGMT_TIMEOUT) begin
        fail("no management reply");
        finish_run();
      end
    end
  endtask

  task automatic mgmt_write(int addr, int unsigned value);
    mgmt_wait(mgmt_post(addr, 1, value, 0, 0, 0));
  endtask

  task automatic mgmt_write_expect(int addr, int unsigned value, int unsigned expected);
    mgmt_wait(mgmt_post(addr, 1, value, 1, expected, 0));
  endtask

  task automatic mgmt_read(int addr, output int unsigned value);
    int handle;
    handle = mgmt_post(addr, 0, 0, 0, 0, 0);
    mgmt_wait(handle);
    value = m_value[handle];
  endtask

  task automatic mgmt_expect(int addr, int unsigned expected);
    mgmt_wait(mgmt_post(addr, 0, 0, 1, expected, 0));
  endtask

  // Reads to be checked later, so that several are in flight
  function automatic void mgmt_expect_later(int addr, int unsigned expected);
    void'(mgmt_post(addr, 0, 0, 1, expected, 0));
  endfunction

  task automatic mgmt_drain();
    int start;
    start = cycle;
    while (m_wait.size() > 0 || m_out.size() > 0) begin
      step();
      if (cycle - start > MGMT_TIMEOUT) begin
        fail("management replies missing");
        finish_run();
      end
    end
  endtask

  // Every queue is expected empty, and every limit but queue 7's goes back
  // to its reset value
  task automatic expect_empty_and_release();
    for (int k = 0; k < QUEUES; k++) begin
      mgmt_expect_later(REG_QUEUE_LENGTH + k, 0);
      if (k != 7) begin
        void'(mgmt_post(REG_CREDIT_LIMIT + k, 1, LIMIT_RESET, 0, 0, 0));
      end
    end
  endtask

  // ==========================================================================
  // Traffic tasks
  // ==========================================================================

  function automatic void traffic_off();
    for (int i = 0; i < PORTS; i++) begin
      gen_load[i] = 0;
      gen_dest[i].delete();
    end
  endfunction

  function automatic void traffic_uniform(int load, int len_min, int len_max);
    for (int i = 0; i < PORTS; i++) begin
      gen_load[i]    = load;
      gen_len_min[i] = len_min;
      gen_len_max[i] = len_max;
      gen_dest[i].delete();
      for (int q = 0; q < QUEUES; q++) begin
        gen_dest[i].push_back(q);
      end
    end
    gen_stop = 0;
  endfunction

  function automatic bit ingress_busy();
    for (int i = 0; i < PORTS; i++) begin
      if (cur_id[i] != 0 || script[i].size() > 0) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Stop starting packets and let those begun finish
  task automatic traffic_stop();
    int start;
    gen_stop = 1;
    start = cycle;
    while (ingress_busy()) begin
      step();
      if (cycle - start > MGMT_TIMEOUT) begin
        fail("ingress scripts did not finish");
        finish_run();
      end
    end
    traffic_off();
  endtask

  // Offer one packet and wait until its last cell is in and settled
  task automatic offer(int port, int q, int cells, int settle);
    script_t entry;
    entry.queue = q;
    entry.cells = cells;
    entry.start = 0;
    script[port].push_back(entry);
    while (script[port].size() > 0 || cur_id[port] != 0) begin
      step();
    end
    run(settle);
  endtask

  function automatic void offer_at(int port, int q, int cells, int start);
    script_t entry;
    entry.queue = q;
    entry.cells = cells;
    entry.start = start;
    script[port].push_back(entry);
  endfunction

  // Wait until nothing moves at the ports for a while
  task automatic wait_quiet(int quiet_cycles);
    int quiet;
    int start;
    quiet = 0;
    start = cycle;
    while (quiet < quiet_cycles) begin
      step();
      quiet++;
      if (eg_valid != '0 || ingress_busy() || m_wait.size() > 0 || m_out.size() > 0) begin
        quiet = 0;
      end
      for (int e = 0; e < PORTS; e++) begin
        if (cr_fifo[e].size() > 0) begin
          quiet = 0;
        end
      end
      if (cycle - start > 20000) begin
        fail("slice never went quiet");
        finish_run();
      end
    end
  endtask

  task automatic apply_reset(int cycles);
    rst_drive = 0;
    run(cycles);
    rst_drive = 1;
  endtask

  // A count that cannot exceed either threshold must clear its pfc_xoff bit.
  // The bound holds for 40 cycles first, which covers a threshold write on
  // its way and the 8 cycles that pfc_xoff may lag.
  function automatic void check_pfc_bound();
    int bound;
    for (int i = 0; i < PORTS; i++) begin
      for (int p = 0; p < PRIOS; p++) begin
        bound = model.pending[i][p];
        if (bound <= int'(model.pfc_low[p]) && bound <= int'(model.pfc_high[p])) begin
          pfc_quiet[i][p]++;
        end else begin
          pfc_quiet[i][p] = 0;
        end
        if (pfc_quiet[i][p] >= 40 && pfc_xoff[8*i+p]) begin
          fail($sformatf("pfc_xoff of ingress %0d priority %0d set with at most %0d cells held", i, p, bound));
          pfc_quiet[i][p] = 0;
        end
      end
    end
  endfunction

  function automatic void watch_pfc();
    if (watch_bit < 0) begin
      return;
    end
    if (pfc_xoff[watch_bit] && watch_set < 0) begin
      watch_set = cycle;
    end
    if (!pfc_xoff[watch_bit] && watch_set >= 0 && watch_clear < 0) begin
      watch_clear = cycle;
    end
  endfunction

  function automatic void watch_start(int bit_index);
    watch_bit   = bit_index;
    watch_set   = -1;
    watch_clear = -1;
  endfunction

  function automatic void check_pfc(string where);
    logic [PORTS*PRIOS-1:0] expect_xoff;
    expect_xoff = model.xoff_vector();
    if (pfc_xoff !== expect_xoff) begin
      fail($sformatf("%s: pfc_xoff %h, expected %h", where, pfc_xoff, expect_xoff));
    end
  endfunction

  // ==========================================================================
  // End of run
  // ==========================================================================

  // Every offered packet is delivered whole or counted as dropped
  task automatic final_checks(bit flushed);
    int unsigned drop_admit;
    int unsigned drop_no_cell;
    int unsigned drop_link_full;
    int unsigned drained;
    int unsigned link_lost;
    int unsigned free_count;
    int unsigned ecc_corrected;
    int unsigned ecc_uncorrect;
    int undelivered;
    int counted;

    traffic_stop();
    release_all();
    wait_quiet(60);

    // Replies spend the priority 7 credits of port 0 while these are read
    for (int q = 0; q < QUEUES; q++) begin
      mgmt_expect_later(REG_QUEUE_LENGTH + q, 0);
      if (q != 7) begin
        mgmt_expect_later(REG_CREDIT_COUNT + q, 32'(limit[q]));
      end
      if (open_id[q] != 0) begin
        fail($sformatf("packet %0d left open on queue %0d", open_id[q], q));
      end
    end
    mgmt_drain();
    mgmt_read(REG_DROP_ADMIT, drop_admit);
    mgmt_read(REG_DROP_NO_CELL, drop_no_cell);
    mgmt_read(REG_DROP_LINK_FULL, drop_link_full);
    mgmt_read(REG_DRAINED, drained);
    mgmt_read(REG_LINK_LOST, link_lost);
    mgmt_read(REG_FREE_COUNT, free_count);
    mgmt_read(REG_ECC_CORRECTED, ecc_corrected);
    mgmt_read(REG_ECC_UNCORRECT, ecc_uncorrect);
    if (int'(ecc_corrected) != ecc_corrected_expect || int'(ecc_uncorrect) != ecc_uncorrect_expect) begin
      fail($sformatf("ECC_CORRECTED %0d and ECC_UNCORRECTABLE %0d, expected %0d and %0d",
                     ecc_corrected, ecc_uncorrect, ecc_corrected_expect, ecc_uncorrect_expect));
    end
    if (error_cells.size() > 0) begin
      fail($sformatf("%0d cells with uncorrectable errors never left with eg_err", error_cells.size()));
    end
    if (free_count != CELLS - link_lost) begin
      fail($sformatf("FREE_COUNT %0d after the drain, expected %0d", free_count, CELLS - link_lost));
    end
    if (pfc_xoff != '0) begin
      fail($sformatf("pfc_xoff %h with the buffer empty", pfc_xoff));
    end

    judge_priority();
    undelivered = model.undelivered_cells() + stray_cells;
    counted = int'(drop_admit + drop_no_cell + drop_link_full + drained + link_lost);
    $display("accounting: offered %0d cells, delivered %0d, dropped by admission %0d, no cell %0d, link full %0d, drained %0d, link lost %0d",
             model.offered_cells(), model.offered_cells() - undelivered, drop_admit, drop_no_cell,
             drop_link_full, drained, link_lost);
    if (flushed) begin
      // Cells freed by a flush while still reachable are counted nowhere
      if (undelivered < counted) begin
        fail($sformatf("%0d cells undelivered but %0d counted as dropped", undelivered, counted));
      end
    end else if (undelivered != counted) begin
      fail($sformatf("%0d cells undelivered but %0d counted as dropped", undelivered, counted));
    end
    if (model.exact && drop_admit != 32'(model.drop_admit)) begin
      fail($sformatf("DROP_ADMIT %0d, expected %0d", drop_admit, model.drop_admit));
    end
    if (strict && drop_no_cell + drop_link_full != 0) begin
      fail("cells dropped in a run that allows no drops");
    end
  endtask

  task automatic finish_run();
    $display("summary: test %s, %0d cycles, %0d packets, %0d cells and %0d replies delivered, %0d resets, %0d errors",
             test_name, cycle, model.next_id - 1, delivered_cells, replies_seen, reset_count, errors);
    if (errors > 0) begin
      $display("BENCH FAIL %0d errors", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  function automatic void window_open();
    in_window = 1;
    window_start = cycle;
    for (int e = 0; e < PORTS; e++) begin
      window_port[e]       = 0;
      window_idle[e]       = 0;
      window_idle_first[e] = -1;
    end
  endfunction

  function automatic void window_close();
    in_window = 0;
    window_cycles = cycle - window_start;
  endfunction

  function automatic int per_kcycle(int cells);
    return (cells * 1000) / window_cycles;
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  // --------------------------------------------------------------------------
  // uniform: all ports busy, the power workload
  // --------------------------------------------------------------------------

  task automatic test_uniform();
    int delivered;
    // The window opens once admission holds the buffer in equilibrium
    traffic_uniform(100, 1, 8);
    run(6000);
    window_open();
    run(3000);
    window_close();
    delivered = 0;
    for (int e = 0; e < PORTS; e++) begin
      delivered += window_port[e];
    end
    final_checks(0);
    $display("FIGURE accepted_per_kcycle %0d", per_kcycle(model.window_accepted()));
    $display("FIGURE delivered_per_kcycle %0d", per_kcycle(delivered));
  endtask

  // --------------------------------------------------------------------------
  // single_queue: one backlogged queue on egress 0, the others busy
  // --------------------------------------------------------------------------

  task automatic test_single_queue();
    int target;
    int figure;
    target = queue_of(0, 3);
    traffic_uniform(100, 1, 8);
    for (int i = 0; i < PORTS; i++) begin
      gen_dest[i].delete();
      for (int q = 8; q < QUEUES; q++) begin
        gen_dest[i].push_back(q);
      end
    end
    gen_dest[0].delete();
    gen_dest[0].push_back(target);
    for (int k = 0; k < 8; k++) begin
      gen_dest[1].push_back(target);
    end
    run(500);
    window_open();
    run(1000);
    window_close();
    figure = per_kcycle(window_port[0]);
    if (window_idle[0] > 0) begin
      fail($sformatf("egress 0 idle in %0d of %0d cycles with its queue backlogged, first in cycle %0d",
                     window_idle[0], window_cycles, window_idle_first[0]));
    end
    traffic_stop();
    release_all();
    wait_quiet(40);
    fewest_in_flight_first();
    tied_ports_take_turns();
    mgmt_write(REG_BANK_ENABLE, 32'hFFFF);
    wait_quiet(30);
    final_checks(0);
    $display("FIGURE single_queue_per_kcycle %0d", figure);
  endtask

  // --------------------------------------------------------------------------
  // single_busy: one backlogged queue on egress 0 beside three busy ports
  // --------------------------------------------------------------------------

  // Queue 3 of egress 0 takes a backlog from ingress 0 while paused, and is
  // then released while ingress 0 keeps offering it a cell a cycle. With a
  // period of 0 the backlog is 1,200 cells in packets of 1 to 6 cells back
  // to back. With a period n above 0 it is 600 one-cell packets, one in
  // every n-th cycle, and ingress 0 sends a one-cell packet to queue 1 of
  // egress 0, which has credit, in each cycle between. Ingress 1 to 3 keep
  // egress 1 to 3 busy at a cell a cycle each, and every MAC returns each
  // credit a fixed number of cycles after eg_valid. Egress 0 must send a
  // cell in each of the 1,000 cycles from the queue's first cell. The queue
  // is emptied again before the next round.
  task automatic single_busy_round(int round, int turnaround, int busy_min, int busy_max, int period,
                                   output int sent);
    int target;
    int queued;
    int cells;
    int seen;
    int start;
    int fewest;
    target = queue_of(0, 3);
    cr_delay_fixed = turnaround;
    for (int i = 1; i < PORTS; i++) begin
      gen_len_min[i] = busy_min;
      gen_len_max[i] = busy_max;
    end

    // Backlog while paused
    mgmt_write(REG_CREDIT_LIMIT + target, 0);
    queued = 0;
    if (period > 0) begin
      while (queued < 600) begin
        offer_at(0, target, 1, 0);
        for (int k = 1; k < period; k++) begin
          offer_at(0, queue_of(0, 1), 1, 0);
        end
        queued++;
      end
    end
    while (queued < 1200 && period == 0) begin
      cells = rand_range(1, 6);
      cells = cells < 1200 - queued ? cells : 1200 - queued;
      offer_at(0, target, cells, 0);
      queued += cells;
    end
    while (script[0].size() > 0 || cur_id[0] != 0) begin
      step();
    end
    if (period > 0) begin
      run(200);
    end

    // Release, and count from the queue's first cell
    gen_load[0]    = 100;
    gen_len_min[0] = 1;
    gen_len_max[0] = 6;
    gen_dest[0].delete();
    gen_dest[0].push_back(target);
    seen = seen_queue[target];
    void'(mgmt_post(REG_CREDIT_LIMIT + target, 1, LIMIT_RESET, 0, 0, 0));
    start = cycle;
    while (seen_queue[target] == seen && cycle - start < 200) begin
      step();
    end
    window_open();
    fewest = MAX_PACKETS;
    repeat (999) begin
      step();
      fewest = model.order[target].size() < fewest ? model.order[target].size() : fewest;
    end
    window_close();
    sent = seen_queue[target] - seen;
    $display("single_busy round %0d, turnaround %0d, busy packets of %0d to %0d cells, backlog period %0d: %0d cells in 1000 cycles from cycle %0d, egress 0 idle in %0d",
             round, turnaround, busy_min, busy_max, period, sent, window_start, window_idle[0]);
    if (fewest == 0) begin
      fail($sformatf("single_busy round %0d: the queue ran empty during the window", round));
    end else if (sent != 1000) begin
      fail($sformatf("single_busy round %0d: egress 0 sent %0d cells in the 1000 cycles from its queue's first cell, idle first in cycle %0d",
                     round, sent, window_idle_first[0]));
    end

    // Empty the queue
    gen_load[0] = 0;
    start = cycle;
    while ((cur_id[0] != 0 || model.order[target].size() > 0 || open_id[target] != 0) && cycle - start < 3000) begin
      step();
    end
    run(20);
  endtask

  task automatic test_single_busy(output int lowest);
    int sent;
    traffic_uniform(100, 1, 4);
    gen_load[0] = 0;
    gen_dest[0].delete();
    for (int i = 1; i < PORTS; i++) begin
      gen_dest[i].delete();
      for (int q = 8; q < QUEUES; q++) begin
        gen_dest[i].push_back(q);
      end
    end
    lowest = 1000;
    for (int round = 0; round < 7; round++) begin
      if (round == 6) begin
        single_busy_round(round, 4, 1, 4, 8, sent);
      end else begin
        case (round % 3)
          0: single_busy_round(round, 4, 1, 4, 0, sent);
          1: single_busy_round(round, 4, 16, 16, 0, sent);
          default: single_busy_round(round, 8, 1, 4, 0, sent);
        endcase
      end
      lowest = sent < lowest ? sent : lowest;
    end
    cr_delay_fixed = 0;
    final_checks(0);
  endtask

  // The rounds of single_busy from five draws of traffic, each after a
  // reset. Each draw runs six rounds whose backlog comes in packets back to
  // back and a seventh whose backlog comes in every eighth cycle, in step
  // with the period of any eight-step pointer order.
  task automatic test_single_busy_draws();
    int draws[5] = '{3, 8, 19, 24, 26};
    int lowest;
    int least;
    least = 1000;
    foreach (draws[d]) begin
      apply_reset(16);
      run(4);
      rng_state = draws[d] * 32'h9E3779B9 + 32'h1234567;
      mac_state = rng_state ^ 32'h2545F491;
      test_single_busy(lowest);
      $display("single_busy draw %0d: lowest round %0d cells", draws[d], lowest);
      least = lowest < least ? lowest : least;
    end
    $display("FIGURE single_busy_per_kcycle %0d", least);
  endtask

  // --------------------------------------------------------------------------
  // partial_busy: one backlogged queue beside two or three busy ingress ports
  // --------------------------------------------------------------------------

  // Queue [e][p], p from 1 to 6, is paused at a limit of 0 and takes 1,200
  // cells in one of five feeds, while other ingress ports send packets of 1
  // to 4 cells to the 24 queues of the other egress ports. Port numbers
  // count modulo 4 from e.
  //   0  ingress e, packets of 1 to 6 cells back to back; ingress e+1 and
  //      e+2 busy in every cycle, e+3 idle
  //   1  as feed 0, with ingress e+1 to e+3 busy, each offering a cell in
  //      60 % of cycles
  //   2  ingress e and e+1, 3-cell packets back to back; ingress e+2 and
  //      e+3 busy in every cycle
  //   3  as feed 2, with packets of 1 to 6 cells back to back
  //   4  as feed 2, with a 2-cell packet in every fourth cycle and one-cell
  //      packets to queue [e][p-1], which has credit, in the cycles between
  // 200 cycles after the last fill cell, ingress e goes on offering the
  // queue a cell in every cycle, in packets of 1 to 4 cells, and the
  // queue's limit is written back to 32. Every MAC returns each credit 4
  // cycles after its eg_valid. Egress e must send a cell of the queue in
  // each of the 1,000 cycles that begin 200 cycles after the queue's first
  // cell, so that the start from an empty run-ahead buffer is left out.
  task automatic partial_busy_draw(int draw, output int sent);
    int feed;
    int e;
    int p;
    int target;
    int lower;
    int fillers;
    int busy_load;
    int queued[2];
    int cells;
    int seen;
    int start;
    int fewest;
    apply_reset(16);
    run(4);
    rng_state = draw * 32'h9E3779B9 + 32'h51ED270B;
    mac_state = rng_state ^ 32'h2545F491;
    feed   = draw % 5;
    e      = rand_range(0, 3);
    p      = rand_range(1, 6);
    target = queue_of(e, p);
    lower  = queue_of(e, p - 1);
    fillers   = feed < 2 ? 1 : 2;
    busy_load = feed == 1 ? 60 : 100;
    cr_delay_fixed = 4;

    traffic_off();
    gen_stop = 0;
    for (int k = 1; k < PORTS; k++) begin
      int i;
      i = (e + k) % PORTS;
      gen_len_min[i] = 1;
      gen_len_max[i] = 4;
      if (k >= fillers && !(feed == 0 && k == 3)) begin
        gen_load[i] = busy_load;
        for (int q = 0; q < QUEUES; q++) begin
          if (q / PRIOS != e) begin
            gen_dest[i].push_back(q);
          end
        end
      end
    end

    // Backlog while paused
    mgmt_write(REG_CREDIT_LIMIT + target, 0);
    for (int k = 0; k < fillers; k++) begin
      int i;
      i = (e + k) % PORTS;
      queued[k] = 0;
      while (queued[k] < 1200 / fillers) begin
        case (feed)
          2:       cells = 3;
          4:       cells = 2;
          default: cells = rand_range(1, 6);
        endcase
        cells = cells < 1200 / fillers - queued[k] ? cells : 1200 / fillers - queued[k];
        offer_at(i, target, cells, 0);
        if (feed == 4) begin
          offer_at(i, lower, 1, 0);
          offer_at(i, lower, 1, 0);
        end
        queued[k] += cells;
      end
    end
    while (script[e].size() > 0 || cur_id[e] != 0 ||
           script[(e + 1) % PORTS].size() > 0 || cur_id[(e + 1) % PORTS] != 0) begin
      step();
    end
    run(200);

    // Release, and count from 200 cycles after the queue's first cell
    gen_load[e]    = 100;
    gen_len_min[e] = 1;
    gen_len_max[e] = 4;
    gen_dest[e].push_back(target);
    seen = seen_queue[target];
    void'(mgmt_post(REG_CREDIT_LIMIT + target, 1, LIMIT_RESET, 0, 0, 0));
    start = cycle;
    while (seen_queue[target] == seen && cycle - start < 200) begin
      step();
    end
    run(200);
    seen = seen_queue[target];
    window_open();
    fewest = MAX_PACKETS;
    repeat (1000) begin
      step();
      fewest = model.order[target].size() < fewest ? model.order[target].size() : fewest;
    end
    window_close();
    sent = seen_queue[target] - seen;
    $display("partial_busy draw %0d, feed %0d, queue [%0d][%0d]: %0d cells in 1000 cycles from cycle %0d, egress %0d idle in %0d, first in %0d",
             draw, feed, e, p, sent, window_start, e, window_idle[e], window_idle_first[e]);
    if (fewest == 0) begin
      fail($sformatf("partial_busy draw %0d: the queue ran empty during the window", draw));
    end else if (sent != 1000) begin
      fail($sformatf("partial_busy draw %0d: egress %0d sent %0d cells of queue [%0d][%0d] in the window of 1000 cycles, idle first in cycle %0d",
                     draw, e, sent, e, p, window_idle_first[e]));
    end
    cr_delay_fixed = 0;
    final_checks(0);
  endtask

  // Each draw starts from a reset, and its number seeds the traffic and
  // picks its feed (the number modulo 5), egress port and priority. The
  // five draws are one for each feed.
  task automatic test_partial_busy_draws();
    int draws[5] = '{70, 211, 342, 1178, 224};
    int sent;
    int least;
    least = 1000;
    foreach (draws[d]) begin
      partial_busy_draw(draws[d], sent);
      least = sent < least ? sent : least;
    end
    $display("FIGURE partial_busy_per_kcycle %0d", least);
  endtask

  // Egress 2 streams a queue from sub-bank 0 alone, so it keeps about ten
  // cells in flight on read channel 0, when one credit releases a held cell
  // of egress 1 in the same sub-bank. Egress 1 has no cell in flight, so it
  // ranks first, and its cell must leave K + 10 cycles after the credit.
  // The paused queue of egress 3 holds cells in the same sub-bank and must
  // not count.
  task automatic fewest_in_flight_first();
    int streamed;
    int released;
    int paused;
    int expected;
    int start;
    int seen;
    int streamed_out;
    streamed = queue_of(2, 3);
    released = queue_of(1, 1);
    paused   = queue_of(3, 6);
    mgmt_write(REG_BANK_ENABLE, 32'h0001);
    mgmt_write(REG_CREDIT_LIMIT + streamed, 0);
    mgmt_write(REG_CREDIT_LIMIT + paused, 0);
    mgmt_write(REG_CREDIT_LIMIT + released, 1);
    mac_hold[released] = 1;
    start = cycle + 2;
    for (int n = 0; n < 40; n++) begin
      offer_at(n % 4, streamed, 1, start + 2 * n);
    end
    for (int n = 0; n < 8; n++) begin
      offer_at(1 + n % 3, paused, 1, start + 81 + 2 * n);
    end
    offer_at(0, released, 1, start + 100);
    offer_at(0, released, 1, start + 102);
    traffic_stop();
    wait_quiet(30);
    mgmt_expect(REG_QUEUE_LENGTH + streamed, 40);
    mgmt_expect(REG_QUEUE_LENGTH + paused, 8);
    mgmt_expect(REG_QUEUE_LENGTH + released, 1);

    // Release the stream, then the held cell a few cycles into it
    seen = seen_queue[streamed];
    mgmt_write(REG_CREDIT_LIMIT + streamed, LIMIT_RESET);
    start = cycle;
    while (seen_queue[streamed] == seen && cycle - start < 100) begin
      step();
    end
    run(5);
    credit_queue  = released;
    credit_cycle  = -1;
    credit_answer = -1;
    return_credits(released, 1);
    step();
    streamed_out = seen_queue[streamed] - seen;
    run(40);
    credit_queue = -1;
    expected = release_arrival(credit_cycle, 0);
    $display("fewest in flight: credit in cycle %0d, eg_valid in cycle %0d, %0d of 40 streamed cells out by then",
             credit_cycle, credit_answer, streamed_out);
    if (credit_answer != expected) begin
      fail($sformatf("egress 1 with no cell in flight left in cycle %0d beside a stream on its channel, expected %0d",
                     credit_answer, expected));
    end

    mgmt_write(REG_CREDIT_LIMIT + paused, LIMIT_RESET);
    mgmt_write(REG_CREDIT_LIMIT + released, LIMIT_RESET);
    mac_hold[released] = 0;
    return_credits(released, mac_held[released]);
    wait_quiet(30);
  endtask

  // One credit to each of two held queues in one cycle, and the cycle in
  // which each queue's cell leaves (-1 if it does not within 40 cycles)
  task automatic release_pair(int queue_a, int queue_b, output int when_a, output int when_b);
    int seen_a;
    int seen_b;
    seen_a = seen_queue[queue_a];
    seen_b = seen_queue[queue_b];
    when_a = -1;
    when_b = -1;
    return_credits(queue_a, 1);
    return_credits(queue_b, 1);
    for (int n = 0; n < 40; n++) begin
      step();
      if (when_a < 0 && seen_queue[queue_a] != seen_a) begin
        when_a = cycle;
      end
      if (when_b < 0 && seen_queue[queue_b] != seen_b) begin
        when_b = cycle;
      end
    end
  endtask

  task automatic restore_pair(int queue_a, int queue_b);
    mgmt_write(REG_CREDIT_LIMIT + queue_a, LIMIT_RESET);
    mgmt_write(REG_CREDIT_LIMIT + queue_b, LIMIT_RESET);
    mac_hold[queue_a] = 0;
    mac_hold[queue_b] = 0;
    return_credits(queue_a, mac_held[queue_a]);
    return_credits(queue_b, mac_held[queue_b]);
    wait_quiet(30);
  endtask

  // Two ports with no cell in flight, each with one cell in sub-bank 0, are
  // released in every phase of four cycles, twice. Their order is free, and
  // the slice takes such ties in turn, so each port must leave first at
  // least once. Both cells need read channel 0, so they cannot leave in one
  // cycle.
  task automatic tied_ports_take_turns();
    int queue_a;
    int queue_b;
    int when_a;
    int when_b;
    int wins_b;
    queue_a = queue_of(0, 4);
    queue_b = queue_of(1, 4);
    wins_b  = 0;
    for (int trial = 0; trial < 8; trial++) begin
      mac_hold[queue_a] = 1;
      mac_hold[queue_b] = 1;
      mgmt_write(REG_CREDIT_LIMIT + queue_a, 1);
      mgmt_write(REG_CREDIT_LIMIT + queue_b, 1);
      for (int k = 0; k < 2; k++) begin
        offer_at(0, queue_a, 1, cycle + 2 * k + 2);
        offer_at(2, queue_b, 1, cycle + 2 * k + 3);
      end
      wait_quiet(30);
      mgmt_expect(REG_QUEUE_LENGTH + queue_a, 1);
      mgmt_expect(REG_QUEUE_LENGTH + queue_b, 1);
      wait_quiet(10);
      while (cycle % 4 != trial % 4) begin
        step();
      end

      release_pair(queue_a, queue_b, when_a, when_b);
      if (when_a < 0 || when_b < 0) begin
        fail($sformatf("tied ports, phase %0d: a released cell never left", trial % 4));
      end else if (when_a == when_b) begin
        fail($sformatf("tied ports, phase %0d: two cells of sub-bank 0 left in one cycle", trial % 4));
      end else if (when_b < when_a) begin
        wins_b++;
      end

      restore_pair(queue_a, queue_b);
    end
    $display("tied ports: egress 1 left first in %0d of 8 releases", wins_b);
    if (wins_b == 0 || wins_b == 8) begin
      fail($sformatf("tied ports: egress %0d left first in all 8 releases", wins_b == 0 ? 0 : 1));
    end
  endtask

  // --------------------------------------------------------------------------
  // four_single: one active queue on each egress port
  // --------------------------------------------------------------------------

  // Priorities 1, 3, 5 and 6 on egress 0 to 3
  function automatic int single_of(int egress);
    return queue_of(egress, egress == 3 ? 6 : 2 * egress + 1);
  endfunction

  // Every port must send a cell in every cycle of the window
  function automatic void check_every_port(string where);
    for (int e = 0; e < PORTS; e++) begin
      if (window_idle[e] > 0) begin
        fail($sformatf("%s: egress %0d idle in %0d of %0d cycles with its queue backlogged, first in cycle %0d",
                       where, e, window_idle[e], window_cycles, window_idle_first[e]));
      end
    end
  endfunction

  function automatic int window_total();
    int total;
    total = 0;
    for (int e = 0; e < PORTS; e++) begin
      total += window_port[e];
    end
    return total;
  endfunction

  // A window in which the four queues must stay backlogged. The fewest
  // packets seen waiting in any of them is kept, so that an idle port with
  // an empty queue shows as a fault of the bench.
  task automatic single_window(int cycles, output int fewest);
    fewest = MAX_PACKETS;
    window_open();
    repeat (cycles) begin
      step();
      for (int e = 0; e < PORTS; e++) begin
        fewest = model.order[single_of(e)].size() < fewest ? model.order[single_of(e)].size() : fewest;
      end
    end
    window_close();
    $display("fewest packets waiting in a queue during the window: %0d", fewest);
    if (fewest == 0) begin
      fail("a queue of the four ran empty during the window");
    end
  endtask

  task automatic set_single_limits(int value);
    for (int e = 0; e < PORTS; e++) begin
      void'(mgmt_post(REG_CREDIT_LIMIT + single_of(e), 1, value, 0, 0, 0));
    end
    mgmt_drain();
  endtask

  // Two 16-cell packets end together in two queues of egress 1, which has
  // full credits and nothing in flight. Every cell must leave, in order,
  // and a port alone on the slice sends them in 32 consecutive cycles.
  // Beside three streams the port may take two grants a cycle and fill its
  // run-ahead buffer.
  task automatic burst_into_idle_port(bit alone);
    int high;
    int low;
    int seen_high;
    int seen_low;
    int start;
    int first;
    int last;
    string where;
    where = alone ? "burst into egress 1 alone" : "burst into egress 1 beside three streams";
    high  = queue_of(1, 6);
    low   = queue_of(1, 2);
    seen_high = seen_queue[high];
    seen_low  = seen_queue[low];
    first = -1;
    last  = -1;
    start = cycle + 4;
    offer_at(0, low, 16, start);
    offer_at(2, high, 16, start);
    while (cycle < start + 300 && seen_queue[high] + seen_queue[low] < seen_high + seen_low + 32) begin
      step();
      if (eg_valid[1]) begin
        first = first < 0 ? cycle : first;
        last  = cycle;
      end
    end
    $display("%s: cells out in cycles %0d to %0d", where, first, last);
    if (seen_queue[high] != seen_high + 16 || seen_queue[low] != seen_low + 16) begin
      fail($sformatf("%s: %0d and %0d of 16 cells left in 300 cycles", where,
                     seen_queue[high] - seen_high, seen_queue[low] - seen_low));
    end else if (alone && last - first + 1 != 32) begin
      fail($sformatf("%s: 32 cells took %0d cycles", where, last - first + 1));
    end
  endtask

  task automatic test_four_single();
    int per_port[PORTS];
    int figure;
    int figure_min;
    int lowest;
    int start;
    int fewest;

    // Build a backlog of about 400 cells a queue, well above the random
    // walk of each queue's share of four cells a cycle
    set_single_limits(0);
    traffic_uniform(100, 1, 3);
    for (int i = 0; i < PORTS; i++) begin
      gen_dest[i].delete();
      for (int e = 0; e < PORTS; e++) begin
        gen_dest[i].push_back(single_of(e));
      end
    end
    run(400);

    // Window at the reset limit
    set_single_limits(LIMIT_RESET);
    run(100);
    single_window(2000, fewest);
    check_every_port("four_single");
    figure = per_kcycle(window_total());
    for (int e = 0; e < PORTS; e++) begin
      per_port[e] = per_kcycle(window_port[e]);
    end

    // Window at the smallest limit that lets a port fill its flight cap
    lowest = min_credit_limit(cr_delay_max);
    set_single_limits(lowest);
    run(100);
    single_window(1000, fewest);
    check_every_port($sformatf("four_single at limit %0d", lowest));
    figure_min = per_kcycle(window_total());

    // Burst into an idle egress 1 beside the other three streams
    for (int i = 0; i < PORTS; i++) begin
      gen_dest[i].delete();
      for (int e = 0; e < PORTS; e++) begin
        if (e != 1) begin
          gen_dest[i].push_back(single_of(e));
        end
      end
    end
    run(20);
    start = cycle;
    while (cycle - start < 2000 && (model.order[single_of(1)].size() > 0 || open_id[single_of(1)] != 0)) begin
      step();
    end
    gen_load[0] = 0;
    gen_load[2] = 0;
    while (cur_id[0] != 0 || cur_id[2] != 0) begin
      step();
    end
    run(30);
    burst_into_idle_port(0);

    // The same burst with every other port idle
    traffic_stop();
    set_single_limits(LIMIT_RESET);
    wait_quiet(40);
    burst_into_idle_port(1);
    final_checks(0);

    $display("FIGURE four_single_queues_per_kcycle %0d", figure);
    for (int e = 0; e < PORTS; e++) begin
      $display("FIGURE four_single_port%0d_per_kcycle %0d", e, per_port[e]);
    end
    $display("FIGURE four_single_min_limit_per_kcycle %0d", figure_min);
  endtask

  // Two ports stream their queue of priority prio beside two ports held to
  // HELD_LIMIT credits. A held port keeps fewer cells in flight than a port
  // granted once a cycle (about 11), so it wins every channel that it shares
  // with a streaming port, and the streaming port keeps eg_ busy only by
  // second grants of its queue.
  localparam int HELD_LIMIT     = 8;
  localparam int STREAM_PACKETS = 170;
  localparam int STREAM_WINDOW  = 160;

  task automatic stream_beside_held(int prio, int pair, output int idle, output int fewest);
    int stream[2];
    int held[2];
    int start;
    string where;
    where = $sformatf("second grants, priority %0d, egress %0d and %0d", prio, 2 * pair, 2 * pair + 1);
    for (int j = 0; j < 2; j++) begin
      stream[j] = queue_of(2 * pair + j, prio);
      held[j]   = queue_of(2 * (1 - pair) + j, prio);
    end

    // Pause and fill
    // Queue 7 pauses at a limit of 1 because the replies spend its credits.
    for (int e = 0; e < PORTS; e++) begin
      void'(mgmt_post(REG_CREDIT_LIMIT + queue_of(e, prio), 1, queue_of(e, prio) == PRIOS - 1 ? 1 : 0, 0, 0, 0));
    end
    mgmt_drain();
    traffic_uniform(100, 1, 3);
    for (int i = 0; i < PORTS; i++) begin
      gen_dest[i].delete();
      for (int k = 0; k < 3; k++) begin
        gen_dest[i].push_back(stream[0]);
        gen_dest[i].push_back(stream[1]);
      end
      gen_dest[i].push_back(held[0]);
      gen_dest[i].push_back(held[1]);
    end
    start = cycle;
    while (model.order[stream[0]].size() < STREAM_PACKETS || model.order[stream[1]].size() < STREAM_PACKETS) begin
      step();
      if (cycle - start > 1000) begin
        fail($sformatf("%s: queues not filled in 1000 cycles", where));
        break;
      end
    end
    traffic_stop();

    // Release
    for (int j = 0; j < 2; j++) begin
      void'(mgmt_post(REG_CREDIT_LIMIT + stream[j], 1, LIMIT_RESET, 0, 0, 0));
      void'(mgmt_post(REG_CREDIT_LIMIT + held[j], 1, HELD_LIMIT, 0, 0, 0));
    end
    mgmt_drain();
    run(40);

    // Window
    fewest = MAX_PACKETS;
    window_open();
    repeat (STREAM_WINDOW) begin
      step();
      for (int j = 0; j < 2; j++) begin
        fewest = model.order[stream[j]].size() < fewest ? model.order[stream[j]].size() : fewest;
      end
    end
    window_close();
    idle = 0;
    for (int j = 0; j < 2; j++) begin
      if (window_idle[2 * pair + j] > 0) begin
        fail($sformatf("%s: egress %0d idle in %0d of %0d cycles with its queue backlogged, first in cycle %0d",
                       where, 2 * pair + j, window_idle[2 * pair + j], window_cycles,
                       window_idle_first[2 * pair + j]));
      end
      idle += window_idle[2 * pair + j];
    end
    if (fewest == 0) begin
      fail($sformatf("%s: a streaming queue ran empty during the window", where));
    end

    // Drain
    for (int e = 0; e < PORTS; e++) begin
      void'(mgmt_post(REG_CREDIT_LIMIT + queue_of(e, prio), 1, LIMIT_RESET, 0, 0, 0));
    end
    mgmt_drain();
    wait_quiet(20);
  endtask

  // Every queue of every port streams once
  task automatic test_second_grants_from_reset();
    int idle;
    int idle_total;
    int fewest;
    int fewest_all;
    apply_reset(16);
    run(4);
    idle_total = 0;
    fewest_all = MAX_PACKETS;
    for (int prio = 0; prio < PRIOS; prio++) begin
      for (int pair = 0; pair < 2; pair++) begin
        stream_beside_held(prio, pair, idle, fewest);
        idle_total += idle;
        fewest_all  = fewest < fewest_all ? fewest : fewest_all;
      end
    end
    $display("second grants: 32 queues streamed beside held ports, %0d idle cycles, at least %0d packets waiting",
             idle_total, fewest_all);
    final_checks(0);
  endtask

  // --------------------------------------------------------------------------
  // admission_pfc: exponents and PFC thresholds at their extremes
  // --------------------------------------------------------------------------

  // Queues of egress e from priority top down, paused at limit 0 and given
  // cells cells each, in packets of 1 to 5 cells from random ingress ports
  task automatic fill_paused(int e, int top, int count, int cells);
    int left[PRIOS];
    int total;
    int p;
    int length;
    for (int k = 0; k < count; k++) begin
      mgmt_write(REG_CREDIT_LIMIT + queue_of(e, top - k), 0);
      left[top - k] = cells;
    end
    total = count * cells;
    while (total > 0) begin
      p = top - rand_range(0, count - 1);
      if (left[p] > 0) begin
        length = rand_range(1, 5);
        length = length > left[p] ? left[p] : length;
        offer_at(rand_range(0, PORTS - 1), queue_of(e, p), length, cycle + 2);
        left[p] -= length;
        total   -= length;
      end
    end
    for (int i = 0; i < PORTS; i++) begin
      while (script[i].size() > 0) begin
        step();
      end
    end
    run(40);
    for (int k = 0; k < count; k++) begin
      mgmt_expect(REG_QUEUE_LENGTH + queue_of(e, top - k), cells);
    end
  endtask

  // Those queues are released highest first, their limits written to 32 one
  // every gap cycles (in consecutive management cells for a gap of 0), so
  // the replies keep egress 0 busy and egress e may take second grants. No
  // cell may leave egress e while a higher priority of the release still
  // holds cells.
  task automatic release_highest_first(int e, int top, int count, int cells, int gap, string where);
    int    left[PRIOS];
    int    remaining;
    int    posted;
    int    start;
    int    p;
    bit    reported;
    string trace;
    for (int r = 0; r < PRIOS; r++) begin
      left[r] = 0;
    end
    for (int k = 0; k < count; k++) begin
      left[top - k] = cells;
    end
    remaining = count * cells;
    posted    = 0;
    reported  = 0;
    trace     = "";
    start     = cycle;
    while (remaining > 0 && cycle - start < 1000) begin
      while (posted < count && cycle - start >= posted * gap) begin
        void'(mgmt_post(REG_CREDIT_LIMIT + queue_of(e, top - posted), 1, LIMIT_RESET, 0, 0, 0));
        posted++;
      end
      step();
      if (eg_valid[e] && !(e == 0 && eg_cfg)) begin
        p = int'(eg_prio[PRIO_W*e +: PRIO_W]);
        trace = {trace, $sformatf("%0d", p)};
        for (int r = p + 1; r < PRIOS; r++) begin
          if (left[r] > 0 && !reported) begin
            fail($sformatf("%s: egress %0d sent priority %0d while %0d cells of priority %0d waited with credit",
                           where, e, p, left[r], r));
            reported = 1;
          end
        end
        if (left[p] > 0) begin
          left[p]--;
          remaining--;
        end
      end
    end
    $display("%s: priorities out on egress %0d: %s", where, e, trace);
    if (remaining > 0) begin
      fail($sformatf("%s: %0d cells of the release never left", where, remaining));
    end
    mgmt_drain();
  endtask

  task automatic test_strict_priority();
    strict = 1;

    // Priorities 7 and 6 of egress 1, released together and apart
    for (int gap = 0; gap <= 12; gap += 3) begin
      fill_paused(1, 7, 2, 24);
      release_highest_first(1, 7, 2, 24, gap, $sformatf("priorities 7 and 6, gap %0d", gap));
      wait_quiet(30);
    end

    // Eight queues of egress 2
    fill_paused(2, 7, 8, 12);
    release_highest_first(2, 7, 8, 12, 0, "eight queues");
    wait_quiet(30);

    // Streams on egress 0, 2 and 3 take the read channels, so the requests
    // of egress 1 lose channels. It must then take no cell of priority 6.
    // Short packets from four ports can fill the link write queues, so
    // drops are allowed here.
    strict = 0;
    for (int e = 0; e < PORTS; e++) begin
      if (e != 1) begin
        mgmt_write(REG_CREDIT_LIMIT + single_of(e), 0);
      end
    end
    traffic_uniform(100, 1, 3);
    for (int i = 0; i < PORTS; i++) begin
      gen_dest[i].delete();
      for (int e = 0; e < PORTS; e++) begin
        if (e != 1) begin
          gen_dest[i].push_back(single_of(e));
        end
      end
    end
    fill_paused(1, 7, 2, 24);
    run(200);
    for (int e = 0; e < PORTS; e++) begin
      if (e != 1) begin
        void'(mgmt_post(REG_CREDIT_LIMIT + single_of(e), 1, LIMIT_RESET, 0, 0, 0));
      end
    end
    mgmt_drain();
    run(100);
    release_highest_first(1, 7, 2, 24, 0, "priorities 7 and 6 beside three streams");
    traffic_stop();
    final_checks(0);
  endtask

  task automatic test_strict_priority_from_reset();
    apply_reset(16);
    run(4);
    test_strict_priority();
  endtask

  // Cells of one queue, released one credit at a time, with PFC checked at
  // every settled step
  task automatic release_one_by_one(int q, int count, string where);
    mac_hold[q] = 1;
    mgmt_write(REG_CREDIT_LIMIT + q, 1);
    run(30);
    check_pfc(where);
    for (int k = 1; k < count; k++) begin
      return_credits(q, 1);
      run(30);
      check_pfc(where);
    end
    mgmt_write(REG_CREDIT_LIMIT + q, LIMIT_RESET);
    mac_hold[q] = 0;
    return_credits(q, mac_held[q]);
    run(30);
  endtask

  task automatic test_admission_pfc();
    int q;
    model.exact = 1;
    strict = 1;

    // Exponent -8: a queue may hold free >> 8 cells
    q = queue_of(3, 0);
    mgmt_write(REG_CREDIT_LIMIT + q, 0);
    mgmt_write(REG_ADMIT_EXPONENT + 0, 32'h8);
    for (int k = 0; k < 18; k++) begin
      offer(2, q, 1, 12);
    end
    offer(1, q, 3, 12);
    mgmt_expect(REG_QUEUE_LENGTH + q, model.qlen[q]);
    mgmt_expect(REG_DROP_ADMIT, model.drop_admit);
    mgmt_expect(REG_FREE_COUNT, model.free_cells);

    // Exponent -8 after packets of four cells
    mgmt_write(REG_CREDIT_LIMIT + q, LIMIT_RESET);
    wait_quiet(40);
    mgmt_write(REG_CREDIT_LIMIT + q, 0);
    for (int k = 0; k < 3; k++) begin
      offer(k, q, 4, 12);
    end
    for (int k = 0; k < 14; k++) begin
      offer(k % 4, q, 1, 12);
    end
    mgmt_expect(REG_QUEUE_LENGTH + q, model.qlen[q]);
    mgmt_write(REG_CREDIT_LIMIT + q, LIMIT_RESET);
    wait_quiet(40);

    // Exponent +7 admits everything
    q = queue_of(3, 1);
    mgmt_write(REG_CREDIT_LIMIT + q, 0);
    mgmt_write(REG_ADMIT_EXPONENT + 1, 7);
    for (int k = 0; k < 12; k++) begin
      offer(k % 4, q, 4, 10);
    end
    mgmt_expect(REG_QUEUE_LENGTH + q, 48);
    mgmt_expect(REG_DROP_ADMIT, model.drop_admit);
    mgmt_write(REG_CREDIT_LIMIT + q, LIMIT_RESET);
    wait_quiet(40);
    mgmt_write(REG_ADMIT_EXPONENT + 0, 0);

    // Exponent -4 limits a queue to about 256 cells
    q = queue_of(2, 6);
    mgmt_write(REG_CREDIT_LIMIT + q, 0);
    mgmt_write(REG_ADMIT_EXPONENT + 6, 32'hC);
    for (int k = 0; k < 33; k++) begin
      offer(k % 4, q, 8, 12);
    end
    mgmt_expect(REG_QUEUE_LENGTH + q, model.qlen[q]);
    mgmt_expect(REG_DROP_ADMIT, model.drop_admit);
    mgmt_write(REG_ADMIT_EXPONENT + 6, 0);
    mgmt_write(REG_CREDIT_LIMIT + q, LIMIT_RESET);
    wait_quiet(60);
    check_pfc("after admission");

    // Exponent -8 on every priority in turn
    for (int k = 0; k < PRIOS; k++) begin
      q = queue_of(k % 4, k);
      mgmt_write(REG_CREDIT_LIMIT + q, 0);
      mgmt_write(REG_ADMIT_EXPONENT + k, 32'h8);
      for (int n = 0; n < 20; n++) begin
        offer(n % 4, q, 1, 12);
      end
      mgmt_expect(REG_QUEUE_LENGTH + q, model.qlen[q]);
      mgmt_write(REG_ADMIT_EXPONENT + k, 0);
      mgmt_write(REG_CREDIT_LIMIT + q, LIMIT_RESET);
      wait_quiet(40);
    end
    mgmt_expect(REG_DROP_ADMIT, model.drop_admit);

    // PFC high 8, low 0
    q = queue_of(1, 2);
    mgmt_write(REG_PFC_HIGH + 2, 8);
    mgmt_write(REG_PFC_LOW + 2, 0);
    mgmt_write(REG_CREDIT_LIMIT + q, 0);
    for (int k = 0; k < 12; k++) begin
      offer(3, q, 1, 14);
      check_pfc("PFC 8/0 rising");
    end
    release_one_by_one(q, 12, "PFC 8/0 falling");
    check_pfc("PFC 8/0 empty");

    // PFC high below low: asserted above high
    q = queue_of(2, 4);
    mgmt_write(REG_PFC_HIGH + 4, 3);
    mgmt_write(REG_PFC_LOW + 4, 5);
    mgmt_write(REG_CREDIT_LIMIT + q, 0);
    for (int k = 0; k < 7; k++) begin
      offer(1, q, 1, 14);
      check_pfc("PFC 3/5 rising");
    end
    release_one_by_one(q, 7, "PFC 3/5 falling");

    // PFC at 0/0 and at the maximum
    q = queue_of(3, 5);
    mgmt_write(REG_PFC_HIGH + 5, 0);
    mgmt_write(REG_PFC_LOW + 5, 0);
    mgmt_write_expect(REG_PFC_HIGH + 6, 32'hFFFFFFFF, 32'h1FFF);
    mgmt_write_expect(REG_PFC_LOW + 6, 32'hFFFFFFFF, 32'h1FFF);
    mgmt_write(REG_CREDIT_LIMIT + q, 0);
    mgmt_write(REG_CREDIT_LIMIT + queue_of(0, 6), 0);
    offer(2, q, 1, 14);
    check_pfc("PFC 0/0");
    for (int k = 0; k < 3; k++) begin
      offer(2, queue_of(0, 6), 3, 14);
      check_pfc("PFC 8191/8191");
    end

    // Threshold writes with nine cells held
    mgmt_write(REG_PFC_LOW + 6, 5);
    mgmt_write(REG_PFC_HIGH + 6, 4);
    run(14);
    check_pfc("PFC high lowered below the count");
    mgmt_write(REG_PFC_HIGH + 6, 8191);
    run(14);
    check_pfc("PFC between thresholds keeps its value");
    mgmt_write(REG_PFC_LOW + 6, 9);
    run(14);
    check_pfc("PFC low raised to the count");
    mgmt_write(REG_CREDIT_LIMIT + q, LIMIT_RESET);
    mgmt_write(REG_CREDIT_LIMIT + queue_of(0, 6), LIMIT_RESET);
    run(40);
    check_pfc("PFC 0/0 released");

    // Five cells held for every ingress port and priority while the other
    // ports send the same priorities through every partition. Priority 7
    // is held on egress 1, because replies spend the credits of queue 7.
    for (int k = 0; k < PRIOS; k++) begin
      void'(mgmt_post(REG_PFC_HIGH + k, 1, 3, 0, 0, 0));
      void'(mgmt_post(REG_PFC_LOW + k, 1, 1, 0, 0, 0));
      void'(mgmt_post(REG_CREDIT_LIMIT + held_queue(k), 1, 0, 0, 0, 0));
    end
    mgmt_drain();
    for (int i = 0; i < PORTS; i++) begin
      for (int k = 0; k < PRIOS; k++) begin
        for (int n = 0; n < 5; n++) begin
          offer_at(i, held_queue(k), 1, 0);
        end
      end
    end
    wait_quiet(40);
    check_pfc("five cells held per port and priority");
    traffic_uniform(25, 1, 2);
    for (int i = 0; i < PORTS; i++) begin
      gen_dest[i].delete();
      for (int q2 = 16; q2 < QUEUES; q2++) begin
        gen_dest[i].push_back(q2);
      end
    end
    run(600);
    traffic_stop();
    wait_quiet(40);
    check_pfc("held cells beside traffic of the same priorities");
    for (int k = 0; k < PRIOS; k++) begin
      void'(mgmt_post(REG_CREDIT_LIMIT + held_queue(k), 1, LIMIT_RESET, 0, 0, 0));
    end
    mgmt_drain();
    wait_quiet(40);
    check_pfc("held cells released");
    final_checks(0);
  endtask

  function automatic int held_queue(int prio);
    return prio == 7 ? queue_of(1, 7) : queue_of(0, prio);
  endfunction

  // Three queues due during one walk. Queue qa takes 240 cells and is
  // drained first, which keeps the walker busy for about 240 cycles. Queue
  // qc falls due 20 cycles before qb, both during the walk, so qc waits in
  // the snapshot register and qb waits unblocked. The limit of qb is
  // restored while it waits, so qb is not drained, and its packets and one
  // sent after the limit write must leave.
  //
  // The wait of qc is measured from its due cycle, the cycle of its last
  // cell plus the period, to the fall of its pfc_xoff bit when its drain
  // frees the cells. It is the only queue of ingress 1 and its priority,
  // and PFC_HIGH of 1 sets the bit.
  task automatic drains_behind_walk(int qa, int qb, int qc);
    int start;
    int early;
    int late;
    int first;
    int due;
    int unsigned drained_before;
    int unsigned value;
    mgmt_read(REG_DRAINED, drained_before);
    void'(mgmt_post(REG_WATCHDOG_PERIOD, 1, 100, 0, 0, 0));
    void'(mgmt_post(REG_CREDIT_LIMIT + qa, 1, 0, 0, 0, 0));
    void'(mgmt_post(REG_CREDIT_LIMIT + qb, 1, 0, 0, 0, 0));
    void'(mgmt_post(REG_CREDIT_LIMIT + qc, 1, 0, 0, 0, 0));
    mgmt_drain();
    watch_start(PRIOS * 1 + qc % PRIOS);

    // Long queue on ports 0, 2 and 3, short ones on port 1
    start = cycle + 2;
    for (int k = 0; k < 10; k++) begin
      offer_at(0, qa, 8, start);
      offer_at(2, qa, 8, start);
      offer_at(3, qa, 8, start);
    end
    offer_at(1, qc, 3, start + 20);
    offer_at(1, qb, 3, start + 40);
    early = model.next_id;
    first = early;

    // Queue qb falls due about 105 cycles after its packet
    while (cycle < start + 170) begin
      step();
    end
    while (early < model.next_id && queue_of(model.pkt[early].egress, model.pkt[early].prio) != qb) begin
      early++;
    end
    void'(mgmt_post(REG_CREDIT_LIMIT + qb, 1, LIMIT_RESET, 0, 0, 0));
    while (cycle < start + 190) begin
      step();
    end
    late = model.next_id;
    offer_at(1, qb, 2, 0);

    // Every cell freed or sent
    wait_quiet(40);
    value = 0;
    for (int n = 0; n < 40 && value != CELLS; n++) begin
      run(20);
      mgmt_read(REG_FREE_COUNT, value);
    end
    mgmt_read(REG_DRAINED, value);
    if (value != drained_before + 243) begin
      fail($sformatf("DRAINED rose by %0d, expected 243", value - drained_before));
    end
    due = model.pkt[find_packet(first, qc)].eop_cycle + 100;
    if (watch_set < 0 || watch_clear < 0) begin
      fail($sformatf("pfc_xoff bit %0d did not rise and fall around the drain of queue %0d", watch_bit, qc));
    end else begin
      wait_behind_walk = watch_clear - due;
      $display("queue %0d due in cycle %0d behind a walk, pfc_xoff fell in cycle %0d", qc, due, watch_clear);
      // The bound of the interface description with no drain started
      // ahead of qc: the rest of the walk of qa (240 cells, at most 241
      // cycles), then the wait of a queue alone, measured earlier on
      // two-cell queues, and one cycle for the third cell of qc.
      if (wait_alone < 0 || wait_behind_walk > 241 + wait_alone + 1) begin
        fail($sformatf("queue %0d waited %0d cycles behind one walk, above the bound of 241 + %0d + 1",
                       qc, wait_behind_walk, wait_alone));
      end
    end
    watch_bit = -1;
    if (model.pkt[early].state != PKT_DONE || model.pkt[late].state != PKT_DONE) begin
      fail($sformatf("packets %0d and %0d of queue %0d, which got its limit back while due, did not both leave",
                     early, late, qb));
    end
    void'(mgmt_post(REG_CREDIT_LIMIT + qa, 1, LIMIT_RESET, 0, 0, 0));
    void'(mgmt_post(REG_CREDIT_LIMIT + qc, 1, LIMIT_RESET, 0, 0, 0));
    void'(mgmt_post(REG_WATCHDOG_PERIOD, 1, 0, 0, 0, 0));
    mgmt_drain();
    wait_quiet(40);
    mgmt_expect(REG_QUEUE_LENGTH + qa, 0);
    mgmt_expect(REG_QUEUE_LENGTH + qb, 0);
    mgmt_expect(REG_QUEUE_LENGTH + qc, 0);
  endtask

  // A queue of egress 3 at priority 0 takes a 20-cell packet on ingress 3
  // while the other ports carry traffic, with a watchdog period of one
  // cycle. Limits from 6 to 24 let the queue pause early, briefly or not at
  // all, so its drain, if any, meets granted cells in flight and credits on
  // their way back. The cells that leave must be the first of the packet, a
  // closing cell must follow them if the packet was cut, and the rest must
  // be drained.
  task automatic drain_behind_granted(int q);
    int limits[7] = '{6, 10, 14, 16, 18, 20, 24};
    int first;
    int id;
    int sent;
    int closed;
    int unsigned drained_before;
    int unsigned drained;
    traffic_uniform(40, 1, 4);
    for (int i = 0; i < PORTS; i++) begin
      gen_dest[i].delete();
      for (int k = 0; k < QUEUES; k++) begin
        if (k != q && k != 7) begin
          gen_dest[i].push_back(k);
        end
      end
    end
    gen_load[3] = 0;
    mgmt_write(REG_WATCHDOG_PERIOD, 1);
    foreach (limits[trial]) begin
      mgmt_write(REG_CREDIT_LIMIT + q, limits[trial]);
      mgmt_read(REG_DRAINED, drained_before);
      closed = closings[q];
      first  = model.next_id;
      offer_at(3, q, 20, cycle + 2);
      run(150);
      mgmt_read(REG_DRAINED, drained);
      id   = find_packet(first, q);
      sent = model.pkt[id].delivered;
      $display("limit %0d: %0d of 20 cells sent, %0d closing cells, DRAINED rose by %0d", limits[trial], sent,
               closings[q] - closed, drained - drained_before);
      if (closings[q] == closed && sent != 20) begin
        fail($sformatf("limit %0d: %0d of 20 cells sent and no closing cell", limits[trial], sent));
      end else if (closings[q] > closed + 1) begin
        fail($sformatf("limit %0d: %0d closing cells for one packet", limits[trial], closings[q] - closed));
      end else if (closings[q] == closed + 1 && int'(drained - drained_before) != 20 - sent) begin
        fail($sformatf("limit %0d: %0d cells sent before the closing cell, but DRAINED rose by %0d",
                       limits[trial], sent, drained - drained_before));
      end
      if (open_id[q] != 0) begin
        fail($sformatf("limit %0d: packet %0d still open", limits[trial], open_id[q]));
      end
    end
    mgmt_write(REG_WATCHDOG_PERIOD, 0);
    mgmt_write(REG_CREDIT_LIMIT + q, LIMIT_RESET);
    traffic_stop();
    wait_quiet(40);
  endtask

  // --------------------------------------------------------------------------
  // credits_watchdog: clamp, limit writes and watchdog drains
  // --------------------------------------------------------------------------

  task automatic test_credits_watchdog();
    int q;
    int qa;
    int qb;
    int sent_a;
    int sent_b;
    int first;
    int due;
    int delivered;
    int unsigned value;
    int unsigned drained_before;
    strict = 1;

    // Clamp at the limit
    q = queue_of(1, 2);
    return_credits(q, 5);
    run(20);
    mgmt_expect(REG_CREDIT_COUNT + q, 32);

    // Limit writes add new minus old
    mgmt_write(REG_CREDIT_LIMIT + q, 40);
    mgmt_expect(REG_CREDIT_COUNT + q, 40);
    mgmt_write(REG_CREDIT_LIMIT + q, 10);
    mgmt_expect(REG_CREDIT_COUNT + q, 10);
    mac_hold[q] = 1;
    for (int k = 0; k < 15; k++) begin
      offer_at(1, q, 1, 0);
    end
    run(80);
    if (seen_queue[q] != 10) begin
      fail($sformatf("limit 10 let %0d cells out", seen_queue[q]));
    end
    mgmt_expect(REG_QUEUE_LENGTH + q, 5);
    mgmt_expect(REG_CREDIT_COUNT + q, 0);
    return_credits(q, 5);
    run(40);
    if (seen_queue[q] != 15) begin
      fail($sformatf("five credits gave %0d cells in all, expected 15", seen_queue[q]));
    end
    mac_hold[q] = 0;
    return_credits(q, mac_held[q] + 3);
    run(40);
    mgmt_expect(REG_CREDIT_COUNT + q, 10);

    // A lowered limit can take the count negative
    mgmt_write(REG_CREDIT_LIMIT + q, 32);
    mac_hold[q] = 1;
    for (int k = 0; k < 27; k++) begin
      offer_at(2, q, 1, 0);
    end
    wait_quiet(40);
    mgmt_expect(REG_CREDIT_COUNT + q, 5);
    mgmt_write(REG_CREDIT_LIMIT + q, 10);
    mgmt_expect(REG_CREDIT_COUNT + q, 32'h3EF);
    delivered = seen_queue[q];
    offer(3, q, 2, 10);
    return_credits(q, 17);
    run(40);
    if (seen_queue[q] != delivered) begin
      fail("a queue at a count of -17 sent after 17 credits");
    end
    mgmt_expect(REG_QUEUE_LENGTH + q, 2);
    return_credits(q, 1);
    run(30);
    if (seen_queue[q] != delivered + 1) begin
      fail("the 18th credit did not release exactly one cell");
    end
    mac_hold[q] = 0;
    return_credits(q, mac_held[q]);
    mgmt_write(REG_CREDIT_LIMIT + q, 32);
    wait_quiet(40);
    mgmt_expect(REG_CREDIT_COUNT + q, 32);

    // Credits that meet a limit write
    limit_writes_meet_credits();

    // Odd limits spent two grants at a time
    odd_limits_two_grants();

    // Limits of 3 to 8, twice, on a backlogged queue beside traffic to
    // egress 0 to 2, so that egress 3 spends its last credits one and two
    // at a time. The queue of the watchdog case below gets no traffic.
    strict = 0;
    q = queue_of(3, 7);
    traffic_uniform(40, 1, 4);
    for (int i = 0; i < PORTS; i++) begin
      gen_dest[i].delete();
      for (int k = 0; k < 3 * PRIOS; k++) begin
        if (k != queue_of(2, 3)) begin
          gen_dest[i].push_back(k);
        end
      end
    end
    mgmt_write(REG_CREDIT_LIMIT + q, 0);
    mac_hold[q] = 1;
    for (int round = 0; round < 12; round++) begin
      for (int i = 0; i < PORTS; i++) begin
        offer_at(i, q, 3, 0);
      end
      run(30);
      delivered = seen_queue[q];
      mgmt_write(REG_CREDIT_LIMIT + q, 3 + round % 6);
      run(60);
      if (seen_queue[q] != delivered + 3 + round % 6) begin
        fail($sformatf("queue %0d sent %0d cells on %0d credits", q, seen_queue[q] - delivered, 3 + round % 6));
      end
      mgmt_expect(REG_CREDIT_COUNT + q, 0);
      mgmt_write(REG_CREDIT_LIMIT + q, 0);
      return_credits(q, mac_held[q]);
      run(20);
    end
    mac_hold[q] = 0;
    mgmt_write(REG_CREDIT_LIMIT + q, LIMIT_RESET);
    traffic_stop();
    wait_quiet(40);
    mgmt_expect(REG_QUEUE_LENGTH + q, 0);
    mgmt_expect(REG_CREDIT_COUNT + q, LIMIT_RESET);

    // Watchdog drains beside background traffic
    strict = 0;
    qa = queue_of(2, 3);
    qb = queue_of(3, 6);
    traffic_uniform(40, 1, 4);
    for (int i = 0; i < PORTS; i++) begin
      gen_dest[i].delete();
      for (int k = 0; k < QUEUES; k++) begin
        if (k != qa && k != qb) begin
          gen_dest[i].push_back(k);
        end
      end
    end
    mgmt_write(REG_WATCHDOG_PERIOD, 300);
    sent_a = seen_queue[qa];
    sent_b = seen_queue[qb];
    mac_hold[qa] = 1;
    mac_hold[qb] = 1;
    for (int k = 0; k < 6; k++) begin
      offer_at(1, qa, 6, 0);
    end
    for (int k = 0; k < 4; k++) begin
      offer_at(2, qb, 8, 0);
    end
    for (int k = 0; k < 2; k++) begin
      offer_at(2, qb, 3, 0);
    end
    // Nothing is drained well before the period has run out
    first = cycle;
    while (seen_queue[qa] - sent_a < 32 || seen_queue[qb] - sent_b < 32) begin
      step();
      if (cycle - first > 5000) begin
        fail("paused queues never sent their 32 cells");
        finish_run();
      end
    end
    run(200);
    mgmt_expect(REG_DRAINED, 0);
    mgmt_expect(REG_QUEUE_LENGTH + qa, 4);
    mgmt_expect(REG_QUEUE_LENGTH + qb, 6);
    value = 0;
    for (int k = 0; k < 30 && value < 10; k++) begin
      run(20);
      mgmt_read(REG_DRAINED, value);
    end
    if (value != 10) begin
      fail($sformatf("DRAINED %0d, expected 10", value));
    end
    if (seen_queue[qa] - sent_a != 32 || seen_queue[qb] - sent_b != 32) begin
      fail($sformatf("paused queues sent %0d and %0d cells, expected 32 each",
                     seen_queue[qa] - sent_a, seen_queue[qb] - sent_b));
    end
    mgmt_expect(REG_QUEUE_LENGTH + qa, 0);
    mgmt_expect(REG_QUEUE_LENGTH + qb, 0);

    // One credit each: a closing cell for the cut packet only
    return_credits(qa, 1);
    return_credits(qb, 1);
    run(40);
    if (closings[qa] != 1) begin
      fail($sformatf("%0d closing cells after the drain of a cut packet, expected 1", closings[qa]));
    end
    if (seen_queue[qb] - sent_b != 32) begin
      fail("a drained queue with no open packet sent a cell");
    end
    mac_hold[qa] = 0;
    mac_hold[qb] = 0;
    return_credits(qa, mac_held[qa]);
    return_credits(qb, mac_held[qb]);
    run(40);
    offer_at(0, qa, 3, 0);
    offer_at(3, qb, 2, 0);
    run(100);

    traffic_stop();
    wait_quiet(40);

    // Every queue taken to a count of -3 and back. Replies spend the
    // credits of queue 7, which keeps its limit.
    for (int k = 0; k < QUEUES; k++) begin
      if (k != 7) begin
        mac_hold[k] = 1;
        offer_at(k % 4, k, 3, 0);
      end
    end
    wait_quiet(40);
    for (int k = 0; k < QUEUES; k++) begin
      if (k != 7) begin
        void'(mgmt_post(REG_CREDIT_LIMIT + k, 1, 0, 0, 0, 0));
      end
    end
    mgmt_drain();
    for (int k = 0; k < QUEUES; k++) begin
      if (k != 7) begin
        mgmt_expect_later(REG_CREDIT_COUNT + k, 32'h3FD);
      end
    end
    mgmt_drain();
    for (int k = 0; k < QUEUES; k++) begin
      if (k != 7) begin
        void'(mgmt_post(REG_CREDIT_LIMIT + k, 1, LIMIT_RESET, 0, 0, 0));
      end
    end
    mgmt_drain();
    for (int k = 0; k < QUEUES; k++) begin
      mac_hold[k] = 0;
      return_credits(k, mac_held[k]);
    end
    wait_quiet(40);
    for (int k = 0; k < QUEUES; k++) begin
      if (k != 7) begin
        mgmt_expect_later(REG_CREDIT_COUNT + k, 32);
      end
    end
    mgmt_drain();

    // Every queue but queue 7 paused at limit 0 and drained on its own,
    // then given a packet, which must leave. The drains bring every PFC
    // count back to zero.
    for (int k = 0; k < PRIOS; k++) begin
      void'(mgmt_post(REG_PFC_HIGH + k, 1, 1, 0, 0, 0));
      void'(mgmt_post(REG_PFC_LOW + k, 1, 0, 0, 0, 0));
    end
    void'(mgmt_post(REG_WATCHDOG_PERIOD, 1, 20, 0, 0, 0));
    mgmt_drain();
    for (int k = 0; k < QUEUES; k++) begin
      if (k != 7) begin
        mgmt_read(REG_DRAINED, drained_before);
        mgmt_write(REG_CREDIT_LIMIT + k, 0);
        watch_start(PRIOS * (k % 4) + k % PRIOS);
        first = model.next_id;
        offer_at(k % 4, k, 2, 0);
        value = drained_before;
        for (int n = 0; n < 20 && value < drained_before + 2; n++) begin
          run(10);
          mgmt_read(REG_DRAINED, value);
        end
        if (value != drained_before + 2) begin
          fail($sformatf("queue %0d: DRAINED rose by %0d, expected its two cells", k, value - drained_before));
        end
        for (int n = 0; n < 20 && watch_clear < 0; n++) begin
          step();
        end
        if (watch_set < 0 || watch_clear < 0) begin
          fail($sformatf("queue %0d: pfc_xoff bit %0d did not rise and fall around its drain", k, watch_bit));
        end else begin
          due = model.pkt[find_packet(first, k)].eop_cycle + 20;
          wait_alone = watch_clear - due > wait_alone ? watch_clear - due : wait_alone;
        end
        watch_bit = -1;
        mgmt_write(REG_CREDIT_LIMIT + k, LIMIT_RESET);
        delivered = seen_queue[k];
        offer(k % 4, k, 2, 30);
        if (seen_queue[k] != delivered + 2) begin
          fail($sformatf("queue %0d sent %0d of its two cells after its drain", k, seen_queue[k] - delivered));
        end
      end
    end

    // All of them again at once, so that drain snapshots meet splices of
    // other queues
    mgmt_read(REG_DRAINED, drained_before);
    for (int k = 0; k < QUEUES; k++) begin
      if (k != 7) begin
        void'(mgmt_post(REG_CREDIT_LIMIT + k, 1, 0, 0, 0, 0));
      end
    end
    mgmt_drain();
    for (int k = 0; k < QUEUES; k++) begin
      if (k != 7) begin
        offer_at(k % 4, k, 2, 0);
      end
    end
    value = drained_before;
    for (int n = 0; n < 40 && value < drained_before + 62; n++) begin
      run(20);
      mgmt_read(REG_DRAINED, value);
    end
    if (value != drained_before + 62) begin
      fail($sformatf("DRAINED rose by %0d, expected 62, one packet of two cells per queue", value - drained_before));
    end
    expect_empty_and_release();
    mgmt_drain();
    mgmt_write(REG_WATCHDOG_PERIOD, 0);
    run(20);
    if (pfc_xoff != '0) begin
      fail($sformatf("pfc_xoff %h after every queue was drained", pfc_xoff));
    end
    drains_behind_walk(queue_of(0, 2), queue_of(3, 5), queue_of(1, 4));
    drain_behind_granted(queue_of(3, 0));

    // DRAINED past 16,384: every queue but queue 7 at limit 0 under full
    // load, read back while it climbs
    for (int k = 0; k < QUEUES; k++) begin
      if (k != 7) begin
        void'(mgmt_post(REG_CREDIT_LIMIT + k, 1, 0, 0, 0, 0));
      end
    end
    void'(mgmt_post(REG_WATCHDOG_PERIOD, 1, 8, 0, 0, 0));
    mgmt_drain();
    traffic_uniform(100, 1, 8);
    for (int i = 0; i < PORTS; i++) begin
      gen_dest[i].delete();
      for (int k = 0; k < QUEUES; k++) begin
        if (k != 7) begin
          gen_dest[i].push_back(k);
        end
      end
    end
    mgmt_read(REG_DRAINED, drained_before);
    while (drained_before < DRAINED_PAST && cycle < MAX_CYCLES - 4000) begin
      run(500);
      mgmt_read(REG_DRAINED, value);
      if (value < drained_before) begin
        fail($sformatf("DRAINED fell from %0d to %0d", drained_before, value));
      end
      drained_before = value;
    end
    $display("DRAINED %0d at cycle %0d", drained_before, cycle);
    if (drained_before < DRAINED_PAST) begin
      fail($sformatf("DRAINED reached only %0d", drained_before));
    end
    traffic_stop();
    value = 0;
    for (int n = 0; n < 60 && value != CELLS; n++) begin
      run(100);
      mgmt_read(REG_FREE_COUNT, value);
    end
    if (value != CELLS) begin
      fail($sformatf("FREE_COUNT %0d after the drains, expected %0d", value, CELLS));
    end
    expect_empty_and_release();
    void'(mgmt_post(REG_WATCHDOG_PERIOD, 1, 0, 0, 0, 0));
    mgmt_drain();
    drain_snapshot_beside_splice(queue_of(3, 2), 16, 28);
    watchdog_due_edges(queue_of(2, 4), 1);
    final_checks(0);
    $display("FIGURE watchdog_wait_alone_cycles %0d", wait_alone);
    $display("FIGURE watchdog_wait_behind_walk_cycles %0d", wait_behind_walk);
  endtask

  // --------------------------------------------------------------------------
  // mgmt_load: management under full load on egress port 0
  // --------------------------------------------------------------------------

  function automatic void post_random_op();
    int pick;
    int addr;
    pick = rand_range(0, 9);
    case (pick)
      0: addr = REG_ID;
      1: addr = REG_BANK_ENABLE;
      2: addr = REG_PFC_HIGH + 7;
      3: addr = REG_PFC_LOW + 7;
      4: addr = REG_CREDIT_LIMIT + 24 + rand_range(0, 7);
      5: addr = REG_FREE_COUNT;
      6: addr = REG_QUEUE_LENGTH + rand_range(0, 7);
      7: addr = 'h0E0 + rand_range(0, 31);
      8: addr = REG_ADMIT_EXPONENT + 7;
      default: addr = REG_DROP_ADMIT + rand_range(0, 7);
    endcase
    if (pick >= 2 && pick <= 4 && rand32() % 2 == 0) begin
      void'(mgmt_post(addr, 1, rand32() % 4096, 0, 0, 0));
    end else if (pick == 8 && rand32() % 2 == 0) begin
      void'(mgmt_post(addr, 1, rand32() % 16, 0, 0, 0));
    end else begin
      void'(mgmt_post(addr, 0, 0, 0, 0, 0));
    end
  endfunction

  // --------------------------------------------------------------------------
  // Credits around a limit write
  // --------------------------------------------------------------------------

  // A lost reply credit stops management for good, so replies here are
  // awaited for a bounded time
  task automatic limit_reply_wait(int handle, string where);
    for (int n = 0; n < 200 && !m_done[handle]; n++) begin
      step();
    end
    if (!m_done[handle]) begin
      fail($sformatf("%s: management sends no reply", where));
      finish_run();
    end
  endtask

  // The write of new_limit is sampled at edge e, a second write of
  // then_limit (if not negative) at e + 1, and a credit at e + offset, while
  // the count still holds the old limit. With a cell or reply outstanding
  // the credit is due, without one it arrives at the limit and must be
  // ignored. Either way the count settles at the last limit written.
  task automatic limit_write_meets_credit(int q, int old_limit, int new_limit, int then_limit,
                                          bit outstanding, int offset);
    int handles[$];
    int handle;
    int expected;
    int unsigned value;
    string written;
    string where;

    written = then_limit < 0 ? $sformatf("%0d", new_limit) : $sformatf("%0d then %0d", new_limit, then_limit);
    where   = $sformatf("queue %0d, CREDIT_LIMIT %0d written to %s, credit at edge e + %0d",
                        q, old_limit, written, offset);

    // Old limit, and one cell or reply left at the MAC
    mgmt_write(REG_CREDIT_LIMIT + q, old_limit);
    wait_quiet(20);
    if (outstanding) begin
      mac_hold[q] = 1;
      if (q == queue_of(0, 7)) begin
        mgmt_read(REG_ID, value);
      end else begin
        offer(1, q, 1, 30);
        mgmt_expect(REG_CREDIT_COUNT + q, old_limit - 1);
      end
      wait_quiet(20);
    end

    // Credit placed against the cycle that drives the first write
    handles.push_back(mgmt_post(REG_CREDIT_LIMIT + q, 1, new_limit, 0, 0, 0));
    expected = new_limit;
    if (then_limit >= 0) begin
      handles.push_back(mgmt_post(REG_CREDIT_LIMIT + q, 1, then_limit, 0, 0, 0));
      expected = then_limit;
    end
    while (m_wait.size() == handles.size()) begin
      step();
    end
    if (m_out.size() == 0 || m_out[$].sent != cycle) begin
      fail("limit write not driven in the cycle it left the queue");
    end
    schedule_credit(q / 8, q % 8, offset);
    if (outstanding) begin
      mac_held[q]--;
    end
    mac_hold[q] = 0;
    limit_reply_wait(handles[$], where);
    wait_quiet(40);

    // Count at rest
    handle = mgmt_post(REG_CREDIT_COUNT + q, 0, 0, 0, 0, 0);
    limit_reply_wait(handle, where);
    value = m_value[handle];
    if (value != 32'(expected)) begin
      fail($sformatf("%s: CREDIT_COUNT %0d at rest, expected %0d", where, $signed(10'(value)), expected));
    end
  endtask

  task automatic limit_writes_meet_credits();
    int q;

    // Lowered, raised, and lowered then raised in the next cycle, each on a
    // queue of egress port 1 of its own
    for (int offset = 2; offset <= 3; offset++) begin
      limit_write_meets_credit(queue_of(1, offset + 1), 27, 21, -1, 1, offset);
      limit_write_meets_credit(queue_of(1, offset + 3), 21, 27, -1, 0, offset);
      limit_write_meets_credit(queue_of(1, offset - 2), 27, 21, 24, 1, offset);
    end
    for (int p = 0; p < 7; p++) begin
      mgmt_write(REG_CREDIT_LIMIT + queue_of(1, p), LIMIT_RESET);
    end
    wait_quiet(20);

    // The replies' own queue, which must keep answering
    q = queue_of(0, 7);
    for (int offset = 2; offset <= 3; offset++) begin
      limit_write_meets_credit(q, LIMIT_RESET, 1, -1, 1, offset);
      mgmt_write(REG_CREDIT_LIMIT + q, LIMIT_RESET);
      wait_quiet(20);
      mgmt_expect(REG_CREDIT_COUNT + q, LIMIT_RESET);
    end
  endtask

  // A backlogged queue is released by an odd limit with every credit
  // held, and a count of 3 or more spent two at a time must stop at 1 and
  // then at 0. A port takes a second grant only while another port is
  // busy. For egress ports 1 to 3 the reply of the limit write is then in
  // flight on egress 0. For egress 0 that reply is held back by a count of
  // 0 on queue 7, so that it takes none of the port's cycles, and a
  // paused queue of egress 1 is given one credit by a write in the cycle
  // before, so that its cell is in flight while the queue starts and
  // takes no channel after that.
  localparam int ODD_ROUNDS = 2;

  task automatic odd_limit_release(int q, int credits);
    int delivered;
    int handle;
    int beside;
    bit egress_0;

    egress_0 = q / PRIOS == 0;
    beside   = queue_of(1, 0);
    for (int i = 0; i < PORTS; i++) begin
      offer_at(i, q, 2, 0);
    end
    if (egress_0) begin
      mgmt_write(REG_CREDIT_LIMIT + beside, 0);
      mac_hold[beside] = 1;
      offer_at(0, beside, 1, 0);
    end
    wait_quiet(20);
    if (egress_0) begin
      mac_hold[PRIOS - 1] = 1;
      mgmt_write(REG_CREDIT_LIMIT + PRIOS - 1, 1);
      void'(mgmt_post(REG_CREDIT_LIMIT + beside, 1, 1, 0, 0, 0));
    end

    // Exactly the limit leaves, and the count stops at 0
    delivered = seen_queue[q];
    handle = mgmt_post(REG_CREDIT_LIMIT + q, 1, credits, 0, 0, 0);
    if (egress_0) begin
      run(80);
      mac_hold[PRIOS - 1] = 0;
      return_credits(PRIOS - 1, mac_held[PRIOS - 1]);
    end
    mgmt_wait(handle);
    run(60);
    if (seen_queue[q] != delivered + credits) begin
      fail($sformatf("queue %0d sent %0d cells on %0d credits with every credit held",
                     q, seen_queue[q] - delivered, credits));
    end
    mgmt_expect(REG_CREDIT_COUNT + q, 0);
    if (egress_0) begin
      mgmt_write(REG_CREDIT_LIMIT + PRIOS - 1, LIMIT_RESET);
      mgmt_write(REG_CREDIT_LIMIT + beside, LIMIT_RESET);
      mac_hold[beside] = 0;
      return_credits(beside, mac_held[beside]);
    end

    // Limit back to 0 and the held credits returned
    mgmt_write(REG_CREDIT_LIMIT + q, 0);
    return_credits(q, mac_held[q]);
    wait_quiet(20);
    mgmt_expect(REG_CREDIT_COUNT + q, 0);
  endtask

  // Queue 7 shares its credits with the management replies, which rank
  // above it and spend one credit each. It pauses at a limit of 1, which
  // the reply of that write spends, and a write of the limit L then leaves
  // L - 1 credits for that write's reply and L - 2 cells. Limits of 4 to 9
  // give the queue an odd count both when the reply goes first and when
  // it follows cells of the queue, and a stream to egress 1 keeps another
  // port busy, so that egress 0 may take second grants.
  task automatic odd_limit_release_replies();
    int q;
    int delivered;
    int start;

    q = queue_of(0, PRIOS - 1);
    for (int limit_written = 4; limit_written <= 9; limit_written++) begin
      mgmt_write(REG_CREDIT_LIMIT + q, 1);
      wait_quiet(20);
      mac_hold[q] = 1;
      for (int i = 0; i < PORTS; i++) begin
        offer_at(i, q, 4, 0);
      end
      wait_quiet(20);

      start = cycle;
      for (int n = 0; n < 40; n++) begin
        offer_at(n % PORTS, queue_of(1, 0), 1, start + n);
      end
      delivered = seen_queue[q];
      mgmt_write(REG_CREDIT_LIMIT + q, limit_written);
      run(60);
      if (seen_queue[q] != delivered + limit_written - 2) begin
        fail($sformatf("queue %0d sent %0d cells and a reply on %0d credits with every credit held",
                       q, seen_queue[q] - delivered, limit_written - 1));
      end

      // Credits returned, and the rest of the queue drains
      mac_hold[q] = 0;
      return_credits(q, mac_held[q]);
      wait_quiet(40);
      mgmt_expect(REG_QUEUE_LENGTH + q, 0);
    end
    mgmt_write(REG_CREDIT_LIMIT + q, LIMIT_RESET);
    wait_quiet(20);
    mgmt_expect(REG_CREDIT_COUNT + q, LIMIT_RESET);
  endtask

  // Every queue: limits of 3 and 7 for each but queue 7, whose own case
  // follows
  task automatic odd_limits_two_grants();
    for (int q = 0; q < QUEUES; q++) begin
      if (q == queue_of(0, PRIOS - 1)) begin
        continue;
      end
      mgmt_write(REG_CREDIT_LIMIT + q, 0);
      mac_hold[q] = 1;
      for (int round = 0; round < ODD_ROUNDS; round++) begin
        odd_limit_release(q, 3 + 4 * (round % 2));
      end

      // Everything left drains at the reset limit
      mac_hold[q] = 0;
      mgmt_write(REG_CREDIT_LIMIT + q, LIMIT_RESET);
      wait_quiet(40);
      mgmt_expect(REG_QUEUE_LENGTH + q, 0);
      mgmt_expect(REG_CREDIT_COUNT + q, LIMIT_RESET);
    end
    odd_limit_release_replies();
  endtask

  // Cycles from a paused queue's cell to the credit that makes it due,
  // beyond WATCHDOG_PERIOD (Filefish-TM Interface Specification, section
  // 6.6)
  localparam int DUE_LAG = 5;

  // Queue q holds one cell at its MAC at CREDIT_LIMIT 1, so that its
  // credit count is 0, with WATCHDOG_PERIOD at period. It takes a one-cell
  // packet on the given ingress port, whose cell is sampled at edge s, and
  // the held credit is sampled at edge s + period + DUE_LAG, or one edge
  // earlier when early is set. The queue must be drained in the first
  // case and send its cell in the second, so the pair tells a period
  // counted to the cycle from one counted a cycle long, and above period
  // 1 from one counted a cycle short.
  task automatic watchdog_due_trial(int q, int port, int period, bit early);
    int start;
    int gap;
    int delivered;
    bit drained;
    int unsigned drained_before;
    int unsigned value;
    string where;
    gap   = period + DUE_LAG - (early ? 1 : 0);
    where = $sformatf("WATCHDOG_PERIOD %0d, cell at edge s, credit at edge s + %0d", period, gap);
    mgmt_write(REG_CREDIT_LIMIT + q, 1);
    mac_hold[q] = 1;
    offer(port, q, 1, 30);
    mgmt_write(REG_WATCHDOG_PERIOD, period);
    mgmt_read(REG_DRAINED, drained_before);
    wait_quiet(20);
    delivered = seen_queue[q];
    start = cycle + 2;
    offer_at(port, q, 1, start);
    schedule_credit(q / 8, q % 8, start + gap - cycle);
    mac_held[q]--;
    while (cycle < start + gap + 60) begin
      step();
    end
    mgmt_read(REG_DRAINED, value);
    drained = value == drained_before + 1;
    if (value != drained_before && !drained) begin
      fail($sformatf("%s: DRAINED rose by %0d, expected 0 or 1", where, value - drained_before));
    end else if (drained == early) begin
      fail($sformatf("%s: queue %0d %s, expected it %s", where, q, drained ? "drained" : "not drained",
                     early ? "to send its cell" : "drained"));
    end
    if (seen_queue[q] != delivered + (drained ? 0 : 1)) begin
      fail($sformatf("%s: queue %0d sent %0d cells and DRAINED rose by %0d", where, q,
                     seen_queue[q] - delivered, value - drained_before));
    end
    mgmt_write(REG_WATCHDOG_PERIOD, 0);
    mac_hold[q] = 0;
    return_credits(q, mac_held[q]);
    wait_quiet(20);
  endtask

  // The due edge at periods 1, 3, 20 and 200, one cycle before it and at it
  task automatic watchdog_due_edges(int q, int port);
    int periods[4] = '{1, 3, 20, 200};
    foreach (periods[k]) begin
      watchdog_due_trial(q, port, periods[k], 1);
      watchdog_due_trial(q, port, periods[k], 0);
    end
    mgmt_write(REG_CREDIT_LIMIT + q, LIMIT_RESET);
    wait_quiet(20);
  endtask

  // Queue q, paused at limit 0 with a watchdog period of 20, takes a
  // 2-cell packet on ingress 1 and a 3-cell packet on ingress 2 whose last
  // cell follows the first packet's by the given offset. The offsets move
  // the second splice across the drain start, so that in one of them the
  // snapshot is taken while the splice sits in added and not yet in the
  // length. Both packets must be drained whole and every cell freed.
  task automatic drain_snapshot_beside_splice(int q, int first_offset, int last_offset);
    int start;
    int errors_before;
    int unsigned drained_before;
    int unsigned free_before;
    int unsigned value;
    errors_before = errors;
    mgmt_read(REG_FREE_COUNT, free_before);
    mgmt_write(REG_CREDIT_LIMIT + q, 0);
    mgmt_write(REG_WATCHDOG_PERIOD, 20);
    for (int offset = first_offset; offset <= last_offset && errors == errors_before; offset++) begin
      mgmt_read(REG_DRAINED, drained_before);
      start = cycle + 2;
      offer_at(1, q, 2, start);
      offer_at(2, q, 3, start + offset - 1);
      run(offset + 60);

      value = drained_before;
      for (int n = 0; n < 10 && value < drained_before + 5; n++) begin
        run(10);
        mgmt_read(REG_DRAINED, value);
      end
      if (value != drained_before + 5) begin
        fail($sformatf("splice %0d cycles after the first: DRAINED rose by %0d, expected 5", offset,
                       value - drained_before));
      end
      mgmt_read(REG_FREE_COUNT, value);
      if (value != free_before) begin
        fail($sformatf("splice %0d cycles after the first: FREE_COUNT %0d after the drains, expected %0d",
                       offset, value, free_before));
      end
      mgmt_expect(REG_QUEUE_LENGTH + q, 0);
    end
    mgmt_write(REG_WATCHDOG_PERIOD, 0);
    mgmt_write(REG_CREDIT_LIMIT + q, LIMIT_RESET);
    wait_quiet(40);
  endtask

  task automatic test_mgmt_load();
    int handle;
    model.exact = 1;
    strict = 1;

    // Reset values
    mgmt_expect_later(REG_ID, ID_VALUE);
    mgmt_expect_later(REG_BANK_ENABLE, 32'hFFFF);
    mgmt_expect_later(REG_WATCHDOG_PERIOD, 0);
    mgmt_expect_later(REG_ERROR_INJECT, 0);
    mgmt_expect_later(REG_ERROR_STATUS, 0);
    mgmt_expect_later(REG_FREE_COUNT, CELLS);
    for (int p = 0; p < PRIOS; p++) begin
      mgmt_expect_later(REG_ADMIT_EXPONENT + p, 0);
      mgmt_expect_later(REG_PFC_HIGH + p, HIGH_RESET);
      mgmt_expect_later(REG_PFC_LOW + p, LOW_RESET);
    end
    for (int q = 0; q < QUEUES; q++) begin
      mgmt_expect_later(REG_CREDIT_LIMIT + q, LIMIT_RESET);
      mgmt_expect_later(REG_QUEUE_LENGTH + q, 0);
    end
    for (int k = 0; k < 8; k++) begin
      mgmt_expect_later(REG_DROP_ADMIT + k, 0);
    end
    mgmt_drain();
    for (int q = 0; q < QUEUES; q++) begin
      if (q != 7) begin
        mgmt_expect_later(REG_CREDIT_COUNT + q, LIMIT_RESET);
      end
    end
    mgmt_drain();

    // Unmapped addresses and read-only writes
    mgmt_expect_later('h006, 0);
    mgmt_expect_later('h00F, 0);
    mgmt_expect_later('h018, 0);
    mgmt_expect_later('h030, 0);
    mgmt_expect_later('h060, 0);
    mgmt_expect_later('h0A8, 0);
    mgmt_expect_later('h0BF, 0);
    mgmt_expect_later('h0E0, 0);
    mgmt_expect_later('h100, 0);
    mgmt_expect_later('h8001, 0);
    void'(mgmt_post('h0FF, 1, 32'h12345678, 1, 0, 0));
    void'(mgmt_post(REG_ID, 1, 0, 1, ID_VALUE, 0));
    void'(mgmt_post(REG_FREE_COUNT, 1, 0, 1, CELLS, 0));
    mgmt_expect_later(REG_ID, ID_VALUE);
    mgmt_drain();

    // Field widths
    mgmt_write_expect(REG_BANK_ENABLE, 32'hFFFFFFFF, 32'hFFFF);
    mgmt_write_expect(REG_WATCHDOG_PERIOD, 32'hABCD1234, 32'h1234);
    mgmt_write_expect(REG_WATCHDOG_PERIOD, 0, 0);
    mgmt_write_expect(REG_ADMIT_EXPONENT + 3, 32'hFF, 32'hF);
    mgmt_write_expect(REG_ADMIT_EXPONENT + 3, 0, 0);
    mgmt_write_expect(REG_PFC_HIGH + 7, 32'hFFFFFFFF, 32'h1FFF);
    mgmt_write_expect(REG_PFC_LOW + 7, 32'hFFFFFFFF, 32'h1FFF);
    mgmt_write_expect(REG_CREDIT_LIMIT + 31, 32'h1FF, 32'hFF);
    mgmt_expect(REG_CREDIT_COUNT + 31, 32'hFF);
    mgmt_write(REG_CREDIT_LIMIT + 31, LIMIT_RESET);
    mgmt_expect(REG_CREDIT_COUNT + 31, LIMIT_RESET);
    mgmt_write(REG_PFC_HIGH + 7, HIGH_RESET);
    mgmt_write(REG_PFC_LOW + 7, LOW_RESET);

    // Full load on egress 0 with management cells among the traffic
    model.exact = 0;
    strict = 0;
    traffic_uniform(100, 1, 8);
    for (int i = 0; i < PORTS; i++) begin
      gen_dest[i].delete();
      for (int p = 0; p < 7; p++) begin
        gen_dest[i].push_back(queue_of(0, p));
      end
    end
    m_latency_check = 1;
    order_port = 0;
    run(200);
    for (int k = 0; k < 120; k++) begin
      post_random_op();
      run(rand_range(2, 14));
    end
    mgmt_drain();
    m_latency_check = 0;
    order_port = -1;
    traffic_stop();
    wait_quiet(60);

    // Reply FIFO full: hold the priority 7 credits of port 0
    mgmt_write(REG_CREDIT_LIMIT + 7, 4);
    mac_hold[7] = 1;
    for (int k = 0; k < 4; k++) begin
      mgmt_expect_later(REG_ID, ID_VALUE);
    end
    mgmt_drain();
    run(20);
    m_limit = 16;
    for (int k = 0; k < 11; k++) begin
      void'(mgmt_post(REG_ID, 0, 0, 1, ID_VALUE, k >= 8));
    end
    run(60);
    if (m_out.size() != 11) begin
      fail($sformatf("replies left with no credit (%0d of 11 outstanding)", m_out.size()));
    end
    mac_hold[7] = 0;
    return_credits(7, mac_held[7]);
    m_limit = 8;
    handle = mgmt_post(REG_DROP_MGMT, 0, 0, 1, 3, 0);
    mgmt_wait(handle);
    if (m_dropped != 3) begin
      fail($sformatf("%0d requests went unanswered, expected 3", m_dropped));
    end
    mgmt_write(REG_CREDIT_LIMIT + 7, LIMIT_RESET);
    final_checks(0);
  endtask

  // --------------------------------------------------------------------------
  // PFC counters across link parity flushes
  // --------------------------------------------------------------------------

  // With both thresholds of every priority at 0, a pfc_xoff bit stays set
  // only while its counter holds a cell. The thresholds then go back to
  // their reset values.
  task automatic expect_no_pfc_count(string where);
    for (int p = 0; p < PRIOS; p++) begin
      void'(mgmt_post(REG_PFC_HIGH + p, 1, 0, 0, 0, 0));
      void'(mgmt_post(REG_PFC_LOW + p, 1, 0, 0, 0, 0));
    end
    mgmt_drain();
    run(20);
    if (pfc_xoff != '0) begin
      fail($sformatf("%s: pfc_xoff %h with every queue empty and every threshold 0", where, pfc_xoff));
    end
    for (int p = 0; p < PRIOS; p++) begin
      void'(mgmt_post(REG_PFC_HIGH + p, 1, HIGH_RESET, 0, 0, 0));
      void'(mgmt_post(REG_PFC_LOW + p, 1, LOW_RESET, 0, 0, 0));
    end
    mgmt_drain();
  endtask

  // The walker frees the cells of drains and flushes silently, so the bench
  // waits for FREE_COUNT to account for every cell
  task automatic wait_all_freed();
    int unsigned free_count;
    int unsigned lost;
    wait_quiet(40);
    free_count = 0;
    lost       = 0;
    for (int n = 0; n < 40 && free_count + lost != CELLS; n++) begin
      run(20);
      mgmt_read(REG_FREE_COUNT, free_count);
      mgmt_read(REG_LINK_LOST, lost);
    end
    wait_quiet(40);
  endtask

  // Queue A (egress 1, priority 2) takes 240 cells and C (egress 3,
  // priority 2) four, both paused, and both fall due together. The walker
  // takes A, and C waits in the snapshot register. The first dequeue of B
  // (egress 2, priority 6) then finds the injected error in the first link
  // of its 10-cell packet, and a 3-cell packet of ingress 3 joins B while A
  // is still walked, so B's flush waits behind C and takes that packet too.
  task automatic flush_behind_drain();
    int qa;
    int qb;
    int qc;
    int late;
    int start;
    int unsigned drained_before;
    int unsigned drained;
    int unsigned status;
    qa = queue_of(1, 2);
    qb = queue_of(2, 6);
    qc = queue_of(3, 2);
    mgmt_read(REG_DRAINED, drained_before);
    mgmt_write(REG_CREDIT_LIMIT + qa, 0);
    mgmt_write(REG_CREDIT_LIMIT + qc, 0);
    start = cycle + 2;
    for (int k = 0; k < 20; k++) begin
      for (int port = 0; port < 3; port++) begin
        offer_at(port, qa, 4, start);
      end
    end
    offer_at(3, qc, 4, start);
    wait_quiet(20);
    mgmt_expect(REG_QUEUE_LENGTH + qa, 240);
    mgmt_expect(REG_QUEUE_LENGTH + qc, 4);

    // Both due, then the flush and the late packet during the walk of A
    mgmt_write(REG_WATCHDOG_PERIOD, 16);
    run(40);
    mgmt_write(REG_WATCHDOG_PERIOD, 0);
    mgmt_write_expect(REG_ERROR_INJECT, 16, 16);
    stray_close[qb] = 1;
    offer(0, qb, 10, 10);
    late = model.next_id;
    offer(3, qb, 3, 0);
    wait_all_freed();

    mgmt_read(REG_DRAINED, drained);
    mgmt_read(REG_ERROR_STATUS, status);
    $display("flush behind a drain: DRAINED rose by %0d, ERROR_STATUS %h, %0d of 3 late cells delivered",
             drained - drained_before, status, model.pkt[late].delivered);
    if (drained != drained_before + 244 || status != 1) begin
      fail($sformatf("DRAINED rose by %0d and ERROR_STATUS is %h, expected 244 and 1",
                     drained - drained_before, status));
    end
    if (model.pkt[late].delivered != 0) begin
      fail("the packet sent during the walk left, so the flush did not wait behind the drain");
    end
    void'(mgmt_post(REG_CREDIT_LIMIT + qa, 1, LIMIT_RESET, 0, 0, 0));
    void'(mgmt_post(REG_CREDIT_LIMIT + qc, 1, LIMIT_RESET, 0, 0, 0));
    void'(mgmt_post(REG_ERROR_STATUS, 1, 1, 0, 0, 0));
    mgmt_drain();
    expect_no_pfc_count("flush behind a drain");
  endtask

  // Queues D (egress 1, priority 4) and E (egress 3, priority 5) each hold
  // a 10-cell packet with an injected error in its first link, behind a
  // cell whose credit the MAC keeps. The packets lie in partitions 0 and 1,
  // on read channels of their own, and both credits return in one cycle,
  // so both first dequeues find their errors together.
  task automatic flushes_in_one_cycle();
    int qd;
    int qe;
    int unsigned status;
    qd = queue_of(1, 4);
    qe = queue_of(3, 5);
    mgmt_write(REG_CREDIT_LIMIT + qd, 1);
    mgmt_write(REG_CREDIT_LIMIT + qe, 1);
    mac_hold[qd] = 1;
    mac_hold[qe] = 1;
    offer(1, qd, 1, 0);
    offer(2, qe, 1, 20);
    mgmt_write(REG_BANK_ENABLE, 32'h000F);
    mgmt_write_expect(REG_ERROR_INJECT, 16, 16);
    offer(1, qd, 10, 10);
    mgmt_write(REG_BANK_ENABLE, 32'h00F0);
    mgmt_write_expect(REG_ERROR_INJECT, 16, 16);
    offer(2, qe, 10, 10);
    mgmt_write(REG_BANK_ENABLE, 32'hFFFF);
    mgmt_expect(REG_ERROR_INJECT, 0);
    stray_close[qd] = 1;
    stray_close[qe] = 1;
    return_credits(qd, 1);
    return_credits(qe, 1);
    run(40);

    mac_hold[qd] = 0;
    mac_hold[qe] = 0;
    return_credits(qd, mac_held[qd]);
    return_credits(qe, mac_held[qe]);
    wait_all_freed();
    mgmt_read(REG_ERROR_STATUS, status);
    if (status != 1) begin
      fail($sformatf("ERROR_STATUS %h after two flushes, expected 1", status));
    end
    void'(mgmt_post(REG_CREDIT_LIMIT + qd, 1, LIMIT_RESET, 0, 0, 0));
    void'(mgmt_post(REG_CREDIT_LIMIT + qe, 1, LIMIT_RESET, 0, 0, 0));
    void'(mgmt_post(REG_ERROR_STATUS, 1, 1, 0, 0, 0));
    mgmt_drain();
    expect_no_pfc_count("two flushes in one cycle");
  endtask

  // Queue X (egress 1, priority 1) is paused with an injected error in the
  // first link of its 10-cell packet, so the walker finds the error at the
  // start of its drain. Queue Y (egress 2, priority 3) gets a 10-cell
  // packet with the next injected error, and its first dequeue finds it.
  // The packet of Y starts at a different offset from the period write in
  // each round, so that in one round the flush and the walker's error fall
  // in one cycle. The packets lie in partitions 0 and 2, so that the chase
  // and the walker read different link macros.
  task automatic flush_beside_walk_parity(int first_offset, int last_offset);
    int qx;
    int qy;
    int base;
    qx = queue_of(1, 1);
    qy = queue_of(2, 3);
    for (int offset = first_offset; offset <= last_offset; offset++) begin
      apply_reset(16);
      run(4);
      mgmt_write(REG_CREDIT_LIMIT + qx, 0);
      mgmt_write(REG_BANK_ENABLE, 32'h000F);
      mgmt_write_expect(REG_ERROR_INJECT, 16, 16);
      offer(1, qx, 10, 10);
      mgmt_write(REG_BANK_ENABLE, 32'h0F00);
      mgmt_write_expect(REG_ERROR_INJECT, 16, 16);
      stray_close[qy] = 1;
      base = cycle + 64;
      void'(mgmt_post(REG_WATCHDOG_PERIOD, 1, 64, 0, 0, 0));
      offer_at(2, qy, 10, base + offset);
      wait_all_freed();
      void'(mgmt_post(REG_BANK_ENABLE, 1, 32'hFFFF, 0, 0, 0));
      void'(mgmt_post(REG_WATCHDOG_PERIOD, 1, 0, 0, 0, 0));
      void'(mgmt_post(REG_CREDIT_LIMIT + qx, 1, LIMIT_RESET, 0, 0, 0));
      mgmt_drain();
      expect_no_pfc_count($sformatf("flush beside a walk, offset %0d", offset));
    end
  endtask

  task automatic test_flush_pfc();
    model.exact = 0;
    strict = 0;
    apply_reset(16);
    run(4);
    flush_behind_drain();
    flushes_in_one_cycle();
    final_checks(1);
    flush_beside_walk_parity(-16, 2);
    final_checks(1);
  endtask

  // --------------------------------------------------------------------------
  // Stored-bit errors planted through the SRAM models
  // --------------------------------------------------------------------------

  // Offer one single-cell packet every gap cycles, each written with its own
  // flips. Nothing else may write the buffer meanwhile, so the bench waits
  // for quiet, and no cell may be refused, or the flips would shift.
  task automatic offer_planted(int port, int q, tm_sram_fault::flip_t flips[$], bit uncorrectable[$],
                               int gap);
    int first;
    int start;
    wait_quiet(20);
    first = model.next_id;
    start = cycle + 2;
    foreach (flips[k]) begin
      tm_sram_fault::queued.push_back(flips[k]);
      offer_at(port, q, 1, start + gap * k);
      if (uncorrectable[k]) begin
        error_cells.push_back('{first + k, 0});
        ecc_uncorrect_expect++;
      end else begin
        ecc_corrected_expect++;
      end
    end
    wait_quiet(40);
    for (int id = first; id < model.next_id; id++) begin
      if (model.pkt[id].state != PKT_DONE) begin
        fail($sformatf("planted cell %0d of %0d (packet %0d) not delivered", id - first, flips.size(), id));
      end
    end
    if (model.next_id != first + flips.size()) begin
      fail($sformatf("%0d planted cells offered, expected %0d", model.next_id - first, flips.size()));
    end
    if (tm_sram_fault::queued.size() > 0) begin
      fail($sformatf("%0d planted errors never written", tm_sram_fault::queued.size()));
      tm_sram_fault::queued.delete();
    end
  endtask

  // Three columns whose syndrome is neither a column nor a check bit, so
  // the decoder must report the word uncorrectable
  function automatic bit [63:0] miss_triple(int check_bits, int columns);
    logic [7:0] column[64];
    logic [7:0] syndrome;
    bit         used;
    for (int i = 0; i < columns; i++) begin
      column[i] = tm_ecc_pkg::ecc_column(check_bits, i);
    end
    for (int a = 0; a < columns; a++) begin
      for (int b = a + 1; b < columns; b++) begin
        for (int c = b + 1; c < columns; c++) begin
          syndrome = column[a] ^ column[b] ^ column[c];
          used = $countones(syndrome) < 3;
          for (int i = 0; i < columns; i++) begin
            used |= syndrome == column[i];
          end
          if (!used) begin
            return (64'(1) << a) | (64'(1) << b) | (64'(1) << c);
          end
        end
      end
    end
    fail("no three columns give an unused syndrome");
    return '0;
  endfunction

  // BANK_ENABLE mask of the sub-banks read by one channel of a partition
  function automatic int unsigned channel_banks(int part, int channel);
    int unsigned mask;
    mask = 0;
    for (int s = channel; s < SUB_BANKS; s += CHANNELS / PARTS) begin
      mask |= 32'(1) << (SUB_BANKS * part + s);
    end
    return mask;
  endfunction

  // Data flips land in both data macros, so bit k of the mask hits lane
  // k / 64 and lane k / 64 + 2. The side word holds the lane check bytes
  // (bits 31:0), the metadata (45:32) and its check bits (51:46).
  task automatic plant_every_position(int q, int gap);
    tm_sram_fault::flip_t flips[$];
    bit                   uncorrectable[$];
    tm_sram_fault::flip_t flip;
    bit [63:0]            triple;

    // One error in every lane and the metadata, every data column
    for (int k = 0; k < 64; k++) begin
      flip      = '0;
      flip.data = (128'(1) << k) | (128'(1) << (64 + k));
      if (k < META_W) begin
        flip.side = 64'(1) << (32 + k);
      end else if (k < META_W + 6) begin
        flip.side = 64'(1) << (46 + k - META_W);
      end
      flips.push_back(flip);
      uncorrectable.push_back(1'b0);
    end

    // Check bit c of every lane
    for (int c = 0; c < 8; c++) begin
      flip      = '0;
      flip.side = (64'(1) << c) | (64'(1) << (8 + c)) | (64'(1) << (16 + c)) | (64'(1) << (24 + c));
      flips.push_back(flip);
      uncorrectable.push_back(1'b0);
    end

    // Double errors: data, data with a check bit, metadata (its ingress
    // field, which no port shows)
    flip      = '0;
    flip.data = (128'(1) << 3) | (128'(1) << 40);
    flips.push_back(flip);
    flip      = '0;
    flip.data = (128'(1) << 69) | (128'(1) << 127);
    flips.push_back(flip);
    flip      = '0;
    flip.data = 128'(1) << 10;
    flip.side = (64'(1) << 3) | (64'(1) << 19);
    flips.push_back(flip);
    flip      = '0;
    flip.side = 64'(3) << 32;
    flips.push_back(flip);

    // Triple errors with an unused syndrome
    triple    = miss_triple(8, 64);
    flip      = '0;
    flip.data = {triple, 64'(0)};
    flips.push_back(flip);
    flip      = '0;
    flip.data = {64'(0), triple};
    flips.push_back(flip);
    repeat (6) begin
      uncorrectable.push_back(1'b1);
    end

    offer_planted(2, q, flips, uncorrectable, gap);
  endtask

  // --------------------------------------------------------------------------
  // errors: data ECC and link parity injection
  // --------------------------------------------------------------------------

  task automatic test_errors();
    int q;
    int held;
    int unsigned lost;
    int unsigned status;
    int first;
    int flushed_cells;
    model.exact = 1;
    strict = 1;
    q = queue_of(1, 0);

    // Single-bit error, corrected
    mgmt_write_expect(REG_ERROR_INJECT, 1, 1);
    offer(2, q, 1, 30);
    mgmt_expect(REG_ECC_CORRECTED, 1);
    mgmt_expect(REG_ECC_UNCORRECT, 0);
    mgmt_expect(REG_ERROR_STATUS, 4);
    mgmt_expect(REG_ERROR_INJECT, 0);
    mgmt_write_expect(REG_ERROR_INJECT, 1, 1);
    offer(3, q, 3, 30);
    mgmt_expect(REG_ECC_CORRECTED, 2);
    ecc_corrected_expect = 2;

    // Double-bit error, sent with eg_err
    mgmt_write_expect(REG_ERROR_INJECT, 2, 2);
    error_cells.push_back('{model.next_id, 0});
    offer(2, q, 1, 30);
    if (error_cells.size() > 0) begin
      fail("no eg_err on the cell with a double-bit error");
      error_cells.delete();
    end
    mgmt_expect(REG_ECC_UNCORRECT, 1);
    ecc_uncorrect_expect = 1;
    mgmt_expect(REG_ERROR_STATUS, 12);
    offer(2, q, 2, 30);
    mgmt_expect(REG_ECC_UNCORRECT, 1);

    // Status bits clear on a write of one
    mgmt_write_expect(REG_ERROR_STATUS, 4, 8);
    mgmt_write_expect(REG_ERROR_STATUS, 8, 0);
    mgmt_expect(REG_ECC_CORRECTED, 2);

    // A cell with no packet open counts as an admission drop
    offer(3, queue_of(1, 1), 0, 20);
    mgmt_expect(REG_DROP_ADMIT, 1);
    offer(3, queue_of(1, 1), 2, 30);

    // Stored errors in every position of every decoder. Each pass enables
    // only the sub-banks of one read channel, because the allocator would
    // otherwise leave some bit positions untried on a channel. The cells
    // come every other cycle, because a cell a cycle into one link macro
    // fills its write queue.
    for (int part = 0; part < PARTS; part++) begin
      for (int channel = 0; channel < CHANNELS / PARTS; channel++) begin
        mgmt_write(REG_BANK_ENABLE, channel_banks(part, channel));
        plant_every_position(queue_of(3, 2), 2);
        mgmt_expect(REG_ECC_CORRECTED, 32'(ecc_corrected_expect));
        mgmt_expect(REG_ECC_UNCORRECT, 32'(ecc_uncorrect_expect));
      end
    end

    // One planted and one injected error of each kind from each sub-bank
    // alone, each counted once
    for (int bank = 0; bank < PARTS * SUB_BANKS; bank++) begin
      tm_sram_fault::flip_t flip;
      flip      = '0;
      flip.data = 128'(1) << (4 * bank + 2);
      mgmt_write(REG_BANK_ENABLE, 32'(1) << bank);
      offer_planted(2, queue_of(3, 2), '{flip}, '{1'b0}, 1);
      mgmt_expect(REG_ECC_CORRECTED, 32'(ecc_corrected_expect));
      mgmt_write_expect(REG_ERROR_INJECT, 1, 1);
      offer(2, queue_of(3, 2), 1, 30);
      ecc_corrected_expect++;
      mgmt_write_expect(REG_ERROR_INJECT, 2, 2);
      error_cells.push_back('{model.next_id, 0});
      ecc_uncorrect_expect++;
      offer(2, queue_of(3, 2), 1, 30);
      mgmt_expect(REG_ECC_CORRECTED, 32'(ecc_corrected_expect));
      mgmt_expect(REG_ECC_UNCORRECT, 32'(ecc_uncorrect_expect));
    end
    mgmt_write(REG_BANK_ENABLE, 32'hFFFF);

    // Each ingress port alone takes each kind of injection, since the
    // allocator hands it to the lowest granted port
    for (int port = 0; port < PORTS; port++) begin
      mgmt_write_expect(REG_ERROR_INJECT, 1, 1);
      offer(port, queue_of(2, 3), 1, 30);
      ecc_corrected_expect++;
      mgmt_write_expect(REG_ERROR_INJECT, 2, 2);
      error_cells.push_back('{model.next_id, 0});
      ecc_uncorrect_expect++;
      offer(port, queue_of(2, 3), 1, 30);
      mgmt_expect(REG_ERROR_INJECT, 0);
      mgmt_expect(REG_ECC_CORRECTED, 32'(ecc_corrected_expect));
      mgmt_expect(REG_ECC_UNCORRECT, 32'(ecc_uncorrect_expect));
    end
    if (error_cells.size() > 0) begin
      fail($sformatf("%0d injected double-bit errors left without eg_err", error_cells.size()));
      error_cells.delete();
    end
    mgmt_expect(REG_ERROR_STATUS, 12);
    mgmt_write_expect(REG_ERROR_STATUS, 12, 0);

    // Link parity: flush, closing cell, PFC of the priority released. A
    // second queue of priority 5 holds three cells of every ingress port,
    // so every port's pfc_xoff bit of the priority is set when the flush
    // clears the counters.
    model.exact = 0;
    strict = 0;
    q = queue_of(2, 5);
    held = queue_of(3, 5);
    mgmt_write(REG_PFC_HIGH + 5, 2);
    mgmt_write(REG_PFC_LOW + 5, 0);
    mgmt_write(REG_CREDIT_LIMIT + q, 0);
    mgmt_write(REG_CREDIT_LIMIT + held, 0);
    for (int n = 0; n < 3 * PORTS; n++) begin
      offer_at(n % PORTS, held, 1, cycle + 2 * n + 2);
    end
    wait_quiet(30);
    for (int i = 0; i < PORTS; i++) begin
      if (!pfc_xoff[PRIOS * i + 5]) begin
        fail($sformatf("pfc_xoff of ingress %0d priority 5 low with 3 cells held", i));
      end
    end
    mgmt_write_expect(REG_ERROR_INJECT, 16, 16);
    first = model.next_id;
    offer(1, q, 4, 4);
    offer(1, q, 3, 4);
    offer(1, q, 5, 30);
    if (!pfc_xoff[8 + 5]) begin
      fail("pfc_xoff of ingress 1 priority 5 low with 12 cells held");
    end
    mgmt_expect(REG_ERROR_INJECT, 0);

    // A closing cell may follow a packet that had ended before the error
    stray_close[q] = 1;
    mgmt_write(REG_CREDIT_LIMIT + q, LIMIT_RESET);
    run(100);
    mgmt_read(REG_ERROR_STATUS, status);
    mgmt_read(REG_LINK_LOST, lost);
    if (status != 1) begin
      fail($sformatf("ERROR_STATUS %h after a link parity error, expected 1", status));
    end
    flushed_cells = 0;
    for (int id = first; id < first + 3; id++) begin
      flushed_cells += model.pkt[id].cells - model.pkt[id].delivered;
    end
    $display("link parity flush: %0d of 12 cells undelivered, LINK_LOST %0d, %0d closing cells",
             flushed_cells, lost, closings[q]);
    if (flushed_cells == 0 || int'(lost) > flushed_cells) begin
      fail($sformatf("%0d cells of the flushed queue undelivered, LINK_LOST %0d", flushed_cells, lost));
    end
    if (pfc_xoff != '0) begin
      fail($sformatf("pfc_xoff %h after the flush, with 12 cells of priority 5 still held, expected 0", pfc_xoff));
    end
    mgmt_expect(REG_QUEUE_LENGTH + q, 0);
    mgmt_expect(REG_QUEUE_LENGTH + held, 12);
    mgmt_expect(REG_FREE_COUNT, CELLS - lost - 12);
    mgmt_write_expect(REG_ERROR_STATUS, 1, 0);

    // The held cells leave and their counters clamp at zero
    mgmt_write(REG_CREDIT_LIMIT + held, LIMIT_RESET);
    wait_quiet(40);
    if (pfc_xoff != '0) begin
      fail($sformatf("pfc_xoff %h after the held cells left, expected 0", pfc_xoff));
    end
    mgmt_expect(REG_FREE_COUNT, CELLS - lost);

    // Other queues still work
    offer(0, queue_of(3, 5), 4, 30);
    final_checks(1);

    // Reset returns the lost cells
    apply_reset(16);
    run(4);
    mgmt_expect(REG_FREE_COUNT, CELLS);
    mgmt_expect(REG_LINK_LOST, 0);
    mgmt_expect(REG_ERROR_STATUS, 0);
    mgmt_expect(REG_ECC_CORRECTED, 0);
    strict = 1;
    offer(2, q, 5, 30);
    final_checks(0);
  endtask

  // --------------------------------------------------------------------------
  // reset: reset in mid-traffic
  // --------------------------------------------------------------------------

  task automatic test_reset();
    traffic_uniform(100, 1, 8);
    for (int round = 0; round < 2; round++) begin
      run(400 + 37 * round);
      void'(mgmt_post(REG_ID, 0, 0, 1, ID_VALUE, 0));
      void'(mgmt_post(REG_FREE_COUNT, 0, 0, 0, 0, 0));
      run(3 + round);
      apply_reset(16);
    end

    // A management read in the first cycle after reset takes port 0's slot
    mgmt_expect_later(REG_FREE_COUNT, CELLS);
    run(400);
    final_checks(0);
    foreach (first_after_reset[k]) begin
      if (model.pkt[first_after_reset[k]].state != PKT_DONE) begin
        fail($sformatf("packet %0d offered in the first cycle after reset was not delivered",
                       first_after_reset[k]));
      end
    end
    if (first_after_reset.size() != PORTS * reset_count - 1) begin
      fail($sformatf("%0d packets began in the first cycles after reset, expected %0d",
                     first_after_reset.size(), PORTS * reset_count - 1));
    end
  endtask

  // --------------------------------------------------------------------------
  // reset_min: minimum resets from a random start state
  // --------------------------------------------------------------------------

  task automatic test_reset_min();
    mgmt_expect(REG_FREE_COUNT, CELLS);
    mgmt_expect(REG_ID, ID_VALUE);
    traffic_uniform(50, 1, 6);
    run(300);
    for (int round = 0; round < 3; round++) begin
      apply_reset(16);
      run(round + 1);
    end
    apply_reset(16);
    mgmt_expect(REG_FREE_COUNT, CELLS);
    mgmt_expect(REG_CREDIT_COUNT + 13, LIMIT_RESET);
    run(300);
    final_checks(0);
  endtask

  // --------------------------------------------------------------------------
  // latency: credit to eg_valid for every sub-bank
  // --------------------------------------------------------------------------

  task automatic test_latency();
    int q;
    int latency[16];
    int worst;
    int best;
    model.exact = 1;
    strict = 1;
    q = queue_of(1, 0);
    mgmt_write(REG_CREDIT_LIMIT + q, 1);
    mac_hold[q] = 1;
    offer(2, q, 1, 30);
    for (int bank = 0; bank < PARTS * SUB_BANKS; bank++) begin
      mgmt_write(REG_BANK_ENABLE, 32'(1) << bank);
      offer(2, q, 1, 40);
      credit_queue  = q;
      credit_cycle  = -1;
      credit_answer = -1;
      return_credits(q, 1);
      run(40);
      if (credit_answer < 0) begin
        fail($sformatf("sub-bank %0d: no cell after the credit", bank));
        latency[bank] = 99;
      end else begin
        latency[bank] = credit_answer - credit_cycle - K_GRANT;
      end
      if (latency[bank] > 10) begin
        fail($sformatf("sub-bank %0d: eg_valid %0d cycles after the grant, at most 10 allowed",
                       bank, latency[bank]));
      end
      $display("sub-bank %0d: credit in cycle %0d, eg_valid in cycle %0d", bank, credit_cycle, credit_answer);
    end
    credit_queue = -1;
    worst = latency[0];
    best  = latency[0];
    foreach (latency[bank]) begin
      worst = latency[bank] > worst ? latency[bank] : worst;
      best  = latency[bank] < best ? latency[bank] : best;
    end
    if (worst != best) begin
      fail($sformatf("read latency spread %0d cycles over the sub-banks", worst - best));
    end
    lone_queue_stream(q);
    lone_port_passes_through(0);
    lone_port_passes_through(1);
    final_checks(0);
    $display("FIGURE read_latency_cycles %0d", worst);
    $display("FIGURE read_latency_spread_cycles %0d", worst - best);
  endtask

  // The held queue takes 20 single cells, one in each sub-bank and then four
  // in sub-bank 6, so that consecutive cells change read channel within
  // every partition and the last four share one. It first sends 31 cells
  // under the reset limit, which the MAC holds, so that credits returned in
  // consecutive cycles are not clamped. Credits in 20 consecutive cycles
  // from cycle t must then bring cell n to eg_valid in cycle t + K + 10 + n.
  task automatic lone_queue_stream(int q);
    int bank;
    int expected;
    mgmt_write(REG_BANK_ENABLE, 32'hFFFF);
    mgmt_write(REG_CREDIT_LIMIT + q, LIMIT_RESET);
    for (int n = 0; n < LIMIT_RESET - 1; n++) begin
      offer_at(n % 4, q, 1, cycle + n + 2);
    end
    traffic_stop();
    wait_quiet(30);
    for (int n = 0; n < 20; n++) begin
      bank = n < PARTS * SUB_BANKS ? n : 6;
      mgmt_write(REG_BANK_ENABLE, 32'(1) << bank);
      offer(2, q, 1, 10);
    end
    mgmt_write(REG_BANK_ENABLE, 32'hFFFF);
    mgmt_expect(REG_QUEUE_LENGTH + q, 20);

    stream_queue = q;
    stream_seen.delete();
    credit_queue = q;
    credit_cycle = -1;
    return_credits(q, 20);
    run(60);
    credit_queue = -1;
    stream_queue = -1;
    for (int n = 0; n < 20; n++) begin
      expected = release_arrival(credit_cycle, n);
      if (n >= stream_seen.size()) begin
        fail($sformatf("lone queue: cell %0d of 20 never left", n));
        break;
      end
      if (stream_seen[n] != expected) begin
        fail($sformatf("lone queue: cell %0d reached eg_valid in cycle %0d, expected %0d (credits from cycle %0d)",
                       n, stream_seen[n], expected, credit_cycle));
        break;
      end
    end
    $display("lone queue: credits from cycle %0d, 20 cells out in cycles %0d to %0d", credit_cycle,
             stream_seen.size() > 0 ? stream_seen[0] : -1,
             stream_seen.size() > 0 ? stream_seen[stream_seen.size() - 1] : -1);
  endtask

  // Egress 1 streams cells of priority 2 with full credits, alone on the
  // slice, when one credit releases a held cell of priority 5. A lone port
  // takes one cell a cycle and holds none in its run-ahead buffer, so the
  // cell must reach eg_valid exactly K + 10 cycles after the credit. The
  // stream starts either from its packets' splices or from a CREDIT_LIMIT
  // write. In the second case the write's reply is in flight on egress 0
  // while egress 1 starts, so egress 1 may take second grants and fill its
  // buffer, which it must empty once it is alone.
  localparam int REPLY_SETTLE = 30;

  task automatic lone_port_passes_through(bit after_reply);
    int streamed;
    int released;
    int start;
    int expected;
    int seen;
    int handle;
    int reply_cycle;
    int reply_out;
    int streamed_out;
    streamed = queue_of(1, 2);
    released = queue_of(1, 5);
    mgmt_write(REG_CREDIT_LIMIT + released, 1);
    mac_hold[released] = 1;
    offer(0, released, 1, 20);
    offer(0, released, 1, 20);
    mgmt_expect(REG_QUEUE_LENGTH + released, 1);
    wait_quiet(30);

    // Stream from splices
    seen = seen_queue[streamed];
    if (!after_reply) begin
      start = cycle + 2;
      for (int k = 0; k < 15; k++) begin
        offer_at(k % 4, streamed, 4, start);
      end
      while (seen_queue[streamed] == seen && cycle - start < 100) begin
        step();
      end
      run(20);
    end

    // Stream from a limit write. The credit follows the reply by
    // REPLY_SETTLE cycles, which covers the 20 cells that the cap lets
    // egress 1 hold granted when it is left alone.
    if (after_reply) begin
      mgmt_write(REG_CREDIT_LIMIT + streamed, 0);
      for (int k = 0; k < 25; k++) begin
        offer_at(k % 4, streamed, 4, 0);
      end
      traffic_stop();
      wait_quiet(30);
      mgmt_expect(REG_QUEUE_LENGTH + streamed, 100);
      seen   = seen_queue[streamed];
      handle = mgmt_post(REG_CREDIT_LIMIT + streamed, 1, LIMIT_RESET, 0, 0, 0);
      mgmt_wait(handle);
      reply_cycle = cycle;
      reply_out   = seen_queue[streamed] - seen;
      run(REPLY_SETTLE);
    end

    // Release
    stream_queue = released;
    stream_seen.delete();
    credit_queue = released;
    credit_cycle = -1;
    return_credits(released, 1);
    step();
    streamed_out = seen_queue[streamed] - seen;
    run(40);
    credit_queue = -1;
    stream_queue = -1;
    expected = release_arrival(credit_cycle, 0);
    if (after_reply) begin
      $display("lone port after a reply: reply in cycle %0d with %0d streamed cells out, credit in cycle %0d, eg_valid in cycle %0d, %0d of 100 streamed cells out by then",
               reply_cycle, reply_out, credit_cycle, stream_seen.size() > 0 ? stream_seen[0] : -1, streamed_out);
    end else begin
      $display("lone port: credit in cycle %0d, eg_valid in cycle %0d, %0d of 60 streamed cells out by then",
               credit_cycle, stream_seen.size() > 0 ? stream_seen[0] : -1, streamed_out);
    end
    if (stream_seen.size() != 1 || stream_seen[0] != expected) begin
      fail($sformatf("lone port%0s: the released cell did not reach eg_valid in cycle %0d alone",
                     after_reply ? " after a reply" : "", expected));
    end

    wait_quiet(30);
    mgmt_write(REG_CREDIT_LIMIT + released, LIMIT_RESET);
    mac_hold[released] = 0;
    return_credits(released, mac_held[released]);
    wait_quiet(30);
  endtask

  // --------------------------------------------------------------------------
  // link_hazards: packets ending together, splices against dequeues, link
  // write queue pressure
  // --------------------------------------------------------------------------

  task automatic test_link_hazards();
    int q;
    int accepted;
    int finish;
    int length;
    strict = 1;

    // Four packets ending in one cycle for one short, draining queue
    q = queue_of(1, 4);
    finish = cycle + 20;
    for (int round = 0; round < 60; round++) begin
      for (int i = 0; i < PORTS; i++) begin
        length = rand_range(1, 4);
        offer_at(i, q, length, finish - length + 1);
      end
      finish += rand_range(8, 14);
    end
    wait_quiet(40);

    // A dequeue racing a splice
    q = queue_of(2, 1);
    for (int gap = 0; gap < 24; gap++) begin
      finish = cycle + 10;
      offer_at(0, q, 1, finish);
      offer_at(1, q, 3, finish + 1);
      length = 1 + gap % 3;
      offer_at(3, q, length, finish + gap - length + 1 > finish + 1 ? finish + gap - length + 1 : finish + 1);
      wait_quiet(30);
    end

    // Link write queue pressure: two link macros take every cell. Cells of
    // one cycle go to distinct partitions, so at most two are accepted.
    strict = 0;
    mgmt_write(REG_BANK_ENABLE, 32'h0055);
    traffic_uniform(100, 1, 8);
    run(40);
    window_open();
    run(400);
    window_close();
    mgmt_write(REG_BANK_ENABLE, 32'hFFFF);
    run(200);

    // Link write space at macro 5, for two sets of ports
    traffic_stop();
    wait_quiet(40);
    link_space_case(0, 1, 2);
    link_space_case(1, 2, 3);

    // Urgent free-chain pushes behind splices on link macro 0 at two
    // release timings, then every free cell of the macro handed out again
    push_behind_splices(0);
    push_behind_splices(5);
    hand_out_macro_0();

    // Sub-bank 10 handed out from its free chain alone
    hand_out_chain(10);

    // Write order at link macro 2, each round from reset
    macro_2_write_order(0, 1, 30, '{19, 9, 10, 11});
    macro_2_write_order(0, 2, 30, '{13, 13, 9, 14});
    macro_2_write_order(0, 3, 34, '{14, 12, 11, 8});
    macro_2_write_order(1, 26, 8, '{7, 5, 4, 4});
    macro_2_splice_burst(2, 48, 80);
    macro_2_splice_burst(6, 50, 78);
    final_checks(0);
    accepted = model.window_accepted();
    $display("%0d cells accepted in %0d cycles with two sub-banks enabled", accepted, window_cycles);
    if (accepted > 2 * window_cycles + 16 || accepted == 0) begin
      fail($sformatf("%0d cells accepted in %0d cycles into two partitions", accepted, window_cycles));
    end
  endtask

  // --------------------------------------------------------------------------
  // Link write space at one macro
  // --------------------------------------------------------------------------

  // Four paused queues of four single cells from sub-bank 9 alone. Every
  // chain of them ends in link macro 5, so every splice onto them writes
  // there until a splice moves the chain's tail.
  int space_queue[4];

  task automatic tails_in_macro_5();
    space_queue[0] = queue_of(1, 6);
    space_queue[1] = queue_of(2, 6);
    space_queue[2] = queue_of(3, 6);
    space_queue[3] = queue_of(1, 5);
    mgmt_write(REG_BANK_ENABLE, 32'h0200);
    for (int k = 0; k < 4; k++) begin
      mgmt_write(REG_CREDIT_LIMIT + space_queue[k], 0);
    end
    for (int n = 0; n < 16; n++) begin
      offer_at(n % 4, space_queue[n / 4], 1, cycle + 2 * n + 2);
    end
    wait_quiet(30);
    for (int k = 0; k < 4; k++) begin
      mgmt_expect(REG_QUEUE_LENGTH + space_queue[k], 4);
    end
  endtask

  // The new cells go to sub-banks 0, 4, 8 and 12, so only the splices onto
  // the four queues write to macro 5. Its write queue of 8 entries starts
  // empty, takes at most 5 writes a cycle, and passes one write a cycle to
  // the macro from the cycle after the write on.
  //   c      first ends 4 cells on queue 0 (4 writes) and refused 2 cells
  //          on queue 1. That is 6 writes, more than one cycle may take,
  //          though 8 entries are empty, so refused is refused. middle
  //          sends cell 1 of 12 for queue 1, which needs no link write and
  //          is accepted.
  //   c + 1  other ends 4 cells on queue 2 against 4 empty entries and is
  //          accepted, because the refused writes hold no entry.
  //   c + 2  first ends 2 cells on queue 3 against 1 empty entry and is
  //          refused.
  //   c + 3  other ends 2 cells on queue 1 against 2 empty entries and is
  //          accepted, again only if the refused writes are gone.
  // A port whose packet was discarded drops its next packet while the
  // discard is freed, so each refused port gets no further packet.
  task automatic link_space_case(int first, int refused, int middle);
    int other;
    int start;
    int first_id;
    int unsigned full_before;
    int unsigned full_after;
    other  = 6 - first - refused - middle;
    strict = 0;
    tails_in_macro_5();
    mgmt_write(REG_BANK_ENABLE, 32'h1111);
    mgmt_read(REG_DROP_LINK_FULL, full_before);
    wait_quiet(20);

    // Cycle c is start + 3
    first_id = model.next_id;
    start    = cycle + 10;
    offer_at(first, space_queue[0], 4, start);
    offer_at(refused, space_queue[1], 2, start + 2);
    offer_at(middle, space_queue[1], 12, start + 2);
    offer_at(other, space_queue[2], 4, start + 1);
    offer_at(first, space_queue[3], 2, start + 4);
    offer_at(other, space_queue[1], 2, start + 5);
    wait_quiet(30);

    // Only the packet of port refused and the second of port first are
    // dropped
    mgmt_read(REG_DROP_LINK_FULL, full_after);
    mgmt_expect(REG_QUEUE_LENGTH + space_queue[0], 8);
    mgmt_expect(REG_QUEUE_LENGTH + space_queue[1], 18);
    mgmt_expect(REG_QUEUE_LENGTH + space_queue[2], 8);
    mgmt_expect(REG_QUEUE_LENGTH + space_queue[3], 4);
    if (full_after != full_before + 4) begin
      fail($sformatf("link space at one macro, ports %0d %0d %0d: DROP_LINK_FULL rose by %0d, expected 4",
                     first, refused, middle, full_after - full_before));
    end

    // Release, then only the refused packets may be missing
    for (int k = 0; k < 4; k++) begin
      mgmt_write(REG_CREDIT_LIMIT + space_queue[k], LIMIT_RESET);
    end
    mgmt_write(REG_BANK_ENABLE, 32'hFFFF);
    wait_quiet(40);
    for (int id = first_id; id < model.next_id; id++) begin
      bit dropped;
      dropped = model.pkt[id].ingress == refused ||
                (model.pkt[id].ingress == first && queue_of(model.pkt[id].egress, model.pkt[id].prio) == space_queue[3]);
      if ((model.pkt[id].state == PKT_DONE) == dropped) begin
        fail($sformatf("link space at one macro: packet %0d of ingress %0d (%0d cells) %0s", id,
                       model.pkt[id].ingress, model.pkt[id].cells,
                       model.pkt[id].state == PKT_DONE ? "delivered, expected refused" : "not delivered"));
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Free-chain pushes on link macro 0
  // --------------------------------------------------------------------------

  // A paused queue holds 24 cells of sub-banks 0 and 2 of partition 0,
  // whose free lists push onto link macro 0, and four paused queues hold
  // three cells each of sub-bank 0, so their splices also write there. The
  // first queue is released, so its cells are freed one a cycle, and
  // offset cycles after the release four ports end packets on the other
  // queues, followed by single cells on two of them. The pushes then wait
  // behind packet links and splices, and the recycle FIFOs fill. No cell
  // of partition 0 is allocated meanwhile.
  task automatic push_behind_splices(int offset);
    int freed;
    int spliced[4];
    int sent;
    int handle;
    freed = queue_of(1, 2);
    for (int k = 0; k < 4; k++) begin
      spliced[k] = queue_of(2 + k / 2, 4 + k % 2);
    end
    wait_quiet(20);
    mgmt_write(REG_CREDIT_LIMIT + freed, 0);
    for (int k = 0; k < 4; k++) begin
      mgmt_write(REG_CREDIT_LIMIT + spliced[k], 0);
    end
    mgmt_write(REG_BANK_ENABLE, 32'h0001);
    for (int n = 0; n < 12; n++) begin
      offer_at(n % 4, spliced[n / 3], 1, cycle + 2 * n + 2);
    end
    traffic_stop();
    mgmt_write(REG_BANK_ENABLE, 32'h0005);
    for (int n = 0; n < 24; n++) begin
      offer_at(n % 4, freed, 1, cycle + n + 2);
    end
    traffic_stop();
    mgmt_write(REG_BANK_ENABLE, 32'hFFF0);
    wait_quiet(20);

    // Release, timed from the management cell
    handle = mgmt_post(REG_CREDIT_LIMIT + freed, 1, LIMIT_RESET, 0, 0, 0);
    while (m_wait.size() > 0) begin
      step();
    end
    sent = cycle;
    offer_at(0, spliced[0], 1, sent + offset + 2);
    offer_at(1, spliced[1], 3, sent + offset);
    offer_at(2, spliced[2], 3, sent + offset);
    offer_at(3, spliced[3], 3, sent + offset);
    for (int n = 1; n <= 5; n++) begin
      offer_at(2, spliced[2], 1, sent + offset + 2 + n);
      offer_at(3, spliced[3], 1, sent + offset + 2 + n);
    end
    mgmt_wait(handle);
    traffic_stop();
    wait_quiet(30);
    for (int k = 0; k < 4; k++) begin
      mgmt_write(REG_CREDIT_LIMIT + spliced[k], LIMIT_RESET);
    end
    wait_quiet(30);
  endtask

  // Sub-banks 0 and 2 of partition 0 alone take a paused queue. With the
  // buffer otherwise empty they must hand out all their cells, each once,
  // and the bench then checks every cell as it leaves.
  task automatic hand_out_macro_0();
    int q;
    int unsigned dropped_before;
    int unsigned dropped;
    q = queue_of(3, 3);
    wait_quiet(30);
    mgmt_read(REG_DROP_NO_CELL, dropped_before);
    mgmt_write(REG_BANK_ENABLE, 32'h0005);
    mgmt_write(REG_CREDIT_LIMIT + q, 0);
    for (int n = 0; n < 2 * ROWS + 16; n++) begin
      offer_at(n % 4, q, 1, cycle + 2 * n + 2);
    end
    traffic_stop();
    run(20);
    mgmt_expect(REG_QUEUE_LENGTH + q, 2 * ROWS);
    mgmt_read(REG_DROP_NO_CELL, dropped);
    if (dropped != dropped_before + 16) begin
      fail($sformatf("sub-banks 0 and 2 alone dropped %0d of %0d cells, expected 16", dropped - dropped_before,
                     2 * ROWS + 16));
    end
    mgmt_write(REG_CREDIT_LIMIT + q, LIMIT_RESET);
    mgmt_write(REG_BANK_ENABLE, 32'hFFFF);
    wait_quiet(60);
  endtask

  // --------------------------------------------------------------------------
  // Free-chain hand-out from one sub-bank
  // --------------------------------------------------------------------------

  // One sub-bank alone takes a paused queue of all its cells, so its free
  // list has no never-used cell left. The release pushes the cells onto its
  // free chain, and a second paused queue takes every one of them again.
  // Cells are offered two every seven cycles. That is close to the rate of
  // the chain, which hands out a cell every third cycle at best, because
  // each pop waits for the link read of the next head.
  task automatic hand_out_chain(int bank);
    int q;
    int unsigned dropped_before;
    int unsigned dropped;
    wait_quiet(30);
    mgmt_write(REG_BANK_ENABLE, 32'(1) << bank);
    for (int round = 0; round < 2; round++) begin
      q = queue_of(2 + round, 2);
      mgmt_read(REG_DROP_NO_CELL, dropped_before);
      mgmt_write(REG_CREDIT_LIMIT + q, 0);
      for (int n = 0; n < ROWS + 16; n++) begin
        offer_at(n % 4, q, 1, cycle + 3 * n + n / 2 + 2);
      end
      traffic_stop();
      run(20);
      mgmt_expect(REG_QUEUE_LENGTH + q, ROWS);
      mgmt_read(REG_DROP_NO_CELL, dropped);
      if (dropped != dropped_before + 16) begin
        fail($sformatf("sub-bank %0d alone, round %0d: %0d of %0d cells dropped, expected 16", bank, round,
                       dropped - dropped_before, ROWS + 16));
      end
      mgmt_write(REG_CREDIT_LIMIT + q, LIMIT_RESET);
      wait_quiet(60);
    end
    mgmt_write(REG_BANK_ENABLE, 32'hFFFF);
  endtask

  // --------------------------------------------------------------------------
  // fill: fill the buffer twice, so the free lists reach their chains
  // --------------------------------------------------------------------------

  task automatic test_fill();
    int unsigned free_count;
    int          fill_passes;
    strict = 0;
    for (int p = 0; p < PRIOS; p++) begin
      mgmt_write(REG_ADMIT_EXPONENT + p, 7);
    end

    // PFC at 1/0, so a count left above zero once the buffer is empty shows
    // as a pause that never clears
    for (int p = 0; p < PRIOS; p++) begin
      void'(mgmt_post(REG_PFC_HIGH + p, 1, 1, 0, 0, 0));
      void'(mgmt_post(REG_PFC_LOW + p, 1, 0, 0, 0, 0));
    end
    mgmt_drain();
    for (int round = 0; round < 2; round++) begin
      // Replies need the priority 7 credits of port 0
      for (int q = 0; q < QUEUES; q++) begin
        mac_hold[q] = q != 7;
      end
      traffic_uniform(100, 1, 8);
      run(1500);
      traffic_stop();
      run(40);
      mgmt_read(REG_FREE_COUNT, free_count);
      $display("round %0d: %0d cells free with the buffer full", round, free_count);
      if (free_count >= ROWS) begin
        fail($sformatf("buffer did not fill, %0d cells free", free_count));
      end
      release_all();
      wait_quiet(60);
      mgmt_expect(REG_FREE_COUNT, CELLS);
      if (pfc_xoff != '0) begin
        fail($sformatf("round %0d: pfc_xoff %h with the buffer empty", round, pfc_xoff));
      end
    end

    // With its free lists in their chain phase, each partition alone takes
    // exactly its own cells, one offered every other cycle. Each pass's
    // queue drains into the lists of one partition at a cell a cycle, so
    // the next pass gets every cell back only if the recycle FIFOs lost
    // none of them. Three passes take back the cells of two such drains
    // (+fill_passes=N sets the number of passes).
    if (!$value$plusargs("fill_passes=%d", fill_passes)) begin
      fill_passes = 3;
    end
    for (int pass = 0; pass < fill_passes; pass++) begin
      for (int part = 0; part < PARTS; part++) begin
        int q;
        int unsigned dropped;
        int unsigned dropped_before;
        q = queue_of(part, 3);
        mgmt_read(REG_DROP_NO_CELL, dropped_before);
        mgmt_write(REG_BANK_ENABLE, 32'hF << (4 * part));
        mgmt_write(REG_CREDIT_LIMIT + q, 0);
        for (int n = 0; n < SUB_BANKS * ROWS + 16; n++) begin
          offer_at(2, q, 1, cycle + 2 * n);
        end
        traffic_stop();
        run(20);
        mgmt_expect(REG_QUEUE_LENGTH + q, SUB_BANKS * ROWS);
        mgmt_expect(REG_FREE_COUNT, CELLS - SUB_BANKS * ROWS);
        mgmt_read(REG_DROP_NO_CELL, dropped);
        if (dropped != dropped_before + 16) begin
          fail($sformatf("partition %0d alone dropped %0d of %0d cells, expected 16", part,
                         dropped - dropped_before, SUB_BANKS * ROWS + 16));
        end
        mgmt_write(REG_CREDIT_LIMIT + q, LIMIT_RESET);
        wait_quiet(60);
        mgmt_expect(REG_FREE_COUNT, CELLS);
      end
    end
    mgmt_write(REG_BANK_ENABLE, 32'hFFFF);
    final_checks(0);
  endtask

  // --------------------------------------------------------------------------
  // Write order at link macro 2
  // --------------------------------------------------------------------------

  // Link macro 2 holds the entries of sub-banks 4 and 6, and the free lists
  // of both push there. Each round starts from reset, so the lists hand out
  // their never-used rows in order and the round runs the same at every
  // seed. Four paused queues take four single cells each, so every chain
  // tail lies in macro 2, and a paused queue of cells to be freed follows.
  // Its release frees a cell a cycle, and its dequeues read the words of
  // the rows just pushed, so the pushes wait and fill the write queue.
  // Offset cycles after the release a stream of single cells splices onto
  // the four queues. Which of them are refused depends on the order in
  // which the waiting writes leave for the macro, so the counts are checked
  // exactly. In a pushes_only round the queue holds pushes alone when the
  // stream starts.
  task automatic macro_2_write_order(bit pushes_only, int offset, int refused, int lengths[4]);
    int freed;
    int tails[4];
    int sent;
    int handle;
    int freed_cells;
    int unsigned full_before;
    int unsigned full_after;
    int unsigned length;
    freed = queue_of(1, 2);
    for (int k = 0; k < 4; k++) begin
      tails[k] = queue_of(2, 2 + k);
    end
    freed_cells = pushes_only ? 24 : 16;

    traffic_stop();
    wait_quiet(20);
    final_checks(0);
    apply_reset(16);
    run(20);
    mgmt_read(REG_DROP_LINK_FULL, full_before);

    // Paused queues, tails in sub-bank 4 or 6
    mgmt_write(REG_CREDIT_LIMIT + freed, 0);
    for (int k = 0; k < 4; k++) begin
      mgmt_write(REG_CREDIT_LIMIT + tails[k], 0);
    end
    mgmt_write(REG_BANK_ENABLE, pushes_only ? 32'h0010 : 32'h0040);
    for (int n = 0; n < 16; n++) begin
      offer_at(n % 4, tails[n / 4], 1, cycle + 2 * n + 2);
    end
    traffic_stop();
    mgmt_write(REG_BANK_ENABLE, pushes_only ? 32'h0050 : 32'h0040);
    for (int n = 0; n < freed_cells; n++) begin
      offer_at(n % 4, freed, 1, cycle + n + 2);
    end
    traffic_stop();

    // Stream cells that go to sub-banks 4 and 6 keep the tails in macro 2.
    // The release is timed from the last reply, because a wait for quiet
    // ports ends with the random credit return of that reply.
    mgmt_write(REG_BANK_ENABLE, pushes_only ? 32'hFF0F : 32'hFF5F);
    run(30);
    handle = mgmt_post(REG_CREDIT_LIMIT + freed, 1, LIMIT_RESET, 0, 0, 0);
    while (m_wait.size() > 0) begin
      step();
    end
    sent = cycle;

    // Stream of splices
    if (pushes_only) begin
      for (int n = 0; n < 16; n++) begin
        offer_at(n % 4, tails[n % 4], 1, sent + offset + n / 4);
      end
    end else begin
      for (int n = 0; n < 55; n++) begin
        offer_at(n % 3, tails[n % 4], 1, sent + offset + n / 3);
      end
      for (int n = 0; n < 2; n++) begin
        offer_at(3, tails[n], 4, sent + offset + 2 + 4 * n);
      end
    end
    mgmt_wait(handle);
    traffic_stop();
    wait_quiet(30);

    // Refusals and queue lengths
    mgmt_read(REG_DROP_LINK_FULL, full_after);
    if (full_after != full_before + refused) begin
      fail($sformatf("write order at macro 2, offset %0d: DROP_LINK_FULL rose by %0d, expected %0d", offset,
                     full_after - full_before, refused));
    end
    for (int k = 0; k < 4; k++) begin
      mgmt_read(REG_QUEUE_LENGTH + tails[k], length);
      if (length != lengths[k]) begin
        fail($sformatf("write order at macro 2, offset %0d: queue %0d holds %0d cells, expected %0d", offset,
                       tails[k], length, lengths[k]));
      end
    end

    for (int k = 0; k < 4; k++) begin
      mgmt_write(REG_CREDIT_LIMIT + tails[k], LIMIT_RESET);
    end
    mgmt_write(REG_BANK_ENABLE, 32'hFFFF);
    wait_quiet(30);
  endtask

  // Sixteen paused queues of egress 2 and 3 take four single cells each, so
  // that all 64 chain tails lie in sub-bank 6, whose links are in macro 2,
  // and a paused queue of 16 cells in sub-bank 6 follows. Sub-banks 4 and 6
  // are then disabled, so no new cell and no new tail lies in macro 2.
  // Offset cycles after the paused queue's release, all four ingress ports
  // send a single cell a cycle to the sixteen queues in turn for 16 cycles.
  // Each of the 64 cells extends a chain whose tail lies in macro 2, so four
  // splice links a cycle meet the pushes of the freed cells there. The
  // refusals and the cells that the sixteen queues hold then are checked
  // exactly; they depend on the order in which the waiting writes leave.
  task automatic macro_2_splice_burst(int offset, int refused, int held);
    int freed;
    int tails[16];
    int sent;
    int handle;
    int total;
    int unsigned full_before;
    int unsigned full_after;
    int unsigned length;
    freed = queue_of(1, 2);
    for (int k = 0; k < 16; k++) begin
      tails[k] = queue_of(2 + k / 8, k % 8);
    end

    traffic_stop();
    wait_quiet(20);
    final_checks(0);
    apply_reset(16);
    run(20);
    mgmt_read(REG_DROP_LINK_FULL, full_before);

    // Paused queues, every tail and every cell to be freed in sub-bank 6
    mgmt_write(REG_CREDIT_LIMIT + freed, 0);
    for (int k = 0; k < 16; k++) begin
      mgmt_write(REG_CREDIT_LIMIT + tails[k], 0);
    end
    mgmt_write(REG_BANK_ENABLE, 32'h0040);
    for (int n = 0; n < 64; n++) begin
      offer_at(n % 4, tails[n % 16], 1, cycle + 2 * n + 2);
    end
    traffic_stop();
    for (int n = 0; n < 16; n++) begin
      offer_at(n % 4, freed, 1, cycle + n + 2);
    end
    traffic_stop();

    // Release, timed from the last reply as in the rounds above
    mgmt_write(REG_BANK_ENABLE, 32'hFFAF);
    run(30);
    handle = mgmt_post(REG_CREDIT_LIMIT + freed, 1, LIMIT_RESET, 0, 0, 0);
    while (m_wait.size() > 0) begin
      step();
    end
    sent = cycle;
    for (int n = 0; n < 64; n++) begin
      offer_at(n % 4, tails[n % 16], 1, sent + offset + n / 4);
    end
    mgmt_wait(handle);
    traffic_stop();
    wait_quiet(30);

    mgmt_read(REG_DROP_LINK_FULL, full_after);
    total = 0;
    for (int k = 0; k < 16; k++) begin
      mgmt_read(REG_QUEUE_LENGTH + tails[k], length);
      total += length;
    end
    if (full_after != full_before + refused) begin
      fail($sformatf("splice burst at macro 2, offset %0d: DROP_LINK_FULL rose by %0d, expected %0d", offset,
                     full_after - full_before, refused));
    end
    if (total != held) begin
      fail($sformatf("splice burst at macro 2, offset %0d: the sixteen queues hold %0d cells, expected %0d", offset,
                     total, held));
    end

    for (int k = 0; k < 16; k++) begin
      mgmt_write(REG_CREDIT_LIMIT + tails[k], LIMIT_RESET);
    end
    mgmt_write(REG_BANK_ENABLE, 32'hFFFF);
    wait_quiet(30);
  endtask

  // --------------------------------------------------------------------------
  // Free chain: a link entry with bad parity at its bottom
  // --------------------------------------------------------------------------

  // One sub-bank alone takes a paused queue of ROWS single cells, so its
  // never-used cells run out with its FIFO and chain empty. The splice of
  // cell 6 carries an injected parity error into the entry of cell 2, the
  // tail of its chain. On release cell 0 goes to the offer register, cell 1
  // stays in the FIFO and cell 2 starts the free chain without a link
  // write, so its bad entry stays at the bottom. Its link is never needed,
  // and a read of it would empty the chain with a free-chain error. The
  // error rides on cell 6 because with four queue chains the splice of
  // cell 5 writes the entry of cell 1, which stays in the FIFO.
  task automatic chain_bottom_parity(int bank, ref int unsigned lost_total);
    int q;
    int held;
    int unsigned lost;
    int unsigned status;
    int unsigned free_count;
    int unsigned free_before;
    int          free_cells;
    q    = queue_of(1, bank % 8);
    held = queue_of(2, bank % 8);
    wait_quiet(30);
    mgmt_write(REG_BANK_ENABLE, 32'(1) << bank);
    mgmt_write(REG_CREDIT_LIMIT + q, 0);
    for (int k = 0; k < 6; k++) begin
      offer(1 + k % 3, q, 1, 4);
    end
    mgmt_write_expect(REG_ERROR_INJECT, 16, 16);
    offer(1, q, 1, 4);
    mgmt_expect(REG_ERROR_INJECT, 0);
    for (int n = 0; n < ROWS - 7; n++) begin
      offer_at(1 + n % 3, q, 1, cycle + 2 * n + 2);
    end
    traffic_stop();
    run(20);
    mgmt_expect(REG_QUEUE_LENGTH + q, ROWS);

    // Release: the queue is flushed at cell 2. The flush frees cells out
    // of sight of the ports, so FREE_COUNT is read until it settles.
    stray_close[q] = 1;
    mgmt_write(REG_CREDIT_LIMIT + q, LIMIT_RESET);
    wait_quiet(60);
    mgmt_expect(REG_QUEUE_LENGTH + q, 0);
    free_count = 0;
    for (int n = 0; n < 40; n++) begin
      free_before = free_count;
      run(100);
      mgmt_read(REG_FREE_COUNT, free_count);
      if (free_count == free_before) begin
        break;
      end
    end
    mgmt_read(REG_LINK_LOST, lost);
    mgmt_read(REG_ERROR_STATUS, status);
    $display("sub-bank %0d: LINK_LOST %0d after the flush, ERROR_STATUS %h", bank, lost, status);
    if (status != 1) begin
      fail($sformatf("sub-bank %0d: ERROR_STATUS %h after a link parity flush, expected 1", bank, status));
    end
    if (lost <= lost_total) begin
      fail($sformatf("sub-bank %0d: the flush lost no cells", bank));
    end
    mgmt_write_expect(REG_ERROR_STATUS, 32'hF, 0);
    mgmt_expect(REG_FREE_COUNT, CELLS - lost);

    // Every free cell of the sub-bank taken again, down to cell 2
    mgmt_write(REG_CREDIT_LIMIT + held, 0);
    free_cells = ROWS - (lost - lost_total);
    // Two cells every seven cycles, below the rate of a free chain, so that
    // no cell is dropped while free ones remain
    for (int n = 0; n < free_cells - 2; n++) begin
      offer_at(1 + n % 3, held, 1, cycle + 3 * n + n / 2 + 2);
    end
    traffic_stop();

    // Cell 2 alone on the chain, behind a full offer register. The pause
    // leaves time for a link read of it, which must not be made, since a
    // pop close behind would discard its return unseen.
    run(40);
    mgmt_expect(REG_ERROR_STATUS, 0);
    for (int n = 0; n < ROWS + 8 - (free_cells - 2); n++) begin
      offer_at(1 + n % 3, held, 1, cycle + 3 * n + n / 2 + 2);
    end
    traffic_stop();
    run(20);
    mgmt_expect(REG_QUEUE_LENGTH + held, free_cells);
    mgmt_expect(REG_ERROR_STATUS, 0);
    mgmt_write(REG_CREDIT_LIMIT + held, LIMIT_RESET);
    wait_quiet(60);
    mgmt_expect(REG_FREE_COUNT, CELLS - lost);
    mgmt_expect(REG_ERROR_STATUS, 0);
    lost_total = lost;
  endtask

  task automatic test_free_chain();
    int unsigned lost_total;
    model.exact = 0;
    strict = 0;
    lost_total = 0;
    for (int bank = 12; bank < PARTS * SUB_BANKS; bank++) begin
      chain_bottom_parity(bank, lost_total);
    end
    mgmt_write(REG_BANK_ENABLE, 32'hFFFF);
    final_checks(1);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    cycle           = 0;
    errors          = 0;
    rst_drive       = 0;
    reset_low       = 0;
    checking        = 0;
    reset_count     = 0;
    gen_stop        = 0;
    mark_first      = 0;
    strict          = 0;
    ecc_corrected_expect = 0;
    ecc_uncorrect_expect = 0;
    credit_queue    = -1;
    order_port      = -1;
    credit_cycle    = -1;
    credit_answer   = -1;
    cr_delay_max    = 4;
    cr_delay_fixed  = 0;
    m_tag           = 0;
    m_handle        = 1;
    m_limit         = 8;
    m_latency_check = 0;
    m_dropped       = 0;
    in_window       = 0;
    window_start    = 0;
    window_cycles   = 1;
    delivered_cells = 0;
    replies_seen    = 0;
    stray_cells     = 0;
    stream_queue    = -1;
    watch_bit       = -1;
    watch_set       = -1;
    watch_clear     = -1;
    wait_alone      = -1;
    wait_behind_walk = -1;
    for (int i = 0; i < PORTS; i++) begin
      gen_load[i]    = 0;
      gen_len_min[i] = 1;
      gen_len_max[i] = 1;
      cur_id[i]      = 0;
      cur_index[i]   = 0;
      cr_last[i]     = 0;
      window_port[i] = 0;
      window_idle[i] = 0;
      window_idle_first[i] = -1;
    end
    for (int q = 0; q < QUEUES; q++) begin
      credit[q]     = LIMIT_RESET;
      limit[q]      = LIMIT_RESET;
      mac_hold[q]   = 0;
      mac_held[q]   = 0;
      open_id[q]    = 0;
      open_next[q]  = 0;
      closings[q]    = 0;
      seen_queue[q]  = 0;
      stray_close[q] = 0;
    end
    model = new();

    test_name = "uniform";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng_state = seed * 32'h9E3779B9 + 32'h1234567;
    if (rng_state == 0) begin
      rng_state = 1;
    end
    mac_state = rng_state ^ 32'h2545F491;

    // Reset from the start state the simulator gives. For reset_min rst_n
    // is high at the first edge, so that exactly 16 edges see it low. The
    // design's assertions are off until then, because a random start state,
    // as in gate-level runs, breaks them before the reset reaches their
    // registers through its synchronizer.
    $assertoff(0, dut);
    if (test_name == "reset_min") begin
      rst_n = 1'b1;
      apply_reset(16);
    end else begin
      rst_n = 1'b0;
      apply_reset(20);
    end
    $asserton(0, dut);

    case (test_name)
      "uniform":          test_uniform();
      "single_queue":     begin test_single_queue(); test_single_busy_draws(); test_partial_busy_draws(); end
      "four_single":      begin test_four_single(); test_strict_priority_from_reset(); test_second_grants_from_reset(); end
      "admission_pfc":    test_admission_pfc();
      "credits_watchdog": test_credits_watchdog();
      "mgmt_load":        test_mgmt_load();
      "errors":           begin test_errors(); test_free_chain(); test_flush_pfc(); end
      "reset":            test_reset();
      "reset_min":        test_reset_min();
      "latency":          test_latency();
      "link_hazards":     test_link_hazards();
      "fill":             test_fill();
      default:            fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
