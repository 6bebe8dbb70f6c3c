.. ----------------------------------------------------------------------
.. interface.rst
.. Ports, formats and registers of rtr_core
.. ----------------------------------------------------------------------

==========================================
rtr_core Interface Specification
==========================================

1 Overview
==========

``rtr_core`` is the routing switch core of an eight-port SpaceFibre router.
It sits between eight lane controllers and moves 36-bit words from any
receive port to any transmit port, over virtual channels with credit flow
control. Configuration, routing tables and error counters are reached over
a daisy-chained 16-bit register ring that runs on its own clock.

Every figure that a testbench needs is given in this document. Where two
requests can meet on one resource, the outcome is stated, or the order is
stated to be free.

The core is built with the parameter ``NUM_VC`` (virtual channels per
port, 2 to 6). The delivered netlist uses the value given in the README.
Every rule below is written for any legal value.

.. list-table:: Table 1. Derived sizes
   :header-rows: 1

   * - Name
     - Value
     - At ``NUM_VC`` = 4
   * - VC depth (words)
     - ``256 / NUM_VC``, rounded down
     - 64
   * - Head buffer per VC (words)
     - 5
     - 5
   * - Input channels seen by one output
     - ``8 * NUM_VC``
     - 32

2 Ports
=======

2.1 Port groups
---------------

Each of the eight ports ``n`` (0 to 7) has the signals of Table 2, named
with the prefix ``p<n>_``. Every signal is sampled or driven on the rising
edge of ``clk``.

.. list-table:: Table 2. Signals of one port
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Function
   * - ``rx_valid``
     - 1
     - in
     - a word is present; at most every second cycle
   * - ``rx_data``
     - 36
     - in
     - bits 31:0 data, bits 35:32 flags of bytes 3 to 0
   * - ``rx_vc``
     - 3
     - in
     - virtual channel of the word
   * - ``rx_bcast``
     - 1
     - in
     - the word belongs to a broadcast frame
   * - ``rx_credit``
     - 1
     - out
     - one word was freed in VC ``rx_credit_vc``
   * - ``rx_credit_vc``
     - 3
     - out
     - VC of the credit pulse
   * - ``tx_valid``
     - 1
     - out
     - a word is present; at most every second cycle
   * - ``tx_data``
     - 36
     - out
     - as ``rx_data``
   * - ``tx_vc``
     - 3
     - out
     - virtual channel of the word
   * - ``tx_bcast``
     - 1
     - out
     - the word belongs to a broadcast frame
   * - ``tx_credit``
     - 1
     - in
     - one word was freed downstream in VC ``tx_credit_vc``
   * - ``tx_credit_vc``
     - 3
     - in
     - VC of the credit pulse
   * - ``ready``
     - 1
     - out
     - the port is out of reset and accepts words

The clock, reset, ring and test signals of Table 3 are on the west edge.

.. list-table:: Table 3. Clock, reset, ring and test signals
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Function
   * - ``clk``
     - 1
     - in
     - core clock, 140 MHz
   * - ``rst_n``
     - 1
     - in
     - core reset, low active, taken on ``clk`` edges (Section 7.1)
   * - ``ring_clk``
     - 1
     - in
     - ring clock, 20 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - 1
     - in
     - ring reset, low active, asynchronous assertion
   * - ``ring_in_valid``
     - 1
     - in
     - ring word from the previous node
   * - ``ring_in_data``
     - 16
     - in
     - ring word
   * - ``ring_out_valid``
     - 1
     - out
     - ring word to the next node
   * - ``ring_out_data``
     - 16
     - out
     - ring word
   * - ``scan_en``
     - 1
     - in
     - scan shift enable, 0 in functional operation
   * - ``scan_mode``
     - 1
     - in
     - test mode, 0 in functional operation
   * - ``scan_in``
     - 8
     - in
     - scan chain inputs
   * - ``scan_out``
     - 8
     - out
     - scan chain outputs

2.2 Words and packets
---------------------

A word carries four bytes (``data[31:0]``, byte 0 in bits 7:0) and one flag
per byte (``data[32+k]`` for byte ``k``). A set flag marks a control
character. A word with any flag set is the last word of its packet. The
lane controller codes a normal end as the byte 0xFD (EOP) and an error end
as 0xFE (EEP) in the flagged byte. The core forwards both unchanged and
never inspects the marker.

