Clock tree of release 1.1
=========================

Release 1.0 built its tree with the stock settings, let the router take the
clock wires round the macros like signal wires, and repaired the slews after
routing. Its records show where the skew came from: 0.555 ns at the tree
(registers only, placement estimates), 0.968 ns after routing, 1.192 ns at
sign-off after the clock repair, all at the slow corner. For 1.1 we read the
tree first, then changed how it is built, and judged every change at the tree
stage and at global route before routing.

Reading the 1.0 tree
--------------------

Two things made the skew. At the tree, the builder pads gated branches in
steps of a whole buffer: the leaves of ``clk_core`` fell into two groups about
0.2 ns apart (mean arrival of each leaf at the slow corner, 1.80 to 1.95 ns and
2.00 to 2.10 ns). After routing, wires that had to pass a macro took the long
way round it. A probe of the global routes (``flow/clock_probe.tcl``, slow
corner) named the cases:

- The placer leaves a clock gate by its enable logic. The gates of the history
  banks' slices sat south of bank 3 while their registers sit in the channel
  north of it, so every net of those subtrees ran round the bank. One leaf
  whose sinks lay 100 um from its buffer had 2,520 um of global route and a
  slew of 0.71 ns.
- Some leaf buffers sat across a macro from their sinks. A buffer north of
  the histogram memory drove registers in the 60 um channel south of it.
- The registers in the channels between the log buffers and the histogram
  memory, which are open only to the west, are reached only round a macro.

Placing the clock nets on Metal4 and Metal5 alone did not remove those
detours, and neither did Metal3 to Metal5 or the whole stack. The detours are
geometry, not congestion.

Changes
-------

.. list-table::
   :header-rows: 1

   * - change
     - file
   * - clock nets on Metal4 and Metal5, estimates with those layers'
       resistance and capacitance
     - ``flow/route.mk``, ``flow/fastroute.tcl``, ``flow/set_rc.tcl``
   * - double width and spacing (``clock_2w2s``) on the nets above the leaves
     - ``flow/clock.tcl``
   * - a trunk buffer every 200 um rather than 100 um
     - ``flow/cts.mk``
   * - each clock gate moved to its registers before the tree is built
     - ``flow/clock_gates.tcl``
   * - each leaf buffer moved to its sinks, and clock nets over the fanout
       limit of 8 split by location
     - ``flow/clock.tcl``
   * - branch balancing at the tree and at global route
     - ``flow/clock_balance.tcl``
   * - the lockup latch of chain 0 by the last ``clk_reg`` flop, on its leaf
     - ``flow/scan_stitch.tcl``
   * - hold margin of 0.1 ns after routing and 0.08 ns in the second round
       and after the clock repair, where 1.0 kept 0.05 and 0.03
     - ``flow/route_repair.tcl``, ``flow/clock_repair.tcl``

Tree-stage experiments
----------------------

``clk_core`` at the slow corner on placement estimates, every register and
macro clock pin. Runs A, C and D used the first 1.1 placement (tie cells
shared within 80 um, the lockup latch still by its ``clk_core`` flop), E and
F the final one.

.. list-table::
   :header-rows: 1

   * - run
     - setting
     - mean insertion (ns)
     - skew (ns)
   * - 1.0
     - stock wire values, buffer every 100 um (registers only)
     - 2.618
     - 0.555
   * - A
     - clock wires at Metal4/Metal5 values, buffer every 100 um
     - 2.237
     - 0.384
   * - C
     - as A, buffer every 200 um
     - 1.956
     - 0.337
   * - D
     - as A, buffer every 150 um, leaves within 30 um
     - 2.215
     - 0.355
   * - E
     - as C, final placement
     - 1.954
     - 0.281
   * - F
     - as A, final placement
     - 2.234
     - 0.385

