R07 Global route with M2 and M3 derated
=======================================

R06's clock-tree database through global routing again with
``flow/scripts/grt_pre.tcl`` (set as PRE_GLOBAL_ROUTE_TCL on the command
line, GRT_ADJUST_M2 = 0.5, GRT_ADJUST_M3 = 0.45; the platform gives 0.25),
on 3 threads, 52 minutes. It is not part of the committed flow yet.

======  ===========  ===========
Layer   R06 demand   R07 demand
======  ===========  ===========
M2      393,823      316,845
M3      582,262      489,462
M4      233,173      284,322
M5      110,153      194,756
M6      47,123       70,261
M7      6,284        18,590
======  ===========  ===========

No overflow, 1.045 m of wire (R06: 1.041 m), setup -20.9 ps at SS on the
same footprint endpoint as R06, hold +10.0 ps with 558 hold buffers (R06:
710). Detailed routing did not run on it, so its effect on the router's
first-pass violations (R06: 38,737, 80% on M2 and M3) is not known.
