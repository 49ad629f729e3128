Trial synthesis and the substream FIFO depth
============================================

The lane was synthesized at each substream FIFO depth from 8 to 24 in steps of 4, to choose ``SUBSTREAM_DEPTH`` against the plan's estimate of 22,000 cells per lane, and both levels were then synthesized at the chosen depth. Every run used the slow-corner LVT and RVT libraries, the functional constraints of its level and the registers kept by name, on the RTL of commit e271c7e. The top was synthesized with ``encoder_lane`` as a black box, so its count leaves out the six lanes.

.. list-table:: Lane cells by depth
   :header-rows: 1

   * - depth
     - cells
     - registers
     - area (um2, memories included)
   * - 8
     - 13,683
     - 4,079
     - 4,936.6
   * - 12
     - 15,131
     - 5,147
     - 5,308.7
   * - 16
     - 16,881
     - 6,213
     - 5,707.4
   * - 20
     - 18,580
     - 7,281
     - 6,103.5
   * - 24
     - 20,107
     - 8,345
     - 6,482.8

Each word of depth adds about 420 cells and 266 flops, which are the two FIFOs' 133-bit entries. Depth 24 comes nearest the estimate, 1,900 cells under it, and the layout's clock tree, hold and repair buffers will add more. Depth 24 is therefore the recommended value. The RTL and the specification's Sizing section now use it, and the lane's 8,345 flops need 20 scan chains of at most 500.

.. list-table:: Both levels at depth 24
   :header-rows: 1

   * - level
     - cells
     - registers
     - clock gates
     - area (um2)
     - estimated slack (ps)
   * - ``encoder_lane``
     - 20,107
     - 8,345
     - 52
     - 6,482.8
     - 2
   * - ``entropy_encoder``
     - 18,445
     - 5,986
     - 0
     - 2,894.3
     - 2

The top is 3,400 cells over its estimate of 15,000 and within its size limit. The slack is synthesis's own estimate of the layout at 1,250 ps. Synthesis spends spare time on area, so neither level leaves margin, and with ideal clocks and wires by fan-out alone the worst paths read -131 ps (lane) and -67 ps (top) before repair::

   Note: [FLOW-040] 20107 cells, 8345 of them registers, area 6482.8; the clock of 1250 ps is met with 2 ps to spare
   Note: [FLOW-046] the latest path runs from u_reorder.read_second$_SDFFE_PP0P_/QN to u_reorder.read_pair[1]$_SDFFE_PP0P_/D
   Note: [FLOW-040] 18445 cells, 5986 of them registers, area 2894.3; the clock of 1250 ps is met with 2 ps to spare

The lane's netlist at depth 24 was proved equal to its RTL with ``scan_en`` held at 0, in 14 s. An early sign-off of each synthesized netlist passed the constraints' checks (sdc, constrained, exceptions) in both modes, the top's without the lane's timing views, which did not exist for every corner yet. Paths into and out of the lanes at the top, hold and layout effects were not checked by these runs.
