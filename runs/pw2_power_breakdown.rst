.. ============================================================================
.. pw2_power_breakdown.rst : standard-cell power of release 1.2 (run PW2)
.. ============================================================================

============================================================
Run Record: PW2, Standard-Cell Power of Release 1.2
============================================================

1. Runs
=======

The hand-off layout of release 1.2 is the ECO of layout R8, signed off in run
W10S. It adds 1,805 clock gates that synthesis inferred from the registers'
load enables to the 131 gates of the RTL. Sign-off's power check read
54.95 mW for the workload run of the testbench (41,081 cycles of clk_core at
1.25 ns) at the typical corner. The SRAM macros take 37.41 mW of that, as an
estimate that rests on the macro power setting, and the standard cells take
the remaining 17.54 mW. The lines of the sign-off report are given below.

::

    pass  annotated  100 % (at least 95), of 422958 pins
    pass  total      54.95 mW on the run test=workload, mode func, corner TT
    note: activity comes from a run without cell delays, so glitch power is left out
    note: the power of fakeram7_64x256, fakeram_256x64, fakeram_256x128 is only what
          Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

The breakdown script stopped on W10S with ``cannot classify cell
clockgate$_1: a gate without a unit prefix``, because the inferred gates carry
no unit in their names. The script now places such a gate in the unit of the
registers behind it (section 6), and splits the clock tree at the gates
(commit a42ab89). The commands below were run with that script (run PW2). ``make power-breakdown`` had ``POWER_SIGNOFF`` pointed at the
sign-off folder of W10S, ``POWER_NETLIST`` at the ECO netlist of R8 and
``POWER_DIR`` at ``build/power12``. No layout or sign-off was run for this
record.

============================ ======================================================
Command                      Result
============================ ======================================================
``make power-breakdown``     POWER BREAKDOWN PASS, 17.545 mW in 229,267 cells, 14 s
``make check-power-cases``   six bad inputs failed with their own miss, and the two
                             mended copies passed
============================ ======================================================

Release 1.1 is taken from its breakdown of run W8S (run PW1), as the script of
that time wrote it. PW1 was not run again with the new script, because W8S's
inputs were not at hand.

2. Power by Kind
================

The gates took most of the registers' clock pins off the free clock, and the
register clock pins fell from 10.26 mW to 2.80 mW. The clock tree fell much
less, from 8.81 mW to 7.36 mW, because each gated net has a tree of its own.
The tree below the gates now draws 3.80 mW, more than the tree above them
(3.57 mW) and more than all the register clock pins. The gates themselves draw
0.83 mW. The sign-off clock group of W10S (8.519 mW) is the two trees, the
gates and their leakage (0.327 mW).

The kinds of 1.2 (W10S) are listed below beside those of 1.1 (PW1). Every row
but the leakage rows holds internal and switching power in mW. PW1 did not
split the clock tree at the gates. Its two tree rows are derived from its
JSON, the tree below being the tree share of the gated registers and the tree
above the rest of its 1,696 tree cells.

========================== ========= ========= ========= =========
Kind                       1.1 cells    1.1 mW 1.2 cells    1.2 mW
========================== ========= ========= ========= =========
Clock tree above the gates         -     6.970       273     3.567
Clock tree below the gates         -     1.836     2,794     3.796
Clock gates                      131     0.039     1,936     0.829
Register clock pins           17,723    10.256    17,723     2.805
Register data                            0.748               1.204
Combinational logic           96,006     5.033    84,903     4.842
Fill, decap and tap cells    132,812     0.000   121,638     0.000
Leakage, RVT                 179,524     0.011   164,654     0.011
Leakage, LVT                  38,642     0.021    38,488     0.022
Leakage, SLVT                 30,202     0.305    26,125     0.468
Total                        248,368    25.219   229,267    17.545
========================== ========= ========= ========= =========

3. Leakage
==========

Leakage rose from 0.336 mW (PW1) to 0.501 mW (W10S). Almost all of the rise is
in SLVT cells, which leak 0.163 mW more although there are 4,077 fewer of
them. In 1.2, 0.326 mW of leakage (65%) is in the 3,067 clock tree cells,
which are all SLVT buffers, and 0.316 mW of that is in the tree below the
gates. Sign-off computes power at the typical corner only, so these figures
are TT leakage and will be larger at the hot and fast corners, which were not
computed.

Leakage by threshold voltage is given below for both releases, in mW.

========= ========= ========= ========= ========= =========
Vt        1.1 cells    1.1 mW 1.2 cells    1.2 mW    Change
========= ========= ========= ========= ========= =========
RVT         179,524     0.011   164,654     0.011    +0.001
LVT          38,642     0.021    38,488     0.022    +0.002
SLVT         30,202     0.305    26,125     0.468    +0.163
Total       248,368     0.336   229,267     0.501    +0.166
========= ========= ========= ========= ========= =========

