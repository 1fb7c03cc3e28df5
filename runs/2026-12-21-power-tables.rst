Workload power of releases 1.0 and 1.1
======================================

.. Written by scripts/power_table.py from the sign-off power tables of 1.0 (signoff-4) and 1.1 (signoff-5).

.. list-table:: Workload power by kind of cell, mW
   :header-rows: 1

   * - kind
     - 1.0 (signoff-4)
     - 1.1 (signoff-5)
     - change
     - cells
   * - spare cells
     - 0.00
     - 0.00
     - +0.00
     - 0 / 780
   * - flops
     - 14.64
     - 5.35
     - -9.29
     - 13,972 / 13,972
   * - clock gates
     - 0.02
     - 0.24
     - +0.23
     - 8 / 169
   * - clock buffers
     - 7.04
     - 5.06
     - -1.98
     - 686 / 1,480
   * - hold buffers
     - 0.25
     - 0.39
     - +0.14
     - 4,041 / 4,989
   * - SRAM models
     - 2.47
     - 2.47
     - +0.00
     - 8 / 8
   * - fill and taps
     - 0.00
     - 0.00
     - +0.00
     - 461,055 / 483,237
   * - other logic
     - 4.56
     - 4.07
     - -0.49
     - 55,528 / 41,544
   * - SRAM charge
     - 12.00
     - 12.00
     - -0.00
     - 
   * - total
     - 40.97
     - 29.58
     - -11.39
     - 

.. list-table:: Flop power by unit, mW
   :header-rows: 1

   * - unit
     - 1.0 (signoff-4)
     - 1.1 (signoff-5)
     - change
     - flops
   * - lane_store
     - 3.12
     - 0.64
     - -2.48
     - 2,400 / 2,400
   * - oduflex_mapper
     - 2.25
     - 0.54
     - -1.70
     - 1,768 / 1,768
   * - elastic_buffer
     - 1.68
     - 0.95
     - -0.72
     - 2,936 / 2,936
   * - delay_monitor
     - 1.53
     - 0.59
     - -0.93
     - 1,208 / 1,208
   * - gearbox
     - 1.40
     - 0.23
     - -1.17
     - 1,096 / 1,096
   * - pass_through
     - 1.21
     - 1.24
     - +0.03
     - 528 / 528
   * - core_registers
     - 1.07
     - 0.04
     - -1.03
     - 850 / 850
   * - transcoder
     - 1.07
     - 0.20
     - -0.87
     - 840 / 840
   * - lane_rx
     - 0.40
     - 0.41
     - +0.00
     - 824 / 824
   * - ahb_regs
     - 0.31
     - 0.04
     - -0.27
     - 1,046 / 1,046
   * - odu_scheduler
     - 0.24
     - 0.23
     - -0.00
     - 156 / 156
   * - group_aligner
     - 0.18
     - 0.02
     - -0.15
     - 140 / 140
   * - core_path
     - 0.11
     - 0.11
     - +0.00
     - 84 / 84
   * - top
     - 0.06
     - 0.06
     - +0.00
     - 80 / 80
   * - lane_path
     - 0.02
     - 0.02
     - +0.00
     - 16 / 16

