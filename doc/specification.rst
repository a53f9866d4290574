Petrolia-DFS specification
==========================

Petrolia-DFS is the radar detector for dynamic frequency selection (DFS) in
a 5 GHz access point. It watches both 80 MHz segments of a 160 MHz or 80+80
channel for chirp radar and tells the MAC when the channel must be vacated.
Each segment has its own lane, which turns samples into pulse records with a
chirp slope and a center frequency. A shared grouper joins pulses into
bursts, and a scorer raises a detect event when enough consistent bursts
fall within a 12 s window.

The block is one flat sky130hd design with seven SRAM macros and about
71,000 standard cells. The plan's estimate was 37,000 cells, but at the
smallest accepted CORDIC depth synthesis gives about 71,000 (70,206 after
the rebalance after RTL freeze), while the cell area of about 0.6 mm2 is
near the planned 0.55 mm2. The logic maps to many small cells, chiefly in
the two framers (about 28,000 cells), so the planned size is now the measured
one. The sample clock ``clk_dfs`` runs at 76.8 MHz in the
base revision and at 80 MHz in the ECO revision, with the same netlist
function. The ports and registers are given in the interface document
(Petrolia-DFS interface). This document gives the function exactly enough to
build a bit-accurate model, then the memories, clocks, floorplan and timing
budgets.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Meaning
   * - ``CORDIC_ITERATIONS``
     - 10 (12 planned, 10 to 14 accepted)
     - Vectoring iterations, the accepted value nearest the estimate of 37,000 cells (every accepted value gives more)
   * - Fit window
     - 256 samples
     - Length of the sliding least-squares fit
   * - Pulse records
     - 512 of 96 bits
     - Pulse record memory
   * - Burst entries
     - 256 of 64 bits
     - Burst entry memory

Number formats
--------------

All arithmetic is on two's complement integers. ``>>>`` is an arithmetic
shift right, which rounds toward minus infinity. ``sat16(x)`` clamps ``x``
to the range -32,768 to 32,767. Rounding is always "add half, then shift
right". The frequency unit is ``fs / 65536`` per sample. The slope unit is
``2^-10`` frequency units per sample.

Lane
----

A lane is a straight pipeline that advances in every ``clk_dfs`` cycle.
Valid travels beside the data, and so does the lag that each sample was
taken at. Stages hold their data in cycles without a valid sample. A lane
takes a sample when its valid port is high and its enable bit in ``CTRL``
is set.

Lag product
~~~~~~~~~~~

Each accepted sample ``x[n] = I + jQ`` (12-bit signed parts) is shifted into
a 16-deep delay line of accepted samples. With the sample's lag ``L``
(``LAG`` field plus 1, from 1 to 16), the lane forms the conjugate product
and the power:

.. code-block:: text

   y = x[n] * conj(x[n-L])
   yr = I[n]*I[n-L] + Q[n]*Q[n-L]            25-bit signed
   yi = Q[n]*I[n-L] - I[n]*Q[n-L]            25-bit signed
   power = I[n]^2 + Q[n]^2                   24-bit unsigned
   p16 = (power + 128) >> 8                  16-bit unsigned, at most 32,768

``x[n-L]`` is the sample accepted ``L`` samples earlier. After a reset the
delay line holds zeros, and it keeps its contents while a lane is disabled.

CORDIC phase
~~~~~~~~~~~~

The phase of ``y`` is found by a vectoring CORDIC after a quadrant
pre-rotation and a normalization. The phase unit is ``2 pi / 65536``.

.. code-block:: text

   if yr < 0:  x = -yr, v = -yi, z = -32768     (rotate by pi)
   else:       x =  yr, v =  yi, z = 0
   m = x | abs(v)                               24 bits, m < 2^24
   s = 0 if m == 0 else 23 - floor(log2(m))     leading zeros in 24 bits
   x = (x << s) >>> 6                           22-bit signed working width
   v = (v << s) >>> 6
   for i in 0 .. CORDIC_ITERATIONS-1:
       if v >= 0: x, v, z = x + (v >>> i), v - (x >>> i), z + A[i]
       else:      x, v, z = x - (v >>> i), v + (x >>> i), z - A[i]
   phase = z wrapped to 16 bits, signed

``A[i] = round(atan(2^-i) * 32768 / pi)``, so ``A[0] = 8192``. ``abs(v)``
uses the full 25-bit value. The working registers are 22 bits wide, which
holds the CORDIC gain without overflow.

Frequency
~~~~~~~~~

The phase is divided by the lag through a multiply by a stored reciprocal:

.. code-block:: text

   R[L] = round(65536 / L)                      17-bit unsigned, R[1] = 65536
   freq = (phase * R[L] + 32768) >>> 16         16-bit signed

``freq`` is rounded exactly once, and that one value is used for the fit
window, the fit sums and the framer. The reciprocal is looked up from the lag
that travels with the sample, so a lag change never mixes two lags.

Fit
~~~

The fit is a sliding least-squares line over the last 256 frequencies of the
lane, oldest at position 0 and newest at 255:

.. code-block:: text

   S0 = sum of y[k]                  24-bit signed
   S1 = sum of k * y[k]              32-bit signed

With ``y_new`` the entering frequency and ``y_old`` the frequency that leaves
the window, both sums are updated in one cycle:

.. code-block:: text

   D  = y_new - y_old
   T  = y_old + 255 * y_new
   S0' = S0 + D
   S1' = S1 - S0 + T

The recursion is the one loop of the lane and is never split, since
splitting it changes the slope. A restart clears both sums, so that the
first sample after a restart gives ``S0 = y_new`` and ``S1 = 255 * y_new``.
A restart is made by a reset, by the first sample accepted after a rising
edge of the lane's enable bit, and by the first sample whose lag differs from
the lag of the lane's previous sample. After a restart ``y_old`` is taken as 0 until 256 samples
have been written, because the fit window memory holds stale data.

From the sums the fit gives the slope and the intercept of each sample:

.. code-block:: text

   Q = 2*S1 - 255*S0                                   34-bit signed
   slope = sat16((Q * 1572888 + 2^31) >>> 32)          2^-10 frequency units a sample
   intercept = (S0 + 128) >>> 8                        window mean, frequency units

The constant 1,572,888 is ``round(2^42 / 2,796,160)``, where 2,796,160 is
twice the fit's denominator ``256 * sum(k^2) - (sum k)^2`` divided by 256.
The intercept is the fitted frequency at the window's center.

