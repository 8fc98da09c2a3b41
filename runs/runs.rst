Runs
====

Figures after placement rest on estimated wires and ideal clocks, the SRAMs'
typical views and, at the top, the placed slice's views, so all are estimates.
Setup is at the slow corner and hold at the fast one.

==========  ==========  ========  =========  ========  ========  =====  ==========  =============================
level       stage       WNS (ps)  TNS (ps)   hold      overflow  DRC    area (um2)  record
==========  ==========  ========  =========  ========  ========  =====  ==========  =============================
cdec_slice  placement   +37.0     0          +3.1      not run   n/r    7,214       Slice outline from the first
                                                                                    synthesis
cdec_top    placement   +10.2     0          +6.2      not run   n/r    63,693      Top outline with the placed
                                                                                    slice's views
==========  ==========  ========  =========  ========  ========  =====  ==========  =============================

Area is cells, taps and macros (slices included at the top). The slice took
about 4 minutes from RTL to placement, its views and the top's placement
together, on 8 threads.
