Elblag-PRS interface
====================

This is what the chip sees of ``prs_top``: its ports, its registers, its
resets, and the outcome wherever two requests meet on one address or
resource. It is complete enough to build a testbench from. The data formats
(field table entry, tree node, leaf, metadata) are defined in the
specification (doc/spec.rst) and are not repeated here.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.2 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``portN_valid``
     - in
     - 1
     - ``clk``
     - beat valid, port N (0 to 3)
   * - ``portN_ready``
     - out
     - 1
     - ``clk``
     - beat accepted when valid and ready are both high at a rising edge
   * - ``portN_data``
     - in
     - 256
     - ``clk``
     - beat data, byte 0 in bits 7:0
   * - ``portN_last``
     - in
     - 1
     - ``clk``
     - last beat of the packet
   * - ``portN_bytes``
     - in
     - 5
     - ``clk``
     - valid bytes of the last beat, 0 means 32; read only with ``last``
   * - ``portN_tenant``
     - in
     - 4
     - ``clk``
     - tenant; read only on the first beat
   * - ``vec_valid``
     - out
     - 1
     - ``clk``
     - one vector this cycle
   * - ``vec_data``
     - out
     - 512
     - ``clk``
     - header vector, container ``j`` in bits ``32j+31 : 32j``
   * - ``vec_meta``
     - out
     - 64
     - ``clk``
     - metadata
   * - ``vec_credit``
     - in
     - 1
     - ``clk``
     - one credit returned per cycle that it is high
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - APB control
   * - ``apb_paddr``
     - in
     - 16
     - ``pclk``
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - transfer ends
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - transfer failed, valid with ``apb_pready``
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable; 0 in function
   * - ``test_mode``
     - in
     - 1
     -
     - test mode; 0 in function
   * - ``scan_in``
     - in
     - 5
     -
     - chains 0 to 3 on ``clk``, chain 4 on ``pclk``
   * - ``scan_out``
     - out
     - 5
     -
     - chain outputs

The port stream is a valid/ready stream. A port may hold valid without ready
and may change its beat while ready is low. ``portN_ready`` comes from a flop.

The vector link uses credits. The merge sends a vector only while it holds a
credit, and the match-action stage returns one with ``vec_credit`` for each
buffer entry that it frees. The initial count is set by the credit register
(see ``MERGE_CTRL``).

In the ECO revision the order between lanes on the vector link is no longer
free. The merge sends first the vector of the lane that reports the deepest
backlog on its lane link, and takes lanes that tie in turn, as the
specification gives in Merge, ECO revision: deepest backlog first. No port
or register changes, ``ID`` reads the same in both revisions, and each
lane's vectors still leave in its packet order.

APB registers
-------------

Every transfer takes at least one wait state. Addresses not listed answer
with ``apb_pslverr`` and read as zero.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x0000
     - ``ID``
     - RO
     - 0x50525301
     - block identifier and revision
   * - 0x0004
     - ``STATUS``
     - RO
     - 0x1
     - bit 0: the core is in reset
   * - 0x0010 + 4i
     - ``DATA0`` to ``DATA3``
     - RW
     - 0
     - write data of the next command, ``DATA0`` in bits 31:0
   * - 0x0020
     - ``CMD``
     - RW
     - 0
     - a write starts a table access (below); a read returns the last value
   * - 0x0030 + 4i
     - ``RDATA0`` to ``RDATA3``
     - RO
     - 0
     - answer of the last read command, ``RDATA0`` in bits 31:0

.. list-table:: ``CMD`` fields
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 7:0
     - index
     - entry or register index in the target
   * - 11:8
     - target
     - see the table of targets
   * - 15:12
     - lane mask
     - lanes that a write to a lane target reaches
   * - 17:16
     - lane
     - lane that a read of a lane target reads
   * - 31
     - write
     - 1 writes ``DATA``, 0 reads into ``RDATA``

A write to ``CMD`` holds ``apb_pready`` low until the access is done in the
core, then ends the transfer. It ends without waiting for the core, with
``apb_pslverr``, when the core is in reset or the target is not defined. Nothing is then done, and the
``CMD`` register keeps its old value. The core itself never reports an error.

