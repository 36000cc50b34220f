Interface specification
=======================

Boomslang-FRB receives fail events from four pin-electronics (PE) devices, rebuilds
the pattern context of each event from a replay of the flow program, and sends one
64-bit fail record per event to the capture memory controller. This document gives
everything that is visible at the chip's pins and at the configuration registers,
and the interface of the partition ``frb_partition``. Numbers are decimal unless
written as ``0x``. Bit fields are written most significant first.

Pins
----

Every signal pin goes through a pad of the kit's I/O library. Inputs use
``sg13g2_IOPadIn``. The capture link's outputs (``cap_clk``, ``cap_data`` and
``cap_valid``) use ``sg13g2_IOPadOut30mA``, which the link's timing window needs,
and the scan outputs use ``sg13g2_IOPadOut16mA``.

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 62

   * - Pin
     - Dir
     - Side
     - Function
   * - ``fclk_a`` .. ``fclk_d``
     - in
     - W, W, E, E
     - forwarded clock of receive port A to D, 100 MHz
   * - ``rx_x_data[7:0]``
     - in
     - as ``fclk_x``
     - receive lanes of port x, sampled on the rising edge of ``fclk_x``
   * - ``rx_x_frame``
     - in
     - as ``fclk_x``
     - frame lane of port x
   * - ``mclk``
     - in
     - N
     - capture memory clock, 100 MHz
   * - ``cap_clk``
     - out
     - N
     - forwarded capture clock, ``mclk`` inverted
   * - ``cap_data[15:0]``
     - out
     - N
     - capture link data
   * - ``cap_valid``
     - out
     - N
     - capture link beat valid
   * - ``core_clk``
     - in
     - S
     - core clock, 115 MHz in function, 25 MHz in scan shift
   * - ``rst_n``
     - in
     - S
     - chip reset, active low, asserted asynchronously
   * - ``test_mode``
     - in
     - S
     - 1 in scan test; every flop is then clocked from ``core_clk``
   * - ``scan_en``
     - in
     - S
     - scan shift enable
   * - ``scan_in[3:0]``
     - in
     - S
     - scan chain inputs
   * - ``scan_out[3:0]``
     - out
     - S
     - scan chain outputs

The supplies are ``VDD`` and ``VSS`` for the core and ``IOVDD`` and ``IOVSS`` for
the pad ring. ``test_mode`` must be 0 in normal operation. ``scan_en`` is ignored
while ``test_mode`` is 0.

Receive ports
-------------

Frames
~~~~~~

A frame is six beats of ``rx_x_data[7:0]``, one beat per rising edge of
``fclk_x``, most significant byte first. ``rx_x_frame`` is 1 on beat 0 and 0 on
beats 2 to 5. On beat 1 it gives the frame type.

.. list-table::
   :header-rows: 1

   * - ``rx_x_frame`` on beat 1
     - Frame
     - Payload, beats 0 to 5
   * - 0
     - fail event
     - ``cycle[31:0]``, then ``mask[15:0]``
   * - 1
     - configuration (port A only)
     - ``opcode[3:0]``, ``address[11:0]``, ``data[31:0]``

Bit ``i`` of the fail mask is 1 when pin ``i`` of the PE device failed in that
cycle. The chip numbers its pins 0 to 63, pin ``16 * port + i``, with ports A to D
numbered 0 to 3.

A fail event whose mask is zero is a time marker. It states that the port had no
fail up to and including its cycle. A marker advances the port's horizon and gives
no record.

A frame may follow the previous one directly, so a port carries at most one frame
every six ``fclk_x`` cycles. Idle beats have ``rx_x_frame`` at 0. A beat with
``rx_x_frame`` at 1 in the middle of a frame starts a new frame, and the frame that
it cut off is discarded without being counted.

Configuration frames on ports B to D are discarded and counted as dropped frames
of their port.

Rules for the PE devices
~~~~~~~~~~~~~~~~~~~~~~~~

- The events of one port are in strictly increasing cycle order, compared as
  serial numbers (see `Cycle numbers`_).
- At least one enabled port sends an event or a marker in every 2^30 tester
  cycles. Markers are otherwise optional.
- The largest difference in reporting latency between the PE devices, in tester
  cycles, is at most ``LAG``. The latency is counted to beat 0 of each frame at the
  pins.
