Routed database of the new crossbar, bd5629f
============================================

The crossbar change (bd5629f: selects decoded ahead of their registers, one copy per byte) taken from synthesis to
the final database with the flow of d611806 (clock gates moved to their registers, the new clock tree settings)
and the platform's wire values, on 8 threads (build/flow2). Synthesis gave 48,273 logic cells (845,039 um2, 53.0%
of the fixed core).

==================  ==========================  ====================================================
stage               core_clk setup, slow (ns)   other
==================  ==========================  ====================================================
placement           -0.358 / -1.065             ideal clocks; window address path
clock tree          -0.189 / -0.189             hold +0.100 fast; 5 nets regrouped for fanout,
                                                10 sample-tree leaves regrouped by channel
global route        -0.348 / -1.994             overflow 0; hold +0.030 fast
detailed route      (global route's)            0 violations
final, extracted    -2.151 / -12.105            hold +0.029 fast; 21 slew, 10 capacitance and
                                                16 fanout misses
==================  ==========================  ====================================================

Against 16d86ab's route the total negative slack fell from -126.977 to -12.105 ns and the slew misses from 145 to
21, but the worst path is still in the crossbar, now after the registered select::

    u_combiner.g_select[3].buffer_i[5] (0.10 pF) -> _60936_ (o21ai_1, 0.14 pF, 2.06 ns) -> wire21937 (buf_8)
      -> _60938_ (nand2_1, 0.18 pF) -> _60939_ (o21ai_1, 0.18 pF, 1.78 ns) -> _60940_ (a221oi_1)
      -> place13627 (buf_1, 0.19 pF) -> u_combiner.g_lane[4].u_lane.x_ri[4]            -2.151 ns

The rows' shares reach the lanes through an OR of six rows spread over about a millimetre, and the gates on it
(o21ai_1 and nand2_1, for which the kit has no stronger drive or none at all) drive 0.14 to 0.19 pF. Timing repair
runs without buffering, and the slews stayed under the limit of 2.51 ns, so no stage buffered these wires. The
window address path (u_fetch.rd_addr, 36 endpoints, -1.009 ns) is the same case. What the next run changes:
design repair buffers every wire over 300 um and keeps 30% of the slew and 20% of the capacitance limits in
hand (882bbb8, e0073ce), and the estimate is scaled per corner (587609d).

Clock trees (clock report, slow corner, registers; the last column counts register-to-register paths whose
clock skew exceeds 0.3 ns):

==============  ==========  ==========  ==========  ==============  =========  ==============
database        core mean   core spread smp spread  skew, worst     over 0.3   clock buffers
==============  ==========  ==========  ==========  ==============  =========  ==============
16d86ab final   3.021 ns    1.151 ns    0.225 ns    1.962 ns        7,879      3,005
flow2 final     2.381 ns    1.615 ns    0.563 ns    1.953 ns        7,370      2,587
==============  ==========  ==========  ==========  ==============  =========  ==============

Buffers every 200 um cut the insertion delay by 0.64 ns and the clock buffers by 418, but the spread over all
registers grew, and the skew between registers that exchange data is no better: the tree builder gives each of the
193 clock gates a subtree of its own and balances them against the ungated registers with delay buffers, one to
thirteen of them on a path, and the balance is off by up to 1.6 ns at the slow corner. Moving the gates to their
registers (257dfa5) shortened the gated branches but did not change that balance. Regrouping the sample tree by
ring channel put one more buffer on the channels' registers, which widened the sample tree's spread to 0.56 ns.
The target of 0.3 ns between registers that exchange data is not met.

Area by stage and origin (scripts/area_table.py; um2, cells in parentheses):

==============  ================  ================  ================  ================  ================
kind            synthesis         placement         clock tree        global route      final
==============  ================  ================  ================  ================  ================
cells as synth  845,039 (49,968)  980,328 (49,951)  980,442 (49,951)  981,393 (49,951)  981,393 (49,951)
port buffers                      1,698 (234)       1,698 (234)       1,698 (234)       1,698 (234)
design repair                     50,177 (6,688)    50,241 (6,687)    51,848 (6,749)    51,848 (6,749)
clock tree                                          60,242 (2,554)    60,242 (2,554)    60,242 (2,554)
hold                                                21,408 (1,311)    31,679 (1,940)    31,679 (1,940)
diodes                                                                1,230 (226)       1,350 (248)
total                                                                                   1,129,068 (61,717)
==============  ================  ================  ================  ================  ================

The scan flops take the cells as synthesized from 845,039 to 980,277 um2 (+135,238, 16%), which the full scan of
the requirements needs. The rest grew by 148,791 um2: design repair for the fanout limit of 8 and slews (51,848),
the clock trees (60,242), hold cells of func and shift mode (31,679) and diodes. Against 16d86ab's final database
the clock trees are 14,067 um2 smaller (no dummy loads, buffers every 200 um) and the hold cells 12,614 um2 fewer
(SRAMs clocked ahead of their address registers).