PW1's JSON holds leakage by threshold voltage and by unit, but not by kind or
by cell master, so the rise cannot be placed by kind or master against 1.1.
The leakage of 1.2 by kind is given below, in mW.

========================== ======= ===== ===== ===== ===== ======
Kind                         Cells   RVT   LVT  SLVT Total  Share
========================== ======= ===== ===== ===== ===== ======
Clock tree above the gates     273 0.000 0.000 0.010 0.010   2.0%
Clock tree below the gates   2,794 0.000 0.000 0.316 0.316  63.0%
Clock gates                  1,936 0.001 0.000 0.000 0.001   0.1%
Registers                   17,723 0.004 0.007 0.015 0.026   5.2%
Combinational logic         84,903 0.006 0.016 0.127 0.149  29.7%
Fill, decap and tap cells  121,638 0.000 0.000 0.000 0.000   0.0%
Total                      229,267 0.011 0.022 0.468 0.501 100.0%
========================== ======= ===== ===== ===== ===== ======

The masters of 1.2 with the most leakage are listed below. "Clock" counts the
cells of a master that are clock tree cells or gates. A BUFx24 SLVT is the
first buffer after 1,895 of the 1,936 gates, and these cells alone leak half
of the block's standard-cell leakage.

======================== ======= ===== ======= ===== =====
Master                     Cells Clock nW each    mW Share
======================== ======= ===== ======= ===== =====
``BUFx24_ASAP7_75t_SL``    1,897 1,897   132.9 0.252 50.3%
``BUFx12f_ASAP7_75t_SL``   1,092 1,082    66.5 0.073 14.5%
``AO32x1_ASAP7_75t_SL``    2,033     0     8.5 0.017  3.4%
``BUFx2_ASAP7_75t_SL``     1,042     0    11.6 0.012  2.4%
``SDFHx1_ASAP7_75t_SL``      360     0    28.6 0.010  2.1%
``AO221x1_ASAP7_75t_SL``     899     0     9.8 0.009  1.8%
``BUFx3_ASAP7_75t_SL``       377     0    17.9 0.007  1.3%
``SDFHx1_ASAP7_75t_L``     2,159     0     2.8 0.006  1.2%
``INVx2_ASAP7_75t_SL``       700     0     8.4 0.006  1.2%
======================== ======= ===== ======= ===== =====

The full list of 264 masters is in ``power_breakdown.json`` of the breakdown,
under ``leakage_by_master_mw``.

4. Clock Network by Unit
========================

The clock tree cells of 1.2 are listed below by master and side of the gates,
with internal and switching power and leakage in mW. The BUFx24 roots of the
gated nets draw 2.33 mW of the 3.80 mW below the gates.

======================== ===== ===== ======= ===== ===== =======
Master                   Above    mW Leakage Below    mW Leakage
======================== ===== ===== ======= ===== ===== =======
``BUFx12f_ASAP7_75t_SL``   216 2.956   0.009   866 1.333   0.063
``BUFx24_ASAP7_75t_SL``      2 0.027   0.000 1,895 2.326   0.252
``BUFx8_ASAP7_75t_SL``      32 0.383   0.001    20 0.128   0.001
``BUFx4f_ASAP7_75t_SL``     22 0.156   0.000    13 0.009   0.000
``BUFx16f_ASAP7_75t_SL``     1 0.045   0.000     0 0.000   0.000
Total                      273 3.567   0.010 2,794 3.796   0.316
======================== ===== ===== ======= ===== ===== =======

What the clock network of each unit still draws in 1.2 (W10S) is given below,
in mW without leakage, with the tree above and below the gates and the clock
pins of the free-running registers of 1.1 (PW1) beside it. The 1.1 tree split
is derived as in section 2, and its free-running clock pins are the unit's
register clock pins less those of its gated registers. "Free 1.2" counts the
free-running registers of 1.2.

=================== ========= ========= ============= ========= ========= ========= ======== =============
Unit                Above 1.1 Below 1.1 Free pins 1.1 Above 1.2 Below 1.2 Gates 1.2 Free 1.2 Free pins 1.2
=================== ========= ========= ============= ========= ========= ========= ======== =============
u_distance              0.455     0.689         0.551     0.250     0.683     0.056       41         0.040
u_heap                  0.003     1.133         0.000     0.000     1.386     0.151        0         0.000
u_staging               1.348     0.000         1.533     0.797     0.191     0.087      525         0.501
u_fetch                 0.548     0.000         0.618     0.233     0.497     0.092        8         0.008
u_nbr_list              1.130     0.000         1.325     0.481     0.401     0.115       90         0.083
u_ctrl                  1.386     0.000         1.678     0.638     0.170     0.104       70         0.068
u_visited               0.630     0.000         0.693     0.251     0.357     0.087       17         0.017
u_results               0.885     0.000         1.042     0.327     0.062     0.065        5         0.005
u_id_fifo               0.162     0.014         0.050     0.289     0.048     0.044        1         0.001
u_csr                   0.192     0.000         0.218     0.169     0.001     0.014       14         0.007
u_query                 0.229     0.000         0.277     0.102     0.000     0.013        7         0.007
reset synchronizers     0.002     0.000         0.003     0.031     0.000     0.000        4         0.003
Total                   6.970     1.836         7.987     3.567     3.796     0.829      782         0.739
=================== ========= ========= ============= ========= ========= ========= ======== =============

