First synthesis of the full RTL
===============================

We synthesized the complete RTL at ``WINDOW_DEPTH`` 48 with the flow's
settings (slow corner, LVT first, SLVT buffers barred, no adder map, no coarse
ABC pass). Every flop mapped to ``DFFHQNx1_ASAP7_75t_L``, as intended, so the
scan swap has a twin for each of them.

::

   Chip area for module '\txsch': 16576.023240
     of which used for sequential elements: 5230.429200 (31.55%)
   103547 1.66E+04 cells
   17946   DFFHQNx1_ASAP7_75t_L
   250     ICGx1_ASAP7_75t_R

The block is about twice the planned size. The plan expects about 14,000 flops
and 50,000 placed instances, and the specification's ceiling is 100,000
cells. Synthesis alone gives 17,946 flops and 103,547 cells, of which 12,133
are buffers from ABC.

.. list-table:: Flops by unit
   :header-rows: 1

   * - unit
     - flops
     - planned
   * - ``ready_set``
     - 7,312
     - 2,100
   * - ``window``
     - 6,585
     - 6,600
   * - ``regs``
     - 1,952
     - 900
   * - ``shaper``
     - 932
     - 2,000
   * - ``issue``
     - 537
     - 1,000
   * - ``commit``
     - 366
     - 700
   * - ``ctx_banks``
     - 114
     - 200
   * - ``reg_port``
     - 81
     - 150
   * - ``doorbell``
     - 28
     - 60

The ready set holds 5,120 more flops than planned, which matches the 1,024 park
tags of 5 bits that class-tagged parking added. It is the main cause of the
overrun, together with the register file.

The core derived from this netlist at 48% starting utilization, with every flop
counted at its scan twin's size, is 388.21 x 97.20 um (15,632 um2 of cells,
2,481 um2 of macros), against about 300 x 76 um in the plan. SLVT cells are
22,034 of 103,547 (21.3%).

Not done here: no timing at this stage, and no change to ``WINDOW_DEPTH``.
The count against the 100,000-cell ceiling is for the integrator to decide.
