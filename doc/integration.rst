Ludwigite-OSU integration notes
===============================

Ludwigite-OSU is a 3,000 um square die in IHP SG13G2 with 60 pads, 15 on each
side. The camera enters on the west side, descriptors leave on the east side
with a forwarded clock, and the core clock, reset, test controls and SPI port
are on the north side. The south side carries most of the supply pads and the
two pins of the process monitor, a block without layout in the south-west
corner of the core. Each figure below names the run record in ``runs/`` or
the file that it comes from. The port functions, the
SPI frame and the register map are in :doc:`interface`, and the pad order,
cells and positions in :doc:`pads`.

Supplies
--------

Of the 60 pads, 26 are supply pads (:doc:`pads`).

=====  ===  ===  =====  =====  =====
Side   VDD  VSS  IOVDD  IOVSS  Total
=====  ===  ===  =====  =====  =====
west   1    1    1      1      4
south  3    4    3      3      13
east   1    1    1      1      4
north  2    1    1      1      5
all    7    7    6      6      26
=====  ===  ===  =====  =====  =====

The core supply is 1.2 V and the pad supply 3.3 V. Sign-off times the chip at
1.08 V core and 3.0 V pad supply at 125 C, 1.2 V and 3.3 V at 25 C, and
1.32 V and 3.6 V at -40 C (the corners of ``signoff/ludwigite.toml``). A core
ring on TopMetal1 and TopMetal2 takes VDD and VSS from the core supply pads on
all four sides, and a TopMetal1 and TopMetal2 mesh covers the core
(``flow/top/pdn.tcl``).

The static IR drop allowed per rail is 3%, split as 1% inside the lane and 2%
at the top. The sign-off of each level checks its share
(``signoff/lw_lane.limits.toml`` and ``signoff/ludwigite.limits.toml``).

=========  =====  ===================================  ==========================================
Level      Limit  Measured                             Source
=========  =====  ===================================  ==========================================
lane       1%     VDD 0.025% (0.296 mV),               lane sign-off of run chip-11, check ``ir``
                  VSS 0.016% (0.19 mV)
chip top   2%     VDD 1.67% (20.1 mV),                 sign-off of run chip-17, check ``ir``
                  VSS 0.57% (6.86 mV)
=========  =====  ===================================  ==========================================

The lane figure is static, with ideal supplies at the TopMetal1 supply pins
of the lane and the 3.19 mW that the lane sign-off finds on the testbench
workload at the typical corner. Sign-off of the chip in run chip-17 gives
78.9 mW on the same workload (``runs/signoff.csv``). The lane timing views
carry no power tables, and whether that figure includes the power of the
lanes was not checked.

Clocks
------

The chip takes three clocks and forwards one. Pads are numbered in bonding
order as in :doc:`pads`.

============  ===========================  ==========================  ==========================
Clock         Source                       func                        shift
============  ===========================  ==========================  ==========================
clk_core      pad 55, north                8.70 ns (115 MHz)           40.0 ns (25 MHz)
cam_clk       pad 8, west                  10.0 ns (100 MHz)           not used
spi_sclk      pad 50, north                100 ns or more (10 MHz)     not used
desc_clk_div  clk_core divided by 2        17.40 ns (57.5 MHz),        clk_core
                                           duty cycle 25%
desc_clk      desc_clk_div on pad 38,      17.40 ns (57.5 MHz)         clk_core
              east
============  ===========================  ==========================  ==========================

``cam_clk`` and ``spi_sclk`` are asynchronous to ``clk_core`` and to each
other. The periods are those of ``constraints/ludwigite_func.sdc`` and
``constraints/ludwigite_shift.sdc``.

``desc_clk_div`` is made from ``clk_core`` by a divider register and a clock
gate (``rtl/lw_clock.sv``). It rises on alternate rising edges of
``clk_core`` and is high for half a core period. ``desc_clk`` is the same
clock on the east pad, and the descriptor port is timed against ``desc_clk``
at the pin. The gate is closed while the register block is in reset, that is
while ``rst_n`` is low and for two ``clk_core`` cycles after it rises, and
``desc_clk`` is then low. ``desc_clk`` first rises at the fourth rising edge
of ``clk_core`` after ``rst_n`` rises, and the east port leaves reset at the
second rising edge of ``desc_clk_div``.

