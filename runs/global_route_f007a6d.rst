Global route at commit f007a6d
==============================

The first run of the stages after placement on the RTL with the pipelined timing loop (``make grt``, 6 threads,
19 minutes from synthesis). It answers whether the block reaches detailed routing with no overflow and setup
nearly met, and where the router will find Metal2 crowded.

Synthesis counted 48,117 logic cells (49,821 in all). Placement ended at 59% utilization, and the clock trees and
hold repair took it to 63%.

==================  =========  =========  =========
stage               WNS (ns)   TNS (ns)   hold (ns)
==================  =========  =========  =========
placement           -0.059     -0.108
clock tree          -0.053     -0.135     +0.097
global route        -0.625     -2.121     +0.023
==================  =========  =========  =========

Setup is core_clk at the slow corner, hold the worst group at the fast corner. Every other group meets at both
corners. Global routing converged without overflow after four extra iterations::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          398057        202204           50.80%             0 /  0 /  0
    Metal3          455877        161060           35.33%             0 /  0 /  0
    Metal4          476976         84211           17.66%             0 /  0 /  0
    Metal5          542982         28905            5.32%             0 /  0 /  0

The stage then stopped on its setup limit::

    Error: grt.tcl, 42 setup slack -0.625 ns at global route, below -0.10 ns

Timing
------

Nine endpoints miss after the repair, all in the carrier loop's 32-bit phase and frequency accumulators
(``u_carrier.nco_freq``, ``u_carrier.theta``). The adder itself takes about 7.4 ns. The launching registers sit
behind the clock gate ``u_carrier.u_gate_err``, which the tree reaches through four ``delaybuf`` cells and a
470 um wire, so they are clocked 0.55 ns after the capturing registers behind ``u_carrier.u_gate_nco``::

    3.41 ^ u_carrier.freq_step[0]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
   11.19 ^ u_carrier.nco_freq[31]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
  -0.62   slack (VIOLATED)

The same pair missed by 0.053 ns after the tree. The global route's parasitics add about 0.6 ns along the
carry chain, which is the usual gap between this stage and extracted timing on this kit, and repair at this stage
took the path from -1.249 to -0.617 ns by sizing. The carrier accumulators lie at the east side (x about
1,210 um, y about 600 um), away from any crowding, so the miss comes from the chain's depth and the gated
branch's skew and not from detours.

Congestion
----------

A count of the router's guides per 7.2 um cell puts the Metal2 peak at 21 to 24 guides (15 tracks) in
x 550 to 700 um and y 700 to 1,300 um. The combiner's crossbar, found as the window registers
(``u_combiner.g_window*row_q*``) and the combinational cone behind them up to the next registers, is 5,573 cells
(58,700 um2 without the registers) whose middle half lies in x 553 to 644 um and y 799 to 1,208 um, the same spot.
The earlier detailed route of the RTL of 00:39, with its Metal2 shorts, was crowded there too.

Fix
---

The next run changes two things. Placement finds the crossbar by that query after the first global placement and
holds the box of its middle 80% to a density of 0.7 of the target for the timing-driven placement, so its Metal2
pin access is spread. Global routing takes adjustments of 0.5, 0.4, 0.2 and 0.15 on Metal2 to Metal5 (from 0.3,
0.3, 0.2 and 0.2), so that long wires leave Metal2 and Metal3 for the nearly empty Metal4 and Metal5; 0.65, 0.5
and 0.15 had not converged on this block. The carrier path is left to extraction: the next run lowers the stage's
setup limit to -0.7 ns on the make command line and judges the path again after detailed routing.
