`timescale 1ns/1ps

module dbf_power_harness;

  dbf_tb tb ();

  // ACTIVITY DUMP
  // Only the nets of the netlist's own level are written. The cell models'
  // inner nets would make the file eight times larger and add nothing that
  // the power analysis reads. The run ends at the window's end.
  string   file;
  realtime from_ns;
  realtime to_ns;
  bit      dumping = 0;

  initial begin
    if ($value$plusargs("dump_file=%s", file)) begin
      if (!$value$plusargs("dump_from_ns=%f", from_ns) || !$value$plusargs("dump_to_ns=%f", to_ns)) begin
        $fatal(1, "dump_file needs dump_from_ns and dump_to_ns");
      end
      #(from_ns);
      $dumpfile(file);
      $dumpvars(1, tb.dut);
      dumping = 1;
      #(to_ns - from_ns);
      dumping = 0;
      $dumpflush;
      $display("DUMP %s from %0.1f ns to %0.1f ns", file, from_ns, to_ns);
      $finish;
    end
  end

  final begin
    if (dumping) begin
      $display("DUMP CUT: the run ended at %0.1f ns, before the window's end at %0.1f ns", $realtime, to_ns);
    end
  end

endmodule
