# Quartzsite-WFC

Quartzsite-WFC is a waveform calibrator for one 1,024-cell switched-capacitor
sampling chip with eight channels, built as a hard block (`wfc`) on IHP SG13G2 at
103 MHz. It calibrates each 14-bit sample with per-cell offset and gain tables,
resamples the eight lanes onto a uniform time grid from the cells' measured widths,
finds pulses with a digital constant-fraction discriminator, stores one event of
1,024 sample sets in two SRAMs and sends the waveforms and hit records out on two
AXI4-Streams. Software loads the five table SRAMs and the registers over AXI4-Lite.

![Layout of wfc, release 1.2 (R16)](doc/layout.png)

**Status: signed off, release 1.2.** Release 1.2 is ECO 1 made on the final
database of release 1.1, by the patches, scripts and flow of `c9635d4`.
`make signoff` of `c9635d4` from a clean checkout and an empty build folder (R16)
rebuilds 1.1's `6_final.odb` byte for byte and gives SIGNOFF PASS for `wfc`
(29 checks), applies the ECO to that database and gives SIGNOFF PASS for
`wfc_eco1` (30 checks), and `signoff run signoff/wfc_eco1.toml --release` on the
same build passes (31 checks passed, the record included). The project's own checks pass on the ECO's
final layout: insertion and skew in both modes at both corners, clock gating,
scan shift through the eight chains, TopMetal2, shared tie cells, the three power
runs and `check_views`. `signoff/pending` is empty. Later commits on `main`
change only the README, `doc/` and `runs/`. The record is
`runs/09_release_1_2.rst`; the ECO note is `doc/eco_counter_clear.rst`.

What 1.2 changes: software clears `IGNORED_STARTS` by a write to `EVENT_INFO`
whose `wstrb` selects byte 2 or 3, and `HIT_DROPS` by a write to it that selects
byte 0 or 1; both answer OKAY and ignore the data, and the event number stays
read-only. An interval error set on either edge of a `STATUS` clear now stays
set, as the interface states (1.1 lost one set on the first edge). Nothing
changes at the pins: the LEF equals 1.1's byte for byte, and the ports, pin
shapes, outline, port budgets and clock tree cells are 1.1's. The ECO added 60
cells to 1.1's 61,192 and moved, removed or resized none; 162 nets were
rerouted. Only the timing views are new (`build/wfc_eco1/views/`). Setup at
sign-off is +0.406 ns (1.1: +0.415 ns), hold +0.054 ns (the same), and the
clock figures lie within 2 ps of 1.1's (`doc/integration.rst`).

`main` now builds release 2.0, which is not yet signed off: ECO 1 folded into
the RTL (`rtl/` equals the patched RTL of `c9635d4` byte for byte), a revision
field in `ID` bits 7:0 driven by eight kept tie pairs, 81 clusters of 14 spare
cells spread over the standard-cell area (`doc/spares.rst`), clock leaves of at
most seven sinks, and 1.1's outline, pins and SRAM places fixed by number in the
floorplan. `make signoff` on `main` builds and signs off 2.0 only; ECO 1's patch,
edit script and `wfc_eco1` configuration are in `c9635d4`.

Rebuilding each release, from a clean checkout beside this one (so that `lock`
finds the locked files) and an empty `build/`:

- 1.2: check out `c9635d4` and run `make signoff` there (R16). It builds 1.1
  on the way.
- 1.1: `make gds` in a checkout of `c9635d4` rebuilds 1.1's database byte for
  byte (R15, R16), and `signoff run signoff/wfc.toml` signs it off; or check
  out `4411513` and run `make signoff` there (R13, record
  `runs/08_release_1_1_run.rst`).
- 1.0: check out `c49732c` and run `make signoff` there (R9, record
  `runs/06_release_run.rst`). Release 1.0's own `runs/signoff.csv` is that of
  commit `78dd8cb`, which recorded R9.

The locked testbench and case data are now 1.2's, so the sign-off's `lock`
item fails in the checkouts of 1.0, 1.1 and 1.2, whose benches are the earlier
ones. Their builds are unchanged.

