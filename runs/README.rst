Runs
====

Each row is one flow run that decided something. WNS and TNS are setup slack at the slow corner (ss, 1.60 V, 100 C) with the functional constraints, 5% derate and 3% setup uncertainty, ideal clocks and placement parasitics. Hold is the worst hold slack over both corners. Areas are standard-cell areas without taps. A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - Cells
     - WNS core_clk (ns)
     - TNS core_clk (ns)
     - WNS fwd_clk (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - base, first synthesis
     - a573ef9 at ``NUM_SUBBANDS`` = 4
     - synthesis
     - 152,067
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 863,534
   * - fa, adder cells
     - a573ef9 at ``NUM_SUBBANDS`` = 4
     - synthesis
     - 44,350
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 578,445
   * - fa2, two sub-bands
     - ad04f34
     - global placement, then detailed placement
     - 36,070 synthesized, 49,630 placed
     - -4.859
     - -608.4
     - -0.921
     - 0.164
     - 0.099 (placement density)
     - ``-``
     - 553,304
   * - fa2, after post-placement repair
     - ad04f34
     - placement timing repair
     - 49,630 placed
     - -2.373
     - -124.7 (endpoints)
     - -0.531
     - 0.164
     - ``-``
     - ``-``
     - 592,805

   * - base-1, both fixes in
     - d6e4a57
     - placement timing repair
     - 36,546 synthesized, 50,220 placed
     - -0.092
     - -0.120
     - -0.085
     - 0.163
     - 0.100 (placement density)
     - ``-``
     - 597,174

Records
-------

* `Trial synthesis and the sub-band count <trial-synthesis.rst>`_
* `First placement <first-placement.rst>`_
