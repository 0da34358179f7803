# Quartzsite-WFC

Quartzsite-WFC is a waveform calibrator for one 1,024-cell switched-capacitor
sampling chip with eight channels, built as a hard block (`wfc`) on IHP SG13G2 at
103 MHz. It calibrates each 14-bit sample with per-cell offset and gain tables,
resamples the eight lanes onto a uniform time grid from the cells' measured widths,
finds pulses with a digital constant-fraction discriminator, stores one event of
1,024 sample sets in two SRAMs and sends the waveforms and hit records out on two
AXI4-Streams. Software loads the five table SRAMs and the registers over AXI4-Lite.

![Layout of wfc, release 2.0 (R20), spare clusters framed](doc/layout.png)

**Status: signed off, release 2.0 (`cda0eaa`).** R20 is `make signoff` of
`90498b7` from a clean checkout and an empty build folder. It gives SIGNOFF PASS
for `wfc` (29 checks passed; frozen, rebuilt, levels, faults and record not
applicable), and `signoff run signoff/wfc.toml --release` on the same build
passes (30 checks passed, the record 20 of 20). Of the 18 steps of `make signoff`, 16 passed, among them the own
checks on the final layout: insertion, skew and leaf fanout in both modes at
both corners, clock gating, scan shift through the eight chains, TopMetal2, tie
cells, spare cells, the three power runs, each check's bad inputs, and the LEF
against release 1.2's. Two steps failed there and were
fixed in their scripts, with the checkout fast-forwarded to `cda0eaa` and both
rerun on the same build, where they pass: the clock segment report stopped on
an antenna diode that the ECO stage put on a clock net, and `check_views` took
the spare flops' tied clock pins and the spares' unconnected outputs for faults.
`cda0eaa` builds the same layout as `90498b7` (no stage input differs) and is
release 2.0. `signoff/pending` is empty. The record is
`runs/10_release_2_0.rst`.

What 2.0 changes against 1.2: the same function, now in the RTL instead of a
patch on 1.1's database, laid out anew on 1.1's outline, pins, SRAM places and
port budgets. `rtl/` equals 1.2's patched RTL byte for byte, apart from the
revision field: `ID` keeps its reset value `0x57464301`, and bits 7:0 come from
eight kept pairs of tie cells, so that a metal-only change can set them
(`doc/interface.rst`). 81 clusters of 14 spare cells (inverters, NAND, NOR,
AND-NOT, AOI, MUX, XOR, a buffer, a scan flop with reset and an antenna diode)
lie within 200 um of every placed cell, and every clock leaf has at most seven
sinks, so that a later fix can be made in the metal layers alone
(`doc/spares.rst`). The LEF equals 1.2's byte for byte. Against 1.2, setup at sign-off is +0.353 ns
(+0.406 ns), hold +0.059 ns (+0.054 ns), skew 0.506 ns (0.581 ns), the latest
clock sink 2.579 ns (2.483 ns), and the block has 63,229 placed cells (61,252);
every figure is set against 1.2's in the record.

Rebuilding each release, from a clean checkout beside this one (so that `lock`
finds the locked files) and an empty `build/`:

- 2.0: `make signoff` on `main` (`cda0eaa` or later). R21 did so on `adee35a`:
  SIGNOFF PASS, and `--release` against R20's `runs/signoff.csv` passes with
  the record 20 of 20 (`runs/11_rebuild_2_0.rst`).
- 1.2: check out `c9635d4` and run `make signoff` there (R16). It builds 1.1
  on the way.
- 1.1: `make gds` in a checkout of `c9635d4` rebuilds 1.1's database byte for
  byte (R15, R16), and `signoff run signoff/wfc.toml` signs it off; or check
  out `4411513` and run `make signoff` there (R13, record
  `runs/08_release_1_1_run.rst`).
- 1.0: check out `c49732c` and run `make signoff` there (R9, record
  `runs/06_release_run.rst`). Release 1.0's own `runs/signoff.csv` is that of
  commit `78dd8cb`, which recorded R9.

The locked testbench and case data are now 1.2's, so the sign-off's `lock` item
fails in the checkouts of 1.0, 1.1 and 1.2, whose benches are the earlier ones.
Their builds are unchanged.

