Run Table
=========

Every run that decided something is listed below, with its record in this folder. Slack is
setup at SS in ``func``, in ps, after the last timing repair of the stage reached, with the
flow's estimated parasitics (placement, or global routes from R05 on). Hold is the worst hold
slack at FF. R06's detailed-route row is sign-off's whole run (extracted; its hold miss is at SS). R09's detailed-route row is the flow's final report (extracted, one SPEF for both corners), and its sign-off row is sign-off's whole run on that block: worst setup over SS, TT and FF and worst hold over the three. R10 is the whole ``make signoff`` from a clean checkout, read the same way. R11 is the synthesis of the RTL changed after the freeze, judged by the ``rtl``, ``size`` and ``gatesim`` checks alone. R02's slack is from before repair, with false paths set aside. Area is the
standard cells and SRAMs after synthesis.

=====  =======  ==================  ======  =======  =====  ========  ======  ==========
Run    Commit   Stage reached       WNS     TNS      Hold   Overflow  DRC     Area (um2)
=====  =======  ==================  ======  =======  =====  ========  ======  ==========
R01    291553f  synthesis (hier.)                                             23,482
R02    291553f  detailed placement  -157                                      18,515
R03    e1d3196  placement, repair   -4.2    -38.5           0                 23,401
R04    251d97c  placement, repair   -3.8    -10.4           0                 21,477
R05    7195c07  global route        -66.6   -899     10.0   0                 21,487
R06    2cc73b6  global route        -20.9   -86      10.0   0                 21,470
R06    8d35496  detailed route      -7.9    -33      -3.4   0         0       21,470
R07    8d35496  global route        -20.9   -89      10.0   0                 21,470
R08    789017f  global route        -5.7    -7.2     10.0   0                 21,470
R08    789017f  detailed route                              0         0       21,470
R09    62f28ab  global route        -5.7    -7.2     10.0   0                 21,470
R09    62f28ab  detailed route      +4.6    0                         0       21,470
R09    4a04e18  sign-off, whole     +4.6    0        1.7              0       21,470
R10    bbe41d5  make signoff        +4.6    0        1.7              0       21,470
R11    7ce1079  synthesis, rtl                                                21,431
R12    f7baa03  detailed route (1)                                            21,470
R13    271ae5d  ECO route (2)       +4.6    0        2.5              7,044   21,470
R14    5a5c909  global route (3)    -102.2  -898                              21,431
R15    d970efd  make signoff        -16.5   -33      -4.2   0         0       21,785
R16    276e934  detailed route (4)                                            21,470
R17    e974a01  ECO edits (5)       +4.6    0        7.0                      21,470
R18    00b93c3  ECO edits (6)       +1.1    0        7.0                      21,785
R19    372e759  global route (7)    +20.1   0        8.5    0                 21,791
R20    20dcf39  global route        +20.1   0        8.5    0                 21,791
R20    20dcf39  make signoff (8)    +21.0   0        pass             0       21,791
R22    c09c97f  global route        +20.1   0        8.5    0                 21,791
R22    c09c97f  detailed route (9)                                    35752   21,791
R23    c09c97f  route study (10)                                      0       21,791
R24    bd24e6f  global route        -17.5            -11.3  0                 21,791
R24    bd24e6f  make signoff (11)   +11.4   0        -21.9            0       21,791
R24    bb4efc0  ECO (12)            +11.6   0        1.8              0       21,791
R24    8657e27  sign-off, ECO (13)  pass    0        -1.0             23      21,791
R25    441bc76  ECO, rounds (14)    +11.0   0        3.3              65      21,791
R25    d4df2d0  sign-off, ECO (15)  +10.9   0        6.2              56      21,791
R26    e519d17  ECO route (16)                                        205     21,791
R27    d751521  ECO route (17)                                        2       21,791
R28    c209c49  global route (18)   +19.0   0        6.0    0                 21,825
R28    4399179  sign-off (19)       +2.3    0        0.1              0       21,825
=====  =======  ==================  ======  =======  =====  ========  ======  ==========

