Whole sign-off of the closed layout
===================================

``signoff run signoff/bonham_mpd.toml --record`` ran on the layout of commit
a682538 (the routed repair stage, RTL of cf05cf2), in both modes at the slow,
typical and fast corners, from 18:13 to 19:35 on this machine, with the
main rules and the extra rules of the DRC deck. The verdict was SIGNOFF PASS,
and the run wrote ``runs/signoff.csv``. The configuration held no fault or
rebuilt entry yet, so those two checks were not applicable. They were run on
the same build afterwards with ``--only faults,rebuilt`` and passed: 9 of 9
views equal to the committed ones, 6 of 6 faults caught (the seventh is
planted only at a release).

Lines from the report::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 33 s
    PASS  bench        16 of 16 items passed, 46 s
    PASS  placement    3 of 3 items passed, 95 s
    PASS  structure    7 of 7 items passed, 102 s
    PASS  antenna      1 of 1 items passed, 172 s
    PASS  grid         7 of 7 items passed, 182 s
    PASS  coverage     3 of 3 items passed, 198 s
    PASS  crossings    8 of 8 items passed, 247 s
    PASS  equiv        6 of 6 items passed, 270 s
    PASS  macros       7 of 7 items passed, 308 s
    PASS  parasitics   3 of 3 items passed, 402 s
    PASS  electrical   19 of 19 items passed, 402 s
    PASS  corners      12 of 12 items passed, 409 s
    PASS  slack        39 of 39 items passed, 410 s
    PASS  mutants      2 of 2 items passed, 492 s
    PASS  gatesim      24 of 24 items passed, 678 s
    PASS  power        4 of 4 items passed, 816 s
    PASS  exceptions   3 of 3 items passed, 857 s
    PASS  clocks       16 of 16 items passed, 858 s
    PASS  constrained  19 of 19 items passed, 858 s
    PASS  sdc          21 of 21 items passed, 859 s
    PASS  routing      6 of 6 items passed, 917 s
    PASS  ir           2 of 2 items passed, 1014 s
    PASS  lvs          10 of 10 items passed, 1333 s
    PASS  rtl          7 of 7 items passed, 1475 s
    PASS  drc          3 of 3 items passed, 4940 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared

    SIGNOFF PASS bonham_mpd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Main figures
------------

======================================  ====================  ====================
Figure                                  First whole sign-off  This run
                                        (c2a1eda)             (a682538)
======================================  ====================  ====================
Setup slack, slow, func                 +0.185 ns             +0.224 ns
Hold slack, fast, func and shift        +0.054 ns             +0.046 ns
Mean clock latency, slow                1.891 ns              1.947 ns
Clock skew (sign-off)                   0.160 ns              0.227 ns
Port register skew                      0.071 ns              0.070 ns
Clock slew, typical                     71.6 ps               55.5 ps
Power, workload, typical                130.1 mW              131.2 mW
Clock power                             23.1 mW               24.0 mW
Static IR drop                          0.14% (1.7 mV)        0.10% (1.2 mV)
Utilization after routing               65.7%                 66.0%
Placed cells (no fill)                                        116,588
Wire length                             5.21 m                5.23 m
Router violations, DRC, LVS             0, 0, clean           0, 0, clean
Coverage, lines and branches            98.6%, 97.4%          98.6%, 97.6%
Mutants caught, all and control         26 of 30, 17 of 20    26 of 30, 18 of 20
======================================  ====================  ====================

The layout was rebuilt with the LEF's via resistance, both modes and the
routed repair (run record "Flow against sign-off timing"). The hold slack is
the routed repair's 50 ps aim less the 3 ps by which the flow reads fast
hold above sign-off. The worst drop point is the clock buffer
``clkbuf_leaf_986_core_clk`` on VDD (1.17 mV) and ``clkbuf_leaf_2152_core_clk``
on VSS (1.16 mV).

Notes the run printed
---------------------

- The RTL check rests 2,120 of 46,071 compare points on 20,000 random cycles
  rather than proof. They are the lane's plateau comparison
  (``g_lane[0].u_corr_lane.compare_scaled``), a product comparison that the
  prover did not finish.
- Equivalence and the RTL check compare functional mode only, with
  ``scan_en`` and ``test_mode`` at 0, and leave out the scan outputs; the
  project's scan shift check covers the chains.
- The crossings check did not search mode ``shift``, and took the reset
  bypass for ``core_rst_n`` as listed, not verified.
- The DRC left the SRAMs' insides to the kit and did not check density.
- Glitch power is left out of the power figure.
- The IR drop feeds every TopMetal1 pin shape as an ideal supply, so the
  chip's own drop comes on top (see the integration notes, section Power).
