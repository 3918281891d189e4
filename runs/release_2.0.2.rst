Release 2.0.2
=============

Release 2.0.2 signs off both macros, ``bonham_mpd`` and ``bonham_mpd8``,
at the release bars with the fill that keeps off the test-mode reset tree:
each gives SIGNOFF PASS under ``--release`` from a clean clone, with nothing
on ``signoff/pending``. It is commit 2de7649. Check it out with ``git
checkout 2de7649``. The RTL, the placement and the routing of both macros
are those of release 2.0.1 and 2.0. What changed:

- The metal fill keeps 0.6 um (``bonham_mpd``) or 0.8 um (``bonham_mpd8``)
  from the wires of the ``core_rst_n`` reset tree on their own layer, and
  0.3 um or 0.4 um on the layers next to them, and Metal2 and Metal3 are
  refilled from three more grids offset by half a pitch. Both GDS files are
  new.
- With the fill counted as floating, the models now hold the
  specification's 100 ps on every port arc of both macros, the ``shift``
  mode's ``core_rst_n`` arc included (58 ps and 84 ps, against 194 ps and
  231 ps in release 2.0.1).
- The density deck, the fill timing runs and the kit's extra rules ran
  again on the new GDS files.
- ``make density-estimate`` gives the density record's per-layer figures
  from the final GDS.

Release 2.0.1's notes stay as they were written.

How it was run
--------------

On 2026-12-23 a clean clone of commit 2de7649 was made beside the locked
limits, and every command ran with an empty environment apart from the tool
paths. ``make check-abutment`` and then ``make level-signoff
LEVEL=bonham_mpd SIGNOFF_FLAGS=--release`` built ``bonham_mpd`` from
synthesis and passed every prerequisite of ``make signoff``: GDS, views,
view sums (the new GDS sum included), the models held to flat timing on
both extractions (worst 30 ps on the layout tool's SPEF and 80 ps on
sign-off's), the LEF pin rules, the routed picture, the floorplan and scan
rules, the supply connections, the route gate, the clock report at three
corners, the equivalence proof of the routed netlist, the scan shift
through all 16 chains and both four-state reset runs. The sign-off command
followed. The whole make took 1 hour 33 minutes. No other whole sign-off ran
beside it. The derivative's prerequisites, its grounded fill timing (a
sign-off run of parasitics, slack and clocks alone) and CI shared the
machine with it.

For ``bonham_mpd8``, the prerequisites of ``make signoff`` were first made
in the same clone while ``bonham_mpd``'s sign-off ran, and its sign-off
command was started after that. The machine was stopped before that run
gave a verdict, and the clone's build was lost with it. The same clone was
then built again from empty for ``bonham_mpd8`` alone, later on
2026-12-23: ``make check-abutment`` and ``make level-signoff
LEVEL=bonham_mpd8 SIGNOFF_FLAGS=--release`` built it from synthesis,
passed every prerequisite (the GDS, netlist and SPEF sums against
``views/``, the models held to flat timing, worst 49 ps on sign-off's SPEF,
the clock report at three corners, the equivalence proof, the scan shift
and both four-state reset runs) and ran the sign-off command. The whole
make took 1 hour 27 minutes (5,207 s) and the sign-off command 41 min
40 s, with nothing else running. Memory in use on the machine peaked at
39.6 GB of 47 GB during the sign-off command (one-minute samples).

Verdicts
--------

``signoff run signoff/bonham_mpd.toml --release``, 48 min 54 s::

    PASS  drc          3 of 3 items passed, 1107 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  lvs          10 of 10 items passed, 1084 s
    PASS  rtl          7 of 7 items passed, 2625 s
    PASS  faults       8 of 8 items passed, 309 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bonham_mpd: 32 passed; not applicable: frozen, levels

``signoff run signoff/bonham_mpd8.toml --release``, 41 min 40 s::

    PASS  lvs          10 of 10 items passed, 1611 s
    PASS  routing      6 of 6 items passed, 1692 s
    PASS  drc          3 of 3 items passed, 1720 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  rtl          7 of 7 items passed, 2159 s
    PASS  faults       9 of 9 items passed, 340 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bonham_mpd8: 32 passed; not applicable: frozen, levels

Targets against figures
-----------------------

The README's tables give each target of both macros with the commit and the
run of its figure. Sign-off reads the layout without fill, so its figures
equal release 2.0.1's, and they lie within the record that each run
compared (``runs/signoff.csv``). The rows with the fill come from ``make
fill-float`` and ``make fill-timing`` on this release's GDS files (run
record "Fill and timing", section The fill of release 2.0.2).

