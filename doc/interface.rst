Chipinge-VA interface
=====================

Chipinge-VA turns pairs of ultrasound frames, delivered one lateral A-line at a
time, into four Cartesian output planes per frame pair. You drive it with an
AXI4-Stream of envelope samples from the frame-store DMA and receive an
AXI4-Stream of voxels for the volume writer. Configuration travels in-band on
the input stream, and replies come back in-band on the output stream. A
separate IEEE 1149.1 TAP starts and reads the memory BIST.

Everything on this page is seen at the ports of ``chipinge_va``. The partition
ports of ``va_slice`` are given at the end for integration and for the slice's
own timing budget.

Ports
-----

All stream ports are synchronous to ``clk``. ``tck`` is asynchronous to ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock, 125 MHz (8 ns) in operation, 50 MHz during scan shift
   * - ``rst_n``
     - in
     - 1
     - Core reset, asynchronous assertion, active low
   * - ``s_axis_tdata``
     - in
     - 64
     - Eight 8-bit envelope samples, or one configuration command
   * - ``s_axis_tvalid``
     - in
     - 1
     - Input beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - Input beat accepted when both valid and ready are high
   * - ``s_axis_tlast``
     - in
     - 1
     - Last beat of an A-line, or last beat of a configuration packet
   * - ``s_axis_tuser``
     - in
     - 2
     - Bit 0 marks a configuration beat, bit 1 marks the first beat of a
       pass. Bit 1 is ignored on a configuration beat
   * - ``m_axis_tdata``
     - out
     - 64
     - Eight 8-bit voxels, or one reply
   * - ``m_axis_tvalid``
     - out
     - 1
     - Output beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - Output beat taken when both valid and ready are high
   * - ``m_axis_tlast``
     - out
     - 1
     - Last voxel beat of a lateral step, and every reply beat
   * - ``m_axis_tuser``
     - out
     - 2
     - Bit 0 marks a reply beat, bit 1 marks the first voxel beat of a pass
   * - ``scan_in``
     - in
     - 16
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - Scan chain outputs, driven from rising-edge flip-flops
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. It is registered once inside, so the chains shift
       from the first rising edge after the one that samples it high, and
       capture from the first edge after the one that samples it low. While
       the registered enable is high, no SRAM access starts
   * - ``scan_mode``
     - in
     - 1
     - Scan test mode: bypasses the reset synchronizer. The matcher's clock
       gate opens with the registered ``scan_en``, not with ``scan_mode``
   * - ``tck``
     - in
     - 1
     - TAP clock, up to 20 MHz
   * - ``tap_trst_n``
     - in
     - 1
     - TAP reset, asynchronous, active low
   * - ``tap_tms``
     - in
     - 1
     - TAP mode select, sampled on the rising edge of ``tck``
   * - ``tap_tdi``
     - in
     - 1
     - TAP data in, sampled on the rising edge of ``tck``
   * - ``tap_tdo``
     - out
     - 1
     - TAP data out, changes on the falling edge of ``tck``, low outside Shift-IR and Shift-DR

Both streams follow AXI4-Stream. A beat is transferred in a cycle in which
valid and ready are both high. Once valid is high, the sender must keep the
beat unchanged until it is taken. The block never lowers ``m_axis_tvalid`` or
changes an output beat before it is taken, and it may raise or lower
``s_axis_tready`` at any time.

Input stream
------------

Lines
~~~~~

A lateral step carries one A-line of frame A and then the A-line of the same
lateral position of frame B. Each A-line is 128 beats. Beat ``w`` of a line
carries depth samples ``8w`` to ``8w + 7``, sample ``8w + i`` in bits
``8i + 7`` to ``8i``. Samples are unsigned 8-bit envelope values.
``s_axis_tlast`` must be high on beat 127 of every line and low on its other
beats.

The block finds the lines by counting beats, and it checks ``tlast`` against
the count. A short line (``tlast`` on a beat before 127) or a long line
(``tlast`` low on beat 127) sets the sticky ``STATUS.framing``. Nothing else
changes: the count goes on as if ``tlast`` were correct, so every beat is
stored and computed exactly as it would be in a well-formed stream, and
the following lines keep the position that the count gives them. Until the
source's lines end on a counted beat 127 again, every line sets ``framing``
again. A read command that follows the misframed beat in the stream returns
``framing`` set. Write 1 to bit 3 of ``STATUS`` to clear it.

