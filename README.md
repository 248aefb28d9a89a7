# Brodnica-CES

Brodnica-CES is an eight-line DS1/E1 circuit-emulation chip. It carries each line over an ATM
uplink as AAL1 cells (structured n x 64 kb/s circuits or unstructured lines with SRTS), through
a UTOPIA Level 1 port in each direction, and plays received cells back onto the lines with
their clocks recovered by a per-line NCO. Software configures it over SPI. The chip is built flat
in IHP SG13G2 at 116.64 MHz, with 12 SRAMs and 88 pads, in a 3,289.44 um square die.

![Layout](runs/run17_eco4_routed.png)

The picture is the flow's routing view of the final database of run 17 (variant base_eco4,
runs/run17.rst): the two SRAM stacks 40 um in from the west and east core edges, the logic in the
centre column and in the channels between the SRAMs, the empty keep-out at the northeast corner,
and the pad ring.

## Status

Release 1.2 (commit f35f96a, git tag v1.2) passes the whole sign-off run, but the design is
**not signed off** while signoff/pending holds two rows that the sign-off does not judge:
rx_cell_cycles (972 core cycles in a restart transient, against the specification's 64) and the
tool row own:power:sram_access (the power check understates the SRAMs' access power), and
while its layout keeps two M5.e gaps that the kit's deck does not see (Open, below). Its RTL
carries the receive-path repairs of commit 82ece97 (RTL freeze, below). Run 17 (runs/run17.rst) laid the
chip out from a clean clone of 82ece97 with `NUM_CORES=8 SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--record
make signoff`, through three ECO rounds to base_eco3, in 4 h 25 min. Its sign-off failed one
item, the core clock's port-register skew (0.516 ns against 0.5): the line_tx_clk registers of
lines 3 and 4 hung on a leaf behind a repair buffer of the tree step. A fourth ECO round
(`flow/port_clock.tcl`, now part of `flow/run_full.sh`) moved the late output port registers
onto leaves near the clock's mean arrival on run 17's routed database (34 minutes). The whole
sign-off of that database (base_eco4), from a clean clone of f35f96a, says

    SIGNOFF PASS brodnica_ces: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

with the port skew at 0.188 ns, setup +0.023 ns, hold +0.100 ns, IR VDD 0.355% and VSS 0.348%,
and 111.84 mW. The project's own checks all pass on the same database (scan shift and capture,
four-state reset, current density, floorplan). `make handoff RUN="run 17, fourth ECO round"`
wrote the hand-off views from it and doc/pin_list.rst (Release 1.2, below). The lock check had
nothing to compare in the clone's folder; `signoff run --only lock,design` in a checkout with
the same signoff/ files passes. With the two pending rows (below), `signoff run --release` was not
run.

Run 18 (runs/run18.rst) built release 1.2 again with `make signoff` from a clean clone of
93bc235 in 5 h 0 min: every database equals run 17's at the same stage, base_eco4's bit for bit
(the file that the release sign-off judged), and the finished GDS in content. Its sign-off was
stopped after the flow and not rerun.

The flow on main differs from release 1.2's in one step. The stock detailed-placement step
replaces the matched wire estimates (flow/layer_rc.tcl) with the platform's, so the placement
repair saw 58 violating endpoints where there are over 6,000. `flow/place.tcl` now restores them
before the repair. Run 19 (runs/run19.rst) took that change from placement through detailed
routing and four ECO rounds beside run 18: placed timing went from -4.482 to -0.714 ns, global
route from -1.849 to -1.669 ns, and setup at the sign-off's parasitics after one ECO round from
-2.820 to +0.104 ns and after two from +0.032 to +0.153 ns. Its fourth round routed clean, and
no sign-off of a database built with the change had run at this commit.

Run 22 (runs/run22.rst) built main at 094419f, where the power-grid step also fills the Metal5
notches beside the SRAM grid, from a clean clone with `make signoff`. Its detailed route equals
run 19's, and its routed layout before the ECO rounds passes the sign-off's drc, own deck
included. It ended before its finished layout and sign-off.

Release 1.1 (commit e471e5a, run 16) and release 1.0 (commit 5deb08c, run 12) passed the
sign-off run the same way before the receive-path repairs (Release 1.2, below), with the SRAM
access power tool row pending.

Open:

* `brodnica_ces:drc:rule/M5.e`: release 1.2's layout, like the one built from commit 361d837,
  has two Metal5 gaps of 0.23 um against the rule's 0.24 um, at (2859.21, 1051.27) and
  (2859.21, 1262.94). Each lies between the 3 um VSS stripe that the power grid lays over an SRAM
  and the VSS landing of a rail's via stack just past the SRAM's east edge (jb[5] and jb[6]), over
  a run of 1.52 um. The kit's deck measures a line only against the wide parts of the layer, never
  two wide lines, so the sign-off's drc passes both. The power-grid step on main fills every
  same-net Metal5 gap narrower than the technology's spacing table asks (`flow/pdn_notch.tcl`),
  and the sign-off's drc also runs our own deck `signoff/rules/wide_space.drc` (item
  own/wide_space). On run 22's routed layout before its ECO rounds, finished with the seal ring
  and density fill, the sign-off's drc passes with no marker from either deck, and with the two
  VSS fills erased the own deck marks exactly these two gaps (runs/run22.rst). After two of
  run 22's ECO rounds the own deck marks nothing either, and its finished layout (base_eco4) was
  not checked. The miss stands in release 1.2 until a release is built from main.
