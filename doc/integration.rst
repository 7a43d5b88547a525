.. ====================================================================
.. integration.rst
.. Notes for placing the block in the chip
.. ====================================================================

===============================
Dimity-ASRC Integration Notes
===============================

1 Placement
===========

Dimity-ASRC is a hard block for a strip between the link layer (north) and
the DAC core (south). Its ports sit on the edges that the interface
specification gives, so lane and marker wires run north, DAC wires south,
clk_bb enters at the middle of the west edge and the ring and test pins at
the east edge. The block uses Metal1 to Metal5 for signals and TopMetal1
for its supply pins. TopMetal2 is free for the chip over the whole block.

2 Clocks
========

clk_bb must arrive at the west pin from the same jitter-cleaned source as
the DAC core's tree. The block's insertion delay from that pin to every
flop and SRAM clock pin lies between 2.0 and 2.7 ns at the slow corner
with derates, matching the DAC core's tree, so the DAC output budget of
3.3 ns holds without any chip-level balancing. clk_link and clk_ring are
built to the same nominal insertion as clk_bb. In scan shift the chip's
test controller drives one 50 MHz clock into all three clock pins from
points of equal delay.

3 Power
=======

The block's supply pins are vertical TopMetal1 straps, VDD and VSS. The
chip feeds them from horizontal TopMetal2 straps that cross the block. The
block's static drop of 3% per rail is measured from the crossings of those
straps with its TopMetal1 pins, and it is the block's own budget. The drop
in the chip's TopMetal2 grid above the pins is the chip's.

The drop figures assume TopMetal2 straps at a pitch of 160 um, a VDD and a
VSS strap in each pitch, with the first VDD strap 60 um and the first VSS
strap 100 um above the block's south edge. A chip grid with a wider pitch
must be checked again.

4 Resets and test
=================

Each reset pulse must be at least 160 ns long. After scan shift all three
resets must be asserted before functional use. test_mode bypasses the
reset synchronizers and must be 0 in functional mode. The eight scan
chains run from scan_in[k] to scan_out[k]. Chains 0 to 5 are on clk_bb,
chain 6 on clk_link and chain 7 on clk_ring.
