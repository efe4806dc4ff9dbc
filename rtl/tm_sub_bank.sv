// ============================================================================
// tm_sub_bank.sv -- one sub-bank, macros with write and read registers
// ============================================================================

module tm_sub_bank
  import tm_pkg::*;
#(
  parameter int SIDE_W = 52
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,

  // Requests from the port band
  input  logic                 write_sel,
  input  logic                 read_sel,
  input  logic [ROW_W-1:0]     write_row,
  input  logic [ROW_W-1:0]     read_row,
  input  logic [CELL_BITS-1:0] write_data,
  input  logic [SIDE_W-1:0]    write_side,

  // Read data to the return bus
  output logic                 read_valid,
  output logic [CELL_BITS-1:0] read_data,
  output logic [SIDE_W-1:0]    read_side
);

  // ==========================================================================
  // Address and write registers
  // ==========================================================================

  logic                 ram_ce;
  logic                 ram_we;
  logic                 ram_read;
  logic [ROW_W-1:0]     ram_addr;
  logic [CELL_BITS-1:0] ram_wdata;
  logic [SIDE_W-1:0]    ram_wside;
  logic                 addr_clk;
  logic                 write_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ram_ce   <= 1'b0;
      ram_we   <= 1'b0;
      ram_read <= 1'b0;
    end else begin
      ram_ce   <= write_sel || read_sel;
      ram_we   <= write_sel;
      ram_read <= ram_ce && !ram_we;
    end
  end

  tm_clock_gate u_addr_gate (
    .clk     (clk),
    .enable  (write_sel || read_sel),
    .scan_en (scan_en),
    .gclk    (addr_clk)
  );

  always_ff @(posedge addr_clk) begin
    ram_addr <= write_sel ? write_row : read_row;
  end

  tm_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (write_sel),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    ram_wdata <= write_data;
    ram_wside <= write_side;
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  logic [CELL_BITS-1:0] ram_rdata;
  logic [63:0]          side_rdata;

  tm_data_ram u_data_low (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata[127:0]),
    .rdata (ram_rdata[127:0])
  );

  tm_data_ram u_data_high (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata[255:128]),
    .rdata (ram_rdata[255:128])
  );

  tm_side_ram u_side (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata ({{(64-SIDE_W){1'b0}}, ram_wside}),
    .rdata (side_rdata)
  );

  // ==========================================================================
  // Read data register
  // ==========================================================================

  logic read_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= ram_read;
    end
  end

  tm_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (ram_read),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= ram_rdata;
    read_side <= side_rdata[SIDE_W-1:0];
  end

endmodule
