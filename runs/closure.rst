Closure runs
============

Runs from the clean rebuild of ``signoff_baseline.rst``, each from a clean
clone at 8 threads, judged at global route and then on the sign-off's own
timing, clock and electrical checks of the routed database. Runs fix1 to fix3
rebuilt the flow from placement or the clock tree; fix4 and fix5 continue
fix1's routed database with a new stage after it. Run fix5 is the base
database that everything after it uses.

Changes of fix1 (commit 2e5fb3d)
--------------------------------

- **Macro input slew.** The history banks take each write-data bit at four
  pins spread along a 784 um pin row, and the two log buffers share their
  record bits, so one register or buffer drove up to 1 mm of wire into pins
  limited to 0.595 ns at the slow corner. ``place_repair.tcl`` now puts a
  buffer at every macro input whose net reaches more than 100 um (464 pins),
  before the clock tree, and the long part of each net ends at buffer inputs.
- **Setup margin before routing.** ``SETUP_SLACK_MARGIN`` of 0.1 ns at the
  tree and at global route, and a second extraction and repair round after
  the post-route reroute, which on the first pass had turned a repaired
  result into -0.124 ns.
- **Hold at the typical corner.** The flow's corners are slow, fast and
  typical, so every repair sees the typical corner's hold misses too.
- **Clock leaves.** At global route, each leaf with a register clock pin over
  0.135 ns at the slow corner (10% under the 150 ps typical limit) is split,
  with timing repaired again after it (22 leaves).
- **Scan enable in the shift mode** (sign-off constraints only): see review
  row R29.

Run fix1 gave at global route +0.101 ns setup and +0.100 ns hold. After
detailed routing the extracted slack was -1.366 ns, with slews up to 4.75 ns
on long nets that the global router's parasitics show without coupling. The
first repair round (343 driver buffers, 19 clock leaves split, 2,601 nets
rerouted) left +0.432 ns setup and -0.086 ns hold, and the second round (6
hold endpoints, 71 nets rerouted) closed it.

Runs fix2 and fix3 (commits 10e855f and c387914)
------------------------------------------------

These split every clock net over the limit, trunk nets and the port nets too,
at global route (40 nets), and fix3 split the clock nets again after the
first reroute (33 nets). The extra stages raised the clk_core skew from
0.94 ns to 1.26 ns at the slow corner, and the second round then had no
extraction after its splits. The result missed setup by 0.151 ns and hold by
0.150 ns on macro input paths, and the record leaf of the segmenter still
read 217 ps. Both changes were taken back (commit 0b88b09), so the committed
flow is that of fix1.

Runs fix4 and fix5 (commit be193a2): clock repair after routing
----------------------------------------------------------------

Both start from the routed database of fix1 (``5_2_route.odb``; every stage
before it has the same inputs) and run only the new stage and those after
it, at 8 threads. The stage, ``flow/clock_repair.tcl``, runs as the
fillcell stage's ``PRE_FILLCELL_TCL``.

Cause. On fix1's extracted parasitics 42 pins of the clock tree were over
125 ps at the typical corner, the worst at 333.9 ps (``clock_split_1217503/A``).
Every one sat at the end of a clock wire that the router had taken round a
macro. The net of ``u_segmenter.record[47]`` (``clknet_6_42_0_clk_core_regs``)
runs from its driver at y = 607 um to sinks in the channel between the two
log buffers: the sinks are 217 to 407 um from the driver, the route to them
580 to 1,524 um, and its wire capacitance 0.30 pF. Another leaf buffer sat
211 um from its driver and 1,082 um from it along the route, round the west
end of a log buffer. The wire delays were 89 to 163 ps. The tree builder
places by distance and cannot see the macros, and a buffer at the far group
of sinks (the route-stage split of fix1) leaves the long wire in front of it.

Fix. For each clock net with a sink over 125 ps at the typical corner, the
slow sinks are grouped (each within 50 um of another, with the other sinks
within 50 um), and each group gets a ``sg13g2_buf_8`` halfway along the route
to its farthest sink, the route taken from the net's guides, at the free row
place nearest that point; a group within 60 um of its driver along the route
would get a ``sg13g2_buf_16`` driver instead, and a slow clock port a
``sg13g2_buf_16`` at its pin. The changed nets are routed again, extracted in
a session of their own, and the next pass takes what is left (at most
three); then setup and hold are repaired with margins of 0.03 ns and the
changed nets routed again.

