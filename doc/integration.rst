Integration notes
=================

``hrp_demod`` is delivered as one flat hard block of 1,340.16 x 2,003.40 um, to be placed with its long side
west. It holds the whole demodulator with its nine SRAM macros, has three asynchronous clocks and signal pins on
all four edges, and carries its own power grid up to TopMetal1, whose straps are its supply pins. TopMetal2 is
left to the chip. The specification is the plan (HRP BPM-BPSK RAKE demodulator), and what is seen at the ports is
specified in the interface document.

Release 1.4 is the delivered database. Its release run ended SIGNOFF PASS under the limits of its time; under
the present limits its netlist exceeds the size check's 49,500 cells, so the block is not signed off now
(README). Release 1.5, which adds ECO 1, passed every check but the lock in its release run and is not released.
The RTL since 8102f7b holds ECO 1's changes and four repairs, and its first layout has not been routed yet. For
software, that RTL changes the reset value of PAY_TE_THRESHOLD from 0x13 to 0x4, and after a core reset the
configuration copy reaches the core about 270 ns after the reset ends. A frame that ends before its PHR is
accepted, a bad PHR among them, leaves PAY_SYMBOLS, COMB_CYCLES, TIMING_STEPS and NCO_FREQ as its PHR left them
(interface, Registers). The README lists what stays open.

Release 1.5 against release 1.4
-------------------------------

Release 1.5 was to be release 1.4's routed database with one functional ECO (ECO 1), built at a047abc: the finger weights saturate,
and a negative P(0) holds the timing references at zero (interface, Finger selection). Nothing changes at the
block's boundary. The outline, the pins with their shapes, layers and order, the supply pins, the obstructions and
the clock trees are release 1.4's, every cell of release 1.4 that the ECO keeps stays in its place with its master,
and the ports' timing budgets and constraints are unchanged. The nets that the ECO routed again lie inside the
block and none reaches a pin, so the LEF abstract is release 1.4's byte for byte, antenna data included.

To move from release 1.4 to release 1.5, replace the GDS, the netlist, the SPEF and the Liberty models of every
corner. The models' area grows by 1,250 um2 and their arcs move by at most 8.4 ps (slow corner), 4.9 ps (typical)
and 2.7 ps (fast). The stand-alone SDC files keep every value; each mode and corner may name another register on
the same clock as the reference pin nearest the tree's mean arrival, so take them too. At a047abc ``make eco``
gives release 1.4's database in build/flow, ``make signoff`` judges both databases, ``make eco1-views`` writes
release 1.5's views into build/views_eco1, and ``make views`` writes release 1.4's into build/views.

Hand-off views
--------------

``make views`` writes the views into build/views from the ECO stage's database (build/flow/7_eco), and ``make
views-check`` reads each of them back (see Read-back). At a047abc that database is release 1.4's, and ``make
eco1-views`` and ``make eco1-views-check`` do the same for release 1.5's (build/eco1/eco) in build/views_eco1.

======================================  =====================================================================
file                                    content
======================================  =====================================================================
hrp_demod.gds                           layout, with the kit's cell and SRAM layouts merged in
hrp_demod.lef                           abstract: outline, signal pins as placed, supply pins, obstructions
hrp_demod.v                             final netlist, without fill cells
hrp_demod_CORNER.spef                   parasitics of the routed layout
hrp_demod_CORNER.lib                    timing model, written from the extracted design
hrp_demod_func_CORNER.sdc,              stand-alone constraints of the two timing modes
hrp_demod_shift_CORNER.sdc
======================================  =====================================================================

CORNER is one of slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C, as sign-off names them. The SPEF files come
from one extraction with the kit's OpenRCX rules, with the capacitance scaled by 1.12 at the slow corner and by
0.88 at the fast corner, as in the flow's own timing. Each Liberty model is written with its corner alone
loaded, so that each holds its own clock-to-output.

The SDC files are generated from the committed constraints, whose port delays count from the register clock pin
nearest each clock's mean arrival and which find that register through a helper of the sign-off installation. The
generated files name the register instead, so they stand alone with the netlist. The nearest register differs
between corners, so each mode has one file for each corner, and the files of one mode differ only in those
register names. Each file states at its head that it is generated, and from what.

Pins
----

