include = "signoff/oce.limits.toml"
design = "design.json"
# 173,745 instances: every tool gets four times its usual time
patience = 4

[files]
synth = "build/flow/synth/synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/oce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/oce_shift.sdc"]

# SRAM macros: the kit's views with the project's own models
[[macro]]
name = "fakeram_256x64"
model = ["sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["sram/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sram/fakeregfile_64x64.sv"]

# scan chain ends, timed like the streams in functional use
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.625]

# every port in scan shift, driven and strobed by the tester at a quarter of the 10 ns period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# SoC drivers and loads, from the physical plan's port budgets
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# reset pins into two-flop synchronizers: each in its own domain, and core_rst_n also in the AHB-Lite slave
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, synchronized in their own domains; core_rst_n also in the fabric domain, for the AHB-Lite slave"

# register crossing: four-phase request and acknowledge levels, and the core's reset level
[[crossing]]
scheme = "synchroniser"
from = ["register_request*", "register_acknowledge*", "core_in_reset*"]
reason = "request, acknowledge and core reset levels, each through oce_sync"

# data held steady while the request or acknowledge level is high
[[crossing]]
scheme = "qualified"
from = ["register_address*", "register_write*", "register_read_data*", "register_error*"]
reason = "address, write flag and write data held while the request is high; read data and error held while the acknowledge is high"

# scan is inserted in the layout; functional comparison holds the shift enable low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops take scan_en in synthesis and their chains are stitched in the layout"

# scan lockup latch of chain 7, between its core and fabric flops
[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "the scan chain's lockup latch holds the last core flop's bit through the high phase of core_clk in shift"

# outputs that the interface fixes at 0
[[allow]]
what = "constant_output"
names = ["result_data[103]", "result_data[102]", "result_data[101]", "result_data[100]", "result_data[99]", "result_data[98]", "result_data[97]", "result_data[96]", "result_data[95]", "result_data[94]", "result_data[93]", "result_data[92]", "result_data[115]", "result_data[114]"]
reason = "Argentino-OCE interface, Result: bits 103 to 92 are reserved and 0, and status takes only the values 0 to 3, so its bits 115 and 114 are 0"

# inputs that the interface leaves unread
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[31]", "ahb_hwdata[30]", "ahb_hwdata[29]", "ahb_hwdata[28]", "ahb_hwdata[27]", "ahb_hwdata[26]", "ahb_hwdata[25]", "ahb_hwdata[24]", "ahb_hwdata[23]", "ahb_hwdata[22]", "ahb_hwdata[21]", "ahb_hwdata[20]"]
reason = "Argentino-OCE interface, AHB-Lite transfers and Registers: NONSEQ and SEQ are taken alike, and IDLE and BUSY alike, so only htrans[1] is read; no writable register field reaches above bit 19, and bits not listed ignore writes"
