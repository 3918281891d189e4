Mutant survivors after the minimum reset
========================================

The mutant draw of the sign-off command leaves six survivors at 4 channels
and one at 8. Each was taken from a new draw on the working tree of commit
d3920ad, with the project's own mutant proof (``make mutant-proof``) run on
every survivor. None got a testbench check and none got a proof, so all
seven stay listed, each with its reason below.

What was run
------------

The draws came from ``signoff run signoff/bonham_mpd.toml --only mutants``
(391 s) and the same for ``bonham_mpd8`` (426 s), each with ``-j 4``. Both
passed their bars. The draws give the same survivors as the earlier
records, with these changes in ``mutants.csv``:

=======  =====  ============================================================
Mutant   Size   Change, as the draw gives it
=======  =====  ============================================================
5        4      ``u_cfg_bus.send_valid`` is never reset
8        4      ``core_clk`` inverted at pin CLK of
                ``u_pfb.g_coeff[20].u_gate.u_cell``
17       4      ``u_reg_bridge.u_core_sync.stage2`` is never reset
26       4      ``u_pfb.line`` is never reset (one word of line 3, which
                loads a word of line 0)
92       4      ``pop && words_sent == 9'd255`` stuck at 0, in the logic of
                ``g_history[2].u_history.streaming``
108      4      bit 5 of the value after ``streaming <= 1'b0;`` stuck at 0,
                in the logic of ``g_history[3].u_history.words_sent``
110      8      ``u_core.u_reg_bridge.req_live`` inverted as the condition
                of ``if (req_live)``, in the logic of ``access_write``
=======  =====  ============================================================

The proof synthesizes the draw's own design twice, once with every mutant
off and once with the one mutant on, and compares the two netlists at the
ports in the equivalence checker's reset mode (the tools folder's README gives
the job, in its section Mutant proofs). Both resets are held for 4 rounds of both clocks and one more
``core_clk`` tick, which is the 4 ``hclk`` cycles of the minimum reset in the
BONHAM-MPD specification, section Resets. After that, both resets and both
clocks are free, so a core reset as long as its 12 ``core_clk`` cycles is
covered too. The checker notes that it does not compare the two designs
during those rounds, so a pass would not show that the candidate needs no
longer reset. Only exit 0 counts. Each run had 4 threads and a wall budget of
300 s:

.. code-block:: sh

   PROOF_WALL_S=300 tools/mutant_proofs/prove.sh build/mutwork/draw_4ch 17 build/mutwork/proofs/bonham_mpd/m17

Results
-------

===========  =====  ========  ==============================================
Mutant       Exit   Time (s)  Checker's verdict
===========  =====  ========  ==============================================
5            2      279       no answer: the designs differ after the
                              rounds, no difference found after more ticks
5, 13 ticks  1      33        differs at ``ahb_hrdata[0]`` in frame 46,
                              witness incomplete
8            2      273       no answer: ``g_coeff[20].u_gate.u_cell``
                              differs under a guessed pairing
17           2      276       no answer: ``stage2`` differs under a guessed
                              pairing
26           2      277       no answer: the line word differs under a
                              guessed pairing
92           2      274       no answer: no relation between the registers
108          2      277       no answer: ``words_sent[5]`` differs under a
                              guessed pairing
110          2      296       no answer: the wall budget ran out
24, 4 ch.    1      38        differs at ``ahb_hreadyout`` in frame 64
28, 8 ch.    1      56        differs at the address of ``g_history[4]``'s
                              SRAM in frame 44
===========  =====  ========  ==============================================

The last two rows show that the proof can fail. Mutant 24 at 4 channels
(``req_live`` stuck at 0 in the logic of ``access_valid``) and mutant 28 at 8
channels (``g_history[4].freezing`` never reset) are caught by the bench, and
the same script exits 1 on both.

The checker pairs the registers of the two netlists and proves the pairs
equal by induction. A register that has lost its reset (5, 17 and 26) is
equal to its twin after the first reset, but it differs for a clock in every
later reset, while the logic that reads it is itself held in reset. The
checker leaves later resets free, so the pairing breaks there and no answer
comes. Mutants 92 and 108 keep ``streaming`` high for one clock after the last
snapshot word, and mutant 110 lets ``access_write`` follow ``req_write`` while
the core side is idle. Those registers differ in normal traffic too, so no
pairing of registers holds. Earlier runs of the same script with a reset
of 8 ticks gave no answer for 8, 17 and 110 either (the runs of 5 and 92
were stopped before their verdict).

