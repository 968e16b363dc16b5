Elblag-PRS specification
========================

Elblag-PRS is the ingress packet parser of one four-port pipe of a 12.8 Tb/s
switch. Each of four 200GbE ports sends the first 128 bytes of every packet to
its own lane. A lane walks a per-tenant parse graph over the packet's headers,
one header per transition, and writes 32-bit containers into a 512-bit header
vector. A merge partition collects the finished vectors of the four lanes,
reorders their containers per tenant and sends one vector per cycle to the
first match-action stage. The block runs at 1.2 GHz on ASAP7 and is hardened
in three levels: the lane (``prs_lane``, placed four times), the merge
(``prs_merge``) and the top (``prs_top``).

The ports and registers seen by software and by the neighbouring blocks are
given in the interface specification. This document gives the data formats,
the parse algorithm, the pipelines and the physical plan.

The RTL is frozen at commit ``8b155fb``. It has changed once since, at commit
``c0e35db``, where each header bank got its own read enable because the SRAM
power report of run F2 showed reads that no transition uses (Power). The two
ECOs are changes to this frozen design, kept as patches, and their parts of
this document are marked as the ECO revision's.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - contents
     - SRAMs
     - layers
   * - lane
     - ``prs_lane``
     - ingress, context store, parse pipeline, tree, vector store, link out
     - 14 + ``TREE_LEVELS`` (18)
     - M1-M6
   * - merge
     - ``prs_merge``
     - link buffers, arbiter, per-tenant crossbar, vector link out
     - none
     - M1-M6
   * - top
     - ``prs_top``
     - APB slave, clock crossing, table-access distribution, reset
       synchronizers, four lanes and the merge
     - 72 in the lanes
     - M1-M7, power M8-M9

.. list-table::
   :header-rows: 1

   * - clock
     - period in ``func``
     - period in ``shift``
     - domain
   * - ``clk``
     - 833.3 ps
     - 10 ns
     - lanes, merge, core side of the top
   * - ``pclk``
     - 10 ns
     - 10 ns
     - APB slave and its registers

``clk`` and ``pclk`` are asynchronous. The only crossings are the command and
answer of the table-access handshake in the top, and the core reset's status
into the APB domain. In mode ``shift`` the scan enable is 1 and both clocks run
at 100 MHz from the tester. Capture is not a timing mode.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``TREE_LEVELS``
     - 4 (4 to 6 allowed)
     - tree levels, one 256x64 bank each; the last level holds the leaves
   * - ``CONTEXTS``
     - 32
     - packet contexts per lane
   * - ``LINK_CREDITS``
     - 3
     - vectors a lane may send before a credit returns; merge buffer entries
       per lane
   * - ``LOOP_CYCLES``
     - 2 x ``TREE_LEVELS`` + 6
     - cycles from a transition's pick to its write-back (14 at four levels)

``TREE_LEVELS`` stands in the lane package. It is the sizing parameter: each
level adds one 256x64 bank and two loop cycles, and throughput does not depend
on it. It was set after the first synthesis (see Size below).

Packets and ports
-----------------

A port sends a packet as one to four 32-byte beats on a valid/ready stream.
Beat ``k`` carries bytes ``32k`` to ``32k+31``, byte 0 of a beat in data bits
7:0. The last beat has ``last`` set and ``bytes`` gives its valid bytes (0
means 32). The tenant is taken from the first beat. The received byte count is
``32 x (beats - 1) + bytes``, from 1 to 128. A packet of more than four beats
breaks the port rule. The lane then takes the extra beats and drops them, and
the received byte count is 128.

Lane
----

Contexts
~~~~~~~~

A lane holds 32 packet contexts. A context is taken from a free list at a
packet's first beat and becomes ready once its last beat is written. The
contexts retire in allocation order, so a lane's vectors leave in its port's
packet order. Each context has these flops, used only at allocation and at
retirement: tenant, received byte count, and the result of the parse (status,
final state, end offset, transition count, L3 and L4 offsets, overrun flag
and container valid mask).

The context RAM (1R1W 32x46) holds the loop state of each context between
transitions. It is read once at each pick and written once at each write-back
that continues the parse. A context's first transition does not read it and
takes all fields as zero.

.. list-table:: Context word
   :header-rows: 1

   * - bits
     - field
   * - 3:0
     - state
   * - 10:4
     - offset
   * - 14:11
     - transitions done
   * - 21:15
     - L3 offset
   * - 28:22
     - L4 offset
   * - 29
     - length overrun
   * - 45:30
     - container valid mask

Header store
~~~~~~~~~~~~

Eight 1R1W 64x64 banks hold the headers. Context ``c`` owns rows ``2c``
(bytes 0 to 63) and ``2c+1`` (bytes 64 to 127). Bank ``b`` holds bytes ``8b``
to ``8b+7`` of a row, the lowest byte in bits 7:0. A beat fills half a row, so
each beat writes four banks with a full mask.

A transition reads the window at its offset ``o``. Each bank has its own read
address, and bank ``b`` reads the 8-byte group ``g`` in ``o/8`` to ``o/8+7``
with ``g mod 8 = b``, from row ``2c + g/8``. A row past ``2c+1`` is clamped to
``2c+1``. The eight groups are then rotated into byte order from
``8 x (o/8)``. Every byte at or past the received byte count reads as zero, so
a window never shows another context's bytes or an older packet.

Window byte ``i`` is packet byte ``o + i``. Fields must lie in window bytes 0
to 55. Table entries that place a field past that are reserved: the content of
such a field is not specified, but the parse still ends normally.

Field table
~~~~~~~~~~~

One 256x128 entry per tenant and state, at index ``{tenant, state}`` (tenant
in bits 7:4).

