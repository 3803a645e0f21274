======================
Bardejov-ACQ Interface
======================

The engine has three ports. The channel manager sends commands and takes responses on a 64-bit
valid/ready port on ``clk``. The front end delivers 2-bit I and Q samples on ``fe_clk``. Settings,
twiddles and code spectra arrive over the 8-bit register ring on ``ring_clk``. The three clocks
are asynchronous to each other, and each has its own reset, active low and asserted
asynchronously at the port. The arithmetic behind the results is given in *Bardejov-ACQ
Specification*.

The ports, commands, responses and registers are the same in all four revisions. The revisions
of the changed function, ``acq_engine_fix`` and ``acq_engine_eco_fix``, differ from those of the
released function, ``acq_engine`` and ``acq_engine_eco``, only in the detected bit of a HYPOTHESIS
result when THRESHOLD is zero or below (*Bardejov-ACQ Specification*, section Revisions).

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 14 54

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Main clock, 8.333 ns
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - Main reset
   * - ``cm_cmd_valid``
     - in
     - 1
     - ``clk``
     - Command beat valid
   * - ``cm_cmd_data``
     - in
     - 64
     - ``clk``
     - Command beat
   * - ``cm_cmd_ready``
     - out
     - 1
     - ``clk``
     - Engine takes a beat (registered)
   * - ``cm_rsp_valid``
     - out
     - 1
     - ``clk``
     - Response valid
   * - ``cm_rsp_data``
     - out
     - 64
     - ``clk``
     - Response
   * - ``cm_rsp_ready``
     - in
     - 1
     - ``clk``
     - Channel manager takes the response
   * - ``fe_clk``
     - in
     - 1
     -
     - Sample clock, 244.379 ns (4.092 MHz)
   * - ``fe_rst_n``
     - in
     - 1
     - ``fe_clk``
     - Front-end reset, also the origin of sample numbers
   * - ``fe_i``, ``fe_q``
     - in
     - 2 each
     - ``fe_clk``
     - One I and one Q sample per cycle
   * - ``ring_clk``
     - in
     - 1
     -
     - Ring clock, 40 ns
   * - ``ring_rst_n``
     - in
     - 1
     - ``ring_clk``
     - Ring reset
   * - ``ring_in``
     - in
     - 8
     - ``ring_clk``
     - Ring byte from the upstream node
   * - ``ring_in_frame``
     - in
     - 1
     - ``ring_clk``
     - Frame flag from the upstream node
   * - ``ring_out``
     - out
     - 8
     - ``ring_clk``
     - Ring byte to the downstream node
   * - ``ring_out_frame``
     - out
     - 1
     - ``ring_clk``
     - Frame flag to the downstream node
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - Bypasses the reset synchronizers, 0 in functional mode
   * - ``scan_in``
     - in
     - 10
     - chain's clock
     - Chains 0 to 7 on ``clk``, 8 on ``ring_clk``, 9 on ``fe_clk``
   * - ``scan_out``
     - out
     - 10
     - chain's clock
     - As ``scan_in``

The parameter ``TAPS`` (4 to 8, default 8) sets the resampler's filter length. It changes results
(through the filter coefficients) but no port timing.

Channel-manager port
====================

A beat is transferred on a rising edge of ``clk`` at which valid and ready are both 1. Once
``cm_rsp_valid`` is 1 it stays 1, with ``cm_rsp_data`` unchanged, until the response is taken,
and the next response can follow in the next cycle. Every output comes from a flop, and every
input goes into one, except ``cm_rsp_ready``, which is the load enable of the response register.
Commands are executed in the order they are accepted, and none is lost.

A beat taken at the port passes to the decoder in the next cycle, or waits in a two-entry skid
buffer while the decoder is paused. The decoder pauses for one cycle after each CAPTURE or
SEARCH that it executes and for two after each FREEZE that it executes, so that the next command
is decoded with the units already in their new state. A command answered with ERROR causes no
pause. The decoder also pauses while its last response waits for room in the response queue.
``cm_cmd_ready`` is registered. It is 1 while the skid buffer is empty, 0 while both entries
are held, and while one entry is held it is the inverse of its value in the cycle before. When
beats follow each other closely, it therefore falls for one cycle after a CAPTURE or SEARCH and
for two after a FREEZE, and it stays 0 while responses back up.

