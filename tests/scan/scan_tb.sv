// Scan shift and capture on the placed netlist
`timescale 1ns/1ps

module scan_tb;

  localparam real HALF_NS = 25.0;
  localparam int CHAINS = 4;
  localparam int REPORT_LIMIT = 10;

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

  // chain lengths from the layout's report
  int length [CHAINS];
  int longest = 0;
  int failures = 0;

  task automatic fail(input string message);
    failures++;
    if (failures <= REPORT_LIMIT)
      $display("[%0.3f us] scan: FAIL %s", $realtime / 1000.0, message);
  endtask

  // bit t of the stream shifted into chain k
  // Three stretches of one chain length each: alternating bits, a walking one at a place of
  // the chain's own, and a 16-bit LFSR seeded by the chain. No two chains carry the same stream.
  function automatic logic stream_bit(input int k, input int t);
    logic [15:0] state;
    int n;
    if (t < length[k])
      return 1'((t + k) % 2);
    if (t < 2 * length[k])
      return 1'(t == length[k] + 1 + 37 * k);
    state = 16'hACE1 ^ 16'(k * 16'h1357);
    n = t - 2 * length[k];
    for (int i = 0; i <= n; i++)
      state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
    return state[0];
  endfunction

  // run one core_clk cycle from a falling edge
  // The scan inputs change and the outputs are read half a cycle from the rising edge, as a
  // tester would at 20 MHz.
  task automatic cycle(input logic [3:0] scan_in);
    link_data[3:0] = scan_in;
    #(HALF_NS);
    core_clk = 1'b1;
    #(HALF_NS);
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
    while ($fscanf(fd, "%d %d %d %s", k, position, fed, name) == 4)
      if (fed != 0)
        sram_fed[k * 1_000_000 + position] = 1'b1;
    $fclose(fd);
    $display("scan: %0d flops capture logic fed by an SRAM output", sram_fed.num());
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
      unknown[k] = 0;
      masked[k] = 0;
      ones[k] = 0;
    end
    read_order();
    $display("scan: chain lengths %0d %0d %0d %0d, test_mode 1, scan_en 1, core_clk at 20 MHz",
             length[0], length[1], length[2], length[3]);

    // shift three chain lengths from the unknown power-up state
    // Cycle t shows the bit shifted in at t - length after t rising edges; before that the
    // output holds the power-up state and must still be unknown.
    shifts = 3 * longest;
    #(HALF_NS);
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
      cycle(in_bits);
      if ((t + 1) % 1000 == 0)
        $display("[%0.3f us] scan: %0d of %0d shifts", $realtime / 1000.0, t + 1, shifts);
    end
    $display("scan: other outputs unknown in %0d of %0d cycles after the first chain length", output_unknown,
             shifts - longest);
    for (int k = 0; k < CHAINS; k++) begin
      $display("scan: chain %0d first known output after %0d shifts (length %0d), %0d mismatches in %0d checked bits",
               k, first_known[k], length[k], mismatches[k], shifts - length[k]);
      if (first_known[k] != length[k])
        fail($sformatf("chain %0d shows its first known bit after %0d shifts, not %0d", k, first_known[k], length[k]));
    end

    // capture once with scan_en low
    scan_en = 1'b0;
    cycle(4'b0000);
    scan_en = 1'b1;
    $display("[%0.3f us] scan: captured with scan_en 0", $realtime / 1000.0);

    // shift the captured state out and look for unknown bits
    // Each unknown bit is listed by chain and position, scan input first, for diagnosis.
    if ($value$plusargs("unknown=%s", unknown_path))
      unknown_file = $fopen(unknown_path, "w");
    for (int t = 0; t < longest; t++) begin
      out_bits = llr_data[3:0];
      for (int k = 0; k < CHAINS; k++) begin
        if (t < length[k]) begin
          if ($isunknown(out_bits[k])) begin
            if (unknown_file != 0)
              $fdisplay(unknown_file, "%0d %0d", k, length[k] - 1 - t);
            if (sram_fed.exists(k * 1_000_000 + length[k] - 1 - t)) begin
              masked[k]++;
            end else begin
              unknown[k]++;
              if (unknown[k] <= 3)
                fail($sformatf("chain %0d flop %0d captured %b", k, length[k] - 1 - t, out_bits[k]));
            end
          end else if (out_bits[k]) begin
            ones[k]++;
          end
        end
      end
      cycle(4'b0000);
    end
    if (unknown_file != 0)
      $fclose(unknown_file);
    for (int k = 0; k < CHAINS; k++)
      $display("scan: chain %0d unloaded %0d captured bits, %0d ones, %0d unknown from SRAM outputs, %0d unknown elsewhere",
               k, length[k], ones[k], masked[k], unknown[k]);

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