The first word of a packet is its header. Byte 0 of the header is the
destination address.

.. list-table:: Table 4. Destination addresses
   :header-rows: 1

   * - Address
     - Kind
     - Output
   * - 0
     - unused
     - none, the packet is discarded
   * - 1 to 8
     - path address
     - port ``address - 1``
   * - 9 to 31
     - unused
     - none, the packet is discarded
   * - 32 to 255
     - logical address
     - from the routing table row ``address``

A packet keeps its virtual channel number from input to output
(``tx_vc`` equals ``rx_vc``). The VC number also selects the virtual
network in a table row.

2.3 Header deletion
-------------------

A path-addressed header is always deleted. A logical-addressed header is
deleted when the deletion bit of its table field is set. A deleted header
is not sent, and the second word of the packet becomes its first word at
the output. A header that also ends its packet is never deleted, so a
one-word packet always leaves whole.

A deleted header leaves its input when its route is applied at the head
of its VC, which is after its route is decided and after every earlier
packet of the VC has left the input. Until then it holds its place in
the head buffer (Section 6.3). A header that arrives at an empty VC
leaves in the cycle in which its route is decided.

2.4 Routing table
-----------------

Each table row holds six 10-bit fields, one per virtual network ``v`` in
bits ``10v+9`` to ``10v``. Bits 63:60 are unused. A row has no reset value.
Software writes every row that a logical address will use.

.. list-table:: Table 5. Table field of one virtual network
   :header-rows: 1

   * - Bits
     - Name
     - Function
   * - 7:0
     - ``mask``
     - one bit per output port
   * - 8
     - ``delete``
     - delete the header
   * - 9
     - ``group``
     - the mask is an adaptive port group

A packet takes the row that its header's lookup reads. A packet whose
header's ``rx_valid`` cycle comes after the reply to the ``TABLE_HI``
write of its row (Section 6.1) takes the new row. Any other packet may
take either the old or the new row, and this holds also for a packet
that waits at its input long after that reply.

The base revision sends the packet to the lowest-numbered port in
``mask``, whether or not ``group`` is set. In the final revision a field
with ``group`` set makes the ports of ``mask`` an adaptive port group,
and the packet leaves on one member chosen as Section 4.6 gives, unless
its input's ``IN_CTRL.adaptive`` bit is 0. A field with ``group`` clear
routes as in the base revision in both revisions.

2.5 Unroutable packets
----------------------

A packet is discarded at its input, word by word up to and including its
last word, when any of the following holds at the time its route is
decided:

- the address is unused (Table 4);
- the table field's ``mask`` is zero;
- the chosen output is disabled (``OUT_CTRL.enable`` = 0);
- in the final revision, for a field with ``group`` set, every member
  of the group is disabled.

Each discarded packet adds one to that input's ``UNROUTABLE`` counter.
Each discarded word returns its credit.

A word whose ``rx_vc`` is ``NUM_VC`` or above, and not part of a broadcast
frame, is dropped on arrival, adds one to ``BAD_VC`` and returns no credit.
Words of the same VC number that follow are dropped alike.

3 Flow control
==============

3.1 Receive side
----------------

Each VC of each input holds ``256 / NUM_VC`` words. After ``p<n>_ready``
rises, every VC of the port is empty, and the lane controller starts with
that many credits for each VC. It sends a word only with a credit for its
VC and while ``p<n>_ready`` is high.

A word is freed when it leaves its input, which is when it is sent
towards its output, deleted as a header, or discarded. For each freed word
the core asserts ``p<n>_rx_credit`` for one cycle with ``p<n>_rx_credit_vc``
set to its VC. Pulses of one VC keep the order of the freed words. Freed
words of several VCs can wait for their pulse, since at most one pulse is
sent per cycle. The pulses of one port are served by round robin over the
VCs. A pulse is sent 3 cycles after its word leaves the input, and one
cycle later for each pulse of the port sent ahead of it. For a word sent
to an output, that is at the earliest the cycle after its ``tx_valid``
cycle.

3.2 Transmit side
-----------------

