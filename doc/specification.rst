Specification
=============

The decoder ``bch_decoder`` is the read-path ECC of an SSD controller. Four NAND channels
deliver 2 KB sectors, each at up to one byte per cycle. Every channel has its own syndrome
unit, which checks the sector while its data bytes are written into the channel's SRAM.
Sectors with errors then share one Berlekamp-Massey solver and one Chien search array. The
bits found in error are flipped in the SRAM, and a single 64-bit stream releases the sectors
to the host, each followed by a status word. A 32-bit AHB-Lite register bank on the fabric
clock holds the enables, the threshold, the counters and the interrupt. The block is one flat
hard macro in IHP SG13G2, closed at 120 MHz. Its ports and registers are given in the
interface description.

::

   ch0..ch3 --> syndrome (x4) --> buffer (x4, SRAM) --> release --> rel_*, sts_*
                     |                  ^                  |
                     v                  |                  v
                  solver --> Chien --> correction      registers (hclk, AHB-Lite)

A clean sector (all syndromes zero) is ready as soon as its last byte is in, and goes straight
to the release. A sector with errors stays in its buffer half while its syndromes go to the
solver, its locator is searched, and the correction unit writes the fixed words back. The
release unit then reads the half out. Each SRAM holds two sectors, so a channel can receive one
sector while the previous one is being decoded or released.


Code and sector format
----------------------

The code is the shortened binary BCH code over GF(2^15) with primitive polynomial
x^15 + x + 1, correcting t = 16 errors. Its generator is the product of the minimal
polynomials m_j(x) of alpha^j for the odd j from 1 to 31. Each has degree 15, so a sector
carries 240 parity bits. Field elements are held in the polynomial basis, with bit i the
coefficient of alpha^i.

A sector is 2,048 data bytes followed by 30 parity bytes, 2,078 bytes or n = 16,624 bits, and
the MSB of each byte comes first. We number the code bits in arrival order with a bit index i,
from 0 for the MSB of data byte 0 to 16,623 for the LSB of parity byte 29. Bit i is the
coefficient of x^(16623 - i), its position.

.. list-table:: Bit index and position
   :header-rows: 1

   * - Bit
     - Bit index i
     - Position
   * - data byte 0, bit 7
     - 0
     - 16,623
   * - data byte 9, bit 2
     - 77
     - 16,546
   * - data byte 2,047, bit 0 (last data bit)
     - 16,383
     - 240
   * - parity byte 0, bit 7
     - 16,384
     - 239
   * - parity byte 29, bit 0
     - 16,623
     - 0

Bit and lane order
~~~~~~~~~~~~~~~~~~

An SRAM word holds eight consecutive data bytes in AXI4-Stream lane order, with the first of
them in bits [7:0]. Word k of a half holds data bytes 8k to 8k+7, byte 8k+m in bits
[8m+7:8m], and a word is released exactly as it is stored, so beat k of a sector is word k.
Data bit i therefore lies in word i / 64 (integer division) at lane
8 * ((i / 8) mod 8) + 7 - (i mod 8). Bit index 77 from the table above is lane 10 of word 1.

A sector fills 256 words. The two halves of a channel's SRAM are words 0 to 255 and 256 to
511, so address bit 8 selects the half. Parity is not stored.


Decoding
--------

Syndromes
~~~~~~~~~

The syndrome unit divides the received polynomial r(x) by each of the 16 minimal polynomials,
8 bits per cycle, and keeps 16 remainders of 15 bits. After the last byte it maps each
remainder to its syndrome, S_j = rem_j(alpha^j), which is a constant 15 x 15 bit matrix for each j.
A sector is clean when all 16 remainders are zero. Only the odd syndromes S_1, S_3, ..., S_31
are formed. The solver derives the even ones as S_2i = S_i^2, and squaring in GF(2^15) is a
fixed XOR network.

Locator and the degree L
~~~~~~~~~~~~~~~~~~~~~~~~

The solver runs the binary inversionless Berlekamp-Massey algorithm for 16 iterations, one per
odd syndrome. Its result is the error locator sigma(x), held as 17 coefficients of degree 0
to 16, and the length register L. The locator degree that decides the verdict is this L, in the
reference model and in the RTL alike. The registers sigma and B hold degrees 0 to 16, and any
term above degree 16 is dropped. With S_m = 0 for m <= 0, the recurrence is exactly:

::

   sigma = 1, B = 1, gamma = 1, L = 0
   for k = 0 .. 15:
       delta = sum over j = 0..16 of sigma[j] * S[2k+1-j]
       new_sigma[j] = gamma * sigma[j] + delta * B[j-1]      for j = 0..16, B[-1] = 0
       if delta != 0 and L <= k:
           B[j] = sigma[j-1] for j = 1..16, B[0] = 0            (old sigma times x)
           L = 2k + 1 - L
           gamma = delta
       else:
           B[j] = B[j-2] for j = 2..16, B[0] = B[1] = 0         (B times x^2)
       sigma = new_sigma

Any nonzero multiple of sigma has the same roots, so the scale that the missing inversions
leave is harmless. Note that gamma is never zero, so sigma[0] is never zero and x = 0 is never
a root.

Dropping the terms above degree 16 never changes a correctable result. To see why, compare the
registers with the same recurrence on unbounded polynomials.

- L never decreases. It changes only when L <= k, and then becomes 2k + 1 - L, which is at
  least k + 1.
- In the unbounded recurrence, at the start of iteration k, deg sigma <= L and
  deg(x B) <= 2k + 1 - L. Both hold at k = 0, and each branch of the update keeps them, so
  sigma never has more than L roots.
- Coefficients 0 to 16 of gamma * sigma, delta * x * B, x * sigma and x^2 * B depend only on
  coefficients 0 to 16 of the operands. The registers therefore always hold the low 17
  coefficients of the unbounded polynomials, as long as delta, gamma and L agree.
- While L <= 16, sigma has nothing above degree 16, so delta is computed from all of sigma and
  is exact. Then gamma and L are exact too.
- If the unbounded L first exceeds 16 at iteration k, everything before k was exact, so the
  registers reach the same L at iteration k. Since L never decreases, both end above 16.

So the hardware ends with L <= 16 exactly when the unbounded algorithm does, and then sigma and
L are the same in both. Above 16 only the verdict is used, and it agrees. A sector that is not
clean never ends with L = 0, because its first nonzero odd syndrome S_(2k+1) sets L = 2k + 1.

Chien search and positions
~~~~~~~~~~~~~~~~~~~~~~~~~~

An error at position e gives a root of sigma at alpha^(-e). The Chien array tests positions
16,623 down to 0, P positions per cycle. Its coefficient register is loaded with
sigma[k] * alpha^(-16623 k), and in every cycle coefficient k is multiplied by alpha^(kP).
Column p adds up coefficient k times alpha^(kp) over the 17 coefficients. In cycle c, column p
therefore evaluates sigma at alpha^-(16623 - Pc - p) and tests position 16,623 - Pc - p, which
is bit index i = Pc + p.

At P = 8, cycle c covers byte c of the sector and column p tests bit 7 - p of that byte. Cycle
0, column 0 tests the first data bit (position 16,623), cycle 2,047, column 7 the last data bit
(position 240), and cycle 2,077, column 7 position 0.

A search takes ceil(16,624 / P) cycles. P divides 16,624 only for P = 4, 8 and 16. For the
other values the columns past bit index 16,623 are masked in the last cycle. At P = 6, for
example, the last cycle (cycle 2,770) covers bit indices 16,620 to 16,625, so columns 4 and 5
are masked. Roots at positions 16,624 to 32,766 lie outside the shortened code and are never
tested, so they show up as a root count below L.

Verdict
~~~~~~~

Every sector that is not a framing error gets exactly one of these results:

- Clean. All remainders are zero. The sector skips the solver and the Chien search, and is
  released as received with a count of 0.
- Uncorrectable because L > 16. The locator is not searched.
- Uncorrectable because the root count differs from L. The search runs to position 0 and finds
  fewer than L roots. It cannot find more, since sigma has at most L roots.
- Corrected. The search finds L roots, and stops as soon as the count reaches L. Every root at a
  data position flips that bit, roots at positions 239 to 0 are parity and are only counted,
  and the count is L.

An uncorrectable sector is released exactly as received, with the uncorrectable flag and a count
of 0. Nothing is written into its buffer half before the verdict, so its data is never touched.

Framing errors
~~~~~~~~~~~~~~

The framing rule at the channel ports is given in the interface description. Inside the block,
a framing sector ends its fill at once and skips the solver. Its half becomes ready with the
framing flag, and it is released with the data bytes as received. Data bytes that did not
arrive are released as zeros, both in the partial last word and in the words after it.


Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Contents
     - Estimate (cells)
   * - syndrome unit (x4)
     - ``bch_syndrome``
     - port register, 8-bit division by 16 minimal polynomials, syndrome map, zero detect, byte-to-word assembly
     - 7,600
   * - sector buffer (x4)
     - ``bch_buffer``, ``bch_sram``
     - SRAM wrapper, port arbiter, ping-pong half tracking
     - 3,500 with correction and release
   * - solver
     - ``bch_solver``
     - inversionless Berlekamp-Massey, two sectors interleaved on shared multipliers, locator queue
     - 6,500
   * - Chien array
     - ``bch_chien``
     - staging and coefficient registers, P evaluation columns, root count, two error lists
     - 11,000
   * - correction
     - ``bch_correct``
     - word merge and read-modify-write, verdict
     - in the buffers' figure
   * - release
     - ``bch_release``
     - round-robin release, output FIFO, skid buffers, status word, events
     - in the buffers' figure
   * - registers and crossings
     - ``bch_regs``, ``bch_cdc_config``, ``bch_cdc_event``, ``bch_sync``, ``bch_reset_sync``
     - AHB-Lite subordinate, counters, interrupt, handshakes, synchronizers
     - 1,500

