Petrolia-DFS interface
======================

Petrolia-DFS has two sample lanes on its west edge, pulse and detect events
on its east edge, and a four-phase register port on its north edge. This page
gives every port and register and the rules that you need to drive the block
and to check it. All sample and event ports are synchronous to ``clk_dfs``.
The register port, the resets and the scan ports are timed against
``clk_reg``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Edge
     - Description
   * - ``clk_dfs``
     - in
     - 1
     - west
     - Sample clock, 76.8 MHz (80 MHz in the ECO revision)
   * - ``clk_reg``
     - in
     - 1
     - north
     - Register clock, 50 MHz, asynchronous to ``clk_dfs``
   * - ``rst_dfs_n``
     - in
     - 1
     - north
     - Reset of the ``clk_dfs`` domain, active low
   * - ``rst_reg_n``
     - in
     - 1
     - north
     - Reset of the ``clk_reg`` domain, active low
   * - ``seg0_i``, ``seg0_q``
     - in
     - 12 each
     - west
     - Lane 0 complex sample, two's complement
   * - ``seg0_valid``
     - in
     - 1
     - west
     - Lane 0 sample valid
   * - ``seg1_i``, ``seg1_q``, ``seg1_valid``
     - in
     - 12, 12, 1
     - west
     - Lane 1, as lane 0
   * - ``evt_pulse0_valid``
     - out
     - 1
     - east
     - Lane 0 pulse event, high for one cycle
   * - ``evt_pulse0_slope``
     - out
     - 16
     - east
     - Mean chirp slope, signed, 2^-10 frequency units per sample
   * - ``evt_pulse0_freq``
     - out
     - 16
     - east
     - Center frequency, signed, in frequency units
   * - ``evt_pulse0_width``
     - out
     - 16
     - east
     - Pulse width in samples, saturating at 65,535
   * - ``evt_pulse0_cut``
     - out
     - 1
     - east
     - The pulse was closed by a cycle without a valid sample
   * - ``evt_pulse0_cont``
     - out
     - 1
     - east
     - The pulse continues a recorded pulse that was cut
   * - ``evt_pulse0_short``
     - out
     - 1
     - east
     - No slope-valid sample, so the slope is not a mean
   * - ``evt_pulse1_*``
     - out
     - as lane 0
     - east
     - Lane 1 pulse event
   * - ``evt_detect``
     - out
     - 1
     - east
     - Radar detect event, high for one cycle
   * - ``evt_detect_lane``
     - out
     - 1
     - east
     - Lane of the burst that raised the detect event
   * - ``evt_detect_count``
     - out
     - 8
     - east
     - Matching bursts in the window, this one included, saturating at 255
   * - ``reg_req``
     - in
     - 1
     - north
     - Register request
   * - ``reg_ack``
     - out
     - 1
     - north
     - Register acknowledge
   * - ``reg_write``
     - in
     - 1
     - north
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - north
     - Register address (word index)
   * - ``reg_wdata``
     - in
     - 32
     - north
     - Write data
   * - ``reg_rdata``
     - out
     - 32
     - north
     - Read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     - north
     - Scan shift enable, also the test enable of every clock gate
   * - ``scan_mode``
     - in
     - 1
     - north
     - Scan mode, holds the synchronized resets inactive
   * - ``scan_in``
     - in
     - 8
     - north
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - north
     - Scan chain outputs, low until scan is inserted

Every output is driven by a register or a constant, and every output but
``scan_out`` has a defined value in every cycle after the resets have been
applied. Once scan is inserted, ``scan_out`` follows the last flip-flop of
its chain, which is not reset, so it is unknown until a pattern has been
shifted. Event data
ports are zero in cycles in which their valid port is low.

Samples
-------

A lane takes one sample in each ``clk_dfs`` cycle in which its valid port is
high and its enable bit in ``CTRL`` is set. Samples of a disabled lane are
ignored. Cycles without a valid sample may occur at any time, so the block
never stalls the radio. The frequency unit is ``fs / 65536`` for a sample
rate ``fs`` (1,171.875 Hz at 76.8 Msps and 1,220.703125 Hz at 80 Msps), and
a lane reports frequency as the phase step between a sample and the sample
``LAG`` samples earlier, divided by the lag.

Pulse events
------------

