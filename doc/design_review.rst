Design review
=============

Before design work began, the plan was reviewed by reading it against the requirements. The
review took concrete cases through the plan step by step, recomputed its budgets and reported
only the faults that it could show with a failing case, and the specification carries the fix
for each of them.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The Chien search stepped upward. Loaded at alpha^(-k(n-1)) and updated by alpha^(-kP),
       with columns at alpha^(-kp), it tested positions 16,623, 16,624 and on, modulo 32,767. A
       single error at x^16615 was never found, so the sector was flagged uncorrectable. An error
       at x^0 was taken for the MSB of data byte 2,018, so a good bit was flipped. An error at
       x^300 was taken for parity, so the sector was released as corrected with the bad bit.
     - serious
     - Update by alpha^(kP) and columns by alpha^(kp), so column p in cycle c tests position
       16,623 - Pc - p.
     - ``+test=patterns``, one error at x^16623, x^16622, x^16615, x^300, x^240 (the last
       data bit) and x^0, against the model.
   * - DR-2
     - Two list entries in one SRAM word lost a correction. Errors in data bytes 8 and 9 gave
       two entries for word 1. At two port cycles per entry, the second read came before the
       first write had landed, and its write restored the uncorrected byte 8. About a third of
       16-error sectors have two errors in one word.
     - serious
     - The entries of one word are merged into one 64-bit mask before the read, so each word is
       read and written once.
     - ``+test=patterns`` (errors in adjacent bytes of one word, and in all 8 bytes of one
       word) and ``+test=workload``, bit for bit against the model.
   * - DR-3
     - A 2-entry skid buffer could not absorb the release read pipeline. With 4 cycles from
       arbitration to the output register, at least 3 reads were in flight when ``rel_tready``
       fell, and the capture register cannot hold. Either a beat was lost, or capping the reads
       gave about 512 cycles per sector.
     - serious
     - Release reads are issued against the credit of an 8-word output FIFO behind the capture
       registers.
     - ``+test=backpressure``, with ``rel_tready`` low for 1 cycle, for 100 cycles and
       half of the time at random, while the same channel is corrected and receiving. It also
       times a clean sector's release with ``rel_tready`` high.
   * - DR-4
     - A single channel alone could not reach the block's rate (about 2,360 cycles per sector),
       and a clean sector behind a corrected one waited about 540 cycles after its own last
       byte. The plan stated neither.
     - minor
     - Both figures are stated, so no test expects 2,100 or 300 cycles in these cases.
     - ``+test=single``, with every sector in error, and with corrected and clean
       sectors alternating.
   * - DR-5
     - ``rel_tdata`` carried the first byte of a beat in bits [63:56], against byte 0 in [7:0]
       in AXI4-Stream.
     - minor
     - The SRAM word and the beat both carry the first byte in bits [7:0].
     - ``+test=patterns``, whose sectors carry data bytes equal to their index modulo 256,
       with beat 0 checked lane by lane.
   * - DR-6
     - An error list was reused before its correction had ended. Full search k ends at T, and
       its correction reads entries until T + 36. Search k+1 stops after 5 cycles, and search
       k+2 loads at about T + 3 into the list of k, overwriting entries 7 to 15 before they are
       read. Sector k was released with 9 wrong flips and a count of 16.
     - serious
     - A list is freed only when its correction ends, and a search waits for a free list.
     - ``+test=locators``, three locators back to back (16 spread errors, one error in byte 0,
       16 errors in bytes 0 to 15), with the first sector compared with the model.
   * - DR-7
     - The AHB-Lite port accepted a transfer while the register bank was still in reset. With
       ``ahb_hreadyout`` high and the bank held by its synchronizer for two cycles after
       ``hresetn`` rose, a write in the first cycle completed with OKAY and was lost.
     - serious
     - The port's own flops take ``hresetn`` directly, and in a data phase ``ahb_hreadyout``
       stays low until the bank has left reset.
     - ``+test=fabric_reset``, a write and its read-back starting in each of the ``hclk``
       cycles 1, 2 and 3 after ``hresetn`` rises.
   * - DR-8
     - The event crossing lost or replayed events across a reset of one domain. A core reset
       within two core cycles of a raised request dropped a released sector's event. Events held
       through a fabric reset were counted into counters that had just been cleared.
     - minor
     - An event is raised after its status word is accepted. The core-side request flop is
       reset by the synchronized fabric reset and not by ``rst_n``. Events that arrive during a
       fabric reset are dropped.
     - ``+test=core_reset``, with ``rst_n`` asserted one core cycle after a status word is
       accepted, and ``+test=fabric_reset``, with ``hresetn`` held low across three releases and
       status words accepted on the first three ``clk`` edges after it rises. Counters and ``IRQ_STATUS`` are compared
       with the model.
   * - DR-9
     - A core reset in mid-sector turned the tail of the sector into a new short sector, which
       filled a half still holding old words. A release cut by the reset left the host a packet
       with no ``rel_tlast``.
     - minor
     - The channel sources and stream receivers share the core reset. A tail delivered across a
       core reset is a framing-error sector, released flagged with zeros for the words not
       received.
     - ``+test=core_reset``, a core reset alone in mid-traffic with the stream drivers not reset,
       once during input and once during release.
   * - DR-10
     - The cell estimate was low. The registers that the plan names come to about 7,100 flops,
       and the fanout limit of 8 adds about 5,300 buffers and ties, so P = 8 gives about 36,000
       placed cells and about 780,000 um2 of cells. The sizing rule would then lower P, halving
       the planned rate at P = 4.
     - serious
     - The estimate and the outline were recomputed (about 3.0 mm2 of core). P is set by the
       sizing rule at the first synthesis, the RTL supports every P from 4 to 16, and the
       throughput and latency bounds are written in terms of P.
     - The first synthesis and placement in the run records (cells and flops per unit at
       P = 8, placed cell count), and the ``parallelism`` and ``sector_cycles`` figures of
       ``+test=workload``.
   * - DR-11
     - Eight nearly equal chains could not hold with the fabric registers alone on chain 7
       (about 400 flops against about 960).
     - minor
     - Chains 0 to 6 hold the core registers, equal within one flop, and chain 7 is the shorter
       fabric chain.
     - The scan stitching report, and the scan shift simulation through every chain.

