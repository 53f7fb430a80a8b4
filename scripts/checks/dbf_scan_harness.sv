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

  // FLOP PROBES
  wire [LONGEST-1:0] flop_qn [CHAINS];
  `include "dbf_scan_probes.svh"

  // PATTERNS
  // Each chain gets its own pseudo-random sequence, so that two chains
  // crossed over or shorted together show as mismatches. With +single_one
  // every chain gets a single 1 followed by 0s instead. +wrong_polarity=N
  // expects chain N inverted against its trace, to see the check fail.
  bit pattern [CHAINS][SHIFTS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int flop_mismatches [CHAINS];
  int first_flop [CHAINS];
  int first_flop_shift [CHAINS];
  logic [LONGEST-1:0] entered [CHAINS];    // bits from scan_in, bit p is the one flop p should hold

  initial begin
    logic [31:0] state;
    logic [LONGEST-1:0] filled;
    logic [LONGEST-1:0] present;
    logic [LONGEST-1:0] expected;
    bit single_one;
    int wrong_chain;
    bit inverted [CHAINS];
    logic [LONGEST-1:0] loaded [CHAINS];
    int failures;
    single_one = $test$plusargs("single_one");
    if (!$value$plusargs("wrong_polarity=%d", wrong_chain)) begin
      wrong_chain = -1;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      inverted[chain] = INVERTED[chain] ^ (chain == wrong_chain);
      loaded[chain] = chain == wrong_chain ? ~LOADED[chain] : LOADED[chain];
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9E37_79B9 ^ (32'h0101_0101 * (chain + 1));
      for (int shift = 0; shift < SHIFTS; shift++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][shift] = single_one ? (shift == 0) : state[0];
      end
    end

    // SHIFT AND COMPARE
    // After n edges a chain of L flops shows the bit that went in at shift
    // n - L, inverted where the chain inverts. Outputs are read on the
    // falling edge, before the next bit is set up.
    failures = 0;
    clk_core = 1'b0;
    clk_reg = 1'b0;
    filled = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern[chain][0];
      checked[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      flop_mismatches[chain] = 0;
      first_flop[chain] = -1;
      entered[chain] = '0;
    end

    for (int shift = 1; shift < SHIFTS; shift++) begin
      #(PERIOD / 2.0);
      clk_core = 1'b1;
      clk_reg = 1'b1;
      #(PERIOD / 2.0);
      clk_core = 1'b0;
      clk_reg = 1'b0;
      filled = {filled[LONGEST-2:0], 1'b1};
      for (int chain = 0; chain < CHAINS; chain++) begin
        // Every flop that a bit has reached must hold it, inverted where
        // the trace counts an odd number of inversions from scan_in.
        entered[chain] = {entered[chain][LONGEST-2:0], scan_in[chain]};
        present = filled & ({LONGEST{1'b1}} >> (LONGEST - LENGTH[chain]));
        expected = ~(entered[chain] ^ loaded[chain]) & present;
        if ((flop_qn[chain] & present) !== expected) begin
          flop_mismatches[chain]++;
          if (first_flop[chain] < 0) begin
            for (int position = LENGTH[chain] - 1; position >= 0; position--) begin
              if (present[position] && flop_qn[chain][position] !== expected[position]) begin
                first_flop[chain] = position;
              end
            end
            first_flop_shift[chain] = shift;
          end
        end
        if (shift >= LENGTH[chain] && shift < LENGTH[chain] + OBSERVED) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern[chain][shift - LENGTH[chain]] ^ inverted[chain])) begin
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
      if (checked[chain] != OBSERVED || mismatches[chain] != 0 || flop_mismatches[chain] != 0) begin
        failures++;
        $display("chain %0d: length %0d, %0d of %0d bits wrong, first after shift %0d", chain, LENGTH[chain],
                 mismatches[chain], checked[chain], first_mismatch[chain]);
        if (first_flop[chain] >= 0) begin
          $display("chain %0d: flops wrong after %0d shifts, first at position %0d after shift %0d", chain,
                   flop_mismatches[chain], first_flop[chain], first_flop_shift[chain]);
        end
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
