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
   * - trial synthesis, depth 24
     - ``encoder_lane``
     - e271c7e
     - synthesis
     - 2 (estimate)
     -
     -
     -
     -
     - 6,482.8
     - :doc:`trial_synthesis`
   * - trial synthesis
     - ``entropy_encoder``
     - e271c7e
     - synthesis
     - 2 (estimate)
     -
     -
     -
     -
     - 2,894.3
     - :doc:`trial_synthesis`
