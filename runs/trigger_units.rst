Trigger unit count of the slice
===============================

The slice was synthesized alone with ``TRIGGER_UNITS`` from 1 to 5, to see
which count brings it nearest the 28,000 cells of the plan. The slice's own
parameter was overridden at synthesis, in ``build/trigger_units/<count>``,
and the package was left at 4. The RTL was the committed slice, with the
flow SDC and the same synthesis settings as the build.

Counts
------

=============  ==========================  =========  =========  ===============  ===================
Trigger units  Logic without buffers/ties  All cells  Registers  Cell area (um2)   With memories (um2)
=============  ==========================  =========  =========  ===============  ===================
1              5,713                       5,877      1,042      96,091           294,045
2              6,687                       7,015      1,157      112,210          310,164
3              7,905                       8,308      1,272      128,779          326,733
4              8,927                       9,505      1,387      145,074          343,028
5              10,002                      10,657     1,502      161,982          359,936
=============  ==========================  =========  =========  ===============  ===================

"All cells" counts standard cells without the four ring memories, and logic
counts inverters. Each unit adds about 1,150 cells, 115 registers and
16,500 um2. The count at 4 is the netlist of the first placement.

Result
------

Five units, the largest count that the design allows, is nearest the plan
at 10,657 cells, still well under half of 28,000. With five units the slice
also has 394 north pins instead of 362, which widens its east column by
31 um.

The slice alone was also placed with five units, through the whole flow
with the parameter overridden at synthesis, to try the outline formula of
the record "Slice outline at 62 % utilization" on it:

==============================  =================  =================
Figure                          Four units         Five units
==============================  =================  =================
Outline (um)                    793.92 x 786.24    824.64 x 797.58
Placed utilization              62.0 %             61.8 %
Cells placed                    11,610             12,868
WNS / TNS (ns)                  -0.102 / -2.125    -0.105 / -2.124
Floorplan check                 38 passed          38 passed
==============================  =================  =================

The top with five units follows as a die of about 3,499 by 1,750 um
(6.1 mm2), within the 7 mm2 limit. It was not built, because the top takes
the count from the package.

Run it again with ``make trigger-units`` (``TRIGGER_SWEEP="4 5"`` picks
counts). Each count prints its cell counts and areas.
