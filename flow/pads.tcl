# Pad ring bond order
# Each side lists its pads in increasing x (north, south) or y (west, east).

set pad_sides {
  west {
    u_pad_link_data_0 u_pad_link_data_1 u_pad_link_data_2 u_pad_link_data_3
    u_pad_link_data_4 u_pad_link_data_5 u_pad_vss_west_0 u_pad_link_sym_start
    u_pad_link_clk u_pad_link_valid u_pad_vdd_west_0 u_pad_link_data_6
    u_pad_link_data_7 u_pad_link_data_8 u_pad_link_data_9 u_pad_link_data_10
    u_pad_link_data_11
  }
  north {
    u_pad_vdd_north_0 u_pad_spi_sclk u_pad_spi_cs_n u_pad_spi_mosi
    u_pad_spi_miso u_pad_vss_north_0 u_pad_iovdd_north_0 u_pad_irq
    u_pad_lock u_pad_iovss_north_0 u_pad_core_clk u_pad_rst_n
    u_pad_vdd_north_1 u_pad_scan_en u_pad_test_mode u_pad_iovdd_north_1
    u_pad_vss_north_1
  }
  east {
    u_pad_llr_data_0 u_pad_iovss_east_0 u_pad_iovdd_east_0 u_pad_llr_data_1
    u_pad_llr_data_2 u_pad_llr_data_3 u_pad_llr_data_4 u_pad_iovdd_east_1
    u_pad_iovss_east_1 u_pad_llr_clk u_pad_llr_data_5 u_pad_llr_data_6
    u_pad_llr_data_7 u_pad_iovss_east_2 u_pad_iovdd_east_2 u_pad_llr_valid
    u_pad_llr_block_start
  }
  south {
    u_pad_vdd_south_0 u_pad_vss_south_0 u_pad_vdd_south_1 u_pad_vss_south_1
    u_pad_iovss_south_0 u_pad_vdd_south_2 u_pad_vss_south_2 u_pad_vdd_south_3
    u_pad_vss_south_3 u_pad_iovdd_south_0 u_pad_vdd_south_4 u_pad_vss_south_4
    u_pad_vdd_south_5 u_pad_vss_south_5 u_pad_iovss_south_1 u_pad_vdd_south_6
    u_pad_vss_south_6
  }
}
