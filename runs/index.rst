==========================================
Run table
==========================================

Every run that decided something is listed in the following table, with a
record of its own beside this file. Slack is at the slow corner (SS, 0.63 V,
100 C) with the derates and uncertainty of the flow constraints, ideal
clocks before the clock tree and propagated clocks after it, and hold is at
both corners. DRC is the router's count. Run 7 stopped in global
placement, which diverged. Runs 14, 15, 17 and 18 are trials in scratch
folders at 4 threads. Runs 16, 19 and 24 were judged by a whole ``signoff
run``, which found the first one's routing and slew misses
(``route.rst``, section 3). Run 23's early global route stopped with a
FastRoute error (``place_top.rst``, section 10). The overflow of runs 25
to 28 is CUGR's total wire overflow, which is not comparable with
FastRoute's figure of the earlier runs. Run 30's is FastRoute's again,
with the full M6 over the slices and ten overflow passes. Run 34's figures
and run 35's are on global-route parasitics after the clock stage (run 34
placed at -52.9 ps, and after the clock stage read -67.8 ps for run 34 and
-15.7 ps for run 35 on placement parasitics). Run 62's figures are after
the clock stage on placement parasitics (placed at -232.2 ps), and its
overflow is the placement stage's early reading. Run 36's figures are on
global-route parasitics after slew repair, and its DRC count is the
detailed router's after its third pass, when the run was stopped as not
converging. Run 37's figures are after the clock stage on placement
parasitics (placed at -160.3 ps). Run 38 was stopped in its timing-driven
placement, whose routability rounds packed the search region
(``place_top.rst``, section 30). Run 39 was stopped in repair after its
free cells diverged in global placement (section 31). Run 40's figures are
the final stage's on extracted parasitics with the flow's constraints; its
whole ``signoff run`` is in ``place_top.rst``, section 35. Run 41 placed at
-4.4 ps and left the clock stage at -63.9 ps (TNS -2.03 ns, hold +3.0 ps);
its figures are those of its second global-route stage after repair, on
global-route parasitics, which the density gate kept from detailed
routing (``place_top.rst``, sections 36 to 38). Run 42's figures are the final stage's on
extracted parasitics with the flow's constraints (``place_top.rst``,
sections 41 and 43).

=====  ===========  ===================================  ================  =======  ==========  ======  ========  ======  ==========  ===================
No.    Level        Change                               Stage reached     WNS      TNS         Hold    Overflow  DRC     Area um2    Record
=====  ===========  ===================================  ================  =======  ==========  ======  ========  ======  ==========  ===================
1      both         first synthesis, depth 16            synthesis         n/a      n/a         n/a     n/a       n/a     12,245 top  ``queue_depth.rst``
2      slice        first RTL, 23,286 cells              global route      -366 ps  -483.9 ns   n/a     0         n/a     n/a         ``place.rst``
3      both         return beats, depth 16               synthesis         n/a      n/a         n/a     n/a       n/a     9,263 top   ``queue_depth.rst``
4      slice        return beats, 25,519 cells           global route      -2.7 ps  -18.8 ps    n/a     0         n/a     9,530       ``place.rst``
5      both         depth 8                              synthesis         n/a      n/a         n/a     n/a       n/a     8,810 top   ``queue_depth.rst``
6      slice        depth 8, 21,872 cells                global route      -3.3 ps  -3.3 ps     n/a     0         n/a     8,899       ``place.rst``
7      top          depth 8, 58,119 cells                floorplan, grid   n/a      n/a         n/a     n/a       n/a     8,810       ``place.rst``
8      top          smaller parent search and ring       synthesis         n/a      n/a         n/a     n/a       n/a     8,230 top   ``top_size.rst``
9      slice        gate trees of the tool               clock tree        -187 ps  stopped     n/a     n/a       n/a     n/a         ``cts.rst``
10     slice        gates at the leaves, 20 um channels  global route      +11 ps   0           +12 ps  218       n/a     9,216       ``cts.rst``
11     slice        SRAM pair back to back               final             -17 ps   -57.1 ps    +8 ps   0         0       9,312       ``route.rst``
12     top          beats of two, overflow 0.3 (trial)   placement         -457 ps  -3,001 ns   n/a     n/a       n/a     n/a         ``place_top.rst``
13     top          kept netlist, 53,722 cells           placement         -997 ps  -5,401 ns   n/a     n/a       n/a     8,230       ``place_top.rst``
14     top          search region, 60 um hub (trial A)   placement         -629 ps  -4,375 ns   n/a     n/a       n/a     n/a         ``place_top.rst``
15     top          region with crossbar (trial B)       placement         -391 ps  -480 ns     n/a     n/a       n/a     n/a         ``place_top.rst``
16     slice        global-route margins, Vt-swap ECO    sign-off          +20 ps   0           +6 ps   0         0       9,328       ``route.rst``
17     top          region at 70% (trial C1)             placement         -327 ps  -380 ns     n/a     n/a       n/a     n/a         ``place_top.rst``
18     top          90 um hub (trial C2)                 placement         -138 ps  -171 ns     n/a     n/a       n/a     n/a         ``place_top.rst``
19     slice        12 registers a gate, last slew       sign-off          +25 ps   0           +10 ps  0         1       9,377       ``route.rst``
                    repair, extraction apart
