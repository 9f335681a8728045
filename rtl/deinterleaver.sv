// Block deinterleaver
module deinterleaver
  import demod_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        di_valid,
  output logic        di_ready,
  input  logic [15:0] di_soft,
  input  logic [2:0]  di_count,
  input  logic        di_slot_start,
  input  logic [1:0]  di_mod,
  output logic        llr_valid_int,
  output logic [7:0]  llr_pair,
  output logic        llr_block_start_int,
  output logic        evt_block_done,
  input  bist_bus_t   bist,
  input  logic [4:0]  bist_select,
  output logic [4:0]  bist_fail
);

  localparam logic [13:0] MODULUS = 14'(BODY_MODULUS);
  localparam logic [13:0] LAST_BODY_WORD = 14'(BODY_MODULUS);
  localparam logic [13:0] ALL_FREED = 14'(BODY_TILES);
  localparam logic [6:0]  LAST_TILE_ROW = 7'(TILE_ROWS - 1);
  localparam logic [6:0]  LAST_TILE_COLUMN = 7'(TILE_COLUMNS - 1);
  localparam logic [8:0]  LAST_ROW = 9'(4 * TILE_ROWS - 1);
  localparam int QUEUE_POINTER_WIDTH = $clog2(WRITE_QUEUE_DEPTH);
  localparam int LLR_POINTER_WIDTH = $clog2(LLR_BUFFER_ENTRIES);
  localparam int CANDIDATE_DEPTH = 4;
  localparam int CANDIDATE_POINTER_WIDTH = $clog2(CANDIDATE_DEPTH);
  localparam int TAG_WIDTH = 3;

  // add two residues modulo the body size
  function automatic logic [13:0] add_mod(input logic [13:0] left, input logic [13:0] right);
    logic [14:0] sum;
    logic [14:0] reduced;
    sum = {1'b0, left} + {1'b0, right};
    reduced = sum - {1'b0, MODULUS};
    if (reduced[14]) begin
      add_mod = sum[13:0];
    end else begin
      add_mod = reduced[13:0];
    end
  endfunction

  // place a head tile
  function automatic logic [13:0] head_word(input logic parity, input logic column, input logic [6:0] tile_row);
    logic [13:0] area;
    logic [13:0] offset;
    area = parity ? 14'(HEAD_BASE + HEAD_AREA_WORDS) : 14'(HEAD_BASE);
    offset = column ? 14'(TILE_ROWS) : 14'd0;
    head_word = area + offset + 14'(tile_row);
  endfunction

  // Take f from bank_of once, at elaboration, as the bank of the first word of each row of
  // five. The bank of any word is then (word mod 5 + skew) mod 5, which splits bank_of into
  // two pipeline stages without a second copy of f.
  typedef logic [2:0] skew_table_t [BANK_WORDS];

  function automatic skew_table_t skew_table();
    for (int quotient = 0; quotient < BANK_WORDS; quotient++) begin
      skew_table[quotient] = bank_of(WORD_ADDR_WIDTH'(BANK_COUNT * quotient));
    end
  endfunction

  localparam skew_table_t BANK_SKEW = skew_table();

  // Divide a word by five in two stages, first its upper seven bits, then the remainder of
  // those joined to the lower seven bits. Words stay below 5 x 2048, so the upper quotient
  // fits four bits.
  function automatic logic [3:0] high_quotient(input logic [6:0] upper);
    high_quotient = 4'(upper / 7'(BANK_COUNT));
  endfunction

  function automatic logic [2:0] high_remainder(input logic [6:0] upper);
    high_remainder = 3'(upper % 7'(BANK_COUNT));
  endfunction

  function automatic logic [BANK_ADDR_WIDTH-1:0] joined_quotient(input logic [3:0] upper, input logic [2:0] carried,
                                                                input logic [6:0] lower);
    joined_quotient = {upper, 7'({carried, lower} / 10'(BANK_COUNT))};
  endfunction

  function automatic logic [2:0] joined_remainder(input logic [2:0] carried, input logic [6:0] lower);
    joined_remainder = 3'({carried, lower} % 10'(BANK_COUNT));
  endfunction

  // find the bank from the quotient and remainder by five
  function automatic logic [2:0] bank_from(input logic [BANK_ADDR_WIDTH-1:0] quotient, input logic [2:0] remainder);
    logic [3:0] sum;
    sum = {1'b0, BANK_SKEW[quotient]} + {1'b0, remainder};
    if (sum >= 4'(BANK_COUNT)) begin
      bank_from = 3'(sum - 4'(BANK_COUNT));
    end else begin
      bank_from = sum[2:0];
    end
  endfunction

  logic write_issue;
  logic read_issue;

  // keep the stride of the block being written, and the next one
  // The next stride is formed as 3 s doubled five times, one modular sum a cycle.
  logic [13:0] stride;
  logic [13:0] stride_next;
  logic [2:0]  stride_step;
  logic        write_block_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stride <= 14'd1;
      stride_next <= 14'd1;
      stride_step <= 3'd0;
    end else if (write_block_end) begin
      stride <= stride_next;
      stride_step <= 3'd0;
    end else if (stride_step != 3'd7) begin
      stride_next <= add_mod(stride_next, (stride_step == 3'd1) ? stride : stride_next);
      stride_step <= stride_step + 3'd1;
    end
  end

  // merge a beat into the lane
  logic        beat_accept;
  logic [1:0]  fill_base;
  logic [2:0]  fill_end;
  logic [15:0] beat_mask;
  logic [15:0] lane_merged;
  logic        lane_complete;
  logic [15:0] lane_data;
  logic [1:0]  lane_fill;

  assign beat_accept = di_valid & di_ready;
  assign fill_base = di_slot_start ? 2'd0 : lane_fill;
  assign fill_end = {1'b0, fill_base} + di_count;
  assign lane_complete = beat_accept & fill_end[2];

  always_comb begin
    case (di_count)
      3'd1: beat_mask = 16'h000F;
      3'd2: beat_mask = 16'h00FF;
      default: beat_mask = 16'hFFFF;
    endcase
    beat_mask = beat_mask << (4 * fill_base);
    lane_merged = (lane_data & ~beat_mask) | ((di_soft << (4 * fill_base)) & beat_mask);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_fill <= 2'd0;
    end else if (beat_accept) begin
      lane_fill <= fill_end[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (beat_accept) begin
      lane_data <= lane_merged;
    end
  end

  // hold the write position of the next lane
  logic [6:0]  write_row;
  logic [1:0]  write_lane;
  logic [6:0]  write_column;
  logic [13:0] write_body_word;
  logic [13:0] write_column_word;
  logic        write_parity;

  // step the write position by one lane
  logic        row_end;
  logic        lane_end;
  logic        column_end;
  logic        in_body;
  logic        block_end;
  logic [13:0] body_step;
  logic [6:0]  next_row;
  logic [1:0]  next_lane;
  logic [6:0]  next_column;
  logic [13:0] next_body_word;
  logic [13:0] next_column_word;

  assign row_end = write_row == LAST_TILE_ROW;
  assign lane_end = write_lane == 2'd3;
  assign column_end = write_column == LAST_TILE_COLUMN;
  assign in_body = write_column >= 7'd2;
  assign block_end = row_end & lane_end & column_end & ~di_slot_start;
  assign body_step = add_mod(write_body_word, stride);
  assign write_block_end = lane_complete & block_end;

  always_comb begin
    next_row = write_row + 7'd1;
    next_lane = write_lane;
    next_column = write_column;
    next_body_word = in_body ? body_step : write_body_word;
    next_column_word = write_column_word;
    if (row_end) begin
      next_row = '0;
      next_lane = write_lane + 2'd1;
      if (!lane_end) begin
        next_body_word = write_column_word;
      end else if (column_end) begin
        next_column = '0;
        next_body_word = '0;
        next_column_word = '0;
      end else begin
        next_column = write_column + 7'd1;
        next_column_word = next_body_word;
      end
    end
  end

  // A slot start restarts the block at its first lane, which this beat may complete.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_row <= '0;
      write_lane <= '0;
      write_column <= '0;
      write_body_word <= '0;
      write_column_word <= '0;
      write_parity <= 1'b0;
    end else if (beat_accept && di_slot_start) begin
      write_row <= lane_complete ? 7'd1 : 7'd0;
      write_lane <= '0;
      write_column <= '0;
      write_body_word <= '0;
      write_column_word <= '0;
    end else if (lane_complete) begin
      write_row <= next_row;
      write_lane <= next_lane;
      write_column <= next_column;
      write_body_word <= next_body_word;
      write_column_word <= next_column_word;
      write_parity <= write_parity ^ block_end;
    end
  end

  // register the completed lane
  logic        pack_valid;
  logic [15:0] pack_data;
  logic [6:0]  pack_row;
  logic [1:0]  pack_lane;
  logic [6:0]  pack_column;
  logic [13:0] pack_body_word;
  logic        pack_parity;
  logic        pack_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_valid <= 1'b0;
    end else begin
      pack_valid <= lane_complete;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_complete) begin
      pack_data <= lane_merged;
      pack_row <= di_slot_start ? 7'd0 : write_row;
      pack_lane <= di_slot_start ? 2'd0 : write_lane;
      pack_column <= di_slot_start ? 7'd0 : write_column;
      pack_body_word <= write_body_word;
      pack_parity <= write_parity;
      pack_last <= block_end;
    end
  end

  // form the word and the body tile number
  logic        word_valid;
  logic [13:0] word_address;
  logic [13:0] word_tile;
  logic        word_body;
  logic [15:0] word_data;
  logic [1:0]  word_lane;
  logic        word_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= pack_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pack_column < 7'd2) begin
      word_address <= head_word(pack_parity, pack_column[0], pack_row);
    end else if (pack_column == LAST_TILE_COLUMN && pack_row == LAST_TILE_ROW) begin
      word_address <= LAST_BODY_WORD;
    end else begin
      word_address <= pack_body_word;
    end
    word_tile <= 14'(pack_column - 7'd2) * 14'(TILE_ROWS) + 14'(pack_row);
    word_body <= pack_column >= 7'd2;
    word_data <= pack_data;
    word_lane <= pack_lane;
    word_last <= pack_last;
  end

  // divide the upper bits of the word by five
  logic        divide_valid;
  logic [3:0]  divide_quotient;
  logic [2:0]  divide_remainder;
  logic [6:0]  divide_lower;
  logic [13:0] divide_tile;
  logic        divide_body;
  logic [15:0] divide_data;
  logic [1:0]  divide_lane;
  logic        divide_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_valid <= 1'b0;
    end else begin
      divide_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    divide_quotient <= high_quotient(word_address[13:7]);
    divide_remainder <= high_remainder(word_address[13:7]);
    divide_lower <= word_address[6:0];
    divide_tile <= word_tile;
    divide_body <= word_body;
    divide_data <= word_data;
    divide_lane <= word_lane;
    divide_last <= word_last;
  end

  // join the quotient and remainder
  logic                       split_valid;
  logic [BANK_ADDR_WIDTH-1:0] split_quotient;
  logic [2:0]                 split_remainder;
  logic [13:0]                split_tile;
  logic                       split_body;
  logic [15:0]                split_data;
  logic [1:0]                 split_lane;
  logic                       split_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      split_valid <= 1'b0;
    end else begin
      split_valid <= divide_valid;
    end
  end

  always_ff @(posedge clk) begin
    split_quotient <= joined_quotient(divide_quotient, divide_remainder, divide_lower);
    split_remainder <= joined_remainder(divide_remainder, divide_lower);
    split_tile <= divide_tile;
    split_body <= divide_body;
    split_data <= divide_data;
    split_lane <= divide_lane;
    split_last <= divide_last;
  end

  // look up the bank
  logic                       placed_valid;
  logic [2:0]                 placed_bank;
  logic [BANK_ADDR_WIDTH-1:0] placed_index;
  logic [13:0]                placed_tile;
  logic                       placed_body;
  logic [15:0]                placed_data;
  logic [1:0]                 placed_lane;
  logic                       placed_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      placed_valid <= 1'b0;
    end else begin
      placed_valid <= split_valid;
    end
  end

  always_ff @(posedge clk) begin
    placed_bank <= bank_from(split_quotient, split_remainder);
    placed_index <= split_quotient;
    placed_tile <= split_tile;
    placed_body <= split_body;
    placed_data <= split_data;
    placed_lane <= split_lane;
    placed_last <= split_last;
  end

  // queue the writes
  logic [2:0]                 queue_bank [WRITE_QUEUE_DEPTH];
  logic [BANK_ADDR_WIDTH-1:0] queue_index [WRITE_QUEUE_DEPTH];
  logic [13:0]                queue_tile [WRITE_QUEUE_DEPTH];
  logic                       queue_body [WRITE_QUEUE_DEPTH];
  logic [15:0]                queue_data [WRITE_QUEUE_DEPTH];
  logic [1:0]                 queue_lane [WRITE_QUEUE_DEPTH];
  logic                       queue_last [WRITE_QUEUE_DEPTH];
  logic [QUEUE_POINTER_WIDTH-1:0] queue_head;
  logic [QUEUE_POINTER_WIDTH-1:0] queue_tail;
  logic [QUEUE_POINTER_WIDTH:0]   queue_count;

  for (genvar entry = 0; entry < WRITE_QUEUE_DEPTH; entry++) begin : gen_queue
    logic                       entry_clk;
    logic [2:0]                 entry_bank;
    logic [BANK_ADDR_WIDTH-1:0] entry_index;
    logic [13:0]                entry_tile;
    logic                       entry_body;
    logic [15:0]                entry_data;
    logic [1:0]                 entry_lane;
    logic                       entry_last;

    clock_gate u_clock_gate (
      .clk(clk),
      .enable(placed_valid && queue_tail == QUEUE_POINTER_WIDTH'(entry)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_bank <= placed_bank;
      entry_index <= placed_index;
      entry_tile <= placed_tile;
      entry_body <= placed_body;
      entry_data <= placed_data;
      entry_lane <= placed_lane;
      entry_last <= placed_last;
    end

    assign queue_bank[entry] = entry_bank;
    assign queue_index[entry] = entry_index;
    assign queue_tile[entry] = entry_tile;
    assign queue_body[entry] = entry_body;
    assign queue_data[entry] = entry_data;
    assign queue_lane[entry] = entry_lane;
    assign queue_last[entry] = entry_last;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (placed_valid) begin
        queue_tail <= queue_tail + 1'b1;
      end
      if (write_issue) begin
        queue_head <= queue_head + 1'b1;
      end
      queue_count <= queue_count + placed_valid - write_issue;
    end
  end

  // issue the oldest write once its word is freed
  logic [13:0] freed_count;
  logic        head_last;
  logic [2:0]  head_bank;

  assign head_last = queue_last[queue_head];
  assign head_bank = queue_bank[queue_head];
  assign write_issue = (queue_count != '0) && (!queue_body[queue_head] || queue_tile[queue_head] < freed_count);

  // accept beats while every lane in flight has a queue entry
  logic [QUEUE_POINTER_WIDTH:0] lanes_reserved;
  logic [QUEUE_POINTER_WIDTH:0] lanes_reserved_next;

  assign lanes_reserved_next = lanes_reserved + lane_complete - write_issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lanes_reserved <= '0;
      di_ready <= 1'b0;
    end else begin
      lanes_reserved <= lanes_reserved_next;
      di_ready <= lanes_reserved_next < (QUEUE_POINTER_WIDTH + 1)'(WRITE_QUEUE_DEPTH);
    end
  end

  // start the read once the last write of its block has issued
  logic read_start;
  logic read_start_q;
  assign read_start = write_issue & head_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_start_q <= 1'b0;
    end else begin
      read_start_q <= read_start;
    end
  end

  // count freed body tiles
  // Freeing reads come in tile order, so their number is the freed count. It starts at all
  // freed, as no block is read after a reset, and lags its read by one cycle to keep the adder
  // off the issue path, which can only delay a write.
  logic head_frees;
  logic read_freed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_freed <= 1'b0;
      freed_count <= ALL_FREED;
    end else begin
      read_freed <= read_issue && head_frees;
      if (read_start) begin
        freed_count <= '0;
      end else if (read_freed) begin
        freed_count <= freed_count + 14'd1;
      end
    end
  end

  // generate reads in row order
  logic        generating;
  logic [8:0]  gen_row;
  logic [6:0]  gen_column;
  logic [13:0] gen_body_word;
  logic [13:0] gen_row_word;
  logic        read_parity;
  logic [13:0] read_stride;
  logic        gen_advance;
  logic        gen_row_end;
  logic        gen_quad_end;
  logic        gen_in_body;
  logic        gen_last;
  logic [13:0] gen_body_step;

  assign gen_row_end = gen_column == LAST_TILE_COLUMN;
  assign gen_quad_end = gen_row[1:0] == 2'd3;
  assign gen_in_body = gen_column >= 7'd2;
  assign gen_last = gen_row_end && gen_row == LAST_ROW;
  assign gen_body_step = add_mod(gen_body_word, read_stride);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      generating <= 1'b0;
      gen_row <= '0;
      gen_column <= '0;
      gen_body_word <= '0;
      gen_row_word <= '0;
      read_parity <= 1'b0;
      read_stride <= '0;
    end else if (read_start_q) begin
      generating <= 1'b1;
      gen_row <= '0;
      gen_column <= '0;
      gen_body_word <= '0;
      gen_row_word <= '0;
      read_stride <= stride;
    end else if (gen_advance) begin
      if (!gen_row_end) begin
        gen_column <= gen_column + 7'd1;
        if (gen_in_body) begin
          gen_body_word <= gen_body_step;
        end
      end else begin
        gen_column <= '0;
        gen_row <= gen_row + 9'd1;
        if (gen_quad_end) begin
          gen_body_word <= gen_body_step;
          gen_row_word <= gen_body_step;
        end else begin
          gen_body_word <= gen_row_word;
        end
        if (gen_last) begin
          generating <= 1'b0;
          read_parity <= ~read_parity;
        end
      end
    end
  end

  // count read candidates from the generator to the issue
  logic [CANDIDATE_POINTER_WIDTH:0] candidates_reserved;

  assign gen_advance = generating && candidates_reserved < (CANDIDATE_POINTER_WIDTH + 1)'(CANDIDATE_DEPTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidates_reserved <= '0;
    end else begin
      candidates_reserved <= candidates_reserved + gen_advance - read_issue;
    end
  end

  // form the read word and its tags
  logic        candidate_word_valid;
  logic [13:0] candidate_word;
  logic [1:0]  candidate_word_nibble;
  logic        candidate_word_block_start;
  logic        candidate_word_last;
  logic        candidate_word_frees;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_word_valid <= 1'b0;
    end else begin
      candidate_word_valid <= gen_advance;
    end
  end

  always_ff @(posedge clk) begin
    if (!gen_in_body) begin
      candidate_word <= head_word(read_parity, gen_column[0], gen_row[8:2]);
    end else if (gen_row_end && gen_row[8:2] == LAST_TILE_ROW) begin
      candidate_word <= LAST_BODY_WORD;
    end else begin
      candidate_word <= gen_body_word;
    end
    candidate_word_nibble <= gen_row[1:0];
    candidate_word_block_start <= gen_row == '0 && gen_column == '0;
    candidate_word_last <= gen_last;
    candidate_word_frees <= gen_quad_end && gen_in_body;
  end

  // divide the upper bits of the read word by five
  logic       candidate_divide_valid;
  logic [3:0] candidate_divide_quotient;
  logic [2:0] candidate_divide_remainder;
  logic [6:0] candidate_divide_lower;
  logic [1:0] candidate_divide_nibble;
  logic       candidate_divide_block_start;
  logic       candidate_divide_last;
  logic       candidate_divide_frees;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_divide_valid <= 1'b0;
    end else begin
      candidate_divide_valid <= candidate_word_valid;
    end
  end

  always_ff @(posedge clk) begin
    candidate_divide_quotient <= high_quotient(candidate_word[13:7]);
    candidate_divide_remainder <= high_remainder(candidate_word[13:7]);
    candidate_divide_lower <= candidate_word[6:0];
    candidate_divide_nibble <= candidate_word_nibble;
    candidate_divide_block_start <= candidate_word_block_start;
    candidate_divide_last <= candidate_word_last;
    candidate_divide_frees <= candidate_word_frees;
  end

  // join the read quotient and remainder
  logic                       candidate_split_valid;
  logic [BANK_ADDR_WIDTH-1:0] candidate_split_quotient;
  logic [2:0]                 candidate_split_remainder;
  logic [1:0]                 candidate_split_nibble;
  logic                       candidate_split_block_start;
  logic                       candidate_split_last;
  logic                       candidate_split_frees;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_split_valid <= 1'b0;
    end else begin
      candidate_split_valid <= candidate_divide_valid;
    end
  end

  always_ff @(posedge clk) begin
    candidate_split_quotient <= joined_quotient(candidate_divide_quotient, candidate_divide_remainder,
                                                candidate_divide_lower);
    candidate_split_remainder <= joined_remainder(candidate_divide_remainder, candidate_divide_lower);
    candidate_split_nibble <= candidate_divide_nibble;
    candidate_split_block_start <= candidate_divide_block_start;
    candidate_split_last <= candidate_divide_last;
    candidate_split_frees <= candidate_divide_frees;
  end

  // queue the read candidates with their bank
  logic [2:0]                 candidate_bank [CANDIDATE_DEPTH];
  logic [BANK_ADDR_WIDTH-1:0] candidate_index [CANDIDATE_DEPTH];
  logic [1:0]                 candidate_nibble [CANDIDATE_DEPTH];
  logic                       candidate_block_start [CANDIDATE_DEPTH];
  logic                       candidate_last [CANDIDATE_DEPTH];
  logic                       candidate_frees [CANDIDATE_DEPTH];
  logic [CANDIDATE_POINTER_WIDTH-1:0] candidate_head;
  logic [CANDIDATE_POINTER_WIDTH-1:0] candidate_tail;
  logic [CANDIDATE_POINTER_WIDTH:0]   candidate_count;

  for (genvar entry = 0; entry < CANDIDATE_DEPTH; entry++) begin : gen_candidate
    logic                       entry_clk;
    logic [2:0]                 entry_bank;
    logic [BANK_ADDR_WIDTH-1:0] entry_index;
    logic [1:0]                 entry_nibble;
    logic                       entry_block_start;
    logic                       entry_last;
    logic                       entry_frees;

    clock_gate u_clock_gate (
      .clk(clk),
      .enable(candidate_split_valid && candidate_tail == CANDIDATE_POINTER_WIDTH'(entry)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_bank <= bank_from(candidate_split_quotient, candidate_split_remainder);
      entry_index <= candidate_split_quotient;
      entry_nibble <= candidate_split_nibble;
      entry_block_start <= candidate_split_block_start;
      entry_last <= candidate_split_last;
      entry_frees <= candidate_split_frees;
    end

    assign candidate_bank[entry] = entry_bank;
    assign candidate_index[entry] = entry_index;
    assign candidate_nibble[entry] = entry_nibble;
    assign candidate_block_start[entry] = entry_block_start;
    assign candidate_last[entry] = entry_last;
    assign candidate_frees[entry] = entry_frees;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_head <= '0;
      candidate_tail <= '0;
      candidate_count <= '0;
    end else begin
      if (candidate_split_valid) begin
        candidate_tail <= candidate_tail + 1'b1;
      end
      if (read_issue) begin
        candidate_head <= candidate_head + 1'b1;
      end
      candidate_count <= candidate_count + candidate_split_valid - read_issue;
    end
  end

  // issue the oldest read unless its bank takes a write in this cycle
  logic llr_room;
  logic head_read_last;

  assign head_frees = candidate_frees[candidate_head];
  assign head_read_last = candidate_last[candidate_head];
  assign read_issue = (candidate_count != '0) && llr_room && !(write_issue && head_bank == candidate_bank[candidate_head]);

  // signal block done when its last read issues
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_block_done <= 1'b0;
    end else begin
      evt_block_done <= read_issue && head_read_last;
    end
  end

  // connect the banks
  logic                 return_valid;
  logic [63:0]          return_data;
  logic [TAG_WIDTH-1:0] return_tag;

  bank_crossbar #(
    .TAG_WIDTH(TAG_WIDTH)
  ) u_bank_crossbar (
    .clk(clk),
    .rst_n(rst_n),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .write_valid(write_issue),
    .write_bank(head_bank),
    .write_index(queue_index[queue_head]),
    .write_data(queue_data[queue_head]),
    .write_lane(queue_lane[queue_head]),
    .read_valid(read_issue),
    .read_bank(candidate_bank[candidate_head]),
    .read_index(candidate_index[candidate_head]),
    .read_tag({candidate_block_start[candidate_head], candidate_nibble[candidate_head]}),
    .return_valid(return_valid),
    .return_data(return_data),
    .return_tag(return_tag),
    .bist(bist),
    .bist_select(bist_select),
    .bist_fail(bist_fail)
  );

  // select the row nibble of each lane
  logic [15:0] return_row;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      return_row[4*lane +: 4] = return_data[16*lane + 4*return_tag[1:0] +: 4];
    end
  end

  // buffer the returned rows
  logic [15:0]                  llr_entry [LLR_BUFFER_ENTRIES];
  logic                         llr_entry_start [LLR_BUFFER_ENTRIES];
  logic [LLR_POINTER_WIDTH:0]   llr_write_pointer;
  logic [LLR_POINTER_WIDTH:0]   llr_read_pointer;
  logic [LLR_POINTER_WIDTH:0]   llr_reserved;
  logic                         llr_half;
  logic                         llr_available;
  logic                         llr_entry_done;

  for (genvar entry = 0; entry < LLR_BUFFER_ENTRIES; entry++) begin : gen_llr
    logic        entry_clk;
    logic [15:0] entry_row;
    logic        entry_start;

    clock_gate u_clock_gate (
      .clk(clk),
      .enable(return_valid && llr_write_pointer[LLR_POINTER_WIDTH-1:0] == LLR_POINTER_WIDTH'(entry)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_row <= return_row;
      entry_start <= return_tag[2];
    end

    assign llr_entry[entry] = entry_row;
    assign llr_entry_start[entry] = entry_start;
  end

  assign llr_available = llr_write_pointer != llr_read_pointer;
  assign llr_entry_done = llr_available && llr_half;
  assign llr_room = llr_reserved < (LLR_POINTER_WIDTH + 1)'(LLR_BUFFER_ENTRIES);

  // count entries from read issue until both pairs have left
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_write_pointer <= '0;
      llr_read_pointer <= '0;
      llr_reserved <= '0;
      llr_half <= 1'b0;
    end else begin
      if (return_valid) begin
        llr_write_pointer <= llr_write_pointer + 1'b1;
      end
      if (llr_entry_done) begin
        llr_read_pointer <= llr_read_pointer + 1'b1;
      end
      if (llr_available) begin
        llr_half <= ~llr_half;
      end
      llr_reserved <= llr_reserved + read_issue - llr_entry_done;
    end
  end

  // send two soft bits a cycle
  logic [15:0] llr_out_row;
  logic        llr_out_start;

  assign llr_out_row = llr_entry[llr_read_pointer[LLR_POINTER_WIDTH-1:0]];
  assign llr_out_start = llr_entry_start[llr_read_pointer[LLR_POINTER_WIDTH-1:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_valid_int <= 1'b0;
      llr_pair <= '0;
      llr_block_start_int <= 1'b0;
    end else begin
      llr_valid_int <= llr_available;
      llr_block_start_int <= llr_available && llr_out_start && !llr_half;
      if (llr_available) begin
        llr_pair <= llr_half ? llr_out_row[15:8] : llr_out_row[7:0];
      end
    end
  end

  // check that beats never straddle a lane
  assert property (@(posedge clk) disable iff (!rst_n)
    beat_accept |-> (di_count == 3'd1 || di_count == 3'd2 || di_count == 3'd4) && fill_end <= 3'd4);

  // check that the next stride is ready before the block ends
  assert property (@(posedge clk) disable iff (!rst_n)
    write_block_end |-> stride_step == 3'd7);

  // check that one block is read at a time
  assert property (@(posedge clk) disable iff (!rst_n)
    read_start |-> !generating && !read_start_q && candidates_reserved == '0);

  // check that the candidate queue has room for every read in flight
  assert property (@(posedge clk) disable iff (!rst_n)
    candidate_split_valid && !read_issue |-> candidate_count < (CANDIDATE_POINTER_WIDTH + 1)'(CANDIDATE_DEPTH));

  // check the staged bank and index against bank_of and bank_index
  assert property (@(posedge clk) disable iff (!rst_n)
    placed_valid |-> placed_bank == bank_of($past(word_address, 3)) && placed_index == bank_index($past(word_address, 3)));

  // check that the write queue has room for every lane in flight
  assert property (@(posedge clk) disable iff (!rst_n)
    placed_valid && !write_issue |-> queue_count < (QUEUE_POINTER_WIDTH + 1)'(WRITE_QUEUE_DEPTH));

endmodule
