R25 ECO in rounds, with hold in the extraction's view, on R24's final block
===========================================================================

1. Run
------

R25 is ``make eco NUM_CORES=4 ECO_ROUTE_THREADS=8 BLOCK_RUN=R24`` at commit
441bc76 in a clean clone, on a ``build/`` that holds R24's final block
(variant ``base``, its results, logs, reports and objects linked from R24's
build folder, dates kept). ``make source-dates`` set all 208 tracked files
to their last commit's time, and every flow stage through the final block
reported ``Nothing to be done``, so only the ECO ran. It started at
23:57:50 UTC on 2026-12-25. Its block's ``6_final.origin`` reads
``R24+ECO 441bc76``, and R25 is that block.

The ECO differs from R24's (commit bb4efc0) in two ways (section 9 of
``runs/r24_make_signoff.rst``):

- After ``repair_timing -hold`` the ECO reads R24's extraction again and
  gives each endpoint that is still under the 7 ps margin in that view a
  buffer made in the database (``eco.tcl``).
- The detailed route runs in rounds. Each round ends with the router's own
  check of the wired block on the 20 um tiles that the round's wires touch,
  and every net of a violation there that names a net of the round is
  routed again in the next round, at most three rounds (``flow.mk``,
  ``eco_drc.tcl``, ``eco_def.py drc``, ``eco_retry.tcl``).

2. Edits
--------

The ECO's report (``5_4_eco.txt``)::

    before_setup_ps 11.42
    before_hold_ps -23.62
    before_pass_through_hold_ps 6.62
    hold_threshold_swaps 5
    hold_after_repair_extracted_ps -1.58
    hold_pass_1_extracted_ps 7.01
    hold_buffers_extracted_view 1
    hold_endpoints_left_for_setup 0
    cells_added 111
    cells_resized 5
    cells_moved 0
    nets_of_changed_cells 184
    nets_rerouted 412

The resizer's repair inserted the same 108 buffers as in R24's ECO, after
which the extraction's view still read -1.58 ps on lane 1's
``high_part[76]/SI``; one buffer ahead of that pin brought the worst hold
to +7.01 ps in that view. 412 nets were left to route, and the hold step
(``eco_def.py hold``) freed 316 more whose wires lie within 72 nm of a
changed cell on M1 or M2.

3. Route rounds
---------------

Round 1 routed 728 nets (412 changed, 316 freed) in the scratch design from
00:19 to 00:45:54, beside a CI trial for its first minutes. The router's
count after each pass::

    [INFO DRT-0199]   Number of violations = 1070.
    [INFO DRT-0199]   Number of violations = 100.
    [INFO DRT-0199]   Number of violations = 32.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 0.
    eco_route_scratch: 0 violations after the route
    eco: wires of 728 nets written back

The router's check of the wired block then ran on the 80 tiles of 20 um
that those wires touch, four sessions of 20 tiles each, from 00:46:30 to
00:59:19::

    eco_def: 1824 violations in 80 reports, 113 beside the nets of this round; 169 nets to route again

The 113 beside the round's nets were 104 corner-spacing, 6 end-of-line
keep-out, 2 metal-spacing and 1 end-of-line spacing violations. The other
1,711 name no net that the round routed (953 end-of-line keep-out, 252
minimum width, 213 corner spacing, 168 metal spacing, 131 end-of-line
spacing); on R24's tiles such violations lay on the check's gcell
boundaries and changed with its tiling (section 8 of
``runs/r24_make_signoff.rst``), and they are left to sign-off's ``routing``
check. Round 2 took up the 169 nets as regular nets, with every other net
held, from 01:01.

Round 2 routed the 169 nets from 01:01 to 01:21:32 (the router's counts
777, 92, 34, 3, 3 and 0), and the check of the 61 tiles that their wires
touch ended at 01:32:46::

    eco_def: 1439 violations in 61 reports, 70 beside the nets of this round; 87 nets to route again