A lane raises ``evt_pulseN_valid`` for exactly one cycle for each recorded
pulse, with all other ``evt_pulseN_*`` ports valid in that cycle. The event
appears a fixed number of cycles after the pulse's last sample was on the
west ports (see the latency table in the specification): if the last sample
is on the ports in cycle ``t``, the event is on the east ports in cycle
``t + 20`` with the block's 10 CORDIC iterations, in both revisions (260 ns
at 76.8 MHz and 250 ns at 80 MHz). Pulses narrower than ``MIN_WIDTH`` give
no event. Two events of one lane are at least nine cycles apart.

Detect events
-------------

``evt_detect`` is high for one cycle when the scorer has found at least
``DETECT_COUNT`` consistent bursts of one lane within ``WINDOW`` cycles.
Its latency from the pulses is not fixed.

Register port protocol
----------------------

The port is a four-phase request and acknowledge handshake, synchronous to
``clk_reg``:

#. You drive ``reg_write``, ``reg_addr`` and ``reg_wdata``, then raise
   ``reg_req``. These must stay stable while ``reg_req`` is high.
#. The block carries out the access and raises ``reg_ack``. After a read,
   ``reg_rdata`` holds the data while ``reg_ack`` is high.
#. You lower ``reg_req``.
#. The block lowers ``reg_ack``. You may raise ``reg_req`` for the next
   access once ``reg_ack`` is low.

While ``rst_reg_n`` is high, ``reg_ack`` never falls before ``reg_req``
does. ``reg_rdata`` is zero while ``reg_ack`` is low. An access takes about
eight ``clk_reg`` cycles, because the request and the acknowledge each cross
between the clocks through a two-flop synchronizer. A read of a memory
window waits for its memory port and can take longer (see below).

The block accepts no request while either domain is in reset or while a
reset of the other domain has not yet been seen by its synchronizer. A
request that is still high and not acknowledged when both resets have ended
is carried out afresh and acknowledged once.

Registers
---------

