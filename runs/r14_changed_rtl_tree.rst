R14 Changed RTL through the clock tree
======================================

1. Run
------

R14 built the RTL of R11 (commit 7ce1079, merged at 5a5c909) from an empty
``build/`` with ``make cts NUM_CORES=12``, then started the global route,
to see how the new netlist times before a whole ``make signoff``. It began
at 15:32 UTC, beside a CI run in its first 15 minutes. Its stage times
were close to R10's (synthesis 5.6 min, global placement 7.8, placement
repair 9.0).

2. Results
----------

The new netlist has 144,165 cells (R10: 144,387). It misses setup by far
more than R10's did at the same stages, and the misses sit in one place:

=================================  =============  =============
Flow's view (SS)                   R10            R14
=================================  =============  =============
after placement repair, WNS        -3.7 ps        -49.2 ps
after placement repair, TNS        -21.7 ps       -222.9 ps
hold buffers, placement repair     1,311          3,241
after the tree's repair, WNS       -29.8 ps       -88.5 ps
failing endpoints after the tree   2              17
hold buffers after the tree        11,272         4,773
=================================  =============  =============

From the tree stage's log::

    final |     101 |     741 |      202 |      2 |   269 |    +0.0% |  -88.515 |   -89775.4 |     -731.4 |     17 | u_footprint/g_pipe\[1\].u_pipe/out_pixel\[113\]$_DFF_P_/D

The worst path after placement runs from ``s11[67]`` through 33 cells of
carry logic to ``out_pixel[113]`` of footprint pipe 1, whose output
register the RTL change of R11 rewrote (the position field is now a
constant outside the register). That path did not limit R10.

3. Global route
---------------

The global route's timing repair left setup at -102.2 ps on 23 endpoints
(worst again ``out_pixel[113]``, after 173 buffers and 694 resizes), and
its incremental route after that repair then stopped on congestion, which
R10's never did::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
    Elapsed time: 34:54.82[h:]min:sec. CPU time: user 6516.63 sys 132.13 (317%). Peak memory: 4635460KB.

4. Not done
-----------

The congestion map was not read, and why the changed output register of
``footprint_pipe`` gives a longer path was not analysed. Both come before a
whole ``make signoff`` of this RTL, since the miss after the tree (88.5 ps)
is three times what the flow's repairs closed in R10 (29.8 ps) and the
global route no longer completes.
