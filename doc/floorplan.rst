Floorplan note
==============

The chip is a 3,000 um die with a 2,298.24 um square core. The eight bank
macros stand in a pinwheel along the core edges with their pins towards the
centre, the four lanes stand in the corners of the interior with their ports
towards the hub, and the process monitor fills a 350 x 350 um keep-out at the
south-west corner. How the outlines were derived is in :doc:`plan`, and the pad
order is in :doc:`pads`.

.. image:: ../runs/images/ludwigite_grt_1.png
   :width: 500

Lane-to-bank paths
------------------

Every lane-to-bank path is one registered hop each way, from the lane's request
register to the bank's input register and from the bank's read register to the
lane's response register, so each direction has a full cycle. The table gives
the Manhattan distance from the lane's ``req_`` and ``rsp_`` pins to the far
end of the bank's pin edge, and the slack of the worst path from the lane's
request pins into the bank and from the bank to the lane's response pins.

The figures come from ``scripts/lane_bank_paths.py`` on the chip's database
at global route (run chip-1), at the slow corner with global-route parasitics.
They are estimates: the chip is not routed yet, so routed lengths and extracted
slacks are still to come.

==========  =============  =============  ================  ================
Lane, bank  Request (um)   Response (um)  Request slack     Response slack
==========  =============  =============  ================  ================
0, 0        1,413          2,059          0.489 ns          2.814 ns
0, 1        2,320          2,688          0.540 ns          2.735 ns
0, 2        2,949          3,189          1.225 ns          3.121 ns
0, 3        2,088          1,465          1.702 ns          2.882 ns
1, 0        1,914          2,688          0.654 ns          3.007 ns
1, 1        1,819          1,325          0.585 ns          3.406 ns
1, 2        2,448          2,559          1.243 ns          3.572 ns
1, 3        2,589          2,829          1.787 ns          2.942 ns
2, 0        2,392          2,503          0.904 ns          2.953 ns
2, 1        2,893          3,132          0.782 ns          3.097 ns
2, 2        1,971          2,744          1.549 ns          3.484 ns
2, 3        2,123          1,500          2.227 ns          3.059 ns
3, 0        2,893          3,132          0.904 ns          3.179 ns
3, 1        2,392          1,769          0.794 ns          3.519 ns
3, 2        1,470          2,115          1.781 ns          3.335 ns
3, 3        2,624          2,863          1.964 ns          3.189 ns
==========  =============  =============  ================  ================

The longest paths are about 3.1 mm each way, against the 2.0 mm first
estimated, because any pinwheel puts one bank's far end in the corner opposite
a lane. The request slack is 0.5 to 2.2 ns rather than the 5 ns estimated,
because a request ends at the bank's clock-gate enable as well as at its input
register, and the gate is clocked early, at about 1.96 ns against 3.6 ns for
the bank's registers. Every path still returns a read in 4 cycles, within the
limit of 6 (``make latency`` on the RTL).
