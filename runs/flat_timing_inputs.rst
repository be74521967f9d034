Flat timing of the slice inputs
===============================

``make flat-timing`` times the top on the slice views and both netlists flat,
and compares the worst slack of the boundary items. On the build of commit
``d4c1124`` the slice inputs failed that comparison in every slow-corner mode:
the views were 60 ps more pessimistic than flat timing at the worst item, and
the check allows 20 ps. This run found the cause in flat timing, which missed
part of the slice's wire on every net that crosses a slice pin, and fixed it.
It also cut the scan inputs of the slice chains from the slices' ``scan_in``
pins in func and capture mode and added the proof of that exception to flat
timing. Every figure below is from that build at the slow corner in func
mode, unless a row says otherwise. No layout was rebuilt.

One net read node by node
-------------------------

The worst item runs from ``u_config.u_cfg_sample.u_loader.cfg_addr[0]``
through a chain of eight top buffers that drives ``cfg_addr[0]`` of all four
slices. The last one, ``load_slew10719``, drives the top net ``net10719`` to
``u_slice_3/cfg_addr[0]``. Inside the slice the pin's net runs through
31.22 ohm to one inner node and 41.01 ohm on to the input cell
``input4578`` (``sg13g2_dlygate4sd2_1``). The joined SPEF holds that wire in
full, resistors included, with the slice's port node as a junction of the
top net.

=================================  ==========  ===========  ==========
Capacitance on ``net10719`` (fF)   views       flat before  flat after
=================================  ==========  ===========  ==========
Top wire, extracted                112.78      112.78       112.78
Slice wire, grounded part          in the pin  2.64         2.64
Slice wire, coupling part          in the pin  dropped      3.50
Input cell ``A`` of ``input4578``  in the pin  1.38         1.38
Slice pin of the view              7.52        \-           \-
Antenna cell                       1.08        1.08         1.08
Total, ``report_net`` (rise)       121.38      117.88       121.38
=================================  ==========  ===========  ==========

The view's pin capacitance is the slice's whole wire (6.15 fF at the slow
corner) and the input cell's 1.38 fF. The flat session had the cell and the
grounded part of the wire, but its wire capacitance came to 115.42 fF against
the 118.92 fF of the joined net's SPEF. The missing 3.50 fF is exactly the
three coupling capacitors of the slice side (3.30 fF at the inner node and
0.20 fF at ``input4578/A``).

The timer reads SPEF without keeping coupling, so it grounds each coupling
capacitor at the node of the net it is reading. In the joined net those nodes
are named after the slice's inner net (``u_slice_3/cfg_addr[0]:10``) or a
slice cell's pin, which the netlist puts on that inner net, not on the top net
that names the joined net. The timer kept their grounded capacitors and
dropped their coupling ones. Every net that crosses a slice pin lost the
coupling capacitance of its slice side this way, 0.67 fF per slice input and
1.01 fF per slice output on average, and up to 7.2 fF. Flat timing was
therefore optimistic on every boundary net.

The shielding that the view's lumped pin leaves out is small. The 72 ohm in
front of 7.5 fF is a time constant of about 0.5 ps, and once the coupling was
counted the driver's pi model was the same in both sessions:

==========================  ======  ======  ======  ======
``load_slew10719/X``        C2      Rpi     C1      Ceff
==========================  ======  ======  ======  ======
Views                       13.0    348.0   108.3   100.3
Flat before                 12.7    341.0   105.2   97.9
Flat after                  13.1    348.2   108.3   100.3
==========================  ======  ======  ======  ======

Capacitances are in fF and Rpi in ohm. Each of the four buffers of the chain
that drives a slice pin saw 3.5 fF less flat than on the views
(``rebuffer1996`` 101.4 against 104.9 fF, ``rebuffer1995`` 106.5 against
110.0, ``rebuffer1998`` 12.3 against 15.8, ``load_slew10719`` 117.9 against
121.4). That put the pin 57 ps earlier flat, at 5.350 ns against 5.407 ns.
After the fix it is reached at 5.407 ns in both sessions, and the slack of
the item is 1.338 ns flat against 1.339 ns on the views.

The fix
-------

``scripts/join_spef.py`` now writes each coupling capacitor of a joined net's
slice side as a grounded capacitor at the node on that side, which is what
the timer does with every other coupling capacitor. The slice's other nets
keep theirs, because their nodes belong to the net being read. The join
reports the count, 14,052 capacitors on the 2,094 joined nets. The views
needed no change.

Before and after
----------------

Both columns come from ``make flat-timing`` on the same build, before and
after the fix. Each cell gives the flat and the hierarchical worst slack in
ns, and below it the range of the item differences in ps.

=======  ======  =====  =====================  =====================  =====================  =====================
Mode     Corner  Check  Inputs, before         Inputs, after          Outputs, before        Outputs, after
=======  ======  =====  =====================  =====================  =====================  =====================
func     slow    setup  1.398 / 1.339,         1.338 / 1.339,         0.134 / 0.133,         0.133 / 0.133,
                        -64 to +1 (**fails**)  -63 to +1              -49 to +2              -3 to +2
shift    slow    setup  34.948 / 34.889,       34.888 / 34.889,       33.684 / 33.683,       33.683 / 33.683,
                        -64 to +1 (**fails**)  -63 to +1              -49 to +2              -3 to +2
capture  slow    setup  1.398 / 1.339,         1.338 / 1.339,         0.134 / 0.133,         0.133 / 0.133,
                        -64 to +1 (**fails**)  -63 to +1              -49 to +2              -3 to +2
func     fast    hold   0.230 / 0.230,         0.230 / 0.230,         0.315 / 0.315,         0.315 / 0.315,
                        -22 to +14             -23 to +1              -1 to +12              -1 to 0
