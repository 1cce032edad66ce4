Ports and registers
===================

hub_repeater_tt connects to four PHYs, the hub controller, an APB master and the test controller.
The PHY ports carry the prefix up\_ for the upstream port (port 0) and dn1\_ to dn3\_ for the
downstream ports (ports 1 to 3). Below, P stands for any of up, dn1, dn2 and dn3, and N for 1 to 3.
Vectors indexed by port, such as HUB_EVENT.resume_seen, use this numbering. The design behind these
ports is in `Specification <specification.rst>`_. This document describes the RTL as it stands,
which is release 2.3's and has the ports and registers of releases 1.1 to 2.3. Release 2.3 differs
from release 2.2 only in PORTn_STATUS.connect, whose count also holds over the block's own packets
on the port and goes on after a drive rather than starting again (Specification, Port signalling;
Release notes). Release 2.2 differs from
release 2.1 in PORTn_STATUS.connect, which it does not judge while P_tx_linestate drives the port,
and in the SPLIT window, which closes 55 cycles after the SPLIT's end instead of 128 (Specification,
Decoder and encoder). Release 2.1 differs from release 2.0 by the nine mends that the `Release notes
<release_notes.rst>`_ list. Release 1.0 has the same ports and registers, and differs also in how
the hub link handles a SETUP and the response that a SETUP aborts, as noted under Hub controller
link.

Top-level ports
---------------

Outputs show the value they hold while the logic behind them is in reset.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 14 41 10

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
     - In reset
   * - core_clk
     - in
     - 1
     -
     - Core clock, 120 MHz. It is also the PHYs' transmit reference, and the test clock in shift.
     -
   * - core_rst_n
     - in
     - 1
     - async
     - Core reset, active low.
     -
   * - P_rx_clk
     - in
     - 1
     -
     - Recovered receive clock of that PHY, 120 MHz +/- 500 ppm.
     -
   * - P_rx_rst_n
     - in
     - 1
     - async
     - That PHY's receive reset, active low.
     -
   * - P_rx_data
     - in
     - 4
     - P_rx_clk
     - Received line bits, bit 0 first on the wire.
     -
   * - P_rx_valid
     - in
     - 1
     - P_rx_clk
     - P_rx_data holds a nibble.
     -
   * - P_rx_active
     - in
     - 1
     - P_rx_clk
     - Receiver unsquelched, packet in progress. Rises with the first nibble and falls after the
       last.
     -
   * - P_rx_linestate
     - in
     - 2
     - P_rx_clk
     - Line state, valid at every edge, also between packets. It may show the block's own drive
       and packets on the port.
     -
   * - P_tx_data
     - out
     - 4
     - core_clk
     - High-speed transmit line bits, bit 0 first.
     - 0
   * - P_tx_valid
     - out
     - 1
     - core_clk
     - P_tx_data is sent in this cycle. Low is high-speed idle.
     - 0
   * - P_tx_linestate
     - out
     - 2
     - core_clk
     - Drive state for signalling outside packets (reset, resume, keep-alive).
     - 00
   * - up_tx_suspend
     - out
     - 1
     - core_clk
     - Hub suspended (HUB_CTRL.hub_suspend), the upstream PHY may enter low power.
     - 0
   * - dnN_tx_fs_data
     - out
     - 8
     - core_clk
     - FS/LS line byte, NRZI-encoded and bit-stuffed, SYNC included, bit 0 first.
     - 0
   * - dnN_tx_fs_valid
     - out
     - 1
     - core_clk
     - One-cycle strobe for a new byte.
     - 0
   * - dnN_tx_fs_last
     - out
     - 1
     - core_clk
     - With the strobe, this is the last byte of the packet.
     - 0
   * - dnN_tx_fs_bits
     - out
     - 3
     - core_clk
     - With the strobe and dnN_tx_fs_last, the number of valid bits in the byte (0 means 8).
     - 0
   * - dnN_tx_enable
     - out
     - 1
     - core_clk
     - Port enabled (PORTn_CTRL.enable).
     - 0
   * - dnN_tx_speed
     - out
     - 2
     - core_clk
     - Port speed (PORTn_CTRL.speed).
     - 00
   * - dnN_tx_suspend
     - out
     - 1
     - core_clk
     - Port suspended (PORTn_CTRL.suspend).
     - 0
   * - hc_out_data
     - out
     - 8
     - core_clk
     - Frame byte to the hub controller.
     - 0
   * - hc_out_valid
     - out
     - 1
     - core_clk
     - hc_out_data and hc_out_last are valid.
     - 0
   * - hc_out_last
     - out
     - 1
     - core_clk
     - Last byte of the frame.
     - 0
   * - hc_out_ready
     - in
     - 1
     - core_clk
     - The controller takes the byte.
     -
   * - hc_in_data
     - in
     - 8
     - core_clk
     - Frame byte from the hub controller.
     -
   * - hc_in_valid
     - in
     - 1
     - core_clk
     - hc_in_data and hc_in_last are valid.
     -
   * - hc_in_last
     - in
     - 1
     - core_clk
     - Last byte of the frame.
     -
   * - hc_in_ready
     - out
     - 1
     - core_clk
     - The block takes the byte.
     - 0
   * - apb_pclk
     - in
     - 1
     -
     - APB clock, 50 MHz.
     -
   * - apb_presetn
     - in
     - 1
     - async
     - APB reset, active low.
     -
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1
     - apb_pclk
     - APB control.
     -
   * - apb_paddr
     - in
     - 12
     - apb_pclk
     - Byte address. Bits 1 and 0 are ignored.
     -
   * - apb_pwdata
     - in
     - 32
     - apb_pclk
     - Write data.
     -
   * - apb_prdata
     - out
     - 32
     - apb_pclk
     - Read data.
     - 0
   * - apb_pready
     - out
     - 1
     - apb_pclk
     - Access complete.
     - 0
   * - apb_pslverr
     - out
     - 1
     - apb_pclk
     - Access failed, with apb_pready.
     - 0
   * - test_mode
     - in
     - 1
     - static
     - 1 in shift, 0 in func.
     -
   * - scan_en
     - in
     - 1
     - core_clk
     - 1 in shift, 0 in func.
     -
   * - scan_in
     - in
     - 8
     - core_clk
     - Scan chain inputs.
     -
   * - scan_out
     - out
     - 8
     - core_clk
     - Scan chain outputs. They are tied low in the RTL and connected when the chains are stitched.
     -

