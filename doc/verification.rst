Verification
============

The block is verified at its ports against a bit-exact Python model
(``model/wfc_model.py``). The top-level testbench ``tb/wfc_tb.sv`` was written from
the interface note and the plan, not from the RTL. ``tests/gen_cases.py`` runs the
model and writes each run's stimulus and expected data into ``tests/cases/``.

Testbench runs
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``workload``
     - Back-to-back events with all lanes, pulses that make hits on every lane, waveform ``tready`` from 14 cycles after the last set; throughput, latency and the power window
   * - ``idle``
     - Clocks running with no event; nothing may come out
   * - ``twolane``
     - Lanes 0 and 1 on the full-load workload
   * - ``resets``
     - Each reset alone in mid-event, mid-drain and mid-transfer at the minimum length, both together, at every ``clk`` offset of a table transfer, from a random start, and an access in the first cycle after each reset ends; a core reset with hits waiting
   * - ``backpressure``
     - Random ``tready`` on both streams
   * - ``axi``
     - Tables in 32-bit halves with strobes, registers, every SLVERR case, a read and a write in the same cycle, table accesses from three cycles before to three after ``evt_start``
   * - ``errors``
     - ``evt_start`` while busy, a cell wider than the grid period, eight lanes crossing together repeatedly, a full hit FIFO, lane enables changed while hits wait
   * - ``cases``
     - The review's directed cases: stop cells near 1023, widths 10,000 then 15,000, interpolation and saturation limits, an exact-zero crossing, a pulse at the end of an event, ``adc_valid`` gaps and a start with ``adc_valid`` low, packing for each single lane pair, disabled lanes beside enabled partners

Every run checks every waveform beat and every hit record. Records are compared lane
by lane, since the order between lanes is free. The workload run reports a
throughput of 1,000 sets per 1,000 offered and a latency of 12 cycles from the last
set at the ports to beat 0 (``signoff run --only bench``).

Operand isolation
-----------------

Operand isolation cannot be seen at the ports, so the testbench watches the
operand registers themselves. These probes name registers inside the design, which
a netlist does not keep, and are built only with ``RTL_PROBES`` defined.
``tests/run_bench.sh`` defines it. The sign-off command builds the testbench
without it for its bench, gate-level and mutant runs.

* Lanes: at every ``clk`` falling edge we compare the operands of the stage 5 gain
  products (``s4_difference``, ``s4_gain``), the stage 8 interpolation products
  (``s7_step``, ``s7_frac``) and the stage 10 fraction product (``s9_result``) with
  those of the edge before. While the block is busy with an event in which the lane
  is disabled, they must not change. The event's first cycle is included, although
  ``evt_begin`` opens every lane's data clock for one edge to clear the arming
  state.
* Divider: ``operand_a`` and ``operand_b`` may change only at a rising edge at which
  ``start`` is high, that is, when a granted crossing is loaded.

A change fails the run with ``isolation: lane N multiplier operands changed`` or
``isolation: divider operands changed``. Each run prints the cycles it checked, in
which a cycle counts once for every disabled lane. From ``tests/run_bench.sh`` on
the frozen RTL:

.. list-table::
   :header-rows: 1

   * - Run
     - Lane cycles
     - Divider cycles
   * - ``workload``
     - 0
     - 107,278
   * - ``twolane``
     - 92,520
     - 46,267
   * - ``errors``
     - 12,336
     - 110,292
   * - ``cases``
     - 211,050
     - 183,864

The workload enables every lane, so only the divider check has work there. The
``resets``, ``backpressure`` and ``axi`` runs also enable every lane, and ``idle``
starts no event.

``tests/isolation_fails.sh`` shows that both checks can fail. It runs the workload
and two-lane runs on the unmodified RTL, which must pass with nonzero counts, then
builds two edited copies of ``rtl/`` from the sed scripts in
``tests/cases/isolation_lane_free/`` and ``tests/cases/isolation_divider_free/``.
The first drops the lane enable from the lane's data clock gate, so a disabled lane
loads its operands with the event. The second clocks the divider's operand
registers on every edge of the hit path clock. Neither edit changes what the
workload and two-lane runs see at the ports, and without the probes both copies
pass them. Each copy must fail its run with the matching message. The script builds
the C++ at ``-O0`` and takes about two minutes.

Coverage and mutants
--------------------

