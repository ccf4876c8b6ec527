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
     - ``rst_n`` alone in mid-traffic, during input and during release, and one cycle after a status word (DR-8, DR-9), then a pass through test mode with both resets
   * - ``fabric_reset``
     - ``hresetn`` alone across three releases, accesses in the first three cycles after it (DR-7), and events on the first three ``clk`` edges after it
   * - ``registers``
     - every register, RW1C, write-clears, unmapped reads, ERROR responses and ``irq``
   * - ``single``
     - one channel alone, all sectors in error and alternating with clean ones (DR-4), then 16 sectors whose corrections meet the channel's own writes
   * - ``random``
     - random traffic with random error counts and back-pressure

All twelve runs take about 12 s together in Verilator.

Some timing rules of the interface description and the specification are stated for the
integrator and have no run that holds them: when a freed buffer half takes the next sector,
the release time of a clean sector, the latency of a search that stops early or does not run,
the wait on byte 2,077, and ``tready`` of a disabled idle channel. The bench prints the clean
and early-stop latencies without a bound. Each stands in ``tb/pending`` with what is missing.

Coverage and mutants
--------------------

The coverage check of 2026-12-20 09:46 UTC passed with the twelve runs: 99.4 % of lines
(1,214 of 1,221) and 99.6 % of branches (488 of 490), against 90 %. The two branches that no
run reaches are the spill of a merged mask into the next word in the correction unit, which
needs a Chien parallelism that does not divide 64, and the default arm of the context state
in the solver.

The mutant check draws 30 mutants over all modules and 20 in control logic. The draw follows
the text of each expression, so it moves when the RTL changes. On the first draw the bench
caught 24 of 30, and the ``fabric_reset`` run was then extended to time the event drop at the
end of a fabric reset, which caught two more. Once the reset bypass had become a kit
multiplexer cell, the mutant check of 2026-12-20 08:40 UTC caught 26 of 30 and 18 of 20. Its
new survivor held the bypass of the core reset synchronizer at 0, which shows only in test
mode, and the bench had kept ``test_mode`` at 0 throughout.

The ``core_reset`` run therefore ends with a pass through test mode. ``test_mode`` rises while
both resets are asserted, as the specification requires. After the resets are released, the
register bank must complete a read that starts in the first ``hclk`` cycle, and every channel
must raise ``tready`` within 12 ``hclk`` cycles plus 4 ``clk`` cycles of ``rst_n`` rising. The
run then leaves test mode through both resets again and decodes one sector on each channel. The
mutant check of 2026-12-20 09:40 UTC caught the bypass mutant in this run. It caught 27 of 30
in all (26 needed) and 18 of 20 in control logic (14 needed). Its survivors change nothing at
the ports that the interface description or the specification states:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port shows it
   * - ``bch_correct`` slot phase set to in flight rather than write when the read data
       returns
     - The phase is only ever compared with its read state, so the two values act alike. The
       proof that no output changes did not finish within its minute.
   * - ``bch_cdc_config`` settle flag without reset
     - After a fabric reset the first configuration round starts two ``hclk`` cycles earlier.
       At the clocks of the bench the core's acknowledge has fallen long before, so the round
       is the same, and no earliest time is stated. Only an ``hclk`` faster than ``clk`` lets
       the early round start over a late acknowledge.
   * - ``bch_chien`` root mask of one error list entry without reset
     - An entry is written by its search before the correction unit uses it. Entries past
       the stored count are read ahead but never used.
   * - ``bch_buffer`` correction read valid of channel 1 stuck on (control draw)
     - The correction unit takes read data only with its own tag. The buffer's unit and
       capture clocks no longer stop, which costs only idle power.
   * - ``bch_correct`` slot head not advancing (control draw)
     - When both words wait for their read, the younger one is read first. Every word is
       still read, flipped and written once.

The mutant check simulates a flattened copy of the mutated design, in which the units and
their signal names are gone, so a check inside a unit can never catch a mutant there. For the
last two survivors we check the unit interfaces instead, with checkers that
``tb/bch_unit_checks.sv`` binds into the units:

- Each buffer raises ``rd_valid_cor`` and ``rd_valid_rel`` exactly three cycles after it
  granted a correction or release read, and at no other time (Sector buffer in the
  specification).
- Within one result, the correction unit reads words in increasing address order, repeats a
  read only before it reads a higher word, and writes each word once, in increasing order.

The sign-off does not let the design's own bench reach inside the design, so the checkers run
as an extra bench of the sign-off, the ``single`` and ``core_reset`` runs with the checks bound
in. That bench counts in the coverage check, where a failing run fails the check. It acts on
the RTL only, because a netlist has none of the bound modules. To give the order check
something to see, the ``single`` run now ends with 16 sectors on channel 2, each with one
error in each of words 200 to 215 and each arriving while the one before it is searched. The
correction unit then meets the channel's own writes at the port, so both of its words wait for
a read at times, and a word is read again when its data returns while the older word still
waits for its write.

