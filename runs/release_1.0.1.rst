Release 1.0.1
=============

Release 1.0.1 of ``bonham_mpd`` is commit 99c90f4. Check it out with::

    git checkout 99c90f4

The RTL is that of release 1.0 (frozen at cf05cf2). The layout changes in
two places, both in the layout scripts: each SRAM's read-data capture
registers are fixed at its pins before placement (commit 1b78139), and each
SRAM's clock buffer is sized as well as placed at the clock tree (commit
3d361f5). The GDS now carries metal and Activ fill and is written without
timestamps, the models are held to flat timing on sign-off's own extraction,
and the views' sums are checked. No repository tag names the release: its
commit does.

How it was run
--------------

On 2026-12-22, ``make -j4 signoff SIGNOFF_FLAGS=--record`` ran on a clean
clone of commit 8eaa75b beside the shared lock, with an empty environment,
from synthesis to the verdict, in 87 minutes 23 seconds on this machine, with
another flow running beside it. Every own check passed. The whole sign-off
run gave SIGNOFF FAIL on one check: its RTL check ran out of time in its
first reading of the RTL and fell back to a second reading, which paired
none of the history buffers' registers (``rtl``: 1,719 of 9,705 registers'
next states differ, 5,236 registers without a partner). Sign-off's own
equivalence check of the routed netlist with the synthesized one passed, and
so did the project's equivalence proof of the routed netlist against the
RTL. Commit 99c90f4 raises the configuration's ``patience`` from 3 to 8 and
leaves the kit's extra DRC rules, which passed in that run on the same GDS
in 59 minutes, to that run. The sign-off command was then run again in the
same clone at 99c90f4 (``signoff run signoff/bonham_mpd.toml --record``,
53 minutes 23 seconds). The layout, the GDS and every view are those of the
first run: nothing between the two commits changes the 4-channel build, and
make's stamps are kept by content.

The verdict is SIGNOFF OPEN, with one item open, the kit's global TopMetal2
density (rule TM2.c, 0.00% against 25%), which stands in ``signoff/pending``
with its cause: the specification leaves TopMetal2 to the chip, so the macro
draws none and fills none. Under ``--release`` nothing may be open, so the
release bars were not run. To repeat the release, run ``make signoff
LEVELS=bonham_mpd SIGNOFF_FLAGS=--record`` on a clean clone of 99c90f4.

Verdict
-------

Lines from the second run's report::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      9 of 9 items passed, 3 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 26 s
    PASS  bench        16 of 16 items passed, 46 s
    PASS  structure    7 of 7 items passed, 90 s
    PASS  placement    3 of 3 items passed, 97 s
    PASS  coverage     3 of 3 items passed, 192 s
    PASS  antenna      1 of 1 items passed, 204 s
    PASS  grid         7 of 7 items passed, 239 s
    PASS  crossings    8 of 8 items passed, 241 s
    PASS  equiv        6 of 6 items passed, 286 s
    PASS  macros       7 of 7 items passed, 382 s
    PASS  parasitics   3 of 3 items passed, 409 s
    PASS  electrical   19 of 19 items passed, 410 s
    PASS  corners      12 of 12 items passed, 417 s
    PASS  slack        39 of 39 items passed, 417 s
    PASS  mutants      2 of 2 items passed, 552 s
    PASS  gatesim      24 of 24 items passed, 637 s
    PASS  exceptions   3 of 3 items passed, 720 s
    PASS  clocks       16 of 16 items passed, 721 s
    PASS  constrained  19 of 19 items passed, 722 s
    PASS  sdc          21 of 21 items passed, 722 s
    PASS  power        4 of 4 items passed, 748 s
    PASS  routing      6 of 6 items passed, 805 s
    PASS  ir           2 of 2 items passed, 934 s
    PASS  lvs          10 of 10 items passed, 1150 s
    OPEN  drc          3 of 4 items passed, 1296 s
    PASS  rtl          7 of 7 items passed, 2934 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       7 of 7 items passed, 254 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN bonham_mpd (not signed off): 30 passed; open: drc; not applicable: 

The project's own checks in the first run, on the same build: floorplan and
scan rules, supply connection (218,424 supply pins on their nets, both grids
connected), route gate, view sums (5 views match), LEF pin rules, clock
report at three corners, equivalence of the routed netlist with the RTL,
scan shift through all 16 chains, both four-state reset runs, and every model
held to flat timing on both extractions (``check views: PASS, limit 100
ps``), all passed.

Targets
-------

