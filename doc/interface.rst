bsync interface
===============

``bsync`` takes complex samples from the decimator on an AXI4-Stream slave, finds the
sync pattern of each capture and sends the burst's decisions to the decoder on an
AXI4-Stream master. A register ring on its own clock configures it, and a TAP runs the
memory BIST. This note gives everything that can be seen at the ports and registers.

Ports
-----

Every reset is active low and asserts asynchronously. Each is released inside the block
through a synchronizer of its own clock domain.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``core_clk``
     - in
     - 1
     - 
     - south
     - core clock, 135.1 MHz (7.40 ns) from release 3.0, enters at the southwest corner
   * - ``core_rst_n``
     - in
     - 1
     - async
     - south
     - core reset
   * - ``s_axis_tdata``
     - in
     - 16
     - core_clk
     - west
     - sample, I in bits 7:0 and Q in bits 15:8, both two's complement
   * - ``s_axis_tvalid``
     - in
     - 1
     - core_clk
     - west
     - sample valid
   * - ``s_axis_tlast``
     - in
     - 1
     - core_clk
     - west
     - last sample of a capture
   * - ``s_axis_tready``
     - out
     - 1
     - core_clk
     - west
     - sample accepted
   * - ``m_axis_tdata``
     - out
     - 32
     - core_clk
     - east
     - output word
   * - ``m_axis_tvalid``
     - out
     - 1
     - core_clk
     - east
     - output word valid
   * - ``m_axis_tlast``
     - out
     - 1
     - core_clk
     - east
     - last word of a burst packet
   * - ``m_axis_tuser``
     - out
     - 1
     - core_clk
     - east
     - header word, first of a packet
   * - ``m_axis_tready``
     - in
     - 1
     - core_clk
     - east
     - decoder accepts the word
   * - ``ring_clk``
     - in
     - 1
     - 
     - west
     - ring clock, 25 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - west
     - ring reset
   * - ``ring_in_data``
     - in
     - 8
     - ring_clk
     - west
     - ring byte from the previous node
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - west
     - ring byte valid
   * - ``ring_out_data``
     - out
     - 8
     - ring_clk
     - west
     - ring byte to the next node
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - west
     - ring byte valid
   * - ``test_clk``
     - in
     - 1
     - 
     - south
     - TAP clock and scan shift clock, 20 MHz
   * - ``tap_trst_n``
     - in
     - 1
     - async
     - south
     - TAP reset
   * - ``tap_tms``
     - in
     - 1
     - test_clk
     - south
     - TAP mode select
   * - ``tap_tdi``
     - in
     - 1
     - test_clk
     - south
     - TAP data in
   * - ``tap_tdo``
     - out
     - 1
     - test_clk
     - south
     - TAP data out, changes on the falling edge of ``test_clk``
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - scan test mode
   * - ``scan_en``
     - in
     - 1
     - static
     - south
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - test_clk
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - test_clk
     - south
     - scan chain outputs, low in the RTL and driven once the chains are stitched

Port timing is budgeted against the mean clock arrival at the port registers: 3.4 ns of
the core period outside the block on the sample input, 4.3 ns on the output, 18 ns of the
40 ns ring period and 20 ns of the 50 ns test clock period on the TAP and scan ports.
``m_axis_tready`` drives only the output register's load enable and the skid buffer's
select.

Sample input
------------

A capture is every sample from the first after a ``s_axis_tlast`` (or after reset) up to
and including the next sample with ``s_axis_tlast`` high. Samples are numbered from 0 in
each capture. The decimator sends at most one sample every four cycles. Slower rates and
pauses are legal.

- ``s_axis_tready`` is high while a capture is open, so an open capture never stalls.
- At the first sample of a capture, ``s_axis_tready`` stays low until the half of the
  sample buffer that the capture will use is free, capture enable (``CONTROL[0]``) is set
  and no MBIST start is pending. Captures use half A and half B in turn.
- Samples 0 to 4095 are stored. A capture whose sample 4095 arrives without
  ``s_axis_tlast`` is ended there and flagged as overflowed. Its later samples are accepted
  and dropped up to ``s_axis_tlast``.
