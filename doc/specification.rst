Calorimeter trigger processor core: specification
=================================================

The calorimeter trigger processor core finds energy clusters in one 7 x 4
tower region of a calorimeter at the 33.3 MHz crossing rate and keeps its
results until the level-0 accept. It runs on one 133.3 MHz clock (``clk``),
so one event of four input beats arrives at most every four cycles. A feeder
deals the events to four identical tiles in turn, and each tile runs a
16-step microprogram on its event. A sort network in the middle of the block
collects each tile's 28 tower codes, keeps the seven highest and sends a
160-bit record to the result port. The same record is written into a latency
buffer of five single-port SRAMs, and records that receive an accept are
copied into a two-port SRAM FIFO and read out on a 32-bit valid/ready port.
Microprograms, thresholds and masks are loaded over a serial register ring on
its own 20 MHz clock (``ring_clk``).

The neighbour-exchange scheme, in which every processing element owns one
tower and trades operands with its north, east, south and west neighbours
in lock-step, follows *LHCb base-line level-0 trigger 3D-Flow
implementation*, section 2.3, and *Fast particles identification in
programmable form at level-0 trigger by means of the 3D-Flow system*,
section 1. The pipelined accept buffering follows the same LHCb document,
sections 6.3.6 and 6.3.7. Their board, crate and cable details do not apply.

Ports, registers and the ring map are specified in :doc:`interface`.

Size parameter
--------------

``COLUMNS`` is the number of processing-element columns of a tile. A tile
always has 4 rows. Every width follows from ``COLUMNS`` by the rules below.
The design is built at ``COLUMNS = 7``, the count whose trial synthesis
came nearest the planned 18,000 cells a tile (run R01).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Rule
     - At 7 columns
   * - Towers in the region
     - 4 x COLUMNS
     - 28
   * - Towers with the halo
     - 6 x (COLUMNS + 2)
     - 54
   * - Input beat
     - towers with halo x 16 / 4
     - 216 bits
   * - Code beat
     - towers x 13 / 4
     - 91 bits
   * - Position
     - clog2(towers)
     - 5 bits
   * - Total Et
     - clog2(towers x 510 + 1)
     - 14 bits
   * - Candidates
     - COLUMNS
     - 7
   * - Record
     - candidates x (13 + position) + total Et + 2, zero-padded to a multiple of 32
     - 142 bits in 160
   * - Result beat
     - record / 4
     - 40 bits
   * - Words of a buffered record, and latency-buffer SRAMs
     - (record bits + 12) / 32, rounded up
     - 5

Towers and events
-----------------

An event is the 54 towers of the region and its one-tower halo. The towers
form a grid of ``COLUMNS + 2`` columns (x = 0 at the west) and 6 rows (y = 0
at the south). The region is x = 1 to COLUMNS and y = 1 to 4; all other
towers are the halo. Tower ``i = y * (COLUMNS + 2) + x`` carries an 8-bit
electromagnetic Et (EM) and an 8-bit hadronic Et (HAD). Its tower Et is
``EM + HAD`` (at most 510).

A region tower has the position ``p = (y - 1) * COLUMNS + (x - 1)``, from 0
at the south-west corner to 27 at the north-east corner. Row ``r = y - 1``
and column ``c = x - 1`` of the element array follow the same order.

Input framing
~~~~~~~~~~~~~

An event arrives as four beats on ``tower_data`` with ``tower_valid`` high.
The event is a vector in which tower ``i`` has EM in bits ``16i + 7 .. 16i``
and HAD in bits ``16i + 15 .. 16i + 8``, and beat ``b`` carries its
quarter ``b``, from the low end. At 7 columns a beat is 13.5 towers, so
towers 13, 27 and 40 are split between two beats.
``tower_start`` is high with beat 0 only. Beats of one event may be separated
by idle cycles, and so may events.

Each complete event receives the next event number ``n``, a 12-bit count
from 0 after the core reset that wraps at 4096. Two framing errors are
detected and counted in ``frame_errors``:

* a beat with ``tower_start`` high while an event is partly received: the
  partial event is discarded and the beat starts the event again, with the
  same event number;
* a beat with ``tower_start`` low while no event is in progress: the beat is
  discarded.

``tower_start`` is ignored while ``tower_valid`` is low. A discarded event
produces no record and consumes no event number.

Masks
~~~~~

Each of the 54 towers has a mask bit in the configuration. A masked tower
enters the tiles and the total Et with EM and HAD of zero. The total Et of
an event is the exact sum of the tower Et of its 28 masked region towers.

Tiles and rotation
------------------

Event ``n`` is processed by tile ``n mod 4``, and its tag is ``n mod 4``.
Because an event takes at least four cycles to arrive, every tile has 16
cycles for each of its events. No stage stalls, so the latency is fixed by
construction.

A tile contains a ``COLUMNS`` x 4 array of processing elements, one for each
region tower, surrounded by 26 halo positions, one for each halo tower. The
tile stages beats 0 to 2 of an event while its previous event runs, and loads
the whole event into the array in one load cycle after beat 3 arrives.

Processing element
~~~~~~~~~~~~~~~~~~

Each element holds four 10-bit registers ``R0`` to ``R3``, a 10-bit output
register ``O`` that its four neighbours read, and two flags ``F`` and ``G``.
In the load cycle ``R0`` receives the tower's EM and ``R1`` its HAD. No other
register or flag of an element is written by the load, so a program must
write a register before it reads it.

Each halo position holds its tower Et in ``ET`` (written in the load cycle)
and an output register ``O``. It has no adder. It obeys only the ``a_sel``
and ``out`` fields of the microinstruction (see below): it loads ``O`` with
``ET`` for ``out`` = sum or reg, or for pass with a register as ``a_sel``; and
with the neighbour's ``O`` for pass with a direction as ``a_sel``.

A neighbour operand (N, E, S or W) is the ``O`` register of the position one
step north (y + 1), east (x + 1), south (y - 1) or west (x - 1). A position
outside the 6 x (COLUMNS + 2) grid reads as zero.

All additions saturate at 1023.

Microinstruction
~~~~~~~~~~~~~~~~

