Placement at commit af09230
===========================

The first placement of the whole RTL after the timing error and area changes, run with the flow as committed at
af09230 (``make place``, 6 threads, 11 minutes from synthesis). It answers whether placed timing at the slow
corner, with scan flops, clock gates, 5% derates and uncertainty in, lies within 5% of the period before routing.

Synthesis counted 47,642 cells without buffers and ties (49,346 in all), and the floorplan sized the core at
1,317.60 x 1,976.94 um for 52.0% utilization (813,606 um2 of cells and 539,884 um2 of macros). Placement ended at
58.9%.

==========  =========  ===========  ===========
group       endpoints  WNS (ns)     TNS (ns)
==========  =========  ===========  ===========
core_clk    24,567     -0.248       -0.393
smp_clk     473        +1.620       0
hclk        936        +4.169       0
recovery    8,376      +3.577       0
crossings   1,107      +2.321       0
==========  =========  ===========  ===========

core_clk is within its 0.42 ns target and smp_clk meets. The worst path runs inside the timing loop's
multiply-accumulate::

    Startpoint: u_timing.mac_digits[2]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_timing.acc[21]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by core_clk)
         1    0.00    0.04    0.14    5.80 v rebuffer21248/X (sg13g2_buf_1)
         1    0.00    0.03    0.10    7.87 v rebuffer21228/X (sg13g2_buf_1)
                                      7.97   data arrival time
                                      7.73   data required time
                                     -0.25   slack (VIOLATED)

The logic of the path ends at about 5.7 ns. The last 2.2 ns are a string of 21 ``rebuffer`` cells that
``repair_timing`` left on the net, a known fault of the repair step, so the path's logic has about 2 ns of slack.
The flow is to remove such strings after repair. The multiply-accumulate adds seven Booth rows in one cycle and is
being shortened in the RTL as well, to leave margin for the clock tree.

The input paths of the sample bus meet their 2.57 ns budget with 1.62 ns to spare (``smp_data[63]`` to
``u_ring.beat_data[63]``), and the AHB paths with 4.17 ns.

The floorplan check (``make check-floorplan``) passed 27,557 items and failed one: the six core_clk scan chains
hold 1,313 to 1,378 registers, outside its 2% balance limit. ``signoff run --early`` on this database passed sdc,
constrained and exceptions (52,988 timed endpoints, 10 exceptions over 796 endpoints).
