Chalawan-LBT integration notes
==============================

Chalawan-LBT is delivered as one hard block, ``chalawan_lbt``, in IHP SG13G2.
It is an L-shaped macro, and the channelizer sits in its notch. The chip gives
it two clocks, two resets and one supply, feeds that supply from TopMetal2
straps across the block's TopMetal1 straps, and connects the sample stream,
the busy flags, the register port and the scan ports at the pins listed below.
Coordinates are in um from the lower-left corner of the block's bounding box.

The outline, the pins and the power grid were frozen with the netlist, so
their figures below hold for every revision. They were read from the routed
base database. The clock insertion delays, the scan chain lengths and the IR
drop are those of the current routed base database and will be updated from
the final one.

Placement and outline
---------------------

The block is placed in R0 with the notch to the south-west. Its abstract
declares no symmetry, so it can't be mirrored or rotated, and each interface
faces its neighbour only in R0. The stream pins face the channelizer in the
notch, the busy flags face the host's trigger unit to the east, and the
register port faces north.

.. list-table::
   :header-rows: 1

   * - item
     - figure (um)
   * - bounding box
     - 2295.84 x 1436.40 (1.6:1, 3,297,745 um²)
   * - core
     - (10.08, 11.34) to (2285.76, 1425.06)
   * - notch, south-west
     - (0, 0) to (1148.16, 718.20)
   * - north arm
     - full width, from y = 718.20 to the top edge
   * - south-east arm
     - from x = 1148.16 to the east edge, full height

The notch is empty. The block has a placement blockage there and an
obstruction on every routing and cut layer from Cont to TopMetal2, and the
abstract carries no shape in it, so the chip can place and route the
channelizer freely inside.

The block builds right up to the notch's two inner edges. Its rows begin at
the east edge (x = 1148.16), so cells abut it, and the nearest Metal1 rail and
Metal2 wire are 0.22 and 0.34 um from it. Above the north edge
(y = 718.20) the first row is left out, so cells start 3.78 um above the edge,
but a Metal3 wire comes within 0.69 um and the TopMetal1 straps start 1.64 um
above it. Of the layers that standard cells and their wiring use, the widest
spacing rules across such an edge are the kit's NW.b1 (1.8 um between NWells
of different nets) and TM1.b (1.64 um). The chip must keep its own cells and
wires at least 5 um inside the notch from both inner edges, which covers
those rules with margin. Only the wires to the stream pins cross that
keep-out, on Metal4 from the south.

Pins
----

Every signal pin is a 0.3 x 2 um rectangle whose outer side lies on its edge.
Pins on edges that face north are on Metal4, pins on the east and west edges
on Metal3. The pins of an interface are spread evenly over their stretch of
edge, in the order listed from west to east or from south to north, each bus
with its lowest index first. The span runs from the first to the last pin
centre.

.. list-table::
   :header-rows: 1

   * - interface
     - ports, in order
     - edge
     - layer
     - span
     - pitch
   * - sample stream, core clock and reset
     - ``stream_valid``, ``stream_channel``, ``stream_i0``, ``stream_q0``,
       ``clk_core``, ``rst_core_n``, ``stream_i1``, ``stream_q1``
     - north edge of the notch, y = 718.20
     - Metal4
     - x = 59.68 to 1098.40
     - 19.6
   * - busy flags and interrupt
     - ``lbt_busy``, ``lbt_irq``
     - east, x = 2295.84
     - Metal3
     - y = 767.02 to 909.40
     - 17.8
   * - register port
     - ``clk_reg``, ``rst_reg_n``, ``reg_req``, ``reg_write``, ``reg_addr``,
       ``reg_wdata``, ``reg_rdata``, ``reg_ack``
     - north, y = 1436.40
     - Metal4
     - x = 1811.92 to 2263.12
     - 5.7
   * - test
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - west, x = 0
     - Metal3
     - y = 766.60 to 1057.66
     - 17.1

The pitch varies by one track step around the mean given. The clock pins are
``clk_core`` at x = 608.32 on the notch edge and ``clk_reg`` at x = 1811.92 on
the north edge.

Supply
------

``VDD`` (1.2 V nominal) and ``VSS`` are the block's only supplies. Their pins
are the block's vertical TopMetal1 straps:

.. list-table::
   :header-rows: 1

   * - item
     - ``VDD``
     - ``VSS``
   * - straps
     - 30
     - 30
   * - width
     - 4.0
     - 4.0
   * - pitch
     - 75.6
     - 75.6
   * - centres
     - x = 67.88 to 2260.28
     - x = 30.08 to 2222.48
   * - above the notch (x < 1148.16)
     - 15, from y = 719.84 to 1425.3
     - 15, from y = 719.84 to 1425.3
   * - east of the notch
     - 15, from y = 11.1 to 1425.3
     - 15, from y = 11.1 to 1425.3

Each ``VDD`` strap lies 37.8 um east of a ``VSS`` strap, so the rails
alternate across the block. A few ``VSS`` straps reach 0.4 um further at one
end.

TopMetal2 belongs to the chip. The block draws no shape on it
(``make own-topmetal2`` checks the GDS), so the chip can route its power mesh
and long wires across the whole block. The chip must provide horizontal
TopMetal2 straps over the block as follows, with a TopVia2 array wherever a
strap crosses a TopMetal1 strap of its own rail.

.. list-table::
   :header-rows: 1

   * - rail
     - strap centres (block y)
     - straps
     - width
     - pitch of the rail
   * - ``VDD``
     - 25, 125, 225, ... 1425
     - 15
     - 10 um
     - 100 um
   * - ``VSS``
     - 75, 175, 275, ... 1375
     - 14
     - 10 um
     - 100 um

Adjacent straps are 50 um apart between centres and 40 um apart between
edges. The kit's TM2.bR rule asks for 5 um between TopMetal2 lines where one
is wider than 5 um and they run side by side for more than 50 um. These straps
are 10 um wide and run side by side across the block, so the rule applies to
them, and 40 um meets it with a wide margin. The chip must keep the same 5 um
between these straps and any other TopMetal2 wire or ring that runs beside
them for more than 50 um.

The block's static IR drop is analysed with the crossings of these straps
with its TopMetal1 straps as the supply. ``scripts/ir_sources.tcl``
(``make own-ir-sources``) derives them from the database, one feed point per
crossing of a chip strap with a TopMetal1 strap of its rail and none over the
notch, and prints them as the ``[power]`` sources of
``signoff/chalawan_lbt.toml``. The frozen grid gives 345 ``VDD`` and 315
``VSS`` feed points, and the sign-off configuration holds exactly these.

The specification limits the static IR drop to 3% per rail (36 mV at 1.2 V).
That is the block's share of the chip's budget, measured from the feed
points. The drop in the chip's own mesh up to the feed points adds to it, so
the chip must budget its own drop on top of the block's 3%. The last measured
block drop is 0.07% static at these sources, on the routed base database that
the whole sign-off run of ``runs/signoff_final.rst`` passed, at the 54.6 mW
(about 46 mA) that its power check found on the testbench's workload at the
typical corner.

Clocks and resets
-----------------

The chip provides both clocks in each mode as follows.

.. list-table::
   :header-rows: 1

   * - port
     - functional mode
     - scan shift
   * - ``clk_core``
     - 7.5 ns (133.3 MHz)
     - 20 ns
   * - ``clk_reg``
     - 20 ns (50 MHz), asynchronous to ``clk_core``
     - 20 ns, in phase with ``clk_core``

Sign-off times every path of the block, the port paths included, with 225 ps
setup and 50 ps hold uncertainty and 5% OCV.

Each clock is buffered inside the block from its pin to the registers. The
port budgets are counted from the mean arrival of the rising edge at the
block's register clock pins, not from the pin. The chip therefore balances its
clock tree to that mean register arrival, and delivers the edge at our clock
pin earlier than at its own registers by the insertion delay below. These are
the figures of the specification's "Clock tree" subsection, measured on the
final base database by ``scripts/clock_report.tcl`` (``make own-clock``).
The block holds the mean
insertion delay within 50 ps of them. The timing models also carry the
insertion delay of each clock pin (``min_clock_tree_path`` and
``max_clock_tree_path``).

.. list-table:: Clock tree (ns), release 1.2 (run r12a), and change from 1.1
   :header-rows: 1

   * - corner
     - ``clk_core`` mean insertion
     - ``clk_core`` skew
     - ``clk_reg`` mean insertion
     - ``clk_reg`` skew
   * - slow, 1.08 V, 125 C
     - 2.166 (+0.050)
     - 1.186 (+0.174)
     - 0.584 (+0.009)
     - 0.033 (-0.001)
   * - typical, 1.2 V, 25 C
     - 1.397 (+0.033)
     - 0.785 (+0.123)
     - 0.375 (+0.006)
     - 0.023 (-0.002)
   * - fast, 1.32 V, -40 C
     - 0.959 (+0.023)
     - 0.539 (+0.071)
     - 0.250 (+0.003)
     - 0.017 (-0.002)

