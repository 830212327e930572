chip-15: change rounds of chip-14 to the final database
=======================================================

Run chip-15 takes run chip-14's routed chip (``6_final.odb``, commit
9279783) through the change rounds, the electrical round, the GDS and
sign-off, with the round scripts of commit a8ee57c. It ran in chip-14's
build folder, where each stage's stamp holds the hash of its inputs, so the
stages up to the detailed route were kept and every round from 7_1 on ran
again. The chip flow runs at 12 threads.

Shift hold round
----------------

chip-14's shift hold round stopped in the incremental global route::

    [WARNING GRT-0304] Fail to restore routing segments from guides for net cam_data_i\[5\]. The following pins are not covered: pad_cam_data_5/p2c .
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

A copy of the round on chip-14's 7_2 database listed the new cells before
the global route, which then ran with congestion allowed. The hold repair
had put buffers on the nets from five ``cam_data`` pad cells, and the one
for ``cam_data[4]`` was legalized at x = 350.9 um, the core's west edge,
360 um south of its pad, in the one-gcell channel between the pads and the
block beside them. The global route then had one overflow on Metal2::

    new: hold29039 sg13g2_dlygate4sd3_1 350880 1587600 {cam_data_i\[4\]} - - net29038
    Metal2          618859           302            0.05%             0 /  1 /  1

The rounds now keep every net at a pad cell as it is, the core side
included (``keep_pad_nets`` in ``flow/top/eco_routes.tcl``), as they
already did for the port side. With that, the same copy put its 20 hold
buffers on the nets further along the camera chains, beside the capture
registers, and the global route had no overflow::

    Total          3491533           585            0.02%             0 /  0 /  0

Commit a8ee57c also checks each cell at the lanes' corners before giving it
back its size in a setup round, and keeps the repaired size where the worst
setup slack through it would fall below 0.05 ns. In this run it kept none,
so the rounds' results do not depend on it.

Change rounds
-------------

Each round's own figures (``reports/7_*_summary.txt``):

======================  =============================  =========  =======
Round                   Before, after                  Markers    Time
======================  =============================  =========  =======
7_1 setup, func slow    setup -0.729 to -0.727 ns,     0          2,734 s
                        hold -0.176 to +0.039 ns
7_2 hold, func fast     hold -0.087 to +0.031 ns       0          980 s
7_3 hold, shift         hold -0.469 to +0.051 ns,      0          491 s
                        setup +1.209 to +0.424 ns
7_4 setup, func slow    setup -0.736 to -0.384 ns      5          5,059 s
7_final electrical      setup -0.384 to +0.040 ns,     0          3,585 s
                        84 ``buf_1`` upsized
======================  =============================  =========  =======

7_1 and 7_2 match chip-14's figures exactly. The shift round's 20 hold
buffers sit on the camera capture chains, the camera FIFO's write pointer
and bank registers, and its route reached 0 markers in 4 passes.

The last setup round stopped at its 25-pass limit with 5 Metal2 shorts at
lane 1's hub corner, between crossbar nets and the two nets of bank 1's
forward string that run past that corner::

    violation type: Short
        srcs: net:u_core/u_xbar/net18712 net:u_core/u_bank1/net19663
        bbox = (1651.5800, 1657.5950) - (1651.7800, 1657.8850) on Layer Metal2

