// ============================================================================
// tm_egress.sv -- grant delay line, run-ahead buffers and eg_ registers
// ============================================================================

module tm_egress
  import tm_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          rst_pin_n,
  input  logic                          scan_en,

  // Grants, edge 0
  input  logic [CHANNELS-1:0]           grant_valid,
  input  logic [CHANNELS*PORT_W-1:0]    grant_egress,
  input  logic [CHANNELS-1:0]           grant_second,
  input  logic                          grant_reply,
  input  logic [PORTS-1:0]              grant_close,
  input  logic [PORTS*PRIO_W-1:0]       grant_close_prio,

  // Partition responses, edge 8
  input  logic [CHANNELS-1:0]           rsp_valid,
  input  logic [CHANNELS*CELL_BITS-1:0] rsp_data,
  input  logic [CHANNELS*META_W-1:0]    rsp_meta,
  input  logic [CHANNELS-1:0]           rsp_corrected,
  input  logic [CHANNELS-1:0]           rsp_uncorrectable,

  // Management reply at the head of its queue
  input  logic [63:0]                   reply_data,
  input  logic                          reply_err,
  output logic                          reply_pop,

  // ECC events, one per channel
  output logic [CHANNELS-1:0]           ecc_corrected,
  output logic [CHANNELS-1:0]           ecc_uncorrectable,

  // Cells entering the eg_ registers, to the scheduler
  output logic [PORTS-1:0]              eg_sent,

  // Egress pins
  output logic [PORTS-1:0]              eg_valid,
  output logic [PORTS-1:0]              eg_sop,
  output logic [PORTS-1:0]              eg_eop,
  output logic [PORTS*BYTES_W-1:0]      eg_bytes,
  output logic [PORTS*PRIO_W-1:0]       eg_prio,
  output logic [PORTS-1:0]              eg_err,
  output logic [PORTS*CELL_BITS-1:0]    eg_data,
  output logic                          eg_cfg
);

  localparam int DELAY   = 7;
  localparam int ENTRIES = 10;

  typedef struct packed {
    logic                 sop;
    logic                 eop;
    logic [BYTES_W-1:0]   bytes;
    logic [PRIO_W-1:0]    prio;
    logic                 err;
    logic [CELL_BITS-1:0] data;
  } cell_t;

  // ==========================================================================
  // Grant delay line, edges 1 to 7
  // ==========================================================================
  logic [CHANNELS-1:0]        line_valid      [1:DELAY];
  logic [CHANNELS*PORT_W-1:0] line_egress     [1:DELAY];
  logic [CHANNELS-1:0]        line_second     [1:DELAY];
  logic                       line_reply      [1:DELAY];
  logic [PORTS-1:0]           line_close      [1:DELAY];
  logic [PORTS*PRIO_W-1:0]    line_close_prio [1:DELAY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 1; k <= DELAY; k++) begin
        line_valid[k] <= '0;
        line_reply[k] <= 1'b0;
        line_close[k] <= '0;
      end
    end else begin
      line_valid[1] <= grant_valid;
      line_reply[1] <= grant_reply;
      line_close[1] <= grant_close;
      for (int k = 2; k <= DELAY; k++) begin
        line_valid[k] <= line_valid[k-1];
        line_reply[k] <= line_reply[k-1];
        line_close[k] <= line_close[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    line_egress[1]     <= grant_egress;
    line_second[1]     <= grant_second;
    line_close_prio[1] <= grant_close_prio;
    for (int k = 2; k <= DELAY; k++) begin
      line_egress[k]     <= line_egress[k-1];
      line_second[k]     <= line_second[k-1];
      line_close_prio[k] <= line_close_prio[k-1];
    end
  end

  // ==========================================================================
  // Decoded selects, edge 8
  // ==========================================================================
  logic [CHANNELS-1:0]     select_first  [PORTS];
  logic [CHANNELS-1:0]     select_second [PORTS];
  logic                    select_reply;
  logic [PORTS-1:0]        select_close;
  logic [PORTS*PRIO_W-1:0] close_prio;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < PORTS; e++) begin
        select_first[e]  <= '0;
        select_second[e] <= '0;
      end
      select_reply <= 1'b0;
      select_close <= '0;
    end else begin
      for (int e = 0; e < PORTS; e++) begin
        for (int ch = 0; ch < CHANNELS; ch++) begin
          select_first[e][ch]  <= line_valid[DELAY][ch] & ~line_second[DELAY][ch] & (line_egress[DELAY][ch*PORT_W +: PORT_W] == PORT_W'(e));
          select_second[e][ch] <= line_valid[DELAY][ch] & line_second[DELAY][ch] & (line_egress[DELAY][ch*PORT_W +: PORT_W] == PORT_W'(e));
        end
      end
      select_reply <= line_reply[DELAY];
      select_close <= line_close[DELAY];
    end
  end

  always_ff @(posedge clk) begin
    close_prio <= line_close_prio[DELAY];
  end

  // The reply leaves its queue at edge 9, as it enters the buffer stage
  assign reply_pop = select_reply;

  // ==========================================================================
  // ECC events
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ecc_corrected     <= '0;
      ecc_uncorrectable <= '0;
    end else begin
      ecc_corrected     <= rsp_valid & rsp_corrected;
      ecc_uncorrectable <= rsp_valid & rsp_uncorrectable;
    end
  end

  // ==========================================================================
  // Run-ahead buffers, edge 9, and eg_ registers, edge 10
  // ==========================================================================
  meta_t [CHANNELS-1:0] channel_meta;
  logic [PORTS-1:0]     out_valid;
  logic                 out_cfg;

  assign channel_meta = rsp_meta;

  assign eg_sent = out_valid;

  for (genvar e = 0; e < PORTS; e++) begin : g_port
    logic                             reply_here;
    logic                             first_here;
    logic                             second_here;

    logic [ENTRIES-1:0]               write_ptr;
    logic [ENTRIES-1:0]               write_next;
    logic [ENTRIES-1:0]               head_ptr;
    logic [ENTRIES-1:0]               entry_full;
    logic [ENTRIES-1:0]               full_next;
    logic [ENTRIES-1:0]               write_enable;
    logic [ENTRIES-1:0]               read_select;
    logic                             empty;
    logic                             odd;
    logic                             first_lane;
    logic                             store_one;
    logic                             store_two;
    logic                             overflow;

    logic [1:0][CHANNELS-1:0]         lane_select;
    logic [1:0]                       lane_reply;
    logic [1:0]                       lane_close;
    logic [1:0]                       pass_select;
    cell_t [1:0]                      lane;
    cell_t [ENTRIES-1:0]              entry;
    cell_t                            out_next;

    logic                             out_sop;
    logic                             out_eop;
    logic [BYTES_W-1:0]               out_bytes;
    logic [PRIO_W-1:0]                out_prio;
    logic                             out_err;
    logic [CELL_BITS-1:0]             out_data;
    logic [CELL_BITS-1:0]             port_data;
    logic                             out_clk;
    logic                             eg_clk;

    if (e == 0) begin : g_reply_port
      assign reply_here = select_reply;
    end else begin : g_plain_port
      assign reply_here = 1'b0;
    end

    // Arrivals of this cycle
    assign first_here  = (|select_first[e]) | select_close[e] | reply_here;
    assign second_here = |select_second[e];

    always_comb begin
      odd = 1'b0;
      for (int i = 1; i < ENTRIES; i += 2) begin
        odd = odd | write_ptr[i];
      end
    end

    // Even entries load from lane 0 and odd entries from lane 1, so an entry
    // needs no data mux. The two arrivals are steered onto the lanes instead:
    // the cell stored at the write pointer goes on the lane of its parity,
    // and a cell passing an empty buffer goes on the other lane.
    assign first_lane = odd ^ empty;

    always_comb begin
      for (int p = 0; p < 2; p++) begin
        if (first_lane == p[0]) begin
          lane_select[p] = select_first[e];
          lane_reply[p]  = reply_here;
          lane_close[p]  = select_close[e];
        end else begin
          lane_select[p] = select_second[e];
          lane_reply[p]  = 1'b0;
          lane_close[p]  = 1'b0;
        end
      end
    end

    // Lane cells from the channels, replies and closing cells
    always_comb begin
      for (int p = 0; p < 2; p++) begin
        lane[p] = '0;
        for (int ch = 0; ch < CHANNELS; ch++) begin
          if (lane_select[p][ch]) begin
            lane[p].data  = lane[p].data | rsp_data[ch*CELL_BITS +: CELL_BITS];
            lane[p].sop   = lane[p].sop | channel_meta[ch].sop;
            lane[p].eop   = lane[p].eop | channel_meta[ch].eop;
            lane[p].bytes = lane[p].bytes | channel_meta[ch].bytes;
            lane[p].prio  = lane[p].prio | channel_meta[ch].prio;
            lane[p].err   = lane[p].err | rsp_uncorrectable[ch];
          end
        end
        if (lane_reply[p]) begin
          lane[p].data  = {{(CELL_BITS-64){1'b0}}, reply_data};
          lane[p].sop   = 1'b1;
          lane[p].eop   = 1'b1;
          lane[p].bytes = BYTES_W'(7);
          lane[p].prio  = PRIO_W'(7);
          lane[p].err   = reply_err;
        end
        if (lane_close[p]) begin
          lane[p].eop  = 1'b1;
          lane[p].prio = close_prio[e*PRIO_W +: PRIO_W];
          lane[p].err  = 1'b1;
        end
      end
    end

    // Writes: one or two cells at the write pointer
    assign store_one  = empty ? second_here : first_here;
    assign store_two  = ~empty & second_here;
    assign write_next = {write_ptr[ENTRIES-2:0], write_ptr[ENTRIES-1]};

    assign write_enable = ({ENTRIES{store_one}} & write_ptr) | ({ENTRIES{store_two}} & write_next);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_ptr <= ENTRIES'(1);
      end else if (store_two) begin
        write_ptr <= {write_next[ENTRIES-2:0], write_next[ENTRIES-1]};
      end else if (store_one) begin
        write_ptr <= write_next;
      end
    end

    for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
      logic  entry_clk;
      cell_t value;

      tm_clock_gate u_entry_gate (
        .clk     (clk),
        .enable  (write_enable[i]),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= lane[i % 2];
      end

      assign entry[i] = value;
    end

    // Reads: the head leaves whenever the buffer holds a cell
    assign read_select = empty ? '0 : head_ptr;
    assign pass_select = empty ? (first_lane ? 2'b10 : 2'b01) : 2'b00;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_ptr <= ENTRIES'(1);
      end else if (!empty) begin
        head_ptr <= {head_ptr[ENTRIES-2:0], head_ptr[ENTRIES-1]};
      end
    end

    assign full_next = (entry_full & ~read_select) | write_enable;

    // empty is a register of its own, not decoded from entry_full, because
    // it selects every lane and output bit and must start from a flop.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_full <= '0;
        empty      <= 1'b1;
      end else begin
        entry_full <= full_next;
        empty      <= ~|full_next;
      end
    end

    // Overflow check
    assign overflow = |(write_enable & entry_full & ~read_select);

    buffer_overflow : assert property (@(posedge clk) disable iff (!rst_n) !overflow);

    // Output register, the last logic before the east edge
    always_comb begin
      out_next = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        if (read_select[i]) begin
          out_next = out_next | entry[i];
        end
      end
      for (int p = 0; p < 2; p++) begin
        if (pass_select[p]) begin
          out_next = out_next | lane[p];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid[e] <= 1'b0;
      end else begin
        out_valid[e] <= ~empty | first_here;
      end
    end

    always_ff @(posedge clk) begin
      out_sop   <= out_next.sop;
      out_eop   <= out_next.eop;
      out_bytes <= out_next.bytes;
      out_prio  <= out_next.prio;
      out_err   <= out_next.err;
    end

    tm_clock_gate u_out_gate (
      .clk     (clk),
      .enable  (~empty | first_here),
      .scan_en (scan_en),
      .gclk    (out_clk)
    );

    always_ff @(posedge out_clk) begin
      out_data <= out_next.data;
    end

    // Management replies carry eg_cfg through the buffer of port 0
    if (e == 0) begin : g_cfg
      logic [ENTRIES-1:0] entry_cfg;
      logic               cfg_next;

      always_ff @(posedge clk) begin
        for (int i = 0; i < ENTRIES; i++) begin
          if (write_enable[i]) begin
            entry_cfg[i] <= lane_reply[i % 2];
          end
        end
      end

      assign cfg_next = (|(read_select & entry_cfg)) | (|(pass_select & lane_reply));

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          out_cfg <= 1'b0;
        end else begin
          out_cfg <= cfg_next;
        end
      end
    end

    // Egress port register, fed by wire from the output register
    always_ff @(posedge clk) begin
      if (!rst_pin_n) begin
        eg_valid[e] <= 1'b0;
      end else begin
        eg_valid[e] <= out_valid[e];
      end
    end

    always_ff @(posedge clk) begin
      eg_sop[e]                      <= out_sop;
      eg_eop[e]                      <= out_eop;
      eg_bytes[e*BYTES_W +: BYTES_W] <= out_bytes;
      eg_prio[e*PRIO_W +: PRIO_W]    <= out_prio;
      eg_err[e]                      <= out_err;
    end

    tm_clock_gate u_eg_gate (
      .clk     (clk),
      .enable  (out_valid[e]),
      .scan_en (scan_en),
      .gclk    (eg_clk)
    );

    always_ff @(posedge eg_clk) begin
      port_data <= out_data;
    end

    assign eg_data[e*CELL_BITS +: CELL_BITS] = port_data;
  end

  // The port registers are cleared by the rst_n pin itself, so the outputs
  // are idle from the first edge that samples reset.
  always_ff @(posedge clk) begin
    if (!rst_pin_n) begin
      eg_cfg <= 1'b0;
    end else begin
      eg_cfg <= out_cfg;
    end
  end

endmodule
