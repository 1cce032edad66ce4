# hub_repeater_tt release 1.1 sign-off configuration: the hub link ECO on release 1.0's routed database
include = "signoff/hub_repeater_tt.limits.toml"
name = "hub_repeater_tt_eco"
design = "eco/design.json"
patience = 4

[vars]
stage = "7_final"

# files.synth is the patched RTL resynthesized with release 1.0's settings, so equiv proves the ECO netlist
# against the new RTL.
[files]
synth = "build/eco/synth/hub_repeater_tt.v"
odb = "build/eco/pnr/$stage.odb"
gds = "build/eco/pnr/7_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added after synthesis"

[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "idle_end_ns"

# Scan ports, timed against core_clk in both modes
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# In shift every functional port is timed against the 40 ns core clock, which only the scan chains use
[[timing.port]]
name = ["up_rx_*", "dn*_rx_*", "up_tx_*", "dn*_tx_*", "hc_*", "apb_*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain crosses from one clock tree to another"

[[allow]]
what = "constant_output"
names = ["apb_prdata[15]", "apb_prdata[19]", "apb_prdata[21]", "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "bits that no register defines, which read as 0"

[[allow]]
what = "constant_output"
names = ["up_tx_linestate[0]"]
reason = "the upstream port drives only K (remote wake-up resume) or releases the line, so bit 0 stays 0"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the byte address bits 1 and 0 are ignored"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[7]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no writable register field uses these bits"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "an access starts when apb_psel is first seen and ends with apb_pready, so the access phase adds nothing"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_up.wr_pointer", "u_rx_dn1.wr_pointer", "u_rx_dn2.wr_pointer", "u_rx_dn3.wr_pointer"]
reason = "Gray-coded EB write pointers into the core domain, bounded by set_max_delay 4.0"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_up.linestate_q", "u_rx_dn1.linestate_q", "u_rx_dn2.linestate_q", "u_rx_dn3.linestate_q", "u_rx_dn1.active_q", "u_rx_dn2.active_q", "u_rx_dn3.active_q"]
reason = "line state and receive activity, levels that the core domain filters over several cycles"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request", "u_apb_regs.acknowledge"]
reason = "request and acknowledge of the APB handshake, each held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_rx_up.eb_storage", "u_rx_dn1.eb_storage", "u_rx_dn2.eb_storage", "u_rx_dn3.eb_storage"]
reason = "EB words, read only after the synchronized write pointer has passed them"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.held_address", "u_apb_regs.held_write", "u_apb_regs.held_wdata"]
reason = "held from the request until its acknowledge returns, taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.result_data", "u_apb_regs.result_error"]
reason = "held until the next request, taken on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_presetn", "up_rx_rst_n", "dn1_rx_rst_n", "dn2_rx_rst_n", "dn3_rx_rst_n"]
reason = "each reset is asserted asynchronously and released through a reset_sync in each domain that it resets"

[[crossing]]
scheme = "reset"
from = ["u_rx_up.u_rx_reset_sync.u_stage2", "u_rx_dn1.u_rx_reset_sync.u_stage2", "u_rx_dn2.u_rx_reset_sync.u_stage2", "u_rx_dn3.u_rx_reset_sync.u_stage2"]
reason = "a receive domain's reset state is released into the core domain through its own reset_sync"