Setup at the slow corner was still set by bank 1's forward select
(``modify_forward`` to the engine's ``free_head[10]``, -0.384 ns), through
its string of ``buf_1`` cells.

Electrical round
----------------

The electrical round upsized one driver over its capacitance limit and 84
``buf_1`` cells on paths within 0.2 ns of failing to ``buf_4``, ten of them
on bank 1's forward string. Its route started at 1,448 markers, held 5 for
eight passes and reached 0 after 18 passes in all. The antenna round added 3
diodes and routed again to 0 markers::

    capacitance violators   1 before, 0 after
    buf_1 upsized           84
    before   func slow setup -0.384 ns, hold 0.123 ns
    after    func slow setup 0.040 ns, hold 0.123 ns

The worst path of the final database now goes from lane 2 into bank 3's
clock gate enable (+0.04 ns), and the next groups are ``cam_clk`` (+0.14 ns)
and ``desc_clk_div`` (+0.17 ns). Flat timing within the round puts one lane
pin just under zero (``u_core/u_lane2/req_valid``, -0.007 ns).

The GDS with seal ring and fill took 300 s.

.. image:: images/chip-15_final.png
   :width: 320
   :alt: chip-15 final database

The picture was written by ``scripts/layout_image.tcl`` from
``7_final.odb`` at 6 um a pixel, as the README's picture is.

Own checks
----------

The own checks ran on the final database beside the chip's sign-off
(``make signoff``, ``build/logs/own_checks.log``). The flat timing failure
ended its make line, so ``make flat-timing-bad``, ``clock-skew`` and
``clock-skew-bad`` ran after it by hand, and each bad case was caught.

======================  ==========================================================
Check                   Result
======================  ==========================================================
bank latency            4 cycles for every pair on the RTL and on the final
                        netlist (limit 6), every bad netlist caught
four-state reset        no control output unknown after reset, both bad cases
                        caught
scan shift              8 chains of 1,309 and 1,308 flip-flops, bit for bit on
                        the final netlist (the lane's chain of 1,237 too)
floorplan, crossings    0 failures, 55.0% flat; the four crossing bounds at
                        8.70 ns
flat timing             func setup -0.004 ns at slow on one endpoint, hold
                        +0.051 ns at fast, shift setup +10.935 ns
clock skew              clock slew at most 90 ps at typical; one register over
                        0.300 ns in each lane port group at slow in func
pad list, GDS merge,    pass; the pad list is now read from ``7_final.odb``
views
======================  ==========================================================

Flat timing misses on the request from lane 2 into bank 3's clock gate
enable, the path that the flow's own timing through the lane's view puts at
+0.040 ns::

    mode   corner           setup ns  TNS ns  endpoints  hold ns  TNS ns  endpoints
    func   slow_1p08V_125C  -0.004    -0.004  1          +0.123   0.000   0
    func   fast_1p32V_m40C  +3.171    0.000   0          +0.051   0.000   0
    fail func slow_1p08V_125C: setup slack -0.004 ns, 1 endpoints

Clock skew at the slow corner in func, where each lane's group holds the
same register of the register file, far from the lanes::

    fail func slow_1p08V_125C: lane1 clk_core port registers, 1 more than their limit from the mean 3.003 ns, worst +0.419 ns at u_core/u_regs/label_overflow[2]$_DFF_PN0_/CLK

The shift pad group, which missed by 0.141 ns in chip-12, is now held
(+0.775 ns against 0.800 ns).

Sign-off
--------

The lane's sign-off ran again on the same lane and gave the same result as
chip-14 (SIGNOFF OPEN, 28 passed, mutants open at 25 of 30). The chip's
sign-off (``signoff run signoff/ludwigite.toml -j 8``) ran on the final GDS
beside the own checks. When this record was written 26 groups had passed and
``electrical`` had failed, and ``drc`` was still running (about 2.5 hours in
runs chip-8 and chip-9), so the run's verdict, ``drc`` with the Pad.fR
``tool:`` row, ``levels`` and ``record`` are not recorded here. Some of its
groups::

    PASS  slack        42 of 42 items passed, 146 s
    FAIL  electrical   17 of 19 items passed, 142 s
            fail slew/func/slow_1p08V_125C: 5 pins over; worst u_core/lane_input_11127247/A 2.669 ns (at most 2.507), u_core/u_xbar/_5032_/Y 2.652 ns (at most 2.507)
    PASS  ir           2 of 2 items passed, 665 s
    PASS  routing      6 of 6 items passed, 690 s
    PASS  mutants      2 of 2 items passed, 1460 s
    PASS  lvs          21 of 21 items passed, 1471 s

The five pins are the outputs of three crossbar ``nand2_1`` at lane 1's hub
corner and two of the lane 0 input buffers that they drive about 1 mm away
(``rsp_data[54]``, ``[32]`` and ``[59]``, 0.27 to 0.29 pF of wire). The
change rounds give the cells at that corner back their size, and the
electrical round looked only at capacitance. Commit 3e1fc3c adds the slew
violators' drivers to the electrical round's upsizing. On a copy of this
run's final database with its routed parasitics the step upsized the three
gates to ``nand2_2`` and left no pin over its limit.

Partial DRC output
------------------

The ``drc`` check had not ended when this record was written, but five of
its decks had written their marker files in ``build/signoff/ludwigite/drc``.
The back-end deck holds the 847 Pad.fR markers of the ``tool:`` row, and
one extra deck holds 829 minimum-area markers, all inside the three lanes
(M2.d 691, M3.d 134, M4.d 4, at most 0.144 um2)::

    M2.d  lane 0: 255  lane 1: 232  lane 2: 204
    M3.d  lane 0: 57   lane 1: 36   lane 2: 41

Each marker is a short wire end of a lane route, such as a 0.20 by 0.57 um
piece of Metal2 at (1966.46, 1958.31) in lane 1. In the lane's own GDS the
same piece overlaps the Metal2 of a ``VIA_Via1_YY`` cell and meets the rule,
and the lane's own sign-off passes ``drc`` with no marker. The layout that
the command checks (``checked.gds``, which it builds from ``7_final.gds``
and the lane GDS) holds no Via1 or Via2 shape inside the lanes: a 100 um
window of lane 1 has 0 Via1 shapes there and 1,942 in ``7_final.gds``, while
a window of the hub has 1,120 in both. So the markers come from via cells
missing in the command's merged layout, and the cause inside the command was
not found. They stand in a ``tool:`` row, and the lane's own ``drc`` pass
stands in for them. Run chip-9's sign-off did not report them.

What is open
------------

- ``drc`` of this GDS and the verdict of the sign-off run, and the
  minimum-area markers of the command's merged layout. The ``record``
  check will compare the figures with ``runs/signoff.csv``, whose chip rows
  are still run chip-9's.
- The five slew pins, repaired by the electrical round of commit 3e1fc3c.
  That commit also corrects a comment in ``flow/top/eco.tcl``, so the next
  build repeats every change round (about 3.6 hours at 12 threads here).
- Flat setup -0.004 ns on lane 2's request into bank 3's clock gate enable.
- Clock skew of one register file register in each lane port group at the
  slow corner in func.
