Release 2.0
===========

Release 2.0 adds the eight-channel derivative ``bonham_mpd8`` beside
``bonham_mpd``, both built from the same RTL, and is commit dde9d33. Check it
out with ``git checkout dde9d33``. ``bonham_mpd`` is unchanged from release
1.0.1: its layout, GDS and views rebuild to the same bytes.

Neither macro passes the release bars. Under ``--release`` nothing may be
open, and both keep one open item, the kit's global TopMetal2 density (rule
TM2.c), which the specification's layer rule decides: TopMetal2 belongs to
the chip, so the macro draws none and fills none. Every other check of the
sign-off command passed at the release bars on both macros, and every own
check of ``make signoff`` passed.

How it was run
--------------

On 2026-12-22 a clean clone of commit bdf0fcb was made beside the shared
lock, and every command ran with an empty environment apart from the tool
paths. In it, ``make check-abutment`` and then, for each level, the
prerequisites of ``make signoff``'s level target were made: GDS, views, view
sums, the models held to flat timing on sign-off's extraction, the LEF pin
rules, the routed picture, the floorplan and scan rules, the supply
connection check, the route gate, the clock report at three corners, the
equivalence proof of the routed netlist, the scan shift through all 16 chains
and both four-state reset runs. All passed. ``bonham_mpd`` took 9 minutes
and ``bonham_mpd8`` 19 minutes to build and check, and the model checks 25
and 24 minutes.

Sign-off's command was then run as ``make signoff`` runs it, one level at a
time with nothing else beside the second:

- ``signoff run signoff/bonham_mpd.toml --release`` at bdf0fcb, in 55
  minutes 3 seconds. It compared its figures with the row that release 1.0.1
  recorded.
- ``signoff run signoff/bonham_mpd8.toml --release`` at dde9d33, after a
  ``git pull`` that brought only run records, the routed picture of
  ``bonham_mpd8`` and its row in ``runs/signoff.csv``, in 39 minutes 0 seconds.

