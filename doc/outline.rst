.. ==========================================================================
.. outline.rst : lane and die outline derived at RTL freeze
.. ==========================================================================

==========================
Shendi-VXU outline
==========================

1 Basis
=======

The outline is derived from the synthesized area of the frozen RTL and the
utilization targets of the specification: 54% for the lane and 52% for the
top, in a rectangle of about 2.5:1. The lane's utilization is its standard
cells, with the scan flops swapped in, and its three macros over its core.
The top's utilization is its own cells and macros over the core area
outside the lane outlines and the channels, which is the strip.

The areas at RTL freeze are listed below. Cell areas come from synthesis at
SS with 20 queue entries a lane. The growth at placement (3.4%) was measured
on the first placed lane, before its outline was fixed.

=================================  =============================  ============
item                               derivation                     area
=================================  =============================  ============
lane cells, synthesized            24,757 cells                   4,013.1 um2
scan flops swapped in              7,056 x 0.0729                   514.4 um2
lane cells after placement         4,527.5 x 1.034                4,681.4 um2
lane macros                        3 x 8.36 x 28.0                  702.2 um2
lane content                                                      5,383.6 um2
lane core at 54%                   5,383.6 / 0.54                 9,970   um2
top cells and macros, placed       recorded in runs/              2,708   um2
=================================  =============================  ============

2 Lane
======

A lane row of four lanes over a strip must give a die of about 2.5:1. With a
lane of width w and height h, the die is 4w + 3 x 6.1 + 8.3 um wide and
h + 0.54 + 38.07 + 8.1 um tall, where 38.07 um is the strip (section 3) and
0.54 um the lane's rows of margin. Solving with w x h = 9,970 um2 gives a
lane about 91 um wide and 109 um tall.

The lane's outline is listed below, on the site and row grid.

=================================  =============================================
figure                             value
=================================  =============================================
core                               1,687 sites x 405 rows = 91.098 x 109.350 um
die                                91.098 x 109.890 um = 10,010.8 um2
utilization                        5,383.6 / 9,961.6 = 54.0%
=================================  =============================================

3 Top
=====

The dispatch buffer macros could not be turned on their side, because the
router breaks the wide-metal spacing at every pin of a turned macro (record
"Turned dispatch buffer macro: routing trial"). They stand upright, 33.6 um
tall, at the west end of the strip, so the strip is a macro's height plus
its halo and twelve rows, 38.07 um. At 52% the top's content would need a
strip of only about 14 um, so the top's utilization is a listed miss at
about 22%.

The die is listed below.

=================================  =============================================
figure                             value
=================================  =============================================
lanes and channels                 4 x 91.098 + 3 x 6.102 = 382.698 um
die width                          382.698 + 4.176 + 4.086 = 390.960 um
die height                         4.050 + 38.070 + 109.890 + 4.050 = 156.060 um
die area                           390.960 x 156.060 = 61,013 um2
aspect                             390.960 / 156.060 = 2.51
strip, own area                    core outside the lanes and channels
=================================  =============================================