The upstream port has no FS byte port and no enable, speed or suspend outputs, because the
upstream link is high-speed only. In reset, the APB outputs follow the APB reset, the P_rx side
follows the receive reset and everything else follows the core reset.

Port timing
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Ports
     - Delay
     - Reference
   * - P_rx_* (not P_rx_rst_n)
     - input 0.1 to 4.2 ns
     - P_rx_clk at the block's pin
   * - P_tx_*, up_tx_suspend, dnN_tx_*
     - output 3.3 ns
     - core_clk at the block's pin, so the block's clock insertion delay counts
   * - hc_*
     - input 0.1 to 3.3 ns, output 3.3 ns
     - core_clk at its mean arrival in the block
   * - apb_*
     - input 0.1 to 9 ns, output 9 ns
     - apb_pclk at its mean arrival in the block

Every input is assumed to be driven by sg13g2_buf_4 and every output to drive 20 fF.

Encodings
---------

A nibble carries 4 line bits, bit 0 first on the wire. A line bit is 1 for J and 0 for K. J and K are
those of the port's speed, as USB 2.0 defines them, so an idle low-speed line reads 2'b01.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Code
     - P_rx_linestate
     - P_tx_linestate
     - dnN_tx_speed
   * - 2'b00
     - SE0
     - Release (the PHY does not drive)
     - High speed
   * - 2'b01
     - J
     - Drive J
     - Full speed
   * - 2'b10
     - K
     - Drive K
     - Low speed
   * - 2'b11
     - SE1
     - Drive SE0
     - Not used

PIDs appear on the hub link as their four-bit code PID[3:0]: OUT 4'b0001, SETUP 4'b1101, DATA0
4'b0011, DATA1 4'b1011, NAK 4'b1010 and STALL 4'b1110.

High-speed nibble streams
-------------------------

Receive
~~~~~~~

A high-speed packet arrives as raw line levels, NRZI-encoded and bit-stuffed. It starts with SYNC,
whose length is arbitrary (hubs upstream consume some of its bits, and at least 12 remain), then
come the PID, the fields, the CRC and the EOP. The EOP is the NRZI encoding of 01111111 without
stuffing, and 40 bits long for an SOF. After SYNC a packet is a whole number of bytes.

P_rx_active rises with the first nibble and falls after the last. P_rx_valid must be high at every
edge while P_rx_active is high, because the EB's budget has no room for a gap. P_rx_linestate is
sampled at every edge, between packets as well, and P_rx_clk must run whenever the line state
matters, in full-speed and low-speed mode and in suspend too.

