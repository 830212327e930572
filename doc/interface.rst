Ludwigite-OSU interface
=======================

Ludwigite-OSU takes mask bytes from the camera on its west side and sends
byte-serial descriptors to the ejector controller on its east side. The core
clock, reset, test controls and SPI register port are on the north side, and
the process monitor pins on the south side. Function and internal formats are
in :doc:`plan`.

Chip ports
----------

=================  ====  =====  ===========  =========================================
Port               Side  Dir.   Clock        Function
=================  ====  =====  ===========  =========================================
cam_clk            W     in     (clock)      camera clock, 100 MHz
cam_valid          W     in     cam_clk      ``cam_data`` holds a mask byte
cam_line_start     W     in     cam_clk      first byte of a line
cam_data[7:0]      W     in     cam_clk      eight pixels with the first in bit 0,
                                             and scan inputs in shift mode
desc_clk           E     out    (clock)      forwarded descriptor clock, 57.5 MHz
desc_valid         E     out    desc_clk     ``desc_data`` holds a descriptor byte
desc_ready         E     in     desc_clk     the ejector controller takes a byte
desc_data[7:0]     E     out    desc_clk     descriptor byte, and scan outputs in
                                             shift mode
clk_core           N     in     (clock)      core clock, 115 MHz
rst_n              N     in     async        chip reset, active low
scan_en            N     in     clk_core     scan shift enable (shift mode)
test_mode          N     in     static       1 selects shift mode
spi_sclk           N     in     (clock)      SPI clock, up to 10 MHz
spi_cs_n           N     in     spi_sclk     SPI select, active low
spi_mosi           N     in     spi_sclk     SPI data in
spi_miso           N     out    spi_sclk     SPI data out
status             N     out    none         1 while the core is out of reset and enabled
irq                N     out    none         1 while a status bit enabled in IRQ_MASK is set
mon_en             S     in     none         process monitor enable
mon_out            S     out    none         process monitor output
=================  ====  =====  ===========  =========================================

``status`` and ``irq`` are synchronized on the board. ``mon_en`` and
``mon_out`` go straight between their pads and the process monitor.

Camera port
~~~~~~~~~~~

Bytes are sampled at the rising edge of ``cam_clk`` when ``cam_valid`` is 1. A
line is 384 bytes, and its first byte comes with ``cam_line_start``. Byte ``b``
of a line carries columns ``8b`` to ``8b + 7``, with column ``8b`` in bit 0.
Valid bytes after the 384th and before the next line start are ignored. A line
start before the 384th byte ends the line, which is then dropped and counted in
``DROP_LINES``. ``cam_valid`` may be low for any number of cycles inside a
line. Line starts may come in consecutive cycles. Each gets a line number, and
each line that is not kept is counted in ``DROP_LINES``.

The chip does not stop the camera port. A line is dropped whole when, at its
start, some lane has no free slot in its mask ring, when it has more than 432
(196 in the four-lane variant) runs in any strip, or while the camera or core
domain is in reset.

Descriptor port
~~~~~~~~~~~~~~~

``desc_data`` and ``desc_valid`` change after the rising edge of ``desc_clk``.
``desc_clk`` is high for half a core clock period in every two, a duty cycle of
25%, because it is made by a clock gate. ``desc_clk`` is low while ``rst_n`` is
low, and it first rises at the fourth rising edge of ``clk_core`` after
``rst_n`` rises. A byte is transferred at a rising edge of ``desc_clk`` at
which ``desc_valid`` and ``desc_ready`` are both 1. A descriptor is 10 bytes, sent in consecutive transfers, and
``desc_ready`` may fall at any byte, which holds the current byte until
``desc_ready`` rises again. ``desc_data`` is 0 while ``desc_valid`` is 0.

Descriptors wait for the port in a queue of 8 entries. Retirement and the
finding of split lines are paced by the free room in the queue. When an
OBJECT descriptor is due while 6 or more entries are taken, the engine holds
retirement until the port frees an entry. It waits at most 32 core cycles for
one object and 511 in one settle, and an object that has waited 32 cycles ends
the waiting for the rest of the settle. At the full port rate an entry is freed
within 22 cycles. Only a held or slow ``desc_ready`` therefore ends the waiting
early, and a hold of any length (100 us, for example) costs each settle 32
cycles at most. The last two entries are kept for split lines.

