Interface
=========

This chapter gives what is seen at the ports of ``ctp_core`` and
``ctp_tile`` and in the registers that the ring reaches. Widths are given at
``COLUMNS = 7``, the built size; the rules that give them at other column counts are in
:doc:`specification`. All data ports are sampled or launched on the rising
edge of their clock.

Ports of ctp_core
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 133.3 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``tower_valid``
     - in
     - 1
     - ``clk``
     - west
     - a beat is on ``tower_data``
   * - ``tower_start``
     - in
     - 1
     - ``clk``
     - west
     - the beat is beat 0 of an event
   * - ``tower_data``
     - in
     - 216
     - ``clk``
     - west
     - a quarter of the event, towers of 16 bits (EM low byte, HAD high byte)
   * - ``result_valid``
     - out
     - 1
     - ``clk``
     - east
     - a record beat is on ``result_data``
   * - ``result_start``
     - out
     - 1
     - ``clk``
     - east
     - the beat is beat 0 of a record
   * - ``result_data``
     - out
     - 40
     - ``clk``
     - east
     - record bits ``40k + 39 .. 40k`` in beat ``k``
   * - ``accept_valid``
     - in
     - 1
     - ``clk``
     - north
     - an accept is on ``accept_event``
   * - ``accept_event``
     - in
     - 12
     - ``clk``
     - north
     - number of the accepted event
   * - ``readout_valid``
     - out
     - 1
     - ``clk``
     - east
     - a word is on ``readout_data``
   * - ``readout_last``
     - out
     - 1
     - ``clk``
     - east
     - the word is the last of a record (word 4 at 7 columns)
   * - ``readout_data``
     - out
     - 32
     - ``clk``
     - east
     - buffered record bits ``32k + 31 .. 32k`` in word ``k``, the event
       number in bits 31:20 of the last word
   * - ``readout_ready``
     - in
     - 1
     - ``clk``
     - east
     - the reader takes the word
   * - ``ring_clk``
     - in
     - 1
     -
     - north
     - ring clock, 20 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - north
     - ring reset, active low
   * - ``ring_shift``
     - in
     - 1
     - ``ring_clk``
     - north
     - shift the ring one place
   * - ``ring_update``
     - in
     - 1
     - ``ring_clk``
     - north
     - start a commit
   * - ``ring_in``
     - in
     - 1
     - ``ring_clk``
     - north
     - serial data into the ring
   * - ``ring_out``
     - out
     - 1
     - ``ring_clk``
     - north
     - serial data out of the ring, high while a commit is in progress
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable, 0 in ``func``
   * - ``test_mode``
     - in
     - 1
     -
     - south
     - reset synchronizer bypass, 0 in ``func``
   * - ``scan_in``
     - in
     - 21
     - chain
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 21
     - chain
     - south
     - scan chain outputs (0 in the RTL)

Ports of ctp_tile
-----------------

Every port is on the spine edge. Every input but the clocks, resets and scan
ports goes straight into a register, and every output but ``scan_out`` comes
straight from one.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - ``clk``
     - core clock and released core reset
   * - ``ring_clk``
     - in
     - 1
     - ``ring_clk``
     - ring clock
   * - ``ring_rst_n``
     - in
     - 1
     - ``ring_clk``
     - clear the segment at the next edge, low; driven by the top's ``keep``
       register, which holds it high during a commit
   * - ``feed_valid``
     - in
     - 1
     - ``clk``
     - a beat for this tile is on ``feed_data``
   * - ``feed_start``
     - in
     - 1
     - ``clk``
     - the beat is beat 0
   * - ``feed_data``
     - in
     - 216
     - ``clk``
     - the masked input beat, shared by the four tiles
   * - ``cfg_apply``
     - in
     - 1
     - ``clk``
     - switch to the ring's configuration (see below)
   * - ``code_valid``
     - out
     - 1
     - ``clk``
     - a code beat is on ``code_data``
   * - ``code_start``
     - out
     - 1
     - ``clk``
     - the beat is beat 0 (row 0)
   * - ``code_data``
     - out
     - 91
     - ``clk``
     - seven 13-bit codes of one row
   * - ``ring_shift``
     - in
     - 1
     - ``ring_clk``
     - shift the tile's segment
   * - ``ring_commit``
     - in
     - 1
     - ``ring_clk``
     - a commit is pending; the segment is stable. Read only through the
       tile's synchronizer on ``clk``
   * - ``ring_in``
     - in
     - 1
     - ``ring_clk``
     - serial data into the segment
   * - ``ring_out``
     - out
     - 1
     - ``ring_clk``
     - last bit of the segment
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 5
     - chain
     - chains 0 to 3 on ``clk``, chain 4 on ``ring_clk``

