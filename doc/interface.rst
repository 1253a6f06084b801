Chalawan-LBT interface
======================

This document gives what is seen at the ports and registers of
``chalawan_lbt``. Every output is driven from a flop. Times are at the pins and
follow the port budgets of the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk_core``
     - in
     - 1
     - 
     - core clock, 7.5 ns
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low, at least 60 ns
   * - ``stream_valid``
     - in
     - 1
     - ``clk_core``
     - beat valid
   * - ``stream_channel``
     - in
     - 3
     - ``clk_core``
     - channel of the beat
   * - ``stream_i0``, ``stream_q0``
     - in
     - 12 each
     - ``clk_core``
     - first sample of the beat, signed
   * - ``stream_i1``, ``stream_q1``
     - in
     - 12 each
     - ``clk_core``
     - second sample of the beat, signed
   * - ``lbt_busy``
     - out
     - 8
     - ``clk_core``
     - busy flag of each channel
   * - ``lbt_irq``
     - out
     - 1
     - ``clk_core``
     - interrupt, registered: it follows ``IRQ_STATUS & IRQ_ENABLE`` (high
       while not zero) one ``clk_core`` cycle later, and ``IRQ_STATUS`` takes
       an event at the edge that ends the event's cycle
   * - ``clk_reg``
     - in
     - 1
     - 
     - register-port clock, 20 ns
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - register-port reset, active low, at least 60 ns
   * - ``reg_req``
     - in
     - 1
     - ``clk_reg``
     - request level
   * - ``reg_write``
     - in
     - 1
     - ``clk_reg``
     - 1 write, 0 read; held with ``reg_req``
   * - ``reg_addr``
     - in
     - 11
     - ``clk_reg``
     - word address; held with ``reg_req``
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_reg``
     - write data; held with ``reg_req``
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_reg``
     - read data, valid while ``reg_ack`` is 1
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - acknowledge level
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     - 
     - bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 8
     - 
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - 
     - scan chain outputs (tied low in the RTL, connected by the flow)

A beat is taken at every ``clk_core`` edge at which ``stream_valid`` is 1 and
the core accepts beats (out of reset, initialised and ``CONTROL.ENABLE`` set).
A beat at any other edge is dropped without effect.

Register port
-------------

