.. ------------------------------------------------------------------
.. interface.rst   Vervet-FLC ports, protocols and registers
.. ------------------------------------------------------------------

==================================
Vervet-FLC Interface
==================================

1. Ports
========

The block has two stream ports on pclk, a register port on cfg_clk and the
scan pins. The ports are listed below. Every stream port is synchronous to
pclk and every register port signal to cfg_clk.

==============================================  =====  =====  =======  ==================================================
Port                                            Dir    Width  Edge     Use
==============================================  =====  =====  =======  ==================================================
a_rx_data, b_rx_data                            in     256    west     received beat
a_rx_valid, b_rx_valid                          in     1      west     a beat is present this cycle
a_rx_start, b_rx_start                          in     1      west     the beat is beat 0 of a flit
a_tx_data, b_tx_data                            out    256    west     transmitted beat
a_tx_valid, b_tx_valid                          out    1      west     a beat is present
a_tx_start, b_tx_start                          out    1      west     the beat is beat 0 of a flit
a_tx_ready, b_tx_ready                          in     1      west     the PHY takes a beat this cycle
pclk                                            in     1      west     PHY clock, 1.0 GHz
pclk_rst_n                                      in     1      west     pclk domain reset, active low, asynchronous assert
reg_req                                         in     1      north    register request, held until reg_ack
reg_write                                       in     1      north    1 write, 0 read
reg_addr                                        in     16     north    byte address
reg_wdata                                       in     32     north    write data
reg_ack                                         out    1      north    one-cycle acknowledge
reg_rdata                                       out    32     north    read data, valid with reg_ack
reg_error                                       out    1      north    bad address, valid with reg_ack
cfg_clk                                         in     1      north    management clock, 100 MHz
cfg_rst_n                                       in     1      north    cfg_clk domain reset, active low, asynchronous
scan_clk                                        in     1      north    shift clock, 100 MHz
scan_mode                                       in     1      north    test mode: scan_clk drives both clock roots
scan_en                                         in     1      north    shift enable
scan_in                                         in     16     north    chain inputs
scan_out                                        out    16     north    chain outputs
==============================================  =====  =====  =======  ==================================================

The stream pins of each port lie on the west edge in the PHY's lane order,
port A on the south half. Lane n carries bits 64n to 64n+63 and runs south
to north, with each lane's receive and transmit bits side by side.

2. Stream protocol
==================

2.1 Receive
-----------

A beat is received in every cycle in which rx_valid is high. rx_start marks
beat 0, and the seven beats that follow with rx_valid high are beats 1 to 7
of the same flit. There is no backpressure on a receive stream. At full rate
the beats of a flit come on eight consecutive cycles, and in L0p every second
or fourth cycle. rx_start with rx_valid in the middle of a flit starts a new
flit, and the partial one is discarded, counted in CRC_ERRORS and NAKed as a
lost flit.

The PHY's logical layer makes and drops idle flits itself, so an idle link
shows rx_valid low. The block never sees an idle flit and must not be given
one. NOP flits from the partner are checked and consumed, and never
forwarded.

2.2 Transmit
------------

A beat is transferred in every cycle in which tx_valid and tx_ready are both
high, and while tx_ready is low the block holds tx_valid, tx_start and
tx_data. tx_start marks beat 0. Once beat 0 has been taken, beats 1 to 7
follow in the next seven cycles in which tx_ready is high, so a flit has no
gap that the block makes. At full rate tx_ready is high in every cycle, and
in L0p every second or fourth cycle.

Each transmitted flit is a payload flit, a replayed payload flit or a NOP
flit. Its header carries the current ack and NAK of the port's receive side.

2.3 Reset
---------

While pclk_rst_n is low, and until its synchronized release, the receive
streams are ignored, tx_valid is low and the links restart from sequence
number 0 with nothing to acknowledge. The partner must restart its link at
the same time. A flit that was being transmitted when the reset came is cut
short, and the partner discards it as a lost flit.