# The ECO against release 1.0's routed database
# Only the cells that the ECO removes may leave the placement, and only the flops and leaf buffers that it adds
# may join the clock tree. Both lists come from the round's cell report (build/eco/reports/6_eco_cells.txt), and
# stay empty until the round on the hub link patch has routed. The bound on nets_rerouted is set from that
# round's measured figure with a margin, for the same reason not yet.
[frozen]
start = "build/pnr/7_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the ECO removes the old cones' cells and adds registers on the hub link's clock tree, with leaf buffers of its own"
# frozen except: begin
# Generated by eco/frozen_except.py from build/eco/reports/6_eco_cells.txt (make eco-frozen); not edited
# by hand.
except = [
  # release 1.0 cells that the patch removed: the old cones' gates and buffers (494)
  "_45323_",
  "_45325_",
  "_45327_",
  "_45333_",
  "_45334_",
  "_45340_",
  "_45341_",
  "_45347_",
  "_45348_",
  "_45354_",
  "_45355_",
  "_45361_",
  "_45362_",
  "_45368_",
  "_45369_",
  "_45375_",
  "_45376_",
  "_45382_",
  "_45383_",
  "_45389_",
  "_45390_",
  "_45392_",
  "_45393_",
  "_45395_",
  "_45396_",
  "_45398_",
  "_45399_",
  "_45401_",
  "_45402_",
  "_45404_",
  "_45405_",
  "_45407_",
  "_45408_",
  "_45410_",
  "_45411_",
  "_45417_",
  "_45419_",
  "_45420_",
  "_45422_",
  "_45423_",
  "_45424_",
  "_45426_",
  "_45427_",
  "_45428_",
  "_45430_",
  "_45431_",
  "_45432_",
  "_45434_",
  "_45435_",
  "_45436_",
  "_45438_",
  "_45439_",
  "_45440_",
  "_45442_",
  "_45443_",
  "_45444_",
  "_45446_",
  "_45447_",
  "_45448_",
  "_45451_",
  "_45453_",
  "_45454_",
  "_45457_",
  "_45458_",
  "_45460_",
  "_45461_",
  "_45463_",
  "_45464_",
  "_45466_",
  "_45467_",
  "_45469_",
  "_45470_",
  "_45472_",
  "_45473_",
  "_45475_",
  "_45476_",
  "_45478_",
  "_45479_",
  "_45484_",
  "_45486_",
  "_45487_",
  "_45489_",
  "_45490_",
  "_45492_",
  "_45493_",
  "_45495_",
  "_45496_",
  "_45497_",
  "_45498_",
  "_45499_",
  "_45500_",
  "_45501_",
  "_45632_",
  "_45633_",
  "_45634_",
  "_45650_",
  "_45651_",
  "_45652_",
  "_45653_",
  "_45656_",
  "_45657_",
  "_45662_",
  "_45664_",
  "_45665_",
  "_45667_",
  "_45675_",
  "_45713_",
  "_45714_",
  "_45715_",
  "_45716_",
  "_45737_",
  "_45738_",
  "_45739_",
  "_45757_",
  "_45764_",
  "_45765_",
  "_45771_",
  "_45779_",
  "_45780_",
  "_45785_",
  "_45786_",
  "_45787_",
  "_45788_",
  "_45792_",
  "_45802_",
  "_45803_",
  "_45808_",
  "_45809_",
  "_45810_",
  "_45811_",
  "_45815_",
  "_45823_",
  "_45824_",
  "_45830_",
  "_45831_",
  "_45833_",
  "_45834_",
  "_45838_",
  "_45846_",
  "_45847_",
  "_45852_",
  "_45853_",
  "_45854_",
  "_45855_",
  "_45866_",
  "_45878_",
  "_45879_",
  "_45891_",
  "_45896_",
  "_45897_",
  "_45907_",
  "_45913_",
  "_45914_",
  "_45925_",
  "_45930_",
  "_45931_",
  "_45938_",
  "_45946_",
  "_45947_",
  "_45957_",
  "_45962_",
  "_45963_",
  "_45973_",
  "_45978_",
  "_45979_",
  "_45993_",
  "_45999_",
  "_46000_",
  "_46010_",
  "_46018_",
  "_46019_",
  "_46027_",
  "_46035_",
  "_46036_",
  "_46044_",
  "_46052_",
  "_46053_",
  "_46064_",
  "_46070_",
  "_46071_",
  "_46086_",
  "_46091_",
  "_46092_",
  "_46103_",
  "_46108_",
  "_46109_",
  "_46121_",
  "_46126_",
  "_46127_",
  "_46138_",
  "_46144_",
  "_46145_",
  "_46156_",
  "_46161_",
  "_46162_",
  "_46173_",
  "_46179_",
  "_46180_",
  "_46191_",
  "_46196_",
  "_46197_",
  "_46208_",
  "_46214_",
  "_46215_",
  "_46223_",
  "_46232_",
  "_46233_",
  "_46246_",
  "_46251_",
  "_46252_",
  "_46264_",
  "_46269_",
  "_46270_",
  "_46281_",
  "_46287_",
  "_46288_",
  "_46298_",
  "_46303_",
  "_46304_",
  "_46314_",
  "_46319_",
  "_46320_",
  "_46330_",
  "_46335_",
  "_46336_",
  "_46346_",
  "_46351_",
  "_46352_",
  "_46362_",
  "_46367_",
  "_46368_",
  "_46378_",
  "_46383_",
  "_46384_",
  "_46391_",
  "_46399_",
  "_46400_",
  "_50533_",
  "_50537_",
  "_50538_",
  "_50543_",
  "_50544_",
  "_50554_",
  "_50559_",
  "_50560_",
  "_50565_",
  "_50566_",
  "_50570_",
  "_50571_",
  "_51011_",
  "_51015_",
  "_51016_",
  "_51021_",
  "_51048_",
  "_51059_",
  "_51063_",
  "_51064_",
  "_51066_",
  "_51068_",
  "_51070_",
  "_51072_",
  "_51073_",
  "_51075_",
  "_51078_",
  "_51079_",
  "_51080_",
  "_51093_",
  "_51094_",
  "_51099_",
  "_51100_",
  "_51101_",
  "_51102_",
  "_51104_",
  "_51105_",
  "_52312_",
  "_52313_",
  "_52314_",
  "_52316_",
  "_52318_",
  "_52319_",
  "_52320_",
  "_52321_",
  "_52322_",
  "_52323_",
  "_52325_",
  "_52326_",
  "_52327_",
  "_52328_",
  "_52329_",
  "_52511_",
  "_52512_",
  "_52520_",
  "_52521_",
  "_52522_",
  "_52529_",
  "_52530_",
  "_52532_",
  "_52533_",
  "_52536_",
  "_52537_",
  "_52539_",
  "_52540_",
  "_61694_",
  "_61695_",
  "_61699_",
  "_62047_",
  "_64136_",
  "_64137_",
  "_64265_",
  "_64266_",
  "_64645_",
  "_64718_",
  "_64807_",
  "_64808_",
  "_64811_",
  "_64812_",
  "_64922_",
  "_64925_",
  "_64928_",
  "_64953_",
  "_64954_",
  "_64957_",
  "_64960_",
  "_64968_",
  "_64970_",
  "_64972_",
  "_64976_",
  "_64977_",
  "_64978_",
  "_64980_",
  "_64981_",
  "_64984_",
  "_64985_",
  "_64986_",
  "_64987_",
  "_64988_",
  "_64990_",
  "_64991_",
  "_64993_",
  "_64994_",
  "_64995_",
  "_64996_",
  "_64998_",
  "_64999_",
  "_65000_",
  "_65001_",
  "_65003_",
  "_65004_",
  "_65005_",
  "_65006_",
  "_65248_",
  "_65253_",
  "_65254_",
  "_65255_",
  "_65256_",
  "_65257_",
  "_65258_",
  "_65261_",
  "_65262_",
  "_65263_",
  "_65376_",
  "_65378_",
  "_65380_",
  "_65382_",
  "_65383_",
  "_65384_",
  "_65385_",
  "_65386_",
  "_65387_",
  "_65388_",
  "_65390_",
  "_65391_",
  "_65392_",
  "_65393_",
  "_65453_",
  "_65454_",
  "_65456_",
  "_65457_",
  "_65460_",
  "_65461_",
  "_65462_",
  "_65463_",
  "_65464_",
  "_65465_",
  "_65466_",
  "_65704_",
  "_65705_",
  "_65706_",
  "_65707_",
  "_65708_",
  "_65709_",
  "_65710_",
  "_65711_",
  "_65712_",
  "_65713_",
  "_65714_",
  "_65715_",
  "_65716_",
  "_68472_",
  "_68473_",
  "_68474_",
  "_68475_",
  "_68476_",
  "_68477_",
  "_69656_",
  "_69657_",
  "_69658_",
  "_69665_",
  "_69666_",
  "_69667_",
  "_70489_",
  "_70740_",
  "_70741_",
  "_70742_",
  "_70743_",
  "_71005_",
  "_71908_",
  "_71909_",
  "_72279_",
  "_72281_",
  "_72282_",
  "_72437_",
  "_72438_",
  "_72439_",
  "_72440_",
  "_75996_",
  "_75997_",
  "place10410",
  "place10411",
  "place10412",
  "place10413",
  "place10414",
  "place10415",
  "place10416",
  "place10417",
  "place10418",
  "place10419",
  "place10420",
  "place10421",
  "place10435",
  "place10438",
  "place10439",
  "place10440",
  "place10441",
  "place10442",
  "place10443",
  "place10444",
  "place10445",
  "place10446",
  "place10447",
  "place10448",
  "place10449",
  "place10450",
  "place10508",
  "place10510",
  "place10511",
  "place10512",
  "place10513",
  "place10514",
  "place10515",
  "place10516",
  "place10517",
  "place10518",
  "place10519",
  "place10520",
  "place10521",
  "place10522",
  "place10566",
  "place10567",
  "place10568",
  "place10569",
  "place10570",
  "place10571",
  "place10572",
  "place10573",
  "place10574",
  "place10626",
  "place10831",
  "place10874",
  "place11023",
  "place11037",
  "place11038",
  "place11039",
  "place11040",
  "place11263",
  "place11264",
  "place11347",
  "place11486",
  "place11487",
  "place11709",
  "place11710",
  "place11820",
  "place11821",
  "wire16541",
  # registers that the patch added, new sinks of the hub link's clock tree (212)
  "u_hub_link.in_stale$_DFFE_PN0P_",
  "u_hub_link.landing_slot\\[0\\]$_DFFE_PN0P_",
  "u_hub_link.landing_slot\\[1\\]$_DFFE_PN0P_",
  "u_hub_link.out_after_pending$_DFFE_PN0P_",
  "u_hub_link.pending_slot\\[0\\]$_DFFE_PN0P_",
  "u_hub_link.pending_slot\\[1\\]$_DFFE_PN0P_",
  "u_hub_link.pending_valid$_DFF_PN0_",
  "u_hub_link.setup_bad$_DFF_PN0_",
  "u_hub_link.setup_count\\[0\\]$_DFF_PN0_",
  "u_hub_link.setup_count\\[1\\]$_DFF_PN0_",
  "u_hub_link.setup_count\\[2\\]$_DFF_PN0_",
  "u_hub_link.setup_count\\[3\\]$_DFF_PN0_",
  "u_hub_link.setup_receiving$_DFFE_PN0P_",
  "u_hub_link.setup_slot_0\\[0\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_0\\[10\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_0\\[11\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_0\\[12\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_0\\[13\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_0\\[14\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_0\\[15\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_0\\[16\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_0\\[17\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_0\\[18\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_0\\[19\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_0\\[1\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_0\\[20\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_0\\[21\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_0\\[22\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_0\\[23\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_0\\[24\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_0\\[25\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_0\\[26\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_0\\[27\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_0\\[28\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_0\\[29\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_0\\[2\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_0\\[30\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_0\\[31\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_0\\[32\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_0\\[33\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_0\\[34\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_0\\[35\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_0\\[36\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_0\\[37\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_0\\[38\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_0\\[39\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_0\\[3\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_0\\[40\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_0\\[41\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_0\\[42\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_0\\[43\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_0\\[44\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_0\\[45\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_0\\[46\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_0\\[47\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_0\\[48\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_0\\[49\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_0\\[4\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_0\\[50\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_0\\[51\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_0\\[52\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_0\\[53\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_0\\[54\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_0\\[55\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_0\\[56\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_0\\[57\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_0\\[58\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_0\\[59\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_0\\[5\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_0\\[60\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_0\\[61\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_0\\[62\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_0\\[63\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_0\\[6\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_0\\[7\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_0\\[8\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_0\\[9\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_1\\[0\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_1\\[10\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_1\\[11\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_1\\[12\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_1\\[13\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_1\\[14\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_1\\[15\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_1\\[16\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_1\\[17\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_1\\[18\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_1\\[19\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_1\\[1\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_1\\[20\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_1\\[21\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_1\\[22\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_1\\[23\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_1\\[24\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_1\\[25\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_1\\[26\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_1\\[27\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_1\\[28\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_1\\[29\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_1\\[2\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_1\\[30\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_1\\[31\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_1\\[32\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_1\\[33\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_1\\[34\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_1\\[35\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_1\\[36\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_1\\[37\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_1\\[38\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_1\\[39\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_1\\[3\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_1\\[40\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_1\\[41\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_1\\[42\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_1\\[43\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_1\\[44\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_1\\[45\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_1\\[46\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_1\\[47\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_1\\[48\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_1\\[49\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_1\\[4\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_1\\[50\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_1\\[51\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_1\\[52\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_1\\[53\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_1\\[54\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_1\\[55\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_1\\[56\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_1\\[57\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_1\\[58\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_1\\[59\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_1\\[5\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_1\\[60\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_1\\[61\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_1\\[62\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_1\\[63\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_1\\[6\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_1\\[7\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_1\\[8\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_1\\[9\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_2\\[0\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_2\\[10\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_2\\[11\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_2\\[12\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_2\\[13\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_2\\[14\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_2\\[15\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_2\\[16\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_2\\[17\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_2\\[18\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_2\\[19\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_2\\[1\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_2\\[20\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_2\\[21\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_2\\[22\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_2\\[23\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_2\\[24\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_2\\[25\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_2\\[26\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_2\\[27\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_2\\[28\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_2\\[29\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_2\\[2\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_2\\[30\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_2\\[31\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_2\\[32\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_2\\[33\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_2\\[34\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_2\\[35\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_2\\[36\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_2\\[37\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_2\\[38\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_2\\[39\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_2\\[3\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_2\\[40\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_2\\[41\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_2\\[42\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_2\\[43\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_2\\[44\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_2\\[45\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_2\\[46\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_2\\[47\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_2\\[48\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_2\\[49\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_2\\[4\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_2\\[50\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_2\\[51\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_2\\[52\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_2\\[53\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_2\\[54\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_2\\[55\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_2\\[56\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_2\\[57\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_2\\[58\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_2\\[59\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_2\\[5\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_2\\[60\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_2\\[61\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_2\\[62\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_2\\[63\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_2\\[6\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_2\\[7\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_2\\[8\\]$_DFFE_PN0P_",
  "u_hub_link.setup_slot_2\\[9\\]$_DFFE_PN0P_",
  "u_hub_link.shown_count\\[0\\]$_DFFE_PN0P_",
  "u_hub_link.shown_count\\[1\\]$_DFFE_PN0P_",
  "u_hub_link.shown_count\\[2\\]$_DFFE_PN0P_",
  "u_hub_link.shown_count\\[3\\]$_DFFE_PN0P_",
  "u_hub_link.shown_slot\\[0\\]$_DFFE_PN0P_",
  "u_hub_link.shown_slot\\[1\\]$_DFFE_PN0P_",
  "u_hub_link.shown_valid$_DFF_PN0_",
  # the ECO's own clock leaf buffers, which drive the new registers
  "eco_clock_leaf_*",
]
# frozen except: end

