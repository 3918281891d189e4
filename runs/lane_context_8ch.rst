Lane context loop at eight channels
===================================

At eight channels each of the two lanes visits one of its four channels a
clock. In the first cycle of the loop, ``delta_channel`` selects the
channel's context out of four clock-gated banks: the running sums ``C``
(2 x 39 bits) and ``P`` (37 bits), the fill count (9 bits) and the 16-sample
window (512 bits), 636 bits in all. The selected window feeds the eight
quarter sums of the sign-quantized cross-correlation, and the sums and the
window are written back to the bank at the end of the same cycle. Cycles 2
to 5 shift, round, square and scale, and cycle 6 reads the plateau, peak and
event state through a second 4:1 select on ``compare_channel`` and writes
them back. The loop thus takes six cycles from the context read to the last
write-back, within the seven that the specification allows.

The figures below are for the routed repair stage of ``bonham_mpd8``
of commit 3d361f5 (routed DEF SHA-256 e9e5322a...2fa5), at the slow
corner in ``func``, with the extraction of the sign-off run ``signoff run
signoff/bonham_mpd8.toml --only slack,electrical,clocks``. Sign-off's own
path reports hold five paths for each path group over the whole design, so
each cycle of each lane was timed in a session of OpenROAD's ``sta`` that
reads the routed netlist (``eco/bonham_mpd8.v``), sign-off's SPEF of the
corner and
``constraints/bonham_mpd.sdc`` with ``SIGNOFF_MODE=func``, with propagated
clocks, on-chip variation and gated clock checks, as sign-off times them.
Each row is the worst of ``report_checks -from`` the registers of one stage
``-to`` those of the next. Every slack below equals the endpoint's slack in
sign-off's own table of the run within 1 ps.

Cells counts the cells between the launching register and the capturing
pin. Direct is the Manhattan distance between the placements of the two
registers, and walked adds up the distances from cell to cell along the
path.

Worst path of each loop cycle
-----------------------------

Slow corner, ``func``, slacks and data delays in ns.

Lane 0 (``u_core.g_lane[0].u_corr_lane``, channels 0 to 3):

=====  =============================  =======  =====  =====  ================  ===================================================
Cycle  Ends at                        Slack    Cells  Data   Direct / walked   Path
=====  =============================  =======  =====  =====  ================  ===================================================
1      quarter sums                   +0.312   33     5.723  510 / 1533 um     ``delta_channel[1]`` to ``sum_quarter_real[3][17]``
1      bank write-back (sums)         +0.491   40     5.303  648 / 1302 um     ``delta_channel[0]`` to ``bank[1].c_i[38]``
2      ``shift_*``                    +0.327   26     5.687  768 / 776 um      ``sum_quarter_imag[3][0]`` to ``shift_half_imag[0][19]``
3      ``round_*``                    +0.370   39     5.667  376 / 483 um      ``shift_half_real[1][0]`` to ``round_magnitude[20]``
4      ``square_*``                   +0.395   28     5.684  137 / 505 um      ``round_p[13]`` to ``square_p2[36]``
5      ``compare_*``                  +0.407   32     5.667  434 / 709 um      ``square_channel[1]`` to ``compare_scaled[36]``
6      bank write-back (state)        +0.624   22     4.598  283 / 944 um      ``compare_channel[1]`` to ``bank[3].u_record_gate`` enable
=====  =============================  =======  =====  =====  ================  ===================================================

Lane 1 (``u_core.g_lane[1].u_corr_lane``, channels 4 to 7):

=====  =============================  =======  =====  =====  ================  ===================================================
Cycle  Ends at                        Slack    Cells  Data   Direct / walked   Path
=====  =============================  =======  =====  =====  ================  ===================================================
1      quarter sums                   +0.245   36     5.806  470 / 920 um      ``delta_channel[0]`` to ``sum_quarter_real[7][16]``
1      bank write-back (sums)         +0.426   38     5.481  511 / 1490 um     ``delta_channel[1]`` to ``bank[1].p[24]``
2      ``shift_*``                    +0.413   24     5.640  613 / 660 um      ``sum_quarter_real[0][0]`` to ``shift_half_real[0][19]``
3      ``round_*``                    +0.418   38     5.526  495 / 867 um      ``shift_half_imag[0][0]`` to ``round_magnitude[20]``
4      ``square_*``                   +0.350   28     5.649  156 / 296 um      ``round_p[2]`` to ``square_p2[36]``
5      ``compare_*``                  +0.452   26     5.529  174 / 479 um      ``square_c_q2[0]`` to ``compare_sum[38]``
6      bank write-back (state)        +0.588   36     5.292  621 / 976 um      ``compare_channel[1]`` to ``bank[0].index_fired[15]``
=====  =============================  =======  =====  =====  ================  ===================================================

The worst cycle of both lanes is the first, from the context select to the
quarter sums: +0.312 ns in lane 0 and +0.245 ns in lane 1. Lane 1's path is
the second worst setup path of the whole layout, 1 ps behind a polyphase
filter product. Cycle 6's worst path in lane 0 ends at the enable of a
bank's clock gate. It is checked at the gate's clock pin, which the clock
reaches 1.07 ns after its edge, about 1 ns before it reaches the registers.

