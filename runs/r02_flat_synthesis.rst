R02 Flat synthesis
==================

1. Run
------

The RTL of commit 291553f was synthesized again with ``SYNTH_HIERARCHICAL`` = 0 and all other
settings as in R01, once with ``ASAP7_USE_VT`` = RVT LVT SLVT and once with RVT LVT. Cells and
shares were read from ``synth_stat.txt`` and by ``scripts/netlist_shares.py``.

2. Results
----------

Flattening removes the unit boundaries, across which R01 could neither propagate constants
nor merge logic. The table compares the three netlists.

======================  ============  ==============  ===============
Figure                  R01 (hier.)   R02 (flat, SL)  R02 (flat, no SL)
======================  ============  ==============  ===============
cells                   158,968       120,755         120,762
buffers and ties        15,095        7,112           7,119
flops                   19,659        18,862          18,862
area (um2, with SRAMs)  23,482        18,515          18,517
SLVT share              41.3%         12.4%           0%
gated flops             98.1%         98.0%
======================  ============  ==============  ===============

Flat names keep the instance path of every register (``u_config.u_commit.pending[0]``), but
ABC names the combinational cells, so cells can be counted by unit only in a hierarchical
netlist. R01 keeps that count.

3. Placement trial
------------------

The flat netlist was placed with the floorplan scripts as they stood. Detailed placement
failed first (``DPL-0036``, 3,622 cells) because the pass-through band carried a 50% partial
blockage, which global placement honoured as a density limit and detailed placement treated as
a keep-out. Without the blockage it placed at 55% utilization. Its timing was not usable: the
flow SDC of that time still timed ``scan_en`` from ``ring_clk`` and the shadow-to-pending copy
by the full cross-clock relation, so repair spent itself on false paths (-701 ps on
``scan_en`` to the SE pins). With those paths set aside in a separate session, the worst
register-to-register slack before repair was -157 ps, on the same footprint and sequencer
stages that R03 shows.

4. Decision
-----------

Flat synthesis saves 24% of the cells and brings the SLVT share under the specification's 28%
limit. The flow stays hierarchical for now, because its constraints, scan stitching and band
reports name cells by their hierarchical paths (``u_config/u_commit/pending*/D``). Moving to a
flat netlist, with the constraint names written for it, is the next change to the flow.
