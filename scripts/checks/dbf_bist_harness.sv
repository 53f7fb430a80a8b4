`timescale 1ns/1ps

module dbf_bist_harness;

  localparam realtime CORE_PERIOD = 0.709;
  localparam realtime REG_PERIOD = 5.0;
  localparam realtime REG_PHASE = 1.3;        // clk_reg's first rising edge
  localparam realtime CORE_RESET = 15.0;      // 6 clk_core and 3 clk_reg cycles, whichever is longer
  localparam realtime REG_RESET = 30.0;       // 6 clk_reg cycles
  localparam realtime PORT_DELAY = 0.1;       // after the clk_reg edge
  localparam int ACK_LIMIT = 8;               // clk_reg edges for csr_ack to rise or fall
  localparam int POLL_LIMIT = 200;            // BIST_STATUS reads, 20 clk_reg cycles apart
  localparam int MARCH_CYCLES = 5120;         // two backgrounds of 10 operations at 256 addresses

  localparam logic [15:0] BIST_CONTROL = 16'h0020;
  localparam logic [15:0] BIST_STATUS = 16'h0024;
  localparam logic [15:0] BIST_FAIL = 16'h0028;

  // BLOCK IN FUNCTION MODE
  logic        clk_core;
  logic        clk_reg;
  logic        rst_core_n;
  logic        rst_reg_n;
  logic        csr_req;
  logic        csr_ack;
  logic        csr_write;
  logic [15:0] csr_addr;
  logic [31:0] csr_wdata;
  logic [31:0] csr_rdata;

  dbf dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_reg       (clk_reg),
    .rst_reg_n     (rst_reg_n),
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
    .csr_req       (csr_req),
    .csr_ack       (csr_ack),
    .csr_write     (csr_write),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_rdata     (csr_rdata),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  // CLOCKS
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

  longint core_cycle = 0;
  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
  end

  // MACRO ACCESSES
  // Reads and writes are counted at each macro's own clock pin, in the bit
  // order of BIST_FAIL, so that a macro which the test never reached cannot
  // pass.
  localparam int MACROS = 24;
  wire [MACROS-1:0] macro_clk;
  wire [MACROS-1:0] macro_ce;
  wire [MACROS-1:0] macro_we;
  `include "dbf_bist_macros.svh"

  int reads [MACROS];
  int writes [MACROS];
  int unknown_selects [MACROS];
  bit counting = 0;

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_count
    always @(posedge macro_clk[macro]) begin
      if (counting) begin
        if ($isunknown(macro_ce[macro]) || (macro_ce[macro] && $isunknown(macro_we[macro]))) begin
          unknown_selects[macro]++;
        end else if (macro_ce[macro] && macro_we[macro]) begin
          writes[macro]++;
        end else if (macro_ce[macro]) begin
          reads[macro]++;
        end
      end
    end
  end

  // REGISTER PORT
  task automatic access(input bit is_write, input logic [15:0] address, input logic [31:0] value,
                        output logic [31:0] result);
    int waited;
    @(posedge clk_reg);
    #(PORT_DELAY);
    csr_req = 1'b1;
    csr_write = is_write;
    csr_addr = address;
    csr_wdata = value;
    waited = 0;
    do begin
      @(posedge clk_reg);
      #(PORT_DELAY);
      if (++waited > ACK_LIMIT) begin
        $fatal(1, "BIST FAIL: no csr_ack for %s of %h", is_write ? "a write" : "a read", address);
      end
    end while (csr_ack !== 1'b1);
    result = csr_rdata;
    csr_req = 1'b0;
    csr_write = 1'b0;
    waited = 0;
    do begin
      @(posedge clk_reg);
      #(PORT_DELAY);
      if (++waited > ACK_LIMIT) begin
        $fatal(1, "BIST FAIL: csr_ack for %h stays high", address);
      end
    end while (csr_ack !== 1'b0);
  endtask

  // TEST
  initial begin
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] failing;
    longint started;
    longint finished;
    int polls;
    int failures;
    int reads_expected;
    csr_req = 1'b0;
    csr_write = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    fork
      #(CORE_RESET) rst_core_n = 1'b1;
      #(REG_RESET) rst_reg_n = 1'b1;
    join
    repeat (8) @(posedge clk_reg);

    access(1'b0, BIST_STATUS, '0, status);
    if (status[1:0] !== 2'b00) begin
      $fatal(1, "BIST FAIL: BIST_STATUS reads %h after reset", status);
    end
    counting = 1;
    started = core_cycle;
    access(1'b1, BIST_CONTROL, 32'd1, value);
    polls = 0;
    do begin
      repeat (20) @(posedge clk_reg);
      access(1'b0, BIST_STATUS, '0, status);
      if (++polls > POLL_LIMIT) begin
        $fatal(1, "BIST FAIL: not done after %0d polls, BIST_STATUS %h", POLL_LIMIT, status);
      end
    end while (status[0] !== 1'b1);
    finished = core_cycle;
    counting = 0;
    access(1'b0, BIST_FAIL, '0, failing);
    $display("BIST_STATUS %h, BIST_FAIL %h, done within %0d clk_core cycles of the start", status, failing,
             finished - started);

    // VERDICT
    // Every macro must report pass and must have seen every March access,
    // five reads and five writes an address in each background.
    failures = 0;
    for (int macro = 0; macro < MACROS; macro++) begin
      reads_expected = 2 * 5 * MACRO_WORDS[macro];
      if (failing[macro] !== 1'b0 || reads[macro] != reads_expected || writes[macro] != reads_expected ||
          unknown_selects[macro] != 0) begin
        failures++;
      end
      $display("macro %2d %-40s %s, %0d reads and %0d writes, %0d expected each, %0d unknown selects", macro,
               MACRO_NAME[macro], failing[macro] === 1'b0 ? "pass" : failing[macro] === 1'b1 ? "FAIL" : "unknown",
               reads[macro], writes[macro], reads_expected, unknown_selects[macro]);
    end
    if (status[1] !== 1'b1 || failing[31:MACROS] !== '0 || finished - started < MARCH_CYCLES) begin
      failures++;
    end
    if (failures != 0) begin
      $fatal(1, "BIST FAIL: pass bit %b, %0d failures", status[1], failures);
    end
    $display("BIST PASS");
    $finish;
  end

endmodule
