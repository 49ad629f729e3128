Constraints
===========

Each level has one SDC file, ``constraints/entropy_encoder.sdc`` and ``constraints/encoder_lane.sdc``, in ps and fF. It is arranged by clock and interface and serves both modes. The clocks, uncertainties, derates and the top's port budgets are those of the specification's Clocks and modes section. This document gives what the constraints add to it.

Modes and variants
------------------

The mode is read from the variable ``TIMING_MODE``, set in Tcl or in the environment, and is ``func`` where neither is set. Sign-off sets it for each of its two modes, and synthesis reads ``func``. In ``func``, ``scan_en`` is 0 by case analysis, and in ``shift`` it is 1 and both clocks have a period of 10 ns. Port budgets are the same in both modes.

The timing views of a partition must be written with ``TIMING_VIEWS=1`` in the environment. The SDC then leaves out every ``set_driving_cell``, because a driving cell on the clock port would be counted into every arc of the view.

Both files set a fanout limit of 32 on the design, so that the layout builds buffer trees for ``scan_en`` and the resets, which reach every flop. The memories have a typical timing view only, so the lane derates them by 10% in place of 5%.

Drivers and loads
-----------------

.. list-table::
   :header-rows: 1
   :widths: 28 22 12 38

   * - ports
     - driving cell
     - load (fF)
     - reason
   * - ``core_clk``, ``fabric_clk``
     - BUFx8_ASAP7_75t_R
     -
     - a clock root buffer of the chip's distribution
   * - ``npu_*``
     - BUFx4_ASAP7_75t_R
     - 4
     - the NPU's port register and buffer sit next to the west edge, so the load is one flop input and about 10 um of wire
   * - ``egress_*``, ``bus_*``
     - BUFx4_ASAP7_75t_R
     - 10
     - the NoC's repeaters at the east and west edges, with some 40 um of wire to them
   * - ``core_rst_n``, ``fabric_rst_n``, ``scan_*``
     - BUFx2_ASAP7_75t_R
     - 4
     - slow reset and test nets from the chip's reset controller and test access
   * - lane ports
     - BUFx4_ASAP7_75t_R
     - 6
     - spine registers of the top, and up to 60 um of wire along the spine

Every lane output is held to a transition of 100 ps at its load. The top reads the lane through its timing view, in which an output's slew already holds the lane's wire to the pin, and the top adds its own wire. With only the kit's 320 ps, a chain that ended at the lane's far edge gave ``scan_out[0]`` 260 ps in the view, and the top's wire took it past the limit.

Scan ports get 20% of the period of their chain's clock on each side. In ``func`` they carry no function, but they are timed rather than cut, which keeps every endpoint constrained.

Reset pins
----------

The reset pins are asynchronous inputs. Each meets a three-flop synchronizer and is bounded by ``set_max_delay -ignore_clock_latency`` of 1.25 ns with no hold check, like a crossing. The paths from ``core_rst_n`` to ``npu_ready`` and from ``fabric_rst_n`` to ``egress_tvalid`` have a bound of their own of 1.25 ns, in which the port's outside budget counts, so that the port closes within the cycle in which the pin falls. For the fabric port this is tighter than its clock period, because no bound on an asynchronous input may exceed 1.25 ns.

Lane port budgets
-----------------

Every lane port meets a register of the top in the spine. Inputs come from the dispatch register of the lane's column, the lane's reset register or the merger's pull register. The longest of these runs from the merger, which placement puts in the middle of the spine, to the lanes of the outer columns, at most about 210 um of M6 and M7 with repeaters. At the slow corner that is about 60 ps of clock-to-output, 150 ps of wire and repeaters, and 30 ps of skew between the top's clock tree and the lane's insertion delay, 240 ps in all, so the input budget is 350 ps. Every lane output leaves a register, and the top captures it in the column's return register, the merger's count register or the dispatch's credit and busy registers, again over at most 210 um. The output budget is 550 ps, which covers that wire, one OR gate, setup and skew with margin and leaves the lane 660 ps for its clock-to-output and the wire to its pin edge.
