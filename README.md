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

![Routed base design](runs/routed.png)

The routed base block: four history banks in face-to-face pairs along the
north edge, the log buffers and the histogram macro in the south-east arm,
the notch for the channelizer in the south-west, TopMetal1 supply straps
over the whole L.

**Release 1.0: all three revisions are signed off.** `signoff run --release`
prints SIGNOFF PASS for the base (31 checks pass), ECO two (32) and ECO one
(32), with nothing pending (`runs/release.rst`). The databases come from staged
runs (run fix1's detailed routing, continued by the clock repair stage in run
fix5). One `make signoff` in a clean clone of commit 274c6ef then rebuilt the
base from RTL to the same netlist, DEF and sign-off figures and printed
SIGNOFF PASS with every own check and planted fault passing, and did the same
for ECO two and ECO one, each SIGNOFF PASS (31 checks; lock not applicable in a clone) (`runs/release.rst`).

## Base revision

Figures come from the whole `signoff run --record` on the base database of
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
| hand-off views | LEF, Liberty per corner, netlist, SPEF, SDC | built by `make views`, LEF and Liberty committed in `views/base`, equal to the rebuilt ones; port timing of the views within 1 ps (inputs) and 20 ps (outputs) of flat timing | release run (`rebuilt`), `make views-check` |
| verdict | SIGNOFF PASS | SIGNOFF PASS (29 of 29 in the record run, 31 of 31 with lock and record in the release run) | `runs/release.rst` |

## ECO revisions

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
| views | | `views/eco2`, equal to the rebuilt ones | `views/eco`, equal to the rebuilt ones |
| verdict of the release run | SIGNOFF PASS | SIGNOFF PASS (32 checks) | SIGNOFF PASS (32 checks) |

## Status

Closed: the specification (`doc/specification.rst`, `doc/interface.rst`),
the review table (`doc/design_review.rst`, R1 to R31), the reference model,
the full RTL at 16 taps (frozen), the self-checking testbench, the
constraints by mode, the flow from RTL to a routed, filled GDS with the
outline frozen as numbers, eight scan chains, clock trees within the fanout
limit of 8 and, after the clock repair stage, within 150 ps of slew at every
pin, the power grid with the chip's TopMetal2 feed points, setup and hold at
every corner in both modes, macro input slews, the shift mode's scan-enable
tree, the hand-off views with their check, both ECOs with their views, and
the integration notes (`doc/integration.rst`). Nothing is pending.

Open or not yet shown:

- The clean `make signoff` of commit 274c6ef passed for all three
  revisions, but the lock check is not applicable in a clone outside the
  project's folder, so it stands beside the release runs, which ran it, and
  does not replace them.
- Hold margins are small: +0.012 ns at the fast corner on the base (the
  latest `clk_core` leaf, behind three clock repeaters), +0.010 and
  +0.011 ns on the ECOs. The clock repair raised the `clk_core` skew at the
  slow corner from 0.939 to 1.192 ns at sign-off.

Noticed and not done: signoff's mutant draw with `--seed 3` fails its own
reference run of `reset_core` and `reset_both` on the RTL as Yosys reads it
(`lbt_busy` high during the core reset); the default draw passes, and the
cause is not known.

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
them. `make signoff` builds the base GDS and views, runs the own checks with
their planted faults and the whole sign-off run, then builds ECO two and ECO
one on the routed database before each, with their views, own checks and
sign-off runs, and fails at the end if any step failed.