The estimates in the table add up to about 30,000 cells at P = 8. Counting the registers that
the units need gives about 7,100 flops, and the fanout limit of 8 adds buffers and ties, so we
expect the first netlist at P = 8 nearer 36,000 placed cells (estimate). The Chien parallelism P
is a parameter in ``bch_pkg`` (``CHIEN_PAR``), read by the RTL and the testbench, and the RTL is
correct for every P from 4 to 16.

The tables below give the signals between units. Widths are exact, and each signal is listed
once, under the unit that drives it.

Syndrome unit
~~~~~~~~~~~~~

Each channel's bytes are registered at the port. Each of the 16 remainder registers is updated
as rem_j = (rem_j * x^8 + byte) mod m_j(x), so a sector takes one cycle per byte. After the last
byte the remainders are mapped to syndromes in a result register, which the solver reads, and
the remainder registers are free for the next sector at once. Clean and framing sectors leave
the result register alone.

The result register holds one sector. This is why ``tready`` is held low on the byte that
would end a sector while the previous sector's syndromes still wait for the solver (the full
rule is in the interface description). The solver reads the register 60 bits (four syndromes) a
cycle over four cycles, so each channel-to-solver bus is 60 bits wide instead of 240. This keeps
720 long wires out of the centre of the die at a cost of four cycles.

Syndrome S_j sits at index (j - 1) / 2 of the result register. Chunk k carries indices 4k to
4k+3, with index 4k+m in chunk bits [15m+14:15m].

.. list-table:: Syndrome unit outputs
   :header-rows: 1

   * - Signal
     - Bits
     - Description
   * - ``fill_start``
     - 1
     - First byte of a sector accepted. The buffer marks that half as filling.
   * - ``wr_valid``, ``wr_addr``, ``wr_data``
     - 1, 9, 64
     - Word write. Always accepted, at the highest priority.
   * - ``sector_end``
     - 1
     - Pulse after the sector's last word, padding included, has been issued.
   * - ``sector_half``, ``sector_clean``, ``sector_framing``
     - 1, 1, 1
     - Half of the ended sector, all syndromes zero, framing error.
   * - ``syn_pending``, ``syn_half``
     - 1, 1
     - The result register holds a sector waiting for the solver, and its half.
   * - ``syn_chunk``
     - 60
     - Bits [59:0] of the result register, straight from flops.

The syndrome unit takes ``enable`` from the configuration crossing, ``half_free`` from the
buffer and ``syn_shift`` from the solver. ``enable`` is sampled only between sectors.

Sector buffer
~~~~~~~~~~~~~

The buffer owns the channel's SRAM and its single port. It tracks each half through four
states. A half is FREE until ``fill_start``, FILL until ``sector_end``, WAIT until the verdict
(``cor_done``), READY until the release has finished (``head_done``), and then FREE again.
A clean or framing sector goes from FILL straight to READY. The fill and release pointers
alternate between the halves, so sectors leave in arrival order.

The port serves incoming writes first, then correction, then release reads. Grants are
combinational from registered state. All SRAM inputs are registered at the macro, and the read
data goes into a capture register at the macro pins. A read requested in cycle k is in
``rd_data`` in cycle k+3. A write needs one port cycle in every eight while the channel
receives, which leaves the release seven cycles in eight.

.. list-table:: Buffer outputs
   :header-rows: 1

   * - Signal
     - Bits
     - Description
   * - ``half_free``
     - 1
     - The half that the next sector will fill is free.
   * - ``cor_gnt``, ``rel_gnt``
     - 1, 1
     - Port granted to the correction or release request in this cycle.
   * - ``rd_data``
     - 64
     - Capture register.
   * - ``rd_valid_cor``, ``rd_valid_rel``
     - 1, 1
     - ``rd_data`` holds a correction read or a release read.
   * - ``head_ready``, ``head_half``
     - 1, 1
     - The oldest sector of the channel has its verdict, and its half.
   * - ``head_count``, ``head_uncorrectable``, ``head_framing``
     - 5, 1, 1
     - Its status.

``bch_sram`` wraps ``RM_IHPSG13_1P_512x64_c2_bm_bist`` with the ports ``men``, ``wen``,
``ren``, ``addr[8:0]``, ``din[63:0]``, ``dout[63:0]`` and ``test_mode``. Its ties are given
under Memories.

Solver
~~~~~~

The solver takes the waiting syndrome sets in round-robin order over the channels and keeps two
sectors in flight. It alternates them on a bank of six GF(2^15) multipliers, each registered
once, so the pipeline bubbles of one sector's iteration are filled by the other. An iteration
needs at most 17 products for delta and 34 for the update, about 800 products a sector, or about
140 cycles on six multipliers. The dependency from delta to the update adds a few cycles per
iteration, and a lone sector must finish within 230 cycles of ``syn_pending``. Its result goes
into a 2-entry locator queue. A locator with L > 16 is passed on unchanged, and the Chien array
gives it the uncorrectable verdict without a search. It still takes an error list, with no
entries, and the correction unit frees it like any other, so every result is handled alike.

.. list-table:: Solver outputs
   :header-rows: 1

   * - Signal
     - Bits
     - Description
   * - ``syn_shift``
     - 4
     - One per channel. Shift that channel's result register by 60 bits.
   * - ``loc_valid``
     - 1
     - Queue head valid. ``loc_ready`` comes back from the Chien array.
   * - ``loc_sigma``
     - 255
     - sigma[k] in bits [15k+14:15k], k = 0 to 16.
   * - ``loc_degree``
     - 6
     - L, 0 to 31.
   * - ``loc_channel``, ``loc_half``
     - 2, 1
     - Where the sector lies.

Chien array
~~~~~~~~~~~

The staging register computes sigma[k] * alpha^(-16623 k) outside the loop while the previous
search runs, so the next locator is loaded in the cycle after a search ends. The 255-bit
coefficient register advances every cycle through a constant multiply and a load mux, about four
XOR levels and a mux, and this one-cycle loop sets the search rate. Each of the P columns is a
255-to-15-bit XOR reduction of about eight levels. Its result is registered before the zero
detect, and the P root bits are counted.

The search stops when the count reaches L, or after its last cycle. Each cycle with a root makes
an error-list entry, which holds the bit index of the cycle's first bit (Pc) and a P-bit mask.
Entries whose bits are all parity (first bit index 16,384 or more) are counted but not stored,
so every stored entry fits the 14-bit ``rd_bit``. There are two lists of 16 entries, used
alternately. A list is freed only when the correction unit has finished with it, and a search
does not start until it has a free list.

.. list-table:: Chien array outputs
   :header-rows: 1

   * - Signal
     - Bits
     - Description
   * - ``loc_ready``
     - 1
     - The next locator can be taken.
   * - ``res_valid``
     - 1
     - Search result valid. ``res_ready`` comes back from the correction unit.
   * - ``res_list``, ``res_entries``
     - 1, 5
     - List holding the entries, and the number of stored entries (0 to 16).
   * - ``res_count``
     - 5
     - Roots found, data and parity.
   * - ``res_uncorrectable``
     - 1
     - L > 16, or the count differs from L at the end of a full search.
   * - ``res_channel``, ``res_half``
     - 2, 1
     - Where the sector lies.
   * - ``rd_bit``
     - 14
     - Bit index of mask bit 0, one cycle after ``rd_list`` and ``rd_index`` (4 bits).
   * - ``rd_mask``
     - P
     - Mask bit p marks a root at bit index ``rd_bit`` + p.

Correction
~~~~~~~~~~

When a result arrives, the correction unit reads the list in increasing bit index and merges the
entries that fall in one SRAM word into one 64-bit mask, so each word is read once and written
once. An entry can spill into the next word where P does not divide 64. Mask bits at bit index
16,384 and above are parity and are dropped. Each word is then read, XORed with its mask and
written back through ``cor_*``. Sixteen errors touch at most 16 words, which take about 36
cycles. Nothing is written for an uncorrectable sector. The unit then signals the verdict with
``cor_done`` and frees the list.

.. list-table:: Correction outputs
   :header-rows: 1

   * - Signal
     - Bits
     - Description
   * - ``res_ready``, ``rd_list``, ``rd_index``
     - 1, 1, 4
     - Result taken, and list read.
   * - ``list_free``
     - 2
     - Pulse. The correction has finished with list n.
   * - ``cor_req``
     - 4
     - Port request, one per channel.
   * - ``cor_we``, ``cor_addr``, ``cor_wdata``
     - 1, 9, 64
     - Shared by the four buffers.
   * - ``cor_done``
     - 4
     - Verdict pulse, one per channel.
   * - ``cor_half``, ``cor_count``, ``cor_uncorrectable``
     - 1, 5, 1
     - Verdict. The count is ``res_count``, or 0 when uncorrectable.

Release
~~~~~~~

The release unit serves, in round-robin order, the channels whose oldest sector is ready. A
sector is 256 reads, issued against the credit of an 8-word output FIFO behind the capture
registers. Up to four reads are in flight between arbitration and the output register, and the
credit gives every one of them a place when ``rel_tready`` falls. ``rel_tready`` and
``sts_tready`` are registered and feed 2-entry skid buffers, and every stream output comes
from a flop. After the last beat has been accepted, the status word goes out, and the next
sector starts only once it has been accepted. The unit then frees the half with ``head_done``
and sends the sector's event toward the fabric. Because a status word is offered only after
its sector's last beat, two status words are accepted at least 256 core cycles apart, however
long the receiver holds ``sts_tready`` low. The event crossing relies on this spacing.

