Register ring node
==================

The ring node is the block's only control port. Firmware sends packets around
the SoC's daisy-chained register ring, and our node answers those that carry
its node id and forwards the rest. The node keeps a shadow copy of every
setting in the ring domain and carries each write into the domain that uses it
through a small link per fast domain. The same links bring the status counters
back. ``ring_top`` holds about 850 flops:

.. list-table::
   :header-rows: 1

   * - module
     - domain
     - contents
   * - ``ring_node``
     - ring
     - port registers, packet position, answer and forward path
   * - ``regs``
     - ring
     - shadows, register map and read-back, status copies
   * - ``cfg_tx`` (two)
     - ring
     - queue of entries to send, transfer register, ring side of the link
   * - ``cfg_rx_dsp``, ``cfg_rx_fec``
     - dsp, fec
     - settings registers and strobes of that domain
   * - ``cfg_link_rx`` (two)
     - dsp, fec
     - local clear, receiver side of the link, ``dsp_open`` and ``fec_open``
   * - ``status_tx`` (two)
     - dsp, fec
     - saturating 16-bit counters and their held snapshot

Packets
-------

A packet is six bytes with ``ring_in_valid`` high on each, followed by at
least one idle cycle:

.. list-table::
   :header-rows: 1

   * - byte
     - contents
   * - 0
     - node id, 0x01 for this block
   * - 1
     - command: bit 7 W (1 write, 0 read), bit 6 D (answered), bit 5 E
       (error), bits 4 to 0 register address
   * - 2 to 5
     - data, most significant byte first

Every byte leaves on ``ring_out_valid`` and ``ring_out_data`` two ring cycles
after it enters, so a packet keeps its length and spacing. The node changes a
packet only when byte 0 equals its id and D is clear on arrival:

- Byte 1 leaves with D set, and with E set when the address is not mapped or a
  write addresses a read-only register.
- On a read, bytes 2 to 5 leave carrying the register value, sampled when byte
  1 arrives. Reads have no side effects.
- On a write, bytes 2 to 5 are forwarded unchanged. The write takes effect in
  the idle cycle after byte 5, and only when valid fell exactly there.

A packet whose valid falls before byte 5 is forwarded as far as it came and is
dropped by every node, so a short write changes nothing. A packet longer than
six bytes is forwarded whole, with D set and with the value on a read, but it
never writes. A packet that arrives with D set is forwarded unchanged. Idle output
bytes are zero.

Register map
------------

Addresses are register numbers in the command byte. Unlisted addresses read
zero, ignore writes and set E. Fields not listed read zero.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
     - reset
   * - 0x00
     - ID
     - RO
     - [31:0] block identifier
     - 0x0BB5_0002 (0x0BB5_0001 up to release 1.4)
   * - 0x01
     - CTRL
     - RW
     - [0] dsp_enable, [1] fec_enable, [2] auto_decode
     - 0
   * - 0x02
     - NCO_FREQ
     - RW
     - [31:0] phase step a sample, 2^32 a turn
     - 0
   * - 0x03
     - SYM_OFFSET
     - RW
     - [11:0] symbol start offset in samples
     - 0
   * - 0x04
     - FRAME_ALIGN
     - RW
     - [8:0] row given to the next symbol; every write gives one
       ``cfg_frame_align_stb``
     - 0
   * - 0x05
     - SOFT
     - RW
     - [3:0] soft_shift, [5:4] smooth
     - 0
   * - 0x06
     - FEC_MODE
     - RW, [11:8] RO
     - [5:0] punct, [11:8] service mode (1 = MP1, the only mode)
     - 0x0000_011F
   * - 0x07
     - DRAM_BASE
     - RW
     - [31:0] byte address of slot 0
     - 0
   * - 0x08
     - SLOT_STRIDE
     - RW
     - [31:0] bytes from one slot to the next
     - 0
   * - 0x09
     - SLOTS
     - RW
     - [2:0] num_slots, [5:4] div_delay
     - 0
   * - 0x0A
     - DEC_CMD
     - RW, [31] W1
     - [2:0] slot_a, [6:4] slot_b, [8] use_b, [31] start (reads 0)
     - 0
   * - 0x0B
     - STATUS
     - RO
     - [0] dsp_open, [1] fec_open, [2] dec_busy
     - 0
   * - 0x10
     - SYM_DROPPED
     - RO
     - [15:0] symbols dropped for want of a buffer
     - 0
   * - 0x11
     - FIFO_OVERFLOW
     - RO
     - [15:0] soft-bit FIFO overflow events
     - 0
   * - 0x12
     - FRAMES_WRITTEN
     - RO
     - [15:0] frames stored in DRAM
     - 0
   * - 0x13
     - FRAMES_DECODED
     - RO
     - [15:0] frames decoded
     - 0
   * - 0x14
     - FRAMES_DROPPED
     - RO
     - [15:0] frames dropped for want of a slot
     - 0
   * - 0x15
     - AXI_ERRORS
     - RO
     - [15:0] BRESP or RRESP not OKAY
     - 0
   * - 0x16
     - LAST_DECODE_CYCLES
     - RO
     - [31:0] clk_fec cycles of the last decode
     - 0
   * - 0x17
     - FAILED_SLOTS
     - RO
     - [6:0] slots marked by a failed write response
     - 0

