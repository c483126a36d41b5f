bsync specification
===================

``bsync`` is the burst synchronizer of one diversity channel of a multi-h CPM telemetry
demodulator. Samples from the decimator land in a banked SRAM buffer, a bank of correlator
lanes searches the start of every capture for the sync pattern, and a refinement chain
reads the capture back at one sample per cycle, recovers the symbol timing and makes the
decisions. It is one flat block in IHP SG13G2, clocked at 135.1 MHz (7.40 ns) at the slow
corner (1.08 V, 125 C) from release 3.0 (section Speed grade). The ports, registers and word formats are in the interface note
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
hypothesis h is ::

    C(p, h) = sum over n = 0 .. 127 of x[p + n] conj(r_h[n])

computed exactly in 20-bit two's complement for I and Q. The magnitude is approximated as ::

    M(p, h) = max(|Ci|, |Cq|) + (min(|Ci|, |Cq|) >> 1)

A position is valid when p <= L - 128. Samples beyond L - 1 are still read and correlated
at invalid positions, and those results are discarded.

Detection
~~~~~~~~~

The noise floor is the mean magnitude over every valid candidate. With S the sum of M over
valid candidates and N their count (four times the number of valid positions), the burst
is detected when ::

    8 M_best N > T S

with T the ``THRESHOLD`` register (units of 1/8, reset value 40, which is 5.0). The
comparison is exact: S needs 30 bits, 8 M_best N needs 33 and T S needs 38. A capture of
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

On noiseless bursts the reference model makes no decision error at sample phase 0 (none in
about 138,000 payload symbols). At sample phase 1 every boundary lies half-way between two
samples, where the cubic interpolant is biased as the frequency reverses, so there is an error
floor: 31 of 897,122 payload symbols (3.5e-5) were wrong on 480 bursts of 4,096 samples
(amplitude 30 to 127, timing offset within +-0.2 sample, random carrier phase and position),
in four of the bursts. The RTL gives the same decisions, so such errors are no fault.

Interpolator
~~~~~~~~~~~~

Boundary k of the burst (k >= 1) is interpolated at the index j(k) = 2k - s with the
fraction phi(k) = 128 s + d(k), where s is the sample phase of the detected hypothesis and
d(k) the timing offset from the loop, a signed value from -128 to 127 in 1/256 of a sample.
Where phi >= 0 the taps are r[j-1], r[j], r[j+1], r[j+2] with mu = phi. Where phi < 0 they
are r[j-2], r[j-1], r[j], r[j+1] with mu = phi + 256. So the interpolant needs samples up to
r[2k - s + 2].

The interpolator is a cubic Lagrange filter in Farrow form, for I and Q alike, with the
taps t0 to t3 in time order and integer arithmetic (>> is an arithmetic shift)::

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
scaled to c' = c >> e, with e the smallest shift for which the magnitudes of both parts of
c' are below 64 (the shift is applied to I and Q alike). Each interpolant is derotated by it::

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
symbol a the branch metric is the projection of o(k) on the phase the branch reaches::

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
error is the phase error at boundary k, signed by the symbols on both sides of it, and
positive when the boundary was sampled early. a(k - 1) is the second newest symbol of the
best state's survivor::

    e(k) = (a(k) + a(k - 1)) ((yi SIN[theta_b] - yq COS[theta_b]) >> 5)

with y the observation of boundary k, o(k - 1). The loop filter has a 16-bit integrator and
a 12-bit phase accumulator, both saturating::

    v(k) = sat16(v(k - 1) + e(k))
    D(k) = sat12(D(k - 1) + (e(k) >> KP) + (v(k) >> KI))
    d = D >> 4

KP and KI come from the ``LOOP`` register (reset values 1 and 8). The offset d(k) used for
boundary k is d after step k - 11, and 0 for k < 12. So the loop's latency is fixed in
symbols, whatever the input rate. The final d is the offset of boundary K.

With a 0.1 sample timing error and a symbol of +-3, e is about 70 at the reset amplitude
of the observations, so KP = 1 moves the offset by about 5% of the error each symbol. The
loop delay of eleven symbols keeps that gain stable.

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
     - running best
   * - 6
     - start address
   * - 7
     - bank address register
   * - 8
     - macro clock edge
   * - 9
     - spare, taken when an input write has the bank in that cycle

The detection test forms its two products serially and decides 54 cycles after the last
accumulation at 16 lanes (62 at 24). The first refinement read is issued before it, and a
capture without detection drops the read and frees its half.

The first read is for the word of the detected position. Positions end at 511, so that word
lies in bank 0 of the half, which holds samples 0 to 1,023 of the capture. Only the input can
take that bank from it:

- The search reads bank 0 of the half that it searches and nothing else. Every word of the
  search is read before its last accumulation, and the next search, with the fetch and the
  shadow preload ahead of it, reads the other half. The halves are searched in turn, and the
  half of the first read takes no new capture before the detection decision, which comes
  later.
- The input writes the bank up to sample 1,023 of the capture. The search starts once sample
  639 is written, so the capture can still be in that range at the last accumulation only
  when its input is slow or paused. A write comes with every odd sample and with the last
  one, and the input takes at most one sample every four cycles, so the bank sees at most one
  write in four cycles and the read waits at most once.

The ninth cycle therefore rests on the input rate of the interface. An input that sent the last
two samples of a short capture (an odd length from 641 to 1,023) in consecutive cycles could
make the read wait twice.

Assertions in ``bsync`` check the count in every bench run: at most eight cycles besides those
in which the first read waits for its bank, and at most nine in all. The worst count of each
run is printed. In ``test=slow_input`` the input holds sample 1,001 of the first capture until
its write meets the first read, which then waits a cycle.

Header latency
~~~~~~~~~~~~~~

The header latency is counted from the cycle in which the input takes sample 639 (or the last
sample of a shorter capture) to the cycle in which the output hands over the capture's header
word. When the block is idle before the capture, every step is fixed:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
     - at 16 lanes
   * - sample written, search started
     - 2, or 3 when the capture holds fewer than 639 samples, and up to LANES / 2 + 17 when
       it holds fewer than LANES + 5
     - 2, 3 or up to 25
   * - search
     - 128 x 4 x ceil(512 / LANES)
     - 16,384
   * - first cycle of the sequencer, then its path to the lane accumulators
     - 9
     - 9
   * - detection decision after the last accumulation
     - 38 + LANES
     - 54
   * - header register, output queue and output register
     - 6
     - 6
   * - header latency
     - 128 x 4 x ceil(512 / LANES) + LANES + 55
     - 16,455

The sum is 13,387 cycles at 20 lanes and 11,343 at 24, so the 16-lane figure bounds every
lane count in use. A capture of fewer than 639 samples starts its search on its recorded end,
a cycle after the write of its last sample, where a longer capture starts on the write of
sample 639. A capture of fewer than LANES + 5 samples also waits, after its end, for the
shadow preload of its first LANES samples and the two words fetched after it. The whole
LANES / 2 + 17 cycles apply up to LANES - 2 samples, and the wait falls to the one cycle of a
short capture at LANES + 4 or LANES + 5 samples. Such a capture cannot be detected, since it
has no valid position.

The header of a capture with a detection must leave within 16,455 cycles, or 16,456 when the
capture holds fewer than 639 samples. A header without detection takes one more cycle, and waits
for the end of its capture if that comes later. Every header leaves within 16,479 cycles at
16 lanes, 13,413 at 20 and 11,371 at 24, the figures of a capture of a few samples. A search
that waits for the previous one, and a result held for a busy refinement or output queue,
start the count at the end of the wait. The testbench holds the first header of every run that
has a detection to the bound.

Input held flag
~~~~~~~~~~~~~~~

At the first sample of a capture the input holds ``s_axis_tready`` low until the capture's
half is free, capture is enabled and no MBIST start is pending. The decimator keeps no held
sample, so from release 1.2 the register file records every hold in one register,
``u_registers.held_q``, which the host reads as ``STATUS[4]`` and clears by writing 1 to
that bit. From the same release the ID register's bits 7:0 give the register-map revision,
0x02 where releases 1.0 and 1.1 read 0x01, and release 2.0 keeps 0x02 on its new layout.
The interface note gives the fields and the outcomes
that the testbench checks (bsync interface, sections Registers and Where requests meet).

The register is reset asynchronously by the register file's own reset (``core_rst_sync_n``)
and by nothing else, and takes at every edge::

    held_q <= (s_axis_tvalid & ~s_axis_tready) | (held_q & ~clear)

where ``clear`` is high in the cycle in which the register file executes a ring write to
``STATUS`` with bit 4 set. A hold in the clearing cycle therefore wins, a ring reset and the
end of an MBIST leave the flag, and the flag samples from the first edge after the core's
release. ``s_axis_tready`` is driven by the input's ready register, which takes its first
value at that same edge, so it is low in that cycle and a sample offered across the release
sets the flag.

Release 1.2 made both changes by a metal-only ECO on the release 1.1 layout, from the spare
cells (section ECO rules), with the RTL change kept as a patch beside the release 1.1 sources
(commit 0847a83). From release 2.0 the change is part of ``rtl/`` and the block is laid out
anew from it.

Clocks, resets and test
-----------------------

``core_clk`` enters at the southwest corner and drives the core tree through a
``clock_mux``, which selects ``test_clk`` while ``test_mode`` and ``scan_en`` are both high.
The ring tree has a ``clock_mux`` of its own, which selects ``test_clk`` whenever
``test_mode`` is high. The TAP runs on ``test_clk`` alone and is not scanned.

Each reset asserts asynchronously and is released through a ``reset_sync`` of its own
domain, which ``test_mode`` bypasses.

- A core reset alone clears every control register of the core domain, the output queue's
  packer among them, and holds ``s_axis_tready`` and ``m_axis_tvalid`` low. The sequence
  number, the overflow and detection counts and the input held flag start again at 0. It
  keeps the contents of the 11 macros, so both pattern sets stay as they were, and the MBIST
  fail flags. Datapath registers that are always loaded before they are read have no reset.
  The trellis survivors are among them, and their old symbols reach only the 31 outputs
  before symbol 0, which are never sent.
- A register in the ring node is cleared at once by every core reset, however short, and a
  synchronizer brings it to ``ring_clk``. The node then drops a pending request and answers
  every request with status 3 until it sees the core out of reset. The core half takes no
  request after its reset until it has seen the node's view of the core fall and then the
  request line low, so no request raised before the reset is executed after it.
