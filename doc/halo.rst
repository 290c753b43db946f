Halo links
==========

The six halo links exchange the coded energies of the 18 border crystals with the four neighboring boards. ``halo_links`` encodes the edge crystals of the own tile and sends one 12-bit word per crossing and link, and it receives, aligns and delays the neighbors' words so that the codes of crossing N reach ``gather_veto`` at a fixed local crossing whatever the cable. Link ``l`` is a pair: transmitter ``l`` and the receiver of the same number go to the same neighbor, and the handshake of the transmitter follows that receiver.

The unit has four parts. ``halo_encode`` forms the codes and link words on ``clk_proc``. ``halo_link_io`` serializes, deserializes and aligns the received words on ``clk_link``. ``halo_receiver`` (one per link) sets the fine delay, finds the word boundary and the orbit marker, runs the handshake and delays the codes in whole crossings. ``halo_links`` holds the registers, the event counters and the delayed tag.

Transmit
--------

``ecal`` and ``ecal_tag`` come from the calibration groups, which are spread over the die, so both pass a pipeline register (``ecal_pipe``, ``tag_pipe``) on arrival, and the energies a second register before the encoder. Channels ``3g + 2``, which the groups load a cycle after the others, take only the second register. Encoding therefore runs one crossing later than the bus. Thirty comparators compare five edge crystals at a time with ``halo_threshold[1..6]`` of the set named by the tag, whose six values are selected a cycle ahead. In the last slot of the crossing of the data they take the crystals of codes 0, 4, 5, 9 and 1, in slot 0 of the next crossing codes 6, 10, 12, 2 and 7, and in slot 1 codes 11, 13, 3 and 8. Each group of five comparators and the code registers have their own one-hot copy of the step, loaded from the slot a cycle ahead, so no slot decode lies before the comparators. The comparison results are registered per code and counted when the word is written. The mode of each link is taken at the end of the crossing of the data:

.. list-table::
   :header-rows: 1

   * - Mode
     - Word
   * - receiver not aligned, or link disabled
     - idle, or the orbit marker when ``ecal_tag.bcid`` is 0
   * - receiver aligned, data not yet started
     - idle with ready, or the orbit marker with ready
   * - data
     - the four codes, or one code and zeros on links 1 and 3, positions 1 to 3 inverted

Data starts with the word of crossing 0 that follows a whole orbit of ready received from the partner. That orbit runs from one orbit marker with the ready bit to the next, and every control word between them carries the ready bit. A data word from the partner counts as ready. A word without a valid ``ecal_tag`` is sent as idle without the marker.

Bits 11 to 8 of each word (the head) are written at the end of slot 1 of the next crossing and bits 7 to 0 (the tail) at the end of slot 2, and each is held for a whole crossing. The eight codes of word positions 0 and 1 have been compared by then, so the head can leave, and the tail codes a slot later. The link side takes the head at the end of link slot 2 and the tail at the end of link slot 0, each one slot after it was written, and drives ``halo_d`` with bits 11 to 8 in link slot 0, bits 7 to 4 in slot 1 and bits 3 to 0 in slot 2, ``halo_d[l][0]`` first. While ``link_holdover`` or ``rst_proc`` is high (each through a two-register synchronizer), ``rst_link`` is high, ``slot_link_valid`` is low or ``slot_link`` disagrees with the link-side slot count, the link side sends idle and never reads the proc words. The choice is made when the head is taken and holds for the whole word.

Receive
-------

The link side keeps the last 23 bits of ``halo_q`` (``halo_q[l][0]`` earliest). At the end of link slot 0 it takes the 12 bits at the receiver's word offset, the first offset at which the 23 bits hold a control word and the marker bit (bit 8) of that control word, and whether the line changed level in the 12 bits since the last such point, and holds them for a whole crossing. The search runs in two steps so that it fits one link cycle: in link slot 2 the bits that each offset takes from the older nibbles are compared with the control pattern and registered, and in slot 0 only the bits of the newest nibble are compared. The receiver samples the results at the end of proc slot 1 and acts on them at the crossing edge that follows. Offset 11 is the newest whole word, so no word waits a crossing in the aligner. The offset reaches ``clk_link`` through a two-register synchronizer. It changes only when a receiver enters the marker state, which ignores the words of the next two crossings.

