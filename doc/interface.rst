Olearia-DRE interface
=====================

The engine re-renders up to five recorded GNSS bands. Each band buffers its
playback stream, reads it at a position that moves with a programmed delay, rate
and acceleration, interpolates between samples and rotates the carrier by the
same delay. This document gives what is seen at the ports and in the registers,
with the numbers that a testbench needs. ``B`` is the parameter ``NUM_BANDS``
(3 to 5, built with 3 after trial synthesis).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk_smp``
     - 7.820 ns (127.875 MHz), or 6.982 ns (143.22 MHz) in speed grade 140
     - trajectory, SRAM reads, datapath, band outputs
   * - ``clk_mem``
     - 10.000 ns
     - playback streams, SRAM writes, pass-through
   * - ``clk_ring``
     - 40.000 ns
     - register ring

The three clocks are asynchronous to each other. Both speed grades have the
same function and latency in clk_smp cycles. Where a time crosses from one
domain to another, it is given for each grade under Crossing times. Each domain has its own
active-low reset (``rst_smp_n``, ``rst_mem_n``, ``rst_ring_n``). A reset is
asserted asynchronously and released synchronously inside the block. All three
clocks must run while any reset is asserted, and a reset must be held for at
least one cycle of its own clock.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Function
   * - ``pb_data``
     - 32B
     - in
     - clk_mem
     - playback words, band b in bits ``[32b+31:32b]``
   * - ``pb_valid``
     - B
     - in
     - clk_mem
     - word offered
   * - ``pb_ready``
     - B
     - out
     - clk_mem
     - word accepted when ``pb_valid`` and ``pb_ready`` are high at an edge
   * - ``pt_in``
     - 136
     - in
     - clk_mem
     - pass-through bus in
   * - ``pt_out``
     - 136
     - out
     - clk_mem
     - pass-through bus out
   * - ``dac_data``
     - 24B
     - out
     - clk_smp
     - band b in ``[24b+23:24b]`` as ``{I[11:0], Q[11:0]}``
   * - ``dac_valid``
     - B
     - out
     - clk_smp
     - sample valid, one a cycle
   * - ``traj_data``
     - 64
     - in
     - clk_smp
     - trajectory word
   * - ``traj_valid``
     - 1
     - in
     - clk_smp
     - word offered
   * - ``traj_ready``
     - 1
     - out
     - clk_smp
     - high whenever the clk_smp logic is out of reset
   * - ``traj_epoch``
     - 1
     - in
     - clk_smp
     - epoch strobe
   * - ``ring_in_data``, ``ring_in_valid``
     - 16, 1
     - in
     - clk_ring
     - register ring in
   * - ``ring_out_data``, ``ring_out_valid``
     - 16, 1
     - out
     - clk_ring
     - register ring out
   * - ``clk_smp``, ``clk_mem``, ``clk_ring``
     - 1 each
     - in
     -
     - clocks
   * - ``rst_smp_n``, ``rst_mem_n``, ``rst_ring_n``
     - 1 each
     - in
     -
     - resets, active low
   * - ``scan_mode``, ``scan_en``
     - 1 each
     - in
     -
     - test controls, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - 16 each
     - in, out
     -
     - scan chains (``scan_out`` reads 0 until the chains are stitched)

Every output is registered. Inputs are sampled on the rising edge of their
clock.

Sample format
-------------

A sample is one byte ``{I[3:0], Q[3:0]}`` with I and Q in 4-bit two's
complement. A playback word holds four samples, sample 0 in bits ``[7:0]``.
Word w of a session holds stream samples 4w to 4w+3.

Band outputs are 12-bit two's complement I and Q. While ``dac_valid`` is low,
``dac_data`` of that band is zero.

Playback stream and buffer
--------------------------

Each band owns three 512 x 32 two-port SRAMs, 1536 words or 6144 samples
(48 us at 127.875 MHz, 42.9 us at 143.22 MHz). Word w is written to bank ``w mod 3`` at address
``(w div 3) mod 512``. Both domains count words modulo 3072 and samples modulo
12,288, so the mapping is the same on both sides of every wrap.

