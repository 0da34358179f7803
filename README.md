# Quartzsite-WFC

Quartzsite-WFC is a waveform calibrator for one 1,024-cell switched-capacitor
sampling chip with eight channels, built as a hard block (`wfc`) on IHP SG13G2 at
103 MHz. It calibrates each 14-bit sample with per-cell offset and gain tables,
resamples the eight lanes onto a uniform time grid from the cells' measured widths,
finds pulses with a digital constant-fraction discriminator, stores one event of
1,024 sample sets in two SRAMs and sends the waveforms and hit records out on two
AXI4-Streams. Software loads the five table SRAMs and the registers over AXI4-Lite.

![Layout of wfc, release 2.0.1 (R23), spare clusters framed](doc/layout.png)

**Status: release 2.0.1 (`7ee16c9`), SIGNOFF PASS, one bar of the release
missed.** R23 is `make signoff` of `7ee16c9` on a build folder that R22 (`make
signoff` of `0f0b880` from a clean checkout and an empty build folder) had
filled through routing. R23 reran the ECO stage, finish, GDS, views, the
sign-off command and the project's own checks. It gives SIGNOFF PASS for `wfc`
(29 checks passed; frozen, rebuilt, levels, faults and record not applicable),
and all 20 steps of `make signoff` pass, among them the strict antenna check of
the GDS and every own check of release 2.0. Setup at the slow corner is
+0.289 ns, against the release's own bar of +0.3 ns (the specification's is 0),
so 2.0.1 misses that bar by 0.011 ns. It stands in `signoff/pending`.
`signoff run --release` was not run on R23. The record is
`runs/12_macro_pin_diodes.rst`.

What 2.0.1 changes against 2.0: the RTL, constraints, outline, pins, SRAM
places and LEF are 2.0's. The block is laid out anew with an antenna diode
(`sg13g2_antennanp`) of its own for every functional SRAM input and every gate
that an SRAM output drives (`flow/macro_diodes.tcl`), and the ECO stage has a
third round. Release 2.0's GDS breaks the kit's antenna ratio on two SRAM address
nets once the metal and gates inside the SRAMs are counted: 253.0 and 234.6
against 200 from Metal3, behind T0's `A_ADDR[7]` and `A_ADDR[4]` (R22a, the
strict check on the GDS of `61b62c3`). The sign-off command's antenna check
runs `check_antennas`, which sees an SRAM only through its LEF, so it does not
see these nets; `make check_antenna_gds` stands in for it there. On R23's GDS
that check finds no ratio over 220 and no gate inside an SRAM, and lists four
gates at 200.5 and 201.3, which may stand. The `ID` register still reads
`0x57464301`, since the function is 2.0's. Against 2.0 (R20), setup at
sign-off is +0.289 ns (+0.353 ns), hold +0.062 ns (+0.059 ns), skew 0.500 ns
(0.506 ns), the latest clock sink 2.598 ns (2.579 ns), and the block has 65,342
placed cells (63,229), 1,843 of them SRAM pin diodes.

Release 2.0 (`cda0eaa`, R20) changed against 1.2: the same function, now in the RTL instead of a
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

- 2.0.1: `make signoff` on `main` (`7ee16c9` or later). No run has yet done
  so from an empty build folder with the three ECO rounds. R22 did so on
  `0f0b880`, with two.
- 2.0: check out `61b62c3` and run `make signoff` there. R21 did so on
  `adee35a`: SIGNOFF PASS, and `--release` against R20's `runs/signoff.csv`
  passes with the record 20 of 20 (`runs/11_rebuild_2_0.rst`). The GDS of
  `61b62c3` breaks the antenna ratio as above (R22a).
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

Figures from the runs in `runs/index.rst`. R23 is `make signoff` of `7ee16c9`
on R22's build folder through routing; its record is
`runs/12_macro_pin_diodes.rst`. Release 2.0's figures, set against release
1.2's, are in `runs/10_release_2_0.rst`.

