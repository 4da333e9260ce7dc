Pinios-CPR specification
========================

Pinios-CPR is one band slice of a coherent transceiver's carrier-phase recovery. It takes two lanes of 10-bit
complex samples, cuts them into overlapping 64-sample blocks, transforms each block with a 64-point radix-4 FFT,
measures the phase of two pilot tones, smooths that phase over sixteen blocks with an LMS-adapted filter, rotates
every bin of the block by the smoothed phase and transforms back. It is hardened once on ASAP7 at 1.125 GHz and
arrayed sixteen times in one column, abutted north to south.

What is seen at the ports and registers is in the Pinios-CPR interface document. This document holds the
arithmetic, the schedule, the clocking and the floorplan. The overlap-save segmentation, the radix-4 transform and
the per-bin correction follow "Joint Timing Synchronization and Matched Filtering in Frequency Domain": overlap-save
segmentation in Section 2.2, the 64-point radix-4 transform in Section 3.2.1 and correction by rotating the bins in
Section 3.2.2. The interpolation and timing-error material of that document and of "Symbol Timing Synchronization for
All-Digital Receiver" is background only.

The base layout (release 1.2) is built from the frozen RTL, and the chip freezes its base layers for the column. Both
revisions are made on it in metal only, with the spare cells, and both gate ``in_ready`` with the core reset (see
Clocks and resets). Revision A is the base with that gate. Revision B also adds the adaptation hold (``hold``, bit 5
of ``CONTROL``), which stops the LMS update of the smoother. Everything in this document holds for both revisions
unless a revision is named.

Parameters
----------

``LANES`` is 2. The RTL refuses any other value at elaboration. Three lanes cannot be built because the radix-4
transform and the 64-bit memory word need a power of two. Four lanes are refused because of the delay-buffer bound
(see Latency and the delay buffer): the block period halves to 16 cycles, the buffer then holds 128 cycles, and the
path from a block's arrival through the pilot unit, the smoother and the cosine and sine to the buffer read needs
more than the 64 cycles that are left after the four-block look-ahead.

Number formats
--------------

All values are two's complement integers. Three operations are used throughout.

* ``rnd(v, k)`` rounds ``v / 2^k`` half away from zero. In hardware it is ``(v + 2^(k-1) - (v < 0)) >>> k`` with an
  arithmetic (floor) shift. ``rnd(v, 0) = v``.
* ``sat(v, n)`` clamps ``v`` to ``[-2^(n-1), 2^(n-1) - 1]``. Every ``sat`` that changes its argument raises the
  saturation event of its unit (see the status register).
* ``wrap(v, n)`` reduces ``v`` modulo ``2^n`` into ``[-2^(n-1), 2^(n-1) - 1]``.

A complex multiply of ``a + jb`` by ``c + js`` with a shift ``k`` and width ``n`` gives
``sat(rnd(a*c - b*s, k), n) + j sat(rnd(a*s + b*c, k), n)``, with both products and the sum computed exactly.

Twiddles and rotations are 12-bit signed values scaled by 1024 (so +1 is exactly 1024). The twiddle
``W^e = exp(-j*2*pi*e/64)`` is ``C[e] + j*S[e]`` with ``C[e] = rnd(1024*cos(2*pi*e/64))`` and
``S[e] = rnd(-1024*sin(2*pi*e/64))``, rounded half away from zero. For ``e`` from 0 to 16 the cosine values are

=====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
e      0     1     2     3     4     5     6     7     8     9     10    11    12    13    14    15    16
C[e]   1024  1019  1004  980   946   903   851   792   724   650   569   483   392   297   200   100   0
=====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====

and every other entry follows by symmetry (``C[64-e] = C[e]``, ``C[32-e] = -C[e]``, ``S[e] = -C[16-e]`` for
``e`` from 0 to 16, ``S[32-e] = S[e]`` and ``S[64-e] = -S[e]``), which is exact because the rounding is
odd-symmetric.

Overlap-save blocks
-------------------

Samples are numbered from 0 after a core reset. Block ``m`` is the 64 samples ``x[48m-16]`` to ``x[48m+47]``: 16
samples kept from the previous block and 48 new ones. Samples with a negative index (the overlap of block 0) are zero.
A block therefore starts on a beat boundary, and its 48 new samples are 24 beats. Lane 0 of a beat carries the even
sample.