.. list-table:: Field table entry
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 9k+0
     - ``ext_valid[k]``
     - extractor ``k`` (0 to 3) writes a container
   * - 9k+2 : 9k+1
     - ``ext_slot[k]``
     - container number is ``4 x slot + k``
   * - 9k+8 : 9k+3
     - ``ext_offset[k]``
     - first window byte of the container, 0 to 52
   * - 41:36
     - ``key_offset``
     - first window byte of the key, 0 to 40
   * - 47:42
     - ``len_offset``
     - window byte that holds the length field, 0 to 55
   * - 50:48
     - ``len_shift``
     - right shift of that byte
   * - 58:51
     - ``len_mask``
     - mask after the shift; 0 gives a constant length
   * - 60:59
     - ``len_scale``
     - left shift after the mask (x1, x2, x4, x8)
   * - 67:61
     - ``len_add``
     - constant added
   * - 68
     - ``mark_l3``
     - record the current offset as the L3 offset
   * - 69
     - ``mark_l4``
     - record the current offset as the L4 offset
   * - 127:70
     -
     - reserved, written as zero, ignored

The header length is
``((win[len_offset] >> len_shift) & len_mask) << len_scale) + len_add`` and
the next offset is ``o`` plus that length. A container holds four window bytes
big-endian: the byte at ``ext_offset`` lands in bits 31:24.

Key and tree
~~~~~~~~~~~~

The key is window bytes ``key_offset`` to ``key_offset + 15``, the first byte
in key bits 127:120. Key bit number ``n`` (0 to 127) is ``key[127 - n]``, so
number 0 is the top bit of the first key byte.

The tree has ``TREE_LEVELS`` levels with one 256x64 bank each. Levels 1 to
``TREE_LEVELS - 1`` hold internal nodes and the last level holds leaves. The
level-1 address is ``tenant_base[tenant] + state``, modulo 256.

.. list-table:: Internal node
   :header-rows: 1

   * - bits
     - field
   * - 6:0
     - key bit number
   * - 15:8
     - child address in the next level when the bit is 0
   * - 23:16
     - child address in the next level when the bit is 1
   * - 63:24
     - reserved

.. list-table:: Leaf
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - value
   * - 31:16
     - mask
   * - 35:32
     - slice position ``p``, 0 to 14; the slice is key bytes ``p`` and
       ``p+1``, byte ``p`` in slice bits 15:8
   * - 39:36
     - next state on a match
   * - 40
     - end the parse on a match
   * - 44:41
     - next state on a miss
   * - 45
     - end the parse on a miss
   * - 63:46
     - reserved

The leaf matches when ``((slice ^ value) & mask) == 0``.

Transition
~~~~~~~~~~

A transition of a context in state ``s`` at offset ``o``, with ``n``
transitions done, does the following.

#. Reads field table entry ``{tenant, s}`` and the window at ``o``.
#. Writes each valid extractor's container and sets its bit in the valid
   mask. A later transition that writes the same container overwrites it.
#. Computes the header length and the next offset ``o2``.
#. Sets the length overrun flag when ``len_mask`` is not zero and ``o2`` is
   past the received byte count.
#. Records ``o`` as the L3 or L4 offset where the entry marks it.
#. Walks the tree with the key and takes the next state and end flag from the
   leaf.
#. Ends the parse, or writes back state, ``o2``, ``n + 1`` and the flags.

The transition limit is reached when ``n + 1`` is equal to or greater than
the limit register, so a limit of 0 or 1 ends every parse after one
transition. Each transition reads the register in its end checks (cycle 5 of
the transition pipeline). A write that lowers the limit to ``n`` or less
therefore ends a parse in flight at its next transition.

The parse ends, with the first status in this list that applies:

.. list-table:: Parse status
   :header-rows: 1

   * - code
     - name
     - condition
   * - 4
     - ``TRUNC``
     - reserved for the lane ECO: a length field reaches past the received
       bytes
   * - 1
     - ``DONE``
     - the leaf ends the parse
   * - 2
     - ``OFFSET``
     - ``o2`` is past 127
   * - 3
     - ``LIMIT``
     - ``n + 1`` reaches the transition limit (lane register, reset value 8)

The base revision never reports ``TRUNC``. Code 0 never appears on the link.
The final state is the state in which the last transition ran, and the end
offset is ``o2``, held at 255 when it is larger.

ECO revision: length check
~~~~~~~~~~~~~~~~~~~~~~~~~~

In the ECO revision a length taken from a header field is checked against
the bytes left in the packet. A transition whose entry has a ``len_mask``
other than zero and whose next offset ``o2`` is past the received byte count
``B`` (``o2 > B``) ends the parse with ``TRUNC``. This is the condition that
sets the length overrun flag in the base, so the check adds no new compare.
``TRUNC`` stands at the head of the priority and wins over ``DONE``,
``OFFSET`` and ``LIMIT`` in the same transition.

The check takes ``o2`` as computed by the length rule, whatever the field's
value. A length byte at packet byte ``o + len_offset`` is read like any other
window byte, so it holds the packet's byte when that position is below ``B``
and reads as zero at or past ``B``. A field that is zero, or reads zero, gives
a header length of ``len_add``, and the parse still ends with ``TRUNC`` when
``o + len_add`` is past ``B``. Constant lengths (``len_mask`` of zero) are not
checked, as in the base: their ``o2`` may pass ``B`` and the parse goes on,
or ends with ``OFFSET`` past 127.

Apart from the status, a truncating transition does all the work of the
base's last transition:

- Its valid extractors write their containers and set their valid bits,
  with window bytes at or past ``B`` read as zero.
- Its L3 and L4 marks are recorded.
- The tree is walked, but the leaf's next state and end flag are not used.
- The context RAM is not written, and the result flops take the outcome
  below.

.. list-table:: Metadata of a parse that ends with ``TRUNC``
   :header-rows: 1

   * - field
     - value
   * - parse status
     - 4
   * - final state
     - ``s``, the state in which the truncating transition ran
   * - end offset
     - ``o2``, held at 255 when it is larger
   * - transitions
     - ``n + 1``, the truncating transition included
   * - container valid mask, L3 and L4 offsets
     - as left by the truncating transition
   * - length overrun
     - 1

Because every transition that sets the overrun flag now ends the parse, the
flag is never carried into a later transition. It is 1 exactly when the
status is ``TRUNC``. A parse that does not truncate reports the base's
outcome, with the overrun flag at 0.

The cases that the testbench must cover give these outcomes. ``B`` is the
received byte count and ``len_mask`` is not zero in each of them.