Each output VC has a credit counter that starts at zero when ``rst_n`` is
released. Each ``p<n>_tx_credit`` pulse adds one to the counter of VC
``p<n>_tx_credit_vc``, and each data word sent on that VC takes one. The
counter saturates at 255. A pulse for a VC at or above ``NUM_VC`` is
ignored.

The lane controller sends no credit pulse while ``p<n>_ready`` is low.
When ``p<n>_ready`` rises, it sends one pulse for every word of space then
free downstream in each VC, and then one pulse for each word freed later.
Broadcast words take no credit.

3.3 Rates
---------

An input accepts one word every second cycle (``rx_valid`` is never high
in two consecutive cycles). An output sends at most one word every second
cycle. For traffic in which each output receives from one input at a
time, every input can receive and every output can send at this rate at
once, which is 4,000 words per 1,000 cycles for the core. This holds for
packets of two words or more whatever their addresses, on one VC or on
both, whether consecutive packets of a VC keep their output or change it
and whether their headers are kept or deleted, and for path-addressed
packets of one word, whether they keep their output or change it.
Logical-address packets of one word run at half rate, because a table
serves one lookup a cycle for four inputs. A VC
whose input has filled it while its output was blocked routes each
waiting packet once every older packet of the VC has its route and the
header is among the next words to be sent (design specification,
section 3.1). Path-addressed packets in such a VC keep full rate. Such a
VC of logical-address packets runs below full rate until its source
pauses and the VC drains: 375 words per 1,000 cycles per input for
packets of two or three words, 400 for 8 and 444 for 16.

4 Switching
===========

4.1 Wormhole locking
--------------------

An output VC is locked to one input channel (input port and VC) when the
first word of a packet is sent on it, and released when its last word is
sent. While it is locked, no other channel's words are sent on it.

4.2 Output arbitration
----------------------

Each output sends at most one word every second cycle, chosen in this
order of precedence:

1. the next word of a packet to which the output committed two cycles
   before (below);
2. a broadcast word waiting for this output (Section 5);
3. an error end word owed by a cut packet (Section 4.4);
4. a data word, chosen as below.

When an enabled output sends, in a slot of its own choice, the first word
of a packet of two words or more, or a word whose next word is the
packet's last and is already waiting at its input, and the output VC
holds at least two credits, the output commits its next slot to the
packet's next word. A committed word commits the slot after it only to
the packet's last word, when that word is already waiting, the output is
still enabled and the output VC still holds at least two credits. The output sends a committed word two cycles after the
commitment, whatever the schedule, the priorities and the output enable,
if the word is then waiting at its input and the input has not turned
its requests to another output meanwhile (design specification, section
3.2). Otherwise the slot is arbitrated as usual.

Data words compete per output VC. An output VC takes part when it is
scheduled in the current slot (its ``SCHED`` bit), holds at least one
credit, and has a word waiting from the channel that holds its lock, or a
first word waiting from any channel when it is free. Among those VCs the
one with the highest ``QOS.priority`` wins. At equal priority a VC whose
reservation balance is positive wins over one whose balance is zero or
negative. Remaining ties are broken by round robin over the VCs, starting
after the VC that sent last. Within a free output VC, the waiting first
words are served by round robin over the input ports, starting after the
port that took it last. After a core reset the two round robins start at
VC 0 and at port 0. A first word that has waited while the output VC
was locked to another channel goes ahead of the other first words, so a
channel that sends packets back to back on one output VC keeps the lock
for at most one more packet once such a word waits (design
specification, section 3.2, which gives the bound at the ports).

The reservation balance of each output VC is a signed counter that
starts at zero and saturates at -64 and +63. Each data word sent on the
output adds ``QOS.reserve`` to the balance of every VC of that output, and
subtracts 16 from the balance of the VC that sent it. The addition and
the subtraction are made in one step, and only their result saturates.

4.3 Time slots and schedule
---------------------------

The slot number (0 to 63) is set by time broadcasts (Section 5.2) and is
0 after reset. Output VC ``v`` of output ``n`` is scheduled in slot ``s``
when bit ``s`` of its 64-bit schedule is set. A schedule written over
the ring is in effect by the first word of the write's reply, except for
a word to which the output committed before (Section 4.2). After reset
every schedule bit is set.

4.4 Output disable and cut packets
----------------------------------