Global route of run C without balancing read 0.511 ns of skew, of E with
balancing at the tree 0.559 ns (2,520 um on the worst leaf), and of the tree
with gates and leaf buffers moved 0.295 ns (the worst leaf 1,080 um). The
first balancer raised its target with every pass and ran away (1,983 buffers,
skew 0.49 ns). It now balances towards the latest arrival before its first
pass and measures a buffer's delay after each pass. A branch whose sinks lay
behind a buffer that also drove other leaves was delayed twice; the balancing
point is now the gate's clock pin only when no gate lies behind it, else a
leaf buffer that drives only sinks, else the sinks themselves.

Global-route experiments
------------------------

All on the tree of the final settings (gates and leaf buffers moved, fanout
split, balanced at the tree to 0.157 ns), ``clk_core`` at the slow corner on
global-route estimates.

.. list-table::
   :header-rows: 1

   * - run
     - route stage
     - mean insertion (ns)
     - skew (ns)
   * - probe
     - global route alone, no repair, no split
     - 2.187
     - 0.329
   * - r11d
     - stock repair, 12 slow leaves split, then a second balancing (1,354
       buffers)
     - 2.530
     - 0.534
   * - r11e
     - stock repair, 8 leaves over 0.18 ns split, no second balancing
     - 2.211
     - 0.478
   * - G
     - as r11e with the 12 slow leaf buffers made ``sg13g2_buf_16`` in place
       of the split
     - 2.155
     - 0.419

The second balancing could not hold its own estimates: each pass routed the
new nets incrementally, and the routes after the last pass put the latest
branch 0.1 ns later than the target while the earliest, a branch whose balancing
point lay behind a split leaf, never moved. The latest sinks after a split are
the far groups that the split put behind a buffer of its own, on the leaves of
bank 3's slices (``gen_bank[3].u_slice``), whose routes still ran to 1,100 um
round the bank. Upsizing the leaf buffer in place of the split took 0.06 ns
off the skew, but the estimate after it stopped with EST-0104, so that option
stays off and is listed as the next step.

Routed candidate, run r11e
--------------------------

Run r11e is the build folder that ``make signoff`` started empty at commit
1de3c10 (run r11a, through placement), resumed at the clock tree with the flow
of commit 5af7d96 after runs r11a to r11d had stopped there or at global
route (GRT-0183 with the clock rule on, EST-0104 without the stock repair,
and the second balancing). The tree stage balanced
``clk_core`` to 0.157 ns with 581 delay buffers and repaired hold with 821
buffers (1.0: 1,021). Global route split 8 leaves and read 0.478 ns. After
detailed routing the route repair split 17 more leaves on extracted
parasitics, and the clock repair found 59 tree pins over 125 ps at the
typical corner (worst 313 ps at a balancing buffer fed by a trunk round a
macro). In two passes it buffered the ``clk_core`` port, resized 3 drivers
and placed 48 repeaters, leaving none over (worst 124.7 ps), so the guard
changed far more nets than the plan hoped.

``make own-clock`` on the final database (extracted parasitics, one corner a
session):

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk_core`` insertion min / mean / max (ns)
     - ``clk_core`` skew (ns), 1.0
     - ``clk_reg`` skew (ns), 1.0
   * - slow
     - 1.950 / 2.107 / 2.833
     - 0.883, 1.140
     - 0.045, 0.216
   * - typical
     - 1.251 / 1.360 / 1.851
     - 0.600, 0.742
     - 0.029, 0.144
   * - fast
     - 0.862 / 0.935 / 1.287
     - 0.425, 0.519
     - 0.020, 0.099

The latest register, ``u_matched_filter.gen_bank[3].u_slice.partial[1]``,
is 0.73 ns behind the median. Its gate sits south of bank 3 with the
register nearest the centre of its registers, which lie on both sides of the
bank, so its subtree runs north through the channel at the bank's west end
to a buffer in the channel north of the bank, back south the same way to a
split leaf, with a repeater on each pass. The same crossing put the one
setup miss of sign-off on a launch clock 0.62 ns later than its capture
(``runs/signoff_base.rst``). A gate for each side of the bank, or the
slices' registers kept to one side, would remove it; neither was tried.