(1) R12 ran only the route stage on R10's global route, to measure its memory, and was stopped
in its second pass with routes equal to R10's (``r12_route_memory.rst``). (2) R13's slack is the
flow's view of R10's final block before the ECO, and its DRC column the router's count after
the ECO route's second pass, where it was stopped (``r13_eco_trial.rst``). (3) R14's global
route stopped on congestion after its timing repair, whose slack is given (``r14_changed_rtl_tree.rst``). (4) R16 ran only the first pass of the detailed route on R10's global route,
with wider windows, to measure its memory (``r16_route_windows.rst``). (5) and (6) R17 and R18
ran the ECO's edits on R10's and R15's final blocks; their slack is the flow's view after the
edits, with the new nets not yet routed (``r17_eco_threshold_swaps.rst``, ``r18_eco_r15.rst``).
R15's slack and hold are sign-off's, setup at SS and hold in ``func`` at FF
(``r15_make_signoff.rst``). (7) R19, a whole ``make signoff``, stopped when the machine was shut down
in its first detailed-route pass; its global-route figures were read from its log while it
ran, and R20 repeated them. (8) R20's setup is the flow's final report (extracted); its hold
column is sign-off's ``slack`` check, which passed every hold item, and its sign-off had not
ended when this row was written (``r20_make_signoff.rst``). (9) R22, a whole ``make signoff`` with the route on 14
threads, was stopped in its second detailed-route pass; its DRC column is the router's count after
the first pass (``r22_r23_route.rst``). (10) R23 routed R22's global route with
``route_schedule.tcl``'s four passes and was not taken further (same record). (11) R24, a whole ``make signoff``
with the route schedule in the route stage, was stopped after its final block; its row is the
flow's final report (extracted), hold at FF; the stage's log gives no TNS at global
route (``r24_make_signoff.rst``). (12) The ECO on R24's final block at commit
bb4efc0: the ECO block's final report (extracted), and its DRC column the ECO route's count;
sign-off has not judged it yet (same record).
(13) Sign-off of R24's ECO block at commit 8657e27 (``--record``), stopped after 2 h 15 min
before its ``routing`` and ``timing`` checks reported: setup passed at every corner, hold is
its ``slack`` check at FF, and the DRC column its corner-spacing markers in the windows drawn
(``r24_make_signoff.rst``, section 8). (14) The ECO of commit 441bc76 on R24's final block,
with hold in the extraction's view and the route in three rounds: the ECO block's final report
(extracted), and its DRC column the violations that the router's own check found beside the
wires of the last round; sign-off's ``slack`` check alone on that block read +10.95 ps of setup
and +6.16 ps of hold (``r25_eco_rounds.rst``). (15) The whole sign-off of R25's ECO block with
``--record`` at commit d4df2d0, which ended in SIGNOFF OPEN (29 checks passed; ``routing`` and
``drc`` open on the ECO route's corner spacing): its setup at SS and hold at FF, and its DRC
column the ``routing`` check's router markers (the deck's ``drc`` check found 8 in the windows
drawn) (``r25_signoff.rst``). (16) The ECO route from R25's edits with a guard at every held
corner near the new wires, stopped in its first round's scratch route; its DRC column is the
router's count in the scratch design after the ninth and later passes (``r26_eco_guards.rst``).
(17) The ECO route from R25's edits with guards only at violated corners, from commit d2af243 and
resumed at 5867e96 and d751521, stopped before its fifth round: its DRC column is the corner-spacing
violations beside the rerouted nets in the router's own check after round 4, with no ECO block
built yet (``r27_eco_guard_sites.rst``).
(18) R28, a whole ``make signoff`` of the mended RTL with a timing repair after ``grt_post.tcl``'s
last slew repair: the flow's view of the global-route block after legalisation
(``r28_make_signoff.rst``). (19) The whole sign-off of R28's final block, with no ECO, at commit
4399179 (``--record``): its setup at SS and hold at FF, and its DRC column the ``routing``
check's markers (same record).
