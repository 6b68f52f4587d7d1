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

![Routed design, run 9](runs/pts_routed.png)

The design is **signed off**: `make signoff`, run on a clean checkout of
d08c10d (run 9), built it to a routed and filled database, its GDS and
hand-off views, and `signoff run signoff/pts.toml` ended in SIGNOFF PASS
(28 checks passed, 6 not applicable) in the func and shift modes at SS, TT
and FF. One own bad-input check failed there on its own pattern. With that
fixed (8bb17d7), `make signoff` ran again in the same build folder, found
every stage up to date, and passed the signoff command and all ten own
checks. SRAM timing, power and IR figures rest on the kit's typical-only
macro views and are estimates.

## RTL freeze

The RTL is frozen as of commit 3c3764b (BANK_COUNT 5): 22 modules,
40,556 cells after synthesis. At 53% utilization and 1.4:1 it gives a die of
242.352 x 177.120 um and a core of 233.712 x 168.480 um (1.387:1), with
a 222.588 um macro row. An RTL change from here on needs a reason from a
report, a review or a failing test, named in its commit.

Changes after freeze:

| commit | change | reason |
|---|---|---|
| 4811a7e | a QUEUE_QUANTUM written below 16 is used as 16, and reads back as written | the calendar test with quanta 0 and 1 failed: "queue 2 sent 0 flits of 147, QUEUE_QUANTUM 0 acts as 16 and gives 6" |

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| setup, func mode, SS / TT / FF, 5% OCV, extracted | met | +14.7 / +237.2 / +292.4 ps | run 9 signoff, d08c10d |
| hold, func mode, SS / TT / FF | met | +25.6 / +14.2 / +3.2 ps | run 9 signoff, d08c10d |
| setup and hold, shift mode at 100 MHz | met | +5172 ps setup at SS, +3.2 ps hold at FF | run 9 signoff, d08c10d |
| slew, capacitance, port buffers | Liberty and SDC limits | met | run 9 signoff, d08c10d |
| PHY words per 1000 clk_tx cycles | 1000 | 1000 | run 9 signoff, d08c10d |
| ingress beats per 1000 clk_pcie cycles | 1000 | 1000 | run 9 signoff, d08c10d |
| testbench runs, RTL and gate level | all pass | 12 of 12 on RTL, 24 of 24 gate level | run 9 signoff, d08c10d |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30 (93.3%), 20 of 20 in control | run 9 signoff, d08c10d |
| line and branch coverage | 90% | 99.6% and 98.8% | run 9 signoff, d08c10d |
| placed instances | about 50,000 | 51,122 (6,866 taps) at placement; 47,609 logic cells routed | run 9, d08c10d |
| starting utilization, outline | 53% at 1.4:1 | 52.4%, core 233.7 x 168.5 um (1.387:1); 56.2% routed | run 9 own checks, d08c10d |
| pins | 557 on the south edge in the frozen order | 557, order checked | run 9 own checks, d08c10d |
| SLVT share | at most 25% of cells | 1.13% | run 9 own checks, d08c10d |
| insertion delay at SS | at most 350 ps | clk_core 280.2, clk_tx 243.3, clk_pcie 180.4, clk_rx 138.6 ps | run 9 own checks, d08c10d |
| skew, unscheduled flops and clk_core/clk_tx boundary | at most 80 ps | 63.4 ps worst domain at SS, 41.3 ps boundary at FF | run 9 own checks, d08c10d |
| scheduled offsets, SS and FF | within 20 ps | SRAM mean -75.5 ps against -75 at SS, worst pin 15.0 ps off; -54.7 against -50.8 at FF; merge, grant, deficit within 9.8 ps | run 9 own checks, d08c10d |
| hold-buffer area | under 10% | 2.88% | run 9 own checks, d08c10d |
| scan shift through all 16 chains | passes | 9,125 flops in order | run 9 own checks, d08c10d |
| no control output unknown after reset | passes | RTL and routed netlist | run 9 own checks, d08c10d |
| static IR drop at SS | at most 3% per rail | 1.44% (9.1 mV) | run 9 signoff, d08c10d |
| DRC, LVS | no error beyond a stock block's | pass, pass | run 9 signoff, d08c10d |
| routing | no marker | no marker | run 9 signoff, d08c10d |
| power at the workload | none set | 140.6 mW at TT, 125.6 mW of it in the macros | run 9 signoff, d08c10d |

