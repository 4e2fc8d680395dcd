Almach-DPD interface
====================

This document gives everything that can be seen at the ports and registers of
``almach_dpd``, fully enough to verify the block from it. The arithmetic that
produces the residuals, weights and results is in *Almach-DPD design plan*,
*Data formats* to *Output and result*. The base, the 1.2 GHz revision and the
metal revision behave alike except where *Revisions* says otherwise.

Ports
-----

Every functional port is registered at the block's boundary. The one exception
is ``wgt_ready``, which drives the load enable of the weight port's output
register directly.

=============  =====  =====  ========  ==============================================
Port           Dir    Width  Clock     Description
=============  =====  =====  ========  ==============================================
clk            in     1                core clock, 1.15 GHz
rst_n          in     1      async     core reset, active low
apb_pclk       in     1                APB clock, 100 MHz, asynchronous to clk
apb_presetn    in     1      async     APB reset, active low
cap_valid      in     1      clk       capture beat valid
cap_ready      out    1      clk       capture beat accepted at an edge where both are high
cap_data       in     64     clk       [15:0] u I, [31:16] u Q, [47:32] y I, [63:48] y Q
cap_chain      in     4      clk       chain number of the beat
cap_last       in     1      clk       last beat of a capture (the 512th)
res_valid      out    1      clk       residual valid, one cycle per accepted beat
res_data       out    48     clk       [23:0] residual I, [47:24] residual Q
wgt_valid      out    1      clk       weight beat valid
wgt_ready      in     1      clk       weight beat accepted at an edge where both are high
wgt_data       out    64     clk       [15:0] I and [31:16] Q of coefficient 2b, [47:32] I and [63:48] Q of 2b+1
wgt_chain      out    4      clk       chain number of the weights
wgt_last       out    1      clk       high on beat 15
apb_psel       in     1      apb_pclk  APB4 completer
apb_penable    in     1      apb_pclk
apb_pwrite     in     1      apb_pclk
apb_paddr      in     12     apb_pclk  byte address, bits [1:0] ignored
apb_pwdata     in     32     apb_pclk
apb_pstrb      in     4      apb_pclk  byte enables of a write
apb_pprot      in     3      apb_pclk  ignored
apb_prdata     out    32     apb_pclk
apb_pready     out    1      apb_pclk
apb_pslverr    out    1      apb_pclk  error response, see *Registers*
scan_en        in     1                scan shift enable, 0 in functional mode
test_mode      in     1                test mode, 0 in functional mode
scan_in        in     8                scan chain inputs
scan_out       out    8                scan chain outputs, tied low in the RTL and driven by the
                                       last flop of each chain after stitching
=============  =====  =====  ========  ==============================================

All values are two's complement unless the register table says otherwise.

Capture port
~~~~~~~~~~~~

The capture port follows the valid/ready rule: once ``cap_valid`` is high,
``cap_data``, ``cap_chain`` and ``cap_last`` must hold until the beat is
accepted. The adapter relies on this to read the chain number of a waiting
first beat before it accepts it.

During a capture, ``cap_ready`` is high for one cycle in every 32/``LANES``,
on a fixed grid, so with a source that is always valid, beats are accepted
exactly 32/``LANES`` cycles apart (4 at 8 lanes). A beat that misses its cycle
waits for the next one, up to 32/``LANES`` − 1 cycles. ``cap_ready`` is low in
``IDLE`` and while a beat waits for its snapshot and prior weights, during the
solve and during the output phase.

A capture starts with the first beat that arrives while the adapter is idle and
``CTRL.RUN`` is 1. The adapter then takes a configuration snapshot, loads the
chain's prior weights and accepts the waiting beat as beat 0. A beat that
arrives while the adapter is busy with an earlier chain waits, with
``cap_ready`` low, until the output phase of that chain has ended.

Capture framing
~~~~~~~~~~~~~~~

A good capture is 512 beats with the chain number of beat 0, and ``cap_last``
high on beat 511 only. Every accepted beat, good or not, gives exactly one
residual at the fixed latency, computed against the weights loaded for beat 0
of its capture. The residual monitor therefore stays in step with the capture
stream whatever the framing.

=====================================  ==========================================================
Case                                   Outcome
=====================================  ==========================================================
``cap_chain`` differs from beat 0's    ``ERRORS.CHAIN`` event. The capture is discarded, and beats
on beat *i* ≥ 1                        are accepted and discarded through the next beat with
                                       ``cap_last``, the changed beat included.
``cap_last`` on beat *i* < 511         ``ERRORS.SHORT`` event. The capture ends at beat *i* and
(same chain)                           is discarded.
No ``cap_last`` on beat 511            ``ERRORS.LONG`` event. Beats are accepted and discarded
(same chain)                           through the next beat with ``cap_last``.
=====================================  ==========================================================

