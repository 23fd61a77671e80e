include = "signoff/palawan_thp.limits.toml"
design = "designs/palawan_thp.json"
patience = 3

[files]
synth = "build/flow/palawan_thp/1_synth.v"
odb = "build/flow/palawan_thp/final.odb"
gds = "build/flow/palawan_thp/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/palawan_thp.func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/palawan_thp.mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/palawan_thp.shift.sdc"]

[[macro]]
name = "thp_partition"
lef = "build/flow/thp_partition/thp_partition.lef"
gds = "build/flow/thp_partition/final.gds"
lib = { slow = "build/flow/thp_partition/thp_partition_slow.lib", typical = "build/flow/thp_partition/thp_partition_typical.lib", fast = "build/flow/thp_partition/thp_partition_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = "tb/models/fakeram_256x128.v"

[[macro]]
name = "fakeram_256x64"
model = "tb/models/fakeram_256x64.v"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by the flow after synthesis"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
reason = "reset pins, asynchronous to both clocks, each into a three-flop synchronizer of its own domain"

# apb_clk to core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_control/u_apb_regs/enable", "u_control/u_apb_regs/command_request"]
reason = "CTRL.ENABLE and the command request, each through a three-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_control/u_apb_regs/command_op", "u_control/u_apb_regs/command_part", "u_control/u_apb_regs/command_macro", "u_control/u_apb_regs/command_addr", "u_control/u_apb_regs/command_wdata"]
reason = "command held from the CMD write until the acknowledge is seen, read once the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_control/u_apb_regs/u_table/g_entry[*].valid_q", "u_control/u_apb_regs/u_table/g_entry[*].tone_q"]
reason = "reserved-tone table, written only while both CTRL.ENABLE and ENABLED are 0 and read only while the synchronized enable is high"

# core_clk to apb_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_control/u_cmd_core/command_ack", "u_dist/enabled"]
reason = "command acknowledge and the core's ENABLED state, each through a three-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_control/u_cmd_core/response_error", "u_control/u_cmd_core/response_status", "u_coll/u_east/response_data", "u_control/u_mbist/result"]
reason = "answers held from before the acknowledge until the next command: the core status and error in the command bridge, a memory command's word in the collector's host response register, the MBIST result in the sequencer; the APB half copies the one that its held command code names once the synchronized acknowledge is high"

[[coverage.exclude]]
module = "thp_precoder"
text = ["4'd8: coefficient", "4'd9: coefficient", "4'd10: coefficient", "default: coefficient"]
reason = "the three-MAC schedule ROM issues sources 0 to 4, 11 and 12 only, so the first three fields of the previous word and the unused codes are never selected"

[[coverage.exclude]]
module = "thp_cmd_core"
text = ["if (host_cmd_ready) begin"]
reason = "the distributor's host register is empty whenever a command is sent, because the bridge sends the next command only after the response to the last one, which leaves the register first"

[[coverage.exclude]]
module = "thp_mbist"
text = ["if (read_ready) begin"]
reason = "the distributor's host register is empty whenever a status read is sent, because the sequencer sends the next read only after the response to the last one, which leaves the register first"

# APB byte address
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers are 32-bit words at word addresses, so the byte address's bits [1:0] are ignored (doc/interface.rst, apb_paddr)"

# scan data into the partitions
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_part*.scan_in"]
modes = ["func", "mbist"]
reason = "scan data into the partitions' chains: inside each partition a scan input reaches only its chain's first flop, whose scan mux scan_en = 0 holds on functional data in func and mbist; the partition's timing view cannot carry that case analysis, and in shift mode the SDC times scan_in against core_clk"