.. list-table:: Length check cases
   :header-rows: 1

   * - case
     - ``o2``
     - outcome
   * - length in range
     - below ``B``
     - no end from the check, and the base's conditions decide
   * - length exactly at the bytes left
     - equal to ``B``
     - no end from the check. With ``B`` = 128 the parse ends with
       ``OFFSET``, since ``o2`` is past 127, and the overrun flag is 0
   * - length one past the bytes left
     - ``B + 1``
     - ``TRUNC``, end offset ``B + 1``
   * - length field of zero
     - ``o + len_add``
     - ``TRUNC`` when ``o + len_add`` is past ``B``, otherwise no end from
       the check
   * - length field in the last byte of the window
     - from that byte
     - the byte is read as received when it lies below ``B`` (at packet byte
       ``B - 1``, or at window byte 55, the last that a field may use) and
       as zero otherwise, and the rule above applies
   * - any of the above with a leaf end, ``o2`` past 127 or the limit reached
     - as above
     - ``TRUNC`` where the check ends the parse, otherwise the base's status
       (``DONE``, then ``OFFSET``, then ``LIMIT``)

Note that with ``B`` below 128 an ``o2`` past 127 is also past ``B``, so a
length field that carries the offset past 127 reports ``TRUNC`` rather than
``OFFSET``.

The compare is made in the offset-update stage (cycle 5), where the base
already makes it for the overrun flag, and travels with the transition to
the leaf. The status by priority (cycle 12) then puts it ahead of the leaf
end, and the write-back (cycle 13) fills the result flops instead of the
context RAM. The loop keeps ``2 x TREE_LEVELS + 6`` cycles. The offset-update
stage gains no logic, so the slack kept there for the ECO (see Timing plan)
remains unused.

Cycle table
~~~~~~~~~~~

A lane starts one transition per cycle while a context is ready. Every SRAM's
read data goes straight into a flop. The loop's SRAM addresses, and the read
enables that go with them, are formed by logic in the cycle before the SRAM's
edge, so that the macro's own input register is the stage boundary. Cycle ``n`` below ends with the edge that
captures its work.

.. list-table:: Transition pipeline, ``TREE_LEVELS`` = 4
   :header-rows: 1

   * - cycle
     - work
   * - 0
     - pick a ready context (round robin), context RAM read address and
       enable
   * - 1
     - context word out of the RAM; tenant, received count and first flag
       from the context flops
   * - 2
     - field table address, eight header bank addresses, level-1 address
       from tenant base and state
   * - 3
     - field table, header banks and level 1 read; zero mask of the 64
       bytes from the received count
   * - 4
     - rotate by 8-byte groups and zero the bytes past the received count;
       length byte taken from the unrotated banks; key and extractor
       positions, ``o + len_add`` and the room left to the received count
       prepared
   * - 5
     - key cut, four extractors, length rule, next offset, end checks
       (offset, limit, overrun); container data registered
   * - 6
     - container writes; level-1 select (key bit) and level-2 address
   * - 7, 9
     - levels 2 and 3 read
   * - 8, 10
     - levels 2 and 3 select and next address
   * - 11
     - level 4 (leaf) read
   * - 12
     - leaf masked compare, next state, status by priority
   * - 13
     - context RAM write-back, or the context's result flops and done flag;
       the context is ready for a pick in cycle 14

Each added tree level inserts one read and one select cycle before the leaf
read, so the loop is ``2 x TREE_LEVELS + 6`` cycles. The lane asserts this
latency for every transition picked since the last core reset, which clears
the transitions in flight, and that the context RAM gets at most one read and
one write in any cycle.

Table access by bubble
~~~~~~~~~~~~~~~~~~~~~~

The field table and the tree banks are single-port. A table read or write from
the top takes a bubble: the scheduler skips one start, and the command travels
down the pipeline in that slot, reading or writing its bank in the cycle where
a transition would have read it. The answer (``tbl_ack`` and ``tbl_rdata``)
is returned ``2 x TREE_LEVELS + 8`` cycles after ``tbl_valid``, when the slot
leaves the pipeline. The register targets answer two cycles after
``tbl_valid``. A lane takes one command at a time. A packet in flight sees either the old or the new entry, and an
entry is never torn. The tenant base and limit registers are written directly.

The top leaves at least 256 ``clk`` cycles between two bubbles taken from a
lane while parsing is enabled: it keeps one count for all lanes, and sends a
field table or tree command no earlier than 256 cycles after the last command
that took a bubble on any lane (Elblag-PRS interface, APB registers). The lane then loses at most one start in 256,
and still parses four-header packets at 298.8 Mpps, above the 297.6 Mpps
minimum-frame rate.

Vector store and retirement
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four 1R1W 64x64 banks with 32-bit half masks hold the vectors. Container ``n``
sits in bank ``n mod 4``, row ``2c + n/8``, half ``(n/4) mod 2``, so extractor
``k`` writes only bank ``k`` and the four writes of a cycle never collide. The
valid mask marks the written containers, so the banks are never cleared.

The oldest context retires once its parse is done: its two rows are read
into the link register in two cycles and the context returns to the free
list. The vector (container 0 in bits 31:0) and the metadata are sent when
the lane holds a link credit, so a lane whose link stands still holds 33
packets.

.. list-table:: Metadata
   :header-rows: 1

   * - bits
     - field
   * - 3:0
     - tenant
   * - 5:4
     - lane
   * - 21:6
     - container valid mask
   * - 24:22
     - parse status
   * - 28:25
     - final state
   * - 36:29
     - end offset
   * - 44:37
     - received byte count
   * - 48:45
     - transitions
   * - 55:49
     - L3 offset (0 when not marked)
   * - 62:56
     - L4 offset (0 when not marked)
   * - 63
     - length overrun

Lane link
~~~~~~~~~

The link carries ``link_valid`` (one cycle per vector), ``link_vector``,
``link_meta`` and ``link_backlog``, the count of finished vectors waiting in
the lane, held at 7. The merge returns one ``link_credit`` pulse per vector
that leaves its buffer. The lane starts with ``LINK_CREDITS`` credits after a
core reset. Both ends of the link are registered and the top adds no register.

Merge
-----

The merge captures each link in a register and writes the vector into that
lane's buffer of ``LINK_CREDITS`` entries.

