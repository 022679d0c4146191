Lacombe-TVA interface specification
===================================

Lacombe-TVA is seen from outside through five interfaces: the ingress stream
of tree descriptors and Q, K and V rows, the egress stream of results, the
prefix partials, the two sampler ports and the AXI4-Lite configuration port.
This page gives what a neighbour sees at each of them, cycle by cycle where it
matters, and the outcome wherever two requests meet on one resource. It is
written so that a testbench can be built from it alone. The arithmetic of
every result is defined by the reference model (``model/tva_arith.py``, see
Arithmetic below).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk_core``
     - in
     - core clock, 943 ps. All streams and the sampler ports are on it.
   * - ``clk_cfg``
     - in
     - configuration clock, 1,886 ps, divided from ``clk_core`` outside the
       block. Its rising edges fall on every second rising edge of
       ``clk_core``.
   * - ``rst_core_n``
     - in
     - core reset, active low, asserted asynchronously.
   * - ``rst_cfg_n``
     - in
     - configuration reset, active low, asserted asynchronously.

Each reset is synchronized in its own domain by two flip-flops and then passed
through two more flip-flops without asynchronous clear, so that both the
assertion and the release reach the logic on a clock edge. The logic behind
it then takes a synchronous reset, which is pipelined to the hubs and tiles.

.. list-table:: Reset lengths and effects
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``rst_core_n``
     - 16 ``clk_core`` cycles
     - Ends every head and tree in flight and drops them. The tree store
       becomes empty, the counters and status bits clear and all ready
       outputs of the core (``ing_tready``, ``pfx_ready``,
       ``smp_tgt_ready``) and valid outputs (``egr_tvalid``,
       ``smp_acc_valid``) are low within 5 cycles of the assertion and stay
       low until the reset has been released for 6 cycles.
   * - ``rst_cfg_n``
     - 8 ``clk_cfg`` cycles
     - Returns the configuration registers to their reset values and ends
       any AXI4-Lite transaction in progress without a response. The core
       keeps running. The configuration in use by a head is the copy taken at
       the head's start, so a head in flight is not changed.

No port accepts a transfer while the logic behind it is in reset. A reset of
either domain alone never produces a configuration command (see Commands).
The first access after a reset ends may come in the first cycle in which the
port's ready is high again.

Ingress stream
--------------

The ingress is an AXI4-Stream slave with a 1,024-bit ``ing_tdata``.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - description
   * - ``ing_tvalid``
     - 1
     - beat valid
   * - ``ing_tready``
     - 1
     - beat accepted when both are high
   * - ``ing_tdata``
     - 1024
     - beat data
   * - ``ing_tuser``
     - 17
     - ``[1:0]`` kind (0 tree, 1 Q, 2 K, 3 V), ``[2]`` first beat of a
       packet, ``[10:3]`` head number (ignored on tree beats), ``[16:11]``
       node index
   * - ``ing_tlast``
     - 1
     - last beat of a packet

Q, K and V beats carry one 128-dim row of E4M3 values, dim ``d`` in
``ing_tdata[8d+7:8d]``. Tree beats carry eight descriptors in lane 1, slot
``j`` in ``ing_tdata[256+32j+31:256+32j]``. The other lanes of a tree beat
are ignored.

.. list-table:: Tree descriptor (32 bits)
   :header-rows: 1

   * - bits
     - field
   * - ``[5:0]``
     - parent index (ignored for node 0)
   * - ``[12:6]``
     - depth, 1 for the root
   * - ``[30:13]``
     - draft token
   * - ``[31]``
     - valid

Tree packet
~~~~~~~~~~~

A tree packet is one to eight tree beats. The first has ``first`` set, beat
``i`` carries ``node = 8i`` in its tuser, and the last has ``tlast`` set.
Descriptor slot ``j`` of beat ``i`` describes node ``8i + j``. The node count
N is the number of valid descriptors. The tree is valid when all of the
following hold:

- N is 1 to 64 and the valid descriptors are nodes 0 to N-1,
- node 0 has depth 1,
- every node n > 0 has a parent below n and a depth one more than its
  parent's,
- the beats arrive in order with ``node`` as above, and the packet ends with
  ``tlast`` by its eighth beat.

There is no limit on depth other than the 64 nodes. An invalid tree sets the
sticky status bit ``tree_error``. Its node count is N clamped to 1..64, and
every head on it produces 4N egress beats with zero data and the node error
flag. A packet without ``tlast`` by its eighth beat ends after that beat, and
its later beats are dropped as stray beats up to the next ``first`` beat, so
they set ``stray_beat``.

Head packet
~~~~~~~~~~~