- fix4 placed each repeater on the straight line from the driver to the
  group. Its repeaters landed at the macros' edges, the routes still went
  round them, and after two passes and the timing repair 18 tree pins were
  over 125 ps (worst 231.8 ps at a buffer input of the matched filter's
  combine clock). Not judged at sign-off.
- fix5 places them along the routed path. Pass 1 put in 32 repeaters and the
  port buffer and routed 233 nets again (42 pins over to 6, worst 196.6 ps),
  pass 2 six repeaters and 70 nets (to 1, worst 131.9 ps), pass 3 one
  repeater and 36 nets (none over, worst 122.8 ps); no driver was resized; the timing repair found
  4 hold endpoints, inserted 7 hold buffers and routed 43 nets again, leaving
  +0.357 ns setup and +0.008 ns hold on the flow's constraints.

Figures at sign-off
-------------------

From ``signoff run --only slack,clocks,electrical,sdc,constrained`` on each
routed database, with the sign-off constraints of commit c554bba (fix5: the
same constraints at commit be193a2, with ``parasitics`` as well).

.. list-table::
   :header-rows: 1

   * - item
     - clean rebuild
     - fix1
     - fix3
     - fix5
   * - setup, worst (slow)
     - -0.296 ns
     - +0.344 ns
     - -0.151 ns
     - +0.252 ns
   * - hold, worst
     - -0.037 ns (fast)
     - +0.020 ns
     - -0.150 ns (fast)
     - +0.012 ns (fast)
   * - shift mode, scan_en bounded to 7.5 ns
     - not timed
     - met
     - -0.073 ns
     - met (+0.792 ns)
   * - macro input slew over the limit
     - 14 pins (slow)
     - none
     - none
     - none
   * - register clock-pin slew, typical
     - 148.3 ps
     - 231.5 ps on 5 of 6,389 pins
     - 217.3 ps on 5 pins
     - 96.6 ps, none over
   * - clk_core skew, slow
     - 0.942 ns
     - 0.939 ns
     - 1.257 ns
     - 1.192 ns
   * - port skew (worst register from the mean)
     - 0.259 ns
     - 0.165 ns
     - 0.453 ns
     - 0.179 ns

After run fix5
--------------

The register clock pins read at most 96.6 ps at the typical corner at
sign-off, and the own clock report finds no pin of the tree over 150 ps in
any mode at any corner (worst 122.8 ps, a leaf buffer's input). Both rows
left ``signoff/pending``. The cost is skew: 1.192 ns for ``clk_core`` at
the slow corner at sign-off against 0.939 ns on fix1, the latest pin now on
a segmenter leaf behind three repeaters on the route round a log buffer, and
setup fell from +0.344 to
+0.252 ns. Hold at the fast corner is +0.012 ns, under the 0.03 ns margin
that the last repair asked for: the reroute after it moved neighbours'
coupling. The whole sign-off run of this database is in
``runs/signoff_base.rst``.

Before fix5 (runs fix1 to fix3)
-------------------------------

Five register clock pins read 231.5 ps at the typical corner, the worst at
``u_segmenter.record[47]``. That register hangs on the trunk net
``clknet_6_42_0_clk_core_regs`` together with a leaf buffer and a split
buffer 400 um away, so it sees the slew at the end of a long trunk wire.
Splitting the leaf at global route (fix1) and splitting trunks as well
(fix3) did not mend it, and the second attempt cost the timing above. The
own clock report also finds 21 buffer inputs and the ``clk_core`` port over
150 ps at the typical corner on fix1. Both were listed in
``signoff/pending`` until fix5.

The clean rebuild before closure passed this check (148.3 ps); fix1's split
on extracted parasitics put a buffer 400 um down that trunk net, and the
register was left on the trunk. The next attempt moves registers that hang on
trunk nets onto a nearby leaf with room, as a scripted stage after the route
repair, and extracts again. Reading the routes showed the wires round the
macros as the cause, and fix5 put repeaters on them instead.
