Global-route estimate against extraction
========================================

The routed database of 16d86ab (flow of 9d1ccd1, rebuilt from the same commits on 8 threads with the same
figures: global route -0.377 / -2.830 ns, final -2.480 / -126.977 ns) was compared with the parasitic estimate
that the global-route stage repairs against. ``scripts/estimate_compare.py`` takes the 100 worst setup paths
of core_clk after extraction (slow corner) and the 100 worst hold paths (fast corner), times the same
endpoints with the global-route stage's estimate (its SPEF, 5_1_grt_slow.spef and _fast.spef), and compares
the nets on those paths, and 300 other nets drawn at random, by capacitance, resistance and length. The
extraction is the flow's (OpenRCX with the kit's rules, capacitance scaled 1.12 at slow and 0.88 at fast),
which gave the same worst slack as the sign-off run (-2.480 ns).

Paths::

    setup: 100 worst paths after extraction; estimate against extraction of the arrival at the endpoint:
      median -16.3%, range -22.6% to -0.9%, 17 within 10%; slack extracted minus estimated: median -2.082 ns
    hold: 100 worst paths after extraction; estimate against extraction of the arrival at the endpoint:
      median +17.9%, range +9.0% to +21.9%, 4 within 10%; slack extracted minus estimated: median -0.124 ns

Nets, extracted over estimated (median), by routed length:

==========================  =====  ===========  ==========  ================
nets                        count  capacitance  resistance  wire over guide
==========================  =====  ===========  ==========  ================
worst paths, under 50 um      437         0.80        1.38              0.23
worst paths, 50 to 200 um      93         1.01        1.07              0.60
worst paths, 200 to 600 um     57         1.24        1.00              0.72
worst paths, over 600 um      101         1.56        1.05              0.79
random, under 50 um           249         0.62        1.47              0.21
random, 50 to 200 um           42         0.83        1.32              0.42
==========================  =====  ===========  ==========  ================

The worst setup paths are the crossbar selects. Their long nets run 1,200 to 3,700 um through the crowded
Metal2 and Metal3 around the window rows; for example _24449_ (nand2_1) was estimated at 0.209 pF on 2,246 um
of guides and extracted at 0.375 pF on 1,698 um of wire, 0.22 fF/um against the estimate's 0.12 fF/um. The
wires follow their guides closely (0.79 of the guide length, the rest being the gcell granularity of the
guides), so the difference is capacitance per um, from neighbours in the crowded area, not detours. Resistance
of long nets agrees within 5%. Short nets go the other way: their guides count whole gcells, four times
their wire, so the estimate is high, and the hold paths, made of short nets and read at the fast corner with
the slow corner's wire values, came out 18% slower than extracted, which hid 0.12 ns of hold. The estimate's
SPEF read back gives a more optimistic worst slack than the stage's own in-session estimate (on flow2's
global route, -0.363 against -0.631 ns after a fresh global route); the comparison uses the SPEF, so the
in-session figures of the stage are the safer ones.

Fix (587609d): flow/rc.tcl scales the platform's layer and wire capacitance per corner in every stage, 1.35 at
the slow corner, so that long nets are estimated as extracted and shorter ones high (safe for setup), and 0.70
at the fast corner, so that short nets are estimated as extracted and longer ones low (safe for hold).

After the fix
-------------

The first route with the scaled estimate and the flow of 882bbb8 (bd5629f's RTL, build/flow4) was compared in the
same way, global-route SPEF against the flow's extraction of its final database::

    setup: 100 worst paths after extraction; estimate against extraction of the arrival at the endpoint:
      median +5.5%, range -5.2% to +15.8%, 92 within 10%; slack extracted minus estimated: median +0.316 ns
    hold: 100 worst paths after extraction; estimate against extraction of the arrival at the endpoint:
      median -3.2%, range -10.5% to +0.5%, 99 within 10%; slack extracted minus estimated: median -0.122 ns

==========================  ======================  ======================
                            16d86ab, platform RC    flow4, scaled RC
==========================  ======================  ======================
setup paths within 10%      17 of 100               92 of 100
setup arrival, median       -16.3%                  +5.5%
hold paths within 10%       4 of 100                99 of 100
hold slack, median shift    -0.124 ns               -0.122 ns
==========================  ======================  ======================

Setup is now predicted within 10% on 92 of the worst 100 paths, on the safe side (the estimate is slower by 5.5% at
the median). The stage's own in-session figure was more pessimistic still: -0.712 ns at global route against
+0.097 ns extracted. Hold arrivals agree, but extracted hold slack stays 0.12 ns below the estimate at the median,
so the hold margin of 0.1 ns at global route does not cover it: flow4's final database misses hold by 0.163 ns at
the fast corner. That shift is left to the next run (a larger hold margin at global route, or the clock nets'
estimate at the fast corner).