The receiver works through these states:

.. list-table::
   :header-rows: 1

   * - State
     - Action
     - Leaves on
   * - restart
     - handshake dropped, scan state cleared
     - next crossing
   * - scan
     - for each tap 0 to 127 (or until ``dly_cflag``), 6 crossings to settle and 16 to observe; a tap is good when all 16 windows hold a control word at one offset
     - last tap
   * - centre
     - tap set to the middle of two edges, or one edge plus or minus ``HALF_EYE``, or the middle of the good taps when no edge was seen
     - centre reached; no good tap gives an alignment failure and a restart
   * - lock
     - 16 crossings at the centre tap must agree on one offset
     - offset found, or a restart
   * - marker
     - after two crossings, every word must be a control word; a marker sets the arrival ``m``
     - ``m < halo_target``; otherwise the marker is refused and counted
   * - ready
     - idle expected, the marker expected at arrival ``m``; the transmitter sends ready
     - a data word where the marker is due gives data mode. A control word without the ready bit after data was sent restarts the receiver.
   * - data
     - every word, with positions 1 to 3 inverted back, must be data without code 7 (on links 1 and 3, with zero in the unused positions), and the slip check below must not fire
     - a control word, a code error or the slip check drops ready and restarts
   * - off
     - link disabled
     - enable

An edge of the eye is a change of the offset between two good taps. Its position is the mean of those taps, so a bad region between them (jitter, or a data edge on the sampling edge) is split evenly. Because the delay line spans more than one bit, every scan meets at least one edge, and a neighbor whose data edges sit on the local sampling edge at tap 0 is aligned like any other.

A drop in data mode restarts the receiver, so its transmitter sends plain idle. The partner's receiver then sees control words in data mode and drops as well, and both ends run the handshake again without host action. A partner still in the ready state whose transmitter has already started data sees the plain idle and markers without the ready bit and restarts too, because the restarted end cannot align on data words. Any failure outside data mode also restarts the receiver.

Slip check
----------

A partner that goes back to idle while the sampling point has moved by one or more bits delivers its idle words rotated. On links 1 and 3 no rotation of a control word is a legal word of one code, so these links drop at the first rotated word. On the other links 40 of the 44 rotations of the four control words read as legal data, and a receiver that accepted them would stay in data mode with wrong codes while the partner, which cannot align on data, waits for idle. The control-word search of the link side still finds the control pattern in such a stream, at an offset other than the receiver's own.

The same 40 words are legal data. A neighbor whose four edge crystals hold, for example, codes 2, 2, 0 and 2 sends exactly the bits of a rotated idle, so in a crossing without a marker neither the words at the receiver's offset nor the offset of the control pattern tell a slipped idle from steady data. The partner's orbit marker does: an idle partner sends the marker (bit 8 set) in one crossing per orbit and idle in the others, while a steady word shows the same bits at every offset in every crossing. The check therefore works as follows. In data mode the receiver counts the crossings in a row in which the control-word search finds a control word without the marker bit at one offset other than its own. When the count has reached 15 and the search then finds the marker at that same offset, the receiver restarts at the next crossing edge and counts an alignment failure. A crossing in which the search finds nothing, finds the own offset or finds another offset starts the count again, and so does a marker before the count is full.