A head packet carries, for each node n = 0..N-1 in order, the node's Q, K and
V rows in three beats. Every beat carries the head number and node index, and
the first beat (Q of node 0) has ``first`` set. A head ends after its 3N-th
beat or at a beat with ``tlast``, whichever comes first. Q arrives pre-scaled
by log2(e)/sqrt(128), so scores are in base-2 units.

A node is complete when its Q, K and V beats have all arrived in order. A
head is malformed when any of the following happens: a beat with the wrong
kind, node or head number (the head ends before it), ``tlast`` before the
3N-th beat (the head ends with that beat), no ``tlast`` on the 3N-th beat (the
head still ends there), or a ``first`` beat inside the head (the head ends and
the beat starts the next packet). A beat that ends a head without starting a
packet is dropped, and so is every later beat up to the next ``first`` beat.
These dropped beats set the sticky status bit ``stray_beat``.

Every head produces exactly 4N egress beats. The complete nodes of a
malformed head are nodes 0 to c-1 for some c, because ancestors come first.
They keep their real results. Nodes c to N-1 give zero data, an LSE of -inf
and the node error flag, and their prefix partials are still consumed and
discarded. A head beat that arrives while no tree is loaded is dropped and
sets ``stray_beat``.

Ordering between packets
~~~~~~~~~~~~~~~~~~~~~~~~

One tree is stored at a time, so the next tree packet waits at the ingress.
Its first beat is accepted into the ingress register and then ``ing_tready``
stays low until every head accepted on the open step has left the egress and
the step's path has been formed (its words may still wait at the
accepted-path port). A step closed by the ``close_step`` command before it
has taken a target word needs no path, so the next tree is let in once the
step's heads have left. A close after the step's first target word does not
shorten the wait (see Sampler ports). After reset no tree is loaded and the
first tree packet is taken at once.

The next head may be sent at any time. Its beats are held (``ing_tready``
low) while the previous head still reads the row buffer, which holds one head.

Egress stream
-------------

The egress is an AXI4-Stream master with a 512-bit ``egr_tdata``. Results
leave in head order and, within a head, in node order, four beats a node.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - description
   * - ``egr_tvalid``, ``egr_tready``
     - 1 each
     - handshake
   * - ``egr_tdata``
     - 512
     - eight BF16 values in each of four lanes
   * - ``egr_tuser``
     - 48
     - ``[31:0]`` output LSE (FP32, base 2), ``[39:32]`` head number,
       ``[45:40]`` node index, ``[46]`` node error, ``[47]`` head error
   * - ``egr_tlast``
     - 1
     - last beat of a head (beat 3 of node N-1)

Lane order
~~~~~~~~~~

Lane m is ``egr_tdata[128m+127:128m]``. In the four beats of a node, beat b of
lane m carries dims 32m+8b to 32m+8b+7, dim 32m+8b+j in bits
``[128m+16j+15:128m+16j]``. This is not row order. It keeps every lane next
to the four tiles that produce it.

For example, dim 45 is 32*1 + 8*1 + 5, so it travels in beat 1, lane 1,
bits ``[223:208]``. Dim 8 travels in beat 1, lane 0, bits ``[15:0]``, and dim
127 in beat 3, lane 3, bits ``[511:496]``. A neighbour that assumes row order
would place 96 of the 128 dims wrongly.

Flags
~~~~~

The node error flag is set on all four beats of a node whose result is not the
full merge: its data is zero (invalid tree, incomplete node) or its prefix
partial was missing or had a +inf or NaN LSE (the result is then the tree
attention alone). The head error flag is set on the last beat of a head that
was malformed, ran on an invalid tree or had any node error.

Prefix partials
---------------

The prefix port is a valid/ready slave in the egress format.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - description
   * - ``pfx_valid``, ``pfx_ready``
     - 1 each
     - handshake
   * - ``pfx_data``
     - 512
     - eight BF16 values in each of four lanes, lane order as on the egress
   * - ``pfx_user``
     - 48
     - ``[31:0]`` prefix LSE (FP32, base 2), ``[39:32]`` head number,
       ``[45:40]`` node index, ``[46]`` empty (no prefix for this node),
       ``[47]`` reserved
   * - ``pfx_last``
     - 1
     - last beat of a head's prefix packet (not used for pairing)

A node's prefix partial is four beats, beat b in lane order, all with the same
user field. Partials are paired with heads by head number and node index. The
unit keeps an expected pair (head, node): the next node, in order, of the
oldest head whose partials are not all taken. The head number of the oldest
head is known once that head's first ingress beat has arrived. A partial is
compared with the expected pair by head distance, the head number difference
modulo 256 read as a signed 8-bit value:

.. list-table::
   :header-rows: 1

   * - offered partial
     - outcome
   * - expected head not known yet
     - held (``pfx_ready`` low) until the head arrives on the ingress
   * - same head, same node
     - taken
   * - earlier head, or same head and earlier node
     - taken and dropped, status bit ``pfx_drop``, counted
   * - same head, later node
     - held, the expected node is marked missing and the comparison repeats
       with the next node
   * - later head
     - held, every remaining node of the expected head is marked missing

A missing node's output is its tree attention alone, with the node error
flag. A partial may arrive before, during or after its head. The ``empty``
bit, or an LSE of -inf, gives the tree attention alone without an error. An
LSE of +inf or NaN gives it with the node error flag, even with the ``empty``
bit set. Note that a lost partial of the last node of a head is found only
when a later partial arrives, because no rule ends that wait.

Heads that copied ``use_prefix`` 0 (see ``CONFIG``) are left out of the
pairing. They take no partials, and their outputs are the tree attention
alone. ``pfx_ready`` is low while one of them is the expected head.

Sampler ports
-------------

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - description
   * - ``smp_tgt_valid``, ``smp_tgt_ready``
     - 1 each
     - target handshake
   * - ``smp_tgt_data``
     - 32
     - ``[17:0]`` target token, ``[29:24]`` node index, ``[31]`` last. The
       other bits are ignored.
   * - ``smp_acc_valid``, ``smp_acc_ready``
     - 1 each
     - path handshake
   * - ``smp_acc_data``
     - 32
     - three words, see below

The sampler sends one target for each node 0..N-1 in order, the last with
``[31]`` set. Target n is the target model's token after node n. Acceptance is
one pass in node order: the root is accepted, and node n > 0 is accepted when
its parent is accepted and its draft token equals its parent's target. The
result is the deepest accepted node, the lowest index on a tie. A greedy walk
from the root would be wrong where two siblings carry the same token.

The path is returned as three words:

.. list-table::
   :header-rows: 1

   * - word
     - contents
   * - 0
     - ``[5:0]`` deepest accepted node, ``[14:8]`` path length (its depth),
       ``[31]`` error
   * - 1
     - path bitmap, nodes 0 to 31 (bit n set for every node on the path)
   * - 2
     - path bitmap, nodes 32 to 63

Targets are accepted only from the time a tree has been stored until its step
has taken the word with ``last``. Outside that time ``smp_tgt_ready`` is low,
so targets that come before their tree wait for it. If the tree is invalid, or
the targets do not come as N words with node indices 0..N-1 and ``last`` on
the N-th, all words up to the one with ``last`` are consumed and the answer is
an empty path (node 0, length 0, bitmap 0) with the error bit, and the sticky
status bit ``target_error`` is set. The path may be returned while heads of
the step are still in flight.

A step closed by ``close_step`` before it has taken a target word takes
none, and words offered meanwhile wait for the next tree. A close that comes
after the step's first target word leaves the step as it is. The step takes
its words up to the one with ``last`` and returns its path, and the next tree
waits for that path. The close takes effect at the second ``clk_core`` edge
after the edge that takes the write's later beat (AW or W), and a word whose
handshake is at that edge or before it comes before the close.

AXI4-Lite
---------

The configuration port is an AXI4-Lite slave on ``clk_cfg`` with a 12-bit
address and 32-bit data. ``cfg_awprot``, ``cfg_arprot`` and address bits
``[1:0]`` are ignored. Reads and writes of unmapped addresses answer SLVERR,
reads with zero data. Writes to read-only registers are answered OKAY and
change nothing. Bits that the tables do not list read 0 and are ignored on
writes. Only byte 0 of a write is used, so a write with ``cfg_wstrb[0]`` low
changes nothing and issues no command.

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x000
     - ``ID``
     - RO
     - 0x54564131
     - block identifier
   * - 0x004
     - ``CONFIG``
     - RW
     - 0x00000001
     - ``[0]`` use_prefix. A head copies it at the ``clk_core`` edge that
       takes its first beat, so a write applies to the heads whose first beat
       is taken after the edge that takes the write's later beat (AW or W).
   * - 0x008
     - ``COMMAND``
     - WO
     - 0
     - ``[0]`` close_step, ``[1]`` clear_status. Writing 1 to a bit issues
       that command once. Reads return 0.
   * - 0x00C
     - ``STATUS``
     - RO
     - 0
     - see below
   * - 0x010
     - ``HEADS``
     - RO
     - 0
     - heads whose last egress beat has left, from the second edge after
       that beat
   * - 0x014
     - ``NODES``
     - RO
     - 0
     - nodes whose four egress beats have left, from the second edge after
       the fourth beat
   * - 0x018
     - ``PFX_DROPPED``
     - RO
     - 0
     - prefix partials dropped (one count a node), from the third edge
       after the first beat of the dropped partial
   * - 0x01C
     - ``TREES``
     - RO
     - 0
     - tree packets accepted, valid or not, from the first edge after the
       packet's first beat at which ``ing_tready`` is high again (the fourth
       edge when the tree is let in at once)