Cell counts by ``scripts/clock_report.tcl`` (the same line on the rebuilt 1.0
database): 627 tie cells (1.0: 4,886), 1,319 hold buffers (1,272), 2,015
clock buffers and 581 balancing buffers (2,343 and none), 136 clock gates.

Clock wires of 1.0 (left, ``routed_clock_1_0.png``) and of the candidate
(``routed_clock_1_1.png``): the ``clk_core`` pin on the notch's north edge, the
``clk_reg`` pin on the block's north edge.

.. image:: routed_clock_1_0.png
   :width: 49%

.. image:: routed_clock_1_1.png
   :width: 49%

Leaf sizing and sign-off's parasitics, runs r11f and r11g
---------------------------------------------------------

Two findings on the candidate r11e decided the next runs. Its one setup miss
was the flow's parasitics, not its repair: sign-off extracts once with the
kit's rules and reads the slow corner with every capacitance 12% over
nominal and the fast corner 12% under (``C_UNIT`` 1.12 and 0.88 pF in its
SPEF files), where the flow's repairs after routing read the nominal
extraction at every corner. On the r11e database the same timer read
-0.216 ns with sign-off's slow SPEF and +0.108 ns with the nominal one; only
3 endpoints lie under +0.2 ns with sign-off's. And its power was the tree's
buffers: sign-off's per-instance table put 10.85 mW of the 56.21 mW on the
1,918 ``sg13g2_buf_8`` of the trees, 1,507 of which drive eight sinks or
fewer. With ``sg13g2_buf_4`` in place of those 1,507 (``replace_cell`` in a
session with sign-off's parasitics and activity) the database read 53.39 mW,
with the worst sink slew at the typical corner 181 ps at one leaf and 23
leaves over 100 ps.

The flow of commit 5d00c8e therefore

- sizes each ``clk_core`` leaf buffer (one whose loads are all registers or
  macro clock pins) to ``sg13g2_buf_4`` where the worst slew at its sinks stays
  within 0.10 ns at the slow corner on placement estimates, before branch
  balancing (``flow/clock.tcl``, ``CLOCK_LEAF_SIZE_SLEW``);
- reads, in every repair after routing and in the ECO's slack and hold
  repair, a copy of the extraction for each corner whose unit of
  capacitance carries sign-off's scale (``flow/corner_spef.tcl``,
  ``EXTRACT_CAP_SCALE``);
- repairs setup after routing with 0.2 ns of margin, and 0.18 ns in the later
  rounds, for the goal of +0.15 ns; the ECO repairs hold below 0.06 ns with
  0.08 ns of margin.

Tree-stage trials on the r11e placement (``clk_core``, slow corner, placement
estimates):

.. list-table::
   :header-rows: 1

   * - run
     - setting
     - leaf buffers sized / kept
     - skew before / after balancing (ns)
     - balancing buffers
     - hold buffers at the tree
   * - r11e
     - no sizing
     - 
     - 0.350 / 0.157
     - 581
     - 821
   * - H
     - every leaf, ``clk_reg`` too
     - 781 / 99
     - 0.392 / 0.209 (``clk_reg`` 0.043 to 0.125)
     - 599
     - 539
   * - I
     - as H, buffers that drive clock gates too, ``clk_reg`` left out
     - 791 / 101
     - 0.453 / stopped after 778
     - 778 by pass 3
     - 
   * - r11f
     - ``clk_core`` leaves only (the flow of 5d00c8e)
     - 777 / 98
     - 0.392 / 0.209 (``clk_reg`` 0.043)
     - 592
     - 513

Sizing the buffers that drive clock gates put one gated branch 0.06 ns
later, and balancing the rest up to it cost more buffers than the sizing
saved, so those buffers and ``clk_reg``'s keep ``sg13g2_buf_8``. Global route
of H split 11 leaves and read 0.516 ns of ``clk_core`` skew (r11e: 8 and
0.478).

