Power on the workload, layout route-7
=====================================

This record gives the power of the finished layout on the testbench's ``workload`` run, a 16QAM
slot from reset at the link peak, split by unit, by kind of cell and by clock gate. Release 1.4
changes nothing for power, so it serves as the starting point of the power-recovery release that
follows it, and it ends with a recovery target for that release. The tables below name the run
and the layout they come from. ``make power-record`` writes them, and you refresh them by
running it again on the final layout. ``POWER_LAYOUT`` and ``POWER_RUN`` name the layout and the
run in the tables (route-7 and power-1 unless you give them). The target took 24 min 6 s on
route-7 in run power-c6, beside the release's sign-off and the extra DRC rules, all but about a
minute of it in the workload run, and it reruns only the stages whose inputs changed.

The route-7 tables come from run power-c6, ``make power-record POWER_RUN=power-c6`` on the
final layout route-7-c5 as commit 17ac5b0 builds it, whose GDS (sha256 36ec945e...3b2a) run
clean6 signed off. Run power-c5, on an identical build of the same layout, gave the same
39.874 mW in 35 min 44 s. An earlier run, power-route7, on a trial build of route-7 before the
clock closure, gave 39.747 mW.

How the figures are made
------------------------

The workload run is the one that sign-off takes its power from. Its ``[power]`` settings are
left at their defaults, so the whole run counts, at the first clock's period of 11.76 ns.
``make power-record`` builds the testbench with the finished netlist in the simulator's compiled
mode, with the testbench's own pad, clock gate and SRAM models and with the other cells' logic
taken from the typical Liberty. The run must print BENCH PASS and no failure, and its SAIF holds every pin
of the netlist. OpenROAD then reads the routed database, the extracted parasitics, the
functional constraints and the typical corner of cells, pads and SRAMs, annotates the SAIF and
runs ``report_power``. No pin is left unannotated. ``flow/power_summary.py`` sorts each
instance's power into the tables.

These rules apply to the tables:

- The groups of the first table are ``report_power``'s own. The unit table uses the record's
  own classes. The clock tree holds the clock gates and every buffer, inverter and clock
  multiplexer between a register's clock pin and its pad, traced through the functional input
  of each multiplexer.
- A cell is counted in the unit that its name places it in under ``u_core``. Synthesis, repair
  and clock buffer cells carry no such name, and each is counted in the unit of the nearest named
  cell that its output reaches. A cell that feeds several units at the same depth goes to the
  one with the most pins there, so the root buffers of a clock tree are counted whole in one
  unit. Fill and decap cells are listed as physical cells. The spare cells, whose flops are
  clocked, have a row of their own.
- A gate's enable share is the share of core clock pulses at its ``CLK`` that reached its
  ``GCLK``. The flops behind a gate are those whose clock pin reaches it first.
- A flop that no gate holds is one whose clock pin reaches its pad with no gate on the way.

The total agrees with the power figure that sign-off recorded for route-6 in run clean4 (39.69
mW, against 39.669 mW from run power-route6 on the same layout), whose activity comes from the
same testbench run. Two builds of route-6's run gave the same SAIF and the same instance table
byte for byte.

Figures
-------

.. Tables written by make power-record (flow/power_summary.py) from here to the end marker.

These tables come from run power-c6 on layout route-7: the testbench's workload run on the finished netlist, 2600.2 us or 221,110 core clock cycles, at the typical corner with the extracted parasitics. report_power gives 39.874 mW.

Power by group
~~~~~~~~~~~~~~

The groups are report_power's own (mW).

+---------------+----------+-----------+---------+--------+--------+
| Group         | Internal | Switching | Leakage | Total  | Share  |
+===============+==========+===========+=========+========+========+
| Sequential    | 11.438   | 0.575     | 0.005   | 12.018 | 30.1%  |
+---------------+----------+-----------+---------+--------+--------+
| Combinational | 0.858    | 1.849     | 0.005   | 2.711  | 6.8%   |
+---------------+----------+-----------+---------+--------+--------+
| Clock         | 2.795    | 3.013     | 0.034   | 5.842  | 14.7%  |
+---------------+----------+-----------+---------+--------+--------+
| Macro         | 2.161    | 0.000     | 0.011   | 2.172  | 5.4%   |
+---------------+----------+-----------+---------+--------+--------+
| Pad           | 2.067    | 15.064    | 0.000   | 17.131 | 43.0%  |
+---------------+----------+-----------+---------+--------+--------+
| Total         | 19.319   | 20.501    | 0.054   | 39.874 | 100.0% |
+---------------+----------+-----------+---------+--------+--------+

Power by unit
~~~~~~~~~~~~~

A cell is counted in the unit that its name places it in under ``u_core``. A cell without one (synthesis and repair cells, clock buffers) is counted in the unit of the nearest named cell that its output reaches. The clock tree holds the clock gates and every buffer, inverter and clock multiplexer between a clock pin and its pad (mW).

