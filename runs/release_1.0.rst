Release 1.0
===========

Release 1.0 of BONHAM-MPD is commit 19a5983, which holds the layout of
commit a682538 (RTL of cf05cf2). Check it out with::

    git checkout 19a5983

No repository tag names the release: its commit does. On 2026-12-21, ``make signoff
SIGNOFF_FLAGS=--release`` ran on a clean clone of 19a5983 beside the shared
lock, from synthesis to the verdict, in 47 minutes 36 seconds on this
machine. It rebuilt the layout bit for bit (the routed DEF's SHA-256 equals
that of the recorded run), passed every own check, and gave SIGNOFF PASS
under the release bars, with nothing open and ``signoff/pending`` empty.

Verdict
-------

Lines from the report::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      9 of 9 items passed, 3 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 21 s
    PASS  bench        16 of 16 items passed, 28 s
    PASS  placement    3 of 3 items passed, 60 s
    PASS  structure    7 of 7 items passed, 70 s
    PASS  grid         7 of 7 items passed, 108 s
    PASS  antenna      1 of 1 items passed, 114 s
    PASS  coverage     3 of 3 items passed, 131 s
    PASS  macros       7 of 7 items passed, 133 s
    PASS  crossings    8 of 8 items passed, 155 s
    PASS  equiv        6 of 6 items passed, 166 s
    PASS  parasitics   3 of 3 items passed, 267 s
    PASS  electrical   19 of 19 items passed, 269 s
    PASS  corners      12 of 12 items passed, 279 s
    PASS  slack        39 of 39 items passed, 279 s
    PASS  mutants      2 of 2 items passed, 310 s
    PASS  gatesim      24 of 24 items passed, 449 s
    PASS  power        4 of 4 items passed, 515 s
    PASS  exceptions   3 of 3 items passed, 531 s
    PASS  clocks       16 of 16 items passed, 531 s
    PASS  constrained  19 of 19 items passed, 531 s
    PASS  sdc          21 of 21 items passed, 532 s
    PASS  routing      6 of 6 items passed, 605 s
    PASS  ir           2 of 2 items passed, 676 s
    PASS  drc          3 of 3 items passed, 907 s
    PASS  lvs          10 of 10 items passed, 909 s
    PASS  rtl          7 of 7 items passed, 1087 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       7 of 7 items passed, 215 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bonham_mpd: 32 passed; not applicable: frozen, levels

The project's own checks in the same run: floorplan and scan rules, supply
connection, route gate, LEF pin rules, clock report at three corners,
equivalence of the routed netlist with the RTL, scan shift through all 16
chains, both four-state reset runs, and every model held to flat timing,
all passed.

Targets
-------

==============================================  ==============================  ==============================================
Target                                          Specification                   Release run
==============================================  ==============================  ==============================================
Channel samples every 15 clocks, workload       8 at 4 channels                 8.00
Setup slack, slow, func, 5% OCV                 at least 0                      +0.224 ns
Hold slack, fast, func and shift                at least 0                      +0.046 ns
Core clock insertion delay                      at most 3.0 ns                  2.164 ns latest, 1.947 ns mean (slow)
Core clock skew                                 at most 0.6 ns                  0.265 ns with SRAM pins, 0.227 ns sign-off
Port register skew                              sign-off's bound                0.070 ns
Outline                                         about 3 times taller than wide  1062.24 by 3171.42 um
Utilization                                     62% at RTL freeze               61.94% at freeze, 66.0% routed
Static IR drop                                  at most 3% a rail               0.10% (1.17 mV)
Router violations, DRC, LVS                     none                            0, 0, clean
Liberty against flat timing                     within 100 ps                   32 ps worst (func, slow)
Logic cells                                     about 100,000                   96,718
Power, workload, typical                                                        131.2 mW
==============================================  ==============================  ==============================================

Views
-----

The LEF, the Liberty models and the SDCs are committed in ``views/``, and
the release run found them equal to the ones it built. The GDS, the netlist
and the SPEF are built by ``make views`` into ``build/views/`` and are not
committed. The netlist leaves out the fill cells.

==============================  ===========  ================================================================
File                            Bytes        SHA-256
==============================  ===========  ================================================================
``bonham_mpd.gds``              146,242,826  2e609759daa66a6b8b0d86b8897ab3ca75f23482c1a9882d2d422c37919bbf43
``bonham_mpd.v``                15,399,926   9569ea26420722c77b68601885c48867181b0840b381fdc6409f128586bc7247
``bonham_mpd_slow.spef``        175,571,916  c2df5bee3233b55f0ffe181e547e87b52e333993f271dc6f830f3e0849dab0e9
``bonham_mpd_typ.spef``         175,571,893  f7c2c4f7b65efb975af3f60b39037877b92e41255feb18f09648631db630795b
``bonham_mpd_fast.spef``        175,571,895  5ea69aaf1894e0a84293d3cba80a971155fce3942ef54ee8099935dd938244eb
``bonham_mpd.lef``              188,412      d67f4bb439a781a983888572c8a3a9caf45879e2445058ecd43b84034dd55a73
``bonham_mpd_func_slow.lib``    1,312,869    61b0a7cb8d94c054273fbb0ca78731b8f3dd654d53d72d655b8e82a74d8ea3a7
``bonham_mpd_func_typ.lib``     1,328,452    2c441c0bc6b51e2c5c366260d289a7af9762613c138e8190e15416a276a5223b
``bonham_mpd_func_fast.lib``    1,338,569    f21f4e026a10cdfd88955dd18234b38d69f91d72848d61a1d7d742d703f65dbd
``bonham_mpd_shift_slow.lib``   1,343,424    5bca163a8a1de6697550d4f67241173a41b188c4daefee18766cb89b1cdd887f
``bonham_mpd_shift_typ.lib``    1,359,502    38b87d86e5264bde3b66dc9b8a114d7f4249917192702853a0edc07015033197
``bonham_mpd_shift_fast.lib``   1,369,403    517b823a790f144929eca5299acd7f8f9f47e27ebd04f4fe0c6417a5b9960f65
``bonham_mpd_func.sdc``         6,243        856fd93f3436fb17e6c14c90e7b510d8105726747a4f0bbd1a19cee78eb0eed9
``bonham_mpd_shift.sdc``        5,659        3c744a00dd7571c0c29b2f36ec2a75d2183f10a1ee7d12edb0dfd464382a2f76
==============================  ===========  ================================================================

Known limits
------------

- Six mutants survive: four of 30 in the draw over all modules (5, 8, 17,
  26) and two of 20 in control logic (92, 108), each shown to change nothing
  at the ports or to be flushed during reset (run record "Testbench,
  coverage and mutants").
- The RTL check rests 2,120 of 46,071 compare points, the lane's plateau
  comparison, on 20,000 random cycles rather than proof. Equivalence and the
  RTL check compare functional mode only; the scan shift check covers the
  chains.
- The release leaves out the kit's extra DRC rules, as the release bars do
  above 10,000 cells. The recorded whole run on the same layout ran them and
  passed. Neither run checked density or the SRAMs' insides, which are the
  kit's.
- Glitch power is not counted in the power figure.
- The crossings check did not search shift mode.
- The abstract obstructs TopMetal1 over the whole outline around the supply
  pins. No chip-level power route onto those pins was tried.
- The Liberty models were checked against flat timing on the layout tool's
  extraction, which reads short nets 5 to 11% heavier than sign-off's.
