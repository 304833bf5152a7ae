Hand-off view read-back
=======================

``make views-readback`` was run on a copy of the hand-off views of run release-2 (``HANDOFF=build/views-readback/release-2``), three sessions at a time on one thread each, in 83 seconds. Release-2's hand-off predates the scan order view, so the copy took ``scan_chains.txt`` from beside that run's routed database, which is the file that ``flow/views.tcl`` now copies into the hand-off. The common step of the changed ``flow/views.tcl`` was run once on release-2's database to check that copy, and it wrote all seven files and passed.

Every view read back without an error. The only warnings name the filler and tap cells of the supply netlist, which have no timing view.

What each view gave, read-back of run release-2:

========================= ========== ======================================================================
View                      Tool       Result
========================= ========== ======================================================================
LEF                       OpenROAD   class BLOCK, 3,102.7 by 2,393.6 um, 181 signal pins, each at its place
                                     and layer in the pin order, ``VDD`` and ``VSS`` as 87 met5 straps each
Netlist                   OpenROAD   55,185 instances with 10 SRAM macros and 181 ports, linked against
                                     the cell and SRAM LEFs, every cell of the six scan chains found
Supply netlist            OpenROAD   611,557 instances and 183 ports, linked, scan chains found,
                                     **36 supply pins on no net**
Liberty model, ss tt ff   OpenSTA    read and linked in a wrapper, 336 boundary figures at ss
SPEF, ss tt ff            OpenSTA    every driver annotated except 4,955 that drive nothing
Written SDC, func         OpenSTA    setup -0.010 ns and hold -0.100 ns at ss, hold +0.029 ns at ff
Written SDC, shift        OpenSTA    setup +4.218 ns and hold +0.322 ns at ss
========================= ========== ======================================================================

The flat timing of the views gives the sign-off figures of release-2 again (setup -0.012 ns, hold -0.101 ns at ss, hold +0.029 ns at ff, shift setup +4.22 ns) within 2 ps. The LEF's supply straps run from x = 10.12 to 3,092.58 um, inside the 10.12 um margin between core and die, while its met5 obstruction covers the whole outline, so a chip router that honours the LEF cannot reach the strap ends. The 36 open supply pins are those of the nine cell-port lane buffers that the grid check of release-2 already lists, so ``spinette_mer.power.v`` carries the same fault into chip-level LVS.

Boundary timing
---------------

The comparison times the Liberty model in a wrapper and the flat netlist with its ss SPEF under the same constraints. Those are the clocks, case analysis and load of the written functional SDC, with every port delay at zero against the clock pin, so each figure is the block's own setup time, hold time or clock-to-output delay. The flat netlist is timed once with the SDC's derates and once without.

