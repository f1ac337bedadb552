# Sastamala-MXU

Sastamala-MXU is a restartable INT8 matrix engine for ASAP7 at 1.5 GHz. It takes tile descriptors, loads
activations and weights over a 256-bit AXI4 port through a prefetching 4-way, 512-entry TLB, multiplies them
in a weight-stationary 8x8 array with INT32 accumulation, and stores the result. A translation fault stops
the tile at a k-block boundary and saves its accumulators, so the host can reissue or abort it. The block
is one flat level, `mxu`, with 22 SRAM macros.

![routed layout](doc/layout.png)

The design is **not signed off**. The figures below come from the runs named in each row; the items still
open are listed at the end and in `signoff/pending`. The design is flat, so its timing is the flat timing.

RTL freeze is declared at commit 10777b0. Later RTL changes need a reason from a report, a review or a
failing test. One change has followed: the TLB holds `inv_busy` until the stale walks have answered, as the
interface states (commit ef9cfac), after a bench check of the second design review failed on the frozen
RTL. At 62% starting utilization and 1.3:1 that netlist (85,653 synthesized cells, 26,621 registers) gives a
core of 227.664 x 175.230 um (39,893.6 um2) and a die of 229.824 x 177.390 um (40,768.5 um2).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| sustained MAC utilization, 4 tiles of 128 x 256 | at least 95% | 96.74% | bench `test=workload`, sign-off run `final-05`, commit ef9cfac RTL |
| bench on the RTL, coverage, mutants | every run, 90%, 26 of 30 and 14 of 20 | 12 of 12 runs, coverage passed, mutants passed (26 of 30 and 17 of 20 caught, the survivors listed in the run) | sign-off run `final-05` |
| review cases against faulted RTL | every fault caught by its test | 14 faults, 20 of 20 runs as required | `make bench-faults`, `runs/bench-faults.rst` |
| setup at SS, 0.63 V, 100 C, 5% OCV, 20 ps uncertainty | no negative slack | -5.7 ps on 3 of 54,527 endpoints at SS (TNS -7.3 ps), `m_axi_wready` into the write slots; shift mode met | sign-off run `final-05` on flow run `eco-05` |
| hold at FF and SS, 8 ps uncertainty | no negative slack | +3.8 ps, worst of both modes and corners | sign-off run `final-05` |
| router violations, opens, shorts | none | 0 router violations, no open or short, DRC and LVS passed | sign-off run `final-05` |
| static IR drop at workload power (3% at 1.25 times) | at most 2.4% a rail | VDD 1.42%, VSS 1.30% in the profiled window (step 14, 9,581 to 10,263 ns) | sign-off run `final-05` |
| IR window | chosen from a power profile by time window and 50 um tile | the 1,024-cycle step with the hottest tile (9.70 mW, 17.7% over its mean); `doc/ir_profile.png`, `doc/ir_profile.csv` | `make ir-profile` on the routed netlist of flow run `flow-10` (not profiled again on `eco-05`) |
| clock gating | at least 95% of flops | 99.42% of 26,621 | own check, `runs/targets-eco05.rst` |
| SLVT cells | at most 35% | 15.68% of 112,152 | own check, `runs/targets-eco05.rst` |
| idle standard-cell power | at most 15% of full load | 10.16% | own check on the routed netlist, `runs/targets-eco05.rst` |
| frozen with save and next loads | at most 45% of full load | 38.71% (131-cycle save window) | own check, `runs/targets-eco05.rst` |
| memory enables | none idle, none unused at full load | 0 idle, 0 unused of 101,592 | own check on the RTL, `runs/targets-eco05.rst` |
| scan | every chain shifts on the netlist | 17 of 17 | own check, `runs/targets-eco05.rst` |
| MBIST and TAP on the final netlist | pass | bench `tap` passes on the routed netlist | own check, `runs/targets-eco05.rst` |
| starting utilization, outline | 62%, about 1.3:1 | 61.95%, core 227.664 x 175.230 um (1.30:1) | flow run `eco-05`, commit ef9cfac RTL |