The sign-off command's coverage reaches the 90% line and branch bars. In the release
run of release 1.0 (R9, ``signoff run signoff/wfc.toml --release`` on its build) the
bench catches 29 of the 30 mutants drawn over all modules and 17 of the 20 in control
logic. One of the 29 (an inverted ``axil_clear_n``) is caught because the ``twolane``
run hangs. The command set one mutant of each draw aside by its rule, without proof (a change
only to an SRAM's idle pins, unused reads or word order, or to scan mode), and drew
another in its place (mutants 9 and 106). R11 and R13 (release 1.1), the release
runs of the 1.1 flow on the same RTL and testbench, drew the same mutants with the
same outcome. Four
mutants survive. Each was run beside the original
design with every output port compared in every cycle, and none changes an output
that the interface defines:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port shows it
   * - ``wfc_reset_sync``: ``pin_delay`` inverted
     - The core's reset pins pulse low for one cycle one edge early instead of three cycles. That pulse still clears every register, and the synchronous clear holds all activity off until release. Only stream ``tdata`` differs while ``tvalid`` is low.
   * - ``wfc_lane``: ``s4_valid`` stuck at 1
     - It feeds only the lane's clock-gate enable. The extra clock edges load nothing that is used, so only power changes.
   * - ``wfc_lane``: ``s10_point`` never reset
     - After a reset the lane's clock stays stopped until the next event, whose start consumes the stale flag while the arming state is idle, and point 0 overwrites what it loaded.
   * - ``wfc_table_port``: ``!clear_n`` inverted in ``tbl_ack``
     - The difference needs a core clear shorter than two cycles, which a reset of the specified minimum length never gives.

Other checks
------------

* ``tests/xprop``: a four-state Icarus simulation with the kit's cell and SRAM models,
  in which no stream or AXI control output is unknown after reset. Built without the
  core reset it fails, as it must.
* ``tests/unit``: nine unit benches, of the lane and time base (with a four-state
  Icarus check that their control outputs are known after reset), the hit path,
  the event buffer, the table port with the sequencer, the sequencer's status
  counters and sticky bit, the core, the AXI4-Lite front end and the reset synchronizer.
  Each run script exits 0 only when its bench prints its pass line.
  ``tests/unit/run_all.sh`` runs all nine and fails if any of them fails, and CI
  runs it on every landing (about two minutes).
* ``python3 -m model.wfc_model --selftest``: the model against the review's directed
  cases; ``--selftest-bad`` shows it fails with a wrong rounding.

Release run
-----------

Release 1.0 (commit c49732c) was judged by R9, ``make signoff`` from a clean
checkout and an empty build folder (``runs/06_release_run.rst``). What ran on its
final layout:

* the sign-off command with ``--record`` (SIGNOFF PASS, 29 checks, including the
  testbench, coverage and mutants, gate-level simulation, equivalence, timing in
  both modes at three corners, DRC, LVS and IR drop), and with ``--release`` on
  the same build (SIGNOFF PASS, 30 checks, the record included);
* the project's own checks: clock insertion and skew in both modes at the slow
  and fast corners, clock gating, scan shift through all eight chains on the final
  netlist, TopMetal2, the three power runs and ``check_views``.

Release 1.1 (commit 4411513) was judged by R13, ``make signoff`` from a clean
checkout and an empty build folder (``runs/08_release_1_1_run.rst``). It ran the
same sign-off command with ``--record``, and with ``--release`` on the same
build, and the same own checks with ``check_ties`` (on the placed and the final
database), the clock segments, the area and hold-buffer reports and the hold
correlation added. R11 and R12, earlier runs of the 1.1 flow, are not releases
(``runs/07_release_1_1.rst``, ``runs/08_release_1_1_run.rst``).

Release 1.2 (commit c9635d4, ECO 1 on 1.1's database) was judged by R16, ``make
signoff`` from a clean checkout and an empty build folder
(``runs/09_release_1_2.rst``). It rebuilt 1.1 and ran the sign-off command on it
as ``wfc`` with ``--record``; applied the ECO and ran the sign-off command on its
layout as ``wfc_eco1`` (``signoff/wfc_eco1.toml`` of that commit) with
``--record`` (SIGNOFF PASS, 30 checks, with the ``frozen`` check and the ECO's
goals), and with ``--release`` on the same build
(SIGNOFF PASS, 31 checks passed, the record 20 of 20); and ran the own checks
of 1.1 on the ECO's layout.

Release 2.0 (commit cda0eaa) was judged by R20, ``make signoff`` of commit 90498b7
from a clean checkout and an empty build folder (``runs/10_release_2_0.rst``). It ran the
sign-off command on the final layout with ``--record``, and with ``--release``
on the same build, and the own checks of 1.1 with those that the spare cells
and the revision field brought: the clock tree check with the largest leaf
fanout, ``check_ties`` with the spare and revision items, ``check_spares`` on
the final layout, the scan and gating checks with the spare flops counted apart,
each own check's bad inputs on the final layout (scan shift, clock gating, power
runs, clock tree with the leaf fanout case, TopMetal2), and the LEF's SHA-256
against release 1.2's. The clock segment report and ``check_views`` failed in
R20 on the spare cells and on an antenna diode on a clock net; both scripts
were fixed (commits b9351f2 and cda0eaa) and both steps rerun on R20's build,
where they pass. CI, not the release run, runs the unit benches, the
four-state simulation, the isolation mutants and the placement-stage checks
with their bad inputs (``check_spares_fails``, ``check_ties_fails``,
``check_constraints_fail``).

Release 2.0.1 (commit 7ee16c9) was judged by R23, ``make signoff`` of that
commit on a build folder that R22 (``make signoff`` of 0f0b880 from a clean
checkout and an empty build folder) had filled through routing, from which R23
reran the ECO stage and all that follows (``runs/12_macro_pin_diodes.rst``).
R23 missed the release's setup bar by 0.011 ns (+0.289 ns), which stands in
``signoff/pending``. It ran what R20 ran, except ``--release``, and the strict antenna
check of the final GDS (``make check_antenna_gds``) with its bad input
(``check_antenna_gds_fails``). The sign-off command's antenna check reads each
SRAM through its LEF only, so it sees neither the metal and gates behind an
SRAM pin nor where the SRAM's own driver joins its output. The strict check
reads them in the GDS and stands in for the sign-off command on those nets.

What did not run on R9 or R13: ``tests/xprop``, the isolation mutants and the
views' negative cases run in CI (``make ci``), on the same RTL and scripts, not as
part of the release run. The unit benches ran in neither. R16 ran none of
these either. CI ran them on ``c9635d4`` (19 steps passed, with an empty HOME),
together with five unit benches of release 1.2's patched copy (hit path,
sequencer, table port, AXI4-Lite front end and core). The lane and time base,
event buffer and reset synchronizer benches ran neither in R16 nor in that CI
run. From release 2.0 on, CI runs all nine unit benches on the project's own
RTL, and ``make signoff`` does not run them. Metal density
was measured (``make metal_density``) but is not judged: the block carries no fill. The SRAMs are black boxes to LVS
and abstract views to timing and power.