The request to the core (``req``) rises at the second ``pclk`` edge that
samples ``apb_penable`` high, and the core side sees it through a two-flop
synchronizer. From then on the access has the fixed latency below, counted in
``clk`` cycles from the first cycle in which the synchronized request is high.
While parsing is enabled, a field table or tree command is sent no earlier
than 256 ``clk`` cycles after the last command that took a bubble on any lane,
enabled or not. A write with lane mask 0 waits in the same way, takes no
bubble and does not restart the count. While parsing is disabled, commands
are sent at once. A command that waits is sent that much later, and every
later step moves with it. ``apb_pready`` rises at the third ``pclk`` edge after
the acknowledge.

.. list-table:: Table access latency
   :header-rows: 1

   * - ``clk`` cycle
     - event
   * - 0
     - synchronized request high
   * - 1
     - command copied into the core side and sent, ``busy`` high
   * - 3
     - command at the partitions (lane ``tbl_valid``, merge ``cfg_valid``)
   * - 3
     - acknowledge of a ``CORE_CTRL`` command or of one that reaches no lane
   * - 8
     - acknowledge of a lane or merge register command
   * - 2 x ``TREE_LEVELS`` + 14 (22)
     - acknowledge of a field table or tree command

.. list-table:: Targets
   :header-rows: 1

   * - target
     - name
     - where
     - index
     - data
   * - 0
     - ``FIELD``
     - lane
     - ``{tenant, state}``
     - 128-bit field table entry
   * - 1 to ``TREE_LEVELS``
     - ``TREE1`` ...
     - lane
     - node address
     - 64-bit tree node or leaf
   * - 8
     - ``TENANT_BASE``
     - lane
     - tenant (3:0)
     - 8-bit level-1 base, reset 0
   * - 9
     - ``LANE_CTRL``
     - lane
     - 0
     - transition limit (3:0), reset 8
   * - 10
     - ``XBAR``
     - merge
     - tenant (3:0)
     - 64-bit select word, output container ``j`` takes input container
       ``bits 4j+3 : 4j``; reset is ``j`` for every ``j``
   * - 11
     - ``MERGE_CTRL``
     - merge
     - 0
     - initial downstream credits (7:0), reset 8
   * - 11
     - ``MERGE_CTRL``
     - merge
     - 1
     - read only: largest backlog seen, lane ``N`` in bits ``3N+2 : 3N``
   * - 12
     - ``CORE_CTRL``
     - top
     - 0
     - bit 0: parse enable, reset 0

Register data is right-aligned in ``DATA0`` and ``RDATA0``. After every read
command, the ``RDATA`` bits above the answer read zero. Unused index values of a
register target (for example a tenant index of 16 or more) read as zero and
ignore writes. Writes to ``ID``, ``STATUS`` and ``RDATA0`` to ``RDATA3`` are
ignored and end without an error. A write with a lane mask of zero completes
and changes nothing.

The downstream credit count is loaded from ``MERGE_CTRL`` index 0 when the
parse enable is first set after a core reset. A later write of the register
changes the count only after the next core reset and enable. Because a core
reset also returns the register to 8, software writes it after each core
reset, before it sets the parse enable.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - clears
   * - ``rst_n``
     - 4 ``pclk`` and 16 ``clk`` cycles
     - all core logic: contexts, pipelines, buffers, credits, configuration
       registers, parse enable, core side of the handshake
   * - ``presetn``
     - 4 ``pclk`` and 4 ``clk`` cycles
     - the APB slave, its registers and the APB side of the handshake

Both clocks must run during a reset. An APB transfer that starts while the
APB slave is still in reset, up to three ``pclk`` cycles after ``presetn``
rises, is held with ``apb_pready`` low and completes once the slave leaves
reset. A reset is applied through a two-flop
synchronizer, a distribution register and the reset register of the logic,
so the logic is in reset from 3 to 5 cycles after the reset falls until 3 to
5 cycles after it rises.

While the core is in reset:

- ``portN_ready`` and ``vec_valid`` are low;
- ``vec_credit`` is ignored;
- ``STATUS`` bit 0 reads 1, and a write to ``CMD`` ends at once with
  ``apb_pslverr``. An access that was waiting on the core ends the same way.

After a core reset, ``portN_ready`` and ``vec_valid`` stay low until software
has written the configuration registers and set the parse enable. The field
table and tree contents are kept through a core reset. The MACs and the
match-action stage must be reset with ``rst_n``. A MAC that is not reset and
resumes in the middle of a packet has its next beat taken as a first beat: the
packet is parsed from that beat on, with that beat's tenant.

Clearing the parse enable drops ``portN_ready`` from cycle 6 of its command
and stops the vector link from cycle 8. Packets already taken are parsed and
kept, and leave once the enable is set again.

``rst_n`` reaches the APB side through a two-flop synchronizer on ``pclk``, so
``STATUS`` bit 0 and the refusal of ``CMD`` writes follow each edge of
``rst_n`` two to three ``pclk`` edges late.

An APB reset alone ends any transfer. A command that the core has already
taken completes there, and its answer is discarded. A command that it has
not taken is never done. After an APB reset the next command waits until the
core has finished the old one, so its answer is never taken for the new
one's.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a table write against packets in flight
     - each transition reads the old or the new entry, never a mix
   * - a table read or write against traffic
     - the lane skips one start; bubbles on a lane are at least 256 ``clk``
       cycles apart while parsing is enabled, as one count for all lanes
       spaces the commands (APB registers)
   * - a write to the tenant base or limit against traffic
     - a transition that reads the register after the write sees the new
       value; which transition is first is free
   * - context RAM read and write of one context
     - never in one cycle; a context is picked again only after its
       write-back
   * - header store write and read of one context
     - never in one cycle; a context is read only after its last beat is
       written
   * - vector store write and read of one context
     - never in one cycle; a context retires only after its last transition
   * - two extractors on one container
     - not possible: extractor ``k`` writes only containers ``k``,
       ``k+4``, ``k+8`` and ``k+12``
   * - two transitions of one packet on one container
     - the later transition's data stands
   * - downstream credits at zero
     - the merge holds its vectors; the lanes fill and then drop
       ``portN_ready``
   * - ``vec_credit`` while the count is at 255
     - the count holds at 255; the match-action stage has returned more
       credits than it was given
   * - a ``CMD`` write while another is in progress
     - not possible: the first holds ``apb_pready`` low
   * - lane vectors against each other at the merge
     - the order between lanes is free; each lane's vectors leave in its
       packet order

Five-level derivative
---------------------

The five-level derivative (``prs_top5``, built with ``TREE_LEVELS`` = 5) has
the ports, registers, resets and outcomes of the four-level block. Only the
tree targets and the latency of a table command change. ``ID`` reads
0x50525301 at both depths. A read command to target 5 tells them apart,
since the four-level block ends it with ``apb_pslverr``.

.. list-table:: Tree targets at five levels
   :header-rows: 1

   * - target
     - name
     - where
     - index
     - data
   * - 1 to 4
     - ``TREE1`` to ``TREE4``
     - lane
     - node address
     - 64-bit internal node
   * - 5
     - ``TREE5``
     - lane
     - node address
     - 64-bit leaf

The ``CMD`` fields keep their bits. The target field (11:8) takes 5 as a
defined value, and 6 and 7 stay undefined. Note that target 4 holds internal
nodes at five levels and leaves at four, so tables written for one depth do
not fit the other.

A field table or tree command is acknowledged in ``clk`` cycle 24
(``2 x TREE_LEVELS + 14``) after the synchronized request. The other rows of
the latency table and the bubble spacing do not change.

ECO revision: length check
--------------------------

The lane ECO changes no port and no register, and ``ID`` reads the same in
both revisions. What changes is the metadata on ``vec_meta``. A parse whose
length field reaches past the received bytes ends with parse status 4
(``TRUNC``), and the length overrun bit (bit 63) is then set. In the ECO
revision that bit is set only together with status 4. The outcome of every
case is given in the specification (Lane, ECO revision: length check).
