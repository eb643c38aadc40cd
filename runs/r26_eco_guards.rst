R26 ECO route with a guard at every held corner (stopped)
==========================================================

1. Run
------

R26 is ``make eco-route NUM_CORES=4`` at commit e519d17 in a clean clone,
on a ``build/`` that holds R24's final block and the edits' database
``5_4_eco.odb`` of R25 (``runs/r25_eco_rounds.rst``), linked from R25's
build folder. ``eco.tcl`` and ``flow/config.mk`` are the same at 441bc76
and e519d17, so the edits are those that ``make eco`` gives at e519d17;
``make eco-route`` (new at e519d17) runs the ECO's route rounds, fill,
final report and GDS from the saved edits. It started at 03:17:30 UTC on
2026-12-26.

2. Cause that it tested
-----------------------

In R25 the router's own check (``drt::check_drc``) of the scratch design,
where the held nets are special nets, found no violation on the 20 um tile
(0, 40) to (20, 60) um after round 3, and the same check of the wired
block, where every net is a regular net, found 23 there, among them::

    violation type: Corner Spacing
        srcs: net:net12211 net:u_pass_through/_0037_
        bbox = (7.9740, 50.0450) - (7.9920, 50.0530) on Layer M3

The two corners stand 18 nm apart across and 8 nm along the tracks, 19.7 nm
in all, against the 20 nm of M2's and M3's ``CORNERSPACING CONVEXCORNER``
and the 18 nm of their ``SPACING``. The 104, 57 and 56 violations between a
rerouted and a held net that R25's check found after its three rounds were
all corner spacing on M2 and M3. With a 2 nm square added at the held
corners of that tile's special nets, the scratch design's check found the
new wires closer than 18 nm to the squares (288 ``Metal Spacing`` on M3,
and corner and end-of-line violations against the squares): the router
keeps its plain spacing from special nets, but not their corner spacing.

3. Route
--------

At e519d17 ``eco_def.py hold`` set such a guard, 2 nm square and diagonally
outside the corner, at each convex corner on M2 and M3 of the held nets
within 0.6 um of a global-route box of a net to route::

    eco_def: 161384 nets held as special nets, 968 regular nets left; to route: 412 changed nets and 316 whose wires lie within 72 of a changed cell on M1 or M2; 787403 corner guards on 40605 held nets

The scratch route of the 728 nets (8 threads), from its log: pin access
9 min 17 s (4 min 41 s in R25's round 3 without guards), then after each
pass::

    [INFO DRT-0199]   Number of violations = 5864.
    [INFO DRT-0267] cpu time = 01:39:22, elapsed time = 00:13:20, memory = 4787.34 (MB), peak = 24293.01 (MB)
    [INFO DRT-0199]   Number of violations = 2377.
    [INFO DRT-0199]   Number of violations = 1881.
    [INFO DRT-0199]   Number of violations = 595.
    [INFO DRT-0199]   Number of violations = 306.
    [INFO DRT-0199]   Number of violations = 288.
    [INFO DRT-0199]   Number of violations = 252.
    [INFO DRT-0199]   Number of violations = 239.
    [INFO DRT-0199]   Number of violations = 225.
    [INFO DRT-0199]   Number of violations = 222.
    [INFO DRT-0199]   Number of violations = 206.
    [INFO DRT-0199]   Number of violations = 206.
    [INFO DRT-0199]   Number of violations = 205.
    [INFO DRT-0199]   Number of violations = 205.

R24's ECO route of the same 720-odd nets without guards went 1,063, 103,
37, 7, 7, 0. After the ninth pass, 225 were left, 163 of them on M2::

    Viol/Layer          M2     M3
    EOL                  1      0
    Metal Spacing       90     42
    Short               22      6
    eolKeepOut          51     13

The count had stopped falling, so the run was stopped at 04:30 in its
fifteenth pass. No ECO block came from it.

4. Reading
----------

A guard forbids any wire within 18 nm of it, so it also bars a wire on the
next track that runs past the held line end, and a corner that stands 20 to
20.8 nm from the held corner, which the rules allow. With guards at every
held corner near the new wires, these bars stand wherever a new wire meets
the old ones, and around the pins where the new nets must land. Which of
the 205 violations had no legal way out was not read, since the router
writes its report only at the end. The guards were taken out again at
5693afe; at d2af243 a guard stands only at a held corner where the router's
check found a violation in an earlier round (run R27).