==================================  ==================  ==================  ==================
Figure                              Specification       ``bonham_mpd``      ``bonham_mpd8``
==================================  ==================  ==================  ==================
Setup slack, slow, 5% OCV           at least 0          +0.410 ns           +0.244 ns
Hold slack, fast; slow              at least 0          +0.022; +0.197 ns   +0.052; +0.231 ns
Core clock insertion; skew          3.0 ns; 0.6 ns      2.057; 0.204 ns     2.403; 0.219 ns
Static IR drop                      3%                  0.12%               0.17%
Models against flat timing          100 ps              80 ps               49 ps
Models, fill floating               100 ps              82 ps               84 ps
Setup; hold fast, fill grounded     at least 0          +0.189; +0.078 ns   +0.090; +0.096 ns
Power, typical                                          131.1 mW            206.0 mW
DRC, LVS, router violations         none                0, clean, 0         0, clean, 0
==================================  ==================  ==================  ==================

Views
-----

The abstracts, the timing models and the constraints are in ``views/`` and
rebuild to the committed files (sign-off's ``rebuilt`` check). They are
release 2.0.1's, since the fill is in the GDS alone. The GDS, the netlist
and the SPEFs are built, and ``make check-sums`` holds them to these
SHA-256 sums. Only the two GDS sums are new:

==============================  ================================================================
View                            SHA-256
==============================  ================================================================
``bonham_mpd.gds``              d28b274ecb15c57993d3be314afe858803f3a4cd0bf6f3de41e1bccc22f45dd4
``bonham_mpd.v``                563a63fc15ccd492f03fc7059185f38f307a1978888a200ef07bc16ded3efa80
``bonham_mpd_slow.spef``        f059aa27cd15fc18146282483da87784c54dcc330cd12c5697542ed1bf49cbb8
``bonham_mpd_typ.spef``         f32c2b404082baec9e1b0e53a0893b9af482eca027470fdf026e12e49018d860
``bonham_mpd_fast.spef``        05a8a428e1d268cf8ab924dc186639dca5d6bec03d3fe5c96bdc765a39c14a3d
``bonham_mpd8.gds``             aa174a53765a8eb5174a2f8ead2ce463d9203a67e98f9a95693d9774832d14e5
``bonham_mpd8.v``               23b02a6fad7d5a70e016f0ba2fe4a545b7f98c62a813a92288d8f612d054648a
``bonham_mpd8_slow.spef``       b53a7e14e1ace8ac03a35936682a3660e8e8ed9f38099c50b0488a81ba2fab6f
``bonham_mpd8_typ.spef``        daf8de8bb95a6dac7a990fd0259e7c442e39351ce760b98bcaca47b49a65cc1a
``bonham_mpd8_fast.spef``       8d1cb0d2a08b4c4f04ca1d2e796d3b418bae059baafc62295c7477769ae0ea60
==============================  ================================================================

Density, fill and timing, and the extra rules
---------------------------------------------

- **Density** (run record "Metal density and fill", section Density with
  the fill off the reset tree): ``make density-check`` on both GDS files.
  Every density rule passes on both macros but TM2.c, the chip's. Metal2 of
  ``bonham_mpd8`` is the closest, an estimated 35.30% against 35%.
- **Fill and timing** (run record "Fill and timing", section The fill of
  release 2.0.2): with the fill floating, ``make fill-float`` passes on
  both, every port arc within 82 ps and 84 ps. With the fill grounded,
  ``make fill-timing`` passes the sign-off checks (setup +0.189 ns and
  +0.090 ns, hold +0.078 ns and +0.096 ns) and fails the models' check at
  the slow corner, mostly on the scan ports (up to 169 ps and 160 ps),
  which is a bound, since floating fill adds less.
- **Extra rules**: ``make extra-rules`` on ``bonham_mpd``'s GDS d28b274e...
  ran alone on 2026-12-23, apart from the density deck runs: PASS, 862
  rules, 0 violations, 3,760 s, the longest rule part (extra0) 3,499 s. On
  ``bonham_mpd8``'s GDS aa174a53... the same check passed on 2026-12-23 in
  the run of the candidate fill, whose bytes this release builds: 862 rules,
  0 violations, 6,334 s.

  ::

      PASS  drc          3 of 3 items passed, 3760 s
              note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
              note: density was not checked

Known limits
------------

The README's list of open items holds for this release: the models' distance
with the fill grounded on the scan ports, the thin hold of ``bonham_mpd``
without fill, the derivative's ``history[2]`` SRAM clock, the RTL check's
random cycles, the seven surviving mutants, and the flow extraction's
pessimism.