No steady data word can fire the check, and random data would have to repeat one of the 40 words at one offset for 15 crossings. A sequence that holds a rotated idle for 15 crossings and then changes exactly to the rotated marker fires it, for example codes 2, 2, 6 and 1 followed by 2, 2, 6 and 0. The unit testbench keeps that sequence as a listed miss. No format change removes this case: with the control words kept, no inversion mask of the data words makes every rotation of the control words a code error (the best mask leaves 20 of the 44 rotations legal), and no control word that starts with code 7 and carries the ready and marker bits has every rotation a code error and is found at one offset only in a stream of control words.

The earlier form of the check restarted after four crossings with a control word at another offset and no marker condition, which every one of the 40 words did when held. The marker condition makes the bound for a slipped idle one orbit instead of four crossings:

.. list-table::
   :header-rows: 1

   * - Event
     - Seen by
     - Bound
   * - partner back in idle, words at the same offset
     - code error (a control word in data mode)
     - the crossing edge after the first idle word
   * - line held at either level
     - code error, then the loss flag
     - the crossing edge after the first held word, and the loss flag at most 20 crossings after the last edge
   * - slipped line, links 1 and 3
     - code error in the unused positions
     - the crossing edge after the first rotated word
   * - slipped line, other links, partner back in idle
     - slip check, or a code error where the rotated marker is one
     - one orbit and 17 crossings after the partner's first rotated idle word
   * - slipped line, partner still in data
     - code errors in the rotated data only
     - none, a rotated word can be legal

While the partner sends idle without a marker (its transmitter in ``rst_proc`` or holdover), a slipped idle is not seen until the marker returns. A slip needs a phase step of more than half a bit, while a partner that goes back to idle, loses its bunch clock or is reset starts its idle words at the old phase, which the receiver sees at once as control words in data mode.

Line loss
---------

Every word of a live partner has an edge, a control word by its pattern and a data word by the inverted positions (see the data formats). A receiver counts the crossings in which its line did not change level. After 16 such crossings in a row the line is taken as lost: ``STATUS`` bit 30 is set, ``LOSSES`` counts the event, and every word that arrives without a transition enters the delay line as not valid. The first word with a transition clears the loss. The flag is set at most 20 crossings (0.5 us) after the last edge of the line. The 16 crossings are longer than the stop of the partner's edge clock at one of its divider syncs (about 8 crossings), so a partner that switches between its PLLs is not counted, and a neighbor whose edge crystals all stay below ``halo_threshold[1]`` sends ``0x1FF`` with edges in every word and is never counted either.

A line held at either level reads as a code error from its first held word, which drops a link in data mode at once, so the codes of a held line are never valid. The receiver then restarts and scans the dead line until it changes again, and both ends run the handshake when it returns. The loss flag itself does not change the state of the receiver or of its transmitter, because a line that dies in one direction leaves the partner receiving.

Crossing timing
---------------

``ecal-time(N)`` is the local crossing in which ``ecal`` of crossing N is on the bus. The receiver counts crossings from the last ``ecal_tag.bcid`` of 0 (saturating at 63, taken from ``tag_pipe``) and records the count ``m`` of the crossing in which the marker word is found. Codes of crossing N then leave on the crossing-rate bus at

``ecal-time(N) + halo_target``

through a 16-entry delay line of ``d = halo_target - m - 1`` crossings, with ``halo_tag`` equal to ``ecal_tag`` delayed by ``halo_target`` crossings. A target of 0 gives a tag that is never valid, because the tag leaves from a register. ``gather_veto`` relies on this relation. A write to ``TARGET`` is taken at the end of the next slot 0 and takes effect at the crossing edge that follows, where the ``halo_target`` port, ``halo_tag`` and the codes change together, so the relation holds in every crossing. An arrival with ``m >= halo_target`` would need a negative delay, and it is refused, flagged in ``STATUS`` and counted. Codes of a link that is not in data mode or is disabled read zero with ``halo_valid`` low, and every such crossing with a valid ``halo_tag`` is counted in ``INVALID``. The count starts at zero at device configuration and is never reset, so it includes the crossings from the first valid tag to the first data of the link as well as every later crossing out of data mode.

