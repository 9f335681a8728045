# STATUS[5] BIST_DONE, IRQ_ENABLE[5] and REVISION on spare cells

# spare cells of the change
# The registers group takes the status bit, its clear, the interrupt and the read of bit 5. The
# enable bit sits in g07 and the previous value of DONE with the REVISION decode in g02, the
# two groups nearest to it. The three flops are spliced into one chain, between
# bist_mask_high[0] and bist_mask_low[6], in the order g07, registers, g02, and each takes its
# scan input through a spare multiplexer with a scan_en net from its group's surroundings on the
# select. A multiplexer whose select is also its A1 input is an OR gate, and one with A1 left on
# its tie net passes A0 only while the select is 0.
set spare_connections {
  spare_registers_flop0 {D eco_status5_scan Q {u_core.u_reg_file.status\[5\]} Q_N eco_status5_n}
  spare_registers_mux0 {A0 eco_status5_next A1 {u_core.u_reg_file.irq_enable\[5\]} S net829 X eco_status5_scan}
  spare_registers_inv0 {A {u_core.u_spi_slave.wr_data\[5\]} Y eco_wr_data5_n}
  spare_registers_nor0 {A _26662_ B eco_wr_data5_n Y eco_status5_clear}
  spare_registers_nor1 {A eco_status5_n B eco_status5_clear Y eco_status5_keep}
  spare_registers_nor2 {A eco_bist_done_event B eco_status5_keep Y eco_status5_next_n}
  spare_registers_inv1 {A eco_status5_next_n Y eco_status5_next}
  spare_registers_nor3 {A eco_status5_n B eco_irq_enable5_n Y eco_irq_event5}
  spare_registers_mux1 {A0 _28882_ S eco_irq_event5 X eco_irq_term4}
  spare_registers_nand0 {A _26527_ B {u_core.u_reg_file.irq_enable\[5\]} Y eco_read5_enable_n}
  spare_registers_nand1 {A _26541_ B {u_core.u_reg_file.status\[5\]} Y eco_read5_status_n}
  spare_registers_nand2 {A eco_read5_enable_n B eco_read5_status_n Y eco_read5_new}
  spare_registers_inv3 {A _26616_ Y eco_read5_old_n}
  spare_registers_inv2 {A eco_read5_new Y eco_read5_new_n}
  spare_registers_nand3 {A eco_read5_old_n B eco_read5_new_n Y eco_read5_value}
  spare_g07_flop0 {D eco_irq_enable5_scan Q {u_core.u_reg_file.irq_enable\[5\]} Q_N eco_irq_enable5_n}
  spare_g07_mux0 {A0 {u_core.u_reg_file.irq_enable\[5\]} A1 {u_core.u_spi_slave.wr_data\[5\]} S _26713_ X eco_irq_enable5_next}
  spare_g07_mux1 {A0 eco_irq_enable5_next A1 {u_core.u_reg_file.bist_mask_high\[0\]} S net882 X eco_irq_enable5_scan}
  spare_g02_flop0 {D eco_bist_done_seen_scan Q u_core.u_reg_file.bist_done_seen}
  spare_g02_mux0 {A0 u_core.u_mem_bist.done A1 {u_core.u_reg_file.status\[5\]} S net7151 X eco_bist_done_seen_scan}
  spare_g02_inv0 {A u_core.u_mem_bist.done Y eco_bist_done_n}
  spare_g02_nor0 {A eco_bist_done_n B u_core.u_reg_file.bist_done_seen Y eco_bist_done_event}
  spare_g02_mux1 {A0 {u_core.u_spi_slave.rd_addr\[1\]} S {u_core.u_spi_slave.rd_addr\[0\]} X eco_revision_address_low}
  spare_g02_nand0 {A _26519_ B _26523_ Y eco_revision_address_high_n}
  spare_g02_nand1 {A eco_revision_address_low B {u_core.u_spi_slave.rd_addr\[4\]} Y eco_revision_address_mid_n}
  spare_g02_nor1 {A eco_revision_address_high_n B eco_revision_address_mid_n Y eco_revision_hit}
  spare_g02_mux2 {A0 eco_revision_hit A1 _26567_ S _26567_ X eco_read0_value}
}

# pins of released cells that move to the new nets
# The irq flop's input runs on TopMetal1, so bit 5 joins the term of bit 4 ahead of the last gate
# instead: the term reads 0 while STATUS[5] and IRQ_ENABLE[5] are both 1. The read holding
# register's bits 5 and 0 take the OR of their old read values with the new ones. Each old net is checked, so the
# script stops if the released netlist is not the one it was written for.
set released_rewiring {
  _57167_ C _28882_ eco_irq_term4
  _54902_ A1 _26616_ eco_read5_value
  _54856_ A1 _26567_ eco_read0_value
  {u_core.u_reg_file.bist_mask_low\[6\]$_DFFE_PN0P_} SCD {u_core.u_reg_file.bist_mask_high\[0\]} u_core.u_reg_file.bist_done_seen
}

# connect the spare cells
foreach {instance pins} $spare_connections {
  set cell [eco_spare $instance]
  foreach {pin net} $pins {
    eco_connect $cell $pin $net
  }
}

# move the released pins
foreach {instance pin old new} $released_rewiring {
  set cell [eco_cell $instance]
  eco_expect $cell $pin $old
  eco_connect $cell $pin $new
}

# released nets routed again beside the change
eco_reroute _03987_ "its Metal2 wire covers the access of the tie net spare_g02_low4 to spare_g02_xor1"
eco_reroute _07023_ "its Metal2 wire covers the output of spare_registers_inv2"
