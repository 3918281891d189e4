First whole sign-off
====================

``signoff run signoff/bonham_mpd.toml`` ran on the layout of commit c2a1eda
(RTL of cf05cf2), in both modes at the slow, typical and fast corners, from
14:09 to 15:40 on this machine. The verdict was SIGNOFF FAIL: 28 groups
passed, ``goals`` was open on its pending row, and ``record`` could not run
because ``runs/signoff.csv`` did not exist yet.

Lines from the report::

    PASS  bench        16 of 16 items passed, 29 s
    PASS  structure    7 of 7 items passed, 87 s
    PASS  crossings    8 of 8 items passed, 282 s
    PASS  equiv        6 of 6 items passed, 318 s
    PASS  electrical   19 of 19 items passed, 498 s
    PASS  slack        39 of 39 items passed, 535 s
    PASS  mutants      2 of 2 items passed, 585 s
    PASS  gatesim      24 of 24 items passed, 780 s
    PASS  clocks       16 of 16 items passed, 967 s
    PASS  routing      6 of 6 items passed, 1050 s
    PASS  ir           2 of 2 items passed, 1205 s
    PASS  lvs          10 of 10 items passed, 1557 s
    PASS  rtl          7 of 7 items passed, 1645 s
    PASS  drc          3 of 3 items passed, 5293 s
    OPEN  goals        0 of 1 items passed, 0 s
            fail bench_channel_samples_per_15_clocks: 8 (at least 16) [open: ...]
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for bonham_mpd: run once with --record, and commit it

Main figures
------------

===============================  ==========================
Figure                           Value
===============================  ==========================
Setup slack, slow, func          +0.185 ns
Setup slack, typical / fast      +1.744 / +2.354 ns
Hold slack, fast / typ / slow    +0.054 / +0.132 / +0.222 ns
Hold slack, shift, fast          +0.054 ns
Clock latency, slow (mean)       1.891 ns
Clock skew (sign-off)            0.160 ns
Clock slew                       71.6 ps
Port skew                        0.071 ns
Power, workload, typical         130.1 mW (clock 23.1 mW)
Static IR drop                   0.14% (1.7 mV)
Die                              1062.24 x 3171.42 um
Utilization (cells, SRAMs)       65.7% after routing
Router violations, DRC           0, 0
Coverage                         98.6% lines, 97.4% branches
Mutants                          86.7% all, 85.0% control
===============================  ==========================

Notes the run printed: the DRC left the SRAMs' insides to the kit and did
not check density; the RTL check rests 2,122 of 46,059 compare points (the
lane's plateau comparison) on random simulation rather than proof; the
equivalence and RTL checks compare functional mode only (``scan_en`` and
``test_mode`` at 0); glitch power is left out of the power figure.

What remains
------------

- The locked goal ``bench_channel_samples_per_15_clocks`` of 16 is the
  8-channel rate; the built 4 channels sustain 8, two per channel. It stands
  in ``signoff/pending``.
- ``record`` needs ``runs/signoff.csv``, written by a run with ``--record``.
- The IR-drop figure feeds the grid at every TopMetal1 pin shape; the chip's
  own drop adds to it, so the chip must share the 3% between the levels.
