=====================
polecat-acq interface
=====================

``polecat_acq`` takes four 128-bit converter buses and gives a trigger output
and a 128-bit readout stream, all on ``clk_sample``. It is configured through a
request and acknowledge register port on ``clk_reg``. Every port is timed on
the rising edge of its clock. The function behind the ports is given in
*polecat-acq specification*.


Ports of polecat_acq
====================

.. list-table::
   :header-rows: 1
   :widths: 18 8 6 12 10 46

   * - Port
     - Width
     - Dir
     - Clock
     - Edge
     - Meaning
   * - ``clk_sample``
     - 1
     - in
     -
     - south, centre
     - sample clock, 6.45 ns (155 MHz) or 5.714 ns (175 MHz) by speed grade
   * - ``rst_sample_n``
     - 1
     - in
     - asynchronous
     - south, centre
     - sample domain reset, active low
   * - ``clk_reg``
     - 1
     - in
     -
     - west
     - register clock, 20 ns, asynchronous to ``clk_sample``
   * - ``rst_reg_n``
     - 1
     - in
     - asynchronous
     - west
     - register domain reset, active low
   * - ``adc0_data`` to ``adc3_data``
     - 128 each
     - in
     - ``clk_sample``
     - south
     - converter words, 16 lanes of 8 bits, lane *n* in bits [8n+7:8n]
   * - ``adc0_valid`` to ``adc3_valid``
     - 1 each
     - in
     - ``clk_sample``
     - south
     - converter word valid
   * - ``trig_valid``
     - 1
     - out
     - ``clk_sample``
     - north
     - one-cycle pulse for each accepted trigger
   * - ``trig_position``
     - 6
     - out
     - ``clk_sample``
     - north
     - trigger position in the channel word
   * - ``trig_timestamp``
     - 32
     - out
     - ``clk_sample``
     - north
     - timestamp of the trigger clock
   * - ``rd_data``
     - 128
     - out
     - ``clk_sample``
     - north
     - readout beat
   * - ``rd_valid``
     - 1
     - out
     - ``clk_sample``
     - north
     - ``rd_data`` and ``rd_last`` hold a beat
   * - ``rd_last``
     - 1
     - out
     - ``clk_sample``
     - north
     - last beat of a segment
   * - ``rd_ready``
     - 1
     - in
     - ``clk_sample``
     - north
     - the consumer takes the beat
   * - ``reg_req``
     - 1
     - in
     - ``clk_reg``
     - west
     - register request
   * - ``reg_write``
     - 1
     - in
     - ``clk_reg``
     - west
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - 16
     - in
     - ``clk_reg``
     - west
     - register word index
   * - ``reg_wdata``
     - 32
     - in
     - ``clk_reg``
     - west
     - write data
   * - ``reg_ack``
     - 1
     - out
     - ``clk_reg``
     - west
     - one-cycle acknowledge
   * - ``reg_rdata``
     - 32
     - out
     - ``clk_reg``
     - west
     - read data, valid with ``reg_ack`` of a read
   * - ``scan_en``
     - 1
     - in
     - static in func
     - east
     - scan shift enable
   * - ``test_mode``
     - 1
     - in
     - static
     - east
     - 1 in shift and capture
   * - ``scan_in``
     - 20
     - in
     - shift clock
     - east
     - chain inputs, bits [4k+3:4k] to slice *k*, bits [19:16] to the top
   * - ``scan_out``
     - 20
     - out
     - shift clock
     - east
     - chain outputs, same order as ``scan_in``

Converter bus *c* enters below slice *c*, with its lanes in order and ``adc0``
at the west.

The block comes in two speed grades, which differ only in the period of
``clk_sample``. The standard grade runs it at 6.45 ns (155 MHz), which takes
2.48 GS/s from each converter and 9.92 GS/s in all. The fast grade runs it at
5.714 ns (175 MHz), which takes 2.8 GS/s from each converter and 11.2 GS/s in
all. The ports, the registers and their protocols are the same at both
grades, and so is every latency counted in ``clk_sample`` cycles. ``clk_reg``
runs at 20 ns at both grades.