``pb_ready`` is high when the band is enabled, its session runs (see Sessions)
and the buffer has room. The buffer has room for word W when W lies less than
1504 words ahead of the reader's published tail as the writer sees it, which
keeps a guard of 32 words behind the tail. The writer's view follows the tail
with the delay that Crossing times gives. The first word accepted in a session
is word 0.

The reader publishes its tail, the oldest word its window still needs, but never
a tail beyond the written count that it has seen, so the tail may name the
first word not yet written. On every sample of a session from sample 0 of its
first epoch on, underflows included, the tail moves one word toward the oldest
word of the current window while it is below both that word and the written
count seen. It never moves back. A stream that stops therefore holds the tail
at the written count, however far the read point runs on, and the reader's
underflow test (see Validity and underflow) uses that tail when the stream
resumes.

Trajectory
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[63:61]``
     - band (values of B and above are ignored)
   * - ``[60:59]``
     - field: 0 delay, 1 rate, 2 acceleration, 3 ignored
   * - ``[58:52]``
     - reserved, ignored
   * - ``[51:0]``
     - value

.. list-table::
   :header-rows: 1

   * - Field
     - Format
     - Unit of the LSB
   * - delay
     - unsigned, 20 integer and 32 fraction bits, modulo 2\ :sup:`20`
     - 2\ :sup:`-32` sample
   * - rate
     - signed two's complement
     - 2\ :sup:`-48` sample per sample
   * - acceleration
     - signed two's complement
     - 2\ :sup:`-64` sample per sample squared

A word is accepted when ``traj_valid`` and ``traj_ready`` are high at a clk_smp
edge, and is staged for its band and field. A later word for the same band and
field replaces the staged value. At an epoch every band loads the fields staged
since the last epoch, and the stage is emptied. A field that was not staged
keeps integrating. A word accepted at the same edge as an epoch belongs to the
next epoch.

From release 2.1, an epoch is a clk_smp edge at which ``traj_epoch`` is high and
was low at the edge before. A strobe held high for several edges is one epoch,
at its first edge, so a source may stretch it. Two epochs need the strobe low
for at least one edge between them. Words accepted at the later edges of a held
strobe, and constants that arrive while it is held, belong to the next epoch.
Up to release 2.0, every edge at which ``traj_epoch`` is high is an epoch, and
the strobe high on two edges in a row is two epochs.

The decoder takes epochs from its own release after ``rst_smp_n``, the third
clk_smp edge after ``rst_smp_n`` rises. From release 2.1, a strobe that rises
before that edge is lost even if it is still high there, and the source must
drop it for one edge before the next epoch. A strobe that rises at the third
edge is an epoch.

Integrator
----------

Each band holds a delay ``D`` with 20 integer and 64 fraction bits (modulo
2\ :sup:`20`) and a rate ``R``, signed, with 64 fraction bits, bounded to
plus or minus ``RMAX`` = 2\ :sup:`64` - 2\ :sup:`16` (that is,
1 - 2\ :sup:`-48` sample per sample). ``A`` is the acceleration in units of
2\ :sup:`-64`.

At an epoch, a staged delay loads ``D = value x 2^32``, a staged rate loads
``R = clamp(value x 2^16)`` and a staged acceleration loads ``A``. At every
other clk_smp edge:

.. code-block:: text

   D <= (D + R) mod 2^84
   R <= clamp(R + A)

where ``clamp`` limits to ``[-RMAX, RMAX]``. Both updates use the values from
before the edge. Each edge at which ``clamp`` changes its argument, on a load or
on a step, adds one to the band's saturation count.

The delay of sample k is ``d(k) = floor(D / 2^32)`` (20.32), taken from the
integrator after the edge of sample k. Sample 0 of an epoch takes the loaded
values; sample k takes the values after k steps. A field that is not loaded at
an epoch takes its normal step at that edge. The integrator runs on the free
clock, so it keeps stepping while its band is disabled. A controller that
re-enables a band should therefore load every field at the first epoch after
the enable.

