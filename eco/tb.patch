diff --git a/design.json b/design.json
index 44e4339..56a5dec 100644
--- a/design.json
+++ b/design.json
@@ -71,7 +71,7 @@
    "+test=order",
    "+test=multicast",
    "+test=backpressure",
-   "+test=reset +seed=1 +verilator+rand+reset+2 +verilator+seed+11",
+   "+test=reset +seed=1 +verilator+rand+reset+2 +verilator+seed+11 +sweep",
    "+test=reset +seed=2 +verilator+rand+reset+2 +verilator+seed+12",
    "+test=ixt+spi",
    "+test=mbist",
diff --git a/designs/agadez_core.json b/designs/agadez_core.json
index 3ed6e01..9c7da6a 100644
--- a/designs/agadez_core.json
+++ b/designs/agadez_core.json
@@ -72,7 +72,7 @@
    "+test=order",
    "+test=multicast",
    "+test=backpressure",
-   "+test=reset +seed=1 +verilator+rand+reset+2 +verilator+seed+11",
+   "+test=reset +seed=1 +verilator+rand+reset+2 +verilator+seed+11 +sweep",
    "+test=reset +seed=2 +verilator+rand+reset+2 +verilator+seed+12",
    "+test=ixt+spi",
    "+test=mbist",
diff --git a/tb/agadez_tb.sv b/tb/agadez_tb.sv
index 653f6b2..c7565a6 100644
--- a/tb/agadez_tb.sv
+++ b/tb/agadez_tb.sv
@@ -22,7 +22,12 @@ module agadez_tb;
   localparam bit [15:0] REG_MBIST_ADDR = 16'h0044;
   localparam bit [15:0] REG_COUNT = 16'h0100;
 
-  localparam bit [31:0] ID_VALUE = 32'h41475A31;
+  // a bench for the other revision is built with +define+BENCH_ID_VALUE=...
+`ifdef BENCH_ID_VALUE
+  localparam bit [31:0] ID_VALUE = `BENCH_ID_VALUE;
+`else
+  localparam bit [31:0] ID_VALUE = 32'h41475A32;
+`endif
 
   localparam int IRQ_INIT_DONE = 0;
   localparam int IRQ_MBIST_DONE = 1;
@@ -181,6 +186,30 @@ module agadez_tb;
     return $realtime;
   endfunction
 