A full-speed or low-speed device is received through P_rx_linestate alone. The line state is
captured on P_rx_clk, synchronized into the core domain bit by bit, and sampled by the TT 10 times
per bit at full speed and 80 times at low speed. Because the two bits cross separately, a change
between J and K may show as SE0 or SE1 for one core cycle, and such a short SE0 or SE1 is not taken
as a line state. P_rx_data, P_rx_valid and P_rx_active are not used on a port that is not in
high-speed mode.

Transmit
~~~~~~~~

P_tx_valid is high in every cycle from the first nibble of a packet to its last and low between
packets. A repeated packet carries every nibble from the first received nibble to the EOP as
received, and it leaves every port it is repeated to in the same cycle. The nibble that ends SYNC
leaves the transmit pins at most 7 core cycles after it reached the receive pins (4.5 to 6.5 by
design). A packet cut short ends with a regenerated EOP, which is two nibbles of the inverse of the
last line bit sent, and then P_tx_valid falls. The core side sees a receive reset through a two-flop
synchronizer, so a packet cut by one may carry up to three nibbles of unspecified content between
the reset's assertion and the regenerated EOP. Every nibble sent before the assertion is repeated
exactly. The rest of a packet that is still arriving when P_rx_rst_n rises (P_rx_active high on the
last P_rx_clk edge that sees P_rx_rst_n low) is not repeated. A packet whose first nibble arrives
within the first two P_rx_clk edges after P_rx_rst_n rises may lose up to two leading SYNC nibbles,
because the receive reset is released through a two-edge synchronizer. The hub's own packets on
up_tx_* start with a 32-bit SYNC and end with an 8-bit EOP, and two of them are at least 2 idle
nibbles apart.

A packet from upstream is sent on every downstream port that is enabled, in high-speed mode, not
suspended, not in reset and not babble-disabled when the packet reaches the block. It goes to each
port whole or not at all, and a change of PORTn_CTRL while it is being sent takes effect from the
next packet. A port reset written in mid-packet drives SE0 over the rest of it (Drive state). A
packet from a downstream port is sent upstream only.

Drive state
~~~~~~~~~~~

P_tx_linestate drives the line outside packets: SE0 while PORTn_CTRL.reset is set, K for resume
signalling, and on a low-speed port the keep-alive (SE0 for two low-speed bit times, then J for one).
A resume from upstream ends on full-speed and low-speed ports with SE0 for 160 core cycles and J for
80 (a low-speed EOP), and high-speed ports are released as soon as the upstream K ends.
The block holds each state for as long as the signalling lasts and then returns to 2'b00. While
P_tx_linestate is not 2'b00, the line is driven to that state, and the PHY must not send a packet
or byte that is handed over in the same cycle.

Full-speed byte port
--------------------

Each downstream port has a byte port on which its TT sends FS and LS packets. A packet is handed
over as line bytes, already NRZI-encoded and bit-stuffed, SYNC included, bit 0 of each byte first.
dnN_tx_fs_valid is a one-cycle strobe. Within a packet the next strobe comes exactly 8 bit times
later, which is 80 core cycles at full speed and 640 at low speed. dnN_tx_fs_last and dnN_tx_fs_bits
are valid only with a strobe. With the last byte, dnN_tx_fs_bits gives the number of valid bits,
from bit 0 up, and 0 means all 8. The PHY starts the EOP (SE0, SE0, J) right after the last valid
bit. Between packets dnN_tx_fs_valid stays low.

For example, DATA0 with the single data byte 0xFF is 42 bits on the wire after stuffing. It is sent
as five bytes with dnN_tx_fs_last low, then one byte with dnN_tx_fs_last high and
dnN_tx_fs_bits = 3'd2, and the EOP follows its second bit.

Hub controller link
-------------------

Both directions are byte streams with valid and ready on core_clk. A byte moves on a rising edge
where valid and ready are both high. The sender raises valid as soon as it has a byte and never
waits for ready to do so. The receiver may wait for valid before it raises ready, and it may also
hold ready high while no byte is offered. Once valid is high, the sender holds data, last and valid
unchanged until the byte is taken, and it never withdraws valid. Only a core reset clears
hc_out_valid early. Frames are stored whole in the block in both directions.