From release 2.1 on, parts of both levels are clock gated to save power. The
gating is not visible at the ports or in the registers: every port, register,
reset and cycle given here is the same as in release 2.0, in every mode and
state, and so is every cycle at the slice's pins. In scan shift every gate is
open. In scan capture the gates added in release 2.1 follow their functional
enables, which scan loads like any other register.


Ports of acq_slice
==================

``acq_slice`` has one parameter, ``TRIGGER_UNITS`` (written *U* below, 1 to 5
accepted), which takes its default of 5 from ``acq_pkg``. Every port is
registered inside the slice except ``clk_sample``, ``rst_n``, ``scan_en``,
``test_mode`` and the scan chain ends. Unit *u* takes bit *u* of a one-bit
field, bits [4u+3:4u] of a position and bits [16u+15:16u] of ``tu_hits``.

.. list-table::
   :header-rows: 1
   :widths: 18 8 6 12 10 46

   * - Port
     - Width
     - Dir
     - Clock
     - Edge
     - Meaning
   * - ``clk_sample``
     - 1
     - in
     -
     - south, centre
     - sample clock
   * - ``rst_n``
     - 1
     - in
     - asynchronous
     - north
     - slice reset, active low, released by the top on ``clk_sample``
   * - ``scan_en``, ``test_mode``
     - 1 each
     - in
     - static in func
     - north
     - as at the top
   * - ``scan_in``, ``scan_out``
     - 4 each
     - in, out
     - shift clock
     - north
     - the slice's four chains
   * - ``smp_data``
     - 128
     - in
     - ``clk_sample``
     - south
     - the slice's 16 samples, sample *j* in byte *j*
   * - ``smp_valid``
     - 1
     - in
     - ``clk_sample``
     - south
     - common valid of the clock
   * - ``cfg_valid``
     - 1
     - in
     - ``clk_sample``
     - north
     - configuration word present
   * - ``cfg_addr``
     - 6
     - in
     - ``clk_sample``
     - north
     - configuration word address
   * - ``cfg_data``
     - 32
     - in
     - ``clk_sample``
     - north
     - configuration word
   * - ``ctl_arm``
     - 1
     - in
     - ``clk_sample``
     - north
     - pulse, arm the ring at segment ``ctl_segment``
   * - ``ctl_segment``
     - 8
     - in
     - ``clk_sample``
     - north
     - segment to arm
   * - ``ctl_freeze``
     - 1
     - in
     - ``clk_sample``
     - north
     - pulse, stop after the word at ``ctl_last_offset``
   * - ``ctl_last_offset``
     - 8
     - in
     - ``clk_sample``
     - north
     - offset of the last word to write
   * - ``ctl_halt``
     - 1
     - in
     - ``clk_sample``
     - north
     - pulse, stop at once and drop the partial word
   * - ``tu_valid``
     - 1
     - out
     - ``clk_sample``
     - north
     - the clock of this summary was valid
   * - ``tu_hits``
     - 16\ *U*
     - out
     - ``clk_sample``
     - north
     - hits that the word decides alone
   * - ``tu_first_valid``, ``tu_first_value``
     - *U* each
     - out
     - ``clk_sample``
     - north
     - the word has a level crossing, and the state there
   * - ``tu_first_pos``
     - 4\ *U*
     - out
     - ``clk_sample``
     - north
     - first position with a level crossing (*p1*)
   * - ``tu_second_valid``
     - *U*
     - out
     - ``clk_sample``
     - north
     - the word has a definite change
   * - ``tu_second_pos``
     - 4\ *U*
     - out
     - ``clk_sample``
     - north
     - first definite change (*p2*)
   * - ``tu_last_pos``
     - 4\ *U*
     - out
     - ``clk_sample``
     - north
     - last definite change, or *p1*
   * - ``tu_last_value``
     - *U*
     - out
     - ``clk_sample``
     - north
     - state after ``tu_last_pos``
   * - ``ring_armed``
     - 1
     - out
     - ``clk_sample``
     - north
     - the clock's data goes to the current segment
   * - ``ring_addr``
     - 8
     - out
     - ``clk_sample``
     - north
     - address of the word that takes the clock's outputs
   * - ``ring_count``
     - 16
     - out
     - ``clk_sample``
     - north
     - valid clocks of that word before this clock
   * - ``ring_wrapped``
     - 1
     - out
     - ``clk_sample``
     - north
     - the segment had wrapped before that word
   * - ``ring_stopped``
     - 1
     - out
     - ``clk_sample``
     - north
     - level, 1 while the ring is not armed and has no word left to write
   * - ``rdo_read``
     - 1
     - in
     - ``clk_sample``
     - north
     - read the ring at ``rdo_addr``
   * - ``rdo_addr``
     - 8
     - in
     - ``clk_sample``
     - north
     - read address
   * - ``rdo_data``
     - 128
     - out
     - ``clk_sample``
     - north
     - word of the last read