A step executes one 16-bit microinstruction in every element and halo
position at once. All operands are read before any register is written.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 2:0
     - ``a_sel``
     - operand A: 0 to 3 are R0 to R3, 4 N, 5 E, 6 S, 7 W
   * - 5:3
     - ``b_sel``
     - operand B, coded as ``a_sel``
   * - 7:6
     - ``dst``
     - register that receives the sum
   * - 8
     - ``wr``
     - 1: ``R[dst] = sat(A + B)``
   * - 10:9
     - ``c_reg``
     - register compared with operand B
   * - 12:11
     - ``flag_op``
     - 0: none, 1: ``F = cmp``, 2: ``F = F and cmp``, 3: ``G = cmp``
   * - 13
     - ``cmp_gt``
     - 0: ``cmp = R[c_reg] >= B``, 1: ``cmp = R[c_reg] > B``
   * - 15:14
     - ``out``
     - 0: hold, 1: ``O = sat(A + B)``, 2: ``O = R[c_reg]``, 3: ``O = A`` (pass)

The all-zero word changes nothing and is the no-operation.

Program timing
~~~~~~~~~~~~~~

The load happens in cycle ``L``. Step ``s`` (1 to 16) executes word ``s - 1``
of the program store and writes its results at the end of cycle ``L + s``.
The code registers capture the code of every tower at the end of cycle
``L + 17`` from ``R2``, ``R3``, ``F`` and ``G`` and the thresholds of that
event. The next event of the same tile can load in cycle ``L + 16``, the
cycle of step 16. That load writes only ``R0``, ``R1`` and the halo ``ET``,
and it takes precedence over a step-16 write to ``R0`` or ``R1``. Since every
load replaces ``R0`` and ``R1`` before the next program runs, a step-16 write
to them never has an effect, at any event rate. The codes are formed only
from ``R2``, ``R3``, ``F`` and ``G``, which no load writes, so the results do
not depend on the spacing of events as long as the program writes ``R2``,
``R3``, ``O``, ``F`` and ``G`` before it reads them. The reference model
checks every program of the test cases against these rules.

Default program
~~~~~~~~~~~~~~~

The default program forms the tower Et, the 2 x 2 cluster sum of the tower
with its north, east and north-east neighbours, the isolation sum of the
other five towers of its 3 x 3 window, and the local-maximum flag. Diagonal
neighbours are reached by passing values through the output registers: after
a pass from the north, the east neighbour's ``O`` holds the north-east tower
Et. The local maximum is a strict order, so that of two equal neighbouring
towers at most one wins: a tower beats an equal neighbour to its north (N,
NE, NW) and to its east (E), and must exceed its W, S, SE and SW neighbours.

.. list-table::
   :header-rows: 1

   * - Step
     - Word
     - Operation
     - Compare
     - Output
   * - 1
     - ``0x7948``
     - R1 = EM + HAD (tower Et T)
     - G = EM > HAD
     - O = T
   * - 2
     - ``0x0BA1``
     - R2 = T + N
     - F = T >= N
     - hold
   * - 3
     - ``0x13AA``
     - R2 = R2 + E
     - F &= T >= E
     - hold
   * - 4
     - ``0x33F7``
     - R3 = W + S
     - F &= T > S
     - hold
   * - 5
     - ``0xF23C``
     - none
     - F &= T > W
     - O = N (pass)
   * - 6
     - ``0x13AA``
     - R2 = R2 + E (NE)
     - F &= T >= NE
     - hold
   * - 7
     - ``0x93FB``
     - R3 = R3 + W (NW)
     - F &= T >= NW
     - O = T
   * - 8
     - ``0xC006``
     - none
     - none
     - O = S (pass)
   * - 9
     - ``0x33EB``
     - R3 = R3 + E (SE)
     - F &= T > SE
     - hold
   * - 10
     - ``0x33FB``
     - R3 = R3 + W (SW)
     - F &= T > SW
     - hold
   * - 11 to 16
     - ``0x0000``
     - none
     - none
     - hold

After step 10, ``R2`` holds the cluster Et, ``R3`` the isolation sum, ``F``
the local-maximum flag and ``G`` the electromagnetic flag. The program uses
10 of the 16 steps. The reference model (``model/``) runs it on every test
event and checks it against a direct computation from the tower grid.

Tower code
~~~~~~~~~~

Each tower's 13-bit code is formed from the final ``R2`` (cluster Et C),
``R3`` (isolation sum I), ``F`` and ``G``, with the tile's seed threshold and
isolation threshold. The tower is a candidate when ``F`` is 1 and
``C >= seed_threshold``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Candidate
     - Otherwise
   * - 9:0
     - Et
     - C
     - 0
   * - 10
     - isolated
     - ``I <= isolation_threshold``
     - 0
   * - 12:11
     - type
     - 3 if C = 1023, else 1 if G, else 2
     - 0

Type 1 is electromagnetic (EM above HAD in the seed tower), 2 hadronic and 3
saturated.

Tile output
~~~~~~~~~~~

A tile sends its 28 codes as four beats on ``code_data`` in consecutive
cycles, with ``code_valid`` high and ``code_start`` high on beat 0. Beat
``k`` is row ``k``: the code of position ``COLUMNS * k + j`` is in bits
``13j + 12 .. 13j``.

Sort network and record
-----------------------

Events reach the sort network at least four cycles apart, so it never sees
two tiles at once. For each event it selects the ``COLUMNS`` codes with the
highest Et. Of two equal Et values the lower position ranks higher, so the
result is unique even when many codes are zero.

The record holds the candidates in rank order, then the total Et, then the
tag:

.. list-table::
   :header-rows: 1

   * - Bits (7 columns)
     - Field
   * - ``18i + 12 .. 18i``
     - code of candidate ``i`` (i = 0 to 6, 0 is the highest)
   * - ``18i + 17 .. 18i + 13``
     - position of candidate ``i``
   * - 139:126
     - total Et
   * - 141:140
     - tag (n mod 4)
   * - 159:142
     - zero on ``result_data``, and bits 159:148 hold the event number in
       the latency buffer

At other column counts the fields keep this order with their own widths, and
zero bits fill the record to a multiple of 32. The record leaves on
``result_data`` as four beats in consecutive cycles, beat ``k`` holding bits
``40k + 39 .. 40k``, with ``result_valid`` high and ``result_start`` high on
beat 0.

Latency
~~~~~~~

