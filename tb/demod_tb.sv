// Demodulator chip testbench
`timescale 1ns/1ps

module demod_tb;

  // clock and SPI timing
  localparam real LINK_PERIOD_NS = 10.0;
  localparam real LINK_PHASE_NS = 3.37;
  localparam real SCLK_HALF_NS = 50.0;
  localparam real CS_LEAD_NS = 50.0;
  localparam real CS_GAP_NS = 100.0;

  // test mode: the tester's 20 MHz core_clk, and inputs 2 ns after its rising edges
  localparam real TEST_PERIOD_NS = 50.0;
  localparam real TEST_INPUT_NS = 2.0;

  // Reset bounds at the pins, from the rise of rst_n or from the 16th rising spi_sclk edge
  // of the write that sets or clears a CTRL bit. The first access after a reset is placed
  // exactly on its bound.
  localparam real RST_LOW_NS = 150.0;
  localparam real SPI_AFTER_RST_NS = 1000.0;
  localparam real LINK_AFTER_RST_NS = 2000.0;
  localparam real CTRL_RESET_ACTS_NS = 1000.0;
  localparam real LINK_AFTER_CTRL_RESET_NS = 2000.0;
  localparam real MOD_NEXT_LEAD_NS = 100.0;

  // Edges are counted on the named clock from the instant that ends a reset, edge 1 being the
  // first rising edge after it. Every such instant is kept 1 ns clear of both clocks' edges,
  // so that no edge of the zero-delay model races it.
  localparam int LINK_TAKE_EDGE = 3;
  localparam int SPI_ARM_EDGE = 3;
  localparam int WRITE_CORE_EDGE = 3;
  localparam int DATAPATH_RELEASE_EDGE = 2;
  localparam real EDGE_CLEARANCE_NS = 1.0;

  // bench margins
  localparam int LOCK_MARGIN_WORDS = 100;
  localparam real LLR_LIMIT_NS = 1_500_000.0;
  localparam real RELEASE_LIMIT_NS = 300_000.0;

  // Link pauses in the slots, as residues of the 32 link cycles between grid positions at the
  // peak. Each position releases its data subcarriers to the demapper on five or more
  // consecutive core cycles, and a pause before a header moves every later subcarrier by its
  // length. With workload at 0, the slots' residues lie at most 6 link cycles (5.1 core cycles)
  // apart, so some slot has a subcarrier in every core cycle of the pattern at any fixed time
  // after its slot start. The two 16QAM slots that compare only 20 rows pause 256 link cycles
  // longer, so that a subcarrier lost at such a time lies before the block's last column.
  localparam int PAUSE_SYMBOL = 2;
  localparam int PAUSE_LATER_SYMBOL = 20;
  localparam int PAUSE_BPSK = 5;
  localparam int PAUSE_BPSK_LATER = 6;
  localparam int PAUSE_QPSK = 16;
  localparam int PAUSE_RESTART = 256 + 21;
  localparam int PAUSE_AFTER_DATAPATH_RESET = 256 + 27;

  // blocks, and the rows checked of a block that a run does not drain
  localparam int PAIRS_PER_BLOCK = 69120;
  localparam int PAIRS_PER_ROW = 180;
  localparam int TAIL_PAIRS = 20 * PAIRS_PER_ROW;

  // registers
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_CTRL = 7'h01;
  localparam logic [6:0] REG_MOD_NEXT = 7'h02;
  localparam logic [6:0] REG_AVG_DEPTH = 7'h03;
  localparam logic [6:0] REG_LLR_SCALE = 7'h04;
  localparam logic [6:0] REG_SCRAMBLE_LO = 7'h05;
  localparam logic [6:0] REG_SCRAMBLE_HI = 7'h06;
  localparam logic [6:0] REG_IRQ_ENABLE = 7'h07;
  localparam logic [6:0] REG_STATUS = 7'h08;
  localparam logic [6:0] REG_LOCK = 7'h09;
  localparam logic [6:0] REG_SLOT = 7'h0A;
  localparam logic [6:0] REG_SYMBOL = 7'h0B;
  localparam logic [6:0] REG_MOD_CURRENT = 7'h0C;
  localparam logic [6:0] REG_BIST_MASK = 7'h0D;
  localparam logic [6:0] REG_BIST_CTRL = 7'h0E;
  localparam logic [6:0] REG_BIST_STATUS = 7'h0F;
  localparam logic [6:0] REG_BIST_FAIL_LO = 7'h10;
  localparam logic [6:0] REG_BIST_FAIL_HI = 7'h11;
  localparam logic [6:0] REG_REVISION = 7'h12;

  // status bits
  localparam logic [7:0] ST_SLOT_START = 8'h01;
  localparam logic [7:0] ST_BLOCK_DONE = 8'h02;
  localparam logic [7:0] ST_LOCK_LOST = 8'h04;
  localparam logic [7:0] ST_LINK_OVERFLOW = 8'h08;
  localparam logic [7:0] ST_SEQ_ERROR = 8'h10;
  localparam logic [7:0] ST_BIST_DONE = 8'h20;

  // memory test bits
  localparam logic [7:0] BIST_DONE = 8'h01;
  localparam logic [7:0] BIST_BUSY = 8'h02;
  localparam logic [7:0] BIST_OVERLAP = 8'h04;
  localparam logic [7:0] BIST_START = 8'h80;

  // the five deinterleaver banks, their words, and the bus edge after W of a test's first operation
  localparam logic [9:0] MASK_BANKS = 10'h01F;
  localparam int BANK_WORDS = 2048;
  localparam int BIST_FIRST_OPERATION = 4;

  // test vectors: settings and link segments come from each case's description
  localparam string CASE_DIR = "tests/cases/";
  localparam string CASE_SLOT = "a_qam16_k2_s21";
  localparam string CASE_TWO_SLOTS = "ab_bpsk_qam16_k2_s21";
  localparam string CASE_QPSK = "a_qpsk_k1_s22";
  localparam int STREAM_CAPACITY = 1_100_000;
  localparam int EXPECT_CAPACITY = 600_000;
  localparam int HEADER_CAPACITY = 256;

  // pins
  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic rst_n = 1'b1;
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

  // run state
  string test_name = "workload";
  real core_period_ns = 11.76;
  real functional_period_ns = 11.76;
  int error_count = 0;
  bit finished = 1'b0;
  realtime watchdog_ns = 1_000_000.0;

  task automatic error(input string message);
    error_count++;
    if (error_count <= 25)
      $display("[%0.3f us] ERROR %s", $realtime / 1000.0, message);
  endtask

  task automatic note(input string message);
    $display("[%0.3f us] %s: %s", $realtime / 1000.0, test_name, message);
  endtask

  // clocks
  // A held clock stays low and keeps its phase, so that it rises again on the grid.
  bit core_clock_held = 1'b0;
  bit core_phase = 1'b0;
  bit link_clock_held = 1'b0;
  bit link_phase = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    functional_period_ns = core_period_ns;
    forever begin
      #(core_period_ns / 2.0);
      core_phase = ~core_phase;
      core_clk = core_phase & ~core_clock_held;
    end
  end

  // A held link_clk sleeps until its release and then rejoins the grid of half periods, because
  // a generator that wakes on every half period costs nearly as much as a running clock.
  initial begin
    #(LINK_PHASE_NS);
    forever begin
      if (link_clock_held) begin
        longint half;
        wait (!link_clock_held);
        half = longint'($floor(($realtime - LINK_PHASE_NS) / (LINK_PERIOD_NS / 2.0))) + 1;
        #(LINK_PHASE_NS + half * (LINK_PERIOD_NS / 2.0) - $realtime);
        link_phase = half[0];
      end else begin
        #(LINK_PERIOD_NS / 2.0);
        link_phase = ~link_phase;
      end
      link_clk = link_phase & ~link_clock_held;
    end
  end

  // -------------------------------------------------------------------------------------
  // link streams

  logic [15:0] stream_words [0:STREAM_CAPACITY-1];
  int stream_fill = 0;
  string stream_names [0:7];
  int stream_base [0:7];
  int stream_length [0:7];
  int stream_first_header [0:7];
  int stream_count = 0;
  int header_position [0:HEADER_CAPACITY-1];
  int header_fill = 0;

  // A run that plays only the first symbols of a stream sets stream_symbols, and the stream is
  // read up to the header of that symbol, which saves most of the file (0 reads every word).
  int stream_symbols = 0;
  bit stream_whole [0:7];

  // parse a line of four or three hex digits
  function automatic bit hex_line(input string line, input int digits, output logic [15:0] value);
    int length;
    byte c;
    length = line.len();
    if (length > 0 && line.getc(length - 1) == "\n")
      length--;
    if (length != digits)
      return 1'b0;
    value = '0;
    for (int i = 0; i < digits; i++) begin
      c = line.getc(i);
      if (c >= "0" && c <= "9")
        value = {value[11:0], 4'(c - "0")};
      else if (c >= "a" && c <= "f")
        value = {value[11:0], 4'(c - "a" + 10)};
      else if (c >= "A" && c <= "F")
        value = {value[11:0], 4'(c - "A" + 10)};
      else
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // load a link stream and index its headers
  task automatic load_stream(input string name, output int id);
    string path;
    string line;
    int fd;
    int base;
    int count;
    int headers;
    logic [15:0] word;
    for (int k = 0; k < stream_count; k++) begin
      if (stream_names[k] == name) begin
        id = k;
        return;
      end
    end
    path = {CASE_DIR, name, ".link.hex"};
    id = -1;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      error($sformatf("cannot read %s", path));
      return;
    end
    if (stream_count == 8) begin
      error($sformatf("no room for %s", path));
      $fclose(fd);
      return;
    end
    base = stream_fill;
    count = 0;
    headers = 0;
    id = stream_count;
    stream_whole[id] = 1'b1;
    stream_first_header[id] = header_fill;
    while ($fgets(line, fd) != 0) begin
      if (!hex_line(line, 4, word) || word[15:13] != 3'b000) begin
        error($sformatf("%s line %0d is not a link word", path, count + 1));
        $fclose(fd);
        id = -1;
        return;
      end
      if (base + count == STREAM_CAPACITY || (word[12] && header_fill == HEADER_CAPACITY)) begin
        error($sformatf("%s does not fit the stream store", path));
        $fclose(fd);
        id = -1;
        return;
      end
      stream_words[base + count] = word;
      if (word[12]) begin
        header_position[header_fill] = base + count;
        header_fill++;
        headers++;
      end
      count++;
      if (word[12] && stream_symbols > 0 && headers == stream_symbols + 1) begin
        stream_whole[id] = 1'b0;
        break;
      end
    end
    $fclose(fd);
    if (count == 0) begin
      error($sformatf("%s holds no words", path));
      id = -1;
      return;
    end
    stream_names[id] = name;
    stream_base[id] = base;
    stream_length[id] = count;
    stream_fill = base + count;
    stream_count++;
    if (stream_whole[id])
      note($sformatf("loaded %s: %0d words, %0d headers", path, count, headers));
    else
      note($sformatf("loaded %s up to the header of symbol %0d: %0d words", path, stream_symbols, count));
  endtask

  function automatic int symbol_count(input int id);
    if (id + 1 < stream_count)
      return stream_first_header[id + 1] - stream_first_header[id];
    return header_fill - stream_first_header[id];
  endfunction

  // word index of header k of a stream, or the end of the stream
  // A stream read in part has no end before its last header, so a later symbol is an error.
  function automatic int symbol_start(input int id, input int k);
    if (k >= symbol_count(id)) begin
      if (!stream_whole[id]) begin
        error_count++;
        $display("[%0.3f us] ERROR symbol %0d of %s lies beyond the part read", $realtime / 1000.0, k, stream_names[id]);
      end
      return stream_base[id] + stream_length[id];
    end
    return header_position[stream_first_header[id] + k];
  endfunction

  function automatic int slot_of(input int id);
    return int'(stream_words[symbol_start(id, 0)][11:6]);
  endfunction

  // settings and link segments of a case
  int case_mod [0:3];
  int case_mod_count = 0;
  int case_depth = 0;
  int case_scale = 0;
  int case_init = 0;
  int segment_stream [0:7];
  int segment_first [0:7];
  int segment_last [0:7];
  bit segment_cut [0:7];
  int segment_count = 0;

  task automatic load_case(input string name, output bit ok);
    string path;
    string line;
    string file;
    int fd;
    int first;
    int last;
    int id;
    int settings;
    path = {CASE_DIR, name, ".txt"};
    ok = 1'b0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      error($sformatf("cannot read %s", path));
      return;
    end
    case_mod_count = 0;
    segment_count = 0;
    settings = 0;
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      if ($sscanf(line, "link: %s words %d to %d", file, first, last) == 3) begin
        load_stream(file.substr(0, file.len() - 10), id);
        if (id < 0 || (last >= stream_length[id] && stream_whole[id]) || segment_count == 8) begin
          error($sformatf("%s: link segment %s %0d to %0d cannot be played", path, file, first, last));
          $fclose(fd);
          return;
        end
        segment_cut[segment_count] = last >= stream_length[id];
        if (segment_cut[segment_count])
          last = stream_length[id] - 1;
        segment_stream[segment_count] = id;
        segment_first[segment_count] = first;
        segment_last[segment_count] = last;
        segment_count++;
      end else if (line.substr(0, 23) == "MOD_NEXT per slot start:") begin
        // take the longest list that matches whole
        if ($sscanf(line, "MOD_NEXT per slot start: %d, %d, %d, %d", case_mod[0], case_mod[1], case_mod[2], case_mod[3]) == 4)
          case_mod_count = 4;
        else if ($sscanf(line, "MOD_NEXT per slot start: %d, %d, %d", case_mod[0], case_mod[1], case_mod[2]) == 3)
          case_mod_count = 3;
        else if ($sscanf(line, "MOD_NEXT per slot start: %d, %d", case_mod[0], case_mod[1]) == 2)
          case_mod_count = 2;
        else if ($sscanf(line, "MOD_NEXT per slot start: %d", case_mod[0]) == 1)
          case_mod_count = 1;
        if (case_mod_count > 0)
          settings++;
      end else if ($sscanf(line, "AVG_DEPTH: %d", case_depth) == 1)
        settings++;
      else if ($sscanf(line, "LLR_SCALE: %d", case_scale) == 1)
        settings++;
      else if ($sscanf(line, "SCRAMBLE_INIT: 0x%h", case_init) == 1)
        settings++;
    end
    $fclose(fd);
    if (settings != 4 || segment_count == 0) begin
      error($sformatf("%s does not give the settings and link segments", path));
      return;
    end
    note($sformatf("case %s: %0d link segments, MOD_NEXT %0d%s, AVG_DEPTH %0d, LLR_SCALE %0d, SCRAMBLE_INIT %03h",
                   name, segment_count, case_mod[0], (case_mod_count > 1) ? $sformatf(" then %0d", case_mod[1]) : "",
                   case_depth, case_scale, case_init));
    ok = 1'b1;
  endtask

  // word index in the stream store of a segment's first word and of the word after its last
  function automatic int segment_start(input int k);
    return stream_base[segment_stream[k]] + segment_first[k];
  endfunction

  function automatic int segment_end(input int k);
    return stream_base[segment_stream[k]] + segment_last[k] + 1;
  endfunction

  // -------------------------------------------------------------------------------------
  // link player

  int play_index = 0;
  int play_end = 0;
  bit play_active = 1'b0;
  bit play_pending = 1'b0;
  realtime play_not_before = 0.0;
  realtime link_allowed_time = 0.0;
  realtime play_first_time = 0.0;
  int gap_permille = 0;
  bit idle_noise = 1'b0;
  int symbol_override_index = -1;
  int symbol_override_value = 0;
  int wake_index = -1;
  event wake_event;

  // link pauses: link_valid held low for pause_cycles[k] link cycles before word pause_at[k]
  localparam int PAUSE_CAPACITY = 4;
  int pause_at [0:PAUSE_CAPACITY-1];
  int pause_cycles [0:PAUSE_CAPACITY-1] = '{default: 0};

  // lock expected at word positions: -1 free, 0 low, 1 high
  int lock_expect = -1;
  int lock_free_at = -1;
  int lock_low_at = -1;
  int lock_unknown_at = -1;
  int lock_high_at = -1;

  // throughput stretch
  longint words_sent = 0;
  longint headers_sent = 0;
  realtime first_word_time = 0.0;
  realtime last_word_time = 0.0;

  // In test mode the link words follow core_clk.
  bit link_on_core = 1'b0;
  real link_period_ns = LINK_PERIOD_NS;

  // Words are driven just after a rising edge of the link's clock and taken by the chip at the next one.
  always @(posedge link_clk) begin
    if (!link_on_core)
      drive_link();
  end

  always @(posedge core_clk) begin
    if (link_on_core)
      drive_link();
  end

  task automatic drive_link();
    bit paused;
    if (play_pending && $realtime + link_period_ns >= play_not_before) begin
      play_pending = 1'b0;
      play_active = 1'b1;
      play_first_time = $realtime + link_period_ns;
    end
    paused = 1'b0;
    for (int k = 0; k < PAUSE_CAPACITY; k++) begin
      if (play_active && !paused && pause_cycles[k] > 0 && play_index == pause_at[k]) begin
        pause_cycles[k]--;
        paused = 1'b1;
      end
    end
    if (play_active && !paused && !(gap_permille > 0 && $urandom_range(999) < gap_permille)) begin
      logic [15:0] word;
      word = stream_words[play_index];
      if (play_index == symbol_override_index)
        word[5:0] = 6'(symbol_override_value);
      link_valid <= 1'b1;
      link_sym_start <= word[12];
      link_data <= word[11:0];
      if (words_sent == 0)
        first_word_time = $realtime;
      last_word_time = $realtime;
      words_sent++;
      if (word[12])
        headers_sent++;
      if (play_index == lock_free_at)
        lock_expect = -1;
      if (play_index == lock_low_at)
        lock_expect = 0;
      if (play_index == lock_unknown_at)
        lock_expect = -1;
      if (play_index == lock_high_at)
        lock_expect = 1;
      play_index++;
      if (play_index == play_end)
        play_active = 1'b0;
      if (play_index == wake_index || (!play_active && wake_index >= 0)) begin
        wake_index = -1;
        -> wake_event;
      end
    end else begin
      link_valid <= 1'b0;
      link_sym_start <= idle_noise ? 1'($urandom) : 1'b0;
      link_data <= idle_noise ? 12'($urandom) : 12'h000;
    end
  endtask

  task automatic link_edge();
    if (link_on_core)
      @(posedge core_clk);
    else
      @(posedge link_clk);
  endtask

  // play words [first, last) from the first link edge at or after not_before
  // true when words [first, last) lie in one stream as read
  function automatic bit words_loaded(input int first, input int last);
    for (int k = 0; k < stream_count; k++)
      if (first >= stream_base[k] && last <= stream_base[k] + stream_length[k])
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic play_words(input int first, input int last, input realtime not_before);
    if (play_active || play_pending)
      wait (!play_active && !play_pending);
    if (first >= last)
      return;
    if (!words_loaded(first, last)) begin
      error($sformatf("link words %0d to %0d were not read", first, last - 1));
      return;
    end
    play_index = first;
    play_end = last;
    play_not_before = not_before;
    play_pending = 1'b1;
  endtask

  // play symbols [first, first + count) of a stream once the link is out of reset
  task automatic play_symbols(input int id, input int first, input int count);
    play_words(symbol_start(id, first), symbol_start(id, first + count), link_allowed_time);
  endtask

  // play segment k of the current case
  task automatic play_segment(input int k);
    if (segment_cut[k]) begin
      error($sformatf("link segment %0d lies beyond the part of its stream that was read", k));
      return;
    end
    play_words(segment_start(k), segment_end(k), link_allowed_time);
  endtask

  // hold link_valid low for cycles link cycles before the word at index, once
  task automatic pause_before(input int index, input int cycles);
    for (int k = 0; k < PAUSE_CAPACITY; k++) begin
      if (pause_cycles[k] == 0) begin
        pause_at[k] = index;
        pause_cycles[k] = cycles;
        return;
      end
    end
    error("no free link pause");
  endtask

  task automatic wait_play();
    if (play_active || play_pending)
      wait (!play_active && !play_pending);
    link_edge();
  endtask

  // wait until the word at index has been driven, or the play has ended
  task automatic wait_word(input int index);
    if (play_index >= index || !(play_active || play_pending))
      return;
    wake_index = index;
    @(wake_event);
  endtask

  // Lock is expected low from a restart until the last word of the symbol that completes
  // 2^k symbols of each phase, and high from shortly after the next header.
  task automatic track_lock_from_restart(input int id, input int first, input int depth);
    int needed;
    needed = 2 * (1 << depth);
    lock_free_at = symbol_start(id, first);
    lock_low_at = symbol_start(id, first) + LOCK_MARGIN_WORDS;
    lock_unknown_at = symbol_start(id, first + needed) - 1;
    lock_high_at = symbol_start(id, first + needed) + LOCK_MARGIN_WORDS;
  endtask

  task automatic track_lock(input int value);
    lock_free_at = -1;
    lock_low_at = -1;
    lock_unknown_at = -1;
    lock_high_at = -1;
    lock_expect = value;
  endtask

  // -------------------------------------------------------------------------------------
  // LLR port and output pins

  logic [11:0] expected_pairs [0:EXPECT_CAPACITY-1];
  int expected_count = 0;
  bit tail_open = 1'b0;
  int case_first_pair = 0;
  int received_count = 0;
  int mismatch_count = 0;
  int extra_count = 0;
  int unchecked_count = 0;
  int block_starts = 0;
  bit monitor_on = 1'b0;
  bit llr_quiet = 1'b0;
  bit llr_unused = 1'b0;
  int pin_violations = 0;
  int lock_violations = 0;
  bit lock_irq_check = 1'b0;
  logic lock_before = 1'b0;
  logic irq_before = 1'b0;
  bit irq_due = 1'b0;
  realtime first_pair_time = 0.0;
  realtime last_pair_time = 0.0;

  // irq against the registers
  // A STATUS bit is set only by an event and cleared only by a write of 1 or by rst_n, so irq
  // falls only after a write of STATUS or IRQ_ENABLE. A STATUS read returns the value from
  // which irq is loaded on the same edge.
  logic [5:0] irq_enable_model = '0;
  bit irq_enable_known = 1'b1;
  realtime irq_write_until = -1.0;
  realtime irq_probe_from = -1.0;
  realtime irq_probe_until = -1.0;
  bit irq_probe_low = 1'b0;

  // SPI frames against rst_n
  bit frame_armed = 1'b0;
  bit frame_unsure = 1'b0;
  realtime frame_read_edge = 0.0;
  realtime reset_rise_time = 0.0;
  int reset_falls = 0;
  int reset_falls_seen = 0;

  // instants after which spi_miso must be 0 while spi_cs_n is high
  realtime cs_high_since = 0.0;
  realtime test_low_since = 0.0;

  // rising edges of core_clk and llr_clk
  int core_rises = 0;
  int llr_rises = 0;

  task automatic pin_error(input string message);
    pin_violations++;
    if (pin_violations <= 8)
      error(message);
  endtask

  always @(negedge rst_n) begin
    reset_falls++;
    irq_enable_model = '0;
    irq_enable_known = 1'b1;
  end

  always @(posedge rst_n)
    reset_rise_time = $realtime;

  always @(posedge spi_cs_n)
    cs_high_since = $realtime;

  always @(negedge test_mode)
    test_low_since = $realtime;

  // A register write or read acts on a core_clk edge at most this long after its 16th or 8th
  // rising spi_sclk edge: 100 ns, or three edges of the tester's clock in test mode.
  function automatic real frame_reach_ns();
    return (3.0 * core_period_ns > 100.0) ? 3.0 * core_period_ns : 100.0;
  endfunction

  // a write of STATUS or IRQ_ENABLE moves irq one edge after its own, which the monitor sees an
  // edge later
  task automatic note_register_write(input logic [6:0] address, input logic [7:0] value, input bit sure);
    if (address == REG_STATUS || address == REG_IRQ_ENABLE)
      irq_write_until = $realtime + frame_reach_ns() + 2.0 * core_period_ns + 0.5;
    if (address == REG_IRQ_ENABLE) begin
      irq_enable_model = value[5:0];
      irq_enable_known = sure;
    end
  endtask

  // watch irq from the 8th edge of a read until the edge after the read's own
  task automatic open_irq_probe();
    irq_probe_from = $realtime;
    irq_probe_until = $realtime + frame_reach_ns() + core_period_ns + 0.5;
    irq_probe_low = 1'b0;
  endtask

  // irq is 1 from the read's edge on if the value read holds an enabled bit, and else 0 just
  // after that edge
  task automatic check_irq_against_status(input logic [7:0] value);
    if (!irq_enable_known || frame_read_edge <= irq_write_until)
      return;
    if ((value[5:0] & irq_enable_model) != '0) begin
      if (irq !== 1'b1)
        error($sformatf("irq is %b after STATUS read %02h with IRQ_ENABLE %02h", irq, value, irq_enable_model));
    end else if (!irq_probe_low)
      error($sformatf("irq stayed 1 through a STATUS read of %02h with IRQ_ENABLE %02h", value, irq_enable_model));
  endtask

  always @(posedge llr_clk) begin
    llr_rises++;
    if (monitor_on && !finished && core_clk !== 1'b1)
      pin_error("llr_clk rose while core_clk is low");
  end

  always @(negedge llr_clk)
    if (monitor_on && !finished && core_clk !== 1'b0)
      pin_error("llr_clk fell while core_clk is high");

  always @(posedge core_clk) begin
    if (monitor_on && !finished) begin

      // outputs held by rst_n
      if (!rst_n && {llr_valid, llr_block_start, llr_data, irq, lock, spi_miso} !== '0)
        pin_error($sformatf("outputs not 0 during rst_n: llr %b %b %h irq %b lock %b miso %b",
                            llr_valid, llr_block_start, llr_data, irq, lock, spi_miso));
      if (llr_quiet && llr_valid !== 1'b0)
        pin_error("llr_valid high while the datapath is held in reset");
      if (llr_valid !== 1'b1 && llr_block_start !== 1'b0)
        pin_error($sformatf("llr_block_start is %b without llr_valid", llr_block_start));

      // llr_data stays 0 from rst_n to the first pair
      if (!rst_n)
        llr_unused = 1'b1;
      else if (llr_valid === 1'b1)
        llr_unused = 1'b0;
      if (llr_unused && llr_data !== 8'h00)
        pin_error($sformatf("llr_data is %h before the first pair after rst_n", llr_data));

      // llr_clk follows core_clk
      if (core_rises - llr_rises > 1 || llr_rises - core_rises > 1)
        pin_error($sformatf("llr_clk rose %0d times and core_clk %0d times", llr_rises, core_rises));

      // spi_miso is 0 while spi_cs_n is high, outside test mode
      if (rst_n && test_mode === 1'b0 && spi_cs_n === 1'b1 && spi_miso !== 1'b0
          && $realtime >= cs_high_since + EDGE_CLEARANCE_NS && $realtime >= test_low_since + EDGE_CLEARANCE_NS)
        pin_error($sformatf("spi_miso is %b while spi_cs_n is high", spi_miso));

      // compare every pair in order, and keep each soft bit of a pair not compared in -7 to +7
      if (llr_valid === 1'b1) begin
        if (received_count == 0)
          first_pair_time = $realtime;
        last_pair_time = $realtime;
        if (llr_block_start === 1'b1)
          block_starts++;
        if ($isunknown(llr_data) || llr_data[3:0] == 4'h8 || llr_data[7:4] == 4'h8)
          pin_error($sformatf("LLR pair %0d holds a soft bit out of range: %h", received_count, llr_data));
        if (received_count >= expected_count) begin
          if (tail_open) begin
            unchecked_count++;
            if (llr_block_start !== 1'((received_count - case_first_pair) % PAIRS_PER_BLOCK == 0))
              pin_error($sformatf("llr_block_start is %b at pair %0d of the block", llr_block_start,
                                  (received_count - case_first_pair) % PAIRS_PER_BLOCK));
          end else begin
            extra_count++;
            if (extra_count <= 5)
              error($sformatf("unexpected LLR pair %0d: block_start %b data %h", received_count, llr_block_start, llr_data));
          end
        end else if ({3'b000, llr_block_start, llr_data} !== expected_pairs[received_count]) begin
          mismatch_count++;
          if (mismatch_count <= 8)
            error($sformatf("LLR pair %0d (row %0d): got block_start %b data %h, expected %b %h", received_count,
                            (received_count % PAIRS_PER_BLOCK) / PAIRS_PER_ROW, llr_block_start, llr_data,
                            expected_pairs[received_count][8], expected_pairs[received_count][7:0]));
        end
        received_count++;
      end

      // lock against the link position
      if (lock_expect >= 0 && lock !== 1'(lock_expect)) begin
        lock_violations++;
        if (lock_violations <= 5)
          error($sformatf("lock is %b, expected %0d", lock, lock_expect));
        lock_expect = -1;
      end

      // A reset since the last sample leaves nothing to compare with.
      if (reset_falls != reset_falls_seen) begin
        reset_falls_seen = reset_falls;
        lock_before = 1'b0;
        irq_before = 1'b0;
        irq_due = 1'b0;
      end

      // irq follows the LOCK_LOST bit one cycle after lock falls
      if (lock_irq_check) begin
        if (irq_due && irq !== 1'b1)
          error("irq did not rise in the cycle after lock fell");
        irq_due = 1'b0;
        if (rst_n && lock_before === 1'b1 && lock === 1'b0) begin
          if (irq_before === 1'b0 && irq !== 1'b0)
            error("irq rose in the cycle lock fell, not one cycle later");
          irq_due = 1'b1;
        end
      end

      // irq falls only after a write of STATUS or IRQ_ENABLE, and stays 0 while no bit is enabled
      if (rst_n && $realtime > irq_write_until) begin
        if (irq_before === 1'b1 && irq !== 1'b1)
          pin_error("irq fell with no write of STATUS or IRQ_ENABLE");
        if (irq_enable_known && irq_enable_model == '0 && irq !== 1'b0)
          pin_error("irq is high with IRQ_ENABLE at 0");
      end
      if (irq === 1'b0 && $realtime > irq_probe_from && $realtime <= irq_probe_until)
        irq_probe_low = 1'b1;
      lock_before = lock;
      irq_before = irq;
    end
  end

  // append the first pairs of a case to the expected LLR stream (all pairs if pairs < 0)
  task automatic expect_case(input string name, input int pairs);
    string path;
    string line;
    int fd;
    int count;
    int base;
    logic [15:0] pair;
    path = {CASE_DIR, name, ".llr.hex"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      error($sformatf("cannot read %s", path));
      return;
    end
    base = expected_count;
    count = 0;
    tail_open = 1'b0;
    while ($fgets(line, fd) != 0) begin
      if (pairs >= 0 && count == pairs) begin
        tail_open = 1'b1;
        break;
      end
      if (!hex_line(line, 3, pair) || pair[11:9] != 3'b000) begin
        error($sformatf("%s line %0d is not an LLR pair", path, count + 1));
        break;
      end
      if (base + count == EXPECT_CAPACITY) begin
        error($sformatf("%s does not fit the expected pairs", path));
        break;
      end
      expected_pairs[base + count] = pair[11:0];
      count++;
    end
    $fclose(fd);
    if (count == 0)
      error($sformatf("%s holds no pairs", path));
    case_first_pair = base;
    expected_count = base + count;
    note($sformatf("expecting %0d pairs of %s%s", count, name, tail_open ? ", the rest of the block is not drained" : ""));
  endtask

  // wait until every expected pair is in and, for a drained case, that no more follow
  task automatic wait_llr_done();
    realtime deadline;
    deadline = $realtime + LLR_LIMIT_NS;
    while (received_count < expected_count && $realtime < deadline)
      #(1000.0);
    if (received_count < expected_count)
      error($sformatf("only %0d of %0d LLR pairs arrived", received_count, expected_count));
    if (!tail_open)
      #(5000.0);
    note($sformatf("LLR pairs %0d, expected %0d, mismatches %0d, extra %0d, block starts %0d",
                   received_count, expected_count, mismatch_count, extra_count, block_starts));
  endtask

  // check that llr_clk follows core_clk
  task automatic check_llr_clk();
    repeat (3) begin
      @(posedge core_clk);
      #(core_period_ns / 4.0);
      if (llr_clk !== 1'b1)
        error("llr_clk is not high after a rising core_clk edge");
      @(negedge core_clk);
      #(core_period_ns / 4.0);
      if (llr_clk !== 1'b0)
        error("llr_clk is not low after a falling core_clk edge");
    end
  endtask

  // -------------------------------------------------------------------------------------
  // SPI host, mode 0, most significant bit first

  realtime cs_rise_time = -1000.0;
  realtime last_write_edge_time = 0.0;
  int miso_violations = 0;

  // Run one frame of edges rising edges. The host changes spi_mosi on falling edges and
  // samples spi_miso just before each rising edge, so the bit launched on edge 16 is taken
  // at edge 17. spi_miso may change only within half a period after a rising edge, so it
  // must not move between a falling edge and the next rising one. spi_cs_n rises cs_after_ns
  // after the last rising edge.
  task automatic spi_frame(input logic [31:0] bits, input int edges, input real cs_after_ns, output logic [7:0] data);
    realtime wait_ns;
    logic sample;
    logic held;
    int resets_before;
    data = 8'h00;
    wait_ns = cs_rise_time + CS_GAP_NS - $realtime;
    if (wait_ns > 0.0)
      #(wait_ns);
    if (spi_miso !== 1'b0)
      error("spi_miso is not 0 while spi_cs_n is high");
    frame_armed = rst_n === 1'b1 && $realtime > reset_rise_time + SPI_ARM_EDGE * core_period_ns + EDGE_CLEARANCE_NS;
    frame_unsure = rst_n === 1'b1 && !frame_armed;
    resets_before = reset_falls;
    spi_cs_n = 1'b0;
    spi_mosi = bits[31];
    #(CS_LEAD_NS);
    for (int e = 1; e <= edges; e++) begin
      sample = spi_miso;
      if (e > 1 && sample !== held) begin
        miso_violations++;
        if (miso_violations <= 5)
          error($sformatf("spi_miso changed from %b to %b between falling and rising edge %0d", held, sample, e));
      end
      if (e >= 17 && e <= 24)
        data[24 - e] = sample;
      else if (sample !== 1'b0) begin
        miso_violations++;
        if (miso_violations <= 5)
          error($sformatf("spi_miso is %b before rising edge %0d, outside the data byte", sample, e));
      end
      spi_sclk = 1'b1;
      if (e == 8) begin
        frame_read_edge = $realtime;
        open_irq_probe();
      end
      if (e == 16) begin
        last_write_edge_time = $realtime;
        if (bits[31] && reset_falls == resets_before && (frame_armed || frame_unsure))
          note_register_write(bits[30:24], bits[23:16], frame_armed);
      end
      if (e < edges) begin
        #(SCLK_HALF_NS);
        held = spi_miso;
        spi_sclk = 1'b0;
        spi_mosi = (e < 32) ? bits[31 - e] : 1'b0;
        #(SCLK_HALF_NS);
      end
    end
    if (cs_after_ns < SCLK_HALF_NS) begin
      #(cs_after_ns);
      spi_cs_n = 1'b1;
      #(SCLK_HALF_NS - cs_after_ns);
      spi_sclk = 1'b0;
      cs_rise_time = $realtime - SCLK_HALF_NS + cs_after_ns;
    end else begin
      #(SCLK_HALF_NS);
      spi_sclk = 1'b0;
      #(cs_after_ns - SCLK_HALF_NS);
      spi_cs_n = 1'b1;
      cs_rise_time = $realtime;
    end
    spi_mosi = 1'b0;
    frame_armed = frame_armed && reset_falls == resets_before && rst_n === 1'b1;
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [7:0] value);
    logic [7:0] unused;
    spi_frame({1'b1, address, value, 16'h0000}, 16, SCLK_HALF_NS, unused);
  endtask

  // A read of IRQ_ENABLE renews its model, and a read of STATUS is checked against irq.
  task automatic spi_read(input logic [6:0] address, output logic [7:0] value);
    spi_frame({1'b0, address, 24'h000000}, 24, SCLK_HALF_NS, value);
    if (frame_armed && address == REG_STATUS)
      check_irq_against_status(value);
    if (frame_armed && address == REG_IRQ_ENABLE) begin
      irq_enable_model = value[5:0];
      irq_enable_known = 1'b1;
    end
  endtask

  task automatic spi_expect(input logic [6:0] address, input logic [7:0] value, input logic [7:0] mask, input string label);
    logic [7:0] seen;
    spi_read(address, seen);
    if ((seen & mask) !== (value & mask))
      error($sformatf("%s: register %02h reads %02h, expected %02h (mask %02h)", label, address, seen, value, mask));
  endtask

  task automatic check_status(input logic [7:0] value, input logic [7:0] mask, input string label);
    spi_expect(REG_STATUS, value, mask, {label, ", STATUS"});
  endtask

  task automatic check_irq(input logic value, input string label);
    if (irq !== value)
      error($sformatf("%s: irq is %b, expected %b", label, irq, value));
  endtask

  task automatic check_lock_register(input logic value, input string label);
    logic [7:0] seen;
    spi_read(REG_LOCK, seen);
    if (seen !== {7'b0, value})
      error($sformatf("%s: LOCK reads %02h, expected %0d", label, seen, value));
    if (lock !== value)
      error($sformatf("%s: lock pin is %b, expected %b", label, lock, value));
  endtask

  // write the settings of the current case before its first header
  task automatic configure();
    spi_write(REG_MOD_NEXT, 8'(case_mod[0]));
    spi_write(REG_AVG_DEPTH, 8'(case_depth));
    spi_write(REG_LLR_SCALE, 8'(case_scale));
    spi_write(REG_SCRAMBLE_LO, 8'(case_init));
    spi_write(REG_SCRAMBLE_HI, 8'(case_init >> 8));
  endtask

  // -------------------------------------------------------------------------------------
  // resets

  realtime rst_rise_time = 0.0;

  // assert rst_n with a falling edge, so that asynchronous resets act at once
  task automatic chip_reset();
    #(1.0);
    rst_n = 1'b0;
    llr_quiet = 1'b1;
    spi_cs_n = 1'b1;
    spi_sclk = 1'b0;
    track_lock(-1);
    @(posedge core_clk);
    monitor_on = 1'b1;
    #(RST_LOW_NS);
    rst_n = 1'b1;
    llr_quiet = 1'b0;
    rst_rise_time = $realtime;
    cs_rise_time = rst_rise_time + SPI_AFTER_RST_NS - CS_GAP_NS;
    link_allowed_time = rst_rise_time + LINK_AFTER_RST_NS;
    expected_count = received_count;
    tail_open = 1'b0;
  endtask

  // Assert rst_n in test mode, 2 ns after a rising core_clk edge, and release it 2 ns after
  // the third edge instant. With hold_clock the edges while it is low are left out, so that
  // no register is clocked in reset.
  task automatic test_reset(input bit hold_clock);
    @(posedge core_clk);
    #(TEST_INPUT_NS);
    core_clock_held = hold_clock;
    rst_n = 1'b0;
    llr_quiet = 1'b1;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    track_lock(-1);
    monitor_on = 1'b1;
    #(3 * core_period_ns);
    rst_n = 1'b1;
    core_clock_held = 1'b0;
    llr_quiet = 1'b0;
    rst_rise_time = $realtime;
    link_allowed_time = rst_rise_time + LINK_AFTER_RST_NS;
    expected_count = received_count;
    tail_open = 1'b0;
  endtask

  // Run the one SPI frame of a test-mode reset at once: core_clk edge e after the release of
  // rst_n is its rising edge e. spi_mosi changes 2 ns after an edge, and spi_miso is sampled
  // 2 ns before the next, where the host takes it.
  task automatic test_frame(input logic [31:0] bits, output logic [7:0] data);
    logic sample;
    data = 8'h00;
    spi_cs_n = 1'b0;
    spi_mosi = bits[31];
    for (int e = 1; e <= 24; e++) begin
      @(posedge core_clk);
      #(TEST_INPUT_NS);
      spi_mosi = bits[31 - e];
      if (e == 16 && bits[31])
        note_register_write(bits[30:24], bits[23:16], 1'b1);
      #(core_period_ns - 2.0 * TEST_INPUT_NS);
      sample = spi_miso;
      if (e >= 16 && e <= 23)
        data[23 - e] = sample;
      else if (sample !== 1'b0)
        error($sformatf("spi_miso is %b after core_clk edge %0d of the frame, outside the data byte", sample, e));
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
  endtask

  // clear the held STATUS bits and check that nothing is left
  task automatic clear_status(input string label);
    spi_write(REG_STATUS, 8'hFF);
    check_status(8'h00, 8'hFF, label);
  endtask

  // -------------------------------------------------------------------------------------
  // exact reset edges

  // symbols that workload plays, ending before block 1 is complete
  localparam int WORKLOAD_SYMBOLS = 21;

  // pairs of block 0 that must be out when the resets run pulls rst_n low
  localparam int PIN_RESET_PAIRS = 500;

  // Word of symbol 1 at which test_mode holds core_clk through rst_n, the middle of a burst of
  // five in which an item of symbol 0 stands in the equalizer's first stage. The memory bypass
  // stops the data of symbol 1 in test mode, so the equalizer is empty in symbol 2.
  localparam int TEST_HELD_SYMBOL = 1;
  localparam int TEST_HELD_WORD = 108;

  realtime last_core_edge = 0.0;
  realtime last_link_edge = 0.0;

  always @(posedge core_clk) begin
    last_core_edge = $realtime;
    core_rises++;
  end

  always @(posedge link_clk)
    last_link_edge = $realtime;

  // rising edge n of a running clock after instant t (edge 0 is the last one at or before t)
  function automatic realtime edge_after(input realtime t, input realtime seen, input real period, input int n);
    return seen + period * ($floor((t - seen) / period) + n);
  endfunction

  function automatic bit clear_of(input realtime t, input realtime seen, input real period);
    real phase;
    phase = (t - seen) - period * $floor((t - seen) / period);
    return phase >= EDGE_CLEARANCE_NS && phase <= period - EDGE_CLEARANCE_NS;
  endfunction

  // A held link_clk has no edges to keep clear of. The tester's core_clk is a multiple of the
  // link period, so a running link_clk could keep every core edge inside the clearance.
  function automatic bit clear_of_link(input realtime t);
    return link_clock_held || clear_of(t, last_link_edge, LINK_PERIOD_NS);
  endfunction

  // first instant from t clear of core_clk and link_clk edges
  function automatic realtime clear_instant(input realtime t);
    while (!clear_of(t, last_core_edge, core_period_ns) || !clear_of_link(t))
      t += 0.5;
    return t;
  endfunction

  // core_clk edge that ends the datapath reset after rst_n rises at t
  function automatic realtime datapath_end(input realtime t);
    return edge_after(t, last_core_edge, core_period_ns, DATAPATH_RELEASE_EDGE);
  endfunction

  // first release instant of rst_n from t whose datapath release is also clear of link_clk edges
  function automatic realtime release_instant(input realtime t);
    t = clear_instant(t);
    while (!clear_of_link(datapath_end(t)))
      t = clear_instant(t + 0.5);
    return t;
  endfunction

  // Pick the start of the next write frame, so that its 16th rising spi_sclk edge, the core_clk
  // edge on which the write acts and the datapath release after it are clear of edges. The
  // next spi_frame starts there.
  task automatic plan_write(output realtime write_edge);
    plan_frame(DATAPATH_RELEASE_EDGE, write_edge);
  endtask

  // The same for a write whose datapath release comes release_cycles core cycles after its edge.
  task automatic plan_frame(input int release_cycles, output realtime write_edge);
    realtime start;
    realtime last_sclk;
    start = cs_rise_time + CS_GAP_NS;
    if (start < $realtime + 1.0)
      start = $realtime + 1.0;
    forever begin
      last_sclk = start + CS_LEAD_NS + 30.0 * SCLK_HALF_NS;
      write_edge = edge_after(last_sclk, last_core_edge, core_period_ns, WRITE_CORE_EDGE);
      if (clear_of(last_sclk, last_core_edge, core_period_ns) && clear_of_link(write_edge)
          && clear_of_link(write_edge + release_cycles * core_period_ns))
        break;
      start += 0.5;
    end
    cs_rise_time = start - CS_GAP_NS;
  endtask

  // Jump the running link play to the header of symbol k, so that the header is the word
  // sampled on link edge n after instant reset_end, and end the play at word last.
  task automatic header_on_edge(input realtime reset_end, input int n, input int id, input int k, input int last);
    realtime jump_time;
    jump_time = edge_after(reset_end, last_link_edge, LINK_PERIOD_NS, n - 2) + LINK_PERIOD_NS / 2.0;
    if (jump_time < $realtime) begin
      error($sformatf("link edge %0d after %0.3f ns has passed", n, reset_end));
      return;
    end
    #(jump_time - $realtime);
    if (!play_active) begin
      error("the link play ended before the header could be placed");
      return;
    end
    if (!words_loaded(symbol_start(id, k), last)) begin
      error($sformatf("link words %0d to %0d were not read", symbol_start(id, k), last - 1));
      return;
    end
    play_index = symbol_start(id, k);
    play_end = last;
  endtask

  // Write CTRL while the link play runs, with the header of symbol 0 of stream id on link edge
  // n after the link side comes out of reset: the write's core_clk edge for LINK_RESET, the
  // datapath release two core_clk edges later for DATAPATH_RESET.
  task automatic ctrl_with_header(input logic [7:0] value, input bit datapath, input int n, input int id, input int last,
                                  output realtime write_edge);
    realtime reset_end;
    plan_write(write_edge);
    reset_end = datapath ? write_edge + DATAPATH_RELEASE_EDGE * core_period_ns : write_edge;
    fork
      spi_write(REG_CTRL, value);
      header_on_edge(reset_end, n, id, 0, last);
    join
  endtask

  // pull rst_n low at once, with the SPI pins idle
  task automatic rst_assert();
    rst_n = 1'b0;
    llr_quiet = 1'b1;
    spi_cs_n = 1'b1;
    spi_sclk = 1'b0;
    spi_mosi = 1'b0;
    track_lock(-1);
  endtask

  // Release rst_n at instant reset_end. The next frame starts 1 ns after the core_clk edge that
  // arms the SPI port, and a play waiting for link_allowed_time has its first word sampled on
  // the first link edge allowed, counted from the datapath release.
  task automatic rst_release(input realtime reset_end);
    if (reset_end > $realtime)
      #(reset_end - $realtime);
    rst_n = 1'b1;
    llr_quiet = 1'b0;
    rst_rise_time = $realtime;
    cs_rise_time = edge_after(reset_end, last_core_edge, core_period_ns, SPI_ARM_EDGE) + EDGE_CLEARANCE_NS - CS_GAP_NS;
    link_allowed_time = edge_after(datapath_end(reset_end), last_link_edge, LINK_PERIOD_NS, LINK_TAKE_EDGE)
                        - LINK_PERIOD_NS / 2.0;
    expected_count = received_count;
    tail_open = 1'b0;
  endtask

  // -------------------------------------------------------------------------------------
  // runs

  // Block 0 of a 16QAM slot at the link's peak. The link runs on until the block has been read
  // out, so that block 1 is written at the peak meanwhile, and stops before block 1 is complete.
  task automatic run_workload();
    bit ok;
    int a;
    real stretch_ns;
    real pairs_per_ms;
    longint pairs;

    watchdog_ns = 9_000_000.0;
    stream_symbols = WORKLOAD_SYMBOLS;
    chip_reset();
    load_case(CASE_SLOT, ok);
    if (!ok)
      return;
    a = segment_stream[0];
    configure();
    spi_write(REG_IRQ_ENABLE, ST_BLOCK_DONE);
    expect_case(CASE_SLOT, PAIRS_PER_BLOCK);
    check_llr_clk();

    // play the symbols back to back
    note($sformatf("slot %0d at one word per link cycle", slot_of(a)));
    words_sent = 0;
    headers_sent = 0;
    track_lock_from_restart(a, 0, case_depth);
    play_symbols(a, 0, WORKLOAD_SYMBOLS);

    // read the position registers in mid-symbol
    wait_word(symbol_start(a, 20) + 6000);
    spi_expect(REG_SYMBOL, 8'd20, 8'hFF, "symbol 20");
    spi_expect(REG_SLOT, 8'(slot_of(a)), 8'hFF, "symbol 20");
    spi_expect(REG_MOD_CURRENT, 8'(case_mod[0]), 8'hFF, "symbol 20");
    check_status(ST_SLOT_START, 8'hFF & ~ST_BLOCK_DONE, "symbol 20");
    check_lock_register(1'b1, "symbol 20");
    wait_play();
    stretch_ns = last_word_time - first_word_time + LINK_PERIOD_NS;
    note($sformatf("symbols 0 to %0d sent: %0d words in %0.2f us", WORKLOAD_SYMBOLS - 1, words_sent, stretch_ns / 1000.0));

    // drain block 0
    wait_llr_done();
    if (block_starts != 1)
      error($sformatf("%0d blocks, expected 1", block_starts));
    check_status(ST_SLOT_START | ST_BLOCK_DONE, 8'hFF, "after block 0");
    check_irq(1'b1, "block done enabled");
    check_lock_register(1'b1, "after block 0");

    // report the link pairs of the full-rate stretch, counted only when every LLR matched
    pairs = (words_sent - headers_sent) / 4;
    pairs_per_ms = pairs / (stretch_ns / 1.0e6);
    note($sformatf("%0d link pairs in %0.2f us, LLR pairs from %0.1f us to %0.1f us", pairs, stretch_ns / 1000.0,
                   first_pair_time / 1000.0, last_pair_time / 1000.0));
    if (error_count != 0 || mismatch_count != 0 || received_count != expected_count || expected_count == 0) begin
      note("the figure counts no pairs, because the run has failed");
      pairs_per_ms = 0.0;
    end
    $display("FIGURE pairs_per_ms %0d", longint'($floor(pairs_per_ms + 0.5)));
  endtask

  // BPSK from reset, MOD_NEXT written in mid-slot, and 16QAM in a later slot that is not
  // the next one in time
  task automatic run_modes();
    bit ok;
    int a;
    int b;
    logic [7:0] other;
    realtime wait_end;

    watchdog_ns = 10_000_000.0;
    chip_reset();
    load_case(CASE_TWO_SLOTS, ok);
    if (!ok)
      return;
    if (segment_count != 2 || case_mod_count != 2) begin
      error($sformatf("%s is not two slots", CASE_TWO_SLOTS));
      return;
    end
    a = segment_stream[0];
    b = segment_stream[1];
    configure();
    spi_write(REG_IRQ_ENABLE, ST_SLOT_START);
    expect_case(CASE_TWO_SLOTS, TAIL_PAIRS);

    // first slot from reset, with two link pauses
    note($sformatf("slot %0d with MOD_NEXT %0d", slot_of(a), case_mod[0]));
    track_lock_from_restart(a, 0, case_depth);
    pause_before(symbol_start(a, PAUSE_SYMBOL), PAUSE_BPSK);
    pause_before(symbol_start(a, PAUSE_LATER_SYMBOL), PAUSE_BPSK_LATER);
    play_segment(0);

    // request the next modulation in the middle of the slot
    wait_word(symbol_start(a, 26) + 3000);
    spi_write(REG_MOD_NEXT, 8'(case_mod[1]));
    note($sformatf("MOD_NEXT set to %0d in symbol 26", case_mod[1]));
    spi_expect(REG_MOD_CURRENT, 8'(case_mod[0]), 8'hFF, "first slot after the write");
    spi_expect(REG_MOD_NEXT, 8'(case_mod[1]), 8'hFF, "first slot after the write");
    wait_play();

    // symbol 52 releases the last block with the link idle
    track_lock(1);
    idle_noise = 1'b1;
    wait_end = $realtime + RELEASE_LIMIT_NS;
    while (block_starts == 0 && $realtime < wait_end)
      #(1000.0);
    if (block_starts == 0)
      error("no block started within 300 us of symbol 52");
    else
      note("the slot's block started with the link idle");
    check_status(ST_SLOT_START, 8'hFF & ~ST_BLOCK_DONE, "end of the first slot");
    clear_status("end of the first slot");
    check_irq(1'b0, "status cleared");

    // write another value, then the right one exactly 100 ns before the next header is on the link
    other = (case_mod[1] == 1) ? 8'h00 : 8'h01;
    spi_write(REG_MOD_NEXT, other);
    spi_write(REG_MOD_NEXT, 8'(case_mod[1]));
    note($sformatf("slot %0d with MOD_NEXT %0d, link_valid dropped at random after the header", slot_of(b), case_mod[1]));
    play_words(segment_start(1), symbol_start(b, 1) + 2000, last_write_edge_time + MOD_NEXT_LEAD_NS + LINK_PERIOD_NS);
    wait_word(segment_start(1) + 1);
    gap_permille = 150;
    note($sformatf("header taken %0.2f ns after the 16th edge of the MOD_NEXT write", play_first_time - last_write_edge_time));
    wait_word(symbol_start(b, 1) + 1000);
    spi_expect(REG_SLOT, 8'(slot_of(b)), 8'hFF, "second slot");
    spi_expect(REG_SYMBOL, 8'd1, 8'hFF, "second slot");
    spi_expect(REG_MOD_CURRENT, 8'(case_mod[1]), 8'hFF, "second slot");
    check_status(ST_SLOT_START, 8'hFF, "second slot");
    check_irq(1'b1, "slot start enabled");
    check_lock_register(1'b1, "second slot");
    wait_play();
    gap_permille = 0;
    wait_llr_done();
  endtask

  // sequence errors, discarding, and both kinds of restart
  task automatic run_sequence();
    int a;
    logic [7:0] symbol_before;

    watchdog_ns = 2_000_000.0;
    stream_symbols = 4;
    chip_reset();
    load_stream("a", a);
    if (a < 0)
      return;
    spi_write(REG_AVG_DEPTH, 8'h00);
    spi_write(REG_IRQ_ENABLE, ST_LOCK_LOST);
    lock_irq_check = 1'b1;
    idle_noise = 1'b1;

    // lock on symbols 0 and 1, with link_valid dropped at random
    note("symbols 0 to 2, link_valid dropped at random");
    track_lock_from_restart(a, 0, 0);
    gap_permille = 100;
    play_symbols(a, 0, 3);
    wait_play();
    gap_permille = 0;
    check_lock_register(1'b1, "symbol 2");
    check_status(ST_SLOT_START, 8'hFF, "symbol 2");
    check_irq(1'b0, "no error yet");

    // symbol 3 arrives numbered 5
    note("header of symbol 3 numbered 5");
    symbol_override_index = symbol_start(a, 3);
    symbol_override_value = 5;
    lock_free_at = symbol_start(a, 3);
    lock_low_at = symbol_start(a, 3) + LOCK_MARGIN_WORDS;
    play_words(symbol_start(a, 3), symbol_start(a, 3) + 2000, 0.0);
    wait_play();
    symbol_override_index = -1;
    check_status(ST_SEQ_ERROR | ST_LOCK_LOST | ST_SLOT_START, 8'hFF, "header out of sequence");
    check_irq(1'b1, "lock lost enabled");
    check_lock_register(1'b0, "header out of sequence");

    // clear a bit at a time, and enable a bit that is already set
    spi_write(REG_STATUS, 8'h00);
    check_status(ST_SEQ_ERROR | ST_LOCK_LOST | ST_SLOT_START, 8'hFF, "after a write of zeros");
    spi_write(REG_STATUS, ST_LOCK_LOST);
    check_status(ST_SEQ_ERROR | ST_SLOT_START, 8'hFF, "LOCK_LOST cleared");
    check_irq(1'b0, "LOCK_LOST cleared");
    spi_write(REG_IRQ_ENABLE, ST_SEQ_ERROR | ST_LOCK_LOST);
    check_irq(1'b1, "SEQ_ERROR enabled while set");
    spi_write(REG_STATUS, ST_SEQ_ERROR | ST_SLOT_START);
    check_status(8'h00, 8'hFF, "all cleared");
    check_irq(1'b0, "all cleared");

    // SEQ_ERROR may be set a cycle before lock falls, so only LOCK_LOST stays enabled
    spi_write(REG_IRQ_ENABLE, ST_LOCK_LOST);

    // a symbol other than 0 is discarded, and takes no header
    spi_read(REG_SYMBOL, symbol_before);
    play_words(symbol_start(a, 1), symbol_start(a, 1) + 2000, 0.0);
    wait_play();
    check_status(8'h00, 8'hFF, "symbol 1 while discarding");
    spi_expect(REG_SYMBOL, symbol_before, 8'hFF, "symbol 1 while discarding");

    // symbol 0 restarts reception from discarding with no error event
    note("symbols 0 and 1, a restart from discarding");
    track_lock_from_restart(a, 0, 0);
    play_symbols(a, 0, 2);
    wait_word(symbol_start(a, 1) + 1000);
    check_status(ST_SLOT_START, 8'hFF, "restart from discarding");
    spi_expect(REG_SYMBOL, 8'd1, 8'hFF, "restart from discarding");
    spi_write(REG_STATUS, ST_SLOT_START);
    wait_play();
    #(1000.0);
    check_lock_register(1'b1, "after symbol 1");

    // symbol 0 out of sequence restarts reception at once
    note("symbols 0 to 2, a restart at once");
    track_lock_from_restart(a, 0, 0);
    play_symbols(a, 0, 3);
    wait_word(symbol_start(a, 0) + 2000);
    check_status(ST_SEQ_ERROR | ST_LOCK_LOST | ST_SLOT_START, 8'hFF, "restart at once");
    check_irq(1'b1, "lock lost enabled");
    spi_write(REG_STATUS, 8'hFF);
    check_irq(1'b0, "status cleared");

    // a pair after the 3,076th
    wait_play();
    note("a pair after the 3,076th");
    lock_free_at = symbol_start(a, 3) + 1;
    lock_low_at = symbol_start(a, 3) + 1 + LOCK_MARGIN_WORDS;
    play_words(symbol_start(a, 3) + 1, symbol_start(a, 3) + 1 + 4 + LOCK_MARGIN_WORDS, 0.0);
    wait_play();
    check_status(ST_SEQ_ERROR | ST_LOCK_LOST, 8'hFF, "pair after the 3,076th");
    check_lock_register(1'b0, "pair after the 3,076th");
  endtask

  // QPSK block 0 from reset, LINK_RESET alone while it is read out, and a 16QAM slot that
  // restarts the unfinished block while that read goes on. Then DATAPATH_RESET while that block
  // is read out in turn, and block 0 of a 16QAM slot after it, with SPI frames cut by spi_cs_n
  // while locked. Then rst_n while that block is sent, with link words, a slot start and writes
  // during it, and the slot again from the first link edge and SPI frame allowed. Last,
  // LINK_RESET and DATAPATH_RESET alone in mid-symbol, each released with the link driven
  // through it and a symbol-0 header on the first link edge allowed or the edge before.
  task automatic run_resets();
    bit ok;
    int a;
    int symbol;
    int pairs_before;
    int blocks_before;
    logic [7:0] seen;
    logic [7:0] unused;
    realtime set_edge;
    realtime release_edge;
    realtime reset_end;
    realtime write_edge;

    watchdog_ns = 13_000_000.0;
    stream_symbols = 29;
    chip_reset();
    load_case(CASE_QPSK, ok);
    if (!ok)
      return;
    a = segment_stream[0];
    configure();
    spi_write(REG_IRQ_ENABLE, ST_LOCK_LOST);
    expect_case(CASE_QPSK, PAIRS_PER_BLOCK);
    lock_irq_check = 1'b1;
    idle_noise = 1'b1;

    // reception up to the middle of symbol 28, while block 0 is read out
    track_lock_from_restart(a, 0, case_depth);
    pause_before(symbol_start(a, PAUSE_SYMBOL), PAUSE_QPSK);
    play_words(symbol_start(a, 0), symbol_start(a, 28) + 4000, link_allowed_time);
    wait_play();
    clear_status("symbol 28");
    check_lock_register(1'b1, "symbol 28");

    // set LINK_RESET while the symbol goes on
    track_lock(1);
    play_words(symbol_start(a, 28) + 4000, symbol_start(a, 28) + 6000, 0.0);
    spi_write(REG_CTRL, 8'h01);
    note("LINK_RESET set");
    #(CTRL_RESET_ACTS_NS);
    wait_play();

    // a slot start on the link while it is held in reset is dropped
    play_words(symbol_start(a, 0), symbol_start(a, 0) + 4000, 0.0);
    wait_play();
    spi_expect(REG_SYMBOL, 8'd28, 8'hFF, "header sent during the link reset");
    check_status(8'h00, 8'hFF & ~ST_BLOCK_DONE, "during the link reset");
    check_lock_register(1'b1, "during the link reset");
    if (received_count == 0 || received_count >= PAIRS_PER_BLOCK)
      note($sformatf("block 0 was not being read during the link reset (%0d pairs out)", received_count));

    // settings of the next slot
    load_case(CASE_SLOT, ok);
    if (!ok)
      return;
    configure();

    // release, and start a slot in the first link cycle allowed
    spi_write(REG_CTRL, 8'h00);
    release_edge = last_write_edge_time;
    note("LINK_RESET cleared");
    expect_case(CASE_SLOT, TAIL_PAIRS);
    track_lock_from_restart(a, 0, case_depth);
    pause_before(symbol_start(a, PAUSE_SYMBOL), PAUSE_RESTART);
    play_words(symbol_start(a, 0), symbol_start(a, 15), release_edge + LINK_AFTER_CTRL_RESET_NS);
    wait_word(symbol_start(a, 0) + 1);
    note($sformatf("first word taken %0.2f ns after the end of the releasing frame, %0d pairs of block 0 out",
                   play_first_time - release_edge, received_count));
    wait_word(symbol_start(a, 1) + 1000);
    check_status(ST_LINK_OVERFLOW | ST_LOCK_LOST | ST_SLOT_START, 8'hFF & ~ST_BLOCK_DONE, "first header after the link reset");
    check_irq(1'b1, "lock lost enabled");
    spi_expect(REG_SYMBOL, 8'd1, 8'hFF, "after the link reset");
    spi_expect(REG_MOD_CURRENT, 8'(case_mod[0]), 8'hFF, "after the link reset");
    wait_play();
    wait_llr_done();
    if (block_starts != 2)
      error($sformatf("%0d block starts, expected 2", block_starts));
    check_lock_register(1'b1, "after the link reset");

    // Enable only SEQ_ERROR, which is clear, so that no other bit held in STATUS may raise irq.
    // This is the only stretch in which BLOCK_DONE, LOCK_LOST and LINK_OVERFLOW are set together.
    spi_write(REG_IRQ_ENABLE, ST_SEQ_ERROR);
    check_status(ST_LINK_OVERFLOW | ST_LOCK_LOST | ST_SLOT_START | ST_BLOCK_DONE, 8'hFF, "each bit but SEQ_ERROR set");
    check_irq(1'b0, "only SEQ_ERROR enabled");
    spi_write(REG_IRQ_ENABLE, ST_LOCK_LOST);
    check_irq(1'b1, "lock lost enabled again");

    // Set DATAPATH_RESET in symbol 15, while symbol 14 goes through the equalizer and demapper
    // and block 1 is read out. A freed count left over from that read would stall the next block.
    clear_status("before the datapath reset");
    check_irq(1'b0, "status cleared");
    track_lock(-1);
    play_words(symbol_start(a, 15), symbol_start(a, 15) + 3000, 0.0);
    wait_word(symbol_start(a, 15) + 2000);
    spi_write(REG_CTRL, 8'h02);
    set_edge = last_write_edge_time;
    note("DATAPATH_RESET set");
    #(set_edge + CTRL_RESET_ACTS_NS - $realtime);
    llr_quiet = 1'b1;
    track_lock(0);
    if (block_starts != 2 || received_count >= 2 * PAIRS_PER_BLOCK)
      error($sformatf("block 1 was not being read when the datapath reset acted (%0d pairs out)", received_count));
    else
      note($sformatf("%0d pairs of block 1 were out when the datapath reset acted", received_count - PAIRS_PER_BLOCK));
    check_irq(1'b1, "lock lost enabled");
    wait_play();

    // the rest of block 1 is lost
    expected_count = received_count;
    tail_open = 1'b0;
    check_status(ST_LOCK_LOST, 8'hFF, "during the datapath reset");
    spi_expect(REG_SYMBOL, 8'h00, 8'hFF, "during the datapath reset");
    spi_expect(REG_MOD_CURRENT, 8'h00, 8'hFF, "during the datapath reset");
    check_lock_register(1'b0, "during the datapath reset");
    clear_status("during the datapath reset");

    // settings of the next slot
    load_case(CASE_SLOT, ok);
    if (!ok)
      return;
    configure();

    // release, and start a slot in the first link cycle allowed
    spi_write(REG_CTRL, 8'h00);
    release_edge = last_write_edge_time;
    llr_quiet = 1'b0;
    note("DATAPATH_RESET cleared");
    expect_case(CASE_SLOT, TAIL_PAIRS);
    track_lock_from_restart(a, 0, case_depth);
    pause_before(symbol_start(a, PAUSE_SYMBOL), PAUSE_AFTER_DATAPATH_RESET);
    play_words(symbol_start(a, 0), symbol_start(a, 20), release_edge + LINK_AFTER_CTRL_RESET_NS);
    pairs_before = received_count;
    wait_word(symbol_start(a, 1) + 1000);
    check_status(ST_SLOT_START, 8'hFF, "first header after the datapath reset");
    spi_expect(REG_MOD_CURRENT, 8'(case_mod[0]), 8'hFF, "after the datapath reset");
    wait_word(symbol_start(a, 2 * (1 << case_depth)) + LOCK_MARGIN_WORDS);
    track_lock(1);

    // writes cut after 15 edges perform nothing
    note("writes cut after 15 edges");
    spi_frame({1'b1, REG_CTRL, 8'h03, 16'h0000}, 15, SCLK_HALF_NS, unused);
    spi_expect(REG_CTRL, 8'h00, 8'hFF, "write of CTRL cut");
    spi_frame({1'b1, REG_MOD_NEXT, 8'h00, 16'h0000}, 15, SCLK_HALF_NS, unused);
    spi_write(REG_IRQ_ENABLE, ST_SEQ_ERROR | ST_LOCK_LOST);
    spi_frame({1'b1, REG_IRQ_ENABLE, 8'h1F, 16'h0000}, 15, SCLK_HALF_NS, unused);
    spi_expect(REG_IRQ_ENABLE, ST_SEQ_ERROR | ST_LOCK_LOST, 8'hFF, "write right after a cut frame");
    spi_expect(REG_MOD_NEXT, 8'h02, 8'hFF, "write of MOD_NEXT cut");
    spi_frame({1'b1, REG_STATUS, 8'hFF, 16'h0000}, 15, SCLK_HALF_NS, unused);
    check_status(ST_SLOT_START, 8'hFF, "write of STATUS cut");
    check_irq(1'b0, "write of IRQ_ENABLE cut");

    // frames cut at other edges, each followed by a read
    note("frames cut at other edges");
    for (int edges = 1; edges < 24; edges += 2) begin
      spi_frame({1'b1, REG_SCRAMBLE_HI, 8'h0F, 16'h0000}, (edges < 16) ? edges : edges - 9, SCLK_HALF_NS, unused);
      spi_frame({1'b0, REG_ID, 24'h000000}, edges, SCLK_HALF_NS, unused);
      spi_read(REG_SCRAMBLE_LO, seen);
      if (seen !== 8'h01)
        error($sformatf("read after a frame cut at edge %0d returned %02h", edges, seen));
    end
    spi_expect(REG_SCRAMBLE_HI, 8'h00, 8'hFF, "writes of SCRAMBLE_INIT_HI cut");

    // spi_cs_n raised 10 ns after the last edge of a write and of a read
    spi_frame({1'b1, REG_IRQ_ENABLE, 8'h14, 16'h0000}, 16, 10.0, unused);
    spi_frame({1'b0, REG_IRQ_ENABLE, 24'h000000}, 24, 10.0, seen);
    if (seen !== 8'h14)
      error($sformatf("IRQ_ENABLE reads %02h after a write with a short chip-select hold", seen));
    check_lock_register(1'b1, "after the cut frames");
    check_status(ST_SLOT_START, 8'hFF, "after the cut frames");
    check_irq(1'b0, "after the cut frames");

    // block 0 while the link goes on
    wait_word(symbol_start(a, 14) + 8000);
    wait_llr_done();
    if (block_starts != 3)
      error($sformatf("%0d block starts, expected 3", block_starts));
    check_status(ST_SLOT_START, 8'hFF & ~ST_BLOCK_DONE, "block 0 after the datapath reset");
    check_lock_register(1'b1, "after the datapath reset");
    if (received_count - pairs_before < PIN_RESET_PAIRS || received_count - pairs_before >= PAIRS_PER_BLOCK) begin
      error($sformatf("block 0 is not being sent: %0d pairs out", received_count - pairs_before));
      return;
    end

    symbol = 0;
    while (symbol_start(a, symbol + 1) <= play_index)
      symbol++;
    note($sformatf("rst_n low with %0d pairs of block 0 out, word %0d of symbol %0d on the link",
                   received_count - pairs_before, play_index - symbol_start(a, symbol), symbol));

    // a slot start on the link and two writes while rst_n is low
    pairs_before = received_count;
    blocks_before = block_starts;
    rst_assert();
    @(posedge link_clk);
    #(LINK_PERIOD_NS / 2.0);
    play_index = symbol_start(a, 0);
    spi_write(REG_CTRL, 8'h03);
    spi_write(REG_MOD_NEXT, 8'h00);

    // release with the slot's header on the first link edge allowed, and LLR_SCALE written in
    // the first frame allowed
    reset_end = release_instant($realtime + RST_LOW_NS);
    fork
      begin
        rst_release(reset_end);
        track_lock_from_restart(a, 0, case_depth);
      end
      header_on_edge(datapath_end(reset_end), LINK_TAKE_EDGE, a, 0, symbol_start(a, 14) + 8000);
    join
    note("rst_n released");
    spi_write(REG_LLR_SCALE, 8'(case_scale));
    expect_case(CASE_SLOT, TAIL_PAIRS);
    spi_expect(REG_CTRL, 8'h00, 8'hFF, "written while rst_n was low");
    spi_expect(REG_MOD_NEXT, 8'h02, 8'hFF, "written while rst_n was low");
    spi_write(REG_IRQ_ENABLE, ST_LOCK_LOST);
    lock_irq_check = 1'b1;
    wait_word(symbol_start(a, 1) + 1000);
    check_status(ST_SLOT_START, 8'hFF, "first header after rst_n");
    wait_play();
    wait_llr_done();
    if (block_starts != blocks_before + 1)
      error($sformatf("%0d block starts after rst_n, expected 1", block_starts - blocks_before));
    check_lock_register(1'b1, "after rst_n");

    // set DATAPATH_RESET in mid-symbol while block 0 is sent, with llr_valid checked from the
    // write's edge
    clear_status("before the datapath reset");
    track_lock(1);
    play_words(symbol_start(a, 14) + 8000, symbol_start(a, 15), 0.0);
    plan_write(write_edge);
    fork
      spi_write(REG_CTRL, 8'h02);
      begin
        #(write_edge + 0.5 - $realtime);
        llr_quiet = 1'b1;
        track_lock(-1);
        #(core_period_ns);
        track_lock(0);
      end
    join
    note($sformatf("DATAPATH_RESET set with %0d pairs of block 0 out", received_count - pairs_before));
    wait_play();
    check_irq(1'b1, "lock lost enabled");

    // a slot start on the link while the datapath is held in reset is dropped
    play_words(symbol_start(a, 0), symbol_start(a, 0) + 1000, 0.0);
    wait_play();
    spi_expect(REG_CTRL, 8'h02, 8'hFF, "during the datapath reset");
    spi_expect(REG_AVG_DEPTH, 8'(case_depth), 8'hFF, "registers kept");
    spi_expect(REG_IRQ_ENABLE, ST_LOCK_LOST, 8'hFF, "registers kept");
    spi_expect(REG_SLOT, 8'h00, 8'hFF, "during the datapath reset");
    spi_expect(REG_SYMBOL, 8'h00, 8'hFF, "during the datapath reset");
    spi_expect(REG_MOD_CURRENT, 8'h00, 8'hFF, "during the datapath reset");
    check_lock_register(1'b0, "during the datapath reset");
    check_status(ST_LOCK_LOST, 8'hFF, "during the datapath reset");
    clear_status("during the datapath reset");
    check_irq(1'b0, "status cleared");
    spi_write(REG_MOD_NEXT, 8'h01);

    // release with data words through it and the header one link edge early, which is dropped
    play_words(symbol_start(a, 3) + 1, symbol_start(a, 4), 0.0);
    ctrl_with_header(8'h00, 1'b1, LINK_TAKE_EDGE - 1, a, symbol_start(a, 0) + 1000, write_edge);
    llr_quiet = 1'b0;
    note("DATAPATH_RESET cleared, header on link edge 2 after the datapath release");
    wait_play();
    check_status(8'h00, 8'hFF, "header on link edge 2 after the datapath release");
    spi_expect(REG_SLOT, 8'h00, 8'hFF, "header on link edge 2 after the datapath release");

    // set it again, and release with the header on the first link edge allowed
    play_words(symbol_start(a, 3) + 1, symbol_start(a, 4), 0.0);
    spi_write(REG_CTRL, 8'h02);
    ctrl_with_header(8'h00, 1'b1, LINK_TAKE_EDGE, a, symbol_start(a, 0) + 1000, write_edge);
    note("DATAPATH_RESET cleared, header on link edge 3 after the datapath release");
    wait_play();
    check_status(ST_SLOT_START, 8'hFF, "header on link edge 3 after the datapath release");
    spi_expect(REG_SLOT, 8'(slot_of(a)), 8'hFF, "after the datapath reset");
    spi_expect(REG_MOD_CURRENT, 8'h01, 8'hFF, "after the datapath reset");
    clear_status("after the datapath reset");

    // set LINK_RESET during reception, with a symbol-0 header on the first link edge after the write
    play_words(symbol_start(a, 0) + 1000, symbol_start(a, 1), 0.0);
    ctrl_with_header(8'h01, 1'b0, 1, a, symbol_start(a, 0) + 1000, write_edge);
    note("LINK_RESET set, header on link edge 1 after the write");
    wait_play();
    check_status(8'h00, 8'hFF, "header sent during the link reset");

    // release with the header one link edge early, which is dropped with the words after it
    play_words(symbol_start(a, 3) + 1, symbol_start(a, 4), 0.0);
    ctrl_with_header(8'h00, 1'b0, LINK_TAKE_EDGE - 1, a, symbol_start(a, 0) + 1000, write_edge);
    note("LINK_RESET cleared, header on link edge 2 after the write");
    wait_play();
    check_status(8'h00, 8'hFF, "header on link edge 2 after the link reset");

    // set it again, and release with the header on the first link edge allowed
    play_words(symbol_start(a, 3) + 1, symbol_start(a, 4), 0.0);
    spi_write(REG_CTRL, 8'h01);
    ctrl_with_header(8'h00, 1'b0, LINK_TAKE_EDGE, a, symbol_start(a, 0) + 1000, write_edge);
    note("LINK_RESET cleared, header on link edge 3 after the write");
    wait_play();
    check_status(ST_LINK_OVERFLOW | ST_SLOT_START, 8'hFF, "header on link edge 3 after the link reset");
  endtask

  // DATAPATH_RESET set on an idle link, and a slot start sent while it holds
  task automatic run_datapath_reset();
    int a;

    watchdog_ns = 500_000.0;
    stream_symbols = 1;
    chip_reset();
    load_stream("a", a);
    if (a < 0)
      return;
    spi_write(REG_CTRL, 8'h02);
    #(CTRL_RESET_ACTS_NS);
    note("DATAPATH_RESET set, slot start sent");
    play_words(symbol_start(a, 0), symbol_start(a, 0) + 1000, 0.0);
    wait_play();
    spi_write(REG_CTRL, 8'h00);
    #(LINK_AFTER_CTRL_RESET_NS);
    check_status(8'h00, 8'hFF, "slot start sent during the datapath reset");
    spi_expect(REG_SLOT, 8'h00, 8'hFF, "slot start sent during the datapath reset");
    spi_expect(REG_MOD_CURRENT, 8'h00, 8'hFF, "slot start sent during the datapath reset");
  endtask

  // registers, reset values and frame rules
  task automatic run_spi();
    int a;
    realtime reset_end;
    logic [7:0] seen;
    logic [7:0] unused;
    logic [7:0] reset_value [0:18];
    logic [7:0] field [0:12];
    logic [7:0] revision;
    int unused_addresses [0:29];

    // The part's REVISION comes from the run's plusargs, so that a release changes only them.
    watchdog_ns = 2_000_000.0;
    stream_symbols = 2;
    if (!$value$plusargs("revision=%h", revision)) begin
      error("+revision=HH, the REVISION that the part must read, is missing");
      return;
    end
    note($sformatf("REVISION expected %02h", revision));
    reset_value = '{8'hC5, 8'h00, 8'h02, 8'h02, 8'h18, 8'h01, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00,
                    8'h00, 8'h00, 8'h00, 8'h00, 8'h00, revision};
    field = '{8'h00, 8'h03, 8'h03, 8'h03, 8'h1F, 8'hFF, 8'h0F, 8'h3F, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};

    // A write of FF to BIST_MASK and BIST_CTRL would start a memory test, so these addresses
    // begin above the memory test's registers and REVISION.
    unused_addresses = '{19, 20, 21, 22, 23, 24, 25, 26, 27, 28, 29, 30, 31, 32, 63, 64, 65, 66, 67, 68, 69, 70, 71, 72,
                         73, 74, 75, 76, 96, 127};

    // a write frame that starts 1 ns before the core_clk edge that arms the SPI port is ignored
    chip_reset();
    rst_assert();
    rst_release(release_instant($realtime + RST_LOW_NS));
    cs_rise_time -= 2.0 * EDGE_CLEARANCE_NS;
    spi_write(REG_IRQ_ENABLE, 8'h0A);
    note("write frame started 1 ns before core_clk edge 3 after rst_n");
    spi_expect(REG_IRQ_ENABLE, 8'h00, 8'hFF, "write started before the SPI port was armed");

    // a write in the first frame allowed, 1 ns after that edge
    rst_assert();
    rst_release(release_instant($realtime + RST_LOW_NS));
    spi_write(REG_IRQ_ENABLE, 8'h0A);
    note("write frame started 1 ns after core_clk edge 3 after rst_n");
    for (int r = 0; r < 19; r++)
      spi_expect(7'(r), (r == 7) ? 8'h0A : reset_value[r], 8'hFF, "reset value");
    check_irq(1'b0, "nothing pending");

    // data words through a release of rst_n, and a header on link edge 2, which is dropped
    load_stream("a", a);
    if (a < 0)
      return;
    rst_assert();
    reset_end = release_instant($realtime + RST_LOW_NS);
    play_words(symbol_start(a, 1) + 1, symbol_start(a, 2), 0.0);
    fork
      rst_release(reset_end);
      header_on_edge(datapath_end(reset_end), LINK_TAKE_EDGE - 1, a, 0, symbol_start(a, 0) + 1000);
    join
    wait_play();
    check_status(8'h00, 8'hFF, "header on link edge 2 after rst_n");
    spi_expect(REG_SLOT, 8'h00, 8'hFF, "header on link edge 2 after rst_n");

    // the same with the header on link edge 3, and a read in the first frame allowed
    rst_assert();
    reset_end = release_instant($realtime + RST_LOW_NS);
    play_words(symbol_start(a, 1) + 1, symbol_start(a, 2), 0.0);
    fork
      rst_release(reset_end);
      header_on_edge(datapath_end(reset_end), LINK_TAKE_EDGE, a, 0, symbol_start(a, 1) + 1000);
    join
    spi_expect(REG_ID, 8'hC5, 8'hFF, "first frame after rst_n was a read");
    spi_expect(REG_IRQ_ENABLE, 8'h00, 8'hFF, "IRQ_ENABLE after rst_n");
    wait_play();
    check_status(ST_SLOT_START, 8'hFF, "header on link edge 3 after rst_n");
    spi_expect(REG_SLOT, 8'(slot_of(a)), 8'hFF, "header on link edge 3 after rst_n");
    spi_expect(REG_SYMBOL, 8'd1, 8'hFF, "header on link edge 3 after rst_n");
    spi_expect(REG_MOD_CURRENT, 8'h02, 8'hFF, "header on link edge 3 after rst_n");
    clear_status("after symbol 0");

    // write and read back every writable register
    note("writable registers");
    for (int r = 1; r < 8; r++) begin
      spi_write(7'(r), 8'hFF);
      spi_expect(7'(r), field[r], 8'hFF, "all ones");
      spi_write(7'(r), 8'hA5);
      spi_expect(7'(r), 8'hA5 & field[r], 8'hFF, "pattern A5");
      spi_write(7'(r), 8'h5A);
      spi_expect(7'(r), 8'h5A & field[r], 8'hFF, "pattern 5A");
      spi_write(7'(r), 8'h00);
      spi_expect(7'(r), 8'h00, 8'hFF, "all zeros");
    end

    // give every register its own value, to catch aliasing
    for (int r = 1; r < 8; r++)
      spi_write(7'(r), (8'h11 * 8'(r)) & field[r]);
    for (int r = 1; r < 8; r++)
      spi_expect(7'(r), (8'h11 * 8'(r)) & field[r], 8'hFF, "distinct values");

    // read-only registers ignore writes, and STATUS has nothing to clear
    note("read-only registers");
    spi_write(REG_ID, 8'h3A);
    spi_expect(REG_ID, 8'hC5, 8'hFF, "ID after a write");
    spi_write(REG_REVISION, 8'hFF);
    spi_expect(REG_REVISION, revision, 8'hFF, "REVISION after a write of FF");
    spi_write(REG_REVISION, 8'h00);
    spi_expect(REG_REVISION, revision, 8'hFF, "REVISION after a write of 00");
    for (int r = 8; r < 13; r++) begin
      spi_write(7'(r), 8'hFF);
      spi_expect(7'(r), 8'h00, 8'hFF, "read-only after a write of FF");
    end

    // unused addresses read 0 and ignore writes
    note("unused addresses");
    foreach (unused_addresses[i])
      spi_write(7'(unused_addresses[i]), 8'hFF);
    foreach (unused_addresses[i])
      spi_expect(7'(unused_addresses[i]), 8'h00, 8'hFF, "unused address");
    for (int r = 1; r < 8; r++)
      spi_expect(7'(r), (8'h11 * 8'(r)) & field[r], 8'hFF, "after writes to unused addresses");
    spi_write(REG_CTRL, 8'h00);

    // spi_cs_n raised 10 ns after the last rising edge of a write
    note("short chip-select hold");
    spi_frame({1'b1, REG_AVG_DEPTH, 8'h01, 16'h0000}, 16, 10.0, unused);
    spi_expect(REG_AVG_DEPTH, 8'h01, 8'hFF, "write with spi_cs_n raised 10 ns after the 16th edge");

    // edges after the 16th of a write or the 24th of a read are ignored
    spi_frame({1'b1, REG_LLR_SCALE, 8'h07, 1'b1, REG_SCRAMBLE_LO, 8'h00}, 32, SCLK_HALF_NS, unused);
    spi_expect(REG_LLR_SCALE, 8'h07, 8'hFF, "write followed by a second write frame");
    spi_expect(REG_SCRAMBLE_LO, 8'h55, 8'hFF, "register named after the 16th edge");
    spi_frame({1'b0, REG_ID, 24'h000000}, 32, SCLK_HALF_NS, seen);
    if (seen !== 8'hC5)
      error($sformatf("read with extra edges returned %02h", seen));

    // a frame while rst_n is low
    note("frames during and across rst_n");
    rst_n = 1'b0;
    llr_quiet = 1'b1;
    #(RST_LOW_NS);
    spi_write(REG_MOD_NEXT, 8'h01);

    // rst_n released in the middle of a write frame
    #(CS_GAP_NS);
    fork
      spi_frame({1'b1, REG_MOD_NEXT, 8'h01, 16'h0000}, 16, SCLK_HALF_NS, unused);
      begin
        #(CS_LEAD_NS + 4 * 2 * SCLK_HALF_NS + 20.0);
        rst_n = 1'b1;
        llr_quiet = 1'b0;
      end
    join
    spi_expect(REG_MOD_NEXT, 8'h02, 8'hFF, "writes during rst_n and across its release");

    // rst_n released in the middle of a read frame
    rst_n = 1'b0;
    llr_quiet = 1'b1;
    #(RST_LOW_NS);
    fork
      spi_frame({1'b0, REG_ID, 24'h000000}, 24, SCLK_HALF_NS, seen);
      begin
        #(CS_LEAD_NS + 3 * 2 * SCLK_HALF_NS + 20.0);
        rst_n = 1'b1;
        llr_quiet = 1'b0;
      end
    join
    if (seen !== 8'h00)
      error($sformatf("read frame across the release of rst_n returned %02h", seen));
    spi_expect(REG_ID, 8'hC5, 8'hFF, "frame after the ignored one");
    spi_write(REG_AVG_DEPTH, 8'h03);
    spi_expect(REG_AVG_DEPTH, 8'h03, 8'hFF, "write after the ignored frame");
    check_irq(1'b0, "nothing pending");
    check_lock_register(1'b0, "no reception");
  endtask

  // slow core_clk to the tester's 20 MHz and hold link_clk low
  task automatic tester_clocks();
    link_clock_held = 1'b1;
    core_period_ns = TEST_PERIOD_NS;
    repeat (2) @(posedge core_clk);
  endtask

  // return to the clocks of normal operation with the link idle
  task automatic functional_clocks();
    link_on_core = 1'b0;
    link_period_ns = LINK_PERIOD_NS;
    link_clock_held = 1'b0;
    core_period_ns = functional_period_ns;
    repeat (2) @(posedge core_clk);
    #(TEST_INPUT_NS);
  endtask

  // raise test_mode 2 ns after a rising core_clk edge
  task automatic enter_test_mode();
    tester_clocks();
    #(TEST_INPUT_NS);
    test_mode = 1'b1;
    link_on_core = 1'b1;
    link_period_ns = core_period_ns;
  endtask

  // Test mode with scan_en low, where the link and SPI logic run on core_clk and rst_n resets
  // every register directly. The SPI frame logic is then reset by rst_n alone, so each rst_n
  // gives one frame, counted from its release. The memory bypass garbles reception in test
  // mode, so lock is first raised in normal operation. Last, a memory test of the five banks
  // started in normal operation runs in test mode and must flag nothing.
  task automatic run_test_mode();
    int a;
    logic [7:0] seen;
    realtime write_edge;
    logic [9:0] mask;
    int cycles;
    realtime fall_edge;
    realtime start_sclk;

    watchdog_ns = 7_000_000.0;
    stream_symbols = 3;
    chip_reset();
    load_stream("a", a);
    if (a < 0)
      return;

    // lock on symbols 0 and 1 in normal operation
    note("symbols 0 to 2 in normal operation with AVG_DEPTH 0");
    spi_write(REG_AVG_DEPTH, 8'h00);
    track_lock_from_restart(a, 0, 0);
    play_words(symbol_start(a, 0), symbol_start(a, 2) + 2 * LOCK_MARGIN_WORDS, link_allowed_time);
    wait_play();
    check_lock_register(1'b1, "symbol 2 in normal operation");

    // test_mode with no link word leaves lock high
    track_lock(-1);
    enter_test_mode();
    note("test_mode raised with lock high");
    repeat (4) @(posedge core_clk);
    if (lock !== 1'b1)
      error($sformatf("lock is %b after test_mode rose", lock));

    // Hold core_clk low through rst_n, so that only the asynchronous reset can clear lock.
    note("rst_n with core_clk held low and lock high");
    fork
      test_reset(1'b1);
      begin
        wait (rst_n === 1'b0);
        #(core_period_ns);
        if (lock !== 1'b0 || irq !== 1'b0)
          error($sformatf("lock is %b and irq %b during rst_n with core_clk held", lock, irq));
      end
    join
    track_lock(0);
    test_frame({1'b0, REG_LOCK, 24'h000000}, seen);
    if (seen !== 8'h00)
      error($sformatf("LOCK reads %02h after rst_n with core_clk held", seen));

    // write AVG_DEPTH 0, and send symbols 0 and 1 at one word per core_clk cycle
    note("write frame, and symbols 0 and 1 at one word per core_clk cycle");
    test_reset(1'b0);
    test_frame({1'b1, REG_AVG_DEPTH, 8'h00, 16'h0000}, seen);
    track_lock(-1);
    play_words(symbol_start(a, 0), symbol_start(a, TEST_HELD_SYMBOL) + TEST_HELD_WORD + 2 * LOCK_MARGIN_WORDS,
               link_allowed_time);
    check_irq(1'b0, "no interrupt enabled");

    // Hold core_clk low for the whole of rst_n while symbol 0 passes the equalizer, so that no
    // register is clocked in reset, then read a register. Nothing of the symbol may come out.
    wait_word(symbol_start(a, TEST_HELD_SYMBOL) + TEST_HELD_WORD);
    note("read frame after rst_n with core_clk held low, in mid-symbol");
    test_reset(1'b1);
    track_lock(0);
    test_frame({1'b0, REG_MOD_NEXT, 24'h000000}, seen);
    if (seen !== 8'h02)
      error($sformatf("MOD_NEXT reads %02h after rst_n with core_clk held", seen));
    wait_play();

    // read a register
    note("read frame");
    test_reset(1'b0);
    test_frame({1'b0, REG_ID, 24'h000000}, seen);
    if (seen !== 8'hC5)
      error($sformatf("ID reads %02h in test mode", seen));
    check_irq(1'b0, "after the last frame");

    // leave test mode in rst_n, and run the memory test at the tester's clock
    mask = MASK_BANKS;
    cycles = bist_cycles(mask);
    @(posedge core_clk);
    #(TEST_INPUT_NS);
    rst_n = 1'b0;
    test_mode = 1'b0;
    functional_clocks();
    chip_reset();
    tester_clocks();
    spi_write(REG_IRQ_ENABLE, ST_BIST_DONE);
    spi_write(REG_BIST_MASK, mask[7:0]);

    // A bank compares its capture row on the edge after the row loads, and in test mode the row
    // loads the bypass. Element 2 of the first pass (read 1, write 0) reads on every other bus
    // edge, so test_mode falls there twice, an odd number of edges apart, and one of the falls
    // lands between a capture of the bypass and its compare. No flag may be set.
    plan_write(write_edge);
    fall_edge = write_edge + (BIST_FIRST_OPERATION + 4 * BANK_WORDS) * core_period_ns;
    fork
      spi_write(REG_BIST_CTRL, BIST_START | 8'(mask[9:8]));
      begin
        #(write_edge + 2 * core_period_ns + TEST_INPUT_NS - $realtime);
        test_mode = 1'b1;
        #(fall_edge + TEST_INPUT_NS - $realtime);
        test_mode = 1'b0;
        #(8 * core_period_ns);
        test_mode = 1'b1;
        #(9 * core_period_ns);
        test_mode = 1'b0;
      end
    join
    start_sclk = last_write_edge_time;
    note($sformatf("memory test of mask %03h, test_mode high from W + 2 and falling twice in element 2 of pass 1", mask));

    // Read the result after test_mode falls. The frame logic is reset by spi_cs_n only once
    // test_mode is low, so the next frame keeps the gap after spi_cs_n rises from there.
    cs_rise_time = $realtime;
    spi_expect(REG_BIST_STATUS, BIST_BUSY | BIST_OVERLAP, 8'hFF, "test_mode fallen in a read element");
    check_fail_flags(10'h000, "test_mode fallen in a read element");

    // a start while BUSY is ignored and leaves OVERLAP set
    spi_write(REG_BIST_CTRL, BIST_START | 8'(mask[9:8]));
    spi_expect(REG_BIST_STATUS, BIST_BUSY | BIST_OVERLAP, 8'hFF, "start while busy");

    // STATUS[5] is set on edge W + L + 1, and irq follows on W + L + 2
    fork
      bist_check_end(start_sclk, cycles, BIST_OVERLAP, "test overlapped by test_mode");
      check_irq_edges(write_edge + cycles * core_period_ns, 5'b00011, "BIST_DONE enabled");
    join
    check_fail_flags(10'h000, "test overlapped by test_mode");
    check_status(ST_BIST_DONE, 8'hFF, "test overlapped by test_mode");

    // rst_n clears OVERLAP with DONE
    functional_clocks();
    rst_assert();
    rst_release(release_instant($realtime + RST_LOW_NS));
    note("rst_n after a test that test_mode overlapped");
    spi_expect(REG_BIST_STATUS, 8'h00, 8'hFF, "after rst_n");
    check_fail_flags(10'h000, "after rst_n");
    check_status(8'h00, 8'hFF, "after rst_n");
    check_irq(1'b0, "after rst_n");
  endtask

  // One case from reset with every LLR pair compared, for runs outside the sign-off bench.
  // +case names a case of one slot start, and +pause adds a link pause of that many link
  // cycles before the header of symbol 2 of stream a.
  task automatic run_from_reset();
    bit ok;
    string name;
    int a;
    int pause;
    int blocks;

    watchdog_ns = 12_000_000.0;
    name = CASE_SLOT;
    pause = 0;
    void'($value$plusargs("case=%s", name));
    void'($value$plusargs("pause=%d", pause));
    chip_reset();
    load_case(name, ok);
    if (!ok)
      return;
    if (case_mod_count != 1) begin
      error($sformatf("%s does not have exactly one slot start", name));
      return;
    end
    load_stream("a", a);
    if (a < 0)
      return;
    configure();
    expect_case(name, -1);
    blocks = expected_count / PAIRS_PER_BLOCK;

    // play every segment, the slot of stream a with its pause
    note($sformatf("%0d link segments, pause of %0d link cycles before symbol %0d", segment_count, pause, PAUSE_SYMBOL));
    track_lock_from_restart(a, 0, case_depth);
    if (pause > 0)
      pause_before(symbol_start(a, PAUSE_SYMBOL), pause);
    for (int k = 0; k < segment_count; k++)
      play_segment(k);
    wait_play();

    // drain every block
    wait_llr_done();
    if (block_starts != blocks)
      error($sformatf("%0d block starts, expected %0d", block_starts, blocks));
    check_lock_register(1'b1, "after the slot");
  endtask

  // -------------------------------------------------------------------------------------
  // memory test

  // memories in the order of the mask bits
  string memory_names [0:9] = '{"u_dint_bank0", "u_dint_bank1", "u_dint_bank2", "u_dint_bank3", "u_dint_bank4",
                                "u_symbol_buf0", "u_symbol_buf1", "u_symbol_buf2", "u_pilot_hist0", "u_pilot_hist1"};

  // one deinterleaver bank, one symbol buffer and one pilot history
  localparam logic [9:0] MASK_EACH_SIZE = 10'h121;
  localparam logic [9:0] MASK_SYMBOL_AND_PILOT = 10'h3E0;
  localparam logic [9:0] MASK_ALL = 10'h3FF;

  // a read frame, from spi_cs_n falling to its rise
  localparam real READ_FRAME_NS = CS_LEAD_NS + 47.0 * SCLK_HALF_NS;

  // time by which the read that sees BUSY ends before the earliest end of a test
  localparam real DONE_MARGIN_NS = 1000.0;

  // DATAPATH_RESET held in mid-test, and link words sent before the datapath release
  localparam real TEST_HOLD_NS = 50_000.0;
  localparam real FILL_LEAD_NS = 20_000.0;

  // length of a test in core cycles, from the largest memory in the mask
  function automatic int bist_cycles(input logic [9:0] mask);
    int words;
    if (mask[4:0] != '0)
      words = 2048;
    else if (mask[7:5] != '0)
      words = 1024;
    else if (mask[9:8] != '0)
      words = 512;
    else
      words = 0;
    return 26 * words + 16;
  endfunction

  // mask bit of a memory named by a plusarg, or -1
  function automatic int memory_bit(input string name);
    foreach (memory_names[i])
      if (memory_names[i] == name)
        return i;
    return -1;
  endfunction

  // write the mask, then START with the two high bits
  task automatic bist_start(input logic [9:0] mask);
    spi_write(REG_BIST_MASK, mask[7:0]);
    spi_write(REG_BIST_CTRL, BIST_START | 8'(mask[9:8]));
  endtask

  // Read DONE 0 in a frame that ends DONE_MARGIN_NS before the earliest edge W + L, and 1 in
  // one that starts just after the latest. Edge 1 of the START write is taken at most one
  // core cycle after its 16th spi_sclk edge, so W lies in the third core cycle after it.
  task automatic bist_check_end(input realtime start_sclk, input int cycles, input logic [7:0] flags, input string label);
    realtime earliest;
    realtime latest;
    realtime read_start;
    earliest = start_sclk + (WRITE_CORE_EDGE - 1 + cycles) * core_period_ns;
    latest = start_sclk + (WRITE_CORE_EDGE + cycles) * core_period_ns;
    read_start = earliest - DONE_MARGIN_NS - READ_FRAME_NS;
    if (read_start < $realtime || read_start < cs_rise_time + CS_GAP_NS) begin
      error($sformatf("%s: no time left to read BUSY before the end of the test", label));
    end else begin
      #(read_start - $realtime);
      spi_expect(REG_BIST_STATUS, BIST_BUSY | flags, 8'hFF, {label, ", just before W + L"});
    end
    if (latest + EDGE_CLEARANCE_NS > $realtime)
      #(latest + EDGE_CLEARANCE_NS - $realtime);
    spi_expect(REG_BIST_STATUS, BIST_DONE | flags, 8'hFF, {label, ", just after W + L"});
    note($sformatf("%s: DONE after %0d core cycles", label, cycles));
  endtask

  task automatic check_fail_flags(input logic [9:0] value, input string label);
    spi_expect(REG_BIST_FAIL_LO, value[7:0], 8'hFF, {label, ", BIST_FAIL_LO"});
    spi_expect(REG_BIST_FAIL_HI, 8'(value[9:8]), 8'hFF, {label, ", BIST_FAIL_HI"});
  endtask

  // write the mask, then START in a planned frame whose edge W is known exactly
  task automatic bist_start_planned(input logic [9:0] mask, output realtime write_edge);
    spi_write(REG_BIST_MASK, mask[7:0]);
    plan_write(write_edge);
    spi_write(REG_BIST_CTRL, BIST_START | 8'(mask[9:8]));
  endtask

  // start of a write frame that acts on the core_clk edge at target, with its 16th rising
  // spi_sclk edge in the middle of a core cycle
  function automatic realtime write_frame_start(input realtime target);
    return target - (WRITE_CORE_EDGE - 0.5) * core_period_ns - CS_LEAD_NS - 30.0 * SCLK_HALF_NS;
  endfunction

  task automatic write_on_edge(input logic [6:0] address, input logic [7:0] value, input realtime target);
    realtime start;
    start = write_frame_start(target);
    if (start < $realtime || start < cs_rise_time + CS_GAP_NS) begin
      error($sformatf("no time left for a write of register %02h on the core_clk edge at %0.3f ns", address, target));
      return;
    end
    cs_rise_time = start - CS_GAP_NS;
    spi_write(address, value);
  endtask

  // Sample irq just after core_clk edges W + L - 1 to W + L + 3, with done_edge at W + L and
  // the expected values in that order. A set of STATUS[5] on edge W + L + 1 shows on irq at W + L + 2.
  task automatic check_irq_edges(input realtime done_edge, input logic [4:0] expected, input string label);
    realtime sample;
    for (int k = -1; k <= 3; k++) begin
      sample = done_edge + k * core_period_ns + 0.5;
      if (sample < $realtime) begin
        error($sformatf("%s: edge W + L %s %0d has passed", label, (k < 0) ? "-" : "+", (k < 0) ? -k : k));
        return;
      end
      #(sample - $realtime);
      if (irq !== expected[3 - k])
        error($sformatf("%s: irq is %b after edge W + L %s %0d, expected %b", label, irq, (k < 0) ? "-" : "+",
                        (k < 0) ? -k : k, expected[3 - k]));
    end
  endtask

  // Read BUSY before the end of a test whose edge W is known, write 1 to STATUS[5] on edge
  // W + L + 1, where the end sets it, and read DONE after it. The bit is set before the test,
  // so irq stays high throughout unless the write lands on another edge or beats the event.
  task automatic bist_end_with_clear(input realtime write_edge, input int cycles, input string label);
    realtime done_edge;
    realtime read_start;
    done_edge = write_edge + cycles * core_period_ns;
    read_start = write_frame_start(done_edge + core_period_ns) - CS_GAP_NS - READ_FRAME_NS;
    if (read_start < $realtime || read_start < cs_rise_time + CS_GAP_NS) begin
      error($sformatf("%s: no time left to read BUSY before the end of the test", label));
      return;
    end
    #(read_start - $realtime);
    spi_expect(REG_BIST_STATUS, BIST_BUSY, 8'hFF, {label, ", just before W + L"});
    fork
      write_on_edge(REG_STATUS, ST_BIST_DONE, done_edge + core_period_ns);
      check_irq_edges(done_edge, 5'b11111, {label, ", STATUS[5] written 1 on edge W + L + 1"});
    join
    spi_expect(REG_BIST_STATUS, BIST_DONE, 8'hFF, {label, ", after W + L"});
    check_status(ST_BIST_DONE, 8'hFF, {label, ", set in the cycle of its clear"});
    note($sformatf("%s: DONE after %0d core cycles, STATUS[5] set on the edge of a write of 1 to it", label, cycles));
  endtask

  // A test of one memory of each size, started while the link runs with lock high. The
  // datapath is held through the test, with DATAPATH_RESET set and cleared meanwhile, and the
  // slot's header is placed on the first link edge allowed after the datapath release at W + L + 2.
  task automatic run_bist();
    bit ok;
    int a;
    int cycles;
    logic [9:0] mask;
    realtime write_edge;
    realtime start_sclk;
    realtime release_edge;
    bit reception;

    // The comparison of block 0 after the test needs 14 symbols of link, so only the long
    // regression asks for it with +reception.
    reception = $test$plusargs("reception");
    watchdog_ns = 3_500_000.0;
    stream_symbols = 15;
    chip_reset();
    load_case(CASE_SLOT, ok);
    if (!ok)
      return;
    a = segment_stream[0];
    mask = MASK_EACH_SIZE;
    cycles = bist_cycles(mask);
    spi_write(REG_AVG_DEPTH, 8'h00);
    spi_write(REG_IRQ_ENABLE, ST_LOCK_LOST);
    lock_irq_check = 1'b1;
    idle_noise = 1'b1;

    // lock on symbols 0 and 1
    note("symbols 0 to 2 with AVG_DEPTH 0");
    track_lock_from_restart(a, 0, 0);
    play_words(symbol_start(a, 0), symbol_start(a, 2) + 2000, link_allowed_time);
    spi_expect(REG_BIST_STATUS, 8'h00, 8'hFF, "before the test");
    spi_write(REG_BIST_MASK, mask[7:0]);
    wait_word(symbol_start(a, 2) + LOCK_MARGIN_WORDS);
    check_lock_register(1'b1, "before the test");

    // start with the link running, and expect the datapath held from W
    plan_frame(cycles + DATAPATH_RELEASE_EDGE, write_edge);
    fork
      spi_write(REG_BIST_CTRL, BIST_START | 8'(mask[9:8]));
      begin
        #(write_edge + 0.5 - $realtime);
        llr_quiet = 1'b1;
        track_lock(-1);
        #(core_period_ns);
        track_lock(0);
      end
    join
    start_sclk = last_write_edge_time;
    note($sformatf("test of mask %03h started, %0d core cycles", mask, cycles));
    spi_expect(REG_BIST_STATUS, BIST_BUSY, 8'hFF, "after the start");
    check_irq(1'b1, "lock lost enabled");
    wait_play();

    // the link words sent during the test are dropped
    check_status(ST_SLOT_START | ST_LOCK_LOST, 8'hFF, "during the test");
    check_lock_register(1'b0, "during the test");
    spi_expect(REG_SYMBOL, 8'h00, 8'hFF, "during the test");
    clear_status("during the test");

    // Writes to the test's registers are ignored while BUSY. The start among them must
    // neither set STATUS[5] nor move the end of the test, which irq shows below.
    spi_write(REG_BIST_MASK, ~mask[7:0]);
    spi_write(REG_BIST_CTRL, BIST_START | 8'(~mask[9:8]));
    spi_expect(REG_BIST_MASK, mask[7:0], 8'hFF, "written during the test");
    spi_expect(REG_BIST_CTRL, 8'(mask[9:8]), 8'hFF, "written during the test");
    check_status(8'h00, 8'hFF, "start while busy");

    // DATAPATH_RESET set and cleared in mid-test
    spi_write(REG_CTRL, 8'h02);
    note("DATAPATH_RESET set during the test");
    spi_expect(REG_BIST_STATUS, BIST_BUSY, 8'hFF, "DATAPATH_RESET set");
    #(TEST_HOLD_NS);
    spi_write(REG_CTRL, 8'h00);
    note("DATAPATH_RESET cleared during the test");
    spi_expect(REG_BIST_STATUS, BIST_BUSY, 8'hFF, "DATAPATH_RESET cleared");
    spi_expect(REG_CTRL, 8'h00, 8'hFF, "DATAPATH_RESET cleared");
    check_status(8'h00, 8'hFF, "DATAPATH_RESET set and cleared during the test");

    // settings of the slot, written during the test, and BIST_DONE enabled into irq
    configure();
    spi_expect(REG_AVG_DEPTH, 8'(case_depth), 8'hFF, "written during the test");
    spi_expect(REG_IRQ_ENABLE, ST_LOCK_LOST, 8'hFF, "kept during the test");
    spi_write(REG_IRQ_ENABLE, ST_LOCK_LOST | ST_BIST_DONE);
    check_irq(1'b0, "BIST_DONE enabled during the test");
    if (reception)
      expect_case(CASE_SLOT, TAIL_PAIRS);

    // DONE at W + L, STATUS[5] on W + L + 1 and so irq on W + L + 2, and the slot's header on
    // link edge 3 after the datapath release
    release_edge = write_edge + (cycles + DATAPATH_RELEASE_EDGE) * core_period_ns;
    track_lock_from_restart(a, 0, case_depth);
    play_words(symbol_start(a, 3) + 1, symbol_start(a, 4), release_edge - FILL_LEAD_NS);
    fork
      bist_check_end(start_sclk, cycles, 8'h00, "one memory of each size");
      begin
        #(release_edge + 0.5 - $realtime);
        llr_quiet = 1'b0;
      end
      header_on_edge(release_edge, LINK_TAKE_EDGE, a, 0, reception ? symbol_start(a, 14) + 8000 : symbol_start(a, 1) + 2000);
      check_irq_edges(write_edge + cycles * core_period_ns, 5'b00011, "BIST_DONE enabled");
    join
    check_fail_flags(10'h000, "one memory of each size");
    spi_expect(REG_BIST_MASK, mask[7:0], 8'hFF, "after the test");
    spi_expect(REG_BIST_CTRL, 8'(mask[9:8]), 8'hFF, "after the test");

    // reception from that header
    wait_word(symbol_start(a, 1) + 1000);
    check_status(ST_SLOT_START | ST_BIST_DONE, 8'hFF, "first header after the test");
    spi_expect(REG_MOD_CURRENT, 8'(case_mod[0]), 8'hFF, "first header after the test");

    // disable and enable BIST_DONE while it is set, then clear the other bit and BIST_DONE in turn
    check_irq(1'b1, "BIST_DONE set and enabled");
    spi_write(REG_IRQ_ENABLE, ST_LOCK_LOST);
    check_irq(1'b0, "BIST_DONE set and disabled");
    spi_write(REG_IRQ_ENABLE, ST_LOCK_LOST | ST_BIST_DONE);
    check_irq(1'b1, "BIST_DONE enabled while set");
    spi_write(REG_STATUS, ST_SLOT_START);
    check_status(ST_BIST_DONE, 8'hFF, "SLOT_START cleared");
    check_irq(1'b1, "SLOT_START cleared");
    spi_write(REG_STATUS, ST_BIST_DONE);
    check_status(8'h00, 8'hFF, "BIST_DONE cleared");
    check_irq(1'b0, "BIST_DONE cleared");
    wait_play();
    if (!reception) begin
      note("block 0 after the test is compared in the long regression (+reception)");
      return;
    end
    wait_llr_done();
    if (block_starts != 1)
      error($sformatf("%0d block starts, expected 1", block_starts));
    check_status(8'h00, 8'hFF & ~ST_BLOCK_DONE, "block 0 after the test");
    check_lock_register(1'b1, "block 0 after the test");
  endtask

  // A test with one read bit stuck in the memory that +stuck_memory names, of the five banks
  // for a bank and else of the symbol buffers and pilot histories. Only that memory may fail.
  // An empty mask then clears the flags. Tests of an empty mask before and after it set
  // STATUS[5], which the longer test keeps and sets again on the edge of a write of 1 to it.
  // Last, the same test overlapped by test_mode from W + 2 to its end must flag nothing and
  // set OVERLAP, which the next start clears.
  task automatic run_bist_stuck();
    string name;
    int stuck;
    int cycles;
    logic [9:0] mask;
    logic [9:0] expected;
    realtime write_edge;

    // The run sends no link words, so link_clk is held once the reset has ended.
    watchdog_ns = 4_000_000.0;
    chip_reset();
    link_clock_held = 1'b1;
    name = "";
    void'($value$plusargs("stuck_memory=%s", name));
    stuck = memory_bit(name);
    mask = (stuck >= 0 && MASK_BANKS[stuck]) ? MASK_BANKS : MASK_SYMBOL_AND_PILOT;
    cycles = bist_cycles(mask);
    if (stuck < 0 || !mask[stuck]) begin
      error($sformatf("+stuck_memory=%s names no memory of mask %03h", name, mask));
      return;
    end
    expected = '0;
    expected[stuck] = 1'b1;

    // an empty mask sets STATUS[5] with irq low while it is disabled
    bist_start(10'h000);
    note("test of an empty mask, BIST_DONE disabled");
    spi_expect(REG_BIST_STATUS, BIST_DONE, 8'hFF, "first empty mask");
    check_status(ST_BIST_DONE, 8'hFF, "first empty mask");
    check_irq(1'b0, "BIST_DONE set and disabled");
    spi_write(REG_IRQ_ENABLE, ST_BIST_DONE);
    check_irq(1'b1, "BIST_DONE enabled while set");

    // the start clears DONE and leaves STATUS[5] set, and neither CTRL reset clears it
    bist_start_planned(mask, write_edge);
    note($sformatf("test of mask %03h with a bit of %s stuck", mask, name));
    spi_expect(REG_BIST_STATUS, BIST_BUSY, 8'hFF, "after the start");
    check_status(ST_BIST_DONE, 8'hFF, "start after a finished test");
    spi_write(REG_CTRL, 8'h03);
    spi_write(REG_CTRL, 8'h00);
    check_status(ST_BIST_DONE, 8'hFF, "after both CTRL resets");
    check_irq(1'b1, "BIST_DONE kept through the start");

    // the end of the test and a write of 1 to STATUS[5] on one edge, and one fail flag
    bist_end_with_clear(write_edge, cycles, $sformatf("mask %03h", mask));
    check_fail_flags(expected, "stuck bit");
    spi_write(REG_STATUS, ST_BIST_DONE);
    check_status(8'h00, 8'hFF, "BIST_DONE cleared after the test");
    check_irq(1'b0, "BIST_DONE cleared after the test");

    // the next start clears DONE and the flags, and an empty mask ends after 16 cycles
    bist_start(10'h000);
    note("test of an empty mask");
    spi_expect(REG_BIST_STATUS, BIST_DONE, 8'hFF, "empty mask");
    check_fail_flags(10'h000, "empty mask");
    check_status(ST_BIST_DONE, 8'hFF, "empty mask");
    check_irq(1'b1, "BIST_DONE enabled");

    // Start the test again at the tester's clock, with test_mode high from W + 2 to past its end.
    // March C- reads each word in five elements, so the stuck bit sets no flag only because
    // test_mode covers every read of its word.
    spi_write(REG_STATUS, ST_BIST_DONE);
    tester_clocks();
    spi_write(REG_BIST_MASK, mask[7:0]);
    plan_write(write_edge);
    fork
      spi_write(REG_BIST_CTRL, BIST_START | 8'(mask[9:8]));
      begin
        #(write_edge + 2 * core_period_ns + TEST_INPUT_NS - $realtime);
        test_mode = 1'b1;
      end
    join
    note($sformatf("test of mask %03h with test_mode raised at W + 2", mask));
    check_irq_edges(write_edge + cycles * core_period_ns, 5'b00011, "test ended in test mode");

    // read the result after test_mode falls, with the stuck bit gated off and OVERLAP set
    @(posedge core_clk);
    #(TEST_INPUT_NS);
    test_mode = 1'b0;
    cs_rise_time = $realtime;
    spi_expect(REG_BIST_STATUS, BIST_DONE | BIST_OVERLAP, 8'hFF, "test in test mode");
    check_fail_flags(10'h000, "stuck bit read in test mode");
    check_status(ST_BIST_DONE, 8'hFF, "test in test mode");

    // the next start clears OVERLAP on its edge W
    spi_write(REG_STATUS, ST_BIST_DONE);
    bist_start(10'h000);
    note("test of an empty mask after the test in test mode");
    spi_expect(REG_BIST_STATUS, BIST_DONE, 8'hFF, "empty mask after the test in test mode");

    // test_mode raised with no test running leaves OVERLAP at 0
    @(posedge core_clk);
    #(TEST_INPUT_NS);
    test_mode = 1'b1;
    repeat (8) @(posedge core_clk);
    #(TEST_INPUT_NS);
    test_mode = 1'b0;
    cs_rise_time = $realtime;
    note("test_mode raised after the test");
    spi_expect(REG_BIST_STATUS, BIST_DONE, 8'hFF, "test_mode raised after the test");
    check_status(ST_BIST_DONE, 8'hFF, "test_mode raised after the test");
  endtask

  // rst_n in mid-test, after a memory has failed, and a short test after it. STATUS[5], set
  // by a test of an empty mask before, is cleared by rst_n and not set by the stopped test.
  task automatic run_bist_reset();
    string name;
    int stuck;
    int short_bit;
    logic [9:0] short_mask;
    logic [9:0] expected;
    realtime start_sclk;

    watchdog_ns = 500_000.0;
    chip_reset();
    name = "";
    void'($value$plusargs("stuck_memory=%s", name));
    stuck = memory_bit(name);
    if (stuck < 0) begin
      error($sformatf("+stuck_memory=%s names no memory", name));
      return;
    end
    expected = '0;
    expected[stuck] = 1'b1;

    // set STATUS[5] with a test of an empty mask
    bist_start(10'h000);
    note("test of an empty mask");
    spi_expect(REG_BIST_STATUS, BIST_DONE, 8'hFF, "empty mask");
    check_status(ST_BIST_DONE, 8'hFF, "empty mask");

    // The first pass has read every word as 0 and as 1 by 5 N + 16 cycles, so the stuck bit
    // has failed by then, whichever its value.
    bist_start(MASK_ALL);
    start_sclk = last_write_edge_time;
    note($sformatf("test of every memory with a bit of %s stuck", name));
    #(start_sclk + (5 * 2048 + 16 + WRITE_CORE_EDGE) * core_period_ns - $realtime);
    spi_expect(REG_BIST_STATUS, BIST_BUSY, 8'hFF, "before rst_n");
    spi_expect(REG_BIST_MASK, MASK_ALL[7:0], 8'hFF, "before rst_n");
    spi_expect(REG_BIST_CTRL, 8'(MASK_ALL[9:8]), 8'hFF, "before rst_n");
    check_fail_flags(expected, "before rst_n");
    check_status(ST_BIST_DONE, 8'hFF, "before rst_n");

    // pulse rst_n
    rst_assert();
    rst_release(release_instant($realtime + RST_LOW_NS));
    note("rst_n pulsed in mid-test");
    spi_expect(REG_BIST_STATUS, 8'h00, 8'hFF, "after rst_n");
    spi_expect(REG_BIST_MASK, 8'h00, 8'hFF, "after rst_n");
    spi_expect(REG_BIST_CTRL, 8'h00, 8'hFF, "after rst_n");
    check_fail_flags(10'h000, "after rst_n");

    // read-only registers of the test ignore writes
    spi_write(REG_BIST_STATUS, 8'hFF);
    spi_write(REG_BIST_FAIL_LO, 8'hFF);
    spi_write(REG_BIST_FAIL_HI, 8'hFF);
    spi_expect(REG_BIST_STATUS, 8'h00, 8'hFF, "after a write");
    check_fail_flags(10'h000, "after a write");
    check_status(8'h00, 8'hFF, "test stopped by rst_n");

    // a short test of a pilot history that is not stuck
    short_bit = (stuck == 9) ? 8 : 9;
    short_mask = '0;
    short_mask[short_bit] = 1'b1;
    bist_start(short_mask);
    note($sformatf("test of %s", memory_names[short_bit]));
    spi_expect(REG_BIST_STATUS, BIST_BUSY, 8'hFF, "short test");
    bist_check_end(last_write_edge_time, bist_cycles(short_mask), 8'h00, "short test after rst_n");
    check_fail_flags(10'h000, "short test after rst_n");
    check_status(ST_BIST_DONE, 8'hFF, "short test after rst_n");
  endtask

  // all ten memories, for the long regression
  task automatic run_bist_all();
    watchdog_ns = 1_000_000.0;
    chip_reset();
    bist_start(MASK_ALL);
    note("test of every memory");
    spi_expect(REG_BIST_STATUS, BIST_BUSY, 8'hFF, "every memory");
    bist_check_end(last_write_edge_time, bist_cycles(MASK_ALL), 8'h00, "every memory");
    check_fail_flags(10'h000, "every memory");
  endtask

  // -------------------------------------------------------------------------------------
  // run selection

  task automatic finish_run();
    if (finished)
      return;
    note($sformatf("%0d errors, %0d LLR pairs compared, %0d mismatches, %0d not drained",
                   error_count, received_count - unchecked_count, mismatch_count, unchecked_count));
    finished = 1'b1;
    if (error_count == 0 && mismatch_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    note("start");
    case (test_name)
      "workload": run_workload();
      "modes": run_modes();
      "sequence": run_sequence();
      "resets": run_resets();
      "datapath_reset": run_datapath_reset();
      "spi": run_spi();
      "test_mode": run_test_mode();
      "from_reset": run_from_reset();
      "bist": run_bist();
      "bist_stuck": run_bist_stuck();
      "bist_reset": run_bist_reset();
      "bist_all": run_bist_all();
      default: error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // watchdog
  initial begin
    #(1.0);
    #(watchdog_ns);
    error($sformatf("watchdog: the run has passed %0.1f us", watchdog_ns / 1000.0));
    finish_run();
  end

endmodule