A pass is the run of steps that shares one frame pair. The first beat of the
first frame A line of a pass has ``s_axis_tuser[1]`` high, and the steps of a
pass are numbered from 0 (the lateral line index ``n``). A pass ends when the
next beat with ``s_axis_tuser[1]`` high is presented, wherever the beat count
places it, or when an end-of-pass command is executed (see ``CONTROL``). A
line beat with ``s_axis_tuser[1]`` high after beat 0 of a line, as the block
counts it, ends the pass there as an end-of-pass command inside a line does.
It sets ``STATUS.framing`` and starts the new pass as its beat 0. The first
line after an end-of-pass command starts a new pass whether or not
``s_axis_tuser[1]`` is high. The stream must carry whole steps. A pass cut
inside a step, wherever it is cut, produces one output step for each step
whose frame B line is complete, and the lines of the cut step read as 0.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A configuration packet is one or more beats with ``s_axis_tuser[0]`` high,
presented between lines, the last of them with ``s_axis_tlast`` high. Each
command executes on its own beat whatever its ``tlast``, so a packet is never
discarded. A packet is open from a configuration beat with ``tlast`` low until
a configuration beat with ``tlast`` high. A line beat that arrives while a
packet is open sets ``STATUS.framing`` and closes the packet. Each beat is one
command:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 63:56
     - opcode
     - 0x01 write register, 0x02 read register, any other value no operation
   * - 55:48
     - address
     - Register address
   * - 47:32
     - tag
     - Returned unchanged in the reply
   * - 31:0
     - data
     - Write data, ignored for a read

Commands execute in order. A read that names an unused address replies with
data 0. A write to an unused or read-only address is ignored.

A configuration beat inside a line, that is after beat 0 and before beat 127
of the line as the block counts it, sets ``STATUS.framing``. Its command still
executes, exactly as between lines, and the beat is not counted, so the line
goes on with the next line beat and the data path is unchanged. The flag is
set in the cycle in which the command executes, after its effect:

* A read inside a line returns ``framing`` as it was before the beat. A read
  after it returns the flag set.
* A write of 1 to bit 3 of ``STATUS`` inside a line leaves ``framing`` set,
  because a framing error and a clear in the same cycle leave the flag set.
  The block takes one beat a cycle, so this is the only case in which both
  come together.
* An end-of-pass command inside a line ends the pass as a cut pass (see
  Lines). Configuration beats that follow it set
  ``framing`` too, up to the next line beat, which starts a new pass as its
  beat 0.

Output stream
-------------

Voxel beats
~~~~~~~~~~~

Each lateral step produces 512 voxel beats, four planes of 1,024 depth voxels.
Beat ``k`` of a step holds plane ``p = k mod 4`` at depth group ``g = k div 4``,
that is depth voxels ``8g`` to ``8g + 7``, voxel ``8g + i`` in bits ``8i + 7`` to
``8i``. ``m_axis_tlast`` is high on beat 511 of every step, and
``m_axis_tuser[1]`` is high on beat 0 of step 0 of each pass. A pass of ``N``
steps produces exactly ``N`` output steps, in order.

Reply beats
~~~~~~~~~~~

Every read command produces one reply beat, with ``m_axis_tuser[0]`` and
``m_axis_tlast`` high. Bits 63:56 hold 0x02, bits 55:48 the address, bits 47:32
the command's tag and bits 31:0 the register's value at the time the command
executed. Replies leave in the order of their commands. A reply leaves at the
first step boundary after its command, that is after the beat with
``m_axis_tlast`` high that ends the step in progress, or at once if no step is
in progress. While ``m_axis`` holds a beat that has not been taken, the first
beats of the next step can already wait behind it, and a reply whose command
executes after that leaves after that step. A step is in progress from its
beat 0 to its beat 511. The configuration decoder queues up to eight replies,
and two more can wait in the output register and its skid buffer. While the queue is full the decoder
takes no command, and two more commands can wait in the input registers, so
with the output held the block accepts at most twelve read commands before
``s_axis_tready`` goes low.

Voxel arithmetic
----------------

The output is defined here bit for bit, and the reference model implements
exactly these steps. All shifts of signed values are arithmetic (they round
towards minus infinity). ``c`` is the lateral step index within the pass, ``z``
the depth index (0 to 1,023) and ``G = z div 8`` the depth group.

