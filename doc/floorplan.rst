Floorplan note
==============

The chip is a 3,000 um die with a 2,298.24 um square core. The eight bank
macros stand in a pinwheel along the core edges with their pins towards the
centre, and the three lanes, 651.84 um square, stand in three corners of the
interior. How the outlines were derived is in :doc:`plan`, and the pad order
is in :doc:`pads`. The picture and the figures below come from the final
database of run chip-16 (``runs/chip-16.rst``), which builds the present RTL.

.. image:: ../runs/images/chip-16_final.png
   :width: 500

Macros, channels, grid and pins
-------------------------------

The data flow sets the plan. Mask bytes enter from the camera pads on the
west side, the lanes label them, every lane reaches every bank through the
hub, and descriptors leave from the formatter beside the east pads. The
banks therefore stand at the core edges, where each is equally far from the
hub, and the lanes stand between the banks and the hub.

The eight bank macros form a pinwheel along the core edges, with their pins
towards the centre, so that no crossbar wire crosses a macro. Bank 0 is a row
of two R0 macros along the north edge and bank 2 a row of two MX macros along
the south edge. Banks 1 and 3 are columns of two macros, R270 on the east
edge and R90 on the west edge, and the west column starts above the monitor
keep-out. A 100 um gap between the two macros of each bank carries pad nets
and the clock trunk, and soft blockages keep the placer out of it. Each bank
controller lies in the strip along its macros' pin edge, with its read
registers beside the SRAM data pins, because the SRAM's clock-to-output
leaves less than 2 ns of the cycle at the slow corner.

The lanes stand in the north-west, north-east and south-east corners of the
interior, with their line buffers on their outer edges and every port on the
two edges that face the hub. The south-west quarter above the keep-out holds
the camera capture and part of the hub. The cross between the lanes is
360 um wide, and the strips between the lanes and the bank macros are about
126 um. Each strip carries its bank controller and every SRAM pin net of its
row or column past the lanes. At 86 um the strips beside the east column
overflowed at global route.

The core ring is on TopMetal1 and TopMetal2, fed from the core supply pads
on all four sides, and a mesh of vertical TopMetal1 and horizontal
TopMetal2 straps covers the core. The TopMetal1 straps stand 15 um from the
lanes' hub-facing edges, and no rail via stack is drawn within 100 um of a
lane's hub corner, because the routes of the hub turn into the bank arms
there (run chip-12). The lanes take their supply from TopMetal2 on their
TopMetal1 pins. Only TopMetal1 and TopMetal2 cross the monitor keep-out.

Lane-to-bank paths
------------------

Every lane-to-bank path is one registered hop each way, from the lane's
request register to the bank's input register and from the bank's read
register to the lane's response register, so each direction has a full
cycle. The table gives the Manhattan distance from the lane's ``req_`` and
``rsp_`` pins to the far end of the bank's pin edge, the routed length of the
nets on the worst path in each direction, and that path's slack at the slow
corner. The routed length counts the whole wire of each net, branches to
other loads included.

The figures come from ``make floorplan-paths`` (``scripts/lane_bank_paths.py``)
on ``7_final.odb`` of run chip-16, with the routes extracted by OpenRCX with
sign-off's cut resistances and the capacitance scaled by 1.12 for the slow
corner, as the flow scales it. The lanes are timed through their timing
views, without the flat corrections that the change rounds apply at the lane
pins.

==========  ========  ========  ========  ========  =========  =========
Lane, bank  Request   Response  Request   Response  Request    Response
            (um)      (um)      routed    routed    slack      slack
                                (um)      (um)      (ns)       (ns)
==========  ========  ========  ========  ========  =========  =========
0, 0        1,553     2,115     3,349     2,391     0.916      2.025
0, 1        2,180     2,744     2,902     1,560     0.609      2.612
0, 2        2,809     3,105     2,686     2,204     1.024      1.613
0, 3        2,089     1,438     1,996     2,021     0.346      2.093
1, 0        1,914     2,744     3,384     1,957     1.310      1.951
1, 1        1,819     1,437     3,024     1,576     0.549      2.038
1, 2        2,449     2,476     2,442     2,131     1.246      1.740
1, 3        2,449     2,745     2,088     1,721     0.449      1.596
2, 0        2,809     3,105     4,251     2,115     0.571      1.728
2, 1        2,449     1,798     3,654     1,774     0.659      2.430
2, 2        1,553     2,115     3,339     2,320     1.169      1.738
2, 3        2,540     2,836     2,810     1,797     0.358      2.184
==========  ========  ========  ========  ========  =========  =========

Every pair meets setup. The tightest are the requests into bank 3 on the
west column, from lane 0 (0.346 ns) and lane 2 (0.358 ns). The worst path
of the whole chip in func at the slow corner is not a lane-to-bank path but
the east port's ``desc_ready`` into the formatter's shift register
(+0.064 ns). The worst hold path in func at the slow corner has +0.175 ns,
on a bank 3 input register to its edge macro. Hold is repaired at the fast
corner, where the final database timed flat with the lanes has +0.039 ns
(``make flat-timing``).

The longest paths, from lane 0 to the far end of bank 2 and from lane 2 to
the far end of bank 0, are about 2.8 mm for the request and 3.1 mm for the
response by distance, against the 2.0 mm first estimated, because any
pinwheel puts the far end of one bank in the corner opposite a lane. The
longest routed net at a lane's pins is ``lane_req_payload[280]`` of lane 2,
1,159 um. An earlier version of this table (run chip-9) was timed without
the extraction and gave 4.1 ns or more of slack (DR-28).
