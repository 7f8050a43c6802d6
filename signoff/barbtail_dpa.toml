# Barbtail-DPA sign-off configuration: the implementation's part
include = "signoff/barbtail_dpa.limits.toml"
design = "design.json"
patience = 4

# The ECO stage's database (make flow-eco-final), the block as handed off;
# -D variant=base judges the flow's routed database before the ECO
[vars]
variant = "eco"

[files]
synth = "build/flow/results/asap7/barbtail_dpa/base/1_2_yosys.v"
odb = "build/flow/results/asap7/barbtail_dpa/$variant/6_final.odb"
gds = "build/flow/results/asap7/barbtail_dpa/$variant/6_final.gds"

# Macros: the kit's views, with our own behavioural models (the shipped
# register-file models have other ports)
[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.u_path.u_rx.wptr_gray*", "u_lane*.u_path.u_drain.rptr_gray*", "u_lane*.u_path.u_drain.core_armed*", "u_lane*.u_path.u_lane_reset.rst_n*", "u_lane*.u_path.u_rx.drop_count_gray*"]
reason = "Gray write and read pointers, Gray drop counters and the arming handshake, each into a two-flop synchroniser of the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_lane*.u_path.u_rx.flags_array*"]
reason = "boundary flags of an elastic-buffer entry, read by the core only after the synchronised write pointer has passed the entry"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["lane0_rst_n", "lane1_rst_n", "lane2_rst_n", "lane3_rst_n", "core_rst_n", "trace_rst_n"]
reason = "asynchronous reset ports, each released through two-flop reset synchronisers"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["lane0_rst_n", "lane1_rst_n", "lane2_rst_n", "lane3_rst_n", "core_rst_n", "trace_rst_n"]
reason = "in scan shift the tester holds every reset inactive"

# Structure
[[allow]]
what = "unread_input"
names = ["cmd_data[32]", "cmd_data[33]", "cmd_data[34]", "cmd_data[35]", "cmd_data[36]", "cmd_data[37]", "cmd_data[38]", "cmd_data[39]"]
reason = "bits 39:32 carry no field: in a command header they are zero and not checked, and every writable register field lies in bits 31:0 of a data word (interface specification, sections Command stream and Registers)"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "synthesis maps flops to scan flops with SE and SI tied low; the flow connects scan_en after synthesis and stitches the chains in placement"

[power]
mode = "func"

[routing]
top_supply_layer = "M9"