3. Register port
================

3.1 Protocol
------------

The requester raises reg_req with reg_write, reg_addr and reg_wdata, and
holds all four until it sees reg_ack. reg_ack is high for one cfg_clk cycle,
with reg_rdata and reg_error valid in that cycle. The requester lowers
reg_req in the next cycle, and may raise it again in any cycle after that.
An access takes about eight cfg_clk cycles, since the request and the
acknowledge each cross two synchronizers.

Addresses are byte addresses of 32-bit registers, and the two low address
bits are ignored. An access to an address that the map below does not list
is acknowledged with reg_error high and reads zero. A write to a read-only
register is ignored and gives no error. A write returns zero as its read
data.

3.2 Register map
----------------

The registers are listed below. Counters are 16 bits wide, read as zero
above bit 15, and stop at 0xFFFF.

=======  ==================  ======  ============  =====================================================
Address  Name                Access  Reset         Meaning
=======  ==================  ======  ============  =====================================================
0x0000   ID                  RO      0x464C4301    block identifier and version
0x0004   SCRATCH             RW      0x00000000    free for software
0x0010   A_REPLAY_TIMEOUT    RW      0x00000200    port A replay timeout in pclk cycles ([15:0], 0 gives 65,536). Bits 31:16 read as zero and ignore writes
0x0014   B_REPLAY_TIMEOUT    RW      0x00000200    as above, port B
0x0018   A_STATUS            RO      0x00000000    port A link state, fields below
0x001C   B_STATUS            RO      0x00000000    port B link state
0x0020   A_CRC_ERRORS        RW      0             A flits lost to a CRC failure after correction
0x0024   A_CORRECTED         RW      0             A flits forwarded whole or in part after a half passed with a correction
0x0028   A_NAKS_SENT         RW      0             NAKs sent on port A
0x002C   A_REPLAYS           RW      0             replays started on port A
0x0030   A_TIMEOUTS          RW      0             port A replay timer expiries
0x0034   A_OVERFLOWS         RW      0             A flits discarded with A to B staging full
0x0038   A_SEQ_ERRORS        RW      0             A payload flits with an unexpected sequence number
0x0040   B_CRC_ERRORS        RW      0             as above, port B
0x0044   B_CORRECTED         RW      0
0x0048   B_NAKS_SENT         RW      0
0x004C   B_REPLAYS           RW      0
0x0050   B_TIMEOUTS          RW      0
0x0054   B_OVERFLOWS         RW      0
0x0058   B_SEQ_ERRORS        RW      0
0x005C   B_FORMAT_ERRORS     RW      0             B flits of a reserved type whose CRC passes
=======  ==================  ======  ============  =====================================================

The fields of A_STATUS and B_STATUS are given below.

=======  ==========================================================
Bits     Field
=======  ==========================================================
5:0      unacknowledged flits in the retry buffer, 0 to 32
6        a replay is in progress
7        the receive side waits for a replay (a NAK is outstanding)
13:8     expected_seq of the receive side
31:14    zero
=======  ==========================================================

A flit counts in at most one of CRC_ERRORS, OVERFLOWS and SEQ_ERRORS, in
that order of precedence. An A payload flit whose half 0 is released and
half 1 fails counts in A_CRC_ERRORS. A NOP flit whose half 1 fails is
consumed with no count and no NAK.

4. Outcomes where requests meet
===============================

