Route of the current flow, 882bbb8
==================================

bd5629f's RTL with the flow of 882bbb8 (estimate scaled per corner, slew and capacitance margins, wires over 300 um
buffered, Kogge-Stone adders), on 8 threads in build/flow4. The picture is route_flow4.png.

==================  ==========================  ================================================
stage               core_clk setup, slow (ns)   other
==================  ==========================  ================================================
placement           -0.004 / -0.010             49,720 logic cells; scaled estimate
clock tree          -0.229 / -0.754             hold +0.100 fast
global route        -0.712 / -8.794             hold -0.049 fast; overflow 0; below the bar of
                                                -0.42 ns, carried on to judge the estimate
detailed route      (global route's)            0 violations
final, extracted    +0.097 / 0                  hold -0.163 / -2.336 fast; 1 fanout (a clock
                                                buffer with 13 loads) and 1 capacitance miss
==================  ==========================  ================================================

Setup is met at the slow corner by the flow's extraction, the first route of the block to do so; smp_clk reads
+0.088 ns. The scaled estimate was pessimistic (record "Global-route estimate against extraction", After the fix),
so the global-route stage's bar stopped the run, which was carried on by hand from the stage's own database. Hold
at the fast corner misses by 0.163 ns on core_clk (TNS -2.336 ns): the estimate still reads hold slack 0.12 ns above
extraction. The design area is 1,762,284 um2 (67% of the core), 93,000 um2 more than flow2's, from the buffers on
long wires and the wider adders. The ECO stage on this database found 656 hold endpoints and inserted 22 hold
buffers; its route and the sign-off run on its output had not finished when this record was written.

The clock report on the final database shows the tree's balance getting worse, not better: core_clk registers
arrive between 1.684 and 3.815 ns at the slow corner (2.132 ns spread, 2.611 ns mean), and the skew between
registers that exchange data reaches 2.191 ns (7,314 of 16,314 paths over 0.3 ns). At the fast corner the spread is
1.011 ns, which is where the hold misses sit. The balance of the clock gates' subtrees is the open cause (record
"Routed database of the new crossbar").
