# Brodnica-CES

Brodnica-CES is an eight-line DS1/E1 circuit-emulation chip. It carries each line over an ATM
uplink as AAL1 cells (structured n x 64 kb/s circuits or unstructured lines with SRTS), through
a UTOPIA Level 1 port in each direction, and plays received cells back onto the lines with
their clocks recovered by a per-line NCO. Software configures it over SPI. The chip is built flat
in IHP SG13G2 at 116.64 MHz, with 12 SRAMs and 88 pads.

![Layout](runs/run7_routed.png)

The picture is the flow's routing view of run 7's routed database (variant grtexp, before its
ECO; runs/run7.rst): the two SRAM stacks 40 um in from the west and east core edges, the logic
in the centre column and in the channels between the SRAMs, and the keep-out at the northeast
corner.

## Status

The design is **not signed off**. Run 7 (runs/run7.rst) took the chip from RTL to a routed
database with the core sized for 52% and the flow's wire estimates matched to the sign-off's
extraction. Its whole sign-off ended in SIGNOFF FAIL on the record check alone, every other
miss listed as pending: setup -0.940 ns, hold -3.027 ns in shift, 310 antenna nets, fill
strips. The timing ECO on the sign-off's own parasitics then brought every mode and corner to
positive slack (setup +0.628 ns, hold +0.005 ns, out build/so-r7e-quick). A whole sign-off of the
ECO's database was cut off when the machine was shut down, with slack, grid, power, sdc and the
other checks it had reached passed, and antenna, electrical and clocks open. Run 8
(runs/run8.rst) carries the floorplan and clock changes for the remaining misses and runs from
a clean checkout. RTL is frozen (see below).

Open, from run 7 after its ECO:

* Antennas: 39 nets over the ratio, nets that the ECO routed anew. The ECO now gives diodes to
  nets within 30% of the limit (commit 705ba34, first used by run 8).
* Electrical: slew over the limit on 29 pins and capacitance on 31 at the slow corner, most on
  nets that took diodes in the ECO. The ECO's design-rule repair now works to margins of 40% on
  slew and 30% on capacitance.
* Clock slew: 433.5 ps at the typical corner on 349 register clock pins, against 150 ps, under
  leaf buffers up to 370 um from their registers. From run 8 the flow moves each leaf more than
  60 um from its registers beside them (`flow/clock_leaves.tcl`; 350 leaves in run 8).
* Current density: 73.0% of the LEF limit on a VDD Metal1 rail beside its via stack (run 7
  before its ECO), against the 56% bar; 10 items over. Run 8 has the TopMetal1 mesh at half the
  pitch (37.8 um).
