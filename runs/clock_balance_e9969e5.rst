Clock-tree balancing, e9969e5 and 75a842b
=========================================

bd5629f's RTL with release 1.1's flow up to placement, on 8 threads, in a build folder of its own. The placement
database is release 1.1's. Two changes of the clock-tree stage were tried against the aim of about 0.3 ns of
skew between registers that exchange data. Neither went on to detailed routing, and the flow went back to
release 1.1's stages (9b46197).

Measure
-------

The clock report's exchange skew was the clock skew of the worst setup path to each register endpoint. That
figure carries the 5% derates on the branches that launch and capture do not share, 0.2 to 0.35 ns on a tree of
3.4 to 4 ns, and it counted clock-gate enables, whose gate comes ahead of its registers by the subtree below it:
release 1.1's 2.544 ns worst was the enable of u_fetch.u_addr_gate. From 7d310b8 the report gives the difference
of the two clock pins' arrivals (each midway between early and late), the derated figure beside it, and the
clock-gate enables on a line of their own. On release 1.1's ECO database, slow corner::

    clock     endpoints      paths    max_ns    p99_ns  over_0.3   ocv_max   ocv_p99
    core_clk  registers      16198     1.038     0.520       934     1.575     1.003
    core_clk  clock gates      116     2.058     1.902       102     2.544     2.292
    smp_clk   registers        196     0.213     0.146         0     0.528     0.463
    hclk      registers        705     0.756     0.532        83     1.356     1.222

Cause of the spread
-------------------

At the tree stage's estimate core_clk's registers arrive between 3.33 and 4.38 ns. The tree builder reaches
each register through 19 to 27 buffers, 0 to 15 of them delay buffers that balance the clock gates' subtrees
against the ungated registers (eleven in a row ahead of core_clk_regs). Within one gate's registers the arrivals
lie within about 0.2 ns; between gates the means lie from 3.49 ns (u_rs.g_store[0], 378 registers) to 4.33 ns
(u_combiner.g_desc[1]). The gates themselves sit a median 21.6 um from the middle of their registers; the
farthest are u_fetch's gates (u_desc_gate 463 um), whose registers lie across the fetch unit.

Attempt 1, e9969e5: every early leaf padded
-------------------------------------------

After the far-sink buffers, each leaf of core_clk and hclk earlier than its clock's target (the arrival that
90% of the leaves reach) got a string of buf_2 ahead of the highest tree node whose leaves could all take the
delay, in two passes::

    cts: core_clk pass 1, 2152 leaves aimed at 3.963 ns, 520 strings of 632 buffers in all
    cts: core_clk pass 2, 2152 leaves aimed at 3.963 ns, 98 strings of 98 buffers in all
    cts: hclk pass 1, 144 leaves aimed at 2.152 ns, 27 strings of 42 buffers in all
    cts: hclk pass 2, 144 leaves aimed at 2.152 ns, 8 strings of 8 buffers in all

The global-route stage then stopped at its bar::

    slack: setup  slow   core_clk            26206     -1.350    -64.403
    Error: grt.tcl, 50 setup slack -1.350 ns at global route, below -0.85 ns

The worst path was the crossbar select class again, u_fetch.pipe2_phase[1] to
u_combiner.g_window[1].g_row[4].row_q[115]. Its launch leaf had taken two stages behind
clkbuf_5_22_0_core_clk_regs, whose net reached a node 600 um away and carried 0.37 pF once globally routed, so
the launch clock arrived at 4.53 ns and the capture clock of the row gate's subtree at 3.76 ns. Against the tree
stage's estimate the global-route estimate moved each register's arrival by +0.175 ns on average, and by -0.09
to +0.65 ns one by one, so a balance set on the placement estimate does not hold once the clock wires are routed.
Release 1.1's own tree shows the same at extraction: the ECO database's arrivals differ from its tree stage's
estimate by -0.41 to +0.36 ns register by register (mean -0.14 ns).
On release 1.1's tree the same paths launch early, and that skew is part of what closes them.

Attempt 2, 75a842b: the launch slack bounds each leaf
-----------------------------------------------------

