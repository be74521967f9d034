Slice timing views
==================

The top is signed off with the slice's Liberty views, and both the views and
the top's constraints carry the long-life grade. This run measured how the
timer treats a view's arcs under the grade's derates, whether any top-level
path is derated twice, and how far the top timed on the views stands from
both levels timed flat.

What the timer does
-------------------

A small test in ``sta`` timed a cell with one setup check, one hold check
and one clock-to-output arc of 2.0 ns. ``set_timing_derate -late
-cell_delay 1.2`` and ``-early -cell_delay 0.8`` changed the output arc to
2.4 and 1.6 ns and left the checks untouched. The same derate of 1.0 on the
library cell restored the arc. ``-cell_check`` scaled the setup check by the
late factor (1.0 to 1.2 ns) and the hold check by the early factor (0.5 to
0.4 ns), which makes hold less pessimistic.

The slice view was then written twice in one session, once with the grade's
derates and once with all four set to 1.0. The clock-to-output arcs of the
two views were equal in all 630 groups at the slow and fast corners, so
``write_timing_model`` writes them underated whatever the session sets. The
checks differed: the setup check of ``smp_valid`` at zero transitions was
0.263 ns with the grade and 0.144 ns without, which is the late data delay
plus the setup time less the early clock latency. The hold, pulse-width and
minimum-period checks changed in the same way.

So the views written so far already applied the grade once: in the checks
from the view, and on the clock-to-output arcs from the top's own derate.
No arc was derated twice, and the top needs no derate of its own on the
slice's library cell. Both other conventions were timed against flat timing
in func mode, and each hides a loss of slack:

===================================================  =============  ============  ==============  =============
Convention                                           Inputs, setup  Inputs, hold  Outputs, setup  Outputs, hold
===================================================  =============  ============  ==============  =============
Views with the grade, top derate as for any cell     -3 ps          +2 ps         -14 ps          0 ps
Views with the grade, top derate 1.0 on the slice    -3 ps          +2 ps         +156 ps         +36 ps
Views without derates, top derate as for any cell    +123 ps        +57 ps        -14 ps          0 ps
===================================================  =============  ============  ==============  =============

Each figure is the worst hierarchical slack less the worst flat slack, on the
rebuilt top with the final views and wires, setup at the slow corner and
hold at the fast corner. Inputs are the paths from top registers into the
slice inputs, outputs the paths from the slices to top registers. A positive
figure is slack that the views show and the flat netlist does not have.

What was wrong
--------------

Three faults stood between the views and flat timing, none of them in the
derates.

The flat setup named each net that crosses a slice pin after the side that
drives it. For the slice outputs that was the slice's inner net, and the
timer keeps a net's wires under the highest net above the driver, so the
wires of all 1,280 slice output nets went unused
(``report_parasitic_annotation`` listed 1,280 unannotated drivers, and none
after the fix). Flat timing was therefore optimistic on every path out of a
slice, by 0.074 ns on the worst north boundary path at the slow corner.

The views extracted the slice in their own session, after the platform's
wire settings had set the via resistance to 2 ohm, a tenth of the kit's
value, which sign-off uses. They now read the DEF's extraction with the
kit's values.

Sign-off scales the extracted capacitance by 1.12 at the slow corner and
0.88 at the fast one (``*C_UNIT`` in its SPEF files). The views and flat
timing used the nominal extraction at every corner. ``WIRE_CAP_SCALE`` in
``flow/settings.mk`` now gives the same scale to the views, to flat timing
and to the hand-off SPEF files.

The slice layout did not change. Its extraction was identical before and
after, and the slice's own sign-off slack was +0.378 ns setup and +0.124 ns
hold, as before.

Before and after
----------------

The top's sign-off figures are from ``signoff run signoff/polecat_acq.toml
--only slack``, with output folders ``build/signoff_slack_before``,
``build/signoff_slack_nominal_views`` and ``build/signoff_slack_views``
in the order of the columns. Flat figures are from ``make flat-timing``.

=============================================  ==========  ===============  ==============
Figure                                         Views as    Views on kit     Final views,
                                               built       vias, old top    top rebuilt
=============================================  ==========  ===============  ==============
Top setup, slow, func and capture (ns)         +0.168      +0.168           +0.128
Top hold, fast, every mode (ns)                +0.114      +0.114           +0.109
Slice ``min_period`` at its clock pin, slow    +0.403      +0.498           +0.376
Flat setup WNS, slow, func (ns)                +0.305      +0.305           +0.164
Flat hold WNS, fast, func (ns)                 +0.105      +0.105           +0.109
Flat north boundary setup, slow (ns)           +0.748      +0.674           +0.272
=============================================  ==========  ===============  ==============

