==========================
Bardejov-ACQ Specification
==========================

Bardejov-ACQ is the snapshot acquisition engine of a high-dynamics GNSS receiver for
launchers and sounding rockets. After signal loss it captures a 16 ms snapshot of 2-bit I and Q
samples, then searches it for one satellite over a window of code-Doppler hypotheses that the
tracker supplies. Each hypothesis integrates up to 15 code periods of 1 ms coherently, with the
20-chip secondary code removed, and ends in a peak search whose result goes back to the channel
manager. The block is one flat level, ``acq_engine``, in IHP SG13G2 at 120 MHz, with a 130 MHz
grade, and has 27,320 logic cells and 16 SRAM macros. Its ports, commands, results and registers are specified in
*Bardejov-ACQ Interface*.

Revisions
=========

The engine is delivered in six revisions with two functions and two speed grades. The changed function differs from
the released one only in the detector, where a threshold of zero or below turns detection off
(see Detector). Its RTL, reference model, test cases and testbench are the released ones with
the threshold patch applied (``make fix-sources``).

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Revision
     - Function
     - Layout
   * - ``acq_engine``
     - released
     - Base, channel-manager port on the east edge
   * - ``acq_engine_eco``
     - released
     - Late change of the routed base, channel-manager port on the north edge (see Late-change
       revision)
   * - ``acq_engine_fix``
     - changed
     - Routed base with the threshold change
   * - ``acq_engine_eco_fix``
     - changed
     - Routed late change with the threshold change
   * - ``acq_engine_130``
     - released
     - 130 MHz grade of the base, laid out at 7.692 ns from synthesis on (see 130 MHz grade)
   * - ``acq_engine_130_eco``
     - released
     - Late change of the routed 130 MHz grade

The threshold change is made on the routed layout of each released revision with spare gates of
the clusters (see Threshold-change revisions). It adds, removes, moves or resizes no cell.
The 130 MHz grade is built from the same RTL as the 120 MHz revisions, and the threshold change
stays a metal change of the 120 MHz revisions.

Units
=====

A search runs the units below in sequence for every period of every hypothesis. Resampler, FFT
engine, aligner and detector each have their own clock gate (``acq_clock_gate``), enabled by
``busy | start``. Further clock gates stop registers that wait while the units run or the
snapshot is captured (section Clock gates). SRAMs, clock gates and synchronizers stand behind
wrapper modules.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Unit
     - Clock
     - Function
   * - ``acq_capture``
     - ``fe_clk``, ``clk``
     - Registers the samples, packs 16 into a word, numbers the words and hands them to the main
       domain, which writes them into the circular snapshot until it is frozen.
   * - ``acq_snapshot``
     - ``clk``
     - Eight 512x64 banks in four read pairs with registered 2:1 read muxes.
   * - ``acq_resampler``
     - ``clk``
     - Maps one code period onto 2,048 points with a 16-phase polyphase filter of ``TAPS`` taps,
       and removes the carrier with a 16-step NCO.
   * - ``acq_fft``
     - ``clk``
     - One radix-2 butterfly on four two-port banks. Forward transform, multiply by the conjugate
       code spectrum, inverse transform.
   * - ``acq_aligner``
     - ``clk``
     - Shifts each period's correlogram by the accumulated code drift, applies the secondary-code
       sign and sums into two accumulator banks.
   * - ``acq_detector``
     - ``clk``
     - Finds the peak bin and compares the peak with the mean through base-2 logarithms.
   * - ``acq_sequencer``
     - ``clk``
     - Steps the hypotheses and periods and drives every unit's start and parameters.
   * - ``acq_cm_port``
     - ``clk``
     - Command decode, response queue and the channel-manager port registers.
   * - ``acq_ring``
     - ``ring_clk``, ``clk``
     - Ring node, frame decoder and counters on ``ring_clk``. Settings and memory writes on
       ``clk``.

Arithmetic conventions
======================

Values are two's complement unless marked unsigned. ``sat16(x)`` clamps ``x`` to
[-32768, 32767]. ``>>>`` is an arithmetic shift right, which rounds towards minus infinity.
``rnd(x, n)`` is ``(x + 2^(n-1)) >>> n`` for ``n >= 1`` (round half up) and ``x`` for ``n = 0``.
Complex points are 32-bit words ``{Q[31:16], I[15:0]}`` of two 16-bit components. Applied to a
complex value, ``rnd``, ``sat16`` and shifts act on each component. Every rule below is exact,
and the reference model computes the same values.

Capture and snapshot
====================

Each word from the front end carries 16 samples, sample ``k`` (``k = 0`` first in time) in bits
``[4k+3:4k]`` as ``{q[1:0], i[1:0]}``, with its 28-bit word number ``W``. The sample coding and
the word numbering are given in *Bardejov-ACQ Interface*, section Front-end port. The word and its
number cross to ``clk`` together (92 bits). When the crossing is not ready as a word completes,
the word is dropped and its number is not reused, so the main side sees a gap.

The main side keeps the capture state below. It is reset by ``rst_logic_n``. While the capture
crossing is blocked, which a reset of either ``clk`` or ``fe_clk`` causes, every state except
``last_word`` returns to its value after reset, so the base of the last FREEZE holds for a search
that is still running.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - State
     - After reset
     - Rule
   * - ``capturing``
     - 1
     - Set by CAPTURE, cleared by FREEZE.
   * - ``frozen``
     - 0
     - Set by FREEZE, cleared by CAPTURE.
   * - ``count``
     - 0
     - Words written since the capture started, saturating at 4,096. ``full`` is
       ``count == 4096``.
   * - ``last_word``
     - 0
     - Number of the last word written. Kept while the crossing is blocked.

A word arriving while ``capturing`` is 1 and no search runs is written to bank ``W mod 8`` at
address ``(W div 8) mod 512``, so its physical index is ``P = W mod 4096`` with bank ``P[2:0]``
and address ``P[11:3]``. In the same cycle ``count`` is incremented and ``last_word`` is set
to ``W``. FREEZE and CAPTURE are executed in the cycle after they are decoded, and STATUS shows
``frozen`` and ``full`` as they stand at the start of the cycle in which it is decoded. FREEZE
takes effect in the cycle it is executed, and a word arriving in that cycle is not written.
CAPTURE also takes effect at once, and a word arriving in its cycle is written as the first word
of the new capture. At FREEZE the unit computes::

   first_word   = (last_word - 4095) mod 2^28
   first_sample = (16 * first_word) mod 2^32
   base         = (last_word + 1) mod 4096

``base`` is the physical index of logical word 0, the oldest. Logical sample ``s`` (0 to 65,535)
is nibble ``s mod 16`` of physical word ``(base + (s >> 4)) mod 4096``.

The resampler reads the snapshot only while it is frozen. Banks ``b`` and ``b+4`` form pair
``p = b mod 4`` with one address bus and a 2:1 read mux. Each cycle the resampler asks for the
physical words ``P`` and ``P+1`` (mod 4096). Pair ``P mod 4`` serves ``P`` and pair
``(P+1) mod 4`` serves ``P+1``, each with address ``word[11:3]`` and bank select ``word[2]``, so
the two never meet in one pair. Each pair's muxed output is registered, and the 4:1 selection of
the two words is made in the resampler.

Resampler
=========

For each period the sequencer supplies ``pos_start`` (40 bits), ``step`` (40 bits), ``carrier``
(32 bits, signed) and ``nco_clear``. The position accumulator ``pos`` is Q16.24 and wraps at
2^40. Output ``n`` (0 to 2,047) uses ``pos_n = pos_start + n * step``, formed by reloading
``pos_start`` and adding ``step`` once per output. The sample index is ``i = pos_n[39:24]`` and
the filter phase ``ph = pos_n[23:20]``.

With ``o = (TAPS - 1) >> 1`` the window holds the samples ``x[(i - o + k) mod 65536]`` for
``k = 0`` to ``TAPS - 1``. They lie in logical word ``((i - o) mod 65536) >> 4`` and the word
after it, because ``TAPS`` is at most 8. The filter outputs are::

   fi = sum over k of h[ph][k] * xi[k]
   fq = sum over k of h[ph][k] * xq[k]

The coefficients ``h[ph][k]`` are signed 10-bit integers from the generated package
``acq_filter_pkg`` (function ``filter_coeff``), whose generator is ``model/filter.py``. The taps of
every phase sum to exactly 256. They come from a windowed-sinc lowpass with a cutoff of 0.25 cycles
per input sample and a Hann window spanning ``TAPS`` sample spacings, zero at ``|t| = TAPS/2``,
evaluated at ``t = k - o - ph/16``, scaled to a sum of 256 and rounded half up. The tap nearest the
output point (``k = o`` for phases 0 to 8, ``k = o + 1`` for phases 9 to 15) takes the rounding
residue.

