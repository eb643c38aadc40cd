R17 ECO threshold swaps on R10's final block
============================================

1. Run
------

The ECO stage of R13 fixed hold only with new buffers, and every new buffer
takes two nets away from the routed block. The kit draws the RVT, LVT and
SLVT flavour of each cell alike apart from the implant layers (the three
LEF files differ only in the ``RVTN``/``LVTN`` and ``RVTP``/``LVTP``
obstructions), so a swap to a slower flavour adds delay with no new cell
and no wire. ``eco.tcl`` now tries such swaps on the data-path cells of
every endpoint under the hold target first, keeps a swap only while the
setup slack through the cell stays at or above ``ECO_SETUP_SLACK_MARGIN``,
and leaves the rest to the buffer repair as before. R17 ran the edits
(``5_4_eco`` only, 2 threads) on a copy of R10's ``6_final.odb`` and its
extraction, as ``make eco`` runs them, on 2026-12-24 from 18:29 UTC.

2. Results
----------

From the run's ``5_4_eco.txt`` and log (the flow's view, extraction of R10)::

    eco: before_setup_ps 4.58
    eco: before_hold_ps 2.46
    eco: before_pass_through_hold_ps 2.46
    eco: hold_threshold_swaps 5
    eco: cells_added 37
    eco: cells_resized 5
    eco: cells_moved 0
    eco: nets_rerouted 91
    eco: after_setup_ps 4.59
    eco: after_hold_ps 7.03
    eco: after_pass_through_hold_ps 7.03

The table sets this against R13 on the same block.

=====================================  ==========  ==========
Figure                                 R13         R17
=====================================  ==========  ==========
threshold swaps (LVT to RVT)           0           5
hold buffers added                     41          37
cells moved                            0           0
nets that lose their wires             96          91
hold, flow's view, after the edits     not read    +7.03 ps
=====================================  ==========  ==========

The five swaps were three pass-through input buffers (``input1580``,
``input1673``, ``input1744``) and two buffers in lane 1's context RAM
staging, each ``BUFx2`` or ``BUFx3`` from LVT to RVT. Every other endpoint
under 7 ps had no faster flavour left on its data path. Most are ports
whose path is one input buffer that is RVT already, and scan inputs fed
straight from the previous flop's output. Those took the 37 ``BUFx2_R``
hold buffers. The after-slack keeps R10's extraction for every net that the edits left
alone, so it is exact for the swaps, while the split and new nets of the
buffers are timed without parasitics until they are routed and extracted.

3. Not done
-----------

The detailed route of the 91 cleared nets was not run, because the whole
``make signoff`` of run R15 held the machine's memory. The ECO still
depends on that route, which in R13 walked the whole die, so no ECO block
exists and sign-off did not judge one. The swaps alone do not reach the
target on the pass-through inputs, whose paths hold a single buffer.

Two steps come next for that route. The router is first run on R10's
unchanged final block, to see whether the die-wide M1 and M2 spacing
violations of R13 come from the starting block or from the edits. Then
every net whose pin loses its access point (``DRT-1231``, as in R13) loses
its wires as well, and the route is run again.