.. list-table:: Release outputs (besides the ``rel_*`` and ``sts_*`` ports)
   :header-rows: 1

   * - Signal
     - Bits
     - Description
   * - ``head_done``
     - 4
     - The channel's oldest sector has been released and its status word accepted.
   * - ``rel_req``, ``rel_addr``
     - 4, 9
     - Read request per channel, shared address.
   * - ``evt_valid``
     - 1
     - Pulse in the cycle in which a status word is accepted.
   * - ``evt_channel``, ``evt_count``, ``evt_uncorrectable``, ``evt_framing``
     - 2, 5, 1, 1
     - The sector's event, from flops without a reset that are loaded when the sector is chosen.

Registers and crossings
~~~~~~~~~~~~~~~~~~~~~~~

``bch_regs`` is the AHB-Lite subordinate on ``hclk``. It holds the registers of the interface
description, compares each event's count with ``THRESHOLD``, and drives ``irq`` from a flop.
Its ``cfg_enable[3:0]`` goes to the core through ``bch_cdc_config``, which delivers
``enable[3:0]`` on ``clk``. Events come back through ``bch_cdc_event``. Both handshakes and the
synchronizers are described under Clocks, resets and modes.


Throughput and latency
----------------------

With every sector in error, the Chien array is the bottleneck. A full search takes
ceil(16,624 / P) cycles, and a full search with its reload must not take more than
ceil(16,624 / P) + 22 cycles between successive search starts. The solver (230 cycles a sector)
and the release (256 beats and a status word) each run in its shadow. With four channels
streaming, every channel keeps a sector waiting, so the array never starves. The correction of
one full search's list ends long before the next full search does, so the throughput case never
waits for a list.

.. list-table:: Bounds by parallelism (core cycles)
   :header-rows: 1

   * - P
     - Search
     - Cycles per sector, at most
     - Latency, at most
   * - 4
     - 4,156
     - 4,178
     - 4,526
   * - 5
     - 3,325
     - 3,347
     - 3,695
   * - 6
     - 2,771
     - 2,793
     - 3,141
   * - 7
     - 2,375
     - 2,397
     - 2,745
   * - 8
     - 2,078
     - 2,100
     - 2,448
   * - 9
     - 1,848
     - 1,870
     - 2,218
   * - 10
     - 1,663
     - 1,685
     - 2,033
   * - 11
     - 1,512
     - 1,534
     - 1,882
   * - 12
     - 1,386
     - 1,408
     - 1,756
   * - 13
     - 1,279
     - 1,301
     - 1,649
   * - 14
     - 1,188
     - 1,210
     - 1,558
   * - 15
     - 1,109
     - 1,131
     - 1,479
   * - 16
     - 1,039
     - 1,061
     - 1,409

Latency runs from a sector's last parity byte to its first corrected beat, without contention,
and must not exceed one full search plus 370 cycles. At P = 8 the steps add up as follows.

.. list-table:: Latency at P = 8
   :header-rows: 1

   * - Step
     - Cycles
   * - port register, last division step, syndrome map and zero detect
     - 4
   * - solver request and syndrome transfer
     - 6
   * - solver, lone sector
     - 230
   * - locator queue, staging and load
     - 3
   * - full Chien search
     - 2,078
   * - column and count pipeline, verdict
     - 4
   * - correction of 16 words
     - 36
   * - release arbitration, SRAM read, output register
     - 4
   * - total
     - 2,365, against 2,448

Only the search depends on P. The other steps add up to 287 cycles, which leaves 83 cycles of
margin at every P. A search that stops at L roots shortens the latency by the cycles that it
leaves unsearched, so the bound becomes the cycles searched plus 370. A sector with L > 16,
which is not searched, starts its release within 370 cycles.

Without contention, a clean sector's first beat leaves within 12 cycles of its last byte and its
status word within 310 cycles. Its 256 reads get seven port cycles in eight while the channel
receives its next sector (256 * 8 / 7 = 293), plus the pipeline. If that next sector is short,
the zero words that fill its half take the port first and can hold the status word back by up
to 256 cycles more.

A single channel alone cannot reach the four-channel rate, because a buffer half is held from
the first byte of its sector until its release ends. At P = 8 that is 2,078 cycles of input, at
most 2,365 to the first beat, 256 beats and a few cycles for the status word and the freed
half, about 4,720 cycles in all. The two halves alternate, so with every sector in error one
channel runs at about one sector per 2,360 cycles. For the same reason a clean sector directly
behind a corrected one on the same channel waits for it. The corrected sector's last beat leaves
about 2,365 + 256 = 2,621 cycles after its own last byte. The clean sector's last byte comes
2,078 cycles after that byte, so the clean sector starts its release about 540 cycles after its
own last byte.

.. list-table:: Figures printed by the testbench
   :header-rows: 1

   * - Figure
     - Run
     - Meaning
     - Bound
   * - ``parallelism``
     - every run
     - P
     - 4 to 16
   * - ``sector_cycles``
     - workload
     - mean core cycles per released sector over the steady part, four channels at one byte per cycle, every sector with 16 errors and one of them in the last parity byte
     - ceil(16,624 / P) + 22
   * - ``latency_cycles``
     - latency
     - last parity byte to first corrected beat, one sector, full search
     - ceil(16,624 / P) + 370

The one error in the last parity byte makes every search run to its end. The workload run ends
with all channels idle, and prints the start and end of its busy and idle windows for the power
figures. The single-channel run checks data and order only, and is not held to the
four-channel bound.


Choice of P
-----------

P is chosen by a sizing rule. It takes the value from 4 to 16 whose placed cell count is
nearest 30,000. The count includes repair buffers and leaves out the clock tree, fill and taps. The
first synthesis and placement run at P = 8 and report cells and flops per unit. Each Chien
column costs about 1,100 cells (estimate), so the per-unit counts show which P comes nearest,
and that value is then placed to confirm it. P is frozen with the RTL and reads back in
``PARAMS``. Because the throughput and latency bounds are written in terms of P, they hold at
whatever value is chosen.

The same RTL placed at 41,364 cells with P = 8 and at 38,999 with P = 4. Both lie above 30,000,
and every larger P only adds columns, so P = 4 is the value nearest the target and the RTL is
frozen with it (``runs/sizing-p.rst``). A search then takes 4,156 cycles, so the block must
release one corrected sector every 4,178 cycles and keep the latency within 4,526 cycles.


Memories
--------

Each buffer is one ``RM_IHPSG13_1P_512x64_c2_bm_bist``, 784.48 x 191.34 um. It blocks Metal1 to
Metal4, has every signal pin on Metal2 along its bottom edge (in R0), and takes its supplies
(``VDD!``, ``VDDARRAY!``, ``VSS!``) on upright Metal4 stripes. The wrapper ``bch_sram`` ties
``A_DLY`` to 1 as the datasheet recommends, every ``A_BIST_*`` input to 0, and ``A_BM`` to all
ones, since only whole words are written. ``A_MEN`` is high only in a cycle with an access, and
is held low while ``test_mode`` is high. The SRAM clock passes through a ``bch_clock_gate``
enabled by the access, so an idle SRAM sees no clock edges.

At the slow corner the clock-to-output is 6.5 ns (6.42 to 6.73 ns over the table) of the
8.333 ns period. The read data therefore goes straight into the capture register at the pins,
with no logic in between. With 5 % derate, 250 ps uncertainty and about 0.15 ns of setup, that
path keeps about 1 ns of slack before any help from the clock. Each long route from a northern
SRAM to the release unit starts from the capture register and has a cycle of its own.

Input hold is up to 1.4 ns at the slow corner and 0.6 ns at the fast corner at the slowest
slews of the tables, and about 1.0 and 0.4 ns at the slews we expect. We plan the SRAM clock
about 1 ns ahead of the register tree, which helps both the read path and the input hold, while
the inputs keep over 5 ns of setup slack. A lead built from buffers shrinks at the fast corner,
so the hold margin is about zero. The expected fix is hold buffers on the 76 live inputs of each
SRAM (64 data, 9 address, ``A_MEN``, ``A_WEN``, ``A_REN``), a few per input, which count
toward the placed cells. The repair keeps 0.1 ns of hold margin at these pins. The SRAM has its
own slow, typical and fast Liberty views, so its timing figures are not estimates.


Clocks, resets and modes
------------------------

The core clock ``clk`` (120 MHz) runs every unit but the register bank, which runs on the fabric
clock ``hclk`` (60 MHz). The two clocks are asynchronous. Each has its own active-low reset,
asserted asynchronously and released through ``bch_reset_sync`` (two flops) in its own domain.
The core reset also owns the fabric side of the configuration crossing, so ``rst_n`` has a
second ``bch_reset_sync`` on ``hclk`` for it. In test mode ``bch_reset_sync`` passes the raw
reset.

Core reset alone
~~~~~~~~~~~~~~~~

While ``rst_n`` is low, and for the two synchronizer cycles after it rises, every core unit is
held. All halves return to FREE, so every sector in flight is dropped. The SRAM contents are not
cleared, because the half states say which words are valid. The core reset clears both sides of
the configuration crossing, and the core's enables return to all channels disabled, so
``tready`` stays low until the enables have crossed again. ``rel_tvalid`` and ``sts_tvalid`` are low, and a release cut by the reset is not
completed. The fabric registers and counters keep their values.

An event is raised only after its status word has been accepted, so a dropped sector is never
counted. The core-side request flop of the event crossing is reset by the fabric reset,
synchronized into ``clk``, and not by ``rst_n``. An event raised just before a core reset
therefore completes through it.