The arbiter grants round robin among the lanes whose buffer holds a vector,
while the downstream credit count is not zero and parsing is enabled. A grant
counts against the lane's buffer and the downstream credits in the cycle it is
made, so a vector is never granted twice. The grant is registered and drives
the 576-bit select in the next cycle. The entry then leaves the buffer and its
credit returns to the lane.

The crossbar holds sixteen 4-bit source numbers per tenant. Output container
``j`` is input container ``sel[tenant][j]``, and so is its valid bit. A
container whose valid bit is clear is sent as zero. The tenant's select word is
read in one stage and the 16:1 container multiplexers act in the next. The
vector is registered at the east edge.

The downstream credit count is zero after a core reset. It is loaded from the
credit register (reset value 8) when the parse enable is first set after the
reset. ``vec_credit`` pulses that come earlier are ignored. A later write of
the credit register changes the count only after the next core reset and
enable.

The merge registers each lane's backlog and keeps the largest value seen per
lane in a status register.

Credit loop
~~~~~~~~~~~

.. list-table:: Lane-to-merge credit loop
   :header-rows: 1

   * - cycle
     - event
   * - 0
     - vector sent (``link_valid``), lane credit count decremented
   * - 1
     - merge link register captures the vector
   * - 2
     - vector written into the lane's buffer
   * - 3
     - earliest grant (registered)
   * - 4
     - entry read into the select stage, credit pulse registered
   * - 5
     - lane credit count incremented
   * - 6
     - earliest reuse of the credit

Round robin can hold a lane's grant for three more cycles, so a credit comes
back within 9 cycles. Three credits carry 3 vectors per 9 cycles, above the one
vector per four cycles that a lane produces.

ECO revision: deepest backlog first
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the ECO revision the arbiter grants first the lane that reports the
deepest backlog, and the round robin decides only among lanes that tie. The
rest of the merge is as in the base: the lanes' buffers, the credit counts,
the grant register and the 576-bit select that it drives in the next cycle.

The compared value is each lane's backlog register in the merge, which is
loaded from ``link_backlog`` at every edge. A pick made in cycle ``n``
therefore compares the values that the links drove in cycle ``n - 1``. The
value counts the finished vectors that wait in the lane, held at 7. Vectors
that already sit in the merge's buffer are not counted, so a lane whose
vectors all wait in the merge reports 0, and lanes at 7 tie however many
vectors they hold.

.. list-table:: Arbiter registers in the ECO revision
   :header-rows: 1

   * - register
     - width
     - after a core reset
     - meaning
   * - backlog, one per lane
     - 3
     - follows ``link_backlog``, which the lane clears
     - the value compared in the next cycle
   * - round-robin pointer
     - 2
     - lane 3
     - the lane granted last
   * - grant
     - 4
     - 0
     - the pick of the previous cycle, one-hot; drives the select

In every cycle the arbiter picks as follows.

#. A lane is eligible while its buffer holds a vector that has not been
   granted, as in the base. No lane is picked while the downstream credit
   count is zero or parsing is disabled.
#. An eligible lane is a candidate when no other eligible lane has a larger
   backlog register. A lane whose buffer is empty is never picked, and it
   holds back no other lane, whatever its backlog. While any lane is
   eligible at least one is a candidate, so the arbiter picks in exactly the
   cycles in which the base would.
#. The pick is the first candidate in the order pointer + 1, pointer + 2,
   pointer + 3 (modulo 4), with the pointer's own lane last.
#. The pointer moves to the picked lane at every pick, whether the backlog
   or the round robin decided it, and holds in a cycle without a pick.

A pick made in cycle ``n`` is seen at the merge's ports as the lane's
``link_credit`` pulse in cycle ``n + 2`` and as ``vec_valid`` in cycle
``n + 3``. The backlogs that decided it are those on the links in cycle
``n - 1``, three cycles before the credit pulse.

.. list-table:: Outcomes of the arbiter cases
   :header-rows: 1

   * - case
     - outcome
   * - eligible lanes with different backlogs
     - the lane with the largest is picked, in every cycle until its buffer
       is empty or another eligible lane reports more
   * - two eligible lanes tied at the largest backlog
     - they are picked alternately while both stay eligible and tied, the
       first being the one that comes first after the pointer
   * - all four eligible and equal
     - lane order from the pointer + 1, so 0, 1, 2, 3 while the pointer
       still holds its reset value
   * - a lane that stays the shallowest
     - not picked in any cycle in which another eligible lane has a larger
       backlog; picked in the first cycle with a pick in which none has
   * - a deep backlog behind an empty buffer
     - that lane is not picked and the others are picked as if it were absent
   * - downstream credits withheld, then released
     - no pick and no pointer move while the count is zero; the first pick
       after a credit returns compares the backlogs of its own cycle

The arbiter keeps no age, so a lane can starve. It is passed over for as
long as another eligible lane reports a deeper backlog, and the merge sets
no bound on that wait. Note that a lane whose port keeps sending does not
stay the shallowest: once its three buffer entries wait in the merge, its
link has no credit, its finished vectors stay in the lane and its backlog
climbs to 7, where it ties with every other lane at 7. A lane whose port
has stopped reports 0 and waits until each other lane reports 0 or has an
empty buffer. A lane that stays among the candidates is
picked after at most three picks of other lanes.

The credit loop keeps the cycles of its table. The compare adds logic ahead
of the grant register but no register, so the earliest grant is still in
cycle 3, and a credit comes back three cycles after its lane's grant. The
bound of 9 cycles now holds only for a lane that is a candidate in every
cycle from cycle 3 until its grant, while the downstream credit count and
the parse enable allow a pick in each. A lane that waits behind a deeper
one has no bound from the merge.

The arbiter still picks whenever a lane is eligible and credits allow, so
the merge's total rate, the downstream credits and the crossbar see the
traffic of the base; only the order between lanes changes. The throughput
requirement of 297.6 Mpps stands on every port. At that rate each lane
finishes 0.248 vectors per cycle, and the four together 0.992 of the merge's
one per cycle. A lane that falls behind builds a deeper backlog and is
served first, so the rule tends to even out the port rates.

Top
---

The APB slave and its registers run on ``pclk``. A table access crosses to
``clk`` by a four-phase request and acknowledge handshake. The command is held
stable while the request is high, and the core side captures it when it sees
the request. The answer is held stable while the acknowledge is high.

