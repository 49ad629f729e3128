Timing of the 128x64 derivative's lane
======================================

In the derivative a reorder bank's read word comes from one of two 128x64, chosen by the registered address bit 7 of the bank's last read, and then from one of the two banks by ``read_bank_last``, so the word reaching the symbol mapper passes a 4:1 select with registered controls. The specification budgets the read from the reorder banks to the CDF memory's address from release 2.0's +55.1 ps, where the setup repair's floor last fell on it, at about +25 to +35 ps once the select is in. Every lane's setup repair after the clock tree and at global route now keeps a 40 ps margin (:doc:`timing_findings_3_0`), the derivative's included.

Sign-off of ``encoder_lane_128x64`` (working build of release 3.0, the floorplan of :doc:`lane_128x64_floorplan`) passed every timing item:

::

   setup/func/SS  0.082914 ns, u_coder.input_state$_DFFE_PP_/QN to u_coder.step_range[10]$_DFFE_PP_/D
   hold/func/SS   0.032174 ns, g_stream[0].u_packer.held_suffix[16]$_DFFE_PP_/QN to g_stream[1].u_fifo.g_entry[21].stored_data[105]$_DFF_P_/SI
   hold/func/FF   0.007697 ns, g_stream[1].u_fifo.g_entry[4].stored_data[44]$_DFF_P_/QN to g_stream[0].u_fifo.g_entry[5].stored_count[2]$_SDFF_PP1_/SI

The worst setup path is a coder path, as in the 800 MHz lane (+84.7 ps). The bank read path was timed by ``make lane-cdf-report``, which reads the routed lane with sign-off's extraction at SS and reports the longest path through the banks' read outputs to the CDF address:

.. list-table:: Reorder bank read to the CDF memory's address at SS, 800 MHz period
   :header-rows: 1

   * - lane
     - slack
     - cells after the memory
     - hold cells on the path
   * - release 2.0, 800 MHz, banks split by width
     - +55.1 ps
     - 
     - 
   * - release 2.1, 800 MHz, banks split by width
     - +92.3 ps
     - 
     - 
   * - release 3.0, 800 MHz, banks split by width
     - +150.5 ps
     - 14
     - 2 (``BUFx2``, ``BUFx4``, before the last gate)
   * - release 3.0, derivative, banks split by depth
     - +127.0 ps
     - 14
     - 1 (``HB2xp67``, at the address pin)

::

   bank read to u_cdf.u_ram/addr_in[2]: slack 127.0 ps, 14 cells after the memory
       u_reorder.g_bank[1].u_bank.g_depth.u_lower fakeram7_128x64
       _21061_ AO332x1_ASAP7_75t_L
       _21062_ AO221x1_ASAP7_75t_L
       ...
       _21270_ AO32x1_ASAP7_75t_L
       hold3756 HB2xp67_ASAP7_75t_R

The derivative's path leaves the memory through two select gates (an ``AO332`` and an ``AO221``, whose product terms take the four half-bank words), where the 800 MHz lane's leaves through a buffer and one ``AO332``. Both paths have 14 cells, and the derivative's keeps 127.0 ps, 23.5 ps less than the 800 MHz lane of the same release and well above the budget. The 2.0 and 2.1 figures are those of their own records. The hold cell on the derivative's path sits on the shared segment at the address pin, where the memory's 50 ps hold at every pin needs it. The rule that keeps hold cells off the read branch applies in the 1 GHz grade only.

Not done: the slack of this path without the margin was not measured in the derivative, and the shift mode and the FF corner were not looked at for it.
