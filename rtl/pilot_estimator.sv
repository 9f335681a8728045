// Pilot estimator and time interpolation
module pilot_estimator
  import demod_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         est_valid,
  output logic         est_ready,
  input  logic [1:0]   est_kind,
  input  logic [8:0]   est_index,
  input  logic [51:0]  est_value,
  input  logic [5:0]   est_symbol,
  input  logic         est_slot_start,
  input  logic         est_restart,
  input  logic [11:0]  est_cut_words,
  input  logic [1:0]   est_mod,
  input  logic [1:0]   est_avg_depth,
  output logic         grid_valid,
  input  logic         grid_ready,
  output logic [127:0] grid_data,
  output logic         grid_first,
  output logic         grid_last,
  output logic         grid_abort,
  output logic [11:0]  grid_skip,
  output logic [5:0]   grid_symbol,
  output logic         grid_slot_start,
  output logic [1:0]   grid_mod,
  input  bist_bus_t    bist,
  input  logic [1:0]   bist_select,
  output logic [1:0]   bist_fail
);

  localparam logic [1:0] KIND_PILOT = 2'd0;
  localparam logic [1:0] KIND_START = 2'd1;
  localparam logic [1:0] KIND_END = 2'd2;

  localparam logic [8:0] LAST_PILOT = 9'(SCATTERED_PILOTS - 1);
  localparam logic [5:0] LAST_SYMBOL = 6'(SYMBOLS_PER_SLOT - 1);
  localparam logic [11:0] SYMBOL_WORDS = 12'(DATA_PER_SYMBOL);
  localparam int GRID_DEPTH = 4;
  localparam int ITEM_WIDTH = 140;

  // averaging state
  logic         init_even;
  logic         init_odd;

  // grid owed for the last complete symbol
  logic         owed_valid;
  logic         owed_begun;
  logic [5:0]   tag_symbol;
  logic         tag_slot_start;
  logic [1:0]   tag_mod;

  // symbol-52 read pass
  logic         pass_active;
  logic [8:0]   pass_index;
  logic [2:0]   pass_stage;
  logic [2:0]   pass_first;
  logic [2:0]   pass_last;

  // abort waiting for its place in the grid stream
  logic         abort_pending;
  logic [11:0]  abort_skip;
  logic [11:0]  skip_add;

  // pilot update sequence
  logic [3:0]   pilot_stage;
  logic [8:0]   update_index;
  logic         update_phase;
  logic [1:0]   update_shift;
  logic         update_init;
  logic         update_grid;
  logic         update_from_new;
  logic [51:0]  update_y;

  // history port registers
  logic         port_men;
  logic         port_wen;
  logic         port_ren;
  logic [8:0]   port_addr;
  logic [63:0]  port_bm;
  logic [63:0]  port_din [2];
  logic [63:0]  history_dout [2];

  // datapath registers
  logic [127:0] history_word;
  logic [16:0]  step [4];
  logic [15:0]  updated [4];

  logic [2:0]   credits;
  logic         credit_ok;
  logic         pilot_busy;
  logic         pass_clear;
  logic         item_pilot;
  logic         item_start;
  logic         item_end;
  logic         take;
  logic         issue_pilot;
  logic         issue_pass;
  logic         issue_abort;
  logic         push_pilot;
  logic         push_pass;
  logic         push;
  logic         pop;
  logic [ITEM_WIDTH-1:0] push_item;
  logic [ITEM_WIDTH-1:0] out_item;
  logic [127:0] pilot_grid;
  logic [15:0]  own_old [4];
  logic [15:0]  other [4];
  logic [15:0]  estimate [4];
  logic [15:0]  new_value [4];
  logic [15:0]  mean_value [4];

  logic         y_clk;
  logic         word_clk;
  logic         step_clk;
  logic         updated_clk;

  // accept an item when its work can start
  assign item_pilot = est_kind == KIND_PILOT;
  assign item_start = est_kind == KIND_START;
  assign item_end = est_kind == KIND_END;
  assign pilot_busy = |pilot_stage[3:0];
  assign credit_ok = credits != 3'd0;
  assign pass_clear = ~pass_active | (est_index < pass_index);

  always_comb begin
    if (item_pilot) begin
      est_ready = ~pilot_busy & pass_clear & (~owed_valid | (credit_ok & ~abort_pending));
    end else if (item_start) begin
      est_ready = ~pilot_busy & ~(abort_pending & ~pass_active);
    end else if (item_end) begin
      est_ready = ~pilot_busy & ~pass_active & (pass_stage == 3'd0) & ~abort_pending;
    end else begin
      est_ready = 1'b1;
    end
  end

  assign take = est_valid & est_ready;
  assign issue_pilot = take & item_pilot;
  assign issue_abort = abort_pending & ~pass_active & (pass_stage == 3'd0) & ~pilot_busy & credit_ok;
  assign issue_pass = pass_active & ~pilot_busy & ~issue_pilot & credit_ok;

  // count free grid items
  assign pop = grid_valid & grid_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= 3'(GRID_DEPTH);
    end else begin
      credits <= credits - 3'(issue_pilot & owed_valid) - 3'(issue_pass) - 3'(issue_abort) + 3'(pop);
    end
  end

  // track owed grids, aborts and phase starts
  assign skip_add = est_cut_words + ((owed_valid & ~owed_begun) ? SYMBOL_WORDS : 12'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_even <= 1'b0;
      init_odd <= 1'b0;
      owed_valid <= 1'b0;
      owed_begun <= 1'b0;
      tag_symbol <= 6'd0;
      tag_slot_start <= 1'b0;
      tag_mod <= 2'd0;
      abort_pending <= 1'b0;
      abort_skip <= 12'd0;
    end else begin
      if (take & item_start & est_restart) begin
        init_even <= 1'b0;
        init_odd <= 1'b0;
        owed_valid <= 1'b0;
        if (owed_valid | (est_cut_words != 12'd0) | abort_pending) begin
          abort_pending <= 1'b1;
          abort_skip <= (abort_pending ? abort_skip : 12'd0) + skip_add;
        end
      end else if (issue_abort) begin
        abort_pending <= 1'b0;
      end

      if (take & item_end) begin
        if (est_symbol[0]) begin
          init_odd <= 1'b1;
        end else begin
          init_even <= 1'b1;
        end
        if (est_symbol != LAST_SYMBOL) begin
          owed_valid <= 1'b1;
          owed_begun <= 1'b0;
        end
        tag_symbol <= est_symbol;
        tag_slot_start <= est_slot_start;
        tag_mod <= est_mod;
      end

      if (issue_pilot & owed_valid) begin
        owed_begun <= 1'b1;
        if (est_index == LAST_PILOT) begin
          owed_valid <= 1'b0;
        end
      end
    end
  end

  // run the read pass after the last symbol of a slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
      pass_index <= 9'd0;
      pass_stage <= 3'd0;
      pass_first <= 3'd0;
      pass_last <= 3'd0;
    end else begin
      if (take & item_end & (est_symbol == LAST_SYMBOL)) begin
        pass_active <= 1'b1;
        pass_index <= 9'd0;
      end else if (issue_pass) begin
        pass_index <= pass_index + 9'd1;
        if (pass_index == LAST_PILOT) begin
          pass_active <= 1'b0;
        end
      end
      pass_stage <= {pass_stage[1:0], issue_pass};
      pass_first <= {pass_first[1:0], issue_pass & (pass_index == 9'd0)};
      pass_last <= {pass_last[1:0], issue_pass & (pass_index == LAST_PILOT)};
    end
  end

  // start a pilot update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_stage <= 4'd0;
      update_index <= 9'd0;
      update_phase <= 1'b0;
      update_shift <= 2'd0;
      update_init <= 1'b0;
      update_grid <= 1'b0;
      update_from_new <= 1'b0;
    end else begin
      pilot_stage <= {pilot_stage[2:0], issue_pilot};
      if (issue_pilot) begin
        update_index <= est_index;
        update_phase <= est_symbol[0];
        update_shift <= est_avg_depth;
        update_init <= est_symbol[0] ? init_odd : init_even;
        update_grid <= owed_valid;
        update_from_new <= tag_symbol == 6'd0;
      end
    end
  end

  clock_gate u_y_gate (
    .clk(clk),
    .enable(issue_pilot),
    .test_enable(scan_en),
    .gated_clk(y_clk)
  );

  always_ff @(posedge y_clk) begin
    update_y <= est_value;
  end

  // drive the history port
  // Every macro input comes straight from a register to keep the pin paths short.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_men <= 1'b0;
      port_wen <= 1'b0;
      port_ren <= 1'b0;
      port_addr <= 9'd0;
      port_bm <= 64'd0;
    end else begin
      port_men <= issue_pilot | issue_pass | pilot_stage[3];
      port_wen <= pilot_stage[3];
      port_ren <= issue_pilot | issue_pass;
      if (issue_pilot) begin
        port_addr <= est_index;
      end else if (issue_pass) begin
        port_addr <= pass_index;
      end else begin
        port_addr <= update_index;
      end
      port_bm <= update_phase ? {{32{1'b1}}, {32{1'b0}}} : {{32{1'b0}}, {32{1'b1}}};
    end
  end

  assign port_din[0] = {updated[1], updated[0], updated[1], updated[0]};
  assign port_din[1] = {updated[3], updated[2], updated[3], updated[2]};

  sram_512x64 u_pilot_hist0 (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .men(port_men),
    .wen(port_wen),
    .ren(port_ren),
    .addr(port_addr),
    .din(port_din[0]),
    .bm(port_bm),
    .dout(history_dout[0]),
    .bist(bist),
    .bist_select(bist_select[0]),
    .bist_fail(bist_fail[0])
  );

  sram_512x64 u_pilot_hist1 (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .men(port_men),
    .wen(port_wen),
    .ren(port_ren),
    .addr(port_addr),
    .din(port_din[1]),
    .bm(port_bm),
    .dout(history_dout[1]),
    .bist(bist),
    .bist_select(bist_select[1]),
    .bist_fail(bist_fail[1])
  );

  // capture the history word
  clock_gate u_word_gate (
    .clk(clk),
    .enable(pilot_stage[1] | pass_stage[1]),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    history_word <= {history_dout[1], history_dout[0]};
  end

  // split the lanes (a0 I, a0 Q, a1 I, a1 Q)
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    localparam int BASE = 64 * (lane / 2) + 16 * (lane % 2);

    logic [15:0] even_value;
    logic [15:0] odd_value;
    logic [15:0] step_mean;

    assign even_value = history_word[BASE +: 16];
    assign odd_value = history_word[BASE + 32 +: 16];
    assign own_old[lane] = update_phase ? odd_value : even_value;
    assign other[lane] = update_phase ? even_value : odd_value;
    assign estimate[lane] = {update_y[13*lane +: 13], 3'b000};

    // The sums are exact in 16 bits because each lies between the old average and the estimate.
    // Halving the step once more gives the mean of the averages before and after the update.
    assign step_mean = 16'($signed(step[lane]) >>> 1);
    assign new_value[lane] = update_init ? own_old[lane] + step[lane][15:0] : estimate[lane];
    assign mean_value[lane] = own_old[lane] + step_mean;
  end

  // compute the averaging step (e - A) >>> k
  clock_gate u_step_gate (
    .clk(clk),
    .enable(pilot_stage[2]),
    .test_enable(scan_en),
    .gated_clk(step_clk)
  );

  always_ff @(posedge step_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      step[lane] <= 17'($signed({estimate[lane][15], estimate[lane]} - {own_old[lane][15], own_old[lane]}) >>> update_shift);
    end
  end

  // register the new average for the write-back
  clock_gate u_updated_gate (
    .clk(clk),
    .enable(pilot_stage[3]),
    .test_enable(scan_en),
    .gated_clk(updated_clk)
  );

  always_ff @(posedge updated_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      updated[lane] <= new_value[lane];
    end
  end

  // assemble the grid of the previous symbol
  // After symbol 1 the other phase of symbol 0 is the new odd average alone.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [15:0] interpolated;
      int base;
      interpolated = update_from_new ? new_value[lane] : mean_value[lane];
      base = 64 * (lane / 2) + 16 * (lane % 2);
      pilot_grid[base +: 16] = update_phase ? other[lane] : interpolated;
      pilot_grid[base + 32 +: 16] = update_phase ? interpolated : other[lane];
    end
  end

  // push grid items
  assign push_pilot = pilot_stage[3] & update_grid;
  assign push_pass = pass_stage[2];
  assign push = push_pilot | push_pass | issue_abort;

  always_comb begin
    push_item[139:138] = tag_mod;
    push_item[137] = tag_slot_start;
    push_item[136:131] = tag_symbol;
    push_item[130] = issue_abort;
    if (push_pass) begin
      push_item[129] = pass_last[2];
      push_item[128] = pass_first[2];
      push_item[127:0] = history_word;
    end else if (push_pilot) begin
      push_item[129] = update_index == LAST_PILOT;
      push_item[128] = update_index == 9'd0;
      push_item[127:0] = pilot_grid;
    end else begin
      push_item[129] = 1'b0;
      push_item[128] = 1'b0;
      push_item[127:0] = {116'd0, abort_skip};
    end
  end

  output_fifo #(
    .WIDTH(ITEM_WIDTH),
    .DEPTH(GRID_DEPTH)
  ) u_grid_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(push),
    .push_data(push_item),
    .out_valid(grid_valid),
    .out_ready(grid_ready),
    .out_data(out_item)
  );

  assign grid_mod = out_item[139:138];
  assign grid_slot_start = out_item[137];
  assign grid_symbol = out_item[136:131];
  assign grid_abort = out_item[130];
  assign grid_last = out_item[129];
  assign grid_first = out_item[128];
  assign grid_data = out_item[127:0];
  assign grid_skip = out_item[11:0];

endmodule
