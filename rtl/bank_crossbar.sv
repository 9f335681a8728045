// Deinterleaver bank crossbar
module bank_crossbar
  import demod_pkg::*;
#(
  parameter int TAG_WIDTH = 3
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       core_rst_n,
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic                       write_valid,
  input  logic [2:0]                 write_bank,
  input  logic [BANK_ADDR_WIDTH-1:0] write_index,
  input  logic [15:0]                write_data,
  input  logic [1:0]                 write_lane,
  input  logic                       read_valid,
  input  logic [2:0]                 read_bank,
  input  logic [BANK_ADDR_WIDTH-1:0] read_index,
  input  logic [TAG_WIDTH-1:0]       read_tag,
  output logic                       return_valid,
  output logic [63:0]                return_data,
  output logic [TAG_WIDTH-1:0]       return_tag,
  input  bist_bus_t                  bist,
  input  logic [BANK_COUNT-1:0]      bist_select,
  output logic [BANK_COUNT-1:0]      bist_fail
);

  // Pad the request path with spine stages so that every bank returns exactly BANK_LATENCY
  // cycles after the address register. The other four stages are the bank row, the macro,
  // the capture row and the output register, and the request is the narrowest place to pad.
  localparam int SPINE_STAGES = BANK_LATENCY - 4;
  localparam int TRACK_STAGES = 3;

  // register the requests in the crossbar address register
  logic                       address_write_valid;
  logic [2:0]                 address_write_bank;
  logic [BANK_ADDR_WIDTH-1:0] address_write_index;
  logic [15:0]                address_write_data;
  logic [1:0]                 address_write_lane;
  logic                       address_read_valid;
  logic [2:0]                 address_read_bank;
  logic [BANK_ADDR_WIDTH-1:0] address_read_index;
  logic [TAG_WIDTH-1:0]       address_read_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_write_valid <= 1'b0;
      address_read_valid <= 1'b0;
    end else begin
      address_write_valid <= write_valid;
      address_read_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    address_write_bank <= write_bank;
    address_write_index <= write_index;
    address_write_data <= write_data;
    address_write_lane <= write_lane;
    address_read_bank <= read_bank;
    address_read_index <= read_index;
    address_read_tag <= read_tag;
  end

  // decode bank selects and the lane mask
  logic [BANK_COUNT-1:0] address_write_select;
  logic [BANK_COUNT-1:0] address_read_select;
  logic [3:0]            address_write_mask;

  always_comb begin
    for (int bank = 0; bank < BANK_COUNT; bank++) begin
      address_write_select[bank] = address_write_valid && (address_write_bank == 3'(bank));
      address_read_select[bank] = address_read_valid && (address_read_bank == 3'(bank));
    end
    for (int lane = 0; lane < 4; lane++) begin
      address_write_mask[lane] = (address_write_lane == 2'(lane));
    end
  end

  // pass the spine stages
  logic [BANK_COUNT-1:0]      spine_write_select [SPINE_STAGES];
  logic [BANK_ADDR_WIDTH-1:0] spine_write_index [SPINE_STAGES];
  logic [15:0]                spine_write_data [SPINE_STAGES];
  logic [3:0]                 spine_write_mask [SPINE_STAGES];
  logic [BANK_COUNT-1:0]      spine_read_select [SPINE_STAGES];
  logic [BANK_ADDR_WIDTH-1:0] spine_read_index [SPINE_STAGES];
  logic [TAG_WIDTH-1:0]       spine_read_tag [SPINE_STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < SPINE_STAGES; stage++) begin
        spine_write_select[stage] <= '0;
        spine_read_select[stage] <= '0;
      end
    end else begin
      spine_write_select[0] <= address_write_select;
      spine_read_select[0] <= address_read_select;
      for (int stage = 1; stage < SPINE_STAGES; stage++) begin
        spine_write_select[stage] <= spine_write_select[stage-1];
        spine_read_select[stage] <= spine_read_select[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    spine_write_index[0] <= address_write_index;
    spine_write_data[0] <= address_write_data;
    spine_write_mask[0] <= address_write_mask;
    spine_read_index[0] <= address_read_index;
    spine_read_tag[0] <= address_read_tag;
    for (int stage = 1; stage < SPINE_STAGES; stage++) begin
      spine_write_index[stage] <= spine_write_index[stage-1];
      spine_write_data[stage] <= spine_write_data[stage-1];
      spine_write_mask[stage] <= spine_write_mask[stage-1];
      spine_read_index[stage] <= spine_read_index[stage-1];
      spine_read_tag[stage] <= spine_read_tag[stage-1];
    end
  end

  // drive the bank register rows at the pin edges
  logic                       bank_men [BANK_COUNT];
  logic                       bank_wen [BANK_COUNT];
  logic                       bank_ren [BANK_COUNT];
  logic [BANK_ADDR_WIDTH-1:0] bank_addr [BANK_COUNT];
  logic [15:0]                bank_data [BANK_COUNT];
  logic [3:0]                 bank_mask [BANK_COUNT];
  logic [63:0]                bank_din [BANK_COUNT];
  logic [63:0]                bank_bm [BANK_COUNT];
  logic [63:0]                bank_dout [BANK_COUNT];
  logic [63:0]                bank_dout_q [BANK_COUNT];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int bank = 0; bank < BANK_COUNT; bank++) begin
        bank_men[bank] <= 1'b0;
        bank_wen[bank] <= 1'b0;
        bank_ren[bank] <= 1'b0;
      end
    end else begin
      for (int bank = 0; bank < BANK_COUNT; bank++) begin
        bank_men[bank] <= spine_write_select[SPINE_STAGES-1][bank] | spine_read_select[SPINE_STAGES-1][bank];
        bank_wen[bank] <= spine_write_select[SPINE_STAGES-1][bank];
        bank_ren[bank] <= spine_read_select[SPINE_STAGES-1][bank];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANK_COUNT; bank++) begin
      if (spine_write_select[SPINE_STAGES-1][bank]) begin
        bank_addr[bank] <= spine_write_index[SPINE_STAGES-1];
      end else begin
        bank_addr[bank] <= spine_read_index[SPINE_STAGES-1];
      end
      bank_data[bank] <= spine_write_data[SPINE_STAGES-1];
      bank_mask[bank] <= spine_write_mask[SPINE_STAGES-1];
    end
  end

  // fan the lane out to its 16 bits at the pins
  always_comb begin
    for (int bank = 0; bank < BANK_COUNT; bank++) begin
      bank_din[bank] = {4{bank_data[bank]}};
      for (int lane = 0; lane < 4; lane++) begin
        bank_bm[bank][16*lane +: 16] = {16{bank_mask[bank][lane]}};
      end
    end
  end

  // connect the macros
  sram_2048x64 u_dint_bank0 (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .men(bank_men[0]),
    .wen(bank_wen[0]),
    .ren(bank_ren[0]),
    .addr(bank_addr[0]),
    .din(bank_din[0]),
    .bm(bank_bm[0]),
    .dout(bank_dout[0]),
    .dout_q(bank_dout_q[0]),
    .bist(bist),
    .bist_select(bist_select[0]),
    .bist_fail(bist_fail[0])
  );

  sram_2048x64 u_dint_bank1 (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .men(bank_men[1]),
    .wen(bank_wen[1]),
    .ren(bank_ren[1]),
    .addr(bank_addr[1]),
    .din(bank_din[1]),
    .bm(bank_bm[1]),
    .dout(bank_dout[1]),
    .dout_q(bank_dout_q[1]),
    .bist(bist),
    .bist_select(bist_select[1]),
    .bist_fail(bist_fail[1])
  );

  sram_2048x64 u_dint_bank2 (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .men(bank_men[2]),
    .wen(bank_wen[2]),
    .ren(bank_ren[2]),
    .addr(bank_addr[2]),
    .din(bank_din[2]),
    .bm(bank_bm[2]),
    .dout(bank_dout[2]),
    .dout_q(bank_dout_q[2]),
    .bist(bist),
    .bist_select(bist_select[2]),
    .bist_fail(bist_fail[2])
  );

  sram_2048x64 u_dint_bank3 (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .men(bank_men[3]),
    .wen(bank_wen[3]),
    .ren(bank_ren[3]),
    .addr(bank_addr[3]),
    .din(bank_din[3]),
    .bm(bank_bm[3]),
    .dout(bank_dout[3]),
    .dout_q(bank_dout_q[3]),
    .bist(bist),
    .bist_select(bist_select[3]),
    .bist_fail(bist_fail[3])
  );

  sram_2048x64 u_dint_bank4 (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .men(bank_men[4]),
    .wen(bank_wen[4]),
    .ren(bank_ren[4]),
    .addr(bank_addr[4]),
    .din(bank_din[4]),
    .bm(bank_bm[4]),
    .dout(bank_dout[4]),
    .dout_q(bank_dout_q[4]),
    .bist(bist),
    .bist_select(bist_select[4]),
    .bist_fail(bist_fail[4])
  );

  // capture every bank output at its pin edge
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANK_COUNT; bank++) begin
      bank_dout_q[bank] <= bank_dout[bank];
    end
  end

  // track reads from the bank row to the capture row
  logic [BANK_COUNT-1:0] track_select [TRACK_STAGES];
  logic [TAG_WIDTH-1:0]  track_tag [TRACK_STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < TRACK_STAGES; stage++) begin
        track_select[stage] <= '0;
      end
    end else begin
      track_select[0] <= spine_read_select[SPINE_STAGES-1];
      for (int stage = 1; stage < TRACK_STAGES; stage++) begin
        track_select[stage] <= track_select[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    track_tag[0] <= spine_read_tag[SPINE_STAGES-1];
    for (int stage = 1; stage < TRACK_STAGES; stage++) begin
      track_tag[stage] <= track_tag[stage-1];
    end
  end

  // select the returning bank into the crossbar output register
  logic [63:0] return_mux;

  always_comb begin
    return_mux = '0;
    for (int bank = 0; bank < BANK_COUNT; bank++) begin
      return_mux = return_mux | ({64{track_select[TRACK_STAGES-1][bank]}} & bank_dout_q[bank]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= |track_select[TRACK_STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    return_data <= return_mux;
    return_tag <= track_tag[TRACK_STAGES-1];
  end

  // check for one access per bank and cycle
  assert property (@(posedge clk) disable iff (!rst_n)
    !(address_write_valid && address_read_valid && address_write_bank == address_read_bank));

  // check the return of every read
  // The data are compared with the bank's A_DOUT two edges earlier, so a late return or one from
  // another bank fails even when its tag matches. The compare is exact in four states, because
  // an unwritten word reads as unknown.
  bank0_latency: assert property (@(posedge clk) disable iff (!rst_n)
    $past(address_read_select[0], BANK_LATENCY) |-> return_valid
      && return_tag == $past(address_read_tag, BANK_LATENCY) && return_data === $past(bank_dout[0], 2));
  bank1_latency: assert property (@(posedge clk) disable iff (!rst_n)
    $past(address_read_select[1], BANK_LATENCY) |-> return_valid
      && return_tag == $past(address_read_tag, BANK_LATENCY) && return_data === $past(bank_dout[1], 2));
  bank2_latency: assert property (@(posedge clk) disable iff (!rst_n)
    $past(address_read_select[2], BANK_LATENCY) |-> return_valid
      && return_tag == $past(address_read_tag, BANK_LATENCY) && return_data === $past(bank_dout[2], 2));
  bank3_latency: assert property (@(posedge clk) disable iff (!rst_n)
    $past(address_read_select[3], BANK_LATENCY) |-> return_valid
      && return_tag == $past(address_read_tag, BANK_LATENCY) && return_data === $past(bank_dout[3], 2));
  bank4_latency: assert property (@(posedge clk) disable iff (!rst_n)
    $past(address_read_select[4], BANK_LATENCY) |-> return_valid
      && return_tag == $past(address_read_tag, BANK_LATENCY) && return_data === $past(bank_dout[4], 2));

  // count the checked reads of each bank
  bank0_checked: cover property (@(posedge clk) disable iff (!rst_n) $past(address_read_select[0], BANK_LATENCY));
  bank1_checked: cover property (@(posedge clk) disable iff (!rst_n) $past(address_read_select[1], BANK_LATENCY));
  bank2_checked: cover property (@(posedge clk) disable iff (!rst_n) $past(address_read_select[2], BANK_LATENCY));
  bank3_checked: cover property (@(posedge clk) disable iff (!rst_n) $past(address_read_select[3], BANK_LATENCY));
  bank4_checked: cover property (@(posedge clk) disable iff (!rst_n) $past(address_read_select[4], BANK_LATENCY));

  // see a read issued beside a write to another bank
  read_beside_write: cover property (@(posedge clk) disable iff (!rst_n)
    address_read_valid && address_write_valid && address_read_bank != address_write_bank);

endmodule