In shift, ``test_mode`` switches the camera and SPI domains to ``clk_core``
through two clock multiplexers and opens all clock gates, including the gate
of the divider. All domains and ``desc_clk`` then run on ``clk_core``.

Board timing
------------

The clocked delays below are outside the chip, against the named clock at
its pin. An input delay gives the time after the clock edge within which the
board changes the input (maximum) and for which it holds the old value
(minimum). An output delay gives what the receiver needs before the next clock
edge (maximum) and after it (minimum).

Func mode
~~~~~~~~~

The func budgets are those of ``constraints/ludwigite_func.sdc``.

================================  ====  ===========  ========  ========  ================================
Port                              Dir.  Clock        Min (ns)  Max (ns)  Note
================================  ====  ===========  ========  ========  ================================
cam_data[7:0], cam_valid,         in    cam_clk      1.0       4.5
cam_line_start
desc_data[7:0], desc_valid        out   desc_clk     0.0       7.8
desc_ready                        in    desc_clk     0.0       7.8
spi_cs_n, spi_mosi                in    spi_sclk     0.0       40.0
spi_miso                          out   spi_sclk     0.0       45.0
status, irq                       out   none                   20.0      bound inside the chip,
                                                                         synchronized on the board
rst_n                             in    none                   8.70      bound inside the chip, no hold
                                                                         check
test_mode, scan_en                in    none                             held at 0
mon_en, mon_out                   in,   none                             not timed
                                  out
================================  ====  ===========  ========  ========  ================================

Sign-off of run chip-9 meets all budgets at the three corners. The worst
setup slack in func is +0.296 ns at the slow corner, on the ``desc_ready``
input, and the worst hold slack +0.062 ns at the fast corner.

The chip's Liberty views (``make views``) time the descriptor port from
``clk_core``, because the timing model relates arcs only to clocks defined on
ports. ``desc_clk`` and the descriptor outputs have clock-to-output arcs from
the rising edge of ``clk_core``, and ``desc_ready`` has setup and hold arcs
against it. The views do not show that only every second edge launches, so a
board timer that reads them must define ``desc_clk`` as a clock generated from
``clk_core`` with edges 1, 2 and 5, as ``constraints/ludwigite_func.sdc``
defines ``desc_clk_div``.

Shift mode
~~~~~~~~~~

The shift budgets are those of ``constraints/ludwigite_shift.sdc``, in which
``clk_core`` is the only clock.

================================  ====  ===========  ========  ========  ================================
Port                              Dir.  Clock        Min (ns)  Max (ns)  Note
================================  ====  ===========  ========  ========  ================================
scan_en, cam_data[7:0],           in    clk_core     0.0       10.0      ``cam_data`` carries the scan
cam_valid, cam_line_start,                                               inputs
spi_cs_n, spi_mosi, rst_n
desc_data[7:0], desc_valid,       out   clk_core     0.0       10.0      ``desc_data`` carries the scan
spi_miso                                                                 outputs
test_mode                         in    none                             held at 1
desc_ready                        in    none                             held at 1
status, irq                       out   none                   20.0      bound inside the chip
cam_clk, spi_sclk                 in    none                             not used
mon_en, mon_out                   in,   none                             not timed
                                  out
================================  ====  ===========  ========  ========  ================================

Sign-off of run chip-9 gives +20.826 ns of setup slack in shift at the slow
corner and +0.062 ns of hold slack at the fast corner.

Drive and load
~~~~~~~~~~~~~~

In both modes each input is taken as driven by an ``sg13g2_buf_4``, and each
output carries 10 pF. Inputs use the ``sg13g2_IOPadIn`` cell of the PDK, and
outputs use ``sg13g2_IOPadOut16mA``. The 10 pF load is above the Liberty
capacitance limit of the output pad cell but inside its delay tables, and
sign-off accepts it on those terms (``signoff/ludwigite.toml``). A heavier
board load is not timed.

Reset
-----