+-------------------+------------+------------+---------------+--------+--------+--------+
| Unit              | Sequential | Clock tree | Combinational | Macros | Pads   | Total  |
+===================+============+============+===============+========+========+========+
| pad ring          | 0.000      | 0.029      | 0.061         | 0.000  | 17.131 | 17.221 |
+-------------------+------------+------------+---------------+--------+--------+--------+
| u_deinterleaver   | 5.433      | 2.440      | 0.402         | 1.099  | 0.000  | 9.374  |
+-------------------+------------+------------+---------------+--------+--------+--------+
| u_symbol_buffer   | 0.765      | 0.524      | 0.307         | 0.974  | 0.000  | 2.570  |
+-------------------+------------+------------+---------------+--------+--------+--------+
| u_freq_interp     | 1.266      | 0.445      | 0.677         | 0.000  | 0.000  | 2.388  |
+-------------------+------------+------------+---------------+--------+--------+--------+
| u_equalizer       | 0.883      | 0.303      | 0.759         | 0.000  | 0.000  | 1.946  |
+-------------------+------------+------------+---------------+--------+--------+--------+
| u_pilot_estimator | 0.779      | 0.521      | 0.069         | 0.099  | 0.000  | 1.467  |
+-------------------+------------+------------+---------------+--------+--------+--------+
| u_link_fifo       | 0.747      | 0.283      | 0.127         | 0.000  | 0.000  | 1.157  |
+-------------------+------------+------------+---------------+--------+--------+--------+
| u_sorter          | 0.577      | 0.229      | 0.150         | 0.000  | 0.000  | 0.956  |
+-------------------+------------+------------+---------------+--------+--------+--------+
| u_link_rx         | 0.568      | 0.281      | 0.090         | 0.000  | 0.000  | 0.938  |
+-------------------+------------+------------+---------------+--------+--------+--------+
| u_demapper        | 0.313      | 0.140      | 0.100         | 0.000  | 0.000  | 0.553  |
+-------------------+------------+------------+---------------+--------+--------+--------+
| u_mem_bist        | 0.288      | 0.177      | 0.000         | 0.000  | 0.000  | 0.465  |
+-------------------+------------+------------+---------------+--------+--------+--------+
| u_reg_file        | 0.233      | 0.134      | 0.000         | 0.000  | 0.000  | 0.367  |
+-------------------+------------+------------+---------------+--------+--------+--------+
| spare cells       | 0.099      | 0.050      | 0.000         | 0.000  | 0.000  | 0.149  |
+-------------------+------------+------------+---------------+--------+--------+--------+
| u_llr_tx          | 0.038      | 0.082      | 0.010         | 0.000  | 0.000  | 0.130  |
+-------------------+------------+------------+---------------+--------+--------+--------+
| u_link_clock_mux  | 0.000      | 0.071      | 0.024         | 0.000  | 0.000  | 0.095  |
+-------------------+------------+------------+---------------+--------+--------+--------+
| physical cells    | 0.000      | 0.000      | 0.033         | 0.000  | 0.000  | 0.033  |
+-------------------+------------+------------+---------------+--------+--------+--------+
| u_ctrl            | 0.026      | 0.000      | 0.000         | 0.000  | 0.000  | 0.026  |
+-------------------+------------+------------+---------------+--------+--------+--------+
| u_spi_clock_mux   | 0.000      | 0.009      | 0.015         | 0.000  | 0.000  | 0.024  |
+-------------------+------------+------------+---------------+--------+--------+--------+
| no unit           | 0.000      | 0.000      | 0.012         | 0.000  | 0.000  | 0.012  |
+-------------------+------------+------------+---------------+--------+--------+--------+
| u_spi_slave       | 0.001      | 0.000      | 0.000         | 0.000  | 0.000  | 0.002  |
+-------------------+------------+------------+---------------+--------+--------+--------+
| Total             | 12.018     | 5.719      | 2.835         | 2.172  | 17.131 | 39.874 |
+-------------------+------------+------------+---------------+--------+--------+--------+

Clock gates
~~~~~~~~~~~

The enable share is the share of core clock pulses that a gate passed. The power is that of the gate and the flops behind it (mW).

