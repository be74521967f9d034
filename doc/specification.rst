=========================
polecat-acq specification
=========================

polecat-acq is the acquisition and trigger block of a four-channel oscilloscope
ASIC on IHP SG13G2, closed at a long-life grade (15 years at junction
temperatures up to 125 C). Four converters each deliver 16 unsigned 8-bit
samples per cycle of the sample clock. The block is sold in two speed grades,
with the sample clock at 155 MHz (9.92 GS/s in all) or at 175 MHz (11.2 GS/s
in all, 2.8 GS/s from each converter). The block maps
the converter lanes onto four identical channel slices, tests trigger
conditions at every sample position, decimates, writes the results into SRAM
rings, stops all rings on the same word after a trigger, and streams the
stored records out.

The design has two levels. ``acq_slice`` is hardened once and placed four
times (``u_slice_0`` to ``u_slice_3``). ``polecat_acq`` is the top level and
contains the input capture and crossbar, the trigger combiner, the acquisition
sequencer, the timestamp, the segment table, the readout engine and the
register block. Each slice has five trigger units and synthesizes to about
10,700 standard cells. The block contains 18 SRAM macros of 256 x 32 bits
(16 in the rings and 2 in the segment table). The rings accept a word per
clock without stalling. In one-channel mode at d = 0 the block stores 64
samples per clock.

Ports, registers and their protocols are given in *polecat-acq interface*.


Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk_sample``
     - 6.45 ns (155 MHz) at the standard grade, 5.714 ns (175 MHz) at the
       fast grade
     - converter buses, slices, trigger, rings, readout, trigger-out
   * - ``clk_reg``
     - 20 ns (50 MHz), asynchronous to ``clk_sample``
     - register port and shadow registers

There are no generated clocks. The block is timed in three modes.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk_sample``
     - ``clk_reg``
     - ``scan_en``
     - ``test_mode``
   * - func
     - the grade's period
     - 20 ns
     - 0
     - 0
   * - shift
     - 40 ns
     - 40 ns
     - 1
     - 1
   * - capture
     - the grade's period
     - 20 ns
     - 0
     - 1

``test_mode`` forces the release 1.0 clock gates open (see *Clock gating*), makes both reset synchronizers pass
their reset port straight through, and selects the reset port at each slice's
reset root. Capture runs at the functional periods of the grade (at-speed
capture). Shift runs at 40 ns at both grades.


Speed grades
============

Release 2.0 is a new mask set of the same block, signed off at two speed grades
on one layout per level. The grades differ only in the sample clock. Function,
registers, port cycles, the 9-cycle trigger latency, ``clk_reg`` and the scan
shift clock are the same at both. A part that passes the fast grade is sold at
either grade.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``clk_sample``
     - One-channel rate
     - Sign-off configurations
     - Design descriptions
   * - standard
     - 6.45 ns (155 MHz)
     - 9.92 GS/s
     - ``signoff/acq_slice.toml``, ``signoff/polecat_acq.toml``
     - ``designs/acq_slice.json``, ``designs/polecat_acq.json``
   * - fast
     - 5.714 ns (175 MHz)
     - 11.2 GS/s
     - ``signoff/acq_slice_175.toml``, ``signoff/polecat_acq_175.toml``
     - ``designs/acq_slice_175.json``, ``designs/polecat_acq_175.json``

The standard grade runs at the sample clock of every earlier release. Each
design description gives the grade's ``clk_sample`` period, and the
constraints take the period from it (see *polecat-acq timing budgets*,
section *Sample clock grade*). The layouts of both levels are built with the
fast grade's constraints, and both grades sign off the same databases, GDS and
views. Each top configuration takes the slice sign-off run of its own grade.

The long-life grade is the same at both speeds. The die, the slice outline and
every top pin stay where release 1.1 put them, so the part drops into the same
place in the chip.

The fast grade has goals for power on the one-channel workload. They are
release 1.2's figures at 155 MHz, scaled by the faster clock (12.9%), with 7%
more for the larger cells that the shorter period needs.

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.2 at 155 MHz
     - Fast grade goal
   * - ``polecat_acq``
     - 152.8 mW
     - at most 185 mW
   * - ``acq_slice``
     - 25.2 mW
     - at most 30.5 mW


Pipeline and trigger latency
============================

Clock *t* is the ``clk_sample`` cycle in which a converter word is at the
``adc*_data`` pins with all four ``adc*_valid`` high. A register of stage *k*
holds the data of clock *t* in cycle *t* + *k*.

.. list-table::
   :header-rows: 1

   * - Stage
     - Level
     - Register contents
   * - 1
     - top, south band
     - capture of all four converter buses and valids
   * - 2
     - top, south band
     - crossbar output and common valid, driving each slice's ``smp_*``
   * - 3
     - slice
     - slice input register
   * - 4
     - slice
     - level comparisons and hysteresis within the word, first decimation step
   * - 5
     - slice
     - word summaries ``tu_*`` and ring tag ``ring_*`` at the north pins
   * - 6
     - top, north band
     - state and run length entering each slice's word
   * - 7
     - top, north band
     - conditional hits resolved, full hit masks
   * - 8
     - top, north band
     - A-then-B sequencing, earliest qualifying position, acceptance
   * - 9
     - top, north band
     - ``trig_valid``, ``trig_position`` and ``trig_timestamp`` output registers

A trigger whose sample was at the pins in cycle *t* raises ``trig_valid`` in
cycle *t* + 9. The latency is 9 cycles in all three channel modes, because a
stage that has no work in a mode passes its data on unchanged. No stage from 1
to 9 ever stalls. Decimation, the packer and the ring writes run beside stages
4 to 6 and add nothing to the latency.


Channel modes and the crossbar
==============================

The field ``chan_mode`` selects one, two or four channels (0, 1 or 2). The
value 3 is clamped to 2. Lane *n* of converter *c* is
``adcC_data[8n+7:8n]``, *n* = 0 to 15. Stage 2 fills byte *j* of slice *k*
(``smp_data[8j+7:8j]``) as follows.