The field meanings of ``tu_*`` and ``ring_*`` are given in
*polecat-acq specification*, sections *Slice summary* and *Packer and ring*.

Slice port timing
-----------------

The top's stage 2 drives ``smp_*``, so clock *t* is at the slice's south pins
in cycle *t* + 2. Its summary ``tu_*`` and ring tag ``ring_armed``,
``ring_addr``, ``ring_count`` and ``ring_wrapped`` are at the north pins in
cycle *t* + 5, three cycles later. On an invalid clock all ``tu_*`` fields and
the tag are 0.

``ctl_arm``, ``ctl_freeze`` and ``ctl_halt`` are one-cycle pulses. The slice
starts recording within 8 sample clocks of ``ctl_arm`` at its pins. A
``ctl_freeze`` at the pins in cycle *t* + 9 for the clock *t* whose tag
gave offset *o* is honoured for any ``ctl_last_offset`` of (*o* + *P*) mod *W*
with 6 <= *P* <= *W* - 1. The top sends configuration words only in LOADING,
when every ring is stopped.

A read with ``rdo_read`` at the pins in cycle *n* reads address ``rdo_addr``,
and ``rdo_data`` holds that word from cycle *n* + 4 until the data of the next
read arrives. ``rdo_read`` must not be high in two consecutive cycles. The
slice allows no access to its ring on the clock edge after a read, so the
second of two such reads would be lost. A read while the ring is armed is
ignored, and ``rdo_data`` keeps its last word. After a reset ``rdo_data`` is
free until the data of the first read arrives.


Converter buses
===============

Each bus carries 16 lanes of unsigned 8-bit samples per clock with a valid.
The block samples every bus at every rising edge of ``clk_sample`` and never
holds a converter back. A clock counts only when all four ``adc*_valid`` are
high. In any other clock the four words are ignored, and nothing but the
timestamp advances. The lane order of each mode is given in
*polecat-acq specification*, section *Channel modes and the crossbar*.


Trigger output
==============

``trig_valid`` is high for one cycle for each accepted trigger, at most once
per segment, 9 cycles after the converter word that holds the trigger sample
was at the pins. In that cycle ``trig_position`` holds the position in the
channel word (0 to 63, 0 to 31 or 0 to 15 in one-, two- or four-channel mode)
and ``trig_timestamp`` the timestamp of that clock. Both hold their values
while ``trig_valid`` is low and are 0 after a sample domain reset.


Readout stream
==============

A beat moves at a rising edge of ``clk_sample`` at which ``rd_valid`` and
``rd_ready`` are both high. Once ``rd_valid`` is high it stays high, with the
same ``rd_data`` and ``rd_last``, until the beat is taken. Only a sample domain
reset ends a beat early. ``rd_valid`` is low outside READOUT. The first beat of
a readout is valid in cycle *e* + 25, where *e* is the last segment's last
record clock at the converter pins, 15 cycles after the sequencer enters
READOUT, and from then on the stream delivers one beat in every cycle in which
``rd_ready`` is high.
You may hold ``rd_ready`` low for any time, and nothing is lost, because
acquisition is stopped during readout.