Responses pass through a four-entry response queue, a skid register and the output register. A
command's response or a result enters the queue while it holds at most two entries, and the
decoder holds one more response while it waits, so with ``cm_rsp_ready`` at 0 eight single-beat
commands are taken before ``cm_cmd_ready`` stays 0.

Commands
--------

Every command beat carries the opcode in ``[63:60]`` and the beat index in ``[59:58]``, 0 for a
first beat. In single-beat commands bits ``[57:0]`` are reserved and must be 0.

.. list-table::
   :header-rows: 1
   :widths: 8 14 8 70

   * - Op
     - Name
     - Beats
     - Action
   * - 1
     - CAPTURE
     - 1
     - Restarts the circular capture (count 0, not frozen). Answered with CAPTURE_DONE.
   * - 2
     - FREEZE
     - 1
     - Stops the capture and reports the number of the snapshot's first sample. Answered with
       FROZEN.
   * - 3
     - SEARCH
     - 3
     - Runs ``H`` hypotheses of ``P`` periods on the frozen snapshot. Answered with one
       HYPOTHESIS per hypothesis.
   * - 4
     - STATUS
     - 1
     - Reports the state and counters. Answered with STATUS, also while a search runs.

SEARCH
------

.. list-table::
   :header-rows: 1
   :widths: 8 12 18 62

   * - Beat
     - Bits
     - Field
     - Meaning
   * - 0
     - ``[57:54]``
     - ``P``
     - Periods per hypothesis, 1 to 15
   * - 0
     - ``[53:46]``
     - ``H - 1``
     - Hypotheses, 1 to 256
   * - 0
     - ``[45:41]``
     - ``sec_phase``
     - Secondary-code chip (0 to 19) of the code period that starts in the first period's window
   * - 0
     - ``[40:25]``
     - ``start``
     - Logical snapshot sample at which the first period begins
   * - 0
     - ``[24:0]``
     - reserved
     - 0
   * - 1
     - ``[57:40]``
     - ``code_step_inc``
     - Signed, added to the step for each hypothesis (Q.24)
   * - 1
     - ``[39:0]``
     - ``code_step``
     - Input samples per output point, Q16.24, nominally ``0x1FF8000`` (4,092 over 2,048)
   * - 2
     - ``[57:56]``
     - reserved
     - 0
   * - 2
     - ``[55:32]``
     - ``carrier_inc``
     - Signed, added to the carrier for each hypothesis
   * - 2
     - ``[31:0]``
     - ``carrier``
     - Signed NCO increment per output point, in units of 2^-32 turn

Period ``p`` begins at snapshot sample ``start + 4092 p``. The samples a search reads must lie
within the snapshot. Period ``P - 1`` reads up to about sample
``start + 4092 (P - 1) + 2047 step + TAPS/2``, and beyond 65,535 the index wraps to the oldest
samples. With ``P = 15`` and the nominal step, ``start`` from 3 to 4,153 keeps every sample in
the snapshot, which holds one spare period for this purpose. A secondary-code change near the
middle of a window can cancel the peak, so each window is searched from two starts 2,046 samples
apart (for example ``start`` and ``start + 2046`` with ``start`` at most 2,107).

A search runs while ``searching`` (STATUS bit ``[59]``) is 1. The bit rises about three cycles
after the SEARCH's last beat is taken at the port, later if the beat waited in the skid buffer,
and always before the next command is decoded. It falls one cycle after the last HYPOTHESIS
result has entered the response queue, so a command decoded in the cycle in which that result
enters, or in the next, is still answered as during the search, and its response follows that
result.

Command checks
--------------

A command that fails a check gets one ERROR response and changes nothing. The first matching row
below decides the code.

SEARCH beat 0 is checked when it is taken. If it fails, it is answered at once with ERROR 1, and
beats 1 and 2 that follow with opcode 3 and the right beat index are then taken without a
response or a count, so the SEARCH gets one ERROR. Any other beat in their place is decoded as a
new command. A beat 1 or 2 that fails a check ends the SEARCH. The partial SEARCH is discarded
without a response of its own, and the bad beat is answered with ERROR 1 and not executed. Codes
2 and 3 are checked once all three beats are in.

