Run Table
=========

Every run that decided something is listed below, with its record in this folder. Slack is
setup at SS in ``func`` with placement parasitics, in ps, after timing repair. R02's slack is
from before repair, with false paths set aside. Hold, DRC and routing figures are given once a
run reaches those stages. Area is the standard cells and SRAMs after synthesis.

=====  =======  ==================  ======  =======  ====  ========  ===  ==========
Run    Commit   Stage reached       WNS     TNS      Hold  Overflow  DRC  Area (um2)
=====  =======  ==================  ======  =======  ====  ========  ===  ==========
R01    291553f  synthesis (hier.)                                         23,482
R02    291553f  detailed placement  -157                                  18,515
R03    e1d3196  placement, repair   -4.2    -38.5          0              23,401
R04    251d97c  placement, repair   -3.8    -10.4          0              21,477
=====  =======  ==================  ======  =======  ====  ========  ===  ==========
