Hopkinsia-RFE interface
=======================

Hopkinsia-RFE takes a stream of position hits and configuration packets on its west edge and returns one 256-bit record stream on its east edge. Each closed document leaves as a 64-beat histogram of 1,024 saturating 16-bit bins, and each configuration packet leaves as a one-beat status record. Records leave in the order of the input words that caused them.

This page gives everything that is visible at the ports: the ports, the word and record formats, the expansion table, the rules the sender must keep, and the outcome wherever two requests meet on one address or resource. The floorplan, clocking and sizes are in the plan.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 1.35 GHz (740.7 ps)
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``clk_score``
     - in
     - 1
     -
     - output clock, 1.1 GHz (909.1 ps), asynchronous to ``clk_core``
   * - ``rst_score_n``
     - in
     - 1
     - async
     - output reset, active low
   * - ``hit_valid``
     - in
     - 1
     - ``clk_core``
     - input word valid
   * - ``hit_data``
     - in
     - 128
     - ``clk_core``
     - input word
   * - ``hit_ready``
     - out
     - 1
     - ``clk_core``
     - input word accepted when ``hit_valid`` and ``hit_ready`` are high at a rising edge
   * - ``feat_valid``
     - out
     - 1
     - ``clk_score``
     - output beat valid
   * - ``feat_data``
     - out
     - 256
     - ``clk_score``
     - output beat
   * - ``feat_last``
     - out
     - 1
     - ``clk_score``
     - last beat of a record
   * - ``feat_status``
     - out
     - 1
     - ``clk_score``
     - the record is a status record
   * - ``feat_ready``
     - in
     - 1
     - ``clk_score``
     - output beat taken when ``feat_valid`` and ``feat_ready`` are high at a rising edge
   * - ``scan_en``
     - in
     - 1
     - shift
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - shift
     - test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 168
     - shift
     - scan chain inputs
   * - ``scan_out``
     - out
     - 168
     - shift
     - scan chain outputs

Either clock may run below its rated frequency, in any ratio, and ``clk_core`` may pause. ``clk_score`` must keep running while ``rst_score_n`` is high.

Both streams follow the usual valid/ready rules. The sender must hold ``hit_valid`` and ``hit_data`` until the word is taken. ``feat_valid`` and the beat stay until the beat is taken, and ``feat_valid`` never depends on ``feat_ready``. The block can take one word per ``clk_core`` cycle and send one beat per ``clk_score`` cycle. Status records are written into the FIFO one every three ``clk_core`` cycles, and a long run of configuration packets is taken at that rate. While ``feat_ready`` is high, the beats of a record leave in consecutive ``clk_score`` cycles.

Input words
-----------

Bits [127:126] of ``hit_data`` give the kind of the word.

.. list-table::
   :header-rows: 1

   * - Kind
     - Word
     - Packet
   * - 0
     - hit
     - one word, no status record
   * - 1
     - table write header
     - two words: the header and then the 128-bit row, returns a status record
   * - 2
     - status request
     - one word, returns a status record
   * - 3
     - reserved
     - one word, returns a status record with the error bit set

In the padding revisions a word of kind 3 is a padding word instead, which returns nothing (see Padding revisions below).

Bits that no field names are ignored in every kind of word.

A hit carries these fields.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [23:0]
     - position in the document
   * - [55:24]
     - document id
   * - [58:56]
     - field (0 to 7)
   * - [62:59]
     - term slot (0 to 15)
   * - [63]
     - last hit of the document

A table write header carries the row in bits [7:0] and the table in bit [8]. Table 0 holds lanes 0 to 3 and table 1 lanes 4 to 7. The next accepted word, whatever its kind bits, is the row data and is never decoded as a word of its own.

Documents and slots
-------------------

A document is open from its first hit to its last hit. The first hit of a document id that matches no open document opens the document and takes the lowest free slot of 16. The slot stays busy after the last hit until the histogram has been written into the output FIFO. While every slot is busy, hits of open documents and configuration packets are still taken, but a first hit waits in the block until a slot is released, and the words behind it wait with it, so ``hit_ready`` falls a few words later.

The sender must keep at most 16 documents open at once, counting the one that a new hit opens. Because every slot of an open document waits for hits that are behind the stalled word, a 17th open document hangs the stream until a reset. Documents that are closed but not yet read out only delay the stream.

A document id only matches open documents, so an id can be used again once its last hit has been sent. A document whose first hit is also its last hit is opened and closed by that hit.