Latency
-------

Every stage below runs on the slot counts of its own clock, which the divider phase check ties to the bunch clock. No stage depends on reset or lock history. The word offset and the arrival ``m`` do, and the delay line takes up exactly what they leave, so the sum is ``halo_target`` after every alignment. A slot is one ``clk_proc`` or ``clk_link`` period (8.32 ns) and a bit is a quarter slot.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slots
     - Note
   * - pipeline and input registers
     - 2
     - ``ecal_pipe`` and ``ecal_in``, loaded in every cycle
   * - compare, count, write the head
     - 3
     - head codes compared in slot 2 and slot 0, counted and written at the end of slot 1
   * - ``clk_proc`` to ``clk_link``
     - 1
     - head taken into ``halo_d`` one slot after it was written
   * - ODDRX2F
     - 1.5
     - first bit at the pin 12.48 ns after ``halo_d``, as in the primitive model
   * - word on the wire
     - 2.75
     - first bit to the start of the last bit
   * - cable and DELAYF
     - 0 to 0.4
     - cable excluded; up to 3.2 ns of tap
   * - IDDRX2F
     - 0.25 to 1.25
     - a nibble reaches ``halo_q`` at the ``SCLK`` edge after its last bit
   * - align and hold
     - 0 to 3
     - the last 23 bits are taken at the end of link slot 0, the wait depends on the word's phase
   * - ``clk_link`` to ``clk_proc``
     - 1
     - sampled at the end of proc slot 1
   * - check, decode, write the codes
     - 1
     - at the crossing edge
   * - delay line
     - 3 ``d``
     - ``d = halo_target - m - 1``

From ``ecal`` on the bus to the first bit at the ``halo_d`` port takes 6 slots (two crossings). Encoding, both clock crossings and decoding take 8 slots, the gearing cells and the word itself at least 4.5 more, and the last stage must end on a crossing edge. The path therefore needs at least 15 slots, or 5 crossings. The architecture's latency table gives the halo path 3 crossings, so the path takes 2 crossings of the table's margin of 4, and the total stays within the specification's 20 (see the latency chapter).

Delay target
------------

The arrival ``m`` of a neighbor that runs the same design is the whole number of crossings from ``ecal-time(0)`` to the crossing in which the receiver acts on the marker. The encoder's pipeline sends the word of crossing N in the crossing after ``ecal-time(N) + 1``, and the receiver acts on it at the crossing edge that follows its arrival, which gives ``m = 4`` on every link for a cable of zero length in the two-board testbench. The arrival grows by one crossing for every 25 ns of cable, and in the testbench it first steps to 5 at 1.7 ns on some links (see Results). A board-to-board phase of the bunch clock moves it in the same way. The delay line needs ``d = halo_target - m - 1 >= 0``, so the smallest target for a zero-length cable is 5, and that is the default. It covers cables up to 1.6 ns with the margin of the testbench, and each further crossing of target adds about 25 ns of cable and one crossing to the latency of every board. A cable up to 26.6 ns needs 6, which the host writes to ``TARGET``. A target that no link accepts shows as bit 3 of ``STATUS`` and in ``DELAY_ERRORS``. ``gather_veto`` can meet a target of 4 or more, so the design's own least target lies below what a link can deliver.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Use
   * - ``ecal``, ``ecal_tag``
     - ``clk_proc``
     - energies to encode, tag of their crossing
   * - ``halo_code``, ``halo_valid``, ``halo_tag``
     - ``clk_proc``
     - received codes at ``ecal-time(N) + halo_target``
   * - ``halo_target``
     - ``clk_proc``
     - the ``TARGET`` register, changing at the crossing edge with ``halo_tag``
   * - ``halo_d``, ``halo_q``
     - ``clk_link``
     - ODDRX2F and IDDRX2F words, bit 0 first
   * - ``dly_loadn``, ``dly_move``, ``dly_direction``, ``dly_cflag``
     - ``clk_proc``
     - DELAYF control; the tap is reset with ``dly_loadn`` low for one cycle and moved up by one on the falling edge of a one-cycle ``dly_move`` pulse
   * - ``link_holdover``, ``slot_link``, ``slot_link_valid``, ``rst_link``
     - ``clk_link``
     - link-side idle control and slots