``cfg_apply`` is high either with ``feed_valid`` and ``feed_start`` (the
tile switches at the load of that event), or alone (the tile switches at
once). The tile acts on it only while its own synchronized ``ring_commit``
is high, and at most once a commit. The feeder keeps the beats of one tile
at least 13 cycles apart from the last beat of that tile's previous event,
and the tile needs no other flow control.

Transfers and resets
--------------------

.. list-table::
   :header-rows: 1

   * - Port
     - A transfer
     - During and after its reset
   * - tower input
     - a rising edge of ``clk`` with ``tower_valid`` high
     - ignored while ``rst_n`` is low and at the first two edges after it
       rises
   * - accept
     - a rising edge of ``clk`` with ``accept_valid`` high
     - as for the tower input
   * - result
     - every edge with ``result_valid`` high; the port has no back-pressure
     - ``result_valid`` low while the core is in reset
   * - readout
     - a rising edge of ``clk`` with ``readout_valid`` and
       ``readout_ready`` high
     - ``readout_valid`` low while the core is in reset; the FIFO is empty
       after it
   * - ring
     - a rising edge of ``ring_clk`` with ``ring_shift`` or ``ring_update``
       high
     - ignored from the first edge that samples ``ring_rst_n`` low and at
       the first three edges that sample it high; an update is also ignored
       from the first edge that samples ``rst_n`` low until the fourth edge
       that samples it high

