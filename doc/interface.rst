Interface
=========

The decoder ``bch_decoder`` takes four NAND channel streams, corrects each 2 KB sector with
the BCH code of the specification, and releases the sectors on one 64-bit stream with a
16-bit status word each. A 32-bit AHB-Lite port on its own clock holds the enables, the
threshold, the counters and the interrupt. This page gives what is seen at the ports and
registers, enough to build a checking testbench from. The code itself, the throughput and the
latency are given in the specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 120 MHz. Every stream port is synchronous to its rising edge.
   * - ``rst_n``
     - in
     - Core reset, active low, asserted asynchronously, released through a two-flop synchronizer in each clock domain. It must stay low for at least one cycle of the slower of ``clk`` and ``hclk``.
   * - ``hclk``
     - in
     - Fabric clock, 60 MHz, asynchronous to ``clk``. The AHB-Lite port and ``irq`` are synchronous to it.
   * - ``hresetn``
     - in
     - Fabric reset, active low, asserted asynchronously, released synchronously to ``hclk`` just after a rising edge, as AHB-Lite requires. Input budget as the AHB-Lite inputs.

``hclk`` must run at no less than one eighth of the ``clk`` frequency, so that the event
handshake keeps up with the release stream, and at no more than eight times it. The crossings
work anywhere in that range, which is the range that the testbench runs. Each clock stays
within its signed-off frequency (120 MHz and 60 MHz), so ``hclk`` runs faster than ``clk`` only
where ``clk`` is slowed below 60 MHz.

Channel streams
---------------

Four AXI4-Stream subordinates, ``ch0_`` to ``ch3_``, one byte wide.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``chN_tdata[7:0]``
     - in
     - Sector byte. Bytes are sent in sector order, bit 7 first on the code.
   * - ``chN_tvalid``
     - in
     - Byte valid.
   * - ``chN_tlast``
     - in
     - Last byte of the sector.
   * - ``chN_tready``
     - out
     - The channel accepts the byte in this cycle. A byte is transferred when ``tvalid`` and ``tready`` are both high at a rising edge of ``clk``.

A sector is 2,078 bytes: 2,048 data bytes followed by 30 parity bytes, with ``tlast`` on
byte 2,077 (counting from 0). The channel accepts up to one byte per cycle.

``chN_tready`` is low in the following cases, and high otherwise:

- while the core is in reset, and until the channel enable has arrived from the fabric after it,
- at the start of a sector (no byte of it accepted yet) while the channel is disabled in
  ``CTRL``, or while both halves of the channel's buffer still hold sectors. A half holds its
  sector until 3 ``clk`` cycles after the sector's status word has been accepted.
- on byte 2,077 of a sector while the previous sector of the channel is still waiting for the
  solver. The wait lasts until the solver takes that sector's syndromes, which it does in
  round-robin order over the channels whenever one of its two contexts is free. No bound is
  given, since the wait depends on the corrected sectors of the other channels. It can be much
  longer at P = 4 (release 1.x) than at P = 8 (release 2.x), because each search takes twice as
  long. A byte with ``tlast`` before byte 2,077 ends a short sector, which is never decoded, so
  it is accepted regardless.
- after a short sector, until the zero words that fill its buffer half have been written
  (at most 265 cycles).

The list holds whether ``tvalid`` is high or low. A source must hold ``tdata`` and
``tlast`` stable while ``tvalid`` is high and ``tready`` low, as AXI4-Stream requires.

Framing
~~~~~~~

A sector ends on the byte with ``tlast`` or on byte 2,077, whichever comes first. The sector
has a framing error when these differ:

- ``tlast`` on a byte before byte 2,077: the sector is short. It is released with the data
  bytes that were received and zeros in place of the data bytes that were not.
- no ``tlast`` on byte 2,077: the sector is complete but is released with the framing flag,
  and the bytes that follow start a new sector.

A packet of 2,079 bytes with ``tlast`` on the last byte therefore gives two sectors on that
channel, both with the framing flag: bytes 0 to 2,077 as received, and a one-byte sector made of
byte 2,078 and zeros. A host that pairs one release with each packet that it sends must take a
framing flag as the sign that the pairing on that channel can no longer be trusted.

A sector with a framing error is not decoded. Its data bytes are released as received, with
an error count of 0 and the uncorrectable flag low.

Release stream
--------------

An AXI4-Stream manager, 64 bits wide.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``rel_tdata[63:0]``
     - out
     - Eight data bytes of a sector. Beat k carries data bytes 8k to 8k+7, byte 8k+m in bits [8m+7:8m]. The first byte of the sector is in bits [7:0] of beat 0.
   * - ``rel_tvalid``
     - out
     - Beat valid.
   * - ``rel_tlast``
     - out
     - Last beat of the sector (beat 255).
   * - ``rel_tid[1:0]``
     - out
     - Channel of the sector.
   * - ``rel_tready``
     - in
     - The receiver accepts the beat.

