Runs
====

One line a run that decided something, newest last. ``signoff.csv`` holds
the main figures of the last sign-off run made with ``--record``, written by
the sign-off command; later runs hold the layout within 2% of it. Stage is the last stage
reached. Slacks are at the slow corner (1.08 V, 125 C) with 5% OCV and the
specification's uncertainties, in ns; hold is the worst hold slack before any
hold repair unless noted. Area is the synthesized cell area, SRAMs included,
or the placed design area.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - CHANNELS
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - trial synthesis
     - 239faed
     - 8
     - synthesis
     - -1.70 (estimate)
     -
     -
     -
     -
     - 2,920,479
     - ``trial_synthesis.rst``
   * - trial synthesis
     - 239faed
     - 4
     - synthesis
     - -1.62 (estimate)
     -
     -
     -
     -
     - 1,840,329
     - ``trial_synthesis.rst``
   * - first placement
     - 9ed56ec
     - 8
     - legalization
     - +0.047
     - 0
     - -0.490
     - 30 (trial route)
     -
     - 3,349,947
     - ``first_placement_8ch.rst``
   * - bench, coverage, mutants
     - df9a0fe
     - 4
     - RTL
     -
     -
     -
     -
     -
     -
     - ``bench_mutants.rst``
   * - placement at 4 channels
     - c2a1eda
     - 4
     - legalization
     - +0.196
     - 0
     - -0.496
     -
     -
     - 2,119,409
     - ``routed_4ch.rst``
   * - routed at 4 channels
     - c2a1eda
     - 4
     - detailed route, fill, GDS
     - +0.238
     - 0
     - +0.082 (fast, after repair)
     - 0
     - 0
     - 3,368,809 (die)
     - ``routed_4ch.rst``
   * - flow rebuilt, LEF via resistance, both modes
     - 40367a4
     - 4
     - detailed route
     - +0.132 (flow), +0.224 (sign-off)
     - 0
     - -0.007 (flow), -0.0055 (sign-off), fast
     - 0 (one gcell edge over the derated capacity)
     - 0
     - 3,368,809 (die)
     - ``closure_correlation.rst``
   * - routed repair
     - a682538
     - 4
     - routed repair, fill, GDS
     - +0.132 (flow), +0.224 (sign-off)
     - 0
     - +0.049 (flow), +0.046 (sign-off), fast
     - 0
     - 0
     - 3,368,809 (die)
     - ``closure_correlation.rst``, ``worst_paths.rst``
   * - whole sign-off, recorded
     - a682538
     - 4
     - sign-off, SIGNOFF PASS
     - +0.224
     - 0
     - +0.046 (fast, both modes)
     - 0
     - 0
     - 3,368,809 (die)
     - ``signoff_closed.rst``
   * - release 1.0, clean clone
     - 19a5983
     - 4
     - sign-off with release bars, SIGNOFF PASS
     - +0.224
     - 0
     - +0.046 (fast, both modes)
     - 0
     - 0
     - 3,368,809 (die)
     - ``release_1.0.rst``
   * - capture registers at the SRAM pins
     - 1b78139
     - 4
     - routed repair
     - +0.335 (flow)
     - 0
     - +0.044 (flow), fast
     - 1 edge over capacity in the final table
     - 0
     - 3,368,809 (die)
     - ``capture_registers.rst``
   * - density of the 1.0 GDS, then with fill
     - a682538, 0cd4adc
     - 4
     - DRC with density rules
     -
     -
     -
     -
     - 12 rules, then 1 (TM2.c)
     - 3,368,809 (die)
     - ``density_fill.rst``
   * - trial synthesis, derivative
     - 20f4dee
     - 8
     - synthesis
     - -1.70 (estimate)
     -
     -
     -
     -
     - 2,920,479
     - ``trial_synthesis_8ch.rst``
   * - global route, derivative
     - 3561abe
     - 8
     - global route
     - +0.187
     - 0
     - -0.427 before repair
     - 0
     -
     - 5,328,414 (die)
     - ``floorplan_8ch.rst``
   * - bench at 8 channels
     - 575ddbf
     - 8
     - RTL
     -
     -
     -
     -
     -
     -
     - ``bench_8ch.rst``
   * - routed derivative, sign-off timing
     - 3d361f5
     - 8
     - routed repair
     - +0.146 (flow), +0.244 (sign-off)
     - 0
     - +0.055 (flow), +0.052 (sign-off), fast
     - 0
     - 0
     - 5,328,414 (die)
     - ``lane_context_8ch.rst``, ``band_routing_8ch.rst``, ``chain_hop_8ch.rst``, ``worst_paths.rst``
   * - release 1.0.1, clean clone, first run
     - 8eaa75b
     - 4
     - sign-off, SIGNOFF FAIL (rtl timed out; drc open on TM2.c)
     - +0.410
     - 0
     - +0.022 (fast, both modes)
     - 0
     - 1 open (TM2.c)
     - 3,368,809 (die)
     - ``release_1.0.1.rst``
   * - release 1.0.1, clean clone, sign-off again
     - 99c90f4
     - 4
     - sign-off, SIGNOFF OPEN (TM2.c)
     - +0.410
     - 0
     - +0.022 (fast, both modes)
     - 0
     - 1 open (TM2.c)
     - 3,368,809 (die)
     - ``release_1.0.1.rst``
   * - derivative, layout checks of sign-off
     - 3d361f5
     - 8
     - sign-off ``--only`` layout checks: 15 pass, drc open on TM2.c
     -
     -
     -
     - 0
     - 1 open (TM2.c)
     - 5,328,414 (die)
     - this table; ``README.rst``
   * - derivative, first whole sign-off
     - bdf0fcb (layout of 3d361f5)
     - 8
     - sign-off, SIGNOFF FAIL (record had no row; drc open on TM2.c)
     - +0.244
     - 0
     - +0.052 (fast, both modes)
     - 0
     - 1 open (TM2.c)
     - 5,328,414 (die)
     - ``signoff_first_8ch.rst``
   * - release 2.0, clean clone, ``bonham_mpd``
     - bdf0fcb
     - 4
     - sign-off ``--release``, SIGNOFF FAIL (TM2.c alone)
     - +0.410
     - 0
     - +0.022 (fast, both modes)
     - 0
     - 1 (TM2.c)
     - 3,368,809 (die)
     - ``release_2.0.rst``
   * - release 2.0, clean clone, ``bonham_mpd8``
     - dde9d33
     - 8
     - sign-off ``--release``, SIGNOFF FAIL (TM2.c alone)
     - +0.244
     - 0
     - +0.052 (fast, both modes)
     - 0
     - 1 (TM2.c)
     - 5,328,414 (die)
     - ``release_2.0.rst``
   * - fill counted as grounded, fill at the kit's spacing, ``bonham_mpd``
     - d3920ad
     - 4
     - sign-off timing on a copy of the routed DEF
     - +0.127
     - 0
     - +0.085 (fast, both modes)
     - not run
     - not run
     - 3,368,809 (die)
     - ``fill_timing.rst``
   * - fill counted as grounded, final fill, ``bonham_mpd``
     - a44f3a4
     - 4
     - sign-off timing on a copy of the routed DEF
     - +0.194
     - 0
     - +0.081 (fast, both modes)
     - not run
     - not run
     - 3,368,809 (die)
     - ``fill_timing.rst``
   * - fill counted as grounded, final fill, ``bonham_mpd8``
     - a44f3a4
     - 8
     - sign-off timing on a copy of the routed DEF
     - +0.089
     - 0
     - +0.096 (fast, both modes)
     - not run
     - not run
     - 5,328,414 (die)
     - ``fill_timing.rst``
   * - release 2.0.1, clean clone, ``bonham_mpd``
     - 55fda8d
     - 4
     - sign-off ``--release``, SIGNOFF PASS
     - +0.410
     - 0
     - +0.022 (fast, both modes)
     - 0
     - 0
     - 3,368,809 (die)
     - ``release_2.0.1.rst``
   * - release 2.0.1, clean clone, ``bonham_mpd8``
     - 07650a4
     - 8
     - sign-off ``--release``, SIGNOFF PASS
     - +0.244
     - 0
     - +0.052 (fast, both modes)
     - 0
     - 0
     - 5,328,414 (die)
     - ``release_2.0.1.rst``
   * - kit's extra DRC rules, final GDS, ``bonham_mpd``
     - 5e1c489
     - 4
     - sign-off ``--only drc``, 862 rules, PASS
     - not run
     - not run
     - not run
     - not run
     - 0
     - 3,368,809 (die)
     - ``release_2.0.1.rst``
   * - kit's extra DRC rules, final GDS, ``bonham_mpd8``
     - 5e1c489
     - 8
     - sign-off ``--only drc``, 862 rules, PASS
     - not run
     - not run
     - not run
     - not run
     - 0
     - 5,328,414 (die)
     - ``release_2.0.1.rst``
   * - candidate fill off the reset tree, grounded, ``bonham_mpd``
     - d2d1dda
     - 4
     - sign-off timing on a copy of the routed DEF
     - +0.189
     - 0
     - +0.078 (fast, both modes)
     - not run
     - not run
     - 3,368,809 (die)
     - ``fill_timing.rst``
   * - candidate fill off the reset tree, grounded, ``bonham_mpd8``
     - d2d1dda
     - 8
     - sign-off timing on a copy of the routed DEF
     - +0.090
     - 0
     - +0.096 (fast, both modes)
     - not run
     - not run
     - 5,328,414 (die)
     - ``fill_timing.rst``
   * - kit's extra DRC rules, release 2.0.2 GDS, ``bonham_mpd``
     - 9a4eeea
     - 4
     - sign-off ``--only drc``, 862 rules, PASS
     - not run
     - not run
     - not run
     - not run
     - 0
     - 3,368,809 (die)
     - ``release_2.0.2.rst``
   * - fill off the reset tree, grounded, ``bonham_mpd`` (``make fill-timing``)
     - 2de7649
     - 4
     - sign-off timing on a copy of the routed DEF
     - +0.189
     - 0
     - +0.078 (fast, both modes)
     - not run
     - not run
     - 3,368,809 (die)
     - ``fill_timing.rst``
   * - fill off the reset tree, grounded, ``bonham_mpd8`` (``make fill-timing``)
     - 2de7649
     - 8
     - sign-off timing on a copy of the routed DEF
     - +0.090
     - 0
     - +0.096 (fast, both modes)
     - not run
     - not run
     - 5,328,414 (die)
     - ``fill_timing.rst``
   * - release 2.0.2, clean clone, ``bonham_mpd``
     - 2de7649
     - 4
     - sign-off ``--release``, SIGNOFF PASS
     - +0.410
     - 0
     - +0.022 (fast, both modes)
     - 0
     - 0
     - 3,368,809 (die)
     - ``release_2.0.2.rst``
   * - release 2.0.2, clean clone, ``bonham_mpd8``
     - 2de7649
     - 8
     - sign-off ``--release``, SIGNOFF PASS
     - +0.244
     - 0
     - +0.052 (fast, both modes)
     - 0
     - 0
     - 5,328,414 (die)
     - ``release_2.0.2.rst``
   * - counter ECO, ``bonham_mpd``, working tree
     - bcda6ee
     - 4
     - sign-off ``--record``, SIGNOFF PASS
     - +0.082
     - 0
     - +0.027 (fast, both modes)
     - 0
     - 0
     - 3,368,809 (die)
     - ``counter_eco.rst``
   * - counter ECO, ``bonham_mpd8``, working tree
     - bcda6ee
     - 8
     - ECO ``finish`` step (flow extraction)
     - -1.693
     - -46.739
     - +0.055 (fast, both modes)
     - 0
     - 0
     - 5,328,414 (die)
     - ``counter_eco.rst``
   * - record mends, ``bonham_mpd``, working tree
     - afa5431
     - 4
     - sign-off ``--record``, SIGNOFF FAIL (mutants, rtl, faults)
     - +0.287
     - 0
     - +0.072 (all corners)
     - 0
     - 0
     - 3,368,809 (die)
     - ``record_mends.rst``
   * - record mends, ``bonham_mpd8``, working tree
     - afa5431
     - 8
     - sign-off ``--record``, SIGNOFF PASS
     - +0.278
     - 0
     - +0.022 (all corners)
     - 0
     - 0
     - 5,328,414 (die)
     - ``record_mends.rst``
   * - record mends, revision 2, ``bonham_mpd`` and ``bonham_mpd8``
     - afa5431
     - 4, 8
     - routed repair (flow extraction)
     - +0.171, +0.139
     - 0
     - +0.051, +0.031 (fast)
     - 0
     - 0
     - 3,368,809, 5,328,414 (die)
     - ``record_mends.rst``
   * - record mends with the local turn wait, ``bonham_mpd``
     - 593aca5
     - 4
     - sign-off ``--record``, SIGNOFF PASS
     - +0.240
     - 0
     - +0.065 (all corners)
     - 30 tracks at global route
     - 0
     - 3,368,809 (die)
     - ``record_mends.rst``
   * - same, ``bonham_mpd8``, first layout
     - 912f2bd
     - 8
     - sign-off stopped after ``electrical`` failed (``port_buffers``)
     - +0.184 (flow)
     - 0
     - +0.055 (fast, flow)
     - 18 tracks at global route
     - 0
     - 5,328,414 (die)
     - ``record_mends.rst``
   * - same, ``bonham_mpd8`` with the port buffer step
     - 3ee292b
     - 8
     - sign-off stopped after ``electrical`` failed (one capacitance); slacks from the flow's extraction
     - +0.087
     - 0
     - +0.053 (fast)
     - 13 tracks at global route
     - 0
     - 5,328,414 (die)
     - ``record_mends.rst``
   * - same, ``bonham_mpd`` revision 2
     - 912f2bd
     - 4
     - sign-off ``--record``, SIGNOFF FAIL (rtl)
     - +0.224
     - 0
     - +0.059 (all corners)
     - 1 track at global route
     - 0
     - 3,368,809 (die)
     - ``record_mends.rst``
   * - same, ``bonham_mpd8`` revision 2
     - fd6865e
     - 8
     - routed repair; ``--only electrical`` FAIL (one slew)
     - +0.261 (flow)
     - 0
     - +0.094 (fast, flow)
     - 17 tracks at global route
     - 0
     - 5,328,414 (die)
     - ``record_mends.rst``
   * - routed limit repair, ``bonham_mpd8``
     - eea52a3
     - 8
     - routed repair; two input nets buffered (330.3 and 311.5 fF read at x 1.176)
     - +0.087 (flow)
     - 0
     - +0.053 (fast, flow)
     - 13 tracks at global route
     - 0
     - 5,328,414 (die)
     - ``record_mends.rst``
   * - same, ``bonham_mpd8`` revision 2
     - eea52a3
     - 8
     - routed repair; SRAM address net and one input net buffered
     - +0.261 (flow)
     - 0
     - +0.094 (fast, flow)
     - 17 tracks at global route
     - 0
     - 5,328,414 (die)
     - ``record_mends.rst``
   * - ``bonham_mpd`` revision 2, RTL check alone
     - 157d3e2
     - 4
     - ``--only rtl``, passed in 1,923 s on an idle machine
     -
     -
     -
     -
     -
     -
     - ``record_mends.rst``
   * - ``bonham_mpd`` revision 2, layout unchanged
     - e696e92
     - 4
     - sign-off ``--record``, SIGNOFF FAIL (rtl, on a loaded machine)
     - +0.224
     - 0
     - +0.059 (all corners)
     - 1 track at global route
     - 0
     - 3,368,809 (die)
     - ``record_mends.rst``
   * - ``bonham_mpd8`` with the limit repair
     - 314465d
     - 8
     - sign-off killed for memory after 20 checks passed
     - +0.087 (flow)
     - 0
     - +0.053 (fast, flow)
     - 13 tracks at global route
     - 0
     - 5,328,414 (die)
     - ``record_mends.rst``
   * - same, second run alone
     - 314465d
     - 8
     - sign-off ``--record``: 28 checks passed; RTL check fell back to its second reading (patience 16)
     - +0.087 (flow)
     - 0
     - +0.053 (fast, flow)
     - 13 tracks at global route
     - 0
     - 5,328,414 (die)
     - ``record_mends.rst``
   * - ``bonham_mpd`` revision 2, whole run alone
     - 1757f7f
     - 4
     - sign-off ``--record``: SIGNOFF PASS, 30 checks, 64 min 17 s
     - +0.224
     - 0
     - +0.059 (all corners)
     -
     - 0
     - 3,368,809 (die)
     - ``record_mends.rst``
   * - ``bonham_mpd8``, whole run
     - 1757f7f
     - 8
     - sign-off ``--record``: 28 checks passed; RTL check fell back, stopped before a verdict
     - +0.172
     - 0
     - +0.054 (all corners)
     -
     - 0
     - 5,328,414 (die)
     - ``record_mends.rst``
   * - ``bonham_mpd``, whole run alone
     - 1757f7f
     - 4
     - sign-off ``--record``: SIGNOFF PASS, 31 checks, 74 min 29 s
     - +0.240
     - 0
     - +0.065 (all corners)
     -
     - 0
     - 3,368,809 (die)
     - ``record_mends.rst``
   * - ``bonham_mpd8`` revision 2, whole run
     - 1757f7f
     - 8
     - sign-off ``--record``: 27 checks passed; coverage ERROR (null handle in the coverage build), RTL check fell back, stopped before a verdict
     - +0.341
     - 0
     - +0.090 (all corners)
     -
     - 0
     - 5,328,414 (die)
     - ``record_mends.rst``
