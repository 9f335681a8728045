Analyses of the signed-off layout
=================================

These are the power, IR-drop and electromigration figures of run full5 (commit 0ab9849, the
layout of route-3), read for the integration notes. Power and IR drop were read from
sign-off's own reports in ``build/signoff/full5``. Nothing of sign-off was rerun. The DC
electromigration check was run again on full5's currents with
``make em SIGNOFF_RUN=build/signoff/full5``, which took 1 min 43 s.


Power on the workload
---------------------

Sign-off's power check reported (``report.json``, check ``power``)::

    total  pass  39.78 mW on the run test=workload, mode func, corner typ_1p20V_25C
    note: activity comes from a run without cell delays, so glitch power is left out

===========================  =========
Figure of ``report.json``    full5
===========================  =========
``power_mw``                 39.783
``sequential_power_mw``      10.302
``combinational_power_mw``   2.646
``clock_power_mw``           5.034
``macro_power_mw``           2.056
``pad_power_mw``             19.745
``leakage_power_mw``         0.021
``workload_ns``              7,408,848
``workload_energy_nj``       294,744
===========================  =========

The per-instance table ``power/instances.tsv`` splits the pad power: 10.52 mW in
``u_pad_llr_clk``, 9.17 mW in the eight ``llr_data`` pads, 0.06 mW in the input pads, and
less than 0.01 mW in ``llr_valid``, ``llr_block_start`` and the three 4 mA outputs. The
``VDD`` part is then 20.04 mW, which matches the 2.00e-02 W that the IR analysis of ``VDD``
reports as its total power.


Static IR drop
--------------

Both nets pass at 0.13% against the specification's 3%. The analysis is static with ideal
supplies at the ten ``VDD`` and ten ``VSS`` pads and leaves out the pads' own current.
``IOVDD`` and ``IOVSS`` were not analysed, because they feed no logic cell or macro. The
worst places below come from ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` (296,884 and
296,874 instance pins), grouped in squares of 200 um.

====  ========  ==========================  ==================  ===================================
Net   Worst     Instance                    At (um)             Next worst 200 um squares
====  ========  ==========================  ==================  ===================================
VDD   1.587 mV  ``clkbuf_leaf_0__00661_``   (1,737.8, 911.5)    1.586 mV at x 1,800, y 1,000;
                                                                1.567 mV at x 2,000 to 2,400, y 1,200
VSS   1.580 mV  ``_41432_``                 (1,858.6, 1,073.2)  1.31 to 1.33 mV at x 1,400 to
                                                                2,200, y 2,400
====  ========  ==========================  ==================  ===================================

A square is named by its south-west corner. Flops of ``u_freq_interp`` share the ``VDD`` worst
beside the clock buffer, and ``_41453_`` and ``clkbuf_4_1__f__00661_`` share the ``VSS`` worst.

The ``VDD`` drop is flat over the middle of the core: 748 pins lie within 0.1 mV of the
worst, from x = 1,120 to 2,224 um and y = 910 to 2,575 um, and the median pin sees 1.16 mV.
The ``VSS`` worst is a single row at y = 1,073 um (29 pins within 0.1 mV, x = 1,819 to
1,877 um), and the median pin sees 0.92 mV. Both worst places lie in the middle of the core,
farthest from the pads, as expected for a grid fed at the ring.


DC electromigration
-------------------

``make em`` holds each grid segment's and via's current from sign-off's IR analysis against
the technology LEF's DC limits. It ended::

    em: PASS, 965848 segments and vias on 2 nets, 0 over the limit, worst 0.143 of the limit on VSS Metal1

====  ==========  =============  =======================================  ======
Net   Worst use   Layer          Segment (um)                             Margin
====  ==========  =============  =======================================  ======
VDD   0.139       Metal1         (2,221.90, 1,311.33) to                  7.2 x
                                 (2,222.11, 1,312.16), 0.022 mA
VSS   0.143       Metal1         (1,878.06, 1,073.85) to                  7.0 x
                                 (1,878.31, 1,073.03), 0.023 mA
====  ==========  =============  =======================================  ======

Both worst segments are 0.16 um wide Metal1 stubs with a 0.16 mA limit. Above Metal1 the worst
use is 0.048 (``VSS`` TopMetal1) and no via exceeds 0.015. The ``VSS`` worst lies in the same
row as the worst ``VSS`` IR drop. ``IOVDD`` and ``IOVSS`` were not checked, because sign-off's
IR analysis gives no currents for them. Their peak currents are covered by the
simultaneous-switching estimate of the integration notes, section Package.
