# Chalawan-LBT

Chalawan-LBT is the LTE-LAA/NR-U occupancy and listen-before-talk analyzer of
the 5 GHz spectrum-scanner chip. It takes the channelizer's eight 20 MHz
channels (30.72 Msps each, two samples a beat at 92% of the core clock),
measures energy per channel over windows from 4 us, drives a busy flag per
channel to the host's LBT trigger unit within seven cycles, correlates the
decimated signal with three sign-quantized sync sequences (LTE-LAA DRS, NR-U
SSB), logs every burst as a 64-bit record in two ping-pong SRAM buffers and
keeps burst-length and duty-cycle histograms. The host reaches it through a
request-and-acknowledge register port. It is one flat hard block in IHP
SG13G2 at 133 MHz, with about 31,000 cells and seven SRAM macros on an
L-shaped outline, delivered in three revisions: the base, ECO two (a sticky
log-overrun flag) and ECO one on top of it (a burst ends after two low
windows).

![Routed base design with its spare cells](runs/routed_spares.png)

The routed base block of release 1.2 (run r12a), with its 157 clusters of
spare cells in green (`runs/routed.png` shows every wire, `runs/routed_1_1.png`
and `runs/routed_1_0.png` the earlier releases): four history banks in
face-to-face pairs along the north edge, the log buffers and the histogram
macro in the south-east arm, the notch for the channelizer in the south-west,
TopMetal1 supply straps over the whole L.

**Release 1.1 is signed off in all three revisions at commit 3073d7e.** One
`make signoff` of that commit, run in this folder with `build/` linked to an
empty folder (run r11i, `runs/signoff_r11i.rst`), printed SIGNOFF PASS for the
base (31 checks), ECO two (32) and ECO one (32), and `signoff run --release`
on each printed SIGNOFF PASS as well.

**Release 1.2 is in progress** (`runs/signoff_r13.rst`, earlier
`runs/signoff_r12.rst`): the base carries spare cells, and both ECOs are
derived again from them as metal-only changes. Run r13a rebuilt it from an
empty build folder on a new machine. The base, built at commit f4cd93a (no
later commit changes an input of the base flow), reproduced run r12a in
every recorded figure and printed SIGNOFF PASS (31 checks) in `make signoff`
and again in `signoff run --release`. ECO two, built again with the spare choice on
the patch's timing model (commit 5f8077e), adds, removes, moves and resizes
no instance, changes only Metal1 to Metal4 and Via1 to Via3, and passed
every design check; its views were renewed (commit f45b6f2) and `signoff
run --release` on it printed SIGNOFF PASS (32 checks). ECO one is built as a
metal-only change (27 spares for the patch and 5 spare diodes, no instance
added, removed or moved) but misses setup by 0.457 ns (r12a: 0.742) through
its patch gates, and is not signed off: its sign-off run fails `slack`, the
setup goal, `rebuilt` and `record` and passes the other 28 checks, DRC, LVS,
`frozen` and the bench among them (pending rows under `chalawan_lbt-eco:`).
So release 1.2 is not signed off. Commit dcec77d, after run r13a, changed
only the interface and specification text and both ECO document patches, so
no figure here changes, but the ECO copies hash `doc/` and the next `make
signoff` builds both ECOs again.

### Release history

- 1.0, commit 4c5cb6d: SIGNOFF PASS in its release runs for the base, ECO two
  and ECO one (`runs/release.rst`). A later `make signoff` of that commit in
  this folder with an empty `build/` link rebuilt the base with the same
  figures (`record` 28 of 28 within 2%, the clock report equal to the
  published tree table) and passed every own check and planted fault, but
  failed `rebuilt` (1 of 4 items), and ECO two failed it in the same way.
  Each rebuilt Liberty view held the two timing groups of `rst_core_n` (setup
  against `clk_core` and against `clk_reg`, equal values) in the other order.
  The timing-model writer keeps those groups in a map keyed by clock-edge
  pointers, so their order can change from run to run. 1.0 is still rebuilt
  by `make signoff` at its commit, with that chance of a `rebuilt` failure.
