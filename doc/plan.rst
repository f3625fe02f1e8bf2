Hopkinsia-RFE implementation plan
=================================

Hopkinsia-RFE is the ranking feature extractor of one ranking pipe. It takes position hits from the posting decompressor, turns each hit into up to eight weighted increments, accumulates them into a 1,024-bin histogram per document, and sends each finished histogram to the tree scorer. It is built in ASAP7 at 1.35 GHz as two levels: the top ``rfe_top`` with its own logic in a spine, one expander partition ``rfe_expander`` (instance ``u_expander``) and one slice partition ``rfe_slice`` placed four times (``u_slice0`` to ``u_slice3``). It holds 38 SRAMs.

This is the specification of the block together with its floorplan and clocking. What is seen at the ports is specified in the interface document (Hopkinsia-RFE interface), which this plan does not repeat.

Units and data flow
-------------------

A word enters at the expander's pin register. The expander decodes it, finds or allocates the document's slot, buckets the position and the distance to the nearest preceding hit of another term, reads both expansion tables at the row {term slot, field, first}, decodes the eight lane records and adds the offsets to the base bins, and finally issues the hit when every queue it targets has a credit. The increments go on eight lanes to the spine, where each lane has one four-entry queue per slice. Each slice spreads its lanes over its banks, and each bank retires one increment per cycle in a read-modify-write pipeline on its own SRAM.

The bin decides where an increment goes.

.. list-table::
   :header-rows: 1

   * - Bin bits
     - Use
   * - [3:2]
     - slice
   * - [6:4] XOR [9:7]
     - bank in the slice
   * - [9:7]
     - row within the document's eight rows in that bank
   * - [1:0]
     - 16-bit counter within the 64-bit word

A bank row is {slot, bin[9:7]}, so a bank holds 16 documents of 32 bins each. The XOR stops a table that gives each lane its own 128-bin region from sending every lane to one bank. With four banks a slice uses bin[5:4] XOR bin[7:6] for the bank and {slot[2:0], bin[9:6]} for the row, and holds eight documents.

When a document's last hit has issued, the expander sends a close cycle that puts a marker into all 32 lane queues. A slice waits until the marker has reached the head of all eight of its lanes, then puts a marker into every bank's conflict queue behind that bank's entries. It reports the slot drained once every bank's marker has left the write stage. When all four slices have reported, the readout sequencer in the spine reads the 64 beats. For beat k every slice reads and clears bank k[2:0] XOR k[5:3], row {slot, k[5:3]}, which is the same mapping as for the increments. The readout read takes priority at the bank's read port and the write stage writes zero. When the last beat is in the FIFO the slot is released to the expander, so a slot is never reused before it is clear.

Status records go from the expander to the spine in the same order as the close cycles, through one record order queue. The readout sequencer takes records from its head, so records leave in the order of the words that caused them. The queue holds 21 entries: a close for each of the 16 slots, one for each of the expander's four status credits, and the status record being committed. That record's credit goes back when its beat is written, but its entry leaves only at its commit, which waits while a score reset is seen, so a fifth status record can arrive meanwhile.

Update protocol
---------------

Increments, close markers, drain, read-and-clear and slot reuse form the block's memory update protocol. Two Murphi models check it at the smallest size at which requests collide (``make model``, outside CI, described with their sizes and omissions in model/murphi/README.rst): a message model from the expander to the readout, and a cycle-by-cycle model of one bank pipeline with its bypasses and conflict queue. Both check that no slot is reused before it is clear, that every increment is counted once in its own document, that a marker stays behind its bank's increments, and that nothing deadlocks. Each of six deliberate faults (no W bypass, no D bypass, drain reported as the marker enters the conflict queue or as the markers are collected, slot released at the first beat, more open documents than slots) is caught by one of them.

Writing the models settled these rules, which the RTL keeps:

- A losing lane enters its bank's conflict queue if the queue has a free entry at the start of the cycle. The RTL also lets a lane into a full queue whose head leaves for R in the same cycle, so that a saturated bank moves a lane every cycle. The models keep the stricter rule, so this case is not model-checked.
- The markers leave the lanes only when every lane head is a marker and every bank's conflict queue has a free entry.
- A marker takes one R cycle of its bank, with no read and no write, and yields to a readout read as an increment does.
- Both bypasses compare the whole row {slot, row} and serve every read at R, readout reads included. The readout's zero write feeds them too. The D bypass wins over the W bypass, because its word is newer.
- An increment is written with its counter's write mask and a readout writes the whole zero word. The forwarded word is always the whole result word, so a following increment to another counter of the same row is correct.
- A slice keeps a drained bit per slot and bank, and the spine one per slot and slice, cleared at release. Markers enter every conflict queue in close order, so banks drain slots in close order and one ``drain_valid`` per slice is enough.
- A credit is a free entry at the start of the cycle.

The models leave out status records, table writes, the FIFO, weights other than 1 and merged increments. The message model has one hit per document and the bank model two increments per document, since larger sizes ran past five minutes.

Pipeline and latency
--------------------

Latency from acceptance at the input register to the SRAM write, with no contention:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - expander: input register, decode and slot, proximity and buckets, row address, SRAM read, record decode and bin add, credit check and issue to the output register
     - 7
   * - spine: boundary register, queue
     - 2
   * - slice: lane input register, bank arbitration
     - 2
   * - bank: R, D, W
     - 3
   * - total (limit 16)
     - 14