``rst_n`` is asserted asynchronously. Five two-stage synchronizers
(``rtl/lw_reset_sync.sv``) release the domains, each on the clock of its
domain, at the second rising edge after its reset input rises. A domain
therefore leaves reset only while its clock runs, which for the camera domain
is ``cam_clk``.

================  ============  ==============================  ==========================================
Synchronizer      Clock         Reset input                     Releases
================  ============  ==============================  ==========================================
u_regs_reset      clk_core      rst_n                           registers, core side of the SPI port,
                                                                descriptor clock divider
u_core_reset      clk_core      rst_n, core_reset               lanes, crossbar, banks, engine, curvature
                                                                unit, descriptor queue, read side of the
                                                                camera FIFO
u_cam_reset       cam_clk       rst_n, core_reset               camera capture, write side of the camera
                                                                FIFO
u_cam_bit_reset   cam_clk       rst_n                           synchronizer of ``cam_reset``
u_desc_reset      desc_clk_div  rst_n, desc_reset               east port
================  ============  ==============================  ==========================================

The SPI frame registers are cleared by ``rst_n`` directly and while
``spi_cs_n`` is high (``rtl/lw_spi.sv``), because ``spi_sclk`` runs only
inside a frame. ``spi_cs_n`` must stay high for at least 100 ns after
``rst_n`` rises, and the first frame may start after that. The chip testbench
drives ``rst_n`` high at time zero and low at once, then high again after 500 ns
(``tb/ludwigite_tb.sv``).

After ``rst_n`` the control register reads 0x0031, which enables the chip,
releases all soft resets and turns on NECK and JOIN split lines. The chip
therefore labels lines from the first line start that reaches the core, with
no register write.

While ``rst_n`` is low (func, ``test_mode`` 0) the ports are as follows.

==================  ===========================================
Port                During rst_n
==================  ===========================================
desc_valid          0
desc_data[7:0]      0
desc_clk            0
spi_miso            0
status, irq         0
camera inputs       ignored
==================  ===========================================

Soft resets
~~~~~~~~~~~

Three bits of the control register hold one domain each in reset while they
are 1. The register block itself is reset by ``rst_n`` alone. What each domain
loses and when it is released are given in :doc:`interface` (Resets).

==========  ===  ====================================  ========================================================
Reset       Bit  Held in reset                         Ports
==========  ===  ====================================  ========================================================
cam_reset   1    camera capture                        Camera bytes are ignored, and a line in progress is
                                                       dropped and counted. Other ports are unchanged.
core_reset  2    lanes, crossbar, banks, engine,       ``status`` falls to 0 and camera bytes are ignored. The
                 curvature unit, descriptor queue,     east port takes no new descriptor and sends one that it
                 both sides of the camera FIFO         has begun to its end, because the port has a separate
                                                       reset (``rtl/lw_fmt.sv``). The SPI port and registers
                                                       work.
desc_reset  3    east port                             ``desc_valid`` and ``desc_data`` are 0, the descriptor
                                                       being sent is abandoned, and the queue is kept.
                                                       ``desc_clk`` keeps running at 57.5 MHz, because the
                                                       divider is reset only with the registers.
==========  ===  ====================================  ========================================================

In shift the soft reset bits do not reach the synchronizers (see below).

Registers
---------

The registers are reached through the SPI port. The frame format, the register
map, the reset values and the counters are given in :doc:`interface`
(SPI port and Registers).

Test mode and scan
------------------

``test_mode`` is static. It is 0 in func mode and 1 in shift mode, which has
these effects:

* ``clk_core`` clocks all domains and is the shift clock, at 40 ns (25 MHz).
  Shift and capture are both timed at that period, and no faster capture
  clock is timed.
* All clock gates are open, including those of the lanes and the banks.
* Each reset synchronizer is bypassed, and each domain is reset from
  ``rst_n`` alone. The soft reset bits are scan flip-flops and would otherwise
  clear the synchronizers in mid-shift.
* ``desc_data[7:0]`` carry the chain outputs (``rtl/lw_core.sv``).
* ``scan_en`` at 1 shifts the chains and at 0 captures.

