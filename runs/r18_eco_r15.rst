R18 ECO edits on R15's final block
==================================

1. Run
------

Run R15 left four classes of misses at sign-off (setup at SS, hold in
``func`` and ``shift``, two slew pins, and an unbuffered scan input). R18
ran the ECO edits (``5_4_eco`` of commit 00b93c3's ``eco.tcl``, 2 threads)
on a copy of R15's ``6_final.odb`` and its extraction, as ``make eco`` runs
them, on 2026-12-24 from 21:55 UTC. Setup is now repaired like hold: cells
on the failing paths first take a faster threshold flavour, kept only where
the hold slack through the cell stays at the hold target or at what it was.

2. Results
----------

From the run's log (the flow's view, R15's extraction)::

    eco: before_setup_ps -16.54
    eco: before_hold_ps -23.58
    eco: before_pass_through_hold_ps -4.32
    eco: electrical_misses_before 2
    eco: setup_threshold_swaps 7
    eco: hold_threshold_swaps 10
    eco: cells_added 25
    eco: cells_resized 18
    eco: cells_moved 1
    eco: nets_rerouted 54
    eco: after_setup_ps 1.08
    eco: after_hold_ps 7.01
    eco: after_pass_through_hold_ps 7.12

The flow's view agrees with sign-off's on R15's block in setup
(-16.54 against -16.54 ps) and on the pass-through inputs (-4.32 against
-4.17 ps at FF).

==========================  ==================================  ===================
Class                       Edit                                Flow's view after
==========================  ==================================  ===================
setup, SS                   7 swaps to a faster flavour         +1.08 ps
slew                        ``hold18163`` from ``HB4xp67`` to   no pin over
                            ``BUFx2``
hold, pass-through inputs   10 port input buffers, LVT to RVT   +7.12 ps
hold, other endpoints       25 ``BUFx2_R`` hold buffers         +7.01 ps, worst
==========================  ==================================  ===================

The setup swaps were two hold buffers on the cb SRAMs' write data, two
placement buffers in front of those SRAMs and three cells in lane 1's
filter. The seven setup swaps and the ten hold swaps change no wire. The resized
buffer moved, because its new cell is wider, and the 25 hold buffers need
routes, so 54 nets lose their wires.

3. Not done
-----------

The detailed route of the 54 nets, the ECO block's final report and
``make signoff-eco`` were not run in this session, whose memory went to
R15's route and sign-off. The flow's view of ``shift`` is the flow's
constraints with ``scan_en`` free, so the hold of ``scan_in[15]`` in
sign-off's ``shift`` mode is read only after that route. The ECO adds no
buffer at the ``scan_in[15]`` port, so sign-off's ``port_buffers`` item
stays open on the ECO block as well.