Framer
~~~~~~

The framer decides pulse boundaries on ``p16``. A pulse opens on a valid
sample with ``p16 >= THR_HIGH`` and takes every following valid sample with
``p16 >= THR_LOW``. It is closed by the first cycle that has either a valid
sample with ``p16 < THR_LOW`` or no valid sample. The closing sample is not
part of the pulse and opens none. A pulse closed by a cycle without a valid
sample is cut.

The pulse's samples are numbered ``k = 0 .. W-1``, where ``W`` is the width.
Counting and summing stop at ``W = 65,535``, and the pulse stays open. Each
sample carries its own lag ``L``:

* A sample is frequency-valid if ``k >= L``, because ``x[n-L]`` then lies
  inside the pulse.
* A sample is slope-valid if ``k >= L + 255`` and the fit has taken at least
  256 samples since its last restart, this sample included, because the
  whole fit window then lies inside the pulse.

The framer keeps ``Nf`` and ``Ff``, the count and the sum of ``freq`` over
frequency-valid samples, and ``Ns``, ``Fs`` and ``Fi``, the count and the
sums of ``slope`` and ``intercept`` over slope-valid samples. At the close:

.. code-block:: text

   if Ns > 0:   slope = mean(Fs, Ns), freq = mean(Fi, Ns), short = 0
   elif Nf > 0: slope = last slope,   freq = mean(Ff, Nf), short = 1
   else:        slope = last slope,   freq = last freq,    short = 1
   mean(F, N) = sat16((F * floor(2^24 / N) + 2^23) >>> 24)

"Last" is the value of the pulse's last sample. Summing from the first
slope-valid sample keeps the step from noise to pulse out of the mean. A
slope taken over a window that still holds noise adds exactly the frequency
step to the slope sum, since the sum of ``m(256-m)/2`` over such windows
equals the fit's denominator, so such slopes are never summed.

A pulse narrower than ``max(MIN_WIDTH, 8)`` is dropped. It gives no event
and no record, and ``DROPPEDn`` counts it. ``MIN_WIDTH`` reads back as
written. Each lane therefore closes at most one recorded pulse in nine
cycles.

A recorded pulse is a continuation (``cont``) when it opens no more than
``CONT_GAP`` cycles after the last sample of a recorded pulse of the same
lane that was cut. The gap counts the cycles between the two samples, so
back-to-back samples have a gap of 0. Only the lane's most recent recorded
pulse counts, and a dropped pulse leaves that state alone. A cut piece that
was dropped therefore starts no continuation, and the pulse after it is a new
pulse unless it lies within ``CONT_GAP`` of an earlier recorded cut pulse.

The pulse event carries ``slope``, ``freq``, ``W``, ``cut``, ``cont`` and
``short``, and the same figures go into the pulse record.

Latency
~~~~~~~

The latency counts from the cycle in which a pulse's last sample is on the
west ports to the cycle in which its event is on the east ports. It is set
by the RTL, is the same for every pulse, and is the same in both revisions.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - Input register at the west edge
     - 1
   * - Lag select into operand registers
     - 1
   * - Conjugate product and power
     - 2
   * - Normalization and pre-rotation
     - 1
   * - CORDIC, two iterations a stage
     - 6 (5 at 10 iterations, 7 at 13 or 14)
   * - Frequency, phase times reciprocal of lag
     - 2
   * - Fit: entering and leaving terms, sums, ``Q``, slope
     - 4
   * - Framer: last sample, final sums
     - 1
   * - Means: sums times reciprocal of the count
     - 2
   * - Output register at the east edge
     - 1
   * - Total
     - 21 (20 at 10 iterations, 22 at 13 or 14)

The limit is 24 cycles. Boundaries are known on the power path about twelve
cycles before the last slope reaches the framer, so the reciprocal of the
count is started early by a pipelined radix-4 unit and is ready with the
final sums.

The two cycles of the conjugate product are split by logic depth. In the
first, the partial products of the two real products, the two imaginary
products and the two squares are reduced to a sum row and a carry row for
each result. In the second, each pair is added, and the negated product is
formed beside the product. The pre-rotation in the next cycle then only
selects between them, which leaves that cycle the normalization. The
frequency unit multiplies the upper and lower bytes of the phase by the
reciprocal. None of this changes a result or the latency.

Shared units
------------

Record writer
~~~~~~~~~~~~~

Each lane hands its records to a two-entry FIFO. An arbiter writes one
96-bit record a cycle into the pulse record memory, lane 0 first when both
are waiting. The write pointer has a wrap bit. A record that finds its FIFO
full is lost and counted in ``FIFO_OVERFLOWS``, which the minimum width
makes unreachable.

Grouper
~~~~~~~

The grouper reads records in the order they were written, at most one in
four cycles, through a read pointer with a wrap bit. If the writer has
overwritten records that were not read, the grouper skips to the oldest
record still in memory and ``RECORD_OVERRUNS`` counts the lost ones.

Each lane has at most one open burst of one to three chirps, and at most one
open chirp. The open chirp is the chirp that the lane's most recent record
went into, if that record was cut. It is either the last chirp of the lane's
open burst or the lane's held piece, a cut chirp that failed the screen and
waits outside the burst for its continuation. Since the framer flags a
continuation only after the lane's most recent recorded pulse, a
continuation is joined only to the open chirp of its lane, and never to an
older chirp.

A record is handled in this order:

#. Held piece. If the lane holds a piece, a continuation is joined to it,
   and any other record discards it, which ``PIECES_DISCARDED`` counts.
#. Age. Before a continuation is joined to the last chirp of its lane's open
   burst, and before a chirp that passes the screen is grouped, every open
   burst whose ``time - last_time`` for the record exceeds ``BURST_TIMEOUT``
   is closed, in the order of their ``last_time``, lane 0 first when
   equal. This closes the aged bursts of both
   lanes, whatever then becomes of the record. If it closes the lane's own
   burst, the lane has no open chirp, and a continuation is screened as a
   new chirp.
#. Burst chirp. A continuation whose open chirp is the last chirp of the
   lane's open burst is joined to that chirp. It stays in the burst and is
   not screened again, and the handling ends.
