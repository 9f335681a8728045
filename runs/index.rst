Run records
===========

Each row is one run that decided something. Timing is at the slow corner with 5% derates and the
specification's uncertainty, unless the cell names the fast corner; hold before the clock tree is
with ideal clocks. Area is the standard-cell area without fill, plus the macros. The record named
in the last column has the paths, the diagnosis and what followed.

============  =========================  ================  ========  ======================  =========  ==============  =====================  =================
Run           Stage reached              WNS (ns)          TNS (ns)  Hold (ns)               Overflow   DRC             Area                   Record
============  =========================  ================  ========  ======================  =========  ==============  =====================  =================
dint-sweep    cycle model                n/a               n/a       n/a                     n/a        n/a             n/a                    dint_schedule.rst
synth-1       synthesis                  not kept          not kept  n/a                     n/a        n/a             35,482 cells           synth_first.rst
synth-2       synthesis                  -2.51 (estimate)  -58.1     n/a                     n/a        n/a             31,703 cells           synth_first.rst
place-1       detailed placement         +0.489            0         -0.694 (ideal clocks)   11 tracks  n/a             0.720 mm2 + 3.550 mm2  place_first.rst
route-1       GDS                        +0.372            0         +0.075 (fast)           0          router 0        0.740 mm2 + 3.550 mm2  route_first.rst
route-2       GDS, frozen die            met (full3)       0         met (full3)             0          router 0        0.751 mm2 + 3.550 mm2  signoff_first.rst
route-3       GDS; all sign-off but DRC  +0.383            0         +0.080 (fast)           0          router 0        0.754 mm2 + 3.550 mm2  signoff_first.rst
full1         whole sign-off of route-1  +0.372            0         +0.054 (fast, shift)    0          density fails   0.740 mm2 + 3.550 mm2  signoff_first.rst
full4         whole sign-off of route-3  +0.383            0         +0.080 (fast)           0          0               0.754 mm2 + 3.550 mm2  signoff_frozen.rst
full5         SIGNOFF PASS of route-3    +0.383            0         +0.080 (fast)           0          0               0.754 mm2 + 3.550 mm2  signoff_frozen.rst
eco-1         ECO stage on route-3       +0.383            0         +0.080 (fast)           n/a        n/a             0 cells added          eco_first.rst
extra1        extra DRC rules, route-3   n/a               n/a       n/a                     n/a        525 filler      n/a                    signoff_release.rst
route-4       GDS, reset fix             +0.538            0         +0.054 (fast, shift)    0          router 0        0.743 mm2 + 3.550 mm2  signoff_release.rst
early4        sign-off of route-4 but    +0.538            0         +0.054 (fast, shift)    0          not run         0.743 mm2 + 3.550 mm2  signoff_release.rst
              DRC and function
banklat-1     latency assertions, bench   n/a               n/a       n/a                     n/a        n/a             n/a                    bank_latency.rst
regress-1     long regression            n/a               n/a       n/a                     n/a        n/a             n/a                    regress_first.rst
mutants-2     unit tests, interlocks     n/a               n/a       n/a                     n/a        n/a             n/a                    mutants_second.rst
monitor-1     keep-out fill removed,     n/a               n/a       n/a                     n/a        1 AFil.g2       n/a                    monitor_first.rst
              route-3
monitor-2     keep-out fill removed,     n/a               n/a       n/a                     n/a        not run         n/a                    integration notes
              route-4
clean1        SIGNOFF PASS of route-4,   +0.538            0         +0.054 (fast, shift)    0          0               0.743 mm2 + 3.550 mm2  signoff_release.rst
              make signoff, clean clone
release1      SIGNOFF PASS of route-4    +0.538            0         +0.054 (fast, shift)    0          0               0.743 mm2 + 3.550 mm2  signoff_release.rst
              at the release bars
extra5        extra DRC rules, route-4   n/a               n/a       n/a                     n/a        68 Pad.dR       n/a                    signoff_release.rst
record5       routing, power and slack   +0.603            0         +0.085 (fast)           0          not run         0.743 mm2 + 3.550 mm2  signoff_release2.rst
              of route-5, recorded
route-5       GDS, pad ring 5 um in      +0.603            0         +0.085 (fast)           0          router 0        0.743 mm2 + 3.550 mm2  signoff_release2.rst
monitor-3     keep-out fill removed,     n/a               n/a       n/a                     n/a        not run         n/a                    signoff_release2.rst
              route-5
