// Back-end unit testbench
`timescale 1ns / 1ps
module backend_tb;
  import demod_pkg::*;

  parameter int FREQ_TAPS = 4;

  localparam int HALF_POINTS = 384;
  localparam int TAP_FIRST = -((FREQ_TAPS - 1) / 2);
  localparam int TAP_LAST = TAP_FIRST + FREQ_TAPS - 1;
  localparam int STALL_LIMIT = 20000;
  localparam int SLOT_LIMIT = 138240;

  // Lagrange weights for 2 to 6 taps, computed apart from the RTL with exact fractions
  localparam int WEIGHTS [2:6][4][6] = '{
    '{'{256, 0, 0, 0, 0, 0}, '{192, 64, 0, 0, 0, 0}, '{128, 128, 0, 0, 0, 0}, '{64, 192, 0, 0, 0, 0}},
    '{'{0, 256, 0, 0, 0, 0}, '{-24, 240, 40, 0, 0, 0}, '{-32, 192, 96, 0, 0, 0}, '{-24, 112, 168, 0, 0, 0}},
    '{'{0, 256, 0, 0, 0, 0}, '{-14, 210, 70, -10, 0, 0}, '{-16, 144, 144, -16, 0, 0}, '{-10, 70, 210, -14, 0, 0}},
    '{'{0, 0, 256, 0, 0, 0}, '{4, -32, 236, 53, -6, 0}, '{6, -40, 180, 120, -10, 0}, '{4, -28, 96, 193, -10, 0}},
    '{'{0, 0, 256, 0, 0, 0}, '{2, -22, 217, 72, -15, 2}, '{3, -25, 150, 150, -25, 3}, '{2, -15, 72, 217, -22, 2}}
  };

  localparam int CONTINUAL [82] = '{
    0, 22, 78, 92, 168, 174, 244, 274, 278, 344, 382, 424, 426, 496, 500, 564, 608, 650, 688, 712, 740,
    772, 846, 848, 932, 942, 950, 980, 1012, 1066, 1126, 1158, 1214, 1244, 1276, 1280, 1326, 1378, 1408,
    1508, 1537, 1538, 1566, 1666, 1736, 1748, 1794, 1798, 1850, 1860, 1916, 1948, 2008, 2062, 2094, 2124,
    2132, 2142, 2226, 2228, 2302, 2334, 2362, 2386, 2424, 2466, 2510, 2574, 2576, 2648, 2650, 2692, 2732,
    2800, 2802, 2872, 2876, 2906, 2976, 2982, 3058, 3075
  };

  typedef struct packed {
    logic [127:0] data;
    logic         first;
    logic         last;
    logic         abort;
    logic [11:0]  skip;
    logic [5:0]   symbol;
    logic         slot_start;
    logic [1:0]   mod;
  } item_t;

  typedef struct packed {
    logic [63:0] h;
    logic [51:0] y;
    logic        slot_start;
    logic [1:0]  mod;
  } interp_t;

  typedef struct packed {
    logic [31:0] zi;
    logic [31:0] zq;
    logic [32:0] p;
    logic        slot_start;
    logic [1:0]  mod;
  } combine_t;

  typedef struct packed {
    logic [15:0] nibbles;
    logic [2:0]  count;
    logic        slot_start;
    logic [1:0]  mod;
  } soft_t;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [4:0]   llr_scale = 5'd24;

  logic         grid_valid = 1'b0;
  logic         grid_ready;
  item_t        grid_item = '0;
  logic         sbr_valid = 1'b0;
  logic         sbr_ready;
  logic [63:0]  sbr_word = '0;

  logic         eq_valid;
  logic         eq_ready;
  logic [63:0]  eq_h;
  logic [51:0]  eq_y;
  logic         eq_slot_start;
  logic [1:0]   eq_mod;
  logic         dm_valid;
  logic         dm_ready;
  logic [31:0]  dm_zi;
  logic [31:0]  dm_zq;
  logic [32:0]  dm_p;
  logic         dm_slot_start;
  logic [1:0]   dm_mod;
  logic         di_valid;
  logic         di_ready = 1'b0;
  logic [15:0]  di_soft;
  logic [2:0]   di_count;
  logic         di_slot_start;
  logic [1:0]   di_mod;

  item_t        grid_queue [$];
  logic [63:0]  word_queue [$];
  interp_t      interp_expect [$];
  combine_t     combine_expect [$];
  soft_t        soft_expect [$];

  int           data_map [2][$];
  logic signed [15:0] grid_point [2][HALF_POINTS][4];
  int           errors = 0;
  int           checked_interp = 0;
  int           checked_combine = 0;
  int           checked_soft = 0;
  int           stall = 0;
  longint       slot_position = SLOT_LIMIT;
  int           grid_rate = 70;
  int           word_rate = 85;
  int           ready_rate = 80;
  longint       cycle = 0;
  longint       first_output_cycle = -1;
  longint       last_output_cycle = 0;
  int           checked_before;
  bit           soft_seen [4][16];
  int           saturated = 0;
  real          rate;

  always #5 clk = !clk;

  always @(posedge clk) cycle <= cycle + 1;

  freq_interp #(
    .FREQ_TAPS(FREQ_TAPS)
  ) u_freq_interp (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .grid_valid(grid_valid),
    .grid_ready(grid_ready),
    .grid_data(grid_item.data),
    .grid_first(grid_item.first),
    .grid_last(grid_item.last),
    .grid_abort(grid_item.abort),
    .grid_skip(grid_item.skip),
    .grid_symbol(grid_item.symbol),
    .grid_slot_start(grid_item.slot_start),
    .grid_mod(grid_item.mod),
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

  equalizer u_equalizer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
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
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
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

  // list the data subcarriers of each pilot phase
  function automatic void build_maps();
    bit pilot [3076];
    for (int phase = 0; phase < 2; phase++) begin
      foreach (pilot[m]) pilot[m] = 1'b0;
      foreach (CONTINUAL[n]) pilot[CONTINUAL[n]] = 1'b1;
      for (int p = 0; p < 384; p++) begin
        pilot[p < 192 ? 8 * p + 1 + 4 * phase : 8 * p + 3 + 4 * phase] = 1'b1;
      end
      data_map[phase].delete();
      foreach (pilot[m]) if (!pilot[m]) data_map[phase].push_back(m);
      if (data_map[phase].size() != DATA_PER_SYMBOL) begin
        $error("phase %0d has %0d data subcarriers", phase, data_map[phase].size());
        errors++;
      end
    end
  endfunction

  function automatic logic signed [15:0] random_grid_value();
    int pick;
    pick = int'($urandom_range(99));
    if (pick < 8) return 16'($urandom);
    if (pick < 10) return pick[0] ? 16'sh7fff : -16'sh8000;
    return 16'(int'($urandom_range(16383)) - 8192);
  endfunction

  // H = sat16((sum C G + 128) >>> 8), straight from the unit contract
  function automatic logic [63:0] reference_h(int half, int k, int delta);
    logic [63:0] result;
    for (int part = 0; part < 4; part++) begin
      longint total;
      total = 128;
      for (int j = TAP_FIRST; j <= TAP_LAST; j++) begin
        int index;
        index = k + j;
        if (index < 0) index = 0;
        if (index > HALF_POINTS - 1) index = HALF_POINTS - 1;
        total += longint'(WEIGHTS[FREQ_TAPS][delta][j - TAP_FIRST]) * longint'(grid_point[half][index][part]);
      end
      total = total >>> 8;
      if (total > 32767 || total < -32768) saturated++;
      if (total > 32767) total = 32767;
      if (total < -32768) total = -32768;
      result[16 * part +: 16] = 16'(total);
    end
    return result;
  endfunction

  function automatic combine_t reference_combine(interp_t value);
    longint zi;
    longint zq;
    longint power;
    combine_t result;
    zi = 0;
    zq = 0;
    power = 0;
    for (int antenna = 0; antenna < 2; antenna++) begin
      longint hi;
      longint hq;
      longint yi;
      longint yq;
      hi = longint'(signed'(value.h[32 * antenna +: 16]));
      hq = longint'(signed'(value.h[32 * antenna + 16 +: 16]));
      yi = longint'(signed'(value.y[26 * antenna +: 13]));
      yq = longint'(signed'(value.y[26 * antenna + 13 +: 13]));
      zi += hi * yi + hq * yq;
      zq += hi * yq - hq * yi;
      power += hi * hi + hq * hq;
    end
    result.zi = 32'(zi);
    result.zq = 32'(zq);
    result.p = 33'(power);
    result.slot_start = value.slot_start;
    result.mod = value.mod;
    return result;
  endfunction

  function automatic logic [3:0] reference_soft(longint llr, int scale);
    longint value;
    value = llr >>> scale;
    if (value > 7) value = 7;
    if (value < -7) value = -7;
    return 4'(value);
  endfunction

  function automatic soft_t reference_demap(combine_t value, int scale);
    longint zi;
    longint zq;
    longint t16;
    longint llr [4];
    int bits;
    soft_t result;
    zi = longint'(signed'(value.zi));
    zq = longint'(signed'(value.zq));
    t16 = (longint'(value.p) * 81) >> 10;
    llr[0] = zi;
    llr[1] = zq;
    llr[2] = t16 - (zi < 0 ? -zi : zi);
    llr[3] = t16 - (zq < 0 ? -zq : zq);
    bits = value.mod == 2'd0 ? 1 : value.mod == 2'd1 ? 2 : 4;
    result.nibbles = '0;
    for (int n = 0; n < bits; n++) begin
      result.nibbles[4 * n +: 4] = reference_soft(llr[n], scale);
      soft_seen[n][result.nibbles[4 * n +: 4]] = 1'b1;
    end
    result.count = 3'(bits);
    result.slot_start = value.slot_start;
    result.mod = value.mod;
    return result;
  endfunction

  // follow one interpolator output down the chain
  function automatic void expect_subcarrier(interp_t value);
    combine_t combined;
    combined = reference_combine(value);
    interp_expect.push_back(value);
    combine_expect.push_back(combined);
    if (value.slot_start) slot_position = 0;
    if (slot_position < SLOT_LIMIT) soft_expect.push_back(reference_demap(combined, int'(llr_scale)));
    if (slot_position < SLOT_LIMIT) slot_position++;
  endfunction

  // queue one symbol: grid items (all, or the first `items` and an abort) and its buffer words
  function automatic void add_symbol(int symbol, bit slot_start, logic [1:0] mod, int items, int skip);
    int phase;
    int produced;
    phase = symbol % 2;
    foreach (grid_point[half, index, part]) grid_point[half][index][part] = random_grid_value();

    for (int p = 0; p < items; p++) begin
      item_t item;
      int half;
      int base;
      half = p / 192;
      base = 2 * (p - 192 * half);
      item = '0;
      for (int antenna = 0; antenna < 2; antenna++) begin
        item.data[64 * antenna + 0 +: 16] = grid_point[half][base][2 * antenna];
        item.data[64 * antenna + 16 +: 16] = grid_point[half][base][2 * antenna + 1];
        item.data[64 * antenna + 32 +: 16] = grid_point[half][base + 1][2 * antenna];
        item.data[64 * antenna + 48 +: 16] = grid_point[half][base + 1][2 * antenna + 1];
      end
      item.first = p == 0;
      item.last = p == 383;
      item.symbol = 6'(symbol);
      item.slot_start = slot_start;
      item.mod = mod;
      grid_queue.push_back(item);
    end

    produced = 0;
    foreach (data_map[phase][n]) begin
      int m;
      int half;
      int offset;
      int k;
      int delta;
      int need;
      logic [51:0] y;
      m = data_map[phase][n];
      half = m >= 1538 ? 1 : 0;
      offset = m - (half == 1 ? 1539 : 1);
      k = offset >>> 2;
      delta = offset & 3;
      need = k + TAP_LAST;
      if (need > HALF_POINTS - 1) need = HALF_POINTS - 1;
      if (need < 0) need = 0;
      need = 192 * half + need / 2;
      y = 52'({$urandom, $urandom});
      word_queue.push_back({12'(m), y});
      if (need < items) begin
        interp_t value;
        value.h = reference_h(half, k, delta);
        value.y = y;
        value.slot_start = slot_start && produced == 0;
        value.mod = mod;
        expect_subcarrier(value);
        produced++;
      end
    end

    if (items < 384) begin
      item_t item;
      item = '0;
      item.abort = 1'b1;
      item.skip = 12'(skip);
      grid_queue.push_back(item);
      add_junk(skip);
    end
    $display("[%0t] symbol %0d queued: %0d grid items%s, %0d of %0d subcarriers expected", $time, symbol, items,
             items < 384 ? " and an abort" : "", produced, DATA_PER_SYMBOL);
  endfunction

  // words of a cut symbol that the interpolator must skip
  function automatic void add_junk(int count);
    for (int n = 0; n < count; n++) begin
      word_queue.push_back({12'(data_map[n % 2][n % DATA_PER_SYMBOL]), $urandom, 20'($urandom)});
    end
  endfunction

  // an abort with no symbol held
  function automatic void add_abort(int skip);
    item_t item;
    item = '0;
    item.abort = 1'b1;
    item.skip = 12'(skip);
    grid_queue.push_back(item);
    add_junk(skip);
    $display("[%0t] lone abort queued, skip %0d", $time, skip);
  endfunction

  // grid and buffer drivers
  always @(posedge clk) begin
    if (grid_valid && grid_ready) void'(grid_queue.pop_front());
    if (!grid_valid || grid_ready) begin
      if (grid_queue.size() != 0 && int'($urandom_range(99)) < grid_rate) begin
        grid_valid <= 1'b1;
        grid_item <= grid_queue[0];
      end else begin
        grid_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (sbr_valid && sbr_ready) void'(word_queue.pop_front());
    if (!sbr_valid || sbr_ready) begin
      if (word_queue.size() != 0 && int'($urandom_range(99)) < word_rate) begin
        sbr_valid <= 1'b1;
        sbr_word <= word_queue[0];
      end else begin
        sbr_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    di_ready <= int'($urandom_range(99)) < ready_rate;
  end

  // compare each stage with the reference
  always @(posedge clk) begin
    if (rst_n && eq_valid && eq_ready) begin
      interp_t got;
      got = {eq_h, eq_y, eq_slot_start, eq_mod};
      if (interp_expect.size() == 0) begin
        errors++;
        if (errors < 10) $display("[%0t] ERROR interpolator output with nothing expected", $time);
      end else begin
        if (got !== interp_expect[0]) begin
          errors++;
          if (errors < 10) $display("[%0t] ERROR interpolator #%0d: got h %h y %h tags %b%b, expected h %h y %h tags %b%b",
                                    $time, checked_interp, eq_h, eq_y, eq_slot_start, eq_mod, interp_expect[0].h,
                                    interp_expect[0].y, interp_expect[0].slot_start, interp_expect[0].mod);
        end
        void'(interp_expect.pop_front());
      end
      checked_interp++;
      if (first_output_cycle < 0) first_output_cycle = cycle;
      last_output_cycle = cycle;
    end
  end

  always @(posedge clk) begin
    if (rst_n && dm_valid && dm_ready) begin
      combine_t got;
      got = {dm_zi, dm_zq, dm_p, dm_slot_start, dm_mod};
      if (combine_expect.size() == 0) begin
        errors++;
        if (errors < 10) $display("[%0t] ERROR equalizer output with nothing expected", $time);
      end else begin
        if (got !== combine_expect[0]) begin
          errors++;
          if (errors < 10) $display("[%0t] ERROR equalizer #%0d: got %h %h %h, expected %h %h %h", $time, checked_combine,
                                    dm_zi, dm_zq, dm_p, combine_expect[0].zi, combine_expect[0].zq, combine_expect[0].p);
        end
        void'(combine_expect.pop_front());
      end
      checked_combine++;
    end
  end

  always @(posedge clk) begin
    if (rst_n && di_valid && di_ready) begin
      soft_t got;
      got = {di_soft, di_count, di_slot_start, di_mod};
      if (soft_expect.size() == 0) begin
        errors++;
        if (errors < 10) $display("[%0t] ERROR demapper output with nothing expected", $time);
      end else begin
        if (got !== soft_expect[0]) begin
          errors++;
          if (errors < 10) $display("[%0t] ERROR demapper #%0d: got %h/%0d/%b, expected %h/%0d/%b", $time, checked_soft,
                                    di_soft, di_count, di_slot_start, soft_expect[0].nibbles, soft_expect[0].count,
                                    soft_expect[0].slot_start);
        end
        void'(soft_expect.pop_front());
      end
      checked_soft++;
    end
  end

  // let everything queued drain, with a stall watchdog
  task automatic drain(string name);
    int last;
    stall = 0;
    last = checked_interp + checked_soft;
    while (grid_queue.size() != 0 || word_queue.size() != 0 || interp_expect.size() != 0
           || combine_expect.size() != 0 || soft_expect.size() != 0) begin
      @(posedge clk);
      if (checked_interp + checked_soft != last || grid_valid && grid_ready || sbr_valid && sbr_ready) begin
        last = checked_interp + checked_soft;
        stall = 0;
      end else begin
        stall++;
      end
      if (stall > STALL_LIMIT) begin
        $display("[%0t] ERROR %s stalled: %0d grid items, %0d words, %0d/%0d/%0d outputs left", $time, name,
                 grid_queue.size(), word_queue.size(), interp_expect.size(), combine_expect.size(),
                 soft_expect.size());
        errors++;
        grid_queue.delete();
        word_queue.delete();
        interp_expect.delete();
        combine_expect.delete();
        soft_expect.delete();
      end
    end
    repeat (20) @(negedge clk);
    $display("[%0t] %s done: %0d interpolator, %0d equalizer, %0d demapper outputs checked, %0d errors", $time, name,
             checked_interp, checked_combine, checked_soft, errors);
  endtask

  initial begin
    $display("backend_tb: FREQ_TAPS %0d", FREQ_TAPS);
    build_maps();
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    // 16QAM slot cut in the upper half of symbol 2
    llr_scale = 5'd26;
    @(negedge clk);
    add_symbol(0, 1'b1, 2'd2, 384, 0);
    add_symbol(1, 1'b0, 2'd2, 384, 0);
    add_symbol(2, 1'b0, 2'd2, 250, 700);
    drain("16QAM slot with an abort");

    // QPSK slot cut right at its start, then a lone abort
    llr_scale = 5'd25;
    @(negedge clk);
    add_symbol(0, 1'b1, 2'd1, 384, 0);
    add_symbol(1, 1'b0, 2'd1, 1, 5);
    add_abort(2613);
    add_symbol(0, 1'b1, 2'd3, 384, 0);
    add_symbol(1, 1'b0, 2'd3, 37, 2610);
    drain("QPSK slot and aborts");

    // whole BPSK slot, which drops the last 90 subcarriers
    llr_scale = 5'd27;
    grid_rate = 95;
    word_rate = 95;
    ready_rate = 90;
    @(negedge clk);
    for (int symbol = 0; symbol < SYMBOLS_PER_SLOT; symbol++) add_symbol(symbol, symbol == 0, 2'd0, 384, 0);
    drain("BPSK slot");

    // shift extremes under heavy back-pressure
    llr_scale = 5'd0;
    grid_rate = 50;
    word_rate = 60;
    ready_rate = 30;
    @(negedge clk);
    add_symbol(0, 1'b1, 2'd2, 384, 0);
    drain("16QAM at shift 0");
    llr_scale = 5'd20;
    @(negedge clk);
    add_symbol(0, 1'b1, 2'd2, 384, 0);
    drain("16QAM at shift 20");
    llr_scale = 5'd23;
    @(negedge clk);
    add_symbol(0, 1'b1, 2'd3, 384, 0);
    drain("16QAM at shift 23");
    llr_scale = 5'd31;
    @(negedge clk);
    add_symbol(0, 1'b1, 2'd1, 384, 0);
    drain("QPSK at shift 31");

    // sustained rate with no gaps upstream or back-pressure
    grid_rate = 100;
    word_rate = 100;
    ready_rate = 100;
    @(negedge clk);
    checked_before = checked_interp;
    first_output_cycle = -1;
    add_symbol(0, 1'b1, 2'd2, 384, 0);
    add_symbol(1, 1'b0, 2'd2, 384, 0);
    drain("full-rate pair of symbols");
    rate = real'(checked_interp - checked_before) / real'(last_output_cycle - first_output_cycle + 1);
    $display("[%0t] interpolator rate %0.4f subcarriers per cycle over %0d subcarriers", $time, rate,
             checked_interp - checked_before);
    if (rate < 0.99) begin
      $display("[%0t] ERROR interpolator rate below 0.99 subcarriers per cycle", $time);
      errors++;
    end

    // report the saturated channel values and the soft-bit values compared
    // Two taps weigh the grid convexly, so only longer filters can saturate.
    $display("[%0t] %0d channel values saturated", $time, saturated);
    if (saturated == 0 && FREQ_TAPS > 2) begin
      $display("[%0t] ERROR no channel value saturated", $time);
      errors++;
    end
    for (int n = 0; n < 4; n++) begin
      int seen;
      seen = 0;
      foreach (soft_seen[n][value]) seen += int'(soft_seen[n][value]);
      $display("[%0t] soft bit L%0d: %0d of 15 values compared", $time, n, seen);
      if (seen != 15) begin
        $display("[%0t] ERROR soft bit L%0d misses values", $time, n);
        errors++;
      end
    end

    if (errors == 0 && checked_soft > 0) begin
      $display("PASS backend_tb FREQ_TAPS %0d: %0d subcarriers, %0d soft-bit beats", FREQ_TAPS, checked_interp,
               checked_soft);
    end else begin
      $display("FAIL backend_tb FREQ_TAPS %0d: %0d errors", FREQ_TAPS, errors);
    end
    $finish;
  end

endmodule