The ERROR of a busy or not-ready SEARCH carries bits ``[55:0]`` of beat 0. Every other ERROR
carries bits ``[55:0]`` of the beat it answers.

.. list-table::
   :header-rows: 1
   :widths: 64 12 24

   * - Condition
     - Code
     - Malformed counter
   * - Opcode 0 or 5 to 15 on a first beat
     - 1
     - +1
   * - Nonzero beat index on a first beat
     - 1
     - +1
   * - Wrong opcode or beat index where SEARCH beat 1 or 2 is due
     - 1
     - +1
   * - ``P = 0``, ``sec_phase > 19``, or a reserved bit set, in any beat
     - 1
     - +1
   * - CAPTURE, FREEZE or SEARCH while a search runs
     - 2
     - no
   * - SEARCH while the snapshot is not frozen or not full
     - 3
     - no

Responses
---------

The response type is in ``[63:60]``. Bits not listed are 0.

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - Type
     - Name
     - Fields
   * - 1
     - CAPTURE_DONE
     - None
   * - 2
     - FROZEN
     - ``[32]`` full, ``[31:0]`` first_sample
   * - 3
     - HYPOTHESIS
     - See below
   * - 4
     - STATUS
     - See below
   * - 14
     - ERROR
     - ``[59:56]`` code (1 malformed, 2 busy, 3 snapshot not ready), ``[55:0]`` as in Command
       checks

``first_sample`` is the number of logical sample 0 of the frozen snapshot, counted from sample 0
after the release of ``fe_rst_n`` and wrapping at 2^32. It is meaningful only when ``full`` is 1.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - HYPOTHESIS bits
     - Field
     - Meaning
   * - ``[59]``
     - last
     - 1 on the result of hypothesis ``H - 1``
   * - ``[58]``
     - detected
     - ``peak`` nonzero and ``ratio >= THRESHOLD``, and in the changed function also
       ``THRESHOLD > 0``, with THRESHOLD as the detector run took it at its start
   * - ``[57:50]``
     - h
     - Hypothesis index, 0 to ``H - 1``
   * - ``[49:39]``
     - peak_bin
     - Bin of the highest magnitude, the lowest such bin on a tie
   * - ``[38:22]``
     - peak
     - Peak magnitude, 17 bits unsigned
   * - ``[21:0]``
     - ratio
     - Signed Q5.16, log2 of the peak over the mean magnitude

The code period found starts about ``start + peak_bin * step_h`` samples into the snapshot, where
``step_h`` is the hypothesis' step, and so near sample ``first_sample + start + peak_bin * step_h``
of the front end's count.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - STATUS bits
     - Field
   * - ``[59]``
     - A search runs
   * - ``[58]``
     - Snapshot frozen
   * - ``[57]``
     - Snapshot full (4,096 words written since the capture started)
   * - ``[56:49]``
     - Ring frames dropped because the crossing was not ready
   * - ``[48:41]``
     - Ring frames malformed
   * - ``[40:33]``
     - Ring frames joined late
   * - ``[32:25]``
     - Ring writes dropped in the main domain during a search
   * - ``[24:17]``
     - Malformed commands

Response order
--------------

Responses leave in the order they were produced. Responses to commands keep the order of the
commands, and HYPOTHESIS results keep the order of the hypotheses. When a command's response and a
result are produced in the same cycle, the command's response goes first. Where a STATUS or ERROR
response falls among the results of a running search depends on when its command arrives, and a
testbench must accept any such position. While results wait under backpressure, a search may go
on computing, and its running time is then free.

Front-end port
==============

``fe_i`` and ``fe_q`` are sampled on every rising edge of ``fe_clk``. Bit 1 is the sign and bit 0
the magnitude.

.. list-table::
   :header-rows: 1

   * - Code
     - ``2'b00``
     - ``2'b01``
     - ``2'b10``
     - ``2'b11``
   * - Value
     - +1
     - +3
     - -1
     - -3

