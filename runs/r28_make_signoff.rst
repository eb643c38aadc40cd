R28 Layout of the mended RTL, final block judged without an ECO
===============================================================

1. Run
------

R28 was a whole ``make signoff NUM_CORES=12 BLOCK_RUN=R28`` in a clone of
commit c209c49 with an empty ``build/``, started on 2026-12-26 at 18:06:55
UTC. Commit c209c49 carries the two RTL mends (the commit handshake armed
after a core reset, with its new synchronizer ``u_armed_sync``, and the
result entries sized by ``LANES``) and one flow change: ``grt_post.tcl``
repairs timing once more after its last slew repair, and repairs the slew of
what that adds. The cause of that change is R24's global-route block
(``r24_make_signoff.rst``, section 3): the slew repair as the last step left
the flow's view at -17.50 ps of setup and -11.31 ps of hold, and R24's final
block with 7 hold misses at sign-off that only an ECO could repair.

The flow ran to the final block and its GDS in 2 h 57 min (21:03:55). The
ECO stage that ``make signoff`` of c209c49 runs next stopped in its edits
(section 4), which ended the ``make``. Sign-off's slack and electrical checks
alone had meanwhile judged the final block and passed, so the final block is
the judged block (commit bc47fc8 makes variant ``base`` the default), and
the views and the whole sign-off ran on it from the same ``build/``.

2. Stages
---------

Synthesis gave 147,970 cells and 21,825 um2 (R24: 147,700 and 21,791).
Stage times from the stage logs' ``Elapsed time`` lines, with R24's, which
ran on a slower machine:

==============================  =========  ===========  =========
Stage                           R28        Peak memory  R24
==============================  =========  ===========  =========
``1_2_yosys``                   5 min 32   0.6 GB       8 min 40
``2_1_floorplan``               3 min 03   1.5 GB       4 min 40
``3_3_place_gp``                9 min 54   2.7 GB       16 min 43
``3_4_place_resized``           3 min 19   1.8 GB       6 min 39
``3_5_place_dp``                4 min 02   2.1 GB       5 min 57
``3_6_place_repair_timing``     3 min 54   2.1 GB       8 min 01
``4_1_cts``                     14 min 34  3.6 GB       23 min 40
``5_1_grt``                     36 min 27  5.5 GB       50 min 25
``5_2_route`` (log times)       79 min     24.3 GB      143 min
``6_report``                    12 min 42  5.4 GB       15 min 39
==============================  =========  ===========  =========

The global route had no overflow. ``grt_post.tcl`` from its log::

    repair_timing -setup_margin 20 -hold_margin 10 -repair_tns 100 -verbose
    [INFO RSZ-0094] Found 2 endpoints with setup violations.
    [INFO RSZ-0046] Found 5 endpoints with hold violations.
    repair_design -verbose -slew_margin 35
    [INFO RSZ-0034] Found 151 slew violations.
    [INFO RSZ-0038] Inserted 200 buffers in 126 nets.
    repair_timing -setup_margin 20 -hold_margin 10 -repair_tns 100 -verbose
    [INFO RSZ-0094] Found 33 endpoints with setup violations.
    repair_design -verbose -slew_margin 35
    worst slack max 18.95
    worst slack min 6.04

So the global-route block read +18.95 ps of setup and +6.04 ps of hold in
the flow's view after legalisation, where R24's read -17.50 and -11.31 ps.

The route stage ran ``route_schedule.tcl`` on 14 threads under jemalloc:

======  ================================  ==========  ==========
Pass    Entry                             Violations  Elapsed
======  ================================  ==========  ==========
0       ``7 0 3 8 0 8 0.95 1 1``          34,912      32 min 43
1       ``7 -2 8 8 32 16 0.95 0 0``       218         25 min 28
2       ``7 -5 8 8 32 16 0.95 0 0``       6           5 min 15
3       ``5 -1 8 16 64 32 0.95 0 0``      3           3 min 09
4       ``5 -3 8 16 64 32 0.95 0 0``      3           0 min 13
5       ``4 -2 8 32 128 64 0.95 0 0``     3           0 min 12
6       ``4 0 8 32 128 64 0.95 0 0``      0           7 min 15
======  ================================  ==========  ==========

The passes took 1 h 14 min, and the router's peak was 24.3 GB. Three
violations (metal spacing on M1 and M2, cut spacing on V4) stood through
passes 3 to 5, and pass 6 cleared them. R24 reached 0 after four passes.