| Target | Specification | Result | Run |
|---|---|---|---|
| Setup at 103 MHz, slow corner, 5% OCV | slack at least +0.3 ns (the release's own bar; the specification's is 0) | +0.289 ns (func), output setup +2.063 ns (sign-off); the release's bar missed by 0.011 ns, the specification's met | R23 |
| Hold at the fast corner | slack at least 0 | +0.063 ns (func), +0.062 ns (shift), output hold +0.169 ns (sign-off) | R23 |
| Slew, capacitance and fanout | within the Liberty limits | 19 of 19 items pass (sign-off) | R23 |
| Clock insertion at every flop and SRAM clock pin | at most 2.7 ns | 2.598 ns slow, 1.222 ns fast, both modes (own check on the sign-off SPEF) | R23 |
| Clock skew | at most 0.6 ns (aim 0.55 ns) | 0.500 ns slow, 0.281 ns fast | R23 |
| Clock leaf fanout | at most 7 sinks, so that any leaf takes one more within the kit's limit of 8 | 7 | R23 |
| Write latency, set to event buffer | at most 14 cycles | 12 cycles, measured at the ports | R23 (bench) |
| Throughput | one set per cycle | 1,000 sets per 1,000 offered | R23 (bench) |
| Operand isolation | multiplier inputs of disabled lanes and divider inputs between hits hold still | no change in any testbench run; both mutants caught by `tests/isolation_fails.sh` | CI |
| Outline | 1.6:1 at 53% starting utilization | core 2,806.56 x 1,753.92 um (1.60:1), die 2,826.72 x 1,776.60 um; starting utilization 52.87% with 2.0's synthesized area (0.879 mm2); `flow/check_floorplan.py` holds it to 53% +- 0.5% on this core in CI | R23 |
| Abstract | LEF equal to release 1.2's | byte for byte (SHA-256 `c0a09e6d...`, own check `lef_equal`) | R23 |
| Size | about 32,000 placed cells (estimate) | 51,410 synthesized, 65,342 placed and routed (no fill), 1,134 of them spare cells and 1,843 SRAM pin diodes | R23 |
| Spare cells | clusters within 200 um of every placed cell | 81 clusters of 14 cells, largest distance 195.4 um, all fixed, `dont_touch` and tied | R23 |
| Clock gating | at least 90% of flops gated | 99.39% of 9,026 functional flops (81 spare flops apart), none behind more than two gates | R23 |
| Idle standard-cell power | at most 15% of full load | 6.17% (2.208 of 35.781 mW), final netlist, sign-off SPEF | R23 |
| Two-lane total power | at most 40% of full load | 36.65% (estimate: SRAMs from abstract views) | R23 |
| Static IR drop | at most 3% per rail | 0.078% (0.94 mV) on VDD, 0.107% (1.28 mV) on VSS, each rail fed at the chip's TopMetal2 crossings (sign-off) | R23 |
| Layers | Metal1 to TopMetal1, nothing on TopMetal2 | no shape on TopMetal2 in the database or GDS | R23 |
| Pins | ADC and event west, streams east, AXI4-Lite north | release 1.1's pins; held by `flow/check_floorplan.py` in CI | CI |
| Full scan | eight chains, every functional register | 8 chains (173 on `aclk`, 1,264 and 1,265 on `clk`), 9,026 flops, shift simulation passes on the final netlist | R23 |
| DRC and LVS | clean | KLayout DRC with the kit's decks (862 rules): no marker (metal density not judged, no fill in the block); LVS passes (11 of 11) | R23 |
| Antenna ratio in the GDS, the SRAMs' own metal and gates counted | at most 200 (the kit's limit; up to 220 may stand) | no gate over 220; four at 200.5 and 201.3 stand (`make check_antenna_gds`); `check_antennas` clean (sign-off) | R23 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS for `wfc` (29 checks passed; frozen, rebuilt, levels, faults and record not applicable); `--release` not run | R23 |

The power figures come from `make power_runs` on the final netlist at the
typical corner, with the sign-off command's typical SPEF of the final layout;
the SRAM figures rest on the kit's typical-only abstract views and are
estimates. OpenSTA undercounts the SRAMs' access power, so the script also
counts accesses from the simulation and judges the larger. The full report is
`build/wfc/reports/power.rst`.

Open in release 2.0.1, with no target of the specification missed:

- Setup at the slow corner is +0.289 ns (R23), 0.011 ns short of the release's
  own +0.3 ns bar (`signoff/pending`). The worst path runs from
  `u_axil/cfg_grid_period[11]` through two hold buffers (1.27 ns) and the
  AXI4-Lite decode to the enable of the clock gate `u_core/u_hit_path/u_hit_gate`,
  whose last stage, a `sg13g2_nand2_2`, drives 1,680 um of wire (307 fF, 1.53 ns
  slew). Each ECO round resized the decode on this path with the changed nets
  estimated, and routed they lost 0.14 ns (second round) and 0.10 ns (third).
  Rebuffering that net failed in every round (RSZ-0075), and in the third round
  it stopped the stage (RSZ-0074), so rounds after the second resize and swap
  only.
- 24 of the 1,346 protected SRAM pins have their diode 60 to 80 um away, where
  the rows in front of the pin were full; each ECO round adds one more diode to
  each of these nets, again out of reach. The strict check passes them.
- The strict antenna check lists four gates above the kit's limit of 200 that
  stand under the allowance of 220: two of the scan flop
  `u_core/g_lane[1].s0_code[13]` at 201.3 (the same in R22a) and two of the
  clock pad buffer `clock_pad_149` at 200.5. It takes about 25 minutes on 4
  threads.
- Two-lane total power aim 35% (an aim of 1.1): 36.65% (R23; 2.0's R20
  36.64%). The time base, table port, event buffer and sequencer run for any
  lane count and take 18% of the full-load total with their SRAMs, which the
  RTL fixes. The specification's 40% holds.
- Hold at the fast corner is judged by the sign-off alone. The flow's two-corner
  session reads input port paths up to 0.064 ns better than sign-off (R18), so
  the ECO stage repairs hold to 0.1 ns; sign-off's worst hold is +0.062 ns.
- Release 2.1, the first metal-only ECO on a 2.0 database, has not been made.
  The spare flop's use on a clock leaf, the jumper-only antenna repair and a
  spare diode moved onto a net are therefore not yet shown by a sign-off run.
- The placement stage does not always give the same database for the same
  inputs: `optimize_mirroring` mirrored one cell more or fewer in two of the
  placements of release 2.0's inputs (`runs/11_rebuild_2_0.rst`). R22 had the
  rarer of the two (`256af47d...`), R22a the other; their clock tree databases
  are byte-equal.
- Eight antenna diodes sit on clock tree nets in R23, among them the diodes of
  the seven SRAM clock pins. Sign-off's antenna and timing checks pass with
  them; the clock segment report counts them as wire loads.
- `signoff run --release` was not run on R23, and no `make signoff` of the
  three-round flow has yet started from an empty build folder.

The locked cells plan (64,000, which the sign-off's size check reads against
49,544 logic cells, buffers and ties aside) is twice the specification's
estimate of about 32,000 placed cells, which the block exceeds (65,342 placed
in 2.0.1, 63,229 in 2.0, 61,252 in 1.2, 61,192 in 1.1, 70,407 in 1.0).

## Hand-off views

`make views` builds them from the final database into `build/wfc/views/`. Their
LEF equals 1.2's and 1.1's byte for byte (R23); the timing models, parasitics,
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
negative cases, and the negative cases of the constraint, views and strict
antenna checks (18 steps, about 19 minutes with an empty HOME on this machine,
beside another build).

Stages: `make synth`, `floorplan`, `pdn`, `place` (with the spare grid and
clusters), `cts`, `grt` (with the SRAM pin diodes), `route`, `eco` (three
rounds of repair on the sign-off command's SPEF, rerouting only the touched
nets, each adding the SRAM pin diodes that its changes need), `final` and
`gds`. Then
`views` (hand-off views), `check_clock_tree`, `check_top_metal`,
`check_antenna_gds` (a stricter copy of the kit's antenna deck, made at run
time, on the final GDS, with the SRAMs' own metal and gates), `check_ties`,
`check_spares`, `checks` (scan shift, clock gating, power runs),
`clock_segments` (insertion and idle clock power by segment of the tree),
`area_report`, `hold_buffers`, `correlation` (setup at the slow corner and hold
at the fast corner, each stage against sign-off), `metal_density`, `picture`
and `wire_rc` (refits the wire model to a routed build). `make signoff` builds
everything from a clean checkout to GDS and runs the sign-off command with
`--record` beside the views and the project's own checks with their bad inputs
(R22: 63 minutes to GDS on 8 threads, then 52 minutes for the sign-off run,
most of it the DRC deck, with the strict antenna check beside it). `build/` may be a link to a cache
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