The signal pins are on Metal2 along the north and south edges and on Metal3 along the west and east edges. The
sample bus is split into four groups of sixteen bits, one at the west mouth of each channel of the SRAM column,
next to its input registers. The ``cir_`` pins sit on the north edge beside the CIR macro, and the scan ports are
spread along the south edge.

.. include:: integration_pins.inc

At the slow corner most inputs present at most 21 fF (the Liberty models give each pin's capacitance). Two are
heavier: test_mode, which drives the scan clock muxes and the reset bypass directly, presents 0.46 pF, and
cir_sfd, whose first buffer sits far from its pin, presents 0.12 pF.

Clocks
------

=========  =====  ==================  ======================  ===========================================
clock      edge   period (func)       setup / hold uncert.    registers
=========  =====  ==================  ======================  ===========================================
core_clk   south  8.333 ns (120 MHz)  0.250 / 0.050 ns        demodulator core, ring read ports, CIR
smp_clk    west   8.012 ns            0.241 / 0.050 ns        sample input registers, ring write ports
hclk       east   20.0 ns (50 MHz)    0.600 / 0.050 ns        AHB-Lite slave and register file
=========  =====  ==================  ======================  ===========================================

The three clocks are asynchronous to each other and need no relation at the chip level. Every signal that
crosses between them inside the block goes through a two-stage synchronizer or a request and acknowledge
handshake, and each crossing is bounded by ``set_max_delay -ignore_clock_latency`` of 8.0 ns with no hold check.
The constraints have no clock groups.

Every port budget counts from the mean clock arrival at the block's registers, SRAM clock pins left out. The mean
arrivals of the routed trees, from the clock port, are:

====================  ==================  ==================  ==================
clock                 slow_1p08V_125C     typ_1p20V_25C       fast_1p32V_m40C
====================  ==================  ==================  ==================
core_clk              3.402 ns            2.105 ns            1.396 ns
smp_clk               1.749 ns            1.088 ns            0.721 ns
hclk                  1.734 ns            1.073 ns            0.700 ns
core_clk, shift mode  3.386 ns            2.095 ns            1.389 ns
====================  ==================  ==================  ==================

The Liberty models give the spread of the insertion delay as the clock pins' ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs (2.55 to 3.73 ns on core_clk at the slow corner), and their clock-to-output and setup
arcs already hold the block's own tree. The chip's tree can therefore be balanced to the block from the models
alone.

In shift mode core_clk runs at 25 MHz (40 ns) and, with test_mode at 1, clocks every register of the block,
including those of the smp_clk and hclk domains, through the scan clock muxes. smp_clk and hclk may then run or
stop. The muxes' test inputs are fed from the core_clk tree at a depth that lines the sample and AHB trees up
with core_clk's own registers, so that in shift mode every register clocks within 0.67 ns of the mean at the slow
corner (sign-off's shift-mode port skew).

Resets
------

Each domain has its own active-low reset. The domains may be reset in any order or alone, and the outcome of each
reset alone is specified in the interface document (Resets).

==========  ==========  ==================================  ====================================================
reset       domain      release                             first transfer after release
==========  ==========  ==================================  ====================================================
core_rst_n  core_clk    asynchronous, through the block's   CIR writes and SFD events from the fourth rising
                        two-stage reset synchronizer        edge of core_clk; the sender keeps cir_wr_en and
                                                            cir_sfd low until then
smp_rst_n   smp_clk     asynchronous, through the block's   beats from the fourth rising edge of smp_clk; the
                        two-stage reset synchronizer        sender keeps smp_valid low until then
hresetn     hclk        synchronous to hclk, as AMBA        an AHB transfer in the first cycle after hresetn
                        requires; timed as an AHB input     rises
==========  ==========  ==================================  ====================================================

Every reset may be asserted at any time, without a clock. core_rst_n and smp_rst_n reach their synchronizers
within 8.0 ns (``set_max_delay``) and have no hold check. With test_mode at 1 the synchronizers are bypassed, so
the tester drives the resets directly.

Port budgets
------------

The budgets below are those of the SDC files. Inputs are timed with an sg13g2_buf_4 driver and outputs with
20 fF, and each delay counts from the clock's mean arrival at the block's registers. The minimum delay is 0 ns on
every port.

=============================================  =========  ==========================  ==========================
ports                                          clock      input delay (max)           output delay (max)
=============================================  =========  ==========================  ==========================
smp_data[63:0], smp_valid; smp_overflow        smp_clk    5.2 ns                      5.2 ns
cir_wr_en, cir_wr_addr, cir_wr_data, cir_sfd,  core_clk   3.75 ns
cir_sfd_sample
mac_ready; mac_data, mac_valid, mac_last,      core_clk   3.3 ns                      3.3 ns
mac_err
hresetn, hsel, haddr, htrans, hwrite, hsize,   hclk       10.0 ns                     10.0 ns
hwdata, hready; hreadyout, hresp, hrdata, irq
test_mode, scan_en, scan_in[5:0];              core_clk   2.083 ns (25%)              2.083 ns (25%)
scan_out[5:0]
scan_in[6]; scan_out[6]                        smp_clk    2.003 ns (25%)              2.003 ns (25%)
scan_in[7]; scan_out[7]                        hclk       5.0 ns (25%)                5.0 ns (25%)
every port, shift mode                         core_clk   10.0 ns (25% of 40 ns)      10.0 ns (25% of 40 ns)
=============================================  =========  ==========================  ==========================

The functional constraints hold test_mode and scan_en at 0. The shift constraints hold test_mode at 1 and leave
scan_en free, so that shift and capture cycles are both timed.

Power
-----

The block's supplies are VDD and VSS, on 13 vertical TopMetal1 straps each, 6 um wide at a 100 um pitch, which are
its supply pins. Inside the block, Metal1 rails run along the rows and reach TopMetal1 through via stacks, and
4 um Metal5 straps at a 50 um pitch cross each SRAM's Metal4 supply pins and rise to TopMetal1. The SRAMs' VDD!,
VDDARRAY! and VSS! pins are joined to VDD and VSS inside the block.

The chip's TopMetal2 straps must run horizontally across the block and land on the TopMetal1 straps with TopVia2
arrays wherever they cross them, anywhere along the straps' length (y = 11.12 to 1,992.28 um).

The block's own static drop, from sign-off's ir check on the release 1.4 database at the testbench workload's
power (57.9 mW at typ_1p20V_25C), is 2.19 mV on VDD and 1.96 mV on VSS, at most 0.18% of the 1.20 V supply. That check feeds
each rail along the whole length of its 13 TopMetal1 pins. Fed only where the chip's straps cross them, the
TopMetal1 straps add the drop along their own length. Each strap carries the current of a 100 um wide column
(48.3 mA on 2.69 mm2, or 18 nA/um2), and TopMetal1 has 0.021 ohm/sq, so with chip straps 200 um apart a 6 um
strap adds ``18e-9 x 100 x 200^2 x 0.021 / (8 x 6) = 0.03`` mV. This grows with the square of the spacing, to
0.13 mV at 400 um. Of the 3% (36 mV) allowed for each rail, the block therefore takes 2.3 mV, and the chip's grid
must deliver the supply to the block's TopMetal1 pins within 33.7 mV (2.8%). The figure is an estimate in one
respect: the SRAMs draw the current of their typical Liberty power models through their abstract supply pins,
since their internal grid is not part of the layout that the check reads.

Keep-outs
---------

The abstract obstructs Metal1 to Metal5 over the whole block, so the chip routes nothing through it on those
layers. TopMetal1 is obstructed everywhere except on the supply pins, and TopMetal2 is free over the block. The
chip reaches each signal pin from outside the block's edge, on the pin's own layer. The abstract carries no
placement halo, so the chip's flow sets its own keep-out around the block.

Scan
----

With test_mode at 1 and scan_en at 1, the eight chains shift on core_clk at 25 MHz. scan_en low with test_mode
high is a capture cycle, in which one core_clk edge clocks the registers of all three domains.

=====  ============  =============  =========  ==================
chain  in            out            registers  clock in func mode
=====  ============  =============  =========  ==================
0 - 5  scan_in[0:5]  scan_out[0:5]  1,347      core_clk
6      scan_in[6]    scan_out[6]    139        smp_clk
7      scan_in[7]    scan_out[7]    558        hclk
=====  ============  =============  =========  ==================

A load of the longest chain takes 1,347 shift cycles (53.9 us at 25 MHz). The flow writes the register order of
each chain, from scan_in to scan_out, into build/flow/scan_chains.txt. Clock gates take scan_en as their test
enable. In func mode each scan port is timed against its chain's clock, as in the table of port budgets.

What the views leave out
------------------------

The abstract gives each signal pin the gate and diffusion area that it connects inside the block
(ANTENNAGATEAREA and ANTENNADIFFAREA, summed from the cells' and SRAMs' LEF) and the block's own wiring on the
pin's net, layer by layer (ANTENNAPARTIALMETALAREA, the routed length at the layer's width). That wiring counts the
whole net on each layer, not only the part joined to the pin at that layer, so it is an upper bound, and the cut
area of its vias (ANTENNAPARTIALCUTAREA) is not given. Inside the block, the GDS has no antenna marker even when
a diode counts only where it joins the gate at the layer judged (make antenna-strict, release 1.4). The abstract
has no detail of the metal under its obstructions.

The Liberty models are written in func mode, with test_mode and scan_en at 0, so those two pins have no arcs,
and shift mode is timed only on the netlist with the shift SDC. hreadyout and hresp are constant and haddr[1:0],
hsize and htrans[0] are unread, so they have no arcs either. The setup and hold arcs are single values, not tables
of slew. The models carry no derate, so the chip applies its own on-chip variation, and they hold no power data.
Their area is that of the cells and macros (1.66 mm2), not of the outline (2.68 mm2). The crossings between the
three clocks lie inside the block and do not appear in the models.

The SRAMs are timed by the kit's Liberty views, not from their layout. At the fast corner the kit gives those
views at -55 C while the cells are at -40 C, so fast-corner figures on SRAM paths are estimates. No arc of the
models rests on an SRAM: the model's generator finds every port's paths beginning and ending at registers at each
corner, and would otherwise mark the model's comment as an estimate for those ports.

Read-back
---------

``make views-check`` reads every view back once, each in a fresh session.

* The GDS is read into KLayout. It must have the block as its only top cell, span the LEF's outline, label every
  LEF pin on the top cell and hold no empty cell but the SRAMs' placeholders.
* The LEF and each corner's Liberty model are read into OpenROAD with the kit's technology and cell LEF. A small
  top (tests/views_top) places the block as a macro in a die, places one register of its own, joins a
  TopMetal2 grid to the block's TopMetal1 pins with pdngen and times paths through the model's arcs. The check
  requires a legal placement, LEF pins equal to the database's in shape and layer, whole obstructions on Metal1 to
  Metal5 and none over a supply pin, TopVia2 arrays on both supplies, setup and hold paths into and out of the
  block, and a clock-to-output that falls from the slow to the fast model.
* Each stand-alone SDC is read into OpenSTA with the netlist, the Liberty files of its corner and that corner's
  SPEF. Its worst setup and hold slack must equal sign-off's for that mode and corner, which both give to the
  femtosecond, from a sign-off run on the same database (``make views-signoff``, which runs the slack check
  alone and is checked to have read the same database).
* Every line of the SDC files must be a plain SDC command, with no source, variable or Tcl expression.

A figure whose worst path starts or ends at an SRAM pin is marked as an estimate, because the SRAM is timed by
its Liberty model and not from its layout. The views of ECO 1's database from the development build passed every
item, with the twelve slack figures equal to sign-off's of the ECO configuration (run record "Release run of
419e5cf", Hand-off views). The views of release 1.4 (the same database as releases 1.3 and 1.2) passed every item, with the twelve slack figures equal to sign-off's; the hold figures of both modes
at the slow and typical corners end at an SRAM and are marked as estimates (run record "Release 1.4", Hand-off
views). The same check had passed on the databases of releases 1.3, 1.2 and 1.1 and on the routes of 2101841 and
c26fc2d (run records "Release 1.3", "Release 1.2", "Release 1.1", "Route of the release candidate, 2101841 and 73e684b" and
"Hand-off views of c26fc2d's route").

The sky130 reference
--------------------

The same RTL with the sky130 kit wrappers (rtl/sky130) and LANES = 6 is synthesized to a reference netlist. It is
never placed or timed. ``make reference`` writes it with its constraints for an 85 MHz core clock to
build/views/reference (hrp_demod_sky130.v and hrp_demod_sky130.sdc, which reads no other file) and prints its
instance count beside that of the IHP netlist. ``make reference-check`` runs every bench and schedule case on it
and on the IHP netlist at the testbench's clocks and compares the two byte streams; ``make reference-check-85``
does the same with the reference's core_clk at 85 MHz, where it decodes frames of up to about 30 bytes (plan,
The sky130 reference).