Every sector is released as exactly 256 beats, with data bytes only (parity is not released).
A corrected sector carries the corrected data. An uncorrectable sector carries the data as
received. The beats of one sector are contiguous on the stream, and ``rel_tid`` is constant
over them. Once ``rel_tvalid`` is high it stays high, with the same data, until the beat is
accepted. ``rel_tready`` may fall at any time and for any number of cycles without loss.

Order: each channel's sectors are released in the order in which they arrived. Between
channels, the channels whose oldest sector has been decoded are served in round-robin order.
The order between channels is otherwise free, and a checker should compare per channel.

Status stream
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``sts_tdata[15:0]``
     - out
     - Status word of a released sector.
   * - ``sts_tvalid``
     - out
     - Status word valid.
   * - ``sts_tready``
     - in
     - The receiver accepts the status word.

One status word is sent for every released sector, after that sector's last beat has been
accepted on the release stream. The next sector's first beat is not presented on the release
stream until the status word has been accepted. Status words therefore come in the same order
as the sectors. ``sts_tvalid`` holds, with the same word, until accepted.

.. list-table:: Status word
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - [4:0]
     - ``count``
     - Bit errors corrected, data and parity together (0 to 16). 0 when the sector is uncorrectable or has a framing error.
   * - [5]
     - ``uncorrectable``
     - The sector was released unchanged: the locator degree exceeded 16, or the number of roots differed from the degree.
   * - [6]
     - ``framing``
     - The sector had a framing error and was not decoded.
   * - [7]
     - reserved
     - 0.
   * - [9:8]
     - ``channel``
     - Channel of the sector, equal to its ``rel_tid``.
   * - [15:10]
     - reserved
     - 0.

AHB-Lite port
-------------

A 32-bit AHB-Lite subordinate on ``hclk``. The register file answers with zero wait states,
except as given for the cycles after a fabric reset.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ahb_hsel``
     - in
     - Subordinate select.
   * - ``ahb_haddr[11:0]``
     - in
     - Byte address. Bits [1:0] are ignored.
   * - ``ahb_htrans[1:0]``
     - in
     - Transfer type. NONSEQ (2) and SEQ (3) start a transfer, IDLE and BUSY do not.
   * - ``ahb_hwrite``
     - in
     - Write when high.
   * - ``ahb_hsize[2:0]``
     - in
     - Transfer size. Only word transfers (2) are supported.
   * - ``ahb_hwdata[31:0]``
     - in
     - Write data, in the data phase.
   * - ``ahb_hready``
     - in
     - The previous transfer on the bus has completed. An address phase is taken only when it is high.
   * - ``ahb_hrdata[31:0]``
     - out
     - Read data, in the data phase.
   * - ``ahb_hreadyout``
     - out
     - The data phase completes in this cycle.
   * - ``ahb_hresp``
     - out
     - ERROR response when high.
   * - ``irq``
     - out
     - Interrupt, active high, level.

A transfer of any size other than a word gets the two-cycle ERROR response (``hresp`` high
with ``hreadyout`` low, then ``hresp`` high with ``hreadyout`` high) and changes nothing. A read
of an address that is not mapped returns zero with OKAY, and a write to it is ignored with OKAY.
A write to ``PARAMS`` is ignored with OKAY.

Register map
~~~~~~~~~~~~

Bits that the table does not name read 0, and writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``CTRL``
     - RW
     - 0x0000000F
     - [3:0] ``enable``: channel N accepts new sectors when bit N is set.
   * - 0x004
     - ``THRESHOLD``
     - RW
     - 0x00000010
     - [4:0] ``threshold``: a sector with ``count`` at or above this value sets ``IRQ_STATUS.threshold``. 0 turns the event off.
   * - 0x008
     - ``IRQ_STATUS``
     - RW1C
     - 0x00000000
     - [0] ``uncorrectable``, [1] ``threshold``, [2] ``framing``: set when a released sector has that property. Writing 1 to a bit clears it.
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - 0x00000000
     - [2:0]: ``irq`` is high while any bit is set in both ``IRQ_STATUS`` and ``IRQ_ENABLE``.
   * - 0x010
     - ``PARAMS``
     - RO
     - see text
     - [4:0] Chien parallelism P, [12:8] correction capability (16), [18:16] channel count (4).
   * - 0x020 + 4N
     - ``SECTORS_N``
     - RW, write clears
     - 0x00000000
     - Sectors of channel N released (status word accepted), modulo 2^32.
   * - 0x030 + 4N
     - ``CORRECTED_N``
     - RW, write clears
     - 0x00000000
     - Sum of ``count`` over the released sectors of channel N, modulo 2^32.
   * - 0x040 + 4N
     - ``UNCORRECTABLE_N``
     - RW, write clears
     - 0x00000000
     - Uncorrectable sectors of channel N released, modulo 2^32.

