# Brodnica-CES

Brodnica-CES is an eight-line DS1/E1 circuit-emulation chip. It carries each line over an ATM
uplink as AAL1 cells (structured n x 64 kb/s circuits or unstructured lines with SRTS), through
a UTOPIA Level 1 port in each direction, and plays received cells back onto the lines with
their clocks recovered by a per-line NCO. Software configures it over SPI. The chip is built flat
in IHP SG13G2 at 116.64 MHz, with 12 SRAMs and 88 pads.

![Layout](runs/run8_routed.png)

The picture is the flow's routing view of run 8's database after its first ECO round
(runs/run8.rst): the two SRAM stacks 40 um in from the west and east core edges, the logic in
the centre column and in the channels between the SRAMs, the keep-out at the northeast corner,
and the pad ring.

## Status

The design is **not signed off**. Run 8 (runs/run8.rst) took the chip from a clean checkout to
the finished GDS in 2 h 32 min with one ECO round; a second round on that database, with the
fixes that the first one's results called for, made the database that the sign-off judges now
(variant base_eco2). Its whole sign-off (`signoff run --record`, out build/signoff-eco2, 1 h 20
min) says **SIGNOFF OPEN** with nothing unlisted: 27 checks pass, slack in every mode and corner
(setup +0.021 ns, hold +0.028 ns), electrical, clocks (76 ps), LVS (26 of 26), routing, IR, power
and grid among them; open are antenna (4 nets) and drc (Metal2 density in two 800 um windows of
the centre column, 24.0% and 24.2% against 25%; the main deck is clean). The whole sign-off of
the first round's database, the release run's own (out build/signoff), had ended in SIGNOFF
FAIL on that density item, which had no pending row then, with slack (-1.635 ns on the line
inputs' bound), electrical, clocks and antenna open.

The flow as committed now runs both ECO rounds (`flow/run_full.sh`, `flow/run_eco.sh`), gives
far clock registers a buffer of their own after the tree, and times the line inputs' bound in
its SDC from the start. That flow has not yet been run whole from a clean checkout: run 8's
clock tree and first ECO round ran without the last two changes, which its second round made.

Open:

* Antennas: 4 nets over the ratio after the second ECO round (up to 242.7 against 200), nets
  that the round routed anew after its repair.
* Metal2 density (M2Fil.h): two 800 um windows over the centre column at 24.0% and 24.2%
  against 25%, where dense wiring leaves narrow gaps; run 7's fill of uncut strips passed, and
  the fill now cuts strips into 4.5 um cells for MFil.a2. The fill needs about one point more
  there. The main DRC deck is clean.
* SRAM-pin antennas, which the sign-off's antenna check does not see: a copy of the kit's
  antenna deck that does not count a driver joined only by a higher metal (made by `sed` from
  the kit's antenna.drc at run time, not part of the project), run on the second round's GDS,
  marks 12
  gates, 8 over a ratio of 220 (the most 455.5) and 6 of them within 60 um of an SRAM. The flow
  puts no diodes at SRAM pins; run 7's attempt with one at each is in runs/run7.rst.
* The tree step of the committed flow leaves the line inputs' hold in shift at -0.77 ns (43
  endpoints, placement estimate): with their functional bound now timed in the flow, the repair
  after the tree no longer pads them without limit and stops short. Run 8's second ECO round
  closed both on the routed database; a fresh run's first round is untried.
* The scan capture cycle is not simulated; only shift is (`tests/scan`).
* The cell count is 1.75 times the 32,000 estimate (runs/run1_first_synthesis.rst).
* The reset value of CR_GAIN (0x0084) does not give stable loops in the reference model;
  software writes about 0x001A before it sets LOOP_ENABLE.
* The bench's runs take 37 to 46 s together on this machine depending on its load, against the
  40 s aim; mutants 27 of 30 and 16 of 20 (bars 26 and 14).
* CI takes about an hour, most of it the flow to placement; repair after global placement
  runs about 16 minutes with the matched wire estimates.

## Targets and measured figures

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, slow corner | 116.64 MHz (8.5734 ns); placed worst slack no worse than -0.43 ns | placed WNS -4.688 ns (func, matched estimates); after the tree and repair -0.17 ns setup, -0.05 ns hold (flow's estimate) | run 8 |
| routed timing, every mode and corner | no negative slack | setup +0.021 ns (func and bist, slow), hold +0.028 ns (fast) after the second ECO round; -1.635 ns setup after the first | run 8, sign-off slack |
| cells (logic, buffers and ties apart) | about 32,000 | 55,074 (12,350 flops) at CELL_FIFO_DEPTH 2 | runs 6 to 8 |
| utilization (cells + SRAMs over core less keep-out) | 52% (routed) | 53.33% (52.26% over the whole core) | run 8, `scripts/check_floorplan.py` on base_eco2 |
| core outline | square; fixed at 52% of the routed area | 2,469.60 um core, 3,255.84 um die; at run 8's routed area (3.187 mm2 by the project's definition) 52% needs a 2,500.4 um core | runs 7, 8 |
| SRAM clock lead (R10) | about 1 ns | 0.938 to 1.252 ns slow, 0.352 to 0.571 ns fast after the tree | run 8 |
| rx cell cycles | at most 64 | 57 | bench workload run |
| tx cell cycles | at most 64 | 18 | bench workload run |
| UTOPIA clocks per cell, in / out | at most 53 | 53 / 53 | bench workload run |
| coverage, lines / branches | 90% / 90% | 98.5% / 96.9% | `signoff run --only coverage`, commit a38ec13 |
| static IR drop | 1.6% per rail at the workload's power | 0.335% (4.02 mV) worst rail, fed at the core supply pads | run 8 (second ECO round), sign-off ir |
| power | (workload's peak window, typical corner) | 105.7 mW | run 8 (second ECO round), sign-off power |
| current density | 56% of the LEF DC limit at the workload's power | 28.7% on a VSS Metal1 rail beside its via stack (35.9% at 1.25 times the power); run 7: 73.0% | run 8 (second ECO round), `scripts/check_current_density.py` on the sign-off's IR results |
| detailed-route violations | none | 0 after the route and after each ECO round | run 8 |
| global-route overflow | none | 0 | run 8 |
| DRC, LVS | clean | LVS clean (26 of 26 items); main deck clean; density deck: M2Fil.h in two windows (24.0%, 24.2% against 25%) | run 8 (both ECO rounds), sign-off |
| antennas | clean | 4 nets after the second ECO round (21 after the first, 64 before) | run 8, sign-off antenna |
| clock-pin slew | 150 ps (typical corner) | 76 ps after the second round; 202 ps after the first and 217.7 ps on 6 pins before the ECO (run 7: 438 ps on 358) | run 8, sign-off clocks |
| scan shift, all eight chains | pass | pass on base_eco2's netlist | run 8, `tests/scan` |
| no unknown control output after reset | pass | pass on base_eco2's netlist | run 8, `tests/xcheck` |

## Sign-off of run 8

`signoff run --record` on run 8's second ECO round (variant base_eco2) and its finished GDS,
six jobs, 1 h 20 min, out build/signoff-eco2, with the pending rows of commit b75200f; its
figures are in runs/signoff.csv. Verdict **SIGNOFF OPEN**: 27 passed; open antenna and drc.

| Check | Result |
|---|---|
| lock, design, size, structure, placement, crossings, equiv, bench, grid, parasitics, coverage, corners, exceptions, constrained, sdc (31 of 31), gatesim (8 of 8), lvs (26 of 26), routing (6 of 6), macros, mutants, rtl, goals | pass |
| slack | pass, 60 of 60: setup +0.021 ns (func and bist, slow), hold +0.028 ns (fast) |
| electrical | pass, 28 of 28 |
| clocks | pass, 27 of 27: register clock-pin slew 76 ps at the typical corner |
| power | pass: 105.7 mW in the workload's peak window at the typical corner |
| ir | pass: 0.335% (4.02 mV) at the workload's power, fed at the pads |
| antenna | open: 4 nets (ratios up to 242.7 against 200) |
| drc | open: M2Fil.h in two 800 um windows of the density deck; the main deck is clean |

The first round's database (variant base_eco; out build/signoff, pending rows of eb95139)
had: SIGNOFF FAIL, 24 passed; drc failed on the same density item, unlisted then; slack -1.635
ns on the line inputs' bound (func and bist, slow, 13 endpoints), electrical (10 slews, 3
capacitances), clocks (202 ps) and antenna (21 nets) open. Runs 6 and 7 are in
runs/run6_routed.rst and runs/run7.rst. Each miss stands in signoff/pending.

## Sign-off

`signoff` is the project's sign-off command and a required tool. The chip is one flat level,
so the command's own timing is the flat timing. The kit's extra DRC rules are left out, as at a
release of a design over 10,000 cells: on run 6's GDS each of them took over two hours of one
core. `make signoff` builds the chip from RTL to the
finished GDS (`flow/run_full.sh`: the flow with decap in the free sites before detailed routing,
then two rounds of the timing ECO on the routed database, each in a flow variant of its own
(`flow/run_eco.sh`, `flow/eco.tcl`: base_eco, then base_eco2), then `scripts/finish_gds.py` for
the seal ring and density fill into build/final_base_eco2), runs `signoff run
signoff/brodnica_ces.toml` on base_eco2, and then the project's own checks
(`scripts/own_checks.sh`):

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
