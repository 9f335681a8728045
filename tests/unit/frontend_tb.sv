// Front-end unit testbench
`timescale 1ns / 1ps

module frontend_tb;

  localparam int PAIRS = 3076;
  localparam int PILOTS = 384;
  localparam int SYMBOL_DATA = 2610;
  localparam int LAST_SYMBOL = 52;
  localparam int BUFFER_WORDS = 3072;

  // A stream word holds the header flag in bit 12 and the data in bits 11:0.
  // Bit 31 marks an action instead, with its code in bits 30:24.
  localparam int unsigned ACTION = 32'h8000_0000;
  localparam int ACT_CONFIG = 1;
  localparam int ACT_DRAIN = 2;
  localparam int ACT_LINK_RESET = 3;
  localparam int ACT_DATAPATH_RESET = 4;
  localparam int ACT_READER_STOP = 5;
  localparam int ACT_GRID_STALL = 6;
  localparam int ACT_GAPS = 7;
  localparam int ACT_PHASE = 8;
  localparam int ACT_READER_HOLD = 9;

  localparam int CONTINUAL_LIST [82] = '{
    0, 22, 78, 92, 168, 174, 244, 274, 278, 344, 382, 424, 426, 496, 500, 564, 608, 650, 688, 712,
    740, 772, 846, 848, 932, 942, 950, 980, 1012, 1066, 1126, 1158, 1214, 1244, 1276, 1280, 1326,
    1378, 1408, 1508, 1537, 1538, 1566, 1666, 1736, 1748, 1794, 1798, 1850, 1860, 1916, 1948, 2008,
    2062, 2094, 2124, 2132, 2142, 2226, 2228, 2302, 2334, 2362, 2386, 2424, 2466, 2510, 2574, 2576,
    2648, 2650, 2692, 2732, 2800, 2802, 2872, 2876, 2906, 2976, 2982, 3058, 3075
  };

  typedef struct packed {
    logic [1:0]   mod;
    logic         slot_start;
    logic [5:0]   symbol;
    logic [11:0]  skip;
    logic         abort;
    logic         last;
    logic         first;
    logic [127:0] data;
  } grid_item_t;

  // generate the link and core clocks
  logic link_clk = 1'b0;
  logic core_clk = 1'b0;

  always #5.0 link_clk = ~link_clk;
  always #5.88 core_clk = ~core_clk;

  // synchronize the resets
  logic rst_n = 1'b0;
  logic link_reset_request = 1'b0;
  logic datapath_reset_request = 1'b0;
  logic link_rst_n;
  logic datapath_rst_n;

  reset_sync u_link_reset (
    .clk(link_clk),
    .rst_n_in(rst_n & ~link_reset_request),
    .test_mode(1'b0),
    .rst_n_out(link_rst_n)
  );

  reset_sync u_datapath_reset (
    .clk(core_clk),
    .rst_n_in(rst_n & ~datapath_reset_request),
    .test_mode(1'b0),
    .rst_n_out(datapath_rst_n)
  );

  // configuration
  logic [1:0]  mod_next = 2'd1;
  logic [1:0]  avg_depth = 2'd1;
  logic [11:0] scramble_init = 12'h5a3;

  // link pins
  logic [11:0] link_data = 12'd0;
  logic        link_valid = 1'b0;
  logic        link_sym_start = 1'b0;

  // unit connections
  logic         wr_valid;
  logic [49:0]  wr_data;
  logic         wr_ready;
  logic         rd_valid;
  logic [49:0]  rd_data;
  logic         rd_pop;
  logic         est_valid;
  logic         est_ready;
  logic [1:0]   est_kind;
  logic [8:0]   est_index;
  logic [51:0]  est_value;
  logic [5:0]   est_symbol;
  logic         est_slot_start;
  logic         est_restart;
  logic [11:0]  est_cut_words;
  logic [1:0]   est_mod;
  logic [1:0]   est_avg_depth;
  logic         sbw_valid;
  logic         sbw_ready;
  logic [63:0]  sbw_word;
  logic         sbr_valid;
  logic         sbr_ready = 1'b0;
  logic [63:0]  sbr_word;
  logic         grid_valid;
  logic         grid_ready = 1'b0;
  logic [127:0] grid_data;
  logic         grid_first;
  logic         grid_last;
  logic         grid_abort;
  logic [11:0]  grid_skip;
  logic [5:0]   grid_symbol;
  logic         grid_slot_start;
  logic [1:0]   grid_mod;
  logic         lock;
  logic         evt_slot_start;
  logic         evt_seq_error;
  logic         evt_overflow;
  logic [5:0]   slot;
  logic [5:0]   symbol;
  logic [1:0]   mod_current;

  logic         link_rx_rst_n;

  link_rx u_link_rx (
    .clk(link_clk),
    .rst_n(link_rx_rst_n),
    .scan_en(1'b0),
    .link_data(link_data),
    .link_valid(link_valid),
    .link_sym_start(link_sym_start),
    .wr_valid(wr_valid),
    .wr_data(wr_data),
    .wr_ready(wr_ready)
  );

  link_fifo u_link_fifo (
    .test_mode(1'b0),
    .scan_en(1'b0),
    .wr_clk(link_clk),
    .wr_rst_n(link_rst_n),
    .wr_side_rst_n(link_rx_rst_n),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .wr_data(wr_data),
    .rd_clk(core_clk),
    .rd_rst_n(datapath_rst_n),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .rd_pop(rd_pop)
  );

  subcarrier_sorter u_sorter (
    .clk(core_clk),
    .rst_n(datapath_rst_n),
    .scan_en(1'b0),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .rd_pop(rd_pop),
    .est_valid(est_valid),
    .est_ready(est_ready),
    .est_kind(est_kind),
    .est_index(est_index),
    .est_value(est_value),
    .est_symbol(est_symbol),
    .est_slot_start(est_slot_start),
    .est_restart(est_restart),
    .est_cut_words(est_cut_words),
    .est_mod(est_mod),
    .est_avg_depth(est_avg_depth),
    .sbw_valid(sbw_valid),
    .sbw_ready(sbw_ready),
    .sbw_word(sbw_word),
    .lock(lock),
    .evt_slot_start(evt_slot_start),
    .evt_seq_error(evt_seq_error),
    .evt_overflow(evt_overflow),
    .slot(slot),
    .symbol(symbol),
    .mod_current(mod_current),
    .mod_next(mod_next),
    .avg_depth(avg_depth),
    .scramble_init(scramble_init)
  );

  pilot_estimator u_pilot_estimator (
    .clk(core_clk),
    .rst_n(datapath_rst_n),
    .core_rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .est_valid(est_valid),
    .est_ready(est_ready),
    .est_kind(est_kind),
    .est_index(est_index),
    .est_value(est_value),
    .est_symbol(est_symbol),
    .est_slot_start(est_slot_start),
    .est_restart(est_restart),
    .est_cut_words(est_cut_words),
    .est_mod(est_mod),
    .est_avg_depth(est_avg_depth),
    .grid_valid(grid_valid),
    .grid_ready(grid_ready),
    .grid_data(grid_data),
    .grid_first(grid_first),
    .grid_last(grid_last),
    .grid_abort(grid_abort),
    .grid_skip(grid_skip),
    .grid_symbol(grid_symbol),
    .grid_slot_start(grid_slot_start),
    .grid_mod(grid_mod),
    .bist('0),
    .bist_select('0),
    .bist_fail()
  );

  symbol_buffer u_symbol_buffer (
    .clk(core_clk),
    .rst_n(datapath_rst_n),
    .core_rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .sbw_valid(sbw_valid),
    .sbw_ready(sbw_ready),
    .sbw_word(sbw_word),
    .sbr_valid(sbr_valid),
    .sbr_ready(sbr_ready),
    .sbr_word(sbr_word),
    .bist('0),
    .bist_select('0),
    .bist_fail()
  );

  // count checks and errors
  int errors = 0;
  longint checks = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("%0t ERROR %s", $time, message);
    end
  endfunction

  // build the stimulus

  int unsigned stream [$];
  logic [48:0] sent_entries [$];
  int          pair_counter = 0;

  function automatic void add_action(input int code, input int argument);
    stream.push_back(ACTION | (32'(code) << 24) | 32'(argument));
  endfunction

  function automatic void add_header(input int slot_number, input int symbol_number);
    int word;
    word = (1 << 12) | (slot_number << 6) | symbol_number;
    stream.push_back(word);
    sent_entries.push_back({1'b1, 36'd0, 12'(word)});
  endfunction

  // A few pairs carry -2048 everywhere, the one input whose descrambled value overflows 13 bits.
  function automatic void add_pairs(input int count);
    logic [11:0] words [4];
    for (int pair = 0; pair < count; pair++) begin
      pair_counter++;
      for (int word = 0; word < 4; word++) begin
        words[word] = (pair_counter % 97 == 0) ? 12'h800 : 12'($urandom);
        stream.push_back(32'(words[word]));
      end
      sent_entries.push_back({1'b0, words[3], words[2], words[1], words[0]});
    end
  endfunction

  function automatic void add_partial(input int count);
    for (int word = 0; word < count; word++) begin
      stream.push_back(32'($urandom) & 32'hfff);
    end
  endfunction

  function automatic void add_symbol(input int slot_number, input int symbol_number);
    add_header(slot_number, symbol_number);
    add_pairs(PAIRS);
  endfunction

  function automatic void build_stream();
    // send stray words before the first header, then slot 5 at AVG_DEPTH 1
    add_action(ACT_PHASE, 1);
    add_action(ACT_GAPS, 30);
    add_partial(5);
    for (int s = 0; s < 4; s++) begin
      add_symbol(5, s);
    end

    // cut symbol 4 with a symbol-0 header and restart
    add_action(ACT_PHASE, 2);
    add_header(5, 4);
    add_pairs(1000);
    add_symbol(9, 0);
    add_symbol(9, 1);

    // cut a pair with an out-of-sequence header and discard until symbol 0
    add_action(ACT_PHASE, 3);
    add_header(9, 2);
    add_pairs(500);
    add_partial(2);
    add_header(9, 7);
    add_pairs(300);

    // ignore a symbol number past 52, restart on a slot number past 39
    add_header(9, 60);
    add_pairs(10);
    add_header(45, 0);
    add_pairs(300);
    add_action(ACT_DRAIN, 0);
    add_action(ACT_CONFIG, (3 << 16) | (2 << 12) | 12'h001);

    // run a whole slot and two symbols of the next at AVG_DEPTH 3, with the link at its peak
    add_action(ACT_PHASE, 4);
    add_action(ACT_GAPS, 0);
    for (int s = 0; s <= LAST_SYMBOL; s++) begin
      // fill the buffer and hold the sorter on it
      // 24 cycles bring about seven entries into the 16-entry link FIFO at the peak, so none is
      // dropped and every refused word must still reach the buffer.
      if (s == 20) begin
        add_action(ACT_READER_HOLD, 24);
      end
      if (s == LAST_SYMBOL) begin
        add_header(12, s);
        add_pairs(PAIRS - 1);
        add_action(ACT_GRID_STALL, 150);
        add_pairs(1);
      end else begin
        add_symbol(12, s);
      end
    end
    add_symbol(13, 0);
    add_symbol(13, 1);

    // stop the buffer reader until the link FIFO overflows
    add_action(ACT_PHASE, 5);
    add_header(13, 2);
    add_action(ACT_READER_STOP, 0);
    add_pairs(PAIRS);
    for (int s = 3; s < 6; s++) begin
      add_symbol(13, s);
    end
    add_action(ACT_DRAIN, 0);
    add_action(ACT_CONFIG, (0 << 16) | (1 << 12) | 12'hfff);

    // restart after the overflow at AVG_DEPTH 0
    add_action(ACT_PHASE, 6);
    add_action(ACT_GAPS, 20);
    add_symbol(20, 0);
    add_symbol(20, 1);

    // restart right after a complete symbol, whose grid never began
    add_symbol(24, 0);
    add_symbol(24, 1);
    add_header(24, 2);
    add_pairs(1200);

    // reset the link side alone in mid-symbol
    add_action(ACT_PHASE, 7);
    add_action(ACT_LINK_RESET, 0);
    add_pairs(PAIRS - 1200);
    add_symbol(21, 0);
    add_symbol(21, 1);
    add_header(21, 2);
    add_pairs(700);

    // reset the datapath alone in mid-symbol
    add_action(ACT_PHASE, 8);
    add_action(ACT_DATAPATH_RESET, 0);
    add_pairs(PAIRS - 700);
    add_symbol(22, 0);
    add_symbol(22, 1);
    add_symbol(22, 2);
    add_action(ACT_DRAIN, 0);
  endfunction

  // drive the link and run the actions
  int  gap_percent = 0;
  int  phase_number = 0;
  bit  reader_stop = 1'b0;
  int  grid_stall = 0;
  bit  stream_done = 1'b0;
  int  drops = 0;
  int  drops_at_stop = 0;
  int  hold_target = 0;
  int  hold_waits = 0;
  int  drops_at_hold = 0;
  int  hold_drops = -1;

  task automatic wait_drained();
    do begin
      @(negedge link_clk);
    end while (wr_valid || rd_valid || u_link_rx.word_count != 2'd0);
    repeat (40) @(negedge link_clk);
  endtask

  task automatic run_action(input int code, input int argument);
    case (code)
      ACT_CONFIG: begin
        mod_next = 2'(argument >> 12);
        avg_depth = 2'(argument >> 16);
        scramble_init = 12'(argument);
        $display("%0t config MOD_NEXT %0d AVG_DEPTH %0d SCRAMBLE_INIT %03h", $time, mod_next, avg_depth, scramble_init);
      end
      ACT_DRAIN: wait_drained();
      ACT_LINK_RESET: begin
        $display("%0t link reset alone", $time);
        link_reset_request = 1'b1;
        repeat (6) @(negedge link_clk);
        link_reset_request = 1'b0;
      end
      ACT_DATAPATH_RESET: begin
        $display("%0t datapath reset alone", $time);
        datapath_reset_request = 1'b1;
        model_reset();
        repeat (6) @(negedge core_clk);
        datapath_reset_request = 1'b0;
      end
      ACT_READER_STOP: begin
        $display("%0t buffer reader stopped", $time);
        drops_at_stop = drops;
        reader_stop = 1'b1;
      end
      ACT_READER_HOLD: begin
        $display("%0t buffer reader held until the sorter has waited %0d cycles on a full buffer", $time, argument);
        drops_at_hold = drops;
        hold_waits = 0;
        hold_target = argument;
      end
      ACT_GRID_STALL: grid_stall = argument;
      ACT_GAPS: gap_percent = argument;
      ACT_PHASE: begin
        phase_number = argument;
        $display("%0t phase %0d", $time, argument);
      end
      default: fail("unknown action");
    endcase
  endtask

  initial begin
    int unsigned word;
    $timeformat(-6, 2, " us", 12);
    build_stream();
    $display("stream of %0d words, %0d entries", stream.size(), sent_entries.size());
    repeat (5) @(negedge core_clk);
    rst_n = 1'b1;
    repeat (10) @(negedge link_clk);
    while (stream.size() != 0) begin
      word = stream[0];
      if ((word & ACTION) != 0) begin
        @(negedge link_clk);
        link_valid = 1'b0;
        void'(stream.pop_front());
        run_action(int'((word >> 24) & 32'h7f), int'(word & 32'hffffff));
      end else begin
        @(negedge link_clk);
        if ($urandom_range(99) >= gap_percent) begin
          void'(stream.pop_front());
          link_valid = 1'b1;
          link_sym_start = word[12];
          link_data = word[11:0];
        end else begin
          link_valid = 1'b0;
          link_data = 12'($urandom);
          link_sym_start = 1'($urandom);
        end
      end
    end
    @(negedge link_clk);
    link_valid = 1'b0;
    stream_done = 1'b1;
  end

  // count link entries dropped at the FIFO
  always @(posedge link_clk) begin
    if (u_link_rx.entry_dropped) begin
      drops++;
    end
  end

  // consume data words and grid items
  always @(negedge core_clk) begin
    if (reader_stop && drops >= drops_at_stop + 50) begin
      reader_stop = 1'b0;
      $display("%0t buffer reader resumed after %0d dropped entries", $time, drops - drops_at_stop);
    end
    if (hold_target > 0 && hold_waits >= hold_target) begin
      hold_target = 0;
      hold_drops = drops - drops_at_hold;
      $display("%0t buffer reader resumed after the sorter waited %0d cycles, %0d dropped entries", $time,
               hold_waits, hold_drops);
    end
    sbr_ready <= !reader_stop && hold_target == 0 && ($urandom_range(99) < 85);
    if (grid_stall > 0) begin
      grid_stall--;
      grid_ready <= 1'b0;
    end else begin
      grid_ready <= $urandom_range(99) < 80;
    end
  end

  // reference model

  typedef enum int {MODEL_DISCARD, MODEL_IN_SYMBOL, MODEL_EXPECT_HEADER} model_state_t;

  bit is_continual [PAIRS];
  int pilot_of [2][PAIRS];

  model_state_t model_state;
  int           model_pair;
  logic [11:0]  model_scrambler;
  int           model_symbol;
  int           model_slot;
  int           model_mod;
  int           model_depth;
  int           model_data_count;
  int           model_pending_cut;
  int           model_even;
  int           model_odd;
  bit           model_error;

  // estimator model state
  int  hist [2][PILOTS][4];
  bit  hist_known [2][PILOTS][4];
  bit  history_init [2];
  bit  grid_owed;
  bit  grid_begun;
  int  owed_symbol;
  int  owed_mod;

  logic [63:0] expected_words [$];
  grid_item_t  expected_grid [$];

  int wraps = 0;
  int restarts = 0;
  int aborts_expected = 0;

  initial begin
    for (int m = 0; m < PAIRS; m++) begin
      pilot_of[0][m] = -1;
      pilot_of[1][m] = -1;
    end
    foreach (CONTINUAL_LIST[i]) begin
      is_continual[CONTINUAL_LIST[i]] = 1'b1;
    end
    for (int phase = 0; phase < 2; phase++) begin
      for (int p = 0; p < PILOTS; p++) begin
        pilot_of[phase][(p < 192) ? 8 * p + 1 + 4 * phase : 8 * p + 3 + 4 * phase] = p;
      end
    end
  end

  function automatic void model_reset();
    model_state = MODEL_DISCARD;
    model_pair = 0;
    model_symbol = 0;
    model_slot = 0;
    model_mod = 0;
    model_depth = 0;
    model_data_count = 0;
    model_pending_cut = 0;
    model_even = 0;
    model_odd = 0;
    model_error = 1'b0;
    history_init[0] = 1'b0;
    history_init[1] = 1'b0;
    grid_owed = 1'b0;
    grid_begun = 1'b0;
    expected_words.delete();
    expected_grid.delete();
    status_reset();
  endfunction

  // one scrambler step
  function automatic logic scramble_step();
    logic out;
    out = model_scrambler[11] ^ model_scrambler[10] ^ model_scrambler[7] ^ model_scrambler[5];
    model_scrambler = {model_scrambler[10:0], out};
    return out;
  endfunction

  function automatic int wrap13(input int value);
    if (value > 4095) begin
      wraps++;
      return value - 8192;
    end
    return value;
  endfunction

  function automatic logic [15:0] value16(input int value);
    return 16'(value);
  endfunction

  function automatic int history(input int antenna, input int p, input int slot_index);
    if (!hist_known[antenna][p][slot_index]) begin
      fail($sformatf("unwritten pilot history reached the grid (antenna %0d p %0d)", antenna, p));
    end
    return hist[antenna][p][slot_index];
  endfunction

  function automatic void push_grid(input logic [127:0] data, input int p, input int symbol_number,
                                    input int mod_value);
    grid_item_t item;
    item = '0;
    item.data = data;
    item.first = p == 0;
    item.last = p == PILOTS - 1;
    item.symbol = 6'(symbol_number);
    item.slot_start = symbol_number == 0;
    item.mod = 2'(mod_value);
    expected_grid.push_back(item);
  endfunction

  function automatic void push_abort(input int skip);
    grid_item_t item;
    item = '0;
    item.abort = 1'b1;
    item.skip = 12'(skip);
    expected_grid.push_back(item);
    aborts_expected++;
  endfunction

  // start a symbol in the estimator model
  function automatic void estimator_start(input bit restart, input int cut);
    if (restart) begin
      if (grid_owed || cut != 0) begin
        push_abort(cut + ((grid_owed && !grid_begun) ? SYMBOL_DATA : 0));
      end
      history_init[0] = 1'b0;
      history_init[1] = 1'b0;
      grid_owed = 1'b0;
    end
  endfunction

  // update one scattered pilot
  function automatic void estimator_pilot(input int p, input int y [4]);
    int phase;
    logic [127:0] grid;
    phase = model_symbol % 2;
    grid = '0;
    for (int antenna = 0; antenna < 2; antenna++) begin
      for (int part = 0; part < 2; part++) begin
        int e;
        int old_average;
        int new_average;
        int other;
        int own_slot;
        int other_slot;
        int interpolated;
        own_slot = 2 * phase + part;
        other_slot = 2 * (1 - phase) + part;
        e = y[2 * antenna + part] * 8;
        if (history_init[phase]) begin
          old_average = history(antenna, p, own_slot);
          new_average = old_average + ((e - old_average) >>> model_depth);
        end else begin
          old_average = 0;
          new_average = e;
        end
        if (grid_owed) begin
          other = history(antenna, p, other_slot);
          interpolated = (owed_symbol == 0) ? new_average : ((old_average + new_average) >>> 1);
          grid[64 * antenna + 16 * own_slot +: 16] = value16(interpolated);
          grid[64 * antenna + 16 * other_slot +: 16] = value16(other);
        end
        hist[antenna][p][own_slot] = new_average;
        hist_known[antenna][p][own_slot] = 1'b1;
      end
    end
    if (grid_owed) begin
      push_grid(grid, p, owed_symbol, owed_mod);
      grid_begun = 1'b1;
      if (p == PILOTS - 1) begin
        grid_owed = 1'b0;
      end
    end
  endfunction

  // close a complete symbol
  function automatic void estimator_end();
    history_init[model_symbol % 2] = 1'b1;
    if (model_symbol == LAST_SYMBOL) begin
      for (int p = 0; p < PILOTS; p++) begin
        logic [127:0] grid;
        for (int antenna = 0; antenna < 2; antenna++) begin
          for (int slot_index = 0; slot_index < 4; slot_index++) begin
            grid[64 * antenna + 16 * slot_index +: 16] = value16(history(antenna, p, slot_index));
          end
        end
        push_grid(grid, p, model_symbol, model_mod);
      end
    end else begin
      grid_owed = 1'b1;
      grid_begun = 1'b0;
      owed_symbol = model_symbol;
      owed_mod = model_mod;
    end
  endfunction

  // expected events of the last entry
  bit exp_slot_start;
  bit exp_seq_error;
  bit exp_overflow;

  function automatic void take_header(input int header_slot, input int header_symbol, input bit restart,
                                      input int cut);
    model_state = MODEL_IN_SYMBOL;
    model_pair = 0;
    model_scrambler = scramble_init;
    model_symbol = header_symbol;
    model_slot = header_slot;
    model_depth = avg_depth;
    model_data_count = 0;
    if (header_symbol == 0) begin
      model_mod = mod_next;
      exp_slot_start = 1'b1;
    end
    if (restart) begin
      model_even = 0;
      model_odd = 0;
      model_error = 1'b0;
      model_pending_cut = 0;
      restarts++;
    end
    estimator_start(restart, cut);
  endfunction

  // process one entry popped from the link FIFO
  function automatic void model_entry(input logic [49:0] entry);
    bit header;
    bit lost;
    int header_slot;
    int header_symbol;
    bit in_sequence;
    bit error;
    int cut;
    header = entry[49];
    lost = entry[48];
    header_slot = int'(entry[11:6]);
    header_symbol = int'(entry[5:0]);
    exp_slot_start = 1'b0;
    exp_seq_error = 1'b0;
    exp_overflow = 1'b0;

    in_sequence = header && model_state == MODEL_EXPECT_HEADER && !lost && header_slot <= 39 && header_symbol <= 52
                  && ((header_symbol == model_symbol + 1 && header_slot == model_slot)
                      || (model_symbol == LAST_SYMBOL && header_symbol == 0));
    error = model_state != MODEL_DISCARD && !in_sequence && (lost || header || model_state == MODEL_EXPECT_HEADER);
    cut = (model_state == MODEL_IN_SYMBOL) ? model_data_count : (model_state == MODEL_DISCARD) ? model_pending_cut : 0;

    if (error) begin
      if (lost) begin
        exp_overflow = 1'b1;
      end else begin
        exp_seq_error = 1'b1;
      end
      model_error = 1'b1;
    end

    if (in_sequence) begin
      take_header(header_slot, header_symbol, 1'b0, 0);
    end else if (header && header_symbol == 0 && (model_state == MODEL_DISCARD || error)) begin
      take_header(header_slot, header_symbol, 1'b1, cut);
    end else if (error) begin
      model_state = MODEL_DISCARD;
      model_pending_cut = cut;
    end else if (model_state == MODEL_IN_SYMBOL) begin
      int x [4];
      int y [4];
      int sign_i;
      int sign_q;
      int p;
      for (int word = 0; word < 4; word++) begin
        x[word] = int'($signed(entry[12 * word +: 12]));
      end
      sign_i = scramble_step() ? -1 : 1;
      sign_q = scramble_step() ? -1 : 1;
      for (int antenna = 0; antenna < 2; antenna++) begin
        int xi;
        int xq;
        xi = x[2 * antenna];
        xq = x[2 * antenna + 1];
        y[2 * antenna] = wrap13(xi * sign_i + xq * sign_q);
        y[2 * antenna + 1] = wrap13(xq * sign_i - xi * sign_q);
      end
      p = pilot_of[model_symbol % 2][model_pair];
      if (p >= 0) begin
        estimator_pilot(p, y);
      end else if (!is_continual[model_pair]) begin
        expected_words.push_back({12'(model_pair), 13'(y[3]), 13'(y[2]), 13'(y[1]), 13'(y[0])});
        model_data_count++;
      end
      model_pair++;
      if (model_pair == PAIRS) begin
        if (model_data_count != SYMBOL_DATA) begin
          fail("model data count");
        end
        if (model_symbol % 2 == 1) begin
          model_odd = (model_odd < 8) ? model_odd + 1 : 8;
        end else begin
          model_even = (model_even < 8) ? model_even + 1 : 8;
        end
        estimator_end();
        model_state = MODEL_EXPECT_HEADER;
      end
    end
  endfunction

  function automatic bit model_lock();
    return !model_error && model_even >= (1 << model_depth) && model_odd >= (1 << model_depth);
  endfunction

  // delay the model status as the registers show it
  bit   lock_delay [2];
  bit   event_delay [3];
  int   slot_delay;
  int   symbol_delay;
  int   mod_delay;
  int   status_hold = 0;

  function automatic void status_reset();
    lock_delay[0] = 1'b0;
    lock_delay[1] = 1'b0;
    event_delay[0] = 1'b0;
    event_delay[1] = 1'b0;
    event_delay[2] = 1'b0;
    slot_delay = 0;
    symbol_delay = 0;
    mod_delay = 0;
    status_hold = 4;
  endfunction

  // check at the core clock

  int  entry_index = 0;
  bit  resync = 1'b0;
  int  marked_skips = 0;
  int  lost_entries = 0;
  int  words_seen = 0;
  int  grid_seen = 0;
  int  aborts_seen = 0;
  int  occupancy = 0;
  int  max_occupancy = 0;
  int  max_buffer_fill = 0;
  int  full_cycles = 0;
  int  clash_cycles = 0;
  int  pass_waits = 0;
  int  slot_starts = 0;
  int  seq_errors = 0;
  int  overflows = 0;
  int  lock_cycles = 0;
  int  sorter_waits = 0;
  bit  word_offered = 1'b0;
  logic [63:0] word_held;

  always @(negedge datapath_rst_n) begin
    resync = 1'b1;
  end

  // compare link entries with the words sent
  function automatic void check_entry(input logic [49:0] entry);
    int found;
    if (entry[48]) begin
      lost_entries++;
    end
    if (entry[48] || resync) begin
      found = -1;
      for (int index = entry_index; index < sent_entries.size() && found < 0; index++) begin
        if (sent_entries[index] == {entry[49], entry[47:0]}) begin
          found = index;
        end
      end
      if (found < 0) begin
        fail($sformatf("link entry %h was never sent", entry));
        return;
      end
      if (found > entry_index && entry[48]) begin
        marked_skips++;
      end
      entry_index = found + 1;
      resync = 1'b0;
    end else begin
      if (entry_index >= sent_entries.size() || sent_entries[entry_index] != {entry[49], entry[47:0]}) begin
        fail($sformatf("link entry %h out of order without the lost flag", entry));
      end
      entry_index++;
    end
    checks++;
  endfunction

  function automatic void check_grid();
    grid_item_t expected;
    if (expected_grid.size() == 0) begin
      fail("grid item with none expected");
      return;
    end
    expected = expected_grid.pop_front();
    if ($isunknown({grid_data, grid_first, grid_last, grid_abort, grid_symbol, grid_slot_start, grid_mod})) begin
      fail("unknown bits in a grid item");
    end
    // merge expected ABORT items, because a delayed ABORT carries the skips of several restarts
    while (expected.abort && grid_abort && expected_grid.size() != 0 && expected_grid[0].abort
           && grid_skip != expected.skip) begin
      expected.skip = expected.skip + expected_grid.pop_front().skip;
    end
    if (grid_abort != expected.abort) begin
      fail($sformatf("grid abort %0b, expected %0b (symbol %0d)", grid_abort, expected.abort, expected.symbol));
    end else if (expected.abort) begin
      aborts_seen++;
      $display("%0t ABORT skip %0d", $time, grid_skip);
      if (grid_skip != expected.skip) begin
        fail($sformatf("ABORT skip %0d, expected %0d", grid_skip, expected.skip));
      end
    end else if (grid_data != expected.data || grid_first != expected.first || grid_last != expected.last
                 || grid_symbol != expected.symbol || grid_slot_start != expected.slot_start
                 || grid_mod != expected.mod) begin
      fail($sformatf("grid item symbol %0d first %0b last %0b: %h, expected symbol %0d %h",
                     grid_symbol, grid_first, grid_last, grid_data, expected.symbol, expected.data));
    end
    if (!expected.abort && expected.last) begin
      $display("%0t grid of symbol %0d complete", $time, expected.symbol);
    end
    checks++;
  endfunction

  always @(posedge core_clk) begin
    if (datapath_rst_n) begin
      // compare the status registers
      if (status_hold > 0) begin
        status_hold--;
      end else begin
        if ($isunknown({lock, evt_slot_start, evt_seq_error, evt_overflow, slot, symbol, mod_current})) begin
          fail("unknown bits in the status outputs");
        end
        if (lock != lock_delay[1]) begin
          fail($sformatf("lock %0b, expected %0b", lock, lock_delay[1]));
        end
        if ({evt_slot_start, evt_seq_error, evt_overflow} != {event_delay[0], event_delay[1], event_delay[2]}) begin
          fail($sformatf("events %b, expected %b", {evt_slot_start, evt_seq_error, evt_overflow},
                         {event_delay[0], event_delay[1], event_delay[2]}));
        end
        if (slot != 6'(slot_delay) || symbol != 6'(symbol_delay) || mod_current != 2'(mod_delay)) begin
          fail("slot, symbol or modulation register");
        end
        checks++;
      end
      slot_starts += int'(evt_slot_start);
      seq_errors += int'(evt_seq_error);
      overflows += int'(evt_overflow);
      lock_cycles += int'(lock);

      // follow entries into the sorter
      lock_delay[1] = lock_delay[0];
      event_delay = '{1'b0, 1'b0, 1'b0};
      if (rd_valid && rd_pop) begin
        check_entry(rd_data);
        model_entry(rd_data);
        event_delay = '{exp_slot_start, exp_seq_error, exp_overflow};
      end
      lock_delay[0] = model_lock();
      slot_delay = model_slot;
      symbol_delay = model_symbol;
      mod_delay = model_mod;

      // compare data words out of the symbol buffer
      if (sbr_valid && sbr_ready) begin
        if ($isunknown(sbr_word)) begin
          fail("unknown bits in a data word");
        end
        if (expected_words.size() == 0) begin
          fail("data word with none expected");
        end else if (sbr_word != expected_words[0]) begin
          fail($sformatf("data word %h, expected %h", sbr_word, expected_words[0]));
          void'(expected_words.pop_front());
        end else begin
          void'(expected_words.pop_front());
        end
        words_seen++;
        checks++;
      end

      // compare grid items
      if (grid_valid && grid_ready) begin
        check_grid();
        grid_seen++;
      end

      // check that a refused data word stays until the buffer takes it
      if (word_offered && (!sbw_valid || sbw_word !== word_held)) begin
        fail($sformatf("data word %h changed before the symbol buffer took it", word_held));
      end
      word_offered = sbw_valid && !sbw_ready;
      word_held = sbw_word;
      if (sbw_valid && !sbw_ready) begin
        sorter_waits++;
        if (hold_target > 0) begin
          hold_waits++;
        end
      end

      // measure the buffer fill and bank clashes
      occupancy += int'(sbw_valid && sbw_ready) - int'(sbr_valid && sbr_ready);
      if (occupancy > max_occupancy) begin
        max_occupancy = occupancy;
      end
      if (int'(u_symbol_buffer.occupancy) > max_buffer_fill) begin
        max_buffer_fill = int'(u_symbol_buffer.occupancy);
      end
      if (!sbw_ready && u_symbol_buffer.occupancy == 12'(BUFFER_WORDS)) begin
        full_cycles++;
      end
      if (u_symbol_buffer.clash && u_symbol_buffer.available) begin
        clash_cycles++;
      end
      if (est_valid && est_kind == 2'd0 && !u_pilot_estimator.pass_clear) begin
        pass_waits++;
      end
    end else begin
      occupancy = 0;
      word_offered = 1'b0;
    end
  end

  // report progress
  always @(posedge core_clk) begin
    if (datapath_rst_n && rd_valid && rd_pop && rd_data[49]) begin
      $display("%0t header slot %0d symbol %0d lost %0b", $time, rd_data[11:6], rd_data[5:0], rd_data[48]);
    end
  end

  // finish the test

  task automatic require(input bit condition, input string message);
    checks++;
    if (!condition) begin
      fail(message);
    end
  endtask

  initial begin
    model_reset();
    wait (stream_done);
    repeat (20000) @(posedge core_clk);
    $display("data words %0d, grid items %0d, ABORT %0d of %0d, restarts %0d", words_seen, grid_seen,
             aborts_seen, aborts_expected, restarts);
    $display("events: slot start %0d, sequence error %0d, overflow %0d; lock high %0d cycles", slot_starts,
             seq_errors, overflows, lock_cycles);
    $display("link: %0d dropped entries, %0d lost entries, %0d marked skips", drops, lost_entries, marked_skips);
    $display("buffer: max fill %0d words (%0d with the output stage), %0d full cycles, %0d bank clashes",
             max_buffer_fill, max_occupancy, full_cycles, clash_cycles);
    $display("sorter: %0d cycles waiting on the full buffer", sorter_waits);
    $display("estimator: %0d cycles of pilots waiting for the read pass", pass_waits);
    $display("descrambled values wrapped from +4096 %0d", wraps);
    require(expected_words.size() == 0, $sformatf("%0d data words never came", expected_words.size()));
    require(expected_grid.size() == 0, $sformatf("%0d grid items never came", expected_grid.size()));
    require(entry_index == sent_entries.size(), "link entries missing at the end");
    require(max_buffer_fill == BUFFER_WORDS && full_cycles > 0, "symbol buffer never filled to 3,072 words");
    require(max_occupancy <= BUFFER_WORDS + 3, "symbol buffer held more than 3,072 words and its output stage");
    require(hold_drops == 0, "the sorter never waited on the full buffer with no entry dropped");
    require(drops > 0 && marked_skips > 0, "no FIFO overflow marked the next entry lost");
    require(overflows > 0 && seq_errors > 0, "sequence error or overflow event missing");
    require(aborts_seen >= 3, "fewer than three ABORT items");
    require(clash_cycles > 0, "bank clash never met");
    require(pass_waits > 0, "no pilot waited for the read pass");
    require(wraps > 0, "no descrambled value wrapped");
    require(lock_cycles > 0, "lock never rose");
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  // stop a hung run
  initial begin
    #60ms;
    $display("time-out");
    $display("FAIL");
    $finish;
  end

endmodule
