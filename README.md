# Brodnica-CES

Brodnica-CES is an eight-line DS1/E1 circuit-emulation chip. It carries each line over an ATM
uplink as AAL1 cells (structured n x 64 kb/s circuits or unstructured lines with SRTS), through
a UTOPIA Level 1 port in each direction, and plays received cells back onto the lines with
their clocks recovered by a per-line NCO. Software configures it over SPI. The chip is built flat
in IHP SG13G2 at 116.64 MHz, with 12 SRAMs and 88 pads, in a 3,289.44 um square die.

![Layout](runs/run23_eco4_routed.png)

The picture is the flow's routing view of the final database of run 23 (variant base_eco4,
runs/run23.rst): the two SRAM stacks 40 um in from the west and east core edges, the logic in the
centre column and in the channels between the SRAMs, the empty keep-out at the northeast corner,
and the pad ring.

## Status

Release 1.3 (commit bf44963) passes the whole sign-off run, but the design is **not signed off**
while signoff/pending holds two rows that the sign-off does not judge: rx_cell_cycles (972 core
cycles in a restart transient, against the specification's 64) and the tool row
own:power:sram_access (the power check understates the SRAMs' access power). Its RTL carries the
receive-path repairs of commit 82ece97 (RTL freeze, below). The whole sign-off of its final
database (base_eco4) says

    SIGNOFF PASS brodnica_ces: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

with setup +0.154 ns, hold +0.102 ns, the core clock's port-register skew at 0.202 ns, IR
VDD 0.349% and VSS 0.361%, and 111.85 mW. The sign-off's drc, which runs our own wide-line
deck beside the kit's main and density decks, marks nothing. The project's own checks all pass
on the same database (scan shift and capture, four-state reset, current density, floorplan).
`make handoff` wrote the hand-off views from it and doc/pin_list.rst (Release 1.3, below). With
the two pending rows, `signoff run --release` was not run.

Release 1.3 replaces release 1.2 (commit f35f96a), whose layout keeps two Metal5 gaps of 0.23 um
against M5.e's 0.24 um, at (2859.21, 1051.27) and (2859.21, 1262.94), which the kit's deck does
not see (runs/run22.rst). The power-grid step now fills every same-net Metal5 gap narrower than
the technology's spacing table asks (`flow/pdn_notch.tcl`), and our own deck checks for such gaps
on Metal1 to Metal5 (Sign-off, below). Release 1.3 has the same RTL and constraints as release
1.2, and its placement repair reads the matched wire estimates (`flow/place.tcl`, runs/run19.rst).
Releases 1.1 (commit e471e5a) and 1.0 (commit 5deb08c) came before the receive-path repairs.

Open:

* The SRAMs' access power is understated by the sign-off's power check, which treats their
  enable pins as independent. `scripts/sram_access_power.py` counts 0.884 mW from the access
  rates of the workload (run 9), against 0.226 mW for all twelve SRAMs in the power check
  (run 23). The difference is 0.6% of the workload's power. It stands in signoff/pending as a
  tool row.
* BIST draws 155.33 mW in its window against the workload's 111.85 mW (run 23), 1.39 times
  the workload, while the grid is sized for 1.25 times. The drop then is 0.414% on VDD and
  0.434% on VSS, under a third of the bar, and the worst grid item, a VSS Metal1 rail, carries
  37.5% of its DC limit against the 56% bar. runs/bist_power.rst breaks the extra power down
  (`scripts/power_breakdown.py`). About 30 mW comes from the datapath clock gates, which the
  datapath reset holds open during BIST. Another 9.8 mW comes from the shared March address and
  data, which toggle the ten idle SRAMs' BIST pins. Both causes are in the frozen RTL and are
  not changed.
* The core handles a received cell within 64 core cycles except in a restart transient. With a
  31-slot circuit at LINE_DELAY 120 on each of the eight E1 lines and their HUNT cells back to
  back after CTRL.CORE_RESET, four cells wait for the four-entry filler queue and the longest
  takes 972 core cycles (`tests/rx_cell_time` on the bench run test=repairs). No cell is lost,
  because ClAv holds the ATM layer. STAT_RX_CELL_CYCLES_MAX saturates at 255 there. The row
  rx_cell_cycles in signoff/pending carries the miss, and the interface states the exception.
* After detailed routing the worst path runs from segmentation's request registers to assembly
  buffer 1's write data through one gate whose wire to the SRAM stack is routed about five times
  longer than the placement estimate (0.48 pF against 0.09 pF, run 18). The ECO rounds repair
  it; a copy of the select near the stack would remove it.
* The port-register skew is repaired after routing by the fourth ECO round, not by the tree
  step: the tree step can still hang an output port register behind a repair buffer.
* Metal4's lowest density window is 25.55% against 25% (run 23's GDS,
  `scripts/density_windows.py`).
* The bench's five runs take 298 s of simulation in the sign-off against a 40 s aim (run 23's
  sign-off, bench check). The run test=repairs alone takes about 80 s, most of it playing out an
  exactly full one-slot buffer (128 frames).