- A ring reset alone idles the ring ports while bursts go on. The core half of the ring
  crossing sees it through a ``core_clk`` synchronizer and uses it as a synchronous clear,
  applied once any access it has captured is finished. Its captured address, data and
  write enable have no reset, so an asynchronous reset can never change them under a
  register write. After its reset the node takes a packet as the bsync interface says
  (section Where requests meet).
- A TAP reset alone puts the TAP in Test-Logic-Reset, which clears the MBIST run request.
  The MBIST controller sees the request fall through a synchronizer and aborts.

The ring crossing is a four-phase request and acknowledge handshake. The request and the
acknowledge pass through two-stage ``sync_cell`` synchronizers, and the address, data,
write enable, read data and status are held stable while they are sampled. None of them has
a reset, so a reset of either side never changes them while the other side can still take
them. The MBIST fail flags have no reset either, and the TAP's synchronizer of ``done`` is
cleared at once by a core reset as well as by its own.

Memory BIST
~~~~~~~~~~~

A ``core_clk`` register in the MBIST controller drives ``A_BIST_EN`` of all 11 macros. It
changes only when ``A_MEN`` and ``A_BIST_MEN`` of every macro have been low for a cycle, and
they stay low for a cycle after it. On a start the controller holds new captures (the open
capture is completed up to ``s_axis_tlast``), waits until the search, the refinement and the
output queue are idle, and then runs. At the end, or on an abort, it sequences
``A_BIST_EN`` back to 0 and then clears the datapath as a core reset would, registers and
the pattern store contents aside. The sequence number restarts at 0, and the overflow and
detection counts are kept. An abort that comes while the controller still waits for the idle
datapath only releases the held input, with no clear. A pattern access that meets a pending or
running test waits until it ends.

A core reset clears the MBIST controller and drops ``done`` at the TAP at once. While the run
request stays high, the test then starts again from the beginning once the core is out of
reset, also after ``done``.

While ``test_mode`` is high, ``A_MEN`` and ``A_BIST_MEN`` are held low at every macro, after
the last scanned register, so scan shift and capture never operate a macro.

At-speed test
~~~~~~~~~~~~~

Launch-on-capture is the at-speed test. While ``test_mode`` is high the ring tree stays on
``test_clk``, because the free-running ``ring_clk`` has no fixed phase to the ``core_clk``
pulses. The ring registers are therefore launched and captured by two ``test_clk`` pulses at
20 MHz, below their 25 MHz function, and their timing at speed rests on the functional mode's
sign-off alone. This is a known limit of the at-speed test.

``scan_en`` falls in a tester cycle without a ``test_clk`` pulse before the launch pulse, and
rises in another after the capture pulse, so that the core clock mux switches while both of
its clocks are low. Every mode holds ``scan_en`` by case analysis, so our own check times its
tree against that window (bsync integration notes, section Launch-on-capture sequence).

Speed grade
-----------

Release 3.0 is the 135.1 MHz grade of the block, for the channel parts that run at 16.9 Msym/s
(8.0 cycles a symbol). ``core_clk`` has a period of 7.40 ns in ``func``, ``capture`` and
``mbist``, and the crossings and asynchronous inputs are bounded by that period. ``ring_clk``
(40 ns), ``test_clk`` (50 ns, so scan shift stays at 20 MHz), the uncertainty (0.25 ns setup,
0.05 ns hold), the port budgets and every other limit are those of release 2.0. A part closed at
7.40 ns also serves the 117.5 MHz parts, so the head carries this grade only. The function is
release 2.0's cycle for cycle, and the outline, pins and supply feeds are unchanged.

Period
~~~~~~

The SRAM read sets the shortest period. A 512x32 macro gives ``A_DOUT`` 6.27 to 6.69 ns after
``A_CLK`` over the slow Liberty's table, and 6.43 to 6.45 ns at the layout's clock slew and load
(section SRAM pins), where each output goes to the register beside the macro. The required
period of the read is the sum below. The clock terms are those of the worst read in run
grade-4 (bank 3 in ``capture`` at the slow corner), with the late derate on the macro's clock
path and the early derate on the register's, and the credit returns the derate on the part of
the two paths that they share.

.. list-table::
   :header-rows: 1

   * - term
     - ns
   * - ``A_CLK`` arrival, late
     - +1.964
   * - ``A_CLK`` to ``A_DOUT`` with the 5% late derate, and the wire
     - +6.758
   * - setup of the capture register (sg13g2_sdfrbpq_1, slow)
     - +0.324
   * - setup uncertainty
     - +0.250
   * - capture register's clock arrival, early
     - -1.990
   * - common clock path credit
     - -0.141
   * - required period
     - 7.165

Without the credit, and with the two clocks arriving together, the read needs 7.33 ns, which
leaves 0.07 ns at 7.40 ns. The margin therefore rests on the tree. Its common path must run
close to the macro and its register, and the macro's clock must not arrive later than its
register's. The 256x32 macros read in 5.18 to 5.20 ns and have about 1.3 ns more. Every other
path has logic that synthesis and repair can size or restructure.

Paths at 7.40 ns before any change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's timing group was run on the release 2.0 layout with the 7.40 ns constraints (run
speed-read-1) and its endpoints sorted by path class with ``make slack-classes``. An endpoint
counts once, at its worst mode and corner.

.. list-table::
   :header-rows: 1

   * - class
     - setup under +0.10 ns
     - setup under +0.50 ns
     - worst setup (ns)
     - worst hold (ns)
   * - SRAM reads
     - 0
     - 257
     - +0.237
     - +1.659
   * - buffer bank mux legs to the feed queue and the refinement
     - 0
     - 0
     - +0.680
     - +0.136
   * - trellis add-compare-select loop
     - 0
     - 46
     - +0.104
     - +0.131
   * - correlator lane products
     - 1
     - 12
     - +0.096
     - +0.146
   * - clock gate enables
     - 0
     - 0
     - +1.608
     - +0.319
   * - macro address and data pins
     - 0
     - 0
     - +1.260
     - +0.118
   * - ports
     - 0
     - 0
     - +1.190
     - +0.131
   * - rest
     - 0
     - 7
     - +0.333
     - +0.111

The worst setup endpoint is ``u_correlator.g_lane[4].u_lane.product_q_q[11]``, at +0.096 ns from
``broadcast_reference_q[9]``, and the worst hold endpoint the TAP's done synchronizer in
``capture`` at the fast corner (+0.111 ns). Release 2.0 had +1.206 ns at 8.51 ns, so almost all
of the 1.11 ns was spent, and the layout misses the +0.10 ns goal at one endpoint only.

Plan
~~~~

Fixes at the flow come first, and an RTL change is made only for a path that a timing report of
this grade shows missing after them.

.. list-table::
   :header-rows: 1

   * - class
     - cause
     - fix
     - expected gain and risk
   * - correlator lane products
     - an 8-bit sample times a 4-bit reference in one cycle, with the reference broadcast across
       the lane band, sized by synthesis for 8.51 ns
     - synthesis and repair at 7.40 ns; if the broadcast wire dominates, a copy of the broadcast
       register for each group of lanes (no new cycle)
     - about 0.2 ns, from cells sized for the new period; more area and leakage in the lanes
   * - trellis add-compare-select loop
     - branch metric, add, compare and select in one cycle, fed back
     - synthesis and repair at 7.40 ns; an RTL change of the compare (no new cycle) only if
       that falls short
     - about 0.3 ns; the loop cannot be pipelined without adding a cycle
   * - SRAM reads
     - the macro's 6.43 ns access (section Period)
     - the capture register stays beside the macro; the macro clock pins scheduled early, within
       the 0.6 ns skew target, if the read falls under +0.10 ns
     - less than 0.1 ns for each 0.1 ns of early clock, since the common clock path shrinks;
       paid in setup at the macro's input pins (+1.260 ns) and in hold at the read's capture
       registers (+1.659 ns at the fast corner)
   * - buffer bank mux legs
     - long legs from the eight banks to the feed queue and the refinement
     - drivers placed and sized for their length by the repair on extracted wires
     - 0.7 ns of margin already; none needed
   * - clock gate enables, ports, macro pins
     - a gate sees its clock earlier than its registers; ``s_axis_tvalid`` feeds one enable
     - none
     - over 1.1 ns of setup margin
   * - hold, every class
     - the flow repairs hold to the same 0.10 ns that is the goal, and sign-off reads a few ps
       apart from the flow
     - hold margin of the flow raised to 0.13 ns
     - 20 to 30 ps of room at sign-off for about 200 endpoints padded
   * - clock skew
     - clock nets on Metal4 and Metal5 detour round the bank rows
     - the clock-net routing change of the release 2.0 clock tree record, only if skew rises
       towards the 0.6 ns target
     - skew, at the cost of TopMetal1 tracks

