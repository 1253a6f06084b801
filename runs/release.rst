Release runs
============

``signoff run signoff/NAME.toml --release`` for each configuration, run in
the project's folder with ``build/`` linked to the build folder of run fix5
(``runs/closure.rst``): the base database that ``make gds`` made there, and
ECO two and ECO one that ``make eco2`` and ``make eco`` made from it. The
configurations, constraints, views and recorded figures were those of commit
274c6ef; the commits after it change only records and the README. A release
run runs every check, the lock and the record comparison among them.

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
     - SIGNOFF PASS
     - 32
     - levels, faults

Each printed ``lock`` (the project's copies equal the locked limits),
``rebuilt`` (the committed LEF and Liberty views equal the rebuilt ones),
``drc`` (no marker of 862 KLayout rules), ``lvs`` and ``record`` (every
figure within 2% of ``runs/signoff.csv``) as passed.

Not run as one command: the databases come from the staged runs fix1 and fix5
(detailed routing of fix1 in a clean clone at commit 2e5fb3d, the stages
after it in the checkout of fix5), not from one ``make signoff`` in a clean
checkout of the release commit. A ``make signoff`` in a clean clone of commit
274c6ef was started after these runs; its state at the time of the last
commit is in the README.