Clock crossings
---------------

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Method
   * - head, bits 11 to 8 of every word
     - ``clk_proc`` to ``clk_link``
     - written at the end of proc slot 1, held a crossing, taken at the end of link slot 2
   * - tail, bits 7 to 0
     - ``clk_proc`` to ``clk_link``
     - written at the end of proc slot 2, held a crossing, taken at the end of link slot 0
   * - word offset of each receiver
     - ``clk_proc`` to ``clk_link``
     - two-register synchronizer; changes only while the receiver ignores words
   * - ``rst_proc``, ``link_holdover``
     - into ``clk_link``
     - two-register synchronizers
   * - received word, control-word search with its marker bit, and line-change flag
     - ``clk_link`` to ``clk_proc``
     - written at the end of link slot 0, held a crossing, taken at the end of proc slot 1

Each held transfer tolerates a phase offset between the two clocks of less than one period, less routing.

Resets
------

``rst_proc`` returns every receiver to the off state and then to a scan, clears the delayed tag for 16 crossings, the loss count of every line and the pending counter events, and makes the link side send idle. It keeps the registers, sets and counters. Each receiver and the common logic take ``rst`` through a register of their own, and the register port takes it directly, so a request in the first cycle after ``rst`` is answered. While ``rst_link`` is asserted the link side sends idle words, chosen when each head is taken, so the word in flight is completed. The slot count and the output registers are not reset by it, so the idle words keep their framing. ``rst_link`` does not touch the proc side, which keeps its words, and the receivers see idle or garbage and rescan as needed.

Verification
------------

``tests/unit/halo/power_up.sh`` builds ``reg_decode`` and ``halo_links`` with ``--x-initial unique`` and runs them with ``+verilator+rand+reset+2`` for seeds 1 to 60. Writes to ``TARGET`` and ``LINK_ENABLE`` arrive through the decoder while ``rst`` is asserted, and a write to ``LINK_ENABLE`` in the first cycle after it. ``LINK_ENABLE``, ``TARGET`` and ``HALF_WIDTH`` must keep their defaults until that write, no answer may come during ``rst``, and the write must be answered OK and performed. The version whose write flags had no power-up value and were not masked by ``rst`` failed on 10 of the 60 seeds (``TARGET`` changed at the first edges).

``tests/unit/halo/run.py`` builds a testbench with Verilator in which two boards, each with the behavioral DELAYF, IDDRX2F, ODDRX2F and CLKDIVF models, are looped through their six link pairs (north to south, west to east). Board B runs 8.3 ns behind board A, and the proc clocks sit 2.0 ns behind and 3.1 ns ahead of the link clocks. Every valid code of both boards is compared with the code computed from the partner's energies and the threshold set of its tag, the tag is checked against the crossing, the ``halo_target`` port may change only where a crossing starts, and the run passes only when all 18 codes of both boards have been valid for 1,000 crossings without a mismatch and every sampling point lies at least 35 taps from every edge the scan saw. The sweep runs use an orbit of 600 crossings to save time. ``--rtl-dir`` builds a copy of ``rtl/``, for planted faults, and ``--only`` takes alternatives split by ``|``. The receiver uses only the crossing 0 events, not the orbit length. Verilator evaluates the right-hand side of an intra-assignment delay when the delay ends, so a delay longer than one bit loses bits. The testbench cables are therefore chains of sections shorter than one bit, and the DELAYF model keeps a queue of edges, which ``tests/clock/tb_delayf_taps.sv`` shows exact to 0.5 ps at every tap in Verilator and Icarus.

