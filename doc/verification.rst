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

Unit testbenches of the arithmetic units, the datapath units and the fabric side are in
``tests/unit`` (``run_units.sh``, ``run_control.sh``, ``run_fabric.sh``). They were written
with the units, and ``make unit`` runs all three in continuous integration (about 7 minutes).
