Design review
=============

The plan was reviewed before design work against the customer's requirements, by reviewers who had no part in
it. Each finding below was shown with a failing case. The fixes are in the plan (HRP BPM-BPSK RAKE demodulator)
and the interface document, and each finding names the bench run or report that covers it. Bench runs are the
``+test=`` runs of the top-level testbench.

=====  ========  =========================================  ======================================  ===========================
id     severity  failing case                               fix                                     covered by
=====  ========  =========================================  ======================================  ===========================
DR-1   high      A release pointer that counts beats on     The release count counts rows of eight  run idle_long: 120 us idle,
                 core_clk steps at most 120 M/s while       samples (62.4 M/s). Between frames the  then a 127-byte frame;
                 beats arrive at 124.8 M/s, so an idle      core releases rows as they are          smp_overflow must never
                 ring looks full after about 107 us and     written, keeping 1,024 samples.         rise
                 a 127-byte frame (155 us) overflows.     
DR-2   high      The early arm of a finger at delay 0       Windows start one sample early. A       run timing_steps: line of
                 needs sample start - 1, outside a          separate early/late pair runs on each   sight, finger 0 at delay 0,
                 window that starts at start. Arms          candidate while its window is held,     sample-clock offsets of both
                 formed after the decision read a           and the decided one is kept. In the     signs; step counts and NCO
                 buffer that the fetch has refilled.        PHR a finger at delay 31 leaves out     frequency equal the model's;
                                                            the last chip.                          run multipath (delay 31)
DR-3   high      The front end counts beats from the        Sample 0 is the first beat accepted;    runs smp_reset, core_reset
                 first edge after smp_rst_n rises while     ports accept from the fourth rising     and hclk_reset: a transfer
                 the block accepts none until its           edge after release; hresetn resets the  at exactly the first
                 synchronizer releases, so sample 0         AHB block directly and a transfer in    accepting edge after each
                 differs by 8 or 12 samples. AHB            the first cycle after it rises is       reset
                 transfers just after hresetn are lost.     taken.
DR-4   high      A reset of one side of the ring clears     Each side sees the other's reset        runs smp_reset and
                 only that side's Gray count, so the        through a synchronizer. An smp reset    core_reset: a reset of one
                 other side can capture a count that        aborts the frame and clears the core's  domain alone in mid-frame,
                 never existed, flag a false overflow       view; a core reset holds off the        the specified outcome, and
                 or read stale beats.                       overflow compare until the counts are   a correct next frame
                                                            seeded.
DR-5   high      A configuration copied on a toggle         A request and acknowledge handshake     runs core_reset (three
                 reloads or not after a reset of one        copies the configuration only between   writes, then a core reset)
                 domain depending on how many writes        frames and when the core leaves reset;  and hclk_reset; the next
                 went before, and an hclk reset can load    an hclk reset leaves the core's copy    frame's NCO frequency and
                 defaults into a running frame.             alone.                                  steps follow the gains
DR-6   high      The CIR macro's read access is about       Bare capture registers at the CIR read  placed and routed timing of
                 6.45 ns at the slow corner, leaving        pins, magnitude in the next cycle, and  the CIR read path at the
                 1.31 ns of setup; magnitude logic          a budget row for the path.              slow corner, quoted in the
                 before the register fails by over 1 ns.                                            run records
DR-7   high      A sky130 ring of 256x32 macros holds       Row r of macro m holds samples 8r+2m    the reference check on every
                 two samples a word, so an odd window       and 8r+2m+1; the straddling pair takes  bench case, window starts of
                 start needs two rows of one macro in a     the read-write port. The reference is   both parities
                 cycle.                                     simulated at the bench's clocks.
DR-8   medium    scan_out[6] and scan_out[7] end on         Each scan port is constrained against   the func-mode timing report
                 smp_clk and hclk registers but were        its chain's clock in func mode.         of the scan ports at the
                 timed on core_clk and failed setup by                                              slow corner
                 about 2 ns.                              
DR-9   low       The carrier loop's 7 cycles were counted   The count starts when the later         the RTL assertion in the
                 from the decided metric, up to 6 cycles    candidate's metric is registered.       carrier loop, active in every
                 after the first candidate's.                                                       bench run with a frame