The repair on extracted wires (the flow's ECO stage) takes the new period from the constraints,
as every stage does.

Outcome
~~~~~~~

Four layouts were built from the same RTL and judged by sign-off's timing and power groups and
our clock check (runs/speed_grade_3_0.rst). Synthesis and repair at 7.40 ns alone (grade-1)
lifted every logic class: the lane products to +0.318 ns, the trellis loop to +0.570 ns and the
legs to +1.537 ns, so the SRAM reads (+0.214 ns) became the worst class. The flow's hold margin
of 0.13 ns took hold from +0.108 to +0.128 ns (grade-2). The branch fix of the release 2.0 clock
tree record in full, with a tree skew bound of 0.2 ns, cut skew but cost the reads 0.11 ns,
because the tighter bound took away the early macro clocks (grade-3, +0.119 ns). Its routing part
alone kept the reads at +0.235 ns and brought ``core_clk`` insertion from 2.73 to 2.30 ns at the
slow corner (grade-4), and that is the flow of release 3.0.

.. list-table::
   :header-rows: 1

   * - run
     - flow
     - setup (ns)
     - hold (ns)
     - skew slow / fast (ns)
     - insertion slow / fast (ns)
     - power (mW)
   * - speed-read-1
     - release 2.0 layout, timed at 7.40 ns
     - +0.096
     - +0.111
     - 0.373 / 0.176 (release-4)
     - 2.463 / 1.040 (release-4)
     - 70.53 at 8.51 ns (release-4)
   * - grade-1
     - synthesis and repair at 7.40 ns
     - +0.214
     - +0.108
     - 0.515 / 0.270
     - 2.875 / 1.255
     - 77.94
   * - grade-2
     - and hold margin 0.13 ns
     - +0.233
     - +0.128
     - 0.375 / 0.217
     - 2.734 / 1.202
     - 77.70
   * - grade-3
     - and clock nets to TopMetal1, skew bound 0.2 ns
     - +0.119
     - +0.140
     - 0.294 / 0.104
     - 2.742 / 1.153
     - 77.99
   * - grade-4
     - grade-2 and clock nets to TopMetal1
     - +0.235
     - +0.141
     - 0.382 / 0.181
     - 2.304 / 1.005
     - 78.51

No class fell under +0.10 ns after the flow fixes, so the RTL gained no timing change, and the
early macro clocks and the broadcast register copies were not needed.

Floorplan
---------

The outline is a landscape rectangle of 1.6:1 with its long edge north. Its core area is set
by a starting utilization of 53%::

    core area = (macro area + cell area) / 0.53

The eight RM_IHPSG13_1P_512x32_c2_bm_bist macros measure 416.64 x 191.34 um and the three
RM_IHPSG13_1P_256x32_c2_bm_bist macros 416.64 x 118.78 um (their LEF views), so the macro
area is 786,225 um2. The cell area is the slow-corner Liberty area of the synthesized
netlist at the RTL freeze. The floorplan script derives the outline and the macro origins from
it, on the 0.48 um site and the 3.78 um row. Since release 2.0 it takes the cell area of the
freeze below, so that a later netlist is laid out in the same outline.

Frozen outline
~~~~~~~~~~~~~~

The RTL was frozen at commit 6019d1e for releases 1.0 to 1.2, and the outline with it. Its
synthesis has 859,801 um2 of cells, which gives these figures, and the block is held to them
from now on, whatever the area of a later netlist:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die width x height
     - 2,248.32 x 1,417.50 um
   * - die_area_um2
     - 3,186,993.6
   * - core
     - 2,229.12 x 1,394.82 um (1.598:1), from (9.60, 11.34)
   * - starting utilization
     - 52.9%, 56.5% once the flops are swapped for scan flops
   * - width floor of the bank row
     - 1,851.04 um on the site grid (west lane, four banks and the east mouth)

RTL freeze
~~~~~~~~~~

Release 2.0 reopened the RTL for power. The reasons came from the reports of release 1.2
(run release-3). The block drew 90.48 mW in the sustained run's window. Of that, 44.0 mW was in
registers, about 33 mW of it at their clock pins whether they loaded or not, and 15.41 mW in the
clock tree that drove them. Electromigration was the thinnest margin (Via4 at 90.9% of our
limit), and the trellis and the search of the trial synthesis were three times their estimates
(section Sizes). The changes are clock gates, through the
``clock_gate`` wrapper with ``scan_en`` as test enable, on the register banks that load on an
enable, in the search, the sample buffer, the output queue, the input, the register file, the
correlator and the refinement, with every register loading in exactly the cycles it loaded
before. Release 1.2's input-held flag and ``ID`` became part of the RTL. The power notes give
the plan and its outcome (Power recovery).

The RTL of release 2.0 is frozen at commit 62d1864. A later change to ``rtl/`` needs a reason
from a report, a review or a failing test, and the release notes name it.

Release 3.0 changes no logic. Its timing reports at 7.40 ns left no path under +0.10 ns once the
flow was set for the new period (section Speed grade, runs grade-1 to grade-4), so no path called
for an RTL change. The one change in ``rtl/`` corrects the comment on ``ID`` in
``register_file.sv``, which now calls bits 7:0 the register-map revision, as the interface note
does. The RTL of release 3.0 is frozen at commit c3d7e59.

Release 4.1 changes the RTL for the repairs of the core reset and of the assertions in test
mode, each with a test that failed on release 3.0's RTL (release notes, Release 4.1): the
packer's reset, the ring node's view of every core reset and the register file's arming after
its reset, the crossing data without reset and the TAP's done synchronizer cleared by a core
reset, and the functional assertions disabled in test mode. The RTL of release 4.1 is frozen at
commit 66a1934.

The sections below give the figures of the trial synthesis, from which the plan was made.

The trial synthesis has 845,126 um2 of cells, so the core measures 2,219.04 x 1,387.26 um.
The die adds 20 sites (9.60 um) on the west and east and three rows (11.34 um) on the south
and north, which makes 2,238.24 x 1,409.94 um. There is no core ring, so the margin only
gives the pins room to be reached. Swapping the flops for scan flops at the floorplan adds
about 103,000 um2 and takes the utilization to 56.3% before placement.

.. list-table::
   :header-rows: 1

   * - cell area (um2)
     - core (um)
     - east mouth (um)
     - case
   * - 600,000
     - 2,045.76 x 1,277.64
     - 294.72
     - middle of the planned range
   * - 845,126
     - 2,219.04 x 1,387.26
     - 468.00
     - trial synthesis
   * - 870,000
     - 2,235.84 x 1,398.60
     - 484.80
     - 62,000 cells at the trial's 14.0 um2 a cell

The width must also hold the bank row. From west to east it contains:

- the west lane for the search bus, 60 um, and the 10 um keep-out of banks 0 and 4
  (70.08 um on the site grid),
- four banks of 416.64 um with gaps of 4.8 um (1,680.96 um),
- the east mouth for the refinement read bus, at least 100 um with the keep-out inside it.

That is a width floor of 1,851.04 um. It sets the width only below about 349,000 um2 of
cells, far under the trial's cell area. In that case the width stays at the floor and the
height follows from the core area, so the aspect rises a little above 1.6.

Macros
~~~~~~

The sample buffer forms a field on the south edge. The two bank rows face each other across
a channel, and the other macros sit next to the units that use them. The positions are the
lower-left corners of the placed macros in base's layouts, on the frozen outline, measured
from the core's south-west corner, with k from 0 to 3 along a row. Unlike the trial figures
around it, the table gives the places as laid out. Compact keeps the bank rows and moves the
reference store and the output queues (section Compact outline).

.. list-table::
   :header-rows: 1

   * - macro
     - place
     - x, y (um)
     - orientation
   * - banks 0 to 3 (half A)
     - upper field row, bank 0 at the west end, on a 421.44 um pitch
     - 70.08 + 421.44 k, 311.40
     - R0, pins south into the channel
   * - banks 4 to 7 (half B)
     - lower field row on the south edge, bank 4 under bank 0
     - 70.08 + 421.44 k, 0
     - MX, pins north into the channel
   * - reference store
     - north-west corner, with lane 0 of the correlator to its east
     - 0, 1,273.86
     - R0, pins south
   * - output queue 0
     - flush with the east edge, above the field's east end
     - 1,812.48, 525.42
     - MX, pins north
   * - output queue 1
     - flush with the east edge, above output queue 0
     - 1,812.48, 685.62
     - R0, pins south

Only banks 0 and 4 are searched, so the search bus leaves the channel at its west end and
runs up the west lane to lane 0. The input writes the field from the west, and the
refinement reads it from the east mouth. The lanes fill the north band east of the reference
store, in delay-line order, under the supply taps, because they draw the peak current. The
output queue pair is flush with the core's east edge, and the output pins sit in the channel
between its two macros.

Each macro has a 10 um keep-out on each side that does not face a channel, cut back where
it meets the core edge. The keep-outs are placement blockages tied to their macro, not
instance halos. The grid generator keeps its straps a full halo away from a macro on all
sides, the channel side included, and with halos the Metal4 straps stopped short of the rails
beside the south banks, which were left unconnected. Banks in a row are 4.8 um apart, inside
each other's keep-out, so no cells are placed between them.

Rows are removed across each keep-out in x and up to 2.5 um from each macro in y. Metal1 must
keep 0.6 um from a macro's wide Metal1 obstruction: a rail lying on that obstruction lost its
vias to the grid, and such rails dropped up to 40 mV in a trial run. The kit also wants 1.8 um
of p-well between n-wells of different nets (NW.b1), and a macro's n-well reaches 0.225 um
inside its edge and a row's 0.39 um past the row.

The channel-facing edges of the upper bank row and of output queue 1 are set 1.44 um above a
row boundary, because at 0.84 um, with the row beside the edge kept, the router could not
reach some pins past the grid's Metal2 via pads on that row's rail. The 2.5 um cut removes
the row that ends 1.44 um from such an edge, so the first row kept beside it begins 5.22 um
from the macro and its 0.44 um rail lies 5.00 um from it. The lower bank row stands on the core
edge with its top 1.44 um under a row boundary, and output queue 0 on the row grid with its top
2.18 um under one; the first rows kept above them begin 5.22 um and 5.96 um above their edges.

The channel is 120.06 um: the upper row's edge stands 1.44 um above 309.96 um, the row
boundary nearest to the lower row's top plus the 120 um target. The floorplan check measures
it on each layout. It holds every register that touches a bank pin and the hold delay cells
there. One column of the field (two facing banks) needs about 152 registers (address 9,
data 32, DOUT capture 32 and three enables per bank), about 82 hold delay cells and about
200 cells of bank port and read mux, roughly 14,000 um2. At 50% local density that is about
70 um of height. The input write bus, the refinement read bus and the MBIST ports run along
the channel, about 120 wires, which take about 25 um of Metal3 and 25 um of Metal5 at the
0.42 um track pitch on top of the local wiring. Metal1 to Metal4 are blocked over both rows,
so each pin connection reaches the channel from the macro edge. The 41.42 um channel of the
output queue pair holds the registers of its two macros and the output pins.

In height, the field reaches 502.74 um. Output queue 0 starts 22.68 um above it (two 10 um
keep-outs, rounded up to a row), and the pair reaches 804.40 um. That leaves 590.42 um of the
1,394.82 um core above the pair for the lane band.

Pins
~~~~

Every signal pin is fixed at the floorplan in bus order, so that the placer and the chip see
the same boundary from then on. Signal pins are 0.72 um deep and 0.20 um wide.

.. list-table::
   :header-rows: 1

   * - edge
     - ports, in order
     - layer
     - pitch (um)
     - place
   * - west
     - ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tready``, ``s_axis_tdata[0]`` to
       ``[15]``
     - Metal3
     - 2.52
     - upward from 20 um above the field's keep-out, at the foot of the middle band
   * - west
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data[0]`` to ``[7]``,
       ``ring_out_valid``, ``ring_out_data[0]`` to ``[7]``
     - Metal3
     - 2.52
     - upward from the middle of the edge between the field's and the reference store's
       keep-outs
   * - east
     - ``m_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser``,
       ``m_axis_tdata[0]`` to ``[31]``
     - Metal3
     - 0.84
     - centred on the channel of the output queue pair
   * - south
     - ``core_clk``, ``core_rst_n``, ``test_clk``, ``test_mode``, ``scan_en``,
       ``tap_trst_n``, ``tap_tms``, ``tap_tdi``, ``tap_tdo``, ``scan_in[0]`` to ``[7]``,
       ``scan_out[0]`` to ``[7]``
     - Metal2
     - 1.92
     - eastward from the core's west edge, within the west lane
   * - north
     - VDD and VSS, five pins each
     - TopMetal1
     -
     - on the straps nearest 1/10, 3/10, 1/2, 7/10 and 9/10 of the width

``core_clk`` is the first pin on the south edge, at the core's south-west corner.

Checks
~~~~~~

A script in CI holds the placed design and the flow settings to these targets.

.. list-table::
   :header-rows: 1

   * - check
     - target
   * - starting utilization
     - 53% within 1%, synthesized cells and macros over the core
   * - aspect
     - 1.6 within 0.05
   * - bank rows
     - upper row R0, lower row MX on the core's south edge, banks 0 to 3 over 4 to 7 from
       west to east, gaps of at most 10 um
   * - bank channel
     - 110 to 130 um
   * - west lane and east mouth
     - at least 60 um and 100 um
   * - reference store
     - R0, above the field, within 10 um of the core's west and north edges
   * - output queues
     - MX below R0, within 10 um of the east edge, facing across at most 60 um
   * - keep-outs
     - 10 um within 1 um, none on a channel side, cut back at the core edge
   * - pin sides
     - as in the table above, ``core_clk`` first on the south edge, south pins within the
       west lane
   * - feed pins
     - five a rail on TopMetal1 at the north edge, each within 1/20 of the width of its
       point
   * - scan chains
     - eight, lengths within 5%, every scan flop but the spare registers on a chain, none
       ending on a synchronizer's first stage
   * - spare registers
     - scan flops on no chain, whose clock pin a tie cell holds
   * - plain flops
     - only the TAP's 48
   * - layers
     - nothing on TopMetal2, supply straps on TopMetal1, TopMetal1 the top routing layer

Power grid
----------

The block owns Metal1 to TopMetal1. TopMetal2 carries the chip's rails, and nothing is drawn
on it. The grid has four layers:

- Metal1 follow-pin rails, 0.44 um wide, along every row.
- Metal4 vertical straps, 4 um wide, two of each rail in a TopMetal1 pitch, between the
  TopMetal1 straps. In the north 300 um of the core, each of the two Metal4 straps that flank
  a feed strap has a 6 um strap of its rail on each side, 1 um away.
- Metal5 horizontal straps, 4 um wide over the cells, VDD and VSS alternating every 18.9 um
  (a 37.8 um pitch for each rail), the first centred 10 um above the core's south edge. In
  the three gaps of each rail below the top strap an 11 um strap carries the feed current
  along the north edge. Over the macros the straps are 2 um wide on a 15 um pitch and
  connect the macros' Metal4 supply pins. Over the reference store, which lies under feed
  straps, they are 18 um wide on a 40 um pitch, with one strap of each rail 1 um from the
  macro's middle row, where the feed current enters its supply stripes (from release 2.0; 9 um
  on a 20 um pitch before, runs/flow_2_0.rst). The macros' VDD! pins cover only the 39 um next to
  their pin edge, so the 15 um pitch gives each of them at least two crossings.
