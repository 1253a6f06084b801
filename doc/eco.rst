Engineering changes
===================

Two functional changes are made after the netlist freeze, on the routed
database of the base design. The frozen RTL, constraints and flow stay as
they are, so that ``make`` still rebuilds the base revision. Each change is a
set of patches in ``eco/`` (RTL, reference model, testbench, ``design.json``,
specification and interface) that ``make`` applies to a copy under
``build/eco/``, and a script on the routed database. The revisions are:

.. list-table::
   :header-rows: 1

   * - revision
     - content
     - patched copy
     - start database
     - sign-off configuration
   * - base
     - frozen RTL
     - none
     - none (full flow)
     - ``signoff/chalawan_lbt.toml``
   * - ECO two
     - sticky log-overrun flag
     - ``build/eco/eco2/src``
     - routed base
     - ``signoff/chalawan_lbt-eco2.toml``
   * - ECO one
     - ECO two and the two-window burst end
     - ``build/eco/eco/src``
     - routed ECO two
     - ``signoff/chalawan_lbt-eco.toml``

ECO two is made first, so that it can be delivered alone if the customer's
lab does not approve the burst-end rule. Every revision gets its own hand-off
views, and without that approval the ECO-two revision is the one delivered.
Each change is measured against its own start database. From release 1.2
each is a metal-only change on the spare cells of the base, and adds,
removes, moves or resizes no instance.

ECO two: sticky log-overrun flag
--------------------------------

Behaviour
~~~~~~~~~

``STATUS[3]`` becomes ``LOG_OVERRUN`` (W1C, reset value 0). The logger drops
a record when both log buffers are full, and the flag is set at the end of
that cycle. It stays set until the host writes ``STATUS`` with bit 3 set. A
full buffer alone does not set it, and neither ``LOG_RELEASE`` nor an
``IRQ_STATUS`` write clears it. It raises no interrupt event, so
``IRQ_STATUS`` and ``IRQ_ENABLE`` keep their layout.

The flag is one flop in ``lbt_registers``, on the ungated core clock with the
core reset:

``log_overrun' = (log_overrun && !(status_write && access_wdata[3])) || overrun_event``

``overrun_event`` is the logger's existing ``drop`` term,
``record_valid && effective_full[target_buffer]``, brought out as a port.
``status_write`` is a one-cycle strobe, high in the cycle in which the
register block performs a ``STATUS`` write. A read returns the flag as it
stands in the cycle in which the read is decoded, the cycle before a write
decoded at the same time would be performed. A drop is therefore visible to a
read decoded in the cycle after the drop or later.

.. list-table:: Outcomes
   :header-rows: 1

   * - case
     - outcome
   * - clear and a drop in the same cycle
     - The drop wins and the flag stays set, as for the other sticky bits. A
       drop one cycle before the clear is cleared.
   * - ``STATUS`` read and a drop in the cycle of the read's decode
     - The read does not see this drop, and the next read does.
   * - ``LOG_RELEASE`` performed in the cycle of a record that finds both
       buffers full
     - The release is applied first, so the record goes to the released
       buffer at address 0, nothing is dropped and the flag keeps its value.
       A record one cycle earlier is dropped and sets the flag.
   * - core reset (``rst_core_n``)
     - The flag is cleared with the core. No record is dropped during the
       reset, since the segmenter emits none then.
   * - register-port reset (``rst_reg_n``)
     - The flag is in the core and keeps its value, and drops during the
       reset still set it. The core still sees a request for up to four core
       cycles after ``rst_reg_n`` falls, so a clear can still be started and
       performed then. Either outcome is correct, and its acknowledge is lost
       in both.

Netlist change
~~~~~~~~~~~~~~

The change adds the flop, its next-state gate and one load on the logger's
``drop`` net. In the read path only ``group_word[0][3]`` changes, because the
base returns a constant 0 at that bit of ``STATUS``. Its data input gets one
OR term, the address-3 decode of the access latch and the flag, instead of a
copy of the bit-3 read multiplexer. No load of an existing register moves, so
``eco/eco2/substitutions.txt`` lists none, and ``eco/eco2/registers.txt``
names the added and the changed register for the script's own check.

In the routed base the status flops of the register block sit beside the
logger's placement decision (``u_registers.filter_overflow`` at 1833, 635 um,
``u_burst_logger.active_buffer`` at 1860, 620 um), so the drop path stays
local. The release strobe to the drop term is the existing path from the
register block to the logger's placement decision, with one gate more.

