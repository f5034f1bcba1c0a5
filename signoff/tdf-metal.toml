include = "signoff/tdf.limits.toml"
name = "tdf-metal"
design = "build/metal/design.json"
patience = 2

[files]
synth = "build/metal/synth/tdf.v"
def = "build/final/flow/results/asap7/tdf/final_metal/6_final.def"
gds = "build/final/flow/results/asap7/tdf/final_metal/6_final.gds"

[frozen]
start = "build/final/flow/results/asap7/tdf/final/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["V0", "M1", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "revision 3 is a metal-only change of the routed final revision: every cell, fill cell and pin stays where it was, only spare cells are connected, and the change re-orders only the masks M2 to M4 and V1 to V3, so every other metal and via layer keeps its wires, vias and fill"

[[mode]]
name = "func"
sdc = ["constraints/tdf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tdf_shift.sdc"]

[[timing.port]]
name = "fabric_rst_n"
modes = ["func"]
input_ns = [0.0, 1.1]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.898

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and the chains stitched in the layout"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock"]
reason = "AHB-Lite signals that a slave without bursts, protection or locking has no use for"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave answers SEQ as NONSEQ and BUSY as IDLE, so only bit 1 of HTRANS is read"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous at the pin; three-stage synchronizer, both edges timed"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "scan mode bypasses the reset synchronizer and the tester drives the reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_path.u_slave.request$*", "u_config_path.u_slave.flush$*"]
reason = "request and flush of the four-phase handshake into the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_path.u_engine.acknowledge$*", "u_config_path.u_engine.flush_answer$*", "u_config_path.u_engine.running$*"]
reason = "acknowledge, flush answer and running flag back to the bus side"

[[crossing]]
scheme = "qualified"
from = ["u_config_path.u_slave.request_write$*", "u_config_path.u_slave.request_address*", "u_config_path.u_slave.g_word*"]
reason = "request bundle, held while request is high and copied under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config_path.u_engine.read_data*"]
reason = "read data, held while acknowledge is high and taken under the synchronized acknowledge"

[power]
workload = "test=workload"