The NCO phase ``theta`` is 32 bits. At the start of a period it is set to 0 when ``nco_clear`` is
1 and otherwise runs on from the previous period. Output ``n`` uses the value ``theta_n`` before
``carrier`` is added, and the table index is ``idx = theta_n[31:28]``.

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - idx
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - COS
     - 24
     - 22
     - 17
     - 9
     - 0
     - -9
     - -17
     - -22
     - -24
     - -22
     - -17
     - -9
     - 0
     - 9
     - 17
     - 22
   * - SIN
     - 0
     - 9
     - 17
     - 22
     - 24
     - 22
     - 17
     - 9
     - 0
     - -9
     - -17
     - -22
     - -24
     - -22
     - -17
     - -9

The wipe-off multiplies by ``exp(-j*theta)``::

   out_i = sat16(fi * COS[idx] + fq * SIN[idx])
   out_q = sat16(fq * COS[idx] - fi * SIN[idx])

Output ``n`` is written to FFT point position ``n`` (natural order) as ``{out_q, out_i}``. After
the pipeline fills, one output leaves per cycle, 2,048 a period. The first point is written 10
cycles after ``start``, and ``done`` comes 2,058 cycles after ``start`` for every value of
``TAPS``.

The code-phase accumulator updates every cycle. A reload mux stands before a single
parallel-prefix adder, and the window address is decoded from the registered position one cycle
later.

FFT engine
==========

The transform has ``N = 2048`` points. Point position ``x`` (11 bits) is stored in bank
``2 * x[10] + parity`` at address ``x[9:1]``, where ``parity`` is the XOR of all 11 bits. Two
positions that differ in exactly one bit are in different banks, so both points of every
butterfly of every pass, and every even pair ``(2m, 2m+1)``, can be read in one cycle. The banks
are four ``RM_IHPSG13_2P_512x32_c2_bm_bist`` macros, read on port A and written on port B.

The twiddle memory holds a quarter wave, word ``k`` (0 to 511) being ``(wr, wi)`` for the angle
``-2*pi*k/2048``. The code-spectrum word ``w`` holds the points ``C[4w]`` to ``C[4w+3]``. Both
word formats are given in *Bardejov-ACQ Interface*, section Register ring. For ``e`` from 0 to
1,023 the twiddle ``tw(e)`` is taken from word ``k = e mod 512``. For ``e >= 512`` the pair
``(r, i)`` becomes ``(i, -r)``, and the inverse transform uses ``i = -i``. Both negations wrap at
16 bits.

A period runs a forward transform (decimation in frequency, 11 passes), the code multiply (one
pass) and an inverse transform (decimation in time, 11 passes). Sums and differences are 17 bits
per component and products are carried in at least 34 bits, so nothing wraps before the final
``sat16``.

Forward pass ``s`` (0 to 10) has ``h = 1024 >> s``. For every ``a`` whose bit ``10 - s`` is 0,
with ``b = a + h``, ``j = a mod h`` and ``W = tw(j << s)``::

   sum  = A + B
   diff = A - B
   pr   = diff_r * wr - diff_i * wi
   pi   = diff_r * wi + diff_i * wr
   A'   = sat16(rnd(sum, hf))
   B'   = sat16(rnd(p, 15 + hf))        hf = 1 for s <= 6, else 0

After the forward transform position ``x`` holds frequency ``k = bitrev11(x)``. The code multiply
visits every position ``x`` once, one point per cycle, reading and writing the same position.
With ``(ci, cq) = C[bitrev11(x)]``::

   yr = xr * ci + xi * cq
   yi = xi * ci - xr * cq
   Y  = (sat16(rnd(yr, 6)), sat16(rnd(yi, 6)))

Inverse pass ``s`` (0 to 10) has ``h = 1 << s``. For every ``a`` whose bit ``s`` is 0, with
``b = a + h``, ``j = a mod h`` and ``W = conj(tw(j << (10 - s)))``::

   tr = br * wr - bi * wi
   ti = br * wi + bi * wr
   A' = sat16(rnd((A << 15) + t, 15 + hi))
   B' = sat16(rnd((A << 15) - t, 15 + hi))    hi = 1 for s <= 9, else 0

After the inverse transform position ``j`` holds correlogram bin ``j`` in natural order.

The scaling is fixed. The forward transform halves in passes 0 to 6, the product is shifted right
by 6 and the inverse transform halves in passes 0 to 9, with saturation at every step. With an
input noise of 8,192 rms per component this leaves an estimated 40 to 90 LSB of noise at the
aligner, so a weak signal survives the aligner's 4-bit shift. Halving in every pass would leave
about 1.3 LSB and round real signals to zero.

Butterflies are issued one per cycle in increasing order within a pass. A pass starts reading in
the cycle after the previous pass issued its last write. The latency from a butterfly's read
request to its write request at the bank wrappers is 7 cycles, and assertions in the RTL check
it. Three cycles are the bank read through the wrapper and one is the read swap, which also
forms the sum and difference and applies the twiddle symmetry. The other three are multiply
stages, and the third of them also forms the butterfly sums, the rounding and the saturation.
The write swap and the load mux stand before the wrapper's pin registers and take no cycle of
their own. Each butterfly reads only its own two points, so the results do not depend on the
order.

A pass takes 1,031 cycles (1,024 + 7), the code multiply 2,055 (2,048 + 7), and the transform
24,738 cycles from ``start`` to ``done`` (1 + 11 x 1,031 + 2,055 + 11 x 1,031).

Aligner
=======

For period ``p`` of a hypothesis the sequencer supplies the shift ``s_p`` (11 bits), ``sign_lo``,
``sign_hi`` (1 negates) and ``first`` (``p == 0``). The accumulators are two
``RM_IHPSG13_1P_512x64_c2_bm_bist`` banks of 1,024 words in all. Word ``m`` holds bin ``2m`` in
bits ``[31:0]`` and bin ``2m+1`` in bits ``[63:32]``, each as ``{Q, I}``, in bank ``m[0]`` at
address ``m[9:1]``. For every accumulator bin ``k``, with I and Q treated alike::

   j      = (k + s_p) mod 2048
   r      = rnd(c[j], 4)                      c is correlogram bin j
   r      = -r    if (j < 1024 ? sign_lo : sign_hi)
   acc[k] = first ? r : sat16(acc[k] + r)

The 4-bit shift lets 15 full-scale periods add within 16 bits, and the saturating add keeps a
larger sum, or one at -32,768, from wrapping to the other sign.

The aligner handles one accumulator word, two bins, per cycle. Read-modify-write alternates the
accumulator banks, so the write-back latency must be odd to keep one bank reading and the other
writing in every cycle. Each accumulator word is written 5 cycles after it is read.

The FFT engine's bin read port takes a request for any bin ``j`` and returns bins ``j`` and
``j+1`` (mod 2048) together 5 cycles later. For an even ``j`` the two bins lie in different banks
and are read in one cycle. Positions ``j`` and ``j+1`` with ``j`` odd can share a bank (1 and 2
both lie in bank 1), so an odd request reads bin ``j`` at once and bin ``j+1`` in the next cycle,
together with bin ``j+2`` of the next request. Back-to-back requests must therefore keep the same
parity, and odd ones must step by 2 (mod 2048). Assertions in the FFT engine check both rules.
The aligner requests bins ``s_p``, ``s_p + 2``, ``s_p + 4`` and so on, 1,024 requests a period
for any shift, and takes 1,032 cycles from ``start`` to ``done`` (1,024 + 5 + 3).

A correlogram bin ``j`` collects the code period that starts at output ``j`` of the window and
the tail of the period before it, which carries the previous secondary-code chip. Below bin 1,024
the current chip covers most of the window, so ``sign_lo`` is the current chip. From bin 1,024 up
the previous chip covers most of it, so ``sign_hi`` is the previous chip. A sign change still
cancels the peak for a code start near bin 1,024, and the channel manager therefore searches each
window from two starts half a period apart (see *Bardejov-ACQ Interface*, section SEARCH).

Detector
========