If the last beat of an event is on ``tower_data`` in cycle ``c``, beat 0 of
its record is on ``result_data`` in cycle ``c + 30``, for every event and
whatever the gaps between events or between beats. The limit is 32.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
     - Total
   * - Input register at the west edge
     - 1
     - 1
   * - Spine to the tile's port register
     - 1
     - 2
   * - Load of the elements and halo positions
     - 1
     - 3
   * - 16 program steps
     - 16
     - 19
   * - Code registers
     - 1
     - 20
   * - Code beats 0 to 3 into the sort network
     - 4
     - 24
   * - Sort of the last beat and merge into the top seven
     - 3
     - 27
   * - Record assembly, total Et, tag
     - 1
     - 28
   * - Record to the east edge, result output register
     - 2
     - 30

Latency buffer and accepts
--------------------------

Each record is written into the latency buffer at address ``n mod 256``
together with its 12-bit event number ``n``, which takes the top 12 bits of
the last word (record bits 159:148). Word ``k`` (bits ``32k + 31 .. 32k``)
goes into SRAM ``k``. The buffer therefore holds the last 256 records, each
marked with its event. At a column count whose record leaves fewer than 12
zero bits, the buffered record is one word longer than the record, and the
event number again takes the top 12 bits of its last word.

``accept_event`` carries the 12-bit number of an accepted event while
``accept_valid`` is high. An accept for event ``e`` is in the window while
the record of ``e`` has been written and fewer than 256 later records have
been written since. The window is checked when the accept arrives, and again
in every cycle in which the accept is at the head of the queue, also while
the readout stalls. An accept that is outside the window at either check is
dropped and counted in ``window_drops``, also when the queue is full. One in
the window that finds the eight-entry accept queue full is dropped and
counted in ``queue_drops``. An accept is ignored, and not counted, while
``accept_enable`` is 0.

Every entry was in the window when it arrived and reaches the head of the
queue within about 256 records, since each entry ahead of it leaves at the
end of its own window at the latest. Its age is therefore checked long before
the 12-bit event numbers wrap, however long the readout stalls. A check only
at the read would take an accept that waited through 4,096 or more records
for a recent one.

The write of record ``e`` and an accept for ``e`` meet at one address. An
accept sampled at the rising edge that launches beat 0 of ``e`` on
``result_data``, or earlier, finds ``e`` unwritten and is dropped. One
sampled two or more edges later finds it written. For the edge in between,
the order is free. The same holds for the write of ``e + 256``, which ends
the window of ``e``.

Reads of the latency buffer use the cycles in which no record is written.
The queue is served in order. A record is read only when the FIFO's SRAM has
a record's words free (five at 7 columns). All the SRAMs are read at once and
the words enter the FIFO in order, word 0 first.

Readout
-------

