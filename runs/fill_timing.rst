Fill and timing
===============

Both macros carry metal fill on Metal1 to TopMetal1, which ``flow/fill.py``
adds to the GDS after the merge. Until this run no timing run counted it.
This record finds out which extraction can see the fill, bounds its effect
on both macros, and gives the fill keep-off that followed. The layouts
themselves (placement and routing) are those of release 2.0, and every
figure "without fill" below is theirs.

Which extraction counts the fill
--------------------------------

The routed DEF of ``bonham_mpd`` was copied three times: as it is, with the
810,045 metal fill pieces of its filled GDS in a ``FILLS`` section, and with
the same pieces as the rectangles of a special net ``FILL_GROUND`` with
``USE GROUND``. Each copy was extracted with the kit's rules, as sign-off's
extraction does it, and by the layout tool's extraction.

=======================  ===========================  ==========================
Copy of the routed DEF   Sign-off's extraction        Layout tool's extraction
=======================  ===========================  ==========================
Without fill             731.8 pF (nominal)           761.5 pF (nominal)
Fill in ``FILLS``        the same SPEF, byte for      860.8 pF, +13.0%
                         byte apart from its date
Fill as a grounded net   860.7 pF, +17.6%             not run
=======================  ===========================  ==========================

Sign-off's extraction leaves out fill that the database holds as fill, so
moving the fill from the GDS into the database would not let sign-off time
it. The fill stays a step of the GDS. Sign-off's routing check reads the
``FILLS`` section, but that was not tried here. The layout tool's
extraction counts fill held as fill, as floating metal (its log speaks of
"how far fill floats"), and adds less than the same pieces grounded.

Methods
-------

Two runs count the fill, each on a copy of the routed DEF that leaves the
layout as it is.

- **Grounded, on sign-off's timing** (``make fill-timing``).
  ``flow/fill_def.py --as ground`` draws every metal fill piece of the final
  GDS as a wire of a grounded net. ``signoff run --only
  parasitics,slack,clocks`` then extracts and times that copy in both modes
  and at every corner, the models are held to flat timing on its SPEFs, and
  the clock report runs on it. The fill is taken as grounded because that is
  the bound. A floating piece adds its coupling to a wire in series with its
  coupling to everything else, which is less than the coupling alone that a
  grounded piece adds, so grounded fill gives every net at least its real
  capacitance. Setup slack on grounded fill is therefore a lower bound. Hold
  is given with and without the fill, since fill slows the data paths and
  the clock alike.
- **Floating, on the layout tool's extraction** (``make fill-float``).
  ``flow/fill_def.py --as fill`` puts the pieces into the ``FILLS`` section,
  the layout tool extracts that copy at the nominal corner and scales it to
  each corner as the views do, and the models are held to flat timing on it
  and the clock report runs on it.

Fill at the kit's spacing
-------------------------

The first grounded run was made on the fill of release 2.0, which stands
0.42 um from every wire. On ``bonham_mpd`` the wire capacitance rose from
820 pF to 974 pF at the slow corner, and the core clock's mean arrival moved
from 1.845 ns to 2.060 ns. Setup slack fell from +0.410 ns to +0.127 ns and
hold rose from +0.022 ns to +0.085 ns, but the models ended up to 594 ps from
flat timing, with 3,269 port arcs over the limit::

    check views: func slow sign-off: 1528 port checks, worst scan_out[1] core_clk min rise model 4.252 flat 4.794 ns, off by -541 ps
    check views: shift slow sign-off: 1596 port checks, worst scan_out[1] core_clk max rise model 4.704 flat 5.298 ns, off by -594 ps

Most of that was the clock. The 0.215 ns later arrival at the port
registers shifts every core-clock port arc, and the clock network runs
double-spaced under its non-default rule, which the fill then closed to
0.42 um. The rest came from the long nets between the scan chains' last
registers and the north pins.

The fix
-------