Every register is 32 bits wide. Bits not listed read 0 and ignore writes.
Addresses that are not listed read 0, ignore writes and are acknowledged
normally. All registers but ``PORT_STATUS`` live in the ``clk_dfs`` domain
and are reset by ``rst_dfs_n``. Times are in ``clk_dfs`` cycles and widths
in samples. Their reset values suit the 76.8 MHz revision, and those of
the grouper's widths, gap and timeout and of ``WIDTH_TOL`` hold at both
clocks (see Register values by clock).

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x4446_5301
     - Block identifier
   * - 0x01
     - ``CTRL``
     - RW
     - 0
     - [0] ``LANE0_EN``, [1] ``LANE1_EN``
   * - 0x02
     - ``LAG``
     - RW
     - 0
     - [3:0] lane 0 lag minus 1, [11:8] lane 1 lag minus 1
   * - 0x03
     - ``PORT_STATUS``
     - RW1C
     - 0
     - [0] ``DFS_RESET_SEEN``, set by every ``clk_dfs`` reset (``clk_reg`` domain, reset by ``rst_reg_n``)
   * - 0x04
     - ``THR_HIGH``
     - RW
     - 0x0100
     - [15:0] power that opens a pulse
   * - 0x05
     - ``THR_LOW``
     - RW
     - 0x0080
     - [15:0] power below which a pulse closes
   * - 0x06
     - ``MIN_WIDTH``
     - RW
     - 8
     - [15:0] narrowest recorded pulse; values below 8 act as 8
   * - 0x07
     - ``CONT_GAP``
     - RW
     - 16
     - [7:0] longest gap after a cut for a continuation
   * - 0x08
     - ``BURST_GAP``
     - RW
     - 160,000
     - [31:0] longest space between chirps of one burst
   * - 0x09
     - ``BURST_TIMEOUT``
     - RW
     - 168,192
     - [31:0] age of the last chirp beyond which an open burst closes
   * - 0x0A
     - ``WINDOW``
     - RW
     - 921,600,000
     - [31:0] scoring window (12 s at 76.8 MHz)
   * - 0x0B
     - ``CHIRP_WIDTH_MIN``
     - RW
     - 3,072
     - [15:0] narrowest chirp admitted to a burst
   * - 0x0C
     - ``CHIRP_WIDTH_MAX``
     - RW
     - 8,192
     - [15:0] widest chirp admitted to a burst
   * - 0x0D
     - ``CHIRP_SLOPE_MIN``
     - RW
     - 256
     - [15:0] smallest slope magnitude admitted to a burst
   * - 0x0E
     - ``FREQ_TOL``
     - RW
     - 2,048
     - [15:0] center frequency tolerance between bursts
   * - 0x0F
     - ``WIDTH_TOL``
     - RW
     - 128
     - [10:0] width tolerance between bursts, in units of 32 samples
   * - 0x10
     - ``DETECT_COUNT``
     - RW
     - 8
     - [7:0] matching bursts that raise a detect event; 0 disables detection
   * - 0x11
     - ``STATUS``
     - RW1C
     - 0
     - [0] ``DETECTED``, set by every detect event
   * - 0x20
     - ``DROPPED0``
     - RO
     - 0
     - Lane 0 pulses narrower than ``MIN_WIDTH``
   * - 0x21
     - ``DROPPED1``
     - RO
     - 0
     - Lane 1 pulses narrower than ``MIN_WIDTH``
   * - 0x22
     - ``PULSES0``
     - RO
     - 0
     - Lane 0 pulses recorded
   * - 0x23
     - ``PULSES1``
     - RO
     - 0
     - Lane 1 pulses recorded
   * - 0x24
     - ``FIFO_OVERFLOWS``
     - RO
     - 0
     - Records lost because a writer FIFO was full
   * - 0x25
     - ``RECORD_OVERRUNS``
     - RO
     - 0
     - Records overwritten before the grouper read them
   * - 0x26
     - ``SCREENED``
     - RO
     - 0
     - Chirps that failed the chirp screen and were not cut
   * - 0x27
     - ``BURSTS``
     - RO
     - 0
     - Burst entries written
   * - 0x28
     - ``BURSTS_LOST``
     - RO
     - 0
     - Valid burst entries overwritten by a new burst
   * - 0x29
     - ``DETECTS``
     - RO
     - 0
     - Detect events
   * - 0x2A
     - ``TIME``
     - RO
     - 0
     - Free-running ``clk_dfs`` cycle count
   * - 0x2B
     - ``RECORD_POINTERS``
     - RO
     - 0
     - [9:0] record write pointer, [25:16] grouper read pointer, each with its wrap bit on top
   * - 0x2C
     - ``BURST_POINTER``
     - RO
     - 0
     - [7:0] next burst entry to be written
   * - 0x2D
     - ``PIECES_DISCARDED``
     - RO
     - 0
     - Held cut pieces discarded, because the lane's next record did not continue them or records were overrun
   * - 0x40
     - ``RECORD_INDEX``
     - RW
     - 0
     - [8:0] pulse record read by the record window
   * - 0x41 to 0x43
     - ``RECORD_WORD0`` to ``RECORD_WORD2``
     - RO
     - 0
     - Words 0 to 2 of the pulse record at ``RECORD_INDEX``
   * - 0x48
     - ``BURST_INDEX``
     - RW
     - 0
     - [7:0] burst entry read by the burst window
   * - 0x49, 0x4A
     - ``BURST_WORD0``, ``BURST_WORD1``
     - RO
     - 0
     - Words 0 and 1 of the burst entry at ``BURST_INDEX``
   * - 0x4B
     - ``BURST_VALID``
     - RO
     - 0
     - [0] valid flag of the burst entry at ``BURST_INDEX``

Counters are 32 bits wide, wrap, and are cleared only by ``rst_dfs_n``.
``TIME`` is 0 in the first ``clk_dfs`` cycle after the synchronized reset is
released and counts every cycle after it.

Register values by clock
~~~~~~~~~~~~~~~~~~~~~~~~

The registers below count ``clk_dfs`` cycles or samples, or use the
frequency unit, which is a fraction of the sample rate. After every
``clk_dfs`` reset, before it enables the lanes, the driver must write every
register in the table with the value for its clock. ``DFS_RESET_SEEN`` tells
it that such a reset has occurred.

``CHIRP_WIDTH_MIN``, ``CHIRP_WIDTH_MAX``, ``BURST_GAP``,
``BURST_TIMEOUT`` and ``WIDTH_TOL`` are derived from the long-pulse chirp
radar so that one value holds at both clocks (specification, section Burst
settings), and they reset to that value.

The other values keep the time or frequency of the reset value at 80 MHz,
rounded down for a minimum and up for a maximum or a tolerance. The 80 MHz
revision has the same netlist function and therefore the same reset values,
so at reset its window is 11.52 s, its continuation gap is 4% shorter in
time, and its frequency tolerance and slope limit are 4% and 8.5% larger in
hertz.