``--release`` and ``--record`` cannot be given together, because a release
compares its figures with the record. The row of ``bonham_mpd8`` was
written beforehand on the same frozen layout, by two runs of some checks
with ``--record`` (``bench,size,placement,routing,slack,power,exceptions``
and then ``constrained``, which gives the count of timed endpoints), and
committed at dde9d33. The figures of that row equal those of the first
whole sign-off of ``bonham_mpd8`` (run record "First whole sign-off of the
eight-channel derivative").

Verdicts
--------

``bonham_mpd``::

    PASS  bench        16 of 16 items passed, 45 s
    PASS  coverage     3 of 3 items passed, 235 s
    PASS  equiv        6 of 6 items passed, 272 s
    PASS  slack        39 of 39 items passed, 445 s
    PASS  mutants      2 of 2 items passed, 573 s
    PASS  gatesim      24 of 24 items passed, 819 s
    PASS  clocks       16 of 16 items passed, 880 s
    PASS  power        4 of 4 items passed, 934 s
    PASS  routing      6 of 6 items passed, 971 s
    PASS  ir           2 of 2 items passed, 1150 s
    PASS  lvs          10 of 10 items passed, 1382 s
    FAIL  drc          3 of 4 items passed, 1563 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ...
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  rtl          7 of 7 items passed, 3079 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       8 of 8 items passed, 213 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL bonham_mpd (not signed off): 31 passed; failed: drc; not applicable: frozen, levels

``bonham_mpd8``::

    PASS  bench        16 of 16 items passed, 35 s
    PASS  coverage     3 of 3 items passed, 194 s
    PASS  equiv        6 of 6 items passed, 277 s
    PASS  mutants      2 of 2 items passed, 310 s
    PASS  gatesim      24 of 24 items passed, 660 s
    PASS  slack        39 of 39 items passed, 704 s
    PASS  power        4 of 4 items passed, 867 s
    PASS  ir           2 of 2 items passed, 1111 s
    PASS  clocks       16 of 16 items passed, 1151 s
    PASS  lvs          10 of 10 items passed, 1462 s
    PASS  routing      6 of 6 items passed, 1556 s
    FAIL  drc          3 of 4 items passed, 1687 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ...
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  rtl          7 of 7 items passed, 2020 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       9 of 9 items passed, 307 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL bonham_mpd8 (not signed off): 31 passed; failed: drc; not applicable: frozen, levels

Every fault entry of each configuration (eight for ``bonham_mpd``, nine for
``bonham_mpd8``), the one planted only at a release included (a model's
input setup raised), turned its check from pass to fail. The RTL check of
``bonham_mpd8`` rested 2,063 of 73,092 compare points on random cycles in
this run.

Targets
-------

The figures are from the release runs above, except the clock report and
the model checks, which are from ``make signoff``'s prerequisites in the same
clone. The timing corners are slow (1.08 V, 125 C), typical and fast (1.32 V,
-40 C), with 5% OCV.

==============================================  ==============================  =============================  =============================
Target                                          Specification                   ``bonham_mpd``                 ``bonham_mpd8``
==============================================  ==============================  =============================  =============================
Channel samples every 15 clocks, workload       2 a channel                     8.00                           16.00
Cells, buffers and ties aside                   ceiling 200,000 / 300,000       96,718                         150,357
Setup slack, slow, func                         at least 0                      +0.410 ns                      +0.244 ns
Hold slack, fast, func and shift                at least 0                      +0.022 ns                      +0.052 ns
Hold slack, slow                                at least 0                      +0.197 ns                      +0.231 ns
Core clock insertion delay, slow                at most 3.0 ns                  2.057 ns latest, 1.845 mean    2.403 ns latest, 2.157 mean
Core clock skew, slow                           at most 0.6 ns                  0.204 ns                       0.219 ns
Port register skew, ``core_clk``, slow          sign-off's bound (0.5 ns)       0.059 ns                       0.082 ns
Outline                                         about 3 times taller than wide  1062.24 by 3171.42 um          1334.88 by 3991.68 um
Utilization                                     62% at freeze                   61.94% at freeze, 65.8% routed 61.96% at freeze, 66.0% routed
Static IR drop, worst rail                      at most 3%                      0.12% (1.49 mV)                0.17% (2.05 mV)
Router violations, DRC, LVS                     none                            0; TM2.c open; clean           0; TM2.c open; clean
Liberty against flat timing, sign-off's SPEF    within 100 ps                   80 ps (shift, slow)            49 ps (both modes, slow)
Coverage, lines and branches                    at least 90%                    98.9%, 97.8%                   99.2%, 98.4%
Mutants, all and control                        26 of 30, 14 of 20              26 of 30, 18 of 20             30 of 30, 19 of 20
Power, workload, typical                                                        131.1 mW (23.6 mW clock)       206.0 mW (35.9 mW clock)
==============================================  ==============================  =============================  =============================

The clock figures are the project's clock report on the routed DEF with
extracted wires; its skew counts every SRAM clock pin. Sign-off's own clock
check passed on both macros (clock skew 0.204 and 0.215 ns).

Views
-----

The LEF, the Liberty models and the SDCs are committed in ``views/``, and
both release runs found them equal to the ones they built (``rebuilt``, 9 of
9 items). The GDS, the netlist and the SPEFs are built by ``make views`` and
are not committed. Their sums are in ``views/bonham_mpd.sha256`` and
``views/bonham_mpd8.sha256``, which ``make signoff`` checks, and the clean
clone rebuilt every file below to the same bytes as the development
checkout. The SPEFs of ``bonham_mpd8`` are sign-off's own extraction, and
those of ``bonham_mpd`` the layout tool's. Both netlists leave out the fill
cells.

==============================  ===========  ================================================================
File                            Bytes        SHA-256
==============================  ===========  ================================================================
``bonham_mpd.gds``              184578414    5d201d3de3a13dd111faae6619c199be31e96a1d2819a314694f25d8f12db1b8
``bonham_mpd.v``                15219099     563a63fc15ccd492f03fc7059185f38f307a1978888a200ef07bc16ded3efa80
``bonham_mpd_slow.spef``        177298419    f059aa27cd15fc18146282483da87784c54dcc330cd12c5697542ed1bf49cbb8
``bonham_mpd_typ.spef``         177298387    f32c2b404082baec9e1b0e53a0893b9af482eca027470fdf026e12e49018d860
``bonham_mpd_fast.spef``        177298399    05a8a428e1d268cf8ab924dc186639dca5d6bec03d3fe5c96bdc765a39c14a3d
``bonham_mpd.lef``              185583       dc55836a7bbd4f76eaaf3de44db2fae1bcff6af10f8a3d04b79fcc2a80a115da
``bonham_mpd_func_slow.lib``    1299740      afd9711d3a5bf74f78a8d2e20e3d87916da43f77a64bd31956e4a2a034f86b31
``bonham_mpd_func_typ.lib``     1319257      f99be9dfe2b0c3b185db64eada9d4133427e8bdee452290d5e4a9ddcdcb19103
``bonham_mpd_func_fast.lib``    1315508      a6edb28db988462c22d04b69314836d911f2f0c56d234e25c32784d04c7664a8
``bonham_mpd_shift_slow.lib``   1329828      989cb4b6d52b25954a764c5e5cad6784bc70ed4e303bd53d352f7c536564db73
``bonham_mpd_shift_typ.lib``    1349364      66015b6e4814b09e62c2f4b971585c4d4b1d82d80cd868f31791b3afd0955970
``bonham_mpd_shift_fast.lib``   1345926      d6a45683bcc63eadf9420cc0537a0d00b901b463043d6580a42730fae2cce699
``bonham_mpd_func.sdc``         6243         856fd93f3436fb17e6c14c90e7b510d8105726747a4f0bbd1a19cee78eb0eed9
``bonham_mpd_shift.sdc``        5659         3c744a00dd7571c0c29b2f36ec2a75d2183f10a1ee7d12edb0dfd464382a2f76
``bonham_mpd8.gds``             291866238    58b6dc94e4832f0a848a8f2f3243dbaac4f63e7dae2e97ffbf988e56ba34fe7c
``bonham_mpd8.v``               25493331     23b02a6fad7d5a70e016f0ba2fe4a545b7f98c62a813a92288d8f612d054648a
``bonham_mpd8_slow.spef``       204456087    b53a7e14e1ace8ac03a35936682a3660e8e8ed9f38099c50b0488a81ba2fab6f
``bonham_mpd8_typ.spef``        204456084    daf8de8bb95a6dac7a990fd0259e7c442e39351ce760b98bcaca47b49a65cc1a
``bonham_mpd8_fast.spef``       204456087    8d1cb0d2a08b4c4f04ca1d2e796d3b418bae059baafc62295c7477769ae0ea60
``bonham_mpd8.lef``             193251       6435c8dbf13b3d3102b59ab32dc43af3c5b60c283a4c2593f91cb1ad137b9c66
``bonham_mpd8_func_slow.lib``   1291742      06f52f29213711b3a08f90ab288b53f8579105136484eedf6b8ad7087e2e5070
``bonham_mpd8_func_typ.lib``    1321539      b923fe3c0c2bc55ec87c9c15312dcd73182577602b23f69fa4a999f61f5505ec
``bonham_mpd8_func_fast.lib``   1311809      50b909d4ff18dd2b3630d6799c9a01f3cb619e6b0a5af4d9b83547dfaf4ca3da
``bonham_mpd8_shift_slow.lib``  1321773      e3f8a51648f2a3b25ec2e4546ae060a89e09e1156d448aa9e6506af4254006b8
``bonham_mpd8_shift_typ.lib``   1351962      ac9efe6b3d415c59c871eff2c995d25a08cb549e95c9e9eec3c93e7118a5a980
``bonham_mpd8_shift_fast.lib``  1342186      f4b89fb2799cb64451c8aa3a79994c5061bffcf78f912abc0e6c66feef2861c2
``bonham_mpd8_func.sdc``        6243         856fd93f3436fb17e6c14c90e7b510d8105726747a4f0bbd1a19cee78eb0eed9
``bonham_mpd8_shift.sdc``       5659         3c744a00dd7571c0c29b2f36ec2a75d2183f10a1ee7d12edb0dfd464382a2f76
==============================  ===========  ================================================================

Known limits
------------

- TopMetal2 density (TM2.c) is open on both macros, as above. A chip that
  places either macro must bring TopMetal2 over it to the kit's density with
  its own straps and fill. While that row stands in ``signoff/pending``,
  neither macro can pass the release bars.
- No timing run sees the fill: sign-off's extraction and the views' SPEFs
  come from the routed database, and the fill is in the GDS alone, as close
  as the kit's 0.42 um fill spacing to the wires.
- A release leaves out the kit's extra DRC rules. They passed on the
  ``bonham_mpd`` GDS in the first run of release 1.0.1 and have never run
  on ``bonham_mpd8``: a run of them was started during this release and
  stopped after 33 minutes, unfinished, to free memory for the release runs.
- Hold at the fast corner is +0.022 ns on ``bonham_mpd`` at ``queue_lo``'s
  write data, and +0.052 ns on ``bonham_mpd8`` at ``queue_hi``'s.
- One SRAM clock of ``bonham_mpd8`` (``history[2]``) is 0.098 ns behind its
  earliest capture register at the slow corner, 2 ps inside the
  specification's 0.1 ns.
- The RTL check rests some compare points on 20,000 random cycles rather
  than proof (1,536 of 46,056 on ``bonham_mpd``, 2,063 of 73,092 on
  ``bonham_mpd8``: the lanes' scaled plateau comparison) and compares
  functional mode only; the scan shift check covers the chains.
- Mutants survive: four of 30 and two of 20 on ``bonham_mpd``, one of 20 on
  ``bonham_mpd8`` (run records "Testbench, coverage and mutants" and
  "Testbench at 8 channels").
- Glitch power is not counted in the power figures.
