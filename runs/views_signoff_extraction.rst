Models against sign-off's extraction
====================================

Until this run, the hand-off Liberty models were held to flat timing on the
layout tool's own extraction alone. That extraction reads short nets 5 to 11%
heavier than sign-off's (run record "Flow against sign-off timing"), so a
pass did not show that the models meet the specification's 100 ps bound on
the wires that sign-off times. ``make check-views-signoff`` now times the
flat design a second time, on the netlist and the SPEFs that the sign-off
command writes itself, and holds the same models to both. ``make signoff``
runs it for every level before the whole sign-off. ``make check-views`` is
unchanged.

The run was made on the layout of release 1.0 (routed DEF SHA-256
02ea8640...52d0) with its models, SDCs and SPEFs. The figures of release
1.0.1 are in its release notes, and those of ``bonham_mpd8``, whose models are
built from sign-off's extraction, in the run table.

Sign-off's extraction
---------------------

make gets the extraction from a run of the parasitics check alone::

    signoff run signoff/bonham_mpd.toml -j 4 --only parasitics --out build/signoff/extraction

That run writes the netlist without fill cells (``layout/final.v``,
15.4 MB), the database, DEF and power netlist, one SPEF for each corner
(``parasitics/slow_1p08V_125C.spef`` and the typical and fast ones, 128 MB
each), the timing sessions and reports of each mode and corner in
``timing/``, and ``report.json``, 840 MB in all. The parasitics check passed
with 0 of 117,016 loaded nets left without parasitics at each corner. The
run took 2 min 43 s with the command's default core count on a quiet
machine, and 4 min 12 s with ``-j 4`` beside other jobs at a load of about
ten. Both runs wrote the same netlist, and SPEFs that differ only in their
``*DATE`` line.

The SPEFs equal those of the whole sign-off run on the same DEF (run record
"Whole sign-off of the closed layout") in every line but the third, the
``*DATE`` line, and its netlist is equal byte for byte. That netlist holds the
same instances and connections as the views netlist, in another order of
wire declarations and SRAM pins.

The copies of the project in which the sign-off command plants faults leave
out its run folders, even files that a fault names as needed. A first run of
the faults check failed for that reason ("the command fails without the
fault"). make therefore copies the netlist, the SPEFs and ``report.json`` to
``build/signoff/extraction_views/`` under the names of the views, and the
check reads the copies. The check also fails when that report shows a failed
parasitics check or another top, when the layout that the extraction run
read differs from the present routed DEF, and when the netlist's ports
differ from those of the views netlist.

Result
------

The worst port of each mode and corner, model less flat timing, from
``make check-views-signoff-built`` with the routed DEF taken from the frozen
copy:

======  ======  ===========  ==============================================  ==========================================
Mode    Corner  Port checks  Layout tool's SPEF                              Sign-off's SPEF
======  ======  ===========  ==============================================  ==========================================
func    slow    1528         +32 ps at ``ingress_tvalid`` hold, fall         +60 ps at ``scan_in[0]`` hold, rise
func    typ     1528         +23 ps at ``ingress_tvalid`` hold, fall         +36 ps at ``scan_in[0]`` hold, fall
func    fast    1528         +17 ps at ``ingress_tvalid`` hold, fall         +27 ps at ``scan_in[0]`` hold, rise
shift   slow    1596         +22 ps at ``chain_in_tdata[3]`` hold, fall      +61 ps at ``scan_in[0]`` setup, rise
shift   typ     1596         +16 ps at ``ingress_tdata[35]`` hold, fall      +36 ps at ``scan_in[0]`` hold, fall
shift   fast    1596         +11 ps at ``chain_in_tdata[5]`` hold, fall      +27 ps at ``scan_in[0]`` setup, rise
======  ======  ===========  ==============================================  ==========================================

Every check is against ``core_clk``. Lines from the check::

    check views: func slow sign-off: 1528 port checks, worst scan_in[0] core_clk hold rise model 0.559 flat 0.500 ns, off by +60 ps
    check views: shift slow sign-off: 1596 port checks, worst scan_in[0] core_clk setup rise model 39.901 flat 39.840 ns, off by +61 ps
    check views: PASS, limit 100 ps

The models stay within 100 ps of flat timing on sign-off's extraction at
every port, so they were not rebuilt from it. The layout tool's column
equals the figures of release 1.0.

The gap on sign-off's wires is largest at ``scan_in[0]``, whose path runs
from the north pins through four repeaters to
``u_pfb.line[0][0][4][12]`` in the channelizer. Its nets carry 86 to
181 fF, and on these long nets sign-off reads 2 to 5 fF more than the layout
tool, which is the reverse of the short nets. At the slow corner in ``func``
the data reaches the register 30 ps later on sign-off's wires (1.253 ns
against 1.223 ns), and the capture clock, a gated branch of
``u_pfb.u_line_gate``, arrives 11 ps earlier (2.062 ns against 2.073 ns), so
the port's hold and setup figures fall by about 45 ps. The model already
stands 14 ps above the layout tool's flat timing there, which gives the
60 ps.