- TopMetal1 vertical straps, 8 um wide, 30 of each rail, VSS and VDD alternating every half
  pitch from a quarter pitch off the west edge, over the full height of the die. The ten
  feed straps are 30 um wide.

The TopMetal1 pitch is the core width divided by 30 and rounded to 0.04 um, which is 74.32 um
at the frozen outline. Thirty pitches put a strap of each rail within about a quarter pitch of
1/10, 3/10, 1/2, 7/10 and 9/10 of the width, and both rails over the west lane.

Vias join Metal1 to Metal4, Metal4 to Metal5 and Metal5 to TopMetal1 wherever straps of one
rail cross. There is no feed bar, so no strap crosses the other rail on its own layer. The
Metal4 straps are needed because the rails and the Metal5 straps run the same way, and they
are wide because each rail crossing takes one row of Via1 to Via3 cuts, whose count follows
the strap's width. Each feed pin injects a fifth of the rail current at one point, and the
rails carry part of it sideways through the stacks beside the pin, which is why the feed
straps have wider neighbours in the north part only. Those side straps stop 300 um below the
north edge, because further south they would cover macro pins at the SRAM channel.

The straps of each rail nearest 1/10, 3/10, 1/2, 7/10 and 9/10 of the width carry a
TopMetal1 pin at the north edge of the die, under the chip's TopMetal2 rails. A pin is as
wide as its 30 um strap and 10 um deep. The grid generator pins each strap end that
reaches the boundary, and those pins are removed, so these ten are the only supply pins. They
are the feed points of the IR run (``[power] sources``), and each lies within 19 um of its
point.

IR drop
~~~~~~~

The requirement allows a static drop of 2% per rail at 1.25 times workload power and gives
it as 21.6 mV, which is 2% of the 1.08 V slow supply. Drop scales with current, so at
workload power the limit is 21.6 / 1.25 = 17.28 mV. The sign-off IR run works at workload
power at the typical corner and states its limit as a fraction of that corner's 1.2 V
supply, so the limit there is 17.28 / 1200 = 1.44%. ``bsync`` is one flat level, so the
whole budget is its own.

On the release 4.1 layouts sign-off measured 81.45 mW (base) and 80.49 mW (compact) at workload
power in the sustained run's overlap window, and a worst static drop of 3.17 mV and 3.48 mV, both
on VSS (run release-9). The estimate below, made before the first sign-off run for an assumed
60 mW, is kept for the breakdown.

.. list-table::
   :header-rows: 1

   * - part
     - basis
     - power (mW)
   * - registers and clock tree
     - 7,076 registers at about 25 fJ a cycle on the clock pin (sg13g2_sdfrbpq_1 in
       sg13g2_stdcell_typ_1p20V_25C), and the tree
     - 30
   * - datapath logic
     - about 53,000 cells, 15% toggling a cycle
     - 17
   * - macros
     - in the overlap window, 1.0 bank reads a cycle at 36 pJ, 0.125 bank writes at 42 pJ
       and 0.25 reference reads at 26 pJ (the typical Liberty of each macro)
     - 6
   * - total
     -
     - about 53

At 60 mW a rail carries 50 mA at the 1.2 V typical supply. At 1.25 times that is 62.5 mA a
rail and 12.5 mA a tap. For a rough check of the straps, a TopMetal1 mesh loaded evenly and
fed along the whole north edge drops I Rs H / (2 W), with Rs = 0.021 ohm per square divided
by the part of the width that one rail's straps cover. Thirty straps of 8 um cover 10.8% of
the 2,219.04 um width, which gives 3.0 mV at 60 mW. Fed at the five taps instead, a resistor
network of the TopMetal1 and Metal5 straps and their TopVia1 arrays, loaded evenly, drops
about 6.3 mV. The via stacks down to the rails add about 0.3 mV, and the lane band draws more
than the mean. The IR run measures the whole.

Electromigration
~~~~~~~~~~~~~~~~

Every grid segment and via must stay under half of the DCCURRENTDENSITY of its layer in the
SG13G2 technology LEF, at 1.25 times workload power. Our own script applies the rule to the
segment currents of the sign-off IR run, scaled by 1.25. The LEF gives routing layers in
milliamps per micron of width and cut layers in milliamps per square micron of cut area, and
we read the cut values in those units.

.. list-table::
   :header-rows: 1

   * - layer
     - LEF limit
     - our limit
     - at the drawn width or one cut
   * - Metal1
     - 1 mA/um
     - 0.5 mA/um
     - 0.22 mA on a 0.44 um rail
   * - Via1
     - 0.4 mA/um2
     - 0.2 mA/um2
     - 7.2 uA a 0.19 um cut
   * - Metal2
     - 2 mA/um
     - 1 mA/um
     - 0.2 mA on a 0.2 um wire
   * - Via2
     - 0.4 mA/um2
     - 0.2 mA/um2
     - 7.2 uA a 0.19 um cut
   * - Metal3
     - 2 mA/um
     - 1 mA/um
     - 0.2 mA on a 0.2 um wire
   * - Via3
     - 0.4 mA/um2
     - 0.2 mA/um2
     - 7.2 uA a 0.19 um cut
   * - Metal4
     - 2 mA/um
     - 1 mA/um
     - 4 mA on a 4 um strap
   * - Via4
     - 0.4 mA/um2
     - 0.2 mA/um2
     - 7.2 uA a 0.19 um cut
   * - Metal5
     - 2 mA/um
     - 1 mA/um
     - 4 mA on a 4 um strap, 2 mA on a 2 um strap
   * - TopVia1
     - 1.4 mA/um2
     - 0.7 mA/um2
     - 0.123 mA a 0.42 um cut
   * - TopMetal1
     - 15 mA/um
     - 7.5 mA/um
     - 60 mA on an 8 um strap, 225 mA on a 30 um feed strap

The vias that the grid generator draws set the capacities below. The figures are at
1.25 times the assumed 60 mW.

- A tap carries 12.5 mA, and the TopMetal1 strap under a pin carries 60 mA at our limit, so
  the tap current does not size the strap.
- Where a TopMetal1 strap crosses a 4 um Metal5 strap of its rail, the TopVia1 array is 4 by
  9 cuts. Its 36 cuts carry 4.45 mA at our limit, so at least three crossings must share a
  tap's current. The tap strap meets one every 37.8 um down its length, and it is far less
  resistive than a Metal5 strap, so the current spreads over many of them. The
  electromigration script checks the first ones below each pin.
- Each milliwatt of workload power adds 0.21 mA to a tap at 1.25 times. One crossing alone
  could carry a tap's current up to about 21 mW of workload power, and three up to about
  64 mW.
- A Metal4 strap meets a 4 um Metal5 strap of its rail through 16 Via4 cuts, which carry
  115 uA at our limit. Each such crossing serves the stacks of about five rails, some 70 uA.
- A Metal1 rail reaches a Metal4 strap through a stack with two cuts a level, which carries
  14.4 uA at our limit. The grid of the trial floorplan has 4,059 stacks a rail. The macros
  draw their current through their Metal4 pins, so the stacks carry the cells' share,
  about 56 mA a rail, or 13.9 uA a stack on average.

The stacks were the weak point of the first grid, whose Metal4 straps were 1 um wide, one a
pitch for each rail. At the measured 79.6 mW its worst stacks, beside the feed pins, carried
7.4 times our limit, Via4 6.0 times and TopVia1 2.6 times (run signoff-5). The grid above
has about eight times the Via1 to Via3 cuts a rail and the wider straps at the feeds, and
passes. On the release 4.1 layouts (run release-9) no item is over the limit, and the worst
reads 92.9% of it in base (a Metal1 rail) and 90.0% in compact (a Via1 to Via3 stack). The
figures above are those of the first grid and are kept for the method.