``rst_n`` is asserted without regard to ``clk``, so it can clear ``sts_tvalid`` inside the
setup window of the edge on which a status word is accepted. The request flop may then be set
or stay clear, and either is allowed. The event fields must not be torn, though, so no flop
that ``rst_n`` clears may feed the holding register of the event crossing. The release unit
keeps its ``evt_*`` fields in flops without a reset, and the holding register follows them
while no handshake round is open. An event therefore arrives whole or not at all.

The channel sources and the stream receivers are expected on the same reset as the core. A
source that goes on with a sector across a core reset delivers its tail as a new sector, which
ends early on ``tlast`` and is released as a framing error.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

``hresetn`` returns every register to its reset value and clears the counters. It also holds the
core-side event request flop in reset, so the events of sectors released meanwhile are dropped
and never counted into the freshly cleared counters. The core goes on with the sectors it has
accepted. The configuration crossing is not reset and keeps running, so its next round carries
the reset value of ``CTRL`` (all channels enabled) to the core, unless ``CTRL`` is written
before that round starts, and each channel applies it at its next sector boundary.

The AHB-Lite port's own flops (address phase, ``ahb_hreadyout``, ``ahb_hrdata``) take
``hresetn`` directly, while the rest of the bank leaves reset two cycles later through the
synchronizer. A transfer whose address phase falls in the first cycle after ``hresetn`` rises is
therefore captured, and its data phase holds ``ahb_hreadyout`` low until the bank has left reset.

These flops must all leave reset on the same ``hclk`` edge. If ``ahb_hreadyout`` left reset
one edge before the flop that records the pending transfer, the data phase would wait for a
transfer that was never recorded and the bus would hang. ``hresetn`` must therefore be released
synchronously to ``hclk``, just after a rising edge, as AHB-Lite requires, while its assertion
may come at any time. It has the input budget of the other AHB-Lite inputs, and recovery and
removal are timed at every ``hclk`` flop that it clears. A synchronizer in front of the port
flops is not an alternative, because the port would then ignore a transfer in the first cycle
after the release while ``ahb_hreadyout`` is high.

Crossings
~~~~~~~~~

Every single-bit crossing goes through ``bch_sync``, two flops. No chain of stages is shared
and no logic reads a first stage. In the netlist a first stage also drives the scan input of the
next flop of its chain, which functional mode holds off.

The configuration crossing (``bch_cdc_config``) is a four-phase handshake from the fabric to the
core, and it repeats without pause. A round has four phases:

1. Idle. ``request`` and ``acknowledge`` are low, and the fabric side sees ``acknowledge`` low
   through its synchronizer. On the next ``hclk`` edge it loads ``cfg_enable`` into the 4-bit
   holding register and raises ``request``, on the same edge.
2. Request up. The core side sees the synchronized request, copies the holding register into
   ``enable`` and raises ``acknowledge``, on the same ``clk`` edge.
3. Acknowledge up. The fabric side sees the synchronized acknowledge and lowers ``request``.
4. Request down. The core side sees the request low and lowers ``acknowledge``. The round ends
   when the fabric side sees that, and the next one starts on the same edge.

The request therefore rises only while the acknowledge is low on both sides of its
synchronizer, and the holding register changes only on that edge. It holds still from there
until the core has taken it, and the core takes it once a round. The threshold does not cross,
since the fabric compares the count of each event with it.

Both sides of the handshake belong to the core reset, as the event crossing belongs to the
fabric reset. ``rst_n`` clears the core side through the core reset synchronizer and the fabric
side (``request`` and the acknowledge synchronizer) through a second ``bch_reset_sync`` on
``hclk``. Both are asserted at once, so no request, acknowledge or synchronizer stage of the
old round survives on either side, and a new round starts once the fabric side is released. The
holding register has no reset and is loaded on every ``hclk`` edge while the fabric side is in
reset, which is harmless because the core side reads it only inside a round. ``hresetn`` does
not touch the handshake. It returns ``CTRL`` to its reset value, and the next round carries that
value like a write.

Because ``CTRL`` is cleared asynchronously while the crossing keeps running, the holding
register can load on an ``hclk`` edge that the clearing straddles. Each of its bits then holds
the old or the reset value of its own ``CTRL`` bit, possibly different ones, for that round,
and the next round carries the reset value whole. Each channel reads only its own enable bit,
so a channel gets its reset value at most one round late. A ``rst_n`` pulse must be long enough
to clear the flops of both sides, which the kit's minimum reset pulse width gives; the interface
asks for at least one cycle of the slower clock.

.. list-table:: A reset of one side in each phase of a round
   :header-rows: 1

   * - Phase
     - ``rst_n`` alone
     - ``hresetn`` alone
   * - idle
     - Both sides stay idle until released. The first round then carries ``CTRL``.
     - The round starts as usual and carries the value of ``CTRL`` on its start edge.
   * - request up
     - ``request`` and the core side are cleared at once, so the core never takes the value.
       ``enable`` reads 0 until the first round after the release.
     - The round completes with the value loaded at its start. The next round carries the reset
       value, or a value written before it starts.
   * - acknowledge up
     - ``request``, ``acknowledge`` and both synchronizers are cleared at once. ``enable`` reads 0.
     - As above.
   * - request down
     - As above.
     - As above.

A round takes at most 3 + 1 cycles of the receiving clock for each of its four crossings,
counting the synchronizer's two flops, one edge lost to setup and the edge that acts on it.
That is 8 ``hclk`` plus 8 ``clk`` cycles from one start to the next. A change of
``CTRL.enable`` just after a start is loaded by the next start and copied by the core at most
4 ``clk`` cycles later, so the core's enables equal ``CTRL.enable`` within 8 ``hclk`` plus 12
``clk`` cycles of the change. After ``rst_n`` rises the fabric side is released within 3
``hclk`` cycles and starts on the next edge, and the core side is released within 3 ``clk``
cycles, so the same bound holds from the release. The bound does not depend on the ratio of the
clocks, and the crossing works with ``hclk`` from one eighth of the ``clk`` frequency up to eight
times it. At the signed-off 120 MHz and 60 MHz it is 233 ns.

In release 1.0 the fabric side belonged to the fabric reset and waited two cycles after it
before starting. A core reset in mid-round left the fabric side with a stale acknowledge in its
synchronizer, and a short fabric reset with ``hclk`` faster than ``clk`` left a stale acknowledge
on its way back, so the next request could rise while an old acknowledge was still high. The
enables still crossed whole, because the core side acts only on a rising request, but the
rounds ran out of step.

The event crossing (``bch_cdc_event``) is a four-phase handshake from the core to the fabric.
While no round is open, a 9-bit holding register, which is never reset, follows the release
unit's ``evt_*`` fields. An accepted status word raises the request, which freezes the holding
register until the acknowledge has come back. The fabric side takes the fields when it sees the
request, updates the counters and ``IRQ_STATUS``, and acknowledges. Events come at most once
every 256 core cycles, since a status word is offered only after its sector's 256 beats. A
round trip takes about six cycles of each clock (estimate), which is 54 core cycles at the slowest ``hclk`` that the interface allows (one eighth
of ``clk``). One holding register is therefore enough.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - Use
     - ``scan_en``
     - ``test_mode``
   * - ``func``
     - functional operation
     - 0
     - 0
   * - ``shift``
     - scan shift at 25 MHz on both clocks
     - 1
     - 1
   * - ``capture``
     - scan capture at 25 MHz on both clocks
     - 0
     - 1

The constraints of each mode hold ``scan_en`` and ``test_mode`` at these values by case
analysis, except that release 2.1's ``capture`` times ``scan_en`` (see Scan enable in capture),
and the clock periods of each mode are given under Timing budgets. In ``shift`` the
clock gates pass the clock through their test enable, the reset synchronizers pass the raw
resets, and the SRAMs are disabled. ``capture`` differs from ``shift`` only in ``scan_en``, so
every flop takes its functional input and the clock gates follow their enables. The tester
holds both resets released in both test modes.

``test_mode`` is static. It may change only while ``rst_n`` and ``hresetn`` are both low, so
both inputs of each reset bypass are low and every domain stays in reset across the change. The
bypass is one kit multiplexer cell (``sg13g2_mux2_2`` behind ``bch_reset_mux``) rather than a
choice that synthesis builds, because a multiplexer of separate gates can pulse when its select
and an arm move together, and such a pulse would clear a whole domain. There are four, in
``u_core_reset``, ``u_fabric_reset``, ``u_cdc_event.u_fabric_reset_sync`` and
``u_cdc_config.u_core_reset_sync``. The mode
constraints hold ``test_mode`` by case analysis. The top-level testbench raises it once, in
the ``core_reset`` run, while both resets are asserted.


Clock gating and idle power
---------------------------

With all channels idle and no sector in flight, standard-cell power must be at most 15 % of its
figure in the sustained workload, and the clock tree counts in both. At 120 MHz the clock tree
and the flops' clock pins are most of the idle power, so almost every flop sits behind a clock
gate that is off when its unit has nothing to do. Every gate is the kit's ``sg13g2_slgcp_1``
behind ``bch_clock_gate``, with its test enable on ``scan_en``.

There are two kinds of gate. Data gates stop wide registers between their loads: each syndrome
unit's remainder and result registers, each SRAM clock, the solver contexts, the Chien staging
and coefficient registers, the error list entries, the output FIFO and the fabric counters. One
unit gate in every unit stops its control flops (state machines, valid bits, counters and
pointers). Its enable is the unit's own ``busy`` flop, which is set while any of its flops may
still change, or a wake term from the unit's inputs, as the table gives. The wake terms are
combinational and come from other units' flops or from ports. The gate's latch samples the
enable while the clock is low, so it acts on the next rising edge and the wake term has most of
a cycle.

