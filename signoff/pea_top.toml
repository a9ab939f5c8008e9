# pea_top sign-off configuration

# The supply taps are fixed by the chip grid and stand in the limits.
include = ["signoff/pea_top.limits.toml"]
design = "design.json"

# lite_clk is clk divided by two outside the block, with its rising edges on
# every second rising edge of clk.
related_clocks = [["clk", "lite_clk"]]

# The top's decks read an 8.8 mm wide die, several times the partition's time.
patience = 2

# The kit's extra rules ran past three hours on one deck of the top; as at a
# release of over 10,000 cells, the top's DRC runs the kit's main rules. The
# partition's own run keeps the extra rules.
[decks]
extra_rules = false

[vars]
# the flow's build folder
build = "build"

[files]
synth = "$build/pea_top/1_synth.v"
odb = "$build/pea_top/final.odb"
gds = "$build/pea_top/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "pea_part"
lef = "$build/pea_part/pea_part.lef"
gds = "$build/pea_part/final.gds"
lib = { slow = "$build/pea_part/pea_part_slow.lib", typical = "$build/pea_part/pea_part_typ.lib", fast = "$build/pea_part/pea_part_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/pea_top.sdc"]
vars = { PEA_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/pea_top.sdc"]
vars = { PEA_MODE = "shift" }

# Scan ports in the functional mode, where the limits give no budget: they
# carry no function there, and get the registered ports' half period.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 4.255]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 4.255]


# Scan chains are stitched after placement, so the RTL ties scan_out low.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after placement"

# The partitions synchronize rst_n themselves, and their own sign-off checks
# that crossing.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_part*"]
modes = ["func"]
reason = "rst_n enters each partition's own pea_rst_sync, which the partition's crossings check covers"

# Each reset port enters a two-stage synchronizer of its own domain.
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "lite_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous and enter pea_rst_sync, whose assertion and release are both registered"

# In test mode the synchronizers pass the ports straight to the reset pins.
[[crossing]]
scheme = "other"
from = ["rst_n", "lite_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the synchronizers and the tester holds both resets high while shifting"

# Control port inputs and outputs without a function
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awprot[*]", "s_axil_arprot[*]"]
reason = "registers are whole 32-bit words, so address bits 1:0 are not decoded, and every protection level is served alike"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the port answers OKAY (00) or SLVERR (10) only, so bit 0 of each response is always 0"

# Coverage exclusions
[[coverage.exclude]]
module = "pea_ctrl"
text = ["default: port_state <= PORT_IDLE", "default: core_state <= CORE_IDLE"]
reason = "no input leads to an unused port or core state code"

[[coverage.exclude]]
module = "pea_mbist"
text = ["default: begin"]
reason = "no input leads to an unused state code"

[[coverage.exclude]]
module = "pea_mbist"
text = ["if (!start) begin", "state == RUN && !start"]
reason = "bist_start falls only after every engine has reported done, and every engine runs the same 512-word March, so start never falls while an engine runs; a core reset clears the engines as well"

# Power and IR over the power virus: the workload run from its first result
# beat to its last input beat, while every lane computes, both streams run
# and the sequencer loops. The whole run also holds the start-up and the
# drain, and its mean power was 1.32 times lower.
[power]
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