Boundary timing at ss, read-back of run release-2 (ns, worst over each group's ports):

.. list-table::
   :header-rows: 1
   :widths: 30 24 12 12 12 12

   * - Ports
     - Figure
     - Model
     - Flat
     - Flat, no derate
     - Model minus flat
   * - ``ref_valid``, ``ref_first``, ``ref_data``
     - setup
     - -1.807
     - -1.520
     - -1.807
     - -0.313
   * - ``ref_valid``, ``ref_first``, ``ref_data``
     - hold
     - 3.407
     - 3.633
     - 3.407
     - -0.307
   * - ``res_ready``
     - setup
     - 0.422
     - 0.843
     - 0.422
     - -0.421
   * - ``res_ready``
     - hold
     - 2.839
     - 3.119
     - 2.839
     - -0.280
   * - ``ref_ready``
     - clock to output, max
     - 6.253
     - 6.568
     - 6.255
     - -0.315
   * - ``ref_ready``
     - clock to output, min
     - 6.160
     - 5.854
     - 6.162
     - +0.306
   * - ``res_valid``, ``res_last``, ``res_data``
     - clock to output, max
     - 7.366
     - 7.734
     - 7.365
     - -0.368
   * - ``res_valid``, ``res_last``, ``res_data``
     - clock to output, min
     - 5.736
     - 5.450
     - 5.737
     - +0.342
   * - APB inputs
     - setup
     - 2.410
     - 2.577
     - 2.410
     - -0.167
   * - APB inputs
     - hold
     - -0.080
     - -0.032
     - -0.080
     - -0.106
   * - APB outputs
     - clock to output, max
     - 2.259
     - 2.373
     - 2.260
     - -0.114
   * - APB outputs
     - clock to output, min
     - 1.943
     - 1.846
     - 1.943
     - +0.111
   * - Lanes, rising-edge capture
     - setup
     - -1.089 to -1.008
     - -0.985 to -0.901
     - -1.089 to -1.008
     - -0.107 to -0.104
   * - Lanes, rising-edge capture
     - hold
     - 1.489 to 1.597
     - 1.595 to 1.699
     - 1.489 to 1.597
     - -0.106 to -0.102
   * - Lanes, falling-edge capture
     - setup
     - -1.205 to -1.122
     - -1.093 to -1.006
     - -1.205 to -1.122
     - -0.116 to -0.112
   * - Lanes, falling-edge capture
     - hold
     - 1.830 to 1.936
     - 1.944 to 2.046
     - 1.830 to 1.936
     - -0.114 to -0.110

The lane rows give the range over the nine lanes, and the report lists each lane. Every difference is optimistic, because the model asks for less setup and hold time than the flat netlist and gives a smaller maximum and a larger minimum clock-to-output delay. The model agrees with the flat netlist without derates within 0.002 ns on all 336 figures:

.. code-block:: text

    largest difference of the model from flat timing: -0.421 ns (res_ready rise setup)
    largest difference of the model from nominal flat timing: -0.002 ns (ref_ready rise clock to output, max)

The cause is that ``write_timing_model`` leaves out ``set_timing_derate``, although ``flow/views.tcl`` reads the derates before it writes the model. The differences follow the block's insertion, 0.28 to 0.42 ns on ``core_clk`` ports, 0.10 to 0.12 ns on the lanes and 0.11 to 0.17 ns on APB ports, because 5% of a path of 6 ns is 0.3 ns. The clock-tree paths in the model (``core_clk`` 4.01 to 4.90 ns at ss) likewise match the flat latencies without derates. The tool has no option to fold derates in, and a derate on the model's cell would scale its negative setup times the wrong way, so the views stay as they are. The Spinette-MER integration guide, section "Timing with the Liberty model", gives these differences as the margin to add, with flat timing of the netlist and its SPEF as the alternative for chip sign-off.

Run release-6
-------------

``make views-readback`` was run again on the hand-off views of run release-6, which ``make views-handoff`` built from that run's routed database. It ran three sessions at a time on one thread each and passed in about 90 seconds, with the same warnings on filler and tap cells only.

========================= =========================================== ===========================================
View                      Release-2                                   Release-6
========================= =========================================== ===========================================
LEF outline               3,102.7 by 2,393.6 um                       3,089.36 by 2,382.72 um
LEF supply                87 met5 shapes each for ``VDD``, ``VSS``,   258 met5 shapes for ``VDD`` and 261 for
                          10.12 to 3,092.58 um in x                   ``VSS``, 0 to 3,089.36 um in x
Netlist                   55,185 instances                            54,411 instances
Supply netlist            611,557 instances, 36 supply pins on no net 600,010 instances, every supply pin on a net
Scan chains               1,654 flops on each ``core_clk`` chain      1,653, 1,654, 1,653 and 1,654 flops
SPEF, ss tt ff            4,955 drivers without a load                4,286 drivers without a load
Written SDC, func, ss     setup -0.010 ns, hold -0.100 ns             setup +0.038 ns, hold +0.623 ns
Written SDC, func, tt     ``-``                                       setup +0.962 ns, hold +0.257 ns
Written SDC, func, ff     hold +0.029 ns                              setup +1.166 ns, hold +0.125 ns
Written SDC, shift, ss    setup +4.218 ns, hold +0.322 ns             setup +4.493 ns, hold +0.623 ns
Largest model difference  -0.421 ns (``res_ready`` setup)             -0.338 ns (``res_ready`` setup)
========================= =========================================== ===========================================

In release-6 each met5 strap is written as one rectangle across the die and a 1.60 um square at each end, so the shape counts stand for 86 ``VDD`` and 87 ``VSS`` straps. The straps now reach both die edges, and the chip grid can meet them there. The 181 signal pins, the six chains and the 336 boundary figures were found as in release-2, and the model again agrees with the flat netlist without derates within 0.002 ns.

Boundary timing at ss, read-back of run release-6 (ns, worst over each group's ports):

================================================ ======================= ================ ================ =================
Ports                                            Figure                  Model            Flat             Model minus flat
================================================ ======================= ================ ================ =================
``ref_valid``, ``ref_first``, ``ref_data``       setup                   0.352            0.616            -0.264
``ref_valid``, ``ref_first``, ``ref_data``       hold                    1.460            1.648            -0.226
``res_ready``                                    setup                   2.349            2.687            -0.338
``res_ready``                                    hold                    1.134            1.365            -0.231
``ref_ready``                                    clock to output, max    4.843            5.085            -0.242
``ref_ready``                                    clock to output, min    4.713            4.478            +0.235
``res_valid``, ``res_last``, ``res_data``        clock to output, max    6.479            6.804            -0.325
``res_valid``, ``res_last``, ``res_data``        clock to output, min    4.244            4.034            +0.298
APB inputs                                       setup                   2.355            2.517            -0.162
APB inputs                                       hold                    -0.081           -0.033           -0.122
APB outputs                                      clock to output, max    2.279            2.393            -0.114
APB outputs                                      clock to output, min    1.656            1.574            +0.113
Lanes, rising-edge capture                       setup                   0.715 to 0.955   0.902 to 1.154   -0.199 to -0.187
Lanes, rising-edge capture                       hold                    -0.529 to -0.236 -0.328 to -0.049 -0.201 to -0.187
Lanes, falling-edge capture                      setup                   0.590 to 0.836   0.786 to 1.044   -0.208 to -0.196
Lanes, falling-edge capture                      hold                    -0.180 to 0.113  0.029 to 0.308   -0.209 to -0.195
================================================ ======================= ================ ================ =================

The ``core_clk`` figures moved by 0.9 to 2.2 ns against release-2. The planned tree accounts for most of that, because its clock-tree path in the model is 2.48 to 3.45 ns at ss against 4.01 to 4.90 ns, and the rest was not traced to its paths. The lanes now carry one delay cell each, so their setup times are positive and their hold times small, where release-2 had the opposite. Their differences grew from about 0.11 ns to about 0.20 ns, because the missing derate now applies to the delay cell's path as well as to the clock.

Failing inputs
--------------

The read-back was run three times on bad input. With a LEF cut after its first 20,000 bytes, the LEF step failed and the command ended with status 1:

.. code-block:: text

    views_readback: lef: [WARNING ODB-0219] Error: ERROR (LEFPARS-1): Lef parser has encountered an error in file .../bad-lef/spinette_mer.lef at line 1049, on token 2393.
    views_readback: lef: [ERROR ODB-0292] LEF data from .../bad-lef/spinette_mer.lef is discarded due to errors
    views_readback: lef: no class reported
    views_readback: FAIL

With the ss SPEF cut after its first 30 MB, the four sessions that read it failed, every flat figure went missing, and the command ended with status 1:

.. code-block:: text

    readback: func_ss: Error: 1670 .../bad-spef/spinette_mer.ss.spef line 1051455, syntax error
    views_readback: flat: no figure for res_valid rise clock_to_output_max
    views_readback: FAIL

With the tt SPEF removed, it stopped before any session with ``missing view .../no-spef/spinette_mer.tt.spef`` and status 1.

Not checked
-----------

The GDS was not read back, and nothing compares its outline or pins with the LEF. The repository's copies of the constraints (``spinette_mer.func.sdc``, ``spinette_mer.shift.sdc``) were not read, because they source the sign-off command's SDC procedures and run only where that command is installed. The boundary comparison covers ss only, and the tt and ff models were read and their clock-tree paths reported without a flat comparison. Shift-mode timing was read at ss only. Scan ports are left out of the comparison, because their setup is cut in the functional mode. The open supply pins are reported but do not fail the read-back, which fails only on a read error, a missing view or an unparsed figure.