- ``s_axis_tready`` is low while the core is in reset and in the cycle after the release.
- From release 1.2, every cycle in which ``s_axis_tvalid`` is high and ``s_axis_tready`` is
  low sets the input held flag (``STATUS[4]``), because a held sample is lost upstream. The
  flag stays set until the host clears it (section Input held flag).

Output stream
-------------

Every capture gives one packet, in capture order. A packet opens with a header word
(``m_axis_tuser`` high). For a detected burst the header is followed by the decision words
and a trailer word with ``m_axis_tlast`` high. A capture with no detection gives its header
alone, with ``m_axis_tlast`` high.

Header word

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 0
     - detected
   * - 1
     - overflow, in a header without detection only (0 in a detected header)
   * - 3:2
     - hypothesis of the best candidate (bit 2 sample phase, bit 3 index phase)
   * - 12:4
     - position of the best candidate, 0 to 511
   * - 15:13
     - 0
   * - 23:16
     - sequence number of the capture, counted from 0 after reset and wrapping at 256
   * - 31:24
     - 0

A header without detection carries the hypothesis and position of the best candidate. A
capture with no valid position (fewer than 128 samples) reports position 0 and
hypothesis 0.

Decision word: the payload symbols, 16 to a word, the earliest in bits 1:0. Symbol i of the
word is in bits 2i+1:2i, coded as (a + 3) / 2 for the symbol value a of -3, -1, +1 or +3.
Unused symbols of the last word are 0.

Trailer word

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - final timing offset d, two's complement, in 1/256 of a sample
   * - 8
     - overflow
   * - 19:9
     - payload symbol count
   * - 31:20
     - 0

The detected header leaves the block as soon as the search has released its result. The
overflow flag of a detected burst is in its trailer, because the capture may still be
arriving when the header is sent. A header without detection is held until its capture has
ended, so that it can carry the flag.

A core reset clears ``m_axis_tvalid`` at once and can cut a packet short without
``m_axis_tlast``. A word with ``m_axis_tuser`` high always opens a new packet.

Register ring
-------------

The ring carries bytes on ``ring_clk``. A packet is seven consecutive bytes with
``ring_in_valid`` high, and packets are separated by at least one cycle with
``ring_in_valid`` low.

.. list-table::
   :header-rows: 1

   * - byte
     - request
     - response
   * - 0
     - hop count
     - 0
   * - 1
     - bit 0: write (1) or read (0), other bits 0
     - bit 7: 1 (response), bits 5:4 status, bit 0 the request's write bit
   * - 2
     - register address
     - register address
   * - 3 to 6
     - write data, least significant byte first (ignored in a read)
     - read data, least significant byte first (0 after a write or a failed read)

The node passes every byte on after two register stages, because it can tell a request
for itself from a response only at byte 1. A request whose hop count is not
zero is forwarded with the count decremented. A response is forwarded unchanged. A request
with a hop count of zero is taken by this node, which sends its response on
``ring_out_data`` once the register access is done.

.. list-table::
   :header-rows: 1

   * - status
     - meaning
   * - 0
     - done
   * - 1
     - refused, pattern set in use
   * - 2
     - no register at this address
   * - 3
     - not ready, core in reset

The host keeps one request in flight on the ring. The outcomes where it does not are
fixed as follows.

- A packet for this node that arrives while the node's previous access is open is dropped
  without a response.
- A packet for another node that arrives while this node's access is open is passed on after
  the two stages, and the response waits until the line is idle.
- A packet whose first byte comes while bytes 0 to 5 of a response are on ``ring_out_data``
  is dropped. From the cycle of the response's last byte on, a packet is taken.
- A packet of fewer than seven bytes is dropped by the node if it is for the node. Otherwise
  it is forwarded as any packet, with its length kept: a request (a one-byte packet counts as
  one) with its hop count decremented, a response unchanged.

Registers
---------

