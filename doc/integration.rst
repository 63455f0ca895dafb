===========================================
Kortrijk-SPN integration notes
===========================================

Kortrijk-SPN is hardened once and abutted six times in a row, west to east.
Each instance takes the stream on its west edge and gives it to the next
instance on its east edge, with no routing and no retiming between them. The
port behaviour is given in the document *Kortrijk-SPN interface*.

1. Abutment
===========

The macro is 259.2 um wide and 129.6 um high. Each out_* pin lies at the
offset, layer and width of its in_* partner, so the east edge of one instance
meets the west edge of the next. Instances are placed unmirrored (R0), each
259.2 um east of the one before it. The stream pins are on M4 and M6.

The port budget is 350 ps on each side of the boundary, counted from the mean
clock arrival at the registers. An output register of one instance drives the
input register of the next through the two pin buffers and the short wires at
the boundary, so the pair meets setup and hold without retiming as long as
both instances see the clock at the same insertion delay, which the clock
tree limit of 350 ps at SS with 80 ps of skew provides.

2. Clock, reset and configuration
=================================

All six instances share one clock, clk, and one reset, rst_n, both on the south
edge of each instance at the same offset. The chip must deliver clk to the six
clk pins with matched delay, because abutted stream paths have no slack for a
clock offset between neighbours. rst_n must be held low for at least two
cycles and released in the same cycle at every instance.

Each instance adds a latency of 1,559 cycles, so a chain of six adds 9,354.
After a reset, the chain is configured by six packets with hop counts 0 to 5,
one for each instance, in any order before the first stripe. A packet with hop
count h configures the instance at position h, counted from 0 at the west end.

3. Power
========

The supply pins VDD and VSS are M9 straps over the whole height of the macro.
The M8 straps run the full width of the die at fixed offsets, so the grids of
abutted instances join on M8. The chip feeds the grid from its bumps on M9.

4. Scan
=======

Each instance has eight scan chains from scan_in[i] to scan_out[i] on its north
edge, with scan_en. The layout of run R2 holds 774, 774 and six times 773
flip-flops in its chains. Every scan flip-flop inverts, so chains 0 and 1
pass their input unchanged and chains 2 to 7 invert it. scan_out is low while
scan_en is low. A reset is needed after shift.

5. Views
========

The hand-off views are built by ``make views`` into build/views: the abstract
LEF, Liberty models at SS, TT and FF (each written with one corner loaded and
from constraints without a driving cell on the ports), the netlist with and
without supply pins, SPEF and SDC for each corner, and the GDS. In run R2 the
clock reaches the registers at 317 ps on average at SS and 194 ps at FF, and
two abutted instances met setup and hold on every boundary path at SS and FF,
both flat and with the Liberty models.

The Liberty models are optimistic for hold on the stream boundary. They carry
no on-chip variation on their setup and hold arcs, and their one clock-to-output
arc per output is made with the late pin capacitances, so in run R2 the
boundary hold read 31.6 ps better with the models than flat at SS and 19.2 ps
better at FF. The chip must
keep that margin on the boundary, or time it flat with the netlists and SPEF
as the project's abutment script does. The models also take an ideal input
slew, worth about 8 ps of setup at in_valid, and the port budgets count from
the mean register clock arrival (310 ps at SS, 190 ps at FF in R2), which a
Liberty model cannot express, so the chip adds that insertion delay itself.