Over accumulator bins ``k = 0`` to 2,047, with ``a = |I|`` and ``b = |Q|`` as 17-bit unsigned
values::

   mag      = max(a, b) + (min(a, b) >> 1)
   peak     = max over k of mag
   peak_bin = lowest k with mag == peak
   sum      = sum over k of mag                  (28 bits, unsigned)
   ratio    = L(peak) - L(sum) + (11 << 16)      (22 bits, signed, Q5.16)

   detected = peak != 0 and ratio >= threshold                    released function
   detected = peak != 0 and threshold > 0 and ratio >= threshold  changed function

``L`` is the eight-segment shift-and-add base-2 logarithm of "A Logarithmic Arithmetic Unit Design
for Mobile 3D Graphics System", Section 3.2, with the coefficients of its Table 3.3. ``L(0) = 0``.
For ``x >= 1``, ``k`` is the position of the leading one and ``f`` the 16 bits below it, left
aligned (``f = ((x << 16) >> k) mod 2^16``, truncated for ``k > 16``). With ``seg = f[15:13]``::

   L(x) = (k << 16) + ((ALPHA[seg] * f) >> 7) + (BETA[seg] << 6)     (unsigned, Q5.16)

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - seg
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - ALPHA (x 1/128)
     - 175
     - 155
     - 142
     - 129
     - 119
     - 110
     - 102
     - 95
   * - BETA (x 1/1024)
     - 0
     - 20
     - 46
     - 84
     - 123
     - 167
     - 215
     - 264

``ratio`` is the base-2 logarithm of the peak over the mean of the 2,048 magnitudes, so it
reaches 11.0 when all the magnitude lies in one bin. ``L`` is not strictly monotonic at some
segment boundaries, so a ratio can exceed 11.0 by less than 0.001. An accumulator that is zero
everywhere gives ``peak = sum = 0`` and a ratio of exactly 11.0, and is never detected. The
detector reads one accumulator word per cycle and takes 1,041 cycles from ``start`` to ``done``
(1,024 words and 17 cycles of pipeline). It takes ``threshold`` (signed, 22 bits) from the
THRESHOLD setting when it starts, and a later write to the setting applies to the next run.

Both functions give the same result for a positive threshold. In the changed function a
threshold of zero or below turns detection off, and every result reports 0. In the released
function such a threshold reports nearly every nonzero peak as detected. The peak is never below
the mean, so the ratio is never below -63 LSB (about -0.001), the largest step by which ``L``
falls at a segment boundary. It is below 0 only when almost every bin holds the peak magnitude
(2,047 bins of 11 and one of 10 give -59 LSB), and such a result is not detected at a threshold
of 0 in either function.

Sequencer
=========

A SEARCH gives ``P`` periods, ``H`` hypotheses, ``sec_phase``, ``start``, ``code_step``,
``code_step_inc``, ``carrier`` and ``carrier_inc`` (field widths in *Bardejov-ACQ Interface*,
section SEARCH). Every product below is formed by accumulation and wraps at the stated width.

For hypothesis ``h`` (0 to ``H - 1``)::

   step_h    = code_step + h * code_step_inc            (40 bits)
   carrier_h = carrier + h * carrier_inc                (32 bits)
   drift_d   = (step_h << 10) - (2046 << 24)            (52 bits, signed)

For period ``p`` (0 to ``P - 1``) of that hypothesis::

   pos_start = (start << 24) + p * (4092 << 24)         (40 bits)
   nco_clear = (p == 0)
   acc_drift = p * drift_d                              (52 bits, signed)
   s_p       = ((acc_drift + 2^23) >>> 24) mod 2048
   sign_lo   = sec_code[(sec_phase + p) mod 20]
   sign_hi   = sec_code[(sec_phase + p + 19) mod 20]
   first     = (p == 0)

The period runs the resampler with ``step_h`` and ``carrier_h``, then the FFT engine, then the
aligner. After the last period the detector runs and one HYPOTHESIS result is emitted, with
``last = (h == H - 1)``. A result waits for room in the response queue, so none is lost or
repeated. ``drift_d`` is the code drift of one period in correlogram bins (Q.24), taking a bin as
two input samples, and is 0 at the nominal step of 4,092 samples over 2,048 outputs.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 16 34 8 42

   * - Memory
     - Macro
     - Count
     - Contents
   * - Snapshot
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 8
     - 4,096 words of 16 samples, word-interleaved by ``W mod 8``
   * - FFT data
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 4
     - 2,048 points by the parity mapping, port A reads, port B writes
   * - Twiddles
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 1
     - A quarter wave, 512 words, the rest by symmetry
   * - Code spectrum
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 1
     - 2,048 points of 8-bit I and Q, four a word
   * - Accumulators
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 2
     - 2,048 bins of 16-bit I and Q, two a word, banked by ``m[0]``

Every macro sits behind a wrapper (``acq_sram_1p_512x64``, ``acq_sram_1p_512x32``,
``acq_sram_2p_512x32``) that registers its enables, address and write data and registers its read
data (``rdata_q``) with nothing before it. A request presented in
cycle ``t`` gives read data in cycle ``t + 3``. A single-port request with both read and write
writes, and its read data is undefined. Address and data pin registers have no reset. Enable pin
registers are cleared by ``rst_mem_n``. The byte masks are tied to ones, ``*_DLY`` to 1, and the
BIST inputs to 0. The pin registers do not follow the owning unit's clock gate, because other
units drive them while that gate is closed. In the single-port wrappers the address and data
registers have a clock gate of their own (section Clock gates). The enable, read data and
two-port pin registers are clocked in every cycle. The SRAM clocks are not gated, since the
memory enable already stops a macro.

The internal read ports add one register after their select, so the snapshot pair data and the
accumulator read data are valid four cycles after the request. The FFT bin read port returns its
two bins five cycles after the request (see Aligner). Ring writes to the twiddle and
code-spectrum memories reach the FFT engine's load port only while no search runs.

Throughput
==========

The schedule is sequential and the same for every period. Each unit's time from ``start`` to
``done`` is fixed, as derived in the unit's section.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Phase
     - Cycles
   * - Resample
     - 2,058
   * - Forward transform, code multiply, inverse transform
     - 24,738
   * - Align
     - 1,032
   * - Sum of the units
     - 27,828

The sequencer's hand-overs between the units add 4 cycles to the measured period. The figures
below are measured at the ports by the bench's workload run on the RTL. ``T1`` and ``T15`` are
the cycles from the acceptance of the last SEARCH beat to the first HYPOTHESIS result for
``P = 1`` and ``P = 15`` on the same snapshot. ``period_cycles`` is ``(T15 - T1) / 14`` and
``hypothesis_cycles`` is ``T15``.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Specification's limit
     - Bench's workload run on the RTL
   * - ``period_cycles``
     - 30,000
     - 27,832
   * - ``hypothesis_cycles``
     - 455,000
     - 418,529

A hypothesis of 15 periods takes 15 periods, a detector run of 1,041 cycles and the result
hand-over. Any period within its limit keeps the hypothesis within its limit as long as the
detector and result take fewer than 5,000 cycles.

Clocks and resets
=================

The three clocks are asynchronous to each other.

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 54

   * - Clock
     - Period
     - Reset
     - Logic
   * - ``clk``
     - 8.333 ns (7.692 ns in the 130 MHz grade)
     - ``rst_n``
     - Every unit's main side, memories and the channel-manager port
   * - ``ring_clk``
     - 40 ns
     - ``ring_rst_n``
     - Ring node, frame decoder and ring counters
   * - ``fe_clk``
     - 244.379 ns
     - ``fe_rst_n``
     - Sample registers, packing and word numbering

Clock gates
-----------

Every clock gate is an ``sg13g2_slgcp_1`` behind ``acq_clock_gate``, with ``scan_en`` on its test
enable, so every register shifts in scan mode. A gate closes only where its registers would load
the value they already hold or where the function ignores them, so the cycle behaviour is that of
registers clocked in every cycle.

.. list-table::
   :header-rows: 1
   :widths: 22 12 30 36

   * - Gate
     - Registers
     - Enable
     - Why
   * - Resampler, FFT engine, aligner, detector (``u_clock_gate``)
     - the unit's
     - ``busy | start``
     - The units wait through the table load and the capture.
   * - Single-port wrappers, 12 gates (``u_*.u_clock_gate``)
     - ``addr_q``, ``wdata_q``
     - an input differs from its register
     - Their inputs change only around a write or a new read address, and sign-off's power
       analysis of release 1.5 gave these registers 3.6 mW of the workload's 27.4 mW.
   * - Snapshot pairs, 4 gates (``pair[p].u_clock_gate``)
     - ``pair_q``
     - the selected read data differ from ``pair_q``
     - The read data change only after a read, and the pairs drew 1.2 mW.
   * - Response queue, 1 gate (``u_output.u_clock_gate``)
     - ``entry_q``
     - a response or a result enters the queue
     - Responses are rare, and the entries drew 1.3 mW.