Bit k of punct keeps output k mod 3 (g0, g1, g2) of trellis step k div 3 of
each pair of steps. The default 0b011111 keeps all three outputs of the first
step and g0 and g1 of the second, five of six bits, which is the rate 2/5 of
MP1.

The counters saturate at 0xFFFF and are cleared only by the reset of the
domain that counts them. STATUS dec_busy and the counters are copies, at most
a few ring cycles old, of values held in their own domain.

Settings links
--------------

Each fast domain has one link. The ring side keeps one pending bit per entry
(five for dsp: CTRL, NCO_FREQ, SYM_OFFSET, FRAME_ALIGN, SOFT; six for fec:
CTRL, FEC_MODE, DRAM_BASE, SLOT_STRIDE, SLOTS, DEC_CMD), sets it on every
write, and sends the lowest pending entry next. A transfer loads a 36-bit
transfer register (entry index, 32-bit value in register layout, command bit),
toggles the request, and waits for the acknowledge toggle. The transfer
register holds still until the next request, so the receiver, which sees the
request through ``sync_2ff``, always samples a stable word. The receiver
loads only the register that the index names, so no write ever applies
another register's default. When nothing is pending the link sends an empty
round, so the link runs continuously and every capture also takes a snapshot
of the domain's counters, which the ring copies when the acknowledge returns.

A round takes four ring cycles plus about four fast cycles. A write is in
effect within six ring cycles of the idle cycle that completes its packet,
because at most one round is ahead of it (180 ns measured in the unit test).

FRAME_ALIGN writes and DEC_CMD writes with start set also mark a command. The
command bit travels with the entry only once the domain is open, and the
receiver then pulses ``cfg_frame_align_stb`` or ``cfg_dec_cmd_stb`` in the
same cycle as the new field values appear. A reload never strobes. A marked
command is kept through a reset of its fast domain and cleared only by a ring
reset or by sending it, so commands written while the domain is closed merge
into one, delivered with the latest field values after ``*_open`` rises.

Link states
-----------

The link state decides when each side may clear its crossing flops. Each side
stops first and clears only after the other side has confirmed that it has
stopped, so neither side ever sees a toggle move that was not a request. Every
change is made on a clock edge of the side that owns the flop, with its own
reset's assertion synchronized too.

.. list-table::
   :header-rows: 1

   * - side
     - state
     - leaves when
   * - ring
     - up: sends rounds while the receiver is enabled
     - ring reset, or receiver ready falls
   * - ring
     - down: sends nothing, toggle kept
     - receiver enable seen low, then clean
   * - ring
     - clean: request toggle and acknowledge synchronizer held at zero
     - ring out of reset and receiver ready, then up
   * - fast
     - enabled: captures on each request
     - own reset, or ring side seen down
   * - fast
     - down: no captures, toggle kept
     - ring side seen down, then clean
   * - fast
     - clean: acknowledge toggle and request synchronizer held at zero,
       ready rises once its own reset has ended
     - ring side seen up, then enabled

The ring side also re-marks every entry pending whenever the link is not up. The reload after the link comes back therefore
sends every shadow, and then a marker that sets ``dsp_open`` or ``fec_open``.
``*_open`` falls as soon as the fast side leaves the enabled state.

Resets
------

Each domain's reset input is already synchronized on release. The node and
each receiver pass it through one more ``sync_2ff`` and use the result as a
synchronous clear, so outputs fall on a clock edge and running logic never
sees an asynchronous change. In test mode the reset inputs act directly.

.. list-table::
   :header-rows: 1

   * - reset alone
     - outcome
   * - ring (rst_n)
     - The node stops forwarding, so a packet in flight leaves short and is
       dropped downstream. Shadows return to their reset values and the status
       copies to zero. Both links go down, both ``*_open`` fall, and the fast
       domains keep their settings until the reload brings the reset values.
       The node passes nothing until both domains have reloaded (or are held
       in their own reset) and it has then sampled one idle input cycle. The
       cleared input register of the first cycle after the clear does not
       count, since the pin was not sampled there. Packets before that are
       dropped whole, including one that starts in the first cycles after the
       reset. The counters keep counting. The node opened 39
       ring cycles after release in the unit test.
   * - dsp (rst_dsp_n)
     - The dsp settings take their reset values and ``dsp_open`` falls on the
       clear's first edge, and the dsp counters clear. The ring keeps its
       shadows and answers packets throughout. After release the link reloads
       every dsp shadow, including writes made during the reset, and
       ``dsp_open`` rises after the last. A FRAME_ALIGN strobe already sent
       when the reset came is lost with it. The fec domain is untouched.
   * - fec (rst_fec_n)
     - The same for the fec settings, ``fec_open`` and the fec counters. The
       dsp domain is untouched.

