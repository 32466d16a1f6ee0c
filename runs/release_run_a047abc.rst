Release run of a047abc: release 1.4 and ECO 1
==============================================

``make signoff SIGNOFF_ARGS=--release`` ran in a clean clone of a047abc, a sibling of the locked limits, on 8
threads, with build/ linked to a new, empty folder. It rebuilt release 1.4's database from synthesis, judged it
with signoff/hrp_demod.toml and its own checks on 4 threads while the ECO 1 stage (``make eco1``) ran beside it,
and then judged the ECO 1 database with signoff/hrp_demod_eco1.toml and its own checks. It took 4 hours 21
minutes, from 04:38 to 06:59, while other runs shared the machine: release 1.4's database was done at 05:54, the
ECO 1 database at 06:13, release 1.4's sign-off at 06:14 and ECO 1's at 06:42.

Both configurations failed one check, the lock::

    SIGNOFF FAIL hrp_demod (not signed off): 29 passed; failed: lock; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL hrp_demod_eco1 (not signed off): 30 passed; failed: lock; not applicable: rebuilt, levels, faults
    signoff: release 1.4 verdict exit 1, own checks exit 0; ECO 1 build exit 0, verdict exit 1, own checks exit 0

The locked limits changed after a047abc: they plan 33,000 cells where a047abc's copy has 66,000
(``fail files: 1 of 1 locked files are missing or changed: signoff/hrp_demod.limits.toml``). With the locked
file in place of a047abc's copy, in the same build folder, ``signoff run --only lock,size`` passed the lock and
failed the size check on both netlists, which the limit now holds to 1.5 times 33,000::

    fail cells: 49711 cells (at most 49500), buffers and ties aside; 33000 planned
    fail cells: 49927 cells (at most 49500), buffers and ties aside; 33000 planned

So neither database can be signed off under the present limits, and release 1.5 is not released. Every other
check of both configurations passed, among them ECO 1's frozen table and its goals. Release 2.0 carries ECO 1's
changes in the RTL (run record "Release 2.0").

The own checks passed on both databases::

    release 1.4   check_floorplan: 29199 passed, 0 failed; scan_shift_sim: PASS (8 chains); fourstate_sim: PASS;
                  trace_check: PASS (17 cases, 6 configurations); antenna-strict: 0 violations of 31 rules
    ECO 1         check_floorplan: 29199 passed, 0 failed; scan_shift_sim: PASS (8 chains); fourstate_sim: PASS;
                  trace_check: PASS (17 cases, 6 configurations, ECO configuration); antenna-strict: 0 violations

The clock report read 0.995 ns between core_clk registers that exchange data on both (0.516 ns at the 99th
percentile), as on release 1.4.

Figures
-------

The slack lines of release 1.4's stages equal its release run's (run record "Release 1.4"), and the record check
passed on both configurations.

=====================================  ====================  ====================
figure                                 release 1.4           ECO 1
=====================================  ====================  ====================
setup, func, slow                      +0.1032 ns            +0.1032 ns
hold, func, fast                       +0.0937 ns            +0.0939 ns
hold, shift, fast                      +0.0876 ns            +0.0878 ns
logic cells (sign-off's count)         49,711                49,927
placed cells                           70,701                70,860
cell area                              1,276,761 um2         1,278,014 um2
wire length                            3,985,125 um          4,005,076 um
power at the bench's workload          57.916 mW             57.922 mW
IR drop                                0.183%                0.183%
port skew, shift                       0.671 ns              0.671 ns
coverage, lines and branches           99.69%, 99.14%        99.69%, 99.05%
mutants, all and control               90%, 95%              90%, 95%
ECO 1: cells added, removed            \-                    531, 372
ECO 1: cells moved, resized            \-                    0, 0
ECO 1: nets rerouted                   \-                    1,181 (bound 1,414)
=====================================  ====================  ====================

Not run: the hand-off views of this run's ECO 1 database (those of the development build read back 12 of 12
equal, run record "ECO 1 on release 1.4's routed database") and its reference check, which stands from the ECO
configuration's own record.