Corrections
~~~~~~~~~~~

Each frame ``f`` of a pass (A or B) has a correction made of a drift ``D_f``,
signed 16-bit in units of 1/256 line, and a tilt ``T_f``, signed 16-bit in
units of 2^-16 line per depth sample. The lateral offset of depth group ``G``
in frame ``f``, in units of 1/256 line, is::

    X_f(G) = D_f + ((T_f * 8 * G) >>> 8)

The whole depth group uses this offset. Its integer line is
``l_f = c + (X_f(G) >>> 8)`` and its lateral fraction ``x_f = X_f(G) & 255``.

Every correction that enters a pass is saturated so that the lateral shift
stays inside the window. The tilt is first limited to -832 to 832. Then, with
``L = (|T_f| * 1023) >> 8``, the drift is limited to ``-(3328 - L)`` to
``3328 - L``. If either limit changed a value, ``STATUS.saturated`` is set
when the correction is computed, for frame A at the pass's first line and
for frame B in the cycle in which ``STATUS.matching`` falls. The line ``l_f``
then lies between ``c - 14`` and ``c + 13``.

Samples
~~~~~~~

``S_f(l, z)`` is sample ``z`` of line ``l`` of frame ``f`` in the current pass.
It is 0 where ``l`` is below 0 or at or beyond the number of steps in the
pass, and where ``z`` is 1,024.

Bilinear interpolation
~~~~~~~~~~~~~~~~~~~~~~

With the axial fraction ``a_f`` of frame ``f`` from ``GEOMETRY``::

    t0 = S_f(l_f,     z) * (256 - a_f) + S_f(l_f,     z + 1) * a_f
    t1 = S_f(l_f + 1, z) * (256 - a_f) + S_f(l_f + 1, z + 1) * a_f
    v_f = (t0 * (256 - x_f) + t1 * x_f + 32768) >> 16

``v_f`` is an unsigned 8-bit value.

Compounding
~~~~~~~~~~~

With the elevation weights ``wA[p]`` and ``wB[p]`` of plane ``p`` (unsigned
8-bit, units of 1/256)::

    voxel[p] = min(255, (wA[p] * v_A + wB[p] * v_B + 128) >> 8)

Registration
------------

The block matcher measures how far frame B is shifted laterally against frame
A in the registration window. The window covers the first ``P`` lines of a pass
(``REG_WINDOW.lines``, at most 8) and eight blocks of two beats in depth. Block
``k`` (0 to 7) covers beats ``b0 + k d`` and ``b0 + k d + 1``, that is samples
``x_k = 8 (b0 + k d)`` to ``x_k + 15``, where ``b0`` is
``REG_WINDOW.start_beat`` and the block stride ``d = 2^(m+1)`` beats follows
from ``REG_WINDOW.stride`` (``m``). During those lines the beats of the blocks
are copied into the patch memories as they arrive.

.. list-table::
   :header-rows: 1

   * - ``stride`` (``m``)
     - Block stride ``d``
     - Largest ``b0``
     - Depth spanned by the blocks
   * - 0 (reset)
     - 2 beats
     - 112
     - 128 samples, one contiguous band
   * - 1
     - 4 beats
     - 98
     - 240 samples
   * - 2
     - 8 beats
     - 70
     - 464 samples
   * - 3
     - 16 beats
     - 14
     - 912 samples

A larger ``b0`` acts as the largest, so the last block always ends at beat 127
or before.

Let ``Pn`` be the number of lines captured, which is ``P`` unless the pass ended
first. If ``Pn`` is below 5 or ``P`` is 0, no match is made and the relative
correction is zero. Otherwise, for each block and each shift ``s`` from -2 to
2::

    SAD(k, s) = sum over l = 2 .. Pn - 3, j = 0 .. 15 of
                | A(l, x_k + j) - B(l + s, x_k + j) |

The best whole-line shift ``s_k`` has the lowest SAD. Shifts are tried in the
order 0, -1, 1, -2, 2 and a later one wins only with a strictly lower SAD.

The matcher then refines ``s_k`` to 1/16 line by fitting a V through the SADs
on both sides of it. With ``a = SAD(k, s_k - 1)``, ``b = SAD(k, s_k)``,
``c = SAD(k, s_k + 1)`` and ``e = max(a, c) - b``::

    q   = (16 |a - c| + e) div (2 e)
    f_k = q if a > c, else -q
    r_k = 16 s_k + f_k

