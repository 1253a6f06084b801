Release 1.2, run r13a: rebuild from an empty build folder, spare choice on a timing model
========================================================================================

Run r13a rebuilt release 1.2 on a new machine, with ``build/`` linked to an
empty folder, at 8 threads. The base was built by ``make gds`` at commit
f4cd93a (97 minutes from synthesis to GDS); the commits after it change no
input of the base flow. ``make signoff`` then ran the base's own checks,
planted faults and sign-off run, and built ECO two with the spare choice on
the patch's timing model (commits f2e3d17 and 5f8077e, below). ECO one and
ECO two were then built again with the later scripts, as listed under each.
Each ``signoff run`` had its own ``--out``.

Base
----

The rebuild equals run r12a in every figure that sign-off records: 157
clusters, 2,669 spare cells and 33,898 um² (FLW-982), 44,342 placed cells,
840,318 um² of cells, 2,669,489 um of wire, setup +0.313 ns (slow), hold
+0.084 ns (fast), 55.59 mW (clock 14.83 mW), and ``record`` 28 of 28 within
2% of ``runs/signoff.csv``. ``rebuilt`` passed, so the committed views of the
base equal the rebuilt ones. The own checks passed (spare reach worst 108.1
um to a flop and 113.2 um to any type, scan flush, four-state, TopMetal2,
clock report at three corners and both modes, views against flat timing),
and each planted fault was seen to fail (spare check on the removed cluster
``spare_53_``, scan flush on the broken chain, four-state test, TopMetal2
strap, clock report on downsized buffers, views check on the scaled arc and
the notch obstruction, masks on the moved Metal5 wire, the ECO router on a
held-layer branch).

.. code-block:: text

   make signoff, base branch:   SIGNOFF PASS chalawan_lbt: 31 passed; not applicable: frozen, levels, faults
   signoff run --release:       SIGNOFF PASS chalawan_lbt: 31 passed; not applicable: frozen, levels, faults

Spare choice on a timing model
------------------------------

ECO one of run r12a missed setup by 0.742 ns through patch gates on spares
of several clusters: the choice by distance priced only the new wire's load
on a start driver. The script now improves that choice on a timing model of
the patch at the slow corner (``flow/eco_timing.tcl``, doc/eco.rst, Choosing
a spare): arrivals and required times from the start database, the Liberty
delay of each spare type (``flow/eco_delays.py``) for the half-perimeter wire
of its output net, and moves and swaps among free spares while the sum of
the shortfalls under 0.6 ns falls. Commit f2e3d17 summed the shortfalls at
the endpoints only; commit 5f8077e adds every patch cell's output, so that a
move on one of two parallel paths counts, and takes candidates near the
centre of what a cell connects to as well. The choice alone takes about two
minutes (``ECO_CHOICE_ONLY=1``).

.. list-table:: Estimates of the model against routed and extracted timing (slow corner, ns)
   :header-rows: 1

   * - revision
     - by distance
     - on the model
     - routed (ECO pins, eco.tcl)
     - patch wire by distance / on the model (um)
   * - ECO two
     - +1.136
     - +1.433
     - +1.453
     - 1,986 / 1,396
   * - ECO one, f2e3d17
     - -1.296
     - -0.964
     - not routed (stopped)
     - 11,929 / 9,406
   * - ECO one, 5f8077e
     - -1.296
     - -0.711
     - -0.457
     - 11,929 / 10,065

ECO two
-------

Built at commit 5f8077e. The patch maps onto 9 spares, as in run r12a, but
the model takes clusters 87, 98, 99 and 108 (r12a: 88, 98, 99, 100 and 108),
with 590 um less patch wire. The flop ``spare_98_sdfrbp_1_0`` is clocked
from ``clknet_leaf_238_clk_core_regs`` 7.6 um away and sits in chain 5
between ``time_count[16]`` and ``time_count[23]``. Routing took two rounds
(3 other nets in the way in the first): 33 nets, 794 shapes added, 607
removed. No instance was added, removed, moved or resized.

Its sign-off run passed every check but ``rebuilt``: the Liberty views
differ from those of r12a in the four ``scan_in[5]`` constraint entries of
each corner (the chain position of the new flop), and the LEF is unchanged.
``record`` passed (setup +0.311 ns, hold +0.084 ns, 840,318 um², 2,671,390
um of wire, 55.60 mW). The views were then renewed (commit f45b6f2). The
own checks passed: scan flush, four-state, TopMetal2, clock report, views
against flat timing at three corners, and masks (Metal1 to Metal4 and Via1
to Via3 changed, held masks unchanged).

.. code-block:: text

   make signoff-rev REV=eco2:   SIGNOFF FAIL chalawan_lbt-eco2 (not signed off): 31 passed; failed: rebuilt
   signoff run --release:       SIGNOFF PASS chalawan_lbt-eco2: 32 passed; not applicable: levels, faults