The FIFO is written on port A and read on port B of the two-port SRAM, both
on ``clk``. The FIFO's SRAM holds 256 words, and up to three more wait in
the port's output registers, so the port holds at most 259.
``readout_valid`` and ``readout_ready`` follow the usual handshake: a word
moves at a rising edge at which both are high, and once ``readout_valid`` is
high it stays high, with ``readout_data`` and ``readout_last`` unchanged,
until the word moves. ``readout_last`` marks the last word of each record
(word 4 at 7 columns). A reader matches every record to its accept by the
event number in bits 31:20 of that word. Accepts that were dropped leave no
record, so the numbers also show where drops occurred. With
``readout_ready`` held high the port delivers one word every cycle. Since a
record takes a cycle for each of its words to enter the FIFO, the readout
sustains at most four accepts in as many events as a record has words, and
further accepts fill the queue and are dropped. While ``readout_ready`` is
high, the reader samples the first word of an accepted record at most 9
``clk`` edges after the later of the edge that samples the accept and the
edge that takes the last word of the record before it (8 when no record
write takes the read's cycle), and one edge more for each accept ahead of it
that is dropped at the head of the queue.

Configuration and the ring
--------------------------

The configuration is the program and thresholds of each tile, and the tower
masks and ``accept_enable`` at the top. Each item is held twice: in the ring,
a chain of registers on ``ring_clk``, and in shadow registers on ``clk`` that
the logic uses. The core reset loads the shadow registers with the default
configuration:

.. list-table::
   :header-rows: 1

   * - Item
     - Default
   * - Program of each tile
     - the default program
   * - ``seed_threshold``
     - 10
   * - ``isolation_threshold``
     - 40
   * - Tower masks
     - all 0 (no tower masked)
   * - ``accept_enable``
     - 1

Shifting
~~~~~~~~

At a rising edge of ``ring_clk`` with ``ring_shift`` high every ring bit moves
one place toward ``ring_out`` and ``ring_in`` enters at the far end. The ring
order and the bit layout of each segment are given in :doc:`interface`. After
as many shifts as the ring has bits, it holds exactly the bits shifted in,
and it has shifted out its previous contents, first bit first.

Commit
~~~~~~

A rising edge with ``ring_update`` high takes an update, after the shift
of that edge if ``ring_shift`` is high too. From that edge on ``ctp_ring``
ignores ``ring_shift`` and ``ring_update`` and drives ``ring_out`` high, and
at the next edge the commit starts, unless a reset sampled at the update's
edge forbids it (section "Resets"). The commit is a four-phase handshake
between ``ctp_ring`` on ``ring_clk`` and ``ctp_config`` on ``clk``:

#. ``ctp_ring`` raises the level ``ring_commit``, one edge after the
   update.
#. ``ctp_config`` synchronizes ``ring_commit``, waits four more cycles so
   that every tile's own synchronizer has settled, and chooses the switching
   event ``N`` at the seventh ``clk`` edge after the ``ring_clk`` edge that
   raises ``ring_commit``, or at the eighth where its synchronizer takes one
   edge more. ``N`` is the first event whose beat 0 is sampled at that edge
   or later.
#. The top's masks and ``accept_enable`` switch at the edge after the choice
   if no event is partly received then, else at the edge after the beat 0
   that starts that event again, or at the second edge after its beat 3. An
   accept sampled at the switching edge or later sees the new
   ``accept_enable``, an earlier one the old. Each tile switches at the load
   of its first event numbered ``N`` or later; ``cfg_apply`` accompanies
   beat 0 of that event on the tile's feed. Because the control word of step
   1 is fetched in the load cycle itself, a tile that switches at a load
   takes that word from its ring segment, which the commit holds still, and
   the shadow store receives the whole segment at the same edge. A tile that
   has no event in progress switches at once on a ``cfg_apply`` without
   ``feed_valid``. With no events at all, every tile switches within a few
   cycles of the choice of ``N``.
#. Once every tile has switched, ``ctp_config`` captures the status counters
   and raises its acknowledgment. ``ctp_ring`` synchronizes it, loads the
   status segment, and lowers ``ring_commit``. ``ctp_config`` then lowers
   the acknowledgment, and ``ctp_ring`` ends the commit once it sees it low.

Every event below ``N`` is processed entirely with the old configuration and
every event from ``N`` on entirely with the new one, in every tile. The
status segment records ``N``.

``ring_out`` is high from the edge that takes ``ring_update`` until the
commit ends. The status segment then presents its first bit, which is always
0, so a controller polls ``ring_out`` without shifting until it reads 0. A
commit ends within 64 ``ring_clk`` cycles of ``ring_update``, provided that
``clk`` runs, the core is not in reset, and no incomplete event waits at the
input. An incomplete event holds back the commit until its beat 3 arrives,
and the 64 cycles then count from the ``ring_clk`` edge after that beat.

Resets
------

Each clock domain has its own active-low reset, asserted asynchronously and
released through a two-stage synchronizer (``ctp_reset_sync``) at the top.
The tiles receive the released resets and time them as synchronous inputs.
The first rising edge at which a port accepts a transfer is the third edge
of its clock at which the reset input is sampled high. Transfers at the
first two edges are ignored. The ring's ports are the exception: their
first transfer is taken at the fourth edge (section "Resets on the ring
clock").

Core reset (``rst_n``)
   Empties the feeder, the tiles, the sort network, the result port, the
   latency buffer's bookkeeping (no record counts as written), the accept
   queue and the FIFO, clears the status counters and the event number, and
   loads the default configuration into the shadow registers.
   ``result_valid`` and ``readout_valid`` are low during the reset. The
   configuration segments of the ring keep their contents. The status
   segment holds the core's status, so it is cleared and reads 0 after the
   reset, in step with the counters that it reports. A commit in progress
   is abandoned: ``ring_commit`` falls as soon as ``rst_n`` is asserted, no
   status is captured, and the ring's handshake is cleared at a ``ring_clk``
   edge. After a core reset, however short, the core therefore never sees a
   ``ring_commit`` raised before it, and every tile holds the default
   configuration until the next commit.

Ring reset (``ring_rst_n``)
   Clears every ring bit and holds ``ring_out`` at 0, while no commit is in
   progress. During a commit the ring bits and the handshake are left alone,
   so the commit completes with the data it started with, and the reset takes
   effect after the commit if it is still sampled low at the edge that
   lowers ``ring_commit`` (section "Resets on the ring clock"). The core keeps
   running on its shadow configuration. Shifts and updates are ignored while
   the ring reset is applied.

Power-up
   Both resets must be asserted together at power-up, when ``ring_commit``
   and the ring bits can hold any value. The core reset clears
   ``ring_commit`` and the handshake, so the ring reset then clears every
   ring bit by the fourth ``ring_clk`` edge, and the core starts with the
   default configuration, whatever state the ring powered up in.
   ``ring_out`` is 0 from the assertion.

Resets on the ring clock
~~~~~~~~~~~~~~~~~~~~~~~~

Both resets fall at any phase of ``ring_clk``. Inside ``ctp_ring`` each
released reset is sampled by one register without a reset, ``keep`` for
the ring reset and ``core_ok`` for the core reset, and every register input and clock-gate
enable of the ring, in the top and in the four tiles, reads the resets only
through these two. A fall therefore acts at a ``ring_clk`` edge, the same
edge for every segment. ``keep`` is held high while a commit runs, and
drives the tiles' ``ring_rst_n`` inputs, so the tiles clear their segments
at the same edge as the top. Only three places take a reset between edges,
and none of them feeds the ring's logic: ``ring_commit`` and the busy flag
of ``ring_out`` take the core reset's clear, so that the core sees
``ring_commit`` fall at once, and ``ring_out`` is masked by both released
resets.

The sampling register takes the synchronizer's output, whose fall follows
the port at once and whose rise comes two edges after the port's, so the
ring takes a release one edge later than the other ports. Sampling the
synchronizer's first stage instead would keep 1.4's edge, but a reset
synchronizer's first stage must feed its second stage alone.

In the table, edge S is the first ``ring_clk`` edge that samples the
reset's fall and edge R the first edge that samples its rise at the
port. Where the
fall comes within the sampling register's setup and hold window, either
that edge or the next is edge S, and the outcome is one of the two rows
that follow, never a mix of them, since every segment reads the same
register.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``ring_rst_n`` falls, no commit in progress
     - a shift at edge S still moves the ring, and every ring bit is
       cleared at S + 1 and at each edge while the reset is sampled low.
       An update at S starts no commit. An update at S - 1 starts its
       commit at S, which then completes, as in the next row.
   * - ``ring_rst_n`` falls during a commit
     - no effect until the edge that lowers ``ring_commit``, the fourth
       edge before the first edge F that samples ``ring_out`` low. If the
       reset is still sampled low there, every ring bit is cleared from the
       next edge, including the status just loaded, which is the case when
       R is F - 5 or later. Else the reset has no effect.
   * - ``ring_rst_n`` rises
     - ``keep`` rises at R + 2. The first shift or update is taken at
       R + 3, the fourth edge that samples the reset high, one edge later
       than in release 1.4, and a commit from that update starts at R + 4.
   * - ``rst_n`` falls, no commit in progress
     - the status segment is cleared at S + 1 and held at 0 while the reset
       is sampled low. The configuration segments keep their contents and
       still shift. An update at S or later starts no commit.
   * - ``rst_n`` falls during a commit, or one edge after an update
     - ``ring_commit`` falls within 6.8 ns of the fall. The handshake is
       cleared at S + 1, so the commit is abandoned and never resumes. The
       ring ignores ``ring_shift`` until S + 1, and with ``ring_shift`` high
       every segment shifts together from S + 2. The configuration
       segments hold what they held at S + 1, apart from those shifts, and
       the status segment is cleared at S + 1.
   * - ``rst_n`` falls during a commit with ``ring_rst_n`` sampled low
     - as the row above, and ``keep`` samples the ring reset at S + 1. If
       it is sampled low there, every segment of the top and the four tiles
       is cleared from S + 2, else none is.
   * - ``rst_n`` pulses during a commit, shorter than a ``ring_clk`` cycle
     - as a longer core reset. ``ring_commit`` falls at once, ``ctp_config``
       is reset and never applies the commit, and ``core_ok`` is low for
       at least one edge, so the ring's handshake is cleared too.
   * - ``rst_n`` rises
     - ``core_ok`` rises at R + 2. The status segment shifts again from
       R + 3, where an update is first taken, one edge later than in
       release 1.4, and its commit starts at R + 4.

The rows for a reset during a commit apply until the edge that lowers
``ring_commit``. From that edge on the ring samples the ring reset as when
idle, so "else none is" in the row of a core reset with the ring reset
sampled low holds only for a commit that has not yet lowered
``ring_commit``.

Release 1.4 formed the ring's clear and the enables of its shifts and
updates from the released resets and from registers that the core reset
clears, so a fall reached them at its own phase. A ring reset at the edge
that took an update could start a commit on a partly cleared ring, and a
core reset during a commit could change the segments' clock-gate enables
within a cycle, or clear some tiles' segments and keep others. Sampling
each reset once removes these cases, at the cost of the edge by which the
commit now starts after the update.

Reset-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

Each row gives a place that a reset's fall reaches between the edges of
its clock, or in another clock domain, or in a register without a reset,
and what times it or why it is safe. A reset's own registers, cleared at
the fall and released by the synchronizer, are not listed.

.. list-table::
   :header-rows: 1
   :widths: 18 30 32 20

   * - Reset
     - Reaches
     - Timed by, or safe because
     - Covered by
   * - ``rst_n``
     - the synchronizers ``u_core_reset`` (``clk``) and
       ``u_core_ring_reset`` (``ring_clk``)
     - their clear, and their release through two stages
     - gate-level ``core_reset``, ``core_pulse``
   * - ``core_rst_n`` (released, ``clk``)
     - registers without a reset and the enables of ``clk`` clock gates
       behind registers with a reset, in the top and the tiles
     - each group is read only behind a guard with a reset (interface,
       "Registers without a reset")
     - gate-level ``core_reset``, ``commit_reset``, ``stall``
   * - ``core_rst_n`` (released, ``clk``)
     - ``ctp_config``'s ``commit_ack``, read on ``ring_clk``
     - the synchronizer ``u_ring.u_ack_sync``, which has no reset and
       follows the fall within two edges. A commit after the reset starts
       two edges after ``core_ok`` rises, when it reads 0.
     - race run ``race_pulse``, gate-level ``commit_reset``
   * - ``core_rst_n`` (released, ``clk``)
     - ``status_capture``, read on ``ring_clk``
     - nothing: the bus has no reset and keeps its value through a core
       reset, so a status load at the edge of the fall takes stable data,
       which ``core_ok`` clears at the next edge
     - race runs ``race_shift``, ``race_overlap``
   * - ``core_ring_rst_n`` (``ring_clk``)
     - ``u_ring.ring_commit``, read on ``clk`` by ``ctp_config`` and by
       every tile
     - the synchronizer ``u_commit_sync`` in ``ctp_config`` and in each
       tile
     - race run ``race_pulse``, gate-level ``commit_reset``
   * - ``core_ring_rst_n`` (``ring_clk``)
     - ``ring_out``, through the busy flag's clear and the mask
     - an output, whose fall the port table bounds at 6.8 ns
     - reset path check, race runs
   * - ``core_ring_rst_n`` (``ring_clk``)
     - ``u_ring.core_ok``, and through it the handshake, ``request``, the
       status segment and the enables of the shifts
     - ``core_ok``, a register without a reset that samples the released
       reset at an edge
     - race runs ``race_shift``, ``race_overlap``, ``race_pulse``
   * - ``ring_rst_n``
     - the synchronizer ``u_ring_reset``
     - its clear, and its release through two stages
     - gate-level ``ring_reset``
   * - ``ring_reset_n`` (``ring_clk``)
     - ``ring_out``, through the mask
     - an output, whose fall the port table bounds at 6.8 ns
     - reset path check, race runs
   * - ``ring_reset_n`` (``ring_clk``)
     - ``u_ring.keep``, and through it the clear of every segment, the
       tiles' ``ring_rst_n`` inputs, ``request`` and the start of a commit
     - ``keep``, a register without a reset that samples the released
       reset at an edge
     - race runs ``race_update``, ``race_overlap``
   * - tile ``rst_n`` (released core reset)
     - the tile's registers on ``clk`` and its ``u_commit_sync``
     - the tile times it as a synchronous input
     - gate-level ``core_reset``
   * - tile ``ring_rst_n`` (``keep``)
     - the tile's segment clear and its clock gate's enable
     - a ``ring_clk`` register at the top, timed as a ``ring_clk`` input of
       the tile
     - race runs ``race_update``, ``race_overlap``

The spare flip-flops take the released reset of the nearest register and
are never read but by the scan chains. No crossing outside the ring was
found that a fall reaches without one of the reasons above.

Reset assertion at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A reset falls at any time, with or without its clock. The fall clears both
stages of the synchronizer at once, and the released reset then falls on
every register behind it through the reset tree, without a clock edge.
The outputs that such a clear reaches change at no edge of their own, so
their timing is given from the fall at the port.

.. list-table::
   :header-rows: 1

   * - Output
     - After ``rst_n`` falls
     - After ``ring_rst_n`` falls
   * - ``result_*``
     - 0 within 6.8 ns, until the third ``clk`` edge that samples ``rst_n``
       high
     - unchanged
   * - ``readout_*``
     - 0 within 6.8 ns, as ``result_*``
     - unchanged
   * - ``ring_out``
     - 0 within 6.8 ns, and 0 after the release until a shift brings a
       ring bit out, since the status segment is cleared
     - 0 within 6.8 ns, or, during a commit, from the end of the commit.
       After an update at the edge before S, 0 from the fall until the
       commit starts at S, then high until it ends
   * - ``scan_out``
     - no meaning in ``func``; the chains whose last register has a reset
       show 0 within 6.8 ns
     - unchanged

The bound of 6.8 ns is the slow corner's latest path from the fall of
``rst_n`` through the synchronizer's clear, the reset tree and an output
register's clear to its port, 6.128 ns (``result_data``, run R17), with a
margin of 0.6 ns, rounded up to a tenth. At the fast corner the same path
takes 2.404 ns. It includes the 5% on-chip variation but not the wire from
the macro's pin to the receiver. The path from ``ring_rst_n`` to
``ring_out`` passes through the ring reset synchronizer's clear and the
mask of ``ring_out``, and is shorter.

Since 6.8 ns is shorter than a period of ``clk``, at most one receiving edge
falls between the fall of ``rst_n`` and the bound. At that edge the
receiver can see the port as it was before the fall, at 0, or changing. A
receiver on ``clk`` can therefore see one more beat of a record that the
reset cuts short, and must treat the values sampled at that edge as
undefined. From the second edge after the fall, or the first edge 6.8 ns
or more after it, the outputs are 0.

A reset pulse must be at least 1.0 ns wide at the port. At the slow
corner the synchronizer's flip-flop (``sg13g2_sdfrbpq``) needs its reset
low for 0.18 ns with a sharp edge and for 0.85 ns with a 0.52 ns slew, and
the buffers between the port and the synchronizer give it a slew of about
0.06 ns (run R17). A pulse of 1.0 ns or more clears both stages, and the
released reset then stays low until the second ``clk`` edge that samples
the port high, so a short pulse gives a full reset. A shorter pulse can
clear neither stage, one of them, or leave one metastable. The released
reset can then miss some registers, so the macro is left in an undefined
state, and it must be reset again.

An edge of a port's clock that comes after the fall but before the clear
has reached the port's registers can still take a transfer. The clear
then empties it, with every count that it touched, so either way no
transfer counts as accepted while the logic behind the port is in reset.
No record, accept, drop or framing error is counted for it, and no
status field holds it. The status segment in the ring is cleared by the
core reset, since the counters that it reports are.

Most datapath registers have no reset. Their contents are don't-care from
the fall of a reset until they are written again, since each group is read
only behind a valid or state bit that has a reset and that rises again
only at an edge that writes the group, or after one. A change that a clear
starts can reach a register without a reset at any phase of its clock,
and the register can then go metastable. That is harmless, because its
guard is low by then. The groups and their guards are listed in the
interface document (section "Registers without a reset").

Modes, scan and clock gating
----------------------------

The block has two modes. In ``func`` both ``scan_en`` and ``test_mode`` are
0. In ``shift`` both are 1 and every scan chain shifts on its own domain's
clock at 20 MHz. Every flip-flop is a scan flip-flop (``sg13g2_sdfrbpq_1``),
swapped in after the floorplan and stitched by location after global
placement, with separate chains for each clock. Reset synchronizers pass the
reset port straight through while ``test_mode`` is 1.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
   * - ``ctp_tile``
     - ``scan_in[3:0]`` on ``clk``, ``scan_in[4]`` on ``ring_clk``
   * - ``ctp_core``
     - ``scan_in[15:0]`` the tiles' ``clk`` chains (tile t, chain c at
       4t + c), ``scan_in[19:16]`` the top's ``clk`` chains, ``scan_in[20]``
       the top's ``ring_clk`` chain followed by the four tiles'

Every register bank whose enable is low in most cycles of the workload is
clocked through ``ctp_clock_gate`` (``sg13g2_slgcp_1``, test enable on
``scan_en``), so that the chains still shift every flip-flop. A bank that
loads in most cycles is left on the free-running clock, since its gate would
open as often and cost a cell. The duties below are those of the sign-off
power run's workload (run R18).

.. list-table::
   :header-rows: 1

   * - Level
     - Bank
     - Enable
     - Share of cycles
   * - ``ctp_tile``
     - feed port registers, staging buffer, halo Et, R0 to R3 and O of
       each column, code slots, shadow configuration, ring segment
     - the bank's own write
     - 0.2 to 25%
   * - ``ctp_tile``
     - flag G of each column, copies of the thresholds
     - ``flag_g_load``, ``load_seen``
     - 6%
   * - ``ctp_core``
     - record register (``u_sort.record_data``, ``record_event``)
     - ``start_line[6]``
     - 19%
   * - ``ctp_core``
     - each total Et slot, each accept queue entry
     - a write to that slot or entry
     - 2.4%, 1.5%
   * - ``ctp_core``
     - window drop, queue drop and framing error counts
     - a count
     - below 0.1%
   * - ``ctp_core``
     - configuration, ring and status segments, latency buffer write and
       read registers, readout drain and fetch registers, result hold
       register
     - the bank's own write
     - 0 to 60% (fetch register 60%, the rest 20% or less)
   * - both
     - spare flip-flops
     - none (opened by a metal-only change)
     - 0

These stay on the free-running clock:

.. list-table::
   :header-rows: 1

   * - Level
     - Bank
     - Why
   * - ``ctp_tile``
     - column control registers (``u_sequencer.control``)
     - loaded at every edge while a program runs, 93% of cycles
   * - ``ctp_tile``
     - flag F
     - its load or AND is enabled in about half the cycles
   * - ``ctp_core``
     - input beat register and partial sums (``u_feeder``), sort input,
       pipeline and top list registers (``u_sort``)
     - loaded at every edge, used while a beat is in flight (77% of cycles)
   * - ``ctp_core``
     - ``u_result_out.result_data``
     - loads in every traffic cycle
   * - ``ctp_core``
     - ``u_readout.readout_data`` and both skid registers
     - reload at every edge by construction, and an enable would come from
       the late ``readout_ready``
   * - ``ctp_core``
     - ``u_accept.in_event``
     - an input port register, which a gate would clock apart from the
       other port registers
   * - both
     - counters, state and valid bits
     - a few flip-flops each, below the cost of a gate

Clocks and timing
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
   * - ``clk``
     - ``clk``
     - 7.5 ns
     - 50 ns
   * - ``ring_clk``
     - ``ring_clk``
     - 50 ns
     - 50 ns

The clocks are asynchronous. ``ring_clk`` may run slower than 20 MHz and may
stop between commits, but must run at power-up. Setup uncertainty is 225 ps
and hold uncertainty 50 ps in both modes, at the slow corner (1.08 V, 125 C)
and the fast corner (1.32 V, -40 C) with 5% on-chip variation. Port budgets
count from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block (``func``)
   * - ``tower_*``
     - input 3.0 ns
   * - ``result_*``
     - output 3.75 ns
   * - ``accept_*``
     - input 3.4 ns
   * - ``readout_*``
     - input 3.0 ns, output 3.0 ns
   * - ``ring_*``
     - input 20 ns, output 20 ns on ``ring_clk``
   * - ``scan_*`` (``shift``)
     - input 20 ns, output 20 ns

Every crossing between the domains goes through ``ctp_sync`` or is held
data qualified by a synchronized handshake, and is bounded at 7.5 ns.

Clock trees
~~~~~~~~~~~

Each tree is built by the layout's tree builder with clusters of at most
eight sinks, the kit's fanout limit, which also binds clock nets. The tile's
``clk`` tree has seven levels below its port: a ``buf_16`` root, four levels
that carry its 50 clock gates and their branches, and 457 leaf buffers (318
``buf_8``, 135 ``buf_4``, 4 ``buf_2``) over its 3,812 registers, 743 buffers
in all. Its ``ring_clk`` tree has five levels and 43 leaves over 287
registers. The tile's tree is built without reading the data paths, so that
its port registers stay at the clock's mean (run R19). The top's trees start
at the clock pins on the south edge over the east block and reach the tiles'
clock pins on the spine first (at the slow corner, 0.62 to 0.68 ns), then
the top's registers in the spine and the east block, whose clusters are
padded so that they come near the tiles' registers (top registers at 2.21 ns
on the mean, the tiles' at 1.95 to 2.01 ns, read flat in run R23). The chain
from each clock pin to the first branching is set to full drive (``inv_16``,
``buf_16``) after the tree is built, since the builder can size it down
(``ring_clk`` in one layout had ``inv_2`` and ``inv_4`` there, which put
every ring register 0.26 ns later). The builder also cuts that chain at its
own segment length, which can leave more stages than full-drive cells need
(five on ``clk`` in one layout of 1.5, each a delay that every register of
the clock pays), so the top keeps the fewest stages, inverters taken out in
pairs, that leave no wire between two of them longer than 1000 um (1.4's
``clk`` chain ran 950 um between two full-drive stages within the slew
limit). The macro's mean insertion is kept within 0.10 ns of the last
release's at each clock and corner, since the chip balances its tree against
it (integration notes, "Clocks"; own check ``clock-insertion``).

The SRAMs' clock pins are held out of the tree and each joins it through
a buffer of its own beside the pin. The pin aims at the mean arrival at the
registers less 0.25 ns at the slow corner: the nets of the clock within
400 um that have room under the fanout limit are tried in turn, nearest
arrival first, each timed at the pin, and the first within 0.05 ns of the
aim, or else the nearest, is kept. An earlier SRAM clock lowers the hold
that the SRAM inputs need and gives the read data more time, and it takes
the same time from every SRAM input path (address, select, enables, write
data, byte masks). The advance is therefore bounded by those paths: the
worst of them, the read select and address from ``u_accept.read_pointer``
through the queue multiplexer and the window check, must keep the project
margin of 0.60 ns in each of the three layouts of the layout study, and
stood at +0.974 ns in the 1.3 study (joined at a leaf, 0.09 to 0.20 ns
after the mean). In run R19 the SRAM clocks come 0.11 to 0.40 ns ahead of
the top registers' mean at the slow corner and 0.05 to 0.16 ns ahead at
the fast corner. Hold chains that remain are on the write data of each SRAM,
whose hold time at the fast corner is up to 0.36 ns, more than the
advance gives there.

Tile boundary
~~~~~~~~~~~~~

Every tile port but the clocks, resets and scan ports is registered inside
the tile. A path from a tile input to its first register, or from its last
register to a tile output, takes at most 40% of the period (3.0 ns); the
other 60% (4.5 ns) belongs to the top's wire and its own registers. The
tile's constraints therefore set 4.5 ns of input and output delay on its
data ports.

Floorplan
---------

The outline is a rectangle of about 2:1. Tiles 0 and 1 sit above a
horizontal spine and tiles 2 and 3 below it, mirrored about the x axis (MX),
so that every tile's pins face the spine. The tiles of a pair are at most
25 um apart. The spine carries the 240-bit beat bus from the feeder at the
west edge to all four tiles, the four 104-bit code buses to the sort network
at its centre, and the record path east to the SRAMs and the output
registers. An east block beside the tiles holds the SRAMs, stacked above and
below the spine with their pin edges facing it (R0 above, MX below), and
the latency buffer, accept and readout logic between them. Tower inputs are
on the west edge at the spine, results and readout on the east edge, and
accept and ring pins on the north edge above the east block.

Inside a tile the elements form a grid of ``COLUMNS`` x 4 that follows the
towers, with the halo positions around it. The port registers, the staging
buffer, the code registers and the sequencer lie in a strip along the spine
edge.

The tile's size follows from its cell area at 58% utilization. The trial
synthesis at 7 columns gave 18,583 cells with 4,030 flip-flops (run R01).
With every flip-flop counted as a scan flip-flop the cells cover
391,684 um2, and the core allows 8% more for placement repair (4.4%
measured in R02) and the clock tree and hold repair. At 58% and an aspect
of 1.8, so that the long edge carries the ports, the tile core is
1146.72 x 638.82 um and the tile 1156.32 x 646.38 um. The routed tile
covers 427,683 um2 of it, 58.4% (run R05).

The spine carries the 216-bit beat bus to all four tiles, the code buses of
two tiles on each side of the sort network and the record path east, about
580 nets at the worst cut. That is under half of the Metal3 and Metal5
tracks in 270 um, which is rounded up to whole rows (272.16 um). The east
block is 820 um wide, the two-port SRAM (702.8 um) and 117 um of rows for
the registers beside the SRAM pins. Two tile widths, the 20.16 um channel
and the east block give a core of 3153.12 um, and two tile heights and the
spine 1564.92 um, so the die is 3162.72 x 1572.48 um, an aspect of 2.01
(run R03).

Spare cells
-----------

Both levels carry spare cells for changes after tape-out that touch the
metal layers only. They are inserted by the placement script, not the RTL,
in groups that stand on a 50 um grid of candidate places. Places are taken
one at a time, each time the one that brings the most of the rows and ports
still out of reach within 140 um of its centre, until none is left. Every
placed cell is then within 150 um of a complete group, which leaves 10 um
for the size of a group (34.56 um wide, three or four rows high). Rows too
narrow for a group, such as the top's channels between the tiles, are left
out, and placement leaves them empty.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - In a tile group
     - In a top group
   * - ``inv``
     - ``sg13g2_inv_1``
     - 2
     - 1
   * - ``nand2``
     - ``sg13g2_nand2_1``
     - 2
     - 1
   * - ``nor2``
     - ``sg13g2_nor2_1``
     - 2
     - 1
   * - ``a22oi``
     - ``sg13g2_a22oi_1``
     - 1
     - 1
   * - ``o21ai``
     - ``sg13g2_o21ai_1``
     - 1
     - 1
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - 1
     - 1
   * - ``xnor2``
     - ``sg13g2_xnor2_1``
     - 1
     - 1
   * - ``buf``
     - ``sg13g2_buf_4``
     - 1
     - 1
   * - ``diode``
     - ``sg13g2_antennanp``
     - 1
     - 1
   * - ``flop``
     - ``sg13g2_sdfrbpq_1`` on ``clk``, through the clock gate
     - 2
     - 1
   * - ``clockgate``
     - ``sg13g2_slgcp_1``, the ``clk`` flip-flops' clock gate
     - 1
     - 1
   * - ``ringflop``
     - ``sg13g2_sdfrbpq_1`` on ``ring_clk``
     - 1 where a ``ring_clk`` register is within 150 um
     - the same
   * - ``tie``
     - ``sg13g2_tielo``
     - 4
     - 3
   * - ``tiehi``
     - ``sg13g2_tiehi``, on a net of its own with no load until a change
       opens the clock gate
     - 1
     - 1

The kinds are the level's own most used cells (``a22oi`` and ``o21ai`` are
the AND-OR and OR-AND gates that synthesis picks most), a buffer of middle
strength, and a diode, since a change in metal alone cannot add one where a
longer net breaks the antenna rule. The tile has about 2% of its logic cells
as spares and two of the most used kinds in every group. The top's logic is
spread over the spine and the rows around the SRAMs, so the reach rule needs
about twice as many groups as the tile, and each holds one cell of a kind.

