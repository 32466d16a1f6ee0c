Antenna rules with diodes counted where they join, release 1.3
===============================================================

The kit's antenna deck judges each gate's ratios layer by layer, but it decides whether a net has a protection
diode once, on the whole net. A driver's diffusion that only a higher metal reaches then protects the gate on the
lower layers too, although during manufacture the gate sees the lower metal before that connection exists.
Sign-off's antenna check does not cover this case. ``make antenna-strict`` (scripts/antenna_strict.py) writes a
run-time copy of the kit's deck in which a diode counts only where it joins the gate at the layer judged, runs it
in KLayout and fails on any marker, on a missing or unreadable report and on a deck whose edited lines are not
found exactly once. It is one of the project's own checks after ``make signoff``.

Bad input
---------

``make antenna-strict-bad`` builds a small layout: an sg13g2_inv_1 whose input carries a 55 x 60 um Metal1
plate, driven by an sg13g2_inv_4 whose output reaches the plate only through Via1 and Metal2. The kit's deck
passes it (0 markers), because the driver's diffusion is on the net. The edited deck fails it, as the target
requires::

    antenna-strict: Ant.b_Metal1 2
    antenna-strict: Ant.b_Metal2 2
    ...
    antenna-strict: Ant.b_TopMetal2 2
    antenna-strict: 14 violations of 31 rules in .../antenna_bad.gds

A first version of the script gave KLayout a relative report path, which the deck resolved from the layout's
folder. It failed with "klayout wrote no report", as a check that can't run must.

Release database
----------------

The check ran on the ECO stage's GDS of release 1.3's run (a3a80de, the build folder of that run), in 16
minutes and 3.6 GB::

    antenna-strict: 0 violations of 31 rules in .../build/flow/7_eco.gds

The same GDS is the hand-off view. A chip top that joins the block's pins adds its own metal to the gates behind
them. For that the abstract gives each pin's gate and diffusion area and, from 552bda6 on, the
block's own wiring on the pin's net by layer (Integration notes, What the views leave out). Not run: the strict
deck on a chip top.
