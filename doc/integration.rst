Integration notes
=================

``hrp_demod`` is delivered as one flat hard block with its GDS, LEF abstract, Liberty views for the slow and fast
corners, final netlist, SPEF and SDC (``make views`` writes them to build/views, from the database after the ECO
stage). The views have not yet been written from a routed database. This note lists what
the chip level must provide. Ports and registers are specified in the interface document.

Power
-----

The block's supply pins are its vertical TopMetal1 straps, VDD and VSS, 6 um wide at a 100 um pitch. TopMetal2 is
left to the chip, whose straps must cross the TopMetal1 straps and feed them there. The requirements allow 3%
static drop per rail for the chip and the block together; the block's own share is estimated at below 2 mV of the
36 mV at 150 mW (plan, Floorplan). The SRAMs' VDD!, VDDARRAY! and VSS! pins are joined to VDD and VSS inside the
block.

Clocks and resets
-----------------

core_clk (120 MHz), smp_clk (124.8 MHz) and hclk (50 MHz) are asynchronous to each other and need no relation at
the chip level. Every port budget counts from the mean clock arrival at the block's registers, so the chip's
clock tree is balanced to the block's clock pins as the Liberty view gives their latency.

core_rst_n and smp_rst_n may be asserted at any time and released asynchronously. The sender of each port keeps
its transfers off until the fourth rising edge of the port's clock after the release (interface, Sample bus and
CIR write port). hresetn must be released synchronously to hclk, as AMBA requires.

Test
----

test_mode is 0 in functional operation and 1 in the scan modes; scan_en is the shift enable. With test_mode at 1,
core_clk clocks every register, so scan shift runs at 25 MHz on core_clk alone while smp_clk and hclk may run or
stop. There are eight chains: scan_in[i] to scan_out[i], chains 0 to 5 on core_clk, chain 6 on smp_clk and chain 7
on hclk. The chain order is written by the flow to build/flow/scan_chains.txt. In functional mode the scan ports
are timed against their chain's clock. In the scan modes the block is timed with scan_en free, so capture
cycles, in which one core_clk edge clocks the registers of all three domains, meet hold between the trees as
well as the shift cycles do.

Pins
----

The sample bus and smp_clk are on the west edge, next to the ring macros, with ``smp_data[16p+15:16p]`` at the
mouth of channel p. The CIR port is on the north edge, the byte stream and the AHB-Lite slave on the east edge,
and core_clk, core_rst_n, test_mode and the scan ports on the south edge. Inputs are timed with an sg13g2_buf_4
driver and outputs with 20 fF.

The sky130 reference
--------------------

The same RTL with the sky130 kit wrappers (rtl/sky130) and LANES = 6 is synthesized to a reference netlist. It is
never placed or timed. ``make reference`` writes it with its constraints for an 85 MHz core clock to
build/views/reference (hrp_demod_sky130.v and hrp_demod_sky130.sdc, which reads no other file) and prints its
instance count beside that of the IHP netlist. ``make reference-check`` runs every bench and schedule case on it,
with core_clk at 85 MHz, and on the IHP netlist, and compares the two byte streams. At 85 MHz the reference
decodes frames of up to about 30 bytes (plan, The sky130 reference).