#. Screen. Any other chirp, which is the record alone or the record joined
   to the held piece, passes only if ``CHIRP_WIDTH_MIN <= W <=
   CHIRP_WIDTH_MAX``, it is not short, and ``abs(slope) >=
   CHIRP_SLOPE_MIN``, where ``W``, ``slope`` and the short flag are the
   chirp's. A chirp that fails and is cut becomes the lane's held piece. A
   chirp that fails and is not cut is counted in ``SCREENED`` and
   discarded, so ordinary packets, which have no slope, never take a burst
   entry. Neither closes a burst.
#. Group. The chirp starts at ``start = time - W`` (32-bit arithmetic). It
   joins the lane's open burst if the burst holds fewer than three chirps and
   ``start - last_time``, as a signed 32-bit number, is at most
   ``BURST_GAP``. Otherwise the open burst is closed and a new one is opened
   with this chirp.

A join adds the widths, saturating at 65,535. The center frequency is the
width-weighted mean of the two, truncated toward zero, with the chirp's
stored width (at most 65,535) and the record's width as weights. If neither
is short, the slope is their weighted mean in the same way. If the chirp is
short, the slope is the record's, and if only the record is short, it is the
chirp's. The slope of a short chirp is never used, because a short chirp
fails the screen. The joined chirp is short only if both were short, it is
cut if the record is, and its record time is that of the record.

After the record, the lane's open chirp is the held piece, or the grouped or
joined chirp if it is cut, and otherwise the lane has none. The screen
therefore judges every chirp whole, however many valid gaps cut it, unless
a piece of it passed on its own. A 6,000-sample chirp cut at sample 1,500,
at the reset values, gives a held piece of 1,500 samples and then one chirp
of 5,999 samples (width field 187).

The screen's judgement has three limits. A pulse whose first piece passes
on its own is grouped at once, and the pieces joined to it later are not
screened, so a cut pulse wider than ``CHIRP_WIDTH_MAX`` can take an entry.
The framer counts each piece's samples from the piece's own start, so every
piece narrower than 256 + L samples is short, and a chirp whose valid gaps
lie closer together than that is short as a whole and fails. And each join
runs the weighted mean, about 45 cycles a record, so a long run of narrow
cut pieces that continue each other, one every few cycles on both lanes,
can overrun the record memory, which ``RECORD_OVERRUNS`` counts.

The held piece is kept in flip-flops, one for each lane:

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
   * - Valid
     - 1
   * - Width ``W``
     - 16
   * - Center frequency
     - 16
   * - Slope
     - 16
   * - Short
     - 1

A held piece is always cut, and its record time is never used, because a
joined chirp takes the time of its last record. A held piece has no age
limit. It stays until the lane's next record joins it or discards it, or
until a ``clk_dfs`` reset clears it. The continuation's record reaches the
grouper only when the continuation closes, which can be any time later,
because a pulse stays open after its width saturates. No limit on the age of
a held piece would therefore be safe. A record overrun discards both held
pieces, each of which ``PIECES_DISCARDED`` counts once, and leaves neither
lane with an open chirp, because the lost records may have been
continuations.

An open burst is closed by age in the Age step, and also, when no record is
waiting, when ``TIME - last_time`` exceeds ``BURST_TIMEOUT``. Both differences are unsigned 32-bit
numbers, and ``last_time`` is the record time of the burst's last chirp.
Aging by record time makes the result independent of how far the grouper
lags the writer. When the burst that holds the open chirp is closed, the
lane has no open chirp, so a continuation that arrives after its burst was
closed is screened as a new chirp.

Every comparison of the grouper is made on record times, in the order of
the records, so its outcome does not depend on the cycle in which the
grouper reads a record. The bounds are these:

.. list-table::
   :header-rows: 1

   * - Test
     - Passes when
   * - Continuation (framer)
     - ``gap <= CONT_GAP``, with ``gap`` the cycles strictly between the last sample of the cut pulse and the first sample of the new one
   * - Screen width
     - ``CHIRP_WIDTH_MIN <= W <= CHIRP_WIDTH_MAX``, on the joined width
   * - Screen slope
     - ``abs(slope) >= CHIRP_SLOPE_MIN``, on the joined slope, and the chirp is not short
   * - Chirp joins the open burst
     - Fewer than three chirps and ``start - last_time <= BURST_GAP``, the difference signed, ``BURST_GAP`` unsigned
   * - Burst closed by age
     - ``time - last_time > BURST_TIMEOUT``, or ``TIME - last_time > BURST_TIMEOUT`` while no record waits, unsigned

A closed burst is written to the entry at the burst pointer, which then
advances. The entry holds the record time that the first chirp had when it
opened the burst, the lane, the chirp count, the slope sign (01 when every
chirp has a slope of 0 or more, 10 when every chirp has a negative slope, 11
when both occur, and 00 when a chirp is short), the first chirp's width
divided by 32 and its center frequency. Since short chirps fail the screen
and a join keeps a chirp that is not short, code 00 is reserved and does not
occur. A valid flag for each entry is kept in flip-flops. If the entry was
still valid, the oldest burst is lost and ``BURSTS_LOST`` counts it. The
grouper waits while the scorer is busy.

Scorer
~~~~~~

When a burst entry is written, the scorer reads every other valid entry and
compares it with the new one. It scans for every new entry, whatever its
sign code, so expiry runs on every scan. An entry whose age ``TIME - time`` (unsigned)
exceeds ``WINDOW`` is expired, and its valid flag is cleared. An entry
matches when it has the same lane, the same sign code, the new entry's sign
code is 01 or 10, the center frequencies differ by at most ``FREQ_TOL``,
and the width fields differ by at most ``WIDTH_TOL``. The count is the number
of matches plus one, or 0 if the new entry's sign code is 00 or 11. When
``DETECT_COUNT`` is not 0 and the count reaches it, the scorer raises a
detect event with the new entry's lane and the count, sets ``DETECTED`` and
increments ``DETECTS``. Every later matching burst that reaches the count
raises the event again.

Between scans, the scorer reads one entry every 16 cycles in turn and clears
the valid flag of an expired one. A whole sweep takes 4,096 cycles, far
less than the 53 s in which ``TIME`` wraps at 80 MHz, so no entry outlives
the wrap.

Burst settings
~~~~~~~~~~~~~~

