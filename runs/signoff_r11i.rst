Release 1.1: the release run, run r11i
======================================

``make signoff`` of commit 3073d7e ran in the project's own folder, with
``build/`` linked to an empty folder, at 8 threads, from 20:56 to 23:30
(machine time). It built the base GDS (done at 22:13), then ran its three
branches side by side: the base's views, own checks, planted faults and
sign-off run; ECO two (built by 22:25) with its views, own checks and sign-off
run; ECO one (built on ECO two by 22:53) with the same. Beside it, each
revision's ``signoff run --release`` (own ``--out``) started as soon as
``make signoff`` had started that revision's sign-off run, that is once its
views and own checks were done. Nothing in the repository changed during the
run.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - ``make signoff``'s run
     - ``signoff run --release``
   * - ``chalawan_lbt`` (base)
     - SIGNOFF PASS, 31 checks (not applicable: frozen, levels, faults)
     - SIGNOFF PASS, 31 checks (not applicable: frozen, levels, faults)
   * - ``chalawan_lbt-eco2`` (ECO two)
     - SIGNOFF PASS, 32 checks (not applicable: levels, faults)
     - SIGNOFF PASS, 32 checks (not applicable: levels, faults)
   * - ``chalawan_lbt-eco`` (ECO one)
     - SIGNOFF PASS, 32 checks (not applicable: levels, faults)
     - SIGNOFF PASS, 32 checks (not applicable: levels, faults)

Every run passed ``lock``, ``rebuilt`` (the committed LEF and three Liberty
views equal the ones just built, so the views generator gave the same files
in a new folder and sessions), ``record`` (28, 31 and 31 figures within 2% of
``runs/signoff.csv``), ``goals``, ``drc``, ``lvs`` and the rest. The own checks
of each revision passed: scan flush of the eight chains, four-state reset
test, TopMetal2, the clock report at three corners and two modes, and the
views check; the base's planted faults (broken chain, reset removed, strap on
TopMetal2, downsized clock buffers, scaled clock-to-output arc, obstruction
in the notch, shuffled view groups) each failed as intended.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO two
     - ECO one
   * - setup slack, slow corner (ns)
     - +0.255
     - +0.255
     - +0.255
   * - hold slack, fast corner (ns)
     - +0.076
     - +0.076
     - +0.069
   * - power, typical, workload activity (mW)
     - 55.00
     - 55.01
     - 55.09
   * - cell area (um2)
     - 803,040
     - 803,160
     - 803,900
   * - wire length (um)
     - 2,637,500
     - 2,638,800
     - 2,646,500
   * - start cells moved or removed
     - 
     - 0 (6 added by the patch)
     - 0 (25 added by the patch, 2 by the setup step)

The base's figures, the own clock report (every line) and both ECO scripts'
reports (line for line) equal those of runs r11g and r11h, which were built
in other folders from the same inputs at the same thread count.

Times: base GDS 76 minutes; ECO two 12 minutes; ECO one 28 minutes; a
sign-off run with the extra DRC rules about 40 minutes (DRC 2,227 s on the
base), a release run, which leaves the extra rules out above 10,000 cells,
13 to 16 minutes.
