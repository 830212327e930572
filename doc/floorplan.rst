Floorplan note
==============

The chip is a 3,000 um die with a 2,298.24 um square core. The eight bank
macros stand in a pinwheel along the core edges with their pins towards the
centre, and the three lanes, 651.84 um square, stand in three corners of the
interior. How the outlines were derived is in :doc:`plan`, and the pad order
is in :doc:`pads`. The picture and the figures below come from the final
database of run chip-17 (``runs/chip-17.rst``), which builds the present RTL.

.. image:: ../runs/images/chip-17_final.png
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
on ``7_final.odb`` of run chip-17, with the routes extracted by OpenRCX with
sign-off's cut resistances and the capacitance scaled by 1.12 for the slow
corner, as the flow scales it. The lanes are timed through their timing
views, without the flat corrections that the change rounds apply at the lane
pins.

==========  ========  ========  ========  ========  =========  =========
Lane, bank  Request   Response  Request   Response  Request    Response
            (um)      (um)      routed    routed    slack      slack
                                (um)      (um)      (ns)       (ns)
==========  ========  ========  ========  ========  =========  =========
0, 0        1,553     2,115     1,847     2,130     1.350      1.798
0, 1        2,180     2,744     3,125     2,062     0.689      1.509
0, 2        2,809     3,105     2,215     1,872     0.464      1.937
0, 3        2,089     1,438     1,850     1,917     0.213      2.393
1, 0        1,914     2,744     1,846     1,936     1.523      1.602
1, 1        1,819     1,437     3,270     2,162     0.563      1.642
1, 2        2,449     2,476     2,065     1,822     0.615      1.729
1, 3        2,449     2,745     1,972     1,908     0.291      2.179
2, 0        2,809     3,105     2,599     2,008     1.053      1.663
2, 1        2,449     1,798     3,909     2,267     0.407      1.526
2, 2        1,553     2,115     2,960     1,865     0.356      1.949
2, 3        2,540     2,836     2,388     1,828     0.233      2.792
==========  ========  ========  ========  ========  =========  =========

Every pair meets setup. The tightest are the requests into bank 3 on the
west column, from lane 0 (0.213 ns) and lane 2 (0.233 ns). The worst path
of the whole chip in func at the slow corner is not a lane-to-bank path but
bank 2's ``modify_forward`` register into its edge macro (+0.062 ns). The
worst hold path in func at the slow corner has +0.196 ns, on a bank 0 input
register to its edge macro. Hold is repaired at the fast corner, where the
final database timed flat with the lanes has +0.047 ns in both modes
(``make flat-timing``).

The longest paths, from lane 0 to the far end of bank 2 and from lane 2 to
the far end of bank 0, are about 2.8 mm for the request and 3.1 mm for the
response by distance, against the 2.0 mm first estimated, because any
pinwheel puts the far end of one bank in the corner opposite a lane. The
longest routed net at a lane's pins is ``lane_req_label[23]`` of lane 2,
1,007 um. An earlier version of this table (run chip-9) was timed without
the extraction and gave 4.1 ns or more of slack (DR-28).