- 1.1 candidate, run r11e at commit 5af7d96: tree built to its skew, tie
  cells shared, views written in a fixed order (`scripts/views_lib_order.tcl`;
  `make views-order-selftest` brings shuffled copies of every committed view
  back to that order and keeps every changed value; the candidate's base
  views generated twice in separate sessions and folders were
  byte-identical). SIGNOFF FAIL in all three revisions on one setup endpoint
  (-0.216 ns) and the power goal (56.21 mW) (`runs/signoff_r11e.rst`).
- 1.1 base and ECO two, run r11g at commit 812dcc7 (figures and views
  committed at commits 6aaef32 to 347d4d8): clock leaves sized for power, the
  repairs after routing on sign-off's corner parasitics, the lockup latch's
  path bounded as a crossing in the functional mode (`runs/tree.rst`,
  `runs/signoff_r11g.rst`). Release runs: base and ECO two SIGNOFF PASS; ECO
  one SIGNOFF FAIL on its setup goal only (+0.118 ns).
- 1.1 ECO one, run r11h at commit 666a7b9: the ECO script's setup step (a
  buffer of its own for a patch cell's input on a start net whose driver has
  under 0.2 ns) took ECO one to +0.255 ns with 2 buffers and 0 cells moved
  (`runs/signoff_r11h.rst`). The hand-off SPEF and timing models now come
  from the extraction scaled per corner as sign-off reads it.
- **1.1, commit 3073d7e**, run r11i: `make signoff` from an empty build
  folder and `signoff run --release`, SIGNOFF PASS in all six runs
  (`runs/signoff_r11i.rst`).
- 1.2 candidate, run r12a (commits 4516a27 to the present): spare cells in the
  base, metal-only ECOs (`runs/signoff_r12.rst`). Base and ECO two built and
  signed off on every design check; ECO one not built yet.

### Targets of 1.2

Measured on run r13a (`runs/signoff_r13.rst`; the base's figures equal those
of the candidate run r12a). Reach and mask lists come from the project's
scripts (`make own-spares`, `scripts/mask_diff.py`), skew and insertion from
`make own-clock`, the rest from the sign-off runs. A change of
`scan_en` in shift is not timed against a running edge: the integration
notes state that it changes only while both clocks are stopped.

| item | 1.1 (r11i) | 1.2 target | 1.2 (r13a): base / ECO two / ECO one | met |
|---|---|---|---|---|
| spare cells in the base | none | the plan's mix and count, at most 5% of the standard-cell area | 157 clusters, 2,669 cells, 33,898 um2: 4.20% of the other cells (806,419 um2) | yes |
| spare reach (own script on the routed base) | | every register within 120 um of a spare flop and of every spare gate type | worst 108.1 um to a flop, 113.2 um to any type (`buf_4`) | yes |
| ECO instances added / removed / moved / resized | ECO two 6 / 0 / 0 / -, ECO one 27 / 0 / 0 / - | 0 / 0 / 0 / 0 in each ECO | ECO two 0 / 0 / 0 / 0 (9 spares, 33 nets rerouted, by sign-off); ECO one 0 / 0 / 0 / 0 (32 spares, 104 nets rerouted, by sign-off) | yes |
| base layers of each ECO (`[frozen]` `base_layers`) | all changed | unchanged | ECO two unchanged (0 changes at sign-off); ECO one unchanged (0 changes) | yes |
| masks changed by each ECO | every layer | at most Metal1 to Metal4 and Via1 to Via3; Via4 and above held | ECO two Metal1 to Metal4, Via1 to Via3 (held layers 0 changes at sign-off); ECO one the same (own script; held layers 0 changes at sign-off) | yes |
| worst setup slack, slow corner, sign-off | +0.255 ns | at least +0.150 ns | +0.313 / +0.311 / -0.457 (4 endpoints, -1.566 ns in all) | base, ECO two yes; ECO one no |
| worst hold slack, fast corner, sign-off | +0.076 / +0.076 / +0.069 ns | at least +0.050 ns | +0.084 / +0.084 / +0.061 | yes |
| slew at every clock-tree pin, typical corner | 123.0 ps | at most 150 ps | 103.4 ps at sign-off (base, r12a; the same tree in r13a) | yes |
| `clk_core` skew, slow corner, clock report | 1.012 ns | no worse than 1.1 (the 0.40 ns row of 1.1 stays listed) | 1.186 ns; mean insertion 2.166 ns | no |
| LEF abstract `views/base` | 1.1 | identical to 1.1 | identical | yes |
| busy-flag latency, stream throughput | 6 cycles, 245.76 Msps | unchanged, every revision | 6 cycles, 245.76 Msps in base and ECO two at sign-off; ECO one the same | yes |
| cell area, power (typical, workload) | 803,043 um2, 55.00 mW | stated, with the spares' share of each | 840,318 um2, of which spares 33,898 (4.0%); 55.59 mW (ECO two 55.60), clock 14.83, spares' leakage 0.5 uW (under 0.01%) | stated |
| verdict | SIGNOFF PASS, three revisions | SIGNOFF PASS, three revisions | base and ECO two SIGNOFF PASS with `--release`; ECO one SIGNOFF FAIL (slack, setup goal, rebuilt, record) | no |

