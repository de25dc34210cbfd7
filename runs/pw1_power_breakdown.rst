.. ============================================================================
.. pw1_power_breakdown.rst : standard-cell power of release 1.1
.. ============================================================================

==========================================================
Run Record: Standard-Cell Power of the Release 1.1 Layout
==========================================================

1. Runs
=======

The hand-off layout of release 1.1 is the ECO of layout R7, signed off in run
W8S. Its power check read 62.68 mW for the workload run of the testbench
(``wide/workload``, 41,369 cycles of clk_core at 1.25 ns), at the typical
corner, with every pin annotated. The SRAM macros take 37.46 mW of that, and
the sign-off marks the figure as an estimate because it rests on the macro
power setting. The standard cells take the remaining 25.22 mW, and this record
breaks them down. The lines of the sign-off report are given below.

::

    pass  annotated  100 % (at least 95), of 475391 pins
    pass  total      62.68 mW on the run test=workload, mode func, corner TT
    note: activity comes from a run without cell delays, so glitch power is left out
    note: the power of fakeram7_64x256, fakeram_256x64, fakeram_256x128 is only what
          Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

The breakdown reads the report, the instance power table and the activity of
W8S, together with the ECO netlist of R7. The commands below were run in the
development checkout on those files, with the target variables pointed at them.
No layout or sign-off was run for this record.

====================================== ==========================================================
Command                                Result
====================================== ==========================================================
``make power-breakdown``               POWER BREAKDOWN PASS, 25.219 mW in 248,368 cells, 14 s
``make power-image``                   9,023 gated and 8,604 free-running registers, 96 tied
``make check-power-cases``             the bad case and three bad copies failed with their own
                                       miss, and the mended copy passed
====================================== ==========================================================

2. Power by Kind
================

The clock network takes three quarters of the standard-cell power. The clock
tree draws 8.81 mW and the clock pins of the registers 10.26 mW, while the
registers spend only 0.75 mW on their data and the combinational logic
5.03 mW. Leakage is 0.34 mW at the typical corner, and nine tenths of it is in
SLVT cells. The sign-off groups agree with the table, since its clock group
(8.954 mW) is the clock tree and the clock gates, and its sequential group
(11.035 mW) is the registers, each with their leakage.

The kinds are listed below. Every row but the leakage rows holds internal and
switching power.

================================ ======= ====== ======
Kind                               Cells     mW  Share
================================ ======= ====== ======
Clock tree buffers and inverters   1,696  8.807  34.9%
Clock gates                          131  0.039   0.2%
Register clock pins               17,723 10.256  40.7%
Register data                             0.748   3.0%
Combinational logic               96,006  5.033  20.0%
Fill, decap and tap cells        132,812  0.000   0.0%
Leakage, RVT                     179,524  0.011   0.0%
Leakage, LVT                      38,642  0.021   0.1%
Leakage, SLVT                     30,202  0.305   1.2%
Total                            248,368 25.219 100.0%
================================ ======= ====== ======

The clock part of a register is taken from registers of the same master and
clock rate whose D and Q never toggle in the run (4,168 of them). Among the
1,881 still SDFHx1 RVT registers on the full clock, the power lies between
0.966 and 0.984 uW (0.61 fJ per clock transition), and the 458 of them whose
scan input toggles draw the same mean as the others, so the reference is
tight.

3. Power by Unit
================

The power of each unit is given below, with the clock tree shared out over the
units of the registers, gates and macros that each tree cell clocks. Leakage
is included in the total.

=================== ========== ========== ========= ====== ====== ======
Unit                Clock tree Reg. clock Reg. data  Logic  Total  Share
=================== ========== ========== ========= ====== ====== ======
u_distance               1.144      1.402     0.458  1.703  4.739  18.8%
u_heap                   1.137      1.410     0.025  1.073  3.826  15.2%
u_staging                1.348      1.533     0.006  0.755  3.648  14.5%
u_ctrl                   1.386      1.678     0.010  0.089  3.177  12.6%
u_nbr_list               1.130      1.325     0.010  0.237  2.707  10.7%
u_fetch                  0.548      0.618     0.101  0.791  2.062   8.2%
u_results                0.885      1.042     0.007  0.107  2.054   8.1%
u_visited                0.630      0.693     0.031  0.169  1.529   6.1%
u_id_fifo                0.176      0.057     0.100  0.093  0.531   2.1%
u_query                  0.229      0.277     0.000  0.002  0.511   2.0%
u_csr                    0.192      0.218     0.000  0.001  0.413   1.6%
reset synchronizers      0.002      0.003     0.000  0.000  0.005   0.0%
top and spares           0.000      0.000     0.000  0.000  0.001   0.0%
unattributed             0.000      0.000     0.000  0.012  0.017   0.1%
=================== ========== ========== ========= ====== ====== ======

Only the distance arrays, the heap, the staging unit and the fetch unit spend
a fair share on logic. In the controller, the list unit, the result list, the
query buffer and the registers, almost all the power is clock (u_ctrl 3.06 of
3.18 mW). The clock gates draw 0.04 mW, almost all in the 128 entry gates of
u_id_fifo.

4. Registers That Hold Their Value
==================================

