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
boundary k is d after step k - 9, and 0 for k < 10. So the loop's latency is fixed in
symbols, whatever the input rate. The final d is the offset of boundary K.

With a 0.1 sample timing error and a symbol of +-3, e is about 70 at the reset amplitude
of the observations, so KP = 1 moves the offset by about 5% of the error each symbol. The
loop delay of nine symbols keeps that gain stable.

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

Floorplan
---------

The outline is a landscape rectangle of 1.6:1 with its long edge north. Its core area is set
by a starting utilization of 53%::

    core area = (macro area + cell area) / 0.53

The eight RM_IHPSG13_1P_512x32_c2_bm_bist macros measure 416.64 x 191.34 um and the three
RM_IHPSG13_1P_256x32_c2_bm_bist macros 416.64 x 118.78 um (their datasheets), so the macro
area is 786,225 um2. The cell area is that of the trial synthesis, and the outline is
recomputed from it and frozen at RTL freeze. Until then the outline is an estimate. The
width and height are rounded to the 0.48 um site and the 3.78 um row.

.. list-table::
   :header-rows: 1

   * - cell area (um2)
     - core area (um2)
     - width (um)
     - height (um)
     - east mouth (um)
   * - 500,000
     - 2,426,840
     - 1,970.40
     - 1,232.28
     - 219.36
   * - 600,000
     - 2,615,518
     - 2,045.76
     - 1,277.64
     - 294.72
   * - 770,000
     - 2,936,273
     - 2,167.68
     - 1,353.24
     - 416.64

The width must also hold the bank row. From west to east it contains:

- the west lane for the search bus, 60 um, and the 10 um halo of banks 0 and 4
  (70.08 um on the site grid),
- four banks of 416.64 um with gaps of 4.8 um (1,680.96 um),
- the east mouth for the refinement read bus, at least 100 um with the halo inside it.

That is a width floor of 1,851.04 um. It sets the width only below about 349,000 um2 of
cells, well under the expected cell area. In that case the width stays at the floor and the
height follows from the core area, so the aspect rises a little above 1.6.

Macros
~~~~~~

The sample buffer forms a field on the south edge. The two bank rows face each other across
a channel, and the other macros sit next to the units that use them.

.. list-table::
   :header-rows: 1

   * - macro
     - place
     - orientation
   * - banks 0 to 3 (half A)
     - upper field row, bank 0 at the west end, on a 421.44 um pitch
     - R0, pins south into the channel
   * - banks 4 to 7 (half B)
     - lower field row on the south edge, bank 4 under bank 0
     - MX, pins north into the channel
   * - reference store
     - north-west corner, with lane 0 of the correlator to its east
     - R0, pins south
   * - output queue 0
     - 20 um from the east edge and 20 um above the field
     - MX, pins north
   * - output queue 1
     - 40 um above output queue 0
     - R0, pins south

Only banks 0 and 4 are searched, so the search bus leaves the channel at its west end and
runs up the west lane to lane 0. The input writes the field from the west, and the
refinement reads it from the east mouth. The lanes fill the north band east of the reference
store, in delay-line order, under the supply taps, because they draw the peak current.

Every macro has a 10 um halo on each side that does not face a channel. Banks in a row are
4.8 um apart, inside each other's halo, so no cells are placed between them.

The channel is 118.62 um on the row grid. It holds every register that touches a bank pin
and the hold delay cells there. One column of the field (two facing banks) needs about 152
registers (address 9, data 32, DOUT capture 32 and three enables per bank), about 82 hold
delay cells and about 200 cells of bank port and read mux, roughly 14,000 um2. At 50% local
density that is about 70 um of height. The input write bus, the refinement read bus and the
MBIST ports run along the channel, about 120 wires, which take about 25 um of Metal3 and 25
um of Metal5 at the 0.42 um track pitch on top of the local wiring. Metal1 to Metal4 are
blocked over both rows, so each pin connection reaches the channel from the macro edge. The
40 um channel of the output queue pair holds the registers of two smaller macros.

