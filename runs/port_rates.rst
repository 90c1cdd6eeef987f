.. ==========================================================================
.. port_rates.rst : sustained load and store beat rates at the unit's ports
.. ==========================================================================

============================
Load and store beat rates
============================

1 What was run
==============

``make port-rates`` simulates the RTL with ``checks/port_rates_tb.v`` at
900 MHz, 20 issue queue entries, with the AXI4-Lite domain idle. It is a
measurement for the interface reference, sections 4.3 and 4.4, not a check,
and has no limit to pass or fail; it ends with ``PORT RATES DONE``, or with
``PORT RATES FAIL`` where a phase does not end within 5,000 cycles. That
time-out was seen to end a run once, on a copy of the bench with the limit
cut to 100 cycles (no ``PORT RATES DONE``, so ``make port-rates`` fails).

- Load: after a core reset, ``ld_valid`` is held high from the first edge
  with ``ld_ready`` high, with 40 beats to registers 0 to 39 and no
  micro-op. The run counts the cycles from the first offer to the 40th
  transfer and the cycles with ``ld_ready`` low among them.
- Store: after a second core reset, 200 STOREs of registers 0 to 63, all
  ready after the reset, are offered back to back; ``st_ready`` is held
  high and each completion's credit is returned in its own cycle. The run
  counts the cycles from the first STORE offered to the first and to the
  200th beat.

2 Result
========

Run port_rates_1, on the RTL of release 2.0 (unchanged since cde6212), at
the commit that adds the bench:

.. code-block:: text

   load: 40 beats in 48 cycles, ld_ready low in 8 of them
   store: 200 beats, first 15 and last 459 cycles after the first STORE offered, 0.436 beats a cycle

``ld_ready`` falls one cycle in six on an idle unit: it follows the load
port's credit count for each lane's load buffer, and a credit comes back
some cycles after its beat is written. The store rate is set by the four
store FIFO entries of each port block and their credit loop to the lanes.
The interface reference gives both figures. The 28-entry sizing was not
run.