Each leaf took no more delay than the setup slack of the paths that its registers launch, less 0.7 ns for the
global-route loss. Setup after the tree stage read -0.281 ns, but the exchange skew came back to release 1.1's
level. Only 255 registers stayed before 3.80 ns, but among them are the launchers that fan out widest, held back
by their slack: u_combiner.group (271 of the pairs over 0.3 ns), u_frame.frame_abort (205) and u_timing.te_valid
(195) arrive at 3.53 to 3.61 ns, where attempt 1 had put them at 3.95 to 4.01 ns. It was judged at the tree
stage and not routed.

====================================  ==================  ==================  ==================
tree stage, placement estimate        release 1.1 flow    e9969e5             75a842b
====================================  ==================  ==================  ==================
core_clk exchange skew, worst         0.754 ns            0.410 ns            0.744 ns
core_clk exchange skew, p99           0.477 ns            0.175 ns            0.502 ns
core_clk pairs over 0.3 ns            1,083               23                  1,178
core_clk, with derates, worst         1.357 ns            0.950 ns            1.367 ns
hclk exchange skew, worst             0.774 ns            0.175 ns            0.175 ns
balancing buffers                     0                   780                 1,026
func and shift hold buffers           2,042 and 374       1,896 and 194       1,964 and 185
setup after the tree stage            -0.328 ns           -0.256 ns           -0.281 ns
setup at global route                 -0.804 ns           -1.350 ns           not run
design area after the shift stage     1,774,277 um2       1,775,903 um2       1,779,178 um2
====================================  ==================  ==================  ==================

Outcome
-------

Skew between registers that exchange data stays at release 1.1's 1.038 ns worst (p99 0.520 ns) against the aim
of about 0.3 ns. Three trees have now missed it: d611806's tree with buffers every 200 um and no level balancing (run
record "Routed database of the new crossbar, bd5629f") and the two above. What limits it is setup: the crossbar select paths
and the widest control fan-outs close at 120 MHz only with the early launch that the tree builder gives them, and
the clock estimate before global routing misses the routed clock wires by up to 0.65 ns, so a balance set there
does not survive routing. The hclk tree, whose paths have over
2 ns of slack, could be balanced alone (0.774 to 0.175 ns at the tree stage); that was not routed either.

Not run: attempt 2's global route, and either attempt's detailed route and sign-off.

What a balanced tree would cost, on release 1.3's database
----------------------------------------------------------

A probe on release 1.3's ECO database (build folder of the release run, the flow's extraction at the slow corner)
took the 8 worst unique setup paths to each core_clk endpoint from a register, 60,305 paths, and lowered each
path's slack by the part of its clock skew above the aim of 0.3 ns, so as to see which paths a tree with at most
0.3 ns between exchanging registers would leave failing if nothing else moved. The skew that the timer reports is
the capture clock less the launch clock with the derates in, which is smaller than the arrival difference by the
derates on the branches that the two do not share, so the figures are given with that term at 0 and at 0.25 ns.
Clock-gate enables are left out. The probe is not kept in the repository.

The worst path of the release is itself such a path. u_combiner.g_lane[2].u_lane.x_wq[8] to term_im[14] takes
6.9 ns from the clock pin of a gated register through the multiplier, and has +0.103 ns with a clock skew of
0.787 ns in its favour::

    3.785 ^ u_combiner.g_lane[2].u_lane.x_wq[8]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
   10.723   data arrival time

=================================================  ==========  ==========  ==========
register endpoints below 0 ns (of 8,619)           aim 0.3,    aim 0.3,    aim 0.5,
launch to capture                                  term 0      term 0.25   term 0.25
=================================================  ==========  ==========  ==========
u_fetch.pipe2_phase to the window rows (crossbar)  29          128         42
lane multiplier, x_* to term_* in each lane        22          32          25
u_frame.frame_abort to the select units            7           115         19
u_fetch.scr and u_frame.pay_symbols to rd_addr     6           11          10
other                                              0           3           0
all, worst slack                                   64,         289,        96,
                                                   -0.562 ns   -0.812 ns   -0.612 ns
=================================================  ==========  ==========  ==========

The aim therefore needs these four path classes shortened in the RTL. The lane multiplier and the window address
(rd_addr, which the requirements fix at one cycle from hop position, timing offset and ring base) need faster logic
rather than a stage, while the crossbar select and frame_abort can take replicated or earlier registers. That is an
RTL change after the freeze, with a new route; it was not made.