Where two requests can meet on one register or resource, the outcome is
fixed as follows.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - a counter is written in the cycle it counts
     - it takes the written value plus one
   * - a counter at 0xFFFF counts
     - it stays at 0xFFFF
   * - a replay timeout register is written while the timer runs
     - the timer compares against the new value from the next cycle
   * - a NAK arrives during a replay
     - the flit in progress ends, and the replay restarts from the NAK's sequence number
   * - a NAK and a timer expiry in the same cycle
     - one replay, from the NAK's sequence number, and TIMEOUTS does not count
   * - an ack arrives for flits that a replay has yet to resend
     - the replay skips them and goes on from the new ack_ptr
   * - an ack that frees a flit in the cycle the timer expires
     - the expiry is cancelled and the timer restarts
   * - an ack and a NAK are pending when a flit is built
     - both are sent in that flit's header
   * - a flit arrives while staging is full
     - it is discarded, counted in OVERFLOWS and NAKed unless it is a duplicate, and the ack and NAK in its header are still used
   * - a replayed flit and a forwarded flit are both ready
     - the replayed flit goes first
   * - a register access arrives in the first cycle after either reset ends
     - it is accepted and completed normally
   * - a pclk reset of any width during a register access
     - reg_ack stays low while the pclk reset is active, and the access is
       done exactly once, after the pclk reset ends. A write then takes
       effect, and a read returns the register's value after the reset
   * - a cfg reset during a register access
     - no reg_ack is given, and a write that the pclk side has already seen takes effect
   * - the two links' counters and registers
     - are independent, and any order between ports is free

5. Integration notes
====================

The block is placed with its west edge against the PHY's logical layer,
whose logic abuts the stream pins, and its north edge toward the switch's
management and test logic. The die is 180.90 um wide and 225.72 um high.

5.1 Pin map
-----------

Every signal pin is a rectangle on the die edge, 0.5 um deep and as wide as
a wire of its layer. The stream pins, pclk and pclk_rst_n lie on the west
edge, on M4 and M6. The register port, cfg_clk, cfg_rst_n and the scan pins
lie on the north edge, on M5 and M7. The east and south edges carry no
signal pins.

Port A takes the south half of the west edge and port B the north half, and
pclk and pclk_rst_n come first at the south end, beside the PHY's corner.
Within a port the lanes run south to north in the PHY's lane order, so bits
0 to 127 of each data bus are lanes 0 and 1, and bits 128 to 255 are lanes 2
and 3. Each receive bit lies beside the transmit bit of the same number. The
five flag pins of the port (rx_valid, rx_start, tx_ready, tx_valid and
tx_start) sit between lanes 1 and 2, nearest to the port's logic. The pins
alternate between M4 and M6 one by one, and the five flags shift that
alternation by one, so receive data is on M4 in lanes 0 and 1 and on M6 in
lanes 2 and 3, and transmit data the other way round. The north pins
alternate between M5 and M7 at a 0.48 um pitch, centred on the edge.

The pins are listed below in their order along each edge, the west edge
from south to north and the north edge from west to east. A position is the
centre of a pin, measured from the die's southwest corner along the edge (y
on the west edge, x on the north edge). First and Last give the positions of
the lowest and the highest bit of a row, and Pitch gives the step from one
bit to the next. The table is generated by scripts/pin_map.tcl (``make
pin-map``) from the floorplan database.

