# Sastamala-MXU

Sastamala-MXU is a restartable INT8 matrix engine for ASAP7 at 1.5 GHz. It takes tile descriptors, loads
activations and weights over a 256-bit AXI4 port through a prefetching 4-way, 512-entry TLB, multiplies them
in a weight-stationary 8x8 array with INT32 accumulation, and stores the result. A translation fault stops
the tile at a k-block boundary and saves its accumulators, so the host can reissue or abort it. The block
is one flat level, `mxu`, with 22 SRAM macros.

| placed, cells by unit | routed block (flow run `flow-20`) | routed 1.6 GHz grade (`1g6-f18`, setup open) |
|---|---|---|
| ![placed layout](doc/placed.png) | ![routed layout](doc/layout.png) | ![grade layout](doc/layout_1g6.png) |

**The block is signed off with the staging mend.** Its layout is flow run `flow-20`, built by `make
final` from this checkout: the RTL of release 1.1.1 with the eighth mend below, which release 1.1.1
lacks. The whole sign-off run `final-11` on commit 0d84838 (`--record`, run record "Sign-off run
final-11 of the block with the staging mend") ended SIGNOFF PASS with 30 checks passed, setup +2.9 ps
at SS, hold +1.3 ps at FF and faults 38 of 38. Figures in this README come from `final-11` and the own
checks that `make signoff` ran after it, unless a run is named. `signoff/pending` holds the 1.6 GHz
grade's rows and two rows of the block's flow, whose own timer reads two reset-gated AXI outputs at
-0.9 and -0.3 ps where sign-off passes them at +2.9 and +3.6 ps.

**Release 1.1.2** (tag `v1.1.2`, release run `release-112` on commit b399b8b, run record "Release run
release-112 of release 1.1.2 on a clean checkout") is this layout: SIGNOFF PASS with the release bars
on a clean checkout, 31 checks, record 25 of 25 against `final-11`, faults 38 of 38, `flow-20` rebuilt
byte for byte, and the own checks after it passed. Release 1.1.1 (tag `v1.1.1`, release run
`release-111` on commit 3cec099, layout `flow-18`) is the release before; it carries the staging fault
that the eighth mend removes.

Release 1.1 (tag `v1.1`, release run `release-11` on commit 12dee8a) is the release before. Its layout was
release 1.0's with ECO 1, a functional change on the routed 1.0 database. The block's RTL and constraints
now contain that change, and its layout is built from them, so the ECO's scripts, patches and sign-off
configuration (`eco/`, `signoff/mxu_eco1*.toml`) are outside the build and CI; they run at the commit of
tag `v1.1` (6b5d90a). Release 1.0 is tag `v1.0` (eae4e0f, release run `release-01` on cd1ca90). The
locked testbench patches of release 1.1 stay in `eco/`, because the bench's copy applies them.

## Mends after release 1.1

Eight faults seen at the block's ports on release 1.1 or 1.1.1 are mended in `rtl/`, each with a
directed test in `tests/bench/` that failed before its mend and passes after it (`make directed`).
Sign-off plants each mend's removal as a fault and expects its test to fail. The run records are
`runs/fix-engine.rst`, `runs/fix-csr.rst`, `runs/fix-axi.rst` and `runs/parked-weight-stage.rst`.

| fault | mend | directed test |
|---|---|---|
| a short tile loses a k-block when an activation beat lands late | the next k-block's first row waits 15 cycles after the latest row issue less its row index (`mxu_feed`) | `feed_late_beat` |
| a tile admitted into a reused slot takes the previous tile's loads-done flag | the flag drops when the slot's new load request is queued (`mxu_ld_agu`) | `slot_reuse` |
| a pre-check answer of a cancelled tile counts for a later tile in that bank | a lookup has a live bit that a cancel clears, and is live only while its context is active (`mxu_st_agu`) | `check_reuse`, `precheck_cancel`, and `reset_host` in gate simulation |
| a tile that takes a parked tile's weight slot counts the parked tile's staged beats and computes with its weights (in release 1.1.1 too) | a destination is idle only when the buffer's staging holds none of its beats, for the slot and group release and the end of a faulted load job (`mxu_wbuf`, `mxu_abuf`, `mxu_axi`) | `parked_weight_stage` |
| two bus errors or late faults close together are lost | each event crosses as a request and acknowledge, and an event that comes while one is open waits (`mxu_csr_event`) | `bus_err_pair`, `late_fault_pair` |
| `inv_busy` stays high for ever, or falls early, when the store pointer has wrapped | the count of stores waiting for an address is taken at the pointers' 4 bits (`mxu_axi`) | `inv_drain_wrap` |
| `STATUS.stopped` reads 1 from before the last `CTRL` write | `stopped` waits for two snapshots after a `CTRL` write or a slot command's answer (`mxu_csr`) | `stopped_after_ctrl`, `stopped_after_reissue` |
| after `hresetn` alone the engine's state reads 0 for a few cycles | the snapshot and the busy synchronizer run on through `hresetn` (`mxu_csr_snapshot`, `mxu_csr`) | `host_reset_state` |

The third row's first mend let a lookup taken in the cycle after a cancel count for the next tile;
the gate simulation of `final-08` caught it with two of four seeds (`runs/signoff-08.rst`), and
`precheck_cancel` now drives that cycle. No activation-path case of the fourth row was found to fail
before its mend (`runs/parked-weight-stage.rst`), so only the weight path has a test. The directed
tests also run on the 1.6 GHz grade's copy (`make grade-directed`, in CI).

## Targets and results

The layout is flow run `flow-20` (run record "Flow runs flow-19 and flow-20"), built by `make final`
from this checkout's RTL. Sign-off figures come from the whole run `final-11` (commit 0d84838),
own-check figures from the checks that `make signoff` ran after it. Release 1.1.1's figures (`final-09`
on `flow-18`, which its release run `release-111` repeated) are beside them.

| target | specification | measured (`final-11` on `flow-20`) | release 1.1.1 (`final-09`) |
|---|---|---|---|
| sustained MAC utilization, 4 tiles of 128 x 256 | at least 95% | 96.74% | 96.74% |
| bench on the RTL, coverage, mutants | every run, 90%, 26 of 30 and 14 of 20 | 12 of 12 runs; lines 98.2%, branches 95.4%; 29 of 30 and 20 of 20 | 12 of 12; 98.2%, 95.4%; 28 of 30 and 20 of 20 |
| directed tests of the mends and the crossing bounds | every one passes | 12 of 12 on the block (`make directed`) and on the grade's copy (`make grade-directed`) | 11 of 11 after the release; `parked_weight_stage` fails on its RTL |
| faults planted by sign-off | every one caught | 38 of 38, `stage_not_idle` among them | 35 of 35 (36 of 36 in `release-111`) |
| gate simulation of the bench on both netlists | every run and seed | 24 of 24 | 24 of 24 |
| setup at SS, 0.63 V, 100 C, 5% OCV, 20 ps uncertainty | no negative slack | +2.9 ps in `func` (`u_rst_sync.q` to `m_axi_awvalid`), +1,582 ps in `shift` | +3.1 ps |
| hold at FF and SS, 8 ps uncertainty | no negative slack | +1.3 ps at FF, +13.7 ps at SS | +3.8 ps at FF |
| port registers against the mean arrival | within 33.3 ps (5%) | 20.4 ps at SS | 17.1 ps |
| router violations, DRC, LVS, equivalence, crossings | none, pass | 0 violations; all passed | same |
| static IR drop at workload power (3% at 1.25 times) | at most 2.4% a rail | VDD 1.82%, VSS 1.28% | 1.42%, 1.25% |
| power in the IR window (TT, macros by Liberty) | - | 182.1 mW | 178.9 mW |
| cell area, synthesized cells, registers | at most 160,000 cells | 19,164 um2, 85,628, 26,604 | 18,752 um2, 86,478, 26,604 |
| starting utilization, outline | 62% (own check 62 +- 1), die 40,768 to 40,769 um2 | 61.97% (own check), core 1.30:1, die 40,768.5 um2 | 61.97% |
| array region density after placement | at most 65% | 63.7% | 65.0% |
| clock gating | at least 95% of flops | 99.48% of 26,604 flops | 99.48% |
| SLVT cells | at most 35% | 26.24% of 121,563 cells | 22.46% |
| idle and frozen standard-cell power | at most 15% and 45% of full load | 10.10% and 38.34% | 10.51% and 38.56% |
| memory enables, scan, four-state reset | none idle or unused; every chain; no unknown | 0 idle, 0 unused of 101,592; 17 of 17 chains; 0 of 11 unknown on the RTL and the netlist | same |
| TAP and MBIST on the routed netlist | pass | 42 of 42 without delays and with the layout's SS and FF delays; timing checks with 0 hits outside synchronizer first stages and their reset release | same |
| hand-off views | equal to the committed ones, true to the layout | LEF and Liberty rebuilt equal to `views/` (4 of 4); 26 of 26 hand-off items | 4 of 4; 26 of 26 |
| flow against sign-off | within 2 ps on the worst ends | 102 of 120 within 2 ps; the flow reads the five reset-gated AXI outputs 3.3 to 5.6 ps worse (`runs/timing-correlation.tsv`) | 115 of 120 |

Power figures rest on typical-only SRAM views and are estimates. Sign-off's power and IR checks count the
macros' Liberty power (124.6 mW in the window), where the specification and the own power checks
count the SRAMs by access rate, so the IR figures are on the safe side. The IR window
(`signoff/power_window.toml`) is the step with the hottest 50 um tile in the workload's power profile
of an earlier layout (`make ir-profile`); the profile was not drawn again on `flow-20`.

## Speed grade 1.6 GHz (`mxu_1g6`, setup at SS open with the mends)

The grade has the block's function, the eight mends included, at a 625 ps engine clock, in the same
outline, pins and macros, laid out again from synthesis (`grade/`, `doc/plan.rst` section "Speed grade
1.6 GHz"). Its sources are the block's copy with seven patches, one a class: the period, carry-save
partial sums in the array with a prefix adder a column, precomputed and one-hot selects in the TLB, the
address generators and the buffers, MBIST bus copies beside each macro group, and the AXI port's own
reset synchronizer. None of them takes a mend out. The directed tests pass on the grade's copy (`make
grade-directed`, in CI); on its earlier sources, release 1.1's RTL with the same class patches, eleven of
the twelve failed (run record "1.6 GHz grade on the mended sources").

**The grade is not signed off.** Its layout is flow run `1g6-f18`, which `make grade-final` builds from
this checkout. The whole sign-off run `1g6-04` (`--record`, commit 2eaadb4) ended SIGNOFF OPEN with 29
checks passed and slack open: setup at SS misses by 8.9 ps on 9 ends into the write slots' select
registers from `m_axi_wready`, and by 25.4 ps at `m_axi_wdata[164]` out of them. The tree clocks those
registers 25 ps after the mean arrival, between two port budgets that count from it, and the late
capture clock needs two hold buffers on `m_axi_wready`. Three attempts in the flow did not close it
(run record "1.6 GHz grade laid out with the mends"); the miss stands in `signoff/pending` with its
figures. The two floorplan items of the project's own check miss as before. Release 1.2 is not made.

The grade's earlier layout `1g6-f15`, of release 1.1's RTL, was signed off in `1g6-02` and `1g6-03`.
`make grade-final` rebuilds it byte for byte at commit 9bb4c2e (sha256 of `6_final.def` 101de3441fd4...),
the last commit whose grade sources took the RTL back to release 1.1.

| target | specification | `1g6-04` on `1g6-f18` (mended) | `1g6-02` on `1g6-f15` (release 1.1's RTL) |
|---|---|---|---|
| throughput, 4 tiles of 128 x 256 | at least 95% | 96.73% | 96.73% |
| bench, coverage, mutants | every run, 90%, 26 of 30 and 14 of 20 | 12 of 12 runs at 625 ps; lines 98.5%, branches 95.6%; 28 of 30 and 19 of 20 | 12 of 12; 98.4%, 95.4%; 29 of 30 and 19 of 20 |
| faults planted by sign-off | every one caught | 38 of 38, rebased onto the grade's copy (`tests/faults/1g6/`) | 28 of 28 |
| setup at SS, 5% OCV, 20 ps uncertainty | no negative slack | **-25.4 ps at `m_axi_wdata[164]`, -8.9 ps into `u_axi.u_w_slots.select[7]`; open** | +0.6 ps |
| hold at FF | no negative slack | +1.4 ps | +2.8 ps |
| port registers against the mean arrival | within 31.25 ps (5%) | 24.5 ps at SS (`u_axi.u_w_slots.select[5]`) | 17.6 ps |
| static IR drop at workload power | at most 2.4% a rail | VDD 1.28%, VSS 1.31% | 1.39%, 1.47% |
| power in the IR run (TT, macros by Liberty) | - | 199.2 mW | 198.8 mW |
| cell area, synthesized cells, registers | at most 160,000 cells | 20,227 um2, 90,622, 29,182 | 20,289 um2, 91,080, 29,178 |
| DRC, LVS, routing, equivalence, crossings, clocks | pass | passed | passed |
| starting utilization at the fixed die | 62% (own check: 62 +- 1) | **64.25%, open** | 64.37% |
| array region density after placement | at most 65% | **69.8%, open** | 70.1% |
| other own checks (cells, power ratios, enables, scan, TAP, hand-off) | as for the block | not run on `1g6-f18` | passed but utilization (run record of `1g6-02`) |

The IR window is the grade's own, from its workload profile on `1g6-f15` (`make grade-ir-profile`); it
was not drawn again on `1g6-f18`.

## Use

    make ci          # the checks that CI runs (below)
    make copy        # the bench's copy: the RTL with the locked testbench, its patches and the directed tests
    make bench       # the twelve runs of the locked bench on the copy
    make directed    # the directed tests of the mends and of the crossing bounds
    make grade-directed  # the same tests on the 1.6 GHz grade's copy at 625 ps
    make final       # the block's flow from RTL to GDS in build/flow/mxu
    make handoff     # GDS, LEF, Liberty per corner, netlist, SPEF and SDC in build/flow/mxu/handoff
    make signoff SIGNOFF_CORES=8 THREADS=8   # the layout rebuilt, the whole sign-off of mxu, then the
                     # own checks, hand-off checks and the port-clock and correlation tables
    make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=10 THREADS=8   # a release run, on a clean checkout
    make grade-final # the 1.6 GHz grade (mxu_1g6) from synthesis to GDS in build/1g6/flow
    make signoff-1g6 SIGNOFF_CORES=8 THREADS=8   # its whole sign-off
    make grade-checks grade-check-handoff grade-port-clocks grade-correlation   # its own checks and tables
    make grade-early # sign-off's early checks on the grade's placed layout
    make model       # the two Murphi protocol models (outside CI; Debian package rumur)
    make equiv-final # the routed netlist register by register against the synthesized one, which make equiv proves

`make ci` is the test command; `.ci/run` installs what it uses and calls it. It makes the copies of the
block and of the grade, then runs three branches side by side, each in a make of its own:

- function: the directed tests on the block's and the grade's copies (`make directed`, `make
  grade-directed`), sign-off's lock, design, bench, coverage and mutants of the block, and lock, design
  and bench of the grade's copy at 625 ps;
- layout: the block's flow to GDS with its route check, the early sign-off on the placed layout, the
  floorplan and scan check and its bad case, both equivalence proofs and the bad case of the second;
- grade: the route check's bad cases (`make route-check-bad`), the floorplan and scan check on the
  grade's floorplan and placed layout, the early sign-off on its placed layout, which runs beside the rest
  of the grade's flow to GDS with its route check, and both equivalence proofs of the grade.

The route check fails on negative slack at any end that `signoff/pending` does not name. The ECO stage's
summary names the worst end of each slack figure and lists its failing ends. A row waives one end, which
its reason gives as the summary names it, with the flow's slack, in the form "end NAME at SLACK ps". The
end may then read worse than that figure by no more than the tolerance that the check states. A row of the
key alone waives no slack. The floorplan check takes its rows under `floorplan-DESIGN-ITEM`, so that a
miss of the grade is listed for the grade alone.

Outside CI: the whole sign-off (gate simulation, faults, IR, DRC and LVS take about an hour), the direct
proof of the routed netlist against the RTL (undecided, `tools/README.rst`), the protocol models, the own
target checks, and ECO 1, which runs at tag `v1.1`.

The project needs the `signoff` command, which is the sign-off: only SIGNOFF PASS signs the design off.
Synthesis, placement and routing, simulation and equivalence checking run on the tools named in
`tools/README.rst`, with their versions and the step that each one runs. Pictures, the GDS merge and the
sign-off's own checks use open tools.

## Repository

| folder | content |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/`, `tests/` | the locked self-checking testbench, and the project's own harnesses; `tests/bench/` holds the directed tests and the hook that the copy adds, `tests/faults/` the faults that sign-off plants, `tests/cases/` generated test inputs |
| `eco/` | the locked testbench patches of release 1.1, and ECO 1's scripts and patches, which run at tag `v1.1` |
| `grade/` | the 1.6 GHz grade: its patches of the block's copy, make rules, the timing report by class and the fault rebase |
| `model/` | the reference model, its case generator and the Murphi models |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/`, `tools/` | the flow, one script a stage, and the tool-specific include and synthesis script |
| `checks/` | the project's own checks: floorplan and scan, clock report, route summary, cells, scan shift, four-state reset, memory enables, power ratios and IR profile, TAP on the netlist, hand-off views, timing correlation |
| `views/` | the hand-off LEF and Liberty, written by `make handoff` and compared by sign-off; `views/1g6/` those of the grade, `views/eco1/` those of release 1.1 |
| `signoff/` | the sign-off configurations, the locked limits, the faults and the pending list |
| `doc/` | specification (`plan.rst`), interface, integration notes, design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Closed and open

Closed:

- the block `mxu` on flow run `flow-20`, with the staging mend: SIGNOFF PASS in the whole run `final-11`
  with `--record` (30 checks, gate simulation 24 of 24, faults 38 of 38), and the own checks, hand-off
  checks and tables that `make signoff` ran after it; `make final` rebuilds `flow-20` byte for byte
  (sha256 of `6_final.def` 89ff2b59f9fc...);
- the eight mends after release 1.1, each with a directed test that failed before it and passes after
  it (`make directed`, in CI), each planted back by sign-off as a fault that its test catches; the same
  tests pass on the 1.6 GHz grade's copy (`make grade-directed`, in CI), where eleven of the twelve failed
  on its earlier sources;
- the array region under its limit at placement (63.7% in `flow-20`), by strips kept free during global
  placement;
- the grade's sources carry every mend, with the class patches on top; the grade's sign-off plants the
  block's 38 faults rebased onto its copy and caught all 38 in `1g6-04`; `grade/faults_rebase.py` reads
  the block's copy and fault list;
- the specification's corrections, among them the bounds of the crossing delays that a host waits on
  (interface, Registers), asserted at the ports by `crossing_bounds` at the block's and the grade's
  periods (`runs/crossing-bounds.rst`);
- CI: `.ci/run` passed on a clean clone of d0c10b2 in 778 s with an empty HOME, with the twelve
  directed tests on both copies, and rebuilt `flow-20` and `1g6-f18` byte for byte (`runs/ci-08.rst`);
- release 1.1.2 (tag `v1.1.2`, release run `release-112` on b399b8b: SIGNOFF PASS with the release
  bars on a clean checkout, faults 38 of 38, `flow-20` byte for byte, and the own checks after it);
  releases 1.1.1 (tag `v1.1.1`, release run `release-111` on 3cec099, layout `flow-18`), 1.1 (tag
  `v1.1`, `release-11` on 12dee8a) and 1.0 (tag `v1.0`, `release-01` on cd1ca90);
- the specification, interface, integration notes (on `flow-20` and `final-11`) and review table in
  `doc/`, the hand-off views, the equivalence proofs in CI, and the project's own target checks on the
  routed layout.

Open:

- the 1.6 GHz grade is not closed with the mends: sign-off run `1g6-04` on `1g6-f18` misses setup at SS
  by 25.4 ps at `m_axi_wdata[164]` and by 8.9 ps on 9 ends into the write slots' select registers
  (`mxu_1g6:slack:*` and the flow's eleven ends under `flow-mxu_1g6:slack:*` in `signoff/pending`). Its two
  floorplan items miss too: starting utilization 64.25% against 62% +- 1, and the array region at 69.8%
  against at most 65%. Release 1.2 is not made, and the grade's own checks were not run on `1g6-f18`;
- release 1.1.1 carries the staging fault; release 1.1.2 mends it;
- the block's flow reads `m_axi_awvalid` and `m_axi_rready` at -0.9 and -0.3 ps, where sign-off passes
  them at +2.9 and +3.6 ps; the route check takes each at its own end and figure
  (`flow-mxu:slack:output_setup/func/SS` in `signoff/pending`). Hold at FF is +1.3 ps in `final-11`;
- the directed tests run in CI and as sign-off faults, not in sign-off's bench, which takes twelve
  runs and has them filled by the locked bench. `precheck_cancel` reaches its fault only for a window of
  cancel cycles (rows 26 to 36, `runs/precheck-cancel.rst`), and `parked_weight_stage` only for about
  five neighbouring reissue times of its forty (`runs/parked-weight-stage.rst`), so a change of the
  load path's latency can move either out of reach. No activation-path case of the staging fault was
  found to fail before the mend, so that path has no directed test;
- a mutant of the block survives that changes only clock-gate activity (`mxu_array.sv`, `valid_skew[0]`
  stuck at 1); an assertion in the RTL catches it when it is planted as a fault, but the mutants check
  simulates Yosys's netlist, which keeps no assertion. Three mutants of the grade's copy survive
  (`mxu_tlb_order.sv` line 115, `mxu_tlb.sv` line 975 and `mxu_st_agu.sv` line 142 of its sources);
- the direct proof of the routed netlist against the RTL stays undecided; the two-step proof stands in;
- `crossing_bounds` leaves out `bus_err` after a write response, which the memory model never gives, and
  engine changes with no port event at a fixed latency (a slot freed by a command). It places three
  engine changes at their port events plus latencies of 4, 3 and 7 `clk` cycles, which must be measured
  again if that logic changes (`runs/crossing-bounds.rst`);
- the IR windows of the block and the grade come from the workload profiles of earlier layouts and were
  not drawn again.

Also noted and left as they are: the locked bench runs the grade's clock at 626 ps, because its 1 ps
time precision rounds the half period up (sign-off accepts it within 1%); the TAP test's
bad case runs the grade at 0.516 ns, 17% short of the period as 1.0's 0.55 ns is, since at 0.55 ns the
grade's netlist showed only synchronizer hits; the timing views leave out exceptions with `-through` or `-to`; MBIST
overwrites a tile that is already running, so the host starts it only with the engine idle; a host must
discard slot commands prepared before `hresetn`, since `EPOCH` restarts at 0; in release 1.0 a capture of
`MBIST_STATUS` in the `tck` cycle where `done` arrives can show `done` before `pass` and the fail bits, so
1.0's host reads the word once more (ECO 1 removes this in 1.1); the TAP is driven with `test_mode` low,
since test mode opens the clock gates of its shift registers; the TAP and MBIST logic sit near the die's centre, not at the south edge that the plan's TAP region names;
the flow runs without the AXI register band ended at +1.8 ps and at -42.3 ps for netlists that differ in a
few gates, where the band held the port's registers steady (`runs/flow-17-mended-layout.rst`).
