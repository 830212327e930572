chip-9: electrical round on the routed chip
==========================================

The four change rounds of run chip-8 stand as they were: the last one is
renamed ``7_4_eco_setup`` in the flow, and its database (chip-8's
``7_final.odb``) was kept under that name, so nothing before it ran again.
A new stage, ``flow/top/eco_electrical.tcl`` (commit e54df3b), reads it at the
slow corner, makes four kinds of change and routes again only the nets whose
pins changed. It ran at 8 threads in 674 s. The lane kept its chip-6 views.

Changes
-------

* Capacitance (chip-8's ``electrical`` miss). The three drivers over their
  300 fF limit were upsized to four times their drive: ``_3433_`` in the
  crossbar from ``inv_1`` to ``inv_4``, and two of placement's buffers from
  ``buf_1`` to ``buf_4``. Each had over 1.1 ns of setup slack and 1.7 ns of
  hold slack, so a stronger cell costs nothing elsewhere.
* Grant drivers (DR-21). The stage times the chip flat in sta as the change
  rounds do (``flow/top/flat_targets.tcl``, threshold 0 ns) and follows each
  lane input on a failing flat path back through buffers to its gate. Two
  grants into lanes 1 and 2 came from the crossbar's ``nand4_1`` cells, the
  kit's only four-input NAND, at 1.53 ns and 0.83 ns of output slew; each
  got a ``buf_8`` beside its output::

      eco: u_core/u_lane2/req_ready flat -0.504 ns, driven through buffers by u_core/u_xbar/_6448_/Y (sg13g2_nand4_1) at 1.530 ns of slew
      eco: u_core/u_lane1/req_ready flat -0.124 ns, driven through buffers by u_core/u_xbar/_6449_/Y (sg13g2_nand4_1) at 0.829 ns of slew

* Placement's ``buf_1`` strings. With the grant fixed, flat timing showed
  two paths that run through chains of ``buf_1`` cells that timing-driven
  placement had put on long bank and hub nets: three in a row took 3.7 ns
  from bank 1's ``out_valid`` to the engine (-0.192 ns flat), and four took
  1.7 ns inside bank 1 (-0.073 ns). The change rounds keep ``buf_1`` out of
  their own repairs and left these. Every ``buf_1`` on a path within 0.2 ns
  of failing at the slow corner became a ``buf_4`` (50 cells). A first try
  that took only those over 0.5 ns of slew (9 cells) left the second path at
  -0.073 ns.
* Flat hold. Timed flat at the fast corner (``flow/top/flat_hold_targets.tcl``,
  both modes), a scan path into bank 0's ``input_payload[55]`` read -0.2 ps,
  where the change rounds had read about +0.05 ns: the lanes' clock pins load
  the chip's tree more in the flat view than in their timing views. Each of
  the chip's endpoints under 0.03 ns flat got a ``dlygate4sd1_1`` ahead of it
  where its setup slack at the slow corner was over 0.5 ns (7 endpoints, six
  of them scan inputs).

Stage summary (``reports/7_final_summary.txt``; the slacks are this session's
own, at the slow corner, without the flat corrections)::

    capacitance violators   3 before, 0 after
    upsized                 3
    grant buffers           2
    buf_1 upsized           50
    flat hold delay cells   7
    before   func slow setup -0.127 ns, hold 0.194 ns
    after    func slow setup 0.074 ns, hold 0.194 ns

The detailed route ended with 0 markers and no antenna violation. The GDS
merge and the fill ran again (fill 353 s).

Own checks
----------

=========================  ==========================================================
Check                      Result
=========================  ==========================================================
``make flat-timing``       PASS: func setup +0.053 ns at the slow corner (lane 2's
                           ``evt_type`` into the engine's state), func and shift hold
                           +0.029 ns at the fast corner; chip-8 read -0.504 ns on 35
                           endpoints and -0.0002 ns of hold
``make clock-skew``        FAIL, unchanged: the lanes' port registers up to +0.427 ns
                           from their group's mean at the slow corner (limit 0.300)
``make scanshift-chip``    PASS, eight chains of 1,297 and 1,296, bit for bit
``make latency-chip``      PASS, 12 pairs, worst 4 cycles, limit 6
``-bad`` targets           each caught its fault (flat timing 2, clock skew 3,
                           scan shift 3, latency 4)
=========================  ==========================================================

The clock skew miss is inside the lanes: their ports' registers are clocked
0.19 to 0.41 ns after the chip's registers on the other side, and spread
within a lane behind the delay buffers that the lane's tree puts ahead of its
ungated registers. The chip's tree aligns its registers to the lane's
``min_clock_tree_path``, which is less than the lane's own tree gives in the
flat view. It needs the lane and the chip's tree built again.

Sign-off
--------

``signoff run signoff/ludwigite.toml -j 8 --record`` on the final database
took about 3 hours, 153 minutes of it in ``drc``::

    SIGNOFF OPEN ludwigite (not signed off): 28 passed; open: drc, levels;
    not applicable: frozen, rebuilt, faults, record
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  lvs          21 of 21 items passed
    OPEN  drc          the six Pad.fR rules of the tool: row (847 markers)
    OPEN  levels       the lane's run is OPEN (mutants 25 of 30)

The capacitance row of chip-8 was taken out of ``signoff/pending`` before
the run, and ``electrical`` passes without it. Signoff 1.6d still counts the
Pad.fR markers at the kit's pad cells.

======  ===========  ============  ===========
Mode    Corner       Setup (ns)    Hold (ns)
======  ===========  ============  ===========
func    slow         +0.296        +0.214
func    typical      +2.566        +0.112
func    fast         +3.475        +0.062
shift   slow         +20.826       +0.214
shift   typical      +24.553       +0.112
shift   fast         +26.502       +0.062
======  ===========  ============  ===========

Func setup rose from +0.035 to +0.296 ns, and the worst path is now the
descriptor interface's ``desc_ready`` input. Standard-cell area is 854,980
um2 (854,446 in chip-8).

.. image:: images/ludwigite_final_9.png
   :width: 500
