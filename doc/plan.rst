Lacombe-TVA design specification
================================

Lacombe-TVA attends every node of a speculative-decoding draft tree over its
own ancestors, for one 128-dim head at a time, merges the result with the
prefix-cache partial and returns the longest accepted path. It is one hard
macro in ASAP7, closed at 943 ps at SS, 0.63 V, 100 C. What a neighbour sees
is in the interface specification. This page is the inside: units, pipeline,
budgets, clocks, resets, scan, floorplan and power.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - parameter
     - value
     - note
   * - QN
     - 4
     - query nodes a group, ``tva_pkg::QN``
   * - nodes
     - 64
     - 16 groups of 4
   * - tiles
     - 16
     - tile t holds dims 8t to 8t+7
   * - hubs
     - 4
     - hub m serves tiles 4m to 4m+3 and dims 32m to 32m+31

The planned size is about 29,000 cells a tile and about 66,000 for the top's own
logic, about 530,000 in all, as counted at the RTL freeze. The statement of work
estimated 404,000. Most of the excess does not scale with QN: the tile's two
merge units (about 3,900 cells each, 2 dims a cycle), the center core's store
queues and log-sum-exp unit, and the prefix adders whose carries are kept. QN = 3
would remove about 2,500 cells a tile (8 multipliers, a quarter of the Q slots
and accumulators), about 40,000 in all, and would still stay far above the
estimate. QN is 4, because only then do the 16 groups split evenly over the two
score-store macros by place in the group, and the worst depth-8 tree takes 525
of its 600 cycles. With QN = 3 the 22 groups add about 60 cycles of bubbles.

Hierarchy
---------

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - contents
   * - ``u_tile_0`` .. ``u_tile_15``
     - ``tva_tile``
     - hardened tile
   * - ``u_hub_0`` .. ``u_hub_3``
     - ``tva_hub``
     - K and V macros (``u_kmem``, ``u_vmem``), lane registers, partial adder
   * - ``u_center``
     - ``tva_center``
     - stream control, scheduler, score path, score store, softmax, merge
       weights, status and counters
   * - ``u_tree``
     - ``tva_tree``
     - descriptor store, bitmap store, acceptance
   * - ``u_cfg``
     - ``tva_cfg``
     - AXI4-Lite slave and registers on clk_cfg
   * - ``u_rst_core``, ``u_rst_cfg``
     - ``tva_rst_sync``
     - reset synchronizers
   * - ``u_tgt_west``, ``u_tgt_east``, ``u_acc_west``, ``u_acc_east``
     - ``tva_skid``
     - registered links between the west sampler pins and the tree unit

Wrappers: ``tva_sram_64x256``, ``tva_sram_256x32``, ``tva_sram_64x28`` and
``tva_rf_64x64`` around the macros, ``tva_icg`` around the clock-gate cell
and ``tva_rst_sync`` for the synchronizers. Only wrappers instantiate
macros or kit cells. Behavioural models of the four macros are in
``rtl/models``.

Data flow of one head
---------------------

The tree packet fills the descriptor store and the ancestor bitmaps. Each head
then streams in Q, K and V rows node by node. Hub m writes its 256-bit lane
of every K and V row into its own macros at the node's address and sends the
64-bit slices of every Q row to its four tiles, which keep two groups of Q
slices. Group g (nodes 4g to 4g+3) can start once its last V row is in.

For group g the key set is the union of its nodes' ancestor bitmaps, taken in
index order. A QK slot reads one K row and every tile forms QN exact partials
of 40 bits. The hubs and the center add them, the center masks pairs that are
not ancestors, rounds each score once to FP32, updates the node's running
maximum and stores the score. A PV slot reads the scores of one key back,
forms p = 2^(s - m) as E4M3, and sends the QN probabilities with that key's
V row. Every tile accumulates p x v exactly in one of two accumulator banks,
chosen by group parity. When a group's PV slots are done, the center computes
each node's tree LSE and, with the node's prefix LSE, the two merge weights
and the output LSE. The tiles' merge lanes scale the accumulators and prefix
slices, round to BF16 and hand the slices to the egress lanes.

Score latency
-------------

The path from a tile partial to its score has five registers. The latency test
counts from the cycle in which a partial is at the input of the tile's port
register to the cycle in which its score leaves the score register.

.. list-table::
   :header-rows: 1

   * - register
     - name in the RTL
     - work before it
   * - 1
     - ``tva_tile.part_data``
     - 8 products summed
   * - 2
     - ``tva_hub.sum_data``
     - up to 80 um of wire, 4-way add
   * - 3
     - ``tva_center`` input register
     - up to 350 um of buffered wire
   * - 4
     - ``tva_center_core.sum_total_q``
     - 4-way add
   * - 5
     - ``tva_center_core.score_q``
     - negation, leading-zero count, normalize, round to FP32

Throughput
----------

The score store is the binding resource. It is two single-port 256x32 macros,
split by the node's parity, and each score is written once and read once. The
score of a node against itself is kept in a register instead, because it is
produced by the group's own last key and read by its own PV slot. For the
worst 64-node depth-8 tree (a chain of seven, then 57 leaves at depth 8) the
store then carries 420 of the 484 scores, so each macro does about 420
accesses a head. With about 17 cycles of lead-in and the bubbles between
groups, a head was expected to take about 480 to 520 cycles against the
target of 600. The top bench measures 525 on that tree and 481 on a random
depth-8 tree. The multipliers (at most 352 slots) and the K and V macro ports
(at most 240 accesses) are not binding. The row buffer holds one head, so the
next head's beats wait until the last PV slot of the current head has read its
V row. The merge and egress of the last groups overlap the next head's load.