Port budgets
------------

Port budgets count from the mean clock arrival at the port registers. Inside the block a
path has the period, less the setup uncertainty of 0.25 ns and the budget outside. The 5%
late derate stretches every cell and net of the inside path, so its nominal delay must fit
in that time divided by 1.05. The outside budget is a fixed delay and is not derated.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - period (ns)
     - outside (ns)
     - inside (ns)
     - inside at 5% derate (ns)
   * - sample input
     - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast`` in, ``s_axis_tready`` out
     - 7.40
     - 3.4
     - 3.75
     - 3.57
   * - output
     - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser`` out,
       ``m_axis_tready`` in
     - 7.40
     - 4.3
     - 2.85
     - 2.71
   * - ring
     - ``ring_in_data``, ``ring_in_valid`` in, ``ring_out_data``, ``ring_out_valid`` out
     - 40
     - 18
     - 21.75
     - 20.71
   * - TAP and scan
     - ``tap_tms``, ``tap_tdi``, ``scan_in`` in, ``scan_out`` out
     - 50
     - 20
     - 29.75
     - 28.33
   * - TAP output
     - ``tap_tdo``, launched on the falling edge
     - 25 (half period)
     - 20
     - 4.75
     - 4.52

The setup of the first register, about 0.3 ns at the slow corner, comes out of the inside
figure. The output path is the tightest core path at a port. ``m_axis_tready`` reaches only
the load enable of the output register and the select of the skid buffer, a mux and a buffer
tree well inside 2.71 ns. ``tap_tdo`` has half a period because the TAP drives it on the
falling edge of ``test_clk``.

The TAP and scan budget holds for the scan ports in shift mode. In the functional, capture
and MBIST constraints, ``scan_in``, ``scan_out`` and the three resets are bounded by one core
period (7.40 ns) instead, because the scan ports carry data only while shifting and the
resets are released through synchronizers.

SRAM pins
~~~~~~~~~

The figures below are read from the slow-corner Liberty of each macro
(RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C and
RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C), at a clock transition of 0.11 to 0.19 ns,
a data transition of 0.06 ns and 5 fF on ``A_DOUT``. The constraint tables of the two macros
agree within a picosecond.

.. list-table::
   :header-rows: 1

   * - figure
     - 512x32 (ns)
     - 256x32 (ns)
   * - clock to ``A_DOUT``
     - 6.43 to 6.45
     - 5.18 to 5.20
   * - setup, hold of ``A_ADDR``
     - -0.64 to -0.71, 0.89 to 0.97
     - same
   * - setup, hold of ``A_DIN`` and ``A_BM``
     - -0.72 to -0.75, 0.89 to 0.92
     - same
   * - setup, hold of ``A_MEN`` and ``A_WEN``
     - 0.32 to 0.41, 0.42 to 0.50
     - same
   * - setup, hold of ``A_REN``
     - 0.00 to 0.08, 0.45 to 0.53
     - same

Over the whole table the 512x32 clock to ``A_DOUT`` runs from 6.27 to 6.69 ns. After the
0.25 ns uncertainty, a bank read leaves 7.15 - 1.05 x 6.45 = 0.38 ns of the 7.40 ns period
(1.49 ns of release 2.0's 8.51 ns), and the setup of the capture register (sg13g2_sdfrbpq_1 in
sg13g2_stdcell_slow_1p08V_125C, about 0.31 ns) leaves about 0.07 ns before the clocks' own
difference (section Speed grade). ``A_DOUT`` may drive at most 64 fF, about 350 um of Metal3. A
read mux over eight banks costs about 0.85 ns at the slow corner (sg13g2_mux4_1 then
sg13g2_mux2_1), and the refinement reads at the east mouth, about 1,700 um from bank 0.
Together they do not fit in what the read leaves, so ``A_DOUT`` is captured by a register at the macro
pins with no logic in front of it, and every mux follows that register with a full period.

The address and data pins need more delay for hold than a register gives. At the slow corner
their hold is 0.89 to 0.97 ns, and a register at the pins has a clock to Q of about 0.34 to
0.37 ns (sg13g2_sdfrbpq_1 at 5 fF). Counting the 0.05 ns hold uncertainty and the 5% early
derate, 0.6 to 0.7 ns must be added. At the fast corner (the fast Liberty of each macro and
sg13g2_stdcell_fast_1p32V_m40C) the hold is 0.34 to 0.40 ns, and about 0.3 ns must be added.
The slow corner therefore sets the hold delay at the macro pins. One sg13g2_dlygate4sd3_1
gives 0.58 to 0.71 ns at the slow corner, so some pins will need a second cell. That is
about 450 pins (address and data of all 11 macros), and the BIST pins have the same figures
where registers drive them.

Clock tree
----------

``core_clk`` enters at the south-west corner pin. The ``clock_mux`` that selects
``test_clk`` in shift is placed next to the pin, at the root of the core tree. The tree
builder builds every tree from the clock sources with a skew bound of 0.3 ns, which leaves
room for the skew that routing adds, and with at most eight sinks on a leaf buffer, because
the kit's Liberty limits fanout to eight. It balances the branches behind the 71
``clock_gate`` cells against the rest of the tree.

The core trunk is the chain of tree buffers from the mux to the first branch. It runs east
from the corner along the SRAM channel to the channel centre, then north across the upper
bank row to the first branch. After the tree is built, the flow moves the chain's middle
buffer to the channel centre and gives every trunk net a double-width, double-spaced rule on
Metal4 and above. From release 3.0 clock nets are routed on Metal4 to
TopMetal1 (Metal4 and Metal5 before), so that a net with pins on both sides of a bank row crosses
it on TopMetal1 rather than round it (section Speed grade). In the base layout of release 4.1
(run release-9) the trunk is:

.. list-table::
   :header-rows: 1

   * - cell
     - place (um)
   * - ``u_core_clock_mux``
     - south-west corner, next to the pin
   * - sg13g2_buf_8
     - 57.6, 362.9 (west lane)
   * - sg13g2_buf_8
     - 920.2, 262.7 (channel centre)
   * - sg13g2_buf_8, driver of the first branch
     - 1,204.3, 725.8 (north of the upper bank row)

The flow writes the trunk to ``clock_trunk.txt`` in its reports.

The targets are a skew of 0.6 ns over every sink, macro clock pins (``A_CLK`` and
``A_BIST_CLK``) included, and an insertion delay of 3.0 ns, at every corner. Our own script
measures both on the routed database with extracted parasitics.

The ring tree is small and sits at the west edge with the ring node and the ring pins. Its
``clock_mux`` selects ``test_clk`` whenever ``test_mode`` is high. The TAP runs on
``test_clk`` alone.

Scan chains
~~~~~~~~~~~

At the floorplan each flop outside the TAP is replaced by its scan twin (sg13g2_dfrbp_1 by
sg13g2_sdfrbp_1, and so on for sg13g2_dfrbp_2, sg13g2_dfrbpq_1 and sg13g2_dfrbpq_2), with
its scan enable on ``scan_en``. The TAP's 48 flops stay as they are, because the TAP must
work while the chains shift. That leaves 7,625 scan flops in the netlist of release 4.1.

The chains are stitched after the main global placement, from the positions it gave the
flops. The scan ports are fixed from the floorplan on, so the ends of the chains do not
move after that.

- Each flop belongs to the tree that its clock pin traces back to, through buffers, clock
  gates and the clock muxes. A flop that reaches ``ring_clk`` is on the ring tree, one that
  reaches ``core_clk`` on the core tree, and the rest reach ``test_clk`` alone (the TAP reset
  synchronizer).
- The core tree's flops come first, then the ring tree's, then those on ``test_clk``. Each
  group is ordered along a Hilbert curve over 15 um bins of the die, so flops that are near
  in the order are near on the die and the order steps around the macros. A serpentine order
  crossed the bank field with hops of 1.7 mm.
- The order is cut into eight chains whose lengths differ by at most one flop (953 and 954 in
  both layouts of release 4.1, run release-9).
- A lockup latch (sg13g2_dllrq_1, open while the launching clock is low) is placed where a
  chain passes from one tree to the next. That happens at most twice in the whole order.
- A chain must not end on the first stage of a synchronizer, or its scan output would follow
  a flop that samples an asynchronous input. Nor may such a stage feed a lockup latch. Where
  either would happen, the nearest other flop of the chain, or of the tree's run, takes the
  last place.
- Each chain starts at its ``scan_in`` port, after the port's input buffer. The RTL does not
  read the scan inputs, so the flow gives them no buffer, and the stitch adds a sg13g2_buf_4
  that timing repair may not remove.
- The last flop of each chain drives ``scan_out`` through a sg13g2_buf_4 of its own, in place
  of the tie cell. Timing-driven placement removes plain port buffers, so timing repair may not
  remove this one either.

The flow writes the chain order to its reports for the pattern generator.

Spare cells
-----------

The layout carries clusters of spare cells, so that a defect found after tapeout can be mended
by a change of the metal and via layers alone. Every spare's name begins with ``spare_``, as
``spare_<cluster>_<cell>``, where the cluster is named by its grid column and row
(``spare_x5y3_nand0``). The name says where a cluster belongs in the grid, not where it lies,
because a cluster may have moved off its tile centre. Its place is in ``spare_cells.txt``.

Cluster
~~~~~~~

Each cell is chosen for a kind of change that the block is likely to need. The registers,
gates and muxes are where enables, valid flags, write strobes and state bits are decided.

.. list-table::
   :header-rows: 1

   * - cells
     - master
     - for
   * - ``reg0``, ``reg1``
     - sg13g2_sdfrbp_1
     - a missed pipeline stage or state bit, a held flag, the two stages of a new synchronizer.
       Q and Q_N give both polarities, and SCD and SCE put the register on a scan chain.
   * - ``nand0``, ``nand1``
     - sg13g2_nand2_1
     - a qualifier added to an enable, a valid or a write strobe
   * - ``nor0``, ``nor1``
     - sg13g2_nor2_1
     - a clear added to a condition, or two conditions joined
   * - ``inv0``, ``inv1``
     - sg13g2_inv_2
     - a polarity fixed, or a repeater as a pair
   * - ``mux``
     - sg13g2_mux2_1
     - a bypass, or a choice between an old and a new source
   * - ``xor``
     - sg13g2_xor2_1
     - a bit inverted under control, a compare or a parity
   * - ``buf``
     - sg13g2_buf_4
     - the repeater of an ECO leg longer than the pitch, or a new load kept off a critical net
   * - ``diode0``, ``diode1``
     - sg13g2_antennanp
     - an antenna diode for a long ECO net
   * - ``tielo0``, ``tielo1``, ``tielo2``, ``tiehi``
     - sg13g2_tielo, sg13g2_tiehi
     - the tied inputs