.. list-table::
   :header-rows: 1

   * - Case
     - Target
     - Expected
   * - cable of zero length
     - default (5)
     - pass
   * - cable of zero length
     - 4
     - every link refuses
   * - cable sweep from 0 to 2.6 ns in 100 ps steps
     - 6
     - pass
   * - data edges on the partner's sampling edges at tap 0 (2,064 ps and 15 ps, no skew)
     - 6
     - pass
   * - cables of 5 ns and 30 ns
     - 6 and 7
     - pass
   * - ``TARGET`` written from 5 to 7 in data mode, 400 ps cable
     - 5, then 7
     - pass
   * - drop-out of board B with holdover, ``rst_proc`` and a 0.9 ns phase move, 700 ps cable
     - 6
     - pass
   * - lines into links 0 and 3 of board A held low for 1,500 crossings in data mode, 500 ps cable
     - default (5)
     - pass
   * - board B quiet (every energy zero) for 1,500 crossings in data mode, 600 ps cable
     - default (5)
     - pass
   * - wrong threshold set in the reference
     - 5
     - fail
   * - codes 2, 2, 0 and 2 held for 40 crossings on link 2 of board A, 600 ps cable (``steady edge pattern``)
     - default (5)
     - pass
   * - every one of the 2,401 words of four codes held for 6 crossings on links 0, 2 and 4 of board A (links 1 and 3 with the codes of crystal 4), then 20,000 crossings of uniform random codes, 600 ps cable (``steady words``)
     - default (5)
     - pass
   * - codes 2, 2, 6 and 1 held for 30 crossings on link 2, then 2, 2, 6 and 0 for one crossing (``idle and marker pattern``)
     - default (5)
     - pass, listed miss
   * - drop-out of board B with holdover and ``rst_proc``, no phase move, 700 ps cable (``partner idle``)
     - 6
     - pass
   * - both cables one bit (2,079 ps) longer, or shorter from 2,800 ps, while board B is quiet (``slipped line late``, ``slipped line early``)
     - 6
     - pass
   * - the line into link 0 of board A toggled every 17 crossings for 300 losses, ``TARGET`` read at random gaps of 0 to 7 cycles (``losses under polling``)
     - default (5)
     - pass
   * - with ``--full``, the cable and drop-out runs over a full orbit
     - 6
     - pass

Every case writes ``LINK_ENABLE``, ``TARGET``, ``HALF_WIDTH`` and the six thresholds of both boards with values that differ from each other and reads each back (threshold 2 of set 1 is 8, apart from every target that a case writes), so a wrong pick of the local read fails every case.

With held words (``steady edge pattern``, ``steady words``) no receiver of board A may leave data mode, ``ALIGN_FAILS`` and ``DROPS`` of board A must not change, and all 18 codes must stay valid and equal to the reference through the whole sequence. ``partner idle`` and the held-line run print the crossings from the event to each receiver of board A leaving data mode. In the slipped-line runs, board A reads the zero codes of board B rotated by a bit, which are legal, board B drops on the rotated data of board A and goes back to idle with the marker, and every receiver of board A must leave data mode within an orbit and 20 crossings of the last receiver of board B (the bound and 3 crossings for the first idle word to arrive). The codes of both boards are counted and not judged from the step until board A has left data mode, and afterwards both boards must reach data mode again with every code valid and correct. ``losses under polling`` requires ``LOSSES`` to equal the number of rises of the loss flag.