DR-10  medium    Raising LANES for cell count adds logic    None: the requirements make the lane    the synthesis counts at
                 that the payload does not need, since      count the sizing parameter, and more    LANES = 4 and at the chosen
                 its 12 ring reads a symbol bound it.       lanes shorten the PHR.                  value, in the run records
DR-11  high      The plan's timing error, the magnitude of  The error is referenced to the CIR      runs multipath,
                 E less that of L, is zero when finger 0    through an on-time arm and five CIR     timing_steps, workload and
                 sits on the sample grid, not at the CIR's  taps beside finger 0, with own          carrier: step counts and
                 timing. A path between samples or a        references for the payload's two-chip   NCO frequency equal the
                 neighbouring path biases it, and in the    bursts, a dead zone of about half a     model's
                 payload the next chip leaks into the       sample, and only its sign counted.
                 arms. Over six channels the model lost 34  Opposite-sign payload bursts and the
                 of 96 frames, and with stepping off line   symbol after a step are left out. The
                 of sight at 40 ppm lost 8 of 8.            model then lost 3 of 96 frames on the
                                                            same channels and none of 64 on a two-
                                                            ray and a stale-step channel.
DR-12  medium    COMB_CYCLES counted only cycles in which   COMB_CYCLES counts every cycle from a   run workload: FIGURE
                 the lanes or the fetch worked. A fetch     frame's first payload read to its last  payload_symbol_cycles
                 stalled for a timing decision counts       payload decision, less the cycles
                 neither, and a timing error formed after   spent waiting for samples. The terms
                 the decision (about 7 stages) would put a  of the timing error are formed per
                 payload symbol near 14 cycles while the    candidate.
                 figure stayed at 12.
DR-13  high      The dead zone is a fixed share of q c, so  None before RTL freeze. The proposed    not covered: no bench case
                 its width in samples follows the channel.  fix chooses among three CIR templates   has these channels
                 With a second path two samples early at    for offsets -1, 0 and +1 with complex
                 0.9 in phase the payload zone is -0.60 to  projections, which changes the loop's
                 +1.78 samples, and at +40 ppm the window   arithmetic a third time and needs its
                 stays a sample late for 906 of 1,235       own model study and review. The RTL
                 symbols. A path a sample early in          keeps the plan's error, and the
                 quadrature is dropped by the payload       weakness is listed in the README.
                 references, which keep only the real
                 projection. A single path 0.45 sample off
                 the grid gives a zone of 0.9 sample, so
                 steps are undone.
DR-14  medium    The definition of COMB_CYCLES left open    The plan names the cycles subtracted:   run workload: FIGURE
                 which waiting cycles are subtracted.       those in which the next ring read is    payload_symbol_cycles
                 Subtracting every cycle before the         ready and only its samples are
                 samples arrive would hide a fetch that     missing. The payload's ring reads
                 waits for a decision, so the figure could  never wait for a decision, which a
                 read 12.3 where the cost is 14.            unit bench of the fetch and combiner
                                                            measured at 12.00 cycles a symbol with
                                                            samples waiting.
DR-15  low       Taps outside the CIR read as zero, so      The interface asks the front end to     not covered
                 with finger 0 at address 0, 1, 510 or 511  keep the strongest tap at least two
                 the references miss pulse energy that the  taps from either end of the CIR. A CIR
                 window holds; with a path 0.45 sample      that breaks this leaves the references
                 early at address 0 the error at the CIR    short; listed in the README.
                 timing is 0.73 of the PHR zone.
DR-16  low       o and delta are formed with an arithmetic  None: the bias is half an LSB of o and  not covered
                 shift, which biases delta by half an LSB.  delta and matters only when finger 0's
                 At a low level (o = 2) te is -1 from E -   arm is a few LSB after the carrier
                 L of -2049 but +1 only from +3072.         loop's PD_SHIFT. Listed in the README.
=====  ========  =========================================  ======================================  ===========================

DR-11 came from the reference model after the plan was fixed. DR-12 came from the review of its first fix, which
also found the faults that the second fix answers, and DR-13 to DR-16 from the review of the second fix.

The address and control pins of the macros need about 0.85 ns of hold at the slow corner, which the hold repair
must provide inside the one-cycle address path. The routed hold report covers it.

Second review of the plan
-------------------------

A second reading of the plan against the requirements found the cases below, with nothing run. Each was then
given a directed test or a timing check and run on the design as it stood.

