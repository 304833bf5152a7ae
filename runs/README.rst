Runs
====

Each row is one flow run that decided something. WNS and TNS are setup slack at the slow corner (ss, 1.60 V, 100 C) with the functional constraints, 5% derate and 3% setup uncertainty, ideal clocks and placement parasitics. Rows of routed runs give the sign-off command's figures instead, with propagated clocks and extracted parasitics, and their WNS is the worst over every clock. Hold is the worst hold slack over both corners. Areas are standard-cell areas without taps. A dash means the stage did not produce the figure.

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

   * - dev, cell port fenced whole
     - c9abd2d
     - placement timing repair
     - placed
     - -0.290
     - -8.148
     - +0.468
     - 0.149
     - ``-``
     - ``-``
     - ``-``

   * - dev2, fwd_clk side fenced, chains stitched
     - 4371bf9
     - placement timing repair
     - 36,524 synthesized
     - -0.068
     - -0.863
     - +0.308
     - 0.076
     - ``-``
     - ``-``
     - ``-``

   * - dev2, routed
     - 4371bf9
     - GDS, whole sign-off
     - 55,015 placed
     - +0.152 (extracted)
     - 0
     - met (extracted)
     - -0.017
     - 0 (global route)
     - 0 (router), decks pass
     - 666,106

   * - release-1, clean checkout
     - flow 3bd0c04, checks 17b5d1b
     - GDS, whole sign-off, own checks
     - 55,015 placed
     - +0.152 (extracted)
     - 0
     - met (extracted)
     - -0.017
     - 0 (global route)
     - 0 (router), decks pass
     - 666,106

   * - release-2, ``make signoff`` from a clean checkout
     - e341283
     - GDS, whole sign-off, own checks, views
     - 55,175 placed
     - -0.012 (extracted)
     - -0.012
     - met (extracted)
     - -0.101 (ss, cell-port lanes)
     - 0 (global route)
     - 0 (router), decks pass
     - 669,722

   * - clk3, planned ``core_clk`` tree on release-2's placement
     - e341283
     - clock tree and its timing repair
     - 45,878 without taps
     - -0.024 (propagated)
     - -0.039
     - +2.280 (propagated)
     - -0.072 (ss, cell-port lanes)
     - ``-``
     - ``-``
     - 624,973

   * - dev3, lane clock, scan_mode tree, SRAM read registers, margins
     - 570168b
     - detailed routing, then the ECO stage's timing
     - 54,777 placed, 6,823 of them diodes
     - -0.002 (extracted)
     - ``-``
     - met (extracted)
     - -0.011 (ff, 6 endpoints)
     - 0 (global route)
     - 0 (router)
     - 701,654

   * - release-3, ``make signoff`` from a clean checkout
     - 9aa47f4
     - global routing, stopped on congestion
     - 36,566 synthesized
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 18 edges (group-table channel)
     - ``-``
     - ``-``

   * - release-4, ``make signoff`` from a clean checkout
     - 7741909
     - GDS, whole sign-off, own checks
     - 53,869 placed, 7,036 of them diodes
     - +0.126 (extracted)
     - 0
     - met (extracted)
     - +0.064
     - 0 (global route)
     - 0 (router), decks pass
     - 684,207

   * - release-5, ``make signoff`` from a clean checkout
     - 8442cb6
     - detailed routing, stopped by hand
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 0 (global route)
     - ``-``
     - ``-``

   * - release-6, ``make signoff`` from a clean checkout, release 1.0
     - 988d4d0
     - GDS with the ECO, whole sign-off, own checks, views
     - 54,401 placed, 6,692 of them diodes
     - +0.038 (extracted)
     - 0
     - met (extracted)
     - +0.125
     - 0 (global route)
     - 1,104 (decks), router clean before the ECO's second pass
     - 697,413

   * - dev4, tree with delay cells and an ECO that only upsizes, from release-6's placement
     - 988d4d0 (flow of 8efd2ae)
     - detailed routing with the ECO
     - 53,649 routed
     - +0.213 (ECO's extraction)
     - 0
     - met
     - +0.095
     - 0 (global route)
     - 0 (router), decks not run
     - ``-``

   * - release-7, ``make signoff`` from a clean checkout
     - 8efd2ae
     - GDS, whole sign-off, own checks, views
     - 53,649 placed
     - +0.213 (extracted)
     - 0
     - met (extracted)
     - +0.095
     - 0 (global route)
     - 1,141 (decks), minimum-area patches lost to the ECO's extraction
     - 686,321

   * - dev5, tree balanced again on the global routes, from dev4's placement
     - 988d4d0 (flow of 3e0b8ac to 9e29ebb)
     - detailed routing with the ECO
     - 53,731 routed, without taps and fillers
     - +0.154 (ECO's extraction)
     - 0
     - met
     - +0.031
     - 0 (global route)
     - 0 (router), decks not run
     - ``-``

   * - release-8, ``make signoff`` from a clean checkout
     - 9e29ebb
     - GDS, whole sign-off, own checks, views
     - 53,656 placed
     - -0.006 (extracted), 1 endpoint
     - -0.006
     - met (extracted)
     - +0.037
     - 0 (global route)
     - 0 (decks and router)
     - 686,070

   * - release-9, ``make signoff`` from a clean checkout, then ``signoff run --record`` (SIGNOFF OPEN)
     - d8d9da6
     - GDS, whole sign-off, own checks, views
     - 53,656 placed
     - -0.006 (extracted), 1 endpoint
     - -0.006
     - met (extracted)
     - +0.037
     - 0 (global route)
     - 0 (decks and router)
     - 686,146

   * - release-10, ``make signoff`` from a clean checkout, stopped in detailed routing
     - 1db0dd6
     - detailed routing, segmentation fault in the ECO's setup step
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 0 (global route)
     - ``-``
     - ``-``

   * - release-10 resumed from its global routes
     - a472706
     - routed with the ECO, stopped at the final report on PSM-0069
     - ``-``
     - +0.007 (ECO's extraction)
     - 0
     - met
     - +0.037
     - 0 (global route)
     - ``-``
     - ``-``

   * - release-10c, release-10 resumed again with the don't-use list in the ECO, then ``signoff run`` (SIGNOFF FAIL on the record only) and ``signoff run --record``
     - flow of 22a1bc3
     - GDS with the ECO, whole sign-off, own checks, views
     - 53,657 placed
     - +0.002 (extracted)
     - 0
     - met (extracted)
     - +0.036
     - 0 (global route)
     - 0 (decks and router)
     - 686,231

   * - release-11, ``make signoff`` from a clean checkout (SIGNOFF PASS)
     - 22a1bc3
     - GDS with the ECO, whole sign-off, own checks, views
     - 53,657 placed
     - +0.002 (extracted)
     - 0
     - met (extracted)
     - +0.036
     - 0 (global route)
     - 0 (decks and router)
     - 686,231

   * - release-12, ``make signoff`` from a clean checkout (SIGNOFF PASS)
     - 58e2df5
     - GDS with the ECO, whole sign-off, own checks, views
     - 53,657 placed
     - +0.002 (extracted)
     - 0
     - met (extracted)
     - +0.036
     - 0 (global route)
     - 0 (decks and router)
     - 686,231

   * - fifo1, the whole cell port fenced, from release-12's floorplan
     - 58e2df5 (flow of 5ca8a7d)
     - global routing
     - 47,052 at global route
     - -0.20 (global route)
     - -0.38
     - ``-``
     - ``-``
     - 0 (global route)
     - ``-``
     - ``-``

   * - fifo2, fifo1 with setup repaired 0.25 ns in hand
     - 58e2df5 (flow of 5ca8a7d and a setup margin)
     - global routing, stopped on congestion (GRT-0232)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - GRT-0232
     - ``-``
     - ``-``

   * - release-13, ``make signoff`` from a clean checkout
     - 5ca8a7d
     - detailed routing, stopped by hand
     - ``-``
     - -0.20 (global route)
     - -0.38
     - ``-``
     - ``-``
     - 0 (global route)
     - ``-``
     - ``-``

   * - fifo3, head register kept beside the aligner, from release-12's floorplan
     - 58e2df5 (flow of 3d3e63b)
     - detailed routing with the ECO
     - 47,888 routed
     - +0.202 (ECO's extraction)
     - 0
     - met (ECO's extraction)
     - +0.089
     - 0 (global route)
     - 0 (router), decks not run
     - ``-``

   * - release-14, ``make signoff`` from a clean checkout, then ``signoff run --record`` (SIGNOFF PASS)
     - 3d3e63b
     - GDS with the ECO, whole sign-off, own checks, views
     - 47,888 placed
     - +0.203 (extracted)
     - 0
     - met (extracted)
     - +0.089
     - 0 (global route)
     - 0 (decks and router)
     - 626,254

   * - release-15, ``make signoff`` from a clean checkout (SIGNOFF PASS)
     - 05f3cf4
     - GDS with the ECO, whole sign-off, own checks, views
     - 47,888 placed
     - +0.203 (extracted)
     - 0
     - met (extracted)
     - +0.089
     - 0 (global route)
     - 0 (decks and router)
     - 626,254

   * - ir-strap-ends, ``signoff run --only power,ir`` on release-15's build, supply fed at the met5 strap ends (SIGNOFF PARTIAL, both pass)
     - 70a12f0
     - sign-off of power and IR drop only: 0.213% on VDD, 0.215% on VSS
     - 47,888 placed
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 626,254

   * - release-16, release 1.1: ``make signoff`` from a clean checkout, then ``signoff run --release`` (SIGNOFF PASS, both)
     - 70a12f0
     - GDS with the ECO, whole sign-off, own checks, views, release bars
     - 47,888 placed
     - +0.203 (extracted)
     - 0
     - met (extracted)
     - +0.089
     - 0 (global route)
     - 0 (decks and router)
     - 626,254

   * - eco-1, lock interrupt ECO on release-16's database, ``signoff run`` of the ECO configuration (SIGNOFF FAIL: frozen, electrical, goals, record)
     - 70a12f0 with the patches of ``eco/lock_irq``
     - ECO to GDS, whole sign-off, own checks
     - 47,898 placed
     - +0.203 (extracted)
     - 0
     - met (extracted)
     - +0.089
     - ``-``
     - 0 (decks and router)
     - 626,391

   * - eco-2, lock interrupt ECO with the lock detection beside the lock registers (SIGNOFF FAIL: goals, record)
     - 2889a24
     - ECO to GDS, whole sign-off, own checks
     - 47,898 placed
     - +0.203 (extracted)
     - 0
     - met (extracted)
     - +0.089
     - ``-``
     - 0 (decks and router)
     - 626,397

   * - eco-3, lock interrupt ECO routed in a scratch session with every other net held (SIGNOFF FAIL: electrical, goals on a stale pending row; record open)
     - 66c063a
     - ECO to GDS, whole sign-off
     - 47,899 placed
     - +0.203 (extracted)
     - 0
     - met (extracted)
     - +0.089
     - ``-``
     - 0 (decks and router)
     - about 626,400 (sign-off's four digits)

   * - eco-4, ``make signoff-eco`` with the clear beside bit 0's clear (SIGNOFF FAIL: electrical; stopped before drc, lvs, rtl and mutants ended)
     - 88f54d9
     - ECO to GDS, sign-off without a report, own checks of an equal database
     - 47,899 placed
     - +0.203 (extracted)
     - 0
     - met (extracted)
     - ``-``
     - ``-``
     - ``-``
     - ``-``

   * - release-17, ``make signoff`` from a clean checkout of 98c4e54, the base of release 1.2 (SIGNOFF PASS, 30 passed)
     - 98c4e54
     - GDS, whole sign-off, own checks, views
     - 47,888 placed
     - +0.203 (extracted)
     - 0
     - met (extracted)
     - +0.089
     - 0 (global route)
     - 0 (decks and router)
     - 626,254

   * - eco-5, ``make signoff-eco`` on release-17's base, then ``--record`` and ``--release`` (release 1.2: SIGNOFF OPEN on the record alone, then SIGNOFF PASS with 31 passed under ``--release``)
     - c3e9d80, figures recorded in 862cada
     - ECO to GDS, whole sign-off, own checks, views and read-back
     - 47,899 placed
     - +0.203 (extracted)
     - 0
     - met (extracted)
     - +0.089
     - ``-``
     - 0 (decks and router)
     - 626,396

   * - release-18, ``make signoff`` from a clean checkout, base and ECO parts (SIGNOFF PASS on both configurations; base and ECO DEF equal to runs release-16 and eco-5)
     - c3e9d80, brought to 862cada before its ECO part
     - GDS, ECO, whole sign-off of both, own checks, views and read-back of both
     - 47,888 and 47,899 placed
     - +0.203 (extracted)
     - 0
     - met (extracted)
     - +0.089
     - 0 (global route)
     - 0 (decks and router)
     - 626,254 and 626,396

   * - release-19, release 1.3's first layout: ``make signoff`` from a clean checkout (SIGNOFF FAIL: the bench's old ``reset_fwd``, and the record; own check: lane spread missed)
     - 36b9a78
     - GDS with the ECO, whole sign-off, own checks, views and read-back
     - 48,417 placed
     - +0.005 (extracted)
     - 0
     - met (extracted)
     - +0.068
     - 0 (global route)
     - 0 (decks and router)
     - 623,903

   * - release-20, release 1.3: ``make signoff`` from a clean checkout, then ``--record`` and ``--release`` (SIGNOFF FAIL on the record alone, then SIGNOFF PASS with 30 passed under ``--release``; own check: ``core_clk`` skew missed)
     - 2965b86
     - GDS with the ECO, whole sign-off, own checks, views and read-back, release bars
     - 48,318 placed
     - +0.004 (extracted)
     - 0
     - met (extracted)
     - +0.068
     - 0 (global route)
     - 0 (decks and router)
     - 623,477

   * - skew-1, release 1.3's routing stage again from run release-20's global routes, with the ECO's leaf pads (own clock-tree check PASS, 0.522 ns of skew at ss)
     - 7255fd4, routing stage only
     - GDS with the ECO, own clock-tree check only
     - 48,324 placed
     - +0.009 (the ECO's extraction)
     - 0
     - met (the ECO's extraction)
     - +0.072 (the ECO's extraction)
     - 0 (global route)
     - 0 (router)
     - 623,504 (the same DEF as release-21)

   * - release-21, release 1.3: ``make signoff`` from a clean checkout, then ``--release`` (SIGNOFF PASS with 30 passed; every own check passed)
     - 7255fd4
     - GDS with the ECO, whole sign-off, own checks, views and read-back, release bars
     - 48,324 placed
     - +0.005 (extracted)
     - 0
     - met (extracted)
     - +0.068
     - 0 (global route)
     - 0 (decks and router)
     - 623,504

RTL freeze
----------

The RTL is frozen at commit 4371bf9. From there on an RTL change needs a reason from a report, a review or a failing test, and names it in its commit message. Three such changes followed:

* The CORDIC's first stage holds only the two signs, and the group table's high-word address drops its constant bit (record "RTL comparison"), because the sign-off register comparison found 156 registers that synthesis had merged or tied.
* The datapath gate stays enabled in the commit cycle (record "Mutant survivors"), because surviving mutant 103 showed the gate closing for one cycle while a record was pending.
* The CORDIC's first stage is driven from an ``always_comb`` block (commit 988d4d0), because Icarus refused the continuous assignment of the first change (run release-4).

Release 1.3 changed the RTL for the faults of review rows R13-1 to R13-3 and took in the lock interrupt of release 1.2 (record "Release 1.3").

The testbench reaches 99.85% of lines and 99.71% of branches (sign-off coverage check), and coverage is part of CI.

At 45% starting utilization the synthesized netlist (36,566 cells, 466,734 um2 before scan) gives the outline of runs release-3 to release-6:

====================== ============ ============ ===============
Outline                Width (um)   Height (um)  Area (um2)
====================== ============ ============ ===============
Die                    3,089.36     2,382.72     7,360,683
Core                   3,069.12     2,360.96     7,246,149
====================== ============ ============ ===============

The core's aspect ratio is 1.300 and its starting utilization 44.92% as measured on the floorplan. The rows need 3,032.4 um of width, so the width is set by 45% and not by the macro rows. Release 1.3's netlist (36,642 cells, 465,648 um2 before scan) gives a die 0.46 um narrower, 3,088.90 by 2,382.72 um, with a core of 3,068.66 by 2,360.96 um (runs release-19 and release-20).

Records
-------

* `Trial synthesis and the sub-band count <trial-synthesis.rst>`_
* `First placement <first-placement.rst>`_
* `Cell port fence <cell-port-fence.rst>`_
* `Clock tree trials <clock-tree-trial.rst>`_
* `First routed run and release-1 <first-route.rst>`_
* `Release-2 <release-2.rst>`_
* `Hand-off view read-back <views-readback.rst>`_
* `RTL comparison <rtl-comparison.rst>`_
* `Mutant survivors <mutants.rst>`_
* `Core clock tree <core-clock-tree.rst>`_
* `Closure runs dev3 and release-3 <closure.rst>`_
* `Release 1.0 <release-1.0.rst>`_
* `Routed clock tree and ECO <routed-tree.rst>`_
* `Cell port read side <cell-port-read-side.rst>`_
* `Release 1.1 <release-1.1.rst>`_
* `Lock interrupt ECO <eco-lock-irq.rst>`_
* `Release 1.3 <release-1.3.rst>`_
