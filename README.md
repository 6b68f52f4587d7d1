# Cazorla-PTS: PCIe tunnel scheduler

`pts` is the PCIe tunnel scheduler of a USB4 v2 dock controller. In the
120/40 Gb/s asymmetric mode it owns the 40 Gb/s return direction of one
port: it takes 256-bit PCIe flit beats from the PCIe adapter, keeps every
flit in a banked SRAM queue buffer until the far end acknowledges it,
replays by go-back-N on timeout, coalesces owed acknowledgments per hop, and
sends 128-bit words to the PHY, interleaved with isochronous display packets
by a calendar and deficit round robin. It is SystemVerilog taken to ASAP7 at
937.5 MHz by our own Yosys and OpenROAD flow, one flat level of about 51,000
placed instances and 23 SRAM macros (BANK_COUNT 5).

![Routed design, run 12](runs/pts_routed.png)

Release 1.0 is commit 8916029 (run 12). On a clean checkout of that commit,
`make signoff` built the block to a routed, ECO-repaired and filled
database, its GDS and hand-off views, and `signoff run signoff/pts.toml`
ended in SIGNOFF PASS in the func and shift modes at SS, TT and FF, then
again with `--release`. All ten of the project's own checks passed and
`make handoff` wrote the package. The release note
([doc/release.rst](doc/release.rst)) gives the package's manifest and the
known limits, and the integration notes
([doc/integration.rst](doc/integration.rst)) tell chip integration how to
use the block. SRAM timing, power and IR figures rest on the kit's
typical-only macro views and are estimates.

## Targets and results

Every figure is from run 12, a clean checkout of commit 8916029.

| target | specification | measured | source |
|---|---|---|---|
| setup, func mode, SS / TT / FF, 5% OCV, extracted | met | +24.6 / +237.3 / +292.3 ps | run 12 signoff |
| hold, func mode, SS / TT / FF | met | +27.8 / +16.9 / +10.0 ps | run 12 signoff |
| setup and hold, shift mode at 100 MHz | met | +5172 ps setup at SS, +10.0 ps hold at FF | run 12 signoff |
| slew, capacitance, port buffers | Liberty and SDC limits | met | run 12 signoff |
| PHY words per 1000 clk_tx cycles | 1000 | 1000 | run 12 signoff |
| ingress beats per 1000 clk_pcie cycles | 1000 | 1000 | run 12 signoff |
| testbench runs, RTL and gate level | all pass | all 18 bench items on RTL, 24 of 24 gate level | run 12 signoff |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 in control | run 12 signoff |
| line and branch coverage | 90% | 99.6% and 98.8% | run 12 signoff |
| die area | at most 42,926 um2 | 42,925 um2 (242.352 x 177.120 um) | run 12 signoff |
| placed instances | about 50,000 | 51,122 (6,866 taps) at placement; 47,804 logic cells routed after the ECO | run 12 flow |
| starting utilization, outline | 53% at 1.4:1 | 52.4%, core 233.7 x 168.5 um (1.387:1); 56.8% routed | run 12 own checks |
| pins | 557 on the south edge in the frozen order | 557, order checked in the placed design and in every view | run 12 own checks and handoff |
| SLVT share | at most 25% of cells | 1.13% | run 12 own checks |
| insertion delay at SS | at most 350 ps | clk_core 280.4, clk_tx 243.4, clk_pcie 180.5, clk_rx 138.7 ps | run 12 own checks |
| skew, unscheduled flops and clk_core/clk_tx boundary | at most 80 ps | 63.2 ps worst domain at SS, 41.2 ps boundary at FF | run 12 own checks |
| scheduled offsets, SS and FF | within 20 ps | SRAM mean -75.7 ps against -75 at SS, worst pin 14.8 ps off; -54.8 against -50.8 at FF; merge, grant, deficit within 9.7 ps | run 12 own checks |
| hold-buffer area | under 10% | 3.07% (2,964 buffers) | run 12 own checks |
| scan shift through all 16 chains | passes | 9,125 flops in order | run 12 own checks |
| no control output unknown after reset | passes | RTL and routed netlist | run 12 own checks |
| static IR drop at SS | at most 3% per rail | 1.44% (9.1 mV) | run 12 signoff |
| DRC, LVS | no error beyond a stock block's | pass, pass | run 12 signoff |
| routing | no marker | no marker | run 12 signoff |
| power at the workload | none set | 140.6 mW at SS, 125.6 mW of it in the macros | run 12 signoff |

