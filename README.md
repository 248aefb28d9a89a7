# Brodnica-CES

Brodnica-CES is an eight-line DS1/E1 circuit-emulation chip. It carries each line over an ATM
uplink as AAL1 cells (structured n x 64 kb/s circuits or unstructured lines with SRTS), through
a UTOPIA Level 1 port in each direction, and plays received cells back onto the lines with
their clocks recovered by a per-line NCO. Software configures it over SPI. The chip is built flat
in IHP SG13G2 at 116.64 MHz, with 12 SRAMs and 88 pads, in a 3,289.44 um square die.

![Layout](runs/run9_routed.png)

The picture is the flow's routing view of run 9's final database (runs/run9.rst): the two SRAM
stacks 40 um in from the west and east core edges, the logic in the centre column and in the
channels between the SRAMs, the empty keep-out at the northeast corner, and the pad ring.

## Status

The design is **not signed off**. Run 9 (runs/run9.rst) built the chip at its final outline from
a clean checkout to the finished GDS in 2 h 58 min (flow of commit 42380a4, fill of 8b2c7dc), and
its whole sign-off at commit 9a54369 (`signoff run --record -j 12`, out build/signoff) says
**SIGNOFF FAIL**: 26 checks pass and three fail, each on one or two items (drc, slack, clocks;
below). Each of the three has a fix committed since, and run 9's database judged with the present
configuration still misses one hold endpoint by 32 ps, 9 clock pins' slew and the two Metal5
markers, which stand in signoff/pending. The next run of `make signoff` from a clean checkout
decides.

Closed by run 9, each against run 8:

* antennas: none by the sign-off's check (run 8: 4 nets), and the stricter copy of the kit's
  antenna deck finds 2 gates at a ratio of 200.7 at most, none near an SRAM (run 8: 12 gates,
  8 over 220, up to 455.5);
* Metal2 density: every 800 um window at 30.10% or more (run 8: 24.0% in two windows);
* hold after the tree step: -0.01 ns at the flow's estimate, one endpoint's worth (run 8's tree
  step on the same netlist: -0.82 ns on 43 endpoints);
* scan capture: timed in the shift mode and simulated (two patterns, 23,260 captured bits
  compared with an evaluation of the netlist).

Open, with the fix that follows each (committed after run 9 unless said otherwise):

* Hold: -0.032 ns on one endpoint in func, shift and bist at the fast corner (a jitter-buffer
  write-data register). The second ECO round repaired it to +0.031 ns with its changed nets
  estimated, and the reroute took it below. flow/eco.tcl now repairs hold to 0.1 ns.
* Clock-pin slew: 419.66 ps on 9 line synchronizer flops against 150 ps at the typical corner.
  Each line's six synchronizer flops hung on one early leaf buffer. The tree step now gives
  each synchronizer its own leaf, and the ECO splits shared leaves (flow/line_sync_split.tcl).
* DRC M5.b: 2 markers at the west SRAM stack, where an SRAM grid's VDD Metal5 stripe ends
  0.17 um from a VDD rail's via-stack landing. flow/pdn_notch.tcl fills such notches after the
  grid and in the ECO; on run 9's database it fills exactly those two.
* Setup in func and bist at the slow corner, -0.741 ns from `line_rx_data[0]` to the first
  scan data pin of chain 0, under the line inputs' 8.5734 ns bound. That pin passes nothing in
  functional mode, but the scan flops' arcs ignore scan_en. constraints/lines.sdc now bounds the
  line inputs' paths to scan data pins by the scan period, and on run 9's database setup then
  passes in every mode and corner (+0.428 ns, func and bist, slow).
* Clock check configuration: the list of registers clocked apart for pin timing matched no
  register in run 9's sign-off. With the netlist's names and both synchronizer stages listed,
  port skew passes on run 9's database and the slew items above are what is left of the check.
* A third ECO round on run 9's database with the fixes above was started in the last hour and
  had not finished when this landed; its result is not recorded.
* The bench's four runs take 162 s in the sign-off against the 40 s aim, since the workload now
  runs 29.7 ms of chip time (adaptive loop updates every 128 frames, finding S1 in real time).
* The cell count is 1.75 times the 32,000 estimate (runs/run1_first_synthesis.rst).