The grouper's and scorer's settings follow from the long-pulse chirp radar
of the FCC's DFS test waveforms (FCC 06-96, Memorandum Opinion and Order on
U-NII devices in the 5 GHz band, section Long Pulse Radar Test Waveform,
radar type 5). It sends 8 to 20 bursts in 12 s, each of 1 to 3 chirps with
a repetition interval of 1,000 to 2,000 us between the chirps of a burst.
The chirp width, 50 to 100 us, and the chirp's band, 5 to 20 MHz, are drawn
for each burst and are the same for every chirp of the burst. The settings
count samples or cycles, so one value serves both revisions when it holds at
the clock where it is tightest: 76.8 MHz for a lower limit on a width, and
80 MHz for an upper limit on a width, for the gap and for a tolerance. These
values are the registers' reset values, so they hold in both revisions
without a write.

.. list-table::
   :header-rows: 1

   * - Register
     - Rule
     - Tightest figure
     - Reset value
     - At 76.8 MHz
     - At 80 MHz
   * - ``CHIRP_WIDTH_MIN``
     - Below the shortest chirp
     - 50 us at 76.8 MHz, 3,840 samples
     - 3,072
     - 40.0 us
     - 38.4 us
   * - ``CHIRP_WIDTH_MAX``
     - Above the longest chirp
     - 100 us at 80 MHz, 8,000 samples
     - 8,192
     - 106.7 us
     - 102.4 us
   * - ``BURST_GAP``
     - At least the longest space within a burst, 2,000 - 50 us
     - 1,950 us at 80 MHz, 156,000 cycles
     - 160,000
     - 2,083 us
     - 2,000 us
   * - ``BURST_TIMEOUT``
     - ``BURST_GAP + CHIRP_WIDTH_MAX``
     - 168,192 cycles
     - 168,192
     - 2,190 us
     - 2,102 us
   * - ``WIDTH_TOL``
     - At least the spread of chirp widths between bursts, 100 - 50 us
     - 50 us at 80 MHz, 4,000 samples, 125 units of 32 samples
     - 128
     - 53.3 us
     - 51.2 us

``CHIRP_WIDTH_MIN`` leaves 768 samples (10 us at 76.8 MHz) below the
shortest chirp, because the framer loses the chirp's first and last samples
wherever their power lies under the thresholds, and a joined chirp does not
count the cycles of its valid gaps. ``CHIRP_WIDTH_MAX`` leaves 192 samples
above the longest chirp at 80 MHz for samples that noise keeps above
``THR_LOW`` after the chirp ends. Since a cut piece that fails the screen is
held for its continuation, the minimum width applies to whole chirps, and it
can lie close to the shortest chirp.

``BURST_GAP`` leaves 4,000 cycles (50 us at 80 MHz) above the longest space,
for edge samples lost at the end of one chirp and the start of the next, and
for the valid gaps that a joined chirp leaves out of ``W`` and so of
``start``. The radar divides its 12 s into equal shares, one for each burst
(600 ms at 20 bursts), and places each burst at random within its share.
Two bursts are therefore nearly always far more than ``BURST_GAP`` apart,
and the next burst's first chirp opens a burst of its own. Two bursts that
fall within ``BURST_GAP`` of each other merge into one entry, which happens
about once in 10,000 waveforms of 20 bursts and costs one burst of the
count.

``BURST_TIMEOUT`` is the sum of the gap and the widest chirp, so that a
chirp that the screen and the gap admit never finds its burst closed by
age. For such a chirp ``time - last_time`` is the space before it plus its
width, at most ``BURST_GAP + CHIRP_WIDTH_MAX``. A continuation of a burst's
last chirp finds the burst open unless it closes more than
``BURST_TIMEOUT`` cycles after that chirp's record, which takes a
continuation of over 168,000 samples, far wider than any chirp of the
radar. It is then screened as a new chirp, and the burst keeps the pieces
before it. Each burst entry comes a few cycles more than 168,193 cycles
after the record of the burst's last chirp (2.19 ms at 76.8 MHz), unless a
later chirp of the lane closes the burst first. A detect event that the
entry raises comes when the entry's scan of the other 255 entries ends,
about 260 cycles later, or about 168,458 cycles after the record.

For example, three chirps of 60 us at 1.5 ms and 76.8 MHz are 4,608 samples
wide with 110,592 cycles between them, within ``BURST_GAP``, so they give
one entry with a chirp count of 3.

The scorer compares the width fields of the bursts' first chirps, and the
radar draws a new width for each burst, so ``WIDTH_TOL`` covers the whole
spread of 50 us with 3 units (96 samples) to spare for edge samples. The
width test then passes for any two chirps of the radar, and for most pairs
of other chirps that pass the screen, so it adds little. The slope sign and
the center frequency still have to agree.

``WINDOW`` counts 12 s and can't hold at both clocks. Its reset value,
921,600,000, suits 76.8 MHz, and the driver of the 80 MHz revision writes
960,000,000 (interface document, section Register values by clock).

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macros
     - Ports used
   * - Fit window, 256 x 32, one a lane
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - Port 0 writes every accepted sample, port 1 reads for every sample two stages before the fit
   * - Pulse records, 512 x 96
     - 3 x ``sky130_sram_2kbyte_1rw1r_32x512_8``, one address
     - Port 0: writer, grouper, record window; port 1 tied off
   * - Burst entries, 256 x 64
     - 2 x ``sky130_sram_1kbyte_1rw1r_32x256_8``, one address
     - Port 0: grouper, scorer, burst window; port 1 tied off

A fit window word holds ``freq`` in bits [15:0] and ``p16`` in bits [31:16].
Every macro gives read data after the falling edge of its clock, so each
``dout`` goes straight into a register with no logic between, and that path
has half a cycle. The fit window's read port reads, for every sample now
leaving the CORDIC, the word that the sample will overwrite. Its address runs
ahead of the write pointer by the samples in the two frequency stages, which
covers the wrapper's two-cycle read, so the read register holds ``y_old``
when the sample reaches the fit. The two ports of a fit window never address
one word in the same cycle. The ``p16`` half of the word is written with
every sample, and no unit reads it back.

The macros' Liberty charges the same internal power for every edge of a
clock pin, whether the port is selected or not (13.81 pJ an edge for the
512 x 32 macro and 9.59 pJ for the 256 x 32). Each port's clock is therefore
gated by its accesses in the wrapper:

.. list-table::
   :header-rows: 1

   * - Clock
     - Gate enable
   * - ``clk0`` of every macro
     - The port's select (the complement of ``csb0``), or the select of the
       cycle before
   * - ``clk1`` of a fit window
     - The read port's select, or its select of the cycle before. The read
       select is the valid of the sample two stages ahead of the fit, so
       that only the reads whose word the fit takes are made.
   * - ``clk1`` of a record or burst macro
     - The register that follows port 0's reads, so that the pin is clocked
       in the cycle that each read returns, with ``csb1`` held high
   * - Read registers of a port
     - A register that holds the port's read select of the cycle before,
       so that the registers are clocked only in the cycle that a read
       returns