Run r11f (build folder started empty at commit 5d00c8e, 8 threads) then
split 12 leaves at global route (0.546 ns of skew there), 19 on extracted
parasitics after routing, and its clock repair placed repeaters for 61 tree
pins over 125 ps. Its flow timing after the clock repair, and a session with
sign-off's slow-corner parasitics and the same constraints, read one path at
-0.022 ns: the lockup latch of chain 0 (``clk_reg``) into the scan input of
the first ``clk_core`` flop of that chain. The functional mode timed that path at
the functional periods (a falling ``clk_reg`` edge 2.5 ns before a
``clk_core`` edge for setup, at the same instant for hold), and the hold
repair had put 2.9 ns of delay cells on it. The path carries data only in
shift, where the shift mode times it with both clocks at 20 ns in phase.
Commit 812dcc7 gives it the bound of the other crossings in the functional
mode and the flow (7.5 ns, no hold check; the comment in
``constraints/chalawan_lbt_func.sdc`` gives the reason). r11f's sign-off
runs started after that change and read its database with the new
constraints: +0.217 ns of setup, +0.083 ns of hold and 55.10 mW, failing
only on views not yet committed and pending rows that no longer failed. Run
r11g is the build of that commit.

Run r11g
~~~~~~~~

``make gds`` ran at commit 812dcc7 with 8 threads in an empty build folder
(``WORK_HOME`` on the command line, since run r11f's sign-off still used the
``build/`` link); ``make views``, the own checks,
``make eco2``, ``make eco`` and the sign-off runs then ran in this folder
with ``build/`` linked to it. The tree stage sized 777 leaf buffers to
``sg13g2_buf_4`` (98 kept), balanced ``clk_core`` to 0.209 ns with 592 delay
buffers and repaired hold with 512 buffers (r11e: 821). Global route split 11
leaves and read 0.562 ns. After detailed routing the route repair split 19
leaves, and the clock repair found 53 tree pins over 125 ps at the typical
corner (worst 377.6 ps at a balancing buffer fed round a macro); it buffered
the ``clk_core`` port, resized 2 drivers and placed 47 repeaters, leaving
none over (worst 123.0 ps). The guard still changed far more nets than the
plan hoped.

``make own-clock`` on the final database (extracted parasitics, one corner a
session):

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk_core`` mean insertion (ns)
     - ``clk_core`` skew (ns): r11g, r11e, 1.0
     - ``clk_reg`` skew (ns): r11g, 1.0
   * - slow
     - 2.116
     - 1.012, 0.883, 1.140
     - 0.034, 0.216
   * - typical
     - 1.364
     - 0.662, 0.600, 0.742
     - 0.025, 0.144
   * - fast
     - 0.936
     - 0.468, 0.425, 0.519
     - 0.019, 0.099

The latest register is again ``u_matched_filter.gen_bank[3].u_slice.partial[1]``
(2.921 ns at the slow corner), behind the combine gate of bank 3's slice,
three repeaters of the clock repair, a split of the route repair and a split
of global route; the earliest is a free register of the energy detector
(1.909 ns). The leaves sized for power are slower and vary more with their
load, which left 0.05 ns more at the tree and 0.08 ns more at global route
than r11e; the crossing of bank 3 is unchanged and remains the cause of the
miss.

Cell counts by ``scripts/clock_report.tcl``: 627 tie cells, 1,348 hold
buffers (1.0: 1,272; r11e: 1,319), 2,019 clock buffers and 592 balancing
buffers, 136 clock gates. Counted in the stage databases, the hold buffers
were 862 after the tree stage (its repair reported 513 insertions), 1,027
after global route, 1,401 after routing and 1,423 after the clock repair in
r11f, so most of those past the tree come from the repairs after routing,
which now read the fast corner's extraction at 0.88 of nominal and keep
0.1 ns of hold margin.
