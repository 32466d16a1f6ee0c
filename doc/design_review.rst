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
