// ============================================================================
// tm_admission.sv -- packet admission against the shared free count
// ============================================================================

module tm_admission
  import tm_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // Stage I0
  input  logic [PORTS-1:0]                  i0_valid,
  input  logic [PORTS-1:0]                  i0_sop,
  input  logic [PORTS-1:0]                  i0_eop,
  input  logic [PORTS*BYTES_W-1:0]          i0_bytes,
  input  logic [PORTS*PRIO_W-1:0]           i0_prio,
  input  logic [PORTS*PORT_W-1:0]           i0_dest,

  input  logic [QUEUES-1:0][COUNT_W-1:0]    queue_length,
  input  logic [COUNT_W-1:0]                free_count,
  input  logic [PRIOS-1:0][3:0]             exponent,

  // Request register, cycle -1
  output logic [PORTS-1:0]                  req_valid,
  output logic [PORTS-1:0]                  req_first,
  output logic [PORTS-1:0]                  req_eop,
  output logic [PORTS-1:0][BYTES_W-1:0]     req_bytes,
  output logic [PORTS-1:0][QUEUE_W-1:0]     req_queue,
  output logic [PORTS-1:0]                  req_epoch,

  output logic [2:0]                        drop_count
);

  localparam int LIMIT_BITS = COUNT_W + 1;

  // ==========================================================================
  // Admission limit per priority
  // ==========================================================================

  // Limits above the buffer size saturate, so every queue length passes.
  logic [PRIOS-1:0][LIMIT_BITS-1:0] limit;

  // The reset value is the limit of an empty buffer with exponent 0, so a
  // start cell in the first cycle after reset is admitted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < PRIOS; k++) begin
        limit[k] <= LIMIT_BITS'(CELLS);
      end
    end else begin
      for (int k = 0; k < PRIOS; k++) begin
        logic [COUNT_W+7:0] wide;
        if (exponent[k][3]) begin
          wide = (COUNT_W+8)'(free_count >> (5'd16 - 5'(exponent[k])));
        end else begin
          wide = (COUNT_W+8)'(free_count) << exponent[k][2:0];
        end
        if (wide[COUNT_W+7:LIMIT_BITS] != '0) begin
          limit[k] <= '1;
        end else begin
          limit[k] <= wide[LIMIT_BITS-1:0];
        end
      end
    end
  end

  // ==========================================================================
  // Packet state per ingress port
  // ==========================================================================

  logic [PORTS-1:0]               open;
  logic [PORTS-1:0]               admitted;
  logic [PORTS-1:0]               epoch;
  logic [PORTS-1:0][QUEUE_W-1:0]  packet_queue;

  logic [PORTS-1:0]               pass;
  logic [PORTS-1:0]               starts;
  logic [PORTS-1:0]               decide;
  logic [PORTS-1:0][QUEUE_W-1:0]  cell_queue;

  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      logic [QUEUE_W-1:0] queue;
      logic [PRIO_W-1:0]  prio;
      prio      = i0_prio[PRIO_W*i +: PRIO_W];
      queue     = {i0_dest[PORT_W*i +: PORT_W], prio};
      starts[i] = i0_valid[i] & ~open[i] & i0_sop[i];
      decide[i] = {1'b0, queue_length[queue]} < limit[prio];
      if (starts[i]) begin
        pass[i]       = decide[i];
        cell_queue[i] = queue;
      end else begin
        pass[i]       = i0_valid[i] & open[i] & admitted[i];
        cell_queue[i] = packet_queue[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open         <= '0;
      admitted     <= '0;
      epoch        <= '0;
      packet_queue <= '0;
    end else begin
      for (int i = 0; i < PORTS; i++) begin
        if (starts[i]) begin
          open[i]         <= ~i0_eop[i];
          admitted[i]     <= decide[i];
          epoch[i]        <= ~epoch[i];
          packet_queue[i] <= cell_queue[i];
        end else if (i0_valid[i] & open[i] & i0_eop[i]) begin
          open[i] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Admission register, cycle -2
  // ==========================================================================

  logic [PORTS-1:0]               adm_valid;
  logic [PORTS-1:0]               adm_first;
  logic [PORTS-1:0]               adm_eop;
  logic [PORTS-1:0][BYTES_W-1:0]  adm_bytes;
  logic [PORTS-1:0][QUEUE_W-1:0]  adm_queue;
  logic [PORTS-1:0]               adm_epoch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      adm_valid  <= '0;
      adm_first  <= '0;
      adm_eop    <= '0;
      adm_bytes  <= '0;
      adm_queue  <= '0;
      adm_epoch  <= '0;
      drop_count <= '0;
    end else begin
      adm_valid  <= pass;
      adm_first  <= starts;
      adm_eop    <= i0_eop;
      adm_bytes  <= i0_bytes;
      adm_queue  <= cell_queue;
      drop_count <= {2'b00, i0_valid[0] & ~pass[0]} + {2'b00, i0_valid[1] & ~pass[1]} + {2'b00, i0_valid[2] & ~pass[2]} + {2'b00, i0_valid[3] & ~pass[3]};
      for (int i = 0; i < PORTS; i++) begin
        adm_epoch[i] <= starts[i] ? ~epoch[i] : epoch[i];
      end
    end
  end

  // ==========================================================================
  // Request register, cycle -1
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= '0;
      req_first <= '0;
      req_eop   <= '0;
      req_bytes <= '0;
      req_queue <= '0;
      req_epoch <= '0;
    end else begin
      req_valid <= adm_valid;
      req_first <= adm_first;
      req_eop   <= adm_eop;
      req_bytes <= adm_bytes;
      req_queue <= adm_queue;
      req_epoch <= adm_epoch;
    end
  end

endmodule
