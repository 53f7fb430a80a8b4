--- a/tb/dbf_tb.sv
+++ b/tb/dbf_tb.sv
@@ -19,6 +19,9 @@
 
   localparam longint MARCH_CYCLES = 5120;   // both backgrounds of March C-, one operation a cycle
 
+  // PICTURES DONE
+  localparam int COUNT_SETTLE_EDGES = 6;    // clk_reg edges after which a free picture is counted
+
   // LIMITS BY ROWS PER CYCLE
   // Cycle limits are given as cycles times rows per cycle, since the loop
   // takes 4 / R cycles for each segment of four rows.
@@ -199,6 +202,15 @@
   ctu_end_t         sample_ends[$];
   ctu_end_t         record_ends[$];
 
+  // Pictures done
+  dbf_tb_done_counter done_counter;
+  longint           picture_ends;             // picture-end words taken
+  longint           last_end_cycle;           // clk_core edge that took the last one, or -1
+  realtime          last_end_time;
+  longint           core_reset_cycle;         // clk_core edge that first saw rst_core_n low, or -1
+  realtime          reg_release_time;         // clk_reg edge that first saw rst_reg_n high
+  realtime          reg_window_time;          // and the clk_reg edge two before it
+
   // CLOCK GENERATION
   initial begin
     realtime high;
@@ -347,12 +359,60 @@
         first_output_time = $realtime;
       last_output_time = $realtime;
       last_output_cycle = core_cycle;