+  // core events, filled in by the probe that the RTL bench binds in
+  bit     core_probe_attached = 0;
+  longint core_cycle = 0;
+  longint ctrl_write_cycles[$];
+  longint flush_load_cycles[$];
+  longint flush_entry_cycles[$];
+  bit     init_full_log[$];
+
+  always @(posedge clk_core)
+    core_cycle++;
+
+  // rises of dsc_ready while a reset pair watches for them
+  bit  pair_watching = 0;
+  bit  pair_ready_level;
+  real pair_after_ns;
+  real pair_rises[$];
+
+  always @(posedge clk_link)
+    if (pair_watching) begin
+      if (seen_dsc_ready === 1'b1 && !pair_ready_level && now() > pair_after_ns)
+        pair_rises.push_back(now());
+      pair_ready_level = seen_dsc_ready === 1'b1;
+    end
+
   // link state as the FPGA sees it
   bit   link_up = 0;
   bit   in_reset = 1;
@@ -315,6 +344,8 @@ module agadez_tb;
   bit        rx_holding = 0;
   int        flush_count = 0;
   real       last_flush_ns = 0.0;
+  real       flush_start_log[$];
+  real       flush_end_log[$];
 
   initial begin
     forever begin
@@ -349,6 +380,8 @@ module agadez_tb;
             if (rx_prev_kind == KIND_FLUSH) begin
               flush_count++;
               last_flush_ns = now();
+              flush_start_log.push_back(rx_start_ns);
+              flush_end_log.push_back(now());
             end
             if (watched.exists(int'(rx_word[15:0])))
               watched_words[int'(rx_word[15:0])].push_back(rx_word);
@@ -939,7 +972,7 @@ module agadez_tb;
           "order": test_order();
           "multicast": test_multicast();
           "backpressure": test_backpressure();
-          "reset": test_reset();
+          "reset", "reset_sweep", "reset_after_mbist": test_reset(parts[i]);
           "ixt": test_ixt();
           "mbist": test_mbist();
           "spi": test_spi();
diff --git a/tb/agadez_tests.svh b/tb/agadez_tests.svh
index 37c306c..6db82ff 100644
--- a/tb/agadez_tests.svh
+++ b/tb/agadez_tests.svh
@@ -847,10 +847,399 @@ task automatic core_reset();
     fail($sformatf("ID read right after a core reset gives %08h", value));
 endtask
 
-task automatic test_reset();
+// two core resets, the second CTRL write timed against the end of the first
+real    reset_beat_ns = 0.0;
+real    mbist_beat_ns = 0.0;
+longint entry_cycles[int];
+longint load_cycles[int];
+
+// The second frame is placed against the first flush word's first beat at the pins. Its write
+// reaches the register file RESET_LEAD core cycles later, against the flush's entry into the
+// discard FIFO, than the pins show, because the request crosses into the core through two flops
+// and the flush leaves through the discard FIFO's crossing and the transmitter. The netlists keep
+// these stages, so LEAD_SLACK cycles are allowed either way, and the RTL bench fails any step that
+// the probe finds outside them.
+localparam int RESET_LEAD = 10;
+localparam int LEAD_SLACK = 4;
+localparam int SWEEP_REACH = 16 + LEAD_SLACK;
+
+function automatic real request_ns();
+  return 55.5 * spi_period_ns;
+endfunction
+
+// one flush word when the second write joins the first core reset, else two
+function automatic int second_write_flushes(int offset);
+  return offset <= -4 ? 1 : 2;
+endfunction
+
+// a lone CTRL write gives the time from its frame to the flush word at the pins
+task automatic calibrate_reset(input int value, output real beat_ns);
+  bit [31:0] unused;
+  real       started;
+  int        flushes;
+  longint    lead;
+  ctrl_write_cycles.delete();
+  flush_load_cycles.delete();
+  flush_entry_cycles.delete();
+  flushes = flush_count;
+
+  @(posedge clk_link);
+  started = now();
+  spi_frame(OP_WRITE, REG_CTRL, value, 0, unused);
+  if (value[1]) begin
+    model.wipe_table();
+    planner.wipe_table();
+  end
+  while (flush_count == flushes && now() - started < (value[1] ? 400000.0 : 40000.0))
+    @(posedge clk_link);
+  beat_ns = 0.0;
+  if (flush_count != flushes + 1) begin
+    fail($sformatf("lone CTRL %0d write: %0d flush words", value, flush_count - flushes));
+    return;
+  end
+  beat_ns = flush_start_log[flushes] - started;
+  $display("bench: lone CTRL %0d write: the flush word's first beat %0.1f ns after the frame began", value,
+           beat_ns);
+
+  if (core_probe_attached) begin
+    if (ctrl_write_cycles.size() != 1 || flush_load_cycles.size() != 1 || flush_entry_cycles.size() != 1) begin
+      fail($sformatf("lone CTRL %0d write: the probe saw %0d CTRL writes, %0d flush loads, %0d flush entries",
+                     value, ctrl_write_cycles.size(), flush_load_cycles.size(), flush_entry_cycles.size()));
+    end else begin
+      entry_cycles[value] = flush_entry_cycles[0] - ctrl_write_cycles[0];
+      load_cycles[value] = flush_load_cycles[0] - ctrl_write_cycles[0];
+      lead = longint'((beat_ns - request_ns()) / core_period_ns) - entry_cycles[value];
+      $display("bench: lone CTRL %0d write: flush loaded %0d and entered %0d core cycles after the write, lead %0d",
+               value, load_cycles[value], entry_cycles[value], lead);
+    end
+  end
+
+  run_for(5.0);
+  if (value[1])
+    configure_reset_vls();
+  drain(100);
+endtask
+
+// a CTRL write of first, then one of value gap_ns later, both frames at one clock phase
+task automatic reset_pair(input string label, input int first, input int value, input real gap_ns,
+                          input int expected, input int vl_index, output int words, output int pin_offset,
+                          output int offset);
+  bit [31:0] first_unused;
+  bit [31:0] second_unused;
+  bit [31:0] ctrl;
+  bit [31:0] status;
+  bit [63:0] entry;
+  bit [63:0] vl_value;
+  bit [63:0] vl_expected;
+  bit        joined;
+  longint    first_write;
+  longint    second_write;
+  longint    reference;
+  real       started;
+  real       second_start;
+  real       second_ns;
+  real       frame_ns;
+  real       bound_ns;
+  real       last_flush_end;
+  int        flushes;
+  int        accepted;
+  int        init_reads;
+  int        reset_ones;
+  int        mbist_reads;
+  int        start_ones;
+  int        late_starts;
+  bit        mbist_over;
+  bit        ready_back;
+  string     first_flush;
+  string     where;
+  string     kept;
+  string     vl_result;
+  string     init_kind;
+  int        vls[4] = '{0, 500, 501, 1023};
+
+  // entries for MBIST to clear
+  if (value[1]) begin
+    write_vl(0, vl_encode(1, 8'h10, 0, 4000, 300, 128, 0));
+    write_vl(1023, vl_encode(1, 8'h80, 0, 4000, 300, 128, 0));
+  end
+
+  // frames in flight when the first reset starts
+  for (int i = 0; i < 4; i++)
+    send(i % 2 == 0 ? 500 : 501, 100);
+  ctrl_write_cycles.delete();
+  flush_load_cycles.delete();
+  flush_entry_cycles.delete();
+  init_full_log.delete();
+  flushes = flush_count;
+
+  // The first CTRL frame goes out while the rest of the step runs beside it.
+  @(posedge clk_link);
+  started = now();
+  fork
+    spi_frame(OP_WRITE, REG_CTRL, first, 0, first_unused);
+    begin
+      // The VL command frame ends just before the second CTRL frame, so it reaches the register file
+      // during the initialization's memory writes, waits there and is carried out before the flush.
+      // The model's table is wiped only once the frames in flight have been taken.
+      vl_value = vl_encode(1, 8'h40, 0, 2000, 500, 128, 0);
+      frame_ns = 56.5 * spi_period_ns + real'(spi_gap_ns);
+      #(rmax(started + gap_ns - (vl_index >= 0 ? 4.0 * frame_ns + 100.0 : 0.0) - now(), 0.0));
+      if (first[1]) begin
+        model.wipe_table();
+        planner.wipe_table();
+      end
+      if (vl_index >= 0) begin
+        reg_write(REG_VL_INDEX, vl_index);
+        reg_write(REG_VL_DATA_LO, vl_value[31:0]);
+        reg_write(REG_VL_DATA_HI, vl_value[63:32]);
+        reg_write(REG_VL_CMD, 1);
+        model.write_vl(vl_index, vl_value);
+        planner.write_vl(vl_index, vl_value);
+      end
+
+      if (gap_ns > 0.0 && now() > started + gap_ns)
+        fail($sformatf("%s: second CTRL frame %0.1f ns late", label, now() - started - gap_ns));
+      #(rmax(started + gap_ns - now(), 0.0));
+      wait (!spi_request);
+      second_start = now();
+      spi_frame(OP_WRITE, REG_CTRL, value, 0, second_unused);
+      if (value[1]) begin
+        model.wipe_table();
+        planner.wipe_table();
+      end
+
+      // offset at the pins, and from the probe where the first flush entered or was loaded, else predicted
+      pin_offset = int'((second_start + request_ns() - started - (first[1] ? mbist_beat_ns : reset_beat_ns)) /
+                        core_period_ns) + RESET_LEAD;
+      offset = pin_offset;
+      first_flush = "-";
+      second_ns = second_start + request_ns();
+      if (core_probe_attached) begin
+        first_flush = "none";
+        if (ctrl_write_cycles.size() != 2 || !entry_cycles.exists(first)) begin
+          fail($sformatf("%s: the core saw %0d CTRL writes, expected 2", label, ctrl_write_cycles.size()));
+        end else begin
+          first_write = ctrl_write_cycles[0];
+          second_write = ctrl_write_cycles[1];
+          second_ns = now() - real'(core_cycle - second_write) * core_period_ns;
+          reference = first_write + entry_cycles[first];
+          foreach (flush_load_cycles[i])
+            if (flush_load_cycles[i] < second_write + 500) begin
+              reference = flush_load_cycles[i] + entry_cycles[first] - load_cycles[first];
+              first_flush = "lost";
+            end
+          foreach (flush_entry_cycles[i])
+            if (flush_entry_cycles[i] < second_write + 500) begin
+              reference = flush_entry_cycles[i];
+              first_flush = "entered";
+            end
+          offset = int'(second_write - reference);
+        end
+      end
+      where = $sformatf("%s, CTRL %0d then %0d at pin offset %0d", label, first, value, pin_offset);
+      if (core_probe_attached)
+        where = $sformatf("%s, offset %0d", where, offset);
+
+      // every rise of dsc_ready after the second write
+      pair_rises.delete();
+      pair_ready_level = seen_dsc_ready === 1'b1;
+      pair_after_ns = second_ns;
+      pair_watching = 1;
+
+      // The second reset ends at least 1,043 cycles after its 64-cycle hold, or after MBIST, which
+      // ends within 25,000 cycles of the write. The FPGA never pauses a descriptor word here, so
+      // 2 us is left for the link hold handshake, the synchronizers and the return words ahead of
+      // the flush.
+      bound_ns = (value[1] ? 25000.0 + 1043.0 : 64.0 + 1043.0) * core_period_ns + 2000.0;
+
+      // CTRL before STATUS, so a busy STATUS means the reset was still on at the CTRL read
+      init_reads = 0;
+      reset_ones = 0;
+      mbist_reads = 0;
+      start_ones = 0;
+      late_starts = 0;
+      mbist_over = 0;
+      do begin
+        reg_read(REG_CTRL, ctrl);
+        reg_read(REG_STATUS, status);
+        if (mbist_over && ctrl[1])
+          late_starts++;
+        if (status[0]) begin
+          init_reads++;
+          reset_ones += ctrl[0];
+        end
+        if (status[1]) begin
+          mbist_reads++;
+          start_ones += ctrl[1];
+        end
+        mbist_over = mbist_reads > 0 && !status[1];
+      end while ((status[0] || status[1]) && now() - second_ns < bound_ns + 20000.0);
+      if (status[0] || status[1])
+        fail($sformatf("%s: STATUS %08h %0.1f us after the second write", where, status,
+                       (now() - second_ns) / 1000.0));
+      if (init_reads == 0)
+        fail($sformatf("%s: STATUS.INIT_BUSY never read 1 after the second write", where));
+      if (value[0] && reset_ones != init_reads)
+        fail($sformatf("%s: CTRL.CORE_RESET read 0 in %0d of %0d reads with STATUS.INIT_BUSY 1", where,
+                       init_reads - reset_ones, init_reads));
+      if (value[1]) begin
+        if (mbist_reads == 0)
+          fail($sformatf("%s: STATUS.MBIST_BUSY never read 1 after the write", where));
+        if (start_ones != mbist_reads)
+          fail($sformatf("%s: CTRL.MBIST_START read 0 in %0d of %0d reads with STATUS.MBIST_BUSY 1", where,
+                         mbist_reads - start_ones, mbist_reads));
+        if (late_starts > 0)
+          fail($sformatf("%s: CTRL.MBIST_START read 1 in %0d reads after MBIST ended", where, late_starts));
+        if (!status[2] || !status[3])
+          fail($sformatf("%s: STATUS %08h after MBIST, expected MBIST_DONE and MBIST_PASS", where, status));
+      end
+
+      // The watcher samples on the same edge as this loop, so its last rise is read half a cycle later.
+      while (seen_dsc_ready !== 1'b1 && now() - second_ns < bound_ns)
+        @(posedge clk_link);
+      @(negedge clk_link);
+      pair_watching = 0;
+      ready_back = seen_dsc_ready === 1'b1 && pair_rises.size() > 0;
+      if (!ready_back)
+        fail($sformatf("%s: dsc_ready %0s %0.1f us after the second write", where,
+                       seen_dsc_ready === 1'b1 ? "never fell and rose" : "still low", (now() - second_ns) / 1000.0));
+      else if (pair_rises[$] - second_ns > bound_ns)
+        fail($sformatf("%s: dsc_ready rose %0.1f us after the second write, bound %0.1f us", where,
+                       (pair_rises[$] - second_ns) / 1000.0, bound_ns / 1000.0));
+
+      words = flush_count - flushes;
+      if (expected == 0 && core_probe_attached)
+        expected = second_write_flushes(offset);
+      if (expected != 0 ? words != expected : words < 1 || words > 2)
+        fail($sformatf("%s: %0d flush words, expected %0s", where, words,
+                       expected != 0 ? $sformatf("%0d", expected) : "1 or 2"));
+
+      // dsc_ready stays low until the last flush word has been taken
+      if (words > 0) begin
+        last_flush_end = flush_end_log[$];
+        foreach (pair_rises[i])
+          if (pair_rises[i] <= last_flush_end)
+            fail($sformatf("%s: dsc_ready rose %0.2f us after the second write, %0s", where,
+                           (pair_rises[i] - second_ns) / 1000.0,
+                           words > 1 && pair_rises[i] > flush_end_log[flushes] ? "between the two flush words" :
+                           "before the flush word"));
+      end
+
+      // The memory test ends by reading 0 from every word, so even a partial initialization after
+      // it leaves every VL entry at 0. Only the probe shows which kind ran.
+      init_kind = !value[1] || init_full_log.size() == 0 ? "-" : init_full_log[$] ? "full" : "part";
+
+      // MBIST leaves every entry 0, and a core reset leaves the table alone
+      vl_result = "-";
+      if (value[1]) begin
+        kept = "";
+        foreach (vls[i]) begin
+          read_vl(vls[i], entry);
+          if (entry != 0)
+            kept = {kept, $sformatf(" %0d:%016h", vls[i], entry)};
+        end
+        vl_result = kept == "" ? "clear" : "kept";
+        if (kept != "")
+          fail($sformatf("%s: VL entries after MBIST:%s", where, kept));
+      end
+
+      // A second write that joins the first reset restarts its initialization, which clears the table
+      // again after MBIST. A reset of its own leaves the table alone. The flush words at the pins tell
+      // the two apart.
+      if (vl_index >= 0) begin
+        joined = words == 1;
+        vl_expected = joined && first[1] ? 64'h0 : vl_value;
+        read_vl(vl_index, entry);
+        vl_result = entry == vl_value ? "kept" : entry == 0 ? "clear" : "other";
+        if (words < 1 || words > 2)
+          fail($sformatf("%s: VL %0d not judged after %0d flush words", where, vl_index, words));
+        else if (entry != vl_expected)
+          fail($sformatf("%s: VL %0d reads %016h after %0s, expected %016h, written %016h in the first %0s",
+                         where, vl_index, entry, joined ? "one flush word" : "two", vl_expected, vl_value,
+                         "initialization"));
+        if (joined && first[1]) begin
+          model.wipe_table();
+          planner.wipe_table();
+        end
+      end
+      if (value[1] || first[1])
+        configure_reset_vls();
+
+      // traffic after, or a chip reset where the link stays closed
+      if (ready_back) begin
+        accepted = dsc_accepted;
+        for (int i = 0; i < 4; i++)
+          send(i % 2 == 0 ? 500 : 501, 100);
+        drain(200);
+        if (dsc_accepted - accepted != 4)
+          fail($sformatf("%s: %0d of 4 descriptors accepted after the resets", where, dsc_accepted - accepted));
+      end else begin
+        if (model.outstanding() > 0)
+          fail($sformatf("%s: %0d frames sent before the resets neither answered nor flushed", where,
+                         model.outstanding()));
+        chip_reset(reset_min_ns);
+        wait_init(300);
+        configure_reset_vls();
+      end
+
+      $display("bench: %8s %2d %2d %4d %6s %7s %7d %5s %8.2f %5d %5d %5d %5d %5s %4s", label, first, value,
+               pin_offset, core_probe_attached ? $sformatf("%0d", offset) : "-", first_flush, words,
+               ready_back ? "yes" : "no", ready_back ? (pair_rises[$] - second_ns) / 1000.0 : -1.0, init_reads,
+               reset_ones, mbist_reads, start_ones, vl_result, init_kind);
+    end
+  join
+endtask
+
+task automatic reset_pair_header();
+  $display("bench: %8s %2s %2s %4s %6s %7s %7s %5s %8s %5s %5s %5s %5s %5s %4s", "case", "1st", "2nd", "pins",
+           "offset", "first", "flushes", "ready", "rise us", "busy", "reset", "mbist", "start", "VL", "init");
+endtask
+
+// The flush count changes from one word to two between pin offsets -4 and -3. LEAD_SLACK / 2
+// cycles either side of that are left open for the netlists, and every step outside them is held
+// to its count, so a run over any part of the window checks the part it covers.
+localparam int ONE_WORD_LAST = -4 - LEAD_SLACK / 2;
+localparam int TWO_WORDS_FIRST = -3 + LEAD_SLACK / 2;
+
+// second write stepped a core cycle at a time over the pin offsets from..to
+task automatic second_write_sweep(input int first, input int value, input int from, input int to,
+                                  input int vl_index);
+  int  words;
+  int  pin_offset;
+  int  offset;
+  int  previous_words;
+  int  previous_offset;
+  real beat_ns;
+  beat_ns = first[1] ? mbist_beat_ns : reset_beat_ns;
+  previous_words = 0;
+  for (int target = from; target <= to; target++) begin
+    reset_pair("sweep", first, value, beat_ns - request_ns() + real'(target - RESET_LEAD) * core_period_ns, 0,
+               vl_index, words, pin_offset, offset);
+    if (pin_offset != target)
+      fail($sformatf("CTRL %0d then %0d: step %0d went out at pin offset %0d", first, value, target, pin_offset));
+    if ((target <= ONE_WORD_LAST && words != 1) || (target >= TWO_WORDS_FIRST && words != 2))
+      fail($sformatf("CTRL %0d then %0d: %0d flush words at pin offset %0d, expected %0d", first, value, words,
+                     target, target <= ONE_WORD_LAST ? 1 : 2));
+    if (previous_words == 2 && words == 1)
+      fail($sformatf("CTRL %0d then %0d: flush words back from 2 to 1 at pin offset %0d", first, value, target));
+    if (core_probe_attached) begin
+      if (offset - target > LEAD_SLACK || target - offset > LEAD_SLACK)
+        fail($sformatf("CTRL %0d then %0d: pin offset %0d put the second write at offset %0d", first, value,
+                       target, offset));
+      if (target > from && offset != previous_offset + 1)
+        fail($sformatf("CTRL %0d then %0d: pin offsets %0d and %0d put the second write at offsets %0d and %0d",
+                       first, value, target - 1, target, previous_offset, offset));
+    end
+    previous_words = words;
+    previous_offset = offset;
+  end
+endtask
+
+task automatic reset_cases();
   bit [31:0] value;
-  bring_up();
-  configure_reset_vls();
+  int pair_words;
+  int pair_pins;
+  int pair_offset;
 
   // chip reset at its shortest, started in each core cycle of a descriptor word
   $display("bench: chip reset at its shortest, started in each core cycle of a descriptor word at %0.0f ns", now());
@@ -949,6 +1338,93 @@ task automatic test_reset();
   run_for(40.0);
   dsc_auto = 0;
   drain(800);
+  expect_nodes_free(1024, "after both resets together");
+
+  $display("bench: lone core reset at %0.0f ns", now());
+  calibrate_reset(1, reset_beat_ns);
+  if (reset_beat_ns == 0.0)
+    return;
+
+  // The SPI frame sets the shortest distance between two CTRL writes, about 580 core cycles.
+  $display("bench: two core resets in a row at %0.0f ns", now());
+  reset_pair_header();
+  reset_pair("in row", 1, 1, 0.0, 1, -1, pair_words, pair_pins, pair_offset);
+endtask
+
+// Every reset run goes through this one task, the sweeps included. Verilator expands a task at
+// each call, and a second call of the sweep made the bench's C++ too slow to compile.
+task automatic test_reset(input string name);
+  int  firsts[$];
+  int  values[$];
+  int  froms[$];
+  int  tos[$];
+  int  vl_indexes[$];
+  int  value;
+  int  from;
+  int  to;
+  real beat_ns;
+  bring_up();
+  configure_reset_vls();
+
+  if (name == "reset")
+    reset_cases();
+
+  // first and second CTRL values, pin offsets and the VL entry written between them
+  if (name == "reset" && $test$plusargs("sweep")) begin
+    firsts = '{1, 1, 2};
+    values = '{1, 2, 1};
+    froms = '{-SWEEP_REACH, -6, -8};
+    tos = '{SWEEP_REACH, 4, 3};
+    vl_indexes = '{-1, -1, 700};
+  end
+  if (name == "reset_sweep") begin
+    if (!$value$plusargs("sweep_value=%d", value))
+      value = 1;
+    if (!$value$plusargs("sweep_from=%d", from))
+      from = -SWEEP_REACH;
+    if (!$value$plusargs("sweep_to=%d", to))
+      to = SWEEP_REACH;
+    if (value < 1 || value > 2 || from < -SWEEP_REACH || to > SWEEP_REACH || from > to) begin
+      fail($sformatf("sweep of CTRL %0d over pin offsets %0d to %0d, outside %0d to %0d", value, from, to,
+                     -SWEEP_REACH, SWEEP_REACH));
+      return;
+    end
+    firsts = '{1};
+    values = '{value};
+    froms = '{from};
+    tos = '{to};
+    vl_indexes = '{-1};
+  end
+  if (name == "reset_after_mbist") begin
+    firsts = '{2};
+    values = '{1};
+    froms = '{-8};
+    tos = '{3};
+    vl_indexes = '{700};
+  end
+
+  foreach (firsts[i]) begin
+    watchdog_us = rmax(watchdog_us, now() / 1000.0 + 40000.0);
+    if ((firsts[i] == 2 ? mbist_beat_ns : reset_beat_ns) == 0.0) begin
+      $display("bench: lone %0s at %0.0f ns", firsts[i] == 2 ? "MBIST" : "core reset", now());
+      calibrate_reset(firsts[i], beat_ns);
+      if (beat_ns == 0.0)
+        return;
+      if (firsts[i] == 2)
+        mbist_beat_ns = beat_ns;
+      else
+        reset_beat_ns = beat_ns;
+    end
+
+    if (vl_indexes[i] >= 0)
+      $display("bench: VL write and second CTRL write of %0d around the first flush at %0.0f ns", values[i], now());
+    else
+      $display("bench: second CTRL write of %0d at pin offsets %0d to %0d from the first flush at %0.0f ns",
+               values[i], froms[i], tos[i], now());
+    reset_pair_header();
+    second_write_sweep(firsts[i], values[i], froms[i], tos[i], vl_indexes[i]);
+    expect_nodes_free(1024, "at the end of the sweep");
+  end
   expect_nodes_free(1024, "at the end of the reset test");
 endtask
 
diff --git a/tb/bench.mk b/tb/bench.mk
index f3df066..d54397c 100644
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -29,16 +29,21 @@ BENCH_SRAM_MODELS := \
 
 BENCH_RTL := rtl/agadez_pkg.sv $(filter-out rtl/agadez_pkg.sv,$(wildcard rtl/*.sv))
 
-BENCH_SOURCES := $(BENCH_RTL) $(BENCH_SRAM_MODELS) model/agadez_model.sv tb/agadez_tb.sv
-
-# one entry per run; commas stand for spaces between plusargs
+# The core probe holds RTL names, so only the RTL bench takes it. BENCH_PROBE= with its own
+# BENCH_DIR builds the bench as the sign-off does, timed at the pins alone.
+BENCH_PROBE ?= tb/core_probe.sv
+BENCH_FLAGS ?=
+BENCH_SOURCES := $(BENCH_RTL) $(BENCH_SRAM_MODELS) model/agadez_model.sv tb/agadez_tb.sv $(BENCH_PROBE)
+
+# One entry per run, with commas for the spaces between plusargs. The first seeded reset run also
+# takes the reset sweeps (sweep), which test=reset_sweep and test=reset_after_mbist run on their own.
 BENCH_RUNS := \
   test=workload \
   test=conformance \
   test=order \
   test=multicast \
   test=backpressure \
-  test=reset,seed=1,verilator+rand+reset+2,verilator+seed+11 \
+  test=reset,seed=1,verilator+rand+reset+2,verilator+seed+11,sweep \
   test=reset,seed=2,verilator+rand+reset+2,verilator+seed+12 \
   test=ixt+spi \
   test=mbist \
@@ -58,7 +63,7 @@ bench-build: $(BENCH_BIN)
 
 $(BENCH_BIN): $(BENCH_SOURCES) tb/agadez_tests.svh tb/models/sram_1p_model.svh tb/models/sram_2p_model.svh $(BENCH_KIT_MODELS)
 	mkdir -p $(BENCH_DIR)/verilator
-	verilator --binary --timing -Wno-fatal -j 8 --top-module $(BENCH_TOP) -Itb -Itb/models \
+	verilator --binary --timing -Wno-fatal -j 8 $(BENCH_FLAGS) --top-module $(BENCH_TOP) -Itb -Itb/models \
 	  -Mdir $(BENCH_DIR)/verilator $(BENCH_KIT_MODELS) $(BENCH_SOURCES) > $(BENCH_DIR)/verilator.log 2>&1
 
 # every run must end with BENCH PASS
@@ -74,18 +79,23 @@ bench: $(BENCH_BIN)
 	  [ "$$last" = "BENCH PASS" ] || status=1;) \
 	exit $$status
 
-# Long runs, outside the sign-off's bench and its 40 s: the event-counter run takes about 30 s alone
-# (2^20 discards at one per 8 core cycles).
-BENCH_LONG_RUNS := test=counter
+# Long runs, outside the sign-off's bench and its 40 s: the event-counter run (2^20 discards at one
+# per 8 core cycles) and the MBIST sweep over the whole window in two halves, which overlap at 0.
+BENCH_LONG_RUNS := \
+  test=counter \
+  test=reset_sweep,sweep_value=2,sweep_from=-20,sweep_to=0 \
+  test=reset_sweep,sweep_value=2,sweep_from=0,sweep_to=20
 
 .PHONY: bench-long
 bench-long: $(BENCH_BIN)
 	@mkdir -p $(BENCH_DIR)/logs
 	@status=0; \
 	$(foreach run,$(BENCH_LONG_RUNS), \
+	  start=$$(date +%s.%N); \
 	  $(BENCH_BIN) $(call bench_plusargs,$(run)) +period_ns=10 > $(call bench_log,$(run)) 2>&1; \
+	  stop=$$(date +%s.%N); \
 	  last=$$(grep -v '^- ' $(call bench_log,$(run)) | tail -n 1); \
-	  printf '%-40s %s\n' '$(run)' "$$last"; \
+	  printf '%-80s %6.2f s  %s\n' '$(run)' $$(echo "$$stop - $$start" | bc) "$$last"; \
 	  [ "$$last" = "BENCH PASS" ] || status=1;) \
 	exit $$status
 
diff --git a/tb/core_probe.sv b/tb/core_probe.sv
new file mode 100644
index 0000000..f2305b7
--- /dev/null
+++ b/tb/core_probe.sv
@@ -0,0 +1,21 @@
+// The reset sweep in the chip testbench times its CTRL writes by these core events. Only the
+// RTL bench binds the probe in, because the netlist keeps none of these names.
+module agadez_core_probe;
+  import agadez_model_pkg::*;
+
+  initial agadez_tb.core_probe_attached = 1'b1;
+
+  // sampled mid-cycle, so each event is filed under the cycle in which it is high
+  always @(negedge agadez_tb.clk_core) begin
+    if (agadez_tb.dut.u_core.u_regs.write_ctrl)
+      agadez_tb.ctrl_write_cycles.push_back(agadez_tb.core_cycle);
+    if (agadez_tb.dut.u_core.u_eng_ctl.flush)
+      agadez_tb.flush_load_cycles.push_back(agadez_tb.core_cycle);
+    if (agadez_tb.dut.u_core.u_enq.dis_push && agadez_tb.dut.u_core.u_enq.dis_word[31:30] == 2'(KIND_FLUSH))
+      agadez_tb.flush_entry_cycles.push_back(agadez_tb.core_cycle);
+    if (agadez_tb.dut.u_core.u_eng_ctl.init_we && agadez_tb.dut.u_core.u_eng_ctl.init_addr == '0)
+      agadez_tb.init_full_log.push_back(agadez_tb.dut.u_core.u_eng_ctl.init_cfg);
+  end
+endmodule
+
+bind agadez_tb agadez_core_probe u_core_probe ();
