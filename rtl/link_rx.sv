// Link word assembly
module link_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [11:0] link_data,
  input  logic        link_valid,
  input  logic        link_sym_start,
  output logic        wr_valid,
  output logic [49:0] wr_data,
  input  logic        wr_ready
);

  logic [11:0] word_data;
  logic        word_valid;
  logic        word_start;
  logic [1:0]  word_count;
  logic [35:0] partial;
  logic        synced;
  logic        lost;

  logic        header_word;
  logic        data_word;
  logic        stray_word;
  logic        pair_done;
  logic        partial_cut;
  logic        entry_formed;
  logic        entry_lost;
  logic [49:0] entry;
  logic        output_free;
  logic        entry_taken;
  logic        entry_dropped;
  logic        partial_clk;
  logic        output_clk;

  // register the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_start <= 1'b0;
    end else begin
      word_valid <= link_valid;
      word_start <= link_sym_start;
    end
  end

  always_ff @(posedge clk) begin
    word_data <= link_data;
  end

  // classify the word
  assign header_word = word_valid & word_start;
  assign data_word = word_valid & ~word_start & synced;
  assign stray_word = word_valid & ~word_start & ~synced;
  assign pair_done = data_word & (word_count == 2'd3);
  assign partial_cut = header_word & (word_count != 2'd0);

  // form the entry
  assign entry_formed = header_word | pair_done;
  assign entry_lost = lost | partial_cut;
  assign entry = header_word ? {1'b1, entry_lost, 36'd0, word_data}
                             : {1'b0, entry_lost, word_data, partial};

  // hand over or drop
  assign output_free = ~wr_valid | wr_ready;
  assign entry_taken = entry_formed & output_free;
  assign entry_dropped = entry_formed & ~output_free;

  // count words of the pair
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= 2'd0;
      synced <= 1'b0;
    end else if (header_word) begin
      word_count <= 2'd0;
      synced <= 1'b1;
    end else if (data_word) begin
      word_count <= word_count + 2'd1;
    end
  end

  // track lost words and entries
  // The flag resets to 1 so that the first entry after any reset is marked.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost <= 1'b1;
    end else if (entry_taken) begin
      lost <= 1'b0;
    end else if (entry_dropped | partial_cut | stray_word) begin
      lost <= 1'b1;
    end
  end

  // shift in the first three words
  clock_gate u_partial_gate (
    .clk(clk),
    .enable(data_word),
    .test_enable(scan_en),
    .gated_clk(partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial <= {word_data, partial[35:12]};
  end

  // hold the entry for the FIFO
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else if (entry_taken) begin
      wr_valid <= 1'b1;
    end else if (wr_ready) begin
      wr_valid <= 1'b0;
    end
  end

  clock_gate u_output_gate (
    .clk(clk),
    .enable(entry_taken),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    wr_data <= entry;
  end

endmodule
