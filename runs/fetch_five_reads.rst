Payload fetch of five reads, tried for the reference at 85 MHz
==============================================================

At the sky130 part's own 85 MHz core clock the reference check gives 4 of 17 equal byte streams, because the
fetch reads 12 ring rows a payload symbol, one a cycle, 141.2 ns against a symbol of 128.2 ns. A payload candidate
uses window samples 0 to 36 at most (two chips over the 32 delays of the span, the early and late arms and the
timing loop's shift), which rows 0 to 4 hold. So rtl/window_fetch.sv was changed on a side branch (fetch5,
9356df7) to end a payload window's reads at row 4, with PHR windows keeping six. It was not landed.

Runs on the changed RTL
-----------------------

``signoff run --only lock,design,bench,coverage`` passed (17 of 17 bench items, 3 of 3 coverage items), with
``FIGURE payload_symbol_cycles`` at 10.03 against 12.02. The trace check passed, 17 cases on 6 configurations.
The mutant run was stopped unfinished, and so was the IHP flow, in placement, once the review below had
decided (the synthesized netlist counted 49,760 logic cells against 49,720). ``make reference-check-85``, with the new sky130 netlist (49,777 logic
cells) against release 1.1's IHP synthesized netlist::

    case              bytes   IHP s  sky130 s  result
    basic                32       1         1  equal
    errors              574       6         8  equal
    overflow            226       3         4  sky130 run fails: ERROR at 87358.5 ns: DR-1: smp_overflow rose
                                               outside a frame with a ring overflow
    workload            508       4         5  equal
    sfd_margin         40/4       1         1  byte 0 (frame 0 byte 0): IHP 0x055, sky130 0x076; sky130 run fails:
                                               ERROR at 12426.1 ns: MISMATCH frame 0: LAST_STATUS 3, expected 0
    ...
    reference_check: FAIL (2 of 17 cases)

15 of 17 cases were equal. sfd_margin ends as a late SFD at 85 MHz as before, because the bench's CIR writes hold
its SFD event longer. The overflow case fails the same way on the unchanged RTL: the same check at bdf8971 (4 of
17 equal, sky130 at 50,012 logic cells) stops on the same line at 87358.5 ns, so that miss is not the fetch's.
Its cause was not found.

Review
------

A fetch that reads fewer rows changes the schedule, so the change was reviewed against the requirements and the
plan by a reviewer who had no part in it. No functional fault was found: the highest window index of a payload
candidate is 36, in row 4, and the descriptor that selects five or six reads is loaded in the issue cycle, ahead
of its first use. Two findings decided against the change:

* The requirements (Function) give the fetch one 48-sample window per candidate burst, and the plan defines the
  window so. A 40-sample payload window departs from a binding requirement.
* The payload cost figure fell to 10.03 cycles, below the lanes' floor of 12 at LANES = 4, because COMB_CYCLES
  leaves out each cycle in which the fetch waits for samples, even while the lanes are working. With six reads
  the fetch and the lanes both take 12 cycles, so the figure has matched the lanes' cost so far.

Outcome
-------

The fetch keeps six reads a window. At 85 MHz one 48-sample window per candidate, read one row a cycle, takes 12
of the symbol's 10.9 cycles, so the sky130 reference keeps the payload rate only at a core clock of about 94 MHz
or more; the plan checks it at the testbench's clocks, where all 17 cases are equal. The review's findings are
DR-24 in the design review. The counter's dependence on the fetch is listed in the README.