- No event is sent between the chip reset and the first START. Such an event waits
  until its port is reset.

Event FIFO and drops
~~~~~~~~~~~~~~~~~~~~

Each port writes its events into a FIFO of 512 16-bit words, three words per event
(``cycle[31:16]``, ``cycle[15:0]``, ``mask``). The FIFO holds 170 events. A fail
event or marker that finds fewer than three free words is dropped whole, and the
port's dropped-frame counter is incremented.

The next record that the port produces after one or more drops carries the dropped
flag. A port whose first event after a drop is a marker therefore flags the record
of the following event. Drops that occur while the notice of an earlier drop is
still on its way to the core are merged into that notice, so one flag may stand for
several drop bursts. The counter gives the number.

The first event written after a drop is held back from the read side until the
read side has taken the drop notice, so that the event can never leave without its
flag.

Cycle numbers
-------------

Cycle numbers are 32 bits and wrap at 2^32. Two cycle numbers ``a`` and ``b`` are
compared as serial numbers: ``a`` is earlier than ``b`` when the 32-bit difference
``b - a``, taken as a signed number, is positive. Every comparison in the chip is
of this form, and is correct while the values compared lie less than 2^31 apart.
The held spans of a partition cover less than 2^31 cycles (see `Flow control`_).

Flow program
------------

The flow program is up to 512 instructions of 64 bits, held in the shadow
sequencer's program memory. The sequencer replays it in lockstep with the tester's
pattern sequencer and produces one span for every instruction that runs vectors.
It keeps a 32-bit cycle counter, cleared by START, and three stacks of eight
entries: loops, repeats and subroutine calls.

.. list-table:: Instruction word
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - opcode
   * - 59:40
     - vector address
   * - 39:16
     - count, 1 to 2^24 - 1
   * - 15:9
     - reserved, 0
   * - 8:0
     - target address

The address after 511 is 0.

.. list-table:: Opcodes
   :header-rows: 1
   :widths: 8 14 78

   * - Code
     - Name
     - Action
   * - 0
     - ``VEC``
     - Run ``count`` vectors from ``vector address`` upward, one per cycle. Gives a
       span of kind vectors.
   * - 1
     - ``RPT``
     - Run the vector at ``vector address`` ``count`` times. Gives a span of kind
       repeat.
   * - 2
     - ``SCAN``
     - Shift the scan vector at ``vector address`` for ``count`` cycles. Gives a
       span of kind scan.
   * - 3
     - ``LOOP``
     - Push a loop of ``count`` passes over the instructions that follow, up to
       the matching ``ENDLOOP``. The loop iteration starts at 0.
   * - 4
     - ``ENDLOOP``
     - If passes remain, increment the iteration and continue after the ``LOOP``.
       Otherwise pop the loop.
   * - 5
     - ``REPEAT``
     - As ``LOOP``, on the repeat stack. A repeat does not change the loop
       iteration that spans carry.
   * - 6
     - ``ENDREPEAT``
     - As ``ENDLOOP``, for the repeat stack.
   * - 7
     - ``CALL``
     - Push the next address and continue at ``target address``.
   * - 8
     - ``RET``
     - Pop the call stack and continue at the popped address.
   * - 9
     - ``JUMP``
     - Continue at ``target address``.
   * - 15
     - ``HALT``
     - Give a span of kind end and stop.

Opcodes 10 to 14 are executed as ``HALT`` and set the program error flag. A
``count`` of 0 is taken as 1. Only ``VEC``, ``RPT``, ``SCAN`` and ``HALT`` give
spans and advance the cycle counter, by ``count`` (``HALT`` by nothing). The loop
iteration carried by a span is that of the innermost open loop, modulo 1024, and 0
outside every loop. A push onto a full stack, or a pop from an empty one, stops the
sequencer with a span of kind end and sets the program error flag.

The sequencer takes two core cycles per instruction, so it produces at most one
span every two core cycles.

Spans
-----

.. list-table:: Span word on ``span_data[63:0]``
   :header-rows: 1

   * - Bits
     - Field
   * - 63:32
     - start cycle
   * - 31:12
     - vector address
   * - 11:2
     - loop iteration
   * - 1:0
     - kind: 0 vectors, 1 repeat, 2 scan, 3 end