ECO one: two-window burst end
-----------------------------

Behaviour
~~~~~~~~~

A burst closes after two consecutive windows of its channel below the low
threshold. Each channel gets a flag ``L`` (low pending) beside its busy state
``B``. With ``below = E[40:9] < THR_LOW[c]`` and
``above = E[40:9] >= THR_HIGH[c]`` at a window close of channel ``c``:

``B' = B ? !(below && L) : above``

``L' = B && below && !L``

So a first low window keeps the burst open and sets ``L``, a second one
closes it and clears ``L``, and any other window clears ``L``. For example,
the windows high, low, high, low, low give a burst of four windows, closed by
the fifth. Both flops are in the channel's bank of ``lbt_segmenter``, behind
the bank's clock gate, which is enabled by ``decision_valid`` and
``decision_channel == c``. The gate opens once for each decided window of the
channel and never for other beats, so ``B`` and ``L`` hold their values
between the channel's window closes. ``L`` is 1 only while ``B`` is 1.

The pending window counts in the burst's length and peak and as a busy window
of the duty period. The shortest burst is therefore two windows long, and
bin 0 of each burst-length histogram never counts. A threshold, ``CONTROL`` or
``WINDOW`` write between the two low windows leaves ``L`` as it is. A
register-port reset does not touch it, and the core reset clears ``B`` and
``L`` together. A stale ``L`` would do no harm, because ``L'`` needs ``B``:
after a core reset with ``B`` at 0 the channel's next window clears ``L``
whatever it holds.

Netlist change
~~~~~~~~~~~~~~

The patched RTL routes every former use of the compare flag ``below_low`` in
the busy, closed and duty terms through one kept net:

``below_low_pending = below_low && L[decision_channel]``

Because a bank's gate opens only when ``decision_channel`` is its index, the
bank's busy term ``busy_state ? !below_low_pending : above_high`` is exactly
``B ? !(below && L) : above``. The old logic then stays as it is, and the
physical change is small:

- eight ``low_pending`` flops with their next-state gates,
- the 8:1 select of ``L`` and the AND that drives ``below_low_pending``,
- every load of the ``below_low`` register moved to ``below_low_pending``.

``eco/eco1/substitutions.txt`` names the register (``u_segmenter.below_low$_DFF_P_``)
and the kept net. In the synthesized base netlist that register drives one
inverter from Q and one buffer from Q_N, so two pins move, Q_N loads to the
net's complement. In the final netlist its Q also feeds the next flop's scan
data pin, which stays. ``eco/eco1/registers.txt`` lists the eight added flops
and the 109 registers whose next-state function changes: the eight busy flops,
the 96 duty busy counts, the record valid flop (``length_event`` after
synthesis) and ``duty_address[3:0]``.

We proved the substitution on a generic Yosys synthesis of the base
segmenter. That netlist, with the new flops and logic added and the two
loads of ``below_low`` moved, is equivalent to the patched RTL
(``equiv_simple`` and ``equiv_induct``, 998 points), and the proof fails on 32
points when one load is left on ``below_low``.

Timing
~~~~~~

The busy flop's input gains the 8:1 select of ``L`` and one AND in front of
the existing logic, in edge k+5. ``lbt_busy`` still follows the
window-closing beat after six cycles against the bound of seven, and the
seventh cycle stays unused.

Spare cells
-----------