The two-port FFT banks keep their pin registers on the free clock, since their address and data
paths have only 1.4 to 2.0 ns of slack at the slow corner and change in most cycles of a search.
The wrappers' and the pairs' enables compare a register with its own input and hold no reset term,
since a reset reaching a clock gate's enable would be a reset crossing. A register that starts
unknown takes its first clock from the unknown enable, and the four-state reset check of the
netlist shows no unknown left after reset. The queue's entries share one gate, written from one
process, as the synthesis reads a memory written under several clocks as more than one memory.
The equivalence checker proves the gated RTL equal to the RTL without these 17 gates, register by register, with each gate read as a
load enable (run record Clock gates against the released RTL).

Every reset is active low and asserted asynchronously at its port. Each domain synchronizes its
own reset with ``acq_reset_sync``, two flops clocked by the domain's clock and not cleared by the
raw reset, so assertion and release are both taken on a clock edge. The synchronized reset
asserts after the second edge that samples the port low and releases after the second edge that
samples it high. Every register of the domain therefore clears in the same cycle, and static
timing checks the reset as recovery and removal. In ``test_mode`` each synchronizer passes its
reset port straight through. Partner resets reach another domain only through the crossings.

Main reset
----------

``acq_main_reset`` makes two resets from the synchronized ``rst_n``. ``rst_mem_n`` clears the
memory and write enable pin registers in the SRAM wrappers, and ``rst_logic_n``, one flop later,
clears all other main-domain logic. Counting edge 1 as the first ``clk`` edge that samples the
port in its new state, ``rst_mem_n`` changes after edge 2 and ``rst_logic_n`` after edge 3. On
assertion the enables are therefore cleared one cycle before the logic that feeds the pin
registers. A write that the logic presents in the last cycles is either completed at the address
it was presented with or not made at all, and never lands at a mixed address. On release the
enables are free one cycle before the logic starts at edge 4, and the logic's registers are idle
by then. The clear of the enable pin registers changes a macro input just after a clock edge, so
it is timed into the macro like any other SRAM input and needs the same hold margin. In
``test_mode`` both outputs follow ``rst_n``.

Crossings
---------

Two crossings exist, ``fe_clk`` to ``clk`` (92 bits, a snapshot word and its number) and
``ring_clk`` to ``clk`` (99 bits, target, address, data and the three ring counters). Both use
``acq_handshake``. The source loads a holding register, which has no reset, and flips its request
toggle. The destination synchronizes the toggle with a two-flop ``acq_sync``, raises
``dst_valid`` for one cycle when the synchronized toggle differs from its last-seen register
``last_q``, and then updates ``last_q``. The data is taken straight from the holding register in
that cycle, so the path from the holding register is bounded by one ``clk`` period. ``last_q``
returns to the source as the acknowledge toggle through another synchronizer, and the source is
ready when the acknowledge equals its request.

A four-phase reset bridge keeps a reset of one side from creating or repeating a transfer.

1. A source reset sets ``src_reset_q``. The destination sees it through a synchronizer and sets
   ``dst_blocked_q``, which a destination reset also sets. While blocked, the destination clears
   its toggle synchronizer and ``last_q`` synchronously and raises no ``dst_valid``.
2. The source sees the block (``src_cleared_q``, the synchronized ``dst_blocked_q``) and clears
   its request toggle and acknowledge synchronizer synchronously. ``src_reset_q`` clears once the
   source reset is released and the block has been seen.
3. The destination unblocks when its own reset is released, the synchronized ``src_reset_q`` is 0
   and the synchronized ``src_cleared_q`` is 1.
4. The source sees the unblock, ``src_cleared_q`` falls, and the source is ready again.

The source is ready when ``src_reset_q`` and ``src_cleared_q`` are both 0 and the acknowledge
equals the request. A toggle can therefore change only after the destination has blocked, and
the destination unblocks only after the source toggle is back at 0. The bridge flops are reset
asynchronously by their own domain's synchronized reset, the flag and blocked flops to 1. A
transfer already in flight when the destination blocks is lost, and one flipped in the same
source cycle as a source reset may be delivered or lost. Nothing is repeated or invented.

Reset of one domain
-------------------

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Cleared
     - Kept
   * - ``rst_n``
     - Command port and response queue, sequencer (a search stops without further results),
       capture state, settings (to their defaults), main-side counters, the main side's copy of
       the ring counters, both crossings' destination sides.
     - All SRAM contents, the ring and front-end domains. Words completing while the capture
       crossing is blocked are dropped and their numbers skipped. Ring writes meanwhile are
       dropped and counted by the ring side.
   * - ``ring_rst_n``
     - Frame decoder, ring counters, the ring side of the crossing, and on the main side the copy
       of the ring counters.
     - The forwarding register, which has no reset and goes on forwarding. Settings, memories and
       every main-domain state.
   * - ``fe_rst_n``
     - Sample packing and the word number, which restarts at 0. On the main side the capture
       state except ``last_word``, through the blocked crossing.
     - Snapshot contents, ``last_word`` and every other main-domain state. A running search goes
       on with the snapshot and base of its FREEZE, because no word is written while a search
       runs.

The port-visible timing of each release is given in *Bardejov-ACQ Interface*, section Resets.

Floorplan
=========

Data flows from west to east, from the front-end and ring pins to the channel-manager pins. The
macros form three columns of 785 um width, separated by logic bands.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Region
     - Width (um)
     - Contents
   * - West strip
     - 80
     - Front-end and ring pins and their logic (``acq_capture`` sample side, ``acq_ring``)
   * - Snapshot column
     - 785
     - Eight snapshot banks in four facing pairs (banks ``b`` and ``b+4``)
   * - Resampler band
     - 280
     - Window select and filter, fed by the four pin channels
   * - FFT column
     - 785
     - FFT banks in two facing pairs, twiddles facing the code spectrum as a third pair, logic
       in the remaining height
   * - Butterfly band
     - 265
     - Butterfly, swap muxes, address generation, aligner
   * - East column
     - 785
     - Accumulator pair at the south end, detector above it, sequencer and ``acq_cm_port`` at
       the north-east corner

The widths shown are those of a 2,980 um core. The columns keep their width, and the west strip
and the two bands share what is left in the ratio 80 to 280 to 265.

In a facing pair the two macros turn their pin edges towards a common pin channel of 60 um, and
neighbouring pairs stand with their back edges 10 um apart. Macros are placed at R0 or MX by a
script that finds them by name. The snapshot column is 8 x 191.34 + 4 x 60 + 3 x 10 + 2 x 15 =
1,831 um high, with 15 um at each end, and the FFT column about 1,492 um. Placement blockages keep
cells out of the back-edge gaps. A pin channel holds only the bank pin registers, the pair read
mux and its output register, the address and data drivers and the hold delay cells. Pairing
halves the eight 64-bit read buses to four, and each crosses the resampler band in its own
registered cycle before the 4:1 select.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Pins
   * - West
     - ``fe_*`` and ``ring_*``, clocks and resets included
   * - East
     - ``cm_*``, within 400 um of the north-east corner
   * - South
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, near the middle
   * - North
     - None in the base revision

Each data pin meets exactly one cell, an ``sg13g2_buf_2`` that buffers an input or drives an
output. The cell is found from the port, fixed on the free sites nearest the pin before global
placement and kept there by every repair, and no other cell joins the net at the pin. A clock pin
meets the root buffer of its tree, which is fixed beside the pin once the tree is built, so the
trunk of ``clk`` and the small trees of ``ring_clk`` and ``fe_clk`` all start at the pin.

A chip-level timer drives a pin through the timing view's lumped pin capacitance, while in flat
timing the driver also sees the resistance of the wire behind the pin. The view's setup therefore
falls short by about k L\ :sup:`2` for a wire of length L. On the layout of release 1.1, whose ten
longest input nets carried 534 to 1,100 um of wire, k was at most 16.6 ps/mm\ :sup:`2` at an
``sg13g2_buf_4`` driver (``fe_i[1]`` at the slow corner, in the driven comparison of the timing
views with flat timing). Within the views' tolerance of 3 ps this allows sqrt(3 / 16.6) mm, or
425 um. Every port is held to 400 um, both as the distance from the pin to its cell and as the
routed wire between them (layout check). The flow places the cells 10.6 to 14.5 um from their
pins, since the core starts 10 um inside the die.

