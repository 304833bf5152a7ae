Release-2
=========

Run release-2 ran ``make signoff SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record`` in a clean checkout of commit e341283 on eight threads. The flow took 70 minutes to the GDS (global routing 11 min, detailed routing with antenna rounds 39 min), the sign-off command 35 minutes, and the own checks and hand-off views about 25 minutes. Against run release-1 it carries three flow changes: the lane nets kept from timing repair, the scan enable tree built from legal clusters, and no metal fill, with a hold margin of 0.10 ns.

.. image:: route_release2.png
   :width: 600

What the changes gave:

================================= ====================== ======================
Figure                            release-1              release-2
================================= ====================== ======================
Lane spread at ss                 1.16 ns                0.248 ns
Worst lane hold at ss             met                    -0.101 ns (7 lanes)
Slew, worst pin at ss             2.705 ns (scan_en)     2.946 ns (scan_mode)
Pins over the slew limit at ss    2,061                  1,193
DRC and LVS                       fill missing in GDS    clean
Port registers from the mean      0.544 ns               0.385 ns
Setup, worst at ss                +0.152 ns              -0.012 ns (1 endpoint)
Hold, worst at ff                 -0.017 ns              +0.029 ns
core_clk insertion / skew at ss   6.14 / 1.10 ns         6.04 / 0.94 ns
Supply pins on no net             0                      36
Antenna nets                      0                      1
Placed cells                      55,015                 55,175
================================= ====================== ======================

The lane fix was a wrong diagnosis. The delay cell that repair put on seven lanes in run release-1 was not an artefact of mixed corners: at ss the capture clock reaches the flops 2.28 ns after the pin, more than the 2.0 ns that each lane holds after the edge, so a lane with only its pin buffer misses hold by up to 0.101 ns. The lanes now agree within 0.248 ns, so the next step is one equal delay on every lane, or a capture clock that reaches the flops earlier, rather than keeping repair off them.

The same change marked the nine lane buffers do-not-touch, and ``global_connect`` passed them by, so 36 supply pins are on no net (``grid``) and the IR-drop check stops:

.. code-block:: text

    fail pins: 36 supply pins are on no net of their kind (global_connect ties cells that were added late): wire8525/VGND, ...
    error run: the current of wire8525, wire8528, wire8531 and 6 more cannot be counted, since their supply pins are on no supply net

With the scan enable's tree fixed, the worst slew is now on the ``scan_mode`` selects of the reset synchronizers, which the flow also leaves unbuffered because the constraints hold ``scan_mode`` constant. The SRAM read-data pins still drive more than their 27.56 fF. One net in the cell port is 4% over its antenna ratio.

The RTL comparison listed the CORDIC's renamed registers under ``[[retimed]]``; the registers of the carry-save trees that they feed then lost their partners as well (156 of 7,288 registers), so that entry does not settle the check.

Own checks: the six chains shift through (4 x 1,654, 592 and 102 flops), the four-state simulation and the 8-cycle latency pass, idle power is 7.76% of full load (4.05 against 52.24 mW of standard-cell power at tt, every pin on a net annotated), and the starting utilization is 44.54% at an aspect of 1.300 (45.73% placed, 46.55% routed). The lane and clock-tree checks fail with the figures above.