On the core side, table-access distribution sends a lane write to the lanes
in its lane mask and a lane read to the lane in its lane field, merge
commands to the merge, and returns the answer of
one selected lane. The buses to the partitions are retimed by two register
stages each way. The parse enable register is on the core side and is
distributed to all partitions.

Resets
------

``rst_n`` (core) and ``presetn`` (APB) are active low. Each is synchronized to
its clock by two plain flops. Only the synchronizer's output is distributed,
through one more register per partition, and it acts as a synchronous reset,
so both edges are timed as ordinary logic. ``rst_n`` is also synchronized into
the ``pclk`` domain for the APB slave. In test mode the synchronizers are
bypassed so that the tester controls the reset.

A core reset clears every context, pipeline, buffer and credit, the core side
of the handshake, the configuration registers and the parse enable. SRAM
contents are kept. An APB reset clears the APB slave and the APB side of the
handshake. The minimum lengths and the behaviour at the ports are given in
the interface specification.

Size
----

At the first synthesis (slow corner, scan-ready flops and clock gates in,
registers kept by name) a lane came to 25,434 cells at four tree levels,
26,499 at five and 27,511 at six, the merge to 26,016 and the top's own logic
to 6,258. Every depth gives more than the 114,000 cells estimated for the
block, so the depth is four, the smallest allowed: 133,993 cells and 72
SRAMs. The run record on sizing gives the counts and their causes.

Timing plan
-----------

Setup is closed at SS (0.63 V, 100 C) with 25 ps of uncertainty and 5% OCV
on cells and nets, and 10% on the SRAMs, whose views are typical only. Hold
is closed at SS and FF with 8 ps. Every port budget counts from the mean clock
arrival at the port registers, so the clock insertion of each level is
published in its timing view and balanced by the level above. Each view is
timed at the clock transition that its parent delivers: the top's leaf slew
at a partition's clock pin, and at the top the chip's clock as the
integration notes state it. The top's tree builder balances a partition's
pin against the view's latest arrival at zero slew, so the top lags each
pin by that figure less the mean latency of the partition's flops at SS,
computed before the tree stage.

Every level registers its ports. A path between two levels is therefore one
flop to one flop, shared out as the sending level's output budget, the top's
wire and the receiving level's input budget.

.. list-table:: Partition port budgets (ps, input and output)
   :header-rows: 1

   * - interface
     - budget
     - derivation
   * - lane ``in_*``
     - 325
     - the top's 300 plus 25 for the top's port buffer and at most 12 um of
       west strip; pins face the top's pins one for one
   * - merge ``vec_*``
     - 400
     - the top's 375 plus 25 for the same reasons on the east strip
   * - lane ``link_*``, merge ``link*_``
     - 475 each side
     - 833 - 25 leaves 808; each side keeps about 333 for its own flop and
       buffers, the top's wire (lane 0 over lane 1, about 110 um of M7 with
       one repeater) takes 100 and the skew between partitions 50
   * - lane ``tbl_*``, merge ``cfg_*``, ``rst_n``, ``lane_id``
     - 400
     - the table-access and reset buses are retimed in the top; the last
       stage to lane 0 or lane 3 is about 200 um of buffered wire, 250 ps at
       worst
   * - scan ports, ``func``
     - 400 (partitions), 200 (top)
     - scan paths are timed in ``func`` only so that they stay short
   * - scan ports, ``shift``
     - 2,000 (partitions), 4,000 (top)
     - a fifth and two fifths of the 10 ns shift clock

Inputs are driven by a ``BUFx4`` cell. Outputs carry 5 fF at a partition and
10 fF at the top.

The minimum delays are set for hold at FF. Each port budget counts from the
reference register that sign-off picks nearest the mean arrival, and the
hold check launches an input at that register's early arrival and captures
it at the port register's late arrival, with no common path credited. In the
lane this takes about 21 ps of the tree's OCV at FF on top of the 8 ps of
uncertainty and the flop's hold time, so an input with a budget of 0 needs
about 25 ps of delay after its port buffer.

A partition input driven by another partition's register, or by the top's
retiming registers, gets the time that the driving path really gives. We
measure it in flat hold timing at FF: for each input register, the flat
slack less the slack in its own level's sign-off is the input delay that the
other levels give (the equivalent input delay below). Where the own
sign-off already has a budget, it is added back. A budget is at most the
worst equivalent input delay less 7.6 ps, by which a rebuilt level's
registers may move, and less 8 ps, rounded down to 5 ps. Inputs from chip
pins keep the top's own budget of 0.

A link or credit output has a minimum output delay of -10 ps, so it must not
change until 18 ps after the driver's mean arrival at FF. This is what the
lane's flow keeps without hold buffers. The rest of the link budgets rests
on the link register's own clock-to-output, and the flat hold timing at FF
covers it.

.. list-table:: Partition hold budgets at FF (ps)
   :header-rows: 1

   * - port group
     - driver
     - receiver
     - worst equivalent input delay, run PH2 / PH3
     - minimum input delay
     - minimum output delay
   * - merge ``link0_*``
     - lane 0 link registers
     - merge link registers
     - 80.5 / 63.7
     - 35
     - -10 (lane ``link_*``)
   * - merge ``link1_*``
     - lane 1 link registers
     - merge link registers
     - 48.5 / 53.6
     - 15
     - -10 (lane ``link_*``)
   * - merge ``link2_*``
     - lane 2 link registers
     - merge link registers
     - 46.6 / 63.0
     - 20
     - -10 (lane ``link_*``)
   * - merge ``link3_*``
     - lane 3 link registers
     - merge link registers
     - 80.6 / 73.1
     - 50
     - -10 (lane ``link_*``)
   * - lane ``link_credit``
     - merge credit registers
     - lane credit register
     - 87.6 / 69.4
     - 5
     - -10 (merge ``link*_credit``)
   * - lane ``tbl_*``
     - top command retiming registers
     - lane table registers
     - 40.9 / 34.9
     - 25
     - 0 (lane ``tbl_ack``, ``tbl_rdata``)
   * - merge ``cfg_*``
     - top command retiming registers
     - merge configuration registers
     - 49.2 / 65.4
     - 30
     - 0 (merge ``cfg_ack``, ``cfg_rdata``)
   * - lane and merge ``rst_n``, lane ``lane_id``
     - top reset registers, ties
     - reset registers
     - -
     - 0
     - -
   * - lane ``in_*``, merge ``vec_credit``
     - chip pins through the top's port buffers
     - lane stream registers, merge credit register
     - -12.8 / -21.2 (lane ``in_*``)
     - 0
     - 0 (lane ``in_ready``, merge ``vec_*``)
   * - scan ports, both modes
     - scan flops of the neighbouring level
     - scan flops
     - -
     - 0
     - 0