The tester must hold ``rst_n`` high, ``spi_cs_n`` low and ``desc_ready`` high
while the chains shift and capture. ``spi_cs_n`` clears the SPI frame
registers while it is high, and the shift constraints take ``desc_ready`` as a
constant 1.

There are eight chains. Chain k runs from ``cam_data[k]`` to ``desc_data[k]``
and starts at the camera capture register of ``cam_data[k]``. In chains 0 to
2, chain k then passes through the chain of lane k. Chains 3 to 7 hold top
flip-flops only.

=====  ============  =============  ==========  ====================================
Chain  Scan in       Scan out       Flip-flops  Contents
=====  ============  =============  ==========  ====================================
0      cam_data[0]   desc_data[0]   1,309       72 of the top, lane 0's 1,237
1      cam_data[1]   desc_data[1]   1,309       72 of the top, lane 1's 1,237
2      cam_data[2]   desc_data[2]   1,309       72 of the top, lane 2's 1,237
3      cam_data[3]   desc_data[3]   1,309       top
4      cam_data[4]   desc_data[4]   1,308       top
5      cam_data[5]   desc_data[5]   1,308       top
6      cam_data[6]   desc_data[6]   1,308       top
7      cam_data[7]   desc_data[7]   1,308       top
=====  ============  =============  ==========  ====================================

The lengths were measured in run chip-17, where ``make scanshift-chip``
shifted eight chains of 1,309 and 1,308 flip-flops bit for bit through the
final netlist. The 10,468 flip-flops are those of the synthesized chip (6,757
in the top and 1,237 in each lane). A full load of the longest chain takes
1,309 shift cycles, 52.4 us at 25 MHz.

Process monitor
---------------

The process monitor ``lw_monitor`` (instance ``u_monitor``) is an analog block
whose layout is not in the repository. The chip is built from its hand-written
views: the LEF ``views/lw_monitor.lef``, a Liberty file for each corner
without timing arcs (``views/lw_monitor_*.lib``) and a behavioural model
(``views/lw_monitor_model.sv``).

Pins
~~~~

Pin positions are measured from the lower-left corner of the block.

=======  ====  ==============================  =========================================  ==================================
Pin      Dir.  Pad                             Block pin                                  Liberty
=======  ====  ==============================  =========================================  ==================================
mon_en   in    pad 16, south, ``IOPadIn``      Metal2, x 99.23 to 99.49 um, south edge    4.0 to 4.4 fF, transition at most
                                                                                          2.5 ns
mon_out  out   pad 17, south,                  Metal2, x 248.99 to 249.25 um, south edge  load at most 0.3 pF
               ``IOPadOut16mA``
VDD            core grid                       TopMetal1, x 40 to 50 and 300 to 310 um,
                                               y 5 to 345 um
VSS            core grid                       TopMetal1, x 80 to 90 and 260 to 270 um,
                                               y 5 to 345 um
=======  ====  ==============================  =========================================  ==================================

``mon_en`` and ``mon_out`` go straight between their pads and the monitor,
with no clock, and are not timed (``signoff/ludwigite.toml`` lists them as
analog ports). The Liberty files give 0.3 uW to 2.5 uW of leakage across the
corners. The mesh joins the four supply pins from TopMetal2.

Keep-out
~~~~~~~~

The monitor is placed in R0 at the south-west corner of the core, with its
origin at (350.88, 351.54) um on the die, and fills the 350 x 350 um keep-out
up to (700.88, 701.54) um (``flow/top/floorplan.tcl``). The keep-out is a hard
placement blockage with routing blockages on Metal1 to Metal5. These stop
2 um short of its south edge, so that the pad nets can reach the pins there,
and the obstructions of the block cover that strip except at the pins.

Only TopMetal1 and TopMetal2 of the grid cross the keep-out. In the routed
database of run chip-11 (``6_final.def``) the supply shapes inside it are the
vertical TopMetal1 and horizontal TopMetal2 straps of the mesh, 6 um wide,
with the vias between those two layers, and no supply shape or via lies on
Metal5 or below. No signal wire enters it beyond the ``mon_en`` and
``mon_out`` routes on Metal2 at its south edge. The LEF declares no
obstruction on TopMetal1 or TopMetal2. The monitor layout must therefore keep
TopMetal1 free outside its four supply pins and TopMetal2 free altogether.

