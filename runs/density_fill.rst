Metal density and fill
======================

No earlier run had checked the kit's density rules on the macro, and its GDS
held no fill. A chip that reserves the macro's area cannot fill over it, and
the macro has to meet the density rules by itself. The sign-off configuration
now sets ``density = true`` under ``[decks]``, and the GDS step of the flow
adds fill after the merge.

The runs below were made on the released routed layout (the routed repair
stage of commit a682538, DEF SHA-256 02ea8640...52d0), with scratch copies
of the configuration and the GDS, and ``-j 4``.

Density of the closed layout
----------------------------

``signoff run signoff/bonham_mpd.toml --only drc --out
build/signoff/density0`` on the released GDS failed on twelve rules, with 64
markers. Every metal from Metal1 to Metal5 was under the global minimum of
35%, Metal2 to Metal5 were under 25% in all 14 windows of 800 by 800 um,
Activ missed its global minimum by 0.83 points, and TopMetal1 and TopMetal2
were far under their 25%. Lines from the report::

    FAIL  drc          3 of 15 items passed, 3233 s
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
            fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.'
            fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
            fail rule/M2Fil.h: 14 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'
            ...
            fail rule/TM1.c: 1 of '5.22. TM1.c: Min. global TopMetal1 density [%]: 25.00.'
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

The same holds for Metal3, Metal4 and Metal5 (``M3.j`` to ``M5.j`` and
``M3Fil.h`` to ``M5Fil.h``, 14 windows each). The maximum densities,
Activ's window rules and the GatPoly minimum passed.

Fill
----

``flow/fill.py`` reads the merged GDS and adds fill shapes on the kit's
filler datatype 22, in the top cell itself. It fills only inside the rows'
area (4.8 um from the west and east edges and 7.56 um from the south and
north edges, as "Keep-outs and routing over the macro" in the BONHAM-MPD
integration notes states), never over an SRAM's outline
and never on TopMetal2, which belongs to the chip. On each layer it takes the
drawn shapes with the kit's fill clearances out of that area, cuts what is
left along a grid of slits into pieces no wider than the kit allows, and
drops pieces that are too narrow or that meet another at a corner. Activ
fill stays outside every cell outline, which leaves it only the channels
around the SRAMs that no cell occupies. Before it writes anything, the script checks
the fill against the kit's least and greatest fill width, least fill space
and 5 nm grid, and stops on any fault.

The kit's own fill script was not used, because it fills only inside a seal
ring, and a macro has none.

=========  ===========  ========  ===============  =============================
Layer      Free (um2)   Pieces    Fill (um2)       Slits (pitch 5 um)
=========  ===========  ========  ===============  =============================
Activ      48,520       2,463     40,127           0.42 um
Metal1     724,778      76,037    529,185          0.42 um
Metal2     1,501,858    114,847   927,797          0.42 um
Metal3     1,505,494    110,588   1,007,617        0.42 um
Metal4     1,646,365    98,229    1,052,960        0.6 um
Metal5     2,095,088    114,927   1,335,019        0.8 um
TopMetal1  2,364,973    13,716    1,263,969        3 um (pitch 13 um)
=========  ===========  ========  ===============  =============================

The merge took 11 s and the fill 179 s, in one process of 1.9 GB. The filled
GDS is 184,888,970 bytes, against 146,242,826 before.

Density before and after
------------------------

The figures are the density deck's own, over the whole outline of
3,368,809 um2.

=========  ===========  ========  ========  ===========
Layer      Rule (%)     Before    After     Verdict
=========  ===========  ========  ========  ===========
Activ      35 to 55     34.17%    35.36%    pass
GatPoly    at least 15  17.88%    17.88%    pass
Metal1     35 to 60     30.41%    46.12%    pass
Metal2     35 to 60     12.18%    39.72%    pass
Metal3     35 to 60     13.20%    43.11%    pass
Metal4     35 to 60     12.95%    44.20%    pass
Metal5     35 to 60     6.86%     46.49%    pass
TopMetal1  25 to 70     5.77%     43.29%    pass
TopMetal2  25 to 70     0.00%     0.00%     fail
=========  ===========  ========  ========  ===========

