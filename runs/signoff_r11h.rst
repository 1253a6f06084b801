Release 1.1: ECO one derived again with the setup step, run r11h
=================================================================

Run r11g (``runs/signoff_r11g.rst``) left ECO one at +0.118 ns of setup
against its goal of +0.15 ns. Its worst path runs from
``u_segmenter.decision_channel[0]`` to ``u_segmenter.g_bank[3].windows[1]``,
through base logic that the base reads at +0.871 ns on the same path. A
comparison of the two databases with sign-off's slow-corner SPEF showed the
cause: the patch cells ``eco_cell_13`` (input ``A1``) and ``eco_cell_19``
(input ``B2``) join the decision nets ``_05255_`` (driven by a
``sg13g2_nor2_2``) and ``net12629`` (a ``sg13g2_buf_1``) 226 um and 281 um
from their nearest start pins. That raised the two nets' load from 0.038 to
0.084 pF and from 0.035 to 0.107 pF, and the two stages from 0.266 to 0.483 ns
and from 0.348 to 0.740 ns.

OpenROAD's ``repair_timing -setup``, run on that database with every start
cell and every untouched net held, changed nothing in 86 iterations
(RSZ-0075: it could not rebuffer the held drivers). Commit 666a7b9 adds a
setup step to ``flow/eco.tcl`` instead (``doc/eco.rst``, steps 7 to 9): when
the design's setup slack after the ECO's routing is under 0.2 ns, each input
of a patch cell on a start net whose driver has under 0.2 ns gets an
``sg13g2_buf_1`` of its own at that net's start pin nearest the patch cell;
the script then places the new cells (every start cell locked), routes the
changed nets and times again on the corner-scaled extraction.

ECO one was then rebuilt (``make eco`` with ``START_DB`` and
``START_NETLIST`` set to copies of ECO two's r11g results, since ECO two
needs neither step and its start is unchanged) in the r11g build folder, with
its views, own checks and a whole ``signoff run --record``.

.. list-table::
   :header-rows: 1

   * - figure (ECO one)
     - r11g
     - r11h
   * - design setup after the ECO's routing, script's timing (ns)
     - +0.118
     - +0.118, then +0.255 after two setup buffers
   * - setup slack, slow corner, sign-off (ns)
     - +0.118
     - +0.255
   * - hold slack, fast corner, sign-off (ns)
     - +0.072
     - +0.069
   * - cells added by the patch / by the setup step
     - 25 / 0
     - 25 / 2
   * - start cells moved or removed
     - 0
     - 0
   * - cell area (um2)
     - 803,886
     - 803,901
   * - power, typical (mW)
     - 55.09
     - 55.09
   * - verdict of the record run
     - SIGNOFF FAIL on the setup goal only
     - SIGNOFF PASS (31 checks; not applicable: levels, faults, record)

The script's report (``build/eco/eco/reports/.../eco.txt``):

.. code-block:: text

   routed: ECO setup slack 0.416 ns (eco_cell_19/Y), hold slack 0.072 ns (...); design setup 0.118 ns, hold 0.072 ns
   setup buffer eco_setup_buffer_018742 for eco_cell_13/A1 on _05255_: driver slack 0.118 ns, 226.5 um from its nearest start pin
   setup buffer eco_setup_buffer_118743 for eco_cell_19/B2 on net12629: driver slack 0.118 ns, 281.3 um from its nearest start pin
   isolated: ECO setup slack 0.488 ns (eco_cell_19/Y), hold slack 0.069 ns (...); design setup 0.255 ns, hold 0.069 ns
   cells moved 0, added 66, removed 83

The added and removed counts include filler and antenna cells; every start
cell that the placement holds kept its place (``frozen`` passed, 7 of 7).
The same script run on a scratch copy of the r11g folder before the commit
gave the same report line for line.

Own checks of ECO one (``make own-checks-eco REV=eco``): scan flush of the
eight chains, four-state reset test, TopMetal2, clock report at three corners
and two modes, and the views check, all PASS.

Views from the corner-scaled extraction
---------------------------------------

The same session changed the hand-off parasitics and timing models
(``scripts/views.mk``, ``scripts/views_spef.tcl``): each corner's SPEF view is
now the nominal extraction with the corner's capacitance scale in its unit
line (x1.12 slow, x0.88 fast, x1 typ), as sign-off reads it, and each timing
model is written from it. The views of all three revisions were written again
from the r11g databases (r11h for ECO one) and committed; ``make views-check``
passed on each at all three corners (worst view-minus-flat difference
-10.3 ps at a ``scan_out`` pin, within the 20 ps tolerance). The LEF abstracts
and the typical-corner models of the base and ECO two are unchanged; slow
values moved by up to about +0.1 ns.
