Top power grid: M7 straps on free tracks
========================================

The top's grid joins the M8 and M9 mesh to the tiles' M6 pins through M7,
on the two of every three M7 tracks that the GPU leaves free. The first three
arrangements were tried on a floorplan of the top with a stand-in tile of the
right ports and did not build. The fourth builds on the placed tile's abstract
(run tile-3) and is the one in ``flow/scripts/top_pdn.tcl``.

First arrangement
-----------------

VDD and VSS straps of 0.032 um on the two adjacent free tracks (0.032 um
apart). pdngen created every VDD strap (100) but no VSS strap of the core
grid, so the tiles' VSS pins stayed open and the stage stopped::

    [WARNING PSM-0039] Unconnected instance tile_c0_r0/VSS at location (35.748um, 132.980um).
    [ERROR PSM-0069] Check connectivity failed on VSS.

With ``-starts_with GROUND`` the count was the same, so the second strap of a
pair is dropped whichever net it carries. The likely cause is M7's spacing for
long parallel runs, which two straps on adjacent tracks cannot meet.

Second arrangement
------------------

VDD and VSS each on the first free track after a reserved one, 1.344 um apart
(``-nets`` on two ``add_pdn_stripe`` lines). pdngen then stopped in its
channel repair, on the M6 straps in the 5.4 um channels between tile columns::

    [WARNING PDN-0178] Remaining channel (131.8640, 350.9880) - (139.2160, 425.9160) on M6 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

Open
----

The next step was to keep the strip grid's M5 and M6 straps out of the
channels (the channels hold no cells but clock buffers), or to give the
channels straps of their own that reach M7.

Third arrangement
-----------------

The second arrangement with the channels emptied: rows cut 2.6 um around
every macro, and the tiles' macro grid given a halo of half a channel, so
that the strip's M5 and M6 straps stay out of the channels. pdngen then
reported the whole strip as a remaining channel::

    [WARNING PDN-0178] Remaining channel (2.1600, 2.1510) - (269.1360, 96.8040) on M6 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

So no M6 strap of the strip reaches M7 at all. M7 allows only the widths
0.032, 0.16, 0.288 um and up, and a strap on one free track can only be 0.032
um wide. The V6 cut is 0.032 um with 0.011 um of enclosure at its ends, which
the 0.032 um strap can give only along its length. pdngen apparently does not
make that via, and in the first arrangement VDD reached the tiles through
other paths. The next attempt is to build the M6 to M7 vias with an explicit
via rule (``add_pdn_connect -fixed_vias``), since a wider M7 strap cannot fit
between two reserved tracks (0.096 um of room, against the next legal width of
0.16 um). The third arrangement was not kept, because it also removed the rows
that the clock buffers need in the channels.

Fourth arrangement
------------------

Two faults stopped the earlier arrangements, and neither was the via rule.

The script computed the M7 offset as the track's centre less half the strap
width, but ``add_pdn_stripe -offset`` places the strap's centre line. Every M7
strap therefore stood half a track (0.032 um) west of a free track, 0.016 um
from the reserved track beside it. This is the likely cause of the VSS straps
lost in the first two arrangements. With the offset on the track's centre, the
VDD strap is on track 37 (x = 2.384 um) and the VSS strap 21 tracks further
east, both on free tracks, and the pitch of 2.688 um is 42 tracks, a multiple
of the reservation step.

Even with the straps on free tracks, pdngen left M7 out of several channels
between tile columns while the reservation was in place, and stopped again::

    [WARNING PDN-0178] Remaining channel (258.2240, 91.1160) - (265.3600, 464.3880) on M6 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

With the same straps and no obstructions, the grid built at once, so pdngen
keeps its straps further from an obstruction than M7's spacing of 0.032 um.
The power stage therefore takes the M7 obstructions off, runs ``pdngen``, and
puts the same 2,727 obstructions back before it checks and writes the
database. The straps' offsets alone keep them on free tracks, and the
floorplan check holds that.

The grid then built with no change to the via rules. The M6 to M7 vias are
the generated ones (0.032 um cuts at a pitch of 0.078 um, one column on each
strap crossing).

=========================  ==================  ==================
Item                       Second arrangement  Fourth arrangement
=========================  ==================  ==================
M7 strap centre            track + 0.5         on track 37 + 42 k
Distance to reserved track 0.016 um            0.032 um
Reservation in ``pdngen``  in place            lifted, restored
Result                     PDN-0179            built, connected
=========================  ==================  ==================

Some lines of the log (run on the synthesized netlist with the tile-3
views)::

    Power: 2727 M7 reservations restored
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.
    Power: every supply pin is connected

The grid holds 194 VDD and 193 VSS straps on M7, each 0.032 um wide and
826 um long, about 30,000 M6 to M7 vias and 8,100 M7 to M8 vias a net, and
42 M8 and 26 M9 straps a net. A separate measurement of every
M7 shape of the top, straps and via pads alike, against the obstructions
found 76,692 shapes, every one 0.032 or 0.033 um from the nearest reserved
track and none on one. ``pdngen`` takes about four minutes.

pdngen removes 28 groups of seven M2 to M5 vias on VDD at y = 88.835 um, where
the strip's top rail meets the soft blockage over the array (PDN-0195). VDD
stays connected there. The grid's drop has not been analysed, because the
platform gives M8 and M9 no resistance, and the V6 spacing of the deck
(0.045 um) has not been checked on the layout.