Worst func-mode paths by class on the signed-off database
(`scripts/report_path_classes.tcl`), setup at SS: into the SRAMs +24.6 ps
(ack unit to the replay macro's address), grant +35.6 ps, out of the merge
stage +300.2 ps, into it +338.7 ps, deficit counters +366.3 ps, from the
SRAMs +438.9 ps. Hold at FF: worst +10.0 ps (a scan-path SI), deficit
+10.1 ps, into the SRAMs +11.1 ps. Before the ECO stage these were +14.7,
+35.7, +300.1, +338.9, +366.4 and +438.9 ps at SS, and +3.2, +8.1 and
+6.1 ps at FF (run 11 record).

## What is closed and what is open

Closed in this release:

- A build repeats. Runs 8 and 9 first differed in the mirroring pass after
  detailed placement, whose result depended on thread scheduling. It now
  runs on one thread, and run 12 rebuilt run 9's databases exactly through
  detailed routing; run 10 repeated the clock tree, global route and
  detailed route of run 9 with identical databases and DEF
  (run 10 record).
- The ECO stage inserts and resizes cells on the routed database from
  extracted parasitics and routes only what changed. Run 7's failures came
  from extracting in the routing session, which drops the router's patches
  (run 11 record). In run 12 it added 195 cells, resized 5 and routed
  396 nets again, and took setup at SS from +14.7 to +24.6 ps and hold at
  FF from +3.2 to +10.0 ps.
- All 30 drawn mutants are caught. The event FIFO's read-side clear
  (mutant 7) shows when clk_core stops while a reset is low, and the
  CALENDAR_LO clock gate on an inverted clock (mutant 19) shows in the
  cycle at which a calendar write takes effect. The calendar test also
  writes QUEUE_QUANTUM 15 and 1 for the first-visit round, and fails on a
  design that does not raise them to 16 (`make -f tb/bench.mk tb-selftest`).
- The outline is in the locked limits as a die-area goal.

Open, with their causes (details in the release note):

- SRAM timing, power and IR drop rest on the kit's typical-only fakeram
  views, and the fakeram GDS cells are empty. The chip must merge real
  SRAM layout.
- The LEF blocks M1 to M9 over the whole outline, so the chip routes
  nothing over the block. The Liberty views cover func mode only and carry
  no power data.
- Stopping clk_rx alone while rst_rx_n is low cannot show mutant 7: the
  read side always sees its own reset flag at least one clk_core edge
  before the write side's, and the state at reopening is the same. The
  mutant is caught only with clk_core stopped.
- The scan shift simulation has no delays beyond 10 ps at each flop, so it
  shows chain order and connection only. Shift timing is the signoff
  command's shift mode.
- The testbench does not apply resets that overlap and release at
  different times.
- Builds were shown to repeat at `THREADS=8` only. No other thread count
  was tried, and a router run at another count is not expected to give the
  same wires.

The runs and their records are in [runs/runs.rst](runs/runs.rst).
`runs/signoff.csv` holds the main figures of run 12, written by a
`--record` run, and the next whole run is compared against it.

## RTL freeze

The RTL is frozen as of commit 3c3764b (BANK_COUNT 5). An RTL change from
here on needs a reason from a report, a review or a failing test, named in
its commit. One change was made after freeze:

| commit | change | reason |
|---|---|---|
| 4811a7e | a QUEUE_QUANTUM written below 16 is used as 16, and reads back as written | the calendar test with quanta 0 and 1 failed: "queue 2 sent 0 flits of 147, QUEUE_QUANTUM 0 acts as 16 and gives 6" |

## Building and testing

The test command, which `.ci/run` runs on a clean checkout:

    $ make ci

It runs `signoff run signoff/pts.toml --only lock,design,bench,mutants,coverage`
beside the flow through detailed placement, then the flow's own bad-input
checks, `signoff run --early` on the placed database, and
`scripts/check_floorplan.tcl` with its bad inputs. It took 5.5 minutes on a
clean checkout of 8916029.

The release, outside CI, on a clean checkout:

    make signoff THREADS=8 SIGNOFF_JOBS=8
    make signoff-command SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release
    make handoff
    signoff run signoff/pts.toml -j 8 --record --out build/signoff/record

The signoff command writes the record only in a run of its own, never in
a release run.

`make signoff` builds every stage through the ECO (one database a stage
under `build/pts/`), the GDS and hand-off views (`make views`), runs the
signoff command into `build/signoff/pts/`, and then the project's own
checks: `check-floorplan`, `check-clocks`, `scan-shift`, `four-state` and
`four-state-netlist`, each with its bad-input target. In run 12 it took 87
minutes: 64 for the stages and views (32 in detailed routing, 22.5 GB, and
20 in the ECO stage), about 13 for the signoff command on 8 cores and about
10 for the own checks. `make handoff` collects the views of the database
that the last sign-off run judged into `build/handoff/pts/` with a
manifest, and stops unless that run passed. `make handoff-selftest` and
`make -f tb/bench.mk tb-selftest` show the port, read-back and bench checks
failing on their bad inputs in `tests/cases/`.

Other targets: `make place`, `make cts`, `make route_global`,
`make route_detail`, `make final`, `make eco`, `make gds`,
`make check-clocks` (`CLOCK_CHECK_ODB` and `CLOCK_CHECK_SPEF` pick the
database), `make model` (the Murphi protocol models, outside CI), and
`make -f tb/bench.mk tb-all` for quick bench runs.

## Tools

The project needs these installed tools and does not install them:

- `signoff`, the project's sign-off command. Only its SIGNOFF PASS signs the
  design off.
- Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout with
  its Python module, and the ASAP7 platform of OpenROAD-flow-scripts in
  `$FLOW_HOME/platforms/asap7`, whose cell Verilog models the scan shift and
  four-state simulations use.
- `rumur` (Debian package) for `make model` only.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file |
| models/ | behavioural models of the three SRAM macros |
| tb/ | reference model and self-checking testbench |
| protocol/ | Murphi models of the link protocol and the deferred-ack pipeline |
| sdc/ | constraints for the func and shift modes |
| flow/, floorplan/, scripts/ | the flow, one script per stage, the hand-off package and the project's own checks |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | specification, interface, units, protocol models, implementation, integration notes, design review, release note |
| runs/ | run table and records |
| tests/cases/ | bad inputs that the project's own checks must reject |
