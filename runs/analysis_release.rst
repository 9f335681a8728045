Analyses of release 1.0
=======================

These are the power, IR-drop and electromigration figures of run clean1 (commit a5a449b, layout
route-4), read for the integration notes. Power and IR drop come from sign-off's own reports
of that run. The DC electromigration check is the one that ``make signoff`` ran on the run's
currents (``make em``). *Analyses of the signed-off layout* holds the same figures for route-3.


Power on the workload
---------------------

Sign-off's power check reported (``report.json``, check ``power``)::

    PASS  power        5 of 5 items passed, 2064 s
            note: activity comes from a run without cell delays, so glitch power is left out

===========================  =========  =========
Figure of ``report.json``    clean1     full5
===========================  =========  =========
``power_mw``                 37.690     39.783
``sequential_power_mw``      10.608     10.302
``combinational_power_mw``   2.673      2.646
``clock_power_mw``           5.095      5.034
``macro_power_mw``           2.185      2.056
``pad_power_mw``             17.129     19.745
``leakage_power_mw``         0.020      0.021
``workload_ns``              2,600,248  7,408,848
``workload_energy_nj``       98,003     294,744
===========================  =========  =========

The workload run of the testbench now ends after block 0 of its slot, 21 symbols instead of
53, so its window is shorter and holds a larger share of the start of the slot. The per-instance
table ``power/instances.tsv`` splits the pad power: 10.52 mW in ``u_pad_llr_clk``, 6.55 mW in the eight ``llr_data`` pads
and 0.06 mW in the input pads. The ``VDD`` part is then 20.56 mW. Against full5 the pads take
2.6 mW less, because the data pads toggle less in the shorter window, and the core draws
0.5 mW more, because more of that window falls in the start of the slot, where every unit runs.


Static IR drop
--------------

Both nets pass against the specification's 3%. The analysis is static with ideal supplies at
the ten ``VDD`` and ten ``VSS`` pads and leaves out the pads' own current. ``IOVDD`` and
``IOVSS`` were not analysed, because they feed no logic cell or macro. The worst places below
come from ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` (296,894 and 296,884 instance
pins), grouped in squares of 200 um, each named by its south-west corner.

====  ========  ============================  ==================  ===================================
Net   Worst     Instance                      At (um)             Next worst 200 um squares
====  ========  ============================  ==================  ===================================
VDD   1.611 mV  ``clkbuf_9_3_0__00661_``      (1,443.3, 1,244.1)  1.595 mV at x 1,800, y 800;
                                                                  1.586 mV at x 1,000, y 1,000
VSS   1.443 mV  ``clkbuf_7_2_0__00661_``      (1,549.7, 2,132.3)  1.401 mV at x 1,800 to 2,000,
                                                                  y 2,400
====  ========  ============================  ==================  ===================================

The ``VDD`` drop is flat over the middle of the core: 1,615 pins lie within 0.1 mV of the
worst, from x = 674 to 2,002 um and y = 850 to 2,483 um, and the median pin sees 1.20 mV. The
``VSS`` worst lies in a few rows between y = 2,132 and 2,480 um (46 pins within 0.1 mV), and
the median pin sees 0.94 mV. Both worst places lie in the middle of the core, farthest from
the pads, as expected for a grid fed at the ring.


DC electromigration
-------------------

``make em`` holds each grid segment's and via's current from sign-off's IR analysis against
the technology LEF's DC limits. It ended::

    em: PASS, 956159 segments and vias on 2 nets, 0 over the limit, worst 0.164 of the limit on VDD Metal1

====  ==========  ===========  ==============================================
Net   Worst use   Layer        Worst use on the other layers
====  ==========  ===========  ==============================================
VDD   0.164       Metal1       0.045 on TopMetal1, 0.019 on Metal3 to Metal5,
                               0.005 on the vias
VSS   0.103       Metal1       0.049 on TopMetal1, 0.019 on Metal5,
                               0.006 on the vias
====  ==========  ===========  ==============================================

The worst segments are Metal1 stubs of the cell rows, with a margin of 6.1 times on ``VDD`` and
9.7 times on ``VSS``.

``IOVDD`` and ``IOVSS`` were not checked, because sign-off's IR analysis gives no currents for
them. Their peak currents are covered by the simultaneous-switching estimate of the integration
notes, section Package.
