diff --git a/tb/demod_tb.sv b/tb/demod_tb.sv
index f74e996..03db48b 100644
--- a/tb/demod_tb.sv
+++ b/tb/demod_tb.sv
@@ -68,6 +68,7 @@ module demod_tb;
   localparam logic [6:0] REG_BIST_STATUS = 7'h0F;
   localparam logic [6:0] REG_BIST_FAIL_LO = 7'h10;
   localparam logic [6:0] REG_BIST_FAIL_HI = 7'h11;
+  localparam logic [6:0] REG_REVISION = 7'h12;
 
   // status bits
   localparam logic [7:0] ST_SLOT_START = 8'h01;
@@ -75,6 +76,10 @@ module demod_tb;
   localparam logic [7:0] ST_LOCK_LOST = 8'h04;
   localparam logic [7:0] ST_LINK_OVERFLOW = 8'h08;
   localparam logic [7:0] ST_SEQ_ERROR = 8'h10;
+  localparam logic [7:0] ST_BIST_DONE = 8'h20;
+
+  // revision of the part
+  localparam logic [7:0] REVISION = 8'h01;
 
   // memory test bits
   localparam logic [7:0] BIST_DONE = 8'h01;
@@ -1382,18 +1387,18 @@ module demod_tb;
     realtime reset_end;
     logic [7:0] seen;
     logic [7:0] unused;
-    logic [7:0] reset_value [0:17];
+    logic [7:0] reset_value [0:18];
     logic [7:0] field [0:12];
     int unused_addresses [0:29];
 
     watchdog_ns = 2_000_000.0;
     reset_value = '{8'hC5, 8'h00, 8'h02, 8'h02, 8'h18, 8'h01, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00,
-                    8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
-    field = '{8'h00, 8'h03, 8'h03, 8'h03, 8'h1F, 8'hFF, 8'h0F, 8'h1F, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
+                    8'h00, 8'h00, 8'h00, 8'h00, 8'h00, REVISION};
+    field = '{8'h00, 8'h03, 8'h03, 8'h03, 8'h1F, 8'hFF, 8'h0F, 8'h3F, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
 
     // A write of FF to BIST_MASK and BIST_CTRL would start a memory test, so these addresses
-    // begin above the memory test's registers.
-    unused_addresses = '{18, 19, 20, 21, 22, 23, 24, 25, 26, 27, 28, 29, 31, 32, 63, 64, 65, 66, 67, 68, 69, 70, 71, 72,
+    // begin above the memory test's registers and REVISION.
+    unused_addresses = '{19, 20, 21, 22, 23, 24, 25, 26, 27, 28, 29, 30, 31, 32, 63, 64, 65, 66, 67, 68, 69, 70, 71, 72,
                          73, 74, 75, 76, 96, 127};
 
     // a write frame that starts 1 ns before the core_clk edge that arms the SPI port is ignored