.. list-table::
   :header-rows: 1

   * - Register
     - Unit
     - Reset value
     - 76.8 MHz
     - Equals at 76.8 MHz
     - 80 MHz
     - Equals at 80 MHz
   * - ``MIN_WIDTH``
     - samples
     - 8
     - 8
     - 0.104 us
     - 8
     - 0.100 us
   * - ``CONT_GAP``
     - cycles
     - 16
     - 16
     - 0.208 us
     - 17
     - 0.213 us
   * - ``BURST_GAP``
     - cycles
     - 160,000
     - 160,000
     - 2.083 ms
     - 160,000
     - 2.000 ms
   * - ``BURST_TIMEOUT``
     - cycles
     - 168,192
     - 168,192
     - 2.190 ms
     - 168,192
     - 2.102 ms
   * - ``WINDOW``
     - cycles
     - 921,600,000
     - 921,600,000
     - 12.00 s
     - 960,000,000
     - 12.00 s
   * - ``CHIRP_WIDTH_MIN``
     - samples
     - 3,072
     - 3,072
     - 40.00 us
     - 3,072
     - 38.40 us
   * - ``CHIRP_WIDTH_MAX``
     - samples
     - 8,192
     - 8,192
     - 106.67 us
     - 8,192
     - 102.40 us
   * - ``WIDTH_TOL``
     - 32 samples
     - 128
     - 128
     - 53.33 us
     - 128
     - 51.20 us
   * - ``FREQ_TOL``
     - ``fs / 65536``
     - 2,048
     - 2,048
     - 2.400 MHz
     - 1,967
     - 2.401 MHz
   * - ``CHIRP_SLOPE_MIN``
     - 2^-10 frequency units a sample
     - 256
     - 256
     - 22.50 MHz/ms
     - 235
     - 22.41 MHz/ms

``MIN_WIDTH`` stays at 8, the smallest value that takes effect. ``TIME`` and
the timestamps of the memory windows also count cycles, so ``TIME`` wraps
after 55.9 s at 76.8 MHz and after 53.7 s at 80 MHz. Every other figure in
cycles on this page holds in both revisions.

With these values each burst of the long-pulse chirp radar gives one burst
entry with the exact chirp count at both clocks, as long as the bursts are
more than ``BURST_GAP`` apart. A chirp that valid gaps cut is scored whole,
as long as one of its pieces is at least 256 + L samples wide, because the
grouper holds a cut piece that fails the screen until its continuation
arrives, and ``PIECES_DISCARDED`` counts the held pieces that no
continuation followed.

Memory windows
--------------

Each read of a window word reads the memory again. Pulse records and burst
entries are laid out as follows.

.. list-table:: Pulse record
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - [31:0]
     - ``TIME`` in the cycle in which the pulse event is on the east ports
   * - 1
     - [31:16], [15:0]
     - Mean slope, center frequency (as the event)
   * - 2
     - [31], [30], [29], [28], [15:0]
     - Lane, cut, continuation, short, width

.. list-table:: Burst entry
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - [31:0]
     - Record time that the first chirp had when it opened the burst (for a cut first chirp, the time of the piece that passed the screen)
   * - 1
     - [31]
     - Lane
   * - 1
     - [30:29]
     - Chirp count, 1 to 3
   * - 1
     - [28:27]
     - Slope sign: 01 every chirp rising, 10 every chirp falling, 11 mixed, 00 a chirp without a reliable slope
   * - 1
     - [26:16]
     - First chirp's width divided by 32, saturating at 2,047
   * - 1
     - [15:0]
     - First chirp's center frequency