.. list-table::
   :header-rows: 1

   * - Mode
     - Channels
     - Byte *j* of slice *k*
     - Position in the channel word
     - Samples per clock
   * - one (0)
     - channel 0 on slices 0 to 3
     - converter *j* mod 4, lane 4\ *k* + floor(*j*/4)
     - 16\ *k* + *j*
     - 64
   * - two (1)
     - channel 0 on slices 0 and 1 (converters 0 and 1), channel 1 on
       slices 2 and 3 (converters 2 and 3)
     - converter 2\ *p* + (*j* mod 2), lane 8\ *h* + floor(*j*/2), with
       *p* = floor(*k*/2) and *h* = *k* mod 2
     - 16\ *h* + *j*
     - 32
   * - four (2)
     - channel *k* on slice *k*
     - converter *k*, lane *j*
     - *j*
     - 16

In one-channel mode lane *n* of converter *c* is sample 4\ *n* + *c* of the
clock. In two-channel mode lane *n* of converter 2\ *p* + *c'* is sample
2\ *n* + *c'* of channel *p*. Slice *k* thus always holds 16 consecutive
samples of its channel. The number of slices in a channel is *n* = 4, 2 or 1.

Stage 1 captures the data and the four valids. Stage 2 drives ``smp_valid``,
the AND of the four captured valids, to all four slices. A clock counts only
when all four converters are valid. A clock with ``smp_valid`` = 0 changes no
trigger state, run length, decimation group, ring word or clock count, and it
produces no hit. The timestamp still counts it.

The crossbar and the trigger combiner select lanes from copies of the mode
of their own, registered one clock after the configuration block's. A new
mode therefore reaches stage 2 one clock after the block takes it, while the
slices' own words are still being sent, so before any ARM can act on it.


Trigger units
=============

Each slice has ``TRIGGER_UNITS`` trigger units. This is a parameter of
``acq_slice`` (1 to 5 accepted) with its default from ``acq_pkg``, where it is
set to 5, and the top takes the same value from ``acq_pkg`` without overriding
it. Unit *u* of slice *k* uses the configuration of unit *u* of the channel
that slice *k* belongs to. A unit is set by an upper and a lower 8-bit level, a
type, a polarity and two 16-bit widths, ``width_a`` and ``width_b``.

.. list-table::
   :header-rows: 1

   * - Type
     - Function
     - Hit
   * - 0, 6, 7
     - off
     - never
   * - 1
     - rising edge
     - state changes from 0 to 1
   * - 2
     - falling edge
     - state changes from 1 to 0
   * - 3
     - either edge
     - state changes
   * - 4
     - glitch
     - a pulse of width *w* < ``width_a`` ends
   * - 5
     - pulse width
     - a pulse of width ``width_a`` <= *w* <= ``width_b`` ends

A unit follows a state *s* over its channel's samples in time order, across
slices and across valid clocks. For a sample *x*, *s* becomes 1 if
*x* >= ``upper``, becomes 0 if *x* <= ``lower``, and holds otherwise. The
upper test wins when both hold. After a reset *s* is 0 and the run length is
65535. Only a reset of the sample domain clears the state. An APPLY or an ARM
leaves it as it is.

An edge lies at sample *i* when *s*\ (*i* - 1) differs from *s*\ (*i*), and its
hit position is *i*. A pulse is a run of samples in which *s* equals the pulse
value, which is 1 for polarity 0 (positive pulse) and 0 for polarity 1
(negative pulse). The run starts at the edge into the pulse value at sample *a*
and ends at the next edge out of it at sample *b*. Its width *w* = *b* - *a*
is the number of samples in the run. A pulse is judged when it ends, at hit
position *b*. Run lengths count in a 16-bit saturating counter. A run
longer than 65535 samples has *w* = 65535, and a run that was in progress at
reset counts as 65535 samples long. The polarity has no effect on edge types.

Slice summary
-------------

In one- and two-channel modes the state entering a slice's word depends on the
slice before it. Each slice therefore reports, per unit and valid clock at
stage 5, only what its own 16 samples *x*\ [0..15] decide. Let
*det*\ [*p*] = (*x*\ [*p*] >= ``upper``) or (*x*\ [*p*] <= ``lower``) and
*val*\ [*p*] = (*x*\ [*p*] >= ``upper``). The local state is known from the
first position *p1* with *det* set. It is *val*\ [*p1*] at *p1*, and at each
later position it is *val*\ [*p*] where *det*\ [*p*] is set and the local
state of *p* - 1 elsewhere. A definite change is a position *p* > *p1* at
which the local state differs from that of *p* - 1.

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - ``tu_first_valid``
     - 1 if some position of the word has *det* set
   * - ``tu_first_pos``, ``tu_first_value``
     - *p1* and *val*\ [*p1*]
   * - ``tu_second_valid``, ``tu_second_pos``
     - 1 and the first definite change *p2*, if the word has one
   * - ``tu_last_pos``, ``tu_last_value``
     - the last definite change and the local state after it, or *p1* and
       ``tu_first_value`` if there is no definite change
   * - ``tu_hits``
     - bit *p* set for every hit that the word decides alone
   * - ``tu_valid``
     - 1 if the clock was valid

For edge types, ``tu_hits`` marks each definite change of the unit's
direction. For glitch and pulse-width types it marks the end *b* of each
pulse that starts at a definite change *a* and ends at a later definite change
*b* inside the word, judged on *w* = *b* - *a*. The edge at *p1* and the
pulses that end at *p1* or *p2* are left to the top. A unit of type off
reports no hits but still reports the other fields, because the top needs its
state. On an invalid clock all ``tu_*`` fields are 0. A position or value is
free when its valid bit is 0 (``tu_first_valid`` for the first and last
fields, ``tu_second_valid`` for the second).

Resolution at the top
---------------------

Stage 6 forms, for each slice *k* and unit *u*, the state *s_in* and run
length *r_in* entering the slice's word. In four-channel mode they come from
the same slice's last valid word. In one- and two-channel modes they come from
the previous slice of the channel in the same clock, and for the first slice of
a channel from the channel's last slice in the last valid clock. Stage 6 keeps
the state and run length of each channel and unit. After a change of
``chan_mode`` a channel starts from its own values at its last valid clock,
held while a mode lacked the channel (the reset values if it has had none).
With
``sat(x) = min(x, 65535)``, the state and run length at the end of a word are:

- (*s_in*, ``sat(r_in + 16)``) if the word has no *det*,
- (*s_in*, ``sat(r_in + 16)``) if it has no definite change and
  *s_in* = ``first_value``,
- (``last_value``, 16 - ``last_pos``) otherwise.

Stage 7 adds the conditional hits, each judged by the unit's type and
polarity:

- an edge at *p1* when ``first_valid`` is set and *s_in* differs from
  ``first_value`` (rising when ``first_value`` is 1),