The review also worked through these and found them consistent:

- the latency table (2,365 cycles against 2,448),
- that four streaming channels never starve the Chien array,
- that a search cannot find more roots than L,
- the load on the solver and on each SRAM port,
- the SRAMs and halos in the outline, and the pin counts per edge,
- the port budgets at the slow corner, and the SRAM read path with 5 % OCV,
- the Chien loop (about 4 XOR levels and a mux) and columns (about 8 levels),
- the long north-to-south wires at 120 MHz, and the IR drop on the planned grid.

Two margins remain thin. The SRAM input hold (about 1.0 ns at the slow corner and 0.4 ns at
the fast corner) has about zero margin with a clock lead built from buffers, so hold buffers on
the 76 live inputs of each SRAM remain the expected fix. The idle power was estimated at 6 to
12 % of the busy figure, which holds only while fewer than about 250 flops stay ungated.

A later change to the architecture gets the same review.

Second review
-------------

A second review of the plan, again by reading it against the requirements, found the four
cases below. Each held for the plan as written. The review itself ran nothing, and the last
column names the check that was then run on the design.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-12
     - ``hresetn`` clears the AHB-Lite port flops directly and was only called asynchronous.
       A release inside the recovery window of an ``hclk`` edge can let ``ahb_hreadyout`` leave
       reset and go low for a data phase while the flop that records the transfer stays clear,
       and the bus hangs. Zero-delay simulation releases all flops together, and a raw
       asynchronous input gives the timer nothing to check recovery against.
     - serious
     - ``hresetn`` must be released synchronously to ``hclk``, as AHB-Lite requires. It gets
       the AHB-Lite input budget, and recovery and removal are timed at every ``hclk`` flop
       that it clears. The RTL was already right for such a release and was not changed.
     - The ``slack`` check of the sign-off (recovery and removal in func at both corners), its
       ``crossings`` check (``hresetn`` synchronous at the port flops, one reset crossing into
       ``clk``), and ``+test=fabric_reset`` with accesses in the first three cycles after the
       release.
   * - DR-13
     - If a status word were offered before its sector's last beat, a status stall could be
       followed by two acceptances a few cycles apart. The event handshake, busy for at least
       12 core cycles, would drop or overwrite the second event, and the counters and
       interrupts would miss a sector.
     - serious
     - Already in the specification and the RTL: the status word is offered only after the
       last beat has been accepted, so status words are at least 256 core cycles apart. The
       specification now states the spacing as a rule.
     - ``+test=backpressure`` (600-cycle status stall with other channels ready, then
       immediate acceptance, counters read back) and a testbench assertion on every run that
       status words are accepted at least 256 core cycles apart.
   * - DR-14
     - The event request and holding registers are not reset by ``rst_n`` but loaded from
       release flops that ``rst_n`` clears asynchronously. A core reset asserted in the setup
       window of a status acceptance could set the request while the holding register caught a
       mixture of old and cleared fields, and the fabric would count a wrong channel or count.
     - serious
     - The release unit keeps the event fields in flops without a reset, and the holding
       register follows them while no handshake round is open. Only the request flop can then
       be caught by the reset, so an event arrives whole or not at all.
     - ``make event-hold``, a structural check that no flop cleared by the core reset feeds the
       holding register. It failed on the design as it stood (five release flops,
       ``sts_tvalid`` among them) and passes on the fix.
   * - DR-15
     - The plan defined a framing error only for an early ``tlast``. With 2,079 bytes and
       ``tlast`` on the last, the RTL, the model and the host could disagree on the number of
       releases and on where the next sector starts.
     - moderate
     - Already in the interface description: byte 2,077 ends a sector whether or not
       ``tlast`` is on it, so this packet gives a full sector and a one-byte sector, both with
       the framing flag. The interface description now gives the example, and the reference
       model frames byte streams by the same rule.
     - ``+test=framing`` (2,079 bytes, and 2,088 bytes, each with ``tlast`` on the last) and the
       model's self-test of framing.