Release 1.2 (ECO 1)
-------------------

Release 1.2's RTL and tests were a patched copy of 1.1's, made by ``make
eco1_src`` from ``eco/counter_clear`` under ``build/wfc_eco1/src`` (all in commit
c9635d4). Release 2.0 folds that copy into the project, so ``rtl/``, ``tb/`` and
``tests/`` now hold it. Of 1.1's expectations in ``tb/wfc_tb.sv`` only the two
that the new behaviour changes are edited, both in ``test_axi_registers``: a
write of ``0xFFFFFFFF`` with all strobes to ``EVENT_INFO`` and to ``HIT_DROPS``
now answers OKAY instead of SLVERR (the reads after them still expect 0). The
eight case folders of 1.1 are unchanged. The bench gains the ``counters`` run and
its case (made by ``tests/gen_cases.py``), so it has nine runs.

.. list-table::
   :header-rows: 1

   * - ``counters`` check
     - What it covers
   * - Clear in mid-traffic
     - Each counter cleared during acquisition, with waveforms and hits still checked; a start during the drain then counts 1
   * - E2 at the ports
     - One ignored start on the edge before A0, on A0, e1, e2 or the edge after e2, from 0, ``0x1234`` and ``0xFFFF``; 0 up to e2 and 1 after it
   * - E1
     - A clear, then 100 ignored starts over 200 cycles with no AXI access, read 100; and twice with the block idle, a clear of both, an eight-lane event with hit ``tready`` low and 102 starts, then both read
   * - E3 at the ports
     - A ``HIT_DROPS`` clear with no hit activity reads 0; one during drops reads at most the drops after the write
   * - Byte selection
     - Writes that select no counter byte answer OKAY and change nothing; a write to ``ID`` answers SLVERR; each clear leaves the other counter alone
   * - Read after write
     - A write and a read of each counter waiting together: the read returns the counter
   * - Resets
     - An AXI reset and a core reset at every offset into a clear (both outcomes must occur), and a clear in the first cycle after each reset ends
   * - Back-to-back clears
     - A start after the first clear is cleared by the second

