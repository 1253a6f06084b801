ECO one, specification and interface: the two-window burst end.

diff --git a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -226,7 +226,8 @@
      - ``THR_LOW[c]``
      - RW
      - 0
-     - low threshold of channel c, against ``E[40:9]``
+     - low threshold of channel c, against ``E[40:9]``; the second
+       consecutive window below it closes a burst
    * - 0x020 + s
      - ``DET_THRESHOLD[s]``
      - RW
@@ -313,6 +314,12 @@
        A coefficient write while a sample is being correlated can give that
        one output from a mix of old and new taps, so coefficients are written
        while ``ENABLE`` is 0 or no signal is present.
+   * - threshold, ``CONTROL`` or ``WINDOW`` write between the two low windows
+       that end a burst
+     - The channel's pending low window is kept. The next window of the
+       channel closes the burst if it is below the low threshold in force at
+       its compare, and clears the pending window otherwise. With ``ENABLE``
+       cleared and set again, the first window after it is that next window.
    * - peak clear against a new correlation of that peak
      - The clear is applied first, so the peak then holds the new correlation.
    * - status or event clear against a new event
@@ -333,7 +340,8 @@
        high. A request still high when initialisation ends is served again.
        The core reset clears ``LOG_OVERRUN``, and no
        record is dropped while the core is in reset, since the segmenter
-       emits none then.
+       emits none then. It also clears every open burst with its pending low
+       window, without a record.
    * - register request during a register-port reset
      - The request flop is held clear, so nothing is served. An access that
        the core has already performed stays performed, and its acknowledge is
diff --git a/doc/specification.rst b/doc/specification.rst
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -98,17 +98,31 @@
 ~~~~~~~~~~~~~~~~~~~~~~~~~
 
 At each window close the segmenter compares ``E[40:9]`` (the energy in units of
-512) with the channel's thresholds and updates the channel's busy state ``B``:
+512) with the channel's thresholds and updates the channel's busy state ``B``
+and its low-pending flag ``L``. A burst closes only at the second consecutive
+window below the low threshold:
 
 - If ``B`` is 0 and ``E[40:9] >= THR_HIGH[c]``, ``B`` becomes 1 and a burst
   opens.
-- If ``B`` is 1 and ``E[40:9] < THR_LOW[c]``, ``B`` becomes 0 and the burst
-  closes.
-- Otherwise ``B`` keeps its value.
+- If ``B`` is 1, ``E[40:9] < THR_LOW[c]`` and ``L`` is 0, ``B`` stays 1 and
+  ``L`` becomes 1. This window keeps the burst open.
+- If ``B`` is 1, ``E[40:9] < THR_LOW[c]`` and ``L`` is 1, ``B`` and ``L``
+  become 0 and the burst closes.
+- Otherwise ``B`` keeps its value and ``L`` becomes 0.
+
+As equations, with ``below = E[40:9] < THR_LOW[c]`` and
+``above = E[40:9] >= THR_HIGH[c]`` at a window close of channel ``c``:
+``B' = B ? !(below && L) : above`` and ``L' = B && below && !L``. Between the
+channel's window closes both hold their values. ``L`` is 1 only while ``B`` is
+1, and both are cleared by the core reset. A configuration write, a cleared
+``CONTROL.ENABLE`` or a register-port reset between the two low windows leaves
+``L`` as it is.
 
 An energy exactly at the high threshold therefore opens a burst, and one
-exactly at the low threshold keeps it open. ``lbt_busy[c]`` is the flop that
-holds ``B``.
+exactly at the low threshold keeps it open and clears ``L``. For example, the
+windows high, low, high, low, low give a burst of four windows, which the
+fifth window closes. ``lbt_busy[c]`` is the flop that holds ``B``, and
+``low_pending`` in the channel's bank holds ``L``.
 
 Latency is counted in core cycles from edge k, at which the beat that closes
 the window is captured from the ``stream_*`` pins, to the edge at which
@@ -130,10 +144,11 @@
    * - k+4
      - compare with the channel's high and low thresholds
    * - k+5
-     - hysteresis update: the ``lbt_busy`` flop
+     - hysteresis update: the ``lbt_busy`` and ``low_pending`` flops
 
-This gives six cycles against the specification's bound of seven. The seventh
-cycle is kept for ECO one's burst-end rule and is not used by the base design.
+This gives six cycles against the specification's bound of seven. The burst-end
+rule adds the selected ``L`` and one gate to the busy flop's input in edge k+5,
+and the seventh cycle stays unused.
 Beats of other channels between these edges do not delay the decision.
 
 Bursts, duty cycle and records
@@ -141,8 +156,10 @@
 
 A burst's length is the number of its windows: the window that opened it
 counts as 1, every following window that keeps it open adds 1, and the window
-that closes it does not count. The length saturates at 65,535. The burst's
-peak is the largest ``E`` among the windows counted in its length.
+that closes it does not count. The first of the two low windows keeps the
+burst open, so it counts, and the shortest burst is two windows long. The
+length saturates at 65,535. The burst's peak is the largest ``E`` among the
+windows counted in its length.
 
 The time counter ``T`` is 36 bits. It is cleared by the core reset and
 increments at every ``clk_core`` edge after that. ``T`` is 1 after the third
@@ -193,16 +210,18 @@
 
 The duty cycle is measured per channel over periods of ``N = 16 << D``
 windows, with ``D = min(CONTROL.DUTY_SHIFT, 8)``. Each window of the channel
-counts as busy when ``B`` is 1 after its decision, so the opening window is
-busy and the closing one is not. When the period's ``N``-th window closes, the
-busy count ``n`` gives the bin ``min(15, n >> D)``, the duty-cycle histogram
-bin of that channel is incremented, and both counts restart. A change of
+counts as busy when ``B`` is 1 after its decision, so the opening window and
+the first low window are busy and the closing one is not. When the period's
+``N``-th window closes, the busy count ``n`` gives the bin
+``min(15, n >> D)``, the duty-cycle histogram bin of that channel is
+incremented, and both counts restart. A change of
 ``D`` applies from the next window; a period already longer than the new ``N``
 ends at its next window.
 
-The burst-length histogram bin is ``min(15, floor(log2(length)))``, so a
-length of 1 goes to bin 0, 2 and 3 to bin 1, and 32,768 or more to bin 15. It
-is incremented when the burst closes.
+The burst-length histogram bin is ``min(15, floor(log2(length)))``, so
+lengths of 2 and 3 go to bin 1 and 32,768 or more to bin 15. It is incremented
+when the burst closes. Since no burst is shorter than two windows, bin 0 never
+counts and reads 0 unless the host writes it.
 
 Matched filter
 ~~~~~~~~~~~~~~
