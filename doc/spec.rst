bsync specification
===================

``bsync`` is the burst synchronizer of one diversity channel of a multi-h CPM telemetry
demodulator. Samples from the decimator land in a banked SRAM buffer, a bank of correlator
lanes searches the start of every capture for the sync pattern, and a refinement chain
reads the capture back at one sample per cycle, recovers the symbol timing and makes the
decisions. It is one flat block in IHP SG13G2, clocked at 117.5 MHz (8.51 ns) at the slow
corner (1.08 V, 125 C). The ports, registers and word formats are in the interface note
(bsync interface).

Signal
------

The signal is quaternary CPM with a rectangular frequency pulse one symbol long (1REC) and
the two-index cycle h = 4/16, 5/16. Symbols a take the values -3, -1, +1 and +3. Over symbol
k the carrier phase moves from theta(k) to theta(k+1) = theta(k) + pi h(k) a(k), so at the
symbol boundaries the phase is a multiple of pi/16. We write phases in units of pi/16,
modulo 32, and the step of a symbol is 4a (index 0) or 5a (index 1).

The decimator gives two samples per symbol, 8-bit I and Q. A burst begins with a sync
pattern of 64 symbols (128 samples) and carries its payload after it. The index that the
sync pattern starts on is not known in advance, because the transmitter's index cycle runs
on across bursts.

Search
------

Positions and hypotheses
~~~~~~~~~~~~~~~~~~~~~~~~

A search position p is a sample offset from 0 to 511 in the capture. A hypothesis h from
0 to 3 has a sample phase (bit 0) and an index phase (bit 1). The reference waveform of a
hypothesis is the sync pattern's complex envelope, sampled on the symbol grid (sample
phase 0) or a quarter symbol later (sample phase 1), with its first symbol on index 0 or 1
(index phase). The host writes the four references as 128 samples of 4-bit I and Q, so the
search needs no knowledge of the pattern.

For a capture x of L samples (x[n] = I + jQ) the correlation of position p and
hypothesis h is

    C(p, h) = sum over n = 0 .. 127 of x[p + n] conj(r_h[n])

computed exactly in 20-bit two's complement for I and Q. The magnitude is approximated as

    M(p, h) = max(|Ci|, |Cq|) + (min(|Ci|, |Cq|) >> 1)

A position is valid when p <= L - 128. Samples beyond L - 1 are still read and correlated
at invalid positions, and those results are discarded.

Detection
~~~~~~~~~

The noise floor is the mean magnitude over every valid candidate. With S the sum of M over
valid candidates and N their count (four times the number of valid positions), the burst
is detected when

    8 M_best N > T S

with T the ``THRESHOLD`` register (units of 1/8, reset value 40, which is 5.0). A capture of
fewer than 128 samples has no valid candidate, so N = 0 and it is never detected.

The best candidate is the one with the largest M. Candidates are visited group by group
(g from 0 to ceil(512 / LANES) - 1), then by hypothesis (h from 0 to 3), then by lane
(l from 0 to LANES - 1), with p = g LANES + l. A later candidate replaces the best only when
its magnitude is strictly larger, so a tie goes to the candidate visited first. The order
depends on ``LANES``, which the reference model takes as a parameter.

Search schedule
~~~~~~~~~~~~~~~

Each lane issues one multiply-accumulate per cycle. A group of ``LANES`` positions takes
four passes of 128 cycles, one for each hypothesis, so a search takes
128 x 4 x ceil(512 / LANES) cycles (16,384 at 16 lanes, 13,312 at 20, 11,264 at 24). The
reference store word holds four samples of one hypothesis, so a search reads the store once
every four cycles and leaves the other cycles free for ring writes.

The delay line restarts from a shadow copy of the group's first ``LANES`` samples at the
start of each pass. During the last pass of a group the delay line holds the next group's
first samples after ``LANES`` cycles, and they are copied to the shadow then. The first
group of the next search is loaded during the last group of the current one, so searches
follow each other without a gap.

Refinement
----------

The refinement of a detected capture reads samples r[i] = x[p + i] for i = 0 to R, where
R = L - 1 - p, one per cycle at most. Samples r[i] with i < 0 are taken as 0. It ends at the
capture's recorded last sample, which may not be known when it starts.

Interpolator
~~~~~~~~~~~~

