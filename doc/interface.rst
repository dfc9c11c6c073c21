Aberfeldy-PFIT interface specification
======================================

Aberfeldy-PFIT fits pulses in records of 1,024 samples taken from the 64
multiplexed pixels of the spectrometer readout. Each record is searched for
pulse onsets, the pulse template is fitted at every onset by least squares,
the fitted pulses are subtracted, and the residual is searched again for
pulses hidden by pile-up. Each fitted pulse leaves the block as one 64-bit
event word. The block also carries the chip's 96-bit raw-trace bus and one
segment of the chip's configuration ring.

This document gives what is seen at the ports and, where requests can meet on
one address or resource, the outcome. Everything that the testbench and the
reference model check is stated here once.

Ports
-----

All ports are active high unless the name ends in ``_n``. Every output comes
straight from a register, and every input is registered before it is used.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     -
     - core clock, 80 MHz (12.5 ns)
   * - ``rst_n``
     - in
     - async
     - core reset, asserted asynchronously, released through a synchronizer
   * - ``ring_clk``
     - in
     -
     - ring clock, 20 MHz (50 ns), asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - async
     - ring reset, asserted asynchronously, released through a synchronizer
   * - ``s_axis_tdata[31:0]``
     - in
     - clk
     - two samples, sample 2b in bits 15:0 and sample 2b+1 in bits 31:16 of beat b
   * - ``s_axis_tvalid``
     - in
     - clk
     - beat valid
   * - ``s_axis_tready``
     - out
     - clk
     - beat accepted when ``tvalid`` and ``tready`` are both high at a rising edge
   * - ``s_axis_tlast``
     - in
     - clk
     - last beat of a record
   * - ``s_axis_tuser[7:0]``
     - in
     - clk
     - record kind and pixel or phase, read at the first beat of a record
   * - ``evt_data[63:0]``
     - out
     - clk
     - event word
   * - ``evt_valid``
     - out
     - clk
     - event word valid
   * - ``evt_ready``
     - in
     - clk
     - event word taken when ``evt_valid`` and ``evt_ready`` are both high
   * - ``trace_in_data[95:0]``
     - in
     - clk
     - raw-trace bus from the front end (west edge)
   * - ``trace_in_valid``
     - in
     - clk
     - raw-trace valid (west edge)
   * - ``trace_out_data[95:0]``
     - out
     - clk
     - raw-trace bus to trace capture (east edge)
   * - ``trace_out_valid``
     - out
     - clk
     - raw-trace valid (east edge)
   * - ``ring_din[7:0]``
     - in
     - ring_clk
     - ring data from the previous segment
   * - ``ring_shift``
     - in
     - ring_clk
     - shift the segment by one byte
   * - ``ring_update``
     - in
     - ring_clk
     - copy the segment into the core
   * - ``ring_dout[7:0]``
     - out
     - ring_clk
     - ring data to the next segment
   * - ``scan_en``
     - in
     - static
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - static
     - test mode, 0 in functional mode
   * - ``scan_in[7:0]``
     - in
     - clk, ring_clk
     - scan chain inputs, chain 7 on ``ring_clk``
   * - ``scan_out[7:0]``
     - out
     - clk, ring_clk
     - scan chain outputs, tied low in the RTL

Number formats
--------------

Samples and template values are 16-bit two's complement integers. In the
rules below, ``x >>> k`` is an arithmetic shift right (rounding toward minus
infinity), ``satN(v)`` clamps ``v`` to the range of an N-bit signed integer,
and ``trunc(a / b)`` rounds toward zero.

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - sample, template value, residual
     - 16-bit signed integer
   * - filtered sample ``d``
     - 17-bit signed integer
   * - scaled sum (correlation, cross term)
     - 32-bit signed integer, ``sat32(exact_sum >>> 9)``
   * - decomposition ``D``, ``W``, forward term ``z``
     - 32-bit signed integer, same unit as the scaled sums
   * - decomposition ``L``
     - 32-bit signed, 24 fraction bits
   * - amplitude ``a``
     - 32-bit signed, 16 fraction bits (1.0 is the template as loaded)
   * - subtract amplitude ``a16``
     - ``sat16(a >>> 4)``, 16-bit signed, 12 fraction bits
   * - residual energy ``E``
     - 41-bit unsigned integer, the exact sum of squares

