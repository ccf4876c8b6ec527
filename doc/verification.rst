Verification
============

The decoder is checked against a bit-exact reference model (``model/bch_model.py``) by a
self-checking testbench (``tb/``) that was written from the specification and the interface
description. The sign-off runs it on the RTL, on the synthesized netlist and on the routed
netlist, and measures its coverage and the share of mutants that it catches.

Reference model
---------------

The model encodes with the generator polynomial, forms the odd syndromes through the byte-wise
remainders, runs the 17-coefficient inversionless Berlekamp-Massey recurrence of the
specification and the Chien search with early stop, and packs release beats and status words.
It also splits a byte stream into sectors by the framing rule (DR-15). Its own test
(``make model-test``) decodes 68 random correctable sectors back to the original,
checks the DR-1 positions and known locator degrees, and cross-checks the field, the generator
and the syndromes with computations of its own. A wrong field polynomial or a changed
Berlekamp-Massey update makes it fail. ``tests/gen_cases.py`` writes the sectors with more than
16 errors, whose verdict only the model can give, into ``tests/cases/``.

Testbench runs
--------------

Every run compares each released beat and status word, per channel and in order, with the
expected sector, and fails on any protocol rule of the interface description that it sees
broken. It also fails when two status words are accepted less than 256 core cycles apart, the
spacing that the event crossing relies on (DR-13). The sign-off appends ``+period_ns=8.333``.

.. list-table::
   :header-rows: 1

   * - Run
     - Content
   * - ``workload``
     - four channels at one byte per cycle, every sector with 16 errors, one in the last parity byte; prints ``sector_cycles`` and the busy and idle windows
   * - ``latency``
     - one sector with a full search, uncontended; prints ``latency_cycles``
   * - ``patterns``
     - single errors at the DR-1 positions, errors sharing SRAM words (DR-2), parity-only errors, 0, 1 and 16 errors, lane order
   * - ``locators``
     - three locators back to back (DR-6)
   * - ``backpressure``
     - ``rel_tready`` low for 1 and 100 cycles and at random, ``sts_tready`` back-pressure (DR-3), and a 600-cycle status stall with other channels ready, then accepted at once (DR-13)
   * - ``uncorrectable``
     - sectors from the model with L above 16, with roots different from L, and one decoded to another codeword
   * - ``framing``
     - short sectors, a missing ``tlast``, and packets of 2,079 and 2,088 bytes with ``tlast`` on the last (DR-15)
   * - ``core_reset``
     - ``rst_n`` alone in mid-traffic, during input and during release, and one cycle after a status word (DR-8, DR-9)
   * - ``fabric_reset``
     - ``hresetn`` alone across three releases, accesses in the first three cycles after it (DR-7), and events on the first three ``clk`` edges after it
   * - ``registers``
     - every register, RW1C, write-clears, unmapped reads, ERROR responses and ``irq``
   * - ``single``
     - one channel alone, all sectors in error and alternating with clean ones (DR-4)
   * - ``random``
     - random traffic with random error counts and back-pressure

All twelve runs take about 14 s together in Verilator.

Coverage and mutants
--------------------

The sign-off's coverage check passed with the twelve runs: 99.3 % of lines (1,208 of 1,217)
and 99.2 % of branches (485 of 489), against 90 % (``runs/signoff-03.rst``). Its mutant check
draws 30 mutants over all modules and 20 in control logic. On the first draw the bench caught
24 of 30, and the ``fabric_reset`` run was then
extended to time the event drop at the end of a fabric reset, which caught two more. The
latest run caught 27 of 30 (26 needed) and 18 of 20 in control logic (14 needed). Its
survivors change nothing that the interface description or the specification states, so no
test can catch them through the ports:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port shows it
   * - ``bch_correct`` slot phase left in flight after the read data returns
     - the phase is only compared with its read state, so the write still follows
   * - ``bch_cdc_config`` settle flag without reset
     - the first enable round starts two ``hclk`` cycles earlier, inside the stated bound
   * - ``bch_chien`` root mask of an error list entry without reset
     - an entry is written by its search before the correction unit reads it
   * - ``bch_buffer`` spurious correction read valid (control draw)
     - the correction unit ignores read data without its tag
   * - ``bch_correct`` slot head not advancing (control draw)
     - changes only the order in which two tagged slots are read

