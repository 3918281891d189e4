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

Eight-channel derivative
------------------------

The paths below are from the sign-off run ``signoff run
signoff/bonham_mpd8.toml --only slack,electrical,clocks`` on the routed
repair stage of ``bonham_mpd8`` of commit 3d361f5 (routed DEF SHA-256 e9e5322a...2fa5), read from its reports ``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt`` and condensed by ``flow/path_summary.py``. Depth here counts the
cells between the launching register and the capturing pin. The script
prints one more, because it counts the capturing pin as well, and the depths
of the 4-channel tables above are its figures (their 37 is 36 cells).

Setup, slow corner, func
~~~~~~~~~~~~~~~~~~~~~~~~

==  =======  =====  ===========  ==================================================  =================================================
#   Slack    Depth  Data (ns)    From                                                To
==  =======  =====  ===========  ==================================================  =================================================
1   +0.244   32     5.853        ``u_core.u_pfb.coeff_selected[0][1][2]``            ``u_core.u_pfb.product_imag[0][1][29]``
2   +0.245   36     5.806        ``u_core.g_lane[1].u_corr_lane.delta_channel[0]``   ``u_core.g_lane[1].u_corr_lane.sum_quarter_real[7][16]``
3   +0.252   34     5.752        ``u_core.u_pfb.coeff_selected[0][1][2]``            ``u_core.u_pfb.product_real[0][1][30]``
4   +0.257   33     5.830        ``u_core.u_pfb.coeff_selected[0][1][2]``            ``u_core.u_pfb.product_imag[0][1][30]``
5   +0.258   34     5.748        ``u_core.u_pfb.coeff_selected[0][1][2]``            ``u_core.u_pfb.product_real[0][1][28]``
==  =======  =====  ===========  ==================================================  =================================================

What limits each:

1, 3, 4, 5. The polyphase filter's products for slot 0, tap 1, each a 16 by
   16 bit product of a coefficient and a tap sample formed in one clock. Bit 2
   of the selected coefficient feeds the partial products of both the real
   and the imaginary product. It leaves its register at 2.699 ns and has
   passed an ``xnor2``, an ``inv_2``, a ``nand2_1`` and an ``inv_1`` with a
   fanout of 8 by 3.697 ns. The ``a21oi`` stages of the product's carry then
   hold 2.18 ns of path 1. The coefficient register sits at x 1037, y 227 um,
   and the product registers 292 to 317 um from it towards the east edge.
   The capture clock arrives 0.214 ns before the launch clock. None of the
   filter's products was among the five worst at four channels.

2. The first cycle of lane 1's context loop, from the context select to a
   quarter sum of the cross-correlation: 0.71 ns of select tree, 0.32 ns of
   4:1 select and 4.34 ns of sum. The run record "Lane context loop at eight
   channels" gives each cycle of both lanes.

Hold, fast corner, func and shift
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The five worst hold paths are the same in both modes, with slacks within
0.03 ps, and every one ends at an SRAM's input.

==  =======  =====  ==========  ===============================================================  =================================================
#   Slack    Depth  Data (ns)   From                                                             To
==  =======  =====  ==========  ===============================================================  =================================================
1   +0.052   3      0.492       ``u_core.u_event_merge.port_data[32]``                           ``u_core.u_event_merge.queue_hi`` ``A_DIN[0]``
2   +0.065   5      0.516       ``u_core.u_event_merge.port_data[33]``                           ``u_core.u_event_merge.queue_hi`` ``A_DIN[1]``
3   +0.086   2      0.445       ``u_core.g_history[3].u_history.sram_address[5]``                ``u_core.g_history[3].u_history.u_sram`` ``A_ADDR[5]``
4   +0.088   2      0.451       ``u_core.g_history[5].u_history.sram_address[2]``                ``u_core.g_history[5].u_history.u_sram`` ``A_ADDR[2]``
5   +0.089   3      0.478       ``u_core.g_history[1].u_history.sram_write_data[1]``             ``u_core.g_history[1].u_history.u_sram`` ``A_DIN[1]``
==  =======  =====  ==========  ===============================================================  =================================================

The SRAM's hold requirement at these pins is 0.309 to 0.341 ns after its
clock at the fast corner, and its clock arrives 0.075 to 0.113 ns after the
launching register's. Paths 3 to 5 carry one ``dlygate4sd3`` delay cell
(0.25 ns) each, and paths 1 and 2 only buffers and inverters. The registers
of paths 1 and 2, ``port_data[32]`` and ``[33]``, were placed at y 2971 to
3009 um in lane 1's region, 800 to 840 um south of the queue row's pin
edge. The worst hold path that does not end at an SRAM is the scan
connection from
``u_core.g_lane[0].u_corr_lane.bank[0].window[391]`` to the scan input of
``bank[1].window[391]``, +0.104 ns with no cell between, in both modes.

Clock figures
~~~~~~~~~~~~~

========================================  ==========  ==========  ==========
Figure                                    Slow        Typical     Fast
========================================  ==========  ==========  ==========
Mean ``core_clk`` latency, registers      2.157       1.394       0.968
Latest ``core_clk`` arrival (insertion)   2.403       1.538       1.068
``core_clk`` skew, with SRAM clock pins   0.219       0.132       0.101
Mean ``hclk`` latency                     0.809       0.526       0.373
Port register skew, ``core_clk``          0.082       0.062       0.047
========================================  ==========  ==========  ==========

All in ns. The mean latencies and the port register skew are sign-off's
figures. The insertion and the skew with SRAM clock pins are from the
project's clock report on the same DEF, whose mean latencies equal
sign-off's at each corner. Sign-off's own skew figure is 0.215 ns and its
worst clock-pin slew at the typical corner 76.6 ps. The limits are 3.0 ns of
insertion delay and 0.6 ns of skew.