20     top          make chain, 90 um hub, 8 threads     placement         -197 ps  -230 ns     n/a     783,589   n/a     n/a         ``place_top.rst``
21     top          ring stages in regions on the spine  placement         -1017    -241 ns     n/a     656,616   n/a     n/a         ``place_top.rst``
                                                                           ps
22     top          ring stages north of the spine       placement         -588 ps  -186 ns     n/a     256,015   n/a     n/a         ``place_top.rst``
23     top          strict stage labels                  placement         -139 ps  -114 ns     n/a     stopped   n/a     n/a         ``place_top.rst``
24     slice        pins clear of straps, gate groups    sign-off          +11 ps   0           +4 ps   0         0       9,406       ``route.rst``
                    at 20 um, hold ECO
25     top          mode controller in the search        placement         -55 ps   -16 ns      n/a     154,564   n/a     n/a         ``place_top.rst``
                    region, CUGR reading
26     top          last-gasp repair pass                placement         -55 ps   -14 ns      n/a     153,319   n/a     n/a         ``place_top.rst``
27     top          bundle count from the candidates,    placement         -92 ps   -0.51 ns    n/a     153,458   n/a     n/a         ``place_top.rst``
                    level count apart
28     top          halved count, level end registered,  placement         -15 ps   -0.03 ns    n/a     150,341   n/a     n/a         ``place_top.rst``
                    spine credit free
29     top          east stage over the strip's north    placement         -844 ps  -6.8 ns     n/a     stopped   n/a     n/a         ``place_top.rst``
                    half
30     top          FastRoute early reading              placement         -15 ps   -0.03 ns    n/a     14,581    n/a     n/a         ``place_top.rst``
31     top          slew limit at slice pins, transmit   placement         -65 ps   -0.09 ns    n/a     20,090    n/a     n/a         ``place_top.rst``
                    pins facing the east stage
32     top          port buffers in their stages'        placement         -4 ps    -0.01 ns    n/a     4,092     n/a     n/a         ``place_top.rst``
                    regions
33     top          pair queue's credit registers held   placement         -36 ps   -1.1 ns     n/a     6,275     n/a     n/a         ``place_top.rst``
                    apart
34     top          hub 80 um, east strip 25 um, tree    global route      -401 ps  -408 ns     -132    775       n/a     162,089     ``place_top.rst``
                    roots without rules
35     top          scan ports at their chains           global route      -409 ps  -422 ns     -126    619       n/a     162,061     ``place_top.rst``
36     top          M6 and M7 at 0.10, slew repair on    detailed route,   -493 ps  -51.6 ns    -30     0         73,761  n/a         ``place_top.rst``
                    global-route parasitics              stopped
37     top          regions at 50% and 35%               clock tree        -199 ps  -47.7 ns    +4      n/a       n/a     160,918     ``place_top.rst``
38     top          regions to overflow 0.1              placement,        n/a      n/a         n/a     n/a       n/a     n/a         ``place_top.rst``
                                                         stopped
39     top          routability target capped at 0.70,   placement,        n/a      n/a         n/a     n/a       n/a     n/a         ``place_top.rst``
                    select copies                        stopped