Hits of a document must arrive in nondecreasing position order. An out-of-order hit is still counted, as the distance rule below states.

Expansion
---------

Each hit is turned into up to eight increments, one per lane. The table row is {term slot, field, first}, where first is 1 on the first hit of that term slot in the document. Both tables are read at that row, and each lane takes one 32-bit record: lane i is bits [32i+31:32i] of table 0 for lanes 0 to 3 and of table 1 (as lane i-4) for lanes 4 to 7.

.. list-table::
   :header-rows: 1

   * - Record bits
     - Field
   * - [15:0]
     - weight, unsigned
   * - [25:16]
     - base bin
   * - [27:26]
     - offset select: 0 none, 1 position bucket, 2 distance bucket, 3 term slot
   * - [30:28]
     - ignored
   * - [31]
     - valid

The lane's bin is the base plus the selected 4-bit offset, modulo 1,024. A lane whose record is not valid sends nothing. A hit whose eight records are all invalid sends nothing but is still counted, and if it is the last hit of its document it still closes the document. The tables are not cleared by reset and must be written before hits use them.

The position bucket is the bit length of the position, at most 15: position 0 gives 0, 1 gives 1, 2 and 3 give 2, 4 to 7 give 3, and every position of 16,384 or more gives 15.

The distance bucket measures the distance to the nearest preceding hit of another term in the same document. Later hits are never waited for, because a hit's increments must be written within 16 cycles. For each open document the block keeps the position and term of the most recent hit, and the position of the most recent hit of any other term. A hit of term t at position p takes as reference the most recent hit if its term differs from t, and otherwise the most recent hit of another term. The bucket is the bit length of the absolute difference between p and the reference, at most 14. Bucket 15 means that no hit of another term has been seen yet in the document. For example, term 0 at 10 gives 15, term 1 at 11 then gives 1, term 1 at 20 gives bit length of 10, which is 4, and term 0 at 21 gives bit length of 1, which is 1.

Bins and histograms
-------------------

A histogram has 1,024 bins of 16 bits. An increment adds its weight and saturates at 65,535. Increments commute, so their order inside a document is free.

The histogram leaves as 64 beats. Beat k holds bins 16k to 16k+15, with bin 16k+j in bits [16j+15:16j]. ``feat_last`` is 1 on beat 63, and ``feat_status`` is 0 on every beat.

The mapping of bins onto the four slices and their banks is internal, but it is given in the plan because a test that writes a distinct count into every bin checks both its uses.

Status records
--------------

A status record is one beat with ``feat_last`` and ``feat_status`` set. The counters count since the last core reset and stop short of the packet itself.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [1:0]
     - kind of the packet (1, 2 or 3)
   * - [2]
     - error: the packet was of the reserved kind
   * - [15:8]
     - row (table write only, else 0)
   * - [16]
     - table (table write only, else 0)
   * - [28:24]
     - documents open, 0 to 16
   * - [63:32]
     - hit words accepted
   * - [95:64]
     - documents closed (last hits accepted)
   * - [127:96]
     - configuration packets accepted (kinds 1 to 3)
   * - [255:128]
     - zero

All other bits are 0. The counters wrap at 2\ :sup:`32`.

Ordering and requests that meet
-------------------------------

