`timescale 1ns/1ps

module dbf_scan_harness;

  import dbf_scan_chains_pkg::*;

  localparam realtime PERIOD = 10.0;     // shift clock of both domains
  localparam int OBSERVED = 96;          // bits compared at each scan output

  function automatic int longest();
    int result = 0;
    foreach (LENGTH[chain]) begin
      if (LENGTH[chain] > result) begin
        result = LENGTH[chain];
      end
    end
    return result;
  endfunction

  localparam int SHIFTS = longest() + OBSERVED;

  // BLOCK IN SHIFT MODE
  logic        clk_core;
  logic        clk_reg;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  dbf dut (
    .clk_core      (clk_core),
    .rst_core_n    (1'b1),
    .clk_reg       (clk_reg),
    .rst_reg_n     (1'b1),
    .smp_in_valid  (1'b0),
    .smp_in_ready  (),
    .smp_in_data   ('0),
    .smp_in_tag    ('0),
    .mode_in_valid (1'b0),
    .mode_in_ready (),
    .mode_in_data  ('0),
    .smp_out_valid (),
    .smp_out_ready (1'b0),
    .smp_out_data  (),
    .smp_out_tag   (),
    .csr_req       (1'b0),
    .csr_ack       (),
    .csr_write     (1'b0),
    .csr_addr      ('0),
    .csr_wdata     ('0),
    .csr_rdata     (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // PATTERNS
  // Each chain gets its own pseudo-random sequence, so that two chains
  // crossed over or shorted together show as mismatches.
  bit pattern [CHAINS][SHIFTS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  initial begin
    logic [31:0] state;
    int failures;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9E37_79B9 ^ (32'h0101_0101 * (chain + 1));
      for (int shift = 0; shift < SHIFTS; shift++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][shift] = state[0];
      end
    end

    // SHIFT AND COMPARE
    // After n edges a chain of L flops shows the bit that went in at shift
    // n - L, inverted where the chain inverts. Outputs are read on the
    // falling edge, before the next bit is set up.
    failures = 0;
    clk_core = 1'b0;
    clk_reg = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern[chain][0];
      checked[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end

    for (int shift = 1; shift < SHIFTS; shift++) begin
      #(PERIOD / 2.0);
      clk_core = 1'b1;
      clk_reg = 1'b1;
      #(PERIOD / 2.0);
      clk_core = 1'b0;
      clk_reg = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift >= LENGTH[chain] && shift < LENGTH[chain] + OBSERVED) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern[chain][shift - LENGTH[chain]] ^ INVERTED[chain])) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = shift;
            end
          end
        end
        scan_in[chain] = pattern[chain][shift];
      end
    end

    // VERDICT
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (checked[chain] != OBSERVED || mismatches[chain] != 0) begin
        failures++;
        $display("chain %0d: length %0d, %0d of %0d bits wrong, first after shift %0d", chain, LENGTH[chain],
                 mismatches[chain], checked[chain], first_mismatch[chain]);
      end else begin
        $display("chain %0d: length %0d, %0d bits shifted through", chain, LENGTH[chain], checked[chain]);
      end
    end
    if (failures != 0) begin
      $fatal(1, "SCAN FAIL in %0d of %0d chains", failures, CHAINS);
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
