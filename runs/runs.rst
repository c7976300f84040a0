.. ==========================================================================
.. runs.rst : table of flow runs
.. ==========================================================================

====
Runs
====

Each run that decided something is listed below with the stage it reached.
Slacks are at the slow corner in mode ``func`` with 5% derates and 260 ps of
setup uncertainty. Area is standard-cell area. A dash marks a figure that the
stage does not give.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - Outline (um)
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - Router DRC
     - Area (um2)
   * - r01
     - ``4eed1ad``
     - placed
     - 2,136 x 1,526
     - +0.018
     - 0
     - --
     - --
     - --
     - 503,133

Records:

* ``r01_trial_place.rst``: first synthesis and placement on the trial core