=====  ========  =========================================  ======================================  ===========================
id     severity  failing case                               fix                                     covered by
=====  ========  =========================================  ======================================  ===========================
DR-17  medium    Tap addresses were not tied to the sample  The interface states that               run cir_span: paths at taps
                 count. With every test span near tap 0, a  cir_sfd_sample is the PHR's arrival     100, 488 and 500, spans from
                 base formed without span_start goes        through tap 0, that a frame is          92, 480 and 480 (held),
                 unseen, and a path at tap 100 would move   combined from cir_sfd_sample plus       every byte checked
                 every window by more than a payload        span_start, and that the span (0 to
                 symbol.                                    480) never wraps. The RTL already did
                                                            so.
DR-18  low       Loop updates were not tied to symbols. A   Derotation of symbol k+1 waits for      make trace-check: per-symbol
                 PHR hop 4 then 0 puts two windows 46       theta_{k+1}, a step decided on symbol   traces against the model at
                 cycles apart against 38 cycles of fetch    k applies from k+2, and combining of    4 and 6 lanes, at 120 and
                 and combining at six lanes and 54 at       k+2 waits for k's decision (plan,       93.5 MHz and with the sky130
                 four, and a payload hop 7 then 0 puts      Carrier loop, Timing loop). The RTL     ring, on cases with both hop
                 metrics 6 cycles apart against a carrier   already held these waits; the six-row   pairs next to timing steps
                 loop of up to 7, so a netlist's lane       fetch keeps metrics 6 cycles apart,     and noisy metrics
                 count or clock could move an update to     equal to the carrier loop's turn.
                 another symbol.
DR-19  medium    A payload window whose start is odd on     The wrapper keeps the straddling        trace-check runs ring_odd
                 the sky130 ring takes one macro's          macro's row from the previous read, so  and ring_even (worst seed,
                 read-write port for all six reads, so      only a window's first read takes the    120 MHz) and ring_lap (85
                 both windows of a symbol give it 12 reads  read-write port: at 85 MHz at most 10   MHz, lapped before the
                 and 8 row writes, 20 cycles against        of 10.9 cycles a symbol. The FIFO has   fix), with a FIFO lap and
                 15.38.                                     16 rows, and a lap, possible below      lost-sample monitor; the
                                                            74.9 MHz, aborts the frame as a ring    reference check at 85 MHz
                                                            overflow (plan, The sky130 reference).
DR-20  low       The effect of a ring overflow and of a     Every beat is written and counted, and  run overflow: a ring
                 stalled MAC was open: a ring that drops    the core aborts on its own row count    overflow at 40 MHz, a FIFO
                 beats loses its sample count, and a frame  (status 4). The decoder never waits     overflow, and a MAC that
                 damaged by an overflow could end as good.  for the byte FIFO, so a stalled MAC     stops after 20 of 100 bytes
                                                            ends the frame with status 5 and the    (status 5, byte 83 closes
                                                            ring runs on. Causes that meet in one   the frame), each followed by
                                                            cycle take a fixed order.               a good frame; a ring overflow
                                                                                                    in the payload after the
                                                                                                    first RS block's 41 bytes
                                                                                                    have left
DR-21  medium    A CIR write during finger selection meets  A write always takes the port and the   run cir_span: 18 timed
                 a read on the single-port macro, and the   read moves to the next cycle. The       writes at every boundary of
                 north port has no ready. Whether the       interface states the read order and     the selection, each of which
                 write or the read is lost, or which value  what each read returns, and that        would change the frame's
                 the selector takes, was not given.         writes until 16 cycles after the last   result if seen the other way
                                                            read count towards no span. The RTL
                                                            already behaved so.
DR-22  high      In capture (test_mode 1, scan_en 0) one    The shift constraints leave scan_en     the shift mode of the
                 core_clk edge clocks all three trees, but  free, so capture paths between the      sign-off timing at both
                 func mode waives hold between the          trees are timed, and the flow repairs   corners; the clock-tree
                 domains and shift mode held scan_en at 1.  hold in that mode after the tree. The   stage's shift hold report
                 The tree builder had also strung 34 and    delay strings on the muxes' test
                 27 delay buffers on the scan clock muxes'  inputs are removed after the tree is
                 test inputs, which put the sample and AHB  built.
                 trees 1.8 ns behind the core tree: hold
                 at global route read -3.70 ns at the slow
                 corner.
