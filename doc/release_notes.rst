Release notes
=============

Release 2.3
-----------

Release 2.3 of hub_repeater_tt mends one more fault of release 2.2 at its ports and is laid out
whole from synthesis. Pins, pin order, outline, clocks, modes, constraints and limits are release
2.2's, and the footprint check finds the abstract LEF and the pin map equal to release 1.1's. In run
release-8 (runs/release_8.rst) the layout was built in a build folder that began empty, every one of
our scripts and its fault case passed on it (make cell-classes once a class for the ECO stage's new
buffers was added), and ``signoff run --release`` gave SIGNOFF PASS with
the release bars (32 checks, faults 13 of 13, rebuilt 11 of 11, record 23 of 23, electrical 19 of 19, DRC with the kit's density rules), with nothing pending. ``make signoff`` did not run as one command
there: our scripts ran beside the recording run, and the release run followed once runs/signoff.csv
was committed at 7dbdf48. Later commits change documents and run records only.

What changed at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 42 28

   * - Fault in release 2.2
     - Release 2.3 (rule)
     - Bench checks
   * - The block's own packets on a port without a device were taken for a connect: a TT's packet
       longer than 300 cycles (every low-speed packet, full-speed data packets of 16 bytes or more)
       on an enabled port whose device had left, and a repeated high-speed packet on a port
       re-enabled without a device, which then kept connect
     - A TT's packet, from its start to the end of its EOP (one bit time later when no answer is
       expected), and P_tx_valid drive the port as P_tx_linestate does. The connect count holds
       over any drive and the 16 cycles after it, and then goes on (Specification, Port signalling)
     - test=linestate (own_packets_no_connect, with a PHY model that shows our packets on
       P_rx_linestate; 16 checks miss on release 2.2's RTL)

On release 2.2's RTL the new case misses 16 checks and every other run passes. On release 2.3's RTL
all twelve runs pass. The connect of a device that comes or leaves while a TT is busy on its port
is still taken, after 300 cycles of its own line. A high-speed port disabled while a packet is still
being sent to it loses connect 300 cycles after the filter has taken the line after the packet.

What changed in the flow
~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage on the routed database reroutes the nets of the cells that its repair adds or resizes,
and those nets had no parasitics in its session, so their slew, capacitance and fanout went
unjudged. After its repair and antenna rounds the stage now writes the database, extracts it in a
session of its own and reads the parasitics back. Each net over the slew, capacitance or fanout limit
at either corner is then mended: a net with more than Liberty's fanout limit of 8 loads has them
split by place into groups of at most four pins, each diode going with its nearest gate and each
group behind a buf_2 at its centre, and a weaker driving buffer is raised to buf_4 (another driver
gets a buf_4 beside it). The nets are rerouted and repaired for antennas, and the check repeats, at
most three times. On release 2.3's layout 3 nets were over a limit after the repair, 1 after the
first round (a diode from the antenna repair took another net to 9 loads) and 0 after the second:
nine buf_2, one buf_4 and three buffers raised to buf_4. make cell-classes has a class for these
buffers (``eco_split_``).

What is open
~~~~~~~~~~~~

* Sign-off's mutant check has a survivor that release 2.2's draw did not have: TT3's
  'periodic && !split_sc' stuck at 0 in the logic of u_tt3.u_hs_side.data_length
  (rtl/tt_hs_side.v). Control mutants caught fell to 80% (16 of 20) from 85%, against the bar of
  70%. It has no new test and has not been analysed.
* Fast hold is +0.030 ns in both modes, against +0.041 ns in release 2.2.
* The bench reads connect about every 56 cycles a port. A low-speed device leaving while the TT
  sends lost connect at the first read after 399 cycles of its own line, against the bench's
  bound of 400 (300 and a margin of 100).
* The device that connects during a TT's traffic in the bench does not answer, because its EOP
  SE0 would clear the count by the rule. A device that answers in mid-traffic is not covered.
* The open items of release 2.2 below stand, except the block's own packets, which this release
  mends, and func setup, which is +0.088 ns.

The hand-off set of release 2.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views`` writes the set into build/views, and ``make handoff`` copies the small text views
into handoff/. The LEF and the pin map are byte for byte release 1.1's. The sums are from the
manifest of run release-8. The GDS and SPEF files carry the time of their writing, so another build
gives other sums for them.

.. code-block:: text

   file                                   bytes  SHA-256
   hub_repeater_tt.gds                 81,008,364  d3030ed0d74235d99373f21deda5e3ef30eb73b5a4d68abf7dbda792a7ab2ab5
   hub_repeater_tt.v                    6,059,195  3db69791d6c30066cbb5e7fb921a98ab87e8f9e1e8d07990c4cced18e475da3a
   hub_repeater_tt_physical.v          12,796,723  0f916bdc6a239de195be3d46c3735965eafa1efb980b27ca1bc8068d038e181b
   hub_repeater_tt.lef                     41,329  d635f8cbfee7c34be06e711b5cee4212fb83e7c76784c35300dfc02e7c7a0dbc
   hub_repeater_tt_func_slow.lib          184,901  54a445997203064ae10b60781550ddda3d7113ea4e82a0708b086aacbe23edb1
   hub_repeater_tt_func_typ.lib           184,897  1e3326e63a04a9be1e7e081b3d2b93ba2e94699ed5c68944817dc52e08e3902d
   hub_repeater_tt_func_fast.lib          184,901  7ce1d84f35ddb6d33bf14f68231ac9a00521247f8eda916413daad2d3934d8cd
   hub_repeater_tt_shift_slow.lib         180,397  d721fdaa8c1b8b375db599c59ba534d49cb7a6a627a007e737e659da2ee4a4f9
   hub_repeater_tt_shift_typ.lib          180,393  46c47d2d4d4cd2ddff2b5cc9d05a312deb4d24f8a7863f34956564e11a1bb181
   hub_repeater_tt_shift_fast.lib         180,400  71cbd7515fc8787a7ae3fad0ea93603e621ba0129257a3d996653527f30d9126
   hub_repeater_tt_func.sdc               107,743  1d249dcce9d2aca6ac1d320eacdfe735ae61d6fa9a52898a93f32bfe77f252d1
   hub_repeater_tt_shift.sdc               86,348  0f60fba99efc35f68130e2f7ecf3f2a9cb07b23c526b85ea5ddf324cdae84958
   hub_repeater_tt_scan.def               491,023  3b631a2400d506bf61a75f6050e3785557b4222a49b11f6cde3a3004866cabcb
   hub_repeater_tt_pins.csv                12,170  4012df4b7aeb2ff57bf2a73e55aa5bc93e9f45f764738ad940452fbb4dff4305
   hub_repeater_tt_slow.spef           51,684,252  e92258c93c01ed4c062dd0ae719603718f2fe7ab51f68c765ade2b2f19bb13cb
   hub_repeater_tt_typ.spef            51,684,251  d8ff4dc5cd088d98aef7fe839e8e0af5629b9e0e97d86f4fb01bcbf72bcc3aec
   hub_repeater_tt_fast.spef           51,684,252  2df3507063376000fe924074b7a957c86d5122c2a74549b8992ddc04901da49d

Release 2.2
-----------

Release 2.2 of hub_repeater_tt mends two faults of release 2.1 at its ports and is laid out whole
from synthesis. Pins, pin order, outline, clocks, modes, constraints and limits are release 2.1's,
and the footprint check finds the abstract LEF and the pin map equal to release 1.1's.
``make signoff`` ran in a clean checkout of 836b3dc (run release-7, runs/release_7.rst, 2 h 19 min
with the layout, which was built at ebfb8c5 before the checkout moved to 836b3dc for the bench
cases, the recorded figures and the script changes): it ran every one of our scripts and its fault
case, all passing, and gave SIGNOFF PASS with the release bars (32 checks, faults 13 of 13, rebuilt
11 of 11, record 23 of 23, DRC with the kit's density rules), with nothing pending. The layout
equals that of run release-2.2-dev (runs/release_2_2_dev.rst). Later commits change documents and
run records only.

What changed at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~

Each change has bench checks that miss on release 2.1's RTL and pass on release 2.2's.

.. list-table::
   :header-rows: 1
   :widths: 30 42 28

   * - Fault in release 2.1
     - Release 2.2 (rule)
     - Bench checks
   * - After a lost periodic start-split token, the next transaction's token was taken for the
       SPLIT's: an IN to the hub got no NAK, and the TT queued a periodic IN that no start-split
       asked for
     - The SPLIT window closes 55 cycles after the SPLIT. A token that rises at most 53 edges after
       the SPLIT is bound to it, and one at 60 edges or later is routed as if no SPLIT had come
       (Specification, Decoder and encoder)
     - test=periodic (periodic_token_lost_hub_in, 36 cases, and periodic_token_lost_hs_device, 24
       cases), test=splits (split_token_lost_cases at the new bounds)
   * - The block's own resume K on a port without a device was taken for a connect, which an
       enabled high-speed port then kept
     - Connect is not judged while P_tx_linestate drives the port (reset, resume, keep-alive), nor
       until the filter has taken the line after the drive (Specification, Port signalling)
     - test=linestate (own_drive_no_connect, 18 checks miss on release 2.1)

On release 2.1's RTL the new cases miss 99 checks in test=periodic, 5 in test=splits and 18 in
test=linestate, and every other run passes. On release 2.2's RTL all twelve runs pass.

The flow's ECO stage on the routed database has two additions. An endpoint that still misses setup
after repair gets a buffer beside the driver of its own net when that driver stands over 150 um
away, since the repair on extracted parasitics cannot rebuffer a net. On this layout that is one
buf_4 on the link clock gate's enable, which took the stage from -0.477 to +0.051 ns. After the
antenna repair the stage counts fanout misses and, if there are any, splits those nets and reroutes
once more, because a diode counts as a load. The count was 0 on this layout, so that round did not
run. The scan enable fault case sets the root net to 400 kohm and 400 fF rather than scaling it,
because this layout's root net (90.7 ohm, 3.5 fF) stayed inside the rule at 200 and 40 times, and
make flow-timing accepts a miss on the routed stage before the ECO.

What is open
~~~~~~~~~~~~

* Func setup is +0.051 ns at the slow corner, against +0.099 ns in release 2.1, on dn1_rx_active
  into u_rx_dn1's EB storage behind three hold cells of the receive input. Fast hold is +0.041 ns.
* Only P_tx_linestate counts as the block's drive. A TT's own packets and repeated high-speed
  packets do not, and the bench's PHY does not show them on P_rx_linestate. With a PHY that shows
  them, a full-speed SOF on an enabled port without a device would give the filter about 260
  cycles of J and K by our count, under the 300 of a connect, and a longer TT packet on such a port
  would be taken for one. Such packets are not counted as drive, because connect would then be
  judged only in the quiet gaps of a TT's traffic, and a device on a port enabled before its
  connect would wait for one.
* The ECO stage's second fanout round has not run on any layout.
* The bench checks the SPLIT window at 53 and 60 edges. Where between them the window really ends
  was measured once on release 2.2's RTL by a probe that reads the TTs' state and is not part of
  the bench: tokens at up to 55 edges were always bound and from 58 never, over receive clock
  phases, +/-500 ppm and 12- and 32-bit SYNCs.
* Sign-off's mutant check keeps the six survivors of release 2.1 (90% of all and 85% of control
  mutants caught), with the reasons given there and no new test.
* The open items of release 2.1 below stand, except the lost periodic token, which this release
  mends.

The hand-off set of release 2.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views`` writes the set into build/views, and ``make handoff`` copies the small text views
into handoff/. The LEF and the pin map are byte for byte release 1.1's. The sums are from the
manifest of run release-7. The GDS and SPEF files carry the time of their writing, so another build
gives other sums for them.

.. code-block:: text

   file                                   bytes  SHA-256
   hub_repeater_tt.gds                 80,939,118  170bc3659c3271a9e03b5942b923cab9fd96de2872c9604516f11e9d135a1691
   hub_repeater_tt.v                    6,045,882  4db962c4f15126b20d7b3fc8fb2bc4dfbad3c6f31a1ad96786496c93b7c41f4c
   hub_repeater_tt_physical.v          12,783,364  9f47fcf9258d605a3da7d7139304c8840b323c1b5f38abde1de418d5f4f3bb34
   hub_repeater_tt.lef                     41,329  d635f8cbfee7c34be06e711b5cee4212fb83e7c76784c35300dfc02e7c7a0dbc
   hub_repeater_tt_func_slow.lib          184,901  be3fd8c9c1ac03c2ca25ffd758a5ad242cef399ebd5a8508d9bfbff142584abe
   hub_repeater_tt_func_typ.lib           184,897  7e86f8660af9f0b72b8ccb1d5a65ee8577907d8ffaec21510f2052d6a33ddd64
   hub_repeater_tt_func_fast.lib          184,902  3b8c4878b090325d8dd579cc422a0a93b34610778a180f7fecd2d8269186aacf
   hub_repeater_tt_shift_slow.lib         180,395  b7260ae6aa1ceea1c55eeac0f39c4fa0ea8e8d0f432b3152b26f370d8f54fbc0
   hub_repeater_tt_shift_typ.lib          180,394  3c2869e86565db5c6cc880f83e0c6a1774f0edd9c343605f5da900a771348c86
   hub_repeater_tt_shift_fast.lib         180,402  7b6280a408516581867ef852d899dfc3d9aed60b40843781a06b1ae471f6d29c
   hub_repeater_tt_func.sdc               106,917  e217f765f2b45b7b18dad3fab411e77069231c63ea3199c71f2cde38daafa441
   hub_repeater_tt_shift.sdc               84,962  c45fdaf1b45ac2373497f954c8b7b7f697809e1e68d27712908ff4831016ff4f
   hub_repeater_tt_scan.def               491,023  53593e8b74f96fc237d12a45ce90492a96421faad5d0f47b47e2d5050ca93919
   hub_repeater_tt_pins.csv                12,170  4012df4b7aeb2ff57bf2a73e55aa5bc93e9f45f764738ad940452fbb4dff4305
   hub_repeater_tt_slow.spef           51,459,841  24ce99749e4d5eb4ffc5b241797a17bb045d00f6f9e6efb2d12d60cb7598fea4
   hub_repeater_tt_typ.spef            51,459,840  73e86d805d5663a844e1d23f6d69fd977887b308fb39d1291dafcd488cb482aa
   hub_repeater_tt_fast.spef           51,459,841  877b76fe36e5f1da3498fe178674fd2ec7e11ed5c7ec37a1ceb601c3d463ed6a

Release 2.1
-----------

Release 2.1 of hub_repeater_tt mends nine faults of release 2.0 at its ports and is laid out
whole from synthesis. Pins, pin order, outline, clocks, modes, constraints and limits are release
2.0's, and the footprint check finds the abstract LEF and the pin map equal to release 1.1's.
``make signoff`` ran in a clean checkout of fd4ecd1 (run release-6, runs/release_6.rst, 2 h 13 min
with the layout, which was built at 0713663 before the checkout moved to fd4ecd1 for the recorded
figures): it built the layout to GDS and the views, ran every one of our scripts and its fault case,
all passing, and gave SIGNOFF PASS with the release bars (32 checks, faults 13 of 13, rebuilt 11 of
11, record 23 of 23, DRC with the kit's density rules), with nothing pending. The layout equals
that of run release-2.1-dev (runs/release_2_1_dev.rst). The commits from fd4ecd1 to 712bfc5 change
documents and run records only.

What changed at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~

Each change has bench checks that miss on release 2.0's RTL and pass on release 2.1's.

.. list-table::
   :header-rows: 1
   :widths: 30 42 28

   * - Fault in release 2.0
     - Release 2.1 (rule)
     - Bench checks
   * - A TT's clock gate closed with a request of the TT still pending, so a periodic IN ran late
       and a shared bulk buffer could be granted twice
     - The gate stays open until every registered request and table write of the TT is taken
       (Specification, Power)
     - test=periodic (IN in X+1 after a start-split in X), test=splits (eight shared buffers,
       then NAK, after a bulk split with bad or missing data)
   * - The periodic window ended one microframe early
     - A descriptor runs up to the end of X+3 and answers its complete-split up to X+4
       (Specification, Transaction translators; Protocol models)
     - test=periodic (low-speed INs to the end of their window)
   * - At a frame start the SOF or keep-alive waited behind queued work, and a late keep-alive
       drove SE0 over a device's EOP
     - The SOF or keep-alive goes first, and the keep-alive keeps the gap after a received EOP
       (Specification, Transaction translators)
     - test=periodic (frame start order), and a TT port drive monitor in every run
   * - A suspended high-speed port lost its connect
     - Connect holds on an enabled high-speed port, suspended or not (Specification, Port
       signalling)
     - test=linestate (suspend_keeps_connect)
   * - A SPLIT whose token was lost took the token of a later transaction
     - A token binds to its SPLIT only within the decoder's window, and a TT drops an unanswered
       SPLIT (Specification, Decoder and encoder)
     - test=splits (split_token_lost_cases, split_token_lost_repeated)
   * - TT_DESCRIPTORS = 40 cut periodic packets to 48 bytes
     - TT_DESCRIPTORS may be 24 to 32, every slot holds 64 bytes, and elaboration stops outside
       that range (Specification, Descriptor count)
     - make descriptor-range, with its fault case, in CI
   * - An upstream packet stopped without EOP on a port made ineligible in mid-packet
     - The set of ports is kept to the packet's end (Specification, Connectivity)
     - test=linestate (port_change_in_packet)
   * - A receive reset released in mid-packet left a stub ahead of the next packet
     - The rest of a packet still arriving at the release is not repeated (Specification, Resets)
     - test=resets (rx_reset_release_in_packet)
   * - An APB reset in an access's issue cycle could load the held request in part
     - The held words load without the reset term, which stays on the request bit alone
       (Specification, Resets; the reset crossing entry of the sign-off configuration)
     - None. Sign-off's crossing check passes on both releases, because it does not judge the
       assertion path, so this mend rests on the RTL's structure

Also changed: the specification gives our next SYNC after a received EOP as at least 4 bit times
(4.5 before, which the TT port drive monitor found unmet by 13 ns behind a low-speed device 1.5%
slow, on both releases), and the ECO round on a released database (mk/eco.mk, mk/eco_stage.mk,
eco/) has left the build and CI and runs at commit 4fe72ff.

What is open
~~~~~~~~~~~~

* The func setup margin fell from +0.299 to +0.099 ns (slow corner), now on the input hc_in_valid
  into the link gate's enable. Fast hold is +0.031 ns in both modes.
* Sign-off's mutant check keeps six survivors (90% of all and 85% of control mutants caught).
  Three are clock gate enable terms (TT3's busy term and the hub link's stuck at 1, the decoder's
  data-start pulse inverted) that change no port, and make gate-idle fails on each of them (run on
  a copy of the RTL with each mutant planted). The other three stand on reasoning alone, with no
  new test: the bulk buffer's allocation turn, whose order is free because requests never meet,
  TT1's late case in the engine's toggle logic, which both paths load again before use, and TT2's
  periodic_release_q without its reset, whose request at reset finds an empty table.
* The APB reset mend has no test that fails on release 2.0, as above.
* A frame start that the timer gives from a microframe other than 7 (after lost SOFs) can still
  find the engine past its idle branch, and a transaction that is running at a frame start delays
  the SOF, as in release 2.0.
* A descriptor that is never answered now stays live up to the start of X+5, one microframe longer,
  so a sustained schedule fills the 24-entry table sooner.
* A periodic IN start-split whose token is lost, followed within the window by the next
  transaction's token, still binds that token (Specification, Decoder and encoder). The TT's drop
  of an unanswered SPLIT after 160 cycles has no bench case.
* The receive reset release is checked on the upstream port only. Three flops of each rx_port have
  no reset (Specification, Elasticity buffer), and a packet that starts exactly at the release can
  be skipped whole, depending on which edge the reset synchronizer takes.
* The bench's bounds for "early in X+1" (1,000 cycles) and for the SOF after the frame start (98
  cycles) are the testbench's, not the specification's. How long a shared buffer stays held after
  a bulk split whose data never came is not specified or checked.
* On release 2.0's RTL the periodic and splits runs stop at their watchdogs after the cases of the
  early periodic IN, the periodic window and the shared buffers, so the frame start cases and the
  lost-token cases behind them do not run there. They were seen to miss on release 2.0's RTL in
  bench builds that ran them first (the lost-token cases at commit 5ac3208: 19 checks missed).
* The limitations and open items of release 2.0 below that this release does not touch.

The hand-off set of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views`` writes the set into build/views, and ``make handoff`` copies the small text views
into handoff/. The LEF and the pin map are byte for byte release 1.1's and 2.0's. The sums are from
the manifest of run release-6. The GDS and SPEF files carry the time of their writing, so another
build gives other sums for them.

.. code-block:: text

   file                                   bytes  SHA-256
   hub_repeater_tt.gds                80,777,526  9d38e1e31d208f2d27ddd2aa88817c18e2c2531cbfde41f0efec121aaa6f249c
   hub_repeater_tt.v                   6,053,606  9a9b7266a1b3fa350048f98d95d061940c70958f80eb9eb9ff7914ff12ebdb9b
   hub_repeater_tt_physical.v         12,793,244  1255e0d5c4adc88444e417351388d01484cc3e005e59faf5c9b1551cf6b9b1f1
   hub_repeater_tt.lef                    41,329  d635f8cbfee7c34be06e711b5cee4212fb83e7c76784c35300dfc02e7c7a0dbc
   hub_repeater_tt_func_slow.lib         184,901  fca0f2ac65d8712c4521796e01231952d042d82c3d1be30d4bf717d76b8bd67d
   hub_repeater_tt_func_typ.lib          184,898  d725aa135371a853e532d0a7db97143afc072097581480796ae26e32b7d5d22d
   hub_repeater_tt_func_fast.lib         184,902  24a458e0026f0aa4fb0d6cd9a89222d9de9bf8a1d0f40b41b0cf2bf302341075
   hub_repeater_tt_shift_slow.lib        180,397  e95b459f1268a50786091172a15b4f94a11205e277c685f7c80dfe52c2779b2a
   hub_repeater_tt_shift_typ.lib         180,394  1c4945b24657d96dc8f4876d886bef53ff03422a67439e731d56c666e18aaf47
   hub_repeater_tt_shift_fast.lib        180,400  1d7443036407d3c7bcac9fb3fbd2e959c32adfd0cdf7703b11abbb127edee2b1
   hub_repeater_tt_func.sdc              107,449  a7e3bd53086fa6fd88044d9f8b09375f2b1200f78d6ca250211823d42e245776
   hub_repeater_tt_shift.sdc              89,582  82db6c200d21c9f8641ab92fe3b19d9b7831dc8a505b7018a7864d3525828dd4
   hub_repeater_tt_scan.def              490,774  f76139999f554c789a191df19ddacca942bab7610e0795fc8933ab560f0754fa
   hub_repeater_tt_pins.csv               12,170  4012df4b7aeb2ff57bf2a73e55aa5bc93e9f45f764738ad940452fbb4dff4305
   hub_repeater_tt_slow.spef          51,606,164  81a212ec0b21f9238959e875b6e11edb9bab1bb767695d3c6e29723f7287a179
   hub_repeater_tt_typ.spef           51,606,163  7bb71e35f70564f6c3b97ccb2c5037c4d65014cf1f7911683d7a52cdf45f5f2e
   hub_repeater_tt_fast.spef          51,606,164  328e4f648c3c1486e2f276d9e1dc079989a6d28b55f229e5afd7296b815c1189

Release 2.0
-----------

Release 2.0 of hub_repeater_tt is the block's next full layout, built
from synthesis with release 1.1's SETUP handling in the RTL (Specification, Hub controller link),
and it behaves as release 1.1 at every port and register. Pins, pin order, outline, clocks, modes,
constraints and limits are release 1.1's. ``make signoff`` ran once, uninterrupted, in a clean
checkout of 9c4fcbf (run release-5, runs/release_5.rst, 1 h 59 min): it built the layout to GDS and
the views, ran every one of our scripts and its fault case, all passing, and gave SIGNOFF PASS with
the release bars (32 checks, faults 13 of 13, rebuilt 11 of 11, record 23 of 23, DRC with the
kit's density rules), with nothing pending. The commits after 9c4fcbf up to release 2.1's RTL
change documents and run records only.

What is done
~~~~~~~~~~~~

* rtl/, tb/ and model/ are release 1.0's with release 1.1's hub link and bench patches applied and
  nothing else (USB 2.0 specification, sections 8.4.6.4 and 8.5.3; design review E1 to E7); the
  files equal release 1.1's patched copy. The patches and release 1.1's targets have left HEAD,
  and the ECO round's scripts stay for the next ECO on release 2.0's database.
* Spare cells (D4, G2 to G5): 32 groups of 25 cells, 800 in all, on an 8 by 4 grid between the
  macro rows, fixed, with their own tie cells; make spare-report finds a free clock, reset and
  scan_en load within 240 um of every group.
* Receive trees (D2): the latest EB sink at 1.13 to 1.20 ns at the slow corner (1.44 to 1.71 ns),
  51 delay cells on the P_rx_* inputs (71), func setup +0.299 ns with the worst path no longer a
  receive input.
* Scan (F1): eight chains of 833 and 834 flops, 17 lockup latches, both ends of every chain on
  core_clk, held by the floorplan check.
* Fill (G1): metal fill by density_fill on the routed database, and Activ, Metal2 and Metal3 fill
  in the GDS; sign-off runs the kit's density rules (decks.density).
* Fault cases plant where the plain check reads (F2): the Gray bus, clock tree and scan enable
  cases in the routed stage's SPEF. New checks with their fault cases: make spare-report, make
  footprint (abstract LEF and pin map equal to release 1.1's), make gate-idle (every clock gate
  closed in the workload's idle window, which catches the three clock-gate enable mutants that
  sign-off's bench cannot see) and make fill-fault.
* Each run record names the worst path of each mode and corner (F3, runs/release_2_0_dev.rst).

What is open
~~~~~~~~~~~~

* Hold below release 1.1's figures at three mode and corner pairs, all above sign-off's zero: func
  slow +0.093 ns (+0.106) and typical +0.063 ns (+0.066) on a receive input, and shift fast
  +0.013 ns (+0.032) into an APB read-data register, which the routed-stage repair (func mode only) does not
  see. Shift setup +2.991 ns (+3.132), a reset input bounded at 4.0 ns.
* The receive trees stay above the planned 0.9 ns: the single-strength clock gate with a test
  enable and its root buffer take about 0.55 ns.
* Sign-off's mutant check keeps five survivors (90% and 90% caught): three clock-gate enable terms
  that make gate-idle catches, the bulk buffer's allocation turn, whose order is free because
  requests never meet, and TT1's late case, a toggle that both paths load again before use.
* No memory test of the SRAMs through the block.
* The Metal2 and Metal3 densities stand about one point over the kit's 35% minimum; a routing
  change on those layers needs the density count again.

The hand-off set of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views`` writes the set into build/views, and ``make handoff`` copies the small text views
into handoff/. The LEF and the pin map are byte for byte release 1.1's. The sums are from the
manifest of run release-5; the GDS and SPEF files carry the time of their writing, so another build
gives other sums for them.

.. code-block:: text

   file                                   bytes  SHA-256
   hub_repeater_tt.gds               80,535,086  87c5676bc49149a322589cbf1274e6938c615ad31e651ea0076e15b2ce060f1a
   hub_repeater_tt.v                  5,978,034  102b1730116b4e2f172060f0c1c62e34534ce092f622a71e7cbeca182b19bd01
   hub_repeater_tt_physical.v        12,734,243  ee729a07ded1daa79552c251390ce04a4836bef5c430dd08b3e86b0b25bd59a6
   hub_repeater_tt.lef                   41,329  d635f8cbfee7c34be06e711b5cee4212fb83e7c76784c35300dfc02e7c7a0dbc
   hub_repeater_tt_func_slow.lib        184,901  18742a3fe02a6a7503f340dd7854e81f750acc00bfef778f880427cfec61a5d7
   hub_repeater_tt_func_typ.lib         184,898  6ff5a39003cffb6353fc1b37248c022a4268e136b3c9085ed754a12814337e27
   hub_repeater_tt_func_fast.lib        184,902  3bdbae1dee9e6cd1ca11834ba08f85cac8ff3342a5b10e5eff4627d48dc724d0
   hub_repeater_tt_shift_slow.lib       180,395  3cfa987ca2b961846ecd24cc2af1667d315fd7646bb67b521ab01463a92f9637
   hub_repeater_tt_shift_typ.lib        180,395  ab7a58979b87184f48c074217838d4f4dc0faf94fabc4d215dea09438b36dd93
   hub_repeater_tt_shift_fast.lib       180,402  b1f177f60c9b59cb4bef2729e41198c7969272357cb686599156fd6ab5619521
   hub_repeater_tt_func.sdc             107,373  61630f48f5dada716eac027641d128cd77e1ab057496b97ea21783aed21e35c7
   hub_repeater_tt_shift.sdc             84,962  8ae6590483df50f892d3f0e56722426167a81acf27b9e26a3118e845140ca615
   hub_repeater_tt_scan.def             487,640  09c4e1b988bb3ae78f1a6b3b42eab7dfdfcc60619bd592ac525adbd8d9c05570
   hub_repeater_tt_pins.csv              12,170  4012df4b7aeb2ff57bf2a73e55aa5bc93e9f45f764738ad940452fbb4dff4305
   hub_repeater_tt_slow.spef         50,899,091  c8fff38f07d38e788a97b1db0bcdcd3ede8f05be36a4b724601d0875fdcc3562
   hub_repeater_tt_typ.spef          50,899,090  2ede336eb75dc732e293ca4d6ecff7f39d6f6de23edea5ab0a63ef7c5ec5dea4
   hub_repeater_tt_fast.spef         50,899,091  033a5e1d70e9c870e3f9472837ea7d92f1a67cdec1e956a481eceb8ebe342215

Release 1.1
-----------

Release 1.1 of hub_repeater_tt is commit fbc29b2. It accepts every good SETUP to endpoint 0
(Specification, Hub controller link) and is built as an ECO on release 1.0's routed
database, so that release 1.0's sources and scripts stay as they are and ``make`` still rebuilds
release 1.0. ``make signoff`` ran once, uninterrupted, in a clean checkout of fbc29b2 (run
release-4, runs/release_4.rst, 3 h 14 min): it rebuilt release 1.0, ran its scripts and its
sign-off, applied the ECO to the rebuilt database, ran our scripts on the ECO's layout and signed
it off. Both configurations gave SIGNOFF PASS with the release bars (release 1.0: 32 checks,
faults 10 of 10; release 1.1: 33 checks, faults 9 of 9, frozen and goals included), with nothing
pending, and every one of our scripts and its fault case passed on both layouts. The ECO round
repeated the development run eco-5 (runs/eco_2.rst) byte for byte in its reports and text views,
and with the same GDS layout. Later commits add the frozen exception generator's fault cases to CI
and change documents and run records, nothing that the build reads.

What is done
~~~~~~~~~~~~

* The rules are in the specification and the interface notes, beside release 1.0's. The Murphi
  model of the SETUP slots (``make model``) passes at three SETUPs and two OUTs and shows each of
  ten rejected alternatives failing, two slots and E1's and E7's faults among them.
* eco/hub_link.patch at fbc29b2 (212 flops: three 8-byte SETUP slots and their control) and eco/bench.patch.
  The twelve bench runs pass on the patched RTL, and the new cases in test=hub_link fail on
  release 1.0's RTL. The ECO configuration's source checks (lock, design, bench, coverage,
  mutants) pass on the patched copy in CI (run verification-4).
* The ECO round (``make eco-round``: eco/netlist_patch.py, eco/eco_stage.tcl, flow/extract.tcl,
  eco/eco_repair.tcl) on release 1.0's 7_final.odb: 2,192 cells added, 495 removed, none resized,
  no release 1.0 cell moved, 0 router violations, 0 antenna nets; setup +0.068 ns and hold +0.106
  and +0.032 ns at the finish stage's extraction; core_clk 1.943 to 2.442 ns. Sign-off's frozen
  check passes with exceptions generated from the round's cell report (``make eco-frozen``) and
  counts 3,838 nets rerouted, under the goal of 4,600.
* Our scripts on the release 1.1 layout (``make eco-checks``): every script and its fault case passes: Gray bus, four-state, scan shift on all eight chains
  (chain 0 1,019 flops), clock report (core_clk skew 0.500 ns), latency, workload activity, power
  (12.6% idle), cell classes, view check and scan-enable report (margin 10.974 ns).
* The ECO's sign-off configuration (signoff/hub_repeater_tt_eco.toml at fbc29b2) with the same locked limits,
  the [frozen] table on release 1.0's 7_final.odb, [[rebuilt]] entries for handoff/release_1_1 and
  [[fault]] entries for our scripts on the ECO's layout.
* make scan-enable-report measures the scan_en tree on each layout (D3). With it and its fault
  case added, release 1.0's layout was signed off again with the release bars (run
  release-1.0-rerun in runs/README.rst): SIGNOFF PASS, 32 checks, faults 10 of 10.

What is open
~~~~~~~~~~~~

* Scan chain 0 holds the 212 new registers (1,019 flops against 807 on the others), so a load
  takes 1,019 shift cycles; the chains were not rebalanced, since that would rewire release 1.0's
  chains.
* The receive trees' insertion (D2) stays as in release 1.0, since an ECO keeps the clock tree.
* Release 1.0's open items below hold for release 1.1 too, except the SETUP NAK, which release 1.1
  removes.

The hand-off set of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-views`` writes the set into build/eco/views, and ``make eco-handoff`` copies the small
text views into handoff/release_1_1. The LEF, the func SDC and the pin map are byte for byte
release 1.0's; the shift SDC differs in the reference pins of the port budgets, which follow the
clock tree's mean arrival. The sums are from the manifest of run release-4; the GDS and
SPEF files carry the time of their writing, so another build gives other sums for them (eco-5's
differed in those four files alone).

.. code-block:: text

   file                                   bytes  SHA-256
   hub_repeater_tt.gds               59,819,364  ab7eff60d43979121b5e6b7f1366c88f703b80d4b615ac6a988240d5bad8ac1f
   hub_repeater_tt.v                  6,033,815  0f5aea5c1a790930eff579435b74e74e2976127cb40bbb02ed0cc9e68a2d44f0
   hub_repeater_tt_physical.v        12,797,979  80cbb5e126fd56687b48a481aca9c08f8148e93058541b13a4656dd629d2a1d1
   hub_repeater_tt.lef                   41,329  d635f8cbfee7c34be06e711b5cee4212fb83e7c76784c35300dfc02e7c7a0dbc
   hub_repeater_tt_func_slow.lib        184,901  972ca728fa2d1e05c37382152df080b790665d2bb68577d340ef9443cf74970e
   hub_repeater_tt_func_typ.lib         184,897  13b4b311f8aafdef0f518192927a3df257844cbc06776c91fe417d08f24b4050
   hub_repeater_tt_func_fast.lib        184,902  b4d01300edecd56c1fa87f0c6cf798991de53fc6240febd7cf079d26f9116445
   hub_repeater_tt_shift_slow.lib       180,395  a63e48789c83c04550dde214556d1f77825b6c4a98dce507cb250fda0b2e1321
   hub_repeater_tt_shift_typ.lib        180,392  57b4d568bdac446ed78be96178f26b07cbefd2e7f5ce87738855187d4b933c6f
   hub_repeater_tt_shift_fast.lib       180,396  80b9a55d69d1d0886ce03e576b95b48ec64da586def898fd3cd645070bc5511c
   hub_repeater_tt_func.sdc             105,469  bbfc15074a17763a46cdf50cddf48b42f22ab92446fe171bfb7076e0c31d227f
   hub_repeater_tt_shift.sdc             91,430  93de635c942f3b76f1a1d686bdc05db3ca09152281fc8550e37a2e4a88b6762b
   hub_repeater_tt_scan.def             487,976  ec1ba80ccb0683f1f0bb4c52f8cb21d106920fb1b1b10ad005199a8239ce8be4
   hub_repeater_tt_pins.csv              12,170  4012df4b7aeb2ff57bf2a73e55aa5bc93e9f45f764738ad940452fbb4dff4305
   hub_repeater_tt_slow.spef         52,221,922  baf22f530dacb8f87065de0eeb7e4b86c8e368a24a648de4e90fa13c50755da7
   hub_repeater_tt_typ.spef          52,221,921  13840c53cbdc627fad3fed6083a4b99c6c4954f794b0836c0fe13f4683b1bed6
   hub_repeater_tt_fast.spef         52,221,922  cfca21469e9570601673ec2220928e70bede6ceb2435a480421a1ba441f27cf2

Release 1.0
-----------

Release 1.0 of hub_repeater_tt is commit e97824b. ``make signoff`` in a clean checkout of 20a26eb
(run release-3) rebuilt synthesis, layout and every hand-off view and ran our own scripts with their
fault cases, all passing. Its sign-off step had asked for ``--release`` and ``--record`` together,
which the sign-off command refuses. e97824b keeps recording in a run of its own (``make record``)
and changes nothing that the build reads, so the same checkout, pulled to e97824b, ran
``signoff run signoff/hub_repeater_tt.toml --release`` on the same build. The verdict was SIGNOFF
PASS with nothing pending (signoff/pending is empty). The commits after it up to release 1.1's work
changed only documents and run records. Release 1.1's commits keep release 1.0's sources and flow
and add the scan-enable report and its fault case to release 1.0's checks: run release-1.0-rerun,
and then run release-4 in a clean checkout of fbc29b2, rebuilt release 1.0 and signed it off again
with the release bars (SIGNOFF PASS, 32 checks, faults 10 of 10), with the same text views and
figures.

What is closed
~~~~~~~~~~~~~~

Every figure below is from run release-3 unless another run is named.

.. list-table::
   :header-rows: 1
   :widths: 34 42 24

   * - Item
     - Result
     - Check
   * - Setup, func and shift, slow corner
     - +0.124 ns and +3.132 ns
     - sign-off slack
   * - Hold, both modes, every corner
     - +0.106 ns slow, +0.066 ns typical, +0.032 ns fast
     - sign-off slack
   * - The flow's slack against sign-off's
     - Within 1 ps on the routed databases before and after the ECO, both modes (run closure-2)
     - make flow-timing
   * - Clock trees
     - core_clk 2.438 ns and 0.498 ns of skew at the slow corner, receive trees at most 1.709 ns
       and 0.190 ns; clock-pin slew 58 ps
     - make clock-report, sign-off clocks
   * - Gray pointer buses and the write-pointer rule
     - Delay at most 0.634 ns, spread at most 0.126 ns, rule at most -0.011 ns
     - make gray-bus
   * - Latency and port skew
     - 5.981 cycles at most, 0 cycles of port skew, all twelve runs
     - make latency-report
   * - Repeated rate
     - 480.02 Mb/s
     - sign-off bench
   * - Idle power
     - 12.6% of the load window at the typical corner (4.754 mW against 37.738 mW)
     - make power-report
   * - IR drop
     - 1.08 mV on VDD (0.090%) and 1.00 mV on VSS (0.083%), fed at the TopMetal2 pins
     - sign-off ir
   * - DRC and LVS
     - DRC 0 faults over 590 rules, LVS 0 opens and 0 shorts over 41,642 nets
     - sign-off drc, lvs
   * - Antennas
     - Every net passes, with 261 diodes placed by antenna repair
     - sign-off antenna
   * - Scan
     - 8 chains, 6,454 scan flops and 25 lockup latches, shifted with 0 mismatches
     - make scan-shift
   * - Outline
     - Die 1,939.68 x 1,311.66 um (2,544,200.7 um2, goal at most 2,544,201)
     - sign-off goals
   * - Function
     - Twelve bench runs on the RTL and on both netlists, coverage 95.9% of lines and 94.2% of
       branches, mutants 27 of 30 and 18 of 20 (run verification-3)
     - sign-off bench, gatesim, coverage, mutants
   * - Hand-off views
     - Read back in fresh sessions and compared with the committed copies
     - make check-views, sign-off rebuilt
   * - Our fault cases
     - Each ``make *-fault`` target passes, and sign-off's release run planted each one and saw its
       check fail
     - sign-off faults

The design review's findings C1 to C5 on the first signed-off layout are closed or judged in
`Design review <design_review.rst>`_, each with its run.

What is open
~~~~~~~~~~~~

* Five mutants of the third mutant run survive (runs/verification_3.rst). Three are clock-gate
  enable terms (TT3's gate, the hub link's busy term, the decoder's pulse_active term). They
  change power and no port, and sign-off's bench check refuses references inside the design, so
  the bench cannot check the gating rule. The bulk buffer's allocation turn and TT1's late-result
  case could not be reached at the ports, which rests on a reading of the RTL, not on a proof.
* The SRAMs have no memory test through the block. Their BIST ports are tied off in the wrappers,
  and scan covers only the logic around them. `Integration <integration.rst>`_ says what a chip
  memory test would need.
* DRC ran without the density rules, and the block carries filler cells but no metal, active or
  poly fill. The chip must fill the block and check density. The release run's DRC ran 590 rules,
  because sign-off leaves the kit's extra rules out of a release of over 10,000 cells. The full
  862-rule deck passed on the closure-2 layout in a run of its own, not on the release clone's GDS.
* scan_en is held constant in both SDC modes, so it is not timed. The integration notes give the
  tester its rule.
* Capture and ATPG patterns were not simulated. Only slow-speed (stuck-at) capture is timed, by
  the shift mode.
* The scan shift simulation is zero-delay. Sign-off covers shift timing.
* The plan's sub-tree for each SRAM was not built (Specification, Clock trees).
* The power figure's full load is the workload's load window, not every flop clocked in every
  cycle, and glitch power is not counted.
* The known limitations of the specification (SETUP NAK while the hub link's buffer 0 is full, one
  IN buffer in the hub link, periodic packets of at most 64 bytes, no high-speed disconnect
  detection, no chirp reply, no resume on a selectively suspended port, overlapping packets from
  both directions repeated).

The hand-off set
~~~~~~~~~~~~~~~~

``make views`` writes the set into build/views, and ``make handoff`` copies the small text views
into handoff/. The sums below are from the manifest of run release-3 (build/views/manifest.txt).

.. code-block:: text

   file                                     bytes  SHA-256
   hub_repeater_tt.gds                 57,323,348  31f44b39d6b17260a697e97c00d070f2f6d1cb1cfe60a0124292d7e77646b66b
   hub_repeater_tt.v                    5,784,309  14ec369586bef4bcb31bf4e2be60e2a07f93681fa89172d2d924879d4118cbe1
   hub_repeater_tt_physical.v          12,592,307  d29b409bb55d82c9e7740e26021e3fdfff3d79ab1a54a7ed93e2fdd29c9a5f76
   hub_repeater_tt.lef                     41,329  d635f8cbfee7c34be06e711b5cee4212fb83e7c76784c35300dfc02e7c7a0dbc
   hub_repeater_tt_func_slow.lib          184,901  f7194e4fa801684060f45ec014a8c4264b722a5e5f06426020b61f05f08ff3dc
   hub_repeater_tt_func_typ.lib           184,897  7181c6a4edae3b886975e0f8649ec0ee71189493d216d1e41ec68a60998de469
   hub_repeater_tt_func_fast.lib          184,903  3da65f1ecc7208673939d9fb186b22deb9bacf7e2a207962d900d153015ff5c6
   hub_repeater_tt_shift_slow.lib         180,395  996f27fd42133c54f1819941f57ab982d84182caecf53ffb1ba43ecfd845ca99
   hub_repeater_tt_shift_typ.lib          180,392  b0b6dac037cce4610edd4f32ddd5df4bac8b5e61964d6271c9c3a2dce6da0c7b
   hub_repeater_tt_shift_fast.lib         180,397  37d4f276cc0c87a84632c3e0f63d10a959200670f656dbebac8f97dd97164225
   hub_repeater_tt_func.sdc               105,469  bbfc15074a17763a46cdf50cddf48b42f22ab92446fe171bfb7076e0c31d227f
   hub_repeater_tt_shift.sdc               91,430  538eda247ffdcf9d7da0e83b8d05733ecf507008d79caf156dd154cf6f066d96
   hub_repeater_tt_scan.def               473,453  26b80555f8c9e46d420e91f54f4dc7e7491183977c159329457a481095f86bed
   hub_repeater_tt_pins.csv                12,170  4012df4b7aeb2ff57bf2a73e55aa5bc93e9f45f764738ad940452fbb4dff4305
   hub_repeater_tt_slow.spef           49,686,356  d8615b91537aec3f6710c7f9c1883a03a7c1edf8e9635e570e46b46e4cd275bd
   hub_repeater_tt_typ.spef            49,686,355  86a44a05df23a7492db71ec6ed41910a966dc92b2b3b022858f0c336fba2664b
   hub_repeater_tt_fast.spef           49,686,356  229f1c112236d5e10b14296d3ecbe7ac154573a0d7ee979e4f0e227583f3519e

Rebuilding
~~~~~~~~~~

On a machine with the tools that the README lists, ``make signoff`` in a clean checkout of
e97824b rebuilds everything above in about two and a half hours, with build/ empty at the start.
The flow runs at fixed thread counts (4, and 8 for detailed routing), so it repeats the same
layout, and sign-off's rebuilt check compares the new text views with handoff/.
