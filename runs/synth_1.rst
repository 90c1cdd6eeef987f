.. ==========================================================================
.. synth_1.rst : cell counts at first synthesis and queue sizing
.. ==========================================================================

=============================================
Cell counts and issue queue sizing
=============================================

1 Run
=====

Both levels were synthesized at SS with LVT and RVT cells, every register
kept with its name and polarity and the instantiated clock gates kept
(``make synth-lane synth-vxu``). The top was synthesized with the lane as
a block, timed by the lane's slow view. The counts come from the
synthesis report of each level (``build/*/synth/counts.txt``), where
cells include the blocks (the lane's three macros, the top's three macros
and four lanes) and logic cells leave out buffers, ties and blocks.

2 Queue sizing
==============

The specification accepts 16 to 28 issue queue entries a lane and plans
about 25,000 cells a lane. The lane was synthesized at several sizes on the
RTL with the old-destination field, and the counts are listed below.

==============  ===========  ===========  ==================
IQ_ENTRIES      cells        registers    from 25,000
==============  ===========  ===========  ==================
19              23,958                    -1,042
20              24,757       7,056        -243
21              25,441       7,335        +441
22              26,519                    +1,519
==============  ===========  ===========  ==================

Each entry costs about 700 to 1,100 cells, so 20 entries come nearest the
plan and were chosen. A first count at 21 entries was made before the
old-destination field had reached every part of the lane, and the lane was
placed once at 21 entries before the sizing was settled at 20 (record
"Lane placement with 21 queue entries" and runs/runs.csv).

3 Counts at the chosen size
===========================

The counts at 20 entries are listed below, against the plan's estimates.

===================  ==========  ==========  ===========  ==============
level                cells       logic       registers    plan
===================  ==========  ==========  ===========  ==============
lane                 24,757      24,748      7,056        25,000
top                  10,403      10,392      3,331        14,500
unit, 4 lanes + top  109,431     109,384     31,555       114,500
===================  ==========  ==========  ===========  ==============

The top comes out about 28% under its estimate. Its units are the ones the
specification lists at full size (the 128-entry dispatch buffer is held in
its three macros, so it costs few cells), and nothing was added to reach the
estimate. The top's count is reported against the 14,500 of the plan.
