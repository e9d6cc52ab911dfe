# Ootype-MSCH

Ootype-MSCH is the scheduler front end of one 32-bit LPDDR5X-7200 channel in a video SoC. Four initiators (decoder,
display, GPU, CPU cluster) send it 2-D block requests on the 800 MHz fabric clock. The block cuts them into 64-byte
bursts, queues them per port and issues one DRAM command per 900 MHz memory-clock cycle to the controller's timing
engine, between ports by QoS class, then page hits, then age, each port offering its own bursts in arrival order. Write data waits in a shared write buffer and read data returns through
a reorder buffer per port. It is built flat in ASAP7 as one level, `msch`, with 21 SRAM macros.

![The routed layout of run route-17](runs/route-17/layout-small.png)

The routed and filled layout of run route-17 (flow of b204a58) after its two ECO rounds: the reorder buffers' register
files in a row under the initiator ports at the north edge, the write buffer's at the south edge, and the clock ports
at mid-south and mid-north. The picture is the final database drawn by flow/picture.tcl and scaled to 550 pixels.

## Targets and results

**Release 1.0 is commit 1afc533** (design and flow of 8a32300, run route-14, runs/route-14). On route-14's final
database `signoff run --release` gives SIGNOFF PASS (29 checks passed), and the whole `make signoff` run gave every
check passed but `clocks`, which failed only on a pending row with nothing left under it, since removed. The design
is **not signed off for clock insertion** (455.8 to 522.4 ps against 350 in every domain), which three attempts
missed and which stays in `signoff/pending`. Timing is at SS with 5% derates and the specification's uncertainties.