[[goal]]
figure = "cells_moved"
max = 0

# Release 1.0 nets routed differently: 3,838 in run eco-5 (the release 1.1 layout), bounded with a margin of 20%
# for the router's changes to neighbouring wires in a rerun (design review, E6)
[[goal]]
figure = "nets_rerouted"
max = 4600

# Hand-off views of release 1.1, committed by make eco-handoff
[[rebuilt]]
committed = "handoff/release_1_1/hub_repeater_tt.lef"
built = "build/eco/views/hub_repeater_tt.lef"

[[rebuilt]]
committed = "handoff/release_1_1/hub_repeater_tt_*.lib"
built = "build/eco/views/hub_repeater_tt_*.lib"

[[rebuilt]]
committed = "handoff/release_1_1/hub_repeater_tt_*.sdc"
built = "build/eco/views/hub_repeater_tt_*.sdc"

[[rebuilt]]
committed = "handoff/release_1_1/hub_repeater_tt_scan.def"
built = "build/eco/views/hub_repeater_tt_scan.def"

[[rebuilt]]
committed = "handoff/release_1_1/hub_repeater_tt_pins.csv"
built = "build/eco/views/hub_repeater_tt_pins.csv"

# Fault cases of our own checks on the ECO's layout
# As in release 1.0's configuration: the build runs the fault case, which must pass, and then plants its fault
# where the plain check reads, and the plain check must then fail. Each make runs on the ECO's tree, and the
# ECO stage's outputs are marked old (-o) so that nothing is rebuilt.
[[fault]]
name = "eco_gray_bus_stage_moved"
build = "make gray-bus-fault BUILD=build/eco GRAY_DB=build/eco/pnr/7_final.odb && cp build/eco/checks/gray_bus_fault/pnr/4_place.odb build/eco/pnr/7_final.odb"
# The planted database is read with the placer's estimate (stage 4_place), as the fault case itself reads it: at
# 7_final the report reads the extracted SPEF, which does not follow the moved cell, and release-1.1-signoff's
# run of this entry passed where it had to fail.
command = "make gray-bus BUILD=build/eco GRAY_STAGE=4_place GRAY_DB=build/eco/pnr/7_final.odb"
says = "FAIL u_rx_dn2"
release = true
needs = ["build/eco/pnr/7_final.odb", "build/eco/pnr/7_final*.spef"]