Forward transform
-----------------

The FFT is radix-4 with decimation in frequency, three stages, natural order in and digit-reversed order out. Let
``a0[n] = x[48m-16+n]`` for ``n`` from 0 to 63. Stage ``s`` (1, 2, 3) works on groups of ``N = 64/4^(s-1)`` points
(64, 16, 4) with ``M = N/4``. For each group offset ``g`` and each ``n`` from 0 to ``M-1`` it takes
``x_q = a[g+n+q*M]`` for ``q`` from 0 to 3 and forms

* ``y0 = x0 + x1 + x2 + x3``
* ``y1 = x0 - j*x1 - x2 + j*x3``
* ``y2 = x0 - x1 + x2 - x3``
* ``y3 = x0 + j*x1 - x2 - j*x3``

exactly, then writes ``a'[g+n+q*M] = y_q * W^(e)`` with ``e = n*q*(64/N)``, using the complex multiply above with
``k = 10``. A twiddle of exponent 0 leaves the value unchanged, so hardware may skip that multiply.

============  ================  ======================  =================================
stage         input width       butterfly width         output
============  ================  ======================  =================================
1 (N = 64)    10                12                      twiddle, ``sat(.., 13)``
2 (N = 16)    13                15                      twiddle, ``sat(.., 15)``
3 (N = 4)     15                17                      no twiddle, ``sat(rnd(y, 1), 16)``
============  ================  ======================  =================================

The widths follow from the worst legal input. After stage ``s`` a value is a partial DFT of ``4^s`` samples of
magnitude at most ``724`` (``|511 + 512j|`` rounded up), so stage 1 reaches 2,896, stage 2 reaches 11,585 and the full
sum 46,341, which needs 17 bits. Halving gives a worst bin of 23,171, which a later rotation cannot overflow. On legal
input no ``sat`` in the transform ever acts.

Position ``p`` of the output holds bin ``k = r(p)``, the base-4 digit reversal of ``p`` (``r(p) = (p mod 4)*16 +
((p/4) mod 4)*4 + p/16``). Beat ``w`` of the output carries positions ``2w`` (lane 0) and ``2w+1`` (lane 1). Each bin
is 16-bit I and 16-bit Q, so one beat is one 64-bit memory word.

Pilot phase
-----------

The pilot bins ``kA`` and ``kB`` are taken from the configuration that the block carries. Each is converted to a
12-bit phase (4096 counts a turn) by a vectoring CORDIC:

#. ``x = I``, ``y = Q`` (19 bits), ``z = 0`` (18 bits, 65,536 counts a turn). If ``x < 0`` then ``x = -x``,
   ``y = -y`` and ``z = 32768``.
#. For ``i`` from 0 to 13: if ``y >= 0`` then ``x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]``, else
   ``x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]``.
#. The phase is ``rnd(z, 4) mod 4096``.

``A[i] = rnd(65536 * atan(2^-i) / (2*pi))`` is 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1.

Blocks start 48 samples apart, so a steady tone on bin ``k`` advances by ``3k/4`` of a turn from one block to the
next even when the carrier stands still. Before anything else the pilot unit removes that advance:
``phi = (phase - 1024 * ((3*k*m) mod 4)) mod 4096``, with ``m`` the block number modulo 4, counted from the first
block after a core reset. Without it only bins that are multiples of 4 would work, and bin 6 would sit exactly on the
unwrap's tie.

The two pilots are combined before the unwrap, so that a slip of a whole turn on either pilot is harmless. A block is
fresh when it is the first block after a core reset or when its pilot-bin setting differs from that of the block
before it. For block ``m``:

* fresh: ``d0 = (phiB - phiA) mod 4096``, ``c[m] = phiA`` and ``p[m] = c[m]`` (zero-extended to 16 bits).
* otherwise: ``delta = wrap(phiB - phiA - d0, 12)``, ``c[m] = (phiA + rnd(delta, 1)) mod 4096`` and
  ``p[m] = (p[m-1] + wrap(c[m] - c[m-1], 12)) mod 65536``.

``p[m]`` is the block's unwrapped common phase, 16 bits modulo ``2^16``, so that differences inside the 16-block
window are exact.

Smoother
--------