In height, the field reaches 501.30 um, and the queue pair above it reaches 799.18 um. At
the smallest outline this leaves 433 um above the pair for the lane band.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - west
     - sample input at the foot of the middle band next to the field, then the ring ports
       above it
   * - east
     - output, centred on the channel of the queue pair
   * - south, west end
     - ``core_clk`` at the south-west corner, then ``core_rst_n``, ``test_clk``,
       ``test_mode``, ``scan_en``, the TAP ports, ``scan_in`` and ``scan_out``, all within
       the west lane
   * - north
     - VDD and VSS, five TopMetal1 pins each

Signal pins are on Metal3 on the west and east edges and on Metal2 on the south edge.

Power grid
----------

The block owns Metal1 to TopMetal1. TopMetal2 carries the chip's rails, and nothing is drawn
on it. The grid has three layers:

- Metal1 follow-pin rails, 0.44 um wide, along every row.
- Metal5 horizontal straps, 4 um wide on a 42 um pitch over the cells, and 2 um wide on a
  15 um pitch over the macros, where they connect the macros' Metal4 supply pins.
- TopMetal1 vertical straps, 8 um wide, VDD and VSS alternating in 15 pairs across the
  width, over the full height.

The Metal1 rails reach the TopMetal1 straps through via stacks where they cross them, and
the Metal5 straps connect to TopMetal1 at every crossing. There is no feed bar, so no strap
crosses the other rail on its own layer. The straps of each rail nearest 1/10, 3/10, 1/2,
7/10 and 9/10 of the width carry a TopMetal1 pin at the north edge, under the chip's
TopMetal2 rails. These ten pins are the feed points of the IR run.

IR drop
~~~~~~~

The requirement allows a static drop of 2% per rail at 1.25 times workload power and gives
it as 21.6 mV, which is 2% of the 1.08 V slow supply. Drop scales with current, so at
workload power the limit is 21.6 / 1.25 = 17.28 mV. The sign-off IR run works at workload
power at the typical corner and states its limit as a fraction of that corner's 1.2 V
supply, so the limit there is 17.28 / 1200 = 1.44%. ``bsync`` is one flat level, so the
whole budget is its own.

The workload power is measured in the sustained run. Until then we size the grid for an
estimate of 40 mW at the typical corner.

.. list-table::
   :header-rows: 1

   * - part
     - basis
     - power (mW)
   * - registers and clock tree
     - about 6,000 registers at about 25 fJ a cycle on the clock pin (sg13g2_sdfrbpq_1 in
       sg13g2_stdcell_typ_1p20V_25C), and the tree
     - 25
   * - datapath logic
     - about 25,000 cells, 15% toggling a cycle
     - 8
   * - macros
     - in the overlap window, 1.0 bank reads a cycle at 36 pJ, 0.125 bank writes at 42 pJ
       and 0.25 reference reads at 26 pJ (the typical Liberty of each macro)
     - 6
   * - total
     -
     - about 40

At 40 mW a rail carries 33.3 mA, or 41.7 mA at 1.25 times workload power. For a rough check
of the straps, a TopMetal1 mesh loaded evenly and fed along the whole north edge drops I Rs
H / (2 W), with Rs = 0.021 ohm per square divided by the part of the width that one rail's
straps cover. Fifteen straps of 8 um cover 6.1% of a 1,970 um width, which gives 3.6 mV at
40 mW. The spread from five taps through Metal5 and the drop in the via stacks come on top,
and the IR run measures the whole.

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
     - 0.2 mA on a 0.2 um wire
   * - Via4
     - 0.4 mA/um2
     - 0.2 mA/um2
     - 7.2 uA a 0.19 um cut
   * - Metal5
     - 2 mA/um
     - 1 mA/um
     - 4 mA on a 4 um strap
   * - TopVia1
     - 1.4 mA/um2
     - 0.7 mA/um2
     - 0.123 mA a 0.42 um cut
   * - TopMetal1
     - 15 mA/um
     - 7.5 mA/um
     - 60 mA on an 8 um strap

Each tap is sized for a fifth of its rail's current at 1.25 times workload power, 8.3 mA at
the estimate.

- The TopMetal1 strap under a pin carries 60 mA at our limit, so the tap current does not
  size it.