clean2        SIGNOFF PASS of route-5    +0.603            0         +0.085 (fast)           0          0               0.743 mm2 + 3.550 mm2  signoff_release2.rst
              at the release bars,
              make signoff, clean clone
extra6        extra DRC rules, route-5   n/a               n/a       n/a                     n/a        0               n/a                    signoff_release2.rst
pads-1        GDS, three east I/O        +0.508            0         +0.084 (fast)           3 tracks   router 0        0.742 mm2 + 3.550 mm2  pads_east.rst
              supply pairs
spares-1      GDS, 23 spare-cell groups  +0.715            0         +0.086 (fast)           4 tracks   router 0        0.750 mm2 + 3.550 mm2  spares_first.rst
mutants-3     mutation check, reset      n/a               n/a       n/a                     n/a        n/a             n/a                    mutants_third.rst
              assertion
review-1      checks of the release 1.1  n/a               n/a       n/a                     n/a        n/a             n/a                    review_checks.rst
              review, each seen to fail
cts-1         clock stage of release     +0.302            0         +0.100 (fast)           n/a        n/a             n/a                    cts_corners.rst
              1.1, LLR slack by session
route-6       GDS, memory test, east     +0.534            0         +0.007 (fast, shift)    10 tracks  router 0        0.787 mm2 + 3.550 mm2  signoff_release3.rst
              pads, spare cells
record6       sign-off figures of        +0.534            0         +0.007 (fast, shift)    n/a        not run         0.787 mm2 + 3.550 mm2  signoff_release3.rst
              route-6, recorded
monitor-4     keep-out fill removed,     n/a               n/a       n/a                     n/a        not run         n/a                    integration notes
              route-6
clean3        SIGNOFF PASS of route-6    +0.534            0         +0.007 (fast, shift)    10 tracks  0               0.787 mm2 + 3.550 mm2  signoff_release3.rst
              at the release bars,
              make signoff, clean clone
extra7        extra DRC rules, route-6   n/a               n/a       n/a                     n/a        0               n/a                    signoff_release3.rst
skew-1        clocks check of route-6,   n/a               n/a       +0.007 (fast, shift)    n/a        n/a             n/a                    clock_skew_route6.rst
              clock and port skew
eco13-1       ECO layout of release 1.3  +0.534            0         +0.007 (fast, shift)    n/a        router 0        27 spare cells used    eco_release13.rst
              on route-6, frozen fails
eco13-2       ECO layout of release 1.3  +0.534            0         +0.005 (fast, shift)    n/a        router 0        27 spare cells used    eco_release13.rst
              on route-6
eco-trial1    sign-off of eco13-2 but    +0.534            0         +0.005 (fast, shift)    n/a        0               0.787 mm2 + 3.550 mm2  eco_release13.rst
              the bench checks
record7       sign-off figures of        +0.534            0         +0.005 (fast, shift)    n/a        not run         0.787 mm2 + 3.550 mm2  eco_release13.rst
              eco13-2, recorded
clean4        SIGNOFF PASS of route-6    +0.534            0         +0.005 (fast, shift)    n/a        0               0.787 mm2 + 3.550 mm2  signoff_release4.rst
              and of its 1.3 ECO, from
              one clean clone
extra8        extra DRC rules, ECO of     n/a               n/a       n/a                     n/a        0               n/a                    signoff_release4.rst
              release 1.3
bench13       sign-off bench of the ECO  n/a               n/a       n/a                     n/a        n/a             n/a                    signoff_release4.rst
              alone, idle machine
route-7-p1    clock trees, east pads     +0.312            0         -0.039 (fast, LLR)      n/a        n/a             n/a                    route_7_layout.rst
              alone, release 1.3 RTL
route-7-p2    GDS, LLR pad buffers,      +0.214            0         +0.074 (fast, LLR)      n/a        router 0        n/a                    route_7_layout.rst
              test-input trim
route-7-p3    GDS, release 1.4 RTL,      +0.368            0         +0.048 (slow)           n/a        router 0        n/a                    route_7_layout.rst
              straps on Metal3
route-7-p4    GDS, REVISION bits         +0.373            0         +0.044 (slow)           n/a        router 0        n/a                    route_7_layout.rst
              mirrored, straps Metal2
so-clocks     clocks check of p3,        n/a               n/a       n/a                     n/a        n/a             n/a                    route_7_layout.rst
              skew 0.541, port 0.380
