Floorplan note
==============

The chip is a 3,000 um die with a 2,298.24 um square core. The eight bank
macros stand in a pinwheel along the core edges with their pins towards the
centre, the four lanes stand in the corners of the interior with their ports
towards the hub, and the process monitor fills a 350 x 350 um keep-out at the
south-west corner. How the outlines were derived is in :doc:`plan`, and the pad
order is in :doc:`pads`.

.. image:: ../runs/images/ludwigite_final_4.png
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
routed database (run chip-4), at the slow corner, extracted with the kit's
rules and sign-off's cut resistances at nominal capacitance. Distances are
Manhattan distances from the lane's pins to the far end of the bank's pin
edge. The longest routed net at each lane's ports is given after the table.

==========  =============  =============  ================  ================
Lane, bank  Request (um)   Response (um)  Request slack     Response slack
==========  =============  =============  ================  ================
0, 0        1,413          2,059          3.812 ns          5.580 ns
0, 1        2,320          2,688          3.545 ns          5.823 ns
0, 2        2,949          3,189          4.098 ns          6.175 ns
0, 3        2,088          1,465          3.970 ns          5.941 ns
1, 0        1,914          2,688          3.796 ns          5.910 ns
1, 1        1,819          1,325          3.577 ns          5.914 ns
1, 2        2,448          2,559          4.111 ns          6.123 ns
1, 3        2,589          2,829          4.009 ns          6.058 ns
2, 0        2,392          2,503          4.128 ns          5.352 ns
2, 1        2,893          3,132          3.760 ns          5.636 ns
2, 2        1,971          2,744          4.167 ns          6.048 ns
2, 3        2,123          1,500          4.144 ns          6.013 ns
3, 0        2,893          3,132          3.850 ns          5.690 ns
3, 1        2,392          1,769          3.834 ns          5.715 ns
3, 2        1,470          2,115          4.282 ns          6.168 ns
3, 3        2,624          2,863          4.129 ns          5.737 ns
==========  =============  =============  ================  ================

====  ====================================  ============================
Lane  Longest request net                   Longest response net
====  ====================================  ============================
0     ``lane_req_payload[14]``, 1,068 um    ``rsp_data[61]``, 1,007 um
1     ``lane_req_payload[136]``, 1,153 um   ``rsp_data[139]``, 1,010 um
2     ``lane_req_payload[290]``, 818 um     ``rsp_data[343]``, 1,005 um
3     ``lane_req_label[35]``, 767 um        ``rsp_data[458]``, 994 um
====  ====================================  ============================

The longest paths are about 3.1 mm each way, against the 2.0 mm first
estimated, because any pinwheel puts one bank's far end in the corner opposite
a lane. A net itself is shorter, since the crossbar registers each request
and response in the hub. Every path has 3.5 ns or more of slack, and every
lane reads from every bank in 4 cycles on the final netlist, within the limit
of 6 (``make latency-chip``, run chip-4).
