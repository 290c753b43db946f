Readout
=======

The ``readout`` unit keeps the raw samples and flags of every crossing in a latency buffer, turns each Level-1 accept into an event in the format of the data formats document (section Readout event), holds whole events in a derandomizer until the Ethernet port takes them on ``clk_eth``, drives the busy line and records flagged pulses in a capture memory. It is a sink of the processing pipeline and adds no crossings to the trigger latency. The window length ``WINDOW`` (``READOUT_WINDOW``, five samples now and eight after the window change) and the pre-samples ``PRE`` (``READOUT_PRE``, two) are parameters of every submodule, and every size below is derived from them.

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``readout``
     - accept path, queues, free-space count, busy, counters, register slave
   * - ``readout_latency_buffer``
     - sample and flag memories, saturation hold, shared read port
   * - ``readout_builder``
     - age check, row reads, event words, header, commit
   * - ``readout_derandomizer``
     - event memory, pointers, reset handshake, ``clk_eth`` read side and framing
   * - ``readout_capture``
     - detection of flagged pulses, capture memory
   * - ``readout_queue``
     - accept queue and lost-record queue in distributed memory
   * - ``readout_ram``
     - one DP16KD of 1024 x 18 with its output register, or a behavioral model outside synthesis

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Use
   * - ``clk``, ``rst``
     - ``clk_proc``
     - processing clock and its reset
   * - ``tm``
     - ``clk_proc``
     - ``first``, ``bcid``, ``orbit``, ``xnum`` and ``l1a``, aligned with the bunch counter
   * - ``adc_code``, ``adc_tag``
     - ``clk_proc``
     - raw codes, written into the sample row ``adc_tag.xnum``
   * - ``sample_sat``, ``sample_tag``
     - ``clk_proc``
     - saturation flags of the crossing ``sample_tag``
   * - ``result``, ``result_tag``
     - ``clk_proc``
     - ``sel``, ``veto``, ``late`` and energy of the crossing ``result_tag``
   * - ``busy``
     - ``clk_proc``
     - busy line, asserted with ``rst``
   * - ``clk_eth``, ``rst_eth``
     - ``clk_eth``
     - Ethernet clock and its reset
   * - ``ro_data``, ``ro_valid``, ``ro_last``, ``ro_ready``
     - ``clk_eth``
     - event stream, a word moves when ``ro_valid`` and ``ro_ready`` are both high
   * - ``reg_req``, ``reg_rsp``
     - ``clk_proc``
     - register block ``0x0108``, answered three cycles after the request

Besides ``WINDOW``, ``PRE`` and ``DERAND_BANKS`` (15), the unit has the parameter ``ACCEPT_DELAY`` (3), the crossings from the pin crossing of an accept to the crossing in which ``tm.l1a`` is high (see Accepts below). Its default matches ``proc_timing``, and ``awash_core`` keeps it.

Inputs and timing
-----------------

Every input has an arrival register. The three data taps come from units across the die, so each passes a second register (``adc_code_pipe``, ``sample_sat_pipe``, ``result_pipe`` and their tags) before it is used. These registers have no reset. The timing bus passes one arrival register (``tm_in``), and the slot is regenerated in three counters (``slot_top``, ``slot_buffer``, ``slot_capture``), each loaded by ``tm_in.first`` and kept as its own flip-flops.

A tap may arrive any number of cycles after the crossing boundary of its data, because nothing depends on that cycle. Every bus holds for three cycles, so the latency buffer takes it once per crossing in a fixed slot and writes it to the row that its tag names, and the capture takes the result bus at the end of slot 2 and works on that copy. The tags are the only link between a tap and its crossing. The testbench runs with the taps on time and with the ADC, sample and result taps 3, 2 and 6 cycles late.

.. list-table:: Delay of the taps in the readout, from the port to the register that uses them
   :header-rows: 1

   * - Tap
     - Registers
     - Used by
   * - ``adc_code``, ``adc_tag``
     - arrival, pipe, sample row (3 cycles)
     - sample write in the slot after slot 0
   * - ``sample_sat``, ``sample_tag``
     - arrival, pipe, hold entry (3 cycles)
     - saturation hold
   * - ``result``, ``result_tag``
     - arrival, pipe, ``result_q`` with its hold entry, flag row (4 cycles)
     - flag write, capture
   * - ``tm``
     - arrival (1 cycle)
     - accept path, slot counters, crossing count

``rst`` passes one registered stage per group of loads: ``rst_accept`` (crossing count, accept path, queues, counters and busy), ``rst_derand`` (derandomizer on ``clk_proc``), ``rst_capture`` (capture) and ``rst_regs`` (register slave). With the two stages in ``awash_core`` every group sees the reset three cycles after its source. The latency buffer, the tap registers and the row and word registers have no reset. ``busy`` takes ``rst`` directly and through its own register.

Latency buffer
--------------