Record stream
-------------

A record is 512 beats. The kind is taken from ``s_axis_tuser`` of its first
beat; the ``tuser`` of later beats is ignored.

.. list-table::
   :header-rows: 1

   * - ``tuser[7:6]``
     - kind
     - ``tuser[5:0]``
   * - 00
     - pulse record
     - pixel number, 0 to 63
   * - 01
     - template record
     - bits 1:0 give the phase, bits 5:2 are ignored
   * - 10
     - single-pass pulse record
     - pixel number, 0 to 63
   * - 11
     - unknown
     - ignored

A single-pass pulse record is a pulse record in every respect but one: its
fit ends after the first iteration, with no re-detect (see Iterations). The
front end marks a record so where pile-up is not to be searched, which
bounds the fit time at high rates. Releases up to 1.3 take kind 10 as
unknown. Release 1.4 adds it by a change in metal alone, and from release
1.5 on it is part of the RTL.

A record is well formed when ``tlast`` is high on beat 511 and on no earlier
beat. Every record, well formed or not, ends at the first beat with ``tlast``
high, and the next beat starts the next record.

- A short record (``tlast`` before beat 511) is discarded whole.
- A long record (no ``tlast`` on beat 511) is discarded whole, with every beat
  up to and including the one with ``tlast``.
- A record of unknown kind is accepted and discarded whole.
- A pulse record of either kind is discarded whole if any template phase is
  void (see Templates).

A discarded record gives no event. A template record that is discarded voids
its phase.

Ingest
~~~~~~

The record store holds two records. Ingest fills one buffer while the fitter
works on the other, so a pulse record can be accepted while the previous one
is fitted. A pulse record of either kind needs a buffer. When both buffers
hold records that are not yet fitted, or when the fitter holds one and ingest
has filled the other, ``s_axis_tready`` stays low at the first beat of a pulse
record until the fitter releases a buffer. The fitter releases a buffer when
it has written the record's last event into the event queue. A short or long
pulse record frees its buffer when it ends. A record of unknown kind needs no
buffer, and is taken at once and discarded even while both buffers are held.

Each buffer holds, beside the record's samples, its pixel and the settings
taken with its first beat, and one bit that marks a single-pass record.
Records of kinds 00 and 10 therefore follow each other in any order, back to
back, and one can be accepted while the other is fitted. Each is fitted by
its own kind, and the ready rules are the same for both.

``s_axis_tready`` is low while the first beat of a record is examined. It
rises in the cycle after ``tvalid`` is seen high at a record boundary, or,
for a record that waits for a buffer or for the fitter, in the cycle after
the wait ends. A record start therefore costs one cycle. A pulse record that
needs the buffer of a short or long pulse record right before it, and a
template record right behind one, start one cycle later. Within a record
``tready`` stays high until the beat with ``tlast`` is taken, so a record can
be taken in 513 cycles.

Templates
~~~~~~~~~

The template bank holds one template of 1,024 values for each of the four
phases. Value ``k`` of phase ``p`` is ``T_p[k]``. A template record of phase
``p`` loads ``T_p[2b]`` and ``T_p[2b+1]`` from beat ``b``.

A template record is held at its first beat, with ``s_axis_tready`` low,
until every pulse record accepted before it has sent its last event to the
queue (or been discarded). It is then loaded while the fitter is idle, and
pulse records after it are fitted with the new template. A template takes
effect from the next record in stream order.

Each phase is void after a core reset, and is valid once a well-formed
template record of that phase has been loaded. A template record voids its
phase at its first beat, so a short or long template record leaves the phase
void. Pulse records are discarded while any of the four phases is void.
Every core reset voids all four phases because an asynchronous reset can
corrupt a macro write in progress, so the host must load all four phases
after every core reset before it sends pulse records.