No 800 by 800 um window of the filled GDS was under 25% or over 75% on any
metal, or out of 25% to 65% on Activ. Activ passes by 0.36 points only,
because it can be filled only in the SRAM channels.

TopMetal2 still fails ``TM2.c``. The macro draws nothing on TopMetal2,
because that layer belongs to the chip. The abstract leaves TopMetal2 free
over the whole outline, and the chip's straps and fill can cover it there.

Sign-off on the filled GDS
--------------------------

``signoff run build/dev_fill/bonham_mpd_try.toml --only drc,lvs -j 4
--out build/signoff/fill1`` read the filled GDS and the released DEF. Lines
from the report::

    PASS  lvs          10 of 10 items passed, 2327 s
            pass shorts: 0 shorts
            pass devices: 0 devices or device layers are drawn outside the netlist's cells
            pass top/bonham_mpd: compared 424700 instances, 117035 nets and 422 ports

The DRC, with the main rules, the extra rules and the density deck, passed
every rule but ``TM2.c``, and every fill rule of the kit among them::

    FAIL  drc          3 of 4 items passed, 3380 s
            pass gds/wires: 0 shapes of the database are missing from the GDS
            pass gds/cells: 0 cells differ between the GDS and the database
            pass deck: ran 862 KLayout rules, density; markers in build/signoff/fill1/drc
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
    figures: drc_violations=1

The run took 56 minutes in all, beside other jobs on the machine. The extra
rules hold the fill's least width and space (``AFil.a1``, ``AFil.b``,
``M1Fil.a1`` to ``M5Fil.b``, ``TM1Fil.a`` and ``TM1Fil.b``), which a
``--release`` run of over 10,000 cells leaves out. The fill script checks
those itself.

Extraction
----------

The sign-off's parasitics check does not see the fill. It reads the DEF of
``files.def`` into a database and extracts that with OpenROAD, and the
hand-off SPEFs are extracted from the routed database too. Neither holds the
fill, which exists in the GDS alone. The fill comes as close as 0.42 um to
the wires, and no timing run has counted the coupling capacitance that it
adds.

A GDS that rebuilds to the same bytes
-------------------------------------

Both GDS writers now leave the timestamps of the library and its cells at
zero. Two builds from the same DEF, by the commands of ``make gds``, the
first from a copy of the released DEF and the second from the frozen one in
place, gave equal files::

    6f55b4b4f3ae7c63c87dc6e93a3c8f8da081a2019b2f473242cb643a773ad97d  bonham_mpd_merged.gds
    b78520680da3d5cd2c022975b997c62090a51d41cc8fa1ead459dcdd421d25d1  bonham_mpd.gds

The merged GDS differs from the released one in its 2,982 timestamp bytes
alone. ``make views-sums`` writes ``views/bonham_mpd.sha256`` with the sums
of the GDS, the netlist and the three SPEFs, and ``make check-sums``, which
``make signoff`` runs, compares the built views with it. The netlist and
SPEF sums equal those of release 1.0. Changed by one cell name in a copy of
the netlist, the check failed::

    2c2
    < 9569ea26420722c77b68601885c48867181b0840b381fdc6409f128586bc7247  bonham_mpd.v
    ---
    > 62c055abcf9e31ea0beb7335d4f3643a3b26509e23844521996d655af081414d  bonham_mpd.v
    check-sums: FAIL, the views above differ from build/dev_fill/sumtest.sha256

Checks seen to fail
-------------------

======================================  ======================================================
Planted fault                           What the fill script printed
======================================  ======================================================
``--margin 4.8013 7.56``                ``FAIL Activ 2463 pieces off the 0.005 um grid``
The drop of crowded pieces left out     ``FAIL Metal5 108 places narrower than 1.0 um``, and
                                        ``43 places closer than 0.42 um``
