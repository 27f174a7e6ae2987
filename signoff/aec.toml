include = "signoff/aec.limits.toml"
design = "design.json"
patience = 4

[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/aec/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/aec/$variant/6_final.odb"
gds = "build/flow/results/asap7/aec/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/groups.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the testbench again with a probe on the complex lanes' clock gate, which the design's own bench
# may not hold because it reaches inside the design
[[extra_bench]]
top = "aec_tb"
files = ["tb/aec_tb.sv"]
defines = ["LANE_CLOCK_PROBE"]
timescale = "1ns/1ps"
plusargs = ["+test=workload", "+test=idle", "+test=core_reset_in"]

# the testbench again with probes bound into the memory wrappers' clock gates and their macros
[[extra_bench]]
top = "aec_tb"
files = ["tb/aec_tb.sv", "tb/aec_gate_probe.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=workload", "+test=idle", "+test=core_reset_in"]

# short core resets against pipelined writes, and STATUS.BUSY through whole frames
[[extra_bench]]
top = "aec_faults_tb"
files = ["tb/aec_faults_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=short_core_reset", "+test=busy"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/sram/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/sram/fakeram7_256x256.sv"]

[power]
workload = "test=workload"
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and the chains stitched by location in the flow"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_htrans[0]"]
reason = "the AHB-Lite slave takes every transfer as a single, unprotected, unlocked access, so only HTRANS[1] (NONSEQ or SEQ against IDLE or BUSY) is decoded"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.first_stage", "u_core_reset_sync.second_stage"]
modes = ["func"]
reason = "asynchronous assertion, release through two flops on core_clk"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_fab_reset_sync.first_stage", "u_fab_reset_sync.second_stage"]
modes = ["func"]
reason = "asynchronous assertion, release through two flops on fab_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request_level", "u_ahb.ack_level", "u_ahb.core_ready", "u_ahb.slave_engaged"]
reason = "level handshake of the AHB slave: request to core_clk, acknowledge and core readiness to fab_clk, and the slave's copy of core readiness or its request back to core_clk, two flops each"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.cross_addr", "u_ahb.cross_write", "u_ahb.cross_wdata"]
reason = "held in fab_clk from the request toggle until the acknowledge returns, and taken in core_clk only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.reply_data_held", "u_ahb.reply_error_held"]
reason = "held in core_clk from the acknowledge toggle until the next request, and taken in fab_clk only on the synchronized acknowledge"

# power on the workload at TT, 10% below release 1.0's 72.96 mW
[[goal]]
figure = "power_mw"
max = 65.7
