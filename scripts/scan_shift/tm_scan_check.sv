// ============================================================================
// tm_scan_check.sv -- shifts a pattern through each chain and checks it
// ============================================================================

module tm_scan_check #(
  parameter int CHAINS     = 4,
  parameter int MAX_LENGTH = 8192,
  parameter int EXTRA      = 64
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  // Thue-Morse sequence (0110 1001 1001 0110 ...), started at a different
  // offset in every chain, so that a short, long or crossed chain shows.
  function automatic logic pattern(input int chain, input int shift);
    return ^(32'(shift) + 32'(chain) * 32'd7919);
  endfunction

  int length      [CHAINS];
  int matched     [CHAINS];
  int mismatched  [CHAINS];
  logic inverted  [CHAINS];
  logic seen      [CHAINS];

  initial begin
    int scan_flops;
    int shift;
    int total;
    int found;
    int broken;
    logic expected;

    if (!$value$plusargs("scan_flops=%d", scan_flops)) begin
      $error("SCAN SHIFT FAIL: no +scan_flops count of the netlist");
      $finish;
    end
    for (int c = 0; c < CHAINS; c++) begin
      length[c]     = 0;
      matched[c]    = 0;
      mismatched[c] = 0;
      inverted[c]   = 1'b0;
      seen[c]       = 1'b0;
    end

    // Shift until every chain has shown EXTRA bits of its pattern. Every
    // flop starts unknown, so the first known bit at scan_out gives the
    // chain length.
    scan_in = '0;
    for (shift = 0; shift < MAX_LENGTH + EXTRA; shift++) begin
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = pattern(c, shift);
      end
      #1;
      for (int c = 0; c < CHAINS; c++) begin
        if (!seen[c] && !$isunknown(scan_out[c])) begin
          seen[c]     = 1'b1;
          length[c]   = shift;
          inverted[c] = scan_out[c] ^ pattern(c, 0);
        end
        if (seen[c]) begin
          expected = pattern(c, shift - length[c]) ^ inverted[c];
          if (scan_out[c] === expected) begin
            matched[c]++;
          end else begin
            mismatched[c]++;
          end
        end
      end
      found = 0;
      for (int c = 0; c < CHAINS; c++) begin
        found += (matched[c] >= EXTRA);
      end
      if (found == CHAINS) begin
        break;
      end
      @(posedge clk);
      #1;
    end

    // Chain table
    total  = 0;
    broken = 0;
    $display("SCAN chain  length  polarity  bits checked  mismatches");
    for (int c = 0; c < CHAINS; c++) begin
      if (!seen[c] || mismatched[c] != 0 || matched[c] < EXTRA || length[c] == 0) begin
        broken++;
      end
      total += length[c];
      $display("SCAN %5d  %6d  %s  %12d  %10d%s", c, length[c], inverted[c] ? "inverted" : "true    ",
               matched[c], mismatched[c], seen[c] ? "" : "  (scan_out never known)");
    end
    $display("SCAN %0d chains, %0d flops in chains, %0d scan flops in the netlist", CHAINS, total, scan_flops);

    if (broken != 0 || total != scan_flops) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains broken, %0d of %0d flops reached", broken, CHAINS, total, scan_flops);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains, %0d flops", CHAINS, total);
    end
    $finish;
  end

endmodule