==============  =========  =====  ======  ==========  ==========  ==========
Port            Bits       Edge   Layer   First (um)   Last (um)  Pitch (um)
==============  =========  =====  ======  ==========  ==========  ==========
pclk            -          west   M4           1.116           -           -
pclk_rst_n      -          west   M6           1.296           -           -
a_rx_data       0-127      west   M4           1.548      56.268       0.431
a_tx_data       0-127      west   M6           1.744      56.528       0.431
a_rx_valid      -          west   M4          56.700           -           -
a_rx_start      -          west   M6          56.912           -           -
a_tx_ready      -          west   M4          57.132           -           -
a_tx_valid      -          west   M6          57.360           -           -
a_tx_start      -          west   M4          57.564           -           -
a_rx_data       128-255    west   M6          57.808     112.528       0.431
a_tx_data       128-255    west   M4          57.996     112.764       0.431
b_rx_data       0-127      west   M4         112.956     167.916       0.433
b_tx_data       0-127      west   M6         113.168     168.144       0.433
b_rx_valid      -          west   M4         168.348           -           -
b_rx_start      -          west   M6         168.592           -           -
b_tx_ready      -          west   M4         168.780           -           -
b_tx_valid      -          west   M6         168.976           -           -
b_tx_start      -          west   M4         169.212           -           -
b_rx_data       128-255    west   M6         169.424     224.400       0.433
b_tx_data       128-255    west   M4         169.644     224.604       0.433
reg_req         -          north  M5          61.644           -           -
reg_write       -          north  M7          62.160           -           -
reg_addr        0-15       north  M5, M7      62.604      69.840       0.482
reg_wdata       0-31       north  M5, M7      70.284      85.200       0.481
cfg_clk         -          north  M5          85.644           -           -
cfg_rst_n       -          north  M7          86.160           -           -
reg_ack         -          north  M5          86.604           -           -
reg_error       -          north  M7          87.120           -           -
reg_rdata       0-31       north  M5, M7      87.564     102.480       0.481
scan_clk        -          north  M5         102.924           -           -
scan_mode       -          north  M7         103.440           -           -
scan_en         -          north  M5         103.884           -           -
scan_in         0-15       north  M5, M7     104.400     111.564       0.478
scan_out        0-15       north  M5, M7     112.080     119.244       0.478
==============  =========  =====  ======  ==========  ==========  ==========

5.2 pclk insertion
------------------

pclk is driven by the PHY into the first pin at the south end of the west
edge. The root mux and the root buffer sit on the row beside that pin, and
the block's own trunk, regional gates and trees carry the clock from there
to every sink. The specification's targets, at the slow corner, are an
insertion delay of at most 350 ps from the pclk pin to every flop and macro
clock pin, and a skew of at most 80 ps between them. A macro's clock pin may
arrive up to 40 ps before the flops of its branch, within the skew target.
The figure measured in the release run is given in the README's table of
targets and results.

The stream budgets of section 5.3 count from the mean arrival of pclk at
the block's registers, not from the pclk pin. The chip's clock plan must
therefore time the PHY's stream registers against that arrival. Any
difference between the PHY's own clock latency and the block's mean arrival
is taken from, or added to, the PHY's share of the cycle.

cfg_clk has no trunk and no insertion target. Its tree starts at its own
root mux beside the north pin, and the register port's budget counts from
its mean arrival in the same way. In shift mode scan_clk enters on the north
edge and reaches both root muxes.

5.3 Port budgets per mode
-------------------------

The block is constrained in two modes, the functional mode (``func``) and
the scan shift mode (``shift``). Each budget below is the part of the clock
period that lies outside the block, counted from the mean arrival of the
port's clock at the block's registers, and the load is the capacitance on
each output. The minimum delay outside is 0 ps at every port below, so the
block meets hold with no delay outside it. The budgets are listed below.

=====  ==========================================  ========  =======  =======  ======
Mode   Ports                                       Clock     Input    Output   Load
=====  ==========================================  ========  =======  =======  ======
func   a_rx_*, a_tx_*, b_rx_*, b_tx_* (streams)    pclk      400 ps   400 ps   4 fF
func   reg_* (register port)                       cfg_clk   5 ns     5 ns     10 fF
func   scan_in[14:0], scan_out[14:0]               pclk      400 ps   400 ps   10 fF
func   scan_in[15], scan_out[15]                   cfg_clk   5 ns     5 ns     10 fF
shift  scan_in, scan_out                           scan_clk  2 ns     2 ns     10 fF
shift  a_rx_*, a_tx_*, b_rx_*, b_tx_* (streams)    scan_clk  400 ps   400 ps   4 fF
shift  reg_* (register port)                       scan_clk  5 ns     5 ns     10 fF
=====  ==========================================  ========  =======  =======  ======