+-----------------------------------------------------------------+-------------------+-------+-------------+-------+
| Clock gate                                                      | Unit              | Flops | Enabled (%) | Power |
+=================================================================+===================+=======+=============+=======+
| u_core.u_deinterleaver.gen_candidate[0].u_clock_gate.u_cell     | u_deinterleaver   | 19    | 3.9         | 0.007 |
+-----------------------------------------------------------------+-------------------+-------+-------------+-------+
| u_core.u_deinterleaver.gen_candidate[1].u_clock_gate.u_cell     | u_deinterleaver   | 19    | 3.9         | 0.007 |
+-----------------------------------------------------------------+-------------------+-------+-------------+-------+
| u_core.u_deinterleaver.gen_candidate[2].u_clock_gate.u_cell     | u_deinterleaver   | 19    | 3.9         | 0.007 |
+-----------------------------------------------------------------+-------------------+-------+-------------+-------+
| u_core.u_deinterleaver.gen_candidate[3].u_clock_gate.u_cell     | u_deinterleaver   | 19    | 3.9         | 0.008 |
+-----------------------------------------------------------------+-------------------+-------+-------------+-------+
| u_core.u_deinterleaver.gen_llr[0].u_clock_gate.u_cell           | u_deinterleaver   | 17    | 1.0         | 0.011 |
+-----------------------------------------------------------------+-------------------+-------+-------------+-------+
| u_core.u_deinterleaver.gen_llr[10].u_clock_gate.u_cell          | u_deinterleaver   | 17    | 1.0         | 0.011 |
+-----------------------------------------------------------------+-------------------+-------+-------------+-------+
| u_core.u_deinterleaver.gen_llr[11].u_clock_gate.u_cell          | u_deinterleaver   | 17    | 1.0         | 0.011 |
+-----------------------------------------------------------------+-------------------+-------+-------------+-------+
| u_core.u_deinterleaver.gen_llr[12].u_clock_gate.u_cell          | u_deinterleaver   | 17    | 1.0         | 0.011 |
+-----------------------------------------------------------------+-------------------+-------+-------------+-------+
| u_core.u_deinterleaver.gen_llr[13].u_clock_gate.u_cell          | u_deinterleaver   | 17    | 1.0         | 0.011 |
+-----------------------------------------------------------------+-------------------+-------+-------------+-------+
| u_core.u_deinterleaver.gen_llr[14].u_clock_gate.u_cell          | u_deinterleaver   | 17    | 1.0         | 0.011 |
+-----------------------------------------------------------------+-------------------+-------+-------------+-------+
| u_core.u_deinterleaver.gen_llr[15].u_clock_gate.u_cell          | u_deinterleaver   | 17    | 1.0         | 0.012 |
+-----------------------------------------------------------------+-------------------+-------+-------------+-------+
| u_core.u_deinterleaver.gen_llr[1].u_clock_gate.u_cell           | u_deinterleaver   | 17    | 1.0         | 0.011 |
+-----------------------------------------------------------------+-------------------+-------+-------------+-------+
| u_core.u_deinterleaver.gen_llr[2].u_clock_gate.u_cell           | u_deinterleaver   | 17    | 1.0         | 0.011 |
+-----------------------------------------------------------------+-------------------+-------+-------------+-------+
| u_core.u_deinterleaver.gen_llr[3].u_clock_gate.u_cell           | u_deinterleaver   | 17    | 1.0         | 0.011 |
+-----------------------------------------------------------------+-------------------+-------+-------------+-------+
| u_core.u_deinterleaver.gen_llr[4].u_clock_gate.u_cell           | u_deinterleaver   | 17    | 1.0         | 0.011 |
+-----------------------------------------------------------------+-------------------+-------+-------------+-------+
| u_core.u_deinterleaver.gen_llr[5].u_clock_gate.u_cell           | u_deinterleaver   | 17    | 1.0         | 0.011 |
+-----------------------------------------------------------------+-------------------+-------+-------------+-------+
| u_core.u_deinterleaver.gen_llr[6].u_clock_gate.u_cell           | u_deinterleaver   | 17    | 1.0         | 0.011 |
+-----------------------------------------------------------------+-------------------+-------+-------------+-------+
| u_core.u_deinterleaver.gen_llr[7].u_clock_gate.u_cell           | u_deinterleaver   | 17    | 1.0         | 0.011 |
+-----------------------------------------------------------------+-------------------+-------+-------------+-------+
| u_core.u_deinterleaver.gen_llr[8].u_clock_gate.u_cell           | u_deinterleaver   | 17    | 1.0         | 0.011 |
+-----------------------------------------------------------------+-------------------+-------+-------------+-------+
| u_core.u_deinterleaver.gen_llr[9].u_clock_gate.u_cell           | u_deinterleaver   | 17    | 1.0         | 0.011 |
+-----------------------------------------------------------------+-------------------+-------+-------------+-------+
| u_core.u_deinterleaver.gen_queue[0].u_clock_gate.u_cell         | u_deinterleaver   | 48    | 5.9         | 0.023 |
+-----------------------------------------------------------------+-------------------+-------+-------------+-------+
| u_core.u_deinterleaver.gen_queue[1].u_clock_gate.u_cell         | u_deinterleaver   | 48    | 5.9         | 0.024 |
+-----------------------------------------------------------------+-------------------+-------+-------------+-------+
| u_core.u_deinterleaver.gen_queue[2].u_clock_gate.u_cell         | u_deinterleaver   | 48    | 5.9         | 0.024 |
+-----------------------------------------------------------------+-------------------+-------+-------------+-------+
| u_core.u_deinterleaver.gen_queue[3].u_clock_gate.u_cell         | u_deinterleaver   | 48    | 5.9         | 0.024 |
+-----------------------------------------------------------------+-------------------+-------+-------------+-------+
| u_core.u_demapper.u_output_gate.u_cell                          | u_demapper        | 20    | 23.6        | 0.037 |
+-----------------------------------------------------------------+-------------------+-------+-------------+-------+
| u_core.u_demapper.u_stage_gate.u_cell                           | u_demapper        | 137   | 23.6        | 0.219 |
+-----------------------------------------------------------------+-------------------+-------+-------------+-------+
| u_core.u_equalizer.u_multiply_gate.u_cell                       | u_equalizer       | 307   | 23.6        | 0.467 |
+-----------------------------------------------------------------+-------------------+-------+-------------+-------+
| u_core.u_equalizer.u_output_gate.u_cell                         | u_equalizer       | 100   | 23.6        | 0.152 |
+-----------------------------------------------------------------+-------------------+-------+-------------+-------+
| u_core.u_equalizer.u_prepare_gate.u_cell                        | u_equalizer       | 183   | 23.6        | 0.261 |
+-----------------------------------------------------------------+-------------------+-------+-------------+-------+
| u_core.u_freq_interp.g_entry[0].u_gate.u_cell                   | u_freq_interp     | 65    | 11.8        | 0.060 |
+-----------------------------------------------------------------+-------------------+-------+-------------+-------+
| u_core.u_freq_interp.g_entry[1].u_gate.u_cell                   | u_freq_interp     | 65    | 11.8        | 0.058 |
+-----------------------------------------------------------------+-------------------+-------+-------------+-------+
| u_core.u_freq_interp.u_hold_gate.u_cell                         | u_freq_interp     | 144   | 3.5         | 0.029 |
+-----------------------------------------------------------------+-------------------+-------+-------------+-------+
| u_core.u_freq_interp.u_output_gate.u_cell                       | u_freq_interp     | 119   | 23.6        | 0.177 |
+-----------------------------------------------------------------+-------------------+-------+-------------+-------+
| u_core.u_freq_interp.u_stage_gate.u_cell                        | u_freq_interp     | 471   | 23.6        | 0.638 |
+-----------------------------------------------------------------+-------------------+-------+-------------+-------+
| u_core.u_freq_interp.u_top_gate.u_cell                          | u_freq_interp     | 64    | 6.9         | 0.030 |
+-----------------------------------------------------------------+-------------------+-------+-------------+-------+
| u_core.u_freq_interp.u_window_gate.u_cell                       | u_freq_interp     | 256   | 7.0         | 0.101 |
+-----------------------------------------------------------------+-------------------+-------+-------------+-------+
| u_core.u_link_fifo.g_row[0].u_row_gate.u_cell                   | u_link_fifo       | 50    | 1.6         | 0.031 |
+-----------------------------------------------------------------+-------------------+-------+-------------+-------+
| u_core.u_link_fifo.g_row[10].u_row_gate.u_cell                  | u_link_fifo       | 50    | 1.6         | 0.030 |
+-----------------------------------------------------------------+-------------------+-------+-------------+-------+
| u_core.u_link_fifo.g_row[11].u_row_gate.u_cell                  | u_link_fifo       | 50    | 1.6         | 0.031 |
+-----------------------------------------------------------------+-------------------+-------+-------------+-------+
| u_core.u_link_fifo.g_row[12].u_row_gate.u_cell                  | u_link_fifo       | 50    | 1.6         | 0.030 |
+-----------------------------------------------------------------+-------------------+-------+-------------+-------+
| u_core.u_link_fifo.g_row[13].u_row_gate.u_cell                  | u_link_fifo       | 50    | 1.6         | 0.030 |
+-----------------------------------------------------------------+-------------------+-------+-------------+-------+
| u_core.u_link_fifo.g_row[14].u_row_gate.u_cell                  | u_link_fifo       | 50    | 1.6         | 0.030 |
+-----------------------------------------------------------------+-------------------+-------+-------------+-------+
| u_core.u_link_fifo.g_row[15].u_row_gate.u_cell                  | u_link_fifo       | 50    | 1.6         | 0.030 |
+-----------------------------------------------------------------+-------------------+-------+-------------+-------+
| u_core.u_link_fifo.g_row[1].u_row_gate.u_cell                   | u_link_fifo       | 50    | 1.6         | 0.030 |
+-----------------------------------------------------------------+-------------------+-------+-------------+-------+
| u_core.u_link_fifo.g_row[2].u_row_gate.u_cell                   | u_link_fifo       | 50    | 1.6         | 0.030 |
+-----------------------------------------------------------------+-------------------+-------+-------------+-------+
| u_core.u_link_fifo.g_row[3].u_row_gate.u_cell                   | u_link_fifo       | 50    | 1.6         | 0.030 |
+-----------------------------------------------------------------+-------------------+-------+-------------+-------+
| u_core.u_link_fifo.g_row[4].u_row_gate.u_cell                   | u_link_fifo       | 50    | 1.6         | 0.030 |
+-----------------------------------------------------------------+-------------------+-------+-------------+-------+
| u_core.u_link_fifo.g_row[5].u_row_gate.u_cell                   | u_link_fifo       | 50    | 1.6         | 0.030 |
+-----------------------------------------------------------------+-------------------+-------+-------------+-------+
| u_core.u_link_fifo.g_row[6].u_row_gate.u_cell                   | u_link_fifo       | 50    | 1.6         | 0.030 |
+-----------------------------------------------------------------+-------------------+-------+-------------+-------+
| u_core.u_link_fifo.g_row[7].u_row_gate.u_cell                   | u_link_fifo       | 50    | 1.6         | 0.030 |
+-----------------------------------------------------------------+-------------------+-------+-------------+-------+
| u_core.u_link_fifo.g_row[8].u_row_gate.u_cell                   | u_link_fifo       | 50    | 1.6         | 0.030 |
+-----------------------------------------------------------------+-------------------+-------+-------------+-------+
| u_core.u_link_fifo.g_row[9].u_row_gate.u_cell                   | u_link_fifo       | 50    | 1.6         | 0.030 |
+-----------------------------------------------------------------+-------------------+-------+-------------+-------+
| u_core.u_link_fifo.u_output_gate.u_cell                         | u_link_fifo       | 50    | 29.2        | 0.129 |
+-----------------------------------------------------------------+-------------------+-------+-------------+-------+
| u_core.u_link_rx.u_output_gate.u_cell                           | u_link_rx         | 50    | 24.9        | 0.174 |
+-----------------------------------------------------------------+-------------------+-------+-------------+-------+
| u_core.u_link_rx.u_partial_gate.u_cell                          | u_link_rx         | 36    | 99.4        | 0.259 |
+-----------------------------------------------------------------+-------------------+-------+-------------+-------+
| u_core.u_pilot_estimator.u_grid_fifo.g_row[0].u_row_gate.u_cell | u_pilot_estimator | 132   | 0.0         | 0.019 |
+-----------------------------------------------------------------+-------------------+-------+-------------+-------+
| u_core.u_pilot_estimator.u_grid_fifo.g_row[1].u_row_gate.u_cell | u_pilot_estimator | 132   | 0.0         | 0.019 |
+-----------------------------------------------------------------+-------------------+-------+-------------+-------+
| u_core.u_pilot_estimator.u_grid_fifo.g_row[2].u_row_gate.u_cell | u_pilot_estimator | 132   | 0.0         | 0.019 |
+-----------------------------------------------------------------+-------------------+-------+-------------+-------+
| u_core.u_pilot_estimator.u_grid_fifo.u_head_gate.u_cell         | u_pilot_estimator | 132   | 3.5         | 0.036 |
+-----------------------------------------------------------------+-------------------+-------+-------------+-------+
| u_core.u_pilot_estimator.u_step_gate.u_cell                     | u_pilot_estimator | 68    | 3.6         | 0.020 |
+-----------------------------------------------------------------+-------------------+-------+-------------+-------+
| u_core.u_pilot_estimator.u_updated_gate.u_cell                  | u_pilot_estimator | 64    | 3.6         | 0.017 |
+-----------------------------------------------------------------+-------------------+-------+-------------+-------+
| u_core.u_pilot_estimator.u_word_gate.u_cell                     | u_pilot_estimator | 128   | 3.6         | 0.027 |
+-----------------------------------------------------------------+-------------------+-------+-------------+-------+
| u_core.u_pilot_estimator.u_y_gate.u_cell                        | u_pilot_estimator | 52    | 3.6         | 0.015 |
+-----------------------------------------------------------------+-------------------+-------+-------------+-------+
| u_core.u_sorter.u_value_gate.u_cell                             | u_sorter          | 52    | 3.7         | 0.059 |
+-----------------------------------------------------------------+-------------------+-------+-------------+-------+
| u_core.u_sorter.u_word_gate.u_cell                              | u_sorter          | 64    | 24.8        | 0.119 |
+-----------------------------------------------------------------+-------------------+-------+-------------+-------+
| u_core.u_symbol_buffer.u_output_fifo.g_row[0].u_row_gate.u_cell | u_symbol_buffer   | 64    | 3.5         | 0.037 |
+-----------------------------------------------------------------+-------------------+-------+-------------+-------+
| u_core.u_symbol_buffer.u_output_fifo.g_row[1].u_row_gate.u_cell | u_symbol_buffer   | 64    | 3.5         | 0.035 |
+-----------------------------------------------------------------+-------------------+-------+-------------+-------+
| u_core.u_symbol_buffer.u_output_fifo.u_head_gate.u_cell         | u_symbol_buffer   | 64    | 23.6        | 0.095 |
+-----------------------------------------------------------------+-------------------+-------+-------------+-------+
| u_core.u_symbol_buffer.u_pending_gate.u_cell                    | u_symbol_buffer   | 64    | 24.8        | 0.101 |
+-----------------------------------------------------------------+-------------------+-------+-------------+-------+