Spare flip-flops are registers like the others. They are created before the
scan chains are stitched, take their domain's clock from its port and the
released reset of the nearest register on that clock, hold ``D`` low through
the group's own tie cell, and sit on the chains, so that a register taken
from them is scanned. They are placed and fixed at their group's place but
are not kept from repair, because the tree builder stops on a flip-flop that
is, and the chain stitching and tie rebuild change their pins. Spare gates
and diodes are created after the chains are stitched and the tie nets
rebuilt, with every input tied low and every output open, except that the
tie-high cell drives a net of its own (``spare_<group>_tiehi_0_net``) with
no load. That net makes the cell connected in the layout that a change
starts from, so a change that uses it adds no cell. The gates' inputs fill
the flip-flops' tie cell up to eight loads first and then tie cells of their
own. They, their tie cells and their tie nets are fixed and kept from
repair.

The ``clk`` flip-flops of a group take their clock through the group's
clock gate, since a free-running spare flip-flop draws 5.8 uW on the
workload (R18) and the gate, shut, about 2.0 uW. The gate's ``SCE`` is on
``scan_en``, so the chains shift through the spares, and its ``GATE`` reads
``Q`` of the group's first ``clk`` flip-flop, which the reset and the tied
``D`` hold low. A shift that leaves a 1 there opens the gate for one cycle,
which clears it. ``GATE`` is not tied low, because the timer then takes the
gate's output for a constant in every mode, shift included, and leaves the
spares untimed. A change opens the gate by joining ``GATE`` to the net of
the group's tie-high cell in metal. The ``ring_clk`` flip-flops draw
0.86 uW each at 20 MHz (R18), and a gate would save about 0.5 uW of that,
so they stay on their clock.

