.. ==========================================================================
.. lane_rebudget.rst : lane port budgets rebudgeted from flat timing
.. ==========================================================================

=========================
Lane port rebudget
=========================

1 Run
=====

The lane constraint set was rebudgeted once, from the flat timing check of
the assembled unit (``make flat-timing``) on the layouts of the whole
sign-off runs at commit a5ee8d9, with the sign-off runs' extracted wires of
both levels. The check now reports every lane port of every instance in
both modes, setup at SS and hold at SS and FF, together with the outside
delay that each side takes. Its table under the first budget is the record
"Lane port budget slack" kept as ``runs/lane_port_budgets_first.rst``.

2 Findings under the first budget
=================================

The first budget gave 444 ps outside to every port and no minimum delay.
Setup held with 114 to 330 ps to spare, so about half of the period was
taken from the inside of the lane for nothing. Hold did not hold at the
outputs. The port block registers that capture the lane's outputs sample
up to 64 ps after the lanes' mean, while a minimum of 0 ps let the lane
change its outputs right at its own edge. Flat hold passed only because
the lane's clock-to-output delay happened to cover it. The budget table
therefore failed on 38 entries, all of them output hold, for example:

.. code-block:: text

   budget table: func u_lane3 scan_out: setup 328.6 ps, hold -63.6 ps
   budget table: func u_lane1 std_data: setup 340.5 ps, hold -31.4 ps
   budget table: func u_lane1 cmp_bits: setup 363.3 ps, hold -26.1 ps
   budget table: 272 entries, 38 negative

This was also the budget table's first failing input.

3 New budgets
=============

Each interface's maximum is its latest outside delay in any instance plus
20 ps and 10%, and its minimum is its earliest outside delay less 25 ps.
The derivation, the margins and the instance that sets each budget are in
the Shendi-VXU specification, section 12.2. The end lanes set most
maximums (lane 0 the micro-op and scan input, lane 3 the mask, load-write,
compare and completion), and lanes 1 and 2 most minimums. The clock's
source latency at the lane pin became 165 ps, the measured trunk at SS
with 10% added, in place of the planned 250 ps. The sign-off
configuration of the lane holds each interface to its new budget
(``signoff/lane.toml``), and the lane's sign-off ``sdc`` check passed on
it.

The budgets changed as listed below, in ps, for the functional mode.

==============  ===  =========  =========  =========  =========
interface       dir  max first  max now    min first  min now
==============  ===  =========  =========  =========  =========
micro-op        in   444        270        0          15
load-write      in   444        240        0          15
mask            in   444        265        0          15
store-credit    in   444        150        0          20
control         in   444        210        0          20
credits         out  444        240        0          -35
store           out  444        225        0          -60
compare         out  444        235        0          -55
completion      out  444        235        0          0
scan            out  444        190        0          -90
==============  ===  =========  =========  =========  =========

4 Closing the lane and the top on the new set
=============================================

The lane was closed with the new set, and the top rebuilt on its views.
Two changes to the top followed from what the first rebuild showed.

The top's repair on global routes had buffered nets into and over the
lanes against crosstalk, which no limit asks for. With the new lane views
one pass of it added 3,639 buffers and the global route overflowed the
strip (GRT-0232). That repair now times by the tables alone, as sign-off
does. Without that buffering, the wires into the lanes were no longer held
to any edge rate, and a micro-op bit into lane 0 took 274.3 ps of its
270 ps budget behind an SDFHx1 at 190 ps of slew and an INVx1 at 120 ps.
The top's repairs now hold every net of the top to a slew of 80 ps.

5 After the rebudget
====================

The lane was closed on the new set and the top rebuilt on it, and a clean
build of commit d89ed2f went through whole sign-off runs and the flat
timing check, with the sign-off runs' extracted wires of both levels. The
table after the rebudget is ``runs/lane_port_budgets.rst``, beside the one
before it. It holds in 269 of its 272 entries, and fails on three, listed
below in ps.

==============  ====  ========  ======  ==========  ========================
port            dir   instance  check   budget      slack
==============  ====  ========  ======  ==========  ========================
``std_credit``  in    u_lane0   setup   150         -46.3
``done_valid``  out   u_lane0   hold    0           -6.8, in both modes
==============  ====  ========  ======  ==========  ========================

The store credit enters lane 0 at x = 5.4 um, over the dispatch buffer
macros, while the placer put its register in port block 0 at x = 54 um,
east of the macros. Its 49 um of wire, with two buffers, take 196.3 ps of
the 150 ps budget. In the closure run before the scan enable fix (record
"Third whole sign-off runs of both levels") the same port met its budget,
and the tightest entry had 12.6 ps left. The top's flow times the lanes by
their views, in which each lane input has most of the period to spare,
so nothing in it holds the outside paths to the lane's budgets, and a
change of the top's placement moves them by tens of picoseconds. Both
misses are listed in ``signoff/pending`` (key ``lane-port-budgets``), and
the flat timing check, which fails on them, is listed with it.

The budget was not changed a second time. A second change would hold only
until the top's placement moves again. The fix is to time the top's side
of each lane port against the lane's budget in the top's own flow, which
was not done.

The other figures of the after table are listed below, against the table
before the rebudget.

=====================================  =====================  =====================
figure                                 before                 after
=====================================  =====================  =====================
negative entries                       38 of 272              3 of 272
worst setup entry                      +217.4 ps              -46.3 ps
worst hold entry                       -63.6 ps               -6.8 ps
flat setup at SS, func                 +60.4 ps               +60.0 ps
flat hold at FF, both modes            +6.9 ps                +5.5 ps
lane's setup slack in its sign-off     +62.3 ps               +61.2 ps
=====================================  =====================  =====================

6 Not done
==========

The budgets were derived from the flat timing of the first layouts and
were not derived again from the new ones. The scan enable is held at 0 in
the functional mode and at 1 in shift mode, so its budget is never timed.
