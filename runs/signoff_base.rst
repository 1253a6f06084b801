Whole sign-off run of the base
==============================

``signoff run signoff/chalawan_lbt.toml --record`` in the checkout of run fix5
(``runs/closure.rst``) at commit 0bb9414, on the database that ``make gds``
built there: fix1's routed database (flow of commit 2e5fb3d, whose stage
inputs up to detailed routing equal those of every later commit) continued by
the clock repair stage of commit be193a2 and the stages after it. The own
checks (``make own-checks``) and their planted faults (``make own-selftest``)
ran on the same database and passed. The figures went to
``runs/signoff.csv``.

::

   SIGNOFF PASS chalawan_lbt: 29 passed; not applicable: lock, frozen,
   levels, faults, record

The lock check is not applicable in a clone outside the project's folder;
the release run in the project's folder runs it (``runs/release.rst``).
``frozen`` has nothing to compare for the base, ``levels`` no hardened block,
``faults`` no listed fault, and ``record`` wrote the figures in this run.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, worst of every mode and corner
     - +0.252 ns (func, slow)
   * - hold, worst
     - +0.012 ns (fast)
   * - clock-pin slew, typical
     - 96.6 ps at most (limit 150 ps)
   * - ``clk_core`` skew (slow), port skew
     - 1.192 ns, 0.179 ns (limit 0.5 ns)
   * - placed cells, cell area
     - 45,096 without fill (40 of them the clock repair's), 838,777 um²
   * - power (typical, bench activity)
     - 55.2 mW
   * - static IR drop
     - 0.091% (VSS, 1.1 mV), 0.063% (VDD)
   * - DRC, LVS, antenna
     - 0 markers of 862 KLayout rules; LVS passes with the kit's macros as
       black boxes; antenna clean
   * - wire length
     - 2,612,986 um

Worst path of each mode and corner
----------------------------------

From the run's ``setup.rpt`` and ``hold.rpt`` of each mode and corner.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - check
     - slack (ns)
     - path
   * - func
     - slow_1p08V_125C
     - setup
     - +0.252
     - ``u_matched_filter.gen_bank[3].u_bank.u_macro/A_DOUT[30] to u_matched_filter.gen_bank[3].u_bank.rdata[30]$_DFF_P_/D``
   * - func
     - slow_1p08V_125C
     - hold
     - +0.135
     - ``u_segmenter.g_bank[3].burst_start[28]$_DFF_P_/Q to u_segmenter.record[56]$_DFF_P_/D``
   * - func
     - typ_1p20V_25C
     - setup
     - +1.220
     - ``scan_lockup_0/Q to u_matched_filter.gen_bank[0].u_slice.partial[70]$_DFF_P_/SCD``
   * - func
     - typ_1p20V_25C
     - hold
     - +0.068
     - ``u_histogram.u_memory.rdata[18]$_DFF_P_/Q to u_histogram.u_memory.u_macro/A_DIN[18]``
   * - func
     - fast_1p32V_m40C
     - setup
     - +1.581
     - ``scan_lockup_0/Q to u_matched_filter.gen_bank[0].u_slice.partial[70]$_DFF_P_/SCD``
   * - func
     - fast_1p32V_m40C
     - hold
     - +0.011
     - ``u_segmenter.g_bank[3].burst_start[28]$_DFF_P_/Q to u_segmenter.record[56]$_DFF_P_/D``
   * - shift
     - slow_1p08V_125C
     - setup
     - +0.792
     - ``scan_en to u_matched_filter.u_queue.gen_entry[2].data[7]$_DFF_P_/SCE``
   * - shift
     - slow_1p08V_125C
     - hold
     - +0.135
     - ``u_segmenter.g_bank[3].burst_start[28]$_DFF_P_/Q to u_segmenter.record[56]$_DFF_P_/D``
   * - shift
     - typ_1p20V_25C
     - setup
     - +3.549
     - ``scan_en to u_segmenter.record[45]$_DFF_P_/SCE``
   * - shift
     - typ_1p20V_25C
     - hold
     - +0.068
     - ``u_histogram.u_memory.rdata[18]$_DFF_P_/Q to u_histogram.u_memory.u_macro/A_DIN[18]``
   * - shift
     - fast_1p32V_m40C
     - setup
     - +5.120
     - ``scan_en to u_segmenter.record[45]$_DFF_P_/SCE``
   * - shift
     - fast_1p32V_m40C
     - hold
     - +0.011
     - ``u_segmenter.g_bank[3].burst_start[28]$_DFF_P_/Q to u_segmenter.record[56]$_DFF_P_/D``

The worst hold path at the fast corner ends at ``u_segmenter.record[56]``,
the latest ``clk_core`` pin, whose leaf lies behind three repeaters of the
clock repair on the route round a log buffer.

Own checks
----------

The scan flush passed on all eight chains, and the four-state reset test,
the TopMetal2 check, the views check and the clock report passed; the clock
report found no pin of the tree over 150 ps at the typical corner (worst
122.8 ps) and insertion delay and skew on the specification's figures, which
were taken from this database. Every planted fault failed its check.
