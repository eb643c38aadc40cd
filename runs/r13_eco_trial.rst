R13 ECO on R10's final block
============================

1. Run
------

The ECO stage was rewritten to add to the routed block (commits fe829f4
and 271ae5d): each class of repair acts only where the flow's view of the
block still misses, unchanged cells are locked while the new ones are
legalised, and only the nets of changed cells lose their wires. R10's
block had no violation left, so the stage ran with its standing target,
hold of at least 7 ps in the flow's view (``ECO_HOLD_SLACK_MARGIN``), which
is meant to give at least +5 ps at sign-off on the pass-through's input
registers (+1.7 ps in R10). It ran on a copy of R10's ``6_final.odb`` in a
scratch work folder, as ``make eco`` runs it, from 13:47 UTC.

2. Port reference
-----------------

The first trial read the hold of the pass-through inputs as -4.32 ps, where
sign-off had read +1.7 ps. The constraints measure the port budgets from
the mean clock arrival at the registers when they are sourced, and the old
script sourced them before it read the extraction. With the extraction read
first, the flow's view agrees with sign-off to 0.8 ps:

=================================  ===========  ===========
Flow's view of R10's final block   SPEF after   SPEF before
=================================  ===========  ===========
worst setup, SS                    +4.58 ps     +4.58 ps
worst hold                         -4.32 ps     +2.46 ps
pass-through inputs, hold at FF    -4.32 ps     +2.46 ps
=================================  ===========  ===========

R09's ECO, which added 75 cells and touched 3,197 nets, was chasing the
same misread misses.

3. Edits and placement
----------------------

From ``5_4_eco.txt`` of the run::

    cells_added 41
    cells_removed 0
    cells_resized 0
    cells_moved 0
    nets_rerouted 96

Hold repair found 43 endpoints under 7 ps and added 41 ``BUFx2`` hold
buffers (27 at a 6 ps target in the trial before). The legaliser placed them
into free sites within its 10 um limit with every other cell locked, so no
existing cell moved, and 96 nets lost their wires. The edits, placement and
incremental global route took 196 s.

4. Detailed route
-----------------

The detailed route ran in a session of its own (``eco_route.tcl``, jemalloc,
12 threads). It found 180 nets without wires (the 96 cleared and 84 with no
wire in R10's database), and walked the whole die in its first pass, with a
peak of 42.9 GB. It did not converge::

    [INFO DRT-0199]   Number of violations = 7439.
    [INFO DRT-0267] cpu time = 06:02:10, elapsed time = 00:31:37, memory = 7474.38 (MB), peak = 42940.72 (MB)
    [INFO DRT-0199]   Number of violations = 7044.
    [INFO DRT-0267] cpu time = 08:05:59, elapsed time = 00:42:24, memory = 5932.80 (MB), peak = 42940.72 (MB)
    [ERROR DRT-1231] Pin u_footprint/g_pipe\[0\].u_pipe/s6\[141\]$_DFF_P_/D does not have access point

After the second pass 7,014 of the 7,044 violations were metal spacing on
M1 (2,681) and M2 (4,333), which the router did not reduce, and one pin of
an untouched register had lost its access point. The run was stopped at
15:15 in its third pass, so no ECO block exists and sign-off did not judge
one.

5. Open
-------

- The router does not leave the routed block alone. With 96 nets cleared
  it rerouted across the die, took 42.9 GB and left M1 and M2 spacing
  violations that R10's own route never had. The cause of those violations
  was not found in this run. One explanation that fits the lost access point
  is that the router computes pin access again with every existing wire in
  place; it was not tested. The next step is to route only the changed
  nets, with every other net held as it is, and to destroy the wires of a
  net that loses its pin access (as for ``s6[141]``) as well.
- The hold target on the pass-through inputs (+5 ps at sign-off) is
  therefore not reached; R10's block stands at +1.7 ps.
- The after-slack that the first version estimated from global routes
  (hold -80 ps) meant nothing, because it replaced the extracted parasitics
  of every net, and it was removed from the script.
