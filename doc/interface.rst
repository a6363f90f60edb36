Greenfinch-MLE interface
========================

This note gives what is seen at the ports of ``mle_top`` and ``mle_slice``:
the links and their field layouts, the results, the configuration ring and
its registers, resets, and the outcome wherever two requests can meet on one
portal, entry, counter, slot or port. A testbench can be written from it and
from the latency and throughput figures in the specification.

Links
-----

Every link of ``mle_top`` is a valid/ready link. A transfer happens on a rising
edge of its clock where both ``valid`` and ``ready`` are high. Once ``valid``
is high it stays high, with ``data`` unchanged, until the transfer. ``ready``
can change at any time.

.. list-table:: Top-level ports
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.176 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 5.0 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``hdr_valid``, ``hdr_data``, ``hdr_ready``
     - in, in, out
     - 1, 192, 1
     - ``clk``
     - put headers
   * - ``ev_valid``, ``ev_data``, ``ev_ready``
     - in, in, out
     - 1, 48, 1
     - ``clk``
     - counter events
   * - ``app_valid``, ``app_data``, ``app_ready``
     - in, in, out
     - 1, 272, 1
     - ``clk``
     - appends of list entries, triggers and counter values
   * - ``res_valid``, ``res_data``, ``res_ready``
     - out, out, in
     - 1, 128, 1
     - ``clk``
     - put results to the DMA write engine
   * - ``cmd_valid``, ``cmd_data``, ``cmd_ready``
     - out, out, in
     - 1, 128, 1
     - ``clk``
     - fired commands to the command processor
   * - ``ring_i_valid``, ``ring_i_data``, ``ring_i_ready``
     - in, in, out
     - 1, 48, 1
     - ``ring_clk``
     - configuration ring input
   * - ``ring_o_valid``, ``ring_o_data``, ``ring_o_ready``
     - out, out, in
     - 1, 48, 1
     - ``ring_clk``
     - configuration ring output
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 5, 5
     - ``clk``, ``ring_clk``
     - scan shift enable and chains (chains 0 to 3 on ``clk``, chain 4 on
       ``ring_clk``); ``scan_en`` is low in functional operation

Put header
~~~~~~~~~~

.. list-table:: ``hdr_data``
   :header-rows: 1

   * - bits
     - field
     - description
   * - 15:0
     - ``portal``
     - portal index; bits 2:0 select the slice, bits 15:3 the context in it
   * - 79:16
     - ``match``
     - match bits
   * - 111:80
     - ``length``
     - length of the put in bytes
   * - 143:112
     - ``tag``
     - returned unchanged in the result
   * - 191:144
     - reserved
     - must be zero

A header whose context index (bits 15:3) is ``NUM_CTX`` or more gets a result
with status ``BAD_PORTAL``. A header with a reserved bit set gets status
``BAD_HEADER``, which wins when both apply. Neither walks a list. Both add
one to the slice's ``ERR_PORTAL`` count.

Counter event
~~~~~~~~~~~~~

.. list-table:: ``ev_data`` (and the loopback lane inside the engine)
   :header-rows: 1

   * - bits
     - field
     - description
   * - 15:0
     - ``counter``
     - counter index; bits 2:0 select the slice, bits 15:3 the slot in it
   * - 42:16
     - ``increment``
     - added to the count, modulo 2\ :sup:`27`
   * - 47:43
     - reserved
     - must be zero

An event is dropped, and ``ERR_EVENT`` counts it, when its slot (bits 15:3) is
256 or more, when the slot does not hold a counter, or when a reserved bit is
set. Software must keep every increment below 2\ :sup:`26`.

Append
~~~~~~

Every append carries a kind in bits 63:60 and is steered by bits 2:0.

.. list-table:: ``app_data``
   :header-rows: 1

   * - bits
     - kind 1, list append
     - kind 2, trigger append
     - kind 3, counter set
   * - 15:0
     - portal index
     - counter index
     - counter index
   * - 23:16
     - entry
     - trigger slot
     - ignored
   * - 31:24
     - ignored
     - predecessor slot
     - ignored
   * - 32
     - use-once
     - insert at head (predecessor ignored)
     - ignored
   * - 59:33
     - ignored
     - threshold
     - count
   * - 63:60
     - 1
     - 2
     - 3
   * - 127:64
     - match bits
     - command bits 63:0
     - ignored
   * - 191:128
     - ignore mask (a set bit is not compared)
     - command bits 127:64
     - ignored
   * - 239:192
     - buffer base address
     - ignored
     - ignored
   * - 271:240
     - buffer size in bytes
     - ignored
     - ignored