Read point
----------

The read point of output sample k is ``t(k)`` in stream samples. At a band's
first epoch of a session:

.. code-block:: text

   t(0) = 2 + REF - d(0)

where ``REF`` is the reference delay register (an integer number of samples,
shared by all bands) and ``REF - d(0)`` is taken as a signed number modulo
2\ :sup:`20`. At every later sample, epochs included:

.. code-block:: text

   delta(k) = d(k) - d(k-1), as a signed number modulo 2^20
   t(k)     = t(k-1) + 1 - delta(k)

``t`` is kept exactly, with 32 fraction bits. A delay of ``REF`` thus reads
stream sample 0 at the window's first position, and bands with different delays
keep their difference from the first epoch on.

A first epoch with ``|REF - d(0)|`` of 2,048 samples or more, or a step with
``|delta(k)|`` of 2,048 samples or more, is a trajectory error: the band adds one
to its trajectory-error count and restarts its session.

With ``m = floor(t)`` and ``mu`` the top 16 bits of the fraction of ``t``
(unsigned, ``0 <= mu < 2^16``), the window is stream samples m-2 to m+3 and the
interpolator evaluates at m + mu/2\ :sup:`16`.

Validity and underflow
----------------------

Output sample k of a band is valid when all of these hold:

- the band is enabled and its session runs, and the band has had its first
  epoch in this session;
- ``m - 2 >= 0`` (the window does not lie before stream sample 0);
- the newest word of the window, ``floor((m+3)/4)``, is below the written count
  that the reader has seen (Crossing times gives when a word enters it);
- the oldest word of the window, ``floor((m-2)/4)``, is no more than 24 words
  behind the reader's published tail (the 32-word guard less 8 words for the
  crossing's round trip).

A sample that fails one of the first two conditions is zero and invalid, and is
not counted, whatever the last two give. A sample that meets the first two and
fails one of the last two is an underflow: it is output as zero with
``dac_valid`` low, and adds one to the band's underflow count. Sample k of
epoch E is tested against the written count and the tail, and moves the tail,
at clk_smp edge E + 3 + k, and its underflow is counted at edge E + 4 + k.
Each bank of the band reads only a word that the window needs and that the
writer has published, so a bank's ``B_MEN`` is low when its word is not needed,
in underflow, in reset and while the band is disabled.

The written count is compared as a signed lead of the read position over the
written count, kept without wrapping in clk_smp, so a pause of any length stays
an underflow and the stream can resume.

Interpolator
------------

The six samples ``x[0..5]`` (stream samples m-2 to m+3) of I and of Q are
filtered by six constant subfilters:

.. code-block:: text

   v[j] = sum over i of C[j][i] * x[i]

.. list-table::
   :header-rows: 1

   * - j
     - C[j][0]
     - C[j][1]
     - C[j][2]
     - C[j][3]
     - C[j][4]
     - C[j][5]
   * - 0
     - 0
     - 0
     - 120
     - 0
     - 0
     - 0
   * - 1
     - 6
     - -60
     - -40
     - 120
     - -30
     - 4
   * - 2
     - -5
     - 80
     - -150
     - 80
     - -5
     - 0
   * - 3
     - -5
     - -5
     - 50
     - -70
     - 35
     - -5
   * - 4
     - 5
     - -20
     - 30
     - -20
     - 5
     - 0
   * - 5
     - -1
     - 5
     - -10
     - 10
     - -5
     - 1

These are 120 times the coefficients of the fifth-order Lagrange polynomial on
the nodes -2 to 3, so the subfilters are exact integer sums. The polynomial is
evaluated by Horner's rule with 8 fraction bits, each product truncated toward
minus infinity:

.. code-block:: text

   h5 = v[5] * 2^8
   hj = v[j] * 2^8 + floor(h(j+1) * mu / 2^16)      for j = 4 down to 0
   y  = h0

``y`` is 120 x 2\ :sup:`8` times the interpolated sample. The Lebesgue
constant of these nodes in the centre interval is 1.39, so ``|y|`` stays below
2\ :sup:`19`.

Carrier rotation
----------------

The phase path extends the delay with a 4-bit count of its wraps. At the first
epoch of a session the count is zero. At every later sample the extended delay
moves by ``delta(k)`` modulo 2\ :sup:`24`:

.. code-block:: text

   e(k) = (e(k-1) + delta(k)) mod 2^24         (24.32, e(0) = d(0))
   P    = (e(k) * 2^32) * RATIO                (RATIO unsigned 8.24, as an integer)
   p    = bits [55:40] of P                    (phase in 2^-16 cycles)

Because 2\ :sup:`24` x ``RATIO`` is an integer, the phase does not step when the
delay wraps. The rotator multiplies the interpolated sample by
exp(-j 2 pi p / 2\ :sup:`16`), so a growing delay lowers the carrier frequency,
as for a delayed RF carrier.

Cosine and sine come from a CORDIC in rotation mode. The quadrant is ``p[15:14]``
and the angle within it ``z0 = p[13:0] x 2^4`` (units of 2\ :sup:`-20` cycle).
With ``x0 = 9949`` and ``y0 = 0``, fourteen iterations i = 0 to 13 run:

.. code-block:: text

   if z >= 0:  x' = x - (y >>> i);  y' = y + (x >>> i);  z' = z - ATAN[i]
   else:       x' = x + (y >>> i);  y' = y - (x >>> i);  z' = z + ATAN[i]

``>>>`` is an arithmetic shift (toward minus infinity), and ``ATAN[i]`` is
``round(atan(2^-i) / (2 pi) x 2^20)``:

.. code-block:: text

   131072 77376 40884 20753 10417 5213 2607 1304 652 326 163 81 41 20

The final x and y give ``(c, s)`` by quadrant: 0 gives ``(x, y)``, 1 gives
``(-y, x)``, 2 gives ``(-x, -y)`` and 3 gives ``(y, -x)``. ``c`` and ``s``
have a scale of about 2\ :sup:`14`.

The output is then:

.. code-block:: text

   wI = floor((yI * c + yQ * s) / 2^14)
   wQ = floor((yQ * c - yI * s) / 2^14)
   I  = sat12(floor((wI * GAIN + 2^21) / 2^22))
   Q  = sat12(floor((wQ * GAIN + 2^21) / 2^22))

``sat12`` limits to -2048 to 2047 and ``GAIN`` is the band's unsigned 16-bit
gain register. A gain of 34,953 (the reset value) maps a full-scale input of
value 8 to about 2,048.

Latency
-------

If clk_smp edge E is an epoch, output sample 0 of that epoch is registered at
edge E + 22 and sample k at edge E + 22 + k. From release 2.1, E is the edge at
which the strobe rises, however long it is then held. The output register
of a band is updated at every edge, valid or not. Fields loaded at an epoch,
and the constants applied at it, therefore take effect exactly 22 cycles after
the strobe, which the test set calibrates out.

Sessions
--------

A band's session joins its writer (clk_mem) and reader (clk_smp). A session
starts when the band is enabled and both sides have confirmed cleared word
counts. Either side ends it on its own reset, when the band is disabled, or on a
trajectory error, and the other side then ends it too. A new session then starts
by itself. A trajectory error at epoch E ends the session in clk_smp at edge
E + 3.

- ``pb_ready`` is low from shortly after the session ends until the new
  session runs. ``pb_ready`` is high no later than the new session runs in
  clk_smp. The first word accepted in the new session is word 0 of the
  stream.
- ``dac_valid`` is low from the edge after the one at which the session ends
  in clk_smp or a disable is in force there, and samples still in the
  pipeline are dropped. It stays low until the output of the new session's
  first epoch.