Collisions
----------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - write while the target domain is in reset or reloads
     - The shadow takes the value and its entry is pending. The marker is
       sent only when no entry is pending, so the value is in effect before
       ``*_open`` rises. A strobe or decode start written then is delivered
       once, right after the marker, with ``*_open`` high and the latest
       field values.
   * - write while its own entry is being captured
     - The capture in flight takes the old value from the transfer register,
       and the new value follows in the next round. The last write wins.
   * - read of a register being written
     - Packets never overlap in the node, so a read after a write returns the
       new value. The fast domain applies it within the latency above.
   * - ring reset while a transfer is in flight
     - The receiver either completes that capture with the stable transfer
       word or never makes it, then the reload overwrites it with the reset
       value. No other register changes.
   * - fast reset while a transfer is in flight
     - The capture is lost with the rest of that domain's settings and the
       reload replaces it. A command in that round is lost too.
   * - two strobe writes faster than the link
     - Cannot happen at the specified clocks, because a round is shorter than
       a packet. Writes closer together would merge into one strobe.

Clock gating
------------

The ring node is idle between packets, the settings change only on a write
and the counters only on their events, so we put almost every register group
behind a clock gate of its own (``clock_gate``, test enable ``scan_en``). Each
group loads on every edge of its gated clock, so its enable is the OR of every
condition under which one of its registers may change. The shadows and the
fast-domain settings have one gate per register, opened by a write to (or a
capture of) that register alone, so no other register holds by a multiplexer.

.. list-table::
   :header-rows: 1

   * - group
     - flops
     - enable
   * - node header (``addressed``, ``execute_read``, ``execute_write``, ``address_q``)
     - 8
     - ring clear, or a passed byte 0 or 1
   * - node data shift (``shift``)
     - 32
     - a read's command byte, or a passed data byte
   * - node output (``out_valid_q``, ``out_data_q``)
     - 9
     - ring clear, a passed byte, or ``out_valid_q``
   * - shadows, one gate each (CTRL 3, NCO_FREQ 32, SYM_OFFSET 12,
       FRAME_ALIGN 9, SOFT 6, FEC_MODE 6, DRAM_BASE 32, SLOT_STRIDE 32,
       SLOTS 5, DEC_CMD 7)
     - 144
     - ring clear, or a write to that address
   * - status copies, dsp and fec
     - 32, 104
     - ring clear, or the round trip of that link (``status_load``)
   * - transfer registers (``xfer_index``, ``xfer_data``, ``xfer_cmd``),
       dsp and fec
     - 36, 36
     - the start of a round (``idle``)
   * - queues (``pending``, ``marker_done``, ``commands``), dsp and fec
     - 11, 13
     - ring clear, a round that carries an entry, the marker's return, a
       write or command for that link, or the link down while some entry is
       not pending or the marker is done
   * - dsp settings, one gate each (NCO_FREQ 32, SYM_OFFSET 12,
       FRAME_ALIGN 9, SOFT 6)
     - 59
     - local clear, or a capture of that index
   * - fec settings, one gate each (FEC_MODE 6, DRAM_BASE 32,
       SLOT_STRIDE 32, SLOTS 5, DEC_CMD 7)
     - 82
     - local clear, or a capture of that index
   * - counters, one gate each (two dsp, four fec)
     - 32, 64
     - local clear, or an increment below 0xFFFF
   * - snapshots, dsp and fec, and the fec held values (``held``)
     - 32, 64, 33
     - a capture

The 37 gates hold 784 of the 846 flops (92.7%), and the stand-alone
synthesis below counts the same. The longest enable path is a counter's test
for 0xFFFF, which is also what saturates the counter.

These 62 flops stay on the free clocks:

- the 26 synchronizer flops (the ring's reset, and three synchronizers for
  each side of each link);
- the port registers ``in_valid_q`` and ``in_data_q`` (9), which take the ring
  input pins in every cycle. Their only useful enable is ``ring_in_valid``
  itself, and an enable from an input pin would lose the gate's clock
  advance on the input budget;