A record window read returns 0 for an index that has not been written since
the reset, because memory contents are never reset. A burst window read
returns 0 for an entry whose valid flag is clear.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Record writer, grouper and a ``RECORD_WORD`` read on the record memory in one cycle
     - Fixed priority: writer, then grouper, then the read. The grouper reads at most one record in four cycles and the writer needs at most two cycles in nine, so the read is served within 16 cycles.
   * - ``RECORD_WORD`` read of a record that the writer overwrites in the same cycle
     - The writer goes first, so the read returns the new record.
   * - Grouper, scorer and a ``BURST_WORD`` read on the burst memory in one cycle
     - Fixed priority: grouper, then scorer, then the read. A scoring scan holds the port for up to 260 cycles, so the read can wait that long.
   * - Register write and a hardware update of one register in one cycle
     - Hardware sets of a sticky bit win over a write that clears it. Counters and ``TIME`` ignore writes.
   * - Write of ``RECORD_INDEX`` or ``BURST_INDEX`` and a window read
     - Accesses are carried out one at a time in the order in which they are acknowledged.
   * - New burst while the burst memory holds 256 valid entries
     - The new burst overwrites the oldest entry, and ``BURSTS_LOST`` counts it.
   * - Pulse record written while the grouper is 512 records behind
     - The oldest unread record is lost. The grouper skips to the oldest record still in memory, and ``RECORD_OVERRUNS`` counts each lost one.
   * - Write to ``LAG`` or ``CTRL`` while samples are in the pipeline
     - Samples already taken keep the lag they were taken at. The fit restarts when the first sample at the new lag reaches it.
   * - Write to ``CONT_GAP`` or ``MIN_WIDTH`` while a pulse is open
     - ``CONT_GAP`` applies when a pulse opens, ``MIN_WIDTH`` when it closes.

Resets
------

Each reset is asserted asynchronously in its own domain and released through
a two-flop synchronizer in that domain. Each reset is also passed into the
other domain through a two-flop synchronizer and used there as a synchronous
clear of the handshake registers, so a reset of one domain never clears a
register of the other domain asynchronously.

Each reset must be held low for at least 4 ``clk_reg`` cycles (80 ns), alone
or together. This covers the other domain's synchronizer at the slower clock
and the release synchronizer of each domain.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_dfs_n`` alone
     - Clears the lanes, the framer, the writer, the grouper, the scorer and every ``clk_dfs`` register. Lane enables reset to off, so nothing is scored until software enables the lanes again. Sets ``DFS_RESET_SEEN`` in ``PORT_STATUS``. Memory contents are kept, and burst valid flags are cleared.
   * - ``rst_reg_n`` alone
     - Clears the port front end and ``PORT_STATUS``. The ``clk_dfs`` registers and the lanes are not touched.
   * - both
     - Both effects. ``DFS_RESET_SEEN`` reads 1 afterwards if ``rst_dfs_n`` is released at least three ``clk_reg`` cycles after ``rst_reg_n``, and 0 if less than two. For an access in progress, where the two columns of section Reset during a register access differ, the ``rst_reg_n`` column holds.

Reset during a register access
------------------------------

The phases below are those seen by the synchronizers, so a phase ends up to
two ``clk_reg`` cycles after the pin shows it. For example, an access that
the ``clk_dfs`` side completed just before ``rst_dfs_n`` fell can still raise
``reg_ack`` up to two ``clk_reg`` cycles into that reset. It is not repeated,
and a write that it made is cleared by the reset.

.. list-table::
   :header-rows: 1

   * - Phase of the access
     - ``rst_dfs_n`` alone
     - ``rst_reg_n`` alone
   * - ``reg_req`` high, not yet seen
     - The request waits until the ``clk_dfs`` domain is out of reset, then it is carried out.
     - The request is taken as new once the reset has ended.
   * - Request crossing, or carried out in ``clk_dfs``, before ``reg_ack``
     - The access is dropped. A write may or may not have taken effect before the reset, and the reset clears it. The front end returns to idle and, since ``reg_req`` is still high, carries the request out afresh once the ``clk_dfs`` domain is out of reset, and acknowledges it once.
     - ``reg_ack`` stays low. The ``clk_dfs`` side drops the access. A write that had already taken effect stays. A request still high after the reset is carried out afresh.
   * - ``reg_ack`` high
     - ``reg_ack`` stays high until ``reg_req`` falls. The access is not repeated.
     - ``reg_ack`` falls with the reset. A request still high after the reset is carried out afresh.
   * - ``reg_req`` low, ``reg_ack`` still high
     - ``reg_ack`` falls as usual.
     - ``reg_ack`` falls with the reset.

Scan
----

Scan chains are inserted by the flow. There are eight chains, from
``scan_in[n]`` to ``scan_out[n]``, shifted while ``scan_en`` is high. No
chain mixes the two clock domains, and synchronizer flip-flops are not on a
chain. With ``scan_mode`` high, the synchronized resets are held inactive,
so only the reset ports reset the flip-flops. Functional use needs
``scan_en`` and ``scan_mode`` low.