Against release 1.1 the ``clk_core`` insertion rose by 23 to 50 ps, since the
tree was built again around the spare cells, so a top level balanced to the
figures of 1.1 must be balanced again to these.

Both resets are active low and asserted asynchronously. Each must stay low for
at least 60 ns (three ``clk_reg`` periods) with both clocks running, and they
may be asserted alone or together, in any order. Each is released inside the
block through a two-stage synchronizer in its own domain, which leaves reset
at the second edge of its clock after the pin rises, so the release needs no
timing against either clock. The block's constraints bound both reset paths
to 7.5 ns from the pin and check no hold on them.

After a core reset the block clears its histogram and history memories for
256 core cycles (1.92 us) and then sets ``STATUS.INIT_DONE``. Until then it
drops stream beats and leaves register requests unacknowledged.
``reg_req`` must be low when ``rst_reg_n`` rises, as it is when the host is
reset with the port. A request raised after the rise is captured from the
third ``clk_reg`` edge after it. In ``test_mode`` both synchronizers are
bypassed, and the reset pins drive the flops directly.

Port budgets
------------

The budgets are those of the mode constraints,
``constraints/chalawan_lbt_func.sdc`` and ``constraints/chalawan_lbt_shift.sdc``,
which both read ``constraints/chalawan_lbt.sdc``. Every input and output delay
is counted from the mean register arrival of its clock. The block is timed
with ``sg13g2_buf_2`` driving each input and 20 fF on each output, so the chip
must drive every input at least as strongly and load every output with no
more.

.. list-table:: Port delays, minimum and maximum (ns)
   :header-rows: 1

   * - interface
     - ports
     - clock
     - functional
     - scan shift
   * - sample stream
     - ``stream_*``
     - ``clk_core``
     - input 0 and 2.7
     - input 0 and 5.0
   * - busy flags and interrupt
     - ``lbt_busy``, ``lbt_irq``
     - ``clk_core``
     - output 0 and 3.75
     - output 0 and 5.0
   * - register port inputs
     - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``clk_reg``
     - input 0 and 10.0
     - input 0 and 5.0
   * - register port outputs
     - ``reg_rdata``, ``reg_ack``
     - ``clk_reg``
     - output 0 and 10.0
     - output 0 and 5.0
   * - scan inputs
     - ``scan_in[7:1]``
     - ``clk_core``
     - input 0 and 3.75
     - input 0 and 5.0
   * - scan input of chain 0
     - ``scan_in[0]``
     - ``clk_reg``
     - input 0 and 3.75
     - input 0 and 5.0
   * - scan outputs
     - ``scan_out``
     - ``clk_core``
     - output 0 and 3.75
     - output 0 and 5.0
   * - scan enable
     - ``scan_en``
     - ``clk_core``
     - held at 0
     - changes only while both clocks are stopped; 7.5 from the pin, no hold
       check
   * - test mode
     - ``test_mode``
     -
     - held at 0
     - held at 1
   * - resets
     - ``rst_core_n``, ``rst_reg_n``
     -
     - 7.5 from the pin, no hold check
     - 7.5 from the pin, no hold check

For example, the channelizer's stream data may reach our pins up to 2.7 ns
after the ``clk_core`` edge arrives at our registers, and must not change
before that edge. A busy flag leaves the block in time for a receiver that
needs it 3.75 ns before the next edge.

Scan and test
-------------

Every flop of the block is a scan flop (``sg13g2_sdfrbp_1``), 6,388 in all,
on one of eight chains. ``scan_in[n]`` feeds chain n and ``scan_out[n]``
shows its last flop. The chains were stitched by location after placement,
each a serpentine walk over 30 um bands of rows from the north-east corner,
so chain 0 starts in the north strip and chain 7 ends in the south-east arm.
The order of every flop follows from the netlist view, and
``scripts/scan_shift_sim.sh`` traces the chains of any database and prints
their lengths. On the routed base database the chains are:

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - rows (y)
   * - 0
     - 799 (84 on ``clk_reg``, then 715 on ``clk_core``)
     - 1058 to 1418
   * - 1
     - 799
     - 748 to 1225
   * - 2
     - 799
     - 756 to 1077
   * - 3
     - 799
     - 835 to 972
   * - 4
     - 799
     - 748 to 869
   * - 5
     - 799
     - 658 to 794
   * - 6
     - 799
     - 537 to 684
   * - 7
     - 795
     - 147 to 563