Release 1.1 kept release 1.0's RTL, outline, pins, port budgets, constraints,
scan ports and testbench, and its LEF equals 1.0's byte for byte. It changed the
flow. Every step reads the standard-cell Liberty that the sign-off reads
(revision 0.1.3; the run-time copy gives the antenna diode no fanout load, as the
sign-off counts it). The clock tree hangs its deepest level-1 gates from the
mouth, moves the free-running registers to the first trunk buffer, and keeps its
balancing pads below the level-1 gates. Tie cells are shared (1,473 for 9,477
loads), each scan chain is ordered by clock gate within its strip, the
global-route hold margin comes from a hold correlation, and the ECO repairs setup
to 0.35 ns and buffers outputs over their routed capacitance limit. Against 1.0
(R9) this gained: the latest clock sink at 2.482 ns at the slow corner (2.670 ns)
against the 2.7 ns cap; idle clock-network power 1.893 mW (2.397 mW); 61,192
placed cells in 1.1601 mm2 (70,407 in 1.2398 mm2); 1,154 hold buffers (2,797).

## Targets and results

Figures from the runs in `runs/index.rst`. R16 is `make signoff` of `c9635d4`,
release 1.2, from a clean checkout and an empty build folder; the figures below
are of its ECO layout (`wfc_eco1`), and its record, with every figure set against
release 1.1's (R13), is `runs/09_release_1_2.rst`. Release 1.1's own figures and
their comparison with 1.0's are in `runs/08_release_1_1_run.rst`.

| Target | Specification | Result | Run |
|---|---|---|---|
| Setup at 103 MHz, slow corner, 5% OCV | slack at least 0 | +0.406 ns (func), output setup +2.029 ns (sign-off) | R16 |
| Hold at the fast corner | slack at least 0 | +0.054 ns (func), +0.059 ns (shift), output hold +0.114 ns (sign-off) | R16 |
| Slew, capacitance and fanout | within the Liberty limits | 19 of 19 items pass (sign-off) | R16 |
| Clock insertion at every flop and SRAM clock pin | at most 2.7 ns | 2.483 ns slow, 1.161 ns fast, both modes (own check on the sign-off SPEF) | R16 |
| Clock skew | at most 0.6 ns | 0.581 ns slow, 0.341 ns fast | R16 |
| Write latency, set to event buffer | at most 14 cycles | 12 cycles, measured at the ports | bench |
| Throughput | one set per cycle | 1,000 sets per 1,000 offered | bench |
| Operand isolation | multiplier inputs of disabled lanes and divider inputs between hits hold still | no change in any testbench run on release 1.1's RTL (92,520 disabled-lane cycles in `twolane`, 107,278 divider cycles in `workload`); both mutants caught by `tests/isolation_fails.sh`. ECO 1's patch does not touch the lanes (`wfc_lane.sv`) | bench, CI |
| Outline | 1.6:1 at 53% starting utilization, die at most 5,021,951 um2 | core 2,806.56 x 1,753.92 um, 52.85%; die 2,826.72 x 1,776.60 um | R5, R16 |
| Size | about 32,000 placed cells (estimate) | 51,430 synthesized (the patched RTL, equivalence reference), 61,252 placed and routed (no fill) | R16 |
| Clock gating | at least 90% of flops gated | 99.39% of 9,026 flops, none behind more than two gates | R16 |
| Idle standard-cell power | at most 15% of full load | 6.20% (2.132 of 34.385 mW), final netlist, sign-off SPEF | R16 |
| Two-lane total power | at most 40% of full load | 36.26% (estimate: SRAMs from abstract views) | R16 |
| Static IR drop | at most 3% per rail | 0.063% (0.755 mV) on VDD, 0.099% (1.19 mV) on VSS, each rail fed at the chip's 894 TopMetal2 crossings (sign-off) | R16 |
| Layers | Metal1 to TopMetal1, nothing on TopMetal2 | no shape on TopMetal2 in the database or GDS | R16 |
| Pins | ADC and event west, streams east, AXI4-Lite north | held by `flow/check_floorplan.py` in CI | CI |
| Full scan | eight chains | 8 chains (173 on `aclk`, 1,264 to 1,266 on `clk`), shift simulation passes on the final netlist | R16 |
| DRC and LVS | clean | KLayout DRC with the kit's decks (862 rules): no marker (metal density not judged, no fill in the block); LVS passes (11 of 11) | R16 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS for `wfc_eco1` (30 checks passed; rebuilt, levels, faults and record not applicable) and for `wfc`, release 1.1 rebuilt (29 passed); `--release` of `wfc_eco1` on the same build: 31 checks passed, the record included | R16 |