Since release 1.0 the RTL has five repairs and one change of the queue's pick, each with its bench case (commits
ffeff4f, d96a22c, ae8f6f1 and 7f0003a, cases 4af47a1, 46a8831 and 204a9d8): write data under a change of `t_wdata`,
the wait after an `mclk` reset, `fclk` resets shorter than an `mclk` period, register writes made while a data
domain is in reset, mixed-class page-hit throughput, and the round-robin order of ports whose bursts tie. The bench
also checks the QOS register's class force at the ports (e7945bf, no RTL change). The RTL's layout
is run route-17 (b204a58, `make signoff` from a clean checkout, restarted once at the clock tree, runs/route-17), which also puts repeaters
on the clock tree's wires over 100 um. The ECO met setup, hold and the clock slew at TT after two rounds, and **the
whole sign-off run on its final database gives SIGNOFF PASS (27 checks passed)**, with setup +5.5 ps at func SS
(mclk) and hold +5.0 ps (func and shift FF); `signoff run --release` on it gives SIGNOFF PASS (28 checks). Clock skew is met in every domain (62.87 ps at worst). As on release 1.0,
the design is **not signed off for clock insertion** (435.1 to 517.8 ps against 350, each domain below release
1.0's), which stands in `signoff/pending`. Its netlist is 2.7% larger than release 1.0's, so it fills 53.0% of the
frozen core at the floorplan. The figures below are route-17's unless they name route-14, which is release 1.0's
layout.

| target | specification | measured | run, commit |
|---|---|---|---|
| page-hit read throughput, two ports | at most 200 cycles per 100 bursts | 200; also 200 with classes mixed within each port, read data in order after 24 and after 80 cycles | bench `test=workload` and `test=starve`, whole sign-off run on route-17, b204a58 |
| idle-channel page hit, queue entry to back end | at most 6 mclk cycles | 3 (7 from port acceptance) | bench `test=idle_hit`, whole sign-off run on route-17, b204a58 |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20; the survivor is proved to change no output (`make mutant-proof`) | whole sign-off run on route-17, b204a58; `signoff run --only` at e7945bf |
| bench coverage | 90% of lines and branches | 99.66% of lines, 99.24% of branches | whole sign-off run on route-17, b204a58; `signoff run --only` at e7945bf |
| setup, both modes | met at SS and FF | route-17, whole sign-off run: met in every mode and corner, func SS +5.5 ps (mclk) and +10.4 ps (fclk); route-14 +15.8 and +19.5 ps | `make signoff` on route-17, b204a58; route-14, 8a32300 |
| hold, both modes | met at FF | route-17: met in every mode and corner, +5.0 ps at func and shift FF; route-14 +5.2 ps at FF | `make signoff` on route-17, b204a58; route-14, 8a32300 |
| clock skew per domain | at most 80 ps | route-17, routed and extracted: mclk 62.87, fclk 42.5, rclk 6.13, tclk 62.87 ps over the three trees; route-14: 54.49, 51.31, 18.34, 58.82 ps | `make targets` on route-17, b204a58; route-14, 8a32300 |
| clock insertion per domain | at most 350 ps | route-17, routed and extracted: mclk 476.91, fclk 469.0, rclk 435.14, tclk 517.75 ps; route-14: 479.61, 479.38, 455.8, 522.44 ps; missed, not signed off, see `signoff/pending` | `make targets` on route-17, b204a58; route-14, 8a32300 |
| hold buffers | within 10% of standard-cell area | route-17 final: 6.16% (12,602; 368 of them from the ECO); route-14 5.47% | `make targets`, `make hold-summary` on route-17, b204a58 |
| SLVT share | at most 32% of cells | route-17 final: 12.05% of cells, 11.51% of area; route-14 11.15% of cells | `make targets` on route-17, b204a58 |
| utilization at floorplan | 52% | route-17: 53.0% in the floorplan's count, 53.16% at the start of placement by the targets script (within its 2-point tolerance), 58.04% in the final database; route-14 52.19% at the start of placement | `make targets` on route-17, b204a58; route-14, 8a32300 |
| die area, core aspect | at most 36,400 um2, 1.58 to 1.62 (frozen outline) | 36,381.2 um2, 1.5971 | `make targets` on route-17, b204a58 |
| cells | about 50,000 (estimate); the limits plan 100,000 | 113,370 logic cells in route-17's final database (route-14 109,404) | `make targets` on route-17, b204a58 |
| global-route overflow | none | none in any run (route-17 38.37% usage); route-13's ECO rounds routed 1,188, 367 and 105 nets again without violations; route-09 37.60% usage, route-07 37.78%, route-08 37.62%, route-05 37.6%; route-05's detailed route ended without violations after eight passes (2 h 58 min on 12 threads) | route-05, route-07 to route-09 |
| idle standard-cell power | at most 15% of full load | route-17 final database: 13.97%; route-14 13.50% | `make idle-power` on route-17, b204a58 |
| whole sign-off, both modes, SS TT FF | SIGNOFF PASS | route-17: `make signoff` SIGNOFF PASS, 27 checks passed, port skew at mclk registers 31.5 ps against 55.6; route-14: `signoff run --release` SIGNOFF PASS, 29 checks passed (1afc533) | `make signoff` on route-17, b204a58; `signoff run --release` on route-14 |

The design is one flat level, so flat timing across a hierarchy does not apply. The flow takes the kit's two-clock
register files as given; their views are typical only, so figures on paths into and out of them rest on that view
with a 10% derate and are estimates.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command that `.ci/run` calls: lock, design, bench, mutants and coverage on the RTL (`signoff run --only`), in the background beside synthesis and a legalized global placement with scan chains, the floorplan and scan check and `signoff run --early` on that placement, then the bench's own fault cases, the bench on the listed one-line RTL changes (`make bench-mutants`) and its self-test; it ends on a line `ci: N passed, N failed` |
| `make test` | the bench on the RTL, as sign-off runs it |
| `make place` | synthesis, scan flops and scan-enable tree, floorplan with the clock cluster at the centre, pins, power grid, placement and the sixteen scan chains |
| `make cts` | clock trees, then timing repair on the saved tree (`flow/cts_repair.tcl`) |
| `make global-route` | global routing, then slew, setup and hold repair with the router's parasitics and an incremental route (`flow/grt_repair.tcl`) |
| `make route`, `make eco`, `make final` | detailed routing with fill cells, a timing ECO on the routed database with extracted parasitics, in rounds until setup, hold and the clock slew at TT are met (`flow/eco.tcl`, `flow/eco_clock.tcl`; each round in an OpenROAD process of its own, `MSCH_ECO_FROM=N` resumes after a saved round, `MSCH_ECO=0` takes the routed database on unchanged), and the final report with the GDS |
| `make signoff` | everything above from a clean checkout (or from the results in `FLOW_WORK`), then the whole `signoff run --record` and, beside it, `make targets`, `make idle-power`, `make scan-flush` and `make reset-sim` on the final database and netlist; hours, outside CI. Each flow stage runs at a fixed thread count (`FLOW_CORES_*` in `flow/flow.mk`: 6 to placement, 4 for the tree, 10 for the global route, 12 for the detailed route and the ECO), since placement, the tree and the routers give another layout at another count; `NUM_CORES` sets the sign-off run's |
| `make targets` | outline and utilization, hold-buffer area, SLVT share, clock skew and insertion per domain, on `ODB` and `SPEF`, into the run record `RECORD` |
| `make idle-power` | gate-level workload run on `ODB`'s netlist (the `.v` beside it, or `NETLIST`), then idle and full-load power at SS with leakage and clock power apart |
| `make scan-flush` | a pattern through all sixteen chains of `NETLIST` in Icarus, and its self-test on a cut chain |
| `make reset-sim` | four-state reset simulation in Icarus on the RTL and on `NETLIST`: no control output unknown after reset |
| `make place-report`, `make floorplan-check` | utilization, Vt mix and worst slack at SS on the placed database; the floorplan and scan check |
| `make handoff` | the hand-off views of the final database into `build/handoff`: GDS, LEF abstract, func Liberty models at SS, TT and FF, netlist, sign-off's SPEF and both SDCs, each read back by the tool that consumes it (`doc/integration.rst`) |
| `make timing-summary RUN=...`, `make hold-summary RUN=...` | per-corner timing and hold-buffer summaries of a run's sign-off reports and database, into its record |
| `make mutant-proof` | the proof that the tracker's gate enable without its column timers changes no output, and its self-test (`tests/mutants/README.rst`; not run in CI) |
| `make bench-mutants`, `make bench-mutants-self-test` | the bench, as `make test` builds it, on each one-line RTL change of `tests/mutants/bench_mutants.txt` in a copy of the sources: each must fail its named run with the listed text; the self-test's change to a comment must be reported as surviving (in CI) |
| `make macro-check-self-test` | the register-file models' pin timing check on its bad case (in CI) |
| `make model` | the two Murphi protocol models (needs Debian's `rumur`; not run in CI) |

Tools the project needs: the `signoff` command (the project's sign-off; only its SIGNOFF PASS counts as signed off),
Yosys with `read_slang`, OpenROAD and the OpenROAD flow scripts in `$FLOW_HOME`, Verilator, Icarus Verilog, Python 3.11,
Tcl (`tclsh`) and, for `make model`, Rumur. `.ci/run` checks that they are present and installs the Debian packages it uses.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the behavioural models of the two register files |
| `tb/` | the self-checking testbench, written from the interface specification |
| `model/` | Murphi models of the message protocol and of the scheduling pipeline |
| `constraints/` | SDC for the `func` and `shift` modes and for the flow |
| `flow/` | ORFS configuration and the floorplan, pin, macro, power-grid, tap and scan scripts |
| `scripts/` | the project's own checks and the CI steps |
| `signoff/` | sign-off configuration, the locked limits and the list of open items |
| `doc/` | the specification (`plan.rst`), the port and register specification (`interface.rst`), the review table (`design_review.rst`) and the protocol models (`models.rst`) |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | inputs that the project's own checks are tested with |

## Status

RTL freeze: commit d8c8bdf. From there on an RTL change needs a reason from a report, a review or a failing test,
and coverage runs in CI (it has run there since a568ece). The repairs after release 1.0 (ffeff4f, d96a22c, ae8f6f1,
7f0003a) each have a bench case that fails on the RTL before them (4af47a1 and 204a9d8; 46a8831 adds cases for two
mutants that survived them). e7945bf adds the class-force case for a one-line fault that passed every test at
df24594: `msch_regs` without its load of the snapshot's fclk half, which `make bench-mutants` now shows caught.

Closed:
- the interface and the specification (`doc/`), the review table with R1 to R13 and S1 to S5, the Murphi models;
- the full-size RTL at `QUEUE_DEPTH` 8, with the fclk-reset window of the command FIFOs closed (the models' rule
  that a one-domain reset keeps the crossing registers) and the last changes that the first clock tree called for;
- the self-checking bench, passing all 12 runs, with mutants, coverage and its own fault cases in CI; of the two
  mutants that used to survive, the inverted macro write clock is caught by the register-file models' pin timing
  check, and the tracker's column-timer gate enable is proved to change no output (`make mutant-proof`);
- scan: sixteen chains stitched by placement with lockup latches at the two tree changes, checked in CI, and a flush
  simulation of a netlist (`make scan-flush`); scan_out is held low outside test mode;
- the outline, frozen at 235.44 x 147.42 um (die 36,381 um2) with the locked limits, and the pin order as a
  committed file (`flow/pin_order.csv`) that the flow places from and `make handoff` checks against;
- route-05's slow mclk branch: the flow clusters the small gated nets that the tree builder leaves unclustered
  (10.7 ps of clock slew at the two outlying registers on route-06's tree, against 347 ps routed on route-05);
- the far loads of the builder's H-tree: each load more than 60 um from its driver moves to the nearest driver of its
  level (route-06's global route had missed hold behind a leaf 118 um from its branch buffer, runs/cts-05), and a
  buffer or gate input still more than 100 um away gets repeaters every 50 um or less (route-16's skew miss of
  90.42 ps came from such a wire; route-17 has 16 repeaters on 8 wires and meets the skew in every domain);
- the project's own scripts for the targets that sign-off does not measure (`doc/targets.rst`), the four-state
  reset simulation, the estimate-gap measurement and the hand-off summaries, each with a bad case that it is seen
  to fail on;
- the hand-off views and their read-back (`make handoff`, built and read on route-17's final database in about 17
  minutes), the pin-order check against the final database (3,340 pins, 0 differences), and `doc/integration.rst`
  on route-17;
- on route-13's final database (route-14's agree), in the whole sign-off run: setup and hold in both modes at SS, TT and FF (worst
  +11.2 and +5.2 ps), electrical (worst slew 301.6 ps against 320), the port-register windows, drc on the sampled
  windows, lvs, routing, static IR drop (2.75% worst against 3%), and idle power by the project's script (13.50%).

- on route-14's final database: `signoff run --release` SIGNOFF PASS (release 1.0, 1afc533), including the clock
  slew at TT (48.3 ps against 60), fixed by the ECO's clock step that moved three far sinks of one leaf;
  hand-off views rebuilt and read back with the pin-order check (0 differences);
- route-17, the layout of the RTL with every repair after release 1.0: `make signoff` from a clean checkout ran to
  the end at b204a58, from the kept placement after one restart of the tree stage, and the whole sign-off run gave
  SIGNOFF PASS (27 checks), with clock skew met in every domain; `signoff run --release` on the same database
  gave SIGNOFF PASS (28 checks, the recorded figures included). Release 1.0 stays the last release.
  Route-17's ECO needed no listed clock leaf move. The move that route-16 needed stays in `flow/eco_clock.tcl`
  (`clock_leaf_moves`, empty now) and runs, with route-16's pair, at commit 5a5fc82.

Open (each with its figure in `signoff/pending`):
- the ECO runs each round in a process of its own: in route-16 a fourth round in the third round's session stopped
  on RSZ-0074 on a net that no round had changed, which the same round from the saved database did not; the state
  behind it was not traced;
- the ECO's setup repair skips buffer removal because of a resizer crash in route-16's third round (flow/eco.tcl);
- the repaired RTL fills 53.0% of the frozen core at the floorplan against the plan's 52% (release 1.0: 52.19%),
  because the mapper gives a 2.7% larger netlist for it (route-16); the mapper's area script fits 51.3% but misses
  mclk setup by 102.8 ps at placement;
- route-17's clock tree stage ran twice: the first start, with repeaters beyond 60 um, was stopped during its
  balance passes, and the stage was run again from the kept placement with the 100 um bound; `make signoff` then
  ran to the end without a stop, but a second clean rebuild has not been shown to repeat route-17's database;
- route-17 has less setup margin than release 1.0 (+5.5 and +10.4 ps at func SS against +15.8 and +19.5) and more
  hold buffers (6.16% against 5.47%), both within their targets; its idle power is 13.97% (release 1.0 13.50%);
- bench weaknesses: the mixed-class throughput case fails on the RTL before the repair only with read data after
  80 cycles (at 24 cycles that RTL gave 200 in the bench; the stall needs particular start offsets and clock phases);
  the bench's 3 us limit for the ports to open again after a short `fclk` reset is its own choice; the PRE that gives
  way to its own port's page hits is barely exercised (no case separates it from plain arrival order); the reset
  request's extra round trip against a stale echo is reasoned through but not reached on purpose in simulation;
  the round-robin case (`test_round_robin`) infers equal ages, starvation and common legality from acceptance times
  and timing margins rather than seeing them inside the block, covers three-port ties only twice, checks starved
  ties at one starvation limit and ACT ties without starvation, and has no ties between WRs or between PREs; it
  restores the refresh setting without clearing its enable, because the bench's DRAM model fails an ACT after a PREA
  whose REFAB was dropped when refresh was turned off, which the specification allows; the class-force case
  (`test_class_force`) checks five ties of page-hit RDs only (no WRs, no ACTs or PREs), changes QOS only while no
  burst of the tied ports is queued or being cut (never within a request), and rests on acceptance times for its
  equal ages as the round-robin case does;
- on release 1.0's RTL the P2 loop meets setup after the ECO's rounds (+15.8 ps at SS on route-14), but only there: the global route's
  repair left -11.0 ps and the routed, extracted design -45.12 ps before the ECO. On route-12 the estimate's layer
  values hold within 6% against the extraction, and the gap on the P2 paths (39.7 ps on average) lies in their nets'
  wire delay at equal capacitance (runs/route-12/estimate-gap.txt). Replicating the bank state at the queues in the
  RTL is not done;
- the ECO's hold on the tester's port paths rests on a 10 ps margin in its own session, set from route-12's measured
  7.75 ps between the flow's and sign-off's reference registers at FF (flow/eco.tcl), not on sign-off's own
  choice of register;
- clock insertion: 435.1 to 517.8 ps routed and extracted on route-17 (route-14: 455.8 to 522.4 ps) against 350,
  missed by three attempts and three more; the design is not signed off for it;
- the double-width clock rule: with it, the clock nets above the leaves overflowed M5 and M6 in route-06's global
  route, and it was taken off (runs/route-06);
- a zero-delay bench cannot show the crossing hazards; `tb/crossing.sh` makes one synchronizer late, outside CI.