### Targets of 1.1

Measured on release 1.1 (run r11i at commit 3073d7e, `runs/signoff_r11i.rst`;
the tree's analysis in `runs/tree.rst` from run r11g, whose base is the same).
Skew and insertion come from `make own-clock` (`scripts/clock_report.tcl`,
extracted parasitics, one corner a session), the rest from the whole
sign-off runs with `--record`, and the counts from the clock report's cell
line, which counts the same way on the rebuilt 1.0 database.

| item | 1.0 | 1.1 target | 1.1 (r11i) | met |
|---|---|---|---|---|
| `clk_core` skew, slow corner, final extracted database | 1.192 ns at sign-off (1.140 by the clock report) | at most 0.40 ns | 1.012 ns by the clock report (1.060 ns at sign-off); the candidate r11e had 0.883 | no |
| `clk_core` mean insertion, slow / typical / fast | 2.175 / 1.396 / 0.959 ns | | 2.116 / 1.364 / 0.936 ns | |
| `clk_reg` skew, slow corner | 0.216 ns | at most 0.15 ns | 0.034 ns | yes |
| worst hold slack, fast corner, sign-off | +0.012 / +0.010 / +0.011 ns | at least +0.050 ns | +0.076 / +0.076 / +0.069 ns (base / ECO two / ECO one) | yes |
| worst setup slack, slow corner, sign-off | +0.252 / +0.254 / +0.227 ns | at least +0.150 ns | +0.255 / +0.255 / +0.255 ns | yes |
| slew at every clock-tree pin, typical corner | 122.8 ps | at most 150 ps | 123.0 ps | yes |
| tie cells | 4,886 | at most 600 | 627 (612 is the least at the fanout limit of 8) | no |
| hold buffers (instances named hold<number>) | 1,272 (tree stage 1,021, global route +233, after routing +11, clock repair +7) | fewer than 1.0 | 1,348 (tree stage 861, global route +165, after routing +306, clock repair +16) | no |
| cell area | 838,777 um2 | below 1.0 | 803,043 um2 | yes |
| power, typical, workload activity | 55.21 mW, clock network 14.54 mW | below 1.0, clock share stated | 55.00 mW, clock network 14.35 mW | yes |
| placed cells, wire length | 45,096; 2,612,990 um | | 41,410; 2,637,531 um | |
| clock-tree pins changed after routing | 42 pins over 125 ps repaired | few or none | 19 leaves split by the route repair; port buffer, 2 resized drivers, 47 repeaters by the clock repair (53 pins over 125 ps) | no |
| LEF abstract `views/base` | | identical to 1.0 | identical | yes |
| ECO instances moved or removed | 0 and 0 | at most 300 each | ECO two 0 (6 added); ECO one 0 (25 added by the patch, 2 by the setup step) | yes |
| verdict | SIGNOFF PASS, three revisions | SIGNOFF PASS, three revisions | SIGNOFF PASS in `make signoff` and in `signoff run --release`: base 31 checks, ECO two 32, ECO one 32 | yes |

The clock network's power is sign-off's `clock_power_mw` (tree buffers,
balancing buffers and gates). Sizing 777 leaf buffers down to
`sg13g2_buf_4` took it below 1.0's; the 592 balancing buffers draw 2.16 mW
of it and the 775 `sg13g2_buf_4` leaves 2.22 mW (sign-off's `power/instances.tsv`).

## Base revision (release 1.0)

These are the figures of release 1.0; those of 1.1 are in the targets
table above and in `runs/signoff_r11g.rst`. Figures come from the whole `signoff run --record` on the base database of
run fix5 (`runs/closure.rst`, `runs/signoff_base.rst`; flow of commit
be193a2 on the routed database of commit 2e5fb3d, sign-off at commit
0bb9414), recorded in `runs/signoff.csv` and compared again by the release
run at commit 274c6ef, unless a row names another run. RTL frozen at e752e4e.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup, slow corner with 5% OCV | 7.5 ns | +0.252 ns (worst `gen_bank[3].u_bank.u_macro/A_DOUT[30]` into `rdata[30]`) | whole sign-off, base |
| hold, every corner and mode | met | +0.012 ns at the fast corner | same |
| shift mode, both clocks at 20 ns | met | setup +0.792 ns at the slow corner (scan-enable tree, bounded to 7.5 ns from the pin) | same |
| port skew | 0.5 ns (func), 0.6 ns | 0.179 ns | same |
| clock-pin slew | 150 ps at typical | 96.6 ps at most; every pin of the tree under 123 ps (own clock report) | same; `make own-clock` |
| busy-flag latency | at most 7 cycles | 6 cycles in every bench run | same (bench) |
| sustained stream | 245.76 Msps at 92% fill | 245.76 Msps, no beat lost | same (bench `workload`) |
| bench coverage | 90% of lines and branches | 100% lines, 99.2% branches | same |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | same |
| cell count | about 31,000 | 30,648 logic cells (39,552 with buffers) at RTL freeze, 16 taps | `runs/rtl_freeze.rst`, `runs/tap_count.rst` |
| macros | seven | 4 x 64x64, 2 x 256x64, 1 x 256x32 | synthesis |
| outline | L, box 1.6:1, frozen at RTL freeze | 2,295.84 x 1,436.40 um, notch 1,148.16 x 718.20 um, die 3,297,745 um2 (goal met) | whole sign-off, base |
| slew and capacitance | Liberty's limits | met, macro input pins included | same |
| static IR drop | 3% per rail | 0.091% (1.1 mV) | same |
| power | | 55.2 mW at the typical corner | same |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5; TopMetal2 empty | same; `scripts/check_topmetal2.py` |
| DRC, LVS, antenna | clean | clean: no marker of 862 KLayout rules; LVS passes with the kit's macros as black boxes; antenna clean | same, and the release run |
| hand-off views | LEF, Liberty per corner, netlist, SPEF, SDC | built by `make views`, LEF and Liberty committed in `views/base` at commit 4c5cb6d (`views/` now holds those of 1.1); port timing of the views within 1 ps (inputs) and 20 ps (outputs) of flat timing | release run (`rebuilt`), `make views-check` |
| verdict | SIGNOFF PASS | SIGNOFF PASS (29 of 29 in the record run, 31 of 31 with lock and record in the release run) | `runs/release.rst` |

## ECO revisions (release 1.0)

Each change is a script on the routed database before it (`flow/eco.tcl`,
`make eco2`, `make eco`), with its RTL, model, bench and document changes as
patches in `eco/` that `make` applies to a copy (`doc/eco.rst`). Both were
made again on the fix5 base in its checkout at commit ab5bb2d. Figures come
from each configuration's `signoff run --record` and its release run
(`runs/signoff_eco.rst`, `runs/release.rst`); targets not named here are as
for the base.

| target | specification | ECO two (`chalawan_lbt-eco2`) | ECO one (`chalawan_lbt-eco`) |
|---|---|---|---|
| change | | sticky `LOG_OVERRUN` in `STATUS[3]`, W1C | burst ends after two windows below the low threshold, on top of ECO two |
| placed instances moved or removed | at most 300 | 0 (6 cells added) | 0 (25 cells added) |
| frozen pins, outline, clock tree, placement | unchanged but the new flops | passes | passes |
| setup, hold | met | +0.254 ns, +0.010 ns | +0.227 ns, +0.011 ns |
| clock-pin slew | 150 ps at typical | 96.6 ps | 97.8 ps |
| busy-flag latency | at most 7 cycles | 6 cycles | 6 cycles |
| bench, coverage, mutants on the patched copy | pass, 90%, 26/30 and 14/20 | pass, 100% lines, 30/30, 20/20 | pass, 100% lines, 30/30, 20/20 |
| DRC, LVS, IR drop | clean, 3% | clean, 0.091% | clean, 0.091% |
| own checks (scan flush, reset test, TopMetal2, clock report, views) | pass | pass | pass |
| views | | `views/eco2` at commit 4c5cb6d (the folder now holds 1.1's) | `views/eco` at commit 4c5cb6d (now 1.1's) |
| verdict of the release run | SIGNOFF PASS | SIGNOFF PASS (32 checks) | SIGNOFF PASS (32 checks) |

## Status

Closed: the specification (`doc/specification.rst`, `doc/interface.rst`),
the review table (`doc/design_review.rst`, R1 to R59), the reference model,
the full RTL at 16 taps (frozen), the self-checking testbench (now in the
lock), the constraints by mode, the flow from RTL to a routed, filled GDS with
the outline frozen as numbers, eight scan chains, the power grid with the
chip's TopMetal2 feed points, the hand-off views with their check, both ECOs,
and the integration notes (`doc/integration.rst`), which with the interface
state that `reg_req` must be low when `rst_reg_n` rises and that `scan_en`
changes only while both clocks are stopped. Release 1.0 is signed off
in all three revisions at commit 4c5cb6d, release 1.1 at commit 3073d7e
(run r11i).

Open for 1.2 (`runs/signoff_r13.rst`; project rows under `release-1.2:` in
`signoff/pending`):

- ECO one on the 1.2 base (run r13a). It is built as a metal-only change:
  27 spares for the patch (19 gates, the eight flags on spare flops of their
  channels' gated leaves) and 5 spare diodes, 104 nets routed in four
  rounds, no instance added, removed or moved. It misses setup by 0.457 ns
  (r12a: 0.742) on `u_segmenter.decision_channel[1]` to `duty_address[3]`:
  the channel decode, a new branch of its buffered net, then five `_1` gates
  on spares of clusters about 100 um apart before the path reaches
  `_59208_`, whose start slack was +1.93 ns. The spare choice now runs on a
  timing model of the patch (`flow/eco_timing.tcl`), which put the path at
  -0.711 ns (0.25 ns pessimistic) and could not do better by moves and
  swaps: each cluster has one spare flop, so the eight flags take eight
  clusters, and the patch output still reaches two far loads. A denser
  spare plan in the segmenter (a base change) or a spare buffer taking the
  far, uncritical load is next; neither was tried.
- The release run: the base and ECO two of run r13a have their `--release`
  runs (above); ECO one has none, since it misses setup.
- `clk_core` skew 1.186 ns on the 1.2 base against the target of no worse
  than 1.1 (1.012 ns); the latest sink is again a leaf of bank 3's slices.
  The named fix (a clock gate for each side of bank 3) was not tried.
- Power 55.59 mW against 1.1's 55.00 (the 1.2 target states it): the clock
  network draws 0.49 mW more in the tree built again around the clusters.

Open after 1.1 (`signoff/pending`; its rows under `release-1.1:tree:` are the
project's own, which no sign-off check reads):

- `clk_core` skew 1.012 ns against 0.40 (the candidate r11e reached 0.883;
  1.0 1.140 by the same report), after the attempts of `runs/tree.rst`. The
  tree leaves its stage at 0.209 ns and global route reads 0.562 ns. The
  registers of bank 3's slices lie on both sides of the bank, so their gated
  subtrees cross it twice, and the clock repair and the leaf splits put the
  far groups behind further buffers. The leaves sized for power added about
  0.1 ns at the tree and global route. A clock gate for each side of a bank,
  or the slices' registers kept to one side, is the next step; neither was
  tried.
- Tie cells 627 against 600: the fanout limit of 8 needs 612 for the 4,886
  tied pins, so the target cannot be met within it.
- Hold buffers 1,348 against 1,272, counted in the stage databases of the
  same flow: the tree stage needs 861 (1.0: 1,021), but the repairs after
  routing add 306 (1.0: 11). They read the fast corner's extraction at 0.88
  of nominal, as sign-off does, with 0.1 ns of margin, where sign-off's worst
  hold is +0.076 ns against the goal of +0.05 ns. All three 1.1 builds
  missed this target (r11e 1,319, r11f 1,423, r11g 1,348); a smaller margin
  after routing was not tried, since any change to the base needs a new
  base, both ECOs and their runs.
- The clock repair after routing still changes about 50 tree pins (target:
  few or none).

Noticed and not done:

- The draw of `signoff run signoff/chalawan_lbt.toml --only mutants --seed 3`
  fails its reference run (no mutant on) of `reset_both` (and, depending on
  where the random reset falls, `reset_core`): `lbt_busy` reads 11111111
  during the core reset. Its logs show why. That draw puts a lost-reset
  mutant on the second flop of the core reset synchronizer, so that flop's
  reset becomes a net of its own, `_3095_ = rst_core_n | _3100_[145]`, with
  bit 145 at 0 when no mutant is selected. The bench drives `rst_core_n`
  only from tasks of a class, and Verilator 5.046, which runs the
  instrumented netlist, does not count those writes as a driver when it
  schedules logic. It evaluates that assignment once at start-up, so the
  flop's `negedge _3095_` never fires and the flop clears only at the next
  `clk_core` edge, after the bench's check. The same netlist lines reset
  correctly under Icarus Verilog 13, and under Verilator when the edge is
  written on the expression itself or the reset is driven from the module,
  and the full bench with only those lines rewritten passes all twelve runs.
  It is a scheduling artifact of simulating the instrumented netlist, not a
  fault of the design. The configured draw passes, so there is no pending
  row.
- A rule of double width and spacing on the clock nets above the leaves is in
  the flow (`CLOCK_NDR`) but off: with it, the incremental global route of a
  balancing stopped with GRT-0183. A second balancing on the global routes
  (`CLOCK_BALANCE_ROUTE`) and upsizing slow leaves in place of splitting them
  (`CLOCK_LEAF_FIX = upsize`) are in the flow but off; the second stopped
  with EST-0104 in its first trial.
- The ECO make rules compare dates: a change to any ECO script makes both
  ECOs build again, whatever it changes. Run r13a set the dates of the ECO
  results after two commits that do not act on them
  (`runs/signoff_r13.rst`, Script versions). A content stamp, as the ECO
  source copies have, was not written.
- `make signoff` runs its three branches side by side and prints only their
  verdict lines; the full output of each is in `build/logs`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file (frozen) |
| `model/` | the reference model, a SystemVerilog class used by the bench |
| `tb/` | the top-level testbench and its run list |
| `tests/cases/` | test inputs the project writes, with their generators |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow SDC |
| `flow/` | the ORFS configuration, Tcl by stage, and the ECO script |
| `eco/` | the patches of ECO two (`eco2`) and ECO one (`eco1`) |
| `scripts/` | the project's own checks and the view generators |
| `signoff/` | the sign-off configurations and the locked limits |
| `views/` | committed LEF and Liberty views of each revision (generated by `make views`) |
| `doc/` | specification, interface, review table, ECO plan, integration notes |
| `runs/` | run records, the runs table and the recorded sign-off figures |

## Tools

The project needs the machine's `signoff` command (version 1.6), which is its
sign-off, and OpenROAD-flow-scripts with Yosys and OpenROAD, the IHP SG13G2
kit under `$PDK_ROOT`, Verilator 5, Icarus Verilog, KLayout with its Python
module (`$PYTHON_EXE`), `patch` and `jq`.

## Test

The test command is `make ci` (called by `.ci/run`). It runs `signoff run
signoff/chalawan_lbt.toml --only lock,design,bench,coverage,mutants`, the
flow through placement, `signoff run --early` on the placed database, and the
floorplan and scan check with its planted faults, the frozen outline's among
them. `make signoff` builds the base GDS, then runs three branches side by
side, each with its log under `build/logs`: the base's views, own checks with
their planted faults and whole sign-off run (`signoff_base.log`); ECO two,
built on the routed base, with its views, own checks and sign-off run
(`eco2_build.log`, `signoff_eco2.log`); and ECO one, built on ECO two, with
the same (`eco_build.log`, `signoff_eco.log`). It prints each branch's
verdict lines and fails at the end if any step failed.
