Abingdon-DEMOD spare cells of release 1.3
=========================================

.. Generated at commit e27b07b by that commit's eco/spare_use.tcl (make eco-spares-list) from
   build/eco/finish/demod_chip.odb, and no longer regenerated. Do not edit.

This list describes release 1.3 as it was built at commit e27b07b: the spare cells of layout
route-6 that the metal change of release 1.3 takes into use, with their pins and nets. From
release 1.4 on, the same logic is built from the sources, so the list is kept as the record of
the part in the field and is not regenerated. To rebuild it, check out commit e27b07b and run
``make eco-spares-list`` there.

STATUS[5] BIST_DONE, its clear and its event
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Spare cell
     - Cell
     - Pins and nets
   * - ``spare_g02_flop0``
     - sg13g2_dfrbp_1
     - RESET_B ``net8620``, D ``eco_bist_done_seen_scan``, Q ``u_core.u_reg_file.bist_done_seen``, CLK ``clknet_leaf_162__00661_``
   * - ``spare_g02_inv0``
     - sg13g2_inv_2
     - Y ``eco_bist_done_n``, A ``u_core.u_mem_bist.done``
   * - ``spare_g02_mux0``
     - sg13g2_mux2_1
     - A0 ``u_core.u_mem_bist.done``, A1 ``u_core.u_reg_file.status[5]``, S ``net7151``, X ``eco_bist_done_seen_scan``
   * - ``spare_g02_nor0``
     - sg13g2_nor2_2
     - A ``eco_bist_done_n``, B ``u_core.u_reg_file.bist_done_seen``, Y ``eco_bist_done_event``
   * - ``spare_registers_flop0``
     - sg13g2_dfrbp_1
     - RESET_B ``net8616``, D ``eco_status5_scan``, Q ``u_core.u_reg_file.status[5]``, Q_N ``eco_status5_n``, CLK ``clknet_leaf_242__00661_``
   * - ``spare_registers_inv0``
     - sg13g2_inv_2
     - Y ``eco_wr_data5_n``, A ``u_core.u_spi_slave.wr_data[5]``
   * - ``spare_registers_inv1``
     - sg13g2_inv_2
     - Y ``eco_status5_next``, A ``eco_status5_next_n``
   * - ``spare_registers_mux0``
     - sg13g2_mux2_1
     - A0 ``eco_status5_next``, A1 ``u_core.u_reg_file.irq_enable[5]``, S ``net829``, X ``eco_status5_scan``
   * - ``spare_registers_nor0``
     - sg13g2_nor2_2
     - A ``_26662_``, B ``eco_wr_data5_n``, Y ``eco_status5_clear``
   * - ``spare_registers_nor1``
     - sg13g2_nor2_2
     - A ``eco_status5_n``, B ``eco_status5_clear``, Y ``eco_status5_keep``
   * - ``spare_registers_nor2``
     - sg13g2_nor2_2
     - A ``eco_bist_done_event``, B ``eco_status5_keep``, Y ``eco_status5_next_n``

IRQ_ENABLE[5]
^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Spare cell
     - Cell
     - Pins and nets
   * - ``spare_g07_flop0``
     - sg13g2_dfrbp_1
     - RESET_B ``net8647``, D ``eco_irq_enable5_scan``, Q ``u_core.u_reg_file.irq_enable[5]``, Q_N ``eco_irq_enable5_n``, CLK ``clknet_leaf_260__00661_``
   * - ``spare_g07_mux0``
     - sg13g2_mux2_1
     - A0 ``u_core.u_reg_file.irq_enable[5]``, A1 ``u_core.u_spi_slave.wr_data[5]``, S ``_26713_``, X ``eco_irq_enable5_next``
   * - ``spare_g07_mux1``
     - sg13g2_mux2_1
     - A0 ``eco_irq_enable5_next``, A1 ``u_core.u_reg_file.bist_mask_high[0]``, S ``net882``, X ``eco_irq_enable5_scan``

irq with bit 5
^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Spare cell
     - Cell
     - Pins and nets
   * - ``spare_registers_mux1``
     - sg13g2_mux2_1
     - A0 ``eco_irq_event5``, A1 ``_28883_``, S ``_28883_``, X ``eco_irq_next``
   * - ``spare_registers_nor3``
     - sg13g2_nor2_2
     - A ``eco_status5_n``, B ``eco_irq_enable5_n``, Y ``eco_irq_event5``

read of STATUS[5] and IRQ_ENABLE[5]
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Spare cell
     - Cell
     - Pins and nets
   * - ``spare_registers_inv2``
     - sg13g2_inv_2
     - Y ``eco_read5_new_n``, A ``eco_read5_new``
   * - ``spare_registers_inv3``
     - sg13g2_inv_2
     - Y ``eco_read5_old_n``, A ``_26616_``
   * - ``spare_registers_nand0``
     - sg13g2_nand2_2
     - Y ``eco_read5_enable_n``, A ``_26527_``, B ``u_core.u_reg_file.irq_enable[5]``
   * - ``spare_registers_nand1``
     - sg13g2_nand2_2
     - Y ``eco_read5_status_n``, A ``_26541_``, B ``u_core.u_reg_file.status[5]``
   * - ``spare_registers_nand2``
     - sg13g2_nand2_2
     - Y ``eco_read5_new``, A ``eco_read5_enable_n``, B ``eco_read5_status_n``
   * - ``spare_registers_nand3``
     - sg13g2_nand2_2
     - Y ``eco_read5_value``, A ``eco_read5_old_n``, B ``eco_read5_new_n``

REVISION at 0x12
^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Spare cell
     - Cell
     - Pins and nets
   * - ``spare_g02_mux1``
     - sg13g2_mux2_1
     - A0 ``u_core.u_spi_slave.rd_addr[1]``, A1 ``spare_g02_low3``, S ``u_core.u_spi_slave.rd_addr[0]``, X ``eco_revision_address_low``
   * - ``spare_g02_mux2``
     - sg13g2_mux2_1
     - A0 ``eco_revision_hit``, A1 ``_26567_``, S ``_26567_``, X ``eco_read0_value``
   * - ``spare_g02_nand0``
     - sg13g2_nand2_2
     - Y ``eco_revision_address_high_n``, A ``_26519_``, B ``_26523_``
   * - ``spare_g02_nand1``
     - sg13g2_nand2_2
     - Y ``eco_revision_address_mid_n``, A ``eco_revision_address_low``, B ``u_core.u_spi_slave.rd_addr[4]``
   * - ``spare_g02_nor1``
     - sg13g2_nor2_2
     - A ``eco_revision_address_high_n``, B ``eco_revision_address_mid_n``, Y ``eco_revision_hit``

Spare cells left in the groups that the change uses, ties aside:

- registers: 3 buf, 1 mux, 2 xor
- g07: 3 buf, 4 inv, 1 mux, 4 nand, 4 nor, 2 xor
- g02: 3 buf, 3 inv, 2 nand, 2 nor, 2 xor