Fill
~~~~

The keep-out is kept free of fill below TopMetal1. The GDS merge
(``flow/top/gds.py``) draws no-fill markers over the monitor outline on
Activ, GatPoly and Metal1 to Metal5, and on TopMetal1 over its four supply
pins grown by 3 um. The fill (``flow/top/fill.py``) takes these markers as
blockages of the same layers. Inside the outline there is therefore no fill
from Activ to Metal5, TopMetal1 fill covers the area away from the supply pins,
and TopMetal2 fill covers the whole area, both at their usual spacing from the
straps of the grid.

Layout merge
~~~~~~~~~~~~

``make top-gds`` builds the chip GDS in two steps.

#. ``flow/top/gds.py`` reads the routed DEF and empties each cell made from a
   LEF view. It reads the cell layouts from the standard cell, SRAM and pad
   GDS files of the PDK and from ``6_final.gds`` of the lane, adds the bond
   pads and seal ring of the PDK, and writes ``6_merged.gds``.
#. ``flow/top/fill.py`` adds the fill and writes ``7_final.gds``.

Without a monitor layout the cell ``lw_monitor`` is written as an empty cell.
The monitor layout is brought in by ``make top-gds MONITOR_GDS=FILE``. The
file must hold a cell named ``lw_monitor`` with its origin at the origin of
the LEF, its shapes inside the 350 x 350 um outline and its pins where the LEF
has them. ``flow/top/gds.py`` reads it in the cell layout step, as it reads
the lane stream, ahead of the fill, because the fill keeps its spacing only
from the shapes that it finds. The merge stops with an error when the cell
reaches outside the outline or is still empty, and ``make top-gds-monitor``
checks both outcomes on stand-in layouts. A monitor merged into
``7_final.gds`` afterwards would meet the TopMetal1 and TopMetal2 fill over
its outline. ``signoff/ludwigite.toml`` names the LEF, Liberty and model of
the monitor but no GDS.

Known misses
------------

The chip is not signed off. Run chip-17 built the present RTL to a sealed,
filled GDS (``runs/chip-17.rst``), and its sign-off ended with SIGNOFF
OPEN, with ``mutants``, ``drc`` and ``levels`` open.
Each open item stands with its figure in ``signoff/pending`` and in the
README.

* Lane mutants (``lw_lane:mutants:all``). The lane testbench catches 25 of 30
  mutants against a bar of 26, and the survivors changed no lane port in the
  runs and traces made of them.
* Chip mutants (``ludwigite:mutants:all``). The chip testbench catches 25
  of the 30 mutants that the command draws for the present RTL, against a bar
  of 26. One survivor acts only between a row's last ``row_done`` and its
  settle and gave the same ports in 1,130 paired runs, one needs 65,536 kept
  lines, and three change no port by a reading of the RTL.
* Chip levels (``ludwigite:levels``). While the lane sign-off is OPEN on its
  mutants, the ``levels`` check of the chip stays open.
* Clock skew (``clock_skew``). On the final database of run chip-17 the
  clock slew is at most 113 ps at the typical corner (limit 150 ps). In
  func 45 registers of each lane port group, bank 2's ``init_entry[5]`` the
  worst, stand up to +0.525 ns from the group's mean at the slow corner and 9
  up to +0.356 ns at the typical corner (limit 0.300 ns), and in shift two
  registers of the pad group stand up to +0.956 ns from its mean at the slow
  corner (limit 0.800 ns). The groups are held at the fast corner.
* Bond pad rule (``ludwigite:drc:rule/Pad.fR_*``). Sign-off counts 847 Pad.fR
  markers where the PDK bond pad meets the PDK pad cells. The markers stand as
  a ``tool:`` row.
* Size. The synthesis of commit df0238c gives the chip 57,778 cells against
  the first estimate of 31,000 (:doc:`plan`).
* Drop counts at core reset. DROP_LINES takes one count a cycle, and counts
  still waiting when a core reset comes are lost.
* Process monitor. The monitor has no layout, and the chip GDS carries an
  empty cell in its place.
