ECO revisions
=============

Both engineering changes were made again on the base of run fix5
(``runs/signoff_base.rst``) by ``make eco2`` and ``make eco`` in the checkout
of that run at commit ab5bb2d, at 8 threads: ECO two on the base and ECO one
on ECO two. Each synthesized its patched copy of the sources (``eco/``), found
the changed registers by simulating their cones against the start database,
copied the new logic in, placed it with every other cell locked, and routed
the touched nets again. Their views were built by ``make views``, their own
checks by ``make own-checks-eco``. Each configuration's figures were recorded
by ``signoff run --record`` with the checks that give figures (``frozen`` and
``goals`` among them, ``drc`` and ``lvs`` not), and each then had a whole
``signoff run --release`` in the project's folder (``runs/release.rst``).
The revisions of run fix1 that these replace were SIGNOFF OPEN on the
clock-pin slew.

.. list-table::
   :header-rows: 1

   * - figure
     - ECO two
     - ECO one
   * - changed registers, new registers
     - 1 (``group_word[0][3]``), 1 (``log_overrun``)
     - 109, 8 (``low_pending`` of each channel)
   * - loads moved by substitution
     - none
     - 3 loads of ``below_low`` to ``below_low_pending``
   * - cells added by the patch
     - 6
     - 25
   * - ``cells_moved``, ``cells_removed``, ``cells_resized`` (frozen check)
     - 0, 0, 0
     - 0, 0, 0
   * - setup, hold (worst of every mode and corner)
     - +0.254 ns, +0.010 ns
     - +0.227 ns, +0.011 ns
   * - register clock-pin slew, typical
     - 96.6 ps at most
     - 97.8 ps at most
   * - static IR drop, power
     - 0.091%, 55.2 mW
     - 0.091%, 55.3 mW
   * - DRC, LVS, antenna
     - clean
     - clean
   * - verdict of the release run
     - SIGNOFF PASS, 32 checks pass
     - SIGNOFF PASS, 32 checks pass

The frozen check held ports, pins, pin order, outline, clock tree and
placement of each revision to the database before it. Only the new flops
were allowed as new clock sinks (one for ECO two, eight for ECO one), and the
goals on ``cells_moved`` and on ``cells_moved + cells_removed`` (at most 300)
passed with 0. The ECO script also swapped filler cells where the new cells
landed, which the frozen check does not count.

The own checks on each database: the scan flush passed on all eight chains
(6,389 registers after ECO two, 6,397 after ECO one, the eight new flops in
chain 6), the four-state reset test of the patched RTL, the TopMetal2 check,
the views check and the clock report passed. The script's hold repair of new
nets did not trigger on either revision, so it has not run, and a setup miss on a new path would only be
warned about (FLW-955), since repairing it would resize start cells.