The RTL was frozen at R5: synthesized standard-cell area 0.877 mm2, macro area
1.724 mm2, and the 53% outline at 1.6:1 gives a core of 2,806.56 x 1,753.92 um in a
die of 2,826.72 x 1,776.60 um (5,021,951 um2, the limits' die-area goal). The only
RTL change after the freeze is ECO 1's patch (`eco/counter_clear/rtl.patch`, in
`wfc.sv`, `wfc_axil.sv`, `wfc_core.sv`, `wfc_hit_path.sv` and
`wfc_sequencer.sv`), made on the routed database of 1.1. The power figures come
from `make power_runs` on the final netlist at the typical corner, with the
sign-off command's typical SPEF of the final layout; the SRAM figures rest on the
kit's typical-only abstract views and are estimates. OpenSTA undercounts the
SRAMs' access power, so the script also counts accesses from the simulation and
judges the larger. The full report is `build/wfc_eco1/reports/power.rst` (1.1's
in `build/wfc/reports/power.rst`); an excerpt of 1.1's is in
`runs/08_release_1_1_run.rst`.

Open in release 1.2, with no target of the specification missed, and aims of
its own that it did not reach, each with its best figure and its cause (records:
`runs/09_release_1_2.rst`, `runs/08_release_1_1_run.rst` and
`runs/07_release_1_1.rst`):

- Clock skew aim 0.5 ns: 0.581 ns at the slow corner (R16, as 1.1's R13; R11
  0.568, R9 0.516 with 0.19 ns more insertion). The latest sink sits behind six
  balancing pads that the tree stage sized on the placement estimate; the
  extraction reads padded branches up to 0.2 ns away from that estimate. The
  ECO keeps 1.1's tree. The specification's 0.6 ns holds.
- Two-lane total power aim 35%: 36.26% (R16; 1.1's R13 36.25%, R11 36.35%, R9
  36.82%). The time base, table port, event buffer and sequencer run for any
  lane count and take 18% of the full-load total with their SRAMs; the
  clock-network changes of R10a to R13 moved the share by under 0.6 points.
  Reaching 35% needs those units' clocks and SRAM accesses, which the frozen RTL
  fixes. The specification's 40% holds.
- The ECO's detailed route is free to move wires of nets that it does not
  touch: in R14 it moved a clock trunk and the skew read 0.605 ns, over the
  0.6 ns limit; R15 and R16, the corrected edit on the same database, kept the
  trunk (0.581 ns). Holding the clock nets' wires during the ECO's route was tried and
  is not finished (`runs/09_release_1_2.rst`).

The locked cells plan (64,000, which the sign-off's size check reads against
49,400 logic cells, buffers and ties aside) is twice the specification's
estimate of about 32,000 placed cells, which the block exceeds (61,252 placed
in 1.2, 61,192 in 1.1, 70,407 in 1.0).

## Hand-off views

`make views` builds them from the final database into `build/wfc/views/`
(release 1.1); `make signoff` builds release 1.2's from the ECO's final database
into `build/wfc_eco1/views/` by the same targets. Their LEF equals 1.1's byte for
byte (R16); the timing models, parasitics, netlist and GDS are new. `check_views`
compares them with the sign-off report of the same database: each
model's port figures against the port table within 0.05 ns plus the path's 5%
derate, and the table against every port path in the sign-off report within
0.05 ns.

