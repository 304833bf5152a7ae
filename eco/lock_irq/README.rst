Lock interrupt ECO of release 1.2
=================================

Release 1.2 added the lock interrupt, ``IRQ_STATUS[2]`` and ``IRQ_ENABLE[2]`` (Spinette-MER interface, section "Registers"), as a functional ECO on the routed database of release 1.1. From release 1.3 the lock interrupt is part of the RTL, and the block is laid out from it, so the files here are not part of the build or of continuous integration. They run from a checkout of commit 862cada, the release commit of release 1.2, where ``make signoff`` builds release 1.1 in its base part and then makes this ECO on it in its ECO part (``make signoff-eco``), with the patches ``rtl.patch`` and ``tb.patch``, the sign-off configuration ``signoff/spinette_mer_lock_irq.toml`` (kept here as ``signoff.toml``) and the scripts ``eco.tcl``, ``route.tcl`` and ``scratch.tcl``.

``make eco-lock-irq`` reads ``base/6_final.odb``, adds two registers and nine gates beside the register file and the lock flags, routes only the nets whose pins change, with the few whose wires cross a new cell or block the route, and writes its own flow variant, ``lock_irq``, with ``6_1_fill.odb``, the flow's final database and report, and the GDS.

Logic
-----

The new registers follow the register file of the release's RTL patch:

* ``irq_status_next[2] = lock_set | (irq_status[2] & ~(IRQ_STATUS write & access_wdata[2]))``
* ``irq_enable_next[2] = IRQ_ENABLE write ? access_wdata[2] : irq_enable[2]``
* ``irq_level`` takes ``irq_status_next[2] & irq_enable_next[2]`` as a third term.
* Bit 2 of ``access_rdata`` takes ``irq_enable[2]`` on a read of word 4 and ``irq_status[2]`` on a read of word 5.

``lock_set`` is the RTL's flag for the loop update that completes the lock pair, and the new net carries that name. In the database it is formed from the lock registers' own inputs and outputs, ``D(delay_lock) & D(level_lock) & ~(delay_lock & level_lock)``, because both flags are written in the same update and arming clears both. The lock registers sit behind the datapath clock gate while the new registers are on the free-running branch. The gate's enable includes the loop engine's busy flag, so it is open in every update, and outside an update each flag's input equals its output, which keeps ``lock_set`` low.

The write strobes, the address decode and the data bit are taken from the logic that serves bits 0 and 1, so the patch decodes nothing again. The read term needs only address bits 4:0, because the gate that feeds ``access_rdata[2]`` already qualifies that input with the read request and the upper address bits. The script finds every tapped net from the named registers (the flops of ``irq_status[0]``, ``irq_enable[0]`` and ``[1]``, ``access_rdata[2]``, ``irq_level`` and the two lock flags) and stops if the structure around them is not the one below. The net names in the table are those of release 1.1's database.

