Release 2.0.1
=============

Release 2.0.1 signs off both macros, ``bonham_mpd`` and ``bonham_mpd8``, at
the release bars: each gives SIGNOFF PASS under ``--release`` from a clean
clone, with nothing on ``signoff/pending``. It is commit 07650a4. Check it
out with ``git checkout 07650a4``. The RTL, the placement and the routing
of both macros are those of release 2.0. What changed:

- Sign-off runs the block's rule set. The kit's density rules, which
  include TM2.c, a whole-chip rule on TopMetal2, run as a recorded check of
  their own, and TM2.c leaves ``signoff/pending``.
- The metal fill keeps further from the port paths and the clock network,
  so both filled GDS files are new.
- The fill's effect on timing is bounded with the fill grounded on
  sign-off's timing, and measured with it floating on the layout tool's
  extraction.
- ``signoff/bonham_mpd8.limits.toml`` holds the frozen outline's die area
  goal, and the configuration no longer carries its own copy.

How it was run
--------------

On 2026-12-22 a clean clone of commit 55fda8d was made beside the locked
limits, and every command ran with an empty environment apart from the tool
paths. ``make check-abutment`` and then ``make level-signoff
LEVEL=bonham_mpd SIGNOFF_FLAGS=--release`` built ``bonham_mpd`` and passed
every prerequisite of ``make signoff``: GDS, views, view sums, the models
held to flat timing on both extractions (worst 30 ps on the layout tool's
SPEF and 80 ps on sign-off's), the LEF pin rules, the routed picture, the
floorplan and scan rules, the supply connections, the route gate, the clock
report at three corners, the equivalence proof of the routed netlist, the
scan shift through all 16 chains and both four-state reset runs. The
sign-off command that followed was killed by the kernel for want of memory
after about 600 s, with 19 checks passed, while other runs of this release
shared the machine. It was run again in the same clone, as the Makefile
runs it, with no other sign-off beside it.

The clone was then brought to 07650a4, which adds the derivative's new GDS
sum and changes the Makefile's fill timing targets, and the prerequisites of
``make signoff`` for ``bonham_mpd8`` were made there. Its first try failed
at the view sums, on the sum that 55fda8d still held, and passed when made
again. The sign-off command followed.

CI, ``.ci/run`` on a clean clone of ebe8464 (the release head's last change
to anything that CI runs) with an empty environment, passed in 52 minutes 2
seconds beside the derivative's release sign-off.

Verdicts
--------

``signoff run signoff/bonham_mpd.toml --release``, 48 min 33 s::

    PASS  drc          3 of 3 items passed, 1047 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  lvs          10 of 10 items passed, 1022 s
    PASS  rtl          7 of 7 items passed, 2677 s
    PASS  faults       8 of 8 items passed, 224 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bonham_mpd: 32 passed; not applicable: frozen, levels

``signoff run signoff/bonham_mpd8.toml --release``, 48 min 20 s::

    PASS  mutants      2 of 2 items passed, 597 s
    PASS  lvs          10 of 10 items passed, 1932 s
    PASS  drc          3 of 3 items passed, 2069 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  rtl          7 of 7 items passed, 2542 s
    PASS  faults       9 of 9 items passed, 340 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bonham_mpd8: 32 passed; not applicable: frozen, levels

Targets against figures
-----------------------

The README's tables give each target of both macros with the commit and the
run of its figure. The main figures of both macros are unchanged from
release 2.0, because the layouts are, and lie within the record that each
run compared (``runs/signoff.csv``).

===============================  ==================  ==================  ==================
Figure                           Specification       ``bonham_mpd``      ``bonham_mpd8``
===============================  ==================  ==================  ==================
Setup slack, slow, 5% OCV        at least 0          +0.410 ns           +0.244 ns
Hold slack, fast; slow           at least 0          +0.022; +0.197 ns   +0.052; +0.231 ns
Core clock insertion; skew       3.0 ns; 0.6 ns      2.057; 0.204 ns     2.403; 0.219 ns
Static IR drop                   3%                  0.12%               0.17%
Models against flat timing       100 ps              80 ps               49 ps
Power, typical                                       131.1 mW            206.0 mW
DRC, LVS, router violations      none                0, clean, 0         0, clean, 0
===============================  ==================  ==================  ==================

Views
-----

The abstracts, the timing models and the constraints are in ``views/`` and
rebuild to the committed files (sign-off's ``rebuilt`` check). The GDS, the
netlist and the SPEFs are built, and ``make check-sums`` holds them to these
SHA-256 sums:

==============================  ================================================================
View                            SHA-256
==============================  ================================================================
``bonham_mpd.gds``              095e52b37b64e98ac0c0630ec5221c0562a93f204c74b64022d26eb9990d78ba
``bonham_mpd.v``                563a63fc15ccd492f03fc7059185f38f307a1978888a200ef07bc16ded3efa80
``bonham_mpd_slow.spef``        f059aa27cd15fc18146282483da87784c54dcc330cd12c5697542ed1bf49cbb8
``bonham_mpd_typ.spef``         f32c2b404082baec9e1b0e53a0893b9af482eca027470fdf026e12e49018d860
``bonham_mpd_fast.spef``        05a8a428e1d268cf8ab924dc186639dca5d6bec03d3fe5c96bdc765a39c14a3d
``bonham_mpd8.gds``             d1f4fdc84cd1f684f594bc9ef6e9cc779cfa549a334e1004fa1decfdbc76a708
``bonham_mpd8.v``               23b02a6fad7d5a70e016f0ba2fe4a545b7f98c62a813a92288d8f612d054648a
``bonham_mpd8_slow.spef``       b53a7e14e1ace8ac03a35936682a3660e8e8ed9f38099c50b0488a81ba2fab6f
``bonham_mpd8_typ.spef``        daf8de8bb95a6dac7a990fd0259e7c442e39351ce760b98bcaca47b49a65cc1a
``bonham_mpd8_fast.spef``       8d1cb0d2a08b4c4f04ca1d2e796d3b418bae059baafc62295c7477769ae0ea60
==============================  ================================================================

Density, fill and timing, and the extra rules
---------------------------------------------

- **Density** (run record "Metal density and fill"): ``make density-check``
  on both final GDS files. Every density rule passes on both macros but
  TM2.c, the chip's, at 0.00% against 25%. Metal2 is the closest, an
  estimated 35.8% against 35% on both.
- **Fill and timing** (run record "Fill and timing"): with the fill
  grounded on sign-off's timing, setup slack is +0.194 ns and +0.089 ns and
  hold +0.081 ns and +0.096 ns, and the clock stays inside its limits. The
  models hold 100 ps with the fill floating on every arc but the ``shift``
  mode's ``core_rst_n`` arc, 194 ps and 231 ps at the slow corner. A fill
  that also keeps off the reset tree and refills Metal2 and Metal3 holds
  that arc at 58 ps and 84 ps, but this release does not carry it (run
  record "Fill and timing", section The candidate fill).
- **Extra rules**: ``make extra-rules`` runs ``signoff run --only drc`` on
  a scratch copy of the shared settings with ``extra_rules = true`` and
  ``patience = 30``. On 2026-12-23 it ran on both final GDS files of this
  release, first ``bonham_mpd8`` and then ``bonham_mpd``, with no placement
  or routing run beside them. Fill trials, an equivalence run and, during
  the second run, the density deck on two trial GDS files shared the
  machine. Each run's report names the GDS sum that it read.

  =================  ==================  ==================
  Figure             ``bonham_mpd``      ``bonham_mpd8``
  =================  ==================  ==================
  GDS, SHA-256       095e52b3...         d1f4fdc8...
  Verdict            PASS, 3 of 3 items  PASS, 3 of 3 items
  Rules run          862                 862
  Violations         0                   0
  Check time         3,281 s             6,768 s
  Longest rule part  extra0, 3,033 s     extra0, 6,405 s
  =================  ==================  ==================

  The release runs ran 590 rules, the block's rule set. Both runs reported::

      PASS  drc          3 of 3 items passed, 6768 s
              note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
              note: density was not checked

  with 3281 s for ``bonham_mpd``. The derivative's run took 1 hour 53
  minutes, inside the five hours that it was given.

Known limits
------------

The README's list of open items holds for this release: the ``core_rst_n``
model arc with the fill counted, the thin hold of
``bonham_mpd`` without fill, the derivative's ``history[2]`` SRAM clock,
the RTL check's random cycles, the seven surviving mutants, and the flow
extraction's pessimism.