The change of the configuration crossing in release 1.1 (ECO 1) had the same kind of review,
by reading the requirements, the specification and the change. It worked each reset alone
through each phase of a round, pulses from 1 ps to 60 ns and assertions on clock edges, at
``hclk`` of one eighth, one half, one and eight times the ``clk`` frequency, with back-to-back
writes, in test mode and at power-up in both release orders. It found no case in which the
rounds run out of step, the core takes the holding register while it changes, or the bound is
exceeded. Its findings concern what the documents promised.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-16
     - ``hresetn`` is asserted about 100 ps before the ``hclk`` edge on which a round starts.
       ``CTRL`` is cleared without regard to ``hclk`` and its bits reach the holding register
       at different times, so the register takes 0011 from an old 0001 and a reset value of
       1111. The core holds 0011 for one round, a word that ``CTRL`` never held.
     - minor
     - No RTL change. Each channel reads only its own bit, which is always an old or a reset
       value of that bit, and the next round carries the reset value whole. The interface now
       promises whole words after writes and single bits after a fabric reset.
     - Not covered by simulation, which has no wire delays. The handshake check holds each
       captured word to a value that a round carried.
   * - DR-17
     - ``hresetn`` is asserted just after a round has loaded 0001 and held for one cycle, and
       ``CTRL`` is written with 0010 in the first cycle after the release. The next round
       carries 0010, so the reset value never reaches the core, although the documents said
       that the next round carries it.
     - minor
     - The documents now say that the next round carries the reset value unless ``CTRL`` is
       written before it starts. The bound from the write still holds.
     - ``+test=config_crossing``, which writes ``CTRL`` in the first cycle after each fabric
       reset and checks the core's enables against the value that ``CTRL`` held.
   * - DR-18
     - With ``rst_n`` released well before ``hresetn`` at power-up, the crossing carries the
       reset value of ``CTRL`` (all channels enabled) while the register bank is still in
       reset, so the channels accept sectors whose events are dropped. Release 1.0 kept them
       closed until the fabric had left reset. The documents did not say so.
     - minor
     - The interface now describes this release order and asks a system that counts every
       sector to release ``hresetn`` no later than ``rst_n``.
     - ``+test=config_crossing``, which releases ``rst_n`` alone after each core reset while
       the fabric runs.
   * - DR-19
     - The specification still counted three reset bypasses, said that ``rst_n`` reaches only
       the reset synchronizers of ``clk`` and that each reset is released only in its own
       domain, and gave no minimum width for a ``rst_n`` pulse, which must clear both sides of
       the crossing.
     - minor
     - The specification and the interface now name the fourth bypass and the ``hclk``
       synchronizer of ``rst_n``, and ``rst_n`` must stay low for at least one cycle of the
       slower clock.
     - The sign-off's crossing check, which needs an entry for the new reset synchronizer, and
       ``+test=config_crossing``, whose core resets start at 0.01 ns, well below the minimum.

