trial-2: chip placement with scan
=================================

The chip was placed again after two changes: ``spi_miso`` is launched at the
rising edge of ``spi_sclk`` (commit 3993130), and every top flip-flop is
swapped to its scan twin before global placement and stitched into eight
chains after it (``flow/top/scan.tcl``). Command: ``make top-place
THREADS=4``.

Chains
------

=========  ==========  =========  =====
Chain      Lane flops  Top flops  Total
=========  ==========  =========  =====
0 to 3     995         356        1,351
4 to 7     none        1,350      1,350
=========  ==========  =========  =====

The first stitch failed timing at -1.22 ns on a link from an ``spi_sclk`` flop
to a ``desc_clk_div`` flop, because the scan input's setup has no condition in
the kit's Liberty and is timed in func mode too. The chains now keep each
clock domain in one run (camera flops first, descriptor flops last, the SPI
domain between two runs of ``clk_core``), so no link joins two unrelated
clocks. All domains run on ``clk_core`` in shift, so no lockup latch is needed.

Results
-------

::

    worst setup slack   0.060 ns
    total setup slack   0.000 ns
    worst hold slack    -0.331 ns
    slew violations     119
    cap violations      13
    cell area           787856 um2

=====================  ==========  ==========
Figure                 trial-1     trial-2
=====================  ==========  ==========
Worst setup slack      -0.175 ns   +0.060 ns
Standard cells         46,995      48,323
Utilization, flat      51.0%       54.5%
=====================  ==========  ==========

The worst path now ends in bank 0's forwarding register. Scan added 1,237
buffers on ``scan_en`` and about 14% of cell area. The flat utilization of
54.5% leaves half a point under the check's 55% for the clock tree and hold
repair, so the core will have to grow before the outline is frozen.
``signoff run signoff/ludwigite.toml --early build/ludwigite/4_place.odb``
gave SIGNOFF PARTIAL with lock, sdc, constrained and exceptions passing.

.. image:: images/ludwigite_place_scan.png
   :width: 500

Not run
-------

Clock tree, routing, a scan shift simulation through the chains and the full
sign-off.