Fill grid pitch of 6 um on the metals   ``FAIL Metal5 83693 pieces wider than 5.0 um``
======================================  ======================================================

Each ended with ``nothing written`` and exit status 1.

Not checked
-----------

- The effect of the fill's capacitance on timing. Sign-off and the hand-off
  views are both extracted without it.
- ``make gds``, ``make views-sums`` and ``make check-sums`` were not run on
  the flow's own folders. The GDS commands were run by hand, and the sum
  rules on copies of the views.
- A whole sign-off run with density on.
- ``TM2.c`` fails and is on no pending list. While density is on, every run
  of ``drc`` fails on it, a release included.

Density as a recorded check (release 2.0.1)
-------------------------------------------

Sign-off now runs the block's rule set, without the kit's density rules,
because those include TM2.c, a whole-chip rule on TopMetal2, which the
specification leaves to the chip. ``signoff/LEVEL_density.toml`` differs
from ``signoff/LEVEL.toml`` only in ``density = true``, both sharing
``signoff/LEVEL.base.toml``, and ``make density-check`` runs it as
``signoff run signoff/LEVEL_density.toml --only drc --out
build/signoff/density_LEVEL`` on the final GDS. The fill of this release
keeps further from the port paths and the clock network (run record "Fill
and timing"), so these runs are on the GDS files of commit a44f3a4 and
later, ``bonham_mpd`` 095e52b3... and ``bonham_mpd8`` d1f4fdc8....

``bonham_mpd``, run of 2026-12-22, 783 s for drc::

    FAIL  drc          3 of 4 items passed, 783 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (531.12, 1585.71) in bonham_mpd
    pass deck: ran 590 KLayout rules, density
    TM2.c marker: layer_area_um2 0.000, ratio_percent 0.000, limit_percent 25.000 (min)

``bonham_mpd8``, run of 2026-12-22, 1525 s for drc::

    FAIL  drc          3 of 4 items passed, 1525 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (667.44, 1995.84) in bonham_mpd8
    pass deck: ran 590 KLayout rules, density
    TM2.c marker: layer_area_um2 0.000, ratio_percent 0.000, limit_percent 25.000 (min)

The density deck reports a figure only where a rule fails, as a marker in
``drc/density.lyrdb``. For the rules that pass, the verdict below is the
deck's (no marker), and the figure is the project's own estimate: the merged
drawn and fill shapes of the layer over the outline, from the final GDS.
That estimate read 0.26 points above the deck on Metal2 of the old fill
(39.98% against 39.72%). Window rules are judged by the deck in every window
of 800 by 800 um, and it gives no window's figure.

=========  =====================================  ========  =========  ==============
Rule       Bar                                    4 ch      8 ch       Verdict (both)
=========  =====================================  ========  =========  ==============
AFil.g     Activ global, at least 35%             35.35%    35.54%     pass
AFil.g1    Activ global, at most 55%              35.35%    35.54%     pass
AFil.g2    Activ in each window, at least 25%     deck      deck       pass
AFil.g3    Activ in each window, at most 65%      deck      deck       pass
GFil.g     GatPoly global, at least 15%           17.91%    17.84%     pass
M1.j       Metal1 global, at least 35%            45.15%    45.32%     pass
M1.k       Metal1 global, at most 60%             45.15%    45.32%     pass
M2.j       Metal2 global, at least 35%            35.78%    35.78%     pass
M2.k       Metal2 global, at most 60%             35.78%    35.78%     pass
M3.j       Metal3 global, at least 35%            36.48%    35.95%     pass
M3.k       Metal3 global, at most 60%             36.48%    35.95%     pass
M4.j       Metal4 global, at least 35%            37.29%    37.05%     pass
M4.k       Metal4 global, at most 60%             37.29%    37.05%     pass
M5.j       Metal5 global, at least 35%            39.46%    37.91%     pass
M5.k       Metal5 global, at most 60%             39.46%    37.91%     pass
M1Fil.h    Metal1 in each window, at least 25%    deck      deck       pass
M1Fil.k    Metal1 in each window, at most 75%     deck      deck       pass
M2Fil.h    to M5Fil.k, as M1Fil.h and M1Fil.k     deck      deck       pass
TM1.c      TopMetal1 global, at least 25%         36.40%    36.26%     pass
TM1.d      TopMetal1 global, at most 70%          36.40%    36.26%     pass
TM2.c      TopMetal2 global, at least 25%         0.00%     0.00%      fail, expected
TM2.d      TopMetal2 global, at most 70%          0.00%     0.00%      pass
=========  =====================================  ========  =========  ==============

TM2.c is the one expected miss. The macro draws nothing on TopMetal2,
because the specification gives that layer to the chip, and the chip's
straps and fill over the outline count toward the chip's own TM2.c. The
Metal2 minimum is the closest, 0.78 points over the bar by the estimate, and
it bounds how far the fill can keep from the port paths and clocks.

Density with the fill off the reset tree (release 2.0.2)
--------------------------------------------------------

Release 2.0.2 keeps the fill off the ``core_rst_n`` reset tree and refills
Metal2 and Metal3 from offset grids (run record "Fill and timing"), so both
GDS files are new: ``bonham_mpd`` d28b274e... and ``bonham_mpd8``
aa174a53.... On 2026-12-23 ``make density-check`` ran on them at commits
9a4eeea (``bonham_mpd``) and 2de7649 (``bonham_mpd8``), both beside the kit's
extra rules run on ``bonham_mpd``, and ``make density-estimate`` at 2de7649.

``bonham_mpd``, 923 s for drc::

    FAIL  drc          3 of 4 items passed, 923 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (531.12, 1585.71) in bonham_mpd
    pass deck: ran 590 KLayout rules, density

``bonham_mpd8``, 1683 s for drc::

    FAIL  drc          3 of 4 items passed, 1683 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (667.44, 1995.84) in bonham_mpd8
    pass deck: ran 590 KLayout rules, density

The estimates come from ``flow/layer_density.py`` (``make
density-estimate``), which merges each layer's drawn and fill shapes over
the outline, as the figures of release 2.0.1 were made. The verdicts are
the deck's, every rule passing but TM2.c on both macros.

=========  =====================================  ===============  ===============
Layer      Global bars                            4 ch             8 ch
=========  =====================================  ===============  ===============
Activ      35% to 55% (AFil.g, AFil.g1)           35.35% (35.35%)  35.54% (35.54%)
GatPoly    at least 15% (GFil.g)                  17.91% (17.91%)  17.84% (17.84%)
Metal1     35% to 60% (M1.j, M1.k)                44.70% (45.15%)  44.76% (45.32%)
Metal2     35% to 60% (M2.j, M2.k)                36.22% (35.78%)  35.30% (35.78%)
Metal3     35% to 60% (M3.j, M3.k)                36.43% (36.48%)  35.48% (35.95%)
Metal4     35% to 60% (M4.j, M4.k)                36.04% (37.29%)  35.47% (37.05%)
Metal5     35% to 60% (M5.j, M5.k)                38.87% (39.46%)  37.25% (37.91%)
TopMetal1  25% to 70% (TM1.c, TM1.d)              35.69% (36.40%)  35.51% (36.26%)
TopMetal2  25% to 70% (TM2.c, TM2.d)              0.00% (0.00%)    0.00% (0.00%)
=========  =====================================  ===============  ===============

Release 2.0.1's estimates are in parentheses. The window rules pass on
both. The keep-off takes the fill further from the tree's wires on Metal1
to Metal5, and the refill wins back Metal2 and Metal3. The derivative is
now the closest to a bar, Metal2 at 0.30 points over 35% by the estimate,
which read 0.26 points above the deck on the old fill, so the reset tree's
keep-off there cannot grow much further without another refill.