The 600 cycles are counted a head, over the heads of a step that share one
depth-first tree, with the loads of their Q, K and V rows included. A step of
a single head takes about 620 cycles on the worst tree, because the next tree
waits for the step's heads to leave. Nothing then overlaps the last groups'
merge and egress (about 130 cycles after the head's last row), and the eight
beats of the next tree take about 60 cycles before its head's first row is
taken.

Score store addressing
~~~~~~~~~~~~~~~~~~~~~~

The address of node n's score against key k is
{group parity, bit 1 of the node's place in the group, rank}, where the rank
is the number of n's ancestors below k (the depth of k minus one), and the
macro is chosen by bit 0 of the place. The ranks of one node run from 0 to
depth(n) - 2, so any tree of up to 64 nodes fits. A group's region is reused
two groups later, after its PV slots have read it.

Units
-----

Tile
~~~~

The tile keeps Q slices for two groups (bank = group parity, 2 x QN x 64
bits), QN x 8 E4M3 multipliers, QN partial adders with the port register, two
banks of QN x 8 accumulators of 34 bits, an eight-entry prefix FIFO of
128-bit slices, the merge lane with two ``tva_merge_dim`` units, and a
four-entry output FIFO.

.. list-table:: Tile timing
   :header-rows: 1

   * - input
     - effect
   * - ``q_wr``
     - writes ``q_data`` into Q slot (``q_bank``, ``q_node``) at the clock edge
   * - ``op_valid``, ``op_pv`` = 0
     - QK slot: multiplies ``op_data`` (K slice) by the QN Q slices of bank
       ``op_bank`` and, a fixed number of cycles later, presents the QN
       partials on ``part_data`` with ``part_valid``. Node i is at
       ``[40i+39:40i]``.
   * - ``op_valid``, ``op_pv`` = 1
     - PV slot: accumulator (``op_bank``, i, d) becomes
       p_i x v_d if ``op_first``, else adds it. p_i is ``op_prob[8i+7:8i]``.
   * - ``pfx_wr``
     - pushes ``pfx_data`` into the prefix FIFO
   * - ``mrg_valid``
     - merges node (``mrg_bank``, ``mrg_node``) with the prefix FIFO's head,
       which it pops. ``out_valid`` for the slice rises ``MRG_LAT`` cycles
       later. Dims 2j and 2j+1 of the accumulators are read in cycle j after
       ``mrg_valid``, j = 0..3.
   * - ``out_pop``
     - pops the output FIFO

The center keeps these rules: at most one ``mrg_valid`` every four cycles, at
most four slices in the output FIFO, at most eight slices in the prefix FIFO,
and no PV slot with ``op_first`` into a bank earlier than ``MRG_READ_LAT``
cycles after the last ``mrg_valid`` of that bank. An output slice holds dims
0 to 7 of the tile, dim j in ``[16j+15:16j]``.

The tile's ports are registered where they enter and leave, so that the top's
timing to a tile does not depend on logic inside it. Clock gates (``tva_icg``)
gate the Q banks, each accumulator bank, the prefix FIFO, the merge lane and
the output FIFO. The port register ``part_data`` is never gated.

Hub
~~~

.. list-table:: Hub timing (cycle t is the cycle of the command)
   :header-rows: 1

   * - command
     - effect
   * - ``ing_load``
     - ``ing_lane`` takes ``ing_data`` at the end of t. The center drives
       ``ing_load`` from its ``ing_tready`` register, so the lane holds the
       last accepted beat while ``ing_tready`` is low.
   * - ``ic_k``, ``ic_v``
     - writes ``ing_lane`` into the K or V macro at ``ic_node`` at the end
       of t
   * - ``ic_q``
     - registers the four Q slices of ``ing_lane`` toward the tiles at the
       end of t (``t_q_wr`` in t+1)
   * - ``sc_valid``
     - reads the K macro (``sc_pv`` = 0) or V macro at ``sc_key`` at the end
       of t, and in t+1 drives the tiles' operand inputs with the macro data
       and the registered ``sc_pv``, ``sc_bank``, ``sc_first`` and
       ``sc_prob``
   * - tile ``part_valid``
     - the sum of the four tiles' partials is registered in ``sum_data`` at
       the end of the same cycle
   * - ``pfx_load``
     - the prefix lane register takes ``pfx_data`` at the end of t
   * - ``pc_push``
     - registers the lane register, or zeros with ``pc_zero``, toward tile
       ``pc_beat`` (``t_pfx_wr`` in t+1)
   * - ``mc_valid``
     - registered and forwarded to all four tiles (``t_mrg_valid`` in t+1)
   * - ``ec_push``
     - registers the output slice of tile ``ec_beat`` in the lane stage
       ``egr_lane`` at the end of t and pops it from the tile a cycle later
       (``t_out_pop`` is a register). The center takes ``egr_lane`` in t+1.

The center never reads a K or V macro in a cycle in which it writes it. The
lane stage loads in every cycle, and only its value after a push is used.

Center
~~~~~~

The center holds the ingress parser, the head table, the scheduler, the score
path, the score store, the softmax, the merge weights, prefix pairing, the
egress control with the egress FIFO, the status register and the counters.

Scheduler. Group g is ready when its four nodes are complete, and then reads
its four ancestor bitmaps. Its key list is the union in index order. A group
runs its QK slots, then waits for its last score, then runs its PV slots. The
QK slots of group g+1 fill the time while group g waits. The QK slots of group
g+2 wait for the PV slots of group g, because they reuse its score region and
its Q bank. The store's two macros each do one access a cycle. Scores wait
in a short write queue for each macro, and QK slots stop when a queue is
nearly full. A read of group g's scores is issued only after the queue holds
no write of group g, so no read can pass the write of its address.

Score path. Registers 3 to 5 of the latency table. The mask of a (node, key)
pair is bit k of the node's bitmap. It is formed when the slot issues and
travels with the slot as a tag, so it costs no time on the score path. A masked score is neither stored nor
counted in the maximum.

Softmax and weights. Two ``tva_prob`` units, one per store macro, turn scores
into probabilities. The center adds each node's probabilities (units of
2^-9) and, after the group's PV slots, feeds ``tva_lse`` one node at a time
with the maximum, the probability sum and the prefix LSE.

Merge and egress. A node is merged when its weights are known, its prefix
slices are in the tiles' FIFOs (or zeros have been pushed for a missing or
unused prefix), and the output FIFOs have room. Egress beat b of node n is
pushed once the tiles' slices are there. The push registers the slice of tile
4m+b in the lane stage of hub m, and in the next cycle the center writes the
four lanes and the beat's sideband into the egress FIFO.

Egress FIFO
~~~~~~~~~~~

The egress FIFO holds whole beats (512 data bits, tuser and tlast) and sits
in the center under the north pins, next to ``egr_tready``. Its first place
is the port registers, which drive the egress pins, and two entries stand
behind them. ``egr_tready`` only selects between the next states of the
popped and the held FIFO, which are formed from the FIFO's own registers and
the lane stages. No path from ``egr_tready`` leaves the center.

Every beat in the lane stages is written into the queue entry that
``queue_write`` points at, and ``queue_write`` advances only when the port
registers do not take the beat. The write therefore depends on ``lane_valid``
and ``queue_write`` alone, and each entry is clocked through its own gate on
that condition. ``egr_tready`` reaches the 562 port registers and ten control
flip-flops (572 in all), never the queue.

.. list-table:: Egress registers
   :header-rows: 1

   * - register
     - bits
     - place
   * - ``u_hub_m.egr_lane``
     - 128 a hub
     - the hub's band near the north pins
   * - ``lane_valid``, ``lane_user``, ``lane_last``
     - 50
     - center, the sideband's lane stage
   * - ``egr_tvalid``, ``egr_tdata``, ``egr_tuser``, ``egr_tlast``
     - 562
     - center, port registers, never gated
   * - ``queue``
     - 2 x 561
     - center, the two entries behind the port registers, one clock gate each
   * - ``in_flight``
     - 2
     - center, beats from push to pop

