.. ==========================================================================
.. flat_macro_derate.rst : the lane macros' derate in flat sessions
.. ==========================================================================

=========================================
Flat timing: the lane macros' 10% derate
=========================================

1 Cause
=======

The register file macros have a typical view only, so the specification
(section 8) and the integration notes (section 8) give their cell delays a
10% derate, early and late, where other cells take 5%. Until commit
cab97e9 the lane constraint files derated ``fakeregfile_64x64`` and the
top's derated ``fakeregfile_128x64``, each on its own lines.

Flat timing, the top's clock check and every other session that reads the
unit flat load the top's constraint file alone; the flat timing check
opens the lane's only to read its port budgets and clock uncertainty. The
twelve ``fakeregfile_64x64`` macros inside ``u_lane0`` to ``u_lane3`` were
therefore timed there with the global 5%. With about 218 ps from a macro's
read clock to its data, each path out of a lane's register file copy was
timed about 10.9 ps shorter at SS than the rule asks, and its early side
about 10.9 ps later at FF. The lane's own sign-off and its views applied
the 10%, and the top's hierarchical timing holds no lane macro.

2 Change
========

Commit cab97e9 states the rule once, in ``constraints/macro_derate.sdc``:
each register file macro kind that the design holds an instance of takes
0.90 early and 1.10 late on its cell delays. ``lane_func.sdc``,
``lane_shift.sdc``, ``vxu_func.sdc`` and ``vxu_shift.sdc`` source it from
their own folder after their 5% derates, so a lane session derates the
lane's three macros, a top session the dispatch buffer's three, and a flat
session all fifteen. The file joins the stamps of synthesis, the early
sign-off and the floorplans, is copied beside every constraint file that
the flow and the checks copy, and is shipped in the hand-off's ``sdc/``.
``make flat-path`` (``checks/flat_path.tcl``) reports the worst setup path
at SS and hold path at FF through the read data of one lane copy's macro on
the last flat timing data.

The layouts did not change. Built from cab97e9's tree before it was
committed (runs derate_1 in ``runs/runs.csv``) and again from a clean
checkout of cab97e9 (runs clean_12 and clean_12_1ghz, release 2.1), both
grades gave pictures byte-identical to release 2.0's, and their sign-off
runs recorded the same figures into ``runs/signoff.csv`` (no line
changed). Sign-off reads the
lane and the top with their own constraint files, which derated their own
macros before, and its ``sdc`` check passes on both levels in both grades.

3 The derate in a flat session
==============================

Runs flat_derate_before and flat_derate_after (``runs/runs.csv``), on the
final layouts and sign-off parasitics of derate_1 in each grade. "Before" is
``make flat-timing flat-path`` with the constraint files of commit 260cb1f
(``FLAT_SDC_func``, ``FLAT_SDC_shift``, ``FLAT_LANE_SDC_func`` and
``FLAT_LANE_SDC_shift`` set to copies of them), "after" the same with the
files of cab97e9. The path runs from the read clock of
``u_lane0/u_pipe.u_rf_a.u_macro`` through its read data and the R2 bypass
mux to an operand register (R2, specification section 2). The macro's arc
in the path reports, in ps:

=====================  ==========  =========  ===================
path, grade            arc before  arc after  slack before, after
=====================  ==========  =========  ===================
setup at SS, 900 MHz   228.9       239.8      +687.8, +676.9
hold at FF, 900 MHz    207.1       196.2      +206.7, +195.8
setup at SS, 1 GHz     228.9       239.8      +562.9, +552.0
hold at FF, 1 GHz      207.1       196.2      +201.3, +190.4
=====================  ==========  =========  ===================

The arc is 218.0 ps of the typical view times 1.05 or 0.95 before and 1.10
or 0.90 after. The 900 MHz setup path, after (excerpt of
``build/checks/flat/path/u_lane0_u_pipe_u_rf_a_u_macro_setup_slow.rpt``):

.. code-block:: text

   Startpoint: u_lane0/u_pipe.u_rf_a.u_macro
   Endpoint: u_lane0/u_pipe.operand_a_q[61]$_DFFE_PP_
    Delay   Time   Description
      2.5  376.8 ^ u_lane0/u_pipe.u_rf_a.u_macro/rclk (fakeregfile_64x64)
    239.8  616.6 v u_lane0/u_pipe.u_rf_a.u_macro/rdata_out[61] (fakeregfile_64x64)
      2.4  619.0 v u_lane0/_31702_/C2 (AO332x1_ASAP7_75t_R)
     63.0  682.0 v u_lane0/_31702_/Y (AO332x1_ASAP7_75t_R)
      0.2  682.1 v u_lane0/_31703_/A1 (AO32x1_ASAP7_75t_R)
     47.0  729.1 v u_lane0/_31703_/Y (AO32x1_ASAP7_75t_R)
      0.0  729.2 v u_lane0/u_pipe.operand_a_q[61]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
           729.2   data arrival time
           ...
    676.9   slack (MET)

Before, the same path read ``228.9  605.7 v .../rdata_out[61]`` and
+687.8 ps.

4 Flat timing before and after
==============================

Worst slacks of the flat timing check, in ps, both modes (functional and
shift), same runs:

==========================  ==================  ==================
figure                      900 MHz             1 GHz
==========================  ==================  ==================
setup at SS, func           +55.4, +55.4        +26.6, +26.6
setup at SS, shift          +5404.1, +5404.1    +5492.0, +5492.0
hold at SS, func and shift  +30.5, +30.5        +31.8, +31.8
hold at FF, func and shift  +10.3, +10.3        +11.6, +11.6
==========================  ==================  ==================

Each pair is before, after. No worst path of either grade passes a lane
macro, so none moves; every path through a lane macro keeps at least the
worst setup slack above. The lane port budget tables of both grades
(272 entries each, worst +15.9 and +15.7 ps) came out byte-identical
before and after to ``runs/lane_port_budgets.csv`` and
``runs/1ghz/lane_port_budgets.csv``: every lane port faces a register, so
no budget path passes a macro. No path fails, so no ECO or new layout was
needed. The release build of cab97e9 (clean_12, clean_12_1ghz) read the
same flat worst slacks and path slacks as flat_derate_after.
