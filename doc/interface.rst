Pinios-CPR interface
====================

This is what is seen at the block's ports and through its ring registers. The arithmetic behind the output samples
is in the Pinios-CPR specification; the reference model is bit-exact with both.

Two revisions share one base, the layout of release 1.2, and both are changes in metal only on it (release 1.4).
Revision A gates ``in_ready`` with the core reset. Revision B does the same and adds one control bit, the adaptation
hold (``hold``). Everything below holds for both revisions unless a revision is named.

Ports
-----

==================  ===  =====  =====  ============  ================================================
port                dir  width  edge   clock         notes
==================  ===  =====  =====  ============  ================================================
``clk``             in   1      west                 core clock, 1.125 GHz
``rst_n``           in   1      west                 core reset, asserted low, asynchronous assert
``ring_clk``        in   1      west                 ring clock, 200 MHz, asynchronous to ``clk``
``ring_rst_n``      in   1      west                 ring reset, asserted low, asynchronous assert
``scan_en``         in   1      west                 0 in ``func``, 1 in ``shift``
``in_valid``        in   1      west   ``clk``
``in_data``         in   40     west   ``clk``       lane l is bits ``[20l+19:20l]``, I in the low 10
``in_ready``        out  1      west   ``clk``       from a register, gated by the core reset
``out_valid``       out  1      east   ``clk``       from a register; no ready
``out_data``        out  48     east   ``clk``       lane l is bits ``[24l+23:24l]``, I in the low 12
``ring_in_valid``   in   1      north  ``ring_clk``
``ring_in_data``    in   8      north  ``ring_clk``
``ring_out_valid``  out  1      south  ``ring_clk``  from a register
``ring_out_data``   out  8      south  ``ring_clk``  from a register
``scan_in``         in   8      north  shift clock
``scan_out``        out  8      south  shift clock   low in the RTL; chains are inserted in layout
==================  ===  =====  =====  ============  ================================================

Samples are 10-bit two's complement I and Q in, 12-bit out. Lane 0 carries the earlier sample of a beat.

Sample input
------------

A beat is accepted in a cycle where ``in_valid`` and ``in_ready`` are both high. ``in_ready`` is low

* while the core reset is active (the pin or the two ``clk`` edges after it rises);
* after a core reset, until the core has loaded its configuration from the ring (within eight ``ring_clk`` cycles
  after both reset pins are high; the core waits for as long as the ring is held in reset);
* in a cycle that would make four accepted beats in four consecutive cycles (the rate rule).

So a sender that offers a beat every cycle is accepted three cycles in four, and at full rate the accepted pattern
repeats every four cycles. A beat offered while ``in_ready`` is low because of the rate rule sets the
``rate_refused`` status flag. The sender may drop ``in_valid`` at any time; the block never needs a gap.

``in_ready`` falls with ``rst_n``, through the reset synchroniser's asynchronous set and two gates, within 254 ps at
SS. It is therefore low at every ``clk`` edge that comes at least 0.66 ns after ``rst_n`` falls, the 0.4 ns being the
sender's share of the port budget. ``rst_n`` is asynchronous, so after a fall closer to an edge than that a beat may
still be accepted at that edge and is then lost. A chip that must lose no beat at a reset lowers ``rst_n`` from a
``clk`` register, or lowers ``in_valid`` first.

Sample output
-------------

``out_valid`` is high for one cycle for each beat of corrected samples. Every accepted input sample leaves exactly once,
in order, with the same lane and position within its beat. ``out_valid`` never rises in four consecutive cycles.

The latency of a beat is the number of ``clk`` cycles from the edge that accepted it to the edge after which
``out_valid`` presents it. It is a fixed ``L`` (see Measured latency in the specification) for every beat while the
input runs at full rate, and never less than ``L`` otherwise. The output of a block depends on the pilot phase of the
block four blocks later, so a block leaves only once block ``n + 4`` has been accepted in full; when the input stops,
the last four complete blocks and any partial block stay inside until it resumes.

