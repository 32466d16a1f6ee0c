Runs
====

runs/signoff.csv is written by ``signoff run --record`` and holds the main figures of the last recorded sign-off
run, to which the record check holds later runs.

Each row is one run of the flow. Records of the runs that decided something are in this folder, named in the last
column. Timing is at the slow corner (slow_1p08V_125C) with scan, clock gates, 5% derates and uncertainty in; before
the clock tree the clocks are ideal. Hold, overflow and DRC columns are empty until a run reaches the stage that
gives them.

=====================  ===============  ===========  ========  ========  ======  ========  ======  ===========  ============  ==========================
RTL and flow           stage reached    clock        WNS (ns)  TNS (ns)  hold    overflow  DRC     logic cells  area (um2)    record
=====================  ===============  ===========  ========  ========  ======  ========  ======  ===========  ============  ==========================
working tree 23:06     placement        core_clk     -0.652    -9.715                              47,086                     synthesis_lanes.rst
working tree 23:31     placement        core_clk     +0.249    0                                   42,796
working tree 23:41     placement        core_clk     -0.025    -0.025                              42,744
af09230                placement        core_clk     -0.248    -0.393                              47,642                     placement_af09230.rst
af09230                placement        smp_clk      +1.620    0                                   47,642                     placement_af09230.rst
f007a6d                global route     core_clk     -0.625    -2.121    +0.023  0                 48,117
73ce4f7                detailed route   core_clk     -0.333    -1.309    +0.016  0         10,366  48,117                     route_73ce4f7.rst
f007a6d, 976e51b       global route     core_clk     -0.593    -3.688    +0.098  0                 48,117       1,663,236     shift_hold_976e51b.rst
f007a6d, 976e51b       final            core_clk     -3.656    -213.8    -0.341  0         0       48,117       1,663,236     route_16d86ab.rst
16d86ab, 9d1ccd1       placement        core_clk     +0.153    0                                   48,156                     route_16d86ab.rst
16d86ab, 9d1ccd1       clock tree       core_clk     -0.074    -0.074    +0.097                    48,156       1,650,386     route_16d86ab.rst
16d86ab, 9d1ccd1       global route     core_clk     -0.377    -2.830    +0.099  0                 48,156       1,659,248     route_16d86ab.rst
16d86ab, 9d1ccd1       final            core_clk     -2.480    -126.977  -0.051  0         0       48,156       1,659,433     route_16d86ab.rst
16d86ab, 47d7a52       final            core_clk     -2.480    -126.977  -0.051  0         0       48,156       1,659,433     estimate_16d86ab.rst
bd5629f, d611806       placement        core_clk     -0.358    -1.065                              48,273       1,572,167     route_bd5629f.rst
bd5629f, d611806       clock tree       core_clk     -0.189    -0.189    +0.100                    48,273       1,654,773     route_bd5629f.rst
bd5629f, d611806       global route     core_clk     -0.348    -1.994    +0.030  0                 48,273       1,668,833     route_bd5629f.rst
bd5629f, d611806       final            core_clk     -2.151    -12.105   +0.029  0         0       48,273       1,668,953     route_bd5629f.rst
bd5629f, d611806       ECO, sign-off    core_clk     -1.351    -9.497    +0.014            0       48,273       1,671,562     signoff_flow2.rst
bd5629f, e0073ce       placement        core_clk     -0.518    -2.044                              48,273       1,580,818
bd5629f, e0073ce       clock tree       core_clk     -0.252    -1.631    +0.099                    48,273       1,666,093
bd5629f, e0073ce       global route     core_clk     -1.126    -22.348   +0.089  0                 48,273       1,685,097
bd5629f, 882bbb8       placement        core_clk     -0.004    -0.010                              49,720       1,627,635
bd5629f, 882bbb8       clock tree       core_clk     -0.229    -0.754    +0.100                    49,720       1,720,017
bd5629f, 882bbb8       global route     core_clk     -0.712    -8.794    -0.049  0                 49,720       1,762,246     route_882bbb8.rst
bd5629f, 882bbb8       final            core_clk     +0.097    0         -0.163  0         0       49,720       1,762,284     route_882bbb8.rst
bd5629f, fd7d29b       clock tree       core_clk     -0.260    -0.900    +0.096                    49,720       1,752,281     route_2101841.rst
bd5629f, fd7d29b       global route     core_clk     (-0.628)  (-8.7)                              49,720                     route_2101841.rst
bd5629f, 85cd806       global route     core_clk     -2.329    -41.501   +0.081  0                 49,720       1,813,894     route_2101841.rst
bd5629f, 2101841       global route     core_clk     -0.666    -12.098   +0.042  0                 49,720       1,789,645     route_2101841.rst
bd5629f, 2101841       final            core_clk     -1.074    -10.851   -0.046  0         0       49,720       1,789,656     route_2101841.rst
bd5629f, 2101841       ECO, sign-off    core_clk     -0.286    -1.358    -0.192            0       49,711       1,798,318     route_2101841.rst
bd5629f, 73e684b       ECO, sign-off    smp_clk      -0.019    -0.061    -0.193            0       49,711       1,798,554     release_1.0.rst
bd5629f, 5d41aa9       clock tree       core_clk     -0.328    -0.954    +0.093                    49,720       1,774,277     route_5a57ddb.rst
bd5629f, 5d41aa9       global route     core_clk     -2.781    -64.784   +0.067  0                 49,720                     route_5a57ddb.rst
bd5629f, 5c6b718       global route     core_clk     -0.804    -42.612   +0.067  0                 49,720       1,814,206     route_5a57ddb.rst
bd5629f, 5c6b718       final            core_clk     -0.812    -24.935   -0.020  0         0       49,720       1,814,228     route_5a57ddb.rst
bd5629f, 5a57ddb       ECO, sign-off    core_clk     +0.010    0         +0.072            0       49,711       1,822,474     route_5a57ddb.rst
bd5629f, e9969e5       clock tree       core_clk     -0.256    -0.953    +0.095                    49,720       1,775,903     clock_balance_e9969e5.rst
bd5629f, e9969e5       global route     core_clk     -1.350    -64.403   +0.025  0                 49,720       1,818,251     clock_balance_e9969e5.rst
bd5629f, 75a842b       clock tree       core_clk     -0.281    -0.794    +0.095                    49,720       1,779,178     clock_balance_e9969e5.rst
9356df7                floorplan                                                                   49,760                     fetch_five_reads.rst
bd5629f, 9061d2a       clock tree       core_clk     -0.328    -0.956    +0.099                    49,720       1,769,637     route_9061d2a.rst
bd5629f, 9061d2a       global route     core_clk     -0.826    -37.027   +0.018  0                 49,720       1,810,090     route_9061d2a.rst
bd5629f, 9061d2a       final            core_clk     -0.334    -1.914    -0.048  0         0       49,720       1,810,100     route_9061d2a.rst
bd5629f, af54819       ECO, sign-off    core_clk     +0.103    0         +0.088            0       49,711       1,816,645     route_9061d2a.rst
bd5629f, a3a80de       clock tree       core_clk     -0.328    -0.956    +0.099                    49,720       1,769,637     release_1.3.rst
bd5629f, a3a80de       global route     core_clk     -0.826    -37.027   +0.018  0                 49,720       1,810,090     release_1.3.rst
bd5629f, a3a80de       final            core_clk     -0.334    -1.914    -0.048  0         0       49,720       1,810,100     release_1.3.rst
bd5629f, a3a80de       ECO, sign-off    core_clk     +0.103    0         +0.088            0       49,711       1,816,645     release_1.3.rst
bd5629f, 13df902       clock tree       core_clk     -0.328    -0.956    +0.099                    49,720       1,769,637     release_1.4.rst
bd5629f, 13df902       global route     core_clk     -0.826    -37.027   +0.018  0                 49,720       1,810,090     release_1.4.rst
bd5629f, 13df902       final            core_clk     -0.334    -1.914    -0.048  0         0       49,720       1,810,100     release_1.4.rst
bd5629f, 13df902       ECO, sign-off    core_clk     +0.103    0         +0.088            0       49,711       1,816,645     release_1.4.rst
bd5629f, 419e5cf       clock tree       core_clk     -0.328    -0.956    +0.099                    49,720       1,769,637     release_run_419e5cf.rst
bd5629f, 419e5cf       global route     core_clk     -0.826    -37.027   +0.018  0                 49,720       1,810,090     release_run_419e5cf.rst
bd5629f, 419e5cf       final            core_clk     -0.334    -1.914    -0.048  0         0       49,720       1,810,100     release_run_419e5cf.rst
bd5629f, 419e5cf       ECO, sign-off    core_clk     +0.103    0         +0.088            0       49,711       1,816,645     release_run_419e5cf.rst
ECO 1, a028c12         ECO 1 copy       core_clk     -0.925    -20.717   +0.100            0       49,936                     eco1_stage.rst
ECO 1, fcec134         ECO 1, sign-off  core_clk     +0.103    0         +0.088            0       49,936                     eco1_stage.rst
bd5629f, a047abc       ECO, sign-off    core_clk     +0.103    0         +0.088            0       49,711       1,816,645     release_run_a047abc.rst
ECO 1, a047abc         ECO 1, sign-off  core_clk     +0.103    0         +0.088            0       49,936                     release_run_a047abc.rst
8102f7b, 4 threads     placement        core_clk     -0.092    -0.149                              50,093       1,636,332     release_2.0.rst
8102f7b, 4 threads     clock tree       core_clk     -0.145    -1.229    +0.097                    50,093       1,774,790     release_2.0.rst
8102f7b, 4 threads     grt, GRT-0232    core_clk                                                   50,093                     release_2.0.rst
8102f7b, Han-Carlson   placement        core_clk     -0.651    -1.201                              49,005       1,625,434     release_2.0.rst
faf5e5c, 4 threads     placement        core_clk     -0.307    -0.629                              49,066       1,628,091     release_2.0.rst
06cbe4e                placement        core_clk     -0.148    -0.479                              48,998       1,624,092     release_2.0.rst
06cbe4e                clock tree       core_clk     -0.187    -0.649    +0.098                    48,998       1,761,997     release_2.0.rst
29d9242                placement        core_clk     -0.301    -1.498                              49,120       1,625,941     release_2.0.rst
29d9242                clock tree       core_clk     -0.155    -0.799    +0.096                    49,120       1,764,191     release_2.0.rst
29d9242, 47be9d9       grt, GRT-0232    core_clk                                                   49,120                     release_2.0.rst
29d9242, 1d5354f       global route     core_clk     -1.056    -28.009   -0.090  0                 49,120       1,814,651     release_2.0.rst
651ddff                placement        core_clk     -0.489    -3.611                              49,389       1,639,110     release_2.0.rst
651ddff                clock tree       core_clk     -0.765    -6.479    +0.084                    49,389       1,775,369     release_2.0.rst
651ddff                grt, stopped     core_clk                                                   49,389                     release_2.0.rst
9daa36d                placement        core_clk     -0.184    -1.066                              49,321       1,635,000     release_2.0.rst
9daa36d                clock tree       core_clk     -0.365    -2.203    +0.060                    49,321       1,776,445     release_2.0.rst
9daa36d                global route     core_clk     -1.784    -35.427   +0.003  0                 49,321       1,818,459     release_2.0.rst
ca1471d                placement        core_clk     -0.598    -5.473                              49,472       1,636,540     release_2.0.rst
ca1471d, 096f55d       tree, stopped    core_clk                                                   49,472                     release_2.0.rst
ca1471d, 8f7d0a1       clock tree       core_clk     -1.525    -20.310   +0.099                    49,472       1,779,798     release_2.0.rst
8428f23                placement        core_clk     -0.277    -1.492                              49,511       1,639,547     release_2.0.rst
8428f23                clock tree       core_clk     -0.023    -0.102    +0.093                    49,511       1,783,870     release_2.0.rst
8428f23                grt, stopped     core_clk                                 48                49,511                     release_2.0.rst
92c01d8, release run   placement        core_clk     -0.221    -0.758                              43,170       1,622,749     release_2.0.rst
92c01d8, release run   clock tree       core_clk     -0.323    -2.250    +0.077                    43,170       1,772,584     release_2.0.rst
92c01d8, release run   grt, GRT-0116    core_clk     (-1.040)  (-213.5)          2                 43,170                     release_2.0.rst
0a137ab                global route     core_clk     -1.644    -56.860   +0.043  0                 43,159       1,789,502     release_2.0.rst
0a137ab, 8ee4ea5       placement        core_clk     -0.020    -0.020                              44,055       1,617,874     release_2.0.rst
0a137ab, 8ee4ea5       clock tree       core_clk     -0.072    -0.287    +0.089                    44,055       1,748,405     release_2.0.rst
0a137ab, 8ee4ea5       global route     core_clk     -0.695    -11.546   +0.057  0                 44,055       1,777,697     release_2.0.rst
c72b70a, release run   clock tree       core_clk     -0.072    -0.287    +0.089                    44,055       1,747,153     release_2.0.rst
c72b70a, release run   global route     core_clk     -0.963    -10.029   -0.006  0                 44,055       1,779,466     release_2.0.rst
008a8f8, release run   placement        core_clk     -0.020    -0.020                              44,055       1,617,874     release_2.0.rst
008a8f8, release run   clock tree       core_clk     -0.072    -0.287    +0.089                    44,055       1,747,001     release_2.0.rst
008a8f8, release run   global route     core_clk     -0.695    -11.546   +0.057  0                 44,055       1,777,697     release_2.0.rst
008a8f8, release run   final            core_clk     +0.158    0         +0.027  0         0       44,055       1,777,735     release_2.0.rst
09446f6, 571cac6       ECO, sign-off    core_clk     +0.158    0         +0.034            0       44,046       1,778,675     release_2.0.rst
dc52287, release run   clock tree       core_clk     -0.088    -0.088    +0.099                    44,184                     timing_loop_40ppm.rst
dc52287, release run   global route     core_clk     -0.624    -8.311    +0.050                    44,184                     timing_loop_40ppm.rst
=====================  ===============  ===========  ========  ========  ======  ========  ======  ===========  ============  ==========================