- A reset pulse of any width, on either domain, ends the session on both.

Crossing times gives both delays and the time a new session takes to start.

A playback source restarts its stream after it has seen ``pb_ready`` low
following a reset, a disable or a trajectory error. A word offered during that
time may be accepted into the ending session and is then discarded. Only a
low that comes once the end has reached clk_mem counts, because a low before it
can be the buffer's room: after a disable, once the time that Crossing times
gives for it has passed; after a trajectory error, ``rst_smp_n`` or
``rst_ring_n``, 12 clk_mem cycles after the end in clk_smp or the fall of
``rst_ring_n``.

Reset of one domain alone
-------------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_smp_n``
     - traj stage and integrators cleared, ``traj_ready`` and ``dac_valid`` low,
       session ends on both sides, statistics counts cleared. Ring constants and
       their copies keep their values. From release 2.1, the decoder still
       samples ``traj_epoch`` at every edge, so a strobe that is high during the
       reset, or rises before the third edge after ``rst_smp_n`` rises, gives
       no epoch until it has been low for one edge.
   * - ``rst_mem_n``
     - writers and pass-through registers cleared, ``pb_ready`` low,
       ``pt_out`` zero, session ends on both sides. Ring constants and their
       copies keep their values.
   * - ``rst_ring_n``
     - ring registers to their reset values (every band disabled),
       ``ring_out_valid`` low. The copies of the constants in clk_smp and
       clk_mem return to the reset values through a synchronised clear (see
       Crossing times), so every session ends.

A domain's reset ends when its synchroniser releases it, just after the second
edge of its clock after the port rises. An input port accepts no transfer while
the logic behind it is in reset, and a transfer in the first cycle after the
reset ends, sampled at the third edge, behaves as in normal operation:

- ``traj_ready`` is high from the second clk_smp edge after ``rst_smp_n``
  rises, and a word offered at the third edge is accepted.
- The ring node takes ring words from the third clk_ring edge after
  ``rst_ring_n`` rises, and the first valid word from then on is a command.
- ``pt_out`` is zero until ``pt_in`` sampled at the third clk_mem edge after
  ``rst_mem_n`` rises reaches it, two edges later.
- ``pb_ready`` stays low until the new session runs.

With ``scan_mode`` at 1 the synchronisers are bypassed and each reset ends as
its port rises.

Register ring
-------------

The ring carries packets of two 16-bit words, a command followed by a data
word. Each valid word passes through one register, so a word that enters at a
clk_ring edge leaves one edge later, with ``ring_out_valid``. Gaps with
``ring_in_valid`` low may fall anywhere. After ``rst_ring_n`` the first valid
word is a command.

.. list-table::
   :header-rows: 1

   * - Command bits
     - Meaning
   * - ``[15]``
     - 1 write, 0 read
   * - ``[14:12]``
     - reserved, forwarded unchanged
   * - ``[11:8]``
     - node; this block answers to node 1
   * - ``[7:0]``
     - register address

A command addressed to this node is acted on in flight. A write stores the data
word, which passes on unchanged. A read replaces the data word with the
register's value. The command word always passes unchanged. Commands for other
nodes pass unchanged.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - IDENT
     - R
     - 0xDE00 + 16L + B
     - identification, 0xDE23 as built from revision C
   * - 0x01
     - REF_LO
     - RW
     - 0
     - reference delay, bits 15:0, held until REF_HI is written
   * - 0x02
     - REF_HI
     - RW
     - 0
     - reference delay, bits 19:16 in ``[3:0]``; writing it commits both halves
   * - 0x10 + 8b
     - CTRL
     - RW
     - 0
     - ``[0]`` band enable
   * - 0x11 + 8b
     - RATIO_LO
     - RW
     - 0
     - ratio bits 15:0, held until RATIO_HI is written
   * - 0x12 + 8b
     - RATIO_HI
     - RW
     - 0
     - ratio bits 31:16; writing it commits both halves
   * - 0x13 + 8b
     - GAIN
     - RW
     - 34953
     - output gain
   * - 0x14 + 8b
     - UNDERFLOW
     - R
     - 0
     - underflow count
   * - 0x15 + 8b
     - SATURATION
     - R
     - 0
     - rate saturation count
   * - 0x16 + 8b
     - TRAJ_ERROR
     - R
     - 0
     - trajectory-error count