Output samples are ``sat(rnd(y, 2), 12)`` of the inverse transform: the input sample at twice its scale, rotated by
the block's correction.

Ring
----

The ring is a byte-wide chain on ``ring_clk`` through all sixteen sites. Each node forwards every byte one
``ring_clk`` cycle later, straight from a register, and acts on packets addressed to it.

A packet is one unbroken run of cycles with ``ring_in_valid`` high, followed by at least one cycle with it low. A
well-formed packet has exactly three bytes:

========  ==========================================================================================
byte      contents
========  ==========================================================================================
0         header: bit 7 write (1) or read (0), bit 6 done, bits 5:0 hop count
1         register address
2         data: the value to write, or for a read a byte that the target replaces with the register
========  ==========================================================================================

A node that receives a header with done clear and hop count 0 is the target: it sets done and, for a read, puts the
register's value into byte 2 as it forwards it. A node that receives done clear and a nonzero hop count forwards the
packet with the hop count less one. A packet with done set passes unchanged. So the first site below the controller
is hop 0 and the controller sees every packet come back with done set once it has been served.

A write is applied in the cycle after the packet ends, and only to a packet of exactly three bytes. A packet of any
other length is forwarded but writes no register at any node. A read has no side effect except the phase snapshot
below, which is taken as the data byte passes, so a ``PHASE_LO`` read in a packet that turns out longer still takes
it.

After a ring reset a node ignores incoming bytes and does not forward them until it has sampled ``ring_in_valid`` low
at a ``ring_clk`` edge after the reset has ended (the third edge after ``ring_rst_n`` rises, or later), so that it
never takes the middle of a packet for a header. So a packet that starts at that third edge, after an idle cycle at
the second edge, is dropped whole. While the node is in reset its ``ring_out_valid`` is low, so a packet that it cut
off reaches the next node short and is discarded there.

Registers
~~~~~~~~~

=======  =================  ======  ========  ==============================================================
address  name               access  reset     contents
=======  =================  ======  ========  ==============================================================
0x00     ``PILOT_A``        rw      12        bits 5:0: pilot bin of subcarrier A
0x01     ``PILOT_B``        rw      52        bits 5:0: pilot bin of subcarrier B
0x02     ``CONTROL``        rw      0x08      bits 3:0: LMS step; bit 4: bypass; bit 5: ``hold`` in revision
                                                B, which reads 0 in revision A
0x03     ``STATUS``         rw1c    0         sticky flags (below); writing 1 clears a flag
0x04     ``PHASE_LO``       ro      0         bits 7:0 of the latest smoothed phase; a read snapshots bits 15:8
0x05     ``PHASE_HI``       ro      0         bits 15:8 of the phase, as snapshotted by the last ``PHASE_LO`` read
0x06     ``ID``             ro      0xC5      block identifier
0x08     ``APPLIED_A``      ro      0         pilot bin A that the core applies, as last reported by the core
0x09     ``APPLIED_B``      ro      0         pilot bin B that the core applies
0x0A     ``APPLIED_CTRL``   ro      0         step, bypass and (revision B) ``hold`` that the core applies,
                                                in the bits of ``CONTROL``; bit 5 reads 0 in revision A
=======  =================  ======  ========  ==============================================================

Other addresses read 0 and ignore writes. Unused bits read 0.

``STATUS`` flags: bit 0 ``rate_refused``, bit 1 FFT saturation, bit 2 rotator saturation, bit 3 IFFT saturation,
bit 4 output saturation, bit 5 LMS weight saturation. A flag is set when the core reports the event and stays set
until it is cleared by a write. On legal input the transforms, the rotator and the output never saturate. The LMS
flag can be set on legal input, when a large step meets noisy pilots and a weight reaches its 18-bit limit. While
updates are held in revision B no weight moves, so the flag is then set only by an LMS error that saturates.

