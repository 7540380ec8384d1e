include = "signoff/sic_carrier.limits.toml"
design = "designs/sic_carrier.json"

# the kit's DRC decks take over half an hour on the routed partition, so every tool gets three times its time-out
patience = 3

[files]
synth = "build/sic_carrier/results/ihp-sg13g2/sic_carrier/base/1_2_yosys.v"
odb = "build/sic_carrier/results/ihp-sg13g2/sic_carrier/base/6_final.odb"
gds = "build/sic_carrier/results/ihp-sg13g2/sic_carrier/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sic_carrier.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sic_carrier.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/sic_carrier.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/sic_carrier.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# the partition runs inside the top's bench, whose scheduler tables need the kit's model
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The top registers every partition port, so each port gets 40% of its clock's period outside the
# partition, as derived in the partition's constraints.
[[timing.port]]
name = ["*"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and their lockup latches are inserted by the flow after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.stage1", "u_reset.stage2"]
modes = ["func", "mbist"]
reason = "the asynchronous reset is asserted at once and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture"]
reason = "in test mode the synchronizer wrapper passes the reset pin straight through, and the tester holds it inactive while the test clock runs"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at the chain ends, open while the test clock is low"