The smoother holds a history of the last sixteen blocks: phase ``p``, a valid bit, the generation tag of the pilot
bins, the bypass bit and the block number modulo 8. A core reset clears the valid bits. The tag is a 4-bit count
that steps whenever a block's pilot-bin setting differs from the block before it; within a 16-block window it cannot
wrap round.

When the phase of block ``j`` arrives, the smoother produces block ``n = j - 4``, provided that block ``n`` came
after the last core reset. Tap ``i`` (0 to 15) is block ``n - 11 + i``, so tap 11 is block ``n`` itself and tap 15 is
block ``n + 4``. A tap is used when it is valid and its tag equals block ``n``'s tag. For each used tap
``d[i] = wrap(p[n-11+i] - p[n], 16)``; an unused tap has ``d[i] = 0``, and ``d[11]`` is always 0.

The weights ``u[i]`` are 18-bit signed values scaled by ``2^14``, one for each tap other than 11. After a core reset
``u[10] = 1096`` and every other ``u[i] = 1092``, so that they sum to exactly ``2^14``. With

``T = sum over i /= 11 of u[i] * d[i]``   (exact)

the smoothed phase is ``s[n] = (p[n] + rnd(15 * T, 18)) mod 65536``. This is the block's own phase with weight
1/16 plus 15/16 of the leave-one-out prediction from the other taps. An unused tap adds no difference, so missing
taps after a reset or a pilot change never scale the phase down.

The weights are then updated once, provided every tap is used (the window holds sixteen blocks of one setting, all
after the last reset). The error is the leave-one-out prediction error, ``e = sat(-rnd(T, 14), 16)``, which the
block's own phase does not enter, so the weights cannot collapse onto tap 11. With ``x[i] = d[i] - d[10]`` (17 bits,
exact) and ``S = step + 8`` (step from the block ``j`` that triggered the update):

* for each ``i`` other than 10 and 11: ``du[i] = rnd(e * x[i], S)`` and ``u[i] = sat(u[i] + du[i], 18)``;
* ``u[10] = sat(u[10] - sum of those du[i], 18)``.

The sum of the weights therefore stays ``2^14`` unless a ``sat`` acts, which sets the LMS saturation flag. Block
``n + 1`` is smoothed with the weights after block ``n``'s update. The weights are not reset by a pilot change.

In revision B the update also takes ``hold`` from block ``j = n + 4``, together with the step. When the taken ``hold``
is 1 the update is held. The error ``e`` is still computed, so an error that saturates still sets the LMS saturation
flag, but no ``du[i]`` is added and the reference tap ``u[10]`` is not renormalized, so every weight keeps exactly its
value. Since no weight changes, a held update raises no weight saturation. The smoothed phase is computed as above
with the weights as they stand, so it still follows the pilots, and block ``n + 1`` is smoothed with the weights that
block ``n`` used. While a tap is unused no update is made, whatever ``hold`` is. In revision A, and in revision B with
``hold`` at 0, every update is made as above.

Rotation
--------

Once a block, the smoothed phase is turned into the correction ``C + jS = 1024 * exp(-j*2*pi*s/4096)``. With
``a = (-s[n]) mod 4096``, ``q = a[11:10]`` and ``r = a[9:0]``, a rotation CORDIC starts from ``x = 9949``, ``y = 0``,
``z = 16*r`` (19, 19 and 18 bits) and for ``i`` from 0 to 13: if ``z >= 0`` then ``x, y, z = x - (y >>> i),
y + (x >>> i), z - A[i]``, else ``x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]``. The quadrant is then applied:
``(c, s)`` is ``(x, y)``, ``(-y, x)``, ``(-x, -y)`` or ``(y, -x)`` for ``q`` from 0 to 3, and
``C = sat(rnd(c, 4), 12)``, ``S = sat(rnd(s, 4), 12)``. 9949 is ``16384`` divided by the CORDIC gain of 14
iterations (1.64676), rounded.

When the block's bypass bit is set the correction is ``1024 + j0``, so the bins pass unchanged and the latency stays
the same. Every bin is multiplied by the correction with ``k = 10`` and width 16.

Inverse transform
-----------------