Each new check was run once on a copy of the RTL with a survivor put back by hand:

.. list-table::
   :header-rows: 1

   * - Check
     - Copy of the RTL
     - Result
   * - test mode pass of ``core_reset``
     - bypass of ``u_core_reset`` tied to 0, and in a second copy that of ``u_fabric_reset``
     - "in test mode the channels were not ready 233.3 ns after rst_n rose", and in the
       second copy the first transfer held for more than 16 wait states
   * - read valid check of the buffers
     - ``read_cor`` of channel 1 stuck at 1
     - ``core_reset`` fails on "rd_valid_cor is 1 three cycles after a correction read grant
       of 0"
   * - read order check of the correction unit
     - ``slot_head`` never advancing
     - ``single`` fails on "word 0d5 read after word 0d6 of the same sector", and with seeds
       1 to 8 alike

Earlier draws also left ``bch_cdc_event`` accepting an event while a handshake is open (events
are at least 256 core cycles apart, and a round takes about 54 at the slowest ``hclk``), a
stage valid stuck on, and three flops without reset whose value is loaded before use.

In release 1.0 the configuration crossing was not a strict four-phase handshake. After a core
reset in the middle of a round the two sides ran out of step, and the request rose over a stale
acknowledge. This happened after 11 of 200 random core resets in functional mode, and for more
than 200 rounds after a core reset in test mode at the bench's clocks. With ``hclk`` faster
than ``clk``, short fabric resets did the same (17 of 200 resets with a 3 ns ``hclk``). Every
release 1.0 run still passed, because the core took the holding register only on a rising
request, so the enables crossed whole. Release 1.1 fixes it (see below), and release 1.0 keeps
its bench as it was released.

Release 1.1 (ECO 1)
-------------------

The change of the configuration crossing comes with its tests as a patch in ``eco/``, which
``make eco1-source`` applies to a copy of the sources under ``build/eco1/src``. The copy's bench
adds one test and a checker. Its runs are those of release 1.0, with ``config_crossing`` after
``registers`` in one run (``+test=registers,config_crossing``), because the sign-off allows
twelve.

``config_crossing`` works at the ports. It takes the nominal clocks, then the slowest ``hclk``
of the interface (one eighth of ``clk``, 66.664 ns against 8.333 ns) and then the fastest (eight
times ``clk``, 16.666 ns against 133.328 ns), or only the clocks that ``+clk_period_ns`` and
``+hclk_period_ns`` give. At each setting it asserts 240 core resets alone and 240 fabric
resets alone at random times within a round, from 0.01 ns up to twice the bound, with bursts of
back-to-back ``CTRL`` writes in between. After each fabric reset it starts an AHB-Lite transfer
in the first ``hclk`` cycle (a ``CTRL`` write, a ``CTRL`` read or a ``THRESHOLD`` read). After
each core reset it writes ``CTRL`` in one of the first three ``hclk`` cycles, and half the time
offers a byte from the reset on, which must not be taken before the enables have crossed. With
the channels idle, ``chN_tready`` shows the core's enables one ``clk`` cycle late. On every
``clk`` edge the ready word must be one that ``CTRL.enable`` held within the bound, and after
every write, fabric reset and core release it must reach ``CTRL.enable`` within 8 ``hclk`` plus
12 ``clk`` cycles.

``tb/bch_crossing_checks.sv`` is bound into ``bch_cdc_config`` and runs in the extra bench. It
fails when the request rises while the acknowledge flop or either stage of its synchronizer is
high, when a round is not taken exactly once and completed (unless resets of both sides end
it), when the core takes anything but the value that ``CTRL`` had on the round's start edge or
the holding register moves before the take, and when a round takes longer than 8 ``hclk`` plus 8
``clk`` cycles. ``make eco1-crossing`` builds the bench with the checker and runs the three
settings one by one. ``make eco1-crossing-bad`` applies the same tests to release 1.0's RTL,
where all three must fail (runs/eco1-crossing.rst).

.. list-table:: ``make eco1-crossing`` and ``make eco1-crossing-bad``, 240 resets of each kind per setting
   :header-rows: 1

   * - Setting
     - Release 1.1
     - Release 1.0
   * - nominal, 8.333 / 16.666 ns
     - pass, 689 bound checks, worst 166 ns of 233 ns, 1,593 rounds
     - fail, 77 bound misses, 273 handshake violations, 3,885 words ``CTRL`` never held
   * - slowest ``hclk``, 8.333 / 66.664 ns
     - pass, 719 bound checks, worst 433 ns of 633 ns
     - fail, 77 misses, 263 violations, 12,584 words
   * - fastest ``hclk``, 133.328 / 16.666 ns
     - pass, 574 bound checks, worst 1,557 ns of 1,733 ns
     - fail, 74 misses, 279 violations, 1,488 words