The clocks are pclk at 1.000 ns and cfg_clk at 10 ns in the functional
mode, and scan_clk at 10 ns in the shift mode. The setup uncertainty is
30 ps on pclk and scan_clk and 200 ps on cfg_clk, and the hold uncertainty
is 10 ps on all three. Every wire and every cell other than a macro is
derated by 5% early and late, and section 5.7 gives the macros' derate.
Every input, pclk and cfg_clk included, is timed with a BUFx2_ASAP7_75t_R
driver.

The functional mode holds scan_mode and scan_en low and the shift mode holds
both high, so the chip must keep both low in functional operation. In the
functional mode pclk_rst_n and cfg_rst_n are asynchronous inputs. Each one's
wire to its reset synchronizer is bounded to 1 ns and has no hold check, so
the chip can drive them from any clock or from none. In the shift mode they
reach no register. The register port crosses from cfg_clk to pclk inside the
block, and the two clocks need no relation outside it.

5.4 Resets
----------

Each reset is asserted asynchronously and released through a two-flop
synchronizer on its own clock. The synchronized reset ends at the second
rising edge of that clock that sees the pin high. Every clock gate is held
open while the synchronized reset is asserted, so every flop that has a
reset sees it. What a reset of each domain alone does is given below.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset alone
     - Effect
   * - pclk_rst_n
     - Both directions, both links (sequence numbers, retry pointers, replay
       timers and outstanding NAKs) and every register return to their reset
       values, and every staging slot is freed. SCRATCH, the status registers
       and the counters read zero, and both REPLAY_TIMEOUT registers read
       0x200. The streams and the partners behave as section 2.3 states.
       tx_valid of both ports falls as soon as the pin falls, without waiting
       for a clock edge. tx_start and tx_data are not forced, and count only
       with tx_valid. The receive streams are sampled again from the rising
       edge of pclk after the one that ends the reset. The cfg_clk side keeps
       running, and a register access in progress is held as section 4
       states.
   * - cfg_rst_n
     - The cfg_clk side of the register crossing is cleared. Its request
       level, reg_ack, reg_rdata and reg_error go low, and its two
       synchronizers are cleared. reg_req is ignored until the reset ends. No
       pclk logic is reset, so the streams, both links, the registers and the
       counters keep running with their values. An access in progress ends
       as section 4 states.

5.5 Scan chains
---------------

Every flop except those of the three reset synchronizers is an SDFH muxed-D
scan flop, and the flops form 16 chains that are stitched in layout. Chain k
runs from scan_in[k] to scan_out[k]. Chains 0 to 14 hold the pclk flops, each
taking a vertical strip of the core, south along its west half and back north
along its east half, so that it starts and ends near its pins. Chain 15 holds
the cfg_clk flops. No chain crosses a clock domain, and a synchronizer's first
stage is followed in its chain by its own second stage. The chains of
release 1.1.1's layout (run r22) are listed below. The lengths follow the placement, so
the chain list written with the layout (scan_chains.txt) is the reference.

==========================  ======  ========  ======================================
Chains                      Flops   Clock     Bit at scan_out after a full shift
==========================  ======  ========  ======================================
0, 7                        448     pclk      as shifted in
1 to 6, 8 to 14             449     pclk      inverted
15                          84      cfg_clk   as shifted in
==========================  ======  ========  ======================================

A full load of the longest chain takes 449 cycles of scan_clk.

SDFH has only an inverting output, so every flop inverts the bit that it
passes on. A chain with an odd number of flops returns each bit inverted,
and the values held along a chain alternate in polarity. The pattern
generator must model the inversion at every flop.

A shift needs scan_mode and scan_en high. scan_mode selects scan_clk at both
root muxes, so scan_clk clocks the pclk and cfg_clk trees, and it holds every
reset synchronizer inactive, so pclk_rst_n and cfg_rst_n have no effect.
scan_en selects the scan input of every flop and opens every clock gate
through its test enable. scan_clk runs at 100 MHz. The constraints cover
shift and the functional mode only. Capture, with scan_mode high and
scan_en low, is not constrained.

5.6 Supply
----------