Adaptation hold (revision B)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In revision B, ``hold`` (bit 5 of ``CONTROL``, reset 0) stops the LMS adaptation of the smoother and keeps the
weights as they stand. It is meant for link bring-up and for the time while the chip's firmware moves a pilot, when
the weights would otherwise adapt to the transient and take many blocks to recover. The smoother goes on filtering
with the held weights, so the smoothed phase and the correction still follow the pilots. A held update still
computes its error, and an error that saturates still sets the LMS flag. The arithmetic is in the Pinios-CPR
specification, section Smoother.

``hold`` reaches the core with the rest of the configuration through the handshake below, and takes effect at a
block boundary like every field. Each block carries it in its sideband word, as bit 24 beside bypass, and the
smoother takes it from the same block as the step. That is the newest block of its window, so the update made after
output block ``n`` uses the ``hold`` of block ``n + 4``. If block ``j`` is the first block with a new value, the
update after output block ``j - 4`` is the first one held (or the first one made again on release), and output block
``j - 3`` is the first whose smoothing sees the change. While no update is due, after a core reset or a pilot-bin
change until the window again holds sixteen blocks of one generation, ``hold`` has no effect.

Revision A keeps only bits 4:0 of a ``CONTROL`` write and reads bit 5 of ``CONTROL`` and ``APPLIED_CTRL`` as 0, and
``ID`` reads 0xC5 in both revisions. Firmware therefore tells the revisions apart by writing ``CONTROL`` with bit 5
set and reading it back. Written as 0x28 (step 8 with ``hold`` set), ``CONTROL`` reads back 0x28 in revision B and
0x08 in revision A. In revision B the probe applies ``hold`` for a few blocks, so firmware makes it while a hold is
wanted anyway, or writes the intended ``CONTROL`` value straight after the read.

Configuration handshake
~~~~~~~~~~~~~~~~~~~~~~~

A write to ``PILOT_A``, ``PILOT_B`` or ``CONTROL`` changes the ring's register at once and marks the configuration
dirty. The ring transfers all three to the core as one held word with a four-phase handshake:

#. With its request low, the core's acknowledge (synchronised) low and the configuration dirty or the core's
   configuration-needed level (synchronised) high, the ring copies the registers into the held word, clears dirty and
   raises the request.
#. The core, seeing the synchronised request high and its acknowledge low, loads the held word into its applied
   configuration, clears configuration-needed and raises the acknowledge.
#. The ring, seeing the acknowledge high, lowers the request; the core, seeing the request low, lowers the
   acknowledge.

The held word changes only while both request and acknowledge are low, so the core never loads a word that is moving.
Each block takes the applied configuration at the block boundary, the cycle in which it is handed to the transform,
so a new configuration takes effect at the next block boundary after the load. Several writes can reach the core in
one transfer or in several, so a block may see some of them and not others; the order in which they reach the core is
the order of the writes.

Status handshake
~~~~~~~~~~~~~~~~

The core sends the latest smoothed phase, the flags raised since its last report and its applied configuration the
same way, in the other direction. It captures a new held word whenever its request and the synchronised acknowledge
are low, and clears its own flag accumulators as it captures them. The ring ORs the flags into ``STATUS`` and
replaces ``PHASE`` and ``APPLIED_*``. After a core reset the core waits 32 ``clk`` cycles before its first capture, so
that a request cut short by the reset has been seen low by the ring before the held word moves. While both clocks
run, an event, a new smoothed phase or a loaded configuration shows in ``STATUS``, ``PHASE_LO`` and ``APPLIED_*``
within 12 ``ring_clk`` cycles.

The two held words are laid out as below. Revision B adds ``hold`` at the top of each, so the configuration word
grows from 17 to 18 bits and the status word from 39 to 40. The new bits cross in the same transfers as the bits
beside them. The status word carries the configuration that the core applies, which the ring shows in
``APPLIED_A``, ``APPLIED_B`` and ``APPLIED_CTRL``.

===========================  ====================  ===========
field                        configuration word    status word
===========================  ====================  ===========
latest smoothed phase                              15:0
flags raised since the last                        21:16
report
pilot bin A                  5:0                   27:22
pilot bin B                  11:6                  33:28
LMS step                     15:12                 37:34
bypass                       16                    38
``hold`` (revision B only)   17                    39
===========================  ====================  ===========