On hc_out the block is the sender. A frame that has been stored in buffer 0 or a SETUP slot
therefore shows its first byte on hc_out_valid while hc_out_ready is still low, and a controller
that raises hc_out_ready only once it has seen hc_out_valid, byte by byte, takes every frame. On
hc_in the controller is the sender and must follow the same rule. The block holds hc_in_ready
high whenever buffer 1 is free, whether or not a byte is offered.

.. list-table::
   :header-rows: 1
   :widths: 12 38 30 20

   * - Direction
     - First byte
     - Following bytes
     - last
   * - hc_out
     - {pid[3:0], endp[3:0]} of the received SETUP or OUT token
     - The data payload, 0 to 64 bytes, without CRC16
     - On the final byte, which is the first byte for a zero-length packet
   * - hc_in
     - {pid[3:0], endp[3:0]}, where pid is DATA0, DATA1, NAK or STALL
     - The payload, 0 to 64 bytes, for DATA0 and DATA1, none for NAK and STALL
     - On the final byte

Host to controller. An OUT to HUB_CTRL.hub_address, with its data packet, is stored in buffer 0
and appears on hc_out only after its CRC16 has passed. The hub answers the host with ACK
once the packet is stored. OUT data gets NAK when buffer 0 holds a frame that has not been taken as its
data packet starts, provided its CRC16 is good, and the hub does not answer a packet with a bad CRC or one longer than 64 bytes. PING is answered from
buffer 0 at the token, ACK while it is free and NAK while it is full. The controller sees the token's PID
and the payload, but not the data PID. The hub keeps one data toggle for OUT data, as its control
endpoint does. It expects DATA1 after a SETUP and changes the toggle with each packet that it stores
for hc_out. An OUT data packet that repeats the last accepted PID was resent by the host after a
lost ACK, so it is answered ACK and not forwarded, and the controller sees the data once. SETUPs
are handled apart, as described under SETUP handling below.

Controller to host. A frame on hc_in is stored in buffer 1, the only IN buffer, which serves every
endpoint of the hub's device. hc_in_ready is high while buffer 1 is free, and falls after the byte
with hc_in_last has been taken. hc_in_ready rises a number of cycles after buffer 1 is freed that is
left to the implementation. An IN to the hub's address with the frame's endpoint gets the stored
packet. Any other IN to the hub's address, and any IN before a frame is stored whole, gets NAK. A
data frame is freed when the host ACKs it, and a NAK or STALL frame as soon as it is sent. The
controller must not send more than 64 payload bytes.

While the core is in reset, hc_out_valid and hc_in_ready are low, and both buffers are emptied.

SETUP handling. SETUPs use the same ports, frame format and valid/ready rule as OUT data, and reach
the controller as follows (Specification, Hub controller link):

* A SETUP to the hub's address and endpoint 0 with a DATA0 of 8 bytes and a good CRC16 is always
  answered ACK, whatever hc_out and hc_in are doing. It is held in one of three 8-byte SETUP slots,
  never in buffer 0, so it is never answered NAK. A SETUP to another endpoint, or one with a bad
  CRC16, another length or DATA1, gets no handshake and never appears on hc_out.
* The controller sees each control transfer as its SETUP frame (first byte 8'hD0, then the 8
  bytes) followed by the OUT frames that the hub acknowledged for it, in the host's order. A SETUP
  that a newer one supersedes before its first byte appears on hc_out is dropped, together with
  the OUT frame acknowledged after it. A frame that has begun on hc_out always goes out whole.
* An endpoint 0 frame whose first byte the controller gives on hc_in before it has taken the last
  byte of the latest SETUP is discarded and never sent to the host, and buffer 1 is free again. An
  IN to endpoint 0 gets NAK until the controller has taken that SETUP and stored its new response.
  The controller must answer only the latest SETUP that it has taken, and never begin a frame for
  an older one after taking a newer one's last byte. A SETUP whose ACK was lost is sent again by
  the host and can reach the controller twice, as a new transfer each time.
* A core reset also empties the SETUP slots.

Note that release 1.0, which has the same ports and registers, differs here. It stored a SETUP in
buffer 0 like an OUT and answered it NAK while buffer 0 held a frame that had not been taken, which
USB does not allow (Specification, Known limitations). It had no SETUP slots and no discard on
hc_in. Releases 1.1, 2.0 and 2.1 behave as described above.

APB
---