* The SRAMs' access power is understated by the sign-off's power check, which treats their
  enable pins as independent: 0.884 mW counted from the access rates (run 9) against 0.219 mW
  (run 16's activity, with signoff 1.6d; runs 9 and 12 gave the same, and run 17's release
  sign-off 0.23 mW for all macros), 0.6% of the workload's power. It stands in signoff/pending as
  a tool row, with `scripts/sram_access_power.py` in its place.
* BIST draws 155.31 mW in its window against the workload's 111.84 mW (run 17, base_eco4), 1.39
  times the workload, while the grid is sized for 1.25 times. The drop then is 0.421% on each rail,
  under a third of the bar, and the worst grid item carries 35.1% of its DC limit (the workload's
  worst VDD Metal1 rail) against the 56% bar. runs/bist_power.rst breaks the extra power down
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
* Setup margin at the slow corner is +0.023 ns (run 17, base_eco4), from line 4's
  srts_active_q to its SRTS error register (runs/run17.rst). With the placement fix, run 19 had
  +0.153 ns at the sign-off's parasitics after two ECO rounds (runs/run19.rst), not yet signed
  off.
* After detailed routing the worst path runs from segmentation's request registers to assembly
  buffer 1's write data through one gate whose wire to the SRAM stack is routed about five times
  longer than the placement estimate (0.48 pF against 0.09 pF, run 18). The ECO rounds repair
  it; a copy of the select near the stack would remove it.
* The port-register skew is repaired after routing by the fourth ECO round, not by the tree
  step: the tree step can still hang an output port register behind a repair buffer.
* Metal4's lowest density window is 25.58% against 25% (run 17's GDS, `scripts/density_windows.py`).
* The bench's five runs take 211 s of simulation in the sign-off against a 40 s aim (run 17's
  sign-off, bench check). The run test=repairs alone takes about 80 s, most of it playing out an
  exactly full one-slot buffer (128 frames).
* The cell count is 1.75 times the 32,000 estimate (runs/run1_first_synthesis.rst).

## Targets and measured figures

