// ============================================================================
// tm_ecc_pkg.sv -- SEC-DED check matrix columns
// ============================================================================

package tm_ecc_pkg;

  // Data bit i gets the i-th odd-weight column of weight three or more,
  // lightest first, so a single error always leaves an odd syndrome and a
  // double error an even one (Hsiao code).
  function automatic logic [7:0] ecc_column(input int check_bits, input int index);
    logic [7:0] pattern;
    int         found;
    int         ones;
    ecc_column = '0;
    found = 0;
    for (int weight = 3; weight <= check_bits; weight += 2) begin
      for (int value = 0; value < (1 << check_bits); value++) begin
        pattern = value[7:0];
        ones = 0;
        for (int b = 0; b < check_bits; b++) begin
          ones += int'(pattern[b]);
        end
        if (ones == weight) begin
          if (found == index) begin
            ecc_column = pattern;
          end
          found++;
        end
      end
    end
  endfunction

endpackage
