Runs
====

One row per run that decided something. Timing is at the slow corner
(setup) and, before the clock tree, with ideal clocks; hold before the tree
is shown only as the work left for hold repair. Area is the placed cell area
without macros.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - clk_core WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - cells
     - record
   * - first placement
     - placement
     - -4.146
     - -20,012
     - -0.412 (ideal)
     - 0
     - not run
     - 688,118
     - 38,142
     - flow_placement.rst
   * - setup repair at placement
     - placement
     - -0.338
     - -147.6
     - -0.411 (ideal)
     - 0
     - not run
     - 701,703
     - 39,025
     - flow_placement.rst
   * - timing-driven placement
     - placement
     - +0.374
     - -3.3
     - -0.497 (ideal)
     - 0
     - not run
     - 702,418
     - 39,045
     - flow_placement.rst
   * - placement density 0.50
     - placement
     - +0.041
     - -15.6
     - -0.498 (ideal)
     - 0
     - not run
     - 703,205
     - 39,114
     - flow_placement.rst
   * - chains keep synchronizer stages together
     - placement
     - -0.036
     - -0.73
     - -0.700 (ideal)
     - 0
     - not run
     - 743,672
     - 39,995
     - flow_placement.rst
   * - clock tree of ``sg13g2_buf_16`` alone
     - clock tree
     - +0.01
     - 0
     - +0.10
     - not run
     - not run
     - 887,450
     - 44,838
     - flow_route.rst
   * - clock tree of ``sg13g2_buf_4`` and ``sg13g2_buf_8``
     - clock tree
     - +0.05
     - 0
     - +0.08
     - not run
     - not run
     - 832,436
     - 44,626
     - flow_route.rst
   * - and gates and macros clustered 8 within 300 um
     - clock tree
     - +0.15
     - 0
     - +0.07
     - not run
     - not run
     - 820,129
     - 43,905
     - flow_route.rst
   * - adopted tree, global route
     - global route
     - -0.05
     - -0.22
     - +0.065
     - 0 (Metal2 42.9%, Metal3 44.9%)
     - not run
     - 823,941
     - 44,208
     - flow_route.rst
   * - routed, first sign-off of timing and layout
     - routed, sign-off
     - -2.168
     - -25.42
     - +0.011 (fast)
     - 0
     - 0 (router)
     - 824,061
     - 44,230
     - flow_route.rst
   * - repair on extracted parasitics
     - routed, sign-off
     - -0.911
     - -6.48
     - +0.029 (fast)
     - 0
     - 0 (router)
     - 824,991
     - 44,278
     - flow_route.rst
   * - repair with driver buffers, clock leaves split, diodes in two rounds
     - routed, sign-off
     - -0.124
     - -0.124
     - -0.030 (fast)
     - 0
     - 0 (router and KLayout decks; LVS clean)
     - 832,762
     - 44,673
     - flow_route.rst
   * - first full pass, whole sign-off run
     - GDS, whole sign-off
     - -2.465
     - -54.21
     - -0.065 (fast)
     - 0
     - 0 (router and KLayout decks; LVS clean)
     - 887,690
     - 44,515
     - signoff_first_pass.rst
   * - final database, whole sign-off run, recorded
     - GDS, whole sign-off
     - -0.124
     - -0.124
     - -0.030 (fast)
     - 0
     - 0 (router and KLayout decks; LVS clean)
     - 832,762
     - 44,673
     - signoff_final.rst
   * - clean rebuild before closure (commit ae4f269), whole sign-off run
     - GDS, whole sign-off
     - -0.296
     - -0.381
     - -0.037 (fast)
     - 0
     - 0 (router and KLayout decks; LVS clean)
     - 832,697
     - 44,661
     - signoff_baseline.rst
   * - fix1: macro input buffers, setup margin, leaf splits, two repair rounds
     - GDS, whole sign-off (base)
     - +0.344
     - 0
     - +0.020 (fast)
     - 0
     - 0 (router and KLayout decks; LVS clean)
     - 837,687
     - 45,040
     - closure.rst
   * - fix3: trunk splits and a second split round (taken back)
     - GDS, partial sign-off
     - -0.151
     - -0.404
     - -0.150 (fast)
     - 0
     - not run
     - not read
     - not read
     - closure.rst
   * - ECO two on the fix1 base, whole sign-off run (replaced)
     - GDS, whole sign-off (eco2)
     - +0.344
     - 0
     - +0.020 (fast)
     - 0
     - 0 (router and KLayout decks; LVS clean)
     - not read
     - 45,046
     - signoff_eco.rst
   * - ECO one on ECO two of fix1, whole sign-off run (replaced)
     - GDS, whole sign-off (eco)
     - +0.301
     - 0
     - +0.020 (fast)
     - 0
     - 0 (router and KLayout decks; LVS clean)
     - not read
     - 45,075
     - signoff_eco.rst
   * - fix4: clock repeaters on the straight line, after fix1's route
     - GDS, flow's extraction only
     - +0.366 (flow)
     - not read
     - +0.026 (flow)
     - 0
     - not run
     - not read
     - not read
     - closure.rst
   * - fix5: clock repeaters along the routed path, after fix1's route
     - GDS, whole sign-off (base), SIGNOFF PASS
     - +0.252
     - 0
     - +0.012 (fast)
     - 0
     - 0 (router and KLayout decks; LVS clean)
     - 838,777
     - 45,096
     - closure.rst, signoff_base.rst
   * - ECO two on the fix5 base, record and release runs
     - GDS, release run (eco2), SIGNOFF PASS
     - +0.254
     - 0
     - +0.010 (fast)
     - 0
     - 0 (router and KLayout decks; LVS clean)
     - 838,893
     - not read
     - signoff_eco.rst, release.rst
   * - ECO one on ECO two of fix5, record and release runs
     - GDS, release run (eco), SIGNOFF PASS
     - +0.227
     - 0
     - +0.011 (fast)
     - 0
     - 0 (router and KLayout decks; LVS clean)
     - 839,621
     - not read
     - signoff_eco.rst, release.rst
   * - clean make signoff of commit 274c6ef (base, ECO two, ECO one)
     - GDS, whole sign-off of base, ECO two and ECO one (SIGNOFF PASS each)
     - +0.252
     - 0
     - +0.012 (fast)
     - 0
     - 0 (all three; LVS clean)
     - 838,777
     - 45,096
     - release.rst
   * - r11a to r11e, release 1.1 candidate (``runs/tree.rst``): tree built
       to its skew, tie cells shared
     - GDS, whole sign-off of base (r11e)
     - -0.216
     - -0.216
     - +0.054 (fast)
     - 0
     - 0 (router and KLayout decks; LVS clean)
     - 808,030
     - 41,333
     - tree.rst, signoff_r11e.rst
   * - ECO two on the 1.1 candidate, record run
     - GDS, whole sign-off (eco2), SIGNOFF FAIL (slack, goals)
     - -0.216
     - -0.216
     - +0.054 (fast)
     - 0
     - 0 (router and KLayout decks; LVS clean)
     - 808,146
     - 41,339
     - signoff_r11e.rst
   * - ECO one on ECO two of the 1.1 candidate, record run
     - GDS, whole sign-off (eco), SIGNOFF FAIL (slack, goals)
     - -0.216
     - -0.216
     - +0.051 (fast)
     - 0
     - 0 (router and KLayout decks; LVS clean)
     - 808,852
     - 41,364
     - signoff_r11e.rst
   * - r11f, release 1.1 flow of 5d00c8e (leaf sizing, sign-off's corner
       parasitics in the repairs, ``runs/tree.rst``)
     - GDS, whole sign-off of base and ECO two with the constraints of
       812dcc7 (SIGNOFF FAIL on views not committed and pending rows only)
     - -0.022 with its own constraints (+0.217 with those of 812dcc7)
     - -0.022
     - +0.083 (fast)
     - 0
     - 0 (router and KLayout decks; LVS clean)
     - 804,461
     - 41,489
     - tree.rst
   * - r11g, release 1.1 (flow of 812dcc7), record and release runs
     - GDS, whole sign-off of base, SIGNOFF PASS in both
     - +0.255
     - 0
     - +0.076 (fast)
     - 0
     - 0 (router and KLayout decks; LVS clean)
     - 803,043
     - 41,410
     - tree.rst, signoff_r11g.rst
   * - ECO two on r11g, record and release runs
     - GDS, whole sign-off (eco2), SIGNOFF PASS in both
     - +0.255
     - 0
     - +0.076 (fast)
     - 0
     - 0 (router and KLayout decks; LVS clean)
     - 803,159
     - 41,416
     - signoff_r11g.rst
   * - ECO one on ECO two of r11g, record run
     - GDS, whole sign-off (eco), SIGNOFF FAIL on the setup goal only
     - +0.118
     - 0
     - +0.072 (fast)
     - 0
     - 0 (router and KLayout decks; LVS clean)
     - 803,886
     - 41,445
     - signoff_r11g.rst
   * - ECO one on ECO two of r11g with the setup step (r11h), record run
     - GDS, whole sign-off (eco), SIGNOFF PASS
     - +0.255
     - 0
     - +0.069 (fast)
     - 0
     - 0 (router and KLayout decks; LVS clean)
     - 803,901
     - 41,447
     - signoff_r11h.rst
   * - r11i, release 1.1: make signoff of 3073d7e from an empty build folder, and release runs
     - GDS of base, ECO two and ECO one, whole sign-off of each: SIGNOFF PASS in all six runs
     - +0.255 / +0.255 / +0.255
     - 0
     - +0.076 / +0.076 / +0.069 (fast)
     - 0
     - 0 (router and KLayout decks; LVS clean)
     - 803,040 / 803,160 / 803,900
     - 41,410 / 41,416 / 41,447
     - signoff_r11i.rst
   * - r12a, release 1.2 candidate: base with 157 spare clusters, from an empty build folder
     - GDS, whole sign-off (base): every design check passes; FAIL on goals of 1.1 (area, power; restated for 1.2), rebuilt and record
     - +0.313
     - 0
     - +0.084 (fast)
     - 0
     - 0 (router and KLayout decks; LVS clean)
     - 840,318 (806,419 without spares)
     - 44,342 (2,669 spares)
     - signoff_r12.rst
   * - r12a, ECO two metal-only on the r12a base
     - GDS, whole sign-off (eco2): every design check passes, frozen base layers and held layers 0 changes; FAIL on rebuilt and record
     - +0.312
     - 0
     - +0.084 (fast)
     - 0
     - 0 (router and KLayout decks; LVS clean)
     - 840,318
     - 44,342 (9 spares used)
     - signoff_r12.rst
   * - r13a, release 1.2: base rebuilt from an empty build folder on a new machine (f4cd93a)
     - GDS, make signoff and signoff run --release (base): SIGNOFF PASS, 31 checks, every figure as r12a
     - +0.313
     - 0
     - +0.084 (fast)
     - 0
     - 0 (router and KLayout decks; LVS clean)
     - 840,318 (806,419 without spares)
     - 44,342 (2,669 spares)
     - signoff_r13.rst
   * - r13a, ECO two metal-only, spare choice on the timing model (5f8077e)
     - GDS, whole sign-off (eco2): FAIL on rebuilt only (scan_in[5] entries); views renewed; --release: SIGNOFF PASS, 32 checks
     - +0.311
     - 0
     - +0.084 (fast)
     - 0
     - 0 (router and KLayout decks; LVS clean)
     - 840,318
     - 44,342 (9 spares used)
     - signoff_r13.rst
   * - r13a, ECO one metal-only, spare choice on the timing model (91017d2)
     - GDS, whole sign-off (eco): FAIL on slack, the setup goal, rebuilt and record; the other 28 checks pass, frozen, DRC and LVS among them
     - -0.457
     - -1.566 (4 endpoints)
     - +0.061 (fast)
     - 0
     - 0 (router and KLayout decks; LVS clean)
     - 840,318
     - 44,342 (32 spares used)
     - signoff_r13.rst