Resets
------

Either reset may be asserted at any time, for any length, while the other domain runs.

=========================  ========================================================================================
event                      what is seen
=========================  ========================================================================================
core reset alone           ``in_ready`` goes low (see Sample input). ``out_valid`` falls at the first ``clk`` edge
                           at which ``rst_n`` is low, so a beat presented before that edge is valid. Every block
                           in flight is dropped; the core's applied configuration returns to the reset values and
                           its configuration-needed level rises. The core loads a configuration from the ring
                           before ``in_ready`` rises, so the first block after the reset uses the ring's
                           configuration (see Collisions for a reset during a transfer). The ring's registers and
                           ``STATUS`` are untouched. ``PHASE`` keeps its value until the core's first report,
                           which carries phase 0 until block 0 has been smoothed.
ring reset alone           ``ring_out_valid`` falls at the first ``ring_clk`` edge at which ``ring_rst_n`` is low,
                           so a byte presented before that edge is valid. Incoming bytes are dropped (see Ring);
                           the ring registers return to their reset values and are marked dirty. When the ring leaves reset it waits for the
                           core's acknowledge to be low and then transfers the reset values, so the core returns
                           to the default configuration at its next block boundary. The sample stream is not
                           interrupted.
both                       as each alone; the core waits for the ring's first transfer before accepting samples.
=========================  ========================================================================================

``in_ready`` falls with ``rst_n``, as given under Sample input, and the ring drops its input during a ring reset and
after it, as given under Ring. A beat offered in the first cycle after ``rst_n`` rises is held by the sender until
``in_ready`` rises, and is then accepted once.

In revision B each reset acts on ``hold`` as on every other field of the configuration:

=========================  ========================================================================================
event                      what is seen for ``hold``
=========================  ========================================================================================
core reset alone           The core's applied ``hold`` returns to 0, and the weights return to their initial values
                           with the history cleared. The core then loads the ring's registers before ``in_ready``
                           rises, so a ``CONTROL`` that still holds ``hold`` = 1 applies it again from the first
                           block after the reset. The weights then keep their initial values from the first update
                           (after output block 11) until ``hold`` is cleared. ``CONTROL`` is untouched.
ring reset alone           ``CONTROL`` returns to 0x08, so ``hold`` reads 0 at once. ``hold`` reaches the core as 0
                           with the transfer of the reset values when the ring leaves reset, and the first block
                           boundary after that load ends the hold. Blocks already handed over keep ``hold`` = 1, so
                           the updates that they trigger are still held. ``APPLIED_CTRL`` reads 0 until the next
                           status report, and a report captured before the core has loaded the reset values still
                           shows bit 5 set.
both                       ``hold`` is 0 in the ring and in the core. The core's first load after the reset carries
                           ``CONTROL`` as it then stands, 0x08 unless it has been written since the ring's reset
                           ended.
=========================  ========================================================================================

Collisions
----------

The tables give the outcome wherever two requests can meet on one register, word or store. The outcomes are those of
the RTL (``cpr_ring``, ``cpr_control``, ``cpr_assembler``, ``cpr_delay_buffer`` and ``cpr_output``), read from it
cycle by cycle, and the rows for revision B from its RTL in the same way. Where the order is free, the row says so
and gives what the RTL does. The testbench runs ``ring_traffic``, ``core_reset`` and ``ring_reset`` exercise the
transfers and the resets, but none of them aims at the single cycle in which two requests meet.