density-1     GDS, decaps under the      +0.691            0         +0.072 (fast)           10 tracks  router 0; main  0.787 mm2 + 3.550 mm2  density_keepout.rst
              keep-out's windows                                                                        deck 0
density-2     GDS, decaps, release 1.4   +0.580            0         +0.056 (fast)           not read   router 0;       0.806 mm2 + 3.550 mm2  density_keepout.rst
              RTL                                                                                       clip 0
density-3     GDS, route-7 as merged,    +0.513            0         +0.065 (slow)           20 tracks  router 0        0.801 mm2 + 3.550 mm2  density_keepout.rst
              34.11% Activ, no fill
scan14-1      scan check, density-1,     n/a               n/a       n/a                     n/a        n/a             n/a                    density_keepout.rst
              fails (384 unknown)
scan14-2      scan check, density-2      n/a               n/a       n/a                     n/a        n/a             n/a                    density_keepout.rst
scan14-3      scan check, density-3,     n/a               n/a       n/a                     n/a        n/a             n/a                    density_keepout.rst
              4 broken copies caught
lvs14-1       LVS of density-3 with      n/a               n/a       n/a                     n/a        LVS clean       n/a                    signoff_release5.rst
              41,758 decaps
route-7-c1    GDS, clock taps by         +0.456            0         +0.014 (slow, capture)  not read   router 0        not read               route_7_closure.rst
              measured landing
route-7-c2    GDS, strong taps only,     +0.458            0         +0.041 (fast, capture)  not read   router 0        not read               route_7_closure.rst
              gated branches levelled
route-7-c3    clock stage, stopped by    n/a               n/a       n/a                     n/a        n/a             n/a                    route_7_closure.rst
              the gated-branch check
so-clocks-2   clocks check of c2, skew   n/a               n/a       +0.041 (fast, capture)  n/a        n/a             n/a                    route_7_closure.rst
              0.275, port skew 0.132
so-slack-2    slack check of c2          +0.458            0         +0.041 (fast, capture)  n/a        n/a             n/a                    route_7_closure.rst
bench14       sign-off bench, coverage,  n/a               n/a       n/a                     n/a        n/a             n/a                    README, Testbench runs
              mutants of release 1.4
power-6       workload power of          n/a               n/a       n/a                     n/a        n/a             39.669 mW              power_route7.rst
              route-6
power-7       workload power of a        n/a               n/a       n/a                     n/a        n/a             39.747 mW              power_route7.rst
              route-7 trial build
route-7-c4    GDS, hold target of the    +0.458            0         +0.121 (fast)           not read   router 0        not read               route_7_closure.rst
              test modes, ECO stage
route-7-c5    GDS, trims taken back on   +0.464            0         +0.121 (fast)           not read   router 0        0.802 mm2 + 3.550 mm2  route_7_closure.rst
              the global routes
record8       sign-off figures of c2,    +0.458            0         +0.041 (fast, capture)  n/a        not run         0.800 mm2 + 3.550 mm2  signoff_release5.rst
              recorded
clean5        SIGNOFF PASS of route-7    +0.464            0         +0.121 (fast)           n/a        0               0.802 mm2 + 3.550 mm2  signoff_release5.rst
              at the release bars,
              commit not kept
power-c5      workload power of          n/a               n/a       n/a                     n/a        n/a             39.874 mW              power_route7.rst
              route-7-c5
ci14          CI on a clean clone of an  n/a               n/a       n/a                     n/a        n/a             n/a                    signoff_release5.rst
              earlier commit, 14 passed
extra9        extra DRC rules, route-7   n/a               n/a       n/a                     n/a        0               n/a                    signoff_release5.rst
bench14i      sign-off bench alone,      n/a               n/a       n/a                     n/a        n/a             n/a                    signoff_release5.rst
              idle machine
clean6        SIGNOFF PASS of route-7    +0.464            0         +0.121 (fast)           n/a        0               0.802 mm2 + 3.550 mm2  signoff_release5.rst
              at the release bars,
              commit 17ac5b0
extra10       extra DRC rules, route-7   n/a               n/a       n/a                     n/a        0               n/a                    signoff_release5.rst
power-c6      workload power of          n/a               n/a       n/a                     n/a        n/a             39.874 mW              power_route7.rst
              route-7-c5