The first column names the commit of the RTL and, where they differ, of the flow. Hold is the worst group at the
fast corner, area the design area (cells and macros) that the stage reports. The run of 976e51b took f007a6d's
netlist and placement from the run of 73ce4f7 through the new clock tree and shift-mode stages; its final database
went on to the ECO stage, which was stopped in its detailed route. The runs on working trees came before the RTL
was committed; they count cells and show the placement step's repair (the 23:06 run had no setup repair in
placement, the later ones do). Runs of the reference model that decided the timing error are in
timing_error_detector.rst. The detailed route of 73ce4f7 was stopped during the router's third pass. Its timing is
that of global route, and its DRC count that of the router after the second pass. 9356df7 lies on a side branch
that was not landed, and its run was stopped in placement. The run of 651ddff was stopped by hand in global route, after its setup
repair had ended at -1.703 ns on a path that 7057476 removes. The run of 8428f23 was stopped by hand in its global-route setup
repair; its overflow is that of the first route, before the repairs. The rows of 92c01d8 are its release run
(``make signoff SIGNOFF_ARGS="--release --record"`` from an empty build folder), whose global route stopped on the
overflow of the whole route after the repairs; the figures in brackets are those of its setup repair, before the
stop. A run of the same commit in another build folder (dev28) gave the same lines up to that stop. The rows of
c72b70a and 008a8f8 are release runs from an empty build folder; c72b70a's stopped at its global route's bar.
008a8f8's stopped in its ECO stage (DRT-0352) and went on at 09446f6 in the same build folder from that stage;
its sign-off row is the sign-off of that ECO database at 571cac6, with sign-off's cell count and the design area
that the clock report gives. The release run of dc52287 began from an empty build folder and was stopped by hand at the start of its
detailed route, because 997a062 changed the timing loop's RTL; its overflow and area were not read.