A spare is named ``spare_<group>_<kind>_<index>``, so that a change finds
the nearest free spare of a kind by name and place. The finish stage lists
every spare's name, kind, cell, group and place in ``spares.csv``, which the
hand-off carries as a view of its own.

Power
-----

One supply, ``VDD`` and ``VSS``. The tile routes signals and its grid on
Metal1 to Metal5, with rails on Metal1, straps on Metal4 and Metal5, and its
power pins on Metal5. The top routes signals on Metal1 to TopMetal1 and has
its grid on Metal5, TopMetal1 and TopMetal2; its power pins are its
TopMetal2 straps. The static IR-drop limit of 3% per rail is shared as 1.5%
in the tile and 1.5% at the top, since the drops of the two levels add.

The macro, with its four tiles, draws at most 84.0 mW on the sign-off
power run's workload (typical corner, extracted parasitics, 7.5 ns), and
each level less than in release 1.3. Leakage is below 0.01 mW, so the
figure is the workload's switching and the cells' internal power. The
budget below splits it by class. The 1.3 figures are those of run R18
(``make power-classes``). The budget moves the banks and spares of
"Modes, scan and clock gating" behind gates at about 1.6 uW a flip-flop
against 5.7 on the free-running clock, drops the tree leaves that only
they load, and allows for about 0.24 mW less repair and 0.07 mW fewer
hold buffers at the top.

.. list-table::
   :header-rows: 1

   * - Class (macro, mW)
     - 1.3
     - Budget
   * - flip-flops on the free-running clock
     - 18.92
     - 15.40
   * - flip-flops behind a clock gate
     - 23.41
     - 24.38
   * - clock gates
     - 0.65
     - 0.85
   * - clock trees
     - 18.04
     - 16.86
   * - SRAMs
     - 8.28
     - 8.28
   * - logic
     - 9.78
     - 9.78
   * - repair buffers and remapped gates
     - 7.28
     - 7.04
   * - hold buffers
     - 0.17
     - 0.10
   * - port buffers
     - 0.56
     - 0.56
   * - spare flip-flops
     - 1.87
     - 0.20
   * - total
     - 88.95
     - 83.45
