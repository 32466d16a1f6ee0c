Detailed route at commit 73ce4f7
================================

The second run on the RTL of f007a6d, after the global route recorded in global_route_f007a6d.rst, with the
placement and global-route settings that were then committed as 73ce4f7. It spreads the combiner's
crossbar at placement and moves long wires off Metal2 at global routing (``make grt GRT_SETUP_LIMIT=-0.7``, then
``make route``, 6 threads). Synthesis and the floorplan were unchanged.

Placement printed the crossbar that it found and the box that it held down::

    crossbar: 6541 cells, box 534 937 748 1450 um at density 0.70

After the timing-driven placement the crossbar's middle half lay in x 547 to 636 um and y 633 to 1,057 um. It
moved south of the held box more than it widened, so a limit that follows the cells (padding) may spread it
further. Global routing converged without overflow after ten extra iterations, with a third of the Metal2 demand moved to
Metal4 and Metal5::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          281908        164288           58.28%             0 /  0 /  0
    Metal3          405115        161369           39.83%             0 /  0 /  0
    Metal4          476976        129597           27.17%             0 /  0 /  0
    Metal5          579870         49849            8.60%             0 /  0 /  0

==========================================  =================  =================
figure                                      before             after
==========================================  =================  =================
placement WNS, core_clk (ns)                -0.059             +0.071
clock tree WNS / TNS (ns)                   -0.053 / -0.135    -0.017 / -0.019
global route WNS / TNS (ns)                 -0.625 / -2.121    -0.333 / -1.309
global route hold, worst (ns)               +0.023             +0.016
global route overflow                       0                  0
Metal2 guides per 7.2 um cell, median       12                 11
Metal2 guides per 7.2 um cell, 99th pct     26                 22
Metal2 guides, hottest 50 um window         23.6               19.1
global route wirelength (m)                 4.69               4.92
==========================================  =================  =================

The "before" column is the first run on f007a6d. Setup is core_clk at the slow corner, hold the worst group at
the fast corner (smp_clk). After the change the worst setup path is the window address
(``u_fetch.win_start[7]`` to ``u_fetch.rd_addr[4]``, -0.33 ns, four endpoints), the one-cycle path that the
requirements list as a known risk. The carrier accumulators meet at this stage. The clock tree changes with
every placement, so the carrier's gain is not credited to the crossbar.

Detailed route
--------------

Pin access took 6.5 minutes. The first pass of the router compares with the pass on the RTL of 00:39 with
adjustments of 0.3, 0.3, 0.2 and 0.2 and no spreading::

    [INFO DRT-0199]   Number of violations = 26445.
    Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
    Metal Spacing        0      0   6009      0     51      0    156      0      6
    Short                0     90   8360     71   1304      8    850      1    152

==========================================  =================  =================
first pass of the router                    RTL of 00:39       f007a6d
==========================================  =================  =================
violations                                  43,645             26,445
Metal2 shorts                               20,142             8,360
Metal2 spacing                              9,415              6,009
wire on Metal2 (m)                          1.64 of 3.81       1.26 of 3.72
time (minutes)                              33                 19
==========================================  =================  =================

The second pass cut that to a third, still mostly on Metal2::

    [INFO DRT-0199]   Number of violations = 10366.
    Viol/Layer      Metal2 Metal3 Metal4 Metal5
    Metal Spacing     4154     63    169      2
    Short             5093    273    491    111

=====  ==========  ======================  =========
pass   violations  Metal2 shorts, spacing  minutes
=====  ==========  ======================  =========
0      26,445      8,360 and 6,009         19
1      10,366      5,093 and 4,154         16
=====  ==========  ======================  =========

The count fell by more than half in a pass, so the run was converging. Nine tenths of what remains is on Metal2,
where the wire length stayed at 1.25 m, so the next run keeps the crossbar limit and the adjustments.

Not done
--------

The run did not reach a routed database, so there is no extracted timing, GDS or sign-off verdict. The router
was stopped during its third pass for lack of time, not for a lack of convergence, so ``make gds`` and the
sign-off run (timing, layout, logic) were not run. The window address
path and the gated-clock skew of the carrier loop are the setup risks to judge after extraction.
