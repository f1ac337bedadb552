# Sastamala-MXU

Sastamala-MXU is a restartable INT8 matrix engine for ASAP7 at 1.5 GHz. It takes tile descriptors, loads
activations and weights over a 256-bit AXI4 port through a prefetching 4-way, 512-entry TLB, multiplies them
in a weight-stationary 8x8 array with INT32 accumulation, and stores the result. A translation fault stops
the tile at a k-block boundary and saves its accumulators, so the host can reissue or abort it. The block
is one flat level, `mxu`, with 22 SRAM macros.

| placed, cells by unit | routed (release 1.1) | ECO 1: added cells |
|---|---|---|
| ![placed layout](doc/placed.png) | ![routed layout](doc/layout_eco1.png) | ![ECO 1 cells](doc/eco1_cells.png) |

Release 1.1 is **signed off**. It is release 1.0 with ECO 1, a functional change on the routed 1.0 layout
that makes the MBIST status word coherent: `done`, `pass` and the fail bits are read from one register rank
in `tck`, so the host takes the first word with `done` set. The release run `release-11`
(`runs/release-11.rst`) ran `make signoff` with the release bars on a clean checkout of the release commit
12dee8a: it rebuilt the 1.0 layout, applied ECO 1 and gave SIGNOFF PASS for `mxu_eco1`, 32 checks passed
(frozen, faults 28 of 28 and record against `eco1-01` among them), antenna and levels had nothing to judge,
and the own checks, hand-off checks and tables that follow passed. Tag `v1.1` marks the commit that records
it (commit 6b5d90a), which differs from 12dee8a only in this README, the integration notes, the review table
and the run records. The 1.0 sources and scripts are unchanged and `make final` still rebuilds the 1.0
layout byte for byte; the change is a set of patches in `eco/` and a script on the routed database
(`make eco1`), with its own sign-off configuration `mxu_eco1` (see "ECO 1" below). `signoff/pending` is
empty. The items still open are listed at the end.

Release 1.0 was signed off by the release run `release-01` (`runs/release-01.rst`) on a clean checkout of
commit cd1ca90: SIGNOFF PASS, 31 checks passed, with the record against `final-07`. Tag `v1.0` marks the
commit that records it. `make signoff-1.0` still runs that sign-off. The tables under "Targets and results"
are those of 1.0; the section "ECO 1" gives the figures of 1.1.

RTL freeze is declared at commit 10777b0. Later RTL changes need a reason from a report, a review or a
failing test. One change has followed: the TLB holds `inv_busy` until the stale walks have answered, as the
interface states (commit ef9cfac). Assertions were added later without changing the synthesized netlist.
That netlist (85,653 synthesized cells, 26,621 registers) fixed the outline at 62% starting utilization and
1.3:1: a core of 227.664 x 175.230 um (39,893.6 um2) and a die of 229.824 x 177.390 um (40,768.5 um2), which
the flow now takes from its settings.

## Speed grade 1.6 GHz (`mxu_1g6`, signed off; release 1.2 not made)

The grade has the function of release 1.1 at a 625 ps engine clock, in the same outline, pins and macros,
laid out again from synthesis (`grade/`, `doc/plan.rst` section "Speed grade 1.6 GHz"). Its sources are
the 1.1 copy with seven patches, one a class: the period, carry-save partial sums in the array with a
prefix adder a column, precomputed and one-hot selects in the TLB, the address generators and the buffers,
MBIST bus copies beside each macro group, and the AXI port's own reset synchronizer. Release 1.0 and 1.1
are unchanged: `make final` and `make eco1` rebuild their layouts byte for byte (checked after the last flow
change of this work). `make grade-final` builds the grade's layout in `build/1g6/flow`, `make signoff-1g6`
signs it off, `make grade-checks` runs the own checks on it. Its routed layout is `doc/layout_1g6.png`.

