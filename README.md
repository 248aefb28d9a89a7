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

The design is **not signed off**. Run 6 took the whole chip from RTL through placement, scan
stitching, clock trees, global and detailed routing (no violations left by the router) to a
filled GDS with seal ring, and the sign-off command ran on it (runs/run6_routed.rst). RTL is
frozen (see below).

Open:

* Routed utilization is 54.5% by the project's definition against the 52% target. A core of
  2,468.5 um (die 3,254.8 um) gives 52% at run 6's routed area.
* Antenna repair is not in the flow: 391 nets are over the antenna ratio in run 6. After the
  detailed route, the diodes' reroute took as long as the route, because the decap-filled rows
  left them no room; diodes at global route, before the decap fill, are next.
* Metal2 density after fill is 32.6% against the kit's 35% minimum.
* The timing ECO stage (`flow/eco.tcl`) is in `make signoff` but has run only on the
  flow's small example design, not on this chip; run 6 was judged before it.
* Review finding S6: raising `test_mode` with `rst_n` high and both domain resets set stopped the
  RTL simulation with a zero-delay loop; not yet traced.
* The scan capture cycle is not simulated; only shift is (`tests/scan`).
* The cell count is 1.75 times the 32,000 estimate (runs/run1_first_synthesis.rst).
* The reset value of CR_GAIN (0x0084) does not give stable loops in the reference model;
  software writes about 0x001A before it sets LOOP_ENABLE.
* The bench's runs take 37 to 46 s together on this machine depending on its load, against the
  40 s aim; mutants 27 of 30 and 16 of 20 (bars 26 and 14).

## Targets and measured figures

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, slow corner | 116.64 MHz (8.5734 ns); placed worst slack no worse than -0.43 ns | placed WNS -0.012 ns (func, bist), shift +0.352 ns; after the tree and repair +0.01 ns setup, +0.05 ns hold (flow's estimate) | run 6 |
| routed timing, every mode and corner | no negative slack | setup -4.594 ns (func, bist, slow; 875 endpoints), hold -0.229 ns (shift, fast); before the ECO | run 6, sign-off |
| cells (logic, buffers and ties apart) | about 32,000 | 55,074 (12,350 flops) at CELL_FIFO_DEPTH 2 | run 6 |
| utilization (cells + SRAMs over core less keep-out) | 52% (routed) | 54.52% routed; 53.37% over the whole core | run 6 |
| core outline | square; fixed at 52% of the routed area | 2,412.48 um core, 3,198.72 um die; 52% needs a 2,468.5 um core | run 6 |
| SRAM clock lead (R10) | about 1 ns | 1.005 to 1.196 ns slow, 0.379 to 0.594 ns fast | run 6 |
| rx cell cycles | at most 64 | 57 | bench workload run |
| tx cell cycles | at most 64 | 18 | bench workload run |
| UTOPIA clocks per cell, in / out | at most 53 | 53 / 53 | bench workload run |
| coverage, lines / branches | 90% / 90% | 98.5% / 96.9% | `signoff run --only coverage`, commit a38ec13 |
| static IR drop | 1.6% per rail at the workload's power | VDD 0.58% (7.02 mV), VSS 0.60% (7.19 mV), fed at the core supply pads | run 6, sign-off ir |
| current density | 56% of the LEF DC limit at the workload's power | no verdict: the check was stopped after 13 minutes in the VSS file (3.1 million segments in all) | run 6 |
| detailed-route violations | none | 0 | run 6 |
| DRC, LVS | clean | not finished when recorded; Metal2 density after fill is 32.6% against 35% | run 6 |
| antennas | clean | 391 nets over the ratio (no repair in the flow) | run 6, sign-off |
| scan shift, all eight chains | pass | pass on the routed netlist, 1,751 shift clocks | run 6, `tests/scan` |
| no unknown control output after reset | pass | pass on the routed netlist | run 6, `tests/xcheck` |

## Sign-off of run 6

`signoff run` on run 6's routed database and finished GDS (a copy of signoff/brodnica_ces.toml
with the run's paths, commit 6328997, twelve jobs). It was stopped in its routing, DRC and LVS
checks, so it printed no verdict line; the checks that had finished:

| Check | Result |
|---|---|
| lock, design, size, structure, equiv, rtl, crossings, placement, macros, grid, constrained, exceptions, corners, parasitics | pass |
| ir | pass: VDD 0.58%, VSS 0.60% at the workload's power, fed at the pads |
| power | pass: 108.2 mW in the workload's peak window at the typical corner (80.2 mW internal, 27.9 mW switching, 0.17 mW leakage; sum of power/instances.tsv) |
| bench, coverage, mutants, gatesim (synthesized and final netlists) | pass |
| antenna | fail: 391 nets |
| slack | fail: setup -4.594 ns, hold -0.229 ns |
| electrical | fail: slew on 1,343 pins, capacitance on 408, fanout 16 on 8 clock root buffers |
| clocks | fail: clock-pin slew 313 ps at the typical corner on 389 pins |
| sdc | fail: port budgets read from the registers' mean clock arrival instead of the pin |

The setup and slew misses come from long routed nets that had no buffers; the ECO stage repairs
them (a first ECO pass on this database took the flow's own estimate from -3.51 ns to -0.58 ns,
with the changed nets not yet extracted; its detailed route did not finish in this session). The sdc and pad capacitance misses are fixed in the constraints and the
sign-off configuration since commit 03e4f5f, and need the flow run again from the clock tree.
Each miss stands in signoff/pending.

## Sign-off

`signoff` is the project's sign-off command and a required tool. The chip is one flat level,
so the command's own timing is the flat timing. `make signoff` builds the chip from RTL to the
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