3. Final block
--------------

The flow's final report (extracted, both corners)::

    worst slack max 2.32
    clk period_min = 886.68 fmax = 1127.80
    max slew violation count 0
    max cap violation count 0
    setup violation count 0
    hold violation count 1

The one hold miss in the flow's view is -0.91 ps at FF, from
``pt_in_data[510]`` into the pass-through's first stage.
``signoff run signoff/yuv_sampler.toml -D variant=base --only
slack,electrical -j 4`` on the final block, at commit c209c49, passed both
checks in 10 min::

    PASS  electrical   13 of 13 items passed, 607 s
    PASS  slack        42 of 42 items passed, 610 s
    figures: period_ns=0.889 setup_slack_ns=0.00232 hold_slack_ns=9.9e-05

Sign-off's worst hold is +0.10 ps and its worst setup +2.32 ps, so both
margins are thin but met.

4. ECO stage, not used
----------------------

``make eco`` started on the final block at 21:04. Its edits read the
extracted view at +2.32 ps of setup, +0.10 ps of hold and +4.06 ps of hold
on the pass-through inputs (against its own margin of 7 ps), swapped 5
cells' threshold, and its hold repair found 101 endpoints under that margin.
Legalisation of the new cells then failed::

    [INFO DPL-0035]  hold29905
    [ERROR DPL-0036] Detailed placement failed.
    Error: eco.tcl, 340 DPL-0036

The ECO's edits are not needed by sign-off, so this was not pursued, and
``make eco`` fails on R28's final block as it stands.

5. Sign-off
-----------

The views were written by ``make views JUDGED_VARIANT=base
FINAL_BLOCK=build/flow/results/asap7/yuv_sampler/base`` (4 min 37 s) and
committed at 6101265. ``make signoff-checks JUDGED_VARIANT=base
SIGNOFF_JOBS=10 SIGNOFF_ARGS=--record`` then ran at that commit from 21:28
to 22:20. Its sign-off run passed 30 checks and ended in SIGNOFF FAIL on
one::

    ERROR frozen       0 of 1 items passed, 26 s
            error run: frozen.start is the final layout itself

The ``[frozen]`` table held the judged block to the final block, and with
the final block judged these are one file. Commit 4399179 moves the table
to ``signoff/yuv_sampler_eco.toml``, which judges an ECO block. Every own
check of that run passed (README, "R28 own checks").

``signoff run signoff/yuv_sampler.toml -D variant=base -j 7 --record --out
build/signoff/record`` then ran at commit 4399179 from 22:22:49 to 23:33:33
(71 min, beside a release run). It ended::

    SIGNOFF PASS yuv_sampler: 30 passed; not applicable: frozen, antenna, levels, record

with these figures::

    bench_probe_rate_pct=100 bench_iso_quad_cycles=2.66 synth_cells=1.4796e+05
    die_area_um2=45713 cell_area_um2=23204 wire_length_um=7.9518e+05
    power_mw=127.29 period_ns=0.889 setup_slack_ns=0.00232 hold_slack_ns=9.9e-05

The worst setup is +2.32 ps at SS, from ``u_texel_return/rtn_slot[16]`` to
lane 0's luma RAM ``wdata_in[16]``, and the worst hold +0.10 ps at FF, on
a scan path in footprint pipe 1 (``s4[143]`` to ``s5[144]/SI``). IR drop
is 2.06% on VSS and 1.97% on VDD, the worst port register lies 36.3 ps from
the mean clock arrival at SS, and ``routing`` and ``drc`` found nothing.
``runs/signoff.csv`` is this run's, and equals the first run's figures.

The first release run (``--release``, ``-j 6``, beside the record run)
lost its ``routing`` check to the kernel's out-of-memory killer with both
runs loaded (``openroad exited with -9``) and was stopped. A second one,
``signoff run signoff/yuv_sampler.toml -D variant=base -j 4 --release --out
build/signoff/release`` at commit 4399179 with the record figures above in
``runs/signoff.csv``, ran from about 22:43 to 23:59:22 beside the end of
the record run and ended::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS yuv_sampler: 31 passed; not applicable: frozen, antenna, levels

6. Not checked
--------------

The deck ran on 98 of the die's 486 windows, as sign-off draws them. The
block was timed alone, not flat in a top. The bench reaches the reset-order
power-up state through Verilator's seed 13 (``design.json``), which a new
Verilator or a renamed flop can lose without a failure.
