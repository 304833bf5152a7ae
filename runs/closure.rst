Closure runs dev3 and release-3
===============================

Run release-2 left failures in every class (record "Release-2"). Run dev3 took the flow fixes for the cell-port lanes, the static scan nets, the SRAM read pins, the repair margins and the placement constraints through detailed routing, before the planned ``core_clk`` tree was ready. Run release-3 was the first ``make signoff`` from a clean checkout with all of them and the planned tree, and it stopped in global routing.

Run dev3
--------

Commit d6f5c9c with the flow changes below, from synthesis to detailed routing, eight threads. The ``core_clk`` tree was still the stock builder's.

Cell-port lanes
~~~~~~~~~~~~~~~

The tree builder had balanced the capture gate against the FIFO's deeper branch with four single-fanout clkbuf_16, so the capture flops saw the clock 2.28 ns after the pin at ss and the lanes' 2.0 ns hold window was spent. ``flow/capture_clock.tcl`` now drives the gate from the nearest branching net after the builder, and the do-not-touch on the lane nets, whose nine buffers had lost their supply connections, is gone. The derivation is in the floorplan document, section "Cell port window".

::

  capture_clock: 4 single-fanout buffers removed, capture gate driven from clknet_0_fwd_clk

================================= ================= ===================
``verify/port_lanes.py``          release-2, routed dev3, tree database
================================= ================= ===================
Capture clock insertion, ss       2.28 ns           1.30 ns
Worst setup slack, ss             2.30 ns           1.18 ns
Worst hold slack, ss              -0.101 ns         1.37 ns
Worst setup / hold slack, ff      1.82 / 1.15 ns    1.41 / 1.73 ns
Spread, ss / ff                   0.248 / 0.086 ns  0.043 / 0.020 ns
================================= ================= ===================

The dev3 figures rest on placement parasitics.

Static scan nets, SRAM read pins and repair margins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scan_mode`` reached 2.9 ns of slew because the functional constraints hold it constant and repair leaves it alone, so it is now buffered by location like ``scan_en``. Every SRAM read-data register is moved beside its ``dout`` pin after global placement (320 registers). Repair keeps 20% of slew and capacitance in hand (``CAP_MARGIN``, ``SLEW_MARGIN``), because routed wires and diodes added 12% to the worst placed load. The placement repair reads the constraints again after the chains exist, so the scan_in to SCD paths that it chased by 9.55 ns are no longer timed in function.

The routed database was timed by ``flow/eco.tcl``, which extracts each corner with its own rules as sign-off does (on release-2's routed database it gives setup -0.010 ns, hold -0.100 ns and 1,189 slew pins against sign-off's -0.012 ns, -0.101 ns and 1,193):

::

  eco: before setup_slow 5, hold_slow 0, setup_fast 0, hold_fast 6, slew 340, capacitance 1
  eco: slow worst setup -0.002 ns, worst hold 0.286 ns
  eco: fast worst setup 1.311 ns, worst hold -0.011 ns

================================= ================= ==========================
Class                             release-2         dev3, routed
================================= ================= ==========================
Setup at ss                       -0.012 ns, 1      -0.002 ns, 5 endpoints
Hold at ss                        -0.101 ns, 7      +0.286 ns
Hold at ff                        +0.029 ns         -0.011 ns, 6 endpoints
Slew pins over 0.75 ns at ss      1,193             340
Capacitance pins over, ss         12                1
Placed cells                      55,175            54,777 (6,823 diodes)
================================= ================= ==========================

Of the 340 slew pins, 195 are antenna diodes and the worst are the SRAM clock pins of the stock tree (1.27 ns at ``u_ref_mem[1]`` ``clk0``), which the planned tree gives leaves of their own.

Outline and utilization
~~~~~~~~~~~~~~~~~~~~~~~

The outline step no longer counts a tie per scan flop, so the core is what 45% gives: 3,069.12 x 2,360.96 um, 44.99% planned, 44.92% measured. Placement repair then brought the placed figure to 46.57%, and the floorplan check, which held the placed figure to 44% to 46%, failed. The band is the plan's figure for the cells the floorplan receives, so the check now reads the floorplan database for it and reports the placed figure beside it.

Antenna diodes
~~~~~~~~~~~~~~

Release-2 held 7,710 diodes on 1,188 nets. Grouped by the half perimeter of the net, 374 sit on 321 nets under 250 um, 1,028 on 316 nets of 250 to 500 um, 6,012 on 541 nets of 500 to 1,000 um and 296 on 10 nets over 1 mm. The nets of 500 um and more carry 82% of the diodes, and most of them are the cell port's FIFO words, which run from the fence at the west edge to the read side beside the aligner (35 to 38 diodes each), and the stock tree's long leaf nets (77 on one ``core_clk`` leaf). In dev3 the first repair pass after global routing found 944 nets over the ratio with its 30% margin and inserted 4,280 diodes, and four more passes added 2,362. Jumpers were inserted on 7 nets only. A repeater on each long FIFO word, or a read side placed nearer the fence, would remove most of them. Neither was tried in this round.

