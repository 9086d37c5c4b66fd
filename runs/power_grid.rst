================
Power grid pitch
================

The block's supply pins are the M9 straps, and the static drop may reach 3%
of 0.70 V on each rail (21 mV). The report stage estimates it on the placed
design: power at the slow corner under default activity, each SRAM at its
Liberty power plus the 1.5 mW that sign-off adds, the supplies fed along the
M9 straps, and M8 and M9 at the extraction rules' resistance (the platform
gives them none). At one lane the design draws 51 mW this way, 73 mA over a
core of 36,000 um2, or 2 uA per um2.

Spread evenly, that current drops little in any one layer. A 0.544 um M7 strap
(0.74 ohm per um) that collects a 21.6 um wide strip and is fed by M8 every
10.8 um loses i R L^2 / 8 = 44 uA/um x 0.74 ohm/um x (10.8 um)^2 / 8 = 0.5 mV.
The drop comes from the SRAM channels instead, where each macro's input and
capture registers crowd into 14 um, and from the rows' ends at the macro
edges. With M7 at 21.6 um, every second channel held no VDD strap on M7, and
its rows were fed only through M6 from straps over the neighbouring macros.
The worst VDD pin sat at the right end of a row in the channel between grid
banks 2 and 3, 24 mV below the supply::

    Instance,Terminal,Layer,X location,Y location,Voltage
    u_ray_interp._09749_,VDD,M1,79.1910,22.9500,0.675482

=================================================== ========== ==========
Grid, width at pitch in um, one lane                VDD drop   VSS drop
=================================================== ========== ==========
M5 0.12 at 5.4, M6 0.288 at 10.8, M7 0.544 at 21.6  3.50%      1.66%
the same with M5 at 2.7                             2.77%      not run
the same with M6 at 5.4                             2.86%      1.46%
the same with M7 at 10.8                            2.71%      1.38%
=================================================== ========== ==========

M8 and M9 are 1.6 um straps at 10.8 um in every case; they carry power only,
so their pitch costs no signal track. A denser M7 puts both nets in every
channel, and costs less than a denser M5 or M6, which carry more signal
wires at this size. The grid is now M5 at 5.4 um, M6 at 10.8 um and M7, M8
and M9 at 10.8 um. At two lanes the same grid gave 1.75% and 1.64%.

After the RTL changes of the same day, the placed design at one lane reads
1.97% on VDD and 0.80% on VSS. The figures rest on default activity and the
SRAMs' typical-only view, so they are estimates. Sign-off measures the drop at
the typical corner under the workload's activity.
