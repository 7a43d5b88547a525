.. ====================================================================
.. r07_placement_spread.rst
.. Lower placement density against the clumped cell band
.. ====================================================================

=============================
R07 Placement Spread
=============================

The layout picture shows dense clumps in the middle of the cell band and
nearly empty ends. The placed database of the R06 flow explains both. The
placer is given a target density of 0.60, while the cells fill only 37%
of the free area (562,464 um2 of movable cells in 1,521,336 um2, so the
least feasible density is 0.37). Nothing makes it spread beyond 0.60, so
it packs every group of connected cells up to that density and leaves the
rest empty. Of the 996 free bins of 40 um, 290 hold no cell and 486 are
filled to 50 to 70%.

The ends are empty because little logic belongs there. Below x = 400 um
and above x = 2,800 um the band is filled to 3 to 27%, by the buffers'
read and write sides and the port registers. The channels' logic lies
from 481 to 1,189 um (chan_i) and from 2,078 to 2,786 um (chan_q), drawn
inward by the coefficient words and the read index that come from the
centre. The register file (x = 1,548 to 1,770 um), the ring node (1,769
to 1,995 um), the NCO, the loop filter and the lock monitor all lie in
the centre, near the loop and the coefficient store that they serve.
Timing-driven placement saw a worst slack of +0.75 ns and no negative
slack, so its net weights reached only the paths nearest that slack, the
memory reads. Their share in the clumps was not isolated.

The congestion does not sit in the clumps. The first global routes
overflow on 2,657 gcell edges by 9,108 tracks, which the router clears.
Of the overflow that remains after the pattern routes alone, 81% lies
100 to 200 um above the south edge, just over the coefficient macro row,
where the capture registers of the four memories and the channels'
product wires cross. The tightest area is there too (92% at x = 2,563 um).

One run lowered PLACE_DENSITY to 0.45, which is the fill of the free area
after the tree and the repairs (0.38) with room for cells that the later
stages add near the memories. Every other setting stayed as in R06. The
placer's own routability option was also tried at 0.60 and changed
nothing, because its route estimate stayed under its target (top 1% at
0.977), so it swelled no cell. Table 1 compares the two routed layouts.

Table 1. Density 0.60 against 0.45

============================================== =============== ===============
Figure                                         0.60 (R06)      0.45
============================================== =============== ===============
Placed wire length, HPWL (um)                  1,904,498       2,119,291
Empty 40 um bins, of 996                       290             92
Fill below x = 400 um, above x = 2,800 um      3 to 27%        17 to 44%
First global routes, overflow                  9,108 tracks    7,630 tracks
Pattern routes alone, overflowing edges        364             230
Global route, final overflow                   0               1 track
Tightest area                                  92%             88%
Global route wire length (um)                  2,858,145       3,111,019
Detailed route wire length (um)                2,151,848       2,369,815
Vias                                           288,023         286,141
Router violations                              0               0
Cells                                          38,114          38,319
Setup WNS, slow (ns)                           +1.134          +1.119
Hold WNS, slow (ns)                            +0.165          +0.140
Hold WNS, fast (ns)                            +0.070          +0.051
Power on the workload (mW)                     77.98           78.60
============================================== =============== ===============

The lower density spread the band evenly and took a sixth off the first
overflow and 4 points off the tightest area, where neither bound the
layout.
It lengthened the routed wires by 10%, which cost 0.6 mW of switching
and clock power, and it lost 19 ps of hold at the fast corner and 15 ps
of setup. The change is not kept, and PLACE_DENSITY stays at 0.60. The
clumps are the shortest wiring that the placer finds for a half-empty
band, and the crowding that matters lies at the coefficient macro pins,
which a uniform density does not address.

Not checked: one draw of the placer for each setting (the 10% in wire
length is far above the spread between seeds), sign-off on the 0.45
layout beyond its power, and any other density. The flow's place stage
now passes PLACE_SEED to the placer, which it did not before; at the
default seed of 1 the layout is unchanged.