Ring writes and configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests that meet
     - outcome
   * - ring write to ``PILOT_A``, ``PILOT_B`` or ``CONTROL`` in the ``ring_clk`` cycle in which a transfer copies the
       registers into the held word
     - The transfer carries the values from before the write. The write leaves the configuration dirty, so the next
       transfer carries it.
   * - ring write while a transfer is in flight
     - The write waits in the ring register and goes in the next transfer, which starts once request and acknowledge
       are both low. Of several writes to one register before that transfer, only the last reaches the core.
   * - core load of a transfer in the ``clk`` cycle in which a block is handed to the transform
     - The block takes the configuration from before the load, and the next block is the first to use the new one.
       The block's sideband is taken from the applied registers before the edge that loads them.
   * - ring write against the block boundaries of the sample stream
     - The order is free. The core loads the write within three ``ring_clk`` cycles of the packet's last byte when
       no transfer is in flight, and within ten when one is. The first block boundary after the load takes the new values. To tie a change to a given block,
       the controller holds ``in_valid`` low before that block's last new beat, writes, waits until ``APPLIED_*``
       shows the values and then resumes.
   * - step or bypass change against blocks in flight
     - Blocks already handed over keep their bypass bit. The step travels with the block that carries it and is used
       by the LMS update that this block triggers, the one that follows the smoothing of the block four earlier.
   * - pilot-bin change against blocks in flight
     - The first block with the new bins restarts the unwrap and the smoother's generation (see the specification,
       sections Pilot phase and Smoother). Blocks already handed over keep the old bins.
   * - ring read of a register in the packet after a write to it
     - The read returns the written value, because the write is applied in the idle cycle that ends the write
       packet.
   * - ring read of ``APPLIED_*`` after a configuration write
     - The read returns the previous value until the core has loaded the write and sent its next status report.

Status reads
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests that meet
     - outcome
   * - status report taken by the ring in the data cycle of a ``PHASE_LO`` read
     - The read and the ``PHASE_HI`` snapshot both take the phase from before the report, so the pair belongs to one
       report. The next ``PHASE_LO`` read sees the new phase.
   * - ``PHASE_HI`` read
     - The read returns the snapshot of the latest ``PHASE_LO`` read of that node, however old, or 0 after a ring
       reset. The controller reads ``PHASE_LO`` and then ``PHASE_HI`` of one node, with no other ``PHASE_LO`` read of
       that node between them.
   * - status report taken by the ring in the data cycle of a ``STATUS`` read
     - The read returns the flags from before the report. Flags set by the report are seen by the next read.
   * - write of 1 to a ``STATUS`` flag in the cycle in which a report sets that flag
     - The report wins and the flag stays set. A controller that writes back the value it has read clears only the
       flags that it has seen.
   * - flag event in the ``clk`` cycle in which the core captures its status word
     - The event goes into that report, because the captured flags include the events of the capture cycle. No event
       is lost while the core runs.

Stores and memories
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests that meet
     - outcome
   * - delay buffer: write of block ``n + 8`` and read of block ``n``, which use the same words
     - They never meet on one word. The read of block ``n`` starts once the phase of block ``n + 4`` is known, and at
       full rate word ``w`` is read 47 cycles before block ``n + 8`` overwrites it, with more margin at lower rates.
       The delay buffer asserts in every testbench run that no word is read and written in one cycle and that no
       word is read after it was overwritten. The register-file model returns unknown data on a read of the word
       being written.
   * - input beat store: write of the next block's new beats and read of the current block
     - The read runs at one beat a cycle from the oldest beat, and the writes follow at no more than one beat a
       cycle from one cycle later, so a write always trails the read by at least one entry. The store is built of
       flip-flops, and a read in the cycle of a write to its entry would return the old beat.
   * - output queue: write of a kept beat and read of the oldest beat
     - A beat is read only from a queue that is not empty, so a read and a write meet on one entry only when all 16
       entries are full. The queue is sized for six beats of rate mismatch within a block and ten beats that wait for
       their credit. The testbench compares every output beat with the model at irregular input rates.