Worst paths by class in run 9, func mode, read from the sign-off database:
setup at SS into the SRAMs +14.7 ps (ack unit to the replay macro's
address), grant +40.1 ps (round-robin pointer to grant_taken), merge
+342.8 ps, deficit +366.4 ps (a queue quantum register to its deficit
counter), SRAM read through the bank mux +678.1 ps; hold at FF into the
SRAMs +6.1 ps, worst of all +3.2 ps (a scan-path SI).

SRAM timing, power and area rest on the kit's typical-only macro views, so
those figures are estimates. Two mutants survive: the read side of the event
FIFO clearing without waiting for the write side (async_fifo.sv line 123),
which shows only with reset pulses shorter than the 64 ns minimum, and the
clock of the CALENDAR_LO clock gate inverted, which moves the load by half a
cycle and is not visible at the ports in RTL simulation.

Known weaknesses:

- The calendar test catches a QUEUE_QUANTUM of 0 or 1 that is not raised
  to the minimum of 16, but not one of 15, which loses less than one flit in
  its window. It writes no low quantum to the first-visit phase.
- The scan shift simulation has no delays beyond 10 ps at each flop, so it
  shows chain order and connection only. Shift timing is the signoff
  command's shift mode.
- An ECO stage that rerouted changed nets on the routed database failed
  twice in detailed routing (run 7 record), and the cause was not found.
  The timing and port fixes were moved into global routing, and the ECO
  stage now only swaps slew drivers to their SLVT twins, which needs no new
  wires. A late fix that needs new cells therefore costs a new detailed
  routing.
- Detailed routing does not repeat exactly: runs 8 and 9 had the same
  global route but ended 112 um of wire apart, with the worst func-mode
  slacks within 1.1 ps.
- Setup at SS into the replay macro's address has 14.7 ps of slack, and
  hold at FF into the queue macros' write data 6.1 ps. Both rest on the
  typical-only SRAM views.

The runs and their records are in [runs/runs.rst](runs/runs.rst).
`runs/signoff.csv` holds the main figures of run 9 and is written by
`signoff run signoff/pts.toml --record`, which the next whole run is
compared against.

## Building and testing

The test command, which `.ci/run` runs on a clean checkout:

    $ make ci

It runs `signoff run signoff/pts.toml --only lock,design,bench,mutants,coverage`
beside the flow through detailed placement, then the flow's own bad-input
checks, `signoff run --early` on the placed database, and
`scripts/check_floorplan.tcl` with its bad inputs. It took 10 minutes on a
clean checkout of d08c10d.

The whole sign-off, outside CI:

    $ make signoff

It builds every stage through the ECO (`make eco`, one database a stage under
`build/pts/`, `THREADS=8`), the GDS and hand-off views (`make views`:
GDS, LEF, Liberty at SS, TT and FF, plain and supply netlists, SPEF, and the
func and shift SDC), runs the signoff command into `build/signoff/pts/`,
and then the project's own checks: `check-floorplan`, `check-clocks`,
`scan-shift`, `four-state` and `four-state-netlist`, each with its bad-input
target. The last lines give the verdict of each part. On a clean checkout
(run 8) the whole target took 91 minutes: 52 for the stages and views, 38
of them in detailed routing (22 GB), 29 for the signoff command on 4 cores
and 11 for the own checks. `SIGNOFF_JOBS` sets the signoff command's cores
and `SIGNOFF_FLAGS=--record` adds the run to `runs/signoff.csv`.

Other targets: `make place`, `make cts`, `make route_global`,
`make route_detail`, `make final`, `make gds`, `make check-clocks`
(`CLOCK_CHECK_ODB` and `CLOCK_CHECK_SPEF` pick the database),
`make model` (the Murphi protocol models, outside CI), and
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
| flow/, floorplan/, scripts/ | the flow, one script per stage, and the project's own checks |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | specification, interface, units, protocol models, implementation, design review |
| runs/ | run table and records |
| tests/cases/ | bad inputs that the project's own checks must reject |