The first column's flat figures are from the first flat run, with the
unannotated slice outputs and nominal wires. The second column has the
annotation fixed and the views on the kit's via resistance, still with
nominal wires, on the old top. The last column is the top that the flow
built with the final views, timed on corner-scaled wires. Its worst paths
moved: sign-off's worst setup is now the readout path from ``rd_ready`` to
``u_readout.u_output.rd_data[30]``, and its worst hold ends at
``u_readout.u_reorder.buffer[334]``. The old top's worst paths lay wholly
inside the top, so the new views alone left its sign-off figures unchanged.

Hierarchical against flat
-------------------------

``make flat-timing`` ran both sessions at each corner and mode on the rebuilt
top:

=======  ======  =====  ==================  ===========  ==================  ===========
Mode     Corner  Check  Inputs, worst       Inputs,      Outputs, worst      Outputs,
                        flat / hier (ns)    items (ps)   flat / hier (ns)    items (ps)
=======  ======  =====  ==================  ===========  ==================  ===========
func     slow    setup  1.062 / 1.059       -79 to +1    0.272 / 0.258       -23 to +4
shift    slow    setup  34.612 / 34.609     -79 to +1    33.822 / 33.808     -23 to +3
capture  slow    setup  1.062 / 1.059       -79 to +1    0.272 / 0.258       -23 to +4
func     fast    hold   0.255 / 0.257       -2 to +18    0.247 / 0.247       -2 to +5
shift    fast    hold   0.255 / 0.257       -2 to +18    0.247 / 0.247       -2 to +5
capture  fast    hold   0.255 / 0.257       -2 to +18    0.247 / 0.247       -2 to +5
=======  ======  =====  ==================  ===========  ==================  ===========

The worst slack of each set agreed within 3 ps on the inputs and 14 ps on the
outputs, the hierarchical side the lower, and no item was optimistic on the
views by more than 18 ps. 727 to 777 inputs and all 1,190 top registers fed
by the slices were matched; up to 53 inputs were found in one view only,
where the worst path of an internal endpoint entered through another pin.
The run ended with ``60 passed, 0 failed``::

   flat_timing: top registers fed by the slices, setup, flat worst 0.272 ns, hierarchical worst 0.258 ns, 1190 items matched, mean difference -0.001 ns, ...
   flat_timing: pass  top registers fed by the slices, setup, hierarchical against flat worst (-0.014 ns, margin 0.020 ns)
   flat_timing: pass  top registers fed by the slices, setup, hierarchical against flat at each item (from -0.023 to 0.004 ns over 1190 items, margin 0.100 ns)

The 14 ps on the outputs lies in the clock-to-output arc of the view
(1.679 ns against 1.668 ns flat, from ``u_slice_3/clk_sample`` to
``tu_last_pos[5]``) and the 3 ps in the transition that arc gives the next
top buffer. The flat run's own worst setup, +0.164 ns, is not the hierarchical
+0.129 ns, because ``rd_ready``'s input budget counts from the mean clock
arrival over every register, and the flat netlist counts the slice registers
too.

Failing case
------------

With the slow view replaced by one written without derates, on the top
before the rebuild, the comparison failed::

   flat_timing: slice inputs, setup, flat worst 1.567 ns, hierarchical worst 1.698 ns, 726 items matched, ...
   flat_timing: FAIL  slice inputs, setup, hierarchical against flat worst (0.132 ns, margin 0.010 ns)
   flat_timing: FAIL  slice inputs, setup, hierarchical against flat at each item (largest 0.197 ns over 726 items, margin 0.050 ns)
   8 passed, 2 failed

The margins were 10 and 50 ps then. They are 20 and 100 ps now, because the
corner-scaled wires put the worst outputs 14 ps and one input 79 ps apart;
both of those are pessimistic, on the view's side.

Not checked
-----------

No whole sign-off run was made. The rebuilt top passed the slack check of
sign-off only. An intermediate rebuild of the top, with views on the kit's
via resistance but nominal wires, missed setup by 0.109 ns in the flow's own
report on ``u_slice_2/scan_en``: the view's setup check on ``scan_en`` grew
by 33 ps, and the flow times that pin for a whole period because
``flow.sdc`` leaves it free. Sign-off holds ``scan_en`` constant in every
mode, and the final rebuild met it (+0.168 ns in the flow's report), but the
margin on that flow-only path is small. The typical corner's view was
written and not compared with flat timing. ``write_timing_model`` leaves out
exceptions with ``-through`` or ``-to``, so the ring read's multicycle path
is timed as one cycle inside the view's minimum-period check.