The IFFT is radix-4 with decimation in time, digit-reversed order in and natural order out. Its input ``a0[p]`` is
the rotated bin at position ``p``. Stage ``s`` (1, 2, 3) works on groups of ``N = 4^s`` points (4, 16, 64) with
``M = N/4``. For each group offset ``g`` and ``n`` from 0 to ``M-1`` it first turns ``x_q = a[g+n+q*M]`` by the
conjugate twiddle ``conj(W^(n*q*(64/N)))`` (complex multiply, ``k = 10``, width 16; exponent 0 is exact), then forms

* ``y0 = x0 + x1 + x2 + x3``
* ``y1 = x0 + j*x1 - x2 - j*x3``
* ``y2 = x0 - x1 + x2 - x3``
* ``y3 = x0 - j*x1 - x2 + j*x3``

exactly (18 bits) and writes ``a'[g+n+q*M]``. The scaling is ``1/16`` in all:

============  =================================  ================================
stage         output                             worst legal magnitude
============  =================================  ================================
1 (N = 4)     ``sat(rnd(y, 1), 16)``             11,585
2 (N = 16)    ``sat(rnd(y, 1), 16)``             5,793
3 (N = 64)    ``y`` (18 bits, to the output)     5,793
============  =================================  ================================

The output unit then forms ``sat(rnd(y, 2), 12)``. A partial inverse transform of the bins of a legal block is bounded
by the same 724 per sample as the forward one, so these stages never saturate on legal input either. The output is the
input sample at twice its scale with one fraction bit (worst rotated output 1,448 of 2,047), which keeps about 11
significant bits.

Output sample ``n`` of block ``m`` is ``x[48m-16+n]`` corrected. Samples 0 to 15 are discarded (overlap discard) and
samples 16 to 63 are the block's 48 new samples, so each input sample leaves exactly once and in order.

Block schedule
--------------

The design is block-synchronous. A block is handed to the FFT in the cycle after its last new beat is accepted, and
from then on every unit treats it with a fixed latency, so that at full rate the whole data path is periodic with the
32-cycle block period. At full rate the input carries three beats in four cycles, 1.5 samples a cycle, so the 24 new
beats of a block take 32 cycles, and the FFT, which reads 64 samples at two a cycle, is busy every cycle. Blocks can
never be handed over less than 32 cycles apart, so no unit ever stalls.

Each unit boundary carries a block as 32 consecutive beats with a valid bit and a start pulse on beat 0, and a
sideband word that the block keeps for its whole life: its configuration (pilot bins, step, bypass, and in revision
B ``hold``), its pilot-bin generation tag and its number modulo 8. The sideband is sampled at the hand-over to the
FFT, which is the block boundary at which a new configuration takes effect.

=========================  ===============================================================================
unit                       job
=========================  ===============================================================================
``cpr_assembler``          handshake, rate rule, overlap-save block store, hand-over in natural order
``cpr_fft``                forward transform, digit-reversed out, sideband carried with the block
``cpr_pilot``              pilot bins, vectoring CORDIC, hop removal, combine and unwrap, fixed latency
``cpr_smoother``           sixteen-block history, weighted sum, LMS update, block ``n`` out on block ``n+4``
``cpr_rotator``            rotation CORDIC, starts the buffer read, complex multiply of every bin
``cpr_delay_buffer``       eight blocks in four two-port 64x64 SRAMs, one write and one read a cycle
``cpr_ifft``               inverse transform, natural order out
``cpr_output``             overlap discard, rounding, output FIFO and fixed-latency pacing
``cpr_control``            core side of the configuration and status handshakes, status flags
``cpr_ring``               ring node on ``ring_clk``, registers, ring side of the handshakes
wrappers                   ``cpr_sram_2p64x64``, ``cpr_clock_gate``, ``cpr_sync``, ``cpr_reset_sync``
=========================  ===============================================================================

The sideband word is laid out as below.

=====================  ======  ===================================================
field                  bits    notes
=====================  ======  ===================================================
block number           2:0     modulo 8
generation tag         6:3
pilot bin A            12:7
pilot bin B            18:13
LMS step               22:19
bypass                 23
``hold``               24      revision B only, so the word is 25 bits there
=====================  ======  ===================================================

The smoother passes the block on with bits 23:0, because ``hold`` serves only the LMS update.

Delay buffer
~~~~~~~~~~~~

