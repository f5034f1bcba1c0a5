include = "signoff/tdf-compact.limits.toml"
name = "tdf-compact"
design = "build/metal/design.json"
patience = 2

[files]
synth = "build/metal/synth/tdf.v"
def = "build/compact/flow/results/asap7/tdf/compact_eco/6_final.def"
gds = "build/compact/flow/results/asap7/tdf/compact_eco/6_final.gds"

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