``f_k`` is 0 when ``s_k`` is -2 or 2, or when ``e`` is 0. Because ``e`` is at
least ``|a - c|``, ``f_k`` lies between -8 and 8, and the refined shift ``r_k``
(in 1/16 line) between -32 and 32. A V is fitted rather than a parabola,
because a SAD grows linearly on both sides of its minimum. The line fit
through the block centres is::

    S1    = sum of r_k
    W     = sum of (2k - 7) * r_k
    T_rel = (W * 3121) >>> (10 + m)
    D_rel = 2 * S1 - ((T_rel * (16 b0 + 56 d + 15)) >>> 9)

With ``m`` 0 and every ``f_k`` 0 these are exactly the corrections of a
whole-line fit of ``s_k``.

The rounding of ``f_k`` adds at most 1/32 line to a block, and the V is exact
where the image changes linearly from line to line across a block. On tissue
whose speckle spans a few lines laterally, with ``P`` 8, stride 16 beats and
``b0`` 7, and for lateral shifts within 1.2 lines at every depth, the lateral
offset of one pass at depth 0 and at depth 1,023 is within about 1/12 line
rms and seldom more than 1/3 line off. Frame B's
correction adds up the passes since the last restart, so its error grows by
about 1/12 line times the square root of the number of passes, and at depth
1,023 by a further 1/128 line per pass on average, because ``T_rel`` is
rounded down. Blocks in anechoic
regions, or speckle that changes from one line to the next, carry no sub-line
information and raise these errors. With the contiguous band of stride 2 beats
the tilt is measured over 128 samples, so the error at the ends of the depth
is about seven times larger. Use stride 16 beats unless the blocks must avoid
part of the depth.

Corrections are absolute. Frame A of the first pass after reset, and of the
first pass after a registration restart, takes ``CORR_BASE`` (drift and tilt),
saturated. Frame A of every other pass takes frame B's saturated correction of
the previous pass. Frame B takes ``D_A + D_rel`` and ``T_A + T_rel`` (17-bit
sums), saturated. The host normally leaves ``CORR_BASE`` at zero and sets
``CONTROL.restart`` at the start of each sweep.

Registers
---------

Registers are 32 bits wide. Reads return the value last written, not the copy
in use, except where the table says otherwise. Bits outside the fields are
not stored and read as 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - read
     - 0x5641_0100
     - Block identifier and revision
   * - 0x01
     - ``CONTROL``
     - write
     - 0
     - bit 0 ``restart``: restart registration at the next pass. bit 1
       ``end_pass``: end the current pass now. Reads as 0
   * - 0x02
     - ``GEOMETRY``
     - read, write
     - 0
     - bits 7:0 axial fraction ``a_A``, bits 15:8 axial fraction ``a_B``
   * - 0x03
     - ``WEIGHTS_A``
     - read, write
     - 0x20_60_A0_E0
     - ``wA[p]`` in bits ``8p + 7`` to ``8p``
   * - 0x04
     - ``WEIGHTS_B``
     - read, write
     - 0xE0_A0_60_20
     - ``wB[p]`` in bits ``8p + 7`` to ``8p``
   * - 0x05
     - ``REG_WINDOW``
     - read, write
     - 0x0000_3808
     - bits 3:0 ``lines`` (``P``, values above 8 act as 8), bits 14:8
       ``start_beat`` (``b0``, values above ``126 - 7 d`` act as
       ``126 - 7 d``), bits 17:16 ``stride`` (``m``, block stride
       ``d = 2^(m+1)`` beats)
   * - 0x06
     - ``CORR_BASE``
     - read, write
     - 0
     - bits 15:0 drift, bits 31:16 tilt, both signed
   * - 0x08
     - ``STATUS``
     - read, write 1 to clear
     - 0
     - bit 0 ``saturated`` (sticky), bit 1 ``matching`` (read only), bit 2
       ``bist_mode`` (read only, reads 0, see Memory BIST), bit 3
       ``framing`` (sticky, set by a misplaced ``s_axis_tlast`` or a
       configuration beat inside a line, see Input stream)
   * - 0x09
     - ``CORR_A``
     - read
     - 0
     - Frame A correction of the latest pass: bits 15:0 drift, 31:16 tilt
   * - 0x0A
     - ``CORR_B``
     - read
     - 0
     - Frame B correction of the latest pass, as ``CORR_A``
   * - 0x0B
     - ``MATCH``
     - read
     - 0
     - Best shifts of the latest match, ``s_k`` as 3-bit two's complement in
       bits ``3k + 2`` to ``3k``
   * - 0x0C
     - ``PASS_COUNT``
     - read
     - 0
     - bits 15:0 passes started since reset, wrapping