Block ``b`` (its number modulo 8) is written to macro ``b/2`` at word ``32*(b mod 2) + w``, in beat order, one word
a cycle as the FFT delivers it. It is read back in the same order, which is exactly the order that the IFFT wants,
when the rotator starts it. The read data go straight into a register. The schedule never reads and writes one
address in the same cycle.

Latency and the delay buffer
----------------------------

The output unit replays the pattern of accepted input beats delayed by a fixed ``L`` cycles and sends one beat of
corrected samples for each replayed beat. Because full-rate input is exactly periodic, the data are always waiting
and every sample leaves exactly ``L`` cycles after it was accepted. Below full rate, and after gaps, a sample can
never leave earlier than ``L`` after it entered, since its replayed beat is its credit to leave. The output also keeps
the three-in-four rule.

The table counts cycles from ``T``, the acceptance of a block's first new beat, at full rate and in the worst phase
of the rate pattern (the last beat accepted at ``T + 31``). The figures are those of the RTL (``cpr_*`` latency
parameters); the bench measures ``L`` and checks it against 384.

=====================================================  =========================
event                                                  cycle after ``T``
=====================================================  =========================
block handed to the FFT (beat 0)                       32
FFT output beat 0 (written to the buffer)              ``32 + F``
pilot phase of the block                               ``32 + F + P``
phase of block ``n+4``, which block ``n`` waits for    ``160 + F + P``
smoothed phase of block ``n``                          ``160 + F + P + S``
buffer read of block ``n`` starts                      ``160 + F + P + S + R``
block ``n + 8`` starts to overwrite block ``n``        ``288 + F``
IFFT output beat 0                                     ``160 + F + P + S + R + D + I``
first kept output beat (beat 8)                        ``168 + F + P + S + R + D + I``
=====================================================  =========================

``F`` is the FFT latency (hand-over to output beat 0), ``P`` the pilot unit's (FFT output beat 0 to phase),
``S`` the smoother's, ``R`` the rotator's from the smoothed phase to the first read, ``D`` the read and multiply
latency to the IFFT input and ``I`` the IFFT latency. The two bounds are

* latency: ``L >= 168 + F + P + S + R + D + I`` and ``L <= 384``;
* buffer: ``P + S + R < 128``, so that block ``n`` is read before block ``n + 8`` overwrites it. At full rate the read
  of word ``w`` comes ``128 - (P + S + R)`` cycles ahead of its overwrite; at lower rates blocks are further apart and
  the margin grows.

Measured latency
~~~~~~~~~~~~~~~~

The unit latencies are the RTL's ``LATENCY`` parameters, and ``L`` is the top's output delay, which the testbench
measures at every beat.

===========================================  ======  ==========
quantity                                     symbol  cycles
===========================================  ======  ==========
FFT, hand-over to output beat 0              ``F``   37
pilot, FFT beat 0 to phase                   ``P``   50
smoother, phase of block ``n+4`` to block n  ``S``   18
rotator, smoothed phase to buffer read       ``R``   13
buffer read and multiply to the IFFT         ``D``   6
IFFT, input beat 0 to output beat 0          ``I``   44
chain to the first kept beat                         336
output delay at full rate                    ``L``   338
buffer path ``P + S + R``                            81
===========================================  ======  ==========

``L`` is the smallest delay at which every beat finds its data waiting in all four phases of the rate pattern; at
337 one phase misses by a cycle. The margin to the limit of 384 is 46 cycles. Block ``n`` is read 47 cycles before
block ``n + 8`` starts to overwrite it.

Start-up after a core reset
---------------------------

After a core reset the overlap samples of block 0 are zero, the pilot unit's first block is fresh, the smoother's
history is empty, the weights take their initial values and the block counter restarts at 0. Blocks 0 to 3 are
smoothed as soon as blocks 4 to 7 arrive. The LMS update starts with block 11, the first whose window holds sixteen
blocks from after the reset. The reference model starts the same way, so the output is bit-exact from the first
sample after a reset.

A pilot-bin change starts a new generation: the first block with the new bins is fresh, the smoother leaves out taps
of the other generation and the LMS update waits until the window again holds sixteen blocks of one generation. The
weights are kept. A step, bypass or ``hold`` change takes effect without a restart.