.. list-table:: Unit gates
   :header-rows: 1

   * - Unit
     - Wake term
   * - syndrome unit
     - a byte transfer, a syndrome shift from the solver, or a change of the channel's ``tready``
   * - buffer
     - any request from the syndrome unit, the correction unit or the release unit
   * - solver
     - a channel's syndrome set waiting
   * - Chien array
     - a locator waiting
   * - correction
     - a search result waiting
   * - release
     - a channel whose oldest sector is ready
   * - registers (``hclk``)
     - a write in its data phase, or a sector event

A gate is safe when every flop behind it keeps its value whenever the enable is low. The unit
gates were checked so by running each gated unit beside the ungated RTL on the same inputs, with
no output difference, and the testbench passes on both. Only the synchronizers, the reset
synchronizers, the crossings' own flops and the AHB-Lite port flops (which must answer in the
first cycle after ``hresetn`` rises) stay on the free clocks, about 60 flops in all.

The figures come from the workload run's busy and idle windows on the final netlist with its
extracted parasitics at the typical corner (``make idle-power``). Before the unit gates, 1,054
flops stayed on the free clock and idle power was 48.8 % of busy (21.15 mW busy, 10.31 mW
idle), because the free flops in every unit kept the whole clock tree running.

Scan
----

Every flop is a scan flop, stitched into 8 chains after the first global placement, by location.
Chains 0 to 6 hold the core registers and are equal within one flop. Chain 7 holds the fabric
registers, 472 flops against 1,196 or 1,197 on each core chain (8,847 flops in all, from the
stitching report of the hand-off layout). No chain crosses a clock domain, so no lockup latch is needed. No chain ends on
the first stage of a synchronizer, because a first stage may feed only its next stage and a
chain end drives ``scan_out``. A full load takes 1,197 shift cycles, 47.9 us at 25 MHz.

The chains are checked by a scan shift simulation through every chain on the routed netlist.


Floorplan
---------

The outline is a rectangle of 1.3:1 (width to height). Its starting utilization is 46 %, counted
as the synthesized cell area (with scan flops) plus the four SRAMs over the core area. The sizes
below are at P = 8 and are estimates. At RTL freeze the outline was recomputed from the netlist
at P = 4 and fixed: a core of 2,004.96 x 1,542.24 um inside a die of 2,024.16 x 1,557.36 um, at
45.9 % starting utilization (33,377 synthesized cells with scan flops counted, and the four
SRAMs).

.. list-table:: Main sizes
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - cell area
     - about 780,000 um2
     - 7,100 scan flops at about 69 um2 plus 29,000 other cells at about 10 um2
   * - SRAM area
     - 600,410 um2
     - 4 x 784.48 x 191.34 um
   * - core area
     - about 3.0 mm2
     - (780,000 + 600,410) / 0.46
   * - core
     - about 1,976 x 1,520 um
     - 1.3:1, snapped to 402 rows of 3.78 um and whole 0.48 um sites
   * - die
     - about 1,995 x 1,535 um
     - 9.6 um (20 sites) beside the core and 7.56 um (2 rows) above and below
   * - centre gap in each SRAM row
     - about 407 um
     - 1,976 - 2 x 784.48
   * - middle band, full width
     - about 1,057 um high
     - 1,520 - 2 x (191.34 + 40)
   * - area left for cells
     - about 2.28 mm2
     - core less SRAMs and halos (4 x 784.48 x 40 um)
   * - mean cell density at start
     - about 34 %
     - 780,000 / 2,276,000, about 40 % after the tree and repair (15 to 20 % more cells)

::

                       north: ch0..ch3 pins in the centre gap
    +---------------------------------------------------------------------+
    | [ SRAM ch0, R0, pins south ]    gap    [ SRAM ch1, R0, pins south ] |
    |    capture and write row                  capture and write row     |
    | AHB                       syndrome units                            |
    | registers                     solver                                |
    | clocks, resets              Chien array                             |
    | and scan              correction and release                        |
    |    capture and write row                  capture and write row     |
    | [ SRAM ch2, MX, pins north ]    gap    [ SRAM ch3, MX, pins north ] |
    +---------------------------------------------------------------------+
                       south: rel_* and sts_* pins in the centre gap

The SRAMs sit in the four corners, flush with the core edges. The northern pair is placed R0
and the southern pair MX, so every pin edge faces the logic. Each has a 40 um halo on its pin
side, which leaves the router a channel for its 141 signals (76 inputs, 64 outputs and the
clock) and the ties of its other 207 inputs. Each buffer's capture, write and control registers
form a row just beyond the halo, along the pin edge.

The plan above has the data flow from north to south through the middle. The placer holds
only the SRAMs, halos and pins fixed and spreads everything else at one target density of 0.55,
with no region of its own. The picture below (``runs/paths-01.rst``, the routed layout of
``ad38cb0``) shows each unit in its own colour. Registers, clock gates and SRAMs are found by
their instance names, and logic takes the unit of the register that it feeds.

.. figure:: images/placement_units.png

   Units of the routed layout. The diamonds are the 98 clock gates.

The data enters at the channel pins in the north gap and turns clockwise through the die. The
syndrome units fill the north-west, channels 0 and 1 under the north SRAM row and channels 2
and 3 below them at mid-height. Their syndrome buses run east to the solver, which takes the
north-east, 0.6 to 1.2 mm from the units' centres. The Chien array sits below the solver, east
of the centre, and its results go west about 0.7 mm to the correction unit above the south
gap. The release unit fills the gap itself and drives the south pins. Each buffer keeps its
capture and write registers in a row along its SRAM's pin edge, and the assembly registers of
channels 2 and 3 sit just above the south halos. The register bank and the crossings sit
against the west edge next to the AHB-Lite pins, and the clock gates form a grid of eight
columns beside the ``clk`` port.

The logic forms a single clump. Its local density is 50 to 80 % in 25 um bins, against a mean
of 38 % over the area left for cells (903,843 um2 of standard cells in 2.37 mm2), and the
corners between the south halos and the logic stay almost empty. A global route of the same
nets with the flow's layer reserve ends without overflow, with 49.6 % of Metal2 and 39.1 % of
Metal3 in use. The hottest areas are the east half of the Chien array, the correction unit
above the south gap, and the place where syndrome unit 2 meets the buffer 2 registers. The
vertical stripes of the congestion map are the via stacks of the TopMetal1 straps.

.. figure:: images/placement_density.png

   Placement density in 25 um bins.

.. figure:: images/routing_congestion.png

   Global routing congestion with the flow's layer reserve.

The timing of this placement is met with margin (``runs/paths-01.rst``). The worst setup path
(+1.21 ns at the slow corner) runs from a channel's ``tvalid`` or ``tlast`` into the clock gate
of its syndrome unit. After the 3.8 ns port budget that wake term crosses 1.5 to 1.8 mm in 8
cells to the gate cluster on the west edge, and the gate is clocked 1.0 to 1.4 ns ahead of the
registers. Reads from the SRAMs take 6.78 ns from clock to output at the slow corner and pass
with +1.70 ns, because the SRAM clocks are 1.2 ns early and the read registers sit within
0.3 mm. The tightest SRAM figure is hold at the data inputs (+0.19 ns at the fast corner).

We would change the floorplan next in these ways:

1. Give the four syndrome unit clock gates slots just below the north gap, on their own branch
   of the free clock. They are the only gates whose wake term comes from a port. The branch
   grows by about 1 mm for four gates, and the idle power check would have to confirm it.
2. Give the Chien array a region of about 250,000 um2 reaching into the empty south-east
   corner. The array (137,000 um2 of cells at P = 4) sits at the same local density as the rest,
   and its east half is the hottest spot of the congestion map. The region would hold it at the
   55 % that suits its XOR trees and keep it on the way from the solver to the correction unit.
3. Bound the release unit's output registers next to the south gap. The status outputs keep
   +2.33 ns, but their paths run 0.8 to 0.9 mm on the edge with the tightest output budget.
4. Put the input buffers of the longest port nets at their pins. ``scan_in[5]``, ``scan_in[6]``
   and ``ch2_tlast`` carry 0.19 to 0.23 pF from the pin to their first buffer, which the Liberty
   models can only lump into the pin capacitance.

The SRAM corners and the buffer rows stay as they are.

.. list-table:: Pins by edge
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
   * - north, centre gap
     - ``ch0_*`` to ``ch3_*``, channel 0 westmost
     - 44
     - Metal4
   * - south, centre gap
     - ``rel_*``, ``sts_*``
     - 87
     - Metal4
   * - west, middle band
     - AHB-Lite, ``irq``, clocks, resets, scan
     - 109
     - Metal3
   * - east
     - none
     - 0
     -

Pins are placed at most four tracks apart and centred in their span. The 44 northern pins take
about 83 um and the 87 southern pins about 165 um of the 407 um gaps, and the 109 western pins
about 181 um of the 1,057 um band. On the west edge ``clk``, ``rst_n`` and the scan pins lie
to the south, with ``hclk``, ``hresetn``, ``irq`` and the AHB-Lite bus above them, next to the
register bank.


Power grid and layers
---------------------

Signals route on Metal1 to Metal5. The grid has Metal1 rails along the rows, vertical TopMetal1
straps over the core every 75.6 um (20 rows) with via stacks down to the rails, and horizontal
Metal5 straps across each SRAM that pick up its Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!``
stripes and join the TopMetal1 straps above them. The block's supply pins are the TopMetal1
straps. TopMetal2 is left to the chip.

