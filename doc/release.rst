Releases
========

Release 2.1
-----------

Release 2.1 of ``bch_decoder`` is commit ``e2806ba``. It is release 2.0's design, with the RTL
frozen at ``e627a8c``, its outline and its pins, laid out again for tape-out by ``make
spares-views`` from release 2.0's synthesized netlist, and signed off by
``signoff/bch_decoder_spares.toml``, which includes release 2.0's locked limits and holds the
ports, pin shapes, pin order and outline to release 2.0's routed layout. Its ``capture`` mode
times ``scan_en``, and its Liberty views carry ``scan_en``'s arcs (``runs/scan-enable.rst``). A
fresh clone of it with an empty build folder passed ``make signoff``, which rebuilt all four
releases byte for byte and passed the sign-off and the own checks of each, and ``signoff run
signoff/bch_decoder_spares.toml --release`` (``runs/release-2.1.rst``). Its GDS, netlist and SPEF
are those first handed off at ``ef836f1``, whose capture SDC and Liberty views gave ``scan_en``
no arcs. Take the views of this commit. Releases 1.0, 1.1 and 2.0 stay as they were released.

What changed from release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- 64 groups of spare cells for metal-only changes sit on a 200 um grid over the standard-cell
  area, each with two inverters, two NAND and two NOR gates, an XOR, an XNOR, an AND-OR-invert,
  a multiplexer, a buffer and two scan flops, with their own ties (1,152 cells, 17,300 um2).
  The farthest logic cell is 212 um from a group. The flops are clocked by the nearest ``clk``
  unit gate and held off the scan chains. A metal-only trial put one spare buffer into a live
  net on a copy of the routed database, and the frozen check with the base layers and the top
  metals kept passed (``runs/spares-trial.rst``). The specification gives the rules for using
  them.
- 5,680 decap cells, about 200 pF by an estimate from their gate area, are inserted after global
  routing and ahead of detailed routing where the static drop is largest. DRC stays clean.
- The syndrome units, the Chien array and the correction unit are fenced along the data flow
  for the first placement, each SRAM's 64 read registers sit within 71 um of their pins, and the
  76 output registers of the release and status streams within 67 um of theirs. Reads out of
  the SRAMs gained 0.86 ns (+2.080 ns).
- Every ``clk`` clock gate sits at one hub between the solver and the array, with the logic of
  each wake term beside it, so only 115 tree cells run ahead of the gates (338 in release 2.0),
  idle power is 6.00 % of busy (12.78 %) by the sign-off's power check, and no channel's wake
  path is longer than 1,063 um. The ``clk`` tree is about 0.4 ns shorter.
- ``capture`` leaves ``scan_en`` free, with 0 to 3.8 ns against the mean arrival of each clock,
  and bounds crossings to one tester period, so the sign-off times the 9,106 scan enables and
  test enables that ``scan_en`` reaches, on both clocks (worst hold +0.156 ns at the fast
  corner). The timing ECO reads the same mode and changed nothing. The capture SDC and the
  Liberty views are written from it, and the integration notes give ``scan_en``'s window
  (``runs/scan-enable.rst``). Release 2.0 holds ``scan_en`` at 0 in every mode but ``shift``.
- Setup slack is +1.007 ns at the slow corner (release 2.0: +1.078 ns), on the wake term from
  ``ch1_tlast`` to the hub, and hold +0.076 ns. The block places 47,180 cells with the spares
  (44,987), busy power is 25.18 mW (25.11 mW), and the static drop 0.071 % (0.041 %).

Views and build products of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The views are committed in ``views/2.1``. ``make spares-views`` writes them and ``make
spares-release-views`` copies them. The sign-off's rebuilt check proves each equal to the one
that ``make spares-views`` builds, and its LEF has release 2.0's pins.

