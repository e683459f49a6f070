First synthesis at eight lanes
==============================

The first synthesis of the whole RTL ran at LANES = 8 with the slow LVT
libraries, registers kept under their RTL names and polarity, and the
unscannable flops barred. It was run to count cells, since LANES is set from
the placed cell count.

.. code-block:: text

   cells 117178
   registers 22187
   area 23543.235
   [FLOW-040] the clock of 900 ps is missed by 28 ps, by an estimate of the layout

The area includes the 25 macros (7,664 um2), so the cells take 15,879 um2.
Every register is a ``DFFHQNx1``, ``x2`` or ``x3``, so each has a scan twin,
and no ``SDF*`` cell was used by synthesis.

The worst path of the estimate ran from ``crossbar.gate_out_valid`` to a
``gate_out*_valid`` port. That is a flop driving its port through one
inverter, and it misses only because synthesis counts an output as losing the
depth of the clock tree. The port budgets are measured from the mean clock
arrival at the registers, so that path is not a real miss.

Result
------

========================= ========= =========== ===========
Figure                    Plan      LANES = 8   LANES = 5
========================= ========= =========== ===========
synthesized cells                   117,178     75,510
registers                 16,000    22,187      15,361
cells and macros (um2)    19,660    23,543      15,333
placed cells              80,000    121,448     80,958
========================= ========= =========== ===========

At eight lanes the design placed at 121,448 cells (run 002), about 13,400 a
lane above a base of 14,000. Five lanes come nearest the planned 80,000
placed cells, and LANES was set to 5 in the RTL. The LANES = 5 column is
the same scripts on that RTL (placed in run 005).

Not checked
-----------

No equivalence check was run on these netlists. The SLVT share is 0%
because synthesis was given LVT only (see tools/README.rst).