A cluster has 17 cells and 268.5 um2 in one row, 71.04 um long. Where a single row would lie
more than two rows farther from the tile centre than two rows would, the cluster is folded:
``reg0`` to ``buf`` lie in one row and ``reg1`` to ``mux`` in the row above, each at most
37.44 um long. The west lane (60 um) and the east mouth take one folded cluster each.

The registers are the scan twins, so that an ECO that adds a register can also put it on a
chain, as full scan requires. The kit's Liberty limits every output to a fanout of eight, tie
cells included. The 28 tied inputs are held by three tie-lows and a tie-high of seven loads
each, so every tie net keeps one free load for an ECO, such as the other input of a NAND used
as an inverter.

Every input is tied through a tie cell of its own cluster, and every output is left without a
net. The registers are reset and never clocked, so they hold a defined value from power-up
and toggle nothing. For the gates the rail with the least leakage in the slow Liberty was
taken, as far as the fanout limit allowed.

.. list-table::
   :header-rows: 1

   * - pins
     - rail
     - tie cell
     - reason
   * - registers: ``RESET_B``
     - low
     - ``tielo0``, ``tielo1``
     - reset asserted, so Q is 0 and Q_N is 1 from power-up, in simulation and in test alike
   * - registers: ``CLK``
     - low
     - ``tielo0``, ``tielo1``
     - a defined, quiet pin that gives no clock edge. An ECO that clocks the register changes
       the masks, so the tied level does not have to match the clock's.
   * - registers: ``D``, ``SCD``, ``SCE``
     - low
     - ``tielo0``, ``tielo1``
     - defined inputs, the functional path selected
   * - diodes: ``A``
     - low
     - ``tielo1``
     - a defined pin, 3.6 pW
   * - inverters: ``A``
     - low
     - ``tielo0``
     - 270 pW of leakage against 955 pW with A high
   * - NAND gates: ``A``, ``B``
     - low
     - ``tielo2``
     - 46 pW against 955 pW with both high
   * - mux: ``A0``, ``A1``, ``S``
     - low
     - ``tielo2``
     - 752 pW, the least of its eight states
   * - NOR gates: ``A``, ``B``
     - high
     - ``tiehi``
     - 251 pW, the least of its four states
   * - buffer: ``A``
     - high
     - ``tiehi``
     - 1,258 pW against 2,049 pW with A low
   * - XOR: ``A``, ``B``
     - high
     - ``tiehi``
     - 1,243 pW against 674 pW with both low. The three tie-lows hold seven pins each, and
       the 0.57 nW a cluster is not worth a fifth tie cell.

The leakage figures are those of sg13g2_stdcell_slow_1p08V_125C in the tied state. A register
leaks 3,028 pW with its reset held.

The clusters are placed right after the power grid, before any other cell, each cell on a free
site and fixed. Every cell but the registers is also dont_touch, so that neither buffer removal
nor repair changes them. The registers are left free, because the tree builder has been seen to
stop on a dont_touch register. No later step removes or resizes a register, and our reach
check counts every spare on the final layout by master. The registers are created after the scan
swap with SCD and SCE tied low, and the chain stitch leaves every ``spare_`` cell out. Our
floorplan check holds them to being scan flops on no chain whose clock pin a tie cell holds, and
our clock check does not count them as sinks.

A register that an ECO's used-spare list names is held like any other scan flop instead. It must
be on a chain of the layout and of the chain report, with its clock pin on a clock net and its
``RESET_B``, ``SCD`` and ``SCE`` off the tie nets. The clock check counts it as a sink, the scan
enable check times its ``SCE``, and the reset simulation does not watch it as a quiet spare. The
reach check takes only the unlisted cells as free and reports the used ones apart. Our checks
read the list named in the make variable ``SPARE_USED``, which is empty for a layout without an
ECO.

Pitch
~~~~~

The worst ECO takes a signal from a register through one spare gate to a register beside the
first. With one cluster at the centre of each square tile of pitch P, the register farthest from
a cluster sits at a tile corner, P/2 away in x and in y, so each of the two legs is P of wire.

The cost of the wire was measured on the layout rather than taken from the Liberty tables with
a fixed input transition. Our reach check keeps one register in place (``u_refinement.u_trellis.near[53]``)
and moves a spare NAND of its cluster to each distance in turn, its other input high and its
output on the register's own D, in one session at the slow corner with the platform's wire RC
(2.07 ohm and 0.173 fF a micron) and the constraints' late derate of 1.05. The cost is the
detour less the detour at 0 um, and it includes the slower clock to Q under the longer load.
Run spares2-1 gave:

.. list-table::
   :header-rows: 1

   * - distance (um)
     - clock to Q (ns)
     - NAND (ns)
     - wires (ns)
     - detour (ns)
     - cost (ns)
     - transition at D (ns)
     - setup (ns)
   * - 0
     - 0.639
     - 0.173
     - 0.001
     - 0.813
     - 0
     - 0.121
     - 0.357
   * - 100
     - 0.718
     - 0.389
     - 0.007
     - 1.114
     - 0.301
     - 0.300
     - 0.417
   * - 200
     - 0.797
     - 0.608
     - 0.018
     - 1.423
     - 0.610
     - 0.458
     - 0.470
   * - 300
     - 0.874
     - 0.792
     - 0.038
     - 1.704
     - 0.891
     - 0.621
     - 0.507
   * - 400
     - 0.950
     - 0.977
     - 0.066
     - 1.993
     - 1.180
     - 0.779
     - 0.535
   * - 1,400
     - 1.629
     - 2.738
     - 0.736
     - 5.103
     - 4.290
     - 2.572
     - 0.769
   * - 1,500
     - 1.675
     - 2.904
     - 0.838
     - 5.417
     - 4.604
     - 2.768
     - 0.792

Up to 400 um the cost is 3.09 ps a micron of leg (a least-squares fit, with no measurable
square term), between the 2.35 ps of the Liberty estimate used before and the 4.2 ps that the two
trials of the first round suggested. At the pitch of 200 um it is 0.61 ns, and an ECO that puts a spare NAND
into a path adds that and the gate's own 0.17 ns, 0.78 ns in all.

Two pitches were weighed:

- For an allowance of 0.5 ns the pitch would be 160 um. That needs 14 x 9 = 126 clusters,
  2,142 cells or 3.1% of the cell count, above the usual 1 to 2%.
- At 200 um, 77 clusters hold 1.9% of the cells. In sign-off's timing of the slow corner in the
  func mode at 8.51 ns, when the pitch was chosen, 7,654 of the 7,658 register D pins had more
  than 0.78 ns of setup slack (99.9%), and 7,256 more than 1.5 ns (94.8%).

We keep 200 um and allow an ECO 0.78 ns at the slow corner. The four register D pins that were
below that at 8.51 ns (``u_buffer.queue_q[*][3]``, 0.30 to 0.40 ns) could not take a spare gate
at a full pitch, and a fix there needed a cluster within about 40 um or time won elsewhere on
the path.

The pitch is frozen with the layout, and the 7.40 ns grade takes 1.11 ns from every path. Our
reach check (``make spare-reach``) compares each register D pin's slack with what a spare NAND
at the full pitch costs on the layout, its fitted wire cost at 200 um and the gate. On the
release 4.1 layouts (run release-9) it gave:

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - compact
   * - spare NAND at the full pitch
     - 0.647 ns
     - 0.643 ns
   * - register D pins with more slack than that
     - 7,403 of 7,661 (96.6%)
     - 7,351 of 7,661 (96.0%)
   * - with more than 0.5 ns
     - 7,405 (96.7%)
     - 7,392 (96.5%)
   * - with more than 1.5 ns
     - 6,843 (89.3%)
     - 6,587 (86.0%)

An ECO on one of the other 258 pins of base or 310 of compact must find its time on the path or a
nearer cluster, and every ECO is timed before it is taken (section ECO rules).

From the pitch on, the cluster's ``buf`` repeats the leg back to the far D. It adds a stage but
takes the load of that leg off the spare gate: the cost falls from 0.61 to 0.42 ns at 200 um,
from 0.89 to 0.55 ns at 300 um and from 1.18 to 0.69 ns at 400 um. The leg out stays on the
driving register's own output, because the cluster has one buffer and it sits at the cluster.

Three limits apply to a leg of one cycle:

- The transition at the far D. The Liberty allows 2.507 ns at a single-drive output. Without the
  buffer the NAND's output reaches 2.57 ns at 1,400 um, so the limit lies at about 1,370 um.
  With the buffer on the leg back, the driving register's own leg out reaches the limit at about
  1,800 um (2.14 ns at 1,500 um).
