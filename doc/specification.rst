hub_repeater_tt specification
=============================

:RTL status: frozen at a207630. From there on an RTL change needs a reason from a report, a review or a
   failing test, named in its commit. The outline was fixed at the same point.

hub_repeater_tt is the data path of a three-port USB 2.0 high-speed hub. It repeats high-speed
traffic between one upstream PHY and three downstream PHYs, decodes the packets that are addressed
to the hub, and contains three transaction translators (TTs) that carry split transactions to
full-speed and low-speed devices on the downstream ports. The PHYs and the hub controller (the
hub's own USB device, which answers the hub class requests) are outside the block.

The block is one flat level in IHP SG13G2 with seven SRAM macros. Its planned size is about 32,000
logic cells and about 43,000 placed instances, and the final layout's instances are counted by
class under Floorplan. The core clock runs at 120 MHz, which is the
480 Mb/s line rate carried as 4-bit nibbles. The upstream link is high-speed only. A full-speed
upstream connection, where the hub would act as a USB 1.1 hub, is not supported.

What the block shows at its ports and registers is specified in `Ports and registers
<interface.rst>`_. The split-transaction protocol and its model checks are in `Protocol models
<models.rst>`_, and the notes for the chip team are in `Integration <integration.rst>`_.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 18 16 44

   * - Instance
     - Module
     - Clock
     - Function
   * - u_rx_up, u_rx_dn1 to u_rx_dn3
     - rx_port
     - P_rx_clk and core_clk
     - Line state capture and reset synchronizer on the ungated branch, elasticity buffer (EB) of
       8 entries with its write half behind a clock gate, Gray write pointer, start and end of
       packet.
   * - u_repeater
     - repeater
     - core_clk
     - Port selector, upstream and downstream connectivity, line state filters, connect, chirp
       and resume, EOP regeneration, EOF1 teardown and babble disable.
   * - u_tx_up, u_tx_dn1 to u_tx_dn3
     - tx_port
     - core_clk, selector gated
     - The selector register of that port, which drives the HS transmit pins, and the registered
       FS/LS and drive outputs.
   * - u_frame_timer
     - microframe_timer
     - core_clk
     - SOF-to-SOF measurement, EOF1 and EOF2, frame number, full-speed SOF timing.
   * - u_hs_decoder, u_hs_encoder
     - hs_decoder, hs_encoder
     - gated core_clk
     - HS NRZI, bit stuffing, PID, CRC5 and CRC16 at 4 bits a cycle, routing of packets to the hub
       link and the TTs, and the hub's own upstream responses.
   * - u_fs_codec1 to u_fs_codec3
     - fs_codec
     - gated with TT n
     - FS/LS NRZI, stuffing and CRC for TT n, one byte every 8 bit times at 12 or 1.5 Mb/s.
   * - u_tt1 to u_tt3
     - transaction_translator
     - gated core_clk
     - Periodic descriptors in flops, start-split and complete-split handling, the FS/LS
       transaction engine, and two 512x32 SRAMs.
   * - u_bulk_buffer
     - bulk_buffer
     - gated core_clk
     - The shared 256x32 SRAM, 16 buffers of 64 bytes for the TTs' bulk and control transfers and
       the hub link.
   * - u_hub_link
     - hub_link
     - gated core_clk
     - Store-and-forward link to the hub controller, 8 bits with valid and ready each way.
   * - u_apb_regs
     - apb_regs
     - apb_pclk and core_clk
     - APB slave, request and acknowledge handshake, and the registers, which live in the core
       domain.

Every kit cell sits behind a wrapper of its own: sram_512x32, sram_256x32, clock_gate
(sg13g2_slgcp_1), clock_mux, sync_2ff and reset_sync.

Descriptor count and synthesis script
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The number of periodic descriptors per TT is the parameter TT_DESCRIPTORS, and it is 24. It may be
24 to 32. Every descriptor owns a 16-word slot (64 bytes) in each of its TT's two 512x32 SRAMs, so
32 descriptors fill them, and elaboration stops at any count outside that range. The first synthesis
chose the count within the range so that the placed count comes nearest to 32,000. It put each TT at
about twice the 6,500 cells planned. Most of the excess is the periodic table, whose descriptors are
flops with wide match and select logic. Logic cells below are counted without ABC's buffers and tie
cells.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - TT_DESCRIPTORS
     - ABC script
     - Logic cells
     - Flops
   * - 32
     - area
     - 47,816
     - 7,367
   * - 32
     - default
     - 37,786
     - 7,367
   * - 24
     - area
     - 41,340
     - 6,500
   * - 24
     - default
     - 33,358
     - 6,500

Placement adds the hold cells, the clock trees and the repair buffers to the logic cells, so at 32
descriptors even the default script would leave the block near 42,000 placed instances. At 24
descriptors with the default script the block placed at 37,668 instances with a func setup WNS of
+0.389 ns at global placement. The area script gave 1.24 times the logic cells of the default one
in the trial synthesis at 24 descriptors, and 46,865 placed instances in the flow of placed-2, so
synthesis uses ABC's default script (ABC_AREA = 0 in the flow configuration). The runs are recorded in runs/ as trial-synth and
placed-2.

At 24 descriptors a TT holds one and a half microframes of periodic splits, since at most 16
start-splits come in a microframe. Each TT synthesizes to about 9,100 cells, 1,579 of them flops.

The plan's 32,000 placed instances assumed 6,500 cells a TT. With each TT at about 9,100 cells the
block has about 32,000 logic cells, and placement adds the flops' scan growth, the clock trees, the
hold cells, the repair buffers, the tie cells and the antenna diodes, so the planned size is now
about 32,000 logic cells and about 43,000 placed instances. Neither the function nor the descriptor
count was changed to reach it.

The repeated stream
-------------------

A high-speed packet enters at the receive pins of one port as nibbles of raw line bits on that
PHY's recovered clock. It is written straight into the port's EB. The read half of the EB, in the
core domain, feeds the selector mux in u_repeater, which loads the selector register of every
enabled tx_port on the same edge. That register drives the transmit pins. There is no other
register on the way, so the whole path from receive pins to transmit pins is one EB and one flop.

Elasticity buffer
~~~~~~~~~~~~~~~~~

A USB 2.0 hub must reclock the stream, because the receive clock and its own transmit clock may
each be 500 ppm off (USB 2.0 Hub Repeater presentation, Level and Timing Regeneration in USB 2.0).
The longest packet, 1024 bytes with the worst bit stuffing, is 9,644 bits on the line. At the
combined 1,000 ppm the two clocks move apart by 9.6 bits over it, which is 2.4 nibbles, and two
bits of jitter add another half nibble. The presentation sizes the buffer from the same terms and
requires transmission to start once 12 bits are held (USB 2.0 Hub Repeater presentation, Repeater
Elasticity Buffer (EB) and EB Latency).

Our EB has eight entries. Each holds one nibble (4 line bits), an SOP tag and an EOP tag. The write
half sits behind a clock gate that opens on P_rx_active or its registered copy, so the edge after
P_rx_active falls still writes the entry with the EOP tag. The first valid nibble after P_rx_active
rises gets the SOP tag, and the EOP entry is written only if the packet wrote at least one nibble.
The write pointer is a 3-bit Gray code, and the core domain sees it through a two-flop
synchronizer. Every flop in the receive domain has a reset, apart from three in the ungated branch
that must see P_rx_active while the domain is in reset. They keep whether a packet was arriving on
the last edge before the release reached the reset synchronizer, and the write half then skips the
rest of that packet. Without them the rest would be written as a packet of its own, with an SOP tag
and no SYNC.

The storage is addressed by the Gray pointer but written through a one-hot copy of it (wr_slot).
After the 4.2 ns input delay the receive pins have only about 3 ns left, and with the one-hot copy
they pass two gates to the storage enables.

The read half starts a packet when the synchronized write pointer shows three entries beyond the
read pointer, which is 12 bits. The start decision uses the SOP tag at the read pointer from a core
flop loaded one cycle earlier, so it depends on core flops only. While the read half is idle it
skips entries without an SOP tag. From the start the read half reads one entry
every core cycle until it has read the EOP tag, and it never looks at the pointer again. There is
no read register. The EB entry at the read pointer is held data whose select follows from the
synchronized pointer, so the path from the EB to the selector registers is a qualified crossing,
bounded at 4.0 ns. A receive reset reaches the read half through a sync_2ff and returns its pointer
to 0.

Each port thus has one Gray pointer bus, its write pointer, and the block has four. No read
pointer is synchronized into the receive domain. The read half never compares pointers once it has
started, so nothing in the receive domain would read such a pointer, and its flops would drive
nothing.

The start of a packet runs as follows, counted in core cycles from the receive edge that writes
nibble 0.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Cycle
     - Event
   * - 0
     - Nibble 0 is written into the EB on P_rx_clk.
   * - 2
     - Nibble 2 is written, and the write pointer shows three entries.
   * - 2 to 3
     - The first synchronizer stage samples the pointer.
   * - 3 to 4
     - The second stage has it, and the read half starts.
   * - 4 to 5
     - The selector registers of every enabled port load nibble 0, which is then on the pins.

So nibble k is read 4 to 5 cycles after it was written. Over the longest packet that moves by up to
2.4 cycles in either direction, and jitter moves it by half a cycle, so every read falls 1.1 to 7.9
cycles after its write. The crossing needs 0.5 of a cycle (4.0 ns) for the entry to settle before
it is read, and the entry is overwritten 8 cycles after it was written. That leaves 0.6 of a cycle
on the underflow side and 0.1 on the overflow side. This is all that an eight-entry buffer leaves
with a synchronizer of one cycle of uncertainty, and the timing rule below protects the 0.1. In
RTL simulation, where the pointer has no delay, the unit testbench saw at least 0.70 of a cycle
between a read and the overwrite of its entry.

Between packets the read half reads the EOP tag, goes idle and waits for the threshold again. The
next SOP is written into the entry after the EOP tag, so the buffer resynchronizes within any
interpacket gap of at least 8 nibbles (32 bits, as in USB 2.0 Hub Repeater presentation, EB Resync).

Write pointer delay
~~~~~~~~~~~~~~~~~~~

The Gray pointer bus may take up to 4.0 ns to reach its synchronizer. That is 0.48 of a cycle, by
which the sampling of the pointer, and with it every read of the packet, can come late. Take a
1024-byte worst-stuffed packet with the receive clock at +500 ppm and the core clock at -500 ppm.
Its last reads then fall 7.9 + 0.48 = 8.38 cycles after their writes, 0.38 of a cycle (3.2 ns)
after the entry was overwritten. Any EB word path faster than 3.2 ns then delivers nibble k+8 in
place of nibble k, or loses the EOP tag.

We therefore hold the overflow side to its 0.1 of a cycle (0.83 ns) with this rule, which must hold
at every corner for every port and every selector register that the port's EB reaches::

   d_pointer + (t_selector - t_stage1) - d_word,min <= 0.8 ns

Here d_pointer is the longest delay from P_rx_clk at the pin to the D pin of the pointer's first
synchronizer stage, and d_word,min is the shortest delay from P_rx_clk at the pin through the EB
read mux to the D pin of a flop that captures the EB word. Those flops are the selector registers
and, for the upstream EB, the input flops of u_hs_decoder. t_selector - t_stage1 is the core
clock's arrival at that flop less its arrival at the first stage. The receive tree's insertion
counts in both delays and cancels.

d_pointer is bounded only by the 4.0 ns set_max_delay on every synchronizer input. No placement
constraint holds the first synchronizer stage beside the pointer flops, so the rule is held by our
Gray bus report (make gray-bus), which gives the left-hand side for each port and corner. On the
placed database it is at most -0.289 ns, with ideal clocks, so the core skew term is still zero
there. The report must be run again once the clock tree and extraction exist.

A repeated packet always crosses the block, so the paths that carry it are long (about 1.9 mm) and
their d_word,min is large. The rule is tightest where an EB word is captured near its own EB: at
the decoder's input flops, and at the selector registers on the same edge, whose paths exist in the
netlist although the repeater never loads them from that port.

Latency
~~~~~~~

USB defines a repeater's latency at the end of SYNC and allows at most 36 bit times, of which the
EB contributes at least 12 (USB 2.0 Hub Repeater presentation, Latency and EB Latency). The
specification's limit is 7 core cycles (28 bit times), which leaves 8 bit times to the two PHYs.

The PHY presents nibble 0 between 0.1 and 4.2 ns after the receive edge before cycle 0, so it
reaches the pins 0.5 to 1 cycle before it is written. From receive pins to transmit pins the
latency is therefore 4.5 to 6 cycles, and with the write pointer's own delay at most
6 + 0.48 = 6.48 cycles. The nibble leaves every enabled port on the same cycle. The unit testbench
measured 4.52 to 5.99 cycles.

Latency is measured as USB measures it, on the nibble that ends SYNC, in every packet at every
port. Within a packet the later nibbles spend up to 2.4 more cycles in the EB. That drift is the
clocks' difference and not latency, and the testbench reports it as a figure of its own.

Connectivity
~~~~~~~~~~~~

In each direction one packet at a time passes through the hub, and the first SOP wins. A packet
from upstream goes to every downstream port that is enabled, in high-speed mode, not suspended, not
in reset and not babble-disabled, and the set of ports is taken when the read half reports a
pending packet. The set is kept until the packet ends, so a port that becomes ineligible in
mid-packet still gets the whole packet. A port reset then drives SE0 on the line over the rest of
it, because the drive state takes the line from the packet. A packet from a downstream port goes upstream only, and a packet that starts on
another downstream port while one is being repeated is not repeated (USB 2.0 Hub Repeater
presentation, Collision Detection).
When downstream packets are pending on more than one port at once, the lowest-numbered port wins.

The two directions are not locked against each other in the RTL. A packet from a downstream port
that starts while a packet from upstream is being repeated is still repeated upstream, and a packet
from upstream that starts while a downstream packet is being repeated is still sent downstream.
That can happen only when a device or the host sends out of turn, and it is listed under Known
limitations.

The hub's own responses from u_hs_encoder share the upstream transmit port. While the encoder
requests it, no new downstream packet is taken upstream. The encoder is granted the port only
while the stream gate is open, no downstream packet owns the port and no regenerated EOP is going
out. Once the encoder has started, the grant holds for as long as its valid is high.

The repeater passes every nibble from the SOP to the EOP tag unchanged, the received EOP included,
and adds nothing. Only a packet that is cut short gets a regenerated EOP, which is two nibbles of
the inverse of the last line bit sent, followed by P_tx_valid low.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Direction
     - A packet is cut short by
   * - Upstream to downstream
     - A receive reset of the upstream port.
   * - Downstream to upstream
     - A receive reset of its port, EOF1, or its port becoming ineligible (the babble disable at
       EOF2).

The core side sees a receive reset through a two-flop synchronizer. Between the reset's assertion
and the regenerated EOP at most three nibbles of unspecified content go out, and every nibble sent
before the assertion is repeated exactly.

After EOF1 no downstream packet is taken upstream until the next packet from upstream. At EOF2 a
port that is enabled in high-speed mode, not suspended, and still active or streaming is
babble-disabled.

The enable of the stream gate is a register. It is set by a pending or streaming read half, a
packet in progress in either direction, a copy of each selector's valid bit, the encoder's request
and the encoder's valid. A read half shows its pending flag at least one cycle before it can
start, which covers the gate's latency.

Port signalling
~~~~~~~~~~~~~~~

The repeater filters each port's synchronized line state and takes a new state only once it has
been stable for 16 cycles. A port that the block drives reads as J until its line has been stable
for 16 cycles after the drive ends, so our own signalling is never taken for the far end's. The
block drives a port while P_tx_linestate is not 2'b00 (port reset, resume signalling and a TT's
keep-alive), while P_tx_valid is high, and while the port's TT sends a packet on the byte port. A
TT's packet counts from the cycle the TT starts it, up to one bit time and 9 cycles before the
PHY gets its first byte, to the end of its EOP, or one bit time later when the TT expects no
answer. A transceiver's receivers see the bus while it sends, so P_rx_linestate may show all of
these.