Chain 0 begins with the ``clk_reg`` flops and passes to its ``clk_core``
flops through the lockup latch ``scan_lockup_0`` (``sg13g2_dllrq_1``), which
adds no shift cycle. This is why ``scan_in[0]`` is timed against ``clk_reg``
and the other scan inputs against ``clk_core``. The latch's path into
``clk_core`` carries data only in shift, where both clocks run at 20 ns in
phase; the functional constraints (and the flow's) give it the bound of the
other crossings, 7.5 ns without a hold check, since at the functional periods
the timer pairs edges that the shift never uses.

To shift, the tester holds ``test_mode`` and ``scan_en`` at 1 and both resets
at 1, runs both clocks at 20 ns in phase, and changes ``scan_in`` within the
5 ns budget after the rising edge. ``scan_en`` also enables every clock gate.
``scan_out[n]`` then shows the bit applied to ``scan_in[n]`` as many rising
edges earlier as chain n holds flops. ``scan_en`` changes only while both
clocks are stopped, before and after each capture edge: the shift constraints
bound its tree to 7.5 ns from the pin and check no hold on it. They hold no
value on ``scan_en``, so a capture edge at 20 ns with ``scan_en`` at 0 is timed
as well. The SRAMs' BIST inputs are tied off inside the block, so the memories
have no test access from the pins.

Revisions
---------

The block is delivered in three revisions. Each engineering change is made on
the routed database of the revision before, with the outline, pins, power
grid, feed points and clock tree frozen, so the figures above hold for all
three. The exception is the chain lengths, because every new flop joins the
nearest chain. ECO two uses one spare flop of the base and ECO one eight more.
No change adds or removes a port, and the netlist, GDS, parasitics and timing
models are each revision's own.

From release 1.2 both changes are metal-only. The base carries clusters of
spare cells, and each change is made from them, with no instance added,
removed, moved or resized. The sign-off configuration of each change holds
its base layers (every cell and filler cell in place) and every wire, via and
fill shape of Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 to its
start database, so the masks that a change may touch are these:

.. list-table:: Masks of each revision against the base (release 1.2)
   :header-rows: 1

   * - revision
     - masks that may change
     - masks held by sign-off
   * - ECO two
     - Metal1 to Metal4, Via1 to Via3
     - every base layer (front end, Cont), Via4, Metal5, TopVia1, TopMetal1,
       TopVia2, TopMetal2
   * - ECO one (on ECO two)
     - Metal1 to Metal4, Via1 to Via3
     - as for ECO two

The masks that each change actually touches, layer by layer, are in its run
record (``runs/signoff_r12.rst``).

A further metal-only change is made the same way: its RTL patch goes into
``eco/`` beside the others, ``make`` synthesizes the patched copy and
``flow/eco.tcl`` maps the patch onto the free spares of the latest revision,
routes the changed nets on Metal1 to Metal4 with every other wire held, and
stops if a spare type runs out or a held layer would change. Its own
sign-off configuration keeps the same ``[frozen]`` table and goals. Each
spare used is gone for later changes; ``make own-spares`` with ``SPARE_DB``
on the latest database reports the reach of the spares still free.

.. list-table::
   :header-rows: 1

   * - revision
     - behaviour at the ports and registers
     - sign-off configuration
   * - base
     - frozen RTL, ``STATUS[3]`` reserved (reads 0)
     - ``signoff/chalawan_lbt.toml``
   * - ECO two
     - ``STATUS[3]`` becomes ``LOG_OVERRUN`` (RO, W1C, reset value 0). It is
       set in the cycle after a record is dropped because both log buffers
       are full, stays set until the host writes ``STATUS`` with bit 3 set,
       and raises no interrupt event.
     - ``signoff/chalawan_lbt-eco2.toml``
   * - ECO one
     - ECO two, and a burst closes only after two consecutive windows of its
       channel below the low threshold. The first low window keeps the burst
       open and counts in its length and peak. ``lbt_busy`` still follows the
       window-closing beat after six core cycles.
     - ``signoff/chalawan_lbt-eco.toml``

ECO two is made first, so that it can be delivered alone if the burst-end
rule is not approved. The behaviour of each change is specified in
``doc/eco.rst``, and ``doc/interface.rst`` gives the base register map.

``make views`` builds the views of one revision from its routed database, as
described below, with ``VIEWS_REVISION`` and ``VIEWS_RESULTS`` naming the
revision. The abstract and timing models of each revision are committed under
``views/base/``, ``views/eco2/`` and ``views/eco/``. The outline, pins and
supply straps are the same in all three, and the timing models differ only
by the new logic.

Views
-----

``make views`` builds the hand-off views of one revision from its routed
database into ``build/views/REVISION/``. The revision is ``base`` unless
``VIEWS_REVISION`` names another, and ``VIEWS_RESULTS`` points at the flow's
results folder of that revision, so the ECO revision is built by the same
targets. The netlist, the abstract, the timing models and the constraints
begin with a line that names their generator and revision.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - how it is made
   * - GDS
     - ``chalawan_lbt.gds``
     - copy of the flow's ``6_final.gds``
   * - netlist
     - ``chalawan_lbt.v``
     - ``write_verilog`` of the routed database, without supply
       connections and without fill and tap cells (tie cells and antenna
       diodes stay)
   * - LEF abstract
     - ``chalawan_lbt.lef``
     - written from the routed database by ``scripts/views_lef.tcl``
   * - timing model
     - ``chalawan_lbt_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - ``write_timing_model``, one OpenROAD session per corner
   * - parasitics
     - ``chalawan_lbt_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - OpenRCX on the routed database (``flow/extract.tcl``)
   * - constraints
     - ``chalawan_lbt_func.sdc``, ``chalawan_lbt_shift.sdc``
     - the committed mode SDC read on the routed database and written out
       flat with ``write_sdc``

The abstract and the three timing models of the base revision are committed
under ``views/base/``. ``make views-commit`` copies the built ones over them,
and sign-off compares the two copies (``[[rebuilt]]`` in
``signoff/chalawan_lbt.toml``), so a new base database must be followed by
``make views views-commit`` and a commit.

Abstract
~~~~~~~~

``SIZE`` is the bounding box, 2295.84 x 1436.40. The L itself is given as
an ``OVERLAP`` shape of two rectangles, the north arm (0, 718.20) to
(2295.84, 1436.40) and the south-east arm (1148.16, 0) to (2295.84, 718.20).
The notch carries no shape of any kind, so the chip can place and route there
freely. Metal1 to TopMetal1 are obstructed over the whole L, except for a gap
of the layer's minimum spacing around each pin on that layer, so that a wire
can land on a pin from outside. TopMetal2 carries nothing. Signal pins are the
database's pins, on their edges and layers. ``VDD`` and ``VSS`` are the
TopMetal1 straps (30 of each), which the chip joins from its TopMetal2 straps
by TopVia2. The script stops if a cell, a supply wire or a pin lies in the
notch, or a signal pin is not on an edge of the L. The abstract carries no
antenna figures.

Corners
~~~~~~~

The kit ships one set of extraction rules, at nominal RC. Sign-off extracts
once with them and reads the slow corner with every capacitance scaled by
1.12 and the fast corner by 0.88. Each corner's SPEF view is that extraction
with the same scale in its unit line (``*C_UNIT 1.12 PF`` at slow, ``0.88``
at fast, ``1`` at typ), and each timing model is written from its corner's
SPEF, so the models' port figures carry the wire delay that sign-off times
(since release 1.1; the views of 1.0 read the nominal extraction at every
corner). The cell Liberty is the platform's copy, which the flow and
sign-off read.

.. list-table::
   :header-rows: 1

   * - corner
     - standard cells
     - SRAMs
     - parasitics
   * - slow
     - ``sg13g2_stdcell_slow_1p08V_125C``
     - ``*_slow_1p08V_125C``
     - nominal extraction, capacitance x1.12
   * - typ
     - ``sg13g2_stdcell_typ_1p20V_25C``
     - ``*_typ_1p20V_25C``
     - nominal extraction
   * - fast
     - ``sg13g2_stdcell_fast_1p32V_m40C``
     - ``*_fast_1p32V_m55C``
     - nominal extraction, capacitance x0.88

Timing models
~~~~~~~~~~~~~

Each model is written in a session that has only its own corner loaded,
because with several corners the fast model gets the slow corner's delays.
The session reads the routed database, that corner's SPEF and the functional
constraints with the clocks propagated. The constraints come from a run-time
copy of the committed SDC in the build folder, without ``set_driving_cell``
and ``set_load``. ``write_timing_model`` would count the driving cell into
every arc, and a load that is on the parasitics when they are reduced stays
in the clock-to-output base delay although the writer sets it aside. That
counted the 20 fF twice in a first build, 40 ps at fast and 100 ps at slow. The writer also sets
the derates aside, so every arc is a nominal delay at its corner and the chip
applies its own OCV. We convert ``VDD`` and ``VSS`` to supply pins with a
voltage map and add the semicolon that the writer leaves out after the cell's
area.

A model holds, per port:

* a setup and a hold time against ``clk_core`` or ``clk_reg`` for each data
  input, with the block's clock insertion delay included,
* a clock-to-output table against the load for each output,
* the clock insertion delay as ``min_clock_tree_path`` and
  ``max_clock_tree_path`` on both clock pins, for balancing the chip's tree.

Note the following when the chip times against the models:

* The resets have recovery arcs only. The block's constraints bound them by
  7.5 ns from the pin and drop their hold checks, since both are released
  through synchronizers.
* ``scan_en`` and ``test_mode`` have no arcs, because the functional mode
  holds them at 0. Shift timing at the scan ports is that of the shift SDC on
  the netlist and SPEF.
* Each output has one clock-to-output table per edge, taken from its latest
  path. The earliest change is right only where every path to the output
  has the same delay. Here each output is driven from its own register
  through a buffer, and the check below finds the earliest change within
  tolerance too.

Check
~~~~~

``make views-check`` reads the LEF and each timing model back in OpenROAD,
under a small top module that wires every block port to a top port of the
same name, and compares the timing at the ports with the flat timing of the
block's netlist and SPEF at the same corner. Both sides get the same
constraints: the functional clocks with propagated latency, port delays of
zero at the clock's ideal edge, the 20 fF output load read before the SPEF,
the scan controls held at 0, no hold check from the resets, and no derate or
driving cell. Each figure is then a setup time, a hold time or the latest
or earliest clock-to-output delay, per port and clock. The check also holds the abstract
to the L outline, the free notch, pins on the edges, supplies on TopMetal1
and nothing on TopMetal2. It fails on any figure beyond the tolerance, on a
figure that one side has and the other lacks, and on any file that can't be
read.

The tolerance is 1 ps for setup and hold times and 20 ps for clock-to-output
delays. Setup and hold arcs are scalars taken from the same timing graph as
the flat run, so they agree to the 0.01 ps that the model's five decimals
carry. A clock-to-output table puts the chip's load at the output driver as a
lumped capacitance, whereas flat timing puts it at the end of the routed
wire, so the two differ by up to the route's resistance times the load. The
longest output routes are those of ``scan_out`` (about 870 ohm and 154 fF of
wire), whose bound at 20 fF is 17 ps, and we round that up. The faults that
the check is there to catch are much larger. The load counted twice moved the
clock-to-output figures by 40 to 100 ps, and a model of the wrong corner is
off by the whole corner spread (``lbt_irq`` at 23 fF is 2.88 ns at slow and
1.24 ns at fast).

Results on the base database of release 1.1 (run r11g), with the views of
each corner written from its scaled SPEF, as the worst difference of views
minus flat. The ECO revisions' checks pass in the same way.

.. list-table::
   :header-rows: 1

   * - corner
     - setup, 108 figures
     - hold, 105 figures
     - latest clock-to-output, 50 figures
     - earliest clock-to-output, 50 figures
     - result
   * - slow
     - 0.0 ps
     - 0.0 ps
     - -7.9 ps (``scan_out[7]``)
     - -8.2 ps (``scan_out[7]``)
     - pass
   * - typ
     - 0.0 ps
     - 0.0 ps
     - -9.0 ps (``scan_out[7]``)
     - -9.7 ps (``scan_out[7]``)
     - pass
   * - fast
     - 0.0 ps
     - 0.0 ps
     - -10.1 ps (``scan_out[2]``)
     - -10.3 ps (``scan_out[2]``)
     - pass

The models are a little fast at the ``scan_out`` pins, as the lumped load
predicts, so the chip should allow 11 ps there (10.3 ps at most on run r11g).

``make views-check-selftest`` plants two faults at the slow corner. A copy of
the model with the clock-to-output of ``lbt_irq`` scaled by 1.02 fails with
``FAIL output_max lbt_irq clk_core`` (+60.0 ps over 20 ps on run r11i), and a copy of the
abstract with a Metal2 obstruction in the notch fails with ``obstruction on
Metal2 in the notch``.