The APB port has PREADY and PSLVERR (AMBA 3 APB). Every access is a full 32-bit word. Each access
crosses to the core domain, where the registers live, and its acknowledge crosses back, each through
a two-flop synchronizer. Every access therefore has wait states, and a normal access has seven in
the unit testbench. The block starts an access on PSEL alone, in its setup phase. A testbench must
wait for PREADY and must not count on a number of cycles.

An access to an unmapped address completes with PSLVERR = 1 and PRDATA = 0, and a write to it has no
effect. A write to a read-only register or field is ignored without an error. Reserved bits read 0,
and writes to them are ignored.

While the core is in reset, every access completes in its first access cycle with PSLVERR = 1 and
PRDATA = 0 and has no effect. An access whose setup phase falls within two apb_pclk edges after
core_rst_n falls can first have up to two wait states. The APB side sees the core's reset state
through synchronizers, so an access that starts within four apb_pclk edges after core_rst_n rises
also completes at once with PSLVERR = 1 and PRDATA = 0. Later accesses are performed normally. While
apb_presetn is asserted, PREADY and PSLVERR are low. An access cut short by apb_presetn is performed
whole or not at all, and no response is returned for it. An access that starts within the two
apb_pclk edges after apb_presetn is released is held with PREADY low and then performed.

Register map
------------

Register n (n = 1 to 3) of a group lies at the group's base plus 4(n - 1). RW fields take the
written value. W1C bits are cleared by writing 1, and a written 0 has no effect. WO bits read as 0.

.. list-table::
   :header-rows: 1
   :widths: 9 17 9 18 8 13 26

   * - Address
     - Register
     - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ID
     - 31:0
     - id
     - RO
     - 0x4855_4200
     - Block identifier.
   * - 0x004
     - HUB_CTRL
     - 6:0
     - hub_address
     - RW
     - 0
     - The hub's USB device address, used for the hub link and for SPLIT routing.
   * -
     -
     - 8
     - hub_suspend
     - RW
     - 0
     - Drives up_tx_suspend.
   * - 0x008
     - HUB_STATUS
     - 0
     - locked
     - RO
     - 0
     - The microframe timer has accepted an SOF-to-SOF interval and has not missed two SOFs in
       a row since.
   * -
     -
     - 1
     - sof_lost
     - RO
     - 0
     - Copy of HUB_EVENT.sof_lost.
   * -
     -
     - 14:4
     - frame_number
     - RO
     - 0
     - Frame number of the last good SOF.
   * -
     -
     - 18:16
     - uframe
     - RO
     - 0
     - Microframe within the frame.
   * - 0x00C
     - HUB_EVENT
     - 0
     - sof_lost
     - W1C
     - 0
     - An expected SOF did not come.
   * -
     -
     - 4:1
     - resume_seen
     - W1C
     - 0
     - Resume signalling was seen on port p (bit 1 + p). K on the upstream port while the hub is
       suspended sets bit 1 (port 0).
   * - 0x010
     - UFRAME_LENGTH
     - 13:0
     - length
     - RO
     - 15,000
     - Microframe length in core cycles, the last accepted SOF-to-SOF interval. The nominal length
       is used until the first interval is accepted.
   * - 0x020, 0x024, 0x028
     - PORT1_CTRL to PORT3_CTRL
     - 0
     - enable
     - RW
     - 0
     - Port enabled. Cleared by the babble disable. It stays 0 while PORTn_STATUS.babble_disabled
       is set, so a written 1 takes effect only after that bit is cleared.
   * -
     -
     - 2:1
     - speed
     - RW
     - 00
     - Port speed, coded as dnN_tx_speed.
   * -
     -
     - 3
     - suspend
     - RW
     - 0
     - Port suspended.
   * -
     -
     - 4
     - reset
     - RW
     - 0
     - The port drives SE0 while this bit is set.
   * - 0x030, 0x034, 0x038
     - PORT1_STATUS to PORT3_STATUS
     - 0
     - connect
     - RO
     - 0
     - A device is present, from the line state. It is held while the port is in reset or enabled
       in high-speed mode, suspended or not. Its 300-cycle count holds while the block drives the
       port (P_tx_linestate not 2'b00, P_tx_valid high, or a TT packet on the byte port, from up to
       one bit time and 9 cycles before its first byte to the end of its EOP, or one bit time later
       when no answer is expected) and until the line has been stable for 16 cycles after the
       drive, and then goes on.
   * -
     -
     - 1
     - chirp_seen
     - W1C
     - 0
     - The device's chirp K was seen.
   * -
     -
     - 2
     - babble_disabled
     - W1C
     - 0
     - The port was still sending at EOF2 and was disabled.
   * - 0x040, 0x044, 0x048
     - TT1_STATUS to TT3_STATUS
     - 5:0
     - descriptors
     - RO
     - 0
     - Periodic descriptors in use.
   * -
     -
     - 11:8
     - reserved_buffers
     - RO
     - 0
     - The TT's own two reserved bulk buffers that are in use (0 to 2).
   * -
     -
     - 16
     - busy
     - RO
     - 0
     - The TT has work in progress.
   * - 0x04C, 0x050, 0x054
     - TT1_CTRL to TT3_CTRL
     - 0
     - clear_tt
     - WO
     - 0
     - Writing 1 drops every descriptor of the TT and frees its buffers, once a full-speed
       transaction in progress has ended. A transaction counts as in progress once the engine has
       begun it, though its token may still be waiting out the inter-packet gap. The bit clears
       itself.
   * - 0x060
     - LINK_STATUS
     - 0
     - out_full
     - RO
     - 0
     - Buffer 0 holds a frame that the controller has not taken.
   * -
     -
     - 1
     - in_full
     - RO
     - 0
     - Buffer 1 holds a frame from the controller.

