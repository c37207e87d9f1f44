Top power grid: M7 straps on free tracks
========================================

The top's grid joins the M8 and M9 mesh to the tiles' M6 pins through M7,
on the two of every three M7 tracks that the GPU leaves free. It was tried on
a floorplan of the top with a stand-in tile of the right ports. It does not
build yet.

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

The second arrangement stands in ``flow/scripts/top_pdn.tcl``. The next step
is to keep the strip grid's M5 and M6 straps out of the channels (the channels
hold no cells but clock buffers), or to give the channels straps of their own
that reach M7. Neither was run. ``make top-pdn`` fails on this until then, and
``check_supplies`` stops the stage on any open supply, as it should.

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
