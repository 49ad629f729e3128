Constraints
===========

Each level has one SDC file, ``constraints/entropy_encoder.sdc`` and ``constraints/encoder_lane.sdc``, in ps and fF. It is arranged by clock and interface and serves both modes and every product. The clocks, uncertainties, derates and the top's port budgets are those of the specification's Clocks and modes section. This document gives what the constraints add to it.

Modes and grades
----------------

The mode is read from the variable ``TIMING_MODE``, set in Tcl or in the environment, and is ``func`` where neither is set. Sign-off sets it for each of its two modes, and synthesis reads ``func``. In ``func``, ``scan_en`` is 0 by case analysis, and in ``shift`` it is 1 and both clocks have a period of 10 ns. Port budgets are the same in both modes.

The speed grade is read from the variable ``GRADE``, set in Tcl or in the environment, and is ``800mhz`` where neither is set. ``constraints/grade.tcl`` reads it and holds each grade's core period in ``func`` (``grade_core_period``, in ps) and whether SLVT cells are offered. Both SDC files, the synthesis script and the layout scripts source it. make exports ``GRADE`` (``make GRADE=1ghz``) and takes the period from the same file, and each sign-off configuration sets ``GRADE`` for both of its modes. Beyond the core period, the grade changes the bounds and the lane port budgets below. The 128x64 derivative (``GRADE=128x64``) is a third value of the same variable. It has the 800 MHz grade's period, bounds and budgets, and ``grade.tcl`` also gives its reorder bank memory (``grade_bank_memory``), which the lane's memory derate names.

The timing views of a partition must be written with ``TIMING_VIEWS=1`` in the environment. The SDC then leaves out every ``set_driving_cell``, because a driving cell on the clock port would be counted into every arc of the view.

Both files set a fanout limit of 32 on the design, so that the layout builds buffer trees for ``scan_en`` and the resets, which reach every flop. The memories have a typical timing view only, so the lane derates them by 10% in place of 5%: the product's bank memory (``fakeram7_256x32`` or ``fakeram7_128x64``) and the CDF memory.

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

Crossings and reset pins
------------------------

Paths between ``core_clk`` and ``fabric_clk`` in either direction are bounded by ``set_max_delay -ignore_clock_latency`` and cut for hold with ``set_false_path -hold``. The reset pins are asynchronous inputs. Each meets a three-flop synchronizer and is bounded in the same way, like a crossing. The paths from ``core_rst_n`` to ``npu_ready`` and from ``fabric_rst_n`` to ``egress_tvalid`` have bounds of their own, in which the port's outside budget counts, so that the port closes within the cycle in which the pin falls. The SDC writes these bounds as ``grade_core_period``, so that no grade keeps the other's value, except the one from ``fabric_rst_n`` to ``egress_tvalid``.

.. list-table:: Bounds (ns)
   :header-rows: 1
   :widths: 60 20 20

   * - paths
     - 800 MHz
     - 1 GHz
   * - ``core_clk`` to ``fabric_clk`` and ``fabric_clk`` to ``core_clk``
     - 1.25
     - 1.0
   * - each reset pin to its synchronizer
     - 1.25
     - 1.0
   * - ``core_rst_n`` to ``npu_ready``, with the outside 500 ps
     - 1.25
     - 1.0
   * - ``fabric_rst_n`` to ``egress_tvalid``, with the outside 900 ps
     - 1.25
     - 1.25

The bound from ``fabric_rst_n`` to ``egress_tvalid`` is 1.25 ns in both grades because the outside 900 ps count in it and its pin-to-port path takes about 180 ps, which does not fit in 1.0 ns. It cannot be timed as a ``fabric_clk`` port with its hold cut instead, because sign-off requires a bound by ``set_max_delay`` on an asynchronous input and fails a reset pin timed that way. Sign-off's limits therefore allow a bound of up to 1.25 ns in both grades, and the project's target check fails any bound between the clocks or from a reset pin to a register that exceeds the grade's core period.

Lane port budgets
-----------------

Every lane port meets a register of the top in the spine. Inputs come from the dispatch register of the lane's column, the lane's reset register or the merger's pull register. The longest of these runs from the merger, which placement puts in the middle of the spine, to the lanes of the outer columns, at most about 210 um of M6 and M7 with repeaters. At the slow corner that is about 60 ps of clock-to-output, 150 ps of wire and repeaters, and 30 ps of skew between the top's clock tree and the lane's insertion delay, 240 ps in all. Every lane output leaves a register, and the top captures it in the column's return register, the merger's count register or the dispatch's credit and busy registers, again over at most 210 um. On that side the top needs the same wire, one OR gate, setup and skew, about 230 ps.

The budgets of each grade cover the top's path with a margin. What is left to the lane is the core period less the budget and the 40 ps setup uncertainty. On an input that is the time from the pin to the first register, and on an output the time for the clock-to-output and the wire to the pin edge. The 30 ps of skew holds in both grades (the specification, section Power, scan and cells). The derivative takes the 800 MHz budgets.

.. list-table:: Lane port budgets (ps)
   :header-rows: 1

   * - grade
     - side
     - budget
     - top's path
     - margin
     - left to the lane
   * - 800 MHz
     - input
     - 350
     - 240
     - 110
     - 860
   * - 800 MHz
     - output
     - 550
     - 230
     - 320
     - 660
   * - 1 GHz
     - input
     - 300
     - 240
     - 60
     - 660
   * - 1 GHz
     - output
     - 450
     - 230
     - 220
     - 510