Resets during transfers
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests that meet
     - outcome
   * - core reset during a configuration transfer
     - The core returns to its reset configuration. If the ring's request is still high when the core leaves reset,
       the core loads the held word of that transfer. Otherwise the ring answers the core's
       configuration-needed level with a new transfer of its registers. ``in_ready`` rises after that load. A write
       that the ring had not sent yet follows in the next transfer, so the first blocks after the reset can still
       use the values of the transfer that was in flight.
   * - ring reset during a configuration transfer
     - The request falls, and the core lowers its acknowledge and keeps its applied configuration. When the ring
       leaves reset it sends its reset values, which the core applies at its next block boundary.
   * - core reset during a status transfer
     - The core's request falls and the flags raised since its last report are lost. The held status word does not
       move for 32 ``clk`` cycles after the reset, so a ring that has already seen the request takes a stable word.
   * - ring reset during a status transfer
     - ``PHASE``, the ``PHASE_HI`` snapshot, ``STATUS`` and ``APPLIED_*`` return to 0. The next report refills
       ``PHASE``, ``STATUS`` and ``APPLIED_*`` a few ``ring_clk`` cycles after the ring leaves reset.

Hold against transfers and resets (revision B)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``hold`` is a field of ``CONTROL`` like the step and bypass, so every row above that names ``CONTROL`` or the
configuration applies to it. The rows below give the outcome for ``hold`` itself. Revision A drops bit 5 of a
``CONTROL`` write, so none of them arises there.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests that meet
     - outcome
   * - ``hold`` write in the ``ring_clk`` cycle in which a transfer copies the registers into the held word
     - The transfer carries the ``hold`` from before the write in bit 17, and the core keeps applying the old value.
       The write leaves the configuration dirty, so the next transfer carries the new ``hold``.
   * - ``hold`` write while a transfer is in flight
     - The new value waits in ``CONTROL`` and goes in the next transfer. If ``hold`` is set and cleared again before
       that transfer copies ``CONTROL``, the core never sees it and no update is held.
   * - core load of a transfer that changes ``hold`` in the ``clk`` cycle in which a block is handed to the transform
     - The block carries the ``hold`` from before the load in sideband bit 24, and the next block is the first with
       the new value.
   * - ``hold`` change against blocks in flight
     - Blocks already handed over keep their ``hold`` bit. The update after output block ``n`` takes ``hold`` from
       block ``n + 4``, together with its step, so a change first carried by block ``j`` first acts on the update
       after output block ``j - 4`` and is first seen in the smoothing of output block ``j - 3``.
   * - ``hold`` write against the block boundaries of the sample stream
     - The order is free, with the same timing as any configuration write. The first block boundary after the load
       is the first block with the new ``hold``. While samples flow the output therefore follows the old setting and
       then the new one, switching once at a block that is not fixed. To tie the change to a given block, the
       controller stops the input as described for any configuration write.
   * - ``hold`` set while no update is due (the window not yet full after a core reset or a pilot-bin change)
     - The weights do not move either way. Updates start again only when the window holds sixteen blocks of one
       generation and the block that triggers the update carries ``hold`` = 0.
   * - ring read of ``CONTROL`` and of ``APPLIED_CTRL`` after a ``hold`` write
     - ``CONTROL`` returns the written bit 5 in the next packet. ``APPLIED_CTRL`` returns the previous bit 5 until
       the core has loaded the write and sent its next status report.
   * - core reset during a configuration transfer that changes ``hold``
     - As for every field. If the request is still high when the core leaves reset, the core applies that
       transfer's ``hold``. Otherwise the ring's new transfer carries ``CONTROL`` as it stands. A later write follows
       in the next transfer, so the core ends with the ring's ``hold`` either way.
   * - ring reset during a configuration transfer that carries ``hold`` = 1
     - A core that has seen the request applies ``hold`` = 1 and keeps it until it loads the ring's reset values
       after the ring leaves reset. The first block boundary after that load ends the hold, and blocks handed over
       in between carry ``hold`` = 1.
   * - ring reset during a status transfer while ``hold`` is applied
     - ``APPLIED_CTRL`` returns to 0 with the other status registers. The next report refills it with the core's
       applied ``hold``, which is still 1 until the core has loaded the ring's reset values.
   * - core reset during a status transfer while ``hold`` is applied
     - ``APPLIED_CTRL`` keeps bit 5 of the last report until the core's next report. That report shows the ``hold``
       that the core applies when it captures the word, which is 0 before its first load after the reset and the
       ring's value after it.