A readout is *S* segments of 1 + 4\ *R* beats each, and ``rd_last`` is high on
the last beat of each segment. The order of the beats and the header layout are
given in *polecat-acq specification*, section *Readout*.


Register port
=============

You start a transfer by driving ``reg_req`` high with ``reg_addr``,
``reg_write`` and ``reg_wdata``, and you hold all four until ``reg_ack`` is
high. ``reg_ack`` is a one-cycle pulse, and for a read ``reg_rdata`` is valid
in that cycle. A request is taken in any cycle in which ``reg_req`` is high and
``reg_ack`` is low, so ``reg_req`` must be low for at least one cycle after the
acknowledge before the next transfer. There is one transfer at a time.

A write to COMMAND is acknowledged once its handshake with the sample domain
has completed, which for an APPLY is after LOADING has ended, and once a status
round that started after the handshake has completed too. By then RESULT shows
the outcome, and STATUS, EFFECTIVE and CLAMPS read right after the acknowledge
show the effect of the command. A write to a shadow register while a command
handshake or the reload is in progress is held until it ends. No transfer is
acknowledged while the register domain is in reset.

The table gives the delay from the first cycle in which ``reg_req`` is high to
the cycle in which ``reg_ack`` is high, in ``clk_reg`` cycles. A delay of 1 is
an acknowledge in the cycle after the request first appears.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Transfer
     - ``reg_ack`` delay
   * - read
     - 1
   * - read in the first cycle after the register logic's release, two
       ``clk_reg`` edges after ``rst_reg_n`` rises; a request raised before
       the release counts from it
     - 2
   * - read of STATUS, EFFECTIVE or CLAMPS after a register domain reset
     - until the first fresh snapshot, about 6
   * - read of a shadow register after a register domain reset that ended
       during a handshake
     - until the shadows hold their defaults, about 10
   * - write to a shadow register
     - 1, or longer while a handshake runs (up to 12 seen)
   * - write to a read-only or unmapped address
     - 1
   * - COMMAND write while STATUS[16] is set
     - 1, with RESULT = 0x00010000
   * - COMMAND write with an APPLY that is taken
     - 14 to 23, growing with ``TRIGGER_UNITS``
   * - any other COMMAND write
     - 11 to 17

Register map
============

``reg_addr`` is a word index. Addresses that are not listed, and unit
registers of units at or above ``TRIGGER_UNITS``, read 0 and ignore writes.
Bits outside the listed fields read 0. Writes to read-only registers are
ignored, and COMMAND reads 0. Every write and read is acknowledged.

.. list-table::
   :header-rows: 1
   :widths: 22 16 10 52

   * - Address
     - Name
     - Access
     - Contents
   * - 0x000
     - ID
     - RO
     - identity and unit count
   * - 0x001
     - CONTROL
     - RW
     - channel mode, format, decimation
   * - 0x002
     - SEGMENTS
     - RW
     - segment count
   * - 0x003
     - RECORD
     - RW
     - pretrigger and posttrigger counts
   * - 0x004
     - SOURCE
     - RW
     - trigger sources and sequencing
   * - 0x008
     - COMMAND
     - WO
     - APPLY, ARM, ABORT
   * - 0x009
     - RESULT
     - RO
     - outcome of the last COMMAND write
   * - 0x00A
     - STATUS
     - RO
     - sequencer state and flags
   * - 0x00B
     - EFFECTIVE
     - RO
     - settings after clamping
   * - 0x00C
     - CLAMPS
     - RO
     - settings that were clamped
   * - 0x100 + 0x20\ *c* + 4\ *u*
     - LEVELS *c*, *u*
     - RW
     - levels of unit *u* of channel *c*
   * - 0x101 + 0x20\ *c* + 4\ *u*
     - TRIGGER *c*, *u*
     - RW
     - type and polarity of unit *u* of channel *c*
   * - 0x102 + 0x20\ *c* + 4\ *u*
     - WIDTH *c*, *u*
     - RW
     - widths of unit *u* of channel *c*

