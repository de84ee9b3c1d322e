Wurtzite-SHC interface
======================

This is what the block shows at its ports and registers. The function behind
the registers is given in *Wurtzite-SHC specification*. Register defaults, in
the top and in the lanes, are 0 unless stated.

Ports of ``shc``
----------------

N is 0 to 3. Budgets of lane-side ports count from the forwarded clock's pin,
those of core-side ports from the mean clock arrival.

.. list-table::
   :header-rows: 1
   :widths: 34 8 8 14 36

   * - port
     - dir
     - edge
     - clock
     - use
   * - ``laneN_clk``
     - in
     - west
     -
     - forwarded sample clock of front end N
   * - ``laneN_rst_n``
     - in
     - west
     -
     - lane N reset, active low, asynchronous
   * - ``laneN_sample_i[9:0]``, ``laneN_sample_q[9:0]``
     - in
     - west
     - ``laneN_clk``
     - one complex sample a cycle; 7.3 ns max, 0.5 ns min
   * - ``laneN_steer[23:0]``
     - out
     - west
     - ``laneN_clk``
     - steering word to front end N, unsigned, 2^-30 of the frequency an
       LSB, a larger word a faster clock (*Steering convention*); 6.5 ns
   * - ``laneN_scan_in[3:0]``, ``laneN_scan_out[3:0]``
     - in, out
     - west
     - ``scan_clk``
     - lane N scan chains
   * - ``cmd_data[31:0]``, ``cmd_valid``
     - in
     - east
     - ``core_clk``
     - command stream; 3.5 ns
   * - ``cmd_ready``
     - out
     - east
     - ``core_clk``
     - 3.5 ns
   * - ``rsp_data[31:0]``, ``rsp_valid``
     - out
     - east
     - ``core_clk``
     - response stream; 3.5 ns
   * - ``rsp_ready``
     - in
     - east
     - ``core_clk``
     - 3.5 ns
   * - ``axis_tdata[31:0]``, ``axis_tuser[7:0]``, ``axis_tlast``,
       ``axis_tvalid``
     - out
     - east
     - ``core_clk``
     - combined symbols; 4.3 ns
   * - ``axis_tready``
     - in
     - east
     - ``core_clk``
     - 4.3 ns
   * - ``core_clk``, ``core_rst_n``
     - in
     - east
     -
     - core clock and reset
   * - ``scan_clk``, ``scan_en``, ``test_mode``
     - in
     - south
     -
     - test clock, shift enable, test mode
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - south
     - ``scan_clk``
     - the top's own scan chains

Scan ports are declared in the RTL with their outputs tied low; the chains
are stitched in the layout flow. Both streams follow the AXI4-Stream rules: a
word moves in a cycle where valid and ready are both high, and valid, once
high, holds its word until it moves.

Ports of ``shc_lane``
---------------------

.. list-table::
   :header-rows: 1
   :widths: 34 8 8 14 36

   * - port
     - dir
     - edge
     - clock
     - use
   * - ``lane_clk``, ``lane_rst_n``
     - in
     - west
     -
     - sample clock and lane reset
   * - ``sample_i[9:0]``, ``sample_q[9:0]``
     - in
     - west
     - ``lane_clk``
     - samples
   * - ``steer[23:0]``
     - out
     - west
     - ``lane_clk``
     - steering word, as ``laneN_steer``
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - west
     - scan
     - scan chains
   * - ``core_clk``, ``core_rst_n``
     - in
     - east
     -
     - core clock and reset
   * - ``rd_en``, ``rd_addr[9:0]``
     - in
     - east
     - ``core_clk``
     - buffer read request, captured by the SRAM one cycle later
   * - ``rd_data[31:0]``
     - out
     - east
     - ``core_clk``
     - buffer word, from the read register one cycle after capture
   * - ``wr_gray[10:0]``
     - out
     - east
     - ``lane_clk``
     - write pointer, Gray code
   * - ``rd_gray[10:0]``
     - in
     - east
     - ``core_clk``
     - read pointer, Gray code
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr[7:0]``, ``cfg_wdata[31:0]``
     - in
     - east
     - ``core_clk``
     - configuration request toggle and its held fields
   * - ``cfg_ack``, ``cfg_rdata[31:0]``
     - out
     - east
     - ``lane_clk``
     - acknowledge toggle and its held result, which for a write is the
       status in [2:0] (0 done, 3 refused) with the other bits 0, and for a
       read the register
   * - ``locked``
     - out
     - east
     - ``lane_clk``
     - code lock, a level
   * - ``scan_en``, ``test_mode``
     - in
     - east
     -
     - scan shift enable, test mode

The buffer read port serves a read in every core cycle in which ``rd_en`` is
high, except while the lane interface is held. The SRAM that ``rd_addr[9]``
selects captures ``rd_addr[8:0]`` at the next edge, and the word is on
``rd_data`` after the edge that follows, two cycles after the request.
``rd_data`` then holds that word while ``rd_en`` stays low and ``rd_addr``
keeps its value, also when the lane writes the same address again. The top
holds ``rd_addr`` between reads and registers ``rd_data`` only in the cycle
after the word appears, so it does not depend on the hold.