Processing of a pulse record
----------------------------

The record's samples are ``x[n]``, ``n = 0 .. 1023``. The fitter takes the
pixel's threshold ``thr`` and the settings ``holdoff``, ``lead`` and
``window`` from the core copy of the ring segment as it stands one cycle
after the record's first beat is taken. A ring update later in the record
does not change them.

Detection
~~~~~~~~~

The detector looks at a sequence ``s[n]``: the record ``x`` in the detect
pass, or the residual ``r`` in a re-detect. Its filtered sequence is::

    d[n] = s[n] - s[n-4]   for n >= 4
    d[n] = 0               for n < 4

A trigger is found at sample ``n`` when all of the following hold:

- ``d[n] > thr`` (the threshold is unsigned, ``d`` signed);
- ``n`` is at least ``he + 1`` samples after the previous trigger of the same
  pass, where ``he = max(holdoff, 16)``;
- in a re-detect, no pulse ``j`` of the pulse table has
  ``onset_j <= n <= onset_j + window``;
- fewer triggers than allowed have been found in this pass. The detect pass
  allows four; a re-detect allows four less the pulses in the table.

An excluded sample does not start a holdoff. The exclusion windows are those
of the table as it stood before the pass, so a trigger of the same pass
excludes nothing. Triggers are numbered in order of ``n``.

Onset and phase of a trigger at ``n0`` are found by constant-fraction timing
at half of the pulse's own peak, so they do not depend on the threshold or
on the pulse's amplitude:

1. ``peak = max d[k]`` for ``k = n0 .. min(n0 + 15, 1023)``.
2. ``m`` is the smallest ``k`` in ``max(n0 - 7, 4) .. min(n0 + 15, 1023)``
   with ``2 * d[k] >= peak``.
3. ``num = peak - 2 * d[m-1]`` and ``den = 2 * (d[m] - d[m-1])``, with
   ``d[3] = 0``.
4. ``q`` is the number of ``i`` in 1 to 4 with ``8 * num >= (2i - 1) * den``
   when ``den > 0``, and 0 otherwise. This rounds the crossing to the nearest
   quarter sample.
5. The crossing is at sample ``c = m - 1`` and phase ``q`` for ``q`` of 0 to
   3, and at ``c = m`` and phase 0 for ``q = 4``.
6. ``onset = max(c - lead, 0)``.

``lead`` is the number of whole samples from the template's first value to
its half-peak crossing. For a pulse shape ``S``, phase 0 is the shape itself,
``T_0[k] = S(k)``, and phase ``p`` is the shape delayed by ``p`` quarter
samples, ``T_p[k] = S(k - p/4)``. A pulse whose half-peak crossing falls at
``c + p/4`` is then matched by ``T_p`` started at ``c - lead``. The crossing
of ``T_0``, found as above, must fall on a whole sample (``lead``), or the
four phases do not map one to one onto the quarter-sample crossings.

Fit
~~~

The pulse table holds up to four pulses in the order found, each with an
onset ``o_j``, a phase ``p_j``, its sums and an amplitude. A pulse's
template sequence is ``u_j[n] = T_{p_j}[n - o_j]`` for ``n >= o_j`` and 0
before. The sums are::

    c_j  = sat32( (sum over n of x[n]   * u_j[n]) >>> 9 )
    G_jk = sat32( (sum over n of u_j[n] * u_k[n]) >>> 9 )

with ``n`` over the whole record. Correlations always use the record ``x``.
Sums of pulses that stay in the table are kept from one iteration to the
next.

