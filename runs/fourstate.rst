Four-state reset check
======================

Both levels' RTL is simulated in four states from an unknown start, so that
every flop begins as X. The resets are asserted from time 0 with the clocks
running for 100 ns (five ``clk_reg`` cycles) and released between clock
edges, ``rst_reg_n`` first. Every input is held at a known idle value. From
the release on, the testbenches check at each falling clock edge that the
outputs are known. The kit's own models of the clock gate cell and of the
memory are used, and the memory's contents start unknown.

You run the check with ``make fourstate``. It prints each result as it goes
and ends with a line such as ``43 passed, 0 failed``. A run that stops early
or exits with an assertion error counts as one more failure. Logs are kept
in ``build/fourstate``.

Testbenches
-----------

The slice testbench (``tests/fourstate/acq_slice_fourstate_tb.sv``) sends the
configuration words for ratio 1 and a rising-edge unit, arms segment 0,
streams low samples, a step and a ramp, freezes the ring eight words on and
waits for ``ring_stopped``. It then reads eight written words, reads one
word that was never written, arms again and halts.

The top testbench (``tests/fourstate/polecat_acq_fourstate_tb.sv``) waits for
the reload after reset, reads ID, writes CONTROL (four channels), RECORD
(pretrigger 2, posttrigger 6), SEGMENTS, SOURCE and a rising edge for
channel 0 unit 0, and gives APPLY and then ARM. A step on converter 0 makes
one trigger, and the readout of 37 beats follows with ``rd_ready`` low one
clock in four. The run lasts about 490 sample clocks.

Checks
------

=========================  ==================================================================
Level                      Known from the reset release on
=========================  ==================================================================
Slice                      every output: ``tu_valid``, ``tu_hits``, ``tu_first_*``,
                           ``tu_second_*``, ``tu_last_*``, ``ring_armed``, ``ring_addr``,
                           ``ring_count``, ``ring_wrapped``, ``ring_stopped``, ``scan_out``,
                           and ``rdo_data`` up to the read of the unwritten word
Top                        ``trig_valid``, ``trig_position``, ``trig_timestamp``,
                           ``rd_valid``, ``rd_last``, ``reg_ack``, ``scan_out``,
                           ``rd_data`` while ``rd_valid``, ``reg_rdata`` while ``reg_ack``
Both                       every memory's enable at each clock edge, and its address and
                           direction when enabled; every clock gate's enable at each edge
=========================  ==================================================================

The memory and clock gate checks are bound into the kit cells. They are
needed because the kit's memory model takes an unknown enable for no access
and would hide it. A check that was never exercised (for example
``rd_data`` without a readout) fails.

Further checks show that the run did what it should: the outputs are
unknown before the first clock edge, the ring stops after a freeze and after
a halt, written words read back known, and the unwritten word reads unknown
on ``rdo_data`` while every control output stays known. At the top, ID reads
0x50430105, APPLY and ARM are taken, one trigger arrives, 37 beats end with
one ``rd_last``, and the state returns to idle with one segment completed.

Result
------

============  =======  =======  ========
Level         Passed   Failed   Run time
============  =======  =======  ========
acq_slice     23       0        1 s
polecat_acq   20       0        1 s
============  =======  =======  ========

No output, memory control or clock gate enable of the current RTL is
unknown after reset.

Failing cases
-------------

Two damaged copies of ``rtl/`` under ``build/fourstate`` were run with
``RTL_ROOT=DIR bash tools/fourstate.sh``.

In the first, the ring's ``armed`` flop in ``slice_ring.sv`` lost its
reset. The check ended with ``41 passed, 3 failed``:

* slice, ``ring_stopped`` unknown in the first 11 of 172 cycles after the
  release, until the first arm;
* top, memory enables unknown at 144 of 8784 edges, first at slice 0's
  first ring memory;
* top, the run ended with exit code 1, because the ring memory assertion
  "ring write blocked by a read" fired four times.

In the second, the sequencer's ``state`` flop in ``acq_sequencer.sv`` lost
its reset. The slice passed and the top ended with 9 passed and 11 failed.
STATUS read unknown, no configuration was loaded, seven writes got no
``reg_ack``, and ``reg_ack``, ``reg_rdata`` and a clock gate enable in the
configuration copy were unknown.

Models
------

The stand-in models in ``tests/models`` were also run in four states. Their
clock gate behaves like the kit's. Their memory starts with random known
contents, so with them every check passes except the read of the unwritten
word, which then returns a known value. The kit's memory model is kept for
this check so that a word read before it is written shows up as unknown.
