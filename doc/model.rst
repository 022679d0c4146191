Reference model
===============

The reference model is the Python description of what Lacombe-TVA does at its
ports, bit for bit. It has two layers. ``model/tva_arith.py`` defines every
rounding step with integer arithmetic (E4M3 products, the FP32 score, the
E4M3 probability, the log2 and exp2 tables, the merge weights and the BF16
output). ``model/tva_model.py`` builds the streams on top of it: it parses
the ingress beats into tree and head packets as the interface specification
describes, pairs the prefix partials with heads, runs the attention of every
node over its ancestors, answers the sampler targets, and returns the egress
beats, the path words, ``STATUS`` and the counters.

The stream model works on whole transactions, not cycles. Its result depends
only on the order of beats within each stream, never on how the streams
interleave, because every rule of the interface that could depend on timing
makes the unit wait instead (a prefix partial that comes before its head, a
target before its tree, a tree packet before the open step has been
answered). Where the given streams would leave a port waiting forever, for
example a lost partial of the last node with no later partial, the model
raises ``StreamStall`` instead of inventing a result.

Running it
----------

.. list-table::
   :header-rows: 1

   * - command
     - what it does
     - time
   * - ``python3 model/gen_cases.py``
     - writes every case in ``tests/cases/``
     - 30 s
   * - ``python3 model/test_model.py``
     - self-checks (lane order, duplicate sibling tokens, the probability
       tie, an invalid tree, an early tlast with prefix pairing)
     - 1 s
   * - ``python3 model/tva_arith.py``
     - self-test of the arithmetic
     - 1 s
   * - ``python3 model/compare_float64.py``
     - accuracy against a float64 attention
     - 20 s

The self-checks are plain ``test_`` functions, so ``python3 -m pytest model
-q`` runs them too where pytest is installed. It is not installed on our
machines, so we run the file as a script. The model needs ``mpmath`` for the
tables of ``tva_arith``.

Readings of the interface
-------------------------

The model resolves a few points that the interface specification leaves
open. The RTL and the testbench should follow the same readings.

- ``PFX_DROPPED`` counts partials that are taken and dropped. A node found
  missing sets the sticky bit ``pfx_drop`` but does not count.
- Targets for an invalid tree set ``target_error`` as well as giving the error
  word.
- Inside a tree packet, a beat with ``first`` ends the packet (the tree is
  invalid) and starts the next packet. Any other beat up to ``tlast`` belongs
  to the packet, and a wrong kind or node index makes the tree invalid.
- A ``first`` beat of kind K or V, or with a node index other than 0, starts a
  head that ends at once with no complete node, and the beat is dropped as a
  stray.
- Error nodes of an invalid tree get the same LSE of -inf as the incomplete
  nodes of a malformed head.
- The sticky ``head_error`` is set only by malformed heads. A head on an
  invalid tree, or with a node error, sets only the head error flag of its
  last egress beat.
- The tree checks do not ask for depth-first order. Both the model and the
  tree unit follow the parent pointers, so a tree that is not in depth-first
  order is attended and accepted correctly. Every generated tree is in
  depth-first order.

Accuracy
--------

``model/compare_float64.py`` runs the worst depth-8 tree and the random
depth-8 tree of ``tests/cases/`` (8 heads, 512 nodes and 65,536 output values
each) and compares every egress value with a float64 attention on the same
E4M3 inputs: a base-2 softmax over the node's ancestors, merged with the same
BF16 prefix partial by an exact log-sum-exp. An output error is given both
absolutely and relative to the largest value of its node's row, because a
single dim near zero has no useful ratio. An LSE error e (in units of log2)
is also given as the relative error 2^e - 1 of the sum it stands for.

.. list-table:: ``python3 model/compare_float64.py``
   :header-rows: 1

   * - case
     - quantity
     - max
     - mean
   * - worst_d8
     - output, absolute
     - 3.34e-2
     - 2.57e-3
   * - worst_d8
     - output, relative to row
     - 3.24e-2
     - 2.22e-3
   * - worst_d8
     - LSE, absolute
     - 2.66e-2
     - 4.02e-3
   * - worst_d8
     - LSE, relative
     - 1.86e-2
     - 2.79e-3
   * - random_d8
     - output, absolute
     - 4.92e-2
     - 2.57e-3
   * - random_d8
     - output, relative to row
     - 4.09e-2
     - 2.15e-3
   * - random_d8
     - LSE, absolute
     - 2.26e-2
     - 4.09e-3
   * - random_d8
     - LSE, relative
     - 1.58e-2
     - 2.84e-3

The median output is about 0.3 in size and the largest about 2.4. Most of
the error comes from rounding p to E4M3, whose three mantissa bits leave up
to 6% on each probability. The BF16 output adds at most 0.4% of a value, and
the piecewise-linear log2 and exp2 tables on 64 segments are within 1e-4
of the exact functions (log2 in its own units, exp2 relative).
