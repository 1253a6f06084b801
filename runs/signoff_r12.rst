Release 1.2 candidate: spare cells in the base, metal-only ECOs, run r12a
==========================================================================

Run r12a built the base of release 1.2 from an empty build folder at 8
threads (``make gds``, 80 minutes from synthesis to GDS), with the spare
clusters of the plan (Specification, Floorplan, Spare cells) inserted after
global placement. ECO two and ECO one were then derived again on it in the
new metal-only mode of ``flow/eco.tcl``. The base and ECO two were signed
off with ``signoff run`` (own ``--out``), and the own checks ran on the base.
The figures below come from those runs; the run is a candidate, not the
release run, and the views and ``runs/signoff.csv`` were not yet renewed when
it ran, so ``rebuilt`` and ``record`` failed on the base as expected.

Base
----

Placement put 157 clusters (118 on the lattice, 24 dense, 15 for registers
out of reach), 2,669 cells and 33,898 um² (FLW-982). Every spare flop's
clock pin was the only unclocked pin that ``check_setup`` reported
(FLW-984, 157 pins). The floorplan check passed with 6,388 of 6,388 flops on
the chains and the 157 free spare flops left out, at 49.3% over the L
(target 46%, stop at 50%). The spares were made FIRM before the tree
(FLW-985), and the own spare check on the routed base passed:

.. code-block:: text

   PASS reach sdfrbp_1: worst 108.1 um (limit 120 um) ... 0 beyond the limit
   PASS reach buf_4: worst 113.2 um (limit 120 um) ... 0 beyond the limit
   PASS spare area: 33898 um2, 4.20% of 806419 um2 standard cells without spares (limit 5%),
        4.03% of 840318 um2 with them, macros excluded
   PASS spares clear of the notch: 0 spares in (0 0 1148.16 718.20) um
   PASS spares clear of macro keep-outs: 0 spares within 10 um of 7 macros
   SPARE PASS

The worst reach of the thirteen types lies between 107.0 um (``inv_1``,
``o21ai_1``) and 113.2 um (``buf_4``). The sign-off run of the base passed
every check of the design (timing, DRC, LVS, antennas, equivalence,
structure, power, IR drop) and failed three: ``goals`` on the cell area
(840,318 um² against the 1.1 goal of 838,000) and the power (55.59 mW against
55.2), ``rebuilt`` (views not yet renewed) and ``record`` (cell area and
excepted endpoints against the 1.1 figures). The goals were then restated
for release 1.2 (``signoff/chalawan_lbt.toml``): the design's own cells keep
the 838,000 um² and the spares add their 33,898 um², and the power is stated
with the spares' share. The design's own cells came to 806,419 um², 3,376
um² over release 1.1, from 129 more balancing buffers and 136 more hold
buffers of the tree built again around the clusters.