A beat pushed in cycle t is in the lane stages in t+1 and valid at the pins
in t+2 at the earliest. The egress control counts every beat from its push to
its pop and pushes only while fewer than three are in flight, so the FIFO
never overflows. A place freed by a pop in cycle t can take the beat pushed
in t+1, which reaches the pins in t+3, so three places carry one beat a cycle.
With two places the egress would carry two beats in three cycles. On the worst
depth-8 tree that costs only one cycle a head (526 against 525), but in a tree
with few keys a group the merges come every four cycles and the egress would
bind.

The hubs held this FIFO until the top's second sign-off (run top_signoff_2),
which missed setup by 41 ps on 73 paths from ``egr_tready`` into the egress
FIFO of hub 3. The pin sits at the middle of the north edge, and hubs 0 and 3
are about 500 um away. An AXI4-Stream source cannot register
tready, because the register that drives tdata and tvalid must see tready in
the same cycle or a beat is sent twice. So those registers had to move next
to the pin, and the egress lanes moved with them. The lane stage of hub 0 or 3
now crosses up to about 550 um of buffered wire (about 280 to 390 ps at SS) to
the FIFO, register to register with the whole cycle for it, and a beat leaves
one cycle later than before.

Center partition
~~~~~~~~~~~~~~~~

The center is two modules. ``tva_center_io`` holds the ingress parser and head
table, tree packet control, prefix pairing, egress control, the commands, the
status register and the counters. ``tva_center_core`` holds the scheduler,
the score path, the score store, the softmax and the merge weights.
``tva_center`` instantiates both and nothing else.

.. list-table:: Signals from the stream control to the core
   :header-rows: 1

   * - signal
     - meaning
   * - ``hd_start``
     - one-cycle pulse: a head has started (its first beat was taken), with
       ``hd_head``, ``hd_nodes`` (N) and ``hd_tree_ok`` valid in the same
       cycle. Sent only while ``rb_free`` is high.
   * - ``hd_complete``
     - the number of complete nodes of the current head (nodes 0 to
       ``hd_complete`` - 1 have their Q, K and V in the tiles and macros).
       Rises as V rows are written. It counts a write one cycle after the
       write's ``ic_v``, so a slot issued on it reads the new row.
   * - ``hd_end``
     - one-cycle pulse: the current head's ingress has ended. From then on
       ``hd_complete`` is final. Nodes at or above it are error nodes.
   * - ``kv_write_next``
     - ``[0]`` K and ``[1]`` V: ``ic_k`` or ``ic_v`` is asserted in the next
       cycle. The core never issues a slot on that macro in that cycle.
   * - ``pf_valid`` with ``pf_lse``, ``pf_empty``, ``pf_missing``
     - the prefix entry of the next node in order, sent once its four slices
       (real or zero) have been pushed to the tiles. ``pf_missing`` marks a
       missing partial (tree attention alone, node error). ``pf_empty`` marks
       no prefix without error (also when ``use_prefix`` is 0 and for error
       nodes).
   * - ``mg_allow``
     - the tiles' output FIFOs have room for one more slice

.. list-table:: Signals from the core to the stream control
   :header-rows: 1

   * - signal
     - meaning
   * - ``rb_free``
     - the row buffer and both Q banks may take a new head: the current head
       has ended and its last slot has been issued, or no head is open
   * - ``qk_groups_done``
     - groups of the current head whose QK slots have all been issued. The
       Q rows of group g may be written once ``qk_groups_done`` >= g - 1
       (that is, group g - 2 is done).
   * - ``mg_valid`` with ``mg_node``, ``mg_lse``, ``mg_err``
     - one-cycle pulse in the cycle in which ``mc_valid`` is driven for node
       ``mg_node`` of the oldest head, with its output LSE and error flag.
       Every node of every head is merged exactly once, in order, error nodes
       with zero weights and an LSE of -inf (0xFF800000). The slices can be
       pushed to the egress ``MRG_LAT`` + 1 cycles later.

Every node gets exactly one prefix entry and one merge, so the tiles' prefix
FIFOs stay aligned with the merges. The stream control pushes zero slices for
a node without a partial and keeps at most eight entries ahead of the merges.

Arithmetic units
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - module
     - function
     - latency
   * - ``tva_prob``
     - score and maximum (FP32, on the 2^-18 grid) to an E4M3 probability
     - ``PROB_LAT``
   * - ``tva_lse``
     - maximum, probability sum and prefix LSE to both weights, the output
       LSE and the bad-prefix flag
     - ``LSE_LAT``
   * - ``tva_merge_dim``
     - one dim: accumulator, weight, prefix BF16, weight to BF16
     - ``MERGE_DIM_LAT``

Each takes one input a cycle. Weights are 23 bits: ``[15:0]`` M and
``[22:16]`` E, for the value M x 2^-(15+E). A weight is normalized (M in
[2^15, 2^16)) or zero (M = E = 0), as ``tva_lse`` produces them, and
``tva_merge_dim`` is exact only for such weights. The bit-exact definition of each
is the function of the same name in the model's ``tva_arith`` module.

Tree and acceptance
~~~~~~~~~~~~~~~~~~~

The tree unit checks each descriptor as it arrives, writes {draft token,
parent} into the 64x28 macro and builds bitmap(n) = bitmap(parent) | (1 << n)
into the 64x64 two-port macro, one node a cycle. The depth check counts the
bits of the parent's bitmap, so no depth is stored. The write of one node and
the read of the next node's parent can meet on one address, so the last
written bitmap is bypassed. A tree beat takes eight cycles, so ``tb_ready`` is
low meanwhile.

The acceptance pass runs as the targets arrive, in node order. When node n's
target arrives, the unit reads n's descriptor word, then the word of n's
parent, which by then holds {parent's target, accepted bit, depth}. Node n is
accepted when its parent is accepted and the parent's target equals n's draft
token, and n's word is rewritten to {n's target, accepted bit, depth} for its
own children. This follows the parent pointers, so it is right for any order
in which parents come first, and it needs no stack (a stack of 64 targets by
depth came to about 6,500 cells against 2,300 for this unit). It takes one
target every three cycles. The deepest accepted node, lowest index on a tie,
is kept, and its bitmap is read at the end.

Configuration
~~~~~~~~~~~~~

``u_cfg`` sits at the west end on clk_cfg. A command is a toggle of a clk_cfg
register. The core keeps a copy of each toggle register and takes a command
when the two differ. While either domain is in reset the copy follows the
register without taking a command, so a reset never makes one. Command writes
are held on the AXI4-Lite port while the core is in reset, so none is lost.
The port's readies are registered, so they fall one clk_cfg cycle after the
synchronized core reset, and a beat can still be taken in the cycle in which
the core enters reset. Such a write commits at once and is answered at the
normal latency. Refusing it would mean sampling the reset pin before its
synchronizer. A command taken this way meets the reset, which leaves the same
state as the command would (no open step, sticky bits clear).
The core copies ``CONFIG`` at the start of each head.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - registers
   * - clk_core
     - 943 ps
     - tiles, hubs, center, tree, SRAMs, sampler links
   * - clk_cfg
     - 1,886 ps
     - ``u_cfg``, AXI4-Lite port registers