DR-23  high      Found by the schedule cases: the fetch     The release holds from the accepted     trace-check case sfd_margin:
                 released ring rows until its frame         event and moves only to keep the ring   a PHR 800 samples before the
                 started, about 100 cycles after the SFD    16 rows short of an overflow (plan,     SFD event, on every
                 event, so of the 1,024 samples of history  Sample ring).                           configuration
                 about 700 were left, and a PHR 800
                 samples before the event ended as a late
                 SFD.
DR-24  medium    Found on a proposed fetch of five reads a  Not adopted: the fetch keeps six reads  run record "Payload fetch of
                 payload window, for the sky130 reference   a window. The reference is checked at   five reads, tried for the
                 at 85 MHz: a 40-sample window departs      the testbench's clocks; at 85 MHz it    reference at 85 MHz"
                 from the requirements' one 48-sample       keeps the payload rate only for short
                 window per candidate burst, and            frames (signoff/pending). The
                 COMB_CYCLES then read 10.03 cycles         counter's dependence on the fetch is
                 against the lanes' floor of 12, because    listed in the README.
                 it leaves out the fetch's waits for
                 samples while the lanes work.
DR-25  high      Found after the freeze: at a sample-clock  The payload threshold's default is 4,   run idle_long: four 127-byte
                 offset of 40 ppm, the plan's design        so that a step comes about 0.03 sample  frames on one path at +40
                 point, the payload threshold of 19 let     past the zone's edge, ahead of the      and -40 ppm with the
                 the window reach 0.6 to 0.7 sample         fade for the four chip pulses of the    triangular and the root
                 before a step, where opposite-sign         plan's table (plan, Timing loop). On    raised cosine pulse, each
                 two-chip bursts fade. With the IEEE        multipath channels at 0 ppm it steps    to decode with no RS
                 802.15.4 reference pulse every noiseless   more often (README, weaknesses).        correction; run record
                 127-byte frame needed RS corrections and   For a path 0.1 to 0.3 sample past a     "Payload timing loop at 40
                 some were lost.                            tap the reference pulse's margin is     ppm"
                                                            negative (-0.014 to -0.035) with full
                                                            weight. The half weight of c_diff for
                                                            one path off the grid answers it
                                                            (plan, Timing loop; DR-27).
DR-26  high      Found after the freeze: a core reset of    After a core reset the core takes no    own check cdc-reset: resets
                 up to about 20 ns that fell while the AHB  snapshot and loads no configuration     of each domain alone, 5 to
                 side held a status request left the        until the AHB side has answered that    30 ns wide at 200 offsets
                 handshake out of step, so the register     it holds no request in flight           from each handshake's
                 file could load a snapshot within 8 ns of  (interface, Resets).                    request, with any load within
                 its change, and the configuration copy                                             8 ns of its source's change
                 the same.                                                                          failing
DR-27  high      Found on the half-weight rule of          The payload's first-symbol bound is     run idle_long: frames at
                 dc52287: below 40 ppm the PHR drifts too   4 abs(c_diff_pay) < 2 c_on_pay. With    +20 and -20 ppm with the
                 little to step, and with the path 0.2 to   it no frame of the reference pulse at   path 0.25 and 0.75 past a
                 0.3 past a tap c_diff_pay/c_on_pay (0.26   +-20 and +-30 ppm needs a correction    tap, each to decode with no
                 to 0.34) lay above the first-symbol bound  in the model. Open: with the path 0.12  RS correction and every
                 of 1/4, so the payload ran at full         to 0.17 past a tap at 40 ppm a frame    payload symbol ahead of the
                 weight. A path at 30.25, +20 ppm, sigma    can still pass the fade by up to 0.02   fade; run record "Payload
                 0.3 needed RS corrections on 8 of 8        sample (1 correction in 160 frames),    timing loop at 40 ppm"
                 seeds. Also found: a gap at 0.12 to 0.17   and the dense multipath channel at 0
                 past a tap at 40 ppm, 2 more frames of     ppm loses 10 of 256 frames against 8.
                 256 lost on dense multipath at 0 ppm,      A PHR zone factor of 10 closes the gap
                 and less margin on the far side at low     but loses 12. Listed in the README.
                 signal levels (amplitude 6).
=====  ========  =========================================  ======================================  ===========================
