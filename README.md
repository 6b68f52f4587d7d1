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

![Placed design, run 3](runs/pts_placed.png)

The design is **not signed off**. The flow in CI ends at detailed placement.
A first clock-tree stage with the skew schedule and a global-routing stage
have run on a copy of the placed database (run 4) and still miss the limits
listed below; detailed routing, GDS and a whole sign-off run are not done.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| clk_core setup, placed, SS, 5% OCV, ideal clocks | within 5% of the period (-53 ps) | +65.7 ps worst path, no failing endpoint | run 3, 3c3764b |
| clk_tx, clk_pcie, clk_rx setup, placed | met | no failing endpoint | run 3, 3c3764b |
| PHY words per 1000 clk_tx cycles | 1000 | 1000 | bench workload, de7f8a2 |
| ingress beats per 1000 clk_pcie cycles | 1000 | 1000 | bench workload, de7f8a2 |
| testbench runs | all pass | 12 of 12 | `make ci` on a clean checkout, de7f8a2 |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | `make ci` on a clean checkout, de7f8a2 |
| line and branch coverage | 90% | 99.4% and 98.6% | `make ci` on a clean checkout, de7f8a2 |
| placed instances | about 50,000 | 51,149 (6,874 taps) | run 3, 3c3764b |
| starting utilization, outline | 53% at 1.4:1 | 52.4%, core 233.7 x 168.5 um (1.387:1) | run 3, 3c3764b |
| pins | 557 on the south edge in the frozen order | 557, order checked | run 3, 3c3764b |
| SLVT share | at most 25% of cells | 0% (placed) | run 3, 3c3764b |
| insertion delay at SS | at most 350 ps | clk_core 384.4 ps, clk_tx 350.3 ps (open); clk_pcie 261.7, clk_rx 181.2 | run 4, f96a28e |
| skew, unscheduled flops and clk_core/clk_tx boundary | at most 80 ps | 71.0 ps worst domain, 48.8 ps boundary | run 4, f96a28e |
| scheduled offsets | within 20 ps | one SRAM pin 23.6 ps off (open); other groups within 13.5 ps | run 4, f96a28e |
| hold-buffer area | under 10% | 3.01% | run 4, f96a28e |
| setup and FF hold after global route | met | -31.1 ps setup on 7 endpoints, -8.9 ps FF hold (open) | run 4, f96a28e |
| detailed routing, DRC, LVS, static IR drop (3%) | met | not run yet | open |

SRAM timing and area rest on the kit's typical-only macro views, so those
figures are estimates. Two mutants survive: the read side of the event FIFO
clearing without waiting for the write side (async_fifo.sv line 123), which
shows only with reset pulses shorter than the 64 ns minimum, and the clock of
the CALENDAR_LO clock gate inverted, which moves the load by half a cycle
and is not visible at the ports in RTL simulation. The runs and their records are in
[runs/runs.rst](runs/runs.rst).

## Building and testing

The test command, which `.ci/run` runs on a clean checkout:

    $ make ci

It runs `signoff run signoff/pts.toml --only lock,design,bench,mutants,coverage`
beside the flow through detailed placement, then the flow's own bad-input
checks, `signoff run --early` on the placed database, and
`scripts/check_floorplan.tcl` with its bad inputs. It took 10 minutes on a clean checkout of de7f8a2.

Other targets: `make place` (synthesis to detailed placement, one checkpoint
per stage under `build/pts/`, `THREADS=8`), `make cts`, `make route_global`,
`make check-clocks`, `make synth`, `make floorplan`,
`make check-floorplan`, `make model` (the Murphi protocol models, outside
CI), and `make -f tb/bench.mk tb-all` for quick bench runs.

## Tools

The project needs these installed tools and does not install them:

- `signoff`, the project's sign-off command. Only its SIGNOFF PASS signs the
  design off.
- Yosys with read_slang, OpenROAD, Verilator, and the ASAP7 platform of
  OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.
- `rumur` (Debian package) for `make model` only.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file |
| models/ | behavioural models of the three SRAM macros |
| tb/ | reference model and self-checking testbench |
| protocol/ | Murphi models of the link protocol and the deferred-ack pipeline |
| sdc/ | constraints for the func and shift modes |
| flow/, floorplan/, scripts/ | the flow, one script per stage |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | specification, interface, units, protocol models, design review |
| runs/ | run table and records |
| tests/cases/ | bad inputs that the project's own checks must reject |