shift    fast    hold   0.230 / 0.230,         0.230 / 0.230,         0.315 / 0.315,         0.315 / 0.315,
                        -22 to +14             -23 to +1              -1 to +12              -1 to 0
capture  fast    hold   0.230 / 0.230,         0.230 / 0.230,         0.315 / 0.315,         0.315 / 0.315,
                        -22 to +14             -23 to +1              -1 to +12              -1 to 0
=======  ======  =====  =====================  =====================  =====================  =====================

The run ended with ``64 passed, 0 failed`` over the six sessions, against
three failures before. In the worst session the comparison now reads::

   flat_timing: slice inputs, setup, flat worst 1.338 ns, hierarchical worst 1.339 ns, 730 items matched,
     mean difference 0.001 ns, most optimistic 0.001 ns at u_crossbar.smp_data[158]$_DFF_PP0_/Q -> u_slice_1,
     most pessimistic -0.063 ns at rebuffer3402/X -> u_slice_0, 1 items differ by more than 0.010 ns
   flat_timing: pass  slice inputs, setup, hierarchical against flat worst (0.000 ns, margin 0.020 ns)

At the fast corner the fix took away the items on which the views were
optimistic, up to 14 ps on the inputs and 12 ps on the outputs before.

The outputs gained as much as the inputs: their worst item was 49 ps apart
before and is 3 ps apart now. The flat setup figures of the whole design did
not move (+0.066 ns in func and capture), and the worst path out of a slice
lost 1 ps flat.

One input item stays 63 ps apart, ``rebuffer3402/X -> u_slice_0``, which is
``ctl_arm`` into slice 0. It is not a difference in timing. The worst path
through that pin has 3.7355 ns of slack on the view and 3.7351 ns flat
(``report_checks -through u_slice_0/ctl_arm``, ending at
``u_slice_0/u_ring.segment[0]``). The flat item takes only the worst path of
each endpoint, and the worst path of that register enters the slice through
another pin, so the item falls to the next endpoint at 3.798 ns. The item
check allows 100 ps and passes.

Scan inputs in func and capture
-------------------------------

In func and capture mode the top timed ``scan_in[0]`` to ``scan_in[15]`` into
the slices' ``scan_in`` pins through the views' setup and hold arcs. On this
build the worst was ``scan_in[0]`` to ``u_slice_0/scan_in[0]`` at +0.298 ns
in sign-off's func report. ``scan_en`` is 0 in those modes, so the scan mux of
every slice register takes its functional input. Flat timing timed the same
ports too, to the scan data input ``SCD`` of the first register of each
chain, because the setup and hold checks of ``SCD`` in the cells' Liberty
carry no ``when`` condition on ``SCE``. Case analysis therefore cannot remove
them, in the view or flat.

``func.sdc`` and ``capture.sdc`` of the top now cut these paths, from the
sixteen ports to ``u_slice_*/scan_in*`` only. Sign-off reads the top with the
slices as macros, so both ends name a port and a macro pin. In the flat
session the same line names hierarchical pins, which the timer ignores with a
warning (``'u_slice_0/scan_in[3]' is not a valid endpoint``). The flat
proof below is therefore made with the exception in place but without effect.

The proof is a new item of ``scripts/flat_timing.tcl`` in func and capture.
It finds every timed path from the sixteen ports, setup and hold, and fails
if one ends at a slice register anywhere but an ``SCD`` pin whose ``SCE`` the
mode's case analysis holds at 0::

   flat_timing: scan inputs of the slice chains, 16 ports, 32 timed slice endpoints, 0 not a scan data input held off
   flat_timing: pass  scan inputs of the slice chains, func (0 slice endpoints reached other than a scan data input with its enable at 0)

To see it fail, the func session was run once with ``scan_en`` left free
(the case analysis on that port skipped, in a session outside the
repository). Each of the 32 endpoints then had an enable of X::

   flat_timing: scan inputs of the slice chains, 16 ports, 32 timed slice endpoints, 32 not a scan data input held off
   flat_timing:   scan_in[13] -> u_slice_3/g_unit[1].u_unit.first_value$_DFF_PN0_/SCD (enable X)
   flat_timing: FAIL  scan inputs of the slice chains, func (32 slice endpoints reached other than a scan data input with its enable at 0)
   10 passed, 1 failed

``scripts/handoff_sdc.tcl`` copies the exception with its comment into the
standalone SDC of both modes, as
``set_false_path -from [get_ports {{scan_in[0]} ... {scan_in[15]}}] -to [get_pins u_slice_*/scan_in*]``.
This was checked by running the script on the build into a folder outside
the hand-off views, which were not written again.

Sign-off
--------

``signoff run signoff/polecat_acq.toml --only slack --out
build/signoff_timing`` passed 66 of 66 items, setup +0.066 ns and hold
+0.116 ns as in the whole sign-off run of the build. Against that run's
reports, the only endpoints that left were the 16 setup and 16 hold
endpoints on ``u_slice_*/scan_in*`` in func and capture at each of the three
corners, and shift mode did not change. A second partial run, ``--only exceptions,sdc
--out build/signoff_exceptions``, passed 3 of 3 and 33 of 33 items. It counts
24 exceptions over 22,800 endpoints, against 22 over 22,768 in the whole run,
so each of the two new lines matches the slice scan inputs of its mode, and
it lists no new exception among those it could not prove.

Not checked
-----------

No whole sign-off run was made, and the views, the layouts and the hand-off
views were not written again. The top's own chains 16 to 19 are still timed
from their ports to the top registers in func and capture, where they meet
timing. Flat timing still reads without keeping coupling, so it does not
model crosstalk.
