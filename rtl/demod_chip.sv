// Chip top with pad ring
module demod_chip (
  input  wire [11:0] link_data,
  input  wire        link_valid,
  input  wire        link_sym_start,
  input  wire        link_clk,
  input  wire        spi_sclk,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  output wire        irq,
  output wire        lock,
  input  wire        core_clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        test_mode,
  output wire [7:0]  llr_data,
  output wire        llr_valid,
  output wire        llr_block_start,
  output wire        llr_clk
);

  logic [11:0] link_data_core;
  logic        link_valid_core;
  logic        link_sym_start_core;
  logic        link_clk_core;
  logic        spi_sclk_core;
  logic        spi_cs_n_core;
  logic        spi_mosi_core;
  logic        spi_miso_core;
  logic        irq_core;
  logic        lock_core;
  logic        core_clk_core;
  logic        rst_n_core;
  logic        scan_en_core;
  logic        test_mode_core;
  logic [7:0]  llr_data_core;
  logic        llr_valid_core;
  logic        llr_block_start_core;

  // west side: link input
  sg13g2_IOPadIn u_pad_link_data_0 (
    .pad(link_data[0]),
    .p2c(link_data_core[0])
  );

  sg13g2_IOPadIn u_pad_link_data_1 (
    .pad(link_data[1]),
    .p2c(link_data_core[1])
  );

  sg13g2_IOPadIn u_pad_link_data_2 (
    .pad(link_data[2]),
    .p2c(link_data_core[2])
  );

  sg13g2_IOPadIn u_pad_link_data_3 (
    .pad(link_data[3]),
    .p2c(link_data_core[3])
  );

  sg13g2_IOPadIn u_pad_link_data_4 (
    .pad(link_data[4]),
    .p2c(link_data_core[4])
  );

  sg13g2_IOPadIn u_pad_link_data_5 (
    .pad(link_data[5]),
    .p2c(link_data_core[5])
  );

  sg13g2_IOPadIn u_pad_link_data_6 (
    .pad(link_data[6]),
    .p2c(link_data_core[6])
  );

  sg13g2_IOPadIn u_pad_link_data_7 (
    .pad(link_data[7]),
    .p2c(link_data_core[7])
  );

  sg13g2_IOPadIn u_pad_link_data_8 (
    .pad(link_data[8]),
    .p2c(link_data_core[8])
  );

  sg13g2_IOPadIn u_pad_link_data_9 (
    .pad(link_data[9]),
    .p2c(link_data_core[9])
  );

  sg13g2_IOPadIn u_pad_link_data_10 (
    .pad(link_data[10]),
    .p2c(link_data_core[10])
  );

  sg13g2_IOPadIn u_pad_link_data_11 (
    .pad(link_data[11]),
    .p2c(link_data_core[11])
  );

  sg13g2_IOPadIn u_pad_link_valid (
    .pad(link_valid),
    .p2c(link_valid_core)
  );

  sg13g2_IOPadIn u_pad_link_sym_start (
    .pad(link_sym_start),
    .p2c(link_sym_start_core)
  );

  sg13g2_IOPadIn u_pad_link_clk (
    .pad(link_clk),
    .p2c(link_clk_core)
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_west_0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_west_0 ();

  // north side: control
  sg13g2_IOPadIn u_pad_spi_sclk (
    .pad(spi_sclk),
    .p2c(spi_sclk_core)
  );

  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad(spi_cs_n),
    .p2c(spi_cs_n_core)
  );

  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad(spi_mosi),
    .p2c(spi_mosi_core)
  );

  sg13g2_IOPadOut4mA u_pad_spi_miso (
    .pad(spi_miso),
    .c2p(spi_miso_core)
  );

  sg13g2_IOPadOut4mA u_pad_irq (
    .pad(irq),
    .c2p(irq_core)
  );

  sg13g2_IOPadOut4mA u_pad_lock (
    .pad(lock),
    .c2p(lock_core)
  );

  sg13g2_IOPadIn u_pad_core_clk (
    .pad(core_clk),
    .p2c(core_clk_core)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad(rst_n),
    .p2c(rst_n_core)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad(scan_en),
    .p2c(scan_en_core)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad(test_mode),
    .p2c(test_mode_core)
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_north_0 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_north_1 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_north_0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_north_1 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_north_0 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_north_1 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_north_0 ();

  // east side: LLR port
  // llr_clk is the core clock net itself, so the forwarded clock passes the same kind of pad as its data.
  sg13g2_IOPadOut16mA u_pad_llr_data_0 (
    .pad(llr_data[0]),
    .c2p(llr_data_core[0])
  );

  sg13g2_IOPadOut16mA u_pad_llr_data_1 (
    .pad(llr_data[1]),
    .c2p(llr_data_core[1])
  );

  sg13g2_IOPadOut16mA u_pad_llr_data_2 (
    .pad(llr_data[2]),
    .c2p(llr_data_core[2])
  );

  sg13g2_IOPadOut16mA u_pad_llr_data_3 (
    .pad(llr_data[3]),
    .c2p(llr_data_core[3])
  );

  sg13g2_IOPadOut16mA u_pad_llr_data_4 (
    .pad(llr_data[4]),
    .c2p(llr_data_core[4])
  );

  sg13g2_IOPadOut16mA u_pad_llr_data_5 (
    .pad(llr_data[5]),
    .c2p(llr_data_core[5])
  );

  sg13g2_IOPadOut16mA u_pad_llr_data_6 (
    .pad(llr_data[6]),
    .c2p(llr_data_core[6])
  );

  sg13g2_IOPadOut16mA u_pad_llr_data_7 (
    .pad(llr_data[7]),
    .c2p(llr_data_core[7])
  );

  sg13g2_IOPadOut16mA u_pad_llr_valid (
    .pad(llr_valid),
    .c2p(llr_valid_core)
  );

  sg13g2_IOPadOut16mA u_pad_llr_block_start (
    .pad(llr_block_start),
    .c2p(llr_block_start_core)
  );

  sg13g2_IOPadOut16mA u_pad_llr_clk (
    .pad(llr_clk),
    .c2p(core_clk_core)
  );

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_east_0 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_east_1 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_east_2 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_east_0 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_east_1 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_east_2 ();

  // south side: supplies
  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_south_0 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_south_1 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_south_2 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_south_3 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_south_4 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_south_5 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_south_6 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_south_0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_south_1 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_south_2 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_south_3 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_south_4 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_south_5 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_south_6 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_south_0 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_south_0 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_south_1 ();

  // core
  // The scan inputs share the link_data[3:0] pads.
  demod_core u_core (
    .core_clk(core_clk_core),
    .link_clk(link_clk_core),
    .spi_sclk(spi_sclk_core),
    .rst_n(rst_n_core),
    .scan_en(scan_en_core),
    .test_mode(test_mode_core),
    .scan_in(link_data_core[3:0]),
    .link_data(link_data_core),
    .link_valid(link_valid_core),
    .link_sym_start(link_sym_start_core),
    .spi_cs_n(spi_cs_n_core),
    .spi_mosi(spi_mosi_core),
    .spi_miso(spi_miso_core),
    .irq(irq_core),
    .lock(lock_core),
    .llr_data(llr_data_core),
    .llr_valid(llr_valid_core),
    .llr_block_start(llr_block_start_core)
  );

endmodule