Both memories have ``LATENCY_BUFFER_DEPTH`` (1,024) rows addressed by ``xnum``. A sample row holds the 20 codes and a 12-bit stamp, the ``bcid`` of its crossing. A flag row holds ``{sat, sel, veto, late}`` for each crystal in the bit order of the sample word and a 10-bit stamp, ``bcid[11:2]`` of its crossing. The rows are cut into 18-bit columns, so that each column is one DP16KD in its 1024 x 18 form.

.. list-table::
   :header-rows: 1

   * - Memory
     - Row
     - Blocks
   * - Samples
     - 240 code bits and 12 stamp bits
     - 14
   * - Flags
     - 80 flag bits and 10 stamp bits
     - 5

Sample rows are taken in slot 0 of ``slot_buffer`` from a valid ``adc_tag`` and written in the next cycle. The saturation flags arrive with ``sample_tag`` but ``sel``, ``veto`` and ``late`` arrive many crossings later with ``result_tag``, so the saturation flags wait in a 32-entry distributed memory indexed by ``xnum[4:0]`` and stamped with their ``bcid``, written from slot 0 as well. The entry of the result's ``xnum`` is read in every cycle into a register beside a copy of the result bus (``result_q``), and compared in the next cycle. If its stamp equals the result's ``bcid`` the flag row is written with the flags and ``bcid[11:2]``, and otherwise with the flags, saturation cleared, and the stamp ``0x3FF``, which no crossing number produces. The flag row is taken in slot 0 and written in the next cycle. This requires that the results of a crossing arrive 1 to 31 crossings after its saturation flags.

The read port is shared on a fixed schedule: the event builder may read in slots 0 and 1, the capture in slot 2. The grant registers the read address once for each memory (``read_addr_sample``, ``read_addr_flag``), the block reads in the next cycle, and its output register holds the row from the cycle after that. The builder loads its row register and the capture its word three cycles after the grant. A block reads only on a grant. A builder read never meets a write of the same row, because the age check below keeps builder reads ahead of the overwrite. A capture read normally takes rows that are at least two crossings old, but the long ``capture`` test on the RTL of commit a8f2541 met a capture read of a row in the cycle of its write, whose cause in the capture's timing was not traced. The latency buffer therefore compares each capture read with the write of both memories and, when they meet, gives the capture ``BAD_STAMP`` as the row's flag stamp, so the record is marked stale and never carries the undefined word. Both memories are checked for such reads in simulation, where a met capture read counts as discarded.

Accepts
-------

