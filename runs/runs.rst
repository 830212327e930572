Runs
====

One row per run that decided something. Slacks are at the slow corner
(1.08 V, 125 C) with 5% derates and 0.26 ns setup uncertainty, in ns. Hold
before the clock tree is with ideal clocks. Area is standard-cell area in
um2. Records are in this folder under the run's name.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - trial-1
     - 3d7bdef
     - lw_lane
     - placement, scan stitched
     - +0.049
     - 0
     - -0.418
     - not routed
     - not run
     - 111,988
   * - trial-1
     - 3d7bdef
     - ludwigite
     - placement, top scan not inserted
     - -0.175
     - -0.175
     - -0.492
     - not routed
     - not run
     - 679,206
   * - trial-2
     - 456a2b9
     - ludwigite
     - placement, scan stitched
     - +0.060
     - 0
     - -0.331
     - not routed
     - not run
     - 787,856
   * - lane-1
     - 9379c82
     - lw_lane
     - routed, filled, GDS, sign-off
     - +0.271
     - 0
     - +0.024
     - 0
     - 0
     - 124,127
   * - chip-1
     - 3165425
     - ludwigite
     - global route, detailed route stopped
     - +0.052
     - 0
     - +0.050
     - 0
     - 25,985 at stop
     - not measured
   * - ci-1
     - d8ec422
     - ludwigite
     - placement, scan stitched (clean checkout)
     - +0.144
     - 0
     - -0.460
     - not routed
     - not run
     - 786,493
   * - chip-2
     - 16e7ede
     - ludwigite
     - detailed route, sign-off trial (netlist before freeze)
     - -5.322
     - -376.6
     - -0.874
     - 0
     - 0 (router)
     - 862,010
   * - signoff-1
     - 2375d1c
     - lw_lane
     - full sign-off, SIGNOFF PASS
     - +0.245
     - 0
     - +0.024
     - 0
     - 0
     - 124,760
   * - chip-3
     - f30f3f2
     - ludwigite
     - routed, change rounds, GDS, full sign-off (FAIL)
     - -1.633
     - -6.411
     - met
     - 0
     - see record
     - see record
   * - lanes-3
     - 9f5c342
     - both, ``LANES`` 3
     - synthesis and bench only
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - see record
   * - chip-4
     - 8d658d5
     - ludwigite
     - routed, four change rounds, GDS, full sign-off (FAIL, levels)
     - -0.304
     - -0.304
     - +0.028
     - 0
     - see record
     - 895,704
   * - chip-5
     - 43e0fba
     - lw_lane, ``LANES`` 3
     - routed, GDS, full sign-off (OPEN, mutants)
     - +0.235
     - 0
     - +0.047
     - 0
     - 0
     - 152,697
   * - chip-5
     - eb869cb
     - ludwigite, ``LANES`` 3
     - routed; first change round not finished
     - -0.941
     - -10.680
     - -0.458
     - 0
     - see record
     - 767,152
   * - chip-6
     - 017f781
     - lw_lane, ``LANES`` 3
     - rebuilt on a new machine, routed, GDS, full sign-off (OPEN, mutants)
     - +0.235
     - 0
     - +0.047
     - 0
     - 0
     - 152,697
   * - chip-6
     - 017f781
     - ludwigite, ``LANES`` 3
     - routed, four change rounds, GDS, full sign-off (FAIL, fill density)
     - +0.153
     - 0
     - -0.656
     - 0
     - 7 density windows, 847 Pad.fR
     - 848,778
   * - chip-7
     - e2953b3
     - ludwigite, ``LANES`` 3
     - rebuilt from placement, four change rounds, GDS, sign-off (levels open)
     - +0.153
     - 0
     - +0.059
     - 0
     - 0 routing markers; ``drc`` M5.k and M5Fil.k (one each), 847 Pad.fR
     - 853,465
   * - chip-8
     - 2c87472
     - ludwigite, ``LANES`` 3
     - chip-7's routes, four flat-timed change rounds, GDS with sparser Metal4 and Metal5 fill, sign-off
     - +0.035
     - 0
     - +0.048
     - 0
     - 0 routing markers; ``drc`` 847 Pad.fR only
     - 854,446
   * - chip-9
     - e54df3b
     - ludwigite, ``LANES`` 3
     - chip-8's rounds, electrical round, GDS, sign-off (OPEN: drc tool row, levels)
     - +0.296
     - 0
     - +0.062
     - 0
     - 0 routing markers; ``drc`` 847 Pad.fR only
     - 854,980
   * - chip-10
     - 8d83496
     - lw_lane, ``LANES`` 3
     - rebuilt with trimmed clock tree and SPEF-timed views, GDS, full sign-off (OPEN, mutants)
     - +0.203
     - 0
     - +0.068
     - 0
     - 0
     - 151,633
   * - chip-10
     - 573ff94
     - ludwigite, ``LANES`` 3
     - placed, clock tree with gate buffers, routed; first change round (clock alignment) not finished when recorded
     - +0.063 (global route)
     - 0
     - +0.015 (global route, fast)
     - 0
     - 0 routing markers before the change rounds
     - not measured
   * - chip-11
     - 7c1e983
     - lw_lane, ``LANES`` 3
     - rebuilt on a new machine, GDS, full sign-off (OPEN, mutants), same as chip-10
     - +0.203
     - 0
     - +0.068
     - 0
     - 0
     - 151,633
   * - chip-11
     - 7c1e983, e573dc5, d868d91
     - ludwigite, ``LANES`` 3
     - placed with setup repair (+0.165 placed), bank gates tapped higher in the tree, routed; first change round stalled at lane 1's corner, then run to its end with the corner cells given back their size (d868d91); lanes' port skew within 0.300 on its routes
     - +0.066 (global route)
     - 0
     - +0.050 (global route, fast)
     - 0
     - 0 routing markers before the change rounds; 12 in the first round's stalled tries at pass 27, 5 at the end of its try with the corner cells given back their size
     - 767,974 (placed)
   * - chip-12
     - 48e6c83 (RTL), 9bc09fc (flow)
     - ludwigite, ``LANES`` 3
     - grid clear of the lanes' hub corners; routed in 9 passes (chip-11: 33), change rounds and electrical round to 7_final; first round stalled at 200 markers without the corner size restore, converged with it; no GDS, no sign-off
     - -0.046 (7_final, own timing)
     - not recorded
     - +0.029 (fast, 7_2)
     - 0
     - 0 after the route and after 7_final; 4 after the shift round, cleared by the last setup round
     - 767,974 (placed)
   * - chip-13
     - cd3d45b (lane), fb6fb74 to dd76a1f (chip)
     - lw_lane and ludwigite, ``LANES`` 3
     - present RTL from an empty build; lane flow and full sign-off (OPEN, mutants only); chip routed to 0 markers in 14 passes, first change round stopped twice at GRT-0703 and passed with buffer removal off; func hold round to 0 markers; shift hold round, later rounds, GDS and sign-off not finished at the time of this record
     - lane +0.203; chip -0.620 (7_1, own timing, flat lane corrections)
     - not recorded
     - lane +0.068 (fast); chip -0.005 (7_2, fast)
     - 0
     - 0 after the route and after each of the first two change rounds
     - 771,082 (placed)
   * - chip-14
     - 7e1546b (lane), 9279783 (chip)
     - lw_lane, ``LANES`` 3
     - RTL with the fixes of DR-13, DR-24 and DR-29 to DR-33, from an empty build; slew repair after global route; full sign-off (OPEN, mutants only)
     - +0.269
     - 0
     - +0.078 (fast)
     - 0
     - 0
     - 150,827
   * - chip-14
     - 9279783
     - ludwigite, ``LANES`` 3
     - tie cells shared at placement (55.0% flat); routed to 0 markers in 17 passes; first change round and func hold round to 0 markers; shift hold round stopped at GRT-0116 in the incremental global route; later rounds, GDS and sign-off not run
     - +0.044 (global route); -0.727 (7_1, own timing, flat lane corrections)
     - not recorded
     - +0.105 (global route); +0.031 (7_2, fast)
     - 0
     - 0 after the route and after each of the first two change rounds
     - 771,537 (placed; 789,601 before tie sharing)
   * - chip-15
     - 9279783 (to the route), a8ee57c (change rounds)
     - ludwigite, ``LANES`` 3
     - chip-14's routed database through every change round and the electrical round to 7_final, GDS with seal ring and fill, own checks, sign-off (``drc`` not finished when recorded)
     - +0.040 (7_final, own timing); sign-off ``slack`` passes; flat -0.004
     - 0 (7_final)
     - +0.123 (7_final); +0.051 (flat, fast)
     - 0
     - 0 after every round but 7_4 (5 shorts at lane 1's corner, cleared by 7_final)
     - 866,086 (final, without fill and decap)
   * - chip-16
     - ccb63ba (RTL, to 7_4), d7d141e (electrical round)
     - ludwigite, ``LANES`` 3
     - the present RTL from synthesis through the route, every change round and the electrical round to 7_final, GDS with seal ring and fill, own checks, sign-off (see the record)
     - +0.064 (7_final, own timing); sign-off ``slack`` passes; flat +0.064
     - 0 (7_final)
     - +0.175 (7_final); +0.039 (flat, fast)
     - 0
     - 0 after the route and after every round
     - 863,803 (final, without fill and decap)
   * - chip-17
     - 5faa9e6 (RTL), 64c902c (change rounds from 7_2), cf85305 (electrical round)
     - ludwigite, ``LANES`` 3
     - the present RTL from synthesis through the route, every change round and the electrical round to 7_final, GDS with seal ring and fill, own checks, sign-off (see the record)
     - +0.062 (7_final, own timing); sign-off ``slack`` passes; flat +0.062
     - 0 (7_final)
     - +0.196 (7_final); +0.047 (flat, fast)
     - 0
     - 0 after the route and after every round
     - 868,219 (final, without fill and decap)