Of the 17,723 registers, 9,023 are behind the 131 clock gates of the RTL and
8,604 see every edge of their clock. The 96 spare flops have a tied clock.
Of the free-running registers, 8,059 change Q in under 10% of the cycles of
the workload run and 5,918 in under 1%. Their clock pins draw 7.45 mW, and
their share of the clock tree comes to 6.38 mW, so 13.8 mW (55% of the
standard-cell power) is spent on clocking registers that hold their value in
nine cycles of ten or more. The free-running registers are listed below by
unit.

=================== ============ ======= ========== ========== ======
Unit                Free-running Q < 10% Clock pins Clock tree Q < 1%
=================== ============ ======= ========== ========== ======
u_ctrl                     1,740   1,716      1.651      1.364  1,665
u_staging                  1,629   1,605      1.509      1.324    542
u_nbr_list                 1,412   1,388      1.300      1.110  1,103
u_results                  1,098   1,084      1.027      0.873  1,064
u_visited                    718     623      0.599      0.541    452
u_fetch                      646     363      0.340      0.312     79
u_distance                   581     516      0.487      0.404    256
u_csr                        443     443      0.218      0.192    443
u_query                      283     283      0.277      0.227    283
u_id_fifo                     50      34      0.034      0.029     27
reset synchronizers            4       4      0.003      0.002      4
Total                      8,604   8,059      7.445      6.378  5,918
=================== ============ ======= ========== ========== ======

The clock power columns (mW) count only the registers under 10%. The largest
groups of such registers are listed below. A group is a register name without
its bit index and synthesis suffix, and its toggle rate is the mean over its
bits of Q changes per cycle.

============================= ===== ====== ========== ==========
Group                          Bits Toggle Clock pins Clock tree
============================= ===== ====== ========== ==========
``u_staging.buffer_data``     1,024  2.68%      0.958      0.850
``u_results.entry_key``         896  0.09%      0.845      0.723
``u_ctrl.ring_id``              768  0.01%      0.731      0.593
``u_staging.arrived``           512  0.17%      0.487      0.418
``u_nbr_list.hold_data``        512  0.40%      0.476      0.408
``u_query.beat_data``           256  0.01%      0.252      0.205
``u_ctrl.list_base``            256  0.00%      0.251      0.204
``u_visited.pending_word``      252  0.27%      0.245      0.232
``u_nbr_list.beat_data``        256  1.17%      0.244      0.201
``u_distance.entry_id``         256  0.56%      0.244      0.199
``u_nbr_list.word_data``        256  1.15%      0.238      0.204
``u_fetch.skid_data``           256  1.75%      0.236      0.225
============================= ===== ====== ========== ==========

The registers that are already gated are listed below, with their mean clock
rate as a share of the full clock. The heap and the distance arrays are
clocked on 47.2% of the edges, close to the one update in two cycles of the
heap, and the entries of u_id_fifo on 0.2%. No gated register ran at the full
rate.

========== ===== ========= ========== ========== ==========
Unit       Gates Registers Clock rate Clock pins Clock tree
========== ===== ========= ========== ========== ==========
u_heap         1     2,963      47.2%      1.410      1.133
u_distance     2     1,836      47.2%      0.851      0.689
u_id_fifo    128     4,224       0.2%      0.008      0.014
Total        131     9,023      25.2%      2.269      1.836
========== ===== ========= ========== ========== ==========

The placement picture below shows the gated registers filled and the
free-running ones faded, in the colors of their units, with the clock gates
framed in black. The free-running registers fill the middle of the block,
around the staging SRAMs and below the top row of macros.

.. figure:: ../doc/images/gse_gated_release11.png

   Registers of the release 1.1 layout by unit and clock gating (run W8S)

5. Method
=========

The breakdown is made by ``scripts/power_breakdown.py``. It takes every cell
of the netlist with its row of the instance table, and fails when a cell is
missing from either, when a master is not a cell of the kit, or when the table
does not add up to the internal, switching and leakage figures of the report
and to the total less the macros. Registers, clock gates, macros and named
logic cells take the unit of their name prefix. An unnamed logic cell takes
the unit that is most frequent among the named cells first reached from it,
through the drivers of its inputs and the sinks of its outputs, over at most
four levels of other unnamed cells. A clock tree cell is shared out by the
count of clocked cells below it, and so is its power for the register tables.
A register is free-running when no clock gate lies between it and the clock
port, and its toggle rate per cycle is its Q transitions per second over the
frequency of that port.

6. Weaknesses and Open Points
=============================

The figures describe one workload run at the typical corner. A register that
holds its value there may toggle more in other workloads, although most of
the groups above hold addresses, configuration and staged data. The activity
comes from a simulation without cell delays, so glitch power is left out and
the logic figure is low.

The clock tree share of a register is an equal share of every tree cell above
it, not a share by pin or wire capacitance. It is also an upper bound on what
a new gate can recover, because the tree above the gate keeps running and the
gate and its enable logic draw power of their own. The clock-pin figure is the
firmer one.

The register split assumes that a toggling register draws on its clock pin
what a still register of the same master and rate draws. Masters without a
still register were split from registers that toggle on under 0.1% of their
clock transitions (the four SDFHx4 RVT registers and the four flops of the
reset synchronizers), or from the RVT cell (the three SDFHx3 LVT registers).

With four levels, 1,997 logic cells (0.017 mW) reach no named cell and are
unattributed. A run with six levels left 162 of them and moved no unit by more
than 0.011 mW.

The picture has no bad input of its own and was checked by eye, and its
counts agree with the breakdown. The breakdown was not run on the frozen
layout R7 or on the metal fixes.