A list append adds the entry at the tail of the portal's list, with a live
offset of zero. It is refused when the context index is ``NUM_CTX`` or more,
or when the entry is in use. An entry is in use from its append until a
use-once hit unlinks it, or until a core reset.

A counter set gives a free slot or a counter slot the stated count and makes
it a counter. A counter's list of triggers is kept. A set that leaves the count
below the head threshold cancels a fire of that counter that is still waiting
for an issue-queue credit. It is refused when the slot
is 256 or more or holds a trigger.

A trigger append writes the command into the trigger slot and links the trigger
into the counter's list, sorted by threshold. It names the predecessor trigger
or, with bit 32 set, the head. It is refused when the trigger slot is not free,
when the counter slot does not hold a counter, or when the threshold would be
out of order: behind predecessor ``P`` it needs ``P.threshold <= T`` and, where
``P`` has a successor ``N``, ``T <= N.threshold``; at the head it needs
``T <= head threshold`` where the counter has a head. When the named
predecessor slot holds no trigger (it has fired, or it is free or a counter),
the append is taken as an insertion at the head, with the same check. A
refused append changes nothing and adds one to ``ERR_APPEND``. An append of
any other kind is refused the same way.

Thresholds and counts are 27-bit values compared by the sign of their
difference: ``a <= b`` means that bit 26 of ``(b - a) mod 2^27`` is zero.
Software must keep the applied count, the count with every event still on its
way added, and every threshold not yet fired within 2\ :sup:`26` - 1 of each
other. A count that wraps past zero then still fires its triggers in order.
A bound on the thresholds above the count alone is not enough. A reached
trigger that waits for an issue-queue credit while further events carry the
count half the range past it would never fire.

Trigger slots carry no counter number. A slot freed by a fire must not be
given to a trigger of another counter while an append that names it as a
predecessor may still be on its way, since that append would then link into
the other counter's list.

Result
~~~~~~

Every header gives exactly one result.

.. list-table:: ``res_data``
   :header-rows: 1

   * - bits
     - field
     - description
   * - 47:0
     - ``address``
     - buffer base plus the live offset before the put; zero unless ``OK``
   * - 79:48
     - ``length``
     - the header's length
   * - 111:80
     - ``tag``
     - the header's tag
   * - 115:112
     - ``status``
     - see below
   * - 123:116
     - ``entry``
     - entry that matched; zero when none did
   * - 124
     - ``unlinked``
     - the entry was use-once and has been unlinked
   * - 127:125
     - ``slice``
     - slice that walked the list

.. list-table:: Result status
   :header-rows: 1

   * - code
     - name
     - meaning
   * - 0
     - ``OK``
     - an entry matched and had space; its offset advanced by ``length``
   * - 1
     - ``NO_MATCH``
     - no entry of the list matched, or the list is empty
   * - 2
     - ``NO_SPACE``
     - an entry matched, but ``offset + length`` exceeds its size (or
       overflows 32 bits); the offset is unchanged
   * - 3
     - ``BAD_PORTAL``
     - the context index is out of range
   * - 4
     - ``WALK_LIMIT``
     - 256 entries were walked without reaching the end of the list
   * - 5
     - ``BAD_HEADER``
     - a reserved header bit is set

An entry matches when ``(match ^ entry.match) & ~entry.ignore`` is zero. The
first matching entry from the head wins. A use-once entry is unlinked on a
match whatever the space check gives, and the result then has ``unlinked`` set.
A persistent entry stays linked, so once its buffer is full every put that
matches it gets ``NO_SPACE`` (a later entry is not tried).

Fired command
~~~~~~~~~~~~~

A command is the 128-bit word given by its trigger append. Bits 127:124 give
its kind. Kind 1 is a counter increment: bits 47:0 are an event in the layout
above, and the engine sends it back to the counters on its loopback lane
instead of to ``cmd_*``. Every other kind leaves on ``cmd_*`` unchanged. A
looped-back event is checked like an external one.

A counter fires its head trigger when the count reaches the head threshold
(``threshold <= count``). The check is made after every event, counter set,
trigger append and fire, so a trigger appended at or below the count fires at
once, and two triggers with equal thresholds fire one after the other. A fired
trigger's slot becomes free.

Configuration ring
------------------

The ring runs on ``ring_clk`` through a stage at the top and one in each slice,
in the order top, slice 0 to slice 7, and back out of the top. A flit is 48
bits.

.. list-table:: Ring flit
   :header-rows: 1

   * - bits
     - field
     - description
   * - 31:0
     - ``data``
     - write data, or read data in a response
   * - 40:32
     - ``address``
     - register address
   * - 44:41
     - ``node``
     - 0 to 7 for slices, 8 for the top
   * - 45
     - ``error``
     - set in a response that failed; zero in a request
   * - 46
     - ``write``
     - write request
   * - 47
     - ``response``
     - zero in a request, set by the node that serves it