Boundary k of the burst (k >= 1) is interpolated at the index j(k) = 2k - s with the
fraction phi(k) = 128 s + d(k), where s is the sample phase of the detected hypothesis and
d(k) the timing offset from the loop, a signed value from -128 to 127 in 1/256 of a sample.
Where phi >= 0 the taps are r[j-1], r[j], r[j+1], r[j+2] with mu = phi. Where phi < 0 they
are r[j-2], r[j-1], r[j], r[j+1] with mu = phi + 256. So the interpolant needs samples up to
r[2k - s + 2].

The interpolator is a cubic Lagrange filter in Farrow form, for I and Q alike, with the
taps t0 to t3 in time order and integer arithmetic (>> is an arithmetic shift):

    w3 = -t0 + 3 t1 - 3 t2 + t3
    w2 = 3 (t0 - 2 t1 + t2)
    w1 = -2 t0 - 3 t1 + 6 t2 - t3
    w0 = 6 t1
    v3 = (w3 mu) >> 8
    v2 = ((v3 + w2) mu) >> 8
    v1 = ((v2 + w1) mu) >> 8
    z  = clamp((v1 + w0) >> 1, -512, 511)

so z is three times the interpolated sample.

Derotation
~~~~~~~~~~

The correlation of the best candidate, c = C(p, h), carries the carrier phase. It is
scaled to c' = c >> e, with e the smallest shift for which max(|c'i|, |c'q|) < 64 (the
shift is applied to I and Q alike). Each interpolant is derotated by it:

    yi = clamp((zi c'i + zq c'q) >> 6, -512, 511)
    yq = clamp((zq c'i - zi c'q) >> 6, -512, 511)

After derotation the phase at the start of the sync pattern is 0.

Trellis
~~~~~~~

The trellis has eight states. A state's label is its survivor's phase modulo 8, and each
survivor also keeps its full phase theta (5 bits), so the state holds the phase to pi/4 and
the survivor decides the rest. An index-0 symbol moves every survivor of label u to label
u + 4 with each of the four symbols. An index-1 symbol moves label u to u + 1 (a = -3),
u + 3 (a = -1), u + 5 (a = +1) and u + 7 (a = +3). Symbol k uses index (k + q) mod 2, where
q is the index phase of the detected hypothesis.

Step k (k >= 0) uses the observation o(k) = y at boundary k + 1. For every state u and
symbol a the branch metric is the projection of o(k) on the phase the branch reaches:

    P(alpha) = (yi COS[alpha] + yq SIN[alpha]) >> 5
    COS[alpha] = round(31 cos(pi alpha / 16)),  SIN[alpha] = round(31 sin(pi alpha / 16))
    BM(u, a) = P((theta(u) + step(k, a)) mod 32)

Path metrics are 16-bit and wrap. A metric x is larger than y when the 16-bit difference
x - y, read as two's complement, is positive. Each new state takes the largest of its four
candidates PM(u) + BM(u, a), compared in a fixed order: the candidates are numbered by
symbol code (a + 3) / 2, the larger of 0 and 1 and the larger of 2 and 3 are taken first,
ties to the lower number, and then the larger of those two, ties to the first pair. The
winner's phase theta(u) + step and survivor (shifted by one symbol, with the new symbol
code last) go to the new state.

At the start all survivors are empty, state u has theta = u, state 0 has metric 0 and the
others -4096.

Survivors are 32 symbols long (register exchange). After step k (k >= 31) the oldest symbol
of the best state's survivor is symbol k - 31. The best state is found with the same
comparison in a fixed tree: states (0,1), (2,3), (4,5) and (6,7), then the pairs' winners,
then the final two, ties always to the lower state. After the last step the best state's
survivor gives the remaining symbols in order.

The burst has K symbols, the largest number for which boundary K needs no sample past R,
so K = floor((R - 2 + s) / 2). Symbols 0 to 63 are the sync pattern and are not output. The
payload is symbols 64 to K - 1, and its count (K - 64, or 0) goes into the trailer.

Timing detector and loop
~~~~~~~~~~~~~~~~~~~~~~~~

After step k (k >= 1) the best state gives the tentative decision a(k) (its newest symbol)
and the phase at boundary k, theta_b(k) = theta(best) - step(k, a(k)) mod 32. The timing
error is the phase error at boundary k, signed by the symbol that follows it, and positive
when the boundary was sampled early:

    e(k) = a(k) ((yi SIN[theta_b] - yq COS[theta_b]) >> 5)

with y the observation of boundary k, o(k - 1). The loop filter has a 16-bit integrator and
a 12-bit phase accumulator, both saturating:

    v(k) = sat16(v(k - 1) + e(k))
    D(k) = sat12(D(k - 1) + (e(k) >> KP) + (v(k) >> KI))
    d = D >> 4

