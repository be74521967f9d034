Flow bring-up on stand-in RTL
=============================

Before the RTL compiled, the flow was built against throw-away stand-ins with
the contract's ports: a slice of about 42,000 cells with four ring memories,
and a top with four slices and two segment-table memories. Their numbers
settled the structure of the flow, not the design.

What was decided
----------------

* The Metal5 straps of the slice grid lie midway between two rails. Laid over
  a rail, as first written, they kept the power grid generator from placing
  the rail's via stacks to TopMetal1, and it stopped with PDN-0179 on 18
  bands of rails. Straps midway between rails build without a warning on the
  rails. The memory grid then joins the memories' Metal4 pins and the
  grid checks report every shape of VDD and VSS connected.
* Scan flops are found by query and swapped in the scan stage. A flop stays
  off the chains when its name matches ``SCAN_EXCLUDE`` (``u_reset_dist.*``
  at the top) or when its ``D`` comes from a tie cell or from a register of
  another clock. This keeps every synchronizer first stage off, also those of
  the reset synchronizers, whose ``D`` is tied high. Constant registers that
  synthesis keeps for the register checks have a tied ``D`` as well, so they
  stay off too.
* The pins are placed one by one in bit order at even steps, since the pin
  placer packed each ordered group into a short stretch of its edge.
* The slice's timing views are written from the flow SDC with
  ``set_driving_cell`` turned off while it is read. A filtered copy of the
  SDC file does not work, because ``flow.sdc`` sources its siblings relative
  to its own folder.

Figures
-------

======================  ==================  =============  =========  ===============
Level                   Synthesized cells   Utilization    WNS (ns)   Flow time (s)
======================  ==================  =============  =========  ===============
acq_slice (stand-in)    42,502              62 % to 71 %   -0.104     17
polecat_acq (stand-in)  5,193               die 7.23 mm2   -0.442     not measured
======================  ==================  =============  =========  ===============

Scan and timing repair added nine points of utilization to the stand-in slice
(62 % at synthesis, 70.8 % placed). Flow time is synthesis to the slice's
timing views with four threads. The stand-in top came out at 7.23 mm2, over the 7 mm2 limit,
because the stand-in slice is larger than planned. The floorplan check
reported that, as it should.