The ID reads as the ASCII characters HUB followed by a zero byte.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Resource and requesters
     - Outcome
   * - The repeater, packets arriving on two or more ports
     - The first SOP wins, and a packet that starts while another is being repeated is not repeated.
       When two SOPs are seen in the same core cycle, the order is free, but exactly one packet is
       repeated whole and the other not at all. The block keeps this rule among the downstream
       ports only. A packet from upstream and one from a downstream port that overlap are both
       repeated (Specification, Known limitations).
   * - Upstream transmit, wanted by a repeated packet, the hub link and the TTs
     - One packet at a time, and a packet that has started is never interrupted. The hub's own
       packet waits for a repeated packet that holds the port. While the hub has a packet to send
       or is sending it, a downstream packet that starts is not repeated. Among the hub's
       responders the priority is hub_link, TT1, TT2 and TT3.
   * - A downstream transmit line, wanted by the repeater, the TT and the drive state
     - Repeated packets go only to high-speed ports and TT bytes only to full-speed and low-speed
       ports. A drive state other than release takes the line, as described under Drive state.
   * - A TT's start-split or complete-split SRAM, its high-speed and full-speed sides
     - The high-speed side goes first, and the full-speed side waits at most one cycle. A read
       granted after a write to the same word returns the written data.
   * - The bulk SRAM, word accesses of hub_link and TT1 to TT3
     - One access a cycle, round-robin among the requesting clients. Read data comes two cycles
       after the grant.
   * - The bulk buffer's free list, allocations by TT1 to TT3
     - A TT takes its own reserved buffer first, then a shared one, and gets none when both are
       exhausted (two reserved per TT, eight shared). A TT asks for a buffer only for a
       non-periodic start-split addressed to it, and the hub decodes one packet at a time, so two
       requests never come in the same cycle. Each is answered before the next start-split can
       reach any TT, so buffers go out in the order of the start-splits. The order between two
       requests of one cycle is free. Which shared buffer a TT gets is left to the implementation,
       and so is whether an allocation can take a buffer freed in the same cycle.
   * - An APB write and a core event on the same W1C bit
     - The core event wins, and the bit stays set.
   * - An APB write of PORTn_CTRL.enable = 1 and a babble disable of that port in the same cycle
     - The babble disable wins. The enable is 0 and babble_disabled is 1.
   * - A write to PORTn_CTRL and a packet from upstream being repeated
     - The order is free for a write that lands as the packet reaches the block. The packet goes to
       port n whole or not at all, and the next packet is judged by the new value.
   * - A write to HUB_CTRL.hub_address and a packet being decoded
     - The order is free for the packet in progress. The next packet is judged by the new address.
   * - TTn_CTRL.clear_tt and a split arriving for TT n
     - The order is free. The split is either dropped by the clear or taken after it.
   * - A frame on hc_in and an IN from the host
     - An IN that comes before the frame is stored whole gets NAK. A partial frame is never sent.
   * - A SETUP accepted and the pending SETUP shown in the same cycle
     - The pending one counts as shown and is delivered whole. The newer one becomes pending.
   * - A SETUP accepted and the first byte of an endpoint 0 frame taken on hc_in in the same cycle
     - The frame began while a SETUP was outstanding, so it is discarded.