Paths between the clocks are timed, not synchronized, because clk_cfg is
divided from clk_core outside the block and its edges fall on clk_core
edges. The modes are func (``scan_en`` = 0 and ``scan_mode`` = 0 by case
analysis) and shift (both clocks at 5 ns, ``scan_mode`` = 1 by case analysis,
and ``scan_en`` timed as an input on the 500 ps budget of the scan pins, so
that its tree is timed where it switches). The layout reads the func mode with
``scan_en`` set free and only its hold timed, so that its nets are buffered and
its hold repaired. Uncertainty is 28 ps for setup and 8 ps for hold in both.
The chip may deliver clk_cfg up to 20 ps before or after clk_core, so the
paths from one clock to the other carry 20 ps more (48 ps and 28 ps).

Each reset pin is synchronized in its own domain by two flip-flops with
asynchronous clear, then delayed by two flip-flops without, and the result is
a synchronous reset. In ``scan_mode`` the synchronizers are bypassed. The core
reset is registered once more in each hub and again toward each tile, so a
tile enters reset at most 5 cycles after the pin falls. The minimum lengths
in the interface specification cover these stages, the longest pipeline of a
handshake (8 cycles) and, for clk_core, a margin for the hub and tile
stages.

Tile budgets
------------

The tile's port budgets are ours, so we derive them from the top's timing. Every
tile port is registered at the boundary and every neighbour is a hub register, so a
budget only has to cover the hub's register, up to 80 um of wire between the hub's
logic strip and the tile's pins, and the skew between the two trees. All budgets count
from the mean clock arrival at the tile's registers, which the top balances to its hub
registers by the tile's insertion delay.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - max
     - min
   * - ``rst_n``, ``scan_en``, ``scan_in``, ``q_*``, ``op_*``, ``pfx_*``, ``mrg_*``,
       ``out_pop``
     - in
     - 250 ps after the clock
     - 20 ps
   * - ``part_*``, ``out_valid``, ``out_data``, ``scan_out``
     - out
     - 643 ps before the next clock (valid 300 ps after the clock)
     - 0 ps

An input leaves a hub register about 55 ps after the clock at SS, passes a repeater
and 80 um of M4 or M5 (about 25 ps and 40 ps) and reaches the tile pin after about
120 ps. With about 50 ps for the skew between the hub's and the tile's trees and the
5% derate, 250 ps leaves about 80 ps for detours and the top's buffering. The tile then
has 665 ps, after the setup uncertainty, for its input buffer and the wire to its input
register, which costs it nothing.

An output must be valid at the tile pin 300 ps after the clock. The tile needs about
130 ps of that (clock to output, the wire to the pin and the port buffer). The hub then
has 615 ps after the uncertainty for the wire, its 4-way add of the 40-bit partials
(about 300 ps at SS) and the setup of ``sum_data``, so the score latency keeps its
second register with room on both sides.

The minimum input delay of 20 ps is the fastest clock to output of a hub register at
FF with no wire. The hub registers need no more than their own hold time, so outputs
have a minimum of 0 ps. Input and output loads are 5 fF and inputs are driven by a
BUFx4, as at the top's ports, because the top buffers every long wire near the pins.
The timing views of the tile are written without the driving cell, because a driver on
the clock port would be counted into every arc.

Scan and clock gating
---------------------

After the floorplan every flip-flop but the synchronizers' is swapped for its
scan twin, and chains are stitched by location after the first global
placement, one clock domain a chain. The tile has four chains. Once the
tile's clock tree is built, each chain is put in order by clock leaf with the
same flip-flops and ends: the flip-flops of one leaf buffer follow each other,
and the chain passes from a leaf to its sibling where it can. A hop between
leaves under different clock gates needs hold delay, and stitched by location
about three hops in four changed leaf. At the top,
each tile's four chains are joined into one top chain (chains 0 to 15), the
clk_core flip-flops of the top form chains 16 to 21 and the clk_cfg ones
chains 22 and 23, each of at most 4,000 flip-flops. Every top chain starts and
ends at a flip-flop beside its ``scan_in`` and ``scan_out`` pins at the west
end.

Clock gating
~~~~~~~~~~~~

Clock gates are ``tva_icg`` wrappers around the kit's ICGx2 cell, with SE on
``scan_en``, so every gate is open while the chains shift. A register bank of
8 bits or more that keeps its value unless an enable is high is clocked through
a gate on that enable, and all registers with the same enable share one gate.
A bank with a synchronous reset opens its gate in reset as well (its enable or
not ``rst_n``), so that the reset still reaches it. Only the reset synchronizers
have an asynchronous clear, and they stay on the free clock. Port registers and
the tile's partial register are never gated.

The tile's gates are listed in its section. At the top the gates take these
banks:

.. list-table:: Gated banks of the top
   :header-rows: 1

   * - module
     - banks
     - gates
     - flip-flops
   * - ``tva_center_core``
     - head parameters, bitmap request address, bank metadata, bitmaps (one
       gate a place and bank), QK and PV key sets and candidates, input tag,
       score and PV ranks, each node's maximum and own score, store write data,
       slot assembly bytes, probability sums, slot probabilities
     - 50
     - 1,544
   * - ``tva_core_write_queue``, two
     - each of the 16 entries
     - 32
     - 1,280
   * - ``tva_core_fifo``, four (key tags, PV slots, group order, prefix entries)
     - each entry
     - 22
     - 540
   * - ``tva_core_merge``
     - LSE inputs, result entries (node and weights apart), merge command
     - 10
     - 515
   * - ``tva_io_ingress``
     - check registers, head parameters, expected node
     - 3
     - 38
   * - ``tva_io_heads``
     - entries, at a head's start and at its end
     - 8
     - 96
   * - ``tva_io_prefix``, ``tva_io_egress``, ``tva_io_status``
     - prefix entry, merged nodes, both queue entries of the egress FIFO, the
       four counters
     - 11
     - 1,440
   * - ``tva_tree``
     - tree beat, last bitmap, packet count, packet result, node token,
       target count, deepest node, path bitmap
     - 8
     - 447
   * - ``tva_skid``
     - both entries of the two inner skids, the tail of the west path skid
     - 5
     - 146