.. list-table::
   :header-rows: 1

   * - View or build product
     - SHA-256
   * - ``views/2.1/bch_decoder.lef``
     - ``258c972f7586f8b520d3ee8e054ab83ae74a83b6cf64de366b2374ea39522f6f``
   * - ``views/2.1/bch_decoder_slow.lib``
     - ``50e61e5c4694b82307f19081d858d8e839d86a5edfc32c619ec5e4ef6bb48481``
   * - ``views/2.1/bch_decoder_fast.lib``
     - ``7091aa12ced498a126cc1cf823d57c756a585899b24738644a26ece86be061db``
   * - ``views/2.1/bch_decoder_func.sdc``
     - ``a44d40913e6ce1cffa3339425e1f33881c14aca73cbc7006474dfb505a620ff7``
   * - ``views/2.1/bch_decoder_shift.sdc``
     - ``d57c2244ce66dbb5f4642aca6fd67f053b817a558378161e5c96415aa74e671c``
   * - ``views/2.1/bch_decoder_capture.sdc``
     - ``d3531c0dd327c5760ab887a87254a03ff151df2ba64195e5c6c8aa8d5b817c03``
   * - ``build/spares/flow/eco/bch_decoder.gds``, date records zeroed
     - ``093ebca0a36689c9da0f1c4ae55527c2596f788d53cba2fe9742646e3ea02c79``
   * - ``build/spares/flow/views/bch_decoder.v``
     - ``1c0d87d1414b0a1215355a5ea58856b2927d2cdca0b8e98abe788d57d1754ac3``
   * - ``build/spares/flow/views/bch_decoder_slow.spef``, without ``*DATE``
     - ``1fcc04a67bb4da000e97f3888c72067fd3bfed949ad1ff2a7ebae5fc38e226a7``
   * - ``build/spares/flow/views/bch_decoder_fast.spef``, without ``*DATE``
     - ``cc0f93a1235c3b4ab7663aaed8e551e0cd5a8095da7e18befe72adacd1c3a57b``

``make spares-release-sums`` gives the last four.

Runs of release 2.1
~~~~~~~~~~~~~~~~~~~

- ``runs/spares-floorplan.rst``: the builds that decided the layout, failed ones too.
- ``runs/spares-measures.rst``: registers at their pins, wake sources and wake paths, and buses of
  the placed and routed layouts, against release 2.0's.
- ``runs/paths-spares.rst``: the worst paths of each class at the sign-off corners.
- ``runs/spares-trial.rst``: the metal-only trial of a spare cell.
- ``runs/signoff-spares.rst``: the whole sign-off with ``--record`` and the own checks.
- ``runs/scan-enable.rst``: ``scan_en`` timed in ``capture``, before and after, and the whole
  sign-off with ``--record`` on the new views.
- ``runs/release-2.1.rst``: ``make signoff`` and the ``--release`` run in fresh clones.

Open in release 2.1: the solver's locator queues place in the south-east corner, and the items
that release 2.0 left open.

Release 2.0
-----------