Flops that no gate holds
~~~~~~~~~~~~~~~~~~~~~~~~

+-------------------+-------+---------+--------------------+
| Unit              | Flops | Ungated | Ungated power (mW) |
+===================+=======+=========+====================+
| u_deinterleaver   | 2001  | 1461    | 5.172              |
+-------------------+-------+---------+--------------------+
| u_pilot_estimator | 1030  | 190     | 0.620              |
+-------------------+-------+---------+--------------------+
| u_symbol_buffer   | 401   | 145     | 0.507              |
+-------------------+-------+---------+--------------------+
| u_sorter          | 241   | 125     | 0.405              |
+-------------------+-------+---------+--------------------+
| u_mem_bist        | 79    | 79      | 0.288              |
+-------------------+-------+---------+--------------------+
| u_reg_file        | 64    | 64      | 0.233              |
+-------------------+-------+---------+--------------------+
| u_freq_interp     | 1241  | 57      | 0.188              |
+-------------------+-------+---------+--------------------+
| u_spi_slave       | 52    | 52      | 0.001              |
+-------------------+-------+---------+--------------------+
| u_link_fifo       | 897   | 47      | 0.170              |
+-------------------+-------+---------+--------------------+
| spare cells       | 22    | 22      | 0.099              |
+-------------------+-------+---------+--------------------+
| u_demapper        | 177   | 20      | 0.062              |
+-------------------+-------+---------+--------------------+
| u_link_rx         | 105   | 19      | 0.145              |
+-------------------+-------+---------+--------------------+
| u_llr_tx          | 10    | 10      | 0.038              |
+-------------------+-------+---------+--------------------+
| u_ctrl            | 7     | 7       | 0.026              |
+-------------------+-------+---------+--------------------+
| u_equalizer       | 593   | 3       | 0.010              |
+-------------------+-------+---------+--------------------+
| Total             | 6920  | 2301    | 7.965              |
+-------------------+-------+---------+--------------------+