The outline follows the synthesized area. Utilization is the area of the standard cells,
spare cells included but decoupling and fill cells not, plus the area of the macros, over the
core area, which is the rows' bounding box with the macros inside it. At the start the cells are
those of the synthesized netlist, and the macros take 2.333 mm2. With 52% utilization and an
aspect ratio of 1.6 to 1::

   core area   = (2.333 mm2 + cell area) / 0.52
   core width  = sqrt(1.6 * core area)
   core height = core width / 1.6

At the planned 0.6 mm2 of cells this gives 5.64 mm2 and about 3,004 x 1,878 um. At 0.553 mm2
the core is 2,980 um wide, the width of the table above, and below it the bands are narrower.
The snapshot column needs 1,831 um of core height, reached at about 0.455 mm2 of cells, and
below about 0.50 mm2 it keeps less than 15 um of clearance. The die adds the floorplan's core
margin on each side. At ``TAPS`` = 8 synthesis gave 0.504 mm2 of cells in the release 1.3
and 1.4 runs, and the floorplan script made a core of 2,954.88 x 1,848.42 um in a die of 2,975.04 x
1,871.10 um at 52.0% starting utilization (the layout check, ``make check-layout``). The snapshot
column (1,830.72 um) fits the core height with 17.7 um to spare. That outline is fixed since
then (``core_size`` in the flow's settings), so the die area stays 5,566,597 um2 under the
specification's goal of 5,567,000 um2. The clock gates of release 1.6 raise the starting
utilization in the same core to 52.4%, and the layout check allows 1 point either side of 52%.

The layout stages add clock-tree, port, repair, hold and tie cells and the spare clusters. In the
release 1.6 run, sign-off's placement check gives 0.811 mm2 of cells and 2.333 mm2 of macros over
the 5.462 mm2 core, a final utilization of 57.6% in all four revisions, of which the spare cells
take 0.7%. The decoupling cells take a further 0.827 mm2, or 15.1% of the core, so cells,
decoupling cells and macros together take 72.7% (``make check-clock-tree`` and
``check-clock-tree-eco`` on the release 1.6 layouts). In release 1.4 the figures were 57.1% and
67.7%. In release 1.3, with a third of these
decoupling cells, the figures were 57.2% and 60.6%, and fill covered 35.7% (run record
Utilization by cell class). The
decoupling cells are left out of the utilization because, like fill, they take only sites that
the cells leave free, and the kit's LEF gives both the class CORE SPACER.

Spare cells
-----------

A cluster of spare gates stands at each point of a square grid of 150 um pitch over the rows,
so that a metal-only change finds every kind of gate within reach. The grid starts half a pitch
inside the lower-left corner of the rows. The clusters are placed once the clock trees and their
root buffers stand, and before the tree's repair, with every register and every cell of the trees
locked. A point takes the nearest place within 10 um in x and in y where a cluster fits among the
locked cells, and the legalizer moves only logic cells to make room. A point that finds none, by
a memory, a keep-out, the rows under the late change's north pins or a dense block of registers,
takes the nearest place within half a pitch with the registers free to move, or gets no cluster.
In release 1.6 83 points found room within 10 um and 97 within half a pitch, 363 registers moved
by at most 17.2 um after the tree was built, and no cell of a tree moved (release 1.4: 90 and 90,
400 registers by at most 19.1 um). The base holds 180 clusters, and 60 points have none. Each cluster is two rows high and 34 um wide, with the cells
below.

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Cell
     - Count
     - Output transition at the slow corner, 150 um net with two loads (ns)
   * - ``sg13g2_inv_2``, ``sg13g2_buf_4``
     - 1 each
     - 0.17, 0.09
   * - ``sg13g2_nand2_2``, ``sg13g2_nand3_1``, ``sg13g2_nand4_1``
     - 1 each
     - 0.23, 0.52, 0.67
   * - ``sg13g2_nor2_2``, ``sg13g2_nor3_2``, ``sg13g2_nor4_2``
     - 1 each
     - 0.28, 0.41, 0.55
   * - ``sg13g2_a21oi_2``, ``sg13g2_a22oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - 0.29, 0.51, 0.58
   * - ``sg13g2_mux2_2``, ``sg13g2_xnor2_1``
     - 1 each
     - 0.14, 0.50
   * - ``sg13g2_tielo``
     - 5
     - Ties for the 35 inputs, at most eight on each

The kinds cover the changes that the engine's control and datapath logic would need: an
inversion, a gate added to an enable or a condition, a select and a sign or parity term. Each is
sized so that it drives a net one pitch long within the 0.75 ns transition limit. A 150 um net
carries 29 fF at the slow corner with sign-off's 12% extra capacitance, and two inputs add 5 fF;
the figures above are read from the slow Liberty at an input transition of 0.3 ns. The NAND4 and
the single-drive complex gates exist only at drive 1, and they set the pitch.

Every input is tied low through a tie cell of its own cluster, at most eight inputs to a tie cell
as the Liberty's fanout limit allows, and every output is left open. The gates are named
``spare_C_N`` and the ties ``spare_C_tie_N`` for cluster ``C``, and a tie drives the net
``spare_C_tie_N_net``, since a netlist cannot give a net and an instance one name. The clusters are
fixed and set dont_touch with their tie nets, so that no repair sizes, buffers or removes them.
In release 1.3 they were placed after global placement and before legalization, which moved 856
registers ahead of the clock tree, and the tree then had 271 more buffers and one more level
(section Clock tree). There are no spare flip-flops. A spare
register would be a register that the RTL lacks, outside the scan chains and the equivalence
checks, so a change that needs new state needs new base layers. The spares therefore stand outside
the scan chains and the clock trees.

No register is more than 150 um from the centre of a cluster, counted as Manhattan distance. The
greatest distance is 149.2 um, at ``u_detector.threshold_q[13]`` on the release 1.6 base
(``make check-layout-final``), and was 148.8 um at ``u_cm_port.u_output.entry_q[1][13]`` in
the north-east corner of release 1.4, whose own grid point lies in the late change's pin rows. With a first reach of half a pitch, clusters stood far enough from
their points that a register lay 204.9 um from the nearest one, which the layout check refused. The layout check holds the
count of clusters, their contents and ties, their grid and this distance on both revisions.

Clock tree
==========

The ``clk`` tree runs from its pin at the middle of the south edge through a planned trunk to
about 6,000 registers and 20 macro clock pins (two on each two-port bank). Insertion delay is at
most 3.0 ns at every corner, and skew at most 0.6 ns over all ``clk`` sinks, registers and macro
pins alike. Each pin channel has its own subtree. Every SRAM clock pin has a buffer of its own
beside the driver of a tree net at or above a nearby leaf, chosen so that the pin comes 0.25 ns
before the registers' mean arrival at the slow corner by the placement estimate, with the
parent's driver as it will be built. The placement estimate read some pins up to 0.15 ns later
than the routed layout, so after routing a pin more than 0.32 ns early gets one more buffer after
its own, and no pin may come more than 0.40 ns early at any corner once routed. The early clock gives the reads setup and lowers the
hold that the SRAM inputs ask for. The registers reach at most 0.26 ns past their mean at the
slow corner, which leaves the skew under 0.6 ns. The long common path lets common-path
pessimism removal cancel most of the 5% derating.
``ring_clk`` and ``fe_clk`` have small trees from their west pins. The late change moves no
register, so its tree is the base's, cell for cell and sink for sink. On the routed base of
release 1.6 the latest ``clk`` arrival is 2.15, 1.32 and 0.85 ns at the slow, typical and fast
corners, the skew over all 5,616 sinks 0.559, 0.323 and 0.196 ns, and the SRAM clock pins come
at most 0.30 ns before the registers' mean at the slow corner (``make check-clock-tree`` on the
layouts of the release 1.6 ``make signoff`` run). The code and twiddle memories' pins took the
extra buffer. The 17 clock gates of release 1.6 made the tree about 0.3 ns longer than release
1.5's (1.86, 1.15 and 0.77 ns, skew 0.27 ns with the pins balanced). Weak clock drivers whose
loads read over 0.25 ns in a routing round are sized up. After the last round the clock nets keep
12% of their limit in hand, since sign-off extracts the slow corner with 12% more capacitance and
the kit's cell Liberty 0.1.4 read a memory clock pin 7% above the flow: a driver whose loads read
over 0.25/1.12 ns takes the next size, and a memory clock net that the router took round a macro,
more than twice its ends' distance, gets an ``sg13g2_buf_16`` repeater beside the macros (section
130 MHz grade, Margins of the flow). On the base of release 1.10 the net to
``u_snapshot.pair[1].bank[1]``'s ``A_CLK`` gets a repeater and four tree drivers take the next
size, and the flow's worst clock transition at the slow corner falls from 0.243 to 0.221 ns.