Channel *c* runs from 0 to 3 and unit *u* from 0 to ``TRIGGER_UNITS`` - 1. For
example, LEVELS of channel 1, unit 2 is at 0x128. In one-channel mode only
channel 0's unit registers are used, and in two-channel mode only those of
channels 0 and 1.

.. list-table::
   :header-rows: 1
   :widths: 14 10 18 12 46

   * - Register
     - Bits
     - Field
     - Default
     - Meaning
   * - ID
     - [31:16]
     - identity
     - 0x5043
     -
   * - ID
     - [15:8]
     - version
     - 0x02
     - 0x01 in releases 1.0 and 1.1
   * - ID
     - [7:0]
     - units
     - 5
     - ``TRIGGER_UNITS``
   * - CONTROL
     - [1:0]
     - ``chan_mode``
     - 0
     - 0 one channel, 1 two, 2 four (3 is taken as 2)
   * - CONTROL
     - [5:4]
     - format
     - 0
     - 0 sample, 1 high resolution, 2 peak (3 is taken as 0)
   * - CONTROL
     - [12:8]
     - *d*
     - 0
     - decimation ratio 2\ :sup:`d`, 0 to 16
   * - SEGMENTS
     - [3:0]
     - ``seg_log2``
     - 0
     - 2\ :sup:`seg_log2` segments, 0 to 5
   * - RECORD
     - [7:0]
     - pretrigger
     - 128
     - words before the trigger word
   * - RECORD
     - [23:16]
     - posttrigger
     - 127
     - words after the trigger word
   * - SOURCE
     - [1:0]
     - A channel
     - 0
     -
   * - SOURCE
     - [6:4]
     - A unit
     - 0
     -
   * - SOURCE
     - [9:8]
     - B channel
     - 0
     -
   * - SOURCE
     - [14:12]
     - B unit
     - 0
     -
   * - SOURCE
     - [16]
     - sequence
     - 0
     - 1 for A then B
   * - COMMAND
     - [0]
     - APPLY
     -
     - copy the settings and load the slices
   * - COMMAND
     - [1]
     - ARM
     -
     - start an acquisition at segment 0
   * - COMMAND
     - [2]
     - ABORT
     -
     - stop the acquisition, read nothing out
   * - RESULT
     - [2:0]
     - taken
     - 0
     - APPLY, ARM, ABORT taken
   * - RESULT
     - [10:8]
     - refused
     - 0
     - APPLY, ARM, ABORT refused
   * - RESULT
     - [16]
     - in reset
     - 0
     - refused because the sample domain was in reset
   * - STATUS
     - [2:0]
     - state
     - 0
     - 0 IDLE, 1 LOADING, 2 WAIT, 3 POST, 4 READOUT
   * - STATUS
     - [3]
     - loaded
     - 0
     - set when the first load after a sample domain reset has ended, and kept
       during later loads
   * - STATUS
     - [4]
     - out of step
     - 0
     - the slices disagreed on their ring state, until the next ARM
   * - STATUS
     - [5]
     - gap
     - 0
     - an invalid clock reached the rings while they were recording, since
       the last ARM that was taken
   * - STATUS
     - [13:8]
     - segments
     - 0
     - segments completed since the last ARM, each counted when its rings
       have stopped, as the next segment is armed or READOUT begins. A
       segment ended by ABORT is not counted, also when its trigger meets the
       ABORT.
   * - STATUS
     - [16]
     - in reset
     -
     - the sample domain is in reset
   * - EFFECTIVE
     - [7:0]
     - pretrigger
     - 128
     - *N* after clamping
   * - EFFECTIVE
     - [15:8]
     - posttrigger
     - 127
     - *P* after clamping
   * - EFFECTIVE
     - [19:16]
     - ``seg_log2``
     - 0
     - after clamping
   * - EFFECTIVE
     - [28:24]
     - *d*
     - 0
     - after clamping
   * - CLAMPS
     - [5:0]
     - clamped
     - 0
     - bit 0 ``chan_mode``, 1 format, 2 *d*, 3 ``seg_log2``, 4 posttrigger,
       5 pretrigger
   * - LEVELS
     - [7:0]
     - ``lower``
     - 0x70
     - lower level
   * - LEVELS
     - [15:8]
     - ``upper``
     - 0x90
     - upper level
   * - TRIGGER
     - [2:0]
     - type
     - 0
     - 0 off, 1 rising, 2 falling, 3 either edge, 4 glitch, 5 pulse width,
       6 and 7 off
   * - TRIGGER
     - [4]
     - polarity
     - 0
     - 0 positive pulse, 1 negative pulse
   * - WIDTH
     - [15:0]
     - ``width_a``
     - 0
     - glitch limit, or lower pulse width
   * - WIDTH
     - [31:16]
     - ``width_b``
     - 0
     - upper pulse width

