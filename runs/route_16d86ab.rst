Routed database of the frozen RTL, 16d86ab
==========================================

The first run of the frozen RTL from synthesis to GDS, with the flow of 9d1ccd1 on 8 threads (``make route``,
then ``make gds``). Synthesis gave 48,156 logic cells (819,394 um2), which the fixed outline holds at 52.0%.
The picture is route_16d86ab.png.

=====================================  ==========================  =================================
stage                                  core_clk setup, slow (ns)   other
=====================================  ==========================  =================================
placement                              +0.153                      ideal clocks
clock tree                             -0.074 / -0.074             hold +0.097 fast
shift-mode hold stage                  (40 ns period)              714 endpoints, 875 delay cells;
                                                                   hold +0.100 fast
global route, 0.65 and 0.5             stopped                     GRT-0232 in the reroute after
                                                                   repair
global route, 0.5 and 0.4              -0.377 / -2.830             overflow 0 after 10 extra
                                                                   iterations; 180 diodes
detailed route                         (global route's)            0 violations after 8 passes and
                                                                   one antenna round
final, extracted                       -2.480 / -126.977           hold -0.051 fast; 145 slew,
                                                                   46 capacitance, 21 fanout misses
=====================================  ==========================  =================================

Global route first ran with Metal2 and Metal3 kept at 0.65 and 0.5. On the netlist of f007a6d the router's
first pass had found 26,445 violations with 0.5 and 0.4 (73ce4f7) and 22,072 with 0.65 and 0.5 (976e51b), in a
third less time. On this netlist the first
route converged after 37 extra iterations but the reroute after repair overflowed, so the stage went back to 0.5
and 0.4 (dec30d2). The router then went from 25,571 violations to
9,620, 9,281, 521, 25 and 0 in eight passes (60 minutes, pin access 5.6 of them), and one antenna round with 34
diodes took 8 more minutes.

After extraction the worst paths are the combiner's crossbar selects, from the index registers through the
decode gates to the lanes' input registers, as on 976e51b::

    u_combiner.idx[14] -> place16501 (buf_1, 0.16 pF) -> ... -> _63438_ (nand2_1, 0.30 pF, 2.81 ns slew)
      -> _63439_ (inv_1, 0.33 pF) -> ... -> u_combiner.g_lane[2].u_lane.x_ri[1]      -3.66 ns (976e51b)

Global route estimated these nets well below what extraction finds, so the repair at that stage left weak gates
on them. The ECO stage repairs slew, capacitance and setup on the extracted database; on the route of 976e51b it
brought the estimate from -3.55 to -0.004 ns with 266 cells resized, 31 buffers and 220 hold cells, but its
detailed route had 12,191 violations at 30% of the first pass after 22 minutes and was stopped.

The ECO stage on this database found the same picture (setup -2.480 ns, 145 slew and 46 capacitance misses,
hold -0.051 ns) and marked 661 nets to route again, but its router's first pass found 11,662 violations in 40
minutes and the stage was stopped for time. The whole sign-off run therefore judged the final database
(signoff_16d86ab.rst). What the next run changes: the repair before detailed routing must see wire loads like
the extracted ones on the crossbar, so that the ECO is left with little to move, and the sample tree's leaf
clusters must stay within one channel of the ring column.