A split line is queued only while at least two entries are free, and until
then it waits in the curvature unit. While necks wait there, the lanes are
stopped at their bank requests, so labeling waits for the port as well. Split
lines wait at most 32 core cycles for a freed entry and 1,280 in one row, and a
wait of 32 cycles ends the waiting for the rest of the row, so a hold of
``desc_ready`` costs each row 32 more cycles at most. A descriptor that finds
the queue full after its wait is dropped, counted in ``DESC_DROP`` and sets
``STATUS.desc_drop``.

While ``desc_ready`` is high the port takes a descriptor every 20 core cycles,
and the engine needs at least 10 cycles for a candidate whose root retires
(:doc:`plan`, Throughput). The queue therefore gains one entry for every two
objects, and the 13th object is the first to wait. Each later object waits 10 cycles, and the 511 cycles of the
settle pass 51 of them. The object at which they run out takes one of the two
kept entries. Up to 64 objects may thus end on one row, or stay open across a
dropped line, without loss when the queue is empty as the settle starts.
Split lines queued in the same row count among them, because the 1,280 cycles
of a row cover the port's time for 64 descriptors. When the queue is full as
the settle starts, the figure is 53. It rests on retirement starting at least
30 cycles after the settle starts, as on every run of the chip testbench, so
that the port frees the three entries that the first object waits for within
its 32 cycles. Beyond that, the remaining objects of the settle are offered
without waiting, and those that find the queue full are dropped. Such a settle
runs up to 511 cycles longer, which the mask ring absorbs when it happens now
and then but not on each line. A row whose split lines wait runs up to 1,280
cycles longer in the same way.

SPI port
~~~~~~~~

The SPI port is a mode 0 slave, and ``spi_mosi`` is sampled at the rising edge
of ``spi_sclk``. ``spi_miso`` changes after the rising edge at which the master
samples the previous bit, and it is therefore valid for a whole period before
the edge that samples it. A frame is 32 bits while ``spi_cs_n`` is low, most
significant bit first.

=======  =========================================================
Bits     Meaning
=======  =========================================================
31       1 read, 0 write
30:24    register address
23:16    ignored (turnaround)
15:0     write data, or read data on ``spi_miso``
=======  =========================================================

A write takes effect when its 32nd bit is sampled. Its address and data are
held in a register clocked by ``spi_sclk`` that ``spi_cs_n`` does not clear,
until the core has taken them. ``spi_cs_n`` may therefore rise right after the
last edge. For a read, the register is sampled once after the 8th bit, and the
16 data bits are shifted out during bits 15 to 0. ``spi_miso`` is 0 outside the
data bits of a read frame and throughout a write frame. A frame of fewer than
32 bits does nothing, and bits after the 32nd are ignored. ``spi_cs_n`` must be high for at least 100 ns after ``rst_n``
rises, and for at least one ``spi_sclk`` period between frames.

Timing budgets
~~~~~~~~~~~~~~

=================================  ======================  ============  ==============
Ports                              Delay outside the chip  Load          Clock
=================================  ======================  ============  ==============
cam_data, cam_valid,               input 1.0 ns min,       board driver  cam_clk at the pin
cam_line_start                     4.5 ns max
desc_data, desc_valid              output 0.0 ns min,      10 pF         desc_clk at the pin
                                   7.8 ns max
desc_ready                         input 0.0 ns min,                     desc_clk at the pin
                                   7.8 ns max
spi_cs_n, spi_mosi                 input 0 ns min, 40 ns                 spi_sclk at the pin
spi_miso                           output 0 ns min, 45 ns  10 pF         spi_sclk at the pin
status, irq                        20 ns max delay         10 pF         none
=================================  ======================  ============  ==============

Board drivers are no stronger than ``sg13g2_buf_4``, and each output carries
10 pF. In shift mode the scan inputs and ``scan_en`` settle 10 ns after the
shift clock edge, and the scan outputs are sampled 10 ns before the next one.
``spi_cs_n`` is held low, and ``desc_ready`` and ``rst_n`` high, while the
chains shift and capture.

Registers
---------

Registers are 16 bits. An unmapped address reads 0 and ignores writes, and so
do the bits that the table leaves undefined.
Counters saturate and are cleared by a write of any value. Reading ``LINES_LO``
or ``BUSY_LO`` copies the upper half into a shadow that the next read of the
matching ``_HI`` address returns.

=======  ===========  ======  =======  =================================================
Address  Name         Access  Reset    Function
=======  ===========  ======  =======  =================================================
0x00     ID           R       0x4C57   identification
0x01     CTRL         RW      0x0031   bit 0 enable, bit 1 cam_reset, bit 2 core_reset,
                                       bit 3 desc_reset, bit 4 neck_enable, bit 5
                                       join_enable
