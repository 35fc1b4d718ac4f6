.. ===========================================================================
.. runs.rst
.. Table of layout and sign-off runs
.. ===========================================================================

======================
Germander-NDT runs
======================

1. Table
========

The following table lists every run that reached a layout stage or a sign-off
verdict. Timing is setup at the SS corner in the func mode with the aging
derate, OCV and uncertainty in, from the placed report of ``make place-report``.
Hold is not repaired before the clock tree and is not entered until then.
Overflow counts the global-route congestion markers of the placed report.
Area is the placed standard-cell area without taps and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um\ :sup:`2`)
     - Record
   * - R01
     - 1dec5c1
     - ndt_part
     - global placement (stopped at scan stitching)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r01_part_chains.rst``
   * - R02
     - 1dec5c1, 20 chains
     - ndt_part
     - placed
     - -23.6
     - -74.7
     - not run
     - 0
     - not routed
     - 13,508.7
     - ``r02_part_paths.rst``
   * - R03
     - 5b00e2a
     - ndt_part
     - placed
     - +10.4
     - 0.0
     - not run
     - 0
     - not routed
     - 14,163.5
     - ``r02_part_paths.rst``