The synthesized top has the egress FIFO in the center. Its 149 gates clock
6,046 of its 14,696 flip-flops (41.1%, run top_gating_2), against 5,304 of
the tile's 6,670 (79.5%). Before the queue entries were gated it was 147
gates and 4,924 flip-flops (33.5%). Registers that load in every cycle
have no enable and make up most of the rest: the hubs' registers toward the
tiles, the score path (the center's input, sum and score registers), the
probability and LSE pipelines and the tree unit's store and check stages.
Gating those would take enables of their own.

.. list-table:: Enabled banks left on enable muxes
   :header-rows: 1

   * - banks
     - reason
   * - the hubs' ingress and prefix lanes (``ing_lane``, ``pfx_lane``), the
       egress port registers in the center (``egr_tdata``, ``egr_tuser``,
       ``egr_tlast``), the ingress beat and prefix user registers, the
       AXI4-Lite read data, both entries of the west target skid and the head
       of the west path skid
     - port registers, whose clock must stay near the mean arrival (design
       review DR-5)
   * - the slot key (``sc_key``) and other banks under 8 bits
     - below the size that pays for a gate

Enable timing
~~~~~~~~~~~~~

The gate holds its enable in a latch that is open while the clock is low and
closes at the rising edge, and the cell's Liberty checks the enable's setup
(about 47 ps at SS) against that rising edge. An enable that arrives after the
falling edge still passes the open latch and is taken in the same cycle, so it
costs no half cycle. Against an enable mux it loses the gate's setup and the
lead of the gate's clock pin over the flip-flops behind it, which is the
gate's own delay and the buffers of its branch, about 20 ps for a small bank
and up to about 60 ps for a 64-bit one. With ideal clocks and no wires, the
latest enables of the synthesized top are these:

.. list-table::
   :header-rows: 1

   * - gates
     - enable
     - arrival at SS
     - slack
   * - maxima (``tva_center_core``, eight)
     - 32-bit order compare of ``score_q`` with the bank's maximum
     - 726 ps
     - 134 ps
   * - bank metadata and bitmap request (``tva_center_core``, three)
     - ``load_take``, ``hd_complete`` against the group's last node
     - 640 ps
     - 229 ps
   * - result entries (``tva_core_merge``, four)
     - ``feed_take``
     - 578 ps
     - 292 ps
   * - tail of the west path skid
     - ``smp_acc_ready`` from the west pins (500 ps budget)
     - 554 ps
     - 316 ps
   * - prefix entry (``tva_io_prefix``)
     - ``take_start`` or ``zero_start``, the head distance and node compare
     - 541 ps
     - 327 ps
   * - expected node and check registers (``tva_io_ingress``)
     - ``fast``, from ``ing_tvalid`` and ``ing_tuser`` (330 ps budget)
     - 477 ps
     - 363 ps

Each keeps more than its gate's lead. The enables that cross the strip add
about 0.6 ps/um of wire to the figures of the synthesized netlist. The inner
skids' push and pop follow the west skids' valid and ready, about 600 um away,
at 153 to 166 ps plus about 360 ps of wire, which leaves about 340 ps. The
input tag's enable (all hubs' ``sum_valid``) arrives at about 400 ps. No
enabled bank had to stay on a mux for its timing.

The two queue gates of the egress FIFO take their enables from
``lane_valid`` and ``queue_write``, both registers of the egress control, and
``egr_tready`` is not among their inputs. In run top_gating_2 the enables
arrive at 83 and 118 ps, with 785 and 752 ps of slack. ``egr_tready`` itself
selects the next state of the port registers and ten control flip-flops. In
the synthesized netlist it reaches them at about 640 ps with about 255 ps of slack, through one gate
and two wide buffers that drive about 300 selects each. In layout this
fan-out is to be built as a tree of its own.

Floorplan
---------

The outline is a strip exactly seven times as wide as it is high, between the
matrix engine (north) and the KV-cache array (south). From west to east it
holds the west end, groups 0 and 1, the center column and groups 2 and 3. A
group is a tile column, the hub column and a second tile column, and each tile
column holds two tiles with a channel between them. Tiles west of a hub are
placed R0 and tiles east of it MY, so one tile layout serves all 16 and every
tile's pins, which lie on its east edge in R0, face its hub. Tile 4m+b sits
in group m, the even tiles in the upper row.

.. figure:: tva_top_placed.png
   :width: 100%

   The placed top of runs top_route_7 and top_route_8, with the tiles (pink),
   the memories (green) and the pins (red north and south, green west). The power grid is
   left out, and the standard cells are too small to be drawn at this size.

The script ``flow/tva_top/floorplan.tcl`` derives every position below from
the tile's abstract and the settings in ``flow/tva_top/setup.tcl``, and finds
the tiles and memories by name.

Outline
~~~~~~~

The tile sets the outline. Its width follows from its cell area at 58%
utilization, and its height is chosen here so that the strip comes out 7:1
with room for the center column. With a tile die of w by h,

.. code-block:: text

   H = 2 m + 2 h + c_row
   W = 7 H = 2 m + w_west + 8 w + 4 w_hub + 8 c_pin + 3 c_edge + 2 c_rep + w_center

.. list-table:: Terms of the outline (um)
   :header-rows: 1

   * - term
     - value
     - what it is
   * - m
     - 2.16
     - core margin, a multiple of both the row height (0.27) and the M4
       pitch (0.048)
   * - c_row
     - 8.652
     - channel between the tile rows, 8.64 rounded up so that the upper
       tiles' M4 pins stay on the top's tracks
   * - w_west
     - 24.0
     - west end
   * - w_hub
     - 56.0
     - hub column
   * - c_pin
     - 6.0
     - channel between a tile's pin edge and the hub column
   * - c_edge
     - 4.32 to 4.684
     - channel between edges without pins at the west end and the center
       column, rounded to the block step of 0.432 um
   * - c_rep
     - 7.276
     - channel between groups 0 and 1 and between groups 2 and 3, 7.2 rounded
       up, wide enough for a column of repeater rows (see Channels below)
   * - w_center
     - what is left
     - center column, at least 85 so that the center's cells sit at about
       half of its rows

The synthesized tile has 5,016 um2 of cells (flops counted at the size of
their scan twins), so its core takes 8,649 um2 at 58%. A taller tile makes the
strip higher and seven times that wider, while it narrows the eight tile
columns, so each row of 0.27 um added to the tile's core widens the center
column by about 6.5 um:

.. list-table:: Tile height against the center column
   :header-rows: 1

   * - tile rows
     - tile die (um)
     - strip (um)
     - center column (um)
   * - 300
     - 107.676 x 82.08
     - 1,239.840 x 177.120
     - 56.2
   * - 303
     - 106.596 x 82.89
     - 1,251.222 x 178.746
     - 76.0
   * - 306
     - 105.570 x 83.70
     - 1,262.604 x 180.372
     - 94.6
   * - 309
     - 104.544 x 84.51
     - 1,273.986 x 181.998
     - 114.5

We take 306 rows, a tile core of 104.706 x 82.62 um. The strip is then
1,262.604 x 180.372 um (0.228 mm2). With the two repeater channels the center
column is 89.424 um (94.608 um before they were widened, the figures of the
table above). Each percent of tile area costs the center column about 8.4 um,
so the tile may grow by about half a percent before the column falls to 85 um. Beyond that the tile must be made
taller and the outline derived again. The outline is frozen with the RTL.