- under the same condition, a pulse of value *s_in* ending at *p1* with width
  ``sat(r_in + p1)``,
- when ``second_valid`` is set, a pulse of value ``first_value`` ending at
  *p2*, with width *p2* - *p1* if *s_in* differs from ``first_value`` and
  ``sat(r_in + p2)`` otherwise.

The full mask of a slice and unit is ``tu_hits`` together with these
conditional hits.

Trigger sources and A-then-B
----------------------------

Source A and source B each name a channel and a unit, and a sequence bit turns
on A-then-B. At stage 8 a channel's mask is assembled from the full masks of
its slices at their channel positions. A source that names a channel which the
mode lacks, or a unit at or above ``TRIGGER_UNITS``, never hits. The earliest
hit is the one at the lowest position.

With sequencing off, the trigger lies at the earliest A hit of an accepted
word. With sequencing on, a flag *A_seen* persists from word to word. If
*A_seen* is set at the start of a word, the trigger lies at the earliest B hit.
If it is not, let *pa* be the earliest A hit. The trigger then lies at the
earliest B hit after *pa*, and if there is none, *A_seen* is set from the next
word on. *A_seen* clears when a segment is armed and after a trigger. For
example, with B hits at 3 and 12 and an A hit at 7 in one word, the trigger
lies at 12.

Acceptance window
-----------------

A word can give a trigger, and its A hits count, only when it is accepted. A
word is accepted when the sequencer waits for a trigger, no trigger has been
taken yet in the current segment, and the ring tag of the same clock shows all
of the following:

- ``ring_armed`` is 1,
- ``ring_addr >> (8 - seg_log2)`` equals the current segment index,
- ``ring_wrapped`` is 1, or ``ring_addr mod W`` is at least the pretrigger
  count *N*.

The tag is slice 0's and travels with the word through the pipeline. The last
condition makes sure that the *N* words before the trigger word were written in
this segment after its arm, whether the arm came from ARM or from the end of
the previous segment.

Trigger output and timestamp
----------------------------

When stage 8 accepts a trigger for clock *t*, ``trig_valid`` is high for one
cycle at stage 9 (cycle *t* + 9), with ``trig_position`` set to the channel
position and ``trig_timestamp`` set to the timestamp of clock *t*. Only
accepted triggers appear, at most one per segment. After a trigger the
combiner accepts nothing more until the next segment is armed.

The timestamp is a 32-bit count of all ``clk_sample`` cycles, valid or not.
It is 0 in the first cycle after the sample domain's internal reset is
released and wraps after 2\ :sup:`32` cycles, about 27.7 s at the standard
grade and 24.5 s at the fast grade. The timestamp of clock *t* is the count in
cycle *t*.


Decimation
==========

The channel ratio is 2\ :sup:`d` with *d* from 0 to 16, in one of three
formats.

.. list-table::
   :header-rows: 1

   * - Format
     - Output per group
     - Width
   * - 0, sample
     - the first sample of the group
     - 8 bits
   * - 1, high resolution
     - ``floor(sum * 256 / 2^e)``, the mean with 8 fractional bits
     - 16 bits
   * - 2, peak
     - maximum in bits [15:8], minimum in bits [7:0]
     - 16 bits

The register block clamps the settings when it copies them. Format 3 becomes
0, *d* above 16 becomes 16, and a 16-bit format with *d* = 0 runs at *d* = 1,
because at *d* = 0 it would produce 256 bits per clock, twice what a ring
takes.

Each slice decimates its own samples at the slice ratio 2\ :sup:`e`, which the
top computes when it configures the slices. A group does not span two slices
in one clock.

.. list-table::
   :header-rows: 1

   * - *d*
     - *e*, one channel (*n* = 4)
     - *e*, two channels (*n* = 2)
     - *e*, four channels (*n* = 1)
   * - 0 to 4
     - *d*
     - *d*
     - *d*
   * - 5
     - 4
     - 4
     - 5
   * - 6 to 16
     - *d* - 2
     - *d* - 1
     - *d*

This is ``e = d`` for *d* <= 4 and ``e = max(4, d - log2(n))`` above. A group
is 2\ :sup:`e` consecutive samples of the slice, in slice order (positions 0
to 15 of a clock, then the next valid clock). The group phase restarts at
each ring arm.

Combining partial results
-------------------------

For *d* > 4 in one- and two-channel modes, a channel group of 2\ :sup:`d`
samples spans several slices. Each slice then stores a partial result over its
own positions, and *g* = 2\ :sup:`d-e` slices contribute partials with the
same output index to one channel output. In one-channel mode at *d* = 5,
slices 0 and 1 form one output and slices 2 and 3 the next. At *d* >= 6 all
four slices form each output. In two-channel mode at *d* >= 5 both slices of
the channel form each output. You combine the *g* partials of an output as
follows:

- sample format: take the partial of the earliest slice of the group,
- high resolution: take the mean of the partials,
- peak: take the maximum of the maxima and the minimum of the minima.

Because each high-resolution partial is rounded down, the mean of the partials
can lie up to one least significant bit (1/256) below the exact mean of the
group.


Packer and ring
===============

The packer forms 128-bit words of 16 8-bit outputs (sample format) or 8 16-bit
outputs (high resolution and peak), with the earliest output in the lowest
bits. A word is complete after 2\ :sup:`e` valid clocks in sample format and
after 2\ :sup:`e-1` valid clocks in the 16-bit formats. A word does not start
in the middle of a clock.

The ring is 256 words of 128 bits, held in four ``sram_256x32`` at one address
(SRAM *i* holds bits [32\ *i* + 31 : 32\ *i*]). It holds 4,096 samples or
2,048 16-bit outputs. The ring is divided into *S* = 2\ :sup:`seg_log2`
segments of *W* = 256 / *S* words, and segment *s* takes addresses *s* x *W*
to *s* x *W* + *W* - 1.

- ``ctl_arm`` with ``ctl_segment`` arms the ring at base ``ctl_segment`` x *W*
  with offset 0, clears the wrapped flag, and restarts the decimation phase and
  the packer. The first clock stored is a valid clock processed after the arm,
  and the recording starts within 8 sample clocks of ``ctl_arm`` at the slice
  pins.
- While the ring is armed, each completed word is written at base + offset,
  and the offset then steps by one modulo *W*. The wrapped flag is set when the
  offset wraps.
- ``ctl_freeze`` with ``ctl_last_offset`` lets the ring write on until it has
  written the word at that offset. The ring then stops.