The accepted crossing is defined at the pins. The ``l1a`` pin is high for one crossing, ``L`` crossings after the crossing that it accepts, where ``L`` is the register ``ACCEPT_LATENCY`` (default 500, the specification's figure) and a crossing at the pins starts at the rising edge of the bunch clock. The pin is sampled as described for ``SAMPLE_SLOT`` in the ``proc_timing`` registers. With the default ``SAMPLE_SLOT`` 0, the level of pin crossing ``P`` is sampled at the slot 1 edge of ``P``, held for one crossing, taken in crossing ``P + 1`` and shown on ``tm.l1a`` during crossing ``P + 3``, which is ``ACCEPT_DELAY``. The accept of pin crossing ``c + L`` therefore reads the samples of crossing ``c``, the crossing whose ADC words are tagged with ``xnum`` and ``bcid`` of ``c``. With ``SAMPLE_SLOT`` 1 or 2 the same level reaches ``tm.l1a`` one crossing earlier, so ``ACCEPT_LATENCY`` must then be written as ``L - 1`` (shown for ``SAMPLE_SLOT`` 1 by the ``slot_accept`` test).

Inside the unit, an accept belongs to the crossing ``A`` in which ``tm_in.l1a`` is high in any cycle, and is taken in the cycle with ``tm_in.first``, so one crossing gives at most one accept. The accepted crossing is ``L + ACCEPT_DELAY`` crossings earlier: its row is ``xnum - L - ACCEPT_DELAY`` modulo 1,024, its crossing number ``bcid - L - ACCEPT_DELAY`` modulo 3,564, and its orbit count is ``orbit``, less one when the subtraction borrowed. ``L + ACCEPT_DELAY``, its complement to 3,564, the deadline offset and the hold count ``L + ACCEPT_DELAY + WINDOW`` are stored beside ``ACCEPT_LATENCY`` in the cycle in which it is written, so the accept path adds no sum of configuration values. The event number counts every accept taken after the release of ``rst``, starting at zero.

Two cycles after ``tm_in.first`` the accept is placed. It goes into the accept queue (16 entries) and reserves ``E = 8 + 20 * WINDOW`` words of the derandomizer when all of these hold:

- the buffer holds valid data, that is, the last ``L + ACCEPT_DELAY + WINDOW`` crossings all had a valid ``adc_tag`` and a valid ``result_tag`` as the latency buffer took them (count ``fresh``, cleared by ``rst`` and by any crossing without both),
- the derandomizer is out of its reset handshake,
- the accept queue is not full,
- at least ``E + 8`` words are free, or ``2E + 8`` when an accept was placed in the three cycles before.

The reason for both sums is given under Derandomizer below. The accept queue leaves its reset one cycle after the handshake returns to ``RUN``, so an accept decided in that cycle becomes a lost record as well. Any other accept becomes a lost record: it goes into the lost-record queue (8 entries) and needs no rows. When that queue is full as well, the accept leaves no record and only the counters show it. Word 7 of every record is the number of lost accepts (records and dropped) from the release of ``rst`` up to and including its own accept, saturating at 65,535. A gap in the event numbers between two records therefore equals the growth of word 7, unless a ``clk_eth`` reset discarded events.

Event builder
-------------

The builder takes the head of the accept queue whenever it is idle, and a lost record only when the accept queue is empty and 8 words are free. It never waits for space, because an accepted event brought its reservation with it.

Each accept carries a deadline, ``A + 1024 - L - ACCEPT_DELAY - PRE - READ_SPAN`` in crossings, where ``A`` is the crossing of the accept and ``READ_SPAN = (3 + 24 * (WINDOW - 1) + 2) / 3 + 2`` bounds the crossings from the check to the last row read (35 for five samples, 59 for eight). The deadline is the last crossing at which reading can start before the oldest row, crossing ``A - L - ACCEPT_DELAY - PRE``, is overwritten. An accept taken at or after its deadline gives a header-only record with the too-old status.

Otherwise the builder reads the rows ``xnum - PRE`` to ``xnum - PRE + WINDOW - 1`` of the accepted crossing in order. Row ``k`` gives 20 words, which are written to the event at word ``8 + WINDOW * c + k`` for crystal ``c``, so the event is transposed into crystal order as it is written. A word is selected from the row register in two registered steps, five crystals per group and then the four groups, because the row register spreads with the block RAMs. Each group has its own one-hot select rings, one for the code bits and one for the flag bits, with a bit for every crystal up to the last of the group. They are reloaded by ``build_next``, so that only that strobe crosses to the groups, and ``tests/unit/frontend/copies_check.py`` checks that synthesis keeps the eight rings apart. Writes and the commit leave the builder through one more register. The read of the next row is issued while the last four words of the current row are selected, so a row takes 20 to 22 cycles. The stamps of every row are compared with the crossing number that the row must hold, in two registered steps, and a mismatch marks the event two cycles after the row. A mismatch (a row not written since a gap in the data, a row overwritten, or saturation flags that never arrived) turns the event into a header-only record with the too-old status, because the row of the accepted crossing is not in the buffer. The header is written last, when its status is known, and the event is then committed.

.. list-table::
   :header-rows: 1

   * - Record
     - Length
     - Status bits
     - Cause
   * - Full event
     - ``8 + 20 * WINDOW``
     - none
     - normal
   * - Lost
     - 8
     - 12
     - no space, queue full, no valid data, derandomizer in its reset handshake
   * - Too old
     - 8
     - 14
     - deadline passed, or a row stamp does not match
   * - Truncated
     - as announced
     - 13 when word 1 is still unsent
     - ``clk_proc`` reset while the event is being sent

Measured by the monitors of the testbench on the builder, a full event takes at most 122 cycles from the check to the commit for five samples and 185 cycles for eight, and consecutive full events commit 120 and 183 cycles apart. The last row came at most 90 and 153 cycles after the check, within ``READ_SPAN`` (105 and 177 cycles), which the checker requires.

Derandomizer
------------

The event memory is ``DERAND_BANKS`` (15) blocks of 1024 x 16, one ring of ``C = 15 * 1024 = 15,360`` words. It is written on ``clk_proc`` and read on ``clk_eth``. Pointers count modulo ``2C``. Because ``C`` is not a power of two, a pointer ``p`` is sent across as the reflected Gray code of ``p + 1024``. These are the middle ``2C`` codes of the 15-bit code, and the last of them differs from the first in the top bit only, so every step changes one bit, wrap included.

The builder's writes pass a pipeline register with the bank already decoded (``bank_we_pipe``, ``wr_addr_pipe``, ``wr_data_pipe``), because the 15 blocks spread over the width of the die, and the commit passes the same register. A commit moves the write pointer by a whole event at once. The pointer that crosses to ``clk_eth`` follows it one word per cycle, so that its Gray code never changes by more than one bit per cycle. On ``clk_eth`` the read side reads one word per cycle when the output FIFO (8 words) has room. A word spends four cycles between the read pointer and the FIFO, because the output register of each block holds the word before the bank is selected. The read pointer, which crosses back to ``clk_proc``, frees the word when it is read.

The free-space count on ``clk_proc`` starts at ``C``, drops by each reservation two cycles after it is made, and rises by the unused part of a reservation (a header-only record uses 8 of ``E`` words) and by the words read, a few cycles late. Lateness in the rise is harmless. The drop must be allowed for, because the placement decision registers its comparison of the count and then the decision itself, so a reservation made in the three cycles before a decision is missing from the count that it sees. An accept is placed at most once per crossing, so at most one event of ``E`` words can be missing, and an accept placed in the three cycles before raises the requirement from ``E + 8`` to ``2E + 8`` free words. A lost record takes 8 words, is taken at most once in ten cycles and never in the three cycles from an accept decision, so at most one lost record can be missing as well, and the 8-word margin covers it. The margin alone would not cover a missing event. With one event space left, two accepts on consecutive crossings would then both be placed, the count would wrap and later events would overwrite unread ones (the ``overrun`` test).

On ``clk_eth``, the first word of each event is its length. The read side counts the words that leave and raises ``ro_last`` with the last one.

Every bank reads the address at the read pointer in every ``clk_eth`` cycle, and its output register takes the word only in the cycle after a read is issued. While the read side waits for data, that address is the next one that the builder writes, so a bank reads a word at the edge at which ``clk_proc`` writes it, about once per event. Such a read is never used: a word is issued only after its pointer has crossed, and the output register and the bank select take only issued reads. These reads are counted as discarded by the block RAM check below.

The least distance from the write of a word to its first used read follows from the pointer path. The builder commits after the last write of an event, and ``commit`` passes the same pipeline register as the writes, so the commit reaches ``wr_commit`` one ``clk_proc`` edge after the last write at the earliest. The published pointer steps past the word one edge later and its Gray code is registered one edge after that, three ``clk_proc`` edges (24.95 ns) after the write. Any 24.95 ns holds at least three ``clk_eth`` edges. On ``clk_eth`` the code passes ``wr_gray_meta``, ``wr_gray_sync``, ``wr_raw_eth`` and ``wr_bin_eth``, the availability registers take one more edge, and the block reads at the edge after that, six edges from the first edge that can see the new code. A word is therefore read no sooner than 3 + 6 = 9 ``clk_eth`` cycles after its write. The check of each bank asserts this bound, and it also fails a used read of a word that was not written since its previous used read. The unit runs saw 16 cycles at least, because the header words are written last but read first.

Reset of the derandomizer
-------------------------

Both pointers are reset together by a four-phase handshake, whichever domain is reset. The ``clk_proc`` side enters ``REQUEST`` on ``rst`` or when it sees that ``clk_eth`` has been reset, holds its pointers and the free-space count at their reset values, and raises a request. The ``clk_eth`` side holds its read pointer at zero while ``rst_eth`` is asserted, from ``rst_eth`` until it sees the request, and while it sees the request, and echoes the request once ``rst_eth`` is low. ``REQUEST`` moves to ``RELEASE`` on the echo, which drops the request, and ``RELEASE`` moves to ``RUN`` when the echo is gone. The ``clk_eth`` side therefore resets first and both pointers stay at zero until each side has seen the other. In every phase but ``RUN``, the builder and the accept queue are held in reset, busy is asserted and accepts become lost records.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst`` alone
     - Latency buffer contents are kept. Queues, builder, event number and the ``clk_proc`` counters restart, ``SENT`` and ``TRUNCATED`` are kept. Busy is asserted from the next cycle and stays asserted until the handshake ends and ``fresh`` reaches ``L + ACCEPT_DELAY + WINDOW``. Events in the derandomizer are discarded, and the event being sent is completed as described below.
   * - ``rst_eth`` alone
     - Events in the derandomizer, the queued accepts and the event in the builder are discarded. The discarded accepts are counted in ``FLUSHED``, the discarded committed events show as ``RECORDS`` less the events received. Lost records queued on ``clk_proc`` are kept. ``SENT`` and ``TRUNCATED`` restart. No word is offered while ``rst_eth`` is asserted.

An event is in progress on ``clk_eth`` from the transfer of its word 0 until the transfer of its last word. When a ``clk_proc`` reset reaches ``clk_eth`` with an event in progress, the event keeps its announced length and ends with ``ro_last`` as usual, but every word not yet transferred is replaced by ``0xFFFF``. A status word ``0xFFFF`` has the truncated bit set, and a sample word ``0xFFFF`` has ``veto`` and ``late`` together, which data never produces, so the host recognises the event as truncated from either. ``ro_valid`` is held low in the cycle in which the request arrives, so the filler starts at a word boundary. Such events are counted in ``TRUNCATED``.

Busy
----

Busy is the OR of ``rst`` and a flip-flop that takes the OR of ``rst`` and a registered term. ``rst`` is asserted asynchronously from ``rst_proc``, so busy rises with it, in the crossing in which the reset starts, and the flip-flop holds busy from the next edge. The path from ``rst`` to the pin passes one LUT. The term is set while the derandomizer is in its reset handshake, while ``fresh`` is below ``L + ACCEPT_DELAY + WINDOW``, or while the free space is low. The free-space term rises when fewer than ``BUSY_ON`` words are free and falls when at least ``BUSY_OFF`` words are free.

``fresh`` counts a crossing only when the sample and the result buses both carry valid tags, and results trail their samples by the latency of the filter and trigger units. After a reset busy therefore falls ``L + ACCEPT_DELAY + WINDOW`` crossings after the first valid result, which is later than the first valid row by that latency. An accept that reaches the unit before ``fresh`` has reached that count becomes a lost record, so no event holds rows from before the reset.

Capture
-------

The capture takes the result bus, with the saturation flags that the latency buffer found for it, at the end of slot 2 of ``slot_capture`` and works on that copy through the next crossing. In every crossing it forms the set of selected crystals that are vetoed, late or saturated, each class enabled by a bit of ``CAPTURE_MASK``. The saturation used here is the sample flag of the candidate's own crossing. The lowest-numbered crystal of the set is taken when the capture is armed, not full and idle, and every other crystal of the set is counted in ``CAPTURE_MISSED``. After ``WINDOW + 2`` crossings, when all rows of its window have their samples and flags, the capture reads the ``WINDOW`` rows through slot 2 of the latency buffer, checks their stamps and writes an 8-word record.

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - bits 31 to 28 flags ``sat``, ``sel``, ``veto``, ``late``; bit 27 stale (a row stamp did not match, samples invalid); bits 20 to 16 crystal; bits 11 to 0 crossing number
   * - 1
     - orbit count
   * - 2
     - bits 19 to 16 window length; bits 11 to 0 energy
   * - 3 to 6
     - sample words of crossings ``N - PRE`` onward, two per word, the earlier in bits 15 to 0, unused halves zero
   * - 7
     - bits 9 to 0 ``xnum`` of the crossing

The memory is two DP16KD of 1024 x 18 with their output registers, of which 512 rows of 32 bits are used, and it holds 64 records. A register read reaches the blocks with its request and leaves their output registers two cycles later. The blocks leave a read undefined when the write port writes the same word at that edge, so a read that meets the write of its word answers the word being written. The capture compares the read and write addresses at the read edge and takes the written word through two registers (``bypass_hit``, ``bypass_out``), in step with the output registers, so the answer keeps its cycle. Writing a new value to ``CAPTURE_ARM`` clears the record count and the missed count and arms the capture, which stops when 64 records are stored. Capture state and records are kept through ``rst``.

Sizes and rates
---------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Five samples
     - Eight samples
   * - Event length ``E``
     - 108 words
     - 168 words
   * - Derandomizer depth, ``floor((C - 8) / E)``
     - 142 events
     - 91 events
   * - Builder, cycles per event including idle and commit
     - 120
     - 183
   * - Builder rate at 120.24 MHz
     - 1.00 MHz
     - 0.66 MHz
   * - Read side, one word per 125 MHz cycle
     - 1.16 MHz
     - 0.74 MHz
   * - Gigabit link, one event per frame with 66 bytes of UDP, IP, MAC, preamble and gap
     - 443 kHz (282 bytes)
     - 311 kHz (402 bytes)
   * - Derandomizer at 100 kHz with the link stalled, until full
     - 1.42 ms
     - 0.91 ms
   * - Wait allowed before the deadline, ``1024 - L - ACCEPT_DELAY - PRE - READ_SPAN`` at ``L = 500``
     - 484 crossings
     - 460 crossings
   * - Accepts on consecutive crossings served in full
     - 13
     - 8

The sustained rate is set by the gigabit link at 443 kHz and 311 kHz, four and three times the average accept rate of 100 kHz, while the builder and the read side are faster. The deadline limits bursts: accept ``k`` of a run on consecutive crossings waits ``k`` builder times less ``k`` crossings, ``39 k`` crossings for five samples and ``60 k`` for eight, so accepts 0 to 12 (0 to 7) are built in full and later ones become too-old records until the queue catches up. The accept queue holds 16 entries, and accepts beyond it in such a run become lost records. The burst testbench shows exactly this pattern, 13 (8) full events, 4 (9) too-old records and 7 lost records in every run of 24.

The defaults of ``BUSY_ON`` and ``BUSY_OFF`` are 16 and 32 events of free space, ``min(16 E, C / 4)`` and ``min(32 E, C / 2)``, which is 1,728 and 3,456 words for five samples and 2,688 and 5,376 for eight. ``ACCEPT_LATENCY`` is clamped to 64 and ``1024 - ACCEPT_DELAY - PRE - READ_SPAN - 16`` (968 for five samples, 944 for eight), so the deadline always lies ahead of the accept and the results of the newest row of a window have arrived when it is read.

Interface assumptions
---------------------

- ``tm.bcid``, ``tm.orbit`` and ``tm.xnum`` name the current crossing in every cycle of it, and ``xnum`` and ``bcid`` advance together by one per crossing.
- A tag names the crossing of its data with the same ``xnum`` and ``bcid`` as ``tm`` had in that crossing, and the samples of a crossing are not written before that crossing (a sample delay of at least zero).
- Every tap holds each crossing for exactly three cycles and changes its data and its tag on the same edge. The cycle of that edge within the crossing is free.
- Results of a crossing arrive 1 to 31 crossings after its saturation flags.
- ``tm.first`` is high in the last cycle of every crossing while ``rst`` is low. The timing copy clears ``tm`` during ``rst``, so the slot counters run on by themselves and are reloaded by the first ``tm.first`` after it.
- ``tm.l1a`` shows the accept of pin crossing ``P`` during crossing ``P + ACCEPT_DELAY``.

A step in ``bcid`` against ``xnum`` (a bunch-counter realignment) makes the stamps of older rows disagree, and accepts whose window spans the step give too-old records.

Resources and timing
--------------------

Out of context, ``tests/unit/readout/ooc.sh SEED WINDOW`` runs ``synth_ecp5 -nowidelut`` and ``nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static`` with the clock targets of ``tests/unit/readout/ooc_clocks.py``: 160 MHz for ``clk_proc``, as for every ``clk_proc`` unit, and 166.7 MHz for ``clk_eth``, a third above its 125 MHz, because routes in the full image are longer. The unit table of the specification allows 4,500 LUTs and 34 blocks for the latency buffer, builder, derandomizer and busy. The capture memory is counted with the Ethernet and monitor unit. The LUT figure is nextpnr's total LUT4 count before packing (logic, carry and distributed-memory LUTs), and it includes the capture logic.

.. list-table::
   :header-rows: 1

   * - Figure
     - Five samples, seed 1
     - Eight samples, seed 1
   * - LUT4 (logic, carry, RAM, RAMW)
     - 4,369 (2,747, 1,184, 292, 146)
     - 4,333 (2,725, 1,170, 292, 146)
   * - ``TRELLIS_COMB`` after packing
     - 4,699
     - 4,663
   * - Flip-flops
     - 5,112
     - 5,110
   * - DP16KD, latency buffer and derandomizer
     - 34 (14 + 5 + 15)
     - 34 (14 + 5 + 15)
   * - DP16KD, capture memory
     - 2
     - 2
   * - Fmax ``clk_proc``
     - 184.37 MHz
     - 183.05 MHz
   * - Fmax ``clk_eth``
     - 229.73 MHz
     - 218.72 MHz

The arrival, pipeline and ``result_q`` registers of the three taps account for about 1,600 of the flip-flops. They have no reset and take no LUTs.

Every seed of the same netlist, with the same command:

.. list-table::
   :header-rows: 1

   * - Window, seed
     - Fmax ``clk_proc``
     - Fmax ``clk_eth``
     - Result
   * - 5, seed 1
     - 184.37 MHz
     - 229.73 MHz
     - met
   * - 5, seed 2
     - 172.56 MHz
     - 213.40 MHz
     - met
   * - 5, seed 3
     - 177.71 MHz
     - 207.56 MHz
     - met
   * - 8, seed 1
     - 183.05 MHz
     - 218.72 MHz
     - met
   * - 8, seed 2
     - 185.32 MHz
     - 218.10 MHz
     - met
   * - 8, seed 3
     - 182.12 MHz
     - 218.05 MHz
     - met

With the placement check that allows for an unseen accept and with ``rst`` on busy, seed 1 for five samples gave 195.24 MHz on ``clk_proc`` and 211.42 MHz on ``clk_eth`` with 4,357 LUT4 and 5,115 flip-flops. The other rows of the table were not run again.

Before the last two changes the same runs for five samples gave 159.24, 175.62 and 163.03 MHz on ``clk_proc`` and 162.76, 180.44 and 172.98 MHz on ``clk_eth``, with seed 1 missing both targets. The ``clk_proc`` path ran from ``latency`` through the crossing-number subtraction and its borrow into the 32-bit orbit subtraction (6.28 ns). The sums with the latency are now stored when it is written, the orbit less one is formed beside the orbit, and the borrow only selects. The ``clk_eth`` path ran from the read pointer through the 16-bit pointer difference into ``avail_many`` (6.14 ns). The read side now keeps the successor of its read pointer in a register and compares both with the write pointer for equality.

The block outputs of the latency buffer, the derandomizer and the capture memory are registered inside the DP16KD (``REGMODE`` ``OUTREG``), so a read takes the address register and the output register of the block. The routed cross-domain paths are at most 1.93 ns from ``clk_proc`` to ``clk_eth`` and 1.20 ns back. The logic paths between flip-flops vary by several hundred picoseconds from seed to seed.

Block RAM reads during a write
------------------------------

In simulation every inferred dual-port block RAM of the image has a checker (``rtl/sim/bram_check.sv``, left out of synthesis). At each read edge it compares the read address with the write port, sampled at that edge. On one clock this finds the read of the word that the same edge writes, and across clocks a read while the write of the word is pending, as the DP16KD model of the netlist smoke test does. Each instance names the cycle and the condition in which the read data is used. A used read of a word in its write cycle is an error, so it stops the simulation and fails the unit and top-level runs. A read whose data is discarded is listed in the simulation output (the first eight per instance) and counted in a summary at the end of the run, in ``sim.log`` of each top-level test. The request and readout buffers of the Ethernet port, the coefficient image of ``filter_bank`` and the baseline tables have their own instances, described in their chapters.

.. list-table::
   :header-rows: 1

   * - Memory
     - Reads that meet a write
     - Outcome
   * - derandomizer banks
     - the parked read address of an idle read side
     - discarded, see Derandomizer
   * - latency buffer
     - none in the unit runs, because the blocks read only on a grant and the age check keeps reads behind the writes
     - error if seen
   * - capture memory
     - a register read of the word being written
     - answered with the new word by the capture
   * - capture memory, other readout registers
     - every register request reads the capture memory at its address bits
     - discarded, the answer takes the register value

The derandomizer banks are the only block RAMs of the readout and the Ethernet port with their ports on two clocks. The table gives, for each memory whose reads can follow closely on a write, the least number of cycles of the reading clock from the write of a word to its first used read.

.. list-table::
   :header-rows: 1

   * - Memory
     - Write, read clock
     - Least distance
     - Checked
   * - derandomizer banks
     - ``clk_proc``, ``clk_eth``
     - 9 cycles, from the pointer path (Derandomizer)
     - asserted by the check of every bank, 16 cycles seen in the unit runs
   * - readout buffer of the Ethernet port
     - ``clk_eth``, ``clk_eth``
     - 1 cycle, because the transmitter reads a slot only while it is full, and ``full`` is set by the edge that writes the last word
     - read from the RTL, not asserted
   * - capture memory
     - ``clk_proc``, ``clk_proc``
     - 0 cycles, a read at the edge of the write answers the new word
     - ``capture_race``

Verification
------------

``tests/unit/readout/run.sh`` builds the testbench ``tb_readout`` with Verilator for five and eight samples and for a derandomizer of 15 and of 3 banks, runs thirteen tests on each and checks every log with ``check_events.py``, which computes every expected word from the data formats document and the stimulus functions it shares with the testbench. The runs with 15 banks have the taps on time, those with 3 banks have the ADC, sample and result taps 3, 2 and 6 cycles late. A seventh build defines ``SYNTHESIS``, so that the DP16KD instances of ``readout_ram`` run on the model in ``rtl/sim/ecp5``, and runs three tests with the taps 1, 3 and 4 cycles late.

The testbench drives the ``l1a`` pin, not ``tm.l1a``. It generates ``tm`` itself, takes ``tm.l1a`` from an instance of ``proc_timing`` at its default ``SAMPLE_SLOT``, and logs each accept with the pin crossing in which it drove the pin. The checker expects the samples of the pin crossing less ``ACCEPT_LATENCY``, so every test checks the accepted crossing as the pins define it. Monitors on the builder log the cycles from the age check to the last row, which the checker holds against ``3 READ_SPAN``, and the builder figures quoted above. In every test the checker requires busy to be high in every cycle of ``rst``, and to fall at the earliest ``L + ACCEPT_DELAY + WINDOW`` and at the latest 34 crossings later, counted from the first crossing after each reset whose rows are valid. The 34 crossings cover the result latency (12 crossings in the testbench, up to 31 allowed) and the registers of the count. A monitor on the reset handshake requires the echo of the ``clk_eth`` side to be low from configuration and high only after an edge at which that side saw the request with ``rst_eth`` low. ``tests/unit/readout/selftest.sh`` shows that the checker rejects a changed sample, a changed crossing number, a missing event, a run cut short and an unknown log line.

.. list-table::
   :header-rows: 1

   * - Test
     - Stimulus
     - Checked
   * - ``format``
     - 200 accepts within the builder rate, receiver always ready
     - every word of every event
   * - ``burst``
     - six runs of 24 accepts on consecutive crossings, receiver stalled in half of them, then 400 accepts during a stall longer than the derandomizer lasts
     - every record full and exact, or lost or too old with a correct header, and each kind present; word 7 against the gaps; records, dropped and flushed add up to the accepts; derandomizer empty at the end
   * - ``reset``
     - ``rst`` while an event is on its way out, with accepts on the six crossings after the release; a second ``rst`` with accepts on the first two crossings after it; ``xnum`` restarts at zero after each reset
     - truncated event well formed, accepts in the hold are lost records, no full event holds samples of another crossing, busy high during ``rst``
   * - ``eth_reset``
     - ``rst_eth`` while an event is being received
     - records after the reset exact, counters consistent
   * - ``overrun``
     - receiver stalled, accepts at the builder rate until one event space is left, then 14 pairs on consecutive crossings, then the receiver released
     - only the first accept of the first pair gives a full event, the others give lost records or are dropped; ``HELD_PEAK`` never above ``C``; every record exact, counters add up, derandomizer empty at the end
   * - ``eth_edge``
     - 16 ``rst_eth`` pulses of 3 to 18 cycles, each with accepts on 14 consecutive crossings from its start
     - at least one accept in the cycle in which the handshake returns to ``RUN`` (a monitor on the unit); records, dropped and flushed add up to the accepts, derandomizer empty at the end
   * - ``registers``
     - reads and writes of the registers, capture armed twice with one value
     - defaults, clamping, decode errors, every captured record against the stimulus
   * - ``pin_accept``
     - accepts on eight consecutive pin crossings whose accepted crossings span an orbit boundary
     - crossing number, orbit count and samples of every event
   * - ``slot_accept``
     - ``SAMPLE_SLOT`` 1 and ``ACCEPT_LATENCY`` 499, accepts on eight consecutive pin crossings across an orbit boundary and 20 more
     - every event carries the crossing 500 before its pin crossing, as with ``SAMPLE_SLOT`` 0 and 500
   * - ``capture_race``
     - capture armed, eight register reads of ``CAPTURE_DATA``, each in the write cycle of its word (words 0 to 7 of eight records)
     - each read met its write and returned the word read again after the record was complete
   * - ``stale_rows``
     - the sample rows of three crossings written one row late, so their own rows keep the stamps of 1024 crossings before, and ``WINDOW + 2`` accepts whose windows take them
     - those accepts give too-old records, the others full records with exact samples
   * - ``first_cycle``
     - a register read in the first ``clk_proc`` cycle after ``rst`` with events held, then ``rst_eth`` with events held and the receiver ready from the first ``clk_eth`` cycle after it
     - the read in the first cycle is not answered (``rst_regs`` still holds the slave) and a read in the next cycles answers ``ACCEPT_LATENCY``; no word is offered in the first ``clk_eth`` cycle, the records after the reset are exact
   * - ``late_rows``
     - ``ACCEPT_LATENCY`` written above its limit, so the deadline is 16 crossings after the accept; accepts at the builder rate against a stalled receiver until the derandomizer is full and 20 more, 24 accepts on consecutive crossings while it is full, then 24 on consecutive crossings after it has drained, which wait in the accept queue until their rows have left the buffer
     - stored limit read back; every record full and exact, or header-only with a correct header, and each of full, lost and too-old records present; counters add up and the derandomizer ends empty

At the top level the readout tests of the Verification chapter (Readout tests) run the whole image with accepts on the accept pin and the host on the RGMII pins, and check every captured record, busy and the counters against the readout model. ``ro_events`` covers the event words, bursts and orbit edges, ``ro_stall`` busy from free space with the readout disabled and the link cut, ``ro_overrun`` accepts past a full derandomizer, ``ro_reset`` a ``clk_proc`` reset with a truncated event, and ``ro_eth_reset`` a ``clk_eth`` reset. Each also reports ``ro_accept_offset``, the crossing that every record names against its accept pin crossing. ``ro_overrun`` and ``ro_eth_reset`` are known misses, listed with their cause in ``tests/tb/known_misses.txt``.

Faults planted one at a time in a copy of the unit or its testbench, each run on the build for five samples and 15 banks:

.. list-table::
   :header-rows: 1

   * - Fault
     - Test
     - Result
   * - accepted crossing taken as ``L`` crossings before ``tm.l1a``, without ``ACCEPT_DELAY``
     - ``format``, ``pin_accept``
     - every event two crossings late (crossing 116 for an accept of crossing 114)
   * - ``SAMPLE_SLOT`` left at 0 in ``slot_accept``, with ``ACCEPT_LATENCY`` 499
     - ``slot_accept``
     - every event one crossing late (crossing 3561 for an accept of crossing 3560)
   * - ``fresh`` hold removed
     - ``reset``
     - busy falls in the first crossings after each reset, accepts in the hold give too-old records
   * - age check and row stamp check removed
     - ``late_rows``, ``burst``
     - full events with samples of other crossings, no too-old record
   * - busy without the ``rst`` term
     - ``reset``
     - busy low during ``rst``
   * - row stamp check removed (``stamp_miss`` never sets ``stale``)
     - ``stale_rows``
     - a full event with the samples of an older crossing, no too-old record
   * - capture read during its write without the new-word path (``mem_data`` from the blocks alone)
     - ``capture_race``
     - six of eight reads answered the old word (zero)
   * - derandomizer publishing one word ahead of the write pointer (``to_gray(wr_pub + 1)``)
     - ``format``
     - the bank check stops the run at the first used read of a word before its write
   * - echo of the ``clk_eth`` side powering up high (``eth_echo = 1'b1``)
     - every test
     - the handshake monitor reports the echo at configuration