Release 2.0 at P = 8 had the same kind of review, by reading the requirements, the
specification's plan of release 2.0 and the change (the RTL at P = 8 and the floorplan
scripts), before the change landed. It simulated the P = 8 RTL against a decoder of its own
with every output checked bit for bit: four channels streaming with 16 errors in every sector
(2,078.2 cycles per sector, worst interval 2,087), the release stream stalled for 54,000
cycles, four syndrome sets reaching the solver in one cycle, locators of degree 31 and of
degree 16 with another root count, errors at the word edges, in the last group of eight
positions and in parity only, and a lone sector (2,343 cycles of latency). It recomputed the
outline, the XOR counts and levels of the array and its fanout, and found no fault in any of
them. It estimated about 1 mW more idle power for the clock gates at their loads, about
5 points of the 15 % limit, without a failing case, which the idle power check on the P = 8
layout decides. Its findings concern the floorplan scripts and the documents.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-20
     - The fence took every gate whose loads all lay in the array. The solver's 255 queue
       select multiplexers feed only the array's scalings, so they joined the fence with their
       select buffers, and both queue entries (510 wires instead of 255) ran from the solver
       into the array. A small netlist of the same structure, with the script unchanged, listed
       the multiplexers as members.
     - moderate
     - A gate joins the fence only if it also reads no register outside the array, so the
       queue select stays with the solver. The plan said the locator bus leaves the queue
       registered, and now describes the select.
     - The fence's report of members, and global routing of the P = 8 placement without
       overflow (``runs/p8-floorplan.rst``).
   * - DR-21
     - The port buffer script stopped global placement (error FLP 962) when an input had no
       buffer, and the stock port buffering skips an input that the constraints hold constant.
       A netlist with an input under ``set_case_analysis`` stopped so.
     - moderate
     - No change. The flow's constraints leave ``scan_en`` and ``test_mode`` free, so every
       input with loads gets a buffer, and the stop is wanted: an input left without a buffer
       at its pin would break the input capacitance bound.
     - Every P = 8 placement, whose log lists the 76 buffers moved, and CI's flow through
       global placement on release 2.0's design.
   * - DR-22
     - The plan sized the fence for 55 % and kept the placement density of 0.55, while the
       scripts under review used 42 % and 0.45.
     - minor
     - The plan now gives the densities that the scripts use (30 % and 0.42) and the global
       routes that led to them.
     - The route gate of the P = 8 layout, which stops on any overflow.
   * - DR-23
     - The worst output bit of the step multiply was put on alpha^128, whose worst row has 5
       bits. The 9-bit rows belong to alpha^104 and alpha^112.
     - minor
     - Corrected in the plan. The count and the four levels stand.
     - Placed timing of the coefficient loop.
   * - DR-24
     - By the plan's own figures per level, the column tree path is 2.9 ns, not 2.6 ns.
     - minor
     - Corrected in the plan. About 5.2 ns remain.
     - Placed timing at the slow corner.
   * - DR-25
     - A sector writes 256 words, not 260, and the next search starts exactly 2,078 cycles
       after the last, because the coefficient register loads in the last search cycle, not
       after it.
     - minor
     - Corrected in the plan.
     - ``+test=workload`` (``sector_cycles`` 2,078).