.. list-table:: STATUS bits
   :header-rows: 1

   * - bit
     - name
     - kind
     - description
   * - 0
     - ``tree_loaded``
     - state
     - a tree is stored. Reads 0 while the next tree packet is being
       stored, from the edge at which ``TREES`` counts it. Rises when the
       tree has been stored, which for a packet of b beats let in at once
       and sent without gaps is from the (8b + 7)th edge after its first beat
   * - 1
     - ``tree_valid``
     - state
     - the stored tree passed its checks. Reads 0 while the next tree packet
       is being stored, and changes with ``tree_loaded``
   * - 2
     - ``path_returned``
     - state
     - the open step's path has been formed (its words may still wait at
       the accepted-path port)
   * - 3
     - ``heads_busy``
     - state
     - a head is in flight
   * - 8
     - ``tree_error``
     - sticky
     - a tree packet failed its checks. Set with ``tree_loaded`` when the
       tree has been stored
   * - 9
     - ``head_error``
     - sticky
     - a head was malformed, from the fifth edge after the beat that ends
       the head
   * - 10
     - ``pfx_drop``
     - sticky
     - a prefix partial was dropped or found missing, from the third edge
       after the first beat of the partial that is dropped or that finds the
       node missing
   * - 11
     - ``target_error``
     - sticky
     - the targets did not match the tree, from the fourth edge after the
       word with ``last`` (the tree unit takes one word every three cycles,
       and faster words wait)
   * - 12
     - ``stray_beat``
     - sticky
     - an ingress beat was dropped, from the third edge after that beat

Sticky bits are cleared by ``clear_status``. The counters wrap at 2^32 and are
cleared only by ``rst_core_n``. Status and counters live on ``clk_core`` and
are read over a timed path. A read returns the value of the clk_core register
at the clk_cfg edge that ends the read's address phase.

The tables give the ``clk_core`` edge from which a read sees each count and
sticky bit, counted from the edge that takes the handshake of the beat or
word named (edge 0). A read whose address is taken at that edge or later
returns the change, and one taken earlier does not. For example, a head
whose last egress beat is taken at edge 100 is counted in ``HEADS`` by a read
taken at edge 102. The figures hold when nothing waits. An ingress or prefix
beat that is held longer than one cycle with its port's ready low (a partial
whose head has not arrived, for example) is seen that much later.

Where requests meet
~~~~~~~~~~~~~~~~~~~

- The slave takes one write and one read at a time. A write needs both its
  AW and W beats, which may come in either order or together. The B response
  follows one cycle after the later of the two.
- A read and a write to the same register in the same cycle: the read returns
  the old value.
- Configuration written in mid-head applies from the next head on (see
  ``CONFIG``), so a head never sees a mixture of old and new settings.
- While the core is in reset every write is held (``cfg_awready`` and
  ``cfg_wready`` low), and reads are answered. A command is taken exactly
  once, and a reset of either domain never issues one. A write whose last
  beat is taken in the clk_cfg cycle in which the core enters reset is
  answered one cycle later as usual. If it is a command, it meets the reset,
  which leaves the state that the command would (no open step, sticky bits
  clear).
- A step is open from the time its tree has been stored, so ``close_step``
  has no effect after reset and while the next tree packet is being stored.
  A close that takes effect at the edge before the one from which a read of
  ``STATUS`` shows ``tree_loaded`` already finds the step open. A close while
  the next tree waits at the ingress closes the stored tree's step, and once
  the next tree is stored a close applies to the new step. Its outcome
  against the step's target words is given under Sampler ports.

Arithmetic
----------

All arithmetic is exact up to the rounding steps, and each rounding step is
defined by the reference model's ``tva_arith`` module. In short:

- q, k, v and p are E4M3 with no special codes (S.1111.111 reads as +-480).
- A score is the exact sum of 128 products (units of 2^-18) rounded once to
  FP32, nearest even, +0 for zero.
- With the node's maximum score m over its ancestors, p = 2^(s - m) rounded
  once to E4M3, nearest even. Ties do not occur except 2^-10, which gives 0.
- The PV accumulator is the exact sum of p x v. The tree LSE is
  m + log2(sum of p), and the merge with the prefix LSE uses base-2
  log-sum-exp. log2 and 2^x are the model's piecewise-linear tables on 64
  segments.
- Each output dim is acc x w_acc + prefix x w_pfx, added exactly and rounded
  once to BF16, nearest even, +0 for zero. A prefix BF16 code with exponent
  255 reads as a finite number.