Samples are numbered from the release of ``fe_rst_n`` (see Resets), and word ``W`` holds samples
``16 W`` to ``16 W + 15``. Word numbers have 28 bits and wrap. A word that completes while the
crossing to ``clk`` is not ready is dropped without a count, and its number is skipped. In normal
operation the crossing turns around in a few cycles of each clock and no word is dropped.

Register ring
=============

The node forwards every byte and flag with one ``ring_clk`` cycle of delay, frames addressed to
the engine included. The forwarding register has no reset, so ``ring_out`` and ``ring_out_frame``
equal ``ring_in`` and ``ring_in_frame`` of the previous cycle at all times, through any reset.

A frame is a run of cycles with ``ring_in_frame`` at 1, one byte a cycle. The decoder starts a
frame only where the flag rises from a 0 sampled since the release of ``ring_rst_n``. A frame
already in progress at the release is ignored and counted as joined late (see Resets for the
edges).

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Byte
     - Content
   * - 0
     - Node address. The engine is ``0x41``. Frames for other addresses are only forwarded.
   * - 1
     - Target
   * - 2, 3
     - Address, low byte first
   * - 4 on
     - Data, little endian

.. list-table::
   :header-rows: 1
   :widths: 10 16 12 12 50

   * - Target
     - Name
     - Data bytes
     - Address
     - Word
   * - 0
     - Settings
     - 4
     - 0 to 1
     - See Settings
   * - 1
     - Twiddle
     - 4
     - 0 to 511
     - ``{wi[31:16], wr[15:0]}``, meant as ``wr = round(32767 cos(2 pi k / 2048))`` and
       ``wi = round(-32767 sin(2 pi k / 2048))`` for address ``k``
   * - 2
     - Code spectrum
     - 8
     - 0 to 511
     - Points ``C[4w]`` to ``C[4w+3]`` for address ``w``, lane ``l`` in bits ``[16l+15:16l]`` as
       ``{cq[7:0], ci[7:0]}``, signed

A frame for the engine shorter than four bytes or with the wrong length for its target, an
unknown target or an address out
of range is malformed. It is dropped and counted. A well-formed frame's write is issued in the
first cycle with the flag at 0 after the frame. If the crossing to ``clk`` is not ready then,
because a write is still pending or the main domain is in reset, the write is dropped and
counted as dropped. Each write that crosses carries the three ring counters as well, and STATUS
shows the values carried by the most recent one. A drop or a malformed frame therefore appears
in STATUS only once a later write has reached the main domain.

Settings
--------

.. list-table::
   :header-rows: 1
   :widths: 10 20 14 16 40

   * - Address
     - Name
     - Bits
     - Reset value
     - During a search
   * - 0
     - THRESHOLD
     - ``[21:0]`` signed, Q5.16
     - ``0x30000`` (3.0)
     - Applied at once. A detector run takes the value when it starts.
   * - 1
     - SECONDARY_CODE
     - ``[19:0]``, bit ``i`` is chip ``i``, 1 negates
     - 0
     - Dropped and counted

A THRESHOLD of zero or below turns detection off in the changed function, so every HYPOTHESIS
result reports detected 0. In the released function it reports nearly every result with a
nonzero peak as detected (*Bardejov-ACQ Specification*, section Detector). A positive THRESHOLD
acts the same in both.

Data bits above a setting's width are ignored. Settings are reset by ``rst_n`` alone. Twiddle and
code-spectrum writes are applied at once when no search runs, and during a search they are
dropped and counted. The memories keep their contents through every reset.

Counters
--------

Every counter is 8 bits and saturates at 255.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Counter
     - Domain
     - Cleared by
   * - Ring frames dropped, malformed, joined late
     - ``ring_clk``
     - ``ring_rst_n``. The main side's copy is cleared by ``rst_n`` and by ``ring_rst_n``.
   * - Ring writes dropped in the main domain
     - ``clk``
     - ``rst_n``
   * - Malformed commands
     - ``clk``
     - ``rst_n``

Resets
======