Planted fault
-------------

The fault ``views_signoff_heavy_wire`` adds 0.1 pF at the port node of
``ts_in[5]`` in the copied slow SPEF of sign-off, as an extraction would read
a wire that the layout tool's extraction, and so the models, left out. Its
command runs the sign-off comparison alone at ``func`` and the slow corner.
From ``signoff run signoff/bonham_mpd.toml -j 4 --only faults -v``::

    PASS  faults       7 of 7 items passed, 214 s
            pass views_signoff_heavy_wire: the command exited with 2 and printed 'FAIL func slow sign-off: ts_in[5] core_clk setup'

Without the fault the command gave +60 ps at ``scan_in[0]`` and PASS. With
it, the four checks of ``ts_in[5]`` were off by +185 to +229 ps. With 0.3 pF
and both comparisons, the layout tool's column stayed at +32 ps and passed
while sign-off's gave +555 ps.

Each new way to fail was also seen once: a report of another top, of a
failed parasitics check and of an older layout, a netlist with a 47-bit
``ts_in``, a missing SPEF, and a SPEF with a net that the netlist lacks
(Warning 1650, "net ts_in_wrong[5] not found"). The layout tool's comparison
still prints its old lines, and the planted late setup of the release
fault is still caught with "FAIL func slow: ts_in[5] core_clk setup".

Time
----

The full check took 19 min 46 s and, in a second run, 19 min 7 s at 4
threads: 6 model sessions of a few seconds and 12 flat sessions of about
1.5 min. ``make check-views`` alone
takes about 12 min. ``make signoff`` runs both, so the layout tool's
extraction is timed twice, and adds the extraction run of 3 to 4 min.

What was not checked
--------------------

- No ``make signoff`` from a clean clone and no whole sign-off run were
  made. The order in ``level-signoff`` was checked with ``make -n``, and the
  copy step was run by make on its own.
- The faults check ran before the check compared the extraction's layout by
  content rather than by path. The final check was then run by hand on the
  extraction as made (PASS, the table above) and on a planted copy (FAIL,
  the same four lines at ``ts_in[5]``).
- The extraction rule of make was not run on the routed stage of the flow,
  which was rebuilt to another layout during this work. The command ran by
  hand instead, without ``-j`` while the flow still held the released DEF,
  and with ``-j 4`` on a configuration that names the frozen copy.
- The check was not run for ``bonham_mpd8``.

Release 1.0.1 and the derivative
--------------------------------

On release 1.0.1 the check passed with 30 ps worst on the layout tool's
SPEFs and 80 ps on sign-off's (shift mode, slow corner, ``scan_in[0]``), in
the ``make signoff`` run on a clean clone of 8eaa75b. On ``bonham_mpd8`` the
models first built from the layout tool's SPEFs came 100 ps from flat timing
on sign-off's (shift, slow, ``hresetn``), at the bound. The derivative's SPEF
views and models are therefore built from sign-off's extraction
(``VIEWS_SPEF_SOURCE = signoff`` in ``flow/bonham_mpd8.mk``), and its check
then gave 49 ps worst (func and shift, slow, ``ingress_tvalid`` hold) at
commit d90e34c.
