Worst paths of the closed layout
================================

The paths below are from the whole sign-off run of release 1.0.1 (the
routed repair stage of commit 99c90f4, run on a clean clone), read from its
reports ``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``.
``flow/path_summary.py`` condensed each path: depth is the script's count,
which takes in the capturing pin, data is the delay from the launching clock
pin to the data pin, and the clock figures are the arrivals at the launching
and capturing pins (late and early, with 5% OCV). The layout of release 1.0
(a682538) is given for comparison where its figures differ.

Setup, slow corner, func
------------------------

==  =======  =====  =========  ===============================================  ================================================
#   Slack    Depth  Data (ns)  From                                             To
==  =======  =====  =========  ===============================================  ================================================
1   +0.410   31     5.586      ``u_pfb.line[0][0][4][1]``                       ``u_pfb.product_real[0][5][30]``
2   +0.411   29     5.656      ``g_lane[0].u_corr_lane.input_lag64[0]``         ``g_lane[0].u_corr_lane.product_lag64_ii[30]``
3   +0.413   34     5.559      ``g_lane[0].u_corr_lane.delta_channel[1]``       ``g_lane[0].u_corr_lane.sum_quarter_real[6][16]``
4   +0.413   30     5.524      ``g_lane[0].u_corr_lane.input_lag64[18]``        ``g_lane[0].u_corr_lane.product_old_iq[25]``
5   +0.415   32     5.537      ``u_pfb.product_imag[0][6][1]``                  ``u_pfb.partial_imag[0][1][32]``
==  =======  =====  =========  ===============================================  ================================================

On the 1.0 layout the worst setup slack was +0.224 ns, on the lane's
``delta_channel`` fanout into the quarter sums, and an SRAM read through four
repeaters came second at +0.225 ns. With the capture registers fixed at the
SRAM pins, no read path is among the five worst, so every read path has more
than +0.415 ns. The worst slack is now shared by three kinds of path within
5 ps:

1, 5. The polyphase filter's products and partial sums: a 16 by 16 multiply
   whose ``a21oi`` carry stages hold 1.8 to 2.2 ns of the path.

2, 4. The lane's lag products ahead of the context loop, the same multiplier
   structure on the lag-64 sample.

3. The first cycle of the lane's context loop, from ``delta_channel``
   through the 4:1 window select into the quarter sums, the path that was
   worst on the 1.0 layout. It gained 0.189 ns, mostly because the lane's
   registers no longer share rows with the capture registers that placement
   used to pull into it.

Next on the worst path: the three kinds stand within 5 ps, so a fix to one
moves the figure by that much only. The filter's and the lane's multipliers
would gain most from a Booth-encoded or carry-save product with one final
adder, which needs the RTL opened; without it, sizing the ``a21oi`` carry
chains up in a routed repair round aimed at setup is the step left. The
``delta_channel`` copy per window bank, the next step on the 1.0 layout,
stays open for the third.

Hold, fast corner, func and shift
---------------------------------

The five worst hold paths are the same in both modes and all end at an
SRAM's write data.

==  =======  =====  =========  ===============================================  ================================================
#   Slack    Depth  Data (ns)  From                                             To
==  =======  =====  =========  ===============================================  ================================================
1   +0.022   3      0.368      ``u_event_merge.port_data[17]``                  ``u_event_merge.queue_lo`` ``A_DIN[17]``
2   +0.039   3      0.396      ``u_event_merge.port_data[16]``                  ``u_event_merge.queue_lo`` ``A_DIN[16]``
3   +0.073   3      0.487      ``u_event_merge.port_data[47]``                  ``u_event_merge.queue_hi`` ``A_DIN[15]``
4   +0.074   3      0.421      ``u_event_merge.port_data[18]``                  ``u_event_merge.queue_lo`` ``A_DIN[18]``
5   +0.077   3      0.474      ``g_history[2].u_history.sram_write_data[21]``   ``g_history[2].u_history.u_sram`` ``A_DIN[21]``
==  =======  =====  =========  ===============================================  ================================================

The SRAM's hold requirement at its data pins is 0.27 to 0.34 ns after its
clock at the fast corner, and its clock arrives about 0.07 ns after the write
register's, so each path carries a buffer or a delay cell. The worst is
24 ps thinner than on the 1.0 layout (+0.046 ns). The routed repair aims
hold 50 ps clear on the layout tool's extraction, which at the fast corner
reads these short nets heavier than sign-off's.

Clock figures
-------------

========================================  ==========  ==========  ==========
Figure                                    Slow        Typical     Fast
========================================  ==========  ==========  ==========
Mean ``core_clk`` latency, registers      1.845       1.174       0.797
Latest ``core_clk`` arrival (insertion)   2.057       1.298       0.878
``core_clk`` skew, with SRAM clock pins   0.204       0.116       0.083
========================================  ==========  ==========  ==========

All in ns, from the project's clock report on the routed DEF (``make
clock-routed``), which gave the same figures in the clean clone. The limits
are 3.0 ns of insertion delay and 0.6 ns of skew. Every SRAM clock lies
between 0.067 ns ahead of and 0.017 ns behind its capture registers at the
slow corner.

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