``flow/fill_keepoff.py`` finds two sets of wires in the routed DEF. The
first is each port's path to its first register (inputs traced forward
through every cell that is not a register, outputs backward). The second is
the clock network, traced from ``core_clk`` and ``hclk`` through buffers and
the clock pins of the clock gates. The paths of ``scan_en``, ``test_mode``,
``core_rst_n`` and ``hresetn`` are left out, because they reach every
register. Their trees would add about 8% of Metal2's wire length, and their
budgets are 10 ns or asynchronous. ``flow/fill.mk`` sets the keep-offs.

=====================  ================  ====================  ==============
Wires                  Nets (4 / 8 ch)   Own layer             Layers next to
                                                               it
=====================  ================  ====================  ==============
Port paths             2,142 / 2,310     2.5 um                2.0 um
Clock network          4,849 / 9,148     1.0 um                0.6 um
Every other wire                         0.42 um (the kit's)   none
=====================  ================  ====================  ==============

Wider keep-offs were tried on ``bonham_mpd`` and dropped. With 1.5 um and
1.0 um on both sets, Metal2 fell to an estimated 33.9%, under the kit's 35%
minimum. With 1.0 um and 0.6 um on both sets, Metal2 was 36.3%, and the models
were still 287 ps from flat timing on grounded fill. Metal2 bounds the
keep-off. The estimates come from the merged shapes of each layer over the
outline and read 0.26 points above the density deck's figure on the old
fill.

The filled GDS files are new: ``bonham_mpd`` 095e52b3... and ``bonham_mpd8``
d1f4fdc8... (SHA-256, in ``views/``). The fill timing runs were made on
scratch builds of the same settings before commit a44f3a4, and their GDS
files are byte for byte those of the committed flow.

Figures
-------

Slack is sign-off's, in ns, on the layout without fill (the release 2.0
layout, and ``signoff run --only parasitics,slack,clocks`` of this session
on ``bonham_mpd``) and on the same layout with the final fill grounded. The
clock arrival is sign-off's mean at the core-clock registers. Model distance
is the worst port arc of ``make check-views-signoff`` or ``make
fill-float``.

``bonham_mpd``:

================================  ============  ================  ===============
Figure                            Without fill  Kit-spacing fill  Final fill,
                                                grounded          grounded
================================  ============  ================  ===============
Setup, func, slow                 +0.410        +0.127            +0.194
Setup, shift, slow                +26.355       +26.183           +26.329
Hold, func and shift, fast        +0.022        +0.085            +0.081
Hold, func and shift, slow        +0.197        +0.228            +0.224
``core_clk`` arrival, slow; fast  1.845; 0.797  2.060; 0.883      1.921; 0.827
``core_clk`` skew (sign-off)      0.204         0.167             0.185
Wire capacitance, slow (pF)       820           974               935
Models from flat timing           within 80 ps  594 ps            237 ps
================================  ============  ================  ===============

``bonham_mpd8``:

================================  ============  ===============
Figure                            Without fill  Final fill,
                                                grounded
================================  ============  ===============
Setup, func, slow                 +0.244        +0.089
Setup, shift, slow                +26.363       +26.333
Hold, func and shift, fast        +0.052        +0.096
Hold, func and shift, slow        +0.231        +0.255
``core_clk`` arrival, slow; fast  2.157; 0.968  2.243; 1.002
``core_clk`` skew (sign-off)      0.215         0.219
Wire capacitance, slow (pF)       1,307         1,489
Models from flat timing           49 ps         258 ps
================================  ============  ===============

The figures without fill for ``bonham_mpd8`` are those of its release
sign-off run of this release (run record "Release 2.0.1"), equal to release
2.0's.

On the layout tool's extraction, without the fill (``make fill-float
FILL_FLOAT_INPUT=`` the routed DEF) and with the final fill floating. The
clock figures are the project's clock report for ``core_clk``, in ns:

==============================  ===================  ===================  ===================  ===================
Figure                          ``bonham_mpd``,      ``bonham_mpd``,      ``bonham_mpd8``,     ``bonham_mpd8``,
                                without fill         fill floating        without fill         fill floating
==============================  ===================  ===================  ===================  ===================
Insertion, slow; typ; fast      2.060; 1.301; 0.880  2.079; 1.313; 0.888  2.422; 1.548; 1.075  2.450; 1.561; 1.083
Skew, slow; typ; fast           0.201; 0.118; 0.084  0.190; 0.110; 0.079  0.231; 0.134; 0.101  0.229; 0.127; 0.097
Models, worst port arc          30 ps                194 ps, shift slow   83 ps                231 ps, shift slow
Models, every other arc                              within 83 ps                              within 73 ps
==============================  ===================  ===================  ===================  ===================

Floating, the fill adds 19 ps and 28 ps to the slow insertion delays,
against 215 ps for the kit-spacing fill grounded on sign-off's timing on
``bonham_mpd``. The derivative's models are built from sign-off's
extraction, so the layout tool's figures for it carry that difference too
(83 ps without fill, on ``ahb_hrdata[10]``).

On this extraction without the fill, the clock report of ``bonham_mpd8``
fails at the slow corner on one SRAM, by 3 ps::

    FAIL u_core.g_history[2].u_history.u_sram.u_macro clock offset -0.035 to +0.103 ns from its capture registers

The project's clock report on its own extraction, which ``make signoff``
runs, gives that SRAM +0.098 ns, and with the fill floating it passes on the
layout tool's extraction too.

Setup and hold slack hold at every corner and mode with the fill grounded,
and the clock stays inside 3.0 ns and 0.6 ns. Hold on ``bonham_mpd`` rises
from +0.022 ns to +0.081 ns.

What stayed open in release 2.0.1
---------------------------------

The models do not hold the specification's 100 ps with the fill counted.
Floating, the only arcs over it are the ``core_rst_n`` ``max_delay`` arcs of
the ``shift`` mode at the slow and typical corners (``bonham_mpd`` 194 ps and
142 ps at slow, 104 ps at typ; ``bonham_mpd8`` 231 ps and 143 ps at slow, 145 ps at
typ). That arc
is the test-mode path from the reset pin through the reset tree to every
register, under a 40 ns budget. Its tree keeps the kit's fill spacing in
release 2.0.1. The next sections find the cause and a fill that holds the
arc, which release 2.0.2 carries. Grounded, the worst arcs are that
same arc (237 ps and 258 ps) and the clock to ``scan_out`` and
``ingress_tready`` arcs (up to 158 ps on ``bonham_mpd8``). The models are
built without the fill, because sign-off's extraction, which is the
reference that they are held to, cannot count it.

The worst of the other arcs of ``bonham_mpd`` with the fill floating is
83 ps, on ``scan_in[14]`` in the ``shift`` mode at the slow corner. This
record gave 78 ps until 2026-12-23, the worst of the ``func`` mode, and was
corrected from the same run's tables (``build/fill_float/check``).

Not run: setup and hold slack with the fill floating (the layout tool's
figures were used for the models and the clock alone); the routing check
with the fill in the database.

The reset tree
--------------

The arc's worst path on ``bonham_mpd``, timed on the layout tool's SPEF of
the release fill at the slow corner, runs from the port through the reset
bypass and twenty stages of the routed repair's buffers and inverters, most
of them of the smallest size, each driving 40 to 60 fF::

     2    0.158    0.261    0.290    0.298 ^ port_buffer17905/X (sg13g2_buf_4)
     1    0.009    0.095    0.343    0.640 ^ u_core_reset.u_bypass/X (sg13g2_mux2_1)
     ...
     6    0.060    0.379    0.319    2.559 ^ rebuffer11819/Y (sg13g2_inv_1)
     6    0.043    0.286    0.414    2.973 v rebuffer10902/Y (sg13g2_inv_1)
     7    0.042    0.295    0.382    3.356 ^ rebuffer11960/Y (sg13g2_inv_1)
     ...
     5    0.055    0.184    0.327    5.221 ^ rebuffer16534/X (sg13g2_buf_2)
                   0.185    0.009    5.230 ^ u_pfb.coeff_selected[0][13][11]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_2)