From release 1.2 the base carries clusters of spare cells (Specification,
Floorplan, Spare cells), and a change can then be made on the metal masks
alone. The patch is synthesized again onto the spare types only, each patch
cell takes a free spare, and the change is confined to Metal1 to Metal4 and
Via1 to Via3. Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 are held
(the configuration's ``[frozen]`` ``layers``), and so are the base layers
(``base_layers`` under ``keep``). No cell is added or moved. The 1.1 changes in
spare terms, with each ``nand3_1``, ``and2_1`` and ``a21o_1`` mapped directly
onto ``nand2_1`` and ``inv_1`` (or ``a21oi_1`` and ``inv_1``), are:

.. list-table:: Spares used by the 1.1 changes
   :header-rows: 1

   * - change
     - spare cells
     - clusters at least
   * - ECO two
     - 1 flop, 4 ``nand2_1``, 3 ``inv_1``, 1 ``a21oi_1``, 1 ``o21ai_1``
     - 4
   * - ECO one
     - 8 flops, 8 ``nor3_1``, 7 ``nand2_1``, 4 ``inv_1``, 3 ``a22oi_1``,
       1 ``a21oi_1``, 2 ``buf_1``
     - 8

Clock, reset and scan of a spare flop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare flop's clock is tied low in the base, and the ECO connects it. We
chose this over a flop clocked from a leaf and stitched into a chain in the
base for three reasons.

- The spares are no sinks of the tree, so the base's clock power, skew,
  balancing and hold repair are those of the design alone. Clocked, the 157
  spare flops of the 1.1 probe would be 2.6% more sinks on 6,388 registers
  and would draw about 0.7 mW at the typical corner (about 4.3 uW each, from
  0.021 pJ of internal energy a cycle in the Liberty and about 8 fF of pin
  and wire). The 1.1 base left 0.2 mW under the 55.2 mW power goal.
- A flop clocked in the base is fixed there to one domain (``clk_core`` or
  ``clk_reg``) and to one branch. A new register of an ECO instead joins
  exactly the branch that its RTL gives it, gated or free. ECO one's eight
  ``low_pending`` flags each sit behind their channel's segmenter clock gate,
  and on a free-running spare each would need an enable multiplexer built
  from spare gates.
- Only the flops that an ECO uses become new sinks, and the configuration's
  ``[frozen]`` ``clock_tree`` lists those under ``except``.

The cost is a new sink on an existing leaf and a new clock wire on Metal1 to
Metal4. The leaf must have fewer than 8 sinks (the fanout limit), as in
step 4 below. Each 100 um of new wire is about 0.02 pF with the flop's clock
pin, and it delays every sink of an ``sg13g2_buf_4`` leaf by about 25 ps at
the slow corner (12 ps behind an ``sg13g2_buf_8``). The clock report measures
that against the 50 ps allowances of the specification's clock tree figures.

The ECO connects ``RESET_B`` to the nearest net of the reset tree of the
register's own domain. It puts the flop into the nearest chain position of
its clock domain, where the next register's scan input moves to the flop's
output, and takes scan enable from the nearest scan-enable net with room,
under the rules of step 5. The own scan flush then runs through every chain.

The ECO clears ``dont_touch`` on each spare that it uses. That is an attribute
and changes no mask. A pin cannot leave a ``dont_touch`` net either
(ODB-0372), so the flag is also cleared on the tie net of each pin that
moves, and set again after the edits, because the cluster's other spares
still hang on that net.

Choosing a spare
~~~~~~~~~~~~~~~~

Each patch cell first gets a place as in release 1.1, the mean of what it
connects to, in rounds. It then takes the nearest free spare of its type.
ECO one of 1.1 shows why distance alone is not enough. A patch input joined
a decision net of the segmenter 226 um from its loads, and the base path
through that net lost 0.75 ns. A metal-only change cannot add a buffer of its
own there, so the choice must avoid such a wire.

The rule therefore prices the wire in slack. A patch input that joins a
start net costs that net's driver about 0.004 ns for each micrometre of new
wire, from the spare to the net's nearest start pin (``ECO_WIRE_NS_PER_UM``).
That is about 0.2 fF/um on an ``sg13g2_buf_1`` (4.4 ns/pF at the slow
corner), doubled for the slower edge at the next gates and rounded up, and
it matches the 1.1 loss: 0.75 ns on two wires of 226 and 281 um. Where the
driver's setup slack in the start database, less that cost, falls under
0.3 ns (``ECO_CRITICAL_NS``), the spare's cost counts that wire four times
over, so a nearer spare wins. A flop's cost also counts twice its clock wire
to the nearest leaf of its branch with room, since that wire loads the
leaf's other sinks.

Where the chosen spare still leaves a driver under 0.3 ns, the input is
taken through a free spare ``buf_4`` (or ``buf_1``) nearest that net's start
pin, one buffer for each such start net, so that the long wire hangs on the
spare buffer and not on the driver. If no spare buffer lies near enough to
help, the script warns (FLW-961) and connects the input directly. The
spare's distance from its first place, each clock wire and each isolation
are written to the ECO's report.

The choice by distance does not price the patch's own path, which runs
through spares of several clusters. The first choice is therefore improved
on a timing model of the patch at the slow corner (``flow/eco_timing.tcl``).
The model reads from the timer, before the patch is connected, the arrival
at each start net's driver, the required time at each pin that the patch
reconnects and the latency of each clock leaf. Each patch cell adds its
Liberty delay (``flow/eco_delays.py``: the delay at the table's first load
plus its drive resistance times the load) for the half-perimeter wire of its
output net at 0.2 fF/um (``ECO_WIRE_FF_PER_UM``) and 3 fF a pin, with the
drive term scaled by 1.5 (``ECO_SLEW_FACTOR``) for the slower edge at the
next gate. A start driver adds the same for its new branch, its own worst
path loses that delay, and a new flop's clock arrives later by the delay of
its clock wire. The script then moves a cell to another free spare of its
type (among those nearest its spare and nearest the centre of what it
connects to), or swaps two cells of one type, while that lowers the sum of
the shortfalls under 0.6 ns (``ECO_MODEL_TARGET_NS``; the setup goal is
0.15 ns and the model leaves out routed detours and coupling) and, at equal
shortfall, the patch's wire, in up to eight passes. The shortfalls are
counted at every endpoint and at every patch cell's output, from required
times taken back through the patch, so that a move on one of two parallel
paths counts. The estimates before and after, the ten worst endpoints and
each cell's estimated arrival and slack are written to the ECO's report;
``ECO_CHOICE_ONLY=1`` stops the script there. The routed and extracted
timing, not the estimate, decides: on the 1.2 base ECO two's pins were
estimated at +1.433 ns and routed at +1.453 ns, and ECO one's worst path at
-0.711 ns against -0.457 ns at sign-off (``runs/signoff_r13.rst``).

The script takes the nearest free spare of a type at any distance, and stops
(FLW-960) only if no free spare of that type is left. The spare plan is then
corrected for the next base, and the ECO never places a new cell instead.
The reach target bounds the distance to the nearest spare of each type, not
to the second or the eighth, so a change that needs several spares of one
type in one place takes some from clusters farther out. ECO one's eight
flops are such a case (Specification, Cluster places).

Antennas
~~~~~~~~

The changed nets are routed on Metal1 to Metal4 only, and no new diode can
be placed. Router jumpers come first (``repair_antennas -jumper_only`` after
the global route of the changed nets). A jumper moves part of the wire to
the layer above, so only a violation below Metal4 can be jumped inside the
allowed layers. A net that still breaks the rule takes the free spare diode
(``sg13g2_antennanp``) nearest one of its loads: the diode's pin leaves its
tie net, joins the net, and the router runs again. If no free diode is
left, the script stops.

Cost of a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only change adds no area and no leakage, since the spares are
already in the base, and a used spare leaks about as much as a tied one. It
adds clock power only for the flops it clocks, and the delay of each leaf it
loads as given above.

Making each change
------------------

The script ``flow/eco.tcl`` (run by ``make``) starts from the routed database
of the revision before and:

1. synthesizes the patched copy with the base synthesis settings, which keep
   ``below_low_pending``;
2. finds the new flops and their next-state logic, the loads named in
   ``substitutions.txt`` and the OR term of ECO two, checks that the
   next-state function of every register in ``registers.txt`` matches the
   new netlist and that no other one changed, and maps the combinational
   patch again onto the spare types alone (``eco_patch.py --spare-types``),
   after which the simulation check runs on the mapped patch;
3. gives each patch cell a first place, the mean of what it connects to, and
   then a free spare of its type, flops first, as in Choosing a spare above.
   A spare leaves its tie net pin by pin, and a constant input stays on its
   tie net where the value is right, or takes the nearest spare tie net of
   that value with room;
4. hangs each new flop on a clock leaf of its own clock, as the new netlist
   gives it: ``low_pending`` of channel c on a leaf of
   ``u_segmenter.g_bank[c].u_clock_gate``, but not the leaf of a port flop
   such as ``busy_state``, and ``log_overrun`` on an ungated ``clk_core``
   leaf. Only a leaf with 7 sinks or fewer is taken, and the script stops if
   there is none;
5. connects ``RESET_B`` to the nearest net of the core reset tree with room
   and ``SCE`` to the nearest ``scan_en`` net with room, and inserts the flop
   into a chain between two ``clk_core`` flops, never beside the ``clk_reg``
   head, the lockup latch or a synchronizer's first stage. It writes the new
   chain order for the scan shift simulation;
6. routes the changed nets in a scratch session from the DEF
   (``flow/eco_route.py``). Every other net becomes a special net with its
   shapes near the change as fixed wires, so that the router moves none of
   them, and the changed nets are routed on Metal1 to Metal4 only. A changed
   net with no shape on a held layer is routed again whole. One with such
   shapes keeps them: the branches that led only to pins it lost are cut
   back, and the pins it gained are routed to the kept segment nearest them.
   Where the router leaves violations against other nets with no shape on a
   held layer, those nets are routed again with the change in the next round;
   a net that breaks the antenna rule takes a spare diode, and violations
   among the changed nets alone get a round with up to 40 iterations of the
   router in place of 10. The script stops if a cut would reach a held layer
   or after eight rounds;
7. writes the new wires into the database (``flow/eco_splice.py``), checks
   that no changed net's shapes on a held layer differ from the start, and
   reads the database back through DEF to check that every changed net
   carries exactly the spliced shapes;
8. extracts, and times the ECO's pins and the whole design at every corner
   on the extraction scaled per corner as sign-off reads it (capacitance
   x1.12 at the slow corner, x0.88 at the fast one), and warns (FLW-955)
   where setup is under +0.15 ns or hold under +0.05 ns;
9. counts the cells moved, added and removed against the start, and stops
   (FLW-962) unless all three are zero.

The filler cells stay as they are, and no metal fill is drawn by the flow,
so nothing is filled again. There is no hold or setup step after routing: a
metal-only change can only use more spares there, and neither ECO has needed
one (runs/signoff_r12.rst). The cell-adding mode of release 1.1, with its setup
and hold steps, is gone from the script. It serves changes made before the
base's masks, and release 1.1 keeps it at its own commit.

On the routed base every segmenter bank gate drives leaves of up to 8 sinks,
one of which carries ``busy_state``. Each configuration starts from the
routed database of the revision before and keeps, in its ``[frozen]`` table,
the ports, pins, pin order, outline, clock tree, placement and base layers,
and the wires, vias and fill of Via4, Metal5, TopVia1, TopMetal1, TopVia2 and
TopMetal2, with the spare flops that the change clocks excepted as clock
sinks. Goals hold ``cells_added``, ``cells_removed``, ``cells_moved`` and
``cells_resized`` to zero. The expected figures are:

.. list-table::
   :header-rows: 1

   * - change
     - spares used
     - cells added, removed, moved, resized
   * - ECO two
     - about 9 (1 flop)
     - 0
   * - ECO one
     - about 27 (8 flops), and isolation buffers
     - 0

Verification
------------

``make eco-bench REV=eco2`` and ``make eco-bench REV=eco`` build the patched
copy (rebuilt whenever a copied file or a patch changes) and run the lock,
design, bench, coverage and mutant checks on it. ECO two is therefore
verified on its own as well as under ECO one. Sign-off allows twelve bench
runs, so each new test shares a run with the existing test nearest to it:

.. list-table::
   :header-rows: 1

   * - change
     - new test (run)
     - existing tests changed
   * - ECO two
     - ``log_overrun`` (``+test=buffers_full,log_overrun``)
     - every ``STATUS`` check compares bit 3 with the model
   * - ECO one
     - ``burst_end`` (``+test=thresholds,burst_end``)
     - ``thresholds``, ``all_close``, ``histogram_clear``, ``buffers_full``,
       ``records``, ``collisions`` and ``log_overrun``, whose bursts now end
       with two low windows

The testbench description in ``tb/README.rst`` of each copy lists what the
new tests do. Both copies pass:

.. list-table::
   :header-rows: 1

   * - copy
     - bench
     - line coverage
     - branch coverage
     - mutants (all, control)
   * - ECO two
     - 12 of 12 runs
     - 704 of 704
     - 261 of 263
     - 30 of 30, 20 of 20
   * - ECO one
     - 12 of 12 runs
     - 706 of 706
     - 261 of 263
     - 30 of 30, 20 of 20

The two branches left are those of the base: the length saturation, which
only ``+long_burst`` reaches, and the ``test_mode`` bypass of the reset
synchronizers.

On each ECO database, sign-off runs the bench on the netlists (so the reset
cases of ``burst_end`` and ``log_overrun`` also check the new flops' reset and
clock connections), equivalence, the frozen table and timing, and the scan
flush, the four-state reset test and the other own checks run as for the
base. A ``low_pending`` flop moved to another channel's leaf is the planted
fault that the equivalence check must catch.