Five unit benches cover what the ports can't place. In release 1.2 they ran on
the patched copy, and now they are among the nine that ``tests/unit/run_all.sh``
runs:

* hit path: a drop counted on the edge before e1, on e1, on e2 and on the edge
  after, in all 16 combinations, from 0, ``0x8421`` and ``0xFFFF``, with the count
  checked after every edge against a model, 6,000 cycles of random traffic with
  random clears, every record leaving once, and an idle clear that opens
  ``u_hit_gate`` for exactly two edges and changes nothing else;
* sequencer: the same sweep for ignored starts, an idle clear that opens
  ``u_gate_event`` for exactly two edges, and an interval error set on the edge
  before f1, on f1, on f2 and after, from clear and from set, with back-to-back
  clears;
* AXI front end: all 16 strobe values on both counter registers, each clear high
  for exactly one ``aclk`` period and only when a counter byte is selected, no
  clear for ``ID``, other registers, holes, reads or while ``core_clear_n`` is low;
* table port and sequencer, and the core: the new ports connected and the first-edge
  sticky clear in the cycle model (one expectation changes there: an interval
  error set on the first edge of a clear now stays set).

Every new check fails on release 1.1's RTL (the unit benches with the new ports
left out of copies of them), except the ``ID`` write and "an AXI reset alone keeps
the counters", whose rules did not change. Sixteen hand-made faulty copies of the
new logic, among them a clear held in a ``transfer_clk`` register (E1), a
saturation guard kept in the clear branch and a sticky bit cleared on both edges
(E2), each fail a unit bench. These copies were built once and are not part of
the project.

On the patched copy of commit c9635d4, ``signoff run signoff/wfc_eco1.toml --only
lock,design,bench,coverage,mutants`` passed: 13 of 13 bench items, line and branch
coverage 100%, and 29 of 30 drawn mutants and 17 of 20 in control logic caught.
The draw put one mutant in the new logic (``request_strobe[2]`` stuck at 0 in
``ignored_starts_clear``), which ``counters`` caught. The four survivors were
those of release 1.1 in the table above. From release 2.0 on, CI runs the same
items with ``signoff/wfc.toml`` on the project's own RTL and bench.

R15, ``make signoff`` of the ECO flow, ran ``signoff run signoff/wfc_eco1.toml
--record`` on the ECO's layout, which repeats the bench, coverage and mutants on the
patched copy, runs every bench run on the resynthesized and the final netlist
(gatesim, 18 of 18), and proves the final netlist equal to the resynthesized
netlist and to the patched RTL (SIGNOFF PASS, ``runs/09_release_1_2.rst``). The
scan shift simulation, clock gating, clock tree, TopMetal2, tie, power and view
checks ran on the same layout. ``--release`` was not run on R15's build. R16,
``make signoff`` of ``c9635d4`` from a clean checkout and an empty build folder,
made the same ECO database byte for byte, repeated every check above with the
same figures, and ran ``signoff run signoff/wfc_eco1.toml --release`` on its
build: SIGNOFF PASS, 31 checks passed, the record 20 of 20.

Weaknesses that the work found and left:

* A counter write that answers SLVERR because the core reset starts during it can
  still clear the counter on e1, since ``core_clear_n`` falls at e1. The reset
  clears the counter two edges later anyway, so no port shows it, and the unit
  bench accepts it.
* The per-edge cases run on ``clk`` alone in the hit path and sequencer benches;
  the ``aclk`` to ``clk`` alignment of the two edges is checked in the front end's
  bench and at the top.
* ``counters`` leaves out a start on the edge before A0 from ``0xFFFF`` (each
  saturation costs about 65,000 cycles), and both resets together during a clear.
