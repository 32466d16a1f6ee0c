Hold in shift mode at commit 976e51b
====================================

The second review of the plan asked whether capture cycles are timed. In capture, test_mode is 1 and scan_en 0,
and one core_clk edge clocks the core, sample and AHB trees together. Func mode waives hold between the domains,
and shift mode held scan_en at 1, so the paths between the trees were timed in neither. With scan_en left free in
the shift constraints, the global-route database of the run of 73ce4f7 (RTL of f007a6d) read::

    slack: hold   slow   core_clk            27102     -3.698  -1681.239
    slack: hold   fast   core_clk            27102     -1.740   -774.299

The worst path is the release count into its synchronizer's first stage, launched on the core tree at 1.29 ns and
captured on the sample tree at 3.22 ns (fast corner). The tree builder had strung 34 buffers (delaybuf_42 to
delaybuf_75) on the test input of the sample clock mux and 27 on that of the AHB clock mux, to balance them against
something that only exists in func mode, where those inputs are not selected.

Fix
---

The clock tree stage removes the buffer strings on the muxes' test inputs after the tree is built, which leaves
the sample and AHB trees 0.46 and 0.57 ns behind the core tree at the slow corner. A new stage after the tree
(flow/cts_shift.tcl) reads the shift constraints and repairs hold there. Func mode is not changed by either, since
the muxes' test inputs are not selected in it.

==========================================  ===================  =====================  =====================
shift-mode hold, worst / total (ns)         tree of 73ce4f7      strings removed        after the shift stage
==========================================  ===================  =====================  =====================
slow corner, core_clk                       -3.698 / -1681.2     -0.758 / -173.2        +0.133 / 0
fast corner, core_clk                       -1.740 / -774.3      -0.414 / -111.3        +0.100 / 0
fast corner, asynchronous (resets)          -1.464 / -359.9      -0.205 / -3.2          +0.086 / 0
==========================================  ===================  =====================  =====================

The first column is at global route, the others at the clock tree stage with placement parasitics, all on the
placement of 73ce4f7. The shift stage found 540 endpoints and inserted 749 delay cells; design area went from
1,641,875 to 1,654,106 um2. The func-mode figures of the tree stage were unchanged by the removal (setup -0.017
ns, hold +0.099 ns at the fast corner). Hold in shift mode after routing is for the sign-off run to show.