Each access gets the next rising edge as well. The macro registers its
chip select at the rising edge and opens the addressed row while its clock
is low, until the next rising edge, so a clock stopped after an access would
keep the row open, with the sense amplifier or write driver on, until the
next access. On a fit window the write port would then write the word whose
row the read port still holds. The register that gives this closing edge has
no reset, so that an access cut short by a reset also gets it.

Every gate is a ``dfs_clock_gate`` with ``scan_en`` as its test enable. The
timer counts a clock pin tied to a constant as an unclocked register pin,
which the sign-off's constraint check does not allow. The port 1 clock of
the record and burst macros therefore stays clocked, at the rate of the
reads, and its gate takes a registered enable, because the pin is on the far
corner of the macro from the select logic. The read registers take
``dout`` only in the cycle after a read and hold it until the next read
returns, so whatever ``dout`` does between reads is never captured. Every
unit uses the read data in the cycle that it returns, as with free clocks.
The register that follows a read to its return is reset, so a reset between
a read and its return leaves the read registers with the older word, which
no unit uses after reset.

Clocks, resets and test
-----------------------

``clk_dfs`` clocks everything but the port front end. ``clk_reg`` clocks the
front end's input, output and handshake registers. A request crosses into
``clk_dfs`` as a level through a two-flop synchronizer, and the address,
write flag and data cross as words that are held while the level is high.
The acknowledge crosses back the same way, with the read data held. The
synchronizers sit behind the ``dfs_sync`` wrapper, and each reset release
behind ``dfs_reset_sync``. The resets and their minimum length are given in
the interface document.

Every register bank with an enable, and every SRAM clock pin, is clocked
through ``dfs_clock_gate`` (``sky130_fd_sc_hd__sdlclkp``), whose test
enable is ``scan_en``. The wrapper instantiates the smallest size. The flow
gives every gate the largest (``sdlclkp_4``), a gate of an SRAM pin when it
places it beside the pin and a gate of a register bank before the clock tree
is built. Even with the 7 fF of an SRAM clock pin alone, ``sdlclkp_1`` gives
the pin about 0.16 ns of slew at the slow corner, and ``sdlclkp_4`` 0.09 ns. Scan is
inserted by the flow into eight chains. Settings in cycles or samples
(``CONT_GAP``, ``BURST_GAP``, ``BURST_TIMEOUT``, ``WINDOW``, the chirp width
limits and ``WIDTH_TOL``) are registers, because the ECO revision cannot
change the function. Software writes their 80 MHz values for that revision
after every ``clk_dfs`` reset (interface document, section Register values
by clock).

Clock trees
-----------

The flow builds both clock trees itself, from the registers up, in the clock
tree stage. Every register of ``clk_dfs`` hangs on a leaf buffer, and every
leaf on its clock gate or, for the ungated registers, on a buffer of its tap.
An H-tree over the band between the macro rows feeds the gates, those tap
buffers and the gates of the SRAM pins from 64 taps.

.. list-table::
   :header-rows: 1

   * - Level
     - Structure
   * - Port
     - A ``clkbuf_16`` beside the pin drives the root of the H-tree.
   * - H-tree
     - At the centre of each region one ``clkbuf_16`` for each quarter drives the wire to that quarter's centre. Three levels over the band give 4, 16 and 64 buffers, and the 64 lowest are the taps. Taps left without a sink are removed.
   * - Tap
     - Each clock gate, each SRAM pin's gate and each tap's group of ungated leaves (behind one ``clkbuf_16``) hangs on the nearest tap.
   * - Gate
     - Each clock gate is placed at the median of its registers. It drives its leaves directly when they are at most six within 520 um. A larger domain gets a ``clkbuf_16`` beside the gate and a level of ``clkbuf_16`` branches. Once the trees are built, a gate that drives its leaves with over 0.3 ns at the typical corner on placement parasitics drives them through a ``clkbuf_16`` beside it.
   * - Leaf
     - At most 28 clock pins within 260 um (width plus height), driven by a ``clkbuf_16``, or a ``clkbuf_8`` for eight pins or fewer. The split halves each group until it fits, which leaves outlying registers in groups of one or two pins; each such group joins the nearest leaf that then stays within 28 pins and 390 um, and keeps a leaf of its own only where none does.
   * - SRAM pin
     - The clock gate of each ``clk0`` and ``clk1``, placed beside the pin with the other SRAM pin cells at placement, in a pocket of the channel where the pin faces the core's edge (section Floorplan).

The tree is then balanced at the slow corner on placement parasitics. For
each sink of the taps the mean arrival of its registers is taken, and the
target is the arrival that three quarters of the sinks reach. A sink more
than 0.3 ns late is fed from one of the three lowest levels of the H-tree
within 600 um, and a sink more than 0.15 ns early gets a chain of clock
delay cells (``clkdlybuf4s15``, ``clkdlybuf4s25`` and ``clkdlybuf4s50``,
about 0.37, 0.52 and 0.85 ns at the slow corner). After four rounds, each
clock gate whose clock pin exceeds 100 ps at the typical corner gets a
``clkbuf_16`` beside it, and two more rounds follow. ``clk_reg`` has 85
registers near the north pin field, and its pin buffer drives its gates and
leaves through two levels of branches; its sinks are balanced the same way
in up to four rounds. The chain in front of each SRAM pin's gate is then set
so that the pin leads the register mean by 0.3 ns at the slow corner, in up
to four rounds; a pin that is late with no chain is fed from an earlier
branch within 600 um. Each chain ends in a ``clkbuf_16``, which drives the
net to the pin's gate, up to 500 um long where the pin faces the core's
edge. The slew checks that buffer the clock gates leave the SRAM pins' gates
out, because that ``clkbuf_16`` already drives each of them. The gates' clock pins are checked for slew once more,
since these steps move some gates. Last, the port registers of each clock
are brought within 0.4 ns of its mean, as the port budgets assume, in up to
four rounds: an early leaf gets a ``clkbuf_2`` in front of its buffer, and a
late gated domain is fed from an earlier branch. The base flow's data
repairs and the ECO rounds' sizing never use ``clkbuf`` cells, which are
kept for the clock trees. From global route on, and in the ECO rounds, the
repairs may size the scan flops; placement and the tree stage keep them at
the size that scan insertion gave. The setup repair after the tree works to
a margin of 0.3 ns on placement parasitics, so that the ECO revision starts
with slack at 12.5 ns. On the routed database, the repair stage splits every
leaf whose register pins exceed 130 ps at the typical corner, into halves
where the leaf already lies within 300 um, and puts a ``clkbuf_16`` beside
every clock gate whose clock pin does.

