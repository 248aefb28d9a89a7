# Brodnica-CES

Brodnica-CES is an eight-line DS1/E1 circuit-emulation chip. It carries each line over an ATM
uplink as AAL1 cells (structured n x 64 kb/s circuits or unstructured lines with SRTS), through
a UTOPIA Level 1 port in each direction, and plays received cells back onto the lines with
their clocks recovered by a per-line NCO. Software configures it over SPI. The chip is built flat
in IHP SG13G2 at 116.64 MHz, with 12 SRAMs and 88 pads, in a 3,289.44 um square die.

![Layout](runs/run17_routed.png)

The picture is the flow's routing view of run 17's final database (runs/run17.rst): the two SRAM
stacks 40 um in from the west and east core edges, the logic in the centre column and in the
channels between the SRAMs, the empty keep-out at the northeast corner, and the pad ring.

## Status

The chip at HEAD is **not signed off**. Its RTL carries the receive-path repairs of commit
82ece97 (RTL freeze, below). Run 17 (runs/run17.rst, layout picture runs/run17_routed.png) laid it
out from a clean clone of that commit with the same command as run 16, to the finished GDS in
4 h 25 min. The whole sign-off of its database, from a clean clone of a54760e (the repairs' bench
run, the BIST fault bench and the sign-off configuration on top of 82ece97), says

    SIGNOFF FAIL brodnica_ces (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, rebuilt, levels, faults, record

Setup (+0.032 ns), hold (+0.100 ns), routing, DRC, LVS, IR (VDD 0.355%, VSS 0.348%), power
(111.83 mW), the bench's five runs on RTL and both netlists, coverage and mutants all pass. The one
miss is the core clock's port-register skew, 0.516 ns against 0.5 in func and bist: line 3's
line_tx_clk register is clocked from a leaf behind a repair buffer of the tree step, 0.52 ns
after the mean of the 16 line output registers. It stands in signoff/pending with its figure,
and a clock ECO on run 17's routed database that moves that register onto an earlier leaf is the
next step. The targets table below gives run 17's figures.

The text from here to the targets table is release 1.1's, as signed off with run 16.

Release 1.1 was **signed off** at commit e471e5a (git tag v1.1). Run 16
(runs/run16.rst) built it from a clean clone of that commit into an empty build folder with one
command, `NUM_CORES=8 SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--record make signoff`. The flow and its
three ECO rounds reached the finished GDS in 3 h 40 min, with the tree step meeting setup and
hold before routing (+0.01 ns and +0.05 ns at the flow's estimate). The sign-off in that run
found every check clean, but failed routing and drc because signoff/pending still held run 15's
three rows for them ("nothing fails under the pending row: remove the row"). Commit f1b05d5
removes those rows and changes nothing else that the sign-off reads. The whole sign-off, run
again on run 16's database from a clean clone of f1b05d5, says

    SIGNOFF PASS brodnica_ces: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The project's own checks all pass on the same database (scan shift and capture, four-state
reset, current density, floorplan). The lock check had nothing to compare in the clones'
folders, and `signoff run --only lock,design` in a checkout with the same signoff/ files passed.
signoff/pending holds one row, a tool row for the SRAM access power (below), which the sign-off
does not judge, so `signoff run --release` was not run.

Release 1.0 (commit 5deb08c, run 12) was signed off the same way with the earlier tree step,
which left setup at -3.72 ns and hold at -0.19 ns before routing. Run 15, the first whole run of
the new tree step, failed routing and DRC because the third ECO round's extraction dropped the
router's patches from its database; commit 338ac3e runs that extraction in a session of its own,
and run 16 is the first whole run with it.

Open:

* The SRAMs' access power is understated by the sign-off's power check, which treats their
  enable pins as independent: 0.884 mW counted from the access rates against 0.219 mW (run 16's
  activity, with signoff 1.6d; runs 9 and 12 gave the same), 0.6% of the workload's power. It
  stands in signoff/pending as a tool row, with `scripts/sram_access_power.py` in its place.
* BIST draws 152.0 mW in its window against the workload's 108.3 mW (run 12), 1.40 times the
  workload, while the grid is sized for 1.25 times. The drop then is 0.363% (VSS), under a
  quarter of the bar, and the worst grid item carries 46.1% of its DC limit (a VDD Metal1 rail)
  against the 56% that holds at the workload's power, with 24.6 to 35.2 mA a pad.
  runs/bist_power.rst breaks the extra power down on run 14's database
  (scripts/power_breakdown.py). About 30 mW comes from the datapath clock gates, which the
  datapath reset holds open during BIST. Another 9.8 mW comes from the shared March address and
  data, which toggle the ten idle SRAMs' BIST pins. Both causes are in the frozen RTL and are
  not changed. The BIST window was not run again on run 16's database.
* The core handles a received cell within 64 core cycles except in a restart transient. With a
  31-slot circuit at LINE_DELAY 120 on each of the eight E1 lines and their HUNT cells back to
  back after CTRL.CORE_RESET, four cells wait for the four-entry filler queue and the longest
  takes 972 core cycles (`tests/rx_cell_time` on the bench run test=repairs). No cell is lost,
  because ClAv holds the ATM layer. STAT_RX_CELL_CYCLES_MAX saturates at 255 there. The row
  rx_cell_cycles in signoff/pending carries the miss, and the interface states the exception.
* The core clock's port-register skew is 0.516 ns against 0.5 (run 17, above).
* Setup margin at the slow corner is +0.032 ns (run 17), from the SPI slave's request address
  to an answer register (runs/run17.rst).
* Metal4's lowest density window is 25.58% against 25% (run 17's GDS, `scripts/density_windows.py`).
* The bench's five runs take 211 s of simulation in the sign-off against a 40 s aim (run 17's
  sign-off, bench check). The run test=repairs alone takes about 80 s, most of it playing out an
  exactly full one-slot buffer (128 frames).
