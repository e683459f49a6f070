Throughput outside one granted delta
====================================

The sustained workload gives 4.000 bit events a lane a cycle and 2.000 words
a cycle, but only for a stream offered after its grant and measured inside
one delta. The bench run ``queued_stream`` measures the two effects that the
specification names for other traffic, and ``make throughput`` compares them
with the requirement. The figures come from run 080, a clean clone of commit
14c9da4 (``make throughput-runs``, ``make throughput``).

.. code-block:: text

   figure                                            base             b          fast            m1
   queued_word_accepts_per_cycle                    1.000         1.000         1.000         1.000
   queued_fill_cycles                                  27            27            27            27
   delta_change_idle_gate_cycles                        8             8             8             8
   delta_change_idle_gate_cycles_min                    8             8             8             8
   delta_stream_bit_events_per_lane_cycle           3.750         3.750         3.750         3.750
   ...
   throughput: 8 below the requirement over 4 configurations

Words queued before their grant
-------------------------------

Both word ports offer words stamped G+1 in every cycle while G is granted and
seq_sent is low. Every lane's FIFO for that bucket takes two words, the
overflow regions then take one spill a cycle, and both readys are low 27
cycles after the stream starts. After done(G) and the grant of G+1 every
store to a lane and bucket whose region holds rows spills too, the macro
takes one spill a cycle and the refill drains one row a cycle, so the regions
never empty while the stream lasts. The two readys then alternate, and the
ports accept 1.000 word a cycle together over the 1,000 measured cycles.

Delta changes
-------------

With each lane's first two words of the next delta waiting in its FIFO, every
gate-side port that carries the stream shows its last group of delta D in
cycle x, done comes in x+2, the grant of D+1 in x+3 and the first group of D+1
in x+9: 8 idle cycles at every change, on every port. Over deltas of 100
cycles that gives 4 x 100 / 108 = 3.75 bit events a lane a cycle.

Decision
--------

Both come from the queue's spill and refill and from done waiting for the
crossbar to empty. Mending them is an architecture change, with a review,
new layouts of all four configurations (stepping B and the metal revision
again as ECOs) and sign-off again, so the requirement is listed as missed in
the README and in ``signoff/pending``, and the RTL is unchanged.

Not run: the case under the sign-off's bench (it is not one of the twelve
runs), so no mutant, coverage, gate-level or four-state run of it. The run
failed once on a copy of the queue with three-row overflow regions (a
word_in1_ready mismatch against the model, BENCH FAIL).
