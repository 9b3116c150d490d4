Runs
====

One row for each run that decided something. Figures at SS (0.63 V, 100 C) with 5% OCV unless a column says otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Instances
     - Record