SRAM macros
~~~~~~~~~~~

The shares are of the workload's time with each enable high. Idle enabled is the share of A_MEN beyond A_REN and A_WEN together, the most that the macro can be enabled with neither a read nor a write.

+-------------------------------------------------------------+---------+-----------+-----------+-----------+------------------+------------+
| Macro                                                       | Size    | A_MEN (%) | A_REN (%) | A_WEN (%) | Idle enabled (%) | Power (mW) |
+=============================================================+=========+===========+===========+===========+==================+============+
| u_core.u_deinterleaver.u_bank_crossbar.u_dint_bank0.u_macro | 2048x64 | 7.8       | 3.1       | 4.7       | 0.0              | 0.220      |
+-------------------------------------------------------------+---------+-----------+-----------+-----------+------------------+------------+
| u_core.u_deinterleaver.u_bank_crossbar.u_dint_bank1.u_macro | 2048x64 | 7.9       | 3.1       | 4.7       | 0.0              | 0.220      |
+-------------------------------------------------------------+---------+-----------+-----------+-----------+------------------+------------+
| u_core.u_deinterleaver.u_bank_crossbar.u_dint_bank2.u_macro | 2048x64 | 7.9       | 3.1       | 4.7       | 0.0              | 0.220      |
+-------------------------------------------------------------+---------+-----------+-----------+-----------+------------------+------------+
| u_core.u_deinterleaver.u_bank_crossbar.u_dint_bank3.u_macro | 2048x64 | 7.8       | 3.1       | 4.7       | 0.0              | 0.220      |
+-------------------------------------------------------------+---------+-----------+-----------+-----------+------------------+------------+
| u_core.u_deinterleaver.u_bank_crossbar.u_dint_bank4.u_macro | 2048x64 | 7.8       | 3.1       | 4.7       | 0.0              | 0.220      |
+-------------------------------------------------------------+---------+-----------+-----------+-----------+------------------+------------+
| u_core.u_pilot_estimator.u_pilot_hist0.u_macro              | 512x64  | 7.3       | 3.6       | 3.6       | 0.0              | 0.050      |
+-------------------------------------------------------------+---------+-----------+-----------+-----------+------------------+------------+
| u_core.u_pilot_estimator.u_pilot_hist1.u_macro              | 512x64  | 7.3       | 3.6       | 3.6       | 0.0              | 0.049      |
+-------------------------------------------------------------+---------+-----------+-----------+-----------+------------------+------------+
| u_core.u_symbol_buffer.u_symbol_buf0.u_macro                | 1024x64 | 16.1      | 7.9       | 8.3       | 0.0              | 0.325      |
+-------------------------------------------------------------+---------+-----------+-----------+-----------+------------------+------------+
| u_core.u_symbol_buffer.u_symbol_buf1.u_macro                | 1024x64 | 16.1      | 7.9       | 8.3       | 0.0              | 0.325      |
+-------------------------------------------------------------+---------+-----------+-----------+-----------+------------------+------------+
| u_core.u_symbol_buffer.u_symbol_buf2.u_macro                | 1024x64 | 16.1      | 7.9       | 8.3       | 0.0              | 0.325      |
+-------------------------------------------------------------+---------+-----------+-----------+-----------+------------------+------------+