Records leave in the order of the words that caused them. A histogram's position in that order is its document's last hit.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Increments to one counter in consecutive cycles, or two cycles apart
     - Both are counted. The bank forwards the word written the cycle before, and the word being written, to the next increment.
   * - Readout of a bank row against increments at the bank's read port
     - The readout read wins, and the increment waits a cycle. The readout only reads a document that has drained, so no increment of that document is still queued.
   * - Table write against lookups of the same row
     - Hits before the write read the old row, and hits after it read the new one.
   * - Close against late increments
     - Every increment of the document is counted. The close waits behind every increment on every lane and in every bank queue.
   * - Slot reuse
     - A slot is given to a new document only after the old histogram has been cleared and written to the FIFO.
   * - Saturation
     - A bin stays at 65,535, whatever the order of its increments.
   * - Output FIFO full
     - The readout waits until a whole record fits. Increments keep flowing until slots run out, or until a configuration packet waits for room for its status record, which holds the words behind it.
   * - Output FIFO empty
     - ``feat_valid`` is low. A record is sent only once it is whole in the FIFO.
   * - Status request against histograms in flight
     - The status record leaves after every histogram whose last hit came earlier, and before later ones.
   * - Out-of-order positions
     - The hit is counted, and its distance is the absolute difference from the reference hit.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in its own clock. Hold each reset low for at least 20 ``clk_core`` cycles and 16 ``clk_score`` cycles (14.8 ns at the rated clocks), with both clocks running. Once a reset is asserted no transfer completes on the stream behind it: ``hit_ready`` falls with ``rst_core_n`` and ``feat_valid`` with ``rst_score_n``, without waiting for a clock edge.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_core_n`` alone
     - Words in the block, open documents and records not yet written into the FIFO are dropped. Records already written into the FIFO are kept and sent. The counters return to 0. The expansion tables keep their contents. A table write lands before its status record is written into the FIFO, so after a core reset every table whose write's status record does not come out must be written again. After release every bank writes zero to all its rows, and a word can first be taken at the 163rd ``clk_core`` edge after the first edge that samples ``rst_core_n`` high (three cycles of synchronizer and partition pin register, then 160 cycles of bank clearing).
   * - ``rst_score_n`` alone
     - The beat on the port is withdrawn. Records written into the FIFO before the reset are dropped, and those written after it are sent. The core side waits with its readout until the reset has been released and the FIFO has been seen empty, so no record is split.
   * - both
     - The whole block restarts. The FIFO is empty.

Two resets that overlap must overlap by at least the minimum length, and a reset that does not overlap the other must be asserted at least the minimum length after the other is released. A shorter overlap is neither a reset alone nor both together, and is not allowed.

A record that has started on the port is never cut by a core reset. A record counts as written when its last beat is. One written in the first two ``clk_score`` cycles and three ``clk_core`` cycles after ``rst_score_n`` falls may be either dropped or sent whole. Every record that leaves the port is whole and equal to the one the input words give.

Padding revisions
-----------------

The padding revisions are the configurations ``rfe_expander_padding``, ``rfe_top_padding`` and ``rfe_top_eco_padding``. They serve the revised posting decompressor, which sends its words in bursts of fixed length and fills the unused places of a burst with words of kind 3. The base revisions keep the reserved kind of Input words.

In the padding revisions a word of kind 3 is a padding word. It is taken by the usual valid/ready rules and then dropped. It returns no status record, moves no counter and changes no slot, table, distance state or histogram, and its bits [125:0] are not read. The status record keeps its error bit [2], which always reads 0, and bits [127:96] count the configuration packets of kinds 1 and 2 only. Everything else is as in the base revisions.

.. list-table::
   :header-rows: 1

   * - Padding word against
     - Outcome
   * - other padding words, back to back or between any other words
     - Each is taken and dropped, and the words around it are handled as if it were not there. An idle block takes a burst of padding words at one word a cycle.
   * - a table write header just before it
     - It is the packet's row data, as every word after a header is. The row takes all 128 bits, so the kind bits land on bits [31:30] of the last lane record of the row (lane 3 or lane 7). That lane is valid, and its bit 30 is not read. The packet returns its status record of kind 1 as usual.
   * - hits of an open document
     - The document's first flags and distance state are those that its hits alone give. A padding word whose low bits look like a hit of the document, or like its last hit, opens, closes and counts nothing.
   * - every slot busy
     - A padding word takes no slot, so it is taken while 16 documents are open, as a hit of an open document is.
   * - status records held up by a low ``feat_ready``
     - A padding word needs no room for a record. It is taken wherever a hit in its place would be taken.
   * - a status request or table write that waits for room for its record, or a first hit that waits for a slot
     - Padding words behind it may be taken at once or only once it moves on. Either order is allowed, since a padding word changes nothing.
   * - the first cycle after a core reset
     - A padding word that waited through the reset is taken in the first cycle with ``hit_ready`` high and dropped. A status request after it reads every counter as 0. A header taken before the reset is dropped with it, so the padding word is not taken as its row data.
   * - the first cycle after a score reset alone
     - The hit stream does not stop, and a padding word is taken and dropped in the first ``clk_core`` cycle after ``rst_score_n`` rises as in any other. No record comes from it.

Test
----

In functional mode ``scan_en`` and ``test_mode`` are 0. In scan shift both are 1, both clocks run at 5 ns, and the 168 chains shift from ``scan_in`` to ``scan_out``. In test mode the reset synchronizers pass ``rst_core_n`` and ``rst_score_n`` straight through.
