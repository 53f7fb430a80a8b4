// Shortest interval between the last words of back-to-back small pictures.

`timescale 1ns/1ps

module dbf_shortest_picture;

  localparam realtime CORE_PERIOD = 0.709;
  localparam realtime REG_PERIOD = 5.0;
  localparam realtime REG_PHASE = 1.3;
  localparam realtime TIME_LIMIT = 200_000.0;

  // BLOCK
  logic         clk_core = 1'b0;
  logic         clk_reg = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_reg_n = 1'b0;
  logic         smp_in_valid = 1'b0;
  logic         smp_in_ready;
  logic [255:0] smp_in_data = '0;
  logic [15:0]  smp_in_tag = '0;
  logic         mode_in_valid = 1'b0;
  logic         mode_in_ready;
  logic [63:0]  mode_in_data = '0;
  logic         smp_out_valid;
  logic [255:0] smp_out_data;
  logic [31:0]  smp_out_tag;
  logic         csr_req = 1'b0;
  logic         csr_ack;
  logic         csr_write = 1'b0;
  logic [15:0]  csr_addr = '0;
  logic [31:0]  csr_wdata = '0;
  logic [31:0]  csr_rdata;
  logic [15:0]  scan_out;

  dbf dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_reg       (clk_reg),
    .rst_reg_n     (rst_reg_n),
    .smp_in_valid  (smp_in_valid),
    .smp_in_ready  (smp_in_ready),
    .smp_in_data   (smp_in_data),
    .smp_in_tag    (smp_in_tag),
    .mode_in_valid (mode_in_valid),
    .mode_in_ready (mode_in_ready),
    .mode_in_data  (mode_in_data),
    .smp_out_valid (smp_out_valid),
    .smp_out_ready (1'b1),
    .smp_out_data  (smp_out_data),
    .smp_out_tag   (smp_out_tag),
    .csr_req       (csr_req),
    .csr_ack       (csr_ack),
    .csr_write     (csr_write),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_rdata     (csr_rdata),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // CLOCKS
  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  initial begin
    #(REG_PHASE);
    forever #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;
  end

  longint cycle = 0;

  always @(posedge clk_core) begin
    cycle++;
  end

  // REGISTER WRITES
  task automatic write_register(input logic [15:0] addr, input logic [31:0] data);
    @(posedge clk_reg);
    csr_addr  <= addr;
    csr_wdata <= data;
    csr_write <= 1'b1;
    csr_req   <= 1'b1;
    wait (csr_ack === 1'b1);
    @(posedge clk_reg);
    csr_req <= 1'b0;
    wait (csr_ack === 1'b0);
  endtask

  // PICTURES
  int pictures;
  int width;
  int height;
  int chroma420;
  int ctu64;

  logic [15:0] tags[$];
  logic [63:0] records[$];

  task automatic build_streams();
    for (int picture = 0; picture < pictures; picture++) begin
      bit first;
      first = 1;
      for (int component = 0; component < 3; component++) begin
        int plane_width;
        int plane_height;
        logic [15:0] tag;
        plane_width  = (component > 0 && chroma420 != 0) ? width / 2 : width;
        plane_height = (component > 0 && chroma420 != 0) ? height / 2 : height;
        for (int strip = 0; strip * 4 < plane_height; strip++) begin
          for (int column = 0; column * 8 < plane_width; column++) begin
            tag = '0;
            tag[15]    = first;
            tag[14:13] = 2'(picture);
            tag[12:11] = 2'(component);
            tag[10:6]  = 5'(strip);
            tag[5:2]   = 4'(column);
            tags.push_back(tag);
            first = 0;
          end
        end
      end
      for (int block = 0; block < (width / 4) * (height / 4); block++) begin
        logic [63:0] record;
        record = '0;
        record[0]     = (block == 0);
        record[2:1]   = 2'(picture);
        record[19:14] = 6'd32;
        records.push_back(record);
      end
    end
  endtask

  // SOURCES AT FULL RATE
  initial begin
    wait (tags.size() > 0);
    @(posedge clk_core);
    smp_in_valid <= 1'b1;
    smp_in_tag   <= tags[0];
    while (tags.size() > 0) begin
      @(posedge clk_core);
      if (smp_in_valid && smp_in_ready) begin
        void'(tags.pop_front());
        if (tags.size() == 0) begin
          smp_in_valid <= 1'b0;
        end else begin
          smp_in_tag <= tags[0];
        end
      end
    end
  end

  initial begin
    wait (records.size() > 0);
    @(posedge clk_core);
    mode_in_valid <= 1'b1;
    mode_in_data  <= records[0];
    while (records.size() > 0) begin
      @(posedge clk_core);
      if (mode_in_valid && mode_in_ready) begin
        void'(records.pop_front());
        if (records.size() == 0) begin
          mode_in_valid <= 1'b0;
        end else begin
          mode_in_data <= records[0];
        end
      end
    end
  end

  // LAST WORDS
  longint last_end = -1;
  longint shortest = 0;
  longint longest = 0;
  int     ended = 0;

  always @(posedge clk_core) begin
    if (smp_out_valid === 1'b1 && smp_out_tag[30] === 1'b1) begin
      if (last_end >= 0 && (shortest == 0 || cycle - last_end < shortest)) begin
        shortest = cycle - last_end;
      end
      if (last_end >= 0 && cycle - last_end > longest) begin
        longest = cycle - last_end;
      end
      last_end = cycle;
      ended++;
    end
  end

  // RUN
  initial begin
    if (!$value$plusargs("pictures=%d", pictures)) pictures = 40;
    if (!$value$plusargs("width=%d", width)) width = 8;
    if (!$value$plusargs("height=%d", height)) height = 8;
    if (!$value$plusargs("chroma420=%d", chroma420)) chroma420 = 1;
    if (!$value$plusargs("ctu64=%d", ctu64)) ctu64 = 1;

    #15.0 rst_core_n = 1'b1;
    #15.0 rst_reg_n = 1'b1;
    write_register(16'h0004, {3'd0, 13'(height), 3'd0, 13'(width)});
    write_register(16'h0008, {30'd0, 1'(ctu64), 1'(chroma420)});
    write_register(16'h0010, 32'd1);
    build_streams();

    fork
      wait (ended == pictures);
      #(TIME_LIMIT);
    join_any
    if (ended != pictures) begin
      $fatal(1, "only %0d of %0d pictures ended", ended, pictures);
    end
    $display("shortest %0d longest %0d clk_core cycles between last words: %0dx%0d %s, CTU %0d, %0d pictures",
             shortest, longest, width, height, chroma420 != 0 ? "4:2:0" : "4:4:4", ctu64 != 0 ? 64 : 128, pictures);
    $finish;
  end

endmodule
