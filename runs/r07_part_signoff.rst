.. ===========================================================================
.. r07_part_signoff.rst
.. First whole sign-off run of the partition
.. ===========================================================================

=======================================
R07 First whole sign-off of ndt_part
=======================================

The first whole run of the sign-off command on the routed partition of R05
(``signoff run signoff/ndt_part.toml -j 4``, RTL 5b00e2a, flow 2d46ff6, 58
minutes) ended in SIGNOFF FAIL with 23 checks passed. The check lines:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 48 s
   PASS  size         2 of 2 items passed, 53 s
   PASS  structure    6 of 6 items passed, 63 s
   PASS  design       14 of 14 items passed, 69 s
   PASS  grid         7 of 7 items passed, 91 s
   FAIL  equiv        4 of 6 items passed, 184 s
   PASS  crossings    2 of 2 items passed, 267 s
   PASS  lvs          7 of 7 items passed, 302 s
   PASS  electrical   13 of 13 items passed, 671 s
   PASS  parasitics   3 of 3 items passed, 675 s
   PASS  slack        36 of 36 items passed, 680 s
   PASS  corners      11 of 11 items passed, 680 s
   PASS  bench        14 of 14 items passed, 1238 s
   PASS  exceptions   3 of 3 items passed, 1398 s
   PASS  constrained  19 of 19 items passed, 1399 s
   PASS  clocks       10 of 10 items passed, 1399 s
   PASS  sdc          22 of 22 items passed, 1399 s
   FAIL  rtl          4 of 6 items passed, 1487 s
   PASS  routing      5 of 5 items passed, 1764 s
   PASS  macros       11 of 11 items passed, 1790 s
   PASS  coverage     3 of 3 items passed, 1983 s
   PASS  power        3 of 3 items passed, 2259 s
   FAIL  ir           0 of 2 items passed, 2562 s
   FAIL  gatesim      21 of 22 items passed, 2918 s
   PASS  drc          3 of 3 items passed, 3503 s
   PASS  mutants      2 of 2 items passed, 3580 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run

Its main figures:

.. code-block:: text

   synth_cells=53587 die_area_um2=50030 core_area_um2=49541 cell_area_um2=15085
   power_mw=89.898 period_ns=0.86957 setup_slack_ns=0.020848 hold_slack_ns=0.009889

The five failures and what followed:

.. list-table::
   :header-rows: 1

   * - Check
     - Report
     - Cause and fix
   * - equiv, rtl
     - ``fail registers: 17432 of 17432 registers' next states differ``
     - The scan chains, their ports and the clock gates' test enables were not
       listed as inserted. With ``[[inserted]]`` holding scan_en and test_mode low,
       a later run (``--only gatesim,equiv,rtl``) passed both, 6 of 6 items each.
   * - gatesim
     - ``final/test=reset_core: ... beat 243 of dr2_clear not accepted``
     - The testbench held test_mode high for 16 cycles around a test-mode reset.
       Test mode opens every clock gate, so the netlist's enabled registers
       loaded on every edge. The testbench now raises test_mode only while the
       pin is low, and the later run passed gatesim, 22 of 22 items.
   * - ir
     - ``fail drop/VSS: 0.82057 % (at most 0.5), 5.74 mV at
       g_bank[1].u_bank.u_key_ram.u_macro``
     - Open. The partition is fed over its 12 M8 pin shapes only, so the M8
       straps and their vias to M6 must be denser.
   * - record
     - no ``runs/signoff.csv``
     - Open until a whole run passes and is recorded.

The drc check ran the kit's deck on 103 of the die's 513 windows, and 78,044
markers of 14 rules that stock blocks break too were not judged. The lvs check
traced metal and vias to the cells' pins, because ASAP7 has no LVS deck.