Release 2.1, release 2.0 laid out again with spare cells, decap and the clock gates at one hub,
had the same kind of review by reading: the requirements, the specification's plan of release
2.1 and the change (the layout scripts of ``flow/spares``, their make file and the sign-off
configuration), before any layout of it was judged. It worked a metal-only fix that needs a
flop at the far side of the Chien array, a spare whose tie serves six other pins, scan after a
spare flop is used, all channels idle and then one waking, decap beside the SRAM rows and the
grid, and the utilization with spares and decap in. It recomputed the spare grid (64 groups,
28 tied inputs on four ties of seven, 1,152 cells, 17,302 um2), the 139 registers at each
SRAM's pins, the output rows (15 to 53 um from their pins), the fences against the table, the
hub slots and the bus lengths, and found those right except as below.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-26
     - The clock gates were moved to the hub only before the tree, after placement, so their
       enable logic had been placed where the gates first sat. Channel 0's wake logic near
       (480, 1262) would run about 810 um from the pin and 710 um on to the hub, 1.5 mm. A
       wake term from a port also has about 3 ns, not 6, after the 3.8 ns port budget and the
       gate's early clock.
     - medium
     - The gates are held at their hub slots from the first global placement on
       (``hub.tcl``), and the plan gives the port-sourced budget.
     - Wake lengths measured on the placed and routed layouts (``make spares-measures``).
   * - DR-27
     - The solver fence holds 47 % and the syndrome 0 and 1 fences 44 % of cell area, above
       the placement density of 0.42, so those regions cannot spread to it.
     - minor
     - Kept, because their global placement converged and global routing shows no overflow in
       them. The plan gives each fence's density.
     - Fence densities in the placement log, and the global route overflow map of each build
       (``runs/spares-floorplan.rst``).
   * - DR-28
     - The west pins (y 696 to 877 um) lie beside the syndrome 2 fence, so the register bank
       cannot sit next to the AHB-Lite pins, as the plan said.
     - minor
     - Plan corrected: the bank sits below the fence, 200 to 300 um from the pins, which the
       AHB-Lite budgets allow.
     - Placed unit picture and the sign-off's port budgets.
   * - DR-29
     - A used spare flop could stay off the scan chains, so the block would no longer be full
       scan. The nearest ``u_unit_gate`` could be the register bank's ``hclk`` gate, whose
       spare flops could not join a ``clk`` chain without a lockup latch.
     - medium
     - Only ``clk`` unit gates clock spare flops, and the plan requires a change that uses one
       to stitch it into a ``clk`` chain in the same metal-only change.
     - The spare flops' clocks in the routed netlist; the scan shift check after any change.
   * - DR-30
     - A used flop's reset could be taken from the fabric reset near the register bank, and
       moving its clock to another gate assumed a leaf with a free slot, while the tree builder
       fills leaves to 8.
     - medium
     - The plan names the core reset, and says that another gate's leaf may be 100 um or more
       away and the change must be timed for it. No slot is reserved.
     - The metal-only trial on the routed database, and the sign-off's fanout check.
   * - DR-31
     - The spare gates and ties are set don't-touch, and the router refuses to rewire such
       pins. Tapping a net that already has 8 loads breaks the fanout limit.
     - minor
     - The plan lists the steps (clear the flags, cut, connect, set them again) and the load
       rule.
     - The metal-only trial on the routed database.
   * - DR-32
     - 200 pF cannot supply "most of a cycle's charge": the cells draw 178 pC a cycle, and
       200 pF gives 12 pC at a 5 % droop.
     - minor
     - The plan calls the decap a supplement, sized by the room left, and states that no
       figure bounds the dynamic drop.
     - None: no limit covers dynamic drop.
   * - DR-33
     - The decap and spare scripts only printed their counts, so an insertion that made
       nothing would pass.
     - minor
     - ``route_start.tcl`` stops below 95 % of the target capacitance and
       ``spare_cells.tcl`` unless it makes 64 groups of 18 cells.
     - Each stop seen once with a target out of reach (``runs/spares-floorplan.rst``).
   * - DR-34
     - The release unit reads the read registers directly, so the bus from the north SRAM
       rows to the release unit, about 1.85 mm, was missing from the bus table, and its
       correction-to-release row matched no port of the correction unit.
     - minor
     - Bus table corrected.
     - Measured bus lengths (``make spares-measures``).
   * - DR-35
     - The fence table gave die coordinates as core coordinates, a channel of 15 um as 20, and
       a reach of 200 um where the south gap's corners are 240 um from a group.
     - minor
     - Plan corrected.
     - Spare summary of ``make spares-measures``.

