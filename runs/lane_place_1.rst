.. ==========================================================================
.. lane_place_1.rst : lane reshaped for 21 queue entries, placed
.. ==========================================================================

===================================================
Lane placement with 21 queue entries
===================================================

1 Run
=====

The lane was resynthesized with ``VXU_IQ_ENTRIES`` at 21 in
``rtl/vxu_params.vh``, which gives 25,441 cells against 24,483 at 20 entries,
and then floorplanned, placed and globally routed as a trial. The outline was
derived again so that the placed lane keeps 54 % utilization and the top's
die, with the taller strip that upright dispatch buffer macros need, stays at
2.5:1. The derivation is kept in ``flow/lane/settings.tcl``. The lane grew
wider and shorter, and its macro plan, pins and supply pins did not change.

The figures come from these targets, all run with ``THREADS=4`` and
``FLOW_THREADS=4``:

* ``make place-lane`` (synthesis, floorplan and placement, with ``reports/placed.summary``)
* ``make route-trial-lane`` (``reports/route_trial.summary``)
* ``make check-floorplan-lane`` and ``make views-lane``
* ``make picture-lane`` (``build/lane/placed.png``)

Timing is at SS with the constraint set's derates and uncertainty, under
ideal clocks, with wires estimated from the placement.

2 Inputs
========

The inputs are identified below by the first 12 digits of their SHA-256 sums,
since the run preceded any commit of them.

=================================  ==============
file                               sha256
=================================  ==============
rtl/vxu_params.vh                  1bcffd938418
build/lane/synth/vxu_lane.v        c3f9f3248c36
constraints/lane_func.sdc          26fd9b3d86a7
flow/lane/settings.tcl             8fcb127db2e5
flow/lane/floorplan.tcl            6010cea50631
flow/lane/place.tcl                15d8d68de5c8
flow/common/scan_stitch.tcl        f14c8181dffd
flow/common/route_trial.tcl        b31a79808cd3
build/lane/placed.def (result)     3a533b8ca70f
=================================  ==============

3 Results
=========

The placement summary reads as follows.

.. code-block:: text

   stage                  placed
   standard cells              27113
   cell area                  4838.9 um2
   macro area                  702.2 um2
   own core area             10271.9 um2
   utilization                  53.9 %
   setup WNS                    57.2 ps
   setup TNS                     0.0 ps
   hold WNS                     -9.8 ps
   select loop slack           114.4 ps
   ex loop slack               118.8 ps

The floorplan check met every target (utilization 53.9 % against 54.0 %,
256 signal pins on the south edge, four chains of 1,833 to 1,834 flops). The
trial global route left no overflow on any layer:

.. code-block:: text

   layer      resource     demand    usage     overflow
   M2           284547      36785    12.93 %          0
   M3           434526     119962    27.61 %          0
   M4           329927      87065    26.39 %          0
   M5           333290      69548    20.87 %          0
   M6           251965      52124    20.69 %          0
   total                                              0

Every pin of the three register file macros that has a net (206 each) has an
access point for the detailed router.

The worst setup path runs from the write-data register through the EX bypass
into the multiplier's first stage (``u_pipe.wd_q[52]`` to
``u_pipe.u_mul.product_q[12][15]``, +57.2 ps). The select loop's worst path
(``u_select.g_entry[6].ready1_q`` to ``g_entry[30].ready1_q``) has 114.4 ps
and the EX loop's (``u_pipe.wd_q[0]`` to ``wd_q[1]``) 118.8 ps. The worst
hold paths (-9.8 ps) run from the lane's input ports into their registers,
which is expected under ideal clocks before hold repair.

The figures before and after are listed below. The first column is the lane
of 20 entries as the previous floorplan placed it.

================================  ==================  ==================
figure                            20 entries          21 entries
================================  ==================  ==================
synthesized cells                 24,483              25,441
core                              82.026 x 115.560    92.340 x 111.240
placed standard cells             26,052              27,113
placed cell area                  4,589.2 um2         4,838.9 um2
utilization after placement       55.8 %              53.9 %
setup WNS, TNS                    +56.3 ps, 0         +57.2 ps, 0
select loop slack                 +96.3 ps            +114.4 ps
EX loop slack                     +96.6 ps            +118.8 ps
hold WNS (ideal clocks)           -9.1 ps             -9.8 ps
global route overflow             0                   0
================================  ==================  ==================

4 Open points
=============

The core was sized with the repair growth of the 20-entry lane (3.4 %).
Repair grew the cell area by 3.3 % this time, so the placed lane lies 0.1
point under the 54 % aimed at. Hold was not repaired, and no clock tree or
detailed route was built. The register file macros have a typical view only,
so every slack that runs through them is an estimate.