LLR pads
~~~~~~~~

Toggles are counted per core clock cycle at the pad's core input. The eleven pads take 17.068 mW.

+-----------------------+---------------------+---------+---------------+----------------+------------+
| Pad                   | Cell                | Toggles | Internal (mW) | Switching (mW) | Total (mW) |
+=======================+=====================+=========+===============+================+============+
| u_pad_llr_block_start | sg13g2_IOPadOut16mA | 0.000   | 0.000         | 0.000          | 0.000      |
+-----------------------+---------------------+---------+---------------+----------------+------------+
| u_pad_llr_clk         | sg13g2_IOPadOut16mA | 2.000   | 1.258         | 9.260          | 10.518     |
+-----------------------+---------------------+---------+---------------+----------------+------------+
| u_pad_llr_data_0      | sg13g2_IOPadOut16mA | 0.151   | 0.095         | 0.701          | 0.796      |
+-----------------------+---------------------+---------+---------------+----------------+------------+
| u_pad_llr_data_1      | sg13g2_IOPadOut16mA | 0.155   | 0.097         | 0.719          | 0.817      |
+-----------------------+---------------------+---------+---------------+----------------+------------+
| u_pad_llr_data_2      | sg13g2_IOPadOut16mA | 0.158   | 0.099         | 0.733          | 0.833      |
+-----------------------+---------------------+---------+---------------+----------------+------------+
| u_pad_llr_data_3      | sg13g2_IOPadOut16mA | 0.157   | 0.099         | 0.727          | 0.825      |
+-----------------------+---------------------+---------+---------------+----------------+------------+
| u_pad_llr_data_4      | sg13g2_IOPadOut16mA | 0.152   | 0.096         | 0.706          | 0.802      |
+-----------------------+---------------------+---------+---------------+----------------+------------+
| u_pad_llr_data_5      | sg13g2_IOPadOut16mA | 0.157   | 0.099         | 0.728          | 0.827      |
+-----------------------+---------------------+---------+---------------+----------------+------------+
| u_pad_llr_data_6      | sg13g2_IOPadOut16mA | 0.157   | 0.099         | 0.727          | 0.826      |
+-----------------------+---------------------+---------+---------------+----------------+------------+
| u_pad_llr_data_7      | sg13g2_IOPadOut16mA | 0.156   | 0.098         | 0.725          | 0.823      |
+-----------------------+---------------------+---------+---------------+----------------+------------+
| u_pad_llr_valid       | sg13g2_IOPadOut16mA | 0.000   | 0.000         | 0.000          | 0.000      |
+-----------------------+---------------------+---------+---------------+----------------+------------+

