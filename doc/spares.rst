Spare cells and the revision field
==================================

From release 2.0 the base layers of ``wfc`` carry spare cells in clusters spread
over the standard-cell area, so that a later fix can be made in the metal layers
alone. A metal-only change also sets the revision in ``ID`` bits 7:0, which eight
kept pairs of tie cells drive (``doc/interface.rst``).

Cluster
-------

Each cluster holds 14 cells, placed in two abutted rows, the small gates on one
row and the flop and the diode on the other.

.. list-table::
   :header-rows: 1
   :widths: 14 24 8 54

   * - Function
     - Cell
     - Count
     - Use in a metal-only change
   * - ``inv``
     - ``sg13g2_inv_1``
     - 2
     - inversion of a decode or an enable, and the second half of an OR or AND
   * - ``nand``
     - ``sg13g2_nand2_1``
     - 2
     - decode terms, and with an inverter an AND
   * - ``nor``
     - ``sg13g2_nor2_1``
     - 2
     - decode terms, and with an inverter an OR
   * - ``andnot``
     - ``sg13g2_nor2b_1``
     - 2
     - a bit held or cleared by a strobe (``!A & B_N``)
   * - ``aoi``
     - ``sg13g2_a21oi_1``
     - 1
     - a set or clear term merged into a next-state function
   * - ``mux``
     - ``sg13g2_mux2_1``
     - 1
     - a select between an old and a new value
   * - ``xor``
     - ``sg13g2_xor2_1``
     - 1
     - a compare or a parity bit
   * - ``buf``
     - ``sg13g2_buf_2``
     - 1
     - a long new net, or a copy of a net with many loads
   * - ``flop``
     - ``sg13g2_sdfrbpq_1``
     - 1
     - one new register, of the type of every functional register (scan flop with asynchronous reset)
   * - ``diode``
     - ``sg13g2_antennanp``
     - 1
     - antenna repair of a net that a jumper can't mend

The mix was set against the edit list of ECO 1 (release 1.2, 53 cells). That edit
had 33 per-bit and-not gates (``sg13g2_nor2b_1``), which clear or hold each bit
of the two counters, nine decode gates (two ``nor4``, one ``nor3``, one ``nor2``,
five ``and3``), one ``and4``, one ``and2``, one ``nand3b``, six ``or2``, one
buffer and one flop. In spare terms the decodes and ORs become NAND or NOR gates
with inverters (an ``and3`` is a ``nand2`` and a ``nor2`` with an inverter), the
per-bit gates are the ``andnot`` cells, and the flop is the cluster's flop. The
cluster therefore carries two of each two-input gate and inverter, one of each
complex gate, and one flop, which covers a fix of a few gates and one register
within one cluster's reach. ECO 1 itself, with 33 per-bit gates, would need the
``andnot`` cells of 17 clusters; a change of that size near the counters is
beyond what the spares support, and would be a base-layer change as 1.2 was.

Grid
----

``flow/spare_grid.py`` places one cluster at each point of a grid fitted to the
standard-cell area and writes ``build/wfc/spare_grid.txt``. The area is cut into
rectangles: the band between the north and south SRAM rows and their halos, and
the gaps between the SRAMs of each row (the gap between T1 and E0, and the pin
channel between T0 and T1, with their counterparts on the south side). Each
rectangle gets the fewest columns and rows whose spacing keeps every point within
195 um (``SPARE_REACH``) of a grid point, which leaves 5 um for the cluster's own
size and for a cell's offset from its row's centre against the 200 um bound.

The band, 2,806.56 x 1,001.00 um, gets 15 columns and 5 rows (187.1 x 200.2 um).
Its nine points on the width table W and its halo move to the nearest edge of the
halo; moved points and those of the SRAM rows that other points already cover
are dropped, checked on every row of the core in 5 um steps. This gives 81
clusters and 1,134 spare cells.

