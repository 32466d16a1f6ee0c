ECO stage on the route of bd5629f's RTL
========================================

The ECO stage (flow/eco.tcl) ran on the final database of the crossbar change (build/flow2, record "Routed
database of the new crossbar") with the flow's own extraction, on 4 threads.

::

    eco: before setup -2.151 hold 0.0 slew 21 capacitance 10
    [INFO RSZ-0038] Inserted 35 buffers in 38 nets.
    [INFO RSZ-0051] Resized 25 instances: 25 up, 0 up match, 0 down, 0 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 137 hold buffers.
    eco: 258 nets to route again

On 16d86ab's route the same stage had marked 661 nets and its router's first pass had found 11,662 violations
after 40 minutes, when it was stopped. The router's log shows why an ECO of a few hundred nets costs as much as it
does: every call of detailed_route redoes pin access for the whole block (10 minutes here, 61,898 instances) and
track assignment for every net from its guides (172,773 vertical and 264,860 horizontal wires, the same as the
first route), and its first pass then visits every gcell. The rerouted nets alone set how many violations that
pass finds: 1,883 here for 258 nets, against 25,571 in the block's first route.

==========================  ============  ===========
step                        violations    minutes
==========================  ============  ===========
pin access                                10.1
track assignment                          0.6
pass 0                      1,883         5.1
pass 1                      380           4.8
passes 2 to 4               372, 6, 0     about 3
antenna round 1 (8 diodes)  240 ... 0     about 20
==========================  ============  ===========

The router converged in five passes, but the antenna check then found 4 nets (5 pins) and the round that placed
their 8 diodes called the router again, with a second pin access and track assignment. Placing the diodes from
the global route ahead of the one detailed route was tried on the same database (10 diodes). Most likely because
the legalizer moved cells whose wires were kept to make room, the router's first pass found 13,849 violations and
stopped with DRT-1231 on pins without access point (_51418_/A1, a lane register's SCD). The stage therefore keeps the antenna round after
its route. The stage's last step, extraction for its report, stopped with "e is not the name of a scene" because
the capacitance spread read "e" at that point although nothing in the script sets it; the stage now reads its
settings again before extraction, and the extraction checks the spread it is given. With that fix (9aa8867) the
stage ran through on the same database, to the same route (0 violations after its antenna round) and::

    eco: after setup -1.351031325054548 hold 0.0 slew 8 capacitance 6

which equals sign-off's figures for the ECO database.

Sign-off on the ECO's database read setup -1.351 ns, from -2.151 ns on the final database by the flow's
extraction, with hold met and 8 slew and 6 capacitance misses left (record "Sign-off run on the ECO database of bd5629f's route"): the repair sizes and
swaps gates and inserts buffers only for slew, capacitance and fanout, and the long crossbar and address wires
need buffers on the timing paths.