Figures from run 17's final database (variant base_eco4, runs/run17.rst) and its release
sign-off unless a row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, slow corner | 116.64 MHz (8.5734 ns) | routed setup +0.023 ns | run 17, sign-off slack |
| routed hold, every mode and corner | no negative slack | +0.100 ns (fast corner, func) | run 17, sign-off slack |
| placed timing | an aim of the flow, not of the specification: worst slack no worse than -0.43 ns (5% of the period) | -0.714 ns (func, matched estimates), a miss of the aim; -4.482 ns before the placement repair read the matched estimates (run 18) | run 19, placement checks |
| tree step (before routing) | setup and hold met | -0.02 ns setup, +0.05 ns hold at the flow's estimate | run 17, flow |
| cells (logic, buffers and ties apart) | about 32,000 | 55,170 (12,398 flops) | run 17 |
| utilization (cells + SRAMs over core less keep-out) | 52% (routed) | 52.90% (51.86% over the whole core) | run 17, `scripts/check_floorplan.py` and sign-off |
| die area (outline) | 10.70 to 10.92 mm2 | 10.82 mm2: 2,503.20 um core in a 3,289.44 um die | run 17, sign-off goals |
| rx cell cycles | at most 64 | 57 in the workload; **972 in a restart transient, a miss** (eight E1 lines each with a 31-slot circuit at LINE_DELAY 120, HUNT cells back to back after CORE_RESET) | bench workload run; `tests/rx_cell_time` on the run test=repairs |
| tx cell cycles | at most 64 | 18 | bench workload run |
| UTOPIA clocks per cell, in / out | at most 53 | 53 / 53 | bench workload run |
| coverage, lines / branches | 90% / 90% | 98.6% / 97.1% (the design's own bench alone 98.5% / 97.0%) | run 17's sign-off |
| mutants killed, all / control | (sign-off's bars) | 90% / 85% | run 17's sign-off |
| static IR drop | 1.6% per rail at the workload's power (2% at 1.25 times it) | VDD 0.355% (4.26 mV), VSS 0.348% (4.18 mV), fed at the core supply pads | run 17, sign-off ir |
| power | (workload's peak window, typical corner) | 111.84 mW, all eight loops updating inside the window | run 17, sign-off power |
| current density | 56% of the LEF DC limit at the workload's power (70% at 1.25 times it) | 35.2% on a VDD Metal1 rail (44.0% at 1.25 times the power) | run 17, `scripts/check_current_density.py` |
| detailed-route violations | none | 0 after the route and after each of the four ECO rounds | run 17 |
| global-route overflow | none | 0, with 3,908 diodes at the SRAMs | run 17 |
| DRC, LVS | clean | DRC clean by the kit's main and density decks, but two M5.e gaps that the kit's deck does not see (Open, above); LVS clean (26 of 26). On main, no marker from the kit's decks or our own before the ECO rounds | run 17, sign-off; M5.e on 361d837's layout; run 22, drc of base |
| antennas | clean | 0 nets by the sign-off's check | run 17 |
| clock-pin slew | 150 ps (typical corner) | 136.4 ps at most | run 17, sign-off clocks |
| port-register skew, core_clk | 0.5 ns (slow corner) | 0.188 ns in func and bist (line 4's line_tx_data register); base_eco3 had 0.516 ns before the fourth ECO round | run 17, sign-off clocks |
| scan shift and capture, all eight chains | pass | pass on base_eco4's netlist: 8 chains shifted (longest 1,630 flops); 2 capture patterns, 23,356 captured bits, 0 wrong | run 17, `tests/scan` |
| no unknown control output after reset | pass | pass on base_eco4's netlist | run 17, `tests/xcheck` |
| BIST on the final netlist | passes in simulation | the bench's runs test all 12 SRAMs by BIST between them (jitter buffers in the workload and lines runs, the other four in the control run), and all five runs pass on the synthesized and the final netlist from four initial states; the BIST fault bench (`tb/brodnica_ces_bist_tb.sv`, RTL only) checks that a stuck read-data bit in four SRAMs sets FAIL and that SRAM's bit alone | run 17, sign-off gatesim and coverage |

## Release 1.2

Release 1.2 is commit f35f96a (git tag v1.2). Run 17 (runs/run17.rst) is its release run: a clean
clone of 82ece97 (the same RTL, constraints and flow up to the third ECO round) built by `make
signoff` into an empty build folder, then the fourth ECO round of commit 6faaaee on its routed
database, which `flow/run_full.sh` now runs in every whole run, and the whole sign-off and own
checks from a clean clone of f35f96a. Run 18 rebuilt it with one `make signoff` from a clean
clone of 93bc235. Of the commits after f35f96a, b82db0c changes the placement step (Status,
above), and the rest change records and documents only.

| Check | Result |
|---|---|
| design (14 of 14), size, placement, structure, equiv, crossings (15 of 15), parasitics, corners (15 of 15), exceptions, constrained (26 of 26), sdc (31 of 31), bench (10 of 10), coverage (7 of 7), gatesim (10 of 10), mutants (90% and 85%), rtl, macros (15 of 15), routing, grid (11 of 11), antenna, electrical (28 of 28), goals (6 of 6) | pass |
| slack | pass, 60 of 60: setup +0.023 ns, hold +0.100 ns |
| clocks | pass, 27 of 27: clock-pin slew 136.4 ps, core_clk port skew 0.188 ns |
| power, ir | pass: 111.84 mW; VDD 0.355%, VSS 0.348% |
| drc, lvs | pass: main and density decks clean; LVS 26 of 26 |

`make handoff RUN="run 17, fourth ECO round"` (221 s, with `SIGNOFF` set to the release
sign-off's folder) wrote the hand-off views into build/handoff and read them back into OpenSTA:
all 18 worst slacks (three modes, three corners, setup and hold) equal the sign-off's. The GDS,
the abstract LEF and the LVS netlist's supply connections are not read back. doc/pin_list.rst
comes from the same database, and its 88 pads agree with the interface's pin table; no pad moved
since run 16. doc/integration.rst takes its pin timing from this read-back.

Release 1.1 (commit e471e5a, git tag v1.1, run 16, runs/run16.rst) passed its sign-off run before
the receive-path repairs: SIGNOFF PASS, 28 passed, setup +0.233 ns, hold +0.088 ns, from commit
f1b05d5, which removed three stale pending rows. Release 1.0 (commit 5deb08c, git tag v1.0, run
12) was the first build to pass the whole sign-off, with the earlier tree step: SIGNOFF PASS, 28
passed, setup +0.404 ns, hold +0.093 ns (runs/run12.rst). doc/integration.rst takes its scan slack and
per-pad currents from run 16.

## Sign-off

`signoff` is the project's sign-off command and a required tool. The chip is one flat level,
so the command's own timing is the flat timing. The kit's extra DRC rules are left out, as at a
release of a design over 10,000 cells: on run 6's GDS each of them took over two hours of one
core. The kit's wide-line space rules (M1.e, M1.f, Mn.e, Mn.f) compare a line only with the wide
parts of the layer, so the sign-off's drc also runs `signoff/rules/wide_space.drc`, which
checks every gap of our own wiring beside a wide line, with the rule values read from the kit. `make signoff` builds the chip from RTL to the finished GDS (`flow/run_full.sh`: the flow
with decap in the free sites before detailed routing, then four rounds of the timing ECO on
the routed database, each in a flow variant of its own (`flow/run_eco.sh`, `flow/eco.tcl`:
base_eco, base_eco2, then base_eco3, which first strips the repair's buffer chains and last
upsizes the drivers that its own extraction finds over a limit, then base_eco4, which first
moves output port registers clocked over 0.25 ns after their clock's mean arrival onto a leaf
near it, `flow/port_clock.tcl`, and then repairs as the third), then
`scripts/finish_gds.py` for the seal ring and density fill into build/final_base_eco4), runs
`signoff run signoff/brodnica_ces.toml` on base_eco4
(`SIGNOFF_FLAGS=--record` writes its figures to runs/signoff.csv, which the record check compares
with), and then the project's own checks (`scripts/own_checks.sh`):

| Check | Script |
|---|---|
| scan shift through every chain of the final netlist, and two capture patterns whose captured bits are compared with an evaluation of the netlist from the cells' Liberty functions | `tests/scan/run.sh` |
| no unknown output after reset, four-state, Icarus | `tests/xcheck/run.sh` |
| current density at 56% of the LEF limit on every strap, via, ring segment and pad connection | `scripts/check_current_density.py` |
| floorplan and pads: utilization, square core, empty keep-out, pads per side, SRAM stacks and orientation, scan chains, routing layers | `scripts/check_floorplan.py` |

Each miss stands in signoff/pending with its figure. The sign-off also fails a pending row
under which nothing fails, so a row is removed once a run shows its check clean, and the
sign-off is run again without it (runs 16 and 17). `make handoff` then writes the hand-off
views into build/handoff (`flow/handoff.sh`): the GDS, an abstract LEF, a Liberty timing model
for each corner (each written in an OpenROAD session of its own), the netlist and one with
supplies for LVS, the sign-off's SPEF for each corner and one SDC for each mode, and reads them
back into OpenSTA; on the databases of runs 16 and 17 the read-back gave all 18 worst slacks of
the sign-off.
It also writes doc/pin_list.rst (`scripts/pin_list.py`), which it holds to the interface's pin
table. Other analyses take the same configuration with variables: `-D power_test=control -D
power_from=bist_start_ns -D power_to=bist_end_ns` gives the power of one BIST run.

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
On commit 33f307b `.ci/run` passed in 1,211 s from a clean clone with an empty HOME, beside run
22's third ECO round, with mutants the longest part (1,074 s at 094419f beside run 22's synthesis
and placement, 796 s at 2c8d5a1 beside run 19's ECO rounds, 914 s at 9148e10 beside one DRC run, 920 s at bdd2426 on an idle machine, 1,156 s at 40c5745 beside run 17's ECO rounds, 636 s at a333725 on an idle machine, 681 s at e471e5a beside run 16's synthesis and placement, 615 s at df7285b beside run 15's first ECO round, 513 s at 52061da beside a partial sign-off, 605 s at 17151ae beside run
13's flow, 688 s at f7968d8 beside one sign-off power run, 767 s at 3889e36 beside an ECO run,
2,848 s before).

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