**Signed off, not released.** The whole sign-off run `1g6-02` (`--record`, flow run `1g6-f15`, commit
18583f5; `runs/1g6-04-signoff-02.rst`) ends SIGNOFF PASS with 30 checks passed, and the run without
`--record`, `1g6-03` (commit 4ef9247; `runs/1g6-05-signoff-03.rst`), ends SIGNOFF PASS with 31 checks and the record
check against `1g6-02`. The first whole run `1g6-01` (flow run `1g6-f14`) had ended SIGNOFF OPEN
on `m_axi_wvalid`, 3.1 ps short at SS; the ECO stage now gives the AXI port's reset synchronizer a clock
buffer of its own one buffer up the tree, within 20 ps of the mean arrival, which closes it
(`runs/1g6-02-closure-trials.rst`, trial `1g6-f15`). Two items of the project's own floorplan check still
miss on the grade, the starting utilization and the array region's density (below), so release 1.2 is not
made: release 1.1 stays the release and `make signoff` still signs off 1.1 only. `signoff/pending` holds
only the project's own rows, two for the flow's route check and two for the floorplan check.

| target | specification | `mxu_1g6` at 1.6 GHz | `mxu_eco1` at 1.5 GHz (release 1.1) | run |
|---|---|---|---|---|
| throughput, 4 tiles of 128 x 256 | at least 95% | 96.73% | 96.74% | bench `test=workload`, `1g6-02` |
| bench, coverage, mutants | every run, 90%, 26 of 30 and 14 of 20 | 12 of 12 runs at 625 ps; lines 98.36%, branches 95.42%; 29 of 30 and 19 of 20 | 12 of 12; 98.4%, 95.7%; 28 of 30 and 20 of 20 | `1g6-02`, `release-11` |
| faults planted by sign-off | every one caught | 28 of 28, rebased onto the grade's copy (`tests/faults/1g6/`) | 28 of 28 | `1g6-02` |
| setup at SS, 5% OCV, 20 ps uncertainty | no negative slack | +0.6 ps (`m_axi_awready` into the AW slot's `port_slot`; `1g6-01`: -3.1 ps on `m_axi_wvalid`) | +2.6 ps | `1g6-02` |
| hold at FF | no negative slack | +2.8 ps | +3.5 ps | `1g6-02` |
| port registers against the mean arrival | within 31.25 ps (5%) | 17.6 ps at SS | passed | sign-off `clocks`, `1g6-02` |
| static IR drop at workload power | at most 2.4% a rail | VDD 1.39%, VSS 1.47% | 1.34%, 1.57% | `1g6-02` |
| IR window | from the grade's own workload profile | step 14, 9,004.7 to 9,645.8 ns, hottest tile 11.55 mW; `doc/ir_profile_1g6.png` | step 14 of 1.0 | `make grade-ir-profile` on `1g6-f15` (the same step as on `1g6-f11`) |
| power in the IR run (TT, macros by Liberty) | - | 198.8 mW | 177.0 mW | `1g6-02` |
| cell area, synthesized cells, registers | at most 160,000 cells | 20,289 um2, 91,080, 29,178 | 18,326 um2, 84,431, 26,600 | `1g6-02` |
| starting utilization at the fixed die | 62% (own check: 62 +- 1) | **64.37%, open** | 61.95% (1.0) | own check on `1g6-f15` |
| SLVT cells | at most 35% | 21.04% of 126,790 | 16.76% | own check |
| clock gating | at least 95% | 99.53% of 29,178 flops | 99.50% | own check |
| idle and frozen standard-cell power (SRAMs at 3.2 and 0.2 mW) | at most 15% and 45% | 10.54% and 36.40% | 10.48% and 39.10% | own checks on `1g6-f15` |
| memory enables, scan, four-state reset | none idle or unused; every chain; no unknown | 0 and 0; 17 of 17; 0 of 11 | same | own checks on `1g6-f15` |
| TAP and MBIST on the routed netlist | pass | 42 of 42 without delays and at SS and FF; timing checks with 0 hits outside synchronizer first stages and their reset release at SS and FF (2 removal hits of `rst_n` on second stages at FF) | 42 of 42 | own check on `1g6-f15` |
| DRC, LVS, routing, equivalence, crossings | pass | passed | passed | `1g6-02` |
| hand-off views | equal to the committed ones, true to the layout | LEF and Liberty rebuilt equal to `views/1g6` (4 of 4); 26 of 26 hand-off items | same | sign-off `rebuilt`, `1g6-02`; `make grade-check-handoff` |
| flow against sign-off | within 2 ps on the worst ends | 108 of 120 within 2 ps; W slots' select hold at SS 6.1 ps and reset-gated outputs at FF 2.7 ps pessimistic in the flow | 107 of 120 | `runs/timing-correlation-1g6.tsv` (`1g6-f15` against `1g6-02`) |

## Targets and results

The layout is the one that release run `release-01` rebuilt from commit cd1ca90 (identical to flow run
`flow-16`, RTL of ef9cfac with assertions). Sign-off figures come from `release-01`, and equal those of the
whole run `final-07` on `flow-16`; own-check figures come from the checks that `make signoff` ran after it.

| target | specification | measured | run |
|---|---|---|---|
| sustained MAC utilization, 4 tiles of 128 x 256 | at least 95% | 96.74% | bench `test=workload`, `release-01` |
| bench on the RTL, coverage, mutants | every run, 90%, 26 of 30 and 14 of 20 | 12 of 12 runs, coverage passed, mutants 28 of 30 and 20 of 20 (two survivors change only clock-gate activity) | `release-01` |
| review cases, timing assertions, MBIST defects against faulted copies | every fault caught | 25 faults (14 review and protocol-model cases, 2 timing assertions, 9 MBIST defects), every one caught | sign-off `faults`, `release-01` |
| setup at SS, 0.63 V, 100 C, 5% OCV, 20 ps uncertainty | no negative slack | +3.0 ps worst at SS in `func` (`m_axi_wready` into the write select), +1,571 ps in `shift` | `release-01` |
| hold at FF and SS, 8 ps uncertainty | no negative slack | +3.4 ps at FF, +23.4 ps at SS, both modes | `release-01` |
| clock-pin slew at TT | at most 60 ps | passed at every clock pin | `release-01` |
| router violations, opens, shorts | none | 0 router violations, no open or short, DRC and LVS passed | `release-01` |
| static IR drop at workload power (3% at 1.25 times) | at most 2.4% a rail | VDD 1.34%, VSS 1.57% (0.48% and 0.46% over the array) in the profiled window (step 14, 9,581 to 10,263 ns) | `release-01` |
| IR window | chosen from a power profile by time window and 50 um tile | the 1,024-cycle step with the hottest tile (9.71 mW, 16.0% over its mean); `doc/ir_profile.png`, `doc/ir_profile.csv` | `make ir-profile` on `flow-14`, `runs/targets-flow14.rst` |
| clock gating | at least 95% of flops | 99.42% of 26,621 | own check, `release-01` |
| SLVT cells | at most 35% | 16.76% of 110,854 | own check, `release-01` |
| idle standard-cell power | at most 15% of full load | 10.49% | own check, `release-01` |
| frozen with save and next loads | at most 45% of full load | 39.10% (131-cycle save window) | own check, `release-01` |
| memory enables | none idle, none unused at full load | 0 idle, 0 unused of 101,592 | own check on the RTL |
| scan | every chain shifts on the netlist | 17 of 17 | own check, `release-01` |
| MBIST and TAP on the final netlist | pass | 42 of 42 checks without delays and with the layout's delays at SS and FF | own check, `release-01`; `runs/tap-netlist.rst` |
| starting utilization, outline | 62%, about 1.3:1, die 40,768 to 40,769 um2 | 61.95%, core 1.30:1, die 40,768.5 um2 | floorplan check and goals, `release-01` |
| flow against sign-off | within 2 ps on the worst ends | 107 of 120 within 2 ps, every register end within 1.5 ps, five outputs 2.3 to 3.5 ps pessimistic | `runs/timing-correlation.tsv` (`flow-14` against `slack-j`); 107 of 120 again in `release-01` |

Power figures rest on typical-only SRAM views and are estimates. Sign-off's power and IR checks count the
macros' Liberty power (124.6 mW in the window), where the specification and the own power checks count the
SRAMs by access rate (21.55 mW in the window, 21.20 mW over the workload), so the IR figures are on the safe
side.

## ECO 1 (release 1.1)

The 1.0 layout (flow run `flow-16`) takes the difference of the two synthesized netlists, found by
function: 48 registers removed (the 1.0 synchronizer bank), 27 added (the status register, its
synchronizer and the start flag), new logic on the data inputs of 48 registers (the MBIST result and the
TAP's data register). The script sweeps the 112 cells that only the removed registers used, places the new
cells on free sites with every 1.0 cell fixed, sizes and buffers only the new cells and nets, and routes only
the changed nets (`doc/plan.rst`, section "ECO 1"; development runs in `runs/eco1-dev.rst`). The figures
below come from the release run `release-11` on commit 12dee8a (`runs/release-11.rst`), which equal those
of the recorded sign-off run `eco1-01` (`runs/eco1-01.rst`).

| target | specification | measured | run |
|---|---|---|---|
| cells of the 1.0 layout moved | none | 0 moved, 0 resized; 160 removed, 163 added | sign-off `frozen` and goals, `release-11` |
| ports, pin shapes and order, outline, placement | as in 1.0 | kept | sign-off `frozen`, `release-11` |
| nets rerouted | at most twice the 288 changed nets | 453 | sign-off goals, `release-11` |
| router violations | none | 0 (5 s of detailed routing for the changed nets) | `make eco1`; sign-off `routing`, `release-11` |
| equivalence | the changed layout equals the patched RTL | sign-off `equiv` and `rtl` passed; both proofs of `make eco1-equiv` EQUIVALENT | `release-11`, `tools/logs/equiv_eco1.txt` |
| setup and hold, both modes, SS and FF | no negative slack | setup +2.6 ps at SS (1.0: +3.0 ps), hold +3.5 ps at FF (1.0: +3.4 ps); changed register inputs at least +69 ps setup and +21.7 ps hold | `release-11`, `make eco1-timing` |
| static IR drop | at most 2.4% a rail | VDD 1.34%, VSS 1.57% | `release-11` |
| MBIST status sweep, restart, stop, `rst_n` with `tck` stopped, `test_mode` high | every read with `done` is the finished word | `test=tap` passes on the patched RTL and netlists; the 1.0 result path put back is caught | sign-off `bench`, `gatesim`, `faults`, `release-11` |
| faults planted by sign-off | every fault caught | 28 of 28: the 25 of 1.0, the 1.0 result path and the two surviving mutants | sign-off `faults`, `release-11` |
| coverage, mutants | 90%, 26 of 30 and 14 of 20 | lines 98.4%, branches 95.7%; 28 of 30 and 20 of 20 (the two clock-gate survivors of 1.0) | `release-11` |
| TAP and MBIST on the changed routed netlist | pass | 42 of 42 without delays and with the layout's SS and FF delays | own check, `release-11` |
| scan, clock gating, SLVT, four-state reset, idle and frozen power, memory enables | as for 1.0 | 17 of 17 chains, 99.50%, 16.76%, 0 unknown, 10.48% and 39.10%, 0 and 0 | own checks, `release-11` |
| hand-off views of the changed layout | equal to the committed ones, true to the layout | LEF and Liberty rebuilt equal to `views/eco1`; 26 of 26 hand-off items | sign-off `rebuilt` and own checks, `release-11` |

## Use

    make ci          # the checks that CI runs (below)
    make final       # the 1.0 flow from RTL to GDS in build/flow/mxu
    make eco1        # ECO 1 on the routed 1.0 layout, in build/eco1/flow, timed in both modes at SS and FF
    make signoff     # the layout that ships: 1.0 rebuilt, ECO 1 applied, whole sign-off of mxu_eco1,
                     # then the own checks, hand-off checks and tables on the changed layout
    make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=10 THREADS=8   # the release run on a clean checkout
    make signoff-1.0 # the whole sign-off of the 1.0 layout (configuration mxu) and the own checks on it
    make signoff-eco1 SIGNOFF_CORES=10 THREADS=8   # the sign-off of the changed layout alone
    make eco1-checks # the own target checks on the changed layout
    make eco1-equiv  # the patched copy's netlist against its RTL, and the changed layout against that netlist
    make handoff     # GDS, LEF, Liberty per corner, netlist, SPEF and SDC of 1.0 in build/flow/mxu/handoff
    make grade-final # the 1.6 GHz grade (mxu_1g6) from synthesis to GDS in build/1g6/flow
    make signoff-1g6 SIGNOFF_CORES=8 THREADS=8   # its whole sign-off
    make grade-checks grade-check-handoff grade-port-clocks grade-correlation   # its own checks and tables
    make grade-period-report   # every endpoint's setup slack at SS at 625 ps, counted by class
    make model       # the two Murphi protocol models (outside CI; Debian package rumur)
    make equiv-final # the routed netlist register by register against the synthesized one, which make equiv proves
    make timing-correlation CORRELATION_RUN=build/signoff/NAME   # the flow's slack beside sign-off's
    make port-clocks PORT_CLOCKS_RUN=build/signoff/NAME          # clock arrivals behind each port group

`make ci` is the test command; `.ci/run` installs what it uses and calls it. It runs three branches
side by side, each in a make of its own, after making the patched copies of ECO 1 and of the grade:

- function: sign-off's lock, design and bench of 1.0, lock, design, bench, coverage and
  mutants of the patched copy that release 1.1 is built from (`make eco1-function`), and lock,
  design and bench of the grade's copy at 625 ps;
- grade: the route check's bad cases (`make route-check-bad`), the floorplan and scan check on the
  grade's floorplan and placed layout, the early sign-off on the placed layout (`make grade-early`),
  which runs beside the rest of the grade's flow to GDS with its route check, and both equivalence
  proofs of the grade;
- layout: the 1.0 flow to GDS with its route check, the early sign-off on the placed layout, the
  floorplan check and its bad case, both equivalence proofs of 1.0 and the bad case of the second,
  ECO 1 on the routed layout timed in both modes at SS and FF, and both equivalence proofs of the ECO.

The route check fails on negative slack at any end that `signoff/pending` does not name. The ECO stage's
summary names the worst end of each slack figure and lists its failing ends. A row waives one end, which
its reason gives as the summary names it, with the flow's slack, in the form "end NAME at SLACK ps". The
end may then read worse than that figure by no more than the tolerance that the check states. A row of the
key alone waives no slack. The floorplan check takes its rows under `floorplan-DESIGN-ITEM`, so that a
miss of the grade is listed for the grade alone.

Moved out of CI with release 1.1: the coverage and mutants checks of the 1.0 configuration. The
1.0 sources are released and change only through ECO patches, and CI runs both checks on the copy,
which is those sources with the patches applied; `make function` still runs them on 1.0. Outside
CI as before: the whole sign-off (gate simulation, faults, IR, DRC and LVS take over an hour), the
direct proof of the routed netlist against the RTL (undecided, `tools/README.rst`), the protocol
models and the own target checks.

The project needs the `signoff` command, which is the sign-off: only SIGNOFF PASS signs the design off.
Synthesis, placement and routing, simulation and equivalence checking run on the tools named in
`tools/README.rst`, with their versions and the step that each one runs. Pictures, the GDS merge and the
sign-off's own checks use open tools.

## Repository

| folder | content |
|---|---|
| `rtl/` | the RTL, one module per file |
| `eco/` | ECO 1: the RTL, testbench and constraint patches, the netlist difference and the script on the routed layout |
| `grade/` | the 1.6 GHz grade: its patches of the 1.1 copy (one a class), flow settings, make rules, the timing report by class and the fault rebase |
| `tb/`, `tests/` | the self-checking testbench and the project's own check harnesses; `tests/faults/` holds the faults that sign-off plants, `tests/cases/` generated test inputs |
| `model/` | the reference model, its case generator and the Murphi models |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/`, `tools/` | the flow, one script a stage, and the tool-specific include and synthesis script |
| `checks/` | the project's own checks: floorplan and scan, clock report, route summary, cells, scan shift, four-state reset, memory enables, power ratios and IR profile, TAP on the netlist, hand-off views, timing correlation |
| `views/` | the hand-off LEF and Liberty, written by `make handoff` and compared by sign-off; `views/eco1/` those of the changed layout |
| `signoff/` | the sign-off configuration, the locked limits, the faults and the pending list |
| `doc/` | specification (`plan.rst`), interface, integration notes, design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Closed and open

Closed:

- release 1.1 (ECO 1, coherent MBIST status): the release run `release-11` on a clean checkout of 12dee8a,
  `make signoff` with the release bars, SIGNOFF PASS for `mxu_eco1` with 32 checks (frozen with 0 cells
  moved, equiv and rtl on the patched RTL, faults 28 of 28, record against `eco1-01`), the own checks,
  hand-off checks and tables on the changed layout, and the tag `v1.1`; `eco1-01` recorded the figures
  with `--record` first; both proofs of `make eco1-equiv` are EQUIVALENT; review rows ECO-01 to ECO-05
  each have their test or run in `doc/design_review.rst`;
- the 1.6 GHz grade `mxu_1g6`: SIGNOFF PASS in the whole run `1g6-02` with `--record` (30 checks, setup
  +0.6 ps at SS, hold +2.8 ps at FF, IR 1.39% / 1.47%, faults 28 of 28) and again without it in `1g6-03`;
  hand-off 26 of 26, port-clock and correlation tables, and every own check but the two listed as open;
- CI after the grade's sign-off: `.ci/run` passed on a clean clone of 027e166 with an empty HOME in 913 s,
  the grade's flow rebuilding `1g6-f15` and both of its proofs EQUIVALENT (`runs/ci-04.rst`);
- CI with the grade: `.ci/run` passed end to end on a clean clone of 9d208a2 with an empty HOME in 1,157 s,
  its three branches side by side; the grade's flow rebuilt `1g6-f14` byte for byte and both of its proofs
  are EQUIVALENT (`runs/ci-03.rst`);
- CI with ECO 1: `.ci/run` passed end to end on a clean clone of `v1.1` with an empty HOME in 964 s, within
  the aim of 30 minutes (`runs/ci-02.rst`; `v1.0` took 1,994 s in `runs/ci-01.rst`);
- `make signoff` signs off the layout that ships: it rebuilds 1.0, applies ECO 1 and runs the sign-off of
  `mxu_eco1` and every own check on the changed layout; `make signoff-1.0` keeps the 1.0 sign-off;
- release 1.0: the release run `release-01` on a clean checkout, SIGNOFF PASS at the release bars, with
  `make signoff` reproducing every figure of `final-07`, and the tag `v1.0`;
- the RTL of every unit at N = 8, and the self-checking bench of twelve runs, passing on the RTL and, in
  the sign-off's gate simulation, on the synthesized and routed netlists;
- coverage, mutants (28 of 30 and 20 of 20) and the faults that sign-off plants: the review cases, the
  translation and freeze timing assertions and MBIST defects in every macro type;
- setup and hold in both modes at SS, TT and FF, with the flow timing the ports as sign-off does
  (`runs/flow-13-port-alignment.rst`, `runs/timing-correlation.tsv`);
- the outline fixed at the freeze figures, floorplan, scan (chains of one clock within 10%), array density
  at most 65% at placement (63.7%), routing with no router violation, DRC, LVS, grid and the static IR drop;
- the specification, interface, integration notes and review table in `doc/`, with the exceptions listed
  and each second-review case shown by a directed test and a planted fault;
- equivalence in CI: the synthesized netlist against the RTL and the routed netlist against the
  synthesized one register by register (`make equiv equiv-final`); on a copy with one gate changed the
  second ends with a difference and the first stays undecided, which also fails;
- the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC), the LEF and Liberty committed and
  compared by sign-off, and checked against the layout by `make check-handoff`;
- the project's own target checks on the routed layout: clock gating, SLVT share, utilization, scan shift,
  four-state reset, memory enables, idle and frozen power, IR profile, and the TAP and MBIST test on the
  routed netlist with the layout's delays.

Open:

- release 1.2 is not made. The grade `mxu_1g6` is signed off (SIGNOFF PASS in `1g6-02` and `1g6-03`),
  but two items of the project's floorplan check miss on it. The starting utilization at the fixed die is
  64.37% against 62% +- 1. The outline was fixed at 62% for 1.0's netlist, and the array's carry-save
  registers and deskew stage that review finding SG-03 asks for add 654 um2 (1.64 points) by themselves,
  the other patches 309 um2. The array region's density after placement is 70.1% against at most 65%,
  because in the same outline the grade's cells fill the free area at 69.1% on average (1.0: 62.5%).
  Neither limit was relaxed, and both stand in `signoff/pending` as `floorplan-mxu_1g6-utilization` and
  `floorplan-mxu_1g6-array_density` (run record "CI checks of the 1.6 GHz grade"). `make signoff` still
  signs off 1.1 only, and the release run of both grades was not made;
- the grade's flow reads `m_axi_awready` into the AW slot's `port_slot` at -0.9 ps after its ECO stage
  (`1g6-f15`), where sign-off passes it at +0.6 ps, and `m_axi_wdata[165]` at -0.2 ps, where sign-off
  passes it at +2.6 ps. These are the only failing ends in the flow, and the route check in CI takes
  each at its own end and figure, as the project's own pending rows `flow-mxu_1g6:slack:setup/func/SS`
  and `flow-mxu_1g6:slack:output_setup/func/SS`. The grade's worst end in sign-off has 0.6 ps of slack;
- two mutants of the grade's copy survive (29 of 30 and 19 of 20 pass the bars): a walk's end stuck
  at 1 (`mxu_tlb.sv:975`) and `check_page_next` stuck at 1 (`mxu_st_agu.sv:143`); no better test yet;
- two mutants survive that change only clock-gate activity (`mxu_tlb_order.sv:103`, the reset of a load-order
  entry; `mxu_array.sv:96`, `valid_skew[0]` stuck at 1). The copy of release 1.1 carries assertions that
  each of those clock gates opens only while its registers take new data, and each mutant planted in the
  RTL fails the bench by them (faults `gate_entry_reset` and `gate_row_valid`, `runs/gate-assertions.rst`).
  The mutants check simulates Yosys's netlist of the mutated RTL, which keeps no assertion, so the two stay
  survivors there;
- five output ports read 2.3 to 3.5 ps worse in the flow than in sign-off, because the two timers pick
  different reference registers of the same mean arrival;
- the ECO's sweep finds the 1.0 result path through the synchronizer model's pseudo-random sequence, so
  which read catches it depends on that sequence (offset 5 in `eco1-01`); the RTL assertion
  `status_matches_result` compares with the engine's word and would not see a status register that loads
  a word cleared by `rst_n` (the testbench's read after `rst_n` with `tck` stopped does, seen on a copy
  with that fault).

Also noted and left as they are: the locked bench runs the grade's clock at 626 ps, because its 1 ps
time precision rounds the half period up (sign-off accepts it within 1%); the flow times the reset-gated
AXI outputs 2.7 ps worse than sign-off at FF on the grade (`runs/timing-correlation-1g6.tsv`); the TAP test's
bad case runs the grade at 0.516 ns, 17% short of the period as 1.0's 0.55 ns is, since at 0.55 ns the
grade's netlist showed only synchronizer hits; the timing views leave out exceptions with `-through` or `-to`; MBIST
overwrites a tile that is already running, so the host starts it only with the engine idle; a host must
discard slot commands prepared before `hresetn`, since `EPOCH` restarts at 0; in release 1.0 a capture of
`MBIST_STATUS` in the `tck` cycle where `done` arrives can show `done` before `pass` and the fail bits, so
1.0's host reads the word once more (ECO 1 removes this in 1.1); the TAP is driven with `test_mode` low,
since test mode opens the clock gates of its shift registers; the ECO plan puts the new cells in a TAP
region at the south edge, but in this floorplan the TAP and MBIST logic sit near the die's centre (x 108
to 115 um, y 59 to 97 um), and the new cells are placed beside the cells they connect to.