The ring's configuration segments are not affected by the core reset. A
commit in progress is abandoned, and the status segment is cleared. The
core is not affected by the ring reset. The specification gives the outcome
of each reset at each ``ring_clk`` edge (section "Resets on the ring
clock").

A reset's fall acts at no clock edge. ``result_*`` and ``readout_*`` are 0
within 6.8 ns of the fall of ``rst_n`` at the port, and ``ring_out`` is 0
within the same time after the fall of either reset, at every corner,
except during a commit for ``ring_rst_n``. A receiving edge inside that
time can see the old value, 0, or a changing value. A reset pulse must be at least 1.0 ns wide at the port. The specification
derives these figures (section "Reset assertion at the ports").

Registers without a reset
-------------------------

The registers and memories below take no reset. Each group is read only behind its
guard, a register with the core reset that is low from the assertion and
rises again only at an edge that writes the group, or after one. A change
that a reset's clear starts can reach these registers at any phase of
their clock, so their content is don't-care from the fall of either reset
until they are written again. ``ctp_tile`` names are inside each tile.

.. list-table::
   :header-rows: 1

   * - Registers
     - Clock
     - Guard
     - Written again
   * - ``u_feeder.in_data``
     - ``clk``
     - ``u_feeder.in_valid``
     - at every edge, with the next beat
   * - ``u_feeder.partial``
     - ``clk``
     - ``u_feeder.part_valid``
     - at every edge, from the beat taken at the edge before
   * - ``u_config.pending_config``
     - ``clk``
     - ``u_config.state`` (``ARMED``)
     - at the edge that enters ``ARMED`` in the next commit
   * - ``u_sort.beat_codes``, ``beat_row``, ``part_list``,
       ``sorted_list``, ``top_list``
     - ``clk``
     - ``u_sort.start_line``
     - from the first code of an event loaded after the release
   * - ``u_sort.total_table``
     - ``clk``
     - ``u_sort.total_count``, ``next_event``
     - each slot before it is read, since both counts restart at 0
   * - ``u_sort.record_data``, ``record_event``
     - ``clk``
     - ``u_sort.record_valid``
     - at the edge that raises the guard
   * - ``u_result_out.hold_data``
     - ``clk``
     - ``u_result_out.hold_valid``, ``sending``
     - at the edge that raises ``hold_valid``
   * - ``u_latency_buffer.write_data``, ``write_address``
     - ``clk``
     - ``u_latency_buffer.record_write``
     - at the edge that raises the guard
   * - ``u_latency_buffer.read_data``
     - ``clk``
     - ``u_latency_buffer.read_valid``
     - at the edge that raises the guard
   * - ``u_readout.drain_words``
     - ``clk``
     - ``u_readout.writing``
     - at the edge that raises the guard
   * - ``u_readout.fetch_data``
     - ``clk``
     - ``u_readout.fetch_valid``
     - at the edge that raises the guard
   * - ``u_readout.skid0_*``, ``skid1_*``
     - ``clk``
     - ``u_readout.skid0_valid``, ``skid1_valid``
     - at the edge that raises the guard
   * - ``u_accept.in_event``
     - ``clk``
     - ``u_accept.in_valid``
     - at every edge, with the next accept
   * - ``u_accept.queue``
     - ``clk``
     - ``u_accept.queue_count``
     - each entry at its push, before it is read
   * - the record memory (``u_latency_buffer.g_sram[]``)
     - ``clk``
     - ``u_accept.written``
     - each address before it is read, since only records written since
       the reset are read
   * - the readout FIFO (``u_readout.u_fifo``)
     - ``clk``
     - ``u_readout.stored``
     - each word before it is read, since both pointers restart at 0
   * - ``u_config.status_capture``
     - ``clk``
     - ``u_config.commit_ack``
     - at the capture edge that raises the guard
   * - ``u_ring.status``
     - ``ring_clk``
     - ``u_ring.core_ok``, ``keep``
     - cleared at the ``ring_clk`` edge after either reset is sampled
   * - ``u_ring`` handshake: ``request``, ``busy``, ``commit``, ``keep``,
       ``core_ok``, ``u_ack_sync``
     - ``ring_clk``
     - none
     - by the reset that each samples, within two edges: these registers
       time the resets for the ring and take no reset of their own
   * - ``ctp_tile``: ``beat_data``
     - ``clk``
     - ``beat_valid``
     - at the edge that raises the guard
   * - ``ctp_tile``: ``u_input.g_stage[].stage``
     - ``clk``
     - ``u_input.receiving``
     - by the beats of the next event
   * - ``ctp_tile``: element registers R0 to R3, O, F, G and the halo
       registers
     - ``clk``
     - ``u_sequencer.running``
     - by the next load and the program steps after it
   * - ``ctp_tile``: ``u_output.slot``
     - ``clk``
     - ``u_output.code_valid``
     - at the capture edge that raises the guard
   * - ``ctp_tile``: ``u_sequencer.seed_threshold``,
       ``isolation_threshold``
     - ``clk``
     - ``u_sequencer.code_capture``
     - one edge after the next load
   * - spare flip-flops with a tied reset
     - both
     - none
     - never read but by the scan chain

Each group is clocked through its own clock gates, whose enables come from
registers with a reset. A reset's clear can change such an enable at any
phase, so the gated clock can be cut short at that edge. Only the group's
own registers see it. The gates of the configuration shadow registers
clock registers with a reset instead, and open while the core reset is
applied.

The configuration segments of the ring are not in the table: no reset
reaches them between ``ring_clk`` edges, the core reset keeps them and the
ring reset clears them at an edge. The status segment is in it because the
reset synchronizers and ``busy_out`` drive the scan inputs of some of its
registers. It has no valid bit. The core reset clears it, so after a core
reset it reads 0 in every place, the status of a core that has counted
nothing, and a controller that polls ``ring_out`` after a core reset reads
0, never a bit of an earlier commit's status. An abandoned commit is
recognised by the core reset itself, not by ``ring_out``. The register
groups, with the patterns that name them in the netlists, are also listed
for the gate-level runs in
``tb/gls/reset_groups.tsv``.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Accept for event ``e`` near the write of ``e``
     - sampled at or before the edge that launches beat 0 of ``e``'s
       record: dropped, ``window_drops`` + 1. Sampled two or more edges
       later: queued. One edge later: either, the order is free
   * - Accept for event ``e`` near the write of ``e + 256``
     - sampled at or before the edge that launches beat 0 of ``e + 256``:
       queued. Two or more edges later: dropped. One edge later: either
   * - Accept for an event never written since the core reset, or 256 or
       more records old
     - dropped at arrival, ``window_drops`` + 1, also when the queue is
       full
   * - Queued accept whose record is overwritten before it is read
     - dropped at the read, ``window_drops`` + 1, nothing enters the FIFO,
       however many records have been written meanwhile (also 4,096 or more)
   * - Accept while the queue holds eight accepts
     - dropped, ``queue_drops`` + 1 if it is in the window. An accept
       outside the window is counted in ``window_drops``, also when the
       queue is full
   * - Accept while ``accept_enable`` is 0
     - ignored, not counted
   * - Two accepts for one event
     - both are served; the record is read out twice, with the same event
       number
   * - Queued accept while the FIFO's SRAM has fewer free words than a
       record has (five at 7 columns)
     - waits in the queue
   * - Latency-buffer read and record write in one cycle
     - cannot happen: reads use only the cycles without a write
   * - ``tower_start`` in mid-event
     - partial event discarded, ``frame_errors`` + 1, the beat starts the
       event again with the same number
   * - Beat without ``tower_start`` and no event in progress
     - beat discarded, ``frame_errors`` + 1
   * - ``ring_shift`` and ``ring_update`` at one edge
     - the ring shifts, then the commit starts with the shifted data
   * - ``ring_update`` or ``ring_shift`` during a commit
     - ignored, also at the edge that ends it. The first is taken at the
       first edge that samples ``ring_out`` low
   * - Ring reset during a commit
     - the commit completes with its data. The ring is cleared after it if
       the ring reset is still sampled low at the edge that lowers
       ``ring_commit``, the fourth edge before the first edge that samples
       ``ring_out`` low
   * - Core reset during a commit
     - the commit is abandoned; ``ring_commit`` falls, no status is
       captured and the status segment is cleared
   * - Ring reset at the edge of a ``ring_update``
     - the commit starts only if the ring's ``keep`` register sampled the
       reset high at that edge; else no commit starts and the ring is
       cleared
   * - Accept near the switch of ``accept_enable`` in a commit
     - sampled at the switching edge or later, the new value; earlier, the
       old (specification, "Commit")
   * - A status counter at 65535
     - holds at 65535

The ring
--------

The ring is one chain of registers on ``ring_clk``. From ``ring_in`` it runs
through the top's configuration segment, the segments of tiles 0, 1, 2 and
3, and the top's status segment, to ``ring_out``. Within each segment bit 0
is nearest ``ring_out``. At 7 columns the ring has 1,232 bits, and ring
place ``q`` (0 at ``ring_out``) holds:

.. list-table::
   :header-rows: 1

   * - Places
     - Segment
     - Bits
   * - 0 to 72
     - top status
     - 73
   * - 73 to 348
     - tile 3
     - 276
   * - 349 to 624
     - tile 2
     - 276
   * - 625 to 900
     - tile 1
     - 276
   * - 901 to 1176
     - tile 0
     - 276
   * - 1177 to 1231
     - top configuration
     - 55

Before any shift ``ring_out`` shows place 0. Each shift moves place ``q``
to ``q - 1``, so the ``k``-th shift presents place ``k`` on ``ring_out``, and
after 1,232 shifts the first bit shifted in is at place 0.

Tile segment
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Function
   * - ``16s + 15 .. 16s``
     - ``program[s]``
     - microinstruction of step ``s + 1``, s = 0 to 15
   * - 265:256
     - ``seed_threshold``
     - least cluster Et of a candidate
   * - 275:266
     - ``isolation_threshold``
     - largest isolation sum of an isolated candidate

Top configuration segment
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Function
   * - 53:0
     - ``tower_mask``
     - bit ``i`` set: tower ``i`` enters with EM and HAD of zero
   * - 54
     - ``accept_enable``
     - 0: accepts are ignored

Status segment
~~~~~~~~~~~~~~

The status segment is loaded at the end of every commit from counters that
``ctp_config`` captured when every tile had switched. It shifts like the rest
of the ring, and reads as 0 after the ring reset.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Function
   * - 0
     - ``done``
     - always 0 when loaded
   * - 12:1
     - ``switch_event``
     - the switching event ``N`` of this commit
   * - 24:13
     - ``event_count``
     - the next event number at the capture
   * - 40:25
     - ``frame_errors``
     - framing errors since the core reset, saturating
   * - 56:41
     - ``window_drops``
     - accepts dropped outside the window, saturating
   * - 72:57
     - ``queue_drops``
     - accepts dropped with the queue full, saturating

Commit timing
~~~~~~~~~~~~~

``ring_out`` is high from the edge that takes ``ring_update`` until the
edge that ends the commit, and then shows place 0 (``done``, 0). A commit
ends within 64 ``ring_clk`` cycles of ``ring_update`` while ``clk`` runs,
the core is out of reset and no incomplete event waits at the input. An
incomplete event holds back the commit until its beat 3 arrives, and the
64 cycles then count from the ``ring_clk`` edge after that beat.

Latency and throughput
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Last input beat to beat 0 of the record
     - 30 cycles, the same for every event
   * - Events
     - one every four cycles, sustained
   * - Accepts read out
     - at most four in as many events as a record has words (five at 7
       columns), sustained
   * - Readout
     - one word every cycle while ``readout_ready`` is high
   * - Readout service
     - the first word of an accepted record is sampled at most 9 ``clk``
       edges after the later of the edge that samples the accept and the
       edge that takes the last word of the record before it (8 when no
       record write takes the read's cycle), and one edge more for each
       accept ahead of it that is dropped at the head of the queue, while
       ``readout_ready`` is high
