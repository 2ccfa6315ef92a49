Runs
====

One row per run that decided something, newest last. Figures come from the
run's own reports. WNS and TNS are setup slack at the slow corner in mode
``full`` unless the row says otherwise. A dash marks a figure that the stage
does not produce.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
     - Record