The tree builder takes the whole buffer family by name, ``sg13g2_buf_1``, ``_2``, ``_4``, ``_8``
and ``_16``, and no inverters. At the slow corner the 5% OCV derate grows with the latency that
a launch and a capture path do not share, so the list that gives the least insertion wins, as
long as the clock nets keep their 0.25 ns limit and the registers the builder's 167 ps aim. On
the placement of this release, measured at the clock-tree stage (``make clock-tree-stage``): the
builder's own choice and the named family build the same tree, whose latest register is at
1.775 ns (the builder's figure) or 1.866 ns (the stage report); without ``sg13g2_buf_1`` the
latest came at 1.976 ns, 0.201 ns later, and the registers spread over 96 ps against 83. The tree uses 29 ``sg13g2_buf_1``
of 948 cells, where a leaf drives few pins. Every list met the slew aim at the registers (at most
163.6 ps).

Release 1.3's tree had a latest arrival of 2.20 ns on the routed layout, against 1.86 ns in
release 1.2 with the same RTL and clock settings. Its spare clusters were placed before
legalization, which moved 856 of the 6,035 registers by up to 22 um; the builder then filled its
leaf clusters with six or seven registers instead of eight (852 leaf buffers against 751), and
built 1,195 buffers in 11 levels against 924 in 10 (run record Clock tree rise). The clusters
are now placed after the tree, and the tree is again release 1.2's, buffer for buffer.

Power grid
==========

Metal1 rails follow the cell rows and are joined to the vertical TopMetal1 straps, the block's
supply pins, at every crossing. Horizontal Metal5 straps run only over the memories, where they
cross the SRAMs' Metal4 supply stripes and are joined to them and to the TopMetal1 straps.
Metal5 straps are kept off the logic because they would run parallel to the Metal1 rails, and
the grid generator cannot join the two. Signals use Metal1 to Metal5. TopMetal2 belongs to the
chip. Static IR drop is at most 3% on each rail, VDD and VSS separately. The analysis uses
the workload's activity and feeds the grid at the crossings with the chip's TopMetal2 straps, at
the pitch given in *Bardejov-ACQ Integration Notes*, section Power. Strap widths and pitches are
set in the power grid script. The release 1.8 run measured 0.096% (1.15 mV) on the worse rail,
VDD, of the base and the late change at the workload's 20.3 to 20.5 mW, with 741 VDD and 702 VSS
feed points (release 1.4: 0.073% at 27.4 mW).

Decoupling cells
----------------

The supply must hold its level through the busiest cycles, which are those of the search: the
FFT reads and writes its banks in nearly every cycle there, while the table load and the capture
run with the units' clock gates closed. In the search window of the workload the standard cells
draw 36.4 mW of dynamic power on the release 1.5 base and 29.8 mW on the release 1.6 base, with
the window's own activity (``make power-phases``; run record Power recovery, sections Decoupling
from the search window and Release 1.6 layouts), against 26.8 mW and 19.9 mW averaged over the
whole workload. The memories (11.0 mW in that window on the release 1.6 base) are left out,
since their arrays are decoupled inside the macros. At 120 MHz the search window's switched capacitance is::

   C_sw = P / (V^2 f) = 36.4 mW / (1.44 V^2 * 120 MHz) = 210.6 pF per cycle (release 1.5)
   C_sw = P / (V^2 f) = 29.8 mW / (1.44 V^2 * 120 MHz) = 172.2 pF per cycle (release 1.6)

The slow corner's libraries are characterized at 1.08 V, 10% below the nominal supply, and the
static IR limit takes 3% of that, which leaves 7% (84 mV) of local droop for a clock edge. If
the switching of one cycle takes its charge from the local capacitance before the grid restores
it, the droop is ``C_sw / (C_sw + C_d)``, so::

   C_d >= C_sw * (1 / 0.07 - 1) = 2,798 pF (release 1.5), 2,288 pF (release 1.6)

Releases 1.4 and 1.5 derived 2,060 pF from the whole workload's 155 pF; the search window asks
for more, since the average dilutes it with 16 ms of capture (*Bardejov-ACQ Design Review*, row P6).

``sg13g2_decap_8`` has 35.5 fF and ``sg13g2_decap_4`` 17.9 fF (``make decap-capacitance``, an AC
analysis at 1 MHz and 1.2 V with the kit's typical models).

The block's own capacitance counts toward ``C_d``. ``make intrinsic-capacitance`` measures it on
the routed layout by the same AC analysis (run record Intrinsic supply capacitance): the VDD-to-VSS
capacitance of each standard-cell master that the layout uses, from the kit's cell netlists in
every static state of its inputs (and of its stored bit, for the flops and the clock gate), the
lowest state taken, times its count; and the capacitance of the nets that hold their level
through a cycle at an activity given to it (sign-off's, or a workload window's), the ground capacitance
of nets held high and the coupling between nets held at opposite levels, from sign-off's typical
parasitics. The drivers' on-resistance times the held wire capacitance is at most 138 ps, far
below the cycle over which a clock edge draws its charge, so the nets count in full. The memories,
the wiring inside the cells, the rows' n-well junctions and the capacitance between the supply
wires are not counted, which makes the figure low.

On the release 1.5 base, at the search window's activity, the cells gave 378.2 pF and the held
nets 135.0 pF, 513.2 pF in all. The decoupling cells make up what the block lacks against
2,798 pF, 2,285 pF, rounded up to a target of 2,300 pF. On the release 1.6 base the measured
capacitance at that window's activity is 525.4 pF (388.6 pF of cells and 136.8 pF of held nets),
and with the decoupling cells' 2,300.1 pF the charge-sharing estimate of the droop for the block
as built is::

   droop = C_sw / (C_sw + C_intrinsic + C_decap) = 172.2 / (172.2 + 525.4 + 2,300.1) = 5.74%

within the 7% that the derivation allows, and 5.94% with the whole run's static probabilities in
the window (release 1.6 ``make release`` layout; run record Power recovery, section Release 1.6
layouts). The target was kept at 2,300 pF, about 540 pF above what the release 1.6 base needs.

The cells are placed after global routing and before the first detailed route, because placed
after routing the kit's cells break rule M1.b. They are fixed, and every free span of every row
gives them the same share of its sites from its west end. The share is the least that reaches
the flow's target, with a limit of 50%. It came to 42.5%, so at least 57.5% of the free sites of
every span, and thus of every region, stay free for the repair after routing. None goes into a
spare cluster's outline or into the rows within 40 um of the north edge from x = 2,560 um to the
east edge, where the late change puts its pins, port cells and repairs. Fill takes the rest,
widest first. The kit's extra DRC rules ran on all four final GDS of release 1.6 with these
cells, with their configurations' patience, and found no marker (run record Extra DRC rules on
both revisions, section Release 1.6).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Base and late change
   * - ``sg13g2_decap_8``, ``sg13g2_decap_4``
     - 62,240 and 5,059
   * - Capacitance
     - 2,300 pF
   * - Area
     - 827,213.99 um2
   * - Share of each free span
     - 42.5%, and 39.4% of all free sites

The late change removes no decoupling cell. The layout check compares each revision's count of
each cell and their area with the table.

Scan
====

Every flip-flop is a scan flop. Chains never mix clocks. There are ten, stitched by location after
global placement.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Chains
     - Clock
     - Ports
   * - 0 to 7
     - ``clk``
     - ``scan_in[7:0]``, ``scan_out[7:0]``
   * - 8
     - ``ring_clk``
     - ``scan_in[8]``, ``scan_out[8]``
   * - 9
     - ``fe_clk``
     - ``scan_in[9]``, ``scan_out[9]``

``scan_en`` drives the test enable (``SCE``) of every clock gate, and ``test_mode`` bypasses the
reset synchronizers. No chain ends on the first stage of a synchronizer. Shift runs at 25 MHz on
every clock. In RTL ``scan_out`` is tied to 0 and the chains exist only in the layout. Chain
lengths on the routed layout are 699 or 700 flops on the eight ``clk`` chains, 241 on the
``ring_clk`` chain and 198 on the ``fe_clk`` chain.

