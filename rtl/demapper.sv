// Max-log soft demapper
module demapper
  import demod_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        dm_valid,
  output logic        dm_ready,
  input  logic [31:0] dm_zi,
  input  logic [31:0] dm_zq,
  input  logic [32:0] dm_p,
  input  logic        dm_slot_start,
  input  logic [1:0]  dm_mod,
  input  logic [4:0]  llr_scale,
  output logic        di_valid,
  input  logic        di_ready,
  output logic [15:0] di_soft,
  output logic [2:0]  di_count,
  output logic        di_slot_start,
  output logic [1:0]  di_mod
);

  localparam int LLR_WIDTH = 35;
  localparam int THRESHOLD_SHIFT = 10;
  localparam int WIDE_WIDTH = P_WIDTH + THRESHOLD_SHIFT;
  localparam int INDEX_WIDTH = 18;
  localparam logic [INDEX_WIDTH-1:0] SLOT_SUBCARRIERS = INDEX_WIDTH'(BLOCK_SOFT_BITS);

  // clamp value >>> shift to -7..7
  function automatic logic [3:0] soften(
    input logic signed [LLR_WIDTH-1:0] value,
    input logic [4:0]                  shift,
    input logic [LLR_WIDTH-1:0]        upper_mask
  );
    logic [3:0] window;
    logic       overflow;
    overflow = |((value ^ {LLR_WIDTH{value[LLR_WIDTH-1]}}) & upper_mask);
    window = value[{1'b0, shift} +: 4];
    if (overflow) begin
      return value[LLR_WIDTH-1] ? 4'b1001 : 4'b0111;
    end else if (window == 4'b1000) begin
      return 4'b1001;
    end else begin
      return window;
    end
  endfunction

  logic                          advance;
  logic                          accept;
  logic [INDEX_WIDTH-1:0]        position;
  logic [INDEX_WIDTH-1:0]        index;
  logic                          keep;

  logic signed [WIDE_WIDTH-1:0]  scaled_power;
  logic signed [WIDE_WIDTH-1:0]  magnitude_real;
  logic signed [WIDE_WIDTH-1:0]  magnitude_imag;
  logic signed [WIDE_WIDTH-1:0]  margin_real;
  logic signed [WIDE_WIDTH-1:0]  margin_imag;

  logic                          stage_valid;
  logic                          stage_clk;
  logic                          output_clk;
  logic signed [Z_WIDTH-1:0]     llr_real;
  logic signed [Z_WIDTH-1:0]     llr_imag;
  logic signed [LLR_WIDTH-1:0]   llr_margin_real;
  logic signed [LLR_WIDTH-1:0]   llr_margin_imag;
  logic                          stage_slot_start;
  logic [1:0]                    stage_mod;
  logic [LLR_WIDTH-1:0]          upper_mask;
  logic [3:0]                    soft_bit [4];

  assign advance = !di_valid || di_ready;
  assign dm_ready = advance;
  assign accept = dm_valid && advance;

  // count the slot's data subcarriers
  assign index = dm_slot_start ? '0 : position;
  assign keep = index != SLOT_SUBCARRIERS;

  // Nothing is kept before the first slot start, so the reset value is the saturated count.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= SLOT_SUBCARRIERS;
    end else if (accept && keep) begin
      position <= index + 1'b1;
    end
  end

  // form T16 - |Z| for the 16QAM inner bits
  // The subtraction goes inside the shift as (81 P - 1024 |Z|) >>> 10, which is exact because 1024 |Z| has
  // no bits below the shift, so one carry chain serves both steps.
  always_comb begin
    scaled_power = WIDE_WIDTH'(dm_p) * 81;
    magnitude_real = dm_zi[Z_WIDTH-1] ? -WIDE_WIDTH'(signed'(dm_zi)) : WIDE_WIDTH'(signed'(dm_zi));
    magnitude_imag = dm_zq[Z_WIDTH-1] ? -WIDE_WIDTH'(signed'(dm_zq)) : WIDE_WIDTH'(signed'(dm_zq));
    margin_real = scaled_power - (magnitude_real <<< THRESHOLD_SHIFT);
    margin_imag = scaled_power - (magnitude_imag <<< THRESHOLD_SHIFT);
  end

  // register the raw LLRs
  clock_gate u_stage_gate (
    .clk(clk),
    .enable(accept && keep),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    llr_real <= dm_zi;
    llr_imag <= dm_zq;
    llr_margin_real <= LLR_WIDTH'(margin_real >>> THRESHOLD_SHIFT);
    llr_margin_imag <= LLR_WIDTH'(margin_imag >>> THRESHOLD_SHIFT);
    stage_slot_start <= dm_slot_start;
    stage_mod <= dm_mod;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      di_valid <= 1'b0;
    end else if (advance) begin
      stage_valid <= dm_valid && keep;
      di_valid <= stage_valid;
    end
  end

  // scale and clamp
  assign upper_mask = {LLR_WIDTH{1'b1}} << (llr_scale + 6'd3);

  always_comb begin
    soft_bit[0] = soften(LLR_WIDTH'(llr_real), llr_scale, upper_mask);
    soft_bit[1] = soften(LLR_WIDTH'(llr_imag), llr_scale, upper_mask);
    soft_bit[2] = soften(llr_margin_real, llr_scale, upper_mask);
    soft_bit[3] = soften(llr_margin_imag, llr_scale, upper_mask);
  end

  clock_gate u_output_gate (
    .clk(clk),
    .enable(advance && stage_valid),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  // zero the unused soft bits
  always_ff @(posedge output_clk) begin
    case (stage_mod)
      MOD_BPSK: di_soft <= {12'd0, soft_bit[0]};
      MOD_QPSK: di_soft <= {8'd0, soft_bit[1], soft_bit[0]};
      default: di_soft <= {soft_bit[3], soft_bit[2], soft_bit[1], soft_bit[0]};
    endcase
  end

  // reset the output tags
  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      di_count <= '0;
      di_slot_start <= 1'b0;
      di_mod <= '0;
    end else begin
      case (stage_mod)
        MOD_BPSK: di_count <= 3'd1;
        MOD_QPSK: di_count <= 3'd2;
        default: di_count <= 3'd4;
      endcase
      di_slot_start <= stage_slot_start;
      di_mod <= stage_mod;
    end
  end

endmodule