[[fault]]
name = "eco_four_state_reset_dropped"
build = "make four-state-fault BUILD=build/eco RTL_DIR=build/eco/src/rtl && cp build/eco/checks/four_state_fault/hub_link/rtl/hub_link.v build/eco/src/rtl/hub_link.v"
command = "make four-state BUILD=build/eco RTL_DIR=build/eco/src/rtl"
says = "unknown hc_out_valid:"
release = true
needs = ["build/eco/src/rtl/*.v"]

[[fault]]
name = "eco_latency_over_limit"
build = "make latency-report-fault BUILD=build/eco && cp tests/cases/latency_fault.log 'build/eco/latency/runs/test=workload.log'"
command = "scripts/latency_report.sh build/eco/latency/runs/*.log"
says = "latency over the limit"
release = true

[[fault]]
name = "eco_scan_shift_enable_tied"
build = "make scan-shift-fault BUILD=build/eco GATESIM_JOBS=4 && cp build/eco/gatesim/scan_shift_fault/enable/netlist.v build/eco/pnr/7_final.v"
command = "make scan-shift BUILD=build/eco GATESIM_JOBS=4"
says = "FAIL: first mismatch"
release = true
needs = ["build/eco/pnr/7_final.v", "build/eco/reports/scan_chains.txt"]