A beat that changes the chain counts only as a chain error, whatever its
``cap_last``. While beats are discarded (phase ``DRAIN``) no further framing
error is counted. The next beat after the one with ``cap_last`` starts a new
capture. For example, if chain 3 stops after 200 beats without ``cap_last`` and
512 good beats of chain 4 follow, beat 200 (the first of chain 4) raises a chain
error, and the adapter discards all of chain 4's beats up to its ``cap_last``.

A discarded capture keeps the prior weights, starts no solve, sends no weights
and leaves ``RESULT`` as it was.

A good capture of a chain whose ``CHAIN_EN`` bit was 0 in the snapshot gives
its residuals and nothing else, not even a low-feedback error. A good capture whose feedback energy F lies
below ``FEEDBACK_FLOOR`` raises ``ERRORS.LOW_FEEDBACK``, keeps the prior
weights, starts no solve and sends no weights. A good capture of an enabled
chain with F ≥ ``FEEDBACK_FLOOR`` is refitted.

Residual port
~~~~~~~~~~~~~

``res_valid`` is high for one cycle per accepted beat, exactly 19 cycles after
the edge at which the beat was accepted, at either lane count. The port has no
back-pressure. ``res_data`` is only meaningful while ``res_valid`` is high.

Weight port
~~~~~~~~~~~

After a refit, 16 beats leave in order, beat *b* carrying coefficients 2b and
2b+1 (coefficient k = 4·delay + order index) of chain ``wgt_chain``, with
``wgt_last`` on beat 15. Once ``wgt_valid`` is high, the beat holds until the
actuator bank takes it with ``wgt_ready``. ``wgt_ready`` may fall and rise in
any cycle, mid-chain included. No beat is lost, repeated or reordered, because
the output register loads only when ``wgt_ready`` is high or ``wgt_valid`` is
low, and a second register holds the next beat meanwhile.

The 16 words are written into the weight store first and then read back into
the port's output stage. The chain's warm start becomes valid when the 16th word
has been written, which can be before the port has sent it. If
``wgt_valid`` stays high with ``wgt_ready`` low for 1024 consecutive cycles,
``ERRORS.WEIGHT_STALL`` is raised once for that refit. The transfer still
completes when ``wgt_ready`` returns.

The output phase ends when beat 15 has been accepted and the result pass has
ended. Only then can the next capture's first beat be taken.

Registers
---------

The registers live in the ``apb_pclk`` domain and answer whatever the core is
doing, core reset included. Each transfer takes exactly two wait states:
``apb_pready`` is low in the first two cycles of the access phase and high in
the third. A write takes effect at the edge that ends the transfer. ``apb_pstrb``
selects the bytes written. Bits not listed read 0 and ignore writes. An address
with no register reads 0, ignores a write and answers with ``apb_pslverr`` high.
A write to a read-only register is ignored, and whether it answers with
``apb_pslverr`` high depends on the revision. ``apb_pprot`` is ignored.

===========  ==================  ======  =======  =================================================
Offset       Name                Access  Reset    Fields
===========  ==================  ======  =======  =================================================
0x000        ID                  RO      note 1   [31:12] 0xA1D50, [11:8] METAL_REVISION,
                                                  [7:0] LANES
0x004        CTRL                RW      0        [0] RUN, [1] CLEAR_WARM (write 1 to set)
0x008        CHAIN_EN            RW      0xFFFF   [15:0] refit enable of each chain
0x00C        ITERATIONS          RW      4        [7:0] iterations, 1 to 255; a write of 0 stores 1
0x010        DAMPING             RW      0        [15:0] λ mantissa, [25:16] λ exponent
0x014        STATUS              RO      0        [0] BUSY, [3:1] PHASE, [7:4] CHAIN, [15:8] ITERATION
0x018        ERRORS              RW1C    0        [0] SHORT, [1] LONG, [2] CHAIN, [3] LOW_FEEDBACK,
                                                  [4] WEIGHT_STALL
0x01C        RESULT              RO      0        [15:0] energy mantissa, [25:16] energy exponent,
                                                  [29:26] chain, [31] VALID
0x020        FEEDBACK_FLOOR      RW      16       [24:0] least feedback energy that is refitted
===========  ==================  ======  =======  =================================================

Note 1: ID reads 0xA1D50004 at 4 lanes and 0xA1D50008 at 8 lanes with
METAL_REVISION at 0. The metal revision reads 0xA1D50104 at 4 lanes.