bench15i      sign-off bench alone,      n/a               n/a       n/a                     n/a        n/a             n/a                    signoff_release5.rst
              idle machine, 23.0-26.1 s
record9       sign-off figures of c5,    +0.464            0         +0.121 (fast)           n/a        not run         0.802 mm2 + 3.550 mm2  signoff_release5.rst
              recorded
ci15          CI on a clean clone of     n/a               n/a       n/a                     n/a        n/a             n/a                    signoff_release5.rst
              17ac5b0, 14 passed
rtl1          bench of release 1.4 on    n/a               n/a       n/a                     n/a        n/a             n/a                    release15_sources.rst
              the 1.5 sources, 4 fail
place-r7      placement of route-7's     +0.546            0         -0.676 (ideal clocks)   not read   n/a             0.769 mm2 + 3.550 mm2  release15_sources.rst
              sources, rebuilt
place15       placement of the 1.5       +0.551            0         -0.730 (ideal clocks)   not read   n/a             0.775 mm2 + 3.550 mm2  release15_sources.rst
              sources
route15-1     route stage stopped on     +0.531 (global    0         +0.192 (global route)   not read   router 0        not read               release15_sources.rst
              a mux tap, -0.274 ns       route)
route15-2     finished netlist, tap      +0.412            0         +0.086 (fast)           not read   router 0        not read               release15_sources.rst
              reach 1.3 mm
cdc1          crossings with a           n/a               n/a       n/a                     n/a        n/a             n/a                    release15_sources.rst
              test_mode entry, fails
cdc2          crossings, 14 of 14        n/a               n/a       n/a                     n/a        n/a             n/a                    release15_sources.rst
scan15        scan check with bypass     n/a               n/a       n/a                     n/a        n/a             n/a                    release15_sources.rst
              prediction, route15-2
faults16      planted faults of the      n/a               n/a       n/a                     n/a        n/a             n/a                    release15_sources.rst
              1.5 sources
fault16-miso  planted fault of the       n/a               n/a       n/a                     n/a        n/a             n/a                    release15_sources.rst
              spi_miso monitor, caught
fault16-irq   planted fault of the irq   n/a               n/a       n/a                     n/a        n/a             n/a                    release15_sources.rst
              monitor, caught
bench16-1     sign-off bench beside      n/a               n/a       n/a                     n/a        n/a             n/a                    release15_sources.rst
              other jobs, 47.3 s
bench16i      sign-off bench alone,      n/a               n/a       n/a                     n/a        n/a             n/a                    release15_sources.rst
              idle machine
ci16          CI on a clean clone of     n/a               n/a       n/a                     n/a        n/a             n/a                    release15_sources.rst
              878bebd
scanen1       scan_en paths, capture     n/a               n/a       n/a                     n/a        n/a             n/a                    signoff_release6.rst
              held at 0, fails
scanen2       scan_en input 2 to 20 ns,  +6.736            0         +0.047 (slow, capture)  n/a        n/a             n/a                    signoff_release6.rst
              hold under +0.05
scanen3       scan_en input 5 to 20 ns   +6.736            0         +3.047 (slow, capture)  n/a        n/a             n/a                    signoff_release6.rst
timing1       sign-off timing, scan_en   +0.321            0         +0.069 (fast)           n/a        n/a             n/a                    signoff_release6.rst
              timed, route15
ci18          CI on a clean clone of     n/a               n/a       n/a                     n/a        n/a             n/a                    signoff_release6.rst
              f10808b
clean7        SIGNOFF PASS of route15,   +0.321            0         +0.069 (fast)           0          0               0.804 mm2 + 3.550 mm2  signoff_release6.rst
              figures recorded
clean8        SIGNOFF PASS of route15,   +0.321            0         +0.069 (fast)           0          0               0.804 mm2 + 3.550 mm2  signoff_release6.rst
              release bars
extra11       extra DRC rules, route15   n/a               n/a       n/a                     n/a        0               n/a                    signoff_release6.rst
bench17i      sign-off bench alone,      n/a               n/a       n/a                     n/a        n/a             n/a                    signoff_release6.rst
              idle machine, 16.8 s
ci19          CI on a clean clone of     n/a               n/a       n/a                     n/a        n/a             n/a                    signoff_release6.rst
              b4e5839
latency1      latency probe, interface   n/a               n/a       n/a                     n/a        n/a             n/a                    signoff_release6.rst
              figures
============  =========================  ================  ========  ======================  =========  ==============  =====================  =================
