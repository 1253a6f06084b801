Chalawan-LBT specification
==========================

Chalawan-LBT measures how LTE-LAA and NR-U transmitters occupy the eight 20 MHz
channels of the 5 GHz band that the channelizer delivers. For every channel it
measures energy over short windows, decides busy and idle with two thresholds
and hysteresis, drives a busy flag to the host's listen-before-talk trigger
unit, correlates the decimated signal against three sign-quantized sync
sequences, logs every burst as a 64-bit record and keeps histograms of burst
length and duty cycle. The host reads and programs everything through a
request-and-acknowledge register port.

The block is one flat level, ``chalawan_lbt``, in IHP SG13G2. The core clock
``clk_core`` runs at 133.3 MHz (7.5 ns) and the register-port clock ``clk_reg``
at 50 MHz (20 ns), asynchronous to the core. The ports and registers are
specified in ``doc/interface.rst``. This document covers the units, the
memories, clocks and resets, scan, the floorplan and the budgets.

Data flow
---------

A stream beat carries two consecutive complex samples of one channel, named by
``stream_channel``. Eight channels at 30.72 Msps each give 122.88 M beats/s,
which is 92.16% of the core clock (576 beats in every 625 cycles). Channels can
arrive in any order, also the same channel in consecutive cycles, and the
block never stalls the stream.

.. list-table:: Units
   :header-rows: 1

   * - unit
     - module
     - function
   * - input stage
     - ``lbt_stream_input``
     - registers the beat at the pins; drops beats while the core is in reset,
       initialising, or ``CONTROL.ENABLE`` is 0
   * - front end
     - ``lbt_front_end``
     - beat power, and decimation by 16 per channel
   * - energy detector
     - ``lbt_energy_detector``
     - per-channel window energy, window close
   * - segmenter
     - ``lbt_segmenter``
     - thresholds, hysteresis, ``lbt_busy``, burst and duty tracking, the
       time counter
   * - matched filter
     - ``lbt_matched_filter``
     - sample queue, history banks, correlation with three sequences, peaks
       and detections
   * - burst logger
     - ``lbt_burst_logger``
     - record queue and the two ping-pong log buffers
   * - histogram
     - ``lbt_histogram``
     - operation queue and the histogram macro
   * - register block
     - ``lbt_registers``, ``lbt_register_port``
     - register map, interrupt, host access, clock-domain crossing
   * - wrappers
     - ``lbt_sram_64x64``, ``lbt_sram_256x64``, ``lbt_sram_256x32``,
       ``lbt_clock_gate``, ``lbt_sync``, ``lbt_reset_sync``
     - every macro, clock gate and synchronizer is instantiated through these

Front end
~~~~~~~~~

The beat power is the sum of the four squares,
:math:`p = i_0^2 + q_0^2 + i_1^2 + q_1^2`, with the samples read as signed
12-bit values. It is at most :math:`4 \cdot 2048^2 = 2^{24}` and is carried in
26 bits.

Decimation sums the 16 samples of eight consecutive beats of one channel:
:math:`S_I = \sum (i_0 + i_1)` and :math:`S_Q = \sum (q_0 + q_1)`, each a
signed 16-bit value. The decimated sample is
:math:`\mathrm{sat}_8(S \gg d)`, an arithmetic (floor) shift right by
``d = min(CONTROL.DECIM_SHIFT, 8)`` followed by saturation to -128..127, for I
and Q alike. The eight-beat phase of each channel starts at zero after the core
reset and counts accepted beats of that channel only. Each channel's sums and
phase are a read-modify-write on the beat's channel, so a result is forwarded
when the same channel arrives in the next cycle.

Energy detector
~~~~~~~~~~~~~~~