``CTRL.RUN`` lets the adapter start new captures. Clearing it stops nothing
that has started; the adapter finishes the chain in hand and then waits. It
reaches the core through a two-stage synchronizer, so a change takes effect
within three ``clk`` cycles after the write.

``CTRL.CLEAR_WARM`` is set by writing 1 and reads 1 until the ``apb_pclk``
edge that copies it into a snapshot, and then clears itself. Writing 0 has no
effect. The core clears the valid flags of all 16 chains once, before it loads
the prior weights of that capture, so the capture whose snapshot carried the
bit and every later first refit start from the identity weights.

``DAMPING`` gives λ = flt(mantissa, exponent), with the exponent as a 10-bit
two's complement value. A mantissa of 0 gives λ = 0.

``STATUS`` is a copy that the core refreshes continuously through the status
handshake, about every 60 ns. A read returns the core's state of at most 120 ns
before the ``apb_pclk`` edge that ends the read.

======  ============  ============================================================
PHASE   Name          Meaning
======  ============  ============================================================
0       IDLE          waiting for a first beat, or ``CTRL.RUN`` is 0
1       PRIOR         snapshot taken, prior weights loading
2       CAPTURE       accepting beats of a capture
3       DRAIN         discarding beats through ``cap_last`` after a framing error
4       COLUMN        column pass of an iteration
5       ROW           row pass of an iteration
6       OUTPUT        weights leaving east, result pass
======  ============  ============================================================

BUSY is 1 in every phase but IDLE. CHAIN is the chain of the capture in hand,
or of the last one. ITERATION is the running iteration from 1 during a solve,
and afterwards the number of iterations run by the last solve, including the
one in which it ended.

``ERRORS`` bits are sticky and are cleared by writing 1. The core sends each
error as an event with the next status handshake, and the APB side sets the
sticky bit. An event that arrives in the same ``apb_pclk`` cycle as a write of 1
to its bit leaves the bit set, and a cleared bit stays clear until a new event.

``RESULT`` is updated at the end of each refit's output phase with the chain and
its residual energy normq(r′) after the last iteration, as a scalar float.
VALID is 1 once a result has been recorded since the last APB reset.

``FEEDBACK_FLOOR`` is compared with the capture's feedback energy F. A capture
with F < ``FEEDBACK_FLOOR`` is not refitted. With the reset value of 16, an
all-zero feedback capture is a low-feedback error.

Configuration snapshot
~~~~~~~~~~~~~~~~~~~~~~

The core reads ``CHAIN_EN``, ``ITERATIONS``, ``DAMPING``, ``FEEDBACK_FLOOR`` and
``CTRL.CLEAR_WARM`` only through a snapshot, taken once per capture while its
first beat waits. The core raises a request, the APB side copies the registers
into a held copy at one ``apb_pclk`` edge and raises an acknowledge, and the
core takes the held copy, which does not change while the acknowledge is high.
A register write that ends at or before the ``apb_pclk`` edge that takes the copy
is in the snapshot. A write that ends after it applies to the next capture.

Status handshake
~~~~~~~~~~~~~~~~

The core sends its status word, the error events and the result through a
second request and acknowledge pair, and starts a new transfer as soon as the
previous one has ended, so that the APB copy follows the core within about
100 ns. The core clears an event when the transfer that carried it is
acknowledged, and an event that occurs meanwhile waits for the next transfer.
Both handshakes are four-phase: a request rises only while the synchronized
acknowledge is low.

Revisions
~~~~~~~~~

The block is signed off in three revisions. The 1.2 GHz revision is the routed
base after a timing ECO, and the metal revision is the 1.2 GHz revision's layout
with a change on the metal layers alone. At the ports and registers they differ
only as the table shows.

================  ==========  ==============  ===========================================
Revision          Core clock  METAL_REVISION  Write to ``ID``, ``STATUS`` or ``RESULT``
================  ==========  ==============  ===========================================
Base              1.15 GHz    0               ignored, completes with ``apb_pslverr`` low
1.2 GHz revision  1.2 GHz     0               ignored, completes with ``apb_pslverr`` low
Metal revision    1.2 GHz     1               ignored, completes with ``apb_pslverr`` high
================  ==========  ==============  ===========================================

In the metal revision such a write still takes the usual two wait states and
changes nothing that a read can see, as a write to an address with no register
does. Reads, and writes to the other registers, answer without error in all
three revisions. You can tell the metal revision from the other two by
``ID[11:8]``.

Resets
------

Each reset is asynchronous at its pin, passes a two-stage synchronizer of its
own domain and one more register in each unit. The unit's flops are reset at the
fourth rising edge of its clock after the pin falls, and leave reset at the
fourth rising edge after the pin rises. Both clocks must run during a reset.