The trees are built for these figures, measured on the routed and extracted
base revision:

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
   * - ``clk_dfs`` register arrival at the slow corner
     - Within 1.0 ns, mean at most 4.27 ns
   * - SRAM clock pins against the register mean
     - 0.3 ns ahead at the slow corner and the same share of the mean latency at the other corners, within 0.15 ns at each
   * - Clock pin slew at the typical corner
     - At most 150 ps at the clock pins of registers, gates and SRAMs
   * - ``clkbuf`` cells
     - At most 801

The SRAM lead is made of the same cells and wires as the tree, so it shrinks
with the corner's delays like the mean latency does: 0.3 ns at the slow
corner is about 0.17 ns at the typical corner and 0.11 ns at the fast one.
The lead gives each SRAM read, which has half a cycle from the falling edge,
that time back from the full cycle of its address and data.

Floorplan
---------

The die is a rectangle of 1.6:1 with its long side east to west. The core was
sized for 45% utilization, counted as standard-cell and macro area over the
core area, and has been fixed since RTL freeze. The seven macros take 1.616 mm2 (four of
479.78 x 397.5 um and three of 683.1 x 416.54 um). With about 0.55 mm2 of
standard cells after synthesis, the core is about 4.81 mm2, which gives
about 2,775 x 1,735 um. The flow derived the outline from the measured
synthesis area up to RTL freeze, and now sets the die given below.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - North row, 25 um inside the core's top edge
     - FIT0 at the west end (mirrored, port 1 facing south), then PR0 and PR1 (port 0 facing south), 1,846 um of macros
   * - South row, 25 um inside the core's bottom edge
     - FIT1 at the west end (port 1 facing north), then PR2, BR0 and BR1 (mirrored, port 0 facing north), 2,123 um of macros
   * - Middle band, about 870 um high
     - Lane 0 in the upper half and lane 1 in the lower half, west to east in pipeline order, then the record writer, grouper and scorer between the record and burst macros
   * - Gap between FIT0 and PR0
     - North pin field (register port, resets, scan, ``clk_reg``), with the port front end and register file below it
   * - West edge, within the band
     - ``seg0_*`` in the upper part, ``clk_dfs``, then ``seg1_*`` in the lower part
   * - East edge, within the band
     - ``evt_pulse0_*`` upper, ``evt_detect*`` middle, ``evt_pulse1_*`` lower

A 25 um routing channel under a hard placement blockage runs along the outer
face of every macro and at the row ends. It carries the fit windows' write
ports and the tie-offs of the unused ports. Channels between macros are at
least 60 um wide under soft placement blockages, because the placer would
otherwise fill them and global routing would overflow at their mouths. No pin
is placed beside a macro, since a pin there faces a macro's side and can't
reach its register. The event output registers are placed at the east edge.

Every SRAM input is driven from a cell beside its pin: a ``buf_4`` for a data
or control input that switches, the port's clock gate (``sdlclkp_4``) for a
clock pin and a tie cell of its own for a constant pin. The macros' tables end at an input slew
of 0.04 ns, and a pin that faces the core's edge would otherwise be driven
from the core across the channel, 400 to 500 um away (0.77 ns at the slow
corner in release 1.1). So the channel keeps rows where macro inputs face
it, 14 um deep (``MACRO_POCKET_DEPTH``) along a north or south face, over
the channel's length so that their rails join the core's rails at its end,
and over the channel's width along a west or east face, where a met4 strap
crosses them. These pockets stand under soft blockages, which keep global placement out.
The placement stage puts the pin cells on the free sites nearest to their
pins, fixed, before global placement. A pin cell in the core's rows is fixed
too, but a tie cell there is left to the legalizer, which keeps the
one-site padding of tie cells. Each legalization first moves a cell that
stands on a macro or in a channel or pocket to the nearest row of the core,
and runs with a hard blockage over every pocket, which it takes off again,
because a hard blockage left there fails the fixed cells in it. The antenna
repair may put diodes in the pockets, and the final fill fills them. The
nets from the pin cells to the pins are kept from every repair until global
route, where the antenna repair needs them. The floorplan check of ``make
signoff`` holds every switching SRAM input but the clocks to a driver of its
own within 20 um, and admits no other cell to the channels and pockets.

The power grid has met1 rails, met4 straps and met5 straps. met5 crosses the
macros, whose obstructions end at met4, and joins each macro's met4 supply
pins. The grid is fed where the chip's grid meets the block, at the ends of
the met5 straps on the east and west edges, and these are the sources of the
static IR-drop analysis. Signals may use met1 to met5.

The strap pitch follows from the drop budget of 3%, which is 54 mV on each
rail at 1.8 V. Nearly all of the drop is along the met5 straps, which run the
2,841 um width of the core and are fed at both ends. A strap of width w
carries the current of its share of the core, I = P / V x p / H, where p is
the pitch and H = 1,765 um the core height, and its worst drop, in the middle,
is I R / 8 with R = 0.0285 ohm/sq x 2,841 um / w. The analysis power of
run trial-11 was 117.6 mW, the sign-off's total on the bench's workload at
tt with the 5 mW a macro that the analysis assumes on top of the SRAMs'
Liberty power. With w = 3.2 um and p = 27.2 um that is 1.0 mA a strap and
3.2 mV, against 3.9 mV measured in the same run with the vias, met4 and
rails. The drop grows with the
pitch, so the budget would allow a pitch of several hundred micrometres. The
grid keeps 27.2 um because routing does not need the tracks (met4 9% and
met5 5% used at trial-11), and the denser grid also holds the SRAMs' local
current and keeps every strap and via far below its current-density limit.

Timing plan
-----------

Every register-to-register stage is budgeted at the slow corner (ss, 1.60 V,
100 C) with 5% on-chip variation. At the ECO period of 12.5 ns the logic of a
stage gets

.. code-block:: text

   (12.5 - 0.38 uncertainty - 0.49 scan flop setup - 0.34 clock OCV) / 1.05
       - 0.76 clock-to-output = 10.0 ns