.. list-table:: Base, release 1.1 (run r11i) against release 1.2 (run r12a)
   :header-rows: 1

   * - figure
     - 1.1
     - 1.2
   * - spare clusters, cells, area
     - none
     - 157, 2,669, 33,898 um² (4.20% of the other cells)
   * - setup, slow corner (ns)
     - +0.255
     - +0.313 (``u_histogram.u_memory.rdata[29]`` to the macro's ``A_DIN[27]``)
   * - hold, fast corner (ns)
     - +0.076
     - +0.084 (``gen_bank[2].u_slice.partial[60]`` to ``gen_bank[3]...partial[61]/SCD``)
   * - ``clk_core`` skew and mean insertion, slow corner, clock report (ns)
     - 1.012, 2.116
     - 1.186, 2.166
   * - hold buffers, tie cells (other than the spares')
     - 1,348, 627
     - 1,484, 627
   * - cell area (um²)
     - 803,040
     - 840,318 (806,419 without spares)
   * - power, typical, workload (mW)
     - 55.00, clock 14.35
     - 55.59, clock 14.83; spares' leakage 0.5 uW
   * - wire length (um)
     - 2,637,500
     - 2,669,489
   * - placed cells (macros excluded)
     - 41,410
     - 44,342 (41,673 without spares)

The power rose by 0.59 mW, 0.49 mW of it in the clock network. The spares
themselves draw no clock power (their clocks are tied) and leak 0.5 uW
(sign-off's leakage 12.28 uW against 11.81), so the rest comes from the tree
built again around the clusters: 721 balancing buffers against 592. The
``clk_core`` skew grew from 1.012 to 1.186 ns; its latest sink is again a
leaf of bank 3's slices (``u_matched_filter.gen_bank[3].u_slice.pair[1][22]``
at 3.172 ns on ``clock_leaf_net_918206``). The fix named for that (one clock
gate for each side of bank 3) was not tried in this run. The clock report's
published figures now follow the 1.2 base (``scripts/clock_report.tcl``).

Worst paths of the base by mode and corner (sign-off, ns):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func, slow
     - +0.313, ``u_histogram.u_memory.rdata[29]`` to the macro's ``A_DIN[27]``
     - +0.232, ``gen_bank[2].u_slice.pair[2][37]`` to ``partial[64]/D``
   * - func, typical
     - +2.434, ``scan_in[5]`` to ``gen_threshold[2].low_word[22]/SCD``
     - +0.136, ``u_energy_detector.window_energy[18]`` to ``g_bank[4].energy[26]/SCD``
   * - func, fast
     - +2.824, as typical
     - +0.084, ``gen_bank[2].u_slice.partial[60]`` to ``gen_bank[3].u_slice.partial[61]/SCD``
   * - shift, slow
     - +0.446, ``scan_en`` to ``gen_bank[3].u_slice.partial[66]/SCE``
     - +0.232, as func
   * - shift, typical
     - +3.411, as slow
     - +0.136, as func
   * - shift, fast
     - +5.088, as slow
     - +0.084, as func

ECO two
-------

The patch of 1.1 (5 gates and a flop) maps onto the spare types as 3
``o21ai_1``, 2 ``nand2_1`` and 3 ``inv_1`` and the flop, checked exhaustively
over its 9 inputs and then against the new netlist at every register, macro
input and port. The script took spares of clusters 88, 98, 99, 100 and 108,
41.7 to 93.8 um from the cells' first places, clocked the flop
(``spare_99_sdfrbp_1_0``) from ``clknet_leaf_218_clk_core_regs`` 19.9 um away
and put it into chain between ``group_word[0][5]`` and ``group_word[0][7]``.
The first routing round left 3 violations with three other nets in the way,
none with a held shape; the second round routed them with the change (33
nets in all, 0 violations):

.. code-block:: text

   [WARNING FLW-0995] 3 DRC violations; 3 other nets in the way may move on the ECO's layers:
       clknet_leaf_165_clk_core_regs log_active_buffer net15452
   [INFO FLW-0994] ECO routing spliced: 33 nets (33 whole, 0 joined, 0 cut back), 910 shapes added, 620 removed.
   routed: ECO setup slack 1.191 ns (spare_99_inv_1_0/Y), hold slack 0.160 ns (spare_99_sdfrbp_1_0/SCD);
       design setup 0.312 ns, hold 0.084 ns
   [INFO FLW-0954] ECO eco2: 9 spares used, 0 cells moved, 0 added and 0 removed.

The own mask comparison of the two routed DEFs (``scripts/mask_diff.py``):

.. code-block:: text

   base layers: 139806 components at the start, 0 placements differ
   Metal1: 417 shapes at the start, 7 added, 0 removed
   Metal2: 228713 shapes at the start, 295 added, 212 removed
   Metal3: 110597 shapes at the start, 145 added, 80 removed
   Metal4: 18485 shapes at the start, 23 added, 5 removed
   Metal5: 15936 shapes at the start, 0 added, 0 removed
   Via4: 24026 shapes at the start, 0 added, 0 removed
   masks changed: Metal1, Metal2, Metal3, Metal4, Via1, Via2, Via3
   PASS held masks unchanged

Its sign-off run passed ``frozen`` (14 of 14 items, ``base_layers`` and the
held layers among them, the spare flop as the one allowed clock-tree change),
``equiv``, ``slack``, ``routing``, ``antenna``, ``drc`` and ``lvs``, and the
goals of no cell added, removed, moved or resized (33 nets rerouted). Its
own checks passed: scan flush of the eight chains (6,389 registers, 156 free
spare flops left out), four-state reset test of the patched RTL, TopMetal2,
the clock report at three corners and two modes against the 1.2 base's
figures, the views check at three corners, and the mask comparison.

Record runs
-----------

With the base's goals restated and the views of the base and ECO two
renewed (``make views-commit``; the LEFs are unchanged), ``signoff run
--record`` of each (own ``--out``, run r12b, on the same databases) printed:

.. code-block:: text

   SIGNOFF PASS chalawan_lbt: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS chalawan_lbt-eco2: 31 passed; not applicable: levels, faults, record

They wrote the figures of both into ``runs/signoff.csv``. These are
candidate runs; the release run from an empty build folder, with
``--release``, is still to be made once ECO one is built.

ECO one
-------

ECO one starts from ECO two's routed database. Its first attempt stopped in
the patch comparison: the log-overrun register of ECO two is the spare flop
``spare_99_sdfrbp_1_0`` there, so the comparison saw a register gone and a
new one. The ECO script now gives a spare flop that a change makes a
register the register's name as a property (``eco_register``), and the
connectivity dump and the changed endpoints use it. The patch (25 cells of
1.1) then maps onto 19 gates of the spare types and the eight flags'
flops. Each flag's flop took the spare whose cost, the distance from its
first place plus twice its clock wire to a leaf of its channel's gated
branch with room, was least; that put them 60 to 354 um from their first
places and 10 to 156 um from their leaves.

The second attempt stopped where the scan stitching opened a chain on the
net ``record[55]``, whose branch to the next scan input runs on Metal5
(FLW-990). Chain positions on a net with wires on a held layer are now
left out. The third attempt routed in six rounds:

.. code-block:: text

   round 1: 93 nets (89 whole, 4 joined to kept shapes); 16 violations, 12 other nets in the way
   round 2: 105 nets; 2 violations, 1 other net in the way
   round 3: 106 nets; 1 violation among the changed nets (Metal1 spacing of eco_net_1)
   round 4: up to 40 iterations; 2 violations, 1 other net in the way (_20083_)
   round 5: 107 nets, clean; net13295 breaks the antenna rule: spare_118_antennanp_0
   round 6: 109 nets, clean, no antenna violation
   [ERROR FLW-0990] Net spare_108_tie_net_0 has no routing after detailed routing.

That tie net had lost every load to the change, so its driver was its only
pin and there was nothing to route. The check now asks for routing only on
a net with two terminals or more, and the round limit was raised from six
to eight.

The fourth attempt built ECO one: 29 spares used (19 gates, 8 flops and 2
diodes), 109 nets routed and spliced, and no instance added, removed or
moved. Its timing misses the setup goal by far:

.. code-block:: text

   [INFO FLW-0994] ECO routing spliced: 109 nets (105 whole, 4 joined, 0 cut back), 3920 shapes added, 2099 removed.
   routed: ECO setup slack -0.742 ns (spare_109_o21ai_1_0/Y), hold slack 0.087 ns (spare_98_sdfrbp_1_0/SCD);
       design setup -0.742 ns, hold 0.084 ns
   Startpoint: u_segmenter.decision_channel[1]$_DFF_P_
   Endpoint: u_segmenter.duty_address[3]$_SDFF_PN1_

The path runs from the segmenter's decision register through patch gates on
spares of different clusters (``spare_109_o21ai_1_0`` among them) to the
duty address. The spare choice prices only the new wire's load on a start
driver with little slack in the start database, and that driver had slack
to spare there; the delay of the patch path itself, through gates up to
240 um from their first places, is not priced. The next step is to price
the arrival at each patch cell through the chosen spares, and to time the
patch path before routing. ECO one's views, own checks and sign-off were
not run.