Writing 0 to ``OUT_CTRL.enable`` of an output releases every lock of that
output. Each input channel whose packet was going there discards the rest
of that packet, up to and including its last word. New packets routed to a
disabled output are unroutable (Section 2.5). A word to which the output
had committed before the disable (Section 4.2) is still sent, and a
packet that it ends is sent whole and is not cut. A
packet that was routed to the output but had sent no word yet when it was
disabled is discarded without being counted. Broadcast frames taken before the disable are
still sent whole on that output.

Each output VC whose packet was cut this way owes its link an error end.
It sends one word with ``tx_data`` = 0x1_000000FE (flag 0 set, byte 0 =
EEP) on that VC as soon as it holds a credit, whether the output is
enabled or not, and debits one credit. Until that word is sent, the VC
takes no first word of a packet.

4.5 Latency
-----------

A header word of a packet whose output VC is free and holds credit, with
no other traffic at that output, leaves on ``tx_valid`` 10 cycles after
its ``rx_valid`` cycle when it uses a path address or has the table to
itself. Four headers of one table group (ports 0 to 3, or 4 to 7) that
need the table in one cycle are served in turn, each waiting at most 3
cycles, so the latest leaves after 13 cycles. A register access to the
table that has waited 16 cycles takes the next table cycle, which can add
one cycle to one header (14 cycles at most).

For a deleted header, the figure applies to the word that leaves in its
place. It counts from the header's ``rx_valid`` cycle when that word
follows the header two cycles later, and otherwise from two cycles before
that word's own ``rx_valid`` cycle.

These figures hold also while the input's other VC sends a packet to
another output, since a new route takes the input's request at once
(design specification, section 3.2). A path-addressed header does not
wait for its port's table lookups: it leaves after 10 cycles, or after 11
when its route result meets a table reply of its port's other VC in the
same cycle, whatever that lookup waited in the table.

A header that arrives while an earlier packet of its VC is still at its
input is timed by that packet, not by these figures, and can leave
earlier.

4.6 Adaptive port groups (final revision)
-----------------------------------------

This section applies to the final revision only. The base revision
routes a field with ``group`` set to the lowest-numbered port of its
mask.

A member of a group qualifies for an input channel (input port and VC)
when its output VC of the same number is scheduled in the current slot,
holds at least one credit, belongs to an enabled output, and is free or
locked to the same input port. The packet's output is chosen by these
rules:

1. When the route is decided, the packet takes the lowest-numbered
   member that qualifies.
2. When no member qualifies, the packet waits at its input. It takes the
   lowest-numbered member among the first that qualify. While it waits,
   it waits at the lowest-numbered member whose output VC is scheduled,
   holds credit and is enabled, or at the lowest enabled member when no
   such member exists. Its first word then counts at that output VC as
   a first word that waits while it is locked (Section 4.2), so the
   channel that holds it keeps it for at most one more packet (design
   specification, section 3.5, which gives the bound at the ports).
3. A member that was taken is kept while it qualifies. While no word of
   the packet has left its input, a packet whose member stops qualifying
   moves to the lowest-numbered member that qualifies, if there is one,
   and otherwise keeps its member and waits.
4. Once a word of the packet has left its input, the packet stays on that
   output to its end, and Section 4.4 applies to it unchanged.
5. A disabled member never qualifies. A waiting packet whose group has
   no enabled member left is discarded without being counted, as in
   Section 4.4.
6. The deletion bit of the field applies to the packet whatever member
   is taken. A deleted header is removed when the route is decided.
7. Broadcast frames are not routed by the table and are unchanged.

A packet is sent whole on exactly one output. Two inputs whose packets
take the same free output VC in one cycle are served by that output VC's
round robin over the input ports (Section 4.2). The order is otherwise
free. The losing packet then moves to another qualifying member by rule
3, if there is one.

The input sees the state of an output some cycles late. The outcome of
rules 1 to 3 is definite when the state of every member (credit, lock,
schedule bit, slot, enable) has been steady for at least 8 cycles before
the header's ``rx_valid`` cycle and stays so until the header has left.
A change inside that window can be seen in either state. A move by rule
2 or 3 holds the packet back by at least 3 cycles.

A header whose lowest-numbered qualifying member qualifies when its route
is decided meets the latency of Section 4.5.

