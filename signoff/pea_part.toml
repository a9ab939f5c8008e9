# pea_part sign-off configuration

include = "signoff/pea_part.limits.toml"
design = "designs/pea_part.json"

[vars]
# the flow's build folder
build = "build"

[files]
synth = "$build/pea_part/1_synth.v"
odb = "$build/pea_part/final.odb"
gds = "$build/pea_part/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# the top's microcode memory, which the bench builds around the partition
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/pea_part.sdc"]
vars = { PEA_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/pea_part.sdc"]
vars = { PEA_MODE = "shift" }

# Port budgets of the partition, from the split of the shift path (0.8 ns
# in the sender, 1.8 ns across the channel, 4.0 ns in the receiver) and from
# the registered broadcast, fill and drain ports, which keep at least half the
# period for the wire between the levels. A shift input arrives 3.685 ns
# after the clock, which leaves the receiver exactly its 4.0 ns after the
# uncertainty, the capture setup and the derate.
[[timing.port]]
name = ["shw_in*", "she_in*"]
modes = ["func"]
input_ns = [0.0, 3.685]

[[timing.port]]
name = ["shw_out*", "she_out*"]
modes = ["func"]
output_ns = [0.0, 7.455]

[[timing.port]]
name = ["cg_en", "bc_*", "fill_*", "drain_en*", "drain_sel*", "drain_addr*", "bist_start", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 4.255]

[[timing.port]]
name = ["drain_data*", "bist_done", "bist_fail", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 4.255]

# scan shift: 20% of the 50 ns shift period on each side
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# every port, every mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# The shift outputs at the row's ends drive the wire to the top's first wrap
# repeater below the partition's corner.
[[timing.port]]
name = ["shw_out*", "she_out*"]
load_ff = 60

# The top drives each partition clock pin from a sg13g2_buf_4 placed beside
# it, so the clock port's driver is the one that it has in place.
[[timing.port]]
name = ["clk"]
driver = "sg13g2_buf_4"

# Scan chains are stitched after placement, so the RTL ties scan_out low.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after placement"

# The reset port enters a two-stage synchronizer of the domain.
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous and enters pea_rst_sync, whose assertion and release are both registered"

# In test mode the synchronizer passes the port straight to the reset pins.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test mode bypasses the synchronizer and the tester holds rst_n high while shifting"

# Coverage exclusions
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