Each channel accumulates beat power over a window of
``L = max(WINDOW.BEATS, 61)`` beats of that channel: 61 beats are 3.97 us and
65,535 beats are 4.27 ms. The accumulator is 41 bits wide, since
:math:`2^{24} \cdot 65535 < 2^{41}`. When the beat count of the channel reaches
``L`` (the test is ``count >= L``, so a shorter length written during a window
closes it at the channel's next beat), the window closes with the energy
``E`` including that beat, and the channel's accumulator and count restart at
zero with the next beat. Windows of all channels start together after the core
reset.

Busy decision and latency
~~~~~~~~~~~~~~~~~~~~~~~~~

At each window close the segmenter compares ``E[40:9]`` (the energy in units of
512) with the channel's thresholds and updates the channel's busy state ``B``:

- If ``B`` is 0 and ``E[40:9] >= THR_HIGH[c]``, ``B`` becomes 1 and a burst
  opens.
- If ``B`` is 1 and ``E[40:9] < THR_LOW[c]``, ``B`` becomes 0 and the burst
  closes.
- Otherwise ``B`` keeps its value.

An energy exactly at the high threshold therefore opens a burst, and one
exactly at the low threshold keeps it open. ``lbt_busy[c]`` is the flop that
holds ``B``.

Latency is counted in core cycles from edge k, at which the beat that closes
the window is captured from the ``stream_*`` pins, to the edge at which
``lbt_busy`` takes the decision, both included. The stages are:

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - k
     - input register (``lbt_stream_input``)
   * - k+1
     - four squares
   * - k+2
     - beat power sum, channel state select
   * - k+3
     - window accumulate, window-end detect
   * - k+4
     - compare with the channel's high and low thresholds
   * - k+5
     - hysteresis update: the ``lbt_busy`` flop

This gives six cycles against the specification's bound of seven. The seventh
cycle is kept for ECO one's burst-end rule and is not used by the base design.
Beats of other channels between these edges do not delay the decision.

Bursts, duty cycle and records
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A burst's length is the number of its windows: the window that opened it
counts as 1, every following window that keeps it open adds 1, and the window
that closes it does not count. The length saturates at 65,535. The burst's
peak is the largest ``E`` among the windows counted in its length.

The time counter ``T`` is 36 bits. It is cleared by the core reset and
increments at every ``clk_core`` edge after that. ``T`` is 1 after the third
``clk_core`` edge after ``rst_core_n`` rises, which is the first edge after the
release. In ``test_mode`` it is 1 after the first edge. A burst's start time is
``T[35:5]`` in units of 32 core cycles (240 ns, wrapping after 515 s), taken at
the edge that raises ``lbt_busy`` from the value of ``T`` in the cycle before
that edge. For a window closed by a beat captured at edge k, that is
``(T_k + 4) >> 5``, where ``T_k`` is the value of ``T`` in the cycle after
edge k.

The class records which sequences were detected on the channel while the burst
was open. Bit 0 is set by a detection of sequence 0 (the LTE-LAA DRS sync
sequence) and bit 1 by a detection of sequence 1 or 2 (NR-U SSB sync
sequences). Both bits are cleared when the burst opens, and a detection counts
for the burst that is open on its channel in the cycle that the matched filter
delivers it. A detection is delivered at most 100 core cycles after the beat
that completes its decimated sample, so a detection far enough inside a burst
is always counted. The codes are 0 energy only, 1 LTE-LAA, 2 NR-U and 3 both.

The peak window energy is stored in a 12-bit floating form ``{e[3:0], m[7:0]}``
with value :math:`m \cdot 2^{3e}`, where ``e`` is the smallest value for which
:math:`E \gg 3e < 256` and ``m = E >> 3e`` (truncated). For example, an energy
of 1,000,000 gives ``e = 4`` and ``m = 244``, which reads back as 999,424. Since :math:`E < 2^{41}`, ``e`` is at most 11.

.. list-table:: Record (64 bits)
   :header-rows: 1

   * - bits
     - field
   * - 63:61
     - channel
   * - 60:59
     - class
   * - 58:28
     - start time, ``T[35:5]``
   * - 27:12
     - length in windows, saturating at 65,535
   * - 11:0
     - peak window energy, floating form

The start time wraps every 515 s, so a buffer that fills more slowly than 256
bursts in 515 s can hold start times from both sides of a wrap. The host
unwraps them against ``TIME`` when it reads the buffer within 515 s of its
oldest record. The 16-bit length saturates after 65,535 windows, which is
about 0.26 s of the shortest windows (3.97 us) and 4.7 minutes of the longest
(4.27 ms).

The duty cycle is measured per channel over periods of ``N = 16 << D``
windows, with ``D = min(CONTROL.DUTY_SHIFT, 8)``. Each window of the channel
counts as busy when ``B`` is 1 after its decision, so the opening window is
busy and the closing one is not. When the period's ``N``-th window closes, the
busy count ``n`` gives the bin ``min(15, n >> D)``, the duty-cycle histogram
bin of that channel is incremented, and both counts restart. A change of
``D`` applies from the next window; a period already longer than the new ``N``
ends at its next window.

The burst-length histogram bin is ``min(15, floor(log2(length)))``, so a
length of 1 goes to bin 0, 2 and 3 to bin 1, and 32,768 or more to bin 15. It
is incremented when the burst closes.

Matched filter
~~~~~~~~~~~~~~

Each decimated sample :math:`x = x_I + j x_Q` (8-bit I and Q) is correlated
with three programmable sequences :math:`h_s[n] = a_s[n] + j b_s[n]`,
:math:`a, b \in \{+1, -1\}`, over the channel's last 64 samples:

.. math::

   y_s = \sum_{n=0}^{63} x[t-63+n] \, \overline{h_s[n]}, \qquad
   \mathrm{Re}\,y_s = \sum (x_I a + x_Q b), \quad
   \mathrm{Im}\,y_s = \sum (x_Q a - x_I b)

Tap 0 meets the oldest sample and tap 63 the newest. The output is
:math:`c_s = |\mathrm{Re}\,y_s| + |\mathrm{Im}\,y_s|`, at most 32,768, held in
16 bits. The history of every channel is zero after the core reset, so the
first 63 outputs of a channel include zeros. An output is computed for every
decimated sample, and sequence ``s`` is detected when
``c_s >= DET_THRESHOLD[s]``. The channel's peak per sequence,
``PEAK[c][s]``, keeps the largest ``c_s`` since it was last cleared.

With ``TAPS_PER_CYCLE`` = 16, there are B = 4 history banks, each one
RM_IHPSG13_1P_64x64_c2_bm_bist. A word holds four samples (bits ``16l+7:16l``
I and ``16l+15:16l+8`` Q of lane ``l``). The channel's 64 samples form a
circular buffer of 16 words. Sample position ``p`` (0 to 63) lies in word
``w = p >> 2``, lane ``p & 3``, and word ``w`` lies in bank ``w mod B`` at
address ``c * R + w / B``, with ``R = ceil(16 / B)``. Each channel has a write
position ``wp`` that starts at 0.

A decimated sample takes R + 1 cycles: one cycle writes it at ``wp`` with the
bit mask of its lane, and R cycles then read rows 0 to R-1 of the channel from
all banks at once. Position ``p`` then meets tap
``n = (p - wp - 1) mod 64``, so the coefficients are rotated by the write
position instead of the data, and ``wp`` advances by one. At 16 taps that is
five cycles per sample against the 8.68 available on average.

.. list-table:: Tap count
   :header-rows: 1

   * - ``TAPS_PER_CYCLE``
     - banks B
     - cycles per sample
   * - 12
     - 3
     - 7
   * - 16
     - 4
     - 5
   * - 20
     - 5
     - 5
   * - 24
     - 6
     - 4

Each read cycle feeds ``TAPS_PER_CYCLE`` samples into 3 x ``TAPS_PER_CYCLE``
sign-select lanes, whose partial sums are added in three complex adder trees
and accumulated over the R reads. Every macro output is captured in a flop in
its wrapper with no logic between, because the macro's clock-to-output is 5.2
to 5.3 ns at the slow corner.

Decimated samples wait in a queue of 16 entries. In any N cycles the stream
completes at most N/8 + 8 decimations, while the filter serves one every five
cycles, so the queue holds at most nine at 16 taps. A full queue drops the
sample, sets the sticky ``STATUS.FILTER_OVERFLOW`` bit and raises the
``FILTER_OVERFLOW`` interrupt event.

Burst logger
~~~~~~~~~~~~

Each closed burst gives one record. At most one window closes per cycle, so
at most one record arrives per cycle, and the logger writes it in that cycle
into the active log buffer (one RM_IHPSG13_1P_256x64_c2_bm_bist each, 256
records). For a window decided at edge k+5, the logger writes the record of
the burst that it closes at edge k+6, and the burst-length and duty increments
enter the histogram queue at that same edge. The logger always has priority on
the macros, so records need no queue, even when eight close in consecutive
cycles. A record goes to the active buffer at address ``COUNT[active]`` if
that buffer is not full. Otherwise it goes to the other buffer if that one is
not full, which then becomes active. Otherwise the record is dropped, and the
base design keeps no trace of it. A buffer becomes full with its 256th record,
which raises that buffer's interrupt event. The event falls in the cycle after
the record's write, so ``IRQ_STATUS`` sets its bit at edge k+7 and ``lbt_irq``
rises at k+8. The host releases a buffer by writing ``LOG_RELEASE``, which sets
its count to zero.

Histogram
~~~~~~~~~

One RM_IHPSG13_1P_256x32_c2_bm_bist holds 8 channels x 2 histograms x 16 bins
of 32-bit counters that saturate at :math:`2^{32}-1`. Word ``c * 32 + h * 16 +
bin`` holds channel ``c``, histogram ``h`` (0 burst length, 1 duty cycle).

All operations on the macro pass through one queue of 16 entries in order:
increments from the segmenter, host writes and host reads. An increment reads
the word, waits one cycle for the wrapper's register, and writes the word back
in the third cycle; a host write takes one cycle and a host read two. Because
each operation ends before the next begins, an operation always sees the
result of every earlier one and no forwarding is needed. The host's access is
acknowledged only after its operation has been done on the macro, so a later
read returns the result of an acknowledged write.

Eight channels that close bursts and duty periods in consecutive beats give 16
increments in eight cycles. Three of them are done in that time, so at most 13
wait, and with the host's single access at most 14 of the 16 entries are used.
They drain in 48 cycles, long before the next round, which comes at least 61
beats of each channel (about 530 cycles) later. When an increment finds the
queue full it is dropped, and the sticky ``STATUS.HISTOGRAM_OVERFLOW`` bit and
its interrupt event are set. A host operation waits for a free entry.

Memories
--------

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - size (um)
     - use
   * - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 4
     - 784.48 x 64.36
     - history banks, 8 channels x 4 rows used of 64 words
   * - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 2
     - 784.48 x 118.78
     - log buffers, 256 records each
   * - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 1
     - 416.64 x 118.78
     - histograms

The wrappers tie the BIST inputs low and ``A_DLY`` high, and register
``A_DOUT`` at the macro's pins. A read issued at edge t is available from the
wrapper's register after edge t+1. After a core reset the block clears the
histogram macro (256 cycles) and the history banks (64 cycles, in parallel),
then sets ``STATUS.INIT_DONE``. Until then stream beats are dropped and
register requests wait. The log buffers need no clearing because their counts
restart at zero.

Clocks and resets
-----------------

``clk_core`` clocks every unit. ``clk_reg`` clocks only the pin side of the
register port. The crossings are the request level, qualified by it the
address, data and write flag, the acknowledge level and qualified by it the
read data, and the core reset as seen in ``clk_reg``. Each synchronizer
(``lbt_sync``) has two stages.

Both reset ports assert asynchronously. Each is released through a two-stage
``lbt_reset_sync`` in its own domain, and in ``test_mode`` the synchronizer is
bypassed so that the port drives the flops' resets directly.

.. list-table:: Resets
   :header-rows: 1

   * - reset
     - clears
     - minimum low time
   * - ``rst_core_n``
     - every ``clk_core`` flop, the histogram and history contents by the
       initialisation that follows, and synchronously in ``clk_reg`` the
       acknowledge synchronizer and ``reg_ack``
     - 60 ns (three ``clk_reg`` periods) with both clocks running
   * - ``rst_reg_n``
     - the ``clk_reg`` request, acknowledge and reset-synchronizer flops; the
       captured address, data and write flag have no reset and hold their
       values
     - 60 ns (three ``clk_reg`` periods) with both clocks running

A core reset alone clears the core at once. Its assertion reaches ``clk_reg``
through a synchronizer and clears ``reg_ack`` and the acknowledge synchronizer
at a ``clk_reg`` edge, so that ``reg_ack`` never falls between edges, and
``reg_rdata`` and the core's read-data register have no reset. The host
therefore sees either an acknowledge with correct data or no acknowledge. An
acknowledge that the core raised before the reset can still rise on
``reg_ack``, with the data of the access it performed before the reset, up to
the third ``clk_reg`` edge after ``rst_core_n`` falls. It is then cleared at
the next edge, even while ``reg_req`` is high. A request still high when
initialisation ends is served again. That replay is harmless: the reset has
cleared every count, event, peak and counter that a repeat could undo, and the
replay comes before any new record or event. The minimum length lets the
``clk_reg`` synchronizer capture the reset with margin.

A register-port reset alone clears the pin-side request, so the core sees the
request fall within four core cycles and lowers its acknowledge. The captured
address, data and write flag hold their values, so a core that samples them
while the reset spreads still reads the host's values. The minimum length
covers the core seeing the request low and lowering its acknowledge before the
acknowledge synchronizer is released.

Each reset synchronizer releases its domain at the second edge of its clock
after the reset port rises. ``reg_req`` must be low when ``rst_reg_n`` rises,
as it is when the host is reset with the port. A request raised after the rise
is captured from the third ``clk_reg`` edge after it.

Clock tree
~~~~~~~~~~

Each clock is buffered from its port to the registers, the clock gates and the
macros' clock pins. The port budgets count from the mean arrival of the rising
edge at the registers' clock pins, each taken midway between its early and
late arrival, with the macros left out. The chip therefore delivers each clock
at our port earlier than at its own registers by that mean, the insertion
delay, and balances its tree against the figures below.

The tree of release 1.1 is built to its skew before routing rather than
repaired after it. In release 1.0 the tree builder left 0.56 ns of
``clk_core`` skew, routing took the clock wires round the macros like signal
wires and raised it to 0.97 ns, and a repair after routing ended at 1.19 ns.
The plan is as follows.

.. list-table:: Tree plan
   :header-rows: 1

   * - part
     - plan
   * - roots
     - ``clk_core`` enters on the notch's north edge (x = 608.32 um) and
       ``clk_reg`` on the block's north edge (x = 1,811.92 um). The tree
       builder makes one tree for the free registers of each clock and one
       for the 136 clock gates and the four history banks' clock pins of
       ``clk_core``, clustered 8 at a time within 300 um. The two log buffers
       and the histogram memory hang below their own clock gates.
   * - trunks
     - ``sg13g2_buf_4`` and ``sg13g2_buf_8``, with the tree builder's buffer
       distance at 200 um. That setting guides the builder and is no bound:
       the tree of 1.1 has trunk nets up to 820 um long, which the balancing
       absorbs. Buffers stay off the macros.
   * - gated branches
     - Each clock gate is moved to its registers before the tree is built
       and drives a subtree of its own below it. No gate lies behind
       another.
   * - leaves
     - At most 8 sinks (the Liberty fanout limit), and any clock net over
       8 loads is split by location. Each buffer that drives only sinks sits
       by them, so that only its input wire can take a detour, which delays
       all its sinks alike. A ``clk_core`` leaf buffer that drives only
       registers and macro clock pins is an ``sg13g2_buf_4`` where its sinks'
       slew at the slow corner on placement estimates stays within 0.10 ns,
       else an ``sg13g2_buf_8``; buffers that drive clock gates, and
       ``clk_reg``'s, are ``sg13g2_buf_8``. The lockup latch of chain 0 sits
       by the last ``clk_reg`` flop of that chain and hangs on the same leaf.
   * - balancing
     - Every branch of a clock is balanced against the latest leaf of that
       clock at the slow corner, after the tree builder, on placement
       estimates: free leaves, gated branches and macro clock
       pins of ``clk_core`` alike, and ``clk_reg`` on its own. The two clocks
       are not balanced against each other, since every crossing is
       synchronized. A branch that lies more than 60% of a buffer's delay
       ahead gets an ``sg13g2_buf_2`` delay buffer (about 0.1 ns) at its
       balancing point, which is the clock pin of its gate when no other gate
       lies behind that one, else the input of its leaf buffer, else its
       sinks. A second balancing on the global routes is in the flow but off,
       since it chased the leaves that the slew split had put a buffer later.
   * - wires
     - Every clock net is routed on Metal4 (vertical) and Metal5
       (horizontal), a quarter of Metal2's resistance per micron, and the
       estimates use those layers for clock wires. A metal-only ECO routes
       the clock wire of a spare flop that it uses on Metal1 to Metal4, since
       Metal5 is held. A rule of double width and
       spacing on the nets above the leaves is in the flow but off, since the
       global router stopped on it in the incremental routes of the balancing.
   * - after routing
     - Leaves over 0.18 ns of slew at the slow corner on the global routes,
       and over the limit on extracted parasitics after routing, are split.
       The clock repair stage stays as a guard against wires over the slew
       limit; the run record counts the nets it changed. Every repair after
       routing reads the slow corner's extraction with its capacitance
       scaled by 1.12 and the fast corner's by 0.88, as sign-off does.

The targets are a ``clk_core`` skew of at most 0.40 ns at the slow corner on
the final extracted database and a ``clk_reg`` skew of at most 0.15 ns, with
the mean insertion of ``clk_core`` near 2.2 ns at the slow corner. The
figures below are those of the routed base design of release 1.2 (run r12a,
with the spare cells) with the flow's extracted parasitics
(``runs/signoff_r12.rst``; release 1.1's are in ``runs/tree.rst``).
``clk_reg`` meets its target. ``clk_core`` does not: its tree left the stage
at 0.202 ns, but the registers of bank 3's slices lie on both sides of the
bank, so branches of those gated subtrees cross the bank twice through the
channel at its west end, and the latest register sits 1.0 ns behind the
mean. That miss is on
the pending list. Because the tree is frozen with the netlist, the ECO revisions
keep them. Skew is the latest minus the earliest arrival over every register
and macro clock pin of the clock. The functional and shift modes give the same
figures.

.. list-table:: Clock tree figures (ns)
   :header-rows: 1

   * - corner
     - ``clk_core`` insertion
     - ``clk_core`` skew
     - ``clk_reg`` insertion
     - ``clk_reg`` skew
   * - slow, 1.08 V, 125 C
     - 2.166
     - 1.186
     - 0.584
     - 0.033
   * - typical, 1.2 V, 25 C
     - 1.397
     - 0.785
     - 0.375
     - 0.023
   * - fast, 1.32 V, -40 C
     - 0.959
     - 0.539
     - 0.250
     - 0.017

The insertion delay must stay within 50 ps of the table at every corner.
Sign-off counts the port budgets from the measured mean and cannot see the
mean move away from the figure that the chip balanced to. A later mean takes
the difference from the hold margin of every input and the setup margin of
every output, and an earlier one does the reverse. With minimum input and
output delays of zero, the budgets keep only the 50 ps hold uncertainty for
such an error.

The skew may exceed the table by at most 50 ps. Hold was repaired on this
tree, and a path that passes sign-off may have no more than the 50 ps hold
uncertainty left for its launch and capture edges to move apart afterwards.
The setup uncertainty of 225 ps is larger, which leaves the hold figure as the
bound.

At the typical corner the slew at every pin of the tree must be at most
150 ps. That is the limit that sign-off sets for the registers' clock pins,
and we apply it to the port, the buffer inputs and outputs, the gate inputs
and the macros' clock pins as well. A ``set_max_transition -clock_path`` in the
SDC binds at every corner. At the slow and fast corners only the Liberty limits
apply, which sign-off's electrical check holds. ``scripts/clock_report.tcl``
(``make own-clock``) measures all three bounds in every mode at every corner,
one session each. It reads the flow's single extraction at every corner,
where sign-off extracts the slow and fast corners afresh.

Scan and clock gating
---------------------

Every flop is a scan flop (``sg13g2_sdfrbp_1``) on one of eight chains of about
equal length, stitched by location after placement. The free spare flops of
the base (Floorplan, Spare cells) are the exception: their clock and scan
inputs are tied, and an ECO that uses one puts it on a chain. The ``clk_reg`` flops sit at
the head of one chain, joined to its ``clk_core`` flops through a lockup latch
(``sg13g2_dllrq_1``). No chain ends on a synchronizer's first stage. The scan
ports are declared in the RTL, ``scan_out`` tied low, and the flow connects
them. In the ``shift`` mode both clocks run at 20 ns in phase.

Clock gates (``lbt_clock_gate`` around ``sg13g2_slgcp_1``, test enable on
``scan_en``) cover the per-channel state of the front end and energy detector
(one gate per channel, enabled by that channel's beat at the stage) and of the
segmenter (one gate per channel, enabled only when a window of that channel is
decided, in the cycle before the edge that updates ``lbt_busy``), the matched
filter's datapath between samples, the configuration registers by group, the
logger and the histogram.

Floorplan
---------

The die is an L whose bounding box is 1.6:1 (width to height), with the
south-west quarter notched for the channelizer. The notch has no rows, no power
grid and no wires (routing blockages on every layer). Utilization is the
standard-cell and macro area over the L-shaped core, which is 0.75 of the
bounding box, so the sign-off figure ``utilisation_pct`` reads 0.75 times the L
figure.

The outline was sized once, at RTL freeze, and is now fixed. The frozen
netlist needs 672,954 um² of standard cells (every register counted as the
scan flop it becomes, synthesis buffers left out) and 437,806 um² of macros.
At 46% over the L this asks for an L of 2,414,695 um², so a bounding box of
3,219,593 um² inside a 10 um margin. At a width to height of 1.6 and snapped
to the site (0.48 um) and row (3.78 um) grid, that gives:

.. list-table::
   :header-rows: 1

   * - box
     - x0, y0, x1, y1 (um)
   * - die
     - 0, 0, 2,295.84, 1,436.40
   * - core
     - 10.08, 11.34, 2,285.76, 1,425.06
   * - notch (south-west)
     - 0, 0, 1,148.16, 718.20

The die is 3,297,745 um², which is the specification's bound on
``die_area_um2``. These numbers are settings of the floorplan, and the flow
no longer derives them. It stops with an error when a netlist would fill more
than 50% of the frozen L, which leaves room for the two ECOs and a change of
synthesis settings but not for a larger design.

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - north arm, south side (above the notch)
     - stream pins, input stage, front end, matched-filter queue
   * - north strip
     - the history banks as face-to-face pairs, the upper macro flush with
       the north edge (R0) and the lower one mirrored (MX), with a channel of
       about 180 um between their pin rows for the capture flops, lanes and
       partial trees; the two pairs side by side with the final trees between
   * - north-east quarter, south side
     - energy detector and segmenter, busy pins on the east edge
   * - north-east quarter, north-east corner
     - register block, register-port pins on the north edge
   * - south-east arm
     - the log buffers face to face around the logger, flush with the south
       and east edges, and the histogram macro above them facing north

The history read (256 bits a cycle) stays in the north strip. Only low-rate
data (decimated samples, detections, records) passes the inner corner. The
grid uses Metal1 followpins and vertical TopMetal1 straps that carry the
block's supply pins. Horizontal Metal5 stripes run only over the macros, where
they cross the macros' Metal4 supply pins. Over the standard cells they would
leave no room for the via stacks from the rails up to TopMetal1, since a
stack cannot land its Metal5 pad beside a stripe. TopMetal2 is left to the chip. Signals use Metal1 to
Metal5.

Spare cells
~~~~~~~~~~~

From release 1.2 the base carries clusters of spare cells, so that a later
functional change can be made on the metal masks alone (Engineering changes,
Spare cells). Every cluster holds the same mix, chosen from the two ECOs of
release 1.1. In metal-only mode a patch is synthesized again onto the spare
types only, so the mix must be a complete set of small gates rather than a
copy of what the 1.1 patches used. ECO two added ``nand3_1``, ``o21ai_1``,
``nand2_1``, ``and2_1``, ``a21o_1`` and one flop. ECO one added 3 ``a22oi_1``,
1 ``a21oi_1``, 1 ``nand2_1``, 3 ``nand3_1``, 1 ``inv_1``, 8 ``nor3_1`` and 8
flops, and 2 ``buf_1`` to isolate a start net. A ``nand3_1``, ``and2_1`` or
``a21o_1`` becomes two or three spare gates.

.. list-table:: Cluster contents
   :header-rows: 1

   * - cell (``sg13g2_``)
     - count
     - area (um²)
     - use
   * - ``sdfrbp_1``
     - 1
     - 68.95
     - new register, the design's scan flop with reset
   * - ``nand2_1``, ``nor2_1``
     - 1 each
     - 7.26 each
     - two-input logic
   * - ``nor3_1``
     - 1
     - 9.07
     - three-input terms (ECO one's next-state gates)
   * - ``a21oi_1``, ``o21ai_1``
     - 1 each
     - 9.07 each
     - and-or and or-and terms
   * - ``a22oi_1``
     - 1
     - 10.89
     - two-way select terms
   * - ``inv_1``
     - 1
     - 5.44
     - inversion
   * - ``mux2_1``
     - 1
     - 18.14
     - select, enables
   * - ``xor2_1``
     - 1
     - 14.52
     - compare and parity
   * - ``buf_1``
     - 1
     - 7.26
     - hold delay, isolation of a start net
   * - ``buf_4``
     - 1
     - 14.52
     - a long new wire
   * - ``antennanp``
     - 1
     - 5.44
     - antenna diode for a changed net
   * - ``tielo``, ``tiehi``
     - 3, 1
     - 7.26 each
     - the cluster's own tie cells

A cluster is 17 cells and 215.9 um² (57.1 um of row). Its cells are placed on
three rows of about 21 um, 11.34 um tall in all, centred on the cluster's
point, and detailed placement legalizes them.

Every spare input is tied, 8 inputs a tie cell at most, which is the Liberty
fanout limit that sign-off holds every output to. The cluster has 31 signal
inputs, because the diode's pin counts as one. They are taken in the mix's
order, three ``sg13g2_tielo`` for the first 24 and one ``sg13g2_tiehi`` for the
last 7 (``A1`` and ``S`` of the mux, both XOR inputs, the two buffers and the
diode). The spare flop's ``CLK``, ``D``, ``RESET_B``, ``SCD`` and ``SCE`` are all
low, so its reset is held and its clock is still. Tie cells are never shared
between clusters, so an ECO that uses a spare changes wires in one cluster
only.

Spare gates, diodes, tie cells and tie nets are ``dont_touch``, so that repair
and the placer's resizing leave them alone. The flag is set after
``global_connect``, because ``global_connect`` skips ``dont_touch`` cells
(ODB-0383) and would leave them without supply. Spare flops are not
``dont_touch``, since a ``dont_touch`` flop stops the tree builder (ODB-0370).
Their clock pin is tied, so the tree builder does not see them anyway.

Cluster places
^^^^^^^^^^^^^^

Spares are denser where changes are likely: the segmenter and the busy path,
the logger and its status bits, the register file and the register port
(``u_segmenter``, ``u_burst_logger``, ``u_registers``, ``u_register_port``).
Elsewhere a sparse grid covers every register. The points are chosen on the
global placement, as follows.

#. A checkerboard lattice of pitch 100 um, which is every second point of a
   100 um grid. The diamonds of 100 um (width plus height) around its points
   tile the plane, so every point of the core lies within 100 um of one. A
   point is kept where a register lies within that reach.
#. The other points of the grid where at least 30 registers of the four
   modules lie within reach.
#. A cluster on each register that is still out of reach.

A point is kept 8 um clear of the notch, of each macro's 10 um halo and of
the core's edge, and moves to the nearest clear place otherwise. The rows are
cut at the halos and absent from the notch, so legalization keeps every spare
cell off both. No point lies in the notch or on a macro keep-out.

The reach target is 120 um from every register to a free spare of every
type. The lattice gives 100 um, and the remaining 20 um covers the cluster's
own spread (a cell centre lies up to about 13 um from its point) and about
5 um of legalization. Note that the full grid in the dense areas does not
shorten the longest distance, which stays 100 um. It doubles the number of
clusters near a point. Within 120 um of any point lie 2 to 5 clusters on the
full grid (2.9 on average) and 1 to 4 on the lattice (1.4). The eighth
nearest cluster lies 150 to 200 um away on the full grid and 200 to 300 um on
the lattice, which matters for a change that needs eight spares of one type.

Counts and cost
^^^^^^^^^^^^^^^

The figures of release 1.1 come from a probe of the spare placement on the
global placement of that release. The 1.2 base figures come from its own
run (r12a, ``runs/signoff_r12.rst``).

.. list-table:: Spare clusters
   :header-rows: 1

   * - figure
     - probe on the 1.1 placement
     - base of release 1.2 (run r12a)
   * - clusters (lattice, dense, out of reach)
     - 157 (118, 24, 15)
     - 157 (118, 24, 15)
   * - spare cells
     - 2,669
     - 2,669
   * - spare area
     - 33,898 um², 4.22% of 803,040 um² of standard cells
     - 33,898 um², 4.20% of the base's other 806,419 um²
   * - leakage, typical corner
     - 376 nW
     - 0.47 uW more than release 1.1 at sign-off (12.28 against 11.81 uW)
   * - worst distance to a free spare of every type
     - not measured
     - 107.0 um (``inv_1``) to 113.2 um (``buf_4``), ``make own-spares``

The target is at most 5% of the standard-cell area. The base configuration's
goal on ``cell_area_um2`` is 838,000 um², and the base of release 1.1 signed
off at 803,043 um². At 20 registers for a dense point the probe gave 163
clusters and 35,194 um², which would have been 838,237 um² in all, 237 um²
over the goal. At 30 registers six dense points go (157 clusters,
33,898 um²), which leaves about 1,060 um² of the goal for the rest of the
base to differ from release 1.1.

Leakage is taken from the typical Liberty (1.2 V, 25 C) in the state that the
ties give each cell. The tie cells have no state table, so their default
value is used. The flop's only entry with ``RESET_B`` low also names ``Q``
high, which the held reset cannot give, and we take it because its inputs
match (705.8 pW against the default 825.0 pW). With every cell at its default
value the clusters leak 415 nW.

.. list-table:: Leakage of one cluster (pW, typical)
   :header-rows: 1

   * - cell
     - tied inputs
     - leakage
   * - ``sdfrbp_1``
     - all low
     - 705.8
   * - ``nand2_1``, ``nor2_1``, ``nor3_1``
     - all low
     - 49.1, 87.1, 133.7
   * - ``a21oi_1``, ``o21ai_1``, ``a22oi_1``
     - all low
     - 92.6, 81.5, 98.2
   * - ``inv_1``
     - low
     - 43.5
   * - ``mux2_1``
     - ``A0`` low, ``A1`` and ``S`` high
     - 274.3
   * - ``xor2_1``
     - both high
     - 194.6
   * - ``buf_1``, ``buf_4``
     - high
     - 106.6, 291.9
   * - ``antennanp``
     - high
     - 4.3
   * - 3 ``tielo``, 1 ``tiehi``
     - none
     - 173.5, 58.1
   * - cluster
     -
     - 2,394.9

The spares draw no clock power in the base, because no spare flop is a sink
of the tree.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - budget
     - figure
   * - core clock
     - 7.5 ns, setup uncertainty 225 ps, hold 50 ps, 5% OCV, slow corner
       1.08 V 125 C, hold also at the fast corner
   * - register-port clock
     - 20 ns, same uncertainty
   * - shift clocks
     - 20 ns, in phase
   * - stream input delay
     - 2.7 ns of 7.5
   * - busy and interrupt output delay
     - 3.75 ns of 7.5
   * - register port
     - 10 ns in and out, of 20
   * - crossings
     - 7.5 ns, ``set_max_delay -ignore_clock_latency``
   * - macro read
     - 5.3 ns clock-to-output, about 1.4 ns to the capture flop
   * - static IR drop
     - 3% per rail
   * - busy latency
     - 6 of 7 cycles
   * - matched filter
     - 5 of 8.68 cycles per decimated sample at 16 taps

Unit interfaces
---------------

Every core unit has ``clk`` (``clk_core``), ``rst_n`` (the synchronized core
reset, active low) and, where it has clock gates, ``test_enable`` (``scan_en``).
Vectors of per-channel or per-sequence fields are packed with index 0 in the
low bits. Events are one-cycle pulses.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - signals
   * - ``lbt_stream_input``
     - ``lbt_front_end``
     - ``beat_valid``, ``beat_channel[2:0]``, ``beat_i0``, ``beat_q0``,
       ``beat_i1``, ``beat_q1`` (``[11:0]``), registered at edge k;
       input ``accept`` from the top (initialised and enabled)
   * - ``lbt_front_end``
     - ``lbt_energy_detector``
     - ``square_channel[2:0]`` at edge k+1 (for the state select);
       ``power_valid``, ``power_channel[2:0]``, ``power[25:0]`` at edge k+2
   * - ``lbt_front_end``
     - ``lbt_matched_filter``
     - ``decim_valid``, ``decim_channel[2:0]``, ``decim_i[7:0]``,
       ``decim_q[7:0]``
   * - ``lbt_energy_detector``
     - ``lbt_segmenter``
     - ``window_valid``, ``window_channel[2:0]``, ``window_energy[40:0]`` at
       edge k+3
   * - ``lbt_matched_filter``
     - ``lbt_segmenter``, ``lbt_registers``
     - ``detect_valid``, ``detect_channel[2:0]``, ``detect_hit[2:0]`` (one bit
       per sequence); ``peak[383:0]`` (16 bits for index 3c+s);
       ``overflow_event``; ``init_done``
   * - ``lbt_segmenter``
     - top, ``lbt_registers``
     - ``busy[7:0]`` (the ``lbt_busy`` flops), ``time_count[35:0]``
   * - ``lbt_segmenter``
     - ``lbt_burst_logger``
     - ``record_valid``, ``record[63:0]``
   * - ``lbt_segmenter``
     - ``lbt_histogram``
     - ``length_event``, ``length_address[7:0]``, ``duty_event``,
       ``duty_address[7:0]`` (both may come in one cycle; length first)
   * - ``lbt_registers``
     - ``lbt_histogram``
     - ``host_request`` (held until done), ``host_write``,
       ``host_address[7:0]``, ``host_wdata[31:0]``; back ``host_done`` (pulse),
       ``host_rdata[31:0]``, ``overflow_event``, ``init_done``
   * - ``lbt_registers``
     - ``lbt_burst_logger``
     - ``host_request`` (held until done), ``host_address[9:0]`` (buffer,
       record, half), ``buffer_release[1:0]``; back ``host_done``,
       ``host_rdata[31:0]``, ``buffer_full[1:0]``, ``full_event[1:0]``,
       ``active_buffer``, ``count_0[8:0]``, ``count_1[8:0]``
   * - ``lbt_registers``
     - front end, detector, segmenter, filter
     - ``enable``, ``decim_shift[3:0]``, ``duty_shift[3:0]``,
       ``window_beats[15:0]``, ``threshold_high[255:0]``,
       ``threshold_low[255:0]``, ``detect_threshold[47:0]``,
       ``coefficients[383:0]`` (tap n of sequence s: sign of a at bit
       128s + 2n, sign of b at 128s + 2n + 1), ``peak_clear[23:0]``
   * - ``lbt_register_port``
     - ``lbt_registers``
     - ``core_request`` (synchronized level), ``core_write``,
       ``core_address[10:0]``, ``core_wdata[31:0]`` (stable while the request
       is high); back ``core_ack`` (level), ``core_rdata[31:0]`` (stable while
       ``core_ack`` is high)

``lbt_registers`` starts an access when ``core_request`` is high,
``core_ack`` is low, and initialisation is done. It raises ``core_ack`` when
the access is done, and lowers it when ``core_request`` falls.