Columns
~~~~~~~

.. list-table:: Columns and blocks, west to east (um, lower left corner)
   :header-rows: 1

   * - column
     - x
     - width
     - contents
   * - west end
     - 2.16
     - 24.0
     - ``u_cfg``, the west sampler skids, the reset synchronizers, the end
       flops of the scan chains
   * - group 0
     - 30.672
     - 279.14
     - tiles 0 and 1 (R0) at 30.672, hub 0 at 142.242, tiles 2 and 3 (MY)
       at 204.242
   * - group 1
     - 317.088
     - 279.14
     - tiles 4 and 5 at 317.088, hub 1 at 428.658, tiles 6 and 7 at 490.658
   * - center
     - 600.912
     - 89.424
     - center, tree unit, east sampler skids, core reset
   * - group 2
     - 694.656
     - 279.14
     - tiles 8 and 9 at 694.656, hub 2 at 806.226, tiles 10 and 11 at
       868.226
   * - group 3
     - 981.072
     - 279.14
     - tiles 12 and 13 at 981.072, hub 3 at 1,092.642, tiles 14 and 15 at
       1,154.642

The lower tiles stand at y = 2.16 and the upper ones at y = 94.512. Groups 0
and 1 are laid out from the west end and groups 2 and 3 from the east end, so
the center column takes what is left of the width.

Each hub column stacks its K memory above its V memory (33.25 x 46.8 um each,
1.15 um apart) against the column's east side, around the middle of the strip
(y = 42.816 to 137.568). Their pins, all on M4 along the west edge, face a
logic strip of 22.4 um. Above and below the stack, bands of about 40 um hold
the ingress lane register and the egress lane stage near the north pins and
the prefix lane near the south pins. The west tiles' pins face the strip across
the 6 um channel. The east tiles reach it over the memories on M5 to M7,
because the memories block only M1 to M4.

The center column has the two score-store memories (8.36 x 42 um) stacked
at the middle against its east side, with the tree unit's bitmap memory (8.36
x 28 um) and descriptor memory (14.63 x 6 um) above them. All four are R0, so
their pins face the center's logic to the west. The egress FIFO lies in the
center's logic below the north pins, where the egress lanes and ``egr_tready``
enter.

Fixed registers
~~~~~~~~~~~~~~~

A register with a long wire on each side is drawn by the placer to the middle
of its wires, which leaves the logic on both sides short of time. Three groups
are therefore fixed before the first placement: each hub's ``sum_data`` in the
hub's logic strip at the middle of the strip's height, the center's input
registers (``u_center.u_core.input_data_q``) in the middle of the center's
logic, and the west sampler skids (``u_acc_west``, ``u_tgt_west``) beside their
pins. The wire between a hub and the center then falls into the stage of
register 3 of the score path, which has the whole cycle for it.

The egress FIFO's registers (1,925 with the queue entries, the port registers
and the control) are fixed as well, in columns under the egress data pins,
25 um below the north edge at half the rows' density, within 44 um of the
middle of the pins (29 columns of 67 rows). They go in the order of
their pins, so that every bit's port register and both of its queue entries
stand in one column under the bit's pin. Left to the placer they stood beside
the hubs' lane stages, from 166 to 1,117 um along the strip, and ``egr_tready``
had to reach them all in the cycle (run top_signoff_3, 20 inverters and
buffers and a 130 ps wire). Fixed, the 909 loads of ``egr_tready`` lie within
84 by 16 um, and the lanes from the hubs to the center take the cycle of their
lane stage. ``egr_tready`` then reaches them through a tree built on the first
placement: a trunk buffer under the pin and one leaf for every 24 loads of one
polarity in order along the column, which the repairs keep as built.

Channels and keep-outs
~~~~~~~~~~~~~~~~~~~~~~

Every channel is at most 10 um. As laid out (run top_route_7, measured by
``scripts/check_targets.py``), a tile's pin edge stands 4.60 to 6.40 um from
the memories of its hub column, because the memories sit on the 0.432 um block
step. The tiles of groups 0 and 1, and of groups 2 and 3, stand 7.276 um apart,
the other edges without pins 4.32 to 4.684 um, and the tile rows 8.652 um. Rows
are cut 1.08 um around every tile and memory, and pieces of rows under 4.5 um
are dropped when the taps go in. That empties the pin channels and the
channels at the center column, which carry wires only. Where a pin edge faces
the hub's logic rather than a memory, rows of cells reach to the 1.08 um halo.

The channels between groups 0 and 1 and between groups 2 and 3 keep a column of
rows 5.076 um wide. Every wire between two hubs crosses one of them at its
middle: the lanes from hubs 0 and 3 to the egress FIFO, the broadcasts from the
center and the ingress to hubs 0 and 3, and their sums back. Before the
channels were widened these wires ran 200 to 240 um on M6 over two tile columns
with no row for a repeater, and 68 of their loads were over the 320 ps slew
limit at SS (run top_route_6). After the first placement every net with its
driver on one side of such a channel and loads on the other gets a buffer in
the channel, on the straight line from the driver to the middle of the far
loads, and the far loads move to its output (``flow/tva_top/repeaters.tcl``).
The buffer is the smallest of BUFx4f, BUFx6f and BUFx12f whose reach covers
the far loads' span (80, 160 um, more), placed at 60% of the row's sites so
that its pins can be reached, fixed, and kept by the repairs as built. Run
top_route_7 put 520 repeaters in the west channel and 429 in the east one, and
the worst load of these nets came to 238.6 ps at SS.

The channel between the tile rows keeps 24 rows along the tile columns for the
repair buffers of the long wires between the hubs and the center, under a soft
blockage so that the placer puts no logic there. The tiles need no blockage of their own, since no rows lie
under them.

The tiles use M1 to M5, so the top crosses them on M6 and M7. Over one tile
row 83.7 um of M6 give 1,300 tracks, and the strip about 2,750, against about 710
signals that cross tiles 6 and 7 (hub sums, the egress lanes of hubs 0 and 1,
probabilities, merge weights and control). The global route of the placed top
ended without overflow in run top_place_14, while the egress lanes still ended
at their hubs.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - place
     - layer
   * - ``ing_tdata`` lane m (256 bits)
     - north
     - over the west two thirds of hub m's span, from pin channel to pin
       channel (45.3 um)
     - M5
   * - ``egr_tdata`` lane m (128 bits)
     - north
     - over the center column
     - M5
   * - ``pfx_data`` lane m (128 bits)
     - south
     - over hub m's span (68 um)
     - M5
   * - stream control and sidebands (``ing_`` and ``egr_`` valid, ready,
       tuser, tlast)
     - north
     - over the center column
     - M5
   * - ``pfx_valid``, ``pfx_ready``, ``pfx_user``, ``pfx_last``
     - south
     - over the center column
     - M5
   * - ``clk_core``, ``rst_core_n``
     - south
     - middle of the edge (x = 631.3), inside the center column
     - M5
   * - ``cfg_``, ``smp_``, ``scan_``, ``clk_cfg``, ``rst_cfg_n``
     - west
     - anywhere along the edge, each interface kept together
     - M4