- ``ctl_halt`` stops the ring at once and drops the partial word.

For each valid clock *t* the slice gives a ring tag at stage 5, beside
``tu_*``. ``ring_armed`` says that the data of clock *t* goes to the current
segment. ``ring_addr`` is the address of the word that clock *t*'s outputs go
to, ``ring_count`` is the number of valid clocks of that word before clock *t*
(0 to 65535), and ``ring_wrapped`` says that the segment had wrapped before
that word. On an invalid clock the tag is 0. While ``ring_armed`` is 0,
``ring_addr``, ``ring_count`` and ``ring_wrapped`` are free. ``ring_stopped``
is a level that is 1 while the ring is not armed and has no word left to
write.

Ring lag
--------

A word is written before its trigger is decided. The worst case is *d* = 0,
where each valid clock completes a word. The trigger for clock *t* is decided
at stage 8 and reaches the slice pins as ``ctl_freeze`` in cycle *t* + 9,
after one register stage. The slice registers it and acts on it in cycle
*t* + 10, when its stage 4 already holds clock *t* + 6. The words of clocks
up to *t* + 6 are then assigned to the ring, and the slice honours
``ctl_last_offset`` = offset(*t*) + *P* for any *P* >= 6. The ring lag is
therefore L = 6 words (``acq_pkg::RING_LAG``).

Record limits
-------------

A record is *R* = *N* + 1 + *P* words: *N* pretrigger words, the trigger word
and *P* posttrigger words. It must fit in one segment (*R* <= *W*). With
*P* >= L = 6, *R* is at least 7, and *W* must be a power of two of at least 8.
The segment count is therefore at most 32. The register block clamps the
settings in this order and reports each clamp in the CLAMPS register.

.. list-table::
   :header-rows: 1

   * - Setting
     - Allowed
     - Clamp
   * - ``seg_log2``
     - 0 to 5
     - above 5 becomes 5
   * - posttrigger *P*
     - 6 to *W* - 1
     - below 6 becomes 6, above *W* - 1 becomes *W* - 1
   * - pretrigger *N*
     - 0 to *W* - 1 - *P*
     - above *W* - 1 - *P* becomes *W* - 1 - *P*

.. list-table::
   :header-rows: 1

   * - ``seg_log2``
     - Segments *S*
     - Words *W*
     - *P* range
     - Largest *N* (at *P* = 6)
   * - 0
     - 1
     - 256
     - 6 to 255
     - 249
   * - 1
     - 2
     - 128
     - 6 to 127
     - 121
   * - 2
     - 4
     - 64
     - 6 to 63
     - 57
   * - 3
     - 8
     - 32
     - 6 to 31
     - 25
   * - 4
     - 16
     - 16
     - 6 to 15
     - 9
   * - 5
     - 32
     - 8
     - 6 to 7
     - 1

The defaults (*N* = 128, *P* = 127, one segment) give *R* = 256, the whole
ring.


Acquisition sequence
====================

The sequencer runs in the sample domain and takes its commands from the
register block.

.. list-table::
   :header-rows: 1

   * - State
     - Code
     - Meaning
   * - IDLE
     - 0
     - no acquisition
   * - LOADING
     - 1
     - configuration being sent to the slices
   * - WAIT
     - 2
     - current segment armed, waiting for a trigger
   * - POST
     - 3
     - trigger taken, rings writing the posttrigger words
   * - READOUT
     - 4
     - records being streamed out

ARM is taken only in IDLE with the configuration loaded. It arms segment 0 in
all slices and enters WAIT. An ARM given in the same command as an APPLY waits
until LOADING ends.

When a trigger for clock *t* is accepted, the sequencer writes the segment
table entry, sends ``ctl_freeze`` with ``ctl_last_offset`` =
(offset(*t*) + *P*) mod *W*, and enters POST. offset(*t*) is
``ring_addr`` mod *W* from the tag of clock *t*. ``ring_stopped`` rises at the
north pins in cycle *e* + 8, where *e* is the segment's last record clock at the
converter pins. Two cycles after the last of the four ``ring_stopped`` rises,
the sequencer arms the next segment and returns to WAIT, or after the last
segment enters READOUT. The next segment records from the first valid clock at
or after *e* + 8. The sequencer returns to IDLE two cycles after the final beat
of the readout is taken.

ABORT is taken in WAIT and POST only. It sends ``ctl_halt`` and returns to
IDLE, and nothing is read out. An ABORT wins over a trigger or a stop of the
rings in the same cycle, so no freeze is sent and no further segment is armed.

``ctl_arm``, ``ctl_freeze`` and ``ctl_halt`` reach all four slices through one
register stage each, so all sixteen ring SRAMs stop on the same word. If the
four slices disagree on their ring state, STATUS shows them out of step until
the next ARM.

Segment table
-------------

The segment table has one entry per segment in two 256 x 32 SRAMs. Entry A
holds the trigger word's place and entry B the timestamp of the trigger clock.

.. list-table::
   :header-rows: 1

   * - Entry A bits
     - Contents
   * - [7:0]
     - ring address of the trigger word (``ring_addr`` of clock *t*)
   * - [23:8]
     - valid clocks of that word before clock *t* (``ring_count``)
   * - [29:24]
     - trigger position in the channel word
   * - [30]
     - the segment had wrapped before the trigger word
   * - [31]
     - 0


Readout
=======

In READOUT the engine streams the segments *s* = 0 to *S* - 1 in order. Each
segment is one header beat followed by four data beats for each record word
*i* = 0 to *R* - 1, read at address
*s* x *W* + ((offset(trigger) - *N* + *i*) mod *W*), where offset(trigger) is
the trigger word's address in entry A modulo *W*. ``rd_last`` marks the last
beat of each segment. A segment is 1 + 4\ *R* beats long.

The engine reads the four slices at one address into a reorder buffer of
512 bits (four beats), which feeds a queue of three beats and then the output
register. ``rd_ready`` acts on the output stage only. A slice word waits at the
slice's read port until the reorder buffer has room for it, so a low
``rd_ready`` holds back the reads and loses no data.

Header beat
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Contents
   * - [7:0]
     - pretrigger *N* (effective)
   * - [15:8]
     - *R* - 1
   * - [23:16]
     - segment index
   * - [31:24]
     - 0xA5
   * - [63:32]
     - segment table entry A
   * - [95:64]
     - segment table entry B, the timestamp of the trigger clock
   * - [97:96]
     - ``chan_mode`` (effective)
   * - [101:100]
     - format (effective)
   * - [108:104]
     - *d* (effective)
   * - [115:112]
     - ``seg_log2`` (effective)
   * - all other bits
     - 0