Run PH2 is the partitions of run PH1 timed flat with the top of run PH2,
and run PH3 the levels rebuilt with these budgets (runs/port_hold.rst). The
link budgets lie below what run PH2 allows. The credit budget stays at 5 ps,
since the credit's path follows the merge's placement. In run PH3 the table
bus of lane 2 gives 34.9 ps, which keeps the 8 ps margin over its 25 ps
budget but not the 7.6 ps for a rebuilt level. The stream inputs give less
than their budget in flat timing, and the lane's own hold slack covers the
difference.

These budgets hold for the top's clock as built in releases 1.1 and 1.2,
whose flat hold timing at FF passes in both modes (+7.1 ps in run R2 and
+4.0 ps in run R3). The top's
tree builds the partitions' clock pins with computed lags
(``BLOCK_CLOCK_LAGS``) and its retiming registers with leads
(``REGISTER_CLOCK_LEADS``), and the builder's own tree moves by tens of ps
between builds that differ only in these. A rebuilt top must therefore keep
every link, table and credit path met in the flat hold timing at FF of both
modes.

The clock crossing is timed by ``set_max_delay`` of one ``clk`` period with
the clock latencies ignored, and its hold is not checked. It covers the
command and answer buses, which are held stable around the handshake, and the
raw resets into their synchronizers.

The offset-update stage of the lane keeps 10% of the period (83 ps) as slack
for the lane ECO, and the merge arbiter's path to its grant register does the
same for the merge ECO.

Floorplan
---------

The outline's height is 1.5 times its width. The levels are stacked from
north to south, so that every lane touches the west edge and every lane link
runs north-south, the direction of M7.

.. list-table:: Rows of the top, north to south
   :header-rows: 1

   * - row
     - content
     - lower edge y (um)
   * - north strip
     - APB and test pins
     - 462.96
   * - lane 0
     - ``prs_lane``, R0
     - 374.40
   * - lane 1
     - ``prs_lane``, R0
     - 275.04
   * - middle row
     - top logic (west), merge (east, from x = 105.41)
     - 201.02
   * - lane 2
     - ``prs_lane``, MX
     - 101.54
   * - lane 3
     - ``prs_lane``, MX
     - 2.18

- The lane is 301.32 x 88.56 um. Its height is set by the 84 um field table.
  Its 18 macros take 7,124 um2 and its placed cells and taps about 4,610 um2,
  so 46% utilization needs a core of 25,846 um2 and a width of 299.16 um.
- The merge is 206.66 x 63.18 um, from about 6,240 um2 of placed cells at
  50%. Its east edge carries the 578 vector pins, and its north and south
  edges the links of lanes 0 and 1 and of lanes 2 and 3.
- The top is 322.92 x 484.38 um. The channels between rows and the west and
  east strips are 10.8 to 10.9 um.
- The lane's macros stand in columns from west to east in the order of the
  data flow: header banks by the port pins, then the field table and context
  RAM, the tree banks with the key pipeline beside them, and the vector banks
  by the link pins. Macros keep R0 or MY so that their M4 pins stay
  horizontal, and every pin edge faces a logic channel with room for hold
  buffers.
- Lane link pins are on the lane's south edge under the merge's x range.
  Lanes 2 and 3 are mirrored about x, so the same edge faces north. Lane 0's
  link crosses lane 1 on M7, and lane 3's crosses lane 2. Because a mirrored
  lane puts M4 and M6 pins on different tracks, the lane's signal pins are on
  M4 only.
- One third of the M7 tracks (33.4%) is kept free by ten routing blockages
  10.8 um wide, west of the table-access pins and away from the link
  corridors.
- Partitions have M1 rails and M5/M6 straps, with their supply pins on M6.
  The top has M8/M9 straps that reach the partitions' pins through M7 outside
  the reserved bands.

Power
-----

The static IR drop is at most 2.5% of the supply on each rail, shared as
1.0% within a partition and 1.5% in the top's grid, because the drops of the
levels add. The SRAM budget is 2.0 mW for each 256-word SRAM and 0.8 mW for
each smaller one. The drop analysis takes the SRAMs' power from the kit's
views at the workload's activity.

Every SRAM clock is gated by a clock gate while its port is idle, and a port
is enabled only in a cycle whose access is used. The accesses of one
four-header packet are:

.. list-table:: SRAM accesses per packet of four headers
   :header-rows: 1

   * - SRAM
     - reads
     - writes
     - budget (mW)
   * - context RAM
     - 3, none at the first transition
     - 3, none at the last transition
     - 0.8
   * - header bank
     - up to 4, one per transition
     - one per beat into its half row (1 at 64 bytes, 2 at 128)
     - 0.8
   * - field table
     - 4
     - none
     - 2.0
   * - tree level
     - 4
     - none
     - 2.0
   * - vector bank ``k``
     - 2, one per row at retirement
     - one per transition whose extractor ``k`` is valid
     - 0.8

A table bubble adds one access to its target bank, at most one in 256
cycles. A header bank is not read where its group lies wholly past the
received byte count, because the zero mask clears all of its bytes. For a
64-byte packet with headers at offsets 0, 14, 18 and 38 this leaves 25 of
the 32 header reads.

The kit's SRAM views charge 1.345 pJ on every edge of a clock pin and almost
nothing on the enables, addresses and data, whatever the SRAM's size. An
access therefore costs 2.7 pJ, and a port that runs every cycle draws about
3.2 mW at 1.2 GHz. These figures are placeholders, so the kit's SRAM power
is reported beside the budget as an estimate. At line rate (297.6 Mpps,
0.248 packets a cycle), with the packet above and ten container writes per
packet, a lane makes 77 SRAM accesses a packet, 19.1 a cycle. On the kit's
views that is 61.6 mW, plus 2.3 mW of leakage, against the 20.4 mW budget,
so the budget holds only for SRAMs with under a third of the kit's energy
per access.