- The cycle. The detour at 1,400 um takes 5.10 ns with wire RC and derate, and its register
  needs 0.77 ns of setup at the slow transition, so the path still has 1.28 ns of slack in the
  7.40 ns cycle (2.39 ns at release 2.0's 8.51 ns). Within the transition limit the cycle never binds.
- The allowance of 0.78 ns, which sets the pitch.

The core (2,229.12 x 1,394.82 um) is cut into 11 columns of 202.6 um and 7 rows of 199.3 um. A
tile centre that falls on a macro or a keep-out moves to the nearest free run of sites within
half a pitch, or its cluster is dropped. All 77 centres found a place. The seven centres on the
lower bank row moved up into the SRAM channel, which thus has two rows of clusters, and x9y3 and
x10y3 lie in the output queues' channel. Clusters in the channels, against a macro pin edge and
in the west lane cost neither hold cells nor port slack. The layout of the first round (run
spares-1) had clusters in each of those places and release-1 had none, and their final DEF and
sign-off timing compare as follows:

.. list-table::
   :header-rows: 1

   * - figure
     - release-1
     - spares-1
   * - hold delay cells in the 20 um in front of the lower banks' pins
     - 176
     - 162
   * - hold delay cells in the 20 um in front of the upper banks' pins
     - 143
     - 113
   * - hold delay cells in the output queues' channel
     - 29
     - 29
   * - hold delay cells in the 20 um in front of the reference store's pins
     - 38
     - 36
   * - worst setup slack at ``m_axis_*``, slow corner
     - 2.167 ns
     - 2.176 ns
   * - router violations
     - 0
     - 0

They are therefore kept there. The flow writes the clusters' places to ``spare_cells.txt`` in its
reports.

The reach check gave the figures below on the layout of run spares2-1, timed at 8.51 ns, and on
the release 4.1 layouts, timed at 7.40 ns (run release-9). Distances are Manhattan, from a
register to the cluster's free NAND.

.. list-table::
   :header-rows: 1

   * - figure
     - spares2-1
     - base, release 4.1
     - compact, release 4.1
   * - 50%, 90% and 99% of the registers within this of a cluster
     - 95.9, 149.6, 183.7 um of 7,662
     - 94.8, 148.0, 181.7 um of 7,673
     - 94.0, 148.5, 182.2 um of 7,673
   * - farthest register
     - ``u_correlator.fifo_q[7][18]``, 198.5 um from cluster x0y2
     - ``u_refinement.u_trellis.candidate_second``, 195.1 um from cluster x7y4
     - ``u_correlator.pattern_rdata[23]``, 197.8 um from cluster x4y5
   * - second nearest cluster: 50%, 99% and all of the registers within; registers beyond 250 um
     - 166.7, 257.5, 406.7 um; 107
     - 166.4, 247.9, 404.3 um; 73
     - 169.4, 267.6, 383.7 um; 188
   * - third nearest cluster, the same
     - 228.4, 350.1, 507.2 um; 2,128
     - 227.5, 344.6, 504.8 um; 1,991
     - 232.6, 369.4, 477.1 um; 2,577
   * - trial from the farthest register through its own cluster: detour, transition at D, slack
     - 1.044, 0.381, 6.770 ns
     - 1.039, 0.388, 5.661 ns
     - 1.024, 0.372, 5.687 ns
   * - trial at 300 um through another cluster, the same
     - 1.494, 0.581, 6.266 ns
     - 1.272, 0.538, 5.377 ns
     - 1.346, 0.549, 5.310 ns

An ECO that needs more of one kind of cell than its nearest cluster holds, or that finds the
nearest cluster used, reaches the second cluster within 247.9 um in base and 267.6 um in compact
for 99% of the registers. Such a leg is shorter than 300 um, where the check's sweep costs 0.78
and 0.81 ns without the buffer and 0.48 and 0.54 ns with it (base and compact), so the second
cluster serves within the allowance once the buffer repeats the leg.

Share and leakage
~~~~~~~~~~~~~~~~~

In base the 77 clusters hold 1,309 cells and 20,677 um2, 2.07% of the 63,124 placed cells and
2.03% of the 1,018,288 um2 of cell area of release 4.1 (run release-9, fill and macros aside).
Compact's 60 clusters hold 1,020 cells and about 16,110 um2, 1.62% of its 63,038 placed cells and
1.59% of its 1,014,095 um2. In the tied states a cluster leaks 10.50 nW at the slow corner and
2.77 nW at the typical one (the Liberty of each, summed over its cells), so all spares leak
0.81 uW and 0.21 uW in base and 0.63 uW and 0.17 uW in compact. Nothing in a spare toggles, so
they add no switching power.

ECO rules
~~~~~~~~~

A metal-only ECO may connect a spare as follows.

- Gate inputs and outputs join signal nets of one clock domain. An input leaves its tie net
  only when it is used, and an unused output stays open.
- Every tie net keeps at most eight loads, all in its own cluster. Each has one free load. A
  gate used as an inverter takes its other input from its own signal rather than from a tie.
- A spare register's ``CLK`` joins a leaf net of its domain's tree that has a free slot (at
  most seven sinks), never a trunk net, a clock port or a clock mux. A leaf behind a clock gate
  serves a state bit of that gated unit. The two stages of a new synchronizer go on one leaf
  with two free slots, because the skew between two leaves can exceed the hold margin of a
  stage with no logic between. On the release 4.1 layouts our reach check (run release-9) finds
  such a leaf, gated or not, within 409.7 um of every cluster in base and 371.2 um in compact,
  and within 80.6 and 61.7 um of half of them. ``make spare-clock``, which tells ungated leaves
  from gated ones, was not run on release 4.1. On release 3.0's layout (run spare-clock-2, on
  release-6) it found an ungated leaf within 413.7 um of every cluster (half within 77.3 um).
  Release 2.0's layout had a leaf of either kind within 250.9 um of every cluster and 47.5 um of
  half of them (run cand-1), and release 1.1's within 214.3 and 35.9 um (run spares2-1). The
  clock check (``make check-clocks``) and sign-off's clocks and slack checks must be run
  again.
- A spare register's ``RESET_B`` joins the synchronized reset of its domain. It goes high
  through the cluster's tie-high where the design has no reset on that bit, as for the
  captured address, data and write enable of the ring crossing. The first stage of a new reset
  synchronizer takes the raw reset, as the existing ones do.
- A bit that the design clears synchronously (the ring reset seen in the core, the end or abort
  of an MBIST run) must also be cleared through its D, or it keeps a stale value.
- A single-bit level that crosses between domains needs two spare registers of the receiving
  domain as a synchronizer, and a ``[[crossing]]`` entry in the sign-off configuration. A bit of
  a held handshake bundle is captured under that handshake, a pulse crosses as a toggle, and a
  value of several bits never crosses bit by bit.
- A register added by an ECO is stitched into a chain in the chain's order, its SCD on the
  previous flop's Q and its SCE on the scan enable tree, and the chain order in the reports is
  written again. Every chain stays within 5% of the
  others, and none ends on a synchronizer's first stage.
- Nothing added by an ECO drives ``A_MEN``, ``A_BIST_MEN`` or a macro's write enable except
  through the ``test_mode`` hold-off, and no spare drives a port or a macro pin without the port
  budget or the macro's setup and hold being timed again.
- A net longer than the pitch gets the cluster's ``buf`` on its leg back. An antenna fault on an
  ECO net is mended by routing, or by moving a spare diode's pin from its tie net onto the
  net, which changes no base layer.
- A used spare keeps its name. The ECO lists it, with its new connections, in a used-spare list
  next to ``spare_cells.txt``. The next ECO picks spares only outside that list, and the floorplan
  and clock checks must then take a listed register as an ordinary scan flop and sink. A later
  ECO's ``[frozen]`` table names the spares under ``except`` as a placement exception only, so
  the connections of used spares are checked like any other.
- A register D pin with less slack than a spare NAND at the full pitch costs cannot take a spare
  gate at a full pitch. Section Pitch counts these pins in each layout, and the sign-off run's
  slack report of the slow corner names them. An ECO at such a pin must pay for its detour from
  the pin's slack: a cluster near enough that the fitted wire cost (0.50 ns at 200 um in base and
  0.53 ns in compact, run release-9) and the gate's delay fit, the cluster's ``buf`` on the leg
  back (0.34 and 0.41 ns at 200 um), or the change made in the cone's own gates by rewiring
  alone. Where none fits, the fix needs a base-layer change in that layout, and the other layout
  is judged for it apart, since the two share no cell places.

Sign-off's logic checks (lock, design, structure, equiv and rtl) took the spares without an entry
in the configuration, because no spare drives anything (run spares2-logic-1). Its slack,
electrical and constrained checks passed in every mode (run spares2-timing-1), so the tied
registers leave no pin unconstrained and need no exception.

Compact outline
---------------

From release 4.0 the synthesized netlist is laid out twice. The ``base`` variant keeps the
frozen outline, and the ``compact`` variant is for a chip whose floorplan gives the block a slot
of at most 80% of the frozen die. Both are held to the same locked limits at 7.40 ns. The
compact layout keeps every floorplan rule above: the sample input and the ring on the west edge,
the output on the east edge, ``core_clk`` at the south-west corner, Metal1 to TopMetal1 owned by
the block with TopMetal2 left to the chip, and each rail fed at five TopMetal1 pins on the north
edge. The floorplan script takes the variant and derives its outline and macro origins, and the
flow finds macros, straps, pins and spares by query, so no flow script differs between the two.

Outline
~~~~~~~

The core follows from the formula of the frozen outline, with the same macro area and the cell
area of the freeze (859,801 um2)::

    core area = (786,225 + 859,801) / u

We take u as the lowest starting utilization on a 0.5% step whose die, with the same margins of
9.60 um a side and 11.34 um at top and bottom, holds at most 2,549,000 um2 (80% of
3,186,993.6 um2). At 66.0% the die is 2,016.96 x 1,270.08 um, or 2,561,702 um2, too large. At
66.5% it is:

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - compact
   * - die width x height
     - 2,248.32 x 1,417.50 um
     - 2,009.28 x 1,266.30 um
   * - die_area_um2
     - 3,186,993.6
     - 2,544,351.3 (79.8% of base)
   * - core
     - 2,229.12 x 1,394.82 um (1.598:1)
     - 1,990.08 x 1,243.62 um (1.600:1), from (9.60, 11.34)
   * - starting utilization
     - 52.9%, 56.5% after the scan swap
     - 66.5%, 71.0% after the scan swap

The die is 1.587:1, within 0.05 of 1.6. The compact outline is frozen like the base one, and
the floorplan check holds each variant to its own.

Bank rows and channel
~~~~~~~~~~~~~~~~~~~~~

The width floor of the bank row (1,851.04 um) is under the compact core's 1,990.08 um, so the
two bank rows keep their origins: the 70.08 um west lane, the 421.44 um bank pitch and the
120.06 um channel. Only the east mouth narrows, from 478.08 to 239.04 um. Places in this section
are die coordinates, as the floorplan script writes them; the Macros table above counts from the
core's corner, 9.60 um and 11.34 um less. The buses from the banks
to the correlator and the refinement leave the channel at its two ends and over the bank rows on
TopMetal1, as in base.

Reference store and output queues
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reference store stays in the north-west corner, at (9.60, 1,134.00). The output queue pair
stays at the east edge, facing across 41.42 um, with the output pins between. At 416.64 um it
no longer fits east of the bank row, and stands 177.6 um over bank 3. With the 20 um gap of
base above the field, the corridor between bank 3 and the lower queue overflowed in global
routing (run compact-1, 135% of capacity in its tightest cell), so the pair is lifted to 60 um
above the field: the lower queue at (1,583.04, 574.56), mirrored, and the upper at
(1,583.04, 734.76).

Density by region
~~~~~~~~~~~~~~~~~

The placer's target density is 0.70 in compact (0.60 in base), since 71% of the core is taken
after the scan swap. A lower target of 0.65 spread the lane band's logic into the corridors and
raised the global-route overflow from 1,438 to 2,517 tracks (run compact-2b).

- The west lane beside the north bank row (9.60 to 69.68 um, from 322.74 um to 10 um over the
  field) is blocked for placement. Without it the correlator's delay line and the sample bus
  filled the lane, and global routing overflowed there (run compact-1).