In revision B a core reset also clears the applied ``hold``, and the core's first configuration load after the reset
brings the ring's value. With ``hold`` set in the ring, the weights therefore keep their initial values from the
first update (block 11) until ``hold`` is cleared.

Clocks and resets
-----------------

=============  ===========  ============================================================================
clock          frequency    registers
=============  ===========  ============================================================================
``clk``        1.125 GHz    the data path, ``cpr_control``, the SRAMs (both ports)
``ring_clk``   200 MHz      ``cpr_ring``
=============  ===========  ============================================================================

The two clocks are asynchronous. In the ``shift`` mode both pins carry the 100 MHz scan clock. Each reset pin is
asserted asynchronously and released through ``cpr_reset_sync`` two edges of its own clock later. Every other
register is reset synchronously by the synchronised reset, because ASAP7 scan flip-flops have no asynchronous reset.
Data-path registers are not reset; valid bits, counters and state are.

A register that the synchronised reset clears falls only at the next edge, which for ``in_ready`` would complete a
handshake at the first edge with ``rst_n`` low. ``in_ready`` is therefore the AND of its register and the inverted
synchronised reset, which rises with the pin through the synchroniser's asynchronous set. In the layout this is a
spare inverter and NOR2 beside the synchroniser (the integration notes, section Spare cells).

Clock gating: each transform stage group, the rotator and the output unit have one ``cpr_clock_gate`` for each lane,
enabled while that lane of the group holds a block. While the core reset is active every gate enable is forced on,
so the synchronous reset reaches every gated register: the reset lasts at least two clock edges after the pin rises,
with the gates open. The gates' test enable is ``scan_en``.

Crossings
~~~~~~~~~

Configuration goes from the ring to the core and status from the core to the ring, each as a held word with a
four-phase request and acknowledge (see the interface specification). Only the request, the acknowledge and the
core's configuration-needed level cross through ``cpr_sync``; the held words are read only while the synchronised
request or acknowledge says that they are stable. Each crossing is bounded in the constraints by
``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``.

In revision B the configuration word gains ``hold`` as bit 17 and the status word gains the applied ``hold`` as bit
39 (the Pinios-CPR interface, section Status handshake, gives both layouts). The new bits cross in the same qualified
transfers as the bits beside them, under the same bounds.

Test
----

Full scan is inserted after synthesis by the flow's own script: eight chains, 0 to 6 on ``clk`` and 7 on
``ring_clk``, stitched by location, each chain on one clock so that no lockup latch is needed. The reset
synchronisers and the first stage of each synchroniser end no chain. ``scan_in[k]`` enters on the north edge and
``scan_out[k]`` leaves on the south edge at the same x. The ``shift`` mode holds ``scan_en`` at 1 and ``func`` at 0.

Revision B keeps full scan. Its twelve new registers are spare ``SDFHx1`` flops, each stitched in metal into the
nearest chain on its own clock: the three ``ring_clk`` registers into chain 7 and the nine ``clk`` registers into
chains 0 to 6. The chain lengths therefore differ between the revisions, and the integration notes give them for
each.

Floorplan
---------

The outline is a rectangle about twice as wide as it is tall, sized for 54% starting utilization from the measured
cell area. Data flow west to east.

* Sample inputs are on the west edge and outputs on the east edge, on one shared list of y slots: slot 0
  ``in_valid`` and ``out_valid``, slots 1 to 40 ``in_data[0..39]`` and ``out_data[0..39]``, then ``in_ready`` and
  ``out_data[40..47]``. The band is centred on the core height and stays below the keep-out. ``clk``, the resets and
  ``scan_en`` sit on the west edge outside the band.
* Ring and scan pins enter on the north edge and leave on the south edge; each south pin has exactly the x, layer and
  width of its north partner, so that abutted sites connect without routing. They stay clear of the keep-out's x
  range.
* The four SRAMs form a 2 x 2 cluster on the south edge a little east of centre, flush with the core edge. The west
  column is mirrored (MY) so that all pins face a 14 um channel that holds the buffer's registers.
* The north-east 12 x 12 um is kept for the chip's thermal and process monitor: a hard placement blockage, routing
  blockages on M1 to M4 and no rows.