Five worst paths of each lane
-----------------------------

Setup paths of the ``core_clk`` group that end in the lane, one for each
endpoint, slow corner, ``func``.

====  ==  =======  =====  =====  =============================================  =============================================
Lane  #   Slack    Cells  Data   From                                           To
====  ==  =======  =====  =====  =============================================  =============================================
0     1   +0.312   33     5.723  ``delta_channel[1]``                           ``sum_quarter_real[3][17]``
0     2   +0.312   33     5.723  ``delta_channel[1]``                           ``sum_quarter_real[3][18]``
0     3   +0.327   26     5.687  ``sum_quarter_imag[3][0]``                     ``shift_half_imag[0][19]``
0     4   +0.340   32     5.684  ``delta_channel[1]``                           ``sum_quarter_real[3][16]``
0     5   +0.351   29     5.737  ``u_angle.step[3]``                            ``u_angle.y[21]``
1     1   +0.245   36     5.806  ``delta_channel[0]``                           ``sum_quarter_real[7][16]``
1     2   +0.258   37     5.818  ``delta_channel[0]``                           ``sum_quarter_real[7][17]``
1     3   +0.258   37     5.818  ``delta_channel[0]``                           ``sum_quarter_real[7][18]``
1     4   +0.291   37     5.784  ``delta_channel[1]``                           ``sum_quarter_imag[5][18]``
1     5   +0.291   37     5.784  ``delta_channel[1]``                           ``sum_quarter_imag[5][17]``
====  ==  =======  =====  =====  =============================================  =============================================

Names are within the lane. Lane 0's fifth path is in the CORDIC of the CFO,
which runs after a firing and is outside the loop. The worst path outside
the loop in lane 1 is a lag product ahead of it (``input_new[2]`` to
``product_new_iq[27]``, +0.315 ns).

What limits the first cycle
---------------------------

Lane 1's worst path, from sign-off's ``setup.rpt``, spends its time in
three parts. ``delta_channel[0]`` leaves its register at 2.680 ns, and a
decode and buffer tree of six cells spreads the select over the bank
multiplexers by 3.394 ns (0.71 ns). The 4:1 select of one window bit is an ``a22oi`` and a
``nand2`` (0.32 ns, to 3.717 ns). The rest, 4.34 ns in 28 cells, is the
four-operand quarter sum and its carry, which reaches the data pin at
8.057 ns against 8.302 ns required::

    2.2507 ^ u_core.g_lane[1].u_corr_lane.delta_channel[0]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
    2.6800 ^ u_core.g_lane[1].u_corr_lane.delta_channel[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
    3.3935 v rebuffer19497/X (sg13g2_buf_2)
    3.5424 ^ _177583_/Y (sg13g2_a22oi_1)
    3.7170 v remap36371/Y (sg13g2_nand2_1)
    ...
    8.0571 ^ u_core.g_lane[1].u_corr_lane.sum_quarter_real[7][16]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
    8.6786 ^ u_core.g_lane[1].u_corr_lane.sum_quarter_real[7][16]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
   -0.2000    clock uncertainty
    0.1618    clock reconvergence pessimism
   -0.3384    library setup time
    8.3020    data required time

Lane 0's worst path has the same parts: 0.85 ns of decode and buffer tree
(seven cells), 0.47 ns of 4:1 select and 4.0 ns of quarter sum, of which a
ripple of ten ``nand2`` and ``nand2b`` stages holds 0.93 ns. Its capturing registers, the
quarter sums of group 3, were placed in band A's central channel at y 1588
to 1599 um, south of lane 0's region (1644 to 2533 um) and 409 um south of
``delta_channel``. The path walks 1533 um. In lane 1 the capturing register
lies 466 um west of ``delta_channel`` and the path walks 920 um.

At four channels the same path of lane 0 had +0.224 ns of slack with 36
cells, a 0.92 ns select tree and 0.5 ns of 4:1 select (run record "Worst
paths of the closed layout"). The selects are shorter here and the loop
meets timing by 0.245 ns or more in both lanes. The step that record names
for this path, a copy of ``delta_channel`` for each bank, was not tried
here either.

Hold
----

At the fast corner in ``func`` the worst hold path into each loop stage lies
between +0.104 and +0.151 ns, and every one of them has at most one buffer
between its registers. The two worst are scan connections between banks,
``bank[0].window[391]`` to the scan input of ``bank[1].window[391]`` in lane 0
and ``bank[2].window[423]`` to ``bank[1].window[423]`` in lane 1, both
+0.104 ns with no cell between.

What was not checked
--------------------

The loop was timed at the slow and fast corners in ``func`` only. Shift
mode, with a 40 ns period, and the typical corner were not timed by cycle.
The sessions read the routed netlist that the flow wrote, with sign-off's
SPEF, and reported 19 drivers without parasitics. Seventeen are the buffers
of the 17 inputs that no register reads (``ahb_htrans[0]`` and
``ahb_hwdata[31:16]``), and two, ``_132168_`` and ``rebuffer9870``, drive
nets with no load. The run that wrote the SPEFs did not include sign-off's
``parasitics`` check.