Register groups for new clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The twenty ungated groups on the core clock with the largest estimated saving. The toggle share is the most that any flop of the group toggles per cycle.

+------------------------------------------------------------+-------+---------+----------------+-------------+
| Register group                                             | Flops | Toggles | Assumed enable | Saving (mW) |
+============================================================+=======+=========+================+=============+
| u_core.u_deinterleaver.u_bank_crossbar.bank_dout_q[3]      | 64    | 0.016   | 0.025          | 0.206       |
+------------------------------------------------------------+-------+---------+----------------+-------------+
| u_core.u_deinterleaver.u_bank_crossbar.bank_dout_q[1]      | 64    | 0.016   | 0.025          | 0.206       |
+------------------------------------------------------------+-------+---------+----------------+-------------+
| u_core.u_deinterleaver.u_bank_crossbar.bank_dout_q[0]      | 64    | 0.016   | 0.024          | 0.203       |
+------------------------------------------------------------+-------+---------+----------------+-------------+
| u_core.u_deinterleaver.u_bank_crossbar.bank_dout_q[2]      | 64    | 0.017   | 0.025          | 0.202       |
+------------------------------------------------------------+-------+---------+----------------+-------------+
| u_core.u_deinterleaver.u_bank_crossbar.bank_dout_q[4]      | 64    | 0.016   | 0.025          | 0.202       |
+------------------------------------------------------------+-------+---------+----------------+-------------+
| u_core.u_deinterleaver.u_bank_crossbar.return_data         | 64    | 0.188   | 0.282          | 0.184       |
+------------------------------------------------------------+-------+---------+----------------+-------------+
| u_core.u_pilot_estimator.port_bm                           | 64    | 0.000   | 0.000          | 0.175       |
+------------------------------------------------------------+-------+---------+----------------+-------------+
| u_core.u_mem_bist.bus                                      | 21    | 0.000   | 0.000          | 0.075       |
+------------------------------------------------------------+-------+---------+----------------+-------------+
| u_core.u_deinterleaver.read_stride                         | 14    | 0.000   | 0.000          | 0.048       |
+------------------------------------------------------------+-------+---------+----------------+-------------+
| u_core.u_deinterleaver.stride                              | 14    | 0.000   | 0.000          | 0.047       |
+------------------------------------------------------------+-------+---------+----------------+-------------+
| u_core.u_deinterleaver.gen_row_word                        | 14    | 0.000   | 0.001          | 0.047       |
+------------------------------------------------------------+-------+---------+----------------+-------------+
| u_core.u_freq_interp.discard_count                         | 13    | 0.000   | 0.000          | 0.046       |
+------------------------------------------------------------+-------+---------+----------------+-------------+
| u_core.u_deinterleaver.stride_next                         | 14    | 0.000   | 0.000          | 0.045       |
+------------------------------------------------------------+-------+---------+----------------+-------------+
| u_core.u_deinterleaver.placed_data                         | 16    | 0.119   | 0.178          | 0.043       |
+------------------------------------------------------------+-------+---------+----------------+-------------+
| u_core.u_deinterleaver.split_data                          | 16    | 0.119   | 0.178          | 0.043       |
+------------------------------------------------------------+-------+---------+----------------+-------------+
| u_core.u_deinterleaver.divide_data                         | 16    | 0.119   | 0.178          | 0.043       |
+------------------------------------------------------------+-------+---------+----------------+-------------+
| u_core.u_deinterleaver.u_bank_crossbar.spine_write_data[2] | 16    | 0.154   | 0.231          | 0.043       |
+------------------------------------------------------------+-------+---------+----------------+-------------+
| u_core.u_sorter.pending_cut                                | 12    | 0.000   | 0.000          | 0.043       |
+------------------------------------------------------------+-------+---------+----------------+-------------+
| u_core.u_deinterleaver.lane_data                           | 16    | 0.119   | 0.178          | 0.043       |
+------------------------------------------------------------+-------+---------+----------------+-------------+
| u_core.u_deinterleaver.word_data                           | 16    | 0.119   | 0.178          | 0.043       |
+------------------------------------------------------------+-------+---------+----------------+-------------+