The bench's workload test parses in 5,615 of its 17,550 cycles; the rest is
reset and table load. Sign-off's power and drop checks therefore count
activity over the parse window alone, from the first transition start to
the last one's write-back (9,879 to 14,567 ns at four levels, 11,358 to
16,052 ns at five), where a lane starts a transition in nearly every cycle,
and the grid's drop is judged at that line-rate power.

Five-level derivative
---------------------

The five-level derivative is the frozen RTL built with ``TREE_LEVELS`` = 5.
The build sets the depth with the define ``PRS_TREE_LEVELS=5``, for synthesis
and for the testbench alike, and the lane package takes 4 where the define is
absent. Each lane gains a fifth 256x64 tree bank and its loop two cycles. The
rest of this document holds for the derivative as written, apart from the
figures in this section.

.. list-table:: Levels of the five-level derivative
   :header-rows: 1

   * - level
     - module
     - contents
     - SRAMs
   * - ``prs_lane5``
     - ``prs_lane`` at five levels
     - the lane with five tree banks
     - 19
   * - ``prs_merge``
     - ``prs_merge``
     - the four-level merge, reused unchanged
     - none
   * - ``prs_top5``
     - ``prs_top`` at five levels
     - the top with four five-level lanes and the merge
     - 76 in the lanes

No part of the merge's RTL depends on the depth, and its synthesized netlist
at five levels is byte-identical to the four-level one. The derivative
therefore places the four-level merge as it stands.

Pipeline and table access
~~~~~~~~~~~~~~~~~~~~~~~~~

Cycles 0 to 5 are those of the four-level table. The fifth level adds one
read and one select cycle ahead of the leaf read, which moves from cycle 11
to cycle 13, and the loop is 16 cycles. The lane's loop assertions take their
length from ``LOOP_CYCLES``, so they check 16 cycles on every transition.

.. list-table:: Transition pipeline, ``TREE_LEVELS`` = 5
   :header-rows: 1

   * - cycle
     - work
   * - 0 to 5
     - as at four levels
   * - 6
     - container writes; level-1 select (key bit) and level-2 address
   * - 7, 9, 11
     - levels 2, 3 and 4 read
   * - 8, 10, 12
     - levels 2, 3 and 4 select and next address
   * - 13
     - level 5 (leaf) read
   * - 14
     - leaf masked compare, next state, status by priority
   * - 15
     - context RAM write-back, or the context's result flops and done flag;
       the context is ready for a pick in cycle 16

The status by priority and the write-back, which carry the lane ECO's length
check in cycles 12 and 13 at four levels, are in cycles 14 and 15.

A table bubble reaches tree level ``t`` (2 to 5) in cycle ``2t + 3``, so
level 5 in cycle 13, and level 1 in cycle 3 as before. The answer leaves the
lane 18 cycles after ``tbl_valid`` (``2 x TREE_LEVELS + 8``). The bubble
spacing and the rate that it leaves do not depend on the depth.

SRAMs and power
~~~~~~~~~~~~~~~

A lane holds 19 SRAMs: eight header banks, the context RAM, the field table,
five tree banks and four vector banks. The block holds 76. The fifth tree
bank is read four times for a packet of four headers, like every level, and
has the 2.0 mW budget of a 256-word SRAM.

.. list-table:: Lane SRAM budget
   :header-rows: 1

   * - depth
     - SRAMs
     - budget (mW)
     - accesses per packet of four headers
   * - four levels
     - 18
     - 20.4
     - 77
   * - five levels
     - 19
     - 22.4
     - 81

Outlines
~~~~~~~~

The derivative's outlines follow the four-level rules: 46% utilization in
the lane by macros and placed cells over the core, a top of 1.5:1, the
0.054 um site and 0.27 um row grid, and 1.08 um between die and core.

- The lane's 19 macros take 7,826.7 um2, the four-level 7,124.5 um2 and a
  fifth tree bank of 16.72 x 42 um. Its placed cells are estimated at
  4,784 um2, the five-level lane's synthesized standard-cell area of
  3,807 um2 times 1.2567. That factor is the four-level lane's placed area
  over its synthesized area in run R3 (4,608.2 over 3,666.6 um2). At 46% the
  core must then be 27,413 um2.
- The lane's height is set by the top's aspect, not by the field table. With
  the four-level rows, channels and strips the top is 4 x the lane's height
  plus 130.14 um high and the lane's width plus 21.6 um wide, so 1.5:1 asks
  for a lane core of about 89.3 um. We take 331 rows (89.37 um), and the core
  is 306.774 um wide (5,681 sites). The lane is 308.934 x 91.53 um
  (28,277 um2).
- The top is 330.534 x 495.72 um (163,852 um2). Its width is the lane's plus
  west and east strips of 10.8 um, and its 1,828 rows are 1.5 times the width
  to within a row.
- The merge keeps its four-level outline and stands from x = 112.32 um, as
  far east as keeps its east strip under 12 um (11.6 um). Its link pins stay
  where they stand against its lower left corner, and the lanes' link pins
  move east with it by 6.912 um (link bit 0 at lane x = 192.924 um).
- One third of the M7 tracks (33.4%) stays free in ten bands of 11.04 um at
  the four-level pitch of 13.8 um, 110.4 of 330.534 um. That leaves 2.76 um
  between bands for the supply straps.

.. list-table:: Rows of the five-level top, north to south
   :header-rows: 1

   * - row
     - content
     - lower edge y (um)
   * - north strip
     - APB and test pins, 18.75 um high
     - 476.97
   * - lane 0
     - ``prs_lane5``, R0
     - 385.44
   * - lane 1
     - ``prs_lane5``, R0
     - 283.104
   * - middle row
     - top logic (west), merge (east, from x = 112.32)
     - 207.936
   * - lane 2
     - ``prs_lane5``, MX
     - 104.526
   * - lane 3
     - ``prs_lane5``, MX
     - 2.19