In the final revision each input port has the register bit
``IN_CTRL.adaptive`` (Section 6.2), which is 1 after a core reset. With
the bit at 1 the port routes group headers by the rules above. With the
bit at 0 the port routes a field with ``group`` set as the base revision
does: the packet takes the lowest-numbered port of its mask and waits
and claims there as a single-port packet, so the claim bound of the
design specification, section 3.2, holds for it, and a disabled lowest
port makes the packet unroutable (Section 2.5). The bit does not change
broadcast frames, time broadcasts or fields without ``group``.

The bit is read when a header's route is decided, which is when its
table lookup returns. A header whose lookup returns in the cycle after
the register write is carried out, or later, takes the new value. A
packet whose route was decided before that keeps it, whether it waits
in the route queue of its VC, at the head of its VC or at an arbiter: a
group packet keeps its group and goes on by rules 1 to 5, and a packet
routed to its lowest-numbered port stays there. A packet that had no
route queue entry when the write was carried out is looked up when it
reaches the head of its VC and takes the value in force then. No packet
that holds an output VC is changed by the bit. The ring's reply to the
write shows that it was carried out, so a header that arrives after the
reply takes the new value.

5 Broadcast
===========

5.1 Frames
----------

A broadcast frame is two consecutive words on one port with
``rx_bcast`` high. Idle cycles may fall between the two words. Byte 0 of
the first word is the broadcast type. The frame uses no VC and no credit,
and ``rx_vc`` is ignored.

Each input keeps up to two frames. A frame whose first word arrives while
both places are taken is dropped and adds one to ``BCAST_DROP`` of that
input. A place is free again for a first word that arrives in the cycle
after its frame is taken for sending, or later.

The core sends each frame to every enabled output except the one of its
own port, as two words with ``tx_bcast`` high and ``tx_vc`` = 0. A frame
is sent whole to all its outputs before the next frame starts. Frames
from several inputs are taken in round-robin order over the input ports.
The two words of a frame leave each output in order, and never between
the two words of an earlier frame. Any number of data words can leave
between them.

5.2 Time broadcast
------------------

A broadcast frame of type 0x01 is a time broadcast. When it is taken for
sending, bits 13:8 of its first word become the slot number. The new slot
is in effect by the cycle in which the frame's first word leaves an
output. Every data word that leaves an output after that cycle is
scheduled by the new slot, except a word to which the output committed
before (Section 4.2). The frame is also forwarded like any other
frame.

6 Register ring
===============

6.1 Frames
----------

The ring carries frames of four 16-bit words in four consecutive cycles
of ``ring_clk`` with ``ring_in_valid`` high, followed by at least one
cycle with it low.

.. list-table:: Table 6. Ring frame
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - 0
     - 15:12
     - command: 0x1 read, 0x2 write, 0x9 read reply, 0xA write reply
   * - 0
     - 11:8
     - status in a reply: 0 done, 1 no such register; 0 in a request
   * - 0
     - 7:0
     - node address
   * - 1
     - 15:0
     - register address
   * - 2
     - 15:0
     - data bits 31:16
   * - 3
     - 15:0
     - data bits 15:0

