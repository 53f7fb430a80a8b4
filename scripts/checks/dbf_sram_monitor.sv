`timescale 1ns/1ps

module dbf_sram_monitor #(
  parameter string NAME = "",
  parameter int    CAPTURE_CLOCKS = 1
) (
  input logic                      root_clk,
  input logic                      rst_n,
  input logic                      macro_clk,
  input logic                      ce,
  input logic                      we,
  input logic [CAPTURE_CLOCKS-1:0] capture_clk
);

  longint  selected = 0;
  longint  writes = 0;
  longint  reads = 0;
  longint  dropped = 0;                  // reads whose capture registers were not clocked next cycle
  longint  unknown = 0;
  realtime capture_edge = -1.0;
  realtime root_edge;
  bit      read_now = 0;
  bit      read_pending = 0;
  int      released = 0;
  logic    live;

  // Counting starts eight core cycles after the core reset ends, once every
  // macro pin is driven from reset state.
  always @(posedge root_clk) begin
    released <= (rst_n === 1'b1) ? released + 1 : 0;
  end

  assign live = released >= 8;

  for (genvar index = 0; index < CAPTURE_CLOCKS; index++) begin : g_capture
    always @(posedge capture_clk[index]) begin
      capture_edge = $realtime;
    end
  end

  // ACCESSES
  // The pins are sampled at the macro's own clock edge, as the macro sees
  // them.
  always @(posedge macro_clk) begin
    if (live) begin
      if ($isunknown(ce)) begin
        unknown++;
      end else if (ce) begin
        selected++;
        if (we === 1'b1) begin
          writes++;
        end else if (we === 1'b0) begin
          reads++;
          read_now = 1;
        end else begin
          unknown++;
        end
      end
    end
  end

  // CAPTURE
  // The check runs just after each core clock edge, once every clock of
  // that edge has risen.
  always @(posedge root_clk) begin
    root_edge = $realtime;
    #0.001;
    if (read_pending && capture_edge != root_edge) begin
      dropped++;
    end
    read_pending = read_now;
    read_now = 0;
  end

  final begin
    $display("SRAM %s selected %0d write %0d read %0d dropped %0d unknown %0d", NAME, selected, writes, reads, dropped,
             unknown);
  end

endmodule
