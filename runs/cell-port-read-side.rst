Cell port read side
===================

Release-12 was signed off with 6,681 antenna diodes and 5,305 repair buffers in a block of 53,657 placed cells. This record follows the largest share of both to its cause and gives the runs that moved the FIFO's read multiplexers to the cell port fence.

Cause
-----

The 6,614 diodes on signal nets of release-12's routed database were counted by the unit of the net's driver and by the half perimeter of the net:

=================== =======
Unit of the driver  Diodes
=================== =======
``u_cell_port``     3,589
``u_ref_capture``   1,156
``u_txid_regen``    467
other units         1,402
=================== =======

=================== ======= =======
Half perimeter      Nets    Diodes
=================== ======= =======
under 250 um        145     243
250 to 500 um       462     4,311
500 to 1,000 um     188     1,672
over 1,000 um       38      388
=================== ======= =======

The cell port's diodes sit on the FIFO entry bits. The fence at the west edge held only the ``fwd_clk`` side, and the placer put the read side's 16-to-1 multiplexers beside the aligner, about 1,400 um east of the entries. Each of the 544 entry bits therefore crossed the die, through a ``buf_16`` wire buffer and with up to 32 diodes on the 480 to 520 um net after it:

::

  u_cell_port/net8494  driver u_cell_port/wire8495 (buf_16) at x 1183 um, load u_cell_port/_468_ (mux4_1) A0 at x 1601 um, 32 diodes
  cell_port insts 3116 wire buffers 2061 area 50743.7 um2
  fence 40.0 1079.8 259.9 1297.4 um

The cell port alone held 2,061 wire buffers of 50,744 um2, 7.4% of the standard-cell area. The antenna repair after global routing found 1,154 nets over the ratio (with its 30% margin), inserted jumpers on 383 of them in its first pass, and inserted 6,549 diodes in five passes.

Runs
----

Runs fifo1 to fifo3 started from release-12's synthesis and floorplan, which no change touched, and ran on eight threads.

Run fifo1 (commit 5ca8a7d) fenced every register of the cell port and the logic feeding it, so that only the head word crossed the die. Placement repair inserted 3,225 buffers against release-12's 5,215, global routing used 13.3% of the resources against 18.3%, and the antenna repair inserted 3,165 diodes. Setup, however, ended at -0.20 ns after the global-route repair:

::

  global_place_post: cell port fence (40.0, 1063.5) to (291.6, 1313.8) holds 997 cells of 28527 um2
  final | 5 | 27 | 16 | 0 | 20 | +0.0% | -0.197 | -88.9 | -0.3 | 2 | u_txid_regen/buffer_count\[2\]$_D

The head register (``cell_word``) now sat in the fence, and its frame bits reach the aligner's control through 1.4 mm of wire in the same cycle: ``cell_word[33]`` to ``flush`` to ``regen_pop`` to the regenerator's ``buffer_count``, with 1.48 ns from the register's clock to the far end of the wire.

Run fifo2 repaired setup with 0.25 ns in hand (``SETUP_SLACK_MARGIN``) on fifo1's placement. Global routing's incremental repair then read -0.94 ns against the margin and stopped on congestion (GRT-0232), so the margin was dropped.

Run release-13, ``make signoff`` from a clean checkout of 5ca8a7d, repeated fifo1 exactly to global routing and was stopped by hand in detailed routing.

Run fifo3 (commit 3d3e63b) keeps the 34 registers that drive the cell port's outputs, the head word and its valid flag, out of the fence. Bit 32 of the head word, which no unit reads, has no load outside and stays in. The read multiplexers and the read pointer stay in it, so the selected word crosses the die and the head register stays beside the aligner. The global-route repair ended at +0.003 ns, and the tree's balance on the global routes then left -0.10 ns on a path inside the regenerator (``cell_index`` to ``energy_sum``), which the cell port does not touch. Routed and extracted, every corner passed before the ECO, which only fixed 36 slew pins:

::

  global_place_post: cell port fence (40.0, 1066.2) to (286.1, 1311.0) holds 963 cells of 27299 um2, 34 output registers outside
  eco: before pass 1 setup_slow 0, hold_slow 0, setup_fast 0, hold_fast 0, slew 36, capacitance 0, antenna 0
  eco: after pass 1 setup_slow 0, hold_slow 0, setup_fast 0, hold_fast 0, slew 0, capacitance 0, antenna 0
  eco: slow worst setup 0.202 ns, worst hold 0.405 ns
  eco: fast worst setup 1.272 ns, worst hold 0.089 ns