A sector is counted, and its interrupt bits set, after its status word has been accepted on
``sts_*``. The update reaches the registers within 12 ``hclk`` cycles plus 4 ``clk`` cycles of
that. ``irq`` follows ``IRQ_STATUS`` and ``IRQ_ENABLE`` one ``hclk`` cycle later.

The core's enables equal ``CTRL.enable`` within 8 ``hclk`` cycles plus 12 ``clk`` cycles
(233 ns at 60 MHz and 120 MHz) after any of these:

- the ``hclk`` edge that ends the data phase of a write to ``CTRL``,
- the assertion of ``hresetn``, which returns ``CTRL`` to its reset value,
- the release of ``rst_n``. While ``rst_n`` is low, and until the enables have crossed again,
  the core's enables are all 0.

Between those times each enable bit that the core holds is one that its bit of
``CTRL.enable`` held. After a write the word crosses whole, so back-to-back writes can show an
intermediate word but never a mix of two. After an assertion of ``hresetn``, which clears
``CTRL`` without regard to ``hclk``, the first round can carry a mix of old and reset bits, and
the next one carries the reset value whole. ``chN_tready`` of a
channel that waits at the start of a sector with a free buffer half follows the core's enable
of that channel one ``clk`` cycle later. A new enable takes
effect only at a sector boundary of each channel: a sector that has started on a channel
is received in full, decoded and released whatever the enable does meanwhile.

Requests that meet
~~~~~~~~~~~~~~~~~~

- A read returns the register's value at the start of the cycle in which its data phase
  completes, so it includes a write in the data phase just before it. Without wait states
  that is the start of the data phase.
- ``THRESHOLD`` written in the same cycle in which an event arrives: the event is compared with
  the old threshold.
- A counter written in the same ``hclk`` cycle in which a sector event updates it is cleared,
  and the event is then counted into it: it reads the event's increment afterwards.
- ``IRQ_STATUS`` written with 1 in the same cycle in which an event sets that bit: the bit is set.
- Events of several sectors reach the fabric one at a time, in release order.

Scan and test
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_en``
     - in
     - Shift enable. 0 in functional mode.
   * - ``test_mode``
     - in
     - Test mode: the reset synchronizers are bypassed and the SRAMs are held disabled. 0 in functional mode.
   * - ``scan_in[7:0]``
     - in
     - Scan chain inputs, one per chain.
   * - ``scan_out[7:0]``
     - out
     - Scan chain outputs, one per chain.

Chains 0 to 6 hold the core registers and chain 7 the fabric registers. Chains shift on the
rising edge of their clock while ``scan_en`` is high. The chains are stitched in the layout, so
``scan_out`` is 0 in the RTL.

Resets
------

A core reset (``rst_n`` low) alone:

- drops every sector in flight, in every unit, and empties the buffers,
- holds ``chN_tready``, ``rel_tvalid`` and ``sts_tvalid`` low, from the assertion until the
  synchronizer has released the core and, for ``tready``, until the enables have crossed again
  (within 8 ``hclk`` cycles plus 12 ``clk`` cycles of the release),
- clears both sides of the configuration crossing, so a round in progress ends on both sides
  and a new one starts after the release,
- leaves the fabric registers and counters as they are. A sector whose status word had been
  accepted before the reset is counted, and a dropped sector never is.

The channel sources and the stream receivers are expected to share the core reset. A source
that goes on with a sector across a core reset delivers its tail as a new sector, which ends
early on ``tlast`` and is released with a framing error, with zeros in place of the bytes that
were not received. A release cut by the reset is not completed: the receiver sees no
``rel_tlast`` for it.

A fabric reset (``hresetn`` low) alone:

- returns every register to its reset value and clears the counters,
- drops the events of sectors whose status word is accepted while it is asserted or on the
  first two ``clk`` edges after it is released, because the event request flop of the core
  leaves reset through a two-flop synchronizer on ``clk``,
- lets the core finish the sectors that it has accepted, and leaves the configuration crossing
  running. The reset value of ``CTRL`` reaches the core within 8 ``hclk`` cycles plus 12
  ``clk`` cycles of the assertion, unless ``CTRL`` is written first, and each channel applies it
  at its next sector boundary.

``ahb_hreadyout`` is high while ``hresetn`` is low. After ``hresetn`` rises, a transfer may
start in the first cycle: its data phase holds ``hreadyout`` low until the register file has
left reset (at most three ``hclk`` cycles), and then completes as usual.

Each stream port accepts nothing while the logic behind it is in reset: ``tready`` is low on
the channels, and ``rel_tvalid`` and ``sts_tvalid`` are low on the outputs.

Both resets are asserted at power-up, in either order. If ``rst_n`` is released well before
``hresetn``, the configuration crossing carries the reset value of ``CTRL`` (all channels
enabled) as soon as the core is out of reset. The channels then accept sectors while the
register bank is still in reset, and the events of sectors released meanwhile are dropped, as
under a fabric reset alone. Release 1.0 kept the channels closed until the fabric had left
reset. A system that counts every sector releases ``hresetn`` no later than ``rst_n``.