The run of 16d86ab with 47d7a52 rebuilt the frozen RTL's route in a new build folder, to compare the global-route
estimate with extraction; its figures equal those of 9d1ccd1. The runs of bd5629f are in the build folders flow2
(d611806), flow3 (e0073ce) and flow4 (882bbb8). From e0073ce on, the estimates are scaled per corner (587609d), so
their placement and global-route figures are read with 1.35 times the wire capacitance at the slow corner and are
not comparable with the earlier rows. flow3 and flow4 stopped at the global-route bar (-0.42 ns); flow3's route was
stopped for time, and flow4's was carried on past the bar to judge the estimate against extraction. The sign-off
row's area is the cell and macro area that sign-off reports; its hold is the worst over modes and corners.

The runs of fd7d29b, 85cd806 and 2101841 started from clean clones, with equal inputs up to the global-route
stage, so their placement equals 882bbb8's row above and their clock trees are shown once. fd7d29b's global route stopped
in its hold repair on an overflow (GRT-0232); its figures in brackets are those after setup repair, before the stop.
85cd806's stopped at the stage's bar. The sign-off rows' logic cells are sign-off's count of the final netlist. The row of 73e684b is the ECO stage of that commit on 2101841's final database, judged by sign-off in the
release run at ac82fb4; its worst setup path is a sample input's (smp_clk), and core_clk's own paths read +0.325 ns
by the flow's extraction.