A request travels until its node serves it, and the node replaces it with the
response in the same place in the flit stream. Flits keep their order.
A request to node 9 to 15 leaves the ring unchanged, as a request. A flit
with ``response`` set passes every node unchanged. The ring master keeps the
next request until the response to the last one has arrived, so at most one
access is open at a time.

A response has ``error`` set when the address is not a register, when a write
names a read-only register, when ``MEM_READ`` names memory 5 to 7 (``MEM_DATA``
is then unchanged), or when the node's core side is in reset. It then carries
zero data. A write response returns the written data. Reading the write-only
``MEM_READ`` returns zero without an error. Counts are 32 bits and wrap, and a
write in the same cycle as a counted event gives the written value plus one.

.. list-table:: Slice registers (node = slice number)
   :header-rows: 1

   * - address
     - name
     - access
     - description
   * - 0x000
     - ``INFO``
     - RO
     - bits 2:0 slice number, bits 15:8 ``NUM_CTX``
   * - 0x001
     - ``ERR_PORTAL``
     - RW
     - headers with status ``BAD_PORTAL`` or ``BAD_HEADER``; a write sets
       the count to the written value, as do the other counts
   * - 0x002
     - ``ERR_EVENT``
     - RW
     - events dropped
   * - 0x003
     - ``ERR_APPEND``
     - RW
     - appends refused
   * - 0x004
     - ``ERR_WALK``
     - RW
     - walks ended with ``WALK_LIMIT``
   * - 0x008
     - ``CTX_INDEX``
     - RW
     - context that ``CTX_STATE`` shows, bits 5:0
   * - 0x009
     - ``CTX_STATE``
     - RO
     - bits 7:0 head, 15:8 tail, 16 list valid, 17 tail is use-once; an
       empty list keeps its last head, tail and bit 17, and a context from
       ``NUM_CTX`` up reads zero
   * - 0x010
     - ``MEM_INDEX``
     - RW
     - bits 7:0 word, bits 10:8 memory (0 match, 1 descriptor, 2 link,
       3 counter, 4 trigger command)
   * - 0x011
     - ``MEM_READ``
     - WO
     - a write reads the word that ``MEM_INDEX`` names into ``MEM_DATA``;
       the response returns when the word is there
   * - 0x014 to 0x017
     - ``MEM_DATA0`` to ``MEM_DATA3``
     - RO
     - bits 31:0 to 127:96 of the word read; bits beyond the memory's width
       read zero, and core reset clears them
   * - 0x018
     - ``SLOT_STATE``
     - RO
     - for word ``MEM_INDEX[7:0]``: bits 1:0 slot kind (0 free, 1 counter,
       2 trigger), bit 2 counter fire pending, bit 8 list entry in use

.. list-table:: Top registers (node 8)
   :header-rows: 1

   * - address
     - name
     - access
     - description
   * - 0x000
     - ``INFO``
     - RO
     - bits 3:0 number of slices (8), bits 15:8 issue queue depth (16)
   * - 0x001
     - ``IQ_LEVEL``
     - RO
     - commands in the issue queue
   * - 0x002
     - ``LOOPBACK``
     - RW
     - counter-increment commands sent back as events, modulo 2\ :sup:`32`

Bits that the tables do not name read zero, and ``CTX_INDEX`` and
``MEM_INDEX`` keep only their named bits.

A write of ``0x011`` passes through the owning pipeline in order with the
slice's other work, so it sees every put, append and event that the pipeline
took before it. A ``MEM_READ`` of memory 0 to 2 waits while ``res_ready`` holds
the walk, and the slice takes no other ring access until it has finished, even
after a ring reset. Counts and ``CTX_STATE`` are read as they stand when the
access reaches the core side.

Memory words
~~~~~~~~~~~~

These are the words that ``MEM_DATA`` returns.

.. list-table::
   :header-rows: 1

   * - memory
     - layout
   * - match
     - 63:0 match bits, 127:64 ignore mask
   * - descriptor
     - 47:0 base, 79:48 size, 111:80 live offset, 127:112 zero
   * - link
     - 7:0 next entry, 8 this entry is the last, 9 use-once, 31:10 zero
   * - counter (counter slot)
     - 26:0 count, 53:27 head threshold, 61:54 head trigger slot, 62 head
       valid, 63 zero
   * - counter (trigger slot)
     - 26:0 own threshold, 53:27 next threshold, 61:54 next trigger slot,
       62 next valid, 63 zero
   * - trigger command
     - the 128-bit command

Resets
------