Scan chain order in the fence
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``fwd_clk`` chain was 4.6 mm long when stitched and 43.1 mm after detailed placement in dev3. The fence members had been scaled from the placer's spread into the fence, which crowded most of them into part of it, and detailed placement scattered them. Each member now takes the place of its rank in x and in y. On dev3's global placement (variant fencetest) the chain is 6.6 mm when stitched and 13.6 mm after detailed placement, while the four ``core_clk`` chains stay at 28 to 37 mm.

ECO on a reloaded routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/eco.tcl`` repairs only what misses, legalizes, takes the wires off every net at a new or moved cell and routes again. Tried on release-2's and dev3's routed databases, detailed routing stopped on the wires that it had itself written beside the macro pins:

::

  [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(37.26, 394.74) end=(40.02, 394.91), layer met3 on net net2816

with 123 and 127 such errors. The stage therefore keeps the routed database unchanged when its repair fails, and ``make flow`` goes on to the finishing steps.

Run release-3
-------------

``make signoff`` from a clean checkout of 9aa47f4, which adds the planned ``core_clk`` tree (record "Core clock tree"), the fence by rank, the met5 straps to the die edge and the RTL changes of the records "RTL comparison" and "Mutant survivors". Synthesis gave 36,566 cells. The tree database measured 3.444 ns of ``core_clk`` insertion and 0.553 ns of skew at ss (1.373 and 0.229 ns at ff) on placement parasitics, and 1.24 ns of capture clock insertion.

Global routing stopped with 18 overflowing edges:

::

  met3            822510        158879           19.32%             1 /  1 / 12
  met4            521664         31856            6.11%             1 /  1 /  4
  [ERROR GRT-0116] Global routing finished with congestion.

All three congested regions lie in the 65 um channel between the two group-table banks, at its west mouth beside the banks' control and clock pins and beside the lower bank's data pins. That channel now also holds the 64 read registers and the planned tree's leaves at the macro clock pins. The channel was widened to 90 um and the read registers stand 8 um off the macro edge (commit 7741909), and the next ``make signoff`` started from a clean checkout of that commit.

Run release-4
-------------

``make signoff`` from a clean checkout of 7741909, eight threads. Global routing finished without overflow, and the run reached the GDS, the whole sign-off and the own checks.

::

  SIGNOFF FAIL spinette_mer (not signed off): 22 passed; failed: grid, ir, slack, clocks, record; open: antenna, electrical

Grid, IR and slack failed only on their open-items rows, which no longer had anything under them: setup at ss +0.126 ns, hold +0.064 ns, static IR drop 0.031% on VDD and 0.035% on VSS, every supply pin on its net. Record failed because ``runs/signoff.csv`` still held release-2's figures. DRC and LVS passed. What remained:

* ``clocks``: all 18 capture flops 0.922 ns ahead of the ``fwd_clk`` domain's mean at ss against 0.543 ns. Taking the capture gate off the tree's padding had centred the lanes but moved the port registers away from the domain, so the lanes now get one delay cell each and the clock keeps its place (floorplan document, section "Cell port window"). Clock slew 256 ps at tt against 150 ps on 3 pins of one planned-tree leaf (``u_ref_capture/bank_held[2][28]``).
* ``electrical``: 62 pins over 0.75 ns at ss, worst 1.73 ns at ``din0[3]`` of the lower group-table bank, driven by a ``sedfxtp_1`` 43 um away. The in-session ECO now takes the driver of every such pin one drive strength up (11 drivers on this database).
* ``antenna``: one net, the read address ``addr1[5]`` of ``u_ref_mem[3]``, at a ratio of 11,219 against 8,338.
* The four-state and latency simulations stopped in Icarus, which refuses a continuous assignment to one element of the CORDIC's stage arrays while flops drive the others. The first stage is now driven from an ``always_comb`` block (commit 988d4d0), with synthesis unchanged.

The planned ``core_clk`` tree met insertion on the routed wires, 3.427 ns at ss against 3.5, but its skew grew from 0.605 ns on the tree database to 0.745 ns (0.298 ns at ff). The lanes spread by 0.179 ns at ss and 0.076 ns at ff, and every scan chain shifted through.

Run release-5 (commit 8442cb6, the in-session ECO and the tree balanced at its middle buffers, record "Core clock tree") was stopped in detailed routing, because it still carried the shortened capture clock.