Static IR drop must stay within 2 % on each rail, 24 mV at 1.2 V. This is the block's own share
of the chip's drop, since the two add. The straps are fed along their whole length from the
TopMetal1 pins, so the drop lies in the via stacks, the SRAM straps and the Metal1 rails between
straps. At about 14 mW over 2.3 mm2 (estimate), a 0.44 um rail between straps 75.6 um apart
drops only microvolts, so we expect the total well within the budget.


Timing budgets
--------------

Setup and hold are checked in both modes at the slow corner (1.08 V, 125 C) and the fast
corner, with extracted parasitics, propagated clocks and 5 % derate, early and late, on cells
and nets. Setup binds at the slow corner.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period (func)
     - Period (shift, capture)
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - 8.333 ns
     - 40 ns
     - 250 ps
     - 50 ps
   * - ``hclk``
     - 16.666 ns
     - 40 ns
     - 450 ps
     - 50 ps

Every input goes into a flop and every output comes from one. Port delays count from the mean
clock arrival at the registers, so the time left inside is the period less the outside delay
and the setup uncertainty. The requirements give one delay for each stream interface, and we
apply it in both directions. Every input is driven by ``sg13g2_buf_4``, and the minimum delay is
0 throughout.

.. list-table:: Port budgets (func)
   :header-rows: 1

   * - Interface
     - Clock
     - Outside delay
     - Left inside
     - Load
   * - channel inputs and ``chN_tready``
     - ``clk``
     - 3.8 ns
     - 4.28 ns
     - 10 fF
   * - ``rel_*``, ``sts_*`` and their ``tready``
     - ``clk``
     - 4.2 ns
     - 3.88 ns
     - 30 fF
   * - AHB-Lite inputs and ``hresetn``
     - ``hclk``
     - 7.5 ns
     - 8.72 ns
     -
   * - AHB-Lite outputs and ``irq``
     - ``hclk``
     - 6.7 ns
     - 9.52 ns
     - 10 fF

The tightest is the south edge, where 3.88 ns must cover a flop's clock-to-output (about 0.5 ns
at slow) and the wire into 30 fF, so the output flops of the release unit sit near the south
pins. With a minimum input delay of 0, an input flop clocked late in the tree can miss hold, and
the repair adds a delay buffer there.

Paths between ``clk`` and ``hclk`` exist only into synchronizer first stages and out of the two
holding registers. Each is bounded by a maximum delay of 8.333 ns with clock latency ignored,
and its hold check is removed. Release 2.1's ``capture`` bounds them to one tester period (see
Scan enable in capture). The handshakes hold their data for at least two destination
cycles before it is sampled, so one core period is ample.

``rst_n`` reaches only reset synchronizers, the core's on ``clk`` and the configuration
crossing's on ``hclk``. It is bounded to one core period from the port, with no hold check,
since the synchronizers take the release. In the test modes, where the synchronizers are
bypassed, the mode constraints hold ``rst_n`` released. ``hresetn`` is timed as an
AHB-Lite input, with recovery and removal checks at the port flops and at the fabric reset
synchronizer. Its path into the ``clk`` synchronizer of the event crossing is a crossing,
bounded to 7.5 + 8.333 ns from the port with no hold check, because the bound starts at the
latest release that the budget allows.

Timing ECO
~~~~~~~~~~

After routing, ``make eco`` times the routed layout as the sign-off does, in every mode at the
slow and fast corners, and repairs what misses by sizing and buffering alone. It aims 0.05 ns
beyond each setup check and 0.01 ns beyond each hold check, on top of the uncertainties above,
and keeps 10 % below each slew and capacitance limit. Unchanged nets are timed on the
sign-off's own extraction, so the margins only have to cover the estimated wires of the changed
nets. Those came within 1 ps of the routed extraction in ``runs/eco-01.rst``, so 0.05 ns of
setup margin leaves ample room for a changed net that routes longer than estimated. The hold
margin is kept small because every hold buffer costs area and setup slack on a path that
already meets the 50 ps hold uncertainty.


Release 2.0 at P = 8
--------------------

Release 2.0 is release 1.1's design with ``CHIEN_PAR`` = 8, the parallelism that the
requirements plan, laid out anew in its own outline. Releases 1.0 and 1.1 stay as they were
released. Its RTL is release 1.1's with the one parameter changed in ``bch_pkg`` (``p8/rtl.patch``
on the patched copy of release 1.1), and every later change must come from placed timing, a
review finding or a failing test. Its limits are those of release 1.x, with P exactly 8, at
most 2,100 cycles per corrected sector and at most 2,448 cycles of latency.

Chien array at P = 8
~~~~~~~~~~~~~~~~~~~~

The structure is the one described under Chien array, with eight columns instead of four. The
figures below were counted from the field's arithmetic (x^15 + x + 1), before any synthesis.

.. list-table:: Chien array by parallelism
   :header-rows: 1

   * - Quantity
     - P = 4
     - P = 8
   * - step multiply in the coefficient loop, worst output bit
     - XOR of 5 bits, 3 levels
     - XOR of 9 bits (alpha^104 and alpha^112), 4 levels
   * - column tree, worst output bit
     - XOR of 44 bits, 6 levels
     - XOR of 64 bits (column 7), 6 levels
   * - column tree inputs, all columns
     - 1,702
     - 4,668
   * - loads of one coefficient bit in the columns, mean and worst
     - 6.7, 10
     - 18.3, 28
   * - search cycles
     - 4,156
     - 2,078

The locator bus (17 coefficients, 255 bits) leaves the solver through a 2:1 select of its two
queue entries, passes the 17 constant scalings and lands in the staging register. It carries
no timing burden, because the staging register loads while the previous search runs. The coefficient register is the
array's hub. Each of its 255 bits feeds its own step multiply and, on average, 18 inputs of the
column trees, so with the kit's fanout limit of 8 each bit drives a buffer tree of two levels.

The coefficient loop is one cycle: coefficient register, buffer tree, step multiply of four XOR
levels, load multiplexer, coefficient register. At the slow corner that is about 0.45 ns from
clock to output, 0.5 ns of buffering, 4 x 0.3 ns of XOR, 0.3 ns of multiplexer and 0.15 ns of
setup, about 2.6 ns against 8.333 ns less 0.25 ns of uncertainty (estimate). The column trees
are six XOR levels after the same buffer tree, about 2.9 ns, and end in the column registers
ahead of the zero detect. Both paths stay inside the array, so the array is placed as
one block at the centre of the die, where its wires stay short whatever the placer does with
the other units.

Throughput and latency at P = 8
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With all four channels streaming one byte per cycle and every sector in error, the channels
offer four sectors per 2,078 cycles and the Chien array takes one. The channels are therefore
held back by ``tready``, and every other stage must keep the array busy. The table works
through each stage in the steady state.

.. list-table:: Steady state at P = 8, every sector in error
   :header-rows: 1

   * - Stage
     - Work per sector
     - Why the array never waits
   * - syndrome units
     - 2,078 cycles of input per channel
     - each channel delivers a sector every 4 x 2,078 = 8,312 cycles, and there are four
   * - solver
     - at most 230 cycles alone, two sectors interleaved
     - a locator is ready long before the search of the previous one ends (2,078 cycles)
   * - locator queue and staging
     - 2 entries, then the staging register
     - the staging register loads during the search, and the next search starts in the cycle
       after the last one ends
   * - Chien array
     - 2,078 cycles
     - the bottleneck
   * - correction
     - at most 16 read-modify-writes, about 36 cycles
     - it works on one list while the array fills the other
   * - buffers
     - 256 writes, at most 32 correction cycles, 256 release reads
     - 544 port cycles at most in each channel's turn of 8,312 cycles
   * - release
     - 256 beats and a status word
     - 257 cycles against 2,078

The coefficient register loads in the last cycle of the previous search, so searches start
exactly 2,078 cycles apart, and the block releases one corrected sector every 2,078 cycles,
within the 2,100 allowed. Each channel holds one
half waiting for the array and fills the other. The latency of a lone sector follows the table
under Throughput and latency: 287 cycles of pipeline around a search of 2,078, 2,365 in all
against 2,448 allowed.

The testbench runs at P = 8 on release 1.1's tests unchanged, so the ``workload`` and
``latency`` runs report these figures directly.

Size at P = 8
~~~~~~~~~~~~~

At the first synthesis the P = 8 netlist had 35,394 cells and 9,008 flops, and it placed at
42,314 cells (``runs/units-p8.rst``, by unit in a synthesis that keeps the units and in the
placement). That is 41 % over the requirements' estimates, which add up to 30,100. The Chien
array is the only unit below its estimate (9,097 placed cells against 11,000). The syndrome
units (11,844 against 7,600), the solver (9,963 against 6,500), the buffers with correction and
release (8,715 against 3,500) and the registers with the crossings (2,665 against 1,500) are
above theirs, mostly because they hold more flops than the estimates allowed for. The planned
size of the block at P = 8 is therefore about 42,000 placed cells before the clock tree, and
45,000 after it with the tree and the repairs (44,987 in ``runs/signoff-p8.rst``), within the
sign-off's limit of 60,000.

Outline and pins
~~~~~~~~~~~~~~~~

The outline follows release 1.0's rule. The core is a rectangle of 1.3:1 whose area is the
synthesized cell area, with every flop at the area of its scan twin, plus the four SRAMs, over
0.46, snapped to whole rows and sites, with the same die margins. ``flow/p8/floorplan.tcl``
computes it from the P = 8 netlist and it is frozen with the RTL in ``flow/p8/outline.mk``.
The first P = 8 netlist (35,394 cells, 9,008 flops) gives a core of 2,024.64 x 1,557.36 um in a
die of 2,043.84 x 1,572.48 um (3,213,898 um2).