The own checks ran on the routed layout of flow run `eco-05` (flow of commit 38c7f5a, RTL of ef9cfac), the
same layout as sign-off run `final-05`. Power figures rest on typical-only SRAM views and are estimates.

## Use

    make ci          # the checks that CI runs: bench, mutants, review-case faults, flow, constraints, equivalence
    make final       # the flow from RTL to GDS in build/flow/mxu
    make handoff     # GDS, LEF, Liberty per corner, netlist, SPEF and SDC in build/flow/mxu/handoff
    make signoff     # the whole sign-off on a fresh layout, then the project's own target checks
    make model       # the two Murphi protocol models (outside CI; Debian package rumur)
    make bench-faults # each review case's test against a copy of the RTL with the fault that brings it back

`make ci` is the test command; `.ci/run` installs what it uses and calls it.

The project needs the `signoff` command, which is the sign-off: only SIGNOFF PASS signs the design off.
Synthesis, placement and routing, simulation and equivalence checking run on the tools named in
`tools/README.rst`, with their versions and the step that each one runs. Pictures, the GDS merge and the
sign-off's own checks use open tools.

## Repository

| folder | content |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/`, `tests/` | the self-checking testbench and the project's own check harnesses; `tests/cases/` holds generated test inputs |
| `model/` | the reference model, its case generator and the Murphi models |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/`, `tools/` | the flow, one script a stage, and the tool-specific include and synthesis script |
| `checks/` | the project's own checks: floorplan and scan, clock report, route summary, cells, scan shift, four-state reset, memory enables, power ratios, TAP on the netlist |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification (`plan.rst`), interface, integration notes, design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Closed and open

Closed:

- the RTL of every unit at N = 8, and the self-checking bench of twelve runs, passing on the RTL and, in
  the sign-off's gate simulation, on the synthesized and routed netlists;
- mutants and coverage, and the review cases against faulted copies of the RTL, all part of `make ci`;
- the specification, interface, integration notes and review table in `doc/`, with the second review's six
  cases each shown by a directed test, and the two protocol models, whose counterexamples are the
  `review_cases` run;
- the flow from RTL to GDS with scan chains, clock tree with the macros' early branch, routing with no
  router violation, an ECO stage, GDS and the hand-off views;
- in sign-off run `final-05`: lock, design, bench, coverage, mutants, gate simulation, size, equivalence, the RTL check, structure, crossings, placement, macros, grid, routing, DRC, LVS, corners, parasitics, clocks, electrical rules, constraints, exceptions, power and the static IR drop (27 checks passed);
- the project's own target checks: clock gating, SLVT share, utilization, scan shift, four-state reset,
  memory enables, idle and frozen power, MBIST and TAP on the netlist.

Open (each row of `signoff/pending` gives its figure):

- setup at SS misses by 5.7 ps on 3 endpoints (`m_axi_wready` into `u_axi.u_w_slots.select`) in
  `final-05`. The RTL change after the freeze gave a new placement, and the input buffers that the
  electrical check needs cost the last picoseconds (`runs/eco-04.rst`);
- the routed netlist's equivalence proof against the RTL is undecided; the synthesized netlist is proved
  equal to the RTL and sign-off proves the routed netlist equal to the synthesized one;
- the array region's density was 64.4% against the plan's 60% in flow run `flow-10`, because the cells are
  larger than the plan assumed, and was not measured again;
- the hclk scan chain cannot be balanced with the 16 clk chains without a chain changing clock;
- the flow times output ports against the reference register's early arrival and sign-off against its
  late one, about 45 ps apart at SS, so the flow's own worst slack lies on AXI outputs that sign-off
  passes; the ECO stage works around it;
- SIGNOFF PASS has not been reached: `final-05` ended SIGNOFF FAIL, with setup open and its `record` check failed, because `runs/signoff.csv` still holds the figures of an earlier layout and ten bench figures are not in it (sign-off's `--record` writes them, which needs another whole run)

Also noted and left as they are: the timing views leave out exceptions with `-through` or `-to`; MBIST
overwrites a tile that is already running, so the host starts it only with the engine idle; a host must
discard slot commands prepared before `hresetn`, since `EPOCH` restarts at 0.