Each reset is synchronized in its own domain, and no port takes a transfer while the logic
behind it is in reset. Below, edge 1 is the first rising edge of the domain's clock that samples
the reset port high. A release close to an edge may be taken one edge later. A crossing reopens
within six cycles of its slower clock after the later of the two resets is released, provided
both clocks run.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Release of
     - First access
   * - ``rst_n``
     - ``cm_cmd_ready`` is 1 from edge 4, so the first command beat is taken at edge 5 at the
       earliest. ``cm_rsp_valid`` is 0 until the first response. Capture restarts by itself
       (capturing, count 0), and the first word written is the first to complete after the
       capture crossing reopens. A ring frame ending after the ring crossing reopens is applied.
   * - ``ring_rst_n``
     - The decoder's input is delayed by two cycles to match the reset synchronizer, so the
       decoder reads the ring from edge 1. A frame is decoded if ``ring_in_frame`` is 0 at
       edge 1 and the frame's first byte is sampled at edge 2 or later. A frame whose flag is 1
       at edge 1 is counted as joined late. The crossing reopens before the shortest decodable
       frame can end, so the first decoded frame is written. Forwarding never stops.
   * - ``fe_rst_n``
     - Sample 0 is sampled at edge 3 and word 0 completes at edge 18. The crossing has reopened
       by then, so word 0 is written if the main side is capturing.

While ``rst_n`` is asserted, the port goes on working until the synchronized reset reaches the
logic at edge 3 after the port falls. A command taken in those cycles is lost with its response.
Responses waiting in the queue, the one shown included, are withdrawn.

Meeting requests
================

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - CAPTURE, FREEZE or SEARCH while a search runs
     - ERROR 2, nothing changes.
   * - STATUS while a search runs
     - Answered at once with searching 1. It may fall between HYPOTHESIS results.
   * - Commands while the response queue is full
     - They wait in the skid buffer. ``cm_cmd_ready`` is 0 while both entries are held.
   * - Results under backpressure
     - Held in order, none lost or repeated. The shown response stays until taken.
   * - FREEZE and a word arriving in the same cycle
     - The word is not written, and ``first_sample`` excludes it.
   * - CAPTURE and a word arriving in the same cycle
     - The word is written as the first of the new capture.
   * - Words while frozen
     - Not written and not counted. ``last_word`` stays.
   * - CAPTURE while frozen, or while capturing
     - The capture restarts with count 0, so full falls at once. CAPTURE_DONE follows.
   * - FREEZE while frozen
     - FROZEN with the same ``first_sample`` and full. Nothing changes.
   * - FREEZE before the snapshot is full
     - FROZEN with full 0. A SEARCH then gets ERROR 3 until a new capture is full and frozen.
   * - ``fe_rst_n`` while frozen
     - The capture state resets (not frozen, not full, capturing). A SEARCH needs a new capture.
   * - ``fe_rst_n`` during a search
     - The search finishes on the unchanged snapshot. STATUS shows not frozen and not full. No
       word is written until the search ends, and capture then goes on from count 0.
   * - ``rst_n`` during a search
     - The search stops and gives no further result.
   * - Ring write to THRESHOLD during a search
     - Applied at once. A detector run already started keeps the old value.
   * - Ring write to SECONDARY_CODE, twiddle or code spectrum during a search
     - Dropped, and the main-domain drop counter counts it.
   * - Ring write reaching the main domain in the cycle the last SEARCH beat is taken
     - Applied, and used by that search.
   * - Two ring writes to one address
     - Applied in frame order, the later one stays.
   * - Ring frame for the engine while the main domain is in reset
     - Dropped, and the ring drop counter counts it.
   * - Ring frame for another node
     - Forwarded, not decoded, not counted.
   * - ``ring_rst_n`` asserted in mid-frame
     - The frame is not decoded. Forwarding goes on unchanged.
   * - Frame in progress when ``ring_rst_n`` releases
     - Ignored and counted as joined late. Forwarding goes on unchanged.
   * - Frame ending in the last ``ring_clk`` cycle before ``ring_rst_n`` takes effect
     - Applied or lost, which is free. A frame ending earlier is applied.
   * - Ring write reaching the main domain in the cycles before ``rst_n`` takes effect
     - Written completely at its own address, or lost without a count. Never written elsewhere.
   * - STATUS after ``ring_rst_n``
     - Ring counters read 0 until the next ring write reaches the main domain.
