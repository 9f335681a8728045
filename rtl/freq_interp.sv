// Frequency interpolator
module freq_interp
  import demod_pkg::*;
#(
  parameter int FREQ_TAPS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         grid_valid,
  output logic         grid_ready,
  input  logic [127:0] grid_data,
  input  logic         grid_first,
  input  logic         grid_last,
  input  logic         grid_abort,
  input  logic [11:0]  grid_skip,
  input  logic [5:0]   grid_symbol,
  input  logic         grid_slot_start,
  input  logic [1:0]   grid_mod,
  input  logic         sbr_valid,
  output logic         sbr_ready,
  input  logic [63:0]  sbr_word,
  output logic         eq_valid,
  input  logic         eq_ready,
  output logic [63:0]  eq_h,
  output logic [51:0]  eq_y,
  output logic         eq_slot_start,
  output logic [1:0]   eq_mod
);

  localparam int TAP_FIRST = -((FREQ_TAPS - 1) / 2);
  localparam int TAP_LAST = TAP_FIRST + FREQ_TAPS - 1;
  localparam int HALF_POINTS = SCATTERED_PILOTS;
  localparam int UPPER_FIRST = 1538;
  localparam int LOWER_ORIGIN = 1;
  localparam int UPPER_ORIGIN = 1539;
  localparam int STEP_WIDTH = 10;
  localparam int PRODUCT_WIDTH = GRID_WIDTH + COEFF_WIDTH;
  localparam int SUM_WIDTH = PRODUCT_WIDTH + 3;
  localparam logic signed [STEP_WIDTH-1:0] REPLICATE_FROM = STEP_WIDTH'(HALF_POINTS - 2 - TAP_LAST);
  localparam int WEIGHT_BITS = 4 * FREQ_TAPS * COEFF_WIDTH;
  localparam int POINT_WIDTH = 4 * GRID_WIDTH;
  localparam int PAIR_WIDTH = 4 * Y_WIDTH;

  typedef struct packed {
    logic [PAIR_WIDTH-1:0]        y;
    logic                         upper;
    logic signed [STEP_WIDTH-1:0] k;
    logic [1:0]                   delta;
  } word_t;

  // Lagrange weights, 256 is unity
  function automatic logic [WEIGHT_BITS-1:0] lagrange_weights();
    logic [WEIGHT_BITS-1:0] weights;
    longint numerator;
    longint denominator;
    longint rounded;
    weights = '0;
    for (int delta = 0; delta < 4; delta++) begin
      for (int j = TAP_FIRST; j <= TAP_LAST; j++) begin
        numerator = 256;
        denominator = 1;
        for (int i = TAP_FIRST; i <= TAP_LAST; i++) begin
          if (i != j) begin
            numerator = numerator * longint'(delta - 4 * i);
            denominator = denominator * longint'(4 * (j - i));
          end
        end
        if (denominator < 0) begin
          numerator = -numerator;
          denominator = -denominator;
        end
        // round half away from zero
        if (numerator < 0) begin
          rounded = -((2 * (-numerator) + denominator) / (2 * denominator));
        end else begin
          rounded = (2 * numerator + denominator) / (2 * denominator);
        end
        weights[(delta * FREQ_TAPS + j - TAP_FIRST) * COEFF_WIDTH +: COEFF_WIDTH] = COEFF_WIDTH'(rounded);
      end
    end
    return weights;
  endfunction

  localparam logic [WEIGHT_BITS-1:0] WEIGHTS = lagrange_weights();

  // clamp to 16 bits
  function automatic logic [GRID_WIDTH-1:0] saturate(input logic signed [SUM_WIDTH-9:0] value);
    if (value > 32767) begin
      return 16'h7fff;
    end else if (value < -32768) begin
      return 16'h8000;
    end else begin
      return value[GRID_WIDTH-1:0];
    end
  endfunction

  logic                           advance;
  logic                           push;
  logic                           pop;
  logic [1:0]                     entry_count;
  logic                           entry_write;
  logic                           entry_read;
  word_t                          word_in;
  word_t                          head;
  logic                           head_valid;
  logic [11:0]                    word_subcarrier;
  logic signed [12:0]             word_offset;

  logic                           hold_valid;
  logic [127:0]                   hold_data;
  logic                           hold_abort;
  logic                           hold_first;
  logic                           hold_last;
  logic [11:0]                    hold_skip;
  logic                           hold_slot_start;
  logic [1:0]                     hold_mod;
  logic                           hold_take;
  logic [POINT_WIDTH-1:0]         point_in;
  logic [9:0]                     point_count;

  logic [POINT_WIDTH-1:0]         tap_low [FREQ_TAPS];
  logic [POINT_WIDTH-1:0]         tap_top;
  logic [POINT_WIDTH-1:0]         tap [FREQ_TAPS+1];
  logic [POINT_WIDTH-1:0]         operand [FREQ_TAPS];
  logic                           window_loaded;
  logic                           window_upper;
  logic signed [STEP_WIDTH-1:0]   window_k;
  logic                           window_slot_start;
  logic [1:0]                     window_mod;

  logic [11:0]                    data_count;
  logic [12:0]                    discard_count;
  logic                           held;
  logic                           point_ready;
  logic                           same_half;
  logic [STEP_WIDTH-1:0]          distance;
  logic                           ahead;
  logic                           near;
  logic                           replicate;
  logic                           discarding;
  logic                           blocked;
  logic                           do_discard;
  logic                           do_init;
  logic                           do_shift;
  logic                           do_issue;
  logic                           do_abort;
  logic                           consume;
  logic                           symbol_done;
  logic [11:0]                    rest_count;

  logic signed [COEFF_WIDTH-1:0]   coefficient [FREQ_TAPS];
  logic signed [PRODUCT_WIDTH-1:0] product [FREQ_TAPS][4];
  logic [PAIR_WIDTH-1:0]           stage_y;
  logic                            stage_slot_start;
  logic [1:0]                      stage_mod;
  logic                            stage_valid;
  logic signed [SUM_WIDTH-1:0]     total [4];
  logic                            window_clk;
  logic                            top_clk;
  logic                            hold_clk;
  logic                            stage_clk;
  logic                            output_clk;

  assign advance = !eq_valid || eq_ready;

  // decode the subcarrier of a buffer word
  assign word_subcarrier = sbr_word[63:52];
  assign word_in.upper = word_subcarrier >= 12'(UPPER_FIRST);
  assign word_offset = signed'({1'b0, word_subcarrier}) - 13'(word_in.upper ? UPPER_ORIGIN : LOWER_ORIGIN);
  assign word_in.k = STEP_WIDTH'(word_offset >>> 2);
  assign word_in.delta = word_offset[1:0];
  assign word_in.y = sbr_word[PAIR_WIDTH-1:0];

  // queue two words ahead
  assign sbr_ready = !entry_count[1];
  assign push = sbr_valid && sbr_ready;
  assign pop = do_issue || do_discard;
  assign head_valid = entry_count != 2'd0;

  for (genvar slot = 0; slot < 2; slot++) begin : g_entry
    logic  entry_clk;
    word_t value;

    clock_gate u_gate (
      .clk(clk),
      .enable(push && (entry_write == 1'(slot))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= word_in;
    end
  end

  assign head = entry_read ? g_entry[1].value : g_entry[0].value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_count <= '0;
      entry_write <= 1'b0;
      entry_read <= 1'b0;
    end else begin
      entry_count <= entry_count + 2'(push) - 2'(pop);
      if (push) begin
        entry_write <= !entry_write;
      end
      if (pop) begin
        entry_read <= !entry_read;
      end
    end
  end

  // hold one grid item
  assign grid_ready = !hold_valid;
  assign hold_take = grid_valid && !hold_valid;

  clock_gate u_hold_gate (
    .clk(clk),
    .enable(hold_take),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= grid_data;
    hold_abort <= grid_abort;
    hold_first <= grid_first;
    hold_last <= grid_last;
    hold_skip <= grid_skip;
    hold_slot_start <= grid_slot_start;
    hold_mod <= grid_mod;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else if (hold_take) begin
      hold_valid <= 1'b1;
    end else if ((consume && point_count[0]) || do_abort) begin
      hold_valid <= 1'b0;
    end
  end

  // take the even-phase point first
  always_comb begin
    if (point_count[0]) begin
      point_in = {hold_data[127:96], hold_data[63:32]};
    end else begin
      point_in = {hold_data[95:64], hold_data[31:0]};
    end
  end

  // choose this cycle's steps
  // The window holds one tap more than the filter, so a subcarrier one grid step ahead issues from the
  // upper taps while the window shifts under it, and a step costs no cycle.
  assign held = point_count != '0;
  assign point_ready = hold_valid && !hold_abort;
  assign same_half = window_loaded && (window_upper == head.upper);
  assign distance = head.k - window_k;
  assign ahead = distance != '0;
  assign near = distance[STEP_WIDTH-1:1] == '0;
  assign replicate = window_k >= REPLICATE_FROM;
  assign discarding = discard_count != '0;
  assign blocked = head_valid && (!same_half || (!near && !replicate));

  assign do_discard = discarding && head_valid;
  assign do_init = !discarding && head_valid && !same_half && point_ready
                   && (point_count == (head.upper ? 10'(HALF_POINTS) : 10'd0));
  assign do_shift = !discarding && head_valid && same_half && ahead && (replicate || point_ready);
  assign do_issue = !discarding && head_valid && same_half && near && advance;
  assign do_abort = !discarding && hold_valid && hold_abort && (!held || blocked);
  assign consume = do_init || (do_shift && !replicate);
  assign symbol_done = do_issue && (data_count == 12'(DATA_PER_SYMBOL - 1));
  assign rest_count = held ? 12'(DATA_PER_SYMBOL) - data_count : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_count <= '0;
      data_count <= '0;
      discard_count <= '0;
      window_loaded <= 1'b0;
      window_upper <= 1'b0;
      window_k <= '0;
      window_slot_start <= 1'b0;
      window_mod <= '0;
    end else begin
      if (consume) begin
        point_count <= point_count + 10'd1;
      end
      if (do_init) begin
        window_loaded <= 1'b1;
        window_upper <= head.upper;
        window_k <= STEP_WIDTH'(-TAP_LAST - 1);
      end else if (do_shift) begin
        window_k <= window_k + 1'b1;
      end
      if (do_init && !head.upper) begin
        window_slot_start <= hold_slot_start;
        window_mod <= hold_mod;
      end
      if (do_issue) begin
        data_count <= data_count + 12'd1;
      end
      if (do_discard) begin
        discard_count <= discard_count - 13'd1;
      end

      // restart at a symbol end or an abort
      if (symbol_done || do_abort) begin
        point_count <= '0;
        data_count <= '0;
        window_loaded <= 1'b0;
      end
      if (do_abort) begin
        discard_count <= 13'(rest_count) + 13'(hold_skip);
      end
    end
  end

  // shift the tap window
  clock_gate u_window_gate (
    .clk(clk),
    .enable(do_init || do_shift),
    .test_enable(scan_en),
    .gated_clk(window_clk)
  );

  clock_gate u_top_gate (
    .clk(clk),
    .enable(consume),
    .test_enable(scan_en),
    .gated_clk(top_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int index = 0; index < FREQ_TAPS; index++) begin
      tap_low[index] <= do_init ? point_in : tap[index + 1];
    end
  end

  always_ff @(posedge top_clk) begin
    tap_top <= point_in;
  end

  always_comb begin
    for (int index = 0; index < FREQ_TAPS; index++) begin
      tap[index] = tap_low[index];
    end
    tap[FREQ_TAPS] = tap_top;
  end

  // use the upper taps one step ahead
  always_comb begin
    for (int index = 0; index < FREQ_TAPS; index++) begin
      operand[index] = distance[0] ? tap[index + 1] : tap[index];
    end
  end

  // pick the weights for the offset
  always_comb begin
    for (int index = 0; index < FREQ_TAPS; index++) begin
      coefficient[index] = WEIGHTS[(int'(head.delta) * FREQ_TAPS + index) * COEFF_WIDTH +: COEFF_WIDTH];
    end
  end

  // multiply
  clock_gate u_stage_gate (
    .clk(clk),
    .enable(do_issue),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    for (int index = 0; index < FREQ_TAPS; index++) begin
      for (int part = 0; part < 4; part++) begin
        product[index][part] <= signed'(operand[index][GRID_WIDTH * part +: GRID_WIDTH]) * coefficient[index];
      end
    end
    stage_y <= head.y;
    stage_slot_start <= window_slot_start && (data_count == '0);
    stage_mod <= window_mod;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      eq_valid <= 1'b0;
    end else if (advance) begin
      stage_valid <= do_issue;
      eq_valid <= stage_valid;
    end
  end

  // sum, round and saturate
  clock_gate u_output_gate (
    .clk(clk),
    .enable(advance && stage_valid),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      total[part] = SUM_WIDTH'(128);
      for (int index = 0; index < FREQ_TAPS; index++) begin
        total[part] = total[part] + SUM_WIDTH'(product[index][part]);
      end
    end
  end

  always_ff @(posedge output_clk) begin
    for (int part = 0; part < 4; part++) begin
      eq_h[GRID_WIDTH * part +: GRID_WIDTH] <= saturate(total[part][SUM_WIDTH-1:8]);
    end
    eq_y <= stage_y;
  end

  // reset the output tags
  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_slot_start <= 1'b0;
      eq_mod <= '0;
    end else begin
      eq_slot_start <= stage_slot_start;
      eq_mod <= stage_mod;
    end
  end

  // check the window never passes the next subcarrier
  assert property (@(posedge clk) disable iff (!rst_n)
    head_valid && same_half && !discarding |-> head.k >= window_k);

  // check a half starts at its first grid point
  assert property (@(posedge clk) disable iff (!rst_n)
    head_valid && !same_half && !discarding && point_ready && head.upper |-> point_count == 10'(HALF_POINTS));

  // check the item tags against the point count
  assert property (@(posedge clk) disable iff (!rst_n)
    consume |-> (hold_first == (point_count[9:1] == '0)) && (hold_last == (point_count[9:1] == 9'(SCATTERED_PILOTS - 1))));

endmodule