Each lane is kept in bit order. Pins stand at least two tracks apart, so the
256 pins of an ingress lane have 472 places, the 583 north pins over the center
column (the egress lanes, stream control and sidebands) have 985 and the 234
west pins have 1,800.

These regions are where the pin placer put the pins for release 1.0. Since
then each pin stands on its 1.0 track, from a committed table generated from
1.0's LEF view, and the regions above are checked against the pins at the
floorplan, so a chip that routed to 1.0's pins needs no change
(Lacombe-TVA integration notes, section Pins).

Scan ends
~~~~~~~~~

Every top chain begins and ends at a flop of its own beside its ``scan_in``
and ``scan_out`` pins in the west end, on the chain's clock. For chains 0 to
15 these two flops are all that the top adds to the tile's four chains, except
for the tiles of groups 2 and 3. Their hops to and from the west end are 700 to
1,200 um long, more than a scan input can take in one functional cycle, so each
way gets a relay flop halfway along, in the channel between the tile rows
(``scan_chain_N_relay_in`` and ``scan_chain_N_relay_out``). A chain through
such a tile is then four flops longer than the tile's four chains. For chains
16 to 23 the end flops bracket the top's own flops, which are split by height
into one band a chain, each run east along its lower half and back along its
upper half. The D inputs of the end and relay flops are tied low, so only
their scan inputs see the long hops.

Layers and power
~~~~~~~~~~~~~~~~

Tiles use M1 to M5 for signals and power. The top routes signals on M2 to M7
and power on M8 and M9, joined to the tiles' M5 straps and the memories' M4
supply pins. The static IR drop of 3% a rail is shared 0.5% to the tile and
2.5% to the top. It is measured at the typical corner on the workload's power,
with 2.5 mW added to every memory. The supplies enter at a modelled array of
micro-bumps on M9: pads of 16 um in four rows 45 um apart, and in columns
37.8 um apart that alternate between VDD and VSS. Each pad feeds the M9 straps
of its own rail that lie under it.

.. list-table:: Top power grid
   :header-rows: 1

   * - layer
     - shape
     - where
   * - M1, M2
     - rails of 0.018 um along the rows
     - standard cells
   * - M5
     - straps of 0.12 um every 5.4 um a net
     - logic, and across the hub memories' M4 supply pins
   * - M5
     - straps of 0.12 um every 0.54 um a net
     - across the M4 supply pins of the four memories in the center column
   * - M8
     - straps of 1.6 um every 5.4 um a net
     - whole strip, so that both nets cross even the 6 um memory
   * - M9
     - straps of 2.0 um every 10.8 um a net, the top's supply pins
     - whole strip

Stacked vias join an M5 strap to every M8 strap of its net that it crosses,
over the logic, over the tiles' own M5 straps and over the memories. The cuts
of the stacks are at a pitch of 0.34 by 0.08 um and the V8 vias at 0.114 um,
which the rule deck wants and the default via arrays break. A stack has at
most four rows of cuts, because a taller one leaves an M6 pad above the 0.64 um
that M6 allows. Over the hub memories global route keeps a stack at every third
M8 strap only, which leaves the east tiles' nets enough M6 tracks to reach the
hub's logic.

The four memories of the center column need a denser grid. In sign-off's power
each of them draws 5.5 to 8.3 mW, as much as a hub memory on a fifth of its
area or less, and the drop analysis feeds a memory at the middle of its M4
supply pins. On the hub memories' grid the bitmap memory reached M8 through
two stacks of about 7 ohms, which carried 6.4 and 5.5 mA, and the top dropped
11.7% on VDD (run top_ir_1). Over these four memories the M5 straps therefore repeat
every 0.54 um, every crossing with M8 has a stack, and a stack may have eight
rows of cuts, whose M6 pad is 0.614 um tall. The bitmap memory now has 75
stacks on VDD and 90 on VSS. Global route builds this part of the grid in
place of the floorplan's, because the placer reads the grid in its routing
estimate, and a change at the floorplan draws a new placement.

On the final layout the top drops 1.24% on VDD and 2.16% on VSS (run
top_ir_1). The worst point is the descriptor memory on VSS. It lies at the
north edge, 27 um from the nearest column of VSS bumps, and a single VSS strap
of M8 crosses its 6 um height, so most of its drop is in M8 on the way from
the bumps. The M5 straps and stacks over the hub memories are as before and
drop about 9 mV, as do the rows of cells beside them.

Clock entry
~~~~~~~~~~~

The clock enters at the middle of the south edge, inside the center column,
and runs along the strip as a trunk on M6 and M7 with a tap for each group.
Each tile has its own tree, and the top balances to the tiles' clock pins by
the insertion delay in the tile's timing view. The memories need 50 ps of
hold at every input, so their clock pins are taken off the clock net before
the tree is built and hung afterwards on the input net of the leaf buffer that
clocks the registers driving them. Their clock then arrives about one buffer
delay ahead of those registers' clock, which covers most of the hold without
delay cells. Only leaves of the free clk_core tree are taken. Several memories
are driven by gated registers (the score store's write data, the bitmap read
address), and a leaf behind a gate would stop the memory's clock whenever the
gate is shut.

Each hub's registers and both of its memories hang on subtrees below the tap
of its four tiles, so that a path between a hub and its tiles parts from the
other end's clock only below the tap. In 1.0 they sat on the register tree and
parted from the tiles at the clock port, and the 5% derate on the 390 ps of
clock below it cost 39 to 43 ps of hold at FF in both directions. Delay
buffers ahead of each subtree's root meet the tiles' insertion delay. The hub
registers that placement pulls more than 60 um from the tap (lane and operand
registers of the outer hubs, up to 300 um toward the center) take a second
subtree, which starts on the tap's input. The other registers stay on the
register tree, whose roots take the delay that brings it level with the tiles.

The estimates disagree on the balance. Against the extraction the placement
estimate reads the trunk about 30 ps early and the register tree about 34 ps
late, while the global routes' estimate keeps the two within a few
picoseconds. The trees are therefore balanced again on the global routes, by
a delay buffer more or fewer ahead of each hub subtree and by delay at the
register tree's roots, before hold is repaired there (run top_route_9).
The trunk's nets keep twice the usual spacing (a non-default rule), so that
their extracted delay does not hang on the wires beside them: without it, one
layout's west trunk extracted 7 to 10 fF more than another's on the same
wires and came about 25 ps later than the routes' estimate, which the hubs'
lanes paid in hold (run top_route_10).