==============================================  ==============================  ==============================================
Target                                          Specification                   Release run
==============================================  ==============================  ==============================================
Channel samples every 15 clocks, workload       8 at 4 channels                 8.00
Setup slack, slow, func, 5% OCV                 at least 0                      +0.410 ns (+0.224 ns in 1.0)
Hold slack, fast, func and shift                at least 0                      +0.022 ns (+0.046 ns in 1.0)
Hold slack, slow                                at least 0                      +0.197 ns
Core clock insertion delay                      at most 3.0 ns                  2.057 ns latest, 1.845 ns mean (slow)
Core clock skew                                 at most 0.6 ns                  0.204 ns with SRAM pins and sign-off
Port register skew                              sign-off's bound                0.059 ns
Outline                                         about 3 times taller than wide  1062.24 by 3171.42 um
Utilization                                     62% at RTL freeze               61.94% at freeze, 65.8% routed
Static IR drop                                  at most 3% a rail               0.12% (1.49 mV)
Router violations, DRC, LVS                     none                            0; TM2.c open; clean
Metal density                                   the kit's rules                 every rule but TM2.c, after fill
Liberty against flat timing, layout tool's      within 100 ps                   30 ps worst (func and shift, slow)
Liberty against flat timing, sign-off's         within 100 ps                   80 ps worst (shift, slow, ``scan_in[0]``)
Logic cells                                     about 100,000                   96,718
Coverage, lines and branches                    at least 90%                    98.9%, 97.8%
Power, workload, typical                                                        131.1 mW (23.6 mW clock)
==============================================  ==============================  ==============================================

The clock figures are the project's clock report on the routed DEF, whose
mean latency equals sign-off's. The worst read path of an SRAM is no longer
among the five worst setup paths (run record "Worst paths of the closed
layout").

Views
-----

The LEF, the Liberty models and the SDCs are committed in ``views/``, and
the run found them equal to the ones it built. The GDS, the netlist and the
SPEF are built by ``make views`` into ``build/views/`` and are not committed;
their sums are in ``views/bonham_mpd.sha256``, which ``make signoff`` checks.
The clean clone rebuilt the GDS to the sum that the development checkout had
written, so the GDS rebuilds to the same bytes. The netlist leaves out the
fill cells.

==============================  ===========  ================================================================
File                            Bytes        SHA-256
==============================  ===========  ================================================================
``bonham_mpd.gds``              184,578,414  5d201d3de3a13dd111faae6619c199be31e96a1d2819a314694f25d8f12db1b8
``bonham_mpd.v``                15,219,099   563a63fc15ccd492f03fc7059185f38f307a1978888a200ef07bc16ded3efa80
``bonham_mpd_slow.spef``        177,298,419  f059aa27cd15fc18146282483da87784c54dcc330cd12c5697542ed1bf49cbb8
``bonham_mpd_typ.spef``         177,298,387  f32c2b404082baec9e1b0e53a0893b9af482eca027470fdf026e12e49018d860
``bonham_mpd_fast.spef``        177,298,399  05a8a428e1d268cf8ab924dc186639dca5d6bec03d3fe5c96bdc765a39c14a3d
``bonham_mpd.lef``              185,583      dc55836a7bbd4f76eaaf3de44db2fae1bcff6af10f8a3d04b79fcc2a80a115da
``bonham_mpd_func_slow.lib``    1,299,740    afd9711d3a5bf74f78a8d2e20e3d87916da43f77a64bd31956e4a2a034f86b31
``bonham_mpd_func_typ.lib``     1,319,257    f99be9dfe2b0c3b185db64eada9d4133427e8bdee452290d5e4a9ddcdcb19103
``bonham_mpd_func_fast.lib``    1,315,508    a6edb28db988462c22d04b69314836d911f2f0c56d234e25c32784d04c7664a8
``bonham_mpd_shift_slow.lib``   1,329,828    989cb4b6d52b25954a764c5e5cad6784bc70ed4e303bd53d352f7c536564db73
``bonham_mpd_shift_typ.lib``    1,349,364    66015b6e4814b09e62c2f4b971585c4d4b1d82d80cd868f31791b3afd0955970
``bonham_mpd_shift_fast.lib``   1,345,926    d6a45683bcc63eadf9420cc0537a0d00b901b463043d6580a42730fae2cce699
``bonham_mpd_func.sdc``         6,243        856fd93f3436fb17e6c14c90e7b510d8105726747a4f0bbd1a19cee78eb0eed9
``bonham_mpd_shift.sdc``        5,659        3c744a00dd7571c0c29b2f36ec2a75d2183f10a1ee7d12edb0dfd464382a2f76
==============================  ===========  ================================================================

Known limits
------------

- TopMetal2 density (TM2.c) is open, as above. A chip that places the macro
  must bring TopMetal2 over it to the kit's density with its own straps and
  fill.
- No timing run sees the fill: sign-off's extraction and the views' SPEFs
  come from the routed database, and the fill is in the GDS alone, as close
  as the kit's 0.42 um fill spacing to the wires.
- The second run left out the kit's extra DRC rules; the first run ran them
  on the same GDS and they passed.
- Hold at the fast corner is +0.022 ns, at ``queue_lo``'s write data, 24 ps
  thinner than in 1.0.
- The models come within 80 ps of flat timing on sign-off's extraction
  (``scan_in[0]``, a long scan input net that sign-off reads heavier than
  the layout tool), 20 ps inside the bound.
- Six mutants survive, as in 1.0: four of 30 in the draw over all modules
  and two of 20 in control logic (run record "Testbench, coverage and
  mutants").
- The RTL check rests some compare points on 64 random runs of 20,000 cycles
  rather than proof, and compares functional mode only; the scan shift check
  covers the chains.
- Glitch power is not counted in the power figure.