The solver decomposes ``G = L D L^T`` row by row, in table order, and solves
for the amplitudes. With ``mul(A, B) = sat32((A * B) >>> 24)`` on the exact
64-bit product, and ``div(A, B, f) = sat32(trunc(A * 2^f / B))``, row ``j``
is::

    for k = 0 .. j-1 (kept rows only):
        W[j][k] = G[j][k]
        for m = 0 .. k-1 (kept rows only):
            W[j][k] = sat32(W[j][k] - mul(L[k][m], W[j][m]))
        L[j][k] = div(W[j][k], D[k], 24)
    D[j] = G[j][j]
    for k = 0 .. j-1 (kept rows only):
        D[j] = sat32(D[j] - mul(L[j][k], W[j][k]))

Row ``j`` is kept when ``D[j] >= 1024`` and ``16 * D[j] >= G[j][j]``.
Otherwise pulse ``j`` is dropped, and the rows after it are computed without
it. After the solve a dropped pulse leaves the table, and the pulses after it
move up one place. The subtraction pairs, the events and later iterations use
the table so closed up. The floor of 1,024 applies to the first pulse too,
so the divider never sees a zero or negative divisor. A pulse that was
kept once is kept again, because its row is computed from the same numbers.

The amplitudes over the kept rows, in table order, are::

    z[j] = c[j]
    for k = 0 .. j-1:  z[j] = sat32(z[j] - mul(L[j][k], z[k]))
    y[j] = div(z[j], D[j], 16)
    for j from the last row down:
        a[j] = y[j]
        for k = j+1 .. last:  a[j] = sat32(a[j] - mul(L[k][j], a[k]))

Every loop runs in ascending order of its index over the kept rows. The order
matters because each step saturates.

Subtract and residual
~~~~~~~~~~~~~~~~~~~~~