The core's node address is 0x01. A request frame with that node address
is taken off the ring and served. When the access is done the core sends a
reply frame with the same node address and register address, the reply
command, the status, and the read data (a write reply carries the
request's data, all 32 bits). Every other frame is forwarded unchanged,
two ``ring_clk`` cycles after it arrives.

Only one request may be outstanding on the ring. The ring master sends the
next frame after the reply has come back. The first word of a reply
follows the last word of its request within 64 ``ring_clk`` cycles while
``rst_n`` is high.

6.2 Register map
----------------

Registers are 32 bits wide. Unused bits read 0 and ignore writes. Counters
count up, saturate at 0xFFFF, and are cleared by any write. An event in
the cycle of the clearing write can be lost. Table 7 lists
the registers.

.. list-table:: Table 7. Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000
     - ``ID``
     - read
     - 0x5254_0100 + ``NUM_VC``
     - identity and VC count
   * - 0x0001
     - ``SLOT``
     - read
     - 0
     - bits 5:0, current slot number
   * - 0x0100 + 0x10 n + 0
     - ``ECC_CORR``
     - read, clear
     - 0
     - port ``n``: corrected single-bit errors
   * - 0x0100 + 0x10 n + 1
     - ``ECC_UNCORR``
     - read, clear
     - 0
     - port ``n``: detected double-bit errors
   * - 0x0100 + 0x10 n + 2
     - ``UNROUTABLE``
     - read, clear
     - 0
     - port ``n``: packets discarded as unroutable
   * - 0x0100 + 0x10 n + 3
     - ``BAD_VC``
     - read, clear
     - 0
     - port ``n``: words dropped for a VC at or above ``NUM_VC``
   * - 0x0100 + 0x10 n + 4
     - ``BCAST_DROP``
     - read, clear
     - 0
     - port ``n``: broadcast frames dropped
   * - 0x0100 + 0x10 n + 5
     - ``INJECT_LO``
     - read, write
     - none
     - port ``n``: code word bits 31:0 to invert
   * - 0x0100 + 0x10 n + 6
     - ``INJECT_HI``
     - read, write
     - bits 15:0 none, bit 16 0
     - port ``n``: bits 15:0, code word bits 47:32 to invert; bit 16,
       arm
   * - 0x0100 + 0x10 n + 7
     - ``IN_CTRL``
     - read, write
     - 1
     - port ``n``, final revision only: bit 0, adaptive group routing
       (Section 4.6); bits 31:1 read 0 and ignore writes
   * - 0x0200 + 0x20 n
     - ``OUT_CTRL``
     - read, write
     - 1
     - output ``n``: bit 0, enable
   * - 0x0200 + 0x20 n + 4 v + 1
     - ``QOS``
     - read, write
     - 0
     - output ``n``, VC ``v`` (0 to ``NUM_VC`` - 1): bits 1:0 priority,
       bits 7:4 reserve
   * - 0x0200 + 0x20 n + 4 v + 2
     - ``SCHED_LO``
     - read, write
     - 0xFFFF_FFFF
     - output ``n``, VC ``v`` (0 to ``NUM_VC`` - 1): schedule bits 31:0
   * - 0x0200 + 0x20 n + 4 v + 3
     - ``SCHED_HI``
     - read, write
     - 0xFFFF_FFFF
     - output ``n``, VC ``v`` (0 to ``NUM_VC`` - 1): schedule bits 63:32
   * - 0x1000 + 2 r
     - ``TABLE_LO``
     - read, write
     - none
     - row ``r``: bits 31:0
   * - 0x1000 + 2 r + 1
     - ``TABLE_HI``
     - read, write
     - none
     - row ``r``: bits 63:32

A write to ``TABLE_LO`` is held in a staging register and a write to
``TABLE_HI`` writes the whole row, with the staged low half, into both
table copies. Neither a core reset nor a ring reset changes the staged
half, which is undefined after power-up until the first ``TABLE_LO``
write. A read of either half reads the row from the copy of ports 0
to 3. The registers lie in four blocks: 0x0000 to 0x0001, 0x0100 to
0x017F, 0x0200 to 0x02FF and 0x1000 to 0x11FF. An address inside a block
that Table 7 does not name reads 0 and ignores writes, with status 0.
The addresses of ``QOS``, ``SCHED_LO`` and ``SCHED_HI`` for ``v`` of
``NUM_VC`` or above are such addresses, and so is the address of
``IN_CTRL`` in the base revision. An address outside the blocks reads 0
and ignores writes, with status 1.

6.3 Error injection
-------------------

Each word stored in an input's SRAM is a 48-bit code word with a SEC-DED
code over 41 bits. When ``INJECT_HI.arm`` is set, the next code word that
the port writes into its SRAM is written with the bits given in
``INJECT_HI`` and ``INJECT_LO`` inverted, and the arm bit then clears
itself. A word goes to the SRAM only when its VC already holds 4 words
that wait to be sent or older words in the SRAM, or while a read of the
VC from the SRAM is in progress.
A bench that holds an output without credit therefore knows which word is
hit.

When the word is read, a single inverted bit is corrected and adds one to
``ECC_CORR``. Two inverted bits add one to ``ECC_UNCORR`` and the word is
forwarded as read, so its data can be wrong. Bits 6:0 of the code word are
the check bits, and bits 47:7 the protected bits, with the word's 36 bits
in 42:7.

7 Resets
========

7.1 Core reset
--------------

``rst_n`` is sampled on rising edges of ``clk`` through a two-stage
synchronizer, so the core enters and leaves reset on ``clk`` edges, and
``clk`` must run while ``rst_n`` is low. ``rst_n`` must stay low for at
least 4 ``clk`` cycles. Table 8 gives the edges, counted from the change of
``rst_n``.

.. list-table:: Table 8. Core reset timing
   :header-rows: 1

   * - Event
     - Rising edge of ``clk``
   * - core enters reset, every ``p<n>_ready`` falls
     - second or third after ``rst_n`` falls
   * - core leaves reset
     - second or third after ``rst_n`` rises
   * - every ``p<n>_ready`` rises
     - third or fourth after ``rst_n`` rises

Until the core enters reset it works as before, so a word offered while
``p<n>_ready`` is still high is taken, and ``tx_valid`` and ``rx_credit``
pulses can still be sent. After power-up the outputs are unknown until
then. Entering reset clears the whole core-clock
domain: every VC, head buffer, lock, credit counter, broadcast buffer,
counter and configuration register (the routing table rows excepted, and
the registers named below). A table lookup in progress is
dropped, and no reply to it arrives after the reset. From that edge until
``p<n>_ready`` rises, every ``p<n>_ready`` is low, no ``rx_credit`` pulse
is sent and ``tx_valid`` is low. The first cycle with ``p<n>_ready`` high
is the first in which port ``n`` accepts a word. A word offered while
``p<n>_ready`` is low is ignored. Packets cut by the reset are ended by the
lane controllers, which own the links.

Neither a core reset nor a ring reset changes the staged ``TABLE_LO`` half
of Section 6.2 or the injection masks (``INJECT_LO`` and bits 15:0 of
``INJECT_HI``). These registers have no reset value and are unknown after
power-up until they are written. ``INJECT_HI.arm`` is cleared by a core
reset.

The ring side keeps forwarding frames during a core reset. A register
access that is in flight when the core enters reset, or that arrives
during the reset, is carried out after the core leaves reset and answered
within the time of Section 6.1 counted from then. An access in flight may
have been carried out before the reset, and its reply may have been sent
then. Such an access can be carried out once more after the reset, and
every access is answered once. A write carried out again gives the result
of the first (a ``TABLE_HI`` write, for one, writes the row with the same
staged low half), and an ``INJECT_HI`` write that sets the arm bit arms the
injection again. A read answered after the reset returns the value after
the reset.

``IN_CTRL`` of the final revision is a configuration register of
the core-clock domain, so a core reset alone sets its ``adaptive`` bit
to 1 in every port. A packet received after the reset is routed
adaptively until the bit is written again.

7.2 Ring reset
--------------

``ring_rst_n`` low clears the ring node and the ring side of the bridge
to the core clock, and ``ring_out_valid`` is low while it is low.
Switching goes on. A register access cut by the ring reset may or may not
have been carried out, and sends no reply. After the ring reset the core
side finishes any access it had started, and the first request after the
reset is served normally. A ring reset alone leaves ``IN_CTRL`` as it is,
and a write to it cut by the ring reset leaves either the old or the new
value.

``ring_rst_n`` must stay low for at least 4 ``ring_clk`` cycles. The
first word of a frame may be sampled at the third rising edge of
``ring_clk`` after ``ring_rst_n`` rises, not earlier.

7.3 Both resets
---------------

The two resets may be asserted and released in any order, together or
apart. Each domain leaves reset on its own synchronizer. A ring reset
clears the request of an access in flight, so an access cut by a core
reset is not carried out again when a ring reset falls before the core
leaves reset. A ``TABLE_LO`` or ``TABLE_HI`` write cut this way may have
reached one table copy only (the copies are written one after the
other), and reading the row back, which reads copy A, does not show it.
After both resets software writes ``TABLE_LO`` and ``TABLE_HI`` of such
a row again.

8 Test mode
===========

With ``scan_mode`` high the reset synchronizers are bypassed, so
``rst_n`` and ``ring_rst_n`` reach the registers directly, and every clock
gate is open. With ``scan_en`` high the flip-flops shift along eight chains
from ``scan_in[k]`` to ``scan_out[k]``. Chain 0 holds the ring-clock
registers, chains 1 to 7 the core-clock registers. Both inputs are 0 in
functional operation.
