// Memory test unit test
`timescale 1ns / 1ps

module bist_tb;
  import demod_pkg::*;

  localparam realtime CORE_HALF = 5.88;
  localparam realtime LINK_HALF = 5.0;

  // Drive test_mode this long after a rising core_clk edge, so the next rising edge is the
  // first to sample the change. A change in the time step of an edge would race the flops.
  localparam realtime TEST_MODE_DELAY = 2.0;

  localparam logic [6:0] ADDR_CTRL = 7'h01;
  localparam logic [6:0] ADDR_BIST_MASK = 7'h0D;
  localparam logic [6:0] ADDR_BIST_CTRL = 7'h0E;
  localparam logic [6:0] ADDR_BIST_STATUS = 7'h0F;
  localparam logic [6:0] ADDR_BIST_FAIL_LO = 7'h10;
  localparam logic [6:0] ADDR_BIST_FAIL_HI = 7'h11;

  // the three macros sit at bits 0, 5 and 8 of the mask
  localparam int BANK_BIT = 0;
  localparam int BUFFER_BIT = 5;
  localparam int HISTORY_BIT = 8;

  logic        core_clk = 1'b0;
  logic        link_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;

  logic        wr_toggle = 1'b0;
  logic [6:0]  wr_addr = '0;
  logic [7:0]  wr_data = '0;
  logic        rd_toggle = 1'b0;
  logic [6:0]  rd_addr = '0;
  logic [7:0]  rd_hold;
  logic        armed;

  logic        core_rst_n;
  logic        datapath_rst_n;
  logic        link_rst_n;
  logic        link_reset;
  logic        datapath_reset;
  logic        lock;
  logic        evt_lock_lost;
  logic        irq;
  logic [1:0]  mod_next;
  logic [1:0]  avg_depth;
  logic [4:0]  llr_scale;
  logic [11:0] scramble_init;

  bist_bus_t   bist_bus;
  logic        bist_start;
  logic [9:0]  bist_mask;
  logic [9:0]  bist_select;
  logic [9:0]  bist_fail;
  logic [9:0]  bist_fail_flags;
  logic        bist_busy;
  logic        bist_done;
  logic        bist_overlap;

  logic        side_enable = 1'b1;
  logic        side_write = 1'b0;
  logic [10:0] side_address = '0;
  logic [63:0] side_data = '0;

  logic [63:0] bank_dout;
  logic [63:0] bank_dout_q;
  logic [63:0] buffer_dout;
  logic [63:0] history_dout;

  int errors = 0;

  // register file, resets and controller
  reg_file u_reg_file (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .spi_cs_n(1'b1),
    .armed(armed),
    .wr_toggle(wr_toggle),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .rd_toggle(rd_toggle),
    .rd_addr(rd_addr),
    .rd_hold(rd_hold),
    .lock(lock),
    .evt_slot_start(1'b0),
    .evt_block_done(1'b0),
    .evt_lock_lost(evt_lock_lost),
    .evt_overflow(1'b0),
    .evt_seq_error(1'b0),
    .slot(6'd0),
    .symbol(6'd0),
    .mod_current(2'd0),
    .link_reset(link_reset),
    .datapath_reset(datapath_reset),
    .mod_next(mod_next),
    .avg_depth(avg_depth),
    .llr_scale(llr_scale),
    .scramble_init(scramble_init),
    .irq(irq),
    .bist_start(bist_start),
    .bist_mask(bist_mask),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_overlap(bist_overlap),
    .bist_fail(bist_fail_flags)
  );

  demod_ctrl u_ctrl (
    .core_clk(core_clk),
    .link_clk(link_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .link_reset(link_reset),
    .datapath_reset(datapath_reset),
    .bist_hold(bist_busy),
    .sorter_lock(1'b0),
    .core_rst_n(core_rst_n),
    .datapath_rst_n(datapath_rst_n),
    .link_rst_n(link_rst_n),
    .evt_lock_lost(evt_lock_lost),
    .lock(lock)
  );

  mem_bist u_mem_bist (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .start(bist_start),
    .mask(bist_mask),
    .fail_in(bist_fail),
    .bus(bist_bus),
    .select(bist_select),
    .fail(bist_fail_flags),
    .busy(bist_busy),
    .done(bist_done),
    .overlap(bist_overlap)
  );

  // one wrapper of each size
  // The datapath side reads every cycle, so only the test hold keeps A_MEN low during a test.
  // The side inputs change only for the bypass check.
  sram_2048x64 u_bank (
    .clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .men(side_enable),
    .wen(side_write),
    .ren(1'b1),
    .addr(side_address[10:0]),
    .din(side_data),
    .bm('0),
    .dout(bank_dout),
    .dout_q(bank_dout_q),
    .bist(bist_bus),
    .bist_select(bist_select[BANK_BIT]),
    .bist_fail(bist_fail[BANK_BIT])
  );

  sram_1024x64 u_buffer (
    .clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .men(side_enable),
    .wen(side_write),
    .ren(1'b1),
    .addr(side_address[9:0]),
    .din(side_data),
    .bm('0),
    .dout(buffer_dout),
    .bist(bist_bus),
    .bist_select(bist_select[BUFFER_BIT]),
    .bist_fail(bist_fail[BUFFER_BIT])
  );

  sram_512x64 u_history (
    .clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .men(side_enable),
    .wen(side_write),
    .ren(1'b1),
    .addr(side_address[8:0]),
    .din(side_data),
    .bm('0),
    .dout(history_dout),
    .bist(bist_bus),
    .bist_select(bist_select[HISTORY_BIT]),
    .bist_fail(bist_fail[HISTORY_BIT])
  );

  // stand in for the crossbar's capture row
  always_ff @(posedge core_clk) begin
    bank_dout_q <= bank_dout;
  end

  // the other seven flags stay clear
  for (genvar bit_index = 0; bit_index < 10; bit_index++) begin : gen_idle
    if (bit_index != BANK_BIT && bit_index != BUFFER_BIT && bit_index != HISTORY_BIT) begin : gen_tie
      assign bist_fail[bit_index] = 1'b0;
    end
  end

  // run the clocks apart
  initial begin
    #3.1;
    forever #(CORE_HALF) core_clk = ~core_clk;
  end

  always #(LINK_HALF) link_clk = ~link_clk;

  // give up on a hang
  initial begin
    #5ms;
    $display("bist_tb: FAIL (watchdog)");
    $finish;
  end

  task automatic fail(input string text);
    errors++;
    $display("bist_tb: error at %0t: %s", $time, text);
  endtask

  // record the edges of a test
  // Edge W is the edge on which the start is loaded, as a CTRL write would be. The levels are
  // taken just after each edge, and test_mode as the edge samples it.
  event test_started;
  int edge_number = 0;
  int start_edge = -1;
  int busy_edge = -1;
  int done_edge = -1;
  int idle_edge = -1;
  int release_edge = -1;
  int held_edges = 0;
  int bank_accesses = 0;
  int buffer_accesses = 0;
  int history_accesses = 0;
  int test_mode_edge = -1;
  int overlap_edge = -1;
  int overlap_drops = 0;
  int fail_edge = -1;
  logic overlap_at_start = 1'b0;
  logic busy_before = 1'b0;
  logic done_before = 1'b0;
  logic released_before = 1'b1;
  logic overlap_before = 1'b0;
  logic test_mode_before = 1'b0;

  initial begin
    forever begin
      logic start_seen;
      logic test_mode_seen;
      @(posedge core_clk);
      edge_number++;
      start_seen = bist_start;
      test_mode_seen = test_mode;
      if (start_seen) begin
        start_edge = edge_number;
        busy_edge = -1;
        done_edge = -1;
        idle_edge = -1;
        release_edge = -1;
        held_edges = 0;
        bank_accesses = 0;
        buffer_accesses = 0;
        history_accesses = 0;
        overlap_edge = -1;
        overlap_drops = 0;
        fail_edge = -1;
        -> test_started;
      end

      // note the first edge from W - 1 on that samples test_mode high
      if (start_seen) begin
        test_mode_edge = test_mode_before ? edge_number - 1 : (test_mode_seen ? edge_number : -1);
      end else if (start_edge > 0 && test_mode_edge < 0 && test_mode_seen) begin
        test_mode_edge = edge_number;
      end
      test_mode_before = test_mode_seen;

      bank_accesses += int'(u_bank.u_macro.A_BIST_MEN === 1'b1);
      buffer_accesses += int'(u_buffer.u_macro.A_BIST_MEN === 1'b1);
      history_accesses += int'(u_history.u_macro.A_BIST_MEN === 1'b1);
      #1;
      if (bist_busy && !busy_before) begin
        busy_edge = edge_number;
      end
      if (!bist_busy && busy_before) begin
        idle_edge = edge_number;
      end
      if (bist_done && !done_before) begin
        done_edge = edge_number;
      end
      if (datapath_rst_n && !released_before && start_edge > 0) begin
        release_edge = edge_number;
      end
      if (start_edge > 0 && release_edge < 0 && !datapath_rst_n) begin
        held_edges++;
      end
      // The wrappers clear their flags on W + 1.
      if (start_edge > 0 && edge_number > start_edge && fail_edge < 0 && bist_fail !== '0) begin
        fail_edge = edge_number;
      end
      if (start_seen) begin
        overlap_at_start = bist_overlap;
      end else if (bist_overlap && !overlap_before && overlap_edge < 0) begin
        overlap_edge = edge_number;
      end else if (!bist_overlap && overlap_before) begin
        overlap_drops++;
      end
      busy_before = bist_busy;
      done_before = bist_done;
      released_before = datapath_rst_n;
      overlap_before = bist_overlap;
    end
  end

  // write and read registers through the toggle crossing
  task automatic write_register(input logic [6:0] addr, input logic [7:0] data);
    @(negedge core_clk);
    wr_addr = addr;
    wr_data = data;
    wr_toggle = ~wr_toggle;
    repeat (6) @(posedge core_clk);
  endtask

  task automatic read_register(input logic [6:0] addr, output logic [7:0] data);
    @(negedge core_clk);
    rd_addr = addr;
    rd_toggle = ~rd_toggle;
    repeat (6) @(posedge core_clk);
    data = rd_hold;
  endtask

  task automatic expect_register(input logic [6:0] addr, input logic [7:0] expected, input string name);
    logic [7:0] value;
    read_register(addr, value);
    if (value !== expected) begin
      fail($sformatf("%s reads 0x%02h, expected 0x%02h", name, value, expected));
    end
  endtask

  // wait for edge W + offset of the test that has started
  task automatic wait_for_edge(input int offset);
    repeat (start_edge + offset - edge_number) @(posedge core_clk);
  endtask

  // raise and drop test_mode against the edges of the next test
  // Each change comes TEST_MODE_DELAY after edge W + rise or W + fall, so edge W + rise + 1 is
  // the first to see test_mode high and W + fall + 1 the first to see it low. For a rise of
  // BEFORE_START, run_test raises test_mode on the falling edge before the start write.
  localparam int BEFORE_START = -1;

  task automatic drive_test_mode(input int rise, input int fall);
    @(test_started);
    if (rise != BEFORE_START) begin
      wait_for_edge(rise);
      #(TEST_MODE_DELAY) test_mode = 1'b1;
    end
    wait_for_edge(fall);
    #(TEST_MODE_DELAY) test_mode = 1'b0;
  endtask

  function automatic string edge_text(input int number);
    if (number < 0) begin
      return "no edge";
    end
    if (number < start_edge) begin
      return $sformatf("edge W - %0d", start_edge - number);
    end
    return $sformatf("edge W + %0d", number - start_edge);
  endfunction

  // run one test from the registers and check its edges
  // A test_mode window is given by its rise and fall edges after W, and a fall of 0 means none.
  // The window masks the datapath reset, whose edges are then not checked.
  task automatic run_test(input logic [9:0] mask, input int words, input logic [9:0] expected_fail,
                          input bit write_while_busy, input bit datapath_reset_set = 1'b0,
                          input int test_mode_rise = 0, input int test_mode_fall = 0);
    int length;
    int expected_overlap_edge;
    logic [7:0] status;
    logic overlapped;
    logic overlap_early;
    length = 26 * words + 16;
    overlapped = (test_mode_fall > 0);
    overlap_early = overlapped && test_mode_rise == BEFORE_START;
    $display("bist_tb: mask 0x%03h, %0d words, expecting %0d cycles and fail flags 0x%03h",
             mask, words, length, expected_fail);
    write_register(ADDR_BIST_MASK, mask[7:0]);
    @(negedge core_clk);
    if (overlapped) begin
      if (overlap_early) begin
        $display("bist_tb: test_mode high from before the start to edge W + %0d", test_mode_fall);
        test_mode = 1'b1;
      end else begin
        $display("bist_tb: test_mode high from edge W + %0d to edge W + %0d", test_mode_rise, test_mode_fall);
      end
      fork
        drive_test_mode(test_mode_rise, test_mode_fall);
      join_none
    end
    write_register(ADDR_BIST_CTRL, {1'b1, 5'b00000, mask[9:8]});

    // DONE and the fail flags read 0 while the test runs
    expect_register(ADDR_BIST_STATUS, {5'b00000, overlap_early, 2'b10}, "BIST_STATUS during the test");
    if (words > 0) begin
      expect_register(ADDR_BIST_FAIL_LO, 8'h00, "BIST_FAIL_LO after the start");
      expect_register(ADDR_BIST_FAIL_HI, 8'h00, "BIST_FAIL_HI after the start");
    end

    // a write during the test changes nothing
    if (write_while_busy) begin
      $display("bist_tb: writing BIST_MASK and BIST_CTRL during the test");
      write_register(ADDR_BIST_MASK, ~mask[7:0]);
      write_register(ADDR_BIST_CTRL, {1'b1, 5'b00000, ~mask[9:8]});
      expect_register(ADDR_BIST_MASK, mask[7:0], "BIST_MASK after a write during the test");
      expect_register(ADDR_BIST_CTRL, {6'b000000, mask[9:8]}, "BIST_CTRL after a write during the test");
      if (bist_select !== mask) begin
        fail($sformatf("select 0x%03h changed by a write during the test", bist_select));
      end
    end

    // wait for DONE
    status = '0;
    while (status[0] !== 1'b1) begin
      read_register(ADDR_BIST_STATUS, status);
    end
    if (status !== {5'b00000, overlapped, 2'b01}) begin
      fail($sformatf("BIST_STATUS reads 0x%02h at the end, expected 0x%02h", status, {5'b00000, overlapped, 2'b01}));
    end
    repeat (4) @(posedge core_clk);

    if (busy_edge != start_edge) begin
      fail($sformatf("BUSY rose on edge W + %0d", busy_edge - start_edge));
    end
    if (done_edge - start_edge != length) begin
      fail($sformatf("DONE rose on edge W + %0d, expected W + %0d", done_edge - start_edge, length));
    end
    if (idle_edge != done_edge) begin
      fail($sformatf("BUSY fell on edge W + %0d, DONE rose on W + %0d", idle_edge - start_edge, done_edge - start_edge));
    end

    // check the edges of OVERLAP
    // It rises two edges after the first edge from W - 1 on that sees test_mode high, and not
    // before W + 1, if that first edge comes no later than W + L - 2.
    if (overlap_at_start !== 1'b0) begin
      fail("OVERLAP not cleared on edge W");
    end
    expected_overlap_edge = -1;
    if (test_mode_edge >= 0 && test_mode_edge <= start_edge + length - 2) begin
      expected_overlap_edge = (test_mode_edge + 2 > start_edge + 1) ? test_mode_edge + 2 : start_edge + 1;
    end
    if (overlapped != (expected_overlap_edge >= 0)) begin
      fail($sformatf("test_mode first seen high on %s, which does not match its window",
                     edge_text(test_mode_edge)));
    end
    if (overlap_edge != expected_overlap_edge) begin
      fail($sformatf("OVERLAP rose on %s, expected on %s", edge_text(overlap_edge),
                     edge_text(expected_overlap_edge)));
    end
    if (overlap_drops != 0) begin
      fail("OVERLAP fell after edge W without a start or rst_n");
    end
    if (overlapped) begin
      $display("bist_tb: test_mode first seen high on %s, OVERLAP rose on %s", edge_text(test_mode_edge),
               edge_text(overlap_edge));
    end

    if (overlapped) begin
      wait (test_mode === 1'b0);
    end else if (datapath_reset_set) begin
      if (release_edge >= 0) begin
        fail($sformatf("datapath reset ended on edge W + %0d with CTRL.DATAPATH_RESET set", release_edge - start_edge));
      end
    end else begin
      if (release_edge - start_edge != length + 2) begin
        fail($sformatf("datapath reset ended on edge W + %0d, expected W + %0d", release_edge - start_edge, length + 2));
      end
      if (held_edges != length + 2) begin
        fail($sformatf("datapath reset held for %0d edges, expected %0d from edge W", held_edges, length + 2));
      end
      $display("bist_tb: datapath reset ended on edge W + %0d", release_edge - start_edge);
    end
    if (bank_accesses != (mask[BANK_BIT] ? 26 * 2048 : 0)) begin
      fail($sformatf("%0d accesses of the 2048-word macro", bank_accesses));
    end
    if (buffer_accesses != (mask[BUFFER_BIT] ? 26 * 1024 : 0)) begin
      fail($sformatf("%0d accesses of the 1024-word macro", buffer_accesses));
    end
    if (history_accesses != (mask[HISTORY_BIT] ? 26 * 512 : 0)) begin
      fail($sformatf("%0d accesses of the 512-word macro", history_accesses));
    end
    $display("bist_tb: DONE on edge W + %0d, accesses %0d, %0d and %0d", done_edge - start_edge,
             bank_accesses, buffer_accesses, history_accesses);

    expect_register(ADDR_BIST_FAIL_LO, expected_fail[7:0], "BIST_FAIL_LO");
    expect_register(ADDR_BIST_FAIL_HI, {6'b000000, expected_fail[9:8]}, "BIST_FAIL_HI");
  endtask

  // check the last pattern in a few words of a macro
  // The masked pass leaves every word with the even bits 0 and the odd bits 1.
  task automatic expect_pattern(input string name, input logic [63:0] word_low, input logic [63:0] word_high);
    if (word_low !== {32{2'b10}} || word_high !== {32{2'b10}}) begin
      fail($sformatf("%s holds %h and %h after the test", name, word_low, word_high));
    end
  endtask

  // check what each wrapper passes to the core with test_mode high and low
  task automatic check_bypass();
    logic [63:0] expected;
    side_enable = 1'b0;
    for (int trial = 0; trial < 16; trial++) begin
      @(negedge core_clk);
      side_data = {$urandom, $urandom};
      side_address = 11'($urandom);
      side_write = trial[0];
      test_mode = 1'b1;
      #1;
      expected = side_data ^ 64'({side_write, side_address});
      if (bank_dout !== expected) begin
        fail($sformatf("2048-word bypass gives %h, expected %h", bank_dout, expected));
      end
      expected = side_data ^ 64'({side_write, side_address[9:0]});
      if (buffer_dout !== expected) begin
        fail($sformatf("1024-word bypass gives %h, expected %h", buffer_dout, expected));
      end
      expected = side_data ^ 64'({side_write, side_address[8:0]});
      if (history_dout !== expected) begin
        fail($sformatf("512-word bypass gives %h, expected %h", history_dout, expected));
      end
      test_mode = 1'b0;
      #1;
      if (bank_dout !== u_bank.u_macro.A_DOUT || buffer_dout !== u_buffer.u_macro.A_DOUT
          || history_dout !== u_history.u_macro.A_DOUT) begin
        fail("a wrapper does not pass A_DOUT with test_mode low");
      end
    end
    side_enable = 1'b1;
    side_write = 1'b0;
    side_address = '0;
    side_data = '0;
  endtask

  // drop test_mode around one read, on good memories
  // Element 2 of the first pass reads ones, and its read of address 300, which all three macros
  // hold, is loaded on the bus on edge R = W + 4 + 3 N + 600. The macros read it on R + 2, the
  // bank's capture row loads it on R + 3 and the bank compares it on R + 4, while the other
  // wrappers compare A_DOUT on R + 3. The bypass of the idle side inputs gives zeros, so after
  // a fall behind R + 3 the capture row mismatches and must not be compared.
  localparam int FALL_ADDRESS = 300;
  localparam int FALL_READ_EDGE = 4 + 3 * 2048 + 2 * FALL_ADDRESS;

  task automatic check_fall_read(input bit late);
    logic [63:0] expected;
    @(test_started);
    wait_for_edge(FALL_READ_EDGE);
    #1;
    if (bist_bus.read !== 1'b1 || bist_bus.compare !== 1'b1 || bist_bus.address !== 11'(FALL_ADDRESS)
        || bist_bus.data !== 2'b11) begin
      fail($sformatf("no read of ones from address %0d on the bus after edge W + %0d", FALL_ADDRESS,
                     FALL_READ_EDGE));
    end
    wait_for_edge(FALL_READ_EDGE + 3);
    #1;
    expected = late ? side_data ^ 64'({side_write, side_address}) : '1;
    if (bank_dout_q !== expected || test_mode !== late) begin
      fail($sformatf("capture row holds %h with test_mode %b after edge W + %0d, expected %h with %b",
                     bank_dout_q, test_mode, FALL_READ_EDGE + 3, expected, late));
    end

    // look at the wrappers' flags once the read has been compared
    wait_for_edge(FALL_READ_EDGE + 8);
    #1;
    if (fail_edge >= 0) begin
      fail($sformatf("fail flags 0x%03h set on %s, read of address %0d loaded on W + %0d, test_mode first seen low on W + %0d",
                     bist_fail, edge_text(fail_edge), FALL_ADDRESS, FALL_READ_EDGE, FALL_READ_EDGE + (late ? 4 : 3)));
    end
  endtask

  task automatic run_fall(input bit late);
    int fall;
    fall = FALL_READ_EDGE + (late ? 3 : 2);
    $display("bist_tb: read of address %0d loaded on edge W + %0d, capture row loads on W + %0d, test_mode first seen low on W + %0d",
             FALL_ADDRESS, FALL_READ_EDGE, FALL_READ_EDGE + 3, fall + 1);
    fork
      check_fall_read(late);
    join_none
    run_test(10'h121, 2048, 10'h000, 1'b0, 1'b0, FALL_READ_EDGE - 20, fall);
  endtask

  // drop test_mode as a read of the 512-word macro is loaded on the bus, with that read bad
  // The read reaches the pins on the first edge that sees test_mode low and is compared two
  // edges later, inside the three edges that the synchronized copy holds the gate. Its flag
  // must stay clear. A bad read 20 edges later must set the flag once the gate has opened.
  localparam int HOLD_READ_EDGE = 4 + 3 * 512 + 2 * FALL_ADDRESS;
  localparam int REOPEN_READ_EDGE = HOLD_READ_EDGE + 20;

  task automatic corrupt_read(input int read_edge);
    wait_for_edge(read_edge + 2);
    #1;
    force u_history.u_macro.A_DOUT[63] = 1'b0;
    @(posedge core_clk);
    #1;
    release u_history.u_macro.A_DOUT[63];
    if (bist_fail[HISTORY_BIT] !== (read_edge == REOPEN_READ_EDGE)) begin
      fail($sformatf("512-word fail flag %b after the compare on edge W + %0d of the bad read loaded on W + %0d",
                     bist_fail[HISTORY_BIT], read_edge + 3, read_edge));
    end
  endtask

  task automatic run_fall_hold();
    $display("bist_tb: bad reads loaded on edges W + %0d and W + %0d, test_mode first seen low on W + %0d",
             HOLD_READ_EDGE, REOPEN_READ_EDGE, HOLD_READ_EDGE + 1);
    fork
      begin
        @(test_started);
        corrupt_read(HOLD_READ_EDGE);
        corrupt_read(REOPEN_READ_EDGE);
      end
    join_none
    run_test(10'h100, 512, 10'h100, 1'b0, 1'b0, HOLD_READ_EDGE - 20, HOLD_READ_EDGE);
  endtask

  // pulse rst_n after a test that set OVERLAP
  task automatic check_overlap_reset();
    expect_register(ADDR_BIST_STATUS, 8'h05, "BIST_STATUS before rst_n");
    @(negedge core_clk);
    rst_n = 1'b0;
    repeat (4) @(negedge core_clk);
    if (bist_overlap !== 1'b0) begin
      fail("OVERLAP still 1 during rst_n");
    end
    rst_n = 1'b1;
    repeat (10) @(posedge core_clk);
    expect_register(ADDR_BIST_STATUS, 8'h00, "BIST_STATUS after rst_n");
  endtask

  initial begin
    $display("bist_tb: reset");
    #100;
    rst_n = 1'b1;
    repeat (10) @(posedge core_clk);
    expect_register(ADDR_BIST_MASK, 8'h00, "BIST_MASK after reset");
    expect_register(ADDR_BIST_CTRL, 8'h00, "BIST_CTRL after reset");
    expect_register(ADDR_BIST_STATUS, 8'h00, "BIST_STATUS after reset");
    expect_register(ADDR_BIST_FAIL_LO, 8'h00, "BIST_FAIL_LO after reset");
    expect_register(ADDR_BIST_FAIL_HI, 8'h00, "BIST_FAIL_HI after reset");

    $display("bist_tb: all three macros, no fault");
    run_test(10'h121, 2048, 10'h000, 1'b0);
    expect_pattern("the 2048-word macro", u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[0],
                   u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[2047]);
    expect_pattern("the 1024-word macro", u_buffer.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[0],
                   u_buffer.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[1023]);
    expect_pattern("the 512-word macro", u_history.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[0],
                   u_history.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[511]);

    $display("bist_tb: stuck bits in the 2048-word and 512-word macros");
    force u_bank.u_macro.A_DOUT[0] = 1'b1;
    force u_history.u_macro.A_DOUT[63] = 1'b0;
    run_test(10'h121, 2048, 10'h101, 1'b0);

    $display("bist_tb: stuck bit in the 1024-word macro alone, the others unselected");
    release u_history.u_macro.A_DOUT[63];
    force u_buffer.u_macro.A_DOUT[37] = 1'b0;
    run_test(10'h020, 1024, 10'h020, 1'b1);
    release u_buffer.u_macro.A_DOUT[37];

    $display("bist_tb: stuck bit in the 2048-word macro, which is not selected");
    run_test(10'h100, 512, 10'h000, 1'b1);
    release u_bank.u_macro.A_DOUT[0];

    $display("bist_tb: mask bit stuck at 1 in the 512-word macro, seen by the masked pass alone");
    force u_history.u_macro.A_BIST_BM[10] = 1'b1;
    run_test(10'h100, 512, 10'h100, 1'b0);
    release u_history.u_macro.A_BIST_BM[10];

    $display("bist_tb: test_mode over the whole test, stuck bits in all three macros, a start ignored during the test");
    force u_bank.u_macro.A_DOUT[0] = 1'b1;
    force u_buffer.u_macro.A_DOUT[37] = 1'b0;
    force u_history.u_macro.A_DOUT[63] = 1'b0;
    run_test(10'h121, 2048, 10'h000, 1'b1, 1'b0, BEFORE_START, 26 * 2048 + 40);

    $display("bist_tb: test_mode over the second half, after the flags are set");
    run_test(10'h121, 2048, 10'h121, 1'b0, 1'b0, 26 * 1024, 26 * 2048 + 40);
    release u_bank.u_macro.A_DOUT[0];
    release u_buffer.u_macro.A_DOUT[37];
    release u_history.u_macro.A_DOUT[63];

    $display("bist_tb: rst_n clears OVERLAP");
    check_overlap_reset();

    $display("bist_tb: test_mode falls just before the capture row loads a read");
    run_fall(1'b0);

    $display("bist_tb: test_mode falls just after the capture row loads a read");
    run_fall(1'b1);

    $display("bist_tb: test_mode falls as a bad read is loaded, and a later bad read");
    run_fall_hold();

    $display("bist_tb: memory bypass in test mode");
    check_bypass();

    $display("bist_tb: empty mask");
    run_test(10'h000, 0, 10'h000, 1'b0);

    $display("bist_tb: CTRL.DATAPATH_RESET still set at the end of a test");
    write_register(ADDR_CTRL, 8'h02);
    run_test(10'h100, 512, 10'h000, 1'b0, 1'b1);
    if (datapath_rst_n !== 1'b0) begin
      fail("datapath reset released with CTRL.DATAPATH_RESET set");
    end
    write_register(ADDR_CTRL, 8'h00);

    if (errors == 0) begin
      $display("bist_tb: PASS");
    end else begin
      $display("bist_tb: FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