* The cell count is 1.75 times the 32,000 estimate (runs/run1_first_synthesis.rst).

## Targets and measured figures

Figures from run 23's final database (variant base_eco4, runs/run23.rst) and its sign-off unless
a row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, slow corner | 116.64 MHz (8.5734 ns) | routed setup +0.154 ns | run 23, sign-off slack |
| routed hold, every mode and corner | no negative slack | +0.102 ns (fast corner, every mode, into a cell-out FIFO row's scan data input) | run 23, sign-off slack |
| placed timing | an aim of the flow, not of the specification: worst slack no worse than -0.43 ns (5% of the period) | -0.714 ns (func, matched estimates), a miss of the aim | run 19, placement checks (run 23's placement is the same database) |
| tree step (before routing) | setup and hold met | -0.22 ns setup, a miss that the ECO rounds close; +0.05 ns hold, at the flow's estimate | run 22, flow (run 23's tree) |
| cells (logic, buffers and ties apart) | about 32,000 | 55,170 (12,398 flops) | run 23 |
| utilization (cells + SRAMs over core less keep-out) | 52% (routed) | 52.90% (51.86% over the whole core) | run 23, `scripts/check_floorplan.py` and sign-off |
| die area (outline) | 10.70 to 10.92 mm2 | 10.82 mm2: 2,503.20 um core in a 3,289.44 um die | run 23, sign-off goals |
| rx cell cycles | at most 64 | 57 in the workload; **972 in a restart transient, a miss** (eight E1 lines each with a 31-slot circuit at LINE_DELAY 120, HUNT cells back to back after CORE_RESET) | bench workload run; `tests/rx_cell_time` on the run test=repairs |
| tx cell cycles | at most 64 | 18 | bench workload run |
| UTOPIA clocks per cell, in / out | at most 53 | 53 / 53 | bench workload run |
| coverage, lines / branches | 90% / 90% | 98.6% / 97.1% | run 23's sign-off |
| mutants killed, all / control | (sign-off's bars) | 90% / 85% | run 23's sign-off |
| static IR drop | 1.6% per rail at the workload's power (2% at 1.25 times it) | VDD 0.349% (4.19 mV), VSS 0.361% (4.33 mV), fed at the core supply pads | run 23, sign-off ir |
| power | (workload's peak window, typical corner) | 111.85 mW, all eight loops updating inside the window | run 23, sign-off power |
| current density | 56% of the LEF DC limit at the workload's power (70% at 1.25 times it) | 35.4% on a VSS Metal1 rail (44.3% at 1.25 times the power) | run 23, `scripts/check_current_density.py` |
| detailed-route violations | none | 0 after the route and after each of the four ECO rounds | run 22 (route), run 23 (ECO rounds) |
| global-route overflow | none | 0, with 3,908 diodes at the SRAMs | run 22 (run 23's global route) |
| DRC, LVS | clean | DRC clean: the kit's main and density decks and our own wide-line deck mark nothing; LVS clean (26 of 26) | run 23, sign-off drc and lvs |
| antennas | clean | 0 nets by the sign-off's check | run 23 |
| clock-pin slew | 150 ps (typical corner) | 120.2 ps at most | run 23, sign-off clocks |
| port-register skew, core_clk | 0.5 ns (slow corner) | 0.202 ns in func and bist (line 4's line_tx_data register) | run 23, sign-off clocks |
| scan shift and capture, all eight chains | pass | pass on base_eco4's netlist: 8 chains shifted (longest 1,630 flops); 2 capture patterns, 23,356 captured bits, 0 wrong | run 23, `tests/scan` |
| no unknown control output after reset | pass | pass on base_eco4's netlist | run 23, `tests/xcheck` |
| BIST on the final netlist | passes in simulation | the bench's runs test all 12 SRAMs by BIST between them (jitter buffers in the workload and lines runs, the other four in the control run), and all five runs pass on the synthesized and the final netlist from four initial states; the BIST fault bench (`tb/brodnica_ces_bist_tb.sv`, RTL only) checks that a stuck read-data bit in four SRAMs sets FAIL and that SRAM's bit alone | run 23, sign-off gatesim and coverage |

## Release 1.3

Release 1.3 is commit bf44963. Run 23 (runs/run23.rst) is its release run. It took run 22's
routed database, from a clean clone of 094419f by `make signoff` (the synthesis and floorplan
databases of bf44963 equal run 22's byte for byte, and no later stage before the ECO rounds
changed), through the four ECO rounds, the finished GDS, the whole sign-off and the own checks
of `make signoff` at bf44963.

| Check | Result |
|---|---|
| design (14 of 14), size, placement, structure, equiv, crossings (15 of 15), parasitics, corners (15 of 15), exceptions, constrained (26 of 26), sdc (31 of 31), bench (10 of 10), coverage (7 of 7), gatesim (10 of 10), mutants (90% and 85%), rtl, macros (15 of 15), routing, grid (11 of 11), antenna, electrical (28 of 28), goals (6 of 6) | pass |
| slack | pass, 60 of 60: setup +0.154 ns, hold +0.102 ns |
| clocks | pass, 27 of 27: clock-pin slew 120.2 ps, core_clk port skew 0.202 ns |
| power, ir | pass: 111.85 mW; VDD 0.349%, VSS 0.361% |
| drc, lvs | pass: main and density decks and the own wide-line deck clean; LVS 26 of 26 |

`make handoff RUN="run 23, fourth ECO round"` (267 s, beside the own checks) wrote the hand-off
views into build/handoff and read them back into OpenSTA: all 18 worst slacks (three modes,
three corners, setup and hold) equal the sign-off's. The GDS, the abstract LEF and the LVS
netlist's supply connections are not read back. doc/pin_list.rst comes from the same database,
and its 88 pads agree with the interface's pin table. doc/integration.rst takes its pin timing
from this read-back.

## Sign-off

`signoff` is the project's sign-off command and a required tool. The chip is one flat level,
so the command's own timing is the flat timing. The kit's extra DRC rules are left out, as at a
release of a design over 10,000 cells, since each of them took over two hours of one core on
run 6's GDS. The kit's wide-line space rules (M1.e, M1.f, Mn.e, Mn.f) compare a line
only with the wide parts of the layer, never two wide lines with each other, so the sign-off's
drc also runs `signoff/rules/wide_space.drc`, which checks every gap of our own wiring beside a
wide line, with the rule values read from the kit.

`make signoff` builds the chip from RTL to the finished GDS with `flow/run_full.sh`. The flow
puts decap in the free sites before detailed routing. Four rounds of the timing ECO follow on
the routed database, each in a flow variant of its own (`flow/run_eco.sh`, `flow/eco.tcl`).
base_eco and base_eco2 repair from the sign-off's parasitics of the round before. base_eco3
first strips the repair's buffer chains and last upsizes the drivers that its own extraction
finds over a limit. base_eco4 first moves output port registers clocked over 0.25 ns after
their clock's mean arrival onto a leaf near it (`flow/port_clock.tcl`) and then repairs as the
third does. `scripts/finish_gds.py` adds the seal ring and density fill (build/final_base_eco4).
`make signoff` then runs `signoff run signoff/brodnica_ces.toml` on base_eco4
(`SIGNOFF_FLAGS=--record` writes its figures to runs/signoff.csv, which the record check compares
with), and last the project's own checks (`scripts/own_checks.sh`):

| Check | Script |
|---|---|
| scan shift through every chain of the final netlist, and two capture patterns whose captured bits are compared with an evaluation of the netlist from the cells' Liberty functions | `tests/scan/run.sh` |
| no unknown output after reset, four-state, Icarus | `tests/xcheck/run.sh` |
| current density at 56% of the LEF limit on every strap, via, ring segment and pad connection | `scripts/check_current_density.py` |
| floorplan and pads: utilization, square core, empty keep-out, pads per side, SRAM stacks and orientation, scan chains, routing layers | `scripts/check_floorplan.py` |

Each miss stands in signoff/pending with its figure. The sign-off also fails a pending row
under which nothing fails, so a row is removed once a run shows its check clean, and the
sign-off is run again without it. `make handoff` then writes the hand-off views into
build/handoff (`flow/handoff.sh`): the GDS, an abstract LEF, a Liberty timing model for each
corner (each written in an OpenROAD session of its own), the netlist and one with supplies for
LVS, the sign-off's SPEF for each corner and one SDC for each mode, and reads them back into
OpenSTA. It also writes doc/pin_list.rst (`scripts/pin_list.py`), which it holds to the
interface's pin table. Other analyses take the same configuration with variables: `-D
power_test=control -D power_from=bist_start_ns -D power_to=bist_end_ns` gives the power of one
BIST run.

Three scripts are kept for databases built before the floorplan and the tree step made the same
edits, and no longer run in the ECO rounds: `flow/line_sync_split.tcl` gives each line
synchronizer a clock leaf of its own, `flow/pdn_topvia1.tcl` removes an SRAM grid's TopVia1 array
where it meets a rail's via stack, and `flow/pdn_notch.tcl` fills the Metal5 notches beside the
SRAM grid. The last two still run in the floorplan (`flow/pdn.tcl`). At commit f0aa6cf every ECO
round runs all three.

## RTL freeze

RTL is frozen at commit cc0d86c. Two changes followed. CR_GAIN resets to 0x001A (commit
320e68b), since the earlier 0x0084 did not lock either loop type in the reference model's lock
tests, and 0x001A locks SRTS and adaptive loops at DS1 and E1 (doc/plan AAL1 chapter, clock
recovery). Commit 82ece97 repairs five receive-path faults that release 1.1 showed at its pins:
an exactly full jitter buffer read as an underrun and a cell meeting an underrun in flight read as
an overflow, a HUNT cell handled before a line's first request started one frame early, a receive
circuit enabled again played its old bytes, a line enabled again past WRITE played unwritten
frames, and CTRL.UTOPIA_RESET could clock a byte of the cell-in cell that reassembly was reading.
The bench run test=repairs checks each of them at the pins. The chip was laid out again from
that commit (run 17), not patched by an ECO.

## Tools

The project needs, on PATH: the `signoff` command, Verilator, Icarus Verilog, Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), OpenSTA (`sta`), KLayout, the
IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`), Python 3 with pytest, and rumur for the Murphi models.

## Test command

    make test

This runs, as parallel make jobs with a summary at the end and each part's log in build/ci:
the reference model's tests, the cell FIFO unit bench, `signoff run signoff/brodnica_ces.toml
--only lock,design,bench`, `--only coverage` and `--only mutants`, and the flow through global
placement and scan stitching (`flow/run_ci_place.sh`) with its checks on that database
(unconstrained endpoints, unmatched constraints, macro legality, supply connections, floorplan
and scan chains) and `signoff run --early` on it. `.ci/run` checks for the tools and calls it.
On commit bf44963 `.ci/run` passed in 2,458 s from a clean clone with an empty HOME, at low
priority beside run 23's ECO rounds and a second flow run, with mutants the longest part. On an
idle machine it took 920 s at bdd2426.

Other targets: `make model` runs the Murphi models (outside CI), `make place` and `make early`
the flow through detailed placement and the early sign-off on it, `make trial-route` a trial
global route of the placed database, `make signoff` the whole chip and sign-off as above, and
`make handoff` the hand-off views.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; top module `brodnica_ces` |
| tb/ | self-checking top-level testbench, and the BIST fault bench that the sign-off runs as an extra bench |
| tests/ | cell FIFO unit bench, model tests, generated cases, scan shift and capture and reset simulations, receive cell time probe |
| model/ | Python reference model, Murphi models |
| constraints/ | SDC by mode (func, shift, bist) and for the flow |
| flow/ | OpenROAD-flow-scripts configuration and hooks, ECO and hand-off scripts |
| scripts/ | floorplan, current-density, density-window, pin-list, feed-point and IR-map scripts, GDS finishing, own checks |
| signoff/ | sign-off configuration, locked limits, coverage exclusions, pending list, own DRC deck |
| doc/ | specification (plan.rst), interface, pin list, integration notes, design review |
| runs/ | run table and run records |