The fitted value of pulse ``j`` is ``f_j[n] = (a16_j * u_j[n]) >>> 12``.
The pulses of the table are subtracted in pairs, in table order. Every
residual write saturates to 16 bits::

    1 or 2 pulses:  r[n]  = sat16(x[n] - f_0[n] - f_1[n])
    3 or 4 pulses:  r'[n] = sat16(x[n] - f_0[n] - f_1[n])
                    r[n]  = sat16(r'[n] - f_2[n] - f_3[n])

with ``j`` the pulse's place in the table after the drops, and ``f_j = 0``
where place ``j`` is empty. The residual energy is
``E = sum over n of r[n]^2``, taken from the final residual of the record.

Iterations
~~~~~~~~~~

1. The detect pass runs the detector on ``x``. Its triggers form the table.
2. An iteration computes the sums that the table lacks, solves, and drops
   pulses whose pivot is too small. If the table is then empty the record
   ends. If every pulse added in this iteration was dropped, the residual of
   the previous iteration stands and the record ends.
3. Otherwise the residual is formed. If fewer than three iterations have run,
   the table holds fewer than four pulses and the record is not a
   single-pass one, the detector runs on ``r`` as a re-detect, and its
   triggers join the table. If it found any, the next iteration starts.
4. The record ends after the third iteration, when a re-detect finds
   nothing, when the table is full, or, for a single-pass record, after the
   first iteration. Its events carry the residual of that iteration and its
   energy.

Events
~~~~~~

A record whose table is not empty at the end gives one event for each pulse,
in table order, with the final amplitudes and the energy of the final
residual. A record whose table is empty at the end (no trigger, or every
pulse dropped) gives one event with the ``empty`` bit set, phase and
amplitude zero, and the energy of the record itself
(``E = sum over n of x[n]^2``). In place of the onset it carries the number
of triggers that the detect pass found, 0 to 4. A table can only empty in
its first iteration, so a count above zero is the number of pulses that the
solver dropped, which the host's live-time accounting needs. Releases 1.0
and 1.1 give zero in this field; release 1.2 adds the count by ECO, and
release 1.3 has it in the RTL.

.. list-table:: Event word
   :header-rows: 1

   * - bits
     - field
     - value
   * - 63:58
     - pixel
     - from the record's ``tuser``
   * - 57:48
     - onset, or count
     - ``o_j``; in an empty event, the detect pass's trigger count
   * - 47:46
     - phase
     - ``p_j``
   * - 45
     - last
     - set on the record's last event
   * - 44
     - empty
     - set on the event of a record with no fitted pulse
   * - 43:24
     - amplitude
     - ``sat20(a_j)``, 16 fraction bits
   * - 23:0
     - energy
     - ``min(E >> 10, 2^24 - 1)``, the same in every event of a record

Events leave in record order. The event queue holds four words besides the
output register. When it is
full the fitter waits. ``evt_valid`` stays high and ``evt_data`` stays
unchanged until the word is taken.

Fit time
~~~~~~~~

The fit time of a record is counted in ``clk`` cycles from the later of its
last beat and the previous record's last event, to its own last event, all at
the ports. A pass streams 1,024 samples at four per cycle, so a pass time is
256 cycles. The limits below hold while ``evt_ready`` stays high.

.. list-table:: Fit time limits
   :header-rows: 1

   * - record
     - limit
   * - detect pass finds one pulse, the solver keeps it, and the re-detect
       finds none
     - 4 pass times (1,024 cycles)
   * - single-pass, detect pass finds one pulse and the solver keeps it
     - 4 pass times (1,024 cycles)
   * - single-pass, one to four pulses
     - 14 pass times (3,584 cycles)
   * - four pulses found over three iterations
     - 32 pass times (8,192 cycles)
   * - any other
     - 32 pass times (8,192 cycles)

A record that ends with one pulse needs five passes or more when the solver
has dropped a second pulse, found by the detect pass or added by a
re-detect. A single-pass record runs one iteration at most: the detect
pass, up to seven fit passes for four pulses, the solve, and up to two
subtract passes and an energy pass. Its limit holds however many pulses pile
up in it.

Pass-through
------------

``trace_out_data`` and ``trace_out_valid`` equal ``trace_in_data`` and
``trace_in_valid`` of exactly two ``clk`` cycles earlier. The data registers
have no reset. ``trace_out_valid`` is low during a core reset and at the
first three rising edges of ``clk`` after ``rst_n`` rises, and nominally at
the fourth as well (two edges of the reset synchronizer and the two stages,
see Resets).

Configuration ring
------------------

The segment is 132 bytes long, ``seg[0]`` to ``seg[131]``, on ``ring_clk``.
At a rising edge with ``ring_shift`` high, ``seg[0]`` takes ``ring_din`` and
``seg[i]`` takes ``seg[i-1]``. ``ring_dout`` is ``seg[131]``. The controller
therefore shifts the byte for address 131 first, and after 132 shifts
``seg[i]`` holds the byte for address ``i``.

.. list-table:: Segment
   :header-rows: 1

   * - address
     - field
     - reset value of the core copy
   * - 2p, 2p+1
     - threshold of pixel p, low and high byte (p = 0 to 63)
     - ``0xffff`` (no trigger)
   * - 128, 129
     - ``holdoff``, bits 7:0 and 9:8 (bits 7:2 of address 129 unused)
     - 0
   * - 130
     - ``lead``
     - 0
   * - 131
     - ``window``
     - 0

The segment's data registers have no reset. The core copy is reset by a core
reset and holds only the bits listed.

Update
~~~~~~

A rising edge with ``ring_update`` high starts an update. The ring domain
raises a request, the core synchronizes it in two stages, copies the whole
segment into the core copy in one cycle, and raises an acknowledgement. The
request falls when the ring domain has seen the acknowledgement, and the
acknowledgement falls when the core has seen the request fall. A
``ring_update`` while a request or an acknowledgement is high is ignored.
Either reset clears the request and the ring domain's synchronizer of the
acknowledgement and holds them until it is released, so a ``ring_update``
during a reset is ignored (see Resets).

The controller must keep ``ring_shift`` low for 8 ``ring_clk`` cycles after
the cycle with ``ring_update`` (the hold time). The next ``ring_update`` edge
must come no earlier than 16 ``ring_clk`` cycles after the last. A shift
inside the hold time can give the core a mix of old and new bytes. A
``ring_update`` in the same cycle as a ``ring_shift`` copies the shifted
segment.

Records take the core copy as it stands one cycle after their first beat is
taken: a copy made at the next rising edge of ``clk`` still reaches the
record, and a later one does not.

Resets
------

Both resets are asserted asynchronously and released through two-stage
synchronizers, nominally at the second rising edge of their clock after the
reset rises. A release asynchronous to the clock can take effect one edge
earlier or later, and the edge counts below allow for this.
``test_mode`` bypasses the synchronizers. No port accepts a transfer while
the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - outcome
   * - ``rst_n`` alone
     - Minimum length 4 ``clk`` cycles. Ingest, the fitter, the event queue,
       the template valid flags, the core copy, ``trace_out_valid`` and both
       sides of the update handshake are cleared, the ring side at the falling
       edge of ``rst_n``. A record in progress is lost, with its events, and
       the next beat after the reset starts a new record. ``s_axis_tready``
       and ``evt_valid`` are low from the falling edge of ``rst_n`` and at the
       first two rising edges of ``clk`` after it rises, and nominally at the
       third as well. The core copy returns to its reset values, so the
       controller must make an update after the reset, and all four template
       phases must be loaded again. An update whose ``ring_clk`` edge (the
       edge that samples ``ring_update``) comes while ``rst_n`` is low is
       ignored, and one whose edge comes after the fifth rising edge of
       ``clk`` after ``rst_n`` rises is copied. One in between is copied
       whole or ignored, and the controller repeats it.
   * - ``ring_rst_n`` alone
     - Minimum length 4 ``ring_clk`` cycles. The request and the ring
       domain's synchronizer are cleared. The segment's data are kept.
       ``ring_shift`` and ``ring_update`` are ignored from the falling edge of
       ``ring_rst_n`` and at the first rising edge of ``ring_clk`` after it
       rises, and nominally at the second as well, and are taken from the
       third, to within one edge. The controller therefore keeps both low at
       the first three edges and shifts first at the fourth. An update whose
       ``ring_update`` came 4 or more ``ring_clk`` cycles before
       ``ring_rst_n`` fell has been copied whole. One that came later is
       copied whole or not at all, and the controller repeats it. The core and
       its traffic carry on.
   * - both
     - Each as above. Both must be low together for at least 4 cycles of
       each clock.

``rst_n`` must be asserted at power-up, and ``ring_rst_n`` need not be. At
power-up the segment's data are unknown until the controller has shifted a
full segment in. Without ``ring_rst_n``, the controller shifts first at the
third rising edge of ``ring_clk`` after power-up.

Each SRAM port is clocked only in the cycles in which it is selected and in
the cycle after each, through a clock gate beside the macro. While ``rst_n``
is low, and for the first ``clk`` edge after the core's reset is released,
every port is clocked with its chip select high, so no port is left with a
selected edge as its last one.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - resource
     - outcome
   * - record store
     - Ingest writes only a free buffer and the fitter reads only the buffer
       of the record it fits, so the two never share a buffer.
   * - residual store
     - A subtract pass that starts from the residual reads each word before
       it writes that word's new value, several cycles later. No word is
       read and written in the same cycle.
   * - template bank
     - A template loads only while the fitter is idle and no accepted record
       waits (see Templates).
   * - event queue
     - A push and a pop can meet in one cycle; both take effect. A full queue
       stops the fitter until a word leaves.
   * - ring segment and core copy
     - The copy reads the segment while the controller holds it still. A shift
       during the hold time gives an undefined mix of old and new bytes.
   * - ``ring_update`` and ``ring_shift`` together
     - The segment shifts, and the update copies the shifted segment.

Scan
----

In functional mode ``scan_en`` and ``test_mode`` are 0. In shift mode both are
1 and ``clk`` and ``ring_clk`` run at 25 MHz. There are eight chains, from
``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 hold the core domain's
registers, and chain 7 the ring domain's. Clock gates are enabled while
``scan_en`` is high, the SRAM ports' gates among them, so the memories are
clocked while the chains shift. The content of the memories is not defined
after scan.
