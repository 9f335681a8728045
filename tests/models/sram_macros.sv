// SRAM macro models
`timescale 1ns/1ps

module sram_macro_model #(
  parameter int WORDS = 512,
  parameter int ADDRESS_BITS = 9,
  parameter int DATA_BITS = 64
) (
  input  wire                    A_CLK,
  input  wire                    A_MEN,
  input  wire                    A_WEN,
  input  wire                    A_REN,
  input  wire [ADDRESS_BITS-1:0] A_ADDR,
  input  wire [DATA_BITS-1:0]    A_DIN,
  input  wire                    A_DLY,
  output wire [DATA_BITS-1:0]    A_DOUT,
  input  wire [DATA_BITS-1:0]    A_BM,
  input  wire                    A_BIST_CLK,
  input  wire                    A_BIST_EN,
  input  wire                    A_BIST_MEN,
  input  wire                    A_BIST_WEN,
  input  wire                    A_BIST_REN,
  input  wire [ADDRESS_BITS-1:0] A_BIST_ADDR,
  input  wire [DATA_BITS-1:0]    A_BIST_DIN,
  input  wire [DATA_BITS-1:0]    A_BIST_BM
);

  // A_DLY only trims the macro's internal timing, so it is not modelled.
  reg [DATA_BITS-1:0] memory [0:WORDS-1];
  reg [DATA_BITS-1:0] read_data;

  // select the BIST port while A_BIST_EN is 1, clock included
  wire                    clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire                    enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire                    write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire                    read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [ADDRESS_BITS-1:0] address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [DATA_BITS-1:0]    data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [DATA_BITS-1:0]    bit_mask = A_BIST_EN ? A_BIST_BM : A_BM;

  wire [DATA_BITS-1:0]    written = (memory[address] & ~bit_mask) | (data & bit_mask);

  always @(posedge clock) begin
    if (enable && write) begin
      memory[address] <= written;
      if (read)
        read_data <= written;
    end else if (enable && read) begin
      read_data <= memory[address];
    end
  end

  // stuck read bit
  // +stuck_memory=NAME +stuck_bit=N +stuck_value=V holds one bit of A_DOUT in the instances
  // whose %m path holds NAME followed by a non-digit or the end, so that u_dint_bank1 never
  // matches u_dint_bank10 and a flattened netlist's separators do not matter.
  reg [DATA_BITS-1:0] stuck_mask = '0;
  reg [DATA_BITS-1:0] stuck_level = '0;

  assign A_DOUT = (read_data & ~stuck_mask) | (stuck_level & stuck_mask);

  function automatic bit names_instance(input string path, input string name);
    int last;
    byte next;
    if (name.len() == 0 || name.len() > path.len())
      return 1'b0;
    last = path.len() - name.len();
    for (int i = 0; i <= last; i++) begin
      if (path.substr(i, i + name.len() - 1) == name) begin
        if (i == last)
          return 1'b1;
        next = path.getc(i + name.len());
        if (next < "0" || next > "9")
          return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    string memory_name;
    string path;
    int bit_index;
    int level;
    path = $sformatf("%m");
    if ($value$plusargs("stuck_memory=%s", memory_name) && names_instance(path, memory_name)) begin
      bit_index = 0;
      level = 0;
      void'($value$plusargs("stuck_bit=%d", bit_index));
      void'($value$plusargs("stuck_value=%d", level));

      // Stop on a bit or value out of range, because the run would otherwise test a good memory.
      if (bit_index < 0 || bit_index >= DATA_BITS || level < 0 || level > 1) begin
        $error("%s: cannot hold read bit %0d at %0d", path, bit_index, level);
      end else begin
        stuck_mask[bit_index] = 1'b1;
        stuck_level[bit_index] = level[0];
        $display("%s: read bit %0d held at %0d", path, bit_index, level);
      end
    end
  end

endmodule

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  sram_macro_model #(.WORDS(512), .ADDRESS_BITS(9)) u_array (.*);

endmodule

module RM_IHPSG13_1P_1024x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [9:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [9:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  sram_macro_model #(.WORDS(1024), .ADDRESS_BITS(10)) u_array (.*);

endmodule

module RM_IHPSG13_1P_2048x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [10:0] A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [10:0] A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  sram_macro_model #(.WORDS(2048), .ADDRESS_BITS(11)) u_array (.*);

endmodule