Release 1.2 (`c9635d4`, R16) was ECO 1 made on release 1.1's final database:
software clears `IGNORED_STARTS` by a write to `EVENT_INFO` whose `wstrb`
selects byte 2 or 3, and `HIT_DROPS` by a write to it that selects byte 0 or 1,
and an interval error set on either edge of a `STATUS` clear stays set
(`doc/eco_counter_clear.rst`, `runs/09_release_1_2.rst`). It added 60 cells to
1.1's 61,192 and moved none; its LEF equals 1.1's byte for byte.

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

Figures from the runs in `runs/index.rst`. R20 is `make signoff` of `90498b7`
(release 2.0 is `cda0eaa`, which builds the same layout) from a clean checkout and an empty build folder; its record, with
every figure of this table set against release 1.2's (R16), is
`runs/10_release_2_0.rst`.

| Target | Specification | Result | Run |
|---|---|---|---|
| Setup at 103 MHz, slow corner, 5% OCV | slack at least +0.3 ns (the release's own bar; the specification's is 0) | +0.353 ns (func), output setup +1.914 ns (sign-off) | R20 |
| Hold at the fast corner | slack at least 0 | +0.060 ns (func), +0.059 ns (shift), output hold +0.167 ns (sign-off) | R20 |
| Slew, capacitance and fanout | within the Liberty limits | 19 of 19 items pass (sign-off) | R20 |
| Clock insertion at every flop and SRAM clock pin | at most 2.7 ns | 2.579 ns slow, 1.209 ns fast, both modes (own check on the sign-off SPEF) | R20 |
| Clock skew | at most 0.6 ns (aim 0.55 ns) | 0.506 ns slow, 0.283 ns fast | R20 |
| Clock leaf fanout | at most 7 sinks, so that any leaf takes one more within the kit's limit of 8 | 7 | R20 |
| Write latency, set to event buffer | at most 14 cycles | 12 cycles, measured at the ports | R20 (bench) |
| Throughput | one set per cycle | 1,000 sets per 1,000 offered | R20 (bench) |
| Operand isolation | multiplier inputs of disabled lanes and divider inputs between hits hold still | no change in any testbench run; both mutants caught by `tests/isolation_fails.sh` | CI |
| Outline | 1.6:1 at 53% starting utilization | core 2,806.56 x 1,753.92 um (1.60:1), die 2,826.72 x 1,776.60 um; starting utilization 52.87% with 2.0's synthesized area (0.879 mm2); `flow/check_floorplan.py` holds it to 53% +- 0.5% on this core in CI | R20 |
| Abstract | LEF equal to release 1.2's | byte for byte (SHA-256 `c0a09e6d...`, own check `lef_equal`) | R20 |
| Size | about 32,000 placed cells (estimate) | 51,410 synthesized, 63,229 placed and routed (no fill), 1,134 of them spare cells | R20 |
| Spare cells | clusters within 200 um of every placed cell | 81 clusters of 14 cells, largest distance 195.4 um, all fixed, `dont_touch` and tied | R20 |
| Clock gating | at least 90% of flops gated | 99.39% of 9,026 functional flops (81 spare flops apart), none behind more than two gates | R20 |
| Idle standard-cell power | at most 15% of full load | 6.13% (2.193 of 35.754 mW), final netlist, sign-off SPEF | R20 |
| Two-lane total power | at most 40% of full load | 36.64% (estimate: SRAMs from abstract views) | R20 |
| Static IR drop | at most 3% per rail | 0.076% (0.91 mV) on VDD, 0.105% (1.26 mV) on VSS, each rail fed at the chip's TopMetal2 crossings (sign-off) | R20 |
| Layers | Metal1 to TopMetal1, nothing on TopMetal2 | no shape on TopMetal2 in the database or GDS | R20 |
| Pins | ADC and event west, streams east, AXI4-Lite north | release 1.1's pins; held by `flow/check_floorplan.py` in CI | CI |
| Full scan | eight chains, every functional register | 8 chains (173 on `aclk`, 1,264 and 1,265 on `clk`), 9,026 flops, shift simulation passes on the final netlist | R20 |
| DRC and LVS | clean | KLayout DRC with the kit's decks (862 rules): no marker (metal density not judged, no fill in the block); LVS passes (11 of 11) | R20 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS for `wfc` (29 checks passed; frozen, rebuilt, levels, faults and record not applicable); `--release` on the same build: SIGNOFF PASS, 30 checks passed, the record 20 of 20 | R20 |

The power figures come from `make power_runs` on the final netlist at the
typical corner, with the sign-off command's typical SPEF of the final layout;
the SRAM figures rest on the kit's typical-only abstract views and are
estimates. OpenSTA undercounts the SRAMs' access power, so the script also
counts accesses from the simulation and judges the larger. The full report is
`build/wfc/reports/power.rst`.