The expander's issue decision is the longest path of the partition. It needs the bins, so the record decode with the bin add has a stage of its own, and the credit check and issue come a stage later. A two-entry skid in front of the issue stage makes the stall back to the earlier stages a register.

The bank's D stage takes the SRAM output (about 240 ps after the clock at the slow corner with the 10% derate), selects the bypass, selects the counter and does the 16-bit saturating add in one cycle. An increment to the row that D produced in the cycle before takes D's result from the write stage, and a read of the row being written takes the written word, so this loop is one cycle by construction.

Credit loops
------------

The queue depth of four is the specification's, so each credit loop must be four cycles long for one lane to carry one increment per cycle. The four registers of the expander-to-spine loop are:

1. the expander's output register,
2. the spine's boundary register, which writes the queue,
3. the spine's credit register, set as the entry leaves the queue,
4. the expander's credit input register, whose credit the issue check adds in the same cycle.

An entry flows through an empty queue. The spine-to-slice loop has the same four registers: the spine's output register, the slice's lane input register, the slice's credit register and the spine's credit input register.

Throughput
----------

The sustained workload has six increments per hit and 96 hits per document, and must hold 0.85 hits per cycle.

- Each lane carries at most one increment per hit, so a lane queue sees at most 0.85 increments per cycle against the one that a four-cycle loop carries.
- The close cycle costs one issue cycle per document, which limits the expander to 96/97 = 0.99 hits per cycle.
- A document closes every 96/0.85 = 112.9 cycles (83.6 ns). Its readout takes 64 core cycles, and 64 beats at 1.1 GHz take 58.2 ns on the output port, so the output is busy 70% of the time with ``feat_ready`` high.
- Each bank gives 8 of those 112.9 cycles to the readout (7%).
- The workload table below gives each of the six lanes its own bank in every row, so no bank sees more than 0.85 increments per cycle.

The workload table, used by the testbench's sustained run, holds for every row r: lanes 0 to 5 valid, lane i with offset select 1 + (i mod 3), base bin (128i + 16(r mod 8)) mod 1024 and weight 1 + i, and lanes 6 and 7 not valid. The bank of lane i is then (r mod 8) XOR i, and the slice follows the offset.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Count
     - Macro
     - Size (um)
     - Clocks
   * - expansion table
     - 2
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - ``clk_core``
   * - histogram bank
     - 32
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - ``clk_core`` on both ports
   * - feature FIFO
     - 4
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - write ``clk_core``, read ``clk_score``

The SRAMs' timing views are typical only, so they carry a 10% derate and every figure that rests on them is an estimate. Their pins are all on the left edge on M4 and need about 50 ps of hold, so the registers of each macro sit beside that edge. The project's own simulation models stand for the kit's, which are wrong for these macros.

Output FIFO
-----------

The FIFO is four two-clock SRAMs side by side, one per slice, 256 bits wide and 128 beats (two histograms) deep. A descriptor FIFO of eight entries in flops holds, for each record, whether it is a status record and the address of its end. Only the descriptor write pointer crosses to ``clk_score``, in Gray code through two flops. It steps by one per record, so a sample taken while it changes is either the old or the new value. The read side takes each record's end from its descriptor. A beat pointer that jumped by 64 at a histogram's commit would change two Gray bits at once and could be sampled as a value it never held, which is why it does not cross. The descriptor read pointer steps by one record and crosses back in Gray code, from a register that follows it one ``clk_score`` edge later, at the edge that reads the record's last beat from the SRAM. So the write side takes a record's place only once all of it has been read, at any ratio of the two clocks. The write side follows it one step per cycle and frees space up to its own copy of each record's end address, so no beat pointer crosses in either direction. A beat pointer would jump during a score reset's discard.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Drives
   * - ``clk_core``
     - 740.7 ps
     - expander, slices, spine, FIFO write side
   * - ``clk_score``
     - 909 ps
     - FIFO read side and output stage, at the spine's east end
   * - both in scan shift
     - 5 ns
     - scan chains

Setup uncertainty is 3% of the period (22.2 ps and 27.3 ps) and hold uncertainty 8 ps. Cells and nets carry 5% derates early and late, and the SRAMs 10%.

Each partition builds its own tree from its ``clk_core`` pin. The top's tree drives the partitions' clock pins, balanced to the insertion delays in their timing views, so that skew stays within 120 ps per clock across the hierarchy. We give each partition's own tree 40 ps of skew, the balance between the top's sinks and the partitions' pins 40 ps, and leave 40 ps for the spread of the wire-dominated top branches across corners. The project's flat timing script measures the whole.

The top's ``clk_score`` tree is built a second time on its own with 25 sinks a leaf cluster, the size that release 1.0's tree had unasked (44 leaves, three levels). With release 1.1's FIFO read side placed about 45 um further west, the tree builder made leaves of 12 or 13 sinks and a fourth level, and ``clk_score`` came 20 to 24 ps later than release 1.0's at the top's clock pin (run 026). The tree buffers that drive the top's SRAM port gates take the largest cell among their siblings, since each gate's clock pin loads about as much as seven register clock pins and the builder sized those buffers without them (run 028). ``clk_core``'s tree is left as the builder makes it, because a leaf limit of 25 made it 29 ps later.

