# Brodnica-CES

Brodnica-CES is an eight-line DS1/E1 circuit-emulation chip. It carries each line over an ATM
uplink as AAL1 cells (structured n x 64 kb/s circuits or unstructured lines with SRTS), through
a UTOPIA Level 1 port in each direction, and plays received cells back onto the lines with
their clocks recovered by a per-line NCO. Software configures it over SPI. The chip is built flat
in IHP SG13G2 at 116.64 MHz, with 12 SRAMs and 88 pads.

![Layout](runs/routed_layout.png)

The picture is the routed database of run 6 (runs/run6_routed.rst): the two SRAM stacks standing
40 um in from the west and east core edges, the logic in the centre column, the keep-out at the
northeast corner, the TopMetal1/TopMetal2 mesh with its spines between facing supply pads, and
the pad ring.

## Status

The design is **not signed off**. Run 6 took the whole chip from RTL to a filled GDS with seal
ring, and its routed database is the one judged by the sign-off below. Run 7 (runs/run7.rst)
starts again from RTL with the outline sized for 52% and the flow's wire estimates matched to
the sign-off's extraction. Its first global route did not converge; run again from the same
clock tree with more of Metal3 to Metal5 given to the route, it converged, and that variant
routed clean (0 violations, 83.5 minutes). At the flow's own extraction it reads -0.14 ns of
setup on one endpoint and -0.27 ns of hold at the slow corner, against run 6's -4.59 ns. It
has no antenna repair, ECO, fill or sign-off yet (runs/run7.rst). RTL is frozen (see below).

Open:

* Timing. Run 6's flow estimated wires at half their extracted capacitance, so it saw +0.01 ns
  where the sign-off found -4.59 ns. With matched estimates run 7 reads -5.3 ns after placement
  and -0.48 ns after the tree and its repair, before routing. The timing ECO stage
  (`flow/eco.tcl`) has run only on the flow's small example design.
* Routing. Run 7's global route ended with 1,092 tracks of overflow at the mouths of the SRAM
  channels, where the repair under the new estimates placed more buffers (180 against 82 at the
  worst mouth). Run again with more of Metal3 to Metal5 given to the route, it ended at 2
  tracks and routed clean. Antenna repair after the congested route ran for an hour without an
  end and was stopped; the clean route has 310 nets over the antenna ratio.
* Routed utilization is 54.5% in run 6 against the 52% target. The core is now 2,469.60 um (die
  3,255.84 um), 51.95% at run 6's area; run 7 placed at 49.2%.
* Antennas: 391 nets over the ratio in run 6, which had no repair. The flow repairs at global
  route from run 7.
* Current density: 74.8% of the LEF limit on a Metal1 rail next to its via stack (VSS, run 6),
  against the 56% bar; 15 items over. Rails meet the mesh every 75.6 um; more via stacks, at a
  closer TopMetal1 pitch, are needed.
* The SRAM clock lead fell to 0.45 to 1.04 ns at the slow corner in run 7, since the tap
  search allowed 0.3 ns/mm for the wire to the SRAM; run 7's tree took 0.6 ns/mm on average,
  which the flow now uses.
* The scan capture cycle is not simulated; only shift is (`tests/scan`).
* The cell count is 1.75 times the 32,000 estimate (runs/run1_first_synthesis.rst).
* The reset value of CR_GAIN (0x0084) does not give stable loops in the reference model;
  software writes about 0x001A before it sets LOOP_ENABLE.
* The bench's runs take 37 to 46 s together on this machine depending on its load, against the
  40 s aim; mutants 27 of 30 and 16 of 20 (bars 26 and 14).
* CI takes over an hour: repair after global placement runs 34 minutes with the matched wire
  estimates.

