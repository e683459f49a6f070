Where the time goes at 800 ps
=============================

The 1.25 GHz grade starts from stepping B's RTL, synthesized whole, placed
on the base's outline and pins with the base's floorplan scripts at 800 ps
with 360 ps word and sequencer budgets and 520 ps gate-side budgets. Scan
flops, clock gates, the tree, 5% OCV and 25 ps of uncertainty are in. We
took the figures at global route, before any change to the RTL, with
``make fast-global-route fast-endpoint-classes FAST_DIR=build/fast_start
FAST_PATCH= SPARE_PITCH= SPARE_SCRIPT=`` (run 054). The stage report gives
-18.6 ps and -103.4 ps TNS at SS. The class report routes the placement
again from scratch, so its worst path reads 0.2 ps better.

Starting figure
---------------

Every setup endpoint at SS, classed by where its worst path starts and
ends (``5_1_global_route.classes.txt``, run 054):

============ ======= ========= ===========================================
Class        Failing Worst, ps Paths
============ ======= ========= ===========================================
in word\_    0       +1.9      word input pins into registers
in seq\_     8       -18.4     sequencer input pins into registers
in gate\_    0       +10.1     gate-side input pins into registers
in reg\_     0       +198.2    register port and resets into registers
out word\_   0       +44.8     registers to word output pins
out seq\_    0       +50.5     registers to sequencer output pins
out gate\_   0       +9.0      registers to gate-side output pins
out reg\_    0       +204.4    registers to the register port and scan
select       0       +614.5    select loop register to loop register
into select  0       +59.3     other registers into the select loop
merge        0       +148.5    run register to run register of a lane
into merge   0       +102.7    other registers into a run register
macro        0       +33.3     from or to SRAM macro pins
internal     0       +11.9     other register to register paths
============ ======= ========= ===========================================

All eight failing endpoints are the done handshake into the ingress's
window classes:

.. code-block:: text

   -18.4  in seq_  seq_done_ready -> ingress.head_window[0]$_DFFE_PP_/D
   -18.1  in seq_  seq_done_ready -> ingress.skid_window[1]$_DFFE_PP_/D
   -16.8  in seq_  seq_done_ready -> ingress.skid_window[0]$_DFFE_PP_/D
   -14.5  in seq_  seq_done_ready -> ingress.head_window[3]$_DFFE_PP_/D
   -12.0  in seq_  seq_done_ready -> ingress.head_window[5]$_DFFE_PP_/D
   -12.0  in seq_  seq_done_ready -> ingress.head_window[6]$_DFFE_PP_/D
   -10.8  in seq_  seq_done_ready -> ingress.head_window[1]$_DFFE_PP_/D
    -0.8  in seq_  seq_done_ready -> ingress.head_window[8]$_DFFE_PP_/D

The worst path takes 376 ps from the pin to D through 16 cells, already
SLVT. Synthesis put the handshake ahead of the class logic: the AND with
seq_done_valid fans out to ten loads, then the compare of the held delta
with granted + 1 follows, and the head's move select comes last.

.. code-block:: text

      360.0  663.6 v input external delay
       11.3  674.9 v seq_done_ready (in)
       26.8  701.7 v input8279/Y (BUFx12f_ASAP7_75t_SL)
       31.2  732.9 v remap11031/Y (AND2x4_ASAP7_75t_SL)
      ...
       57.1  927.0 v _114570_/Y (AO332x2_ASAP7_75t_SL)
       31.0  958.0 v remap20536/Y (XNOR2x1_ASAP7_75t_SL)
      ...
       39.2 1050.4 v _128075_/Y (AO332x1_ASAP7_75t_SL)
             1032.0   data required time
             -18.4   slack (VIOLATED)

The gate_in valid path into the return path's entries (finding 18) came
out at +10.1 ps, the store, skip and lane_ready paths into the select loop
(finding 17) at +59.3 ps, and no other class failed, so the grade's patch
changes the ingress window alone.

RTL changes
-----------

Each change is in ``fast/rtl.patch``, applied on stepping B's copy.

1. The sequencer port registers granted + 1, its upper bits + 1 and the
   base's upper bits + 1, each loaded from its next value. The ingress
   compares the word input's delta with them, so the decrement of the
   delta's upper bits is gone. Each class is worked out both with and
   without a done handshake, and the handshake selects right at the
   flops. Asked for by the eight endpoints above (run 055).
2. With the handshake last, run 055 gave -13.4 ps at global route on
   eight word_in1_delta endpoints, the worst through five OA332 cells in
   series, the ripple form of ``delta[14:0] < base[14:0]``:

   .. code-block:: text

      -17.1  in word_  word_in1_delta[1] -> ingress.skid_window[6]$_DFFE_PP_/D
        33.5  778.0 ^ _101370_/Y (OA332x1_ASAP7_75t_SL)
        31.5  809.5 ^ _101372_/Y (OA332x1_ASAP7_75t_SL)
        32.3  841.8 ^ _101374_/Y (OA332x1_ASAP7_75t_SL)
        34.6  876.4 ^ _101376_/Y (OA332x1_ASAP7_75t_SL)
        42.1  918.5 ^ _101378_/Y (OA332x2_ASAP7_75t_SL)

   The compare is now a four-level tree of (less, equal) pairs (run 056).

Neither change moves a cycle. The new registers hold exactly the sums that
the old logic formed from the same flops in the same cycle (granted + 1 is
loaded whenever granted is, the base's upper bits + 1 whenever the base
is), and the classes load the same values. Stepping B's bench passes its
twelve runs unchanged on the patched copy, and the lockstep bench compares
every output of both RTLs in every cycle (see the specification).

Result
------

========================= ============= ============ ============
At global route, SS        Run 054       Run 055      Run 056
========================= ============= ============ ============
RTL                        stepping B    change 1     changes 1, 2
Setup WNS                  -18.6 ps      -13.4 ps     +27.0 ps
Setup TNS                  -103.4 ps     -58.4 ps     0
Failing endpoints          8 (seq\_)     8 (word\_)   0
Worst class, class report  -18.4 ps      -17.1 ps     +21.7 ps (word\_)
Hold at FF                 +5.6 ps       +5.0 ps      +5.8 ps
Synthesized cells          76,264        \-           76,268
Placed cells               88,791        88,453       88,331
SLVT share                 10.1%         8.6%         10.3%
========================= ============= ============ ============

Run 056 is within the 5% of the period (40 ps) that the grade asks of
placed timing, with margin, so no further RTL change was made. These runs
have no spare cells, since the clusters came after them.