## Targets and measured figures

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, slow corner | 116.64 MHz (8.5734 ns); placed worst slack no worse than -0.43 ns | placed WNS -4.571 ns (func, matched estimates); after the tree +0.006 ns before the last legalisation, -0.92 ns after it (flow's estimate) | run 9 |
| routed timing, every mode and corner | no negative slack | setup -0.741 ns (func and bist, slow, one scan data pin under the line inputs' bound; +0.428 ns with the present constraints), hold -0.032 ns (fast, one endpoint) | run 9, sign-off slack |
| hold after the tree step | none negative | -0.01 ns (run 8's tree step: -0.82 ns) | run 9 |
| cells (logic, buffers and ties apart) | about 32,000 | 55,096 (12,350 flops) | run 9 |
| utilization (cells + SRAMs over core less keep-out) | 52% (routed) | 52.78% (51.75% over the whole core) | run 9, `scripts/check_floorplan.py` |
| die area (outline) | 10.70 to 10.92 mm2 | 10.82 mm2: 2,503.20 um core in a 3,289.44 um die | run 9, sign-off goals |
| rx cell cycles | at most 64 | 57 | bench workload run |
| tx cell cycles | at most 64 | 18 | bench workload run |
| UTOPIA clocks per cell, in / out | at most 53 | 53 / 53 | bench workload run |
| coverage, lines / branches | 90% / 90% | 98.6% / 97.0% | run 9's sign-off |
| mutants killed, all / control | (sign-off's bars) | 90% / 85% | run 9's sign-off |
| static IR drop | 1.6% per rail at the workload's power (2% at 1.25 times it) | VSS 0.289% (3.47 mV), VDD 0.284% (3.41 mV), fed at the core supply pads | run 9, sign-off ir |
| power | (workload's peak window, typical corner) | 108.4 mW, all eight loops updating inside the window | run 9, sign-off power |
| current density | 56% of the LEF DC limit at the workload's power (70% at 1.25 times it) | 25.1% on a VSS Metal1 rail (31.4% at 1.25 times the power); pad connections and feed points carry 17.4 to 25.6 mA a pad | run 9, `scripts/check_current_density.py` |
| detailed-route violations | none | 0 after the route and after each ECO round | run 9 |
| global-route overflow | none | 0, with 3,908 diodes at the SRAMs | run 9 |
| DRC, LVS | clean | LVS clean (26 of 26); density deck clean (Metal2 lowest window 30.10%); main deck 2 M5.b markers | run 9, sign-off |
| antennas | clean | 0 nets by the sign-off's check; stricter deck 2 gates at 200.7 at most | run 9 |
| clock-pin slew | 150 ps (typical corner) | 419.66 ps on 9 line synchronizer pins (run 8: 76 ps) | run 9, sign-off clocks with the present configuration |
| scan shift and capture, all eight chains | pass | pass on base_eco2's netlist: 8 chains shifted (longest 1,623 flops); 2 capture patterns, 23,260 captured bits, 0 wrong | run 9, `tests/scan` |
| no unknown control output after reset | pass | pass on base_eco2's netlist | run 9, `tests/xcheck` |

## Sign-off of run 9

`signoff run --record -j 12` on run 9's second ECO round (variant base_eco2) and its finished
GDS, at commit 9a54369 with an empty pending list, 1 h 18 min, out build/signoff; its figures are
in runs/signoff.csv. Verdict **SIGNOFF FAIL**: 26 passed; failed drc, slack and clocks.

| Check | Result |
|---|---|
| lock, design, size, placement, structure, equiv, crossings (14 of 14), parasitics, corners, exceptions, constrained (26 of 26), sdc (31 of 31), bench (9 of 9), coverage (8 of 8), gatesim (8 of 8), mutants, rtl, macros (15 of 15), routing (6 of 6), grid (11 of 11), lvs (26 of 26), goals (6 of 6) | pass |
| antenna | pass, no net over the ratio |
| electrical | pass, 28 of 28 |
| power | pass: 108.4 mW in the workload's peak window at the typical corner |
| ir | pass: VSS 0.289% (3.47 mV), VDD 0.284% (3.41 mV), fed at the pads |
| slack | fail, 55 of 60: setup -0.741 ns in func and bist (slow) from `line_rx_data[0]` to the first scan data pin of chain 0; hold -0.032 ns in func, shift and bist (fast) on one jitter-buffer write-data register |
| clocks | error: the registers listed as clocked apart matched none by the pattern given |
| drc | fail: M5.b, 2 markers; the density deck passes |

With the configuration and constraints committed since (88cf3fa, 0444e9b), the same database
gives slack 57 of 60 (hold -0.032 ns only) and clocks 24 of 27 (slew only), by `signoff run
--only clocks,slack,sdc,constrained,exceptions` (out build/so-r9-fix and build/so-r9-clocks). The
hand-off views of run 9's database read back into OpenSTA equal the sign-off's worst slack in the
12 shift and hold figures; the 6 setup figures of func and bist differ by the new scan data pin
bound, and the read-back says so and fails, as it should. Runs 6 to 8 are in runs/.

## Sign-off

`signoff` is the project's sign-off command and a required tool. The chip is one flat level,
so the command's own timing is the flat timing. The kit's extra DRC rules are left out, as at a
release of a design over 10,000 cells: on run 6's GDS each of them took over two hours of one
core. `make signoff` builds the chip from RTL to the finished GDS (`flow/run_full.sh`: the flow
with decap in the free sites before detailed routing, then two rounds of the timing ECO on the
routed database, each in a flow variant of its own (`flow/run_eco.sh`, `flow/eco.tcl`: base_eco,
then base_eco2), then `scripts/finish_gds.py` for the seal ring and density fill into
build/final_base_eco2), runs `signoff run signoff/brodnica_ces.toml` on base_eco2
(`SIGNOFF_FLAGS=--record` writes its figures to runs/signoff.csv, which the record check compares
with), and then the project's own checks (`scripts/own_checks.sh`):

| Check | Script |
|---|---|
| scan shift through every chain of the final netlist, and two capture patterns whose captured bits are compared with an evaluation of the netlist from the cells' Liberty functions | `tests/scan/run.sh` |
| no unknown output after reset, four-state, Icarus | `tests/xcheck/run.sh` |
| current density at 56% of the LEF limit on every strap, via, ring segment and pad connection | `scripts/check_current_density.py` |
| floorplan and pads: utilization, square core, empty keep-out, pads per side, SRAM stacks and orientation, scan chains, routing layers | `scripts/check_floorplan.py` |

Each miss stands in signoff/pending with its figure. `make handoff` then writes the hand-off
views into build/handoff (`flow/handoff.sh`): the GDS, an abstract LEF, a Liberty timing model
for each corner (each written in an OpenROAD session of its own), the netlist and one with
supplies for LVS, the sign-off's SPEF for each corner and one SDC for each mode, and reads them
back into OpenSTA; on run 8's database the read-back gave all 18 worst slacks of the sign-off.
It also writes doc/pin_list.rst (`scripts/pin_list.py`), which it holds to the interface's pin
table. Other analyses take the same configuration with variables: `-D power_test=control -D
power_from=bist_start_ns -D power_to=bist_end_ns` gives the power of one BIST run.

## RTL freeze

RTL is frozen at commit cc0d86c. One change followed, for a reason from the reference model:
CR_GAIN resets to 0x001A (commit 320e68b), since the earlier 0x0084 did not lock either loop
type in the model's lock tests, and 0x001A locks SRTS and adaptive loops at DS1 and E1 (doc/plan
AAL1 chapter, clock recovery).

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
On commit 3889e36 it passed in 767 s with an ECO run sharing the machine (2,848 s before).

Other targets: `make model` runs the Murphi models (outside CI), `make place` and `make early`
the flow through detailed placement and the early sign-off on it, `make trial-route` a trial
global route of the placed database, `make signoff` the whole chip and sign-off as above, and
`make handoff` the hand-off views.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; top module `brodnica_ces` |
| tb/ | self-checking top-level testbench |
| tests/ | cell FIFO unit bench, model tests, generated cases, scan shift and capture and reset simulations |
| model/ | Python reference model, Murphi models |
| constraints/ | SDC by mode (func, shift, bist) and for the flow |
| flow/ | OpenROAD-flow-scripts configuration and hooks, ECO and hand-off scripts |
| scripts/ | floorplan, current-density, density-window, pin-list and feed-point scripts, GDS finishing, own checks |
| signoff/ | sign-off configuration, locked limits, coverage exclusions, pending list |
| doc/ | specification (plan.rst), interface, pin list, integration notes, design review |
| runs/ | run table and run records |