Release 2.0 of ``bch_decoder`` is commit ``99a22b5``. A fresh clone of it with an empty build
folder passed ``make signoff``, which signs off releases 1.0, 1.1 and 2.0, and ``signoff run
signoff/bch_decoder_p8.toml --release`` (``runs/release-2.0.rst``). It runs the Chien search at
the planned parallelism of 8, so the
block releases one corrected sector every 2,078 cycles with all four channels streaming,
against 4,156 in release 1.x. Its RTL is release 1.1's with ``CHIEN_PAR`` = 8 and nothing else
(``p8/rtl.patch`` on release 1.1's patched copy), frozen with the outline at ``e627a8c``. It
is laid out anew from the netlist to GDS in its own outline by ``make p8-views``, and signed
off against its own locked limits by ``signoff/bch_decoder_p8.toml``. Releases 1.0 and 1.1 stay
as they were released, and ``make`` still builds them.

What changed from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The Chien array has eight columns, and the throughput and latency bounds are those of P = 8:
  2,100 cycles per sector (2,078 measured) and 2,448 cycles of latency (2,339 measured).
- The outline follows release 1.0's rule from the P = 8 netlist: a die of 2,043.84 x
  1,572.48 um (3,213,898 um2) against 2,024.16 x 1,557.36 um. The pins keep their edges and
  release 1.1's order, about 10 um further out on each edge (``doc/integration.rst``).
- The floorplan was redesigned for the wider array and closes the findings that release 1.0
  left open: the Chien array is fenced at the centre during placement, every clock gate sits
  with its registers, and every input has a buffer at its pin and each clock its root
  inverter. The views therefore carry no long input wire, and the input capacitance is
  bounded (10 fF, 30 fF for the clocks). The plan was reviewed by reading before the change
  landed (DR-20 to DR-25).
- Setup slack is +1.078 ns at the slow corner (release 1.1: +1.212 ns), now on a column tree of
  the Chien array, and hold +0.080 ns at the fast corner. The block places 44,987 cells
  (42,870), busy power is 25.11 mW (15.94 mW), and idle power is 12.85 % of busy (9.74 %).
- The ``clk`` tree is about 0.55 ns longer, so the chip's tree must lead the macro's clock pin
  by that much more.

Views and build products of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The views are committed in ``views/2.0``. ``make p8-views`` writes them and ``make
p8-release-views`` copies them. The sign-off's rebuilt check proves each equal to the one that
``make p8-views`` builds.

.. list-table::
   :header-rows: 1

   * - View or build product
     - SHA-256
   * - ``views/2.0/bch_decoder.lef``
     - ``8af32ced3a15d802fb19ec1575defb6863a4678b5d7991091326ddfb188f901c``
   * - ``views/2.0/bch_decoder_slow.lib``
     - ``8b085b32c127516eea9076dea83aab74069654a7ecdb4681cef690ba8e0adbc0``
   * - ``views/2.0/bch_decoder_fast.lib``
     - ``a9e8db4a58805259c9a64dc90f29ea384e49c50ab6ca6a53006a9f6beec14fc5``
   * - ``views/2.0/bch_decoder_func.sdc``
     - ``dd71e6b2833178d199deda7fa5d98335b5f7f88164c998d1f50216eb31902f04``
   * - ``views/2.0/bch_decoder_shift.sdc``
     - ``7b63ebd00a3a06fbf39e8532be8025dee25d633cedff8e16476fd62f53a1de2d``
   * - ``views/2.0/bch_decoder_capture.sdc``
     - ``af3f176ba84a0719489e68bd87f300f04cffab2debcbd644682fe6d6556383cf``
   * - ``build/p8/flow/eco/bch_decoder.gds``, date records zeroed
     - ``688e33f4572fc8de013cfdab47fe3859a60f7d3725006cb5319f9b3e09500bba``
   * - ``build/p8/flow/views/bch_decoder.v``
     - ``17685f4e5b735df5c3ba86ca864096b7263800635b5ee4cf76b461fec5475204``
   * - ``build/p8/flow/views/bch_decoder_slow.spef``, without ``*DATE``
     - ``c8f61d48c0c981eaf004ba953cbde38f0c35ab46b93c381381d9325b40dcced2``
   * - ``build/p8/flow/views/bch_decoder_fast.spef``, without ``*DATE``
     - ``5a3e6c4bd693c90536ce70274e0b11bf2bf2d8fca3798645f5124d0795137bac``

``make p8-release-sums`` gives the last four.

Runs of release 2.0
~~~~~~~~~~~~~~~~~~~

- ``runs/units-p8.rst``: cells by unit at the first synthesis and placement, against the
  estimates.
- ``runs/p8-floorplan.rst``: the builds that decided the floorplan, from 221 tracks of global
  route overflow to none.
- ``runs/signoff-p8.rst``: the whole sign-off with ``--record`` in the working tree, SIGNOFF
  PASS with 30 checks, and the own checks on the layout, each failing on its bad input.
- ``runs/paths-p8.rst``: the worst three paths of each class at the sign-off corners.
- ``runs/release-2.0.rst``: ``make signoff`` in a fresh clone with an empty build folder, all
  three releases, and ``signoff run signoff/bch_decoder_p8.toml --release`` after it. All
  passed (SIGNOFF PASS, 31 checks with the record for releases 1.0 and 2.0 and 32 for release
  1.1, and 31 at the release bars), and the clone built the same layouts byte for byte.

Continuous integration (``bash .ci/run``, 18 steps, with the flow through placement and its
checks now on release 2.0) passed in fresh clones of ``47b142b`` and ``99a22b5`` with an empty
``HOME``, in 16 minutes each.

Release 1.1
-----------

Release 1.1 of ``bch_decoder`` is commit ``bc9c586``. A fresh clone of it with an empty build
folder passed ``make signoff``, which signs off release 1.0 and then ECO 1, and ``signoff run
signoff/bch_decoder_eco1.toml --release`` (``runs/release-1.1.rst``). It is release 1.0 with
ECO 1, which makes the configuration crossing a strict
four-phase handshake through a reset of either side. It was made the way the specification's
ECO rule asks: release 1.0's RTL, constraints and flow scripts are unchanged, and ``make`` still
builds release 1.0's database byte for byte. The change is a patch in ``eco/`` on a copy of the
sources, a script on release 1.0's routed database after its timing ECO, and a sign-off
configuration of its own, ``signoff/bch_decoder_eco1.toml``, with the same locked limits.

The fault of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.0 the fabric side of the crossing belonged to the fabric reset. A core reset in
the middle of a round left a stale acknowledge in the fabric side's synchronizer, and a short
fabric reset with ``hclk`` faster than ``clk`` left one on its way back. The next request could
then rise over an acknowledge that was still high, and the rounds ran out of step. The enables
still crossed whole, because the core took the holding register only on a rising request, and
every release 1.0 run passed. The tests of ECO 1 fail on release 1.0's RTL at all three clock
settings, with 74 to 77 bound misses and 263 to 279 handshake violations each
(``runs/eco1-crossing.rst``). Release 1.0's bound of 12 ``hclk`` plus 4 ``clk`` cycles for the
enables was also too short for an ``hclk`` faster than ``clk``, and after a fabric reset it
delivered the reset value of ``CTRL`` only after the release.

The change
~~~~~~~~~~

Both sides of the handshake now belong to the core reset. A second ``bch_reset_sync`` on
``hclk`` clears the request and the acknowledge synchronizer, the fabric reset no longer
touches the handshake, and the two settle flops are gone. The specification and the interface
state the protocol, what each reset alone does in each phase of a round, one bound of 8
``hclk`` plus 12 ``clk`` cycles for the enables after a write, a fabric reset or the release of
the core reset, and the range of ``hclk`` from one eighth to eight times the ``clk``
frequency. The change was reviewed by reading before it was made (DR-16 to DR-19).

On the routed layout the change added 14 cells (two scan flops and the bypass multiplexer of
the new synchronizer, a tie cell and ten gates), removed 16 (the settle flops, their tie cell
and 13 gates), resized and moved none, and rerouted 26 nets by the ECO's own count or 56 by
the sign-off's frozen check. The new flops went into scan chain 7, whose length stays 472.
The timing ECO changed nothing, and setup and hold slack are those of release 1.0 within
3 ps (``runs/eco1-layout.rst``). The sign-off's frozen check holds ports, pins, pin order,
outline, placement and clock tree to release 1.0's layout, except for the removed cells and
the added flops, and its goals bound the frozen figures from the plan of the change.

Views and build products of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The views are committed in ``views/1.1`` beside release 1.0's. ``make eco1-views`` writes them
from the ECO's layout and ``make eco1-release-views`` copies them. The LEF equals release 1.0's.
The models leave out the recovery checks of the new reset synchronizer, as release 1.0's leave
out those of the ``clk`` synchronizers.

.. list-table::
   :header-rows: 1

   * - View or build product
     - SHA-256
   * - ``views/1.1/bch_decoder.lef``
     - ``a068e7b89d664c7a411c3d8d901d96d69e3b08f8ffe34dd10cee1720900c15ec``
   * - ``views/1.1/bch_decoder_slow.lib``
     - ``11f522315dea76082a0848a50dc6dda59f1d08394833947ed634646d168502ae``
   * - ``views/1.1/bch_decoder_fast.lib``
     - ``d3af44a65d3d5887f99caf4bbf557a65f9a443de51c975898a442139b0249137``
   * - ``views/1.1/bch_decoder_func.sdc``
     - ``0285f7b717b7c4eb16dcfe1ca1388d03690c9b9c2aa33cbd68c1568dcc087bf6``
   * - ``views/1.1/bch_decoder_shift.sdc``
     - ``19c89b1b5eed1a72ccab2df424be1f65ec49e737ef0493a710851a632afcb82e``
   * - ``views/1.1/bch_decoder_capture.sdc``
     - ``e5c6e49113db9b43a97473e49dd75c9baee145bdbab454f6df8e381068701dff``
   * - ``build/eco1/layout/bch_decoder.gds``, date records zeroed
     - ``468fce781c6bc76b0e3f7b42fbce949810e8f4678d22c88fa24b6074a05fc335``
   * - ``build/eco1/views/bch_decoder.v``
     - ``4541b7e9b4ea1753bafd182104b9d9785a54336d81b0fbed202954c39702b9c0``
   * - ``build/eco1/views/bch_decoder_slow.spef``, without ``*DATE``
     - ``3034976f01694932711015c566499f3cdb46719858eacf2ba3072c459058bc64``
   * - ``build/eco1/views/bch_decoder_fast.spef``, without ``*DATE``
     - ``1ef63f2dc5e8d4faf6ef19df972fa8d03d507973110a1f4fcdbb8bcba97000a3``

``make eco1-release-sums`` gives the last four.

Sign-off runs of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``runs/eco1-crossing.rst``: the crossing tests on release 1.1 (pass) and on release 1.0's
  RTL (fail at all three clock settings).
- ``runs/eco1-layout.rst``: ECO 1 on release 1.0's routed layout, with the change list and the
  slack before and after in every mode at slow and fast.
- ``runs/signoff-eco1.rst``: the whole sign-off of the ECO configuration with ``--record`` in
  the working tree, SIGNOFF PASS with 31 checks, frozen and goals included, and the own checks
  on the ECO layout.
- ``runs/release-1.1.rst``: ``make signoff`` in a fresh clone with an empty build folder,
  release 1.0 and then ECO 1, and ``signoff run signoff/bch_decoder_eco1.toml --release``
  after it. Both passed (SIGNOFF PASS, 31 and 32 checks with the record, and 32 at the release
  bars), and the clone built the same layouts byte for byte.

Continuous integration (``bash .ci/run``, 15 steps) passed in a fresh clone of ``bc9c586`` with
an empty ``HOME`` in 15 minutes.

Release 1.0
-----------

Release 1.0 of ``bch_decoder`` is commit ``2546a3b``. It holds the hard macro that ``make
views`` builds from the RTL of ``93763de`` through the timing ECO, and the views in ``views/``.
A fresh clone of that commit with an empty build folder passed ``make signoff`` and then
``signoff run signoff/bch_decoder.toml --release`` (``runs/release-1.0.rst``).

Views
~~~~~

The views that integration takes are committed in ``views/``. The sign-off's rebuilt check
proves each equal to the one that ``make views`` builds, the Liberty figures within 1 %.

.. list-table::
   :header-rows: 1

   * - View
     - SHA-256
   * - ``views/bch_decoder.lef``
     - ``0e0d0994b603d048328e7e8a589018f415b820afc1348ceb1e91531dc8a8efae``
   * - ``views/bch_decoder_slow.lib``
     - ``f3e99b4b0a120ed0249c412d8b6ada1aa60dbba09a32efa0a6b2b392d99299eb``
   * - ``views/bch_decoder_fast.lib``
     - ``3b5a129b785b1cfa596c7efaddf7daf1dcc2e8365d1ec209d439a1029296756d``
   * - ``views/bch_decoder_func.sdc``
     - ``4143af623cdc79c57af3e483e121f57ca4a836888146ad2f4a8ac6cf49d4f336``
   * - ``views/bch_decoder_shift.sdc``
     - ``a6573582f87e63470ac544f5ceb15de8c5f06af1f7aaebcfdac899901a3ddd99``
   * - ``views/bch_decoder_capture.sdc``
     - ``1ba74dead3336fd41d9c271df9e322a748983d41f1239ff52bebf4461de01b69``

The GDS, the gate netlist and the SPEF stay build products. ``make release-sums`` gives their
SHA-256. The GDS and SPEF carry the date of each build, so their sums leave out the GDS date
records and the SPEF ``*DATE`` line, and two builds of the same layout give the same sums.

.. list-table::
   :header-rows: 1

   * - Build product
     - SHA-256, the same in the working tree and the fresh clone
   * - ``build/flow/eco/bch_decoder.gds``, date records zeroed
     - ``e5b251491befb58c0267d6c5eb394d79f21321e76e2bf21d28690204986e06f0``
   * - ``build/flow/views/bch_decoder.v``
     - ``645f17d919467bdf5a61cfc37eac9ea80ed332d188bd510ca0f9b655e9e2f06b``
   * - ``build/flow/views/bch_decoder_slow.spef``, without ``*DATE``
     - ``f24c440a12125930c10dbb7452d05fe01c6e22ab8fecd6c8ea20c69f5c759b0d``
   * - ``build/flow/views/bch_decoder_fast.spef``, without ``*DATE``
     - ``fea7ca6f632ec160da454b5f71899ee16a0fbf9eb68bac728b7122f509dd8ea6``

Sign-off runs
~~~~~~~~~~~~~

- ``runs/signoff-06.rst``: the whole sign-off with ``--record`` in the working tree, SIGNOFF
  PASS with 30 checks, and the idle window by the same power check.
- ``runs/release-1.0.rst``: ``make signoff`` in a fresh clone of ``2546a3b`` with an empty
  build folder (SIGNOFF PASS, 31 checks with the record, and every own check with its bad
  input, 70 minutes), and ``signoff run signoff/bch_decoder.toml --release`` after it (SIGNOFF
  PASS, 31 checks, 15 minutes).

Continuous integration (``bash .ci/run``, 14 steps) passed in a fresh clone with an empty
``HOME`` in 13 minutes on ``1bb6eef``, which adds only the MTBF decks to the release.

Open items
~~~~~~~~~~

No check of release 1.0's sign-off is open, so it has no ``signoff/pending`` or ``tb/pending``
rows. These points stay open, each with its reason:

.. list-table::
   :header-rows: 1

   * - Item
     - Reason
   * - five surviving mutants
     - Three of all and two of control survive. No port shows what they change, and the two
       that the bound unit checks catch live inside units, which the sign-off's flattened
       mutant copy does not keep (``doc/verification.rst``).
   * - configuration crossing after resets
     - A known fault of release 1.0, fixed in release 1.1. After a core reset in mid-round, and
       with an ``hclk`` faster than ``clk`` after short fabric resets, the rounds run out of
       step. The enables still cross whole. Release 1.0's own bench has no run with ``hclk``
       above ``clk``, and ECO 1's tests fail on it (``runs/eco1-crossing.rst``).
   * - synthesis warning FLOW-064
     - Clock gate enables are unknown in synthesis's own runs from power-up without a reset.
       No check runs the gates that way (``doc/verification.rst``).
   * - one RC model
     - The kit's extraction rules have one model, so the slow and fast SPEF carry the same RC
       with the capacitance scaled by 1.12 and 0.88.
   * - IR drop and power are estimates
     - The drop is the block's own share with ideal TopMetal1 feeds and the SRAMs as
       abstracts. Power figures come from activity without cell delays.
   * - no memory BIST
     - The SRAMs' BIST pins are tied off, and scan does not reach the arrays.
   * - size and parallelism
     - About 43,000 placed cells against the estimate of 30,000 set P = 4, which halves the
       throughput of the planned P = 8. The limits are written in terms of P and are met.
   * - floorplan changes
     - The changes that the worst paths suggest are described in the specification
       (Floorplan) and not made.
   * - lumped input wires in the Liberty views
     - ``scan_in[5]``, ``scan_in[6]`` and ``ch2_tlast`` carry up to 0.23 pF to their first
       buffer, which the views lump into the pin capacitance (``doc/integration.rst``).
