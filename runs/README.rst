Runs
====

Each row is one run that decided something, with its record beside this file. Slack figures are at the slow corner unless a record says otherwise.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