The channels between the rows are 10.8, 11.88, 11.988 and 10.8 um from
south to north, as in the four-level top. An R0 lane stands on a multiple of
the M4 pitch (0.048 um). A lane mirrored about x has its pins on the top's
tracks when its lower edge plus its height is an odd multiple of half that
pitch, and the five-level height moves lane 3 up by 6 nm for that.

The derivative's routed utilization, timing and power come from its own
layout and sign-off, and are not given here.

Clock and budgets
~~~~~~~~~~~~~~~~~

The five-level top does not build the partitions' clock pins into the tree
builder's tree. The builder builds the top's own registers, and a trunk of
buffer chains from the clock port, one in front of that tree and one to each
partition pin, is sized by measured arrival so that each partition's flops
meet the mean of the top's registers at SS and at FF (runs/derivative.rst,
Clock trunk). A partition's flops arrive at the pin's mean arrival plus their
own mean latency, the offset written by ``flow/block_lags.py``. Each chain is
at least 350 um long, so that all of them carry about as much wire, and the
registers meet a reference 40 ps after the earliest time that every chain
can reach. The chains are sized on wires estimated from placement. After
detailed routing their cells are swapped by threshold alone, which keeps
every footprint and route, so that the spans on the extracted wires come
nearest the limits below (``flow/trunk_balance.tcl``).

The span limit between the partitions' mean latencies is derived from the
five-level top's link and credit paths in flat timing (``make link-wires
VARIANT=5``). For each path, its slack with the partitions' mean latencies
made equal bounds how far those means may move apart. The limit is that
bound, the least over all paths, less the 7.6 ps by which a rebuilt level's
registers may move and 8 ps, rounded down to 5 ps:

  limit = 5 x floor((least mean-based slack - 7.6 - 8) / 5)

Setup at SS bounds the span at SS and hold at FF the span at FF.

.. list-table:: Span limits of the five-level top
   :header-rows: 1

   * - corner
     - least mean-based slack, DV2 (ps)
     - path
     - limit, DV2 (ps)
     - limit, DV1 (ps)
   * - SS
     - 55.9
     - lane 3's link, lane 3 after the merge
     - 40
     - 15 (34.2 ps)
   * - FF
     - 28.9
     - lane 2's link, the merge after lane 2
     - 10
     - 10 (29.4 ps)

The clock report of the five-level top takes the limits of run DV2. The
link paths' slack moved by 22 ps at SS between DV1 and DV2, which differ
only in the top's tree stage, so a rebuilt top must derive its limits again.
Run RL7's top gives a least mean-based slack of 66.3 ps at SS (lane 0's
link) and 33.3 ps at FF (lane 2's link, ``make link-wires VARIANT=5``), so
limits of 50 and 15 ps, and DV2's limits remain the tighter ones. Its clock
report spans 9.4 ps at SS and 2.1 ps at FF.

The plan's own link derivation does not hold at five levels: the top's link
wires of lanes 0 and 3 take up to 297 ps at SS, against the 100 ps that
the link budgets leave the top's wire, and 808 - 2 x 333 - wire is negative.
The link paths meet their timing only because each partition's side takes far
less than its 333 ps (run DV1: 225 to 277 ps on the lane's side, 106 to 224 ps
on the merge's).

The partitions' hold budgets were derived again by the specification's rule
from flat timing of the five-level top at FF (``make hold-budgets
VARIANT=5``). In run DV1, with the four-level top's command retiming
registers lagging 18 ps, two groups fell under their budgets plus the
rule's 15.6 ps: the lanes' table inputs gave 30.5 ps against 25 ps, and the
merge's configuration inputs 34.4 ps against 30 ps. The merge is the frozen
four-level block, so its budget stands and the new top must meet it. Run
DV2 rebuilt the top with its command registers lagging 32 ps, and the two
groups stayed under (29.3 and 32.9 ps), with lane 2's reset input at
12.2 ps under the rule's 15.6 ps as well: the top's hold repair brings each
path into a partition to its own margin against the partition's view, so a
later launch leaves it fewer hold cells and the same delay. Flat hold at FF
passes in both runs (+4.0 ps). The budgets are therefore not yet met as the
rule asks, and stay open until the lanes' table budget is derived down and
the top's hold repair is held to the merge's configuration budget. Run RL5
(``make signoff5`` from a clean checkout of commit ``bca28bf``) gives the
table inputs 25.1 ps and the configuration inputs 34.2 ps, still under, and
lane 2's reset 16.2 ps, which meets the rule. Run RL6 (commit ``666f50c``),
whose top takes the line-rate grid and larger port delay cells, gives the
table inputs 20.1 ps, the configuration inputs 38.3 ps and lane 1's reset
14.3 ps, all three under. Run RL7, whose trunk puts the top's own registers
level with the partitions, gives the table inputs 38.3 ps and the
configuration inputs 44.8 ps, still under, and lane 2's reset 23.3 ps, which
meets the rule.

.. list-table:: Hold budgets of the five-level top at FF (ps)
   :header-rows: 1

   * - port group
     - budget
     - worst equivalent input delay, DV1
     - worst equivalent input delay, DV2
     - worst equivalent input delay, RL5
     - worst equivalent input delay, RL6
     - worst equivalent input delay, RL7
   * - lane ``tbl_*``
     - 25
     - 30.5 (lane 1)
     - 29.3 (lane 2)
     - 25.1 (lane 1)
     - 20.1 (lane 1)
     - 38.3 (lane 1)
   * - lane ``link_credit``
     - 5
     - 75.9 (lane 1)
     - 77.9 (lane 1)
     - 80.5 (lane 1)
     - 75.2 (lane 1)
     - 84.1 (lane 1)
   * - merge ``link0_*`` to ``link3_*``
     - 35, 15, 20, 50
     - 76.2, 47.7, 42.1, 75.3
     - 70.8, 43.2, 40.3, 72.1
     - 74.0, 44.2, 39.1, 78.1
     - 75.6, 49.9, 52.2, 82.3
     - 76.6, 43.3, 42.7, 75.9
   * - merge ``cfg_*``
     - 30
     - 34.4
     - 32.9
     - 34.2
     - 38.3
     - 44.8
   * - lane ``rst_n``
     - 0
     - 23.9 (lane 1)
     - 12.2 (lane 2)
     - 16.2 (lane 2)
     - 14.3 (lane 1)
     - 23.3 (lane 2)