The pins keep release 1.1's edges and order (the streams north, the release and status south,
AHB-Lite, clocks, resets and scan west), spread by the same rule over the gaps of the wider
outline, so the chip's routing to the block keeps its order.

Floorplan at P = 8
~~~~~~~~~~~~~~~~~~

The SRAM corners, halos, buffer rows and power grid stay as in release 1.x. Three changes
follow from the P = 8 data flow and from the findings that release 1.0's floorplan left open.

1. The Chien array is one block at the centre. Its registers and every gate whose loads all lie
   inside the array and which reads no register outside it (the scalings, the column trees,
   the step multiplies and the load multiplexers, about 7,600 cells and 160,000 um2) are
   fenced during global placement into a rectangle of the core's ratio at the core's centre.
   The solver's queue select stays out, although it feeds only the array, because inside the
   fence it would pull both queue entries, 510 wires, into the array. The fence is removed
   before repair and legalization, so that repair buffers can go where they are needed. In
   release 1.0 the array placed as two clusters, and its east half was the hottest spot of
   the congestion map.

   The fence is sized for 30 % density and the placement density is 0.42, against 0.55 in
   release 1.x. The hub of the array, where each of the 255 coefficient bits fans out to the
   eight columns, needs the room. With a fence at 55 % and the placement density at 0.55,
   global routing overflowed there by 221 tracks, at 42 % and 0.45 by 56, and at 36 % and
   0.42 by 1. The fence is also made before the first placement, by which the scan chains are
   stitched, so that the array's flops are chained in the order of their places inside it.
   Without that, 2 to 5 tracks were left over the hub at 30 to 33 % (``runs/p8-floorplan.rst``).
2. Every clock gate sits with its registers, at the centre of its loads. In release 1.0 the
   gates formed a cluster at the ``clk`` port, so that little of the tree ran ungated, and the
   worst setup paths ran 1.5 to 1.8 mm from the channel pins to the gates of the syndrome
   units. With the gates at their loads, the wake terms stay short, and the free part of the
   tree reaches out to the gates instead. The idle power check must confirm that the block
   stays within 15 %.
3. Every input port has its own buffer at the core edge beside its pin. The stock port
   buffering places those buffers with their loads, so in release 1.0 some port nets ran a
   long way (``scan_in[5]``, ``scan_in[6]`` and ``ch2_tlast`` carried up to 0.23 pF), and the
   Liberty models can only lump such a wire into the pin capacitance. The buffer is moved to
   its pin after global placement and held there, and it drives the long wire. Where repair
   has folded the stock buffer into its load, a new one is inserted at the pin. The root
   inverter of each clock tree is moved next to its pin in the same way once the tree is
   built. The integration notes give the resulting bounds on the input pin capacitance, and
   ``make p8-input-cap`` holds both Liberty views to them.


Release 2.1: release 2.0 laid out for tape-out
----------------------------------------------

Release 2.1 is release 2.0's RTL (frozen at ``e627a8c``) laid out again in release 2.0's outline,
with its pins on the same edges in the same order, so that its abstract drops in where release
2.0's was. It adds spare cells for metal-only changes and decap, places each unit along its
channel's data flow with the SRAM and output registers at their pins, and puts the clock gates
where the free part of the clock tree stays short. Every limit of release 2.0 holds, the
outline included. Releases 1.0, 1.1 and 2.0 stay as released.

Spare cells
~~~~~~~~~~~

A metal-only change rewires cells that are already on the die. We plan for a fix of a few
gates and up to two flops anywhere in the core logic, so the spares come in identical groups
spread over the whole standard-cell area, each with the functions that such a fix is made of
and with cells of the design's own types.

.. list-table:: One group of spare cells
   :header-rows: 1

   * - Cell
     - Count
     - Width (um)
     - Use
   * - ``sg13g2_inv_1``
     - 2
     - 1.44
     - inversion, a second stage
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - 1.92
     - gating, any function in two levels
   * - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - 1 each
     - 3.84
     - a parity or field term (XNOR is the netlist's most common gate after the flop)
   * - ``sg13g2_a22oi_1``
     - 1
     - 2.88
     - a select of two terms
   * - ``sg13g2_mux2_1``
     - 1
     - 4.80
     - a select, or a hold path for a spare flop
   * - ``sg13g2_buf_2``
     - 1
     - 2.40
     - a repeater on a rerouted net
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - 16.80
     - the design's scan flop
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 4 and 1
     - 1.92
     - the group's own ties

A group has 13 spares and 5 tie cells, 71.52 um of row or 270 um2. The groups sit on the points
of a 200 um grid over the core, less the points that fall on an SRAM or its halo: 64 groups,
1,152 cells and 17,300 um2, which is 0.55 % of the core. Inside the grid a point of the
standard-cell area is at most 100 um from a group in each direction, so a fix there finds a
whole group within 200 um of Manhattan distance, and its neighbouring groups within 400 um.
The grid leaves the east edge 125 um from the last column, and the corners of the south gap
are the farthest points, 240 um from a group.

The cells are made after global placement and placed by the legalizer. Every spare input is
tied low and the outputs are left open, with no net. A tie cell serves at most seven inputs of
its own group, within the kit's fanout limit of 8, so a tie net never crosses to another group.
The gates and the tie cells are set don't-touch, so that repair neither sizes them nor buffers
their ties.

The two flops of a group are scan flops with their data, scan data and scan enable tied low
and their reset tied high. Each is clocked from the start, by the ``clk`` unit gate of the
gated registers nearest to its group (for example the Chien array's unit gate inside the
array), so the tree builder has already built it into a leaf. It then costs nothing while that
unit is idle, and a change that uses it adds no tree cell. Only ``clk`` gates serve, so every
spare flop is in the domain of the core chains. The flops stay off the scan chains until used,
so the chains keep release 2.0's lengths.

A change that uses spares clears the don't-touch flag of each used cell and of its tie net,
cuts each used input from the tie net and joins it to the new signal, connects the output, and
sets the flags again, in metal only. The other pins on that tie keep it, and a net that takes a
spare input must have fewer than 8 loads before it, or it first gets the group's buffer. A used
flop keeps its clock when the new register belongs to the same unit. If it needs another gate's
clock, its clock pin is moved to a leaf net of that gate which has fewer than 8 sinks. The tree
builder fills leaves to 8 where it can, so such a leaf may be 100 um or more away, and the
change then has to be timed for the extra skew. If the new register needs a reset, its reset
pin is moved from the tie to the core reset net (``rst_n`` through its synchronizer), never to
the fabric reset. A used flop must also join a scan chain of ``clk`` in the same change, or the
block would no longer be full scan: the chain is opened between two neighbouring flops
(previous flop's Q to its scan data, its Q to the next flop's scan data, its scan enable to
``scan_en``). That is metal only as well. It lengthens one chain by one, and the scan shift
check must then read the new order.

The outline stays release 2.0's. Its starting utilization of 46 % was fixed at the RTL freeze
from the synthesized netlist, without spares or decap, and both go into the free area that the
placement density leaves (the core is 3,153,093 um2, with 605,175 um2 of SRAMs).

Decap
~~~~~

The decap cells are ``sg13g2_decap_8`` and ``sg13g2_decap_4``. Their capacitance is not in the
kit's Liberty files, so we estimate it from their drawn thin-oxide area (2.84 and 1.42 um2) at
about 13 fF/um2: 37 fF and 18 fF, which are estimates. At 25.7 mW busy (release 2.0's own
check) the cells draw about 178 pC each cycle (P / Vf at 1.2 V and 120 MHz). No figure of the
specification bounds the dynamic drop, and the decap does not pretend to carry a cycle's
charge: holding a 5 % droop over a whole cycle would take about 3.5 nF, a fifth of the core.
We insert 200 pF, about 5,400 ``decap_8`` or 69,000 um2 (2.2 % of the core), as a supplement to
the capacitance of the idle cells and the grid, where the static drop is largest, and within
the room that the placement leaves. The flow stops if it inserts less than 95 % of that.

The cells are inserted after global routing and ahead of detailed routing, in free sites,
where the static drop of ``VDD`` is largest (``insert_decap`` guided by ``analyze_power_grid``),
and joined to the rails. They keep out of the SRAM halos, which are placement blockages. The
SRAMs' own supplies are not decoupled by them. Release 1.0's flow leaves decap out of its fill,
because placed after detailed routing the cells break rule M1.b. Placed before it, the router
sees them like any other cell. If a DRC rule still fails, the decap is left out and the run and rule are given
here.

Scan enable in capture
~~~~~~~~~~~~~~~~~~~~~~

In every scan pattern ``scan_en`` falls after the last shift edge and before the capture edge,
and rises after the capture edge and before the next shift edge. At those moments the paths
from the pin to the scan enable of every chained flop and to the test enable of every clock
gate are live, on both tester clocks, so release 2.1 times them in ``capture``. There
``scan_en`` is left free with an input delay of 0 to 3.8 ns, the channel budget, against the
mean arrival of ``clk`` and, added, against that of ``hclk``. The flops and gates of each domain
then check it against their own clock, for setup at the slow corner and hold at the fast corner
with the 5 % derate.

A launch against one clock that ends in the other domain is no path that the tester makes, but
the timer takes it for a crossing. At the 8.333 ns bound that ``shift`` keeps, ``scan_en``'s
budget and the 2.6 ns of the ``clk`` tree to the reference register leave that pair 0.3 ns,
which would be the block's worst setup. So ``capture`` bounds crossings to one tester period,
40 ns, the period of the faster clock as in ``func``, and ``func`` and ``shift`` still hold the
handshakes to 8.333 ns.

The timing ECO reads ``capture`` in this form, and the Liberty views keep ``scan_en``'s setup
and hold arcs against both clocks, so that the chip can close its ``scan_en`` net to the pin.
The chip holds ``scan_en`` at 0 by case analysis in its functional mode, which turns the arcs
off. ``test_mode`` stays held in every mode, since it changes only while both resets are low.

Placement along the data flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The data of each channel enters at the north pins, is written into its SRAM by its buffer while
its syndrome unit checks it, and its syndromes go to the solver, the solver's locators to the
Chien array, the array's results to the correction unit, which fixes the words in the SRAMs, and
the release unit reads them out to the south pins. Release 2.1 fences the syndrome units, the
Chien array and the correction unit into that order for global placement. Each fence holds a
unit's registers and every gate whose loads all lie in the unit and which reads no register
outside it. Logic shared between units stays free, in the channels between the fences. The
fences are removed before repair and legalization.

::

                        north: ch0..ch3 pins, solver in the gap
    +---------------------------------------------------------------------+
    | [ SRAM ch0 ] buffer 0 read rows    solver   buffer 1 read rows [ SRAM ] |
    | syndrome 0 |                    solver                 | syndrome 1   |
    | syndrome 2 |  clock gate hub, then the Chien array     | syndrome 3   |
    | registers  |                  Chien array              | buffer 3     |
    |            |                  correction               |  logic       |
    | [ SRAM ch2 ] buffer 2 read rows    release  buffer 3 read rows [ SRAM ] |
    +---------------------------------------------------------------------+
                        south: rel_* and sts_* pins, release in the gap

.. list-table:: Fences for global placement (die coordinates in um)
   :header-rows: 1

   * - Unit
     - Box
     - Density of its cells
   * - syndrome 0 and 1
     - x 9.6 to 479.9 and 1,563.9 to 2,034.2, y 960 to 1,261.6
     - 44 %
   * - syndrome 2 and 3
     - x 9.6 to 459.9 and 1,583.9 to 2,034.2, y 600 to 940
     - 40 %
   * - Chien array
     - x 481.9 to 1,561.9, y 355 to 900
     - 27 %
   * - correction
     - x 621.9 to 1,421.9, y 254 to 345
     - 47 %

The solver is not fenced. All four syndrome units and the array pull it into the middle of the
north half, under the channel pins and into the north gap, above the clock gate hub. Its two
locator queues, which only the array reads, place beside the array's east side in the
south-east corner, where the fences leave room (514 of their 540 flops in the hand-off layout),
so the solver's 255-bit write into them crosses about 0.8 mm. With fences
of their own, the solver and a correction unit spread over the whole width of the south band
left global routing a few tracks over its reserve at their edges, and the array at 28 to 31 %
left it over the reserve at its centre (``runs/spares-floorplan.rst``). The array's fence is
therefore sized for 27 %, in a band of 545 um between the correction unit and the hub, and the
side fences of syndrome units 2 and 3 leave it 22 um channels.

The register bank and crossings, the release unit and the buffers' other logic are not fenced.
The west pins (y 696 to 877 um) lie beside the syndrome 2 fence, so the register bank places
below it in the south-west, 200 to 300 um from the AHB-Lite pins, which their 7.5 ns input and
6.7 ns output budgets allow. The release unit places in the south gap and the buffers' logic at
their SRAMs.

Registers at their pins
~~~~~~~~~~~~~~~~~~~~~~~

Each register that an SRAM output reads, through buffers at most (the 64 read data registers
of each buffer), is placed beside its pin just beyond the halo, in four rows, before global
placement and held there through it. After it they are legalized with the rest. A read then has
the SRAM's clock-to-output time and a few tens of microns of wire, which gave +1.70 ns at the
slow corner in release 1.0, and the read register sends its word on to the correction and
release units in the next cycle. The write side (data, address and enables) is left to the
placer, because holding it in the same rows filled them to three quarters and left global
routing over its reserve along the south SRAMs. The 76 registers that drive the ``rel_*`` and
``sts_*`` outputs are placed the same way in ten rows along the south pins, so each output
leaves its register within about 50 um of its pin, on the edge with the tightest output budget.

Timing-driven global placement strings chains of buffers along the reset network to registers
held at the die's edges (78 in a row from the reset bypass to the release outputs in one trial,
8 ns of recovery path). Those buffers are removed after global placement, and repair builds the
network's buffer tree again.