KP and KI come from the ``LOOP`` register (reset values 1 and 8). The offset d(k) used for
boundary k is d after step k - 9, and 0 for k < 10. So the loop's latency is fixed in
symbols, whatever the input rate. The final d is the offset of boundary K.

With a 0.1 sample timing error and a symbol of +-3, e is about 70 at the reset amplitude
of the observations, so KP = 1 moves the offset by about 5% of the error each symbol. The
loop delay of eight symbols keeps that gain stable.

Output packing
~~~~~~~~~~~~~~

The header is written when the search releases its result. Decision words follow as their
16 symbols are known, and the trailer after the last. Each packet goes to one of the two
output queue macros, which are used in turn.

Burst timing
------------

A capture holds at most 4,096 samples (2,048 symbols) and fills one half of the buffer.
At the peak rate it lands in 16,384 cycles.

- The search of capture N starts at the later of the end of the previous search and the
  arrival of sample 639 (or the end of a shorter capture). Until the input leaves the first
  bank at sample 1,024, that bank takes the input's writes and the search's reads. Each
  bank port gives a write priority, and the search reads through a prefetch buffer.
- The search holds its last accumulation until the refinement is idle and an output queue
  macro is free, so a result is never lost to a slow output and the 9-cycle latency below
  still holds.
- The refinement starts within 9 cycles of the last accumulation. It reads one sample per
  cycle from the detected position and waits whenever its next word has not been written,
  so it can follow a slow input. In that case it shares a bank with the input, and the write
  goes first.
- A half is free once its refinement has ended, or its search found no burst.
- A header without detection is written once its capture has ended.

Search to refinement
~~~~~~~~~~~~~~~~~~~~

The latency is counted from the edge of the last accumulation to the edge at which the
bank samples the first refinement read.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 1, 2
     - magnitude
   * - 3, 4
     - compare tree
   * - 5
     - running best and threshold
   * - 6
     - start address
   * - 7
     - bank address register
   * - 8
     - macro clock edge
   * - 9
     - spare

Clocks, resets and test
-----------------------

``core_clk`` enters at the southwest corner and drives the core tree through a
``clock_mux``, which selects ``test_clk`` while ``test_mode`` and ``scan_en`` are both high.
The ring tree has a ``clock_mux`` of its own, which selects ``test_clk`` whenever
``test_mode`` is high. The TAP runs on ``test_clk`` alone and is not scanned.

Each reset asserts asynchronously and is released through a ``reset_sync`` of its own
domain, which ``test_mode`` bypasses.

- A core reset alone clears the datapath and the registers, and holds ``s_axis_tready`` and
  ``m_axis_tvalid`` low. The ring node sees the core in reset through a synchronizer, drops
  a pending request and answers every request with status 3 until the core is out of
  reset.
- A ring reset alone idles the ring ports while bursts go on. The core half of the ring
  crossing sees it through a ``core_clk`` synchronizer and uses it as a synchronous clear,
  applied once any access it has captured is finished. Its captured address, data and
  write enable have no reset, so an asynchronous reset can never change them under a
  register write. After its reset the node takes a packet only after ``ring_in_valid`` has
  been low for a cycle.
- A TAP reset alone puts the TAP in Test-Logic-Reset, which clears the MBIST run request.
  The MBIST controller sees the request fall through a synchronizer and aborts.

The ring crossing is a four-phase request and acknowledge handshake. The request and the
acknowledge pass through two-stage ``sync_cell`` synchronizers, and the address, data,
write enable, read data and status are held stable while they are sampled.

Memory BIST
~~~~~~~~~~~

A ``core_clk`` register in the MBIST controller drives ``A_BIST_EN`` of all 11 macros. It
changes only when ``A_MEN`` and ``A_BIST_MEN`` of every macro have been low for a cycle, and
they stay low for a cycle after it. On a start the controller holds new captures (the open
capture is completed up to ``s_axis_tlast``), waits until the search, the refinement and the
output queue are idle, and then runs. At the end, or on an abort, it sequences
``A_BIST_EN`` back to 0 and then clears the datapath as a core reset would, registers and
the pattern store contents aside. The sequence number restarts at 0.

While ``test_mode`` is high, ``A_MEN`` and ``A_BIST_MEN`` are held low at every macro, after
the last scanned register, so scan shift and capture never operate a macro.
