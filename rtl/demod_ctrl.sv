// Reset generation and lock status
module demod_ctrl (
  input  logic core_clk,
  input  logic link_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic link_reset,
  input  logic datapath_reset,
  input  logic bist_hold,
  input  logic sorter_lock,
  output logic core_rst_n,
  output logic datapath_rst_n,
  output logic link_rst_n,
  output logic evt_lock_lost,
  output logic lock
);

  logic datapath_request_n;
  logic link_request_n;

  // merge the register resets and the memory test hold with the pin
  // The register bits and the hold are masked in test mode so that every reset follows rst_n while
  // the chains shift.
  assign datapath_request_n = rst_n & (~(datapath_reset | bist_hold) | test_mode);
  assign link_request_n = rst_n & (~link_reset | test_mode);

  // release each reset on its own clock
  reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  reset_sync u_datapath_reset (
    .clk(core_clk),
    .rst_n_in(datapath_request_n),
    .test_mode(test_mode),
    .rst_n_out(datapath_rst_n)
  );

  reset_sync u_link_reset (
    .clk(link_clk),
    .rst_n_in(link_request_n),
    .test_mode(test_mode),
    .rst_n_out(link_rst_n)
  );

  // register the lock pin and flag its fall
  // This flop takes the pin reset alone, so a datapath reset while locked is reported as a lost lock.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lock <= 1'b0;
    end else begin
      lock <= sorter_lock;
    end
  end

  assign evt_lock_lost = lock & ~sorter_lock;

endmodule