B is the band, 0 to ``NUM_BANDS`` - 1. A read of any other address returns 0,
and a write to it or to a read-only register is ignored. Bits that the table
does not name are ignored on a write and read 0. A read of a LO half returns
the value written to it, committed or not.

IDENT holds B in bits ``[3:0]`` and the revision level L in bits ``[7:4]``. L
rises with every change that software can see and never goes down, on a later
base-layer revision too, so software can tell the epoch rule and the count
copy's behaviour in a reset from IDENT alone. L is 0 up to release 2.0, which
reads 0xDE03, 1 in release 2.1 and 2 from revision C.

The counts are 16-bit and are cleared by ``rst_smp_n``. From release 1.2 (ECO
1) a count that has reached 65,535 stays there, whatever events follow, until
``rst_smp_n`` clears it. Up to release 1.1 the counts wrap around to 0, so an
underflow of more than 65,535 samples (512.5 us at 127.875 MHz) reads as its
remainder. The ring reads a copy that is refreshed continuously, and whose age
Crossing times bounds. The refresh goes on while ``rst_smp_n`` is asserted, so
a read during that reset returns the cleared counts once the bound has passed.
Because the reset is asserted asynchronously, a snapshot taken at the edge at
which it reaches the counts can hold some bits from before the reset and some
cleared, and a read within one refresh of the fall, at most 46 cycles (51 at
6.982 ns), may return such a value. Up to L = 1 a ``rst_smp_n`` could stop the
refresh for its whole length, and reads then returned the counts from before
the reset until one refresh after it ended. A ``rst_ring_n`` clears the copy
until its next refresh, at most 256 cycles (287 at 6.982 ns) after
``rst_ring_n`` rises.

Constants
---------

A write to REF_HI, CTRL, RATIO_HI or GAIN sends the committed set of constants
to clk_smp and clk_mem. The enable takes effect in each domain as it arrives.
REF, RATIO and GAIN take effect at the first epoch after they arrive in clk_smp,
so a ratio never applies half old and half new, and the carrier phase does not
step between epochs. A constant that the node takes early enough before an
epoch (see Crossing times) applies at that epoch. One taken later applies at
the first epoch after it arrives in clk_smp, at most 256 cycles (287 at
6.982 ns) after the node takes it.

Crossing times
--------------

These times cross from one clock domain to another, so their length in clk_smp
cycles depends on the speed grade. They hold with ``clk_mem`` at
10.000 ns and ``clk_ring`` at 40.000 ns, and each bound allows a two-flop
synchroniser to resolve one edge late. A figure given in cycles of another
clock is counted in the clock that receives the event, and is the same at both
grades. A bench must take its allowances from the periods that it runs at.

