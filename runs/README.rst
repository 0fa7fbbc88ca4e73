pce runs
========

Each row is one run of the flow or of the sign-off that decided something.
Figures are at the slow corner in WIDE unless a column says otherwise. A
record of each such run, with the reports that decided it, is in this folder.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