- Where a tap strap crosses a 4 um Metal5 strap, the TopVia1 array is 9 by 5 cuts at the
  0.84 um pitch of the via rule. Its 45 cuts carry 5.6 mA at our limit, so at least two
  crossings must share the tap current. The crossings follow every 42 um down the strap,
  and the first one below the pin takes the largest share.
- A 4 um Metal5 strap carries 4 mA each way from a crossing.

Each milliwatt of workload power adds 0.21 mA to a tap at 1.25 times. One crossing alone
holds a fifth up to about 27 mW and two crossings up to about 53 mW. If the measured power
passes 50 mW, or the electromigration script finds the first crossings over the limit, the
Metal5 straps near the taps are widened. Under an 8 um strap a Metal1 rail has about 16 cuts
a level in its via stack. They carry 115 uA at our limit, several times the mean stack
current of about 15 uA at 1.25 times the estimate.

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
     - 8.51
     - 3.4
     - 4.86
     - 4.63
   * - output
     - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser`` out,
       ``m_axis_tready`` in
     - 8.51
     - 4.3
     - 3.96
     - 3.77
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
tree well inside 3.77 ns. ``tap_tdo`` has half a period because the TAP drives it on the
falling edge of ``test_clk``.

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
0.25 ns uncertainty, a bank read leaves 8.26 - 1.05 x 6.45 = 1.49 ns of the period, and the
setup of the capture register (sg13g2_sdfrbpq_1 in sg13g2_stdcell_slow_1p08V_125C, about
0.31 ns) leaves about 1.2 ns. ``A_DOUT`` may drive at most 64 fF, about 350 um of Metal3. A
read mux over eight banks costs about 0.85 ns at the slow corner (sg13g2_mux4_1 then
sg13g2_mux2_1), and the refinement reads at the east mouth, about 1,700 um from bank 0.
Together they do not fit in 1.2 ns, so ``A_DOUT`` is captured by a register at the macro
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
``test_clk`` in shift is placed next to the pin, at the root of the core tree, and the
``clock_gate`` cells follow it. The trunk runs on double-width, double-spaced upper metal,
north up the west lane to the channel, east along the middle of the channel on Metal5 to the
centre of the field, and then north across the upper bank row to the lane band. Metal1 to
Metal4 are blocked over the bank row, so that leg runs on TopMetal1 between two grid straps.
The tree builder works below the two ends of the trunk. The channel end serves the macro
clock pins and the registers at them, and the lane end serves the correlator and the rest of
the core.

The targets are a skew of 0.6 ns over every sink, macro clock pins (``A_CLK`` and
``A_BIST_CLK``) included, and an insertion delay of 3.0 ns, at every corner. Our own script
measures both on the routed database. The macro pins and their registers hang off the same
branch, because the hold figures above assume that their clocks arrive together.

The ring tree is small and sits at the west edge with the ring node. Its ``clock_mux``
selects ``test_clk`` whenever ``test_mode`` is high. The TAP runs on ``test_clk`` alone.

Sizes
-----

The cell counts below are estimates at 16 lanes. The trial synthesis replaces them.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - ``input_stage``
     - 600
   * - ``sample_buffer``
     - 1,800
   * - ``correlator``
     - 13,500
   * - ``ml_search``
     - 4,800
   * - ``interpolator``
     - 3,000
   * - ``trellis``
     - 4,700
   * - ``timing_detector``
     - 1,000
   * - ``output_queue``
     - 700
   * - ``ring_node``, ``register_file``
     - 1,500
   * - ``mbist``
     - 1,500
   * - ``tap``
     - 300
   * - wrappers
     - 100
   * - total
     - 33,500

The correlator and the search scale with ``LANES``. At 20 and 24 lanes they grow by about a
quarter and a half, to about 38,100 and 42,700 cells in all. ``LANES`` is set after the
trial synthesis to the value among 16, 20 and 24 whose count is nearest 31,000 cells. The
estimate points to 16 and is 8% above the target. For 31,000 cells the outline table above
spans an average of 16 to 25 um2 a cell.