After detailed routing, a stage of its own (flow/scripts/vt_swap.tcl) swaps each RVT buffer on a path under 5 ps of setup slack at SS for its LVT twin, which has the same outline and pins, and takes a swap back if the worst hold slack at FF would fall under 6 ps. Setup repair pads hold with RVT buffers before the flow's own hold repair, which uses LVT buffers, and an RVT buffer's delay grows about 2.2 times from FF to SS against about 1.9 for LVT. On the expander's ``rst_core_n`` to ``reset_n`` path, whose register's leaf arrives 25 ps before the mean arrival that the port budget counts from, one swap took sign-off setup from -1.3 to +5.9 ps (run 028).

``clk_core`` and ``rst_core_n`` enter on the south edge at the mouth of the channel between the expander and slice 2, about 95 um from the spine. The expander covers the west edge, and the top may route only on M7 over partitions, so a west pin would need a 260 um detour through the edge channels.

Resets and test
---------------

Each reset has one synchronizer at the top. It gives an output that is asserted asynchronously and released after two clock edges, used only for the asynchronous clear of the ``hit_ready`` and ``feat_valid`` pin flops (the expander's ``hit_ready`` register is written as the kit's cell DFFASRHQNx1, rtl/common/rfe_reset_flop.sv, whose models take the clear at its level, since an RTL register that clears on a falling edge sees none when the synchronizer powers up asserting it), and a fully synchronous reset whose assertion and release are both clocked, which drives every other reset. A reset asserted just before a clock edge can therefore never reach some registers of a commit and miss others. The partitions register the synchronous reset at their pins, so every unit leaves reset in a known cycle. Each reset also crosses into the other domain through a synchronizer of the same kind.

The minimum reset length of the interface document (Resets) is 20 ``clk_core`` and 16 ``clk_score`` cycles. It covers the two-flop synchronizer in each domain, the crossing into the other domain (three cycles of the other clock), the registered reset at the partition pins, and the emptying of the descriptor FIFO's eight entries on a score reset, with margin.

Datapath registers have no reset, and control registers use a synchronous reset, because ASAP7's scan flops have no asynchronous reset. The two pin flops with an asynchronous clear stay off the scan chains. Every clock gate has the synchronous reset of its domain ORed into its enable, so the gated flops see clock edges during reset and leave it known.

In scan shift ``test_mode`` and ``scan_en`` are 1 and both clocks run at 5 ns. Chains stay within one clock domain and hold at most 400 flops. They are stitched by location after a first global placement, with their ports at each partition boundary.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Top ``scan_in`` bits
   * - spine, ``clk_core``
     - 21
     - [20:0]
   * - spine, ``clk_score``
     - 3
     - [23:21]
   * - ``u_expander``
     - 16
     - [39:24]
   * - ``u_slice0`` to ``u_slice3``
     - 32 each
     - [32s+71:32s+40]

The spine holds about 7,500 ``clk_core`` and 1,100 ``clk_score`` flops, so it needs 24 chains to keep each within 400 flops (first top placement: 16 chains gave 535). The chains are shared between the domains in proportion to their flops, and the constraints give chains 21 to 23 the ``clk_score`` budgets.

The scan shift simulation (``make scan-all``) runs each level's routed netlist in Verilator in shift mode. The top is read together with the partitions' netlists, so its 168 chains run through the whole design. Every chain gets its own random stream for twice the longest chain plus 256 cycles. Each stage may invert, because the scan flops have only QN, so the testbench predicts no output values. It finds the smallest delay after which the output equals the input, or its complement, in every later cycle, and that delay must equal the chain's length in the layout's chain list. A stuck output, a chain cut short or joined to another, and two chains with swapped inputs all fail, and each miss says what the output does instead. The slice's sign-off faults tie one flop's scan input to ``scan_en`` and see the run fail.

Fill, decap and tap cells are left out of the run, and every other cell runs on the kit's RVT model of its function. The scan flops and the flops with asynchronous set and clear have models of their own that update with nonblocking assignments, and the clock gate uses the testbench's behavioral model. The kit's flop models update like gates, so a bit can pass through several flops at one zero-delay clock edge (with them the slice's chains of 183 flops measured 85 to 97). Only shifting is checked, not capture.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flops
     - Chain lengths
     - Compile
     - Run
   * - ``rfe_slice``
     - 32
     - 5,851
     - 182 (5), 183 (27)
     - 26 to 32 s
     - under 1 s
   * - ``rfe_expander``
     - 16
     - 4,100
     - 256 (12), 257 (4)
     - 18 to 19 s
     - under 1 s
   * - ``rfe_top`` with partitions
     - 168
     - 36,083
     - spine 356 (1), 357 (20), 361 (3)
     - 102 to 127 s
     - under 1 s

In three runs every chain shifted through at its listed length with no miss, and the whole target took 2.5 to 3 minutes on 8 build jobs, so the flat top needs no split into smaller runs. Compile times in the table span those runs.

Power
-----

Static IR drop is held within 3% per rail. Since the drops of the levels add, it is shared out as 1.0% for the top and 2.0% for each partition. The analysis takes 1.0 mW for each bank SRAM, 1.4 mW for each table SRAM and 0.8 mW for each FIFO SRAM. Partitions route on M1 to M6 with their supply pins on M6 straps, and M5 straps over every SRAM reach its M4 supply pins. The top routes on M1 to M7, and only on M7 over the partitions. Its M7 straps are its supply pins and join the partitions' M6 straps. SLVT cells stay under 25% at each level.

