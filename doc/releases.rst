Releases and layouts
====================

Canvasback-MLB is built in four configurations from one checkout: the base
revision (``mlb``), stepping B (``mlb_b``, a functional ECO on the routed
base), the 1.25 GHz grade (``mlb_fast``, stepping B's function closed at
800 ps on the base's outline and pins) and the grade's metal revision
(``mlb_fast_m1``). A release is one ``make signoff`` from a clean clone of
its commit, with every configuration's flags at ``--release``, that ends
with SIGNOFF PASS for each configuration and the project's own checks
passing, with nothing restarted by hand. Each release has a run record in
``runs/``.

Releases
--------

Release 1.3
~~~~~~~~~~~

Release 1.3 adds the grade's metal revision (commit 249e7fe, run 077). One
``make signoff`` on a clean clone, with every configuration's flags at
``--release``, rebuilt all four configurations to GDS, passed the project's
own checks and ended with SIGNOFF PASS for ``mlb`` (29 checks), ``mlb_b``,
``mlb_fast`` and ``mlb_fast_m1`` (30 each), nothing started by hand. Every
sign-off's peak memory was measured in the same run, and the free memory of
the machine never fell below 9.15 GB. The final DEFs and netlists equal the
working build's byte for byte and the GDS files equal it but for their write
dates. The run record (``runs/021-release-1.3.rst``) gives the SHA-256 of
every final file, so that the next release can compare against it.

Run 073 (commit 3622a59) had been the first attempt. Its sign-offs, two at a
time at the default core count, were killed by memory, and the rest was
started by hand, which left the metal revision failing record on an
unrecorded figure and stepping B unfinished.

Release 1.2
~~~~~~~~~~~

Release 1.2 added the 1.25 GHz grade (commit f12bccc, run 060). ``make
signoff`` with the three configurations' flags at ``--release`` rebuilt all
three to GDS, passed the project's own checks on each and ended with
SIGNOFF PASS for ``mlb`` (29 checks), ``mlb_b`` (30) and ``mlb_fast`` (30).
The grade's release sign-off was started by hand in the same clone beside
stepping B's, and the make run was stopped after stepping B's, before its own
run of the grade. By the rule above it was therefore not a whole release run
for the grade. The final DEFs and netlists of all three equalled the working
build's byte for byte, and the base and stepping B figures equalled release
1.1's (``runs/018-release-1.2.rst``).

Release 1.1
~~~~~~~~~~~

Release 1.1 (commit b37f4af, run 050) signed off the base and stepping B at
the release bars from one make run. Stepping B gives every read past the end
of a lane array a value in its RTL patch, and its ECO builds the same values
into the routed base, so the ECO netlist equals the resynthesized netlist
register by register (``runs/014-stepping-b-defined-reads.rst``,
``runs/015-release-1.1.rst``).

Release 1.0
~~~~~~~~~~~

Release 1.0 (commit b616451, run 033) signed off the base revision alone and
left stepping B open on equiv (``runs/013-release-1.0.rst``).

Layouts
-------

The base revision's routed layout (run 017; the layout that release 1.0
rebuilds gives the same pixels, with the supply drawing hidden) has the
boundary maps and the queue's overflow macro on the west side, the lane
bands with their value stores and shadows mirrored around the logic, and the
crossbar column on the east side under the gate-side pins.

.. image:: images/mlb_routed.png

Stepping B adds 353 cells to this layout and moves none. They are
highlighted on the routed stepping B layout of release 1.1 (runs 045 and
050, ``make b-image``): the threshold and read data logic beside the
register core in the upper left, the skip rule beside the crossbar's credit
counters on the east side, and three cells at the overflow macro's write
address pins.

.. image:: images/mlb_b_eco.png

The routed 1.25 GHz grade (run 058, ``make fast-image``) keeps the base's
macro placement and pins, with its own placement, clock tree and routing,
and 72 clusters of spare cells. The second picture highlights the clusters
on its placement (``make fast-spares-image``).

.. image:: images/mlb_fast_routed.png

.. image:: images/mlb_fast_spares.png

The metal revision uses 58 of the spare cells and routes 126 nets again
(``make m1-image``, run 065): the credit-empty bits in clusters beside the
crossbar's credit counters on the east side, the read terms beside the
register core in the upper middle, and the long wires between them, the
clock leaves, scan links and the reset and scan enable nets that gained pins.

.. image:: images/mlb_fast_m1_eco.png

Lane count
----------

LANES was set to 5 after the first synthesis. Eight lanes gave 114,723
synthesized and 121,448 placed cells, six lanes 88,628 synthesized, and five
lanes 75,645, which came nearest the planned 80,000 placed cells. The macro
count follows as 3 x 5 + 1 = 16, not the 25 of an eight-lane block.
