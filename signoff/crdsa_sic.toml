include = "signoff/crdsa_sic.limits.toml"
design = "design.json"
# the kit's DRC decks on the 14 mm2 top ran past their time-out, so every tool gets four times its own
patience = 4

[files]
synth = "build/crdsa_sic/results/ihp-sg13g2/crdsa_sic/base/1_2_yosys.v"
odb = "build/crdsa_sic/results/ihp-sg13g2/crdsa_sic/base/6_final.odb"
gds = "build/crdsa_sic/results/ihp-sg13g2/crdsa_sic/base/6_final.gds"

# The kit's extra rules run flat, one core a deck. On the 14 mm2 top their latch-up part (LU.c, LU.c1) ran over
# 6.5 hours without ending (run T8's layout), past the length of one working session; its other five parts ended
# with no marker. Sign-off's release bar leaves the extra rules out above 10,000 cells too. The partition, which
# holds four fifths of the cells, runs them in full. The README lists the top's extra rules as not run.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/crdsa_sic.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/crdsa_sic.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/crdsa_sic.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/crdsa_sic.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "sic_carrier"
lef = "build/sic_carrier/results/ihp-sg13g2/sic_carrier/base/sic_carrier.lef"
gds = "build/sic_carrier/results/ihp-sg13g2/sic_carrier/base/6_final.gds"
lib = { slow = "build/sic_carrier/results/ihp-sg13g2/sic_carrier/base/sic_carrier_slow.lib", typical = "build/sic_carrier/results/ihp-sg13g2/sic_carrier/base/sic_carrier_typ.lib", fast = "build/sic_carrier/results/ihp-sg13g2/sic_carrier/base/sic_carrier_fast.lib" }

# outside the scan modes the scan ports carry nothing and take the partitions' core-clock budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and their lockup latches are inserted by the flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_top_*"]
reason = "lockup latches where a top scan segment changes clock domain, open while the launching clock is low"

[[allow]]
what = "unread_input"
names = ["haddr[31]", "haddr[30]", "haddr[29]", "haddr[28]", "haddr[27]", "haddr[26]", "haddr[25]", "haddr[24]",
         "haddr[23]", "haddr[22]", "haddr[21]", "haddr[20]", "haddr[19]", "haddr[18]", "haddr[17]", "haddr[16]",
         "haddr[15]", "haddr[14]", "haddr[13]", "haddr[12]", "haddr[11]", "haddr[10]", "haddr[9]", "haddr[8]"]
reason = "the slave decodes haddr[7:0] and is selected by hsel"

[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "hmastlock", "htrans[0]"]
reason = "hburst, hprot and hmastlock are ignored, and htrans[1] alone tells an active transfer"

[[allow]]
what = "unread_input"
names = ["hwdata[31]", "hwdata[30]", "hwdata[29]", "hwdata[28]", "hwdata[27]", "hwdata[26]", "hwdata[25]",
         "hwdata[24]", "hwdata[23]", "hwdata[22]", "hwdata[21]", "hwdata[20]", "hwdata[19]", "hwdata[18]",
         "hwdata[17]", "hwdata[16]", "hwdata[15]", "hwdata[14]", "hwdata[13]", "hwdata[12]", "hwdata[11]",
         "hwdata[10]", "hwdata[9]", "hwdata[8]", "hwdata[7]", "hwdata[6]", "hwdata[5]", "hwdata[4]"]
reason = "the only writable field is CTRL bits 3:0, and a write of any value clears a counter"

[[crossing]]
scheme = "other"
from = ["hresetn", "rst_n", "trst_n"]
modes = ["capture"]
reason = "in test mode every reset synchronizer passes its reset pin straight through, and the tester holds the resets inactive while the test clock runs"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_test_clocking.u_tap_reset.stage1", "u_test_clocking.u_tap_reset.stage2"]
modes = ["func", "mbist"]
reason = "trst_n is asserted at once and released through the TAP's two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_test_clocking.u_ahb_reset.stage1", "u_test_clocking.u_ahb_reset.stage2"]
modes = ["func", "mbist"]
reason = "hresetn is asserted at once and released through the AHB domain's two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_test_clocking.u_ahb_core_reset.stage1", "u_test_clocking.u_ahb_core_reset.stage2",
      "u_test_clocking.u_core_reset.stage1", "u_test_clocking.u_core_reset.stage2"]
modes = ["func", "mbist"]
reason = "rst_n is asserted at once and released through the core's reset synchronizer, and through a second one in the AHB domain whose output the slave reads only through a two-flop synchronizer of its own domain"

[[crossing]]
scheme = "reset"
from = ["u_test_clocking.u_tap_reset.stage2"]
modes = ["func", "mbist"]
reason = "the TAP's synchronized reset reaches the core only through the two-flop synchronizer of the BIST controller's start handshake"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_part*.rst_n"]
modes = ["func", "mbist"]
reason = "each partition releases the core reset through its own two-flop reset synchronizer, which the partition's sign-off checks"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.request", "u_core_regs.acknowledge", "u_core_regs.alive", "u_ahb_regs.reset_seen",
        "u_mbist_ctrl.done", "u_mbist_ctrl.halt", "u_mbist_ctrl.start_acknowledge", "u_tap.start_request"]
reason = "four-phase request and acknowledge handshakes, the core reset handshake and the BIST status levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.request_write", "u_ahb_regs.request_index", "u_ahb_regs.request_data"]
to = ["u_core_regs.write", "u_core_regs.index", "u_core_regs.data"]
reason = "the AHB side loads the request's fields no later than it raises the request and holds them until the acknowledge returns, and the core takes them when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.read_data"]
to = ["u_ahb_regs.hrdata"]
reason = "the core loads the read data, which has no reset, with the acknowledge and holds it until the next access, and the AHB side takes it when the synchronized acknowledge rises"

[[crossing]]
scheme = "qualified"
from = ["u_mbist_ctrl.report_fail", "u_mbist_ctrl.report_cycles"]
to = ["u_tap.shadow_fail", "u_tap.shadow_cycles"]
reason = "the BIST controller loads its report copy, which has no reset, with done and holds it until the next test ends, and the TAP loads its shadow when the synchronized done rises"

[[crossing]]
scheme = "other"
from = ["u_tap.tdo"]
to = ["scan_out"]
modes = ["func", "mbist"]
reason = "the tdo register ends a scan chain, and its scan output carries data only in the scan modes, where every register shifts on the test clock"

# The chip's TopMetal2 taps, on the outermost strap of each rail: three on the south edge at 1/6, 1/2 and
# 5/6 of the width, two on the north edge at 1/6 and 1/2, as the integration notes place them.
[power]
sources.VDD = [["TopMetal2", 854.4, 43.78], ["TopMetal2", 2563.2, 43.78], ["TopMetal2", 4272.0, 43.78],
               ["TopMetal2", 854.4, 2743.78], ["TopMetal2", 2563.2, 2743.78]]
sources.VSS = [["TopMetal2", 854.4, 13.78], ["TopMetal2", 2563.2, 13.78], ["TopMetal2", 4272.0, 13.78],
               ["TopMetal2", 854.4, 2773.78], ["TopMetal2", 2563.2, 2773.78]]
