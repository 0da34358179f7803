ECO 1: statistics counters cleared by write
============================================

Release 1.2 is release 1.1 with one functional change, made as an ECO on 1.1's
routed database so that the outline, pins, port budgets and clock tree stay as
they are. Software can now clear ``IGNORED_STARTS`` (``EVENT_INFO`` bits 31:16) and
``HIT_DROPS`` by a write after each acquisition run, and the ``STATUS`` interval
error keeps a set that lands on either edge of its clear. The register rules are
in the interface specification, the per-edge outcomes in the plan, and the review
findings E1 to E5 in the design review.

This note stays as the record of release 1.2. The patch, edit script, sign-off
configuration and make targets that it names are in commit c9635d4, whose ``make
signoff`` rebuilds release 1.2. From release 2.0 on, the change is part of the
project's RTL, testbench, unit benches and case data.

In commit c9635d4 the RTL, flow and sign-off scripts, constraints, testbench and
case data are those of 1.1, and ``make`` rebuilds 1.1's database.
``eco/counter_clear`` of that commit holds everything that 1.2 adds:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``rtl.patch``
     - The RTL change in ``wfc_axil``, ``wfc_sequencer``, ``wfc_hit_path``, ``wfc_core`` and ``wfc``
   * - ``test.patch``
     - The testbench's new ``counters`` run and changed expectations, the case generator's ``counters`` case, and the unit testbenches with their runner ``tests/unit/eco_counter_clear.sh`` (from release 2.0 on, ``tests/unit/run_all.sh`` runs them with the other unit benches)
   * - ``apply.sh``
     - Makes the patched copy under ``build/wfc_eco1/src``
   * - ``eco.tcl``
     - The edit on 1.1's ``6_final.odb``, its placement, repair and routing
   * - ``eco.mk``
     - The make targets (``eco1_src``, ``eco1_synth``, ``eco1``, ``eco1_gds``, ``eco1_views``)

``signoff/wfc_eco1.toml``, in the same commit, signs the ECO off. It includes
the locked ``signoff/wfc.limits.toml``, so its limits are those of ``wfc``, and
reads the patched copy's RTL and testbench.

RTL change
----------

* ``wfc_axil`` decodes ``ignored_starts_clear`` and ``hit_drops_clear`` from
  ``register_write``, the request word and the strobes. Both are combinational on
  ``execute`` and the request registers, so each is high for exactly one ``aclk``
  period. ``write_allowed`` now includes ``EVENT_INFO`` and ``HIT_DROPS``, so such
  a write answers OKAY.
* ``wfc_sequencer`` loads 0 into ``ignored_starts`` while the clear is high, ahead
  of the saturating increment, and ``u_gate_event`` is enabled by
  ``evt_start | (busy | ignored_starts_clear)``.
* ``wfc_sequencer`` gains ``interval_clear_seen``, a ``clk`` register of
  ``interval_error_clear``, and the sticky bit clears only on
  ``interval_error_clear & ~interval_clear_seen``.
* ``wfc_hit_path`` loads 0 into ``hit_drops`` while the clear is high, and
  ``u_hit_gate`` is enabled by its activity term or ``hit_drops_clear``.

The patched RTL is synthesized with 1.1's settings (``make eco1_synth`` in
commit c9635d4). That netlist serves only as the equivalence reference, because
synthesis maps each changed unit anew: it has 51,430 cells against 1.1's 51,256.

The edit
--------

The edit was listed by hand from the RTL diff. Cells of 1.1 are found by name or
by the net they drive (for example the flop that drives
``status_ignored_starts[3]``), and the script stops if a cell it reconnects is not
of the expected kind. Request bits are the request registers' outputs
(``tbl_addr[15:2]`` is ``request_word``, ``tbl_wstrb`` is ``request_strobe`` and
``tbl_write`` is ``request_write``).

.. list-table::
   :header-rows: 1

   * - Part
     - New cells
     - Reconnected pins
   * - Word decode: ``request_word[13:4]`` zero, word 7, word 8
     - 2 ``nor4``, ``nor2``, 2 ``and3``, ``and4``, ``nor2b``, ``nor3`` (8)
     - none
   * - Clear decode: ``execute & request_write & core_clear_n``, strobe ORs, the two clears
     - 3 ``and3``, 2 ``or2`` (5)
     - none
   * - Response: OKAY for a counter write the core can take, unless a table answer is pending (``tbl_req``)
     - ``or2``, ``nand3b``, ``and2`` (3)
     - D of the ``s_axil_bresp[1]`` flop
   * - Fanout: ``request_word[12]`` already drives 8 loads, so its scan-data load and the new decode input share a buffer
     - ``buf_1`` (1)
     - SCD of the ``request_word[3]`` flop
   * - Event gate: ``busy | ignored_starts_clear`` on the busy input of the enable's ``or2``
     - ``or2`` (1)
     - B of that ``or2``, so the path from ``evt_start`` keeps its one gate
   * - ``IGNORED_STARTS``: ``D & ~clear`` at each bit
     - 16 ``nor2b``
     - D of the 16 counter flops
   * - Hit gate: activity or ``hit_drops_clear``
     - ``or2`` (1)
     - GATE of ``u_hit_gate``
   * - ``HIT_DROPS``: ``D & ~clear`` at each bit
     - 16 ``nor2b``
     - D of the 16 counter flops
   * - ``interval_clear_seen``: scan flop on the sticky bit's clock leaf, after the sticky bit in its chain
     - ``sdfrbpq_1`` (1)
     - SCD of the flop that followed the sticky bit in the chain
   * - Sticky clear: ``~clear | interval_clear_seen`` in place of ``~clear``
     - ``or2`` (1)
     - A2 of the sticky bit's ``a21o``