* DRC: NW.b1 2 where a row's NWell half faces an SRAM edge (rows cut there from run 8), TopVia1
  at the timeslot map's west edge (the SRAM grid's arrays are taken out there from run 8), and
  the fill strips (cut both ways since; clean on run 7's GDS by a KLayout check).
* The SRAM-pin antennas that the sign-off's antenna check does not see have not been checked
  with a stricter copy of the kit's deck on a GDS of the present flow.
* The scan capture cycle is not simulated; only shift is (`tests/scan`).
* The cell count is 1.75 times the 32,000 estimate (runs/run1_first_synthesis.rst).
* The reset value of CR_GAIN (0x0084) does not give stable loops in the reference model;
  software writes about 0x001A before it sets LOOP_ENABLE.
* The bench's runs take 37 to 46 s together on this machine depending on its load, against the
  40 s aim; mutants 27 of 30 and 16 of 20 (bars 26 and 14).
* CI takes over an hour: repair after global placement runs about half an hour with the matched
  wire estimates.

## Targets and measured figures

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, slow corner | 116.64 MHz (8.5734 ns); placed worst slack no worse than -0.43 ns | placed WNS -4.688 ns (func, matched estimates); after the tree and repair -0.17 ns setup, -0.05 ns hold (flow's estimate) | run 8 (earlier start) |
| routed timing, every mode and corner | no negative slack | setup +0.628 ns (func, slow), hold +0.026 ns (func, slow), +0.005 ns (shift, fast) after the ECO; -0.940 ns setup and -3.027 ns shift hold before it | run 7, sign-off slack |
| cells (logic, buffers and ties apart) | about 32,000 | 55,074 (12,350 flops) at CELL_FIFO_DEPTH 2 | runs 6 to 8 |
| utilization (cells + SRAMs over core less keep-out) | 52% (routed) | 53.47% after the ECO (52.39% over the whole core; 52.21% by the sign-off's placement check before it) | run 7, `scripts/check_floorplan.py` |
| core outline | square; fixed at 52% of the routed area | 2,469.60 um core, 3,255.84 um die | run 7 |
| SRAM clock lead (R10) | about 1 ns | 0.938 to 1.252 ns slow, 0.352 to 0.571 ns fast after the tree | run 8 (earlier start) |
| rx cell cycles | at most 64 | 57 | bench workload run |
| tx cell cycles | at most 64 | 18 | bench workload run |
| UTOPIA clocks per cell, in / out | at most 53 | 53 / 53 | bench workload run |
| coverage, lines / branches | 90% / 90% | 98.5% / 96.9% | `signoff run --only coverage`, commit a38ec13 |
| static IR drop | 1.6% per rail at the workload's power | VDD 0.65% (7.83 mV), fed at the core supply pads | run 7, sign-off ir |
| power | (workload's peak window, typical corner) | 110.2 mW | run 7, sign-off power |
| current density | 56% of the LEF DC limit at the workload's power | 73.0% on a VDD Metal1 rail beside its via stack; 10 items over | run 7 before its ECO, `scripts/check_current_density.py` |
| detailed-route violations | none | 0 (ECO's route: 82.4 min, 12,460 after the first pass) | run 7 |
| global-route overflow | none | 2 tracks (run 7, with the route's own layer adjustments); 0 (run 8, earlier start) | runs 7, 8 |
| DRC, LVS | clean | LVS clean (26 of 26 items); main deck 3,024 markers before the ECO: fill strips 2,900 (cut both ways since), TopVia1 122, NW.b1 2 | run 7, sign-off |
| antennas | clean | 39 nets after the ECO (310 before) | run 7, sign-off antenna |
| clock-pin slew | 150 ps (typical corner) | 433.5 ps on 349 pins after the ECO | run 7, sign-off clocks |
| scan shift, all eight chains | pass | pass on the ECO's netlist, 1,751 shift clocks | run 7, `tests/scan` |
| no unknown control output after reset | pass | pass on the ECO's netlist | run 7, `tests/xcheck` |

## Sign-off of run 7

`signoff run` on run 7's routed database (variant grtexp) and its GDS, with a copy of
signoff/brodnica_ces.toml naming the run's paths, seven jobs, about two hours, out
build/signoff-r7-whole. The verdict was **SIGNOFF FAIL** on the record check alone, which fails
on any run not recorded; every other miss was on the pending list of the day.

| Check | Result |
|---|---|
| lock, design, size, structure, placement, crossings, equiv, parasitics, corners, bench, grid, exceptions, constrained, sdc, coverage, gatesim, macros, mutants, rtl, lvs (26 of 26) | pass |
| power | pass: 110.2 mW |
| ir | pass: VDD 0.65% (7.83 mV) at the workload's power, fed at the pads |
| slack | open: setup -0.940 ns (func and bist, slow, 2 endpoints); hold -0.279 ns (func, slow, SRAM mask inputs), -3.027 ns in shift (slow, from the line inputs) |
| antenna | open: 310 nets (no repair on the detailed wires in that variant) |
| electrical | open: slew on 40 pins and capacitance on 58 at the slow corner |
| clocks | open: clock-pin slew 438 ps at the typical corner on 358 pins |
| routing | open: the 72 signal ports on the bond pads' TopMetal2 pins (moved to Metal5 since) |
| drc | open: 3,024 markers (M3Fil.a2 2,830, M2Fil.a2 70, TV1.a 36, TV1.b 86, NW.b1 2) |

On the ECO's database, `signoff run --only slack,electrical,clocks,antenna,routing,grid` (out
build/so-r7e-quick) passed slack and grid and left antenna (39 nets), electrical (slew 29,
capacitance 31) and clocks (433.5 ps) open. Run 6's whole sign-off, before the matched
estimates and the ECO, is in runs/run6_routed.rst. Each miss stands in signoff/pending.

## Sign-off

`signoff` is the project's sign-off command and a required tool. The chip is one flat level,
so the command's own timing is the flat timing. The kit's extra DRC rules are left out, as at a
release of a design over 10,000 cells: on run 6's GDS each of them took over two hours of one
core. `make signoff` builds the chip from RTL to the
finished GDS (`flow/run_full.sh`: the flow with decap in the free sites before detailed routing,
the timing ECO on the routed database in a flow variant of its own (`flow/eco.tcl`), then
`scripts/finish_gds.py` for the seal ring and density fill), runs `signoff run
signoff/brodnica_ces.toml`, and then the project's own checks (`scripts/own_checks.sh`):

| Check | Script |
|---|---|
| scan shift through every chain of the final netlist | `tests/scan/run.sh` |
| no unknown output after reset, four-state, Icarus | `tests/xcheck/run.sh` |
| current density at 56% of the LEF limit on every strap, via, ring segment and pad connection | `scripts/check_current_density.py` |
| floorplan and pads: utilization, square core, empty keep-out, pads per side, SRAM stacks and orientation, scan chains, routing layers | `scripts/check_floorplan.py` |

Each miss stands in signoff/pending with its figure. `make handoff` then writes the hand-off
views into build/handoff: the GDS, an abstract LEF, a Liberty timing model for each corner, the
netlist, the SPEF and the SDC.

## RTL freeze

RTL is frozen at commit cc0d86c. The changes that the first full pass called for are in:
the SRAM request registers load every cycle (the placed critical path), the reset
synchronizers hold their flops on the chip reset in test mode (the scan shift simulation), and
each rate-scan lane has its own chunk count (the worst path after the tree). From here an RTL
change needs a reason from a report, a review or a failing test.

## Tools

The project needs, on PATH: the `signoff` command, Verilator, Icarus Verilog, Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), KLayout, the IHP SG13G2 kit
(`$PDK_ROOT/ihp-sg13g2`), Python 3 with pytest, and rumur for the Murphi models.

## Test command

    make test

This runs the reference model's tests, the cell FIFO unit bench, `signoff run
signoff/brodnica_ces.toml --only lock,design,bench`, `--only coverage` and `--only mutants`, the
flow through detailed placement with scan stitching and its checks (unconstrained endpoints,
unmatched constraints, macro legality, supply connections, floorplan and scan chains), and
`signoff run --early` on the placed database. `.ci/run` installs what it needs and calls it.

Other targets: `make model` runs the Murphi models (outside CI), `make trial-route` a trial
global route of the placed database, `make place` the flow through placement, and
`make signoff` the whole chip and sign-off as above.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; top module `brodnica_ces` |
| tb/ | self-checking top-level testbench |
| tests/ | cell FIFO unit bench, model tests, generated cases, scan shift and reset simulations |
| model/ | Python reference model, Murphi models |
| constraints/ | SDC by mode (func, shift, bist) and for the flow |
| flow/ | OpenROAD-flow-scripts configuration and hooks |
| scripts/ | floorplan, current-density and feed-point scripts, GDS finishing, own checks |
| signoff/ | sign-off configuration, locked limits, coverage exclusions, pending list |
| doc/ | specification (plan.rst), interface, design review |
| runs/ | run table and run records |