and 10.5 ns at 13.0208 ns. The clock OCV is 5% of the launch and capture
latency below their common point, which is at most about 3.4 ns at the slow
corner, for registers in different quarters of the H-tree. The pipeline was
built for 12.5 ns from the first trial, because the latency can't change in
the ECO revision, and against a budget of 10.3 ns that counted only 0.05 ns
of clock OCV.
The port budgets count from the mean clock arrival of the layout's
registers, not from the clock pin, so the tree's latency does not shorten
them.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget at 12.5 ns
   * - Register to register
     - 10.0 ns of logic
   * - West inputs (5.0 ns outside)
     - about 7 ns to the input registers
   * - East outputs (5.6 ns outside)
     - about 6.5 ns from the output registers
   * - North ports (9 ns outside, against ``clk_reg``)
     - about 10.5 ns
   * - SRAM read to register
     - half a cycle less the macro's read delay, with a 10% derate on the macro

The adders of the CORDIC, frequency, fit and multiplier stages are
parallel-prefix adders, since a ripple adder of 20 bits takes far more than a
stage at the slow corner. The SDC writes the base period as 13.0208 ns,
which lies just below the exact 13.020833 ns. Hold is closed at the fast
corner (ff, 1.95 V, -40 C). The SRAM macros have only a typical view, so
they carry a 10% derate on their read delay and on their setup and hold
times. Crossings between ``clk_reg`` and ``clk_dfs`` go through
synchronizers or held words. In functional mode, where the clocks are
asynchronous, each crossing is bounded to 12.5 ns with the hold check
removed. The bound runs from the registers of one clock to the registers and
clock gate enables of the other, never to a clock, so that no port path takes
it.

Both resets are timed against ``clk_reg`` at the pins. Into ``clk_dfs`` they
reach only a reset synchronizer or a two-flop synchronizer, so in functional
mode those paths are crossings too. Their bound is 21.5 ns from the
``clk_reg`` edge, the port's 9 ns outside and 12.5 ns inside, less the mean
arrival to which the port budgets are referred. In functional mode
``scan_en`` is held low, so ``scan_in`` reaches no register and ``scan_out``
carries no data. Both are bounded there to one ``clk_reg`` period from the
clock edge, only so that the ends of the chains stay constrained, and have
no hold check. In shift mode both clocks run at 50 ns in phase and every
path between them is timed, hold included, with no exception. The scan ports
and ``scan_en`` are timed against ``clk_reg`` with their hold checks, and
``scan_mode`` is held high as the tester holds it. The flow repairs hold in
shift mode in a session of its own after the clock tree, because only that
mode times ``scan_in`` into the first flop of each ``clk_dfs`` chain and the
in-phase crossings. The port-bindings check of ``make signoff`` reports the
constraint that binds each port group's worst path in both modes at every
corner, and fails where a path is bound other than this section says.

RTL freeze
----------

The RTL was frozen at commit ``2bd7fa6`` once the first full pass had been
routed and signed off with its misses listed. A later change to the RTL needs a reason from a report, a
review or a failing test. Until netlist freeze such a change is made in the
RTL and the base revision is built again, and after it only as an ECO. At freeze the die is 2,861.52 x 1,788.45 um and the core
2,840.96 x 1,765.28 um, with its lower left corner at (10.12, 10.88) um, and
the outline is fixed from then on.

Two changes were made to the RTL after freeze, and the sign-off report is
the reason for both. Its rtl check found 103 registers of the synthesized
netlist whose next states differed from the RTL, all through 32 RTL
registers without reset that always hold a constant or are never read:
bit 0 of the phase and some low angle bits of the CORDIC stages, the two low
bits of the squares, and the low bits of the mean units' carry-save rows.
Synthesis removed them, so their power-up values differed from the RTL. The
RTL now leaves those bits out and uses the constant where one is read.
Setup at the ECO period of 12.5 ns was 0.352 ns short at global route, with
the worst paths in the lag product's multiplies, the CORDIC's normalization
and stages, and the frequency multiply. The stages were rebalanced as
described under Latency, and the CORDIC now adds its four words through two
levels of full adders instead of three. The stage count, the latency of 20
cycles and every result are unchanged. You can find the figures before and
after in the run record "RTL rebalance after freeze".

A third change came after netlist freeze, for release 1.3, and the power
report of release 1.2 is its reason. Every SRAM clock pin drew its Liberty
power on every cycle, accessed or not: 4.26 mW for each record macro and
2.96 mW for each burst and fit window macro at the typical corner, 18.7 mW
for the five record and burst macros, which are accessed about once a pulse.
The SRAM wrappers now gate each port's clock by its accesses and clock the
read registers only when a read returns (section Memories). The change adds
clock gates and registers, which the ECO rounds do not make, so the base
revision is built again from the changed RTL, and the netlist freeze has
moved to it (section Netlist freeze). The testbench
is unchanged, and the latency, the throughput and every result are the
same.

