==========================================
Run table
==========================================

Every run that decided something is listed in the following table, with a
record of its own beside this file. Slack is at the slow corner (SS, 0.63 V,
100 C) with the derates and uncertainty of the flow constraints and ideal
clocks. Hold, DRC and routed figures are not reached yet. Run 7 stopped in global
placement, which diverged.

=====  ===========  ===================================  ================  =======  ==========  ======  ========  ===  ==========  ===================
No.    Level        Change                               Stage reached     WNS      TNS         Hold    Overflow  DRC  Area um2    Record
=====  ===========  ===================================  ================  =======  ==========  ======  ========  ===  ==========  ===================
1      both         first synthesis, depth 16            synthesis         n/a      n/a         n/a     n/a       n/a  12,245 top  ``queue_depth.rst``
2      slice        first RTL, 23,286 cells              global route      -366 ps  -483.9 ns   n/a     0         n/a  n/a         ``place.rst``
3      both         return beats, depth 16               synthesis         n/a      n/a         n/a     n/a       n/a  9,263 top   ``queue_depth.rst``
4      slice        return beats, 25,519 cells           global route      -2.7 ps  -18.8 ps    n/a     0         n/a  9,530       ``place.rst``
5      both         depth 8                              synthesis         n/a      n/a         n/a     n/a       n/a  8,810 top   ``queue_depth.rst``
6      slice        depth 8, 21,872 cells                global route      -3.3 ps  -3.3 ps     n/a     0         n/a  8,899       ``place.rst``
7      top          depth 8, 58,119 cells                floorplan, grid   n/a      n/a         n/a     n/a       n/a  8,810       ``place.rst``
=====  ===========  ===================================  ================  =======  ==========  ======  ========  ===  ==========  ===================

The protocol models are recorded in ``model.rst`` and the synthesis settings
in ``synth.rst``.