@@ -1410,7 +1415,7 @@ module demod_tb;
     rst_release(release_instant($realtime + RST_LOW_NS));
     spi_write(REG_IRQ_ENABLE, 8'h0A);
     note("write frame started 1 ns after core_clk edge 3 after rst_n");
-    for (int r = 0; r < 18; r++)
+    for (int r = 0; r < 19; r++)
       spi_expect(7'(r), (r == 7) ? 8'h0A : reset_value[r], 8'hFF, "reset value");
     check_irq(1'b0, "nothing pending");
 
@@ -1469,6 +1474,10 @@ module demod_tb;
     note("read-only registers");
     spi_write(REG_ID, 8'h3A);
     spi_expect(REG_ID, 8'hC5, 8'hFF, "ID after a write");
+    spi_write(REG_REVISION, 8'hFF);
+    spi_expect(REG_REVISION, REVISION, 8'hFF, "REVISION after a write of FF");
+    spi_write(REG_REVISION, 8'h00);
+    spi_expect(REG_REVISION, REVISION, 8'hFF, "REVISION after a write of 00");
     for (int r = 8; r < 13; r++) begin
       spi_write(7'(r), 8'hFF);
       spi_expect(7'(r), 8'h00, 8'hFF, "read-only after a write of FF");
@@ -1539,10 +1548,12 @@ module demod_tb;
 
   // Test mode with scan_en low, where the link and SPI logic run on core_clk and rst_n resets
   // every register directly. The SPI frame logic is then reset by rst_n alone, so each rst_n
-  // gives one frame, counted from its release.
+  // gives one frame, counted from its release. Last, a memory test started in functional mode
+  // ends in test mode.
   task automatic run_test_mode();
     int a;
     logic [7:0] seen;
+    realtime write_edge;
 
     watchdog_ns = 3_000_000.0;
     #(1.0);
@@ -1583,6 +1594,40 @@ module demod_tb;
     if (seen !== 8'hC5)
       error($sformatf("ID reads %02h in test mode", seen));
     check_irq(1'b0, "after the last frame");
+
+    // leave test mode in rst_n, and enable BIST_DONE into irq
+    note("memory test of an empty mask, test_mode raised at W + 2");
+    @(posedge core_clk);
+    #(TEST_INPUT_NS);
+    rst_n = 1'b0;
+    test_mode = 1'b0;
+    chip_reset();
+    spi_write(REG_IRQ_ENABLE, ST_BIST_DONE);
+    spi_write(REG_BIST_MASK, 8'h00);
+
+    // STATUS[5] is set on edge W + L + 1 in test mode, and irq follows on W + L + 2
+    plan_write(write_edge);
+    fork
+      spi_write(REG_BIST_CTRL, BIST_START);
+      begin
+        #(write_edge + 2 * core_period_ns + TEST_INPUT_NS - $realtime);
+        test_mode = 1'b1;
+      end
+      check_irq_edges(write_edge + bist_cycles(10'h000) * core_period_ns, 5'b00011, "test ended in test mode");
+    join
+
+    // Read the result after test_mode falls. The frame logic is reset by spi_cs_n only once
+    // test_mode is low, so the next frame keeps the gap after spi_cs_n rises from there.
+    @(posedge core_clk);
+    #(TEST_INPUT_NS);
+    test_mode = 1'b0;
+    cs_rise_time = $realtime;
+    check_irq(1'b1, "BIST_DONE set in test mode");
+    spi_expect(REG_BIST_STATUS, BIST_DONE, 8'hFF, "test ended in test mode");
+    check_status(ST_BIST_DONE, 8'hFF, "test ended in test mode");
+    spi_write(REG_STATUS, ST_BIST_DONE);
+    check_status(8'h00, 8'hFF, "BIST_DONE cleared");
+    check_irq(1'b0, "BIST_DONE cleared");
   endtask
 
   // rst_n in mid-slot while block 0 is sent, with link words, a slot start and writes during
@@ -1898,6 +1943,70 @@ module demod_tb;
     spi_expect(REG_BIST_FAIL_HI, 8'(value[9:8]), 8'hFF, {label, ", BIST_FAIL_HI"});
   endtask
 
+  // write the mask, then START in a planned frame whose edge W is known exactly
+  task automatic bist_start_planned(input logic [9:0] mask, output realtime write_edge);
+    spi_write(REG_BIST_MASK, mask[7:0]);
+    plan_write(write_edge);
+    spi_write(REG_BIST_CTRL, BIST_START | 8'(mask[9:8]));
+  endtask
+
+  // start of a write frame that acts on the core_clk edge at target, with its 16th rising
+  // spi_sclk edge in the middle of a core cycle
+  function automatic realtime write_frame_start(input realtime target);
+    return target - (WRITE_CORE_EDGE - 0.5) * core_period_ns - CS_LEAD_NS - 30.0 * SCLK_HALF_NS;
+  endfunction
+
+  task automatic write_on_edge(input logic [6:0] address, input logic [7:0] value, input realtime target);
+    realtime start;
+    start = write_frame_start(target);
+    if (start < $realtime || start < cs_rise_time + CS_GAP_NS) begin
+      error($sformatf("no time left for a write of register %02h on the core_clk edge at %0.3f ns", address, target));
+      return;
+    end
+    cs_rise_time = start - CS_GAP_NS;
+    spi_write(address, value);
+  endtask
+
+  // Sample irq just after core_clk edges W + L - 1 to W + L + 3, with done_edge at W + L and
+  // the expected values in that order. A set of STATUS[5] on edge W + L + 1 shows on irq at W + L + 2.
+  task automatic check_irq_edges(input realtime done_edge, input logic [4:0] expected, input string label);
+    realtime sample;
+    for (int k = -1; k <= 3; k++) begin
+      sample = done_edge + k * core_period_ns + 0.5;
+      if (sample < $realtime) begin
+        error($sformatf("%s: edge W + L %s %0d has passed", label, (k < 0) ? "-" : "+", (k < 0) ? -k : k));
+        return;
+      end
+      #(sample - $realtime);
+      if (irq !== expected[3 - k])
+        error($sformatf("%s: irq is %b after edge W + L %s %0d, expected %b", label, irq, (k < 0) ? "-" : "+",
+                        (k < 0) ? -k : k, expected[3 - k]));
+    end
+  endtask
+
+  // Read BUSY before the end of a test whose edge W is known, write 1 to STATUS[5] on edge
+  // W + L + 1, where the end sets it, and read DONE after it. The bit is set before the test,
+  // so irq stays high throughout unless the write lands on another edge or beats the event.
+  task automatic bist_end_with_clear(input realtime write_edge, input int cycles, input string label);
+    realtime done_edge;
+    realtime read_start;
+    done_edge = write_edge + cycles * core_period_ns;
+    read_start = write_frame_start(done_edge + core_period_ns) - CS_GAP_NS - READ_FRAME_NS;
+    if (read_start < $realtime || read_start < cs_rise_time + CS_GAP_NS) begin
+      error($sformatf("%s: no time left to read BUSY before the end of the test", label));
+      return;
+    end
+    #(read_start - $realtime);
+    spi_expect(REG_BIST_STATUS, BIST_BUSY, 8'hFF, {label, ", just before W + L"});
+    fork
+      write_on_edge(REG_STATUS, ST_BIST_DONE, done_edge + core_period_ns);
+      check_irq_edges(done_edge, 5'b11111, {label, ", STATUS[5] written 1 on edge W + L + 1"});
+    join
+    spi_expect(REG_BIST_STATUS, BIST_DONE, 8'hFF, {label, ", after W + L"});
+    check_status(ST_BIST_DONE, 8'hFF, {label, ", set in the cycle of its clear"});
+    note($sformatf("%s: DONE after %0d core cycles, STATUS[5] set on the edge of a write of 1 to it", label, cycles));
+  endtask
+
   // A test of one memory of each size, started while the link runs with lock high. The
   // datapath is held through the test, with DATAPATH_RESET set and cleared meanwhile, and the
   // slot's header is placed on the first link edge allowed after the datapath release at W + L + 2.
@@ -1960,11 +2069,13 @@ module demod_tb;
     spi_expect(REG_SYMBOL, 8'h00, 8'hFF, "during the test");
     clear_status("during the test");
 
-    // writes to the test's registers are ignored while BUSY
+    // Writes to the test's registers are ignored while BUSY. The start among them must
+    // neither set STATUS[5] nor move the end of the test, which irq shows below.
     spi_write(REG_BIST_MASK, ~mask[7:0]);
     spi_write(REG_BIST_CTRL, BIST_START | 8'(~mask[9:8]));
     spi_expect(REG_BIST_MASK, mask[7:0], 8'hFF, "written during the test");
     spi_expect(REG_BIST_CTRL, 8'(mask[9:8]), 8'hFF, "written during the test");
+    check_status(8'h00, 8'hFF, "start while busy");
 
     // DATAPATH_RESET set and cleared in mid-test
     spi_write(REG_CTRL, 8'h02);
@@ -1975,15 +2086,19 @@ module demod_tb;
     note("DATAPATH_RESET cleared during the test");
     spi_expect(REG_BIST_STATUS, BIST_BUSY, 8'hFF, "DATAPATH_RESET cleared");
     spi_expect(REG_CTRL, 8'h00, 8'hFF, "DATAPATH_RESET cleared");
+    check_status(8'h00, 8'hFF, "DATAPATH_RESET set and cleared during the test");
 
-    // settings of the slot, written during the test
+    // settings of the slot, written during the test, and BIST_DONE enabled into irq
     configure();
     spi_expect(REG_AVG_DEPTH, 8'(case_depth), 8'hFF, "written during the test");
     spi_expect(REG_IRQ_ENABLE, ST_LOCK_LOST, 8'hFF, "kept during the test");
+    spi_write(REG_IRQ_ENABLE, ST_LOCK_LOST | ST_BIST_DONE);
+    check_irq(1'b0, "BIST_DONE enabled during the test");
     if (reception)
       expect_case(CASE_SLOT, TAIL_PAIRS);
 
-    // DONE at W + L, and the slot's header on link edge 3 after the datapath release
+    // DONE at W + L, STATUS[5] on W + L + 1 and so irq on W + L + 2, and the slot's header on
+    // link edge 3 after the datapath release
     release_edge = write_edge + (cycles + DATAPATH_RELEASE_EDGE) * core_period_ns;
     track_lock_from_restart(a, 0, case_depth);
     play_words(symbol_start(a, 3) + 1, symbol_start(a, 4), release_edge - FILL_LEAD_NS);
@@ -1994,6 +2109,7 @@ module demod_tb;
         llr_quiet = 1'b0;
       end
       header_on_edge(release_edge, LINK_TAKE_EDGE, a, 0, reception ? symbol_start(a, 14) + 8000 : symbol_start(a, 1) + 2000);
+      check_irq_edges(write_edge + cycles * core_period_ns, 5'b00011, "BIST_DONE enabled");
     join
     check_fail_flags(10'h000, "one memory of each size");
     spi_expect(REG_BIST_MASK, mask[7:0], 8'hFF, "after the test");
@@ -2001,8 +2117,21 @@ module demod_tb;
 
     // reception from that header
     wait_word(symbol_start(a, 1) + 1000);
-    check_status(ST_SLOT_START, 8'hFF, "first header after the test");
+    check_status(ST_SLOT_START | ST_BIST_DONE, 8'hFF, "first header after the test");
     spi_expect(REG_MOD_CURRENT, 8'(case_mod[0]), 8'hFF, "first header after the test");
+
+    // disable and enable BIST_DONE while it is set, then clear the other bit and BIST_DONE in turn
+    check_irq(1'b1, "BIST_DONE set and enabled");
+    spi_write(REG_IRQ_ENABLE, ST_LOCK_LOST);
+    check_irq(1'b0, "BIST_DONE set and disabled");
+    spi_write(REG_IRQ_ENABLE, ST_LOCK_LOST | ST_BIST_DONE);
+    check_irq(1'b1, "BIST_DONE enabled while set");
+    spi_write(REG_STATUS, ST_SLOT_START);
+    check_status(ST_BIST_DONE, 8'hFF, "SLOT_START cleared");
+    check_irq(1'b1, "SLOT_START cleared");
+    spi_write(REG_STATUS, ST_BIST_DONE);
+    check_status(8'h00, 8'hFF, "BIST_DONE cleared");
+    check_irq(1'b0, "BIST_DONE cleared");
     wait_play();
     if (!reception) begin
       note("block 0 after the test is compared in the long regression (+reception)");
@@ -2011,17 +2140,20 @@ module demod_tb;
     wait_llr_done();
     if (block_starts != 1)
       error($sformatf("%0d block starts, expected 1", block_starts));
-    check_status(ST_SLOT_START, 8'hFF & ~ST_BLOCK_DONE, "block 0 after the test");
+    check_status(8'h00, 8'hFF & ~ST_BLOCK_DONE, "block 0 after the test");
     check_lock_register(1'b1, "block 0 after the test");
   endtask
 
   // A test of the symbol buffers and pilot histories with one read bit stuck in the memory
   // that +stuck_memory names. Only that memory may fail. An empty mask then clears the flags.
+  // Tests of an empty mask before and after it set STATUS[5], which the longer test keeps and
+  // sets again on the edge of a write of 1 to it.
   task automatic run_bist_stuck();
     string name;
     int stuck;
     logic [9:0] mask;
     logic [9:0] expected;
+    realtime write_edge;
 
     watchdog_ns = 500_000.0;
     chip_reset();
@@ -2036,20 +2168,43 @@ module demod_tb;
     expected = '0;
     expected[stuck] = 1'b1;
 
-    // the whole test, and one fail flag
-    bist_start(mask);
+    // an empty mask sets STATUS[5] with irq low while it is disabled
+    bist_start(10'h000);
+    note("test of an empty mask, BIST_DONE disabled");
+    spi_expect(REG_BIST_STATUS, BIST_DONE, 8'hFF, "first empty mask");
+    check_status(ST_BIST_DONE, 8'hFF, "first empty mask");
+    check_irq(1'b0, "BIST_DONE set and disabled");
+    spi_write(REG_IRQ_ENABLE, ST_BIST_DONE);
+    check_irq(1'b1, "BIST_DONE enabled while set");
+
+    // the start clears DONE and leaves STATUS[5] set, and neither CTRL reset clears it
+    bist_start_planned(mask, write_edge);
     note($sformatf("test of mask %03h with a bit of %s stuck", mask, name));
-    bist_check_end(last_write_edge_time, bist_cycles(mask), "symbol buffers and pilot histories");
+    spi_expect(REG_BIST_STATUS, BIST_BUSY, 8'hFF, "after the start");
+    check_status(ST_BIST_DONE, 8'hFF, "start after a finished test");
+    spi_write(REG_CTRL, 8'h03);
+    spi_write(REG_CTRL, 8'h00);
+    check_status(ST_BIST_DONE, 8'hFF, "after both CTRL resets");
+    check_irq(1'b1, "BIST_DONE kept through the start");
+
+    // the end of the test and a write of 1 to STATUS[5] on one edge, and one fail flag
+    bist_end_with_clear(write_edge, bist_cycles(mask), "symbol buffers and pilot histories");
     check_fail_flags(expected, "stuck bit");
+    spi_write(REG_STATUS, ST_BIST_DONE);
+    check_status(8'h00, 8'hFF, "BIST_DONE cleared after the test");
+    check_irq(1'b0, "BIST_DONE cleared after the test");
 
     // the next start clears DONE and the flags, and an empty mask ends after 16 cycles
     bist_start(10'h000);
     note("test of an empty mask");
     spi_expect(REG_BIST_STATUS, BIST_DONE, 8'hFF, "empty mask");
     check_fail_flags(10'h000, "empty mask");
+    check_status(ST_BIST_DONE, 8'hFF, "empty mask");
+    check_irq(1'b1, "BIST_DONE enabled");
   endtask
 
-  // rst_n in mid-test, after a memory has failed, and a short test after it
+  // rst_n in mid-test, after a memory has failed, and a short test after it. STATUS[5], set
+  // by a test of an empty mask before, is cleared by rst_n and not set by the stopped test.
   task automatic run_bist_reset();
     string name;
     int stuck;
@@ -2070,6 +2225,12 @@ module demod_tb;
     expected = '0;
     expected[stuck] = 1'b1;
 
+    // set STATUS[5] with a test of an empty mask
+    bist_start(10'h000);
+    note("test of an empty mask");
+    spi_expect(REG_BIST_STATUS, BIST_DONE, 8'hFF, "empty mask");
+    check_status(ST_BIST_DONE, 8'hFF, "empty mask");
+
     // The first pass has read every word as 0 and as 1 by 5 N + 16 cycles, so the stuck bit
     // has failed by then, whichever its value.
     bist_start(MASK_ALL);
@@ -2080,6 +2241,7 @@ module demod_tb;
     spi_expect(REG_BIST_MASK, MASK_ALL[7:0], 8'hFF, "before rst_n");
     spi_expect(REG_BIST_CTRL, 8'(MASK_ALL[9:8]), 8'hFF, "before rst_n");
     check_fail_flags(expected, "before rst_n");
+    check_status(ST_BIST_DONE, 8'hFF, "before rst_n");
 
     // pulse rst_n
     rst_assert();
@@ -2096,6 +2258,7 @@ module demod_tb;
     spi_write(REG_BIST_FAIL_HI, 8'hFF);
     spi_expect(REG_BIST_STATUS, 8'h00, 8'hFF, "after a write");
     check_fail_flags(10'h000, "after a write");
+    check_status(8'h00, 8'hFF, "test stopped by rst_n");
 
     // a short test of a pilot history that is not stuck
     short_bit = (stuck == 9) ? 8 : 9;
@@ -2106,6 +2269,7 @@ module demod_tb;
     spi_expect(REG_BIST_STATUS, BIST_BUSY, 8'hFF, "short test");
     bist_check_end(last_write_edge_time, bist_cycles(short_mask), "short test after rst_n");
     check_fail_flags(10'h000, "short test after rst_n");
+    check_status(ST_BIST_DONE, 8'hFF, "short test after rst_n");
   endtask
 
   // all ten memories, for the long regression
diff --git a/tests/faults/bist_done_tied.patch b/tests/faults/bist_done_tied.patch
new file mode 100644
index 0000000..815f23f
--- /dev/null
+++ b/tests/faults/bist_done_tied.patch
@@ -0,0 +1,13 @@
+deliberate test bug: the set of STATUS[5] BIST_DONE is tied off in the patched register file, so
+the end of a memory test never sets the bit or raises irq (run bist).
+--- a/build/eco/source/rtl/reg_file.sv
++++ b/build/eco/source/rtl/reg_file.sv
+@@ -179,7 +179,7 @@
+ 
+   // collect status events
+   // An event in the cycle of a write-one-to-clear keeps its bit set.
+-  assign status_events = {bist_done && !bist_done_seen, evt_seq_error, evt_overflow, evt_lock_lost, evt_block_done, evt_slot_start};
++  assign status_events = {1'b0, evt_seq_error, evt_overflow, evt_lock_lost, evt_block_done, evt_slot_start};
+   assign status_clear = (wr_strobe && wr_addr == ADDR_STATUS) ? wr_data[5:0] : 6'b000000;
+ 
+   always_ff @(posedge clk or negedge rst_n) begin
diff --git a/tests/unit/spi_tb.sv b/tests/unit/spi_tb.sv
index 83f8aab..470185b 100644
--- a/tests/unit/spi_tb.sv
+++ b/tests/unit/spi_tb.sv
@@ -8,7 +8,7 @@ module spi_tb;
   localparam realtime SCLK_HALF = 50.0;
   localparam realtime FRAME_GAP = 150.0;
 
-  localparam int REGISTER_COUNT = 18;
+  localparam int REGISTER_COUNT = 19;
   localparam logic [6:0] ADDR_ID = 7'h00;
   localparam logic [6:0] ADDR_CTRL = 7'h01;
   localparam logic [6:0] ADDR_LLR_SCALE = 7'h04;
@@ -23,11 +23,11 @@ module spi_tb;
   // reset values and writable bits, by address
   localparam logic [7:0] RESET_VALUE [REGISTER_COUNT] = '{
     8'hC5, 8'h00, 8'h02, 8'h02, 8'h18, 8'h01, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00,
-    8'h00, 8'h00, 8'h00, 8'h00, 8'h00
+    8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h01
   };
   localparam logic [7:0] WRITE_MASK [REGISTER_COUNT] = '{
-    8'h00, 8'h03, 8'h03, 8'h03, 8'h1F, 8'hFF, 8'h0F, 8'h1F, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00,
-    8'hFF, 8'h03, 8'h00, 8'h00, 8'h00
+    8'h00, 8'h03, 8'h03, 8'h03, 8'h1F, 8'hFF, 8'h0F, 8'h3F, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00,
+    8'hFF, 8'h03, 8'h00, 8'h00, 8'h00, 8'h00
   };
 
   localparam logic [7:0] PATTERNS [4] = '{8'hFF, 8'h00, 8'hA5, 8'h5A};
@@ -62,6 +62,9 @@ module spi_tb;
   logic [4:0]  event_pulse = '0;
   logic [4:0]  event_on_strobe = '0;
   logic [4:0]  events;
+  logic        bist_done_level = 1'b0;
+  logic        bist_done_on_strobe = 1'b0;
+  logic        bist_done;
   logic [5:0]  slot = '0;
   logic [5:0]  symbol = '0;
   logic [1:0]  mod_current = '0;
@@ -120,7 +123,7 @@ module spi_tb;
     .bist_start(),
     .bist_mask(),
     .bist_busy(1'b0),
-    .bist_done(1'b0),
+    .bist_done(bist_done),
     .bist_fail('0)
   );
 
@@ -142,6 +145,7 @@ module spi_tb;
 
   // Events can be forced into the cycle of a register write, to test that an event beats a clear.
   assign events = event_pulse | (event_on_strobe & {5{u_reg_file.wr_strobe}});
+  assign bist_done = bist_done_level | (bist_done_on_strobe & u_reg_file.wr_strobe);
 
   // run the clocks apart
   initial begin
@@ -294,7 +298,7 @@ module spi_tb;
     #100.0;
     expect_all_registers();
     expect_register(ADDR_STATUS, 8'h00);
-    expect_register(7'h12, 8'h00);
+    expect_register(7'h13, 8'h00);
     expect_register(7'h7F, 8'h00);
     expect_outputs();
 
@@ -311,11 +315,11 @@ module spi_tb;
     end
 
     $display("spi_tb: writes to unused addresses");
-    spi_write(7'h12, 8'hFF);
+    spi_write(7'h13, 8'hFF);
     spi_write(7'h40, 8'hFF);
     spi_write(7'h7F, 8'hFF);
     expect_all_registers();
-    expect_register(7'h12, 8'h00);
+    expect_register(7'h13, 8'h00);
     expect_register(7'h40, 8'h00);
 
     $display("spi_tb: CTRL reset levels");
@@ -405,6 +409,45 @@ module spi_tb;
       fail("irq left high");
     end
 
+    $display("spi_tb: BIST_DONE on the rise of DONE");
+    @(negedge core_clk);
+    bist_done_level = 1'b1;
+    @(negedge core_clk);
+    if (u_reg_file.status !== 6'h20) begin
+      fail("STATUS[5] not set in the cycle after DONE rose");
+    end
+    expect_register(ADDR_STATUS, 8'h20);
+    spi_write(ADDR_STATUS, 8'h1F);
+    expect_register(ADDR_STATUS, 8'h20);
+    spi_write(ADDR_STATUS, 8'h20);
+    expect_register(ADDR_STATUS, 8'h00);
+    @(negedge core_clk);
+    bist_done_level = 1'b0;
+    pulse_events(5'b00001);
+    expect_register(ADDR_STATUS, 8'h01);
+    spi_write(ADDR_STATUS, 8'h01);
+
+    $display("spi_tb: BIST_DONE in the cycle of its clear");
+    bist_done_on_strobe = 1'b1;
+    spi_write(ADDR_STATUS, 8'h3F);
+    bist_done_on_strobe = 1'b0;
+    expect_register(ADDR_STATUS, 8'h20);
+
+    $display("spi_tb: BIST_DONE interrupt");
+    spi_write(ADDR_IRQ_ENABLE, 8'h1F);
+    if (irq !== 1'b0) begin
+      fail("irq raised by BIST_DONE without its enable");
+    end
+    spi_write(ADDR_IRQ_ENABLE, 8'h20);
+    if (irq !== 1'b1) begin
+      fail("irq not raised when BIST_DONE is enabled while set");
+    end
+    spi_write(ADDR_STATUS, 8'h20);
+    if (irq !== 1'b0) begin
+      fail("irq not cleared with BIST_DONE");
+    end
+    spi_write(ADDR_IRQ_ENABLE, 8'h00);
+
     $display("spi_tb: spi_cs_n raised 10 ns after the last edge of a write");
     for (int step = 0; step < 12; step++) begin
       #1.0;