Command packets
---------------

A command is one header word, followed by one data word unless it is a read.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - values
   * - 31:28
     - opcode
     - 1 write, 2 read; any other value is a bad command
   * - 27:24
     - target
     - 0 to 3 lane N, 8 the top; any other is a bad target
   * - 23:16
     - address
     - register address in the target
   * - 15:8
     - sequence
     - returned in the response
   * - 7:0
     - reserved
     - ignored

Commands are carried out one at a time in the order received, and each gives
one response, in the same order: a header word, followed by one data word for
a read (0 when the status is not 0). A write's header answers once the write
has taken effect in its target, a read's once the data are known.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:8
     - opcode, target, address and sequence of the command
   * - 7:0
     - status

.. list-table::
   :header-rows: 1

   * - status
     - meaning
   * - 0
     - done
   * - 1
     - bad opcode, target or address, or a write to a read-only register
   * - 2
     - the target lane's interface is held in reset
   * - 3
     - refused: the register cannot take this value, or not in the present
       state
   * - 4
     - the configuration transfer was cut by a reset
   * - 5
     - partly done: a fanned-out write was refused by a lane while another
       took it

A fanned-out command (``START``, a tagged ``ORDER``) reads the named lanes'
``STATUS`` first, checks them, and then writes the lanes in branch order. A
``START`` stops at the first refusal. A tagged ``ORDER`` skips lanes that
answer 2 or 4, does not write a lane whose tag is not valid (``STATUS`` [2]
clear), and writes every other lane out of reset, whatever the lanes before
it answered; it answers 0 when every written lane took it, 5 when some did,
3 when none did, and takes effect at the top on status 0 or 5 (*Order
changes at the top* in the specification). A bad opcode still carries one
data word.

Top registers (target 8)
------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 12 8 72

   * - address
     - name
     - access
     - fields
   * - 0x00
     - ``ID``
     - R
     - [31:8] 0x53_4843, [7:0] revision (*Identification*)
   * - 0x01
     - ``STATUS``
     - R
     - [3:0] active branches, [7:4] joining branches, [11:8] lane interfaces
       held, [12] combining, [31:13] 0
   * - 0x02
     - ``POSITION``
     - R
     - [8:0] combining index, [23:16] combining tag, other bits 0. After
       combining stops the register holds the point after the last one read.
   * - 0x03
     - ``EVENTS``
     - R, W1C
     - five sticky bits per branch ``b`` at [5b+4:5b]: [0] left by reset,
       [1] left by loss of lock, [2] left at a gap (head past the combining
       point), [3] left empty while another branch reached 1,012, [4] join
       refused; a new event in the cycle of a clearing write stays set
   * - 0x04
     - ``START``
     - W
     - [3:0] branch mask, [15:8] start tag; see *Start and join*; refused
       for an empty mask or a branch already active or joining; reads answer
       status 1
   * - 0x05
     - ``STOP``
     - W
     - [3:0] branches that leave the active or joining state (no event),
       while their lanes stay started; reads answer status 1
   * - 0x06
     - ``ORDER``
     - R/W
     - [15:0] order as in the lane's ``ORDER``, [23:16] activation tag,
       [24] immediate; an immediate change (refused while combining) sets
       the top's order alone, a tagged one is forwarded to the lanes as
       *Command packets* gives; reads
       return the active order in [15:0] (reset value: channel 0 alone at
       SF 16)
   * - 0x07
     - ``LOOP``
     - R/W
     - [3:0] ``k1`` (default 3), [7:4] ``k2`` (default 7), [11:8]
       ``out_shift`` (default 8); refused while combining
   * - 0x08 .. 0x0B
     - ``FILL0`` .. ``FILL3``
     - R
     - [10:0] words in branch N's buffer as the top sees them
   * - 0x0C
     - ``SCRATCH``
     - R/W
     - 32 bits, no function

Lane registers (targets 0 to 3)
-------------------------------

A command to lane N travels over the configuration handshake. While lane N's
interface is held the command is answered with status 2.