Connect and disconnect on a downstream port are taken after 300 cycles (2.5 us) of a changed line
between SE0 and not SE0. The count holds while the block drives the port and until the filter has
taken the line again, and then goes on from where it stopped. Only the far end's line is counted,
and a device that comes or goes while a TT is busy on its port is still reported, after 300 cycles
of its own line. A settled line that equals the reported state clears the count. For example, a
high-speed port that is disabled while a packet is still being sent to it loses connect 300 cycles
after the filter has taken the SE0 that follows the packet, at least 316 cycles after P_tx_valid
falls.

A high-speed device idles at SE0, and after its bus goes idle it keeps SE0 for up to 3 ms before it
returns to full-speed J. The connect of a port is therefore held while the port is enabled in
high-speed mode, whether the port or the hub is suspended or not, and while it is in reset. While
a port is in reset, 300 cycles of K from the device set PORTn_STATUS.chirp_seen.

Resume from upstream runs as follows.

.. list-table::
   :header-rows: 1
   :widths: 12 52 36

   * - State
     - Drive
     - Leaves when
   * - Idle
     - None
     - The hub is suspended and the upstream line shows K. The ports to resume are taken then:
       enabled, not suspended, not in reset and not babble-disabled.
   * - K
     - K on the ports to resume
     - The upstream K ends. High-speed ports are released, full-speed and low-speed ports go on.
   * - SE0
     - SE0 on the full-speed and low-speed ports
     - After 160 cycles, two low-speed bit times.
   * - J
     - J on the same ports
     - After 80 cycles, one low-speed bit time.

K on an enabled downstream port that is not in reset and is suspended, or on any enabled port
while the hub is suspended, sets that port's bit of HUB_EVENT.resume_seen. While the hub is
suspended it is also repeated upstream as K. K on the upstream port while the hub is suspended sets
bit 1 (port 0). chirp_seen, resume_seen and babble_disabled are sticky
and are cleared by writing 1.

Microframe timer
----------------

A microframe lasts 125 us, which is 60,000 bit times or 15,000 nibbles at the nominal rate, and
u_frame_timer counts it in core cycles (one nibble each). With the host's clock and ours each up to
500 ppm off, the same microframe lasts 15,000 x (1 +/- 0.001), so 14,985 to 15,015 of our cycles.
A fixed count of 15,000 fails at the short end. At 14,985 cycles, an EOF2 placed at 15,000 - 16
falls only 1 nibble (4 bit times) before the end, and an EOF1 placed at 15,000 - 140 falls 125
nibbles (500 bit times) before it.

The timer therefore measures every SOF-to-SOF interval and predicts the end of the current
microframe from the last one. It accepts intervals of 14,985 to 15,015 cycles and keeps the last
accepted length when an interval falls outside that range or an SOF is lost. EOF1 is placed 560 bit
times (140 nibbles) and EOF2 64 bit times (16 nibbles) before the predicted end. These are the
points that USB gives a hub, and their budgets are in USB 2.0 Hub Repeater presentation, EOF2 at 64
(EOF2 at least 54 bit times before the end) and EOF1 at 560 (EOF1 at least 544 bit times before
it). Measuring removes the clocks' offset from our error, and counting in nibbles quantizes the
points to 4 bit times, well within the 16 bit times of quantization in the EOF2 budget.

