// Latency probe

module latency_probe (
  input logic        core_clk,
  input logic        link_clk,
  input logic        entry_taken,
  input logic        entry_dropped,
  input logic        advance,
  input logic        is_header,
  input logic        entry_lost,
  input logic [5:0]  header_symbol,
  input logic [5:0]  symbol_number,
  input logic [11:0] subcarrier,
  input logic        est_load,
  input logic [5:0]  status,
  input logic        lock,
  input logic        issue_pilot,
  input logic        owed_valid,
  input logic        push_pilot,
  input logic        push_pass,
  input logic        issue_abort,
  input logic        grid_pop,
  input logic        data_issue,
  input logic        last_write,
  input logic        block_done,
  input logic        llr_valid,
  input logic        llr_block_start
);

  integer log;
  logic [5:0] status_q;
  logic lock_q;

  initial begin
    log = $fopen("latency.log", "w");
  end

  // log the entries that the link receiver forms
  always @(posedge link_clk) begin
    if (entry_taken) begin
      $fdisplay(log, "E %0.3f", $realtime);
    end
    if (entry_dropped) begin
      $fdisplay(log, "X %0.3f", $realtime);
    end
  end

  // log the core's events, each on the edge that follows it
  always @(posedge core_clk) begin
    status_q <= status;
    lock_q <= lock;
    if (advance) begin
      $fdisplay(log, "T %0.3f %0d %0d %0d %0d %0d %0d", $realtime, is_header, entry_lost, header_symbol,
                symbol_number, subcarrier, est_load);
    end
    if ((status & ~status_q) != 0) begin
      $fdisplay(log, "S %0.3f %0d", $realtime, status & ~status_q);
    end
    if (lock && !lock_q) begin
      $fdisplay(log, "L %0.3f", $realtime);
    end
    if (issue_pilot && owed_valid) begin
      $fdisplay(log, "K %0.3f", $realtime);
    end
    if (push_pilot || push_pass || issue_abort) begin
      $fdisplay(log, "G %0.3f %0d", $realtime, push_pilot);
    end
    if (grid_pop) begin
      $fdisplay(log, "C %0.3f", $realtime);
    end
    if (data_issue) begin
      $fdisplay(log, "I %0.3f", $realtime);
    end
    if (last_write) begin
      $fdisplay(log, "W %0.3f", $realtime);
    end
    if (block_done) begin
      $fdisplay(log, "D %0.3f", $realtime);
    end
    if (llr_valid) begin
      $fdisplay(log, "P %0.3f %0d", $realtime, llr_block_start);
    end
  end

endmodule

bind demod_core latency_probe u_latency_probe (
  .core_clk(core_clk),
  .link_clk(link_clk_int),
  .entry_taken(u_link_rx.entry_taken),
  .entry_dropped(u_link_rx.entry_dropped),
  .advance(u_sorter.advance),
  .is_header(u_sorter.is_header),
  .entry_lost(u_sorter.entry_lost),
  .header_symbol(u_sorter.header_symbol),
  .symbol_number(u_sorter.symbol_number),
  .subcarrier(u_sorter.subcarrier),
  .est_load(u_sorter.est_load),
  .status(u_reg_file.status),
  .lock(lock),
  .issue_pilot(u_pilot_estimator.issue_pilot),
  .owed_valid(u_pilot_estimator.owed_valid),
  .push_pilot(u_pilot_estimator.push_pilot),
  .push_pass(u_pilot_estimator.push_pass),
  .issue_abort(u_pilot_estimator.issue_abort),
  .grid_pop(u_pilot_estimator.pop),
  .data_issue(u_freq_interp.do_issue),
  .last_write(u_deinterleaver.read_start),
  .block_done(u_deinterleaver.evt_block_done),
  .llr_valid(u_llr_tx.valid_q),
  .llr_block_start(u_llr_tx.block_start_q)
);