Data beats
----------

For each record word the engine reads all four slices at the same address,
512 bits in all, and sends four beats.

In four-channel mode the beats are the words of slices 0, 1, 2 and 3 in that
order, one beat per channel.

In one- and two-channel modes a slice word spans several clocks or partial
results, and the words of a channel's *n* slices are therefore interleaved.
Each slice word is split into *m* chunks in time order. With *k* = max(1, 16 >>
*e*) outputs per chunk, *m* = 16 / *k* in sample format and 8 / *k* in the
16-bit formats, and a chunk is 128 / *m* bits wide. The channel's *n* x 128
bits are the chunks in this order: chunk 0 of each slice in channel order, then
chunk 1 of each slice, and so on, with the earliest chunk in the lowest bits.
These bits are cut into *n* beats, lowest bits first. One-channel mode gives
four beats per address. Two-channel mode gives two beats for channel 0 and then
two for channel 1. For *e* >= 4, *k* is 1 and each chunk is a single output.

Read as a sequence of 8-bit or 16-bit fields, the data beats of a channel
therefore carry its outputs in time order. For *d* > 4 in one- and two-channel
modes each output appears as *g* adjacent partials, in channel order of their
slices. For example, in one-channel mode, sample format, *d* = 1 (*e* = 1,
*k* = 8, *m* = 2), the first two beats of an address hold the 32 outputs of
the first clock of the word and the last two beats those of its second
clock.

Locating the trigger sample
---------------------------

The trigger word is record word *N*, counting from 0. Let *C* be the channel's
samples per clock (64, 32 or 16) and *Q* the channel's outputs per ring
address after combining partials, which is *C* x 2\ :sup:`e` / 2\ :sup:`d` in
sample format and *C* x 2\ :sup:`e-1` / 2\ :sup:`d` in the 16-bit formats.
Because words and groups both start at the arm, the output that holds the
trigger sample has the index

``N * Q + floor((count * C + position) / 2^d)``

within the channel's outputs of the record, where count and position are the
fields of entry A. The trigger sample is sample
``(count * C + position) mod 2^d`` of that output's group. The timestamp in
the header belongs to the trigger clock.


Configuration
=============

The register block in the ``clk_reg`` domain holds shadow registers for the
settings (CONTROL, SEGMENTS, RECORD, SOURCE and the unit registers). A write to
COMMAND starts a four-phase level handshake that carries the command bits. The
request and the acknowledge each pass through ``sync_2ff``. The shadows stay
still from the rise of the request until the acknowledge falls, which qualifies
the crossing.

An APPLY is taken only in IDLE. For an APPLY that is taken, the sample domain
copies all shadow registers into its active configuration in one
``clk_sample`` cycle while it sees the request high, clamps them and enters
LOADING. In LOADING it sends each slice its configuration over the slice
configuration bus, one word per cycle, and then returns to IDLE. The bus is
shared by the four slices (``cfg_valid``, ``cfg_addr``) with a data word of its
own for each slice.

.. list-table::
   :header-rows: 1

   * - ``cfg_addr``
     - Contents
   * - 0
     - [4:0] *e*, [9:8] format
   * - 1
     - [3:0] ``seg_log2``
   * - 8 + 4\ *u*
     - [7:0] ``lower``, [15:8] ``upper`` of unit *u*
   * - 9 + 4\ *u*
     - [2:0] type, [4] polarity of unit *u*
   * - 10 + 4\ *u*
     - [15:0] ``width_a``, [31:16] ``width_b`` of unit *u*

The top sends each slice all of its words, addresses 0 and 1 first and then
8 + 4\ *u*, 9 + 4\ *u* and 10 + 4\ *u* for each unit *u* in turn. LOADING lasts
3 x ``TRIGGER_UNITS`` + 4 ``clk_sample`` cycles, 19 with five units. After a
reset a slice holds the register defaults (*e* = 0, format 0, ``seg_log2`` = 0
and the unit defaults).

The sample domain reports its state, the effective settings and the clamps
back as a snapshot, through a second four-phase handshake that repeats
continuously. The register map is given in *polecat-acq interface*, section
*Register map*.

Gap flag
--------

STATUS[5] (release 1.2) tells software that a record may hold a time gap. The
sequencer keeps a sticky bit that is set in a cycle in which slice 1 reports
``tu_valid`` = 0 with ``ring_stopped`` = 0 at its north pins, that is, a clock
with an invalid converter word reached the recording rings. It is cleared by
the sample domain's reset and in the four cycles that also clear STATUS[4]
(the cycle in which an ARM is taken and the three after it), because the
reports at the pins in those cycles belong to clocks that reached the rings
before the ARM. The four slices take one valid and run in step, so slice 1's
reports stand for all of them. The bit is the 43rd bit of the status snapshot
(``status_snapshot[42]``, without reset like the other snapshot bits) and of
its register copy (``status_copy[42]``, reset with the register domain).
The exact cycles and the outcome of each reset are given in *polecat-acq
interface*, section *Gap flag*.

From release 1.2 the register domain's view of the sample domain's reset is
registered once more before it drives STATUS[16], so that STATUS[16] changes in
the same ``clk_reg`` cycle as the snapshot copy. The ID register's version
field reads 0x02. Release 1.2 built the gap flag, this view and the version in
the metal layers on spare cells. From release 2.0 they are ordinary RTL.


Resets
======

Each clock domain has its own active-low reset, ``rst_sample_n`` and
``rst_reg_n``. Each is asserted asynchronously and released through a
``reset_sync`` of two flops. The top releases each slice's ``rst_n`` through
``reset_dist`` (instance ``u_reset_dist``), which adds two more ``clk_sample``
flops per slice, the same for all four, and then a multiplexer at each slice's
reset root that selects ``rst_sample_n`` itself when ``test_mode`` is 1. All
four slices therefore leave reset in the same cycle, two cycles after the
top's sample logic.

A reset of the sample domain alone stops acquisition and readout at once,
returns the slices to their defaults and restarts the timestamp. The shadow
registers keep their values. Once the sample domain is out of reset, the
register domain reloads the active configuration from the shadows through the
same handshake as an APPLY. The reload takes priority over a COMMAND write
that is waiting, and it does not change RESULT. A command given before the
reload has ended waits for it, so no ARM is taken before the configuration is
loaded. The synchronizers of the two handshake requests are not reset, so after
its reset the sample domain takes no request until it has seen both requests
low. A request raised before the reset is therefore never taken as a new one.