Mutant 5 was run once more with 13 ticks, the 12 ``core_clk`` cycles of the
minimum reset. The checker then reported a difference at ``ahb_hrdata[0]``
(bit 0 of ``ID`` is 1) but marked its witness incomplete. The trace does not
show a difference at that port, so it was not confirmed. A later core reset
shorter than the minimum would let a stale ``send_valid`` through as a read
of ``ID``, and the checker allows such resets, so this may be the case it
found. That run held ``hresetn`` for 12 ``hclk`` cycles, 3 times the
minimum.

Why no bench check
------------------

A check in the bench may assert only what the specification states, and no
run within it reaches a difference at the ports:

- 5, 17 and 26 differ only in a reset. Their registers refill from reset
  values within 3 ``core_clk`` cycles of the synchronized reset, well inside
  a core reset of minimum length. The bench already applies minimum-length
  core resets in traffic (``core_reset``), and the mutants pass it.
- 8 writes ``COEFF[20]`` half a clock early. The BONHAM-MPD interface
  specification, section Where requests meet, lets frames in the filter at
  the time of a ``COEFF`` write mix old and new coefficients, so a test may
  not assert which one they use. It stays for that reason.
- 92 and 108 end the snapshot stream one clock later, at the channel's
  release, which the event merge sends in the clock after the last word. In
  that clock the buffer is empty, no read is issued, and the channel is still
  frozen, so no new snapshot can start.
- 110 issues a different access only when a fabric reset clears the request
  word between the two core edges of its capture. The access is then a write
  of 0 to address 0 (``ID``, read-only) instead of a read of it. The core side
  sees the request withdrawn before the answer arrives, so nothing is
  acknowledged.

Testbench
---------

The testbench is unchanged. On the unmutated RTL, ``signoff run ... --only
bench`` passed at both sizes:

===========================  ==============  ===============
Figure                       ``bonham_mpd``  ``bonham_mpd8``
===========================  ==============  ===============
items passed                 16 of 16        16 of 16
RTL simulation, twelve runs  4.58 s          6.49 s
bench check, with build      42 s            62 s
===========================  ==============  ===============

Longer budgets
--------------

Mutant 110 was the one whose proof ran out of wall time, so it was run
again at the minimum reset with a wall budget of 3,600 s, 4 threads, from
the same draw::

    make LEVEL=bonham_mpd8 mutant-proof MUTANT=110 MUTANT_DRAW=build/mutwork/draw_8ch MUTANT_PROOF_WALL_S=3600

Both runs exited 2 before the wall budget, when the checker's search for a
relation between the registers used up its own share of it. The second run
raised that share to 3,300 s (the tools folder's README gives the
setting, in its section Mutant proofs):

===================================  =====  ========  ================================
Run                                  Exit   Time (s)  Checker's verdict
===================================  =====  ========  ================================
wall 3,600 s                         2      833       no answer: one register of
                                                      ``access_write``'s logic differs
                                                      under a guessed pairing
wall 3,600 s, search share 3,300 s   2      2,633     the same
===================================  =====  ========  ================================

The register that the checker names differs between the two designs in
normal traffic, as the reason above says, so a register-for-register
relation cannot hold, and more search time found none. The other six
survivors gave the same kind of verdict at 300 s and were not run again.

Not checked
-----------

No proof of 5, 8, 17, 26, 92 or 108 was tried with a budget above 300 s at
the minimum reset. The first trial runs, with 600 s, held the resets for no clock tick, because the
checker counts reset ticks on two clocks only with ``settle_on``, so their
verdicts are not used here. The comparison is between two syntheses of the draw's design. The
draw's design with every mutant off was not itself proved equal to the RTL
sources.

Mutant 5 and the read data outside a read
-----------------------------------------

Mutant 5 leaves ``send_valid`` of ``cfg_bus`` without reset, so after a core
reset that cuts an access short a stale strobe may run through the core as
a read of address 0 (``ID``), whose answer the fabric side ignores by tag.
The checker's difference at ``ahb_hrdata[0]`` (bit 0 of ``ID``) after a
13-tick reset fits that case if it lies outside a read's data phase. The
BONHAM-MPD interface specification, section Registers, now states the
AHB-Lite rule that ``ahb_hrdata`` carries read data only in the last cycle
of a read's data phase with ``ahb_hreadyout`` high and an OKAY response,
and that its value in every other cycle is not defined. Under that rule
both outcomes stand, and the testbench samples read data only in those
cycles. The checker's witness was incomplete, so it was not seen whether
its difference lies in such a cycle; the mutant stays listed. The draw on
revision 2's patched design (run record "Counter ECO") leaves the same
survivors at 4 channels.