Span ``i`` covers the cycles from its start cycle up to, but not including, the
start cycle of span ``i + 1``. A span of kind end covers every later cycle. The
context of cycle ``c`` in span ``s`` is, with ``offset = c - s.start``:

.. list-table::
   :header-rows: 1

   * - Kind
     - Vector address
     - Index
   * - vectors
     - ``s.vector_address + offset``, modulo 2^20
     - 0
   * - repeat
     - ``s.vector_address``
     - repeat index, ``offset`` modulo 1024
   * - scan
     - ``s.vector_address``
     - scan cell index, ``offset`` modulo 1024
   * - end
     - none: the event gets a no-context record
     -

In a scan span each failing pin is a scan chain output, so the pin numbers of the
record are the chain numbers.

Records
-------

A record is 64 bits. The capture link sends it as four beats, ``record[63:48]``
first.

.. list-table:: Fail record
   :header-rows: 1

   * - Bits
     - Field
   * - 63:62
     - kind: 0 pins, 1 mask, 2 status
   * - 61:60
     - port, 0 to 3 for A to D
   * - 59
     - no context
   * - 58
     - frames dropped before this event
   * - 57:42
     - pins or mask, below
   * - 41:40
     - span kind
   * - 39:20
     - vector address
   * - 19:10
     - loop iteration
   * - 9:0
     - repeat index or scan cell index, else 0

An event with one or two failing pins gives a record of kind pins. Bits 47:42 hold
the lower pin number, bits 53:48 the higher one, and bit 54 is 1 when there are two
pins. Bits 57:55 are 0, and with one pin bits 53:48 are 0. An event with three or
more failing pins gives a record of kind mask, with the fail mask in bits 57:42.