Release 1.1 recovers power at release 1.0's outline, pins and speed, with a goal of at most 230 mW for the whole block on the workload at the typical corner (release 1.0: 297.9 mW). The block figure is the top's own cells, the expander's run and four times the slice's run. The slice's run measures ``u_slice0``, which is the busiest slice on the workload, because lanes 2 and 5 always land in it. It takes about 2.4 of a hit's six increments at 0.99 hits a cycle, so the block figure counts the busiest slice four times.

Release 1.0's power went mostly to clocks that ran in cycles that did nothing. The SRAM views charge 1.345 pJ at every edge of a clock pin, enabled or not, which is 3.6 mW a pin at 1.35 GHz and 3.0 mW at 1.1 GHz. The bank SRAMs' pins hung on the bank's gated clock, which is open whenever anything is in the bank's pipeline (about 61% of cycles in ``u_slice0``), while a bank there reads and writes only about 0.38 words a cycle. The FIFO and table SRAMs' clocks were not gated at all, and the expander's and the top's 12,700 flops ran ungated. Each change of release 1.1 has its reason in that breakdown:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Estimate before the change
   * - a clock gate on each SRAM port (rfe_bank_ram, rfe_fifo_ram, rfe_table_ram), opened by the port's own enable
     - SRAM clock pins drew 176 mW of the block's 298 mW
     - 54 mW in the banks (16 pins a slice at 0.38 instead of 0.61 of the edges, four slices), 7 mW in the FIFO, none in the tables, which are read by every hit
   * - one gate for each lane queue's storage in the spine (32 gates, 3,712 flops), which loads only on a push
     - the storage held 3,712 ungated flops, and on the workload no entry is ever stored, since every increment flows through an empty queue
     - 6.5 mW of flops and 1.3 mW of clock tree
   * - gates on the status buffer entries (512 flops) and the FIFO's write data (263 flops)
     - these load in 2% and 53% of their cycles
     - 1.1 mW of flops and 0.2 mW of clock tree
   * - the proximity tracker's ``last_valid`` and the slice lane queues' unreachable fifth-entry logic removed
     - area recovery, since neither can act
     - under 0.1 mW

Gates on the expander's table row data, record-stage item fields and status counters (458 flops, about 0.4 mW) and on the output stage's prefetch entries (774 flops on ``clk_score``, about 1 mW) were built and taken out again. Each put a level of gating into its clock's tree, the expander's came out 19 ps later and ``clk_score``'s 57 ps later at the top, and that moved the port timing that the chip holds (run 026). The expander's other candidates (its per-slot proximity state, slot document ids, skid entries and table write data, about 2,660 flops and 3.9 mW) were not gated either. Their enable muxes would go, taking 372 um2 of cells out of the expander, whose outline is fixed at 64% utilization within half a point.

Every new gate is the project's clock-gate wrapper with ``scan_en`` on its test enable, so that scan shift passes through it, and its enable includes the synchronous reset, as the bank gates' does. The SRAM port gates take the place of the buffer that release 1.0 gave each SRAM's clock pins, two levels above the leaf of the nearest register, so the SRAMs keep their early edge for the merge loop and for the 50 ps hold at their inputs. An ICGx1 there gave 290 to 296 ps of clock slew at SS, so the flow gives the port gates ICGx8DC cells (about 36 ps at SS).

A partition draws its current through the V6 cuts where the top's M7 straps cross its M6 pins. With M7 pairs every 10.8 um a slice's pins sat 7.9 mV (1.13%) below the straps, so the top places them every 5.4 um. That still leaves about seven in ten M7 tracks over slice 1 for the ECO's feature wires. The rows of a FIFO SRAM pair's channel hold the SRAMs' pin logic and their port clock gates. The pairs are placed so that each channel's rows begin and end just past an M5 strap pair, since a channel whose rows ran 4.4 um beyond the last VDD strap dropped 9.6 mV at that end.

Sizes
-----

The first synthesis of each level (run 001 in runs/) measured the cells below, at the slow corner with every register kept. The slice was also synthesized with four banks for the choice of the sizing parameter.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Synthesized cells
     - Registers
     - Placed cells
   * - ``rfe_slice``, 8 banks
     - 60,000
     - 27,740
     - 5,851
     - 29,759
   * - ``rfe_slice``, 4 banks
     - 
     - 15,908
     - 3,498
     - not placed
   * - ``rfe_expander``
     - 30,000
     - 13,755
     - 4,101
     - 14,931
   * - ``rfe_top`` own logic
     - 24,000
     - 27,311
     - 8,592
     - 32,355
   * - block, four slices
     - 295,000
     - 152,026
     -
     - 166,322

The bin mapping allows four or eight banks per slice, and eight comes nearest to the planned 60,000 cells, so ``NUM_BANKS`` is 8. The slice and the expander came out at about half of their estimates and the top's own logic 14% above its estimate, so the plan's sizes are corrected to the measured ones: about 30,000 placed cells per slice, 15,000 for the expander and 32,000 for the top's own logic, 166,000 in all. The design was neither padded nor cut to meet the estimates.

