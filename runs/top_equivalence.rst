Equivalence of the top
======================

``make equivalence`` proves the synthesized netlist of each level against its
RTL, and ``make equivalence-final`` proves the routed netlist with
``scan_en`` held at 0, the scan outputs removed and both resets named. Memories
and the four slices are compared at their pins. At the top both proofs ended
without an answer (exit 2), while both slice proofs passed. The checker
reported::

   diagnosis: points that differ, with registers paired by name or behaviour (130): _7978_[0]:data, _7978_[1]:data, ...
   diagnosis: suspect: u_readout.u_output.rd_data[0]$_DFFE_PP0P_ (sg13g2_dfrbpq_1) net at its data
   diagnosis: no trace: runs made paired registers differ, but no port showed it; 966 registers of the golden stayed unknown
   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

Cause
-----

No register of the netlist lost its partner. The synthesis ladder keeps all
6,049 registers of the top under their RTL names: 5,605 store the RTL value,
444 store its complement, and one unread bit (``u_combiner.stage8_first_hit[0]``)
is removed, which the checker lists as dead. The complemented registers reset
to 1 on a flop that has only a clear: the carry runs of the combiner (320),
the unit settings of the configuration copy (100) and 24 others. The
sequencer's ABORT fix renames ``readout_start`` to ``finish_seen``, and the
combiner's held mode and sources add 13 registers, all kept by name and
without complement. The RTL of commit e4d97cd, before both changes, was
synthesized and proved with the same tools and ended the same way, again
with 966 registers unknown. The two changes are therefore not the cause, and
the earlier pass at that commit could not be repeated.

The cause is a read past the end in the readout's output queue. The queue
has three entries and a two-bit read pointer. The pointer steps 0, 1, 2, 0
from reset and never holds 3, but the reference has an x at the output
registers' load for pointer 3 (``rd_data``, ``rd_last``, ``rd_final``), and
synthesis warns of it::

   Warning: [SV-276] rtl/top/rd_output.sv:81: this read of queue_data can pass the end of [0:2]: simulation gives x there, the netlist any value, another synthesis another one

The job set ``golden_x: free``, under which the netlist has to match every
value of that x. The checker's search for a register relation also weighs
states that the reset never reaches, pointer 3 among them, where the netlist
loads whatever entry synthesis chose for each bit. By its note, its runs
made paired registers differ where no port showed it, and it related none.
The diagnosis counts 130 differing points and shows 16 of them in full. All
16 are bits of ``rd_data``, each with the read pointer at 3 among its
leaves. A trial job for diagnosis alone, whose reference had those three x
replaced by 0, with both resets named, still had no answer after 539 s of
search, with the same 966 registers unknown and the same points, each with
the pointer at 3. The difference lies only in a state that the reset never
reaches, and the search does not prove that.

Fix
---

The equivalence job now sets ``golden_x: dont_care`` where the reference's
findings name a value that the RTL leaves open (kinds ``x``, ``undriven``,
``full_case``, ``parallel_case``). An x of the RTL may then be any value, as
it may in synthesis, and the proof still covers every defined value. The
script prints those findings and the SV-276 warnings into the proof's log,
and the checker names the setting in its verdict line. The slice's reference
names no such value, so its jobs keep ``golden_x: free``. Synthesis did not
change, and its counts stand as built: 26,854 cells with 6,049 registers at
the top and 11,194 cells with 1,504 registers in the slice.

The top's reference holds 11 more x, all in default arms of ``if`` and
``case`` chains that the RTL writes. ``dont_care`` covers them too.

An RTL change would let the top's jobs keep ``golden_x: free``. The queue
would need four entries, or the read would need an index that cannot pass the
end. That change was not made.

CI now fails a proof step unless the proof ends PASS with exit 0. The two
open items of the top proofs are gone from the open list.

Results
-------

Proofs with 3 threads. Times are wall times of the make target, including
the reference. The routed top's run before the fix had CI's search budget of
900 s and ended with the same 966 registers unknown. You repeat the top's proofs with
``make equivalence EQUIV_LEVEL=polecat_acq THREADS=3`` and
``make equivalence-final EQUIV_LEVEL=polecat_acq THREADS=3``.

=====================  ======================================  ==============
Proof                  Before                                  After
=====================  ======================================  ==============
Synthesized top        no answer after 3 min 24 s              PASS, 12.5 s
Routed top             no answer after 14 min 46 s             PASS, 19.6 s
Synthesized slice      PASS                                    PASS, 4.8 s
Routed slice           PASS                                    PASS, 6.0 s
=====================  ======================================  ==============

The verdict of the routed top::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), assuming inputs held at constants: scan_en=0; the run starts from a reset, no tick of any clock counted: rst_sample_n=0, rst_reg_n=0, all at once; the golden powers up in whatever state serves; golden_x: dont_care (an x in the golden may be any value); control_rule: off (glitches on clocks and resets are not looked for); boxes, compared at their pins alone: 6; cells of the candidate that only load a net let off: 836

The sign-off command's ``equiv`` and ``rtl`` checks passed at both levels
(top 6 of 6 items each, slice 6 of 6 items each).

Seen to fail
------------

A copy of the synthesized top with one gate changed (the ``sg13g2_nor2_1``
that drives ``u_sequencer.finish_seen`` made a ``sg13g2_nand2_1``) was proved
under the new job. It ended with exit 1 after 59 s::

   diagnosis: suspect: _35053_ (sg13g2_nand2_1) net _14323_, should be the golden's u_sequencer.finish; a change here can mend all
   equivalence: polecat_acq FAIL, not equivalent

CI's proof step, run alone with a search budget of 2 s, gave no answer and
failed::

   equivalence: polecat_acq FAIL, no answer
   ci: equivalence, synthesized top (2 s budget) FAILED after 4 s

Not checked
-----------

The checker gives the count of unknown registers, not their names, so the
966 are not listed here. The 11 default-arm x were not proved unreachable
under ``golden_x: free``. The routed top's verdict counts no clock tick
during the reset, where the slice's counts 8; that was not looked into. The
whole CI script was not run, nor the whole sign-off of either level.

Release 1.1: no x left to the proof
-----------------------------------

The RTL of release 1.1 gives every choice of the top a defined value: the
readout queue reads 0 past its third entry, and the 11 parallel choices that
the reference builder had closed with an x default (the sequencer's state and
segment flag, the readout engine's issue state, offset, word count and two
header flags, the register block's command, status copy and port state) now
hold their register explicitly. The proof job runs every level with x free,
so the netlist has to match the reference for every value that an x could
take. On the build of commit ``96906a6`` (``make equivalence`` and
``make equivalence-final``)::

   equivalence: acq_slice PASS
   equivalence: polecat_acq PASS
   equivalence: acq_slice PASS
   equivalence: polecat_acq PASS

The reference builder still notes one ``x Index`` in ``polecat_acq``. It comes
from two reads of a vector of four entries (``tu_valid[lane_slice(...)]`` in
the combiner and ``channel_word[slice_channel[k]]`` in the configuration
loader), whose index is built so that it never takes the value for which the
builder marks an x, and the proof passes with x free. The change of the RTL was
checked by the bench (12 runs and the fault run pass). A proof of the new RTL
against the release 1.0 RTL was tried and gave no answer within 190 s, so
none is claimed.