The ID register reads 0x50430205 with five trigger units. The RW registers are
shadow registers in the register domain, and they read back what you wrote.
EFFECTIVE and CLAMPS describe the active configuration, set by the last APPLY
that was taken or by the reload after a sample domain reset. STATUS, EFFECTIVE
and CLAMPS are snapshots taken in the sample domain, which a status handshake
refreshes continuously. STATUS[16] is the register domain's own synchronized
view and is always current. While the sample domain is in reset, STATUS reads
0 apart from bit 16, EFFECTIVE reads 0x00007F80 (pretrigger 128, posttrigger
127) and CLAMPS reads 0. After a register domain reset, a read of any of these
three is held until the first fresh snapshot has arrived.

Gap flag
--------

A clock at the converter pins is invalid when any of the four
``adc*_valid`` is 0. An invalid clock stores nothing in the rings, so a record
written across it looks contiguous, while the timestamp counts every cycle.
STATUS[5] tells you that this may have happened. When it reads 0, every record
of the acquisition is contiguous in time.

The flag is set by an invalid clock that reaches the rings while they are
recording. The rings record from the first clock of segment 0 after an ARM
until they have stopped after the last segment, and they pause between
segments while they stop and are armed again. If the invalid clock is at the
converter pins in cycle *t*, the flag is set at the rising edge of
``clk_sample`` that ends cycle *t* + 5, and a STATUS read shows it once the
next status snapshot has arrived (see *Measured values*). The flag stays set
until one of these clears it:

- an ARM that is taken. The ARM's handshake reaches the sequencer in some
  cycle *a*, and the flag is 0 at the rising edges that end cycles *a* to
  *a* + 3. Clocks at the converter pins in cycles *a* - 5 to *a* - 2 reached
  the rings before the ARM and are ignored. Clock *a* - 1 is the first that
  the ARM's segment 0 records, and it can set the flag.
- a reset of the sample domain.

An ARM that is refused leaves the flag as it is, and so do APPLY, ABORT and
a reset of the register domain. Invalid clocks before the first ARM, while the
rings are stopped, in READOUT, or between an ABORT and the next ARM, do not set
the flag.

The flag cannot tell whether the stored window holds the invalid clock's
position. A record with a gap that was later overwritten in the ring, or one
written before the trigger's pretrigger window began, may still show the flag.
STATUS[5] can therefore read 1 for a record without a gap, but never 0 for a
record with one. The flag is taken from slice 1's reports at its north pins,
because all four slices take the same valid and run in step. STATUS[4] shows
it if they do not.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Event
     - STATUS[5]
   * - ARM taken
     - 0, from the rising edge that ends cycle *a* on
   * - ARM refused
     - unchanged
   * - sample domain reset, while the register domain sees it
     - 0 (STATUS reads 0 apart from bit 16)
   * - first STATUS read after the register domain sees the reset end
     - 0, both before and after the first fresh snapshot
   * - sample domain reset too short for the register domain to see
     - the last snapshot's value until the first snapshot taken after the
       reset, which reads 0
   * - register domain reset
     - the sample domain's flag is unchanged, and the read that follows the
       reset is held until the first fresh snapshot, which shows it

