R10 Hand-off views
==================

1. Run
------

The views of R10's final block (variant ``base`` of commit bbe41d5, built by
the ``make signoff`` of ``runs/r10_make_signoff.rst``) were written by::

    make views FINAL_BLOCK=<R10 results folder> BLOCK_RUN=R10 BLOCK_COMMIT=bbe41d5 NUM_CORES=2

which copies the block's ``6_final`` files into ``build/`` and runs no flow
stage. The SS and FF sessions together took 5 min 15 s with a peak of
3.0 GB. ``make check-views`` (the flat block's port figures in two more
sessions, then ``scripts/check_views.py``) took 6 min 14 s with a peak of
2.6 GB. The LEF and both Liberty files are committed under ``views/``.

The first models carried the constraints' BUFx2 driving cell on every
input, although ``views.tcl`` set ``set_drive 0``. OpenSTA keeps a driving
cell in force over a drive resistance, so the cell is now cleared before
the resistance is set (``flow/scripts/view_session.tcl``). The SS model of
R10 before and after the change is compared below (ps).

===============================================  ==========  =========
Arc                                              BUFx2 kept  Ideal
===============================================  ==========  =========
``pix_req_valid`` setup, rise                    -80.06      -52.74
``pix_req_valid`` hold, fall                     348.83      301.06
``clk`` max clock tree path, rise                576.25      484.87
``clk`` min clock tree path, rise                451.30      362.53
===============================================  ==========  =========

2. Rebuilt check
----------------

With the views in ``build/views/``, ``signoff run signoff/yuv_sampler.toml
--only rebuilt --out build/signoff/rebuilt -v`` gave::

    PASS  rebuilt      3 of 3 items passed, 2 s
            pass views/yuv_sampler.lef: equals build/views/yuv_sampler.lef
            pass views/yuv_sampler_ss.lib: 0 entries differ from build/views/yuv_sampler_ss.lib
            pass views/yuv_sampler_ff.lib: 0 entries differ from build/views/yuv_sampler_ff.lib

With the SS setup of ``pix_req_valid`` changed from -52.74205 to -50.74205
in the committed file, it failed, and passed again once the file was
restored::

    FAIL  rebuilt      2 of 3 items passed, 2 s
            fail views/yuv_sampler_ss.lib: 1 entries differ from build/views/yuv_sampler_ss.lib:
                 yuv_sampler/pix_req_valid/timing/rise_constraint/values (-50.74205 against -52.74205)

With the header line of all three committed files changed to name run R11
and commit 1234567, the check failed on the LEF alone (``fail
views/yuv_sampler.lef: differs from build/views/yuv_sampler.lef``). The
Liberty files are compared entry by entry and their comment lines are not
read, while the LEF is compared as text. A header naming the checkout that
writes the views would therefore fail every rebuild from a later commit.
The header names the block instead: ``make final`` writes the run
(``BLOCK_RUN``, ``unrecorded`` by default) and the checkout's commit into
``6_final.origin`` beside the final block, and ``make views`` takes
``VIEWS_RUN`` and ``VIEWS_COMMIT`` from that file unless they are given.
Views rebuilt at commit 7b5baa2 from the same block were byte for byte
equal to the committed ones, and the check passed. A new flow run writes a
new origin, so its views must be committed again even when the block is
unchanged.

3. Abstract
-----------

