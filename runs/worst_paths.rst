Worst paths of the closed layout
================================

The paths below are from the whole sign-off run on the layout of commit
a682538 (routed repair stage, ``build/flow/eco``), read from its reports
``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``. ``flow/path_summary.py``
condensed each path: depth counts the cells between the launching register
and the capturing pin, data is the delay from the launching clock pin to the
data pin, and the clock figures are the arrivals at the launching and
capturing pins (late and early, with 5% OCV).

Setup, slow corner, func
------------------------

==  =======  =====  ===========  =============================================  ===========================================
#   Slack    Depth  Data (ns)    From                                           To
==  =======  =====  ===========  =============================================  ===========================================
1   +0.224   37     5.864        ``g_lane[0].u_corr_lane.delta_channel[0]``     ``g_lane[0].u_corr_lane.sum_quarter_imag[4][16]``
2   +0.225   5      5.762        ``g_history[1].u_history.u_sram`` (read)       ``g_history[1].u_history.captured[19]``
3   +0.229   37     5.832        ``g_lane[0].u_corr_lane.shift_half_real[0][0]``  ``g_lane[0].u_corr_lane.round_magnitude[20]``
4   +0.240   37     5.847        ``g_lane[0].u_corr_lane.delta_channel[0]``     ``g_lane[0].u_corr_lane.sum_quarter_imag[4][18]``
5   +0.240   37     5.847        ``g_lane[0].u_corr_lane.delta_channel[0]``     ``g_lane[0].u_corr_lane.sum_quarter_imag[4][17]``
==  =======  =====  ===========  =============================================  ===========================================

What limits each:

1, 4, 5. The first cycle of the lane's context loop. ``delta_channel`` selects
   the channel's 512-bit window out of four banks, and the window's newest
   samples feed the four-operand sums of the sign-quantized cross-correlation.
   The select's buffer tree takes 0.92 ns (``rebuffer`` inverters from 2.379
   to 3.302 ns), the 4:1 select about 0.5 ns, and the 19-bit sum the rest,
   a ripple of ``a21oi`` stages that holds 1.50 ns of the path. The capture
   clock arrives 0.164 ns before the launch clock.

2. An SRAM read. ``A_DOUT[19]`` leaves the SRAM 5.465 ns after its clock, and
   the capture register is reached through four ``inv_8`` repeaters (0.29 ns)
   because placement put it away from the pin. The clock pin of the SRAM
   arrives 2.038 ns late against 1.844 ns early at the register.

3. The third loop cycle: the sum of two 21-bit half sums, its magnitude and
   the 22-bit sum of the two magnitudes, three carry chains in series
   (``a21o`` stages hold 1.82 ns of the path).

Excerpt of path 3 from ``setup.rpt``::

    2.0101 ^ g_lane[0].u_corr_lane.shift_half_real[0][0]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
    2.4343 v g_lane[0].u_corr_lane.shift_half_real[0][0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
    ...
    7.8417 v g_lane[0].u_corr_lane.round_magnitude[20]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
    8.4952 ^ g_lane[0].u_corr_lane.round_magnitude[20]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
   -0.2000    clock uncertainty
    0.1151    clock reconvergence pessimism
   -0.3401    library setup time
    8.0702    data required time

Next on the worst path: copy the ``delta_channel`` register once for each of
the four window banks (the layout tool's ``repair_timing -copy_registers``,
with sign-off's register check told of the copies), which takes the 0.92 ns
buffer tree down to one level of fanout, and, were the RTL opened, form the
quarter sums as a carry-save tree with one carry-propagate adder at the end.
Neither was tried, because the path meets the target with 0.224 ns to spare
and the RTL is frozen.

Hold, fast corner, func and shift
---------------------------------

The five worst hold paths are the same in both modes, because shift mode
changes only the clocks' periods, the case values of ``scan_en`` and
``test_mode`` and the port budgets, and every one of these paths ends at an
SRAM's write data.

==  =======  =====  ==========  =============================================  ==========================================
#   Slack    Depth  Data (ns)   From                                           To
==  =======  =====  ==========  =============================================  ==========================================
1   +0.046   2      0.383       ``u_event_merge.port_data[7]``                 ``u_event_merge.queue_lo`` ``A_DIN[7]``
2   +0.065   3      0.490       ``u_event_merge.port_data[4]``                 ``u_event_merge.queue_lo`` ``A_DIN[4]``
3   +0.072   4      0.459       ``u_event_merge.port_data[17]``                ``u_event_merge.queue_lo`` ``A_DIN[17]``
4   +0.077   3      0.497       ``u_event_merge.port_data[0]``                 ``u_event_merge.queue_lo`` ``A_DIN[0]``
5   +0.087   3      0.487       ``g_history[3].u_history.sram_write_data[26]`` ``g_history[3].u_history.u_sram`` ``A_DIN[26]``
==  =======  =====  ==========  =============================================  ==========================================

The SRAM's hold requirement at its data pins is 0.25 to 0.34 ns after its
clock at the fast corner, and its clock arrives 0.08 ns after the write
register's, so each path carries buffers or delay cells. Path 2 is the one
that sign-off found 5.5 ps short before the routed repair. The worst hold
path that does not end at an SRAM is ``scan_in[15]`` to
``u_reg_bridge.req_wdata[12]`` at +0.097 ns.

Clock figures
-------------

========================================  ==========  ==========  ==========
Figure                                    Slow        Typical     Fast
========================================  ==========  ==========  ==========
Mean ``core_clk`` latency, registers      1.947       1.229       0.827
Latest ``core_clk`` arrival (insertion)   2.164       1.363       0.924
``core_clk`` skew, with SRAM clock pins   0.265       0.152       0.098
Mean ``hclk`` latency                     0.299       0.193       0.133
Port register skew, ``core_clk``          0.070       0.041       0.034
========================================  ==========  ==========  ==========

All in ns. The mean latencies and port register skew are sign-off's
figures; the insertion and skew with SRAM clock pins are the project's clock
report on the same DEF, whose mean latencies equal sign-off's at each
corner. Sign-off's own skew figure is 0.227 ns and its worst clock-pin slew
at the typical corner 55.5 ps. The limits are 3.0 ns of insertion delay and
0.6 ns of skew.