=============================================== ========================================================== ===========================================
Net tapped                                      Role                                                       New load
=============================================== ========================================================== ===========================================
``u_track_loops/u_engine/_0317_``, ``_0318_``   input of the ``delay_lock`` and ``level_lock`` registers   ``lock_irq_set`` A, B                        
``delay_lock``, ``level_lock``                  lock flags                                                 ``lock_irq_locked`` A, B
``net7119``                                     ``access_wdata[2]``, copy of its buffer tree               ``lock_irq_clear`` A, ``lock_irq_enable_next`` A1
``u_ctrl_regs/_0074_``, ``_0078_``              address terms of the ``IRQ_STATUS`` write (bit 0's clear)  ``lock_irq_clear`` B, C
``u_ctrl_regs/_0075_``                          ``IRQ_ENABLE`` write (select of bit 0's next state)        ``lock_irq_enable_next`` S
``u_ctrl_regs/_0065_``, ``_0076_``              address bits 0 and 1 (selects of bit 1's read mux)         ``lock_irq_read_select`` S, ``lock_irq_read_bit`` A_N
``u_ctrl_regs/net5351``                         words 4 to 7 (page of bit 1's read)                        ``lock_irq_read_bit`` B
``u_ctrl_regs/_0507_``                          bit 2 of the read value, ahead of its buffers              ``lock_irq_read_value`` A, in place of the buffer
``u_ctrl_regs/_0000_``                          interrupt level, ahead of its buffers to ``irq_level``     ``lock_irq_level`` B1, in place of the buffer
``net5213``                                     core reset of ``IRQ_STATUS[0]``                            ``RESET_B`` of both registers
``scan_en_0_306``                               ``scan_en`` leaf of ``IRQ_STATUS[0]``                      ``SCE`` of both registers
``core_tree_free_level4_40_clk``                free-running ``core_clk`` leaf                             ``CLK`` of both registers
``u_ctrl_regs/irq_status[1]``                   chain 3, link to ``irq_enable[0]``                         ``SCD`` of ``irq_status[2]``
=============================================== ========================================================== ===========================================

Every new cell is named in ``u_ctrl_regs``. The registers are scan flops of the same kind as bits 0 and 1, with the asynchronous core reset.

======================================= ======================== =============================================================
Cell                                    Type                     Function
======================================= ======================== =============================================================
``irq_status[2]$_DFF_PN0_``             ``sdfrtp_1``             ``IRQ_STATUS[2]``
``irq_enable[2]$_DFF_PN0_``             ``sdfrtp_1``             ``IRQ_ENABLE[2]``
``lock_irq_locked``                     ``nand2_1``              ``~(delay_lock & level_lock)``
``lock_irq_set``                        ``and3_2``               ``lock_set``, driven to the interrupt registers
``lock_irq_clear``                      ``nand3_1``              low on a write of 1 to ``IRQ_STATUS[2]``
``lock_irq_status_next``                ``a21o_1``               ``irq_status_next[2]``, a set wins over the clear
``lock_irq_enable_next``                ``mux2_1``               ``irq_enable_next[2]``
``lock_irq_level``                      ``a21o_4``               joins bit 2 to the interrupt level, drives its buffers
``lock_irq_read_select``                ``mux2_1``               ``irq_enable[2]`` or ``irq_status[2]`` by address bit 0
``lock_irq_read_bit``                   ``and3b_1``              the selected bit on a read of word 4 or 5
``lock_irq_read_value``                 ``or2_4``                joins it to bit 2 of the read value, drives its buffers
======================================= ======================== =============================================================

Placement, clock and scan
-------------------------

Eight cells start at the centre of the four interrupt registers of bits 0 and 1, at about (2,210, 829) um. The lock detection (``lock_irq_locked`` and ``lock_irq_set``) starts between the two lock registers, at about (2,105, 860) um, because the inputs of those registers come from ``a21oi_1`` gates. With the set logic placed at the interrupt registers, those taps ran 120 um and reached 1.37 ns of slew at ss against the limit of 0.75 ns. Only ``lock_set`` crosses the 110 um between the groups, from a gate of size 2. The clear (``lock_irq_clear``) starts at bit 0's clear, at about (2,215, 836) um, because the two address terms of the ``IRQ_STATUS`` write come from a ``nor4_2`` and a ``nor2b_1`` close to the slew limit.

For each group the script removes the nearest fillers until they free four times the area of its cells, holds every other cell with the status ``LOCKED`` through ``detailed_placement``, and sets them ``PLACED`` again afterwards. No cell of release 1.1 moves. Every net that the ECO does not change keeps its wires during the route, so a new cell under a wire or via of another net on li1 or met1 would short its pins to it:

* The interrupt registers' group takes only fillers under no such wire. A trial that placed new cells under them still had 18 met1 violations after 16 router iterations, most of them shorts between new pins and held wires.
* The lock detection and the clear take the nearest fillers that no clock wire crosses. Held to sites under no wire at all, the clear landed 20 um from its address terms and took one to 0.793 ns (run eco-3), and the lock detection landed 57 um from the lock flags and took ``delay_lock``'s input to 0.779 ns (run eco-4).
* The script then takes the wires off every net whose li1 or met1 wires cross a new cell, and routes it with the changed nets. A clock net there stops the script, so that no clock wire is routed again.

Both registers hang on the nearest leaf of the free-running ``core_clk`` branch, ``core_tree_free_level4_40_clk``, which already clocks ``irq_enable[0]``, ``irq_enable[1]``, ``irq_status[0]`` and ``access_rdata[8]``. Release 1.1 has 0.590 ns of ``core_clk`` skew at ss against the limit of 0.6 ns, so the leaves within 45 um were measured on the sign-off parasitics before the choice (OpenSTA, one corner a session, latest arrival at each sink after the clock edge at the port).

=================================== ============= ======= ==================== ==================== ===============
Leaf                                Distance (um) Sinks   Latency at ss (ns)   Latency at ff (ns)   Slew at ss (ns)
=================================== ============= ======= ==================== ==================== ===============
``core_tree_free_level4_40_clk``    17            4       3.158                1.181                0.063
``core_tree_free_level4_43_clk``    25            4       3.155                1.179                0.061
``core_tree_free_level4_38_clk``    32            1       3.137                1.171                0.047
``core_tree_free_level4_39_clk``    37            2       3.145                1.175                0.053
``core_tree_free_level4_37_clk``    43            1       3.134                1.170                0.046
=================================== ============= ======= ==================== ==================== ===============

The distance is from the leaf buffer to ``irq_status[0]``. The ``core_clk`` sinks spread from 2.773 to 3.364 ns at ss (1.026 to 1.245 ns at ff), so every candidate lies in the middle of the spread, and two more register clock pins move a leaf by a few picoseconds. The nearest leaf therefore keeps the new registers' wires short without changing the clock's skew or insertion.

On the ECO's routed wires, extracted in OpenROAD with the kit's OpenRCX rules, the leaf has six sinks and arrives at 3.169 ns at ss (1.185 ns at ff) with 0.074 ns of slew, 14 ps later than on release 1.1's wires extracted the same way. The ``core_clk`` skew stays at 0.592 ns and the insertion at 3.361 ns at ss.

The pair joins scan chain 3 between ``irq_status[1]`` and ``irq_enable[0]``, the link that adds the least wire, as positions 34 and 35 (``irq_status[2]`` first). Chain 3 grows from 1,654 to 1,656 flops, and the script writes the variant's ``scan_chains.txt`` with the new order, so the scan shift simulation runs through every chain of the ECO's database.

Routing
-------

The script opens ``global_route -start_incremental`` before its first edit, with the flow's layers and adjustments, takes the wires off every net whose pins change and closes the incremental route. It writes the placed database, the global routes and the list of changed nets, and ``eco/lock_irq/route.tcl`` routes them in a session of its own:

1. It writes the placed design as DEF. A scratch session (``eco/lock_irq/scratch.tcl``) reads that DEF, turns every net but the ones to route into a special net whose shapes are its old wires, and reads the global routes of the nets to route.
2. ``detailed_route`` then routes only those nets. The held nets' shapes are fixed for the router, so it can neither move nor reroute a neighbour, the clock trunks and their non-default rules included.
3. A route that ends with a violation against a held net releases that net. It loses its wires and is routed with the others in the next round. Each round but the last stops the router after 12 iterations, and the fourth runs it to its end. A violation left after the fourth round stops the script.
4. With the fillers out of the scratch design and every cell locked, the session runs the antenna check and repair up to three times, and stops on a violation that remains.
5. The routing session copies the scratch session's wires of the routed nets into the placed database and compares them shape by shape. It adds any new diode in place of the fillers under it, checks antennas over the whole design, refills the gaps and runs ``global_connect``.

The scratch session reads DEF because the router crashed on special wires made from the database. The placement keeps held wires off the new cells' pins (section "Placement, clock and scan"), because the router could not move them out of the way.