| View | Files |
|---|---|
| Layout | `wfc.gds` |
| Abstract | `wfc.lef` (supplies on TopMetal1, nothing on TopMetal2) |
| Netlist | `wfc.v` |
| Timing models | `wfc_slow.lib`, `wfc_typ.lib`, `wfc_fast.lib`, each written in a session of its own with the standard-cell Liberty that the sign-off command reads (revision 0.1.3) |
| Port tables | `wfc_slow_ports.tsv`, `wfc_typ_ports.tsv`, `wfc_fast_ports.tsv`: each port's worst setup and hold slack as sign-off times it, which `check_views` holds the models to |
| Parasitics | `wfc_slow.spef`, `wfc_typ.spef`, `wfc_fast.spef`, the sign-off command's extraction |
| Constraints | `wfc_func.sdc`, `wfc_shift.sdc` |

`doc/integration.rst` gives what a chip needs to place, connect, time, feed and
fill the block, with the run of each figure.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-test, `signoff run signoff/wfc.toml --only
lock,design,bench,coverage,mutants`, the testbench's negative check, the operand
isolation checks with their two mutants (`tests/isolation_fails.sh`), the
four-state simulation, the flow through placement, `signoff run --early` on the
placed database, the floorplan, tie-cell, constraint and supply checks with their
negative cases, the views check's negative cases, and for ECO 1 the patched
copy's `signoff run signoff/wfc_eco1.toml --only lock,design,bench,coverage,mutants`,
its unit benches and `--early` on its resynthesized netlist (16 minutes for
`c9635d4`, 19 steps, with an empty HOME, beside R16's flow; 27 minutes for
`181a1df` with `make signoff` running beside it).

Stages: `make synth`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `eco`
(rounds of repair on the sign-off command's SPEF, rerouting only the touched
nets), `final` and `gds`. Then `views` (hand-off views), `check_clock_tree`,
`check_top_metal`, `check_ties`, `checks` (scan shift, clock gating, power runs),
`clock_segments` (insertion and idle clock power by segment of the tree),
`area_report`, `hold_buffers`, `correlation` (setup at the slow corner and hold
at the fast corner, each stage against sign-off), `metal_density` and `wire_rc`
(refits the wire model to a routed build). ECO 1: `make eco1_src` (the patched
copy in `build/wfc_eco1/src`), `eco1_synth` (its netlist with 1.1's synthesis
settings, the equivalence reference), `eco1` and `eco1_gds` (the edit on
`build/wfc/6_final.odb`, then fill and GDS in `build/wfc_eco1`); the view and
check targets run on the ECO's build folder as `signoff/run_all.sh` shows.
`make signoff` builds everything from a clean checkout to GDS
and runs the sign-off command with `--record` beside the views and the project's
own checks, then the ECO, its sign-off and the own checks on its layout (R16:
55 minutes to 1.1's GDS on 8 threads, 8 minutes for the ECO, and 43 minutes for
each sign-off run, most of it the DRC deck, the two runs side by side; 2 hours
in all). `build/` may be a link to a cache folder.

Tools: the machine's `signoff` command (the sign-off; only SIGNOFF PASS is signed
off; the ECO stage and the views also take its SPEF), Yosys with read_slang,
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and the IHP
SG13G2 kit in `$PDK_ROOT`. `.ci/run` installs the Debian packages the scripts call
(`bc`, `make`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `eco/` | ECO 1: RTL and test patches, the script that edits 1.1's database, its make targets |
| `tb/`, `tests/` | Top-level testbench, generated cases and their generator, unit benches, four-state and scan simulations, negative cases |
| `model/` | Bit-exact Python reference model |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | OpenROAD and Yosys stages, Python on OpenDB for floorplan, pins, clock tree, wire model and checks |
| `signoff/` | Sign-off configuration, locked limits, pending items, the project's own checks |
| `doc/` | Plan (specification), interface, integration notes, design review, verification |
| `runs/` | Table of runs and a record of each run that decided something |