Small cells on a 5.2 ns path follow their load closely, so a few percent
more wire capacitance moves the arc by 0.2 ns. The same path without the
fill arrives at 4.53 ns on the worst endpoint, a clock gate's enable.

``flow/fill.py`` now takes two settings for this, both off in release 2.0.1
(``flow/fill.mk``):

- ``--resets`` and ``--keep-off-resets`` trace each reset port forward
  through every cell that is not a register, as the port paths are traced,
  and keep the fill that far from the tree's wires on their own layer and on
  the layers next to it. For ``core_rst_n`` that is 2,898 nets on
  ``bonham_mpd``.
- ``--refill`` fills what the grid leaves on the named layers from three
  more grids, offset by half a pitch diagonally, across and up, and drops
  any piece that would break the kit's width or spacing.

With both off, ``make gds`` rebuilds both release GDS files to their sums
(``make check-sums``). With a misspelt reset port the script stops before
writing anything (``ValueError: no net on port core_reset_n``).

Each trial below was filled on ``bonham_mpd``'s merged GDS with the release
keep-offs for ports and clocks, put into a copy of the routed DEF as fill,
and timed floating on the layout tool's extraction as ``make fill-float``
does. Density is the estimate from the merged shapes over the outline,
which read 0.26 points above the density deck's figure on the old fill.
Trials with the refill on every metal layer moved ``scan_in[14]`` to
108 ps, through the clock network on Metal4 and Metal5, so the refill was
kept to Metal2 and Metal3.

===============  ==========  ======  ======  ================  ============
Reset keep-off   Refill      Metal2  Metal3  ``core_rst_n``,   Other arcs,
(own; next to)                               shift, slow       worst
===============  ==========  ======  ======  ================  ============
none (release)   none        35.78%  36.48%  194 ps            83 ps
1.0; 0.6 um      none        33.02%  33.64%  44 ps             82 ps
1.0; 0.6 um      Metal2, 3   34.46%  35.02%  44 ps             82 ps
0.8 um; none     Metal2, 3   35.95%  37.24%  134 ps            83 ps
0.8; 0.3 um      Metal2, 3   35.42%  36.17%  51 ps             82 ps
0.6; 0.3 um      Metal2, 3   36.22%  36.43%  58 ps             82 ps
0.6; 0.2 um      Metal2, 3   36.37%  36.65%  59 ps             82 ps
none; 0.2 um     Metal2, 3   36.81%  37.04%  81 ps             83 ps
===============  ==========  ======  ======  ================  ============

The refill of the rows at 1.0 and 0.6 um and at 0.8 um used the diagonal
grid alone. At 0.8 and 0.3 um, the diagonal grid alone gave 35.28% and
36.07% and the same arcs, so the two more grids add about 0.1 point. Fill
directly above and below the tree's wires sets most of the arc: with no
keep-off on the layers next to it the arc stays at 134 ps, and 0.2 um there
takes it under 100 ps.

The derivative's tree is longer. On ``bonham_mpd8``, whose models come from
sign-off's extraction and already lie 50 ps from the layout tool's timing
on this arc without fill, 0.6 um and 0.3 um left 104 ps, 0.6 um on both
102 ps, and 0.8 um and 0.4 um 84 ps.

The candidate fill
------------------

The settings that hold both bars are 0.6 um and 0.3 um on ``bonham_mpd``
and 0.8 um and 0.4 um on ``bonham_mpd8``, each with the refill on Metal2
and Metal3. On the fill that each gives, with the fill floating:

======================================  ======================  ========================
Figure                                  ``bonham_mpd``          ``bonham_mpd8``
======================================  ======================  ========================
``core_rst_n`` arc, slow; typ; fast     58; 30; 24 ps           84; 41; 24 ps
Every port arc, worst                   82 ps, ``scan_in[14]``  84 ps, ``core_rst_n``
``core_clk`` insertion, slow            2.078 ns                2.449 ns
``core_clk`` skew, slow                 0.190 ns                0.229 ns
Metal2; Metal3 (estimate)               36.22%; 36.43%          35.30%; 35.48%
Density deck                            every rule but TM2.c    every rule but TM2.c
======================================  ======================  ========================

The same fill grounded on sign-off's timing (``signoff run --only
parasitics,slack,clocks`` on a copy of the routed DEF with the fill as a
grounded net, as ``make fill-timing`` does), against the release fill
grounded, in ns:

===============================  ==================  ==================
Figure                           ``bonham_mpd``      ``bonham_mpd8``
===============================  ==================  ==================
Setup, func, slow                +0.189 (+0.194)     +0.090 (+0.089)
Setup, shift, slow               +26.330 (+26.329)   +26.335 (+26.333)
Hold, fast                       +0.078 (+0.081)     +0.096 (+0.096)
Hold, slow                       +0.225 (+0.224)     +0.255 (+0.255)
``core_clk`` arrival, slow       1.919 (1.921)       2.240 (2.243)
``core_clk`` skew (sign-off)     0.186 (0.185)       0.220 (0.219)
===============================  ==================  ==================

Every check of the three passed on both. On ``bonham_mpd`` the refill
costs 5 ps of setup and 3 ps of hold against the release fill, both still
above the figures without fill for hold (+0.022 ns) and well above zero for
setup. The candidate files were built outside the flow with
``flow/fill.py --resets core_rst_n --keep-off-resets SAME ADJACENT --refill
Metal2 Metal3`` and the release settings for the rest. Their SHA-256 sums
are d28b274e... (``bonham_mpd``) and aa174a53... (``bonham_mpd8``), so a
flow that adopts these settings can be held to the figures above.

The kit's extra DRC rules passed on ``bonham_mpd8``'s candidate GDS
(aa174a53..., ``signoff run --only drc`` with ``extra_rules = true``): 862
rules, 0 violations, 6,334 s. The same run on ``bonham_mpd``'s candidate
was stopped for want of memory while it shared the machine with that run,
and has no verdict.

Release 2.0.2 carries this fill (next section).

The fill of release 2.0.2
-------------------------

``flow/fill.mk`` now sets ``FILL_RESETS = core_rst_n``, the reset keep-off
of each macro (``FILL_KEEP_OFF_RESETS_bonham_mpd`` 0.6 and 0.3 um,
``FILL_KEEP_OFF_RESETS_bonham_mpd8`` 0.8 and 0.4 um) and ``FILL_REFILL =
Metal2 Metal3`` (commit 9a4eeea). ``make gds`` built both GDS files to the
candidate's bytes, d28b274e... and aa174a53..., and ``make fill-float`` and
``make fill-timing`` then ran on them in the flow on 2026-12-23, at commits
2de7649 and later that change no file that these targets read.

With the fill floating, ``make fill-float`` passed on both macros::

    check views: shift slow: 1596 port checks, worst scan_in[14] core_clk setup rise model 40.289 flat 40.207 ns, off by +82 ps
    check views: PASS, limit 100 ps

    check views: shift slow: 1596 port checks, worst core_rst_n core_clk max_delay rise model 36.300 flat 36.216 ns, off by +84 ps
    check views: PASS, limit 100 ps

The first is ``bonham_mpd``, the second ``bonham_mpd8``. With the fill
grounded, ``make fill-timing`` passed the three sign-off checks on both and
failed the models' check on both, as it did on the fill of release 2.0.1,
mostly on the scan ports at the slow corner. Figures, with release 2.0.1's fill in
parentheses:

======================================  =========================  =========================
Figure                                  ``bonham_mpd``             ``bonham_mpd8``
======================================  =========================  =========================
``core_rst_n`` arc, floating, slow      58 ps (194 ps)             84 ps (231 ps)
Every port arc, floating, worst         82 ps (194 ps)             84 ps (231 ps)
``core_clk`` insertion; skew, floating  2.078; 0.190 ns            2.449; 0.229 ns
Setup, func, slow, grounded             +0.189 ns (+0.194 ns)      +0.090 ns (+0.089 ns)
Hold, fast, grounded                    +0.078 ns (+0.081 ns)      +0.096 ns (+0.096 ns)
Hold, slow, grounded                    +0.225 ns (+0.224 ns)      +0.255 ns (+0.255 ns)
``core_clk`` arrival; skew, grounded    1.919; 0.186 ns            2.240; 0.220 ns
Models, grounded, worst                 169 ps, ``scan_in[14]``    160 ps, ``scan_out[1]``
                                        (237 ps, ``core_rst_n``)   (258 ps, ``core_rst_n``)
Arcs over 100 ps, grounded              43 (``scan_in``,           31 (``scan_out``,
                                        ``scan_out``)              ``ingress_tready``,
                                                                   ``hresetn``)
======================================  =========================  =========================

Every arc over 100 ps is at the slow corner. The grounded model figures are
a bound, since floating fill adds less than the same fill grounded.
Grounded, ``core_rst_n`` is 61 ps on ``bonham_mpd`` and 84 ps on
``bonham_mpd8``. Over 100 ps stay the clock to ``scan_out`` arcs (both
macros, up to 135 ps and 160 ps), the ``scan_in[14]`` setup and hold arcs
(``bonham_mpd``, 169 ps), the clock to ``ingress_tready`` arc (105 ps) and
the ``shift`` mode's ``hresetn`` arc (100.5 ps), both of ``bonham_mpd8``.
The ``hresetn`` tree keeps the kit's fill spacing, as ``core_rst_n``'s did.
Release 2.0.1's record gives only the worst grounded arc, so whether the
refill moved these arcs grounded was not measured. Floating, every arc is
within 82 ps and 84 ps. The models are still held to sign-off's
extraction, on which they pass in the release sign-off.

By mode and corner, with the fill floating (layout tool's extraction) and
grounded (sign-off's timing), slack in ns and the models' worst port arc in
ps. The skew is the project's clock report for ``core_clk``:

=====================================  ==================  ==================
Figure                                 ``bonham_mpd``      ``bonham_mpd8``
=====================================  ==================  ==================
Setup, func, slow; fast (grounded)     +0.189; +2.370      +0.090; +2.360
Setup, shift, slow; fast (grounded)    +26.330; +28.480    +26.335; +28.312
Hold, func, slow; fast (grounded)      +0.225; +0.078      +0.255; +0.096
Hold, shift, slow; fast (grounded)     +0.224; +0.078      +0.255; +0.096
Skew, slow; fast (floating)            0.190; 0.080        0.229; 0.097
Skew, slow; fast (grounded)            0.186; 0.075        0.220; 0.094
Models, func, slow; fast (floating)    77; 26              73; 29
Models, shift, slow; fast (floating)   82; 27              84; 29
Models, func, slow; fast (grounded)    152; 47             149; 52
Models, shift, slow; fast (grounded)   169; 51             160; 55
=====================================  ==================  ==================

The kit's extra DRC rules ran on ``bonham_mpd``'s new GDS alone on
2026-12-23 (``make extra-rules`` at commit 9a4eeea, with the density deck
runs beside it): PASS, 862 rules, 0 violations, 3,760 s, the longest rule
part 3,499 s. Together with the run on ``bonham_mpd8``'s GDS in the previous
section, both GDS files of release 2.0.2 have the extra rules' verdict.