Hold is repaired on the global routes alone. The router's repair is followed
by a trim that takes out the hold buffers that each path does not need, and
by a mender that gives each end still short a chain of BUFx2 as long as its
worse corner needs. The router's repair alone had left the input lanes 20 to
50 ps past their margin at FF. The ECO mends the last misses the same way.

Port registers must arrive within 5% of the period of the mean of the top's
registers. After the tree is built, a port register more than 20 ps late moves
to a leaf within 40 um that arrives up to 10 ps before the mean, at most four
to a leaf, and the ECO repeats this on the extracted wires. A leaf counts only
if its net clocks registers alone. The net that also carries the tree unit's
memory clocks arrives early, because it sits a level up, and four egress port
registers moved onto it had 102.7 ps of clock slew at TT, against 60 ps (run
top_signoff_5). A branch of its own for each hub's port registers was tried
at the tree stage and left them further from the mean on the extracted wires
than the builder's tree (run top_route_7). A hub's registers are never moved
to a leaf of the register tree. Where a hub subtree's port registers come
more than 42 ps after the mean on the extracted wires, the ECO takes a delay
buffer from ahead of that subtree instead.

Verification
------------

The top bench drives every port of ``tva_top`` as a neighbour would and checks
every egress bit, every path word and the registers against the reference
model's vectors. It is written from the interface specification alone, so the
same runs hold for any inner design that keeps to it. Its runs, and what each
checks, are listed in the testbench notes (Testbenches, section Top-level
runs). The sustained workload runs the worst depth-8 tree back to back and
prints ``FIGURE cycles_per_tree``, which must stay at or below 600.

Backpressure
~~~~~~~~~~~~

Every stream is stalled in run ``backpressure``: random gaps on the three
input streams and random ready on both outputs. On the egress the run also
drops ``egr_tready`` at each beat position of a head in turn, for one cycle and
for three, once at every beat of the worst tree's eight heads, in every other
cycle and at random, and it holds ready low until the first beat has been
offered for 16 cycles. The AXI4-Lite B and R responses are held for one to four
cycles. The worst tree's figures under these patterns are printed beside the
workload's (run top_gating_2, seed 1):

.. list-table::
   :header-rows: 1

   * - egress ready
     - cycles a head
   * - always high (run ``workload``)
     - 525
   * - low once at every beat position, one head in eight each
     - 526
   * - high in every other cycle
     - 534
   * - low in half the cycles at random
     - 560

Resets
~~~~~~

Each reset is tested alone and with the other, at its minimum length of the
interface specification, from a running design and from the state in which the
simulation starts. The start state is all zeros in the sign-off's bench runs,
random in ``check-reset-random`` (three seeds, the RTL in two states) and all
X in ``check-reset-x``. A transfer is offered in the first cycle in which its
port may take it after each reset ends. The bench's AXI4-Lite master keeps its
valids low while ``rst_cfg_n`` is low, as a master in the same reset would.

.. list-table::
   :header-rows: 1
   :widths: 34 26 28 12

   * - reset case
     - test
     - what is checked
     - result
   * - ``rst_core_n`` alone, 16 cycles, in mid-traffic
     - ``reset_core`` (random_d8 after 64 egress beats), ``reset_groups`` (28
       points in deep)
     - core ports quiet from cycle 5 to 6 cycles after the release, reads
       answered in the reset, nothing of the old heads after it
     - pass
   * - ``rst_cfg_n`` alone, 8 clk_cfg cycles, in mid-traffic
     - ``reset_cfg`` (early_tree with heads in flight, an AW without its W)
     - AXI4-Lite port quiet, CONFIG back to its reset value, no command made,
       the open step still waits for its path
     - pass
   * - both together, minimum lengths, in mid-traffic
     - ``reset_both`` (small, in a read, at both clk_cfg phases)
     - both ports quiet, next case from the first ready
     - pass
   * - first ingress beat after ``rst_core_n``
     - ``reset_core``, ``reset_groups``, ``reset_both``
     - the next case is offered from before the release and taken at the
       first ``ing_tready``
     - pass
   * - first AXI4-Lite access after ``rst_core_n``
     - ``reset_core`` (clear_status written in the reset), ``reset_cross``
       with ``+domain=core`` (CONFIG write and command offered in the reset)
     - the write is held and answered once after the release
     - pass
   * - first AXI4-Lite access after ``rst_cfg_n``
     - ``reset_cfg`` (read of CONFIG), ``reset_cross`` with ``+domain=cfg``
       (CONFIG write and command)
     - taken at the first clk_cfg edge after the release
     - pass
   * - ``rst_core_n`` alone from the start state, then ``rst_cfg_n`` alone
     - ``reset_cfg``, and ``check-reset-random``
     - quiet ports in each reset, registers and CONFIG at their reset values
     - pass (check-reset-random after the egress checks were armed)
   * - ``rst_cfg_n`` alone from the start state, then ``rst_core_n`` alone
     - ``reset_core``, and ``check-reset-random``
     - as above
     - pass (check-reset-random after the egress checks were armed)
   * - both together from the start state
     - ``reset_both``, ``check-reset-random``, ``check-reset-x``
     - as above, and no control output unknown after the release
     - pass (check-reset-random after the egress checks were armed)
   * - ``rst_core_n`` in each cycle of a CONFIG write with a read of HEADS
     - ``reset_cross`` with ``+domain=core`` (``check-reset-cross``), pin
       falling 22 cycles before to 8 after the write's slot
     - one B, OKAY, one cycle after the write, HEADS old or zero, the next
       head uses the written CONFIG
     - pass
   * - ``rst_core_n`` in each cycle of a command
     - ``reset_cross`` with ``+domain=core``, as above
     - one B one cycle after the write, no command after the reset but the
       next one, taken once
     - pass
   * - ``rst_cfg_n`` in each cycle of a CONFIG write with a read of HEADS
     - ``reset_cross`` with ``+domain=cfg`` (a sign-off run), as above
     - a write ended by the reset gets no B, CONFIG reads the written value
       only if the write came after the reset, HEADS unchanged
     - pass
   * - ``rst_cfg_n`` in each cycle of a command
     - ``reset_cross`` with ``+domain=cfg``, as above
     - a command answered before the reset is taken once, one never taken
       leaves STATUS alone, none appears later
     - pass
   * - tile ``rst_n`` for one and six cycles between operations
     - tile bench, ``+test=reset``
     - no transfer taken in reset, no stale partial or slice after it
     - pass

Both halves of ``reset_cross`` are sign-off bench runs, and
``make check-reset-cross`` runs them together. At core offsets -1 and 0 the
write's last beat is taken as the core enters reset, and its B response must
still come one clk_cfg cycle after the write. From a random start every run
passes, with the RTL's own assertions armed after eight reset cycles in a row.