No port accepts a transfer while the logic behind it is in reset. The port
registers take the synchronized reset one edge ahead of the rest, so from the
third ``clk`` edge after ``rst_n`` falls through the fourth after it rises,
``cap_ready``, ``res_valid`` and ``wgt_valid`` are low. A residual or weight
beat that is due from the third edge on is not sent. From the third
``apb_pclk`` edge after ``apb_presetn`` falls through the fourth after it rises,
``apb_pready`` is low and no register is written.

===============  ===========================  ============================  ====================
Reset            Minimum length               Covers                        In the other clock
===============  ===========================  ============================  ====================
``rst_n``        70 ns (81 ``clk`` cycles at  core synchronizer and unit    7 ``apb_pclk``
                 1.15 GHz, 84 at 1.2 GHz)     register, both handshakes     cycles
                                              returning to idle through
                                              both synchronizers
``apb_presetn``  50 ns (5 ``apb_pclk``        APB synchronizer and unit     58 ``clk`` cycles at
                 cycles)                      register, clock-gate latch,   1.15 GHz, 60 at
                                              one more edge                 1.2 GHz
===============  ===========================  ============================  ====================

The ``rst_n`` minimum is set by the handshakes. The core's request falls at the
fourth ``clk`` edge of the reset, the APB side sees it after its two-stage
synchronizer and drops its acknowledge one edge later, and that low must reach
the core before the core's acknowledge synchronizers leave reset. Otherwise the
core could take an old acknowledge for a new one.

A reset of the core alone (``rst_n``):

- returns the sequencer to ``IDLE`` and abandons the capture, solve or output in
  hand. A waiting first beat is taken again as beat 0 of a new capture once the
  reset has ended.
- clears the valid flags of all chains, so each chain's next refit starts from
  the identity weights.
- drops both handshake requests. The APB side ends its half of each handshake
  and keeps its registers, ``ERRORS`` and ``RESULT``. Error events and a result
  that have not yet reached the APB side are lost, which can happen to those
  raised up to 74 ``clk`` cycles before ``rst_n`` falls (77 at 1.2 GHz).
  ``STATUS`` shows ``IDLE``, with CHAIN and ITERATION at 0, after the first
  status transfer that follows the reset.

A reset of the APB side alone (``apb_presetn``):

- returns every register to its reset value. ``CTRL.RUN`` becomes 0, so the core
  finishes the chain in hand and then takes no new capture.
- clears the APB half of both handshakes. A snapshot request that is pending
  is acknowledged after the reset ends, with the reset values. Events already
  recorded are lost with the rest of ``ERRORS``, while a status transfer that is
  still pending when the reset ends is acknowledged afterwards, so its events
  and result are recorded.
- does not disturb the core's capture, solve or weight output.

When both resets are asserted together, each must meet its own minimum.

Eight-lane derivative
---------------------

``almach_dpd8`` has exactly the ports, registers, framing, handshakes, resets
and test behaviour of ``almach_dpd`` that this document gives, with eight
lanes in place of four. Inside it, each lane stands in a hardened tile, and the
figures that depend on the lane count are these:

==============================  ==============  =================
Figure                          Four lanes      Eight lanes
==============================  ==============  =================
``ID``                          0xA1D50004      0xA1D50008
Capture interval                8 cycles        4 cycles
Residual latency                19 cycles       19 cycles
Iteration, at most              8,392 cycles    4,296 cycles
==============================  ==============  =================

The bench measures 4,243 cycles an iteration at eight lanes. Each scan chain
runs through one eighth of the top's flops and then through one lane tile, so
the eight chains hold 3,224 or 3,225 flops each.

Test
----

In functional use, ``scan_en`` and ``test_mode`` must be held at 0. For scan
test, ``test_mode`` is held at 1, which clocks the APB domain from ``clk`` and
bypasses both reset synchronizers, so that ``rst_n`` and ``apb_presetn`` reach
the flops directly. The port registers and ``apb_pready`` then take each reset
at the first ``clk`` edge after its pin falls and the other flops at the
second, and all of them leave it at the second edge after the pin rises.
``apb_pclk`` is not used while ``test_mode`` is 1, and may stay at either level
or keep running. The eight chains are shifted from ``scan_in`` to ``scan_out``
on ``clk`` with ``scan_en`` at 1, and capture with ``scan_en`` at 0.

``scan_en`` also forces every clock gate open, the 23 gates in front of the
SRAMs included. The SRAMs are therefore clocked on every shift edge and write
wherever the shifting chip-enable, write-enable and address registers point.
SRAM contents are undefined after scan test, and the block must be reset and
refitted before functional use. As after any ``rst_n``, each chain's next refit
then starts from the identity weights.