Commands
--------

Each COMMAND bit is judged against the sequencer state in which the command
reaches the sample domain, and RESULT then shows the outcome of each bit
given. Bits not given read 0 in both the taken and the refused field.

.. list-table::
   :header-rows: 1
   :widths: 14 34 52

   * - Command
     - Taken in
     - Action
   * - APPLY
     - IDLE
     - copy and clamp the shadow registers, LOADING, then IDLE
   * - ARM
     - IDLE with STATUS[3] set, or IDLE together with an APPLY that is taken
     - arm segment 0, WAIT (with an APPLY, after LOADING ends)
   * - ABORT
     - WAIT and POST
     - halt every ring, IDLE, nothing read out

To apply a configuration and arm at once, set APPLY and ARM in the same
write. A typical acquisition writes the RW registers, writes COMMAND with
APPLY and ARM, checks that RESULT reads 0x3, and then takes the readout
stream.


Concurrent requests
===================

The table gives the outcome wherever two requests can meet on one address or
resource.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - APPLY during LOADING, WAIT, POST or READOUT
     - Refused (RESULT[8]). The active configuration and the running
       acquisition are unchanged. The shadows keep what you wrote.
   * - ARM given with an APPLY in IDLE
     - The ARM waits until LOADING ends and is then taken.
   * - ARM in a separate write after an APPLY
     - Cannot meet LOADING, because the APPLY's write is acknowledged only
       after LOADING has ended. The ARM is taken.
   * - COMMAND write during the reload after a sample domain reset
     - The command waits until the reload, LOADING included, has ended, and is
       then judged. An ARM is therefore taken.
   * - ARM during WAIT, POST or READOUT
     - Refused (RESULT[9]). A readout is never disturbed by an ARM.
   * - ABORT in IDLE, LOADING or READOUT
     - Refused (RESULT[10]). A readout runs to its end.
   * - ABORT in the cycle in which a trigger is accepted
     - The ABORT wins. It is taken, no freeze is sent, and the acquisition
       ends in IDLE with nothing read out. Whether that trigger still pulses
       ``trig_valid`` is free.
   * - ABORT in POST in the cycle in which the rings are seen stopped
     - The ABORT wins. Every ring is halted, no further segment is armed, and
       nothing is read out. This holds also when the ABORT is judged in the
       last POST cycle and reaches the sequencer in the first READOUT cycle:
       the readout is then stopped before its first beat.
   * - Shadow register write during a handshake
     - The write is held (no ``reg_ack``) until the handshake ends. It takes
       effect in the shadow after the copy, and the copy holds the old value.
       Because a COMMAND write is not acknowledged before its own handshake
       ends, only the reload after a sample domain reset can meet a shadow
       write.
   * - Shadow register write in the cycle in which the reload starts
     - The order is free. The write is either included in the reload or held
       until the reload ends.
   * - Register domain reset during a copy
     - The copy completes with the values from before the reset. The shadows
       return to their defaults once the handshake has ended.
   * - COMMAND write while the sample domain or a slice is in reset
     - Acknowledged at once with RESULT = 0x00010000, and nothing is done.
   * - Sample domain reset during a COMMAND handshake
     - The write is acknowledged with RESULT = 0x00010000 once the register
       domain sees the reset. Whatever the command started is ended by the
       reset.
   * - Register access while the register domain is in reset
     - Not acknowledged. See *Resets*.
   * - Read of a slice ring while it is armed
     - Ignored, and ``rdo_data`` keeps its last word. The readout engine reads
       only in READOUT, when every ring is stopped.
   * - Two reads of one slice in consecutive cycles
     - Never sent. The readout engine reads all four slices at one address
       once every four beats, and an assertion checks the spacing.
   * - Ring writes and ring reads
     - Cannot meet. A ring is written only while armed and read only while
       stopped.
   * - Segment table write and read
     - Cannot meet. An entry is written when a trigger is accepted and read in
       READOUT.


