R29: routing demand of release 3.1's passages
=============================================

Release 4.0 keeps release 3.0's macro arrangement in a 2:1 die of about
3.37 mm\ :sup:`2`. Nothing routes upright across a bank, so every vertical
wire between the packer band and the rows above and below the banks goes
through the gap between the shadow column and the west banks, the channel
between the banks of each row, or the east strip. Before the first layout
of release 4.0, ``make floorplan-demand-3.1`` (``scripts/floorplan_demand.tcl``)
measured release 3.1's routed DEF (commit 7b14882, run R27's layout) at a
horizontal cut through the middle of each bank row. It counts the routed
wire segments that cross the cut on each vertical layer, the tracks of
each layer in the passage, and the nets that cross, sorted by what they
connect.

Passages
--------

==========================  ==========  ===================  ===================  ====
Passage (release 3.1)       Width (um)  Metal2 wires/tracks  Metal4 wires/tracks  Nets
==========================  ==========  ===================  ===================  ====
gap, upper bank row         40.6        55 / 84 (65%)        79 / 84 (94%)        134
gap, lower bank row         40.6        62 / 84 (74%)        85 / 84 (101%)       147
channel, upper bank row     59.8        28 / 124 (23%)       59 / 124 (48%)       85
channel, lower bank row     59.8        5 / 124 (4%)         22 / 124 (18%)       27
east strip, upper bank row  454.8       149 / 947 (16%)      288 / 947 (30%)      416
east strip, lower bank row  454.8       152 / 947 (16%)      299 / 947 (32%)      435
==========================  ==========  ===================  ===================  ====

The gap is the tight passage. Its Metal4 is full on both sides of the
band, and almost all of its nets are the channels' own logic (the capture
and dedup pipelines between the centre band and the compare channels),
not the register port, whose nets never cross a bank row. A segment count
above the track count comes from the router placing upper-layer wires off
the track grid. The channel carries at most 85 nets, mostly the register
block's and the packer's, and has room. The east strip carries the drain
FIFO, its clock and reset trees and the lanes. Widths include the halos,
and the strip is measured to the die's edge.

Regions
-------

===========================================  ===========  ==========  =======
Region (release 3.1)                         Cells (um2)  Rows (um2)  Density
===========================================  ===========  ==========  =======
packer band                                  205,464      400,344     51.3%
rows above the upper banks                   37,697       400,270     9.4%
rows below the lower banks                   32,436       400,271     8.1%
east strip beside and above the upper banks  84,526       253,538     33.3%
east strip beside the band                   23,071       112,375     20.5%
east strip beside and below the lower banks  89,073       253,555     35.1%
===========================================  ===========  ==========  =======

The band holds 205,464 um\ :sup:`2` of cells at 51.3% in its 253 um, so
release 4.0 keeps the band's height: at 200 um it would be at 65%, the
floorplan check's limit. The rows above and below the banks are nearly
empty on release 3.1, so release 4.0's 156 um of rows there can take the
drain FIFO's blocks and the logic that the smaller strip pushes out.

What this decided
-----------------

The first layouts of release 4.0 kept the 40 um gap and the 60 um channel
(run R30). The gap's demand on release 3.1 already filled its Metal4, and
on release 4.0 the lower banks' corner moved beside the mouth of compare
channel 1, so the gap was widened to 80 um (167 tracks a layer) and the
channel narrowed to 40 um (83 tracks), which its 85 nets fit on two
layers. The east strip keeps the rest, 102 um.

The script fails on a DEF that it cannot read::

   DEMAND_DEF=build/rpl32lp/flow/missing.def ... scripts/floorplan_demand.tcl
   ERROR  build/rpl32lp/flow/missing.def cannot be read

Its own misses for a layout without banks or with a passage of zero width
were not seen to fire: the DEF read fails first when the bank's LEF is
missing.