The outlines follow from the measured cell area. With C the synthesized cell area, S the growth from swapping each flop for its scan twin (0.0729 um2 per flop) and M the SRAM area, a partition's area is (C + S + M) divided by its utilization. The spine is 14 + 30 + 6 = 50 um high (the keep-out with its south and north channels). The die is 2 x 4 + 2 H + 50 high, where H is the slice height, and the slice height is chosen to make the die 1.6 times as wide as it is high. The expander takes the full height between the edge channels. Heights snap to 0.27 um rows and widths to 0.054 um sites.

.. list-table::
   :header-rows: 1

   * - Level
     - Cell area (um2)
     - Scan growth (um2)
     - SRAM area (um2)
     - Utilization
     - Outline (um)
     - Area (um2)
   * - ``rfe_slice``
     - 3,925.4
     - 426.5
     - 2,247.2
     - 62%
     - 138.83 x 76.68
     - 10,646
   * - ``rfe_expander``
     - 2,147.1
     - 298.9
     - 2,809.0
     - 64%
     - 40.39 x 203.31
     - 8,212
   * - ``rfe_top``
     -
     -
     -
     -
     - 339.01 x 211.68
     - 71,762

The die is 1.60 times as wide as it is high. The spine is about 284 x 50 um, and the keep-out lies at (96.0, 94.7) to (136.0, 124.7).

These outlines are the levels' goals for die area from RTL freeze on: 10,645.8 um2 for the slice (138.83 x 76.68 um), 8,212.1 um2 for the expander (40.39 x 203.31 um) and 71,762.1 um2 for the top (339.01 x 211.68 um). The routed layouts have exactly these outlines.