Resets
======

A reset of either domain is asserted at once when its port goes low and is
released inside the block two rising edges of its clock after the port goes
high. No port accepts a transfer while the logic behind it is in reset.

A reset of the sample domain alone has these effects at the ports:

- ``rd_valid``, ``rd_last`` and ``rd_data`` are cleared at once, even in the
  middle of a beat, and the readout ends without a last beat.
- ``trig_valid``, ``trig_position`` and ``trig_timestamp`` are 0.
- The converter buses are ignored until the slices leave reset, two
  ``clk_sample`` cycles after the top's sample logic. The first converter
  clock that counts is the one at the pins in the cycle in which the
  timestamp is 0.
- The register port keeps working. STATUS[16] is set, and a COMMAND write is
  acknowledged at once with RESULT = 0x00010000.
- The register domain sees the reset through synchronizers: two or three
  ``clk_reg`` edges after the reset asserts, and later after it ends, because
  the sample domain's own release comes first. A read whose acknowledge cycle
  begins at or after the fourth ``clk_reg`` edge after ``rst_sample_n`` falls
  returns STATUS[16] = 1, up to the fifth or sixth edge after it rises, by the
  phase of ``clk_sample``. A synchronizer that resolves late moves either end
  one edge later. STATUS[16] and
  the in-reset values of STATUS, EFFECTIVE and CLAMPS take effect in the same
  ``clk_reg`` cycle (release 1.1 and earlier set STATUS[16] one cycle before
  the other bits changed). A reset that ends before the register domain has
  seen it leaves STATUS[16] at 0, and the three registers then keep the last
  snapshot until the first snapshot taken after the reset.
- The timestamp is 0 in the cycle that begins with the second rising edge of
  ``clk_sample`` at which ``rst_sample_n`` is high, and it counts up by one in
  every cycle after that.
- Once the sample domain and the slices are out of reset, the register domain
  reloads the shadow registers into the active configuration, STATUS goes
  through LOADING to IDLE, and STATUS[3] is set when the slices are loaded.
  RESULT is not changed by the reload.

A reset of the register domain alone has these effects at the ports:

- No transfer is acknowledged while the reset lasts. A transfer in progress
  when the reset asserts gets no acknowledge. A request still held when the
  reset ends is served as a new transfer.
- A COMMAND whose handshake had started may or may not be carried out, and its
  outcome is not reported. Read STATUS to find out.
- RESULT reads 0. The shadow registers return to their defaults once any
  handshake in progress at the reset has ended. A shadow read or write that
  arrives before then is held until they have, so every read after the reset
  returns the defaults.
- A read of STATUS, EFFECTIVE or CLAMPS is held until the first snapshot after
  the reset has arrived.
- The active configuration, the acquisition, ``trig_*`` and the readout stream
  are untouched.


Measured values
===============

The following value depends on the implementation. The testbench measures it
in every run and fails a run in which it exceeds its bound. The age is the
time from the sample domain's capture of a snapshot to a ``clk_reg`` edge at
which a read would return it. From one capture to the copy of the next, the
request and the acknowledge cross between the domains five times, three times
into ``clk_reg`` and twice into ``clk_sample``, and each crossing is seen
within three edges of the receiving clock. The age is therefore at most nine
``clk_reg`` periods and six ``clk_sample`` periods, so the bound depends on the
speed grade. The measured figure is the same in all twelve bench runs of the
run *Bench closure*, which ran the sample clock at 6.45 ns.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Value
     - Measured
     - Bound
   * - largest age of the STATUS, EFFECTIVE and CLAMPS snapshot
     - 8.35 ``clk_reg`` cycles at 6.45 ns
     - 10.94 ``clk_reg`` cycles (218.7 ns) at 6.45 ns, 10.71 ``clk_reg``
       cycles (214.3 ns) at 5.714 ns
