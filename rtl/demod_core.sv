// Demodulator core
module demod_core #(
  parameter int FREQ_TAPS = 4
) (
  input  logic        core_clk,
  input  logic        link_clk,
  input  logic        spi_sclk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  input  logic [11:0] link_data,
  input  logic        link_valid,
  input  logic        link_sym_start,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq,
  output logic        lock,
  output logic [7:0]  llr_data,
  output logic        llr_valid,
  output logic        llr_block_start
);

  // clocks and resets
  logic         link_clk_int;
  logic         spi_clk_int;
  logic         core_rst_n;
  logic         datapath_rst_n;
  logic         link_rst_n;
  logic         link_rx_rst_n;

  // link to sorter
  logic         wr_valid;
  logic         wr_ready;
  logic [49:0]  wr_data;
  logic         rd_valid;
  logic [49:0]  rd_data;
  logic         rd_pop;

  // sorter to estimator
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

  // symbol buffer
  logic         sbw_valid;
  logic         sbw_ready;
  logic [63:0]  sbw_word;
  logic         sbr_valid;
  logic         sbr_ready;
  logic [63:0]  sbr_word;

  // pilot grid
  logic         grid_valid;
  logic         grid_ready;
  logic [127:0] grid_data;
  logic         grid_first;
  logic         grid_last;
  logic         grid_abort;
  logic [11:0]  grid_skip;
  logic [5:0]   grid_symbol;
  logic         grid_slot_start;
  logic [1:0]   grid_mod;

  // equalizer input
  logic         eq_valid;
  logic         eq_ready;
  logic [63:0]  eq_h;
  logic [51:0]  eq_y;
  logic         eq_slot_start;
  logic [1:0]   eq_mod;

  // demapper input
  logic         dm_valid;
  logic         dm_ready;
  logic [31:0]  dm_zi;
  logic [31:0]  dm_zq;
  logic [32:0]  dm_p;
  logic         dm_slot_start;
  logic [1:0]   dm_mod;

  // deinterleaver input
  logic         di_valid;
  logic         di_ready;
  logic [15:0]  di_soft;
  logic [2:0]   di_count;
  logic         di_slot_start;
  logic [1:0]   di_mod;

  // LLR port
  logic         llr_valid_int;
  logic [7:0]   llr_pair;
  logic         llr_block_start_int;

  // SPI crossing
  logic         armed;
  logic         reg_wr_toggle;
  logic [6:0]   reg_wr_addr;
  logic [7:0]   reg_wr_data;
  logic         reg_rd_toggle;
  logic [6:0]   reg_rd_addr;
  logic [7:0]   reg_rd_hold;

  // status and configuration
  logic         sorter_lock;
  logic         evt_slot_start;
  logic         evt_seq_error;
  logic         evt_overflow;
  logic         evt_block_done;
  logic         evt_lock_lost;
  logic [5:0]   slot;
  logic [5:0]   symbol;
  logic [1:0]   mod_current;
  logic         link_reset;
  logic         datapath_reset;
  logic [1:0]   mod_next;
  logic [1:0]   avg_depth;
  logic [4:0]   llr_scale;
  logic [11:0]  scramble_init;

  // memory test
  demod_pkg::bist_bus_t bist_bus;
  logic         bist_start;
  logic [9:0]   bist_mask;
  logic [9:0]   bist_select;
  logic [9:0]   bist_fail;
  logic [9:0]   bist_fail_flags;
  logic         bist_busy;
  logic         bist_done;
  logic         bist_overlap;

  // move the link and SPI domains onto core_clk in test mode
  clock_mux u_link_clock_mux (
    .clk_functional(link_clk),
    .clk_test(core_clk),
    .test_mode(test_mode),
    .clk_out(link_clk_int)
  );

  clock_mux u_spi_clock_mux (
    .clk_functional(spi_sclk),
    .clk_test(core_clk),
    .test_mode(test_mode),
    .clk_out(spi_clk_int)
  );

  // resets and lock
  demod_ctrl u_ctrl (
    .core_clk(core_clk),
    .link_clk(link_clk_int),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .link_reset(link_reset),
    .datapath_reset(datapath_reset),
    .bist_hold(bist_busy),
    .sorter_lock(sorter_lock),
    .core_rst_n(core_rst_n),
    .datapath_rst_n(datapath_rst_n),
    .link_rst_n(link_rst_n),
    .evt_lock_lost(evt_lock_lost),
    .lock(lock)
  );

  // link input
  link_rx u_link_rx (
    .clk(link_clk_int),
    .rst_n(link_rx_rst_n),
    .scan_en(scan_en),
    .link_data(link_data),
    .link_valid(link_valid),
    .link_sym_start(link_sym_start),
    .wr_valid(wr_valid),
    .wr_data(wr_data),
    .wr_ready(wr_ready)
  );

  link_fifo u_link_fifo (
    .test_mode(test_mode),
    .scan_en(scan_en),
    .wr_clk(link_clk_int),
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

  // descrambling and sorting
  subcarrier_sorter u_sorter (
    .clk(core_clk),
    .rst_n(datapath_rst_n),
    .scan_en(scan_en),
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
    .lock(sorter_lock),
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

  // channel estimation
  pilot_estimator u_pilot_estimator (
    .clk(core_clk),
    .rst_n(datapath_rst_n),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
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
    .bist(bist_bus),
    .bist_select(bist_select[9:8]),
    .bist_fail(bist_fail[9:8])
  );

  symbol_buffer u_symbol_buffer (
    .clk(core_clk),
    .rst_n(datapath_rst_n),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .sbw_valid(sbw_valid),
    .sbw_ready(sbw_ready),
    .sbw_word(sbw_word),
    .sbr_valid(sbr_valid),
    .sbr_ready(sbr_ready),
    .sbr_word(sbr_word),
    .bist(bist_bus),
    .bist_select(bist_select[7:5]),
    .bist_fail(bist_fail[7:5])
  );

  freq_interp #(
    .FREQ_TAPS(FREQ_TAPS)
  ) u_freq_interp (
    .clk(core_clk),
    .rst_n(datapath_rst_n),
    .scan_en(scan_en),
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
    .sbr_valid(sbr_valid),
    .sbr_ready(sbr_ready),
    .sbr_word(sbr_word),
    .eq_valid(eq_valid),
    .eq_ready(eq_ready),
    .eq_h(eq_h),
    .eq_y(eq_y),
    .eq_slot_start(eq_slot_start),
    .eq_mod(eq_mod)
  );

  // equalization and demapping
  equalizer u_equalizer (
    .clk(core_clk),
    .rst_n(datapath_rst_n),
    .scan_en(scan_en),
    .eq_valid(eq_valid),
    .eq_ready(eq_ready),
    .eq_h(eq_h),
    .eq_y(eq_y),
    .eq_slot_start(eq_slot_start),
    .eq_mod(eq_mod),
    .dm_valid(dm_valid),
    .dm_ready(dm_ready),
    .dm_zi(dm_zi),
    .dm_zq(dm_zq),
    .dm_p(dm_p),
    .dm_slot_start(dm_slot_start),
    .dm_mod(dm_mod)
  );

  demapper u_demapper (
    .clk(core_clk),
    .rst_n(datapath_rst_n),
    .scan_en(scan_en),
    .dm_valid(dm_valid),
    .dm_ready(dm_ready),
    .dm_zi(dm_zi),
    .dm_zq(dm_zq),
    .dm_p(dm_p),
    .dm_slot_start(dm_slot_start),
    .dm_mod(dm_mod),
    .llr_scale(llr_scale),
    .di_valid(di_valid),
    .di_ready(di_ready),
    .di_soft(di_soft),
    .di_count(di_count),
    .di_slot_start(di_slot_start),
    .di_mod(di_mod)
  );

  // deinterleaving and LLR output
  deinterleaver u_deinterleaver (
    .clk(core_clk),
    .rst_n(datapath_rst_n),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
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
    .bist(bist_bus),
    .bist_select(bist_select[4:0]),
    .bist_fail(bist_fail[4:0])
  );

  llr_tx u_llr_tx (
    .clk(core_clk),
    .rst_n(datapath_rst_n),
    .scan_en(scan_en),
    .llr_valid_int(llr_valid_int),
    .llr_pair(llr_pair),
    .llr_block_start_int(llr_block_start_int),
    .llr_data(llr_data),
    .llr_valid(llr_valid),
    .llr_block_start(llr_block_start)
  );

  // SPI and registers
  // The frame logic takes the pin reset unsynchronized, so the first frame after rst_n keeps its first bits.
  spi_slave u_spi_slave (
    .sclk(spi_clk_int),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .armed(armed),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .wr_toggle(reg_wr_toggle),
    .wr_addr(reg_wr_addr),
    .wr_data(reg_wr_data),
    .rd_toggle(reg_rd_toggle),
    .rd_addr(reg_rd_addr),
    .rd_hold(reg_rd_hold)
  );

  reg_file u_reg_file (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .spi_cs_n(spi_cs_n),
    .armed(armed),
    .wr_toggle(reg_wr_toggle),
    .wr_addr(reg_wr_addr),
    .wr_data(reg_wr_data),
    .rd_toggle(reg_rd_toggle),
    .rd_addr(reg_rd_addr),
    .rd_hold(reg_rd_hold),
    .lock(lock),
    .evt_slot_start(evt_slot_start),
    .evt_block_done(evt_block_done),
    .evt_lock_lost(evt_lock_lost),
    .evt_overflow(evt_overflow),
    .evt_seq_error(evt_seq_error),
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
    .bist_start(bist_start),
    .bist_mask(bist_mask),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_overlap(bist_overlap),
    .bist_fail(bist_fail_flags)
  );

  // memory test
  // The controller runs on the core reset, so its own hold on the datapath does not clear it.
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

endmodule