* Signals route on M1 to M7. M8 and M9 carry power only, 2.0 um wide, and the M9 straps run the full height on a pitch
  that repeats in every site (6.0 um; M8 6.345 um, which divides the site height). The register files' grid has its
  own M6 and M7 straps, and M5 strap pairs stand at the row ends beside them; the static drop stays within 1.0% per
  rail in the block (the integration notes give the figures).
* Spare cells for logic changes in metal only, described below.

Spare cells
~~~~~~~~~~~

A logic change after the base layers are frozen is made in metal only, with spare cells that sit in every site from
the start. The spares are inserted after global placement, so the timing-driven placement of the function is not
disturbed, and then stay fixed. None is placed in the keep-out or in the rows of the port cells, and none overlaps
a register file or its halo.

* **Cluster.** Each cluster is 13 cells in two rows, all of the main LVT flavour and none of the smallest size: one
  scan flop ``SDFHx1`` and one flop with asynchronous set and reset ``DFFASRHQNx1`` (the two kinds of register
  that the design uses), ``NAND2x1``, ``NOR2x1``, ``INVx1``, ``INVx2``, two ``BUFx2``, ``AOI22x1``, ``OAI22x1``,
  ``XOR2x1``, ``TIELOx1`` and ``TIEHIx1``. Every input is tied to the cluster's own tie cells (the flop's set and
  reset high, everything else low, the clock pin too), and every output is open. The cells are named
  ``spare_<nnn>_<kind>``.
* **Pattern.** Clusters stand on a diamond lattice of 10 um steps laid over the whole core. Every other point of
  every other row of the lattice (a diamond of 20 um reach) holds a cluster everywhere; the points in between are
  filled wherever their own 10 um diamond holds ``clk`` control logic. That logic is the ring node, the control
  unit, the reset synchronisers, the delay buffer's address logic in the channel between the register files, the
  output stage's control, and the control registers of the smoother, the pilot extractor and the rotator, whose
  wide data paths do not count. Every row position is so within about 10 um (Manhattan distance) of a cluster over
  the control logic and within about 20 um elsewhere.
* **Protection.** The combinational spares, the tie cells and the tie nets are dont_touch. The spare flops are not,
  because the clock tree builder stops on a dont_touch flop; they are fixed in place, join no scan chain and are
  left out of scan stitching, and their clock pin is tied low by a net of its own, so that a metal change can cut
  it from the tie and join it to a nearby leaf of the clock tree.
* **Checks.** The own spare check reads the final database: the count of each kind in each cluster, each cluster
  at its planned place, every input tied and every output open, and the largest distance from a row position to the
  nearest cluster, over the control logic and elsewhere. A spare that a change has used must be listed in the
  flow's list of used spares, or the check fails.

A spare is not free to use on a fast path. A spare 20 um away adds about 40 um of wire out and back. The cost of a
fix through the nearest cluster was measured on the routed block of release 1.2 at SS on all 736 ``clk`` control
registers, with the D input led through one and through two of the cluster's ``BUFx2`` on placement-estimated wires
(``make spare-reach``, run record "Release 1.2"):

* one gate costs about 28 ps plus 2.4 ps for each um to the cluster: 30 ps on average within 2 um, 46 ps at 6 to
  8 um, at most 63 ps; about 52 ps at the 10 um reach and 76 ps at 20 um;
* two gates cost about 49 ps plus 2.3 ps for each um: 51 to 66 ps on average by distance, at most 84 ps; about
  72 ps at 10 um and 95 ps at 20 um.

So a control path needs about 50 ps of setup slack at SS for a one-gate fix and about 75 ps for a two-gate fix.
On estimated wires, 735 of the 736 registers keep non-negative slack after a one-gate fix and 734 after a two-gate
fix.


The outline was sized from the synthesis of the pipelined RTL: 16,216 um2 of cells and macros (115,067 cells,
2.3 times the estimate of 50,000, most of it in the two transforms and the smoother), divided by 0.54, is 30,030 um2,
which at 2:1 with an even number of 0.27 um rows is a core of 245.268 x 122.580 um, and with a 2.16 um margin (a
multiple of the row height and of the M4 pitch, so that macros flush with the core edge keep their pins on track) a
die of 249.588 x 126.900 um. The outline was frozen with the RTL at these figures; the frozen RTL synthesises to
16,067 um2, 53.5% of the core. The run records have the details.