.. list-table::
   :header-rows: 1

   * - Part
     - Clusters
   * - Band, on its grid
     - 66
   * - Band, moved to the edge of W's halo
     - 5
   * - South row (gap T3 to E1, pin channel T2 to T3)
     - 5
   * - North row (gap T1 to E0, pin channel T0 to T1)
     - 5
   * - All
     - 81

On R20's final layout (release 2.0) every one of 61,943 placed logic cells lies
within 200 um of a cluster's centre; the farthest is 195.4 um away
(``u_core/u_hit_path/place18497`` from cluster 8_11). The spare cells take
0.0144 mm2, 1.2% of the 1.1901 mm2 of placed standard cells, and 405 tie cells
serve their 2,349 inputs.

Names
-----

A spare is named ``spare_<column>_<row>_<function><n>``, with the function as in
the table above and ``n`` from 0 (``spare_7_6_nand1``). Columns and rows count the
distinct x and y positions of the clusters from the south-west, so an ECO script
finds the cluster nearest to a point by name and place. The ties that serve the
spares are named ``spare_<column>_<row>_tielo`` and ``_tiehi`` where the tie
sharing keeps the cluster's own tie, and ``tie_shared_<n>`` otherwise.

In the flow
-----------

The placement stage (``flow/place.tcl``) creates the clusters after global
placement and scan stitching, so that no spare joins a chain, and before the tie
cells are shared. Each cluster is placed on two rows at its grid point, on the
site grid, and set FIXED, so that the legalizer places the other cells around it.
Every input is tied low and the flop's ``RESET_B`` high (inactive), so the flop's
clock is tied low too. The tie sharing (``flow/share_ties.tcl``) groups the
spares' inputs apart from functional loads, at most 8 to a tie within 30 um.
``global_connect`` then connects the spares' supply pins, and only after that are
the spares set ``dont_touch``, since ``global_connect`` and the tie sharing skip
a ``dont_touch`` cell. Repair, the clock tree, routing and the late ECO stage
leave them in place.

The project's checks set the spares apart by name and count them:

.. list-table::
   :header-rows: 1

   * - Check
     - Spares
   * - ``check_constraints`` (placement stage)
     - the spare flops' tied clock pins are counted and set aside; any other unclocked register stops the stage
   * - ``check_ties``
     - a tie that serves only spare inputs may drive inverters and buffers and may be left with no load; each revision pair has exactly one loaded tie
   * - ``scan_shift``, ``clock_gating``
     - spare flops are counted apart; every functional register is in a chain
   * - ``check_clock_tree``
     - reports the largest leaf fanout, at most 7
   * - ``check_spares``
     - clusters and cells by function, FIXED and ``dont_touch``, inputs tied, outputs unloaded, no spare in a chain or behind a clock gate, and the largest distance from a placed cell to its nearest cluster

Using a spare in a metal-only change
------------------------------------

A metal-only change keeps every base-layer shape, so it can only rewire cells
that already exist. The steps below keep to Metal1 and above.

- Tie removal. The spare's inputs are cut from their shared tie-low net and
  joined to the new nets. The tie that served them may be left with no load,
  which ``check_ties`` allows for a tie that served only spares.
- Clock leaf. The spare flop's ``CLK`` is cut from its tie and joined to a leaf
  of the clock gate whose enable the new register needs. Every leaf of the base
  has at most seven sinks, so any leaf takes one more within the kit's fanout
  limit of 8. The ECO picks a leaf whose added wire keeps the skew within the
  0.6 ns limit, and the base aims at 0.55 ns to leave it room.
- Scan stitching. A spare flop that becomes a functional register must join a
  chain, since every functional register is scanned. Its ``SCD`` takes the ``Q``
  of a neighbouring chain flop, its ``Q`` feeds that flop's successor, and its
  ``SCE`` joins ``scan_en``; the chain's length changes by one.
- Antennas. New long nets are repaired with jumpers, a short hop to the next
  metal layer beside the gate. A net that a jumper can't mend takes the cluster's
  diode, whose pin is cut from its tie and joined to the net.
- Revision. Each changed bit of ``ID`` bits 7:0 moves from one tie of its pair
  to the other, by one Metal1 or Metal2 connection.