The 70 were 57 corner-spacing, 9 end-of-line keep-out, 3 metal-spacing and
1 end-of-line spacing violations. So the rounds converge slowly: each round
routes its nets against held special nets again, where the router does not
apply these rules, and 113 violations beside 728 nets became 70 beside
169. The nets routed again in a round include the held partner of each
violation, often a long net, and each of them can meet other held shapes.
Round 3 took up the 87 nets from 01:33.

Round 3 routed the 87 nets from 01:33 (the router's counts 518, 84, 37, 8,
8 and 0), and the check of their 31 tiles found::

    eco_def: 763 violations in 31 reports, 65 beside the nets of this round; 86 nets to route again

56 corner-spacing, 6 end-of-line keep-out, 2 metal-spacing and 1
end-of-line spacing. ``5_6_eco_rounds.txt``::

    round 1: routed 728 nets, 169 nets in violations beside them
    round 2: routed 169 nets, 87 nets in violations beside them
    round 3: routed 87 nets, 86 nets in violations beside them
    after round 3: 86 nets still in violations, left for sign-off

The rounds do not converge: 113, 70 and 65 violations beside the nets of
each round. The wires of round 3 stay in the block, and the antenna check
after them found no violation::

    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

4. Final report and sign-off's slack check
------------------------------------------

The ECO block's final report (``6_finish.rpt`` of variant ``eco``,
extracted)::

    worst slack max 10.95
    clk period_min = 878.05 fmax = 1138.88
    max slew violation count 0
    max cap violation count 0
    setup violation count 0
    hold violation count 0

with the worst hold path at +3.33 ps (fast corner, into lane 0's luma
SRAM). The stage ended at 02:14 (2 h 16 min), and ``6_final.origin`` reads
``R24+ECO 441bc76``. ``signoff run signoff/yuv_sampler.toml -D variant=eco
-j 12 --only slack`` on it, from 02:14 to 02:31::

    PASS  slack        42 of 42 items passed, 837 s
    figures: period_ns=0.889 setup_slack_ns=0.010948 hold_slack_ns=0.006164

So sign-off reads +10.95 ps of setup and +6.16 ps of hold over every
corner and both modes, where R24's ECO block read -1.0 ps of hold: the
extraction's view in the ECO closed the hold miss. ``signoff run ... -D
variant=eco -j 12 --only drc`` then ran from 02:32 to 02:47::

    FAIL  drc          3 of 5 items passed, 895 s
            fail rule/M2.S.6: 2 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (9.41, 57.11) in yuv_sampler, (16.91, 48.16) in yuv_sampler; stock blocks have none
            fail rule/M3.S.6: 6 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (163.97, 143.08) in yuv_sampler, (165.01, 141.92) in yuv_sampler, (22.67, 70.30) in yuv_sampler and 3 more; stock blocks have none
            note: the deck ran on 98 of the die's 486 windows; --seed draws others

8 markers in the same 98 windows where R24's ECO block had 23. No other
check has run on this block, and the views under ``views/`` are still R24's
ECO block's.

5. Reading
----------

- Routing the ECO's nets against held special nets cannot give a clean
  block on this kit: whatever is routed there again meets the same blind
  spot. A round that frees more of the neighbourhood (every net with a
  shape near a violation, not only the two that it names) would bring the
  count down faster, but not to zero for certain.
- The ECO is needed because the final block misses hold after the route.
  R24's study (section 3 of ``runs/r24_make_signoff.rst``) gave the
  global-route block +20.09 ps of setup and +10.00 ps of hold back with a
  timing repair after ``grt_post.tcl``'s last slew repair, and -0.99 ps of
  hold once a second slew repair and legalisation followed. With that order
  the detailed route would route most repairs itself and leave the ECO a
  few endpoints; it is a whole ``make signoff`` of about 5.5 hours, and the
  ECO stage must then also pass a block with no edit through without
  routing (``eco_route_export.tcl`` stops today when no net is left to
  route).