0x02     STATUS       R/W1C   0x0000   bit 0 line_drop, bit 1 row_drop, bit 2
                                       label_overflow, bit 3 desc_drop, bit 4 curve_drop
0x03     IRQ_MASK     RW      0x001F   enables each STATUS bit onto ``irq``
0x04     MIN_PIXELS   RW      0x0001   objects with fewer pixels get no descriptor
0x05     LINES_LO     R/C     0        kept lines settled, bits 15:0
0x06     LINES_HI     R/C     0        bits 31:16 (shadow)
0x07     BUSY_LO      R/C     0        cycles with a phase or settle in progress, 15:0
0x08     BUSY_HI      R/C     0        bits 31:16 (shadow)
0x09     DROP_LINES   R/C     0        lines dropped for ring room, short length or
                                       cam_reset
0x0A     DROP_ROWS    R/C     0        lines dropped for more than 432 (196 in the
                                       four-lane variant) runs in a strip
0x0B     LABEL_OVF    R/C     0        runs that took label 0
0x0C     DESC_DROP    R/C     0        descriptors dropped at a full queue
0x0D     CURVE_DROP   R/C     0        points and edge events dropped
0x0E     OBJECTS      R/C     0        OBJECT descriptors offered to the queue
0x0F     SPLITS       R/C     0        NECK and JOIN descriptors offered to the queue
=======  ===========  ======  =======  =================================================

With ``enable`` at 0 the camera port drops all lines without counting them,
and such lines still advance the line number. Each line follows the value of
``enable`` when the core takes its first word. The reset bits hold their domain
in reset while they are 1. OBJECTS and SPLITS include descriptors that were
later dropped at a full queue. The delivered count is therefore OBJECTS plus
SPLITS less DESC_DROP, less any descriptor abandoned by ``desc_reset`` or left
in the queue at ``core_reset``, which no counter counts.

Resets
------

=============  ===================================================================
Reset          Outcome
=============  ===================================================================
rst_n          All domains and the register block are reset. The SPI shift
               register is cleared at once, and ``spi_cs_n`` must stay high for
               100 ns after ``rst_n`` rises.
cam_reset      The camera capture is held in reset and camera bytes are
               dropped. A line whose 384 bytes came before the reset is handled
               as usual. A line cut by the reset, however short, gets its line
               number and is dropped and counted. No run joins across the
               reset. A line that starts in the first ``cam_clk`` cycle after
               the release is taken.
core_reset     Lanes, crossbar, banks, engine, curvature unit, the descriptor
               queue and the read side of the FIFO are held in reset, and the
               write side of the camera FIFO with them. Open objects are lost without
               descriptors, queued lines are discarded, and line numbers start
               again at 0. A line in progress is dropped without a count. The
               registers, counters and the SPI port keep working. After release
               the first complete line is labeled against an empty previous row.
               A core reset that ends while ``cam_reset`` is 1 leaves the camera
               capture in reset until ``cam_reset`` is cleared.
desc_reset     The east port is held in reset with ``desc_valid`` low, and the
               descriptor being sent is abandoned. Queued descriptors are kept and
               new ones queued, or dropped at a full queue. After release the
               port starts with the first byte of the next queued descriptor.
=============  ===================================================================

After ``rst_n`` rises, the camera domain is released at the 2nd rising edge of
``cam_clk``, and a line start at the 3rd edge is the first that is taken. A
reset bit written to 0 is released through the SPI crossing and a two-stage
synchronizer in its domain, so the release is known only within a window.
Counted in rising edges of ``cam_clk`` after the 32nd bit of the write that
clears ``cam_reset`` or ``core_reset``, a line start at edges 1 to 4 is
dropped, one at edge 8 or later is taken, and from the first taken edge on
every line start is taken. After the write that clears ``desc_reset``, the
first byte of a queued descriptor is sent at the 6th or 7th rising edge of
``desc_clk`` after the 32nd bit, which is the second edge after release. An
access in the first cycle after release is accepted.

Simultaneous requests
---------------------

=====================================================  =========================================
Case                                                   Outcome
=====================================================  =========================================
Two lanes accumulate into one root in one cycle        The bank arbiter serves them in
                                                       round-robin order. Because accumulates
                                                       commute, the record is the same in any
                                                       order.
A find and an accumulate to one label                  Served in arbitration order. A read in
                                                       the cycle after an accumulate's read
                                                       gets the forwarded sum. A find does
                                                       not depend on counts, and its root is
                                                       the same either way.