The wake logic at the hub, a later change to release 2.1's plan (specification, Clock gates and
idle power), had a review by reading of its own: the requirements, the release 2.1 section with
the changed paragraphs, and the change to the layout scripts (``wake_terms.tcl``,
``wake_cones.tcl``, ``wake_nets.tcl`` and the edits to ``post_global_place.tcl`` and
``unit_regions.tcl``). It worked the channel pins through their input buffers, a gate shared by
two wake terms, a net with an output port, the held nets under later repair, hold fixing and
ECOs, scan, reset and the rows at the hub. The review was of build 34, whose layout had already
passed the layout measures. It found no failing case for scan, hold, reset or the hub's rows.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-36
     - The query after global placement took each channel's ``tvalid`` and ``tlast`` input
       buffers for wake logic and moved them from their pins to the hub, leaving the port nets
       680 um long with no buffer (build 34: 95.7 fF at ``ch1_tvalid`` against a 10 fF bound).
       A port net that drove wake logic directly would have been neither split nor reported.
     - serious
     - A cone ends at an input port's buffer. A port that drives wake logic without a buffer
       stops the flow.
     - ``make spares-input-cap`` (build 35: 9.4 fF at most); ``tvalid`` and ``tlast`` port
       nets end at their pins in the routed DEF.
   * - DR-37
     - A net with an output port keeps the port on the driver's net, which was then held as it
       is, so a registered ready output could have been left unbuffered for 0.8 to 1.6 mm.
     - serious
     - A net with a port is split but not held, so repair and port buffering still see it.
     - The sign-off's electrical and slack checks; the build log counts the held nets.
   * - DR-38
     - A gate of two wake terms places at the first gate's hub column, up to 353 um from the
       other gate, and the net between them is held, which can add that much to a term from the
       register bank.
     - minor
     - Left as it is. The measured longest wake path is at most 1,063 um in build 35.
     - ``make spares-measures`` (longest wake path per gate).
   * - DR-39
     - The plan gave the byte transfer's new path as about 1.5 mm within 4.5 ns, with no run
       behind it. By the plan's geometry it is 1.6 mm to the unit centres and 2.0 mm to the
       far registers, and 4.5 ns omits the uncertainty and setup.
     - minor
     - The plan gives the measured path instead.
     - ``runs/paths-spares.rst`` (input to register, ``ch*_tvalid`` to the byte counters).
   * - DR-40
     - Logic that joins after global placement was placed on its clock gate's own slot when no
       other gate of its term was held.
     - minor
     - Such logic goes two rows above the hub in its gate's column.
     - The gates go back to their slots before the tree is built, as the clock gate report of
       the flow lists (largest move of a hub gate 27 um in build 35).
   * - DR-41
     - Split buffers went to the driver's origin, which for an SRAM is inside the macro.
     - minor
     - They go to the driver's pin.
     - Legalization; the sign-off's placement check.
   * - DR-42
     - The latch pattern also matched the kit's delay cells, so a delay cell on a wake path
       would have ended the cone as a start from another unit.
     - minor
     - Latches are matched by their own names.
     - None beyond reading: no delay cell exists when the queries run.
   * - DR-43
     - Script comments gave figures that no run record carried.
     - minor
     - The comments name the builds of ``runs/spares-floorplan.rst``.
     - Reading.
