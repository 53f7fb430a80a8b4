`timescale 1ns/1ps

module dbf_xprop_harness;

  localparam realtime CORE_PERIOD = 0.709;
  localparam realtime REG_PERIOD = 5.0;
  localparam realtime REG_PHASE = 1.3;        // clk_reg's first rising edge
  localparam realtime CORE_RESET = 15.0;      // 6 clk_core and 3 clk_reg cycles, whichever is longer
  localparam realtime REG_RESET = 30.0;       // 6 clk_reg cycles
  localparam int OBSERVED_REG_CYCLES = 64;

  // BLOCK IN FUNCTION MODE
  // Every input but the resets is held at 0, so that an unknown output can
  // only come from the block's own state.
  logic        clk_core;
  logic        clk_reg;
  logic        rst_core_n;
  logic        rst_reg_n;
  logic        smp_in_ready;
  logic        mode_in_ready;
  logic        smp_out_valid;
  logic        csr_ack;
  logic [31:0] csr_rdata;
  logic [31:0] smp_out_tag;
  logic [15:0] scan_out;

  dbf dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_reg       (clk_reg),
    .rst_reg_n     (rst_reg_n),
    .smp_in_valid  (1'b0),
    .smp_in_ready  (smp_in_ready),
    .smp_in_data   ('0),
    .smp_in_tag    ('0),
    .mode_in_valid (1'b0),
    .mode_in_ready (mode_in_ready),
    .mode_in_data  ('0),
    .smp_out_valid (smp_out_valid),
    .smp_out_ready (1'b0),
    .smp_out_data  (),
    .smp_out_tag   (smp_out_tag),
    .csr_req       (1'b0),
    .csr_ack       (csr_ack),
    .csr_write     (1'b0),
    .csr_addr      ('0),
    .csr_wdata     ('0),
    .csr_rdata     (csr_rdata),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // CLOCKS AND RESETS
  initial begin
    clk_core = 1'b0;
    forever begin
      #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
    end
  end

  initial begin
    clk_reg = 1'b0;
    #(REG_PHASE);
    forever begin
      clk_reg = 1'b1;
      #(REG_PERIOD / 2.0) clk_reg = 1'b0;
      #(REG_PERIOD / 2.0);
    end
  end

  bit core_checked;
  bit reg_checked;
  int core_unknown;
  int reg_unknown;

  initial begin
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    core_checked = 0;
    reg_checked = 0;
    core_unknown = 0;
    reg_unknown = 0;
    fork
      begin
        #(CORE_RESET);
        rst_core_n = 1'b1;
        core_checked = 1;
      end
      begin
        #(REG_RESET);
        rst_reg_n = 1'b1;
        reg_checked = 1;
      end
    join
    #(OBSERVED_REG_CYCLES * REG_PERIOD);
    $display("smp_out_tag %s, csr_rdata %s, scan_out %s after reset (data, not judged)",
             $isunknown(smp_out_tag) ? "unknown" : "known", $isunknown(csr_rdata) ? "unknown" : "known",
             $isunknown(scan_out) ? "unknown" : "known");
    if (core_unknown != 0 || reg_unknown != 0) begin
      $fatal(1, "XPROP FAIL: %0d clk_core and %0d clk_reg samples with an unknown control output", core_unknown,
             reg_unknown);
    end
    $display("XPROP PASS");
    $finish;
  end

  // CONTROL OUTPUTS
  // From the end of each reset on, the domain's handshake outputs are read
  // at both edges of its clock and whenever they change.
  always @(clk_core or smp_in_ready or mode_in_ready or smp_out_valid) begin
    if (core_checked && $isunknown({smp_in_ready, mode_in_ready, smp_out_valid})) begin
      if (core_unknown == 0) begin
        $display("at %0.3f ns smp_in_ready %b mode_in_ready %b smp_out_valid %b", $realtime, smp_in_ready,
                 mode_in_ready, smp_out_valid);
      end
      core_unknown++;
    end
  end

  always @(clk_reg or csr_ack) begin
    if (reg_checked && $isunknown(csr_ack)) begin
      if (reg_unknown == 0) begin
        $display("at %0.3f ns csr_ack %b", $realtime, csr_ack);
      end
      reg_unknown++;
    end
  end

endmodule
