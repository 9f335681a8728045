// Unknown-state check from reset
`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_HALF_NS = 5.88;
  localparam real LINK_HALF_NS = 5.0;
  localparam real LINK_PHASE_NS = 3.37;
  localparam real SCLK_HALF_NS = 50.0;
  localparam real RST_LOW_NS = 150.0;
  localparam real SPI_AFTER_RST_NS = 1000.0;
  localparam real LINK_AFTER_RST_NS = 2000.0;
  localparam real READ_INTERVAL_NS = 200_000.0;
  localparam int REPORT_LIMIT = 3;

  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_CTRL = 7'h01;
  localparam logic [6:0] REG_MOD_NEXT = 7'h02;
  localparam logic [6:0] REG_IRQ_ENABLE = 7'h07;
  localparam logic [6:0] REG_STATUS = 7'h08;
  localparam logic [6:0] REG_LOCK = 7'h09;
  localparam logic [6:0] REG_SLOT = 7'h0A;
  localparam logic [6:0] REG_SYMBOL = 7'h0B;
  localparam logic [6:0] REG_MOD_CURRENT = 7'h0C;

  // pins
  // rst_n starts unknown, so that its step to 0 is a falling edge for every asynchronous reset.
  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic rst_n = 1'bx;
  logic [11:0] link_data = '0;
  logic link_valid = 1'b0;
  logic link_sym_start = 1'b0;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  wire spi_miso;
  wire irq;
  wire lock;
  wire [7:0] llr_data;
  wire llr_valid;
  wire llr_block_start;
  wire llr_clk;

  demod_chip dut (
    .link_data(link_data),
    .link_valid(link_valid),
    .link_sym_start(link_sym_start),
    .link_clk(link_clk),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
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

  // clocks
  always #(CORE_HALF_NS) core_clk = ~core_clk;

  initial begin
    #(LINK_PHASE_NS);
    forever #(LINK_HALF_NS) link_clk = ~link_clk;
  end

  // run state
  bit checking = 1'b0;
  int failures = 0;
  int unknown_cycles [string];
  longint checked_cycles = 0;
  longint llr_words = 0;
  longint block_starts = 0;

  task automatic fail(input string message);
    failures++;
    $display("[%0.3f us] xcheck: FAIL %s", $realtime / 1000.0, message);
  endtask

  // count the cycles in which an output is unknown, and show the first few
  task automatic check_known(input string name, input logic [7:0] value, input int width = 1);
    if ($isunknown(value)) begin
      if (!unknown_cycles.exists(name))
        unknown_cycles[name] = 0;
      unknown_cycles[name]++;
      failures++;
      if (unknown_cycles[name] <= REPORT_LIMIT)
        $display("[%0.3f us] xcheck: FAIL %s is %s", $realtime / 1000.0, name,
                 (width == 1) ? $sformatf("%b", value[0]) : $sformatf("%b", value));
    end
  endtask

  // check the control outputs in the middle of every core cycle
  always @(negedge core_clk) begin
    if (checking) begin
      checked_cycles++;
      check_known("llr_valid", 8'(llr_valid));
      check_known("llr_block_start", 8'(llr_block_start));
      check_known("irq", 8'(irq));
      check_known("lock", 8'(lock));
      check_known("spi_miso", 8'(spi_miso));
      check_known("llr_clk", 8'(llr_clk));
      if (llr_block_start === 1'b1)
        block_starts++;
      if (llr_valid === 1'b1) begin
        if (llr_words == 0)
          $display("[%0.3f us] xcheck: first LLR pair, llr_block_start %b", $realtime / 1000.0, llr_block_start);
        llr_words++;
        check_known("llr_data while llr_valid is 1", llr_data, 8);
      end
    end
  end

  // SPI host, mode 0, most significant bit first
  // spi_miso is also taken just before each rising edge, so that the sampled byte is checked too.
  task automatic spi_frame(input logic [23:0] bits, input int edges, output logic [7:0] data);
    data = 8'h00;
    spi_cs_n = 1'b0;
    spi_mosi = bits[23];
    #(SCLK_HALF_NS);
    for (int e = 1; e <= edges; e++) begin
      if (e >= 17)
        data[24 - e] = spi_miso;
      spi_sclk = 1'b1;
      #(SCLK_HALF_NS);
      spi_sclk = 1'b0;
      spi_mosi = (e < 24) ? bits[23 - e] : 1'b0;
      #(SCLK_HALF_NS);
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(2 * SCLK_HALF_NS);
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [7:0] value);
    logic [7:0] unused;
    spi_frame({1'b1, address, value, 8'h00}, 16, unused);
    $display("[%0.3f us] xcheck: wrote %02h to register %02h", $realtime / 1000.0, value, address);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [7:0] value);
    spi_frame({1'b0, address, 16'h0000}, 24, value);
    $display("[%0.3f us] xcheck: read %02h from register %02h", $realtime / 1000.0, value, address);
    if ($isunknown(value))
      fail($sformatf("register %02h reads %b", address, value));
  endtask

  // link words from a case stream
  // Words are driven just after a rising link_clk edge and taken at the next one.
  task automatic play_link(input string path, input int count, output int played);
    int fd;
    int word;
    played = 0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
    while (played < count && $fscanf(fd, "%h", word) == 1) begin
      @(posedge link_clk);
      #(1.0);
      link_valid = 1'b1;
      link_sym_start = word[12];
      link_data = word[11:0];
      played++;
    end
    $fclose(fd);
    @(posedge link_clk);
    #(1.0);
    link_valid = 1'b0;
    link_sym_start = 1'b0;
    link_data = '0;
    if (played < count)
      fail($sformatf("%s holds only %0d words", path, played));
  endtask

  // run
  string link_path = "tests/cases/a.link.hex";
  int link_words = 200_000;
  logic [7:0] value;
  int played;
  bit playing = 1'b0;
  realtime release_time;

  initial begin
    void'($value$plusargs("link=%s", link_path));
    void'($value$plusargs("words=%d", link_words));

    // reset with every register and memory unknown
    #(1.0);
    rst_n = 1'b0;
    @(negedge core_clk);
    checking = 1'b1;
    $display("[%0.3f us] xcheck: rst_n low, checking from here", $realtime / 1000.0);
    #(RST_LOW_NS);
    rst_n = 1'b1;
    release_time = $realtime;
    $display("[%0.3f us] xcheck: rst_n high", $realtime / 1000.0);

    // read the identifier and the reset state
    #(release_time + SPI_AFTER_RST_NS - $realtime);
    spi_read(REG_ID, value);
    if (value !== 8'hC5)
      fail($sformatf("ID reads %02h, expected c5", value));
    spi_read(REG_CTRL, value);
    spi_read(REG_STATUS, value);
    spi_read(REG_LOCK, value);
    spi_write(REG_IRQ_ENABLE, 8'h1F);

    // send link words from the first header on, and read the position while they arrive
    if ($realtime < release_time + LINK_AFTER_RST_NS)
      #(release_time + LINK_AFTER_RST_NS - $realtime);
    $display("[%0.3f us] xcheck: sending %0d link words from %s", $realtime / 1000.0, link_words, link_path);
    playing = 1'b1;
    fork
      begin
        play_link(link_path, link_words, played);
        playing = 1'b0;
        $display("[%0.3f us] xcheck: sent %0d link words", $realtime / 1000.0, played);
      end
      while (playing) begin
        #(READ_INTERVAL_NS);
        if (playing) begin
          spi_read(REG_SYMBOL, value);
          spi_read(REG_STATUS, value);
        end
      end
    join

    // read the status after the words
    spi_read(REG_STATUS, value);
    spi_read(REG_SLOT, value);
    spi_read(REG_SYMBOL, value);
    spi_read(REG_MOD_CURRENT, value);
    spi_read(REG_MOD_NEXT, value);
    spi_read(REG_LOCK, value);
    spi_write(REG_STATUS, 8'h1F);
    spi_read(REG_STATUS, value);
    #(2000.0);

    // report
    checking = 1'b0;
    $display("[%0.3f us] xcheck: %0d core cycles checked, %0d with llr_valid high, %0d with llr_block_start high, %0d failures",
             $realtime / 1000.0, checked_cycles, llr_words, block_starts, failures);
    foreach (unknown_cycles[name])
      $display("xcheck: %s unknown in %0d cycles", name, unknown_cycles[name]);
    if (failures > 0 || checked_cycles == 0) begin
      $display("xcheck: FAIL");
      $error("xcheck: %0d unknown values after reset", failures);
    end else begin
      $display("xcheck: PASS");
    end
    $finish;
  end

  // stop a hung run
  // The limit allows for the link words and 1 ms more.
  initial begin
    int words = 200_000;
    void'($value$plusargs("words=%d", words));
    #(LINK_AFTER_RST_NS + 2.0 * LINK_HALF_NS * words + 1_000_000.0);
    $display("xcheck: FAIL time-out");
    $error("xcheck: time-out");
    $finish;
  end

endmodule