All registers are 32 bits wide and live on ``core_clk``. A core reset sets them to their
reset values. A ring reset leaves them as they are. A write to a read-only register is
ignored and answered with status 0. The pattern store is an SRAM, so a core reset leaves both
pattern sets as they were. Fields marked from release 1.2 read 0 in releases 1.0 and 1.1,
except where the table gives the older value.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 0x42535902
     - bits 31:8 block identifier 0x425359, bits 7:0 register-map revision: 0x01 in
       releases 1.0 and 1.1, 0x02 (the map with ``STATUS[4]`` input held) from release 1.2
       on. Release 1.2 called the field the layout revision, but every later layout keeps
       0x02, so the field identifies the register map and not the layout.
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x00000001
     - bit 0 capture enable, bit 1 pattern set for the next search
   * - 0x02
     - ``STATUS``
     - RO, bit 4 W1C
     - 
     - bit 0 active pattern set, bit 1 search running, bit 2 refinement running, bit 3
       MBIST active (from the run request, the wait for an idle datapath included, until the
       test ends or is aborted), bit 4 input held (from release 1.2), bits 15:8 sequence
       number that the next capture to start will carry (a capture counts once its first
       sample is stored, so an open capture shows the number after its own), bits 23:16
       overflow count (saturating), bits 31:24 detection count (wrapping)
   * - 0x03
     - ``THRESHOLD``
     - RW
     - 0x00000028
     - bits 7:0 detection threshold T in units of 1/8
   * - 0x04
     - ``LOOP``
     - RW
     - 0x00000801
     - bits 3:0 proportional shift KP, bits 11:8 integral shift KI
   * - 0x05
     - ``PATTERN_INDEX``
     - RW
     - 0x00000000
     - bits 7:0 reference word index (bit 7 the set, bits 6:0 the word)
   * - 0x06
     - ``PATTERN_DATA``
     - RW
     - 
     - reference word at ``PATTERN_INDEX``

Unused bits read 0 and ignore writes. An access to any other address returns status 2 and
read data 0.

Each accepted ``PATTERN_DATA`` access increments ``PATTERN_INDEX`` (modulo 256). A write to
``PATTERN_DATA`` is refused with status 1, and the index is left, while a search is running
on the set that the index selects. Reads are always served. ``CONTROL[1]`` is sampled at the
start of every search, which makes it the active set, so the sets are swapped only between
searches. ``CONTROL``, ``THRESHOLD`` and ``LOOP`` are sampled at the start of each search
and held for that capture's search and refinement.

Input held flag
~~~~~~~~~~~~~~~

``STATUS[4]`` is set at every ``core_clk`` edge at which ``s_axis_tvalid`` is high and
``s_axis_tready`` is low. A ring write to ``STATUS`` with bit 4 set clears it. The write is
answered with status 0, and bits 3:0 and 31:5 still ignore writes. A read, a write with bit 4
clear and a write to any other address leave the flag as it is. A core reset clears the flag,
and a ring reset and the end of an MBIST leave it.

The flag takes holds from the first edge after the core's reset synchronizer releases, as
every core register does. The synchronizer releases at the second ``core_clk`` edge that
samples ``core_rst_n`` high, so the flag's first edge is the third. ``s_axis_tready`` is still
low at that edge, because the input's ready register takes its first value there. A sample
that is offered across the release therefore always sets the flag. A host that wants a clean
flag after a core reset offers no sample until ``s_axis_tready`` has risen.

Reference words
~~~~~~~~~~~~~~~