``rst_n`` and ``ring_rst_n`` can be asserted at any time and must be held low
for at least four cycles of their own clock. The core runs, and leaves a core
reset, with ``ring_clk`` stopped. Ring accesses wait until ``ring_clk`` runs.

Core reset alone:

- clears every portal context, in-use bit, slot kind, pending fire, error
  count, FIFO and credit, the issue queue, ``CTX_INDEX``, ``MEM_INDEX`` and
  ``LOOPBACK``. Memory contents are kept but are unreachable, since every list
  and counter is gone;
- ``hdr_ready``, ``ev_ready`` and ``app_ready`` are low from the second rising
  edge of ``clk`` after ``rst_n`` falls until at most 64 cycles after it
  rises. A transfer on the first two edges counts as one before the reset;
- a transfer accepted before the reset may be lost, and no result or command
  is owed for it. ``res_valid`` and ``cmd_valid`` are low from the second
  edge of ``clk`` after ``rst_n`` falls until new work produces them;
- a ring access to a slice or the top while its core side is in reset, or
  whose core-side access the reset cut off, gets a response with ``error``
  set, and the ring master repeats it. The ring keeps running. A request moves
  one stage per ``ring_clk`` cycle and the reset indication crosses two
  synchronizers each way, so the window depends on the node. With F and R the
  times at which ``rst_n`` falls and rises, T the ``ring_clk`` period and k the
  slice number (-1 for the top, whose stage comes first), an access taken at
  ``ring_i`` between F - (k + 1)T and R - kT always gets the error. One taken
  after both F + (5 - k)T and R + (2 - k)T never does, if ``rst_n`` was high
  for at least 6T before it fell. The bound from F matters only for a reset
  shorter than 3T.

Ring reset alone:

- clears every ring stage and the access in flight. The ring master sees that
  access as lost and must repeat it after the reset. A write that reached the
  core side before the reset took effect may have been done;
- ``ring_i_ready`` and ``ring_o_valid`` are low from the second rising edge
  of ``ring_clk`` after ``ring_rst_n`` falls until at most 16 ``ring_clk``
  cycles after it rises;
- the core keeps running, with its lists, counters and counts, and no data
  held in a crossing changes while the other side may still use it.

A slice's own ``rst_n`` and ``ring_rst_n`` are driven by the top, each from a
register in its own clock domain.

Where requests meet
-------------------

The engine applies every request atomically, in one order per slice, and each
request sees the state that the earlier ones left.

- Puts to one slice are applied in the order of their transfers at
  ``hdr_*``. External events at ``ev_*`` and loopback events are each applied
  in their own order. List appends at ``app_*`` are applied in the order of
  their transfers among themselves, and trigger appends and counter sets in
  the order of their transfers among themselves, so a trigger append or
  counter set can be applied ahead of a list append accepted before it.
- A put and an append to one slice are applied in either order unless the
  append was accepted at least 64 cycles before the put with ``app_*`` and
  ``hdr_*`` otherwise idle for that slice, in which case the append comes
  first. A put never sees a half-made list. Software that must see an append
  in effect reads ``CTX_STATE`` of the portal.
- An external event and a trigger append or counter set on one counter are
  applied in either order unless the append was accepted at least 64 cycles
  before the event with ``app_*`` and ``ev_*`` otherwise idle for that slice,
  in which case the append comes first. A loopback event and an append are
  applied in either order. Under the window rule for counts and thresholds
  above, every order of events and trigger appends gives the same set of
  fired commands in the end, since the threshold check follows every change.
  A counter set racing an event on its counter can give either outcome. A
  trigger append that names a predecessor that has fired is inserted at the
  head.
- A request is applied within 64 cycles of its transfer. The bound leaves out
  cycles in which a result or command waits at ``res_*`` or ``cmd_*`` with
  its ready low, walk steps beyond the head of a list, and the time taken by
  requests accepted before it.
- Two puts that hit one persistent entry get consecutive offsets, in order,
  however close they are.
- A put whose match unlinks a use-once entry is followed by puts to that
  portal that see the list without it. An append to that portal links behind
  the list as the put left it, so an entry appended behind the last entry
  while that entry is consumed is still reached.
- Results of one slice leave in the order of its puts. Results of different
  slices, and fired commands of different slices, leave in any order.
  Commands of one slice leave in the order of firing.
- Fires of different counters are in any order. Triggers of one counter fire
  in threshold order, equal thresholds in list order.
- A ring read sees every request that the owning pipeline took before it
  (``MEM_READ``), or the state at the moment it arrives (other registers).
- ``res_ready`` and ``cmd_ready`` may stay low for any time. Results and
  commands then wait in the engine, and the input links stop accepting when
  the buffers behind them are full. Counter events are still taken, because a
  counter marks a fire pending until the issue queue has room for it.