``tests/unit/halo/link_reset.sh`` builds ``halo_links`` and ``trigger_out`` with their link sides on one ``clk_link`` and ``clk_proc`` 2 ns behind it. Both units send the orbit marker in every crossing, so a word taken from ``clk_proc`` differs from the idle word that a link side in reset sends. ``rst_link`` is asserted alone for 4 to 9 cycles, ending in each of the three link slots, so that its first cycle after is the take of a word six times for each unit, and ``rst`` is asserted alone for 20 cycles ending in each of the three proc slots. Every word on ``halo_d`` of link 0 and on the three ``trig_d`` links is decoded at the take of its link side and must be idle when ``rst_link`` was asserted at the take and the marker otherwise, idle when taken 3 or more link cycles after ``rst`` rose until it fell, and idle or the marker after that, with the marker back within 15 link cycles. A link side with ``rst_link`` through one more register fails (12 errors, for each unit alone).

In the run with held lines, every code of those links must read zero and not valid from 4 + ``halo_target`` crossings into the hold, bit 30 of ``STATUS`` must be set on exactly the held links 20 crossings into the hold, and at its end ``LOSSES`` must read 1 on exactly the held links. After the lines return, every link must be in data mode again with all codes valid for 1,000 crossings within 8,000 crossings and six orbits, the time of a scan and a handshake. In the quiet run, board A must keep all 18 codes valid and equal to zero through the quiet crossings, and afterwards every link of board A must be in data mode with bit 30 clear and ``LOSSES`` at zero. Every run also requires ``LOSSES`` at zero on every link that was not held, on both boards.

Results
-------

Out of context (``tests/unit/trigger/ooc.sh halo_links <seed>``, which runs ``synth_ecp5 -nowidelut -top halo_links`` and then ``nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --freq 160``), the unit meets 160 MHz on both clocks on the three seeds run, seeds 1 and 2 on the RTL of commit ef62359 and seed 3 on an earlier version with the arrival registers and line-loss detection:

.. list-table::
   :header-rows: 1

   * - Seed
     - ``clk`` (MHz)
     - ``clk_link`` (MHz)
   * - 1
     - 179.9
     - 195.3
   * - 2
     - 180.4
     - 204.1
   * - 3
     - 164.4
     - 197.3

On seed 1 the worst ``clk`` path (5.6 ns) runs inside receiver 2, from its state through the end-of-scan decode into the enable of its first-edge register. Seed 4 was not run. The unit uses 5,015 LUTs (``TRELLIS_COMB``, comparators and LUT RAM included), 2,423 flip-flops and 48 LUT RAM write ports. The unit table of the specification estimates 4,200 LUTs for the 12 links, so the estimate is not met. In an earlier synthesis of each part alone, the six receivers (scan, centre, handshake and delay line) took about 300 LUTs each, the encoder about 860 of which its threshold comparators took 576, and the link side about 690, most of it word alignment and control-word search. The encoder now compares five codes at a time on 30 comparators, and the flip-flop count grew with the arrival registers and the slot and reset copies.

An earlier version, with the inverted data positions and the loss window of 16 crossings, gave 167.7 MHz on ``clk`` and 186.5 MHz on ``clk_link`` on seed 1 (4,863 ``TRELLIS_COMB``, 2,407 flip-flops), with its worst ``clk`` path (6.0 ns) inside receiver 5, from its state through the scan decodes into the reset of its tap register. Seeds 2 to 4 were not run for it.

The version with the marker condition of the slip check, its extra marker bit from the link side and the event sequencer that waits for register reads gave 171.67 MHz on ``clk`` and 210.79 MHz on ``clk_link`` on seed 1 (4,993 ``TRELLIS_COMB``, 2,423 flip-flops, 48 LUT RAM write ports), in a run of the working tree on commit 6f5f877. Its worst ``clk`` path (5.8 ns) runs inside receiver 0, from the received word through the code check into ``data_sent``. Two earlier steps of the same change gave 165.37 and 164.55 MHz, with the slip compares in the state decisions and then the pending pick of the sequencer on their worst paths, and both were removed (the finding is registered for a crossing, and the visited pending bit is cleared whether set or not). Seed 2 gave 169.00 and 192.83 MHz. Seeds 3 and 4 were not run.