Open in release 2.0, with no target of the specification missed:

- Two-lane total power aim 35% (an aim of 1.1): 36.64% (R20; 1.2's R16
  36.26%). The time base, table port, event buffer and sequencer run for any
  lane count and take 18% of the full-load total with their SRAMs, which the
  RTL fixes. 2.0's tree with leaves of at most seven sinks has 2,666 buffers
  and a full-load clock network of 11.843 mW (1.2: 10.454 mW). The
  specification's 40% holds.
- Hold at the fast corner is judged by the sign-off alone. The flow's two-corner
  session reads input port paths up to 0.064 ns better than sign-off (R18), so
  the ECO stage repairs hold to 0.1 ns; sign-off's worst hold is +0.059 ns.
- Release 2.1, the first metal-only ECO on 2.0's database, has not been made.
  The spare flop's use on a clock leaf, the jumper-only antenna repair and a
  spare diode moved onto a net are therefore not yet shown by a sign-off run.
- The placement stage does not always give the same database for the same
  inputs: in one of six placements of release 2.0, `optimize_mirroring`
  mirrored one cell fewer (HPWL 0.9 um apart; `runs/11_rebuild_2_0.rst`). A
  rebuild may therefore differ from R20 in that cell's orientation.
- The ECO stage's antenna repair put three diodes on clock tree nets in R20
  (none in 1.1 or 1.2). Sign-off's antenna and timing checks pass with them; the
  clock segment report counts them as wire loads.

The locked cells plan (64,000, which the sign-off's size check reads against
49,544 logic cells, buffers and ties aside) is twice the specification's
estimate of about 32,000 placed cells, which the block exceeds (63,229 placed
in 2.0, 61,252 in 1.2, 61,192 in 1.1, 70,407 in 1.0).

## Hand-off views

`make views` builds them from the final database into `build/wfc/views/`. Their
LEF equals 1.2's and 1.1's byte for byte (R20); the timing models, parasitics,
netlist and GDS are new. `check_views` compares them with the sign-off report of
the same database: each model's port figures against the port table within
0.05 ns plus the path's 5% derate, and the table against every port path in the
sign-off report within 0.05 ns.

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
four-state simulation, the nine unit benches (`tests/unit/run_all.sh`), the flow
through placement (with its constraint and supply checks), `signoff run --early`
on the placed database, the floorplan, tie-cell and spare-cell checks with their
negative cases, and the negative cases of the constraint and views checks (17
steps, about 15 minutes with an empty HOME on this machine).

Stages: `make synth`, `floorplan`, `pdn`, `place` (with the spare grid and
clusters), `cts`, `grt`, `route`, `eco` (rounds of repair on the sign-off
command's SPEF, rerouting only the touched nets), `final` and `gds`. Then
`views` (hand-off views), `check_clock_tree`, `check_top_metal`, `check_ties`,
`check_spares`, `checks` (scan shift, clock gating, power runs),
`clock_segments` (insertion and idle clock power by segment of the tree),
`area_report`, `hold_buffers`, `correlation` (setup at the slow corner and hold
at the fast corner, each stage against sign-off), `metal_density`, `picture`
and `wire_rc` (refits the wire model to a routed build). `make signoff` builds
everything from a clean checkout to GDS and runs the sign-off command with
`--record` beside the views and the project's own checks with their bad inputs
(R20: 69 minutes to GDS on 8 threads, then 55 minutes for the
sign-off run, most of it the DRC deck). `build/` may be a link to a cache
folder.

Tools: the machine's `signoff` command (the sign-off; only SIGNOFF PASS is signed
off; the ECO stage and the views also take its SPEF), Yosys with read_slang,
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and the IHP
SG13G2 kit in `$PDK_ROOT`. `.ci/run` installs the Debian packages the scripts call
(`bc`, `make`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `tests/` | Top-level testbench, generated cases and their generator, unit benches, four-state and scan simulations, negative cases |
| `model/` | Bit-exact Python reference model |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | OpenROAD and Yosys stages, Python on OpenDB for floorplan, pins, spare grid, clock tree, wire model and checks |
| `signoff/` | Sign-off configuration, locked limits, pending items, the project's own checks |
| `doc/` | Plan (specification), interface, integration notes, spare cells, design review, verification, release 1.2's ECO note |
| `runs/` | Table of runs and a record of each run that decided something |