That is 53 cells (52 gates and one flop) and 38 reconnected pins. The new
register takes the clear after the hold buffer that already serves the sticky
bit, and the sticky bit's reset, scan enable and clock nets.

Placement, repair and routing
-----------------------------

* A new cell that drives cells of 1.1 is placed beside them, and one that drives
  only new cells beside the cells that feed it, so that the new nets carry the
  distance. The new register goes beside the sticky bit. Fill is taken out within
  15 um and two rows of each new cell, every other cell is locked, and the
  legalizer places the new cells.
* Every net of 1.1 is held with ``dont_touch`` while ``repair_design`` and
  ``repair_timing`` work on the new nets, timed on placement estimates with the
  fitted wire model. Setup repair runs only if the worst path through the new logic
  is below the ECO's 0.35 ns margin. Hold repair keeps the flow's 0.05 ns margin.
  The script stops if any cell of 1.1 was resized or moved.
* Only the touched nets (those with a new or reconnected pin) lose their wires.
  Global routing is incremental, then the detailed router and the antenna repair
  run as in the flow. ``flow/finish.tcl``, the GDS stream and the views then run
  unchanged on the ECO's build folder, ``build/wfc_eco1`` (commit c9635d4).
* The detailed router also rips up and moves neighbours of the new wires, clock
  nets among them. On 1.1's database (R14) it moved seven clock nets, and a moved
  stretch of the trunk put 1.1's latest sink 24 ps later, so that skew read
  0.605 ns against the 0.6 ns cap (``runs/09_release_1_2.rst``). Holding the
  clock nets as fixed special wiring during the route was tried twice and is not
  finished (the same record gives why).

Frozen table and goals
----------------------

``[frozen]`` starts from 1.1's ``6_final.odb`` (``build/wfc/6_final.odb``,
rebuilt by ``make`` in commit c9635d4) and keeps ``ports``, ``pins``,
``pin_order``, ``outline``, ``placement`` and ``clock_tree``. Its one exception
is ``interval_clear_seen``, the sink that the edit adds to a clock leaf. The sign-off command does not count fill cells.

The goals come from the edit list:

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
   * - ``cells_moved``
     - 0
     - No cell of 1.1 moves
   * - ``cells_removed``
     - 0
     - The edit removes nothing
   * - ``cells_resized``
     - 0
     - Every cell of 1.1 is held during repair
   * - ``cells_added``
     - 85
     - 53 edit cells, plus 6 fanout buffers (two 17-load clears at 8 loads each), 2 repeaters on ``hit_drops_clear``, 16 hold buffers for the 34 new ``aclk`` to ``clk`` endpoints and 8 antenna diodes
   * - ``nets_rerouted``
     - 222
     - 116 nets with a new or reconnected pin (the 53 new outputs, 14 request word bits, 4 strobes, ``execute``, ``request_write``, ``core_clear_n``, ``tbl_req``, ``busy``, the hit gate's enable, the response's old D net, the 32 counter bits' old D nets, the sticky bit's output, its delayed clear and the inverted clear, and the new register's clock, reset and scan-enable nets), 32 nets for the buffers above, and 74 (half of those 148) for neighbours that the detailed router reroutes

What was run
------------

* R14 ran the edit of ``44df55f`` on R13's database and found three faults, each
  fixed before R15: a ninth load on ``request_word[12]``, the power workload's run
  name, and the response term in states where ``tbl_req`` meets ``execute``.
* R15 is ``make signoff``: release 1.1 rebuilt (its ``6_final.odb`` equal to
  R13's), SIGNOFF PASS for ``wfc`` and for ``wfc_eco1`` (60 cells added, none
  moved, removed or resized, 162 nets rerouted), and every own check on the ECO's
  layout, ``check_views`` after a fault of the check was corrected.
* CI on commit c9635d4 ran the patched copy's bench, coverage and mutants, five of
  its unit benches and ``--early`` on its resynthesized netlist. From release 2.0
  on, CI runs the bench, coverage, mutants and all nine unit benches on the
  project's own RTL.

* R16 is ``make signoff`` of one commit (``c9635d4``) from start to end, from a
  clean checkout and an empty build folder: release 1.1 rebuilt byte for byte
  again, the ECO's database equal to R15's (SHA-256 in the record), SIGNOFF PASS
  for ``wfc`` and ``wfc_eco1``, all 16 steps of that commit's
  ``signoff/run_all.sh`` passed, and ``signoff run signoff/wfc_eco1.toml
  --release`` on the same build: SIGNOFF PASS, 31 checks passed, the record 20
  of 20.

Not finished: holding the clock nets' wires during the ECO's route (R14's router
moved a clock trunk; R15 and R16 kept it). The figures are in
``runs/09_release_1_2.rst``.
