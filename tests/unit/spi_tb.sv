// SPI and register file unit test
`timescale 1ns / 1ps

module spi_tb;

  localparam realtime CORE_HALF = 5.88;
  localparam realtime LINK_HALF = 5.0;
  localparam realtime SCLK_HALF = 50.0;
  localparam realtime FRAME_GAP = 150.0;

  localparam int REGISTER_COUNT = 19;
  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_CTRL = 7'h01;
  localparam logic [6:0] ADDR_LLR_SCALE = 7'h04;
  localparam logic [6:0] ADDR_SCRAMBLE_INIT_HI = 7'h06;
  localparam logic [6:0] ADDR_IRQ_ENABLE = 7'h07;
  localparam logic [6:0] ADDR_STATUS = 7'h08;
  localparam logic [6:0] ADDR_LOCK = 7'h09;
  localparam logic [6:0] ADDR_SLOT = 7'h0A;
  localparam logic [6:0] ADDR_SYMBOL = 7'h0B;
  localparam logic [6:0] ADDR_MOD_CURRENT = 7'h0C;

  // reset values and writable bits, by address
  localparam logic [7:0] RESET_VALUE [REGISTER_COUNT] = '{
    8'hC5, 8'h00, 8'h02, 8'h02, 8'h18, 8'h01, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00,
    8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h03
  };
  localparam logic [7:0] WRITE_MASK [REGISTER_COUNT] = '{
    8'h00, 8'h03, 8'h03, 8'h03, 8'h1F, 8'hFF, 8'h0F, 8'h3F, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00,
    8'hFF, 8'h03, 8'h00, 8'h00, 8'h00, 8'h00
  };

  localparam logic [7:0] PATTERNS [4] = '{8'hFF, 8'h00, 8'hA5, 8'h5A};

  logic        core_clk = 1'b0;
  logic        link_clk = 1'b0;
  logic        spi_sclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        spi_miso;

  logic        armed;
  logic        wr_toggle;
  logic [6:0]  wr_addr;
  logic [7:0]  wr_data;
  logic        rd_toggle;
  logic [6:0]  rd_addr;
  logic [7:0]  rd_hold;

  logic        core_rst_n;
  logic        datapath_rst_n;
  logic        link_rst_n;
  logic        link_reset;
  logic        datapath_reset;
  logic        sorter_lock = 1'b0;
  logic        lock;
  logic        evt_lock_lost;
  logic        irq;

  logic [4:0]  event_pulse = '0;
  logic [4:0]  event_on_strobe = '0;
  logic [4:0]  events;
  logic        bist_done_level = 1'b0;
  logic        bist_done_on_strobe = 1'b0;
  logic        bist_done;
  logic [5:0]  slot = '0;
  logic [5:0]  symbol = '0;
  logic [1:0]  mod_current = '0;
  logic [1:0]  mod_next;
  logic [1:0]  avg_depth;
  logic [4:0]  llr_scale;
  logic [11:0] scramble_init;

  logic [7:0]  model [REGISTER_COUNT];
  int          errors = 0;

  // design under test
  spi_slave u_spi_slave (
    .sclk(spi_sclk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .armed(armed),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .wr_toggle(wr_toggle),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .rd_toggle(rd_toggle),
    .rd_addr(rd_addr),
    .rd_hold(rd_hold)
  );

  reg_file u_reg_file (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .spi_cs_n(spi_cs_n),
    .armed(armed),
    .wr_toggle(wr_toggle),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .rd_toggle(rd_toggle),
    .rd_addr(rd_addr),
    .rd_hold(rd_hold),
    .lock(lock),
    .evt_slot_start(events[0]),
    .evt_block_done(events[1]),
    .evt_lock_lost(evt_lock_lost),
    .evt_overflow(events[3]),
    .evt_seq_error(events[4]),
    .slot(slot),
    .symbol(symbol),
    .mod_current(mod_current),
    .link_reset(link_reset),
    .datapath_reset(datapath_reset),
    .mod_next(mod_next),
    .avg_depth(avg_depth),
    .llr_scale(llr_scale),
    .scramble_init(scramble_init),
    .irq(irq),
    .bist_start(),
    .bist_mask(),
    .bist_busy(1'b0),
    .bist_done(bist_done),
    .bist_overlap(1'b0),
    .bist_fail('0)
  );

  demod_ctrl u_ctrl (
    .core_clk(core_clk),
    .link_clk(link_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .link_reset(link_reset),
    .datapath_reset(datapath_reset),
    .bist_hold(1'b0),
    .sorter_lock(sorter_lock),
    .core_rst_n(core_rst_n),
    .datapath_rst_n(datapath_rst_n),
    .link_rst_n(link_rst_n),
    .evt_lock_lost(evt_lock_lost),
    .lock(lock)
  );

  // Events can be forced into the cycle of a register write, to test that an event beats a clear.
  assign events = event_pulse | (event_on_strobe & {5{u_reg_file.wr_strobe}});
  assign bist_done = bist_done_level | (bist_done_on_strobe & u_reg_file.wr_strobe);

  // run the clocks apart
  initial begin
    #3.1;
    forever #(CORE_HALF) core_clk = ~core_clk;
  end

  always #(LINK_HALF) link_clk = ~link_clk;

  // give up on a hang
  initial begin
    #20ms;
    $display("spi_tb: FAIL (watchdog)");
    $finish;
  end

  task automatic fail(input string text);
    errors++;
    $display("spi_tb: error at %0d ns: %s", $time, text);
  endtask

  // clock one frame and sample spi_miso at every rising edge
  // early_release raises spi_cs_n 10 ns after the last rising edge, with spi_sclk still high.
  // A release_edge above zero releases rst_n after that many edges.
  task automatic spi_frame(input logic [31:0] bits, input int edges, input bit early_release,
                           input int release_edge, output logic [32:0] sampled);
    sampled = '0;
    spi_cs_n = 1'b0;
    for (int edge_number = 1; edge_number <= edges; edge_number++) begin
      spi_mosi = bits[32 - edge_number];
      #(SCLK_HALF);
      sampled[edge_number] = spi_miso;
      spi_sclk = 1'b1;
      if (edge_number == edges && early_release) begin
        #10.0;
        spi_cs_n = 1'b1;
        #(SCLK_HALF - 10.0);
        spi_sclk = 1'b0;
      end else begin
        #(SCLK_HALF);
        spi_sclk = 1'b0;
      end
      if (edge_number == release_edge) begin
        rst_n = 1'b1;
      end
    end
    #(SCLK_HALF);
    sampled[0] = spi_miso;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(FRAME_GAP);
    if (spi_miso !== 1'b0) begin
      fail("spi_miso not low between frames");
    end
  endtask

  task automatic spi_write(input logic [6:0] addr, input logic [7:0] data, input bit early_release = 1'b0);
    logic [32:0] sampled;
    spi_frame({1'b1, addr, data, 16'h0000}, 16, early_release, 0, sampled);
    if (sampled !== '0) begin
      fail($sformatf("spi_miso active during a write to 0x%02h", addr));
    end
    if (int'(addr) < REGISTER_COUNT && addr != ADDR_STATUS) begin
      model[addr[4:0]] = (model[addr[4:0]] & ~WRITE_MASK[addr[4:0]]) | (data & WRITE_MASK[addr[4:0]]);
    end
  endtask

  task automatic spi_read(input logic [6:0] addr, output logic [7:0] data);
    logic [32:0] sampled;
    spi_frame({1'b0, addr, 8'hA5, 16'h5AFF}, 24, 1'b0, 0, sampled);
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      data[7 - bit_index] = sampled[17 + bit_index];
    end
    if (sampled[16:1] !== '0 || sampled[0] !== 1'b0) begin
      fail($sformatf("spi_miso active outside the data byte reading 0x%02h", addr));
    end
  endtask

  task automatic expect_register(input logic [6:0] addr, input logic [7:0] expected);
    logic [7:0] data;
    spi_read(addr, data);
    if (data !== expected) begin
      fail($sformatf("register 0x%02h read 0x%02h, expected 0x%02h", addr, data, expected));
    end
  endtask

  task automatic expect_all_registers();
    for (int addr = 0; addr < REGISTER_COUNT; addr++) begin
      if (addr != int'(ADDR_STATUS)) begin
        expect_register(7'(addr), model[addr]);
      end
    end
  endtask

  task automatic expect_outputs();
    if (link_reset !== model[1][0] || datapath_reset !== model[1][1]) begin
      fail("CTRL levels differ from the register");
    end
    if (mod_next !== model[2][1:0] || avg_depth !== model[3][1:0] || llr_scale !== model[4][4:0]) begin
      fail("MOD_NEXT, AVG_DEPTH or LLR_SCALE outputs differ from the registers");
    end
    if (scramble_init !== {model[6][3:0], model[5]}) begin
      fail("SCRAMBLE_INIT output differs from the registers");
    end
  endtask

  task automatic reset_model();
    for (int addr = 0; addr < REGISTER_COUNT; addr++) begin
      model[addr] = RESET_VALUE[addr];
    end
  endtask

  task automatic pulse_events(input logic [4:0] bits);
    @(negedge core_clk);
    event_pulse = bits;
    @(negedge core_clk);
    event_pulse = '0;
  endtask

  task automatic drop_lock();
    @(negedge core_clk);
    sorter_lock = 1'b1;
    repeat (3) @(negedge core_clk);
    sorter_lock = 1'b0;
    repeat (2) @(negedge core_clk);
  endtask

  // run the cases
  initial begin
    logic [7:0]  data;
    logic [32:0] sampled;
    logic        rd_toggle_before;

    $display("spi_tb: power-on reset");
    reset_model();
    #200.3;
    rst_n = 1'b1;
    #100.0;

    $display("spi_tb: write in the first frame after rst_n");
    spi_write(ADDR_LLR_SCALE, 8'h0B);
    expect_register(ADDR_LLR_SCALE, 8'h0B);
    expect_outputs();

    $display("spi_tb: reset values");
    rst_n = 1'b0;
    #100.0;
    rst_n = 1'b1;
    reset_model();
    #100.0;
    expect_all_registers();
    expect_register(ADDR_STATUS, 8'h00);
    expect_register(7'h13, 8'h00);
    expect_register(7'h7F, 8'h00);
    expect_outputs();

    $display("spi_tb: write and read every register");
    foreach (PATTERNS[pattern]) begin
      for (int addr = 0; addr < REGISTER_COUNT; addr++) begin
        if (addr != int'(ADDR_STATUS)) begin
          spi_write(7'(addr), PATTERNS[pattern]);
          expect_register(7'(addr), model[addr]);
          expect_outputs();
        end
      end
      expect_all_registers();
    end

    $display("spi_tb: writes to unused addresses");
    spi_write(7'h13, 8'hFF);
    spi_write(7'h40, 8'hFF);
    spi_write(7'h7F, 8'hFF);
    expect_all_registers();
    expect_register(7'h13, 8'h00);
    expect_register(7'h40, 8'h00);

    $display("spi_tb: CTRL reset levels");
    spi_write(ADDR_CTRL, 8'h01);
    #100.0;
    if (link_rst_n !== 1'b0 || datapath_rst_n !== 1'b1 || core_rst_n !== 1'b1) begin
      fail("LINK_RESET does not hold the link domain alone in reset");
    end
    spi_write(ADDR_CTRL, 8'h02);
    #100.0;
    if (link_rst_n !== 1'b1 || datapath_rst_n !== 1'b0 || core_rst_n !== 1'b1) begin
      fail("DATAPATH_RESET does not hold the datapath alone in reset");
    end
    expect_all_registers();
    spi_write(ADDR_CTRL, 8'h00);
    #100.0;
    if (link_rst_n !== 1'b1 || datapath_rst_n !== 1'b1) begin
      fail("resets not released after CTRL cleared");
    end

    $display("spi_tb: status read-only registers");
    slot = 6'h2A;
    symbol = 6'h15;
    mod_current = 2'd3;
    expect_register(ADDR_SLOT, 8'h2A);
    expect_register(ADDR_SYMBOL, 8'h15);
    expect_register(ADDR_MOD_CURRENT, 8'h03);
    slot = '0;
    symbol = '0;
    mod_current = '0;
    @(negedge core_clk);
    sorter_lock = 1'b1;
    expect_register(ADDR_LOCK, 8'h01);
    if (lock !== 1'b1) begin
      fail("lock pin low while LOCK reads 1");
    end
    spi_write(ADDR_LOCK, 8'h00);
    spi_write(ADDR_ID, 8'h00);
    expect_register(ADDR_LOCK, 8'h01);
    expect_register(ADDR_ID, 8'hC5);
    @(negedge core_clk);
    sorter_lock = 1'b0;
    expect_register(ADDR_LOCK, 8'h00);
    expect_register(ADDR_STATUS, 8'h04);

    $display("spi_tb: STATUS write one to clear");
    pulse_events(5'b11011);
    expect_register(ADDR_STATUS, 8'h1F);
    spi_write(ADDR_STATUS, 8'h05);
    expect_register(ADDR_STATUS, 8'h1A);
    spi_write(ADDR_STATUS, 8'h1A);
    expect_register(ADDR_STATUS, 8'h00);

    $display("spi_tb: event in the cycle of a clear");
    pulse_events(5'b11011);
    event_on_strobe = 5'b10001;
    spi_write(ADDR_STATUS, 8'h1F);
    event_on_strobe = '0;
    expect_register(ADDR_STATUS, 8'h11);
    spi_write(ADDR_STATUS, 8'h1F);
    expect_register(ADDR_STATUS, 8'h00);

    $display("spi_tb: interrupt");
    spi_write(ADDR_IRQ_ENABLE, 8'h02);
    pulse_events(5'b11001);
    drop_lock();
    repeat (2) @(negedge core_clk);
    if (irq !== 1'b0) begin
      fail("irq raised by a disabled event");
    end
    pulse_events(5'b00010);
    repeat (2) @(negedge core_clk);
    if (irq !== 1'b1) begin
      fail("irq not raised by an enabled event");
    end
    spi_write(ADDR_STATUS, 8'h02);
    if (irq !== 1'b0) begin
      fail("irq not cleared with its status bit");
    end
    spi_write(ADDR_IRQ_ENABLE, 8'h10);
    if (irq !== 1'b1) begin
      fail("irq not raised when a pending bit is enabled");
    end
    spi_write(ADDR_STATUS, 8'h1F);
    spi_write(ADDR_IRQ_ENABLE, 8'h00);
    if (irq !== 1'b0) begin
      fail("irq left high");
    end

    $display("spi_tb: BIST_DONE on the rise of DONE");
    @(negedge core_clk);
    bist_done_level = 1'b1;
    @(negedge core_clk);
    if (u_reg_file.status !== 6'h20) begin
      fail("STATUS[5] not set in the cycle after DONE rose");
    end
    expect_register(ADDR_STATUS, 8'h20);
    spi_write(ADDR_STATUS, 8'h1F);
    expect_register(ADDR_STATUS, 8'h20);
    spi_write(ADDR_STATUS, 8'h20);
    expect_register(ADDR_STATUS, 8'h00);
    @(negedge core_clk);
    bist_done_level = 1'b0;
    pulse_events(5'b00001);
    expect_register(ADDR_STATUS, 8'h01);
    spi_write(ADDR_STATUS, 8'h01);

    $display("spi_tb: BIST_DONE in the cycle of its clear");
    bist_done_on_strobe = 1'b1;
    spi_write(ADDR_STATUS, 8'h3F);
    bist_done_on_strobe = 1'b0;
    expect_register(ADDR_STATUS, 8'h20);

    $display("spi_tb: BIST_DONE interrupt");
    spi_write(ADDR_IRQ_ENABLE, 8'h1F);
    if (irq !== 1'b0) begin
      fail("irq raised by BIST_DONE without its enable");
    end
    spi_write(ADDR_IRQ_ENABLE, 8'h20);
    if (irq !== 1'b1) begin
      fail("irq not raised when BIST_DONE is enabled while set");
    end
    spi_write(ADDR_STATUS, 8'h20);
    if (irq !== 1'b0) begin
      fail("irq not cleared with BIST_DONE");
    end
    spi_write(ADDR_IRQ_ENABLE, 8'h00);

    $display("spi_tb: spi_cs_n raised 10 ns after the last edge of a write");
    for (int step = 0; step < 12; step++) begin
      #1.0;
      spi_write(ADDR_SCRAMBLE_INIT_HI, 8'(step + 1), 1'b1);
      expect_register(ADDR_SCRAMBLE_INIT_HI, 8'(step + 1));
      expect_outputs();
    end

    $display("spi_tb: extra bits after a write");
    spi_frame({1'b1, ADDR_LLR_SCALE, 8'h07, 8'h81, 8'hFF}, 32, 1'b0, 0, sampled);
    model[4] = 8'h07;
    if (sampled !== '0) begin
      fail("spi_miso active during a long write");
    end
    expect_all_registers();

    $display("spi_tb: rst_n released in a write frame");
    rst_n = 1'b0;
    #100.0;
    reset_model();
    rd_toggle_before = rd_toggle;
    spi_frame({1'b1, ADDR_LLR_SCALE, 8'h05, 16'h0000}, 16, 1'b0, 4, sampled);
    if (wr_toggle !== 1'b0) begin
      fail("write toggle moved in a frame cut by rst_n");
    end
    expect_all_registers();

    $display("spi_tb: rst_n released in a read frame");
    rst_n = 1'b0;
    #100.0;
    rd_toggle_before = rd_toggle;
    spi_frame({1'b0, ADDR_ID, 8'h00, 16'h0000}, 24, 1'b0, 5, sampled);
    if (sampled !== '0) begin
      fail("spi_miso active in a read frame cut by rst_n");
    end
    if (rd_toggle !== rd_toggle_before) begin
      fail("read toggle moved in a frame cut by rst_n");
    end
    spi_write(ADDR_CTRL, 8'h02);
    expect_all_registers();
    spi_write(ADDR_CTRL, 8'h00);

    if (errors == 0) begin
      $display("spi_tb: PASS");
    end else begin
      $display("spi_tb: FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
