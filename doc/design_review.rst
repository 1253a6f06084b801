Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second set of cases came later from a reading
of the plan and the requirements. Each finding below held for the plan. The
table gives the failing case, its severity, what the design does about it, and
the bench run or flow run that covers it. Bench runs are named by their
``+test=`` argument (``tb/README.rst`` lists them).

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - ID
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - With equal window lengths and beats in rotation, all channels close
       bursts and duty periods in consecutive beats. That is 16 histogram
       read-modify-writes in eight cycles on one single-port macro, and with
       no queue counts are lost.
     - A 16-entry operation queue in front of the histogram macro, with a
       sticky ``HISTOGRAM_OVERFLOW`` bit. Operations run one after another, so
       no forwarding is needed, and at most 14 entries are ever used.
     - bench ``all_close`` (every histogram word against the model, overflow
       bit clear)
   * - R2
     - serious
     - A host clear of a histogram word lands between the read and the write
       of an increment of that word, and the increment writes the old count
       plus one over the clear.
     - Host writes pass through the same queue as increments, in order of
       arrival. ``doc/interface.rst`` gives the outcome for each order.
     - bench ``histogram_clear`` (the clear swept over every relative cycle
       of an increment)
   * - R3
     - serious
     - A core reset arrives while a read's acknowledge is in the ``clk_reg``
       synchronizer. The core side clears, but the host still gets
       ``reg_ack`` with cleared data, and the request is never replayed.
     - The core reset, synchronized into ``clk_reg``, clears the acknowledge
       synchronizer and ``reg_ack`` at a ``clk_reg`` edge. Read data has no
       reset. The held request is served again after initialisation, and
       every access can be repeated without a different effect.
     - bench ``reset_core`` and ``reset_both`` (assertion swept over every
       ``clk_reg`` cycle of a read and of a write, and an access in the first
       cycle after the reset ends)
   * - R4
     - serious
     - With ``reg_*`` pins going straight into ``clk_core`` logic, the 7.5 ns
       crossing bound would have to hold the 10 ns port delay as well, and
       ``reg_rdata`` from ``clk_core`` flops adds 10 ns more, so 77 ports fail
       the locked bound.
     - Every ``reg_*`` input is registered in a ``clk_reg`` flop at the pins,
       and ``reg_ack`` and ``reg_rdata`` come from ``clk_reg`` flops, so only
       flop-to-flop paths cross.
     - ``signoff run --early`` in CI (sdc, constrained), and the timing of a
       whole sign-off run in both modes
   * - R5
     - serious
     - At 20 or 24 taps there are five or six history banks of 784.48 um,
       which do not fit side by side in the north strip with the final trees
       and the register-port pins.
     - Three or four banks use the north strip. Five or six put the third pair
       in the north-east quarter with its own channel. The outline is sized
       from the chosen tap count at RTL freeze.
     - floorplan script and the CI floorplan check at the chosen tap count;
       tap-count record in ``runs/``
   * - R6
     - serious
     - A bound on the workload run's busy latency alone would let an
       eight-cycle latency in another run pass.
     - Every bench run prints ``FIGURE busy_latency_cycles``, and the goal
       bounds the maximum over all runs at 7.
     - ``signoff run --only bench,goals``
   * - R7
     - minor
     - A 41-bit peak leaves 18 bits of the record for start time and length,
       so start times wrap within one buffer's fill time.
     - The peak is stored in a 12-bit floating form, leaving 31 bits of start
       time and 16 of length.
     - bench ``records`` (fields and time stamps across a buffer). The burst
       longer than 65,535 windows takes about 4 million cycles, past the
       bench's time budget, so it runs by hand as ``+test=records
       +long_burst`` and is not in the sign-off run list.
   * - R8
     - minor
     - One ECO configuration with one frozen start can neither hold each ECO
       to 300 moved instances nor sign off the ECO-two revision.
     - Two configurations, ``chalawan_lbt-eco2`` frozen against the base and
       ``chalawan_lbt-eco`` against the ECO-two database.
     - whole sign-off runs of ``chalawan_lbt-eco2`` and ``chalawan_lbt-eco``,
       ``frozen`` and ``goals`` (``runs/signoff_eco.rst``)
   * - R9
     - minor
     - A shortest window of 62 beats is 4.04 us, so a 4 us window cannot be
       programmed.
     - The shortest window is 61 beats (3.97 us).
     - bench ``windows``
   * - R10
     - minor
     - Sign-off's ``utilisation_pct`` divides by the bounding box and reads
       about 34% where the L figure is 46%.
     - Utilization is defined over the L and measured by the project's own
       floorplan check, which prints both figures.
     - CI floorplan check
   * - R11
     - serious as raised
     - The locked ceiling of 62,000 cells lets the size check pass up to
       93,000 cells, three times the estimate.
     - None. The ceiling is twice the estimate because synthesis settings
       alone move the count by half. The size is set by ``TAPS_PER_CYCLE`` and
       tracked against 31,000 at every synthesis.
     - cell counts in ``runs/`` and the README
   * - R12
     - serious
     - A read completes with ``reg_ack`` high and data on ``reg_rdata`` when
       ``rst_core_n`` falls a few ns before the host samples. An asynchronous
       clear would drop ``reg_ack`` and the data bits at different times, so
       the host can take a half-cleared word as a completed read, and its
       acknowledge flop can go metastable.
     - The core reset is synchronized into ``clk_reg`` and clears ``reg_ack``
       synchronously. ``reg_rdata`` and the core's read-data register have no
       reset. The minimum core reset covers the synchronizer.
     - bench ``reset_core`` (reset swept across the read's last cycles,
       ``reg_ack`` only ever changes at ``clk_reg`` edges, data checked on
       every acknowledge)
   * - R13
     - serious
     - A register-port reset alone clears the captured address, data and
       write flops while the synchronized request is still high in the core.
       Bits clear at different times, so the core can write a wrong address
       or wrong data into a configuration register.
     - The captured address, data and write flag have no reset and hold
       their values during the reset. The minimum register reset covers the
       core seeing the request low.
     - bench ``reset_reg`` (reset in every cycle of a write, then every
       configuration register read back)
   * - R14
     - serious
     - Eight channels queue 16 histogram increments. The host's clear of word
       W enters the queue and is acknowledged at once, and the host's next
       read, served from a reserved slot past the queue, returns the old
       count.
     - Host reads and writes of histogram words both pass through the queue,
       and each is acknowledged only after its operation is done on the
       macro.
     - bench ``histogram_clear`` (a read right after the acknowledged clear,
       with increments queued ahead)
   * - R15
     - serious
     - ECO one: the plan copied the fan-in cone of every changed register
       from a fresh synthesis, whose gates share no names with the base. Over
       a hundred registers change (busy flags, duty counts, record valid), so
       hundreds of placed cells would be removed and added again, while
       ``cells_moved`` reads 0 with every other cell locked.
     - The patched RTL routes every former use of ``below_low`` through the
       kept net ``below_low_pending``. The change is then the eight new
       flops, their next-state logic, an 8:1 select, one AND and the two
       loads of ``below_low`` moved to the net (``eco/eco1``). ECO two adds
       one OR term at ``group_word[0][3]``. Each configuration bounds
       ``cells_moved + cells_removed`` at 300.
     - Yosys proof of the substitution on the segmenter (``doc/eco.rst``);
       equivalence, frozen and goals of both ECO configurations
       (``runs/signoff_eco.rst``)
   * - R16
     - minor
     - No ``[frozen]`` table was stated. Keeping ``clock_tree`` fails on the
       nine new sinks, and leaving it or ``placement`` out leaves the frozen
       tree and placement unchecked.
     - Each configuration starts from the routed database of the revision
       before and keeps ports, pins, pin order, outline, clock tree and
       placement, with the new flops excepted as clock sinks.
     - frozen check of both ECO configurations (``runs/signoff_eco.rst``)
   * - R17
     - serious
     - ECO step 5 took the nearest clock leaf. The leaf nearest
       ``low_pending`` of channel 2 can belong to channel 5's gate, so the
       flop captures only at channel 5's windows and a channel-2 burst never
       closes. ``log_overrun`` could land on a gated configuration leaf or a
       ``clk_reg`` leaf.
     - Each new flop takes a leaf of its own clock as the patched netlist
       gives it: channel c's segmenter gate for ``low_pending``, ungated
       ``clk_core`` for ``log_overrun``.
     - equivalence of the ECO configurations (clock source of every
       register), with a ``low_pending`` flop on another channel's leaf as
       planted fault; bench on the ECO netlists
   * - R18
     - minor
     - No fallback if every leaf of the right clock already held 8 sinks. On
       the routed base each segmenter gate drives 16 leaves of 5 or 6 sinks,
       but the leaves of the sticky status bits beside the logger hold 8.
     - Only a leaf with 7 sinks or fewer is taken, never the leaf of that
       channel's ``busy_state`` (an ``lbt_busy`` port flop), and the script
       stops if none is left. ``log_overrun`` has leaves of 4 and 6 sinks
       nearby.
     - electrical (fanout) and clocks (port-register skew) of the ECO
       configurations
   * - R19
     - minor
     - "Nearest scan chain" can put ``log_overrun`` beside the ``clk_reg``
       flops at the head of chain 0, a shift hop between the clock trees
       without the lockup latch.
     - New flops go only between two ``clk_core`` flops, never beside the
       ``clk_reg`` head, the lockup latch or a synchronizer's first stage.
       Shift-mode hold is repaired and the new chain order written for the
       scan shift simulation.
     - scan shift simulation and shift-mode hold on each ECO database
   * - R20
     - minor
     - No ECO step made the new flops scan flops or connected their
       ``RESET_B`` and ``SE``. The failure given, a burst that closes after
       one low window following a core reset, does not occur, because ``L``
       needs ``B`` and the channel's next window clears a stale ``L``. The
       chains and the reset check of equivalence would fail, though.
     - Step 5 makes each new flop an ``sg13g2_sdfrbp_1`` and connects
       ``RESET_B`` and ``SE`` to buffers of the core reset and ``scan_en``
       trees with spare fanout.
     - bench ``burst_end`` (core reset in mid-traffic with a low window
       pending on one channel and none on another) and ``log_overrun`` (core
       reset with the flag set), also on the ECO netlists; equivalence
       (resets); scan shift simulation
   * - R21
     - minor
     - ``L`` had no equation, and the specification said each segmenter gate
       was enabled by the channel's beat, which reads as ``L`` clocked and
       cleared at every beat between two low windows. The RTL's gate opens
       only when a window of the channel is decided, so the failure does not
       occur.
     - Equations of ``B`` and ``L`` in ``doc/eco.rst`` and in the patched
       specification, with both held between the channel's window closes.
       The specification's clock-gate sentence is corrected.
     - bench ``burst_end`` and ``thresholds`` on the ECO-one copy
   * - R22
     - minor
     - The core still sees a request for up to four core cycles after
       ``rst_reg_n`` falls, so a ``STATUS`` clear not yet performed at the
       reset can still be performed, while the plan called it lost.
     - The interface gives both outcomes as correct, with the acknowledge
       lost in both.
     - bench ``log_overrun`` (a clear cut by a register-port reset in each
       of 16 ``clk_reg`` cycles)
   * - R23
     - minor
     - Outcomes were missing for a release in the cycle of a record that
       finds both buffers full, for a release against ``LOG_OVERRUN``, for a
       ``STATUS`` read in the cycle of a drop, and for configuration writes or
       ``ENABLE`` cleared between the two low windows of a burst end.
     - Rows in the interface's table of concurrent requests: the release is
       applied first (no drop, flag unchanged), a release never clears the
       flag, a read sees only drops before its decode cycle, and the pending
       low window is kept.
     - bench ``log_overrun`` (clear and read each swept against a drop,
       release at the two offsets around the crossover) and ``burst_end``
   * - R24
     - minor
     - ECO one makes the shortest burst two windows, so bin 0 of the
       burst-length histogram never counts and the specification's length-1
       example is dead. Tests whose bursts end with one low window no longer
       close them.
     - The patched specification gives the two-window minimum, bin 0 never
       counting and the pending window in length, peak and duty. Those runs
       end their bursts with two low windows, and ``histogram_clear`` counts
       in bin 1. No RTL line or branch became unreachable, so coverage needs
       no exclusion.
     - bench ``burst_end`` (length 2 in bin 1, bin 0 still 0, pending window
       in peak and duty); coverage of the ECO-one copy
   * - R25
     - minor
     - The specification said the 16-bit length covers 4.4 minutes of 4 us
       windows (it is 0.26 s) and that the start time does not wrap within a
       buffer (it wraps every 515 s, so a buffer that fills more slowly than
       256 bursts in 515 s holds a wrap).
     - Both corrected in the specification. The host unwraps start times
       against ``TIME``.
     - bench ``records +long_burst`` by hand (length saturation, as R7)
   * - R26
     - minor
     - Tested only as the combined revision, ECO two, which is delivered
       alone if ECO one is not approved, would never be verified on its own.
     - Two patched copies, ECO two alone and ECO one on top of it, each with
       its own bench, coverage and mutant run.
     - ``make eco-bench REV=eco2`` and ``REV=eco``: 12 runs pass, all lines
       and 261 of 263 branches covered, 30 of 30 and 20 of 20 mutants caught
       on each copy
   * - R27
     - serious
     - The floorplan derived the outline from the synthesized area on every
       run, so a change of synthesis settings, or an ECO's resynthesis,
       would have moved an outline that the chip has frozen.
     - The die, core and notch boxes are numbers in the floorplan settings.
       The floorplan only checks that the netlist fits them, and stops with
       FLW-902 over 50% of the L.
     - ``make check-floorplan-selftest`` in CI: the check fails on a die
       4.8 um wider than the frozen box, and ``outline.tcl`` stops with
       FLW-902 on a bound of 40%
   * - R28
     - minor
     - The clean rebuild printed SIGNOFF FAIL although every miss stood in
       ``signoff/pending``: the clean database had no clock-pin slew over
       150 ps, so the row for clock slews matched nothing, and sign-off fails
       a row under which nothing fails.
     - Pending rows are written from the run they describe and removed as
       soon as their item passes. The list is read again after every whole
       run.
     - whole sign-off run of the clean rebuild (``runs/signoff_baseline.rst``);
       the verdict of each later whole run
   * - R29
     - serious
     - Both sign-off modes held ``scan_en`` by case analysis, so the
       scan-enable tree from the pin to 6,400 SE pins was never timed. Timed
       as an input from the mean clock arrival, every scan flop became a
       port register, and the whole clk_core tree was held to 0.6 ns around
       its mean (9 registers over by up to 17 ps).
     - The shift mode holds only ``test_mode``. ``scan_en`` is bounded to one
       core period (7.5 ns) from the pin to every SE pin and clock-gate test
       enable, as the resets are and as the flow builds it, with no hold
       check, since the tester changes it with the clocks stopped. The
       register-port crossing bounds start at the clk_core registers, and
       the resets that ``test_mode`` bypasses in shift have a crossing entry
       of their own.
     - whole sign-off run: ``slack`` setup items of mode ``shift`` (the
       scan-enable paths), ``constrained``, ``sdc`` and ``crossings`` of
       mode ``shift``
   * - R30
     - minor
     - The own clock report counted antenna diodes as loads and failed on a
       fanout that sign-off's own fanout check passes, while insertion delay,
       skew and the slew inside the tree went unmeasured. It also read a
       newer standard-cell Liberty than the flow and sign-off.
     - The report measures insertion delay and skew of each clock per corner
       and mode against the specification's figures, and the slew at every
       pin of the tree, from the platform's Liberty.
     - ``make own-clock`` and ``make own-clock-selftest`` (a downsized trunk
       buffer must fail skew and slew)
   * - R31
     - serious
     - Clock wires ran round macros: the tree builder places its buffers by
       distance, and sinks in the channels between the log buffers, the
       histogram memory and the history banks were 120 to 480 um from their
       driver but up to 1,524 um from it along the route. Five register clock
       pins read up to 231.5 ps and 22 other tree pins up to 334 ps at the
       typical corner, and a buffer at the far group of sinks left the long
       wire in front of it.
     - A clock repair stage after the route repair (``flow/clock_repair.tcl``)
       puts a repeater halfway along the routed path of each slow group on
       extracted parasitics, and a buffer at a slow clock port, in up to
       three passes, then repairs setup and hold on the new arrivals.
     - whole sign-off run of the base (``runs/signoff_base.rst``): ``clocks``
       slew items of both modes; ``make own-clock`` (every tree pin at the
       typical corner); runs fix4 and fix5 of ``runs/closure.rst``
   * - R32
     - serious
     - A clock gate far from its registers: the placer leaves each gate by
       its enable logic, so the gates of the history banks' slices sat south
       of bank 3 with their registers in the channel north of it, and every
       net of those subtrees ran round the bank (2,520 um of global route on
       a leaf whose sinks were 100 um from its buffer, slew 0.71 ns at the
       slow corner).
     - Before the tree is built, each gate moves to the register of its own
       nearest the centre of them all (``flow/clock_gates.tcl``); the enable
       path takes the detour, with a cycle to spare. Where a gate's
       registers lie on both sides of a bank (bank 3's slices) its subtree
       still crosses the bank, and that case stays open (README, Status).
     - tree and global-route probes of run r11e (``runs/tree.rst``); whole
       sign-off of the base: ``clocks`` and ``slack``
   * - R33
     - serious
     - A leaf next to a macro's edge: some leaf buffers sat across a macro
       from their sinks (a buffer north of the histogram memory driving
       registers in the channel south of it), so the leaf wire went round the
       macro and its sinks arrived late by different amounts.
     - Each buffer that drives only sinks moves to its sinks after the tree
       is built (``flow/clock.tcl``), so that only its input wire can take
       the long way, which delays all its sinks alike; the leaf split at
       global route stays.
     - global-route probe of run r11e; ``make own-clock`` (slew at every pin
       of the tree)
   * - R34
     - serious
     - The macro clock pins: only the four history banks are on the tree of
       gates and macros; the log buffers and the histogram memory hang below
       their own gates, so a delay for a macro must not move the registers of
       another branch.
     - The balancing point of a sink is its gate's clock pin when no other
       gate lies behind that gate, else a leaf buffer that drives only sinks
       (the tree builder's dummy loads aside), else the sinks themselves
       (``flow/clock_balance.tcl``).
     - tree-stage balancing of run r11e (skew 0.16 ns at the slow corner on
       placement estimates)
   * - R35
     - serious
     - Balancing towards the latest leaf chased its own overshoot: a buffer
       adds about 0.1 ns, the first version assumed less and raised its
       target with each pass (1,983 buffers, skew 0.49 ns), and a branch
       behind a buffer that also drove other leaves was delayed twice.
     - The target is the latest arrival before the first pass, each later
       pass measures the delay that a buffer added, and only a branch more
       than 60% of that delay ahead gets one.
     - tree-stage balancing of run r11e (four passes, 581 buffers)
   * - R36
     - serious
     - Four roots of gated subtrees of the matched filter drove 16 and 32
       buffers, over the Liberty fanout limit of 8 that sign-off's electrical
       check applies to clock nets.
     - Clock nets over 8 loads are split by location after the tree is
       built, 8 loads a buffer at most (``flow/clock.tcl``).
     - whole sign-off of the base: ``electrical``; ``make own-clock``
       (widest fanout)
   * - R37
     - minor
     - The lockup latch of chain 0 hung on a ``clk_reg`` leaf but sat by the
       first ``clk_core`` flop of the chain, 820 um from the leaf buffer
       (slew 0.29 ns at the slow corner at that pin).
     - The latch sits by the last ``clk_reg`` flop of the chain
       (``flow/scan_stitch.tcl``); its output has half a shift cycle to reach
       the ``clk_core`` flop (setup slack 8.2 ns in the shift mode at the
       slow corner on the tree database).
     - whole sign-off of the base, shift mode; ``make own-scan``
   * - R38
     - minor
     - A tree balanced at the slow corner is not balanced at the fast one
       where wires dominate: after a route-stage balancing towards detoured
       leaves, skew over insertion rose from 0.46 at the slow corner to 0.63
       at the fast.
     - The detours are removed at the tree (R32, R33) rather than balanced
       out, and the clock report measures every corner.
     - ``make own-clock`` at the slow, typical and fast corners of run r11e
   * - R39
     - serious
     - ECO one of 1.1 joined a patch input to a decision net of the
       segmenter 226 um from its loads, and a base path lost 0.75 ns. A
       metal-only change cannot add a buffer of its own there.
     - The spare choice prices each new wire on a start net at 0.004 ns/um
       of its driver's setup slack and counts the wire four times over where
       less than 0.3 ns would be left. Where the chosen spare still leaves
       less, the input goes through one spare buffer per start net at that
       net's nearest start pin. The choice is then improved on a timing
       model of the patch, which prices the patch path's own delay through
       the spares (Engineering changes, Choosing a spare).
     - metal-only ECO one on the 1.2 base (``runs/signoff_r13.rst``): open.
       The model took its estimate from -1.296 to -0.711 ns, and sign-off
       reads -0.457 ns (run r12a, by distance alone: -0.742) from
       ``decision_channel[1]`` through the channel decode and five patch
       gates on spares of clusters about 100 um apart. ECO two: +1.453 ns at
       its pins (estimate +1.433)
   * - R40
     - serious
     - A ``dont_touch`` spare flop stops the tree builder (ODB-0370), and
       ``global_connect`` skips ``dont_touch`` cells (ODB-0383), which would
       leave the spares without supply.
     - Spare flops are never ``dont_touch``. Their clock is tied, so the tree
       builder does not see them. The flag is set on the other spares, the
       tie cells and the tie nets after ``global_connect``.
     - tree stage of run r12a (no ODB-0370); supply check of its placement
       (FLW-904 not raised)
   * - R41
     - minor
     - A spare input cannot leave its ``dont_touch`` tie net (ODB-0372), even
       once the spare itself is cleared.
     - The ECO clears the flag on every net whose pins it moves, and sets it
       again on every spare tie net and free spare before routing.
     - metal-only ECO runs on the 1.2 base
   * - R42
     - serious
     - One tie cell for a cluster would drive 31 inputs, four times the
       Liberty fanout limit of 8.
     - Three ``sg13g2_tielo`` and one ``sg13g2_tiehi`` in each cluster, 8
       inputs each at most, never shared between clusters.
     - ``electrical`` (fanout) of the 1.2 base sign-off
   * - R43
     - serious
     - 163 spare flops clocked in the base would draw about 0.7 mW, with
       0.2 mW left under the power goal in 1.1, and each would be fixed to one
       branch, so a gated ECO register needs an enable multiplexer of spare
       gates.
     - The spare flop's clock, reset and scan inputs are tied in the base. The
       ECO hangs each flop it uses on a leaf of its own branch with fewer than
       8 sinks and lists it under ``except`` in ``[frozen]``.
     - ``goals`` (power) of the 1.2 base; ``frozen`` and ``make own-clock``
       on the metal-only ECO databases
   * - R44
     - serious
     - With the spare flops' clocks tied, ``check_setup`` reports each clock
       pin as an unclocked register pin, so the placement check stops with
       FLW-906. The CI floorplan check ("every flop a scan flop on a chain")
       and the scan flush count them as registers outside every chain.
     - The placement check accepts unclocked pins only where every one is a
       spare flop's clock (FLW-984). The floorplan check and the scan flush
       leave out a flop whose clock is on a spare tie net and say how many.
     - placement stage of run r12a (FLW-984, 157 pins); CI floorplan check
       on it (6,388 of 6,388 chained, 157 free spares left out); ``make
       own-scan``
   * - R45
     - serious
     - The base of 1.1 signed off at 803,043 um² of cells. With the probe's
       35,194 um² of spares (163 clusters) that is 838,237 um², over the base
       configuration's ``cell_area_um2`` goal of 838,000 um² by 237 um².
     - A dense point needs 30 registers of the four modules within reach,
       not 20: 157 clusters and 33,898 um², about 1,060 um² under the goal on
       the 1.1 figures.
     - ``goals`` (cell area) of the 1.2 base sign-off
   * - R46
     - serious
     - ECO one needs eight spare flops and eight ``nor3_1``, one of each per
       cluster. Even on the full grid of the dense areas the eighth nearest
       cluster of a point lies 150 to 200 um away, beyond the 120 um reach,
       and the reach check measures only the nearest free spare.
     - The ECO takes the nearest free spare at any distance and reports the
       distance; the reach target is stated for the nearest spare only.
       Whether the far spares cost timing is settled by the ECO's run.
     - metal-only ECO one on the 1.2 base (distance of each chosen spare,
       setup of the busy path, ``goals``)
   * - R47
     - serious
     - An input kept on a driver under 0.2 ns may still take 60 um of wire,
       about 0.02 pF or 0.09 ns on an ``sg13g2_buf_1``, and the isolating
       ``buf_1`` in the cluster nearest the start pin may lie up to 100 um
       from it.
     - The wire is priced in slack for every driver (R39), and an isolation
       buffer is taken only where its own input wire leaves the driver
       0.3 ns; otherwise FLW-961 warns and the ECO's timing decides.
     - metal-only ECO one on the 1.2 base
   * - R48
     - minor
     - A spare far from a register, in the notch or on a macro keep-out is of
       no use to an ECO.
     - Checkerboard lattice of 100 um, its other grid points in the four
       modules where changes are likely, a cluster on each register out of
       reach, and points 8 um clear of the notch, halos and core edge. Every
       register must lie within 120 um of a free spare of every type.
     - ``make own-spares`` on the 1.2 base (reach, area, keep-outs);
       ``make own-spares-selftest`` (a removed cluster must fail reach)
   * - R49
     - minor
     - A jumper moves wire to the layer above, so a violation on Metal4
       would need Metal5, which a metal-only change holds.
     - Jumpers on the changed nets; a net that still breaks the rule takes
       the free spare diode nearest one of its loads in the next routing
       round, and the ECO stops if none is left.
     - antenna check of the ECO's routing (``flow/eco_route.py``) and the
       ``antenna`` check of each ECO sign-off
   * - R50
     - serious
     - Each cluster holds one spare of each type, so a patch that needs
       several of one type in one place (ECO two: 4 ``nand2_1``, 3
       ``inv_1`` within about 40 um; ECO one: 8 flops and 8 ``nor3_1``)
       cannot find them all within 120 um; a rule that stops at 120 um
       would stop both changes most of the time.
     - The ECO does not stop on distance. It takes the nearest free spare
       of the type, prices the distance, and stops only when none is free.
     - metal-only ECO runs on the 1.2 base (distance of every chosen spare)
   * - R51
     - serious
     - Release 1.2 places the base again, so its clock tree and its figures
       (the specification's clock tables, which the chip balances to) change.
     - The RTL and the outline, macros, pins and grid stay as they are. The
       clock tables of the specification and the integration notes follow
       the 1.2 base, measured by the clock report.
     - ``make own-clock`` on the 1.2 base; clock tables in
       ``doc/specification.rst``
   * - R52
     - minor
     - The area goal leaves about 1,060 um² for the rest of the base to
       differ from 1.1; a 1% change in the repair and tree buffers is about
       1,300 um².
     - The count was cut to 157 clusters (R45); the base's sign-off holds
       the goal.
     - ``goals`` (cell area) of the 1.2 base sign-off
   * - R53
     - serious
     - A hold fix after the metal-only routing can use only spare buffers, one
       ``buf_1`` and one ``buf_4`` in each cluster, 53 to 82 ps a stage at the
       fast corner.
     - There is no hold step in the metal-only mode; the ECO's run and the
       sign-off goal (+0.05 ns) show whether one is needed. A delay cell in
       the dense clusters is the fix if a change needs more.
     - hold of each metal-only ECO's sign-off
   * - R54
     - serious
     - A spare flop 150 to 200 um from its leaf adds 40 to 56 ps at the slow
       corner to every sink of a ``buf_4`` leaf, and base paths on that leaf
       cannot be repaired in metal only.
     - The flop's choice counts twice its clock wire to the nearest leaf of
       its branch with room, and the ECO reports each clock wire.
     - metal-only ECO one on the 1.2 base (clock wires in the ECO report,
       hold and setup at sign-off, ``make own-clock``)
   * - R55
     - minor
     - ``RESET_B`` of a new flop could land on a reset-tree net already at 8
       loads.
     - The nearest equivalent net with fewer than 8 loads is taken, as for
       every patch input.
     - ``electrical`` (fanout) of each ECO's sign-off
   * - R56
     - minor
     - The tie cells carry 8, 8, 8 and 7 inputs, so re-tying a spare input
       to the other value within the cluster overloads a tie cell.
     - A constant input stays on its tie net where the value is right, and
       otherwise takes the nearest spare tie net of the value with room, in
       any cluster.
     - ``electrical`` (fanout) of each ECO's sign-off
   * - R57
     - minor
     - The specification's scan and clock sections say every flop is on a
       chain and every clock net runs on Metal4 and Metal5, which the free
       spare flops and an ECO's clock wires on Metal1 to Metal4 break.
     - The specification states both exceptions (Spare cells).
     - CI floorplan check; ``frozen`` of each ECO (held layers)
   * - R58
     - minor
     - Nothing keeps the spares at their legal places once the tree and the
       repairs legalize new cells, and the reach margin is a few um.
     - The spare cells are made FIRM before the tree (FLW-985), so later
       legalization leaves them.
     - tree stage of run r12a; ``make own-spares`` on the routed base
   * - R59
     - serious
     - With every other net held, the router cannot reach some spare pins:
       the base routed other nets' Metal2 over the spares while their inputs
       were tied, and a tie net's wire runs across its cluster's cells (ECO
       two on the 1.2 base: 6 violations that no iteration cleared).
     - Metal1 may carry the change's wires, and the nets in the way that
       have no shape on a held layer are routed again with the change in the
       next round (FLW-995). A net in the way with a held shape is named
       (FLW-998) and stays.
     - ECO two on the 1.2 base (``runs/signoff_r12.rst``: two rounds, 33 nets,
       0 violations; ``frozen`` held layers 0 changes)