An access is a four-phase handshake on ``clk_reg``. The host raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` held. The block
raises ``reg_ack``, with ``reg_rdata`` valid for a read from the same edge. The
host then lowers ``reg_req``, and the block lowers ``reg_ack``. A new request
may start once ``reg_ack`` is low. A write's effect is done in the core before
``reg_ack`` rises. For a register, ``reg_ack`` rises at the fourth or fifth
``clk_reg`` edge after the edge that first samples ``reg_req`` high. A
histogram word also waits for the increments queued ahead of it, at most 14 at
three core cycles each (13 waiting and one that starts as the access enters).
A log word takes one more core cycle, plus the logger's writes to that buffer,
at most eight in a row.

Apart from an acknowledge already in flight when a core reset comes (see
Concurrent requests), no request is acknowledged while the core is in reset or
initialising. A request that the host holds through a core reset is served
after initialisation, also one whose access the core performed before the
reset. That replay is harmless: the reset has cleared every count, event, peak
and counter that a repeat could undo, and the replay comes before any new
record or event. ``reg_req`` must be low when ``rst_reg_n`` rises, as it is
when the host is reset with the port. A request raised after the rise is
captured from the third ``clk_reg`` edge after it.

Register map
------------

``reg_addr`` is a word address. Reads of unused addresses return 0 and writes
to them and to read-only registers are acknowledged and ignored. Fields not
listed read 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4C425431
     - block identifier
   * - 0x001
     - ``CONTROL``
     - RW
     - 0x00040400
     - [0] ``ENABLE``, [11:8] ``DECIM_SHIFT``, [19:16] ``DUTY_SHIFT``
   * - 0x002
     - ``WINDOW``
     - RW
     - 0x00000600
     - [15:0] ``BEATS``; the window is ``max(BEATS, 61)`` beats
   * - 0x003
     - ``STATUS``
     - RO, W1C
     - 0
     - [0] ``INIT_DONE``, [1] ``FILTER_OVERFLOW`` (W1C), [2]
       ``HISTOGRAM_OVERFLOW`` (W1C), [3] reserved, [4] ``BUFFER0_FULL``, [5]
       ``BUFFER1_FULL``, [6] ``ACTIVE_BUFFER``, [15:8] ``BUSY``
   * - 0x004
     - ``IRQ_STATUS``
     - W1C
     - 0
     - events: [0] buffer 0 full, [1] buffer 1 full, [2] detection, [3]
       filter overflow, [4] histogram overflow
   * - 0x005
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [4:0], one bit for each event
   * - 0x006
     - ``LOG_COUNT0``
     - RO
     - 0
     - [8:0] records in buffer 0
   * - 0x007
     - ``LOG_COUNT1``
     - RO
     - 0
     - [8:0] records in buffer 1
   * - 0x008
     - ``LOG_RELEASE``
     - WO
     - 
     - [0] releases buffer 0, [1] releases buffer 1; reads 0
   * - 0x009
     - ``TIME``
     - RO
     - 0
     - ``T[35:4]``
   * - 0x010 + c
     - ``THR_HIGH[c]``
     - RW
     - 0xFFFFFFFF
     - high threshold of channel c, against ``E[40:9]``
   * - 0x018 + c
     - ``THR_LOW[c]``
     - RW
     - 0
     - low threshold of channel c, against ``E[40:9]``
   * - 0x020 + s
     - ``DET_THRESHOLD[s]``
     - RW
     - 0x0000FFFF
     - [15:0] detection threshold of sequence s (0 to 2)
   * - 0x030 + 4s + w
     - ``COEF[s][w]``
     - RW
     - 0
     - taps 16w to 16w+15 of sequence s: bit 2j is the sign of ``a`` and bit
       2j+1 the sign of ``b`` for tap 16w+j (0 is +1, 1 is -1)
   * - 0x040 + 4c + s
     - ``PEAK[c][s]``
     - RO, write clears
     - 0
     - [15:0] largest correlation of sequence s on channel c; s = 3 reads 0
   * - 0x100 + a
     - ``HISTOGRAM[a]``
     - RW
     - 0
     - counter ``a = c * 32 + h * 16 + bin``; a write sets it to ``reg_wdata``
   * - 0x400 + 512b + 2r + h
     - ``LOG[b][r]``
     - RO
     - 
     - record r of buffer b: h = 0 gives bits 31:0, h = 1 bits 63:32

``STATUS.BUSY`` reads the ``lbt_busy`` flags. A W1C field is cleared by
writing 1 to it. An event bit of ``IRQ_STATUS`` is set by its event and stays
set until written with 1. Status and event bits are set again by an event in
the same cycle as the clear, so no event is lost.

Concurrent requests
-------------------

Where two requests meet on one address or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - host read of a log word while the logger writes the same buffer
     - The logger has priority on the macro. The host read is done in the
       next cycle in which the logger does not use that macro, and returns the
       word as it is then. Records below ``LOG_COUNTb`` never change until the
       buffer is released.
   * - buffer release while the logger switches buffers
     - A release is applied at the edge of the cycle in which the register
       block performs the write, before the logger's decision in that cycle.
       A record in the same cycle then sees the released buffer as empty; if
       it goes to that buffer it is written at address 0 and the count becomes
       1. A release of the active buffer lets the logger continue in it from
       address 0.
   * - host clear (write) of a histogram word against an increment of the
       same word
     - Both pass through the histogram queue in order of arrival. An increment
       queued before the write is overwritten by it; one queued after it counts
       from the written value. An increment that arrives in the same cycle as
       the host write is queued first. The write is acknowledged only once it
       is done on the macro, so any read after the acknowledge sees it.
   * - host read of a histogram word against increments
     - The read is queued in order with the increments and returns the count
       after every increment queued before it.
   * - configuration write during an open window
     - Thresholds are used at the compare stage, the window length at the
       accumulate stage and the shifts at the decimation and duty stages.
       Each takes effect within two cycles after the write, for the beats
       that reach those stages then. A window is never restarted by a write.
       A coefficient write while a sample is being correlated can give that
       one output from a mix of old and new taps, so coefficients are written
       while ``ENABLE`` is 0 or no signal is present.
   * - peak clear against a new correlation of that peak
     - The clear is applied first, so the peak then holds the new correlation.
   * - status or event clear against a new event
     - The event wins and the bit stays set.
   * - register request during a core reset
     - Not acknowledged until the core has left reset and initialised; then
       served once. An acknowledge that the core raised before the reset can
       still rise on ``reg_ack``, with the data of the access it performed
       before the reset, up to the third ``clk_reg`` edge after ``rst_core_n``
       falls, and is then cleared at the next edge, even while ``reg_req`` is
       high. A request still high when initialisation ends is served again.
   * - register request during a register-port reset
     - The request flop is held clear, so nothing is served. An access that
       the core has already performed stays performed, and its acknowledge is
       lost. The held address, data and write flag keep the host's values.
       Writing a release or a W1C clear again after the reset also undoes the
       records or events that arrived between the two writes.
