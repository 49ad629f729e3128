Placed check on a second make
=============================

The placed report of each level (``make lane-place``, ``make top-place``) is the stage that fails the flow in CI on an unconstrained endpoint or a broken supply. Its target is ``reports/placed_timing.rpt``, and ``flow/report_placed.tcl`` wrote that report before ``check_setup`` and the supply checks, while no makefile set ``.DELETE_ON_ERROR``. A failed check therefore left its target behind, and the next ``make`` in the same build folder found it up to date and passed without any check.

The report is now written after every check, under a temporary name that is renamed at the end, and the Makefile sets ``.DELETE_ON_ERROR``. That also covers the stages that write their database and can still stop on a later message.

Run
---

The bad input is the lane's constraints with the two ``set_output_delay`` lines of ``scan_out*`` removed, which leaves 20 outputs unconstrained. In a scratch checkout with its own build folder, ``make FLOW_THREADS=4 lane-place LANE_SDC=bad_lane.sdc`` ran twice at each commit, the reports folder removed before the first run.

.. list-table::
   :header-rows: 1

   * - commit
     - first run
     - second run
   * - 4a04a8e (before)
     - exit 2, ``20 output(s) have no delay, first scan_out[0]`` at the first timing report
     - exit 0, no stage run
   * - 824e3ba (after)
     - exit 2, ``check_setup: 20 unconstrained endpoint(s), first scan_out[0]``
     - exit 2, the same line

Before the repair the first run had already written the report's first lines when the timer stopped, and that file was the target. After it, the first failing line is the constraint check itself, since no report is written ahead of it, and the second run repeats the stage and fails in the same way. A broken supply was not tried as a second bad input; it fails the same stage before the report is written.