The ``--release`` run ran after the views were committed (commit f45b6f2).

ECO one
-------

Its first build at commit 5f8077e stopped in the third routing round with
FLW-966: the router's list of nets for spare diodes gave
``clknet_4_10__leaf_u_segmenter.g_bank\[3\].gated_clk``, which Tcl's list
reading turned into a name without the database's escapes. Commit 91017d2
looks the net up with them as well. ECO one was then built from ECO two's
database of this run.

- 27 spares for the patch (19 gates: 8 ``nor3_1``, 4 ``a22oi_1``, 2
  ``nand2_1``, 2 ``nor2_1``, 2 ``inv_1``, 1 ``o21ai_1``; and the 8
  ``low_pending`` flops on their channels' gated leaves), and 5 spare diodes
  for antenna faults (two on gated clock leaves of ``g_bank[2]`` and
  ``g_bank[3]``).
- Routing in four rounds: 7 other nets in the way in the first, diodes in
  the second and third; 104 nets, 2,878 shapes added, 1,887 removed.
- No instance added, removed or moved (FLW-954).
- Setup -0.457 ns on extracted parasitics (r12a: -0.742), hold +0.061 ns.

.. code-block:: text

   u_segmenter.decision_channel[1]$_DFF_P_/CLK      2.26
   decision_channel[1]/Q (sdfrbp_1)          0.54   2.80
   _41733_/Y (nor2_2)                        0.31   3.11   channel decode
   place13599/X (buf_2)                      0.50   3.61   decode net, now with a new branch
   spare_99_a22oi_1_0/Y                      0.53   4.14
   spare_109_nand2_1_0/Y                     0.19   4.33
   spare_109_o21ai_1_0/Y                     0.19   4.52
   spare_109_nor2_1_0/Y                      0.28   4.79
   spare_109_inv_1_0/Y                       0.37   5.16   patch output (eco_net_10)
   _59208_/Y ... duty_address[3]/D                  9.54   required 9.08

Its sign-off run (``make signoff-rev REV=eco``) read the same -0.457 ns
(4 endpoints, -1.566 ns in all) and hold +0.061 ns, and passed 28 checks,
among them ``frozen`` (base layers and every held layer unchanged, 0 cells
added, removed, moved or resized), DRC, LVS, antennas, equivalence and the
bench (6 cycles, 245.76 Msps). It failed ``slack``, the setup goal,
``rebuilt`` (``views/eco`` still hold ECO one of 1.1) and ``record`` (1.1's
figures). Those four are pending rows under ``chalawan_lbt-eco:``, written
from this run; an ``--only slack,rebuilt,goals,record`` run matched each of
them. The own checks passed (scan flush, four-state, TopMetal2, clock
report, views against flat timing) but for the mask comparison:

.. code-block:: text

   SIGNOFF FAIL chalawan_lbt-eco (not signed off): 28 passed; failed: slack, rebuilt, goals, record
   Metal5: 15936 shapes at the start, 3 added, 3 removed
   FAIL held masks changed: Metal5

The three Metal5 shapes were patches (``RECT``) of nets joined to their kept
shapes, which the splice wrote again from the other end of the segment: the
same rectangles, as ``frozen`` found. ``scripts/mask_diff.py`` compared a
patch by its reference point and offsets; it now compares the absolute
corners (commit 89bacd3), and a new planted fault (a Metal5 patch grown by
1 um) fails it. Run again on the same DEFs, ECO one changes Metal1 to
Metal4 and Via1 to Via3 and no held mask, and ECO two the same.

The patch's output net replaces ``below_low``'s ``Q_N`` at ``_59208_``,
whose start slack was +1.93 ns, and its selection of the eight flags puts
five weak gates on spares of clusters about 100 um apart behind the channel
decode. The model put the same path 0.25 ns later than the extraction did.
What is left is structural: the eight flops of the flags take eight
clusters, since each cluster has one spare flop, and the patch's output net
still reaches two far loads (``_59208_/A`` and ``place13749/A``, whose own
slack is +5.6 ns). Neither a denser spare plan in the segmenter nor a spare
buffer that takes the far, uncritical load was tried in this run.

Script versions
---------------

ECO two was built at commit 5f8077e and ECO one at 91017d2. Commit 91017d2
changes only the diode net lookup, which ECO two does not reach (it takes no
diode), and commit 62206eb only the numbers of the model's messages
(FLW-975 to FLW-979, clear of those of ``flow/corner_spef.tcl`` and
``scripts/views_spef.tcl``). The make rules of the ECOs compare dates, so
the dates of both revisions' results were set after those commits, and make
builds neither again from the same content; a rebuild from an empty folder
at the final commit runs the same scripts on the same inputs.
