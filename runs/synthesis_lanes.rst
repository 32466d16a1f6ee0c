Synthesis counts and the lane count
===================================

The requirements make the lane count (4 to 6) the sizing parameter and estimate about 33,000 cells. The plan
counts the first synthesis at LANES = 4 and then takes the setting whose count lies nearest the estimate
(design review, DR-10). All counts are from ``flow/synth.tcl`` (yosys with read_slang, flattened, mapped for
delay) and leave out buffers and ties.

=======================================================  =====  =============  ===========
RTL                                                      LANES  logic cells    all cells
=======================================================  =====  =============  ===========
first whole RTL (working tree of 23:06, before c5face0)  4      47,086         48,790
c5face0 (first revision of the timing error)             4      59,137         60,841
c5face0                                                  5      62,017         63,721
c5face0                                                  6      64,686         66,390
af09230 (finger selector and timing loop time-shared)    4      47,642         49,346
=======================================================  =====  =============  ===========

Every count lies above the estimate, so LANES stays at 4, the setting nearest it. Each lane adds about 2,900
cells. The rise at c5face0 came from the finger selector and the timing loop computing in parallel what has many
cycles to be done in (10,406 and 9,261 cells); sharing their arithmetic over cycles took them to 3,879 and 3,937.
The combiner with its two window buffers, crossbar and four lanes is the largest unit (about 18,000 cells in a
synthesis of that unit alone). At af09230, 8,770 of the cells are flip-flops.

The locked limits plan 66,000 cells, twice the requirements' estimate, and the size check holds the synthesized
netlist to 1.5 times the locked figure. That is listed as pending.