The whole two-board testbench (``python3 tests/unit/halo/run.py``, the cases without ``--full``, 30 minutes 37 seconds with two jobs on a shared machine) was run on the working tree on commit 6f5f877 with the slip check and sequencer of this version. All 44 cases ended as expected, ``idle and marker pattern`` among them as its listed miss. It gave these arrivals:

.. list-table::
   :header-rows: 1

   * - Cable
     - Arrival ``m``
     - Target
     - Result
   * - 0 to 1.6 ns
     - 4 on every link
     - 5 or 6
     - pass
   * - 1.7 to 2.6 ns
     - 4 or 5, by link
     - 6
     - pass

Every legal word held for 6 crossings and 20,000 crossings of random codes kept all 18 codes of board A valid through 35,464 crossings, with no receiver leaving data mode, and codes 2, 2, 0 and 2 held for 40 crossings kept link 2 in data mode. On the earlier slip check the same sweep restarted links 0, 2 and 4 three times each (valid run 15,064 crossings) and the held pattern restarted link 2. The held rotated idle followed by the rotated marker restarted link 2 on both checks, as listed. The detection figures were:

.. list-table::
   :header-rows: 1

   * - Case
     - Bound
     - Measured
   * - ``partner idle``
     - the crossing edge after the first idle word
     - every receiver of board A out of data mode 4 crossings after ``rst_proc`` of board B rose
   * - ``dead link``
     - the crossing edge after the first held word, lost within 20 crossings
     - out of data mode 2 and 3 crossings into the hold, lost 18 crossings into it
   * - ``slipped line late``
     - links 1 and 3 at the first rotated word, the others an orbit and 17 crossings after the first rotated idle
     - links 1 and 3 after 2 crossings, links 0, 2, 4 and 5 after 8 to 11 crossings by code errors (board B out of data mode after 6), 70 wrong valid codes meanwhile
   * - ``slipped line early``
     - as above
     - links 1 and 3 after 3 crossings, links 0, 2, 4 and 5 after 164 crossings by the slip check (board B out of data mode after 8), 2,554 wrong valid codes meanwhile
   * - ``losses under polling``
     - every loss counted
     - 300 rises of the loss flag, ``LOSSES`` 300

On the earlier check the early slip took links 0, 2, 4 and 5 out of data mode after 16 crossings with 170 wrong valid codes, and ``LOSSES`` read 272 under polling. The link-reset testbench passed with the first cycle after ``rst_link`` on the take of a word six times for each unit, and ``power_up.sh`` passed on its 60 seeds.

A target of 4 was refused on every link, the target change from 5 to 7 kept every code valid and correct, board B returned to data mode 5,399 crossings after its drop-out, both edge-on-edge runs passed, and the run against the wrong reference failed as it must. No run counted a loss on a line that was not held. With lines 0 and 3 of board A held low, both links dropped at the first held word, were flagged lost 18 crossings into the hold and counted once each, and all 18 codes were valid again 3,457 crossings after the lines returned, after a scan and a handshake on both ends. With board B quiet for 1,500 crossings, board A kept all 18 codes valid at zero and counted no loss. The quiet run fails on the previous word format and loss window of 1,024 crossings (every link of board A counted lost, codes not valid), and the held-line run fails with a loss window of 1,024 crossings and the new format (not lost 20 crossings into the hold, flagged after 1,026). The previous form of the held-line check was seen to fail on three planted faults: with held words still accepted as valid, with the loss event not raised, and with a lost line giving code 1 instead of zero. Those faults were not planted again in the new form. The 5 ns cable passed with a target of 6 (arrival 4 or 5, by link) and the 30 ns cable with a target of 7 (arrival 5 or 6). A planted wrong pick of the local read (``TARGET`` and ``HALF_WIDTH`` swapped) failed the zero-length case with both registers reported on both boards. The runs with ``--full`` were not made for this version.
