First routed run
================

Run dev2 took the frozen RTL (commit 4371bf9) with the fenced cell port and the stitched chains through the clock tree, routing and finishing, on six threads, and then through a whole ``signoff run`` from a configuration that named its files. The flow steps took 1 min (floorplan), 2 to 4 min for each placement step, 2 min for the tree, 13.5 min for global routing with its repairs, 40.6 min for detailed routing with three rounds of antenna repair, and 4 min to finish the database and GDS.

Global routing had no overflow on any layer (met1 25%, met2 19%, met3 19%, met4 6% used). Detailed routing ended with no violations after each round. Antenna repair after global routing inserted 3,877 diodes and after detailed routing 195, 29 and 11 more, and the final check found none.

Sign-off passed bench, coverage, mutants, gatesim, equiv, placement, macros, grid, routing, antenna, power (85.37 mW at tt), ir, parasitics, corners, constrained, sdc and exceptions. Setup passed at every corner in both modes (worst +0.152 ns). What failed, and what followed:

.. code-block:: text

    fail hold/func/ff_n40C_1v95: -0.017331 ns, u_mer_accum/sample_r_i[7]$_DFFE_PP_/Q to
         u_track_loops/g_subband[1].u_correlator/held_r_i[7]$_DFF_P_/D; 2 of 18046 endpoints miss
    fail slew/func/ss_100C_1v60: 2061 pins over; worst u_cell_port/fifo_entry[15][33]$_DFFE_PP_/SCE 2.705 ns
    fail capacitance/func/ss_100C_1v60: 11 pins over; worst u_txid_regen/u_code_mem[2].u_bank/u_macro/dout0[17] 43.04 fF (at most 27.56)
    fail port_skew/func/ss_100C_1v60/core_clk: 0.54411 ns (at most 0.5), u_ctrl_regs/irq_status[0]$_DFF_PN0_/CLK
    fail gds/wires: 5 shapes of the database are missing from the GDS: met1 fill, which belongs on layer 36/28, ...
    fail registers: 162 of 7623 registers' next states differ from the RTL: u_txid_regen.u_cordic.x_stage[2][0], ...

* The per-lane report (``verify/port_lanes.py``) showed a 1.3 ns delay cell on seven of the nine lanes and a spread of 1.16 ns at ss. The flow repairs hold with both corners in one session, and read the slow capture-clock latency in the fast hold check. The lane nets are now kept from the repair (commit c74b253), since each lane has 2 ns of hold margin at the pin.
* The scan enable's leaf buffers were clustered before the cell port's fence was final, so one buffer at the die centre drove 38 flops in the fence (2.7 ns of slew). The tree is now built from legal clusters (commit c74b253).
* Hold at ff missed by 0.017 ns between the datapath and correlator branches. The flow's hold margin is now 0.10 ns.
* Metal fill reached the database but not the GDS layers that the kit gives fill, which failed both drc and lvs while the decks themselves passed. Metal fill is now left out (commit e341283), with filler cells kept.
* The CORDIC's stage registers are merged with their shifted copies and renamed by synthesis, so the RTL comparison found no partners. They are listed under ``[[retimed]]``, and what they feed rests on the random runs.
* The SRAM read-data pins drive up to 43 fF against their 27.56 fF limit, because the capture registers are not yet placed at the macro pins. This stays open.

Own checks on the same database: ``core_clk`` insertion 6.14 ns at ss and 2.27 ns at ff (limit 3.5), skew 1.10 and 0.47 ns (limit 0.6); ``fwd_clk`` insertion at the capture flops 2.26 ns at ss (limit 3.0); idle power 7.66% of full load (4.00 against 52.26 mW, limit 15%); starting utilization 44.54% at aspect 1.300.

Release-1
---------

Run release-1 repeated the flow from a clean checkout of commit 3bd0c04 with ``make flow`` on eight threads (1 h 47 min), then ``signoff run --record`` and the own checks on commit 17b5d1b, which adds checks and configuration but changes no flow input. Its database and figures equal run dev2's. The verdict was SIGNOFF FAIL with 20 checks passing; the failures are those above, and ``runs/signoff.csv`` holds its figures.

.. image:: route_release1.png
   :width: 600

The routed picture, taken before filler cells, shows the logic gathered in the centre band between the macro rows, the fenced cell port at the west edge, and the core clock's root net rising from the south pins.

============================ ==============
Figure (release-1)           Value
============================ ==============
Setup, worst (func, ss)      +0.152 ns
Hold, worst (func, ff)       -0.017 ns
Router violations            0
Wire length                  3.68 m
Placed cells                 55,015
Utilization, routed          46.50%
Power at tt (workload)       85.37 mW
IR drop                      0.035%
Lane spread, ss              1.16 ns
core_clk insertion, ss       6.14 ns
core_clk skew, ss            1.10 ns
Idle against full load       7.66%
============================ ==============
