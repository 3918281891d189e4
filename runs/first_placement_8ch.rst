First placement at 8 channels
=============================

Before the channel count was decided, the flow was brought up at 8 channels
on the RTL of commit 9ed56ec (working tree of that time) through
legalization: outline 1335.84 by 3995.46 um, 61.97% utilization at the
floorplan with scan flops counted, 63% after repair.

Timing at the slow corner with ideal clocks, scan flops, clock gates, 5% OCV
and 0.2 ns setup uncertainty:

======================  ==========  ==========
Figure                  Before      After
                        repair      repair
======================  ==========  ==========
WNS (ns)                -0.784      +0.047
TNS (ns)                -41.057     0
Hold WNS (ns)           -0.490      not repaired
======================  ==========  ==========

The worst paths after repair end in the transform's 23170 products
(``u_fft8.g_eight.term_b_imag``), the polyphase products
(``u_pfb.product_imag``) and the lane's lag products: each is one 16-bit
multiplier stage, so the multiplier pipeline sets the period. A trial global
route before repair found 30 overflowing edges (27 on Metal2, 3 on Metal4),
the worst at 109% at the mouth of band B's central channel.

This run decided nothing about the floorplan of the kept design: 4 channels
have one band and one lane. It showed that the stage structure meets the
period at placement once repair has run, and that the central channel's
mouth is where congestion starts.