From release 1.1 on, the chip floorplan holds release 1.0's outline, pins and abstracts, so the outline is no longer derived on each build. The sizes above are fixed settings of the flow (flow/outline.tcl), and every pin is placed where release 1.0's routed layout has it, from a pin file per level (flow/slice/pins.tcl, flow/expander/pins.tcl and flow/top/pins.tcl, written once from release 1.0's routed DEFs by flow/scripts/pin_file.tcl). A floorplan stops if a port has no entry or an entry has no port. The floorplan check still measures the synthesized area against the fixed outline and holds the slice and the expander to 62% and 64% within half a point, so an RTL change that moves the area past that shows as a miss.

Partition port budgets
----------------------

Every partition port is registered on both sides, so a boundary path is a pin flop, a wire and a pin flop. We take buffered wire at 0.8 ps/um at the slow corner, 100 ps for the launching flop with its port buffer, 70 ps for the capturing side, and the 120 ps skew and 22.3 ps uncertainty. The budget is the delay outside the partition, as a share of the 740.7 ps period.

.. list-table::
   :header-rows: 1

   * - Boundary
     - Longest wire (um)
     - Outside (ps)
     - Budget (ps)
     - Share
   * - expander lanes and status records out
     - 20
     - 206
     - 222.2
     - 30%
   * - credits and slot release into the expander
     - 330
     - 484
     - 518.5
     - 70%
   * - hit input into the expander
     - 4
     - 388
     - 392.6
     - 53%
   * - ``hit_ready`` out of the expander
     - 4
     - 373
     - 377.8
     - 51%
   * - increments into a slice
     - 100
     - 300
     - 333.3
     - 45%
   * - credits out of a slice
     - 100
     - 270
     - 296.3
     - 40%
   * - readout requests into a slice
     - 300
     - 460
     - 481.5
     - 65%
   * - readout data and drain out of a slice
     - 330
     - 454
     - 481.5
     - 65%
   * - synchronous reset into a partition
     - 425
     - 560
     - 592.6
     - 80%
   * - scan enable and test mode
     -
     -
     - 296.3
     - 40%
   * - scan chain ports of a partition
     -
     -
     - 444.4
     - 60%

Every minimum input and output delay is 0 ps, except at a partition's reset pin. The top drives ``rst_core_n`` into each partition from its synchronizer flop in functional mode, and from its own pin through the test mux in scan shift, so the pin never changes sooner than a clock-to-output after the edge. The slice's constraints take 20 ps there in both modes, and the expander's 0 ps. With 0 ps, the slice's pin flop had no window left between setup at the slow corner and hold at the fast one, because its clock leaf lies on opposite sides of the mean arrival at the two corners.

A partition's scan ports get more than the top's 40%, because the top adds its own run between its south edge pins and the partition. With 40% at both levels, flat timing showed a slice's chain end 5 ps late at the top's pin.

The hit ports already carry the ECO's tighter budgets (52% in, 50% out at the top), so the ECO needs no change inside the expander. In scan shift every port has 40% of 5 ns.

Floorplan
---------

The die is a rectangle near 1.6:1 with the expander as a column on the west edge and the slices in a 2 x 2 array east of it. The spine runs between the slice rows from the expander to the east edge. It holds the 32 lane queues, each in front of the slice it feeds, the readout sequencer, and at its east end the FIFO SRAMs, the ``clk_score`` logic and the feature pins. Slices 0 and 1 lie north of the spine and are mirrored about the x axis, so every slice has its ports on the edge that faces the spine. Each slice's banks lie in a row along its far edge, each SRAM's pin edge toward its bank logic, with the lane arbitration between the banks and the ports. The expander has its two table SRAMs at its north and south ends with their pins toward its logic, and keeps its middle for the hit input (west) and the lane outputs (east).

Channels are 6 um between partitions and 4 um along the die edge, within the 12 um limit for the top's plain channels.

The keep-out holds the chip's thermal sensor and process monitor. It is 40 x 30 um with no cells and M1 to M5 blocked, in the spine's west third: its west edge is 45 um east of the spine's west end and its south edge 14 um above the spine's south edge. The crossbar passes it through a 14 um channel south and a 6 um channel north, and over it on M6.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
   * - ``hit_*``
     - west
   * - ``feat_*``, ``clk_score``, ``rst_score_n``
     - east
   * - ``clk_core``, ``rst_core_n``
     - south, at the mouth of the channel between the expander and slice 2
   * - ``scan_*``, ``test_*``
     - south

Spare cells and changes in metal
--------------------------------

From release 1.2 every level holds spare cells, so that a small functional change can be made in the metal masks alone. A spare group holds 17 cells of the kit that synthesis may use, all LVT: two NAND2x1, two NOR2x1, three INVx2, AOI21x1, OAI21x1, AO22x1 (with an inverter it stands in for a mux, since the kit has none that synthesis may use), XOR2x1, two BUFx2 and a BUFx4, a DFFHQNx1, a TIELOx1 and a TIEHIx1. Every input of the group, the flop's D and clock included, is on the group's own tie-low net, and every output is left open. The gates and the tie net are dont_touch. The flop is not, because the tree builder stops at a dont_touch flop, and it is no scan flop and no clock sink. A change that connects a spare flop must list it under its [frozen] table's except, with the reason, because it adds a sink to the tree.

The groups go in once the chains are stitched, the tree is built and every repair before routing is done (flow/scripts/spares.tcl, at the end of the shift-mode tree stage). Each is placed FIXED, so that no later step moves it, and its cells are legalized with every other cell locked, so the chains, the tree and every cell placed before them stay exactly as release 1.1 built them. Only the routing, which now passes the groups and their tie nets, differs, and with it the partitions' timing views by a few ps.

The top's tree is built against those views, and a few ps there once moved its ``clk_core`` insertion by 23 ps (run 032). The cause was our own step that hangs the SRAM port gates on the built tree: three FIFO write gates landed on one tree net whose buffer had no larger sibling to copy, and the 105 registers behind that net came 28 ps after the rest. Each ``clk_core`` port gate at the top now hangs on a copy of its net's tree buffer, fed from the same net and placed beside it, so the registers' nets keep the load that the builder sized them for (``sram_gate_own_buffer`` in flow/top/settings.tcl). ``clk_score``'s read gates stay on the tree nets, because the SRAM read clock pins set the ``clk_score`` insertion of the top's timing views, and a copy would bring them about 15 ps earlier.

A change wires its spare gates into a path with slack to spare, because a path at the level's worst slack (5 to 9 ps in the partitions) can take no new cell at all. The wire it can afford sets the pitch. An x1 gate at SS pays about 5 ps per fF of load, and M2 and M3 carry about 0.17 fF per um, so a group 20 um away costs a patch gate a 40 um round trip of about 7 fF, some 35 ps with the gate itself. That fits the control paths that a functional change most often touches, which have 50 ps and more, and leaves room for a spare buffer to repair hold. So the groups stand on a grid of tiles of about 20 um, one group a tile at the free place nearest the tile's centre, which puts every cell within about 20 um (Manhattan distance, cell centre to group centre) of a whole group. The expander's tiles are 16 um tall, because its tables fill half its width at both ends and the groups beside them must reach the far side. One more group stands at the centre of the registers of each control unit, where changes are most likely: the expander's decode, slot and status units, each slice's eight bank arbiters and its drain tracker, and the spine's readout sequencer, record order queue and FIFO write side.

Groups keep 4 um from partitions and from the keep-out, so none stands in the top's 6 um channels, and none stands in the keep-out's column, where the crossbar squeezes past it, or in the FIFO SRAMs' pin channels, which hold the ``clk_score`` port gates. At the top they keep 2 um from the FIFO SRAMs, so that the 8 um bands north and south of them get groups too. The floorplan check (final-check, on the routed layouts) reports the groups, cells and area of each level and the largest distance from a standard cell to a whole group, and fails where a level has none or the distance passes 20 um. At the top it holds the spine outside those cleared places to the figure and reports the channels and cleared places apart. On release 1.1's routed expander, which has no spares, it fails with ``MISS: no whole spare group``.

.. list-table::
   :header-rows: 1

   * - Level
     - Tiles (um)
     - Groups (grid and units)
     - Spare cells
     - Share of placed cells
     - Spare area
     - Farthest cell from a whole group
   * - ``rfe_slice``
     - 19.8 x 19.2
     - 31 (22 and 9)
     - 527
     - 1.6%
     - 52.4 um2
     - 19.9 um
   * - ``rfe_expander``
     - 20.2 x 15.6
     - 19 (16 and 3)
     - 323
     - 1.8%
     - 32.1 um2
     - 19.1 um
   * - ``rfe_top``
     - 19.9 x 19.2
     - 39 (36 and 3)
     - 663
     - 2.2%
     - 66.0 um2
     - 19.4 um in the spine

The figures are from the routed layouts of the flow run recorded as run 032. Planned utilization is still measured from the synthesized area (61.7% and 63.9%), and placed utilization is reported with and without the spares (slice 67.6% and 67.1%, expander 69.2% and 68.8%).

A functional change in metal starts from the routed database of the base layers. Its RTL, model, testbench and cases are a patch in eco/ that make applies to a copy. The patched RTL is synthesized, and eco/find_cone.py simulates both syntheses on the same random register, input and SRAM values to find every register and output whose next state differs, checks the routed netlist against its own synthesis at every other end, and searches the routed cone for the smallest patch of one or two spare gates. A patch may read and move only nets whose wires lie on the layers that it may route (M4 and below), since each touched net is routed again. Nothing is resized, swapped for another threshold or added, and no repair command runs, because a new master changes the base layers even where the outline stays. Setup and hold are judged in the flow with its 10 ps hold margin and repaired, where needed, with spare buffers or spare inverter pairs connected by the script. The router moves neighbouring wires and clock trunks whatever their wire type, so the touched nets are routed in a scratch session from the DEF in which every other net is held as special wiring, shape for shape, and their wires are spliced into the patched DEF. Fill is never removed. The padding change (eco/padding.patch) is the first such change, in release 1.2.

Checks beyond sign-off
----------------------

The sign-off command judges each level on its own. Our own scripts measure the rest: timing and clock spread across the hierarchy, the interface ECO's budgets on the base layout, the floorplan and scan targets, the scan chains themselves and the IR drop added across the levels. ``make checks`` runs the ones on routed layouts and ``make signoff`` runs them after the whole sign-off. Flat timing, the keep-out wire check and the IR sum print ``MISS KEY: text`` for each miss and end with a count. Their targets fail unless signoff/pending lists every key (flow/checks/listed.py), and also when the count line is missing. The floorplan, SLVT and scan checks fail on any miss. A fault planted in a copy by a level's sign-off configuration shows each script failing once.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Limit
     - Planted fault
   * - setup and hold of all levels' routed netlists, both modes, SS and FF (flow/checks/flat_timing.tcl)
     - ``flat-timing``
     - slack 0 or more
     - ``eco_budget_slow_hit_ready`` (top), which also fails setup
   * - flop clock arrival spread per clock over all levels
     - ``flat-timing``
     - 120 ps
     - ``flat_weak_slice_clock_root`` (top), a BUFx2 at the slice's clock root
   * - base layout's port paths under the ECO's budgets
     - ``flat-func-slow``
     - hit input 52%, ``hit_ready`` 50% of ``clk_core``, features 50% of ``clk_score``
     - ``eco_budget_slow_hit_ready`` (top), 50 kOhm a segment on the ``hit_ready`` wire
   * - routed wires, vias and supply shapes in the keep-out on M1 to M5 (flow/checks/keepout_wires.py)
     - ``keepout-wires``
     - none
     - ``via_in_keepout`` (top)
   * - utilization, channels, keep-out, pin sides, macro orientation, routing layers and chains on the placed and routed DEF (flow/check_floorplan.tcl)
     - ``check-all``, ``final-check``
     - the Floorplan and Resets and test sections
     - ``bank_pins_to_die_edge`` (slice), ``slice_channel_too_wide`` (top), ``cell_area_over_utilization`` (expander)
   * - SLVT share of the logic cells (flow/checks/slvt_share.tcl)
     - ``slvt-all``, ``final-check``
     - 25% at each level
     - ``all_cells_slvt`` (slice)
   * - static IR drop of the top and its worst partition added (flow/checks/ir_sum.py)
     - ``ir-sum``
     - 3% a rail
     - ``ir_sum_over`` (top), on the cases in tests/cases/ir_sum
   * - scan shift through every chain of each routed netlist
     - ``scan-all``
     - every chain at its listed length
     - ``scan_input_tied`` (slice)
   * - four-state reset simulation of the RTL
     - ``xcheck``
     - no control output unknown after reset, and ``hit_ready`` 0 from the second clock edge of every core reset on
     - ``feat_valid_without_reset`` (top)
   * - drain rule, bank clock gate stop, SRAM reads and SRAM port clocks inside every bank, in every testbench run (tb/rfe_bank_checks.sv)
     - ``bank-checks``
     - no increment of a drained slot left in a bank, no gated clock edge after an idle cycle, no SRAM read without an operation at R, no SRAM clock edge on a port that is not enabled
     - ``bank_drain_early``, ``bank_gate_held_open``, ``bank_read_always``, ``bank_read_clock_held_open`` (slice)
   * - stop and run of every other clock gate (the top's register gates, the table and FIFO SRAM port gates), in every testbench run (tb/rfe_gate_checks.sv)
     - ``bank-checks``
     - no gated clock edge in an idle cycle, an edge in every used one, and a check on every gate
     - ``fifo_beat_gate_held_open`` (top), ``table_gate_test_enable_held`` (expander)
   * - every SRAM clock pin driven by its own port gate, alone on the gate's output, on each routed level (flow/checks/sram_clocks.py)
     - ``sram-clocks``
     - no miss
     - ``sram_read_clock_on_tree`` (slice), a bank SRAM's read clock hung back on the bank's tree
   * - power of each level by cell group and unit, from sign-off's per-instance list (flow/checks/power_groups.py)
     - ``power-groups``
     - the groups add up to the list's total within 0.1 mW, and every partition's report is of the top's build
     - the cases in tests/cases/power_groups (``power-groups-cases``)
   * - a revision's hand-off against an earlier release's: abstracts, constraints, and the Liberty views' port timing and clock tree paths (flow/checks/dropin_compare.py)
     - ``dropin``
     - abstracts and constraints equal, every timing table within 20 ps
     - the base revision against the ECO revision, whose feature pins moved

RTL freeze
----------

Release 1.0's RTL was frozen at commit 5d00ec6. Release 1.1 reopened it for power, with the reasons given in the Power section and in each commit message: the SRAM port gates and the top's register gates (commit acd395e), the removal of the expander's and the output stage's register gates, which moved port timing (commit 57e7ce9), and ``hit_ready``'s register written as the kit's cell with an asynchronous clear, after the top's gate-level simulation failed from one random start (run 028) and a gate that held ``hit_ready`` low by the reset's level broke the drop-in comparison (commit 0a1b23e, run 030). Any further RTL change needs a reason from a report, a review or a failing test, given in its commit message, and the bench's coverage (90% of lines and branches) is checked in CI together with the mutants.

Sign-off's bench may not reach inside the design, and its mutants check flattens each level, so the testbench's bank checks (``make bank-checks``) run outside it. They test the drain rule, the bank clock gates and the SRAM reads inside every bank, and the stop and run of every other clock gate (tests/cases/README.rst, Bank checks). Of the mutants that survived run 020, slice mutants 0, 5, 8, 96 and 97 and top mutants 24 and 111 each fail a bank check when applied by hand to a copy of the RTL. The other survivors (expander 25, slice 22 and 105, top 10 and 93) need states that the design never reaches, or a start state other than all ones, as tests/cases/README.rst, Mutants, explains.

Late change
-----------

The ECO revision moves the feature stream to the east half of the north edge in the same pin order, with a 50% output delay, and tightens the hit stream to 52% in and 50% for ``hit_ready``, with no new flops and at most 3% of the cells of a level added or moved. The base design is built for it. The hit registers sit beside their pins with only an inverter and the port buffer after the ``hit_ready`` register, so the base meets the ECO's hit budgets. The feature output registers sit at the north side of the spine's east end. The top's M7 power straps over slice 1 leave tracks for the moved feature wires.

The ECO is a script on the routed top (eco/top.tcl), which make runs on the base's final database into build/rfe_top_eco/. Its constraints are the base's with one patch (eco/rfe_top.func.sdc.patch) that sets the three new budgets: 385.2 ps at the hit inputs, 370.4 ps at ``hit_ready`` and 454.5 ps at the feature outputs. ``feat_ready`` keeps its 45%.

The script moves the 260 feature pins (``feat_valid``, ``feat_data``, ``feat_last``, ``feat_status`` and ``feat_ready``) onto M5 at the north edge, from x = 307.0 to 334.4 um above the east end of slice 1. The pin that was southmost on the east edge is now westmost, so the order along the edge is kept. The pins take every other M5 track and stay 0.1 um clear of the grid's M5 straps. Only their nets are routed again, and the router takes them over slice 1 on M7. No cell is added or moved. The port buffers now drive about 130 um of wire, and sign-off read three of them at up to 324 ps against the 320 ps slew limit. So every feature port buffer whose slew passes 250 ps in the flow's own extraction takes its SLVT twin, which has the same footprint and pins.

.. image:: images/rfe_top_eco_routed.png
   :alt: routed top of the ECO revision on M5 to M7: the feature nets leave the spine's east end and cross slice 1 on M7 to the north edge, beside the FIFO SRAMs and east of the keep-out

The picture (``make eco-image``, drawn from the revision's routed DEF of release run 031 on M5 to M7 with the supply nets left out) shows the feature nets (cyan) leaving the spine's east end and crossing slice 1 to the north edge. They pass over the easternmost FIFO SRAM (red) and stay well east of the keep-out (yellow) and its 14 um and 6 um channels. The other wires are drawn faint. They are the spine's own wiring and the M7 wires that cross the slices to the scan pins on the south edge.

The expander needs no change, since its hit ports already carry budgets tighter than the ECO's at the top. The ECO revision therefore uses both partitions of the base as they are, with their base sign-off. Its top has a sign-off configuration of its own (signoff/rfe_top_eco.toml) with the same locked limits and a [frozen] table against the base's routed DEF. That table holds the ports, clock tree, logic, placement, outline, pins and pin order, except the moved pins and ``clk_score`` and ``rst_score_n``, whose place is kept but whose neighbours left. A goal holds the cells added or moved to 3% of the placed cells. The ECO's port budgets are held in two places. The revision's SDC carries them, and sign-off's slack check times it. Flat timing of the revision (``make eco-flat``) sets the three budgets from the clock periods on its own and fails on negative slack, and the planted fault ``eco_budget_slow_hit_ready`` shows that measurement failing on the base layout. The configuration repeats no port entry for them, because sign-off binds each port to the first entry that names it, which is the locked limits' 40% and 45%. A revision SDC with the base's 296.3 ps at the hit inputs passed sign-off's sdc check, so such entries would only have looked like a check. The equivalence proof of the revision's netlist against the RTL runs in CI with the base's.