The patch closes on the last block beat of frame B line ``P - 1`` when ``P``
lines arrive, or when the pass ends before that. ``CORR_A``, ``CORR_B`` and
``MATCH`` are updated when the corrections of a pass are known, which is at
the pass's first line for ``CORR_A`` and when its match ends for the others.
Without a match (``P`` 0, or fewer than five lines) ``CORR_B`` and ``MATCH`` are
updated in the cycle in which ``STATUS.matching`` falls, a few cycles after the
patch closes (for ``P`` 0 at the pass's first line), and ``MATCH`` reads 0.
``STATUS.matching`` is high from the close of the patch until the frame B
correction has been sent. A read executed right after the
command or line beat that closes the patch already returns it set, so you can
poll ``matching`` after an ``end_pass`` and read ``CORR_B`` and ``MATCH`` once it
reads 0.

When writes take effect
~~~~~~~~~~~~~~~~~~~~~~~

``GEOMETRY``, ``WEIGHTS_A``, ``WEIGHTS_B`` and ``REG_WINDOW`` are double
buffered. A write takes effect at the start of the next pass, so every step of
a pass uses one set of values. A write that arrives while a pass is being
output changes nothing in that pass. Two writes to one register before a pass
starts leave the later value. ``CORR_BASE`` is read when a restart is
applied, which is when the next pass's first beat is taken.
``CONTROL.restart`` applies to the next pass that starts after the write.
``CONTROL.end_pass`` takes effect before the command that follows it. An
``end_pass`` with no pass open does nothing.

Flow control and ordering
-------------------------

Window credits
~~~~~~~~~~~~~~

Each partition holds lines ``c - 14`` to ``c + 14`` of both frames around the
step ``c`` that its lanes compute, in 30 line slots per frame. Line ``n`` may be
written once step ``n - 16`` is complete in every partition, so the input can
run up to 16 steps ahead of the output. Step ``c`` starts once line ``c + 14``
of frame B has arrived, or the pass has ended, and the pass's corrections have
arrived.

Pass boundary
~~~~~~~~~~~~~

The first beat of a new pass is held (``s_axis_tready`` low) until every step
of the previous pass has been computed in every partition, the matcher has
released the patch memories and the previous pass's frame B correction has
been sent. Frame A of the new pass therefore always takes that correction, or
``CORR_BASE`` after a restart, however short the previous pass was. Between passes the output therefore drains.
While the first beat of a new pass is held, configuration beats behind it wait
too.

Registration loop
~~~~~~~~~~~~~~~~~

From the cycle in which the matcher decides the refined shift of the last
block of a pass, the new frame B correction is in use in every partition 10
cycles later, against a limit of 12. A correction takes priority over
configuration writes that wait in the decoder, and a write already in the
configuration chain moves ahead of it without stalling it, so the figure is
the same with or without a write in the chain.

Patch band
~~~~~~~~~~

The beats of the registration blocks in the first ``P`` lines are written
into the patch memories one every second cycle, because each of them is
written into a 32-bit memory in two halves. Whenever the two input registers
are empty, as at the start of a band, they can accept three block beats back
to back.

Replies against voxels
~~~~~~~~~~~~~~~~~~~~~~

A reply never splits a step. When a reply and the first beat of a step are
both ready at a step boundary, the reply goes first.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Leaves
   * - ``rst_n``
     - 4 cycles of ``clk``
     - Every register on ``clk``: streams, windows, matcher, replies,
       configuration (back to reset values) and the BIST sequencer and engines
     - The TAP and its BIST results
   * - ``tap_trst_n``
     - 1 cycle of ``tck``, or any time when ``tck`` is stopped
     - The TAP state machine (Test-Logic-Reset), the instruction (IDCODE),
       ``MBIST_CTRL`` (every field), ``MBIST_STATUS``, and the BIST start
       synchronizer on ``clk``
     - Every other register on ``clk``. A BIST run in progress carries on, and
       its result is not captured by the TAP

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer, so the logic leaves reset on the second rising edge of ``clk``
after ``rst_n`` rises. While the core is in reset, ``s_axis_tready`` and
``m_axis_tvalid`` are low. The first beat offered in the first cycle after the
logic leaves reset is accepted. The four-cycle minimum covers the two synchronizer
stages and two cycles of margin. A core reset in mid-stream drops every beat not yet
taken on the output and every partial pass. The next input beat after the
reset must start a new pass.

With ``scan_mode`` high, ``rst_n`` bypasses the synchronizer and drives every
register's reset directly. Hold it high from before ``scan_mode`` rises until
after it falls: the scan patterns assume that no register is reset during
shift or capture. Hold ``tap_trst_n`` high over the same time as well,
because it resets the BIST start synchronizer, whose flip-flops are on the
chains, and keep the TAP idle with ``tap_tms``.

Memory BIST
-----------

The TAP has a 4-bit instruction register. After ``tap_trst_n`` or five cycles
with ``tap_tms`` high the instruction is ``IDCODE``. Test-Logic-Reset reached
with ``tap_tms`` keeps ``MBIST_CTRL`` and ``MBIST_STATUS``.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - ``IDCODE``
     - 0001
     - 32-bit identification code 0x3C5A_0C0B, below
   * - ``MBIST_CTRL``
     - 1000
     - 22 bits, read and write, below
   * - ``MBIST_STATUS``
     - 1001
     - 22 bits, read only, below
   * - ``BYPASS``
     - 1111 and every unused code
     - 1 bit

Capture-IR loads 0001. Data registers shift least significant bit first.
``MBIST_CTRL`` and the instruction take the shifted value on the rising edge
of ``tck`` that leaves Update-DR or Update-IR.

``IDCODE`` has the field layout of IEEE 1149.1:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 31:28
     - Version
     - 3
   * - 27:12
     - Part number
     - 0xC5A0
   * - 11:1
     - Manufacturer identity
     - 0x605
   * - 0
     - Fixed
     - 1

The version tells you which mask revision you hold. Release 1.3 reads
version 3, release 1.2 reads version 2, and the releases before it read
version 1. Every version bit is
driven by its own tie cell (``u_tap.u_version.u_bit0`` to ``u_bit3``), which
layout keeps in place with a spare tie of the other polarity beside it. A
revision of the metal layers alone can therefore move any bit onto its spare
and step the version, and the part and manufacturer fields stay as they are.
Because the netlist is proved equal to the RTL, the tie cells of
``va_idcode_version`` must be changed to the new version together with the
metal revision.

``MBIST_CTRL``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 0
     - ``start``
     - A rising level starts a BIST run. Write 0 before the next run
   * - 1
     - ``inject``
     - Flip one bit on every write of the run, at the macro, address and bit below
   * - 6:2
     - ``macro``
     - Macro number of the injected fault
   * - 15:7
     - ``address``
     - Address of the injected fault
   * - 21:16
     - ``bit``
     - Bit of the injected fault

``MBIST_STATUS``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 0
     - ``done``
     - The run has finished and the fields below are valid
   * - 1
     - ``fail``
     - At least one read differed from the expected data
   * - 6:2
     - ``macro``
     - Macro of the first failing read
   * - 15:7
     - ``address``
     - Address of the first failing read
   * - 21:16
     - ``bit``
     - Lowest failing bit of that read

Macro numbers are ``4 x slice + index`` for the window memories (index 0 frame
A even lines, 1 frame A odd, 2 frame B even, 3 frame B odd) and 16 and 17 for
the matcher's reference and search memories. A location outside every memory
(macro 18 to 31, or an address above 255 or a bit above 31 in macros 16 and
17) plants no fault. With ``fail`` 0 the location fields are 0.

A run tests all 18 memories at once with March C- (ascending w0; ascending
r0 w1; ascending r1 w0; descending r0 w1; descending r1 w0; ascending r0) on all
addresses, all-zero and all-one words. The first failing read is the one with
the lowest operation count since its engine started. A tie goes to the lowest
macro number, and within a word to the lowest bit. A run takes about 5,200
cycles of ``clk``.

Writing ``start`` from 0 to 1 clears ``done`` in the TAP at once. The start
level crosses into ``clk`` through a two-stage synchronizer, and its rising
edge starts a run. You can write the start of a new run at any time, also
while the previous run is still returning its results, and the new run
reports only its own. Starting a run holds ``s_axis_tready`` low and drops the
voxels and replies in flight and the commands not yet executed. Only a beat
already on ``m_axis`` stays there until it is taken, so a read can go without
a reply. Traffic resumes only after a core reset.

Write ``start`` only once the core has left reset. The start synchronizer is
reset only with the TAP, and the core's reset holds the previous level at 1,
so a rising level that reaches the core while it is in reset starts no run. A
``start`` bit left at 1 through a core reset starts no new run either. A start
written while ``rst_n`` is low leaves ``done`` 0 until the next start. A
``start`` left at 1 through a core reset keeps what ``MBIST_STATUS`` showed,
``done`` 0 if the reset aborted the run. In both cases writing ``start`` 0 and
then 1 starts a run.

``STATUS.bist_mode`` is set from the start of a run until the next core reset.
The block takes no command in that time, and the core reset clears the field,
so every reply reads it as 0. Read the BIST state through ``MBIST_STATUS``.
When every engine has finished, the done level crosses back into ``tck``
through a two-stage
synchronizer. On its rising edge the TAP samples ``fail`` and the location,
which are stable while done is high, and it keeps them only if done is still
high three ``tck`` cycles later. The TAP's copies change only on a new start or a
TAP reset, so a core reset after a run leaves the result readable. A core reset
during a run aborts it, and so does one that clears done before the TAP has
kept the result. The TAP then shows ``done`` 0 until the next start, and it
never shows ``done`` 1 with ``fail`` 0 for a run that found a fault.

Releases 1.0 to 1.2
-------------------

This page describes release 1.3. Releases 1.0 to 1.2 differ from it in the
cases below, which you can avoid on those parts as the last column says. The
last three rows are behaviour that 1.3 keeps and that this page now states.

.. list-table::
   :header-rows: 1
   :widths: 28 38 34

   * - Case
     - Releases 1.0 to 1.2
     - To avoid it
   * - A pass ends before its first frame B line, and the next pass follows
       at once
     - The next pass can start before the short pass's frame B correction
       is sent. Its frame A takes the correction of the pass before, so a
       restart written for it is lost, and its first steps can use the short
       pass's correction in place of its own.
     - After such a pass, read ``STATUS`` and send the next pass's first beat
       only once ``matching`` reads 0.
   * - A beat with ``s_axis_tuser[1]`` high that the beat count does not place
       at beat 0 of a line
     - The flag is ignored and the new pass is taken into the open one, so
       ``PASS_COUNT`` is one short and the output of both passes is wrong.
     - Send an ``end_pass`` command before the first beat of each pass. It
       ends the open pass wherever the count is, and the next line beat
       starts a new pass.
   * - ``STATUS`` read by the command right after the one that closes the
       patch
     - ``matching`` reads 0 for that command, so a host that then reads
       ``CORR_B`` gets the previous pass's value.
     - Put one other command, such as a read of ``ID``, between ``end_pass``
       and the first read of ``STATUS``.
   * - A BIST start written while the previous run's results return, from
       about when its engines finish until its done reaches the TAP
     - The new run can report a fault as a pass or at a wrong place, or never
       show ``done``. A stale result beat can also stay on the return chain
       and spoil every later run until a core reset.
     - Write the next start only once ``MBIST_STATUS`` reads ``done`` 1, or
       apply a core reset before it.
   * - ``start`` written while ``rst_n`` is low
     - No run starts, as in 1.3.
     - Write ``start`` 0 and then 1 once the core has left reset.
   * - Replies queued when a BIST run starts
     - They are dropped, as in 1.3.
     - Wait for the replies of your reads before you start a run.
   * - ``STATUS.bist_mode``
     - Reads 0 in every reply, as in 1.3.
     - Read ``MBIST_STATUS``.

Partition ports
---------------

Every ``va_slice`` has the same ports. Chains enter on the west edge and leave
on the east edge, except the voxel return chain, which runs east to west. The
scan ports and the controls from the top are on the north edge, under the
top's band.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - north
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - north
     - Synchronized core reset from the top
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - north
     - Scan controls
   * - ``slice_id``
     - in
     - 2
     - north
     - Partition number, tied at the top
   * - ``credit``
     - out
     - 1
     - north
     - One-cycle pulse when the lanes finish reading a step
   * - ``correction_loaded``
     - out
     - 1
     - north
     - One-cycle pulse when a pass's frame B correction is in use. The top
       leaves it unconnected and its registration-loop assertion watches it
   * - ``fwd_in_valid``, ``fwd_in_data``, ``fwd_in_last``, ``fwd_in_frame``,
       ``fwd_in_first``, ``fwd_in_end``
     - in
     - 1, 64, 1, 1, 1, 1
     - west
     - Forward stream: a line beat, its frame (1 for B), first beat of a pass,
       and an end-of-pass marker without data
   * - ``fwd_out_*``
     - out
     - as above
     - east
     - Forward stream to the next partition, from the entry register
   * - ``cfg_in_valid``, ``cfg_in_addr``, ``cfg_in_data``
     - in
     - 1, 8, 32
     - west
     - Configuration chain
   * - ``cfg_out_*``
     - out
     - as above
     - east
     - Configuration chain to the next partition, from the entry register
   * - ``ret_in_valid``, ``ret_in_data``, ``ret_in_last``, ``ret_in_first``,
       ``ret_in_bist``
     - in
     - 1, 64, 1, 1, 1
     - east
     - Return chain from the next partition into the skid buffer
   * - ``ret_in_ready``
     - out
     - 1
     - east
     - Skid buffer ready, from a register
   * - ``ret_out_*``
     - out
     - as ``ret_in_*``
     - west
     - Return chain towards the top
   * - ``ret_out_ready``
     - in
     - 1
     - west
     - Ready from the west neighbour
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - north
     - Chain ``j`` of the partition enters at ``scan_in[j]`` and leaves at
       ``scan_out[j]``. ``u_slice<k>`` serves chains ``4k`` to ``4k + 3`` of
       the block

Partition chains
~~~~~~~~~~~~~~~~

Each chain is registered once in each partition, at the edge where it enters,
and that register drives the chain's output port on the far edge.

The forward stream carries every line beat of the pass (``fwd_in_frame`` 0 for
frame A, 1 for frame B, ``fwd_in_last`` on beat 127) and one end-of-pass marker
(``fwd_in_end`` high, no data) when a pass ends. ``fwd_in_first`` is high on
beat 0 of line 0 of frame A. Partition ``s`` keeps beats ``32s`` to ``32s + 32``
of every line (``u_slice3`` only 32 beats, and its missing overlap word reads
as zero). Beat ``w`` of line ``n`` of frame ``f`` is written to memory
``2f + (n mod 2)`` at address ``33 x ((n div 2) mod 15) + w - 32s``.

Configuration chain messages:

.. list-table::
   :header-rows: 1

   * - Address
     - Data
     - Action in the partition
   * - 0x02, 0x03, 0x04
     - as ``GEOMETRY``, ``WEIGHTS_A``, ``WEIGHTS_B``
     - Stored as pending. Copied into use when the first beat of the next pass
       reaches the partition
   * - 0x10 + t
     - bits 15:0 drift, 31:16 tilt, saturated
     - Frame A correction of the pass with tag ``t``
   * - 0x12 + t
     - as above
     - Frame B correction of the pass with tag ``t``. The pass's steps may
       start once this has arrived
   * - 0x20
     - bit 0 inject, bits 5:1 macro, 14:6 address, 20:15 bit
     - Start BIST: stop the lanes, drop the output FIFO and run the engine
   * - any other
     - none
     - Ignored

The tag ``t`` of a pass is its index since reset modulo 2, the first pass
after reset having index 0. Correction buffers are kept for both tags, so the
corrections of the next pass may arrive before its first beat.

Return chain: a partition sends its own 128 beats of a step, then forwards
beats from its east neighbour up to and including one with ``ret_in_last``
high. ``u_slice3`` (``slice_id`` 3) sets ``last`` on its own final beat of
each step. ``ret_out_first`` is set by ``u_slice0`` on beat 0 of step 0 of a
pass. After a BIST run each partition sends one beat with ``ret_out_bist``
high, its own result, and then forwards in the same way:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - fail
   * - 2:1
     - local memory index of the first failing read
   * - 11:3
     - address
   * - 17:12
     - lowest failing bit
   * - 47:32
     - operation count of the first failing read since the engine started
