First whole sign-off of the eight-channel derivative
====================================================

``signoff run signoff/bonham_mpd8.toml`` ran on the frozen layout of
``bonham_mpd8`` (routed DEF SHA-256 e9e5322a..., first built at commit
3d361f5 and rebuilt bit for bit at bdf0fcb), in both modes at the slow,
typical and fast corners, with nothing else running beside it. It took 47
minutes 51 seconds and at most 16.4 GB of memory (``/usr/bin/time -v``).

The verdict was SIGNOFF FAIL on one check: ``record`` could not run, because
``runs/signoff.csv`` had no row for ``bonham_mpd8`` yet. Every other check
passed except ``drc``, which is open on the kit's global TopMetal2 density
alone, the row in ``signoff/pending`` that ``bonham_mpd`` has too. The eight
fault entries of the configuration (the release-only one aside) were
planted by the run and each turned its check from pass to fail.

Lines from the report::

    PASS  rebuilt      9 of 9 items passed, 4 s
    PASS  bench        16 of 16 items passed, 48 s
    PASS  structure    7 of 7 items passed, 125 s
    PASS  coverage     3 of 3 items passed, 234 s
    PASS  equiv        6 of 6 items passed, 331 s
    PASS  mutants      2 of 2 items passed, 414 s
    PASS  crossings    8 of 8 items passed, 591 s
    PASS  gatesim      24 of 24 items passed, 801 s
    PASS  electrical   19 of 19 items passed, 849 s
    PASS  slack        39 of 39 items passed, 870 s
    PASS  power        4 of 4 items passed, 1016 s
    PASS  ir           2 of 2 items passed, 1360 s
    PASS  clocks       16 of 16 items passed, 1395 s
    PASS  routing      6 of 6 items passed, 1812 s
    PASS  lvs          10 of 10 items passed, 1862 s
    OPEN  drc          3 of 4 items passed, 2132 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ...
    PASS  rtl          7 of 7 items passed, 2416 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       8 of 8 items passed, 437 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for bonham_mpd8: run once with --record, and commit it
    SIGNOFF FAIL bonham_mpd8 (not signed off): 30 passed; failed: record; open: drc; not applicable: frozen, levels

Main figures
------------

=================================  ==========================================
Figure                             Value
=================================  ==========================================
Setup slack, slow, func            +0.244 ns (``u_pfb`` coefficient to product)
Setup slack, typical / fast        +1.768 / +2.374 ns
Hold slack, fast / typ / slow      +0.052 / +0.134 / +0.231 ns
Hold slack, shift, fast            +0.052 ns (``queue_hi`` write data)
Clock latency, slow (mean)         2.157 ns
Clock skew (sign-off)              0.215 ns
Clock slew                         76.6 ps
Port skew, ``core_clk``, slow      0.082 ns
Power, workload, typical           206.0 mW (clock 35.9 mW, SRAMs 17.0 mW)
Static IR drop                     0.17% (2.05 mV) on VDD, 0.09% on VSS
Die                                1334.88 x 3991.68 um
Utilization (cells, SRAMs)         66.0% after routing
Router violations, DRC             0; TM2.c only
Coverage                           99.2% lines, 98.4% branches
Mutants                            100% all, 95% control
Sustained samples every 15 clocks  16
=================================  ==========================================

The RTL check took 40 minutes with ``patience`` at 8 and passed at its first
reading. It rests 3,086 of 73,092 compare points (the lanes' scaled plateau
comparison) on 20,000 random cycles rather than proof, and like the
equivalence check it compares functional mode only.

What followed
-------------

The only failing class is the missing record, which a run with ``--record``
writes. No layout change was made: the release run of both macros records
the figures. The TopMetal2 density row stays open for the reason given in
``signoff/pending``, and with it neither macro can pass the release bars.
The fault planted only at a release (``views_late_setup``) and the kit's
extra DRC rules were not run here.
