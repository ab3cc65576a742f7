Floorplan for 53% utilization
=============================

These runs took the signoff-2 netlist (commit 4854963, before the functional
clock gates) through the new floorplan to the ECO stage, with the same flow
otherwise, at 4 threads to global route and 8 from there. The core is sized
from the routed cell area: synthesis gave 877,667 um2 of cells and the ECO
stage of signoff-2 1,165,202 um2, a growth of 1.33, so the core is 2,298 um a
side and the die 2,980 um (8.88 mm2, goal 9.0 mm2).

The old arrangement on the larger core
--------------------------------------

With the macros at their old offsets (moment SRAMs in a column 40 um east of
the maps), the first global route had 273 congested gcell edges and setup
read -1.33 ns. The congestion report put the edges in a band at 1,000 to
1,200 um height across the map and moment columns, and the nets on them were
the correction unit's map nets and the moment, readout and collar nets of
the upper moment pair. Counting on the placed database the nets that leave
each channel between facing macros gave:

.. list-table::
   :header-rows: 1

   * - Channel
     - Height (um)
     - Leaving nets
     - Open ends
   * - map0 / map1
     - 132
     - 329
     - 0 (core edge, moment column at 40 um)
   * - map2 / map3
     - 132
     - 317
     - 0
   * - moment0 / moment1
     - 112
     - 593
     - 1
   * - moment2 / moment3
     - 108
     - 755
     - 1

Metal3 and Metal5 run along a channel at 0.42 um pitch, so with the layer
adjustments of 0.3 and 0.15 a channel passes about 3.7 nets per um of height
through each open end. The moment channels needed 160 and 204 um through
their one open end, and the map channels had none: their nets could only
climb the 40 um gap between the columns.

The new arrangement
-------------------

The moment pairs moved to the east side with a 120 um strip of rows beyond
them, so both ends of their channels open onto rows, and the maps' east ends
open onto the core. Channels are 160 um (maps) and 210 um (moments), the gap
between the pairs of a column is 40 um (no rows after the halos), and the
label RAM sits flush with the east end of the line buffer so that the lower
map channel opens onto rows. ``make check`` now checks each channel against
its leaving nets and open ends; it fails the four channels above on the old
arrangement.

.. list-table:: Global route, signoff-2 netlist
   :header-rows: 1

   * - Run
     - Congested edges (first route)
     - Edges over the adjusted capacity
     - Setup at global route (ns)
   * - old arrangement, 2,298 um core, no adjustment
     - 273
     - not read
     - -1.330
   * - east moments, first try
     - 81
     - 106 (over by 134 tracks)
     - +0.479 first route, +0.581 after repair
   * - east moments, label RAM moved, 40 um pair gaps
     - 3
     - 3 (over by 4 tracks)
     - +0.551

The first try left the congestion at the east mouth of the map column: in
the 60 um gap between the map pairs, where a strip of rows had taken cells
whose nets had only one way out, and at the lower map channel, whose mouth
faced the label RAM 60 um away.

The last arrangement routed with 0 router, antenna and wiring violations,
and after the ECO stage the flow read setup +0.460 ns and hold +0.184 ns on
its own extraction. ``make check-area`` there read 52.7% utilization and hold
buffers 5.91% of the cell area (8,079 cells).

Not done
--------

The three remaining edges (vertical, 1,900 to 2,020 um east and 470 um high
in the core, over by 4 tracks in all) were not chased. The new floorplan has
not been through the whole sign-off, nor with the functional clock gates:
the utilization and every sign-off figure in the README still come from
signoff-2 on the old floorplan.