A reset of the register domain alone returns the shadow registers to their
defaults and clears RESULT. The running configuration, the acquisition and the
readout are untouched. The shadows and the handshake request are not reset
asynchronously. They return to their defaults synchronously, once no handshake
is in progress. A copy under way therefore completes with the values from
before the reset.

The outcomes seen at the ports are listed in *polecat-acq interface*, section
*Resets*.


Floorplan
=========

Slice
-----

The slice outline was derived from the synthesized netlist of release 1.1, so
that placement came out at about 62% utilization. Release 2.0 keeps that
outline at both grades. The plan's slice of 880 x 1,525 um, with the SRAM
column in its upper half, was sized for an estimate of 28,000 cells, and
synthesis gives far fewer.

.. list-table::
   :header-rows: 1

   * - ``TRIGGER_UNITS``
     - 1
     - 2
     - 3
     - 4
     - 5
   * - slice cells after synthesis
     - 5,877
     - 7,015
     - 8,308
     - 9,505
     - 10,657

The design uses five units, the count nearest the plan's 28,000 cells.

The slice's area comes from the synthesized netlist, and its width from the
routing that the top and the slice need. The outline is computed as follows:

- placed area = cell area + scan swap + repair allowance + memories, where the
  scan swap is the area that the scan flops add over the flops they replace
  and the repair allowance is 11% of the cell area,
- core area = placed area / 0.62,
- core width = memory column + east column,
- core height = core area / core width.

The east column is as wide as the largest of three terms, which the
floorplan prints:

.. list-table::
   :header-rows: 1

   * - Term
     - Rule
     - Release 1.1
   * - north pins
     - 394 pins at 0.48 um and 10 um at each end
     - 209.1 um
   * - nets beside the memory column
     - 565 nets crossing the memory column at the first placement, at the
       router's adjusted capacity of Metal2 and Metal4 (2.50 tracks per um)
     - 226.0 um
   * - north band
     - the least width at which four slices give a 2:1 die whose north band
       is 500 um
     - 288.4 um

The third term sets the width, so the slice is as narrow as the top allows.
The outline adds the core margin and is rounded up to whole sites and rows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - slice outline
     - 824.64 x 801.36 um
     - 714.72 x 926.10 um
   * - east column
     - 398.2 um, set by the north pins at 0.96 um
     - 288.4 um, set by the north band
   * - nets across the busiest memory, after placement
     - 722 of 996 tracks
     - 515 of 721 tracks

Because the SRAMs block Metal1 to Metal4 and Metal5 runs horizontally, a row of
SRAMs across the slice would cut all north-south routing. The four ring SRAMs
(416.64 x 118.78 um each) therefore stand in one column along the west edge,
as two pairs, with the top of the column 60 um below the north edge, so that
the read data has the shortest way to the ``rdo_*`` pins. The column ends
about 280 um above the south edge. In a pair the upper SRAM is placed R0 and
the lower one MX, so that their pins face each other across a pin channel of
about 44 um, in which cell density is held to 60%. No cells are placed in the
gap between the pairs. The east column is free of macros over the full height
and holds the trigger units and the north-south buses. Every net between the
logic below and above a memory passes the column in the east column, and the
placement report counts these nets at each memory against the router's
capacity there.

The 129 ``smp_*`` pins are on the south edge and all other pins on the north
edge, both rows centred over the east column at 0.48 um per pin. The pins
alternate between Metal2 and Metal4, so pins on one layer are 0.96 um (two
tracks) apart. No pin stands over the memory column, whose strip along the
north edge lies under the top's segment-table SRAMs. The north edge holds
234 + 32 x ``TRIGGER_UNITS`` pins. ``clk_sample`` is at the middle of the
south edge.

Top
---

The top is a 2:1 die built from four slices. The slices stand side by side,
``u_slice_0`` at the west, with plain channels of at most 40 um between them
(39.84 um on the site grid) and at least 40 um at each side edge. The slices
stand on a south band of about 95 um (94.5 um of core), and the north band
takes the rest of the height.

The north band's height is the largest of the terms that the floorplan
prints. The first is the area of the top's cells outside the south band's
crossbar, with the scan swap and an 18% repair allowance, at 65% placed
utilization, with the segment-table SRAMs and their halos, over the core
width. The others take the nets that cross each kind of vertical cut line of
the band at placement, at the router's adjusted capacity of Metal3 and Metal5
(3.21 tracks per um of band). A cut through a segment-table SRAM loses the
SRAM's height and halo. TopMetal1 and TopMetal2 carry the power grid and are
not counted.

.. list-table::
   :header-rows: 1

   * - Term
     - Nets at placement
     - Band needed
   * - cells at 65%
     - 
     - 333 um
   * - between slices (slices 1 and 2)
     - 1,403
     - 437 um
   * - through a segment-table SRAM (over slice 2)
     - 1,176
     - 493 um
   * - the register block's edge over slice 0
     - 355
     - 110 um

The SRAM cut sets the band. The slice outline is sized for a band of 500 um,
which leaves 7 um for the clock tree and the repair buffers that come after
placement. The die is then 3,059.04 x 1,530.90 um (4.683 mm\ :sup:`2`), and
the north band 502.7 um. Release 2.0 keeps this die.

.. list-table::
   :header-rows: 1

   * - Region
     - Size
     - Contents
   * - south band
     - die width x about 95 um
     - stage 1 capture and stage 2 crossbar registers
   * - slices 0 to 3
     - one slice each, west to east
     - ``u_slice_0`` to ``u_slice_3``
   * - channels
     - at most 40 um wide
     - clock branch (central channel), a few control and scan nets
   * - north band
     - die width x about 503 um
     - two segment-table SRAMs at the north edge, the top's logic

The segment-table SRAMs stand at the north edge, placed R0 so that their pins
face south, over the memory columns of slices 1 and 2 and west of those
slices' north pins. The nets from the slice pins therefore rise into free
rows. The top's logic is placed without a fence. A fence of the register
block's registers alone left their decode and the sample-side copies of the
configuration outside it, and about 2,100 nets crossed its east edge. With the
sample-side copies inside, 3,272 nets crossed it, because the copies drive
the whole band. Without a fence 355 nets cross the same line. The combiner
has no part that belongs to one slice: lane *m* of a trigger source takes the
slice that the channel mode and the source's channel give, so the combiner
stands at the middle of the band, between the two segment-table SRAMs.