A fourth change came for release 1.4, and its reason is the reading of
release 1.3's function against the requirements (design review, rows F1 and
F2). The grouper screened each cut piece before its continuation was seen,
and joined a continuation to any cut last chirp of the lane's open burst.
The grouper now keeps a held piece and an open chirp for each lane (section
Grouper), which adds state that no ECO round on the routed database could
make, so the base revision is built again and the netlist freeze moves to
its first build that passes sign-off (section Netlist freeze). The weighted mean unit forms both products in
one pass and finds 16 quotient bits instead of 32, and the grouper copies
the earlier chirp of a join into registers before the mean, which keeps the
new selection off the adders. The register map gains ``PIECES_DISCARDED``,
and ``BURST_GAP``, ``BURST_TIMEOUT``, ``CHIRP_WIDTH_MIN`` and ``WIDTH_TOL``
reset to the values of section Burst settings. The testbench's reset check
expects those values, and the cases that it plays were written again by the
model. Latency and throughput are unchanged. In the full synthesis the grouper with its mean unit grows from
3,439 to 3,445 cells and from 30,908 to 33,208 um2, with 151 more
flip-flops (597 to 748 in the grouper's own synthesis), 98 of them for the
held pieces. The divider's shorter quotient offsets most of the new logic's
cells.

Netlist freeze
--------------

The netlist was frozen once the base revision passed sign-off. The frozen
design is the base revision as ``make`` builds it from the flow and RTL of
commit ``b538ce3`` (run trial-13), and its routed database,
``build/petrolia_dfs/final.odb``, is where the ECO rounds start. From then
on the RTL, the constraints and the base flow stay as they are, so that
``make`` rebuilds the database from the same inputs, and every change to the netlist is
made as an ECO round on a copy of it.

One change was made to the base flow after freeze, because a build crashed.
The scan stitch in the placement stage removes the tie-off cell and the
buffers that drove the scan outputs before the chains existed. It visited
their nets in the order of their memory addresses and kept a net after
destroying it, so that some builds aborted with a double free in the
placement stage. The stitch now carries the nets by name, in name order
(release 1.0.1, commit ``5ebf167``). Every cell keeps its place, and from
the clock tree on its orientation, but the port buffers created after the
stitch now take other table entries, and from detailed routing on the
router finds a different, equally clean route. The frozen design is
therefore the base revision that ``make`` builds from commit ``5ebf167``
(run release-2), and the ECO rounds were run again on its routed database
with their scripts unchanged.

A second change concerns the routed repair. When the router stopped on a
pin without an access point, the stage routed again in the same session,
starting from the first attempt's partial wiring, and in run release-2
that route ended with 259 violations that only the next pass cleared. Each
pass now saves its database before the detailed route, and the route runs
in a session of its own that make starts again from that database, as in
the ECO rounds. On release-2's routed database this gives the same cells in
the clock pass, one hold cell fewer in the functional pass and a clean
route in every pass (run record "Routed repair in a fresh session"). Release
1.1's base revision is built with this flow.

Release 1.1 changes the base flow from placement on, for the goals of that
release: fewer clock buffers and hold delay cells, a narrower clock arrival
spread at less clock power, and more setup margin at 12.5 ns (section Clock
trees). The RTL, the netlist's function, the outline, the macros' places
and the pin order stay as they are. Since one ``make signoff`` from a clean
checkout passed both revisions with it, the netlist freeze has moved: the
frozen design is the base revision that ``make`` builds from commit
``b1400ad`` (run release-3), and the ECO rounds start from its routed
database with their scripts unchanged. Release 1.0.1's frozen design is
that of run release-2, built from commit ``5ebf167``.

Release 1.2 changes the constraints and the base flow again, for two faults
found when release 1.1 was read as an integrating team would read it
(design review, rows K1 to K7). The crossing bounds had caught the
``scan_out`` port paths and removed their hold checks in shift mode, so the
constraints now time what the timing plan says. The SRAM inputs were driven
from up to 740 um away at up to 0.77 ns at the slow corner, so the
floorplan keeps pockets of rows in the channels and every SRAM input is
driven from a cell beside its pin (section Floorplan). The RTL, the
netlist's function, the outline, the macros' places and the pin order stay
as they are. The first build of release 1.2 (run release-4, commit
``1956cc7``) met the SRAM input limit, but four SRAM clock pins arrived late
and the ECO revision missed setup, so the freeze did not move on it. The
flow then ended each SRAM clock chain in a ``clkbuf_16``, buffered the
slowest clock gate outputs and let the late repairs and the ECO rounds size
the scan flops (section Clock trees). One ``make signoff`` from a clean
checkout of commit ``1c432c8`` (run release-5) passed both revisions, so
the netlist freeze has moved: the frozen design is the base revision that
``make`` builds from commit ``1c432c8``, and the ECO rounds start from its
routed database. Their scripts changed only to size the scan flops. Release
1.1's frozen design is that of run release-3, built from commit
``b1400ad``.

Release 1.3 changes the RTL in the SRAM wrappers, for the power that the
SRAM clocks drew in every cycle (section RTL freeze), and with it the flow's
cell at each SRAM clock pin and the SRAM balance (sections Floorplan and
Clock trees). The outline, the macros' places and the pin order stay as
they are. The first build (run release-6, commit ``8347f88``) missed a goal
of release 1.1, the number of ``clkbuf`` cells, because the halving split
left outlying registers on leaves of their own, so the freeze did not move
on it. The tree stage now merges those small leaves into their neighbours
(section Clock trees). One ``make signoff`` of commit ``e35c9e8`` (run
release-7) passed both revisions and met every goal, so the netlist freeze
has moved: the frozen design is the base revision that ``make`` builds from
commit ``e35c9e8``, and the ECO rounds start from its routed database with
their scripts unchanged. Release 1.2's frozen design is that of run
release-5, built from commit ``1c432c8``.

Release 1.3.1 changes no RTL, constraint command or setting. The flow's
shared code was mended: one procedure makes the SRAM pin cells and the
clock buffers, one list bars the cells that the repairs must not use, and
the pocket boxes and the SRAM clock-pin walk are each derived in one place.
The ECO rounds keep the SRAM input drivers out of their sizing, since the
round's legalization would move a resized one out of its pocket, and no
longer carry a step that found no wiring to drop. Every stage that these
changes touch gives release-7's database when it is run on release-7's
inputs, except that the placed database differs in the orientation of one
buffer, a tie that the placer's mirroring breaks by memory address. The
clock tree stage mirrors again and gives release-7's database. The netlist
freeze therefore stays where release 1.3 put it: the frozen design is the
base revision of run release-7, built from commit ``e35c9e8``, and the ECO
rounds start from its routed database.

Release 1.4 changes the grouper's RTL and four reset values (section RTL
freeze), which no ECO round could carry, so its base revision is built
again. Its first build (run release-9, commit ``24bc979``) failed on the
capacitance of two SRAM output pins and on the ECO revision's bench
configuration, because the routed repair had buffered the first output of
the macro instead of the pin that missed. The routed repair now buffers
each macro output that misses its limit on its own net, at the pin (run
record "First build of release 1.4"). Run release-10 built commit
``427c943``, and both revisions passed sign-off, so the netlist freeze has
moved: the frozen design is the base revision that ``make`` builds from
commit ``427c943``, and the ECO rounds start from its routed database with
their scripts unchanged. Release 1.3's frozen design is that of run
release-7, built from commit ``e35c9e8``.

ECO revision
------------

The 80 MHz revision keeps the netlist function, macros, pins and outline of
the frozen base revision. Timing is closed by ECO rounds on the routed base
database, which may add, resize or move at most 4% of the standard-cell
instances across all rounds together. The base flow already repairs setup
toward 12.5 ns, so that the rounds have little left to do. Software writes
the 80 MHz value of every setting in cycles or samples for this revision
after every ``clk_dfs`` reset (interface document, section Register values
by clock).