.. list-table::
   :header-rows: 1

   * - Event
     - Counted from
     - 7.820 ns
     - 6.982 ns
   * - a word is in the written count against which a sample is tested at
       edge E + 3 + k (Validity and underflow)
     - the last clk_smp edge before the clk_mem edge that takes the word
     - edges 5 to 7
     - edges 5 to 7
   * - ``pb_ready`` follows a move of the published tail (buffer room)
     - the edge E + 3 + k at which sample k moves the tail
     - at most 8 cycles
     - at most 9 cycles
   * - an enable is in force in clk_smp
     - the clk_ring edge at which the node takes the CTRL data word
     - at most 30 cycles
     - at most 32 cycles
   * - ``pb_ready`` is low after a disable (260 ns)
     - the same edge
     - at most 34 cycles
     - at most 38 cycles
   * - a constant applies at an epoch if the node takes it this early (2 us)
     - the epoch
     - 256 cycles before
     - 287 cycles before
   * - a new session runs in clk_smp
     - the later of the enable's arrival and the old session's end on both
       sides (the enable's arrival in clk_smp; after a reset, its release)
     - at most 49 cycles
     - at most 53 cycles
   * - ``pb_ready`` is low after a session ends in clk_smp or by ``rst_ring_n``
     - the end, or the edge at which ``rst_ring_n`` falls
     - at most 12 clk_mem cycles
     - at most 12 clk_mem cycles
   * - ``dac_valid`` is low after a session ends in clk_mem or by ``rst_ring_n``
     - the same
     - at most 12 clk_smp cycles
     - at most 12 clk_smp cycles
   * - the constants' copies are cleared by ``rst_ring_n``
     - the edge at which ``rst_ring_n`` falls
     - at most 6 cycles of their clock
     - at most 6 cycles of their clock
   * - age of the count copy that the ring reads (2 us)
     - the count in clk_smp
     - at most 256 cycles
     - at most 287 cycles

The writer's rest of 24 clk_mem cycles after every session is part of the
session start. The rest follows every session that ran in clk_mem, and
``rst_mem_n``. A reset or disable while no session runs ends nothing. The rest
also keeps ``pb_ready`` low for at least that long after a session ends, so a
source that waits for a disable as given above still sees the low. The count
copy is refreshed far more often than its bound asks, at most 359 ns (46
cycles) and 355 ns (51 cycles) behind the counts.

The guard figures (1504, 32 and 24 words) are counted in words and hold at
both grades. The tail moves at most one word a clk_smp cycle, and the writer
sees it only after the crossing, so a slower crossing only leaves the writer
further behind the reader.

Order where requests meet
-------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - SRAM port A write and port B read of one address
     - cannot happen: a bank reads only published words, and the writer keeps
       32 words behind the published tail
   * - trajectory word and epoch at one edge
     - the word is staged for the next epoch
   * - trajectory word at a later edge of a held strobe (from release 2.1)
     - the word is staged for the next epoch
   * - strobe high at consecutive edges
     - from release 2.1 one epoch, at the first edge; up to release 2.0 one
       epoch at each edge
   * - strobe that rises before the decoder's release and is held past it
       (from release 2.1)
     - no epoch; the next epoch needs the strobe low for one edge first
   * - constant that arrives in clk_smp while the strobe is held (from
       release 2.1)
     - applies at the next epoch, never at a later edge of the held strobe
   * - two words for one band and field before an epoch
     - the later one is loaded
   * - ring write of a constant and an epoch close together
     - the epoch applies either the old or the new set whole, never half of one
   * - RATIO_LO written, epoch, then RATIO_HI written
     - the epoch keeps the old ratio; the new one applies at the epoch after
       the RATIO_HI write
   * - ring read and a count change in one cycle
     - the read returns the copy, old or new; the order is free
   * - band disable and epoch together
     - the disable wins; the band outputs nothing valid
   * - ``rst_smp_n`` or ``rst_mem_n`` during a ring packet or a transfer of
       constants or counts
     - the packet and the transfer complete; ring registers and the
       constants' copies are unchanged
   * - ``rst_ring_n`` during a ring packet or a transfer
     - the packet and the transfer are lost; ring registers and the
       constants' copies return to their reset values, and the count copy
       reads 0 until its next refresh

Pass-through
------------

``pt_out`` is ``pt_in`` delayed by exactly two clk_mem edges. Both register
stages reset to zero on ``rst_mem_n``.

Test mode
---------

In functional mode ``scan_mode`` and ``scan_en`` are 0. With ``scan_mode`` at 1,
the reset synchronisers are bypassed, so the reset ports act directly on the
registers, and every clock gate is open while ``scan_en`` is 1. The 16 scan
chains run from ``scan_in[i]`` to ``scan_out[i]`` on rising edges.
