Runs
====

One row per run that reached a stage. Figures are at SS for setup and FF for
hold unless a record says otherwise.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