The draw follows the text of each expression, so it moves when the RTL changes. The list
above is that of ``runs/signoff-03.rst``. Earlier draws also left ``bch_cdc_event`` accepting
an event while a handshake is open (events are at least 256 core cycles apart, and a round
takes about 54 at the slowest ``hclk``), a stage valid stuck on, and three flops without reset
whose value is loaded before use.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Shown to fail by
   * - scan shift through all eight chains of the routed netlist
     - ``make scan-shift``
     - ``make scan-shift-broken`` (two scan inputs swapped in a copy)
   * - no control output unknown after reset, in the four-state simulator
     - ``make xcheck``
     - ``make xcheck-bad`` (a copy with the reset of ``irq`` removed)
   * - idle against busy standard-cell power
     - ``make idle-power``
     - ``make idle-power-bad`` (the busy window given as the idle one)
   * - floorplan and scan targets of the placed layout
     - ``make check-floorplan``
     - ``make check-floorplan-bad`` (the layout in ``tests/cases/floorplan_bad``)
   * - no flop cleared by the core reset feeds the event holding register (DR-14)
     - ``make event-hold``
     - ``make event-hold-bad`` (a copy of the RTL with the event fields taken from the status
       flops of the release unit, ``tests/cases/event_hold_bad.patch``)
   * - Verilator lint (``-Wall``) of the RTL, every warning waived with a reason or failing
     - ``make lint``
     - ``make lint-bad`` (a copy of the RTL with one rest chunk of the syndrome unit sliced one
       entry too wide, ``tests/cases/lint_bad.patch``)

Unit testbenches of the arithmetic units, the datapath units and the fabric side are in
``tests/unit`` (``run_units.sh``, ``run_control.sh``, ``run_fabric.sh``). They were written
with the units, and ``make unit`` runs all three in continuous integration (about 7 minutes).

Warnings of synthesis and lint
------------------------------

Synthesis of the current RTL gives two warnings. One counts the instantiated clock gate cells,
which are on the list of cells that synthesis may not infer. The other (FLOW-064) says that in
its own runs from power-up, with no reset applied, 41 clock gate enables are unknown in the
gates where the RTL has a value, because an unknown select (from ``fill_pointer`` and 162 other
flops) chooses between equal arms. Nothing is changed for it. Those flops are cleared by the
core or fabric reset, which synthesis does not follow through the multiplexer cell of the reset
bypass (the report goes away when the bypass is written as an expression), and no check runs
the gates from power-up in four states. The gate-level runs start from random, zero or all-ones
states in two states, and ``make xcheck`` judges outputs only once both resets have been
asserted.

Two earlier warnings were fixed in the RTL. The syndrome unit read ``result_rest`` past its end
on the last shift of a sector (SV-276). A case over the three chunks now selects the rest, and
the last shift leaves the head as it is, so the equivalence check proves the placed netlist with
the reference's unknown values free rather than taking them as any value. Synthesis also warned
that a choice in front of a reset might be built of gates (MAP-008). The only such choices are
the three reset bypasses, in ``u_core_reset``, ``u_fabric_reset`` and
``u_cdc_event.u_fabric_reset_sync``. The earlier netlist had already mapped each to one
``sg13g2_mux2_1``, but nothing held it there, so each bypass is now an instantiated
``sg13g2_mux2_2`` behind ``bch_reset_mux`` (see Modes in the specification). The layout keeps
all three as multiplexer cells and resizes only the one in the event crossing.

``make lint`` runs Verilator with ``-Wall`` over the RTL files of ``design.json``. Stubs give the
pins of the clock gate, the multiplexer cell and the SRAM, so every module is elaborated. Any
warning fails the check unless ``tests/lint/waivers.vlt`` waives it, and each waiver names its
file and the exact message, so a new warning of the same kind still fails.

.. list-table::
   :header-rows: 1

   * - Warning
     - Module
     - Reason
   * - UNUSEDSIGNAL ``scan_in``
     - ``bch_decoder``
     - The chains are stitched in the layout, and the RTL ties ``scan_out`` low.
   * - UNUSEDSIGNAL ``haddr[1:0]``
     - ``bch_regs``
     - Only word transfers are served.
   * - UNUSEDSIGNAL ``htrans[0]``
     - ``bch_regs``
     - NONSEQ and SEQ start a transfer alike.
   * - UNUSEDSIGNAL ``hwdata[31:5]``
     - ``bch_regs``
     - No register holds a bit above 4, and a counter write clears the counter whatever the data.
   * - UNUSEDPARAM ``SECTOR_WORDS``
     - ``bch_pkg``
     - Only the testbench reads it.
   * - SYNCASYNCNET ``fabric_rst_n``
     - ``bch_decoder``
     - ``ahb_hreadyout`` reads the synchronized fabric reset as data on purpose. That reset falls
       only while ``ahb_hreadyout`` is itself in reset, and rises on ``hclk``.
   * - UNUSEDSIGNAL, UNDRIVEN
     - the cell stubs
     - The stubs carry only the pins.

The two WIDTHEXPAND warnings of the package's exponent reduction were fixed by doing it in 64
bits, which changes no value.
