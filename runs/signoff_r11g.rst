Sign-off of release 1.1, run r11g
=================================

Run r11g built the base with ``make gds`` at commit 812dcc7 in an empty build
folder (8 threads, ``runs/tree.rst``); ``make views``, ``make views-commit``,
the own checks, ``make eco2``, ``make eco`` and their views then ran in this
folder with ``build/`` linked to that folder. Each configuration then had a
whole ``signoff run --record`` with the views just copied into ``views/``,
and, once the views and figures were committed, a ``signoff run --release``
(all checks, the lock and the record comparison among them), each with its
own ``--out``.

Record runs
-----------

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup, slow (ns)
     - hold, fast (ns)
     - power (mW)
     - cell area (um2)
     - instances added / moved or removed
   * - ``chalawan_lbt`` (base)
     - SIGNOFF PASS, 30 checks; not applicable: frozen, levels, faults,
       record (written)
     - +0.255
     - +0.076
     - 55.00 (clock network 14.35)
     - 803,043
     - 
   * - ``chalawan_lbt-eco2`` (ECO two)
     - SIGNOFF PASS, 31 checks; not applicable: levels, faults, record
     - +0.255
     - +0.076
     - 55.01
     - 803,159
     - 6 / 0 (frozen: no port, pin, outline, tree or placement change)
   * - ``chalawan_lbt-eco`` (ECO one)
     - SIGNOFF FAIL on ``goals`` only (setup_slack_ns +0.118 against at least
       +0.15), 30 checks passed; listed in ``signoff/pending``, so it reads
       OPEN
     - +0.118
     - +0.072
     - 55.09
     - 803,886
     - 25 / 0 (frozen: no port, pin, outline, tree or placement change)

Every run passed ``drc`` (no marker of 862 KLayout rules), ``lvs``,
``rebuilt`` (the LEF and three Liberty views equal the ones built) and
``lock``, and the ``goals`` (setup at least +0.15 ns and hold at least
+0.05 ns on all three; cell area at most 838,000 um2 and power at most
55.2 mW on the base) but ECO one's setup.

ECO one's worst setup path runs from ``u_segmenter.decision_channel[0]`` to
``u_segmenter.g_bank[3].windows[1]``, base logic of the segmenter (its end
register is not one that ECO one changes), where the base and ECO two read
+0.255 ns or more; 23 endpoints lie under +0.15 ns. ECO one adds 25 gates on
existing segmenter nets and routes 96 nets again, and its script repairs
hold only. The ECO script's own reading after routing, on the same scaled
parasitics, was +0.118 ns as well. The base's other figures: wire length 2,637,531 um, 41,410 placed
cells, static IR drop 0.061% (0.73 mV), clock-pin slew 91.1 ps, port skew 0.272 ns,
``clk_core`` skew 1.060 ns by sign-off's clock check.

Worst slack of each mode and corner, base (ns):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - slow
     - +0.255
     - +0.224
   * - func
     - typical
     - +2.369
     - +0.141
   * - func
     - fast
     - +2.839
     - +0.076
   * - shift
     - slow
     - +0.877
     - +0.224
   * - shift
     - typical
     - +3.589
     - +0.141
   * - shift
     - fast
     - +5.139
     - +0.076

Own checks (``make own-checks``, ``make own-selftest``, ``make
own-checks-eco REV=...``): scan flush of all eight chains, four-state reset
test, TopMetal2, clock report in six sessions and the views check at three
corners passed on each revision, and every planted fault was caught. The
first ``make own-checks`` of the base failed only its clock report, against
the candidate's published figures; with the figures of this run in
``scripts/clock_report.tcl`` it passed, and the ECO revisions' own checks ran
after that change.

Release runs
------------

``signoff run signoff/NAME.toml --release`` of each configuration, in this
folder with ``build/`` linked to run r11g's folder, after the views and
record of that configuration were committed (base at 6aaef32, ECO two at
c97c7e3, ECO one at 347d4d8; the commits between change records, documents
and pictures only), each with its own ``--out``.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - checks passed
     - not applicable
   * - ``chalawan_lbt`` (base)
     - SIGNOFF PASS
     - 31
     - frozen (nothing to freeze), levels (no hardened block), faults (none listed)
   * - ``chalawan_lbt-eco2`` (ECO two)
     - SIGNOFF PASS
     - 32
     - levels, faults
   * - ``chalawan_lbt-eco`` (ECO one)
     - SIGNOFF FAIL: ``goals`` (setup_slack_ns +0.118 against +0.15; a
       release run admits no open item)
     - 31
     - levels, faults

Each printed ``lock``, ``rebuilt``, ``drc``, ``lvs`` and ``record`` (every
figure within 2% of ``runs/signoff.csv``) as passed.

``make ci`` (``.ci/run``) passed on a clean clone of commit 8cc424f in 653 s.
A single ``make signoff`` of the release commit in a fresh clone has not
run.