The end of a microframe is where the next SOF's SYNC ends at the upstream receive pins, and EOF1
and EOF2 are referred to that point. The decoder's good-SOF pulse comes SOF_DECODE_CYCLES = 18
cycles after it (six nibbles of PID, frame number and CRC5, two of EOP, then the EB and the
decoder's four stages). The timer counts from that pulse and places EOF1 and EOF2 18 cycles
earlier, so that they are measured from the SOF as it arrived (USB 2.0 Hub Repeater presentation,
EOF Advancement). In test=microframe, at both the shortest and the longest microframe, a packet cut
at EOF1 got its regenerated EOP 140.3 cycles and a babbling port was disabled 15.3 cycles before
the next SOF's SYNC ended.

At EOF1 the repeater tears down upstream connectivity. At EOF2 a downstream port that is still
sending upstream is babble-disabled, which sets PORTn_STATUS.babble_disabled and clears
PORTn_CTRL.enable. An SOF whose good-SOF pulse has not come 40 cycles after its predicted pulse (58 cycles after the
predicted end of the microframe) counts as missing, and HUB_EVENT.sof_lost is set then.
The timer then runs on from the predicted SOF with the last length.
Two missing SOFs in a row (250 us) drop the lock (HUB_STATUS.locked), which stops the EOF pulses
and the full-speed SOFs until an interval is accepted again. The timer also keeps the frame number
and the microframe count, and it signals the start of every 1 ms frame (the microframe count
wrapping to 0) to the TTs, which send the full-speed SOF on their ports at that point.

Packets for the hub
-------------------

u_hs_decoder reads the upstream port's EB alongside the repeater and decodes every packet from the
host. Everything is repeated as usual. Packets that concern the hub are also handed on:

* A SPLIT token goes to TT n, together with the token and data packet that follow it, only when its
  hub address is the hub's own (HUB_CTRL.hub_address) and its port is 1 to 3. A SPLIT for another
  hub, such as a high-speed hub behind one of our ports, is only repeated.
* A token to the hub's own device address goes to u_hub_link with the data packet that follows it.
* Nothing else is handed on.

Responses go upstream through u_hs_encoder, one packet at a time, with fixed priority u_hub_link,
then TT1, TT2 and TT3. Only one transaction is on the high-speed bus at a time, so two responders
meet only in a fault case, and the priority then decides.

Decoder and encoder
~~~~~~~~~~~~~~~~~~~

The decoder has four stages: an input register, NRZI decoding with the SYNC search and bit
destuffing, byte assembly, and the parser. It accepts a SYNC of any length from 2 bits, and SYNC
ends at the first two equal line bits. A 1 after six ones is the EOP's bit-stuff error, and the
packet is accepted only if exactly 7 bits follow its last whole byte. The decoder's pulses come 4
gated-clock edges after the nibble that holds that bit. A token or SOF must be 3 bytes, a SPLIT 4,
a handshake 1 and a data packet 3 to 1,027 bytes with its PID and CRC16.

The decoder marks each packet with its target:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Packet
     - Target
   * - SPLIT to hub_address with port 1 to 3
     - TT n, for the SPLIT and the token after it, if that token starts within the SPLIT window
   * - Token to hub_address, with no SPLIT before it in the window
     - The hub link
   * - Data or handshake
     - The previous token's target
   * - SOF, or any other packet
     - None, and the target is cleared

The host sends a SPLIT's token at most 192 bit times (48 cycles) after the SPLIT. A periodic
start-split gets no handshake, so when its token is lost the host goes straight on, and its next
transaction starts at least 240 bit times (60 cycles) after the SPLIT: two of its 88 bit time
packet gaps around the 64 bit times of the lost token. The decoder's SPLIT window lies between the
two. It starts with the SPLIT's end and closes 55 cycles later unless a packet has started by then.
For verification the window is counted in P_rx_clk edges of the upstream port, from the first edge
that samples P_rx_active low after the SPLIT to the first that samples it high for the token. A
token that rises at most 53 edges after the SPLIT's fall is taken as the SPLIT's token, which
leaves 5 edges for a SYNC that lost 20 bits on its way from the host, and one that rises 60 or more
edges after it is routed as if no SPLIT had come. Between the two the outcome is free. A TT that
got a SPLIT and no token drops the SPLIT 160 cycles later. A bound token reaches the TT at most 72
cycles after the TT took its SPLIT.

The encoder keeps the line at J while idle. A packet is a SYNC of 32 bits (31 zeros and a one
before NRZI, KJKJ...KK on the line), the PID, the payload with its CRC16 for data PIDs, and the EOP,
which is 01111111 NRZI-encoded without stuffing. Two packets are at least 2 idle nibbles apart. The
first nibble goes out 2 cycles after the start, and a two-byte FIFO lets a requester deliver its
bytes 1 to 3 cycles late.

Hub controller link
~~~~~~~~~~~~~~~~~~~

The hub link stores and forwards. OUT data from the host goes to buffer 0 and frames from the
controller go to buffer 1. Both buffers are in the bulk SRAM, 64 bytes each, with the frame's header
byte held beside the buffer. SETUP data is held in three SETUP slots of flops (below), never in
buffer 0.

An OUT with its data packet to the hub's address is stored in buffer 0 and forwarded on hc_out only
after its CRC16 has passed. The hub answers ACK once the packet is stored, NAK while buffer 0 still
holds a packet that the controller has not taken, and nothing on a bad CRC, so the host retries. A
stalled controller therefore never sees a damaged packet. A data packet longer than 64 bytes is
treated like one with a bad CRC. A PING gets NAK while buffer 0 is full and ACK once it is free.

The link keeps one data toggle for OUT data. An accepted SETUP sets the expected toggle to DATA1,
and the toggle changes with each packet that the link stores. A packet that repeats the last
accepted toggle was resent by the host after a lost ACK, so it is answered ACK and not forwarded,
and the controller sees it once.

A frame from the controller on hc_in is stored whole in buffer 1. An IN to the hub's address and
the frame's endpoint gets the stored packet, and any other IN to the hub gets NAK, as does any IN
before the frame is stored whole. A stored STALL or NAK is sent once and freed. Data is kept until
the host's ACK, so after a lost ACK the next IN gets the same packet again. hc_in_ready is high
while buffer 1 is free.

SETUPs follow USB 2.0 (USB 2.0 specification, sections 8.4.6.4 and 8.5.3): a function accepts the
data of every SETUP to a control endpoint and answers it with neither NAK nor STALL, a non-control
endpoint ignores a SETUP, and a new SETUP aborts the control transfer in progress. The link applies
that with the rules below.

SETUP acceptance
  A SETUP token to HUB_CTRL.hub_address and endpoint 0, followed by a DATA0 packet of exactly
  8 bytes with a good CRC16, is answered ACK, whatever buffer 0, the SETUP slots, buffer 1 and both
  link directions are doing. A SETUP to any other endpoint, or whose data packet has a bad CRC16,
  another length or the PID DATA1, gets no handshake and is not forwarded, so a damaged SETUP never
  reaches the controller. A SETUP is never answered with NAK. LINK_STATUS.out_full and the answer
  to PING follow buffer 0 alone, so a held SETUP sets neither.

SETUP slots
  SETUPs are held in three slots of 8 bytes, in flops inside u_hub_link beside buffer 0. At any time
  at most one slot is shown (its frame is on hc_out, or has begun there and is not yet taken whole)
  and at most one is pending (accepted and not yet shown). A SETUP's data packet is received into
  the third slot, the landing slot, which is neither the shown nor the pending one, so a data packet
  that turns out bad (bad CRC16, wrong length, DATA1, lost end) is dropped with its slot and never
  touches a SETUP that was acknowledged and is still wanted. Only when the packet ends with a good
  CRC16 is the landing slot accepted: it becomes the pending slot and the hub answers ACK. Two slots
  would not do: with one SETUP shown to a stalled controller and one pending, a third SETUP would have
  to land on the pending one before its CRC16 is known. The model of the SETUP slots checks both
  counts (Protocol models). A core reset empties every slot.

Supersession
  When a SETUP is accepted while another is pending, the pending one is dropped, together with the
  OUT frame in buffer 0 if the hub acknowledged it after the dropped SETUP (that frame belongs to the
  aborted transfer). A shown SETUP is never dropped: a frame once begun on hc_out goes out whole.
  If the pending SETUP is shown in the same cycle as a newer one is accepted, it counts as shown and
  is delivered, and the newer one becomes pending.

Order on hc_out
  A control transfer reaches the controller as its SETUP followed by the OUT frames that the hub
  acknowledged for it, whole, once and in the host's order, or not at all. When hc_out is free, an
  OUT frame that the hub acknowledged before the pending SETUP goes first, then the pending SETUP,
  then an OUT frame acknowledged after it. Once a SETUP has been shown, the OUT frames acknowledged
  for its transfer go out ahead of the next SETUP. A SETUP frame on hc_out is the header byte
  {SETUP, endpoint 0} (8'hD0) and its 8 data bytes, with hc_out_last on the eighth.
  hc_out_valid is never withdrawn.

IN side of an aborted transfer
  A SETUP is outstanding from its acceptance until the controller takes its last byte on hc_out, or
  until a later SETUP supersedes it. An endpoint 0 frame on hc_in whose first byte the controller
  gave before it took the last byte of the latest accepted SETUP belongs to an aborted transfer: it
  is discarded from buffer 1 without being sent, and buffer 1 is free again. That covers a frame
  stored or being stored when a SETUP is accepted, and one begun while a SETUP is outstanding. A
  frame whose first byte is taken in the same cycle as the SETUP's last byte is kept. While a SETUP
  is outstanding, an IN to endpoint 0 gets NAK. Frames for other endpoints are not touched.

Controller duties
  The hub cannot tell which SETUP an endpoint 0 frame answers, so the controller must answer only the
  latest SETUP that it has taken: once it has taken a SETUP's last byte, it must not begin a frame
  for an older one, not even in the same cycle. A controller that queued hc_out and answered late
  would otherwise have its stale answer sent to the new transfer, which the model of the SETUP slots
  shows (Protocol models, Hub link SETUP handling). A SETUP whose ACK the host lost is sent again and
  accepted again, so the controller can see the same SETUP twice and must treat the second as a new
  transfer, as USB 2.0 has a device do.

Release 1.0 stored a SETUP in buffer 0 like an OUT, so it answered a SETUP with NAK while buffer 0
held a packet that the controller had not taken, which USB does not allow. That happened only when
the controller held hc_out_ready low from one transaction to the next, so a controller of release
1.0 must take each frame promptly (see `Integration <integration.rst>`_). Release 1.0 also had no
discard on the IN side. Releases 1.1, 2.0, 2.1 and 2.2 follow the rules in this section. Release 1.1
brought them in as an ECO on release 1.0's layout, and from release 2.0 on they are part of the RTL.

In release 1.0's unit testbench the hub's answer began at most 17.5 cycles after the last nibble of
the host's packet. Release 1.0's link was about 1,650 cells against the 400 planned, largely because
it holds seven 32-bit word registers. In release 1.1 the SETUP slots and their control added 212
flops.

Registers
~~~~~~~~~

u_apb_regs crosses each access to the core domain with a four-phase request and acknowledge
handshake. It starts an access on psel alone, in the setup phase, and a normal access has seven
wait states. The behaviour around resets is given under Resets.

Transaction translators
~~~~~~~~~~~~~~~~~~~~~~~

Each TT serves the full-speed and low-speed devices on its own downstream port. Periodic start-splits
(interrupt and isochronous) are kept as descriptors in flops, TT_DESCRIPTORS of them. OUT data of
periodic splits goes into the TT's start-split SRAM (u_ss_buffer), and the data of periodic IN
transactions comes back through its complete-split SRAM (u_cs_buffer). Non-periodic (bulk and
control) splits take a buffer from u_bulk_buffer. A non-periodic start-split gets ACK once a buffer
has been allocated and NAK when none is free, and its complete-split is answered NYET until the
full-speed transaction has ended, then with its result.

A periodic start-split that arrives in microframe X is budgeted for X+1, and the host sends its
complete-splits in X+2, X+3 and X+4, so X+4 is its last complete-split microframe. A descriptor's
age counts the microframe starts since its start-split. The engine starts a descriptor at age 1 to
3 (X+1 to X+3) and drops one that is still queued at age 4. The descriptor expires at age 5, when
X+5 begins, so a transaction that ends in X+3 or X+4 returns its result to the complete-split in
X+4. An expired descriptor no longer matches a complete-split, which then gets ERR, and a DONE one is
freed.

The TT's state machines and the decisions behind them follow the model checks in `Protocol models
<models.rst>`_, which also lists what each model leaves out. Each counterexample that the models find
becomes a test in one of the testbench's runs.

The TT starts a packet on its fs_codec with a start pulse while the codec is idle. It names the kind
(handshake, token or data), the PID, and the token's endpoint and address or the frame number, and
says whether a response is expected, and it holds these until the packet ends. Payload bytes are
handed over as levels and taken one by one. Received bytes include the CRC, and the end of a
received packet carries its PID and whether it was good. Results are coded ACK 0, NAK 1, STALL 2,
ERR 3, DATA0 4 and DATA1 5.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - fs_codec event
     - Time
   * - Transmit done
     - 2 bit times after our EOP
   * - Response time-out
     - 17 bit times after the computed end of our EOP
   * - Our next SYNC or keep-alive SE0 after a received EOP
     - At least 4 bit times after the SE0-to-J of the EOP
   * - Low-speed keep-alive
     - SE0 for 2 low-speed bit times, then J for 1

At a frame start the engine sends the full-speed SOF, or the keep-alive on a low-speed port, before
any other transaction. The frame start counts from the cycle in which the timer signals it, so work
that was queued during microframe 7 starts only after the SOF or keep-alive has ended. A keep-alive
that follows a received packet waits out the same gap as a packet's SYNC, and it drives SE0 only in
its own two bit times.

The TT cancels a packet in its codec only for a babbling device. TTn_CTRL.clear_tt waits until a
running full-speed transaction has ended and both sides of the TT are idle. A transaction counts as
running once the engine has begun it, though its token may still be waiting out the inter-packet
gap. It then wipes every
descriptor and frees the TT's bulk buffers, one a cycle.

Bulk buffer
~~~~~~~~~~~

The 256x32 SRAM holds 16 buffers of 64 bytes. Buffers 0 and 1 belong to the hub link. Buffers 2n
and 2n+1 are reserved for TT n, and buffers 8 to 15 are shared. A TT takes its own free reserved
buffer first and only then one from the shared list. Without the reservation, one TT with a long
queue of bulk splits could take all 16 buffers and block control transfers on the other two ports.
Now a TT can hold at most 10, and each other TT keeps two, so a control transfer on every other
port can still start. A TT asks for a buffer a few cycles after the token of its start-split and
has the answer in the next cycle, and a TT whose request fails answers the start-split with NAK.
The decoder passes on one token at a time, so two requests never meet. u_bulk_buffer still
serves requests of one cycle in rotating order among TT1 to TT3, but that turn cannot be seen at
the ports, and `Ports and registers <interface.rst>`_ leaves the order free.

Full-speed byte port
~~~~~~~~~~~~~~~~~~~~

Each TT sends its FS/LS packets to the PHY as line bytes, already NRZI-encoded and bit-stuffed,
SYNC included, one byte every 8 bit times. A stuffed packet need not be a whole number of bytes,
so the last byte carries dnN_tx_fs_last and the number of valid bits in dnN_tx_fs_bits, and the
PHY starts the EOP right after the last valid bit. For example, a DATA0 packet with the single data
byte 0xFF is 40 bits of SYNC, PID, data and CRC16 (0x00, 0xFF on the wire), and stuffing adds two
bits, one in the run of ones from the PID's end into the data byte and one in the CRC's high byte.
The packet is 42 bits, so it goes out as five full bytes and a last byte with dnN_tx_fs_bits = 2.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 28 36 18 18

   * - Instance
     - Macro
     - Size (um)
     - Use
   * - u_tt1 to u_tt3 / u_ss_buffer
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - Start-split data (periodic OUT)
   * - u_tt1 to u_tt3 / u_cs_buffer
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - Complete-split data (periodic IN)
   * - u_bulk_buffer / u_sram
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 416.64 x 118.78
     - Bulk and control buffers, hub link buffers

Each macro is single-port, so its writer and its reader share one access a cycle. In the TT SRAMs
the high-speed side goes first. At 4 bits a cycle a high-speed word comes at most once in 8 cycles,
and at 12 Mb/s (10 cycles a bit) a full-speed word comes once in 320, so the full-speed side waits
at most one cycle and neither side can fall behind. The bulk SRAM serves its four clients (the hub
link and TT1 to TT3) round-robin, so a client waits at most three cycles, well inside the 8 cycles
between high-speed words. A_DLY is tied to 1, the bit mask to all ones and the BIST inputs off.
Macros are placed R0 or MX only.

At the slow corner the clock-to-output time is 6.45 ns for the 512x32 and 5.19 ns for the 256x32.
A read of the 512x32 leaves 8.333 - 6.45 x 1.05 - 0.25 - 0.35 = 0.96 ns, about 0.9 ns, for wire and
skew, after 5% OCV, the setup uncertainty and the capture flop's setup. Read data therefore goes
into a flop within 50 um of the macro's pins with no logic in between. The 256x32 leaves about
2.3 ns. The SRAM clock pin may arrive early within the core tree's 0.6 ns skew window, which
helps both the read and the input hold. The SRAMs are sinks of their groups' trees, without the
sub-trees of their own that the plan had (see Clock trees).

Timing budgets
--------------

Slow corner (1.08 V, 125 C), 5% OCV, 0.25 ns setup uncertainty on the 120 MHz clocks.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Path
     - Budget
   * - Selector register to P_tx_* pin
     - 8.333 - 3.3 - 0.25 = 4.78 ns for the clock's insertion delay (about 2.0 ns), clock-to-output
       (0.55 ns) and at most 100 um of wire. The PHY takes the core clock directly, so the block's
       insertion delay counts against this path.
   * - SRAM read
     - About 0.9 ns for wire and skew, as derived under Memories.
   * - Gray pointer bus
     - set_max_delay 4.0 ns, every bit launched from one leaf, bit-to-bit spread at the first
       synchronizer stage at most 0.8 ns, and the EB rule under Write pointer delay.
   * - P_rx_* to the EB
     - 4.2 ns input delay against P_rx_clk at the pin.
   * - EB word to a selector register on the far edge
     - Qualified crossing, set_max_delay 4.0 ns for about 1.9 mm of buffered wire and the read and
       selector muxes.
   * - hc_* and apb_*
     - 3.3 ns and 9 ns each way against the mean clock arrival.

Every set_max_delay on a crossing carries its reason in the constraints.

Hold budgets
~~~~~~~~~~~~

The P_rx_* inputs have a minimum input delay of 0.1 ns against P_rx_clk at the pin, while the EB
flops see the clock after the receive tree's insertion, about 0.9 ns at the slow corner. Each of the
32 synchronous receive inputs (P_rx_data, P_rx_valid, P_rx_active and P_rx_linestate of four ports)
therefore gets two delay cells, placed at the port.

The SRAM inputs need 0.85 ns of hold at the slow corner and 0.34 ns at the fast one. The launch
and capture flops cannot share one leaf, so the skew between their leaves adds to that. We budget 2
to 3 delay cells on each of the 531 timed inputs of the seven macros (enables, address, data and bit
mask), which is 1,100 to 1,600 cells, and they count in the instance total. The 224 bit-mask inputs
are tied to 1 and have no timing path, so only 307 inputs need the cells, and the count after hold
repair comes out below the budget (539 hold cells on 295 inputs in run release-2.2-dev, 1.8 a pin).
At global placement, before any hold repair, the worst hold slack is -0.469 ns, and every failing
endpoint is an SRAM data or address input.

The flow repairs hold to 0.05 ns at the tree and at global route, and to 0.03 ns on the routed and
extracted layout, at the slow and fast corners. Its estimates and its extraction take sign-off's
parasitic corners (the kit's capacitance times 1.12 at the slow corner and 0.88 at the fast one), so
the margin that it repairs to is the margin that sign-off measures.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - Clock (SDC name = port)
     - Period
     - Domain
   * - core_clk
     - 8.333 ns
     - Everything not listed below. It is also the PHYs' transmit reference.
   * - up_rx_clk, dn1_rx_clk, dn2_rx_clk, dn3_rx_clk
     - 8.329 ns
     - The write half of that port's EB and its ungated branch. The period is 120 MHz + 500 ppm.
   * - apb_pclk
     - 20 ns
     - The APB slave and its half of the register handshake.
   * - core_clk in mode shift
     - 40 ns
     - Every flop, through the test clock muxes.

All clocks are asynchronous to each other. The only crossings are the Gray write pointer of each EB,
the EB words that the read half takes, the APB request and acknowledge toggles with their held
address and data, the reset synchronizers, and two-flop synchronizers on quasi-static levels (line
state, P_rx_active, reset states). The registers live in the core domain, so an APB reset alone
loses no configuration.

Resets
~~~~~~

The resets are core_rst_n, apb_presetn and one P_rx_rst_n from each PHY. Each is asserted
asynchronously and released through a reset_sync in its own domain. core_rst_n is also synchronized
into every receive domain and into the APB domain. No port accepts a transfer while the logic
behind it is in reset. Every root clock gate, the EB gates included, is open while its domain is in
reset, so the gated flops take their reset values on clock edges too.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset alone
     - What it does
     - Ports while it lasts, and the first access after it
   * - core_rst_n
     - Resets every register to its reset value, stops every EB write half (the receive domain's
       reset is P_rx_rst_n and core_rst_n), empties the TTs and both hub link buffers, and
       restarts the microframe timer unlocked.
     - Transmit outputs are idle (P_tx_valid low, drive released, no FS strobe), hc_out_valid and
       hc_in_ready are low, and every APB access completes in its first access cycle with
       PSLVERR = 1 and PRDATA = 0 and has no effect. An access whose setup phase falls within two
       apb_pclk edges after core_rst_n falls can first have up to two wait states. The core leaves reset on the second core_clk
       edge after core_rst_n rises. The APB side learns this through synchronizers up to four
       apb_pclk edges later, and an access that starts within four apb_pclk edges after core_rst_n
       rises still fails at once. Later accesses are performed.
   * - P_rx_rst_n
     - Empties that port's EB and resets its pointers. A packet that was being repeated from that
       port is ended at every port with a regenerated EOP. The other ports carry on.
     - Nothing received on that port is repeated or decoded. The rest of a packet that is still
       arriving when the reset is released (P_rx_active high on the last P_rx_clk edge that sees
       P_rx_rst_n low) is not repeated. After the release the next packet whose SOP follows it is
       repeated whole, because the ungated branch sees the edges of an idle line. A packet whose
       first nibble comes in the first two P_rx_clk edges after the release may lose up to two
       leading SYNC nibbles to the reset synchronizer.
   * - apb_presetn
     - Drops the APB access in progress. The core side finishes its half of the handshake and
       discards the result. Configuration is kept. An access whose setup phase the assertion cuts
       is performed whole or not at all, because its address and data are held without the reset
       term and only the request bit, which enters a synchronizer, depends on it.
     - PREADY and PSLVERR are low. An access whose setup phase falls within the two apb_pclk edges
       of the release is held with PREADY low and then performed, because the reset synchronizers
       and the APB gate's enable sit on the ungated root of the APB tree.

Modes and scan
~~~~~~~~~~~~~~

The modes are func (test_mode = 0, scan_en = 0) and shift (both 1). In shift a clock_mux at the
root of each receive tree and of the APB tree selects core_clk, every clock_gate is forced on
through its test enable, and every reset_sync output is held inactive by test_mode. Every flop then
runs from the core_clk pin at 25 MHz.

The scan chains are stitched by clock tree and location after global placement, on scan_in[7:0] and
scan_out[7:0]. The core_clk trees are taken one after another, each in a serpentine over 20 um
strips and each entered from the end nearest the last, and that one sequence is cut into eight
chains of equal length. Every chain therefore begins and ends on core_clk flops, so scan_in and
scan_out are timed against core_clk in both modes. The receive and APB trees hold only 326 flops
(4 x 69 and 50, counted as in section Power), and they all go into the middle of one host chain. The
flow tries each chain as the host and keeps the one with the fewest lockup latches. A lockup latch
is placed wherever a chain crosses from one tree to another. A synchronizer's two stages stay
together, so no chain ends on a first stage, because that flop must drive only its second stage and
keep the whole cycle to settle. A pair that falls on a cut moves the cut by one flop.

In release 2.2 chains 0 and 1 hold 840 flops each and chains 2 to 7 hold 839 (6,714), with 17
lockup latches (11, 0, 1, 0, 1, 3, 1 and 0 in chains 0 to 7). Chain 0 hosts the receive and APB
trees, so it has 11 of the latches (run release-2.2-dev). A load is 840 shift cycles. Release 2.1
had chains of 838 and 839 flops (6,711) and release 2.0 chains of 833 and 834 flops (6,666), both
with 17 latches. Release 1.0 had chains of 806 to 809 cells with 25 latches, and release 1.1's ECO
had put its 212 new flops on chain 0, which grew to 1,019. The floorplan check holds the chain
lengths within 1% of each other and both ends of every chain on core_clk.

In the functional mode the constraints bound every path from a lockup latch like a crossing, with
no hold check, and some of those paths end on a flop of the latch's own clock. They carry nothing
in that mode: each latch drives only SCD pins (or a scan_out port), and scan_en = 0 selects D in
every scan flop. The floorplan check holds the first part on the placed database (item
lockup_loads). In shift mode the same paths are timed in full.

Power
-----

The specification's limit on idle standard-cell power is 15% of full load. Idle means the link is up
at high speed and carries only SOFs, with the TTs empty. We meet it by gating each group below at
the root of its own tree.

.. list-table::
   :header-rows: 1
   :widths: 20 34 46

   * - Gate
     - Clocks
     - Enable
   * - u_rx_*/u_eb_gate
     - EB write half of that rx_port
     - P_rx_active or its registered copy
   * - u_cg_stream
     - EB read halves and tx_port selector registers
     - The repeater's registered stream enable
   * - u_cg_codec
     - u_hs_decoder, u_hs_encoder
     - Upstream packet pending or streaming, decoder or encoder busy, a response request
   * - u_cg_tt1 to u_cg_tt3
     - TT n with u_fs_codec n
     - TT or codec busy, a packet for TT n, full-speed SOF due, clear_tt
   * - u_cg_link
     - u_bulk_buffer, u_hub_link
     - Link or bulk buffer busy, a packet for the hub, hc_in_valid, a TT's SRAM access, allocation
       or free request
   * - u_cg_regs
     - Core side of u_apb_regs
     - The synchronized APB request, handshake pending, a W1C clear, a babble disable
   * - u_apb_regs/u_apb_gate
     - The APB tree
     - psel, a pending handshake, or a reset synchronizer not yet released

Every gate is also open while its domain is in reset. The enables of the core gates are
combinational from their units' outputs, apart from the stream enable, which is a register in
u_repeater.

A gate may close only once every registered request and table write of its group has been taken.
A request that a unit registers is high in the cycle after its decision, and the edge that ends that
cycle takes it, so the unit counts as busy in that cycle as well. In a TT this covers the one-cycle
requests of the high-speed side (descriptor allocation, expiry, release and receive end, bulk
table load and retire, buffer allocation and free), and the TT's live-descriptor flag rises with
the allocation itself. A request held behind a closed gate would be taken only at the next edge
that something else opens, and a free request would go on releasing its buffer until then.

In idle a gate opens only for the SOFs and frame starts that the estimate below counts. The
testbench does not check this. It sees the block at its ports only, because sign-off's design check
refuses a bench reference into the design, and sign-off's mutant and gate-level runs simulate a
flattened netlist in which the clock_gate wrappers no longer exist. A gate held open in idle changes
no port and shows only in the idle figure of make power-report. Three mutants of that kind survive
the bench (run verification-5).

The flop counts below come from the synthesis of each unit on its own, except the core reset
synchronizer, which is counted in the block's synthesis. Each unit was read by Yosys 0.69 with
read_slang and synthesized alone with synth -top and the parameters that the top gives it, with the
kit cells and SRAM macros as Liberty blackboxes, and every flop (a kit sg13g2_dfrbpq_1 too) is
counted by the clock that reaches its clock pin. Of the gated flops of an rx_port, 61 sit behind its
EB gate and 4 on the stream gate. Of those of u_apb_regs, 42 sit behind the APB gate and 78 on the
registers gate. The unit counts were taken on release 2.1's RTL, whose synthesis (run
release-2.1-dev) had 6,711 flops, 19 fewer than their sum. The synthesis of run release-2.2-dev has
6,714, and the three more flops are on the ungated core_clk tree (275 flops in its stitching report
against 272).

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Unit
     - Gated flops
     - Ungated flops
     - Ungated part
   * - u_rx_up, u_rx_dn1 to u_rx_dn3 (4 x 88)
     - 4 x 65
     - 4 x 23
     - Line state capture, active copy, reset synchronizer and the three flops that record
       P_rx_active for the reset release (8 on P_rx_clk), synchronizers and the SOP flag in the
       core domain (15)
   * - u_tx_dn1 to u_tx_dn3 (3 x 20)
     - 3 x 5
     - 3 x 15
     - FS byte registers and drive state
   * - u_tx_up
     - 5
     - 2
     - Drive state
   * - u_repeater
     - 0
     - 116
     - All of it
   * - u_frame_timer
     - 0
     - 48
     - All of it
   * - u_hs_decoder, u_hs_encoder
     - 214 + 101
     - 0
     -
   * - u_fs_codec1 to u_fs_codec3
     - 3 x 89
     - 0
     -
   * - u_tt1 to u_tt3 (24 descriptors)
     - 3 x 1,579
     - 0
     -
   * - u_bulk_buffer, u_hub_link
     - 125 + 571
     - 0
     -
   * - u_apb_regs
     - 120
     - 10
     - Synchronizers on the APB root (8), request synchronizer in the core domain (2)
   * - u_core_reset_sync
     - 0
     - 2
     - All of it
   * - Total
     - 6,415
     - 315
     - 6,730 flops

In idle the gated groups get no clock edges apart from an SOF, which opens the upstream EB gate and
the stream and codec gates for about 30 of every 15,000 cycles, and the frame start, which opens
the TT gates once a millisecond. With about the same clock energy per flop, the ungated flops are
315 / 6,730 = 4.7% of the clock load of a full-load cycle. The trunk and root buffers up to each
gate, which toggle in idle as well, and leakage add about 2 points, which brings the estimate to
about 7% of full load against the limit of 15%. Full load here means every flop clocked in every
cycle. The traffic phase of the workload run may keep the TT gates closed for much of the time, so
its measured power can be lower than that, and the measured ratio higher.

The measured figure comes from make power-report, which reads the routed netlist with its SPEF at
the typical corner and the activity of test=workload simulated on that netlist, over the run's load
and idle windows, with the power at the slow and fast corners beside it. The load window carries
the repeated stream on every port, splits on all three TTs, the bulk buffer and three rounds of hub
link traffic, not every flop in every cycle, so it is a lower full load than the one above. The
integration notes list what it carries unit by unit. The README's target
table gives the result and the run that made it.

Floorplan
---------

The outline was fixed at RTL freeze from a utilization of 52% (standard cells with their scan growth
and the macros, over the core) at an aspect ratio of 1.5, and the floorplan script now takes it from
flow/settings.tcl. It prints the same derivation on each new netlist beside the fixed figures, so a
later change of area shows, but the outline no longer follows it. At freeze the synthesized netlist
had 32,949 cells (after ABC's 12,710 buffers were removed), of them 6,454 flip-flops.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Step
     - Value
   * - Standard cells, synthesized
     - 628,610 um2
   * - Scan growth (each flop against its scan twin)
     - 93,681 um2
   * - Macros (six 512x32 at 416.64 x 191.34 um, one 256x32 at 416.64 x 118.78 um)
     - 527,808 um2
   * - Core area at 52%
     - 1,250,099 / 0.52 = 2,404,037 um2
   * - Width, sqrt(2,404,037 x 1.5) = 1,898.96 um, up to whole 0.48 um sites
     - 1,899.36 um
   * - Height, 1,899.36 / 1.5 = 1,266.24 um, up to whole 3.78 um rows (335)
     - 1,266.30 um
   * - Utilization of the fixed core
     - 0.5198
   * - Die, with 20.16 um east and west and 22.68 um north and south for the ring
     - 1,939.68 x 1,311.66 um

Release 1.1's hub link change and the mends of releases 2.1 and 2.2 reached the RTL after the
freeze, and the spare cells came with release 2.0, so release 2.2 is placed on the unchanged outline
at a slightly higher utilization. The same derivation on the netlists of releases 2.0 and 2.2 gives
the figures below (runs release-2.0-dev and release-2.2-dev). The hub link change adds about one
point, the mends add 0.2 of a point, and the spare cells add another half point on top.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Step
     - RTL freeze
     - Release 2.0
     - Release 2.2
   * - Cells, synthesized (flip-flops)
     - 32,949 (6,454)
     - 33,562 (6,666)
     - 33,875 (6,714)
   * - Standard cells, synthesized
     - 628,610 um2
     - 646,315 um2
     - 648,722 um2
   * - Scan growth
     - 93,681 um2
     - 96,758 um2
     - 97,455 um2
   * - Utilization of the fixed core, with the macros
     - 0.520
     - 0.528
     - 0.530
   * - Spare cells (800 in 32 groups)
     - None
     - 0.005
     - 0.005

The floorplan check therefore holds the planned cells to 0.53 +- 0.01 of the core. The planned cells
are those of the netlist and the macros, without the port, repair, hold and lockup cells that the
flow adds later. The check counts the spare cells apart, in their groups, and fails when a group is
missing or a spare cell is not fixed. In run release-2.2-dev it read 0.530 planned and 0.552 as
placed.

::

   north  [bulk 256x32][TT2 SS][TT1 SS][TT1 CS]          R0, pins face south
   west   core_clk, core_rst_n, up_                      dn1_   east
                                                         dn2_
          hc_                                            dn3_
   south  apb_      test_      [TT2 CS][TT3 SS][TT3 CS]  MX, pins face north

The macros stand in two rows along the north and south edges, with their pins facing the core. The
north row is flush with the west edge and is 1,727 um long with its three 20.16 um channels. The
south row is flush with the east edge and is 1,290 um long, which leaves the west 608 um of the
south edge to the APB and test pins. No macro lies across the west-to-east path of the repeated
stream, and 884 um of height remain between the rows for standard cells.

The block stays flat. Hardened TT copies, each with its two SRAMs, would have to stand along the
east edge by their ports, where they would block that path, and 32,000 instances is an ordinary
size for one level. Since there is only one level, no flat timing across a hierarchy is needed, and
the project has no script for it.

The channels between macros are hard placement blockages, and a soft blockage covers 20 um in front
of each macro's pin edge. Rows stop 3 um short of every macro, because the SRAMs' well and Metal1
shapes reach their edges and an abutting cell breaks the kit's NWell and Metal1 spacing rules. The units themselves are left to timing-driven global placement. Fences
that held the port registers by their pins made global placement diverge, so they were taken out,
and no region constraint is used.

Without them the placer does not keep every port by its pins. In placed-2 the selector registers of
u_tx_up stand near the east edge, about 1,800 um from the up_tx_* pins, next to the downstream EBs
that feed them, and those of u_tx_dn1 to u_tx_dn3 lie up to about 450 um from their pins. The
budget for the selector register to P_tx_* path assumes at most 100 um of wire. Setup on those
outputs holds on the routed layout with the clock tree's insertion delay, as sign-off's port
checks show.

.. list-table::
   :header-rows: 1
   :widths: 14 60 26

   * - Edge
     - Signals, in order
     - Pins
   * - West
     - core_clk and core_rst_n by up\_, then up_rx_* and up_tx_*, then hc_out_* and hc_in_* to the
       south of them
     - 42
   * - East
     - dn1_* northmost, then dn2_* and dn3_*
     - 102
   * - South
     - apb_* in the west half, test_mode, scan_en, scan_in and scan_out beside them
     - 101
   * - North
     - None
     - 0

Instances
~~~~~~~~~

make cell-classes counts the final database's instances by the cell master and the name prefix
that each flow step gives its cells, and fails on any instance that falls in no class. The figures
are from release 2.2's final database (run release-2.2-dev).

.. list-table::
   :header-rows: 1
   :widths: 46 12 42

   * - Class
     - Count
     - Reason
   * - Logic cells
     - 26,330
     - The synthesized function
   * - Scan flops, lockup latches
     - 6,714, 17
     - Every register is a scan flop, and a latch sits where a chain changes tree
   * - Clock tree: the builder's buffers and dummy loads
     - 1,104, 123
     - Fanout limit of 8 and the builder's balance
   * - Clock tree: root buffers, split buffers, relays, gates, muxes
     - 2, 0, 20, 12, 5
     - The trunks, nets over 8 loads, sinks over 250 um from their leaf, the clock gates and the test clock muxes
   * - Clock tree: receive root and leaf buffers (rx_root, rx_leaf)
     - 36
     - The second root buffer of an EB gate with over 64 sinks, and leaves of at most 8 EB sinks
   * - Clock tree: skew-balance delay cells
     - 508
     - Trees balanced against one another (Clock trees)
   * - Hold cells
     - 718
     - Ahead of SRAM inputs (Hold budgets), on the receive inputs and on scan paths
   * - Repair buffers: placement, slew and capacitance, setup
     - 4,620, 1,369, 11
     - Timing-driven placement's buffering, the electrical limits and setup repair
   * - ECO stage: buffer on a long net into a setup miss
     - 1
     - A buf_4 beside the driver of u_cg_link's enable, the one endpoint still missing setup after repair
   * - Antenna diodes
     - 186
     - Placed by antenna repair where the kit's rule needs them
   * - Tie cells
     - 823
     - Constant inputs, and the lockup latches' resets
   * - Port buffers
     - 207
     - A buffer at every switching port
   * - Spare cells
     - 800
     - Metal-only ECOs (Spare cells below), 608 logic cells and 192 tie cells in 32 groups
   * - SRAMs
     - 7
     -
   * - Placed instances
     - 43,613
     - Filler cells apart, 92,845 of them

Spare cells
~~~~~~~~~~~

The block carries 800 spare cells so that a later fix can be made as a metal-only ECO. They stand in
32 groups of 25 on an 8 x 4 grid between the macro rows, each group at the centre of its grid cell.
The grid spans the full core width and the band from 237.0 to 1,074.6 um, which is the room between
the macro rows less the halos and the soft keep-outs in front of the SRAM pins, so the pitch is
237.4 um across and 209.4 um up (run release-2.2-dev).

Each group holds the cell types that release 1.1's ECO used most, in the design's own types. That
ECO added 212 scan flops and about 1,900 gates, among them 240 nand2, 222 nor2, 224 inverters, 187
o21ai, 183 a21oi and 311 nand3 and nand4, which an ECO can build from nand2 and nor2. Its new flops
needed new clock leaves and 263 new buffers for their reset and scan_en, which a metal-only ECO
cannot place, so every group carries those too.

.. list-table::
   :header-rows: 1
   :widths: 22 22 10 46

   * - Cell
     - Master
     - Count
     - Why it is there
   * - Scan flop
     - sg13g2_sdfrbpq_1
     - 2
     - The design's only flop type
   * - Clock gate
     - sg13g2_slgcp_1
     - 1
     - Lets an ECO gate new registers. It has the test enable of the design's own gates.
   * - Leaf buffer
     - sg13g2_buf_16
     - 1
     - Clocks a spare flop. It is the type that drove 888 of release 2.0's clock leaves.
   * - Buffer
     - sg13g2_buf_2
     - 2
     - Reset and scan_en of the spare flops
   * - mux2
     - sg13g2_mux2_1
     - 2
     - Release 2.0's most common gate after buf_1 (3,772 of them)
   * - nand2, nor2
     - sg13g2_nand2_1, sg13g2_nor2_1
     - 3, 3
     - The ECO's most common gates, and nand3 and nand4 built from them
   * - Inverter
     - sg13g2_inv_1
     - 2
     -
   * - xor2
     - sg13g2_xor2_1
     - 1
     - The CRC and Gray code logic (857 xor2 and 1,181 xnor2 in release 2.0)
   * - a21oi, o21ai
     - sg13g2_a21oi_1, sg13g2_o21ai_1
     - 1, 1
     -
   * - Tie cells
     - sg13g2_tielo, sg13g2_tiehi
     - 5, 1
     - Every input is tied, at most 8 pins on a tie cell

The tiehi drives the nand2 inputs, so that an ECO finds a constant one inside the group. Every other
input is tied low, which holds the spare flops in reset with their clocks still, and no spare output
toggles. The outputs are left open. A spare flop is no sink of any clock tree and is on no scan
chain.

The groups are created by flow/spares.tcl after global placement and scan stitching, placed on
whole sites around their grid points and fixed, so the clock tree, repair and routing work around
them. The spare gates are dont_touch, so repair and the sweep leave them alone. The spare flops are
not, because a dont_touch flop stops the tree builder (ODB-0370). Spare cells are named
spare_<group>_<cell>_<index>, and every script that counts or walks flops, clock gates or scan cells
(the clock tree stage, scan stitching, the floorplan check, the shift simulation and the cell
classes) leaves them out by that name.

A metal-only ECO cannot hang a spare flop on the nearest clock leaf, because every clock leaf, reset
net and scan_en net already drives 8 loads, which is Liberty's fanout limit. It drives the flop's
clock from the group's own leaf buffer instead, with that buffer's input on a parent net of the
clock tree that has a free load. Reset and scan_en reach the flop through the group's two buf_2 in
the same way. For example, an ECO that adds one register in group 12 connects spare_12_leaf_buffer_0
to a nearby parent net of the tree that the register belongs to, and uses spare_12_flop_0 with
spare_12_buffer_0 and spare_12_buffer_1 for its reset and scan_en. make spare-report lists, for each
group, the nearest clock tree net, reset net and scan_en net that has a free load, with its distance,
and fails when a group has none.

Power grid
~~~~~~~~~~

Signals route on Metal2 to Metal5, and Metal1 carries only pin access and the rails. The grid has a
core ring on TopMetal1 and TopMetal2, Metal1 followpins, TopMetal1 vertical and TopMetal2
horizontal straps (2.2 um wide at a 75.6 um pitch), and Metal5 straps (1.6 um at 15.12 um) over
the SRAMs only. In the cell area the rails connect straight up to TopMetal1. Metal5 straps over the
cell rows run parallel to the rails and blocked the rails' via stacks to TopMetal1, so pdngen
stopped with PDN-0179, and the cell area has none. Over an SRAM the Metal5 straps cross the macro's
Metal4 supply pins and connect up to TopMetal1.

The SRAMs' VDD and VDDARRAY both join the block's VDD. The supply enters through the TopMetal2
straps, which are the block's supply pins. The static IR drop budget is 2% of each rail (24 mV of
1.20 V) at the typical corner, for this level alone. The chip's own drop up to these pins adds to
it, as `Integration <integration.rst>`_ explains. Sign-off's static IR analysis, fed at the
TopMetal2 pins with the workload's power, gives the drop in the README's target table.

Fill
~~~~

Every free site in the rows holds a filler cell (sg13g2_fill), and the block has no decap cells,
because the kit's decap cells broke the Metal1 spacing rule (M1.b) where they were placed. The kit's
KLayout fill procedures fill only inside a seal ring, which a block does not have, so they draw
nothing here. We draw the fill in two steps of our own, and sign-off then runs the kit's density
rules on the result.

The metal fill is drawn on the routed database. flow/finish.tcl runs density_fill with
flow/fill_rules.json over the core area, on Metal1 to Metal5, TopMetal1 and TopMetal2. The rules
are the platform's fill.json with a 2 x 2 um shape after the 5 x 2 um one on Metal1 to Metal5, a
5 x 5 um shape ahead of both on Metal2 and Metal3, and the kit's own filler spacings. With the platform's spacings Metal2 to Metal5 stayed between
20% and 27%. The fill shapes are part of the final database and stream into the GDS with it. The
pins at the die edge are outside the core, so they keep their clearance.

The GDS fill is drawn by flow/fill_gds.py on the streamed GDS, flat in the top cell. It adds Activ
in the room outside the rows (the core margin, the macro halos and the channels), in 6 um tiles with
a 4.8 um filler, kept 1.5 um from every cell and SRAM outline and from the die edge. Then it packs
Metal2 and Metal3 into the room that density_fill leaves. density_fill places its shapes on one grid
for the whole core, so the slots between wires that are off that grid stay empty, and it does not
fill the core margin. On release 1.0's layout that left Metal2 at 28.9% and Metal3 at 29.9% against
the kit's 35% minimum. The packing runs 49 passes, one for each rectangle with sides of 2.0 to
5.0 um in steps of 0.5 um, largest first, each pass on the room that the passes before it left.

.. list-table::
   :header-rows: 1
   :widths: 22 26 22 30

   * - Layer
     - To signal wires and pins
     - Between fillers
     - Shapes
   * - Metal1 to Metal5
     - 0.42 um (MFil.c)
     - 0.6 um (MFil.b)
     - 5 x 2 and 2 x 2 um, and on Metal2 and Metal3 also 5 x 5 um and, in the GDS, rectangles with sides of 2.0 to 5.0 um
   * - TopMetal1, TopMetal2
     - 4.9 um
     - 3.0 um
     - 10 x 5 um and 5 x 10 um
   * - Activ
     - 1.5 um to every cell outline
     - At least 1.2 um
     - 4.8 um squares

GatPoly comes from the cells and filler cells alone. The GDS fill keeps 0.6 um from the die edge on
Metal2 and Metal3, so a neighbour's fill at the boundary keeps its spacing too.

Extraction does not see the fill. The flow's SPEF, sign-off's extraction and the hand-off SPEF have
no fill shapes, so the coupling of signal wires to fill is in no timing figure.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Layer
     - Release 1.0, no fill
     - Release 1.0, with this fill
     - Release 2.0
   * - Activ
     -
     - 35.6%
     - 35.8%
   * - GatPoly
     -
     - 23.1%
     - 22.8%
   * - Metal1
     -
     - 43.8%
     - 43.5%
   * - Metal2
     - 14.1%
     - 35.4%
     - 36.4%
   * - Metal3
     - 18.3%
     - 35.1%
     - 35.7%
   * - Metal4
     -
     - 39.7%
     - 39.3%
   * - Metal5
     -
     - 41.8%
     - 40.7%
   * - TopMetal1
     -
     - 35.3%
     - 35.3%
   * - TopMetal2
     -
     - 35.9%
     - 35.9%

The densities are over the whole die, by our own count on the GDS (KLayout, every drawn and fill
datatype of the layer merged). Release 2.0's are those of the release layout's routed database with
this flow's fill. On release 1.0's layout, with the fill before the 5 x 5 um shape, sign-off's DRC
with the density rules found 0 markers over the kit's 862 rules, 37 of them density rules, and LVS
passed. On release 2.0's layout that fill left Metal3 at 34.6%, and sign-off failed M3.j (run
release-2.0-dev). The 5 x 5 um shape on Metal2 and Metal3 was added for it. Our count was not
repeated on the GDS of releases 2.1 and 2.2, so the table has no column for them. On release 2.2's
layout sign-off's DRC with the density rules found 0 markers over the kit's 862 rules, and LVS
passed (run release-2.2-dev).

On release 2.2's routed database the two steps draw the shapes below (run release-2.2-dev).
density_fill takes about 21 s and the GDS fill about 358 s, most of it in the Metal2 and Metal3
packing (about 248 s and 107 s).

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Layer
     - density_fill, shapes and area
     - GDS fill, shapes and area
   * - Activ
     -
     - 3,067, 70,664 um2 (2.78% of the die)
   * - Metal1
     - 49,191, 416,424 um2
     -
   * - Metal2
     - 42,320, 395,630 um2
     - 13,420, 164,928 um2 (6.48% of the die)
   * - Metal3
     - 27,633, 303,546 um2
     - 8,807, 134,907 um2 (5.30% of the die)
   * - Metal4
     - 78,656, 640,646 um2
     -
   * - Metal5
     - 84,720, 773,472 um2
     -
   * - TopMetal1
     - 14,526, 726,300 um2
     -
   * - TopMetal2
     - 14,600, 730,000 um2
     -

Clock trees
-----------

core_clk enters at the west edge. A trunk with a double-width, double-spacing rule runs from the
port buffer to two buffers. One feeds a short tree of its own that reaches only the seven root clock
gates (u_cg_stream, u_cg_codec, u_cg_link, u_cg_regs and u_cg_tt1 to u_cg_tt3). The other feeds the
balanced tree of the free registers. Each gated tree is built from its gate's output, and each gate
is placed next to its tree's root buffer, because the gate is a single-strength cell and a few
hundred microns of wire behind it cost about 0.6 ns. The gates therefore see the clock about 0.5 ns
before the free registers' leaves would, and the gated trees end at about the same depth as the
free tree. The SRAM clock pins are sinks of their groups' trees. The plan had a sub-tree of its own
for each SRAM with its launch and capture flops, to keep their local skew near 0.15 ns. It was not
built. On the routed layout each SRAM's clock pin sees the clock within 50 ps of the flops that
launch its data, and what hold repair must cover is the SRAM's own hold time (0.25 ns at the fast
corner), the hold uncertainty and the derate on the clock paths below their last common buffer. A
sub-tree would save only that last part, about 0.08 ns of the 0.38 ns that each input needs (run
closure-1).

The tree builder balances each tree on its own but not one tree against another. Before any
balancing, the free tree's sinks arrive about 0.5 ns before the gated trees', and TT2's tree, which
reaches SRAMs in both rows, ends up to 0.4 ns after the others. The flow first puts delay cells
ahead of each tree's root (the free root buffer, or a root gate's clock pin) until that tree's latest
sink meets the target, which moves all of its sinks together and gives a root gate's enable the same
extra time. It then adds delay cells ahead of the remaining early sinks of each clock, up to the
98th percentile of its sinks' arrival, over four passes. A clock net that still drives more than
eight loads (Liberty's fanout limit) is split by position, and sinks more than 250 um from their
leaf buffer get a buf_8 of their own, because one such leaf at the west edge took its registers'
clock slew past sign-off's 150 ps. The APB tree starts at its clock_mux and has u_apb_gate at its
root, with the reset synchronizers and the gate's enable logic ahead of the gate.

The receive trees are local to their port. Each runs from the port buffer through the test clock
mux to the EB root gate, which sits right on the mux output, then through a root buffer to leaves
(rx_leaf_<port>_<n>) of at most 8 EB sinks. Where a gate has more than 64 sinks, a second root buffer
(rx_root_<port>_1) takes part of the leaves. A short ungated branch from the mux carries the line
state capture, P_rx_active's registered copy and the reset_sync, so that they see every edge
between packets (chirp, suspend, resume and a reset released on an idle line). The skew balance
lifts that branch only to within 0.2 ns of the EB sinks (rx_allowance in flow/cts.tcl), which takes
two delay cells on each port. A receive clock is asynchronous to every other clock and its
insertion cancels in the write pointer rule, so any delay above it buys nothing and costs hold
delay cells on the 32 P_rx_* inputs.

In releases 1.0 and 1.1 the builder gave each mux output a tree of its own, which put the EB gate
two buffers below the mux, and it hung the gate's sinks on leaves of about four, so the root buffer
drove 16 leaves and the fanout split added a level below it. The 98th-percentile balance then put 5 to 7 delay cells on each
ungated branch. Release 2.0's clock tree stage moves the gate back onto the mux output, removes the
two buffers above it and the split level below, and groups the sinks again at eight a leaf. In
release 2.0 the delay cells on the P_rx_* inputs fell from 71 to 51 at the clock tree stage. The
latest EB sink moved as follows (routed and extracted, slow corner), and release 2.2 keeps that
tree (make clock-report, run release-2.2-dev).

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Port
     - Release 1.0 (ns)
     - Release 2.0 (ns)
     - Release 2.2 (ns)
   * - up
     - 1.441
     - 1.131
     - 1.141
   * - dn1
     - 1.445
     - 1.161
     - 1.292
   * - dn2
     - 1.511
     - 1.174
     - 1.198
   * - dn3
     - 1.595 (ungated branch 1.709)
     - 1.202
     - 1.215

This is still above the planned 0.9 ns, and the stages show why. On the path to the latest EB sink
they take the following (make clock-report, routed and extracted, slow corner, run
release-2.2-dev).

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Stage
     - Cell
     - Delay (ns)
   * - Port pin to port buffer
     - wire
     - 0.03 to 0.07
   * - Port buffer
     - sg13g2_buf_16
     - 0.11 to 0.14
   * - Test clock mux
     - sg13g2_mux2_2
     - 0.27 to 0.31
   * - EB root gate
     - sg13g2_slgcp_1
     - 0.34 to 0.38
   * - Root buffer
     - sg13g2_buf_16
     - 0.23 to 0.27
   * - Leaf
     - sg13g2_buf_16
     - 0.13 to 0.16

The gate and the root buffer together take about 0.6 ns. The kit has its clock gate with a test
enable (sg13g2_slgcp_1) in one strength only, and that gate drives the wire from the mux to one or
two root buffers spread over the EB. The insertion stays well inside the 2.7 ns limit.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Tree
     - Insertion delay
     - Skew
   * - core_clk, SRAM clock pins counted
     - at most 2.7 ns
     - at most 0.6 ns
   * - up_rx_clk, dn1_rx_clk to dn3_rx_clk
     - at most 2.7 ns
     - at most 0.5 ns

The enable of a root gate is launched from an ungated leaf or computed from unit outputs, so it has
the period less the insertion delay below the gate. The measured insertion delay and skew of every
tree are in the README's target table, from our clock tree report on the routed, extracted layout.

Known limitations
-----------------

Release 2.0 has the function of release 1.1. Release 2.1 mends nine faults of release 2.0 (see
`Release notes <release_notes.rst>`_), and release 2.2 mends two faults of release 2.1 (the SPLIT
window under Decoder and encoder, and connect under Port signalling). None of them was a listed
limitation, so the limitations of releases 1.1 to 2.2 are the same. The table gives the releases to
which each item applies.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Limitation
     - Releases
   * - A SETUP to the hub gets NAK while buffer 0 holds a packet that the controller has not taken,
       although USB requires a device to accept every SETUP, and the first IN of a transfer that a
       new SETUP started can get a stale endpoint 0 response from buffer 1. Fixed in release 1.1,
       which accepts every good SETUP to endpoint 0 and discards such a response (Hub controller
       link).
     - 1.0 only
   * - The hub link has one IN buffer for all endpoints of the hub's own device. An endpoint 0
       frame that the host no longer wants, because it gave up the transfer after the controller
       answered, holds buffer 1, and frames for other endpoints wait behind it. From release 1.1 on
       the next accepted SETUP discards such a frame.
     - 1.0, 1.1, 2.0, 2.1, 2.2
   * - Periodic packets are at most 64 bytes, one SS or CS slot. The isochronous start and end
       information of a split is not checked, and MDATA is never used.
     - 1.0, 1.1, 2.0, 2.1, 2.2
   * - No transaction starts in microframe 7.
     - 1.0, 1.1, 2.0, 2.1, 2.2
   * - The first-SOP rule holds within each direction only. Packets from upstream and from a
       downstream port that overlap are both repeated, as described under Connectivity.
     - 1.0, 1.1, 2.0, 2.1, 2.2
   * - High-speed disconnect is not detected.
     - 1.0, 1.1, 2.0, 2.1, 2.2
   * - The hub does not chirp in reply to the host's reset. That handshake is left to the upstream
       PHY and the controller.
     - 1.0, 1.1, 2.0, 2.1, 2.2
   * - While the hub is awake, no resume is driven on a selectively suspended port. K from such a
       port is reported in HUB_EVENT.resume_seen, and the 20 ms resume on that port is not
       generated.
     - 1.0, 1.1, 2.0, 2.1, 2.2
   * - TTn_CTRL.clear_tt clears the whole TT, as `Protocol models <models.rst>`_ explains under
       Open points.
     - 1.0, 1.1, 2.0, 2.1, 2.2

Verification and sign-off
-------------------------

The reference model (model/hub_reference.sv) and this specification come before the RTL. The
self-checking top-level testbench is written from them, independently of the RTL. It may have at
most 12 runs within 40 s and has twelve: test=workload, test=ppm_fast_rx, test=ppm_slow_rx,
test=linestate, test=microframe, test=second_hub, test=resets, test=splits, test=periodic,
test=descriptors, test=hub_link and test=registers. The bench is release 1.1's, whose
test=hub_link carries the SETUP cases, with the cases added since for the mends of releases 2.1
and 2.2. On release 2.2's RTL sign-off's simulation of the twelve runs took 27.3 s (the record run
of release-2.2-dev). Release 1.0's bench took 19.0 s on release 1.0's RTL (run verification-3). The
workload run carries 1024-byte packets with the core clock at 120 MHz and the receive clocks at +500 and -500 ppm, SOFs, splits on all three TTs, hub link
traffic and an idle phase that must carry SOFs alone. It prints FIGURE repeat_mbps, latency_cycles and port_skew_cycles. The sign-off limits hold
the repeat rate to at least 479.9 Mb/s, and the latency to at most 7 cycles and the port skew to 0
cycles over every run. The other runs and what they cover are listed in `Design review
<design_review.rst>`_.

All twelve runs pass on the RTL. The workload run reported the following on release 2.2's RTL
(the record run of release-2.2-dev), the same figures as on the RTL of releases 1.0, 2.0 and 2.1.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Result
     - Limit
   * - repeat_mbps
     - 480.02
     - at least 479.9
   * - latency_cycles
     - 5.976
     - at most 7
   * - port_skew_cycles
     - 0
     - 0
   * - drift_cycles
     - 1.042
     -

The TT protocol was model-checked before the TT RTL was written, and the hub link's SETUP handling
before release 1.1's change (``make model``), as `Protocol models <models.rst>`_ describes. Release
2.2 is signed off with ``signoff run signoff/hub_repeater_tt.toml``, which includes the locked
limits, in the modes func and shift at the slow, typical and fast corners, and ``make signoff``
rebuilds the layout from a clean checkout and runs it with our own scripts. CI runs sign-off's
checks on the sources (lock, design and bench, coverage and mutants), the flow through global
placement with an early sign-off on the placed database, our floorplan check, the Gray bus report,
the four-state check, the latency report, the gate-idle check and the descriptor range check, each
with its fault case, and the GDS fill's fault case. The floorplan check also
checks that every chain runs from scan_in to scan_out, that no chain ends on a synchronizer's
first stage and that every lockup latch drives only scan inputs.

Releases 1.0 and 1.1 are built and signed off by ``make signoff`` at commit fbc29b2, release 2.0 at
commit 9c4fcbf, release 2.1 at commit fd4ecd1, release 2.2 at commit 836b3dc and release 2.3 at
commit 7dbdf48. Release 2.3 is built whole from rtl/, as releases 2.0 to 2.2 were. Figures in this
document that name a run of release 2.2 (release-2.2-dev, release-7) are release 2.2's; release
2.3's sign-off figures are in the README and the release notes (run release-8). The functional ECO round on a released routed database (mk/eco.mk, mk/eco_stage.mk
and the scripts in eco/) stays in the tree outside the build and CI. It runs at commit 4fe72ff on
release 2.0's database, where ``make eco-frozen-cases`` also checks the generator of the frozen
check's exceptions on release 1.1's configuration (tests/cases/eco_frozen_config.toml).

Our own scripts cover what sign-off does not measure, each with a fault case that must fail.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Command
     - What it checks
   * - make gray-bus
     - Arrival spread and delay of each Gray write-pointer bus at its synchronizer, and the write
       pointer rule, at the slow and fast corners
   * - make four-state
     - No control output is unknown after reset (Icarus, four-state)
   * - make gate-idle
     - Every clock gate's enable in the workload's idle window, against its allowance (one SOF for
       the stream, codec and upstream EB gates, a frame start for the TTs, none for the rest), from
       the RTL with a probe bound to every clock_gate instance outside sign-off's bench
   * - make scan-shift
     - Every chain traced in the routed netlist and shifted in test mode (Verilator, cell models
       from the kit's Liberty)
   * - make clock-report
     - Insertion delay and skew of every clock tree at the slow and fast corners, extracted
   * - make latency-report
     - Latency at most 7 cycles and no port skew in every bench run
   * - make power-report
     - Idle standard-cell power at most 15% of the load window's at the typical corner, from the
       workload's gate-level activity on the routed netlist, with both windows' power at the slow,
       typical and fast corners
   * - make cell-classes
     - Every placed instance in a class by cell master and name prefix, none left over, and the
       hold cells ahead of SRAM inputs
   * - make check-views
     - Every hand-off view read back in a fresh session: outline, pins and layers, obstructions,
       scan chains, SDC names, and the Liberty arcs against the block's own timing
   * - make scan-enable-report
     - The scan_en tree from the port to every SCE pin against the tester's 20 ns, slow and fast
   * - make spare-report
     - Each spare group's cells and place, and its nearest clock tree, reset and scan_en net with a
       free load under Liberty's fanout limit, within 240 um
   * - make footprint
     - The abstract LEF and the pin map equal to release 1.1's: outline, pins, layers, shapes, order
   * - make descriptor-range
     - The top elaborated (Yosys with read_slang) at TT_DESCRIPTORS = 23, 24, 32, 33 and 40, of
       which only 24 and 32 may elaborate
   * - make fill-fault
     - The GDS fill stops on a layer it cannot fill, a filler in its keep-out and a filler outside
       2 to 5 um
   * - make flow-timing
     - The flow's worst slack beside sign-off's on the routed database before and after the
       flow's own repair (6_route and 7_final), in both modes. It fails when a run fails or
       7_final misses, and 6_route may miss

The block is one level, so no flat timing across a hierarchy is needed.
