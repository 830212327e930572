Floorplan note
==============

The chip is a 3,000 um die with a 2,298.24 um square core. The eight bank
macros stand in a pinwheel along the core edges with their pins towards the
centre. The three lanes, 651.84 um square, stand in the north-west, north-east
and south-east corners of the interior with every port on the two edges that
face the hub, and the south-west quarter above the monitor keep-out holds the
camera capture and part of the hub. The cross between the lanes is 360 um
wide, and the strips between the lanes and the bank macros are about 126 um.
How the outlines were derived is in :doc:`plan`, and the pad order is in
:doc:`pads`.

.. image:: ../runs/images/ludwigite_final_6.png
   :width: 500

Lane-to-bank paths
------------------

Every lane-to-bank path is one registered hop each way, from the lane's request
register to the bank's input register and from the bank's read register to the
lane's response register, so each direction has a full cycle. The table gives
the Manhattan distance from the lane's ``req_`` and ``rsp_`` pins to the far
end of the bank's pin edge, and the slack of the worst path from the lane's
request pins into the bank and from the bank to the lane's response pins.

The figures come from ``scripts/lane_bank_paths.py`` on the chip's final
database ``7_final.odb`` of run chip-9, after the change rounds and the
electrical round, at the slow corner, extracted with the kit's rules and
sign-off's cut resistances at nominal capacitance. The longest routed net at each lane's ports is given
after the table.

==========  =============  =============  ================  ================
Lane, bank  Request (um)   Response (um)  Request slack     Response slack
==========  =============  =============  ================  ================
0, 0        1,553          2,115          4.827 ns          5.775 ns
0, 1        2,180          2,744          4.220 ns          5.712 ns
0, 2        2,809          3,105          4.373 ns          5.508 ns
0, 3        2,089          1,438          4.119 ns          5.727 ns
1, 0        1,914          2,744          4.671 ns          5.714 ns
1, 1        1,819          1,437          4.290 ns          5.386 ns
1, 2        2,449          2,476          4.453 ns          5.017 ns
1, 3        2,449          2,745          4.305 ns          5.705 ns
2, 0        2,809          3,105          4.566 ns          5.583 ns
2, 1        2,449          1,798          4.153 ns          5.702 ns
2, 2        1,553          2,115          4.241 ns          5.285 ns
2, 3        2,540          2,836          4.144 ns          5.878 ns
==========  =============  =============  ================  ================

====  ======================================  ============================
Lane  Longest request net                     Longest response net
====  ======================================  ============================
0     ``lane_req_valid[0]``, 312 um           ``net25350``, 725 um
1     ``lane_req_valid[1]``, 500 um           ``rsp_data[213]``, 230 um
2     ``lane_req_payload[269]``, 1,565 um     ``net25538``, 525 um
====  ======================================  ============================

The longest paths, from lane 0 to the far end of bank 2 and from lane 2 to the
far end of bank 0, are about 2.8 mm for the request and 3.1 mm for the
response, against the 2.0 mm first estimated, because any pinwheel puts one
bank's far end in the corner opposite a lane. A net itself is shorter, since
the crossbar registers each request and response in the hub. Every path has
4.1 ns or more of slack. The response nets are shorter than in run chip-6
because a buffer now stands beside the lane at each input whose slew was over
0.4 ns on placement estimates. Every lane reads from every bank in 4 cycles on the
final netlist of run chip-9, within the limit of 6 (``make latency-chip``).