The LEF's outline equals the die, and every signal pin lies on the edge and
layers of its ``PINS_*`` group in ``flow/config.mk`` (``check_views.py``
on R10's views)::

    LEF size   175.293 x 260.780 um, die 175.293 x 260.780 um

The pins are listed below by group, with their position along the edge (um
from the south or west end).

======  ================  =====  ================  ===============
Edge    Group             Pins   Layers            Position (um)
======  ================  =====  ================  ===============
west    ``pix_req_*``     514    M4 294, M6 220    220.5 to 248.7
west    ``res_*``         162    M4 93, M6 69      125.1 to 133.9
west    ``pt_out_*``      521    M4 297, M6 224    10.9 to 39.4
east    ``tex_req_*``     194    M4 111, M6 83     215.2 to 254.0
east    ``tex_rtn_*``     261    M4 148, M6 113    117.9 to 141.1
east    ``pt_in_*``       521    M4 298, M6 223    2.2 to 59.3
north   clocks, resets,   70     M5 42, M7 28      7.5 to 167.8
        ``scan_en``,
        ``ring_in_*``,
        ``scan_in``
south   ``ring_out_*``,   65     M5 34, M7 31      7.4 to 167.8
        ``scan_out``
======  ================  =====  ================  ===============

The edges, groups and pin counts are those of the specification's pin plan
(section 9) and of the interface's port list. Each pin is a 0.24 um stub on
the die edge, one track wide. ``VDD`` and ``VSS`` are 15 M9 straps each,
1.6 um wide at a pitch of 10.8 um, running from y = 2.151 to 258.399 um
(``VSS`` centred at x = 12.96 to 164.16 um, ``VDD`` at 16.56 to 167.76 um).
``write_abstract_lef -bloat_occupied_layers`` blocks M1 to M9 over the
whole outline, so the parent cannot route across the block.

4. Liberty against the block
----------------------------

``make port-timing`` times the flat block (``6_final.odb`` with the flow's
``6_final.spef``) in a session with one corner alone, with the same ideal
inputs and 5 fF loads as the model, and gives each listed port a zero budget
against the plain clock edge. An input's setup then equals the period less
the slack and its hold the negated slack, both without uncertainty. The
model's output arcs are read as OpenSTA reads them in a parent, at 5 fF
plus the pin's own capacitance. The block's figures are given without
derates and with the constraints' derates (OCV). The inputs at SS are
listed below (ps). The model and the block without derates agree to
0.01 ps, so one figure stands for both.

=======================  =========  ========  ==========  =======  =========
Port                     Clock      Setup     Setup, OCV  Hold     Hold, OCV
=======================  =========  ========  ==========  =======  =========
``pix_req_valid``        clk        -52.74    -26.24      301.06   325.16
``pix_req_data[300]``    clk        -226.08   -196.38     276.85   307.32
``res_ready``            clk        -11.52    13.92       295.00   320.83
``tex_req_ready``        clk        -78.35    -55.54      320.03   343.23
``tex_rtn_data[200]``    clk        -178.11   -147.61     232.60   264.24
``pt_in_data[417]``      clk        -284.68   -261.49     357.01   380.88
``ring_in_data[0]``      ring_clk   -70.99    -49.41      112.96   134.31
=======================  =========  ========  ==========  =======  =========

The same inputs at FF are listed below (ps).

=======================  =========  ========  ==========  =======  =========
Port                     Clock      Setup     Setup, OCV  Hold     Hold, OCV
=======================  =========  ========  ==========  =======  =========
``pix_req_valid``        clk        -33.66    -16.95      168.13   181.80
``pix_req_data[300]``    clk        -153.65   -137.18     183.38   200.47
``res_ready``            clk        -36.56    -22.18      182.65   197.34
``tex_req_ready``        clk        -70.90    -57.47      179.31   192.26
``tex_rtn_data[200]``    clk        -129.44   -112.48     158.51   175.97
``pt_in_data[417]``      clk        -173.63   -159.95     207.75   221.88
``ring_in_data[0]``      ring_clk   -65.52    -53.70      89.07    101.20
=======================  =========  ========  ==========  =======  =========

The outputs at SS are listed below, as the latest (late) and earliest
(early) arrival at the pin after the clock edge at the block's clock pin
(ps).

=======================  =========  ==========  ==========  ===========  ===========  ===============
Port                     Clock      Model late  Block late  Model early  Block early  Block late, OCV
=======================  =========  ==========  ==========  ===========  ===========  ===============
``pix_req_ready``        clk        567.21      570.05      554.27       537.64       598.55
``res_data[0]``          clk        783.26      784.58      779.17       746.37       823.81
``tex_req_data[0]``      clk        773.59      774.03      770.75       737.78       812.73
``tex_rtn_credit[0]``    clk        550.11      552.03      543.01       527.01       579.63
``pt_out_data[0]``       clk        755.83      756.44      750.75       717.64       794.26
``ring_out_valid``       ring_clk   501.90      505.86      485.68       480.68       531.15
``ring_out_data[0]``     ring_clk   548.86      549.21      544.36       528.76       576.67
=======================  =========  ==========  ==========  ===========  ===========  ===============

The same outputs at FF are listed below (ps).

=======================  =========  ==========  ==========  ===========  ===========  ===============
Port                     Clock      Model late  Block late  Model early  Block early  Block late, OCV
=======================  =========  ==========  ==========  ===========  ===========  ===============
``pix_req_ready``        clk        305.12      308.33      303.54       297.03       323.75
``res_data[0]``          clk        415.22      416.21      415.20       399.26       437.02
``tex_req_data[0]``      clk        413.53      413.92      413.14       396.94       434.62
``tex_rtn_credit[0]``    clk        290.18      291.82      289.14       282.47       306.41
``pt_out_data[0]``       clk        403.04      403.60      403.01       386.89       423.78
``ring_out_valid``       ring_clk   271.47      278.19      269.11       271.04       292.10
``ring_out_data[0]``     ring_clk   318.94      319.28      313.41       305.71       335.24
=======================  =========  ==========  ==========  ===========  ===========  ===============

Over all 873 timed outputs, ``check_views.py`` reported::

    873 outputs: latest arrival up to 3.96 ps earlier in the model (ring_out_valid), limit 8
    873 outputs: earliest arrival up to 38.15 ps later in the model (scan_out[1]), limit 40
    ...
    873 outputs: latest arrival up to 6.72 ps earlier in the model (ring_out_valid), limit 8
    873 outputs: earliest arrival up to 18.00 ps later in the model (scan_out[1]), limit 20

(SS first, then FF.) The 72 constant outputs that the sign-off
configuration allows have no arc in either model.

The differences have three causes.

- The model carries no derates. ``write_timing_model`` leaves out the
  constraints' 0.95/1.05 OCV derates and the SRAM's 0.90/1.10, so the
  model equals the block timed without them, to 0.01 ps on every listed
  input. With them, setup grows by 10 to 31 ps and hold by 20 to 32 ps
  at SS, and by 6 to 17 ps and 11 to 17 ps at FF. The parent applies its own derates to the model's output delays,
  but not to its setup and hold constraints.
- An output has one clock-to-output arc, built from the latest path. The
  parent therefore sees the earliest arrival as late as the latest one,
  less the spread between rise and fall, which is up to 38 ps later than
  the block at SS and 18 ps at FF.
- The arc drives a lumped load. The model puts the port wire's
  capacitance into the pin capacitance (10.1 fF on ``pix_req_ready``) and
  drops the wire's resistance, so the RC delay from the output buffer to
  the pin (52.8 ps on ``ring_out_valid`` at SS, whose buffer drives 20 fF
  of wire to the south edge) is only partly made up by the larger load.
  The latest arrival is up to 4.0 ps early at SS and 6.7 ps at FF.

The integrator's margins for the last two (8 ps for setup, 40 ps at SS and
20 ps at FF for hold, on paths from the block's outputs) are given in
``doc/integration.rst`` and held by ``check_views.py``.

The port figures are taken in a session of their own. In the session that
had just written the model, the same script read the block's output
arrivals up to 17 ps earlier at SS (``ring_out_valid`` 489.16 against
505.86 ps) and the inputs unchanged, so the state that
``write_timing_model`` leaves behind was not trusted.

5. SPEF
-------

Sign-off's extraction (``signoff/full/parasitics/SS.spef`` of R10, equal
to its ``TT.spef`` and ``FF.spef``) and the flow's ``6_final.spef`` hold
the same 162,951 nets with 126.339 pF and 45.41 Mohm in all. Once the
hierarchy divider (``|`` against ``/``) is made the same, the files differ
only in their date line. ``make views`` delivers the flow's
``6_final.spef``. Sign-off's file is written by ``signoff run`` into its
own output folder, which every run empties, so make could only copy it
after a whole sign-off run, and the views could not be built from a
checkout by make alone. For R10 the two are the same extraction.

6. Not done
-----------

- The models were read into a parent's timing run only through a
  three-output test wrapper in OpenSTA, which gave the model figures of
  section 4 (``pix_req_ready`` 567.21 and 554.27 ps, ``ring_out_valid``
  501.90 and 485.68 ps at SS).
- Only the 25 listed ports were compared for setup and hold. Every output
  was compared for its arrivals, but the other inputs were not.
- The LEF was not read by a router or by a parent's LVS.
- The ``sta::set_drive_cell_cmd`` call that clears the driving cell is an
  internal OpenSTA command and may change with a new OpenROAD.
- ``make signoff`` now builds the views before ``signoff run`` and runs
  ``check-views`` with the own checks. That target has not been run whole
  since, so its time with the views (about 11 minutes more on 2 threads)
  is an estimate.