.. list-table::
   :header-rows: 1
   :widths: 8 14 8 70

   * - address
     - name
     - access
     - fields
   * - 0x00
     - ``LANE_ID``
     - R
     - [31:8] 0x4C_414E, [7:0] revision (*Identification*)
   * - 0x01
     - ``STATUS``
     - R, W1C
     - [0] locked, [1] started, [2] tag valid, [3] search busy, [4] search
       done, [5] search found, [6] overflow (sticky, write 1 to clear; a new
       overflow in the cycle of the write stays set), [7] order change
       pending, [15:8] current tag, [27:16] code phase; a search that locks
       sets [0] one lane cycle after [4] and [5]
   * - 0x02
     - ``CARRIER_FREQ``
     - R/W
     - [23:0] derotator frequency word, signed; refused while started
   * - 0x03
     - ``SEARCH``
     - R/W
     - [11:0] window start ``W``, [15:12] ``nnc - 1``, [16] start (reads
       0); a start is refused while started or searching, and clears lock
   * - 0x04
     - ``SEARCH_THRESHOLD``
     - R/W
     - [27:0] lock threshold of the peak energy
   * - 0x05
     - ``SEARCH_RESULT``
     - R
     - [7:0] peak hypothesis, [8] done, [9] found
   * - 0x06
     - ``PEAK_ENERGY``
     - R
     - [27:0] energy of the peak
   * - 0x07
     - ``CODE_PHASE``
     - R/W
     - [11:0] code phase ``P``, [16] locked; a write with [16] = 1 locks at
       ``P`` without a search, with [16] = 0 unlocks; refused while started or
       searching
   * - 0x08
     - ``TAG_REF``
     - R/W
     - [7:0] tag ``S``, [31:8] sample count ``N``; refused unless locked
   * - 0x09
     - ``ENABLE``
     - R/W
     - [7:0] start tag ``T``, [8] enable; see *Start and tags*
   * - 0x0A
     - ``ORDER``
     - R/W
     - [3:0] channel enables (bit 0 must be 1), [6:4], [9:7], [12:10],
       [15:13] ``sf_code`` of channels 0 to 3 (0 to 4), [23:16] activation
       tag, [24] immediate; reads return the active order in [15:0] (reset
       value: channel 0 alone at SF 16)
   * - 0x0B
     - ``CODES``
     - R/W
     - [7:0], [15:8], [23:16] code index of channels 1, 2, 3; held until the
       next ``ORDER`` change applies
   * - 0x0C
     - ``TRACK``
     - R/W
     - [23:0] ``steer_base``, the word at which the front end runs free;
       refused while started
   * - 0x0D
     - ``LOOP``
     - R/W
     - [4:0] ``code_shift``, [9:5] ``freq_shift``, [15:12] ``sym_shift``
       (default 4), [28:16] ``lock_threshold``, [29] ``lock_mode`` (release
       1.1: 0, the reset value, adds the coherence test to the threshold
       test, 1 leaves the threshold test alone; release 1.0 ignored the bit
       and read it as 0); refused while started. The steering loop settles at
       2 and 4 (*Steering convention*)
   * - 0x0E
     - ``SAMPLE_COUNT``
     - R
     - [23:0] sample count
   * - 0x0F
     - ``STEER``
     - R
     - [23:0] present steering word, as on the pins

Unlisted addresses and writes to read-only lane registers are answered by
the top with status 1, without a transfer. ``sf_code`` is checked only for
enabled channels. A configuration access that reaches the lane exactly on a
slot boundary waits one cycle.

Identification
--------------

The top's ``ID`` and each lane's ``LANE_ID`` hold a fixed code in [31:8] and
the revision of the layout in [7:0]: the base-layer revision in [7:4] and the
metal revision in [3:0]. A release that changes the base layers counts the
base-layer revision up and reads metal revision 0, and a metal-only release
counts the metal revision up. Each register counts its own level's layout, so
a release that keeps a level's layout keeps that level's byte. The byte was
given this meaning in release 1.3.
Releases 1.0 to 1.2 read 0x01 in it, a fixed value that does not follow the
fields, although 1.1 and 1.2 have new base layers. Software tells release 1.0
from 1.1 and 1.2 by writing ``lock_mode`` (lane ``LOOP`` [29]) and reading it
back, since release 1.0 reads it as 0. Releases 1.1 and 1.2 have the same
function at the ports.

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 52

   * - release
     - ``ID``
     - ``LANE_ID``
     - layers
   * - 1.0
     - 0x5348_4301
     - 0x4C41_4E01
     - first base layers
   * - 1.1
     - 0x5348_4301
     - 0x4C41_4E01
     - second base layers (the lock detector's change)
   * - 1.2
     - 0x5348_4301
     - 0x4C41_4E01
     - third base layers (the same function laid out again)
   * - 1.3
     - 0x5348_4331
     - 0x4C41_4E31
     - base layers of release 1.2, first metal revision
   * - 1.4
     - 0x5348_4340
     - 0x4C41_4E40
     - fourth base layers (clock gates for power, the same function)
   * - 1.5
     - 0x5348_4350
     - 0x4C41_4E40
     - fifth base layers of the top (nearest start tag, tagged order fan-out,
       phase loop error scale and rounding), release 1.4's lane

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two commands
     - carried out one at a time in arrival order; the next command is not
       accepted (``cmd_ready`` low) while a response is pending
   * - clearing write to ``EVENTS`` or lane ``STATUS`` and a new event in the
       same cycle
     - the new event stays set
   * - ``START`` or ``ORDER`` and a removal of the same branch while the
       command's lane reads are in flight
     - the command is checked against the state after the removal
   * - a lane command and the lane's reset
     - status 2 if the hold was in force when the command reached the
       bridge, status 4 if it came during the transfer. The hold stays in
       force for up to 8 core cycles after both of the lane's reset pins are
       high.
   * - write and read of one buffer word
     - never in one cycle: a word is read only after its write pointer has
       crossed and written only after its read has finished
   * - pilot-history read and write
     - the single port serves the older value's read before the new value's
       write of the same address
   * - slot buffer write and stream read
     - never the same buffer: a slot streams only once complete
   * - order change and join at the same tag
     - the join uses the new order from its first symbol
