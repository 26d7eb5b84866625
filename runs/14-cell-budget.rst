14: cell budget of release 1.0
==============================

Release 2.0 begins from where the cells of release 1.0 are. The netlist is the synthesized one of
run 13 (release 1.0.1, commit 814481e, built from a clean checkout), whose RTL is that of release
1.0. Nothing was synthesized again: the two reports were made from that netlist, the first by unit
and the second by function inside lane 0.

.. code-block:: text

   python3 flow/cell_report.py build/precoder/synth.v --lef '.../asap7sc7p5t_28_*_1x_220121a.lef' \
     --lef '.../fake*.lef' --group 'lanes=lanes\[\d\]' --group 'channel wrappers=u_channel_\d_\d' ...
   python3 flow/cell_functions.py build/precoder/synth.v '' flow/unit_groups.txt --lef ...
   python3 flow/cell_functions.py build/precoder/synth.v 'lanes[0].u_lane.' flow/mac_lane_functions.txt --lef ...

``cell_functions.py`` names each register group by its rule file and gives a combinational cell to
the groups that its output reaches before the next register, in equal shares. The cell that drives
a register's D and takes back the register's own output is the register's hold multiplexer, and is
counted apart. Cells that reach no register (the pin selects in front of the macros, the top's
glue) are listed as the unit's outputs.

.. code-block:: text

   unit                        cells  registers   area_um2
   lanes (x4)                 110544      20213    14484.5
   u_svd                       13986       2683     1860.8
   u_sequencer                 10173       2881     1433.0
   factor wrappers (x16)        4010        960     2146.5
   u_reduce                     3963        635      504.2
   solve wrappers (x8)          2694        632     2212.0
   channel wrappers (x8)        2651        640     3225.6
   (top)                        1761          0      121.7
   u_rsqrt                      1475        193      179.7
   u_ingress                    1401        564      232.1
   u_packer                     1374        450      209.4
   beam wrappers (x4)           1337        324     2980.3
   u_mbist                       741        226      106.1
   u_beam_staging                587        148       77.3
   u_reset_sync                    9          5        1.6
   total                      156706      30554    29774.9

   group                           cells  registers   hold   area um2   share
   lanes                          111810      20213  11124    14573.3   71.3%
   svd2x2                          14010       2683   1376     1862.0    8.9%
   sequencer                       10393       2881   1865     1451.3    6.6%
   wrappers                         8290       2556   2052     1175.4    5.3%
   lane_reduce                      3987        635    189      505.4    2.5%
   (unit outputs)                   2650          0      0      194.8    1.7%

   # lanes[0].u_lane.: 27506 cells, 5054 registers, 3613.4 um2
   group                           cells  registers   hold   area um2   share
   complex_multiplier               6833        678      0      846.4   24.8%
   post_scaling                     4575        456    102      564.7   16.6%
   accumulators                     3032       1408   1408      551.7   11.0%
   accumulate_path                  2990        458    132      343.3   10.9%
   rounder_normalizer               2509        428     93      307.1    9.1%
   factor_ports                     1880        116      0      192.3    6.8%
   factor_column_copies             1442        418    372      212.3    5.2%

The first report's areas include the macros, which the plan's table takes out. The second counts
the 36 macros as cells of its total and the lanes' clock gates under the lanes. The plan's Cell
budget gives both tables and the changes that follow from them.

The register names inside each unit (``python3 flow/cell_functions.py ... 'u_svd.' -``) put the
largest groups of hold multiplexers in the lanes' accumulators (1,408 a lane), the sequencer's
m_table (1,024), the collars' read registers (46 or 64 a wrapper) and svd2x2's float variables (24
and 10 bits each, about 30 of them). Not done in this run: a placement, since the netlist and its
layout are those of run 13.