- ``position`` and ``armed`` (4), which change in most cycles of a packet;
- the link states and toggles (``up``, ``hold``, ``xfer_req``, ``busy`` on the
  ring side, ``rx_enable``, ``clean``, ``rx_ready``, ``xfer_ack``, ``open`` on
  the fast side), 18 flops that change in every round;
- the one-bit and two-bit CTRL copies in the fast domains (3), for which a gate
  would cost more area than the multiplexers it removes and save no power;
- the two strobes, which load in every cycle so that they fall after one.

Some cases need care:

- The header registers are only read while byte 1 is in ``in_data_q``, so they
  load on bytes 0 and 1 and need not hold their values from byte 0 to byte 1.
  ``addressed`` is cleared at byte 1 and ``address_q`` takes byte 0's low
  bits before byte 1 replaces them. Neither is seen outside.
- The output registers are zero whenever ``out_valid_q`` is low, so they need
  the clock only while a byte passes and in the idle cycle after a packet.
  The ring clear is in their enable to take them out of the unknown state at
  power-up.
- A fast domain's settings and counters clear with its local clear, without
  a capture or an event in that cycle, and the reload after the reset reaches
  each setting through its own capture. Both are terms of every enable there.
- The status copies clear with the ring although no round trip brings a new
  snapshot, which matters when a fast domain is held in reset.
- The link keeps running without traffic, so the transfer registers, status
  copies, snapshots and held values open once a round of four ring cycles.
  On the fast side that is about one cycle in 19. All other groups stay shut.
- The enable of each fast-domain setting reads ``xfer_index`` of the ring
  domain through the capture qualifier, as the capture multiplexers of release
  1.0 did. The index is held still from the request until the next one.

Verification
------------

``model/ring.py`` is the bit-exact model of packets, register map and
settings. It writes the vectors that the unit test ``tests/unit/ring_tb.sv``
replays: every register read at reset and at the end, and 400 random packets
(writes, reads, foreign ids, answered packets, short and long packets,
unmapped and read-only addresses) with the settings in effect and the strobe
counts compared every 16 packets. The testbench adds directed cases at the
specified clock periods:

- back-to-back writes of one register, and a read right after them
- every counter, LAST_DECODE_CYCLES, STATUS and saturation at 0xFFFF
- a ring reset in mid-packet with a packet in the first cycle after release,
  checking that nothing was written or forwarded, that the NCO word changed
  exactly once (to its reset value), that the counters kept counting, and
  that the settings in effect equal those read back
- a long and a one-cycle dsp reset in mid-traffic, and a fec reset, with
  writes and commands during the reset and in the first cycle after it,
  checking reload, exactly one strobe, counters and that the other domain
  never moved
- a ring reset while the fec domain is held in reset
- twelve rounds of random resets of all three domains, short and long, among
  writes, each ending with every setting read back and compared with the one
  in effect

Throughout, a strobe while its domain is not open, an NCO word that was never
written, and non-zero idle output bytes are errors. ``scan_en`` is tied low.

For the clock gates the testbench adds:

- every setting of a fast domain at its default while that domain is held in
  reset, and every counter of that domain at zero after it, although no
  capture or event came (the clear term of each enable);
- a ring reset while the fec domain is held in reset, after which the fec
  status copy must read zero before the fec reset ends;
- a window of 400 ring cycles without traffic at the end, in which the node,
  shadow, queue, setting and counter gates (30) must not open, and the
  transfer, status copy, snapshot and held-value gates (7) must open at most
  once a round. Each of the latter opened 100 times.

The test passes in the four-state simulator and in Verilator. Its output
trace (every output in every cycle) is identical for release 1.0's RTL and
the gated RTL under release 1.0's testbench. It was seen to fail on a
corrupted vector file, on a receiver that captures SOFT on every index, and on
a link that does not reload after going down. ``make -f tools/ring.mk
unit-ring-fail-demo`` copies the RTL, drops one term of one enable and runs
the test, which must fail:

.. list-table::
   :header-rows: 1

   * - broken enable
     - seen to fail on
   * - counters without the local clear
     - unknown counter bytes in the first counter read of the vectors
   * - fec status copy without the ring clear
     - FRAMES_WRITTEN copy 3 after the ring reset in fec reset
   * - fec settings without the local clear
     - DRAM_BASE 0x40000000 while the fec domain is in reset
   * - queues without the link-down term
     - domains not open after a round of random resets

A stand-alone synthesis at the slow corner, with the three clocks and no port
budgets, gave 846 registers, 784 of them behind a gate, and 2,308 cells with
3.7 ns to spare at the clk_dsp period. The RTL of release 1.0 gave 3,599 cells
and 3.1 ns in the same run.

RTL simulation has no metastability, so the ordering argument of the link
states, not the test, is what rules out a capture of a word that is changing.
The crossings check of sign-off covers the structure.