Sizes and margins
=================

Cells
-----

The plan estimated about 31,000 cells. The design has 29,067 logic cells and 6,035 registers at
``TAPS`` = 8 (sign-off's size figure in the release 1.8 run; 27,320 before the clock gates), 6%
under that estimate, and 52,165 placed cells in all with the tie, buffer, clock, spare and 2,937
hold cells, decoupling and fill cells aside (release 1.6 run; the hold cells counted in the
routed DEF). The specification's
limit is 62,000, twice the planned count. ``TAPS`` (4 to 8) sets the resampler's size and no cycle count.
The first synthesis gave the counts below at the slow corner. Logic cells are all cells less
buffers and ties, and the memories are not counted. ``TAPS`` = 8 comes nearest 31,000 and is
the default.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - ``TAPS``
     - Logic cells
     - All cells
   * - 4
     - 26,922
     - 28,378
   * - 5
     - 26,914
     - 28,471
   * - 6
     - 27,201
     - 28,635
   * - 7
     - 27,316
     - 28,891
   * - 8
     - 27,724
     - 29,158

SRAM read path
--------------

In the macros' slow-corner timing views the read data appears 6.4 to 6.9 ns after the clock, the
two-port banks being the slowest. With 5% derating that is 6.94 ns, against 7.75 ns left of the
8.333 ns period after 0.25 ns of uncertainty, the setup of the read data register and the
derating of the clock paths. About 0.8 ns remains for the wire from the data pin to its
register, which is why that register stands in the pin channel with no logic before it and why
the SRAM clocks are balanced with the registers. On the routed layout the worst setup slack of
the design at the slow corner is +0.478 ns (release 1.8 ``make release`` run, all four
revisions), on a read of an FFT bank memory, whose clock pin the flow brings about 0.25 ns before
the registers' (section Clock tree).

Port budgets
------------

Port budgets count from the mean clock arrival at the port registers. Inputs are driven by
``sg13g2_buf_4`` and outputs drive 20 fF. Uncertainty is 0.25 ns for setup and 0.05 ns for hold
on every clock, and sign-off adds 5% derating.

.. list-table::
   :header-rows: 1
   :widths: 16 22 16 16 15 15

   * - Ports
     - Outside the block
     - Inside, base
     - Inside, late change
     - Inside, 130 MHz base
     - Inside, 130 MHz late change
   * - ``cm_*``
     - 40% (3.33 ns, 3.08 ns at 130 MHz)
     - 4.75 ns
     - 3.58 ns (outside 4.5 ns, 54%)
     - 4.37 ns
     - 3.29 ns (outside 4.15 ns, 54%)
   * - ``fe_*``
     - 45%, 109.97 ns
     - 134.16 ns
     -
     - 134.16 ns
     -
   * - ``ring_*``
     - 50%, 20.0 ns
     - 19.75 ns
     -
     - 19.75 ns
     -
   * - Scan and test
     - 40% of the chain's clock
     - 60% less 0.25 ns
     -
     - 60% less 0.25 ns
     -

Every ``cm_*`` output comes straight from a flop and every data input goes straight into one.
The one input that drives logic is ``cm_rsp_ready``, the load enable of the response output
register and its skid register. Its internal path is 8.333 - 3.333 - 0.25 = 4.75 ns, and
8.333 - 4.5 - 0.25 = 3.58 ns after the late change. In the 130 MHz grade it is
7.692 - 3.077 - 0.25 = 4.37 ns, and 7.692 - 4.154 - 0.25 = 3.29 ns after the late change, so the
late change's ready path loses 0.29 ns against 120 MHz. ``cm_cmd_ready`` is registered, with a
two-entry skid buffer behind it.

Transition limits
-----------------

The constraints limit transitions to 0.75 ns on data nets and 0.25 ns on clock nets, and the
flow repairs to these limits at every corner. Both are set for the slow corner, where
transitions are longest.

The data limit is 9% of the 8.333 ns period. It lies below the SRAMs' own input limit of
1.0 ns with room for the 5% derating and for the difference between the flow's extraction and
sign-off's. It lies between the 0.64 ns and 1.26 ns points of the cells' timing tables, where a
gate's delay grows by about a sixth of its input transition, and it keeps size-1 drivers off long
wires. Without a limit of its own the layout kept such drivers on long wires. The failing path of
the sign-off run run3 had 1.2 to 1.3 ns transitions, and the run4 layout had 827 data nets over
0.75 ns, the worst at 2.0 ns (both at the slow corner, with run4's extraction).

The clock limit follows from sign-off's 150 ps at the clock pins at the typical corner. Cell
delays at the slow corner are about 1.6 times the typical ones, which gives 0.24 ns, rounded to
0.25 ns. On the run4 layout the clock transition was at most 0.12 ns at the slow corner.

Hold at the SRAM inputs
-----------------------

At the slow corner the macros ask for 0.85 to 0.92 ns of hold on address, about 0.9 ns on the
enables and about 1.0 ns on data, up to 1.38 ns at the largest slews, and about 0.4 ns at the
fast corner. Hold is
therefore worst at the slow corner, unlike the cells. A pin register's clock-to-output is about
0.3 ns at slow, so each input needs about 0.75 ns more (up to 1.1 ns), one or two
``sg13g2_dlygate4sd3_1`` cells at 0.54 to 1.0 ns each. The driven SRAM inputs number 1,096
(76 on each 512x64 macro, 44 on the 512x32 and 54 on each two-port bank), so 1,100 to 2,200 delay
cells, about 0.02 to 0.04 mm2, are placed in the pin channels and counted in the cell and area
budgets. The write path into a macro keeps its margin with two delay cells, because register,
cells and setup take under 4 ns of the 8.08 ns available. On the release 1.6 base the layout
holds 1,807 delay cells (1,498 ``sg13g2_dlygate4sd3_1``, 233 ``sd2`` and 76 ``sd1``), and the
least hold slack of any endpoint at the slow corner is +0.254 ns, at a port register, so every
SRAM input keeps at least that (release 1.6 ``make release`` run).

Late-change revision
====================

The revision ``acq_engine_eco`` serves a top level that places the channel manager north of the
engine. Its ``cm_*`` port moves to the north edge and its port budgets tighten to 4.5 ns outside
the block. The RTL, the clock tree (cells, places and sinks) and the SRAM placement are those of
the base revision. The change is made by a script on the routed base database and touches at most
2,000 instances, counted as added plus moved.

Pin order
---------

The channel-manager logic stands in the north-east corner of the east column, and in the base
the command port registers lie east of the response output registers, next to the east edge.
The pins therefore stay in that corner, with the command group at the east end above its
registers and the response group west of it. The four handshake pins meet in the middle of the
port, above the output queue's and the command skid buffer's control logic, and the data bits
of both buses rise from west to east, so that the neighbour's buses leave in bit order.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Order
     - Pins
     - Centre from the die's west edge (um)
   * - 1 to 64
     - ``cm_rsp_data[0]`` to ``cm_rsp_data[63]``
     - 2,626.08 + 2.4 x bit
   * - 65, 66
     - ``cm_rsp_valid``, ``cm_rsp_ready``
     - 2,779.68, 2,782.08
   * - 67, 68
     - ``cm_cmd_ready``, ``cm_cmd_valid``
     - 2,789.28, 2,791.68
   * - 69 to 132
     - ``cm_cmd_data[0]`` to ``cm_cmd_data[63]``
     - 2,794.08 + 2.4 x bit

Pins are Metal2 shapes of 0.2 x 0.72 um on the edge, on the Metal2 tracks (0.48 um pitch), every
fifth track. The groups are 7.2 um apart, and the last pin's centre is 30 um from the north-east
corner. The port spans 319.2 um of the 2,975 um edge, 666 of its 6,197 tracks, and leaves four
free tracks between neighbouring pins for the router.

Budgets
-------

Every ``cm_*`` input and output has 4.5 ns (54%) outside the block in functional mode, counted
from the mean clock arrival at the port registers. Inside the block this leaves
8.333 - 4.5 - 0.25 = 3.58 ns for setup, before derating. An input path is the port buffer, the
wire to the port register and the register's setup. An output path is the register's
clock-to-output, the wire and the port buffer. ``cm_rsp_ready`` also drives the load enables
of the 66 response output and skid registers. Hold keeps the base's budget of 0 ns outside, so
at the fast corner an input path must be longer than the register's clock lateness over the
mean plus 0.05 ns of uncertainty. The scan shift budgets are unchanged.

Changed instances
-----------------

The 132 port buffers, each placed beside its pin in the base, move to the top row under their
new pins, and only the fill under them is removed. The port registers stay where they are, on
their leaf clock nets, so that the clock tree keeps its sinks and its skew. The routes from the
new pins to the port registers are 259 to 619 um long. On the longest output, ``cm_rsp_data[10]``,
the register's clock-to-output grows from 0.47 to 0.83 ns at 115 fF with a 0.73 ns transition,
about 0.6 ns in all, and the path still keeps about 2.2 ns. The moved buffers are legalized with
every other cell held in place. The script first times the base under the revision's
constraints and stops on any negative slack or broken limit, so that the change's repair never
has to mend the base. Timing and transition repair then work on the extracted layout, with the base's
15% transition margins and 0.3 ns of setup slack at every corner, and only the nets of changed
cells are routed again. The 0.3 ns cover the 0.19 ns by which the kit's installed cell Liberty
(revision 0.1.4) times the north port's paths slower than the platform's copy that sign-off
reads. Hold is repaired only where a hold check misses. The repair takes only the plain fill out
and leaves the decoupling cells and spare clusters fixed, and afterwards the base's fill goes
back wherever no changed cell stands, new fill taking the rest. The count is 132 moved port
buffers and whatever the repair adds, resizes or moves, well under 2,000. On the release 1.8
layout the change meets its margins without a repair: 132 moved, 0 added and 0 resized.

Threshold-change revisions
==========================

The revisions ``acq_engine_fix`` and ``acq_engine_eco_fix`` carry the changed function on the
routed layouts of ``acq_engine`` and ``acq_engine_eco``. Every cell, the fill, the decoupling
cells and the spare clusters keep their places, so the wells, active areas, poly, implants and
contacts are those of the released layouts, and the clock tree, ports, pins and pin order are
unchanged.

Logic
-----

The released comparator and the detector's enable logic stay. A qualifier of 14 spare gates
takes the comparator's result to the enable logic only while both sign bits, ``threshold_q[21]``
and ``ratio_q[21]``, are low and one of ``threshold_q[20:0]`` is high. A ratio with its sign bit
set is below every threshold of zero or more, so its result may be dropped as well. Four bits
are read through the comparator's inverters of them into a ``nand4`` and the other seventeen
directly into ``nor`` gates. A bit whose net climbs above Metal3 is taken inverted where it has
such an inverter, and the four are filled up with the highest bits that have one. The script
stops with an error if a net with wiring above Metal3 would gain a pin, which the base's tap
stage (section Metal and vias) prevents. On the release 1.8 layouts bits 17 to 20 are read
inverted, on both revisions.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Cluster
     - Gates
     - Function
   * - Upper, cluster 164
     - nand4 of the inverted bits, nor4, nor3, nor2, nand3, buf_4
     - One of bits 0 to 7 and 17 to 20 is high
   * - Lower, cluster 163
     - nor4, nor3, a22oi, nand3, buf_4
     - One of bits 8 to 16 is high
   * - Result, cluster 165
     - nor2, o21ai, mux2
     - Both sign bits low and one of bits 0 to 20 high, and then the comparator's result

Each group takes the nearest cluster with a free spare of every kind it needs, and no spare
flip-flop is used. The upper and lower groups send their result to the result group through
their cluster's ``buf_4``, since a ``nand3_1`` cannot drive the next cluster's input within the
0.75 ns transition limit at the distance between clusters. The qualifier adds gates and wire to the path into ``detected_q``: its
slow-corner setup slack in the flow's timer falls from 3.664 to 3.540 ns on both revisions
(``make fix`` on the release 1.10 layouts).

Metal and vias
--------------

The changed nets are routed again on Metal1 to Metal3 with every other wire held. A wire on
Metal1 or Metal2 over a rewired spare pin leaves that pin no access, so its net is routed again
too, unless it carries a clock. A net with wiring above Metal3 that gained a pin would be routed
again whole and change Via3 and the layers above, so every net that the qualifier may tap is kept
on Metal3 and below in the base itself. These are the 22 bits of ``threshold_q``, ``ratio_q[21]``,
the outputs of the gates that read ``threshold_q[21]`` or ``ratio_q[21]`` and of the inverters
that read a threshold bit, and the three inputs of the enable logic's ``nand3``. After the last
routing round the base flow routes each of them that the router took above Metal3 again on Metal1
to Metal3, in a scratch layout with every other wire held, as the change itself is routed (stage
``tap_nets``, before fill). On the release 1.8 base 17 of these 49 nets are routed again there,
with no timing change in the flow's timer. The late change and the 130 MHz grade inherit or
repeat the stage.

On the release 1.8 layouts 52 nets are routed again on each revision, and only Metal1, Via1,
Metal2, Via2 and Metal3 change (``make fix-layers``); Via3, Metal4, Via4, Metal5, TopVia1,
TopMetal1, TopVia2, TopMetal2 and every base layer stay as released.

130 MHz grade
=============

The grade runs ``clk`` at 7.692 ns and keeps every other limit of the block, its outline, its
pins and its function. ``acq_engine_130`` is synthesized and laid out at that period from the
block's RTL with the flow's scripts, and ``acq_engine_130_eco`` is the late change made on it
by the late-change script. A hypothesis of 418,529 cycles then takes 3.22 ms instead of 3.49 ms.

Pins and outline
----------------

The pin stage places every pin with the layer, shape and place that the released base's routed
DEF gives it, and stops on a port or a die area that differs. The late change places the
``cm_*`` pins by its own order, as on the released base. A pin-by-pin comparison with
``acq_engine`` and ``acq_engine_eco`` is part of the release run (``make compare-pins``).

Margins of the flow
-------------------

The repairs keep 0.10 ns of hold where the released base keeps 0.05 ns, because the kit's
installed cell Liberty (0.1.4) reads the grade's worst hold, on a scan path, up to 0.034 ns
shorter than the platform's copy. A memory clock twin stands within 1,200 um of its pin, and a
register that the spare clusters leave beyond their 150 um reach moves toward its nearest
cluster.

Sign-off's extraction and timer read the grade's longest clock nets, routed round the FFT banks,
up to 0.1 ns above the flow's. After the last routing round a memory clock net routed more than
twice its ends' distance therefore gets an ``sg13g2_buf_16`` repeater at the side of the macros
between them. A clock driver whose loads read over 0.25/1.12 ns takes the next size, and a
largest driver whose loads lie beyond a macro hands them to a repeater once they read over
0.25/1.48 ns. A repeater adds its own delay to that of a delay buffer that an earlier round put
ahead of the same pin, so a memory clock pin that reads less than 0.15 ns early behind its
repeater loses those delay buffers, nearest first, as long as its estimate (its offset plus each
removed buffer's delay) stays within 0.32 ns. Hold is repaired again after these steps, and a
memory clock pin that then reads more than 0.32 ns early takes one more buffer. Since release 1.10
the 120 MHz layouts take the same steps (section Clock tree); on their base no delay buffer is
removed.

The late-change script times its base before the change and repairs the change's own paths to
0.3 ns of setup. Every other endpoint must end no lower than its base slack or 0.3 ns, whichever
is less.

Figures
-------

The release 1.9 run (``make release``) gives both grade revisions SIGNOFF PASS with the release
bars, and both meet setup and hold with the kit's installed Liberty too.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``acq_engine_130``
     - ``acq_engine_130_eco``
   * - Setup, slow corner, platform's Liberty (sign-off)
     - +0.140 ns
     - +0.140 ns
   * - Setup, slow corner, kit's Liberty 0.1.4
     - +0.024 ns
     - +0.024 ns
   * - Hold, fast corner (sign-off)
     - +0.105 ns
     - +0.105 ns
   * - Hold, kit's Liberty 0.1.4
     - +0.080 ns
     - +0.080 ns
   * - Power of the workload at 7.692 ns
     - 22.01 mW
     - 22.14 mW
   * - Search-window droop with 2,300.7 pF of decoupling cells
     - 5.74%
     - not measured

The worst setup path with the platform's Liberty is the read of ``u_fft.g_bank[2]`` into
``rdata_q[30]``, whose clock pin now comes 0.222 ns before the registers' mean at the slow corner
(0.077 ns in release 1.8; flow's extraction); with 0.1.4 it is
the butterfly's ``weight_re_q[9]`` to ``partial_re_high_q[24]``. The fastest ``clk`` was measured
on the release 1.7 layouts only (run record Speed grade).
