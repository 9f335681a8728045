// Equalizer and maximal-ratio combiner
module equalizer
  import demod_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        eq_valid,
  output logic        eq_ready,
  input  logic [63:0] eq_h,
  input  logic [51:0] eq_y,
  input  logic        eq_slot_start,
  input  logic [1:0]  eq_mod,
  output logic        dm_valid,
  input  logic        dm_ready,
  output logic [31:0] dm_zi,
  output logic [31:0] dm_zq,
  output logic [32:0] dm_p,
  output logic        dm_slot_start,
  output logic [1:0]  dm_mod
);

  localparam int PRODUCT_WIDTH = 30;
  localparam int SQUARE_WIDTH = 2 * GRID_WIDTH - 1;

  logic                             advance;
  logic                             prepare_valid;
  logic                             multiply_valid;
  logic                             prepare_clk;
  logic                             multiply_clk;
  logic                             output_clk;

  // operands by antenna
  logic signed [GRID_WIDTH-1:0]     h_real [2];
  logic signed [GRID_WIDTH-1:0]     h_imag [2];
  logic signed [Y_WIDTH-1:0]        y_real [2];
  logic signed [GRID_WIDTH:0]       h_difference [2];
  logic signed [Y_WIDTH:0]          y_difference [2];
  logic signed [Y_WIDTH:0]          y_sum [2];
  logic [4*GRID_WIDTH-1:0]          prepare_h;
  logic                             prepare_slot_start;
  logic [1:0]                       prepare_mod;

  // products by antenna
  logic signed [PRODUCT_WIDTH-1:0]  common [2];
  logic signed [PRODUCT_WIDTH-1:0]  real_part [2];
  logic signed [PRODUCT_WIDTH-1:0]  imag_part [2];
  logic [SQUARE_WIDTH-1:0]          square [4];
  logic                             multiply_slot_start;
  logic [1:0]                       multiply_mod;

  logic signed [Z_WIDTH-1:0]        sum_real;
  logic signed [Z_WIDTH-1:0]        sum_imag;
  logic [P_WIDTH-1:0]               sum_power;

  assign advance = !dm_valid || dm_ready;
  assign eq_ready = advance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prepare_valid <= 1'b0;
      multiply_valid <= 1'b0;
      dm_valid <= 1'b0;
    end else if (advance) begin
      prepare_valid <= eq_valid;
      multiply_valid <= prepare_valid;
      dm_valid <= multiply_valid;
    end
  end

  // pre-add for three multiplies per antenna
  // With a = H_I, b = -H_Q, c = y_I, d = y_Q: Z_I = c(a + b) - b(c + d) and Z_Q = c(a + b) + a(d - c).
  clock_gate u_prepare_gate (
    .clk(clk),
    .enable(advance && eq_valid),
    .test_enable(scan_en),
    .gated_clk(prepare_clk)
  );

  always_ff @(posedge prepare_clk) begin
    for (int antenna = 0; antenna < 2; antenna++) begin
      h_difference[antenna] <= (GRID_WIDTH+1)'(signed'(eq_h[32 * antenna +: GRID_WIDTH]))
                               - (GRID_WIDTH+1)'(signed'(eq_h[32 * antenna + 16 +: GRID_WIDTH]));
      y_difference[antenna] <= (Y_WIDTH+1)'(signed'(eq_y[26 * antenna + 13 +: Y_WIDTH]))
                               - (Y_WIDTH+1)'(signed'(eq_y[26 * antenna +: Y_WIDTH]));
      y_sum[antenna] <= (Y_WIDTH+1)'(signed'(eq_y[26 * antenna +: Y_WIDTH]))
                        + (Y_WIDTH+1)'(signed'(eq_y[26 * antenna + 13 +: Y_WIDTH]));
      y_real[antenna] <= eq_y[26 * antenna +: Y_WIDTH];
    end
    prepare_h <= eq_h;
    prepare_slot_start <= eq_slot_start;
    prepare_mod <= eq_mod;
  end

  always_comb begin
    for (int antenna = 0; antenna < 2; antenna++) begin
      h_real[antenna] = prepare_h[32 * antenna +: GRID_WIDTH];
      h_imag[antenna] = prepare_h[32 * antenna + 16 +: GRID_WIDTH];
    end
  end

  // multiply
  clock_gate u_multiply_gate (
    .clk(clk),
    .enable(advance && prepare_valid),
    .test_enable(scan_en),
    .gated_clk(multiply_clk)
  );

  always_ff @(posedge multiply_clk) begin
    for (int antenna = 0; antenna < 2; antenna++) begin
      common[antenna] <= y_real[antenna] * h_difference[antenna];
      real_part[antenna] <= h_imag[antenna] * y_sum[antenna];
      imag_part[antenna] <= h_real[antenna] * y_difference[antenna];
    end
    for (int part = 0; part < 4; part++) begin
      square[part] <= SQUARE_WIDTH'(signed'(prepare_h[16 * part +: GRID_WIDTH]) * signed'(prepare_h[16 * part +: GRID_WIDTH]));
    end
    multiply_slot_start <= prepare_slot_start;
    multiply_mod <= prepare_mod;
  end

  // combine both antennas
  always_comb begin
    sum_real = Z_WIDTH'(common[0]) + Z_WIDTH'(real_part[0]) + Z_WIDTH'(common[1]) + Z_WIDTH'(real_part[1]);
    sum_imag = Z_WIDTH'(common[0]) + Z_WIDTH'(imag_part[0]) + Z_WIDTH'(common[1]) + Z_WIDTH'(imag_part[1]);
    sum_power = P_WIDTH'(square[0]) + P_WIDTH'(square[1]) + P_WIDTH'(square[2]) + P_WIDTH'(square[3]);
  end

  clock_gate u_output_gate (
    .clk(clk),
    .enable(advance && multiply_valid),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    dm_zi <= sum_real;
    dm_zq <= sum_imag;
    dm_p <= sum_power;
  end

  // reset the output tags
  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      dm_slot_start <= 1'b0;
      dm_mod <= '0;
    end else begin
      dm_slot_start <= multiply_slot_start;
      dm_mod <= multiply_mod;
    end
  end

  // check that no item outlives a reset
  // The property is clocked by the release itself. In test mode this reset is the rst_n pin,
  // and core_clk may be held low throughout it, so no clock edge need fall inside the reset.
  assert property (@(posedge rst_n) !prepare_valid && !multiply_valid && !dm_valid);

endmodule
