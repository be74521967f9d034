Crossing constraints on the shadow registers
============================================

The register block keeps its shadow registers in ``reg_shadow`` instances,
whose flops are named after the instance and its output ``q`` (for example
``u_config.u_reg_block.g_channel[0].g_unit[1].u_levels.q[3]``). The crossing
constraints still named ``*.shadow_*``, which matched nothing, so the copy
into the sample domain was timed as an ordinary path from ``clk_reg`` to
``clk_sample``, with 0.05 ns between the nearest edges.

Fix
---

The held registers are now found by the output of each shadow instance:

* ``constraints/polecat_acq/crossings.sdc`` bounds
  ``*.u_reg_block.*.q*`` and ``*.cmd_bits*`` to one sample period and skips
  hold, as before;
* the qualified ``[[crossing]]`` of ``signoff/polecat_acq.toml`` lists
  ``u_config.u_reg_block.*.q*`` and ``u_config.u_reg_block.cmd_bits*``.

In the synthesized netlist the first pattern matches the 872 shadow flops
and nothing else in the register block:

=============================================  =====
Instance                                       Flops
=============================================  =====
``u_control``                                  9
``u_segments``                                 4
``u_record``                                   16
``u_source``                                   11
``g_channel[*].g_unit[*].u_levels``            256
``g_channel[*].g_unit[*].u_trigger``           64
``g_channel[*].g_unit[*].u_width``             512
=============================================  =====

Results
-------

Both runs used the same floorplan, scan order and RTL:

==============================  =================  =================
Figure                          Before             After
==============================  =================  =================
Top worst slack (ns)            -1.174             +0.227
Top TNS (ns)                    -774.9             0
Top failing ends                886                0
==============================  =================  =================

Before the fix, 874 of the failing ends were shadow copies into
``u_cfg_sample`` (``unit_cfg``, ``source`` and the raw record, segment and
control fields). Synthesis reads the same constraints, so its netlist also
changed a little (22,939 logic cells after, 23,025 before).

The early sign-off run now reads the SDC of every mode without an unmatched
name (33 of 33 items at the top). Before, it failed three items, one for
each mode, on ``*.shadow_*``. The ``[[crossing]]`` entries are judged only
by the crossings check of a whole run on the final netlist, so their names
were compared with the synthesized netlist instead.