A union flush while a find is outstanding              The lane takes the response, then
                                                       holds. The root is discarded after the
                                                       flush and found again.
An SPI write while a row is in flight                  Takes effect in the cycle that the core
                                                       takes it. MIN_PIXELS applies to objects
                                                       retired from the next settle step on.
desc_ready falls in mid-descriptor                     The byte is held. The descriptor
                                                       continues from the same byte.
A soft reset during a transfer                         See `Resets`_. A camera line or an east
                                                       descriptor in transfer is dropped or
                                                       abandoned, and an SPI frame completes.
An access in the first cycle after a reset ends        A camera byte with line start or an
                                                       SPI frame is accepted. ``desc_ready``
                                                       may be high from the first
                                                       ``desc_clk`` edge, and the port sends
                                                       its first byte at the second.
Two lanes' seam reports name the same pair of roots    The union is performed once. The second
                                                       finds equal roots and does nothing.
=====================================================  =========================================

Lane partition
--------------

The lane is hardened once and placed three times. Its ``req_``, ``rsp_``,
``mask_`` and ``row_`` ports are registered at its pins, on the ungated clock.

==============  ====  =====  ====================================================
Port            Dir.  Width  Function
==============  ====  =====  ====================================================
clk_core        in    1      core clock
rst_n           in    1      core-domain reset, asynchronous, active low
scan_en         in    1      scan shift enable
scan_mode       in    1      test mode, clock gate test enable
scan_in         in    1      chain input
scan_out        out   1      chain output
cfg_index       in    2      lane number, which sets the strip base column to
                             1,024 times it
mask_valid      in    1      a strip word is offered
mask_word       in    5      word index 0 to 31
mask_data       in    32     word, bit j is strip column 32 ``mask_word`` + j
mask_commit     in    1      the line being written is kept
mask_abort      in    1      the line being written is dropped
mask_room       out   1      the ring has a free slot
mask_overfull   out   1      the line being written has over 432 runs
row_start       in    1      a phase starts
row_empty       in    1      the phase is empty (after dropped lines)
row_tag         in    2      phase tag
row_line        in    9      line number modulo 512
row_hold        in    1      union flush requested
row_cand        in    1      stream the retire candidates
row_done        out   1      phase work finished
row_held        out   1      held for a flush
row_cand_done   out   1      all candidates sent
row_overflow    out   1      a run took label 0 for an empty queue
req_valid       out   1      bank request offered
req_ready       in    1      request granted
req_op          out   3      operation
req_label       out   11     label
req_payload     out   128    run fields
rsp_valid       in    1      read response
rsp_label       in    11     label read
rsp_data        in    128    bank entry
evt_valid       out   1      event offered
evt_ready       in    1      event taken
evt_type        out   4      event type
evt_data        out   24     event fields
lbl_valid       in    1      a free label is offered
lbl_label       in    11     free label
lbl_ready       out   1      the label queue has room
==============  ====  =====  ====================================================

================  ====  ==============================================================
Event             Code  Fields of ``evt_data``
================  ====  ==============================================================
UNION             1     10:0 taken root, 21:11 other root
TOP               2     10:0 root, 22:11 column
BOTTOM            3     10:0 root, 22:11 column
CUR_LEFT          4     10:0 label, 22:11 leftmost touched previous start, 23 present
CUR_RIGHT         5     10:0 label, 22:11 rightmost touched previous end, 23 present
PREV_LEFT         6     10:0 label, 22:11 leftmost touching current start, 23 present,
                         11 span when 23 is 0
PREV_RIGHT        7     10:0 label, 22:11 rightmost touching current end, 23 present
CAND              8     10:0 label
================  ====  ==============================================================

Columns in events are chip columns. A phase begins with ``row_start`` and ends
when ``row_done`` is high. The engine may then raise ``row_cand``, after which
the lane sends its CAND events and raises ``row_cand_done``. TOP and BOTTOM
events wait only while the curvature unit's two-entry queue for the lane is
full. During a phase, ``row_hold`` asks the lane to stop,
and ``row_held`` answers it. The lane raises ``row_held`` only when it offers
no request and has no read outstanding, and ``req_valid`` stays 0 in each
cycle in which ``row_held`` is 1. While ``req_valid`` is 0, ``req_op``,
``req_label`` and ``req_payload`` are 0.

The engine must raise ``row_start`` only while ``row_done`` is high. The lane
does not guard against a ``row_start`` during a phase, which carries the
unfinished run into the next phase and leaves its labels undefined.