## Targets and measured figures

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, slow corner | 116.64 MHz (8.5734 ns); placed worst slack no worse than -0.43 ns | placed WNS -5.326 ns (func, matched estimates); after the tree and repair -0.48 ns setup, +0.04 ns hold (flow's estimate) | run 7 |
| routed timing, every mode and corner | no negative slack | setup -4.594 ns (func, bist, slow; 875 endpoints), hold -3.121 ns (shift, slow, at a port) under the present port budgets | run 6, sign-off |
| cells (logic, buffers and ties apart) | about 32,000 | 55,074 (12,350 flops) at CELL_FIFO_DEPTH 2 | runs 6 and 7 |
| utilization (cells + SRAMs over core less keep-out) | 52% (routed) | 54.52% routed (53.37% over the whole core); run 7 placed 49.22% in the larger core | run 6, run 7 |
| core outline | square; fixed at 52% of the routed area | 2,469.60 um core, 3,255.84 um die from run 7 (run 6: 2,412.48 um in 3,198.72 um) | run 7 |
| SRAM clock lead (R10) | about 1 ns | 0.448 to 1.043 ns slow, 0.050 to 0.501 ns fast (run 6: 1.005 to 1.196, 0.379 to 0.594) | run 7 |
| rx cell cycles | at most 64 | 57 | bench workload run |
| tx cell cycles | at most 64 | 18 | bench workload run |
| UTOPIA clocks per cell, in / out | at most 53 | 53 / 53 | bench workload run |
| coverage, lines / branches | 90% / 90% | 98.5% / 96.9% | `signoff run --only coverage`, commit a38ec13 |
| static IR drop | 1.6% per rail at the workload's power | VDD 0.58% (7.02 mV), VSS 0.60% (7.19 mV), fed at the core supply pads | run 6, sign-off ir |
| current density | 56% of the LEF DC limit at the workload's power | 74.8% on a VSS Metal1 rail beside its via stack; 15 items over | run 6, `scripts/check_current_density.py` |
| detailed-route violations | none | 0 | run 6 |
| global-route overflow | none | 1 track (run 6); 1,092 tracks (run 7), 2 with the route's own layer adjustments | runs 6, 7 |
| DRC, LVS | clean | LVS clean (25 of 25 items); main deck: 6,515 markers, most of them fill strips over 5 um wide (fixed in the fill since), then TopVia1 at the east stack (258), M5.b 4, NW.b1 2; density deck clean (Metal2 40.3%) | run 6, sign-off |
| antennas | clean | 391 nets over the ratio (no repair in that flow) | run 6, sign-off |
| scan shift, all eight chains | pass | pass on the routed netlist, 1,751 shift clocks | run 6, `tests/scan` |
| no unknown control output after reset | pass | pass on the routed netlist | run 6, `tests/xcheck` |

## Sign-off of run 6

`signoff run` on run 6's routed database and its GDS with the fill of that day
(`scripts/finish_gds.py` at commit 125c9e0), under the present constraints and configuration: a
copy of signoff/brodnica_ces.toml with the run's paths, seven jobs, 2 h 2 min, out
build/signoff-r6-whole, figures in runs/signoff.csv. The verdict was **SIGNOFF FAIL**: 23 checks
passed, routing failed, and antenna, drc, slack, clocks and electrical were open.

| Check | Result |
|---|---|
| lock, design, size, structure, placement, crossings, equiv, parasitics, corners, bench, grid, exceptions, constrained, sdc (31 of 31), coverage, gatesim (8 of 8), macros, mutants, rtl | pass |
| power | pass: 108.2 mW in the workload's peak window at the typical corner (earlier run of the same database) |
| ir | pass: VDD 0.58%, VSS 0.60% at the workload's power, fed at the pads |
| antenna | open: 391 nets |
| slack | open: setup -4.594 ns (func and bist, slow corner, 875 endpoints); hold -3.121 ns (shift, slow corner, port inputs), 58 to 232 endpoints by mode and corner |
| electrical | open: slew on 1,314 pins and capacitance on 379 at the slow corner; fanout 16 on 8 clock root buffers |
| clocks | open: clock-pin slew 313 ps at the typical corner on 389 pins of the jitter-buffer request registers |
| drc | open: fill strips merged wider than 5 um on Metal2 and Metal3 (M2Fil.a2 2,356, M3Fil.a2 3,895), TopVia1 width and space at the east stack (TV1.a 68, TV1.b 190), M5.b 4, NW.b1 2 |
| routing | fail: the 72 signal ports are the bond pads' pins on TopMetal2, above the Metal5 limit for signal nets; not listed as pending when the run began |
| lvs | pass: 25 of 25 items |

The routing item was the only miss that signoff/pending did not list when the run began; it is
listed now. The fill's strips are cut in 4.5 um bands since (no fill wider than 5 um on run 6's
GDS, checked with a KLayout script). Each miss stands in signoff/pending.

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