The supply pins are the VDD and VSS straps on M8 and M9, each 1.8 um wide.
M8 runs east to west and M9 south to north. Each net has a strap on each
layer every 6.0 um, with the first strap offset 1.0 um from the core edge,
and each VSS strap lies 1.2 um from the VDD strap beside it. The M1 and M2
rails and the M5, M6 and M7 straps below them are internal to the block.

The block's drop analysis feeds the grid from the switch die's bumps. Each
rail's bumps stand on a 50 um grid, with the first VDD bump 20 um from the
southwest corner in x and y and the VSS grid offset by half a pitch in both
directions. Each bump is a 16 um pad centred on the nearest M9 strap of its
net, which it feeds at points 2 um apart under the pad. Over this die that
gives 16 VDD bumps and 12 VSS bumps. The feed points are generated by
scripts/bump_sources.tcl (``make bump-sources``) from the power grid. The
block's drop figure holds for this feed, and a sparser bump plan needs the
analysis to be run again.

The specification limits the static IR drop to 3% per rail, counted from the
bumps to the cells at the workload's power, with each staging macro at 5 mW
and each retry macro at 7 mW. The drops of the chip above the bumps and of
the block add, so the chip's budget must leave this share to the block. The
share that the block takes, as measured in the release run, is given in the
README's table of targets and results.

5.7 SRAM views
--------------

The twelve macros (eight fakeregfile_64x64 and four fakeram_256x128) have
timing views at the kit's typical corner (0.7 V, 25 C) only. Timing at the
slow and fast corners uses those views, and the constraints of both modes
derate the macros' cell delays by 10% (0.90 early, 1.10 late) in place of
the 5% that every other cell takes. Every figure that involves the macros is
therefore an estimate. These include paths into and out of the macros, the
clock arrival at their clock pins, and the hold of their inputs.

The netlist instantiates the kit's macros by their LEF names. A simulation
of the netlist must use the block's own behavioural models of the two
macros (rtl/models), because the kit's fakeregfile model has the wrong ports and the
kit's fakeram model ORs new data into a written row.

5.8 Acknowledgement window
--------------------------

The partner on each port must acknowledge each payload flit within the
window of the specification's acknowledgement window section (235 cycles
on port B and 240 on port A, at the pins from the flit's last beat to the
first beat of the acknowledging flit), or the port's throughput falls below
one beat per cycle.

5.9 Slot 7 of a standard flit
-----------------------------

Slot 7 has 16 bytes in a standard flit and 12 in a latency-optimized flit,
so bytes 12 to 15 of slot 7 (B bytes 124 to 127) have no place in layout A.
The case arises only from port B to port A. From A to B, slot 7 is padded
with four zero bytes.

A B flit in which any of these four bytes is non-zero after correction is
sent to port A whole, as two A flits in a row (a split flit). Each side sees
the following.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Side
     - What it sees
   * - Port B's partner
     - The flit is acknowledged like any other.
   * - Port A's partner
     - Two payload flits with consecutive sequence numbers. The first
       carries slots 0 to 6 with slot 7, slots 8 to 14 and the credit field
       empty. The second carries B slot 7 in A slot 6 (A bytes 96 to 111),
       slots 8 to 14 and the credit field in their usual places, and has
       slots 0 to 5 and 7 empty. Taken in order, the non-empty slots are the
       B flit's slots in their own order.
   * - Registers
     - No counter counts the flit. B_FORMAT_ERRORS counts only flits of a
       reserved type.

A split flit takes eight more cycles of port A than of port B. At full rate
the first A flit leaves with the usual B to A latency (15 cycles) and the
second eight cycles later. Flits behind a split flit in a full-rate burst
leave eight cycles late for each split flit ahead, until gaps on port B of
eight cycles per split flit clear the lag. When every B flit is split, port
B is slowed by staging overflow NAKs and the partner's replays. The
specification's split flit section gives the rate that remains.
