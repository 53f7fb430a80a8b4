module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];

  // An unknown write address or write enable corrupts the whole array, and
  // the output is left unknown after any cycle that was not a clean read.
  always_ff @(posedge clk) begin
    if ($isunknown(ce_in) && we_in !== 1'b0) begin
      for (int word = 0; word < 256; word++) begin
        memory[word] <= 'x;
      end
      rd_out <= 'x;
    end else if (ce_in) begin
      if ($isunknown(we_in) || (we_in && $isunknown(addr_in))) begin
        for (int word = 0; word < 256; word++) begin
          memory[word] <= 'x;
        end
        rd_out <= 'x;
      end else if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out <= 'x;
      end else if ($isunknown(addr_in)) begin
        rd_out <= 'x;
      end else begin
        rd_out <= memory[addr_in];
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
