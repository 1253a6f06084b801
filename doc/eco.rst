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
Each change is measured against its own start database, so each one moves at
most 300 instances.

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

Making each change
------------------

The script ``flow/eco.tcl`` (run by ``make``) starts from the routed database
of the revision before and:

1. synthesizes the patched copy with the base synthesis settings, which keep
   ``below_low_pending``;
2. adds the new flops and their next-state logic, moves the loads named in
   ``substitutions.txt`` and adds the OR term of ECO two, and checks that
   the next-state function of every register in ``registers.txt`` matches
   the new netlist and that no other one changed;
3. places the new cells in free sites near their loads, with every other
   cell locked;
4. hangs each new flop on a clock leaf of its own clock, as the new netlist
   gives it: ``low_pending`` of channel c on a leaf of
   ``u_segmenter.g_bank[c].u_clock_gate``, but not the leaf of that
   channel's ``busy_state`` (an ``lbt_busy`` port flop), and ``log_overrun``
   on an ungated ``clk_core`` leaf. Only a leaf with 7 sinks or fewer is
   taken, and the script stops if there is none;
5. makes each new flop an ``sg13g2_sdfrbp_1``, connects ``RESET_B`` to a
   buffer of the core reset tree and ``SE`` to a buffer of the ``scan_en``
   tree with spare fanout, and inserts it into a chain between two
   ``clk_core`` flops, never beside the ``clk_reg`` head, the lockup latch or
   a synchronizer's first stage. It writes the new chain order for the scan
   shift simulation;
6. routes the changed nets incrementally, repairs antennas, extracts, and
   times the ECO's pins and the whole design at every corner on the
   extraction scaled per corner as sign-off reads it (capacitance x1.12 at
   the slow corner, x0.88 at the fast one);
7. where the design's setup slack comes within 0.2 ns (the configurations'
   goal is +0.15 ns), gives each input of a patch cell that joins a start
   net whose driver has less than 0.2 ns its own ``sg13g2_buf_1`` at that
   net's start pin nearest the patch cell, so that the new wire hangs on the
   buffer and not on the start driver; it then places, routes and times
   again. The timer's own setup repair cannot serve, since it may neither
   resize start cells nor buffer the held nets;
8. where the ECO's hold slack comes within 0.06 ns (goal +0.05 ns), puts
   delay buffers on the changed nets only, every other net held;
9. reports any remaining miss (FLW-955), fills, and counts the cells
   moved, added and removed against the start.

Steps 7 and 8 run only when their trigger is met, so a revision that needs
neither is routed exactly as before them. On release 1.1, ECO two needs
neither (design setup +0.255 ns, ECO hold +0.171 ns after routing); ECO one
needs step 7: its patch cells ``eco_cell_13`` and ``eco_cell_19`` join two
decision nets of the segmenter 200 um or more from their loads, which put
about 0.05 and 0.07 pF on a ``sg13g2_nor2_2`` and a ``sg13g2_buf_1`` and
took the base path from ``u_segmenter.decision_channel[0]`` to
``u_segmenter.g_bank[3].windows[1]`` from +0.871 ns to +0.118 ns (run r11g,
sign-off extraction).

On the routed base every segmenter bank gate drives 16 leaves of 5 or 6
sinks, one of which carries ``busy_state``. The leaves of the sticky status
bits near the logger hold 8, so ``log_overrun`` needs another one nearby,
such as ``clknet_leaf_197_clk_core_regs`` (4 sinks) or
``clknet_leaf_234_clk_core_regs`` (6).

Each configuration starts from the routed database of the revision before
and keeps, in its ``[frozen]`` table, the ports, pins, pin order, outline,
clock tree and placement, with the new flops excepted as clock sinks. A goal
holds ``cells_moved + cells_removed`` to 300, since a removed and re-added
cell is a moved one. The expected figures, from the logic above and before
any repair buffers, are:

.. list-table::
   :header-rows: 1

   * - change
     - cells added
     - cells removed
     - cells moved
   * - ECO two
     - about 5 (1 flop)
     - 0
     - 0
   * - ECO one
     - about 25 (8 flops)
     - 0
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