A record with the no-context flag has bits 41:8 = ``{2'b00, cycle[31:0]}`` and bits
7:0 at 0. An event gets no context when it is earlier than the oldest span that
its partition holds, when its span has been freed or overwritten, or when it falls
in a span of kind end.

.. list-table:: Status record
   :header-rows: 1

   * - Bits
     - Field
   * - 63:62
     - 2
   * - 61:58
     - 0
   * - 57:54
     - stream idle, ports D to A
   * - 53
     - running
   * - 52
     - program error
   * - 51
     - configuration error
   * - 50
     - link back-pressure (below)
   * - 49:48
     - 0
   * - 47:16
     - dropped-frame counters, 8 bits each, ports D to A
   * - 15:0
     - no-context counters, 4 bits each, ports D to A

Counters wrap. A port's stream is idle when its event FIFO is empty and its
partition holds no event. A record built and waiting for the arbiter is not an event
held. The counters are cleared by the chip reset only. The program error and
configuration error flags stay set until the chip reset. The status record is loaded
when the decoder takes the STATUS frame.

Link back-pressure is part of the design from release 1.1 on (release 1.0 sends 0 in
bit 50). The flag is set in every core cycle in which the arbiter has a record to
write, from any partition or the status request, and the record FIFO has no room.
Loading a status record copies the flag into bit 50 and clears it, so bit 50 reads 1
when back-pressure was seen since the previous status record was loaded, or since
the chip reset. Back-pressure in the cycle of the load sets the flag again for the
next status record. A STATUS request that arrives while the previous status record
still waits for the arbiter sends no record of its own and loads nothing. While the
capture link is in soft reset the record FIFO has no room, so a record that waits
then sets the flag. The chip reset clears the flag, and the soft resets leave it as
they leave the counters.

Capture link
------------

The link sends one record in four consecutive beats of ``cap_data[15:0]`` with
``cap_valid`` at 1 on all four. Records may follow each other directly, so the
link carries 25 M records per second at 100 MHz. Lanes and ``cap_valid`` switch
on the falling edge of ``cap_clk`` and are sampled by the controller on its rising
edge. Between records ``cap_valid`` is 0 and ``cap_data`` holds its last value.
The link has no flow control. Records wait in the record FIFO (512 records) and the
partitions wait when it is full, so a full record FIFO stops the retirement of
events and finally fills the event FIFOs.

Configuration
-------------

Configuration frames arrive on port A and pass through a four-entry FIFO into
the core clock domain. The decoder takes one frame per core cycle.

.. list-table:: Opcodes of configuration frames
   :header-rows: 1
   :widths: 8 18 74

   * - Code
     - Name
     - Action
   * - 1
     - ``WRITE_REGISTER``
     - Write ``data`` to the register at ``address``.
   * - 2
     - ``PROGRAM_LOW``
     - Hold ``data`` as the low half of the next instruction. The held low half is
       0 after the chip reset.
   * - 3
     - ``PROGRAM_HIGH``
     - Write ``{data, held low half}`` to the flow program at ``address[8:0]``.
   * - 4
     - ``START``
     - Start a run at the program address ``address[8:0]``.
   * - 5
     - ``STOP``
     - Stop the run. STOP with no run active is ignored.
   * - 6
     - ``SOFT_RESET``
     - Reset port A to D for each of ``data[3:0]`` that is 1, and the capture link
       if ``data[4]`` is 1.
   * - 7
     - ``STATUS``
     - Send a status record.

Other opcodes are ignored and set the configuration error flag.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Function
   * - 0x000
     - ``PORT_ENABLE``
     - 3:0
     - 0xF
     - bit x enables port x
   * - 0x001
     - ``LAG``
     - 31:0
     - 64
     - largest difference in reporting latency between PE devices, in tester
       cycles

Writes to other addresses are ignored and set the configuration error flag.
``PORT_ENABLE`` and ``LAG`` may be written only while no run is active, and a write
during a run is ignored and sets the flag.

Runs
~~~~

START is accepted only while no run is active and every enabled port's stream is
idle, which the status record shows. Otherwise it is ignored and sets the
configuration error flag. An accepted START clears the cycle counter, the stacks,
every partition's ring, window and horizon, and the tester horizon, and then the
sequencer runs from the given address. STOP makes the sequencer give a span of kind
end at its current cycle, so that events beyond the last span get no-context
records, and ends the run. A run also ends at ``HALT`` or on a program error.

``PROGRAM_LOW`` and ``PROGRAM_HIGH`` are program writes. Program writes are accepted
only while no run is active. A program write during a run is ignored and sets the
configuration error flag.

Order of requests
~~~~~~~~~~~~~~~~~

- Configuration frames take effect in the order in which they arrived on port A.
- Configuration frames are not ordered against fail events on any port. A START
  that follows events on the pins is refused while those events are in the chip,
  so the PE devices must let the stream drain before the next run. An event whose
  beat 0 comes after the last beat of an accepted START frame belongs to the new
  run.
- A STATUS request and the records of the partitions meet at the arbiter, which
  serves its five sources in round-robin order. The status record may come before
  or after records of events that were received before the request.
- Back-pressure and a status load can meet in one core cycle. The record being
  loaded then holds the flag as it was before that cycle, and the flag is 1 again
  for the next status record (release 1.1).
- The records of one port leave in the order of its events. The order between
  ports is free.

Soft resets
-----------

Each reset is a self-clearing pulse from ``SOFT_RESET``. While a port, a FIFO side
or the link is in reset it accepts no transfer.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Action
   * - chip, ``rst_n``
     - Asserts every domain at once. ``cap_valid`` and ``cap_data`` go to 0 at the
       next rising edge of ``mclk``. Each domain leaves reset two of its own clock
       edges after ``rst_n`` rises. All registers, counters, rings and FIFO
       pointers return to their reset values, and the flow program keeps its
       contents.
   * - port x
     - The receiver of port x finishes or discards the frame in progress, clears
       its FIFO write pointer and its pending drop notice, and refuses frames.
       Refused frames are not counted. The core side stops reading, clears the read
       pointer and the partition's event pipeline, and drops the event being
       assembled. A port reset drops the events that the partition has not yet
       retired. Records already built still leave. The two sides leave reset by
       handshake, once both pointers are cleared and the cleared pointers have
       passed the synchronizers. The first frame whose beat 0 arrives after that is
       accepted. The partition's ring and window keep following the sequencer, and
       its horizon stays. Port A's frame alignment and configuration FIFO are not
       reset, so configuration frames keep arriving.
   * - capture link
     - Applied in the ``mclk`` domain at a record boundary, with ``cap_valid`` at 0.
       The record FIFO's pointers are cleared on both sides by handshake, its
       contents are lost, and the arbiter holds records until the handshake ends.
       The output flops are reset synchronously, so the lanes still switch only
       near the falling edge of ``cap_clk``.

While ``test_mode`` is 1 every internal reset follows the ``rst_n`` pin alone.

Flow control
------------

Each partition holds the last 256 spans in a ring. A span is freed when no event
of its port can still need it.

- A port's horizon is the later of the cycle of its newest retired event or
  marker and the cycle of the event waiting at the head of its stream.
- The tester horizon is the latest horizon of all enabled ports. A partition
  whose stream is idle raises its own horizon to the tester horizon less ``LAG``
  whenever that is later. A partition that holds events keeps its own horizon,
  so that the spans its queued events need stay in its ring.
- A partition frees each span whose end, the start cycle of the next span, is at
  or before its own horizon.
- A partition asserts ``span_ready`` while its ring has four or more free entries
  and its held spans cover less than 2^30 cycles, from the oldest held span's start
  to the newest span's start. It asserts ``span_wait`` while an event waits at the
  head of its stream and the ring holds no span, or the event is later than the
  start of the newest span and that span is not of kind end. A marker never waits
  for a span.
- The sequencer sends the next span when every enabled partition either asserts
  ``span_ready``, or is idle while some partition asserts ``span_wait``. A span
  of kind end goes out when every enabled partition asserts ``span_ready`` or is
  idle. An idle partition whose ring is full then overwrites its oldest span.
- A port in reset is idle. A disabled port is left out of the horizons, of
  ``span_ready`` and of ``span_wait``, and its ring follows the sequencer as an
  idle one. A disabled port still receives frames and sends records, but its
  events may get no context.

The ring of a partition that holds events therefore never loses a span that those
events need, and the sequencer never waits for a partition that can make no
progress.

Partition interface
-------------------

``frb_partition`` is one port's record builder, clocked by ``core_clk``. All its
inputs and outputs are registered at its edge, except the scan chain and the
synchronized reset.

.. list-table::
   :header-rows: 1
   :widths: 30 6 64

   * - Port
     - Dir
     - Function
   * - ``core_clk``
     - in
     - core clock
   * - ``rst_n``
     - in
     - reset, synchronized to ``core_clk`` at the top
   * - ``test_mode``, ``scan_en``, ``scan_in``
     - in
     - scan test
   * - ``scan_out``
     - out
     - scan chain output
   * - ``part_id[1:0]``
     - in
     - port number, constant
   * - ``port_enable``
     - in
     - the port is enabled
   * - ``port_reset``
     - in
     - holds the event pipeline in reset while 1, dropping the events not yet
       retired
   * - ``event_valid``, ``event_cycle[31:0]``, ``event_mask[15:0]``,
       ``event_dropped``
     - in
     - event offered by the event FIFO, taken when ``event_ready`` is 1
   * - ``event_ready``
     - out
     - the partition takes the event
   * - ``stream_empty``
     - in
     - the port's event FIFO holds no word
   * - ``span_valid``, ``span_data[63:0]``
     - in
     - span broadcast by the sequencer
   * - ``run_start``
     - in
     - one-cycle pulse at START: clears ring, window and horizon
   * - ``tester_horizon[31:0]``, ``lag[31:0]``
     - in
     - tester horizon and ``LAG``
   * - ``span_ready``, ``span_wait``, ``stream_idle``
     - out
     - flow control, as above
   * - ``port_horizon[31:0]``
     - out
     - the port's horizon
   * - ``record_valid``, ``record_data[63:0]``
     - out
     - record offered to the arbiter
   * - ``record_ready``
     - in
     - the arbiter takes the record
   * - ``nocontext_count[3:0]``
     - out
     - no-context records sent, modulo 16

Every span reaches every partition. A span may arrive up to three core cycles after
``span_ready`` falls, at most one in two cycles.

A partition retires one event every three core cycles while the event's span is in
its window. It sends the record at most 8 core cycles after the later of its take
and the previous record of the port, while ``record_ready`` is 1. An event whose
span is in the ring but not in the window gives its record at most 12 core cycles
after the later of its take and the previous record of the port, while later events
wait. The partition takes one event more while it retires one.

A record is taken in a cycle in which ``record_valid`` and ``record_ready`` are both
1. A record that is not taken is offered again two cycles later. ``record_ready``,
once 1, stays 1 until a record is taken.