The unit bench of the crossings (``tests/unit/tb_bch_cdc.sv``) now takes the new ports, binds the
same checker, holds the bound at 8 ``hclk`` plus 12 ``clk`` cycles and has a run with ``hclk``
at eight times ``clk``. ``make eco1-unit`` runs it, with the register bank's, on the patched
copy, and all six runs pass. The ``core_reset`` run's bound in test mode is 8 ``hclk`` plus 12 ``clk``
cycles, as the interface now states.

The mutant check of the ECO configuration (``runs/signoff-eco1.rst``) draws again in the
changed crossing. It caught 28 of 30 and 18 of 20. The new synchronizer's first stage without
its reset is caught by ``+test=registers,config_crossing``, the settle flag's survivor is gone
with the flag, and the four survivors are those of release 1.0 listed above (the slot phase and
the root mask of all, the correction read valid and the slot head of control).

Zero-delay simulation cannot show a holding register that takes a mix of old and reset bits
when ``hresetn`` falls on a round's start edge (DR-16). The interface states that case, and no
run covers it.

Release 2.0 at P = 8
--------------------

Release 2.0 runs release 1.1's testbench unchanged: the locked ``tb/`` files with
``eco/tests.patch``, in the copy under ``build/p8/src`` that ``make p8-source`` makes. The
bench reads P from ``bch_pkg`` and holds the throughput and latency to the bounds at that P, so
no test changed. Every run passes at P = 8, the gate-level runs too. The runs' figures, from release 2.0's whole sign-off (``runs/signoff-p8.rst``):

.. list-table:: Bench figures at P = 8 and at P = 4
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 1.1
     - Bound at P = 8
   * - ``parallelism``
     - 8
     - 4
     - exactly 8
   * - ``sector_cycles``, four channels, every sector in error
     - 2,078
     - 4,156
     - 2,100
   * - ``latency_cycles``, one sector, full search
     - 2,339
     - 4,417
     - 2,448
   * - ``single_sector_cycles``, one channel alone
     - 2,307
     -
     - none
   * - ``clean_latency_cycles``
     - 10
     -
     - none

The unit benches run on the copy as well (``make p8-unit``): the solver, the Chien array at
P = 8 against 76 locators, the register bank and the five crossing settings all pass.

The mutant check draws again on the P = 8 RTL and caught 28 of 30 and 18 of 20 (93.3 % and
90.0 % by the design's own bench alone). The four survivors are release 1.1's, in the same
lines: the correction unit's slot phase and one list entry's root mask without reset (all), and
the correction read valid of buffer 1 and the correction unit's slot head (control). The
table under Coverage and mutants gives for each why no port shows it. The two of control are
caught by the unit checks of the extra bench, which the flattened copy of the mutant check
cannot reach. None of the four moved with P, so the locked testbench needs no new test for
release 2.0.
Coverage is 99.4 % of lines and 99.6 % of branches.

Release 2.1 is release 2.0's RTL laid out again, so it runs the same bench on the same copy,
and its configuration includes release 2.0's limits. Its 128 spare flops are off the scan
chains, so the scan shift check of release 2.1 is told to leave flops named ``spare_*`` off the
chains (``--off-chain``), and it still fails if none matches or if the remaining count differs
from the stitching report. The four-state check's bad input is now a copy of the sources under
check, so for release 2.1 it is the P = 8 copy with the reset of ``irq`` removed.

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
   * - floorplan targets of release 2.0, with the pin order of release 1.1's abstract
     - ``make p8-check-floorplan``
     - ``make p8-check-floorplan-bad`` (release 2.0's layout with two north pins swapped)
   * - input capacitance of release 2.0's Liberty views against the integration notes' bounds
     - ``make p8-input-cap``
     - ``make p8-input-cap-bad`` (release 1.0's views, with their long input wires)
   * - equivalence of release 2.0's routed netlist with its RTL
     - ``make p8-equivalence``
     - ``make p8-equivalence-bad`` (release 1.1's routed netlist, at P = 4)
   * - registers at their pins, wake terms, bus lengths and spares of release 2.1's placed and
       routed layouts (read registers within 300 um of their SRAM pins, output registers
       within 150 um of their ports, and for every channel each wake source and the longest
       wake path within 1.2 mm)
     - ``make spares-measures-placed``, ``make spares-measures``
     - ``make layout-measures-bad`` (release 2.0's routed layout, whose read registers of
       buffer 0 sit up to 1.5 mm from their pins)
   * - floorplan targets and equivalence of release 2.1, as for release 2.0
     - ``make spares-check-floorplan``, ``make spares-equivalence``
     - ``make spares-check-floorplan-bad``, ``make spares-equivalence-bad``
   * - port slacks of the Liberty views against flat timing of the routed layout, at each
       corner (in release 2.1 with ``scan_en`` timed, as in its ``capture``)
     - ``make model-check``
     - ``make model-check-bad`` (the fast view timed at the slow corner)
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
