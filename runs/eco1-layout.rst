ECO 1 on release 1.0's routed layout
====================================

``make eco1-layout`` made the change of ``eco/rtl.patch`` on the database that release 1.0's
timing ECO wrote (``build/flow/eco``), at 8 threads, from the working tree of ``36ffeaf``. The
patched copy was synthesized with the release's script (6 s).
``flow/functional_eco_cones.py`` compared the two netlists register by register, on every input
pin of every register and every output port, with 4,096 random patterns per signal, and found
two registers added, two removed and eight pins changed:

- added: ``u_cdc_config.u_core_reset_sync.u_sync.meta`` and ``.q``,
- removed: ``u_cdc_config.settle[0]`` and ``settle[1]``,
- changed: ``request`` (data and reset), the reset of both stages of
  ``u_acknowledge_sync``, and the data of ``hold[3:0]``, whose load enable loses the settle term.

It copied the fan-in cones of those pins from the new netlist, up to the nets that both netlists
share, and listed the cells that only the old cones used. ``flow/functional_eco.tcl`` applied
the patch in the router: fill out, new cells and nets, every other cell locked while the new
ones were placed, wires of the touched nets destroyed, incremental global and detailed
routing, antenna check and fill back in. The new flops are scan flops and went into chain 7
(``hclk``) ahead of the nearest chain flop, as a pair, so that no chain ends on the first
stage. The removed settle flops' neighbours in the chain were joined. The timing ECO stage of
release 1.0 then ran on the result in every mode at the slow and fast corners, and changed
nothing. The whole target took 2 min 38 s. Four runs gave the same database, DEF, netlist and
reports, and the same GDS and SPEF once their dates were left out.

Change list (``build/eco1/layout/eco1_changes.rpt``)
----------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Which
   * - cells added
     - 14
     - two ``sdfrbpq_1`` flops and the ``mux2_2`` bypass of the new synchronizer at the west
       edge beside the ``rst_n`` input buffer, a tie cell, and ten gates of the new start and
       hold-enable logic
   * - cells removed
     - 16
     - the two settle flops, their tie cell and 13 gates of the old logic
   * - cells resized, moved
     - 0, 0
     -
   * - fill cells
     - 73 out, 81 in
     - where the new cells went and where the old ones were
   * - nets added, removed
     - 14, 16
     -
   * - nets rerouted
     - 26
     - the nets of the changed pins, two ``hclk`` clock leaves, the reset and test-mode nets, the
       scan links of chain 7, and four nets that the router moved aside to clear Metal2 shorts of
       its first pass
   * - router violations, antennas
     - 0, 0
     -

The sign-off's frozen check counts 56 nets rerouted, since it compares every net's wiring,
vias and fill included.

.. list-table:: Worst slack in ns, from the ECO's own extraction and one session per mode and corner (no failing end anywhere)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, release 1.0
     - Setup, ECO 1
     - Hold, release 1.0
     - Hold, ECO 1
   * - func
     - slow
     - 1.213
     - 1.212
     - 0.271
     - 0.271
   * - func
     - fast
     - 2.851
     - 2.851
     - 0.072
     - 0.072
   * - shift
     - slow
     - 7.100
     - 7.097
     - 0.271
     - 0.271
   * - shift
     - fast
     - 7.869
     - 7.867
     - 0.072
     - 0.072
   * - capture
     - slow
     - 7.100
     - 7.097
     - 0.271
     - 0.271
   * - capture
     - fast
     - 7.869
     - 7.867
     - 0.072
     - 0.072

The new paths are timed and met at the slow corner: ``rst_n`` to the new synchronizer's reset
pins with 7.82 ns to spare in its one-period bound, the bypass to the three reset pins it
clears (recovery) with 15.13 ns, and hold into ``request`` with 0.61 ns.

Scan chains keep their lengths (three of 1,197, four of 1,196 and 472 flops). Chain 7 drops the
two settle flops and takes the two synchronizer flops. ``make scan-shift`` passed on the ECO
netlist with the ECO's chain report (8 of 8), and failed on two chains with the lengths of
chains 6 and 7 shifted by two in the report.

Checks of the patch
-------------------

``functional_eco_cones.py --check`` compares the ECO netlist with the patched synthesis in the
same way and finds no difference, and twelve against release 1.0's netlist. The proof is
``make eco1-equivalence`` (EQUIVALENT), and ``make eco1-equivalence-bad``
finds release 1.0's netlist different from the patched RTL (NOT-EQUIVALENT in 5 s, first on
``ch0_tready``).

What failed on the way: the new tie cell first had the name of its net, which the gate-level
simulator refuses, and the chain tracing first stopped at the inverter pairs that the release's
repairs put into some scan links.