Estimated savings
~~~~~~~~~~~~~~~~~

+------------------------------------------------------------------+-------+-------------+----------------+
| Measure                                                          | Count | Saving (mW) | Share of total |
+==================================================================+=======+=============+================+
| Clock gates on the ungated register groups of four flops or more | 147   | 5.002       | 12.5%          |
+------------------------------------------------------------------+-------+-------------+----------------+
| Gating idle SRAM enables                                         | 10    | 0.000       | 0.0%           |
+------------------------------------------------------------------+-------+-------------+----------------+
| 4 mA pads for the LLR data, valid and block start outputs        | 10    | 0.522       | 1.3%           |
+------------------------------------------------------------------+-------+-------------+----------------+
| The three above                                                  |       | 5.524       | 13.9%          |
+------------------------------------------------------------------+-------+-------------+----------------+
| Forwarded clock stopped while llr_valid is low                   | 1     | 7.230       | 18.1%          |
+------------------------------------------------------------------+-------+-------------+----------------+

llr_valid is high for 31.3% of the workload. The proposed target for the next release is 34.350 mW, this layout's power less the three savings within the present interface.

.. End of the tables written by make power-record.

Route-6 for comparison
----------------------

Run power-route6 took the same steps on route-6, the layout of release 1.2 and of the part in
the field, at commit 31340da (``make power-record POWER_LAYOUT=route-6 POWER_RUN=power-route6``).
Its figures by ``report_power`` group are fixed, because route-6 no longer changes (mW):

=============  ========  =========  =======  ======
Group          Internal  Switching  Leakage  Total
=============  ========  =========  =======  ======
Sequential     11.478    0.562      0.005    12.045
Combinational  0.839     1.814      0.004    2.656
Clock          2.682     2.988      0.001    5.671
Macro          2.161     0.000      0.011    2.172
Pad            2.065     15.059     0.000    17.124
Total          19.225    20.423     0.021    39.669
=============  ========  =========  =======  ======

On route-6 the three savings within the present interface came to 5.497 mW (4.976 mW from
142 register groups, 0.521 mW from the 4 mA pads), and stopping the forwarded clock while
``llr_valid`` is low to 7.230 mW more. The unit, gate and pad tables of that run are not kept
here. You can write them again into a copy of this record with ``POWER_FIGURES``.

Recovery target for the next release
------------------------------------

The target is this layout's power less three savings that keep the chip's interface as it is.
Each saving is estimated from the workload run, so the same testbench must be frozen before the
next release measures against it. These assumptions lie behind the estimates:

- New clock gates go on every ungated register group of four flops or more on the core clock,
  as the table of register groups lists the largest. A group is assumed to be enabled in 1.5
  times as many cycles as its most active flop toggles, so that cycles which load an unchanged
  value are counted, and a gate saves that share of the group's internal power, less the mean
  power of the present gates. Registers that the workload never changes (the strides, the
  pilot estimator's byte mask, the memory test's bus) are assumed never enabled, so their
  clock power is saved whole. The leaf clock buffers that a gate would also quiet are not
  counted.
- The SRAM enables are already high only in read or write cycles (the idle enabled column),
  and the kit's Liberty charges a clock edge only in a read or a write. Gating the enables
  further therefore saves nothing by these views. A real saving needs the macro's own power in
  an enabled idle cycle, which the views do not give.
- The LLR data, valid and block start pads are swapped to ``sg13g2_IOPadOut4mA`` in the power
  session alone. The saving is the pads' own internal power, because the 10 pF board load is
  charged alike. The LLR port's timing with these pads was not run, and the specification
  budgets the port for 10 pF, so this measure stands only if the port still meets its budget
  at the slow corner.

The forwarded clock pad is the largest single load, because ``llr_clk`` toggles the 10 pF board
load in every cycle. Stopping it while ``llr_valid`` is low would save most of its power, but the
interface forwards ``core_clk`` on ``llr_clk`` and keeps it running, so that saving is given
apart and is not part of the target.

What the record does not cover
------------------------------

- The simulator's compiled run of the workload on the finished netlist takes about 30 minutes,
  against 20 s for sign-off's Verilator run of the same bench, and it dominates the time of
  ``make power-record``.
- The netlist runs with zero delay, so glitches are not counted, as in sign-off.
- Power is taken at the typical corner alone.
- The savings are estimates from one run. None of the measures was built or simulated, and the
  clock gate estimate is an upper bound for gates that follow each group's loads exactly.
- The summary fails on a record without its two marker lines and on a SAIF line whose toggle
  count it cannot read. Both were seen to fail once on such a copy.
- OpenROAD's ``report_activity_annotation`` prints an unannotated count that has wrapped below
  zero, while its list of unannotated pins is empty. The record reads the list.
