// SPI slave frame logic
module spi_slave (
  input  logic       sclk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       armed,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       wr_toggle,
  output logic [6:0] wr_addr,
  output logic [7:0] wr_data,
  output logic       rd_toggle,
  output logic [6:0] rd_addr,
  input  logic [7:0] rd_hold
);

  localparam logic [4:0] COMMAND_EDGE = 5'd7;
  localparam logic [4:0] DATA_EDGE = 5'd15;
  localparam logic [4:0] LAST_EDGE = 5'd24;

  logic       frame_rst_n;
  logic [4:0] edge_count;
  logic [6:0] shift_in;
  logic [7:0] received;
  logic       command_write;
  logic [6:0] command_addr;
  logic [6:0] shift_out;

  // reset the frame logic between frames
  // The reset is released only by spi_cs_n falling, which the host times against spi_sclk: armed rises while
  // spi_cs_n is still high, so a frame already running when rst_n is released stays in reset to its end.
  assign frame_rst_n = test_mode ? rst_n : (rst_n & ~spi_cs_n & armed);

  // count rising edges, saturating after the data byte
  always_ff @(posedge sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      edge_count <= '0;
    end else if (edge_count != LAST_EDGE) begin
      edge_count <= edge_count + 5'd1;
    end
  end

  // shift in spi_mosi
  assign received = {shift_in, spi_mosi};

  always_ff @(posedge sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      shift_in <= '0;
    end else begin
      shift_in <= received[6:0];
    end
  end

  // decode the command byte
  always_ff @(posedge sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      command_write <= 1'b0;
      command_addr <= '0;
    end else if (edge_count == COMMAND_EDGE) begin
      command_write <= received[7];
      command_addr <= received[6:0];
    end
  end

  // hand a finished write to the core
  // These outlive the frame reset, so that spi_cs_n may rise right after the last edge of a write.
  always_ff @(posedge sclk or negedge rst_n) begin
    if (!rst_n) begin
      wr_toggle <= 1'b0;
      wr_addr <= '0;
      wr_data <= '0;
    end else if (edge_count == DATA_EDGE && command_write) begin
      wr_toggle <= ~wr_toggle;
      wr_addr <= command_addr;
      wr_data <= received;
    end
  end

  // request a read at the end of the command byte
  always_ff @(posedge sclk or negedge rst_n) begin
    if (!rst_n) begin
      rd_toggle <= 1'b0;
      rd_addr <= '0;
    end else if (edge_count == COMMAND_EDGE && !received[7]) begin
      rd_toggle <= ~rd_toggle;
      rd_addr <= received[6:0];
    end
  end

  // shift out the read data byte
  always_ff @(posedge sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      spi_miso <= 1'b0;
      shift_out <= '0;
    end else if (edge_count == DATA_EDGE && !command_write) begin
      spi_miso <= rd_hold[7];
      shift_out <= rd_hold[6:0];
    end else begin
      spi_miso <= shift_out[6];
      shift_out <= {shift_out[5:0], 1'b0};
    end
  end

endmodule