Bands and channels
------------------

The south band holds 1,029 flops (4 x 129 at capture and 4 x 128 + 1 at the
crossbar) and the multiplexers of the 512 crossbar bits. Each converter bus
enters below the slice that takes it in four-channel mode, lanes in order,
``adc0`` at the west, and is captured there. At most 256 nets cross any slice
boundary (between slices 1 and 2, 224 at the other two), against about 450
horizontal tracks on Metal3 and Metal5 (0.42 um pitch) in the band, which
leaves room for the power straps and local wiring.

The channels between slices carry the ``clk_sample`` branch (central channel)
and a few control, reset and scan nets between the bands. No cells are placed
in them, and a width of 40 um is ample.

Pins of the top
---------------

``clk_sample`` and ``rst_sample_n`` are at the centre of the south edge, and
each converter bus is spread along the south edge below its slice. ``trig_*``
and ``rd_*`` are on the north edge between the two segment-table SRAMs.
``reg_*``, ``clk_reg`` and ``rst_reg_n`` are on the west edge, and
``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` on the east edge, both
beside the north band. Pins on the north and south edges take Metal2 and
Metal4, and pins on the side edges Metal3 and Metal5.

Every top pin stands where release 1.1 placed it. The floorplan check
(``make check-floorplan``) compares the layer and place of each signal pin
with a list written from release 1.1's database, and fails on any pin that
moved.

Spare cells
-----------

A spare group is one each of ``sg13g2_inv_2``, ``sg13g2_buf_2``,
``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_mux2_1`` and
``sg13g2_dfrbp_1``, with their inputs on a tie-low cell.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Cells
   * - ``acq_slice``, each
     - 44
     - 264
   * - ``polecat_acq``
     - 139
     - 834

Placement puts the groups in the squares of a 100 um grid that hold the most
logic, so that a later change finds spares near the logic it joins.

Power grid and IR drop
----------------------

Standard cells take Metal1 rails. The slice grid has Metal5 horizontal and
TopMetal1 vertical straps, and a Metal5 macro grid across each SRAM's vertical
Metal4 supply pins (``VDD!`` and ``VDDARRAY!`` to VDD, ``VSS!`` to VSS). The
slice's supply pins are its TopMetal1 straps. The top adds TopMetal2 horizontal
straps over the whole die, which join the slices' TopMetal1 pins, and its own
supply pins are on TopMetal2. Slices route on Metal1 to Metal5, and the top
may route up to TopMetal2.

The static IR drop target is 3% per rail across the hierarchy. Because the drop
in the top's grid adds to the drop inside a slice, each level gets 1.5% per
rail.


Clocking
========

``clk_sample`` enters at the centre of the south edge. The top's tree runs a
trunk along the south band to each slice's clock pin at the centre of its south
edge, and a branch up the central channel to the north band. Every clock net
above the leaf buffers, at both levels, is routed on Metal4 or higher at double
width and spacing. The top's tree is balanced against the slices' insertion
delay from their timing views, so that the sample-clock skew across the
hierarchy stays within 0.7 ns. The slice's north flops must be within 0.35 ns
of the north band's flops. ``clk_reg`` enters on the west edge and has a small
tree of its own.

Clock gating
------------

Every clock gate is a ``clock_gate`` instance (``sg13g2_slgcp_1``), and every
enable comes from a register. A gate whose enable is low holds its registers,
so a gated group behaves as a group of registers with a load enable. The gates
save power on the clocks where their registers would only reload their own
value. The gates are listed below with what opens them.

.. list-table::
   :header-rows: 1
   :widths: 26 34 20 20

   * - Gate
     - Open while
     - Registers
     - Test input
   * - slice ``g_unit[u].u_unit.u_gate``
     - a valid word is in stages 3 to 5 (release 1.0)
     - the unit's word state and summary
     - ``test_mode``
   * - slice ``u_config.u_config_gate``
     - a configuration bus write is registered
     - the ring and unit settings
     - ``scan_en``
   * - slice ``u_record_gate``
     - from the registered ARM until the slice's own ``ring_stopped`` is 1
     - the decimator pipeline and the ring write data
     - ``scan_en``
   * - top ``u_config.u_cfg_sample.u_copy_gate``, ``reg_shadow`` gates
     - an apply is taken, or a shadow register is written (release 1.0)
     - the active configuration, the shadow registers
     - ``test_mode``
   * - top ``u_config.u_cfg_sample.u_clamp_gate``, ``u_combiner.u_settings_gate``
     - the configuration is loaded into the slices after an apply or a reset
     - the clamped configuration, the combiner's per-lane settings
     - ``scan_en``
   * - top ``u_config.u_cfg_sample.u_loader.u_word_gate``
     - the loader sends configuration words
     - the word being sent
     - ``scan_en``
   * - top ``u_seg_table.u_request_gate``
     - the segment table is written or read
     - the SRAM address and write data registers
     - ``scan_en``
   * - top ``u_readout.u_clock_gate``
     - the sequencer is in READOUT, which it leaves only after the last beat
       is taken
     - the readout engine and the output stage's control
     - ``scan_en``
   * - top ``u_readout.u_reorder.u_buffer_gate``, ``u_readout.u_output.g_entry[i].u_entry_gate``
     - the reorder buffer takes slice words, or the readout runs and the
       output queue's write pointer names entry *i*
     - the reorder buffer, each output queue entry
     - ``scan_en``

The recording gate opens on the ``ctl_arm`` pin register, in the same clock
as the ring's own arm request, because the first stored word loads at the
gate's first edge, three clocks after the ARM. It stays open until the slice's
own ``ring_stopped`` is 1. The ring's control (``armed``, address, count,
``wrapped``, freezing, ``halt``, its tags and ``ring_stopped``) and the
packer's ``word_ready`` and ``write_enable`` run on the free-running clock,
so that an ABORT stops the ring exactly as in release 2.0.

Some logic must run on every valid clock in every state, because the
specification takes each unit's state and run length entering a word from the
last valid clock, however long ago, and a unit of type off still reports its
state for use after the next APPLY. The input capture, the crossbar, the slice
input register, every unit's level comparisons and state summary, and the
combiner's stage 6 therefore stay on the free-running clock. So do the
combiner's stages 7 and 8, acceptance, sequencing, the timestamp and the
trigger-out registers: a gate that followed the sequencer state would leave
them holding a word from before an ABORT, which the next ARM would take.

Logic that no stored word uses is held still without a gate. The decimator's
sample selection sees the input register only while the recording gate is
open, its pair and quad reductions only in the high-resolution and peak
formats, the packer's scaling shifter only at high resolution above a ratio of
4, and each unit's pulse finder only for the glitch and width types.

Registers that capture an SRAM's DOUT (the ring's read data and the segment
table's ``read_entry`` and ``read_timestamp``) keep their load enables and no
gate, because their two-cycle reads need the load off on the edge after the
access in every mode. No clock gate stands between an SRAM's clock and the
flops that capture its output.

The release 1.0 gates take ``test_mode`` on their test input and are open in
both scan modes. The gates added in release 2.1 take ``scan_en``, so they are
open while shifting and follow their enables in capture, where scan loads the
enables' registers and a stuck enable is seen by a pattern.


Timing budgets
==============

All figures are for the slow corner (1.08 V, 125 C) with 5% OCV and the 6%
aging derate. Late delays are therefore derated by 1.05 x 1.06 = 1.113 and early
delays by 0.95. The maximum transition is 0.8 ns on data nets and 0.4 ns on
clock nets. Setup uncertainty is 0.2 ns and hold uncertainty 0.05 ns, and hold
is also checked at the fast corner. The last column is the time left for
delays before the derate, which is the budget after uncertainty divided by
1.113.

.. list-table:: Standard grade, ``clk_sample`` at 6.45 ns
   :header-rows: 1

   * - Path
     - Budget
     - Less uncertainty
     - Before derate
   * - register to register, ``clk_sample``
     - 6.45 ns
     - 6.25 ns
     - 5.62 ns
   * - converter pins to stage 1 (input delay 2.6 ns)
     - 3.85 ns
     - 3.65 ns
     - 3.28 ns
   * - ``trig_*`` register to pins (output delay 3.2 ns)
     - 3.25 ns
     - 3.05 ns
     - 2.74 ns
   * - ``rd_*`` to and from the pins (2.9 ns each way)
     - 3.55 ns
     - 3.35 ns
     - 3.01 ns
   * - ``reg_*`` to and from the pins (10 ns each way)
     - 10 ns
     - 9.8 ns
     - 8.81 ns
   * - scan ports in shift (10 ns each way)
     - 30 ns
     - 29.8 ns
     - 26.8 ns

.. list-table:: Fast grade, ``clk_sample`` at 5.714 ns
   :header-rows: 1

   * - Path
     - Budget
     - Less uncertainty
     - Before derate
   * - register to register, ``clk_sample``
     - 5.714 ns
     - 5.51 ns
     - 4.95 ns
   * - converter pins to stage 1 (input delay 2.6 ns)
     - 3.11 ns
     - 2.91 ns
     - 2.62 ns
   * - ``trig_*`` register to pins (output delay 3.2 ns)
     - 2.51 ns
     - 2.31 ns
     - 2.08 ns
   * - ``rd_*`` to and from the pins (2.9 ns each way)
     - 2.81 ns
     - 2.61 ns
     - 2.35 ns
   * - ``reg_*`` to and from the pins (10 ns each way)
     - 10 ns
     - 9.8 ns
     - 8.81 ns
   * - scan ports in shift (10 ns each way)
     - 30 ns
     - 29.8 ns
     - 26.8 ns

The delays outside the block stay in nanoseconds at both grades, because the
converters and the parts that read trigger-out and readout are no faster at
the fast grade. The 0.74 ns that the shorter period takes away therefore comes
wholly out of the port paths inside the block.

Because output paths start at the clock pin, the insertion delay of the branch
up the central channel (about 1.7 mm) is part of the ``trig_*`` and ``rd_*``
budgets. Their output registers stand at the north pins.

Slice boundary
--------------

Every slice port is registered on both sides. The period is split between the
slice and the top in shares of the period, so the split follows the grade. The
remaining 20% (1.29 ns at the standard grade, 1.14 ns at the fast grade)
covers the setup uncertainty (0.2 ns) and the clock difference between slice
and north-band flops (0.35 ns).

.. list-table::
   :header-rows: 1

   * - Buses
     - Slice side
     - Top side
     - At 6.45 ns
     - At 5.714 ns
   * - ``tu_*``
     - 25%
     - 55%
     - 1.61 ns and 3.55 ns
     - 1.43 ns and 3.14 ns
   * - all other ports
     - 40%
     - 40%
     - 2.58 ns each
     - 2.29 ns each

The trigger summaries get the larger top share because their path from the
pins of slice 0 or 3 to the combiner near the centre is about 1,400 um of wire
before the stage 6 join. The join is registered per slice at stage 6, before
the 16-bit width arithmetic of stage 7, so no stage carries both the long wire
and an adder.

SRAM read
---------

The SRAM's clock-to-output is about 5.2 ns at the slow corner and 5.8 ns
derated. Together with the setup of the capturing flop (about 0.4 ns) this
takes nearly all of the 6.25 ns left after uncertainty at the standard grade,
and more than the 5.51 ns left at the fast grade, before any wire is added. An
SRAM read is therefore a two-cycle path at both grades. The SRAM is enabled
for one clock edge per read, and its output is captured on the second edge
after the read. No access is allowed on the edge in between, so that the
output holds still until it is captured.

The ring and the segment table each hold this rule in logic in every mode,
because scan can load any state before an at-speed capture, and an assertion
checks it in each. The constraints of each level carry a two-cycle exception
from the SRAMs to their capture registers. The readout engine never reads a
slice in two consecutive cycles, which an assertion in the readout engine
checks.


Scan
====

Each slice has four scan chains (``scan_in[3:0]``, ``scan_out[3:0]``), which
are chains 4\ *k* to 4\ *k* + 3 of the top for slice *k*. The top has four
chains of its own, chains 16 to 18 on ``clk_sample`` and chain 19 on
``clk_reg``. No chain mixes clock domains or ends on the first stage of a
synchronizer. The ``reset_dist`` flops are kept off the chains, so shifting
cannot reset a slice. ``scan_en`` is driven through a buffer tree. ``rst_n``,
``scan_en`` and ``test_mode`` are not registered in the slice, and the chains
are stitched by the flow (``scan_out`` is tied to 0 in the RTL).