40     top          regions spread with the free cells   sign-off          -209 ps  -97.8 ns    -44     0         0       162,453     ``place_top.rst``
                    held, first detailed route
41     top          trunk repeaters, stage labels, scan  global route,     -314 ps  -37.9 ns    -49     0         n/a     n/a         ``place_top.rst``
                    inputs timed, hold repair at         density gate
                    global route
42     top          stage regions spread at 0.45         GDS               -108 ps  -5.11 ns    -31     0         0       162,715     ``place_top.rst``
43     top          routed ECO in the chain, on          routed ECO,       -239 ps  -69.9 ns    -34     0         5       n/a         ``place_top.rst``
                    run 42's extracted parasitics        stopped at swaps
44     top          tree buffers held, slew rounds and   GDS, slack and    -69 ps   -1.13 ns    -25     0         0       162,861     ``place_top.rst``
                    hold at global route                 electrical
45     top          edge strips blocked, scan hold       GDS, slack and    -121 ps  -13.15 ns   -13     0         0       162,862     ``place_top.rst``
                    margin, clock balanced by Vt swaps   four more groups
                    on the routed database
46     top          probe rate: four child ports,        placement,        -327 ps  -344.5 ns   n/a     7,904     n/a     160,903     ``place_top.rst``
                    write blocks by slot, one hit        stopped                                                                      ``rate.rst``
                    a run, window of 10
47     slice        rate RTL, from synthesis             sign-off          +23 ps   0           +7 ps   0         0       9,510       ``route.rst``
                                                         (clock slew)
48     slice        one SRAM clock pin a leaf            sign-off, pass    +21 ps   0           +7 ps   0         0       9,520       ``route.rst``
49     top          child-write register                 placement,        -53 ps   -4.26 ns    n/a     277       n/a     n/a         ``place_top.rst``
                                                         stopped
50     top          slot-table data by loaded ports      clock tree,       -121 ps  -46.2 ns    +3      180       n/a     n/a         ``place_top.rst``
                                                         stopped
51     top          middle stage's copy of west_valid    global route      -217 ps  -93.0 ns    +1      0         n/a     n/a         ``place_top.rst``
52     top          local copies in every ring stage     placement,        -316 ps  -17.2 ns    n/a     n/a       n/a     n/a         ``place_top.rst``
                                                         stopped
53     top          west-valid copy in the west region   global route      -246 ps  -32.2 ns    +5      0         n/a     n/a         ``place_top.rst``
54     slice        second rate RTL, ECO swaps for hold  sign-off, open    +11 ps   0           +2 ps   0         0       9,523       ``route.rst``
                    and slew
55     top          second rate RTL, search region       placement,        n/a      n/a         n/a     n/a       n/a     n/a         ``place_top.rst``
                    filling the hub                      diverged
56     top          timing-driven placement without      placement,        n/a      n/a         n/a     n/a       n/a     n/a         ``place_top.rst``
                    kept repair                          stopped
57     top          scan enable fanned out by location   placement,        n/a      n/a         n/a     n/a       n/a     n/a         ``place_top.rst``
                                                         stopped
58     top          scan enable's dont-touch lifted      placement         -1634    -971.8 ns   n/a     n/a       n/a     n/a         ``place_top.rst``
                    before its fan-out                                     ps
59     top          pair queue region, free hub column,  placement         -892 ps  -347.2 ns   n/a     99,688    n/a     n/a         ``place_top.rst``
                    labels by driver and by loads
60     top          stage logic at its source, moves     placement         -244 ps  -141.8 ns   n/a     18,455    n/a     n/a         ``place_top.rst``
                    off the slices, second repair
61     slice        rebuilt on a new machine, scan-      sign-off, open    +10 ps   0           +0.4    0         0       9,557       ``route.rst``
                    enable nets split at global route                                           ps
62     top          placed again on run 61's views       clock tree        -303 ps  -362.5 ns   -2.5    18,243    n/a     n/a         ``place_top.rst``
                    before the split                                                            ps
=====  ===========  ===================================  ================  =======  ==========  ======  ========  ======  ==========  ===================

The protocol models are recorded in ``model.rst`` and the synthesis settings
in ``synth.rst``.