The main buses then have these lengths, from the centre of one end to the centre of the other,
with the solver taken at (1,022, 1,150) um. They are planned figures; ``runs/`` gives the
measured ones.

.. list-table:: Main buses (planned, um)
   :header-rows: 1

   * - Bus
     - Bits
     - Channels 0 and 1
     - Channels 2 and 3
   * - channel pins to syndrome unit
     - 8 data, 3 control
     - 1,240
     - 1,590
   * - syndrome unit to its SRAM's pins
     - 64 data, 9 address, 1 valid
     - 420
     - 740
   * - syndrome unit to solver
     - 60
     - 820
     - 1,170
   * - solver to Chien array
     - 255 (locator) and control
     - 520
     - 520
   * - read registers to correction
     - 64
     - 1,650
     - 670
   * - read registers to release
     - 64
     - 1,830
     - 750
   * - release to south pins
     - 87
     - under 50
     - under 50

The longest buses are the 8-bit streams from the pins to the syndrome units of channels 2 and
3, which have a cycle less the 3.8 ns port budget, and the read words of the north SRAMs, which
have a whole cycle from register to register.

Clock gates and idle power
~~~~~~~~~~~~~~~~~~~~~~~~~~

The 95 gates of ``clk`` sit at one hub between the Chien array and the solver, at the core's x
centre and y = 915 um, in 24 columns of slots 15.36 um apart and four rows. The columns are
filled from the west, with each buffer's gates on the side of its SRAM, because their enables
come from the SRAM's corner, and the other gates in the middle. The three gates of ``hclk`` sit
at the centre of their loads beside the register bank. The free part of the clock
tree is then one trunk from the ``clk`` pin on the west edge to the hub, about 1.2 mm, and the
hub's fan-out to 95 gates in leaves of at most 8. Every gated branch runs from the hub to its
registers and is stopped while its unit is idle.

Each gate's enable, its unit's busy flop and its wake term, must reach the hub. The gates are
held at their slots from the first global placement on. The hub is 680 um from the channel
pins, within about 600 um of the solver and the Chien array, within about 900 um of the
correction and release units, and about 1.1 mm from the register bank, whose channel enables
wake the syndrome units, so a wake term that runs straight from its source to the hub needs no
more than about 1.2 mm. A gate near the root is clocked about 1 ns ahead of its registers. A
wake term that starts at a channel port has 8.33 ns less the 3.8 ns port budget, the
uncertainty, that 1 ns and the gate's setup, about 3 ns, against about 1 ns for 1.2 mm of
buffered wire at the slow corner. One that starts at a register has about 6 ns.

A wake term's logic also reads its unit's own flops: a syndrome unit's byte transfer and ready
logic read its byte counter and ready flop, and a buffer's request logic its state. Left free,
that logic places in its unit, and the term runs from its source out to the unit and back to
the hub. So the wake logic places at the hub:

- Every gate on a path from a start outside the unit (a port, or another unit's flop or macro)
  to a ``clk`` gate's enable is found by query and held, through the first global placement, in
  a block of rows just north of its gate's hub column. A cone ends at flops, latches, clock
  gates, macros and the input ports' buffers, which stay at their pins. In build 35, 13 gates
  have such logic (the unit gates and the Chien array's stage gate, 185 gates of logic), and
  the data gates have none.
- After global placement the query runs again, and logic that timing-driven placement has
  rewired into a wake term joins the block.
- Each net between the wake logic and other cells is split at its driver before repair. Where
  the wake logic drives it, a buffer beside the driver takes the other loads. Where another
  cell drives it, two buffers beside the driver take the wake logic's loads and the other
  loads apart. The net at the driver is then held as it is, so that repair can size those
  buffers but not build one tree for both sides, which hangs the wake logic at the far end. A
  net with a port is split but not held, and a port that drives wake logic without a buffer
  stops the flow.

The unit's own inputs to the wake logic come from its flops and have most of a cycle. A
channel's ``tvalid`` and ``tlast`` now reach their syndrome unit's counters by way of the hub,
so that bus runs longer than the planned figure above. The worst of those paths in the hand-off
layout, from ``ch2_tvalid`` to the unit's byte counter, spans 1,492 um of wire and keeps
+1.148 ns at the slow corner (``runs/paths-spares.rst``).

Release 2.0 had its gates at the centre of their loads, with 338 tree cells ahead of them, and
idle power at 12.85 % of busy. Release 1.x had them in a cluster at the ``clk`` port, with 65
tree cells ahead of them, and 9.74 % of a smaller busy figure (1.55 of 15.94 mW). The hub aims
at about 100 tree cells ahead of the gates and idle power of 8 % of busy or less.

The hand-off layout (``runs/spares-floorplan.rst``, build 35) holds 5,680 decap cells, 200.0 pF
by the estimate, with DRC clean, 236 gates of wake logic beside the hub and 115 tree cells ahead
of the ``clk`` gates. Its idle power is 5.99 % of busy by ``make idle-power`` (1.543 of
25.766 mW) and 6.00 % by the sign-off's power check over the idle window (1.511 of 25.175 mW),
within the aim of 8 %. Every channel's longest wake path is 981 to 1,063 um of wire, and the
timed wake paths from the channel pins span 837 to 891 um with +1.007 ns at the slow corner,
the block's worst setup slack (``runs/spares-measures.rst``, ``runs/paths-spares.rst``). The
first hand-off layout (build 27), without the wake logic at the hub, had wake paths of 1.58 to
3.01 mm and +0.800 ns.