* The cell count is 1.75 times the 32,000 estimate (runs/run1_first_synthesis.rst).

## Targets and measured figures

Figures from run 17 (variant base_eco3, runs/run17.rst) unless a row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, slow corner | 116.64 MHz (8.5734 ns) | routed setup +0.032 ns | run 17, sign-off slack |
| routed hold, every mode and corner | no negative slack | +0.100 ns (fast corner, func) | run 17, sign-off slack |
| placed timing | placed worst slack no worse than -0.43 ns | -4.571 ns (func, matched estimates) | run 12, placement checks (not run since) |
| tree step (before routing) | setup and hold met | -0.02 ns setup, +0.05 ns hold at the flow's estimate | run 17, flow |
| cells (logic, buffers and ties apart) | about 32,000 | 55,170 (12,398 flops) | run 17 |
| utilization (cells + SRAMs over core less keep-out) | 52% (routed) | 52.89% (51.86% over the whole core) | run 17, `scripts/check_floorplan.py` and sign-off |
| die area (outline) | 10.70 to 10.92 mm2 | 10.82 mm2: 2,503.20 um core in a 3,289.44 um die | run 17, sign-off goals |
| rx cell cycles | at most 64 | 57 in the workload; **972 in a restart transient, a miss** (eight E1 lines each with a 31-slot circuit at LINE_DELAY 120, HUNT cells back to back after CORE_RESET) | bench workload run; `tests/rx_cell_time` on the run test=repairs |
| tx cell cycles | at most 64 | 18 | bench workload run |
| UTOPIA clocks per cell, in / out | at most 53 | 53 / 53 | bench workload run |
| coverage, lines / branches | 90% / 90% | 98.6% / 97.1% (the design's own bench alone 98.5% / 97.0%) | run 17's sign-off |
| mutants killed, all / control | (sign-off's bars) | 90% / 85% | run 17's sign-off |
| static IR drop | 1.6% per rail at the workload's power (2% at 1.25 times it) | VDD 0.355% (4.26 mV), VSS 0.348% (4.18 mV), fed at the core supply pads | run 17, sign-off ir |
| power | (workload's peak window, typical corner) | 111.83 mW, all eight loops updating inside the window | run 17, sign-off power |
| current density | 56% of the LEF DC limit at the workload's power (70% at 1.25 times it) | 35.2% on a VDD Metal1 rail (44.0% at 1.25 times the power) | run 17, `scripts/check_current_density.py` |
| detailed-route violations | none | 0 after the route and after each ECO round | run 17 |
| global-route overflow | none | 0, with 3,908 diodes at the SRAMs | run 17 |
| DRC, LVS | clean | DRC clean (main deck and density deck), LVS clean (26 of 26) | run 17, sign-off |
| antennas | clean | 0 nets by the sign-off's check | run 17 |
| clock-pin slew | 150 ps (typical corner) | 136.4 ps at most | run 17, sign-off clocks |
| port-register skew, core_clk | 0.5 ns (slow corner) | **0.516 ns in func and bist, a miss** (line 3's line_tx_clk register) | run 17, sign-off clocks |
| scan shift and capture, all eight chains | pass | pass on base_eco3's netlist: 8 chains shifted (longest 1,630 flops); 2 capture patterns, 23,356 captured bits, 0 wrong | run 17, `tests/scan` |
| no unknown control output after reset | pass | pass on base_eco3's netlist | run 17, `tests/xcheck` |
| BIST on the final netlist | passes in simulation | the bench's runs test all 12 SRAMs by BIST between them (jitter buffers in the workload and lines runs, the other four in the control run), and all five runs pass on the synthesized and the final netlist from four initial states; the BIST fault bench (`tb/brodnica_ces_bist_tb.sv`, RTL only) checks that a stuck read-data bit in four SRAMs sets FAIL and that SRAM's bit alone | run 17, sign-off gatesim and coverage |

## Release 1.1

Release 1.1 is commit e471e5a (git tag v1.1). Run 16 (runs/run16.rst) is its release run: a
clean clone of that commit, `make signoff` into an empty build folder from RTL to the finished
GDS, the whole sign-off and the own checks, then `make handoff`. Its sign-off verdict is the one
of the second sign-off above, on the same database, from commit f1b05d5, which removes the
three stale pending rows. The commits after e471e5a change records, documents and that pending
file only.

| Check | Result |
|---|---|
| design, size, placement, structure, equiv, crossings (14 of 14), parasitics, corners (15 of 15), exceptions, constrained (26 of 26), sdc (31 of 31), bench (9 of 9), coverage (8 of 8), gatesim (8 of 8), mutants, rtl, macros (15 of 15), routing, grid (11 of 11), antenna, electrical (28 of 28), goals (6 of 6) | pass |
| slack | pass, 60 of 60: setup +0.233 ns, hold +0.088 ns |
| clocks | pass, 27 of 27: clock-pin slew 76.4 ps, port skew within every bar |
| power, ir | pass: 109.56 mW; VDD 0.355%, VSS 0.309% |
| drc, lvs | pass: main and density decks clean; LVS 26 of 26 |

`make handoff RUN="run 16"` (228 s) wrote the hand-off views into build/handoff and read them back
into OpenSTA: all 18 worst slacks (three modes, three corners, setup and hold) equal the
sign-off's. The GDS, the abstract LEF and the LVS netlist's supply connections are not read
back. doc/pin_list.rst comes from the same database, and its 88 pads agree with the
interface's pin table. The layout picture and the sign-off's IR maps (scripts/ir_map.py) are
runs/run16_*.png; the IR and current-density excerpts and the worst paths of each mode are in
runs/run16.rst.

Release 1.0 (commit 5deb08c, git tag v1.0, run 12) was the first signed-off build, with the
earlier tree step: SIGNOFF PASS, 28 passed, setup +0.404 ns, hold +0.093 ns (runs/run12.rst).
doc/integration.rst takes its pin timing, scan slack and per-pad currents from run 16.

## Sign-off

`signoff` is the project's sign-off command and a required tool. The chip is one flat level,
so the command's own timing is the flat timing. The kit's extra DRC rules are left out, as at a
release of a design over 10,000 cells: on run 6's GDS each of them took over two hours of one
core. `make signoff` builds the chip from RTL to the finished GDS (`flow/run_full.sh`: the flow
with decap in the free sites before detailed routing, then three rounds of the timing ECO on
the routed database, each in a flow variant of its own (`flow/run_eco.sh`, `flow/eco.tcl`:
base_eco, base_eco2, then base_eco3, which first strips the repair's buffer chains and last
upsizes the drivers that its own extraction finds over a limit), then
`scripts/finish_gds.py` for the seal ring and density fill into build/final_base_eco3), runs
`signoff run signoff/brodnica_ces.toml` on base_eco3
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
sign-off is run again without it (run 16). `make handoff` then writes the hand-off
views into build/handoff (`flow/handoff.sh`): the GDS, an abstract LEF, a Liberty timing model
for each corner (each written in an OpenROAD session of its own), the netlist and one with
supplies for LVS, the sign-off's SPEF for each corner and one SDC for each mode, and reads them
back into OpenSTA; on run 16's database the read-back gave all 18 worst slacks of the sign-off.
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
On commit bdd2426 `.ci/run` passed in 920 s from a clean clone with an empty HOME, on an idle
machine, with mutants the longest part (1,156 s at 40c5745 beside run 17's ECO rounds, 636 s at a333725 on an idle machine, 681 s at e471e5a beside run 16's synthesis and placement, 615 s at df7285b beside run 15's first ECO round, 513 s at 52061da beside a partial sign-off, 605 s at 17151ae beside run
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
| signoff/ | sign-off configuration, locked limits, coverage exclusions, pending list |
| doc/ | specification (plan.rst), interface, pin list, integration notes, design review |
| runs/ | run table and run records |