The heap draws the most below its gates (1.39 mW). All of its registers are
gated, and the tree below the RTL's heap gate feeds 324 inferred gates, each
with a net and a root buffer of its own. The staging unit keeps the most above
the gates (0.80 mW), since its 525 free-running registers, 512 of them
``u_staging.arrived``, draw 0.50 mW on their clock pins and take 0.51 mW of
the tree above. The 782 free-running registers of the block draw 0.74 mW on
their clock pins and take 1.12 mW of the tree above (``free_tree`` in the
JSON). The gated registers draw 2.07 mW on their clock pins at 12.3% of the
clock edges on average. The rest of the tree above, 2.44 mW, goes to the
1,524 gates and 10 macros that it drives. The other 412 gates hang below the
RTL's own gates of the heap (324) and the distance arrays (88).

5. Power by Unit
================

The standard-cell power of each unit is given below for both releases, in mW
with leakage and the clock tree shared out as in section 6.

=================== ====== ======
Unit                   1.1    1.2
=================== ====== ======
u_distance           4.739  3.896
u_heap               3.826  3.395
u_staging            3.648  2.821
u_fetch              2.062  1.878
u_nbr_list           2.707  1.549
u_ctrl               3.177  1.204
u_visited            1.529  1.056
u_results            2.054  0.646
u_id_fifo            0.531  0.642
u_csr                0.413  0.209
u_query              0.511  0.132
reset synchronizers  0.005  0.034
top and spares       0.001  0.001
unattributed         0.017  0.082
Total               25.219 17.545
=================== ====== ======

Every unit but u_id_fifo and the reset synchronizers fell. Those two gained
from the tree above the gates, which is now shared by 2,316 sinks (1,524
gates, 782 registers and 10 macros) against about 8,700 in 1.1, so each
free-running register and gate takes a larger share of it.

6. Method
=========

A clock gate that synthesis inferred (``clockgate$_N``) takes the unit to
which most of the registers behind it belong. The registers are counted
through the clock buffers and inverters below the gate and through any gate
further down, and a tie goes to the unit that comes first in the script's
unit list. The 131 gates of the RTL keep the unit of their name. All 1,805
inferred gates of W10S have registers of one unit only, so the majority rule
decided no gate. A gate with no register behind it, or a gate with neither a
unit prefix nor a synthesis name, stops the breakdown.

A clock tree cell is below the gates when a gate drives its input, directly
or through other tree cells, and above them otherwise. Each tree cell is
shared out over the units of the registers, gates and macros that it clocks,
by their count, as in PW1. A gate counts as one sink of the tree above it, so
the tree above a gate's registers goes to the gate's unit. Register clock
pins and data are split as in PW1.

The bad inputs of ``make check-power-cases`` gained a case of their own
(``tests/cases/power_bad_gate``), derived from the mended hand-made case. It
adds two inferred gates, one of which clocks only a buffer with no load, and
fails with ``cannot classify cell clockgate$_2: a clock gate with no register
behind it``. Its mended copy moves a register behind that gate and must pass,
with ``clockgate$_1`` (two u_ctrl registers and one u_heap register) placed
in u_ctrl and two tree cells below the gates. A copy with that gate renamed
fails with ``a gate without a unit prefix``. The placement check was seen to
fail once, with the expected unit changed to u_heap.

7. Not Run and Open
===================

* PW1 was not run again with the new script, so the 1.1 tree split in
  sections 2 and 4 is derived from its JSON. It counts as below the gates only
  the tree that the gated registers take, so it would miss any tree under a
  gate that clocks another gate.
* Leakage of 1.1 by kind and by master is not in PW1's JSON and was not
  derived from its netlist or instance table.
* All figures are at the typical corner of one workload run, from an activity
  without cell delays, so glitch power is left out.
* The clock-pin part of 7,904 registers (4,544 in PW1) is scaled from still
  registers of the same master at other clock rates, because the gates spread
  the registers over many clock rates. That split is less firm than one from
  references at the register's own rate. Register data rose from 0.75 mW to
  1.20 mW, and part of that may come from the split rather than the design.
* 2,703 logic cells (0.082 mW) reach no named cell within four levels and are
  unattributed, against 1,997 (0.017 mW) in PW1.
* ``make power-image`` was not run again for this record.