[[fault]]
name = "eco_clock_tree_delay_added"
build = "make clock-report-fault BUILD=build/eco && sed -n '/^set edit {$/,/^}$/p' tests/cases/clock_tree_fault.tcl | sed '1d;$d' > build/eco/report_checks/clock_tree_fault/planted_edit.tcl"
command = "CLOCK_TREE_EDIT=\"$(cat build/eco/report_checks/clock_tree_fault/planted_edit.tcl 2> /dev/null)\" make clock-report BUILD=build/eco"
says = "FAIL dn2_rx_clk"
release = true
needs = ["build/eco/pnr/7_final.odb", "build/eco/pnr/7_final*.spef"]

[[fault]]
name = "eco_power_idle_as_load"
build = "make power-report-fault BUILD=build/eco && cp build/eco/report_checks/power_fault/windows.txt build/eco/gatesim/workload_windows.txt && cp build/eco/gatesim/workload_load.vcd build/eco/gatesim/workload_idle.vcd"
command = "make power-report BUILD=build/eco"
says = "FAIL idle/full load"
release = true
needs = ["build/eco/pnr/7_final.odb", "build/eco/pnr/7_final*.spef", "build/eco/gatesim/workload_*.vcd", "build/eco/gatesim/workload_windows.txt"]

[[fault]]
name = "eco_cell_classes_unclassified"
build = "make cell-classes-fault BUILD=build/eco && cp build/eco/checks/cell_classes_fault/7_final.odb build/eco/pnr/7_final.odb"
command = "make cell-classes BUILD=build/eco"
says = "FAIL unclassified"
release = true
needs = ["build/eco/pnr/7_final.odb"]

[[fault]]
name = "eco_views_pin_layer"
build = "make check-views-fault BUILD=build/eco && cp build/eco/checks/views_fault/views/hub_repeater_tt_pins.csv build/eco/views/hub_repeater_tt_pins.csv"
command = "make check-views BUILD=build/eco"
says = "FAIL pin_map"
release = true
needs = ["build/eco/views/*", "build/eco/pnr/7_final*.spef"]

# The scan enable fault case edits only its session, so its edit is planted as the report's own SCAN_ENABLE_EDIT.
[[fault]]
name = "eco_scan_enable_fanout_collapsed"
build = "make scan-enable-fault BUILD=build/eco && sed -n '/^set edit {$/,/^}$/p' tests/cases/scan_enable_fault.tcl | sed '1d;$d' > build/eco/report_checks/scan_enable_fault/planted_edit.tcl"
command = "SCAN_ENABLE_EDIT=\"$(cat build/eco/report_checks/scan_enable_fault/planted_edit.tcl 2> /dev/null)\" make scan-enable-report BUILD=build/eco SCAN_ENABLE_CORNERS=slow"
says = "SCAN ENABLE FAIL"
release = true
needs = ["build/eco/pnr/7_final.odb", "build/eco/pnr/7_final*.spef"]
