// Register file
module reg_file (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        spi_cs_n,
  output logic        armed,
  input  logic        wr_toggle,
  input  logic [6:0]  wr_addr,
  input  logic [7:0]  wr_data,
  input  logic        rd_toggle,
  input  logic [6:0]  rd_addr,
  output logic [7:0]  rd_hold,
  input  logic        lock,
  input  logic        evt_slot_start,
  input  logic        evt_block_done,
  input  logic        evt_lock_lost,
  input  logic        evt_overflow,
  input  logic        evt_seq_error,
  input  logic [5:0]  slot,
  input  logic [5:0]  symbol,
  input  logic [1:0]  mod_current,
  output logic        link_reset,
  output logic        datapath_reset,
  output logic [1:0]  mod_next,
  output logic [1:0]  avg_depth,
  output logic [4:0]  llr_scale,
  output logic [11:0] scramble_init,
  output logic        irq,
  output logic        bist_start,
  output logic [9:0]  bist_mask,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_overlap,
  input  logic [9:0]  bist_fail
);

  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_CTRL = 7'h01;
  localparam logic [6:0] ADDR_MOD_NEXT = 7'h02;
  localparam logic [6:0] ADDR_AVG_DEPTH = 7'h03;
  localparam logic [6:0] ADDR_LLR_SCALE = 7'h04;
  localparam logic [6:0] ADDR_SCRAMBLE_INIT_LO = 7'h05;
  localparam logic [6:0] ADDR_SCRAMBLE_INIT_HI = 7'h06;
  localparam logic [6:0] ADDR_IRQ_ENABLE = 7'h07;
  localparam logic [6:0] ADDR_STATUS = 7'h08;
  localparam logic [6:0] ADDR_LOCK = 7'h09;
  localparam logic [6:0] ADDR_SLOT = 7'h0A;
  localparam logic [6:0] ADDR_SYMBOL = 7'h0B;
  localparam logic [6:0] ADDR_MOD_CURRENT = 7'h0C;
  localparam logic [6:0] ADDR_BIST_MASK = 7'h0D;
  localparam logic [6:0] ADDR_BIST_CTRL = 7'h0E;
  localparam logic [6:0] ADDR_BIST_STATUS = 7'h0F;
  localparam logic [6:0] ADDR_BIST_FAIL_LO = 7'h10;
  localparam logic [6:0] ADDR_BIST_FAIL_HI = 7'h11;
  localparam logic [6:0] ADDR_REVISION = 7'h12;

  localparam logic [7:0] CHIP_ID = 8'hC5;

  logic       cs_high;
  logic       wr_sync;
  logic       wr_seen;
  logic       wr_strobe;
  logic       rd_sync;
  logic       rd_seen;
  logic       rd_strobe;
  logic [1:0] ctrl;
  logic [5:0] irq_enable;
  logic [5:0] status;
  logic [5:0] status_events;
  logic [5:0] status_clear;
  logic       bist_done_seen;
  logic [7:0] revision;
  logic [7:0] read_value;
  logic [7:0] bist_mask_low;
  logic [1:0] bist_mask_high;
  logic       bist_ctrl_write;

  // synchronize the SPI side
  sync_2ff u_cs_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(spi_cs_n),
    .q(cs_high)
  );

  sync_2ff u_wr_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(wr_toggle),
    .q(wr_sync)
  );

  sync_2ff u_rd_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(rd_toggle),
    .q(rd_sync)
  );

  // arm the SPI frame logic once spi_cs_n is seen high
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (cs_high) begin
      armed <= 1'b1;
    end
  end

  // detect toggle edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_seen <= 1'b0;
      rd_seen <= 1'b0;
    end else begin
      wr_seen <= wr_sync;
      rd_seen <= rd_sync;
    end
  end

  assign wr_strobe = wr_sync ^ wr_seen;
  assign rd_strobe = rd_sync ^ rd_seen;

  // write the configuration registers
  // The SPI address and data have been stable since the toggle, two core cycles before wr_strobe.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl <= 2'b00;
      mod_next <= 2'd2;
      avg_depth <= 2'd2;
      llr_scale <= 5'd24;
      scramble_init <= 12'h001;
      irq_enable <= '0;
    end else if (wr_strobe) begin
      case (wr_addr)
        ADDR_CTRL: ctrl <= wr_data[1:0];
        ADDR_MOD_NEXT: mod_next <= wr_data[1:0];
        ADDR_AVG_DEPTH: avg_depth <= wr_data[1:0];
        ADDR_LLR_SCALE: llr_scale <= wr_data[4:0];
        ADDR_SCRAMBLE_INIT_LO: scramble_init[7:0] <= wr_data;
        ADDR_SCRAMBLE_INIT_HI: scramble_init[11:8] <= wr_data[3:0];
        ADDR_IRQ_ENABLE: irq_enable <= wr_data[5:0];
        default: ;
      endcase
    end
  end

  assign link_reset = ctrl[0];
  assign datapath_reset = ctrl[1];

  // write the memory test mask and start
  // A write during a test is dropped, so the mask that the test took stays readable.
  assign bist_ctrl_write = wr_strobe && wr_addr == ADDR_BIST_CTRL && !bist_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_mask_low <= '0;
      bist_mask_high <= '0;
    end else if (wr_strobe && !bist_busy) begin
      if (wr_addr == ADDR_BIST_MASK) begin
        bist_mask_low <= wr_data;
      end
      if (wr_addr == ADDR_BIST_CTRL) begin
        bist_mask_high <= wr_data[1:0];
      end
    end
  end

  // The start takes the high mask bits of its own write, on the edge that loads them.
  assign bist_start = bist_ctrl_write && wr_data[7];
  assign bist_mask = {bist_ctrl_write ? wr_data[1:0] : bist_mask_high, bist_mask_low};

  // find the end of a memory test
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_done_seen <= 1'b0;
    end else begin
      bist_done_seen <= bist_done;
    end
  end

  // collect status events
  // An event in the cycle of a write-one-to-clear keeps its bit set.
  assign status_events = {bist_done && !bist_done_seen, evt_seq_error, evt_overflow, evt_lock_lost, evt_block_done, evt_slot_start};
  assign status_clear = (wr_strobe && wr_addr == ADDR_STATUS) ? wr_data[5:0] : 6'b000000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | status_events;
    end
  end

  // raise the interrupt
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(status & irq_enable);
    end
  end

  // read REVISION from its straps
  revision_straps u_revision (
    .revision(revision)
  );

  // select the read value
  always_comb begin
    case (rd_addr)
      ADDR_ID: read_value = CHIP_ID;
      ADDR_CTRL: read_value = {6'b000000, ctrl};
      ADDR_MOD_NEXT: read_value = {6'b000000, mod_next};
      ADDR_AVG_DEPTH: read_value = {6'b000000, avg_depth};
      ADDR_LLR_SCALE: read_value = {3'b000, llr_scale};
      ADDR_SCRAMBLE_INIT_LO: read_value = scramble_init[7:0];
      ADDR_SCRAMBLE_INIT_HI: read_value = {4'b0000, scramble_init[11:8]};
      ADDR_IRQ_ENABLE: read_value = {2'b00, irq_enable};
      ADDR_STATUS: read_value = {2'b00, status};
      ADDR_LOCK: read_value = {7'b0000000, lock};
      ADDR_SLOT: read_value = {2'b00, slot};
      ADDR_SYMBOL: read_value = {2'b00, symbol};
      ADDR_MOD_CURRENT: read_value = {6'b000000, mod_current};
      ADDR_BIST_MASK: read_value = bist_mask_low;
      ADDR_BIST_CTRL: read_value = {6'b000000, bist_mask_high};
      ADDR_BIST_STATUS: read_value = {5'b00000, bist_overlap, bist_busy, bist_done};
      ADDR_BIST_FAIL_LO: read_value = bist_fail[7:0];
      ADDR_BIST_FAIL_HI: read_value = {6'b000000, bist_fail[9:8]};
      ADDR_REVISION: read_value = revision;
      default: read_value = 8'h00;
    endcase
  end

  // load the read holding register
  // It stays unchanged until the next read request, well past the 16th spi_sclk edge that samples it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_hold <= '0;
    end else if (rd_strobe) begin
      rd_hold <= read_value;
    end
  end

endmodule