The runs of 5d41aa9 to 5a57ddb share 2101841's synthesis and placement (the placement database is the same byte
for byte) and were redone from the stage that changed. 5d41aa9's global route stopped at the stage's bar after a
detour in the incremental reroute; a run of the working tree between 5d41aa9 and 5c6b718, with a second
repair_design after the reroute, stopped in that repair on congestion (GRT-0232) and is not a row. The final row
is 5c6b718's route (its route and final stages equal 5a57ddb's); the sign-off row is the ECO stage of 5a57ddb on
it, judged by the sign-off run that wrote runs/signoff.csv.

The rows of a3a80de are its release run, which began with an empty build folder and rebuilt every stage from
synthesis. Its flow inputs differ from af54819's only by a setting that no stage read, and each stage's figures
equal those of the rows of 9061d2a and af54819. The rows of 13df902 are release 1.4's run, also from an empty build folder; every
stage's slack lines and the ECO database equal a3a80de's. The rows of 419e5cf are the release run that rebuilt
release 1.4's database from an empty build folder, with the same figures, and stopped at the ECO 1 stage.

Runs that are not of the flow have records of their own: the reference checks (reference_check.rst), the first
hand-off views (views_c26fc2d.rst), the antenna rules with diodes counted where they join, on release 1.3's
GDS (antenna_strict_a3a80de.rst), and the reference check of the ECO configuration (reference_check_eco1.rst).

The ECO 1 rows start from release 1.4's routed database, with the patched RTL's synthesis (49,936 logic cells) for
the cones. Their logic cells are the patched synthesis's, and their area column is empty because the ECO stage
does not report the design area; sign-off's cell area is in the run records.