=================================== ============== ============== ==============
Figure                              release-12     fifo1          fifo3
=================================== ============== ============== ==============
Fence, cells and area               667, 21,803    997, 28,527    963, 27,299
Placement repair buffers            5,215          3,225          3,244
Global route wire length            4,546 mm       3,514 mm       3,508 mm
Global route usage                  18.3%          13.3%          13.2%
Diodes from global route repair     6,549          3,165          2,781
Setup at global route               -0.00 ns       -0.20 ns       -0.10 ns
Setup at ss, routed, before ECO     +0.004 ns      not routed     +0.198 ns
Hold at ff, routed                  +0.037 ns      not routed     +0.089 ns
=================================== ============== ============== ==============

The routed figures are the ECO's own extraction of each corner.

Fifo3's routed database holds 2,890 diodes, 2,815 of them on 547 signal nets, 6 of them on nets that the cell port drives. Most of them are the reference and code bank nets that run 500 um to 1.5 mm from the datapath to the outer macros of the north and south rows.

.. image:: route_fifo3.png
   :width: 600

Release-14
----------

Release-14 was ``make signoff`` from a clean checkout of 3d3e63b, eight threads. It repeated fifo3 exactly to the routed database, with the same ECO lines, and every own check and hand-off view passed. The sign-off command passed every check but the record, which still held release-12's figures:

::

  FAIL  record       19 of 22 items passed, 0 s
          fail cell_area_um2: 6.2625e+05, recorded as 6.8623e+05 (within 1.37e+04)
          fail excepted_endpoints: 2289, recorded as 2315 (within 0.02)
          fail wire_length_um: 2.6138e+06, recorded as 3.606e+06 (within 7.21e+04)
  SIGNOFF FAIL spinette_mer (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

The endpoints under timing exceptions fell from 2,315 to 2,289, which was not traced further. ``signoff run --record`` on release-14's build wrote the new ``runs/signoff.csv``:

::

  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS spinette_mer: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

=================================== ==================== ====================
Figure at ss unless named           release-12           release-14
=================================== ==================== ====================
Setup slack                         +0.002 ns            +0.203 ns
Setup slack, shift                  +4.518 ns            +5.349 ns
Hold slack, ss / ff                 +0.370 / +0.036 ns   +0.405 / +0.089 ns
core_clk skew, routed               0.487 ns             0.592 ns
core_clk insertion, routed          3.361 ns             3.361 ns
fwd_clk insertion, capture flops    2.249 ns             2.227 ns
Lane spread, ss / ff                0.203 / 0.073 ns     0.147 / 0.049 ns
Worst lane setup slack              0.394 ns             0.606 ns
Port-register skew                  0.221 ns             0.248 ns
Clock slew at tt, worst             131.3 ps             135.1 ps
Power at tt                         83.06 mW             83.48 mW
Cells, placed                       53,657               47,888
Antenna diodes                      6,681                2,890
Standard-cell area                  686,231 um2          626,254 um2
Routed wire length                  3.606 m              2.614 m
DRC faults (decks and router)       0                    0
=================================== ==================== ====================

The ``core_clk`` skew grew by 0.105 ns to 8 ps under its limit. The latest sink is unchanged, and the earliest, the read registers of the first reference bank, arrives 0.104 ns earlier than release-12's earliest sink. The tree's scripts did not change, so the difference comes from the new placement and its routed wires. Power rose by 0.42 mW at tt although 5,769 fewer cells were placed, which was not traced further either.

The standard cells' idle power rose from 7.83% to 8.14% of full load (3.84 against 47.19 mW at tt, ``verify/idle_power.py``), and the routed utilization with taps fell from 47.18% to 46.36%.

Release-15
----------

Release-15 was ``make signoff`` from a clean checkout of 05f3cf4, which adds release-14's record and documents to 3d3e63b, eight threads. It gave the same ECO lines and figures as release-14, every own check and hand-off view passed, and the record check passed against the committed ``runs/signoff.csv``:

::

  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS spinette_mer: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every figure of its report equals release-14's, apart from the time of the RTL simulation.
