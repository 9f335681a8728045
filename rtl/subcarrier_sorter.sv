// Descrambler and subcarrier sorter
module subcarrier_sorter
  import demod_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        rd_valid,
  input  logic [49:0] rd_data,
  output logic        rd_pop,
  output logic        est_valid,
  input  logic        est_ready,
  output logic [1:0]  est_kind,
  output logic [8:0]  est_index,
  output logic [51:0] est_value,
  output logic [5:0]  est_symbol,
  output logic        est_slot_start,
  output logic        est_restart,
  output logic [11:0] est_cut_words,
  output logic [1:0]  est_mod,
  output logic [1:0]  est_avg_depth,
  output logic        sbw_valid,
  input  logic        sbw_ready,
  output logic [63:0] sbw_word,
  output logic        lock,
  output logic        evt_slot_start,
  output logic        evt_seq_error,
  output logic        evt_overflow,
  output logic [5:0]  slot,
  output logic [5:0]  symbol,
  output logic [1:0]  mod_current,
  input  logic [1:0]  mod_next,
  input  logic [1:0]  avg_depth,
  input  logic [11:0] scramble_init
);

  localparam logic [1:0] KIND_PILOT = 2'd0;
  localparam logic [1:0] KIND_START = 2'd1;
  localparam logic [1:0] KIND_END = 2'd2;

  localparam logic [11:0] LAST_SUBCARRIER = 12'(USED_SUBCARRIERS - 1);
  localparam logic [11:0] UPPER_HALF = 12'd1536;
  localparam logic [5:0] LAST_SYMBOL = 6'(SYMBOLS_PER_SLOT - 1);
  localparam logic [5:0] LAST_SLOT = 6'(SLOTS_PER_FRAME - 1);
  localparam logic [3:0] COUNT_LIMIT = 4'd8;

  // continual pilot positions in increasing order
  localparam logic [11:0] CONTINUAL [CONTINUAL_PILOTS] = '{
    12'd0,    12'd22,   12'd78,   12'd92,   12'd168,  12'd174,  12'd244,  12'd274,  12'd278,  12'd344,
    12'd382,  12'd424,  12'd426,  12'd496,  12'd500,  12'd564,  12'd608,  12'd650,  12'd688,  12'd712,
    12'd740,  12'd772,  12'd846,  12'd848,  12'd932,  12'd942,  12'd950,  12'd980,  12'd1012, 12'd1066,
    12'd1126, 12'd1158, 12'd1214, 12'd1244, 12'd1276, 12'd1280, 12'd1326, 12'd1378, 12'd1408, 12'd1508,
    12'd1537, 12'd1538, 12'd1566, 12'd1666, 12'd1736, 12'd1748, 12'd1794, 12'd1798, 12'd1850, 12'd1860,
    12'd1916, 12'd1948, 12'd2008, 12'd2062, 12'd2094, 12'd2124, 12'd2132, 12'd2142, 12'd2226, 12'd2228,
    12'd2302, 12'd2334, 12'd2362, 12'd2386, 12'd2424, 12'd2466, 12'd2510, 12'd2574, 12'd2576, 12'd2648,
    12'd2650, 12'd2692, 12'd2732, 12'd2800, 12'd2802, 12'd2872, 12'd2876, 12'd2906, 12'd2976, 12'd2982,
    12'd3058, 12'd3075
  };

  // position of a continual pilot, or one that no subcarrier reaches past the end of the table
  function automatic logic [11:0] continual_position(input logic [6:0] index);
    if (index < 7'(CONTINUAL_PILOTS)) begin
      return CONTINUAL[index];
    end
    return 12'hFFF;
  endfunction

  typedef enum logic [1:0] {
    DISCARD,
    IN_SYMBOL,
    EXPECT_HEADER
  } state_t;

  state_t      state;
  logic [11:0] subcarrier;
  logic [6:0]  continual_index;
  logic [11:0] continual_next;
  logic [11:0] scrambler;
  logic [11:0] data_count;
  logic [11:0] pending_cut;
  logic [5:0]  symbol_number;
  logic [5:0]  slot_number;
  logic [1:0]  slot_mod;
  logic [1:0]  depth;
  logic        symbol_zero;
  logic [3:0]  even_count;
  logic [3:0]  odd_count;
  logic        error_seen;

  logic        is_header;
  logic        entry_lost;
  logic [5:0]  header_slot;
  logic [5:0]  header_symbol;
  logic        advance;
  logic        in_sequence;
  logic        zero_header;
  logic        error;
  logic        restart;
  logic        take_header;
  logic        pair;
  logic        continual;
  logic        pilot;
  logic        data;
  logic        last_pair;
  logic        est_load;
  logic        sbw_load;
  logic [1:0]  est_kind_next;
  logic [11:0] cut_words;
  logic        phase;

  logic        scramble_i;
  logic        scramble_q;
  logic [12:0] y_value [4];
  logic [51:0] y_packed;
  logic [3:0]  threshold;
  logic        value_clk;
  logic        word_clk;

  // decode the entry
  assign is_header = rd_data[49];
  assign entry_lost = rd_data[48];
  assign header_slot = rd_data[11:6];
  assign header_symbol = rd_data[5:0];
  assign phase = symbol_number[0];

  // move one entry when both outputs can take an item
  assign advance = rd_valid & (~est_valid | est_ready) & (~sbw_valid | sbw_ready);
  assign rd_pop = advance;

  // check the header
  assign zero_header = is_header & (header_symbol == 6'd0);
  assign in_sequence = is_header & (state == EXPECT_HEADER) & ~entry_lost
                     & (header_slot <= LAST_SLOT) & (header_symbol <= LAST_SYMBOL)
                     & (((header_symbol == symbol_number + 6'd1) & (header_slot == slot_number))
                        | ((symbol_number == LAST_SYMBOL) & (header_symbol == 6'd0)));

  // detect sequence errors and restarts
  // No error is raised while discarding, because the first entry after a reset always carries lost=1.
  assign error = (state != DISCARD) & ~in_sequence
               & (entry_lost | is_header | (state == EXPECT_HEADER));
  assign restart = zero_header & ((state == DISCARD) | error);
  assign take_header = in_sequence | restart;

  always_comb begin
    case (state)
      IN_SYMBOL: cut_words = data_count;
      DISCARD: cut_words = pending_cut;
      default: cut_words = 12'd0;
    endcase
  end

  // classify the subcarrier
  assign pair = (state == IN_SYMBOL) & ~is_header & ~entry_lost;
  assign continual = subcarrier == continual_next;
  assign pilot = subcarrier[2:0] == {phase, subcarrier >= UPPER_HALF, 1'b1};
  assign data = ~continual & ~pilot;
  assign last_pair = subcarrier == LAST_SUBCARRIER;

  // descramble both antennas
  assign scramble_i = scrambler[11] ^ scrambler[10] ^ scrambler[7] ^ scrambler[5];
  assign scramble_q = scrambler[10] ^ scrambler[9] ^ scrambler[6] ^ scrambler[4];

  for (genvar antenna = 0; antenna < 2; antenna++) begin : g_antenna
    logic signed [11:0] x_i;
    logic signed [11:0] x_q;
    logic signed [13:0] sum_i;
    logic signed [13:0] sum_q;

    assign x_i = rd_data[24*antenna +: 12];
    assign x_q = rd_data[24*antenna+12 +: 12];
    assign sum_i = (scramble_i ? -14'(x_i) : 14'(x_i)) + (scramble_q ? -14'(x_q) : 14'(x_q));
    assign sum_q = (scramble_i ? -14'(x_q) : 14'(x_q)) - (scramble_q ? -14'(x_i) : 14'(x_i));

    // Keep 13 bits, so the one sum that overflows (+4096, from two -2048 inputs) wraps to -4096.
    assign y_value[2*antenna] = sum_i[12:0];
    assign y_value[2*antenna+1] = sum_q[12:0];
  end

  assign y_packed = {y_value[3], y_value[2], y_value[1], y_value[0]};

  // choose the output item
  assign est_load = advance & (take_header | (pair & pilot) | (pair & last_pair));
  assign sbw_load = advance & pair & data;

  always_comb begin
    if (take_header) begin
      est_kind_next = KIND_START;
    end else if (last_pair) begin
      est_kind_next = KIND_END;
    end else begin
      est_kind_next = KIND_PILOT;
    end
  end

  // update the sequence state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= DISCARD;
      subcarrier <= 12'd0;
      continual_index <= 7'd0;
      continual_next <= 12'd0;
      scrambler <= 12'd0;
      data_count <= 12'd0;
      pending_cut <= 12'd0;
      symbol_number <= 6'd0;
      slot_number <= 6'd0;
      slot_mod <= 2'd0;
      depth <= 2'd0;
      symbol_zero <= 1'b0;
      even_count <= 4'd0;
      odd_count <= 4'd0;
      error_seen <= 1'b0;
    end else if (advance) begin
      if (take_header) begin
        state <= IN_SYMBOL;
        subcarrier <= 12'd0;
        continual_index <= 7'd1;
        continual_next <= CONTINUAL[0];
        scrambler <= scramble_init;
        data_count <= 12'd0;
        symbol_number <= header_symbol;
        slot_number <= header_slot;
        depth <= avg_depth;
        symbol_zero <= header_symbol == 6'd0;
        if (header_symbol == 6'd0) begin
          slot_mod <= mod_next;
        end
        if (restart) begin
          pending_cut <= 12'd0;
          even_count <= 4'd0;
          odd_count <= 4'd0;
          error_seen <= 1'b0;
        end
      end else if (error) begin
        state <= DISCARD;
        pending_cut <= cut_words;
        error_seen <= 1'b1;
      end else if (pair) begin
        subcarrier <= subcarrier + 12'd1;
        scrambler <= {scrambler[9:0], scramble_i, scramble_q};
        if (continual) begin
          continual_index <= continual_index + 7'd1;
          continual_next <= continual_position(continual_index);
        end
        if (data) begin
          data_count <= data_count + 12'd1;
        end
        if (last_pair) begin
          state <= EXPECT_HEADER;
          if (phase && odd_count != COUNT_LIMIT) begin
            odd_count <= odd_count + 4'd1;
          end
          if (!phase && even_count != COUNT_LIMIT) begin
            even_count <= even_count + 4'd1;
          end
        end
      end
    end
  end

  // load the estimator item
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_valid <= 1'b0;
      est_kind <= KIND_PILOT;
      est_index <= 9'd0;
      est_restart <= 1'b0;
      est_cut_words <= 12'd0;
    end else if (est_load) begin
      est_valid <= 1'b1;
      est_kind <= est_kind_next;
      est_index <= subcarrier[11:3];
      est_restart <= restart;
      est_cut_words <= cut_words;
    end else if (est_ready) begin
      est_valid <= 1'b0;
    end
  end

  clock_gate u_value_gate (
    .clk(clk),
    .enable(advance & pair & pilot),
    .test_enable(scan_en),
    .gated_clk(value_clk)
  );

  always_ff @(posedge value_clk) begin
    est_value <= y_packed;
  end

  assign est_symbol = symbol_number;
  assign est_slot_start = symbol_zero;
  assign est_mod = slot_mod;
  assign est_avg_depth = depth;

  // load the data word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sbw_valid <= 1'b0;
    end else if (sbw_load) begin
      sbw_valid <= 1'b1;
    end else if (sbw_ready) begin
      sbw_valid <= 1'b0;
    end
  end

  clock_gate u_word_gate (
    .clk(clk),
    .enable(sbw_load),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    sbw_word <= {subcarrier, y_packed};
  end

  // register lock and events
  assign threshold = 4'd1 << depth;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock <= 1'b0;
      evt_slot_start <= 1'b0;
      evt_seq_error <= 1'b0;
      evt_overflow <= 1'b0;
    end else begin
      lock <= ~error_seen & (even_count >= threshold) & (odd_count >= threshold);
      evt_slot_start <= advance & take_header & (header_symbol == 6'd0);
      evt_seq_error <= advance & error & ~entry_lost;
      evt_overflow <= advance & error & entry_lost;
    end
  end

  assign slot = slot_number;
  assign symbol = symbol_number;
  assign mod_current = slot_mod;

endmodule
