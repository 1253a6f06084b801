ECO two, specification and interface: STATUS.LOG_OVERRUN and its outcomes.

diff --git a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -183,8 +183,9 @@
      - RO, W1C
      - 0
      - [0] ``INIT_DONE``, [1] ``FILTER_OVERFLOW`` (W1C), [2]
-       ``HISTOGRAM_OVERFLOW`` (W1C), [3] reserved, [4] ``BUFFER0_FULL``, [5]
-       ``BUFFER1_FULL``, [6] ``ACTIVE_BUFFER``, [15:8] ``BUSY``
+       ``HISTOGRAM_OVERFLOW`` (W1C), [3] ``LOG_OVERRUN`` (W1C), [4]
+       ``BUFFER0_FULL``, [5] ``BUFFER1_FULL``, [6] ``ACTIVE_BUFFER``, [15:8]
+       ``BUSY``
    * - 0x004
      - ``IRQ_STATUS``
      - W1C
@@ -258,6 +259,15 @@
 set until written with 1. Status and event bits are set again by an event in
 the same cycle as the clear, so no event is lost.
 
+``STATUS.LOG_OVERRUN`` is set at the end of every cycle in which the logger
+drops a record because both log buffers are full, and it stays set until the
+host writes ``STATUS`` with bit 3 set. A full buffer alone does not set it,
+and a ``LOG_RELEASE`` does not clear it. It has no interrupt event, so a host
+that needs to know at once enables the buffer-full events and reads
+``STATUS`` when the second buffer fills. A register read returns every
+register as it stands in the cycle in which the register block decodes the
+read, so a drop in that cycle or later shows in the next read.
+
 Concurrent requests
 -------------------
 
@@ -273,6 +283,11 @@
        next cycle in which the logger does not use that macro, and returns the
        word as it is then. Records below ``LOG_COUNTb`` never change until the
        buffer is released.
+   * - buffer release against a record that finds both buffers full
+     - The release is applied first, as in the row below, so the record goes
+       to the released buffer at address 0, nothing is dropped and
+       ``LOG_OVERRUN`` keeps its value. A record in an earlier cycle is
+       dropped and sets ``LOG_OVERRUN``.
    * - buffer release while the logger switches buffers
      - A release is applied at the edge of the cycle in which the register
        block performs the write, before the logger's decision in that cycle.
@@ -301,7 +316,14 @@
    * - peak clear against a new correlation of that peak
      - The clear is applied first, so the peak then holds the new correlation.
    * - status or event clear against a new event
-     - The event wins and the bit stays set.
+     - The event wins and the bit stays set. For ``LOG_OVERRUN`` the event is
+       a drop in the cycle in which the register block performs the clear, or
+       later.
+   * - ``STATUS`` read against a drop
+     - A drop in the cycle in which the read is decoded, or later, is not in
+       the value returned. Because a clear is performed after its decode, a
+       drop that a read sees is always one that a clear at the same time
+       would clear.
    * - register request during a core reset
      - Not acknowledged until the core has left reset and initialised; then
        served once. An acknowledge that the core raised before the reset can
@@ -309,9 +331,18 @@
        before the reset, up to the third ``clk_reg`` edge after ``rst_core_n``
        falls, and is then cleared at the next edge, even while ``reg_req`` is
        high. A request still high when initialisation ends is served again.
+       The core reset clears ``LOG_OVERRUN``, and no
+       record is dropped while the core is in reset, since the segmenter
+       emits none then.
    * - register request during a register-port reset
      - The request flop is held clear, so nothing is served. An access that
        the core has already performed stays performed, and its acknowledge is
        lost. The held address, data and write flag keep the host's values.
-       Writing a release or a W1C clear again after the reset also undoes the
-       records or events that arrived between the two writes.
+       The core still sees the request for up to four core cycles after
+       ``rst_reg_n`` falls, so a write (a ``STATUS`` clear, say) can still be
+       started and performed then. Either outcome is correct, the acknowledge
+       is lost in both, and the host writes again after the reset. Writing a
+       release or a W1C clear again also undoes the records or events that
+       arrived between the two writes.
+       ``LOG_OVERRUN`` is in the core and is not cleared by ``rst_reg_n``, and
+       drops during the reset still set it.
diff --git a/doc/specification.rst b/doc/specification.rst
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -284,7 +284,8 @@
 cycles. A record goes to the active buffer at address ``COUNT[active]`` if
 that buffer is not full. Otherwise it goes to the other buffer if that one is
 not full, which then becomes active. Otherwise the record is dropped, and the
-base design keeps no trace of it. A buffer becomes full with its 256th record,
+logger sends an overrun event to the register block, which sets the sticky
+``STATUS.LOG_OVERRUN`` bit at the end of that cycle. A buffer becomes full with its 256th record,
 which raises that buffer's interrupt event. The event falls in the cycle after
 the record's write, so ``IRQ_STATUS`` sets its bit at edge k+7 and ``lbt_irq``
 rises at k+8. The host releases a buffer by writing ``LOG_RELEASE``, which sets
@@ -919,7 +920,8 @@
      - ``host_request`` (held until done), ``host_address[9:0]`` (buffer,
        record, half), ``buffer_release[1:0]``; back ``host_done``,
        ``host_rdata[31:0]``, ``buffer_full[1:0]``, ``full_event[1:0]``,
-       ``active_buffer``, ``count_0[8:0]``, ``count_1[8:0]``
+       ``active_buffer``, ``count_0[8:0]``, ``count_1[8:0]``,
+       ``overrun_event``
    * - ``lbt_registers``
      - front end, detector, segmenter, filter
      - ``enable``, ``decim_shift[3:0]``, ``duty_shift[3:0]``,
