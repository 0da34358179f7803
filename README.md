# Quartzsite-WFC

Quartzsite-WFC is a waveform calibrator for one 1,024-cell switched-capacitor
sampling chip with eight channels, built as a hard block (`wfc`) on IHP SG13G2 at
103 MHz. It calibrates each 14-bit sample with per-cell offset and gain tables,
resamples the eight lanes onto a uniform time grid from the cells' measured widths,
finds pulses with a digital constant-fraction discriminator, stores one event of
1,024 sample sets in two SRAMs and sends the waveforms and hit records out on two
AXI4-Streams. Software loads the five table SRAMs and the registers over AXI4-Lite.

![Layout of wfc](doc/layout.png)

**Status: not signed off.** RTL, testbench, model, the flow to GDS and the
hand-off views are in place, and `make signoff` reaches a verdict from a clean
checkout; the misses stand in `signoff/pending` with their figures.

## Targets and results

Figures from the runs named in `runs/index.rst`. R6b is the committed flow's
`make signoff` (the sign-off command, the views and the own checks on the final
layout); the record is `runs/04_eco_and_whole_signoff.rst`.

| Target | Specification | Result | Run |
|---|---|---|---|
| Setup at 103 MHz, slow corner, 5% OCV | slack at least 0 | -0.240 ns at one endpoint (sign-off) | R6b |
| Hold at the fast corner | slack at least 0 | +0.051 ns in both modes, output hold met (sign-off) | R6b |
| Clock insertion at every flop and SRAM clock pin | at most 2.7 ns | 2.29 ns slow, 0.99 ns fast (own check, both modes) | R6b |
| Clock skew | at most 0.6 ns | 0.541 ns slow, 0.228 ns fast | R6b |
| Write latency, set to event buffer | at most 14 cycles | 12 cycles, measured at the ports | bench |
| Throughput | one set per cycle | 1,000 sets per 1,000 offered | bench |
| Outline | 1.6:1 at 53% starting utilization | core 2,806.56 x 1,753.92 um, 52.85%; die 2,826.72 x 1,776.60 um | R5 |
| Size | about 32,000 placed cells (estimate) | 51,256 synthesized, 71,881 placed and routed (no fill), 60.71% final utilization | R6b |
| Clock gating | at least 90% of flops gated | 99.40% of 9,025 flops, none behind more than two gates | R6b |
| Idle standard-cell power | at most 15% of full load | 9.41% (4.32 of 45.9 mW), final netlist, extracted parasitics | R6b |
| Two-lane total power | at most 40% of full load | 38.68% (22.7 of 58.6 mW), final netlist, extracted parasitics | R6b |
| Static IR drop | at most 3% per rail | 0.06% (0.76 mV) on VSS, 0.04% on VDD, each rail fed at the chip's 894 TopMetal2 crossings (sign-off) | R6b |
| Layers | Metal1 to TopMetal1, nothing on TopMetal2 | no shape on TopMetal2 in the database or GDS | R6b |
| Pins | ADC and event west, streams east, AXI4-Lite north | held by `flow/check_floorplan.py` in CI | CI |
| Full scan | eight chains | 8 chains (173 on `aclk`, 1,264 or 1,265 on `clk`), shift simulation passes on the final netlist | R6b |
| DRC and LVS | clean | KLayout DRC with the kit's deck: no marker (metal density not checked); LVS passes (11 of 11) | R6b |
| Sign-off | SIGNOFF PASS | not signed off: SIGNOFF FAIL, with the setup and slew misses in `signoff/pending` and three checks failing only on rows of the earlier list; with the list as committed, OPEN | R6b |

The RTL is frozen at R5: synthesized standard-cell area 0.877 mm2, macro area
1.724 mm2, and the 53% outline at 1.6:1 gives a core of 2,806.56 x 1,753.92 um in a
die of 2,826.72 x 1,776.60 um. No RTL changed after the freeze. The power figures
come from `make power_runs` on the final netlist at the typical corner, with the
SPEF that `make views` extracts; OpenSTA undercounts the SRAMs' access power, so
the script also counts accesses (two lanes 38.16% that way) and judges the larger.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-test, `signoff run signoff/wfc.toml --only
lock,design,bench,coverage,mutants`, the testbench's negative check, the four-state
simulation, the flow through placement, `signoff run --early` on the placed
database and the floorplan, constraint and supply checks with their negative cases
(about 15 minutes on this machine).

Other targets: `make synth`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`,
`eco` (repair on the sign-off command's SPEF of the routed database, then
rerouting), `final`, `gds`, `views` (hand-off views), `checks` (scan shift, clock
gating, power runs) and `signoff` (everything from a clean checkout to GDS, then
the sign-off command with `--record`, beside the views and the project's own
checks; 285 minutes for R6 on this machine, with another run beside it). `build/` may be
a link to a cache folder.

Tools: the machine's `signoff` command (the sign-off; only SIGNOFF PASS is signed
off; the ECO stage also takes its SPEF of the routed database), Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`. `.ci/run` installs the
Debian packages the scripts call (`bc`, `make`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `tests/` | Top-level testbench, generated cases and their generator, unit benches, four-state and scan simulations, negative cases |
| `model/` | Bit-exact Python reference model |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | OpenROAD and Yosys stages, Python on OpenDB for floorplan, pins, clock tree and checks |
| `signoff/` | Sign-off configuration, locked limits, pending items, the project's own checks |
| `doc/` | Plan (specification), interface, integration notes, design review, verification |
| `runs/` | Table of runs and a record of each run that decided something |