Each set holds 128 words. Word w of a set holds hypothesis w / 32 (bits 6:5 of w) and
reference samples 4 (w mod 32) to 4 (w mod 32) + 3. Sample 4 (w mod 32) + b is in byte b,
with I in bits 3:0 and Q in bits 7:4 of the byte, both two's complement.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - two ring accesses to one register
     - cannot meet, since the node serves one access at a time
   * - ring write to ``CONTROL`` during a search
     - the running search and its refinement keep the values sampled at their start
   * - pattern write to the set in use
     - refused with status 1, the store and index unchanged
   * - pattern write to the other set during a search
     - takes a cycle in which the search does not read the store, and the search is
       unchanged
   * - pattern write and a search start in one cycle
     - the search starts first, so a write to the set it selects is refused
   * - input write and a search or refinement read on one bank
     - the write goes first and the read a cycle later, with no effect on results
   * - refinement read of a sample not yet written
     - the refinement waits until the input has written it
   * - MBIST start during traffic
     - the open capture is completed, new captures are held, and MBIST starts once the
       search, the refinement and the output queue are idle
   * - MBIST and pattern contents
     - MBIST overwrites every macro, so the host reloads both pattern sets after it
   * - core reset during a ring access
     - the access is either finished before the reset and answered as usual, or dropped and
       answered with status 3, as is every request until the node has seen the core out of
       reset. Nothing is executed after the reset. A write answered with status 3 can have
       been executed before the reset, so its register is back at its reset value, but a
       ``PATTERN_DATA`` word stays in the store
   * - ring reset during a ring access
     - the node is idle after the reset, and the core side finishes or drops the captured
       access whole, with no register written in part
   * - TAP reset during MBIST
     - the test is aborted, the macros return to functional use and the datapath is reset
   * - core reset during output
     - the packet is cut, and the next word with ``m_axis_tuser`` high opens a new packet
   * - input hold and a clearing ``STATUS`` write in one cycle
     - the hold wins and the flag stays set, so no hold goes unrecorded (from release 1.2)
   * - input hold in the first cycle after a core reset's release
     - the hold counts, and since ``s_axis_tready`` is low in that cycle an offered sample
       sets the flag (from release 1.2)
   * - ring reset with the input held flag set
     - the flag is kept (from release 1.2)
   * - input hold and a ``STATUS`` read in one cycle
     - the read returns the flag as it was before that cycle, and the next read shows the
       hold (from release 1.2)
   * - ring reset during a clearing ``STATUS`` write
     - the write is finished or dropped whole, as any register write, so the flag is either
       cleared or left as it was (from release 1.2)
   * - MBIST start or run with samples offered
     - new captures are held, so offered samples set the flag; the end or abort of the MBIST
       leaves it (from release 1.2)

After a ring reset the node takes a packet only after ``ring_in_valid`` has been low at one of
its own edges, and only edges after the release count. The first is the third ``ring_clk``
edge that samples ``ring_rst_n`` high, so the first byte of a packet is taken at the fourth
edge at the earliest.

Test access port
----------------

The TAP follows IEEE 1149.1 on ``test_clk`` with a 4-bit instruction register. Capture-IR
loads 0001, and Test-Logic-Reset selects ``IDCODE``. Outside the Shift states TDO is held low.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - ``IDCODE``
     - 0001
     - 32 bits, 0x1B5C1001
   * - ``MBIST``
     - 1000
     - 13 bits, below
   * - ``BYPASS``
     - 1111, and every unused code
     - 1 bit

The ``MBIST`` register captures the status and updates the request.

.. list-table::
   :header-rows: 1

   * - bit
     - Capture-DR
     - Update-DR
   * - 0
     - run request as held
     - run request
   * - 1
     - done
     - ignored
   * - 12:2
     - fail flag of each macro, in the order below
     - ignored

A rising run request starts the test and a falling one before ``done`` aborts it. ``done``
stays high until the request is cleared or a core reset. The fail flags hold their values
until the next start. The macro order is bank 0 to bank 7 of the sample buffer (bits 2 to 9), the
reference store (bit 10) and output queues 0 and 1 (bits 11 and 12).

After ``tap_trst_n`` rises the host holds ``tap_tms`` high for two ``test_clk`` edges.

Memory BIST
-----------

The MBIST runs March C- with a solid background on every macro: write 0 up, read 0 and
write 1 up, read 1 and write 0 up, read 0 and write 1 down, read 1 and write 0 down, read 0.
It tests one sample-buffer bank at a time, bank 0 with the reference store, bank 1 with
output queue 0, bank 2 with output queue 1, and banks 3 to 7 alone. A macro's fail flag is
set by any read that differs from the expected word.
