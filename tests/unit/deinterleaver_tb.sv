// Deinterleaver unit test
`timescale 1ns / 1ps

module deinterleaver_tb;

  import demod_pkg::*;

  localparam realtime CORE_HALF = 5.88;
  localparam int ROWS = 4 * TILE_ROWS;
  localparam int COLUMNS = 4 * TILE_COLUMNS;
  localparam int PAIRS_PER_BLOCK = BLOCK_SOFT_BITS / 2;
  localparam int MAX_BLOCKS = 8;
  localparam int WATCHDOG_CYCLES = 3_000_000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   errors = 0;

  always #(CORE_HALF) clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // count a failure and print the first few
  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("deinterleaver_tb: ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  // drive a crossbar of its own for the bank latency and the bypass
  logic        test_mode = 1'b0;
  logic        crossbar_write_valid = 1'b0;
  logic [2:0]  crossbar_write_bank = '0;
  logic [10:0] crossbar_write_index = '0;
  logic [15:0] crossbar_write_data = '0;
  logic [1:0]  crossbar_write_lane = '0;
  logic        crossbar_read_valid = 1'b0;
  logic [2:0]  crossbar_read_bank = '0;
  logic [10:0] crossbar_read_index = '0;
  logic [2:0]  crossbar_read_tag = '0;
  logic        crossbar_return_valid;
  logic [63:0] crossbar_return_data;
  logic [2:0]  crossbar_return_tag;

  bank_crossbar #(
    .TAG_WIDTH(3)
  ) u_crossbar (
    .clk(clk),
    .rst_n(rst_n),
    .core_rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(test_mode),
    .write_valid(crossbar_write_valid),
    .write_bank(crossbar_write_bank),
    .write_index(crossbar_write_index),
    .write_data(crossbar_write_data),
    .write_lane(crossbar_write_lane),
    .read_valid(crossbar_read_valid),
    .read_bank(crossbar_read_bank),
    .read_index(crossbar_read_index),
    .read_tag(crossbar_read_tag),
    .return_valid(crossbar_return_valid),
    .return_data(crossbar_return_data),
    .return_tag(crossbar_return_tag),
    .bist('0),
    .bist_select('0),
    .bist_fail()
  );

  // make lane l of the test word of bank b
  function automatic logic [15:0] probe_lane(input int bank, input int lane);
    probe_lane = 16'(32'hA000 + 256 * bank + 16 * lane + bank + lane);
  endfunction

  function automatic logic [63:0] probe_word(input int bank);
    for (int lane = 0; lane < 4; lane++) begin
      probe_word[16*lane +: 16] = probe_lane(bank, lane);
    end
  endfunction

  // time a read from the address register until its data is in the output register
  task automatic time_read(input int bank, output int cycles);
    int address_at;
    crossbar_read_valid = 1'b1;
    crossbar_read_bank = 3'(bank);
    crossbar_read_index = 11'(100 + bank);
    crossbar_read_tag = 3'(bank);
    @(negedge clk);
    crossbar_read_valid = 1'b0;
    if (!u_crossbar.address_read_valid || u_crossbar.address_read_bank != 3'(bank)) begin
      fail($sformatf("read of bank %0d is not in the address register", bank));
    end
    address_at = cycle;
    cycles = -1;
    for (int wait_cycles = 0; wait_cycles < 20 && cycles < 0; wait_cycles++) begin
      @(negedge clk);
      if (crossbar_return_data == probe_word(bank)) begin
        cycles = cycle - address_at;
        if (!crossbar_return_valid || crossbar_return_tag != 3'(bank)) begin
          fail($sformatf("bank %0d data without its valid and tag", bank));
        end
      end
    end
    repeat (4) @(negedge clk);
  endtask

  // measure the read latency of every bank
  task automatic measure_latency();
    int latency [BANK_COUNT];
    $display("deinterleaver_tb: measuring bank latency");

    // write one word per bank, a lane at a time, each beside a read of another bank
    for (int lane = 0; lane < 4; lane++) begin
      for (int bank = 0; bank < BANK_COUNT; bank++) begin
        @(negedge clk);
        crossbar_write_valid = 1'b1;
        crossbar_write_bank = 3'(bank);
        crossbar_write_index = 11'(100 + bank);
        crossbar_write_data = probe_lane(bank, lane);
        crossbar_write_lane = 2'(lane);
        crossbar_read_valid = 1'b1;
        crossbar_read_bank = 3'((bank + 1) % BANK_COUNT);
        crossbar_read_index = 11'(1900);
        crossbar_read_tag = 3'd7;
      end
    end
    @(negedge clk);
    crossbar_write_valid = 1'b0;
    crossbar_read_valid = 1'b0;
    repeat (12) @(negedge clk);

    // read each bank alone and look for its word
    for (int bank = 0; bank < BANK_COUNT; bank++) begin
      time_read(bank, latency[bank]);
    end
    for (int bank = 0; bank < BANK_COUNT; bank++) begin
      if (latency[bank] < 0) begin
        $display("deinterleaver_tb: bank %0d latency unknown, its data never reached the output register", bank);
        fail($sformatf("bank %0d data not returned", bank));
      end else begin
        $display("deinterleaver_tb: bank %0d latency %0d cycles", bank, latency[bank]);
      end
      if (latency[bank] > BANK_LATENCY) begin
        fail($sformatf("bank %0d latency %0d exceeds %0d", bank, latency[bank], BANK_LATENCY));
      end
      if (latency[bank] != latency[0]) begin
        fail($sformatf("bank %0d latency %0d differs from bank 0", bank, latency[bank]));
      end
    end
  endtask

  // write bank 0 and read it back through its bypass in test mode
  // In test mode a bank passes din ^ {wen, addr} from its pins, and the capture row takes them
  // on the edge after the read has reached them. The crossbar drives every bank's din from the
  // write data beside the request, so the testbench holds the index and the written lane
  // there. Each lane and index is also used inverted, so every bit of the word that passes
  // the bypass is seen at 0 and at 1.
  localparam logic [15:0] BYPASS_LANE = 16'h3C5A;
  localparam logic [10:0] BYPASS_INDEX = 11'h5A6;
  localparam logic [2:0]  BYPASS_TAG = 3'd5;

  task automatic check_bank_bypass();
    logic [15:0] lane_value;
    logic [10:0] index;
    logic [63:0] expected;
    bit          seen;
    $display("deinterleaver_tb: bank 0 bypass in test mode");
    @(negedge clk);
    test_mode = 1'b1;
    for (int trial = 0; trial < 4; trial++) begin
      lane_value = trial[0] ? ~BYPASS_LANE : BYPASS_LANE;
      index = trial[1] ? ~BYPASS_INDEX : BYPASS_INDEX;

      // write the lane and check the bank's output while its pins hold the write
      @(negedge clk);
      crossbar_write_valid = 1'b1;
      crossbar_write_bank = 3'd0;
      crossbar_write_index = index;
      crossbar_write_data = lane_value;
      crossbar_write_lane = 2'(trial);
      @(negedge clk);
      crossbar_write_valid = 1'b0;
      seen = 1'b0;
      for (int wait_cycles = 0; wait_cycles < 10 && !seen; wait_cycles++) begin
        @(negedge clk);
        if (u_crossbar.bank_wen[0] === 1'b1) begin
          seen = 1'b1;
          expected = {4{lane_value}} ^ 64'({1'b1, index});
          if (u_crossbar.bank_dout[0] !== expected) begin
            fail($sformatf("bank 0 bypass gives %h during the write of %h to index %h, expected %h",
                           u_crossbar.bank_dout[0], lane_value, index, expected));
          end
        end
      end
      if (!seen) begin
        fail("the write never reached bank 0");
      end

      // read the index with the lane held and check the return
      @(negedge clk);
      crossbar_read_valid = 1'b1;
      crossbar_read_bank = 3'd0;
      crossbar_read_index = index;
      crossbar_read_tag = BYPASS_TAG;
      @(negedge clk);
      crossbar_read_valid = 1'b0;
      seen = 1'b0;
      for (int wait_cycles = 0; wait_cycles < 20 && !seen; wait_cycles++) begin
        @(negedge clk);
        if (crossbar_return_valid && crossbar_return_tag == BYPASS_TAG) begin
          seen = 1'b1;
          expected = {4{lane_value}} ^ 64'({1'b0, index});
          if (crossbar_return_data !== expected) begin
            fail($sformatf("bank 0 read of index %h through the bypass returns %h, expected %h",
                           index, crossbar_return_data, expected));
          end else begin
            $display("deinterleaver_tb: bank 0 index %h returns %h through the bypass", index, crossbar_return_data);
          end
        end
      end
      if (!seen) begin
        fail($sformatf("bank 0 read of index %h never returned in test mode", index));
      end
    end
    test_mode = 1'b0;
    crossbar_write_data = '0;
    crossbar_read_index = '0;
    crossbar_read_tag = '0;
    repeat (4) @(negedge clk);
  endtask

  // drive the deinterleaver
  logic        di_valid = 1'b0;
  logic        di_ready;
  logic [15:0] di_soft = '0;
  logic [2:0]  di_count = 3'd4;
  logic        di_slot_start = 1'b0;
  logic [1:0]  di_mod = MOD_QAM16;
  logic        llr_valid_int;
  logic [7:0]  llr_pair;
  logic        llr_block_start_int;
  logic        evt_block_done;

  deinterleaver dut (
    .clk(clk),
    .rst_n(rst_n),
    .core_rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .di_valid(di_valid),
    .di_ready(di_ready),
    .di_soft(di_soft),
    .di_count(di_count),
    .di_slot_start(di_slot_start),
    .di_mod(di_mod),
    .llr_valid_int(llr_valid_int),
    .llr_pair(llr_pair),
    .llr_block_start_int(llr_block_start_int),
    .evt_block_done(evt_block_done),
    .bist('0),
    .bist_select('0),
    .bist_fail()
  );

  // keep the soft bits of each expected block, in write order
  logic [3:0] expected [MAX_BLOCKS][BLOCK_SOFT_BITS];
  int         blocks_expected = 0;

  // hold soft bit i of the current stream segment
  logic [3:0] segment [BLOCK_SOFT_BITS];

  // fill a segment with small random soft bits
  task automatic draw_segment();
    for (int index = 0; index < BLOCK_SOFT_BITS; index++) begin
      segment[index] = 4'($urandom_range(14)) - 4'd7;
    end
  endtask

  // send soft bits first..last-1 of the segment in beats of `count`
  task automatic send(input int count, input logic [1:0] modulation, input bit slot_start,
                      input int first, input int last, input int gap_percent);
    int  index;
    bit  ready_seen;
    index = first;
    ready_seen = 1'b0;
    while (index < last) begin
      @(negedge clk);
      if (di_valid && ready_seen) begin
        index += count;
        slot_start = 1'b0;
      end
      if (index >= last) begin
        di_valid = 1'b0;
      end else if (di_valid && !ready_seen) begin
        ready_seen = di_ready;
      end else if ($urandom_range(99) < gap_percent) begin
        di_valid = 1'b0;
        ready_seen = di_ready;
      end else begin
        di_valid = 1'b1;
        di_count = 3'(count);
        di_mod = modulation;
        di_slot_start = slot_start;
        di_soft = '0;
        for (int bit_index = 0; bit_index < count; bit_index++) begin
          di_soft[4*bit_index +: 4] = segment[index + bit_index];
        end
        ready_seen = di_ready;
      end
    end
    di_valid = 1'b0;
    di_slot_start = 1'b0;
  endtask

  // measure the waits of the writer, behind the read of an earlier block or not
  // Only the freed rule can refuse beats for long, because the write queue otherwise drains a
  // write every cycle and reads never hold a write.
  localparam int LONG_WAIT = 32;

  int writing_block = -1;
  int refused_run = 0;
  int long_waits_behind_read = 0;
  int long_waits_alone = 0;
  int longest_wait = 0;

  always @(posedge clk) begin
    if (rst_n && di_valid && !di_ready) begin
      refused_run++;
      if (refused_run == LONG_WAIT) begin
        if (block_out < writing_block) begin
          long_waits_behind_read++;
        end else begin
          long_waits_alone++;
        end
      end
      if (refused_run > longest_wait) begin
        longest_wait = refused_run;
      end
    end else begin
      refused_run = 0;
    end
  end

  task automatic start_waits(input int block);
    writing_block = block;
    long_waits_behind_read = 0;
    long_waits_alone = 0;
    longest_wait = 0;
  endtask

  task automatic report_waits();
    $display("deinterleaver_tb: block %0d written by cycle %0d, %0d waits of %0d cycles or more behind an earlier read, %0d without one, longest %0d",
             writing_block, cycle, long_waits_behind_read, LONG_WAIT, long_waits_alone, longest_wait);
  endtask

  // check that the last segment waited for freed tiles, or never waited
  // These print past the cap of fail, because the data errors of a missing interlock come first.
  task automatic require_waits(input bit expected);
    if (expected && long_waits_behind_read == 0) begin
      errors++;
      $display("deinterleaver_tb: ERROR block %0d never waited for the read of block %0d to free its tiles",
               writing_block, writing_block - 1);
    end
    if (!expected && long_waits_behind_read + long_waits_alone != 0) begin
      errors++;
      $display("deinterleaver_tb: ERROR block %0d waited with no tile to free", writing_block);
    end
  endtask

  // send a whole block and expect it
  task automatic send_block(input int count, input logic [1:0] modulation, input bit slot_start,
                            input int gap_percent);
    if (slot_start) begin
      $display("deinterleaver_tb: writing block %0d in beats of %0d, slot start", blocks_expected, count);
    end else begin
      $display("deinterleaver_tb: writing block %0d in beats of %0d", blocks_expected, count);
    end
    draw_segment();
    for (int index = 0; index < BLOCK_SOFT_BITS; index++) begin
      expected[blocks_expected][index] = segment[index];
    end
    start_waits(blocks_expected);
    blocks_expected++;
    send(count, modulation, slot_start, 0, BLOCK_SOFT_BITS, gap_percent);
    report_waits();
  endtask

  // send the start of a block that a later slot start cuts
  task automatic send_cut_block(input int count, input logic [1:0] modulation, input bit slot_start,
                                input int soft_bits, input int gap_percent);
    $display("deinterleaver_tb: writing %0d soft bits of block %0d, then cutting it", soft_bits,
             blocks_expected);
    draw_segment();
    start_waits(blocks_expected);
    send(count, modulation, slot_start, 0, soft_bits, gap_percent);
    report_waits();
  endtask

  // check every pair against the row-order reference
  int pairs_seen = 0;
  int block_out = 0;
  int pair_in_block = 0;
  int block_done_events = 0;

  always @(negedge clk) begin
    if (rst_n && evt_block_done) begin
      block_done_events++;
    end
    if (rst_n && llr_valid_int) begin
      int row;
      int column;
      logic [7:0] expected_pair;
      if (block_out >= blocks_expected) begin
        fail("pair after the last expected block");
      end else begin
        row = pair_in_block / (COLUMNS / 2);
        column = 2 * (pair_in_block % (COLUMNS / 2));
        expected_pair = {expected[block_out][(column + 1) * ROWS + row], expected[block_out][column * ROWS + row]};
        if (pair_in_block == 0) begin
          $display("deinterleaver_tb: reading block %0d at cycle %0d", block_out, cycle);
        end
        if (llr_pair !== expected_pair) begin
          fail($sformatf("block %0d row %0d column %0d: pair %h, expected %h", block_out, row, column,
                         llr_pair, expected_pair));
        end
        if (llr_block_start_int !== (pair_in_block == 0)) begin
          fail($sformatf("block %0d pair %0d: block start %b", block_out, pair_in_block, llr_block_start_int));
        end
      end
      pairs_seen++;
      pair_in_block++;
      if (pair_in_block == PAIRS_PER_BLOCK) begin
        pair_in_block = 0;
        block_out++;
      end
    end
  end

  // stop a hung run
  always @(posedge clk) begin
    if (cycle > WATCHDOG_CYCLES) begin
      $display("deinterleaver_tb: ERROR watchdog at cycle %0d", cycle);
      $display("deinterleaver_tb: FAIL");
      $finish;
    end
  end

  initial begin
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    measure_latency();
    check_bank_bypass();

    // send a 16QAM slot of three whole blocks and a fourth cut in its body
    // Block 0 finds every tile free after the reset. Block 1 and the cut block 3 outrun the read
    // of the block before, so their body writes must wait for its freed tiles.
    send_block(4, MOD_QAM16, 1'b1, 0);
    require_waits(1'b0);
    send_block(4, MOD_QAM16, 1'b0, 20);
    require_waits(1'b1);
    send_block(4, MOD_QAM16, 1'b0, 60);
    send_cut_block(4, MOD_QAM16, 1'b0, 70_000, 30);
    require_waits(1'b1);

    // restart the cut block with a QPSK slot
    send_block(2, MOD_QPSK, 1'b1, 10);
    send_block(2, MOD_QPSK, 1'b0, 0);

    // send a BPSK slot
    send_block(1, MOD_BPSK, 1'b1, 0);

    // cut a slot inside a lane in the head of its first block, and restart it at full rate
    // The restart must keep the freed count of the read of block 5.
    send_cut_block(2, MOD_QPSK, 1'b1, 1_002, 50);
    send_block(4, MOD_QAM16, 1'b1, 0);
    require_waits(1'b1);

    // drain the reads
    wait (block_out == blocks_expected || errors > 20);
    repeat (20) @(negedge clk);

    $display("deinterleaver_tb: %0d blocks, %0d pairs, %0d block-done events, %0d cycles", block_out,
             pairs_seen, block_done_events, cycle);
    if (block_done_events != blocks_expected) begin
      fail($sformatf("%0d block-done events for %0d blocks", block_done_events, blocks_expected));
    end
    if (pairs_seen != blocks_expected * PAIRS_PER_BLOCK) begin
      fail($sformatf("%0d pairs, expected %0d", pairs_seen, blocks_expected * PAIRS_PER_BLOCK));
    end
    if (errors == 0) begin
      $display("deinterleaver_tb: PASS");
    end else begin
      $display("deinterleaver_tb: FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