- The TAP is fenced in the lane beside the south bank row (9.60 to 69.68 um, 11.34 to
  322.74 um), near its pins. Placed by connection, it went 1.4 mm east with the MBIST, and the
  reset from ``tap_trst_n`` to ``tdo_q`` ran there and back and missed its recovery budget in
  shift by 0.50 ns (run compact-2).
- The rest of the field takes the target density. The figures by region below were measured on
  release 3.0's base layout (run release-6) and release 4.0's compact layout (run compact-8).
  They were not measured on the release 4.1 layouts.

  .. list-table::
     :header-rows: 1

     * - region
       - base, release 3.0
       - compact, release 4.0
     * - logic field north of the bank rows, queues and reference store aside
       - 42%
       - 59%
     * - lane band, east of the reference store and north of the queue pair
       - 41%
       - 57%
     * - SRAM channel
       - 38%
       - 44%
     * - east mouth, under the queue pair in compact
       - 28%
       - 52%
     * - corridor between bank 3 and the queue pair
       - none
       - 61%
     * - west lane
       - 2%
       - TAP fence 23%, blocked part 0%

  Each figure is the cells' Liberty area, fill aside, over the region less macros and keep-outs,
  on the final DEF.

Pins
~~~~

The pins keep their order and pitch, and their ranges follow the outline:

.. list-table::
   :header-rows: 1

   * - edge
     - base
     - compact
   * - west, sample input from / ring centre
     - 544.08 / 899.64 um
     - 544.08 / 824.04 um
   * - east, output pins between the queues
     - 655.54 to 696.96 um
     - 693.34 to 734.76 um
   * - south, clock, reset, TAP and scan
     - from 9.60 um, core_clk first
     - the same

The feed pins stand on the straps of each rail nearest 1/10, 3/10, 1/2, 7/10 and 9/10 of the
core width, each within 17 um of its point, at y = 1,261.3 um (the pins' centres):

.. list-table::
   :header-rows: 1

   * - rail
     - x of the five feed pins (um)
   * - VDD
     - 191.98, 589.90, 987.82, 1,385.74, 1,783.66
   * - VSS
     - 225.14, 623.06, 1,020.98, 1,418.90, 1,816.82

Power grid
~~~~~~~~~~

The grid keeps its layers and rules. The TopMetal1 pitch is the core width over 30, 66.32 um,
with the Metal4 straps at half that. Each rail still has 30 TopMetal1 straps and five feeds, so
each feed carries the same fifth of the rail current as in base, and each strap carries the same
share over a shorter height.

The two rails' feed straps stand half a pitch apart, 33.16 um. At 30 um wide they would be
3.16 um apart, and the grid generator then left out every VDD feed strap without a warning
(run compact-3, where the VDD feeds stood on 8 um straps and the Via1 to Via4 stacks under them
read up to 150.8% of the EM limit). The feed straps are therefore as wide as keeps the 7.16 um
between them that base has, 26 um in compact (30 um in base, where the formula gives 30).

The same current comes from 80% of the area, and the worst items near a feed follow how the
feed current spreads rather than the cut count. The Metal5 straps carry the feed current sideways
along the north edge, and the top Metal1 rails beside them take a share of it through the Via1 to
Via3 stacks next to each feed strap. With three 11 um Metal5 straps a rail, as in base, those
stacks read 107% of our EM limit under the fourth VDD feed (run compact-4). 6 um Metal4 straps
(123.6%, compact-5) and side straps at four Metal4 straps a feed (141.8% and 150.4%,
compact-5b and 5c) gave that path more conductance and made it worse. Six 11 um Metal5 straps a
rail below the top strap carry the current sideways above the rails, and the worst item falls to
77.8% (compact-5a). The compact grid therefore differs from base's in two figures only:

.. list-table::
   :header-rows: 1

   * - item
     - base
     - compact
   * - TopMetal1 pitch, Metal4 pitch
     - 74.32 um, 37.16 um
     - 66.32 um, 33.16 um
   * - feed straps
     - 30 um
     - 26 um
   * - 11 um Metal5 straps a rail below the top strap
     - 3
     - 6
   * - Metal4 straps, side straps, Metal5 straps, Metal1 rails
     - 4 um, 6 um, 4 um, 0.44 um
     - the same

Clock trunk
~~~~~~~~~~~

The channel centre is where it is in base, (920.16, 262.71), because the bank rows did not move.
The core trunk runs from the mux at the south-west corner along the channel to that point, and
north across the upper bank row to the root in the lane band, with the same double-width rule on
Metal4 to TopMetal1.

In the layout of release 4.1 (run release-9) the trunk's first buffer stands at (155.0, 306.2),
the turn buffer at the channel centre and the driver of the first branch at (990.7, 1,005.5).
In the same run our clock check gave these arrivals at the rising edge in both layouts, with
7,522 ``core_clk`` sinks in each, the 11 macros included:

.. list-table::
   :header-rows: 1

   * - clock, corner
     - base
     - compact
   * - ``core_clk``, slow
     - 2.084 to 2.495 ns, skew 0.411 ns
     - 2.067 to 2.507 ns, skew 0.439 ns
   * - ``core_clk``, fast
     - 0.860 to 1.008 ns, skew 0.148 ns
     - 0.886 to 1.076 ns, skew 0.190 ns
   * - ``ring_clk``, slow
     - 0.747 to 0.764 ns
     - 1.131 to 1.215 ns
   * - ``ring_clk``, fast
     - 0.307 to 0.314 ns
     - 0.487 to 0.530 ns

``ring_clk`` reaches its registers 0.38 to 0.45 ns later in compact than in base at the slow
corner. The cause has not been traced.

Spare cells and scan chains
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clusters keep the 200 um pitch. On the compact core the grid is 10 x 6 tiles of 199.0 x
207.3 um, so 60 clusters of 17 cells (1,020 cells). A register in a tile's corner can lie over
203 um from every cluster. The repair stage moves a register beyond 195 um toward its nearest
cluster in base, and legalization keeps it within 200 um. In the denser compact field
legalization moved such registers by up to 17 um (211.8 um, run signoff-14), so compact moves
every register beyond 185 um, then those still beyond 198 um to 175 and to 165 um, each step
legalized. In the release 4.1 layouts (run release-9) the repair stage moved 4 registers in base
and 77, 4 and 0 in compact, and every register ends within 200 um of a cluster with a free NAND
(section Pitch gives the farthest of each layout).

The eight chains are stitched by placement as in base, with the same lengths and two lockup
latches.

Sizes
-----

The table gives the cells of each unit instance in the trial synthesis at the slow corner,
with the synthesis script as committed and ``LANES`` = 16, next to the plan's estimate. The
registers and macros are among the cells. A later synthesis run replaces the counts, which
the synthesis writes per unit instance in the same form.

.. list-table::
   :header-rows: 1

   * - unit instance (module)
     - estimate
     - cells
     - registers
     - macros
   * - ``u_input`` (``input_stage``)
     - 600
     - 491
     - 125
     -
   * - ``u_buffer`` (``sample_buffer``)
     - 1,800
     - 3,173
     - 858
     - 8
   * - ``u_correlator`` (``correlator``)
     - 13,500
     - 18,882
     - 2,277
     - 1
   * - ``u_search`` (``ml_search``)
     - 4,800
     - 12,456
     - 1,407
     -
   * - ``u_control`` (``burst_control``)
     -
     - 718
     - 188
     -
   * - ``u_refinement`` (``refinement`` with ``interpolator``, ``trellis`` and
       ``timing_detector``)
     - 8,700
     - 21,201
     - 1,560
     -
   * - ``u_output`` (``output_queue``)
     - 700
     - 1,197
     - 287
     - 2
   * - ``u_ring`` (``ring_node``)
     - 1,500 with ``u_registers``
     - 436
     - 110
     -
   * - ``u_registers`` (``register_file``)
     -
     - 453
     - 108
     -
   * - ``u_mbist`` (``mbist``)
     - 1,500
     - 588
     - 100
     -
   * - ``u_tap`` (``tap``)
     - 300
     - 237
     - 48
     -
   * - clock muxes and synchronizers at the top (``clock_mux``, ``reset_sync``,
       ``sync_cell``)
     - 100
     - 11
     - 8
     -
   * - top-level logic
     -
     - 409
     -
     -
   * - total
     - 33,500
     - 60,252
     - 7,076
     - 11

The estimate's 100 cells of wrappers also covered the SRAM wrappers and clock gates, which
the trial counts inside their units.

The count is 1.8 times the estimate and about twice the 31,000 cells that the plan aimed at.
Most of the difference lies in three units:

- The trellis has about 14,700 cells against 4,700. It has 16-bit path metrics and 32
  branch adders as the Trellis section defines them, and a register exchange of 512 flops.
- The search has 12,456 against 4,800, for the per-lane magnitudes, a compare tree over
  20-bit magnitudes and the noise sum.
- The correlator has 18,882 against 13,500.

The same script gives 64,015 cells for the whole design at 20 lanes and 70,768 at 24.
``LANES`` stays at 16, the value among 16, 20 and 24 whose count is nearest 31,000. The
locked ceiling on the synthesized size is 62,000 cells. The trial is 1,748 cells (2.8%)
under it, and both larger lane counts are over it. The outline grows with the cell area
accordingly, to the 2,219.04 x 1,387.26 um core of the floorplan table.

The candidates start at 16 because fewer lanes cannot keep up with back-to-back full captures.
At the peak rate of one sample every four cycles a capture of 4,096 samples lands every
16,384 cycles, and each capture needs one search on the one correlator, which takes
128 x 4 x ceil(512 / LANES) cycles. That fits in 16,384 cycles only while ceil(512 / LANES)
is 32 or less, so at 16 lanes or more.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - groups
     - search (cycles)
     - share of the peak input rate that the search keeps up with
   * - 8
     - 64
     - 32,768
     - 50%
   * - 12
     - 43
     - 22,016
     - 74%
   * - 16
     - 32
     - 16,384
     - 100%

A half of the buffer takes a new capture only once the capture before it in that half has been
searched and refined, so at 8 or 12 lanes the input stalls at the first sample of a capture.
Back-to-back full captures then take 16.0 cycles per symbol at 8 lanes and 10.75 at 12, instead
of 8.0. The sustained run on copies of the RTL at those counts shows it (run lanes-12-8). At 12
lanes the longest interval between headers is 22,016 cycles against the goal of 16,384, and the
first header leaves 22,083 cycles after sample 639 against the bound of 16,455. The first
sample of the fourth and fifth captures already waits 1,137 and 5,893 cycles for its half, and
the input averages 8.687 cycles per symbol over the run. At 8 lanes the first header takes
32,831 cycles and the run does not end within its watchdog.