+      if (smp_out_tag[30] === 1'b1) begin
+        picture_ends++;
+        last_end_cycle = core_cycle;
+        last_end_time = $realtime;
+        if (done_counter != null)
+          done_counter.picture_end($realtime, core_cycle);
+      end
       scoreboard.take(smp_out_tag, smp_out_data, core_cycle);
     end
     if (core_live && smp_out_valid === 1'b1 && smp_out_ready !== 1'b1)
       scoreboard.held_cycles++;
   end
 
+  // PICTURES DONE MONITOR
+  // A read is judged a little after the clk_reg edge at which csr_ack rose,
+  // once the register unit has updated its outputs and before the master
+  // lowers the request.
+  localparam realtime STATUS_SAMPLE_DELAY = 0.05;
+
+  bit      core_port_high;                    // rst_core_n at the last clk_core edge
+  bit      reg_port_high;
+  bit      status_ack_seen;
+  realtime reg_edge_history[3];               // latest clk_reg edge first
+
+  always @(posedge clk_core) begin
+    if (rst_core_n !== 1'b1 && core_port_high) begin
+      core_reset_cycle = core_cycle;
+      if (done_counter != null)
+        done_counter.core_reset(core_cycle);
+    end
+    core_port_high = rst_core_n === 1'b1;
+  end
+
+  always @(posedge clk_reg) begin
+    realtime now;
+    now = $realtime;
+    reg_edge_history[2] = reg_edge_history[1];
+    reg_edge_history[1] = reg_edge_history[0];
+    reg_edge_history[0] = now;
+    if (done_counter != null)
+      done_counter.register_edge(now);
+    if (rst_reg_n === 1'b1 && !reg_port_high) begin
+      reg_release_time = now;
+      reg_window_time = reg_edge_history[2];
+      if (done_counter != null)
+        done_counter.register_release(now, reg_edge_history[2]);
+    end
+    reg_port_high = rst_reg_n === 1'b1;
+    #(STATUS_SAMPLE_DELAY);
+    if (csr_ack === 1'b1 && !status_ack_seen && csr_write === 1'b0 && csr_addr === REG_STATUS && done_counter != null)
+      done_counter.check_read(csr_rdata[7:4], now);
+    status_ack_seen = csr_ack === 1'b1;
+  end
+
   // WATCHDOG
   always @(posedge clk_core) begin
     if (core_cycle > watchdog_cycles)
@@ -448,8 +508,8 @@
   task automatic read_id();
     logic [31:0] id;
     u_csr.read_register(REG_ID, id);
-    if (id[7:0] !== 8'd1)
-      fail($sformatf("ID version is %0d, expected 1", id[7:0]));
+    if (id[7:0] !== 8'd2)
+      fail($sformatf("ID version is %0d, expected 2", id[7:0]));
     rows_per_cycle = int'(id[11:8]);
     if (rows_per_cycle < 2 || rows_per_cycle > 4)
       fail($sformatf("ID gives %0d rows per cycle", rows_per_cycle));
@@ -623,12 +683,36 @@
     end
     $display("%0d pictures checked, %0d output words, %0d cycles", scoreboard.pictures_done, scoreboard.words_total,
              core_cycle);
+
+    // Read once the last picture has crossed, so that the count is judged
+    // exactly in every run
+    if (rst_reg_n === 1'b1) begin
+      int count;
+      repeat (COUNT_SETTLE_EDGES) @(posedge clk_reg);
+      read_done_count(count);
+    end
+    $display("pictures done: %s", done_counter.summary());
     $display("BENCH PASS");
     $finish;
   endtask
 
   // RUNS
-  task automatic run(input string name);
+  // A run may name several tests, separated by commas, which follow one
+  // another in the same simulation
+  task automatic run(input string names);
+    int from;
+    from = 0;
+    for (int i = 0; i <= names.len(); i++) begin
+      if (i == names.len() || names[i] == ",") begin
+        run_test(names.substr(from, i - 1));
+        from = i + 1;
+      end
+    end
+  endtask
+
+  task automatic run_test(input string name);
+    if (test != name)
+      $display("test %s", name);
     case (name)
       "workload":  run_workload();
       "quarter":   run_quarter();
@@ -642,6 +726,9 @@
       "bist":      run_bist();
       "resets":    run_resets();
       "pictures":  run_pictures();
+      "picture_count": run_picture_count();
+      "count_resets":  run_count_resets();
+      "count_bist":    run_count_bist();
       default:     fail($sformatf("no run named %s", name));
     endcase
   endtask
@@ -1235,6 +1322,426 @@
     end
   endtask
 
+  // PICTURES DONE
+  // Short pictures of one configuration, so that the registers are written
+  // once and STATUS can be polled while the pictures run.
+  localparam int END_HOLD_CYCLES    = 300;     // SAO holds each picture-end word this long
+  localparam int WRAP_PICTURES      = 18;
+  localparam int WAITING_PICTURES   = 4;
+  localparam int STRETCH_AFTER_EDGES = 4;      // clk_reg edges after a last word before the clock slows
+  localparam int STRETCH_EDGES      = 2;
+  localparam realtime STRETCH_REG_PERIOD = 400.0;
+  localparam int WAIT_EDGES         = 5;       // a picture that ends this close after a free one must wait
+
+  bit     polling;                             // the STATUS poller runs
+  bit     stretching;
+  int     poll_reads;
+  int     poll_wraps;
+  longint shortest_end_interval;
+
+  task automatic read_done_count(output int count);
+    logic [31:0] value;
+    u_csr.read_register(REG_STATUS, value);
+    count = int'(value[7:4]);
+  endtask
+
+  task automatic expect_done_count(input int count, input string what);
+    int got;
+    repeat (COUNT_SETTLE_EDGES) @(posedge clk_reg);
+    read_done_count(got);
+    if (got != (count & 15))
+      fail($sformatf("%s: STATUS.pictures_done reads %0d, expected %0d", what, got, count & 15));
+  endtask
+
+  // The first access after a register reset, at the first clk_reg edge
+  // after the release. A count below 0 leaves the read to the monitor.
+  task automatic first_status_read(input int count, input string what);
+    logic [31:0] value;
+    int outcome;
+    wait (rst_reg_n === 1'b1);
+    u_csr.access(1'b0, REG_STATUS, '0, 1'b0, value, outcome);
+    if (count >= 0 && value[7:4] !== 4'(count))
+      fail($sformatf("first read %s: STATUS.pictures_done reads %0d, expected %0d", what, value[7:4], count));
+  endtask
+
+  // STATUS reads back to back while polling is set. Every read is judged by
+  // the monitor, and a read below the one before is a wrap.
+  task automatic poll_done_count();
+    int previous;
+    int count;
+    previous = -1;
+    poll_reads = 0;
+    poll_wraps = 0;
+    while (polling) begin
+      read_done_count(count);
+      if (previous >= 0 && count < previous)
+        poll_wraps++;
+      previous = count;
+      poll_reads++;
+    end
+  endtask
+
+  // Send pictures of the configuration in the registers, all queued at once,
+  // and poll STATUS until they have left
+  task automatic send_polled(dbf_tb_picture pictures[$], input string what);
+    longint mark;
+    longint previous_end;
+    polling = 1;
+    shortest_end_interval = -1;
+    mark = picture_ends;
+    fork
+      poll_done_count();
+      begin
+        foreach (pictures[i])
+          send(pictures[i]);
+        previous_end = -1;
+        while (!scoreboard.idle() || u_samples.level() > 0 || u_records.level() > 0) begin
+          @(posedge clk_core);
+          if (picture_ends != mark) begin
+            if (previous_end >= 0 && (shortest_end_interval < 0 || last_end_cycle - previous_end < shortest_end_interval))
+              shortest_end_interval = last_end_cycle - previous_end;
+            previous_end = last_end_cycle;
+            mark = picture_ends;
+          end
+        end
+        repeat (COUNT_SETTLE_EDGES) @(posedge clk_reg);
+        polling = 0;
+      end
+    join
+    $display("%s: %0d pictures, shortest interval between last words %0d cycles, %0d STATUS reads, %0d wraps seen",
+             what, pictures.size(), shortest_end_interval, poll_reads, poll_wraps);
+  endtask
+
+  // The register clock slows for a few edges after each last word, once the
+  // next picture has its configuration, so that the next picture ends while
+  // the handshake of this one is on its way back. The earliest next rise of
+  // a request is after the sixth clk_reg edge from the last, so a picture
+  // that ends within WAIT_EDGES edges of a free one has to wait.
+  task automatic stretch_register_clock();
+    realtime nominal;
+    longint seen;
+    nominal = reg_period;
+    seen = picture_ends;
+    while (stretching) begin
+      @(posedge clk_reg);
+      if (picture_ends != seen) begin
+        seen = picture_ends;
+        repeat (STRETCH_AFTER_EDGES - 1) @(posedge clk_reg);
+        reg_period = STRETCH_REG_PERIOD;
+        repeat (STRETCH_EDGES) @(posedge clk_reg);
+        reg_period = nominal;
+      end
+    end
+  endtask
+
+  // Counting, with the last word held, back to back, past the wrap and
+  // with pictures that wait
+  task automatic run_picture_count();
+    dbf_tb_picture first;
+    dbf_tb_picture pictures[$];
+    int expected;
+    generator.profile = default_profile();
+    power_on();
+    first_status_read(0, "after power-on");
+    read_id();
+    expected = 0;
+    first = make_picture("count first", 16, 16, 1, 1, 0);
+    configure(first);
+
+    // SAO holds the picture-end word, and STATUS must not step meanwhile
+    u_output.stall_end(END_HOLD_CYCLES);
+    for (int i = 0; i < 3; i++) begin
+      dbf_tb_picture picture;
+      int polls;
+      int count;
+      picture = (i == 0) ? first : make_like($sformatf("count held %0d", i), first);
+      send(picture);
+      wait (u_output.end_holding);
+      polls = 0;
+      while (u_output.end_holding) begin
+        read_done_count(count);
+        if (u_output.end_holding && count != expected)
+          fail($sformatf("%s: STATUS.pictures_done reads %0d while SAO holds the last word, expected %0d",
+                         picture.name, count, expected));
+        polls++;
+      end
+      if (polls < 3)
+        fail($sformatf("%s: only %0d STATUS reads while the last word was held", picture.name, polls));
+      wait_done(picture.name);
+      expected++;
+      expect_done_count(expected, {picture.name, " after its last word"});
+      $display("%s: %0d STATUS reads while the last word was held", picture.name, polls);
+    end
+    u_output.stall_none();
+
+    // Writes to the count are ignored
+    u_csr.write_register(REG_STATUS, 32'hFFFF_FFFF);
+    expect_done_count(expected, "after a write of ones to STATUS");
+    u_csr.write_register(REG_STATUS, 32'h0000_0000);
+    expect_done_count(expected, "after a write of zeros to STATUS");
+
+    // Back to back past the wrap
+    for (int i = 0; i < WRAP_PICTURES; i++)
+      pictures.push_back(make_like($sformatf("count wrap %0d", i), first));
+    send_polled(pictures, "back to back");
+    expected += WRAP_PICTURES;
+    expect_done_count(expected, "after the wrap");
+    if (poll_wraps == 0)
+      fail("no STATUS read on both sides of the wrap");
+
+    // Pictures that end while the one before crosses
+    pictures.delete();
+    for (int i = 0; i < WAITING_PICTURES; i++)
+      pictures.push_back(make_like($sformatf("count waiting %0d", i), first));
+    done_counter.closest_ends = -1;
+    stretching = 1;
+    fork
+      stretch_register_clock();
+      begin
+        send_polled(pictures, "stretched register clock");
+        stretching = 0;
+      end
+    join
+    expected += WAITING_PICTURES;
+    expect_done_count(expected, "after pictures that waited");
+    $display("fewest clk_reg edges between two last words: %0d", done_counter.closest_ends);
+    if (done_counter.closest_ends < 0 || done_counter.closest_ends > WAIT_EDGES)
+      fail($sformatf("no picture ended within %0d clk_reg edges of the one before", WAIT_EDGES));
+  endtask
+
+  // RESETS AND THE COUNT
+  // SAO holds each picture-end word until it is released, so that a reset
+  // can be placed at any cycle from before the last word to past the round
+  // trip of its handshake. The offset counts clk_core cycles from the
+  // release to the reset's assertion.
+  localparam int CORE_SWEEP_FIRST = -6;
+  localparam int CORE_SWEEP_LAST  = 52;
+  localparam int REG_SWEEP_FIRST  = -72;       // the register reset's release falls after the last word
+  localparam int REG_SWEEP_LAST   = 52;
+  localparam int SWEEP_STEP       = 2;         // register resets and both resets
+  localparam realtime EDGE_DELAYS[5] = '{0.010, 0.177, 0.354, 0.532, 0.699};
+
+  int     reset_outcomes[string];
+
+  task automatic run_count_resets();
+    dbf_tb_picture setup;
+    dbf_tb_picture picture;
+    int count;
+    generator.profile = default_profile();
+    power_on();
+    read_id();
+    setup = make_picture("count resets", 16, 16, 1, 1, 0);
+    configure(setup);
+    count = 0;
+    u_output.stall_end(-1);
+
+    for (int offset = CORE_SWEEP_FIRST; offset <= CORE_SWEEP_LAST; offset++)
+      count_reset_step(setup, 1, 0, offset, count);
+    for (int offset = REG_SWEEP_FIRST; offset <= REG_SWEEP_LAST; offset += SWEEP_STEP)
+      count_reset_step(setup, 0, 1, offset, count);
+    for (int offset = CORE_SWEEP_FIRST; offset <= CORE_SWEEP_LAST; offset += SWEEP_STEP)
+      count_reset_step(setup, 1, 1, offset, count);
+
+    // The handshake is left clean, so the next pictures count once each
+    u_output.stall_none();
+    for (int i = 0; i < 2; i++) begin
+      picture = make_like($sformatf("count after resets %0d", i), setup);
+      send(picture);
+      wait_done(picture.name);
+      count++;
+      expect_done_count(count, picture.name);
+    end
+
+    // Core reset at the edge of the window, with a clk_reg edge placed from
+    // just after the last word to just before the next clk_core edge
+    u_output.stall_end(-1);
+    foreach (EDGE_DELAYS[i])
+      for (int offset = 6; offset <= 8; offset++)
+        count_reset_step(setup, 1, 0, offset, count, EDGE_DELAYS[i]);
+    u_output.stall_none();
+    picture = make_like("count after placed edges", setup);
+    send(picture);
+    wait_done(picture.name);
+    count++;
+    expect_done_count(count, picture.name);
+    foreach (reset_outcomes[outcome])
+      $display("reset sweep: %0d steps %s", reset_outcomes[outcome], outcome);
+  endtask
+
+  // One picture whose last word is released at a cycle of the sweep and a
+  // core reset, a register reset or both at the offset from it. The count
+  // that the step leaves is read once everything has crossed.
+  task automatic count_reset_step(dbf_tb_picture setup, input bit core, input bit register, input int offset,
+                                  inout int count, input realtime edge_delay = -1.0);
+    dbf_tb_picture picture;
+    longint end_mark;
+    int low;
+    int high;
+    int got;
+    string outcome;
+    string kind;
+    string what;
+    if (core && register)
+      kind = "both resets";
+    else if (core)
+      kind = "core reset";
+    else
+      kind = "register reset";
+    what = $sformatf("%s %0d cycles from the release", kind, offset);
+    if (edge_delay >= 0)
+      what = $sformatf("%s, clk_reg edge %0.3f ns after the last word", what, edge_delay);
+    picture = make_like(what, setup);
+    send(picture);
+    wait (u_output.end_holding);
+    end_mark = picture_ends;
+    if (edge_delay >= 0)
+      release_before_register_edge(edge_delay);
+    else
+      @(negedge clk_core);
+    fork
+      begin
+        repeat ((offset < 0) ? -offset : 0) @(posedge clk_core);
+        u_output.end_release = 1;
+      end
+      begin
+        repeat ((offset > 0) ? offset : 0) @(posedge clk_core);
+        fork
+          if (core)
+            core_reset_in_traffic(core_reset_length());
+          if (register)
+            pulse_reg_reset(reg_reset_length());
+        join
+      end
+    join
+
+    // First access after the reset
+    if (register)
+      first_status_read(-1, what);
+    else
+      read_done_count(got);
+    if (core)
+      wait (!core_in_reset);
+
+    // Expected count, from the measured cycles
+    low = count;
+    high = count;
+    if (picture_ends == end_mark) begin
+      outcome = "with the last word never taken";
+    end else if (core && !register && core_reset_cycle - last_end_cycle <= dbf_tb_done_counter::CORE_WINDOW_LATE) begin
+      high = count + 1;
+      outcome = "with the core reset in the window";
+    end else if (!register) begin
+      low = count + 1;
+      high = count + 1;
+      outcome = "with the core reset after the window";
+    end
+    if (register) begin
+      low = 0;
+      high = 0;
+      if (picture_ends == end_mark) begin
+        outcome = "with the last word never taken";
+      end else if (last_end_time > reg_release_time) begin
+        low = 1;
+        high = 1;
+        outcome = "with the last word after the register release";
+      end else if (last_end_time > reg_window_time) begin
+        high = 1;
+        outcome = "with the last word in the register window";
+      end else begin
+        outcome = "with the last word before the register window";
+      end
+    end
+    expect_done_count_between(low, high, what, got);
+    if (low != high && got == (high & 15))
+      outcome = {outcome, ", counted"};
+    else if (low != high)
+      outcome = {outcome, ", not counted"};
+    reset_outcomes[{kind, " ", outcome}]++;
+    count = (got == (high & 15)) ? high : low;
+
+    // Configure again after a register reset, and start the next step from
+    // an empty block
+    if (register)
+      configure(setup);
+    if (!scoreboard.idle())
+      wait_done(what);
+  endtask
+
+  // Return at the clk_core falling edge at which SAO is to let the held
+  // word go, with the low phase of one clk_reg cycle stretched so that a
+  // clk_reg edge comes the given delay after the edge that takes the word.
+  // The cycle is only ever lengthened.
+  task automatic release_before_register_edge(input realtime delay);
+    realtime nominal;
+    realtime high;
+    realtime rise;
+    realtime release_time;
+    realtime taken;
+    nominal = reg_period;
+    high = $floor(core_period * 500.0) / 1000.0;
+    @(posedge clk_reg);
+    rise = $realtime;
+    release_time = core_edge_time + high;
+    while (release_time < rise + nominal)
+      release_time += core_period;
+    taken = release_time + (core_period - high) + core_period;
+    reg_period = 2.0 * (taken + delay - rise) - nominal;
+    fork
+      begin
+        @(negedge clk_reg);
+        reg_period = nominal;
+      end
+    join_none
+    #(release_time - $realtime);
+  endtask
+
+  task automatic expect_done_count_between(input int low, input int high, input string what, output int got);
+    repeat (COUNT_SETTLE_EDGES) @(posedge clk_reg);
+    read_done_count(got);
+    if (got != (low & 15) && got != (high & 15))
+      fail($sformatf("%s: STATUS.pictures_done reads %0d, expected %0d to %0d", what, got, low & 15, high & 15));
+  endtask
+
+  // A BIST run sends no output word, so the count stays
+  task automatic run_count_bist();
+    dbf_tb_picture setup;
+    dbf_tb_picture picture;
+    logic [31:0] value;
+    int count;
+    generator.profile = default_profile();
+    power_on();
+    read_id();
+    setup = make_picture("count BIST", 16, 16, 1, 1, 0);
+    configure(setup);
+    for (int i = 0; i < 2; i++) begin
+      picture = (i == 0) ? setup : make_like("count BIST second", setup);
+      send(picture);
+      wait_done(picture.name);
+    end
+    expect_done_count(2, "before BIST");
+
+    // A passing test, polled throughout, and one that a core reset stops
+    bist_start();
+    do begin
+      read_done_count(count);
+      if (count != 2)
+        fail($sformatf("STATUS.pictures_done reads %0d during BIST, expected 2", count));
+      u_csr.read_register(REG_BIST_STATUS, value);
+    end while (value[0] !== 1'b1);
+    bist_result(1'b1, "test beside the count");
+    expect_done_count(2, "after BIST");
+    bist_start();
+    repeat (1500) @(posedge clk_core);
+    pulse_core_reset(core_reset_length());
+    bist_result(1'b0, "test stopped by a core reset");
+    expect_done_count(2, "after BIST stopped by a core reset");
+
+    picture = make_like("count after BIST", setup);
+    send(picture);
+    wait_done(picture.name);
+    expect_done_count(3, "after a picture that follows BIST");
+  endtask
+
   // PICTURE SEQUENCES
   // Back-to-back pictures that change format, CTU size and rules (R9), then
   // order errors on each input and the pictures after them
@@ -1304,6 +1811,13 @@
     quiet_limit = ID_READ_CYCLES;
     generator = new(seed);
     scoreboard = new();
+    done_counter = new();
+    picture_ends = 0;
+    last_end_cycle = -1;
+    last_end_time = 0;
+    core_reset_cycle = -1;
+    reg_release_time = 0;
+    reg_window_time = 0;
     reference = new();
     noise = new(seed + 99);
     configured = null;
--- a/tb/dbf_tb_scoreboard_pkg.sv
+++ b/tb/dbf_tb_scoreboard_pkg.sv
@@ -283,4 +283,187 @@
 
   endclass
 
+  // PICTURES DONE
+  // Every read of STATUS is judged against the picture-end words taken at
+  // the output, at the clk_reg edge at which its csr_ack rose. A free
+  // picture reads as old up to the third clk_reg edge after its word and as
+  // counted from the fifth. A picture that ends while the one before still
+  // crosses waits in the core until that handshake's round trip is over.
+  // Edges are counted rather than time, so the register clock may change.
+  class dbf_tb_done_counter;
+
+    localparam int OLD_EDGES         = 3;
+    localparam int NEW_EDGES         = 5;
+    localparam int ROUND_TRIP_EDGES  = 7;    // the next request rises before this edge after the last rise, plus one
+    localparam int CORE_WINDOW_EARLY = 2;    // core reset sampled up to this many cycles before the word
+    localparam int CORE_WINDOW_LATE  = 6;    // or this many after it may lose the picture
+    localparam int REG_WINDOW_EDGES  = 2;    // a word this close before the register release may be lost
+
+    typedef struct {
+      realtime end_time;                     // clk_core edge that took the picture-end word
+      longint  end_cycle;
+      int      edges_after_end;
+      int      edges_after_rise;             // after the latest rise of its request, negative before it
+      bit      queued;                       // may wait behind the picture before
+      bit      optional;                     // a reset may lose it
+    } picture_end_t;
+
+    picture_end_t ends[$];                   // not yet settled by a read
+    longint  base;                           // count of the settled pictures, not wrapped
+    bit      known;                          // a register reset has set the count
+    int      last_rise_edges;                // edges after the latest rise of the last request
+    longint  reset_cycle;                    // clk_core edge that first saw the last core reset, or -1
+
+    // Totals
+    int      ends_total;
+    int      reads;
+    int      wide_reads;                     // too uncertain to judge
+    int      late_reads;                     // a picture past NEW_EDGES still waited
+    int      kept;                           // optional pictures that were counted
+    int      lost;
+    int      edges_since_end;
+    realtime last_end;
+    int      closest_ends;                   // fewest clk_reg edges between two picture ends, or -1
+
+    function new();
+      base = 0;
+      known = 0;
+      last_rise_edges = ROUND_TRIP_EDGES + 1;
+      reset_cycle = -1;
+      ends_total = 0;
+      reads = 0;
+      wide_reads = 0;
+      late_reads = 0;
+      kept = 0;
+      lost = 0;
+      edges_since_end = 0;
+      last_end = 0;
+      closest_ends = -1;
+    endfunction
+
+    function void picture_end(realtime now, longint cycle);
+      picture_end_t entry;
+      entry.end_time = now;
+      entry.end_cycle = cycle;
+      entry.edges_after_end = 0;
+      entry.queued = last_rise_edges <= ROUND_TRIP_EDGES;
+      entry.edges_after_rise = entry.queued ? last_rise_edges - ROUND_TRIP_EDGES : 0;
+      entry.optional = reset_cycle >= 0 && cycle >= reset_cycle && cycle - reset_cycle <= CORE_WINDOW_EARLY;
+      last_rise_edges = entry.edges_after_rise;
+      if (ends_total > 0 && (closest_ends < 0 || edges_since_end < closest_ends))
+        closest_ends = edges_since_end;
+      edges_since_end = 0;
+      last_end = now;
+      ends.push_back(entry);
+      ends_total++;
+    endfunction
+
+    function void register_edge(realtime now);
+      foreach (ends[i]) begin
+        if (now > ends[i].end_time) begin
+          ends[i].edges_after_end++;
+          ends[i].edges_after_rise++;
+        end
+      end
+      if (last_rise_edges <= ROUND_TRIP_EDGES)
+        last_rise_edges++;
+      edges_since_end++;
+    endfunction
+
+    // A core reset clears the pending pictures and the request. A picture
+    // whose word was taken close to the sampling edge, or that may still
+    // wait, may be lost.
+    function void core_reset(longint cycle);
+      reset_cycle = cycle;
+      foreach (ends[i]) begin
+        if (cycle - ends[i].end_cycle <= CORE_WINDOW_LATE)
+          ends[i].optional = 1;
+        if (ends[i].queued && ends[i].edges_after_rise < NEW_EDGES)
+          ends[i].optional = 1;
+      end
+    endfunction
+
+    // The register reset's release is the clk_reg edge that first samples
+    // rst_reg_n high. The count then holds the pictures taken after it, and
+    // may hold those taken in the two cycles before it.
+    function void register_release(realtime edge_time, realtime window_start);
+      picture_end_t after[$];
+      foreach (ends[i]) begin
+        picture_end_t entry;
+        entry = ends[i];
+        if (entry.end_time > edge_time) begin
+          after.push_back(entry);
+        end else if (entry.end_time > window_start || (entry.queued && entry.edges_after_rise <= REG_WINDOW_EDGES)) begin
+          entry.optional = 1;
+          after.push_back(entry);
+        end
+      end
+      ends = after;
+      base = 0;
+      known = 1;
+    endfunction
+
+    function void check_read(logic [3:0] value, realtime when);
+      longint lower;
+      longint upper;
+      longint free_counted;
+      longint match;
+      int optional_count;
+      bit settled;
+      if (!known)
+        return;
+      reads++;
+      if ($isunknown(value))
+        fail($sformatf("STATUS.pictures_done reads %b at %0.3f ns", value, when));
+      lower = base;
+      upper = base;
+      free_counted = base;
+      optional_count = 0;
+      settled = 1;
+      foreach (ends[i]) begin
+        bit must;
+        bit may;
+        may = ends[i].edges_after_end > OLD_EDGES;
+        must = !ends[i].optional && ends[i].edges_after_rise >= NEW_EDGES;
+        if (must)
+          lower++;
+        if (must || may)
+          upper++;
+        if (!ends[i].optional && ends[i].edges_after_end >= NEW_EDGES)
+          free_counted++;
+        if (ends[i].optional)
+          optional_count++;
+        if (ends[i].edges_after_rise < NEW_EDGES)
+          settled = 0;
+      end
+      if (upper - lower >= 16) begin
+        wide_reads++;
+        return;
+      end
+      match = lower + (((longint'(value) - lower) % 16) + 16) % 16;
+      if (match > upper) begin
+        string expected;
+        expected = $sformatf("%0d", lower % 16);
+        if (upper > lower)
+          expected = $sformatf("%s to %0d", expected, upper % 16);
+        fail($sformatf("STATUS.pictures_done reads %0d at %0.3f ns, expected %s after %0d picture ends, the last at %0.3f ns",
+                       value, when, expected, ends_total, last_end));
+      end
+      if (match < free_counted)
+        late_reads++;
+      if (settled) begin
+        kept += int'(match - lower);
+        lost += optional_count - int'(match - lower);
+        base = match;
+        ends.delete();
+      end
+    endfunction
+
+    function string summary();
+      return $sformatf("%0d picture ends, %0d STATUS reads judged (%0d too uncertain), %0d found a picture waiting, %0d of %0d pictures in a reset window counted",
+                       ends_total, reads, wide_reads, late_reads, kept, kept + lost);
+    endfunction
+
+  endclass
+
 endpackage
--- a/tb/dbf_tb_sink.sv
+++ b/tb/dbf_tb_sink.sv
@@ -16,6 +16,7 @@
   localparam int STALL_NONE     = 0;
   localparam int STALL_RANDOM   = 1;
   localparam int STALL_PERIODIC = 2;
+  localparam int STALL_END      = 3;
 
   int            mode;
   int            stall_percent;
@@ -24,6 +25,10 @@
   int            period;                  // periodic stalls: ready low for low_cycles every period
   int            low_cycles;
   int            phase;
+  int            end_hold;                // cycles a picture-end word waits, or -1 until released
+  int            end_left;
+  bit            end_holding;             // a picture-end word is offered and held
+  bit            end_release;             // let the held picture-end word go
   longint        cycle;
   longint        stalled_cycles;
   dbf_tb_random  random;
@@ -41,6 +46,10 @@
     period = 7;
     low_cycles = 1;
     phase = 0;
+    end_hold = 0;
+    end_left = 0;
+    end_holding = 0;
+    end_release = 0;
     cycle = 0;
     stalled_cycles = 0;
     held_valid = 1'b0;
@@ -68,6 +77,16 @@
     phase = 0;
   endtask
 
+  // Ready rises only for a word that is already offered, so every word
+  // waits a cycle and a picture-end word waits as long as asked
+  task automatic stall_end(input int hold);
+    mode = STALL_END;
+    end_hold = hold;
+    end_left = 0;
+    end_holding = 0;
+    end_release = 0;
+  endtask
+
   // READY
   always @(posedge clk) begin
     bit next_ready;
@@ -88,6 +107,25 @@
         next_ready = phase >= low_cycles;
         phase = (phase + 1 >= period) ? 0 : phase + 1;
       end
+      STALL_END: begin
+        if (valid === 1'b1 && ready !== 1'b1) begin
+          if (tag[30] === 1'b1 && !end_holding) begin
+            end_holding = 1;
+            end_left = end_hold;
+          end
+          if (!end_holding || (end_hold < 0 ? end_release : end_left == 0)) begin
+            next_ready = 1'b1;
+          end else begin
+            if (end_left > 0)
+              end_left--;
+            next_ready = 1'b0;
+          end
+        end else begin
+          end_holding = 0;
+          end_release = 0;
+          next_ready = 1'b0;
+        end
+      end
       default: next_ready = 1'b1;
     endcase
     if (!next_ready)
