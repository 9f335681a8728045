// Scan shift and capture on the routed netlist
`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 4;
  localparam int REPORT_LIMIT = 10;
  localparam int ORDER_CHECKS = 16;

  // pins
  logic core_clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [11:0] link_data = '0;
  wire spi_miso;
  wire irq;
  wire lock;
  wire [7:0] llr_data;
  wire llr_valid;
  wire llr_block_start;
  wire llr_clk;

  demod_chip dut (
    .link_data(link_data),
    .link_valid(1'b0),
    .link_sym_start(1'b0),
    .link_clk(1'b0),
    .spi_sclk(1'b0),
    .spi_cs_n(1'b1),
    .spi_mosi(1'b0),
    .spi_miso(spi_miso),
    .irq(irq),
    .lock(lock),
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .llr_data(llr_data),
    .llr_valid(llr_valid),
    .llr_block_start(llr_block_start),
    .llr_clk(llr_clk)
  );

  // chain lengths from the scan description
  int length [CHAINS];
  int longest = 0;
  int failures = 0;

  task automatic fail(input string message);
    failures++;
    if (failures <= REPORT_LIMIT)
      $display("[%0.3f us] scan: FAIL %s", $realtime / 1000.0, message);
  endtask

  // streams shifted into the chains
  // Three stretches of one chain length each: alternating bits, a walking one at a place of
  // the chain's own, and a 16-bit LFSR seeded by the chain, which runs on for the order check.
  // No two chains carry the same stream.
  bit stream [CHAINS][$];

  task automatic make_streams(input int count);
    logic [15:0] state;
    for (int k = 0; k < CHAINS; k++) begin
      state = 16'hACE1 ^ 16'(k * 16'h1357);
      for (int t = 0; t < count; t++) begin
        if (t < length[k]) begin
          stream[k].push_back(1'((t + k) % 2));
        end else if (t < 2 * length[k]) begin
          stream[k].push_back(t == length[k] + 1 + 37 * k);
        end else begin
          state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
          stream[k].push_back(state[0]);
        end
      end
    end
  endtask

  function automatic logic stream_bit(input int k, input int t);
    return stream[k][t];
  endfunction

  // flop outputs in the description's order
  scan_flops flops();

  function automatic logic flop_q(input int k, input int position);
    case (k)
      0: return flops.chain_0[position];
      1: return flops.chain_1[position];
      2: return flops.chain_2[position];
      default: return flops.chain_3[position];
    endcase
  endfunction

  // test settings from the scan description
  real period_ns;
  real shift_period_ns;
  real capture_period_ns;
  int shift_test_mode;
  int shift_scan_en;
  int shift_rst_n;
  int capture_test_mode;
  int capture_scan_en;

  // run one core_clk cycle from a falling edge
  // The scan inputs change and the outputs are read half a cycle from the rising edge. The
  // netlist runs without delays, so the tester's budgets are left to the timing of each mode.
  task automatic cycle(input logic [3:0] scan_in);
    link_data[3:0] = scan_in;
    #(period_ns / 2);
    core_clk = 1'b1;
    #(period_ns / 2);
    core_clk = 1'b0;
  endtask

  logic [3:0] in_bits;
  logic [3:0] out_bits;
  int first_known [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int masked [CHAINS];
  int ones [CHAINS];
  int output_unknown = 0;
  int shifts;
  bit sram_fed [int];
  string flop_name [int];
  int misplaced [CHAINS];
  string order_path;
  int unknown_file = 0;
  string unknown_path;

  // read which flops capture an SRAM output
  // The macros are not on the chains and start unknown, so those flops may capture an unknown.
  task automatic read_order();
    int fd;
    int k;
    int position;
    int fed;
    string name;
    if (!$value$plusargs("order=%s", order_path)) begin
      fail("no chain order given");
      return;
    end
    fd = $fopen(order_path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot read %s", order_path));
      return;
    end
    while ($fscanf(fd, "%d %d %d %s", k, position, fed, name) == 4) begin
      flop_name[k * 1_000_000 + position] = name;
      if (fed != 0)
        sram_fed[k * 1_000_000 + position] = 1'b1;
    end
    $fclose(fd);
    $display("scan: %0d flops capture logic fed by an SRAM output", sram_fed.num());
  endtask

  // every flop against the bit that the description's order puts there
  // After t shifts, flop p of chain k holds bit t - 1 - p of its stream. Sixteen checks in a row
  // in the LFSR stretch give each position a pattern of its own, so two flops in the wrong order
  // are found wherever they stand.
  task automatic check_order(input int t);
    logic expected;
    for (int k = 0; k < CHAINS; k++)
      for (int position = 0; position < length[k]; position++) begin
        expected = stream_bit(k, t - 1 - position);
        if (flop_q(k, position) !== expected) begin
          misplaced[k]++;
          if (misplaced[k] <= 3)
            fail($sformatf("chain %0d flop %0d (%s) holds %b after %0d shifts, expected %b", k, position,
                           flop_name.exists(k * 1_000_000 + position) ? flop_name[k * 1_000_000 + position] : "?",
                           flop_q(k, position), t, expected));
        end
      end
  endtask

  // other outputs once every flop holds a shifted bit
  task automatic check_outputs(input int t);
    if ($isunknown({spi_miso, irq, lock, llr_data[7:4], llr_valid, llr_block_start})) begin
      output_unknown++;
      if (output_unknown <= 3)
        fail($sformatf("after %0d shifts spi_miso %b irq %b lock %b llr_data[7:4] %b llr_valid %b llr_block_start %b",
                       t, spi_miso, irq, lock, llr_data[7:4], llr_valid, llr_block_start));
    end
  endtask

  // capture patterns and the values that the memory bypass predicts
  // Each capture has a load for every chain, by position, and a list of predicted flops with the
  // memory and bypass bit behind each, or bit -1 for a flop that holds or moves a loaded value.
  int captures = 0;
  string load_bits [int];
  logic expected [int];
  int expected_memory [int];
  int expected_bit [int];
  string memory_name [int];
  int memory_flops [int];
  bit memory_seen [int];
  int memory_checked [int];
  int memory_differ [int];
  int kept_checked = 0;
  int kept_differ = 0;
  int loaded_wrong [CHAINS];
  int differ [CHAINS];
  string patterns_path;

  function automatic int capture_key(input int capture, input int k, input int position);
    return (capture * CHAINS + k) * 1_000_000 + position;
  endfunction

  task automatic read_patterns();
    int fd;
    int capture;
    int k;
    int position;
    int value;
    int memory;
    int bit_index;
    string word;
    string text;
    if (!$value$plusargs("patterns=%s", patterns_path)) begin
      fail("no capture patterns given");
      return;
    end
    fd = $fopen(patterns_path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot read %s", patterns_path));
      return;
    end
    while ($fscanf(fd, "%s", word) == 1) begin
      if (word == "captures" && $fscanf(fd, "%d", captures) == 1) begin
      end else if (word == "memory" && $fscanf(fd, "%d %s", memory, text) == 2) begin
        memory_name[memory] = text;
        memory_flops[memory] = 0;
        memory_checked[memory] = 0;
        memory_differ[memory] = 0;
      end else if (word == "load" && $fscanf(fd, "%d %d %s", capture, k, text) == 3) begin
        if (k < 0 || k >= CHAINS || text.len() != length[k])
          fail($sformatf("load %0d of chain %0d has %0d bits", capture, k, text.len()));
        load_bits[capture * CHAINS + k] = text;
      end else if (word == "expect"
                   && $fscanf(fd, "%d %d %d %d %d %d", capture, k, position, value, memory, bit_index) == 6) begin
        expected[capture_key(capture, k, position)] = 1'(value);
        expected_memory[capture_key(capture, k, position)] = memory;
        expected_bit[capture_key(capture, k, position)] = bit_index;
        if (bit_index >= 0 && !memory_seen.exists((memory * CHAINS + k) * 1_000_000 + position)) begin
          memory_seen[(memory * CHAINS + k) * 1_000_000 + position] = 1'b1;
          memory_flops[memory]++;
        end
      end else begin
        fail($sformatf("cannot read %s at %s", patterns_path, word));
        break;
      end
    end
    $fclose(fd);
    if (captures < 1 || load_bits.num() != captures * CHAINS)
      fail($sformatf("%s holds %0d loads for %0d captures", patterns_path, load_bits.num(), captures));
    $display("scan: %0d captures with %0d predicted bits from %s", captures, expected.num(), patterns_path);
  endtask

  function automatic logic load_bit(input int capture, input int k, input int position);
    return load_bits[capture * CHAINS + k][position] == "1";
  endfunction

  // every flop against its load, just before the capture
  task automatic check_load(input int capture);
    for (int k = 0; k < CHAINS; k++)
      for (int position = 0; position < length[k]; position++)
        if (flop_q(k, position) !== load_bit(capture, k, position)) begin
          loaded_wrong[k]++;
          if (loaded_wrong[k] <= 3)
            fail($sformatf("load %0d: chain %0d flop %0d (%s) holds %b, expected %b", capture, k, position,
                           name_of(k, position), flop_q(k, position), load_bit(capture, k, position)));
        end
  endtask

  function automatic string name_of(input int k, input int position);
    return flop_name.exists(k * 1_000_000 + position) ? flop_name[k * 1_000_000 + position] : "?";
  endfunction

  // one unloaded bit of a capture against its prediction, or else for an unknown
  task automatic check_unload(input int capture, input int k, input int position, input logic value);
    int key;
    int memory;
    key = capture_key(capture, k, position);
    if (value === 1'b1)
      ones[k]++;
    if (unknown_file != 0 && $isunknown(value))
      $fdisplay(unknown_file, "%0d %0d %0d", capture, k, position);
    if (expected.exists(key)) begin
      memory = expected_memory[key];
      if (expected_bit[key] < 0) begin
        kept_checked++;
        if (value !== expected[key]) begin
          kept_differ++;
          differ[k]++;
          fail($sformatf("capture %0d: chain %0d flop %0d (%s) captured %b, the load predicts %b", capture, k, position,
                         name_of(k, position), value, expected[key]));
        end
      end else begin
        memory_checked[memory]++;
        if (value !== expected[key]) begin
          memory_differ[memory]++;
          differ[k]++;
          fail($sformatf("capture %0d: chain %0d flop %0d (%s) captured %b, bit %0d of the bypass of %s predicts %b",
                         capture, k, position, name_of(k, position), value, expected_bit[key], memory_name[memory],
                         expected[key]));
        end
      end
    end else if ($isunknown(value)) begin
      if (sram_fed.exists(k * 1_000_000 + position)) begin
        masked[k]++;
      end else begin
        unknown[k]++;
        if (unknown[k] <= 3)
          fail($sformatf("capture %0d: chain %0d flop %0d (%s) captured %b", capture, k, position, name_of(k, position),
                         value));
      end
    end
  endtask

  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k]) || length[k] <= 0) begin
        $display("scan: FAIL no length for chain %0d", k);
        $error("scan: chain lengths missing");
        $finish;
      end
      if (length[k] > longest)
        longest = length[k];
      first_known[k] = -1;
      mismatches[k] = 0;
      misplaced[k] = 0;
      unknown[k] = 0;
      masked[k] = 0;
      ones[k] = 0;
      loaded_wrong[k] = 0;
      differ[k] = 0;
    end
    if (!$value$plusargs("shift_period=%f", shift_period_ns) || !$value$plusargs("capture_period=%f", capture_period_ns)
        || !$value$plusargs("shift_test_mode=%d", shift_test_mode) || !$value$plusargs("shift_scan_en=%d", shift_scan_en)
        || !$value$plusargs("shift_rst_n=%d", shift_rst_n) || !$value$plusargs("capture_test_mode=%d", capture_test_mode)
        || !$value$plusargs("capture_scan_en=%d", capture_scan_en)) begin
      $display("scan: FAIL the test settings are missing");
      $error("scan: test settings missing");
      $finish;
    end
    read_order();
    read_patterns();
    period_ns = shift_period_ns;
    test_mode = 1'(shift_test_mode);
    scan_en = 1'(shift_scan_en);
    rst_n = 1'(shift_rst_n);
    $display("scan: chain lengths %0d %0d %0d %0d, test_mode %0d, scan_en %0d, rst_n %0d, core_clk period %0.1f ns",
             length[0], length[1], length[2], length[3], test_mode, scan_en, rst_n, period_ns);

    // shift three chain lengths from the unknown power-up state
    // Cycle t shows the bit shifted in at t - length after t rising edges; before that the
    // output holds the power-up state and must still be unknown.
    shifts = 3 * longest + ORDER_CHECKS;
    make_streams(shifts);
    #(period_ns / 2);
    for (int t = 0; t < shifts; t++) begin
      for (int k = 0; k < CHAINS; k++)
        in_bits[k] = stream_bit(k, t);
      out_bits = llr_data[3:0];
      for (int k = 0; k < CHAINS; k++) begin
        if (first_known[k] < 0 && !$isunknown(out_bits[k]))
          first_known[k] = t;
        if (t >= length[k] && out_bits[k] !== stream_bit(k, t - length[k])) begin
          mismatches[k]++;
          if (mismatches[k] <= 3)
            fail($sformatf("chain %0d after %0d shifts shows %b, expected %b", k, t, out_bits[k],
                           stream_bit(k, t - length[k])));
        end
      end
      if (t >= longest)
        check_outputs(t);
      if (t >= 3 * longest)
        check_order(t);
      cycle(in_bits);
      if ((t + 1) % 1000 == 0)
        $display("[%0.3f us] scan: %0d of %0d shifts", $realtime / 1000.0, t + 1, shifts);
    end
    $display("scan: other outputs unknown in %0d of %0d cycles after the first chain length", output_unknown,
             shifts - longest);
    for (int k = 0; k < CHAINS; k++) begin
      $display("scan: chain %0d first known output after %0d shifts (length %0d), %0d mismatches in %0d checked bits",
               k, first_known[k], length[k], mismatches[k], shifts - length[k]);
      $display("scan: chain %0d order checked %0d times on %0d flops, %0d flop values differ from the description",
               k, ORDER_CHECKS, length[k], misplaced[k]);
      if (first_known[k] != length[k])
        fail($sformatf("chain %0d shows its first known bit after %0d shifts, not %0d", k, first_known[k], length[k]));
    end

    // load, capture and unload each pattern
    // The load of each capture shifts out the one before it. A chain shorter than the longest
    // takes its load after some filler bits, which fall off its end. Each unknown bit is listed
    // by capture, chain and position, scan input first, for diagnosis.
    if ($value$plusargs("unknown=%s", unknown_path))
      unknown_file = $fopen(unknown_path, "w");
    for (int capture = 0; capture <= captures; capture++) begin
      for (int t = 0; t < longest; t++) begin
        out_bits = llr_data[3:0];
        for (int k = 0; k < CHAINS; k++) begin
          if (capture > 0 && t < length[k])
            check_unload(capture - 1, k, length[k] - 1 - t, out_bits[k]);
          in_bits[k] = capture < captures && longest - 1 - t < length[k] ? load_bit(capture, k, longest - 1 - t) : 1'b0;
        end
        cycle(in_bits);
      end
      if (capture == captures)
        break;
      check_load(capture);

      // capture in the capture mode's settings
      test_mode = 1'(capture_test_mode);
      scan_en = 1'(capture_scan_en);
      period_ns = capture_period_ns;
      cycle(4'b0000);
      test_mode = 1'(shift_test_mode);
      scan_en = 1'(shift_scan_en);
      period_ns = shift_period_ns;
    end
    if (unknown_file != 0)
      $fclose(unknown_file);
    $display("[%0.3f us] scan: %0d captures with test_mode %0d, scan_en %0d, core_clk period %0.1f ns",
             $realtime / 1000.0, captures, capture_test_mode, capture_scan_en, capture_period_ns);

    // summaries by chain and by memory
    for (int k = 0; k < CHAINS; k++)
      $display("scan: chain %0d loaded %0d captures with %0d flops wrong, unloaded %0d captured bits, %0d ones, %0d differ from the prediction, %0d unknown from SRAM outputs, %0d unknown elsewhere",
               k, captures, loaded_wrong[k], captures * length[k], ones[k], differ[k], masked[k], unknown[k]);
    foreach (memory_name[memory]) begin
      $display("scan: %s bypass feeds %0d predicted flops, %0d bits compared, %0d differ",
               memory_name[memory], memory_flops[memory], memory_checked[memory], memory_differ[memory]);
      if (memory_checked[memory] == 0)
        fail($sformatf("no capture compares a bit of the bypass of %s", memory_name[memory]));
    end
    $display("scan: %0d bits predicted from the load compared, %0d differ", kept_checked, kept_differ);

    // report
    if (failures > 0) begin
      $display("scan: FAIL %0d failures", failures);
      $error("scan: %0d failures", failures);
    end else begin
      $display("scan: PASS");
    end
    $finish;
  end

endmodule

// bond pads have no function in simulation
module bondpad_70x70 (
  inout pad
);
endmodule
