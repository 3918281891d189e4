Trial synthesis at both channel counts
======================================

The RTL of commit 239faed was synthesized at ``CHANNELS`` = 8 and 4 with
``tools/synth.tcl`` (slow-corner Liberty, technology LEF for wire estimates,
every register kept, 6.667 ns). The counts come from each run's
``counts.rpt``.

============================  ==========  ==========
Cells                         8 channels  4 channels
============================  ==========  ==========
All cells                     155,389     99,933
Logic cells                   150,357     96,718
Buffers                       5,004       3,191
Ties                          18          18
Registers                     23,719      14,959
Clock gates                   113         89
SRAMs                         10          6
Cell area with SRAMs (um2)    2,920,479   1,840,329
============================  ==========  ==========

Logic cells are all cells less buffers, ties and SRAMs.

Decision
--------

The plan keeps the value nearer 110,000 cells. 96,718 logic cells at 4
channels lie 13,000 below it, and 150,357 at 8 lie 40,000 above it, so 4
channels are kept. At 8 the count also passes the 150,000 cells that the
sign-off command is known to fit at 130 nm on this machine. The planned size
in the specification is corrected to the measured one.

The 8-channel design was over plan mainly in three places, measured unit by
unit before integration: the polyphase filter (46,100 against 38,000), the
ingress rotation with its eight multipliers (9,800 against 5,000) and the
histories (7,800 against 3,000, since each holds write data, a capture
register and a four-word buffer). Nothing was cut or padded to move either
count.

What stays unchecked
--------------------

The slack figures are the synthesis tool's own estimates before placement;
placement decides timing.
