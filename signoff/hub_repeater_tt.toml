# hub_repeater_tt sign-off configuration
include = "signoff/hub_repeater_tt.limits.toml"
design = "design.json"
patience = 4

# The routed database to judge; an earlier one (such as 6_route) serves to compare the flow's own timing
[vars]
stage = "7_final"

[files]
synth = "build/synth/hub_repeater_tt.v"
odb = "build/pnr/$stage.odb"
gds = "build/pnr/7_final.gds"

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
