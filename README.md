# Brodnica-CES

Brodnica-CES is an eight-line DS1/E1 circuit-emulation chip. It carries each line over an ATM
uplink as AAL1 cells (structured n x 64 kb/s circuits or unstructured lines with SRTS), through
a UTOPIA Level 1 port in each direction, and plays received cells back onto the lines with
their clocks recovered by a per-line NCO. Software configures it over SPI. The chip is built flat
in IHP SG13G2 at 116.64 MHz, with 12 SRAMs and 88 pads.

![Layout](runs/placed_layout.png)

The picture is the placed database of run 4 (runs/run4_first_full_pass.rst): the two SRAM
stacks standing 40 um in from the west and east core edges, the logic in the centre column, the
keep-out at the northeast corner, the grid's upper layers and the pad ring.

## Status

The design is **not signed off**. The whole chip goes through synthesis, scan stitching,
placement, clock trees and global routing at the real clock; the first full pass to GDS and the
whole sign-off run have not finished yet. RTL is frozen (see below).

Open:

* Run 4, the first full pass, reached global routing with 9 tracks of overflow; its routing
  stalled in the flow's incremental reroutes and was stopped, so there is no detailed route,
  GDS or whole `make signoff` yet (runs/run4_first_full_pass.rst).
* The power grid was reworked after run 4 placed its cells (runs/run5_power_grid.rst): the
  committed grid has been checked on a stand-in power only.
* The mutation check catches 27 of 30 and 16 of 20 mutants (85% and 70% needed). The four
  bench runs take 46 s of simulation here, above the 40 s aim.
* The GDS finishing script (`scripts/finish_gds.py`) has run only on a stand-in streamed from a
  clock-tree database, where the kit's density deck still flagged M1Fil.h, M2Fil.h and AFil.g2.
* The scan capture cycle is not simulated; only shift is (`tests/scan`).
* The cell count is 1.75 times the 32,000 estimate (runs/run1_first_synthesis.rst).
* The reset value of CR_GAIN (0x0084) does not give stable loops in the reference model;
  software writes about 0x001A before it sets LOOP_ENABLE.

## Targets and measured figures

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, slow corner | 116.64 MHz (8.5734 ns); placed worst slack no worse than -0.43 ns | placed WNS -0.013 ns (func, bist), shift +0.582 ns; after the tree and repair -0.06 ns setup, +0.05 ns hold | run 4 |
| cells (logic, buffers and ties apart) | about 32,000 | 55,074 (12,350 flops) at CELL_FIFO_DEPTH 2 | run 4 |
| utilization (cells + SRAMs over core less keep-out) | 52% (routed) | 50.8% placed; 49.8% over the whole core | run 4 |
| core outline | square, first 2,265 um | 2,412.48 um core, 3,198.72 um die | run 4 |
| SRAM clock lead (R10) | about 1 ns | 1.02 to 1.19 ns slow, 0.43 to 0.59 ns fast | run 4 |
| rx cell cycles | at most 64 | 57 | bench workload run |
| tx cell cycles | at most 64 | 18 | bench workload run |
| UTOPIA clocks per cell, in / out | at most 53 | 53 / 53 | bench workload run |
| coverage, lines / branches | 90% / 90% | 98.3% / 96.6% | `make coverage`, commit fdfab2f |
| static IR drop | 1.6% per rail at the workload's power | 0.53% at a 250 mW stand-in (not the sign-off's) | run 5 |
| current density | 56% of the LEF DC limit at the workload's power | 20.6% at a 250 mW stand-in | run 5 |
| DRC, LVS, antennas | clean | not run yet (no routed database) | |

## Sign-off

`signoff` is the project's sign-off command and a required tool. The chip is one flat level,
so the command's own timing is the flat timing. `make signoff` builds the chip from RTL to the
finished GDS (`flow/run_full.sh`: the flow, then `scripts/finish_gds.py` for the seal ring and
density fill), runs `signoff run signoff/brodnica_ces.toml`, and then the project's own checks
(`scripts/own_checks.sh`):

| Check | Script |
|---|---|
| scan shift through every chain of the final netlist | `tests/scan/run.sh` |
| no unknown output after reset, four-state, Icarus | `tests/xcheck/run.sh` |
| current density at 56% of the LEF limit on every strap, via, ring segment and pad connection | `scripts/check_current_density.py` |
| floorplan and pads: utilization, square core, empty keep-out, pads per side, SRAM stacks and orientation, scan chains, routing layers | `scripts/check_floorplan.py` |

Each miss stands in signoff/pending with its figure.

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
